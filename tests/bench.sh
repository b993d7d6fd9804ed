#!/usr/bin/env bash
# usage: tests/bench.sh [--rtl DIR] [--out DIR] [RUN...]
# RUN is a run as sign-off names it, such as "test=conflicts" or "test=reset_sweep,seed=2", and
# every run in design.json by default
set -euo pipefail

cd "$(dirname "$0")/.."

rtl=rtl
out=${TESTS_BUILD:-build/tests}/bench
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) break ;;
    esac
done
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()))')
fi

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "bench: missing $file" >&2; exit 1; }
done
mkdir -p "$out"

# clock gate cell as sign-off's bench check models it, so that runs here match its runs: the enable
# passes while the clock is low
cat > "$out/slgcp.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open;
  always_latch if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
EOF

mapfile -t sources < <(python3 - "$rtl" <<'EOF'
import json
import os
import sys

design = json.load(open("design.json"))
for path in design["files"]:
    copy = os.path.join(sys.argv[1], os.path.basename(path))
    if not os.path.isfile(copy):
        sys.exit("bench: missing " + copy)
    print(copy)
for path in design["bench"]["files"]:
    print(path)
EOF
)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    -O1 --output-groups 4 -j 4 --Mdir "$out/obj" --top-module harmonium_tb -o bench \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/slgcp.sv" "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
for run in "${runs[@]}"; do
    log=$out/${run//[=,]/_}.log
    arguments=()
    IFS=, read -ra fields <<< "$run"
    for field in "${fields[@]}"; do
        arguments+=("+$field")
    done
    start=$(date +%s.%N)
    timeout 600 "$out/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns="$period" > "$log" 2>&1 || true
    seconds=$(python3 -c "print('%.1f' % ($(date +%s.%N) - $start))")
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "bench: $run passed in $seconds s"
    else
        echo "bench: $run failed in $seconds s"
        grep -E "BENCH FAIL|^case " "$log" | head -4 | sed 's/^/    /' || true
        status=1
    fi
done
exit $status
