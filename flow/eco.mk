# ------------------------------------------------------------------
# eco.mk : revision A1, metal-only change of A0's routed layout
# ------------------------------------------------------------------

A1_FLOW     ?= $(BUILD)/a1/flow
A1_EQ_DIR   ?= $(BUILD)/a1/eq
A1_BASE     := $(FLOW_OUT)
ECO_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
               $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_LEF     := $(ECO_LEF_DIR)/sg13g2_stdcell.lef $(ECO_LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
               $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ECO_ENV     := RSCP_SDC=$(FLOW_SDC) FLOW_OUT=$(A1_FLOW) ECO_BASE=$(A1_BASE) FLOW_HOOKS=$(FLOW_HOOKS)

# ------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------

# A0's layout is read as it stands and never rebuilt from here, so the
# stamps hash its files rather than depend on its rules.
$(A1_FLOW)/spare_plan.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/spare_usage.py $(A1_BASE)/final.def $(A1_BASE)/spare_groups.tsv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_FLOW)/spare_plan.tsv $(A1_FLOW)/spare_reach.tsv $(A1_FLOW)/spare_usage.rst &: $(A1_FLOW)/spare_plan.sha
	@echo "eco: spare_usage"
	@python3 flow/spare_usage.py --def $(A1_BASE)/final.def --groups $(A1_BASE)/spare_groups.tsv \
	    --liberty $(ECO_LIBERTY) --lef $(ECO_LEF) --plan $(A1_FLOW)/spare_plan.tsv \
	    --reach $(A1_FLOW)/spare_reach.tsv --list $(A1_FLOW)/spare_usage.rst > $(A1_FLOW)/spare_usage.log 2>&1 \
	    || { cat $(A1_FLOW)/spare_usage.log; exit 1; }
	@cat $(A1_FLOW)/spare_usage.log

# The committed copy of the list
a1-spares: $(A1_FLOW)/spare_usage.rst
	cp $< eco/spare_usage.rst

# A0's slack at the changed cells and their reach to the spares
$(A1_FLOW)/a1_readiness.rst: $(A1_FLOW)/base.sha flow/eco_readiness.tcl $(FLOW_COMMON)
	@echo "eco: readiness"
	@$(ECO_ENV) $(PNR) flow/eco_readiness.tcl > $(A1_FLOW)/eco_readiness.log 2>&1 || { tail -20 $(A1_FLOW)/eco_readiness.log; exit 1; }

a1-readiness: $(A1_FLOW)/a1_readiness.rst
	cp $< runs/a1_readiness.rst

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Same stamps as the A0 stages. The first one holds the hashes of A0's
# routed database and of the spare plan.
#   $(1) database name, $(2) script, $(3) previous stamp, $(4) previous database
define eco_stage
$(A1_FLOW)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; cat $(3); sha256sum flow/$(2).tcl $(FLOW_COMMON) $(FLOW_SDC_ALL); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(A1_FLOW)/$(1).odb: $(A1_FLOW)/$(1).sha $(4)
	@echo "eco: $(2)"
	@$(ECO_ENV) $(PNR) flow/$(2).tcl > $(A1_FLOW)/$(2).log 2>&1 || { tail -20 $(A1_FLOW)/$(2).log; exit 1; }
endef

$(A1_FLOW)/base.sha: $(A1_FLOW)/spare_plan.tsv FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_BASE)/final.odb $(A1_FLOW)/spare_plan.tsv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco_stage,7_1_eco,eco_netlist,$(A1_FLOW)/base.sha,))
$(eval $(call eco_stage,7_2_route,eco_route,$(A1_FLOW)/7_1_eco.sha,$(A1_FLOW)/7_1_eco.odb))
$(eval $(call eco_stage,7_3_antenna,eco_antenna,$(A1_FLOW)/7_2_route.sha,$(A1_FLOW)/7_2_route.odb))
$(eval $(call eco_stage,final,eco_finish,$(A1_FLOW)/7_3_antenna.sha,$(A1_FLOW)/7_3_antenna.odb))

$(A1_FLOW)/final.gds: $(A1_FLOW)/final.odb flow/gds.py
	@echo "eco: gds"
	@$(GDS_PYTHON) flow/gds.py $(A1_FLOW)/final.def $@ > $(A1_FLOW)/gds.log 2>&1 || { tail -20 $(A1_FLOW)/gds.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

a1-eco: $(A1_FLOW)/7_1_eco.odb
	@grep -h "^plan:\|^wires " $(A1_FLOW)/eco_netlist.log
	@grep -h -A2 "^stage" $(A1_FLOW)/eco_netlist.log

a1-route: $(A1_FLOW)/7_3_antenna.odb
	@grep -h "^eco route:\|^antenna " $(A1_FLOW)/eco_route.log $(A1_FLOW)/eco_antenna.log

a1-final: $(A1_FLOW)/final.odb
	@grep -h "^stage\|^final " $(A1_FLOW)/eco_finish.log
	@grep -h "^utilization" $(A1_FLOW)/eco_finish.log

a1-gds: $(A1_FLOW)/final.gds $(A1_FLOW)/spare_usage.rst
	@cat $(A1_FLOW)/gds.log

# Every layer below Metal1 of A1's GDS against A0's
a1-check-layers: $(A1_FLOW)/final.gds
	$(GDS_PYTHON) flow/eco_layers.py $(A1_BASE)/final.gds $(A1_FLOW)/final.gds

# Equivalence of the A1 netlist with the patched RTL, on the hints of its
# synthesis
a1-eq: $(A1_FLOW)/final.odb a1-synth
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(A1_FLOW)/final.v RTL_DIR=$(A1_SRC)/rtl \
	    SYNTH_DIR=$(A1_SYNTH) EQ_DIR=$(A1_EQ_DIR)

# Slack through every A1 net on the parasitics of a sign-off run
A1_SPEF_DIR ?= $(BUILD)/signoff/rscp_a1/parasitics

a1-timing: $(A1_FLOW)/final.odb
	$(ECO_ENV) ECO_SPEF_DIR=$(A1_SPEF_DIR) $(PNR) flow/eco_timing.tcl > $(A1_FLOW)/eco_timing.log 2>&1 || { tail -20 $(A1_FLOW)/eco_timing.log; exit 1; }
	@grep -h "^stage\|^signoff_rc\|^worst" $(A1_FLOW)/eco_timing.log

# Sign-off of A1 reads the patched sources and their synthesis too.
a1-signoff-command: $(A1_FLOW)/final.gds $(A1_FLOW)/spare_usage.rst a1-synth
	$(call signoff_run,signoff/rscp_a1.toml,$(BUILD)/signoff/rscp_a1)

.PHONY: a1-spares a1-readiness a1-eco a1-route a1-final a1-gds a1-check-layers a1-eq a1-timing a1-signoff-command
