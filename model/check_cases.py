#!/usr/bin/env python3
"""Committed cases against the generator"""

import argparse
import os
import sys
import tempfile

import gen_cases


def compare(expected_folder, committed_folder):
    """Return a list of differences between two case folders."""
    problems = []
    expected = sorted(os.listdir(expected_folder))
    committed = sorted(name for name in os.listdir(committed_folder) if name.endswith(".hex")) \
        if os.path.isdir(committed_folder) else []
    for name in sorted(set(expected) | set(committed)):
        if name not in committed:
            problems.append("%s is missing" % name)
            continue
        if name not in expected:
            problems.append("%s is not written by the generator" % name)
            continue
        with open(os.path.join(expected_folder, name)) as handle:
            want = handle.read().splitlines()
        with open(os.path.join(committed_folder, name)) as handle:
            have = handle.read().splitlines()
        for line, (left, right) in enumerate(zip(have, want), 1):
            if left != right:
                problems.append("%s line %d is %s, the generator writes %s" % (name, line, left, right))
                break
        else:
            if len(have) != len(want):
                problems.append("%s has %d lines, the generator writes %d" % (name, len(have), len(want)))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that the committed cases match the generator.")
    parser.add_argument("--cases", default=gen_cases.CASE_ROOT, help="folder of committed cases")
    args = parser.parse_args(argv)
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        print("regenerating the cases")
        if gen_cases.main(["--out", scratch]) != 0:
            print("case check failed: the generator stopped")
            return 1
        for name in gen_cases.CASES:
            problems = compare(os.path.join(scratch, name), os.path.join(args.cases, name))
            if problems:
                failed = True
                print("  FAIL  %s" % name)
                for problem in problems:
                    print("        %s" % problem)
            else:
                print("  ok    %s" % name)
    if failed:
        print("case check failed: regenerate with model/gen_cases.py and commit the result")
        return 1
    print("case check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
