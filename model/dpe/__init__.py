"""Reference model of the downstream packet engine."""
