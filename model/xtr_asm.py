#!/usr/bin/env python3
# Sheffield-XTR microcode assembler

import argparse
import ast
import operator
import re
import sys

UCODE_WORDS = 256
FILL_WORD = 0xC000_0000

OPCODES = {
    "NOP": 0, "LDQ": 1, "LDA": 2, "STS": 3, "STD": 4, "END": 5, "ALU": 6, "DRV": 7,
    "BFM": 8, "LOOP": 9, "BR": 10, "WAIT": 11, "HALT": 12, "IDLE": 13,
}
OPCODE_NAMES = {value: name for name, value in OPCODES.items()}

ALU_FUNCTIONS = ["ADDI", "ANDI", "ORI", "XORI", "SHLI", "SHRI", "INSI", "ADD"]
BFM_MODES = {"DRIVE": 1, "SOURCE": 2, "SINK": 3, "BURST": 4}
BFM_MODE_NAMES = {value: name for name, value in BFM_MODES.items()}
CAPTURES = {"none": 0, "step": 1, "beat": 2}
CAPTURE_NAMES = {0: "none", 1: "step", 2: "beat", 3: "3"}
CONDITIONS = {"always": 0, "eqz": 1, "nez": 2, "neg": 3, "qempty": 4, "qready": 5}
CONDITION_NAMES = {value: name for name, value in CONDITIONS.items()}
REGISTER_CONDITIONS = {"eqz", "nez", "neg"}


class AsmError(Exception):
    pass


# Expressions

_BINARY = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod, ast.LShift: operator.lshift,
    ast.RShift: operator.rshift, ast.BitOr: operator.or_, ast.BitAnd: operator.and_,
    ast.BitXor: operator.xor,
}
_UNARY = {ast.USub: operator.neg, ast.UAdd: operator.pos, ast.Invert: operator.invert}


def evaluate(text, symbols):
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError as error:
        raise AsmError(f"bad expression '{text}'") from error

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise AsmError(f"unknown symbol '{node.id}'")
            return symbols[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in _BINARY:
            return _BINARY[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in _UNARY:
            return _UNARY[type(node.op)](walk(node.operand))
        raise AsmError(f"unsupported expression '{text}'")

    return walk(tree)


def field(value, bits, name, signed=False):
    low = -(1 << (bits - 1)) if signed else 0
    if value < low or value >= (1 << bits):
        raise AsmError(f"{name} {value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def register(text, prefix="d"):
    text = text.strip().lower()
    if not re.fullmatch(prefix + r"[0-3]", text):
        raise AsmError(f"expected {prefix}0 to {prefix}3, got '{text}'")
    return int(text[1])


# Encoding

def encode(mnemonic, operands, symbols):
    mnemonic = mnemonic.upper()
    count = len(operands)

    def need(n):
        if count != n:
            raise AsmError(f"{mnemonic} takes {n} operands, got {count}")

    def value(text):
        return evaluate(text, symbols)

    if mnemonic in ("NOP", "STS", "WAIT", "HALT"):
        need(0)
        return OPCODES[mnemonic] << 28

    if mnemonic == "LDQ":
        need(1)
        if operands[0].strip().lower() == "drive":
            return (1 << 28) | (1 << 27)
        return (1 << 28) | (register(operands[0]) << 24)

    if mnemonic == "LDA":
        need(3)
        base = register(operands[1]) << 22
        offset = field(value(operands[2]), 12, "offset")
        if operands[0].strip().lower() == "drive":
            return (2 << 28) | (1 << 27) | base | offset
        return (2 << 28) | (register(operands[0]) << 24) | base | offset

    if mnemonic in ("STD", "DRV", "IDLE"):
        need(1)
        return (OPCODES[mnemonic] << 28) | (register(operands[0]) << 22)

    if mnemonic == "END":
        need(1)
        return (5 << 28) | field(value(operands[0]), 16, "user field")

    if mnemonic in ALU_FUNCTIONS:
        need(3)
        function = ALU_FUNCTIONS.index(mnemonic)
        destination = register(operands[0]) << 24
        source = register(operands[1]) << 22
        if mnemonic == "ADD":
            immediate = register(operands[2])
        else:
            immediate = field(value(operands[2]), 16, "immediate", signed=True)
        return (6 << 28) | destination | source | (function << 19) | immediate

    if mnemonic == "BFM":
        if count < 2:
            raise AsmError("BFM takes a mode, a count and optional waits= and capture=")
        mode_text = operands[0].strip().upper()
        mode = BFM_MODES[mode_text] if mode_text in BFM_MODES else field(value(operands[0]), 3, "mode")
        beats = field(value(operands[1]), 16, "count")
        waits = 0
        capture = 0
        for option in operands[2:]:
            key, _, text = option.partition("=")
            key = key.strip().lower()
            text = text.strip()
            if key == "waits":
                waits = field(value(text), 4, "waits")
            elif key == "capture":
                capture = CAPTURES[text] if text in CAPTURES else field(value(text), 2, "capture")
            else:
                raise AsmError(f"unknown BFM option '{option}'")
        return (8 << 28) | (mode << 25) | (capture << 23) | (waits << 16) | beats

    if mnemonic == "LOOP":
        need(3)
        counter = register(operands[0], "c") << 26
        end = field(value(operands[1]), 8, "loop end") << 14
        source = operands[2].strip().lower()
        if re.fullmatch(r"d[0-3]", source):
            return (9 << 28) | counter | (1 << 25) | (register(source) << 22) | end
        return (9 << 28) | counter | end | field(value(operands[2]), 14, "loop count")

    if mnemonic == "BR":
        if count < 2:
            raise AsmError("BR takes a condition, a register for eqz, nez and neg, and a target")
        condition = operands[0].strip().lower()
        if condition not in CONDITIONS:
            raise AsmError(f"unknown branch condition '{condition}'")
        source = 0
        if condition in REGISTER_CONDITIONS:
            need(3)
            source = register(operands[1])
        else:
            need(2)
        target = field(value(operands[-1]), 8, "branch target")
        return (10 << 28) | (CONDITIONS[condition] << 25) | (source << 22) | target

    raise AsmError(f"unknown mnemonic '{mnemonic}'")


def split_operands(text):
    text = text.strip()
    if not text:
        return []
    return [part.strip() for part in text.split(",")]


def assemble(source, symbols=None, name="<source>"):
    """Return the 256 microcode words and a listing."""
    symbols = dict(symbols or {})
    statements = []

    # collect labels and constants
    address = 0
    for number, raw in enumerate(source.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        try:
            while True:
                match = re.match(r"([A-Za-z_]\w*)\s*:(.*)$", line)
                if not match:
                    break
                label = match.group(1)
                if label in symbols:
                    raise AsmError(f"symbol '{label}' defined twice")
                symbols[label] = address
                line = match.group(2).strip()
            if not line:
                continue
            head, _, rest = line.partition(" ")
            if head.lower() == ".equ":
                operands = split_operands(rest)
                if len(operands) != 2:
                    raise AsmError(".equ takes a name and a value")
                if operands[0] in symbols:
                    raise AsmError(f"symbol '{operands[0]}' defined twice")
                symbols[operands[0]] = evaluate(operands[1], symbols)
                continue
            statements.append((number, address, head, rest, raw.rstrip()))
            address += 1
            if address > UCODE_WORDS:
                raise AsmError("program is longer than 256 words")
        except AsmError as error:
            raise AsmError(f"{name}:{number}: {error}") from None

    # encode
    words = [FILL_WORD] * UCODE_WORDS
    listing = []
    for number, address, head, rest, raw in statements:
        try:
            if head.lower() == ".word":
                operands = split_operands(rest)
                if len(operands) != 1:
                    raise AsmError(".word takes one value")
                word = field(evaluate(operands[0], symbols), 32, "word")
            else:
                word = encode(head, split_operands(rest), symbols)
        except AsmError as error:
            raise AsmError(f"{name}:{number}: {error}") from None
        words[address] = word
        listing.append((address, word, raw))
    return words, listing


# Disassembly

def disassemble(word):
    opcode = word >> 28
    rd = (word >> 24) & 3
    ra = (word >> 22) & 3
    drive = (word >> 27) & 1
    name = OPCODE_NAMES.get(opcode)
    if name is None:
        return f".word 0x{word:08x}"
    if name in ("NOP", "STS", "WAIT", "HALT"):
        return name
    if name == "LDQ":
        return "LDQ drive" if drive else f"LDQ d{rd}"
    if name == "LDA":
        destination = "drive" if drive else f"d{rd}"
        return f"LDA {destination}, d{ra}, 0x{word & 0xFFF:03x}"
    if name in ("STD", "DRV", "IDLE"):
        return f"{name} d{ra}"
    if name == "END":
        return f"END 0x{word & 0xFFFF:04x}"
    if name == "ALU":
        function = ALU_FUNCTIONS[(word >> 19) & 7]
        immediate = word & 0xFFFF
        if function == "ADD":
            return f"ADD d{rd}, d{ra}, d{immediate & 3}"
        if function == "ADDI" and immediate & 0x8000:
            return f"ADDI d{rd}, d{ra}, {immediate - 0x10000}"
        return f"{function} d{rd}, d{ra}, 0x{immediate:04x}"
    if name == "BFM":
        mode = (word >> 25) & 7
        capture = (word >> 23) & 3
        waits = (word >> 16) & 15
        mode_text = BFM_MODE_NAMES.get(mode, str(mode))
        return f"BFM {mode_text}, {word & 0xFFFF}, waits={waits}, capture={CAPTURE_NAMES[capture]}"
    if name == "LOOP":
        counter = (word >> 26) & 3
        end = (word >> 14) & 0xFF
        if (word >> 25) & 1:
            return f"LOOP c{counter}, {end}, d{ra}"
        return f"LOOP c{counter}, {end}, {word & 0x3FFF}"
    if name == "BR":
        condition = (word >> 25) & 7
        target = word & 0xFF
        condition_text = CONDITION_NAMES.get(condition, str(condition))
        if condition_text in REGISTER_CONDITIONS:
            return f"BR {condition_text}, d{ra}, {target}"
        return f"BR {condition_text}, {target}"
    return name


def parse_symbol(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError("symbols are given as NAME=VALUE")
    return name, int(value, 0)


def main():
    parser = argparse.ArgumentParser(description="Assemble or disassemble Sheffield-XTR microcode.")
    parser.add_argument("source", help="assembly source, or a hex file with -d")
    parser.add_argument("-D", dest="symbols", action="append", type=parse_symbol, default=[],
                        help="predefine a symbol, NAME=VALUE")
    parser.add_argument("-d", "--disassemble", action="store_true", help="disassemble a hex file")
    parser.add_argument("-o", "--output", help="write the 256 words as hex to this file")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    if args.disassemble:
        lines = [line.split("//", 1)[0].strip() for line in text.splitlines()]
        words = [int(line, 16) for line in lines if line]
        for address, word in enumerate(words):
            print(f"{address:3d}  {word:08x}  {disassemble(word)}")
        return 0

    try:
        words, listing = assemble(text, dict(args.symbols), args.source)
    except AsmError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in words))
    else:
        for address, word, raw in listing:
            print(f"{address:3d}  {word:08x}  {raw.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
