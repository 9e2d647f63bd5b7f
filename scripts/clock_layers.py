# ------------------------------------------------------------------------------
# clock_layers.py    routed layers of the clock branch nets
# ------------------------------------------------------------------------------

# Run with 'openroad -python'. A branch net is a clock net whose sinks are all
# clock buffers or clock gates (diodes aside), so every net above the leaves.
# Each must run on met3 and met4, with met1 and met2 only where its pins are
# reached.

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--access", type=float, default=10.0,
                    help="reach of a pin's access wiring around its box, um")
parser.add_argument("--lower", default="met1,met2", help="layers kept to pin access")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lower = set(arguments.lower.split(","))
reach = round(arguments.access * dbu)


def fail(message):
    print(f"CLOCK LAYERS FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Branch nets
# ------------------------------------------------------------------------------

def is_branch(net):
    if net.getSigType() != "CLOCK":
        return False
    sinks = 0
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        master = iterm.getInst().getMaster().getName()
        if "diode" in master:
            continue
        if any(kind in master for kind in ("clkbuf", "clkdlybuf", "clkinv", "dlclkp")):
            sinks += 1
        else:
            return False
    return sinks > 0


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    return boxes


# Length of the segment from a to b that lies outside every box, by steps of
# a quarter micron
def outside_length(a, b, boxes):
    length = abs(b[0] - a[0]) + abs(b[1] - a[1])
    if length == 0:
        return 0
    step = max(1, dbu // 4)
    outside = 0
    for offset in range(0, length, step):
        x = a[0] + (b[0] - a[0]) * offset // length
        y = a[1] + (b[1] - a[1]) * offset // length
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            outside += min(step, length - offset)
    return outside


# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

point_codes = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
path_codes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
via_codes = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)

totals = {}
misses = []
unrouted = []
count = 0
for net in block.getNets():
    if not is_branch(net):
        continue
    count += 1
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    boxes = pin_boxes(net)
    lengths = {}
    beyond = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in path_codes:
            layer = decoder.getLayer().getName()
            last = None
        elif code in via_codes:
            layer = decoder.getLayer().getName()
        elif code in point_codes:
            point = decoder.getPoint()[:2]
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0) + length
                if layer in lower:
                    beyond += outside_length(last, point, boxes)
            last = point
    for name, length in lengths.items():
        totals[name] = totals.get(name, 0) + length
    if beyond > 0:
        misses.append((beyond / dbu, net.getName(), {k: round(v / dbu) for k, v in lengths.items()}))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if count == 0:
    fail("no clock branch nets in " + arguments.odb)
print(f"{count} clock branch nets, wire per layer (um):")
for name in sorted(totals):
    print(f"  {name:5s} {totals[name] / dbu:10.0f}")
if unrouted:
    fail(f"{len(unrouted)} branch nets without wire, first {unrouted[0]}")
if misses:
    misses.sort(reverse=True)
    print(f"{len(misses)} branch nets with {'/'.join(sorted(lower))} wire beyond "
          f"{arguments.access:g} um of their pins, {sum(m[0] for m in misses):.0f} um in all:")
    for beyond, name, lengths in misses[:10]:
        print(f"  {beyond:8.1f} um  {name}  {lengths}")
    fail(f"{len(misses)} branch nets leave met3 and met4")
print("CLOCK LAYERS PASS")
