#!/bin/bash
# usage: scripts/scan_shift.sh [NETLIST] [WORK]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/signoff/kdtree_builder/layout/final.v}
work=${2:-$root/build/own/scan}

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$work" || fail "cannot make $work"

"$root/scripts/cell_models.sh" "$work/cells.v" || exit 1

# chains as stitched
python3 "$root/scripts/scan_chains.py" "$netlist" | tee "$work/chains.txt"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the chains could not be traced"
plusargs=$(awk '/^chain / { printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $6 }' "$work/chains.txt")
[ $(echo "$plusargs" | wc -w) -eq 16 ] || fail "eight chains expected in $work/chains.txt"

iverilog -g2012 -o "$work/scan.vvp" -s kdt_scan_tb \
    "$root/tb/scan/kdt_scan_tb.sv" "$netlist" "$work/cells.v" \
    "$root/tb/xcheck/ICGx1_ASAP7_75t_L.v" "$root/tb/models/fakeram_256x64.v" > "$work/compile.log" 2>&1 ||
    fail "iverilog could not build the bench, see $work/compile.log"

vvp -n "$work/scan.vvp" $plusargs > "$work/scan.log" 2>&1
grep -E "^(chain|SCAN)" "$work/scan.log"
grep -qx "SCAN PASS" "$work/scan.log" || fail "see $work/scan.log"
echo "scan_shift: pass"
