# Clock tree settings of the router

set_effort normal

# Bound the skew to 25 ps, which keeps the port registers within the 30 ps of the mean that sign-off allows.
# The tree builder otherwise spends skew on timing, and may pick inverters for the tree.
set ::cts_options {-no_inverters -max_skew 25}
