#!/usr/bin/env bash
# Usage: scripts/mutant_proofs/run.sh [--broken] BUILD_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$root/scripts/mutant_proofs

broken=0
if [ "${1:-}" = "--broken" ]; then
    broken=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 [--broken] BUILD_DIR" >&2
    exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)

for tool in yosys sby yices-smt2 python3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAILED: $tool not found"
        exit 1
    fi
done

failures=0

# Deframer start queue miter
deframer_proof() {
    local name=$1 label=$2 mutant=$3
    local work=$build/$name
    rm -rf "$work"
    mkdir -p "$work"
    ln -s "$root/rtl" "$work/rtl"
    cp "$proofs/formal_cells.v" "$proofs/deframer.sby" "$proofs/deframer_start_queue.sv" "$work/"

    if ! python3 "$proofs/mutate.py" "$mutant" --root "$root" --output "$work/deframer_mutant.v" > "$work/prepare.log" 2>&1 ||
       ! yosys -q -l "$work/netlist.log" -p "read_slang --top deframer -G NCH=48 $proofs/formal_cells.v $root/rtl/clock_gate.v $root/rtl/crc8_byte.v $root/rtl/overhead_check.v $root/rtl/deframer.v; hierarchy -top deframer; proc; flatten; write_json $work/deframer.json" >> "$work/prepare.log" 2>&1 ||
       ! python3 "$proofs/miter.py" "$work/deframer.json" deframer --gate deframer_mutant --parameter NCH=48 \
             --except next_start --free 'channel_rows[31].first_address' --free newest_address_3 --free newest_gap_4 \
             --free row_index --free select_index --body deframer_start_queue.sv --output "$work/deframer_miter.sv" >> "$work/prepare.log" 2>&1; then
        echo "$label: FAILED (miter not built, see $work/prepare.log)"
        failures=$((failures + 1))
        return
    fi

    # sby stops itself at 900 s; the outer limit catches a hang in its setup
    local start=$SECONDS
    (cd "$work" && timeout 1000 sby -f deframer.sby > sby.log 2>&1)
    local status=$? seconds=$((SECONDS - start))
    if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
        echo "$label: PROVEN by k-induction (smtbmc yices, depth 4) in ${seconds} s"
        return
    fi
    failures=$((failures + 1))
    if grep -q "DONE (FAIL" "$work/sby.log"; then
        echo "$label: FAILED, an assertion fails from reset in ${seconds} s: $(grep -m1 'failed assertion' "$work/sby.log" | sed 's/.*failed assertion //')"
    elif grep -q "DONE (UNKNOWN" "$work/sby.log"; then
        echo "$label: UNDECIDED, the induction does not close in ${seconds} s: $(grep -m1 'failed assertion' "$work/sby.log" | sed 's/.*failed assertion //')"
    elif grep -q "DONE (TIMEOUT" "$work/sby.log" || [ $status -eq 124 ]; then
        echo "$label: UNDECIDED, time-out after ${seconds} s"
    else
        echo "$label: FAILED, sby ended with status $status (see $work/sby.log)"
    fi
}

if [ $broken -eq 1 ]; then
    deframer_proof mutant_110 "mutant 110 (caught, expected FAILED)" "$root/tests/cases/mutant_proofs/110.txt"
else
    deframer_proof mutant_1 "mutant 1, deframer" "$proofs/mutants/1.txt"
    echo "mutant 1, pacer side: FAILED, no proof written yet (next_start address read while its valid bit is 0)"
    echo "mutant 90: FAILED, no proof written yet"
    echo "mutant 5: FAILED, no proof written yet"
    echo "mutants 17 and 27: FAILED, not attempted"
    failures=$((failures + 4))
fi

[ $failures -eq 0 ]
