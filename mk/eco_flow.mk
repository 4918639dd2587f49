# ------------------------------------------------------------------------------
# eco_flow.mk : physical ECO of each revision on the routed database
# ------------------------------------------------------------------------------

ECO_BASE_ODB   ?= build/flow/6_final.odb
ECO_BASE_STAGE ?= $(if $(filter build/flow/6_final.odb,$(ECO_BASE_ODB)),finish)
ECO_BASE_SYNTH ?= $(dir $(ECO_BASE_ODB))1_synth.v
ECO1_SOURCE    ?= build/eco1/src
ECO2_SOURCE    ?= build/eco2/src
ECO1_FLOW      ?= build/eco1/flow
ECO2_FLOW      ?= build/eco2/flow
ECO_CHECKS     ?= build/checks-eco

# Antenna rounds after the ECO's reroute. In eco1-04 a second round stopped
# on DRT-1231 (a diode pin without access point) and lost the stage. A route
# that stops so on a diode's pin now starts again without that diode, at
# most ECO_ROUTE_ATTEMPTS times, and a round that still stops leaves the
# database of the route before it (flow/scripts/eco_repair.tcl).
ECO_ANTENNA_ROUNDS ?= 2
export ECO_ROUTE_ATTEMPTS ?= 3

# Rounds in which a start cell that a repair sized up without room beside
# it gets its master back and the repair runs again, in the patch
# (flow/scripts/eco.tcl) and after the route (flow/scripts/eco_repair.tcl)
export ECO_SIZE_ROUNDS ?= 3

# A clock pin that the patch's route leaves over the slew limit: patch nets
# that couple more than ECO_CLOCK_COUPLING_FF (fF) to its leaf are routed
# again, with ECO_CLOCK_REGION_ADJUSTMENT of the global router's capacity
# taken from the gcells of the leaf's wire (flow/scripts/eco_repair.tcl)
export ECO_CLOCK_COUPLING_FF       ?= 2
export ECO_CLOCK_REGION_ADJUSTMENT ?= 1.0

# The synthesis target places its ORFS work below the project root
ECO_RELATIVE = $(shell realpath -m --relative-to=$(CURDIR) $(1))
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(abspath $(1))/orfs
ECO_RESULTS  = $(abspath $(1))/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: eco1 eco2 eco1-compare eco2-compare eco-compare-bad

# ==============================================================================
# One revision
# ==============================================================================
# Arguments: revision, patched sources, flow folder, start database and the
# synthesis netlist that the start database was made from. The revision's
# netlist is synthesised with the flow's own settings. The patch, the route
# and the repair each save a database, and the flow's finish step writes the
# final views from the repair's.
define eco_flow
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(abspath $(2))/design.json FLOW=$(call ECO_RELATIVE,$(3))
	@FLOW_DIR=$(3) ECO_TAG=$(1) ECO_START_ODB=$(4) ECO_START_SYNTH=$(5) ECO_START_CHAINS=$(dir $(4))3_2_scan_chains.txt ECO_SYNTH=$(3)/1_synth.v \
	    $(STAGE) eco_patch "$(4) $(5) $(dir $(4))3_2_scan_chains.txt $(3)/1_synth.v $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_crowded.tcl $(SCRIPTS)/eco_patch.py $(BACKEND) $(SDC)" "ECO_SIZE_ROUNDS" \
	    "$(3)/6_1_patch.odb $(3)/3_2_scan_chains.txt" \
	    $(OPENROAD) $(SCRIPTS)/eco.tcl
	@FLOW_DIR=$(3) $(STAGE) eco_route "$(3)/6_1_patch.odb $(SCRIPTS)/eco_route.tcl $(BACKEND)" "" "$(3)/6_2_route.odb" \
	    $(OPENROAD) $(SCRIPTS)/eco_route.tcl
	@FLOW_DIR=$(3) ECO_TAG=$(1) ANTENNA_DRT_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(STAGE) eco_repair "$(3)/6_2_route.odb $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_repair.tcl $(SCRIPTS)/eco_crowded.tcl $(SCRIPTS)/spef_names.tcl $(SCRIPTS)/route_procs.tcl $(BACKEND) $(SDC)" \
	    "ANTENNA_DRT_ROUNDS ECO_REPAIR_ANTENNAS ECO_ROUTE_ATTEMPTS ECO_SIZE_ROUNDS ECO_CLOCK_COUPLING_FF ECO_CLOCK_REGION_ADJUSTMENT" \
	    "$(3)/5_3_repair.odb" \
	    sh -c 'EXTRACT_STAGE=6_2_route $(OPENROAD) $(SCRIPTS)/extract.tcl && $(OPENROAD) $(SCRIPTS)/eco_repair.tcl'
	@FLOW_DIR=$(3) $(STAGE) finish "$(3)/5_3_repair.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/spef_names.tcl $(BACKEND) $(SDC)" "" \
	    "$(3)/6_final.odb $(3)/6_final.def $(3)/6_final.v $(3)/6_final.spef" \
	    $(OPENROAD) $(SCRIPTS)/finish.tcl
	@FLOW_DIR=$(3) $(STAGE) gds "$(3)/6_final.def" "ADDITIONAL_GDS" "$(3)/6_final.gds" \
	    sh -c 'mkdir -p $(call ECO_RESULTS,$(3)) $(abspath $(3))/orfs/logs/$(PLATFORM)/$(DESIGN_NAME)/base && \
	        cp $(3)/6_final.def $(call ECO_RESULTS,$(3))/6_final.def && \
	        $(call ECO_ORFS,$(3)) do-gds && cp $(call ECO_RESULTS,$(3))/6_final.gds $(3)/6_final.gds'
endef

# The patch is derived against a netlist whose gate names are those of the
# start database. The base's synthesis netlist is that for revision 1. For
# revision 2 it is revision 1's final netlist, because revision 1's database
# holds the base's gates and its patch cells, and a gate of revision 1's own
# synthesis can share a name with another gate there (run eco2-02, where the
# RESERVE flops took their load enable from such a gate).
# The base is built by its own stages, unless another start database is
# given. The stage target makes the base database, which has no rule of its
# own, so it is named as a prerequisite only when no stage builds it (a clean
# checkout's make signoff had stopped on it).
eco1: eco1-source $(if $(ECO_BASE_STAGE),$(ECO_BASE_STAGE),$(ECO_BASE_ODB))
	$(call eco_flow,eco1,$(ECO1_SOURCE),$(ECO1_FLOW),$(ECO_BASE_ODB),$(ECO_BASE_SYNTH))

eco2: eco1 eco2-source
	$(call eco_flow,eco2,$(ECO2_SOURCE),$(ECO2_FLOW),$(ECO1_FLOW)/6_final.odb,$(ECO1_FLOW)/6_final.v)

# ==============================================================================
# Comparison with the start
# ==============================================================================
define eco_compare
	@mkdir -p $(2)/logs
	@START=$(1) FINAL=$(2)/6_final.odb $(OPENROAD) scripts/eco_compare.tcl > $(2)/logs/eco_compare.log 2>&1; \
	    status=$$?; \
	    sed -n '/^eco_compare:/,$$p' $(2)/logs/eco_compare.log; \
	    exit $$status
endef

eco1-compare:
	$(call eco_compare,$(ECO_BASE_ODB),$(ECO1_FLOW))

eco2-compare:
	$(call eco_compare,$(ECO1_FLOW)/6_final.odb,$(ECO2_FLOW))

# Two bad cases. A missing database must stop the check. With a leaf clock
# buffer and every 50th cell moved, it must run to its end and fail on moved
# cells and on the clock tree, and on nothing else.
eco-compare-bad: $(ECO_BASE_ODB)
	@mkdir -p $(ECO_CHECKS)
	@if START=$(ECO_BASE_ODB) FINAL=$(ECO_CHECKS)/none.odb $(OPENROAD) scripts/eco_compare.tcl \
	        > $(ECO_CHECKS)/eco_compare_none.log 2>&1; then \
	    echo "eco-compare-bad: the check passed without a database"; exit 1; \
	fi
	@grep -q "no database" $(ECO_CHECKS)/eco_compare_none.log || \
	 { tail $(ECO_CHECKS)/eco_compare_none.log; echo "eco-compare-bad: a missing database was not the reason"; exit 1; }
	@echo "eco-compare-bad: stopped without a database as expected"
	START=$(ECO_BASE_ODB) FINAL=$(ECO_CHECKS)/eco_compare_bad.odb $(OPENROAD) tests/cases/eco_compare_bad.tcl \
	    > $(ECO_CHECKS)/eco_compare_bad_make.log 2>&1 || { tail $(ECO_CHECKS)/eco_compare_bad_make.log; exit 1; }
	@if START=$(ECO_BASE_ODB) FINAL=$(ECO_CHECKS)/eco_compare_bad.odb $(OPENROAD) scripts/eco_compare.tcl \
	        > $(ECO_CHECKS)/eco_compare_bad.log 2>&1; then \
	    echo "eco-compare-bad: the check passed a bad database"; exit 1; \
	fi
	@sed -n '/^PASS\|^FAIL/p' $(ECO_CHECKS)/eco_compare_bad.log
	@grep -q "^FAIL cells moved" $(ECO_CHECKS)/eco_compare_bad.log && \
	 grep -q "^FAIL clock tree" $(ECO_CHECKS)/eco_compare_bad.log && \
	 grep -q "^PASS gates added" $(ECO_CHECKS)/eco_compare_bad.log && \
	 grep -q "^PASS flops added" $(ECO_CHECKS)/eco_compare_bad.log && \
	 grep -q "2 passed, 2 failed" $(ECO_CHECKS)/eco_compare_bad.log || \
	 { echo "eco-compare-bad: the check did not fail as expected"; exit 1; }
	@echo "eco-compare-bad: failed as expected"

# A netlist pair that random simulation calls equal: a change seen only with
# 24 registers high must be found by proof, and an equal product bit too hard
# for the proof must be patched as changed
.PHONY: eco-patch-bad
eco-patch-bad:
	@mkdir -p $(ECO_CHECKS)
	python3 tests/cases/eco_patch_bad.py $(ECO_CHECKS)/eco_patch_bad
