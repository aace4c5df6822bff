#!/bin/sh
# Scan shift simulation of the netlist: scripts/scan_shift.sh [--broken]
#   [--simulator verilator|icarus] [--sdf FILE] [NETLIST [CHAIN_FILE]]

cd "$(dirname "$0")/.." || exit 1
. scripts/gate_common.sh
verdict_name="scan shift"

broken=0
simulator=verilator
sdf=
while [ $# -gt 0 ]; do
    case $1 in
        --broken) broken=1 ;;
        --simulator) simulator=${2:-}; shift ;;
        --sdf) sdf=${2:-}; shift ;;
        -*) echo "ERROR unknown option $1"; echo "scan shift: FAIL"; exit 1 ;;
        *) break ;;
    esac
    shift
done
netlist=${1:-${SCAN_NETLIST:-build/lodestar/6_final.v}}
chain_file=${2:-${SCAN_CHAINS:-build/lodestar/scan_chains.txt}}
out=${SCAN_BUILD:-build/scansim}
seed=${SCAN_SEED:-1}

check_simulator
check_sdf
for file in "$netlist" "$chain_file" $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v; do
    [ -f "$file" ] || fail "missing $file"
done
if [ $simulator = icarus ]; then
    out=$out/icarus
    [ -n "$sdf" ] && out=${out}_$(basename "$sdf" .sdf)
fi
if [ $broken -eq 1 ]; then
    out=$out/broken
fi
rm -rf $out/chains $out/run.log
mkdir -p $out/chains

# Chain file
# The database escapes brackets in its names, and the netlist does not. The
# falling-edge flop (the TAP's TDO register) takes its scan input in the same
# cycle as the flop behind it, so its chain shifts in one cycle less than it
# has flops, unless the chain file names a lockup latch in front of it. It
# is found by the same name rule as in the flow.
awk -v out=$out/chains '
    function stop(message) {
        print message
        stopped = 1
        exit 1
    }
    /^# The lockup latch / && !started {
        flop = $10
        sub(/[.]$/, "", flop)
        gsub(/\\/, "", flop)
        latched[flop] = 1
        print $5 > (out "/latches")
        next
    }
    /^#/ && !started { next }
    $1 == "chain" && NF == 5 && count == 0 {
        started = 1
        chain = $2
        if (chain in length_of) stop("chain " chain " appears twice")
        if ($3 != "tin_data[" chain "]" || $4 != "tout_data[" chain "]") stop("bad ports: " $0)
        if ($5 !~ /^[0-9]+$/ || $5 == 0) stop("bad length: " $0)
        length_of[chain] = $5
        count = $5
        falling[chain] = 0
        chains++
        next
    }
    count > 0 && NF == 1 {
        name = $1
        gsub(/\\/, "", name)
        if (name ~ /[$]_S?DFFE?_N/ && !(name in latched)) falling[chain]++
        print name > (out "/flops_" chain)
        print name > (out "/flops")
        count--
        next
    }
    { stop("unread line " NR ": " $0) }
    END {
        if (stopped) exit 1
        if (count > 0) stop("chain " chain " ends " count " flops short")
        if (chains != 8) stop(chains + 0 " chains, not 8")
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in length_of)) stop("no chain " chain)
            print chain, length_of[chain], falling[chain], length_of[chain] - falling[chain] > (out "/table")
        }
    }' "$chain_file" > $out/chains/parse.log || fail "chain file $chain_file: $(cat $out/chains/parse.log)"

# Every flop of the netlist a scan flop, and on exactly one chain
awk '$1 ~ /^sg13g2_sdf/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" \
    | sort > $out/chains/netlist_flops
touch $out/chains/latches
unscanned=$(awk '$1 ~ /^sg13g2_(dfrbp|dlh|dll)/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" \
    | grep -v -x -F -f $out/chains/latches | wc -l)
sort $out/chains/flops > $out/chains/chain_flops
repeated=$(uniq -d $out/chains/chain_flops | wc -l)
missing=$(comm -23 $out/chains/chain_flops $out/chains/netlist_flops | wc -l)
unchained=$(comm -13 $out/chains/chain_flops $out/chains/netlist_flops | wc -l)
flops=$(wc -l < $out/chains/netlist_flops)
echo "netlist $netlist: $flops scan flops"
echo "chain file $chain_file: $(wc -l < $out/chains/chain_flops) flops on 8 chains"
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
[ "$unscanned" -eq 0 ] || fail "$unscanned flops or latches in $netlist have no scan input"
[ "$repeated" -eq 0 ] || fail "$repeated flops appear more than once on the chains"
[ "$missing" -eq 0 ] || fail "$missing chained flops are not in the netlist, first $(comm -23 \
    $out/chains/chain_flops $out/chains/netlist_flops | head -n 1)"
[ "$unchained" -eq 0 ] || fail "$unchained scan flops of the netlist are on no chain, first $(comm -13 \
    $out/chains/chain_flops $out/chains/netlist_flops | head -n 1)"

# Broken copy, to show that the bench catches a skipped flop. The third flop
# of chain 0 takes the second flop's scan input, and the run passes only when
# the bench fails chain 0 alone, one cycle short.
if [ $broken -eq 1 ]; then
    skipped=$(sed -n 2p $out/chains/flops_0)
    successor=$(sed -n 3p $out/chains/flops_0)
    awk -v skipped="$skipped" -v successor="$successor" '
        function instance_name(line,   fields) {
            split(line, fields, " ")
            sub(/^\\/, "", fields[2])
            return fields[2]
        }
        FNR == 1 { file++ }
        $1 ~ /^sg13g2_/ { current = instance_name($0) }
        file == 1 && current == skipped && match($0, /\.SCD\([^)]*\)/) { source = substr($0, RSTART, RLENGTH) }
        file == 2 && current == successor && match($0, /\.SCD\([^)]*\)/) {
            if (source == "") { print "no scan input found on " skipped > "/dev/stderr"; exit 1 }
            $0 = substr($0, 1, RSTART - 1) source substr($0, RSTART + RLENGTH)
            edited = 1
        }
        file == 2 { print }
        /\);$/ { current = "" }
        END { if (!edited) { print "no scan input found on " successor > "/dev/stderr"; exit 1 } }
    ' "$netlist" "$netlist" > $out/netlist_broken.v 2> $out/broken.log \
        || fail "could not break chain 0: $(cat $out/broken.log)"
    echo "broken copy: chain 0 skips $skipped"
    netlist=$out/netlist_broken.v
fi

# Lockup latches
# Each latch that the chain file names is simulated through
# scan_lockup_latch_model of the bench, which keeps the kit cell and adds
# its delay (see tb/scan_shift_tb.sv).
awk -v latches=$out/chains/latches '
    BEGIN { while ((getline name < latches) > 0) wanted[name] = 1 }
    $1 ~ /^sg13g2_/ && NF >= 2 {
        name = $2
        sub(/^\\/, "", name)
        if (name in wanted) {
            if ($1 != "sg13g2_dllrq_1") { print "lockup latch " name " is a " $1 > "/dev/stderr"; exit 1 }
            sub(/sg13g2_dllrq_1/, "scan_lockup_latch_model")
            found[name]++
        }
    }
    { print }
    END {
        for (name in wanted)
            if (found[name] != 1) { print "lockup latch " name " found " found[name] + 0 " times" > "/dev/stderr"; exit 1 }
    }' "$netlist" > $out/netlist_sim.v 2> $out/latches.log \
    || fail "lockup latches: $(cat $out/latches.log)"
echo "lockup latches: $(wc -l < $out/chains/latches) simulated with their delay"
netlist=$out/netlist_sim.v

# Build
plusargs="+seed=$seed"
while read -r chain length falling cycles; do
    plusargs="$plusargs +length$chain=$length +cycles$chain=$cycles"
done < $out/chains/table
start=$(date +%s)
if [ $simulator = verilator ]; then
    timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
        --x-initial unique --top-module scan_shift_tb -Mdir $out/obj -o scan_shift_tb \
        tb/gate_cells.sv \
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $memories "$netlist" tb/scan_shift_tb.sv > $out/build.log 2>&1 \
        || fail "build failed or timed out, see $out/build.log"
    command="$out/obj/scan_shift_tb +verilator+seed+$seed +verilator+rand+reset+2"
else
    # Icarus takes neither the bind of the bench nor some of its
    # SystemVerilog, so it runs the plain Verilog copy of the bench. It
    # copies the delayed nets of timing checks from their pins by itself.
    # The SDF from OpenSTA has min::max triples without a typical value,
    # and Icarus takes the typical one unless -T says otherwise.
    if [ -n "$sdf" ]; then
        options="-gspecify -Tmax -DGATE_SDF -s sdf_annotation -DSDF_SCOPE=scan_shift_tb.dut"
        annotation=tb/gate/sdf_annotation.v
    else
        options=-DFUNCTIONAL
        annotation=
    fi
    timeout 1800 iverilog -g2012 $options -s scan_shift_tb -o $out/scan_shift_tb.vvp tb/gate/bondpad.v \
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $memories "$netlist" tb/gate/scan_shift_plain_tb.v $annotation > $out/build.log 2>&1 \
        || fail "build failed or timed out, see $out/build.log"
    check_icarus_build $out/build.log
    command="vvp -n $out/scan_shift_tb.vvp"
    if [ -n "$sdf" ]; then
        shared_pins "$netlist" $out/shared_pins || fail "no pin list from $netlist"
        icarus_sdf "$sdf" $out/cells.sdf $out/shared_pins $out/chains/latches 2> $out/sdf.log \
            || fail "no Icarus copy of $sdf, see $out/sdf.log"
        cat $out/sdf.log
        command="$command +sdf=$out/cells.sdf"
    fi
fi
built=$(date +%s)
echo "build $((built - start)) s"

# Shift, from a random start state in Verilator and from X in Icarus
timeout ${SCAN_TIME_LIMIT:-900} stdbuf -oL $command $plusargs > $out/run.log 2>&1
status=$?
echo "simulation $(($(date +%s) - built)) s"
grep -v -e '^- ' -e '^SDF' -e '^sorry: multi-bit module path' -e '^     : using the LSB delay' $out/run.log \
    | grep -v 'finish called at'
[ $status -eq 124 ] && fail "simulation timed out"

[ -n "$sdf" ] && check_sdf_messages $out/run.log
verdict=$(grep -e '^SCAN SHIFT PASS$' -e '^SCAN SHIFT FAIL$' $out/run.log | tail -n 1)
if [ $broken -eq 0 ]; then
    [ $status -eq 0 ] && [ "$verdict" = "SCAN SHIFT PASS" ] || fail "scan shift of $netlist"
    echo "scan shift: PASS"
    exit 0
fi

# The broken chain must fail at one cycle short, and only that chain
[ $status -eq 0 ] && [ "$verdict" = "SCAN SHIFT FAIL" ] || fail "the bench did not fail the broken netlist"
awk -v expected_0="$(awk '$1 == 0 { print $4 - 1 }' $out/chains/table)" '
    $1 ~ /^[0-7]$/ && NF >= 6 {
        rows++
        if ($1 == 0 && ($5 == 0 || $6 != expected_0)) bad = bad " chain 0 not seen one cycle short;"
        if ($1 != 0 && $5 != 0) bad = bad " chain " $1 " failed too;"
    }
    END {
        if (rows != 8) bad = bad " " rows + 0 " table rows;"
        if (bad != "") { print bad; exit 1 }
    }' $out/run.log > $out/broken_check.log || fail "broken netlist: $(cat $out/broken_check.log)"
echo "scan shift --broken: chain 0 fails one cycle short as it must: PASS"
