#!/bin/sh
# Bench runs on the netlist: scripts/gate_mbist.sh [--kit-models] [--simulator verilator|icarus]
#   [--tap-bench] [--broken] [--sdf FILE] [NETLIST [RUN]]

cd "$(dirname "$0")/.." || exit 1

models=liberty
simulator=verilator
bench=full
broken=0
sdf=
while [ $# -gt 0 ]; do
    case $1 in
        --kit-models) models=kit ;;
        --simulator) simulator=${2:-}; shift ;;
        --tap-bench) bench=tap ;;
        --broken) broken=1; bench=tap ;;
        --sdf) sdf=${2:-}; shift ;;
        -*) echo "ERROR unknown option $1"; exit 1 ;;
        *) break ;;
    esac
    shift
done
netlist=${1:-${GATE_NETLIST:-build/lodestar/6_final.v}}
run=${2:-mbist}
out=${GATE_BUILD:-build/scansim/gate}
seed=${GATE_SEED:-1}
threads=${GATE_THREADS:-3}
time_limit=${GATE_TIME_LIMIT:-1200}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# The full bench does not build in Icarus (its model package has unpacked
# structs), so Icarus runs the memory BIST through the TAP alone.
[ $simulator = icarus ] && bench=tap
variant=${simulator}_$models
[ $bench = tap ] && variant=${variant}_tap
[ -n "$sdf" ] && variant=${variant}_$(basename "$sdf" .sdf)
[ $broken -eq 1 ] && variant=${variant}_broken
[ $bench = tap ] && run=mbist

fail() {
    echo "ERROR $*"
    echo "gate-level $run, $variant: FAIL"
    exit 1
}

case $simulator in
    verilator|icarus) ;;
    *) fail "unknown simulator '$simulator'" ;;
esac
if [ -n "$sdf" ]; then
    [ $simulator = icarus ] || fail "SDF runs need --simulator icarus"
    [ $models = kit ] || fail "SDF runs need --kit-models, the Liberty-derived models have no timing paths"
    [ -f "$sdf" ] || fail "missing $sdf"
    sdf=$(cd "$(dirname "$sdf")" && pwd)/$(basename "$sdf")
fi
for file in "$netlist" $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v; do
    [ -f "$file" ] || fail "missing $file"
done
out=$out/$variant
mkdir -p $out
rm -f $out/$run.log

# Cell models
# Verilator turns the clock rows of the kit's flop UDP (ihp_dff_r) into
# blocking assignments, so the SRAM models, which sample kit flop outputs
# on the same edge, can see the new values. The full bench's mbist run does
# not pass with them in Verilator and runs about a hundred times slower.
# The Liberty-derived models are nonblocking, so they are the default in
# Verilator, and Icarus takes the kit's models. Yosys leaves the clock
# gates out of the Liberty models, and tb/liberty_cells.v supplies them.
if [ $models = liberty ]; then
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
        write_verilog -noattr $out/stdcell_liberty.v" > $out/yosys.log 2>&1 \
        || fail "no cell models from the Liberty, see $out/yosys.log"
    cells="tb/liberty_cells.v $out/stdcell_liberty.v"
elif [ $simulator = verilator ]; then
    cells="tb/gate_cells.sv $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
else
    cells="tb/gate/bondpad.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
fi
memories="$kit/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
if [ $bench = tap ]; then
    top=mbist_tap_tb
    benches=tb/gate/mbist_tap_tb.v
else
    top=lodestar_tb
    benches="model/lodestar_model.sv tb/lodestar_tb.sv"
fi

# Build
start=$(date +%s)
if [ $simulator = verilator ]; then
    timeout 2400 verilator --binary --timing -j $threads --threads $threads -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ASSIGNIN -DFUNCTIONAL --x-initial unique --top-module $top -Mdir $out/obj -o $top \
        $cells $memories "$netlist" $benches > $out/build.log 2>&1 \
        || fail "build failed or timed out, see $out/build.log"
    command="$out/obj/$top +verilator+seed+$seed +verilator+rand+reset+2"
else
    # With SDF the SRAMs take their timing models, which FUNCTIONAL would
    # replace by the ideal ones without paths to annotate. The SDF from
    # OpenSTA has min::max triples without a typical value, and Icarus takes
    # the typical one unless -T says otherwise.
    if [ -n "$sdf" ]; then
        options="-gspecify -Tmax -DGATE_SDF -s sdf_annotation -DSDF_SCOPE=$top.dut"
        benches="$benches tb/gate/sdf_annotation.v"
    else
        options=-DFUNCTIONAL
    fi
    timeout 2400 iverilog -g2012 $options -s $top -o $out/$top.vvp \
        $cells $memories "$netlist" $benches > $out/build.log 2>&1 \
        || fail "build failed or timed out, see $out/build.log"

    # Icarus drops the kit's ifnone edge paths and copies the delayed nets
    # of timing checks from their pins. Anything else it reports stops here.
    unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'warning: Timing checks are not supported' $out/build.log | grep -c -i 'sorry\|error')
    [ "$unexpected" -eq 0 ] || fail "$unexpected unexpected lines in $out/build.log"
    echo "icarus: $(grep -c 'ifnone with an edge-sensitive' $out/build.log) ifnone edge paths dropped"
    command="vvp -n $out/$top.vvp"
    if [ -n "$sdf" ]; then
        # Icarus copy of the SDF. Icarus looks every INTERCONNECT pin up by
        # name in the flat top scope and had read 2% of them after 14
        # minutes, it rejects OpenSTA's COND expressions, and it has no timing
        # checks. So only the unconditional cell paths are kept. Note that its
        # parser also stops at the SRAM paths to bus bits (IOPATH A_CLK
        # A_DOUT[0]), which the run reports and fails on.
        awk '
            /^ \(CELL$/ { inside = 1; count = 0; has_path = 0 }
            inside && /^  \(TIMINGCHECK$/ { skipping = 1; checks++ }
            skipping { if (/^  \)$/) skipping = 0; next }
            inside && /^ *\(INTERCONNECT / {
                wires++
                value = $4
                gsub(/[()]/, "", value)
                split(value, triple, "::")
                if (triple[2] + 0 > largest) largest = triple[2] + 0
                next
            }
            inside && /^ *\(COND / { conditions++; getline; next }
            inside && /^ *\(IOPATH / { paths++; has_path = 1 }
            inside {
                block[++count] = $0
                if (/^ \)$/) {
                    if (has_path) for (line = 1; line <= count; line++) print block[line]
                    inside = 0
                }
                next
            }
            { print }
            END {
                printf "sdf: %d cell paths kept, %d conditional paths, %d wire delays (largest %.3f ns)" \
                    " and %d timing check blocks left out\n", paths, conditions, wires, largest, checks \
                    > "/dev/stderr"
                if (paths == 0) exit 1
            }' "$sdf" > $out/cells.sdf 2> $out/sdf.log || fail "no cell paths in $sdf"
        cat $out/sdf.log
        command="$command +sdf=$out/cells.sdf"
    fi
fi
built=$(date +%s)
echo "build $((built - start)) s"

# Run, from a random start state in Verilator and from X in Icarus
if [ $bench = tap ]; then
    arguments=+period_ns=8.573
    [ $broken -eq 1 ] && arguments="$arguments +break_sram"
    verdict_pass="MBIST TAP PASS"
    verdict_fail="MBIST TAP FAIL"
else
    arguments="+test=$run +period_ns=8.573"
    verdict_pass="BENCH PASS"
    verdict_fail="BENCH FAIL"
fi
timeout $time_limit stdbuf -oL $command $arguments > $out/$run.log 2>&1
status=$?
echo "run $run $(($(date +%s) - built)) s"
[ $status -eq 124 ] && fail "run $run passed the $time_limit s limit, see $out/$run.log"

# Icarus reports "Cannot find core in scope" for an instance with a dot in
# its flat name, then finds it under the whole name and annotates it, as a
# probe with such names showed. Those lines are counted apart, and any
# other message fails the run.
if [ -n "$sdf" ]; then
    dotted=$(grep -c '^SDF ERROR: .*: Cannot find [^ .]* in scope [^ ]*\.$' $out/$run.log)
    sdf_messages=$(grep '^SDF ERROR\|^SDF WARNING' $out/$run.log | grep -c -v ': Cannot find [^ .]* in scope [^ ]*\.$')
    echo "sdf: $dotted dotted instance names looked up twice, $sdf_messages other annotation messages"
    [ "$sdf_messages" -eq 0 ] || fail "the SDF was not annotated in full, see $out/$run.log"
fi

# Verdict
grep -m 5 '^ERROR' $out/$run.log
grep -v -e '^- ' -e '^SDF' -e 'finish called at' $out/$run.log | grep -v '^$' | tail -n 3
last=$(grep -e "^$verdict_pass\$" -e "^$verdict_fail\$" $out/$run.log | tail -n 1)

# The broken memory must fail its own engine alone: done, any fail and
# the ingress_odd fail bit
if [ $broken -eq 1 ]; then
    if [ $status -eq 0 ] && [ "$last" = "$verdict_fail" ] && grep -q '^MBIST status 00b ' $out/$run.log; then
        echo "gate-level $run, $variant: the bench fails the held port on its own engine as it must: PASS"
        exit 0
    fi
    fail "the bench did not fail the held port as expected, see $out/$run.log"
fi
if [ $status -eq 0 ] && [ "$last" = "$verdict_pass" ] && ! grep -q "$verdict_fail" $out/$run.log; then
    echo "gate-level $run, $variant: PASS"
    exit 0
fi
fail "run $run, see $out/$run.log"
