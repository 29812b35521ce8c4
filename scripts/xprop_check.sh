#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -euo pipefail

netlist=build/flow/final.v
work=build/flow/xprop
no_reset=0

usage() {
    echo "usage: $0 [--netlist FILE] [--no-reset]" >&2
    echo "  --no-reset  simulate a copy of the netlist with every flop's reset tied off, which must fail" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift ;;
        --no-reset) no_reset=1 ;;
        *) usage ;;
    esac
    shift
done

if [ ! -f "$netlist" ]; then
    echo "xprop: no netlist $netlist" >&2
    exit 1
fi
mkdir -p "$work"

# Tie off every flop's reset in a copy of the netlist
if [ "$no_reset" = 1 ]; then
    damaged="$work/no_reset.v"
    sed -E "s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/" "$netlist" > "$damaged"
    echo "xprop: tied off $(grep -c "RESET_B(1'b1)" "$damaged") reset pins in $damaged"
    netlist="$damaged"
fi

# Delay the kit's register outputs in a run-time copy of its models
# With zero-delay gates a register behind a deeper clock branch would take its neighbour's new value,
# so every flop and latch output gets 0.1 ns.
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
awk '
    /^module sg13g2_(s?df|dl)/ { sequential = 1 }
    /^endmodule/ { sequential = 0 }
    sequential && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #0.1 (") ; delayed++ }
    { print }
    END { print "// " delayed " register outputs delayed" > "/dev/stderr" }
' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v" 2> "$work/models.log"
cat "$work/models.log"
if ! grep -q "buf #0.1 (Q," "$work/sg13g2_stdcell_delayed.v"; then
    echo "xprop: no register output found to delay in the kit's models" >&2
    exit 1
fi

# Build and run the testbench
echo "xprop: building the testbench with Icarus"
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop_tb.vvp" \
    "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell_delayed.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$netlist" tests/xprop/xprop_tb.sv > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log" >&2
    echo "xprop: FAIL, the testbench did not build" >&2
    exit 1
}
echo "xprop: running"
if ! vvp -n "$work/xprop_tb.vvp" | tee "$work/run.log" || ! grep -qx "XPROP PASS" "$work/run.log"; then
    echo "xprop: FAIL" >&2
    exit 1
fi
echo "xprop: PASS"
