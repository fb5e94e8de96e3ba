#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh : four-state check of L4's copy after reset
# ------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

src=${1:-build/l4/src}
out=${2:-build/l4/bench/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

# A0's list with the testbench and RTL of the copy, and B0's macro pin
# probes, which bind into every instance of the kit's SRAM models
probes=b0/rscp_macro_probes.sv
test -f "$src/tb/xcheck.f" || { echo "l4-xcheck: $src/tb/xcheck.f missing, run make l4-src"; exit 1; }
test -f "$probes" || { echo "l4-xcheck: $probes missing"; exit 1; }
{
    sed -e "s#^rtl/#$src/rtl/#" -e "s#^tb/#$src/tb/#" "$src/tb/xcheck.f"
    echo "$probes"
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        test -f "$kit/$model" || { echo "l4-xcheck: missing $kit/$model"; exit 1; }
        echo "$kit/$model"
    done
} > "$out/files.f"

# ------------------------------------------------------------------
# Expected macro ports
# ------------------------------------------------------------------

# Port A of the eight single-port macros, both ports of the eight banks
{
    for name in u_capture.cap_mid0 u_capture.cap_mid1 u_capture.cap_dw0 u_capture.cap_dw1 \
                u_estimator.u_spectra.spec0 u_estimator.u_spectra.spec1 \
                u_estimator.u_spectra.spec2 u_estimator.u_spectra.spec3; do
        echo "rscp_tb.dut.$name.u_macro.port_a_probe"
    done
    for lane in 0 1 2 3; do
        for bank in bank_a bank_b; do
            for port in a b; do
                echo "rscp_tb.dut.u_estimator.g_lane[$lane].u_lane.$bank.u_macro.port_${port}_probe"
            done
        done
    done
} | sort > "$out/ports.expected"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# A run passes only if the simulator ends cleanly, the bench passes, its
# summary shows checked cycles and no unknown control, and each of the 24
# expected macro ports, and no other, reports checked cycles once and no
# unknown pin.
echo "l4-xcheck: RTL and testbench of $src"
failed=0
for test in workload core_reset; do
    log=$out/$test.log
    status=0
    tools/xcheck.sh "$out/files.f" "$log" "+test=$test" +xcheck || status=$?
    summary=$(grep "four-state check:" "$log" || true)
    if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
        && echo "$summary" | grep -q " 0 and 0 with unknown controls" \
        && ! echo "$summary" | grep -q "check: 0 core\| 0 fabric cycles"; then
        echo "l4-xcheck $test: pass ($(echo "$summary" | sed 's/.*four-state check: //'))"
    else
        echo "l4-xcheck $test: FAIL (exit $status), see $log"
        grep -m 5 "BENCH FAIL\|ERROR\|Error" "$log" || true
        failed=1
    fi

    grep "^macro pins " "$log" | sed -n 's/^macro pins \([^ ]*\): .*/\1/p' | sort > "$out/$test.ports"
    pins=$(grep "^macro pins " "$log" | awk '
        BEGIN { low = -1; high = 0; unknown = 0; lines = 0; parsed = 0 }
        { lines++ }
        !/^macro pins [^ ]+\.port_[ab]_probe: [0-9]+ cycles checked, [0-9]+ enabled, [0-9]+ unknown/ {
            next
        }
        {
            parsed++
            if (low < 0 || $4 + 0 < low) low = $4 + 0
            if ($4 + 0 > high) high = $4 + 0
            unknown += $9
        }
        END {
            printf "%d %d %d %d %d\n", lines, lines - parsed, (low < 0 ? 0 : low), high, unknown
        }')
    set -- $pins
    ports=$(wc -l < "$out/$test.ports")
    macros=$(sed 's/\.port_[ab]_probe$//' "$out/$test.ports" | sort -u | wc -l)
    if cmp -s "$out/$test.ports" "$out/ports.expected" && [ "$2" -eq 0 ] && [ "$3" -gt 0 ] && [ "$5" -eq 0 ]; then
        if [ "$3" -eq "$4" ]; then
            echo "l4-xcheck $test: macro pins: $3 cycles checked on $ports ports of $macros macros, 0 unknown"
        else
            echo "l4-xcheck $test: macro pins: $3 to $4 cycles checked on $ports ports of $macros macros, 0 unknown"
        fi
    else
        echo "l4-xcheck $test: macro pins FAIL ($ports port summaries of 24, $macros macros of 16, $2 unparsed," \
             "at least $3 cycles checked, $5 port cycles with an unknown pin), see $log"
        diff "$out/ports.expected" "$out/$test.ports" | sed -n 's/^</    missing/p; s/^>/    not expected/p' || true
        grep "^macro pins " "$log" | grep -v " 0 unknown$" || true
        failed=1
    fi
done
exit $failed
