# OpenSTA only warns when a query matches nothing, and the constraint is then
# lost without a trace. These stop the SDC instead.
proc require {objects kind pattern} {
    if {![llength $objects]} {
        error "SDC: no $kind matches '$pattern'"
    }
    return $objects
}

proc find_ports {args} {
    return [require [get_ports {*}$args] port $args]
}

proc find_pins {args} {
    return [require [get_pins {*}$args] pin $args]
}

proc find_lib_cells {args} {
    return [require [get_lib_cells {*}$args] "library cell" $args]
}
