# -----------------------------------------------------------------------------
# bench_build.py    bench sources and Verilator build of the checks
# -----------------------------------------------------------------------------

import glob
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import time

MODELS = "tb/pvce_sim_models.sv"
BUILD_TIME_LIMIT_S = 900
TAIL_LINES = 15


class BenchError(Exception):
    pass


def bench_files(wrapper):
    """Sources of the wrapper around the bench, its runs, timescale and core clock period."""
    design = json.loads(pathlib.Path("design.json").read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise BenchError(f"design.json names {pattern}, which matches no file")
        files.extend(matches)
    bench = design["bench"]
    files = [MODELS] + files + bench["files"] + [wrapper]
    for name in files:
        if not pathlib.Path(name).is_file():
            raise BenchError(f"{name} is missing")
    return files, bench["plusargs"], bench.get("timescale", "1ns/1ps"), design["clocks"][0]["period_ns"]


def select_runs(plusargs, tests):
    """The bench's own plusargs of the named tests, in the order of design.json."""
    chosen = []
    for entry in plusargs:
        match = re.search(r"\+test=(\w+)", entry)
        if match and match.group(1) in tests:
            chosen.append(entry)
    found = {re.search(r"\+test=(\w+)", e).group(1) for e in chosen}
    missing = [t for t in tests if t not in found]
    if missing:
        raise BenchError(f"design.json has no bench run of {', '.join(missing)}")
    return chosen


def build(out, files, timescale, defines, threads, top, name, verbose=False):
    """Build TOP into OUT/obj/NAME with Verilator, unless the sources and flags are unchanged.

    Returns the binary and how it was reached, or None and the reason it failed.
    VERBOSE prints the progress and the tail of a failed build."""
    if shutil.which("verilator") is None:
        return None, "verilator not found"

    # Content stamp
    obj = out / "obj"
    binary = obj / name
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               *[f"-D{d}" for d in defines], "--top-module", top, "-j", str(threads),
               "--Mdir", str(obj), "-o", name, *files]
    version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout
    digest = hashlib.sha256((version + " ".join(command)).encode())
    for source in files:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = out / "build.sha"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        if verbose:
            print(f"bench build is up to date ({binary})")
        return binary, "up to date"

    # Clean build
    if obj.exists():
        shutil.rmtree(obj)
    out.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log = out / "build.log"
    if verbose:
        print(f"building {binary}")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=BUILD_TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return None, f"the Verilator build did not finish in {BUILD_TIME_LIMIT_S} s"
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or not binary.is_file():
        if verbose:
            print("\n".join(result.stdout.splitlines()[-TAIL_LINES:]))
        return None, f"the Verilator build failed, see {log}"
    stamp.write_text(digest.hexdigest())
    return binary, f"built in {time.monotonic() - start:.0f} s"
