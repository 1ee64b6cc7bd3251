#!/usr/bin/env python3
"""Holds a netlist of bre_search to the kept peak-rule flag path of design review R5."""
import re
import sys

ROWS = 256


def main(path):
    text = open(path).read()
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M)
    column = [name for master, name in cells
              if re.match(r"(DFF|SDF)", master) and re.search(r"gen_row\[\d+\]\.header_flag", name)]
    read_bit = [name for master, name in cells
                if re.match(r"(DFF|SDF)", master) and re.fullmatch(r"\\?header_flag\S*", name)]
    ties = [name for master, name in cells if master.startswith("TIELO") and "u_flag_tie" in name]
    buffers = [name for master, name in cells if master.startswith("BUF") and "u_flag_buffer" in name]

    problems = []
    if len(set(column)) != ROWS:
        problems.append(f"{len(set(column))} flag column flops, {ROWS} expected")
    if not read_bit:
        problems.append("no flag read register")
    if len(ties) != 1:
        problems.append(f"{len(ties)} kept flag tie cells, 1 expected")
    if len(buffers) != 1:
        problems.append(f"{len(buffers)} kept flag buffers, 1 expected")

    print(f"flag path in {path}: {len(set(column))} column flops, {len(read_bit)} read register, "
          f"{len(ties)} tie, {len(buffers)} buffer")
    for problem in problems:
        print(f"check_flag_path: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_flag_path.py NETLIST")
    sys.exit(main(sys.argv[1]))
