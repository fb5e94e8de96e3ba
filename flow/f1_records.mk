# ------------------------------------------------------------------
# f1_records.mk : power table and sign-off figures, B0 against F1
# ------------------------------------------------------------------

# Neither target rebuilds a layout or reruns a bench. Each reads the
# sign-off folders and the testbench logs as they stand, and fails when
# one is missing. B0's folder is a sign-off run of B0's layout, which
# release 1.2 holds and every later release rebuilds equal.
F1_TABLE_SIGNOFF    ?= $(BUILD)/f1/signoff/rscp_f1
F1_TABLE_SOURCE     ?= the recorded sign-off run of F1's second layout (signoff run signoff/rscp_f1.toml --record at 3abd743, make f1-signoff-command)
F1_TABLE_NOTE       ?=
F1_TABLE_BENCH      ?= $(BUILD)/f1/bench
F1_B0_SIGNOFF       ?= $(BUILD)/b0/signoff/rscp_b0
F1_B0_SOURCE        ?= a sign-off run of B0 (signoff run signoff/rscp_b0.toml, make b0-signoff-command) on B0's layout rebuilt from its sources, equal to that of release 1.2 and its recorded sign-off at 9c39800
F1_B0_BENCH         ?= $(BUILD)/b0/bench

# F1's first layout (release 1.6) stands beside the second in both
# tables. Its sign-off folder was kept when the second layout's sign-off
# took build/f1/signoff. An empty F1_FIRST_SIGNOFF gives B0 and F1 alone.
F1_FIRST_SIGNOFF    ?= $(BUILD)/f1/signoff_first_a7b23b1
F1_FIRST_SOURCE     ?= the recorded sign-off of F1's first layout at a7b23b1, release 1.6
F1_FIRST_LABEL      ?= F1 first
F1_TABLE_LABEL      ?= $(if $(F1_FIRST_SIGNOFF),F1 second,F1)

# Power by class and unit at the workload. Each layout's DEF is the one
# that its sign-off exported.
F1_POWER_OUT ?= runs/power_f1.rst

# F1's own reading adds the second layout's port and branch buffers to
# L4's classes and, with the first layout, gives B0's classes scaled to
# F1's clock and the energy per cycle of each layout.
f1-power-table:
	$(RECORDS_PYTHON) flow/f1/power_table.py \
	    --layout B0 $(F1_B0_SIGNOFF) $(F1_B0_SIGNOFF)/layout/final.def --source "$(F1_B0_SOURCE)" --compare \
	    $(if $(F1_FIRST_SIGNOFF),--layout "$(F1_FIRST_LABEL)" $(F1_FIRST_SIGNOFF) $(F1_FIRST_SIGNOFF)/layout/final.def --source "$(F1_FIRST_SOURCE)") \
	    --layout "$(F1_TABLE_LABEL)" $(F1_TABLE_SIGNOFF) $(F1_TABLE_SIGNOFF)/layout/final.def --source "$(F1_TABLE_SOURCE)" \
	    --make-target f1-power-table --note "$(F1_TABLE_NOTE)" --out $(F1_POWER_OUT)

# Slack per mode and corner, insertion delay and skew per clock, cells,
# utilization, power, IR drop, and the set cycles of every testbench run
# from the simulator's logs of make b0-sim and make f1-sim. Both F1
# layouts have the RTL of release 1.6, so they share F1's bench logs.
F1_COMPARE_OUT ?= runs/f1_compare.rst

f1-compare-signoff:
	python3 flow/f1/compare_signoff.py \
	    --run B0 $(F1_B0_SIGNOFF) "$(F1_B0_SOURCE)" $(F1_B0_BENCH) --bench-source "make b0-sim" \
	    $(if $(F1_FIRST_SIGNOFF),--run "$(F1_FIRST_LABEL)" $(F1_FIRST_SIGNOFF) "$(F1_FIRST_SOURCE)" $(F1_TABLE_BENCH) --bench-source "make f1-sim") \
	    --run "$(F1_TABLE_LABEL)" $(F1_TABLE_SIGNOFF) "$(F1_TABLE_SOURCE)" $(F1_TABLE_BENCH) --bench-source "make f1-sim" \
	    --note "$(F1_TABLE_NOTE)" --out $(F1_COMPARE_OUT)

.PHONY: f1-power-table f1-compare-signoff

# Picture of the routed layout for the run records
F1_PICTURE_TITLE ?= rscp F1, 163.84 MHz

f1-picture: $(F1_FLOW)/final.odb
	$(RECORDS_PYTHON) flow/l4/picture.py --def $(F1_FLOW)/final.def --out runs/rscp_f1.png --title "$(F1_PICTURE_TITLE)"

.PHONY: f1-picture
