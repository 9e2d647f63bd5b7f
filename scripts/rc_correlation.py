# ------------------------------------------------------------------------------
# rc_correlation.py    per-layer wire RC against extraction
# ------------------------------------------------------------------------------

# Run with 'openroad -python'. The SPEF totals hold ground and coupling
# capacitance and no pin capacitance (PIN_CAP NONE), so they compare with
# the wire estimate as they stand.

import argparse
import re
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
parser.add_argument("--minimum", type=float, default=20.0, help="shortest net compared, um")
parser.add_argument("--dominant", type=float, default=0.8, help="share of one layer in a dominated net")
arguments = parser.parse_args()

layers = ["met1", "met2", "met3", "met4"]
cuts = ["mcon", "via", "via2", "via3"]
cut_below = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}

# flow/common.tcl, in pF/um and ohm/um, vias in ohm
flow_cap = {"met1": 1.72375e-04, "met2": 1.36233e-04, "met3": 2.14962e-04, "met4": 1.48128e-04}
flow_res = {"met1": 8.929e-01, "met2": 8.929e-01, "met3": 1.567e-01, "met4": 1.567e-01}
flow_via = {"mcon": 9.249146, "via": 4.5, "via2": 3.368786, "via3": 0.376635, "via4": 0.0058}

# ------------------------------------------------------------------------------
# Routed wire per net
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

point_codes = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
path_codes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)


def decode(wire):
    lengths = dict.fromkeys(layers + ["met5"], 0.0)
    vias = dict.fromkeys(cuts + ["via4"], 0)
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
        elif code == odb.dbWireDecoder.TECH_VIA:
            vias[cut_below[decoder.getTechVia().getBottomLayer().getName()]] += 1
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.VIA:
            vias[cut_below[decoder.getVia().getBottomLayer().getName()]] += 1
            layer = decoder.getLayer().getName()
        elif code in point_codes:
            point = decoder.getPoint()[:2]
            if last is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
    return lengths, vias


def plain(name):
    return name.replace("\\", "")


nets = {}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    lengths, vias = decode(net.getWire())
    nets[plain(net.getName())] = (net.getSigType(), lengths, vias)
print(f"{arguments.odb}: {len(nets)} routed signal and clock nets")

# ------------------------------------------------------------------------------
# Extracted totals per net
# ------------------------------------------------------------------------------

def read_spef(path):
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                totals[net] = [float(total), 0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif net is not None and section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[net][1] += float(fields[2])
                elif len(fields) == 4:
                    totals[net][2] += float(fields[3])
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][3] += float(fields[3])
    return totals


# ------------------------------------------------------------------------------
# Fits
# ------------------------------------------------------------------------------

def percentiles(values):
    return " ".join(f"{value:6.3f}" for value in numpy.percentile(values, [5, 25, 50, 75, 95]))


def non_negative_fit(matrix, target):
    # Least squares with any negative term dropped and the rest refitted
    active = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        solution[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
        negative = [index for index in active if solution[index] < 0]
        if not negative:
            return solution
        active.remove(min(negative, key=lambda index: solution[index]))


rows = {}
for label, path in arguments.spef:
    totals = read_spef(path)
    names = [name for name, (_, lengths, _) in nets.items()
             if name in totals and sum(lengths.values()) >= arguments.minimum and lengths["met5"] == 0]
    missing = sum(1 for name in nets if name not in totals)
    length = numpy.array([[nets[name][1][layer] for layer in layers] for name in names])
    count = numpy.array([[nets[name][2][cut] for cut in cuts] for name in names], dtype=float)
    kind = numpy.array([nets[name][0] for name in names])
    capacitance = numpy.array([totals[name][0] for name in names])
    coupling = numpy.array([totals[name][2] for name in names])
    resistance = numpy.array([totals[name][3] for name in names])
    total_length = length.sum(axis=1)

    print(f"\n{label}: {path}")
    print(f"  {len(names)} nets of {arguments.minimum:g} um or more compared, {missing} routed nets not in the SPEF")
    print(f"  coupling share of total capacitance {coupling.sum() / capacitance.sum():.3f}")

    fit_cap = non_negative_fit(length, capacitance)
    fit_res = non_negative_fit(numpy.hstack([length, count]), resistance)
    print(f"  {'layer':6s} {'flow C':>10s} {'fit C':>10s} {'ratio':>6s} {'dom C':>10s} {'spread':>15s} "
          f"{'nets':>6s} {'flow R':>8s} {'fit R':>8s} {'ratio':>6s} {'dom R':>8s} {'spread':>13s}")
    for index, layer in enumerate(layers):
        share = length[:, index] / total_length
        dominated = share >= arguments.dominant
        per_cap = capacitance[dominated] / total_length[dominated]
        # Vias are taken out at their fitted values before the per-length figure
        via_res = count[dominated] @ fit_res[len(layers):]
        per_res = (resistance[dominated] - via_res) / total_length[dominated]
        cap_low, cap_mid, cap_high = numpy.percentile(per_cap, [10, 50, 90]) if dominated.any() else (0, 0, 0)
        res_low, res_mid, res_high = numpy.percentile(per_res, [10, 50, 90]) if dominated.any() else (0, 0, 0)
        print(f"  {layer:6s} {flow_cap[layer]:10.3e} {fit_cap[index]:10.3e} {fit_cap[index] / flow_cap[layer]:6.3f} "
              f"{cap_mid:10.3e} {cap_low:7.2e}-{cap_high:7.2e} {dominated.sum():6d} "
              f"{flow_res[layer]:8.4f} {fit_res[index]:8.4f} {fit_res[index] / flow_res[layer]:6.3f} "
              f"{res_mid:8.4f} {res_low:6.3f}-{res_high:6.3f}")
        rows.setdefault(layer, {})[label] = (fit_cap[index], cap_low, cap_high, fit_res[index])
    for index, cut in enumerate(cuts):
        print(f"  {cut:6s} via flow {flow_via[cut]:7.3f} ohm  fit {fit_res[len(layers) + index]:7.3f} ohm  "
              f"{int(count[:, index].sum())} cuts")

    predicted_cap = length @ numpy.array([flow_cap[layer] for layer in layers])
    predicted_res = length @ numpy.array([flow_res[layer] for layer in layers]) \
        + count @ numpy.array([flow_via[cut] for cut in cuts])
    fitted_cap = length @ fit_cap
    fitted_res = numpy.hstack([length, count]) @ fit_res
    print("  net error, estimate over extraction      p5     p25    p50    p75    p95")
    print(f"    C flow per layer                   {percentiles(predicted_cap / capacitance)}")
    print(f"    C fitted per layer                 {percentiles(fitted_cap / capacitance)}")
    print(f"    R flow per layer and via           {percentiles(predicted_res / resistance)}")
    print(f"    R fitted per layer and via         {percentiles(fitted_res / resistance)}")
    print(f"  sum over nets: C flow/extracted {predicted_cap.sum() / capacitance.sum():.3f}, "
          f"R flow/extracted {predicted_res.sum() / resistance.sum():.3f}")

    # set_wire_rc averages its layers' values and applies them to every net
    for group, pair in (("SIGNAL", ("met2", "met3")), ("CLOCK", ("met3", "met4"))):
        chosen = kind == group
        if not chosen.any():
            continue
        wire_cap = sum(flow_cap[layer] for layer in pair) / 2
        wire_res = sum(flow_res[layer] for layer in pair) / 2
        per_cap = capacitance[chosen].sum() / total_length[chosen].sum()
        per_res = resistance[chosen].sum() / total_length[chosen].sum()
        print(f"  set_wire_rc {group.lower():6s} {'/'.join(pair)}: C {wire_cap:.3e} against {per_cap:.3e} pF/um "
              f"({wire_cap / per_cap:.3f}), R {wire_res:.4f} against {per_res:.4f} ohm/um "
              f"({wire_res / per_res:.3f}) over {chosen.sum()} nets; net C ratio {percentiles(wire_cap * total_length[chosen] / capacitance[chosen])}")

if len(arguments.spef) == 2:
    first, second = (label for label, _ in arguments.spef)
    print(f"\nfitted C {second} over {first}: "
          + ", ".join(f"{layer} {rows[layer][second][0] / rows[layer][first][0]:.3f}" for layer in layers))
sys.exit(0)
