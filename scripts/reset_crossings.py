# -----------------------------------------------------------------------------
# reset_crossings.py    reset-domain crossings of the RTL
# -----------------------------------------------------------------------------
"""List registers loaded from a same-clock register that a reset they survive clears.

Run from the repository root:  python3 scripts/reset_crossings.py --out DIR [--rtl-dir rtl]
Ends with RESET CROSSINGS n and RESET CROSSINGS PASS or RESET CROSSINGS FAIL (exit 1).
"""

import argparse
import collections
import fnmatch
import json
import pathlib
import subprocess
import sys

TOP = "pvce"
MODELS = "tb/pvce_sim_models.sv"
BLACK_BOXES = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
               "sky130_fd_sc_hd__sdlclkp_4"]
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
CLOCKS = ["core_clk", "host_clk", "media_clk", "apb_clk"]
RESETS = ["core_rst_n", "host_rst_n", "media_rst_n", "apb_rst_n"]
SYNCHRONIZERS = ("pvce_sync", "pvce_reset_sync")
TIME_LIMIT_S = 120

# Scan inputs are held at their functional values, so the scan bypass of each
# reset synchronizer drops out of the reset trace instead of adding the pin.
FUNCTIONAL = {"scan_mode": 0, "scan_en": 0}

# destination pattern, source pattern, reset pin, reason
ALLOWED = [
    ("u_host_link.u_request.g_word[[]*[]].g_commit.committed",
     "u_host_link.u_request.wr_ready", "host_rst_n",
     "the host reset only withdraws wr_ready, and the line count bit and the eighth word take "
     "one pulse of one clock gate, so a reset at that edge writes both or neither"),
    ("u_host_link.u_request.wr_beat", "u_host_link.u_request.*", "host_rst_n",
     "the beat position can take a wrong value at the edge where the host reset falls, and is "
     "cleared at every edge until host_up rises, while wr_ready holds every write off"),
    ("u_host_link.u_request.dropping", "u_host_link.u_request.*", "host_rst_n",
     "as wr_beat, of which it is a part"),
    ("u_host_link.u_response.rd_*", "u_host_link.*", "host_rst_n",
     "a pop cut by the host reset moves rd_gray by one bit or not at all, and the flush, "
     "sampled through u_flush_sync, rewrites both pointer copies before rsp_open rises"),
    ("u_regs.u_bridge.cmd_valid", "u_regs.u_bridge.*", "apb_rst_n",
     "cmd_valid alone samples start, so an access cut by the APB reset is done whole or not at all"),
    ("u_regs.u_bridge.armed", "u_regs.u_bridge.u_req_sync.q", "apb_rst_n",
     "armed only records that the request was seen low, and either value it takes is true"),
    ("u_regs.u_bridge.ack", "u_regs.*", "core_rst_n",
     "one-bit acknowledge: an access in flight at a core reset may complete either way, and armed "
     "at 0 after the reset keeps a stale request from being served"),
    ("u_media_link.u_sequencer.core_hold", "u_media_link.u_link_reset.held", "core_rst_n",
     "core_hold is the one-stage sampler of the link reset, with a media_clk cycle to resolve, and "
     "every decision reads it rather than the reset"),
]

# asynchronous reset ports of each register kind
REGISTERS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
LOAD_PORTS = ("D", "EN", "SRST")
STORAGE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd",
           "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$fsm"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
REDUCING = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool"}
PASS_THROUGH = {"$not", "$pos", "$buf", "$mux", "$bwmux"}
IGNORED = {"$scopeinfo"}


class TraceError(Exception):
    pass


def fail(message):
    print(f"RESET CROSSINGS FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {TIME_LIMIT_S} s")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def signed(cell, port):
    return int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2) != 0


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        self.errors = []
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, 0)
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        self.errors.append(f"bit {bit} has two drivers "
                                           f"({self.driver[bit][0]}, {name})")
                    self.driver[bit] = (name, port, index)
        self.values = {}
        self.dependencies = {}

    def input_bit(self, cell, port, index):
        bits = cell["connections"].get(port, [])
        if index < len(bits):
            return bits[index]
        if bits and signed(cell, port):
            return bits[-1]
        return "0"

    # constant value of a bit in functional mode, None when it is not fixed
    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.values:
            return self.values[bit]
        self.values[bit] = None
        source = self.driver.get(bit)
        result = None
        if source is not None and source[0] == "port":
            result = FUNCTIONAL.get(source[1])
        elif source is not None:
            result = self.evaluate(self.cells[source[0]], source[2])
        self.values[bit] = result
        return result

    def evaluate(self, cell, index):
        kind = cell["type"]
        a = self.value(self.input_bit(cell, "A", index))
        b = self.value(self.input_bit(cell, "B", index))
        if kind in ("$pos", "$buf"):
            return a
        if kind == "$not":
            return None if a is None else 1 - a
        if kind == "$and" and 0 in (a, b) or kind == "$or" and 1 in (a, b):
            return 1 if kind == "$or" else 0
        if kind in ("$and", "$or", "$xor", "$xnor"):
            if a is None or b is None:
                return None
            return {"$and": a & b, "$or": a | b, "$xor": a ^ b, "$xnor": 1 - (a ^ b)}[kind]
        if kind in ("$mux", "$bwmux"):
            select = self.value(self.input_bit(cell, "S", 0 if kind == "$mux" else index))
            if select is not None:
                return b if select else a
            return a if a == b else None
        if kind in REDUCING:
            return 0 if index > 0 else self.reduce(cell)
        return None

    def reduce(self, cell):
        kind = cell["type"]
        levels = []
        for port in ("A", "B"):
            bits = [self.value(b) for b in cell["connections"].get(port, [])]
            if not bits:
                continue
            if kind == "$reduce_and":
                levels.append(0 if 0 in bits else (None if None in bits else 1))
            else:
                levels.append(1 if 1 in bits else (None if None in bits else 0))
        if kind == "$logic_not":
            return None if levels[0] is None else 1 - levels[0]
        if kind == "$logic_and":
            return 0 if 0 in levels else (None if None in levels else 1)
        if kind == "$logic_or":
            return 1 if 1 in levels else (None if None in levels else 0)
        return levels[0]

    # input bits that a combinational output bit depends on
    def inputs(self, bit):
        if bit in self.dependencies:
            return self.dependencies[bit]
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if self.value(bit) is not None:
            result = []
        elif kind in BITWISE:
            result = [self.input_bit(cell, p, index) for p in ("A", "B")
                      if p in cell["connections"]]
        elif kind in ("$mux", "$bwmux"):
            select = self.input_bit(cell, "S", 0 if kind == "$mux" else index)
            level = self.value(select)
            if level is None:
                result = [cell["connections"]["A"][index], cell["connections"]["B"][index], select]
            else:
                result = [cell["connections"]["B" if level else "A"][index]]
        elif kind == "$pmux":
            size = len(cell["connections"]["Y"])
            selects = cell["connections"]["S"]
            levels = [self.value(s) for s in selects]
            result = [cell["connections"]["A"][index]]
            for case, select in enumerate(selects):
                if levels[case] != 0:
                    result.append(cell["connections"]["B"][case * size + index])
                    result.append(select)
        elif kind == "$bmux":
            size = len(cell["connections"]["Y"])
            data = cell["connections"]["A"]
            result = data[index::size] + cell["connections"]["S"]
        else:
            result = [b for p, d in cell["port_directions"].items() if d == "input"
                      for b in cell["connections"][p]]
        result = [b for b in result if isinstance(b, int)]
        self.dependencies[bit] = result
        return result


# -----------------------------------------------------------------------------
# Registers, clocks and resets
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.net = netlist
        self.scopes = {}
        self.registers = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                attributes = cell.get("attributes", {})
                path = ".".join(attributes.get("hdlname", name).split())
                self.scopes[path] = attributes.get("module", "").split("$")[0]
            elif kind in REGISTERS:
                self.registers[name] = {"cell": cell}
            elif kind in STORAGE:
                netlist.errors.append(f"{name}: {kind} is storage this check does not trace")
        self.scopes[""] = TOP
        self.reset_memo = {}
        self.reset_busy = set()
        self.clock_memo = {}
        for name, register in self.registers.items():
            register["name"] = self.register_name(name, register["cell"])

    def register_name(self, name, cell):
        path = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "").lstrip(".")
        bits = cell["connections"]["Q"]
        net = self.net.netnames.get(path)
        if net is None:
            for candidate, entry in sorted(self.net.netnames.items()):
                if not entry.get("hide_name") and set(bits) <= set(entry["bits"]):
                    path, net = candidate, entry
                    break
        if net is None:
            return name
        if net["bits"] == bits:
            return path
        offset = net.get("offset", 0)
        indices = sorted(net["bits"].index(b) + offset for b in bits if b in net["bits"])
        if indices == list(range(indices[0], indices[-1] + 1)):
            if len(indices) == 1:
                return f"{path}[{indices[0]}]"
            return f"{path}[{indices[-1]}:{indices[0]}]"
        return f"{path}[{','.join(map(str, indices))}]"

    def module_of(self, path):
        parts = path.split(".")
        for length in range(len(parts) - 1, -1, -1):
            scope = ".".join(parts[:length])
            if scope in self.scopes:
                return self.scopes[scope]
        return TOP

    def leaf_in(self, register, leaf, modules):
        path = register["name"]
        scope, _, last = path.rpartition(".")
        return last == leaf and self.scopes.get(scope) in modules

    # reset pins that can clear a register, and whether it has an asynchronous reset
    def register_resets(self, name):
        if name in self.reset_memo:
            return self.reset_memo[name]
        if name in self.reset_busy:
            raise TraceError(f"reset loop through {self.registers[name]['name']}")
        cell = self.registers[name]["cell"]
        ports = REGISTERS[cell["type"]]
        if any(isinstance(b, int) for b in cell["connections"].get("AD", [])):
            raise TraceError(f"{self.registers[name]['name']} loads data asynchronously")
        pins = frozenset()
        self.reset_busy.add(name)
        try:
            for port in ports:
                for bit in cell["connections"][port]:
                    pins |= self.reset_pins(bit)
        finally:
            self.reset_busy.discard(name)
        self.reset_memo[name] = (bool(ports), pins)
        return self.reset_memo[name]

    def reset_pins(self, bit):
        net = self.net
        if net.value(bit) is not None:
            return frozenset()
        source = net.driver.get(bit)
        if source is None:
            raise TraceError(f"reset bit {bit} has no driver")
        if source[0] == "port":
            if source[1] in RESETS:
                return frozenset([source[1]])
            raise TraceError(f"reset reaches input {source[1]}")
        # A register that drives a reset (a reset synchronizer, say) asserts it
        # when its own reset asserts, so it passes on its own pins.
        if source[0] in self.registers:
            has_reset, pins = self.register_resets(source[0])
            if not has_reset:
                raise TraceError(f"reset comes from {self.registers[source[0]]['name']}, "
                                 f"which has no asynchronous reset")
            return pins
        kind = net.cells[source[0]]["type"]
        if not kind.startswith("$"):
            raise TraceError(f"reset comes from {kind} {source[0]}")
        pins = frozenset()
        for upstream in net.inputs(bit):
            pins |= self.reset_pins(upstream)
        return pins

    # primary clock of a clock bit, and the clock gates on the way
    def clock_of(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        net = self.net
        source = net.driver.get(bit)
        if source is None:
            raise TraceError(f"clock bit {bit} has no driver")
        if source[0] == "port":
            if source[1] not in CLOCKS:
                raise TraceError(f"clock reaches input {source[1]}")
            result = (source[1], ())
        else:
            cell = net.cells[source[0]]
            upstream = net.inputs(bit) if cell["type"].startswith("$") else []
            if cell["type"] == CLOCK_GATE:
                port, gates = self.clock_of(cell["connections"]["CLK"][0])
                result = (port, gates + (source[0],))
            elif cell["type"] in PASS_THROUGH and len(upstream) == 1:
                result = self.clock_of(upstream[0])
            else:
                raise TraceError(f"clock passes through {cell['type']} {source[0]}")
        self.clock_memo[bit] = result
        return result

    def sources(self, bits):
        net = self.net
        found = set()
        seen = set()
        stack = [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = net.driver.get(bit)
            if source is None or source[0] == "port" or net.value(bit) is not None:
                continue
            if source[0] in self.registers:
                found.add(source[0])
            elif net.cells[source[0]]["type"].startswith("$"):
                stack.extend(net.inputs(bit))
        return found

    def trace(self):
        for name, register in self.registers.items():
            cell = register["cell"]
            try:
                register["clock"], gates = self.clock_of(cell["connections"]["CLK"][0])
                register["has_reset"], register["resets"] = self.register_resets(name)
            except TraceError as error:
                self.net.errors.append(f"{register['name']}: {error}")
                register["clock"] = None
                continue
            loads = [b for p in LOAD_PORTS for b in cell["connections"].get(p, [])]

            # A clock gate decides whether its registers load, so the cone of
            # its enable is part of their load condition.
            enables = [b for g in gates for p in ("GATE", "SCE")
                       for b in self.net.cells[g]["connections"][p]]
            register["data"] = self.sources(loads)
            register["gate"] = self.sources(enables)


# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

def pin_list(pins):
    return " ".join(p for p in RESETS if p in pins) or "none"


def allowed_by(destination, source, reset):
    for entry in ALLOWED:
        pattern_destination, pattern_source, pin, reason = entry
        if pin == reset and fnmatch.fnmatchcase(destination, pattern_destination) \
                and fnmatch.fnmatchcase(source, pattern_source):
            return reason
    return None


def find_crossings(design):
    crossings = []
    excluded = []
    # Registers without an asynchronous reset are not destinations, because a
    # control register with one tracks whether they hold valid data.
    for name, register in design.registers.items():
        if register.get("clock") is None or not register["resets"]:
            continue
        first_stage = design.leaf_in(register, "meta", SYNCHRONIZERS)
        for source_name in sorted(register["data"] | register["gate"]):
            source = design.registers[source_name]
            if source.get("clock") != register["clock"]:
                continue
            for pin in RESETS:
                if pin not in source["resets"] or pin in register["resets"]:
                    continue
                path = "data" if source_name in register["data"] else "gate"
                entry = (pin, source_name, name, path)
                (excluded if first_stage else crossings).append(entry)
    return crossings, excluded


def listing(design, crossings, excluded, rtl_dir):
    registers = design.registers
    lines = [f"Reset crossings of {TOP} ({rtl_dir}), functional mode "
             + ", ".join(f"{k} = {v}" for k, v in FUNCTIONAL.items()), ""]

    # registers by clock and reset pins
    table = collections.Counter()
    for register in registers.values():
        if register.get("clock"):
            table[(register["clock"], pin_list(register["resets"]))] += 1
    lines.append(f"{'clock':<12}{'reset pins':<36}{'registers':>9}")
    for (clock, pins), count in sorted(table.items()):
        lines.append(f"{clock:<12}{pins:<36}{count:>9}")
    lines.append("")

    # synchronizer first stages
    stages = {name for _, _, name, _ in excluded}
    first = sum(1 for r in registers.values() if design.leaf_in(r, "meta", SYNCHRONIZERS))
    lines.append(f"Synchronizer first stages  {first}, excluded with a crossing  {len(stages)}")
    for pin, source, name, path in sorted(excluded, key=lambda e: (registers[e[2]]["name"], e[0])):
        lines.append(f"    {registers[name]['name']:<56} {pin:<12} "
                     f"from {registers[source]['name']}")
    lines.append("")

    # crossings grouped by reset and source
    lines.append("Crossings")
    groups = collections.defaultdict(list)
    for pin, source, name, path in crossings:
        groups[(pin, source)].append((name, path))
    for (pin, source_name), members in sorted(groups.items(),
                                              key=lambda g: (g[0][0], registers[g[0][1]]["name"])):
        source = registers[source_name]
        note = ""
        if design.leaf_in(source, "held", ("pvce_reset_sync",)):
            note = "  reset synchronizer output used as data"
        lines.append(f"reset {pin}  source {source['name']}  ({source['clock']}, "
                     f"{pin_list(source['resets'])}){note}")
        for name, path in sorted(members, key=lambda m: registers[m[0]]["name"]):
            destination = registers[name]
            reason = allowed_by(destination["name"], source["name"], pin)
            state = f"allowed: {reason}" if reason else "not allowed"
            lines.append(f"    {destination['name']:<60} {pin_list(destination['resets']):<24}"
                         f"{path:<6}{state}")
    if not crossings:
        lines.append("    none")
    lines.append("")

    # destinations by reset and by module
    by_pin = collections.defaultdict(set)
    by_module = collections.defaultdict(set)
    for pin, _, name, _ in crossings:
        by_pin[pin].add(name)
        by_module[design.module_of(registers[name]["name"])].add(name)
    lines.append(f"{'reset':<16}{'destinations':>12}")
    for pin in RESETS:
        if by_pin[pin]:
            lines.append(f"{pin:<16}{len(by_pin[pin]):>12}")
    lines.append("")
    lines.append(f"{'module':<24}{'destinations':>12}")
    for module, names in sorted(by_module.items()):
        lines.append(f"{module:<24}{len(names):>12}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the listing and the netlist")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL sources")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = sorted(pathlib.Path(args.rtl_dir).glob("*.sv"))
    if not files:
        fail(f"no RTL in {args.rtl_dir}")
    if not pathlib.Path(MODELS).is_file():
        fail(f"{MODELS} is missing")

    # elaboration
    netlist_file = out / "pvce_rdc.json"
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = (f"read_slang --keep-hierarchy --no-implicit-memories --top {TOP} {boxes} "
              f"{MODELS} {' '.join(str(f) for f in files)}; "
              f"hierarchy -check -top {TOP}; proc; flatten; opt_clean; "
              f"write_json {netlist_file}")
    run(["yosys", "-q", "-p", script], out / "yosys.log")
    try:
        module = json.loads(netlist_file.read_text())["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {netlist_file}: {error}")

    # trace and compare
    sys.setrecursionlimit(100000)
    netlist = Netlist(module)
    design = Design(netlist)
    design.trace()
    crossings, excluded = find_crossings(design)
    lines = listing(design, crossings, excluded, args.rtl_dir)

    if netlist.errors:
        lines.append("Untraced")
        lines.extend(f"    {error}" for error in netlist.errors)
        lines.append("")
    destinations = {name for _, _, name, _ in crossings}
    unallowed = [c for c in crossings if not allowed_by(design.registers[c[2]]["name"],
                                                         design.registers[c[1]]["name"], c[0])]
    passed = not netlist.errors and not unallowed
    lines.append(f"allow entries  {len(ALLOWED)}, crossings not allowed  {len(unallowed)}")
    lines.append(f"RESET CROSSINGS {len(destinations)}")
    lines.append(f"RESET CROSSINGS {'PASS' if passed else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    (out / "reset_crossings.txt").write_text(text)
    print(text, end="")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
