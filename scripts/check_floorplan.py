#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py    floorplan rules of the pvce layout
# ------------------------------------------------------------------------------
"""Check a pvce layout against its floorplan.

Run inside OpenROAD:  openroad -python scripts/check_floorplan.py build/pvce/place.odb
or on a DEF:          openroad -python scripts/check_floorplan.py place.def --lef A.lef --lef B.lef
Prints one line per check and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).
"""

import argparse
import os
import sys

import odb

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

MARGIN_UM = 10.0
NOTCH_UM = (1031.0, 842.0)
UTILIZATION_PCT = (45.0, 6.0)          # target, allowed deviation
CHANNEL_UM = 80.0
HALO_UM = 10.0
MACRO_GRID_UM = 6.9
MACRO_TOP_OFFSET_UM = 0.8
MANUFACTURING_GRID = 5                 # database units

#        instance  x       y       orientation
MACROS = {
    "lb0":  (100.0,  100.0,  "R0"),
    "lb1":  (863.0,  100.0,  "R0"),
    "ps":   (1100.0, 900.0,  "R0"),
    "ptr0": (80.0,   1530.0, "MX"),
    "ptr1": (843.0,  1530.0, "MX"),
    "ptr2": (1950.0, 1530.0, "MX"),
}
MACRO_SLACK_UM = (1.0, 7.0)            # from the plan after snapping, x and y

PIN_EDGES = [
    (("host_req_", "host_rsp_"), "west"),
    (("apb_", "scan_", "core_clk", "host_clk", "media_clk", "apb_clk", "core_rst_n",
      "host_rst_n", "media_rst_n", "apb_rst_n"), "north"),
    (("media_cmd_", "media_rd_"), "notch_east"),
    (("media_wr_",), "notch_south"),
]
PIN_LAYERS = {"met2", "met3"}
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}

SCAN_CHAINS = 8
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal")
CHAIN_CLOCKS = ["core_clk"] * 5 + ["host_clk", "media_clk", "apb_clk"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if not ok:
            self.failed += 1


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def polygon_points(block):
    polygon = block.getDieAreaPolygon()
    points = [(um(p.getX(), block), um(p.getY(), block)) for p in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def shoelace(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return area / 2.0


def inset(points, distance):
    """Move each edge of a counter-clockwise rectilinear polygon inwards."""
    count = len(points)
    moved = []
    for index in range(count):
        px, py = points[index - 1]
        x, y = points[index]
        nx, ny = points[(index + 1) % count]
        normals = []
        for (ax, ay), (bx, by) in (((px, py), (x, y)), ((x, y), (nx, ny))):
            dx, dy = bx - ax, by - ay
            length = abs(dx) + abs(dy)
            normals.append((-dy / length, dx / length))
        moved.append((x + distance * (normals[0][0] + normals[1][0]),
                      y + distance * (normals[0][1] + normals[1][1])))
    return moved


def check_outline(block, report):
    points = polygon_points(block)
    if shoelace(points) < 0:
        points.reverse()
    die = block.getDieArea()
    width, height = um(die.xMax() - die.xMin(), block), um(die.yMax() - die.yMin(), block)
    notch = (width - NOTCH_UM[0], NOTCH_UM[1])
    expected = {(0.0, 0.0), (notch[0], 0.0), notch, (width, notch[1]), (width, height), (0.0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in points}
    report.check("outline", found == expected,
                 f"die {width:.0f} x {height:.0f} um, notch corner at ({notch[0]:.0f}, {notch[1]:.0f}), "
                 f"{len(points)} vertices")
    return points, notch


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def check_utilization(block, points, report):
    core = shoelace(inset(points, MARGIN_UM))
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE_SPACER",) or master.getName().startswith("sky130_fd_sc_hd__fill"):
            continue
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core
    target, deviation = UTILIZATION_PCT
    report.check("utilization", abs(utilization - target) <= deviation,
                 f"{utilization:.1f}% over the L core of {core / 1e6:.3f} mm2 "
                 f"(cells and taps {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2; "
                 f"target {target:.0f} +- {deviation:.0f})")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def macro_boxes(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        owner = inst.getName().split(".")[0].split("/")[0]
        found[owner] = inst
    return found


def check_macros(block, report):
    found = macro_boxes(block)
    boxes = {}
    for name, (x, y, orientation) in MACROS.items():
        inst = found.get(name)
        if inst is None:
            report.check("macro", False, f"{name}: no SRAM under this instance")
            continue
        box = inst.getBBox()
        x0, y0 = um(box.xMin(), block), um(box.yMin(), block)
        x1, y1 = um(box.xMax(), block), um(box.yMax(), block)
        boxes[name] = (x0, y0, x1, y1)
        problems = []
        if inst.getOrient() != orientation:
            problems.append(f"orientation {inst.getOrient()}")
        if not (x - MACRO_SLACK_UM[0] <= x0 <= x + MACRO_SLACK_UM[0]) or abs(y0 - y) > MACRO_SLACK_UM[1]:
            problems.append("away from the plan")
        if box.xMin() % MANUFACTURING_GRID or box.yMin() % MANUFACTURING_GRID:
            problems.append("off the manufacturing grid")
        phase = (y1 - MACRO_TOP_OFFSET_UM) / MACRO_GRID_UM
        if abs(phase - round(phase)) * MACRO_GRID_UM > 0.01:
            problems.append(f"top edge {y1:.3f} not {MACRO_TOP_OFFSET_UM} um above a multiple of {MACRO_GRID_UM}")
        die = block.getDieArea()
        notch_x = um(die.xMax(), block) - NOTCH_UM[0]
        inside = (box.xMin() >= die.xMin() and box.yMin() >= die.yMin() and
                  box.xMax() <= die.xMax() and box.yMax() <= die.yMax() and
                  not (x1 > notch_x and y0 < NOTCH_UM[1]))
        if not inside:
            problems.append("outside the die")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        report.check("macro", not problems,
                     f"{name:<5} {inst.getOrient():<3} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
                     + ("" if not problems else ": " + ", ".join(problems)))
    return boxes


def check_channels(boxes, report):
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            ax0, ay0, ax1, ay1 = boxes[first]
            bx0, by0, bx1, by1 = boxes[second]
            facing_x = min(ay1, by1) > max(ay0, by0)
            facing_y = min(ax1, bx1) > max(ax0, bx0)
            if facing_x:
                gap = max(bx0 - ax1, ax0 - bx1)
            elif facing_y:
                gap = max(by0 - ay1, ay0 - by1)
            else:
                continue
            report.check("channel", gap >= CHANNEL_UM - 1e-6,
                         f"{first} to {second}: {gap:.2f} um (at least {CHANNEL_UM:.0f})")


def check_keepouts(block, boxes, report):
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x0, y0 = um(box.xMin(), block), um(box.yMin(), block)
        x1, y1 = um(box.xMax(), block), um(box.yMax(), block)
        for name, (mx0, my0, mx1, my1) in boxes.items():
            if (x1 > mx0 - HALO_UM and x0 < mx1 + HALO_UM and
                    y1 > my0 - HALO_UM and y0 < my1 + HALO_UM):
                intruders.append(f"{inst.getName()} by {name}")
    report.check("keep-out", not intruders,
                 f"{len(intruders)} cells within {HALO_UM:.0f} um of a macro"
                 + ("" if not intruders else ": " + ", ".join(intruders[:5])))


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

def pin_edge(block, box, notch):
    die = block.getDieArea()
    x0, y0 = um(box.xMin(), block), um(box.yMin(), block)
    x1, y1 = um(box.xMax(), block), um(box.yMax(), block)
    if x0 <= um(die.xMin(), block) + 1e-6:
        return "west"
    if y1 >= um(die.yMax(), block) - 1e-6:
        return "north"
    if abs(x1 - notch[0]) < 1e-6 and y1 <= notch[1] + 1e-6:
        return "notch_east"
    if abs(y0 - notch[1]) < 1e-6 and x0 >= notch[0] - 1e-6:
        return "notch_south"
    if x1 >= um(die.xMax(), block) - 1e-6:
        return "east"
    if y0 <= um(die.yMin(), block) + 1e-6:
        return "south"
    return "inside"


def check_pins(block, notch, report):
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        planned = next((edge for prefixes, edge in PIN_EDGES if name.startswith(prefixes)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                counted += 1
                layer = box.getTechLayer().getName()
                edge = pin_edge(block, box, notch)
                if edge != planned or layer not in PIN_LAYERS:
                    wrong.append(f"{name} on {edge} {layer} (planned {planned})")
        if not bterm.getBPins():
            wrong.append(f"{name} has no pin")
    report.check("pins", not wrong and counted > 0,
                 f"{counted} signal pins checked" + ("" if not wrong else ": " + "; ".join(wrong[:6])))


def check_layers(block, report):
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if layer not in SIGNAL_LAYERS:
                high.append(f"{net.getName()} on {layer}")
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    report.check("layers", not high,
                 f"signals on met1 to met4 ({routed} routed nets)" + ("" if not high else ": " + ", ".join(high[:5])))


# The layers of a net's wire segments and of the top of its vias
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in segments:
            layers.add(decoder.getLayer().getName())


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def clock_source(iterm, block, seen=None):
    """The clock port that reaches a flop's clock pin, through buffers and gates."""
    seen = seen or set()
    net = iterm.getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        clock_in = next((it for it in inst.getITerms()
                         if it.isInputSignal() and it.getMTerm().getName() in ("A", "CLK")), None)
        if clock_in is None:
            return None
        net = clock_in.getNet()
    return None


def check_scan(block, report):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
    if not flops:
        report.check("scan", False, "no scan flops: the chains are not stitched")
        return
    def followers(net, depth=64):
        """Scan flops whose SCD a net reaches, directly or through buffers."""
        found = []
        if net is None or depth == 0:
            return found
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sky130_fd_sc_hd__sdf") and load.getMTerm().getName() == "SCD":
                found.append(inst)
            elif master.startswith(BUFFERS):
                output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
                if output is not None:
                    found += followers(output.getNet(), depth - 1)
        return found

    problems = []
    lengths = []
    on_chains = 0
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        out = block.findBTerm(f"scan_out[{chain}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        clocks = set()
        visited = set()
        while net is not None:
            nexts = followers(net)
            if not nexts:
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain}: {len(nexts)} flops follow {net.getName()}")
                break
            last = nexts[0]
            if last.getName() in visited:
                problems.append(f"chain {chain}: loop at {last.getName()}")
                break
            visited.add(last.getName())
            length += 1
            clocks.add(clock_source(last.findITerm("CLK"), block))
            q = last.findITerm("Q")
            net = q.getNet() if q else None
        on_chains += length
        lengths.append(length)
        if length == 0:
            problems.append(f"chain {chain}: empty")
            continue
        if clocks != {CHAIN_CLOCKS[chain]}:
            problems.append(f"chain {chain}: clocks {sorted(c or '?' for c in clocks)}")
        if "meta" in last.getName():
            problems.append(f"chain {chain}: ends on synchronizer stage {last.getName()}")
        if out is None or out.getNet() is None or not reaches_port(net, out):
            problems.append(f"chain {chain}: last flop does not reach scan_out[{chain}]")
        for name in visited:
            if "region_q" in name:
                problems.append(f"chain {chain}: holds region register {name}")
    report.check("scan", not problems and on_chains == len(flops),
                 f"{SCAN_CHAINS} chains, lengths {lengths}, {on_chains} of {len(flops)} scan flops"
                 + ("" if not problems else ": " + "; ".join(problems[:6])))


def reaches_port(net, port, depth=64):
    """Whether a net reaches a port directly or through buffers."""
    if net is None or depth == 0:
        return False
    if any(bterm.getName() == port.getName() for bterm in net.getBTerms()):
        return True
    for load in net.getITerms():
        master = load.getInst().getMaster().getName()
        if not load.isInputSignal() or not master.startswith(BUFFERS):
            continue
        output = next((it for it in load.getInst().getITerms() if it.isOutputSignal()), None)
        if output is not None and reaches_port(output.getNet(), port, depth - 1):
            return True
    return False


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--scan", action="store_true", help="the chains are stitched: check them")
    args = parser.parse_args()

    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL  input          {path} does not exist")
            print("FLOORPLAN FAIL (1 checks)")
            sys.exit(1)

    db = odb.dbDatabase.create()
    if args.layout.endswith(".def"):
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.layout)
    else:
        odb.read_db(db, args.layout)
    block = db.getChip().getBlock()

    report = Report()
    points, notch = check_outline(block, report)
    check_utilization(block, points, report)
    boxes = check_macros(block, report)
    check_channels(boxes, report)
    check_keepouts(block, boxes, report)
    check_pins(block, notch, report)
    check_layers(block, report)
    if args.scan:
        check_scan(block, report)

    print("FLOORPLAN PASS" if not report.failed else f"FLOORPLAN FAIL ({report.failed} checks)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
