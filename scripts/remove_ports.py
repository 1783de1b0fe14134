#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module made internal, and some cell inputs tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--tie-pin", action="append", default=[], help="cell input tied low wherever it stands")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.top}")

    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"{args.netlist}: module {args.top} has no port {', '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"module {args.top}({', '.join(kept)});"

    body_start = match.end()
    end = re.search(r"\bendmodule\b", text[body_start:])
    body_end = body_start + end.start() if end else len(text)
    body = text[body_start:body_end]

    for port in args.port:
        name = re.escape(port)
        output_line = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        wire_line = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        if not output_line.search(body):
            sys.exit(f"{args.netlist}: no output declaration of {port}")
        if wire_line.search(body):
            body = output_line.sub("", body, count=1)
        else:
            body = output_line.sub(lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};", body, count=1)

    for pin in args.tie_pin:
        body, count = re.subn(r"\." + re.escape(pin) + r"\s*\((?:[^()]|\\\S+ )*\)", f".{pin}(1'b0)", body)
        if count == 0:
            sys.exit(f"{args.netlist}: no cell pin {pin} to tie")
        print(f"{args.output}: {count} {pin} pins tied low")

    with open(args.output, "w") as result:
        result.write(text[:match.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
