# ------------------------------------------------------------------
# f1_views.mk : hand-off views of speed grade F1
# ------------------------------------------------------------------

# F1's views are B0's, written by A0's view scripts from F1's layout with
# F1's settings and F1's own constraints in each mode. The layout is read
# as it stands and never rebuilt here, so the rules hang on a stamp of its
# content. The monitor window is cut out of the written abstract and
# checked by B0's scripts with B0's window, which F1 keeps.
F1_VIEWS_SOURCE     ?= $(F1_FLOW)
F1_VIEWS            ?= $(VIEWS_OUT)/f1
F1_VIEWS_REFERENCE  ?= $(VIEWS_OUT)/a0/rscp.lef
F1_VIEWS_SIGNOFF    ?= $(F1_SIGNOFF)/rscp_f1
F1_VIEWS_WORK       := $(F1_VIEWS)/work
F1_VIEWS_CLOSED     := $(F1_VIEWS_WORK)/closed
F1_VIEWS_LAYOUT     := $(addprefix $(F1_VIEWS_SOURCE)/,final.odb final.gds final.v final.sha)
F1_VIEWS_SDC_func   := $(F1_SDC)
F1_VIEWS_SDC_shift  := constraints/f1/rscp_f1_shift.sdc
F1_VIEWS_SCRIPTS    := $(VIEWS_SCRIPTS) $(sort $(F1_SETTINGS) $(F1_VIEWS_SDC_func) $(F1_VIEWS_SDC_shift)) \
                       flow/b0/views_window.py flow/b0/check_window.py
F1_VIEWS_CHECKS     := $(VIEWS_CHECKS) flow/b0/views_window.py flow/b0/check_window.py flow/b0/check_dropin.py
F1_VIEWS_ENV         = $(F1_ENV) FLOW_OUT=$(F1_VIEWS_SOURCE) VIEWS_REVISION=f1 VIEWS_SDC_ROOT=constraints
F1_VIEWS_FILES      := $(addprefix $(F1_VIEWS)/,rscp.gds rscp.lef rscp.v rscp_spares.tsv \
                       $(foreach mode,$(VIEWS_MODES),rscp_$(mode).sdc) \
                       $(foreach corner,$(VIEWS_CORNERS),rscp_$(corner).lib rscp_$(corner).spef))

# ------------------------------------------------------------------
# Layout stamp
# ------------------------------------------------------------------

f1_views_stamp = { $(PNR) -version; sha256sum $(F1_VIEWS_LAYOUT) $(F1_VIEWS_SCRIPTS); }

# The GDS is written after the database, so one older than the database
# belongs to an earlier layout. The views read F1's settings and
# constraints again while F1 is still being closed, so each of them that
# the layout's last stamp names must be the one the layout was built with.
# The stamp is written before its stage runs, so a stamp newer than the
# database belongs to a layout that is being built or failed to build.
$(F1_VIEWS_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(F1_VIEWS_LAYOUT); do \
	    test -f $$file || { echo "views f1: $$file is missing (make f1-final f1-gds builds the F1 layout)" >&2; exit 1; }; \
	done
	@test ! $(F1_VIEWS_SOURCE)/final.odb -nt $(F1_VIEWS_SOURCE)/final.gds || \
	    { echo "views f1: $(F1_VIEWS_SOURCE)/final.gds is older than final.odb" >&2; exit 1; }
	@test ! $(F1_VIEWS_SOURCE)/final.sha -nt $(F1_VIEWS_SOURCE)/final.odb || \
	    { echo "views f1: $(F1_VIEWS_SOURCE)/final.sha is newer than final.odb, so the layout is being built" >&2; exit 1; }
	@for file in $(F1_VIEWS_SCRIPTS); do \
	    built=$$(awk -v name=$$file '$$2 == name { hash = $$1 } END { print hash }' $(F1_VIEWS_SOURCE)/final.sha); \
	    test -z "$$built" || test "$$built" = "$$(sha256sum $$file | cut -d ' ' -f 1)" || \
	        { echo "views f1: $$file is not the one the layout was built with ($(F1_VIEWS_SOURCE)/final.sha)" >&2; exit 1; }; \
	done
	@$(f1_views_stamp) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A0's abstract is the drop-in reference. It is only read here, so a
# stamp of its content stands in for it.
$(F1_VIEWS_WORK)/reference.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(F1_VIEWS_REFERENCE) 2>/dev/null || echo "missing $(F1_VIEWS_REFERENCE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(F1_VIEWS)/rscp.gds: $(F1_VIEWS_WORK)/inputs.sha
	cp $(F1_VIEWS_SOURCE)/final.gds $@

$(F1_VIEWS)/rscp.v: $(F1_VIEWS_WORK)/inputs.sha
	cp $(F1_VIEWS_SOURCE)/final.v $@

# Each corner in a session of its own, and the abstract and spare table
# with the main corner
#   $(1) corner
define f1_view_corner
$(F1_VIEWS)/rscp_$(1).lib $(F1_VIEWS)/rscp_$(1).spef $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),$(F1_VIEWS_WORK)/rscp.closed.lef $(F1_VIEWS)/rscp_spares.tsv) &: $(F1_VIEWS_WORK)/inputs.sha
	@echo "views f1: $(1)"
	@$(F1_VIEWS_ENV) VIEWS_OUT=$(F1_VIEWS) VIEWS_CORNER=$(1) RSCP_SDC=$(F1_VIEWS_SDC_func) \
	    $(if $(filter $(1),$(VIEWS_MAIN_CORNER)),VIEWS_LEF=$(F1_VIEWS_WORK)/rscp.closed.lef VIEWS_SPARES=$(F1_VIEWS)/rscp_spares.tsv) \
	    $(PNR) flow/views.tcl > $(F1_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(F1_VIEWS_WORK)/$(1).log; exit 1; }
endef

#   $(1) mode
define f1_view_mode
$(F1_VIEWS)/rscp_$(1).sdc: $(F1_VIEWS)/rscp_$(VIEWS_MAIN_CORNER).spef
	@echo "views f1: $(1) constraints"
	@$(F1_VIEWS_ENV) VIEWS_OUT=$(F1_VIEWS) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_STEP=constraints VIEWS_MODE=$(1) \
	    RSCP_SDC=$(F1_VIEWS_SDC_$(1)) \
	    $(PNR) flow/views.tcl > $(F1_VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(F1_VIEWS_WORK)/$(1).log; exit 1; }
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call f1_view_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call f1_view_mode,$(mode))))

$(F1_VIEWS)/rscp.lef: $(F1_VIEWS_WORK)/rscp.closed.lef flow/b0/views_window.py
	@echo "views f1: window"
	@$(GDS_PYTHON) flow/b0/views_window.py open --closed $< --out $@ > $(F1_VIEWS_WORK)/window.log 2>&1; \
	    status=$$?; cat $(F1_VIEWS_WORK)/window.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# B0's checks: A0's view check on the abstract as written, in a folder of
# links, under A0's rule that no spare is used and with the clock periods
# of F1's constraints; the window of the abstract and of the GDS; and the
# drop-in against A0's abstract. The manifest goes with the verdict, so
# that no earlier manifest stands beside views that were not checked.
$(F1_VIEWS)/check.txt: $(F1_VIEWS_FILES) $(F1_VIEWS_CHECKS) $(F1_VIEWS_WORK)/reference.sha
	@echo "views f1: checks"
	@rm -f $@ $(F1_VIEWS)/MANIFEST.txt
	@rm -rf $(F1_VIEWS_CLOSED) && mkdir -p $(F1_VIEWS_CLOSED)/work
	@for file in $(filter-out rscp.lef,$(notdir $(F1_VIEWS_FILES))); do ln -s ../../$$file $(F1_VIEWS_CLOSED)/$$file; done
	@ln -s ../rscp.closed.lef $(F1_VIEWS_CLOSED)/rscp.lef
	@for mode in $(VIEWS_MODES); do ln -s ../../$$mode.log $(F1_VIEWS_CLOSED)/work/$$mode.log; done
	@$(F1_VIEWS_ENV) VIEWS_OUT=$(F1_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=layout $(PNR) flow/views_check.tcl \
	    > $(F1_VIEWS_CLOSED)/work/check_layout.log 2>&1; echo "exit $$?" >> $(F1_VIEWS_CLOSED)/work/check_layout.log
	@for mode in $(VIEWS_MODES); do \
	    $(F1_VIEWS_ENV) VIEWS_OUT=$(F1_VIEWS_CLOSED) VIEWS_CORNER=$(VIEWS_MAIN_CORNER) VIEWS_CHECK=constraints VIEWS_MODE=$$mode \
	        $(PNR) flow/views_check.tcl > $(F1_VIEWS_CLOSED)/work/check_$$mode.log 2>&1; \
	    echo "exit $$?" >> $(F1_VIEWS_CLOSED)/work/check_$$mode.log; \
	done
	@{ echo "A0 view check, abstract as written (flow/views_check.*)"; \
	   VIEWS_OUT=$(F1_VIEWS_CLOSED) VIEWS_REVISION=a0 FLOW_OUT=$(F1_VIEWS_SOURCE) \
	       VIEWS_SDC_func=$(F1_VIEWS_SDC_func) VIEWS_SDC_shift=$(F1_VIEWS_SDC_shift) $(GDS_PYTHON) flow/views_check.py; a0=$$?; \
	   echo; echo "Window of the abstract (flow/b0/views_window.py)"; \
	   $(GDS_PYTHON) flow/b0/views_window.py check --lef $(F1_VIEWS)/rscp.lef --closed $(F1_VIEWS_WORK)/rscp.closed.lef \
	       --reference $(F1_VIEWS_REFERENCE); window=$$?; \
	   echo; echo "Window of the GDS and the abstract (flow/b0/check_window.py)"; \
	   $(GDS_PYTHON) flow/b0/check_window.py --gds $(F1_VIEWS)/rscp.gds --lef $(F1_VIEWS)/rscp.lef; layout=$$?; \
	   echo; echo "Drop-in for A0's abstract (flow/b0/check_dropin.py)"; \
	   python3 flow/b0/check_dropin.py --reference $(F1_VIEWS_REFERENCE) --candidate $(F1_VIEWS)/rscp.lef; dropin=$$?; \
	   echo; echo "views check f1: A0 exit $$a0, window exit $$window, layout window exit $$layout, drop-in exit $$dropin"; \
	   [ $$a0 -eq 0 ] && [ $$window -eq 0 ] && [ $$layout -eq 0 ] && [ $$dropin -eq 0 ]; \
	 } > $@.new 2>&1; status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The manifest is written only if the layout is still the one that the
# views were built from, since F1's layout may be rebuilt meanwhile. It
# names F1's sign-off run only if that run passed on this very GDS.
$(F1_VIEWS)/MANIFEST.txt: $(F1_VIEWS)/check.txt
	@$(f1_views_stamp) | cmp -s - $(F1_VIEWS_WORK)/inputs.sha || \
	    { echo "views f1: the layout or a view script changed during the run; make views-f1 again" >&2; exit 1; }
	@signed=$$(python3 -c 'import hashlib, json, sys; \
	    folder, gds = sys.argv[1:3]; report = json.load(open(folder + "/report.json")); \
	    digest = hashlib.sha256(open(gds, "rb").read()).hexdigest(); \
	    commit = [line.split(":", 1)[1].strip() for line in open(folder + ".excerpt.txt") if line.startswith("# commit:")]; \
	    same = any(name.endswith(".gds") and value == digest for name, value in report["inputs"].items()); \
	    print(f", layout signed off (SIGNOFF PASS in {folder}, commit {commit[0]})" if report["verdict"] == "PASS" and same else "")' \
	    $(F1_VIEWS_SIGNOFF) $(F1_VIEWS)/rscp.gds 2>/dev/null); \
	{ echo "rscp hand-off views, speed grade f1$$signed"; \
	   echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo ', with local changes')"; \
	   echo "layout $$(sha256sum $(F1_VIEWS_SOURCE)/final.odb | cut -d ' ' -f 1)  $(F1_VIEWS_SOURCE)/final.odb"; \
	   echo "drop-in reference $$(cut -d ' ' -f 1 $(F1_VIEWS_WORK)/reference.sha)  $(F1_VIEWS_REFERENCE)"; \
	   echo; \
	   cd $(F1_VIEWS) && for file in $(notdir $(F1_VIEWS_FILES)); do \
	       printf "%s  %11d  %s\n" "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$(stat -c %s $$file)" $$file; \
	   done; } > $@

views-f1: $(F1_VIEWS)/MANIFEST.txt
	@cat $<

.PHONY: views-f1

# ------------------------------------------------------------------
# Timing models against B0's
# ------------------------------------------------------------------

# Reads the checked views of both as they stand and builds neither.
F1_VIEWS_COMPARE_B0 ?= $(VIEWS_OUT)/b0

f1-views-compare:
	python3 flow/f1/views_compare.py --f1 $(F1_VIEWS) --b0 $(F1_VIEWS_COMPARE_B0)

.PHONY: f1-views-compare
