# ------------------------------------------------------------------
# records.mk : floorplan picture and power table of a layout
# ------------------------------------------------------------------

# Neither target rebuilds its layout. Each reads the folder it is given as
# it stands, so a released layout or B0's is drawn or tabled alike.
RECORDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Floorplan picture: macros, keep-out, cell density and pins by group.
PICTURE_FLOW  ?= $(BUILD)/flow
PICTURE_OUT   ?= runs/rscp_a0.png
PICTURE_TITLE ?= rscp A0, release 1.0

floorplan-picture:
	$(RECORDS_PYTHON) flow/floorplan_picture.py --flow $(PICTURE_FLOW) --out $(PICTURE_OUT) --title "$(PICTURE_TITLE)"

.PHONY: floorplan-picture

# Power by class and unit from a sign-off run's power check and its
# layout's final DEF. Setting POWER_COMPARE_SIGNOFF and POWER_COMPARE_DEF
# puts a second layout beside the first in every table.
POWER_LABEL    ?= A0
POWER_SIGNOFF  ?= $(BUILD)/signoff/rscp
POWER_DEF      ?= $(BUILD)/flow/final.def
POWER_SOURCE   ?= the sign-off run in $(POWER_SIGNOFF)
POWER_OUT      ?= runs/power_a0.rst

POWER_COMPARE_LABEL   ?= B0
POWER_COMPARE_SIGNOFF ?=
POWER_COMPARE_DEF     ?=
POWER_COMPARE_SOURCE  ?= the sign-off run in $(POWER_COMPARE_SIGNOFF)

power-table:
	python3 flow/power_table.py --layout $(POWER_LABEL) $(POWER_SIGNOFF) $(POWER_DEF) --source "$(POWER_SOURCE)" \
	    $(if $(POWER_COMPARE_SIGNOFF),--compare --layout $(POWER_COMPARE_LABEL) $(POWER_COMPARE_SIGNOFF) $(POWER_COMPARE_DEF) --source "$(POWER_COMPARE_SOURCE)") \
	    --out $(POWER_OUT)

.PHONY: power-table

# Sign-off figures of A0 and B0 side by side: slack per mode and corner,
# insertion delay and skew per clock, cells, utilization and power.
COMPARE_A0_SOURCE ?= signoff run signoff/rscp.toml
COMPARE_B0_SOURCE ?= signoff run signoff/rscp_b0.toml
COMPARE_OUT       ?= runs/b0_compare.rst

compare-signoff:
	python3 flow/compare_signoff.py --run A0 $(BUILD)/signoff/rscp/report.json "$(COMPARE_A0_SOURCE)" \
	    --run B0 $(BUILD)/b0/signoff/rscp_b0/report.json "$(COMPARE_B0_SOURCE)" --out $(COMPARE_OUT)

.PHONY: compare-signoff
