#!/bin/sh
# ------------------------------------------------------------------
# sim_run.sh : simulator call of one testbench run
# ------------------------------------------------------------------

set -u

files=$1
top=$2
log=$3
shift 3

# The RTL runs without delays, so the kit models' paths and timing checks
# are off. The cache keeps the build beside the log between runs.
${SIM:-poppy} sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 \
    --threads 2 --build-threads 4 --cache "$(dirname "$log")/cache" -nospecify "$@" > "$log" 2>&1
