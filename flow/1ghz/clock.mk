# The speed grade's period and port budgets in ps, read by the constraints.
export CLK_PERIOD = 1000
export LINK_DELAY = 500
export SNOOP_DELAY = 650
