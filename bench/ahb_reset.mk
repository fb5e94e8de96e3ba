# ------------------------------------------------------------------
# ahb_reset.mk : AHB reset on the request edge, directed case
# ------------------------------------------------------------------

AHB_RESET_DIR := $(BUILD)/ahb_reset_edge
PROBES        ?= tb/rscp_probes.sv

# A0's RTL runs into a0, a revision's copy into its own name, and a run
# with another probes file gets that file's name added.
AHB_RESET_SUFFIX := $(if $(filter tb/rscp_probes.sv,$(PROBES)),,_$(basename $(notdir $(PROBES))))
AHB_RESET_RUN    ?= $(if $(filter rtl,$(RTL_DIR)),a0,$(notdir $(patsubst %/src/rtl,%,$(RTL_DIR))))$(AHB_RESET_SUFFIX)

# The assertions as they stood before the reset term was added, which the
# case must fail.
AHB_RESET_OLD_COMMIT := 602befc

$(AHB_RESET_DIR)/old_probes.sv:
	@mkdir -p $(@D)
	git show $(AHB_RESET_OLD_COMMIT):tb/rscp_probes.sv > $@.new && mv $@.new $@

ahb-reset-edge: $(PROBES)
	SIM="$(SIM)" RTL_DIR=$(RTL_DIR) PROBES=$(PROBES) bench/ahb_reset_edge.sh $(AHB_RESET_DIR)/$(AHB_RESET_RUN)

# The revisions' patched copies are read as they stand, never rebuilt here.
ahb-reset-edge-revisions:
	@failed=0; \
	for source in $(A1_SRC) $(B0_SRC) $(L4_SRC) $(F1_SRC); do \
	    revision=$$(basename $$(dirname $$source)); \
	    if [ ! -f $$source/src.sha ]; then \
	        echo "ahb-reset-edge: $$source missing, run make $$revision-src"; failed=1; continue; \
	    fi; \
	    SIM="$(SIM)" RTL_DIR=$$source/rtl PROBES=$(PROBES) \
	        bench/ahb_reset_edge.sh $(AHB_RESET_DIR)/$${revision}$(AHB_RESET_SUFFIX) || failed=1; \
	done; \
	exit $$failed

.PHONY: ahb-reset-edge ahb-reset-edge-revisions
