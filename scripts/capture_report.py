#!/usr/bin/env python3
"""Capture report and flat timing summary"""

import argparse
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
PROCESS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
LANES = ("0", "1", "2", "3")
FCLK_INSERTION_LIMIT = 140.0
FCLK_SKEW_LIMIT = 35.0
CORE_INSERTION_LIMIT = 600.0
CORE_SKEW_LIMIT = 100.0
ROUND_TRIP_LIMIT = 947.0


def read_summary(path):
    """Return the rows of one session's summary, keyed by their first word."""
    rows = {"clock": [], "capture": [], "fclk": [], "fifo": [], "core_clk": [], "sram": [], "constraints": ""}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].startswith("#"):
            if "constraints" in words:
                rows["constraints"] = words[words.index("constraints") + 1].rstrip(",")
            continue
        fields = dict(zip(words[1::2], words[2::2]))
        if words[0] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            fields["clock"] = words[1]
        if words[0] not in rows:
            raise SystemExit(f"capture: unknown line in {path}: {line}")
        rows[words[0]].append(fields)
    return rows


def read_sessions(reports, modes, misses):
    """Read each session's summary, and count a missing one as a miss."""
    sessions = {}
    for mode in modes:
        for corner in CORNERS:
            path = reports / f"flat_{mode}_{corner}.txt"
            if not path.exists():
                misses.append(f"no summary {path}")
                continue
            sessions[mode, corner] = read_summary(path)
    print(f"capture: read {len(sessions)} of {len(modes) * len(CORNERS)} flat sessions")
    return sessions


def capture_rows(sessions, misses):
    """Join each lane's capture slack with its forwarded clock, and judge them."""
    rows = []
    for corner in CORNERS:
        summary = sessions.get(("func", corner))
        if summary is None:
            misses += [f"lane {lane} at {PROCESS[corner]}: no figure, the session is missing" for lane in LANES]
            continue
        captures = {row.get("lane"): row for row in summary["capture"]}
        trees = {row.get("lane"): row for row in summary["fclk"]}
        for lane in LANES:
            capture, tree = captures.get(lane), trees.get(lane)
            where = f"lane {lane} at {PROCESS[corner]}"
            if capture is None or tree is None:
                misses.append(f"{where}: no {'capture slack' if capture is None else 'forwarded clock'} figure")
                continue
            placement = f"u_lane{lane}"
            if capture.get("placement") != placement or tree.get("placement") != placement:
                misses.append(f"{where}: no figure for placement {placement}")
                continue
            try:
                row = dict(lane=lane, placement=placement, corner=corner, flops=capture["flops"],
                           setup=float(capture["setup"]), hold=float(capture["hold"]),
                           insertion=float(tree["insertion"]), skew=float(tree["skew"]))
            except (KeyError, ValueError) as error:
                misses.append(f"{where}: unreadable figure {error}")
                continue
            check = "setup" if row["setup"] <= row["hold"] else "hold"
            row["worst"] = (check, capture.get(f"{check}_from"), capture.get(f"{check}_to"))
            row["faults"] = []
            if row["setup"] < 0 or row["hold"] < 0:
                row["faults"].append(f"outside the window, setup {row['setup']:+.1f} ps and hold {row['hold']:+.1f} ps")
            if row["insertion"] > FCLK_INSERTION_LIMIT:
                row["faults"].append(f"forwarded-clock insertion {row['insertion']:.1f} ps over {FCLK_INSERTION_LIMIT:.0f} ps")
            if row["skew"] > FCLK_SKEW_LIMIT:
                row["faults"].append(f"forwarded-clock skew {row['skew']:.1f} ps over {FCLK_SKEW_LIMIT:.0f} ps")
            if None in row["worst"]:
                row["faults"].append("no worst capture path")
            misses += [f"{where}: {fault}" for fault in row["faults"]]
            rows.append(row)
    return rows


def fifo_rows(sessions, misses):
    """Take each lane's FIFO pointer round trip, and judge it."""
    rows = []
    for corner in CORNERS:
        summary = sessions.get(("func", corner))
        if summary is None:
            continue
        trips = {row.get("lane"): row for row in summary["fifo"]}
        for lane in LANES:
            trip = trips.get(lane)
            where = f"lane {lane} at {PROCESS[corner]}"
            try:
                row = dict(lane=lane, placement=trip["placement"], corner=corner, write=float(trip["write"]),
                           read=float(trip["read"]), round_trip=float(trip["round_trip"]))
            except (TypeError, KeyError, ValueError):
                misses.append(f"{where}: no FIFO pointer round trip")
                continue
            row["fault"] = row["round_trip"] > ROUND_TRIP_LIMIT or row["placement"] != f"u_lane{lane}"
            if row["fault"]:
                misses.append(f"{where}: FIFO pointer round trip {row['round_trip']:.1f} ps over {ROUND_TRIP_LIMIT:.0f} ps")
            rows.append(row)
    return rows


def summary_report(reports):
    """Write the text summary of every flat session, and return the misses."""
    misses = []
    sessions = read_sessions(reports, MODES, misses)

    # Slack of each clock
    lines = ["Flat timing across the hierarchy, slack in ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'clock':11} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for (mode, corner), rows in sorted(sessions.items()):
        for row in rows["clock"]:
            lines.append(f"{mode:6} {corner:6} {row['clock']:11} {row['setup_wns']:>10} {row['setup_tns']:>12} "
                         f"{row['hold_wns']:>10} {row['hold_tns']:>12}")
            for check in ("setup_wns", "hold_wns"):
                if row[check] != "none" and float(row[check]) < 0:
                    misses.append(f"{mode} {corner} {row['clock']} {check} {row[check]}")

    # Capture flops of each lane and placement, against the 170 to 430 ps window
    lines += ["", "Capture flops of each lane, input window 170 to 430 ps after laneN_fclk at the pins", ""]
    lines.append(f"{'lane':5} {'placement':10} {'corner':6} {'flops':>6} {'setup':>8} {'hold':>8} "
                 f"{'insertion':>10} {'skew':>6}")
    for row in capture_rows(sessions, misses):
        lines.append(f"{row['lane']:5} {row['placement']:10} {row['corner']:6} {row['flops']:>6} {row['setup']:>8.1f} "
                     f"{row['hold']:>8.1f} {row['insertion']:>10.1f} {row['skew']:>6.1f}")

    # FIFO pointer round trip of each lane and placement
    lines += ["", f"FIFO pointer round trip of each lane, at most {ROUND_TRIP_LIMIT:.0f} ps", ""]
    lines.append(f"{'lane':5} {'placement':10} {'corner':6} {'write':>8} {'read':>8} {'round trip':>11}")
    for row in fifo_rows(sessions, misses):
        lines.append(f"{row['lane']:5} {row['placement']:10} {row['corner']:6} {row['write']:>8.1f} "
                     f"{row['read']:>8.1f} {row['round_trip']:>11.1f}")

    # core_clk over every register and latch of both levels, with the SRAMs,
    # which are clocked early on purpose, apart
    lines += ["", "core_clk at every register and latch of both levels, and at the SRAMs", ""]
    lines.append(f"{'mode':6} {'corner':6} {'registers':>10} {'insertion':>10} {'skew':>6} "
                 f"{'SRAM pins':>10} {'SRAM latest':>12} {'SRAM spread':>12}")
    for (mode, corner), rows in sorted(sessions.items()):
        for row, sram in zip(rows["core_clk"], rows["sram"]):
            lines.append(f"{mode:6} {corner:6} {row['registers']:>10} {row['insertion']:>10} {row['skew']:>6} "
                         f"{sram['pins']:>10} {sram['latest']:>12} {sram['spread']:>12}")
            if float(row["insertion"]) > CORE_INSERTION_LIMIT or float(row["skew"]) > CORE_SKEW_LIMIT:
                misses.append(f"{mode} {corner} core_clk {row['insertion']}/{row['skew']}")
        if len(rows["core_clk"]) != 1 or len(rows["sram"]) != 1:
            misses.append(f"{mode} {corner} core_clk or SRAM figure missing")

    lines += ["", f"{len(misses)} misses"] + [f"  {miss}" for miss in misses]
    report = reports / "capture_report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"capture: report in {report}")
    return misses


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def table_row(cells):
    return [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]


def document(reports, path, run):
    """Write the capture report as a document, and return the misses."""
    misses = []
    sessions = read_sessions(reports, ("func",), misses)
    rows = capture_rows(sessions, misses)
    commit = git("rev-parse", "HEAD")
    tree = "a clean tree" if not git("status", "--porcelain") else "uncommitted changes"
    constraints = sorted({summary["constraints"] or "unknown" for summary in sessions.values()})

    lines = [
        f".. Generated by make capture-report (scripts/capture_report.py) from run {run},",
        f"   at commit {commit} with {tree}. Regenerate it rather than edit it.",
        "",
        "Capture report",
        "==============",
        "",
        f"This report comes from run {run}, generated at commit {commit[:7]} with {tree}. "
        "Both levels' final netlists are timed flat with their sign-off parasitics, at SS and FF, "
        f"under the constraints in {', '.join(f'``{name}``' for name in constraints)}.",
        "",
        "The data pins of each lane change between 170 and 430 ps after the rising edge of ``laneN_fclk`` at the pins, "
        "and each word is captured on the next rising edge. "
        "The setup and hold slack of a lane's capture flops is taken against that window. "
        f"The forwarded clock may reach the capture flops at most {FCLK_INSERTION_LIMIT:.0f} ps after its pin, "
        f"with at most {FCLK_SKEW_LIMIT:.0f} ps of skew among a lane's capture flops. "
        "Lane N is carried by placement ``u_laneN``, and the worst path is the capture path with the least slack.",
        "",
        "Results",
        "-------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    lines += table_row(["lane", "placement", "corner", "capture flops", "setup slack (ps)", "hold slack (ps)",
                        "insertion (ps)", "skew (ps)", "worst path", "result"])
    for row in rows:
        check, start, end = row["worst"]
        lines += table_row([row["lane"], f"``{row['placement']}``", PROCESS[row["corner"]], row["flops"],
                            f"{row['setup']:+.1f}", f"{row['hold']:+.1f}", f"{row['insertion']:.1f}",
                            f"{row['skew']:.1f}", f"{check}, ``{start}`` to ``{end}``",
                            "fail" if row["faults"] else "pass"])

    trips = fifo_rows(sessions, misses)
    lines += [
        "",
        "The FIFO of each lane writes only while its write side counts at most four entries used. "
        "The write pointer's path into the core-side synchronizer and the read pointer's path back, "
        "each with its clock-to-output delay and setup, must therefore take at most "
        f"{ROUND_TRIP_LIMIT:.0f} ps together, or a word is refused at +100 ppm.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    lines += table_row(["lane", "placement", "corner", "write pointer (ps)", "read pointer (ps)",
                        "round trip (ps)", "result"])
    for row in trips:
        lines += table_row([row["lane"], f"``{row['placement']}``", PROCESS[row["corner"]], f"{row['write']:.1f}",
                            f"{row['read']:.1f}", f"{row['round_trip']:.1f}", "fail" if row["fault"] else "pass"])

    lines += ["", "Verdict", "-------", ""]
    if misses:
        lines += [f"FAIL, with {len(misses)} misses:", ""] + [f"- {miss}" for miss in misses]
    else:
        lines.append("PASS. Every lane and placement is inside its window at SS and FF, "
                     "each forwarded clock is within its insertion and skew limits, "
                     f"and each FIFO pointer round trip is within {ROUND_TRIP_LIMIT:.0f} ps.")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    for row in rows:
        print(f"capture: lane {row['lane']} {row['placement']} {PROCESS[row['corner']]} setup {row['setup']:+.1f} "
              f"hold {row['hold']:+.1f} insertion {row['insertion']:.1f} skew {row['skew']:.1f} "
              f"{'FAIL' if row['faults'] else 'pass'}")
    print(f"capture: document in {path}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="?", default="build/own")
    parser.add_argument("--rst", help="write the capture rows alone as a document")
    parser.add_argument("--run", default="", help="the run that the document names")
    args = parser.parse_args()
    reports = Path(args.reports)
    reports.mkdir(parents=True, exist_ok=True)

    if args.rst:
        if not args.run.strip():
            raise SystemExit("capture: name the run, for example make capture-report RUN=signoff-2")
        misses = document(reports, Path(args.rst), args.run)
    else:
        misses = summary_report(reports)
    for miss in misses:
        print(f"capture: miss, {miss}")
    if misses:
        print(f"capture: FAIL, {len(misses)} misses")
        return 1
    print("capture: PASS, every lane inside its window, every clock tree within its limits "
          "and every FIFO pointer round trip within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
