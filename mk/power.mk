# ------------------------------------------------------------------------------
# power.mk : workload power screen of a database
# ------------------------------------------------------------------------------

SCREEN_DB     ?= $(FLOW)/6_final.odb
SCREEN_SPEF   ?=
SCREEN_OUT    ?= build/power-screen
POWER_THREADS ?= 4
POWER_BAD     := $(SCREEN_OUT)/bad
POWER_SCREEN  := python3 scripts/power_screen.py

.PHONY: power-screen power-screen-bad

# ==============================================================================
# Screen
# ==============================================================================
power-screen:
	$(POWER_SCREEN) $(SCREEN_DB) $(if $(SCREEN_SPEF),--spef $(SCREEN_SPEF)) --out $(SCREEN_OUT) --threads $(POWER_THREADS)

$(SCREEN_OUT)/activity.saif:
	$(MAKE) --no-print-directory power-screen

# ==============================================================================
# Bad inputs
# ==============================================================================
# Two cases. A database cut short must stop the screen before simulation. The
# workload's activity with every cell of output scheduler 0 taken out must
# fail on the pins left without activity.
power-screen-bad: $(SCREEN_OUT)/activity.saif
	@mkdir -p $(POWER_BAD)
	head -c 1000000 $(SCREEN_DB) > $(POWER_BAD)/truncated.odb
	@if $(POWER_SCREEN) $(POWER_BAD)/truncated.odb --out $(POWER_BAD)/truncated \
	        > $(POWER_BAD)/truncated.log 2>&1; then \
	    echo "power-screen-bad: the screen passed a truncated database"; exit 1; \
	fi
	@grep "^power_screen: FAIL" $(POWER_BAD)/truncated.log
	@grep -q "^power_screen: FAIL openroad exited" $(POWER_BAD)/truncated.log && \
	 ! grep -q "verilator.log" $(POWER_BAD)/truncated.log || \
	 { cat $(POWER_BAD)/truncated.log; echo "power-screen-bad: the truncated database did not fail as expected"; exit 1; }

	python3 tests/cases/power_screen/drop_unit.py $(SCREEN_OUT)/activity.saif 'g_output[0].' $(POWER_BAD)/dropped.saif
	@if $(POWER_SCREEN) $(SCREEN_DB) $(if $(SCREEN_SPEF),--spef $(SCREEN_SPEF)) --saif $(POWER_BAD)/dropped.saif \
	        --out $(POWER_BAD)/dropped --threads $(POWER_THREADS) > $(POWER_BAD)/dropped.log 2>&1; then \
	    echo "power-screen-bad: the screen passed an activity file with a unit missing"; exit 1; \
	fi
	@grep "^annotated\|^power_screen: FAIL" $(POWER_BAD)/dropped.log
	@grep -q "^power_screen: FAIL .* have no simulated activity" $(POWER_BAD)/dropped.log || \
	 { tail $(POWER_BAD)/dropped.log; echo "power-screen-bad: the dropped unit did not fail as expected"; exit 1; }
	@echo "power-screen-bad: failed as expected"
