import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

import netlist

CHAINS = 8
PATTERN_BITS = 256      # bits compared beyond the longest chain
SHIFT_CONSTANTS = {"scan_en": 1, "test_mode": 1}
OFF_CHAIN = re.compile(r"u_rst_sync_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


# LIBERTY FUNCTIONS
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        position += 1
        if token is None or token in (")", "*", "&", "+", "|", "^", "'"):
            raise ValueError(f"liberty function {text!r} not understood")
        if token == "(":
            inner = any_or()
            position += 1
            result = inner
        elif token in ("0", "1"):
            result = token
        elif token == "!":
            result = f"(1 - {primary()})"
            return result
        else:
            names.add(token)
            result = f"e[{token!r}]"
        while peek() == "'":
            position += 1
            result = f"(1 - {result})"
        return result

    def any_xor():
        nonlocal position
        result = primary()
        while peek() == "^":
            position += 1
            result = f"({result} ^ {primary()})"
        return result

    def any_and():
        nonlocal position
        result = any_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                position += 1
            result = f"({result} & {any_xor()})"
        return result

    def any_or():
        nonlocal position
        result = any_and()
        while peek() in ("+", "|"):
            position += 1
            result = f"({result} | {any_and()})"
        return result

    expression = any_or()
    if position != len(tokens):
        raise ValueError(f"liberty function {text!r} not understood")
    return eval(f"lambda e: {expression}"), sorted(names)


def dependence(function, names, fixed):
    """Inputs that the function still depends on with some inputs held, and
    the value or polarity that results."""
    free = [name for name in names if name not in fixed]
    if len(free) > 12:
        return None, None
    table = {}
    for values in itertools.product((0, 1), repeat=len(free)):
        env = dict(fixed)
        env.update(zip(free, values))
        table[values] = function(env)
    depends = []
    for index, name in enumerate(free):
        for values, result in table.items():
            if values[index] == 0:
                flipped = values[:index] + (1,) + values[index + 1:]
                if table[flipped] != result:
                    depends.append(name)
                    break
    if not depends:
        return [], next(iter(table.values()))
    if len(depends) == 1:
        index = free.index(depends[0])
        for values, result in table.items():
            if values[index] == 0:
                return depends, result
    return depends, None


# LIBRARY
class Library:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.compiled = {}

    def ports(self, master):
        if master in self.modules:
            return self.modules[master].ports
        return {pin: tuple(entry) for pin, entry in self.cells[master]["pins"].items()}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            text = cell["functions"].get(pin)
            self.compiled[key] = compile_function(text) if text is not None else None
        return self.compiled[key]

    def next_state(self, master):
        key = (master, "next_state")
        if key not in self.compiled:
            state = self.cells[master]["ff"]
            self.compiled[key] = compile_function(state["next_state"]) if state else None
        return self.compiled[key]


# MODULE VIEW
class View:
    def __init__(self, module, library, port_constants):
        self.module = module
        self.library = library
        self.instances = []
        self.drivers = defaultdict(list)
        self.readers = defaultdict(list)
        for cell, name, pins in module.instances:
            if cell not in library.modules and cell not in library.cells:
                raise ValueError(f"{module.name}: no model for {cell} ({name})")
            ports = library.ports(cell)
            bits = netlist.pin_bits(pins, ports)
            index = len(self.instances)
            self.instances.append((cell, name, bits))
            for pin_bit, net in bits.items():
                direction = ports[pin_bit.split("[")[0]][0]
                if direction == "output":
                    self.drivers[net].append(("cell", index, pin_bit))
                else:
                    self.readers[net].append(index)
        for port in module.ports:
            if module.ports[port][0] == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit].append(("port", bit))
        for target, source in module.assigns:
            self.drivers[target].append(("assign", source))
            self.readers[source].append(("assign", target))
        self.constants = self.propagate(port_constants)
        self.clocks = {}

    def propagate(self, port_constants):
        value = {"1'b0": 0, "1'b1": 1}
        queue = ["1'b0", "1'b1"]
        for port, level in port_constants.items():
            if port in self.module.ports and self.module.ports[port][0] == "input":
                for bit in self.module.port_bits(port):
                    value[bit] = level
                    queue.append(bit)
        for index, (cell, _, _) in enumerate(self.instances):
            pins = self.library.ports(cell)
            if cell in self.library.cells and all(entry[0] == "output" for entry in pins.values()):
                self.evaluate(index, value, queue)
        while queue:
            net = queue.pop()
            for reader in self.readers.get(net, []):
                if isinstance(reader, tuple):
                    if reader[1] not in value:
                        value[reader[1]] = value[net]
                        queue.append(reader[1])
                else:
                    self.evaluate(reader, value, queue)
        return value

    def evaluate(self, index, value, queue):
        cell, _, bits = self.instances[index]
        if cell in self.library.modules or self.library.cells[cell]["ff"]:
            return
        for pin, text in self.library.cells[cell]["functions"].items():
            net = bits.get(pin)
            if net is None or net in value:
                continue
            function, names = self.library.function(cell, pin)
            fixed = {name: value[bits[name]] for name in names if bits.get(name) in value}
            depends, result = dependence(function, names, fixed)
            if depends == []:
                value[net] = result
                queue.append(net)

    def clock_root(self, net):
        """Follow a clock net back to the clk port in shift, through buffers,
        inverters and clock gates held open by their test enable."""
        path = []
        result = None
        while result is None:
            if net in self.clocks:
                result = self.clocks[net]
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"clock net {net} has {len(drivers)} drivers", 0)
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = (None if driver[1] == "clk" else f"clock comes from port {driver[1]}", 0)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, bits = self.instances[driver[1]]
            if cell in self.library.modules:
                result = (f"clock comes from {name} pin {driver[2]}", 0)
                break
            if CLOCK_GATE.match(cell):
                if self.constants.get(bits.get("SE")) != 1:
                    result = (f"clock gate {name} ({cell}) is not held open by SE in shift", 0)
                    break
                net = bits.get("CLK")
                continue
            pin, inverting, error = self.step(driver[1], driver[2])
            if error:
                result = (f"clock path: {error}", 0)
                break
            if inverting:
                path.append("invert")
            net = bits.get(pin)
        error, inverted = result
        for net in reversed(path):
            if net == "invert":
                inverted ^= 1
                continue
            self.clocks[net] = (error, inverted)
        return error, inverted

    def step(self, index, pin_bit):
        """The input pin bit that an output follows in shift, and whether it
        inverts, or an error."""
        cell, name, bits = self.instances[index]
        entry = self.library.cells[cell]
        held = {pin: self.constants[net] for pin, net in bits.items() if net in self.constants}
        if entry["ff"]:
            state_names = entry["ff"]["names"]
            text = entry["functions"].get(pin_bit)
            if text is None:
                return None, None, f"{name} ({cell}) pin {pin_bit} has no function"
            function, names = self.library.function(cell, pin_bit)
            _, output_polarity = dependence(
                lambda e: function({**e, state_names[1]: 1 - e[state_names[0]]}), [state_names[0]], {})
            next_function, next_names = self.library.next_state(cell)
            depends, polarity = dependence(next_function, next_names, {pin: held[pin] for pin in next_names if pin in held})
            if depends is None or len(depends) != 1:
                return None, None, (f"{name} ({cell}) takes {', '.join(depends or ['nothing'])} in shift, "
                                    f"so its scan enable is not held at 1")
            return depends[0], polarity ^ output_polarity, None
        if pin_bit not in entry["functions"]:
            return None, None, f"passes through {name} ({cell}) pin {pin_bit}, which has no function"
        function, names = self.library.function(cell, pin_bit)
        depends, polarity = dependence(function, names, {pin: held[pin] for pin in names if pin in held})
        if depends == []:
            return None, None, f"{name} ({cell}) is held at {polarity} in shift"
        if depends is None or len(depends) != 1:
            return None, None, f"{name} ({cell}) output {pin_bit} depends on {', '.join(depends or names)} in shift"
        return depends[0], polarity, None


# TRACING
class Tracer:
    def __init__(self, library):
        self.library = library
        self.views = {}
        self.results = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self.library.modules[name], self.library, SHIFT_CONSTANTS)
        return self.views[name]

    def chains(self, name):
        if name not in self.results:
            self.results[name] = self.trace_module(name)
        return self.results[name]

    def trace_module(self, name):
        view = self.view(name)
        module = view.module
        for port in ("scan_in", "scan_out"):
            if port not in module.ports:
                raise ValueError(f"{name}: no port {port}")
        if len(module.port_bits("scan_out")) != CHAINS or len(module.port_bits("scan_in")) != CHAINS:
            raise ValueError(f"{name}: scan_in and scan_out must have {CHAINS} bits")
        chains = [self.trace_chain(view, f"scan_out[{index}]") for index in range(CHAINS)]
        for index, chain in enumerate(chains):
            if chain["error"] is None and chain["head"] != f"scan_in[{index}]":
                chain["error"] = f"starts at {chain['head']}, not scan_in[{index}]"
        return chains

    def trace_chain(self, view, out_bit):
        chain = {"length": 0, "inverting": 0, "head": None, "flops": [], "parts": [], "error": None}
        segments = []
        own = 0
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                chain["error"] = f"loops at net {net}"
                break
            seen.add(net)
            drivers = view.drivers.get(net, [])
            if net in ("1'b0", "1'b1"):
                chain["error"] = f"tied to {net}"
                break
            if not drivers:
                chain["error"] = f"net {net} has no driver"
                break
            if len(drivers) > 1:
                names = [self.describe(view, driver) for driver in drivers]
                chain["error"] = f"net {net} has {len(drivers)} drivers: {'; '.join(names)}"
                break
            driver = drivers[0]
            if driver[0] == "port":
                if not driver[1].startswith("scan_in["):
                    chain["error"] = f"reaches input port {driver[1]}"
                    break
                chain["head"] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, index, pin_bit = driver
            cell, name, bits = view.instances[index]
            if cell in self.library.modules:
                error, net, inner = self.enter(view, index, pin_bit)
                if error:
                    chain["error"] = error
                    break
                segments.append((view.module.name, own))
                own = 0
                segments.append((f"{name}[{pin_bit[9:-1]}]", inner["length"]))
                chain["parts"].append((name, pin_bit))
                chain["length"] += inner["length"]
                chain["inverting"] ^= inner["inverting"]
                continue
            pin, inverting, error = view.step(index, pin_bit)
            if error:
                chain["error"] = error
                break
            if view.library.cells[cell]["ff"]:
                error, inverted = view.clock_root(bits.get(view.library.cells[cell]["ff"]["clocked_on"]))
                if error or inverted:
                    chain["error"] = f"{name} ({cell}): {error or 'clocked on the falling edge of clk'}"
                    break
                chain["length"] += 1
                own += 1
                chain["flops"].append(name)
            chain["inverting"] ^= inverting
            net = bits.get(pin)
            if net is None:
                chain["error"] = f"{name} ({cell}) pin {pin} is not connected"
                break
        segments.append((view.module.name, own))
        chain["segments"] = list(reversed(segments))
        return chain

    def enter(self, view, index, pin_bit):
        cell, name, bits = view.instances[index]
        match = re.fullmatch(r"scan_out\[(\d+)\]", pin_bit)
        if not match:
            return f"passes through {name} ({cell}) pin {pin_bit}", None, None
        inner = self.chains(cell)[int(match.group(1))]
        if inner["error"]:
            return f"{name} chain {match.group(1)}: {inner['error']}", None, None
        for port, level in SHIFT_CONSTANTS.items():
            if port in self.library.modules[cell].ports:
                held = view.constants.get(bits.get(port))
                if held != level:
                    return f"{name} pin {port} is not held at {level} in shift", None, None
        error, inverted = view.clock_root(bits.get("clk"))
        if error or inverted:
            return f"{name} pin clk: {error or 'inverted clock'}", None, None
        source = bits.get(inner["head"])
        if source is None:
            return f"{name} pin {inner['head']} is not connected", None, None
        return None, source, inner

    def describe(self, view, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "assign":
            return f"assign from {driver[1]}"
        cell, name, _ = view.instances[driver[1]]
        return f"{name} ({cell}) {driver[2]}"


# REPORT
def flop_count(tracer, name):
    """Flops in the level and its partitions, and those of them that stay out
    of the chains."""
    view = tracer.view(name)
    total = 0
    left_out = 0
    for cell, instance_name, _ in view.instances:
        if cell in tracer.library.modules:
            inner_total, inner_left_out = flop_count(tracer, cell)
            total += inner_total
            left_out += inner_left_out
        elif tracer.library.cells[cell]["ff"]:
            total += 1
            left_out += bool(OFF_CHAIN.search(instance_name))
    return total, left_out


def coverage(tracer, name, chains):
    """Errors for flops and partition chains that no chain passes."""
    view = tracer.view(name)
    errors = []
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    off_chain = [instance_name for cell, instance_name, _ in view.instances
                 if cell in tracer.library.cells and tracer.library.cells[cell]["ff"]
                 and instance_name not in on_chain and not OFF_CHAIN.search(instance_name)]
    if off_chain and not any(chain["error"] for chain in chains):
        errors.append(f"{len(off_chain)} flops are on no chain, for example {off_chain[0]}")
    used = defaultdict(int)
    for chain in chains:
        for part in chain["parts"]:
            used[part] += 1
    for cell, instance_name, _ in view.instances:
        if cell in tracer.library.modules:
            for bit in tracer.library.modules[cell].port_bits("scan_out"):
                if used[(instance_name, bit)] != 1 and not any(chain["error"] for chain in chains):
                    errors.append(f"{instance_name} {bit} is on {used[(instance_name, bit)]} chains")
    return errors, len(off_chain)


def bench(path, module, chains, cycles, scan_flops):
    lines = [f"localparam int CHAINS = {CHAINS};"]
    lengths = ", ".join(str(chain["length"]) if chain["error"] is None else "-1" for chain in chains)
    inverting = ", ".join(str(chain["inverting"]) for chain in chains)
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};")
    lines.append(f"localparam int CYCLES = {cycles};")
    lines.append(f"localparam int PATTERN_MINIMUM = {PATTERN_BITS};")
    lines.append(f"localparam int SCAN_FLOPS = {scan_flops};")
    lines.append(f"localparam string LEVEL = \"{module.name}\";")
    lines.append("")
    connections = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = json.load(handle)
    modules = {}
    for path in args.netlists:
        modules.update(netlist.read_netlist(path))
    if args.level not in modules:
        sys.exit(f"trace: no module {args.level} in {' '.join(args.netlists)}")

    tracer = Tracer(Library(cells, modules))
    chains = tracer.chains(args.level)
    module = modules[args.level]
    flops, left_out = flop_count(tracer, args.level)
    errors, off_chain = coverage(tracer, args.level, chains)

    # CHAIN TABLE
    print(f"{args.level}: {flops} flops, {left_out} reset synchronizer flops left out, "
          f"{off_chain} other flops of its own on no chain")
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9}  path")
    for index, chain in enumerate(chains):
        if chain["error"]:
            print(f"{index:>5} {'-':>6} {'-':>9}  BROKEN: {chain['error']}")
            errors.append(f"chain {index} {chain['error']}")
            continue
        parts = [f"{label} {count}" for label, count in chain["segments"] if count or label != args.level]
        path = f"{chain['head']} -> " + ", ".join(parts) + f" -> scan_out[{index}]" if chain["parts"] else ""
        print(f"{index:>5} {chain['length']:>6} {'yes' if chain['inverting'] else 'no':>9}  {path}")

    # FLOP COUNT
    on_chains = sum(chain["length"] for chain in chains)
    if not any(chain["error"] for chain in chains):
        print(f"{args.level}: chains hold {on_chains} of {flops - left_out} scan flops")
        if on_chains != flops - left_out:
            errors.append(f"chains hold {on_chains} flops, the netlist has {flops - left_out}")

    # BENCH
    known = [chain["length"] for chain in chains if chain["error"] is None]
    longest = max(known) if len(known) == CHAINS else max(known + [flops])
    bench(args.bench, module, chains, longest + PATTERN_BITS, flops - left_out)

    for error in errors:
        print(f"trace: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
