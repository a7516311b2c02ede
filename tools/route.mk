# The router's own limit on a session's long steps, in seconds from its start. Past it the detailed route
# ends with what it has, and the ECO stage takes the markers that are left.
pnr_deadline = PNR_DEADLINE=$(1)
