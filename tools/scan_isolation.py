#!/usr/bin/env python3
"""Scan input isolation in functional mode: a structural proof on the final netlists.

The functional mode's constraints (constraints/cluster_func.sdc) declare the setup check from every
scan_in port false, because scan_en is held at 0 in that mode. This script proves the claim on the
netlists of both levels, the tile's and the cluster's, which instantiates the tile as a block:

1. scan_en reaches the SE pin of each scan flop below through buffers and an even number of
   inverters only, so that pin is 0 whenever scan_en is 0; at the cluster, it reaches each tile's
   scan_en pin the same way, and in the tile, each flop's SE pin from the tile's scan_en port.
2. Each scan_in port reaches, through buffers and inverters only, nothing but SI pins of scan flops
   (and, at the cluster, scan_in pins of tiles whose scan_in port passes the same test in the
   tile's netlist). Any other load (a gate, a D pin, a macro pin, an output port) fails the proof,
   as does a scan_in port that reaches no SI pin.
3. The kit's Liberty gives each of those flops' masters a next state that does not depend on SI
   when SE is 0.

Together: with scan_en at 0, no value on a scan_in port reaches a register's state or an output,
so no setup check from a scan_in port is a true path in that mode.
"""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, NetlistError, read_models  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+$")


class ProofError(Exception):
    pass


def base_name(cell):
    match = CELL.match(cell)
    return match.group(1) if match else None


class Level:
    """One netlist's connectivity: the loads of each net bit, with each pin's direction."""

    def __init__(self, path, models, blocks):
        self.path = path
        self.netlist = Netlist(path)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in self.netlist.insts.items():
            # The kit's models are RVT only, and each Vt's cell has the RVT cell's pins.
            model = models.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))
            for pin, bits in pins.items():
                if model is not None:
                    kind = model["dir"].get(pin)
                elif cell in blocks:
                    kind = blocks[cell].get(pin)
                else:
                    kind = None
                for bit in bits:
                    if kind == "output":
                        self.outputs.setdefault(bit, []).append((name, pin))
                    else:
                        # An unknown direction counts as a load, which the proof then rejects.
                        self.loads.setdefault(bit, []).append((name, pin, bit))
        for lhs, rhs in self.netlist.assigns:
            self.loads.setdefault(rhs, []).append(("=", lhs, rhs))
        self.output_bits = set()
        for port, (direction, span) in self.netlist.ports.items():
            if direction == "output":
                bits = Netlist.bits(port, *span) if span else [port]
                self.output_bits.update(bits)

    def cell(self, inst):
        return self.netlist.insts[inst][0]

    def pin_bits(self, inst, pin):
        return self.netlist.insts[inst][1].get(pin) or []

    def cone(self, start):
        """Loads reached from the net bit start through buffers and inverters, with their parity.

        Returns a list of (kind, detail, parity): kind is 'pin' for an instance pin that is neither a
        buffer's nor an inverter's input, and 'port' for an output port of the netlist."""
        found = []
        seen = set()
        queue = [(start, 0)]
        while queue:
            net, parity = queue.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if net in self.output_bits:
                found.append(("port", net, parity))
            for inst, pin, bit in self.loads.get(net, []):
                if inst == "=":
                    queue.append((pin, parity))
                    continue
                base = base_name(self.cell(inst))
                through = None
                if base and re.match(r"(BUF|HB)", base) and pin == "A":
                    through = parity
                elif base and base.startswith("INV") and pin == "A":
                    through = parity ^ 1
                if through is not None:
                    out = self.pin_bits(inst, "Y")
                    if len(out) != 1:
                        raise ProofError(f"{self.path}: {inst} ({self.cell(inst)}) has no single Y net")
                    queue.append((out[0], through))
                else:
                    found.append(("pin", (inst, pin, bit), parity))
        return found


def pin_index(level, inst, pin, bit):
    """The bit position of net bit on an instance's bus pin, as 'pin[index]' or 'pin'."""
    bits = level.pin_bits(inst, pin)
    if len(bits) == 1:
        return pin
    return f"{pin}[{len(bits) - 1 - bits.index(bit)}]"


def port_bits(level, name):
    direction, span = level.netlist.ports.get(name, (None, None))
    if direction is None:
        raise ProofError(f"{level.path}: no port {name}")
    return Netlist.bits(name, *span) if span else [name]


def held_low(level, port):
    """Instance pins that are 0 whenever the input port is 0, through buffers and even inverters."""
    low = set()
    for kind, detail, parity in level.cone(port):
        if kind == "pin" and parity == 0:
            inst, pin, bit = detail
            low.add((inst, pin_index(level, inst, pin, bit)))
    return low


# Liberty: a scan flop's next state with SE at 0
def liberty_next_state(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ProofError(f"{path} has no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    match = re.search(r'next_state\s*:\s*"([^"]+)"', body)
    if not match:
        raise ProofError(f"{cell} in {path} has no next_state")
    return match.group(1)


def evaluate(expression, values):
    """A Liberty function at the given pin values: ! binds first, then ^, then *, then +."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ProofError(f"next_state '{expression}': unbalanced parentheses")
            return value
        if token in values:
            return values[token]
        raise ProofError(f"next_state '{expression}': unknown token {token!r}")

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() == "*":
            take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() == "+":
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if peek() is not None:
        raise ProofError(f"next_state '{expression}': unparsed {peek()!r}")
    return value


def ignores_si(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if "SI" not in names or "SE" not in names:
        raise ProofError(f"next_state '{expression}' does not name SE and SI")
    others = [name for name in names if name not in ("SE", "SI")]
    for combination in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, combination), SE=0)
        if evaluate(expression, dict(values, SI=0)) != evaluate(expression, dict(values, SI=1)):
            return False
    return True


def prove_level(level, label, blocks_ok):
    """Checks 1 and 2 on one netlist. blocks_ok maps a block's cell to its isolated scan_in pins.

    Returns (proved scan_in port bits, scan flop masters reached, table lines, errors)."""
    errors = []
    lines = []
    masters = set()
    proved = set()
    low = held_low(level, "scan_en")
    for bit in port_bits(level, "scan_in"):
        flops = 0
        blocks = 0
        bad = []
        for kind, detail, parity in level.cone(bit):
            if kind == "port":
                bad.append(f"output port {detail}")
                continue
            inst, pin, net = detail
            cell = level.cell(inst)
            base = base_name(cell)
            if base and SCAN_FLOP.match(base) and pin == "SI":
                if (inst, "SE") not in low:
                    bad.append(f"{inst}/SE is not held at 0 by scan_en")
                    continue
                masters.add(cell)
                flops += 1
            elif cell in blocks_ok and pin == "scan_in":
                index = pin_index(level, inst, pin, net)
                if index not in blocks_ok[cell]:
                    bad.append(f"{inst}/{index}: that scan input is not isolated inside {cell}")
                elif (inst, "scan_en") not in low:
                    bad.append(f"{inst}/scan_en is not held at 0 by scan_en")
                else:
                    blocks += 1
            else:
                bad.append(f"{inst}/{pin} ({cell})")
        if not flops and not blocks and not bad:
            bad.append("reaches no SI pin")
        status = "isolated" if not bad else "NOT ISOLATED"
        lines.append(f"{label:8} {bit:14} {flops:5} SI pins {blocks:3} tile pins  {status}")
        for item in bad[:5]:
            lines.append(f"{'':8} {'':14} load: {item}")
        if len(bad) > 5:
            lines.append(f"{'':8} {'':14} and {len(bad) - 5} more")
        if bad:
            errors.append(f"{label} {bit}: {len(bad)} loads outside the proof")
        else:
            proved.add(bit)
    return proved, masters, lines, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--cluster", required=True, help="the cluster's final netlist")
    parser.add_argument("--block", default="tile", help="the tile's module name in the cluster")
    parser.add_argument("--stdcell", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--liberty", required=True, help="the kit's NLDM Liberty folder")
    args = parser.parse_args()

    try:
        models = read_models(args.stdcell)
        tile = Level(args.tile, models, {})
        tile_ports = {name: direction for name, (direction, span) in tile.netlist.ports.items()}
        proved_tile, masters, lines, errors = prove_level(tile, "tile", {})
        cluster = Level(args.cluster, models, {args.block: tile_ports})
        if not any(cell == args.block for cell, pins in cluster.netlist.insts.values()):
            raise ProofError(f"{args.cluster} holds no {args.block} instance")
        # Block pins are named by their bit, as 'scan_in[k]'
        isolated = {args.block: {bit for bit in proved_tile}}
        proved_cluster, cluster_masters, cluster_lines, cluster_errors = prove_level(cluster, "cluster", isolated)
        masters |= cluster_masters
        lines += cluster_lines
        errors += cluster_errors

        # Check 3 on every master reached
        for cell in sorted(masters):
            vt = CELL.match(cell).group(2)
            path = os.path.join(args.liberty, f"asap7sc7p5t_SEQ_{VT_LIBRARY[vt]}_TT_nldm_220123.lib")
            if not os.path.isfile(path):
                raise ProofError(f"no Liberty file {path}")
            expression = liberty_next_state(path, cell)
            verdict = ignores_si(expression)
            lines.append(f"liberty  {cell:22} next_state \"{expression}\": "
                         + ("SI has no effect when SE is 0" if verdict else "DEPENDS ON SI when SE is 0"))
            if not verdict:
                errors.append(f"{cell}: next state depends on SI when SE is 0")
        if not masters:
            errors.append("no scan flop was reached")
    except (NetlistError, ProofError, OSError) as error:
        print(f"SCAN-ISOLATION FAIL: {error}")
        return 1

    print("\n".join(lines))
    print(f"scan_isolation: {len(proved_tile)} tile scan inputs and {len(proved_cluster)} cluster scan inputs isolated")
    if errors:
        for error in errors:
            print(f"scan_isolation: {error}")
        print("SCAN-ISOLATION FAIL")
        return 1
    print("SCAN-ISOLATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
