#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

netlist=build/flow/final.v
work=build/flow/scan_sim
swap=0

usage() {
    echo "usage: $0 [--netlist FILE] [--swap]" >&2
    echo "  --swap  simulate a copy of the netlist with the scan data of two flops exchanged, which must fail" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift ;;
        --swap) swap=1 ;;
        *) usage ;;
    esac
    shift
done

if [ ! -f "$netlist" ]; then
    echo "scan: no netlist $netlist" >&2
    exit 1
fi
mkdir -p "$work"

# Exchange the scan data of two flops in a copy of the netlist
if [ "$swap" = 1 ]; then
    damaged="$work/swapped.v"
    count=$(grep -cE '^\s*\.SCD\(' "$netlist")
    first=100
    second=$((count / 2))
    awk -v first="$first" -v second="$second" '
        NR == FNR {
            if ($0 ~ /^[ \t]*\.SCD\(/) {
                seen++
                if (seen == first) a = $0
                if (seen == second) b = $0
            }
            next
        }
        /^[ \t]*\.SCD\(/ {
            done++
            if (done == first) { print b; next }
            if (done == second) { print a; next }
        }
        { print }
    ' "$netlist" "$netlist" > "$damaged"
    if cmp -s "$netlist" "$damaged"; then
        echo "scan: the swapped copy equals the netlist" >&2
        exit 1
    fi
    echo "scan: exchanged the scan data of scan flops $first and $second of $count in $damaged"
    netlist="$damaged"
fi

# Model the kit's cells from Liberty
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"
echo "scan: cell models written to $work/cells.v"

# Count the scan flops in the netlist
flops=$(grep -cE '^\s*sg13g2_sdfrbp' "$netlist")
echo "scan: $flops scan flops in $netlist"

# Build and run the testbench
echo "scan: building the testbench with Verilator"
rm -rf "$work/obj"
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -DFUNCTIONAL \
    --Mdir "$work/obj" -o scan_shift_tb \
    "$work/cells.v" tests/scan/clock_gate_model.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$netlist" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log" >&2
    echo "scan: FAIL, the testbench did not build" >&2
    exit 1
}
echo "scan: running"
if ! "$work/obj/scan_shift_tb" "+flops=$flops" | tee "$work/run.log" || ! grep -qx "SCAN PASS" "$work/run.log"; then
    echo "scan: FAIL" >&2
    exit 1
fi
echo "scan: PASS"
