#!/usr/bin/env python3
# ============================================================================
# same_files.py : files of one build compared byte for byte with another's
# ============================================================================
"""Compares files of the same names in two folders. Without --list a file
that differs or is missing fails the check."""

import argparse
import filecmp
import os
import sys


def compare(start, final, names):
    """Returns (name, verdict) for each name."""
    results = []
    for name in names:
        start_path = os.path.join(start, name)
        final_path = os.path.join(final, name)
        if not os.path.isfile(start_path):
            results.append((name, "missing at start"))
        elif not os.path.isfile(final_path):
            results.append((name, "missing"))
        elif filecmp.cmp(start_path, final_path, shallow=False):
            results.append((name, "equal"))
        else:
            results.append((name, "differs"))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="folder of the earlier build")
    parser.add_argument("--final", required=True, help="folder of the later build")
    parser.add_argument("--list", action="store_true", help="only list the verdicts")
    parser.add_argument("names", nargs="+", help="file names, relative to both folders")
    args = parser.parse_args(argv)

    results = compare(args.start, args.final, args.names)
    width = max(len(name) for name, _ in results)
    for name, verdict in results:
        print(f"{name:<{width}}  {verdict}")
    if args.list:
        return 0
    unequal = [name for name, verdict in results if verdict != "equal"]
    if unequal:
        print(f"same_files: FAIL: {len(unequal)} of {len(results)} files are not equal")
        return 1
    print(f"same_files: PASS: {len(results)} of {len(results)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
