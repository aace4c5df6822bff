#!/usr/bin/env python3
"""Judge the core_clk spread in clock reports written by scripts/clock_report.tcl."""
import re
import sys

SPREAD_NS = 0.5
INSERTION_NS = 3.0
CLOCK = "core_clk"

HEADER = re.compile(r"^Clock arrival at the sinks of (\S+), (\w+) corner, mode (\w+), ")
ROW = re.compile(r"^(\S+)\s+(registers|SRAM pins|all sinks)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}: no header line")
    rows = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) == 4 and fields[3] == "0":
            continue
        row = ROW.match(line)
        if not row:
            raise ValueError(f"{path}: unread line '{line}'")
        clock, kind, count = row.group(1), row.group(2), int(row.group(3))
        minimum, mean, maximum = (float(row.group(index)) for index in (4, 5, 6))
        rows[(clock, kind)] = (count, minimum, mean, maximum)
    return header.group(1), header.group(2), header.group(3), rows


def main(paths):
    if not paths:
        print("usage: clock_spread.py REPORT...")
        return 2
    failures = 0
    judged = 0
    for path in paths:
        try:
            stage, corner, mode, rows = read_report(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {error}")
            return 2
        if corner != "slow":
            continue
        if (CLOCK, "registers") not in rows or (CLOCK, "SRAM pins") not in rows:
            print(f"ERROR {path}: no {CLOCK} register or SRAM row")
            return 2
        judged += 1
        count, minimum, mean, maximum = rows[(CLOCK, "registers")]
        sram_count, sram_min, _, sram_max = rows[(CLOCK, "SRAM pins")]
        misses = []
        if mean - minimum > SPREAD_NS:
            misses.append(f"earliest register {mean - minimum:.3f} ns under the mean")
        if maximum - mean > SPREAD_NS:
            misses.append(f"latest register {maximum - mean:.3f} ns over the mean")
        if maximum > INSERTION_NS:
            misses.append(f"insertion {maximum:.3f} ns")
        if sram_max >= mean:
            misses.append(f"latest SRAM pin {sram_max:.3f} ns not before the register mean")
        verdict = "FAIL" if misses else "pass"
        print(f"{verdict} {stage} {mode} {corner}: {count} registers {minimum:.3f} to {maximum:.3f} ns, "
              f"mean {mean:.3f}; {sram_count} SRAM pins {sram_min:.3f} to {sram_max:.3f} ns")
        for miss in misses:
            print(f"  {miss}")
        failures += bool(misses)
    if not judged:
        print("ERROR no slow-corner report among the inputs")
        return 2
    print(f"{judged - failures} of {judged} slow-corner reports within {SPREAD_NS} ns of the mean "
          f"and {INSERTION_NS} ns of insertion")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
