#!/usr/bin/env python3
"""Summary of a release run (scripts/release.sh): one row a check, failing on any miss."""
import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed")
TIMING_VERDICT = re.compile(r"^(PASS|FAIL): (\d+) of (\d+) seeds meet every clock, committed seed (\d+)")
CHECK_LINE = re.compile(r"^(PASS|FAIL|MISS)\s+(\S+)\s+([\d.]+) s")
COVERAGE = re.compile(r"^all RTL\s+(\d+)\s+(\d+)\s+([\d.]+)%")
STAT = re.compile(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)\s*$")
SCENARIO = re.compile(r"^\| `(\w+)` \| (PASS|FAIL|no log|no result line[^|]*) \|")
LOWEST = re.compile(r"Lowest ratio ([\d.]+)")
LATENCY = re.compile(r"Added latency of a 2,140-byte frame on the idle line: ([\d.-]+) µs")
RESYNC = re.compile(r"Resync after the line's return: ([\d.]+) µs")
PLANT_CAUGHT = re.compile(r"^PASS plant (\w+) caught")
PLANT_MISSED = re.compile(r"^FAIL plant (\w+)")
PICTURE_LIMIT = 300 * 1024
COVERAGE_TARGET = 90.0


def text(path):
    return path.read_text(errors="replace").splitlines() if path.exists() else None


def exit_code(run, name):
    path = run / f"{name}.exit"
    if not path.exists():
        return None
    try:
        return int(path.read_text().strip())
    except ValueError:
        return None


def last_count(lines):
    for line in reversed(lines or []):
        if m := COUNT.match(line.strip()):
            return int(m.group(1)), int(m.group(2))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the release folder, build/release")
    parser.add_argument("--build", type=Path, default=Path("build"))
    args = parser.parse_args()
    run, build = args.run, args.build
    rows = []

    def row(check, ok, figure):
        rows.append((check, "pass" if ok else "FAIL", figure))

    def ran(name):
        code = exit_code(run, name)
        return code == 0, ("no exit code (not run or stopped)" if code is None else f"exit {code}")

    # synthesis
    ok, status = ran("synth")
    cells = {}
    for line in text(build / "synth" / "utilization.txt") or []:
        if m := STAT.match(line):
            cells[m.group(2)] = int(m.group(1))
    if cells:
        figure = (f"{cells.get('LUT4', 0):,} LUT4, {cells.get('CCU2C', 0):,} CCU2C, "
                  f"{cells.get('TRELLIS_FF', 0):,} flip-flops, {cells.get('DP16KD', 0)} DP16KD")
    else:
        figure, ok = f"{status}, no cell counts in build/synth/utilization.txt", False
    row("whole-design synthesis", ok, figure)

    # test list
    ok, status = ran("test")
    lines = text(run / "test.log")
    count = last_count(lines)
    checks = {m.group(2): m.group(1) for line in lines or [] if (m := CHECK_LINE.match(line))}
    if count:
        failed = sorted(name for name, result in checks.items() if result == "FAIL")
        misses = sorted(name for name, result in checks.items() if result == "MISS")
        figure = f"{count[0]} passed, {count[1]} failed"
        if misses:
            figure += f", known misses: {', '.join(misses)}"
        if failed:
            figure += f"; failed: {', '.join(failed)}"
        ok = ok and count[1] == 0
    else:
        figure, ok = f"{status}, no closing count", False
    row("test list (CI list and tests/checks_release.txt)", ok, figure)
    for name, label in [("xprop", "four-state run (Icarus)"), ("synth_pack", "packing on the frozen pinout")]:
        result = checks.get(name)
        row(label, result == "PASS", f"check {name}: {result or 'not in the test log'}")

    ok, status = ran("link_long")
    lines = text(run / "link_long.log") or []
    results = [line.split()[0:2] for line in lines if re.match(r"^(PASS|FAIL) link_", line)]
    count = last_count(lines)
    figure = ", ".join(f"{name} {result}" for result, name in results) or status
    row("long link files (outside CI)", ok and bool(count) and count[1] == 0 and len(results) == 5, figure)

    # place and route
    ok, status = ran("pnr")
    lines = text(run / "pnr.log") or []
    verdict = next((m for line in lines if (m := TIMING_VERDICT.match(line))), None)
    if verdict:
        figure = f"{verdict.group(2)} of {verdict.group(3)} seeds meet every clock, hold too; committed seed {verdict.group(4)}"
        seeds = [line for line in lines if re.match(r"^seed \d+: ", line)]
        clocks = [line.strip() for line in lines if re.match(r"^\s+core_clk\b", line)]
        for seed, clock in zip(seeds, clocks):
            figure += f"<br>{seed.split(' (')[0]}, core_clk {clock.split()[1]} MHz"
        ok = ok and verdict.group(1) == "PASS"
    else:
        figure, ok = f"{status}, no timing verdict", False
    row("place and route, seeds 1 to 4", ok, figure)

    ok, status = ran("crossings")
    count = last_count(text(run / "crossings.log"))
    row("clock crossings on the committed seed", ok and bool(count) and count[1] == 0,
        f"{count[0]} groups passed, {count[1]} failed" if count else f"{status}, no closing count")

    ok, status = ran("picture")
    picture = build / "pnr" / "placement.png"
    size = picture.stat().st_size if picture.exists() else 0
    row("placement picture", ok and 0 < size < PICTURE_LIMIT,
        f"{size // 1024} KB" if size else f"{status}, no picture")

    ok, status = ran("floorplan")
    plan = build / "pnr" / "floorplan.rst"
    same = plan.exists() and Path("doc/floorplan.rst").exists() and plan.read_text() == Path("doc/floorplan.rst").read_text()
    row("floorplan of the committed seed", ok and plan.exists(),
        (("same as" if same else "differs from") + " doc/floorplan.rst") if plan.exists() else f"{status}, not written")

    ok, status = ran("size")
    lines = text(run / "size.log") or []
    table = build / "size" / "size.rst"
    same = table.exists() and Path("doc/size.rst").exists() and table.read_text() == Path("doc/size.rst").read_text()
    row("size against the estimates", ok and table.exists(),
        (("same as" if same else "differs from") + " doc/size.rst") if ok and table.exists()
        else f"{status}: " + (lines[-1] if lines else "no log"))

    # netlist smoke
    ok, status = ran("netlist")
    lines = text(run / "netlist.log") or []
    result = next((line for line in lines if re.match(r"^(PASS|FAIL) smoke", line)), None)
    row("netlist smoke", ok and bool(result) and result.startswith("PASS"), result or f"{status}, no result line")

    # Every plant must fail its own run. A plant whose run passes, or that did
    # not run, fails the release.
    ok, status = ran("plants")
    lines = text(run / "plants.log") or []
    count = last_count(lines)
    caught = [m.group(1) for line in lines if (m := PLANT_CAUGHT.match(line))]
    missed = [m.group(1) for line in lines if (m := PLANT_MISSED.match(line))]
    if count:
        figure = f"{len(caught)} of {count[0] + count[1]} caught"
        if missed:
            figure += f"; not caught: {', '.join(missed)}"
        ok = ok and count[1] == 0 and not missed and len(caught) == count[0] > 0
    else:
        figure, ok = f"{status}, no closing count", False
    row("testbench plants (run.sh --plants)", ok, figure)

    ok, status = ran("xprop_plant")
    lines = text(run / "xprop_plant.log") or []
    count = last_count(lines)
    found = any(line.startswith("planted X on host_irq_n caught") for line in lines)
    row("four-state plant (xprop/run.sh --plant)", ok and found and count == (1, 0),
        "planted X on host_irq_n caught" if found else f"{status}: " + (lines[-2] if len(lines) > 1 else "no log"))

    ok, status = ran("netlist_plant")
    lines = text(run / "netlist_plant.log") or []
    count = last_count(lines)
    result = next((line for line in lines if re.match(r"^(PASS|FAIL) smoke", line)), None)
    caught = ok and count == (1, 0) and bool(result) and result.startswith("FAIL")
    row("netlist plant (netlist/run.sh --plant)", caught,
        f"{result}, as it must" if caught else f"{status}, " + (result or "no result line"))

    # full-length runs and coverage
    ok, status = ran("full")
    lines = text(run / "full.log") or []
    scenarios = [m.groups() for line in lines if (m := SCENARIO.match(line))]
    full_ok = ok and len(scenarios) == 5 and all(result == "PASS" for _, result in scenarios)
    figures = [f"{name} {result}" for name, result in scenarios] or [status]
    ratios = [float(m.group(1)) for line in lines if (m := LOWEST.search(line))]
    if ratios:
        figures.append(f"lowest rate ratio {min(ratios):.5f} (limit 0.99)")
    if latency := next((m.group(1) for line in lines if (m := LATENCY.search(line))), None):
        figures.append(f"added latency {latency} µs (limit 22.22)")
    if resync := next((m.group(1) for line in lines if (m := RESYNC.search(line))), None):
        figures.append(f"resync {resync} µs (limit 1,000)")
    row("full-length runs on the 5 km line", full_ok, "<br>".join(figures))

    coverage = next((m for line in lines if (m := COVERAGE.match(line))), None)
    if coverage:
        share = float(coverage.group(3))
        row("line coverage", ok and share >= COVERAGE_TARGET,
            f"{share:.1f}% ({int(coverage.group(2)):,} of {int(coverage.group(1)):,} lines, target 90%)")
    else:
        row("line coverage", False, "no coverage total in the log")

    commit = (run / "commit").read_text().strip() if (run / "commit").exists() else "unknown"
    changes = text(run / "changes")
    span = ""
    if (run / "start").exists() and (run / "end").exists():
        minutes = (int((run / "end").read_text()) - int((run / "start").read_text())) / 60
        span = f", {minutes:.0f} minutes"
    print(f"# Release checks of commit {commit}")
    print()
    if changes:
        print(f"The working tree had {len(changes)} changed tracked files, so these figures are not of the commit alone.")
    else:
        print(f"The working tree was clean{span}.")
    print()
    print("| Check | Result | Figure |")
    print("|---|---|---|")
    for check, result, figure in rows:
        print(f"| {check} | {result} | {figure} |")
    failed = [check for check, result, _ in rows if result != "pass"]
    print()
    print(f"{len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or changes else 0


if __name__ == "__main__":
    sys.exit(main())
