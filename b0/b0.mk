# ------------------------------------------------------------------
# b0.mk : revision B0 sources, synthesis and bench
# ------------------------------------------------------------------

B0_DIR     := $(BUILD)/b0
B0_SRC     := $(B0_DIR)/src
B0_BASE    := $(B0_SRC)/.base
B0_PATCHES := $(sort $(wildcard b0/*.patch))

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# A0's files, then A1's patches and files, then B0's patches. The A1 stage
# is kept in .base, which the B0 patches are written against. The copy is
# rebuilt only when the content of an input changes, and both stamps stay
# inside the copy's own folder.
B0_NEXT := $(B0_SRC)/.next

$(B0_SRC)/.inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) $(B0_PATCHES) b0/b0.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly (no fuzz), or the copy is discarded and the
# build stops.
$(B0_SRC)/src.sha: $(B0_SRC)/.inputs.sha
	@find $(B0_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha -exec rm -rf {} +
	@mkdir -p $(B0_NEXT)
	@cp -r rtl model tb tests $(B0_NEXT)/
	@for patch in $(A1_PATCHES); do \
	    echo "b0-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_NEXT) < $$patch \
	        || { echo "b0-src: $$patch does not apply to the frozen sources" >&2; rm -rf $(B0_NEXT); exit 1; }; \
	done
	@for file in $(patsubst eco/new/%,%,$(A1_NEW)); do \
	    if [ -e $(B0_NEXT)/$$file ]; then \
	        echo "b0-src: eco/new/$$file would replace a frozen file" >&2; rm -rf $(B0_NEXT); exit 1; \
	    fi; \
	    mkdir -p $$(dirname $(B0_NEXT)/$$file) && cp eco/new/$$file $(B0_NEXT)/$$file; \
	done
	@cp -r $(B0_NEXT) $(B0_BASE)
	@for patch in $(B0_PATCHES); do \
	    echo "b0-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_NEXT) < $$patch \
	        || { echo "b0-src: $$patch does not apply to the A1 sources" >&2; rm -rf $(B0_NEXT) $(B0_BASE); exit 1; }; \
	done
	@mv $(B0_NEXT)/* $(B0_SRC)/ && rmdir $(B0_NEXT)
	@cp $< $@

b0-src: $(B0_SRC)/src.sha

# Rewrite the B0 patches from an edited copy, one patch per changed file.
# The copy is rebuilt whenever an input changes, so edits are made and
# turned into patches in one sitting.
B0_EDIT ?= $(B0_DIR)/scratch/edit

b0-edit: b0-src
	rm -rf $(B0_EDIT) && mkdir -p $(B0_EDIT)
	cp -r $(B0_SRC)/rtl $(B0_SRC)/model $(B0_SRC)/tb $(B0_SRC)/tests $(B0_EDIT)/

b0-patches: b0-src
	python3 b0/make_patches.py --base $(B0_BASE) --out b0 $(B0_EDIT)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The netlist of B0's RTL, with A1's NAND2 in each rounding carry. The cell
# counts and areas are set beside those of A0 and A1.
B0_SYNTH := $(B0_DIR)/synth

b0-synth: b0-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(B0_SRC)/rtl SYNTH_DIR=$(B0_SYNTH) CARRY_GATE=nand2 THREADS=4
	python3 b0/synth_compare.py $(SYNTH_DIR)/summary.txt $(A1_SYNTH)/summary.txt $(B0_SYNTH)/summary.txt \
	    > $(B0_SYNTH)/compare.txt
	@cat $(B0_SYNTH)/compare.txt

# Rules that read the netlist as a file get it from the target above,
# except in the synthesis call that writes it.
ifneq ($(SYNTH_DIR),$(B0_SYNTH))
$(B0_SYNTH)/rscp.v: b0-synth ;
endif

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# A1's testbench reads its cases from A1's copy, so that copy must be
# current and its cases equal to B0's. It is read, never rebuilt, here.
B0_BENCH  := $(B0_DIR)/bench
B0_A1_REF := $(B0_BENCH)/a1

b0-a1-copy: b0-src
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) eco/eco.mk | cmp -s - $(A1_SRC)/src.sha \
	    || { echo "b0-bench: $(A1_SRC) is missing or out of date, run make a1-src" >&2; exit 1; }
	@diff -r -q $(A1_SRC)/tests/cases $(B0_SRC)/tests/cases \
	    || { echo "b0-bench: the cases of A1's copy differ from B0's" >&2; exit 1; }

b0-model-test: b0-src
	cd $(B0_SRC) && python3 -m pytest -q -p no:cacheprovider model

# A1's runs are repeated into a folder of B0's own whenever A1's copy
# changes, and B0's runs are held to them line by line.
b0-a1-reference: b0-a1-copy
	@if ! cmp -s $(A1_SRC)/src.sha $(B0_A1_REF)/src.sha; then \
	    rm -f $(B0_A1_REF)/src.sha; \
	    SIM="$(SIM)" python3 eco/run_bench.py --design eco/design_a1.json --out $(B0_A1_REF) && \
	    cp $(A1_SRC)/src.sha $(B0_A1_REF)/src.sha; \
	fi

b0-sim: b0-a1-copy
	SIM="$(SIM)" python3 eco/run_bench.py --design b0/design_b0.json --out $(B0_BENCH)

b0-compare: b0-a1-reference b0-sim
	python3 b0/compare_bench.py --design b0/design_b0.json --reference $(B0_A1_REF) --runs $(B0_BENCH)

b0-signoff-function: b0-a1-copy
	$(SIGNOFF) run signoff/rscp_b0.toml --only lock,design,bench,coverage,mutants --out $(B0_DIR)/signoff/function

b0-bench: b0-model-test b0-compare b0-signoff-function

# No control output unknown after either reset, in four-state simulation
# of B0's RTL with the copy's testbench.
b0-xcheck: b0-a1-copy
	b0/xcheck.sh $(B0_SRC) $(B0_BENCH)/xcheck

# Clocked core flops per cycle of the workload run, A1 against B0, from
# each netlist's clock pins and each gate's openings in simulation.
b0-gate-duty: b0-synth b0-a1-copy
	SIM="$(SIM)" python3 b0/gate_duty.py --out $(B0_DIR)/scratch/duty

# Each clock gate held open in a copy must fail a short run on its own
# closed-gate assertion.
b0-gate-open: b0-a1-copy
	SIM="$(SIM)" python3 b0/gate_open.py --design b0/design_b0.json --source $(B0_SRC) --out $(B0_DIR)/scratch/gate_open

.PHONY: b0-src b0-edit b0-patches b0-synth b0-a1-copy b0-model-test b0-a1-reference b0-sim b0-compare
.PHONY: b0-signoff-function b0-bench b0-xcheck b0-gate-duty b0-gate-open
