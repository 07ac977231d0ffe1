#!/usr/bin/env python3
"""Register ring unit test: three controllers in a ring."""

import argparse
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
sys.path.insert(0, str(ROOT / "model"))

from pwmc_model import ring  # noqa: E402

NODES = 3
FILES = [
    ROOT / "rtl/pwmc_sync.sv",
    ROOT / "rtl/pwmc_reset_sync.sv",
    ROOT / "rtl/pwmc_clock_gate.sv",
    ROOT / "rtl/ring_if.sv",
    ROOT / "rtl/reg_file.sv",
    CELLS / "sg13g2_udp.v",
    CELLS / "sg13g2_stdcell.v",
    HERE / "coef_port_model.sv",
    HERE / "control_node.sv",
    HERE / "tb_control.sv",
]

OP_END = 0x00
OP_SEND = 0x01
OP_IDLE = 0x02
OP_LOW = 0x03
OP_EXPECT = 0x04
OP_CAPTURE = 0x05
OP_CHECK_CAPTURE = 0x06
OP_SET = 0x07
OP_CORE_HOLD = 0x08
OP_PAD_RESET = 0x09
OP_CHECK_PULSES = 0x0A
OP_CHECK_MEMORY = 0x0B
OP_ALIGN = 0x0C
OP_CHECK_EITHER = 0x0D
OP_TEST = 0x0E
OP_CHECK_BREAKS = 0x0F
OP_CHECK_SWEEP = 0x10
OP_CHECK_IRQ = 0x11

INPUTS = {"locked": 0, "history_ready": 1, "period_status": 2, "edge_live": 3,
          "clamp_status": 4, "mute_req": 5, "fault_req": 6, "port_stall": 7, "fault_live": 8}

# Field of the reply status in a one-word read frame
STATUS_FIELD_ONE_WORD = 2 + ring.TURNAROUND_FIELDS + 1
DATA_FIELD = 2 + ring.TURNAROUND_FIELDS


def initial_word(w):
    return (0xDEAD << 48) | (w << 32) | (0xBEEF << 16) | w


class NodeModel:
    """Register file contents as the register map describes them."""

    def __init__(self):
        self.control = 0
        self.irq_enable = 0
        self.status = 0
        self.coef_word = 0
        self.coef_lane = 0
        self.buffer = [0, 0, 0, 0]
        self.memory = [initial_word(w) for w in range(ring.WORDS_PER_TABLE)]
        self.inputs = {name: 0 for name in INPUTS}
        self.core_in_reset = False
        self.words_completed = 0

    def level_events(self):
        if self.inputs["fault_req"] and not self.core_in_reset:
            self.status |= ring.FAULT
        if not self.core_in_reset:
            self.status |= (self.inputs["clamp_status"] & 0xFF) << 8

    def set_input(self, name, value):
        if name == "locked" and self.inputs["locked"] and not value and not self.core_in_reset:
            self.status |= ring.LOCK_LOST
        self.inputs[name] = value
        self.level_events()

    def advance(self):
        self.coef_lane = (self.coef_lane + 1) % 4
        if self.coef_lane == 0:
            self.coef_word = (self.coef_word + 1) % ring.WORDS_PER_TABLE

    def write(self, address, value):
        if address == ring.CONTROL:
            self.control = value & 0x3
        elif address == ring.STATUS:
            self.status &= ~(value & 0xFF0F)
            self.level_events()
        elif address == ring.IRQ_ENABLE:
            self.irq_enable = value & 0xFF0F
        elif address == ring.COEF_ADDR:
            self.coef_word = value & 0x3FF
            self.coef_lane = 0
        elif address >> 4 == ring.COEF_DATA >> 4:
            self.buffer[self.coef_lane] = value & 0xFFFF
            if self.coef_lane == 3:
                self.words_completed += 1
                self.control &= ~ring.TABLE_LOADED
                if self.core_in_reset:
                    self.status |= ring.COEF_DROPPED
                else:
                    self.memory[self.coef_word] = sum(v << (16 * j) for j, v in enumerate(self.buffer))
                self.coef_lane = 0
                self.coef_word = (self.coef_word + 1) % ring.WORDS_PER_TABLE
            else:
                self.coef_lane += 1
        elif address == ring.NOTICE:
            self.status |= ring.RING_ERROR

    def read(self, address):
        if address == ring.CONTROL:
            return self.control, 0
        if address == ring.SOFT_RESET:
            return 0, 0
        if address == ring.STATUS:
            return self.status, 0
        if address == ring.IRQ_ENABLE:
            return self.irq_enable, 0
        if address == ring.LIVE:
            bits = [self.inputs["locked"], self.inputs["history_ready"], self.inputs["edge_live"],
                    self.inputs["mute_req"], self.inputs["fault_live"], int(self.core_in_reset)]
            return sum(bit << i for i, bit in enumerate(bits)), 0
        if address == ring.PERIOD:
            return self.inputs["period_status"], 0
        if address == ring.COEF_ADDR:
            return (self.coef_lane << 10) | self.coef_word, 0
        if address >> 4 == ring.COEF_DATA >> 4:
            if self.core_in_reset:
                self.advance()
                return 0, ring.IN_RESET
            if self.coef_lane == 0:
                word = self.memory[self.coef_word]
                if word is None:
                    raise ValueError(f"word {self.coef_word} is unknown to the test")
                self.buffer = [(word >> (16 * j)) & 0xFFFF for j in range(4)]
            value = self.buffer[self.coef_lane]
            self.advance()
            return value, 0
        if address == ring.NOTICE:
            return 0, 0
        return 0, ring.UNMAPPED

    def irq_n(self):
        return int(not (self.status & self.irq_enable))


def pack_bits(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        words.append(sum(bit << i for i, bit in enumerate(chunk)))
    return words


class Program:
    def __init__(self, table):
        self.words = []
        self.table = table
        self.nodes = [NodeModel() for _ in range(NODES)]
        self.tests = []
        self.last_write = {}
        self.flip_expectation = None

    # Program words
    def op(self, code, argument=0):
        self.words.append((code << 24) | (argument & 0xFFFFFF))

    def test(self, name):
        self.tests.append(name)
        self.op(OP_TEST, len(self.tests))
        print(f"run: test {len(self.tests)}: {name}")

    def idle(self, count):
        if count > 0:
            self.op(OP_IDLE, count)

    def low(self, count):
        self.op(OP_LOW, count)

    def send(self, bits, expect=None, capture=None):
        if expect is not None:
            expect = list(expect)
            if self.flip_expectation is not None and self.flip_expectation == len(self.tests):
                expect[40] ^= 1
                self.flip_expectation = None
            self.op(OP_EXPECT, len(expect))
            self.words += pack_bits(expect)
        if capture is not None:
            self.op(OP_CAPTURE, capture)
        self.op(OP_SEND, len(bits))
        self.words += pack_bits(bits)

    def set_input(self, node, name, value):
        self.nodes[node].set_input(name, value)
        self.op(OP_SET, (node << 22) | (INPUTS[name] << 18) | (value & 0xFFFF))

    def core_hold(self, node, value):
        self.nodes[node].core_in_reset = bool(value)
        self.op(OP_CORE_HOLD, (node << 22) | int(value))

    def pad_reset(self, count):
        self.nodes = [NodeModel() for _ in range(NODES)]
        self.last_write = {}
        self.op(OP_PAD_RESET, count)

    def check_pulses(self, node, core, receiver, core_resets):
        self.op(OP_CHECK_PULSES, (node << 22) | (core << 8) | (receiver << 4) | core_resets)

    def check_memory(self, node, first, count):
        self.op(OP_CHECK_MEMORY, (node << 22) | (count << 10) | first)
        for w in range(first, first + count):
            word = self.nodes[node].memory[w]
            self.words += [word & 0xFFFFFFFF, word >> 32]

    def check_breaks(self, count):
        self.op(OP_CHECK_BREAKS, count)

    def check_irq(self, node):
        self.op(OP_CHECK_IRQ, (node << 22) | self.nodes[node].irq_n())

    def check_capture(self, mask, value):
        self.op(OP_CHECK_CAPTURE)
        self.words.append((mask << 16) | value)

    # Frames
    def controllers(self):
        return [ring.Controller(node.read) for node in self.nodes]

    def returned(self, bits):
        return ring.around_ring(bits, self.controllers())

    def read_gap(self, hop):
        words, completed = max(self.last_write.get(hop, (0, 0)), self.last_write.get("all", (0, 0)))
        self.last_write = {}
        self.idle(ring.read_gap(words, completed))

    def write(self, hop, address, data, broadcast=False):
        bits = ring.write_frame(hop, address, data, broadcast)
        self.send(bits, expect=self.returned(bits))
        targets = range(NODES) if broadcast else [hop] if hop < NODES else []
        completed = 0
        for node in targets:
            before = self.nodes[node].words_completed
            for offset, value in enumerate(data):
                self.nodes[node].write(address + offset, value)
            completed = max(completed, self.nodes[node].words_completed - before)
        self.last_write = {"all" if broadcast else hop: (len(data), completed)}

    def read(self, hop, address, count=1):
        self.read_gap(hop)
        bits = ring.read_frame(hop, address, count)
        self.send(bits, expect=self.returned(bits))

    def read_unchecked(self, hop, address, capture):
        bits = ring.read_frame(hop, address, 1)
        self.send(bits, capture=capture)


def load_table():
    path = ROOT / "tests/cases/coef_words.hex"
    if path.exists():
        print(f"run: coefficient table from {path.relative_to(ROOT)}")
        return ring.load_words(path)
    print("run: tests/cases/coef_words.hex is missing, so a generated table with zero words is used")
    generator = random.Random(7)
    words = []
    for w in range(ring.WORDS_PER_TABLE):
        if w < 48 or w % 97 == 0:
            words.append(0)
        else:
            words.append(generator.getrandbits(64))
    return words


def reset_tests(program):
    program.test("first frame after a pad reset")
    program.pad_reset(20)

    # Send the first start bit in the first ring clock after the reset
    program.write(0, ring.CONTROL, [ring.MUTE])
    program.read(0, ring.CONTROL, 1)
    for node in range(NODES):
        program.read(node, ring.CONTROL, 7)


def hop_tests(program):
    program.test("register writes and reads by hop count")
    for node in range(NODES):
        program.write(node, ring.IRQ_ENABLE, [0x0100 << node])
    for node in range(NODES):
        program.read(node, ring.IRQ_ENABLE, 1)

    # Burst over read-only registers, which ignore the write
    program.set_input(1, "period_status", 0x5A3C)
    program.write(1, ring.STATUS, [0x0000, 0x0F0F, 0x1234, 0x4321])
    program.read(1, ring.CONTROL, 7)
    program.read(2, 0x0100, 2)
    program.read(2, ring.COEF_ADDR, 3)

    # No controller at hop 3, and a broadcast read, are not answered
    program.read(3, ring.CONTROL, 1)
    bits = ring.read_frame(0, ring.CONTROL, 1)
    words = ring.decode_frame(bits).words
    words[0] |= 0x20
    program.send(ring.frame_fields(words[:-1]), expect=program.returned(ring.frame_fields(words[:-1])))
    program.read(15, ring.CONTROL, 2)
    program.write(ring.MAX_WORDS - 1, ring.CONTROL, [0])
    for node in range(NODES):
        program.write(node, ring.IRQ_ENABLE, [0])
        program.check_irq(node)


def status_tests(program):
    program.test("status bits, interrupt and live inputs")
    node = 1
    program.set_input(node, "locked", 1)
    program.set_input(node, "history_ready", 1)
    program.set_input(node, "edge_live", 1)
    program.set_input(node, "mute_req", 1)
    program.idle(10)
    program.read(node, ring.LIVE, 2)

    # Lock lost, with its interrupt
    program.set_input(node, "locked", 0)
    program.write(node, ring.IRQ_ENABLE, [ring.LOCK_LOST])
    program.idle(30)
    program.check_irq(node)
    program.check_irq(0)
    program.read(node, ring.STATUS, 1)
    program.write(node, ring.STATUS, [ring.LOCK_LOST])
    program.idle(30)
    program.check_irq(node)

    # A clear loses to a fault that is still asserted
    program.set_input(node, "fault_req", 1)
    program.idle(10)
    program.write(node, ring.STATUS, [ring.FAULT])
    program.read(node, ring.STATUS, 1)
    program.read(node, ring.LIVE, 1)
    program.set_input(node, "fault_req", 0)
    program.write(node, ring.STATUS, [ring.FAULT])
    program.read(node, ring.STATUS, 1)

    # FAULT_REQ reads the unfiltered pin, which sets no STATUS bit
    program.set_input(node, "fault_live", 1)
    program.idle(10)
    program.read(node, ring.LIVE, 1)
    program.read(node, ring.STATUS, 1)
    program.set_input(node, "fault_live", 0)
    program.read(node, ring.LIVE, 1)

    # Clamp bits per channel
    program.set_input(node, "clamp_status", 0x05)
    program.idle(4)
    program.set_input(node, "clamp_status", 0x00)
    program.write(node, ring.IRQ_ENABLE, [0x0400])
    program.idle(30)
    program.check_irq(node)
    program.read(node, ring.STATUS, 2)
    program.write(node, ring.STATUS, [0x0400])
    program.read(node, ring.STATUS, 1)
    program.write(node, ring.STATUS, [0xFF0F])
    program.write(node, ring.IRQ_ENABLE, [0])
    for name in ("history_ready", "edge_live", "mute_req"):
        program.set_input(node, name, 0)
    program.idle(30)
    program.check_irq(node)


def table_tests(program, table, readback):
    program.test("broadcast table load read back exactly")
    bits = ring.coefficient_load(table)
    print(f"run:   table load is {len(bits)} ring clocks")
    first = ring.write_frame(0, ring.COEF_ADDR, [0], True)
    program.write(0, ring.COEF_ADDR, [0], broadcast=True)
    values = ring.coefficients(table)
    for start in range(0, len(values), ring.MAX_WORDS):
        program.write(0, ring.COEF_DATA, values[start:start + ring.MAX_WORDS], broadcast=True)
    program.write(0, ring.CONTROL, [ring.TABLE_LOADED], broadcast=True)
    assert len(first) + 256 * ring.frame_length(True, 16) + len(first) == len(bits)
    program.idle(400)
    program.check_breaks(0)
    for node in range(NODES):
        program.check_memory(node, 0, ring.WORDS_PER_TABLE)
        program.read(node, ring.CONTROL, 3)

    # Read the table back over the ring
    for node in range(NODES):
        words = ring.WORDS_PER_TABLE if readback == "full" or node == NODES - 1 else 64
        program.write(node, ring.COEF_ADDR, [0])
        for start in range(0, 4 * words, ring.MAX_WORDS):
            program.read(node, ring.COEF_DATA, ring.MAX_WORDS)
        print(f"run:   node {node} reads back {words} words")
    program.check_breaks(0)
    for node in range(NODES):
        program.read(node, ring.STATUS, 1)


def cut_tests(program):
    program.test("cut frames change no register")
    generator = random.Random(11)
    for node in range(NODES):
        program.write(node, ring.COEF_ADDR, [100])
    coefficients = [generator.getrandbits(16) for _ in range(ring.MAX_WORDS)]
    frames = [
        ("coefficient burst to node 1", ring.write_frame(1, ring.COEF_DATA, coefficients), False),
        ("broadcast control write", ring.write_frame(0, ring.CONTROL, [ring.MUTE, 0, 0], True), True),
    ]
    positions = [1, 2, 3, 5, 9, 17, 18, 19, 35, 36, 37, 54, 100, 171, 250, 305, 324, 325, 330, 339, 340]
    for name, bits, _ in frames:
        for position in positions:
            if position >= len(bits) - 1:
                continue
            filled = ring.cut_frame(bits, position) + ring.idle(len(bits) - position)
            try:
                if ring.decode_frame(filled).check_ok:
                    continue
            except ring.FrameError:
                pass
            program.send(ring.cut_frame(bits, position))
            program.idle(60)

            # A controller flags the cut frame when the header it received takes the frame
            control = ring.bits_word(filled[1:17])
            for node in range(NODES):
                if ring.takes(control, node):
                    program.nodes[node].status |= ring.RING_ERROR
            for node in range(NODES):
                program.read(node, ring.CONTROL, 3)
            program.read(1, ring.COEF_ADDR, 1)
            program.write(0, ring.STATUS, [ring.RING_ERROR], broadcast=True)
        print(f"run:   {name} cut at up to {len(positions)} positions")
    for node in range(NODES):
        program.check_memory(node, 100, 8)


def check_tests(program):
    program.test("a failed check writes nothing")
    generator = random.Random(5)
    for node in range(NODES):
        program.write(node, ring.COEF_ADDR, [120])
    cases = [
        ("data bit", ring.write_frame(2, ring.CONTROL, [ring.MUTE]), 2 * 18 + 3),
        ("check bit", ring.write_frame(2, ring.CONTROL, [ring.MUTE]), 3 * 18 + 9),
        ("address bit", ring.write_frame(2, ring.CONTROL, [ring.MUTE]), 18 + 2),
        ("length bit", ring.write_frame(2, ring.CONTROL, [ring.MUTE]), 9),
        ("broadcast burst data bit", ring.write_frame(
            0, ring.COEF_DATA, [generator.getrandbits(16) for _ in range(16)], True), 11 * 18 + 7),
    ]
    for name, bits, position in cases:
        bad = list(bits)
        bad[position] ^= 1
        try:
            frame = ring.decode_frame(bad)
        except ring.FrameError:
            frame = None
        assert frame is None or not frame.check_ok
        program.send(bad, expect=program.returned(bad) if frame else None)
        program.idle(30)
        control = ring.bits_word(bad[1:17])
        for node in range(NODES):
            if ring.takes(control, node):
                program.nodes[node].status |= ring.RING_ERROR
        for node in range(NODES):
            program.read(node, ring.STATUS, 1)
        program.write(0, ring.STATUS, [ring.RING_ERROR], broadcast=True)
        print(f"run:   {name} flipped")

    # A read with a failed check comes back with a failed check
    bits = ring.read_frame(0, ring.CONTROL, 2)
    bits[2 * 18 + 5] ^= 1
    back = program.returned(bits)
    assert not ring.decode_frame(back).check_ok
    program.send(bits, expect=back)
    program.nodes[0].status |= ring.RING_ERROR
    program.read(0, ring.STATUS, 1)
    program.write(0, ring.STATUS, [ring.RING_ERROR], broadcast=True)
    for node in range(NODES):
        program.read(node, ring.CONTROL, 1)
        program.check_memory(node, 120, 4)


def break_tests(program):
    program.test("break and the shortest preamble")

    # Break from idle, then one high bit, then a frame for the last controller
    program.idle(20)
    program.low(ring.BREAK_BITS)
    program.idle(1)
    program.write(2, ring.CONTROL, [ring.MUTE])
    program.read(2, ring.CONTROL, 1)

    # Break right after a frame, while its three writes are still on their way
    program.write(0, ring.CONTROL, [ring.MUTE, 0, 0])
    program.low(ring.BREAK_BITS)
    program.idle(1)
    program.read(0, ring.CONTROL, 3)

    # A frame broken off by a break is dropped without a notice
    cut = ring.cut_frame(ring.write_frame(1, ring.CONTROL, [ring.MUTE]), 40)
    program.send(cut)
    program.low(ring.BREAK_BITS + 10)
    program.idle(1)
    program.read(1, ring.CONTROL, 3)

    # Broadcast after the shortest preamble reaches every controller
    program.low(ring.BREAK_BITS)
    program.idle(1)
    program.write(0, ring.CONTROL, [0], broadcast=True)
    for node in range(NODES):
        program.read(node, ring.CONTROL, 3)
    program.check_breaks(4)


def soft_reset_tests(program):
    program.test("soft reset pulses are not replayed")
    program.write(1, ring.CONTROL, [ring.MUTE])
    program.write(1, ring.SOFT_RESET, [ring.CORE_SOFT_RESET])
    program.read(1, ring.CONTROL, 3)
    program.idle(50)
    program.check_pulses(1, 1, 0, 1)
    program.check_pulses(0, 0, 0, 0)
    program.check_pulses(2, 0, 0, 0)
    program.idle(3000)
    program.check_pulses(1, 0, 0, 0)

    program.write(2, ring.SOFT_RESET, [ring.RX_SOFT_RESET])
    program.read(2, ring.SOFT_RESET, 1)
    program.idle(3000)
    program.check_pulses(2, 0, 1, 0)
    program.check_pulses(1, 0, 0, 0)

    program.write(0, ring.SOFT_RESET, [ring.CORE_SOFT_RESET | ring.RX_SOFT_RESET], broadcast=True)
    program.idle(3000)
    for node in range(NODES):
        program.check_pulses(node, 1, 1, 1)
        program.read(node, ring.CONTROL, 3)
    program.write(1, ring.CONTROL, [0])


def core_reset_tests(program):
    program.test("ring writes while the core is in reset")
    node = 0
    word = 5
    generator = random.Random(3)
    program.core_hold(node, 1)
    program.idle(10)
    program.write(node, ring.CONTROL, [ring.TABLE_LOADED])
    program.write(node, ring.COEF_ADDR, [word])
    program.write(node, ring.COEF_DATA, [generator.getrandbits(16) for _ in range(4)])
    program.read(node, ring.CONTROL, 7)
    program.read(node, ring.COEF_DATA, 1)
    program.read(node, ring.COEF_ADDR, 1)
    program.check_memory(node, word, 2)

    # Leave reset and write the same word
    program.core_hold(node, 0)
    program.idle(10)
    program.write(node, ring.STATUS, [ring.COEF_DROPPED])
    program.write(node, ring.COEF_ADDR, [word])
    program.write(node, ring.COEF_DATA, [generator.getrandbits(16) for _ in range(4)])
    program.idle(60)
    program.check_memory(node, word, 2)

    # A word that waits for the port is dropped when the core enters reset
    program.set_input(node, "port_stall", 1)
    old_word = program.nodes[node].memory[word + 1]
    program.write(node, ring.COEF_DATA, [generator.getrandbits(16) for _ in range(4)])
    program.idle(40)
    program.core_hold(node, 1)
    program.nodes[node].memory[word + 1] = old_word
    program.nodes[node].status |= ring.COEF_DROPPED
    program.idle(10)
    program.set_input(node, "port_stall", 0)
    program.core_hold(node, 0)
    program.idle(10)
    program.read(node, ring.STATUS, 1)
    program.read(node, ring.COEF_ADDR, 1)
    program.check_memory(node, word, 2)
    program.write(node, ring.STATUS, [ring.COEF_DROPPED])


def first_cycle_tests(program):
    program.test("access in the first cycle after a core reset")
    node = 0
    generator = random.Random(9)
    for offset in range(12):
        word = 200 + offset
        model = program.nodes[node]
        program.core_hold(node, 1)
        program.write(node, ring.COEF_ADDR, [word])
        first = [generator.getrandbits(16) for _ in range(3)]
        program.write(node, ring.COEF_DATA, first)
        last = generator.getrandbits(16)
        new_word = sum(v << (16 * j) for j, v in enumerate(first + [last]))
        old_word = model.memory[word]
        program.idle(60)

        # Release the core reset a set time after the last coefficient's request
        program.op(OP_ALIGN, (node << 22) | offset)
        bits = ring.write_frame(node, ring.COEF_DATA, [last])
        program.send(bits, expect=program.returned(bits))
        model.core_in_reset = False
        model.buffer[3] = last
        model.control &= ~ring.TABLE_LOADED
        model.coef_lane = 0
        model.coef_word = word + 1
        model.memory[word] = None
        program.idle(150)
        program.read_unchecked(node, ring.STATUS, STATUS_FIELD_ONE_WORD - 1)
        program.op(OP_CHECK_EITHER, (node << 22) | word)
        program.words += [new_word & 0xFFFFFFFF, new_word >> 32, old_word & 0xFFFFFFFF, old_word >> 32]
        program.write(node, ring.STATUS, [ring.COEF_DROPPED])
    program.op(OP_CHECK_SWEEP)
    program.read(node, ring.COEF_ADDR, 1)


def late_tests(program):
    program.test("late reply and overrun")
    node = 2
    generator = random.Random(13)
    program.write(node, ring.COEF_ADDR, [300])
    program.idle(100)
    program.set_input(node, "port_stall", 1)
    values = [generator.getrandbits(16) for _ in range(16)]
    program.write(node, ring.COEF_DATA, values)

    # The request engine is held by the stalled port, so the reply is late
    program.read_unchecked(node, ring.CONTROL, STATUS_FIELD_ONE_WORD)
    program.check_capture(0x000F, ring.ANSWERED | ring.LATE)

    # A write frame that arrives while the burst is still going is dropped
    bits = ring.write_frame(node, ring.CONTROL, [ring.MUTE])
    program.send(bits, expect=program.returned(bits))
    program.idle(200)
    program.set_input(node, "port_stall", 0)
    program.nodes[node].status |= ring.RING_ERROR
    program.idle(600)
    program.read(node, ring.CONTROL, 3)
    program.check_memory(node, 300, 4)
    program.write(node, ring.STATUS, [ring.RING_ERROR])
    program.read(node, ring.STATUS, 1)


def build_program(table, readback, flip):
    program = Program(table)
    program.flip_expectation = flip
    reset_tests(program)
    hop_tests(program)
    status_tests(program)
    table_tests(program, table, readback)
    cut_tests(program)
    check_tests(program)
    break_tests(program)
    soft_reset_tests(program)
    core_reset_tests(program)
    first_cycle_tests(program)
    late_tests(program)
    program.op(OP_END)
    return program


def simulator_command():
    text = os.environ.get("PWMC_SIM")
    if not text:
        for line in (ROOT / "tools/tools.mk").read_text().splitlines():
            if line.split(":=")[0].strip() == "SIMULATOR":
                text = line.split(":=", 1)[1].strip()
    if not text:
        raise SystemExit("run: no simulator in PWMC_SIM or tools/tools.mk")
    return shlex.split(text)


def run_simulation(command, build, program_file, limit_ns):
    plusargs = [f"+program={program_file}", f"+limit_ns={limit_ns}"]
    files = [str(path) for path in FILES]
    if Path(command[0]).name.startswith("verilator"):
        objects = build / "verilated"
        compile_command = command + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                     "--top-module", "tb_control", "-Mdir", str(objects),
                                     "-o", "tb_control", "-j", "4"] + files
        print("run: building the bench")
        result = subprocess.run(compile_command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-4000:], result.stderr[-4000:])
            raise SystemExit("run: the bench did not build")
        run_command = [str(objects / "tb_control")] + plusargs
    else:
        file_list = build / "files.f"
        file_list.write_text("\n".join(files) + "\n")
        run_command = command + ["-f", str(file_list), "--top", "tb_control"] + plusargs
    print("run: simulating")
    process = subprocess.Popen(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               cwd=build)
    lines = []
    for line in process.stdout:
        line = line.rstrip("\n")
        lines.append(line)
        print(line, flush=True)
    return process.wait(), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/control"))
    parser.add_argument("--readback", choices=["full", "last"], default="full",
                        help="read the whole table back from every controller or from the last one only")
    parser.add_argument("--flip", type=int, default=None,
                        help="flip one expected bit in test N, to see the bench fail")
    parser.add_argument("--limit-ns", type=int, default=400_000_000)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    table = load_table()
    program = build_program(table, arguments.readback, arguments.flip)
    program_file = build / "program.hex"
    program_file.write_text("\n".join(f"{word:08x}" for word in program.words) + "\n")
    print(f"run: program of {len(program.words)} words in {program_file}")

    code, lines = run_simulation(simulator_command(), build, program_file, arguments.limit_ns)

    passed = []
    failed = []
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "control:" and fields[1] == "test" and fields[3] in ("passed", "FAILED"):
            number = int(fields[2])
            name = program.tests[number - 1]
            (passed if fields[3] == "passed" else failed).append(name)
    missing = len(program.tests) - len(passed) - len(failed)
    print()
    for name in passed:
        print(f"PASS  {name}")
    for name in failed:
        print(f"FAIL  {name}")
    if missing:
        print(f"FAIL  {missing} tests did not report")
    if code != 0 and not failed and not missing:
        print(f"FAIL  the simulator exited with {code}")
    failures = len(failed) + missing + int(code != 0 and not failed and not missing)
    print(f"{len(passed)} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
