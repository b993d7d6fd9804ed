#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/final.v}
report=${2:-build/flow/reports/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $report ]] || fail "no chain report $report"
for tool in yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# chain lengths as stitched
lengths=()
total=
while IFS= read -r line; do
    if [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ flops, ]]; then
        lengths[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    elif [[ $line =~ ^scan:\ ([0-9]+)\ flops\ in\ ([0-9]+)\ chains ]]; then
        total=${BASH_REMATCH[1]}
        [[ ${BASH_REMATCH[2]} == 8 ]] || fail "$report lists ${BASH_REMATCH[2]} chains, 8 wanted"
    else
        fail "unparsed line in $report: $line"
    fi
done < "$report"
[[ -n $total ]] || fail "no total in $report"
[[ ${#lengths[@]} == 8 ]] || fail "$report gives ${#lengths[@]} chain lengths, 8 wanted"
sum=0
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    [[ -n ${lengths[$chain]:-} ]] || fail "$report has no chain $chain"
    sum=$((sum + lengths[chain]))
    plusargs+=("+length$chain=${lengths[$chain]}")
done
[[ $sum == "$total" ]] || fail "chain lengths in $report add up to $sum, not $total"

# Every scan flop of the netlist must be in a chain, or the shift proves nothing
# about the ones left out.
flops=$(grep -cE '^\s*sg13g2_sdf\w+\s' "$netlist" || true)
[[ $flops == "$total" ]] || fail "$netlist has $flops scan flops, the chains hold $total"

# cell models from the kit's Liberty
# read_liberty leaves out cells described by a statetable, so the clock gate
# gets a model written from its Liberty function here.
yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $work/cells.v
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    write_verilog -noattr -blackboxes $work/macros.v
" || fail "cell models: yosys stopped, see $work/cells.log"
cat > "$work/clock_gate.v" << 'EOF'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
    reg enable;
    always @*
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# build and run
verilator --binary --timing -j "$threads" -O1 --top-module scan_shift_tb -Mdir "$work/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-MULTIDRIVEN \
    tb/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/macros.v" "$work/clock_gate.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator build stopped, see $work/build.log"; }

status=0
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep '^scan_shift: ' "$work/sim.log" || true
if [[ $status != 0 ]] || ! grep -q '^scan_shift: PASS' "$work/sim.log"; then
    fail "$netlist (simulation exit $status, see $work/sim.log)"
fi
