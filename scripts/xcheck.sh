#!/bin/bash
# usage: scripts/xcheck.sh [NETLIST] [WORK]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${2:-$root/build/own/xcheck}

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" || fail "cannot make $work"
models="$root/tb/xcheck/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v"

# build and run the bench on one view of the design
simulate() {
    local name=$1
    local plusargs=$2
    shift 2
    iverilog -g2012 -o "$work/$name.vvp" -s kdt_xcheck_tb "$root/tb/xcheck/kdt_xcheck_tb.sv" "$@" $models \
        > "$work/$name.compile.log" 2>&1 || fail "iverilog could not build the $name bench, see $work/$name.compile.log"
    vvp -n "$work/$name.vvp" $plusargs > "$work/$name.log" 2>&1
    sed "s/^/$name: /" "$work/$name.log" | grep -v "^$name: VCD"
    grep -qx "XCHECK PASS" "$work/$name.log" || fail "$name, see $work/$name.log"
}

# rtl
rtl=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + name for name in json.load(open('design.json'))['files']))") ||
    fail "cannot read the RTL file list from design.json"
simulate rtl "" $rtl

# netlist, when given
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || fail "no netlist at $netlist"
    "$root/scripts/cell_models.sh" "$work/cells.v" || exit 1
    # the netlist run also leaves the idle activity for the power script
    rm -f "$work/idle.vcd"
    simulate netlist "+idle_vcd=$work/idle.vcd" "$netlist" "$work/cells.v"
fi
echo "xcheck: pass"
