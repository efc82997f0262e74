#!/usr/bin/env python3
# Run record of make signoff
#
# Usage: run_record.py [--build build] [--commit HASH] [--wall SECONDS] [--out FILE]
# Reads each level's stage times, the sign-off reports and the project checks' verdicts from a
# build folder and writes a short text record. Anything that is missing is written as missing
# and makes the script exit with status 1, so an incomplete run never reads as a whole one.
import argparse
import json
import os
import sys

LEVELS = ["tte_peer", "tte_top"]
FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns",
           "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "die_area_um2", "cell_area_um2", "wire_length_um", "router_violations", "drc_violations", "ir_drop_pct",
           "power_mw", "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent"]
CHECKS = ["check-xcheck", "check-gates", "check-slvt", "check-scan", "check-clock", "check-flat",
          "check-utilization", "check-bumps", "check-mutant-proofs", "check-reset-gating"]


def stage_times(path):
    """Last time of each stage, in the order that the stages first ran"""
    times = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[2] != "s" or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            times[words[0]] = int(words[1])
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--commit", default="")
    parser.add_argument("--wall", type=int, default=None, help="wall time of the run in seconds")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    lines = [f"Run record of make signoff, written by scripts/run_record.py from {args.build}"]
    if args.commit:
        lines.append(f"commit {args.commit}")
    missing = []

    # Stage times
    total = 0
    for level in LEVELS:
        path = os.path.join(args.build, level, "reports", "runtimes.txt")
        print(f"run_record: reading {path}")
        if not os.path.exists(path):
            missing.append(path)
            lines += ["", f"{level} stages: {path} is missing"]
            continue
        times = stage_times(path)
        level_total = sum(times.values())
        total += level_total
        lines += ["", f"{level} stages, seconds (last run of each)"]
        lines += [f"  {stage:<20} {seconds:>7}" for stage, seconds in times.items()]
        lines.append(f"  {'total':<20} {level_total:>7}")
    lines += ["", f"stage time of both levels: {total} s ({total / 3600:.1f} h)"]
    if args.wall is not None:
        lines.append(f"wall time of the run: {args.wall} s ({args.wall / 3600:.1f} h)")

    # Sign-off verdicts
    verdicts = {}
    for level in LEVELS:
        path = os.path.join(args.build, "signoff", level, "report.json")
        print(f"run_record: reading {path}")
        if not os.path.exists(path):
            missing.append(path)
            lines += ["", f"signoff {level}: {path} is missing"]
            continue
        with open(path) as handle:
            report = json.load(handle)
        verdicts[level] = report["verdict"]
        counts = {}
        for check in report["checks"].values():
            counts[check["status"]] = counts.get(check["status"], 0) + 1
        summary = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
        release = " --release" if report.get("release") else ""
        lines += ["", f"signoff run signoff/{level}.toml{release}: SIGNOFF {report['verdict']} ({summary})"]
        if report.get("not_run"):
            lines.append(f"  not run: {' '.join(report['not_run'])}")
        for name, check in report["checks"].items():
            if check["status"] not in ("pass", "n/a"):
                lines.append(f"  {name}: {check['status']}")
        figures = report.get("figures", {})
        for name in FIGURES:
            value = figures.get(name)
            text = "not reported" if value is None else f"{value:g}" if isinstance(value, (int, float)) else value
            lines.append(f"  {name:<26} {text}")

    # Project checks
    lines += ["", "project checks (make checks)"]
    for check in CHECKS:
        path = os.path.join(args.build, "checks", "verdicts", check)
        if not os.path.exists(path):
            missing.append(path)
            lines.append(f"  {check:<22} not run")
            continue
        with open(path) as handle:
            words = handle.read().split()
        if len(words) != 3 or words[0] not in ("PASS", "OPEN", "FAIL"):
            missing.append(path)
            lines.append(f"  {check:<22} cannot read {path}")
            continue
        lines.append(f"  {check:<22} {words[0]:<5} {words[1]:>6} s")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"run_record: wrote {args.out}")
    else:
        sys.stdout.write(text)
    if missing:
        print(f"run_record: INCOMPLETE, {len(missing)} inputs missing or unreadable")
        return 1
    print("run_record: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
