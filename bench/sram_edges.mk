# ------------------------------------------------------------------
# sram_edges.mk : SRAM inputs under core resets between edges
# ------------------------------------------------------------------

BUILD   ?= build
RTL_DIR ?= rtl
LANES   ?= 2

SRAM_EDGES_OUT ?= $(BUILD)/sram_edges

# RTL_DIR and LANES pick the revision, for example
# RTL_DIR=build/l4/src/rtl LANES=4. Each RTL folder runs in its own folder.
sram-edges:
	SIM="$(SIM)" bench/sram_edges.sh $(RTL_DIR) $(SRAM_EDGES_OUT)/$(subst /,_,$(RTL_DIR)) $(LANES)

# A0 and the four patched copies, each run even when another fails. The
# copies are read as they stand and never rebuilt here.
SRAM_EDGES_REVISIONS := rtl:2 build/a1/src/rtl:2 build/b0/src/rtl:2 build/l4/src/rtl:4 build/f1/src/rtl:2

sram-edges-revisions:
	@failed=0; \
	for revision in $(SRAM_EDGES_REVISIONS); do \
	    rtl=$${revision%%:*}; \
	    SIM="$(SIM)" bench/sram_edges.sh $$rtl $(SRAM_EDGES_OUT)/$$(echo $$rtl | tr / _) $${revision##*:} || failed=1; \
	done; \
	exit $$failed

# The RTL of SRAM_EDGES_BEFORE, whose core reset cleared the flops at once,
# must fail on inputs that changed between edges and on nothing else.
SRAM_EDGES_BEFORE ?= 9004968

sram-edges-before:
	rm -rf $(SRAM_EDGES_OUT)/old_rtl $(SRAM_EDGES_OUT)/old
	mkdir -p $(SRAM_EDGES_OUT)/old_rtl
	git archive $(SRAM_EDGES_BEFORE) rtl | tar -x -C $(SRAM_EDGES_OUT)/old_rtl --strip-components=1
	@status=0; \
	SIM="$(SIM)" bench/sram_edges.sh $(SRAM_EDGES_OUT)/old_rtl $(SRAM_EDGES_OUT)/old $(LANES) || status=$$?; \
	log=$(SRAM_EDGES_OUT)/old/sram_edges.log; \
	if [ $$status -ne 0 ] && grep -q "changed between clock edges at" $$log \
	    && grep -q "^SRAM EDGES FAIL: 0 bench errors, 0 bus errors, [1-9][0-9]* changes between edges" $$log; then \
	    echo "sram-edges-before: the RTL of $(SRAM_EDGES_BEFORE) fails as expected"; \
	else \
	    echo "sram-edges-before: FAIL, the RTL of $(SRAM_EDGES_BEFORE) was not failed on its SRAM inputs alone"; \
	    exit 1; \
	fi

.PHONY: sram-edges sram-edges-revisions sram-edges-before
