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

.PHONY: b0-src b0-edit b0-patches b0-synth
