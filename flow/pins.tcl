# Pin placement

set block [ord::get_db_block]
set die_width [lindex $die_box 2]
set die_height [lindex $die_box 3]
set placed_ports {}

# Expand port names and patterns, in the order given and by index within a bus.
proc ports_matching {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set found {}
    foreach pattern $patterns {
        if {$pattern in $names} {
            lappend found $pattern
            continue
        }
        foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
            if {$name ni $found} { lappend found $name }
        }
    }
    return $found
}

# Spread ports evenly from one point to another along an edge, on the tracks of the edge's layer.
proc place_row {side patterns from to} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical placed_ports
    set names [ports_matching $patterns]
    set count [llength $names]
    if {$count == 0} { error "pins: nothing matches $patterns" }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set position $from
    foreach name $names {
        set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $side {
            west  { set layer $pin_layer_horizontal; set location [list 0 $track] }
            east  { set layer $pin_layer_horizontal; set location [list $die_width $track] }
            south { set layer $pin_layer_vertical; set location [list $track 0] }
            north { set layer $pin_layer_vertical; set location [list $track $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $name
        set position [expr {$position + $step}]
    }
    puts [format "pins: %-5s %4d ports %8.3f to %8.3f  %s" $side $count $from $to [lindex $patterns 0]]
}

proc macro_span {master} {
    set lows {}
    set highs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend lows [expr {[$box xMin] / 1000.0}]
        lappend highs [expr {[$box xMax] / 1000.0}]
    }
    return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

set core_x [lindex $core_box 0]
set core_y [lindex $core_box 1]
set low_end [expr {$core_y + $pin_corner_keepout}]
set high_end [expr {$core_y + $core_height - $pin_corner_keepout}]

# west: commands in
place_row west {cmd_valid cmd_ready cmd_data*} $low_end $high_end

# east: commands out low, then the AXI read and write channels
set east_groups {
    {be_valid be_ready be_data*}
    {axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*}
    {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}
    {axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*}
    {axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata*}
    {axi_bvalid axi_bready axi_bid* axi_bresp*}
}
set east_count [llength [ports_matching [concat {*}$east_groups]]]
set east_step [expr {($high_end - $low_end) / ($east_count - 1)}]
set cursor $low_end
foreach group $east_groups {
    set count [llength [ports_matching $group]]
    set end [expr {$cursor + ($count - 1) * $east_step}]
    place_row east $group $cursor $end
    set cursor [expr {$end + $east_step}]
}

# north: free-list refill over the free list, remap log over the log
lassign [macro_span fakeram7_256x32] free_low free_high
place_row north {fl_valid fl_ready fl_data*} $free_low $free_high
lassign [macro_span fakeram7_128x64] log_low log_high
place_row north {log_valid log_ready log_data*} $log_low $log_high

# south: the clock at the middle, resets and APB beside it, scan chains spread out
set middle [expr {$die_width / 2}]
place_row south {clk} $middle $middle
place_row south {scan_en rst_n} [expr {$middle - 3.0}] [expr {$middle - 1.5}]
place_row south {pclk presetn} [expr {$middle + 1.5}] [expr {$middle + 3.0}]
set apb_low [expr {$middle + 5.0}]
set apb_high [expr {$core_x + $east_band_start}]
place_row south {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*} \
    $apb_low $apb_high
# Chain 15 is the pclk chain, beside the APB bridge; chains 0 to 14 spread west and east of it.
place_row south {scan_in[15] scan_out[15]} [expr {$apb_high + 1.0}] [expr {$apb_high + 2.0}]
set chain_span [expr {($middle - 5.0 - $low_end) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$core_x + $pin_corner_keepout + $chain * $chain_span}]
    place_row south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x [expr {$x + 1.0}]
}
set east_start [expr {$apb_high + 5.0}]
set chain_span [expr {($core_x + $core_width - $pin_corner_keepout - $east_start) / 7}]
for {set chain 8} {$chain < 15} {incr chain} {
    set x [expr {$east_start + ($chain - 8) * $chain_span}]
    place_row south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x [expr {$x + 1.0}]
}

# every port placed once
set missing [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed_ports} continue
    set name
}]
if {[llength $missing]} { error "pins: not placed: [lrange $missing 0 9]" }
if {[llength $placed_ports] != [llength [lsort -unique $placed_ports]]} { error "pins: a port was placed twice" }
