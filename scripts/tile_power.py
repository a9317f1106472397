#!/usr/bin/env python3
"""Fails where the tile's sign-off run reads more power than the top's configuration counts for each tile."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="output of the tile's sign-off run")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", default="tagger_tile")
    args = parser.parse_args()

    figures = [line for line in open(args.log) if line.startswith("figures:")]
    measured = re.findall(r"\bpower_mw=([0-9.eE+-]+)", figures[-1]) if figures else []
    stated = re.findall(r"^macro_mw\.%s\s*=\s*([0-9.eE+-]+)" % re.escape(args.macro), open(args.config).read(), re.M)
    if len(measured) != 1 or len(stated) != 1:
        print("tile power: FAIL, no power_mw in %s or no macro_mw.%s in %s" % (args.log, args.macro, args.config))
        return 1
    if float(measured[0]) > float(stated[0]):
        print("tile power: FAIL, the tile's run reads %s mW, the top counts %s mW a tile" % (measured[0], stated[0]))
        return 1
    print("tile power: %s mW measured, %s mW counted a tile at the top" % (measured[0], stated[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
