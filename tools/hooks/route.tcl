# Routing settings of the router

set_effort normal
