#!/bin/bash
# usage: scripts/cell_models.sh OUTPUT.v
set -uo pipefail

output=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
    echo "FAIL cell_models: $*"
    exit 1
}

command -v yosys > /dev/null || fail "yosys is not on PATH"

# functional models of every flavor from the slow-corner Liberty, without delays
libraries=""
for part in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
        SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
    for flavor in LVT RVT SLVT; do
        library=$platform/lib/NLDM/asap7sc7p5t_$(printf $part $flavor)
        [ -f "$library" ] || fail "no Liberty file $library"
        libraries="$libraries $library"
    done
done
reads=$(for library in $libraries; do echo -n "read_liberty -ignore_miss_func $library; "; done)
yosys -q -p "$reads write_verilog -noattr $output" > "$output.log" 2>&1 ||
    fail "yosys could not model the cells, see $output.log"
grep -q "^module SDFHx1_ASAP7_75t_L" "$output" || fail "$output has no model of SDFHx1_ASAP7_75t_L"
