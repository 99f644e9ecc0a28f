# Macro placement

set block [ord::get_db_block]
set core_x [lindex $core_box 0]
set core_y [lindex $core_box 1]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

# Positions are in the core; R0 has the pins on the west edge and MY on the east edge.
proc put_macro {inst x y orientation} {
    global core_x core_y
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
}

foreach {master count} $macro_counts {
    set found [llength [macros_of $master]]
    if {$found != $count} { error "macros: $found instances of $master, expected $count" }
}

# bitmap banks, two rows of two facing pairs
set banks [macros_of fakeram_256x128]
set north_bank_y [snap [expr {$core_height - $bank_height}] $macro_grid_y down]
foreach row {0 1} y [list 0.0 $north_bank_y] {
    set cursor [snap $west_strip_end $macro_grid_x up]
    foreach pair {0 1} {
        set left [lindex $banks [expr {4 * $row + 2 * $pair}]]
        set right [lindex $banks [expr {4 * $row + 2 * $pair + 1}]]
        set x [snap $cursor $macro_grid_x up]
        put_macro $left $x $y MY
        set x [snap [expr {$x + $bank_width + $bitmap_channel}] $macro_grid_x up]
        put_macro $right $x $y R0
        set cursor [expr {$x + $bank_width}]
    }
}

# generation table, west strip, pins east
set table [lindex [macros_of fakeram_256x64] 0]
put_macro $table [snap [expr {$west_strip_end - $table_channel - $table_width}] $macro_grid_x down] \
    [snap [expr {($core_height - $table_height) / 2}] $macro_grid_y down] MY

# free list and log, north edge of the centre column
set log [lindex [macros_of fakeram7_128x64] 0]
set log_x [snap [expr {$east_band_start - $halo - $log_width}] $macro_grid_x down]
put_macro $log $log_x [snap [expr {$core_height - $log_height}] $macro_grid_y down] R0
lassign [macros_of fakeram7_256x32] free_even free_odd
set free_y [snap [expr {$core_height - $free_list_height}] $macro_grid_y down]
set odd_x [snap [expr {$log_x - $log_channel - $free_list_width}] $macro_grid_x down]
put_macro $free_odd $odd_x $free_y R0
put_macro $free_even [snap [expr {$odd_x - $free_list_channel - $free_list_width}] $macro_grid_x down] $free_y MY

# staging pairs, south-east and north-east corners
set staging [macros_of fakeram7_64x256]
set right_x [snap [expr {$core_width - $staging_east_gap - $staging_width}] $macro_grid_x down]
set left_x [snap [expr {$right_x - $staging_channel - $staging_width}] $macro_grid_x down]
set north_staging_y [snap [expr {$core_height - $staging_height}] $macro_grid_y down]
foreach pair {0 1} y [list 0.0 $north_staging_y] {
    put_macro [lindex $staging [expr {2 * $pair}]] $left_x $y MY
    put_macro [lindex $staging [expr {2 * $pair + 1}]] $right_x $y R0
}
