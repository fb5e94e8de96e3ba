# ------------------------------------------------------------------
# l4_views.mk : hand-off views of derivative L4
# ------------------------------------------------------------------

# L4's views are A0's, written by A0's view scripts from L4's routed
# layout with L4's settings, corner by corner. The layout is read as it
# stands and never rebuilt here, so the rules hang on a stamp of its
# content. The monitor window is cut out of the written abstract by B0's
# script. L4 replaces no released block, so its abstract is held to its
# own routed DEF instead of A0's abstract.
L4_VIEWS_SOURCE   ?= $(L4_FLOW)
L4_VIEWS          ?= $(BUILD)/l4/views
L4_VIEWS_SIGNOFF  ?= $(L4_SIGNOFF_DIR)/rscp_l4
L4_VIEWS_WORK     := $(L4_VIEWS)/work
L4_VIEWS_CLOSED   := $(L4_VIEWS_WORK)/closed
L4_VIEWS_LAYOUT   := $(addprefix $(L4_VIEWS_SOURCE)/,final.odb final.def final.gds final.v final.sha)
L4_VIEWS_SCRIPTS  := $(VIEWS_SCRIPTS) $(L4_SETTINGS) flow/b0/views_window.py flow/l4/views_monitor.py
L4_VIEWS_CHECKS   := $(VIEWS_CHECKS) flow/b0/views_window.py flow/b0/check_window.py flow/b0/check_dropin.py \
                     flow/l4/views_monitor.py flow/l4/views_pins.py
L4_VIEWS_ENV       = $(L4_ENV) FLOW_OUT=$(L4_VIEWS_SOURCE) VIEWS_REVISION=l4
L4_VIEWS_FILES    := $(addprefix $(L4_VIEWS)/,rscp.gds rscp.lef rscp.v rscp_spares.tsv \
                     $(foreach mode,$(VIEWS_MODES),rscp_$(mode).sdc) \
                     $(foreach corner,$(VIEWS_CORNERS),rscp_$(corner).lib rscp_$(corner).spef))

# ------------------------------------------------------------------
# Layout stamp
# ------------------------------------------------------------------

l4_views_stamp = { $(PNR) -version; sha256sum $(L4_VIEWS_LAYOUT) $(L4_VIEWS_SCRIPTS); }

# The GDS and the DEF are written after the database, so either one
# older than the database belongs to an earlier layout. The views read the
# layout's settings again, the window and keep-out among them, so each
# settings file or constraint that the layout's last stamp names must
# still be the one it was built with.
$(L4_VIEWS_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(L4_VIEWS_LAYOUT); do \
	    test -f $$file || { echo "views l4: $$file is missing (make l4-final l4-gds builds the L4 layout)" >&2; exit 1; }; \
	done
	@for file in final.gds final.def; do \
	    test ! $(L4_VIEWS_SOURCE)/final.odb -nt $(L4_VIEWS_SOURCE)/$$file || \
	        { echo "views l4: $(L4_VIEWS_SOURCE)/$$file is older than final.odb" >&2; exit 1; }; \
	done
	@for file in $(L4_VIEWS_SCRIPTS); do \
	    built=$$(awk -v name=$$file '$$2 == name { hash = $$1 } END { print hash }' $(L4_VIEWS_SOURCE)/final.sha); \
	    test -z "$$built" || test "$$built" = "$$(sha256sum $$file | cut -d ' ' -f 1)" || \
	        { echo "views l4: $$file is not the one the layout was built with ($(L4_VIEWS_SOURCE)/final.sha)" >&2; exit 1; }; \
	done
	@$(l4_views_stamp) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(L4_VIEWS)/rscp.gds: $(L4_VIEWS_WORK)/inputs.sha
	cp $(L4_VIEWS_SOURCE)/final.gds $@

$(L4_VIEWS)/rscp.v: $(L4_VIEWS_WORK)/inputs.sha
	cp $(L4_VIEWS_SOURCE)/final.v $@

#   $(1) corner
define l4_view_corner
$(L4_VIEWS)/rscp_$(1).lib $(L4_VIEWS)/rscp_$(1).spef $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),$(L4_VIEWS_WORK)/rscp.closed.lef $(L4_VIEWS)/rscp_spares.tsv) &: $(L4_VIEWS_WORK)/inputs.sha
	@echo "views l4: $(1)"
	@$(L4_VIEWS_ENV) VIEWS_OUT=$(L4_VIEWS) VIEWS_CORNER=$(1) \
	    $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),VIEWS_LEF=$(L4_VIEWS_WORK)/rscp.closed.lef VIEWS_SPARES=$(L4_VIEWS)/rscp_spares.tsv) \
	    $(PNR) flow/views.tcl > $(L4_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(L4_VIEWS_WORK)/$(1).log; exit 1; }
endef

#   $(1) mode
define l4_view_mode
$(L4_VIEWS)/rscp_$(1).sdc: $(L4_VIEWS)/rscp_$(VIEWS_MAIN_CORNER).spef
	@echo "views l4: $(1) constraints"
	@$(L4_VIEWS_ENV) VIEWS_OUT=$(L4_VIEWS) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_STEP=constraints VIEWS_MODE=$(1) \
	    RSCP_SDC=constraints/rscp_$(1).sdc \
	    $(PNR) flow/views.tcl > $(L4_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(L4_VIEWS_WORK)/$(1).log; exit 1; }
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call l4_view_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call l4_view_mode,$(mode))))

# B0's opening script reads the window from one settings file, which is
# written from L4's settings over B0's.
$(L4_VIEWS_WORK)/window_settings.tcl: $(L4_VIEWS_WORK)/inputs.sha
	@$(GDS_PYTHON) flow/l4/views_monitor.py settings --out $@

$(L4_VIEWS)/rscp.lef: $(L4_VIEWS_WORK)/rscp.closed.lef $(L4_VIEWS_WORK)/window_settings.tcl
	@echo "views l4: window"
	@$(GDS_PYTHON) flow/b0/views_window.py --settings $(L4_VIEWS_WORK)/window_settings.tcl open --closed $< --out $@ \
	    > $(L4_VIEWS_WORK)/window.log 2>&1; \
	    status=$$?; cat $(L4_VIEWS_WORK)/window.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# A0's view check takes the abstract as written, in a folder of links,
# since it wants Metal4 and Metal5 closed over the window, and runs under
# A0's rule that no spare is used. The window check holds the handed-over
# abstract to that one less the window, and the pin check holds its pins
# and outline to the routed DEF. The manifest goes with the verdict, so
# that no earlier manifest stands beside views that were not checked.
$(L4_VIEWS)/check.txt: $(L4_VIEWS_FILES) $(L4_VIEWS_CHECKS) $(L4_VIEWS_WORK)/window_settings.tcl
	@echo "views l4: checks"
	@rm -f $@ $(L4_VIEWS)/MANIFEST.txt
	@rm -rf $(L4_VIEWS_CLOSED) && mkdir -p $(L4_VIEWS_CLOSED)/work
	@for file in $(filter-out rscp.lef,$(notdir $(L4_VIEWS_FILES))); do ln -s ../../$$file $(L4_VIEWS_CLOSED)/$$file; done
	@ln -s ../rscp.closed.lef $(L4_VIEWS_CLOSED)/rscp.lef
	@for mode in $(VIEWS_MODES); do ln -s ../../$$mode.log $(L4_VIEWS_CLOSED)/work/$$mode.log; done
	@$(L4_VIEWS_ENV) VIEWS_OUT=$(L4_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=layout $(PNR) flow/views_check.tcl \
	    > $(L4_VIEWS_CLOSED)/work/check_layout.log 2>&1; echo "exit $$?" >> $(L4_VIEWS_CLOSED)/work/check_layout.log
	@for mode in $(VIEWS_MODES); do \
	    $(L4_VIEWS_ENV) VIEWS_OUT=$(L4_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=constraints VIEWS_MODE=$$mode \
	        $(PNR) flow/views_check.tcl > $(L4_VIEWS_CLOSED)/work/check_$$mode.log 2>&1; \
	    echo "exit $$?" >> $(L4_VIEWS_CLOSED)/work/check_$$mode.log; \
	done
	@{ echo "A0 view check, abstract as written (flow/views_check.*)"; \
	   VIEWS_OUT=$(L4_VIEWS_CLOSED) VIEWS_REVISION=a0 FLOW_OUT=$(L4_VIEWS_SOURCE) $(GDS_PYTHON) flow/views_check.py; a0=$$?; \
	   echo; echo "Window of the abstract and the layout (flow/l4/views_monitor.py)"; \
	   $(GDS_PYTHON) flow/l4/views_monitor.py check --settings $(L4_VIEWS_WORK)/window_settings.tcl \
	       --lef $(L4_VIEWS)/rscp.lef --closed $(L4_VIEWS_WORK)/rscp.closed.lef --gds $(L4_VIEWS)/rscp.gds; window=$$?; \
	   echo; echo "Pins and outline against the routed DEF (flow/l4/views_pins.py)"; \
	   python3 flow/l4/views_pins.py --lef $(L4_VIEWS)/rscp.lef --def $(L4_VIEWS_SOURCE)/final.def; pins=$$?; \
	   echo; echo "views check l4: A0 exit $$a0, window exit $$window, pins exit $$pins"; \
	   [ $$a0 -eq 0 ] && [ $$window -eq 0 ] && [ $$pins -eq 0 ]; \
	 } > $@.new 2>&1; status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The manifest is written only if the layout is still the one that the
# views were built from, since L4's layout may be rebuilt meanwhile.
$(L4_VIEWS)/MANIFEST.txt: $(L4_VIEWS)/check.txt flow/l4/views_manifest.py FORCE
	@$(l4_views_stamp) | cmp -s - $(L4_VIEWS_WORK)/inputs.sha || \
	    { echo "views l4: the layout or a view script changed during the run; make views-l4 again" >&2; exit 1; }
	@python3 flow/l4/views_manifest.py --views $(L4_VIEWS) --source $(L4_VIEWS_SOURCE) --signoff $(L4_VIEWS_SIGNOFF) \
	    --out $@ $(notdir $(L4_VIEWS_FILES))

views-l4: $(L4_VIEWS)/MANIFEST.txt
	@cat $<

.PHONY: views-l4
