# ------------------------------------------------------------------
# b0_views.mk : hand-off views of revision B0
# ------------------------------------------------------------------

# B0's views are A0's, written by A0's view scripts from B0's layout with
# B0's settings. The layout is read as it stands and never rebuilt here,
# so the rules hang on a stamp of its content, as A0's views do. The
# abstract as flow/views.tcl writes it closes the monitor window, and a
# copy with the window cut out of its obstructions is handed over.
B0_FLOW             ?= $(BUILD)/b0/flow
B0_VIEWS_SOURCE     ?= $(B0_FLOW)
B0_VIEWS            ?= $(VIEWS_OUT)/b0
B0_VIEWS_REFERENCE  ?= $(VIEWS_OUT)/a0/rscp.lef
B0_VIEWS_WORK       := $(B0_VIEWS)/work
B0_VIEWS_CLOSED     := $(B0_VIEWS_WORK)/closed
B0_VIEWS_LAYOUT     := $(addprefix $(B0_VIEWS_SOURCE)/,final.odb final.gds final.v)
B0_VIEWS_SCRIPTS    := $(VIEWS_SCRIPTS) flow/b0/settings.tcl flow/b0/views_window.py flow/b0/check_window.py
B0_VIEWS_CHECKS     := $(VIEWS_CHECKS) flow/b0/views_window.py flow/b0/check_window.py flow/b0/check_dropin.py
B0_VIEWS_ENV         = $(B0_ENV) FLOW_OUT=$(B0_VIEWS_SOURCE) VIEWS_REVISION=b0
B0_VIEWS_FILES      := $(addprefix $(B0_VIEWS)/,rscp.gds rscp.lef rscp.v rscp_spares.tsv \
                       $(foreach mode,$(VIEWS_MODES),rscp_$(mode).sdc) \
                       $(foreach corner,$(VIEWS_CORNERS),rscp_$(corner).lib rscp_$(corner).spef))

# ------------------------------------------------------------------
# Layout stamp
# ------------------------------------------------------------------

b0_views_stamp = { $(PNR) -version; sha256sum $(B0_VIEWS_LAYOUT) $(B0_VIEWS_SCRIPTS); }

# The GDS is written after the database, so one older than the database
# belongs to an earlier layout.
$(B0_VIEWS_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(B0_VIEWS_LAYOUT); do \
	    test -f $$file || { echo "views b0: $$file is missing (make b0-final b0-gds builds the B0 layout)" >&2; exit 1; }; \
	done
	@test ! $(B0_VIEWS_SOURCE)/final.odb -nt $(B0_VIEWS_SOURCE)/final.gds || \
	    { echo "views b0: $(B0_VIEWS_SOURCE)/final.gds is older than final.odb" >&2; exit 1; }
	@$(b0_views_stamp) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The A0 abstract is the drop-in reference. It is only read here, so a
# stamp of its content stands in for it.
$(B0_VIEWS_WORK)/reference.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(B0_VIEWS_REFERENCE) 2>/dev/null || echo "missing $(B0_VIEWS_REFERENCE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(B0_VIEWS)/rscp.gds: $(B0_VIEWS_WORK)/inputs.sha
	cp $(B0_VIEWS_SOURCE)/final.gds $@

$(B0_VIEWS)/rscp.v: $(B0_VIEWS_WORK)/inputs.sha
	cp $(B0_VIEWS_SOURCE)/final.v $@

# Each corner in a session of its own, and the abstract and spare table
# with the main corner, as for A0
#   $(1) corner
define b0_view_corner
$(B0_VIEWS)/rscp_$(1).lib $(B0_VIEWS)/rscp_$(1).spef $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),$(B0_VIEWS_WORK)/rscp.closed.lef $(B0_VIEWS)/rscp_spares.tsv) &: $(B0_VIEWS_WORK)/inputs.sha
	@echo "views b0: $(1)"
	@$(B0_VIEWS_ENV) VIEWS_OUT=$(B0_VIEWS) VIEWS_CORNER=$(1) \
	    $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),VIEWS_LEF=$(B0_VIEWS_WORK)/rscp.closed.lef VIEWS_SPARES=$(B0_VIEWS)/rscp_spares.tsv) \
	    $(PNR) flow/views.tcl > $(B0_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(B0_VIEWS_WORK)/$(1).log; exit 1; }
endef

#   $(1) mode
define b0_view_mode
$(B0_VIEWS)/rscp_$(1).sdc: $(B0_VIEWS)/rscp_$(VIEWS_MAIN_CORNER).spef
	@echo "views b0: $(1) constraints"
	@$(B0_VIEWS_ENV) VIEWS_OUT=$(B0_VIEWS) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_STEP=constraints VIEWS_MODE=$(1) \
	    RSCP_SDC=constraints/rscp_$(1).sdc \
	    $(PNR) flow/views.tcl > $(B0_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(B0_VIEWS_WORK)/$(1).log; exit 1; }
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call b0_view_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call b0_view_mode,$(mode))))

# The abstract writer and the closed layers of flow/views.tcl both cover
# the window, so it is cut out of the written obstructions afterwards.
$(B0_VIEWS)/rscp.lef: $(B0_VIEWS_WORK)/rscp.closed.lef flow/b0/views_window.py
	@echo "views b0: window"
	@$(GDS_PYTHON) flow/b0/views_window.py open --closed $< --out $@ > $(B0_VIEWS_WORK)/window.log 2>&1; \
	    status=$$?; cat $(B0_VIEWS_WORK)/window.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# A0's view check cannot take B0's abstract, since it wants Metal4 and
# Metal5 closed over the window, nor B0's revision name, since it then
# wants A1's spare-usage list. It therefore checks the views with the
# abstract as written, in a folder of links, under A0's rule that no
# spare is used. The window check holds the handed-over abstract to that
# one less the window, and to A0's abstract.
$(B0_VIEWS)/check.txt: $(B0_VIEWS_FILES) $(B0_VIEWS_CHECKS) $(B0_VIEWS_WORK)/reference.sha
	@echo "views b0: checks"
	@rm -f $@
	@rm -rf $(B0_VIEWS_CLOSED) && mkdir -p $(B0_VIEWS_CLOSED)/work
	@for file in $(filter-out rscp.lef,$(notdir $(B0_VIEWS_FILES))); do ln -s ../../$$file $(B0_VIEWS_CLOSED)/$$file; done
	@ln -s ../rscp.closed.lef $(B0_VIEWS_CLOSED)/rscp.lef
	@for mode in $(VIEWS_MODES); do ln -s ../../$$mode.log $(B0_VIEWS_CLOSED)/work/$$mode.log; done
	@$(B0_VIEWS_ENV) VIEWS_OUT=$(B0_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=layout $(PNR) flow/views_check.tcl \
	    > $(B0_VIEWS_CLOSED)/work/check_layout.log 2>&1; echo "exit $$?" >> $(B0_VIEWS_CLOSED)/work/check_layout.log
	@for mode in $(VIEWS_MODES); do \
	    $(B0_VIEWS_ENV) VIEWS_OUT=$(B0_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=constraints VIEWS_MODE=$$mode \
	        $(PNR) flow/views_check.tcl > $(B0_VIEWS_CLOSED)/work/check_$$mode.log 2>&1; \
	    echo "exit $$?" >> $(B0_VIEWS_CLOSED)/work/check_$$mode.log; \
	done
	@{ echo "A0 view check, abstract as written (flow/views_check.*)"; \
	   VIEWS_OUT=$(B0_VIEWS_CLOSED) VIEWS_REVISION=a0 FLOW_OUT=$(B0_VIEWS_SOURCE) $(GDS_PYTHON) flow/views_check.py; a0=$$?; \
	   echo; echo "Window of the abstract (flow/b0/views_window.py)"; \
	   $(GDS_PYTHON) flow/b0/views_window.py check --lef $(B0_VIEWS)/rscp.lef --closed $(B0_VIEWS_WORK)/rscp.closed.lef \
	       --reference $(B0_VIEWS_REFERENCE); window=$$?; \
	   echo; echo "Window of the GDS and the abstract (flow/b0/check_window.py)"; \
	   $(GDS_PYTHON) flow/b0/check_window.py --gds $(B0_VIEWS)/rscp.gds --lef $(B0_VIEWS)/rscp.lef; layout=$$?; \
	   echo; echo "Drop-in for A0's abstract (flow/b0/check_dropin.py)"; \
	   python3 flow/b0/check_dropin.py --reference $(B0_VIEWS_REFERENCE) --candidate $(B0_VIEWS)/rscp.lef; dropin=$$?; \
	   echo; echo "views check b0: A0 exit $$a0, window exit $$window, layout window exit $$layout, drop-in exit $$dropin"; \
	   [ $$a0 -eq 0 ] && [ $$window -eq 0 ] && [ $$layout -eq 0 ] && [ $$dropin -eq 0 ]; \
	 } > $@.new 2>&1; status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The manifest is written only if the layout is still the one that the
# views were built from, since B0's layout may be rebuilt meanwhile. It
# names B0's sign-off run only if that run passed on this very GDS.
$(B0_VIEWS)/MANIFEST.txt: $(B0_VIEWS)/check.txt
	@$(b0_views_stamp) | cmp -s - $(B0_VIEWS_WORK)/inputs.sha || \
	    { echo "views b0: the layout or a view script changed during the run; make views-b0 again" >&2; exit 1; }
	@signed=$$(python3 -c 'import hashlib, json, sys; \
	    folder, gds = sys.argv[1:3]; report = json.load(open(folder + "/report.json")); \
	    digest = hashlib.sha256(open(gds, "rb").read()).hexdigest(); \
	    commit = [line.split(":", 1)[1].strip() for line in open(folder + ".excerpt.txt") if line.startswith("# commit:")]; \
	    same = any(name.endswith(".gds") and value == digest for name, value in report["inputs"].items()); \
	    print(f", layout signed off (SIGNOFF PASS in {folder}, commit {commit[0]})" if report["verdict"] == "PASS" and same else "")' \
	    $(B0_SIGNOFF)/rscp_b0 $(B0_VIEWS)/rscp.gds 2>/dev/null); \
	{ echo "rscp hand-off views, revision b0$$signed"; \
	   echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo ', with local changes')"; \
	   echo "layout $$(sha256sum $(B0_VIEWS_SOURCE)/final.odb | cut -d ' ' -f 1)  $(B0_VIEWS_SOURCE)/final.odb"; \
	   echo "drop-in reference $$(cut -d ' ' -f 1 $(B0_VIEWS_WORK)/reference.sha)  $(B0_VIEWS_REFERENCE)"; \
	   echo; \
	   cd $(B0_VIEWS) && for file in $(notdir $(B0_VIEWS_FILES)); do \
	       printf "%s  %11d  %s\n" "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$(stat -c %s $$file)" $$file; \
	   done; } > $@

views-b0: $(B0_VIEWS)/MANIFEST.txt
	@cat $<

.PHONY: views-b0
