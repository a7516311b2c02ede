# The router's own limit on a detailed route, in seconds of wall time. Past it the route ends with the
# violations that it has, and the ECO stage takes them. The other arguments are the flow's defaults.
pnr_route_limit = DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit $(1)"
