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

# Power by class and unit of L4's layout against the two released before
# it, for the clock tree's record. Each reference folder is the power
# check of sign-off alone, run in a clean clone of the release commit after
# make l4-final l4-gds and make a1-src (the bench reads A1's cases).
L4_RELEASE13_SIGNOFF ?=
L4_RELEASE13_SOURCE  ?= the power check of L4's sign-off (signoff run signoff/rscp_l4.toml --only power) at commit 885343e of release 1.3, on the layout of ce8c37b rebuilt by make l4-final
L4_RELEASE14_SIGNOFF ?=
L4_RELEASE14_SOURCE  ?= the power check of L4's sign-off (signoff run signoff/rscp_l4.toml --only power) at commit bb5d7a7 of release 1.4, on the layout of e9e4663 rebuilt by make l4-final
L4_CLOCK_POWER_OUT   ?= runs/power_l4_clock.rst

l4-power-clock:
	@test -n "$(L4_RELEASE13_SIGNOFF)" || { echo "l4-power-clock: set L4_RELEASE13_SIGNOFF to release 1.3's sign-off folder" >&2; exit 1; }
	@test -n "$(L4_RELEASE14_SIGNOFF)" || { echo "l4-power-clock: set L4_RELEASE14_SIGNOFF to release 1.4's sign-off folder" >&2; exit 1; }
	$(RECORDS_PYTHON) flow/l4/power_table.py \
	    --layout "L4 1.3" $(L4_RELEASE13_SIGNOFF) $(L4_RELEASE13_SIGNOFF)/layout/final.def --source "$(L4_RELEASE13_SOURCE)" \
	    --layout "L4 1.4" $(L4_RELEASE14_SIGNOFF) $(L4_RELEASE14_SIGNOFF)/layout/final.def --source "$(L4_RELEASE14_SOURCE)" \
	    --layout L4 $(L4_TABLE_SIGNOFF) $(L4_TABLE_SIGNOFF)/layout/final.def --source "$(L4_TABLE_SOURCE)" \
	    --compare --make-target l4-power-clock --out $(L4_CLOCK_POWER_OUT)

.PHONY: l4-power-clock
