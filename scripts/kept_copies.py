#!/usr/bin/env python3
"""Fails when a register copy listed in flow/copies.txt was merged by synthesis."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: kept_copies.py NETLIST.json COPIES.txt")
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]
    if "ilish_top" not in modules:
        print("kept copies: no module ilish_top in the netlist")
        print("0 passed, 1 failed")
        return 1
    nets = modules["ilish_top"]["netnames"]
    passed = failed = 0
    with open(sys.argv[2]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            names = line.split()
            if len(names) != 2:
                print(f"kept copies: line {number}: cannot read")
                failed += 1
                continue
            missing = [name for name in names if name not in nets]
            if missing:
                print(f"kept copies: line {number}: no net {' '.join(missing)}")
                failed += 1
                continue
            first, second = (set(b for b in nets[name]["bits"] if isinstance(b, int)) for name in names)
            shared = first & second
            if shared:
                print(f"kept copies: {names[0]} and {names[1]} share {len(shared)} bits")
                failed += 1
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
