# ------------------------------------------------------------------
# eco.mk : revision A1, metal-only change of A0's routed layout
# ------------------------------------------------------------------

A1_FLOW     ?= $(BUILD)/a1/flow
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
$(A1_FLOW)/a1_readiness.rst: $(A1_FLOW)/base.sha $(A1_FLOW)/spare_reach.tsv flow/eco_readiness.tcl $(FLOW_COMMON)
	@echo "eco: readiness"
	@$(ECO_ENV) $(PNR) flow/eco_readiness.tcl > $(A1_FLOW)/eco_readiness.log 2>&1 || { tail -20 $(A1_FLOW)/eco_readiness.log; exit 1; }

a1-readiness: $(A1_FLOW)/a1_readiness.rst
	cp $< runs/a1_readiness.rst

.PHONY: a1-spares a1-readiness
