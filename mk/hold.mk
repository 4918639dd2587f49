# ------------------------------------------------------------------------------
# hold.mk : hold delay cells by endpoint class and slack
# ------------------------------------------------------------------------------

HOLD              ?= build/hold
HOLD_ODB          ?= $(FLOW)/6_final.odb
HOLD_SPEF         ?= $(basename $(HOLD_ODB))
HOLD_SDC          ?= flow/constraints/mcd_func.sdc
HOLD_TIMING       ?= 1
HOLD_SETUP_MARGIN ?= 0.2
HOLD_SHOW         ?= g_bank[6].u_bank/u_select/hold55608 g_bank[6].u_bank/u_select/hold55609
HOLD_BAD_ODB      ?= $(FLOW)/4_2_repair.odb
HOLD_OPENROAD     ?= openroad -no_init -no_splash -exit

.PHONY: hold-endpoints hold-endpoints-bad

# ==============================================================================
# Classes, chains and slack
# ==============================================================================
# With HOLD_TIMING=0 the database alone is read, in seconds. The timing mode
# reads the three corners' SPEF beside it and traces four paths through each
# hold cell, which took 20 minutes and 2.8 GB with two threads on the final
# database of release 1.1. HOLD_SHOW names the hold cells on that release's
# worst setup path, whose paths are reported in full.
hold-endpoints:
	@mkdir -p $(HOLD)
	@HOLD_ODB=$(HOLD_ODB) HOLD_TSV=$(HOLD)/hold_endpoints.tsv HOLD_TIMING=$(HOLD_TIMING) \
	    HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN) HOLD_SHOW='$(HOLD_SHOW)' \
	    $(HOLD_OPENROAD) scripts/hold_endpoints.tcl > $(HOLD)/hold_endpoints.log 2>&1; \
	    status=$$?; \
	    sed -n '/^class /,$$p' $(HOLD)/hold_endpoints.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $(HOLD)/hold_endpoints.log; \
	        echo "hold-endpoints: failed, see $(HOLD)/hold_endpoints.log"; exit 1; fi

# ==============================================================================
# Bad cases
# ==============================================================================
# The stage database must pass as it is. With one hold cell's output left
# open the script must stop on that cell, and with a bus keeper on another
# hold cell's output net on the unknown master.
define hold_bad
	@if HOLD_ODB=$(2) HOLD_TSV=$(HOLD)/bad/$(1).tsv HOLD_TIMING=0 HOLD_SHOW= $(HOLD_OPENROAD) scripts/hold_endpoints.tcl \
	        > $(HOLD)/bad/$(1).log 2>&1; then \
	    tail -n 5 $(HOLD)/bad/$(1).log; echo "hold-endpoints-bad: $(1) passed a bad input"; exit 1; \
	fi
	@grep -q "$(3)" $(HOLD)/bad/$(1).log || \
	 { tail -n 5 $(HOLD)/bad/$(1).log; echo "hold-endpoints-bad: $(1) did not fail on '$(3)'"; exit 1; }
	@echo "hold-endpoints-bad: $(1) failed as expected: $$(grep -m1 "$(3)" $(HOLD)/bad/$(1).log | cut -c1-160)"
endef

hold-endpoints-bad:
	@mkdir -p $(HOLD)/bad
	@HOLD_ODB=$(HOLD_BAD_ODB) HOLD_TSV=$(HOLD)/bad/start.tsv HOLD_TIMING=0 HOLD_SHOW= \
	    $(HOLD_OPENROAD) scripts/hold_endpoints.tcl > $(HOLD)/bad/start.log 2>&1 || \
	    { tail -n 5 $(HOLD)/bad/start.log; echo "hold-endpoints-bad: the start database failed"; exit 1; }
	@echo "hold-endpoints-bad: start database passed: $$(grep -m1 'rows in' $(HOLD)/bad/start.log)"
	HOLD_BAD_START=$(HOLD_BAD_ODB) HOLD_BAD_OPEN=$(HOLD)/bad/hold_open.odb HOLD_BAD_KIND=$(HOLD)/bad/hold_kind.odb \
	    $(HOLD_OPENROAD) tests/cases/hold_endpoints_bad.tcl > $(HOLD)/bad/make.log 2>&1 || \
	    { tail -n 5 $(HOLD)/bad/make.log; exit 1; }
	$(call hold_bad,open,$(HOLD)/bad/hold_open.odb,hold cells reach no endpoint)
	$(call hold_bad,kind,$(HOLD)/bad/hold_kind.odb,cell sg13g2_sighold is of no known kind)
	@echo "hold-endpoints-bad: every bad case failed as expected"
