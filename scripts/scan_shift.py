#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py    scan chain trace and shift simulation
# ------------------------------------------------------------------------------
"""Trace the scan chains of a pvce gate netlist and flush a pattern through them.

Run as:  python3 scripts/scan_shift.py --netlist build/pvce/final.v --out build/pvce/checks/scan
Ends with SCAN PASS and the chain lengths, or SCAN FAIL (exit 1).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAIN_CLOCKS = ["core_clk"] * 5 + ["host_clk", "media_clk", "apb_clk"]
CLOCK_PORTS = ("core_clk", "host_clk", "media_clk", "apb_clk")
RESET_PORTS = ("core_rst_n", "host_rst_n", "media_rst_n", "apb_rst_n")
SCAN_PERIOD_NS = 40
FLUSH_MARGIN = 256          # cycles shifted beyond the longest chain
SIM_TIMEOUT_S = 1800

PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w+_\d+$")
STORAGE = re.compile(r"sky130_fd_sc_hd__(e?df|dlx|dlr)\w*_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
FIRST_STAGE = re.compile(r"(?<![A-Za-z0-9_])(sync_)?meta(?![A-Za-z0-9_])")


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, what, text):
        self.failures += 1
        self.say(f"FAIL  {what:<10} {text}")

    def note(self, what, text):
        self.say(f"      {what:<10} {text}")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def output_pins(paths):
    """Output pin names of every module in the given Verilog models."""
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*module\s+(\w+)", line)
                if start:
                    module = start.group(1)
                    outputs.setdefault(module, set())
                    continue
                if module is None:
                    continue
                declared = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if declared:
                    outputs[module].update(name.strip() for name in declared.group(1).split(",") if name.strip())
                elif re.match(r"\s*endmodule", line):
                    module = None
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE | re.DOTALL)


class Instance:
    def __init__(self, name, cell, offset):
        self.name = name
        self.cell = cell
        self.offset = offset
        self.pins = {}
        self.spans = {}

    @property
    def label(self):
        return self.name[1:] if self.name.startswith("\\") else self.name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    def tokenize(self):
        tokens = []
        position = 0
        end = len(self.text)
        while position < end:
            match = TOKEN.match(self.text, position)
            if match is None:
                raise NetlistError(f"line {self.line_of(position)}: cannot read '{self.text[position:position + 40].splitlines()[0]}'")
            if match.lastgroup != "space":
                tokens.append((match.group(), match.start(), match.end()))
            position = match.end()
        tokens.append(("", end, end))
        return tokens

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self):
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            raise NetlistError(f"line {self.line_of(token[1])}: expected '{expected}', found '{token[0]}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token[0].startswith("\\") or re.match(r"[A-Za-z_]", token[0])):
            raise NetlistError(f"line {self.line_of(token[1])}: expected a name, found '{token[0]}'")
        if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", token[0]):
            return token[0][1:]
        return token[0]

    def integer(self):
        token = self.take()
        if not token[0].isdigit():
            raise NetlistError(f"line {self.line_of(token[1])}: expected a number, found '{token[0]}'")
        return int(token[0])

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def parse(self):
        while self.peek() != "":
            keyword = self.peek()
            start = self.tokens[self.position][1]
            if keyword == "module":
                self.take()
                if self.module is not None:
                    raise NetlistError(f"line {self.line_of(start)}: more than one module")
                self.module = self.identifier()
                self.take("(")
                while self.peek() != ")":
                    self.identifier()
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
            elif keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                while True:
                    name = self.identifier()
                    if bits is not None:
                        self.widths[name] = bits
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"line {self.line_of(start)}: assign of unequal widths")
                self.assigns.extend(zip(target, source))
            elif keyword == "endmodule":
                self.take()
            else:
                self.instance()

    def expression(self):
        """Bit nets of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek() != ",":
                    break
                self.take()
            self.take("}")
            return bits
        if "'" in token:
            text, offset, unused = self.take()
            width, value = text.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if any(digit in "xXzZ" for digit in digits) or base == "d" and not digits.isdigit():
                raise NetlistError(f"line {self.line_of(offset)}: constant '{text}' not supported")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self):
        offset = self.tokens[self.position][1]
        cell = self.identifier()
        name = self.identifier()
        inst = Instance(name, cell, offset)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            first = self.tokens[self.position][1]
            bits = [] if self.peek() == ")" else self.expression()
            last = self.tokens[self.position - 1][2] if bits else first
            self.take(")")
            inst.pins[pin] = bits
            inst.spans[pin] = (first, last)
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(inst)

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, outputs, report):
        self.netlist = netlist
        self.drivers = {}
        unknown = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.drivers[bit] = ("port", bit, None)
        for inst in netlist.instances:
            if inst.cell not in outputs:
                unknown.add(inst.cell)
                continue
            for pin, bits in inst.pins.items():
                if pin in outputs[inst.cell]:
                    for bit in bits:
                        if bit in self.drivers:
                            report.fail("netlist", f"net {bit} has two drivers")
                        self.drivers[bit] = ("cell", inst, pin)
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source, None)
        for cell in sorted(unknown):
            report.fail("netlist", f"cell {cell} has no simulation model")
        self.root_cache = {}

    def source(self, net):
        """Driver of a net through buffers, inverters and assigns, with its polarity."""
        inverted = False
        for unused in range(256):
            if net.startswith("1'b"):
                return ("tie", net, None), inverted
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", net, None), inverted
            kind, item, pin = driver
            if kind == "assign":
                net = item
                continue
            if kind == "cell" and (BUFFER.match(item.cell) or INVERTER.match(item.cell)):
                if INVERTER.match(item.cell):
                    inverted = not inverted
                net = (item.pins.get("A") or [""])[0]
                continue
            return driver, inverted
        return ("loop", net, None), inverted

    def clock_root(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        seen = []
        root = None
        for unused in range(256):
            if net in self.root_cache:
                root = self.root_cache[net]
                break
            seen.append(net)
            (kind, item, pin), unused_polarity = self.source(net)
            if kind == "port":
                root = item
                break
            if kind == "cell" and CLOCK_GATE.match(item.cell) and pin == "GCLK":
                net = (item.pins.get("CLK") or [""])[0]
                continue
            root = f"<{kind} {getattr(item, 'label', item)}>"
            break
        for net in seen:
            self.root_cache[net] = root
        return root


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

def trace_chains(design, report):
    """Walk each chain back from scan_out through Q and SCD to scan_in."""
    chains = []
    owner = {}
    for chain in range(len(CHAIN_CLOCKS)):
        flops = []
        inverted = False
        problem = None
        net = f"scan_out[{chain}]"
        if net not in design.netlist.port_bits("scan_out"):
            problem = "no scan_out port"
        while problem is None:
            (kind, item, pin), polarity = design.source(net)
            inverted ^= polarity
            if kind == "port":
                if item != f"scan_in[{chain}]":
                    problem = f"reaches port {item} instead of scan_in[{chain}]"
                break
            if kind != "cell" or not SCAN_FLOP.match(item.cell) or pin not in ("Q", "Q_N"):
                what = f"{item.cell} {item.label} pin {pin}" if kind == "cell" else f"{kind} {item}"
                problem = f"net {net} after {len(flops)} flops is driven by {what}"
                break
            if item.name in owner:
                problem = f"{item.label} is reached twice (also on chain {owner[item.name]})"
                break
            owner[item.name] = chain
            inverted ^= pin == "Q_N"
            flops.append(item)
            if not item.pins.get("SCD"):
                problem = f"{item.label} has no SCD connection"
                break
            net = item.pins["SCD"][0]
        flops.reverse()
        if problem:
            report.fail("chain", f"chain {chain}: {problem}")
        chains.append({"flops": flops, "inverted": inverted, "complete": problem is None})
    return chains, owner


def check_structure(design, chains, owner, report):
    netlist = design.netlist
    scan_flops = [inst for inst in netlist.instances if SCAN_FLOP.match(inst.cell)]
    storage = [inst for inst in netlist.instances if STORAGE.match(inst.cell)]
    gates = [inst for inst in netlist.instances if CLOCK_GATE.match(inst.cell)]

    # clock domains
    domains = {}
    for inst in scan_flops:
        clock_pin = inst.pins.get("CLK") or inst.pins.get("CLK_N")
        root = design.clock_root(clock_pin[0]) if clock_pin else "<unconnected>"
        domains.setdefault(root, []).append(inst)
        inst.clock = root
    for root in sorted(domains):
        if root not in CLOCK_PORTS:
            names = ", ".join(inst.label for inst in domains[root][:3])
            report.fail("clock", f"{len(domains[root])} scan flops clocked from {root} ({names})")

    for chain, entry in enumerate(chains):
        strays = [inst for inst in entry["flops"] if inst.clock != CHAIN_CLOCKS[chain]]
        if strays:
            report.fail("clock", f"chain {chain} ({CHAIN_CLOCKS[chain]}) holds {len(strays)} flops on "
                                 f"{strays[0].clock}, first {strays[0].label}")
        if entry["inverted"]:
            report.note("polarity", f"chain {chain} inverts the shifted data")

    # lengths against the flop counts
    total = sum(len(entry["flops"]) for entry in chains)
    if total != len(scan_flops):
        report.fail("count", f"chains hold {total} flops, the netlist has {len(scan_flops)} scan flops")
    for clock in CLOCK_PORTS:
        on_chains = sum(len(entry["flops"]) for chain, entry in enumerate(chains) if CHAIN_CLOCKS[chain] == clock)
        in_domain = len(domains.get(clock, []))
        if on_chains != in_domain:
            report.fail("count", f"{clock}: {in_domain} scan flops, {on_chains} on its chains")
    missing = [inst for inst in scan_flops if inst.name not in owner]
    if missing:
        names = ", ".join(inst.label for inst in missing[:3])
        report.fail("missing", f"{len(missing)} scan flops on no chain, first {names}")

    # storage off the chains
    for inst in storage:
        if "region_q" in inst.name:
            report.note("off chain", f"{inst.label} ({inst.cell[len(PREFIX):]}), region release register")
        else:
            report.fail("off chain", f"{inst.label} ({inst.cell[len(PREFIX):]}) is not a scan flop")
    for inst in scan_flops:
        if "region_q" in inst.name:
            report.fail("region", f"region release register {inst.label} is a scan flop")

    # scan enables
    enables = {}
    for inst in scan_flops + gates:
        bits = inst.pins.get("SCE")
        if not bits:
            report.fail("enable", f"{inst.label} has no SCE connection")
            continue
        (kind, item, pin), inverted = design.source(bits[0])
        if kind != "port" or item != "scan_en" or inverted:
            enables.setdefault(f"{'inverted ' if inverted else ''}{kind} {getattr(item, 'label', item)}", []).append(inst)
    for source, insts in sorted(enables.items()):
        report.fail("enable", f"{len(insts)} SCE pins fed from {source}, first {insts[0].label}")

    # synchronizer first stages
    for chain, entry in enumerate(chains):
        flops = entry["flops"]
        for index, inst in enumerate(flops):
            if not FIRST_STAGE.search(inst.label):
                continue
            if index == len(flops) - 1:
                report.fail("sync", f"chain {chain} ends on the synchronizer first stage {inst.label}")
                continue
            follower = flops[index + 1]
            (kind, item, pin), unused = design.source((follower.pins.get("D") or [""])[0])
            if item is not inst:
                report.note("sync", f"chain {chain}: first stage {inst.label} shifts into {follower.label}, "
                                    "which it does not feed")
    return scan_flops, domains, gates


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def prbs(seed, count):
    """PRBS-23 bits (x^23 + x^18 + 1) from a non-zero seed."""
    state = seed & 0x7FFFFF or 1
    bits = []
    for unused in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def write_bench(netlist, folder, cycles):
    tie = {port: "'0" for port, direction in netlist.ports.items() if direction == "input"}
    tie.update({port: "clock" for port in CLOCK_PORTS})
    tie.update({port: "1'b1" for port in RESET_PORTS + ("scan_en", "scan_mode")})
    tie["scan_in"] = "scan_in"
    missing = [port for port in CLOCK_PORTS + RESET_PORTS + ("scan_en", "scan_mode", "scan_in", "scan_out")
               if port not in netlist.ports]
    if missing:
        raise NetlistError(f"module {netlist.module} lacks ports {', '.join(missing)}")
    connections = [f"        .{port:<16}({value})" for port, value in sorted(tie.items())]
    connections.append(f"        .{'scan_out':<16}(scan_out)")
    half = SCAN_PERIOD_NS // 2
    bench = f"""// Generated by scripts/scan_shift.py, do not edit
`timescale 1ns / 1ps
module scan_bench;
    localparam int CYCLES = {cycles};

    logic       clock = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;
    logic [7:0] pattern [0:CYCLES-1];
    integer     cycle;
    integer     dump;

    {netlist.module} dut (
{(","+chr(10)).join(connections)}
    );

    // scan_in changes at the falling edge, scan_out is sampled 1 ns before the rising edge
    initial begin
        $readmemb("pattern.mem", pattern);
        dump = $fopen("shift.out", "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #{half - 1} $fwrite(dump, "%b\\n", scan_out);
            #1 clock = 1'b1;
            #{half} clock = 1'b0;
        end
        $fclose(dump);
        $display("shift done after %0d cycles", CYCLES);
        $finish;
    end
endmodule
"""
    with open(os.path.join(folder, "scan_bench.sv"), "w") as handle:
        handle.write(bench)


def write_sram_stubs(netlist, outputs, folder):
    """Macros as empty shells with quiet outputs, as shift never reads them."""
    widths = {}
    for inst in netlist.instances:
        if inst.cell.startswith(PREFIX):
            continue
        pins = widths.setdefault(inst.cell, {})
        for pin, bits in inst.pins.items():
            pins[pin] = max(pins.get(pin, 1), len(bits))
    text = ["// Generated by scripts/scan_shift.py, do not edit"]
    for cell, pins in sorted(widths.items()):
        text.append(f"module {cell} (")
        declarations = []
        for pin, width in sorted(pins.items()):
            direction = "output" if pin in outputs.get(cell, ()) else "input"
            bits = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"    {direction} wire {bits}{pin}")
        text.append(",\n".join(declarations))
        text.append(");")
        for pin in sorted(pins):
            if pin in outputs.get(cell, ()):
                text.append(f"    assign {pin} = '0;")
        text.append("endmodule\n")
    with open(os.path.join(folder, "sram_stubs.v"), "w") as handle:
        handle.write("\n".join(text))


def simulate(args, netlist_path, folder, report):
    cell_models = [os.path.join(args.cell_models, "primitives.v"), os.path.join(args.cell_models, "sky130_fd_sc_hd.v")]
    sources = ["scan_bench.sv", os.path.abspath(netlist_path), "sram_stubs.v"] + cell_models
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    steps = [["iverilog", "-g2012", *defines, "-s", "scan_bench", "-o", "scan_bench.vvp", *sources],
             ["vvp", "-n", "scan_bench.vvp"]]
    deadline = time.time() + args.timeout
    for step in steps:
        if shutil.which(step[0]) is None:
            report.fail("simulate", f"{step[0]} not found")
            return False
        log = os.path.join(folder, f"{os.path.basename(step[0])}.log")
        started = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(step, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=max(deadline - time.time(), 1))
        except subprocess.TimeoutExpired:
            report.fail("simulate", f"{step[0]} timed out after {args.timeout} s")
            return False
        report.note("simulate", f"{step[0]} {time.time() - started:.0f} s, log {log}")
        with open(log) as handle:
            text = handle.read()
        errors = [line for line in text.splitlines() if re.search(r"\berror\b|%Error", line, re.IGNORECASE)]
        if result.returncode != 0 or errors:
            report.fail("simulate", f"{step[0]} exit {result.returncode}: {(errors or text.splitlines()[-1:] or [''])[0]}")
            return False
        if step is steps[-1] and "shift done" not in text:
            report.fail("simulate", "the bench did not reach its end")
            return False
    return True


def compare(chains, patterns, folder, cycles, report):
    path = os.path.join(folder, "shift.out")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != 8 for row in rows):
        report.fail("simulate", f"{path} holds {len(rows)} samples of {cycles}")
        return {}
    arrivals = {}
    for chain, entry in enumerate(chains):
        column = [row[7 - chain] for row in rows]
        sent = ["01"[bit ^ entry["inverted"]] for bit in patterns[chain]]
        length = len(entry["flops"])
        delays = [delay for delay in range(cycles - FLUSH_MARGIN // 4 + 1)
                  if all(column[cycle] == sent[cycle - delay] for cycle in range(delay, cycles))]
        arrivals[chain] = delays
        unknown = sum(value not in "01" for value in column[length:])
        wrong = sum(column[cycle] != sent[cycle - length] for cycle in range(length, cycles))
        if unknown:
            first = next(cycle for cycle in range(length, cycles) if column[cycle] not in "01")
            report.fail("shift", f"chain {chain}: {unknown} X or Z at scan_out after the flush, first in cycle {first}")
        if delays != [length]:
            found = f"after {delays} cycles" if delays else "at no delay"
            report.fail("shift", f"chain {chain}: the pattern arrives {found}, the trace gives {length} flops, "
                                 f"{wrong} of {cycles - length} bits differ")
    return arrivals


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

def break_copy(netlist, chains, mode, chain, path):
    """Copy of the netlist with one link of a chain tied, floating, or swapped with another."""
    flops = chains[chain]["flops"]
    if len(flops) < 8:
        raise NetlistError(f"chain {chain} is too short to break")
    edits = []
    victim = flops[len(flops) // 2]
    if mode == "cut":
        edits.append((victim.spans["SCD"], "1'b0"))
        summary = f"SCD of {victim.label} (flop {len(flops) // 2} of chain {chain}) tied to 0"
    elif mode == "open":
        edits.append((victim.spans["SCD"], "\\scan_break_open "))
        summary = f"SCD of {victim.label} (flop {len(flops) // 2} of chain {chain}) left floating"
    else:
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        edits.append((first.spans["SCD"], netlist.text[slice(*second.spans["SCD"])]))
        edits.append((second.spans["SCD"], netlist.text[slice(*first.spans["SCD"])]))
        summary = (f"SCD of {first.label} and {second.label} (flops {len(flops) // 3} and "
                   f"{2 * len(flops) // 3} of chain {chain}) swapped")
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return summary


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(args, report):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    cell_files = [os.path.join(args.cell_models, name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    sram_files = sorted(os.path.join(args.sram_models, name) for name in os.listdir(args.sram_models)
                        if name.endswith(".v")) if os.path.isdir(args.sram_models) else []
    for path in [args.netlist] + cell_files:
        if not os.path.isfile(path):
            report.fail("input", f"{path} does not exist")
            return
    outputs = output_pins(cell_files + sram_files)

    netlist = Netlist(args.netlist)
    netlist_path = args.netlist
    if args.break_mode:
        design = Design(netlist, outputs, Report())
        chains, unused = trace_chains(design, Report())
        netlist_path = os.path.join(args.out, "broken.v")
        summary = break_copy(netlist, chains, args.break_mode, args.break_chain, netlist_path)
        report.note("break", f"{summary}, in {netlist_path}")
        netlist = Netlist(netlist_path)
    report.note("netlist", f"{netlist_path}: {len(netlist.instances)} instances, "
                           f"parsed in {time.time() - started:.0f} s")

    design = Design(netlist, outputs, report)
    chains, owner = trace_chains(design, report)
    scan_flops, domains, gates = check_structure(design, chains, owner, report)
    summary = ", ".join(f"{clock} {len(domains.get(clock, []))}" for clock in CLOCK_PORTS)
    report.note("flops", f"{len(scan_flops)} scan flops ({summary}), {len(gates)} clock gates")

    cycles = max(len(entry["flops"]) for entry in chains) + FLUSH_MARGIN
    patterns = [prbs(0x5A5A5 + 0x10F0F1 * chain, cycles) for chain in range(len(CHAIN_CLOCKS))]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(8))) + "\n")
    write_bench(netlist, args.out, cycles)
    write_sram_stubs(netlist, outputs, args.out)
    arrivals = {}
    if simulate(args, netlist_path, args.out, report):
        arrivals = compare(chains, patterns, args.out, cycles, report)

    report.say("")
    report.say(f"{'chain':<6} {'clock':<10} {'flops':>6} {'flushed':>8}  {'first flop':<44} last flop")
    for chain, entry in enumerate(chains):
        flops = entry["flops"]
        delays = arrivals.get(chain)
        flushed = "-" if not delays else ",".join(str(delay) for delay in delays)
        first = flops[0].label if flops else "-"
        last = flops[-1].label if flops else "-"
        report.say(f"{chain:<6} {CHAIN_CLOCKS[chain]:<10} {len(flops):>6} {flushed:>8}  {first:<44} {last}")
    report.say(f"{'total':<17} {sum(len(entry['flops']) for entry in chains):>6}")
    report.say(f"{cycles} shift cycles at {SCAN_PERIOD_NS} ns, {time.time() - started:.0f} s in all")
    return [len(entry["flops"]) for entry in chains]


def main():
    kit = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate netlist of pvce")
    parser.add_argument("--out", required=True, help="folder for the bench, logs and report")
    parser.add_argument("--cell-models", default=os.path.join(kit, "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--sram-models", default=os.path.join(kit, "sky130A/libs.ref/sky130_sram_macros/verilog"),
                        help="read for the macro pin directions only")
    parser.add_argument("--timeout", type=int, default=SIM_TIMEOUT_S, help="seconds for compile and run")
    parser.add_argument("--break", dest="break_mode", choices=("cut", "open", "swap"),
                        help="check a copy with one link tied to 0, left floating, or swapped with another")
    parser.add_argument("--break-chain", type=int, default=3)
    args = parser.parse_args()

    report = Report()
    lengths = []
    try:
        lengths = run(args, report) or []
    except NetlistError as error:
        report.fail("netlist", str(error))
    except Exception as error:
        report.fail("crash", f"{type(error).__name__}: {error}")

    if report.failures:
        report.say(f"SCAN FAIL ({report.failures} checks)")
    else:
        report.say(f"SCAN PASS  chains {' '.join(str(length) for length in lengths)}, {sum(lengths)} scan flops")
    if os.path.isdir(args.out):
        with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
