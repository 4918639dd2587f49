# ------------------------------------------------------------------------------
# classes.mk : cell classes, clock roles, power and buffer origins
# ------------------------------------------------------------------------------

CLASSES          ?= build/classes
CLASSES_NETLIST  ?= $(FLOW)/1_synth.v
SIZE_DATABASES   ?= $(FLOW)/6_final.odb
POWER_ODB        ?= $(FLOW)/6_final.odb
POWER_TSV        ?= build/signoff/mcd/power/instances.tsv
POWER_REPORT     ?= build/signoff/mcd/report.json
ORIGIN_STAGES    ?= 2_4_pdn 3_1_global_place 3_2_scan 3_3_place 4_1_cts 4_2_repair 5_1_groute 5_3_repair 5_4_close 6_final
ORIGIN_DATABASES ?= $(foreach stage,$(ORIGIN_STAGES),$(FLOW)/$(stage).odb)
CLASSES_TREE_ODB ?= $(FLOW)/4_1_cts.odb
CLASSES_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit

.PHONY: size-classes power-breakdown buffer-origins classes-bad

# ==============================================================================
# Tables
# ==============================================================================
size-classes:
	@mkdir -p $(CLASSES)
	@python3 scripts/size_classes.py --units --netlist $(CLASSES_NETLIST) $(SIZE_DATABASES) \
	    > $(CLASSES)/size_classes.txt 2>&1; \
	    status=$$?; cat $(CLASSES)/size_classes.txt; exit $$status

power-breakdown:
	@mkdir -p $(CLASSES)
	@python3 scripts/power_breakdown.py $(POWER_ODB) --netlist $(CLASSES_NETLIST) \
	    --instances $(POWER_TSV) --report $(POWER_REPORT) > $(CLASSES)/power_breakdown.txt 2>&1; \
	    status=$$?; cat $(CLASSES)/power_breakdown.txt; exit $$status

buffer-origins:
	@mkdir -p $(CLASSES)
	@python3 scripts/buffer_origins.py $(ORIGIN_DATABASES) --instances $(POWER_TSV) \
	    > $(CLASSES)/buffer_origins.txt 2>&1; \
	    status=$$?; cat $(CLASSES)/buffer_origins.txt; exit $$status

# ==============================================================================
# Bad cases
# ==============================================================================
# Each case must fail, and for its own reason: an AND gate on a clock net
# stops every tool that classifies the clock tree, and the power table must
# not pass with one instance doubled or with its last line cut.
define classes_bad
	@if $(2) > $(CLASSES)/bad/$(1).log 2>&1; then \
	    cat $(CLASSES)/bad/$(1).log; echo "classes-bad: $(1) passed a bad input"; exit 1; \
	fi
	@grep -q "$(3)" $(CLASSES)/bad/$(1).log || \
	 { tail -n 5 $(CLASSES)/bad/$(1).log; echo "classes-bad: $(1) did not fail on '$(3)'"; exit 1; }
	@echo "classes-bad: $(1) failed as expected: $$(grep -m1 "$(3)" $(CLASSES)/bad/$(1).log | cut -c1-160)"
endef

classes-bad:
	@mkdir -p $(CLASSES)/bad
	CLOCK_ROLES_GOOD=$(CLASSES_TREE_ODB) CLOCK_ROLES_BAD=$(CLASSES)/bad/clock_roles_bad.odb \
	    $(CLASSES_OPENROAD) tests/cases/clock_roles_bad.tcl > $(CLASSES)/bad/clock_roles_make.log 2>&1 || \
	    { tail -n 5 $(CLASSES)/bad/clock_roles_make.log; exit 1; }
	python3 tests/cases/power_breakdown_bad.py $(POWER_TSV) $(CLASSES)/bad
	$(call classes_bad,size_classes,python3 scripts/size_classes.py --netlist $(CLASSES_NETLIST) \
	    $(CLASSES)/bad/clock_roles_bad.odb,stray_and (sg13g2_and2_1) pin A on clock net .* fits no role)
	$(call classes_bad,eco_compare,START=$(CLASSES_TREE_ODB) FINAL=$(CLASSES)/bad/clock_roles_bad.odb \
	    $(CLASSES_OPENROAD) scripts/eco_compare.tcl,stray_and (sg13g2_and2_1) pin A on clock net .* fits no role)
	$(call classes_bad,buffer_origins,python3 scripts/buffer_origins.py $(CLASSES_TREE_ODB) \
	    --final $(CLASSES)/bad/clock_roles_bad.odb,stray_and (sg13g2_and2_1) pin A on clock net .* fits no role)
	$(call classes_bad,power_total,python3 scripts/power_breakdown.py $(POWER_ODB) --netlist $(CLASSES_NETLIST) \
	    --instances $(CLASSES)/bad/power_breakdown_total.tsv --report $(POWER_REPORT),^FAIL total power)
	$(call classes_bad,power_cut,python3 scripts/power_breakdown.py $(POWER_ODB) --netlist $(CLASSES_NETLIST) \
	    --instances $(CLASSES)/bad/power_breakdown_cut.tsv --report $(POWER_REPORT),power_breakdown_cut.tsv line [0-9]* unparsed)
	@echo "classes-bad: every bad case failed as expected"
