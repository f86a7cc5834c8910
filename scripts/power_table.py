#!/usr/bin/env python3
"""Power by group and by kind of cell"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "placed_cells")
TOLERANCE = 0.01

# Compare figures near zero, such as the partition's macro power, to 1 uW instead.
FLOOR_MW = 0.001

NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight",
           9: "nine", 10: "ten", 11: "eleven", 12: "twelve"}

# buffers of the flow, by instance name
NAMED_BUFFERS = (
    ("hold buffers", r"(eco_)?hold"),
    ("leaf delay buffers", r"leaf_delay_"),
    ("late leaf delay buffers", r"leaf_late_"),
    ("tree delay buffers", r"delaybuf_"),
    ("hierarchy delay buffers", r"(core|lane)_clk_(delay_|trim$)"),
    ("clock tree buffers",
     r"clkbuf_|lane_clk_(trunk|branch|leaf|split)|core_clk_(spine|half|column|trunk|branch|leaf)|"
     r"lane_entry_\d+_(trunk|leaf)_|lane\d+_fclk_buffer$|.*_clock$"),
    ("clock dummy loads", r"clkload\d"),
)
NAMED_BUFFERS = tuple((kind, re.compile(pattern)) for kind, pattern in NAMED_BUFFERS)

# other cells, by cell type
BUFFER_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
CELL_KINDS = (
    ("clock gates", re.compile(r"ICG")),
    ("flops and latches", re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")),
    ("fill and tap cells", re.compile(r"(FILLER|TAPCELL|DECAP)")),
)
KINDS = [kind for kind, _ in NAMED_BUFFERS] + [
    "clock gates", "flops and latches", "SRAM macros", "partitions", "other logic", "fill and tap cells"]
NOT_PLACED = ("SRAM macros", "partitions", "fill and tap cells")


class PowerError(Exception):
    pass


def progress(text):
    print(f"power: {text}", file=sys.stderr, flush=True)


def agrees(measured, expected):
    return abs(measured - expected) <= max(TOLERANCE * abs(expected), FLOOR_MW)


def read_figures(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or not isinstance(report.get("top"), str):
        raise PowerError(f"{path} has no figures or no top")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise PowerError(f"{path} has no figure {name}")
    progress(f"{report['top']}: report.json verdict {report.get('verdict')}, {figures['power_mw']:.2f} mW")
    return report["top"], {name: float(figures[name]) for name in FIGURES}


class Classifier:
    def __init__(self, partition):
        self.partition = partition
        self.cache = {}

    def cell_kind(self, cell):
        if cell == self.partition:
            return "partitions"
        if cell.startswith("fakeram"):
            return "SRAM macros"
        if not STANDARD_CELL.match(cell):
            raise PowerError(f"cell {cell} is neither an ASAP7 cell, an SRAM nor {self.partition}")
        kinds = {kind for kind, pattern in CELL_KINDS if pattern.match(cell)}
        if BUFFER_CELL.match(cell):
            kinds.add("buffer")
        if len(kinds) > 1:
            raise PowerError(f"cell {cell} is of more than one kind: {', '.join(sorted(kinds))}")
        return kinds.pop() if kinds else "other logic"

    def kind(self, name, cell):
        kind = self.cache.get(cell)
        if kind is None:
            kind = self.cache[cell] = self.cell_kind(cell)
        if kind != "buffer":
            return kind
        kinds = {named for named, pattern in NAMED_BUFFERS if pattern.match(name)}
        if len(kinds) > 1:
            raise PowerError(f"{name} ({cell}) is of more than one kind: {', '.join(sorted(kinds))}")
        return kinds.pop() if kinds else "other logic"


def read_instances(folder, classifier):
    path = folder / "power" / "instances.tsv"
    progress(f"reading {path}")
    items = {kind: [0, 0.0] for kind in KINDS}
    macros = {}
    try:
        table = path.open()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    with table:
        if table.readline().rstrip("\n").split("\t") != COLUMNS:
            raise PowerError(f"{path}: the header is not {' '.join(COLUMNS)}")
        number = 1
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(COLUMNS):
                raise PowerError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            internal, switching, leakage, total = watts
            if min(watts) < 0 or not math.isfinite(total) or \
                    abs(internal + switching + leakage - total) > 1e-5 * total + 1e-15:
                raise PowerError(f"{path}:{number}: the powers of {fields[0]} do not add up")
            kind = classifier.kind(fields[0], fields[1])
            items[kind][0] += 1
            items[kind][1] += total * 1e3
            if kind == "SRAM macros":
                macros[fields[1]] = macros.get(fields[1], 0) + 1
    if number == 1:
        raise PowerError(f"{path} has no instances")
    progress(f"{path}: {number - 1:,} instances")
    return items, macros


# Sign-off adds the limits file's power.macro_mw to the Liberty power of each
# macro of that cell.
def macro_estimate(limits, macros):
    if not macros:
        return 0.0, []
    try:
        amounts = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"cannot read the limits file {limits}: {error}")
    notes = []
    estimate = 0.0
    for cell, count in sorted(macros.items()):
        amount = float(amounts.get(cell, 0.0))
        estimate += amount * count
        notes.append(f"SRAM macros include the {amount:.1f} mW a macro ({cell}) that sign-off adds from the limits file.")
    return estimate, notes


def check_level(top, figures, items, sram_expected, sram_estimate):
    own = figures["power_mw"] - figures["macro_power_mw"]
    own_rows = sum(items[kind][1] for kind in KINDS if kind not in ("SRAM macros", "partitions"))
    groups = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    # Sign-off's placed_cells leaves out fill and tap cells, macros and
    # partitions. The count catches a table cut at the end of a line, whose
    # lost rows may hold too little power to show.
    placed = sum(items[kind][0] for kind in KINDS if kind not in NOT_PLACED)
    sram_rows = items["SRAM macros"][1] + sram_estimate
    misses = []
    if not agrees(own_rows, own):
        misses.append(f"cells other than macros give {own_rows:.3f} mW, report.json {own:.3f} mW")
    if not agrees(groups, own):
        misses.append(f"clock, sequential and combinational add to {groups:.3f} mW, not {own:.3f} mW")
    if placed != figures["placed_cells"]:
        misses.append(f"{placed:,} placed cells in instances.tsv, {figures['placed_cells']:,.0f} in report.json")
    if not agrees(sram_rows, sram_expected):
        misses.append(f"SRAM macros give {sram_rows:.3f} mW, report.json {sram_expected:.3f} mW")
    for miss in misses:
        progress(f"{top}: {miss}")
    if misses:
        raise PowerError(f"{top}: instances.tsv does not match report.json")
    progress(f"{top}: {own_rows:.3f} mW of cells against {own:.3f} mW, {placed:,} placed cells, "
             f"SRAM macros {sram_rows:.3f} mW against {sram_expected:.3f} mW")


def code(text, style):
    return {"plain": text, "markdown": f"`{text}`", "rst": f"``{text}``"}[style]


def render(title, header, rows, style):
    if style == "markdown":
        lines = [f"**{title}**", "", "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
        lines += ["| " + " | ".join(row) + " |" for row in rows]
    elif style == "rst":
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines += [f"   {'*' if index == 0 else ' '} - {cell}".rstrip() for index, cell in enumerate(row)]
    else:
        widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
        lines = [title, ""]
        for row in [header] + rows:
            cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
            lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def group_table(lane, lane_figures, top, top_figures, partitions, srams, sram_share, style):
    count = NUMBERS.get(partitions, str(partitions))
    lane_row = [lane_figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational")]
    top_row = [top_figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational")]
    block_row = [own + partitions * part for own, part in zip(top_row, lane_row)]
    lane_total = lane_figures["power_mw"]
    top_total = top_figures["power_mw"] - top_figures["macro_power_mw"]
    rows = [
        (f"partition ({code(lane, style)}, each of {count})", lane_row, lane_total),
        (f"top's own cells ({code(top, style)}, {code('power_mw', style)} less {code('macro_power_mw', style)})",
         top_row, top_total),
        (f"logic of the block (top's own cells and {count} partitions)", block_row, top_total + partitions * lane_total),
        (f"SRAM macros ({NUMBERS.get(srams, str(srams))}, {code('macro_power_mw', style)} less {count} partitions)",
         None, sram_share),
        (f"block ({code(top, style)}, {code('power_mw', style)})", None, top_figures["power_mw"]),
    ]
    header = ["part" if style == "rst" else "", "clock", "sequential", "combinational", "total"]
    cells = [[label] + ([f"{value:.2f}" for value in groups] if groups else ["", "", ""]) + [f"{total:.2f} mW"]
             for label, groups, total in rows]
    return render("Power by group at TT on the workload bench", header, cells, style)


def item_table(top, level, items, extra, notes, style):
    rows = []
    for kind in KINDS:
        count, power = items[kind]
        power += extra.get(kind, 0.0)
        rows.append([kind, f"{count:,}", f"{power:.2f} mW"])
    total = sum(items[kind][1] + extra.get(kind, 0.0) for kind in KINDS)
    rows.append(["total", f"{sum(items[kind][0] for kind in KINDS):,}", f"{total:.2f} mW"])
    text = render(f"Power by kind of cell, {code(top, style)} ({level})", ["kind", "cells", "power"], rows, style)
    if notes:
        text += "\n" + "\n".join(notes) + "\n"
    return text


def main():
    parser = argparse.ArgumentParser(description="Power by group and by kind of cell from two sign-off runs")
    parser.add_argument("lane", nargs="?", type=Path, default=Path("build/signoff/fecrx_lane"))
    parser.add_argument("top", nargs="?", type=Path, default=Path("build/signoff/fecrx"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/fecrx.limits.toml"))
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--markdown", dest="style", action="store_const", const="markdown")
    style.add_argument("--rst", dest="style", action="store_const", const="rst")
    arguments = parser.parse_args()
    style = arguments.style or "plain"

    try:
        # read both levels
        lane, lane_figures = read_figures(arguments.lane)
        top, top_figures = read_figures(arguments.top)
        lane_items, lane_srams = read_instances(arguments.lane, Classifier(lane))
        top_items, top_srams = read_instances(arguments.top, Classifier(lane))
        partitions = top_items["partitions"][0]
        if partitions == 0:
            raise PowerError(f"{top} has no instance of {lane}")

        # compare with report.json
        lane_estimate, lane_notes = macro_estimate(arguments.limits, lane_srams)
        top_estimate, top_notes = macro_estimate(arguments.limits, top_srams)
        check_level(lane, lane_figures, lane_items, lane_figures["macro_power_mw"], lane_estimate)
        sram_share = top_figures["macro_power_mw"] - partitions * lane_figures["power_mw"]
        check_level(top, top_figures, top_items, sram_share, top_estimate)
    except PowerError as error:
        progress(f"FAIL: {error}")
        return 1

    # print the tables
    top_notes.append(f"Partitions count with the {lane_figures['power_mw']:.2f} mW of the partition's own run.")
    print(group_table(lane, lane_figures, top, top_figures, partitions, top_items["SRAM macros"][0], sram_share, style))
    print(item_table(lane, "each partition", lane_items, {"SRAM macros": lane_estimate}, lane_notes, style))
    top_extra = {"SRAM macros": top_estimate, "partitions": partitions * lane_figures["power_mw"]}
    print(item_table(top, "top level", top_items, top_extra, top_notes, style), end="")
    progress("PASS, both levels match report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
