#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(100000)

# SIMULATION WORDS
# Every register, macro output and input port gets a random word of its own.
# Segments of low and high density catch nets that are rarely 0 or rarely 1,
# such as wide comparisons.
SEGMENT_BITS = 4096
DENSITIES = [(1, 1), (1, 1), (1, 1), (2, 1), (2, 0), (3, 1), (3, 0), (5, 1), (5, 0)]
WIDTH = SEGMENT_BITS * len(DENSITIES)
MASK = (1 << WIDTH) - 1

FLOP = re.compile(r"^(SDFH|DFFHQN|DFFLQN|DFFHQ|DFFLQ)")
ANONYMOUS = re.compile(r"^_(\d+)_$")


def random_word(name):
    generator = random.Random(name)
    word = 0
    for index, (depth, high) in enumerate(DENSITIES):
        segment = generator.getrandbits(SEGMENT_BITS)
        for _ in range(depth - 1):
            other = generator.getrandbits(SEGMENT_BITS)
            segment = segment | other if high else segment & other
        word |= segment << (index * SEGMENT_BITS)
    return word


def plain(name):
    return name.replace("\\", "")


# Synthesis names a register after its output wire and its cell type
# (count$_SDFFE_PN0P_), and a new enable or reset changes the type.
def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", plain(name))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return lambda *args: 0
    if expression.strip() == "1":
        return lambda *args: MASK
    return eval(f"lambda {', '.join(inputs)}: ({expression})")


class Library:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}
        self.mapping_cache = {}

    def kind(self, master):
        if FLOP.match(master):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        outputs = self.functions.get(master)
        if outputs and all("IQ" not in text for text in outputs.values()):
            return "logic"
        return "macro"

    def inputs(self, master):
        return sorted({name for text in self.functions[master].values()
                       for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)})

    # Pin orders under which a cell computes the same function, for instance
    # A1 and A2 of an AO21 swapped.
    def mappings(self, base_master, revb_master):
        key = (base_master, revb_master)
        if key in self.mapping_cache:
            return self.mapping_cache[key]
        result = []
        base_outputs = self.functions.get(base_master, {})
        revb_outputs = self.functions.get(revb_master, {})
        if (len(base_outputs) == 1 and len(revb_outputs) == 1
                and list(base_outputs) == list(revb_outputs)):
            pins = self.inputs(base_master)
            if pins == self.inputs(revb_master) and len(pins) <= 6:
                generator = random.Random(1)
                values = [generator.getrandbits(64) for _ in pins]
                out = list(base_outputs)[0]
                mask = (1 << 64) - 1
                reference = self.evaluate(base_master, out, dict(zip(pins, values))) & mask
                for order in itertools.permutations(range(len(pins))):
                    permuted = {pins[order[index]]: values[index] for index in range(len(pins))}
                    if self.evaluate(revb_master, out, permuted) & mask == reference:
                        # revision-B pin -> base pin
                        result.append({pins[order[index]]: pins[index] for index in range(len(pins))})
        self.mapping_cache[key] = result
        return result

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin]
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            self.compiled[key] = (compile_function(text, names), names)
        function, names = self.compiled[key]
        return function(*[inputs[name] for name in names]) & MASK

    def is_buffer(self, master):
        outputs = self.functions.get(master, {})
        return self.kind(master) == "logic" and len(outputs) == 1 and list(outputs.values())[0].strip() == "A"

    def is_inverter(self, master):
        outputs = self.functions.get(master, {})
        return self.kind(master) == "logic" and len(outputs) == 1 and list(outputs.values())[0].strip() == "!A"


# NETLISTS
class Netlist:
    def __init__(self):
        self.cells = {}        # name -> master
        self.pins = {}         # name -> {pin: net}
        self.directions = {}   # name -> {pin: "input" | "output"}
        self.ports = {}        # name -> (direction, net)
        self.driver = {}       # net -> (cell, pin) or ("", port)
        self.loads = defaultdict(set)

    def add_pin(self, cell, pin, direction, net):
        self.pins[cell][pin] = net
        self.directions[cell][pin] = direction
        if direction == "output":
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].add((cell, pin))

    def add_cell(self, name, master):
        self.cells[name] = master
        self.pins[name] = {}
        self.directions[name] = {}

    def add_port(self, name, direction, net):
        self.ports[name] = (direction, net)
        if direction == "input":
            self.driver[net] = ("", name)
        else:
            self.loads[net].add(("", name))


def read_database_dump(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                netlist.add_cell(fields[1], fields[2])
            elif fields[0] == "C":
                netlist.add_pin(fields[1], fields[2], fields[3], fields[4])
            elif fields[0] == "P":
                netlist.add_port(fields[1], fields[2], fields[3])
    return netlist


def read_synthesized(path, top, liberty):
    with tempfile.TemporaryDirectory() as folder:
        script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
        script += f"read_verilog {path}; hierarchy -top {top}; write_json {folder}/netlist.json"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(f"{folder}/netlist.json") as handle:
            module = json.load(handle)["modules"][top]

    names = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and (bit not in names or not entry.get("hide_name")):
                names[bit] = name if len(entry["bits"]) == 1 else f"{name}[{index}]"

    def net(bit):
        if bit in ("0", "1"):
            return f"CONST{bit}"
        if not isinstance(bit, int):
            return "CONSTx"
        return names.get(bit, f"bit{bit}")

    netlist = Netlist()
    for name, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            netlist.add_port(name if len(bits) == 1 else f"{name}[{index}]", entry["direction"], net(bit))
    for name, entry in module["cells"].items():
        netlist.add_cell(name, entry["type"])
        for pin, bits in entry["connections"].items():
            direction = entry["port_directions"][pin]
            for index, bit in enumerate(bits):
                netlist.add_pin(name, pin if len(bits) == 1 else f"{pin}[{index}]", direction, net(bit))
    return netlist


# SIGNATURES
def simulate(netlist, library, source_word):
    words = {"CONST0": 0, "CONST1": MASK, "CONSTx": 0}
    pending = {}
    ready = []
    for cell, master in netlist.cells.items():
        kind = library.kind(master)
        outputs = [pin for pin, d in netlist.directions[cell].items() if d == "output"]
        if kind in ("logic", "tie"):
            inputs = [net for pin, net in netlist.pins[cell].items() if netlist.directions[cell][pin] == "input"]
            pending[cell] = len(inputs)
            if not inputs:
                ready.append(cell)
        else:
            for pin in outputs:
                words[netlist.pins[cell][pin]] = source_word("cell", (cell, pin))
    for port, (direction, net) in netlist.ports.items():
        if direction == "input":
            words[net] = source_word("port", port)

    waiting = defaultdict(list)
    for cell, count in pending.items():
        for pin, net in netlist.pins[cell].items():
            if netlist.directions[cell][pin] == "input":
                waiting[net].append(cell)

    def release(net):
        for cell in waiting.get(net, ()):
            pending[cell] -= 1
            if pending[cell] == 0:
                ready.append(cell)

    for net in list(words):
        release(net)
    for net in netlist.loads:
        if net not in words and net not in netlist.driver:
            words[net] = source_word("undriven", net)
            release(net)

    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        master = netlist.cells[cell]
        values = {pin: words[net] for pin, net in netlist.pins[cell].items()
                  if netlist.directions[cell][pin] == "input"}
        for pin, net in netlist.pins[cell].items():
            if netlist.directions[cell][pin] == "output":
                words[net] = library.evaluate(master, pin, values)
                release(net)
    stuck = [cell for cell, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"cone_patch: {len(stuck)} cells never evaluated (loop or undriven input), e.g. {stuck[:3]}")
    return words, order


# PATCH BUILDING
# Writes the edits that give base nets the functions of revision-B nets.
# A revision-B net is taken from an equal base net where one exists, from an
# inverter on the complement, and otherwise from a copy of its driver.
class Builder:
    def __init__(self, base, revb, words, library, available, base_roots, prefix):
        self.base = base
        self.revb = revb
        self.words = words
        self.library = library
        self.available = available
        self.base_roots = base_roots
        self.prefix = prefix
        self.lines = []
        self.count = 0
        self.new_cells = {}
        self.new_flops = {}
        self.implemented = {}
        self.by_word = {}

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def new_net(self):
        name = self.fresh("net")
        self.lines.append(["net", name])
        return name

    def new_cell(self, master, kind="cell"):
        name = self.fresh(kind)
        self.lines.append(["cell", name, master])
        self.new_cells[name] = master
        return name

    def resolve(self, net):
        while True:
            driver = self.revb.driver.get(net)
            if not driver or driver[0] == "" or not self.library.is_buffer(self.revb.cells[driver[0]]):
                return net
            net = self.revb.pins[driver[0]]["A"]

    def constant(self, word):
        for candidate in self.available.get(word, ()):
            cell, _ = self.base.driver[candidate]
            if cell and self.library.kind(self.base.cells[cell]) == "tie":
                return candidate
        key = ("tie", word)
        if key not in self.implemented:
            tie = self.new_cell("TIEHIx1_ASAP7_75t_R" if word else "TIELOx1_ASAP7_75t_R", "tie")
            out = self.new_net()
            self.lines.append(["connect", tie, "H" if word else "L", out])
            self.implemented[key] = out
        return self.implemented[key]

    def implement(self, net, target=None):
        net = self.resolve(net)
        if target is None and net in self.implemented:
            return self.implemented[net]
        word = self.words[net]
        match = None
        if word in (0, MASK):
            match = self.constant(word)
        elif self.available.get(word):
            match = self.available[word][0]
        elif net in self.implemented:
            match = self.implemented[net]
        elif word in self.by_word:
            match = self.by_word[word]
        if match is not None:
            if target is None:
                self.implemented[net] = match
                return match
            buffer = self.new_cell("BUFx2_ASAP7_75t_R", "buffer")
            self.lines.append(["connect", buffer, "A", match])
            self.lines.append(["connect", buffer, "Y", target])
            return target
        inverse = self.available.get(~word & MASK)
        if inverse:
            inverter = self.new_cell("INVx1_ASAP7_75t_R", "inverter")
            self.lines.append(["connect", inverter, "A", inverse[0]])
            out = target if target is not None else self.new_net()
            self.lines.append(["connect", inverter, "Y", out])
            if target is None:
                self.implemented[net] = out
            self.by_word.setdefault(word, out)
            return out
        if net not in self.revb.driver:
            raise SystemExit(f"cone_patch: revision-B net {net} has no driver and no match")
        cell, pin = self.revb.driver[net]
        if cell == "":
            raise SystemExit(f"cone_patch: port {pin} of revision B has no match in the database")
        master = self.revb.cells[cell]
        kind = self.library.kind(master)
        out = target if target is not None else self.new_net()
        if target is None:
            self.implemented[net] = out
        self.by_word.setdefault(word, out)
        if kind == "flop":
            name = escaped(cell)
            scan_master = re.sub(r"^DFFHQN", "SDFH", master)
            root_key = self.base_roots(cell)
            self.lines.append(["flop", name, scan_master, root_key])
            self.new_flops[name] = (scan_master, root_key)
            self.lines.append(["connect", name, pin, out])
            self.lines.append(["connect", name, "D", self.implement(self.revb.pins[cell]["D"])])
            return out
        if kind not in ("logic", "tie"):
            raise SystemExit(f"cone_patch: revision-B {kind} {cell} has no match in the database")
        name = self.new_cell(master)
        for input_pin, input_net in sorted(self.revb.pins[cell].items()):
            if self.revb.directions[cell][input_pin] == "input":
                self.lines.append(["connect", name, input_pin, self.implement(input_net)])
        self.lines.append(["connect", name, pin, out])
        return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="connectivity dump of the routed database")
    parser.add_argument("--revision", required=True, help="revision-B synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="revb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(read_functions(args.liberty))
    base = read_database_dump(args.database)
    revb = read_synthesized(args.revision, args.top, args.liberty)
    report = []

    # REGISTER NAMES
    # Registers and macros carry their names through scan and placement.
    # Cells that synthesis left unnamed are paired in order of their numbers.
    base_by_plain = {register_name(name): name for name in base.cells}
    if len(base_by_plain) != len(base.cells):
        raise SystemExit("cone_patch: two cells of the database share a register name")
    anchor_kinds = ("flop", "gate", "macro")
    base_anonymous = defaultdict(list)
    revb_anonymous = defaultdict(list)
    for netlist, found in ((base, base_anonymous), (revb, revb_anonymous)):
        for name, master in netlist.cells.items():
            kind = library.kind(master)
            match = ANONYMOUS.match(name)
            if kind in anchor_kinds and match:
                found[kind].append((int(match.group(1)), name))
    to_base = {}
    for kind in anchor_kinds:
        if len(revb_anonymous[kind]) != len(base_anonymous[kind]):
            raise SystemExit(f"cone_patch: {len(revb_anonymous[kind])} unnamed {kind} cells in revision B, "
                             f"{len(base_anonymous[kind])} in the database")
        for (_, revb_name), (_, base_name) in zip(sorted(revb_anonymous[kind]), sorted(base_anonymous[kind])):
            to_base[revb_name] = base_name
    for name, master in revb.cells.items():
        if library.kind(master) in anchor_kinds and name not in to_base and register_name(name) in base_by_plain:
            to_base[name] = base_by_plain[register_name(name)]
    base_ports = {plain(name): name for name in base.ports}

    new_flops = [name for name, master in revb.cells.items()
                 if library.kind(master) == "flop" and name not in to_base]
    other_new = [name for name, master in revb.cells.items()
                 if library.kind(master) in ("gate", "macro") and name not in to_base]
    kept = set(to_base.values())
    removed_anchors = [name for name, master in base.cells.items()
                       if library.kind(master) in anchor_kinds and name not in kept]
    if other_new or removed_anchors:
        raise SystemExit(f"cone_patch: clock gates or macros added {other_new[:5]} or registers removed "
                         f"{removed_anchors[:5]}, which this script does not handle")

    # SIGNATURES
    def base_word(kind, key):
        if kind == "cell":
            return random_word(f"{key[0]}/{key[1]}")
        if kind == "port":
            return random_word(f"port/{plain(key)}")
        return random_word(f"undriven/{key}")

    def revb_word(kind, key):
        if kind == "cell":
            cell, pin = key
            if cell in to_base:
                return random_word(f"{to_base[cell]}/{pin}")
            return random_word(f"new/{cell}/{pin}")
        if kind == "port":
            return random_word(f"port/{key}")
        return random_word(f"undriven-revb/{key}")

    base_words, base_order = simulate(base, library, base_word)
    revb_words, _ = simulate(revb, library, revb_word)

    # ENDPOINTS
    # Register D pins, clock-gate enables, macro inputs and output ports.
    # Scan pins belong to the chains and scan outputs to stitching.
    endpoints = []
    for name, master in revb.cells.items():
        if library.kind(master) not in anchor_kinds or name not in to_base:
            continue
        for pin, net in revb.pins[name].items():
            if revb.directions[name][pin] == "input" and pin not in ("CLK", "SE", "SI"):
                endpoints.append(((to_base[name], pin), net))
    for port, (direction, net) in revb.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            endpoints.append((("", base_ports[port]), net))

    def base_net(pin):
        cell, name = pin
        if cell == "":
            return base.ports[name][1]
        return base.pins[cell].get(name)

    changed = {pin: net for pin, net in endpoints if base_words.get(base_net(pin)) != revb_words[net]}
    report.append(f"endpoints {len(endpoints)}, changed {len(changed)}, new registers {len(new_flops)}")

    # CLOCKS
    # Every register keeps its clock leaf, so a register whose clock gate
    # differs between the revisions cannot be patched here.
    def clock_root(netlist, cell, names):
        net = netlist.pins[cell].get("CLK")
        while net in netlist.driver:
            driver, pin = netlist.driver[net]
            if driver == "":
                return f"port {plain(pin)}"
            master = netlist.cells[driver]
            if library.kind(master) == "gate":
                return f"gate {plain(names(driver))}"
            if not (library.is_buffer(master) or library.is_inverter(master)):
                return f"cell {driver}"
            net = netlist.pins[driver]["A"]
        return "none"

    base_roots = {name: clock_root(base, name, lambda cell: cell)
                  for name, master in base.cells.items() if library.kind(master) == "flop"}
    moved_clocks = [name for name, master in revb.cells.items()
                    if library.kind(master) == "flop" and name in to_base
                    and clock_root(revb, name, lambda cell: to_base.get(cell, cell)) != base_roots[to_base[name]]]
    if moved_clocks:
        raise SystemExit(f"cone_patch: {len(moved_clocks)} registers change clock, e.g. {moved_clocks[:3]}")

    def revb_root(cell):
        return clock_root(revb, cell, lambda other: to_base.get(other, other))

    def skip_revb_buffers(net):
        while net in revb.driver:
            cell, pin = revb.driver[net]
            if cell == "" or not library.is_buffer(revb.cells[cell]):
                break
            net = revb.pins[cell]["A"]
        return net

    # DEMANDS
    # Going back from the changed endpoints in reverse order of the base
    # logic, a net whose loads all want one new function takes it in place:
    # through a buffer, by new inputs on a cell of the same function (pins
    # possibly swapped), or from new logic in place of its driver. Otherwise
    # each wanting load pin moves to a net of the new function.
    demands = defaultdict(dict)
    for pin, net in changed.items():
        demands[base_net(pin)][pin] = net
    same = {}
    replace = {}
    rewires = []
    retargeted = set()

    # One input of a base cell may take a revision-B net from the cone of the
    # wanted net: the cell's other inputs stay, and the new input only has to
    # agree where the output depends on it. Nets that the base already has
    # cost nothing and come first.
    base_word_set = set(base_words.values())

    def revb_cone(net, depth):
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = revb.driver.get(item)
                if not driver or not driver[0] or library.kind(revb.cells[driver[0]]) != "logic":
                    continue
                for pin, inner in revb.pins[driver[0]].items():
                    if revb.directions[driver[0]][pin] == "input" and inner not in found:
                        found.append(inner)
                        following.append(inner)
            frontier = following
        return found

    # New cells that a revision-B net would need, counting nets that the base
    # has or that earlier decisions already asked for as free.
    planned = set()

    def cone_cost(net, limit=64):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            item = skip_revb_buffers(stack.pop())
            word = revb_words.get(item, 0)
            if word in base_word_set or word in planned or (~word & MASK) in base_word_set:
                continue
            driver = revb.driver.get(item)
            if not driver or not driver[0] or driver[0] in seen:
                continue
            seen.add(driver[0])
            if library.kind(revb.cells[driver[0]]) == "logic":
                stack.extend(inner for pin, inner in revb.pins[driver[0]].items()
                             if revb.directions[driver[0]][pin] == "input")
        return len(seen)

    # Returns (cost, edits, nets) for the cheapest single input change, where
    # edits are (cell, pin, revision-B net) and nets are base nets that take a
    # new function on the way. With depth left, an input net that only this
    # pin loads may itself change one input of its driver.
    def substitution(cell, out, target, care, candidates, depth):
        master = base.cells[cell]
        values = {pin: base_words.get(net, 0) for pin, net in base.pins[cell].items()
                  if base.directions[cell][pin] == "input"}
        best = None
        for pin in sorted(values):
            low = library.evaluate(master, out, {**values, pin: 0})
            high = library.evaluate(master, out, {**values, pin: MASK})
            sensitive = (low ^ high) & care
            if (low ^ target) & ~(low ^ high) & care:
                continue
            needed = ~(high ^ target) & MASK
            for candidate in candidates:
                word = revb_words[candidate]
                if (word ^ needed) & sensitive or word == values[pin]:
                    continue
                cost = cone_cost(candidate)
                if best is None or cost < best[0]:
                    best = (cost, [(cell, pin, candidate)], [])
            net = base.pins[cell][pin]
            driver = base.driver.get(net)
            if (depth and driver and driver[0] and base.loads.get(net) == {(cell, pin)}
                    and library.kind(base.cells[driver[0]]) == "logic"
                    and [d for d in base.directions[driver[0]].values()].count("output") == 1):
                inner = substitution(driver[0], driver[1], needed, sensitive, candidates, depth - 1)
                if inner and (best is None or inner[0] < best[0]):
                    best = (inner[0], inner[1], inner[2] + [net])
        return best

    # An input port keeps its buffer as its only load, so the buffer is never
    # retargeted and a port net never takes a new load.
    def port_buffer(cell):
        if not library.is_buffer(base.cells[cell]):
            return False
        source = base.driver.get(base.pins[cell]["A"])
        return bool(source) and source[0] == ""

    def settle(net):
        wanted = demands.pop(net, None)
        if not wanted:
            return
        loads = base.loads.get(net, set())
        words = {revb_words[rb] for rb in wanted.values()}
        driver = base.driver.get(net)
        if (len(wanted) == len(loads) and len(words) == 1 and driver and driver[0]
                and library.kind(base.cells[driver[0]]) in ("logic", "tie")
                and not port_buffer(driver[0])):
            wanted_net = next(iter(wanted.values()))
            cell = driver[0]
            master = base.cells[cell]
            retargeted.add(net)
            if library.is_buffer(master):
                demands[base.pins[cell]["A"]][(cell, "A")] = wanted_net
                return
            source = skip_revb_buffers(wanted_net)
            target_word = revb_words[source]
            outputs = [pin for pin, d in base.directions[cell].items() if d == "output"]
            single = None
            if library.kind(master) == "logic" and len(outputs) == 1:
                single = substitution(cell, outputs[0], target_word, MASK, revb_cone(source, 4), 1)

            def apply(single):
                cost, edits, nets = single
                for edit_cell, edit_pin, candidate in edits:
                    demands[base.pins[edit_cell][edit_pin]][(edit_cell, edit_pin)] = candidate
                    same[edit_cell] = [(edit_pin, candidate)]
                    planned.add(revb_words[candidate])
                retargeted.update(nets)

            mapped = None
            revb_driver = revb.driver.get(source)
            if (revb_driver and revb_driver[0] and library.kind(revb.cells[revb_driver[0]]) == "logic"
                    and target_word not in (0, MASK)):
                revb_cell = revb_driver[0]
                for mapping in library.mappings(master, revb.cells[revb_cell]):
                    misses = [(base_pin, revb.pins[revb_cell][revb_pin]) for revb_pin, base_pin in mapping.items()
                              if base_words.get(base.pins[cell].get(base_pin)) != revb_words[revb.pins[revb_cell][revb_pin]]]
                    cost = sum(cone_cost(miss) for _, miss in misses)
                    if mapped is None or cost < mapped[0]:
                        mapped = (cost, misses)
            replaced = cone_cost(source) + 1
            options = [option for option in ((single[0] if single else None, 0), (mapped[0] if mapped else None, 1),
                                             (replaced, 2)) if option[0] is not None]
            choice = min(options)[1]
            if choice == 0:
                apply(single)
                return
            if choice == 1:
                same[cell] = mapped[1]
                for base_pin, revb_net in mapped[1]:
                    demands[base.pins[cell][base_pin]][(cell, base_pin)] = revb_net
                    planned.add(revb_words[revb_net])
                return
            planned.add(target_word)
            replace[net] = wanted_net
            return
        for pin, wanted_net in wanted.items():
            rewires.append((pin, wanted_net))

    for cell in reversed(base_order):
        for pin, net in base.pins[cell].items():
            if base.directions[cell][pin] == "output":
                settle(net)
    for net in list(demands):
        settle(net)

    available = defaultdict(list)
    for net, word in base_words.items():
        if net in retargeted or net.startswith("CONST") or net not in base.driver:
            continue
        cell, pin = base.driver[net]
        if cell and library.kind(base.cells[cell]) == "gate":
            continue
        available[word].append(net)

    # Among equal nets the one nearest its logic driver is taken, so a new
    # load never hangs behind a hold cell or a repair buffer. Input ports come
    # last, behind their buffers.
    def depth(net):
        steps = 0
        while net in base.driver:
            cell, pin = base.driver[net]
            if cell == "" or not library.is_buffer(base.cells[cell]):
                break
            net = base.pins[cell]["A"]
            steps += 1
        return steps

    for word in available:
        available[word].sort(key=lambda net: (base.driver[net][0] == "", depth(net), net))

    # EDITS
    builder = Builder(base, revb, revb_words, library, available, revb_root, args.prefix)
    for net, wanted_net in sorted(replace.items()):
        cell, pin = base.driver[net]
        builder.lines.append(["disconnect", cell, pin])
        builder.implement(wanted_net, target=net)
    for (cell, pin), wanted_net in sorted(rewires):
        builder.lines.append(["connect", cell, pin, builder.implement(wanted_net)])
    for name in sorted(new_flops):
        builder.implement(revb.pins[name]["QN"])

    # SWEEP
    # Base logic whose outputs lost every load goes, and so on up its cone.
    loads = {net: set(pins) for net, pins in base.loads.items()}
    drivers_cut = set()
    touched = set()
    masters = {**builder.new_cells, **{name: entry[0] for name, entry in builder.new_flops.items()}}
    for line in builder.lines:
        if line[0] == "connect" and line[1] in base.cells:
            old = base.pins[line[1]].get(line[2])
            if old is not None:
                loads.get(old, set()).discard((line[1], line[2]))
            loads.setdefault(line[3], set()).add((line[1], line[2]))
            touched.add(line[1])
        elif line[0] == "connect" and line[2] not in library.functions.get(masters[line[1]], {}):
            loads.setdefault(line[3], set()).add((line[1], line[2]))
        elif line[0] == "disconnect":
            drivers_cut.add((line[1], line[2]))
            touched.add(line[1])

    removed = set()

    def dead(cell):
        if cell in removed or library.kind(base.cells[cell]) not in ("logic", "tie"):
            return False
        return not any(base.directions[cell][pin] == "output" and (cell, pin) not in drivers_cut and loads.get(net)
                       for pin, net in base.pins[cell].items())

    queue = list(touched)
    for line in builder.lines:
        if line[0] == "connect" and line[1] in base.cells:
            old = base.pins[line[1]].get(line[2])
            if old in base.driver and base.driver[old][0]:
                queue.append(base.driver[old][0])
    while queue:
        cell = queue.pop()
        if not dead(cell):
            continue
        removed.add(cell)
        for pin, net in base.pins[cell].items():
            if base.directions[cell][pin] == "input":
                loads.get(net, set()).discard((cell, pin))
                if net in base.driver and base.driver[net][0]:
                    queue.append(base.driver[net][0])

    lines = list(builder.lines)
    for name, (master, root) in sorted(builder.new_flops.items()):
        for other, other_root in sorted(base_roots.items()):
            if other_root == root:
                lines.append(["candidate", name, other])
    for cell in sorted(removed):
        lines.append(["remove", cell])

    rewired = sorted(cell for cell in touched if cell not in removed)
    report.append(f"cells added {len(builder.new_cells) + len(builder.new_flops)} "
                  f"({len(builder.new_flops)} registers), removed {len(removed)}, rewired in place {len(rewired)}")
    report.append(f"nets that take a new function in place {len(retargeted)}, "
                  f"cells with new inputs {len(same)}, drivers replaced {len(replace)}, load pins moved {len(rewires)}")
    for name, (master, root) in sorted(builder.new_flops.items()):
        report.append(f"register {name} ({master}, clock {root})")
    for cell in rewired:
        report.append(f"rewired {cell} ({base.cells[cell]})")
    for cell in sorted(removed):
        report.append(f"removed {cell} ({base.cells[cell]})")

    with open(args.out, "w") as handle:
        for line in lines:
            handle.write(" ".join("{" + field + "}" for field in line) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
