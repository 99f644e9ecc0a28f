# Scan chains

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Registers in the fan-in of a net, through at most three gates.
proc registers_behind {net {depth 3}} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[registers_behind [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# sort the scan flip-flops by clock
set flops {clk {} pclk {}}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} { error "scan: [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
    dict set domain_of [$inst getName] $port
}

# A first synchronizer stage takes its data from a register of the other clock. Data registers
# of the APB crossing are caught too, which only keeps them off the ends of the chains.
set first_stages {}
foreach inst [concat [dict get $flops clk] [dict get $flops pclk]] {
    set domain [dict get $domain_of [$inst getName]]
    foreach source [registers_behind [[$inst findITerm D] getNet]] {
        set name [$source getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $domain} {
            lappend first_stages [$inst getName]
            break
        }
    }
}
puts "scan: [llength [dict get $flops clk]] flip-flops on clk, [llength [dict get $flops pclk]] on pclk, [llength $first_stages] fed from the other clock"

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# Order a strip of flip-flops north along its west half and south along its east half, so that
# both ends of the chain lie near its pins on the south edge.
proc loop_order {insts} {
    set places [lsort -integer -index 0 [lmap inst $insts { centre_of $inst }]]
    set half [expr {[llength $places] / 2}]
    set up [lsort -integer -index 1 [lrange $places 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $places $half end]]
    return [lmap place [concat $up $down] { lindex $place 2 }]
}

# cut the clk flip-flops into strips of equal count, west to east; chain 15 takes the pclk ones
set chains {}
set clk_places [lsort -integer -index 0 [lmap inst [dict get $flops clk] { centre_of $inst }]]
set count [llength $clk_places]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
    dict set chains $chain [loop_order [lmap place [lrange $clk_places $first $last] { lindex $place 2 }]]
}
dict set chains $scan_chains_clk [loop_order [dict get $flops pclk]]

# Never end a chain on a first synchronizer stage: its output would then reach a port.
dict for {chain insts} $chains {
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [[lindex $insts $last] getName] in $first_stages} { incr last -1 }
    if {$last == 0} { error "scan: chain $chain holds only synchronizer stages" }
    set insts [concat [lrange $insts 0 [expr {$last - 1}]] [lrange $insts [expr {$last + 1}] end] [list [lindex $insts $last]]]
    dict set chains $chain $insts
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Remove cells that drive nothing, such as the buffers and tie cell that held the scan outputs low.
proc remove_unloaded {inst} {
    set block [ord::get_db_block]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
            $iterm disconnect
            odb::dbNet_destroy $net
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} { remove_unloaded [$driver getInst] }
    }
}

# stitch
dict for {chain insts} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no ports for chain $chain" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        set old_name [$old_net getName]
        set driver [driver_of $old_net]
        if {$driver ne "NULL"} { remove_unloaded [$driver getInst] }
        set old_net [$block findNet $old_name]
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $net
    puts [format "scan: chain %2d %-4s %5d flip-flops, last %s" $chain \
        [dict get $domain_of [[lindex $insts 0] getName]] [llength $insts] [[lindex $insts end] getName]]
}
