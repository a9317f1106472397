#!/usr/bin/env python3
"""Runs one of the project's own checks and keeps a PASS or FAIL line for it."""

import argparse
import os
import re
import subprocess
import sys
import time


def summary(results):
    try:
        lines = open(results).read().splitlines()
    except OSError:
        print("0 passed, 0 failed: no check ran")
        return 1
    passed = sum(line.startswith("PASS ") for line in lines)
    failed = len(lines) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not lines else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="file that gathers the verdict lines")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--name")
    parser.add_argument("--figure", help="regular expression of the lines that carry the figure")
    parser.add_argument("--log")
    parser.add_argument("command", nargs="?")
    args = parser.parse_args()

    if args.summary:
        sys.exit(summary(args.results))
    if not (args.name and args.figure and args.log and args.command):
        parser.error("a check needs --name, --figure, --log and its command")

    # The figure is read from the log, so a check that ends without
    # printing one fails even when its command exits 0.
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        status = subprocess.call(["bash", "-o", "pipefail", "-c", args.command], stdout=log, stderr=subprocess.STDOUT)
    text = open(args.log).read().splitlines()
    pattern = re.compile(args.figure)
    figures = []
    for line in text:
        line = line.strip()
        if pattern.search(line) and line not in figures:
            figures.append(line)
    if status == 0 and figures:
        verdict = "PASS"
    else:
        verdict = "FAIL"
        if not figures:
            tail = [line.strip() for line in text if line.strip()][-1:]
            figures = ["no figure (exit %d)%s" % (status, ": " + tail[0] if tail else "")]
    line = "%s %s: %s (%.0f s, %s)" % (verdict, args.name, "; ".join(figures), time.time() - start, args.log)
    print(line)
    with open(args.results, "a") as results:
        results.write(line + "\n")


if __name__ == "__main__":
    main()
