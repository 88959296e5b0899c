# Placement settings of the router

set_effort normal
