#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh : four-state check of B0's copy after reset
# ------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

src=${1:-build/b0/src}
out=${2:-build/b0/bench/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

# The list of A0's check, with the testbench and RTL taken from the copy
test -f "$src/tb/xcheck.f" || { echo "b0-xcheck: $src/tb/xcheck.f missing, run make b0-src"; exit 1; }
{
    sed -e "s#^rtl/#$src/rtl/#" -e "s#^tb/#$src/tb/#" "$src/tb/xcheck.f"
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        test -f "$kit/$model" || { echo "b0-xcheck: missing $kit/$model"; exit 1; }
        echo "$kit/$model"
    done
} > "$out/files.f"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# A run passes only if the simulator ends cleanly, the bench passes and
# its summary shows checked cycles and no unknown control.
failed=0
for test in workload core_reset; do
    log=$out/$test.log
    status=0
    tools/xcheck.sh "$out/files.f" "$log" "+test=$test" +xcheck || status=$?
    summary=$(grep "four-state check:" "$log" || true)
    if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
        && echo "$summary" | grep -q " 0 and 0 with unknown controls" \
        && ! echo "$summary" | grep -q "check: 0 core\| 0 fabric cycles"; then
        echo "b0-xcheck $test: pass ($(echo "$summary" | sed 's/.*four-state check: //'))"
    else
        echo "b0-xcheck $test: FAIL (exit $status), see $log"
        grep -m 5 "BENCH FAIL\|ERROR\|Error" "$log" || true
        failed=1
    fi
done
exit $failed
