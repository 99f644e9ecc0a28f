# Hand-off view check

source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set lef_file [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$top.lef"}]
set netlist_file $handoff_dir/$top.v
set views {func {slow typical fast} shift {slow fast}}
puts "check: views in $handoff_dir, abstract $lef_file"

# Print each item as PASS or FAIL; a failed item or one that cannot run ends the check with exit status 1.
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
proc run_item {item body} {
    if {[catch {uplevel 1 $body} message]} {
        result $item 0 "could not run: $message"
    }
}
proc listed {names} {
    set shown [lrange $names 0 7]
    if {[llength $names] > 8} {
        lappend shown "and [expr {[llength $names] - 8}] more"
    }
    return [join $shown ", "]
}

# Name the faults of an item, or none
proc faults {pairs} {
    set text {}
    foreach {label names} $pairs {
        if {[llength $names]} {
            lappend text "$label: [listed $names]"
        }
    }
    if {![llength $text]} {
        return "no faults"
    }
    return [join $text "; "]
}

# Read the netlist ports
# Each bus is expanded to its bits, which the abstract and the timing views name one by one.
set ports {}
run_item "netlist ports" {
    set handle [open $netlist_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*endmodule} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction msb lsb name]} {
            continue
        }
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    close $handle
    result "netlist ports" [expr {[dict size $ports] > 0}] "[dict size $ports] port bits in [file tail $netlist_file]"
}

# Check the abstract
run_item "abstract" {
    read_lef $tech_lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "no macro $top in $lef_file"
    }
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    result "abstract size" [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
        [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

    set missing {}
    set wrong {}
    set bare {}
    dict for {name direction} $ports {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend missing $name
            continue
        }
        if {[string tolower [$mterm getIoType]] ne $direction} {
            lappend wrong "$name [$mterm getIoType]"
        }
        if {![llength [$mterm getMPins]]} {
            lappend bare $name
        }
    }
    set extra {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[dict exists $ports $name]} {
            continue
        }
        if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} {
            lappend supplies $name
        } else {
            lappend extra $name
        }
    }
    result "abstract pins" [expr {![llength $missing] && ![llength $wrong] && ![llength $bare] && ![llength $extra]}] \
        "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] netlist ports, [faults [list missing $missing {wrong direction} $wrong {without shapes} $bare {not in the netlist} $extra]]"
    result "abstract supplies" [expr {[lsort $supplies] eq [lsort [list $power_net $ground_net]]}] "supply pins: [listed $supplies]"
}

# Read the timing groups of one view
# Returns the nominal conditions and, for every timing group, its pin, related pin, type,
# whether it holds early times (an sdf_cond) and the first entry of each table, which stands
# at the smallest slew and load.
proc read_view {file} {
    set conditions {}
    set groups {}
    set depth 0
    set group_depth -1
    set pin ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)} $line -> name value]} {
            dict set conditions $name $value
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        }
        if {$group_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group_depth $depth
            set group [dict create pin $pin related "" type "" early 0 tables {}]
            set table ""
        } elseif {$group_depth >= 0} {
            if {[regexp {related_pin\s*:\s*"([^"]*)"} $line -> related]} {
                dict set group related $related
            }
            if {[regexp {timing_type\s*:\s*([a-z_]+)} $line -> type]} {
                dict set group type $type
            }
            if {[regexp {sdf_cond\s*:} $line]} {
                dict set group early 1
            }
            if {[regexp {^\s*([a-z_]+)\s*\(} $line -> name] && $name ne "values"} {
                set table $name
            }
            if {$table ne "" && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> first]} {
                dict set group tables $table $first
                set table ""
            }
        }
        incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
        incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
        if {$group_depth >= 0 && $depth <= $group_depth} {
            lappend groups $group
            set group_depth -1
        }
    }
    close $handle
    if {$depth != 0} {
        error "unbalanced braces in $file"
    }
    return [list $conditions $groups]
}

# Nominal conditions of the kit's cells at one corner
proc kit_conditions {corner} {
    global lib_dir
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_*.lib]
    set conditions {}
    set handle [open [lindex $files 0]]
    while {[gets $handle line] >= 0 && [dict size $conditions] < 2} {
        if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)} $line -> name value]} {
            dict set conditions $name $value
        }
    }
    close $handle
    return $conditions
}

# Check the timing views
# Every view is read, so a file that does not parse fails here.
set arc_sets {}
set early_out {}
set late_out {}
set min_period {}
set mode_corners {}
dict for {mode corners} $views {
    foreach corner $corners {
        lappend mode_corners $mode $corner
    }
}
foreach {mode corner} $mode_corners {
    set view ${mode}_$corner
    run_item "liberty $view" {
        set file $handoff_dir/${top}_$view.lib
        set before [lmap library [get_libs -quiet *] { get_name $library }]
        read_liberty $file
        set library_name ""
        foreach library [get_libs -quiet *] {
            if {[lsearch -exact $before [get_name $library]] < 0} {
                set library_name [get_name $library]
            }
        }
        if {$library_name ne "${top}_$view"} {
            error "$file holds the library '$library_name', not ${top}_$view"
        }
        set cell [get_lib_cells -quiet $library_name/$top]
        if {$cell eq ""} {
            error "no cell $top in $file"
        }

        set missing {}
        set wrong {}
        dict for {name direction} $ports {
            set pin [get_lib_pins -quiet $library_name/$top/$name]
            if {$pin eq ""} {
                lappend missing $name
            } elseif {[get_property $pin direction] ne $direction} {
                lappend wrong "$name [get_property $pin direction]"
            }
        }
        result "liberty $view ports" [expr {![llength $missing] && ![llength $wrong]}] \
            "cell $library_name/$top, [expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] netlist ports, [faults [list missing $missing {wrong direction} $wrong]]"

        # Count the arcs by clock and role
        set arcs {}
        set counts {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            set to [$arc_set to]
            if {$from eq "NULL" || $to eq "NULL"} {
                continue
            }
            set role [$arc_set role]
            lappend arcs "[$from name] [$to name] $role"
            dict incr counts "[$from name] $role"
        }
        dict set arc_sets $mode $corner [lsort -unique $arcs]
        set setup [expr {[dict exists $counts "clk setup"] ? [dict get $counts "clk setup"] : 0}]
        set hold [expr {[dict exists $counts "clk hold"] ? [dict get $counts "clk hold"] : 0}]
        set outputs [expr {[dict exists $counts "clk Reg Clk to Q"] ? [dict get $counts "clk Reg Clk to Q"] : 0}]
        result "liberty $view clk arcs" [expr {$setup > 0 && $hold > 0 && $outputs > 0}] \
            "$setup setup, $hold hold and $outputs clock-to-output arcs on clk"

        # Compare the nominal conditions with the kit's cells
        lassign [read_view $file] conditions groups
        set expected [kit_conditions $corner]
        set same 1
        foreach name {nom_voltage nom_temperature} {
            if {![dict exists $conditions $name] || abs([dict get $conditions $name] - [dict get $expected $name]) > 1e-6} {
                set same 0
            }
        }
        result "liberty $view conditions" $same "view $conditions, kit $expected"

        # Take the clock-to-output and the minimum period on clk
        set early {}
        set late {}
        set period {}
        foreach group $groups {
            if {[dict get $group related] ne "clk"} {
                continue
            }
            set tables [dict get $group tables]
            switch [dict get $group type] {
                rising_edge {
                    foreach table {cell_rise cell_fall} {
                        if {[dict exists $tables $table]} {
                            if {[dict get $group early]} {
                                lappend early [dict get $tables $table]
                            } else {
                                lappend late [dict get $tables $table]
                            }
                        }
                    }
                }
                minimum_period {
                    lappend period {*}[dict values $tables]
                }
            }
        }
        if {![llength $early] || ![llength $late] || ![llength $period]} {
            error "no clock-to-output or minimum period on clk in $file"
        }
        dict set early_out $mode $corner [tcl::mathfunc::min {*}$early]
        dict set late_out $mode $corner [tcl::mathfunc::max {*}$late]
        dict set min_period $mode $corner [tcl::mathfunc::max {*}$period]
        puts [format "check: %s clk clock-to-output earliest %.1f ps, latest %.1f ps, minimum period %.1f ps" \
            $view [dict get $early_out $mode $corner] [dict get $late_out $mode $corner] [dict get $min_period $mode $corner]]
    }
}

# Compare the corners of each mode
# A view written with several corners loaded can take another corner's delays or period.
proc in_order {values} {
    set ordered [lmap corner {fast typical slow} {
        expr {[dict exists $values $corner] ? [dict get $values $corner] : [continue]}
    }]
    foreach lower [lrange $ordered 0 end-1] higher [lrange $ordered 1 end] {
        if {$lower >= $higher} {
            return 0
        }
    }
    return 1
}
proc by_corner {values} {
    set ordered [lmap corner {fast typical slow} {
        expr {[dict exists $values $corner] ? [format %.1f [dict get $values $corner]] : [continue]}
    }]
    set names [lmap corner {fast typical slow} {
        expr {[dict exists $values $corner] ? $corner : [continue]}
    }]
    return "[join $ordered { / }] ps ([join $names { / }])"
}
dict for {mode corners} $views {
    run_item "corners $mode" {
        foreach corner [lrange $corners 1 end] {
            set same [expr {[dict get $arc_sets $mode $corner] eq [dict get $arc_sets $mode slow]}]
            result "liberty ${mode}_$corner arcs as slow" $same \
                "[llength [dict get $arc_sets $mode $corner]] arcs, slow has [llength [dict get $arc_sets $mode slow]]"
        }
        set late [dict get $late_out $mode]
        set early [dict get $early_out $mode]
        result "$mode clock-to-output by corner" [expr {[in_order $late] && [in_order $early]}] \
            "latest [by_corner $late], earliest [by_corner $early]"
        result "$mode minimum period by corner" [in_order [dict get $min_period $mode]] [by_corner [dict get $min_period $mode]]
    }
}

if {$failures} {
    puts "check: views FAIL, $failures items failed"
    exit 1
}
puts "check: views PASS"
