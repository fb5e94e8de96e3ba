# ------------------------------------------------------------------
# flow.mk : layout stages from netlist to GDS
# ------------------------------------------------------------------

# The tool include sets PNR (the place-and-route command) and the netlist.
ifndef PNR
$(error flow.mk needs PNR; include the tool include first)
endif

BUILD        ?= build
FLOW_OUT     ?= $(BUILD)/flow
FLOW_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/rscp.v)
FLOW_SDC     ?= constraints/rscp_func.sdc
FLOW_SDC_ALL := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON  := flow/setup.tcl flow/settings.tcl
FLOW_HOOKS   ?= tools/flow_hooks.tcl
FLOW_ENV     := RSCP_NETLIST=$(FLOW_NETLIST) RSCP_SDC=$(FLOW_SDC) FLOW_OUT=$(FLOW_OUT) FLOW_HOOKS=$(FLOW_HOOKS)
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -exit
GDS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Each stage has a stamp with the hashes of its own inputs and the stamp of
# the stage before it. A stamp is rewritten only when its content changes,
# so a stage runs again only when something it reads has changed, and a
# deleted database is rebuilt from the stage saved before it.
#   $(1) database name, $(2) script, $(3) previous database, $(4) other inputs
define flow_stage
$(FLOW_OUT)/$(1).sha: $(if $(3),$(FLOW_OUT)/$(3).sha) $(4) FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; $(if $(3),cat $(FLOW_OUT)/$(3).sha;) sha256sum flow/$(2).tcl $(FLOW_COMMON) $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sha $(if $(3),$(FLOW_OUT)/$(3).odb)
	@echo "flow: $(2)"
	@$(FLOW_ENV) $(PNR) flow/$(2).tcl > $(FLOW_OUT)/$(2).log 2>&1 || { tail -20 $(FLOW_OUT)/$(2).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,floorplan_a0,,flow/floorplan.tcl flow/b0/pins_a0.tsv $(FLOW_NETLIST) $(FLOW_SDC_ALL)))
$(eval $(call flow_stage,2_1_scan,scan_swap,1_floorplan))
$(eval $(call flow_stage,2_2_pdn,pdn,2_1_scan))
$(eval $(call flow_stage,3_1_global,place,2_2_pdn))
$(eval $(call flow_stage,3_2_spares,spares,3_1_global))
$(eval $(call flow_stage,3_3_scan,scan_stitch,3_2_spares))
$(eval $(call flow_stage,3_place,legalize,3_3_scan))
$(eval $(call flow_stage,4_groute,groute,3_place))
$(eval $(call flow_stage,5_1_cts,cts_a0,3_place,flow/cts.tcl flow/b0/cts.tcl $(FLOW_HOOKS)))
$(eval $(call flow_stage,5_cts,repair,5_1_cts,$(FLOW_HOOKS)))
$(eval $(call flow_stage,6_1_groute,route_global,5_cts,$(FLOW_HOOKS)))
$(eval $(call flow_stage,6_route,route,6_1_groute,$(FLOW_HOOKS)))
$(eval $(call flow_stage,final,finish,6_route,$(FLOW_HOOKS)))

# The GDS merges the final DEF with the kit's layouts of the cells and
# SRAMs, and the clock report reads the final database at both corners.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	@echo "flow: gds"
	@$(GDS_PYTHON) flow/gds.py $(FLOW_OUT)/final.def $@ > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; rm -f $@; exit 1; }

$(FLOW_OUT)/clock_report.txt: $(FLOW_OUT)/final.odb flow/clock_report.tcl
	@echo "flow: clock_report"
	@$(FLOW_ENV) $(PNR) flow/clock_report.tcl > $(FLOW_OUT)/clock_report.log 2>&1 || { tail -20 $(FLOW_OUT)/clock_report.log; exit 1; }

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.odb flow/final_picture.tcl
	@FLOW_OUT=$(FLOW_OUT) $(PICTURE_TOOL) flow/final_picture.tcl > $(FLOW_OUT)/final_picture.log 2>&1 || { tail -20 $(FLOW_OUT)/final_picture.log; exit 1; }

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Revision A0 comes from the layout above, A1 from its metal-only ECO.
# Each corner's timing model and parasitics come from a session of its
# own, because with several corners loaded every model gets the slow
# corner's clock-to-output. The main corner's session also writes the
# abstract and the spare table, and each mode's constraints are written
# in a session of their own at that corner.
#
# A1_FLOW is set here as well as in flow/eco.mk, which is read after this
# file, because the rules below name its files when they are read.
VIEWS_OUT         ?= $(BUILD)/views
A1_FLOW           ?= $(BUILD)/a1/flow
VIEWS_REVISIONS   := a0 a1
VIEWS_SOURCE_a0   := $(FLOW_OUT)
VIEWS_SOURCE_a1   := $(A1_FLOW)
VIEWS_CORNERS     := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MAIN_CORNER := $(firstword $(VIEWS_CORNERS))
VIEWS_MODES       := func shift
VIEWS_SCRIPTS     := flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL)
VIEWS_CHECKS      := flow/views_check.tcl flow/views_check.py

views_dir   = $(VIEWS_OUT)/$(1)
views_env   = $(FLOW_ENV) FLOW_OUT=$(VIEWS_SOURCE_$(1)) VIEWS_OUT=$(VIEWS_OUT)/$(1) VIEWS_REVISION=$(1)
views_files = $(addprefix $(VIEWS_OUT)/$(1)/,rscp.gds rscp.lef rscp.v rscp_spares.tsv \
              $(foreach mode,$(VIEWS_MODES),rscp_$(mode).sdc) \
              $(foreach corner,$(VIEWS_CORNERS),rscp_$(corner).lib rscp_$(corner).spef) \
              $(if $(filter a1,$(1)),spare_usage.rst))

#   $(1) revision
define view_revision
$(views_dir)/work/inputs.sha: $(VIEWS_SOURCE_$(1))/final.odb FORCE
	@mkdir -p $$(@D)
	@{ $(PNR) -version; sha256sum $(VIEWS_SOURCE_$(1))/final.odb $(VIEWS_SCRIPTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(views_dir)/rscp.gds: $(VIEWS_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist is written together with the final database.
$(views_dir)/rscp.v: $(VIEWS_SOURCE_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(VIEWS_SOURCE_$(1))/final.v $$@

# The checks run in sessions of their own, so that each constraints file
# is read in a fresh one. A failed check leaves no verdict, so the next
# call repeats it.
$(views_dir)/check.txt: $(call views_files,$(1)) $(VIEWS_CHECKS)
	@echo "views $(1): checks"
	@rm -f $$@
	@$(views_env) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=layout $(PNR) flow/views_check.tcl \
	    > $(views_dir)/work/check_layout.log 2>&1; echo "exit $$$$?" >> $(views_dir)/work/check_layout.log
	@for mode in $(VIEWS_MODES); do \
	    $(views_env) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=constraints VIEWS_MODE=$$$$mode $(PNR) flow/views_check.tcl \
	        > $(views_dir)/work/check_$$$$mode.log 2>&1; echo "exit $$$$?" >> $(views_dir)/work/check_$$$$mode.log; \
	done
	@VIEWS_OUT=$(views_dir) VIEWS_REVISION=$(1) FLOW_OUT=$(VIEWS_SOURCE_$(1)) $(GDS_PYTHON) flow/views_check.py > $$@.new 2>&1; \
	    status=$$$$?; cat $$@.new; if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else exit $$$$status; fi

$(views_dir)/MANIFEST.txt: $(views_dir)/check.txt
	@{ echo "rscp hand-off views, revision $(1)"; \
	   echo "commit $$$$(git rev-parse HEAD 2>/dev/null || echo unknown)$$$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo ', with local changes')"; \
	   echo; \
	   cd $(views_dir) && for file in $(notdir $(call views_files,$(1))); do \
	       printf "%s  %11d  %s\n" "$$$$(sha256sum $$$$file | cut -d ' ' -f 1)" "$$$$(stat -c %s $$$$file)" $$$$file; \
	   done; } > $$@

views-$(1): $(views_dir)/MANIFEST.txt
	@cat $$<

.PHONY: views-$(1)
endef

#   $(1) revision, $(2) corner
define view_corner
$(views_dir)/rscp_$(2).lib $(views_dir)/rscp_$(2).spef $(if $(filter $(2),$(VIEWS_MAIN_CORNER)),$(views_dir)/rscp.lef $(views_dir)/rscp_spares.tsv) &: $(views_dir)/work/inputs.sha
	@echo "views $(1): $(2)"
	@$(views_env) VIEWS_CORNER=$(2) $(if $(filter $(2),$(VIEWS_MAIN_CORNER)),VIEWS_LEF=$(views_dir)/rscp.lef VIEWS_SPARES=$(views_dir)/rscp_spares.tsv) \
	    $(PNR) flow/views.tcl > $(views_dir)/work/$(2).log 2>&1 || { tail -20 $(views_dir)/work/$(2).log; exit 1; }
endef

#   $(1) revision, $(2) mode
define view_mode
$(views_dir)/rscp_$(2).sdc: $(views_dir)/rscp_$(VIEWS_MAIN_CORNER).spef
	@echo "views $(1): $(2) constraints"
	@$(views_env) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_STEP=constraints VIEWS_MODE=$(2) RSCP_SDC=constraints/rscp_$(2).sdc \
	    $(PNR) flow/views.tcl > $(views_dir)/work/$(2).log 2>&1 || { tail -20 $(views_dir)/work/$(2).log; exit 1; }
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call view_revision,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_corner,$(revision),$(corner)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),$(eval $(call view_mode,$(revision),$(mode)))))

# The spare-usage list comes with the A1 layout.
$(VIEWS_OUT)/a1/spare_usage.rst: $(A1_FLOW)/spare_usage.rst
	@mkdir -p $(@D)
	cp $< $@

views: views-a0 views-a1

.PHONY: views

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

floorplan: $(FLOW_OUT)/2_2_pdn.odb

place: $(FLOW_OUT)/3_place.odb
	@grep -h -A6 "^utilization" $(FLOW_OUT)/legalize.log
	@grep -h "^wns\|^tns" $(FLOW_OUT)/legalize.log
	@grep -h -A5 "^group .*slack" $(FLOW_OUT)/legalize.log

groute: $(FLOW_OUT)/4_groute.odb
	@grep -h "GRT-9010\|GRT-9011" $(FLOW_OUT)/groute.log | sort -u
	@grep -h -A6 "^region .*overflow" $(FLOW_OUT)/groute.log

cts: $(FLOW_OUT)/5_cts.odb
	@grep -h "^port buffers\|^reset tree\|^clock .*latency" $(FLOW_OUT)/cts_a0.log
	@grep -h -m1 "^stage" $(FLOW_OUT)/repair.log
	@grep -h "^tree \|^legal " $(FLOW_OUT)/repair.log
	@grep -h -A6 "^utilization" $(FLOW_OUT)/repair.log

route: $(FLOW_OUT)/6_route.odb
	@grep -h "^gate" $(FLOW_OUT)/route_global.log
	@grep -h -m1 "^stage" $(FLOW_OUT)/route.log
	@grep -h "^repaired \|^route " $(FLOW_OUT)/route_global.log $(FLOW_OUT)/route.log
	@grep -h "^route:\|^Warning" $(FLOW_OUT)/route.log

final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/clock_report.txt
	@grep -h -m1 "^stage" $(FLOW_OUT)/finish.log
	@grep -h "^final \|^utilization" $(FLOW_OUT)/finish.log
	@cat $(FLOW_OUT)/clock_report.txt

gds: $(FLOW_OUT)/final.gds
	@cat $(FLOW_OUT)/gds.log

final-picture: $(FLOW_OUT)/final.png
	cp $(FLOW_OUT)/final.png runs/rscp_final.png

# The check runs on every call, since it is the verdict that CI reads.
check: $(FLOW_OUT)/3_place.odb
	$(FLOW_ENV) $(PNR) flow/check_floorplan.tcl > $(FLOW_OUT)/check_floorplan.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^floorplan check\|rror" $(FLOW_OUT)/check_floorplan.log; exit $$status

# The same judgement on the routed layout, where utilization is measured
# rather than projected.
check-final: $(FLOW_OUT)/final.odb
	$(FLOW_ENV) $(PNR) flow/check_final.tcl > $(FLOW_OUT)/check_final.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^final check\|rror" $(FLOW_OUT)/check_final.log; exit $$status

pictures: $(FLOW_OUT)/3_place.odb flow/pictures.tcl
	FLOW_OUT=$(FLOW_OUT) $(PICTURE_TOOL) flow/pictures.tcl > $(FLOW_OUT)/pictures.log 2>&1 || { tail -20 $(FLOW_OUT)/pictures.log; exit 1; }
	cp $(FLOW_OUT)/3_place.png runs/rscp_place.png
	cp $(FLOW_OUT)/3_place_congestion.png runs/rscp_place_congestion.png

.PHONY: floorplan place groute check check-final pictures cts route final gds final-picture FORCE
FORCE:
