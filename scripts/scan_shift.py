#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation of the scan chains in a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACRO_MODELS = os.path.join(ROOT, "tb/models")
BENCH = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
RESULTS = "build/flow/results/asap7/orlop_iecc/base"

TOP = "orlop_iecc"
CHAINS = 16
BUILD_THREADS = 4
BUILD_SECONDS = 1200
RUN_SECONDS = 600
MATCH_BITS = 32

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER_LIKE = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

failures = []


def report(name, passed, detail):
    print("%-4s %-18s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
    if not passed:
        failures.append(name)


# ============================================================================
# Netlist
# ============================================================================
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % TOP, text, re.S)
        if not body:
            raise RuntimeError("no module %s in %s" % (TOP, path))

        self.cells, self.alias, self.skipped = {}, {}, {}
        self.header, self.declarations, self.port_bits, self.buses = "", [], {}, {}
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if statement.startswith("("):
                self.header = statement
                continue
            if word in ("input", "output", "inout", "wire"):
                self.declare(word, statement)
                continue
            if not word:
                continue
            if word == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise RuntimeError("unread assign: %s" % statement[:80])
                self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise RuntimeError("unread statement: %s" % statement[:80])
            pins, skipped = {}, []
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                if "{" in expression:
                    skipped.append(pin)
                elif expression.strip():
                    pins[pin] = net_name(expression)
            name = net_name(match.group(2))
            self.cells[name] = (match.group(1), pins)
            if skipped:
                self.skipped[name] = skipped

        self.loads, self.drivers = {}, {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def declare(self, word, statement):
        if word != "wire":
            self.declarations.append(statement)
        match = re.fullmatch(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [net_name(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                bits = ["%s[%d]" % (name, index) for index in range(low, high + 1)]
                if word == "wire":
                    self.buses[name] = statement
            else:
                bits = [name]
            if word != "wire":
                for bit in bits:
                    self.port_bits[bit] = word

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    # Scan inputs and the end port reached through buffers and inverters
    def follow(self, net, end):
        found, reached, pending, seen = [], None, [(self.find(net), 0)], set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                reached = parity
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if pin == "SI":
                    found.append((name, parity))
                elif BUFFER_LIKE.match(master) and "Y" in pins:
                    pending.append((self.find(pins["Y"]), parity ^ bool(INVERTING.match(master))))
        return found, reached


def trace_chains(netlist):
    flops = {name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")}
    chains, seen = [], set()
    for chain in range(CHAINS):
        end = netlist.find("test_so[%d]" % chain)
        net, parity, length, problem = "test_si[%d]" % chain, 0, 0, None
        while True:
            following, reached = netlist.follow(net, end)
            if not following:
                if reached is None:
                    problem = "ends after %d flops away from test_so[%d]" % (length, chain)
                else:
                    parity ^= reached
                break
            if len(following) > 1:
                problem = "forks after %d flops into %s" % (length, [name for name, _ in following[:3]])
                break
            name, step = following[0]
            if name in seen:
                problem = "meets %s again after %d flops" % (name, length)
                break
            seen.add(name)
            length += 1
            parity ^= step ^ 1
            net = netlist.cells[name][1].get("QN", "")
        chains.append((length, parity, problem))
    return flops, seen, chains


# ============================================================================
# Shift cone
# ============================================================================
# In shift every flop takes SI, so the logic behind D pins and clock gate
# enables cannot reach test_so. It is cut off and those pins are tied low, so
# a flop whose SE stays low, or a clock gate that test_se does not open, still
# breaks the pattern.
def shift_cone(netlist):
    kept, pending = set(), []
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("SDF") or master.startswith("ICG"):
            kept.add(name)
            pending += [pins[pin] for pin in ("SI", "SE", "CLK") if pin in pins]
    pending += ["test_so[%d]" % chain for chain in range(CHAINS)]

    seen = set()
    while pending:
        net = netlist.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if not driver or driver[0] in kept:
            continue
        kept.add(driver[0])
        if driver[0] in netlist.skipped:
            raise RuntimeError("the shift cone reaches %s, whose bus pins are not read" % driver[0])
        pending += [other for pin, other in netlist.cells[driver[0]][1].items() if pin not in OUTPUT_PINS]
    return kept


def write_cone(netlist, kept, path):
    lines, nets = [], set()
    for name in sorted(kept):
        master, pins = netlist.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if (master.startswith("SDF") and pin == "D") or (master.startswith("ICG") and pin == "ENA"):
                net = "1'b0"
            net = netlist.find(net)
            nets.add(net)
            connections.append(".%s(%s)" % (pin, verilog_name(net)))
        lines.append(" %s %s (%s);" % (master, verilog_name(name), ", ".join(connections)))

    for bit, direction in sorted(netlist.port_bits.items()):
        net = netlist.find(bit)
        if net != bit:
            nets.add(net)
            lines.append(" assign %s = %s;" % ((verilog_name(bit), verilog_name(net)) if direction == "output"
                                               else (verilog_name(net), verilog_name(bit))))

    wires, buses = [], set()
    for net in sorted(nets):
        base = re.sub(r"\[\d+\]$", "", net) if not net.startswith("\\") else net
        if net in netlist.port_bits or base in netlist.port_bits or re.match(r"\d+'", net):
            continue
        if base != net:
            if base not in buses:
                buses.add(base)
                wires.append(" %s;" % netlist.buses[base])
        else:
            wires.append(" wire %s;" % verilog_name(net))

    with open(path, "w") as out:
        out.write("module %s %s;\n" % (TOP, netlist.header))
        for statement in netlist.declarations:
            out.write(" %s;\n" % statement)
        out.write("\n".join(wires + lines) + "\nendmodule\n")


# ============================================================================
# Cell models
# ============================================================================
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""

PLAIN_FLOP = """module {name} ({output}, D, CLK);
  output reg {output};
  input D, CLK;
  always @(posedge CLK) {output} <= {invert}D;
endmodule
"""

# The enable latch is open while the clock is low, as in the cell.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(masters, path):
    library = {}
    for file in sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))):
        if "_SEQ_" in file:
            continue
        for match in re.finditer(r"^module\s+(\w+)_R\b(.*?)^endmodule", open(file).read(), re.S | re.M):
            library[match.group(1)] = match.group(2)
    macros = {os.path.basename(file)[:-2] for file in glob.glob(os.path.join(MACRO_MODELS, "*.v"))}

    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master in sorted(masters):
            base = re.sub(r"_(L|R|SL)$", "", master)
            if master in macros:
                continue
            if re.match(r"SDF[HL]x\d_ASAP7_75t_", master):
                out.write(SCAN_FLOP.format(name=master, edge="posedge" if master[3] == "H" else "negedge"))
            elif re.match(r"DFFHQNx\d_ASAP7_75t_", master):
                out.write(PLAIN_FLOP.format(name=master, output="QN", invert="~"))
            elif re.match(r"DFFHQx\d_ASAP7_75t_", master):
                out.write(PLAIN_FLOP.format(name=master, output="Q", invert=""))
            elif master.startswith("ICG"):
                out.write(CLOCK_GATE.format(name=master))
            elif PHYSICAL.match(master):
                out.write("module %s;\nendmodule\n" % master)
            elif base in library:
                out.write("module %s%sendmodule\n" % (master, library[base]))
            else:
                missing.append(master)
    return missing


# ============================================================================
# Simulation
# ============================================================================
def run(command, log, seconds):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % seconds
    return None if result.returncode == 0 else "exit %d" % result.returncode


def simulate(netlist_path, masters, cycles, out):
    cells = os.path.join(out, "cells.v")
    missing = write_models(masters, cells)
    if missing:
        raise RuntimeError("no model for %s" % missing[:5])

    binary = os.path.join(out, "obj", "scan_shift")
    started = time.time()
    problem = run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-j", str(BUILD_THREADS), "--build-jobs", str(BUILD_THREADS),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "-Mdir", os.path.join(out, "obj"), "-o", "scan_shift",
                   BENCH, cells] + sorted(glob.glob(os.path.join(MACRO_MODELS, "*.v"))) + [netlist_path],
                  os.path.join(out, "verilator.log"), BUILD_SECONDS)
    report("build", problem is None, "%s, %.0f s, log %s/verilator.log" %
           (problem or "built", time.time() - started, out))
    if problem:
        return None

    started = time.time()
    log = os.path.join(out, "shift.log")
    problem = run([binary, "+shift_cycles=%d" % cycles, "+verilator+rand+reset+2", "+verilator+seed+7"],
                  log, RUN_SECONDS)
    lines = open(log).read().splitlines()
    done = "SHIFT DONE" in lines
    report("simulation", problem is None and done, "%s, %d cycles, %.0f s" %
           (problem or ("ran" if done else "no SHIFT DONE line"), cycles, time.time() - started))
    if problem or not done:
        return None

    scan_in, scan_out = [0] * CHAINS, [0] * CHAINS
    count = 0
    for line in lines:
        match = re.fullmatch(r"SHIFT (\d+) ([0-9a-f]{4}) ([0-9a-f]{4})", line)
        if not match:
            continue
        cycle, value_in, value_out = int(match.group(1)), int(match.group(2), 16), int(match.group(3), 16)
        for chain in range(CHAINS):
            scan_in[chain] |= ((value_in >> chain) & 1) << cycle
            scan_out[chain] |= ((value_out >> chain) & 1) << cycle
        count += 1
    if count != cycles:
        raise RuntimeError("%d SHIFT lines for %d cycles" % (count, cycles))
    return scan_in, scan_out


# Delay and inversion at which test_so repeats test_si, or None
def measure(scan_in, scan_out, cycles):
    for delay in range(cycles - MATCH_BITS + 1):
        mask = (1 << (cycles - delay)) - 1
        shifted = scan_out >> delay
        if shifted == scan_in & mask:
            return delay, 0
        if shifted == ~scan_in & mask:
            return delay, 1
    return None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=os.path.join(ROOT, RESULTS, "3_place.odb"),
                        help="placed or final database (.odb) or its netlist (.v)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan_shift"))
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    try:
        netlist_path = os.path.abspath(args.design)
        if not os.path.isfile(netlist_path):
            raise FileNotFoundError(netlist_path)
        if netlist_path.endswith(".odb"):
            script = os.path.join(out, "write_netlist.tcl")
            with open(script, "w") as stream:
                stream.write("read_db %s\nwrite_verilog %s/netlist.v\n" % (netlist_path, out))
            problem = run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                          os.path.join(out, "write_netlist.log"), 600)
            if problem:
                raise RuntimeError("write_verilog: %s" % problem)
            netlist_path = os.path.join(out, "netlist.v")

        netlist = Netlist(netlist_path)
        flops, chained, chains = trace_chains(netlist)
        lengths = [length for length, _, _ in chains]
        problems = ["%d: %s" % (chain, problem) for chain, (_, _, problem) in enumerate(chains) if problem]
        balanced = max(lengths) - min(lengths) <= 1
        report("netlist chains", flops and not problems and balanced and len(chained) == len(flops),
               "%d scan flops, chains of %d to %d, %d flops in no chain %s" %
               (len(flops), min(lengths), max(lengths), len(flops) - len(chained), problems[:3]))

        longest = max(max(lengths), -(-len(flops) // CHAINS))
        cycles = 2 * longest + 2 * MATCH_BITS
        if args.full:
            kept = set(netlist.cells)
        else:
            kept = shift_cone(netlist)
            netlist_path = os.path.join(out, "shift_cone.v")
            write_cone(netlist, kept, netlist_path)
            print("INFO %-18s %d of %d cells drive SI, SE, CLK or test_so" %
                  ("shift cone", len(kept), len(netlist.cells)), flush=True)
        masters = {netlist.cells[name][0] for name in kept}
        result = simulate(netlist_path, masters, cycles, out)

        # Every chain must hold its sixteenth of the flops, and shift exactly
        # as the netlist trace says.
        if result:
            expected = (len(flops) // CHAINS, -(-len(flops) // CHAINS))
            wrong, measured = [], []
            for chain, (length, parity, _) in enumerate(chains):
                found = measure(result[0][chain], result[1][chain], cycles)
                if found is None:
                    wrong.append("%d does not shift" % chain)
                    continue
                measured.append(found[0])
                if found != (length, parity):
                    wrong.append("%d shifts through %d flops%s, netlist has %d%s" %
                                 (chain, found[0], " inverted" if found[1] else "",
                                  length, " inverted" if parity else ""))
                elif not expected[0] <= found[0] <= expected[1]:
                    wrong.append("%d shifts through %d flops, not %d or %d" % ((chain, found[0]) + expected))
            report("shift", not wrong, "%s" % (wrong[:4] or "all %d chains shift the pattern through "
                                                "%d to %d flops" % (CHAINS, min(measured, default=0),
                                                                    max(measured, default=0))))
    except Exception as error:
        report("run", False, "%s: %s" % (type(error).__name__, error))

    print("scan_shift: %s in %.0f s" % ("FAIL " + ", ".join(failures) if failures else "PASS",
                                       time.time() - started))
    sys.exit(1 if failures else 0)


main()
