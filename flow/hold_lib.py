#!/usr/bin/env python3
"""Writes a sequential library for the top's hold stage (flow/hold.tcl).

usage: flow/hold_lib.py KIT_LIB OUTPUT

The falling arc from CLK to GCLK of the kit's clock gates carries the
condition (ENA) + (!ENA * SE). Sign-off's copies of these libraries have
that one condition taken off (its rising arc, power and pulse-width groups
keep theirs), and its hold checks behind the gates differ from a session's
on the kit's libraries (route_r8). The hold stage reads its sequential
libraries the same way as sign-off. A library without such an arc fails,
since the stage would then time it otherwise than sign-off.
"""
import os
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main(source, output):
    removed = 0
    lines = []
    timing_type = None
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("timing ("):
                timing_type = None
            elif text.startswith("timing_type :"):
                timing_type = text.split(":", 1)[1].strip(" ;")
            elif text == CONDITION and timing_type == "combinational_fall":
                removed += 1
                continue
            lines.append(line)
    if not removed:
        sys.exit(f"hold_lib: {source} has no line '{CONDITION}'")
    with open(output + ".tmp", "w") as handle:
        handle.writelines(lines)
    os.replace(output + ".tmp", output)
    print(f"hold_lib: {output}, {removed} conditions taken off")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
