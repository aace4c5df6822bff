#!/bin/sh
# Bench runs on the netlist: scripts/gate_mbist.sh [--kit-models] [--simulator verilator|icarus]
#   [--tap-bench] [--broken] [--sdf FILE] [NETLIST [RUN]]

cd "$(dirname "$0")/.." || exit 1
. scripts/gate_common.sh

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

# The full bench does not build in Icarus (its model package has unpacked
# structs), so Icarus runs the memory BIST through the TAP alone.
[ $simulator = icarus ] && bench=tap
variant=${simulator}_$models
[ $bench = tap ] && variant=${variant}_tap
[ -n "$sdf" ] && variant=${variant}_$(basename "$sdf" .sdf)
[ $broken -eq 1 ] && variant=${variant}_broken
[ $bench = tap ] && run=mbist
verdict_name="gate-level $run, $variant"

check_simulator
check_sdf needs-kit-models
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

    check_icarus_build $out/build.log
    echo "icarus: $(grep -c 'ifnone with an edge-sensitive' $out/build.log) ifnone edge paths dropped"
    command="vvp -n $out/$top.vvp"
    if [ -n "$sdf" ]; then
        shared_pins "$netlist" $out/shared_pins || fail "no pin list from $netlist"
        icarus_sdf "$sdf" $out/cells.sdf $out/shared_pins 2> $out/sdf.log || fail "no Icarus copy of $sdf, see $out/sdf.log"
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

[ -n "$sdf" ] && check_sdf_messages $out/$run.log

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
