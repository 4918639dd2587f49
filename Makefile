# ------------------------------------------------------------------------------
# Makefile : mcd build, flow and checks
# ------------------------------------------------------------------------------

include flow/config.mk
include flow/close.mk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# The platform appends to DONT_USE_CELLS. A sub-make would find the list in
# its environment and append it again, which changed the synthesis
# fingerprint and rebuilt the design from synthesis.
DONT_USE_CELLS :=
include $(PLATFORM_DIR)/config.mk

# The recorded figures come from 10 threads: detailed routing repeats
# exactly only at a fixed thread count.
NUM_CORES ?= 10
export NUM_CORES

FLOW      ?= build/flow
export FLOW_DIR = $(FLOW)
ORFS_WORK  = $(CURDIR)/$(FLOW)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)
OPENROAD  := openroad -no_init -exit
STAGE     := flow/scripts/stage.sh
SCRIPTS   := flow/scripts
SDC       := flow/constraints/mcd.sdc
SETTINGS  := flow/config.mk $(SCRIPTS)/open.tcl
BACKEND   := $(SETTINGS) flow/backend.mk

export TMPDIR = /tmp

.PHONY: synth floorplan place groute cts route finish picture picture-final signoff-early ci-flow check-floorplan check-floorplan-bad

# ==============================================================================
# Synthesis
# ==============================================================================
SYNTH_VARIABLES := DESIGN_NAME PLATFORM VERILOG_FILES SDC_FILE LIB_FILES ADDITIONAL_LEFS \
                   SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_REPEATABLE_BUILD DONT_USE_CELLS

synth:
	@$(STAGE) synth "$(DESIGN_JSON) $(VERILOG_FILES)" "$(SYNTH_VARIABLES)" "$(FLOW)/1_synth.v" \
	    sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_OUT)/1_2_yosys.v $(FLOW)/1_synth.v'

# ==============================================================================
# Floorplan: outline, macros, pins, scan flops and power grid
# ==============================================================================
floorplan: synth
	@$(STAGE) floorplan "$(FLOW)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SETTINGS)" "" "$(FLOW)/2_1_floorplan.odb" \
	    $(OPENROAD) $(SCRIPTS)/floorplan.tcl
	@$(STAGE) macros "$(FLOW)/2_1_floorplan.odb $(SCRIPTS)/macros.tcl $(SETTINGS)" "" "$(FLOW)/2_2_macros.odb" \
	    $(OPENROAD) $(SCRIPTS)/macros.tcl
	@$(STAGE) pins "$(FLOW)/2_2_macros.odb $(SCRIPTS)/pins.tcl $(SETTINGS)" "" "$(FLOW)/2_3_pins.odb" \
	    $(OPENROAD) $(SCRIPTS)/pins.tcl
	@$(STAGE) pdn "$(FLOW)/2_3_pins.odb $(SCRIPTS)/pdn.tcl $(SETTINGS)" "" "$(FLOW)/2_4_pdn.odb" \
	    $(OPENROAD) $(SCRIPTS)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================
place: floorplan
	@$(STAGE) global_place "$(FLOW)/2_4_pdn.odb $(SCRIPTS)/global_place.tcl $(SETTINGS) $(SDC)" "" "$(FLOW)/3_1_global_place.odb" \
	    $(OPENROAD) $(SCRIPTS)/global_place.tcl
	@$(STAGE) scan_stitch "$(FLOW)/3_1_global_place.odb $(SCRIPTS)/scan_stitch.tcl $(SETTINGS) $(SDC)" "" "$(FLOW)/3_2_scan.odb" \
	    $(OPENROAD) $(SCRIPTS)/scan_stitch.tcl
	@$(STAGE) place "$(FLOW)/3_2_scan.odb $(SCRIPTS)/place.tcl $(SETTINGS) $(SDC)" "" "$(FLOW)/3_3_place.odb" \
	    $(OPENROAD) $(SCRIPTS)/place.tcl

# ==============================================================================
# Trial global route
# ==============================================================================
groute: place
	@$(STAGE) groute "$(FLOW)/3_3_place.odb $(SCRIPTS)/global_route.tcl $(SETTINGS) $(SDC)" "" "$(FLOW)/4_groute.odb" \
	    $(OPENROAD) $(SCRIPTS)/global_route.tcl

# ==============================================================================
# Clock tree and repair
# ==============================================================================
cts: place
	@$(STAGE) cts "$(FLOW)/3_3_place.odb $(SCRIPTS)/cts.tcl $(BACKEND) $(SDC)" "" "$(FLOW)/4_1_cts.odb" \
	    $(OPENROAD) $(SCRIPTS)/cts.tcl
	@$(STAGE) cts_repair "$(FLOW)/4_1_cts.odb $(SCRIPTS)/cts_repair.tcl $(BACKEND) $(SDC)" "" "$(FLOW)/4_2_repair.odb" \
	    $(OPENROAD) $(SCRIPTS)/cts_repair.tcl

# ==============================================================================
# Routing
# ==============================================================================
route: cts
	@$(STAGE) route_global "$(FLOW)/4_2_repair.odb $(SCRIPTS)/route_global.tcl $(BACKEND) $(SDC)" "" "$(FLOW)/5_1_groute.odb" \
	    $(OPENROAD) $(SCRIPTS)/route_global.tcl
	@$(STAGE) route_detail "$(FLOW)/5_1_groute.odb $(SCRIPTS)/route_detail.tcl $(BACKEND)" "" "$(FLOW)/5_2_route.odb" \
	    $(OPENROAD) $(SCRIPTS)/route_detail.tcl
	@$(STAGE) route_repair "$(FLOW)/5_2_route.odb $(SCRIPTS)/extract.tcl $(SCRIPTS)/route_procs.tcl $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/hold_trim.tcl $(BACKEND) $(SDC)" "" "$(FLOW)/5_3_repair.odb" \
	    sh -c 'EXTRACT_STAGE=5_2_route $(OPENROAD) $(SCRIPTS)/extract.tcl && $(OPENROAD) $(SCRIPTS)/route_repair.tcl'
	@$(STAGE) route_close "$(FLOW)/5_3_repair.odb $(SCRIPTS)/extract.tcl $(SCRIPTS)/route_procs.tcl $(SCRIPTS)/route_close.sh $(SCRIPTS)/route_close.tcl $(BACKEND) flow/close.mk $(SDC)" "" "$(FLOW)/5_4_close.odb" \
	    $(SCRIPTS)/route_close.sh

# ==============================================================================
# Final views and GDS
# ==============================================================================
# The GDS is streamed by the ORFS step from a DEF in its results folder,
# because the layer technology finds the LEFs relative to that folder.
finish: route
	@$(STAGE) finish "$(FLOW)/5_4_close.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/spef_names.tcl $(BACKEND) $(SDC)" "" \
	    "$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef" \
	    sh -c 'FINISH_FROM=5_4_close $(OPENROAD) $(SCRIPTS)/finish.tcl'
	@$(STAGE) gds "$(FLOW)/6_final.def" "ADDITIONAL_GDS" "$(FLOW)/6_final.gds" \
	    sh -c 'mkdir -p $(ORFS_OUT) $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base && cp $(FLOW)/6_final.def $(ORFS_OUT)/6_final.def && \
	        $(ORFS) do-gds && cp $(ORFS_OUT)/6_final.gds $(FLOW)/6_final.gds'

# ==============================================================================
# Picture
# ==============================================================================
picture: place
	@$(STAGE) picture "$(FLOW)/3_3_place.odb $(SCRIPTS)/picture.py" "" "$(FLOW)/mcd_place.png" \
	    sh -c 'echo "read_db $(FLOW)/3_3_place.odb; write_def $(FLOW)/3_3_place.def" | openroad -no_init -exit && \
	    klayout -zz -r $(SCRIPTS)/picture.py -rd layout=$(FLOW)/3_3_place.def \
	        -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd png=$(FLOW)/mcd_place.png -rd size=900'

picture-final: finish
	@$(STAGE) picture_final "$(FLOW)/6_final.def $(SCRIPTS)/picture.py" "" "$(FLOW)/mcd_final.png" \
	    klayout -zz -r $(SCRIPTS)/picture.py -rd layout=$(FLOW)/6_final.def \
	        -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd png=$(FLOW)/mcd_final.png -rd size=900

# ==============================================================================
# Checks
# ==============================================================================
SIGNOFF_CONFIG ?= signoff/mcd.toml

# Constraints, macros and supplies of the placed design, in every mode. A
# warning from STA while an SDC is read means a name that matches nothing.
ci-flow: place
	@for mode in flow func shift; do \
	    CI_MODE=$$mode $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $(FLOW)/logs/ci_$$mode.log 2>&1; \
	    status=$$?; \
	    grep "^ci:" $(FLOW)/logs/ci_$$mode.log; \
	    if grep -q "WARNING STA" $(FLOW)/logs/ci_$$mode.log; then \
	        grep "WARNING STA" $(FLOW)/logs/ci_$$mode.log | head; \
	        echo "ci: FAIL the $$mode constraints name objects that do not exist"; \
	        exit 1; \
	    fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The bad case turns a bank's pins north and moves a receive pin east. The
# check must run to its end and fail on both points.
check-floorplan-bad: place
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW)/logs/floorplan_bad.log 2>&1
	@if CHECK_DB=$(FLOW)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -q "^FAIL macro placement" $(FLOW)/logs/check_floorplan_bad.log && \
	 grep -q "^FAIL pin sides" $(FLOW)/logs/check_floorplan_bad.log && \
	 grep -q "passed, [0-9]* failed" $(FLOW)/logs/check_floorplan_bad.log || \
	 { cat $(FLOW)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the check did not fail as expected"; exit 1; }
	@echo "check-floorplan-bad: failed as expected"

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_3_place.odb

# Netlist simulations and layout measurements
include mk/netlist_checks.mk
include mk/layout_checks.mk
include mk/eco.mk
include mk/eco_flow.mk
include mk/handoff.mk
include mk/classes.mk
include mk/power.mk
include mk/hold.mk

# ==============================================================================
# Sign-off
# ==============================================================================
# From a clean checkout to GDS for the base and both ECO revisions, then for
# each revision its own checks beside the whole sign-off run (the own checks'
# output follows sign-off's). One sign-off run holds about 13 GB in its own
# process and up to about 14 GB more in its drc decks, so two at once do not
# fit in the machine's 47 GB beside a revision's build. The sign-off runs
# therefore take turns, in the order in which their layouts are ready: the
# base's while revision 1 and then revision 2 are built, then each revision's.
# Every part runs, a run that is killed fails its part, and the target fails
# if any part failed. The time and memory of each part are sampled into
# build/signoff/memory.log and summed up at the end.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_TURN := build/signoff/.turn
MEMORY_LOG   := build/signoff/memory.log
OWN_CHECKS   := check-floorplan check-floorplan-bad \
                check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad \
                check-layout-figures check-layout-figures-bad check-clock-slew check-clock-slew-bad \
                check-topmetal2 check-topmetal2-bad eco-compare-bad eco-patch-bad

# The checks of a revision's final layout and netlist, with its own folders
REVISION_CHECKS := check-scan-shift check-four-state check-layout-figures check-clock-slew check-topmetal2

.PHONY: signoff signoff-base signoff-eco1 signoff-eco2 own-checks own-checks-eco1 own-checks-eco2

signoff:
	@mkdir -p $(dir $(MEMORY_LOG))
	@rm -f $(MEMORY_LOG); \
	python3 scripts/memory_log.py sample $(MEMORY_LOG) 15 & sampler=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-base signoff-eco1 signoff-eco2 || status=1; \
	kill $$sampler; \
	python3 scripts/memory_log.py summary $(MEMORY_LOG) || status=1; \
	exit $$status

# Arguments: configuration, flow folder, own-checks target
define revision_signoff
	@status=0; \
	mkdir -p $(2)/logs $(dir $(SIGNOFF_TURN)); \
	exec 9> $(SIGNOFF_TURN); \
	echo "$(1): waiting for its turn"; \
	flock 9; \
	echo "$(1): sign-off from $$(date +%T)"; \
	$(MAKE) --no-print-directory $(3) > $(2)/logs/own-checks.log 2>&1 & own=$$!; \
	signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 9>&- || status=$$?; \
	if [ $$status -gt 128 ]; then echo "$(1): the sign-off run was killed by signal $$((status - 128))"; fi; \
	wait $$own || status=1; \
	flock -u 9; \
	echo "$(1): sign-off and own checks ended at $$(date +%T)"; \
	cat $(2)/logs/own-checks.log; \
	exit $$status
endef

signoff-base: finish picture-final
	$(call revision_signoff,$(SIGNOFF_CONFIG),$(FLOW),own-checks)

signoff-eco1: eco1
	$(call revision_signoff,signoff/mcd_eco1.toml,$(ECO1_FLOW),own-checks-eco1)

signoff-eco2: eco2
	$(call revision_signoff,signoff/mcd_eco2.toml,$(ECO2_FLOW),own-checks-eco2)

# Arguments: check list, and for a revision its flow folder and compare target.
# The layout files are named on the command line, since the base's values
# come through the environment and a revision's FLOW alone left its layout
# checks on the base's database (up to run eco1-06).
define own_checks
	@failed=""; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory $$check $(if $(2),FLOW=$(2) LAYOUT_CHECKS=$(2)/checks-layout \
	        NETLIST_CHECKS=$(2)/checks-netlist FINAL_ODB=$(2)/6_final.odb FINAL_GDS=$(2)/6_final.gds \
	        FINAL_SPEF=$(2)/6_final.spef) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
endef

own-checks: finish
	$(call own_checks,$(OWN_CHECKS))

own-checks-eco1:
	$(call own_checks,$(REVISION_CHECKS) eco1-compare,$(ECO1_FLOW))

own-checks-eco2:
	$(call own_checks,$(REVISION_CHECKS) eco2-compare,$(ECO2_FLOW))

# ==============================================================================
# Continuous integration
# ==============================================================================
# The function checks and the flow run side by side: mutants on six cores,
# the flow on eight.
.PHONY: ci ci-function ci-layout

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-topmetal2-bad
