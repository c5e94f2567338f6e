#!/usr/bin/env python3
"""Parses every reStructuredText document and fails on any warning."""
import glob
import io
import os
import sys

import docutils.core
import docutils.utils

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# documents of the hand-off, each of which must be present
REQUIRED = ["specification.rst", "interface.rst", "pinout.rst", "design_review.rst", "protocol_models.rst",
            "io_timing.rst", "clocks_resets.rst", "floorplan.rst", "size.rst"]


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else ROOT
    failed = 0
    missing = [name for name in REQUIRED if not os.path.isfile(os.path.join(root, "doc", name))]
    for name in missing:
        print(f"FAIL  doc/{name} is missing")
    paths = sorted(glob.glob(os.path.join(root, "doc", "*.rst")) + glob.glob(os.path.join(root, "tests", "**", "*.rst"), recursive=True))
    for path in paths:
        stream = io.StringIO()
        with open(path) as handle:
            text = handle.read()
        docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "warning_stream": stream, "report_level": 2, "halt_level": 5})
        # cross-document :doc: roles belong to Sphinx, so they are not faults here
        messages = [line for line in stream.getvalue().splitlines()
                    if line.strip() and 'Unknown interpreted text role "doc"' not in line
                    and "No role entry for \"doc\"" not in line and "Trying \"doc\" as canonical role name" not in line]
        relative = os.path.relpath(path, root)
        if messages:
            failed += 1
            print(f"FAIL  {relative}")
            for line in messages[:10]:
                print("      " + line)
        else:
            print(f"PASS  {relative}")
    failed += len(missing)
    print(f"{len(paths) - failed + len(missing)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
