#!/bin/sh
# ------------------------------------------------------------------
# ahb_reset_edge.sh : AHB reset on the request edge, one run
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

out=${1:-build/ahb_reset_edge/a0}

# RTL_DIR may name a revision's patched copy, PROBES another copy of the
# bound assertions.
rtl=${RTL_DIR:-rtl}
probes=${PROBES:-tb/rscp_probes.sv}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/sim.log"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

# The RTL of the four-state check's list, from the chosen folder, and the
# kit's own SRAM and cell models where they lie.
{
    echo "+define+FUNCTIONAL"
    echo "bench/ahb_reset_edge_tb.sv"
    echo "tb/rscp_ahb_master.sv"
    echo "$probes"
    sed -n "s#^rtl/#$rtl/#p" tb/xcheck.f
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        echo "$kit/$model"
    done
} > "$out/files.f"

missing=0
for file in $(grep -v '^+' "$out/files.f"); do
    test -f "$file" || { echo "ahb-reset-edge: missing $file"; missing=1; }
done
if [ "$missing" -ne 0 ]; then
    echo "ahb-reset-edge: FAIL, files missing"
    exit 1
fi

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# A run passes only if the simulator ends cleanly within the time limit,
# the bench prints its pass line and no assertion or bench check failed.
status=0
timeout 900 tools/sim_run.sh "$out/files.f" ahb_reset_edge_tb "$out/sim.log" || status=$?
if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$out/sim.log" \
    && ! grep -q "BENCH FAIL\|ERROR\|Error" "$out/sim.log"; then
    echo "ahb-reset-edge $rtl with $probes: pass"
    grep "ahb_reset_edge: " "$out/sim.log" | sed 's/^ */    /'
    exit 0
fi
echo "ahb-reset-edge $rtl with $probes: FAIL (exit $status), see $out/sim.log"
grep -m 5 "BENCH FAIL\|ERROR\|Error\|error" "$out/sim.log" || true
exit 1
