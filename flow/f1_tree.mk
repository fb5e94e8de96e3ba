# ------------------------------------------------------------------
# f1_tree.mk : clock tree and spare spend of an F1 layout
# ------------------------------------------------------------------

# Neither target rebuilds a stage. Both read a flow folder and, for the
# tree, the sign-off folder of its final layout as they stand, and fail
# when a database, a sign-off file or a line of them cannot be read.
F1_TREE_FLOW    ?= $(F1_FLOW)
F1_TREE_SIGNOFF ?= $(BUILD)/f1/signoff/rscp_f1
F1_TREE_OUT     ?= $(F1_TREE_FLOW)/tree_spend.txt
F1_TREE_SOURCE  ?= make f1-tree-spend F1_TREE_FLOW=$(F1_TREE_FLOW) F1_TREE_SIGNOFF=$(F1_TREE_SIGNOFF)
F1_TREE_SDC     ?= $(F1_SDC)
F1_TREE_HOOKS   ?= $(F1_HOOKS)
F1_TREE_STAGES  ?= 3_1_placed 3_1_global 3_2_spares 3_3_scan 3_place 5_1_cts 5_cts 6_1_groute 6_route final
F1_TREE_ENV     := RSCP_NETLIST=$(F1_NETLIST) RSCP_SDC=$(F1_TREE_SDC) FLOW_OUT=$(F1_TREE_FLOW) \
                   FLOW_HOOKS=$(F1_TREE_HOOKS) RSCP_TOOL_HOOKS=$(FLOW_HOOKS)

# Tree cells, sinks and arrivals of the routed layout at both corners,
# then by level, SRAM branch, port branch and spare leaf with their
# area and power, and the distance of every logic cell to the spare
# groups at each stage
f1-tree-spend:
	@mkdir -p $(dir $(F1_TREE_OUT))
	@$(F1_TREE_ENV) TREE_SPEND_TABLE=$(F1_TREE_OUT:.txt=.tsv) $(PNR) flow/f1/tree_spend.tcl \
	    > $(F1_TREE_OUT:.txt=.log) 2>&1 || { tail -20 $(F1_TREE_OUT:.txt=.log); exit 1; }
	@$(RECORDS_PYTHON) flow/f1/tree_spend.py --flow $(F1_TREE_FLOW) --signoff $(F1_TREE_SIGNOFF) \
	    --tree $(F1_TREE_OUT:.txt=.tsv) --stages "$(F1_TREE_STAGES)" --source "$(F1_TREE_SOURCE)" --out $(F1_TREE_OUT)

# The spare distance alone, for a trial without a sign-off run
F1_REACH_OUT    ?= $(F1_TREE_FLOW)/spare_reach.txt
F1_REACH_SOURCE ?= make f1-spare-reach F1_TREE_FLOW=$(F1_TREE_FLOW)

f1-spare-reach:
	@mkdir -p $(dir $(F1_REACH_OUT))
	@$(RECORDS_PYTHON) flow/f1/tree_spend.py --flow $(F1_TREE_FLOW) --reach-only --stages "$(F1_TREE_STAGES)" \
	    --source "$(F1_REACH_SOURCE)" --out $(F1_REACH_OUT)

.PHONY: f1-tree-spend f1-spare-reach
