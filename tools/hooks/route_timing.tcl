# Extraction refuses a layout with shorts. They are extracted as they stand,
# so that a route that has not closed still gets its timing read.
lappend extract_options -allow_connection_faults

# Repairs on extracted wires, routes the changes and undoes a round that
# loses. Hold keeps 0.05 ns in hand for the fast corner.
repair_routed_timing -hold_margin 0.05 -extract_args $extract_options
