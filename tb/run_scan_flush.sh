#!/bin/sh
# ------------------------------------------------------------------
# run_scan_flush.sh : scan chain trace and flush of a netlist
# ------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

netlist=${1:?usage: tb/run_scan_flush.sh NETLIST [OUTPUT_FOLDER]}
out=${2:-build/scan_flush}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
test -f "$netlist" || { echo "scan flush: FAIL, no netlist $netlist"; exit 1; }

# ------------------------------------------------------------------
# Chains traced in the netlist
# ------------------------------------------------------------------

# A broken chain gets no traced length, and the simulation still runs so
# that its log shows how the break looks at the ports.
trace=0
python3 tb/scan_chains.py "$netlist" --table "$out/chains.tsv" --plusargs "$out/lengths.f" \
    > "$out/chains.log" 2>&1 || trace=$?
sed -n '1,/scan flops on chains/p' "$out/chains.log"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

{
    echo "+define+FUNCTIONAL"
    echo "tb/scan_flush_tb.sv"
    echo "$netlist"
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        test -f "$kit/$model" || { echo "scan flush: FAIL, missing $kit/$model"; exit 1; }
        echo "$kit/$model"
    done
} > "$out/files.f"

# ------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------

log=$out/scan_flush.log
start=$(date +%s.%N)
status=0
tools/scan_flush.sh "$out/files.f" "$log" -f "$out/lengths.f" || status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')
grep "^chain [0-9]*:" "$log" || true

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# Every chain must report a length, and both the trace and the bench pass.
chains=$(grep -c "^chain [0-9]*: length" "$log" || true)
if [ "$trace" -eq 0 ] && [ "$status" -eq 0 ] && [ "$chains" -eq 9 ] \
    && grep -qx "SCAN FLUSH PASS" "$log" && ! grep -q "SCAN FLUSH FAIL" "$log"; then
    echo "scan flush: pass, 9 chains traced and flushed in $seconds s"
    exit 0
fi
grep "^Error" "$out/chains.log" || true
grep -m 5 "SCAN FLUSH FAIL\|ERROR\|Error" "$log" || true
echo "scan flush: FAIL (trace exit $trace, simulation exit $status, $chains chains), see $out"
exit 1
