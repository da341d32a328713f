#!/usr/bin/env python3
"""Scan shift through every chain of the slice and top netlists, in Verilator with the kit's cell models."""
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_sim import ROOT, SRAM_MODEL, CheckFailed, fail, need_tools, run_logged, verilate, write_cell_models  # noqa: E402

SLICE_CHAINS = 4
TOP_CHAINS = 20
CHECKED_BITS = 256
SCAN_FLOP = re.compile(r"SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# Netlist reading. OpenROAD and Yosys both write one flat module of cell
# instances with named pin connections, escaped names and concatenations.

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.module = re.search(r"\bmodule\s+(" + IDENTIFIER + ")", text).group(1)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                self._declare(word, statement)
            elif word == "assign":
                target, source = [side.strip() for side in statement[6:].split("=", 1)]
                for sink, driver in zip(self.bits(target), self.bits(source)):
                    self._connect(f"assign {sink}", "A", driver, "Y", sink)
            elif word not in KEYWORDS:
                self._instance(statement)

    def _declare(self, kind, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        high, low, names = match.groups()
        for name in re.findall(IDENTIFIER, names):
            if high is not None:
                self.widths[name] = (int(high), int(low))
            if kind != "wire":
                self.ports[name] = kind

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"\d+'[bhd]", expression) or expression == "":
            return [None]
        match = re.match(r"(" + IDENTIFIER + r")\s*(?:\[(\d+)\])?$", expression)
        if match is None:
            fail(f"cannot read the connection {expression!r}")
        name, index = match.groups()
        name = name.strip()
        if index is None and name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name if index is None else f"{name}[{index}]"]

    def _instance(self, statement):
        match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
        if match is None:
            return
        cell, name, body = match.groups()
        name = name.strip()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = self.bits(expression)
        self.instances[name] = (cell, pins)
        for pin, nets in pins.items():
            for index, net in enumerate(reversed(nets)):
                if net is not None:
                    key = pin if len(nets) == 1 else f"{pin}[{index}]"
                    self.loads.setdefault(net, []).append((name, key))

    def _connect(self, name, pin, net, output, sink):
        self.instances[name] = ("assign", {pin: [net], output: [sink]})
        self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return pins.get(pin, [None])[0]


# Chain tracing: from each scan_in bit, through buffers and inverters, to the
# next scan input (a flop's SI, a block's scan_in) or a scan_out bit. Every
# step must reach exactly one of them.

def next_elements(netlist, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.match(r"scan_out\[(\d+)\]$", current)
        if match and netlist.ports.get("scan_out") == "output":
            found.append(("out", int(match.group(1)), inversions))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.instances[instance][0]
            if (cell == "assign" or BUFFER.match(cell)) and pin == "A":
                stack.append((netlist.pin_net(instance, "Y"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((netlist.pin_net(instance, "Y"), inversions + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), inversions))
    return found


def trace(netlist, chain, blocks):
    """Returns the chain's flop count and inversions, with blocks' chains counted from their own trace."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        steps = next_elements(netlist, net)
        if len(steps) != 1:
            where = f"after {length} flops" if length else "at its input"
            what = "ends" if not steps else f"forks to {', '.join(str(step[1]) for step in steps[:4])}"
            fail(f"{netlist.module} chain {chain} {what} {where} (net {net})")
        kind, element, step_inversions = steps[0]
        inversions += step_inversions
        if kind == "out":
            if element != chain:
                fail(f"{netlist.module} chain {chain} comes out at scan_out[{element}]")
            return length, inversions % 2
        if element in visited:
            fail(f"{netlist.module} chain {chain} loops at {element}")
        visited.add(element)
        if kind == "flop":
            length += 1
            inversions += 1
            net = netlist.pin_net(element, "QN")
        else:
            instance, index = element
            cell = netlist.instances[instance][0]
            if cell not in blocks:
                fail(f"{netlist.module} chain {chain} enters {instance}, a {cell} with no chains")
            block_length, block_inversions = blocks[cell][index]
            length += block_length
            inversions += block_inversions
            net = netlist.pin_net(instance, f"scan_out[{index}]")
        if net is None:
            fail(f"{netlist.module} chain {chain} has an open output after {length} flops")


# Simulation: scan_en high, every clock at the 100 MHz shift rate, a random
# bit stream into each chain, and each scan_out compared in every cycle from
# the chain's length on.

def write_bench(path, netlist, chains):
    clocks = [port for port in ("clk", "mgmt_clk") if port in netlist.ports]
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(str(inverted) for _, inverted in chains)
    count = len(chains)
    cycles = max(length for length, _ in chains) + CHECKED_BITS
    connections = []
    for port, kind in netlist.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = f"""`timescale 1ns / 1ps
// Written by scripts/scan_shift.py
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES + 1];
  logic [31:0] state;
  int checked [CHAINS];
  int errors;

  {netlist.module} dut ({", ".join(connections)});

  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    state = 32'h1234_5678;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) checked[chain] = 0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
      end
      sent[cycle] = scan_in;
      #5 clock = 1'b1;
      #5 clock = 1'b0;

      // After edge n the chain's last flop holds the bit sent before edge n - LENGTH + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && checked[chain] < {CHECKED_BITS}) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin
            errors++;
            if (errors <= 10) $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, sent %b", chain, cycle,
                                       scan_out[chain], sent[cycle - LENGTH[chain] + 1][chain]);
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != {CHECKED_BITS}) begin
        errors++;
        $display("SCAN FAIL chain %0d: %0d bits checked", chain, checked[chain]);
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def netlist_from(path, out, name):
    """A netlist as given, or one written from an OpenDB database."""
    if not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"{path} not found")
    if not path.endswith(".odb"):
        return path
    need_tools("openroad")
    written = os.path.join(out, f"{name}.v")
    script = os.path.join(out, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.join(ROOT, path)}\nwrite_verilog {written}\n")
    log = os.path.join(out, f"{name}_write_verilog.log")
    if run_logged(["openroad", "-exit", "-no_init", script], log, 600) != 0 or not os.path.isfile(written):
        fail(f"writing the netlist of {path} failed, see {log}")
    return os.path.relpath(written, ROOT)


def simulate(name, sources, netlist, chains, out, threads):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "scan_shift_tb.sv")
    write_bench(bench, netlist, chains)
    binary, built = verilate([*sources, bench], "scan_shift_tb", folder, threads)
    log = os.path.join(folder, "shift.log")
    started = time.time()
    status = run_logged([binary], log, 600)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    failures = [line for line in lines if "SCAN FAIL" in line or "%Error" in line]
    if status != 0 or failures or "SCAN PASS" not in lines:
        fail(f"{name}: shift simulation failed, see {log}\n  " + "\n  ".join(failures[:5] or lines[-5:]))
    return built, time.time() - started


def describe(name, chains):
    lengths = [length for length, _ in chains]
    inverted = sum(inversion for _, inversion in chains)
    return (f"{name}: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
            f"{inverted} inverting")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="build/port_slice/views/port_slice.v",
                        help="port_slice netlist, or an OpenDB database to write it from")
    parser.add_argument("--top", default="build/cardoon_tre/6_final.v",
                        help="cardoon_tre netlist or database, with port_slice as a black box")
    parser.add_argument("--out", default="build/verif/scan")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    out = os.path.join(ROOT, arguments.out)
    results = []

    try:
        need_tools("verilator")
        os.makedirs(out, exist_ok=True)
        cells = os.path.join(out, "cells.v")
        write_cell_models(cells, "scripts/scan_shift.py")

        slice_path = netlist_from(arguments.slice, out, "port_slice")
        slice_netlist = Netlist(os.path.join(ROOT, slice_path))
        slice_chains = [trace(slice_netlist, chain, {}) for chain in range(SLICE_CHAINS)]
        results.append(describe(f"port_slice ({slice_path})", slice_chains))
        built, seconds = simulate("port_slice", [slice_path, SRAM_MODEL, cells], slice_netlist, slice_chains,
                                  out, arguments.threads)
        results[-1] += f": shifted (build {built:.0f} s, run {seconds:.1f} s)"

        top_path = netlist_from(arguments.top, out, "cardoon_tre")
        top_netlist = Netlist(os.path.join(ROOT, top_path))
        blocks = {slice_netlist.module: slice_chains}
        top_chains = [trace(top_netlist, chain, blocks) for chain in range(TOP_CHAINS)]
        results.append(describe(f"cardoon_tre ({top_path})", top_chains))
        built, seconds = simulate("cardoon_tre", [slice_path, top_path, SRAM_MODEL, cells], top_netlist,
                                  top_chains, out, arguments.threads)
        results[-1] += f": shifted (build {built:.0f} s, run {seconds:.1f} s)"
    except CheckFailed as error:
        results.append(str(error))
        for line in results:
            print(f"scan: {line}")
        print("SCAN FAIL")
        return 1

    for line in results:
        print(f"scan: {line}")
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
