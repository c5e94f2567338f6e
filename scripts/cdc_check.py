#!/usr/bin/env python3
"""Clock crossings of a routed design, found in its netlist and timed from its report."""
import argparse
import ast
import json
import operator
import re
import sys
from collections import defaultdict
from pathlib import Path

# method: (endpoint port kind, logic allowed before the capture, first synchronizer stage)
METHODS = {
    "sync_bit": ("data", False, True),
    "gray_pointer": ("data", False, True),
    "input_sync": ("data", False, True),
    "handshake_data": ("data", True, False),
    "async_reset": ("reset", False, False),
    "reset_sync": ("reset", True, False),
    "dual_clock_ram": ("memory", True, False),
}
ASYNC = "<async>"

COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "DELAYF": ("A",),
    "DELAYG": ("A",),
    "INV": ("A",),
}
# clock network cells, followed back to find the clock a register runs on
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI"}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "ECLKBRIDGECS", "DCSC", "OSCG"}
# pad captures are input timing, not crossings
IO_CAPTURE_INPUTS = {"IDDRX1F": ("D",), "IDDRX2F": ("D",)}


class CheckError(Exception):
    pass


def parse_int(value):
    """A Yosys parameter: a binary string of 32 digits, or a plain number."""
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    return int(text)


# netlist
class Register:
    """Clocked inputs and outputs of one sequential cell, grouped by clock port."""

    def __init__(self, name, cell):
        self.name = name
        self.type = cell["type"]
        self.params = cell.get("parameters", {})
        self.conn = cell["connections"]
        self.inputs = {}    # port -> (clock port, kind)
        self.outputs = {}   # port -> clock port
        self.comb_outputs = {}  # port -> input ports (LUT RAM read)
        kind = self.type
        if kind == "TRELLIS_FF":
            self.inputs = {"DI": ("CLK", "data"), "M": ("CLK", "data"), "CE": ("CLK", "data")}
            lsr_kind = "reset" if self.params.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC" else "data"
            self.inputs["LSR"] = ("CLK", lsr_kind)
            self.outputs = {"Q": "CLK"}
        elif kind in ("DP16KD", "PDPW16KD"):
            # In the 36-bit mode of DP16KD, port A writes all 36 data inputs
            # and port B reads all 36 outputs.
            wide = kind == "DP16KD" and parse_int(self.params.get("DATA_WIDTH_A", "18")) == 36
            for port in self.conn:
                side = None
                if kind == "DP16KD" and port not in ("CLKA", "CLKB"):
                    side = "CLKA" if re.match(r"^(ADA|DIA|CEA|OCEA|WEA|CSA|RSTA|DOA)", port) else "CLKB"
                    if wide and port.startswith("DI"):
                        side = "CLKA"
                    elif wide and port.startswith("DO"):
                        side = "CLKB"
                elif kind == "PDPW16KD" and port not in ("CLKW", "CLKR"):
                    side = "CLKW" if re.match(r"^(ADW|DI|BE|CEW|CSW)", port) else "CLKR"
                if side is None:
                    continue
                if cell["port_directions"][port] == "output":
                    self.outputs[port] = side
                else:
                    reset = port.startswith("RST") and self.params.get("RESETMODE", "SYNC") == "ASYNC"
                    self.inputs[port] = (side, "reset" if reset else "data")
        elif kind == "TRELLIS_DPR16X4":
            for port in self.conn:
                if re.match(r"^(DI|WAD|WRE)", port):
                    self.inputs[port] = ("WCK", "data")
                elif port.startswith("DO"):
                    self.outputs[port] = "WCK"
                    self.comb_outputs[port] = [p for p in self.conn if p.startswith("RAD")]
        elif kind in ("IDDRX1F", "IDDRX2F"):
            for port in self.conn:
                if port.startswith("Q"):
                    self.outputs[port] = "SCLK"
                elif port in ("RST", "ALIGNWD"):
                    self.inputs[port] = ("SCLK", "reset" if port == "RST" else "data")
        elif kind in ("ODDRX1F", "ODDRX2F"):
            for port in self.conn:
                if re.match(r"^D\d$", port):
                    self.inputs[port] = ("SCLK", "data")
                elif port == "RST":
                    self.inputs[port] = ("SCLK", "reset")
        else:
            raise CheckError(f"cell {name}: no model of {kind}")

    def edge(self, clock_port):
        mux = self.params.get(clock_port + "MUX", clock_port).strip()
        return "negedge" if mux == "INV" else "posedge"


SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
IGNORED = {"TRELLIS_IO", "BB", "IB", "OB", "OBZ", "GSR", "SGSR", "PUR", "VHI", "VLO", "USRMCLK", "JTAGG", "EXTREFB"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]
        module = design["modules"][self.top]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((net.get("hide_name", 0), len(name), name))
        self.public_names = {name for name, net in module["netnames"].items() if not net.get("hide_name", 0)}
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, None)
        self.cells = module["cells"]
        self.port_names = set(module["ports"])
        self.port_bits = {}
        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_bits[bit] = port_name if len(port["bits"]) == 1 else f"{port_name}[{index}]"
        self.registers = {}
        self.sinks = defaultdict(list)
        self.output_bits = {bit for port in module["ports"].values() if port["direction"] != "input"
                            for bit in port["bits"] if isinstance(bit, int)}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SEQUENTIAL:
                self.registers[name] = Register(name, cell)
            elif kind not in COMBINATIONAL and kind not in CLOCK_BUFFERS and kind not in CLOCK_SOURCES \
                    and kind not in IGNORED:
                raise CheckError(f"cell {name}: no model of cell type {kind} (is the netlist flat?)")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = ("cell", name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.source_cache = {}

    def register_names(self, name):
        """Names a rule can match: the cell, the public nets it drives and its RTL source lines."""
        names = [name]
        register = self.registers.get(name)
        if register:
            for port in register.outputs:
                for bit in register.conn.get(port, []):
                    if isinstance(bit, int):
                        names.extend(entry[2] for entry in self.names.get(bit, []) if not entry[0])
            for source in str(self.cells[name].get("attributes", {}).get("src", "")).split("|"):
                match = re.match(r"^(?:.*/)?([^/]+\.s?v):(\d+)", source)
                if match:
                    names.append(f"{match.group(1)}:{match.group(2)}")
        return list(dict.fromkeys(names))

    def memory_name(self, name):
        """A block RAM's instance, without the row and column of its tile."""
        return re.sub(r"(\.\d+)+$", "", name)

    def memory_crossings(self, name):
        """(write clock port, read clock port) of every port pair of a block RAM on two clocks."""
        register = self.registers[name]
        conn = register.conn
        if register.type == "PDPW16KD":
            pairs = [("CLKW", "CLKR")]
        elif register.type == "DP16KD":
            pairs = []
            for write, read, enable in (("CLKA", "CLKB", "WEA"), ("CLKB", "CLKA", "WEB")):
                if conn.get(enable, ["0"])[0] != "0":
                    pairs.append((write, read))
        else:
            return []
        return [(write, read) for write, read in pairs
                if self.clock_of(register, write) is not None and self.clock_of(register, read) is not None
                and self.clock_of(register, write) != self.clock_of(register, read)]

    def display_name(self, name):
        """The net the register was named after, or its RTL source line when that net has no public name."""
        register = self.registers.get(name)
        if register and register.type in ("DP16KD", "PDPW16KD"):
            return self.memory_name(name)
        base = register_base(name)
        if base in self.public_names and not SYNTHESIZED_NAME.search(base):
            return base
        lines = [candidate for candidate in self.register_names(name) if re.search(r"\.s?v:\d+$", candidate)]
        return f"register at {lines[0]}" if lines else base

    def report_cells(self, name):
        """Names the cell can have in the routed design: DDR cells become the IOLOGIC of their pad."""
        names = [name]
        register = self.registers.get(name)
        if register and register.type in ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"):
            pad_port = "D" if register.type.startswith("I") else "Q"
            for bit in register.conn.get(pad_port, []):
                driver = self.driver.get(bit)
                if driver and driver[0] == "cell" and self.cells[driver[1]]["type"] in ("DELAYF", "DELAYG"):
                    bit = self.cells[driver[1]]["connections"]["A"][0]
                for sink, port in self.sinks.get(bit, []) if pad_port == "Q" else []:
                    if self.cells[sink]["type"] in ("DELAYF", "DELAYG"):
                        bit = self.cells[sink]["connections"]["Z"][0]
                if bit in self.port_bits:
                    names.append(f"{self.port_bits[bit]}$tr_io$IOL")
        return names

    def stage_fanout_faults(self, name):
        """A first synchronizer stage may drive only the data input of the next stage on its clock."""
        register = self.registers[name]
        faults = []
        if register.type != "TRELLIS_FF":
            return [f"{name} is a {register.type}, not a flip-flop"]
        clock = self.clock_of(register, "CLK")
        for bit in register.conn.get("Q", []):
            if bit in self.output_bits:
                faults.append(f"{name} output is a port of the design, besides the next stage")
            for sink, port in self.sinks.get(bit, []):
                next_stage = self.registers.get(sink)
                if next_stage is None or next_stage.type != "TRELLIS_FF" or port not in ("DI", "M") \
                        or self.clock_of(next_stage, "CLK") != clock:
                    faults.append(f"{name} output feeds {sink}.{port}, not only the next stage")
        return faults

    def net_name(self, bit):
        if bit not in self.names:
            return f"net{bit}"
        return sorted(self.names[bit])[0][2]

    def clock_of(self, register, clock_port):
        """The clock net a register runs on, followed back through clock buffers."""
        bits = register.conn.get(clock_port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        bit = bits[0]
        for _ in range(16):
            driver = self.driver.get(bit)
            if not driver or driver[0] != "cell":
                break
            cell = self.cells[driver[1]]
            follow = CLOCK_BUFFERS.get(cell["type"])
            if not follow:
                break
            upstream = cell["connections"].get(follow, [None])[0]
            if not isinstance(upstream, int):
                break
            bit = upstream
        return bit

    def sources(self, bit):
        """Launching elements behind a net: (register, output port) or ASYNC for a pin."""
        if bit in self.source_cache:
            return self.source_cache[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in self.source_cache and current != bit:
                found |= self.source_cache[current]
                continue
            driver = self.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add((ASYNC, driver[1]))
                continue
            name, port = driver[1], driver[2]
            cell = self.cells[name]
            if name in self.registers:
                register = self.registers[name]
                if port in register.outputs:
                    found.add((name, port))
                for input_port in register.comb_outputs.get(port, []):
                    stack.extend(cell["connections"][input_port])
            elif cell["type"] in COMBINATIONAL:
                for input_port in COMBINATIONAL[cell["type"]]:
                    stack.extend(cell["connections"].get(input_port, []))
            elif cell["type"] in CLOCK_SOURCES or cell["type"] in CLOCK_BUFFERS:
                found.add((ASYNC, f"{name}.{port}"))
        self.source_cache[bit] = frozenset(found)
        return self.source_cache[bit]


# names that synthesis made up from the cells a net connects
SYNTHESIZED_NAME = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DP16KD)_")


def register_base(cell):
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


# routed report
def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"{path}: no {section} section (run nextpnr with --report and --detailed-timing-report)")
    timings = defaultdict(list)
    crossings = []
    for net in report["detailed_net_timings"]:
        try:
            for endpoint in net["endpoints"]:
                delay = [float(value) for value in endpoint["delay"]]
                timings[(endpoint["cell"], endpoint["port"])].append((endpoint["event"], delay))
                if endpoint["event"] != net["event"]:
                    crossings.append((net["driver"], net["event"], endpoint["cell"], endpoint["port"],
                                      endpoint["event"]))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: unparsed net entry {net.get('net')}: {error}")
    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / float(figures["constraint"])
    return timings, crossings, periods


def read_log_periods(path):
    periods = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if match := re.match(r"^Info: constraining clock net '(.+)' to ([0-9.]+) MHz$", line):
            periods[match.group(1)] = 1000.0 / float(match.group(2))
        elif match := re.match(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$", line):
            periods[match.group(2)] = 1000.0 / float(match.group(1))
    return periods


def clock_name(event):
    return event.split(" ", 1)[1] if " " in event else event


def base_clock(name):
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


# rules
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
BOUND_NAMES = ("dst_period", "src_period", "min_period", "max_period")


def evaluate(node, names):
    if isinstance(node, ast.Expression):
        return evaluate(node.body, names)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left, names), evaluate(node.right, names))
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return float(node.value)
    if isinstance(node, ast.Name) and node.id in names:
        if names[node.id] is None:
            raise CheckError(f"'{node.id}' is not known for this crossing")
        return names[node.id]
    raise CheckError(f"unsupported term in bound: {ast.dump(node)}")


def read_rules(path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        source_pattern = None
        if len(fields) == 4 and fields[3].startswith("from="):
            source_pattern = fields.pop()[len("from="):]
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: expected 'method regex bound [from=regex]', got '{text}'")
        method, pattern, bound = fields
        if method not in METHODS:
            raise CheckError(f"{path}:{number}: unknown method '{method}', known: {', '.join(METHODS)}")
        try:
            regex = re.compile(pattern)
            source_regex = re.compile(source_pattern) if source_pattern else None
        except re.error as error:
            raise CheckError(f"{path}:{number}: bad regex: {error}")
        if bound == "none" and method not in ("input_sync", "reset_sync", "dual_clock_ram"):
            raise CheckError(f"{path}:{number}: bound 'none' is only for input_sync, reset_sync and "
                             "dual_clock_ram, which have no routed path to bound")
        if bound != "none" and method == "dual_clock_ram":
            raise CheckError(f"{path}:{number}: dual_clock_ram takes bound 'none', because the "
                             "crossing is inside the block RAM")
        if bound != "none":
            try:
                tree = ast.parse(bound, mode="eval")
                evaluate(tree, {name: 1.0 for name in BOUND_NAMES})
            except (SyntaxError, CheckError) as error:
                raise CheckError(f"{path}:{number}: bad bound '{bound}': {error}")
            bound_tree = tree
        else:
            bound_tree = None
        rules.append({"line": number, "method": method, "regex": regex, "pattern": pattern, "source": source_regex,
                      "bound": bound, "tree": bound_tree})
    if not rules:
        raise CheckError(f"{path}: no rules")
    return rules


# check
def find_crossings(netlist):
    crossings = []
    io_captures = 0
    for name, register in netlist.registers.items():
        for port, (clock_port, kind) in register.inputs.items():
            bits = register.conn.get(port, [])
            clock = netlist.clock_of(register, clock_port)
            if clock is None:
                continue
            edge = register.edge(clock_port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if port in IO_CAPTURE_INPUTS.get(register.type, ()):
                    io_captures += 1
                    continue
                driver = netlist.driver.get(bit)
                for source in netlist.sources(bit):
                    if source[0] == ASYNC:
                        # a pin, or a clock cell output such as a PLL's LOCK
                        launch_clock = None
                        direct = driver is not None and (
                            driver[0] == "port" or f"{driver[1]}.{driver[2]}" == source[1])
                    else:
                        source_register = netlist.registers[source[0]]
                        launch_clock = netlist.clock_of(source_register, source_register.outputs[source[1]])
                        direct = driver is not None and driver[1] == source[0]
                        if launch_clock == clock:
                            continue
                    crossings.append({
                        "endpoint": name, "port": port, "kind": kind, "clock": clock, "edge": edge,
                        "source": source[0] if source[0] != ASYNC else f"{ASYNC} {source[1]}",
                        "launch": launch_clock, "direct": direct,
                    })
        # data written on one clock and read on another inside a block RAM
        for write, read in netlist.memory_crossings(name):
            crossings.append({
                "endpoint": name, "port": read, "kind": "memory", "clock": netlist.clock_of(register, read),
                "edge": register.edge(read), "source": name, "launch": netlist.clock_of(register, write),
                "direct": True,
            })
    return crossings, io_captures


def report_ports(register_type, port):
    """Names a netlist port can take in the packed design."""
    if register_type == "TRELLIS_FF" and port == "DI":
        return ("DI", "M")
    return (port,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--log", help="nextpnr log, for clock periods missing from the report")
    parser.add_argument("--markdown")
    parser.add_argument("--out-of-context", action="store_true",
                        help="leave out crossings from top-level ports, which have no clock out of context")
    args = parser.parse_args()

    try:
        rules = read_rules(args.rules)
        netlist = Netlist(args.netlist)
        timings, report_crossings, periods = read_report(args.report)
        if args.log:
            for clock, period in read_log_periods(args.log).items():
                periods.setdefault(clock, period)
        crossings, io_captures = find_crossings(netlist)
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1

    # netlist clocks against the routed clock names, learned at every endpoint
    clock_names = defaultdict(set)
    for name, register in netlist.registers.items():
        for port, (clock_port, _) in register.inputs.items():
            clock = netlist.clock_of(register, clock_port)
            for report_port, report_cell in ((p, c) for p in report_ports(register.type, port)
                                             for c in netlist.report_cells(name)):
                for event, _ in timings.get((report_cell, report_port), []):
                    if clock is not None and event != ASYNC:
                        clock_names[clock].add(clock_name(event))
    problems = []
    for clock, names in clock_names.items():
        if len(names) > 1:
            problems.append(f"netlist clock {netlist.net_name(clock)} appears as {sorted(names)} in the report")

    def routed_clock(clock):
        if clock is None:
            return ASYNC
        names = clock_names.get(clock)
        return sorted(names)[0] if names else netlist.net_name(clock)

    def period_of(clock):
        if clock is None:
            return None
        name = routed_clock(clock)
        for candidate in (name, base_clock(name)):
            if candidate in periods:
                return periods[candidate]
        for known, period in periods.items():
            if base_clock(known) == base_clock(name):
                return period
        return None

    # group and judge
    groups = {}
    port_crossings = 0
    for crossing in crossings:
        if args.out_of_context and crossing["launch"] is None and crossing["source"].split()[-1] in netlist.port_names:
            port_crossings += 1
            continue
        register = netlist.registers[crossing["endpoint"]]
        rule = None
        from_pin = crossing["launch"] is None
        for candidate in rules:
            if (candidate["method"] == "input_sync") != from_pin and candidate["method"] != "reset_sync":
                continue
            if candidate["source"]:
                # a pin is known by its port, or by its cell and port for a clock cell output
                names = [crossing["source"].split(" ", 1)[1]] if from_pin \
                    else netlist.register_names(crossing["source"])
                if not any(candidate["source"].search(name) for name in names):
                    continue
            if METHODS[candidate["method"]][0] == crossing["kind"] and any(
                    candidate["regex"].search(name) for name in netlist.register_names(crossing["endpoint"])):
                rule = candidate
                break
        delays = []
        capture_name = routed_clock(crossing["clock"])
        for port, report_cell in ((p, c) for p in report_ports(register.type, crossing["port"])
                                  for c in netlist.report_cells(crossing["endpoint"])):
            for event, delay in timings.get((report_cell, port), []):
                if clock_name(event) == capture_name:
                    delays.append(delay[1])
        # data crossings are grouped by the capturing register, resets by their source
        source_name = crossing["source"] if crossing["launch"] is None else netlist.display_name(crossing["source"])
        endpoint_name = netlist.display_name(crossing["endpoint"])
        if crossing["kind"] == "reset":
            key = (rule["line"] if rule else 0, routed_clock(crossing["launch"]), capture_name,
                   f"reset {source_name}", "reset")
        elif crossing["kind"] == "memory":
            key = (rule["line"] if rule else 0, routed_clock(crossing["launch"]), capture_name, endpoint_name,
                   "memory")
        else:
            key = (rule["line"] if rule else 0, routed_clock(crossing["launch"]), capture_name, endpoint_name, "data")
        group = groups.setdefault(key, {"rule": rule, "crossings": [], "faults": set(), "delays": [],
                                        "sources": set(), "endpoints": set()})
        group["crossings"].append(crossing)
        group["sources"].add(source_name)
        group["endpoints"].add(f"{endpoint_name}.{crossing['port']}" if crossing["kind"] == "reset"
                               else endpoint_name)
        if rule is None:
            group["faults"].add("no rule matches the endpoint")
            continue
        if not crossing["direct"] and not METHODS[rule["method"]][1]:
            group["faults"].add("combinational logic between the launching register and the capture")
        if METHODS[rule["method"]][2]:
            group["faults"].update(netlist.stage_fanout_faults(crossing["endpoint"]))
        if rule["tree"] is None:
            continue
        if not delays:
            group["faults"].add(f"no routed delay for {crossing['endpoint']}.{crossing['port']} in the report")
            continue
        dst_period = period_of(crossing["clock"])
        src_period = period_of(crossing["launch"])
        known = [period for period in (dst_period, src_period) if period is not None]
        names = {"dst_period": dst_period, "src_period": src_period,
                 "min_period": min(known) if len(known) == 2 else None,
                 "max_period": max(known) if len(known) == 2 else None}
        try:
            bound = evaluate(rule["tree"], names)
        except CheckError as error:
            group["faults"].add(f"bound '{rule['bound']}': {error}")
            continue
        worst = max(delays)
        group["delays"].append((worst, bound, crossing["endpoint"]))
        if worst > bound:
            group["faults"].add(f"{crossing['endpoint']}.{crossing['port']} at {worst:.3f} ns is over the "
                                f"{bound:.3f} ns bound")

    # every crossing the report shows must be one the netlist explains
    explained = {(cell, port) for c in crossings
                 for port in report_ports(netlist.registers[c["endpoint"]].type, c["port"])
                 for cell in netlist.report_cells(c["endpoint"])}
    for driver, launch, cell, port, capture in report_crossings:
        # outputs to pads are output timing, and out of context the pads stand for ports
        if capture == ASYNC or (args.out_of_context and launch == ASYNC):
            continue
        if (cell, port) not in explained:
            problems.append(f"the report shows {launch} -> {capture} at {cell}.{port} from {driver}, "
                            "which the netlist does not explain")

    passed = failed = 0
    lines = []
    for key in sorted(groups, key=lambda key: (key[1], key[2], key[3])):
        group = groups[key]
        rule = group["rule"]
        method = rule["method"] if rule else "none"
        status = "FAIL" if group["faults"] else "PASS"
        count = len(group["crossings"])
        if group["delays"]:
            worst, bound, _ = max(group["delays"])
            timing = f"max {worst:.3f} ns, bound {bound:.3f} ns ({rule['bound']})"
        elif rule and rule["tree"] is None:
            timing = "no bound"
        else:
            timing = "no delay"
        def listing(items):
            items = sorted(items)
            return items[0] + (f" and {len(items) - 1} more" if len(items) > 1 else "")

        unit = "bit"
        if key[4] == "reset":
            what = f"{key[3]} into {listing(group['endpoints'])}"
        elif key[4] == "memory":
            what = f"{key[3]} written on one clock, read on the other"
            unit = "block"
        else:
            what = f"{key[3]} from {listing(group['sources'])}"
        line = (f"{status}  {method:14} {base_clock(key[1])} -> {base_clock(key[2])}  {what} "
                f"({count} {unit}{'s' * (count != 1)}), {timing}")
        if rule:
            line += f", rule line {rule['line']}"
        print(line)
        for fault in sorted(group["faults"]):
            print(f"      {fault}")
        lines.append((status, line, sorted(group["faults"])))
        if group["faults"]:
            failed += 1
        else:
            passed += 1
    for problem in problems:
        print(f"FAIL  {problem}")
        lines.append(("FAIL", problem, []))
        failed += 1
    if port_crossings:
        print(f"note  {port_crossings} crossing bits from top-level ports are left out of context")
    if io_captures:
        print(f"note  {io_captures} pad inputs captured in IDDR cells are input timing and not listed")
    unused = [rule for rule in rules if not any(group["rule"] is rule for group in groups.values())]
    for rule in unused:
        print(f"note  rule line {rule['line']} ({rule['method']} {rule['pattern']}) matches no crossing")

    if args.markdown:
        text = ["## Clock crossings", ""]
        for status, line, faults in lines:
            text.append(f"- {line}")
            for fault in faults:
                text.append(f"  - {fault}")
        text.append("")
        text.append(f"{passed} passed, {failed} failed")
        Path(args.markdown).write_text("\n".join(text) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and (passed > 0) else 1


if __name__ == "__main__":
    sys.exit(main())
