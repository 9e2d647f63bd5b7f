#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# loop_bound.py    loop bound and resume time from the bench runs
# -----------------------------------------------------------------------------
"""Measure the pulse-loop bound and the resume time in the testbench runs.

Run from the repository root:
    python3 scripts/loop_bound.py --out build/pvce/checks/measure --check loop
    python3 scripts/loop_bound.py --out build/pvce/checks/measure --check resume
Ends with LOOP-BOUND PASS or FAIL, and RESUME PASS or FAIL (exit 1 on any FAIL).
"""

import argparse
import pathlib
import re
import subprocess
import sys

import bench_build

WRAPPER = "tb/pvce_measure_tb.sv"
TOP = "pvce_measure_tb"
RUN_TIME_LIMIT_S = 120

RESUME_LINE = re.compile(r"^measure resume (\w+) (clock restart|reset release): (\d+) measured, worst (\d+), "
                         r"(\d+) without pending work, (\d+) with another domain stopped or in reset, "
                         r"(\d+) interrupted$")


class Verdicts:
    def __init__(self):
        self.failed = False

    def fail(self, check, message):
        print(f"{check} FAIL: {message}")
        self.failed = True


def stop(message):
    print(f"MEASURE FAIL: {message}")
    sys.exit(1)


def run_one(binary, entry, period, out):
    name = ",".join(arg.lstrip("+") for arg in entry.split())
    command = [str(binary), *entry.split(), f"+period_ns={period:g}"]
    log = out / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        stop(f"run {name} did not finish in {RUN_TIME_LIMIT_S} s")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    text = result.stdout
    bench = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0:
        stop(f"run {name} exited with {result.returncode}, see {log}")
    if not bench or bench[-1] != "BENCH PASS":
        stop(f"run {name} did not end with BENCH PASS, so its figures are not used; see {log}")
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\S+) (\d+)$", text, re.M)}
    for key in ("loop_bound_cycles", "loop_bound_pulses", "loop_bound_errors", "resume_cycles_max",
                "resume_events"):
        if key not in figures:
            stop(f"run {name} printed no FIGURE {key}, see {log}")
    resume = [m.groups() for m in (RESUME_LINE.match(line) for line in text.splitlines()) if m]
    if len(resume) != 8:
        stop(f"run {name} printed {len(resume)} of the 8 resume summary lines, see {log}")
    return name, figures, resume


def check_loop(results, limit, verdicts):
    print()
    print(f"{'run':32} {'pulses':>7} {'worst':>6} {'errors':>7}")
    for name, figures, _ in results:
        print(f"{name:32} {figures['loop_bound_pulses']:7d} {figures['loop_bound_cycles']:6d} "
              f"{figures['loop_bound_errors']:7d}")
    worst = max(f["loop_bound_cycles"] for _, f, _ in results)
    pulses = sum(f["loop_bound_pulses"] for _, f, _ in results)
    errors = sum(f["loop_bound_errors"] for _, f, _ in results)
    print(f"FIGURE loop_bound_cycles {worst}")
    print(f"FIGURE loop_bound_pulses {pulses}")
    if pulses == 0:
        verdicts.fail("LOOP-BOUND", "no pulse measured")
    elif errors:
        verdicts.fail("LOOP-BOUND", f"{errors} PROGRAMs or readback beats could not be matched to their READ")
    elif worst > limit:
        verdicts.fail("LOOP-BOUND", f"worst {worst} core cycles over {pulses} pulses, limit {limit}")
    else:
        print(f"LOOP-BOUND PASS: worst {worst} core cycles over {pulses} pulses, limit {limit}")


def check_resume(results, limit, verdicts):
    table = {}
    for _, _, resume in results:
        for domain, kind, count, worst, idle, crowded, interrupted in resume:
            row = table.setdefault((domain, kind), [0, 0, 0, 0, 0])
            row[0] += int(count)
            row[1] = max(row[1], int(worst))
            row[2] += int(idle)
            row[3] += int(crowded)
            row[4] += int(interrupted)
    print()
    print(f"{'domain':8} {'event':15} {'measured':>9} {'worst':>6} {'not pending':>12} {'not alone':>10} {'cut short':>10}")
    for (domain, kind), row in table.items():
        print(f"{domain:8} {kind:15} {row[0]:9d} {row[1]:6d} {row[2]:12d} {row[3]:10d} {row[4]:10d}")
    # The limit binds a clock restart of any domain and a media reset alone.
    # The other reset releases are listed for information.
    bound = {key: row for key, row in table.items()
             if key[1] == "clock restart" or key == ("media", "reset release")}
    worst = max((row[1] for row in bound.values()), default=0)
    events = sum(row[0] for row in bound.values())
    print(f"FIGURE resume_cycles_max {worst}")
    print(f"FIGURE resume_events {events}")
    if events == 0:
        verdicts.fail("RESUME", "no clock restart or media reset release with pending work measured")
    elif worst > limit:
        late = [f"{d} {k} {row[1]}" for (d, k), row in bound.items() if row[1] > limit]
        verdicts.fail("RESUME", f"worst {worst} cycles over {events} events, limit {limit} ({', '.join(late)})")
    else:
        print(f"RESUME PASS: worst {worst} cycles over {events} events, limit {limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder of the measurement")
    parser.add_argument("--check", choices=["loop", "resume"], action="append", required=True)
    parser.add_argument("--loop-runs", default="workload remap", help="bench tests of the loop bound")
    parser.add_argument("--resume-runs", default="stops resets minreset", help="bench tests of the resume time")
    parser.add_argument("--loop-limit", type=int, default=6, help="core cycles, cycle 0 to the push inclusive")
    parser.add_argument("--resume-limit", type=int, default=16, help="cycles of the restarted domain")
    parser.add_argument("--define", action="append", default=[],
                        help="wrapper define, e.g. LOOP_DELAY=1 or RESUME_DELAY=4")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        files, plusargs, timescale, period = bench_build.bench_files(WRAPPER)
    except bench_build.BenchError as error:
        stop(error)
    binary, reason = bench_build.build(out, files, timescale, args.define, args.threads, TOP, "measure",
                                       verbose=True)
    if binary is None:
        stop(reason)

    verdicts = Verdicts()
    for check in args.check:
        tests = (args.loop_runs if check == "loop" else args.resume_runs).split()
        try:
            entries = bench_build.select_runs(plusargs, tests)
        except bench_build.BenchError as error:
            stop(error)
        results = []
        for entry in entries:
            name, figures, resume = run_one(binary, entry, period, out)
            print(f"run {name}: BENCH PASS")
            results.append((name, figures, resume))
        if check == "loop":
            check_loop(results, args.loop_limit, verdicts)
        else:
            check_resume(results, args.resume_limit, verdicts)
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
