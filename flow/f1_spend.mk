# ------------------------------------------------------------------
# f1_spend.mk : where an F1 layout spent its repair and hold cells
# ------------------------------------------------------------------

# Any F1 flow folder can be read, the released layout's as well as a
# trial's. Its databases are read as they stand and never rebuilt, so the
# target names none of them as a prerequisite, and a missing one fails the
# run.
F1_SPEND_FLOW      ?= $(F1_FLOW)
F1_SPEND_DIR       := $(F1_SPEND_FLOW)/spend
F1_SPEND_SHIFT_SDC := constraints/f1/rscp_f1_shift.sdc

# Each stage database with the wires that its repair saw, STAGE:WIRES.
# WIRES is placement, groute or the name of an extracted SPEF in the folder.
# The routed database, with fill, stands for the route stage's result and
# is read last, in both modes, with its worst hold path.
F1_SPEND_VIEWS := 3_1_placed:placement 3_1_global:placement 3_3_scan:placement 3_place:placement \
                  5_1_cts:placement 5_cts:placement 5_cts:groute 6_1_groute:groute \
                  6_1_groute:6_route_repair

# $(1) stage, $(2) wires, $(3) mode, $(4) constraints, $(5) 1 for the path
define f1_spend_view
	@$(F1_ENV) RSCP_SDC=$(4) FLOW_OUT=$(F1_SPEND_FLOW) SPEND_DIR=$(F1_SPEND_DIR) SPEND_STAGE=$(1) SPEND_WIRES=$(2) \
	    SPEND_MODE=$(3) SPEND_PATHS=$(5) $(PNR) flow/f1/spend.tcl > $(F1_SPEND_DIR)/$(1).$(2).$(3).log 2>&1 \
	    || { tail -20 $(F1_SPEND_DIR)/$(1).$(2).$(3).log; exit 1; }

endef

f1-spend:
	@rm -rf $(F1_SPEND_DIR) $(F1_SPEND_FLOW)/spend.txt
	@mkdir -p $(F1_SPEND_DIR)
	$(foreach view,$(F1_SPEND_VIEWS),$(call f1_spend_view,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),func,$(F1_SDC),0))
	$(call f1_spend_view,final,final,func,$(F1_SDC),1)
	$(call f1_spend_view,final,final,shift,$(F1_SPEND_SHIFT_SDC),1)
	@python3 flow/f1/spend.py --flow $(F1_SPEND_FLOW) --views $(F1_SPEND_DIR) > $(F1_SPEND_FLOW)/spend.txt.new \
	    || { rm -f $(F1_SPEND_FLOW)/spend.txt.new; exit 1; }
	@mv $(F1_SPEND_FLOW)/spend.txt.new $(F1_SPEND_FLOW)/spend.txt
	@cat $(F1_SPEND_FLOW)/spend.txt

.PHONY: f1-spend
