#!/usr/bin/env python3
"""Scan shift check: chain trace, simulation set-up and verdict."""

import argparse
import glob
import json
import os
import re
import sys

MARGIN = 64
PREAMBLE = [0, 1, 1, 0, 1, 0, 0, 1]
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]|\S")


class NetlistError(Exception):
    pass


# Netlist reader
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.pos = 0
        self.top = None
        self.ports = {}       # name -> (direction, msb, lsb)
        self.ranges = {}      # name -> (msb, lsb)
        self.insts = {}       # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []     # (lhs bit, rhs bit)
        self.parse()

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.pos}")
        self.pos += 1
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: write a flat netlist")
            self.top = self.take()
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            span = self.range()
            while True:
                name = self.take()
                if span:
                    self.ranges[name] = span
                if word != "wire":
                    self.ports[name] = (word, span)
                if self.take() == ";":
                    break
        elif word == "assign":
            lhs = self.expr()
            self.take("=")
            rhs = self.expr()
            self.take(";")
            if len(lhs) != len(rhs):
                raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)}")
            self.assigns.extend(zip(lhs, rhs))
        else:
            cell = word
            name = self.take()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expr()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.insts[name] = (cell, pins)

    def expr(self):
        token = self.take()
        if token == "{":
            bits = self.expr()
            while self.peek() == ",":
                self.take(",")
                bits += self.expr()
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{d}" for d in digits.rjust(int(width), "0")[-int(width):]]
            number = int(digits, {"d": 10, "h": 16, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits(token, msb, lsb)
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in self.ranges:
            return self.bits(token, *self.ranges[token])
        return [token]

    @staticmethod
    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Kit models: port directions of each cell
def read_models(stdcell):
    models = {}
    files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {stdcell}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(4)
            order = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            models[name] = {"ports": order, "dir": direction, "flop": "altos_dff" in body, "file": path}
    return models


def pattern(chain, length):
    bits = list(PREAMBLE)
    state = (0xACE1 ^ (chain * 0x9E37)) & 0xFFFF or 1
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits[:length]


# Chain trace
def trace(netlist, models, blocks):
    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.insts.items():
        model = models.get(kit_name(cell))
        for pin, bits in pins.items():
            if model:
                kind = model["dir"].get(pin)
            elif cell in blocks:
                kind = "output" if pin == "scan_out" else "input"
            else:
                kind = "output" if pin == "rd_out" else "input"
            for index, bit in enumerate(bits):
                position = len(bits) - 1 - index
                if kind == "output":
                    drivers[bit] = (name, pin, position)
                else:
                    loads.setdefault(bit, []).append((name, pin, position))
    for lhs, rhs in netlist.assigns:
        loads.setdefault(rhs, []).append(("=", lhs, 0))

    def output(inst, pin):
        bits = netlist.insts[inst][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None

    def following(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) or (net == "scan_out" and "scan_out" in netlist.ports):
                found.append(("port", net, parity))
            for inst, pin, position in loads.get(net, []):
                if inst == "=":
                    queue.append((pin, parity))
                    continue
                cell = netlist.insts[inst][0]
                base = kit_name(cell)
                if base and re.match(r"(BUF|HB)", base) and pin == "A":
                    nxt = output(inst, "Y")
                    if nxt:
                        queue.append((nxt, parity))
                elif base and base.startswith("INV") and pin == "A":
                    nxt = output(inst, "Y")
                    if nxt:
                        queue.append((nxt, parity ^ 1))
                elif base and pin == "SI":
                    found.append(("flop", inst, parity))
                elif cell in blocks and pin == "scan_in":
                    found.append(("block", (inst, position), parity))
        return found

    chains = []
    stitched = set()
    width = netlist.ports.get("scan_in", (None, None))[1]
    count = (abs(width[0] - width[1]) + 1) if width else (1 if "scan_in" in netlist.ports else 0)
    for chain in range(count):
        net = f"scan_in[{chain}]" if width else "scan_in"
        entry = {"chain": chain, "length": 0, "flops": 0, "blocks": [], "inverting": False, "error": None}
        parity = 0
        while True:
            found = following(net)
            if len(found) != 1:
                where = f"after {entry['length']} stages at net {net}"
                entry["error"] = f"dead end {where}" if not found else f"fork to {len(found)} loads {where}"
                break
            kind, what, path_parity = found[0]
            parity ^= path_parity
            if kind == "port":
                expected = f"scan_out[{chain}]" if width else "scan_out"
                if what != expected:
                    entry["error"] = f"ends at {what}, not {expected}"
                break
            if kind == "flop":
                if what in stitched:
                    entry["error"] = f"loops or joins another chain at {what}"
                    break
                stitched.add(what)
                entry["flops"] += 1
                entry["length"] += 1
                parity ^= 1
                net = output(what, "QN") or output(what, "Q")
                if net is None:
                    entry["error"] = f"{what} drives no net"
                    break
            else:
                inst, bit = what
                block = blocks[netlist.insts[inst][0]]
                if bit >= len(block["chains"]) or block["chains"][bit]["error"]:
                    entry["error"] = f"{inst} chain {bit} is broken in its own netlist"
                    break
                entry["length"] += block["chains"][bit]["length"]
                parity ^= int(block["chains"][bit]["inverting"])
                entry["blocks"].append(f"{inst}.scan_out[{bit}]")
                bits = netlist.insts[inst][1]["scan_out"]
                net = bits[len(bits) - 1 - bit]
        entry["inverting"] = bool(parity)
        chains.append(entry)
    scan_flops = [n for n, (cell, pins) in netlist.insts.items() if kit_name(cell) and "SI" in pins]
    return chains, len(scan_flops), len(stitched)


def kit_name(cell):
    match = CELL.match(cell)
    return match.group(1) if match else None


# Simulation files
def prepare(args):
    netlist = Netlist(args.netlist)
    models = read_models(args.stdcell)
    print(f"scan_shift: {args.netlist}: module {netlist.top}, {len(netlist.insts)} instances")

    # Hardened blocks with chains of their own
    blocks = {}
    for cell in sorted({cell for cell, pins in netlist.insts.values() if "scan_in" in pins and not kit_name(cell)}):
        if not args.block_chains or not os.path.exists(args.block_chains):
            raise NetlistError(f"{cell} is a hardened block: give its chain lengths (--block-chains), found none")
        data = json.load(open(args.block_chains))
        if data["design"] != cell:
            raise NetlistError(f"{args.block_chains} describes {data['design']}, not {cell}")
        blocks[cell] = data
        lengths = ", ".join(f"{c['length']}" for c in data["chains"])
        print(f"scan_shift: {cell} is a black box that shifts its chains by {lengths} cycles, from {args.block_chains}")

    chains, scan_flops, stitched = trace(netlist, models, blocks)
    if not chains:
        raise NetlistError("no scan_in port")
    for entry in chains:
        state = entry["error"] or ("inverting" if entry["inverting"] else "non-inverting")
        through = f" through {len(entry['blocks'])} blocks" if entry["blocks"] else ""
        print(f"scan_shift: chain {entry['chain']}: {entry['length']} cycles, {entry['flops']} flops{through}, {state}")
    print(f"scan_shift: {stitched} of {scan_flops} scan flops on a chain")
    json.dump({"design": netlist.top, "chains": chains, "scan_flops": scan_flops, "stitched": stitched},
              open(os.path.join(args.out, "chains.json"), "w"), indent=1)

    # Wrappers: each kit cell maps to the RVT model; flops get 10 ps on their outputs
    used = sorted({cell for cell, pins in netlist.insts.values() if kit_name(cell)})
    missing = []
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in used:
            model = models.get(f"{kit_name(cell)}_ASAP7_75t_R")
            if model is None and not any(pins for c, pins in netlist.insts.values() if c == cell):
                # Physical cells without pins (taps, fill, decap)
                out.write(f"module sc_{cell};\nendmodule\n")
                continue
            if model is None:
                missing.append(cell)
                continue
            ports = model["ports"]
            out.write(f"module sc_{cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {model['dir'][port]} {port};\n")
            delayed = [p for p in ports if model["flop"] and model["dir"][p] == "output"]
            for port in delayed:
                out.write(f"  wire {port}_cell;\n  assign #0.01 {port} = {port}_cell;\n")
            connections = ", ".join(f".{p}({p}_cell)" if p in delayed else f".{p}({p})" for p in ports)
            out.write(f"  {kit_name(cell)}_ASAP7_75t_R u_cell ({connections});\nendmodule\n")
        for cell, data in blocks.items():
            out.write(block_stub(cell, data, netlist))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")

    # Netlist with the wrapper names
    cell_line = re.compile(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(\s)")
    with open(args.netlist) as src, open(os.path.join(args.out, "netlist_sim.v"), "w") as dst:
        for line in src:
            dst.write(cell_line.sub(r"\1sc_\2\3", line))

    # Patterns and bench
    count = len(chains)
    cycles = max(entry["length"] for entry in chains) + MARGIN + 1
    patterns = [pattern(entry["chain"], cycles) for entry in chains]
    with open(os.path.join(args.out, "pattern.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[k][cycle]) for k in reversed(range(count))) + "\n")
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), netlist, count, cycles, args.out)
    print(f"scan_shift: bench shifts {cycles} cycles, chain length + {MARGIN} + 1")


def block_stub(cell, data, netlist):
    # Ports as the first instance uses them; only the scan chains are modelled.
    pins = next(pins for c, pins in netlist.insts.values() if c == cell)
    lines = [f"module {cell} ({', '.join(pins)});"]
    for pin, bits in pins.items():
        kind = "output" if pin == "scan_out" else "input"
        span = f" [{len(bits) - 1}:0]" if len(bits) > 1 else ""
        lines.append(f"  {kind}{span} {pin};")
    for entry in data["chains"]:
        k, length = entry["chain"], entry["length"]
        lines.append(f"  reg [{length - 1}:0] chain{k};")
        lines.append(f"  always @(posedge clk) chain{k} <= #0.01 scan_en ? {{chain{k}, scan_in[{k}]}} : {length}'bx;")
        lines.append(f"  assign scan_out[{k}] = chain{k}[{length - 1}] ^ 1'b{int(entry['inverting'])};")
    lines.append("endmodule\n")
    return "\n".join(lines) + "\n"


def write_bench(path, netlist, count, cycles, out):
    clocks = [n for n, (d, s) in netlist.ports.items() if d == "input" and n.endswith("clk")]
    if not clocks:
        raise NetlistError("no clock input (a port named *clk)")
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  reg clk = 1'b0;\n  reg [{count - 1}:0] scan_in = 'x;\n  wire [{count - 1}:0] scan_out;")
    lines.append(f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];\n  integer cycle, fd;")
    connections = []
    for name, (kind, span) in netlist.ports.items():
        if name in clocks:
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")
    # Unknown scan_in until the first pattern bit, so that nothing known arrives before it
    lines.append("  // 100 MHz shift clock on every clock port\n  always #5 clk = ~clk;")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{out}/pattern.mem\", pattern);")
    lines.append(f"    fd = $fopen(\"{out}/scan_out.txt\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);\n      $fdisplay(fd, \"%b\", scan_out);\n      scan_in = pattern[cycle];")
    lines.append("      if (cycle % 500 == 0) begin\n        $display(\"scan_shift_tb: cycle %0d\", cycle);\n        $fflush;\n      end")
    lines.append("    end\n    $fclose(fd);\n    $display(\"scan_shift_tb: done\");\n    $finish;\n  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# Verdict
def judge(args):
    data = json.load(open(os.path.join(args.out, "chains.json")))
    chains = data["chains"]
    path = os.path.join(args.out, "scan_out.txt")
    samples = [line.strip() for line in open(path)] if os.path.exists(path) else []
    cycles = max(entry["length"] for entry in chains) + MARGIN + 1
    if len(samples) != cycles:
        print(f"scan_shift: {len(samples)} samples in {path}, expected {cycles}")
        return False
    ok = True
    print(f"{'chain':>5} {'length':>7} {'flops':>6} {'parity':>13} {'arrival':>8} {'errors':>7}  verdict")
    for entry in chains:
        k = entry["chain"]
        seen = [line[len(line) - 1 - k].lower() for line in samples]
        arrival = next((t for t, bit in enumerate(seen) if bit in "01"), None)
        bad = 0
        if entry["error"] is None:
            expect = pattern(k, cycles)
            parity = int(entry["inverting"])
            for t in range(cycles):
                want = str(expect[t - entry["length"]] ^ parity) if t >= entry["length"] else "x"
                if t >= entry["length"] or seen[t] != "x":
                    bad += seen[t] != want
        passed = entry["error"] is None and arrival == entry["length"] and bad == 0
        ok &= passed
        verdict = "pass" if passed else f"FAIL {entry['error'] or 'pattern differs'}"
        arrived = "never" if arrival is None else str(arrival)
        parity = "inverting" if entry["inverting"] else "non-inverting"
        print(f"{k:>5} {entry['length']:>7} {entry['flops']:>6} {parity:>13} {arrived:>8} {bad:>7}  {verdict}")
    if data["stitched"] != data["scan_flops"]:
        print(f"scan_shift: {data['scan_flops'] - data['stitched']} scan flops on no chain")
        ok = False
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stdcell")
    parser.add_argument("--block-chains")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        elif not judge(args):
            sys.exit(1)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
