# ------------------------------------------------------------------
# l4.mk : derivative L4 layout, checks and sign-off
# ------------------------------------------------------------------

L4_FLOW          ?= $(BUILD)/l4/flow
L4_NETLIST       ?= $(L4_SYNTH)/rscp.v
L4_SYNTH_STEP    ?= l4-synth
L4_SETTINGS      := flow/l4/settings.tcl $(B0_SETTINGS)
L4_COMMON        := $(FLOW_COMMON) $(L4_SETTINGS) $(FLOW_HOOKS)
L4_ENV           := RSCP_NETLIST=$(L4_NETLIST) RSCP_SDC=$(FLOW_SDC) FLOW_OUT=$(L4_FLOW) \
                    FLOW_HOOKS=flow/l4/settings.tcl RSCP_TOOL_HOOKS=$(FLOW_HOOKS)
L4_SIGNOFF_DIR   := $(BUILD)/l4/signoff
L4_CONFIG        := signoff/rscp_l4.toml

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# A0's and B0's stage scripts run unchanged with L4's settings read over
# theirs; a stage that differs has a script in flow/l4. Stamps work as in
# B0's flow: each holds the hashes of its inputs and the stamp before it.
#   $(1) database name, $(2) script, $(3) previous database, $(4) other
#   inputs, $(5) inputs that are only hashed
define l4_stage
$(L4_FLOW)/$(1).sha: $(if $(3),$(L4_FLOW)/$(3).sha) $(4) FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; $(if $(3),cat $(L4_FLOW)/$(3).sha;) sha256sum $(2) $(L4_COMMON) $(4) $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(L4_FLOW)/$(1).odb: $(L4_FLOW)/$(1).sha $(if $(3),$(L4_FLOW)/$(3).odb)
	@echo "l4 flow: $(basename $(notdir $(2)))"
	@$(L4_ENV) $(PNR) $(2) > $(L4_FLOW)/$(basename $(notdir $(2))).log 2>&1 || { tail -20 $(L4_FLOW)/$(basename $(notdir $(2))).log; exit 1; }
endef

$(L4_FLOW)/1_floorplan.sha: $(L4_SYNTH_STEP)

$(eval $(call l4_stage,1_floorplan,flow/l4/floorplan.tcl,,$(FLOW_SDC_ALL),$(L4_NETLIST)))
$(eval $(call l4_stage,2_1_scan,flow/scan_swap.tcl,1_floorplan))
$(eval $(call l4_stage,2_2_pdn,flow/pdn.tcl,2_1_scan))
$(eval $(call l4_stage,3_1_global,flow/place.tcl,2_2_pdn))
$(eval $(call l4_stage,3_2_spares,flow/b0/spares.tcl,3_1_global,flow/spares.tcl))
$(eval $(call l4_stage,3_3_scan,flow/scan_stitch.tcl,3_2_spares))
$(eval $(call l4_stage,3_place,flow/l4/legalize.tcl,3_3_scan,flow/legalize.tcl))
$(eval $(call l4_stage,4_groute,flow/groute.tcl,3_place))
$(eval $(call l4_stage,5_1_cts,flow/l4/cts.tcl,3_place))
$(eval $(call l4_stage,5_cts,flow/repair.tcl,5_1_cts))
$(eval $(call l4_stage,6_1_groute,flow/route_global.tcl,5_cts))
$(eval $(call l4_stage,6_route,flow/l4/route.tcl,6_1_groute,flow/route.tcl))
$(eval $(call l4_stage,final,flow/finish.tcl,6_route))

$(L4_FLOW)/final.gds: $(L4_FLOW)/final.odb flow/gds.py
	@echo "l4 flow: gds"
	@$(GDS_PYTHON) flow/gds.py $(L4_FLOW)/final.def $@ > $(L4_FLOW)/gds.log 2>&1 || { tail -20 $(L4_FLOW)/gds.log; rm -f $@; exit 1; }

$(L4_FLOW)/clock_report.txt: $(L4_FLOW)/final.odb flow/l4/clock_report.tcl
	@echo "l4 flow: clock_report"
	@$(L4_ENV) $(PNR) flow/l4/clock_report.tcl > $(L4_FLOW)/clock_report.log 2>&1 || { tail -20 $(L4_FLOW)/clock_report.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

l4-floorplan: $(L4_FLOW)/2_2_pdn.odb
	@grep -h "^die\|^pins\|^window\|^keep-out\|^free area" $(L4_FLOW)/floorplan.log

l4-place: $(L4_FLOW)/3_place.odb
	@grep -h "^spare cells restored" $(L4_FLOW)/legalize.log
	@grep -h -A6 "^utilization" $(L4_FLOW)/legalize.log
	@grep -h "^wns\|^tns" $(L4_FLOW)/legalize.log
	@grep -h -A5 "^group .*slack" $(L4_FLOW)/legalize.log

l4-groute: $(L4_FLOW)/overflow_rows.txt
	@grep -h "GRT-9010\|GRT-9011" $(L4_FLOW)/groute.log | sort -u
	@grep -h -A6 "^region .*overflow" $(L4_FLOW)/groute.log
	@cat $(L4_FLOW)/overflow_rows.txt

l4-cts: $(L4_FLOW)/5_cts.odb
	@grep -h "^port buffers\|^gates\|^reset tree\|^scan enable\|^clock tree\|^SRAM taps\|^port registers\|^fanout\|^test enables" $(L4_FLOW)/cts.log
	@grep -h -m1 "^stage" $(L4_FLOW)/repair.log
	@grep -h "^tree \|^legal " $(L4_FLOW)/repair.log
	@grep -h -A6 "^utilization" $(L4_FLOW)/repair.log

l4-route: $(L4_FLOW)/6_route.odb
	@grep -h "^gate" $(L4_FLOW)/route_global.log
	@grep -h "^repaired \|^route " $(L4_FLOW)/route_global.log $(L4_FLOW)/route.log
	@grep -h "^route:\|^Warning" $(L4_FLOW)/route.log

l4-final: $(L4_FLOW)/final.odb $(L4_FLOW)/clock_report.txt
	@grep -h -m1 "^stage" $(L4_FLOW)/finish.log
	@grep -h "^final \|^utilization" $(L4_FLOW)/finish.log
	@cat $(L4_FLOW)/clock_report.txt

l4-gds: $(L4_FLOW)/final.gds
	@cat $(L4_FLOW)/gds.log

# The project's clock figures of the routed layout. A missed target fails
# the step unless signoff/pending lists it under its own row, and is then
# reported as pending, never as met.
l4-clock: $(L4_FLOW)/clock_report.txt
	@cat $<
	@python3 flow/l4/clock_pending.py --report $< --pending signoff/pending

# The core clock register by register: earliest and latest registers
# with their gate, leaf buffer and level, figures by gate, leaf cell and
# level, each routed beside its tree-stage estimate (5_cts)
l4-clock-sinks: $(L4_FLOW)/final.odb flow/l4/clock_sinks.tcl
	@CLOCK_SINKS_STAGE=5_cts $(L4_ENV) $(PNR) flow/l4/clock_sinks.tcl > $(L4_FLOW)/clock_sinks_5_cts.log 2>&1 \
	    || { tail -20 $(L4_FLOW)/clock_sinks_5_cts.log; exit 1; }
	@$(L4_ENV) $(PNR) flow/l4/clock_sinks.tcl > $(L4_FLOW)/clock_sinks_final.log 2>&1 \
	    || { tail -20 $(L4_FLOW)/clock_sinks_final.log; exit 1; }
	@grep -v "^\[\|^read \|^generated-by\|^wrote " $(L4_FLOW)/clock_sinks_final.log

# Cells on each result and interrupt path to its pin, the hold cells among
# them, and the clock-to-output into 20 fF at the slow and fast corners
l4-port-paths: $(L4_FLOW)/final.odb flow/l4/port_paths.tcl
	@$(L4_ENV) $(PNR) flow/l4/port_paths.tcl > $(L4_FLOW)/port_paths.log 2>&1 \
	    || { tail -20 $(L4_FLOW)/port_paths.log; exit 1; }
	@grep -v "^\[\|^read \|^generated-by" $(L4_FLOW)/port_paths.log

.PHONY: l4-floorplan l4-place l4-groute l4-cts l4-route l4-final l4-gds l4-clock l4-clock-sinks l4-port-paths

# ------------------------------------------------------------------
# Floorplan figures, overflow by row and pictures
# ------------------------------------------------------------------

# Outline, row openings, crossing signals and region sizes, from the
# settings, L4's synthesis and RTL and the floorplan stage's row areas
l4-floorplan-figures: $(L4_FLOW)/1_floorplan.odb
	python3 flow/l4/floorplan_figures.py --rtl $(L4_SRC)/rtl --synth $(L4_SYNTH)/summary.txt \
	    --floorplan-log $(L4_FLOW)/floorplan.log --out runs/l4_floorplan_figures.rst

.PHONY: l4-floorplan-figures

# Slack of the spectra read and broadcast paths on the placed layout
l4-spectra-timing: $(L4_FLOW)/3_place.odb
	@$(L4_ENV) $(PNR) flow/l4/spectra_timing.tcl > $(L4_FLOW)/spectra_timing.log 2>&1 || { tail -20 $(L4_FLOW)/spectra_timing.log; exit 1; }
	@grep -h -A8 "^path " $(L4_FLOW)/spectra_timing.log

.PHONY: l4-spectra-timing

# Clock gates and the span of their registers on the placed
# layout, with the registers behind each gate over gate_span_limit
l4-gate-spans: $(L4_FLOW)/3_place.odb flow/l4/gate_spans.tcl
	@$(L4_ENV) $(PNR) flow/l4/gate_spans.tcl > $(L4_FLOW)/gate_spans.log 2>&1 || { tail -20 $(L4_FLOW)/gate_spans.log; exit 1; }
	@grep -h "^gate spans" $(L4_FLOW)/gate_spans.log

.PHONY: l4-gate-spans

# Global-route overflow by macro row, street and band, from the report of
# the placed layout's global route (4_groute)
$(L4_FLOW)/overflow_rows.txt: $(L4_FLOW)/4_groute.odb flow/l4/overflow_rows.py
	@$(RECORDS_PYTHON) flow/l4/overflow_rows.py --def $(L4_FLOW)/3_place.def --report $(L4_FLOW)/congestion.rpt \
	    --settings flow/l4/settings.tcl --out $@

# Pictures of the placed layout with its overflowed gcells, and of the
# routed layout for the run records
L4_PICTURE_TITLE ?= rscp L4

l4-picture-place: $(L4_FLOW)/4_groute.odb
	$(RECORDS_PYTHON) flow/l4/picture.py --def $(L4_FLOW)/3_place.def --congestion $(L4_FLOW)/congestion.rpt \
	    --out $(L4_FLOW)/3_place.png --title "$(L4_PICTURE_TITLE), placed"

l4-picture: $(L4_FLOW)/final.odb
	$(RECORDS_PYTHON) flow/l4/picture.py --def $(L4_FLOW)/final.def --out runs/rscp_l4.png --title "$(L4_PICTURE_TITLE)"

.PHONY: l4-picture-place l4-picture

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# L4's floorplan, scan and spare check of the placed layout: A0's rules
# with L4's settings, except that pins are held by L4's own rule (each on
# its side, stretch and A0 layer, clk_core in row N1's east gap), then the
# process-monitor window. A run that stops before its last line fails.
l4-check: $(L4_FLOW)/3_place.odb
	@$(L4_ENV) $(PNR) flow/l4/check_floorplan.tcl > $(L4_FLOW)/check_floorplan.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^L4 floorplan check\|rror" $(L4_FLOW)/check_floorplan.log; \
	    [ $$status -eq 0 ] && grep -q "^L4 floorplan check: all passed$$" $(L4_FLOW)/check_floorplan.log

# Utilization, regions and spare share of the routed layout
l4-check-final: $(L4_FLOW)/final.odb
	$(L4_ENV) $(PNR) flow/check_final.tcl > $(L4_FLOW)/check_final.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^final check\|rror" $(L4_FLOW)/check_final.log; exit $$status

# Keep-out, window and cell count in the routed layout
l4-check-routed: $(L4_FLOW)/final.gds
	FLOW_OUT=$(L4_FLOW) $(GDS_PYTHON) flow/l4/check_routed.py

l4-scan-flush: $(L4_FLOW)/final.odb
	tb/run_scan_flush.sh $(L4_FLOW)/final.v $(BUILD)/l4/scan_flush

# Equivalence of the routed netlist with L4's RTL
l4-eq: $(L4_FLOW)/final.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(L4_FLOW)/final.v RTL_DIR=$(L4_SRC)/rtl \
	    SYNTH_DIR=$(L4_SYNTH) EQ_DIR=$(BUILD)/l4/eq_final LANES=4

l4-signoff-own: l4-check l4-check-final l4-check-routed l4-clock l4-scan-flush l4-eq

.PHONY: l4-check l4-check-final l4-check-routed l4-scan-flush l4-eq l4-signoff-own

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Equivalence of the placed netlist with L4's RTL
l4-eq-place: $(L4_FLOW)/3_place.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(L4_FLOW)/3_place.v RTL_DIR=$(L4_SRC)/rtl \
	    SYNTH_DIR=$(L4_SYNTH) EQ_DIR=$(BUILD)/l4/eq LANES=4

# Constraints and taps on the placed layout, every mode and corner
l4-early: $(L4_FLOW)/3_place.odb
	$(SIGNOFF) run $(L4_CONFIG) --early $(L4_FLOW)/3_place.def --out $(L4_SIGNOFF_DIR)/early

# L4's part of the test command
l4-test: l4-place l4-check l4-eq-place l4-early

.PHONY: l4-eq-place l4-early l4-test

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# At most one full sign-off runs on the machine at a time, so the run
# waits for the lock. A recorded run (L4_SIGNOFF_OPTIONS=--record) starts
# only from a clean work tree, so that its figures name a commit.
L4_SIGNOFF_OPTIONS ?=

l4-signoff-command: l4-signoff-tree $(L4_FLOW)/final.gds $(L4_SYNTH_STEP)
	@mkdir -p $(L4_SIGNOFF_DIR)
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory l4-signoff-run

# The tree is judged before any stage is built.
l4-signoff-tree:
	@if echo "$(L4_SIGNOFF_OPTIONS)" | grep -q -- --record && [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	    echo "l4-signoff-command: --record needs a clean work tree" >&2; exit 1; fi

l4-signoff-run:
	$(call signoff_run,$(L4_CONFIG) $(L4_SIGNOFF_OPTIONS),$(L4_SIGNOFF_DIR)/rscp_l4)

# The layout from the netlist to its sign-off and own checks
l4-signoff:
	@$(MAKE) -k l4-signoff-command l4-signoff-own

.PHONY: l4-signoff-command l4-signoff-tree l4-signoff-run l4-signoff
