#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
out=build/xsim
mkdir -p "$out"

for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "xsim: missing $file" >&2; exit 1; }
done

# clock gate cell from the kit's own model
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$out/slgcp.v"
grep -q "^module sg13g2_slgcp_1 " "$out/slgcp.v" || { echo "xsim: sg13g2_slgcp_1 not found in the kit" >&2; exit 1; }

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

simulate() {
    local name=$1
    local folder=$2
    shift 2
    local log=$out/$name.log
    iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" -s reset_x_tb -y "$folder" tb/reset_x_tb.v "$@" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$out/slgcp.v" "$cells/sg13g2_udp.v" > "$log" 2>&1 || { cat "$log"; return 1; }
    timeout 600 vvp -n "$out/$name.vvp" >> "$log" 2>&1 || true
    grep -E "RESET X (PASS|FAIL)|is [xz]|unknown|records after" "$log" | head -20
    grep -q "^RESET X PASS" "$log"
}

# a copy of the RTL with one reset removed must fail, or the check could not see an X
if [ "${1:-}" = "--self-test" ]; then
    broken=$out/broken
    rm -rf "$broken"
    mkdir -p "$broken/rtl"
    cp rtl/*.v "$broken/rtl/"

    # the register behind det_valid loses its reset value
    queue=$broken/rtl/det_queue.v
    python3 - "$queue" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
driver = re.search(r"assign\s+det_valid\s*=\s*(\w+)\s*;", text)
if not driver:
    sys.exit("xsim: det_valid is not driven by a register in " + path)
reset = re.compile(r"(if\s*\(\s*!\s*rst_n\s*\)\s*begin\s*\n)(\s*%s\s*<=\s*[^;]+;\n)" % driver.group(1))
if not reset.search(text):
    sys.exit("xsim: no reset of %s found in %s" % (driver.group(1), path))
open(path, "w").write(reset.sub(r"\1", text, count=1))
print("xsim: removed the reset of %s from the copy of det_queue" % driver.group(1))
EOF
    copies=()
    for file in "${rtl[@]}"; do
        copies+=("$broken/rtl/$(basename "$file")")
    done
    if simulate broken "$broken/rtl" "${copies[@]}"; then
        echo "XSIM SELF-TEST FAIL: the copy with a reset removed passed"
        exit 1
    fi
    echo "XSIM SELF-TEST PASS: the copy with a reset removed failed"
    exit 0
fi

if simulate rtl rtl "${rtl[@]}"; then
    echo "XSIM PASS"
else
    echo "XSIM FAIL, see $out/rtl.log"
    exit 1
fi
