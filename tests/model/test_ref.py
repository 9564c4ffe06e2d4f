#!/usr/bin/env python3
# Reference model and assembler self-tests

import random
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import xtr_asm  # noqa: E402
import xtr_ref  # noqa: E402


def run(source, ingress=(), steps=None, samples=None, used=1, policy="code_first", seed=1):
    words, _ = xtr_asm.assemble(source)
    return xtr_ref.simulate(used, {0: words}, ingress, samples or {0: [0] * 256}, steps, (), policy, seed)


def beats_of(channel, words):
    return [(channel, int(i == len(words) // 2 - 1), words[2 * i] | (words[2 * i + 1] << 64))
            for i in range(len(words) // 2)]


def test_assembler_round_trip():
    # every committed program disassembles to text that assembles to the same words
    for builder in gen_cases.CASES:
        case = builder()
        for channel, (source, symbols) in case.programs.items():
            path = ROOT / "tests" / "cases" / case.name / source
            words, _ = xtr_asm.assemble(path.read_text(), dict(symbols, CHANNEL=channel), str(path))
            text = "\n".join(xtr_asm.disassemble(word) for word in words)
            again, _ = xtr_asm.assemble(text)
            assert again == words, f"{path} does not survive disassembly"


def test_assembler_rejects_bad_source():
    for source in ("LDQ d4", "ADDI d0, d0, 0x10000", "BR sometimes, 3", "LOOP c0, nowhere, 2", "FOO"):
        try:
            xtr_asm.assemble(source)
        except xtr_asm.AsmError:
            continue
        raise AssertionError(f"'{source}' was accepted")


def test_bank_rotation():
    assert xtr_ref.bank_of(0x000) == 0
    assert xtr_ref.bank_of(0x10F) == 0
    assert {xtr_ref.bank_of(512 * 3 + p) for p in range(16)} == set(range(16))


def test_alu_and_constants():
    result = run("""
        BFM     DRIVE, 3
        ANDI    d0, d0, 0
        INSI    d0, d0, 0xFEDC
        INSI    d0, d0, 0xBA98
        INSI    d0, d0, 0x7654
        INSI    d0, d0, 0x3210
        DRV     d0
        ADDI    d1, d0, -0x3211
        DRV     d1
        SHRI    d2, d0, 60
        DRV     d2
        HALT
    """, steps=3)
    assert result.drive[0] == [0xFEDC_BA98_7654_3210, 0xFEDC_BA98_7653_FFFF, 0xF]


def test_second_load_wins_and_loop_with_branch():
    result = run("""
        BFM     DRIVE, 2
        LDQ     d0
        LDQ     d0
        DRV     d0
        ANDI    d1, d1, 0
        LOOP    c0, loop_end, 4
        BR      always, loop_end
        ADDI    d1, d1, 0x100
loop_end:
        ADDI    d1, d1, 1
        DRV     d1
        HALT
    """, ingress=beats_of(0, [0xAAAA, 0xBBBB]), steps=2, policy="random", seed=5)
    assert result.drive[0] == [0xBBBB, 4]


def test_record_padding_and_parts():
    # a 64-word ring has 32-word parts: 40 stores give a part of 30 and a last part of 10
    words, _ = xtr_asm.assemble("""
        ANDI    d1, d1, 0
        LOOP    c0, store_end, 40
        STD     d1
store_end:
        ADDI    d1, d1, 1
        END     0x1234
        END     0x0042
        HALT
    """)
    result = xtr_ref.simulate(1, {0: words}, registers=[(0x1005, 64)], policy="code_first")
    headers = [record[0] for record in result.records[0]]
    assert headers[0] == xtr_ref.record_header(32, 1, 1, 0, 0, 0)
    assert headers[1] == xtr_ref.record_header(12, 0, 1, 1, 0x1234, 0)
    assert headers[2] == xtr_ref.record_header(2, 0, 1, 2, 0x0042, 0)
    assert result.records[0][1][1:11] == list(range(30, 40))
    assert len(result.egress[0]) == 16 + 6 + 1


def test_sample_capture_and_drops():
    samples = [random.Random(7).getrandbits(64) for _ in range(8)]
    result = run("""
        BFM     DRIVE, 4, capture=step
        LDQ     drive
        LDQ     drive
        LDQ     drive
        LDQ     drive
        STS
        STS
        STS
        STS
        END     7
        HALT
    """, ingress=beats_of(7, [1, 2]) + beats_of(0, [10, 11, 12, 13]), samples={0: samples}, steps=4,
             policy="steps_first", seed=3)
    assert result.drive[0] == [10, 11, 12, 13]
    assert result.records[0][0][1:5] == samples[:4]
    assert result.drop_count == 1


def test_illegal_opcode_halts():
    case = gen_cases.case_loops_branches()
    _, result = gen_cases.run_case(case, ROOT / "tests" / "cases" / case.name)
    assert result.illegal[1] and result.halted[1]
    assert not result.illegal[0] and result.halted[0]
    assert len(result.records[1]) == 1


def test_model_finds_deadlock():
    # storing each sample right after its load leaves fewer than three words loaded
    try:
        run("""
            BFM     DRIVE, 8, capture=step
            LOOP    c0, body_end, 8
            LDQ     drive
body_end:
            STS
            END     1
            HALT
        """, ingress=beats_of(0, list(range(8))), steps=8)
    except xtr_ref.ModelError as error:
        assert "deadlock" in str(error)
        return
    raise AssertionError("the deadlock was not found")


def test_ring_registers_refused_while_rings_hold_words():
    # a ring register write waits until both rings of a stopped channel are empty
    block = xtr_ref.Block(1, {0: []})
    channel = block.channels[0]
    channel.enabled = False
    address = (1 << 12) | xtr_ref.REG_RBASE
    channel.rwrite = 4
    block.write_register(address, 0x800)
    assert block.refused == [address] and channel.rbase != 0x800
    channel.rhead = 4
    channel.qtail = 2
    block.write_register((1 << 12) | xtr_ref.REG_QBASE, 0x400)
    assert len(block.refused) == 2
    channel.qhead = 2
    block.write_register(address, 0x800)
    assert len(block.refused) == 2 and channel.rbase == 0x800


def test_check_mode_finds_changed_file():
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "basic"
        shutil.copytree(ROOT / "tests" / "cases" / "basic", copy)
        command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check", "--cases", scratch, "basic"]

        # the committed files match
        clean = subprocess.run(command, capture_output=True, text=True)
        assert clean.returncode == 0, clean.stdout + clean.stderr

        # one changed drive word must fail the check
        path = copy / "drive_c0.hex"
        lines = path.read_text().splitlines(keepends=True)
        lines[3] = "0" * 16 + "\n" if lines[3].strip() != "0" * 16 else "1" * 16 + "\n"
        path.write_text("".join(lines))
        changed = subprocess.run(command, capture_output=True, text=True)
        assert changed.returncode == 1, changed.stdout
        assert "drive_c0.hex" in changed.stdout


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:  # noqa: BLE001
            print(f"FAIL {test.__name__}: {error}")
            failures += 1
    print(f"{len(TESTS) - failures} of {len(TESTS)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
