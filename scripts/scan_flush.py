#!/usr/bin/env python3
# Scan flush on a gate-level netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
BENCH = "tb/scan_flush_tb.sv"
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
# A spare flip-flop has its clock on a tie net and belongs on no chain. Once an ECO uses it,
# it keeps its name (flow/config.tcl spare_prefix) and counts like any other flip-flop.
SPARE_PREFIX = "spare_"
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^\d*'[bB][01]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan flush: FAIL {message}")
    sys.exit(1)


# Instances and assigns of a flat netlist's top module
class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.assigns = {}
        self.parse()

    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
        position = 0

        def skip_to(symbol):
            nonlocal position
            while tokens[position][0] != symbol:
                position += 1
            position += 1

        # Skip to the body of the first module
        while tokens[position][0] != "module":
            position += 1
        skip_to(";")

        while position < len(tokens):
            word, start = tokens[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                skip_to(";")
            elif word == "assign":
                position += 1
                target, position = self.expression(tokens, position)
                position += 1
                source, position = self.expression(tokens, position)
                skip_to(";")
                self.assigns[target] = source
            else:
                cell = word
                name = tokens[position + 1][0]
                position += 2
                pins = {}
                if tokens[position][0] == "(":
                    position += 1
                    while tokens[position][0] != ")":
                        if tokens[position][0] == ",":
                            position += 1
                            continue
                        pin = tokens[position + 1][0]
                        position += 3
                        if tokens[position][0] == ")":
                            pins[pin] = None
                        else:
                            pins[pin], position = self.expression(tokens, position)
                        position += 1
                    position += 1
                end = tokens[position][1] + 1
                position += 1
                self.instances[self.plain(name)] = {"cell": cell, "pins": pins, "span": (start, end)}
        fail(f"{self.path} has no endmodule")

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def expression(self, tokens, position):
        word = tokens[position][0]
        if word == "{":
            depth = 0
            parts = []
            while True:
                word = tokens[position][0]
                parts.append(word)
                position += 1
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                    if depth == 0:
                        return " ".join(parts), position
        name = word
        position += 1
        if tokens[position][0] == "[":
            name = f"{name}[{tokens[position + 1][0]}]"
            position += 3
        return name, position

    def drivers(self):
        table = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if net is not None and pin in OUTPUT_PINS:
                    table[net] = (name, pin)
        return table

    def tied(self, net, drivers):
        """A net held by a tie cell or a constant."""
        for _ in range(64):
            if net is None:
                return False
            if CONSTANT.match(net):
                return True
            if net not in self.assigns:
                break
            net = self.assigns[net]
        return net in drivers and TIE_PATTERN.match(self.instances[drivers[net][0]]["cell"]) is not None


# Find the port behind a net, looking back through buffers
def source_port(netlist, drivers, net):
    for _ in range(64):
        if net is None:
            return None
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return net
        name, pin = drivers[net]
        instance = netlist.instances[name]
        if not re.match(r"(BUF|HB\d)", instance["cell"]):
            return None
        net = instance["pins"].get("A")
    return None


# Follow every chain back from its scan_out bit to its scan_in bit
def trace_chains(netlist):
    drivers = netlist.drivers()
    flops = {name for name, instance in netlist.instances.items() if instance["cell"].startswith("SDFH")}
    spares = {name for name in flops if netlist.tied(netlist.instances[name]["pins"].get("CLK"), drivers)}
    flops -= spares
    chains = []
    problems = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        order = []
        inverters = 0
        buffers = 0
        gates = 0
        problem = None
        for _ in range(4 * len(netlist.instances) + 1):
            if net == start:
                break
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net not in drivers:
                problem = f"net {net} has no cell driver (constant or other port)"
                break
            name, pin = drivers[net]
            instance = netlist.instances[name]
            cell = instance["cell"]
            if cell.startswith("SDFH") and pin == "QN":
                if name in spares:
                    problem = f"spare flip-flop {name} is on the chain, and its clock on a tie net never shifts"
                    break
                if name in seen:
                    problem = f"flip-flop {name} is reached twice"
                    break
                seen.add(name)
                order.append(name)
                net = instance["pins"].get("SI")
            elif re.match(r"(BUF|HB\d)", cell):
                buffers += 1
                net = instance["pins"].get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inverters += 1
                net = instance["pins"].get("A")
            elif cell.startswith("AND2") and source_port(netlist, drivers, instance["pins"].get("B")) == "scan_en":
                gates += 1
                net = instance["pins"].get("A")
            else:
                problem = f"net {net} is driven by {cell} {name}, which is neither a scan flip-flop nor a buffer"
                break
            if net is None:
                problem = f"{cell} {name} has an open input"
                break
        else:
            problem = "no end found"
        if problem:
            problems.append(f"chain {chain}: {problem}")
        order.reverse()
        parity = (len(order) + inverters) % 2
        chains.append({"length": len(order), "parity": parity, "buffers": buffers,
                       "inverters": inverters, "gates": gates, "flops": order, "broken": problem is not None})
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, for example {sorted(missing)[0]}")
    used = sorted(name for name in flops if name.startswith(SPARE_PREFIX))
    return chains, problems, len(flops), len(spares), used


def write_table(chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"{(chain['length'] << 1) | chain['parity']:08x}\n")


def read_table(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                value = int(line, 16)
                entries.append({"length": value >> 1, "parity": value & 1})
    if len(entries) != CHAINS:
        fail(f"{path} lists {len(entries)} chains, not {CHAINS}")
    return entries


def report_chains(chains, flop_count, spare_count, used):
    print(f"scan flush: {flop_count} scan flip-flops in the netlist, {spare_count} spare flip-flops left out")
    print(f"scan flush: {len(used)} used spare flip-flops among them" + (f": {', '.join(used)}" if used else ""))
    for number, chain in enumerate(chains):
        polarity = "inverting" if chain["parity"] else "non-inverting"
        state = ", BROKEN" if chain["broken"] else ""
        print(f"scan flush: chain {number:2d} {chain['length']:5d} flip-flops, {chain['buffers']} buffers, "
              f"{chain['inverters']} inverters, {polarity}{state}")


# Run a command under /usr/bin/time and report its wall time and peak memory
def timed(command, log_path, label):
    print(f"scan flush: {label}: {' '.join(command[:3])} ...")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["/usr/bin/time", "-v"] + command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - started
    with open(log_path) as log:
        text = log.read()
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    peak_mb = int(peak.group(1)) / 1024 if peak else float("nan")
    print(f"scan flush: {label} took {elapsed:.0f} s, peak memory {peak_mb:.0f} MB, log {log_path}")
    return result.returncode, text


# Build the bench with Verilator and shift the patterns through every chain
def simulate(netlist_path, cells, table, work, jobs, source):
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_flush_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique",
               "-Mdir", objects, "-o", "scan_flush", os.path.join(source, BENCH), netlist_path, cells]
    command += [os.path.join(source, model) for model in MACRO_MODELS]
    status, text = timed(command, os.path.join(work, "build.log"), "verilator build")
    if status != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail("the Verilator build failed")

    command = [os.path.join(objects, "scan_flush"), f"+chains={table}", "+seed=7"]
    status, text = timed(command, os.path.join(work, "run.log"), "simulation")
    for line in text.splitlines():
        if "scan flush" in line:
            print(line)
    passed = status == 0 and re.search(r"^scan flush: PASS", text, re.M) is not None
    return passed


# Write a copy of the netlist with one chain broken
def break_chain(netlist, chains, kind, path):
    victim = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    text = netlist.text
    edits = []
    if kind == "constant":
        edits.append((victim, "1'b0"))
        print(f"scan flush: self-test ties SI of {victim} (chain 5) to 0")
    else:
        other = chains[9]["flops"][len(chains[9]["flops"]) // 3]
        edits.append((victim, netlist.instances[other]["pins"]["SI"]))
        edits.append((other, netlist.instances[victim]["pins"]["SI"]))
        print(f"scan flush: self-test swaps SI of {victim} (chain 5) and {other} (chain 9)")
    for name, net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]]["span"][0]):
        start, end = netlist.instances[name]["span"]
        statement = text[start:end]
        if net.startswith("\\"):
            net = net + " "
        changed, count = re.subn(r"\.SI\((.*?)\)(?=\s*[,)])", lambda match: f".SI({net})", statement, count=1, flags=re.S)
        if count != 1:
            fail(f"self-test found no SI pin on {name}")
        text = text[:start] + changed + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def pin_text(pin, net):
    return f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"


# Write a copy of the netlist with a spare flip-flop used at the head of the shortest chain,
# as an ECO uses one: SI from the chain's first net, QN to the first flip-flop's SI, SE and
# CLK from that flip-flop. With clocked false its clock stays on the tie net.
def use_spare(netlist, chains, spare, clocked, path):
    number = min(range(CHAINS), key=lambda chain: (chains[chain]["length"], chain))
    head = chains[number]["flops"][0]
    head_pins = netlist.instances[head]["pins"]
    pins = dict(netlist.instances[spare]["pins"])
    link = f"{spare}_selftest_qn"
    pins.update({"SI": head_pins["SI"], "SE": head_pins["SE"], "QN": link})
    if clocked:
        pins["CLK"] = head_pins["CLK"]
    print(f"scan flush: self-test puts {spare} ahead of {head} on chain {number}, "
          f"clock {'on ' + pins['CLK'] if clocked else 'left on the tie net ' + pins['CLK']}")

    # Rewrite the later statement first, so that the earlier span stays valid
    edits = []
    cell = netlist.instances[spare]["cell"]
    edits.append((netlist.instances[spare]["span"], f"{cell} {spare} ({', '.join(pin_text(pin, net) for pin, net in sorted(pins.items()) if net is not None)});"))
    start, end = netlist.instances[head]["span"]
    statement, count = re.subn(r"\.SI\((.*?)\)(?=\s*[,)])", lambda match: pin_text("SI", link), netlist.text[start:end],
                               count=1, flags=re.S)
    if count != 1:
        fail(f"self-test found no SI pin on {head}")
    edits.append(((start, end), statement))
    text = netlist.text
    for (start, end), statement in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:start] + statement + text[end:]
    declaration = re.search(r"^\s*wire\s", text, re.M)
    text = text[:declaration.start()] + f"\n wire {link};" + text[declaration.start():]
    with open(path, "w") as handle:
        handle.write(text)
    return number


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="behavioural cell models")
    parser.add_argument("--work", required=True, help="folder for the build and the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--source", default=ROOT, help="folder that holds the bench, the project root unless given")
    parser.add_argument("--selftest", choices=["constant", "swap", "spare", "spare-tied"],
                        help="break one chain in a copy and require the flush to fail, or use a spare "
                        "flip-flop on a chain in a copy and require the flush to pass, and to fail with its clock tied")
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    for path in [args.netlist, args.cells, os.path.join(source, BENCH)] + [os.path.join(source, m) for m in MACRO_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    netlist_path = os.path.abspath(args.netlist)
    cells = os.path.abspath(args.cells)
    work = os.path.abspath(args.work)

    # Trace the chains
    print(f"scan flush: reading {args.netlist}")
    netlist = Netlist(netlist_path)
    chains, problems, flop_count, spare_count, used = trace_chains(netlist)
    report_chains(chains, flop_count, spare_count, used)
    table = os.path.join(work, "chains.hex")
    write_table(chains, table)

    if args.selftest in ("spare", "spare-tied"):
        if problems:
            fail("the netlist under test must have whole chains: " + "; ".join(problems))
        drivers = netlist.drivers()
        spare = next(name for name, instance in sorted(netlist.instances.items())
                     if instance["cell"].startswith("SDFH") and netlist.tied(instance["pins"].get("CLK"), drivers))

        # Trace the copy with the spare clocked, whose chains are the expectation either way
        used_path = os.path.join(work, "used_spare.v")
        number = use_spare(netlist, chains, spare, True, used_path)
        used_chains, used_problems, used_count, used_spares, used = trace_chains(Netlist(used_path))
        report_chains(used_chains, used_count, used_spares, used)
        print(f"scan flush: the name rule would take {spare} for a spare and stop chain {number} there")
        if used_problems or used_count != flop_count + 1 or used_chains[number]["length"] != chains[number]["length"] + 1:
            print("scan flush self-test: FAIL, the used spare was not traced on its chain: " + "; ".join(used_problems))
            sys.exit(1)
        write_table(used_chains, table)
        if args.selftest == "spare":
            if not simulate(used_path, cells, table, work, args.jobs, source):
                print("scan flush self-test: FAIL, the chain through the used spare failed the flush")
                sys.exit(1)
            print(f"scan flush self-test: PASS, {used_count} flip-flops, the used spare {spare} shifted on chain {number}")
            return

        # Leave the spare's clock on the tie net and require both the trace and the flush to fail
        tied_path = os.path.join(work, "tied_spare.v")
        use_spare(netlist, chains, spare, False, tied_path)
        _, tied_problems, _, _, _ = trace_chains(Netlist(tied_path))
        for problem in tied_problems:
            print(f"scan flush: trace of the copy with a tied clock: {problem}")
        passed = simulate(tied_path, cells, table, work, args.jobs, source)
        if passed or not any(spare in problem for problem in tied_problems):
            print("scan flush self-test: FAIL, the spare with a tied clock on the chain went unnoticed")
            sys.exit(1)
        print("scan flush self-test: PASS, the spare with a tied clock failed the trace and the flush")
        return

    if args.selftest:
        if problems:
            fail("the netlist under test must have whole chains: " + "; ".join(problems))

        # Break one chain and keep the good netlist's chain table as the expectation
        broken_path = os.path.join(work, f"broken_{args.selftest}.v")
        break_chain(netlist, chains, args.selftest, broken_path)
        _, broken_problems, _, _, _ = trace_chains(Netlist(broken_path))
        for problem in broken_problems:
            print(f"scan flush: trace of the broken copy: {problem}")
        passed = simulate(broken_path, cells, table, work, args.jobs, source)
        if passed:
            print("scan flush self-test: FAIL, the broken chain passed the flush")
            sys.exit(1)
        if not broken_problems:
            print("scan flush self-test: FAIL, the trace did not see the broken chain")
            sys.exit(1)
        print("scan flush self-test: PASS, the broken chain failed the flush")
        return

    for problem in problems:
        print(f"scan flush: {problem}")
    passed = simulate(netlist_path, cells, table, work, args.jobs, source)
    if problems or not passed:
        fail("see above")
    print(f"scan flush: PASS, {CHAINS} chains, {flop_count} flip-flops")


if __name__ == "__main__":
    main()
