# Stage checks

# Fail on an endpoint that is not timed, an unclocked register or a loop.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "checks: constraints leave gaps, see $report"
    }
    puts "checks: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping another.
proc check_macros {grid_x grid_y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "checks: macro $name is [$inst getPlacementStatus]"
            incr faults
        }
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        if {$llx % round($grid_x * 1000) || $lly % round($grid_y * 1000)} {
            puts "checks: macro $name at ($llx $lly) is off the macro grid"
            incr faults
        }
        if {$llx < [$core xMin] || $lly < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "checks: macro $name lies outside the core"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {$llx < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                $lly < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "checks: macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list $llx $lly [$box xMax] [$box yMax]]
    }
    if {$faults} { error "checks: $faults macro faults" }
    puts "checks: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Fail on a supply pin that is on no net.
proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                incr faults
            }
        }
    }
    if {$faults} { error "checks: $faults supply pins unconnected" }
    puts "checks: every supply pin is connected"
}
