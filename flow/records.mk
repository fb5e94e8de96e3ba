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
