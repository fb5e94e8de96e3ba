#!/bin/sh
# ------------------------------------------------------------------
# scan_flush.sh : simulator call of the scan flush check
# ------------------------------------------------------------------

set -u

files=$1
log=$2
shift 2

# The netlist runs from X on the kit's cell models without their timing,
# so the shift is checked in zero delay.
poppy sim -f "$files" --top scan_flush_tb --timescale 1ns/1ps --seed 1 \
    --threads 4 --build-threads 4 -nospecify "$@" > "$log" 2>&1
