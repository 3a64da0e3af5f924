#!/usr/bin/env python3
"""Tringa cluster functional model"""

import argparse
import os
import re
import sys
from collections import deque
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import tasm  # noqa: E402

TILES = 8
MESH_PORT = 8
STORE_WORDS = 2048
RECEIVE_FIFO_ENTRIES = 2
POINTERS = 12
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

CSR_CYCLE = 0xC00
CSR_MAILBOX = 0x7C0
CSR_CHDEST = 0x7C1

KIND_CHANNEL = 0
KIND_ADDRESS = 1
KIND_DATA = 2
KIND_UNUSED = 3


# Flit fields
def make_flit(port, kind, tag, data):
    return ((port & 0xF) << 68) | ((kind & 3) << 66) | ((tag & 3) << 64) | (data & MASK64)


def flit_port(flit):
    return (flit >> 68) & 0xF


def flit_kind(flit):
    return (flit >> 66) & 3


def flit_tag(flit):
    return (flit >> 64) & 3


def with_port(flit, port):
    return (flit & ((1 << 68) - 1)) | (port << 68)


# Arithmetic
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
ZERO, FINITE, INFINITY, NAN = range(4)


def decode_float(bits, exponent_bits, fraction_bits):
    """Return (class, sign, magnitude, exponent), value = magnitude * 2**exponent."""
    sign = (bits >> (exponent_bits + fraction_bits)) & 1
    biased = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if biased == (1 << exponent_bits) - 1:
        return (NAN if fraction else INFINITY), sign, 0, 0
    if biased == 0:
        # Subnormal inputs are taken as zero of the same sign
        return ZERO, sign, 0, 0
    return FINITE, sign, (1 << fraction_bits) | fraction, biased - bias - fraction_bits


def decode_bf16(bits):
    return decode_float(bits, 8, 7)


def decode_fp32(bits):
    return decode_float(bits, 8, 23)


def round_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent once, to nearest even, into FP32."""
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
    else:
        quotient = magnitude << -shift
    unbiased = exponent + shift + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((unbiased + 127) << 23) | (quotient & 0x7FFFFF)


def add_exact(first, second):
    """Add two decoded values exactly and round once."""
    class1, sign1, magnitude1, exponent1 = first
    class2, sign2, magnitude2, exponent2 = second
    if NAN in (class1, class2):
        return CANONICAL_NAN
    if class1 == INFINITY and class2 == INFINITY:
        return CANONICAL_NAN if sign1 != sign2 else (sign1 << 31) | POSITIVE_INFINITY
    if class1 == INFINITY:
        return (sign1 << 31) | POSITIVE_INFINITY
    if class2 == INFINITY:
        return (sign2 << 31) | POSITIVE_INFINITY
    if class1 == ZERO and class2 == ZERO:
        return (sign1 & sign2) << 31
    base = min(exponent1 if class1 == FINITE else exponent2, exponent2 if class2 == FINITE else exponent1)
    total = 0
    if class1 == FINITE:
        total += (-1) ** sign1 * (magnitude1 << (exponent1 - base))
    if class2 == FINITE:
        total += (-1) ** sign2 * (magnitude2 << (exponent2 - base))
    if total == 0:
        return 0
    return round_fp32(int(total < 0), abs(total), base)


def multiply_exact(first, second):
    """Multiply two decoded values with an unbounded exponent, or return a NaN result."""
    class1, sign1, magnitude1, exponent1 = first
    class2, sign2, magnitude2, exponent2 = second
    sign = sign1 ^ sign2
    if NAN in (class1, class2):
        return NAN, 0, 0, 0
    if INFINITY in (class1, class2):
        if ZERO in (class1, class2):
            return NAN, 0, 0, 0
        return INFINITY, sign, 0, 0
    if ZERO in (class1, class2):
        return ZERO, sign, 0, 0
    return FINITE, sign, magnitude1 * magnitude2, exponent1 + exponent2


def bf16_multiply_add(accumulator, first, second):
    """Return FP32 accumulator + BF16 first * BF16 second."""
    product = multiply_exact(decode_bf16(first), decode_bf16(second))
    if product[0] == NAN:
        return CANONICAL_NAN
    return add_exact(decode_fp32(accumulator), product)


def fp32_add(first, second):
    return add_exact(decode_fp32(first), decode_fp32(second))


def compare_key(bits):
    kind, sign, magnitude, exponent = decode_fp32(bits)
    if kind == NAN:
        return None
    if kind == INFINITY:
        return (-1 if sign else 1, 0)
    if kind == ZERO:
        return (0, Fraction(0))
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return (0, -value if sign else value)


def fp32_compare(first, second):
    """Return (equal, less, less or equal) of two FP32 values."""
    key1, key2 = compare_key(first), compare_key(second)
    if key1 is None or key2 is None:
        return False, False, False
    return key1 == key2, key1 < key2, key1 <= key2


# Element layout
def bf16_element(register, index):
    return (register >> (16 * index)) & 0xFFFF


def fp32_element(low, high, index):
    register = low if index < 2 else high
    return (register >> (32 * (index % 2))) & MASK32


def pack_fp32(elements):
    low = elements[0] | (elements[1] << 32)
    high = elements[2] | (elements[3] << 32)
    return low, high


# Instruction decode
def sign_extend(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def immediate_i(word):
    return sign_extend(word >> 20, 12)


def immediate_s(word):
    return sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)


def immediate_b(word):
    value = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) \
        | (((word >> 8) & 0xF) << 1)
    return sign_extend(value, 13)


def immediate_j(word):
    value = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) \
        | (((word >> 21) & 0x3FF) << 1)
    return sign_extend(value, 21)


VECTOR_FUNCT6 = {0b111011: "vfwmaccbf16", 0b000000: "vfadd", 0b011000: "vmfeq", 0b011001: "vmfle",
                 0b011011: "vmflt"}
GROUP_SIZES = {0: 1, 1: 2, 3: 4, 7: 8}
CHANNEL_REGISTERS = (30, 31)


def is_pair(register):
    return register % 2 == 0 and register + 1 < 30


def is_group(register, size):
    return register % size == 0 and register + size - 1 < 30


def decode(word):
    """Return a decoded instruction tuple, or None when the word is illegal."""
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25

    if opcode == tasm.OPCODE_LUI:
        return ("lui", rd, word & 0xFFFFF000)
    if opcode == tasm.OPCODE_AUIPC:
        return ("auipc", rd, word & 0xFFFFF000)
    if opcode == tasm.OPCODE_JAL:
        return ("jal", rd, immediate_j(word))
    if opcode == tasm.OPCODE_JALR and funct3 == 0:
        return ("jalr", rd, rs1, immediate_i(word))
    if opcode == tasm.OPCODE_BRANCH and funct3 in tasm.BRANCH_OPS.values():
        return ("branch", funct3, rs1, rs2, immediate_b(word))
    if opcode == tasm.OPCODE_LOAD and funct3 in tasm.LOAD_OPS.values():
        return ("load", funct3, rd, rs1, immediate_i(word))
    if opcode == tasm.OPCODE_STORE and funct3 in tasm.STORE_OPS.values():
        return ("store", funct3, rs1, rs2, immediate_s(word))
    if opcode == tasm.OPCODE_OP_IMM:
        if funct3 == 1 and funct7 != 0:
            return None
        if funct3 == 5 and funct7 not in (0x00, 0x20):
            return None
        return ("opimm", funct3, rd, rs1, immediate_i(word), funct7)
    if opcode == tasm.OPCODE_OP and (funct3, funct7) in tasm.REGISTER_OPS.values():
        return ("op", funct3, rd, rs1, rs2, funct7)
    if opcode == tasm.OPCODE_MISC_MEM and funct3 == 0:
        return ("fence",)
    if opcode == tasm.OPCODE_MISC_MEM and funct3 == 1:
        return ("fence.i",)
    if opcode == tasm.OPCODE_SYSTEM:
        if word in (0x00000073, 0x00100073):
            return ("halt",)
        csr = word >> 20
        if funct3 in (0, 4) or csr not in (CSR_CYCLE, CSR_MAILBOX, CSR_CHDEST):
            return None
        writes = funct3 in (1, 5) or rs1 != 0
        if csr == CSR_CYCLE and writes:
            return None
        return ("csr", funct3, rd, rs1, csr)
    if opcode == tasm.OPCODE_OP_V:
        return decode_vector(word, funct3, rd, rs1, rs2)
    if opcode in (tasm.OPCODE_LOAD_FP, tasm.OPCODE_STORE_FP):
        return decode_vector_memory(word, opcode, funct3, rd, rs1, rs2)
    return None


def decode_vector(word, funct3, vd, vs1, vs2):
    if not (word >> 25) & 1:
        return None
    funct6 = word >> 26
    if funct3 == 0b000 and funct6 == 0b010111 and vs2 == 0:
        if vd == 30 or vs1 == 31:
            return None
        return ("vmv", vd, vs1)
    if funct3 != 0b001 or funct6 not in VECTOR_FUNCT6:
        return None
    name = VECTOR_FUNCT6[funct6]
    if name == "vfwmaccbf16":
        if not is_pair(vd) or 31 in (vs1, vs2) or (vs1 == 30 and vs2 == 30):
            return None
    elif name == "vfadd":
        if not (is_pair(vd) and is_pair(vs1) and is_pair(vs2)):
            return None
    elif vd in CHANNEL_REGISTERS or not (is_pair(vs1) and is_pair(vs2)):
        return None
    return (name, vd, vs1, vs2)


def decode_vector_memory(word, opcode, width, register, rs1, lumop):
    fields_ok = ((word >> 26) & 3) == 0 and not (word >> 28) & 1 and (word >> 25) & 1 \
        and lumop == tasm.VECTOR_LUMOP
    count = GROUP_SIZES.get(word >> 29)
    if not fields_ok or count is None or not is_group(register, count):
        return None
    if opcode == tasm.OPCODE_LOAD_FP and width == tasm.VECTOR_LOAD_WIDTH:
        return ("vload", count, register, rs1)
    if opcode == tasm.OPCODE_STORE_FP and width == tasm.VECTOR_STORE_WIDTH:
        return ("vstore", count, register, rs1)
    return None


def pops(instruction):
    name = instruction[0]
    if name == "vmv":
        return instruction[2] == 30
    if name == "vfwmaccbf16":
        return 30 in (instruction[2], instruction[3])
    return False


# Tile
class Tile:
    def __init__(self, index, cluster):
        self.index = index
        self.cluster = cluster
        self.memory = [0] * STORE_WORDS
        self.memory_written = [False] * STORE_WORDS
        self.x = [0] * 32
        self.x_written = [True] + [False] * 31
        self.v = [0] * 30
        self.v_written = [False] * 30
        self.pc = 0
        self.mailbox = 0
        self.chdest = 0
        self.state = "stopped"
        self.input_queue = deque()
        self.receive_fifo = deque()
        self.pointers = [None] * POINTERS
        self.macs = 0
        self.sent = 0
        self.received = 0
        self.sw_drops = 0
        self.executed = 0
        self.read_cycle = False
        self.channel_sources = set()
        self.code_since_fence = set()
        self.unwritten_reads = set()
        self.warnings = []
        self.decoded = {}

    def warn(self, message):
        if message not in self.warnings:
            self.warnings.append(message)

    # Receive side
    def deliver(self, flit):
        self.received += 1
        self.input_queue.append(flit)
        self.drain()

    def drain(self):
        while self.input_queue:
            flit = self.input_queue[0]
            kind = flit_kind(flit)
            if kind == KIND_CHANNEL:
                if len(self.receive_fifo) >= RECEIVE_FIFO_ENTRIES:
                    return
                self.receive_fifo.append(flit)
            elif kind == KIND_UNUSED:
                self.sw_drops += 1
            else:
                self.store_write(flit)
            self.input_queue.popleft()

    def store_write(self, flit):
        source = flit_port(flit)
        pointer = source if source < MESH_PORT else MESH_PORT + flit_tag(flit)
        data = flit & MASK64
        if flit_kind(flit) == KIND_ADDRESS:
            self.pointers[pointer] = (data >> 3) & (STORE_WORDS - 1)
            return
        word = self.pointers[pointer]
        if word is None:
            self.sw_drops += 1
            return
        self.write_word(word, data)
        self.pointers[pointer] = (word + 1) % STORE_WORDS

    def write_word(self, word, value):
        self.memory[word] = value & MASK64
        self.memory_written[word] = True
        if self.state == "running":
            self.code_since_fence.add(word)

    def pop(self):
        flit = self.receive_fifo.popleft()
        self.channel_sources.add(flit_port(flit))
        if len(self.channel_sources) > 1:
            self.warn("channel flits arrive from ports " + ", ".join(map(str, sorted(self.channel_sources)))
                      + ": their order depends on timing")
        self.drain()
        return flit & MASK64

    # Registers
    def read_x(self, register):
        if not self.x_written[register]:
            self.warn(f"x{register} is read before it is written")
        return self.x[register]

    def write_x(self, register, value):
        if register:
            self.x[register] = value & MASK32
            self.x_written[register] = True

    def read_v(self, register):
        if register == 30:
            return self.pop()
        if not self.v_written[register]:
            self.warn(f"v{register} is read before it is written")
        return self.v[register]

    def write_v(self, register, value):
        self.v[register] = value & MASK64
        self.v_written[register] = True

    # Memory
    def read_word(self, word):
        if not self.memory_written[word]:
            self.unwritten_reads.add(word)
        return self.memory[word]

    def load(self, funct3, address):
        address &= 0x3FFF
        word = self.read_word(address >> 3)
        if funct3 in (0, 4):
            value = (word >> (8 * (address & 7))) & 0xFF
            return sign_extend(value, 8) & MASK32 if funct3 == 0 else value
        if funct3 in (1, 5):
            value = (word >> (8 * (address & 6))) & 0xFFFF
            return sign_extend(value, 16) & MASK32 if funct3 == 1 else value
        return (word >> (8 * (address & 4))) & MASK32

    def store(self, funct3, address, value):
        address &= 0x3FFF
        size = 1 << funct3
        offset = address & (8 - size)
        mask = ((1 << (8 * size)) - 1) << (8 * offset)
        word = address >> 3
        merged = (self.memory[word] & ~mask) | ((value << (8 * offset)) & mask)
        self.write_word(word, merged)

    # Channel push
    def push(self, data):
        self.sent += 1
        self.cluster.route(self.index, (self.chdest << 64) | (data & MASK64))

    # Execution
    def fetch(self):
        word = self.pc >> 3
        if not self.memory_written[word]:
            self.warn(f"instruction fetched from unwritten word {word:#05x}")
        if word in self.code_since_fence:
            self.warn(f"instruction at {self.pc:#06x} was written after the run began with no FENCE.I since")
        value = (self.memory[word] >> (32 * ((self.pc >> 2) & 1))) & MASK32
        instruction = self.decoded.get(value)
        if instruction is None and value not in self.decoded:
            instruction = decode(value)
            self.decoded[value] = instruction
        return instruction

    def step(self):
        """Execute one instruction; return False when the tile waits for a flit."""
        instruction = self.fetch()
        if instruction is None:
            self.state = "illegal"
            return True
        if pops(instruction) and not self.receive_fifo:
            return False
        self.executed += 1
        next_pc = (self.pc + 4) & 0x3FFF
        name = instruction[0]
        handler = getattr(self, "execute_" + name.replace(".", "_"))
        target = handler(*instruction[1:])
        self.pc = next_pc if target is None else target & 0x3FFC
        return True

    def execute_lui(self, rd, value):
        self.write_x(rd, value)

    def execute_auipc(self, rd, value):
        self.write_x(rd, self.pc + value)

    def execute_jal(self, rd, offset):
        self.write_x(rd, self.pc + 4)
        return self.pc + offset

    def execute_jalr(self, rd, rs1, offset):
        target = self.read_x(rs1) + offset
        self.write_x(rd, self.pc + 4)
        return target

    def execute_branch(self, funct3, rs1, rs2, offset):
        first, second = self.read_x(rs1), self.read_x(rs2)
        signed1, signed2 = sign_extend(first, 32), sign_extend(second, 32)
        taken = {0: first == second, 1: first != second, 4: signed1 < signed2, 5: signed1 >= signed2,
                 6: first < second, 7: first >= second}[funct3]
        return self.pc + offset if taken else None

    def execute_load(self, funct3, rd, rs1, offset):
        self.write_x(rd, self.load(funct3, self.read_x(rs1) + offset))

    def execute_store(self, funct3, rs1, rs2, offset):
        self.store(funct3, self.read_x(rs1) + offset, self.read_x(rs2))

    def execute_opimm(self, funct3, rd, rs1, immediate, funct7):
        self.write_x(rd, alu(funct3, funct7 if funct3 == 5 else 0, self.read_x(rs1), immediate & MASK32,
                             immediate & 0x1F))

    def execute_op(self, funct3, rd, rs1, rs2, funct7):
        second = self.read_x(rs2)
        self.write_x(rd, alu(funct3, funct7, self.read_x(rs1), second, second & 0x1F))

    def execute_fence(self):
        pass

    def execute_fence_i(self):
        self.code_since_fence.clear()

    def execute_halt(self):
        self.state = "halted"

    def execute_csr(self, funct3, rd, source, csr):
        if csr == CSR_CYCLE:
            old = self.executed & MASK32
            if rd:
                self.read_cycle = True
        elif csr == CSR_MAILBOX:
            old = self.mailbox
        else:
            old = self.chdest
        operand = source if funct3 >= 5 else self.read_x(source)
        if funct3 & 3 == 1:
            new = operand
        elif funct3 & 3 == 2:
            new = old | operand
        else:
            new = old & ~operand
        if csr == CSR_MAILBOX:
            self.mailbox = new & MASK32
        elif csr == CSR_CHDEST:
            self.chdest = new & 0xFF
        self.write_x(rd, old)

    def execute_vfwmaccbf16(self, vd, vs1, vs2):
        first = self.read_v(vs1)
        second = self.read_v(vs2)
        low, high = self.read_v(vd), self.read_v(vd + 1)
        results = [bf16_multiply_add(fp32_element(low, high, i), bf16_element(first, i),
                                     bf16_element(second, i)) for i in range(4)]
        low, high = pack_fp32(results)
        self.write_v(vd, low)
        self.write_v(vd + 1, high)
        self.macs += 4

    def read_pair(self, register):
        return self.read_v(register), self.read_v(register + 1)

    def execute_vfadd(self, vd, vs1, vs2):
        first, second = self.read_pair(vs2), self.read_pair(vs1)
        results = [fp32_add(fp32_element(*first, i), fp32_element(*second, i)) for i in range(4)]
        low, high = pack_fp32(results)
        self.write_v(vd, low)
        self.write_v(vd + 1, high)

    def compare(self, vd, vs1, vs2, which):
        first, second = self.read_pair(vs2), self.read_pair(vs1)
        bits = 0
        for i in range(4):
            if fp32_compare(fp32_element(*first, i), fp32_element(*second, i))[which]:
                bits |= 1 << i
        self.write_v(vd, bits)

    def execute_vmfeq(self, vd, vs1, vs2):
        self.compare(vd, vs1, vs2, 0)

    def execute_vmflt(self, vd, vs1, vs2):
        self.compare(vd, vs1, vs2, 1)

    def execute_vmfle(self, vd, vs1, vs2):
        self.compare(vd, vs1, vs2, 2)

    def execute_vmv(self, vd, vs1):
        data = self.read_v(vs1)
        if vd == 31:
            self.push(data)
        else:
            self.write_v(vd, data)

    def execute_vload(self, count, vd, rs1):
        base = (self.read_x(rs1) >> 3) & (STORE_WORDS - 1)
        for k in range(count):
            self.write_v(vd + k, self.read_word((base + k) % STORE_WORDS))

    def execute_vstore(self, count, vs3, rs1):
        base = (self.read_x(rs1) >> 3) & (STORE_WORDS - 1)
        for k in range(count):
            self.write_word((base + k) % STORE_WORDS, self.read_v(vs3 + k))


def alu(funct3, funct7, first, second, shift):
    if funct3 == 0:
        return first - second if funct7 == 0x20 else first + second
    if funct3 == 1:
        return first << shift
    if funct3 == 2:
        return int(sign_extend(first, 32) < sign_extend(second, 32))
    if funct3 == 3:
        return int(first < second)
    if funct3 == 4:
        return first ^ second
    if funct3 == 5:
        return (sign_extend(first, 32) >> shift) if funct7 == 0x20 else first >> shift
    if funct3 == 6:
        return first | second
    return first & second


# Cluster
class Cluster:
    def __init__(self, loopback=False):
        self.tiles = [Tile(index, self) for index in range(TILES)]
        self.mesh_out = []
        self.drop_port = 0
        self.loopback = loopback
        self.rounds = 0
        self.outcome = "not run"

    def route(self, source, flit):
        destination = flit_port(flit)
        if destination > MESH_PORT:
            self.drop_port += 1
            return
        leaving = with_port(flit, source)
        if destination < MESH_PORT:
            self.tiles[destination].deliver(leaving)
            return
        self.mesh_out.append(leaving)
        # Return a tile's flit through a joined mesh port, where it names its own tile number
        if self.loopback and source < MESH_PORT:
            self.route(MESH_PORT, leaving)

    def send_mesh(self, flits):
        for flit in flits:
            self.route(MESH_PORT, flit)

    def load(self, images):
        self.send_mesh(load_flits(images))

    def run(self, tiles, max_rounds=1_000_000):
        """Run the given tiles until every one stops, none can move, or the round limit."""
        for index in tiles:
            self.tiles[index].state = "running"
        while True:
            running = [tile for tile in self.tiles if tile.state == "running"]
            if not running:
                self.outcome = "finished"
                break
            if self.rounds >= max_rounds:
                self.outcome = "round limit"
                break
            moved = False
            for tile in running:
                moved |= tile.step()
            if not moved:
                self.outcome = "deadlock"
                break
            self.rounds += 1
        return self.outcome


def load_flits(images):
    """Return the mesh store-write flits that write every image word into its tile."""
    flits = []
    for tile, image in sorted(images.items()):
        expected = None
        for word, value in sorted(image.items()):
            if word != expected:
                flits.append(make_flit(tile, KIND_ADDRESS, 0, word << 3))
            flits.append(make_flit(tile, KIND_DATA, 0, value))
            expected = word + 1
    return flits


# Case description
def parse_tile_range(text):
    if text == "all":
        return list(range(TILES))
    first, _, last = text.partition("-")
    tiles = list(range(int(first), int(last or first) + 1))
    if not tiles or tiles[-1] >= TILES:
        raise ValueError(f"bad tile range '{text}'")
    return tiles


def parse_flit(fields):
    if len(fields) == 1:
        return int(fields[0], 16)
    if len(fields) == 4:
        port, kind, tag, data = (int(field, 0) for field in fields)
        return make_flit(port, kind, tag, data)
    raise ValueError("a flit is 18 hex digits, or port kind tag data")


class Case:
    def __init__(self, path):
        self.path = path
        self.programs = {}
        self.mesh_in = []
        self.max_rounds = 1_000_000
        self.loopback = False
        directory = os.path.dirname(path)
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                fields = raw.split("#")[0].split()
                if not fields:
                    continue
                try:
                    self.parse(fields, directory)
                except (ValueError, OSError, tasm.AssemblyError) as error:
                    raise ValueError(f"{path}:{number}: {error}") from None

    def parse(self, fields, directory):
        key = fields[0]
        if key == "tile" and len(fields) >= 3:
            source = os.path.join(directory, fields[2])
            symbols = tasm.parse_definitions(fields[3:])
            for tile in parse_tile_range(fields[1]):
                self.programs[tile] = tasm.assemble_file(source, dict(symbols, TILE=tile))
        elif key == "mesh":
            self.mesh_in.append(parse_flit(fields[1:]))
        elif key == "mesh_file" and len(fields) == 2:
            self.mesh_in.extend(read_flit_file(os.path.join(directory, fields[1])))
        elif key == "rounds" and len(fields) == 2:
            self.max_rounds = int(fields[1], 0)
        elif key == "loopback" and len(fields) == 1:
            self.loopback = True
        else:
            raise ValueError(f"bad line '{' '.join(fields)}'")

    def run(self):
        cluster = Cluster(loopback=self.loopback)
        cluster.load({tile: program.words() for tile, program in self.programs.items()})
        cluster.send_mesh(self.mesh_in)
        cluster.run(sorted(self.programs), self.max_rounds)
        return cluster


def read_flit_file(path):
    flits = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                flits.append(int(line, 16))
    return flits


# Reporting
def report(cluster, out=sys.stdout):
    print(f"outcome {cluster.outcome} after {cluster.rounds} rounds", file=out)
    print("tile  state     mailbox   macs      sent      received  sw_drops  cycle read", file=out)
    for tile in cluster.tiles:
        print(f"{tile.index:<5} {tile.state:<9} {tile.mailbox:08x}  {tile.macs:<9} {tile.sent:<9} "
              f"{tile.received:<9} {tile.sw_drops:<9} {'yes' if tile.read_cycle else 'no'}", file=out)
    print(f"switch drops {cluster.drop_port}", file=out)
    for source in range(MESH_PORT + 1):
        flits = [flit for flit in cluster.mesh_out if flit_port(flit) == source]
        for flit in flits:
            print(f"mesh_out {source} {flit:018x}", file=out)
    for tile in cluster.tiles:
        left = len(tile.input_queue) + len(tile.receive_fifo)
        if left:
            print(f"warning: tile {tile.index}: {left} flits were never taken", file=out)
        if tile.unwritten_reads:
            words = sorted(tile.unwritten_reads)
            print(f"warning: tile {tile.index}: {len(words)} words are read before they are written, "
                  f"from {words[0] * 8:#06x} to {words[-1] * 8:#06x}", file=out)
        for message in tile.warnings:
            print(f"warning: tile {tile.index}: {message}", file=out)


def dump(cluster, request, out=sys.stdout):
    tile, _, rest = request.partition(":")
    start, _, count = rest.partition(":")
    first = int(start or "0", 0) >> 3
    for word in range(first, first + int(count or "16", 0)):
        print(f"tile {tile} {word * 8:04x}  {cluster.tiles[int(tile)].memory[word % STORE_WORDS]:016x}",
              file=out)


# Self-test
MAC_CASES = [
    # accumulator, bf16 a, bf16 b, result
    (0x3F000000, 0x3F80, 0x4000, 0x40200000, "0.5 + 1 * 2"),
    (0x3F800000, 0x3F81, 0x3F81, 0x40010100, "1 + 1.0078125 squared"),
    (0x3F800000, 0x3980, 0x3980, 0x3F800000, "1 + 2^-24 ties to even, down"),
    (0x3F800001, 0x3980, 0x3980, 0x3F800002, "1 + ulp + 2^-24 ties to even, up"),
    (0x3F800000, 0x3981, 0x3980, 0x3F800001, "above half an ulp rounds up"),
    (0xFF7FFFFF, 0x5F80, 0x5F80, 0x73800000, "product 2^128 is exact"),
    (0x7F7FFFFF, 0x5980, 0x5900, 0x7F800000, "max + half ulp overflows"),
    (0x7F7FFFFF, 0x5980, 0x5880, 0x7F7FFFFF, "max + quarter ulp stays"),
    (0x00000000, 0x0D80, 0x8D80, 0x80000000, "-2^-200 underflows to -0"),
    (0x00800000, 0xA000, 0x1F80, 0x00000000, "2^-126 - 2^-127 underflows to +0"),
    (0x00800000, 0x9A00, 0x1980, 0x00800000, "2^-126 - 2^-151 rounds to min normal"),
    (0x7F800001, 0x3F80, 0x3F80, CANONICAL_NAN, "NaN accumulator"),
    (0x3F800000, 0x7FC1, 0x3F80, CANONICAL_NAN, "NaN operand"),
    (0x3F800000, 0x7F80, 0x0000, CANONICAL_NAN, "infinity times zero"),
    (0x3F800000, 0x7F80, 0x0001, CANONICAL_NAN, "infinity times subnormal"),
    (0xFF800000, 0x7F80, 0x3F80, CANONICAL_NAN, "infinity minus infinity"),
    (0x3F800000, 0xFF80, 0x3F80, 0xFF800000, "infinite product"),
    (0x7F800000, 0x3F80, 0x3F80, 0x7F800000, "infinite accumulator"),
    (0x3F800000, 0x3F80, 0x7F80, 0x7F800000, "infinite multiplier"),
    (0x3F800000, 0x3F80, 0x7F81, CANONICAL_NAN, "NaN multiplier"),
    (0x3F800000, 0x0000, 0xFF80, CANONICAL_NAN, "zero times infinity"),
    (0x3F800000, 0xBF80, 0xFF80, 0x7F800000, "negative times negative infinity"),
    (0x80000000, 0xBF80, 0x0000, 0x80000000, "-0 + -0 is -0"),
    (0x80000000, 0x3F80, 0x0000, 0x00000000, "-0 + +0 is +0"),
    (0x00000000, 0xBF80, 0x0000, 0x00000000, "+0 + -0 is +0"),
    (0x3F800000, 0xBF80, 0x3F80, 0x00000000, "1 - 1 is +0"),
    (0xBF800000, 0x3F80, 0x3F80, 0x00000000, "-1 + 1 is +0"),
    (0x80000001, 0x8000, 0x3F80, 0x80000000, "subnormal accumulator is -0"),
    (0x80000000, 0x0001, 0x3F80, 0x00000000, "subnormal operand is +0"),
]

ADD_CASES = [
    (0x3F800000, 0x33800000, 0x3F800000, "1 + 2^-24 ties to even, down"),
    (0x3F800001, 0x33800000, 0x3F800002, "1 + ulp + 2^-24 ties to even, up"),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "max + max overflows"),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000, "-max - max overflows"),
    (0x00800000, 0x80800001, 0x80000000, "difference below min normal is -0"),
    (0x3F800000, 0xBF800000, 0x00000000, "x - x is +0"),
    (0x80000000, 0x80000000, 0x80000000, "-0 + -0 is -0"),
    (0x80000000, 0x00000000, 0x00000000, "-0 + +0 is +0"),
    (0x00000001, 0x00000001, 0x00000000, "subnormals are +0"),
    (0x80000001, 0x80000003, 0x80000000, "negative subnormals are -0"),
    (0x7F800000, 0xFF800000, CANONICAL_NAN, "infinity minus infinity"),
    (0xFFC00001, 0x3F800000, CANONICAL_NAN, "NaN operand"),
    (0x7F800000, 0x3F800000, 0x7F800000, "infinity + 1"),
    (0x4B800001, 0xCB800000, 0x40000000, "cancellation is exact"),
]

COMPARE_CASES = [
    # first, second, (equal, less, less or equal)
    (0x3F800000, 0x3F800000, (True, False, True), "1 and 1"),
    (0x00000000, 0x80000000, (True, False, True), "+0 and -0"),
    (0x00000001, 0x00000000, (True, False, True), "subnormal and 0"),
    (0x7FC00000, 0x7FC00000, (False, False, False), "NaN and NaN"),
    (0x7FC00000, 0x3F800000, (False, False, False), "NaN and 1"),
    (0xFF800000, 0x7F7FFFFF, (False, True, True), "-infinity and max"),
    (0x40000000, 0x3F800000, (False, False, False), "2 and 1"),
    (0xBF800000, 0x3F800000, (False, True, True), "-1 and 1"),
]


def selftest_programs():
    """Return (name, result check) pairs for small programs run on the model."""
    checks = []

    # Scalar and CSR basics
    cluster = Cluster()
    cluster.load({0: tasm.assemble("""
        li t0, 0x12345678
        addi t1, x0, -3
        srai t2, t1, 1
        sltu t3, t1, t0
        sw t0, 0x104(x0)
        lbu t4, 0x105(x0)
        lh t5, 0x106(x0)
        add a0, t2, t3
        add a0, a0, t4
        add a0, a0, t5
        csrw mailbox, a0
        ecall
    """).words()})
    cluster.run([0])
    # -2 + 0 + 0x56 + 0x1234
    checks.append(("scalar arithmetic and loads", cluster.tiles[0].mailbox == 0x1288
                   and cluster.tiles[0].state == "halted"))

    # Channel ring of two tiles with a multiply-add
    cluster = Cluster()
    sender = tasm.assemble("""
        li t0, 0x10
        csrw chdest, t0
        li t1, 0x200
        vl1re64.v v1, (t1)
        vmv.v.v v31, v1
        ecall
        .org 0x200
        .dword 0x3F80400040403F80
    """).words()
    receiver = tasm.assemble("""
        li t1, 0x200
        vl4re64.v v4, (t1)
        vfwmaccbf16.vv v4, v30, v6
        vs2r.v v4, (t1)
        lw a0, 0x200(x0)
        lw a1, 0x20c(x0)
        xor a0, a0, a1
        csrw mailbox, a0
        ecall
        .org 0x200
        .dword 0x3F8000003F000000, 0x0000000000000000, 0x3F803F803F803F80, 0
    """).words()
    cluster.load({0: sender, 1: receiver})
    cluster.run([0, 1])
    # element 0: 0.5 + 1*1 = 1.5; element 3: 0 + 1*1 = 1.0
    checks.append(("push, pop and vfwmaccbf16", cluster.tiles[1].mailbox == (0x3FC00000 ^ 0x3F800000)
                   and cluster.tiles[0].sent == 1 and cluster.tiles[1].macs == 4))

    # Store-write from the mesh, then a channel flag
    cluster = Cluster()
    cluster.load({2: tasm.assemble("""
        vmv.v.v v1, v30
        ld_flag: lw a0, 0x300(x0)
        lw a1, 0x308(x0)
        add a0, a0, a1
        csrw mailbox, a0
        ecall
    """).words()})
    cluster.send_mesh([make_flit(2, KIND_DATA, 1, 0xDEAD), make_flit(2, KIND_ADDRESS, 1, 0x300),
                       make_flit(2, KIND_DATA, 1, 5), make_flit(2, KIND_DATA, 1, 7),
                       make_flit(2, KIND_UNUSED, 0, 0), make_flit(2, KIND_CHANNEL, 0, 1)])
    cluster.run([2])
    checks.append(("store-write pointer and drops", cluster.tiles[2].mailbox == 12
                   and cluster.tiles[2].sw_drops == 2))

    # Mesh output rewrites the port, bad ports are dropped, illegal stops
    cluster = Cluster()
    cluster.load({5: tasm.assemble("""
        li t0, 0x8A
        csrw chdest, t0
        li t1, 0x100
        vl1re64.v v2, (t1)
        vmv.v.v v31, v2
        li t0, 0xF0
        csrw chdest, t0
        vmv.v.v v31, v2
        csrwi mailbox, 9
        vmv.v.v v30, v2
        .org 0x100
        .dword 0x0102030405060708
    """).words()})
    cluster.run([5])
    checks.append(("mesh output, port drop, illegal stop",
                   cluster.mesh_out == [make_flit(5, 2, 2, 0x0102030405060708)] and cluster.drop_port == 1
                   and cluster.tiles[5].state == "illegal" and cluster.tiles[5].mailbox == 9))

    # Loopback joins tile k to tile k
    cluster = Cluster(loopback=True)
    cluster.load({3: tasm.assemble("""
        li t0, 0x80
        csrw chdest, t0
        li t1, 0x100
        vl1re64.v v2, (t1)
        vmv.v.v v31, v2
        vmv.v.v v3, v30
        vs1r.v v3, (t1)
        lw a0, 0x104(x0)
        csrw mailbox, a0
        ebreak
        .org 0x100
        .dword 0xCAFEF00D00000000
    """).words()})
    cluster.run([3])
    checks.append(("mesh loopback to the same tile", cluster.tiles[3].mailbox == 0xCAFEF00D
                   and cluster.tiles[3].channel_sources == {MESH_PORT}))
    return checks


def selftest():
    failures = 0
    total = 0

    def check(ok, text):
        nonlocal failures, total
        total += 1
        failures += not ok
        print(f"{'ok' if ok else 'FAIL':4} {text}")

    print("vfwmaccbf16 element results")
    for accumulator, first, second, expected, text in MAC_CASES:
        result = bf16_multiply_add(accumulator, first, second)
        check(result == expected, f"{accumulator:08x} + {first:04x} * {second:04x} = {result:08x}  {text}")
    print("vfadd.vv element results")
    for first, second, expected, text in ADD_CASES:
        result = fp32_add(first, second)
        check(result == expected, f"{first:08x} + {second:08x} = {result:08x}  {text}")
    print("compare results")
    for first, second, expected, text in COMPARE_CASES:
        result = fp32_compare(first, second)
        check(result == expected, f"{first:08x} ? {second:08x} = {[int(bit) for bit in result]}  {text}")
    print("decode legality")
    for source, legal in [("vfwmaccbf16.vv v8, v30, v30", False), ("vfwmaccbf16.vv v9, v30, v1", False),
                          ("vfwmaccbf16.vv v28, v30, v1", True), ("vfadd.vv v30, v2, v4", False),
                          ("vmv.v.v v30, v1", False), ("vmv.v.v v1, v31", False),
                          ("vmv.v.v v31, v30", True), ("vl8re64.v v24, (a0)", False),
                          ("vl2re64.v v3, (a0)", False), ("vl2re64.v v28, (a0)", True),
                          ("vs1r.v v30, (a0)", False), ("vmflt.vv v31, v2, v4", False),
                          ("csrw cycle, a0", False), ("csrr a0, cycle", True), ("csrr a0, 0x7C2", False),
                          ("sub x1, x2, x3", True), ("fence.i", True)]:
        word = tasm.assemble(source).listing[0][2]
        check((decode(word) is not None) == legal, f"{source:32} {'legal' if legal else 'illegal'}")
    for word, text in [(0x00000000, "all zeros"), (0x30200073, "mret"), (0x018570D7, "vsetvli"),
                       (0x5C0F0FD7, "masked vmv (vmerge)"), (0x42208033, "funct7 0x21")]:
        check(decode(word) is None, f"{word:08x} {text:23} illegal")
    print("programs")
    for text, ok in selftest_programs():
        check(ok, text)
    print(f"model self-test: {total - failures} of {total} passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Run the Tringa cluster functional model.")
    parser.add_argument("--case", help="case description")
    parser.add_argument("--tile", action="append", default=[], metavar="TILES=FILE",
                        help="assemble FILE for tiles such as 3 or 0-7 (TILE is defined)")
    parser.add_argument("-D", "--define", action="append", metavar="NAME=VALUE")
    parser.add_argument("--mesh-in", help="flits for mesh_in, one 18-digit hex flit a line")
    parser.add_argument("--loopback", action="store_true", help="join mesh_out back to mesh_in")
    parser.add_argument("--rounds", type=lambda text: int(text, 0), default=1_000_000)
    parser.add_argument("--dump", action="append", default=[], metavar="TILE:ADDRESS:WORDS")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    try:
        if args.case:
            case = Case(args.case)
        else:
            case = Case.__new__(Case)
            case.path, case.programs, case.max_rounds, case.loopback = "<command line>", {}, args.rounds, \
                args.loopback
            case.mesh_in = read_flit_file(args.mesh_in) if args.mesh_in else []
            symbols = tasm.parse_definitions(args.define)
            for item in args.tile:
                tiles, _, path = item.partition("=")
                for tile in parse_tile_range(tiles):
                    case.programs[tile] = tasm.assemble_file(path, dict(symbols, TILE=tile))
        if not case.programs:
            parser.error("no program given")
    except (ValueError, OSError, tasm.AssemblyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    cluster = case.run()
    report(cluster)
    for request in args.dump:
        dump(cluster, request)
    return 0 if cluster.outcome == "finished" else 2


if __name__ == "__main__":
    sys.exit(main())
