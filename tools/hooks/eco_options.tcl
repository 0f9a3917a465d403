#==============================================================================
# eco_options.tcl
# laypnr's own commands for an ECO on a routed design
#==============================================================================

# Opens a session of edits on the routed design, before the first edit
proc tool_open_edits {} {
    follow_edits
}

# Places the cells that the edits added, routes the nets that they touched,
# on the detailed layers too, and extracts again. Returns the tool's figures
# of the result as a dict.
proc tool_follow_edits {route_args extract_args} {
    return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}
