# ------------------------------------------------------------------
# Makefile : build, test and sign-off of the RSCP block
# ------------------------------------------------------------------

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/rscp.toml

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/eco.mk
include release/release.mk
include flow/records.mk
include b0/b0.mk
include flow/b0.mk
include flow/b0_views.mk
include l4/l4.mk
include flow/l4.mk
include flow/l4_views.mk
include flow/l4_records.mk
include f1/f1.mk
include flow/f1.mk
include flow/f1_records.mk
include flow/f1_views.mk
include flow/f1_spend.mk
include flow/f1_tree.mk
include bench/ahb_reset.mk
include bench/sram_edges.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The test command of the README. Each step fails the whole target.
test: release-sources model-test bench-signoff a1-bench xcheck place check scan-flush eq-place early \
      b0-bench b0-xcheck b0-gate-open b0-test \
      l4-bench-ci l4-xcheck l4-gate-open l4-test \
      f1-bench-ci f1-xcheck f1-gate-open f1-test \
      sram-edges-revisions ahb-reset-edge ahb-reset-edge-revisions

model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# No control output unknown after either reset, in four-state simulation.
xcheck:
	tb/run_xcheck.sh $(BUILD)/xcheck

# Shift a pattern through every scan chain of a netlist with its chains.
NETLIST ?= $(FLOW_OUT)/3_place.v

scan-flush: $(FLOW_OUT)/3_place.odb
	tb/run_scan_flush.sh $(NETLIST) $(BUILD)/scan_flush

# Lock, design description, bench, coverage and mutants on the RTL.
bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Equivalence of the placed netlist (scan held off) against the RTL.
eq-place: $(FLOW_OUT)/3_place.odb
	$(MAKE) eq EQ_NETLIST=$(FLOW_OUT)/3_place.v

# Constraints and taps on the placed layout, every mode and corner.
early: $(FLOW_OUT)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/3_place.def --out $(BUILD)/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Own checks of the routed layout: keep-out contents and the placed cell
# count, which the sign-off command does not measure.
check-routed: $(FLOW_OUT)/final.gds
	FLOW_OUT=$(FLOW_OUT) python3 flow/check_routed.py

# Cells by unit from the grouped synthesis, and the cells of a routed
# layout by class against the netlist it was built from. Neither target
# rebuilds its inputs, so a layout in any FLOW_OUT is read as it stands,
# and each layout's table goes into a folder of its own under SIZE_OUT.
CLASSES_DEF ?= $(FLOW_OUT)/final.def
CLASSES_OUT ?= $(SIZE_OUT)/$(subst /,_,$(FLOW_OUT))

cell-units: $(SIZE_OUT)/rscp_units_flat.v
	python3 flow/cell_classes.py units --netlist $(SYNTH_NETLIST) --grouped $< --out $(SIZE_OUT)/cell_units.txt

cell-classes:
	python3 flow/cell_classes.py classes --netlist $(FLOW_NETLIST) --layout $(CLASSES_DEF) --out $(CLASSES_OUT)/cell_classes.txt

# The project's own checks on the routed layout and its netlist.
signoff-own: check check-final check-routed xcheck
	$(MAKE) scan-flush NETLIST=$(FLOW_OUT)/final.v

# The run's log and a short excerpt (verdict, checks, slack per mode and
# corner) are kept beside its folder, named with the commit it ran on.
#   $(1) configuration, $(2) output folder
define signoff_run
	@mkdir -p $(BUILD)/signoff
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	    git diff --quiet HEAD 2>/dev/null || commit="$$commit with local changes"; \
	    { $(SIGNOFF) run $(1) --out $(2) 2>&1; echo $$? > $(2).status; } | tee $(2).log; \
	    python3 flow/signoff_excerpt.py --report $(2)/report.json --log $(2).log \
	        --command "signoff run $(1)" --commit "$$commit" --out $(2).excerpt.txt; \
	    exit $$(cat $(2).status)
endef

signoff-command: $(FLOW_OUT)/final.gds
	$(call signoff_run,$(CONFIG),$(BUILD)/signoff/rscp)

# The same own checks on A1's layout, with the layer comparison against A0
# and the equivalence of its netlist with the patched RTL.
a1-signoff-own: a1-check-layers a1-eq $(A1_FLOW)/final.gds
	$(FLOW_ENV) FLOW_OUT=$(A1_FLOW) $(PNR) flow/check_final.tcl > $(A1_FLOW)/check_final.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^final check\|rror" $(A1_FLOW)/check_final.log; exit $$status
	FLOW_OUT=$(A1_FLOW) python3 flow/check_routed.py
	tb/run_scan_flush.sh $(A1_FLOW)/final.v $(BUILD)/a1/scan_flush

# Every revision from a clean checkout: A0 to GDS with its sign-off run and
# own checks, then the ECO to A1's GDS with the same and the hand-off views
# of both, then B0, L4 and F1, each from its own synthesis to GDS with its
# sign-off run, own checks and views, and last the comparison of the
# layouts of A0, A1 and B0 with the releases. -k runs every part even when one fails, and the target fails if
# any part did.
signoff:
	@$(MAKE) -k signoff-command signoff-own; a0=$$?; \
	    $(MAKE) -k a1-signoff-command a1-signoff-own; a1=$$?; \
	    $(MAKE) views; views=$$?; \
	    $(MAKE) -k b0-signoff-command b0-signoff-own b0-xcheck; b0=$$?; \
	    $(MAKE) views-b0; views_b0=$$?; \
	    $(MAKE) -k l4-signoff-command l4-signoff-own l4-xcheck l4-gate-open; l4=$$?; \
	    $(MAKE) views-l4; views_l4=$$?; \
	    $(MAKE) -k f1-signoff-command f1-signoff-own f1-xcheck f1-gate-open; f1=$$?; \
	    $(MAKE) views-f1; views_f1=$$?; \
	    $(MAKE) release-layouts; release=$$?; \
	    echo "signoff: A0 exit $$a0, A1 exit $$a1, views exit $$views, B0 exit $$b0, B0 views exit $$views_b0, L4 exit $$l4, L4 views exit $$views_l4, F1 exit $$f1, F1 views exit $$views_f1, release layouts exit $$release"; \
	    [ $$a0 -eq 0 ] && [ $$a1 -eq 0 ] && [ $$views -eq 0 ] && [ $$b0 -eq 0 ] && [ $$views_b0 -eq 0 ] && \
	    [ $$l4 -eq 0 ] && [ $$views_l4 -eq 0 ] && [ $$f1 -eq 0 ] && [ $$views_f1 -eq 0 ] && [ $$release -eq 0 ]

.PHONY: test model-test cases xcheck scan-flush bench-signoff eq-place early check-routed cell-units cell-classes signoff-own signoff-command a1-signoff-own signoff
