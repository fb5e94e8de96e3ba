# ------------------------------------------------------------------
# l4.mk : derivative L4 sources, synthesis and bench
# ------------------------------------------------------------------

L4_DIR     := $(BUILD)/l4
L4_SRC     := $(L4_DIR)/src
L4_BASE    := $(L4_SRC)/.base
L4_PATCHES := $(sort $(wildcard l4/*.patch))
L4_NEXT    := $(L4_SRC)/.next

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# Revision B0's copy, then L4's patches in the order of their names: first
# 00_lanes.patch, which sets the default of LANES to 4, then the patches
# that a report of L4 calls for. B0's copy is kept in .base, which L4's
# patches are written against. The copy is rebuilt only when the content
# of an input changes. B0's copy is read, never written.
$(L4_SRC)/.inputs.sha: b0-src FORCE
	@mkdir -p $(@D)
	@{ cat $(B0_SRC)/src.sha; sha256sum $(L4_PATCHES) l4/l4.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly (no fuzz), or the copy is discarded and the
# build stops.
$(L4_SRC)/src.sha: $(L4_SRC)/.inputs.sha
	@find $(L4_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha -exec rm -rf {} +
	@mkdir -p $(L4_NEXT)
	@cp -r $(B0_SRC)/rtl $(B0_SRC)/model $(B0_SRC)/tb $(B0_SRC)/tests $(L4_NEXT)/
	@cp -r $(L4_NEXT) $(L4_BASE)
	@for patch in $(L4_PATCHES); do \
	    echo "l4-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(L4_NEXT) < $$patch \
	        || { echo "l4-src: $$patch does not apply to B0's sources" >&2; rm -rf $(L4_NEXT) $(L4_BASE); exit 1; }; \
	done
	@mv $(L4_NEXT)/* $(L4_SRC)/ && rmdir $(L4_NEXT)
	@cp $< $@

l4-src: $(L4_SRC)/src.sha

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The netlist of L4's RTL at four lanes, with A1's NAND2 in each rounding
# carry, set beside the counts of A0, A1 and B0.
L4_SYNTH := $(L4_DIR)/synth

l4-synth: l4-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(L4_SRC)/rtl SYNTH_DIR=$(L4_SYNTH) CARRY_GATE=nand2 LANES=4 THREADS=4

ifneq ($(SYNTH_DIR),$(L4_SYNTH))
$(L4_SYNTH)/rscp.v: l4-synth ;
endif

# ------------------------------------------------------------------
# Derived receiver stalls
# ------------------------------------------------------------------

# A1's spread, thresh and backpressure runs with the receiver's ready
# recorded in every cycle, from which the receiver stalls and bus cycles of
# L4's runs are counted for the specification's cycle table. The bus rule
# is checked on 97 backpressure runs with clk_fabric moved by +seed.
l4-stalls: a1-src
	SIM="$(SIM)" python3 l4/receiver_stalls.py --design eco/design_a1.json --out $(L4_DIR)/derive

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# A1's testbench reads its cases from A1's copy, so that copy must be
# current and its cases equal to L4's. It is read, never rebuilt, here.
L4_BENCH  := $(L4_DIR)/bench
L4_A1_REF := $(L4_BENCH)/a1
L4_JOBS   ?= 8

l4-a1-copy: l4-src
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) eco/eco.mk | cmp -s - $(A1_SRC)/src.sha \
	    || { echo "l4-bench: $(A1_SRC) is missing or out of date, run make a1-src" >&2; exit 1; }
	@diff -r -q $(A1_SRC)/tests/cases $(L4_SRC)/tests/cases \
	    || { echo "l4-bench: the cases of A1's copy differ from L4's" >&2; exit 1; }

l4-model-test: l4-src
	cd $(L4_SRC) && python3 -m pytest -q -p no:cacheprovider model

# A1's runs are repeated into a folder of L4's own whenever A1's copy
# changes.
l4-a1-reference: l4-a1-copy
	@if ! cmp -s $(A1_SRC)/src.sha $(L4_A1_REF)/src.sha; then \
	    rm -f $(L4_A1_REF)/src.sha; \
	    SIM="$(SIM)" python3 eco/run_bench.py --design eco/design_a1.json --out $(L4_A1_REF) && \
	    cp $(A1_SRC)/src.sha $(L4_A1_REF)/src.sha; \
	fi

l4-sim: l4-a1-copy
	SIM="$(SIM)" python3 eco/run_bench.py --design l4/design_l4.json --out $(L4_BENCH)

# Every line of every run equal to A1's but for its time, and the cycle
# counts equal to the table that the specification derives for four lanes
l4-compare: l4-a1-reference l4-sim
	python3 l4/compare_bench.py --design l4/design_l4.json --spec doc/specification.rst \
	    --reference $(L4_A1_REF) --runs $(L4_BENCH)

l4-signoff-function: l4-a1-copy
	$(SIGNOFF) run signoff/rscp_l4.toml -j $(L4_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(L4_DIR)/signoff/function

l4-bench: l4-model-test l4-compare l4-signoff-function

# The test command's part: the comparison and the bench figures against the
# limits, without coverage and mutants, which l4-bench runs.
l4-bench-ci: l4-model-test l4-compare
	$(SIGNOFF) run signoff/rscp_l4.toml -j $(L4_JOBS) --only lock,design,bench --out $(L4_DIR)/signoff/bench

# ------------------------------------------------------------------
# Four-state and gate checks
# ------------------------------------------------------------------

# No control output unknown after either reset, and every pin of the 16
# macros known, in four-state simulation of L4's RTL.
l4-xcheck: l4-a1-copy
	l4/xcheck.sh $(L4_SRC) $(L4_BENCH)/xcheck

# Each clock-gate enable net held at 1 in a copy must fail a short run on
# its own closed-gate assertion: B0's 15 nets, then the 11 of L4's power
# patches.
l4-gate-open: l4-a1-copy
	SIM="$(SIM)" python3 l4/gate_open.py --design l4/design_l4.json --source $(L4_SRC) \
	    --out $(L4_DIR)/scratch/gate_open

# Clocked core flops per cycle of the workload run, B0 against L4. B0's
# netlist is read as it stands and never rebuilt here.
l4-gate-duty: l4-synth l4-a1-copy
	SIM="$(SIM)" python3 l4/gate_duty.py --out $(L4_DIR)/scratch/duty

.PHONY: l4-src l4-synth l4-stalls l4-a1-copy l4-model-test l4-a1-reference l4-sim l4-compare
.PHONY: l4-signoff-function l4-bench l4-bench-ci l4-xcheck l4-gate-open l4-gate-duty
