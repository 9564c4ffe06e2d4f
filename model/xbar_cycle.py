#!/usr/bin/env python3
"""Crossbar cycle model"""

import argparse
import random
import sys

BANKS = 16
WINDOW = 4
LATENCY = 6
HOST_RATIO = 2.5 / 1.176
HOST_FIFO_WORDS = 16
HOST_SYNC = 3
RING_WORDS = 256


def bank_of(addr):
    return ((addr & 15) + ((addr >> 8) & 15)) & 15


def queue_base(channel):
    return 512 * channel


def response_base(channel):
    return 512 * channel + 256


class Entry:
    __slots__ = ("bank", "write", "addr", "issued", "serial")

    def __init__(self, write, addr, issued, serial):
        self.bank = bank_of(addr)
        self.write = write
        self.addr = addr
        self.issued = issued
        self.serial = serial


# Traffic sources
#
# A source offers at most one request per cycle.  offer() returns
# (write, addr) or None, and take() is called when the port accepts it.

class Stream:
    """Consecutive addresses over a list of rings, reads or writes."""

    def __init__(self, rings, write=False, offset=0):
        self.rings = rings
        self.write = write
        self.position = offset

    def offer(self, cycle):
        ring = self.rings[(self.position // RING_WORDS) % len(self.rings)]
        return self.write, (ring + self.position % RING_WORDS) & 4095

    def take(self, cycle):
        self.position += 1


class Mixed:
    """Random mix of queue reads and response writes, each sequential."""

    def __init__(self, channel, rng, write_share=0.5):
        self.read_pos = 0
        self.write_pos = 0
        self.channel = channel
        self.rng = rng
        self.write_share = write_share
        self.next = None

    def offer(self, cycle):
        if self.next is None:
            if self.rng.random() < self.write_share:
                self.next = (True, (response_base(self.channel) + self.write_pos % RING_WORDS) & 4095)
                self.write_pos += 1
            else:
                self.next = (False, (queue_base(self.channel) + self.read_pos % RING_WORDS) & 4095)
                self.read_pos += 1
        return self.next

    def take(self, cycle):
        self.next = None


class RandomBanks:
    def __init__(self, rng, write_share=0.5):
        self.rng = rng
        self.write_share = write_share
        self.next = None

    def offer(self, cycle):
        if self.next is None:
            self.next = (self.rng.random() < self.write_share, self.rng.randrange(4096))
        return self.next

    def take(self, cycle):
        self.next = None


class Sustained:
    """Step access every second cycle, pattern reads in between.

    Step accesses alternate between a drive read from the queue ring and a
    sample write into the response ring.  Pattern reads walk both rings with
    a stride of 3 words, so they do not follow the step accesses bank for
    bank.
    """

    def __init__(self, channel, start):
        self.channel = channel
        self.step_count = 0
        self.pattern_count = 0
        self.phase = start & 1
        self.drive_pos = 0
        self.sample_pos = 0

    def offer(self, cycle):
        if self.phase == 0:
            if self.step_count & 1:
                return True, (response_base(self.channel) + self.sample_pos % RING_WORDS) & 4095
            return False, (queue_base(self.channel) + self.drive_pos % RING_WORDS) & 4095
        offset = (3 * self.pattern_count) % (2 * RING_WORDS)
        return False, (queue_base(self.channel) + offset) & 4095

    def take(self, cycle):
        if self.phase == 0:
            if self.step_count & 1:
                self.sample_pos += 1
            else:
                self.drive_pos += 1
            self.step_count += 1
        else:
            self.pattern_count += 1
        self.phase ^= 1


class InStep:
    """Queue read and response write in turn, the same offsets on every channel."""

    def __init__(self, channel):
        self.channel = channel
        self.count = 0

    def offer(self, cycle):
        offset = (self.count >> 1) % RING_WORDS
        if self.count & 1:
            return True, (response_base(self.channel) + offset) & 4095
        return False, (queue_base(self.channel) + offset) & 4095

    def take(self, cycle):
        self.count += 1


class HostWrite:
    """Host write requester fed by a 400 MHz link of 128-bit beats.

    Beats arrive one per host cycle into an 8-beat FIFO and become visible
    to the core side HOST_SYNC cycles later.  Words are written in
    transactions of 16 words to the channels' queue rings in turn.
    """

    def __init__(self, channels, transaction=16):
        self.channels = channels
        self.transaction = transaction
        self.fifo = []
        self.freed = []
        self.space = HOST_FIFO_WORDS
        self.tails = [0] * channels
        self.count = 0
        self.host_ticks = 0
        self.beats = 0
        self.next_tick = 0.0

    def host_side(self, cycle):
        while self.freed and self.freed[0] <= cycle:
            self.freed.pop(0)
            self.space += 1
        while self.next_tick <= cycle:
            self.next_tick += HOST_RATIO
            self.host_ticks += 1
            if self.space >= 2:
                self.space -= 2
                self.beats += 1
                self.fifo.extend([cycle + HOST_SYNC] * 2)

    def offer(self, cycle):
        if not self.fifo or self.fifo[0] > cycle:
            return None
        channel = (self.count // self.transaction) % self.channels
        addr = (queue_base(channel) + self.tails[channel] % RING_WORDS) & 4095
        return True, addr

    def take(self, cycle):
        channel = (self.count // self.transaction) % self.channels
        self.tails[channel] += 1
        self.count += 1
        self.fifo.pop(0)
        self.freed.append(cycle + HOST_SYNC)

    def returned(self, cycle):
        pass

    def rate(self):
        return self.beats / max(self.host_ticks, 1)


class HostRead:
    """Host read requester draining into an 8-beat egress FIFO.

    The requester reads only while the FIFO, less the reads in flight, has
    room.  Returned words become visible to the host side HOST_SYNC cycles
    later, and the host takes one beat of two words per host cycle.
    """

    def __init__(self, channels, record=16):
        self.channels = channels
        self.record = record
        self.heads = [0] * channels
        self.count = 0
        self.in_flight = 0
        self.words = []
        self.freed = []
        self.used = 0
        self.host_ticks = 0
        self.beats = 0
        self.next_tick = 0.0

    def host_side(self, cycle):
        while self.freed and self.freed[0] <= cycle:
            self.freed.pop(0)
            self.used -= 1
        while self.next_tick <= cycle:
            self.next_tick += HOST_RATIO
            self.host_ticks += 1
            visible = sum(1 for t in self.words[:2] if t <= cycle)
            if visible == 2:
                self.words = self.words[2:]
                self.beats += 1
                self.freed.extend([cycle + HOST_SYNC] * 2)

    def offer(self, cycle):
        if self.used + self.in_flight >= HOST_FIFO_WORDS:
            return None
        channel = (self.count // self.record) % self.channels
        return False, (response_base(channel) + self.heads[channel] % RING_WORDS) & 4095

    def take(self, cycle):
        channel = (self.count // self.record) % self.channels
        self.heads[channel] += 1
        self.count += 1
        self.in_flight += 1

    def returned(self, cycle):
        self.in_flight -= 1
        self.used += 1
        self.words.append(cycle + HOST_SYNC)

    def rate(self):
        return self.beats / max(self.host_ticks, 1)


class Requester:
    def __init__(self, index, source, credits, depth, loop_extra=0):
        self.index = index
        self.source = source
        self.credits = credits
        self.depth = depth
        self.queue = []
        self.e0 = None
        self.credit_pipe = [0] * (1 + loop_extra)
        self.granted = 0
        self.offered = 0
        self.stalled = 0
        self.latencies = []
        self.accept_pointer = 0
        self.serial = 0
        self.max_queue = 0


class Crossbar:
    def __init__(self, sources, credits, depth, accept="oldest", window=WINDOW,
                 loop_extra=0, iterations=2, arbiter="heads"):
        self.requesters = [Requester(r, s, credits, depth, loop_extra)
                           for r, s in enumerate(sources)]
        self.count = len(sources)
        self.bank_pointer = [0] * BANKS
        self.accept = accept
        self.window = window
        self.iterations = iterations
        self.arbiter = arbiter
        self.returns = []
        self.bank_log = [[] for _ in range(BANKS)]
        self.cycle = 0

    def eligible(self, requester):
        seen = set()
        candidates = {}
        for position, entry in enumerate(requester.queue[:self.window]):
            if entry.bank not in seen:
                candidates[entry.bank] = position
            seen.add(entry.bank)
        return candidates

    def step(self):
        cycle = self.cycle

        # match queued entries to banks
        requests = [self.eligible(r) for r in self.requesters]
        accepted = []
        busy_banks = set()
        busy_requesters = set()
        rounds = self.iterations
        if self.arbiter == "heads":
            # grant each head bank to one queue head, round one
            for bank in range(BANKS):
                pointer = self.bank_pointer[bank]
                for k in range(self.count):
                    r = (pointer + k) % self.count
                    queue = self.requesters[r].queue
                    if queue and queue[0].bank == bank:
                        self.bank_pointer[bank] = (r + 1) % self.count
                        accepted.append((r, bank, 0))
                        busy_banks.add(bank)
                        busy_requesters.add(r)
                        break
            rounds -= 1
        for iteration in range(rounds):
            grants = [[] for _ in range(self.count)]
            for bank in range(BANKS):
                if bank in busy_banks:
                    continue
                pointer = self.bank_pointer[bank]
                for k in range(self.count):
                    r = (pointer + k) % self.count
                    if r not in busy_requesters and bank in requests[r]:
                        grants[r].append(bank)
                        break
            for r, banks in enumerate(grants):
                if not banks:
                    continue
                requester = self.requesters[r]
                if self.accept == "oldest":
                    bank = min(banks, key=lambda b: requests[r][b])
                else:
                    bank = min(banks, key=lambda b: (b - requester.accept_pointer) % BANKS)
                    if iteration == 0:
                        requester.accept_pointer = (bank + 1) % BANKS
                if iteration == 0 and self.arbiter == "rounds":
                    self.bank_pointer[bank] = (r + 1) % self.count
                accepted.append((r, bank, requests[r][bank]))
                busy_banks.add(bank)
                busy_requesters.add(r)

        # remove matched entries and send credits back
        for requester in self.requesters:
            requester.credit_pipe.append(0)
        for r, bank, position in accepted:
            requester = self.requesters[r]
            entry = requester.queue.pop(position)
            requester.credit_pipe[-1] = 1
            requester.granted += 1
            self.bank_log[bank].append((r, entry.serial, entry.addr, entry.write))
            done = cycle + 1 + (LATENCY - 2)
            requester.latencies.append(done - entry.issued)
            self.returns.append((done, r))

        # deliver responses at E6
        still = []
        for done, r in self.returns:
            if done == cycle + 1:
                source = self.requesters[r].source
                if hasattr(source, "returned"):
                    source.returned(cycle + 1)
            else:
                still.append((done, r))
        self.returns = still

        # enqueue E0, count credits, issue into E0
        for requester in self.requesters:
            if requester.e0 is not None:
                requester.queue.append(requester.e0)
                assert len(requester.queue) <= requester.depth
                requester.max_queue = max(requester.max_queue, len(requester.queue))
            requester.e0 = None
            returned = requester.credit_pipe.pop(0)
            source = requester.source
            if hasattr(source, "host_side"):
                source.host_side(cycle)
            offer = source.offer(cycle)
            if offer is not None:
                requester.offered += 1
                if requester.credits > 0:
                    write, addr = offer
                    requester.e0 = Entry(write, addr, cycle + 1, requester.serial)
                    requester.serial += 1
                    requester.credits -= 1
                    source.take(cycle)
                else:
                    requester.stalled += 1
            requester.credits += returned
        self.cycle += 1

    def run(self, cycles, warmup=200):
        for _ in range(warmup):
            self.step()
        for requester in self.requesters:
            requester.granted = 0
            requester.offered = 0
            requester.latencies = []
            source = requester.source
            if hasattr(source, "host_ticks"):
                source.host_ticks = 0
                source.beats = 0
        for _ in range(cycles):
            self.step()
        return self


def check_order(xbar):
    """Per requester, bank order and address order follow issue order."""
    for bank, log in enumerate(xbar.bank_log):
        last = {}
        for r, serial, addr, write in log:
            if last.get(r, -1) > serial:
                return "bank %d served requester %d out of order" % (bank, r)
            last[r] = serial
    return None


def make_sources(case, channels, seed):
    rng = random.Random(seed)
    if case == "a":
        sources = [Stream([queue_base(c), response_base(c)], write=False) for c in range(channels)]
    elif case == "b":
        sources = [InStep(c) for c in range(channels)]
    elif case == "c":
        sources = [Mixed(c, random.Random(rng.random())) for c in range(channels)]
    elif case == "d":
        sources = [RandomBanks(random.Random(rng.random())) for c in range(channels)]
    elif case == "e":
        sources = [Sustained(c, rng.randrange(2)) for c in range(channels)]
    else:
        raise ValueError(case)
    return sources + [HostWrite(channels), HostRead(channels)]


CASES = {
    "a": "sequential streams",
    "b": "channels in step",
    "c": "mixed read and write",
    "d": "random banks",
    "e": "sustained workload",
}


def run_case(case, channels, credits, depth, accept, window, iterations, cycles, seed,
             arbiter="heads"):
    xbar = Crossbar(make_sources(case, channels, seed), credits, depth, accept, window,
                    iterations=iterations, arbiter=arbiter)
    xbar.run(cycles)
    fault = check_order(xbar)
    if fault:
        raise AssertionError(fault)
    channel_pct = [100.0 * xbar.requesters[c].granted / cycles for c in range(channels)]
    host_write = 100.0 * xbar.requesters[channels].source.rate()
    host_read = 100.0 * xbar.requesters[channels + 1].source.rate()
    latencies = [l for r in xbar.requesters for l in r.latencies]
    queue = max(r.max_queue for r in xbar.requesters)
    return {
        "channel_min": min(channel_pct),
        "host_write": host_write,
        "host_read": host_read,
        "latency_mean": sum(latencies) / max(len(latencies), 1),
        "latency_max": max(latencies) if latencies else 0,
        "queue_max": queue,
    }


def goals_met(result):
    return (result["channel_min"] >= 95.0 and result["host_write"] >= 95.0
            and result["host_read"] >= 95.0)


def table_cases(args):
    print("Traffic cases, N=%d, Q=%d, credits=%d, arbiter=%s, accept=%s, window=%d, rounds=%d, %d cycles"
          % (args.channels, args.depth, args.credits, args.arbiter, args.accept, args.window,
             args.iterations, args.cycles))
    print("%-4s %-22s %8s %8s %8s %8s %7s %6s %5s"
          % ("case", "traffic", "chan min", "host wr", "host rd", "lat avg", "lat max", "queue", "goal"))
    all_met = True
    for case in args.cases:
        result = run_case(case, args.channels, args.credits, args.depth, args.accept,
                          args.window, args.iterations, args.cycles, args.seed, args.arbiter)
        met = goals_met(result)
        all_met = all_met and met
        print("%-4s %-22s %7.1f%% %7.1f%% %7.1f%% %8.2f %7d %6d %5s"
              % (case, CASES[case], result["channel_min"], result["host_write"],
                 result["host_read"], result["latency_mean"], result["latency_max"],
                 result["queue_max"], "met" if met else "MISS"))
    return all_met


def table_sweep(args):
    print("Sweep, N=%d, %d cycles: lowest channel %% / lowest host %% per case"
          % (args.channels, args.cycles))
    header = "%-8s %-7s %-7s %-6s %-6s" % ("arbiter", "accept", "window", "rounds", "Q=C")
    for case in args.cases:
        header += " %13s" % ("(%s)" % case)
    print(header)
    rows = [("rounds", "oldest", 1, 1, 8)]
    for arbiter, counts in (("rounds", (1, 2)), ("heads", (2,))):
        for accept in ("oldest", "rr"):
            for iterations in counts:
                for depth in (4, 5, 6, 8):
                    rows.append((arbiter, accept, WINDOW, iterations, depth))
    for arbiter, accept, window, iterations, depth in rows:
        line = "%-8s %-7s %-7d %-6d %-6d" % (arbiter, accept, window, iterations, depth)
        for case in args.cases:
            result = run_case(case, args.channels, depth, depth, accept, window,
                              iterations, args.cycles, args.seed, arbiter)
            host = min(result["host_write"], result["host_read"])
            mark = " " if goals_met(result) else "*"
            line += " %5.1f/%5.1f%s" % (result["channel_min"], host, mark)
        print(line, flush=True)
    print("* misses a goal")
    return None


def table_latency(args):
    """Uncontended latency from E0 to E6 for every requester and bank pair."""
    count = args.channels + 2
    worst = 0
    best = 99
    for r in range(count):
        for bank in range(BANKS):
            addr = bank
            sources = [Idle() for _ in range(count)]
            sources[r] = Single(False, addr)
            xbar = Crossbar(sources, args.credits, args.depth, args.accept, args.window,
                            iterations=args.iterations, arbiter=args.arbiter)
            for _ in range(20):
                xbar.step()
            latency = xbar.requesters[r].latencies[0]
            worst = max(worst, latency)
            best = min(best, latency)
    print("Uncontended latency, %d requesters x %d banks: min %d, max %d cycles"
          % (count, BANKS, best, worst))

    # single requester streaming, with and without one more register in the loop
    print("Single requester streaming consecutive words, accesses per cycle")
    print("%-8s %12s %18s" % ("credits", "loop 4 regs", "one more register"))
    for credits in (3, 4, 5, 6, 8):
        line = "%-8d" % credits
        for extra in (0, 1):
            sources = [Idle() for _ in range(count)]
            sources[0] = Stream([queue_base(0)])
            xbar = Crossbar(sources, credits, max(credits, args.depth), args.accept,
                            args.window, loop_extra=extra, iterations=args.iterations,
                            arbiter=args.arbiter)
            xbar.run(2000)
            line += " %11.1f%%" % (100.0 * xbar.requesters[0].granted / 2000) if extra == 0 \
                else " %17.1f%%" % (100.0 * xbar.requesters[0].granted / 2000)
        print(line)
    return best == LATENCY and worst == LATENCY


class Idle:
    def offer(self, cycle):
        return None

    def take(self, cycle):
        pass


class Single:
    def __init__(self, write, addr):
        self.request = (write, addr)

    def offer(self, cycle):
        return self.request

    def take(self, cycle):
        self.request = None


def main():
    parser = argparse.ArgumentParser(description="Crossbar cycle model")
    parser.add_argument("table", choices=["cases", "sweep", "latency"])
    parser.add_argument("--channels", type=int, default=6)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--credits", type=int, default=8)
    parser.add_argument("--arbiter", choices=["heads", "rounds"], default="heads")
    parser.add_argument("--accept", choices=["oldest", "rr"], default="oldest")
    parser.add_argument("--window", type=int, default=WINDOW)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", default="abcde")
    args = parser.parse_args()
    args.cases = list(args.cases)
    if args.credits > args.depth:
        parser.error("credits must not exceed the queue depth")

    if args.table == "cases":
        ok = table_cases(args)
    elif args.table == "sweep":
        ok = table_sweep(args)
    else:
        ok = table_latency(args)
    if ok is None:
        return 0
    print("RESULT %s" % ("goals met" if ok else "goals missed"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
