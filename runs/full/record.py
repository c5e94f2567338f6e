#!/usr/bin/env python3
"""Write the tables of runs/full/README.md from the logs of run.sh --full."""
import argparse
import re
import sys
from pathlib import Path

SCENARIOS = ["saturated_short", "saturated_largest", "latency", "line_return", "soak", "reset_short_pulse"]

RESULT = re.compile(r"^(PASS|FAIL) (\S+) \((\d+) errors, (\d+) us simulated\)")
RATE = re.compile(r"rate (east|west) client (\d): (\d+) frames in ([\d.]+) us, ([\d.]+) frames/us, "
                  r"offered ([\d.]+), ratio ([\d.]+)")
WINDOW = re.compile(r"window of (\d+) us opened (\d+) us after bring-up")
LATENCY = re.compile(r"added latency of a 2,140-byte frame: ([\d.-]+) us")
RESYNC = re.compile(r"every client resynchronized ([\d.]+) us after the line's return .*, (\d+) false starts")
SOAK = re.compile(r"soak of (\d+) us with errors")
DRAIN = re.compile(r"traffic after the reset drained in (\d+) us, window (\d+) us, margin (-?\d+) us")
SOAK_ERRORS = re.compile(r"errors (east to west|west to east): tags (\d+) \(first (\d+), middle (\d+), "
                         r"last (\d+), only (\d+), of them new epoch (\d+)\), data (\d+), credit (\d+), "
                         r"idle (\d+), words seen (\d+)")
ERROR = re.compile(r"^\[(\d+) ns\] ERROR (.*)")


def read(log):
    if not log.exists():
        return None
    text = log.read_text(errors="replace").splitlines()
    found = {"rates": [], "errors": [], "soak": [], "result": None}
    for line in text:
        if m := RESULT.match(line):
            found["result"] = m.groups()
        elif m := RATE.search(line):
            found["rates"].append(m.groups())
        elif m := WINDOW.search(line):
            found["window"] = m.groups()
        elif m := LATENCY.search(line):
            found["latency"] = m.group(1)
        elif m := RESYNC.search(line):
            found["resync"] = m.groups()
        elif m := SOAK.search(line):
            found["soak_us"] = m.group(1)
        elif m := DRAIN.search(line):
            found["drain"] = m.groups()
        elif m := SOAK_ERRORS.search(line):
            found["soak"].append(m.groups())
        elif m := ERROR.match(line):
            found["errors"].append(m.groups())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="the logs folder of the full run")
    args = parser.parse_args()

    runs = {name: read(args.logs / f"{name}.log") for name in SCENARIOS}
    bad = 0
    out = []

    out.append("| Scenario | Result | Errors | Simulated |")
    out.append("|---|---|---:|---:|")
    for name, found in runs.items():
        if found is None:
            out.append(f"| `{name}` | no log | | |")
            bad += 1
        elif found["result"] is None:
            out.append(f"| `{name}` | no result line (crash or time-out) | | |")
            bad += 1
        else:
            result, _, errors, simulated = found["result"]
            out.append(f"| `{name}` | {result} | {errors} | {int(simulated):,} µs |")
            bad += result != "PASS"
    out.append("")

    for name in ["saturated_short", "saturated_largest"]:
        found = runs[name]
        if not found or not found["rates"]:
            out.append(f"`{name}`: no rate figures in the log.")
            out.append("")
            continue
        window = found.get("window")
        if window:
            out.append(f"`{name}`, window of {int(window[0]):,} µs opened {window[1]} µs after bring-up:")
        out.append("")
        out.append("| Source | Client | Frames | Span µs | Delivered /µs | Offered /µs | Ratio |")
        out.append("|---|---:|---:|---:|---:|---:|---:|")
        for image, client, frames, span, rate, offered, ratio in found["rates"]:
            out.append(f"| {image} | {client} | {frames} | {float(span):.1f} | {rate} | {offered} | {ratio} |")
        worst = min(float(row[6]) for row in found["rates"])
        out.append("")
        out.append(f"Lowest ratio {worst:.5f} (limit 0.99).")
        out.append("")

    found = runs["latency"]
    if found and "latency" in found:
        out.append(f"Added latency of a 2,140-byte frame on the idle line: {found['latency']} µs (limit 22.22 µs).")
    else:
        out.append("Added latency: no figure in the log.")
    out.append("")

    found = runs["line_return"]
    if found and "resync" in found:
        out.append(f"Resync after the line's return: {found['resync'][0]} µs (limit 1,000 µs), "
                   f"{found['resync'][1]} false starts.")
    else:
        out.append("Resync after the line's return: no figure in the log.")
    out.append("")

    found = runs["reset_short_pulse"]
    if found and "drain" in found:
        drained, window, margin = (int(value) for value in found["drain"])
        out.append(f"Drain after the west reset: {drained:,} µs against a window of {window:,} µs, "
                   f"margin {margin:,} µs.")
    else:
        out.append("Drain after the west reset: no figure in the log.")
        bad += 1
    out.append("")

    found = runs["soak"]
    if found and found["soak"]:
        out.append(f"Soak with errors: {int(found.get('soak_us', '0')):,} µs.")
        out.append("")
        out.append("| Direction | Tags | First | Middle | Last | Only | New epoch | Data | Credit | Idle | Words seen |")
        out.append("|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
        for row in found["soak"]:
            out.append("| " + " | ".join(row) + " |")
    else:
        out.append("Soak: no error counts in the log.")
    out.append("")

    for name, found in runs.items():
        if found and found["errors"]:
            out.append(f"First errors of `{name}`:")
            out.append("")
            out.append("```")
            for time_ns, message in found["errors"][:6]:
                out.append(f"[{time_ns} ns] {message}")
            out.append("```")
            out.append("")

    print("\n".join(out).rstrip())
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
