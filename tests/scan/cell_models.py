import argparse
import glob
import gzip
import json
import os
import re
import sys

import netlist

PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_(R|L|SL)$")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


# LIBERTY
def liberty_groups(text):
    """Parse Liberty text into nested (kind, arguments, attributes, groups)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
                continue
            if tokens[position] != "(":
                raise ValueError(f"liberty: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    return group_body()[1]


def cell_text(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        start = text.find(f"cell({name})")
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError(f"liberty: cell {name} is not closed")


def describe_cell(text):
    (kind, arguments, attributes, groups), = liberty_groups(text)
    pins = {}
    functions = {}
    state = None
    for group_kind, group_arguments, group_attributes, _ in groups:
        if group_kind == "pin":
            direction = group_attributes.get("direction")
            if direction in ("input", "output"):
                pins[group_arguments[0]] = [direction, None, None]
            if direction == "output" and "function" in group_attributes:
                functions[group_arguments[0]] = group_attributes["function"]
        elif group_kind in ("ff", "latch", "statetable"):
            if group_kind != "ff" or state:
                return {"pins": pins, "unsupported": group_kind}
            state = {"names": group_arguments,
                     "clocked_on": group_attributes.get("clocked_on"),
                     "next_state": group_attributes.get("next_state")}
    return {"pins": pins, "functions": functions, "ff": state}


def write_liberty(path, cells):
    lines = ["library (scan_cells) {"]
    for name, cell in sorted(cells.items()):
        lines.append(f"  cell ({name}) {{")
        for pin, (direction, _, _) in cell["pins"].items():
            lines.append(f"    pin ({pin}) {{")
            lines.append(f"      direction : {direction};")
            if pin in cell["functions"]:
                lines.append(f"      function : \"{cell['functions'][pin]}\";")
            lines.append("    }")
        if cell["ff"]:
            state = cell["ff"]
            lines.append(f"    ff ({', '.join(state['names'])}) {{")
            lines.append(f"      clocked_on : \"{state['clocked_on']}\";")
            lines.append(f"      next_state : \"{state['next_state']}\";")
            lines.append("    }")
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# OWN MODELS
def own_models(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
        pins = {}
        for port in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
            direction, msb, lsb, name = port.groups()
            pins[name] = [direction, int(msb) if msb else None, int(lsb) if lsb else None]
        cells[match.group(1)] = {"pins": pins, "functions": {}, "ff": None, "own": True}
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # CELLS IN USE
    modules = {}
    for path in args.netlists:
        modules.update(netlist.read_netlist(path))
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)

    own = own_models(args.own)
    cells = {name: own[name] for name in used & set(own)}
    physical = sorted(name for name in used if PHYSICAL.match(name))
    for name in physical:
        cells[name] = {"pins": {}, "functions": {}, "ff": None, "own": True}

    # KIT LIBERTY AT SS
    wanted = used - set(cells)
    liberty_files = sorted(glob.glob(os.path.join(args.liberty_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    liberty_files = [path for path in liberty_files if "_SRAM_" not in path and "FAKE" not in path]
    if not liberty_files:
        sys.exit(f"cell models: no SS Liberty in {args.liberty_dir}")
    from_liberty = {}
    for path in liberty_files:
        if not wanted:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in sorted(wanted):
            cell = cell_text(text, name)
            if cell:
                description = describe_cell(cell)
                if "unsupported" in description:
                    sys.exit(f"cell models: {name} has a {description['unsupported']} group, write its model in {args.own}")
                from_liberty[name] = description
        wanted -= set(from_liberty)

    if wanted:
        sys.exit("cell models: no model for " + ", ".join(sorted(wanted)))
    cells.update(from_liberty)

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    write_liberty(os.path.join(args.out, "cells.lib"), from_liberty)
    with open(os.path.join(args.out, "physical.v"), "w") as handle:
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    with open(os.path.join(args.out, "cells.json"), "w") as handle:
        json.dump(cells, handle, indent=1, sort_keys=True)
    print(f"cell models: {len(from_liberty)} from Liberty, {len(cells) - len(from_liberty) - len(physical)} own, "
          f"{len(physical)} physical-only")


if __name__ == "__main__":
    main()
