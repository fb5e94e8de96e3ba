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
# A1-only file or this include changes.
$(A1_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_FROZEN) $(A1_PATCHES) $(A1_NEW) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly (no fuzz), or the copy is discarded and the
# build stops. A1-only files must not shadow a frozen file.
$(A1_SRC)/src.sha: $(A1_DIR)/src.sha
	@rm -rf $(A1_SRC) $(A1_SRC).new
	@mkdir -p $(A1_SRC).new
	@cp -r rtl model tb tests $(A1_SRC).new/
	@for patch in $(A1_PATCHES); do \
	    echo "a1-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(A1_SRC).new < $$patch \
	        || { echo "a1-src: $$patch does not apply to the frozen sources" >&2; rm -rf $(A1_SRC).new; exit 1; }; \
	done
	@for file in $(patsubst eco/new/%,%,$(A1_NEW)); do \
	    if [ -e $(A1_SRC).new/$$file ]; then \
	        echo "a1-src: eco/new/$$file would replace a frozen file" >&2; rm -rf $(A1_SRC).new; exit 1; \
	    fi; \
	    mkdir -p $$(dirname $(A1_SRC).new/$$file) && cp eco/new/$$file $(A1_SRC).new/$$file; \
	done
	@mv $(A1_SRC).new $(A1_SRC)
	@cp $< $@

a1-src: $(A1_SRC)/src.sha

# Rewrite the patches after editing the copy. Only the frozen folders'
# files are compared.
a1-patches:
	python3 eco/make_patches.py $(A1_SRC)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The netlist of the patched RTL, with one NAND2 in each rounding carry.
A1_SYNTH := $(A1_DIR)/synth

a1-synth: a1-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(A1_SRC)/rtl SYNTH_DIR=$(A1_SYNTH) CARRY_GATE=nand2 THREADS=4

.PHONY: a1-src a1-patches a1-synth
