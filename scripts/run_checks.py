#!/usr/bin/env python3
"""Runs the project's checks side by side and prints one closing count."""
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
Check = collections.namedtuple("Check", "name timeout command after")
# the CI list, and the checks that only make release runs beside it
ALL_LISTS = [os.path.realpath(os.path.join(ROOT, "tests", name))
             for name in ("checks.txt", "checks_release.txt")]
COUNT_LINE = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            entries.append(line)
    return entries


def load_checks(paths):
    """Each line is a name, a time-out in seconds, optionally after=NAME[,NAME]
    (checks that must pass first), and the command."""
    checks = []
    names = set()
    lines = [line for path in paths for line in read_list(path)]
    for line in lines:
        name, timeout, command = line.split(None, 2)
        after = []
        if command.startswith("after="):
            first, command = command.split(None, 1)
            after = first[len("after="):].split(",")
        if name in names:
            raise SystemExit(f"check {name} is listed twice")
        checks.append(Check(name, int(timeout), command, after))
        names.add(name)
    for check in checks:
        for name in check.after:
            if name not in names:
                raise SystemExit(f"{check.name} waits for {name}, which is not in the list")
    return checks


def load_known_misses(path):
    misses = {}
    if os.path.exists(path):
        for line in read_list(path):
            name, reason = line.split(None, 1)
            misses[name] = reason
    return misses


def run_check(name, timeout, command, log_dir):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    executable="/bin/bash")
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    elapsed = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    count = None
    for line in reversed(lines):
        match = COUNT_LINE.match(line.strip())
        if match:
            count = (int(match.group(1)), int(match.group(2)))
            break
    return name, code, count, elapsed, lines


def with_prerequisites(checks, chosen):
    wanted = set(chosen)
    by_name = {check.name: check for check in checks}
    stack = list(chosen)
    while stack:
        for name in by_name[stack.pop()].after:
            if name not in wanted:
                wanted.add(name)
                stack.append(name)
    return [check for check in checks if check.name in wanted]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="append",
                        help="a check list; repeat to run several together (default tests/checks.txt)")
    parser.add_argument("--known", default=os.path.join(ROOT, "tests", "known_misses.txt"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--log-dir", default=os.path.join(ROOT, "build", "check-logs"))
    args = parser.parse_args()

    lists = [os.path.realpath(path) for path in args.list or [ALL_LISTS[0]]]
    checks = load_checks(lists)
    if args.only:
        unknown = [name for name in args.only if name not in [check.name for check in checks]]
        if unknown:
            raise SystemExit("no such check: " + " ".join(unknown))
        checks = with_prerequisites(checks, args.only)
    known = load_known_misses(args.known)
    log_dir = args.log_dir
    os.makedirs(log_dir, exist_ok=True)

    # A check starts once every check it waits for has passed. When one of
    # those fails, it fails too without running, whatever the known misses
    # say, because nothing was tested.
    passed = failed = missed = 0
    outcome = {}
    waiting = list(checks)
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while waiting or running:
            for check in list(waiting):
                if any(outcome.get(name) is False for name in check.after):
                    waiting.remove(check)
                    outcome[check.name] = False
                    failed += 1
                    broken = ", ".join(name for name in check.after if outcome.get(name) is False)
                    print(f"FAIL  {check.name:28s}     0.0 s  not run: {broken} failed", flush=True)
                elif all(outcome.get(name) for name in check.after):
                    waiting.remove(check)
                    future = pool.submit(run_check, check.name, check.timeout, check.command, log_dir)
                    running[future] = check
            if not running:
                break
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                running.pop(future)
                name, code, count, elapsed, lines = future.result()
                # a check passes only with exit 0 and, where it counts, no failure
                ok = code == 0 and (count is None or count[1] == 0)
                outcome[name] = ok
                detail = f"exit {code}" + (f", {count[0]} passed, {count[1]} failed" if count else "")
                if ok:
                    passed += 1
                    print(f"PASS  {name:28s} {elapsed:7.1f} s  {detail}", flush=True)
                    if name in known:
                        print(f"      {name} is listed as a known miss but passed: remove it from the list")
                elif name in known:
                    missed += 1
                    print(f"MISS  {name:28s} {elapsed:7.1f} s  {detail}  known miss: {known[name]}",
                          flush=True)
                else:
                    failed += 1
                    print(f"FAIL  {name:28s} {elapsed:7.1f} s  {detail}", flush=True)
                    for line in lines[-25:]:
                        print(f"      | {line}")
    for check in waiting:
        failed += 1
        print(f"FAIL  {check.name:28s}     0.0 s  not run: waits for a check that never finished")
    # a known miss may name a check of either list, whichever runs
    all_names = [check.name for check in
                 load_checks(lists + [path for path in ALL_LISTS if path not in lists])]
    for name in known:
        if name not in all_names:
            print(f"known miss {name} names no check")
            failed += 1
    if missed:
        print(f"{missed} known misses ran and failed as listed in tests/known_misses.txt")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
