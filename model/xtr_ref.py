# Sheffield-XTR reference model

import random
from collections import deque

NUM_CHANNELS = 4
MEMORY_WORDS = 4096
MASK64 = (1 << 64) - 1
BIT63 = 1 << 63

DRIVE_ENTRIES = 12
SAMPLE_ENTRIES = 4
COMMAND_ENTRIES = 2
WATERMARK = 3
QUEUE_READS = 8
REGISTER_LOADS = 3
IN_FLIGHT_STEPS = 2
STARTUP_INSTRUCTIONS = 4

DEFAULT_RING = 256
DEFAULT_MAX_TXN = 256

# BFM modes and capture settings
DRIVE, SOURCE, SINK, BURST = 1, 2, 3, 4
CAPTURE_NONE, CAPTURE_STEP, CAPTURE_BEAT = 0, 1, 2

# register map
REG_MAX_TXN = 0x0001
REG_QBASE = 0x002
REG_QSIZE = 0x003
REG_RBASE = 0x004
REG_RSIZE = 0x005


class ModelError(Exception):
    pass


def bank_of(address):
    return ((address & 15) + ((address >> 8) & 15)) & 15


def ring_address(base, size, position):
    return (base + position % size) % MEMORY_WORDS


def valid_ring_size(size):
    return 32 <= size <= 1024 and size & (size - 1) == 0


def sign_extend16(value):
    return value - 0x10000 if value & 0x8000 else value


def alu(function, a, immediate, registers):
    if a is None:
        return None
    if function == 0:
        return (a + sign_extend16(immediate)) & MASK64
    if function == 1:
        return a & immediate
    if function == 2:
        return a | immediate
    if function == 3:
        return a ^ immediate
    if function == 4:
        return (a << (immediate & 63)) & MASK64
    if function == 5:
        return a >> (immediate & 63)
    if function == 6:
        return ((a << 16) | immediate) & MASK64
    b = registers[immediate & 3]
    if b is None:
        return None
    return (a + b) & MASK64


def record_header(length, continuation, padded, sequence, user, channel):
    return (length | (continuation << 16) | (padded << 17) | ((sequence & 0xFF) << 24)
            | ((user & 0xFFFF) << 32) | ((channel & 7) << 48))


class Command:
    __slots__ = ("mode", "capture", "waits", "count")

    def __init__(self, word):
        self.mode = (word >> 25) & 7
        self.capture = (word >> 23) & 3
        self.waits = (word >> 16) & 15
        self.count = word & 0xFFFF

    def instant(self):
        return self.count == 0 or self.mode not in (DRIVE, SOURCE, SINK, BURST)

    def words(self):
        return self.count if self.mode in (DRIVE, SOURCE, BURST) else 0


class Load:
    __slots__ = ("register", "entry", "position")

    def __init__(self, register=None, entry=None, position=None):
        self.register = register
        self.entry = entry
        self.position = position


class Channel:
    def __init__(self, block, index):
        self.block = block
        self.index = index
        self.program = [0xC000_0000] * 256
        self.enabled = False

        # rings
        self.qbase = 512 * index
        self.qsize = DEFAULT_RING
        self.rbase = 512 * index + 256
        self.rsize = DEFAULT_RING
        self.qtail = 0
        self.qpublished = 0
        self.qread = 0
        self.qhead = 0
        self.qoutstanding = []
        self.rwrite = 0
        self.rtail = 0
        self.rhead = 0
        self.published = deque()
        self.open_start = None
        self.open_words = 0
        self.sequence = 0

        # sequencer
        self.pc = 0
        self.halted = False
        self.illegal = False
        self.executed = 0
        self.blocked_once = False
        self.d = [0, 0, 0, 0]
        self.pending = [0, 0, 0, 0]
        self.loop_active = [False] * 4
        self.loop_start = [0] * 4
        self.loop_end = [0] * 4
        self.loop_count = [0] * 4
        self.loads = []

        # BFM engine
        self.drive = deque()
        self.samples = deque()
        self.commands = deque()
        self.command = None
        self.phase = None
        self.beats = 0
        self.taken = 0
        self.gap = 0
        self.chained = False
        self.ended = False
        self.idle = 0
        self.pins = 0
        self.underrun = 0
        self.overrun = 0

    # Ring state

    def half_ring(self):
        return self.rsize // 2

    def queue_words(self):
        return self.qtail - self.qhead

    def response_words(self):
        return self.rwrite - self.rhead

    def update_queue_head(self):
        self.qhead = min(self.qoutstanding) if self.qoutstanding else self.qread

    def write_response(self, position, value):
        self.block.memory[ring_address(self.rbase, self.rsize, position)] = value

    # Response records

    def store_words(self):
        if self.open_start is None:
            return 2
        if self.open_words == self.half_ring() - 1:
            return 3
        return 1

    def has_room(self, words):
        return self.rwrite + words - self.rhead <= self.rsize

    def open_record(self):
        self.open_start = self.rwrite
        self.rwrite += 1
        self.open_words = 1

    def close_record(self, continuation, user):
        length = self.open_words
        padded = length & 1
        if padded:
            self.write_response(self.rwrite, 0)
            self.rwrite += 1
            length += 1
        header = record_header(length, continuation, padded, self.sequence, user, self.index)
        self.write_response(self.open_start, header)
        self.published.append((self.open_start, length))
        self.sequence += 1
        self.open_start = None
        self.open_words = 0
        self.rtail = self.rwrite

    def store(self, value):
        if self.open_start is None:
            self.open_record()
        elif self.open_words == self.half_ring() - 1:
            self.close_record(1, 0)
            self.open_record()
        self.write_response(self.rwrite, value)
        self.rwrite += 1
        self.open_words += 1

    # Stall flag

    def loaded_words(self):
        count = 0
        for entry in self.drive:
            if not entry[1]:
                break
            count += 1
        return count

    def owed_words(self):
        owed = 0
        if self.command is not None:
            owed = self.command.words() - self.taken
        for command in self.commands:
            owed += command.words()
        return owed

    def capturing(self):
        if self.command is not None and self.command.capture:
            return True
        return any(command.capture for command in self.commands)

    def stall_flag(self):
        if not self.enabled:
            return False
        owed = self.owed_words()
        if owed and self.loaded_words() < min(WATERMARK, owed):
            return True
        return self.capturing() and SAMPLE_ENTRIES - len(self.samples) < WATERMARK

    # BFM engine

    def finish(self):
        self.command = None
        self.ended = True

    def capture(self, sample):
        if len(self.samples) >= SAMPLE_ENTRIES:
            self.overrun += 1
        else:
            self.samples.append(sample)

    def head_loaded(self):
        return bool(self.drive) and self.drive[0][1]

    def take_word(self):
        value = self.drive.popleft()[0]
        self.taken += 1
        if value is None:
            raise ModelError(f"channel {self.index} drives a word read from unwritten memory")
        return value

    def gap_step(self, sample):
        command = self.command
        self.pins = self.idle & ~BIT63
        if command.capture in (CAPTURE_STEP, 3):
            self.capture(sample)
        self.gap -= 1
        if self.gap == 0:
            if self.beats == command.count:
                self.finish()
            else:
                self.phase = "next"

    def end_of_beat(self, sample):
        # the step that completes or accepts a beat starts its wait states
        command = self.command
        self.beats += 1
        if command.capture:
            self.capture(sample)
        if command.waits == 0:
            if self.beats == command.count:
                self.pins = self.idle & ~BIT63
                self.finish()
                return
            if command.mode == SOURCE:
                self.pins = self.take_word() | BIT63
            else:
                self.pins = self.idle | BIT63
            return
        self.pins = self.idle & ~BIT63
        self.gap = command.waits - 1
        if self.gap == 0:
            if self.beats == command.count:
                self.finish()
            else:
                self.phase = "next"
        else:
            self.phase = "gap"

    def engine_step(self, sample):
        # an underrun step keeps the mark of a command that ended just before
        underruns = self.underrun
        self.ended = False
        self.command_step(sample)
        if self.underrun == underruns:
            self.chained = self.ended

    def command_step(self, sample):
        if self.command is None and self.commands:
            # after idle steps, wait for the words that the steps in flight may need
            first = self.commands[0]
            if not self.chained and self.loaded_words() < min(WATERMARK, first.words()):
                self.pins = self.idle
                return
            self.command = self.commands.popleft()
            self.phase = "next"
            self.beats = 0
            self.taken = 0
        command = self.command
        if command is None:
            self.pins = self.idle
            return
        mode = command.mode
        every_step = command.capture in (CAPTURE_STEP, 3)

        if mode == DRIVE:
            if not self.head_loaded():
                self.underrun += 1
                return
            self.pins = self.take_word()
            self.beats += 1
            if command.capture:
                self.capture(sample)
            if self.beats == command.count:
                self.finish()
            return

        if mode == BURST:
            if self.phase == "gap":
                self.gap_step(sample)
                return
            if not self.head_loaded():
                self.underrun += 1
                return
            self.pins = self.take_word() | BIT63
            self.beats += 1
            if command.capture:
                self.capture(sample)
            if command.waits == 0:
                if self.beats == command.count:
                    self.finish()
            else:
                self.gap = command.waits
                self.phase = "gap"
            return

        if self.phase == "gap":
            self.gap_step(sample)
            return

        if mode == SOURCE:
            if self.phase == "next":
                if not self.head_loaded():
                    self.underrun += 1
                    return
                self.pins = self.take_word() | BIT63
                self.phase = "busy"
                if every_step:
                    self.capture(sample)
                return
            if sample & BIT63:
                last = self.beats + 1 == command.count
                if command.waits == 0 and not last and not self.head_loaded():
                    self.underrun += 1
                    return
                self.end_of_beat(sample)
            elif every_step:
                self.capture(sample)
            return

        # SINK
        if self.phase == "next":
            self.pins = self.idle | BIT63
            self.phase = "busy"
            if every_step:
                self.capture(sample)
            return
        if sample & BIT63:
            self.end_of_beat(sample)
        else:
            self.pins = self.idle | BIT63
            if every_step:
                self.capture(sample)

    # Sequencer

    def next_pc(self, pc):
        for counter in (3, 2, 1, 0):
            if self.loop_active[counter] and self.loop_end[counter] == pc:
                if self.loop_count[counter] > 1:
                    self.loop_count[counter] -= 1
                    return self.loop_start[counter]
                self.loop_count[counter] = 0
                self.loop_active[counter] = False
                break
        return (pc + 1) & 0xFF

    def branch(self, pc, target):
        for counter in (3, 2, 1, 0):
            if self.loop_active[counter] and self.loop_end[counter] == pc:
                self.loop_count[counter] -= 1
                if self.loop_count[counter] == 0:
                    self.loop_active[counter] = False
                break
        return target

    def queue_ready(self):
        return self.qread < self.qpublished

    def issue_register_load(self, register, address, position=None):
        self.d[register] = self.block.memory[address]
        self.pending[register] += 1
        self.loads.append(Load(register=register, position=position))

    def issue_drive_load(self, address, position=None):
        entry = [self.block.memory[address], False]
        self.drive.append(entry)
        self.loads.append(Load(entry=entry, position=position))

    def return_load(self, rng):
        if not self.loads:
            return False
        index = rng.randrange(len(self.loads)) if rng else 0
        load = self.loads.pop(index)
        if load.entry is not None:
            load.entry[1] = True
        else:
            self.pending[load.register] -= 1
        if load.position is not None:
            self.qoutstanding.remove(load.position)
            self.update_queue_head()
        return True

    def execute(self):
        """Run one instruction; return False when it must wait."""
        if self.halted or not self.enabled:
            return False
        pc = self.pc
        word = self.program[pc]
        opcode = word >> 28
        rd = (word >> 24) & 3
        ra = (word >> 22) & 3
        to_drive = (word >> 27) & 1
        next_pc = None

        if opcode == 0:
            pass

        elif opcode in (1, 2):
            if opcode == 2 and self.pending[ra]:
                return False
            if to_drive:
                if len(self.drive) >= DRIVE_ENTRIES:
                    return False
            elif self.pending[rd] >= REGISTER_LOADS:
                return False
            if opcode == 1:
                if not self.queue_ready() or len(self.qoutstanding) >= QUEUE_READS:
                    return False
                position = self.qread
                address = ring_address(self.qbase, self.qsize, position)
                self.qread += 1
                self.qoutstanding.append(position)
            else:
                base = self.d[ra]
                if base is None:
                    raise ModelError(f"channel {self.index} LDA at {pc} uses an unknown base")
                position = None
                address = ((base & 0xFFF) + (word & 0xFFF)) % MEMORY_WORDS
            if to_drive:
                self.issue_drive_load(address, position)
            else:
                self.issue_register_load(rd, address, position)

        elif opcode in (3, 4):
            if opcode == 3 and not self.samples:
                return False
            if opcode == 4 and self.pending[ra]:
                return False
            if not self.has_room(self.store_words()):
                return False
            value = self.samples.popleft() if opcode == 3 else self.d[ra]
            self.store(value)

        elif opcode == 5:
            if self.open_start is None:
                if not self.has_room(2):
                    return False
                self.open_record()
            elif not self.has_room(self.open_words & 1):
                return False
            self.close_record(0, word & 0xFFFF)

        elif opcode == 6:
            function = (word >> 19) & 7
            immediate = word & 0xFFFF
            if self.pending[ra] or self.pending[rd]:
                return False
            if function == 7 and self.pending[immediate & 3]:
                return False
            self.d[rd] = alu(function, self.d[ra], immediate, self.d)

        elif opcode == 7:
            if self.pending[ra] or len(self.drive) >= DRIVE_ENTRIES:
                return False
            self.drive.append([self.d[ra], True])

        elif opcode == 8:
            # commands without beats complete at once and take no queue entry
            command = Command(word)
            if not command.instant():
                if len(self.commands) >= COMMAND_ENTRIES:
                    return False
                self.commands.append(command)

        elif opcode == 9:
            counter = (word >> 26) & 3
            end = (word >> 14) & 0xFF
            if (word >> 25) & 1:
                if self.pending[ra]:
                    return False
                if self.d[ra] is None:
                    raise ModelError(f"channel {self.index} LOOP at {pc} counts an unknown value")
                count = self.d[ra] & 0xFFFF
            else:
                count = word & 0x3FFF
            if count == 0:
                next_pc = (end + 1) & 0xFF
            else:
                self.loop_active[counter] = True
                self.loop_start[counter] = (pc + 1) & 0xFF
                self.loop_end[counter] = end
                self.loop_count[counter] = count
                next_pc = (pc + 1) & 0xFF

        elif opcode == 10:
            condition = (word >> 25) & 7
            target = word & 0xFF
            if condition in (1, 2, 3):
                if self.pending[ra]:
                    return False
                value = self.d[ra]
                if value is None:
                    raise ModelError(f"channel {self.index} BR at {pc} tests an unknown value")
                taken = (value == 0, value != 0, bool(value & BIT63))[condition - 1]
            elif condition == 0:
                taken = True
            elif condition in (4, 5):
                empty = not self.queue_ready()
                # a branch to itself on an empty queue is a wait, so the model does not spin
                if condition == 4 and empty and target == pc:
                    return False
                taken = empty if condition == 4 else not empty
            else:
                taken = False
            if taken:
                next_pc = self.branch(pc, target)

        elif opcode == 11:
            if self.commands or self.command is not None:
                return False

        elif opcode == 12:
            self.halted = True

        elif opcode == 13:
            if self.pending[ra]:
                return False
            self.idle = self.d[ra]
            if self.idle is None:
                raise ModelError(f"channel {self.index} IDLE at {pc} sets an unknown word")

        else:
            self.halted = True
            self.illegal = True

        self.executed += 1
        if not self.halted:
            self.pc = self.next_pc(pc) if next_pc is None else next_pc
        return True


class Result:
    def __init__(self, block):
        self.steps = block.steps
        self.drive = {c: list(block.drive_log[c]) for c in block.used}
        self.egress = {c: list(block.egress_log[c]) for c in block.used}
        self.records = {c: list(block.record_log[c]) for c in block.used}
        self.drop_count = block.drop_count
        self.underrun = {c: block.channels[c].underrun for c in block.used}
        self.overrun = {c: block.channels[c].overrun for c in block.used}
        self.halted = {c: block.channels[c].halted for c in block.used}
        self.illegal = {c: block.channels[c].illegal for c in block.used}
        self.refused = list(block.refused)

    def outputs(self):
        return (self.steps, self.drive, self.egress, self.drop_count, self.underrun, self.overrun)


class Block:
    """The block at step granularity, driven by one host and one emulator."""

    def __init__(self, used, programs, ingress=(), samples=None, steps=None, registers=(),
                 num_channels=NUM_CHANNELS):
        self.num_channels = num_channels
        self.used = list(range(used))
        self.memory = [None] * MEMORY_WORDS
        self.max_txn = DEFAULT_MAX_TXN
        self.channels = [Channel(self, c) for c in range(num_channels)]
        self.refused = []
        for address, data in registers:
            self.write_register(address, data)
        for c in self.used:
            self.channels[c].program = list(programs[c])
            self.channels[c].enabled = True

        self.ingress = list(ingress)
        self.ingress_index = 0
        self.inbound_words = [0] * 8
        self.inbound_dropping = [False] * 8
        self.drop_count = 0

        self.samples = samples or {}
        self.total_steps = steps
        self.steps = 0
        self.grace = 0
        self.started = False
        self.drive_log = {c: [] for c in self.used}
        self.egress_log = {c: [] for c in self.used}
        self.record_log = {c: [] for c in self.used}

    # Register port

    def write_register(self, address, data):
        page = address >> 12
        offset = address & 0xFFF
        if page == 0:
            if offset == REG_MAX_TXN:
                smallest = min(channel.qsize for channel in self.channels)
                if 32 <= data <= 1024 and data <= smallest:
                    self.max_txn = data
                else:
                    self.refused.append(address)
            return
        channel_index = page - 1
        if channel_index >= self.num_channels:
            return
        channel = self.channels[channel_index]
        if offset in (REG_QBASE, REG_QSIZE, REG_RBASE, REG_RSIZE):
            if channel.enabled or channel.queue_words() or channel.response_words():
                self.refused.append(address)
                return
            if offset in (REG_QSIZE, REG_RSIZE) and not valid_ring_size(data):
                self.refused.append(address)
                return
            if offset == REG_QSIZE and data < self.max_txn:
                self.refused.append(address)
                return
            name = {REG_QBASE: "qbase", REG_QSIZE: "qsize", REG_RBASE: "rbase", REG_RSIZE: "rsize"}[offset]
            value = data & (MEMORY_WORDS - 1) if offset in (REG_QBASE, REG_RBASE) else data
            setattr(channel, name, value)

    # Host ingress

    def ingress_beat(self):
        if self.ingress_index >= len(self.ingress):
            return False
        chan, last, data = self.ingress[self.ingress_index]

        if chan >= self.num_channels:
            if not self.inbound_dropping[chan]:
                self.drop_count += 1
                self.inbound_dropping[chan] = True
            if last:
                self.inbound_dropping[chan] = False
            self.ingress_index += 1
            return True

        channel = self.channels[chan]
        if self.inbound_dropping[chan]:
            if last:
                self.inbound_dropping[chan] = False
            self.ingress_index += 1
            return True

        limit = min(channel.qsize, self.max_txn)
        if self.inbound_words[chan] + 2 > limit:
            # oversize: give the ring space back and drop up to the last beat
            self.drop_count += 1
            channel.qtail = channel.qpublished
            self.inbound_words[chan] = 0
            self.inbound_dropping[chan] = not last
            self.ingress_index += 1
            return True

        if channel.qtail + 2 - channel.qhead > channel.qsize:
            return False
        for half in range(2):
            address = ring_address(channel.qbase, channel.qsize, channel.qtail)
            self.memory[address] = (data >> (64 * half)) & MASK64
            channel.qtail += 1
        self.inbound_words[chan] += 2
        if last:
            channel.qpublished = channel.qtail
            self.inbound_words[chan] = 0
        self.ingress_index += 1
        return True

    # Host egress

    def egress_record(self, rng):
        ready = [c for c in self.used if self.channels[c].published]
        if not ready:
            return False
        c = rng.choice(ready) if rng else ready[0]
        channel = self.channels[c]
        start, length = channel.published.popleft()
        words = []
        for position in range(start, start + length):
            value = self.memory[ring_address(channel.rbase, channel.rsize, position)]
            if value is None:
                raise ModelError(f"channel {c} record at {start} holds an unwritten word")
            words.append(value)
        self.record_log[c].append(words)
        for beat in range(length // 2):
            last = 1 if beat == length // 2 - 1 else 0
            self.egress_log[c].append((last, words[2 * beat] | (words[2 * beat + 1] << 64)))
        channel.rhead = start + length
        return True

    # Emulator

    def stall(self):
        return any(self.channels[c].stall_flag() for c in self.used)

    def needs_step(self):
        for c in self.used:
            channel = self.channels[c]
            if channel.command is not None or channel.commands:
                return True
        return False

    def step(self):
        if not self.started:
            return False
        if self.total_steps is None:
            if not self.needs_step():
                return False
        elif self.steps >= self.total_steps:
            return False
        stalled = self.stall()
        if stalled and self.grace <= 0:
            return False
        self.grace = self.grace - 1 if stalled else IN_FLIGHT_STEPS
        k = self.steps
        for c in self.used:
            channel = self.channels[c]
            samples = self.samples.get(c)
            sample = samples[k] if samples is not None and k < len(samples) else 0
            channel.engine_step(sample)
            self.drive_log[c].append(channel.pins)
        self.steps += 1
        return True

    def check_started(self):
        for c in self.used:
            channel = self.channels[c]
            if not (channel.halted or channel.blocked_once or channel.executed >= STARTUP_INSTRUCTIONS):
                return
        self.started = True

    # Scheduling

    def run_channel(self, c, rng, burst):
        channel = self.channels[c]
        progress = False
        for _ in range(burst):
            if not channel.execute():
                channel.blocked_once = True
                break
            progress = True
        if not self.started:
            self.check_started()
        return progress

    def run(self, policy="random", seed=1, limit=50_000_000):
        rng = random.Random(seed)
        channel_actions = []
        for c in self.used:
            channel_actions.append(lambda c=c: self.run_channel(c, rng, rng.randint(1, 8)))
            channel_actions.append(lambda c=c: self.channels[c].return_load(rng))
        host_actions = [lambda: self.ingress_beat(), lambda: self.egress_record(rng)]
        step_action = [self.step]

        self.check_started()
        iterations = 0
        while True:
            if policy == "steps_first":
                order = channel_actions + host_actions
                rng.shuffle(order)
                order = step_action + order
            elif policy == "code_first":
                order = channel_actions[:]
                rng.shuffle(order)
                order = order + host_actions + step_action
            elif policy == "host_last":
                order = channel_actions + step_action
                rng.shuffle(order)
                order = order + host_actions
            else:
                order = channel_actions + host_actions + step_action
                rng.shuffle(order)
            for action in order:
                if action():
                    break
            else:
                break
            iterations += 1
            if iterations > limit:
                raise ModelError("the model ran past its iteration limit")
        self.check_end()
        return Result(self)

    def check_end(self):
        if self.total_steps is not None and self.steps < self.total_steps:
            raise ModelError(f"deadlock after {self.steps} of {self.total_steps} steps: {self.describe()}")
        if self.ingress_index < len(self.ingress):
            raise ModelError(f"ingress stopped at beat {self.ingress_index}: {self.describe()}")
        for c in self.used:
            channel = self.channels[c]
            if channel.open_start is not None:
                raise ModelError(f"channel {c} ends with an open record")
            if channel.drive or channel.samples:
                raise ModelError(f"channel {c} ends with {len(channel.drive)} drive words "
                                 f"and {len(channel.samples)} samples left")
            if channel.command is not None or channel.commands:
                raise ModelError(f"channel {c} ends with BFM commands left")

    def describe(self):
        parts = []
        for c in self.used:
            channel = self.channels[c]
            parts.append(f"c{c} pc={channel.pc} halted={channel.halted} drive={len(channel.drive)} "
                         f"loaded={channel.loaded_words()} owed={channel.owed_words()} "
                         f"samples={len(channel.samples)} stall={channel.stall_flag()} "
                         f"queue={channel.qpublished - channel.qread}")
        return "; ".join(parts)


def simulate(used, programs, ingress=(), samples=None, steps=None, registers=(), policy="random", seed=1,
             num_channels=NUM_CHANNELS):
    block = Block(used, programs, ingress, samples, steps, registers, num_channels)
    return block.run(policy, seed)
