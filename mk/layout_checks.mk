# ------------------------------------------------------------------------------
# layout_checks.mk : own measurements of the final layout
# ------------------------------------------------------------------------------

FINAL_ODB           ?= $(FLOW)/6_final.odb
FINAL_GDS           ?= $(FLOW)/6_final.gds
FINAL_SPEF          ?= $(FLOW)/6_final.spef
CONSTRAINTS         ?= flow/constraints
FIGURES_SDC         ?= $(CONSTRAINTS)/mcd_func.sdc
SLEW_MODES          ?= func shift
CLOCK_SKEW_LIMIT_NS ?= 0.30
LAYOUT_CHECKS       ?= build/checks-layout
KLAYOUT_PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# With spef the checks read FINAL_SPEF, or one file per corner named with _slow
# and _fast. Estimated parasitics serve development before routing only.
PARASITICS ?= spef

export FINAL_ODB FINAL_SPEF CONSTRAINTS FIGURES_SDC CLOCK_SKEW_LIMIT_NS PARASITICS

.PHONY: check-layout-figures check-layout-figures-bad check-clock-slew check-clock-slew-bad \
        check-topmetal2 check-topmetal2-bad

# ==============================================================================
# Utilization, clock insertion delay and skew
# ==============================================================================
check-layout-figures:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(OPENROAD) scripts/layout_figures.tcl > $(LAYOUT_CHECKS)/layout_figures.log 2>&1; \
	    status=$$?; \
	    sed -n '/^utilization/,$$p' $(LAYOUT_CHECKS)/layout_figures.log; \
	    grep -q "passed, [0-9]* failed" $(LAYOUT_CHECKS)/layout_figures.log || tail -n 5 $(LAYOUT_CHECKS)/layout_figures.log; \
	    if [ $$status -ne 0 ]; then echo "check-layout-figures: failed, see $(LAYOUT_CHECKS)/layout_figures.log"; exit 1; fi

# Two bad cases. Without parasitics the check must stop. With three delay cells
# in front of one SRAM capture register's clock pin, and an SRAM advance of
# 2 ns planned, it must run to its end and fail on skew and on the advance. The
# changed layout has no SPEF of its own, so it is estimated.
check-layout-figures-bad:
	@mkdir -p $(LAYOUT_CHECKS)/bad
	@if PARASITICS=spef FINAL_SPEF=$(LAYOUT_CHECKS)/bad/none.spef $(OPENROAD) scripts/layout_figures.tcl \
	        > $(LAYOUT_CHECKS)/bad/figures_no_spef.log 2>&1; then \
	    echo "check-layout-figures-bad: the check passed without parasitics"; exit 1; \
	fi
	@grep -q "no parasitics" $(LAYOUT_CHECKS)/bad/figures_no_spef.log || \
	 { tail $(LAYOUT_CHECKS)/bad/figures_no_spef.log; echo "check-layout-figures-bad: no parasitics was not the reason"; exit 1; }
	@echo "check-layout-figures-bad: stopped without parasitics as expected"
	CHECK_BAD_ODB=$(LAYOUT_CHECKS)/bad/skew_bad.odb $(OPENROAD) tests/cases/layout_skew_bad.tcl \
	    > $(LAYOUT_CHECKS)/bad/skew_bad_make.log 2>&1 || { tail $(LAYOUT_CHECKS)/bad/skew_bad_make.log; exit 1; }
	@if FINAL_ODB=$(LAYOUT_CHECKS)/bad/skew_bad.odb PARASITICS=estimate SRAM_CLOCK_ADVANCE=2.0 $(OPENROAD) scripts/layout_figures.tcl \
	        > $(LAYOUT_CHECKS)/bad/figures_skew.log 2>&1; then \
	    echo "check-layout-figures-bad: the check passed a skewed tree"; exit 1; \
	fi
	@sed -n '/^clock insertion/,$$p' $(LAYOUT_CHECKS)/bad/figures_skew.log
	@grep -q "^FAIL clock skew" $(LAYOUT_CHECKS)/bad/figures_skew.log && \
	 grep -q "^FAIL SRAM clock advance" $(LAYOUT_CHECKS)/bad/figures_skew.log && \
	 grep -q "passed, [0-9]* failed" $(LAYOUT_CHECKS)/bad/figures_skew.log || \
	 { tail $(LAYOUT_CHECKS)/bad/figures_skew.log; echo "check-layout-figures-bad: the check did not fail as expected"; exit 1; }
	@echo "check-layout-figures-bad: failed as expected"

# ==============================================================================
# Clock-tree slew, every mode and corner
# ==============================================================================
check-clock-slew:
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	for mode in $(SLEW_MODES); do \
	    SLEW_MODE=$$mode $(OPENROAD) scripts/clock_slew.tcl > $(LAYOUT_CHECKS)/clock_slew_$$mode.log 2>&1 || status=1; \
	    sed -n '/^clock slew:/,$$p' $(LAYOUT_CHECKS)/clock_slew_$$mode.log | grep -v "^\[INFO"; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-clock-slew: failed, see $(LAYOUT_CHECKS)/clock_slew_*.log"; exit 1; fi

# Two bad cases. Constraints without the clock-path limit must fail, and so
# must a layout in which the longest leaf buffer is the weakest buffer.
check-clock-slew-bad:
	@mkdir -p $(LAYOUT_CHECKS)/bad/constraints
	@sed '/set_max_transition.*-clock_path/d' $(CONSTRAINTS)/mcd.sdc > $(LAYOUT_CHECKS)/bad/constraints/mcd.sdc
	@cp $(CONSTRAINTS)/mcd_func.sdc $(LAYOUT_CHECKS)/bad/constraints/
	@if CONSTRAINTS=$(LAYOUT_CHECKS)/bad/constraints SLEW_MODE=func $(OPENROAD) scripts/clock_slew.tcl \
	        > $(LAYOUT_CHECKS)/bad/slew_no_limit.log 2>&1; then \
	    echo "check-clock-slew-bad: the check passed without a limit"; exit 1; \
	fi
	@grep -q "has no set_max_transition -clock_path" $(LAYOUT_CHECKS)/bad/slew_no_limit.log || \
	 { tail $(LAYOUT_CHECKS)/bad/slew_no_limit.log; echo "check-clock-slew-bad: a missing limit was not the reason"; exit 1; }
	@echo "check-clock-slew-bad: failed without a limit as expected"
	CHECK_BAD_ODB=$(LAYOUT_CHECKS)/bad/slew_bad.odb $(OPENROAD) tests/cases/layout_slew_bad.tcl \
	    > $(LAYOUT_CHECKS)/bad/slew_bad_make.log 2>&1 || { tail $(LAYOUT_CHECKS)/bad/slew_bad_make.log; exit 1; }
	@if FINAL_ODB=$(LAYOUT_CHECKS)/bad/slew_bad.odb PARASITICS=estimate SLEW_MODE=func $(OPENROAD) scripts/clock_slew.tcl \
	        > $(LAYOUT_CHECKS)/bad/slew_weak.log 2>&1; then \
	    echo "check-clock-slew-bad: the check passed a weak clock buffer"; exit 1; \
	fi
	@sed -n '/^clock slew:/,$$p' $(LAYOUT_CHECKS)/bad/slew_weak.log | grep -v "^\[INFO"
	@grep -q "^PASS clock-path slew limit" $(LAYOUT_CHECKS)/bad/slew_weak.log && \
	 grep -q "^FAIL clock-tree slew" $(LAYOUT_CHECKS)/bad/slew_weak.log || \
	 { echo "check-clock-slew-bad: the check did not fail as expected"; exit 1; }
	@echo "check-clock-slew-bad: failed as expected"

# ==============================================================================
# TopMetal2
# ==============================================================================
check-topmetal2:
	$(KLAYOUT_PYTHON) scripts/topmetal2.py $(FINAL_GDS)

# Two wide lines 3 um apart over 60 um must fail on shapes and on TM2.bR
check-topmetal2-bad:
	@mkdir -p $(LAYOUT_CHECKS)/bad
	$(KLAYOUT_PYTHON) tests/cases/topmetal2_bad.py $(LAYOUT_CHECKS)/bad/topmetal2_bad.gds
	@if $(KLAYOUT_PYTHON) scripts/topmetal2.py $(LAYOUT_CHECKS)/bad/topmetal2_bad.gds > $(LAYOUT_CHECKS)/bad/topmetal2_bad.log 2>&1; then \
	    cat $(LAYOUT_CHECKS)/bad/topmetal2_bad.log; echo "check-topmetal2-bad: the check passed a bad GDS"; exit 1; \
	fi
	@cat $(LAYOUT_CHECKS)/bad/topmetal2_bad.log
	@grep -q "^FAIL TopMetal2 shapes" $(LAYOUT_CHECKS)/bad/topmetal2_bad.log && \
	 grep -q "^FAIL TM2.bR" $(LAYOUT_CHECKS)/bad/topmetal2_bad.log || \
	 { echo "check-topmetal2-bad: the check did not fail on both points"; exit 1; }
	@echo "check-topmetal2-bad: failed as expected"
