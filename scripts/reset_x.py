#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_x.py    four-state reset simulation of the pvce outputs
# -----------------------------------------------------------------------------
"""Simulate pvce in Icarus Verilog and check that no output is unknown after reset.

Run from the repository root:  python3 scripts/reset_x.py --out build/pvce/checks/reset_x
Ends with RESET-X PASS or RESET-X FAIL (exit 1).
"""

import argparse
import glob
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

BENCH = "tb/pvce_reset_x_tb.sv"
MODELS = "tb/pvce_sim_models.sv"
BLACK_BOXES = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
               "sky130_fd_sc_hd__sdlclkp_4"]
TIME_LIMIT_S = 300


def fail(message):
    print(f"RESET-X FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=TIME_LIMIT_S):
    """Run one tool, keep its output in LOG, and fail on a non-zero exit or a time-out."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        print(tail)
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def rtl_files():
    design = json.loads(pathlib.Path("design.json").read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"design.json names {pattern}, which matches no file")
        files.extend(matches)
    return design["top"], files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, e.g. SKIP_RESET=2 or FORCE_X=apb_pready")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    kit_files = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    for path in kit_files + [pathlib.Path(BENCH), pathlib.Path(MODELS)]:
        if not path.is_file():
            fail(f"{path} is missing")
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Icarus Verilog 13 cannot elaborate the RTL (packed-array parameters and
    # variable selects of packed arrays), so Yosys elaborates it first and
    # writes it back as Verilog processes and expressions, without
    # optimization. The macros and the clock gate stay black boxes there.
    top, files = rtl_files()
    elaborated = out / "pvce_elaborated.v"
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = (f"read_slang --keep-hierarchy --top {top} {boxes} {MODELS} {' '.join(files)}; "
              f"hierarchy -check -top {top}; proc; opt_clean; "
              f"write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], out / "yosys.log")

    # The kit's clock gate cell, and the SRAM models of the testbench.
    image = out / "reset_x.vvp"
    defines = [f"-D{d}" for d in args.define]
    run(["iverilog", "-g2012", "-DKIT_CLOCK_GATE", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", *defines,
         "-s", "pvce_reset_x_tb", "-o", str(image), BENCH, MODELS, str(elaborated),
         *[str(f) for f in kit_files]], out / "iverilog.log")

    text = run(["vvp", "-n", str(image)], out / "sim.log")
    print("\n".join(line for line in text.splitlines() if "$finish called" not in line))

    verdicts = [line for line in text.splitlines() if line.startswith("RESET-X ")]
    figures = dict(re.findall(r"^FIGURE (\S+) (\d+)$", text, re.M))
    if len(verdicts) != 1:
        fail("the simulation printed no verdict")
    if "reset_x_unknown" not in figures or "reset_x_samples" not in figures:
        fail("the simulation printed no figures")
    if verdicts[0] != "RESET-X PASS" or int(figures["reset_x_unknown"]) != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
