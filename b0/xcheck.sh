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

# The list of A0's check, with the testbench and RTL taken from the copy,
# and the macro pin probes bound into the kit's SRAM models
probes=b0/rscp_macro_probes.sv
test -f "$src/tb/xcheck.f" || { echo "b0-xcheck: $src/tb/xcheck.f missing, run make b0-src"; exit 1; }
test -f "$probes" || { echo "b0-xcheck: $probes missing"; exit 1; }
{
    sed -e "s#^rtl/#$src/rtl/#" -e "s#^tb/#$src/tb/#" "$src/tb/xcheck.f"
    echo "$probes"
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

# A run passes only if the simulator ends cleanly, the bench passes, its
# summary shows checked cycles and no unknown control, and every macro port
# reports checked cycles and no unknown pin.
echo "b0-xcheck: RTL and testbench of $src"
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

    # Sixteen ports: one on each of the eight single-port macros and two on
    # each of the four banks.
    pins=$(grep "^macro pins " "$log" | awk '
        BEGIN { low = -1; high = 0; unknown = 0; port_count = 0; macro_count = 0 }
        !/^macro pins [^ ]+\.port_[ab]_probe: [0-9]+ cycles checked, [0-9]+ enabled, [0-9]+ unknown/ {
            next
        }
        {
            port = $3
            ports[port] = 1
            sub(/\.port_[ab]_probe:$/, "", port)
            macros[port] = 1
            if (low < 0 || $4 + 0 < low) low = $4 + 0
            if ($4 + 0 > high) high = $4 + 0
            unknown += $9
        }
        END {
            for (port in ports) port_count++
            for (port in macros) macro_count++
            printf "%d %d %d %d %d %d\n", port_count, macro_count, NR - port_count, (low < 0 ? 0 : low), high, unknown
        }')
    set -- $pins
    if [ "$1" -eq 16 ] && [ "$2" -eq 12 ] && [ "$3" -eq 0 ] && [ "$4" -gt 0 ] && [ "$6" -eq 0 ]; then
        if [ "$4" -eq "$5" ]; then
            echo "b0-xcheck $test: macro pins: $4 cycles checked on $1 ports of $2 macros, 0 unknown"
        else
            echo "b0-xcheck $test: macro pins: $4 to $5 cycles checked on $1 ports of $2 macros, 0 unknown"
        fi
    else
        echo "b0-xcheck $test: macro pins FAIL ($1 port summaries of 16, $2 macros of 12, $3 unparsed or repeated, at least $4 cycles checked, $6 port cycles with an unknown pin), see $log"
        grep "^macro pins " "$log" | grep -v " 0 unknown$" || true
        failed=1
    fi
done
exit $failed
