# Floorplan and scan check

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/4_place.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
puts "check: $def_file"

# Print each item as PASS or FAIL; any FAIL ends the check with exit status 1.
set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}
proc um {value} { expr {$value / 1000.0} }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set die_ratio [expr {$die_w / $die_h}]
set core_ratio [expr {$core_w / $core_h}]
result "outline ratio" [expr {abs($die_ratio - 1.5) < 0.001 && abs($core_ratio - 1.5) < 0.03}] \
    [format "die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%.4f), target 1.5" $die_w $die_h $die_ratio $core_w $core_h $core_ratio]
set expected_core [lmap value $core_box { expr {round($value * 1000)} }]
set actual_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result "outline settings" [expr {$expected_core eq $actual_core}] "core $actual_core, settings $expected_core"

# sort the instances
set macros {}
set taps 0
set cells_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $tap_master} {
        incr taps
    } else {
        set cells_area [expr {$cells_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend cells $inst
    }
}
set macros_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macros_area [expr {$macros_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set taps_area [expr {$taps * $tap_area}]
set core_area [expr {$core_w * $core_h}]

# utilization
set starting [expr {($std_cell_area + $taps_area + $macros_area) / $core_area}]
result "starting utilization" [expr {$utilization == 0.52 && abs($starting - $utilization) < 0.01}] \
    [format "%.1f%% (synthesized cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2), settings %.0f%%" \
        [expr {100 * $starting}] $std_cell_area $taps_area $macros_area $core_area [expr {100 * $utilization}]]
set placed [expr {($cells_area + $taps_area + $macros_area) / $core_area}]
result "placed utilization" [expr {$placed < 0.70}] [format "%.1f%% with %d cells of %.0f um2, at most 70%%" \
    [expr {100 * $placed}] [llength $cells] $cells_area]

# macros: count, orientation, grid
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
result "macro count" [expr {[dict get $macro_counts fakeram_256x128] == [dict get $counts fakeram_256x128] &&
    [llength $macros] == 16}] "$counts"

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
# The pin edge of a macro: its west edge unrotated, its east edge mirrored about the vertical axis.
proc pin_side {inst} { expr {[$inst getOrient] eq "MY" ? "east" : "west"} }

set core_box_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [box_of $inst]
    result "macro orientation $name" [expr {$orient in {R0 MY}}] "$orient, pins [pin_side $inst]"
    set on_grid [expr {[[$inst getBBox] xMin] % round($macro_grid_x * 1000) == 0 &&
        [[$inst getBBox] yMin] % round($macro_grid_y * 1000) == 0}]
    result "macro grid $name" $on_grid [format "(%.3f %.3f) on %.3f x %.3f um" [lindex $box 0] [lindex $box 1] $macro_grid_x $macro_grid_y]

    # the channel in front of the pins lies in the core and holds no other macro
    set channel 8.0
    if {[pin_side $inst] eq "west"} {
        set front [list [expr {[lindex $box 0] - $channel}] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
    } else {
        set front [list [lindex $box 2] [lindex $box 1] [expr {[lindex $box 2] + $channel}] [lindex $box 3]]
    }
    set clear [expr {[lindex $front 0] >= [lindex $core_box_um 0] && [lindex $front 2] <= [lindex $core_box_um 2]}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_of $other]]} { set clear 0 }
    }
    result "macro pins face logic $name" $clear "[pin_side $inst] edge has $channel um free in front"
}

# macros: regions of the plan
set core_x0 [lindex $core_box_um 0]
set core_y0 [lindex $core_box_um 1]
set core_x1 [lindex $core_box_um 2]
set core_y1 [lindex $core_box_um 3]
set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue; set inst }]
set south_banks 0
set north_banks 0
set south_top 0.0
set north_bottom 1e9
foreach inst $banks {
    lassign [box_of $inst] x0 y0 x1 y1
    if {abs($y0 - $core_y0) < $macro_grid_y} { incr south_banks; set south_top [expr {max($south_top, $y1)}] }
    if {abs($core_y1 - $y1) < $macro_grid_y} { incr north_banks; set north_bottom [expr {min($north_bottom, $y0)}] }
}
set corridor [expr {$north_bottom - $south_top}]
result "bitmap rows" [expr {$south_banks == 4 && $north_banks == 4}] "$south_banks banks flush south, $north_banks flush north"
result "bitmap corridor" [expr {$corridor >= $bitmap_corridor_min}] [format "%.2f um between the rows, at least %.1f" $corridor $bitmap_corridor_min]
set channels {}
foreach inst $banks {
    if {[pin_side $inst] ne "east"} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach other $banks {
        lassign [box_of $other] u0 v0 u1 v1
        if {[pin_side $other] eq "west" && abs($v0 - $y0) < 0.01 && $u0 > $x1 && $u0 - $x1 < 2 * $bitmap_channel} {
            lappend channels [format "%.2f" [expr {$u0 - $x1}]]
        }
    }
}
result "bitmap channels" [expr {[llength $channels] == 4 && [tcl::mathfunc::min {*}[concat $channels 1e9]] >= $bitmap_channel}] \
    "pairs facing across $channels um, at least $bitmap_channel"

foreach inst $macros {
    set master [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    switch $master {
        fakeram_256x64 {
            result "generation table" [expr {$x1 <= $core_x0 + $west_strip_end && [pin_side $inst] eq "east"}] \
                [format "x %.2f to %.2f, west strip ends at %.2f, pins %s" $x0 $x1 [expr {$core_x0 + $west_strip_end}] [pin_side $inst]]
        }
        fakeram7_256x32 - fakeram7_128x64 {
            set in_column [expr {$x0 >= $core_x0 + $bitmap_array_end && $x1 <= $core_x0 + $east_band_start}]
            result "north edge [$inst getName]" [expr {$in_column && $core_y1 - $y1 < $macro_grid_y}] \
                [format "x %.2f to %.2f, top %.2f of %.2f" $x0 $x1 $y1 $core_y1]
        }
        fakeram7_64x256 {
            set corner [expr {abs($y0 - $core_y0) < $macro_grid_y || $core_y1 - $y1 < $macro_grid_y}]
            if {[pin_side $inst] eq "west"} {
                set east_gap [expr {$core_x1 - $x1}]
                result "staging [$inst getName]" [expr {$corner && $east_gap >= $staging_east_gap - 0.5}] \
                    [format "x %.2f to %.2f, %.2f um from the east edge" $x0 $x1 $east_gap]
            } else {
                set partner_gap 1e9
                foreach other $macros {
                    lassign [box_of $other] u0 v0 u1 v1
                    if {[[$other getMaster] getName] eq $master && [pin_side $other] eq "west" && abs($v0 - $y0) < 0.01 && $u0 > $x1} {
                        set partner_gap [expr {min($partner_gap, $u0 - $x1)}]
                    }
                }
                result "staging [$inst getName]" [expr {$corner && $partner_gap >= $staging_channel && $x0 >= $core_x0 + $east_band_start - 1.0}] \
                    [format "x %.2f to %.2f, facing its pair across %.2f um" $x0 $x1 $partner_gap]
            }
        }
    }
}

# keep-outs: no cell within the halo of a macro
set intruders 0
set halo_boxes [lmap inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]
}]
foreach inst $cells {
    set box [box_of $inst]
    foreach halo_box $halo_boxes {
        if {[overlaps $box $halo_box]} { incr intruders; break }
    }
}
result "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# pins by side
proc side_of {bterm} {
    global die_w die_h
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x < 0.5} { return [list west $x $y] }
            if {$x > $die_w - 0.5} { return [list east $x $y] }
            if {$y < 0.5} { return [list south $x $y] }
            if {$y > $die_h - 0.5} { return [list north $x $y] }
            return [list inside $x $y]
        }
    }
    return [list none 0 0]
}
set expected_sides {cmd_ west be_ east axi_ east fl_ north log_ north apb_ south scan_ south}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set side [lindex [side_of $bterm] 0]
    set expected south
    foreach {prefix prefix_side} $expected_sides {
        if {[string match $prefix* $name]} { set expected $prefix_side }
    }
    if {$side ne $expected} { lappend wrong "$name $side" }
}
result "pin sides" [expr {[llength $wrong] == 0 && $signal_ports > 0}] "$signal_ports ports, wrong side: [lrange $wrong 0 5]"
set clock_bterm [$block findBTerm clk]
lassign [expr {$clock_bterm eq "NULL" ? {none 0 0} : [side_of $clock_bterm]}] clock_side clock_x
result "clock pin" [expr {$clock_side eq "south" && abs($clock_x - $die_w / 2) < 1.0}] \
    [format "%s edge at x %.3f, middle %.3f" $clock_side $clock_x [expr {$die_w / 2}]]

# supply pins and layers
set supply_layers_found {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_layers_found [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers_found [lsort -unique $supply_layers_found]
result "supply pins" [expr {$supply_layers_found eq [lsort $supply_pin_layers]}] "on $supply_layers_found, settings $supply_pin_layers"
result "routing layers" [expr {$signal_layers eq "M2-M7" && [lsort $supply_pin_layers] eq {M8 M9}}] \
    "signals $signal_layers, supply pins $supply_pin_layers"

# scan chains
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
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
proc registers_behind {net depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return {} }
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

# The next scan flip-flop of a chain, or END at the scan output, through the buffers and
# inverters that repair may have put on the way.
proc scan_input_behind {net end_net {depth 16}} {
    if {$net eq $end_net} { return END }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
        set next [scan_input_behind [[$inst findITerm Y] getNet] $end_net [expr {$depth - 1}]]
        if {$next ne ""} { return $next }
    }
    return ""
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} { lappend plain_flops $inst }
}
# Only the stages of the three reset synchronizers stay plain: they need an asynchronous reset,
# which no scan flip-flop has.
set unexpected [lmap inst $plain_flops {
    if {[[$inst getMaster] getName] ne "DFFASRHQNx1_ASAP7_75t_L" || ![string match {*reset*.stage[12]$*} [$inst getName]]} { set inst } else continue
}]
result "scan flip-flops" [expr {[llength $unexpected] == 0 && [llength $plain_flops] == 6}] \
    "$scan_flops scan flip-flops; plain ones: [lmap inst $plain_flops { $inst getName }]"

set chained 0
set domains {clk 0 pclk 0}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_faults "$chain: no ports"
        continue
    }
    set end_net [$scan_out getNet]
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne $end_net && $length < 20000} {
        set next [scan_input_behind $net $end_net]
        if {$next eq ""} break
        if {$next eq "END"} { set net $end_net; break }
        incr length
        lappend clocks [clock_port_of [[$next findITerm CLK] getNet]]
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$net ne $end_net} {
        lappend chain_faults "$chain: broken after $length flip-flops"
        continue
    }
    if {[llength $clocks] != 1} {
        lappend chain_faults "$chain: clocks $clocks"
        continue
    }
    set clock [lindex $clocks 0]
    if {($chain == 15) != ($clock eq "pclk")} { lappend chain_faults "$chain: on $clock" }
    dict incr domains $clock
    incr chained $length

    # the last flip-flop takes no data from the other clock
    foreach source [registers_behind [[$last findITerm D] getNet] 3] {
        set source_clock [clock_port_of [[$source findITerm CLK] getNet]]
        if {$source_clock ne "" && $source_clock ne $clock} {
            lappend chain_faults "$chain: ends on [$last getName], fed from $source_clock"
            break
        }
    }
}
result "scan chains" [expr {[llength $chain_faults] == 0 && [dict get $domains clk] == 15 && [dict get $domains pclk] == 1}] \
    "[dict get $domains clk] on clk, [dict get $domains pclk] on pclk; faults: $chain_faults"
result "scan coverage" [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flip-flops in chains"

if {$failures} {
    puts "check: $failures items failed"
    exit 1
}
puts "check: every item passed"
