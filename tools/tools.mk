# ------------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence rules
# ------------------------------------------------------------------

BUILD      ?= build
LANES      ?= 2
RTL_DIR    ?= rtl
CARRY_GATE ?= nor2
THREADS    ?= 8

SYNTH := gatesyn
PNR   := laypnr -exit
SIM   := poppy
EQ    := eqcheck

# ------------------------------------------------------------------
# Libraries (slow corner, macros last)
# ------------------------------------------------------------------

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# LANES = 2 builds into $(BUILD)/synth, other values beside it. Revision A1
# sets RTL_DIR to its patched copy, SYNTH_DIR to its own folder and
# CARRY_GATE to nand2, the one cell expected in each rounding carry.
SYNTH_DIR     := $(BUILD)/synth$(if $(filter-out 2,$(LANES)),_lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/rscp.v
# SYNTH_SDC is the functional SDC that synthesis times against: A0's,
# or a speed grade's own, which sources A0's clock and port files.
SYNTH_SDC     ?= constraints/rscp_func.sdc
SYNTH_INPUTS  := $(sort $(wildcard $(RTL_DIR)/*.v) $(wildcard constraints/*.sdc) $(SYNTH_SDC)) tools/synth.tcl

# The stamp holds the hashes of every input and is rewritten only when one
# of them changes, so an edit that leaves the content alone rebuilds nothing.
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "LANES $(LANES) CARRY_GATE $(CARRY_GATE)"; $(SYNTH) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_DIR=$(RTL_DIR) CARRY_GATE=$(CARRY_GATE) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# The same synthesis with its cells grouped into the RTL's modules, for the
# cell counts by unit. SIZE_OPTIONS passes options to the synthesis command.
SIZE_OUT ?= $(BUILD)/size

$(SIZE_OUT)/rscp_units_flat.v: $(SYNTH_INPUTS) tools/synth_units.tcl
	@mkdir -p $(@D)
	LANES=$(LANES) SIZE_DIR=$(SIZE_OUT) RTL_DIR=$(RTL_DIR) SYNTH_THREADS=$(THREADS) SIZE_OPTIONS="$(SIZE_OPTIONS)" \
	    $(SYNTH) tools/synth_units.tcl > $(SIZE_OUT)/synth_units.log 2>&1 || { tail -20 $(SIZE_OUT)/synth_units.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SIZE_OUT)/synth_units.log

synth-units: $(SIZE_OUT)/rscp_units_flat.v

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs are taken off the reference and off a copy of the netlist, since
# the RTL ties them low.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR     ?= $(BUILD)/eq

eq: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top rscp -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(sort $(wildcard $(RTL_DIR)/*.v)) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's{(module\s+rscp\s*\()([^)]*)\)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ")"}e; s/\boutput\s+\[8:0\]\s+scan_out\s*;/wire [8:0] scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	libs=$$(printf "'%s', " $(SYNTH_LIBS)); sed -e "s|@LIBERTY@|$${libs%, }|" tools/eq_job.yaml.in > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; exit $$status

.PHONY: synth synth-units eq FORCE
FORCE:
