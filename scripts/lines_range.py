#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lines_range.py    bench runs at other LINES values
# -----------------------------------------------------------------------------
"""Run the bench with the engine built at other LINES values.

Run from the repository root:
    python3 scripts/lines_range.py --out build/pvce/checks/lines_range --lines 1 3
Ends with LINES-RANGE PASS or LINES-RANGE FAIL (exit 1).
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

import bench_build

WRAPPER = "tb/pvce_lines_tb.sv"
TOP = "pvce_lines_tb"
RUN_TIME_LIMIT_S = 120

# The specification's floor at LINES = 2 is 1.9, that is 95% of LINES.
FLOOR_PCT = 95

SLOTS_LINE = re.compile(r"^lines slots built (\d+), expected (\d+), peak active (\d+)$", re.M)
FIGURE_LINE = re.compile(r"^FIGURE lines_per_iteration (\d+\.\d+)$", re.M)
COUNT_LINE = re.compile(r"^note [\d.]+ ns: (\d+) READs in (\d+) runs between", re.M)


def stop(message):
    print(f"LINES-RANGE FAIL: {message}")
    sys.exit(1)


def run_one(binary, entry, period, out):
    """One bench run. Returns its name, its log text, and a list of misses."""
    name = ",".join(arg.lstrip("+") for arg in entry.split())
    command = [str(binary), *entry.split(), f"+period_ns={period:g}"]
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return name, "", [f"did not finish in {RUN_TIME_LIMIT_S} s"], RUN_TIME_LIMIT_S
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + result.stdout)
    text = result.stdout
    misses = []
    if result.returncode != 0:
        misses.append(f"exited with {result.returncode}")
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not verdicts:
        misses.append("printed no BENCH verdict")
    for line in verdicts:
        if line != "BENCH PASS":
            misses.append(line)
    return name, text, misses, seconds


def judge(lines, test, text, floor_pct):
    """Slot count, and for the workload the peak and the floor. Returns figures and misses."""
    misses = []
    figures = {"peak": None, "figure": None, "reads": None, "runs": None}
    slots = SLOTS_LINE.findall(text)
    if len(slots) != 1:
        misses.append("printed no slot line")
    else:
        built, expected, peak = (int(v) for v in slots[0])
        figures["peak"] = peak
        if built != lines or expected != lines:
            misses.append(f"elaborated {built} loop slots, the bench expected {expected}, the run asked for {lines}")
        if test == "workload" and peak != lines:
            misses.append(f"at most {peak} of {lines} loop slots held a line at once")
    if test != "workload":
        return figures, misses
    figure = FIGURE_LINE.findall(text)
    counts = COUNT_LINE.findall(text)
    if len(figure) != 1 or len(counts) != 1:
        misses.append("printed no lines_per_iteration figure or READ count")
        return figures, misses
    reads, runs = int(counts[0][0]), int(counts[0][1])
    figures.update(figure=float(figure[0]), reads=reads, runs=runs)
    if runs == 0 or reads * 100 < runs * lines * floor_pct:
        misses.append(f"lines_per_iteration {figure[0]} ({reads} READs in {runs} runs) is below "
                      f"{lines * floor_pct / 100:.3f}, {floor_pct}% of LINES = {lines}")
    return figures, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--lines", type=int, nargs="+", required=True, help="LINES values, 1 to 3")
    parser.add_argument("--tests", default="workload", help="bench tests of design.json to run")
    parser.add_argument("--floor-pct", type=int, default=FLOOR_PCT,
                        help="lines_per_iteration floor in percent of LINES, never below 95")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.floor_pct < FLOOR_PCT:
        stop(f"a floor of {args.floor_pct}% is below the specification's {FLOOR_PCT}%")
    for lines in args.lines:
        if not 1 <= lines <= 3:
            stop(f"LINES = {lines} is outside the range of 1 to 3 that the RTL accepts")
    if shutil.which("verilator") is None:
        stop("verilator not found")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        files, plusargs, timescale, period = bench_build.bench_files(WRAPPER)
        entries = bench_build.select_runs(plusargs, args.tests.split())
    except bench_build.BenchError as error:
        stop(error)

    # Builds side by side, sharing the thread budget
    workers = max(1, min(len(args.lines), args.threads))
    per_build = max(1, args.threads // workers)
    builds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        jobs = {lines: pool.submit(bench_build.build, out / f"lines_{lines}", files, timescale,
                                   [f"BENCH_LINES={lines}", f"LINES_FLOOR_PCT={args.floor_pct}"], per_build,
                                   TOP, "bench")
                for lines in args.lines}
        for lines, job in jobs.items():
            builds[lines] = job.result()
            print(f"LINES = {lines}: {builds[lines][1]}")

    # Runs side by side, one thread each
    work = [(lines, entry) for lines in args.lines if builds[lines][0] for entry in entries]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = {key: pool.submit(run_one, builds[key[0]][0], key[1], period, out / f"lines_{key[0]}")
                for key in work}
        for key, job in jobs.items():
            results[key] = job.result()

    # A size whose only miss is its floor stays open, as the sign-off's own
    # misses do, while signoff/pending lists it under lines_range by its size.
    # Any other miss, or an unlisted one, fails.
    listed = ""
    pending = pathlib.Path("signoff/pending")
    if pending.is_file():
        for row in pending.read_text().splitlines():
            if row.split(maxsplit=1)[:1] == ["lines_range"]:
                listed = row

    print()
    print(f"{'LINES':>5}  {'run':28} {'floor':>6} {'figure':>7} {'READs':>6} {'runs':>5} {'peak':>5} {'time':>6}  result")
    failed = False
    opened = False
    for lines in args.lines:
        binary, reason = builds[lines]
        if binary is None:
            print(f"{lines:5d}  {'(build)':28} {'':6} {'':7} {'':6} {'':5} {'':5} {'':6}  FAIL")
            print(f"       {reason}")
            failed = True
            continue
        for entry in entries:
            name, text, misses, seconds = results[(lines, entry)]
            test = re.search(r"\+test=(\w+)", entry).group(1)
            figures, more = judge(lines, test, text, args.floor_pct) if text else ({}, [])
            misses += more
            floor = f"{lines * args.floor_pct / 100:.3f}" if test == "workload" else ""
            figure = f"{figures['figure']:.3f}" if figures.get("figure") is not None else ""
            reads = figures.get("reads") if figures.get("reads") is not None else ""
            runs = figures.get("runs") if figures.get("runs") is not None else ""
            peak = figures.get("peak") if figures.get("peak") is not None else ""
            floor_only = any("lines_per_iteration" in miss for miss in misses) and all(
                ("lines_per_iteration" in miss and "is below" in miss) or miss.startswith("exited with")
                or re.fullmatch(r"BENCH FAIL: 1 errors", miss) for miss in misses)
            result = "pass"
            if misses and floor_only and f"LINES = {lines}" in listed:
                result = "OPEN (listed)"
                opened = True
            elif misses:
                result = "FAIL"
                failed = True
            print(f"{lines:5d}  {name:28} {floor:>6} {figure:>7} {reads!s:>6} {runs!s:>5} {peak!s:>5} "
                  f"{seconds:5.0f}s  {result}")
            for miss in misses:
                print(f"       {miss}")
    print()
    print(f"logs in {out}/lines_N")
    if failed:
        print("LINES-RANGE FAIL")
    elif opened:
        print("LINES-RANGE OPEN: a floor miss is listed in signoff/pending")
    else:
        print("LINES-RANGE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
