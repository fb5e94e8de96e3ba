# ------------------------------------------------------------------
# f1.mk : speed grade F1 layout, checks and sign-off
# ------------------------------------------------------------------

F1_FLOW       ?= $(BUILD)/f1/flow
F1_NETLIST    ?= $(F1_SYNTH)/rscp.v
F1_SYNTH_STEP ?= f1-synth
# F1_HOOKS names the settings file that the stages read; a trial may give
# its own file, which sources F1's and changes what it tries.
F1_HOOKS      ?= flow/f1/settings.tcl
F1_SETTINGS   := $(F1_HOOKS) flow/f1/settings.tcl $(B0_SETTINGS)
# The repair stages before the detailed route read the layout's own
# constraints (the SRAM inputs' hold margin); every other stage reads F1's
# functional constraints as sign-off does.
F1_FLOW_SDC   ?= constraints/f1/rscp_f1_flow.sdc
F1_FLOW_SDC_STAGES := 5_cts 6_1_groute
F1_COMMON     := $(FLOW_COMMON) $(F1_SETTINGS) $(FLOW_HOOKS) $(F1_SDC) $(F1_FLOW_SDC) constraints/f1/rscp_f1_shift.sdc
F1_ENV        := RSCP_NETLIST=$(F1_NETLIST) RSCP_SDC=$(F1_SDC) FLOW_OUT=$(F1_FLOW) \
                 FLOW_HOOKS=$(F1_HOOKS) RSCP_TOOL_HOOKS=$(FLOW_HOOKS)
F1_SIGNOFF    := $(BUILD)/f1/signoff
SIGNOFF_LOCK  ?= $(BUILD)/.signoff.lock

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# A0's and B0's stage scripts run unchanged with F1's settings read over
# theirs and F1's constraints; a stage that differs has a script in
# flow/f1. Stamps work as in B0's flow.
# The netlist is hashed but not named as a prerequisite, since synthesis
# has a target of its own (F1_SYNTH_STEP).
#   $(1) database name, $(2) script, $(3) previous database, $(4) other
#   inputs, $(5) inputs that are only hashed
define f1_stage
$(F1_FLOW)/$(1).sha: $(if $(3),$(F1_FLOW)/$(3).sha) $(4) FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; $(if $(3),cat $(F1_FLOW)/$(3).sha;) sha256sum $(2) $(F1_COMMON) $(4) $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(F1_FLOW)/$(1).odb: $(F1_FLOW)/$(1).sha $(if $(3),$(F1_FLOW)/$(3).odb)
	@echo "f1 flow: $(basename $(notdir $(2)))"
	@$(F1_ENV) RSCP_SDC=$(if $(filter $(1),$(F1_FLOW_SDC_STAGES)),$(F1_FLOW_SDC),$(F1_SDC)) $(PNR) $(2) > $(F1_FLOW)/$(basename $(notdir $(2))).log 2>&1 || { tail -20 $(F1_FLOW)/$(basename $(notdir $(2))).log; exit 1; }
endef

$(F1_FLOW)/1_floorplan.sha: $(F1_SYNTH_STEP)

$(eval $(call f1_stage,1_floorplan,flow/f1/floorplan.tcl,,flow/b0/floorplan.tcl flow/floorplan.tcl $(FLOW_SDC_ALL),$(F1_NETLIST)))
$(eval $(call f1_stage,2_1_scan,flow/scan_swap.tcl,1_floorplan))
$(eval $(call f1_stage,2_2_pdn,flow/pdn.tcl,2_1_scan))
$(eval $(call f1_stage,3_1_global,flow/f1/place.tcl,2_2_pdn,flow/place.tcl flow/f1/port_branch.tcl))
$(eval $(call f1_stage,3_2_spares,flow/f1/spares.tcl,3_1_global,flow/b0/spares.tcl flow/spares.tcl flow/f1/port_branch.tcl))
$(eval $(call f1_stage,3_3_scan,flow/f1/scan_stitch.tcl,3_2_spares,flow/scan_stitch.tcl flow/f1/port_branch.tcl))
$(eval $(call f1_stage,3_place,flow/l4/legalize.tcl,3_3_scan,flow/legalize.tcl))
$(eval $(call f1_stage,3_classes,flow/f1/classes.tcl,3_1_global))
$(eval $(call f1_stage,4_groute,flow/groute.tcl,3_place))
$(eval $(call f1_stage,5_1_cts,flow/f1/cts.tcl,3_place,flow/b0/cts.tcl flow/cts.tcl flow/f1/port_branch.tcl flow/f1/scan_order.tcl))
$(eval $(call f1_stage,5_cts,flow/repair.tcl,5_1_cts))
$(eval $(call f1_stage,6_1_groute,flow/route_global.tcl,5_cts))
$(eval $(call f1_stage,6_route,flow/f1/route.tcl,6_1_groute,flow/route.tcl flow/f1/size_eco.tcl flow/f1/timing.tcl))
$(eval $(call f1_stage,final,flow/finish.tcl,6_route))

$(F1_FLOW)/final.gds: $(F1_FLOW)/final.odb flow/gds.py
	@echo "f1 flow: gds"
	@$(GDS_PYTHON) flow/gds.py $(F1_FLOW)/final.def $@ > $(F1_FLOW)/gds.log 2>&1 || { tail -20 $(F1_FLOW)/gds.log; rm -f $@; exit 1; }

# L4's clock report with F1's targets: insertion, skew and SRAM leads at
# both corners, with a verdict for each at the slow corner
$(F1_FLOW)/clock_report.txt: $(F1_FLOW)/final.odb flow/l4/clock_report.tcl $(F1_SETTINGS)
	@echo "f1 flow: clock_report"
	@$(F1_ENV) $(PNR) flow/l4/clock_report.tcl > $(F1_FLOW)/clock_report.log 2>&1 || { tail -20 $(F1_FLOW)/clock_report.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

f1-floorplan: $(F1_FLOW)/2_2_pdn.odb
	@grep -h "^pins\|^window\|^keep-out\|^pin blockages" $(F1_FLOW)/floorplan.log

f1-place: $(F1_FLOW)/3_place.odb
	@grep -h "^spare cells restored" $(F1_FLOW)/legalize.log
	@grep -h -A6 "^utilization" $(F1_FLOW)/legalize.log
	@grep -h "^wns\|^tns" $(F1_FLOW)/legalize.log
	@grep -h -A5 "^group .*slack" $(F1_FLOW)/legalize.log

# The placement with design repair but without setup repair, the SRAM
# leads that the specification derives set on the macros' clock pins, and
# the path classes at the slow corner (flow/f1/classes.tcl)
f1-classes: $(F1_FLOW)/3_classes.odb
	@sed -n '/^path classes/,$$p' $(F1_FLOW)/classes.log

f1-groute: $(F1_FLOW)/4_groute.odb
	@grep -h "GRT-9010\|GRT-9011" $(F1_FLOW)/groute.log | sort -u
	@grep -h -A6 "^region .*overflow" $(F1_FLOW)/groute.log

f1-cts: $(F1_FLOW)/5_cts.odb
	@grep -h "^port buffers\|^reset tree\|^clock .*latency" $(F1_FLOW)/cts.log
	@grep -h -m1 "^stage" $(F1_FLOW)/repair.log
	@grep -h "^tree \|^legal " $(F1_FLOW)/repair.log
	@grep -h -A6 "^utilization" $(F1_FLOW)/repair.log

f1-route: $(F1_FLOW)/6_route.odb
	@grep -h "^gate" $(F1_FLOW)/route_global.log
	@grep -h "^repaired \|^route " $(F1_FLOW)/route_global.log $(F1_FLOW)/route.log
	@grep -h "^route:\|^Warning" $(F1_FLOW)/route.log

f1-final: $(F1_FLOW)/final.odb $(F1_FLOW)/clock_report.txt
	@grep -h -m1 "^stage" $(F1_FLOW)/finish.log
	@grep -h "^final \|^utilization" $(F1_FLOW)/finish.log
	@cat $(F1_FLOW)/clock_report.txt

f1-gds: $(F1_FLOW)/final.gds
	@cat $(F1_FLOW)/gds.log

.PHONY: f1-floorplan f1-classes f1-place f1-groute f1-cts f1-route f1-final f1-gds

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# A0's floorplan and scan check with F1's settings, then B0's pins and
# process-monitor window. Both run on every call and both must pass.
f1-check: $(F1_FLOW)/3_place.odb
	@$(F1_ENV) $(PNR) flow/check_floorplan.tcl > $(F1_FLOW)/check_floorplan.log 2>&1; \
	    a0=$$?; grep -h "^PASS\|^FAIL\|^floorplan check\|rror" $(F1_FLOW)/check_floorplan.log; \
	    $(F1_ENV) $(PNR) flow/b0/check_floorplan.tcl > $(F1_FLOW)/check_floorplan_b0.log 2>&1; \
	    b0=$$?; grep -h "^PASS\|^FAIL\|^B0 floorplan check\|rror" $(F1_FLOW)/check_floorplan_b0.log; \
	    [ $$a0 -eq 0 ] && [ $$b0 -eq 0 ]

# Utilization, regions and spare share of the routed layout. A target
# that is missed passes only while signoff/pending lists it as f1_NAME.
f1-check-final: $(F1_FLOW)/final.odb
	@$(F1_ENV) $(PNR) flow/check_final.tcl > $(F1_FLOW)/check_final.log 2>&1; \
	    grep -h "rror" $(F1_FLOW)/check_final.log; \
	    python3 flow/f1/targets_pending.py --report $(F1_FLOW)/check_final.log --closing "final check:" \
	        --pending signoff/pending --name f1-check-final

# Every cell on the paths from the output registers to their pins, by
# cell type: each path must hold its port buffer alone. Also the hold at
# the fast corner of each register's branch, and clock-to-output.
f1-port-paths: $(F1_FLOW)/final.odb flow/f1/port_paths.tcl
	@$(F1_ENV) $(PNR) flow/f1/port_paths.tcl > $(F1_FLOW)/port_paths.log 2>&1; status=$$?; \
	    grep -v "^\[\|^read \|^generated-by" $(F1_FLOW)/port_paths.log; exit $$status

# The clock targets of the routed layout, judged as the final check's
f1-clock: $(F1_FLOW)/clock_report.txt
	@python3 flow/f1/targets_pending.py --report $< --closing "clock report:" \
	    --pending signoff/pending --name f1-clock

# Keep-out, window and cell count in the routed layout, against F1's plan,
# judged with the open items as the final check
f1-check-routed: $(F1_FLOW)/final.gds
	@FLOW_OUT=$(F1_FLOW) $(GDS_PYTHON) flow/f1/check_routed.py > $(F1_FLOW)/check_routed.log 2>&1; \
	    python3 flow/f1/targets_pending.py --report $(F1_FLOW)/check_routed.log --closing "routed check:" \
	        --pending signoff/pending --name f1-check-routed

f1-scan-flush: $(F1_FLOW)/final.odb
	tb/run_scan_flush.sh $(F1_FLOW)/final.v $(BUILD)/f1/scan_flush

# Equivalence of the routed netlist with F1's RTL
f1-eq: $(F1_FLOW)/final.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(F1_FLOW)/final.v RTL_DIR=$(F1_SRC)/rtl \
	    SYNTH_DIR=$(F1_SYNTH) EQ_DIR=$(BUILD)/f1/eq_final

f1-signoff-own: f1-check f1-check-final f1-check-routed f1-clock f1-port-paths f1-scan-flush f1-eq

.PHONY: f1-check f1-port-paths f1-clock f1-check-final f1-check-routed f1-scan-flush f1-eq f1-signoff-own

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Equivalence of the placed netlist with F1's RTL, on the hints of F1's
# synthesis.
f1-eq-place: $(F1_FLOW)/3_place.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(F1_FLOW)/3_place.v RTL_DIR=$(F1_SRC)/rtl \
	    SYNTH_DIR=$(F1_SYNTH) EQ_DIR=$(BUILD)/f1/eq

# Constraints and taps on the placed layout, every mode and corner
f1-early: $(F1_FLOW)/3_place.odb
	$(SIGNOFF) run $(F1_CONFIG) --early $(F1_FLOW)/3_place.def --out $(F1_SIGNOFF)/early

# F1's part of the test command
f1-test: f1-place f1-check f1-eq-place f1-early

.PHONY: f1-eq-place f1-early f1-test

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# At most one full sign-off runs on the machine at a time, so the run
# waits for the lock. Its log and excerpt are kept beside its folder.
f1-signoff-command: f1-record-clean $(F1_FLOW)/final.gds $(F1_SYNTH_STEP)
	@mkdir -p $(F1_SIGNOFF)
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory f1-signoff-run

# F1_SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv.
F1_SIGNOFF_OPTIONS ?=

# A recorded run is refused on a work tree with local changes, because its
# figures and excerpt are kept as those of the commit.
f1-record-clean:
ifneq ($(filter --record,$(F1_SIGNOFF_OPTIONS)),)
	@git diff --quiet HEAD || { echo "f1-signoff: --record needs a clean work tree, and git diff HEAD shows local changes" >&2; exit 1; }
endif

f1-signoff-run: f1-record-clean
	$(call signoff_run,$(F1_CONFIG) $(F1_SIGNOFF_OPTIONS),$(F1_SIGNOFF)/rscp_f1)

# The layout from the netlist to its sign-off and own checks
f1-signoff:
	@$(MAKE) -k f1-signoff-command f1-signoff-own

.PHONY: f1-signoff-command f1-record-clean f1-signoff-run f1-signoff
