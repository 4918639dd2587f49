# ------------------------------------------------------------------------------
# close.mk : settings of the closure rounds on the repaired route
# ------------------------------------------------------------------------------
# Read by flow/scripts/route_close.sh and route_close.tcl only, and an input
# of that stage alone, so that a change here reruns no earlier stage.

# Closure rounds on the repaired route (flow/scripts/route_close.tcl): a
# round runs while setup slack is under ROUTE_CLOSE_TARGET, hold slack is
# negative, a pin is over a slew or capacitance limit or within
# CLOSE_CAP_MARGIN or CLOSE_SLEW_MARGIN of it (flow/backend.mk), or a net is
# over the antenna ratio. The third round is for the antenna nets that a
# second round's reroute can leave, since the route repair leaves its own
# antenna nets to these rounds. The target is sign-off's setup margin of 0.05 ns plus 0.01 ns,
# since the flow's final slack and sign-off's agreed to the picosecond in
# full-10 (-0.130 ns both). The sizing aims at ROUTE_CLOSE_SETUP_MARGIN,
# above the target, because the reroute of the sized cells' nets takes some
# of it back.
export ROUTE_CLOSE_ROUNDS       = 3
export ROUTE_CLOSE_TARGET       = 0.06
export ROUTE_CLOSE_SETUP_MARGIN = 0.10
# A capture clock is delayed only where the register's outputs keep 0.5 ns
# of setup slack, more than the 0.39 ns that revision 2's reroute took from
# a base path in release 1.1 (runs/full-09.rst).
export ROUTE_CLOSE_SKEW_KEEP    = 0.5
export ROUTE_CLOSE_SKEW_CELLS   = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
