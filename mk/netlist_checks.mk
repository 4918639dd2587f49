# ------------------------------------------------------------------------------
# netlist_checks.mk : scan shift and four-state simulations of the netlist
# ------------------------------------------------------------------------------

NETLIST        ?= $(FLOW)/6_final.v
SCAN_CHAINS    ?= $(FLOW)/3_2_scan_chains.txt
NETLIST_CHECKS ?= build/checks-netlist

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad

# ==============================================================================
# Scan shift
# ==============================================================================
check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	    --build $(NETLIST_CHECKS)/scan_shift

# Chain 2 loses a flop and chain 5 has two flops swapped. The swap keeps the
# length, so only the flop order check can see it.
check-scan-shift-bad:
	@mkdir -p $(NETLIST_CHECKS)
	python3 tests/cases/scan_shift_bad.py $(NETLIST) $(SCAN_CHAINS) $(NETLIST_CHECKS)/scan_shift_bad.v
	@if python3 scripts/scan_shift.py --netlist $(NETLIST_CHECKS)/scan_shift_bad.v --chains $(SCAN_CHAINS) \
	        --build $(NETLIST_CHECKS)/scan_shift_bad > $(NETLIST_CHECKS)/scan_shift_bad.log 2>&1; then \
	    echo "check-scan-shift-bad: the check passed a bad netlist"; exit 1; \
	fi
	@grep "^chain\|^scan_shift: FAIL" $(NETLIST_CHECKS)/scan_shift_bad.log
	@grep -q "^chain 2 .*FAIL length" $(NETLIST_CHECKS)/scan_shift_bad.log && \
	 grep -q "^chain 5 .*FAIL order" $(NETLIST_CHECKS)/scan_shift_bad.log && \
	 grep -q "^scan_shift: FAIL 2 of 8 chains" $(NETLIST_CHECKS)/scan_shift_bad.log || \
	 { cat $(NETLIST_CHECKS)/scan_shift_bad.log; echo "check-scan-shift-bad: the check did not fail as expected"; exit 1; }
	@echo "check-scan-shift-bad: failed as expected"

# ==============================================================================
# Four-state reset
# ==============================================================================
check-four-state:
	python3 scripts/four_state.py --netlist $(NETLIST) --build $(NETLIST_CHECKS)/four_state

# The flop of tx_valid[0] and the flops feeding it lose their reset, so
# output 0 must stay unknown at both checkpoints
check-four-state-bad:
	@mkdir -p $(NETLIST_CHECKS)
	python3 tests/cases/four_state_bad.py $(NETLIST) $(NETLIST_CHECKS)/four_state_bad.v
	@if python3 scripts/four_state.py --netlist $(NETLIST_CHECKS)/four_state_bad.v \
	        --build $(NETLIST_CHECKS)/four_state_bad > $(NETLIST_CHECKS)/four_state_bad.log 2>&1; then \
	    echo "check-four-state-bad: the check passed a bad netlist"; exit 1; \
	fi
	@grep "tx_valid\|^four_state: FAIL" $(NETLIST_CHECKS)/four_state_bad.log
	@grep -q "^after reset  tx_valid .*FAIL" $(NETLIST_CHECKS)/four_state_bad.log && \
	 grep -q "^after idle  tx_valid .*FAIL" $(NETLIST_CHECKS)/four_state_bad.log && \
	 grep -q "^four_state: FAIL" $(NETLIST_CHECKS)/four_state_bad.log || \
	 { cat $(NETLIST_CHECKS)/four_state_bad.log; echo "check-four-state-bad: the check did not fail as expected"; exit 1; }
	@echo "check-four-state-bad: failed as expected"
