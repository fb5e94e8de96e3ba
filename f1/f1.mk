# ------------------------------------------------------------------
# f1.mk : speed grade F1 sources, synthesis and bench
# ------------------------------------------------------------------

F1_DIR     := $(BUILD)/f1
F1_SRC     := $(F1_DIR)/src
F1_BASE    := $(F1_SRC)/.base
F1_PATCHES := $(sort $(wildcard f1/*.patch))
F1_NEXT    := $(F1_SRC)/.next
F1_SDC     := constraints/f1/rscp_f1_func.sdc
F1_SYNTH_SDC := constraints/f1/rscp_f1_synth.sdc
F1_DESIGN  := f1/design_f1.json
F1_CONFIG  := signoff/rscp_f1.toml

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# Revision B0's copy, then F1's patches in the order of their names, each
# called for by a report of F1. B0's copy is kept in .base, which F1's
# patches are written against. The copy is rebuilt only when the content
# of an input changes. B0's copy is read, never written.
$(F1_SRC)/.inputs.sha: b0-src FORCE
	@mkdir -p $(@D)
	@{ cat $(B0_SRC)/src.sha; sha256sum $(F1_PATCHES) f1/f1.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly (no fuzz), or the copy is discarded and the
# build stops.
$(F1_SRC)/src.sha: $(F1_SRC)/.inputs.sha
	@find $(F1_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha -exec rm -rf {} +
	@mkdir -p $(F1_NEXT)
	@cp -r $(B0_SRC)/rtl $(B0_SRC)/model $(B0_SRC)/tb $(B0_SRC)/tests $(F1_NEXT)/
	@cp -r $(F1_NEXT) $(F1_BASE)
	@for patch in $(F1_PATCHES); do \
	    echo "f1-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(F1_NEXT) < $$patch \
	        || { echo "f1-src: $$patch does not apply to B0's sources" >&2; rm -rf $(F1_NEXT) $(F1_BASE); exit 1; }; \
	done
	@mv $(F1_NEXT)/* $(F1_SRC)/ && rmdir $(F1_NEXT)
	@cp $< $@

f1-src: $(F1_SRC)/src.sha

# An editable copy of F1's sources; make_patches.py writes one patch per
# changed file against .base.
F1_EDIT ?= $(F1_DIR)/scratch/edit

f1-edit: f1-src
	rm -rf $(F1_EDIT) && mkdir -p $(F1_EDIT)
	cp -r $(F1_SRC)/rtl $(F1_SRC)/model $(F1_SRC)/tb $(F1_SRC)/tests $(F1_EDIT)/

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The netlist of F1's RTL, timed against F1's functional constraints with
# the port paths' 0.5 ns in hand (rscp_f1_synth.sdc), with A1's NAND2 in
# each rounding carry.
F1_SYNTH := $(F1_DIR)/synth

f1-synth: f1-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(F1_SRC)/rtl SYNTH_DIR=$(F1_SYNTH) SYNTH_SDC=$(F1_SYNTH_SDC) \
	    CARRY_GATE=nand2 THREADS=4

ifneq ($(SYNTH_DIR),$(F1_SYNTH))
$(F1_SYNTH)/rscp.v: f1-synth ;
endif

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# A1's testbench reads its cases from A1's copy, so that copy must be
# current and its cases equal to F1's. It is read, never rebuilt, here.
F1_BENCH  := $(F1_DIR)/bench
F1_A1_REF := $(F1_BENCH)/a1
F1_JOBS   ?= 8

f1-a1-copy: f1-src
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) eco/eco.mk | cmp -s - $(A1_SRC)/src.sha \
	    || { echo "f1-bench: $(A1_SRC) is missing or out of date, run make a1-src" >&2; exit 1; }
	@diff -r -q $(A1_SRC)/tests/cases $(F1_SRC)/tests/cases \
	    || { echo "f1-bench: the cases of A1's copy differ from F1's" >&2; exit 1; }

f1-model-test: f1-src
	cd $(F1_SRC) && python3 -m pytest -q -p no:cacheprovider model

# A1's runs are repeated into a folder of F1's own whenever A1's copy
# changes.
f1-a1-reference: f1-a1-copy
	@if ! cmp -s $(A1_SRC)/src.sha $(F1_A1_REF)/src.sha; then \
	    rm -f $(F1_A1_REF)/src.sha; \
	    SIM="$(SIM)" python3 eco/run_bench.py --design eco/design_a1.json --out $(F1_A1_REF) && \
	    cp $(A1_SRC)/src.sha $(F1_A1_REF)/src.sha; \
	fi

# F1's runs at F1's core period, as sign-off runs them
f1-sim: f1-a1-copy
	SIM="$(SIM)" python3 eco/run_bench.py --design $(F1_DESIGN) --at-design-period --out $(F1_BENCH)

# Every line of every run equal to A1's but for its time and the clock
# line, and the cycle counts equal to the table of the specification's
# section 16.3
f1-compare: f1-a1-reference f1-sim
	python3 f1/compare_bench.py --design $(F1_DESIGN) --spec doc/specification.rst \
	    --reference $(F1_A1_REF) --runs $(F1_BENCH)

f1-signoff-function: f1-a1-copy
	$(SIGNOFF) run $(F1_CONFIG) -j $(F1_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(F1_DIR)/signoff/function

f1-bench: f1-model-test f1-compare f1-signoff-function

# The test command's part: the comparison and the bench figures against the
# limits, without coverage and mutants, which f1-bench runs.
f1-bench-ci: f1-model-test f1-compare
	$(SIGNOFF) run $(F1_CONFIG) -j $(F1_JOBS) --only lock,design,bench --out $(F1_DIR)/signoff/bench

# ------------------------------------------------------------------
# Four-state and gate checks
# ------------------------------------------------------------------

# No control output unknown after either reset, and every macro pin known,
# in four-state simulation of F1's RTL (B0's check on F1's copy).
f1-xcheck: f1-a1-copy
	b0/xcheck.sh $(F1_SRC) $(F1_BENCH)/xcheck

# Each of B0's clock-gate enable nets held at 1 in a copy must fail a short
# run on its own closed-gate assertion.
f1-gate-open: f1-a1-copy
	SIM="$(SIM)" python3 b0/gate_open.py --design $(F1_DESIGN) --source $(F1_SRC) \
	    --out $(F1_DIR)/scratch/gate_open

.PHONY: f1-src f1-edit f1-synth f1-a1-copy f1-model-test f1-a1-reference f1-sim f1-compare
.PHONY: f1-signoff-function f1-bench f1-bench-ci f1-xcheck f1-gate-open
