# ------------------------------------------------------------------------------
# electrical_causes.py    slew and load misses sorted by cause
# ------------------------------------------------------------------------------

# Run with 'openroad -python' from the repository's root. Every pin over its
# slew or capacitance limit at the slow corner is put in the first class that
# fits, in this order: long net, diode load, weak driver, other. A net can fit
# several, so the flags are counted on their own as well.

import argparse
import glob
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("spef")
parser.add_argument("--label", default="run")
parser.add_argument("--liberty", default=os.environ.get("SLOW_LIB"), help="standard cells at the slow corner")
parser.add_argument("--macros", help="folder of the SRAM views, by default lib/ beside the database")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--long", type=float, default=600.0, help="routed wire of a long net, um")
parser.add_argument("--diode-share", type=float, default=0.25, help="share of the net load in diodes")
parser.add_argument("--weak", type=int, default=2, help="highest drive strength of a weak driver")
parser.add_argument("--work", default=".", help="folder for the timer's reports")
parser.add_argument("--list", help="file for one line per pin")
arguments = parser.parse_args()

if not arguments.liberty:
    sys.exit("no slow Liberty: give --liberty or set SLOW_LIB")
macros = arguments.macros or os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "lib")
os.makedirs(arguments.work, exist_ok=True)

# ------------------------------------------------------------------------------
# Timer at the slow corner
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"read_liberty {{{arguments.liberty}}}")
for liberty in sorted(glob.glob(os.path.join(macros, "*.lib"))):
    tcl(f"read_liberty {{{liberty}}}")
design.readDb(arguments.odb)
# Propagated clocks, as on a routed tree; ideal clocks would hide the tree's slews
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {{{arguments.sdc}}}")
tcl(f"read_spef {{{arguments.spef}}}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

checks = os.path.join(arguments.work, f"{arguments.label}_checks.rpt")
tcl(f"report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 6 > {{{checks}}}")

misses = []
kind = None
with open(checks) as report:
    for line in report:
        if line.startswith("max slew"):
            kind = "slew"
        elif line.startswith("max capacitance"):
            kind = "capacitance"
        elif line.rstrip().endswith("(VIOLATED)"):
            pin, limit, value, slack = line.split()[:4]
            misses.append((kind, pin, float(limit), float(value)))
if not misses:
    print(f"{arguments.label}: no slew or capacitance miss")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Net of each pin
# ------------------------------------------------------------------------------

point_codes = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
path_codes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)


def wire_length(net):
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in path_codes:
            last = None
        elif code in point_codes:
            point = decoder.getPoint()[:2]
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / dbu


# The timer prints names without the database's escapes
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}


def net_of(pin):
    name = pin.replace("\\", "")
    if "/" not in name:
        return block.findBTerm(name).getNet()
    instance, terminal = name.rsplit("/", 1)
    return instances[instance].findITerm(terminal).getNet()


nets = {}
for _, pin, _, _ in misses:
    net = net_of(pin)
    if net.getName() in nets:
        continue
    driver = None
    diodes = 0
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if "diode" in master.getName():
            diodes += 1
        elif iterm.getIoType() in ("OUTPUT", "INOUT"):
            driver = iterm
    if driver is not None:
        master = driver.getInst().getMaster()
        cell = master.getName()
        strength = re.search(r"_(\d+)$", cell)
        drive = int(strength.group(1)) if strength and not master.isBlock() else None
        driver_pin = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
    else:
        cell, drive, driver_pin = "port", None, None
    nets[net.getName()] = {"pin": pin, "driver": driver_pin, "cell": cell, "drive": drive,
                           "diodes": diodes, "length": wire_length(net)}

# Loads come from the timer, diodes at the Liberty capacitance of their pin.
# Each net is reached through one of its pins as the timer names it, since
# the database's names carry escapes that the timer does not take back.
diode_pin = float(tcl("get_property [lindex [get_lib_pins */sky130_fd_sc_hd__diode_2/DIODE] 0] capacitance"))
loads = os.path.join(arguments.work, f"{arguments.label}_nets.rpt")
order = list(nets)
pins = " ".join("{" + nets[name]["pin"] + "}" for name in order)
tcl(f"sta::redirect_file_begin {{{loads}}}; foreach pin [list {pins}] {{ "
    "if {[catch {report_net -digits 6 [get_full_name [get_nets -of_objects [get_pins $pin]]]}]} "
    "{ sta::report_line {Net -} } }; sta::redirect_file_end")
index = -1
with open(loads) as report:
    for line in report:
        if line.startswith("Net "):
            index += 1
        elif "Total capacitance:" in line:
            nets[order[index]]["load"] = float(line.split(":")[1].split("-")[-1])
for name, data in nets.items():
    data.setdefault("load", 0.0)
    data["diode_share"] = data["diodes"] * diode_pin / data["load"] if data["load"] else 0.0
    slew = tcl(f"if {{[catch {{get_property [get_pins {{{data['driver'].replace(chr(92), '')}}}] slew_max}} value]}} "
               "{ set value -1 }; set value") if data["driver"] else "0"
    data["driver_slew"] = float(slew)

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

classes = ["long net", "diode load", "weak driver", "other"]


def flags(kind, limit, data):
    found = set()
    if data["length"] > arguments.long:
        found.add("long net")
    if data["diode_share"] >= arguments.diode_share:
        found.add("diode load")
    overdriven = kind == "capacitance" or data["driver_slew"] > limit
    if data["drive"] is not None and data["drive"] <= arguments.weak and overdriven:
        found.add("weak driver")
    return found


rows = []
for kind, pin, limit, value in misses:
    data = nets[net_of(pin).getName()]
    found = flags(kind, limit, data)
    cause = next((name for name in classes if name in found), "other")
    rows.append((kind, cause, found, pin, limit, value, data))

if arguments.list:
    with open(arguments.list, "w") as listing:
        listing.write("check\tcause\tflags\tpin\tlimit\tvalue\tdriver\tcell\twire_um\tload_pf\tdiodes\tdiode_share\n")
        for kind, cause, found, pin, limit, value, data in rows:
            listing.write(f"{kind}\t{cause}\t{','.join(sorted(found))}\t{pin}\t{limit:g}\t{value:g}\t"
                          f"{data['driver']}\t{data['cell']}\t{data['length']:.0f}\t{data['load']:.5f}\t"
                          f"{data['diodes']}\t{data['diode_share']:.3f}\n")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print(f"{arguments.label}: {arguments.odb} with {arguments.spef}")
for kind in ("slew", "capacitance"):
    chosen = [row for row in rows if row[0] == kind]
    unit = "ns" if kind == "slew" else "pF"
    distinct = len({row[6]["driver"] or row[3] for row in chosen})
    print(f"\n{kind}: {len(chosen)} pins over on {distinct} nets")
    print(f"  {'cause':12s} {'pins':>5s} {'nets':>5s} {'flagged':>8s}  worst")
    for name in classes:
        members = [row for row in chosen if row[1] == name]
        flagged = sum(1 for row in chosen if name in row[2])
        if not members:
            print(f"  {name:12s} {0:5d} {0:5d} {flagged:8d}")
            continue
        worst = max(members, key=lambda row: row[5] - row[4])
        data = worst[6]
        count = len({row[6]["driver"] or row[3] for row in members})
        print(f"  {name:12s} {len(members):5d} {count:5d} {flagged:8d}  {worst[3]} {worst[5]:.3f} {unit} "
              f"(at most {worst[4]:.3f}), driver {data['cell']}, wire {data['length']:.0f} um, "
              f"load {data['load'] * 1000:.1f} fF, {data['diodes']} diodes")
pairs = Counter(tuple(sorted(row[2])) for row in rows)
print("\nflags per pin, both checks: " + ", ".join(f"{'+'.join(key) or 'none'} {value}"
                                                  for key, value in pairs.most_common()))
