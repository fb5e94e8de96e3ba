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
# of an input changes; B0's copy is read, never written.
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
# recorded in every cycle, from which the stalls of L4's runs are counted
# for the specification's cycle table.
l4-stalls: a1-src
	SIM="$(SIM)" python3 l4/receiver_stalls.py --design eco/design_a1.json --out $(L4_DIR)/derive

.PHONY: l4-src l4-synth l4-stalls
