#!/bin/sh
# ------------------------------------------------------------------
# sram_edges.sh : core resets between edges, SRAM input check
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

rtl=${1:?usage: bench/sram_edges.sh RTL_FOLDER OUTPUT_FOLDER [LANES]}
out=${2:?usage: bench/sram_edges.sh RTL_FOLDER OUTPUT_FOLDER [LANES]}
lanes=${3:-2}
limit=${SRAM_EDGES_TIMEOUT:-3600}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

ls "$rtl"/rscp.v "$rtl"/rscp_sram_1p_256x48.v "$rtl"/rscp_sram_2p_256x32.v > /dev/null \
    || { echo "sram-edges: FAIL, no RTL in $rtl"; exit 1; }
{
    echo "+define+FUNCTIONAL"
    echo "bench/sram_edges.sv"
    echo "tb/rscp_ahb_master.sv"
    echo "bench/sram_edges_tb.sv"
    ls "$rtl"/*.v
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        test -f "$kit/$model" || { echo "sram-edges: FAIL, missing $kit/$model"; exit 1; }
        echo "$kit/$model"
    done
} > "$out/files.f" || exit 1

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

log=$out/sram_edges.log
echo "sram-edges: RTL of $rtl, LANES $lanes, log $log"
start=$(date +%s)
status=0
timeout "$limit" tools/sim_run.sh "$out/files.f" sram_edges_tb "$log" -G "LANES=$lanes" || status=$?
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# The run passes only if the simulator ends cleanly, every wrapper
# reported, and the bench found neither a failed check nor an input that
# changed between clock edges.
wrappers=$(grep -c "^sram edges [^ ]*: [0-9]* edges" "$log" 2>/dev/null)
wrappers=${wrappers:-0}
summary=$(grep "^sram edges: " "$log" 2>/dev/null)
if [ "$status" -eq 0 ] && grep -qx "SRAM EDGES PASS" "$log" && ! grep -q "SRAM EDGES FAIL" "$log" \
    && [ "$wrappers" -eq $((8 + 2 * lanes)) ] && echo "$summary" | grep -q " 0 between clock edges$"; then
    echo "sram-edges: pass in $seconds s (${summary#sram edges: })"
    exit 0
fi
[ "$status" -eq 124 ] && echo "sram-edges: simulator stopped after $limit s"
echo "sram-edges: FAIL (exit $status, $wrappers wrapper summaries, $seconds s), see $log"
[ -n "$summary" ] && echo "    ${summary#sram edges: }"
grep -m 12 "between clock edges at\|SRAM EDGES FAIL" "$log"
exit 1
