# ------------------------------------------------------------------
# b0.mk : revision B0 layout, checks and sign-off
# ------------------------------------------------------------------

B0_FLOW       ?= $(BUILD)/b0/flow
B0_NETLIST    ?= $(B0_SYNTH)/rscp.v
B0_SYNTH_STEP ?= b0-synth
B0_SETTINGS   := flow/b0/settings.tcl flow/b0/pins_a0.tsv
B0_COMMON     := $(FLOW_COMMON) $(B0_SETTINGS) $(FLOW_HOOKS)
B0_ENV        := RSCP_NETLIST=$(B0_NETLIST) RSCP_SDC=$(FLOW_SDC) FLOW_OUT=$(B0_FLOW) \
                 FLOW_HOOKS=flow/b0/settings.tcl RSCP_TOOL_HOOKS=$(FLOW_HOOKS)
B0_SIGNOFF    := $(BUILD)/b0/signoff
SIGNOFF_LOCK  ?= $(BUILD)/.signoff.lock

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# A0's stage scripts run unchanged with B0's settings read over A0's. A
# stage that differs has a script in flow/b0 that sources A0's script and
# saves the stage again after its own steps. Stamps work as in A0's flow.
# The netlist is hashed but not named as a prerequisite, since synthesis
# has a target of its own (B0_SYNTH_STEP).
#   $(1) database name, $(2) script, $(3) previous database, $(4) other
#   inputs, $(5) inputs that are only hashed
define b0_stage
$(B0_FLOW)/$(1).sha: $(if $(3),$(B0_FLOW)/$(3).sha) $(4) FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; $(if $(3),cat $(B0_FLOW)/$(3).sha;) sha256sum $(2) $(B0_COMMON) $(4) $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(B0_FLOW)/$(1).odb: $(B0_FLOW)/$(1).sha $(if $(3),$(B0_FLOW)/$(3).odb)
	@echo "b0 flow: $(basename $(notdir $(2)))"
	@$(B0_ENV) $(PNR) $(2) > $(B0_FLOW)/$(basename $(notdir $(2))).log 2>&1 || { tail -20 $(B0_FLOW)/$(basename $(notdir $(2))).log; exit 1; }
endef

$(B0_FLOW)/1_floorplan.sha: $(B0_SYNTH_STEP)

$(eval $(call b0_stage,1_floorplan,flow/b0/floorplan.tcl,,flow/floorplan.tcl $(FLOW_SDC_ALL),$(B0_NETLIST)))
$(eval $(call b0_stage,2_1_scan,flow/scan_swap.tcl,1_floorplan))
$(eval $(call b0_stage,2_2_pdn,flow/pdn.tcl,2_1_scan))
$(eval $(call b0_stage,3_1_global,flow/place.tcl,2_2_pdn))
$(eval $(call b0_stage,3_2_spares,flow/b0/spares.tcl,3_1_global,flow/spares.tcl))
$(eval $(call b0_stage,3_3_scan,flow/scan_stitch.tcl,3_2_spares))
$(eval $(call b0_stage,3_place,flow/legalize.tcl,3_3_scan))
$(eval $(call b0_stage,4_groute,flow/groute.tcl,3_place))
$(eval $(call b0_stage,5_1_cts,flow/b0/cts.tcl,3_place,flow/cts.tcl))
$(eval $(call b0_stage,5_cts,flow/repair.tcl,5_1_cts))
$(eval $(call b0_stage,6_1_groute,flow/route_global.tcl,5_cts))
$(eval $(call b0_stage,6_route,flow/route.tcl,6_1_groute))
$(eval $(call b0_stage,final,flow/finish.tcl,6_route))

$(B0_FLOW)/final.gds: $(B0_FLOW)/final.odb flow/gds.py
	@echo "b0 flow: gds"
	@$(GDS_PYTHON) flow/gds.py $(B0_FLOW)/final.def $@ > $(B0_FLOW)/gds.log 2>&1 || { tail -20 $(B0_FLOW)/gds.log; rm -f $@; exit 1; }

$(B0_FLOW)/clock_report.txt: $(B0_FLOW)/final.odb flow/clock_report.tcl
	@echo "b0 flow: clock_report"
	@$(B0_ENV) $(PNR) flow/clock_report.tcl > $(B0_FLOW)/clock_report.log 2>&1 || { tail -20 $(B0_FLOW)/clock_report.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

b0-floorplan: $(B0_FLOW)/2_2_pdn.odb
	@grep -h "^pins\|^window\|^keep-out" $(B0_FLOW)/floorplan.log

b0-place: $(B0_FLOW)/3_place.odb
	@grep -h -A6 "^utilization" $(B0_FLOW)/legalize.log
	@grep -h "^wns\|^tns" $(B0_FLOW)/legalize.log
	@grep -h -A5 "^group .*slack" $(B0_FLOW)/legalize.log

b0-groute: $(B0_FLOW)/4_groute.odb
	@grep -h "GRT-9010\|GRT-9011" $(B0_FLOW)/groute.log | sort -u
	@grep -h -A6 "^region .*overflow" $(B0_FLOW)/groute.log

b0-cts: $(B0_FLOW)/5_cts.odb
	@grep -h "^port buffers\|^reset tree\|^clock .*latency" $(B0_FLOW)/cts.log
	@grep -h -m1 "^stage" $(B0_FLOW)/repair.log
	@grep -h "^tree \|^legal " $(B0_FLOW)/repair.log
	@grep -h -A6 "^utilization" $(B0_FLOW)/repair.log

b0-route: $(B0_FLOW)/6_route.odb
	@grep -h "^gate" $(B0_FLOW)/route_global.log
	@grep -h "^repaired \|^route " $(B0_FLOW)/route_global.log $(B0_FLOW)/route.log
	@grep -h "^route:\|^Warning" $(B0_FLOW)/route.log

b0-final: $(B0_FLOW)/final.odb $(B0_FLOW)/clock_report.txt
	@grep -h -m1 "^stage" $(B0_FLOW)/finish.log
	@grep -h "^final \|^utilization" $(B0_FLOW)/finish.log
	@cat $(B0_FLOW)/clock_report.txt

b0-gds: $(B0_FLOW)/final.gds
	@cat $(B0_FLOW)/gds.log

.PHONY: b0-floorplan b0-place b0-groute b0-cts b0-route b0-final b0-gds

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# A0's floorplan and scan check with B0's settings, then B0's pins and
# process-monitor window. Both run on every call and both must pass.
b0-check: $(B0_FLOW)/3_place.odb
	@$(B0_ENV) $(PNR) flow/check_floorplan.tcl > $(B0_FLOW)/check_floorplan.log 2>&1; \
	    a0=$$?; grep -h "^PASS\|^FAIL\|^floorplan check\|rror" $(B0_FLOW)/check_floorplan.log; \
	    $(B0_ENV) $(PNR) flow/b0/check_floorplan.tcl > $(B0_FLOW)/check_floorplan_b0.log 2>&1; \
	    b0=$$?; grep -h "^PASS\|^FAIL\|^B0 floorplan check\|rror" $(B0_FLOW)/check_floorplan_b0.log; \
	    [ $$a0 -eq 0 ] && [ $$b0 -eq 0 ]

# Utilization, regions and spare share of the routed layout
b0-check-final: $(B0_FLOW)/final.odb
	$(B0_ENV) $(PNR) flow/check_final.tcl > $(B0_FLOW)/check_final.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^final check\|rror" $(B0_FLOW)/check_final.log; exit $$status

# Keep-out, window and cell count in the routed layout
b0-check-routed: $(B0_FLOW)/final.gds
	FLOW_OUT=$(B0_FLOW) $(GDS_PYTHON) flow/b0/check_routed.py

b0-scan-flush: $(B0_FLOW)/final.odb
	tb/run_scan_flush.sh $(B0_FLOW)/final.v $(BUILD)/b0/scan_flush

# Equivalence of the routed netlist with B0's RTL
b0-eq: $(B0_FLOW)/final.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(B0_FLOW)/final.v RTL_DIR=$(B0_SRC)/rtl \
	    SYNTH_DIR=$(B0_SYNTH) EQ_DIR=$(BUILD)/b0/eq_final

b0-signoff-own: b0-check b0-check-final b0-check-routed b0-scan-flush b0-eq

.PHONY: b0-check b0-check-final b0-check-routed b0-scan-flush b0-eq b0-signoff-own

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Equivalence of the placed netlist with B0's RTL, on the hints of B0's
# synthesis.
b0-eq-place: $(B0_FLOW)/3_place.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(B0_FLOW)/3_place.v RTL_DIR=$(B0_SRC)/rtl \
	    SYNTH_DIR=$(B0_SYNTH) EQ_DIR=$(BUILD)/b0/eq

# Constraints and taps on the placed layout, every mode and corner
b0-early: $(B0_FLOW)/3_place.odb
	$(SIGNOFF) run signoff/rscp_b0.toml --early $(B0_FLOW)/3_place.def --out $(B0_SIGNOFF)/early

# B0's part of the test command
b0-test: b0-place b0-check b0-eq-place b0-early

.PHONY: b0-eq-place b0-early b0-test

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# At most one full sign-off runs on the machine at a time, so the run
# waits for the lock. Its log and excerpt are kept beside its folder.
b0-signoff-command: b0-record-clean $(B0_FLOW)/final.gds $(B0_SYNTH_STEP)
	@mkdir -p $(B0_SIGNOFF)
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory b0-signoff-run

# B0_SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv.
B0_SIGNOFF_OPTIONS ?=

# A recorded run is refused on a work tree with local changes, because its
# figures and excerpt are kept as those of the commit.
b0-record-clean:
ifneq ($(filter --record,$(B0_SIGNOFF_OPTIONS)),)
	@git diff --quiet HEAD || { echo "b0-signoff: --record needs a clean work tree, and git diff HEAD shows local changes" >&2; exit 1; }
endif

b0-signoff-run: b0-record-clean
	$(call signoff_run,signoff/rscp_b0.toml $(B0_SIGNOFF_OPTIONS),$(B0_SIGNOFF)/rscp_b0)

# The layout from the netlist to its sign-off and own checks
b0-signoff:
	@$(MAKE) -k b0-signoff-command b0-signoff-own

.PHONY: b0-signoff-command b0-record-clean b0-signoff-run b0-signoff
