#!/usr/bin/env python3
"""Put the wiring of named nets from one DEF into another."""
import argparse
import re
import sys


def net_entries(path, names):
    """The NETS entries of the named nets, as lists of lines."""
    entries = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                current = [line] if name in names else None
                if current is not None:
                    entries[name] = current
            elif current is not None:
                current.append(line)
    return entries


def pin_count(lines):
    """Connections of a NETS entry, counted up to its first option."""
    text = "".join(lines).split(" + ")[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF that takes the wiring")
    parser.add_argument("--wiring", required=True, help="DEF whose nets are routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    routed = net_entries(args.wiring, names)
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"def_splice: FAIL, {len(missing)} nets not in {args.wiring}: {' '.join(missing[:5])}")
    # a net left with its driver alone needs no wire
    unrouted = sorted(name for name, lines in routed.items()
                      if "ROUTED" not in "".join(lines) and pin_count(lines) > 1)
    if unrouted:
        sys.exit(f"def_splice: FAIL, {len(unrouted)} nets without wiring in {args.wiring}: {' '.join(unrouted[:5])}")

    replaced = set()
    section = False
    skipping = False
    with open(args.into) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            if section and line.startswith("    - "):
                name = line.split()[1]
                skipping = name in names
                if skipping:
                    out.writelines(routed[name])
                    replaced.add(name)
                    continue
            elif section and skipping:
                continue
            else:
                skipping = False
            out.write(line)
    absent = sorted(names - replaced)
    if absent:
        sys.exit(f"def_splice: FAIL, {len(absent)} nets not in {args.into}: {' '.join(absent[:5])}")
    print(f"def_splice: {len(replaced)} nets take their wiring from {args.wiring}")


if __name__ == "__main__":
    main()
