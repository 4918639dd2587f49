# ------------------------------------------------------------------------------
# handoff.mk : hand-off views of every revision
# ------------------------------------------------------------------------------

HANDOFF_REVISIONS ?= base eco1 eco2
HANDOFF           ?= build/handoff
HANDOFF_FLOW_base ?= $(FLOW)
HANDOFF_FLOW_eco1 ?= $(or $(ECO1_FLOW),build/eco1/flow)
HANDOFF_FLOW_eco2 ?= $(or $(ECO2_FLOW),build/eco2/flow)
HANDOFF_OPENROAD  := NUM_CORES=1 openroad -no_init -exit
HANDOFF_MODEL_SDC := $(HANDOFF)/constraints/mcd_func.sdc

.PHONY: handoff handoff-bad handoff-base handoff-eco1 handoff-eco2

# The views are made from each revision's final files and never start a flow
# stage, so a revision that has not been built stops the target at its first
# missing file.
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ==============================================================================
# Constraints of the timing models
# ==============================================================================
# write_timing_model counts the SDC's driving cell into every arc. On the
# full-06 database at the slow corner it made the clock insertion at clk and
# each core_clk clock-to-output about 0.30 ns longer, and each reg_clk one
# 0.11 ns longer. The chip times its own drivers, so the models are written
# from a copy without the driving cell.
$(HANDOFF_MODEL_SDC): flow/constraints/mcd.sdc flow/constraints/mcd_func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' flow/constraints/mcd.sdc > $(@D)/mcd.sdc
	cp flow/constraints/mcd_func.sdc $@
	@if grep -q set_driving_cell $(@D)/mcd.sdc $@; then \
	    rm -f $@; echo "handoff: the model constraints still set a driving cell"; exit 1; \
	fi

# ==============================================================================
# Views of one revision
# ==============================================================================
# Arguments: revision, its flow folder and its view folder. Each Liberty
# model is written in a session with its own corner alone (handoff_model.tcl).
define handoff_revision
$(3)/mcd.gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/mcd_slow.spef $(3)/mcd_typ.spef $(3)/mcd_fast.spef: $(3)/mcd_%.spef: $(2)/6_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/mcd.lef $(3)/mcd.v $(3)/mcd_physical.v &: $(2)/6_final.odb flow/scripts/handoff.tcl $(SETTINGS)
	@mkdir -p $(3)/logs
	@echo "handoff $(1): abstract and netlists"
	@FLOW_DIR=$(2) HANDOFF_VIEWS=$(3) $(HANDOFF_OPENROAD) flow/scripts/handoff.tcl > $(3)/logs/views.log 2>&1 || \
	 { rm -f $(3)/mcd.lef $(3)/mcd.v $(3)/mcd_physical.v; tail -n 5 $(3)/logs/views.log; \
	   echo "handoff $(1): abstract and netlists failed, see $(3)/logs/views.log"; exit 1; }

$(3)/mcd_func.sdc $(3)/mcd_shift.sdc: $(3)/mcd_%.sdc: $(2)/6_final.odb $(2)/6_final_slow.spef $(2)/6_final_typ.spef \
        $(2)/6_final_fast.spef flow/constraints/mcd.sdc flow/constraints/mcd_%.sdc flow/scripts/handoff_sdc.tcl flow/scripts/spef_names.tcl $(SETTINGS)
	@mkdir -p $(3)/logs
	@echo "handoff $(1): $$* constraints"
	@FLOW_DIR=$(2) HANDOFF_VIEWS=$(3) HANDOFF_MODE=$$* $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl \
	    > $(3)/logs/sdc_$$*.log 2>&1 || \
	 { rm -f $$@; tail -n 5 $(3)/logs/sdc_$$*.log; echo "handoff $(1): $$* constraints failed, see $(3)/logs/sdc_$$*.log"; exit 1; }

$(3)/mcd_slow.lib $(3)/mcd_fast.lib: $(3)/mcd_%.lib: $(2)/6_final.odb $(2)/6_final_%.spef $(HANDOFF_MODEL_SDC) \
        flow/scripts/handoff_model.tcl flow/scripts/spef_names.tcl $(SETTINGS)
	@mkdir -p $(3)/logs $(3)/reports
	@echo "handoff $(1): $$* timing model"
	@CORNERS=$$* FLOW_DIR=$(2) HANDOFF_VIEWS=$(3) SDC_FILE=$(HANDOFF_MODEL_SDC) $(HANDOFF_OPENROAD) \
	    flow/scripts/handoff_model.tcl > $(3)/logs/model_$$*.log 2>&1 || \
	 { rm -f $$@; tail -n 5 $(3)/logs/model_$$*.log; echo "handoff $(1): $$* model failed, see $(3)/logs/model_$$*.log"; exit 1; }

# The physical netlist, the function constraints and each corner's SPEF are
# read back as the chip reads them. A warning while they are read means a
# name that one view has and another lacks, and a net with loads but without
# parasitics stops the read-back.
$(3)/reports/reread_slow.rpt $(3)/reports/reread_fast.rpt: $(3)/reports/reread_%.rpt: \
        $(3)/mcd_physical.v $(3)/mcd_func.sdc $(3)/mcd_%.spef flow/scripts/handoff_reread.tcl flow/scripts/spef_names.tcl
	@mkdir -p $(3)/logs $(3)/reports
	@echo "handoff $(1): views read back at the $$* corner"
	@HANDOFF_CORNER=$$* HANDOFF_VIEWS=$(3) $(HANDOFF_OPENROAD) flow/scripts/handoff_reread.tcl > $(3)/logs/reread_$$*.log 2>&1 || \
	 { rm -f $$@; grep -A 10 "^parasitics" $(3)/logs/reread_$$*.log || tail -n 5 $(3)/logs/reread_$$*.log; \
	   echo "handoff $(1): the views could not be read back, see $(3)/logs/reread_$$*.log"; exit 1; }
	@if grep -q "WARNING" $(3)/logs/reread_$$*.log; then \
	    rm -f $$@; grep "WARNING" $(3)/logs/reread_$$*.log | head -n 5; \
	    echo "handoff $(1): the views do not match at the $$* corner, see $(3)/logs/reread_$$*.log"; exit 1; \
	fi

handoff-$(1): $(addprefix $(3)/,mcd.gds mcd.lef mcd.v mcd_physical.v mcd_slow.lib mcd_fast.lib \
        mcd_slow.spef mcd_typ.spef mcd_fast.spef mcd_func.sdc mcd_shift.sdc \
        reports/reread_slow.rpt reports/reread_fast.rpt) flow/scripts/handoff_check.tcl
	@FLOW_DIR=$(2) HANDOFF_VIEWS=$(3) $(HANDOFF_OPENROAD) flow/scripts/handoff_check.tcl > $(3)/logs/check.log 2>&1; \
	    status=$$$$?; \
	    echo "handoff $(1): views in $(3)"; \
	    sed -n '/^PASS\|^FAIL\|^     \|passed, [0-9]* failed/p' $(3)/logs/check.log; \
	    cat $(3)/reports/clock_latency_slow.rpt $(3)/reports/clock_latency_fast.rpt \
	        $(3)/reports/reread_slow.rpt $(3)/reports/reread_fast.rpt; \
	    grep -q "passed, 0 failed" $(3)/logs/check.log && [ $$$$status -eq 0 ] || \
	    { tail -n 3 $(3)/logs/check.log; echo "handoff $(1): the views failed their check"; exit 1; }
endef

$(foreach revision,base eco1 eco2,$(eval $(call handoff_revision,$(revision),$(HANDOFF_FLOW_$(revision)),$(HANDOFF)/$(revision))))

# ==============================================================================
# Bad case
# ==============================================================================
# A damaged copy of the base views: the LEF loses pin clk and 27.61 um of
# width, the slow model stands in for the fast one, the plain netlist's module
# is renamed and the plain netlist stands in for the physical one, and the
# shift constraints are left out. The check must run to its end and fail on
# each, and on nothing else. Read back, the netlist without diodes must fail
# against the SPEF. A slow SPEF without the parasitics of one net (the first
# register output with two loads, found by tests/cases/spef_bad.py) is read
# back with the physical netlist in a folder of its own, since the check
# compares the size of each SPEF with its source, and must fail on that net
# alone.
HANDOFF_BAD      := $(HANDOFF)/bad
HANDOFF_BAD_SPEF := $(HANDOFF_BAD)/spef
HANDOFF_BAD_NET  := $(HANDOFF_BAD_SPEF)/net.txt

handoff-bad: handoff-base
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/logs $(HANDOFF_BAD)/reports
	@for name in mcd.gds mcd_slow.spef mcd_typ.spef mcd_fast.spef mcd_func.sdc mcd_slow.lib; do \
	    ln -s $(abspath $(HANDOFF)/base)/$$name $(HANDOFF_BAD)/$$name; \
	done
	sed -e '/^  PIN clk$$/,/^  END clk$$/d' -e 's/^  SIZE [0-9.]* BY/  SIZE 2900.00 BY/' $(HANDOFF)/base/mcd.lef > $(HANDOFF_BAD)/mcd.lef
	cp $(HANDOFF)/base/mcd_slow.lib $(HANDOFF_BAD)/mcd_fast.lib
	sed 's/^module mcd/module mcd_top/' $(HANDOFF)/base/mcd.v > $(HANDOFF_BAD)/mcd.v
	cp $(HANDOFF)/base/mcd.v $(HANDOFF_BAD)/mcd_physical.v
	@if FLOW_DIR=$(HANDOFF_FLOW_base) HANDOFF_VIEWS=$(HANDOFF_BAD) $(HANDOFF_OPENROAD) flow/scripts/handoff_check.tcl \
	        > $(HANDOFF_BAD)/logs/check.log 2>&1; then \
	    echo "handoff-bad: the check passed damaged views"; exit 1; \
	fi
	@sed -n '/^PASS\|^FAIL\|passed, [0-9]* failed/p' $(HANDOFF_BAD)/logs/check.log
	@grep -q "^FAIL views present" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL LEF outline" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL LEF pins" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL Liberty fast:" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL Liberty fast corner faster than slow" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL netlist mcd.v" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^FAIL physical cells only in mcd_physical.v" $(HANDOFF_BAD)/logs/check.log && \
	 grep -q "^4 passed, 7 failed" $(HANDOFF_BAD)/logs/check.log || \
	 { tail $(HANDOFF_BAD)/logs/check.log; echo "handoff-bad: the check did not fail as expected"; exit 1; }
	@if HANDOFF_CORNER=slow HANDOFF_VIEWS=$(HANDOFF_BAD) $(HANDOFF_OPENROAD) flow/scripts/handoff_reread.tcl \
	        > $(HANDOFF_BAD)/logs/reread_slow.log 2>&1 && ! grep -q "WARNING" $(HANDOFF_BAD)/logs/reread_slow.log; then \
	    echo "handoff-bad: a netlist without diodes was read back against the SPEF without a warning"; exit 1; \
	fi
	@grep -q "WARNING STA-1648.* instance ANTENNA_[0-9]*:A not found" $(HANDOFF_BAD)/logs/reread_slow.log || \
	 { tail $(HANDOFF_BAD)/logs/reread_slow.log; echo "handoff-bad: the missing diodes were not the reason"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_SPEF)/reports
	@for name in mcd_physical.v mcd_func.sdc; do \
	    ln -s $(abspath $(HANDOFF)/base)/$$name $(HANDOFF_BAD_SPEF)/$$name; \
	done
	python3 tests/cases/spef_bad.py $(HANDOFF)/base/mcd_slow.spef $(HANDOFF_BAD_SPEF)/mcd_slow.spef $(HANDOFF_BAD_NET)
	@if HANDOFF_CORNER=slow HANDOFF_VIEWS=$(HANDOFF_BAD_SPEF) $(HANDOFF_OPENROAD) flow/scripts/handoff_reread.tcl \
	        > $(HANDOFF_BAD)/logs/reread_spef.log 2>&1; then \
	    echo "handoff-bad: a SPEF without the parasitics of $$(cat $(HANDOFF_BAD_NET)) was read back"; exit 1; \
	fi
	@grep -A 10 "^parasitics" $(HANDOFF_BAD)/logs/reread_spef.log
	@grep -q "^parasitics: 1 nets with loads not annotated" $(HANDOFF_BAD)/logs/reread_spef.log && \
	 grep -qF "     $$(cat $(HANDOFF_BAD_NET)): no parasitics" $(HANDOFF_BAD)/logs/reread_spef.log && \
	 ! grep -q "WARNING" $(HANDOFF_BAD)/logs/reread_spef.log || \
	 { tail $(HANDOFF_BAD)/logs/reread_spef.log; echo "handoff-bad: the missing parasitics of $$(cat $(HANDOFF_BAD_NET)) were not the reason"; exit 1; }
	@echo "handoff-bad: failed as expected"

# ==============================================================================
# Port timing
# ==============================================================================
# The port tables of doc/integration.rst section 5, from one revision's
# Liberty views. The views are read as they are and never remade here, so a
# revision without them stops at its first missing file.
PORTS_REVISION ?= base
PORTS_LOAD     ?= 20
PORTS_VIEWS    := $(HANDOFF)/$(PORTS_REVISION)
PORTS_BAD      := $(HANDOFF)/bad-ports

.PHONY: handoff-ports handoff-ports-bad

handoff-ports:
	@mkdir -p $(PORTS_VIEWS)
	@python3 scripts/port_timing.py --load $(PORTS_LOAD) $(PORTS_VIEWS)/mcd_slow.lib $(PORTS_VIEWS)/mcd_fast.lib \
	    > $(PORTS_VIEWS)/ports.txt 2>&1; \
	    status=$$?; cat $(PORTS_VIEWS)/ports.txt; exit $$status

# Damaged copies of the slow view, each read with the good fast view: one
# without pin xbus_in[17], one where tx_ready[3] keeps its pin but loses its
# timing groups, and one cut 30 lines before its end. Each must fail, and for
# its own reason.
define ports_bad
	@if python3 scripts/port_timing.py $(PORTS_BAD)/$(1).lib $(PORTS_VIEWS)/mcd_fast.lib > $(PORTS_BAD)/$(1).log 2>&1; then \
	    cat $(PORTS_BAD)/$(1).log; echo "handoff-ports-bad: $(1) passed a damaged view"; exit 1; \
	fi
	@grep -q "$(2)" $(PORTS_BAD)/$(1).log || \
	 { tail -n 5 $(PORTS_BAD)/$(1).log; echo "handoff-ports-bad: $(1) did not fail on '$(2)'"; exit 1; }
	@echo "handoff-ports-bad: $(1) failed as expected: $$(grep -m1 "$(2)" $(PORTS_BAD)/$(1).log | cut -c1-160)"
endef

handoff-ports-bad:
	@rm -rf $(PORTS_BAD) && mkdir -p $(PORTS_BAD)
	sed '/^    pin("xbus_in\[17\]") {$$/,/^    }$$/d' $(PORTS_VIEWS)/mcd_slow.lib > $(PORTS_BAD)/no_pin.lib
	sed '/^    pin("tx_ready\[3\]") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' \
	    $(PORTS_VIEWS)/mcd_slow.lib > $(PORTS_BAD)/no_arcs.lib
	head -n -30 $(PORTS_VIEWS)/mcd_slow.lib > $(PORTS_BAD)/cut.lib
	$(call ports_bad,no_pin,inputs xbus_in: no pin xbus_in\[17\]$$)
	$(call ports_bad,no_arcs,inputs tx_ready: tx_ready\[3\] has no setup arc to clk$$)
	$(call ports_bad,cut,line [0-9]*: the file ends inside this [a-z_]* group$$)
	@echo "handoff-ports-bad: every damaged view failed as expected"
