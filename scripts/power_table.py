#!/usr/bin/env python3
"""Power of the three workloads from sign-off power runs, as an RST table."""

import argparse
import csv
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "macro_power_mw"]
TOLERANCE = 0.005

SRAM_PREFIX = "RM_IHPSG13_"
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp", "sg13g2_lgcp")
TREE_NAME_PREFIXES = ("clkbuf_", "clkinv_", "clkload")

WORKLOADS = [("full", "Full load"), ("idle", "Idle"), ("two_channels", "Two channels, 75% overlap")]


class RunError(Exception):
    pass


def read_report(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"can't read {path}: {error}")

    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise RunError(f"{path} has no {', '.join(missing)}")

    power = report.get("checks", {}).get("power", {})
    window = None
    for note in power.get("notes", []):
        found = re.search(r"counted from (\S+) to (\S+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    corner = None
    for item in power.get("items", []):
        found = re.search(r"corner (\S+)", item.get("text", ""))
        if found:
            corner = found.group(1)
    if window is None:
        raise RunError(f"{path} gives no activity window")
    if corner is None:
        raise RunError(f"{path} names no corner")
    layouts = {value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    return figures, window, corner, layouts


def is_sram(cell):
    return cell.startswith(SRAM_PREFIX)


# The tree builder names its buffers clkbuf_*, so a buffer is in the tree by
# name, and a clock gate by its master wherever synthesis or the RTL put it.
def is_clock_tree(instance, cell):
    leaf = instance.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
    return cell.startswith(CLOCK_GATE_PREFIXES) or leaf.startswith(TREE_NAME_PREFIXES)


def read_instances(folder):
    path = f"{folder}/power/instances.tsv"
    sums = {group: dict.fromkeys(PARTS + ["total", "count"], 0.0) for group in ("cells", "srams", "tree")}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            header = reader.fieldnames or []
            unknown = [name for name in header if name not in COLUMNS]
            if unknown:
                raise RunError(f"{path} has unknown columns {', '.join(unknown)}")
            absent = [name for name in COLUMNS if name not in header]
            if absent:
                raise RunError(f"{path} has no columns {', '.join(absent)}")
            for line, row in enumerate(reader, start=2):
                if None in row or None in row.values():
                    raise RunError(f"{path} line {line} does not have {len(COLUMNS)} fields")
                try:
                    watts = {part: float(row[f"{part}_w"]) for part in PARTS + ["total"]}
                except ValueError as error:
                    raise RunError(f"{path} line {line}: {error}")
                if is_sram(row["cell"]):
                    groups = ["srams"]
                elif is_clock_tree(row["instance"], row["cell"]):
                    groups = ["cells", "tree"]
                else:
                    groups = ["cells"]
                for group in groups:
                    for part, value in watts.items():
                        sums[group][part] += value * 1e3
                    sums[group]["count"] += 1
    except OSError as error:
        raise RunError(f"can't read {path}: {error}")
    if sums["cells"]["count"] == 0:
        raise RunError(f"{path} lists no standard cells")
    return sums


def agrees(measured, reported, scale):
    return abs(measured - reported) <= TOLERANCE * scale


def read_run(folder):
    figures, window, corner, layouts = read_report(folder)
    sums = read_instances(folder)
    total = figures["power_mw"]
    path = f"{folder}/power/instances.tsv"

    for part in PARTS + ["total"]:
        listed = sums["cells"][part] + sums["srams"][part]
        reported = figures["power_mw" if part == "total" else f"{part}_power_mw"]
        if not agrees(listed, reported, total):
            raise RunError(f"{path} adds up to {listed:.4f} mW of {part} power, "
                           f"the report has {reported:.4f} mW")
    if not agrees(sums["srams"]["total"], figures["macro_power_mw"], total):
        raise RunError(f"{path} has {sums['srams']['total']:.4f} mW in SRAMs, "
                       f"the report has {figures['macro_power_mw']:.4f} mW in macros")
    if not agrees(sums["tree"]["total"], figures["clock_power_mw"], figures["clock_power_mw"]):
        raise RunError(f"{path} has {sums['tree']['total']:.4f} mW in clock buffers and gates, "
                       f"the report has {figures['clock_power_mw']:.4f} mW of clock power")
    return {"sums": sums, "window": window, "corner": corner, "layouts": layouts}


def table(runs):
    full_cells = runs["full"]["sums"]["cells"]["total"]
    rows = []
    for group, label in (("cells", "Standard cells"), ("srams", "SRAMs")):
        for part in PARTS + ["total"]:
            rows.append((f"{label}, {part} (mW)",
                         [f"{run['sums'][group][part]:.3f}" for run in runs.values()]))
    rows.append(("Clock tree (mW)", [f"{run['sums']['tree']['total']:.3f}" for run in runs.values()]))
    rows.append(("Clock tree, share of standard cells (%)",
                 [f"{100 * run['sums']['tree']['total'] / run['sums']['cells']['total']:.1f}"
                  for run in runs.values()]))
    rows.append(("Standard cells against full load (%)",
                 [f"{100 * run['sums']['cells']['total'] / full_cells:.2f}" for run in runs.values()]))
    rows.append(("Activity window (us)",
                 [f"{run['window'][0] / 1e3:.1f} to {run['window'][1] / 1e3:.1f}" for run in runs.values()]))
    rows.append(("Corner", [run["corner"] for run in runs.values()]))

    header = ("Figure", [label for _, label in WORKLOADS])
    widths = [max(len(row[0]) for row in rows + [header])]
    for column in range(len(WORKLOADS)):
        widths.append(max(len(row[1][column]) for row in rows + [header]))
    rule = " ".join("=" * width for width in widths)

    def line(name, values):
        return " ".join([name.ljust(widths[0])] + [value.ljust(width) for value, width in zip(values, widths[1:])]).rstrip()

    lines = [".. table:: Power by workload", "", "   " + rule, "   " + line(*header), "   " + rule]
    lines += ["   " + line(*row) for row in rows]
    lines.append("   " + rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="folder of the full-load power run")
    parser.add_argument("--idle", required=True, help="folder of the idle power run")
    parser.add_argument("--two-channels", required=True, help="folder of the two-channel power run")
    args = parser.parse_args()

    runs = {}
    for name, _ in WORKLOADS:
        folder = getattr(args, name)
        try:
            runs[name] = read_run(folder)
        except RunError as error:
            print(f"power_table: {name}: {error}", file=sys.stderr)
            return 1
    corners = {run["corner"] for run in runs.values()}
    if len(corners) > 1:
        print(f"power_table: the runs are at different corners ({', '.join(sorted(corners))})", file=sys.stderr)
        return 1
    # Runs that name their layout must all name the same one.
    layouts = [run["layouts"] for run in runs.values() if run["layouts"]]
    if any(layout != layouts[0] for layout in layouts):
        print("power_table: the runs were made on different layouts", file=sys.stderr)
        return 1
    print(table(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
