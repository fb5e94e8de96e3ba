# ------------------------------------------------------------------
# eco.mk : revision A1 sources, bench and synthesis
# ------------------------------------------------------------------

A1_DIR     := $(BUILD)/a1
A1_SRC     := $(A1_DIR)/src
A1_PATCHES := $(sort $(wildcard eco/*.patch))
A1_NEW     := $(sort $(shell find eco/new -type f 2>/dev/null))
A1_FROZEN  := $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' -not -name '*.pyc'))

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# The copy is rebuilt only when the content of a frozen file, a patch, an
# A1-only file or this include changes. Both stamps and the scratch copy
# stay inside the copy's own folder.
A1_NEXT := $(A1_SRC)/.next

$(A1_SRC)/.inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly (no fuzz), or the copy is discarded and the
# build stops. A1-only files must not shadow a frozen file.
$(A1_SRC)/src.sha: $(A1_SRC)/.inputs.sha
	@find $(A1_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha -exec rm -rf {} +
	@mkdir -p $(A1_NEXT)
	@cp -r rtl model tb tests $(A1_NEXT)/
	@for patch in $(A1_PATCHES); do \
	    echo "a1-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(A1_NEXT) < $$patch \
	        || { echo "a1-src: $$patch does not apply to the frozen sources" >&2; rm -rf $(A1_NEXT); exit 1; }; \
	done
	@for file in $(patsubst eco/new/%,%,$(A1_NEW)); do \
	    if [ -e $(A1_NEXT)/$$file ]; then \
	        echo "a1-src: eco/new/$$file would replace a frozen file" >&2; rm -rf $(A1_NEXT); exit 1; \
	    fi; \
	    mkdir -p $$(dirname $(A1_NEXT)/$$file) && cp eco/new/$$file $(A1_NEXT)/$$file; \
	done
	@mv $(A1_NEXT)/* $(A1_SRC)/ && rmdir $(A1_NEXT)
	@cp $< $@

a1-src: $(A1_SRC)/src.sha

# Rewrite the patches from an edited copy. The copy is rebuilt whenever an
# input changes, so edits are made and turned into patches in one sitting.
# The A1 cases are written by the patched generator.
A1_EDIT ?= $(A1_SRC)

a1-cases:
	cd $(A1_EDIT) && python3 model/gen_cases.py

a1-patches:
	python3 eco/make_patches.py $(A1_EDIT)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The netlist of the patched RTL, with one NAND2 in each rounding carry.
A1_SYNTH := $(A1_DIR)/synth

a1-synth: a1-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(A1_SRC)/rtl SYNTH_DIR=$(A1_SYNTH) CARRY_GATE=nand2 THREADS=4

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# The A1 model tests and testbench runs on the copy, and the A0 runs on the
# frozen RTL.
A1_BENCH := $(A1_DIR)/bench

a1-model-test: a1-src
	cd $(A1_SRC) && python3 -m pytest -q -p no:cacheprovider model

a1-sim: a1-src
	SIM="$(SIM)" python3 eco/run_bench.py --design eco/design_a1.json --out $(A1_BENCH)

a1-bench: a1-model-test a1-sim bench-signoff

.PHONY: a1-src a1-cases a1-patches a1-synth a1-model-test a1-sim a1-bench
