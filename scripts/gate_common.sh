# Shared parts of scripts/gate_mbist.sh and scripts/scan_shift.sh, sourced
# from the repository root. Each script sets verdict_name before calling fail.

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
memories="$kit/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

fail() {
    echo "ERROR $*"
    echo "$verdict_name: FAIL"
    exit 1
}

# Option checks
check_simulator() {
    case $simulator in
        verilator|icarus) ;;
        *) fail "unknown simulator '$simulator'" ;;
    esac
}

check_sdf() {
    [ -n "$sdf" ] || return 0
    [ $simulator = icarus ] || fail "SDF runs need --simulator icarus"
    [ -z "$1" ] || [ $models = kit ] || fail "SDF runs need --kit-models, the Liberty-derived models have no timing paths"
    [ -f "$sdf" ] || fail "missing $sdf"
    sdf=$(cd "$(dirname "$sdf")" && pwd)/$(basename "$sdf")
}

# Icarus build log
# Icarus drops the kit's ifnone edge paths and copies the delayed nets of
# timing checks from their pins. Anything else it reports stops here.
check_icarus_build() {
    unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'warning: Timing checks are not supported' "$1" | grep -c -i 'sorry\|error')
    [ "$unexpected" -eq 0 ] || fail "$unexpected unexpected lines in $1"
}

# Pins on a shared net: shared_pins NETLIST LIST
# Icarus merges the ports of a cell that one net drives, and names every
# path from them after the first of those pins in sort order (A_BIST_CLK
# where the SRAM's A_CLK, A_BIST_CLK, B_CLK and B_BIST_CLK share a clock
# leaf, A0 where a mux has one net on A0 and A1). Paths written from the
# other pins are not found, so they are renamed in the SDF copy.
shared_pins() {
    awk '
        function flush(   rest, pin, net, pins, first, count) {
            rest = text
            while (match(rest, /[.][A-Za-z0-9_]+[(][^(){}]*[)]/)) {
                pin = substr(rest, RSTART + 1, RLENGTH - 2)
                rest = substr(rest, RSTART + RLENGTH)
                net = substr(pin, index(pin, "(") + 1)
                pin = substr(pin, 1, index(pin, "(") - 1)
                gsub(/ /, "", net)
                if (net == "" || net ~ /^[0-9]+.b/) continue
                on_net[net] = (net in on_net) ? on_net[net] " " pin : pin
            }
            for (net in on_net) {
                count = split(on_net[net], pins, " ")
                if (count < 2) continue
                first = pins[1]
                for (pin = 2; pin <= count; pin++) if (pins[pin] < first) first = pins[pin]
                for (pin = 1; pin <= count; pin++) print instance, pins[pin], first
            }
            delete on_net
        }
        !inside && /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +[(]/ && $1 !~ /^(module|wire|input|output|inout|assign)$/ {
            inside = 1
            instance = $2
            sub(/^\\/, "", instance)
            text = ""
        }
        inside {
            text = text " " $0
            if (/[)];[ ]*$/) { flush(); inside = 0 }
        }' "$1" > "$2"
}

# Icarus copy of the SDF: icarus_sdf SDF COPY SHARED [LATCHES]
# Icarus looks every INTERCONNECT pin up by name in the flat top scope and
# had read 2% of them after 14 minutes, it rejects OpenSTA's COND
# expressions, and it has no timing checks, so the copy keeps the
# unconditional cell paths alone. OpenSTA writes an unconditional path for
# every pin pair that has COND paths.
# The SRAMs' paths to bus bits (IOPATH A_CLK A_DOUT[0]) stop Icarus's SDF
# parser, and the kit models declare one path for the whole bus, so the bits
# of each bus are merged into one path with their largest delays. Paths
# that meet under one name after the renaming of shared_pins are merged
# the same way.
# Lockup latches named in LATCHES are left out, because the scan bench
# models them with a fixed delay.
icarus_sdf() {
    awk -v shared="$3" -v latches="$4" '
        function envelope(text, slot,   triple) {
            gsub(/[()]/, "", text)
            if (text == "") return
            if (split(text, triple, "::") != 2 || triple[1] !~ /^[0-9.]+$/ || triple[2] !~ /^[0-9.]+$/) {
                print "unparsed path at line " NR ": " $0 > "/dev/stderr"
                failed = 1
                exit 1
            }
            if (!((key, slot, "min") in bus) || triple[1] + 0 < bus[key, slot, "min"]) bus[key, slot, "min"] = triple[1] + 0
            if (!((key, slot, "max") in bus) || triple[2] + 0 > bus[key, slot, "max"]) bus[key, slot, "max"] = triple[2] + 0
            if (!((key, slot, "low") in bus) || triple[2] + 0 < bus[key, slot, "low"]) bus[key, slot, "low"] = triple[2] + 0
            if (bus[key, slot, "max"] - bus[key, slot, "low"] > spread) spread = bus[key, slot, "max"] - bus[key, slot, "low"]
        }
        function delay_text(slot) {
            if (!((key, slot, "max") in bus)) return "()"
            return sprintf("(%.3f::%.3f)", bus[key, slot, "min"], bus[key, slot, "max"])
        }
        BEGIN {
            while ((getline line < shared) > 0) {
                split(line, field, " ")
                if (field[2] != field[3]) rename[field[1], field[2]] = field[3]
                merged_cell[field[1]] = 1
            }
            if (latches != "") while ((getline name < latches) > 0) latched[name] = 1
        }
        /^ \(CELL$/ { inside = 1; count = 0; has_path = 0; instance = ""; delete bus }
        inside && /^  \(INSTANCE / {
            name = $2
            sub(/\)$/, "", name)
            if (name in latched) { lockups++; inside = 0; dropping = 1; next }
            instance = name
            gsub(/\\/, "", instance)
        }
        dropping { if (/^ \)$/) dropping = 0; next }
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
        inside && /^ *\(IOPATH / && ($3 ~ /\[[0-9]+\]$/ || instance in merged_cell) {
            source = $2
            port = $3
            if (port ~ /\[[0-9]+\]$/) { sub(/\[[0-9]+\]$/, "", port); bits++ }
            if ((instance, source) in rename) source = rename[instance, source]
            key = source " " port
            if (!((key, "seen") in bus)) {
                bus[key, "seen"] = 1
                block[++count] = "@path " key
                merged++
                if (source != $2) renamed++
            }
            routed++
            envelope($4, "rise")
            envelope($5, "fall")
            has_path = 1
            next
        }
        inside && /^ *\(IOPATH / { paths++; has_path = 1 }
        inside {
            block[++count] = $0
            if (/^ \)$/) {
                if (has_path) for (line = 1; line <= count; line++) {
                    if (block[line] ~ /^@path /) {
                        key = substr(block[line], 7)
                        printf "    (IOPATH %s %s %s)\n", key, delay_text("rise"), delay_text("fall")
                    } else print block[line]
                }
                inside = 0
            }
            next
        }
        { print }
        END {
            if (failed) exit 1
            printf "sdf: %d cell paths kept, %d rewritten into %d (%d SRAM bus bits, %d renamed for shared nets, " \
                "merged delays within %.3f ns), %d conditional paths, %d wire delays (largest %.3f ns) and " \
                "%d timing check blocks left out", paths, routed, merged, bits, renamed, spread, \
                conditions, wires, largest, checks > "/dev/stderr"
            if (latches != "") printf ", %d lockup latches", lockups > "/dev/stderr"
            printf "\n" > "/dev/stderr"
            if (paths == 0) exit 1
        }' "$1" > "$2"
}

# SDF messages of a run
# Icarus reports "Cannot find core in scope" for an instance with a dot in
# its flat name, then finds it under the whole name and annotates it, as a
# probe with such names showed. Those lines are counted apart, and any other
# SDF message fails the run. The "sorry: multi-bit module path delays"
# notes that Icarus prints for the SRAMs' bus paths are counted too.
check_sdf_messages() {
    dotted=$(grep -c '^SDF ERROR: .*: Cannot find [^ .]* in scope [^ ]*\.$' "$1")
    sdf_messages=$(grep '^SDF ERROR\|^SDF WARNING' "$1" | grep -c -v ': Cannot find [^ .]* in scope [^ ]*\.$')
    bus_notes=$(grep -c '^sorry: multi-bit module path delays are currently not fully supported' "$1")
    echo "sdf: $dotted dotted instance names looked up twice, $bus_notes multi-bit path notes," \
        "$sdf_messages other annotation messages"
    [ "$sdf_messages" -eq 0 ] || fail "the SDF was not annotated in full, see $1"
}
