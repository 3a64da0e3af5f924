#!/usr/bin/env python3
"""Tringa tile assembler"""

import argparse
import ast
import re
import sys

STORE_BYTES = 16384

ABI_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13,
    "a4": 14, "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20,
    "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27,
    "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}

CSR_NAMES = {"cycle": 0xC00, "mailbox": 0x7C0, "chdest": 0x7C1}

# Opcode tables
OPCODE_LUI = 0x37
OPCODE_AUIPC = 0x17
OPCODE_JAL = 0x6F
OPCODE_JALR = 0x67
OPCODE_BRANCH = 0x63
OPCODE_LOAD = 0x03
OPCODE_STORE = 0x23
OPCODE_OP_IMM = 0x13
OPCODE_OP = 0x33
OPCODE_MISC_MEM = 0x0F
OPCODE_SYSTEM = 0x73
OPCODE_OP_V = 0x57
OPCODE_LOAD_FP = 0x07
OPCODE_STORE_FP = 0x27

REGISTER_OPS = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
}
IMMEDIATE_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_OPS = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOAD_OPS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_OPS = {"sb": 0, "sh": 1, "sw": 2}
BRANCH_OPS = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}

# funct6, funct3 and operand order of the OP-V subset
VECTOR_OPS = {
    "vfwmaccbf16.vv": (0b111011, 0b001, "vd,vs1,vs2"),
    "vfadd.vv": (0b000000, 0b001, "vd,vs2,vs1"),
    "vmfeq.vv": (0b011000, 0b001, "vd,vs2,vs1"),
    "vmfle.vv": (0b011001, 0b001, "vd,vs2,vs1"),
    "vmflt.vv": (0b011011, 0b001, "vd,vs2,vs1"),
    "vmv.v.v": (0b010111, 0b000, "vd,vs1"),
}
VECTOR_LOADS = {"vl1re64.v": 1, "vl2re64.v": 2, "vl4re64.v": 4, "vl8re64.v": 8}
VECTOR_STORES = {"vs1r.v": 1, "vs2r.v": 2, "vs4r.v": 4, "vs8r.v": 8}
VECTOR_LUMOP = 0b01000
VECTOR_LOAD_WIDTH = 0b111
VECTOR_STORE_WIDTH = 0b000


class AssemblyError(Exception):
    pass


def sign_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def hi20(value):
    return ((value + 0x800) >> 12) & 0xFFFFF


def lo12(value):
    return ((value & 0xFFF) ^ 0x800) - 0x800


# Expression evaluation
BINARY_OPERATORS = {
    ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
    ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
    ast.Mod: lambda a, b: a % b, ast.LShift: lambda a, b: a << b,
    ast.RShift: lambda a, b: a >> b, ast.BitAnd: lambda a, b: a & b,
    ast.BitOr: lambda a, b: a | b, ast.BitXor: lambda a, b: a ^ b,
}
UNARY_OPERATORS = {
    ast.USub: lambda a: -a, ast.UAdd: lambda a: a, ast.Invert: lambda a: ~a,
}
EXPRESSION_FUNCTIONS = {"_hi": hi20, "_lo": lo12}


class UnknownSymbol(AssemblyError):
    pass


def evaluate(text, symbols):
    source = re.sub(r"%(hi|lo)\s*\(", r"_\1(", text.strip())
    try:
        tree = ast.parse(source, mode="eval")
    except SyntaxError:
        raise AssemblyError(f"bad expression '{text}'")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in symbols:
                return symbols[node.id]
            raise UnknownSymbol(f"undefined symbol '{node.id}'")
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY_OPERATORS:
            return BINARY_OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in UNARY_OPERATORS:
            return UNARY_OPERATORS[type(node.op)](walk(node.operand))
        if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name)
                and node.func.id in EXPRESSION_FUNCTIONS and len(node.args) == 1):
            return EXPRESSION_FUNCTIONS[node.func.id](walk(node.args[0]))
        raise AssemblyError(f"unsupported expression '{text}'")

    return walk(tree)


# Operand parsing
def integer_register(text):
    name = text.strip().lower()
    if name in ABI_NAMES:
        return ABI_NAMES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError(f"bad integer register '{text}'")


def vector_register(text):
    match = re.fullmatch(r"v(\d+)", text.strip().lower())
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError(f"bad vector register '{text}'")


def memory_operand(text, symbols):
    match = re.fullmatch(r"(.*)\(\s*([\w]+)\s*\)", text.strip())
    if not match:
        raise AssemblyError(f"bad memory operand '{text}'")
    offset = match.group(1).strip()
    return (evaluate(offset, symbols) if offset else 0), integer_register(match.group(2))


def csr_number(text, symbols):
    name = text.strip().lower()
    if name in CSR_NAMES:
        return CSR_NAMES[name]
    value = evaluate(text, symbols)
    if not 0 <= value < 4096:
        raise AssemblyError(f"bad CSR number '{text}'")
    return value


# Instruction formats
def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    if not sign_fits(imm, 12):
        raise AssemblyError(f"immediate {imm} does not fit in 12 bits")
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(imm, rs2, rs1, funct3, opcode):
    if not sign_fits(imm, 12):
        raise AssemblyError(f"offset {imm} does not fit in 12 bits")
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(offset, rs2, rs1, funct3):
    if offset & 1 or not sign_fits(offset, 13):
        raise AssemblyError(f"branch offset {offset} out of range")
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | OPCODE_BRANCH


def u_type(imm, rd, opcode):
    if not 0 <= imm < (1 << 20) and not sign_fits(imm, 20):
        raise AssemblyError(f"upper immediate {imm} does not fit in 20 bits")
    return ((imm & 0xFFFFF) << 12) | (rd << 7) | opcode


def j_type(offset, rd):
    if offset & 1 or not sign_fits(offset, 21):
        raise AssemblyError(f"jump offset {offset} out of range")
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | OPCODE_JAL


def vector_arith(funct6, vs2, vs1, funct3, vd):
    return (funct6 << 26) | (1 << 25) | (vs2 << 20) | (vs1 << 15) | (funct3 << 12) | (vd << 7) | OPCODE_OP_V


def vector_whole(count, rs1, width, register, opcode):
    return ((count - 1) << 29) | (1 << 25) | (VECTOR_LUMOP << 20) | (rs1 << 15) | (width << 12) \
        | (register << 7) | opcode


def expect_operands(mnemonic, operands, count):
    if len(operands) != count:
        raise AssemblyError(f"'{mnemonic}' takes {count} operands, got {len(operands)}")


def li_sequence(rd, value):
    value &= 0xFFFFFFFF
    signed = value - (1 << 32) if value & 0x80000000 else value
    return [("lui", rd, hi20(signed)), ("addi", rd, lo12(signed))]


def li_length(operands, predefined):
    """Return the instruction count of li, fixed in the first pass."""
    try:
        value = evaluate(operands[1], predefined)
    except UnknownSymbol:
        return 2
    value &= 0xFFFFFFFF
    signed = value - (1 << 32) if value & 0x80000000 else value
    return 1 if sign_fits(signed, 12) else 2


def encode(mnemonic, operands, address, symbols, length=4):
    """Return the list of 32-bit words for one source instruction."""
    m = mnemonic

    # Pseudo-instructions
    if m == "nop":
        expect_operands(m, operands, 0)
        return [i_type(0, 0, 0, 0, OPCODE_OP_IMM)]
    if m == "mv":
        expect_operands(m, operands, 2)
        return [i_type(0, integer_register(operands[1]), 0, integer_register(operands[0]), OPCODE_OP_IMM)]
    if m == "li":
        expect_operands(m, operands, 2)
        rd = integer_register(operands[0])
        value = evaluate(operands[1], symbols)
        if not -(1 << 31) <= value < (1 << 32):
            raise AssemblyError(f"li value {value} does not fit in 32 bits")
        if length == 4:
            value &= 0xFFFFFFFF
            signed = value - (1 << 32) if value & 0x80000000 else value
            return [i_type(signed, 0, 0, rd, OPCODE_OP_IMM)]
        (_, _, upper), (_, _, lower) = li_sequence(rd, value)
        return [u_type(upper, rd, OPCODE_LUI), i_type(lower, rd, 0, rd, OPCODE_OP_IMM)]
    if m == "j":
        expect_operands(m, operands, 1)
        return [j_type(evaluate(operands[0], symbols) - address, 0)]
    if m == "ret":
        expect_operands(m, operands, 0)
        return [i_type(0, 1, 0, 0, OPCODE_JALR)]
    if m in ("beqz", "bnez"):
        expect_operands(m, operands, 2)
        funct3 = BRANCH_OPS["beq" if m == "beqz" else "bne"]
        return [b_type(evaluate(operands[1], symbols) - address, 0, integer_register(operands[0]), funct3)]
    if m == "csrr":
        expect_operands(m, operands, 2)
        return [i_type(0, 0, CSR_OPS["csrrs"], integer_register(operands[0]), OPCODE_SYSTEM)
                | (csr_number(operands[1], symbols) << 20)]
    if m in ("csrw", "csrwi"):
        expect_operands(m, operands, 2)
        source = integer_register(operands[1]) if m == "csrw" else evaluate(operands[1], symbols)
        if not 0 <= source < 32:
            raise AssemblyError(f"bad CSR source '{operands[1]}'")
        funct3 = CSR_OPS["csrrw" if m == "csrw" else "csrrwi"]
        return [(csr_number(operands[0], symbols) << 20) | (source << 15) | (funct3 << 12) | OPCODE_SYSTEM]

    # Base instructions
    if m in REGISTER_OPS:
        expect_operands(m, operands, 3)
        funct3, funct7 = REGISTER_OPS[m]
        return [r_type(funct7, integer_register(operands[2]), integer_register(operands[1]), funct3,
                       integer_register(operands[0]), OPCODE_OP)]
    if m in IMMEDIATE_OPS:
        expect_operands(m, operands, 3)
        return [i_type(evaluate(operands[2], symbols), integer_register(operands[1]), IMMEDIATE_OPS[m],
                       integer_register(operands[0]), OPCODE_OP_IMM)]
    if m in SHIFT_OPS:
        expect_operands(m, operands, 3)
        funct3, funct7 = SHIFT_OPS[m]
        shamt = evaluate(operands[2], symbols)
        if not 0 <= shamt < 32:
            raise AssemblyError(f"shift amount {shamt} out of range")
        return [r_type(funct7, shamt, integer_register(operands[1]), funct3, integer_register(operands[0]),
                       OPCODE_OP_IMM)]
    if m in LOAD_OPS:
        expect_operands(m, operands, 2)
        offset, rs1 = memory_operand(operands[1], symbols)
        return [i_type(offset, rs1, LOAD_OPS[m], integer_register(operands[0]), OPCODE_LOAD)]
    if m in STORE_OPS:
        expect_operands(m, operands, 2)
        offset, rs1 = memory_operand(operands[1], symbols)
        return [s_type(offset, integer_register(operands[0]), rs1, STORE_OPS[m], OPCODE_STORE)]
    if m in BRANCH_OPS:
        expect_operands(m, operands, 3)
        return [b_type(evaluate(operands[2], symbols) - address, integer_register(operands[1]),
                       integer_register(operands[0]), BRANCH_OPS[m])]
    if m == "lui" or m == "auipc":
        expect_operands(m, operands, 2)
        return [u_type(evaluate(operands[1], symbols), integer_register(operands[0]),
                       OPCODE_LUI if m == "lui" else OPCODE_AUIPC)]
    if m == "jal":
        if len(operands) == 1:
            operands = ["ra"] + operands
        expect_operands(m, operands, 2)
        return [j_type(evaluate(operands[1], symbols) - address, integer_register(operands[0]))]
    if m == "jalr":
        if len(operands) == 1:
            operands = ["ra", f"0({operands[0]})"]
        expect_operands(m, operands, 2)
        if "(" in operands[1]:
            offset, rs1 = memory_operand(operands[1], symbols)
        else:
            offset, rs1 = 0, integer_register(operands[1])
        return [i_type(offset, rs1, 0, integer_register(operands[0]), OPCODE_JALR)]
    if m == "fence":
        return [0x0FF0000F]
    if m == "fence.i":
        expect_operands(m, operands, 0)
        return [0x0000100F]
    if m == "ecall":
        expect_operands(m, operands, 0)
        return [0x00000073]
    if m == "ebreak":
        expect_operands(m, operands, 0)
        return [0x00100073]
    if m in CSR_OPS:
        expect_operands(m, operands, 3)
        funct3 = CSR_OPS[m]
        if m.endswith("i"):
            source = evaluate(operands[2], symbols)
            if not 0 <= source < 32:
                raise AssemblyError(f"CSR immediate {source} out of range")
        else:
            source = integer_register(operands[2])
        return [(csr_number(operands[1], symbols) << 20) | (source << 15) | (funct3 << 12)
                | (integer_register(operands[0]) << 7) | OPCODE_SYSTEM]

    # Vector subset
    if m in VECTOR_OPS:
        funct6, funct3, order = VECTOR_OPS[m]
        names = order.split(",")
        expect_operands(m, operands, len(names))
        fields = {name: vector_register(text) for name, text in zip(names, operands)}
        return [vector_arith(funct6, fields.get("vs2", 0), fields["vs1"], funct3, fields["vd"])]
    if m in VECTOR_LOADS or m in VECTOR_STORES:
        expect_operands(m, operands, 2)
        offset, rs1 = memory_operand(operands[1], symbols)
        if offset != 0:
            raise AssemblyError(f"'{m}' takes no offset")
        if m in VECTOR_LOADS:
            return [vector_whole(VECTOR_LOADS[m], rs1, VECTOR_LOAD_WIDTH, vector_register(operands[0]),
                                 OPCODE_LOAD_FP)]
        return [vector_whole(VECTOR_STORES[m], rs1, VECTOR_STORE_WIDTH, vector_register(operands[0]),
                             OPCODE_STORE_FP)]

    raise AssemblyError(f"unknown instruction '{mnemonic}'")


class Program:
    def __init__(self):
        self.bytes = {}
        self.labels = {}
        self.listing = []

    def words(self):
        """Return the 64-bit word image, unwritten bytes as zero."""
        image = {}
        for address, value in self.bytes.items():
            word = (address >> 3) & 0x7FF
            image[word] = image.get(word, 0) | (value << (8 * (address & 7)))
        return dict(sorted(image.items()))


def split_operands(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def parse_lines(text):
    """Yield (line number, labels, mnemonic, operand text)."""
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//|;", raw, maxsplit=1)[0].strip()
        labels = []
        while True:
            match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:(.*)", line)
            if not match:
                break
            labels.append(match.group(1))
            line = match.group(2).strip()
        if not line:
            yield number, labels, None, ""
            continue
        parts = line.split(None, 1)
        yield number, labels, parts[0].lower(), parts[1] if len(parts) > 1 else ""


def item_length(mnemonic, operands, predefined):
    if mnemonic == "li":
        return 4 * li_length(operands, predefined)
    return 4


def assemble(text, symbols=None, name="<input>"):
    predefined = dict(symbols or {})
    symbols_given = set(predefined)
    program = Program()

    # Assign addresses
    location = 0
    statements = []
    for number, labels, mnemonic, operand_text in parse_lines(text):
        where = f"{name}:{number}"
        try:
            for label in labels:
                if label in program.labels or label in predefined:
                    raise AssemblyError(f"symbol '{label}' defined twice")
                program.labels[label] = location
            if mnemonic is None:
                continue
            operands = split_operands(operand_text)
            if mnemonic == ".org":
                location = evaluate(operand_text, predefined)
                if not 0 <= location < STORE_BYTES:
                    raise AssemblyError(f".org {location:#x} is outside the local store")
                continue
            if mnemonic == ".balign":
                size = evaluate(operand_text, predefined)
                location = (location + size - 1) // size * size
                continue
            if mnemonic == ".equ":
                expect_operands(mnemonic, operands, 2)
                # Keep a value given on the command line so that a case can override a default
                if operands[0] in symbols_given:
                    continue
                if operands[0] in program.labels or operands[0] in predefined:
                    raise AssemblyError(f"symbol '{operands[0]}' defined twice")
                predefined[operands[0]] = evaluate(operands[1], predefined)
                continue
            if mnemonic in (".word", ".dword"):
                size = 4 if mnemonic == ".word" else 8
                if location % size:
                    raise AssemblyError(f"{mnemonic} at {location:#x} is not {size}-byte aligned")
                statements.append((where, location, mnemonic, operands, size * len(operands)))
                location += size * len(operands)
                continue
            if location % 4:
                raise AssemblyError(f"instruction at {location:#x} is not word aligned")
            length = item_length(mnemonic, operands, predefined)
            statements.append((where, location, mnemonic, operands, length))
            location += length
        except AssemblyError as error:
            raise AssemblyError(f"{where}: {error}") from None

    # Encode
    table = dict(predefined)
    table.update(program.labels)
    for where, location, mnemonic, operands, length in statements:
        try:
            if mnemonic in (".word", ".dword"):
                size = 4 if mnemonic == ".word" else 8
                values = [evaluate(operand, table) & ((1 << (8 * size)) - 1) for operand in operands]
            else:
                size = 4
                values = encode(mnemonic, operands, location, table, length)
            for index, value in enumerate(values):
                address = location + size * index
                if address + size > STORE_BYTES:
                    raise AssemblyError(f"address {address:#x} is outside the local store")
                for offset in range(size):
                    if address + offset in program.bytes:
                        raise AssemblyError(f"byte {address + offset:#x} written twice")
                    program.bytes[address + offset] = (value >> (8 * offset)) & 0xFF
                program.listing.append((address, size, value, where, mnemonic, operands))
        except AssemblyError as error:
            raise AssemblyError(f"{where}: {error}") from None
    return program


def assemble_file(path, symbols=None):
    with open(path) as handle:
        return assemble(handle.read(), symbols, path)


def write_image(program, path, source):
    with open(path, "w") as handle:
        handle.write(f"// generated by tools/tasm.py from {source}\n")
        expected = None
        for word, value in program.words().items():
            if word != expected:
                handle.write(f"@{word:03x}\n")
            handle.write(f"{value:016x}\n")
            expected = word + 1


# Known encodings, typed in from the RISC-V instruction set manuals and the
# RVV 1.0 and Zvfbfwma encoding tables
KNOWN_ENCODINGS = [
    ("addi x1, x0, 1", [0x00100093]),
    ("nop", [0x00000013]),
    ("add x3, x1, x2", [0x002081B3]),
    ("sub x3, x1, x2", [0x402081B3]),
    ("srai x5, x6, 3", [0x40335293]),
    ("lui x5, 0x12345", [0x123452B7]),
    ("auipc x1, 1", [0x00001097]),
    ("lw x6, 8(x2)", [0x00812303]),
    ("lbu x9, 2047(x10)", [0x7FF54483]),
    ("sw x6, 8(x2)", [0x00612423]),
    ("sb x7, -1(x8)", [0xFE740FA3]),
    ("ret", [0x00008067]),
    ("ecall", [0x00000073]),
    ("ebreak", [0x00100073]),
    ("fence.i", [0x0000100F]),
    ("csrrs a0, cycle, x0", [0xC0002573]),
    ("csrw mailbox, a0", [0x7C051073]),
    ("csrrwi x0, chdest, 5", [0x7C12D073]),
    ("li a0, 0x12345678", [0x12345537, 0x67850513]),
    ("li a0, 0x800", [0x00001537, 0x80050513]),
    ("li a0, -1", [0xFFF00513]),
    ("vfadd.vv v8, v2, v4", [0x02221457]),
    ("vfwmaccbf16.vv v8, v30, v17", [0xEF1F1457]),
    ("vmv.v.v v31, v30", [0x5E0F0FD7]),
    ("vmfeq.vv v1, v2, v4", [0x622210D7]),
    ("vmfle.vv v1, v2, v4", [0x662210D7]),
    ("vmflt.vv v1, v2, v4", [0x6E2210D7]),
    ("vl1re64.v v3, (x5)", [0x0282F187]),
    ("vl4re64.v v4, (x1)", [0x6280F207]),
    ("vl8re64.v v0, (a0)", [0xE2857007]),
    ("vs2r.v v8, (t0)", [0x22828427]),
    ("vs8r.v v16, (a2)", [0xE2860827]),
]

KNOWN_PROGRAM = """
start:  beq x0, x0, next
        nop
next:   jal x1, start
back:   bne a0, a1, next
        .dword 0x1122334455667788
"""
KNOWN_PROGRAM_WORDS = {0: 0x0000001300000463, 1: 0xFEB51EE3FF9FF0EF, 2: 0x1122334455667788}


def selftest():
    failures = 0
    for source, expected in KNOWN_ENCODINGS:
        words = [value for _, _, value, _, _, _ in assemble(source).listing]
        status = "ok" if words == expected else "FAIL"
        failures += status != "ok"
        shown = " ".join(f"{word:08x}" for word in words)
        print(f"{status:4} {source:32} {shown}")
    image = assemble(KNOWN_PROGRAM).words()
    status = "ok" if image == KNOWN_PROGRAM_WORDS else "FAIL"
    failures += status != "ok"
    print(f"{status:4} {'branch, jump and image layout':32} "
          + " ".join(f"{word}:{value:016x}" for word, value in image.items()))
    total = len(KNOWN_ENCODINGS) + 1
    print(f"tasm self-test: {total - failures} of {total} passed")
    return failures == 0


def parse_definitions(items):
    symbols = {}
    for item in items or []:
        name, _, value = item.partition("=")
        symbols[name] = int(value, 0) if value else 1
    return symbols


def main():
    parser = argparse.ArgumentParser(description="Assemble a Tringa tile program.")
    parser.add_argument("source", nargs="?")
    parser.add_argument("-o", "--output", help="word image in $readmemh format")
    parser.add_argument("-D", "--define", action="append", metavar="NAME=VALUE")
    parser.add_argument("--list", action="store_true", help="print a listing")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if not args.source:
        parser.error("a source file is needed")
    try:
        program = assemble_file(args.source, parse_definitions(args.define))
    except AssemblyError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if args.list:
        for address, size, value, where, mnemonic, operands in program.listing:
            digits = 2 * size
            print(f"{address:04x}  {value:0{digits}x}  {mnemonic} {', '.join(operands)}")
    if args.output:
        write_image(program, args.output, args.source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
