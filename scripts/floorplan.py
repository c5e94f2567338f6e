#!/usr/bin/env python3
"""Floorplan of a routed design: where each unit sits and how far the frame buffer reaches."""
import argparse
import json
import re
import statistics
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import placement_png  # noqa: E402  (same units and colours as the placement picture)

SIDES = ("top", "bottom", "left", "right")
CORE_PERIOD_NS = 1000 / 90
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "ECLKI"}
PIN_GROUPS = [
    ("client buses", r"client_(rx_clk|rx_data|tx_fwd_clk|tx_data)\["),
    ("client status", r"client_(rx_los|tx_disable)\["),
    ("line transmit", r"line_tx_(data|fwd_clk)"),
    ("line receive", r"line_rx_(data|fwd_clk)"),
    ("oscillators, reset, host", r""),
]


class FloorplanError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise FloorplanError(f"cannot read {path}: {error}")


def read_design(path):
    design = load_json(path)
    tops = [m for m in design.get("modules", {}).values()
            if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise FloorplanError(f"{path}: expected one top module, found {len(tops)}")
    top = tops[0]
    net_names = defaultdict(list)
    for net_name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names[bit].append(net_name)
    cells, kinds = [], {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise FloorplanError(f"{path}: cell {name} is not placed, so this is not a routed design")
        match = re.match(r"^X(\d+)/Y(\d+)/(\S+)$", bel)
        if not match:
            raise FloorplanError(f"{path}: cell {name} has an unparsed location '{bel}'")
        bits = [b for bits in cell["connections"].values() for b in bits if isinstance(b, int)]
        nets = [n for b in bits for n in net_names.get(b, [])]
        cells.append((name, int(match.group(1)), int(match.group(2)), match.group(3), nets, bits))
        kinds[name] = cell["type"]
    return cells, kinds


def side_of(x, y, width, height):
    if y == 0:
        return "top"
    if y == height:
        return "bottom"
    if x == 0:
        return "left"
    if x == width:
        return "right"
    return None


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def client_of(port):
    name, _, index = port.partition("[")
    index = int(index.rstrip("]"))
    return index // 5 if name in ("client_rx_data", "client_tx_data") else index


def numbers(values):
    values = sorted(values)
    if len(values) > 2 and values[-1] - values[0] == len(values) - 1:
        return f"{values[0]} to {values[-1]}"
    return ", ".join(map(str, values[:-1])) + (" and " if len(values) > 1 else "") + str(values[-1])


def table(header, rows):
    cells = [list(header)] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def read_arcs(path):
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["net", "driver", "driver_port", "sink", "sink_port", "delay_ns"]:
                raise FloorplanError(f"{path}: not an arc list of scripts/route_delays.py")
            arcs = []
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise FloorplanError(f"{path} line {number}: {len(fields)} fields, expected 6")
                arcs.append((fields[0], fields[1], fields[3], fields[4], float(fields[5])))
    except OSError as error:
        raise FloorplanError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise FloorplanError(f"{path}: {error}")
    if not arcs:
        raise FloorplanError(f"{path}: no arcs")
    return arcs


def analyse(routed, arc_path):
    cells, kinds = read_design(routed)
    units = placement_png.build_units()
    assigned = placement_png.assign_units(cells, units)
    place = {name: (x, y) for name, x, y, _, _, _ in cells}
    width = max(x for x, _ in place.values())
    height = max(y for _, y in place.values())

    # pads and their sides
    pads, pad_place = {}, {}
    for name, x, y, _, _, _ in cells:
        if kinds[name] == "TRELLIS_IO":
            side = side_of(x, y, width, height)
            if side is None:
                raise FloorplanError(f"pad {name} at X{x}/Y{y} is on no side of the die")
            pads[name.split("$")[0]] = side
            pad_place[name.split("$")[0]] = (x, y)
    if not pads:
        raise FloorplanError(f"{routed}: no TRELLIS_IO cell")
    pin_rows, claimed = [], set()
    for group, pattern in PIN_GROUPS:
        members = [port for port in pads if port not in claimed and re.match(pattern, port)]
        claimed.update(members)
        pin_rows.append([group] + [sum(1 for port in members if pads[port] == side) or "--" for side in SIDES])
    client_side = {}
    for client in range(8):
        bus = [f"client_rx_data[{5 * client + bit}]" for bit in range(5)]
        sides = {pads[port] for port in bus if port in pads}
        if len(sides) != 1:
            raise FloorplanError(f"client {client}'s receive bus is on sides {sorted(sides) or 'none'}")
        client_side[client] = sides.pop()

    # unit boxes
    positions = defaultdict(list)
    for name, (x, y) in place.items():
        positions[assigned[name]].append((x, y))
    unit_order = [u for u, _, _ in units] + [placement_png.OTHER[0]]
    box_rows = []
    for unit in unit_order:
        points = positions.get(unit)
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box_rows.append([unit, f"{len(points):,}", f"{min(xs)}-{max(xs)}", f"{min(ys)}-{max(ys)}",
                         f"{percentile(xs, 0.05)}-{percentile(xs, 0.95)}", f"{percentile(ys, 0.05)}-{percentile(ys, 0.95)}",
                         f"{statistics.mean(xs):.0f}, {statistics.mean(ys):.0f}"])
    # the buffer's block RAMs against each edge
    rams = [place[n] for n in place if kinds[n] == "DP16KD" and assigned[n] == "frame buffer"]
    if not rams:
        raise FloorplanError(f"{routed}: no block RAM of the frame buffer")
    ram_xs = sorted({x for x, _ in rams})
    ram_ys = sorted({y for _, y in rams})
    edges = []
    for side in sorted(set(client_side.values())):
        clients = [c for c, s in client_side.items() if s == side]
        ports = [p for p in pads if re.match(r"client_(rx_clk|rx_data|tx_fwd_clk|tx_data)\[(\d+)\]", p)
                 and client_of(p) in clients]
        edges.append((f"client buses, {side} (clients {numbers(clients)})", ports))
    for direction, word in (("rx", "receive"), ("tx", "transmit")):
        lanes = [p for p in pads if re.match(rf"line_{direction}_(data|fwd_clk)", p)]
        if not lanes:
            raise FloorplanError(f"{routed}: no line {word} pads")
        edges.append((f"line {word}, {pads[lanes[0]]}", lanes))
    edge_rows = []
    for label, ports in edges:
        reach = [min(abs(x - pad_place[p][0]) + abs(y - pad_place[p][1]) for p in ports) for x, y in rams]
        edge_rows.append([label, len(ports), min(reach), f"{statistics.median(reach):.0f}", max(reach)])

    # routed arcs between groups
    def group(cell):
        unit = assigned.get(cell)
        if unit is None:
            return None
        match = re.match(r"client (\d) (port|proxy|egress)$", unit)
        if match:
            client, part = int(match.group(1)), match.group(2)
            if part == "port":
                return f"client ports, {client_side[client]}"
            return {"proxy": "credit proxies", "egress": "egress buffers"}[part]
        return unit

    arcs = defaultdict(list)
    ram_arcs = defaultdict(list)
    for net, driver, sink, port, delay in read_arcs(arc_path):
        if port in CLOCK_PORTS or net.startswith("$PACKER_") or driver not in place or sink not in place:
            continue
        source, target = group(driver), group(sink)
        if placement_png.OTHER[0] in (source, target):
            continue
        distance = abs(place[driver][0] - place[sink][0]) + abs(place[driver][1] - place[sink][1])
        if source != target and source != "clock/reset":
            arcs[(source, target)].append((delay, distance))
        if kinds[driver] == "DP16KD" and source == "frame buffer":
            ram_arcs[("block RAM outputs", target)].append((delay, distance))
        if kinds[sink] == "DP16KD" and target == "frame buffer" and source != "clock/reset":
            ram_arcs[("block RAM inputs", source)].append((delay, distance))

    def arc_row(label_from, label_to, values):
        delays = [d for d, _ in values]
        return [label_from, label_to, f"{len(values):,}", f"{max(delays):.2f}", f"{statistics.median(delays):.2f}",
                f"{statistics.mean([d for _, d in values]):.0f}"]

    reach_rows = []
    for (source, target), values in sorted(arcs.items()):
        if "frame buffer" in (source, target):
            reach_rows.append(arc_row(source, target, values))
    line_rows = []
    for (source, target), values in sorted(arcs.items()):
        if "frame buffer" not in (source, target) and ("line receive" in (source, target)
                                                       or "line transmit" in (source, target)
                                                       or source == "link control" and target == "egress buffers"):
            line_rows.append(arc_row(source, target, values))
    ram_rows = [arc_row(kind, other, values) for (kind, other), values in sorted(ram_arcs.items())]

    return {
        "die": (width, height), "pins": pin_rows, "client_side": client_side, "boxes": box_rows,
        "ram": (len(rams), ram_xs, ram_ys), "reach": reach_rows, "line": line_rows, "ram_arcs": ram_rows,
        "edges": edge_rows,
    }


def render(result, source):
    out = []

    def w(text=""):
        prose = "\n" not in text and not text.startswith(("..", " "))
        out.append(textwrap.fill(text, 100, break_on_hyphens=False) if prose else text)

    width, height = result["die"]
    sides = defaultdict(list)
    for client, side in result["client_side"].items():
        sides[side].append(client)
    ram_count, ram_xs, ram_ys = result["ram"]
    arc_header = ["From", "To", "Arcs", "Worst (ns)", "Median (ns)", "Mean distance (tiles)"]

    w(f".. Generated by scripts/floorplan.py from {source}. Do not edit, regenerate from the release run.")
    w()
    w("Floorplan")
    w("=========")
    w()
    w(f"The die is a grid of {width + 1} by {height + 1} tiles, X from left to right and Y from top to bottom, "
      "with the pads on the outer ring. The pinout fixes where every interface enters, and nextpnr's static "
      "placer puts the logic between them. Every figure below is read from the routed design of the committed "
      "seed and from the routed delays that nextpnr reads back from it.")
    w()
    w("No region constraint is used. nextpnr 0.11 skips UGROUP and REGION lines in an LPF without a warning "
      "and refuses LOCATE UGROUP, so a region would need a Python script run before placement, which the "
      "flow does not have. The pin check refuses those lines too, so a region written into the LPF cannot be "
      "silently lost. The placer finds the areas itself, and "
      "the unit boxes below show where it put them. A region is worth adding if a path between two units "
      "fails timing because the placer pulled them apart, and the timing summary of every release run is "
      "where that would show.")
    w()
    w()
    w("Pin sides")
    w("---------")
    w()
    w(table(["Interface"] + list(SIDES), result["pins"]))
    w()
    w("Each port counts once, an LVDS pair included. The buses of clients "
      + " and clients ".join(f"{numbers(v)} enter on the {side}" for side, v in sorted(sides.items()))
      + ", and the status pins of every client are on the bottom.")
    w()
    w()
    w("Units")
    w("-----")
    w()
    w("Cells are given to units by the names synthesis gave them, as in the placement picture. The full box "
      "holds every cell of the unit, and the 90% box leaves out the outer 5% on each side, where the few "
      "stray cells of a unit land, such as its pad registers and cells named after a neighbouring unit. The "
      "centre is the mean cell position.")
    w()
    w(table(["Unit", "Cells", "X", "Y", "X (90%)", "Y (90%)", "Centre"], result["boxes"]))
    w()
    w(f"The frame buffer's {ram_count} block RAMs sit in the block RAM rows at Y "
      f"{', '.join(map(str, ram_ys))}, between X {ram_xs[0]} and {ram_xs[-1]}.")
    w()
    w()
    w("Reach of the frame buffer")
    w("-------------------------")
    w()
    w("The frame buffer must reach the client buses on their sides and both line edges. The distance from "
      "each of its block RAMs to the nearest pad of an edge, in tiles (Manhattan), is:")
    w()
    w(table(["Edge", "Pads", "Nearest RAM", "Median RAM", "Farthest RAM"], result["edges"]))
    w()
    w("The routed delays come from nextpnr itself, which ``scripts/route_delays.py`` runs on the routed "
      "design to write the delay of every driver-to-sink arc. An arc's distance is the Manhattan distance "
      "between its two cells in tiles. Client ports are grouped by the side their buses enter on. Clock arcs, "
      "constant nets and the reset copies, which reach every unit, are left out. Arcs between the frame buffer "
      "and the other units:")
    w()
    w(table(arc_header, result["reach"]))
    w()
    worst = max(result["reach"], key=lambda row: float(row[3]))
    w(f"The longest of these, {worst[3]} ns from {worst[0]} to {worst[1]}, is "
      f"{float(worst[3]) / CORE_PERIOD_NS:.0%} of the {CORE_PERIOD_NS:.2f} ns ``core_clk`` period before any "
      "logic on either side of the crossing.")
    w()
    w("Arcs of the frame buffer's block RAMs. The read data of the store stays inside the frame buffer, "
      "which checks it (SECDED) before a cell leaves toward line_tx:")
    w()
    w(table(arc_header, result["ram_arcs"]))
    w()
    w("The line edges reach the rest of the design through link_control and the scheduler:")
    w()
    w(table(arc_header, result["line"]))
    w()
    w("Cells that synthesis named after a neighbouring unit are counted with that unit, so a few arcs appear "
      "between units that share no port.")
    w()
    w()
    w("Regenerating this document")
    w("---------------------------")
    w()
    w("After ``make pnr``, for the committed seed (about 2 minutes)::")
    w()
    w("    ROUTE_DELAYS_OUT=build/pnr/seed1/arcs.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\")
    w("        --json build/pnr/seed1/routed.json --lpf constraints/ilish_top.lpf --run scripts/route_delays.py")
    w("    python3 scripts/floorplan.py build/pnr/seed1 --source \"seed 1 of the release run\" --rst doc/floorplan.rst")
    w()
    w("With ``--check doc/floorplan.rst`` instead of ``--rst`` the script compares this document with the run. "
      "It fails when the routed design or the arc list is missing or cannot be read.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a nextpnr run folder holding routed.json (build/pnr/seed1)")
    parser.add_argument("--arcs", help="arc list of scripts/route_delays.py (default RUN/arcs.tsv)")
    parser.add_argument("--source", default="the committed seed's run", help="how the document names the run")
    parser.add_argument("--rst", help="write the floorplan document here")
    parser.add_argument("--check", help="compare with this committed document")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        result = analyse(run / "routed.json", Path(args.arcs) if args.arcs else run / "arcs.tsv")
    except FloorplanError as error:
        print(f"FAIL  floorplan could not be read: {error}")
        print("0 passed, 1 failed")
        return 2
    text = render(result, args.source)
    if not args.rst and not args.check:
        print(text)
    failed = 0
    if args.rst:
        Path(args.rst).write_text(text)
        print(f"wrote {args.rst}")
    if args.check:
        same = Path(args.check).is_file() and Path(args.check).read_text() == text
        print(f"{'PASS' if same else 'FAIL'}  {args.check} matches {run}")
        failed += not same
        print(f"{1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
