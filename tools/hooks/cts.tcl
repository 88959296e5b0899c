# Clock tree settings of the router

set_effort normal
