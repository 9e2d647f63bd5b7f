#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_views.py    run-time SRAM Liberty and LEF copies for the flow
# ------------------------------------------------------------------------------
"""Write flow copies of the kit's SRAM views.

The Liberty copy drops the 0.04 ns max_transition of the address and write
mask pins, which no kit cell meets and which stops repair at the slow corner;
the SDC holds those pins to its own limit instead. The LEF copy gives every
input pin a gate area, so that antenna repair sees the macro's inputs, and
every output pin a diffusion area. Without it a net driven by a data output
looked undriven to the antenna check, which added diodes in every round
without clearing the fault (up to 20 on one read data net). The area is
that of a buf_2 output, a lower bound for the macro's output drivers.
Files are written only when their content changes, so that a LEF change does
not remake the synthesis.
"""

import argparse
import re
import sys
from pathlib import Path

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"
DIFF_AREA = "ANTENNADIFFAREA 0.4455 ;"


def liberty_copy(text):
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef_copy(text):
    def add_area(match):
        body = match.group(0)
        if "DIRECTION INPUT ;" in body and "ANTENNAGATEAREA" not in body:
            return body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      " + GATE_AREA, 1)
        if "DIRECTION OUTPUT ;" in body and "ANTENNADIFFAREA" not in body:
            return body.replace("DIRECTION OUTPUT ;", "DIRECTION OUTPUT ;\n      " + DIFF_AREA, 1)
        return body
    return re.sub(r"PIN (\S+)\n.*?END \1\n", add_area, text, flags=re.S)


def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    sram = Path(args.sram_dir)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        lib = sram / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = sram / "lef" / f"{macro}.lef"
        lib_text = liberty_copy(lib.read_text())
        if "0.04" in re.findall(r"max_transition\s*:\s*(\S+);", lib_text):
            sys.exit(f"{lib}: a 0.04 ns limit is left")
        write_if_changed(out / f"{macro}.lib", lib_text)
        write_if_changed(out / f"{macro}.lef", lef_copy(lef.read_text()))


if __name__ == "__main__":
    main()
