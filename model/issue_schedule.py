#!/usr/bin/env python3
"""Tringa issue stage cycle model"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tasm  # noqa: E402
import tringa_model  # noqa: E402

FETCH_BUFFER_WORDS = 16
JUMP_RESTART = 3
EXECUTE_RESTART = 5
SEND_CREDITS = 6
CREDIT_LOOP = 5
RECEIVE_FIFO_ENTRIES = 2


# Dynamic trace
class IdealChannelTile(tringa_model.Tile):
    """A tile whose v30 always holds a flit and whose v31 always has a credit."""

    class AlwaysFull:
        def __bool__(self):
            return True

        def __len__(self):
            return 1

    def __init__(self):
        super().__init__(0, None)
        self.receive_fifo = self.AlwaysFull()

    def pop(self):
        return 0x3F803F803F803F80

    def push(self, data):
        self.sent += 1


def trace_program(program, symbols=None, limit=100_000):
    """Run a program on one tile with an ideal channel and return its executed instructions."""
    tile = IdealChannelTile()
    for word, value in program.words().items():
        tile.write_word(word, value)
    tile.state = "running"
    trace = []
    while tile.state == "running" and len(trace) < limit:
        pc = tile.pc
        instruction = tile.fetch()
        tile.step()
        if instruction is None:
            break
        trace.append(Instruction(pc, instruction, tile.pc))
    return trace


# Instruction properties
class Instruction:
    def __init__(self, pc, decoded, next_pc):
        self.pc = pc
        self.decoded = decoded
        self.name = decoded[0]
        self.next_pc = next_pc
        self.taken = next_pc != ((pc + 4) & 0x3FFF)
        self.integer_reads = []
        self.integer_write = None
        self.integer_latency = 1
        self.vector_reads = []
        self.vector_writes = []
        self.slot = 0
        self.pop = tringa_model.pops(decoded)
        self.push = False
        self.lane = False
        self.memory = False
        self.partial_store = False
        self.vector_words = 0
        self.vector_store = False
        self.serial = False
        self.classify(decoded)

    def classify(self, decoded):
        name = self.name
        if name in ("lui", "auipc", "jal"):
            self.integer_write = decoded[1]
        elif name == "jalr":
            self.integer_write, self.integer_reads = decoded[1], [decoded[2]]
        elif name == "branch":
            self.integer_reads = [decoded[2], decoded[3]]
        elif name == "load":
            self.integer_write, self.integer_reads = decoded[2], [decoded[3]]
            self.integer_latency = 4
            self.memory = True
        elif name == "store":
            self.integer_reads = [decoded[2], decoded[3]]
            self.memory = self.partial_store = True
        elif name == "opimm":
            self.integer_write, self.integer_reads = decoded[2], [decoded[3]]
        elif name == "op":
            self.integer_write, self.integer_reads = decoded[2], [decoded[3], decoded[4]]
        elif name == "csr":
            funct3, rd, source = decoded[1], decoded[2], decoded[3]
            self.integer_write = rd
            self.integer_reads = [] if funct3 >= 5 else [source]
            self.serial = True
        elif name in ("fence.i", "halt"):
            self.serial = True
        elif name == "vmv":
            vd, vs1 = decoded[1], decoded[2]
            self.slot = None
            self.push = vd == 31
            self.vector_reads = [] if vs1 == 30 else [(vs1, 0)]
            self.vector_writes = [] if vd == 31 else [(vd, 1)]
        elif name in ("vfwmaccbf16", "vfadd", "vmfeq", "vmflt", "vmfle"):
            vd, vs1, vs2 = decoded[1], decoded[2], decoded[3]
            self.slot = 1
            self.lane = True
            if name == "vfwmaccbf16":
                sources = [vs1, vs2, vd, vd + 1]
                self.vector_writes = [vd, vd + 1]
            else:
                sources = [vs1, vs1 + 1, vs2, vs2 + 1]
                self.vector_writes = [vd, vd + 1] if name == "vfadd" else [vd]
            self.vector_reads = [(register, 0) for register in sources if register != 30]
        elif name == "vload":
            count, vd, rs1 = decoded[1], decoded[2], decoded[3]
            self.integer_reads = [rs1]
            self.memory = True
            self.vector_words = count
            self.vector_writes = [(vd + k, 4 + k) for k in range(count)]
        elif name == "vstore":
            count, vs3, rs1 = decoded[1], decoded[2], decoded[3]
            self.integer_reads = [rs1]
            self.memory = self.vector_store = True
            self.vector_words = count
            self.vector_reads = [(vs3 + k, k) for k in range(count)]
        self.integer_reads = [register for register in self.integer_reads if register]
        if self.integer_write == 0:
            self.integer_write = None

    def text(self):
        return disassemble(self.decoded)

    def jump(self):
        return self.name in ("jal", "jalr")

    def backward_in_buffer(self):
        if self.name != "branch":
            return False
        offset = self.decoded[4]
        return offset < 0 and (self.pc >> 3) - ((self.pc + offset) >> 3) < FETCH_BUFFER_WORDS

    def predicted_taken(self):
        return self.backward_in_buffer()

    def mispredicted(self):
        return self.name == "branch" and self.taken != self.predicted_taken()


REGISTER_NAMES = {value: name for name, value in tasm.ABI_NAMES.items() if name not in ("fp",)}
BRANCH_NAMES = {value: name for name, value in tasm.BRANCH_OPS.items()}
LOAD_NAMES = {value: name for name, value in tasm.LOAD_OPS.items()}
STORE_NAMES = {value: name for name, value in tasm.STORE_OPS.items()}
IMMEDIATE_NAMES = {value: name for name, value in tasm.IMMEDIATE_OPS.items()}
REGISTER_OP_NAMES = {value: name for name, value in tasm.REGISTER_OPS.items()}
CSR_OP_NAMES = {value: name for name, value in tasm.CSR_OPS.items()}
CSR_REGISTER_NAMES = {value: name for name, value in tasm.CSR_NAMES.items()}


def disassemble(decoded):
    name = decoded[0]
    x = REGISTER_NAMES.get
    if name in ("lui", "auipc"):
        return f"{name} {x(decoded[1])}, {decoded[2] >> 12:#x}"
    if name == "jal":
        return f"jal {x(decoded[1])}, {decoded[2]:+d}"
    if name == "jalr":
        return f"jalr {x(decoded[1])}, {decoded[3]}({x(decoded[2])})"
    if name == "branch":
        return f"{BRANCH_NAMES[decoded[1]]} {x(decoded[2])}, {x(decoded[3])}, {decoded[4]:+d}"
    if name == "load":
        return f"{LOAD_NAMES[decoded[1]]} {x(decoded[2])}, {decoded[4]}({x(decoded[3])})"
    if name == "store":
        return f"{STORE_NAMES[decoded[1]]} {x(decoded[3])}, {decoded[4]}({x(decoded[2])})"
    if name == "opimm":
        funct3 = decoded[1]
        if funct3 in (1, 5):
            mnemonic = "slli" if funct3 == 1 else ("srai" if decoded[5] == 0x20 else "srli")
            return f"{mnemonic} {x(decoded[2])}, {x(decoded[3])}, {decoded[4] & 0x1F}"
        return f"{IMMEDIATE_NAMES[funct3]} {x(decoded[2])}, {x(decoded[3])}, {decoded[4]}"
    if name == "op":
        return f"{REGISTER_OP_NAMES[(decoded[1], decoded[5])]} {x(decoded[2])}, {x(decoded[3])}, {x(decoded[4])}"
    if name == "csr":
        csr = CSR_REGISTER_NAMES.get(decoded[4], f"{decoded[4]:#x}")
        source = decoded[3] if decoded[1] >= 5 else x(decoded[3])
        return f"{CSR_OP_NAMES[decoded[1]]} {x(decoded[2])}, {csr}, {source}"
    if name == "halt":
        return "ecall"
    if name in ("fence", "fence.i"):
        return name
    if name == "vmv":
        return f"vmv.v.v v{decoded[1]}, v{decoded[2]}"
    if name == "vfwmaccbf16":
        return f"vfwmaccbf16.vv v{decoded[1]}, v{decoded[2]}, v{decoded[3]}"
    if name in ("vfadd", "vmfeq", "vmflt", "vmfle"):
        return f"{name}.vv v{decoded[1]}, v{decoded[3]}, v{decoded[2]}"
    if name == "vload":
        return f"vl{decoded[1]}re64.v v{decoded[2]}, ({x(decoded[3])})"
    return f"vs{decoded[1]}r.v v{decoded[2]}, ({x(decoded[3])})"


# Channel flags
class IdealChannel:
    def send_ready(self):
        return True

    def recv_ready(self):
        return True

    def end_cycle(self, pushes, pops):
        pass


class ModelledChannel:
    """Send credits with a fixed return loop and a two-entry receive FIFO behind a source that never runs dry."""

    def __init__(self, refill_on_dequeue, credit_loop=CREDIT_LOOP):
        self.refill_on_dequeue = refill_on_dequeue
        self.credit_loop = credit_loop
        self.credits = SEND_CREDITS
        self.returns = {}
        self.entries = RECEIVE_FIFO_ENTRIES
        self.claimed = 0
        self.dequeue_next = 0
        self.cycle = 0
        self.send_flag = True
        self.receive_flag = True

    def send_ready(self):
        return self.send_flag

    def recv_ready(self):
        return self.receive_flag

    def end_cycle(self, pushes, pops):
        # Return each credit at the end of c4, so a push can spend it again in c5
        self.credits -= pushes
        if pushes:
            back = self.cycle + self.credit_loop - 1
            self.returns[back] = self.returns.get(back, 0) + pushes
        self.credits += self.returns.pop(self.cycle, 0)

        # Dequeue last cycle's pop and let a new flit in where there is room
        dequeue = self.dequeue_next
        room = self.entries < RECEIVE_FIFO_ENTRIES or (self.refill_on_dequeue and dequeue)
        self.entries += (1 if room else 0) - dequeue
        self.claimed += pops - dequeue
        self.dequeue_next = pops

        self.send_flag = self.credits > 0
        self.receive_flag = self.entries - self.claimed > 0
        self.cycle += 1


class RingChannel(ModelledChannel):
    """Receive side fed by the upstream tile, whose flit reaches the receive FIFO at the end of c4."""

    def __init__(self, refill_on_dequeue, latency):
        super().__init__(refill_on_dequeue, latency)
        self.entries = 0
        self.receive_flag = False
        self.queue = 0
        self.queue_peak = 0
        self.arrivals = {}

    def end_cycle(self, pushes, pops):
        self.credits -= pushes
        if pushes:
            back = self.cycle + self.credit_loop - 1
            self.returns[back] = self.returns.get(back, 0) + pushes
        self.credits += self.returns.pop(self.cycle, 0)

        # Move one flit a cycle from the input queue into the receive FIFO, in arrival order
        dequeue = self.dequeue_next
        self.queue += self.arrivals.pop(self.cycle, 0)
        room = self.entries < RECEIVE_FIFO_ENTRIES or (self.refill_on_dequeue and dequeue)
        moved = 1 if room and self.queue else 0
        self.queue -= moved
        self.queue_peak = max(self.queue_peak, self.queue)
        self.entries += moved - dequeue
        self.claimed += pops - dequeue
        self.dequeue_next = pops

        self.send_flag = self.credits > 0
        self.receive_flag = self.entries - self.claimed > 0
        self.cycle += 1


def run_ring(trace, lanes, refill_on_dequeue, latency=5, tiles=8, limit=100_000):
    """Run one trace on a ring of tiles, each sending to the next, and return tile 0's rows."""
    channels = [RingChannel(refill_on_dequeue, latency) for _ in range(tiles)]
    schedulers = [Scheduler(trace, lanes, channel) for channel in channels]
    idle = 0
    while not all(scheduler.done() for scheduler in schedulers) and idle < 50:
        before = [scheduler.index for scheduler in schedulers]
        pushes = [scheduler.step() for scheduler in schedulers]
        cycle = schedulers[0].cycle - 1
        for tile, count in enumerate(pushes):
            if count:
                downstream = channels[(tile + 1) % tiles]
                arrival = cycle + latency - 1
                downstream.arrivals[arrival] = downstream.arrivals.get(arrival, 0) + count
        moved = any(scheduler.index != index for scheduler, index in zip(schedulers, before))
        idle = 0 if moved else idle + 1
        if cycle >= limit:
            break
    stuck = not all(scheduler.done() for scheduler in schedulers)
    return schedulers[0].rows, stuck, max(channel.queue_peak for channel in channels)


# Scheduler
class Scheduler:
    def __init__(self, trace, lanes=2, channel=None):
        self.trace = trace
        self.occupancy = 4 // lanes
        self.channel = channel or IdealChannel()
        self.integer_ready = [0] * 32
        self.vector_ready = [0] * 32
        self.vector_written = [-1] * 32
        self.vector_last_read = [-1] * 32
        self.lane_free = 0
        self.memory_free = 0
        self.memory_blocked = set()
        self.store_blocked = set()
        self.slot0_move_blocked = set()
        self.front_end_ready = 0
        self.rows = []
        self.index = 0
        self.cycle = 0

    # Per-instruction timing
    def vector_write_times(self, instruction):
        """Return (register, first consumer issue offset, write cycle offset) for each written register."""
        if instruction.lane:
            ready = 5 + self.occupancy
            return [(register, ready, ready) for register in instruction.vector_writes]
        return [(register, ready, ready) for register, ready in instruction.vector_writes]

    def blocked_reason(self, instruction, cycle, slot):
        """Return why the instruction cannot issue in this cycle and slot, or None."""
        for register in instruction.integer_reads:
            if self.integer_ready[register] > cycle:
                return f"x{register} not ready"
        for register, offset in instruction.vector_reads:
            if self.vector_ready[register] > cycle + offset:
                return f"v{register} not ready"
        for register, _, written in self.vector_write_times(instruction):
            if cycle + written <= self.vector_written[register]:
                return f"v{register} write order"
            if cycle + written < self.vector_last_read[register]:
                return f"v{register} still read by a store"
        if instruction.lane and cycle < self.lane_free:
            return "lanes busy"
        if instruction.memory:
            if cycle < self.memory_free or cycle in self.memory_blocked:
                return "local store busy"
            if (instruction.partial_store or instruction.vector_store) and cycle in self.store_blocked:
                return "store merge pending"
        if instruction.name == "vmv" and slot == 0 and cycle in self.slot0_move_blocked:
            return "store reads registers"
        if instruction.push and not self.channel.send_ready():
            return "no send credit"
        if instruction.pop and not self.channel.recv_ready():
            return "receive FIFO empty"
        return None

    def slots(self, older, younger):
        """Return the slots of a pair, or None when the slots clash."""
        if older.slot is None and younger.slot is None:
            return None
        if older.slot is None:
            return 1 - younger.slot, younger.slot
        if younger.slot is None:
            return older.slot, 1 - older.slot
        return (older.slot, younger.slot) if older.slot != younger.slot else None

    def depends(self, older, younger):
        written = set()
        if older.integer_write is not None:
            written.add(("x", older.integer_write))
        written |= {("v", register) for register, _, _ in self.vector_write_times(older)}
        read = {("x", register) for register in younger.integer_reads}
        read |= {("v", register) for register, _ in younger.vector_reads}
        read |= {("v", register) for register, _, _ in self.vector_write_times(younger)}
        return bool(written & read)

    def pair_reason(self, older, younger, cycle):
        if older.serial or older.jump() or (older.name == "branch" and older.predicted_taken()):
            return "older ends the pair"
        if older.mispredicted():
            return "older mispredicts"
        if younger.serial and younger.name == "csr":
            return "CSR issues alone"
        slots = self.slots(older, younger)
        if slots is None:
            return "two vmv.v.v" if older.slot is None else "slot clash"
        if self.depends(older, younger):
            return "depends on older"
        if older.push and younger.push:
            return "two pushes"
        if older.pop and younger.pop:
            return "two pops"
        return self.blocked_reason(younger, cycle, slots[1])

    def commit(self, instruction, cycle, slot):
        if instruction.integer_write is not None:
            self.integer_ready[instruction.integer_write] = cycle + instruction.integer_latency
        for register, ready, written in self.vector_write_times(instruction):
            self.vector_ready[register] = cycle + ready
            self.vector_written[register] = cycle + written
        for register, offset in instruction.vector_reads:
            self.vector_last_read[register] = max(self.vector_last_read[register], cycle + 1 + offset)
        if instruction.lane:
            self.lane_free = cycle + self.occupancy
        if instruction.vector_words:
            self.memory_free = cycle + instruction.vector_words
        if instruction.partial_store:
            self.memory_blocked.add(cycle + 2)
            self.store_blocked.update((cycle + 1, cycle + 2))
        if instruction.vector_store:
            self.slot0_move_blocked.update(range(cycle, cycle + instruction.vector_words))
        if instruction.mispredicted() or instruction.name == "jalr" or instruction.name == "fence.i":
            self.front_end_ready = cycle + EXECUTE_RESTART
        elif instruction.name == "jal":
            self.front_end_ready = cycle + JUMP_RESTART

    def run(self, limit=100_000):
        while not self.done() and self.cycle < limit:
            self.step()
        return self.rows

    def done(self):
        return self.index >= len(self.trace)

    def step(self):
        """Issue for one cycle and return the number of pushes."""
        cycle = self.cycle
        issued = []
        note = ""
        if self.done():
            note = "finished"
        elif cycle < self.front_end_ready:
            note = "front end restart"
        else:
            older = self.trace[self.index]
            younger = self.trace[self.index + 1] if self.index + 1 < len(self.trace) else None

            # Place a vmv.v.v opposite its partner, else in slot 1
            older_slot = older.slot if older.slot is not None else 1
            if younger is not None:
                pair = self.slots(older, younger)
                if older.slot is None and pair is not None:
                    older_slot = pair[0]
            reason = self.blocked_reason(older, cycle, older_slot)
            if reason and older.slot is None:
                older_slot = 1 - older_slot
                reason = self.blocked_reason(older, cycle, older_slot)

            if reason:
                note = f"stall: {reason}"
            else:
                issued.append((older, older_slot))
                if younger is not None:
                    why = self.pair_reason(older, younger, cycle)
                    if why is None:
                        issued.append((younger, 1 - older_slot))
                    else:
                        note = why
                for instruction, slot in issued:
                    self.commit(instruction, cycle, slot)
                self.index += len(issued)

        pushes = sum(instruction.push for instruction, _ in issued)
        pops = sum(instruction.pop for instruction, _ in issued)
        self.channel.end_cycle(pushes, pops)
        self.rows.append((cycle, issued, note))
        self.cycle = cycle + 1
        return pushes


# Memory words in flight
def memory_words_by_cycle(rows):
    words = {}
    for cycle, issued, _ in rows:
        for instruction, _ in issued:
            count = instruction.vector_words or (1 if instruction.memory else 0)
            for k in range(count):
                words[cycle + 2 + k] = words.get(cycle + 2 + k, 0) + 1
    return words


def loop_iterations(rows, loop_pc):
    starts = [cycle for cycle, issued, _ in rows for instruction, _ in issued if instruction.pc == loop_pc]
    return list(zip(starts, starts[1:]))


def print_table(rows, first, last, words):
    print(f"{'cycle':>5}  {'slot 0':<24} {'slot 1':<30} push pop lane word  note")
    for cycle, issued, note in rows[first:last]:
        by_slot = {slot: instruction for instruction, slot in issued}
        order = "" if len(issued) < 2 or issued[0][1] == 0 else " (slot 1 older)"
        slot0 = by_slot[0].text() if 0 in by_slot else ""
        slot1 = by_slot[1].text() if 1 in by_slot else ""
        pushes = sum(instruction.push for instruction, _ in issued)
        pops = sum(instruction.pop for instruction, _ in issued)
        lane = sum(instruction.lane for instruction, _ in issued)
        print(f"{cycle - first:>5}  {slot0:<24} {slot1:<30} {pushes:>4} {pops:>3} {lane:>4} {words.get(cycle, 0):>4}"
              f"  {note}{order}")


def summarise(rows, start, end, words):
    issued = [instruction for cycle, group, _ in rows[start:end] for instruction, _ in group]
    pushes = [sum(i.push for i, _ in group) for _, group, _ in rows[start:end]]
    pops = [sum(i.pop for i, _ in group) for _, group, _ in rows[start:end]]
    lane_operations = sum(instruction.lane for instruction in issued)
    macs = sum(4 for instruction in issued if instruction.name == "vfwmaccbf16")
    word_counts = [words.get(cycle, 0) for cycle in range(start, end)]
    return {
        "cycles": end - start,
        "instructions": len(issued),
        "push per cycle": "1 in every cycle" if set(pushes) == {1} else str(pushes),
        "pop per cycle": "1 in every cycle" if set(pops) == {1} else str(pops),
        "lane operations": lane_operations,
        "MACs per cycle": macs / (end - start),
        "words moved by slot 0": sum(word_counts),
        "words per cycle": "1 in every cycle" if set(word_counts) == {1} else str(word_counts),
    }


def main():
    parser = argparse.ArgumentParser(description="Schedule a tile program through the issue stage.")
    parser.add_argument("source", nargs="?", default=os.path.relpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "kernel.s")))
    parser.add_argument("-D", "--define", action="append", default=["TILE=0"], metavar="NAME=VALUE")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--loop", default="loop", help="label of the loop to measure")
    parser.add_argument("--channel", choices=("ideal", "fifo", "fifo-no-refill"), default="ideal",
                        help="ideal flags, or credits and a two-entry receive FIFO (refilled in the "
                             "cycle it dequeues, or not)")
    parser.add_argument("--ring", action="store_true",
                        help="run eight copies, each sending to the next, instead of an ideal channel")
    parser.add_argument("--latency", type=int, default=5,
                        help="ring only: cycles from a push's issue to the first pop's issue downstream")
    parser.add_argument("--show", type=int, default=2, help="iterations to print")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless steady iterations meet the sustained kernel figures")
    args = parser.parse_args()

    program = tasm.assemble_file(args.source, tasm.parse_definitions(args.define))
    print(f"assembled {args.source}: {len(program.listing)} items")
    trace = trace_program(program)
    print(f"traced {len(trace)} instructions with an ideal channel")
    channel = {"ideal": IdealChannel(), "fifo": ModelledChannel(True),
               "fifo-no-refill": ModelledChannel(False)}[args.channel]
    if args.ring:
        rows, stuck, queue_peak = run_ring(trace, args.lanes, args.channel != "fifo-no-refill", args.latency)
        print(f"ring of eight tiles, {args.latency} cycles a hop, input queue peak {queue_peak} flits")
        if stuck:
            print(f"error: the ring stops at cycle {len(rows) - 50} with flits waiting on each other")
            return 1
    else:
        rows = Scheduler(trace, args.lanes, channel).run()
    words = memory_words_by_cycle(rows)
    print(f"scheduled in {len(rows)} cycles, LANES = {args.lanes}, channel {'ring' if args.ring else args.channel}")

    iterations = loop_iterations(rows, program.labels[args.loop])
    if len(iterations) < 3:
        print("error: fewer than three loop iterations to measure")
        return 1
    steady = iterations[1:-1]
    first, last = steady[0][0], steady[min(args.show, len(steady)) - 1][1]
    print(f"\niterations {2} to {1 + min(args.show, len(steady))} (cycles {first} to {last - 1}):")
    print_table(rows, first, last, words)

    print("\nsteady iterations:")
    print(f"{'start':>5} {'cycles':>6} {'instr':>5} {'lane':>4} {'words':>5} {'MAC/cyc':>7}  push  pop  words")
    failures = 0
    for start, end in steady:
        figures = summarise(rows, start, end, words)
        ok = (figures["cycles"] == 16 and figures["instructions"] == 29 and figures["lane operations"] == 8
              and figures["words moved by slot 0"] == 16 and figures["push per cycle"] == "1 in every cycle"
              and figures["pop per cycle"] == "1 in every cycle"
              and figures["words per cycle"] == "1 in every cycle")
        failures += not ok
        print(f"{start:>5} {figures['cycles']:>6} {figures['instructions']:>5} {figures['lane operations']:>4} "
              f"{figures['words moved by slot 0']:>5} {figures['MACs per cycle']:>7.2f}  "
              f"{'1/cyc' if figures['push per cycle'].startswith('1 in') else 'short':>5} "
              f"{'1/cyc' if figures['pop per cycle'].startswith('1 in') else 'short':>5} "
              f"{'1/cyc' if figures['words per cycle'].startswith('1 in') else 'short':>5}  "
              f"{'meets' if ok else 'misses'}")
    print(f"{len(steady) - failures} of {len(steady)} steady iterations meet 16 cycles, 29 instructions, "
          "8 lane operations, 16 words and one push and one pop a cycle")
    if args.check and failures:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
