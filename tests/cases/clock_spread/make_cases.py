#!/usr/bin/env python3
"""Writes the clock spread cases in this folder, in the format of scripts/clock_report.tcl."""

HEAD = ("Clock arrival at the sinks of 6_final, {corner} corner, mode {mode}, "
        "parasitics 5_4_eco_{corner}.spef (late arrival of the rising edge, ns)\n")
COLUMNS = "%-10s %-10s %7s %8s %8s %8s %8s\n" % ("clock", "pins", "count", "min", "mean", "max", "skew")


def row(clock, kind, count, minimum, mean, maximum):
    return "%-10s %-10s %7d %8.3f %8.3f %8.3f %8.3f\n" % (
        clock, kind, count, minimum, mean, maximum, maximum - minimum)


def report(corner, mode, registers, srams):
    text = HEAD.format(corner=corner, mode=mode) + COLUMNS
    text += row("core_clk", "all sinks", 12242, min(registers[0], srams[0]), registers[1],
                max(registers[2], srams[2]))
    text += row("core_clk", "registers", 12218, *registers)
    text += row("core_clk", "SRAM pins", 24, *srams)
    text += row("tck", "all sinks", 93, 1.591, 1.692, 1.791)
    text += row("tck", "registers", 93, 1.591, 1.692, 1.791)
    text += "%-10s %-10s %7d\n" % ("ltx_clk", "all sinks", 0)
    return text


# Register and SRAM pin arrivals in ns (min, mean, max)
CASES = {
    "pass": ("slow", "func", (2.006, 2.367, 2.768), (1.880, 1.990, 2.086)),
    "early_register": ("slow", "shift", (1.810, 2.356, 2.637), (1.796, 2.000, 2.200)),
    "late_register": ("slow", "func", (2.006, 2.367, 2.900), (1.880, 1.990, 2.086)),
    "insertion": ("slow", "func", (2.600, 2.900, 3.050), (2.500, 2.550, 2.600)),
    "late_sram": ("slow", "func", (2.006, 2.367, 2.768), (1.880, 2.100, 2.372)),
    "fast_only": ("fast", "func", (0.880, 1.065, 1.224), (0.803, 0.950, 1.000)),
}

for name, (corner, mode, registers, srams) in CASES.items():
    with open(f"{name}.rpt", "w") as stream:
        stream.write(report(corner, mode, registers, srams))

lines = report(*CASES["pass"]).splitlines(True)
lines.insert(4, "core_clk   registers  garbled\n")
with open("unread.rpt", "w") as stream:
    stream.write("".join(lines))
