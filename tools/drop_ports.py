#!/usr/bin/env python3
"""Output ports off a copy of a netlist, for eqcheck."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True, help="output port that stays an inner wire")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in args.port:
        header, listed = re.subn(r"(?<=[(,\s])%s\s*,\s*" % re.escape(port), "", header, count=1)
        if not listed:
            header, listed = re.subn(r",\s*%s\s*(?=$)" % re.escape(port), "", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                                 count=1, flags=re.M)
        if not (listed and declared):
            sys.exit(f"drop_ports: output {port} not found in {args.netlist}")
        print(f"drop_ports: {port} is an inner wire of {args.out}")
    Path(args.out).write_text(header + body)


if __name__ == "__main__":
    main()
