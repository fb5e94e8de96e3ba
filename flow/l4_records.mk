# ------------------------------------------------------------------
# l4_records.mk : power table and sign-off figures, B0 against L4
# ------------------------------------------------------------------

# Neither target rebuilds a layout or reruns a bench. Each reads the
# sign-off folders and the testbench logs as they stand, and fails when
# one is missing. B0's folder is its recorded sign-off, whose layout
# release 1.2 holds.
L4_TABLE_SIGNOFF ?= $(BUILD)/l4/signoff/rscp_l4
L4_TABLE_SOURCE  ?= the sign-off run of L4 (signoff run signoff/rscp_l4.toml --record)
L4_TABLE_NOTE    ?=
L4_TABLE_BENCH   ?= $(BUILD)/l4/bench
B0_TABLE_SIGNOFF ?= $(BUILD)/b0/signoff/rscp_b0
B0_TABLE_SOURCE  ?= the sign-off run of B0 (signoff run signoff/rscp_b0.toml --record at 9c39800, the layout of release 1.2)
B0_TABLE_BENCH   ?= $(BUILD)/b0/bench

# Power by class and unit. Each layout's DEF is the one that its sign-off
# exported, which must be the DEF that the run's report names.
L4_POWER_OUT ?= runs/power_l4.rst

l4-power-table:
	$(RECORDS_PYTHON) flow/l4/power_table.py \
	    --layout B0 $(B0_TABLE_SIGNOFF) $(B0_TABLE_SIGNOFF)/layout/final.def --source "$(B0_TABLE_SOURCE)" --compare \
	    --layout L4 $(L4_TABLE_SIGNOFF) $(L4_TABLE_SIGNOFF)/layout/final.def --source "$(L4_TABLE_SOURCE)" \
	    --note "$(L4_TABLE_NOTE)" --out $(L4_POWER_OUT)

# Slack per mode and corner, insertion delay and skew per clock, cells,
# utilization, power, IR drop, and the set cycles of every testbench run
# from the simulator's logs of make b0-sim and make l4-sim.
L4_COMPARE_OUT ?= runs/l4_compare.rst

l4-compare-signoff:
	python3 flow/l4/compare_signoff.py \
	    --run B0 $(B0_TABLE_SIGNOFF) "$(B0_TABLE_SOURCE)" $(B0_TABLE_BENCH) --bench-source "make b0-sim" \
	    --run L4 $(L4_TABLE_SIGNOFF) "$(L4_TABLE_SOURCE)" $(L4_TABLE_BENCH) --bench-source "make l4-sim" \
	    --note "$(L4_TABLE_NOTE)" --out $(L4_COMPARE_OUT)

.PHONY: l4-power-table l4-compare-signoff

# Power by class and unit of L4's layout against the one of release 1.3,
# for the clock tree's record. Release 1.3's sign-off folder comes from a
# clean build of its commit (make signoff), given as L4_RELEASE_SIGNOFF.
L4_RELEASE_SIGNOFF ?=
L4_RELEASE_SOURCE  ?= the sign-off run of L4 in the clean make signoff of release 1.3 (commit 885343e, layout of ce8c37b)
L4_CLOCK_POWER_OUT ?= runs/power_l4_clock.rst

l4-power-clock:
	@test -n "$(L4_RELEASE_SIGNOFF)" || { echo "l4-power-clock: set L4_RELEASE_SIGNOFF to release 1.3's sign-off folder" >&2; exit 1; }
	$(RECORDS_PYTHON) flow/l4/power_table.py \
	    --layout "L4 1.3" $(L4_RELEASE_SIGNOFF) $(L4_RELEASE_SIGNOFF)/layout/final.def --source "$(L4_RELEASE_SOURCE)" --compare \
	    --layout L4 $(L4_TABLE_SIGNOFF) $(L4_TABLE_SIGNOFF)/layout/final.def --source "$(L4_TABLE_SOURCE)" \
	    --make-target l4-power-clock --out $(L4_CLOCK_POWER_OUT)

.PHONY: l4-power-clock
