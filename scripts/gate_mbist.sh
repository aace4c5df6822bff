#!/bin/sh
# Top-level bench run on the netlist: scripts/gate_mbist.sh [--kit-models] [NETLIST [RUN]]

cd "$(dirname "$0")/.." || exit 1

models=liberty
if [ "${1:-}" = "--kit-models" ]; then
    models=kit
    shift
fi
netlist=${1:-${GATE_NETLIST:-build/lodestar/6_final.v}}
run=${2:-mbist}
out=${GATE_BUILD:-build/scansim/gate}
seed=${GATE_SEED:-1}
time_limit=${GATE_TIME_LIMIT:-1200}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

fail() {
    echo "ERROR $*"
    echo "gate-level $run, $models models: FAIL"
    exit 1
}

for file in "$netlist" $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v; do
    [ -f "$file" ] || fail "missing $file"
done
out=$out/$models
mkdir -p $out
rm -f $out/$run.log

# Cell models
# With the kit's Verilog models, Verilator loses data in the mbist run, which
# passes on RTL and with models derived from the kit's Liberty, so those are
# the default. Yosys leaves the clock gates out of them, and
# tb/liberty_cells.v supplies them.
if [ $models = liberty ]; then
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
        write_verilog -noattr $out/stdcell_liberty.v" > $out/yosys.log 2>&1 \
        || fail "no cell models from the Liberty, see $out/yosys.log"
    cells="tb/liberty_cells.v $out/stdcell_liberty.v"
else
    cells="tb/gate_cells.sv $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
fi

# Build
start=$(date +%s)
timeout 2400 verilator --binary --timing -j 3 --threads 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -DFUNCTIONAL --x-initial unique --top-module lodestar_tb -Mdir $out/obj -o lodestar_tb \
    $cells $kit/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$netlist" model/lodestar_model.sv tb/lodestar_tb.sv > $out/build.log 2>&1 \
    || fail "build failed or timed out, see $out/build.log"
built=$(date +%s)
echo "build $((built - start)) s"

# Run from a random start state
timeout $time_limit stdbuf -oL $out/obj/lodestar_tb +test=$run +period_ns=8.573 \
    +verilator+seed+$seed +verilator+rand+reset+2 > $out/$run.log 2>&1
status=$?
echo "run $run $(($(date +%s) - built)) s"
[ $status -eq 124 ] && fail "run $run passed the $time_limit s limit, see $out/$run.log"
grep -m 5 '^ERROR' $out/$run.log
grep -v '^- ' $out/$run.log | tail -n 2
last=$(grep -v '^- ' $out/$run.log | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $out/$run.log; then
    echo "gate-level $run, $models models: PASS"
    exit 0
fi
fail "run $run, see $out/$run.log"
