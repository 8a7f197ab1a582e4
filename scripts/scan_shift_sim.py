#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

from cell_models import ModelError, write_models

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))

# Cells without function, left out of the simulation
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
ENABLE_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")


class SimError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            body = escaped[1:]
            tokens.append(("name", body if SIMPLE_NAME.match(body) else escaped, match.start()))
        elif name is not None:
            tokens.append(("name", name, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        elif symbol is not None:
            tokens.append(("symbol", symbol, match.start()))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"constant_{(value >> bit) & 1}" for bit in reversed(range(32))]
    width, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(digit in "xz" for digit in digits):
            raise SimError(f"cannot read the constant {text}")
        digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
    width = int(width)
    digits = digits.rjust(width, "0")[-width:]
    return [f"constant_{digit}" for digit in digits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        text = open(path).read()
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.parse(top)

    def peek(self, offset=0):
        if self.position + offset >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise SimError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise SimError(f"{self.path}:{line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def error(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise SimError(f"{self.path}:{line}: {message}")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self, top):
        modules = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"expected 'module', found '{self.peek()[1]}'")
            self.take()
            name = self.take()[1]
            modules.append(name)
            if top is not None and name != top:
                while self.take()[1] != "endmodule":
                    pass
                continue
            self.module = name
            self.skip_statement()
            self.parse_body()
        if top is not None and top not in modules:
            raise SimError(f"{self.path}: no module {top}")
        if top is None and len(modules) != 1:
            raise SimError(f"{self.path}: {len(modules)} modules, name the top with --top")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def parse_body(self):
        while True:
            kind, word, start = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.parse_range()
                while True:
                    name = self.take()[1]
                    if bits is not None:
                        self.ranges[name] = bits
                    if word != "wire":
                        self.ports[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.parse_instance(start)
            else:
                self.error(f"cannot read '{word}'")

    def parse_instance(self, start):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.error("parameters on a cell are not supported")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        end = self.take(";")[2] + 1
        self.instances.append({"master": master, "name": name, "pins": pins, "span": (start, end)})

    def parse_expression(self):
        kind, word, _ = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(word)
        if kind != "name":
            self.error(f"cannot read the connection '{word}'")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
        elif word in self.ranges:
            high, low = self.ranges[word]
        else:
            return [word]
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)]

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def port_bits(self, name):
        if name not in self.ports:
            raise SimError(f"{self.path}: no port {name}")
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# CELL MODELS
def macro_directions():
    directions = {}
    for path in MACRO_MODELS:
        text = path.read_text()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        directions[module] = dict(
            (pin, direction) for direction, pin in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M))
    return directions


# CONNECTIVITY
class Connections:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        for index, instance in enumerate(netlist.instances):
            pins = directions[instance["master"]]
            for pin, bits in instance["pins"].items():
                if pin not in pins:
                    raise SimError(f"{instance['name']}: {instance['master']} has no pin {pin}")
                for bit in bits:
                    net = netlist.net(bit)
                    if pins[pin] == "input":
                        self.loads.setdefault(net, []).append((index, pin))
                    else:
                        self.drivers[net] = index
                        if len(bits) == 1:
                            self.outputs[(index, pin)] = net

    def is_scan_flop(self, index):
        pins = self.directions[self.netlist.instances[index]["master"]]
        return "SI" in pins and "SE" in pins

    def input_nets(self, index, skip=()):
        nets = []
        pins = self.directions[self.netlist.instances[index]["master"]]
        for pin, bits in self.netlist.instances[index]["pins"].items():
            if pins[pin] == "input" and pin not in skip:
                nets += [self.netlist.net(bit) for bit in bits]
        return nets


# CHAINS
def trace_chains(connections, chains):
    netlist = connections.netlist
    outputs = connections.outputs
    scan_ins = netlist.port_bits("scan_in")
    scan_outs = {netlist.net(bit): position for position, bit in enumerate(netlist.port_bits("scan_out"))}
    if len(scan_ins) != chains or len(scan_outs) != chains:
        raise SimError(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs, expected {chains} each")

    # Nets that carry scan_en, through buffers, which gates the scan outputs
    enable_nets = set()
    pending = [netlist.net(bit) for bit in netlist.port_bits("scan_en")]
    while pending:
        net = pending.pop()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for index, pin in connections.loads.get(net, []):
            if BUFFER.match(netlist.instances[index]["master"]) and (index, "Y") in outputs:
                pending.append(outputs[(index, "Y")])

    # The next scan flop or scan output along a chain net, through buffers, inverters, latches and
    # the AND gates that hold the scan outputs low outside shift
    def next_stage(net, inversion):
        found = []
        latches = []
        pending = [(net, inversion)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("port", scan_outs[net], inversion))
            for index, pin in connections.loads.get(net, []):
                master = netlist.instances[index]["master"]
                if connections.is_scan_flop(index):
                    if pin == "SI":
                        found.append(("flop", index, inversion))
                elif BUFFER.match(master) and (index, "Y") in outputs:
                    pending.append((outputs[(index, "Y")], inversion))
                elif INVERTER.match(master) and (index, "Y") in outputs:
                    pending.append((outputs[(index, "Y")], inversion ^ 1))
                elif (ENABLE_GATE.match(master) and (index, "Y") in outputs
                        and set(connections.input_nets(index, skip=(pin,))) <= enable_nets):
                    pending.append((outputs[(index, "Y")], inversion))
                elif LATCH.match(master) and pin == "D" and (index, "Q") in outputs:
                    latches.append(index)
                    pending.append((outputs[(index, "Q")], inversion))
        return found, latches

    results = []
    on_chain = set()
    for chain, scan_in in enumerate(scan_ins):
        flops = []
        lockups = []
        net = netlist.net(scan_in)
        inversion = 0
        fault = None
        while True:
            found, latches = next_stage(net, inversion)
            lockups += latches
            last = netlist.instances[flops[-1]]["name"] if flops else f"scan_in[{chain}]"
            if not found:
                fault = f"cut after {last} ({len(flops)} flops)"
                break
            if len(found) > 1:
                fault = f"forks after {last} into {len(found)} branches"
                break
            kind, target, inversion = found[0]
            if kind == "port":
                if target != chain:
                    fault = f"ends at scan_out[{target}] after {len(flops)} flops"
                elif not flops:
                    fault = "holds no flop"
                break
            if target in on_chain:
                fault = f"meets {netlist.instances[target]['name']} a second time"
                break
            flops.append(target)
            on_chain.add(target)
            if (target, "QN") in outputs:
                net, inversion = outputs[(target, "QN")], inversion ^ 1
            elif (target, "Q") in outputs:
                net = outputs[(target, "Q")]
            else:
                fault = f"{netlist.instances[target]['name']} drives nothing"
                break
        results.append({"flops": flops, "inversion": inversion, "lockups": lockups, "fault": fault})

    scan_flops = sum(1 for index in range(len(netlist.instances)) if connections.is_scan_flop(index))
    return results, scan_flops - len(on_chain)


# SHIFT CONE
# Only the fan-in of the scan, scan-enable and clock pins is simulated. Flop data pins and clock-gate
# enables outside it are tied to X, so a shift that depends on them gives X at a scan output.
def shift_cone(connections):
    netlist = connections.netlist
    kept = set()
    pending = []
    for index in range(len(netlist.instances)):
        if connections.is_scan_flop(index):
            kept.add(index)
            pending += connections.input_nets(index, skip=("D",))
    pending += [netlist.net(bit) for bit in netlist.port_bits("scan_out")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in connections.drivers:
            continue
        seen.add(net)
        index = connections.drivers[net]
        if index in kept:
            continue
        kept.add(index)
        master = netlist.instances[index]["master"]
        pending += connections.input_nets(index, skip=("ENA",) if CLOCK_GATE.match(master) else ())
    return kept


def verilog_name(net):
    if net.startswith("constant_"):
        return "1'b" + net[-1]
    return net + " " if net.startswith("\\") else net


def write_cone(netlist, connections, kept, path):
    ports = netlist.ports
    names = set()
    instances = []
    for index in sorted(kept):
        instance = netlist.instances[index]
        pins = connections.directions[instance["master"]]
        connections_text = []
        for pin, bits in instance["pins"].items():
            nets = [netlist.net(bit) for bit in bits]
            if pins[pin] == "input":
                nets = [net if net in connections.drivers and connections.drivers[net] in kept
                        or net.split("[")[0] in ports or net.startswith("constant_") else "constant_x"
                        for net in nets]
            names.update(net for net in nets if not net.startswith("constant_"))
            text = ", ".join(verilog_name(net) for net in nets)
            connections_text.append(f".{pin}({{{text}}})" if len(nets) > 1 else f".{pin}({text})")
        instances.append(f"  {instance['master']} {verilog_name(instance['name'])} ({', '.join(connections_text)});\n")

    with open(path, "w") as output:
        output.write(f"module {netlist.module} ({', '.join(ports)});\n")
        for port, direction in ports.items():
            bits = netlist.ranges.get(port)
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            output.write(f"  {direction}{width} {port};\n")
        buses = {}
        for name in sorted(names):
            base = name.split("[")[0] if not name.startswith("\\") else name
            if base in ports:
                continue
            if base in netlist.ranges:
                buses[base] = netlist.ranges[base]
            else:
                output.write(f"  wire {verilog_name(name)};\n")
        for base, (high, low) in sorted(buses.items()):
            output.write(f"  wire [{high}:{low}] {base};\n")
        # Port bits aliased to internal nets by assignments
        for target, source in netlist.aliases.items():
            if target.split("[")[0] in ports and netlist.net(target) in names:
                output.write(f"  assign {verilog_name(target)} = {verilog_name(netlist.net(target))};\n")
        output.writelines(instances)
        output.write("endmodule\n")


def write_full(netlist, path):
    text = netlist.text
    kept = []
    position = 0
    for instance in netlist.instances:
        if PHYSICAL_ONLY.match(instance["master"]):
            start, end = instance["span"]
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    path.write_text("".join(kept))


# SIMULATION
def run(command, log, timeout, what, cwd=None):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=dict(os.environ, TMPDIR="/tmp")).returncode
    except subprocess.TimeoutExpired:
        raise SimError(f"{what} timed out after {timeout} s (see {log})")
    if status != 0:
        tail = "".join(open(log).readlines()[-8:])
        raise SimError(f"{what} failed with exit {status} (see {log}):\n{tail}")


def write_bench_files(netlist, work, results, cycles, seed):
    chains = len(results)
    generator = random.Random(seed)
    stimulus = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(work / "scan_stimulus.mem", "w") as output:
        for bits in stimulus:
            output.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Flat vectors, since Icarus takes no array parameters
    lengths = ", ".join(f"32'd{len(result['flops'])}" for result in reversed(results))
    inversions = "".join(str(result["inversion"]) for result in reversed(results))
    (work / "scan_setup.svh").write_text(
        f"`define SCAN_TOP {netlist.module}\n"
        f"localparam int CHAINS = {chains};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n"
        f"localparam logic [CHAINS-1:0] INVERTS = {chains}'b{inversions};\n")

    # Resets are held inactive and every other input at 0
    ties = []
    for port, direction in sorted(netlist.ports.items()):
        if direction != "input" or port in ("core_clk", "cfg_clk", "scan_en", "scan_mode", "scan_in"):
            continue
        ties.append(f"    , .{port} ('{'1' if port.endswith('_rst_n') else '0'})\n")
    (work / "scan_ties.svh").write_text("".join(ties))


def simulate(work, netlist_path, models, timeout):
    sources = [str(models)] + [str(path) for path in MACRO_MODELS] + [str(netlist_path), str(TESTBENCH)]
    run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-I", str(work), "-s", "scan_shift_tb"] + sources,
        work / "compile.log", timeout, "iverilog")
    run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "sim.log", timeout, "vvp", cwd=work)
    return (work / "sim.log").read_text()


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a gate-level netlist.")
    parser.add_argument("netlist", help="Verilog netlist written by write_verilog")
    parser.add_argument("--top", help="top module, when the file holds more than one")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--extra", type=int, default=100, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the models, bench and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    options = parser.parse_args()

    started = time.time()
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise SimError(f"{tool} is not on PATH")
        if not os.path.isfile(options.netlist):
            raise SimError(f"no netlist {options.netlist}")
        work = pathlib.Path(options.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        netlist = Netlist(options.netlist, options.top)
        masters = {instance["master"] for instance in netlist.instances}
        directions = write_models(work / "cells.v", sorted(master for master in masters if CLOCK_GATE.match(master)))
        directions.update(macro_directions())
        unknown = sorted(master for master in masters if master not in directions and not PHYSICAL_ONLY.match(master))
        if unknown:
            raise SimError("no model for " + ", ".join(unknown[:10]))
        if options.full:
            write_full(netlist, work / "netlist.v")
        netlist.instances = [instance for instance in netlist.instances if not PHYSICAL_ONLY.match(instance["master"])]
        connections = Connections(netlist, directions)

        # TRACE
        results, unchained = trace_chains(connections, options.chains)
        faults = []
        for chain, result in enumerate(results):
            if result["fault"]:
                print(f"chain {chain:2}: FAIL: {result['fault']}")
                faults.append(f"chain {chain} {result['fault']}")
        if unchained:
            faults.append(f"scan flops on no chain: {unchained}")
        if faults:
            raise SimError("; ".join(faults))
        flops = sum(len(result["flops"]) for result in results)
        print(f"traced {len(results)} chains, {flops} flops, in {time.time() - started:.0f} s")

        # SHIFT
        if not options.full:
            kept = shift_cone(connections)
            write_cone(netlist, connections, kept, work / "netlist.v")
            print(f"simulating {len(kept)} of {len(netlist.instances)} cells, the fan-in of the scan and clock pins")
        cycles = max(len(result["flops"]) for result in results) + options.extra
        write_bench_files(netlist, work, results, cycles, options.seed)
        output = simulate(work, work / "netlist.v", work / "cells.v", options.timeout)
        if "scan_shift_tb: done" not in output:
            raise SimError(f"the simulation ended early (see {work / 'sim.log'})")
        misses = []
        for chain, result in enumerate(results):
            match = re.search(rf"^chain {chain}: (\d+) compared, (\d+) wrong, first at cycle (-?\d+)$", output, re.M)
            if match is None:
                raise SimError(f"no result for chain {chain} (see {work / 'sim.log'})")
            compared, wrong, first = (int(value) for value in match.groups())
            result_text = "PASS" if wrong == 0 and compared > 0 else "FAIL"
            detail = f"{wrong} of {compared} bits wrong from cycle {first}" if wrong else f"{compared} bits out"
            latches = "".join(f", lockup latch {netlist.instances[index]['name']}" for index in result["lockups"])
            print(f"chain {chain:2}: length {len(result['flops'])}{latches}, {result_text}, {detail}")
            if result_text == "FAIL":
                misses.append(f"chain {chain}")
        print(f"shifted {cycles} cycles in {time.time() - started:.0f} s")
    except (SimError, ModelError, OSError, ValueError) as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1

    if misses:
        print(f"scan_shift_sim: FAIL: {', '.join(misses)} shifted wrong data")
        return 1
    print(f"scan_shift_sim: PASS ({len(results)} chains, {flops} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
