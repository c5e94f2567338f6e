#!/usr/bin/env python3
"""Asynchronous sources of the resets into crossing state, traced on the elaborated design."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Word-level cells of an elaborated design. Bitwise cells take bit i of each
# data input to bit i of Y; the others depend on every input bit.
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
WHOLE = {
    "$neg", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add",
    "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
    "$shift", "$shiftx", "$pmux", "$bmux", "$demux", "$lut", "$sop", "$concat", "$slice",
}
# flops: clock port and the inputs that act without the clock
FLOPS = {
    "$dff": ("CLK", ()), "$dffe": ("CLK", ()), "$sdff": ("CLK", ()), "$sdffe": ("CLK", ()),
    "$sdffce": ("CLK", ()), "$adff": ("CLK", ("ARST",)), "$adffe": ("CLK", ("ARST",)),
    "$aldff": ("CLK", ("ALOAD", "AD")), "$aldffe": ("CLK", ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("SET", "CLR")), "$dffsre": ("CLK", ("SET", "CLR")),
}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$memwr", "$memwr_v2", "$print", "$check", "$assert",
           "$assume", "$cover"}
# device primitives: clock port of the outputs (None for asynchronous ones),
# inputs that act without the clock, and inputs passed straight through
PRIMITIVES = {
    "EHXPLLL": (None, (), ()),
    "CLKDIVF": (None, (), ()),
    "ECLKSYNCB": (None, (), ()),
    "ECLKBRIDGECS": (None, (), ()),
    "DCCA": (None, (), ()),
    "IDDRX1F": ("SCLK", ("RST",), ()),
    "IDDRX2F": ("SCLK", ("RST",), ()),
    "ODDRX1F": ("SCLK", ("RST",), ()),
    "ODDRX2F": ("SCLK", ("RST",), ()),
    "DELAYF": (None, (), ("A",)),
    "DELAYG": (None, (), ("A",)),
}
# a clock keeps its domain through these (cell type: input port)
CLOCK_FOLLOW = {"$buf": "A", "$pos": "A", "ECLKSYNCB": "ECLKI", "DCCA": "CLKI"}


class CheckError(Exception):
    pass


def parse_int(value):
    """A Yosys parameter: a string of binary digits, or a plain number."""
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def rules_error(path, number, message):
    return CheckError(f"{path}:{number}: {message}")


def read_rules(path):
    """check MODULE CLOCK_PORT NET..., and domain NAME CLOCK_REGEX SOURCE_REGEX..."""
    checks = []
    domains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the rules: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if fields[0] == "check":
            if len(fields) < 4:
                raise rules_error(path, number, f"expected 'check MODULE CLOCK_PORT NET...', got '{text}'")
            checks.append({"line": number, "module": fields[1], "clock": fields[2], "inputs": fields[3:],
                           "instances": 0})
        elif fields[0] == "domain":
            if len(fields) < 4:
                raise rules_error(path, number,
                                  f"expected 'domain NAME CLOCK_REGEX SOURCE_REGEX...', got '{text}'")
            try:
                clock = re.compile(fields[2])
                sources = [(pattern, re.compile(pattern)) for pattern in fields[3:]]
            except re.error as error:
                raise rules_error(path, number, f"bad regex: {error}")
            if any(domain["name"] == fields[1] for domain in domains):
                raise rules_error(path, number, f"domain {fields[1]} is given twice")
            domains.append({"line": number, "name": fields[1], "clock": clock, "sources": sources,
                            "root": None, "used": set()})
        else:
            raise rules_error(path, number, f"unknown keyword '{fields[0]}', known: check, domain")
    if not checks or not domains:
        raise CheckError(f"{path}: the rules need at least one check and one domain")
    return checks, domains


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
            modules = design["modules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {tops}")
        module = modules[tops[0]]
        blackboxes = {name for name, body in modules.items() if name != tops[0] and not body.get("cells")}
        for name, cell in module["cells"].items():
            if cell["type"] in modules and cell["type"] not in blackboxes:
                raise CheckError(f"{path}: cell {name} is an instance of {cell['type']} (is the netlist flat?)")

        # names of every bit, with the index inside its net
        self.names = defaultdict(list)
        self.net_bits = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            self.net_bits[name] = bits
            for position, bit in enumerate(bits):
                if not isinstance(bit, int) or net.get("hide_name", 0):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                self.names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for position, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                        self.driver[bit] = ("port", label, None, position)
        self.cells = module["cells"]
        self.scopes = {}
        self.memory_clocks = defaultdict(set)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                module_name = str(cell.get("attributes", {}).get("module", ""))
                self.scopes[name] = module_name.split("$", 1)[0]
                continue
            if kind in ("$memwr", "$memwr_v2"):
                self.memory_clocks[cell["parameters"].get("MEMID")].add(cell["connections"]["CLK"][0])
            known = kind in BITWISE or kind in WHOLE or kind in FLOPS or kind in IGNORED \
                or kind in PRIMITIVES or kind in ("$memrd", "$memrd_v2")
            if not known:
                raise CheckError(f"cell {name}: no model of cell type {kind}")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, position)
        # a net and its buffered copies share their names
        group = {}

        def find(bit):
            while group.get(bit, bit) != bit:
                bit = group[bit]
            return bit

        for cell in self.cells.values():
            if cell["type"] in ("$buf", "$pos"):
                for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if isinstance(a, int) and isinstance(y, int):
                        group[find(y)] = find(a)
        members = defaultdict(list)
        for bit in set(group) | set(group.values()):
            members[find(bit)].append(bit)
        for root, bits in members.items():
            shared = sorted({name for bit in bits for name in self.names.get(bit, [])})
            for bit in bits:
                self.names[bit] = shared
        if not self.scopes:
            raise CheckError(f"{path}: no $scopeinfo cells, so instances cannot be found "
                             "(flatten with -scopename after read_slang --keep-hierarchy)")

    def net(self, name):
        return self.net_bits.get(name)

    def clock_root(self, bit):
        """The bit a clock is made on, followed back through buffers and clock gates."""
        for _ in range(32):
            driver = self.driver.get(bit)
            if not driver or driver[0] != "cell":
                return bit
            cell = self.cells[driver[1]]
            follow = CLOCK_FOLLOW.get(cell["type"])
            if not follow:
                return bit
            upstream = cell["connections"][follow]
            position = driver[3] if len(upstream) > driver[3] else 0
            if not isinstance(upstream[position], int):
                return bit
            bit = upstream[position]
        return bit

    def clock_names(self, root):
        """Every name along a clock, the root and each buffered copy of it."""
        names = set(self.names.get(root, []))
        driver = self.driver.get(root)
        if driver:
            names.add(driver[1] if driver[0] == "port" else f"{scope_of(driver[1])}{driver[2]}")
        return names

    def flop_name(self, cell_name, position):
        """The RTL variable of a flop's output bit."""
        cell = self.cells[cell_name]
        q = cell["connections"].get("Q", [])
        name = re.sub(r"^\$flatten\\", "", cell_name)
        if "$driver$" in name and position < len(q):
            scope, variable = name.split("$driver$", 1)
            variable = ".".join(part.lstrip("\\") for part in (scope + variable).split("."))
            bits = self.net(variable)
            if bits is not None and q[position] in bits:
                return variable if len(bits) == 1 else f"{variable}[{bits.index(q[position])}]"
        names = sorted(self.names.get(q[position], []), key=len) if position < len(q) else []
        return names[0] if names else f"{cell_name}[{position}]"


def scope_of(cell_name):
    parts = [part.lstrip("\\") for part in re.sub(r"^\$flatten\\", "", cell_name).split(".")]
    return ".".join(parts) + "."


class Tracer:
    """Sources behind a net: flops, pins and primitive outputs, through combinational cells."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def inputs_of(self, cell, port, position):
        kind = cell["type"]
        conn = cell["connections"]
        params = cell.get("parameters", {})
        if kind in BITWISE:
            bits = []
            for data_port in ("A", "B"):
                data = conn.get(data_port)
                if not data:
                    continue
                signed = parse_int(params.get(f"{data_port}_SIGNED", 0)) if f"{data_port}_SIGNED" in params else 0
                if position < len(data):
                    bits.append(data[position])
                elif signed:
                    bits.append(data[-1])
            select = conn.get("S", [])
            if kind == "$bwmux":
                bits.append(select[position])
            else:
                bits.extend(select)
            return bits
        return [bit for name, data in conn.items()
                if cell["port_directions"].get(name) == "input" for bit in data]

    def sources(self, bit):
        """(kind, cell or pin, position) for every launching element behind bit."""
        if bit in self.cache:
            return self.cache[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current != bit and current in self.cache:
                found |= self.cache[current]
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                found.add(("undriven", current, 0))
                continue
            if driver[0] == "port":
                found.add(("pin", driver[1], driver[3]))
                continue
            name, port, position = driver[1], driver[2], driver[3]
            cell = self.netlist.cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                found.add(("flop", name, position))
            elif kind in ("$memrd", "$memrd_v2"):
                if parse_int(cell["parameters"].get("CLK_ENABLE", 0)):
                    found.add(("flop", name, position))
                else:
                    found.add(("memory", name, position))
                    stack.extend(cell["connections"].get("ADDR", []))
                    stack.extend(cell["connections"].get("EN", []))
            elif kind in PRIMITIVES:
                clock, _, through = PRIMITIVES[kind]
                if through:
                    for input_port in through:
                        stack.extend(cell["connections"].get(input_port, []))
                elif clock:
                    found.add(("flop", name, position))
                else:
                    found.add(("primitive", name, port))
            else:
                stack.extend(self.inputs_of(cell, port, position))
        self.cache[bit] = frozenset(found)
        return self.cache[bit]

    def clock_of(self, source):
        kind, name, _ = source
        if kind not in ("flop", "memory"):
            return None
        cell = self.netlist.cells[name]
        if kind == "memory":
            clocks = self.netlist.memory_clocks.get(cell["parameters"].get("MEMID"), set())
            return self.netlist.clock_root(next(iter(clocks))) if len(clocks) == 1 else None
        if cell["type"] in FLOPS:
            port = FLOPS[cell["type"]][0]
        elif cell["type"] in PRIMITIVES:
            port = PRIMITIVES[cell["type"]][0]
        else:
            port = "CLK"
        bits = cell["connections"].get(port, [])
        return self.netlist.clock_root(bits[0]) if bits and isinstance(bits[0], int) else None

    def async_inputs(self, source):
        kind, name, position = source
        if kind != "flop":
            return []
        cell = self.netlist.cells[name]
        if cell["type"] in FLOPS:
            ports = FLOPS[cell["type"]][1]
        elif cell["type"] in PRIMITIVES:
            ports = PRIMITIVES[cell["type"]][1]
        else:
            ports = ("ARST",)
        bits = []
        for port in ports:
            data = cell["connections"].get(port, [])
            if port == "AD":
                bits.extend(data[position:position + 1])
            else:
                bits.extend(data)
        return [bit for bit in bits if isinstance(bit, int)]

    def label(self, source):
        kind, name, position = source
        if kind == "pin":
            return f"pin {name}"
        if kind == "undriven":
            names = self.netlist.names.get(name, [])
            return f"undriven net {names[0] if names else name}"
        if kind == "primitive":
            return f"{scope_of(name)}{position}"
        if kind == "memory":
            return f"memory {self.netlist.cells[name]['parameters'].get('MEMID', name)}"
        cell = self.netlist.cells[name]
        if cell["type"] in PRIMITIVES:
            return f"{scope_of(name)}Q{position}"
        return self.netlist.flop_name(name, position)

    def match_names(self, source):
        kind, name, position = source
        names = {self.label(source)}
        if kind == "flop":
            cell = self.netlist.cells[name]
            q = cell["connections"].get("Q", cell["connections"].get("DATA", []))
            if position < len(q):
                names.update(self.netlist.names.get(q[position], []))
        elif kind == "pin":
            names.add(name)
        elif kind == "primitive":
            for bit in self.netlist.cells[name]["connections"].get(position, []):
                names.update(self.netlist.names.get(bit, []))
        return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat JSON with $scopeinfo cells")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--list", action="store_true", help="print every traced net and its asynchronous sources")
    args = parser.parse_args()

    try:
        checks, domains = read_rules(args.rules)
        netlist = Netlist(args.netlist)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1
    tracer = Tracer(netlist)
    problems = []

    # each domain's clock, found by name
    roots = {}
    for domain in domains:
        matched = set()
        for bit, names in netlist.names.items():
            if any(domain["clock"].fullmatch(name) for name in names):
                matched.add(netlist.clock_root(bit))
        if len(matched) != 1:
            problems.append(f"domain {domain['name']} (rules line {domain['line']}): clock pattern "
                            f"'{domain['clock'].pattern}' names {len(matched)} clocks, not one")
            continue
        root = matched.pop()
        if root in roots:
            problems.append(f"domains {roots[root]['name']} and {domain['name']} name the same clock")
        domain["root"] = root
        roots[root] = domain

    # inputs to trace, instance by instance
    endpoints = []
    for check in checks:
        for scope, module in sorted(netlist.scopes.items()):
            if module != check["module"]:
                continue
            path = re.sub(r"^\$flatten\\", "", scope)
            check["instances"] += 1
            clock_bits = netlist.net(f"{path}.{check['clock']}")
            if not clock_bits or not all(isinstance(bit, int) for bit in clock_bits):
                problems.append(f"{path}: no net for clock port {check['clock']}")
                continue
            for port in check["inputs"]:
                bits = netlist.net(f"{path}.{port}")
                if bits is None:
                    problems.append(f"{path}: no net for {port} (rules line {check['line']})")
                    continue
                # a clock bus goes with a reset bus of its width, bit by bit
                if len(clock_bits) != 1 and len(clock_bits) != len(bits):
                    problems.append(f"{path}: {check['clock']} has {len(clock_bits)} bits and {port} {len(bits)}")
                    continue
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    root = netlist.clock_root(clock_bits[position if len(clock_bits) > 1 else 0])
                    domain = roots.get(root)
                    clock_label = check["clock"] + (f"[{position}]" if len(clock_bits) > 1 else "")
                    if domain is None:
                        problems.append(f"{path}.{clock_label} runs on {sorted(netlist.clock_names(root))[:3]}, "
                                        "which no domain of the rules names")
                        continue
                    label = f"{path}.{port}" + (f"[{position}]" if len(bits) > 1 else "")
                    endpoints.append((domain, label, bit))
        if check["instances"] == 0:
            problems.append(f"check {check['module']} (rules line {check['line']}) finds no instance")

    # Judge each source. A flop on the domain's own clock asserts the input
    # at an edge of that clock, unless its own asynchronous inputs reach it.
    faults = defaultdict(set)      # (domain, label, clock) -> endpoints
    counted = defaultdict(int)

    def allowed(domain, source):
        names = tracer.match_names(source)
        for pattern, regex in domain["sources"]:
            if any(regex.fullmatch(name) for name in names):
                domain["used"].add(pattern)
                reached.add(tracer.label(source))
                return True
        return False

    for domain, label, bit in endpoints:
        reached = set()
        counted[domain["name"]] += 1
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for source in tracer.sources(current):
                if allowed(domain, source):
                    continue
                clock = tracer.clock_of(source)
                if clock is not None and clock == domain["root"]:
                    stack.extend(tracer.async_inputs(source))
                    continue
                if clock is None:
                    clock_text = "no clock"
                else:
                    clock_text = "a flop on " + min(netlist.clock_names(clock), key=lambda name: (len(name), name))
                faults[(domain["name"], tracer.label(source), clock_text)].add(label)
                reached.add(tracer.label(source))
        if args.list:
            print(f"      {domain['name']:12} {label}: {', '.join(sorted(reached)) or 'none'}")

    passed = failed = 0
    for domain in domains:
        name = domain["name"]
        own = sorted((key, endpoints_hit) for key, endpoints_hit in faults.items() if key[0] == name)
        unused = [pattern for pattern, _ in domain["sources"] if pattern not in domain["used"]]
        if domain["root"] is None:
            continue
        if not counted[name]:
            print(f"FAIL  {name}: no traced net runs on this domain's clock (rules line {domain['line']})")
            failed += 1
            continue
        if own or unused:
            failed += 1
            print(f"FAIL  {name}: {counted[name]} nets traced")
            for (_, source, clock), hit in own:
                hit = sorted(hit)
                more = f" and {len(hit) - 1} more" if len(hit) > 1 else ""
                print(f"      {source}, {clock}, asserts {hit[0]}{more} asynchronously")
            for pattern in unused:
                print(f"      rules line {domain['line']} allows '{pattern}', which no traced net has as a source")
        else:
            passed += 1
            print(f"PASS  {name}: {counted[name]} nets traced, asynchronous sources "
                  f"{', '.join(pattern for pattern, _ in domain['sources'])}")
    for problem in problems:
        print(f"FAIL  {problem}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
