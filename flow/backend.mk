# ------------------------------------------------------------------------------
# backend.mk : mcd flow settings from the clock tree on
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock tree
# ==============================================================================
# Clusters of six keep a free sink on every leaf for a spare register; the
# specification allows seven. Liberty's fanout limit is eight.
export CTS_CLUSTER_SIZE     = 6
export CTS_LEAF_LIMIT       = 7
# Any tree net, trunk or leaf, drives at most this many loads
export CTS_FANOUT_LIMIT     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 200
export CTS_BUF_LIST         = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16
# Leaf buffer: six register clock pins within the cluster diameter need no
# more than a buf_4 under the 0.5 ns clock-path slew limit.
export CTS_SINK_BUFFER      = sg13g2_buf_4
export CTS_NDR              = root_only
# Each SRAM is clocked this far (ns, slow corner) ahead of the registers
# around it, through a buffer of its own (specification section 9.3).
export SRAM_CLOCK_ADVANCE   = 0.45
export SRAM_CLOCK_BUFFER    = sg13g2_buf_8
# A clock gate whose registers arrive this much (ns, slow corner) ahead of
# the median register is delayed by a buffer in front of its clock pin.
export CTS_GATE_BALANCE     = 0.10
export CTS_GATE_DELAY_BUFFER = sg13g2_buf_2
# Clock ports whose branches below the port are balanced against each other
export CTS_BRANCH_CLOCKS    = reg_clk
# Buffer for the registers of a leaf that lie across the column
export CTS_SPLIT_BUFFER     = sg13g2_buf_8

# ==============================================================================
# Repair after the tree and at global route
# ==============================================================================
export SETUP_SLACK_MARGIN      = 0.05
# full-02 missed hold by up to 0.097 ns at SRAM data-in pins after repair
# with a 0.05 ns margin, once the detailed route's parasitics replaced the
# global route's estimate. The repair after detailed routing now mends such
# misses on extracted parasitics, so the margin before it stays at 0.05 ns,
# which puts fewer delay cells on pins that long paths share.
export HOLD_SLACK_MARGIN       = 0.05
export HOLD_MAX_BUFFER_PERCENT = 20
# Repair at global route holds capacitance and slew this many percent under
# the Liberty limits. In full-02 the read buses that repair_design had left
# at the limit on the global route's estimate reached 485 fF against 300 and
# 3.18 ns against 2.507 ns once detailed routing had lengthened them.
export REPAIR_CAP_MARGIN       = 40
export REPAIR_SLEW_MARGIN      = 30

# ==============================================================================
# Routing
# ==============================================================================
# The placement trial's derating (ROUTING_ADJUSTMENTS) left overflow at the
# column's east edge after 50 rounds. With Metal3 at 0.3 and Metal5 at 0.1 the
# same tree routed without overflow in 8.5 minutes (Metal2 at 0.5). Detailed
# routing then left 11,819 of its 13,997 violations on Metal2. Metal2 at 0.65
# routed full-01's tree without overflow in 10.5 minutes, but not the next
# tree: after 50 rounds the router began to drop the tree's non-default rule
# (GRT-0273), so Metal2 stays at 0.5.
export FINAL_ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.1
export GROUTE_ITERATIONS_FINAL   = 50
export GROUTE_ALLOW_OVERFLOW     = 0
export ANTENNA_RATIO_MARGIN      = 20
export ROW_FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Detailed routing runs rounds 0 to 19. Rounds 0 to 2 alone left about
# 14,000 violations in full-02 and full-03; in trial drt-01, on full-03's
# global route, round 3 left 684, round 4 73 and rounds 7 to 19 between 29
# and 35, next to the supply vias at the pin edges of bank 4 and the link
# SRAM (runs/drt-01.rst).
export DETAILED_ROUTE_ITERATIONS = 20
# ==============================================================================
# Repair after detailed routing
# ==============================================================================
# Parasitics are extracted from the detailed route. A hold margin of 0.03 ns
# is what survives extraction of the rerouted nets.
export ROUTE_REPAIR_HOLD_MARGIN = 0.03
# The repairs on a routed database keep pins this many percent under their
# capacitance and slew limits, since sign-off extracts on its own: it read
# 300.7 fF against 300 at a pin of full-15's base that the flow had under
# the limit. A driver with no larger size gets a CLOSE_BUFFER_CELL instead.
export CLOSE_CAP_MARGIN        = 3
export CLOSE_SLEW_MARGIN       = 2
export CLOSE_BUFFER_CELL       = sg13g2_buf_8
# Sign-off's clock-pin slew limit and the corner at which it holds it
export CLOSE_CLOCK_SLEW_NS     = 0.150
export CLOSE_CLOCK_SLEW_CORNER = typ
# Hold cells that keep ROUTE_REPAIR_HOLD_MARGIN plus HOLD_TRIM_GUARD of hold
# slack without their own delay are taken out before the repair
# (flow/scripts/hold_trim.tcl), as measured in runs/hold-03.rst.
export HOLD_TRIM               = 1
export HOLD_TRIM_GUARD         = 0.05
export ANTENNA_DRT_ROUNDS       = 2
# Antenna rounds of the route repair itself (flow/scripts/route_repair.tcl);
# the closure rounds after it mend what is left
export ROUTE_REPAIR_ANTENNA_ROUNDS = 0
