#!/usr/bin/env python3
"""Capture report and flat timing summary"""

import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
FCLK_INSERTION_LIMIT = 140.0
FCLK_SKEW_LIMIT = 35.0
CORE_INSERTION_LIMIT = 600.0
CORE_SKEW_LIMIT = 100.0


def read_summary(path):
    """Return the rows of one session's summary, keyed by their first word."""
    rows = {"clock": [], "capture": [], "fclk": [], "core_clk": [], "sram": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        fields = dict(zip(words[1::2], words[2::2]))
        if words[0] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            fields["clock"] = words[1]
        rows[words[0]].append(fields)
    return rows


def slack(value):
    return None if value == "none" else float(value)


def main():
    reports = Path(sys.argv[1] if len(sys.argv) > 1 else "build/own")
    misses = []
    sessions = {}

    # Read every session, and count a missing one as a miss
    for mode in MODES:
        for corner in CORNERS:
            path = reports / f"flat_{mode}_{corner}.txt"
            if not path.exists():
                misses.append(f"no summary {path}")
                continue
            sessions[mode, corner] = read_summary(path)
    print(f"capture: read {len(sessions)} of {len(MODES) * len(CORNERS)} flat sessions")

    # Slack of each clock
    lines = ["Flat timing across the hierarchy, slack in ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'clock':11} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for (mode, corner), rows in sorted(sessions.items()):
        for row in rows["clock"]:
            lines.append(f"{mode:6} {corner:6} {row['clock']:11} {row['setup_wns']:>10} {row['setup_tns']:>12} "
                         f"{row['hold_wns']:>10} {row['hold_tns']:>12}")
            for check in ("setup_wns", "hold_wns"):
                value = slack(row[check])
                if value is not None and value < 0:
                    misses.append(f"{mode} {corner} {row['clock']} {check} {value}")

    # Capture flops of each lane and placement, against the 170 to 430 ps window
    lines += ["", "Capture flops of each lane, input window 170 to 430 ps after laneN_fclk at the pins", ""]
    lines.append(f"{'lane':5} {'placement':10} {'corner':6} {'flops':>6} {'setup':>8} {'hold':>8} "
                 f"{'insertion':>10} {'skew':>6}")
    for corner in CORNERS:
        rows = sessions.get(("func", corner))
        if rows is None:
            continue
        trees = {row["lane"]: row for row in rows["fclk"]}
        if len(rows["capture"]) != 4:
            misses.append(f"{corner}: {len(rows['capture'])} lanes in the capture rows, not 4")
        for row in rows["capture"]:
            tree = trees.get(row["lane"])
            if tree is None:
                misses.append(f"{corner} lane {row['lane']}: no forwarded clock figures")
                continue
            lines.append(f"{row['lane']:5} {row['placement']:10} {corner:6} {row['flops']:>6} {row['setup']:>8} "
                         f"{row['hold']:>8} {tree['insertion']:>10} {tree['skew']:>6}")
            if float(row["setup"]) < 0 or float(row["hold"]) < 0:
                misses.append(f"{corner} lane {row['lane']} capture slack {row['setup']}/{row['hold']}")
            if float(tree["insertion"]) > FCLK_INSERTION_LIMIT or float(tree["skew"]) > FCLK_SKEW_LIMIT:
                misses.append(f"{corner} lane {row['lane']} forwarded clock {tree['insertion']}/{tree['skew']}")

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

    # Write the report and the verdict
    lines += ["", f"{len(misses)} misses"] + [f"  {miss}" for miss in misses]
    reports.mkdir(parents=True, exist_ok=True)
    report = reports / "capture_report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"capture: report in {report}")
    if misses:
        print(f"capture: FAIL, {len(misses)} misses")
        return 1
    print("capture: PASS, every lane inside its window and both trees within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
