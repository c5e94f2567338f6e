#!/usr/bin/env python3
"""Per-unit size of the whole design beside the requirements' estimates."""
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
TOP = "ilish_top"

# Units as the requirements' table names them, then the blocks outside them,
# each with the module that flow/size.tcl keeps for it. Estimates are per
# instance, LUTs then block RAMs.
UNITS = [
    ("client port", "client_port", 8, 1900, 2),
    ("credit proxy", "credit_proxy", 8, 900, 0),
    ("frame buffer", "frame_buffer", 1, 4500, 84),
    ("scheduler", "scheduler", 1, 3200, 2),
    ("line transmit", "line_tx", 1, 4800, 4),
    ("line receive", "line_rx", 1, 5600, 6),
    ("egress buffer", "egress_buffer", 8, 700, 4),
    ("host registers", "host_regs", 1, 3400, 6),
    ("link control", "link_control", 1, None, None),
    ("frame check", "frame_check", 1, None, None),
    ("register slices", "skid_buffer", 16, None, None),
    ("clock and reset", "clock_reset", 1, None, None),
]
ESTIMATE_LUTS = 49500
ESTIMATE_RAMS = 150

# A unit further than this from its LUT estimate, or with another block RAM
# count, needs a written reason.
REASON_LIMIT = 0.25

# Reasons for the differences. Each holds the LUTs and block RAMs per instance
# that it was written for, and is given the LUTs per instance of every unit.
# A unit that moves more than REASON_DRIFT from its figures needs the reason
# read again.
REASON_DRIFT = 0.10
REASONS = {
    "client port": (1445, 3, lambda each: (
        "The transmit crossing is the egress buffer's own dual-clock store, so the port keeps one crossing "
        "FIFO (receive) in one block RAM. The other two hold the transmitter's resend store, 1,024 words of "
        "the frame being sent, which the estimate did not foresee (specification, Client loss). Everything "
        "the estimate lists is in it: ordered sets, delimiters, the CRC-32 check, loss of sync, the port "
        "state machine and R_RDY both ways.")),
    "credit proxy": (290, 0, lambda each: (
        "The remote credit mirror is kept in the scheduler, where the decision reads it, and the BB_Credit "
        "rewrite is done on the egress buffer's read side (specification, Units). The proxy keeps the grant "
        "rules (quota and frames, each compared a cycle ahead for every next held), its held count and "
        "login snooping. Proxy and egress buffer together come to "
        f"{each['credit proxy'] + each['egress buffer']:,.0f} LUTs a client against 1,600.")),
    "frame buffer": (11173, 93, lambda each: (
        "Besides the banked store, ECC, links, descriptors and free list of the estimate, the unit holds the "
        "eight row assemblers that turn each client's word stream into 128-bit rows, the write arbiter, "
        "the cell read side and each client's count of frames not yet sent in full for the proxy's frame "
        "rule. Its 84 data blocks are as estimated. Six more hold the descriptor table and "
        "three the page links.")),
    "scheduler": (2178, 0, lambda each: (
        "The decision against eight deficit and eight remote credit counters, and the largest frames that "
        "each credit holds for the proxies, fit in flip-flops and carry chains, so the scheduler needs no "
        "block RAM, and its logic came out smaller than estimated.")),
    "line transmit": (1788, 4, lambda each: (
        "The interleave decision is the scheduler's and the cells are read by the frame buffer, so line_tx "
        "keeps the cell crossing FIFO, tags, credit words, markers, the scrambler and the lane gearing, "
        "the eight resync tops held when a far life is first seen, and the scheduler's sent rows that a "
        "fresh client's row count moves up to after a core reset.")),
    "line receive": (3589, 4, lambda each: (
        "Loss recovery (the go-back-N receive state, replay and resync) is in link_control, listed apart. "
        f"line_rx and link_control together come to {each['line receive'] + each['link control']:,.0f} LUTs "
        "against 5,600. The 4 block RAMs are the receive crossing FIFO, and deskew uses LUT RAM.")),
    "egress buffer": (1102, 4, lambda each: (
        "The egress buffer is also the crossing from core to ``client_tx_clk``, with Gray-coded pointers both "
        "ways, and it does the BB_Credit rewrite that the requirements put in the proxy. Its CRC check is the "
        "shared frame_check, listed apart.")),
    "host registers": (8933, 4, lambda each: (
        "The 78 saturating 32-bit counters (nine for each client and six for the line), each with its own "
        "carry chain, saturation and clear, and their read multiplexer take most of it. The trace buffer "
        "holds 1,024 entries in 4 block RAMs, and the flat run keeps 3 of them.")),
}

# clock pins of the cells that take a clock
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"], "DP16KD": ["CLKA", "CLKB"], "TRELLIS_DPR16X4": ["WCK"],
    "IDDRX1F": ["SCLK"], "ODDRX1F": ["SCLK"], "IDDRX2F": ["SCLK", "ECLK"], "ODDRX2F": ["SCLK", "ECLK"],
}


# ilish_top names the client clocks after clock_reset, which passes them through
CLOCK_ALIASES = {"tx_clk": "client_tx_clk", "rx_clk[i]": "client_rx_clk[i]"}


class SizeError(Exception):
    pass


def read_stat(path):
    text = Path(path).read_text()
    if "{" not in text:
        raise SizeError(f"{path} holds no stat -json output")
    stat = json.loads(text[text.index("{"):])
    modules = {name.lstrip("\\"): info for name, info in stat["modules"].items()}
    return modules, stat["design"]["num_cells_by_type"]


def unit_of(module):
    base, _, path = module.partition("$")
    for unit, kept, _, _, _ in UNITS:
        if base == kept:
            if unit == "register slices" and not re.match(r"ilish_top\.g_client\[\d\]\.u_(word|egress)_slice$", path):
                return None, None
            return unit, path
    return None, None


def split(modules):
    counts = defaultdict(Counter)
    instances = defaultdict(list)
    top = modules.get(TOP)
    if top is None:
        raise SizeError(f"no {TOP} module in the stat output")
    for name, info in modules.items():
        if name == TOP:
            continue
        unit, path = unit_of(name)
        if unit is None:
            raise SizeError(f"module {name} is kept but belongs to no unit")
        if any(not kind.isupper() or "$" in kind for kind in info["num_cells_by_type"] if kind != "$scopeinfo"):
            raise SizeError(f"module {name} still holds submodules, so its count is not whole")
        instances[unit].append(path)
        for kind in KINDS:
            counts[unit][kind] += info["num_cells_by_type"].get(kind, 0)
    for kind in KINDS:
        counts["top level"][kind] += top["num_cells_by_type"].get(kind, 0)
    return counts, instances


def read_flat(path):
    totals = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if match and match.group(2) in KINDS:
            totals[match.group(2)] = int(match.group(1))
    missing = [kind for kind in KINDS if kind not in totals]
    if missing:
        raise SizeError(f"{path} gives no count for {', '.join(missing)}")
    return totals


# Clock loads: every clock pin inside a kept module is traced through the
# module's port to the top-level net that the instance connects there.
def clock_loads(path):
    design = json.loads(Path(path).read_text())
    modules = {name.lstrip("\\"): module for name, module in design["modules"].items()}
    top = modules[TOP]

    def bit_names(module):
        names = defaultdict(list)
        for net, info in module["netnames"].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = net if len(info["bits"]) == 1 else f"{net}[{index + info.get('offset', 0)}]"
                    names[bit].append(label)
        return names

    top_names = bit_names(top)

    def top_net(bit):
        names = top_names.get(bit, [f"bit {bit}"])
        return min(names, key=lambda n: (n.count("."), len(n)))

    loads = defaultdict(Counter)
    for cell in top["cells"].values():
        cell_type = cell["type"].lstrip("\\")
        if cell_type in CLOCK_PINS:
            for pin in CLOCK_PINS[cell_type]:
                for bit in cell["connections"].get(pin, []):
                    if isinstance(bit, int):
                        loads[top_net(bit)]["top level"] += 1
            continue
        module = modules.get(cell_type)
        if module is None:
            continue
        unit, _ = unit_of(cell_type)
        port_of_bit = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                port_of_bit[bit] = (port, index)
        for inner in module["cells"].values():
            for pin in CLOCK_PINS.get(inner["type"], []):
                for bit in inner["connections"].get(pin, []):
                    if bit not in port_of_bit:
                        loads[f"{cell_type} internal"][unit] += 1
                        continue
                    port, index = port_of_bit[bit]
                    outer = cell["connections"][port][index]
                    loads[top_net(outer) if isinstance(outer, int) else f"constant {outer}"][unit] += 1
    return loads


def fmt(value):
    if value is None or value == "":
        return "--" if value is None else ""
    if isinstance(value, float):
        return f"{value:,.0f}"
    return f"{value:,}"


def table(header, rows):
    cells = [list(header)] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def luts(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


def build(stat_path, flat_path):
    modules, design = read_stat(stat_path)
    counts, instances = split(modules)
    flat = read_flat(flat_path)
    faults = []

    for kind in KINDS:
        summed = sum(c[kind] for c in counts.values())
        if summed != design.get(kind, 0):
            faults.append(f"{kind}: units add up to {summed}, stat gives {design.get(kind, 0)} for the design")

    rows, notes, each_luts = [], [], {}
    for unit, _, expected, estimate, rams in UNITS:
        found = len(instances[unit])
        if found != expected:
            faults.append(f"{unit}: {found} instances kept, expected {expected}")
            continue
        each = {kind: counts[unit][kind] / expected for kind in KINDS}
        each_luts[unit] = each["LUT4"] + 2 * each["CCU2C"]
        rows.append([unit, expected] + [fmt(counts[unit][kind]) for kind in KINDS]
                    + [fmt(each_luts[unit]), fmt(estimate), fmt(each["DP16KD"]), fmt(rams)])
        if estimate is not None:
            off = each_luts[unit] / estimate - 1
            if abs(off) > REASON_LIMIT or each["DP16KD"] != rams:
                notes.append((unit, off, each["DP16KD"], rams))
                if unit not in REASONS:
                    faults.append(f"{unit}: {off:+.0%} in LUTs and {each['DP16KD']:g} of {rams} block RAMs "
                                  "against the estimate, and no reason written")
                else:
                    luts_then, rams_then, _ = REASONS[unit]
                    if abs(each_luts[unit] / luts_then - 1) > REASON_DRIFT or each["DP16KD"] != rams_then:
                        faults.append(f"{unit}: the reason was written for {luts_then:,} LUTs and {rams_then} "
                                      f"block RAMs, now {each_luts[unit]:,.0f} and {each['DP16KD']:g}: read the "
                                      "reason again and update its figures")
    rows.append(["top level", ""] + [fmt(counts["top level"][kind]) for kind in KINDS] + ["", "", "", ""])
    kept = {kind: design.get(kind, 0) for kind in KINDS}
    rows.append(["whole design, kept", ""] + [fmt(kept[kind]) for kind in KINDS]
                + [fmt(luts(kept)), fmt(ESTIMATE_LUTS), fmt(kept["DP16KD"]), fmt(ESTIMATE_RAMS)])
    rows.append(["whole design, flat", ""] + [fmt(flat[kind]) for kind in KINDS]
                + [fmt(luts(flat)), fmt(ESTIMATE_LUTS), fmt(flat["DP16KD"]), fmt(ESTIMATE_RAMS)])
    return rows, notes, kept, flat, faults, each_luts


def render(rows, notes, kept, flat, loads, each_luts):
    out = []

    def w(text=""):
        prose = "\n" not in text and not text.startswith(("..", " "))
        out.append(textwrap.fill(text, 100, break_on_hyphens=False) if prose else text)

    header = ["Unit", "Count", "LUT4", "CCU2C", "LUT RAM", "FF", "EBR", "LUTs each", "Estimate", "EBR each",
              "Estimate"]
    w(".. Generated by scripts/size_table.py from the runs of flow/size.tcl and flow/synth.tcl. Do not edit, "
      "regenerate as below.")
    w()
    w("Size against the estimates")
    w("==========================")
    w()
    w("The production flow (``flow/synth.tcl``) synthesizes the design flat, so its netlist does not say which "
      "unit a cell came from. ``flow/size.tcl`` runs the same synthesis with every unit instance kept as a "
      "module of its own and everything below a unit flattened into it, and ``stat`` then counts each unit "
      "exactly. The table gives those counts summed over the instances of each unit, and the last two rows "
      "give the totals of the kept run and of the flat run.")
    w()
    w("LUTs are LUT4 plus two for each CCU2C, because a carry cell fills both LUT positions of its slice, and "
      "they are compared with the requirements' LUT estimates. LUT RAM is TRELLIS_DPR16X4, FF is TRELLIS_FF and "
      "EBR is DP16KD. The top-level row holds the reset copies and the few registers of ``ilish_top`` itself.")
    w()
    w(table(header, rows))
    w()
    saved = {kind: kept[kind] - flat[kind] for kind in KINDS}
    w(f"The flat run is smaller by {saved['LUT4']:,} LUT4, {saved['CCU2C']:,} CCU2C, {saved['TRELLIS_FF']:,} "
      f"flip-flops and {saved['DP16KD']:,} EBR ({saved['LUT4'] / kept['LUT4']:.1%} of the LUT4). The difference is "
      "logic that synthesis can remove only when it sees across a unit boundary, such as constant or unused "
      "port bits and logic repeated in units that see the same inputs. The unit figures above therefore add "
      "up to slightly more than the netlist that is placed.")
    w()
    w()
    w("Differences")
    w("-----------")
    w()
    w(f"Each unit further than {REASON_LIMIT:.0%} from its LUT estimate, or with another block RAM count, is "
      "listed with its reason. Nothing was padded or cut to meet an estimate.")
    w()
    for unit, off, rams, estimate in notes:
        w(f"**{unit}** ({off:+.0%} in LUTs, {rams:g} EBR against {estimate}).")
        w(REASONS[unit][2](each_luts))
        w()
    w()
    w("Clock loads")
    w("-----------")
    w()
    w("Clock pins of flip-flops, block RAM ports, LUT RAM write ports and I/O registers, by the top-level clock "
      "net and the unit they are in, from the same kept run. The eight client receive clocks drive the same "
      "units and are summed in one column.")
    w()
    merged = defaultdict(Counter)
    for net, units in loads.items():
        name = re.sub(r"\[\d\]$", "[i]", net)
        merged[CLOCK_ALIASES.get(name, name)].update(units)
    clocks = sorted(merged, key=lambda net: -sum(merged[net].values()))
    unit_names = [u for u, _, _, _, _ in UNITS] + ["top level"]
    rows = []
    for unit in unit_names:
        if any(merged[net][unit] for net in clocks):
            rows.append([unit] + [fmt(merged[net][unit]) if merged[net][unit] else "" for net in clocks])
    rows.append(["all"] + [fmt(sum(merged[net].values())) for net in clocks])
    w(table(["Unit"] + [f"``{net}``" for net in clocks], rows))
    w()
    w()
    w("Regenerating this document")
    w("---------------------------")
    w()
    w("After whole-design synthesis (``make synth``), run the kept synthesis and the script::")
    w()
    w("    mkdir -p build/size")
    w("    ILISH_RTL=\"$(make -s rtl-list)\" yosys -q -l build/size/size.log -c flow/size.tcl")
    w("    python3 scripts/size_table.py build/size/stat.json build/size/ilish_top.json \\")
    w("        build/synth/utilization.txt --rst doc/size.rst")
    w()
    w("The kept synthesis takes about 8 minutes. With ``--check doc/size.rst`` instead of ``--rst`` the script "
      "compares this document with the runs. It fails when a unit is missing, when the units do not add up to "
      "the kept design, or when a unit is further than the limit above from its estimate and the script holds "
      f"no reason written for figures within {REASON_DRIFT:.0%} of its own.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="stat -json of the kept run (build/size/stat.json)")
    parser.add_argument("netlist", help="netlist of the kept run (build/size/ilish_top.json)")
    parser.add_argument("flat", help="stat of the production run (build/synth/utilization.txt)")
    parser.add_argument("--rst", help="write the size document here")
    parser.add_argument("--check", help="compare with this committed document")
    args = parser.parse_args()

    try:
        rows, notes, kept, flat, faults, each_luts = build(args.stat, args.flat)
        loads = clock_loads(args.netlist)
    except (OSError, ValueError, KeyError, SizeError) as error:
        print(f"FAIL  size table could not be made: {error}")
        print("0 passed, 1 failed")
        return 2
    text = render(rows, notes, kept, flat, loads, each_luts) if not faults else ""
    print(table(["Unit", "Count"] + KINDS + ["LUTs each", "Estimate", "EBR each", "Estimate"], rows))

    checks = [
        ("units add up to the kept design", [f for f in faults if "add up" in f]),
        ("every unit kept", [f for f in faults if "instances" in f]),
        ("every large difference has a reason for its figures", [f for f in faults if "reason" in f]),
    ]
    if args.check:
        committed = Path(args.check).read_text() if Path(args.check).is_file() else None
        checks.append((f"{args.check} matches the runs", [] if committed == text else
                       [f"{args.check} is stale or missing: run scripts/size_table.py with --rst {args.check}"]))
    if args.rst and text:
        Path(args.rst).write_text(text)
        print(f"wrote {args.rst}")
    failed = 0
    for name, found in checks:
        print(f"{'FAIL' if found else 'PASS'}  {name}")
        for fault in found:
            print(f"      {fault}")
        failed += bool(found)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
