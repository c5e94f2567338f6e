#!/usr/bin/env python3
"""Check the ilish-mxp LPF against the top-level ports, the board rules and the package."""

import argparse
import json
import os
import re
import shutil
import sys
import textwrap
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Board rules
BOARD_VCCIO = {0: 3.3, 1: 3.3, 4: 3.3, 7: 3.3, 8: 3.3, 2: 2.5, 3: 2.5, 6: 2.5}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 8: "bottom", 6: "left", 7: "left"}
IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
CLOCK_MHZ = {"ref_clk": 25.0, "client_tx_clk": 106.25, "line_rx_fwd_clk": 250.0}
CLOCK_MHZ.update({f"client_rx_clk[{i}]": 106.25 for i in range(8)})
INTERFACE_BANKS = [
    ("client_tx_clk", {2, 3}),
    ("client_", {0, 1, 4, 7, 8}),
    ("line_rx_data", {6}),
    ("line_rx_fwd_clk", {6}),
    ("line_tx_data", {2, 3}),
    ("line_tx_fwd_clk", {2, 3}),
    ("", {2, 3}),
]

# Pins of the configuration flash port in bank 8, matched by function name
FLASH_FUNCTIONS = {"CSSPIN", "MOSI", "MISO", "IO2", "IO3", "MOSI2", "MISO2"}

IOBUF_KEYS = {
    "IO_TYPE": None,
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "OPENDRAIN": {"ON", "OFF"},
    "HYSTERESIS": {"ON", "OFF"},
    "DIFFRESISTOR": {"OFF", "100"},
}
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}


class CheckError(Exception):
    pass


# Trellis database
def find_trellis_db():
    if os.environ.get("TRELLIS_DB"):
        return Path(os.environ["TRELLIS_DB"])
    for tool in ("ecppack", "ecpunpack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            candidate = Path(found).resolve().parent.parent / "share" / "trellis" / "database"
            if candidate.is_dir():
                return candidate
    candidate = Path(sys.prefix) / "share" / "trellis" / "database"
    if candidate.is_dir():
        return candidate
    raise CheckError("Trellis database not found: set TRELLIS_DB or put ecppack on PATH")


def load_package(db):
    path = db / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise CheckError(f"no iodb.json for {DEVICE} in the Trellis database at {db}")
    iodb = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[name] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"],
                      "pio": loc["pio"], "function": m.get("function", "")}
    by_place = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    for name, p in pins.items():
        mate = {"A": "B", "C": "D"}.get(p["pio"])
        p["complement"] = by_place.get((p["row"], p["col"], mate)) if mate else None
    return pins


# Pad defaults of the I/O tiles, as the Trellis database marks them
PAD_DEFAULT_KEYS = ("PULLMODE", "SLEWRATE", "DIFFRESISTOR")


def load_pad_defaults(db):
    tiles = db / "ECP5" / "tiledata"
    found = {}
    for bits in sorted(tiles.glob("*/bits.db")):
        if not re.match(r"(PIOT|PICL|PICR|PICB)", bits.parent.name):
            continue
        for match in re.finditer(r"^\.config_enum PIO[A-D]\.(\w+) (\S+)$", bits.read_text(), flags=re.M):
            if match.group(1) in PAD_DEFAULT_KEYS:
                found.setdefault(match.group(1), set()).add(match.group(2))
    defaults = {}
    for key in PAD_DEFAULT_KEYS:
        values = found.get(key, set())
        if len(values) != 1:
            raise CheckError(f"no single default for {key} in the I/O tiles under {tiles} "
                             f"(found {', '.join(sorted(values)) or 'none'})")
        defaults[key] = values.pop()
    return defaults


# Top-level ports
def load_ports(path, module):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*(?:import\s+[\w:*]+\s*;\s*)*\((.*?)\)\s*;",
                       text, flags=re.S)
    if not header:
        raise CheckError(f"module {module} with an ANSI port list not found in {path}")
    direction, msb, lsb = None, None, None
    ports = {}
    item_re = re.compile(r"^(?:(input|output|inout)\s+)?(?:(logic|wire|reg)\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        match = item_re.match(item)
        if not match:
            raise CheckError(f"cannot parse port declaration '{item}' in {path}")
        new_direction, _, new_msb, new_lsb, name = match.groups()
        if new_direction:
            direction = new_direction
            msb, lsb = (int(new_msb), int(new_lsb)) if new_msb else (None, None)
        elif new_msb:
            raise CheckError(f"range without direction in '{item}' in {path}")
        if direction is None:
            raise CheckError(f"port '{name}' has no direction in {path}")
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"module {module} in {path} has no ports")
    return ports


# LPF
def parse_lpf(path):
    locate, iobuf, frequency, errors = [], [], [], []
    buffer, start = "", None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if start is None:
            start = number
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            parse_command(command.split(), start, locate, iobuf, frequency, errors)
            start = number if buffer.strip() else None
    if buffer.strip():
        errors.append(f"line {start}: statement without a closing ';'")
    return locate, iobuf, frequency, errors


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] == '"':
        return word[1:-1]
    return None


def parse_command(words, line, locate, iobuf, frequency, errors):
    text = " ".join(words)
    bad = f"line {line}: cannot parse '{text}'"
    if not words:
        errors.append(f"line {line}: empty statement")
        return
    verb = words[0]

    if verb == "LOCATE":
        if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE" \
                or unquote(words[2]) is None or unquote(words[4]) is None:
            errors.append(bad)
            return
        locate.append((unquote(words[2]), unquote(words[4]), line))

    elif verb == "IOBUF":
        if len(words) < 4 or words[1] != "PORT" or unquote(words[2]) is None:
            errors.append(bad)
            return
        attrs = {}
        for setting in words[3:]:
            key, equals, value = setting.partition("=")
            if not equals or key not in IOBUF_KEYS or key in attrs:
                errors.append(f"{bad} (setting '{setting}')")
                return
            if IOBUF_KEYS[key] is not None and value not in IOBUF_KEYS[key]:
                errors.append(f"{bad} (value '{setting}')")
                return
            attrs[key] = value
        iobuf.append((unquote(words[2]), attrs, line))

    elif verb == "FREQUENCY":
        if len(words) != 5 or words[1] != "PORT" or unquote(words[2]) is None \
                or words[4].upper() != "MHZ":
            errors.append(bad)
            return
        try:
            value = float(words[3])
        except ValueError:
            errors.append(bad)
            return
        frequency.append((unquote(words[2]), value, line))

    elif verb == "SYSCONFIG":
        for setting in words[1:]:
            if setting.partition("=")[0] not in SYSCONFIG_KEYS or "=" not in setting:
                errors.append(bad)
                return

    elif verb == "BLOCK":
        if words[1:] not in (["ASYNCPATHS"], ["RESETPATHS"]):
            errors.append(bad)

    else:
        errors.append(bad)


# Checks
def run_checks(ports, pins, lpf):
    locate, iobuf, frequency, parse_errors = lpf
    results = []

    def report(name, faults, note=""):
        results.append((name, list(faults), note))

    report("LPF syntax", parse_errors)

    # one site per port bit
    faults, site_of = [], {}
    for port, site, line in locate:
        if port not in ports:
            faults.append(f"line {line}: '{port}' is not a port bit of the top level")
        elif port in site_of:
            faults.append(f"line {line}: '{port}' is located twice ({site_of[port]} and {site})")
        else:
            site_of[port] = site
    for port in ports:
        if port not in site_of:
            faults.append(f"'{port}' has no LOCATE")
    report("every port bit placed once", faults)

    # one IO_TYPE per port bit
    faults, attrs_of = [], {}
    for port, attrs, line in iobuf:
        if port not in ports:
            faults.append(f"line {line}: IOBUF for '{port}', which is not a port bit")
        elif port in attrs_of:
            faults.append(f"line {line}: '{port}' has a second IOBUF")
        else:
            attrs_of[port] = attrs
    for port in ports:
        io_type = attrs_of.get(port, {}).get("IO_TYPE")
        if io_type is None:
            faults.append(f"'{port}' has no IO_TYPE")
        elif io_type not in IO_VCCIO:
            faults.append(f"'{port}' has IO_TYPE={io_type}, which the board does not use")
    report("every port bit has an IO_TYPE", faults)
    io_type_of = {p: a.get("IO_TYPE") for p, a in attrs_of.items()}

    # drive and slew
    faults = []
    for port, attrs in attrs_of.items():
        for key in ("DRIVE", "SLEWRATE", "OPENDRAIN"):
            if key in attrs and ports[port] == "input":
                faults.append(f"'{port}' is an input but sets {key}")
        if "DRIVE" in attrs and attrs.get("IO_TYPE") != "LVCMOS33":
            faults.append(f"'{port}' sets DRIVE on {attrs.get('IO_TYPE')}, which Trellis supports on 3.3 V pins only")
        extra = set(attrs) - {"IO_TYPE", "DIFFRESISTOR"}
        if attrs.get("IO_TYPE") == "LVDS" and extra:
            faults.append(f"'{port}' is LVDS but sets {', '.join(sorted(extra))}")
        if "DIFFRESISTOR" in attrs and not (attrs.get("IO_TYPE") == "LVDS" and ports[port] == "input"):
            faults.append(f"'{port}' sets DIFFRESISTOR but is not an LVDS input")
    report("drive and slew settings", faults)

    # sites in the package
    faults = []
    for port, site in site_of.items():
        if site not in pins:
            faults.append(f"'{port}' on {site}, which is not a user pin of {PACKAGE}")
        elif io_type_of.get(port) == "LVDS" and pins[site]["complement"] is None:
            faults.append(f"'{port}' is LVDS on {site}, which is not the true pin of a pair")
    report(f"every site exists in {PACKAGE}", faults)
    placed = {p: s for p, s in site_of.items() if s in pins}

    # no site twice, complements included
    faults, owner = [], {}
    for port, site in sorted(placed.items()):
        used = [site]
        if io_type_of.get(port) == "LVDS" and pins[site]["complement"]:
            used.append(pins[site]["complement"])
        for pin in used:
            if pin in owner:
                faults.append(f"{pin} is used by '{owner[pin]}' and '{port}'")
            else:
                owner[pin] = port
    report("no site used twice", faults)

    # VCCIO
    faults, bank_vccio = [], {}
    for port, site in sorted(placed.items()):
        vccio = IO_VCCIO.get(io_type_of.get(port))
        if vccio is None:
            continue
        bank_vccio.setdefault(pins[site]["bank"], {}).setdefault(vccio, []).append(port)
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            detail = " and ".join(f"{v} V ('{p[0]}'{f' and {len(p) - 1} more' if len(p) > 1 else ''})"
                                  for v, p in sorted(levels.items()))
            faults.append(f"bank {bank} mixes {detail}")
    report("one VCCIO per bank", faults)

    faults = []
    for bank, levels in sorted(bank_vccio.items()):
        for vccio, users in levels.items():
            if BOARD_VCCIO.get(bank) != vccio:
                faults.append(f"bank {bank} is {BOARD_VCCIO.get(bank)} V on the board, "
                              f"but '{users[0]}' needs {vccio} V")
    report("bank VCCIO matches the board", faults)

    faults = []
    for port, site in sorted(placed.items()):
        allowed = next(banks for prefix, banks in INTERFACE_BANKS if port.startswith(prefix))
        if pins[site]["bank"] not in allowed:
            faults.append(f"'{port}' on {site} in bank {pins[site]['bank']}, "
                          f"expected bank {' or '.join(map(str, sorted(allowed)))}")
    report("interfaces in their banks", faults)

    # LVDS
    faults = []
    for port, site in sorted(placed.items()):
        if io_type_of.get(port) != "LVDS" or ports[port] != "output":
            continue
        pin = pins[site]
        if SIDE.get(pin["bank"]) != "right" or pin["pio"] != "A":
            faults.append(f"'{port}' on {site} (bank {pin['bank']}, PIO {pin['pio']}): "
                          "true LVDS outputs exist only on A/B pairs, and the board puts them on the right")
    report("LVDS outputs on right-side A/B pairs", faults)

    faults = []
    for port, site in sorted(placed.items()):
        if io_type_of.get(port) != "LVDS" or ports[port] != "input":
            continue
        pin = pins[site]
        if SIDE.get(pin["bank"]) != "left" or pin["pio"] not in ("A", "C"):
            faults.append(f"'{port}' on {site} (bank {pin['bank']}, PIO {pin['pio']}), "
                          "expected the true pin of a left-side pair")
    report("LVDS inputs on the left side", faults)

    # clock pins
    faults = []
    for i in range(8):
        port = f"client_rx_clk[{i}]"
        site = placed.get(port)
        if site is None:
            faults.append(f"'{port}' is not placed")
            continue
        function = pins[site]["function"]
        if not re.match(r"(PCLKT|GR_PCLK)\d", function):
            faults.append(f"'{port}' on {site} ({function or 'no clock function'}), expected a PCLKT or GR_PCLK pin")
        data_banks = {pins[placed[f"client_rx_data[{5 * i + b}]"]]["bank"]
                      for b in range(5) if f"client_rx_data[{5 * i + b}]" in placed}
        if data_banks - {pins[site]["bank"]}:
            faults.append(f"'{port}' is in bank {pins[site]['bank']}, "
                          f"its receive data in bank {' and '.join(map(str, sorted(data_banks)))}")
    report("client receive clocks on PCLKT or GR_PCLK pins", faults)

    faults = []
    site = placed.get("ref_clk")
    if site is None or not re.match(r"[UL][LR]C_GPLL\dT_IN$", pins[site]["function"]):
        function = pins[site]["function"] if site else ""
        faults.append(f"'ref_clk' on {site} ({function or 'no clock function'}), expected a GPLL true input pin")
    elif SIDE[pins[site]["bank"]] != "right":
        faults.append(f"'ref_clk' on {site}, expected a right-side PLL input")
    report("reference clock on a PLL input", faults)

    faults = []
    for port, bank in (("client_tx_clk", {2, 3}), ("line_rx_fwd_clk", {6})):
        site = placed.get(port)
        if site is None or not re.match(r"PCLKT\d", pins[site]["function"]) or pins[site]["bank"] not in bank:
            faults.append(f"'{port}' on {site}, expected a PCLKT pin in bank {' or '.join(map(str, sorted(bank)))}")
    report("other input clocks on PCLKT pins", faults)

    faults, seen = [], {}
    for port, value, line in frequency:
        if port in seen:
            faults.append(f"line {line}: second FREQUENCY for '{port}'")
        seen[port] = value
        if port not in CLOCK_MHZ:
            faults.append(f"line {line}: FREQUENCY for '{port}', which is not an input clock")
        elif abs(value - CLOCK_MHZ[port]) > 1e-6:
            faults.append(f"line {line}: '{port}' at {value} MHz, expected {CLOCK_MHZ[port]} MHz")
    for port in CLOCK_MHZ:
        if port not in seen:
            faults.append(f"'{port}' has no FREQUENCY")
    report("every input clock has its FREQUENCY", faults)

    # configuration flash
    faults = []
    for port, site in sorted(placed.items()):
        pin = pins[site]
        if pin["bank"] == 8 and FLASH_FUNCTIONS & set(pin["function"].split("/")):
            faults.append(f"'{port}' on {site} ({pin['function']}), a configuration flash pin")
    report("bank 8 configuration flash pins untouched", faults)

    # total
    used = len(placed) + sum(1 for p in placed if io_type_of.get(p) == "LVDS")
    report("pin total", [], f"{used} of {len(pins)} package pins, {len(ports)} port bits")
    return results, placed, attrs_of


# Pin and bank plan
def table(header, rows):
    cells = [list(header)] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def client_of(port):
    name, _, index = port.partition("[")
    index = int(index.rstrip("]"))
    return index // 5 if name in ("client_rx_data", "client_tx_data") else index


def span(numbers):
    numbers = sorted(numbers)
    if len(numbers) > 2 and numbers[-1] - numbers[0] == len(numbers) - 1:
        return f"{numbers[0]} to {numbers[-1]}"
    return ", ".join(map(str, numbers[:-1])) + (" and " if len(numbers) > 1 else "") + str(numbers[-1])


def bank_use(ports_here):
    bus = {client_of(p) for p in ports_here if re.match(r"client_(rx_clk|rx_data|tx_fwd_clk|tx_data)\[", p)}
    status = {client_of(p) for p in ports_here if re.match(r"client_(rx_los|tx_disable)\[", p)}
    lanes = {"tx": set(), "rx": set()}
    others, parts = [], []
    for port in ports_here:
        match = re.match(r"line_(tx|rx)_data\[(\d+)\]", port)
        if match:
            lanes[match.group(1)].add(int(match.group(2)))
        elif not port.startswith("client_") or port == "client_tx_clk":
            others.append(port)
    if bus:
        parts.append(f"client{'s' if len(bus) > 1 else ''} {span(bus)} buses")
    if status:
        parts.append(f"client{'s' if len(status) > 1 else ''} {span(status)} status")
    for direction, word in (("tx", "transmit"), ("rx", "receive")):
        if lanes[direction]:
            clock = f"line_{direction}_fwd_clk" in others
            parts.append(f"{word} lanes {span(lanes[direction])}{' and clock' if clock else ''}")
            if clock:
                others.remove(f"line_{direction}_fwd_clk")
    if others:
        parts.append(", ".join(f"``{p}``" for p in others))
    return ", ".join(parts)


def render_plan(ports, pins, placed, attrs, defaults):
    io_type = {p: a["IO_TYPE"] for p, a in attrs.items()}
    used_pins = {}
    for port, site in placed.items():
        used_pins[site] = port
        if io_type[port] == "LVDS":
            used_pins[pins[site]["complement"]] = port
    banks = sorted({p["bank"] for p in pins.values()})
    bank_size = {b: sum(1 for p in pins.values() if p["bank"] == b) for b in banks}
    bank_used = {b: sum(1 for s in used_pins if pins[s]["bank"] == b) for b in banks}
    flash = sorted((s for s, p in pins.items() if p["bank"] == 8 and FLASH_FUNCTIONS & set(p["function"].split("/"))),
                   key=lambda s: (pins[s]["col"], pins[s]["pio"]))
    right_ab = {b: sum(1 for p in pins.values() if p["bank"] == b and p["pio"] == "A" and p["complement"])
                for b in (2, 3)}
    out = []

    def w(text):
        prose = "\n" not in text and not text.startswith("..")
        out.append(textwrap.fill(text, 100, break_on_hyphens=False) if prose else text)

    def pin_row(port):
        site = placed[port]
        return [f"``{port}``", site, pins[site]["bank"], pins[site]["function"] or "--"]

    def default(key):
        return f"{defaults[key]} (default)"

    def settings(port):
        given = attrs[port]
        output = ports[port] == "output"
        vccio = f"{BOARD_VCCIO[pins[placed[port]]['bank']]} V"
        if given["IO_TYPE"] == "LVDS":
            termination = "--"
            if not output:
                termination = f"{given['DIFFRESISTOR']} ohm" if "DIFFRESISTOR" in given else default("DIFFRESISTOR")
            return [given["IO_TYPE"], vccio, "--", "--", "NONE (nextpnr)", termination]
        drive = "--"
        slew = "--"
        if output:
            drive = f"{given['DRIVE']} mA" if "DRIVE" in given else "default"
            slew = given.get("SLEWRATE") or default("SLEWRATE")
        pull = given.get("PULLMODE") or default("PULLMODE")
        return [given["IO_TYPE"], vccio, drive, slew, pull, "--"]

    setting_columns = ["Standard", "VCCIO", "Drive", "Slew", "Pull", "Termination"]

    w(".. Generated by scripts/pin_check.py --rst doc/pinout.rst from the LPF and the Trellis database."
      " Edit the LPF or the script, then regenerate.")
    w("")
    w("Pin and bank plan")
    w("=================")
    w("")
    w(f"The image sits in an {DEVICE} in the {PACKAGE} package, which has {len(pins)} user pins in "
      f"{len(banks)} banks. The board is already laid out, so this pinout is frozen. No pin, I/O standard or "
      "bank voltage may move, and later work (the per-client rate cap included) closes on these pins. "
      "``constraints/ilish_top.lpf`` holds the pinout, and ``scripts/pin_check.py`` checks it against "
      "``rtl/ilish_top.sv``, the board rules and the package data in the Trellis database.")
    w("")
    w("The board rules are fixed from outside. The client buses run at 3.3 V on the top and bottom sides "
      "and spill into bank 7, the one left or right bank that carries no pairs. The line transmit pairs are "
      "true LVDS outputs at 2.5 V on the right side, and the receive pairs are LVDS inputs at 2.5 V on the "
      "left. Every bank has one VCCIO.")
    w("")
    w("")
    w("Banks")
    w("-----")
    w("")
    rows = []
    for b in banks:
        here = sorted({p for s, p in used_pins.items() if pins[s]["bank"] == b}, key=port_order)
        referenced = sorted({io_type[p] for p in here if io_type[p].startswith(("SSTL", "HSTL", "HSUL"))})
        vref = f"needed ({', '.join(referenced)})" if referenced else "not needed"
        rows.append([b, SIDE[b], f"{BOARD_VCCIO[b]} V", vref, bank_size[b], bank_used[b], bank_use(here)])
    rows.append(["all", "", "", "", len(pins), len(used_pins), ""])
    w(table(["Bank", "Side", "VCCIO", "VREF", "Pins", "Used", "Use"], rows))
    vref_pins = sorted((s for s, p in pins.items() if re.search(r"VREF\d_\d", p["function"])),
                       key=lambda s: pins[s]["bank"])
    vref_use = []
    for site in vref_pins:
        owner = used_pins.get(site)
        if owner is None:
            use = "is spare"
        elif placed.get(owner) == site:
            use = f"carries ``{owner}``"
        else:
            use = f"is the complement of ``{owner}``"
        vref_use.append(f"{site} in bank {pins[site]['bank']} {use}")
    no_vref = [b for b in banks if not any(pins[s]["bank"] == b for s in vref_pins)]
    w(f"VCCIO is set by the board, and every port standard in a bank must match it. Only the referenced "
      f"standards (SSTL, HSTL and HSUL) need a VREF, and no port uses one, so no bank needs VREF. The "
      f"VREF pins of the package are then ordinary I/O: {', '.join(vref_use[:-1])} and {vref_use[-1]}. "
      f"Banks {span(no_vref)} have no VREF pin in this package.")
    w("")

    w("")
    w("Pin budget")
    w("----------")
    w("")
    groups = [
        ("Client buses (8 clients of 12 pins)", lambda p: re.match(r"client_(rx_clk|rx_data|tx_fwd_clk|tx_data)\[", p)),
        ("Client status (``rx_los`` and ``tx_disable``)", lambda p: re.match(r"client_(rx_los|tx_disable)\[", p)),
        ("Line transmit (16 data pairs and the clock pair)", lambda p: re.match(r"line_tx_(data|fwd_clk)", p)),
        ("Line receive (16 data pairs and the clock pair)", lambda p: re.match(r"line_rx_(data|fwd_clk)", p)),
        ("Oscillators, reset, host SPI and line control", lambda p: True),
    ]
    counted, rows = set(), []
    for label, test in groups:
        members = [p for p in placed if p not in counted and test(p)]
        counted.update(members)
        rows.append([label, sum(2 if io_type[p] == "LVDS" else 1 for p in members)])
    rows.append(["Total", len(used_pins)])
    rows.append(["Spare", len(pins) - len(used_pins)])
    w(table(["Group", "Pins"], rows))
    volts33 = [b for b in banks if BOARD_VCCIO[b] == 3.3]
    room33 = sum(bank_size[b] for b in volts33) - len(flash)
    edge33 = sum(bank_size[b] for b in volts33 if SIDE[b] in ("top", "bottom")) - len(flash)
    client_pins = rows[0][1] + rows[1][1]
    w(f"The 3.3 V banks ({span(volts33)}) hold {room33 + len(flash)} pins, and {room33} of them are free once "
      f"the {len(flash)} configuration flash pins in bank 8 are left alone. The clients need {client_pins}. The "
      f"top and bottom banks alone offer {edge33}, which is {client_pins - edge33} short, so the buses of two "
      "clients (24 pins) move to bank 7.")
    w("")
    sdr = 8 * 21 + rows[1][1]
    w("A single-data-rate client bus would need 21 pins a client: the receive clock, eight data bits, K and "
      "the code violation flag in, and the transmit clock, eight data bits and K out. Eight of those and the "
      f"status pins come to {sdr} pins at 3.3 V, against {room33} available, and the whole image would then "
      f"need {sdr + len(used_pins) - client_pins} pins, more than the package's {len(pins)}. The requirements "
      f"give about 246 of {len(pins)} pins in all, which neither bus width reaches. The bank rules are external, "
      "so we keep them and use a 5-bit DDR bus in each direction, as the specification describes. The rising "
      "edge carries ``d[3:0]`` and K, the falling edge ``d[7:4]`` and a flag, and the image uses "
      f"{len(used_pins)} pins.")
    w("")

    w("")
    w("I/O settings")
    w("------------")
    w("")
    groups = {}
    for port in sorted(attrs, key=port_order):
        extra = " ".join(f"{k}={v}" for k, v in attrs[port].items() if k != "IO_TYPE") or "none"
        groups.setdefault((attrs[port]["IO_TYPE"], ports[port], extra), []).append(port)
    rows = sorted([t, d, e, len(members)] for (t, d, e), members in groups.items())
    w(table(["Standard", "Direction", "Set in the LPF", "Ports"], rows))
    w("The LPF sets only what differs from the pad defaults. The port tables below give every setting of "
      "every port, and a value marked (default) is not set in the LPF but is the default that the Trellis "
      f"database gives the pad. A single-ended pad without PULLMODE therefore keeps its weak pull "
      f"({defaults['PULLMODE']}), and an output without SLEWRATE is {defaults['SLEWRATE']}. nextpnr itself "
      "turns the pull off on both pins of every LVDS pair and turns on hysteresis on every single-ended input, "
      "as its configuration output shows.")
    w("")
    w("The client outputs toggle at up to 212.5 Mb/s, so they get 8 mA and fast slew. Every other output gets "
      "slow slew. Trellis sets the drive strength only on 3.3 V pins, so the 2.5 V outputs keep the drive "
      "that their standard gives, shown as default. An LVDS output has a fixed current drive and no slew "
      "setting. ``rst_n`` is pulled up so that an open-drain reset supervisor can drive it, and ``spi_cs_n`` "
      "so that the SPI bus stays idle when no host drives it.")
    w("")
    w(f"No on-chip termination is used. The LVDS inputs leave DIFFRESISTOR at {defaults['DIFFRESISTOR']}, so "
      "the 100 ohm termination of every receive pair must be on the board. The single-ended standards here "
      "have no on-chip termination at all.")
    w("")

    w("")
    w("Client buses")
    w("------------")
    w("")
    w("Each client has 12 bus pins and two status pins, and its bus pins sit side by side where the banks "
      "allow. Clients 0 to 5 fill banks 0 and 1 exactly, so client 2 straddles the two banks where they meet "
      "edge. Its receive half, ``client_tx_fwd_clk[2]`` and ``client_tx_data[10]`` are in bank 0, and "
      "``client_tx_data[14:11]`` are in bank 1, next to them on the die. The status pins go to the bottom banks, one pair of pins a client.")
    w("")
    w("Every ``client_rx_clk[i]`` enters on a PCLKT or GR_PCLK pin in the bank of its own receive data. Only "
      "a PCLKT pin has a dedicated path into the primary clock network, and nextpnr uses it. A GR_PCLK pin is "
      "the pin Lattice marks for a clock that enters through general routing. A PCLKC pin is the complement "
      "of a differential clock input and has neither role, so we never put a single-ended clock there. "
      "Banks 0 and 1 have two PCLKT pins each for three clients, so clients 0 and 5 use GR_PCLK pins. "
      "Their clocks take general routing, and their receive timing budget must allow for it.")
    w("")
    for i in range(8):
        members = [f"client_rx_clk[{i}]"] + [f"client_rx_data[{5 * i + b}]" for b in range(5)] + \
                  [f"client_tx_fwd_clk[{i}]"] + [f"client_tx_data[{5 * i + b}]" for b in range(5)] + \
                  [f"client_rx_los[{i}]", f"client_tx_disable[{i}]"]
        w(f"Client {i}")
        w("~" * len(f"Client {i}"))
        w("")
        w(table(["Port", "Pin", "Bank", "Function"] + setting_columns, [pin_row(p) + settings(p) for p in members]))

    w("")
    w("Line pairs")
    w("----------")
    w("")
    w(f"True LVDS output buffers exist only on the A/B pairs of the left and right sides. The right side of "
      f"this package has {right_ab[2] + right_ab[3]} A/B pairs ({right_ab[2]} in bank 2 and {right_ab[3]} in "
      "bank 3), so the 17 transmit pairs use both banks. The forwarded clock is placed in the middle of its "
      "lanes. Note that the transmit edge clock must reach both banks, so it is bridged across them "
      "(ECLKBRIDGECS).")
    w("")
    clock_pin = pins[placed["line_rx_fwd_clk"]]
    clock_pair = f"{clock_pin['function']}/{pins[clock_pin['complement']]['function']}"
    w(f"The receive pairs are all in bank 6, and the forwarded receive clock is on the {clock_pair} pair "
      "of that bank. Only the true pin of each pair is located in the LPF, and nextpnr takes its complement.")
    w("")
    for direction, title in (("tx", "Transmit"), ("rx", "Receive")):
        w(title)
        w("~" * len(title))
        w("")
        rows = []
        for lane in [str(n) for n in range(16)] + ["clock"]:
            port = f"line_{direction}_data[{lane}]" if lane != "clock" else f"line_{direction}_fwd_clk"
            site = placed[port]
            pin = pins[site]
            pair = "A/B" if pin["pio"] == "A" else "C/D"
            rows.append([lane, f"``{port}``", site, pin["complement"], pin["bank"], pair, pin["function"] or "--"]
                        + settings(port))
        w(table(["Lane", "Port", "True", "Complement", "Bank", "Pair", "Function"] + setting_columns, rows))

    w("")
    w("Clock pins")
    w("----------")
    w("")
    rows = []
    for port in CLOCK_MHZ:
        row = pin_row(port)
        rows.append(row + [f"{CLOCK_MHZ[port]:g} MHz"])
    rows.sort(key=lambda r: port_order(r[0].strip("`")))
    w(table(["Port", "Pin", "Bank", "Function", "Rate"], rows))
    w("``ref_clk`` uses the PLL input at the lower right, which is a C pin, so it takes no A/B pair from the "
      "transmit lanes. ``client_tx_clk`` uses a PCLKT pin on the right for the same reason. Every input clock "
      "has a FREQUENCY constraint in the LPF.")
    w("")

    w("")
    w("Oscillator, host and control pins")
    w("---------------------------------")
    w("")
    host = [p for p in ports if not re.match(r"client_(rx_|tx_data|tx_fwd_clk|tx_disable)|line_(rx|tx)_(data|fwd_clk)", p)]
    rows = [[f"``{p}``", ports[p], placed[p], pins[placed[p]]["bank"]] + settings(p) for p in host]
    w(table(["Port", "Direction", "Pin", "Bank"] + setting_columns, rows))
    w("SPI is oversampled in the core clock, so ``spi_sclk`` is not a clock of the design. It still sits on a "
      "PCLKT pin, which costs nothing.")
    w("")

    w("")
    w("Configuration pins")
    w("------------------")
    w("")
    w("Bank 8 is the configuration bank. We leave alone every pin that the master SPI configuration port "
      "can use, so that the flash can be read in one, two or four bit mode. D4 and D5 carry the MOSI2 and "
      "MISO2 functions of the same port, and we leave them alone too. MCLK is a dedicated pin outside the "
      "user pins counted here.")
    w("")
    w(table(["Pin", "Function"], [[s, pins[s]["function"]] for s in flash]))
    bank8 = sorted((s for s, p in pins.items() if p["bank"] == 8 and s not in flash and s not in used_pins),
                   key=lambda s: (pins[s]["col"], pins[s]["pio"]))
    used8 = sorted((s for s in used_pins if pins[s]["bank"] == 8), key=lambda s: (pins[s]["col"], pins[s]["pio"]))
    named = " and ".join(f"{s} ({pins[s]['function']})" for s in used8)
    w(f"Client 7's status pins use {named}, "
      "which carry parallel configuration data only and are idle in the SPI modes. The image drives "
      "``client_tx_disable`` only once it is configured, so the board must hold every ``client_tx_disable`` "
      "line high (transceiver off) until then. "
      f"The other bank 8 pins ({', '.join(bank8)}) are unused.")
    w("")

    w("")
    w("Spare pins")
    w("----------")
    w("")
    rows = []
    for b in banks:
        spare = sorted((s for s, p in pins.items() if p["bank"] == b and s not in used_pins and s not in flash),
                       key=lambda s: (pins[s]["row"], pins[s]["col"], pins[s]["pio"]))
        rows.append([b, len(spare), " ".join(spare) or "--"])
    w(table(["Bank", "Spare", "Pins"], rows))
    w(f"That is {len(pins) - len(used_pins) - len(flash)} spare pins and {len(flash)} configuration pins, "
      f"{len(pins) - len(used_pins)} in all. A board fix could only use a spare pin in a bank whose VCCIO "
      "suits it.")
    w("")

    w("")
    w("Checking the pinout")
    w("-------------------")
    w("")
    w("``scripts/pin_check.py`` prints one PASS or FAIL line for each rule and exits non-zero on any fault or "
      "on any LPF statement it cannot parse. It finds the Trellis database through ``TRELLIS_DB`` or next to "
      "``ecppack`` on the path. ``tests/unit/test_pin_check.sh`` runs it on the LPF, which must pass, and on the "
      "bad copies in ``tests/cases/pin_check/`` (written by ``make_cases.py`` there), each of which must fail "
      "on its own rule. It also regenerates "
      "this document and compares it with the committed one. The pad defaults in the port tables are read "
      "from the I/O tiles of the same database, and the document is not written when they cannot be read.")
    return "\n".join(out).rstrip() + "\n"


def port_order(port):
    name, _, index = port.partition("[")
    order = ["ref_clk", "client_tx_clk", "rst_n", "client_rx_clk", "client_rx_data", "client_tx_fwd_clk",
             "client_tx_data", "client_rx_los", "client_tx_disable", "line_rx_fwd_clk", "line_rx_data", "line_los",
             "line_tx_fwd_clk", "line_tx_data", "line_tx_enable"]
    return (order.index(name) if name in order else len(order), name, int(index.rstrip("]") or 0))


def main():
    parser = argparse.ArgumentParser()
    root = Path(__file__).resolve().parent.parent
    parser.add_argument("--lpf", default=root / "constraints" / "ilish_top.lpf")
    parser.add_argument("--top", default=root / "rtl" / "ilish_top.sv")
    parser.add_argument("--module", default="ilish_top")
    parser.add_argument("--rst", help="write the pin and bank plan here once every check passes")
    args = parser.parse_args()

    try:
        pins = load_package(find_trellis_db())
        ports = load_ports(args.top, args.module)
        if not Path(args.lpf).is_file():
            raise CheckError(f"LPF {args.lpf} not found")
        lpf = parse_lpf(args.lpf)
        results, placed, attrs = run_checks(ports, pins, lpf)
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL  pin check could not run: {error}")
        return 2

    failed = 0
    for name, faults, note in results:
        print(f"{'FAIL' if faults else 'PASS'}  {name}{': ' + note if note else ''}")
        for fault in faults:
            print(f"      {fault}")
        failed += bool(faults)
    print(f"{len(results) - failed} of {len(results)} pin checks passed")
    if failed:
        return 1

    if args.rst:
        try:
            defaults = load_pad_defaults(find_trellis_db())
        except (CheckError, OSError) as error:
            print(f"FAIL  pin and bank plan could not be written: {error}")
            return 2
        Path(args.rst).write_text(render_plan(ports, pins, placed, attrs, defaults))
        print(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
