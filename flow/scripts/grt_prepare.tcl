# Hold was repaired after the tree with a 10 ps margin. Repair at global route reroutes each
# change and runs at about a second an endpoint, so here it only takes endpoints within 3 ps.
set ::env(HOLD_SLACK_MARGIN) $::env(FLOW_ROUTE_HOLD_MARGIN)
