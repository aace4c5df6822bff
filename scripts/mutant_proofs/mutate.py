#!/usr/bin/env python3
"""Copy one RTL file with one line changed and its module renamed, for a miter against the original.

A mutant file has four lines: the RTL file, the line number, the text on that line and the text
that replaces it. The run stops if the text is not found exactly once on that line.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant")
    parser.add_argument("--root", default=".")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.mutant) as handle:
        fields = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if len(fields) != 4:
        sys.exit(f"mutate: {args.mutant} needs four lines, has {len(fields)}")
    source, number, original, replacement = fields
    number = int(number)

    with open(f"{args.root}/{source}") as handle:
        lines = handle.readlines()
    if lines[number - 1].count(original) != 1:
        sys.exit(f"mutate: '{original}' is not on {source}:{number} exactly once")
    lines[number - 1] = lines[number - 1].replace(original, replacement)

    # The copy's module gets its own name, so that both copies can stand in one design
    modules = [index for index, line in enumerate(lines) if re.match(r"\s*module\s+\w+", line)]
    if len(modules) != 1:
        sys.exit(f"mutate: {source} must hold exactly one module")
    lines[modules[0]] = re.sub(r"module\s+(\w+)", r"module \1_mutant", lines[modules[0]], count=1)

    with open(args.output, "w") as handle:
        handle.write(f"// Mutant of {source} written by scripts/mutant_proofs/mutate.py from {args.mutant}\n")
        handle.writelines(lines)


if __name__ == "__main__":
    main()
