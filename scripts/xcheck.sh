#!/bin/bash
# Four-state reset check in Icarus: scripts/xcheck.sh [--broken] [--out DIR]
# --broken runs the same check on a copy of the RTL whose tout_sync register has no reset, and must fail.
set -u
cd "$(dirname "$0")/.." || exit 1

out=build/xcheck
broken=0
while [ $# -gt 0 ]; do
    case $1 in
        --broken) broken=1 ;;
        --out) out=$2; shift ;;
        *) echo "usage: scripts/xcheck.sh [--broken] [--out DIR]"; exit 2 ;;
    esac
    shift
done
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || exit 1

# Broken copy: tout_sync keeps no value through reset
if [ $broken -eq 1 ]; then
    rm -rf "$out/broken"
    mkdir -p "$out/broken/rtl"
    cp $rtl "$out/broken/rtl/" || exit 1
    sed -i "/tout_sync <= 1'b0;/d" "$out/broken/rtl/trib_tx.v"
    if grep -q "tout_sync <= 1'b0;" "$out/broken/rtl/trib_tx.v" || cmp -s rtl/trib_tx.v "$out/broken/rtl/trib_tx.v"; then
        echo "FAIL could not remove the reset of tout_sync in the broken copy"
        exit 1
    fi
    rtl=$(for file in $rtl; do echo "$out/broken/rtl/$(basename "$file")"; done)
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_io/verilog/sg13g2_io.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for file in $models; do
    [ -f "$file" ] || { echo "FAIL kit model $file is missing"; exit 1; }
done

# The kit's cell models carry conditional edge paths that Icarus drops with a "sorry"; they
# only give delays, which this check does not use.
if ! iverilog -g2005 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" tb/xcheck_tb.v $rtl $models \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -20
    echo "FAIL build, see $out/build.log"
    exit 1
fi

timeout 180 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -E "^FAIL|unknown|activity|sync slots" "$out/xcheck.log"
if [ $status -eq 124 ]; then
    echo "FAIL time-out after 180 s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS$" "$out/xcheck.log" || grep -q "^FAIL" "$out/xcheck.log"; then
    echo "FAIL, see $out/xcheck.log"
    exit 1
fi
echo "PASS"
