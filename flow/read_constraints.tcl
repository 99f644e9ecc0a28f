# Constraints, with every name required to match

# Run a query, and fail if it or any one of its name patterns finds nothing.
proc checked_query {query args} {
    set found [::unchecked_$query {*}$args]
    if {![llength $found]} { error "constraints: $query $args matches nothing" }
    set patterns [lindex $args end]
    if {[llength $args] > 1 && [lindex $args end-1] in {-filter -of_objects}} { return $found }
    if {[string match -* $patterns]} { return $found }
    foreach pattern $patterns {
        if {![llength [::unchecked_$query {*}[lrange $args 0 end-1] $pattern]]} {
            error "constraints: $query $pattern matches nothing"
        }
    }
    return $found
}

# Wrap the object queries while the SDC is read, so that a name that matches nothing stops the stage.
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::unchecked_$query
        interp alias {} ::$query {} checked_query $query
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error $message }
}
