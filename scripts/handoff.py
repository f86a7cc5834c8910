#!/usr/bin/env python3
"""Hand-off views and manifest"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(args):
    """Return the views of each level as (level, name, source, corner, made by)."""
    levels = (
        ("fecrx_lane", Path(args.lane_lef), "make lane-views, the abstract the top was built with", Path(args.lane),
         "make lane-views, one corner a session, scan arcs from shift", Path(args.lane_gds), "make lane-eco",
         Path(args.lane_signoff)),
        ("fecrx", Path(args.top) / "views/fecrx.lef", "make top-views", Path(args.top) / "views",
         "make top-views, one corner a session, func mode", Path(args.top) / "eco.gds",
         "make top-eco, partitions merged", Path(args.top_signoff)),
    )
    rows = []
    for level, lef, lef_origin, libraries, library_origin, gds, gds_origin, signoff in levels:
        rows.append((level, f"{level}.gds", gds, "", gds_origin))
        rows.append((level, f"{level}.lef", lef, "", lef_origin))
        for corner, process in CORNERS:
            rows.append((level, f"{level}_{corner}.lib", libraries / f"{level}_{corner}.lib", process, library_origin))
        rows.append((level, f"{level}.v", signoff / "layout/final.v", "",
                     "signoff run, from the final database without physical cells"))
        for corner, process in CORNERS:
            rows.append((level, f"{level}_{corner}.spef", signoff / f"parasitics/{process}.spef", process,
                         "signoff run, extracted from the final database"))
        for mode in MODES:
            rows.append((level, f"{level}_{mode}.sdc", Path(f"flow/{level}/{mode}.sdc"), "", "committed"))
    return rows


def signoff_report(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        return None
    return json.loads(path.read_text())


def fail(problems):
    for problem in problems:
        print(f"handoff: {problem}")
    print("handoff: FAIL, nothing written")
    return 1


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--lane", default="build/fecrx_lane")
    parser.add_argument("--top", default="build/fecrx")
    parser.add_argument("--lane-lef", default="build/fecrx_lane/fecrx_lane.lef")
    parser.add_argument("--lane-gds", default="build/fecrx_lane/eco.gds")
    parser.add_argument("--lane-odb", default="build/fecrx_lane/eco.odb")
    parser.add_argument("--top-odb", default="build/fecrx/eco.odb")
    parser.add_argument("--lane-signoff", default="build/signoff/fecrx_lane")
    parser.add_argument("--top-signoff", default="build/signoff/fecrx")
    args = parser.parse_args()
    if not args.run.strip():
        raise SystemExit("handoff: name the run, for example make handoff RUN=signoff-2")

    rows = views(args)
    problems = [f"missing {source}" for _, _, source, _, _ in rows if not source.is_file()]
    reports = {"fecrx_lane": signoff_report(args.lane_signoff), "fecrx": signoff_report(args.top_signoff)}
    databases = {"fecrx_lane": args.lane_odb, "fecrx": args.top_odb}
    for level, report in reports.items():
        if report is None:
            problems.append(f"{level}: no sign-off report in its folder")
    if problems:
        return fail(problems)

    # Hold the build to every file that the sign-off runs read. The netlists
    # and SPEF come from those runs, so a database that differs would leave
    # them describing another layout.
    judged = {}
    for level, report in reports.items():
        for path, digest in report["inputs"].items():
            if judged.setdefault(path, (level, digest))[1] != digest:
                problems.append(f"{path}: the sign-off runs of {judged[path][0]} and {level} read different files")
    print(f"handoff: checking the {len(judged)} files that the sign-off runs read")
    for path, (level, digest) in sorted(judged.items()):
        if not Path(path).is_file() or sha256(path) != digest:
            problems.append(f"{path} differs from the file that the sign-off run of {level} read")
    for level, database in databases.items():
        if database not in reports[level]["inputs"]:
            problems.append(f"{level}: the sign-off run did not read {database}")
    if problems:
        problems.append("run make signoff again, so that the views and the sign-off runs come from one build")
        return fail(problems)

    # Copy every view into a fresh folder, then put it in place
    out = Path(args.out)
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    lines = []
    signoff_folders = (args.lane_signoff, args.top_signoff)
    for level, name, source, corner, made_by in rows:
        target = staging / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        if str(source) in judged:
            status = f"read by {judged[str(source)][0]} sign-off"
        elif str(source).startswith(signoff_folders):
            status = "written by sign-off"
        else:
            status = "-"
        lines.append((sha256(target), f"{level}/{name}", corner or "-", status, made_by, str(source)))
        print(f"handoff: {level}/{name} from {source}")

    # Write the manifest
    commit = git("rev-parse", "HEAD")
    clean = "clean" if not git("status", "--porcelain") else "with uncommitted changes"
    header = [
        "Milkwort-FECRX hand-off, written by make handoff (scripts/handoff.py)",
        f"run: {args.run}",
        f"commit: {commit}, tree {clean}",
        "parasitics: the sign-off runs' extraction, one SPEF a corner from each run's parasitics folder",
    ]
    for level, report in reports.items():
        header.append(f"sign-off of {level}: {report['verdict']}, on {databases[level]}")
    header.append("")
    lines.insert(0, ("sha256", "file", "corner", "sign-off", "made by", "source"))
    widths = [max(len(line[index]) for line in lines) for index in range(5)]
    table = ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() + f"  {line[5]}"
             for line in lines]
    (staging / "MANIFEST").write_text("\n".join(header + table) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"handoff: {len(table) - 1} views and MANIFEST in {out}, run {args.run}, commit {commit[:7]} {clean}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
