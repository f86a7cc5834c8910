#!/usr/bin/env python3
"""Unit costs of the design specification

Generates the cells and area of each unit in the lane partition and top level
tables of the design specification.
"""

import argparse
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fecrx_lane", "fecrx")
FAMILIES = (("flops", "DFF"), ("clock gates", "ICG"), ("inverters", "INV"), ("buffers", "BUF"), ("ties", "TIE"))


def fail(message):
    print(f"unit cost: FAIL, {message}")
    sys.exit(1)


def orfs(flow_home, level, work, settings, targets, log):
    """Run ORFS make targets with a level's own flow settings."""
    command = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
               f"WORK_HOME={work}", "NUM_CORES=1"] + settings + targets
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(targets)} of {level} stopped, see {log}")


def flow_variables(flow_home, level, work, names):
    log = work / "variables.log"
    orfs(flow_home, level, work, [], [f"print-{name}" for name in names], log)
    values = {}
    for line in log.read_text().splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{' '.join(missing)} of {level} not found in {log}")
    return values


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^}]*?\barea\s*:\s*([0-9.eE+-]+)', text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        fail(f"no cell areas in {' '.join(paths)}")
    return areas


def module_stats(netlist, top, libraries, out):
    """Return yosys's statistics of each module of a netlist and its total."""
    reads = " ".join(f"read_liberty -lib {path};" for path in libraries)
    liberty = " ".join(f"-liberty {path}" for path in libraries)
    script = f"{reads} read_verilog {netlist}; hierarchy -top {top}; tee -q -o {out} stat -json {liberty}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stat on {netlist}: {result.stderr.strip()[-300:]}")

    # Skip the Liberty reader's messages ahead of the statistics
    text = out.read_text()
    start = text.find("\n{")
    if start < 0:
        fail(f"no statistics in {out}")
    stats = json.loads(text[start + 1:])
    modules = {name.lstrip("\\"): module["num_cells_by_type"] for name, module in stats["modules"].items()}
    if top not in modules:
        fail(f"{top} is not in {out}")
    return modules, stats["design"]


class Cost:
    """Cell types and their counts, with the area of the standard cells."""

    def __init__(self, types=None, areas=None):
        self.types = dict(types or {})
        self.area = sum(areas[kind] * number for kind, number in self.types.items() if is_standard(kind)) \
            if areas else 0.0

    def add(self, other, count=1):
        for kind, number in other.types.items():
            self.types[kind] = self.types.get(kind, 0) + number * count
        self.area += other.area * count

    def count(self, prefix=""):
        return sum(number for kind, number in self.types.items() if kind.startswith(prefix) and is_standard(kind))

    @property
    def cells(self):
        return sum(self.types.values())

    def macros(self):
        return {kind: number for kind, number in self.types.items() if not is_standard(kind)}


def is_standard(kind):
    return "_ASAP7_" in kind


def measure(level, netlist, libraries, areas, black_boxes, out):
    """Return each module's own cost and its cost with its submodules."""
    modules, design = module_stats(netlist, level, libraries, out)
    own = {}
    for name, types in modules.items():
        leaves = {kind: number for kind, number in types.items() if kind not in modules}
        for kind in leaves:
            if kind not in areas and kind not in black_boxes:
                fail(f"cell {kind} of {name} has no Liberty area")
        own[name] = Cost(leaves, areas)

    total = {}

    def subtree(name):
        if name not in total:
            cost = Cost()
            cost.add(own[name])
            for kind, number in modules[name].items():
                if kind in modules:
                    cost.add(subtree(kind), number)
            total[name] = cost
        return total[name]

    # Check the sum over the hierarchy against yosys's own total
    top = subtree(level)
    macro_area = sum(areas.get(kind, 0.0) * number for kind, number in top.macros().items())
    if top.cells != design["num_cells"] or abs(top.area + macro_area - design["area"]) > 0.01:
        fail(f"{netlist}: {top.cells} cells and {top.area + macro_area:.3f} um2 summed, "
             f"yosys gives {design['num_cells']} and {design['area']:.3f}")
    return modules, own, total


def units(level, modules, own, total):
    """Group the top module's children by their module, then its own cells."""
    rows = {}
    for kind, number in modules[level].items():
        if kind not in modules:
            continue
        row = rows.setdefault(kind.split("$")[0], {"instances": 0, "cost": Cost(), "each": []})
        row["instances"] += number
        row["cost"].add(total[kind], number)
        row["each"].append(total[kind].count())
    row = rows.setdefault(f"own cells of {level}", {"instances": 1, "cost": Cost(), "each": []})
    row["cost"].add(own[level])
    row["each"].append(own[level].count())
    return rows


def show(level, depth, rows, flat, hierarchical, reported, areas):
    title = f"{level}, CHASE_DEPTH {depth}"
    print(f"\n{title}\n{'=' * len(title)}")
    header = f"{'unit':<32} {'instances':>9} {'cells each':>14} {'cells':>8} {'flops':>7} {'area um2':>10}"
    rule = "-" * len(header)
    print(header)
    print(rule)
    for unit in sorted(rows, key=lambda name: -rows[name]["cost"].area):
        row = rows[unit]
        low, high = min(row["each"]), max(row["each"])
        each = f"{low:,}" if low == high else f"{low:,} to {high:,}"
        cost = row["cost"]
        print(f"{unit:<32} {row['instances']:>9} {each:>14} {cost.count():>8,} {cost.count('DFF'):>7,} "
              f"{cost.area:>10,.1f}")
    print(rule)
    print(f"{'standard cells':<32} {'':>9} {'':>14} {hierarchical.count():>8,} {hierarchical.count('DFF'):>7,} "
          f"{hierarchical.area:>10,.1f}")
    for kind, number in sorted(hierarchical.macros().items()):
        area = f"{areas[kind] * number:>10,.1f}" if kind in areas else f"{'-':>10}"
        print(f"{kind:<32} {number:>9} {'':>14} {number:>8,} {'':>7} {area}")
    print(f"{'all cells':<32} {'':>9} {'':>14} {hierarchical.cells:>8,}")

    # Compare with the flat synthesis by cell family
    print(f"\nflat synthesis of {level}: {flat.cells:,} cells (the flow reports {reported:,}), "
          f"{flat.area:,.1f} um2 of standard cells")
    print(f"{'cells by family':<32} {'flat':>8} {'hierarchical':>13} {'difference':>11}")
    families = list(FAMILIES) + [("other logic", None)]
    for family, prefix in families:
        if prefix is None:
            flat_count = flat.count() - sum(flat.count(prefix) for _, prefix in FAMILIES)
            count = hierarchical.count() - sum(hierarchical.count(prefix) for _, prefix in FAMILIES)
        else:
            flat_count, count = flat.count(prefix), hierarchical.count(prefix)
        print(f"{family:<32} {flat_count:>8,} {count:>13,} {count - flat_count:>+11,}")
    flat_macros, macros = sum(flat.macros().values()), sum(hierarchical.macros().values())
    print(f"{'macros and partitions':<32} {flat_macros:>8,} {macros:>13,} {macros - flat_macros:>+11,}")
    print(f"{'all cells':<32} {flat.cells:>8,} {hierarchical.cells:>13,} {hierarchical.cells - flat.cells:>+11,}")
    print(f"{'standard cell area, um2':<32} {flat.area:>8,.1f} {hierarchical.area:>13,.1f} "
          f"{hierarchical.area - flat.area:>+11,.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--dont-use", required=True, help="DONT_USE_CELLS of the flow")
    parser.add_argument("--out", default="build/unit_cost")
    parser.add_argument("--reuse", action="store_true", help="count the netlists of an earlier run again")
    arguments = parser.parse_args()

    match = re.search(r"CHASE_DEPTH\s*=\s*(\d+)", (ROOT / "rtl/fecrx_pkg.sv").read_text())
    if not match:
        fail("CHASE_DEPTH not found in the package")
    depth = int(match.group(1))

    out = Path(arguments.out).resolve()
    for level in LEVELS:
        (out / level).mkdir(parents=True, exist_ok=True)
        variables = flow_variables(arguments.flow_home, level, out / level, ["LIB_FILES", "SYNTH_BLACKBOXES"])
        libraries = variables["LIB_FILES"]
        areas = liberty_areas(libraries)

        # Synthesize as the flow does, then again with every module kept however small
        results = {}
        for mode, hierarchical in (("flat", 0), ("hierarchical", 1)):
            work = out / level / mode
            work.mkdir(exist_ok=True)
            netlist = work / "results/asap7" / level / "base/1_2_yosys.v"
            if not (arguments.reuse and netlist.exists()):
                print(f"unit cost: synthesizing {level}, {mode}")
                settings = [f"DONT_USE_CELLS={arguments.dont_use}", f"SYNTH_HIERARCHICAL={hierarchical}",
                            "SYNTH_MINIMUM_KEEP_SIZE="]
                orfs(arguments.flow_home, level, work, settings, [str(netlist)], work / "synth.log")
            if not netlist.exists():
                fail(f"missing {netlist}")
            print(f"unit cost: counting the {mode} netlist of {level}")
            results[mode] = measure(level, netlist, libraries, areas, set(variables["SYNTH_BLACKBOXES"]),
                                    work / "stat.json")

        # Hold the flat count to the figure of the flow's own report
        report = out / level / "flat/reports/asap7" / level / "base/synth_stat.txt"
        if not report.exists():
            fail(f"missing {report}")
        reported = next((int(words[0]) for words in map(str.split, report.read_text().splitlines())
                         if len(words) == 3 and words[2] == "cells"), None)
        flat = results["flat"][2][level]
        if reported != flat.cells:
            fail(f"{flat.cells} cells counted in the flat netlist of {level}, its report gives {reported}")

        modules, own, total = results["hierarchical"]
        show(level, depth, units(level, modules, own, total), flat, total[level], reported, areas)
    print("\nunit cost: done")


if __name__ == "__main__":
    main()
