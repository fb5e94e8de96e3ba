#!/bin/sh
# ------------------------------------------------------------------
# run_xcheck.sh : four-state check of the control outputs after reset
# ------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}

# RTL may name another folder, such as a deliberately broken copy.
rtl=${RTL:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

# The kit's own SRAM and cell models are used where they lie.
{
    sed "s#^rtl/#$rtl/#" tb/xcheck.f
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        test -f "$kit/$model" || { echo "xcheck: missing $kit/$model"; exit 1; }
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
        echo "xcheck $test: pass ($(echo "$summary" | sed 's/.*four-state check: //'))"
    else
        echo "xcheck $test: FAIL (exit $status), see $log"
        grep -m 5 "BENCH FAIL\|ERROR\|Error" "$log" || true
        failed=1
    fi
done
exit $failed
