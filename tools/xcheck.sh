#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh : simulator call of the four-state check
# ------------------------------------------------------------------

set -u

files=$1
log=$2
shift 2

# The kit models' paths and timing checks are off, since the RTL runs
# without delays.
poppy sim -f "$files" --top rscp_tb --timescale 1ns/1ps --seed 1 \
    --threads 4 --build-threads 4 -nospecify "$@" > "$log" 2>&1
