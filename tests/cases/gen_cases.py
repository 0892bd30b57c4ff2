#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench scripts with the model's expected results
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import shp_model as m  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# ============================================================================
# Script operations (the testbench decodes the same codes)
# ============================================================================

OP_END = 0x00
OP_FRAMES = 0x01
OP_ACT_RAW = 0x02
OP_RQ_RAW = 0x03
OP_CREDIT = 0x04
OP_SETTLE = 0x05
OP_EXPECT_COUNT = 0x06
OP_EXPECT_PREFIX = 0x07
OP_REG_WRITE = 0x08
OP_REG_READ = 0x09
OP_WAIT = 0x0A
OP_HOLD_REQUEUE = 0x0B
OP_REACTIVATE = 0x0C
OP_FIGURE = 0x0D
OP_WAIT_DEPARTED = 0x0E
OP_DEP_READY = 0x0F
OP_LATENCY = 0x10
OP_CORE_RESET = 0x11
OP_REG_READ_TIMED = 0x12
OP_DRAIN = 0x14
OP_CASE = 0x16
OP_FRAMES_RANGE = 0x17
OP_WATCHDOG = 0x18
OP_LOOP_WINDOW = 0x19
OP_LOOP_FIGURES = 0x1A
OP_REG_RESET = 0x1B
OP_BOTH_RESET = 0x1C
OP_REG_RESET_SWEEP = 0x1D
OP_CORE_RESET_SWEEP = 0x1E
OP_EXPECT_STRAYS = 0x1F
OP_EXPECT_READY_LOW = 0x20
OP_CREDIT_BOUND = 0x21
OP_EXPECT_START_AT_V = 0x22
OP_EXPECT_SPAN = 0x23
OP_RECORD_VTIME = 0x24
OP_EXPECT_START_RECORDED = 0x25
OP_WEIGHT_RANGE = 0x26
OP_EXPECT_DEPARTURE = 0x27
OP_EXPECT_VTIME_RECORDED = 0x28
OP_EXPECT_INTERVALS = 0x29
OP_RATE_START = 0x2A
OP_EXPECT_RATE = 0x2B
OP_WEIGHT_RACE = 0x2C
OP_EXPECT_VTIME_WITHIN = 0x2D
OP_EXPECT_SERVED = 0x2E
OP_MARK_DEPARTURE = 0x2F
OP_EXPECT_REG_CHANGE = 0x30
OP_EXPECT_BEHIND_HELD = 0x31
OP_EXPECT_GAPS_AFTER = 0x32
OP_EXPECT_VTIME_PACE = 0x33
OP_EXPECT_DEPARTED_BY = 0x34
OP_EXPECT_SCRUB_STEPS = 0x35
OP_EXPECT_STRAY_DROPS = 0x36
OP_FLOOD = 0x37
OP_AT_STAND = 0x38
OP_EXPECT_STAND_AT = 0x39
OP_PORT_HOLD = 0x3A
OP_EXPECT_START_LAG = 0x3B
OP_CREDIT_CUT = 0x3C
OP_EXPECT_CREDIT_LIMIT = 0x3D
OP_MARK_NUMBER = 0x3E
OP_RESTART = 0x3F
OP_FILL_RACE = 0x40
OP_EXPECT_INTERVAL = 0x41
OP_EXPECT_CREDIT_AT_MOST = 0x42
OP_ROW_TAGS = 0x43
OP_EXPECT_ROW = 0x44
OP_ORDER_MEMBERS = 0x45
OP_ORDER_TAGS = 0x46
OP_EXPECT_ORDER = 0x47
OP_EXPECT_GROUP_FIRST = 0x48
OP_LENGTH_DRAW = 0x49
OP_FRAMES_DRAWN = 0x4A
OP_EXPECT_CYCLE_WINDOW = 0x4B

CREDIT_NONE = 0
CREDIT_UNLIMITED = 1
CREDIT_ADD = 2
CREDIT_LINE_RATE = 3
CREDIT_PACED = 4

FULL = 0xFFFFFFFF

# ============================================================================
# Share tolerance
# ============================================================================

# The wheels order finish tags at bucket resolution, and the bank and the
# selector each may take any tunnel of a bucket, so a tunnel can lose up to
# two buckets of virtual time against exact order. A departed tunnel is also
# out of the race for its round trip: the queue manager's latency plus the
# design's own path, taken as at most 64 cycles, at one departure per 3
# cycles and up to the longest frame per departure. Either loss is made good
# later, because the tunnel then has the earliest finish tag, so the count over
# a prefix of departures stays within the sum, in frames of that tunnel, plus
# one frame at each end.
BUCKET_BYTES = 1 << m.FINE_SHIFT
DESIGN_ROUND_TRIP = 64
CYCLES_PER_DEPARTURE = 3


def share_tolerance(length, weight, longest, latency_max):
    round_trip = math.ceil((DESIGN_ROUND_TRIP + latency_max) / CYCLES_PER_DEPARTURE)
    lag = 2 * BUCKET_BYTES + round_trip * longest
    return 2 + math.ceil(lag / (length * weight))


# ============================================================================
# Script builder
# ============================================================================

class Script:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.lines = []
        self.shaper = m.Shaper()
        self.qm = m.QueueManager(self.shaper)
        self.unlimited = False
        self.latency_max = 24
        self.case_number = 0

    def op(self, code, a=0, b=0, c=0):
        self.lines.append((code, a & FULL, b & FULL, c & FULL))

    # ------------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------------

    def case(self):
        self.case_number += 1
        self.op(OP_CASE, self.case_number)

    def watchdog(self, cycles):
        self.op(OP_WATCHDOG, cycles)

    def latency(self, low, high):
        self.latency_max = high
        self.op(OP_LATENCY, low, high)

    def frames(self, tunnel, count, length):
        self.op(OP_FRAMES, tunnel, count, length)
        self.qm.add_frames(tunnel, count, length)

    def frames_range(self, first, stride, tunnels, count, length):
        self.op(OP_FRAMES_RANGE, (first << 16) | stride, tunnels, (count << 16) | length)
        for index in range(tunnels):
            self.qm.add_frames(first + index * stride, count, length)

    def activate_raw(self, word):
        self.op(OP_ACT_RAW, word)
        self.shaper.activate(word)

    def requeue_raw(self, word):
        self.op(OP_RQ_RAW, word)
        self.shaper.requeue(word)

    def hold(self, tunnel):
        self.op(OP_HOLD_REQUEUE, tunnel, 1)
        self.qm.hold(tunnel)

    def release(self, tunnel):
        self.op(OP_HOLD_REQUEUE, tunnel, 0)
        self.qm.release(tunnel)

    def reactivate(self, trigger, distance, target, length):
        self.op(OP_REACTIVATE, trigger, distance, (target << 16) | length)
        self.qm.react[trigger] = (target, length)

    def credit_none(self):
        if self.unlimited:
            raise ValueError("credit count is unknown after unlimited credit")
        self.op(OP_CREDIT, CREDIT_NONE)

    def credit_add(self, amount):
        if self.unlimited:
            raise ValueError("credit count is unknown after unlimited credit")
        if amount < 0:
            raise ValueError("credit cannot be taken back")
        self.op(OP_CREDIT, CREDIT_ADD, amount)
        self.shaper.add_credit(amount)

    def credit_for_backlog(self):
        """Adds exactly the credit that the frames still waiting need."""
        waiting = sum(frames * length for frames, length in zip(self.qm.backlog, self.qm.length))
        self.credit_add(max(waiting - self.shaper.credit, 0))

    def credit_step(self):
        """Raises the credit count from 0 or below to exactly 1, for one grant."""
        self.credit_add(1 - self.shaper.credit)

    def credit_clear(self):
        """Brings a count that a grant left below 0 back to 0."""
        self.credit_add(-self.shaper.credit)

    def credit_unlimited(self):
        self.unlimited = True
        self.shaper.unlimited_credit = True
        self.op(OP_CREDIT, CREDIT_UNLIMITED)

    def settle(self, hold=64, timeout=30000):
        self.qm.settle()
        self.op(OP_SETTLE, self.shaper.departures, hold, timeout)

    def drain(self, timeout=60000):
        self.qm.settle()
        if any(self.qm.backlog):
            raise ValueError("the model leaves frames behind")
        self.op(OP_DRAIN, timeout)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def dep_ready(self, mode, percent=100):
        self.op(OP_DEP_READY, mode, percent)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def expect_count(self, tunnel):
        self.op(OP_EXPECT_COUNT, tunnel, self.qm.counts[tunnel])

    def expect_prefix(self, length, tunnel, low, high):
        self.op(OP_EXPECT_PREFIX, length, tunnel, (max(low, 0) << 16) | min(high, 0xFFFF))

    def expect_intervals(self, first, last, low, high):
        self.op(OP_EXPECT_INTERVALS, first, last, (low << 16) | high)

    def expect_order(self, first):
        for index in range(first, len(self.qm.order)):
            self.op(OP_EXPECT_DEPARTURE, index, self.qm.order[index])

    def prefix_count(self, length, tunnel):
        return self.qm.order[:length].count(tunnel)

    def write(self, address, data):
        self.op(OP_REG_WRITE, address, data)
        self.shaper.reg_write(address, data)

    def read(self, address, mask=FULL):
        self.op(OP_REG_READ, address, self.shaper.reg_read(address), mask)

    def read_value(self, address, value, mask=FULL):
        self.op(OP_REG_READ, address, value, mask)

    def read_tunnel(self, tunnel):
        entry = self.shaper.tunnels[tunnel]
        self.read(m.tunnel_address(tunnel, m.FIELD_WEIGHT))
        self.read_state(tunnel)
        for field in (m.FIELD_START_LO, m.FIELD_START_HI, m.FIELD_FINISH_LO, m.FIELD_FINISH_HI):
            self.read(m.tunnel_address(tunnel, field))

    # An idle entry turns stale at the scrub's pace, and a drained entry's head
    # length is not specified
    def read_state(self, tunnel):
        entry = self.shaper.tunnels[tunnel]
        mask = FULL
        if entry.state in (m.IDLE, m.IDLE_STALE):
            mask = 0x0000FFFF
            if m.precedes(entry.finish, self.shaper.vtime):
                mask = 0x0000FFFE
        self.read(m.tunnel_address(tunnel, m.FIELD_STATE), mask)

    def read_counters(self):
        for address in (m.REG_DEPARTURES, m.REG_DROP_FOREIGN, m.REG_DROP_ACT_ZERO):
            self.read(address)
        for bank in range(m.BANKS):
            self.read(m.REG_DROP_ACT_BUSY + bank)
            self.read(m.REG_DROP_RQ_IDLE + bank)
            self.read(m.REG_WEIGHT_REFUSED + bank)

    def set_weight_range(self, first, stride, tunnels, weight):
        self.op(OP_WEIGHT_RANGE, (first << 16) | stride, tunnels, weight)
        for index in range(tunnels):
            self.shaper.reg_write(m.tunnel_address(first + index * stride, m.FIELD_WEIGHT), weight)

    def set_weight(self, tunnel, weight):
        self.write(m.tunnel_address(tunnel, m.FIELD_WEIGHT), weight)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def save(self):
        self.op(OP_END)
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py from model/shp_model.py, do not edit\n")
            handle.write("// %s\n" % self.title)
            for code, a, b, c in self.lines:
                handle.write("%02x%08x%08x%08x\n" % (code, a, b, c))
        return path


def settle_holding(script, departures, hold=40):
    """Settles with requeues held: the model makes exactly `departures` and
    then the jump that the held departures bound, and releases none of them."""
    if script.qm.settle(limit=departures) != departures:
        raise ValueError("the model makes fewer than %d departures" % departures)
    if script.shaper.decide() is not None:
        raise ValueError("the model departs beyond the credit given")
    script.op(OP_SETTLE, script.shaper.departures, hold, 30000)


def tunnel_of(bank, index):
    return (index << 2) | bank


# ============================================================================
# Workload
# ============================================================================

# Per bank: (tunnels, inverse weight, length). The rates add up to exactly line
# rate, so backlogged tunnels stay eligible and V never has to jump, and the
# mixed products of length and weight make requeued fast tunnels overtake slow
# candidates.
WORKLOAD_CLASSES = [(4, 32, 256), (4, 64, 512), (4, 128, 128), (4, 128, 1024)]
WORKLOAD_PREFIX = 3000
WORKLOAD_WINDOW = (600, 2600)


def workload():
    script = Script("workload", "Sustained traffic over four banks, shares and departure interval")
    script.watchdog(200000)
    script.latency(4, 24)
    tunnels = []
    for bank in range(m.BANKS):
        index = 0
        for count, weight, length in WORKLOAD_CLASSES:
            for _ in range(count):
                tunnel = tunnel_of(bank, 16 + index + 8 * bank)
                tunnels.append((tunnel, weight, length))
                index += 1
    for tunnel, weight, _ in tunnels:
        script.set_weight(tunnel, weight)

    # trial run of the model for the frame counts
    trial = m.QueueManager(m.Shaper())
    trial.shaper.unlimited_credit = True
    for tunnel, weight, length in tunnels:
        trial.shaper.tunnels[tunnel].weight = weight
        trial.add_frames(tunnel, 1000, length)
    trial.settle(limit=WORKLOAD_PREFIX)
    longest = max(length for _, _, length in tunnels)

    script.case()
    for tunnel, weight, length in tunnels:
        expected = trial.counts[tunnel]
        tolerance = share_tolerance(length, weight, longest, script.latency_max)
        script.frames(tunnel, expected + tolerance + 4, length)
    script.wait(200)
    script.credit_unlimited()
    script.op(OP_FIGURE, 0, WORKLOAD_WINDOW[0], WORKLOAD_WINDOW[1])
    script.qm.settle(limit=WORKLOAD_PREFIX)
    for tunnel, weight, length in tunnels:
        expected = script.prefix_count(WORKLOAD_PREFIX, tunnel)
        tolerance = share_tolerance(length, weight, longest, script.latency_max)
        script.expect_prefix(WORKLOAD_PREFIX, tunnel, expected - tolerance, expected + tolerance)

    script.case()
    script.drain()
    for tunnel, _, _ in tunnels:
        script.expect_count(tunnel)
    script.read(m.REG_DEPARTURES)
    script.read_counters()
    script.read_value(m.REG_STATUS, 3)
    return script


# ============================================================================
# Commit loop, one bank at a time
# ============================================================================

LOOP_TUNNELS = 12
LOOP_FRAMES = 30
LOOP_WINDOW = (60, 300)
LOOP_CYCLES = 10

# Inverse weights of single frames of 4,096 bytes whose finish tags lie in
# the fine span, in the coarse span and beyond it, with empty buckets between
SPREAD_LENGTH = 4096
SPREAD_WEIGHTS = [255, 7, 2000, 100, 1, 300000, 600, 40000, 3]

# Shaping tunnels in consecutive buckets, one for each bit of a bitmap word
ROW_TUNNELS = 32

# Tunnels whose finish tags stay two buckets apart, each frame moving its own
# tags sixteen buckets on, at line rate in sum
CYCLE_TUNNELS = 8
CYCLE_LENGTH = 2048
CYCLE_FRAMES = 10


def require_apart(script, tunnels, key):
    """Exact order within a bank needs every tag in a bucket of its own."""
    tags = sorted(key(script.shaper.tunnels[tunnel]) - script.shaper.vtime for tunnel in tunnels)
    fine_span = m.TAG_MASK >> (m.TAG_BITS - 2 * m.FINE_SHIFT)
    for earlier, later_tag in zip(tags, tags[1:]):
        width = fine_span + 1 if earlier > fine_span else BUCKET_BYTES
        if later_tag // width == earlier // width:
            raise ValueError("tags %d and %d share a bucket" % (earlier, later_tag))


def bank_order(script, bank):
    """Exact order of one bank alone, with counted credit."""

    # finish tags across empty, coarse and parked buckets
    script.case()
    first = len(script.qm.order)
    spread = [tunnel_of(bank, 200 + index) for index in range(len(SPREAD_WEIGHTS))]
    for tunnel, weight in zip(spread, SPREAD_WEIGHTS):
        script.set_weight(tunnel, weight)
        script.frames(tunnel, 1, SPREAD_LENGTH)
    script.settle(hold=50)
    require_apart(script, spread, lambda entry: entry.finish)
    for tunnel in spread[:3]:
        script.read_tunnel(tunnel)
    script.credit_for_backlog()
    script.settle()
    script.expect_order(first)
    script.read(m.REG_VTIME_LO)

    # the same tunnels again, waiting in the shaping calendar for jumps
    script.case()
    first = len(script.qm.order)
    ahead = [tunnel for tunnel in spread
             if m.precedes(script.shaper.vtime, script.shaper.tunnels[tunnel].finish)]
    for tunnel in ahead:
        script.frames(tunnel, 1, 64)
    script.settle(hold=100)
    require_apart(script, ahead, lambda entry: entry.start)
    script.read(m.REG_VTIME_LO)
    for tunnel in ahead:
        script.read_tunnel(tunnel)
    script.credit_for_backlog()
    script.settle(hold=100)
    script.expect_order(first)
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)
    script.read_tunnel(ahead[-1])

    # a shaping tunnel in each of 32 buckets in a row, for jumps through them
    script.case()
    first = len(script.qm.order)
    row = [tunnel_of(bank, 320 + index) for index in range(ROW_TUNNELS)]
    for number, tunnel in enumerate(row):
        script.set_weight(tunnel, ROW_TUNNELS + 8 + number)
        script.frames(tunnel, 1, BUCKET_BYTES)
    script.settle(hold=40)
    require_apart(script, row, lambda entry: entry.finish)
    script.credit_for_backlog()
    script.settle()
    for tunnel in row:
        script.set_weight(tunnel, 1)
        script.frames(tunnel, 1, 64)
    script.settle(hold=100)
    require_apart(script, row, lambda entry: entry.start)
    script.credit_for_backlog()
    script.settle(hold=100)
    script.expect_order(first)
    script.read(m.REG_VTIME_LO)

    # insertions ahead of and behind the candidate, one grant at a time
    script.case()
    first = len(script.qm.order)
    named = {}
    for name, index, weight in (("a", 0, 60), ("b", 1, 120), ("c", 2, 20), ("d", 3, 90), ("e", 4, 10)):
        named[name] = tunnel_of(bank, 240 + index)
        script.set_weight(named[name], weight)
    for name in "abc":
        script.frames(named[name], 1, 1000)
        script.settle(hold=40)
        script.read_tunnel(named["a"])
    require_apart(script, [named[name] for name in "abc"], lambda entry: entry.finish)
    script.credit_step()
    script.settle()
    script.read_tunnel(named["a"])
    script.read_state(named["c"])
    for name in "de":
        script.frames(named[name], 1, 1000)
        script.settle(hold=40)
        script.read_tunnel(named["a"])
    require_apart(script, [named[name] for name in "abde"], lambda entry: entry.finish)
    for _ in range(4):
        script.credit_step()
        script.settle()
        script.read(m.REG_VTIME_LO)
    script.expect_order(first)
    script.credit_clear()

    # requeues filed ahead of the others while the bank runs at its loop
    script.case()
    first = len(script.qm.order)
    cycle = [tunnel_of(bank, 260 + index) for index in range(CYCLE_TUNNELS)]
    for number, tunnel in enumerate(cycle):
        script.set_weight(tunnel, number + 1)
        script.frames(tunnel, 1, CYCLE_LENGTH)
    script.settle(hold=40)
    require_apart(script, cycle, lambda entry: entry.finish)
    for tunnel in cycle:
        script.set_weight(tunnel, CYCLE_TUNNELS)
        script.frames(tunnel, CYCLE_FRAMES - 1, CYCLE_LENGTH)
    script.credit_for_backlog()
    script.settle()
    script.expect_order(first)
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_CREDIT)


def bank_drains(script, bank):
    """V passes a row of shaping buckets, then a row of scheduling coarse buckets."""
    runners = [tunnel_of(bank, 400 + index) for index in range(4)]
    for tunnel in runners:
        script.set_weight(tunnel, 4)

    # shaping fine buckets in a row, transferred as V passes them
    script.case()
    row = [tunnel_of(bank, 420 + index) for index in range(ROW_TUNNELS)]
    for number, tunnel in enumerate(row):
        script.set_weight(tunnel, 16 * (number + 4))
        script.frames(tunnel, 1, 64)
    script.drain()
    for tunnel in row:
        script.set_weight(tunnel, 1)
        script.frames(tunnel, 1, 64)
    for tunnel in runners:
        script.frames(tunnel, 10, BUCKET_BYTES)
    script.drain()
    for tunnel in row + runners:
        script.expect_count(tunnel)

    # scheduling coarse buckets in a row, refiled as V enters them
    script.case()
    for number, tunnel in enumerate(row):
        script.set_weight(tunnel, 16 * number + 40)
        script.frames(tunnel, 1, m.LENGTH_MAX)
    for tunnel in runners:
        script.frames(tunnel, 140, m.LENGTH_MAX)
    script.drain()
    for tunnel in row + runners:
        script.expect_count(tunnel)
    script.read(m.REG_DEPARTURES)


BUCKETS = 1024
COARSE_SHIFT = m.FINE_SHIFT + 10
COARSE_BYTES = 1 << COARSE_SHIFT
COARSE_RUNS = 28
DRAIN_BUCKETS = [(247, 905), (300, 800)]


def bucket_drains(script, bank):
    """V enters a scheduling coarse bucket and passes a shaping fine bucket, one grant at a time."""
    coarse = tunnel_of(bank, 701)
    shaping = tunnel_of(bank, 703)
    runner = tunnel_of((bank + 1) % m.BANKS, 702)
    script.set_weight(runner, 1)
    for number, (coarse_bucket, fine_bucket) in enumerate(DRAIN_BUCKETS):
        script.case()

        # V jumps to the middle of the coarse bucket two before. Each jump
        # needs a tunnel of its own, because the last tags of a jumper lie
        # far ahead of V.
        jumper = tunnel_of(bank, 704 + number)
        vtime = script.shaper.vtime
        current = vtime >> COARSE_SHIFT
        ahead = (coarse_bucket - 2 - current) % BUCKETS
        advance = ((current + ahead) << COARSE_SHIFT) + COARSE_BYTES // 2 - vtime
        script.set_weight(jumper, advance // m.LENGTH_MAX - 1)
        script.frames(jumper, 2, m.LENGTH_MAX)
        script.credit_for_backlog()
        script.drain()

        # a finish tag in the coarse bucket and a start tag in the fine bucket
        vtime = script.shaper.vtime
        base = vtime >> COARSE_SHIFT << COARSE_SHIFT
        finish = base + 2 * COARSE_BYTES + COARSE_BYTES // 2
        start = base + (fine_bucket << m.FINE_SHIFT) + 512
        script.frames(runner, COARSE_RUNS, m.LENGTH_MAX)
        script.settle(hold=40)
        script.set_weight(coarse, (finish - vtime) // m.LENGTH_MAX)
        script.frames(coarse, 1, m.LENGTH_MAX)
        script.set_weight(shaping, (start - vtime) // 64)
        script.frames(shaping, 2, 64)
        script.settle(hold=40)

        # runner departures carry V through both buckets
        for _ in range(COARSE_RUNS):
            script.credit_step()
            script.settle(hold=24)
        script.credit_for_backlog()
        script.drain()
        script.credit_clear()
        for tunnel in (runner, coarse, shaping):
            script.expect_count(tunnel)


def coarse_lookahead(script, bank):
    """A scheduling coarse candidate whose next bucket lies in the next group, with group 0 occupied."""
    script.case()
    first, second, far = (tunnel_of(bank, 720 + index) for index in range(3))
    vtime = script.shaper.vtime
    current = vtime >> COARSE_SHIFT
    group = (current + 2 + 31) // 32
    turn = current - current % BUCKETS + BUCKETS
    buckets = {first: 32 * group - 2, second: 32 * group + 14, far: turn + 10}
    if buckets[first] < current + 2 or buckets[far] - current >= BUCKETS or buckets[second] >= buckets[far]:
        raise ValueError("coarse buckets out of reach at V %#x" % vtime)
    for tunnel, bucket in buckets.items():
        script.set_weight(tunnel, ((bucket << COARSE_SHIFT) + COARSE_BYTES // 2 - vtime) // m.LENGTH_MAX)
        script.frames(tunnel, 1, m.LENGTH_MAX)
        script.settle(hold=20)
    script.settle(hold=40)
    for _ in range(3):
        script.credit_step()
        script.settle()
    script.credit_clear()
    for tunnel in buckets:
        script.expect_count(tunnel)


def commit_loop():
    script = Script("commit_loop", "Each bank alone holds eligible tunnels")
    script.watchdog(300000)
    script.latency(4, 4)
    for bank in range(m.BANKS):
        bank_order(script, bank)
    bucket_drains(script, 0)
    coarse_lookahead(script, 2)
    script.credit_unlimited()
    for bank in range(m.BANKS):
        bank_drains(script, bank)
    script.latency(4, 16)
    for bank in range(m.BANKS):
        for index in range(LOOP_TUNNELS):
            script.set_weight(tunnel_of(bank, 100 + index), 6)
    script.credit_unlimited()
    for bank in range(m.BANKS):
        script.case()
        first = script.shaper.departures
        for index in range(LOOP_TUNNELS):
            script.frames(tunnel_of(bank, 100 + index), LOOP_FRAMES, 64)
        script.op(OP_LOOP_WINDOW, bank, first + LOOP_WINDOW[0], first + LOOP_WINDOW[1])
        script.expect_intervals(first + LOOP_TUNNELS, first + LOOP_WINDOW[1], LOOP_CYCLES, LOOP_CYCLES)
        script.drain()
        for index in range(LOOP_TUNNELS):
            script.expect_count(tunnel_of(bank, 100 + index))
    script.op(OP_LOOP_FIGURES)
    script.read(m.REG_DEPARTURES)
    return script


# ============================================================================
# Selector order, ties, jumps and outstanding departures
# ============================================================================

# Credit is counted and given for one grant at a time, so that every
# decision sees all four candidates and the order across banks is exact.
# A held departure whose F lies 100 x HELD_WEIGHT byte times ahead is
# released about 2,400 cycles after its transfer, and V is read twice
# before that. A bound may lie up to one fine bucket before the F that it
# stands for. After the later tunnel's last grant nothing waits for
# shaping, so no jump is made, whatever credit the line track holds, and V
# reads the model's value. The check allows HELD_PACE_SPAN beyond it as
# margin.
ORDER_ROUNDS = [(0, 1, 2, 3), (3, 2, 1, 0), (0, 3, 1, 2), (2, 1, 3, 0)]
JUMP_ROUNDS = [(0, 2, 1, 3), (1, 3, 0, 2)]
HELD_WEIGHT = 1000
HELD_CHECK_WAIT = 800
HELD_RELEASE_TIMEOUT = 3000
HELD_PACE_SPAN = 8 * (1 << m.FINE_SHIFT)


def selector_order(script):
    # smallest F - V, with finish tags a few thousand byte times apart
    script.case()
    for number, ranking in enumerate(ORDER_ROUNDS):
        first = len(script.qm.order)
        tunnels = []
        for place, bank in enumerate(ranking):
            tunnel = tunnel_of(bank, 0x10 + number)
            script.set_weight(tunnel, 10 * (place + 1))
            tunnels.append((tunnel, 100 + 20 * place))
        for tunnel, length in tunnels:
            script.frames(tunnel, 1, length)
        script.settle(hold=100)
        for _ in tunnels:
            script.credit_step()
            script.settle()
            script.read(m.REG_VTIME_LO)
            script.read(m.REG_CREDIT)
        script.expect_order(first)
    script.read(m.REG_VTIME_HI)
    script.read(m.REG_DEPARTURES)

    # equal F - V in all banks after a grant to each bank in turn
    script.case()
    for leader_bank in range(m.BANKS):
        first = len(script.qm.order)
        leader = tunnel_of(leader_bank, 0x14 + leader_bank)
        script.set_weight(leader, 1)
        tied = [tunnel_of(bank, 0x18 + leader_bank) for bank in range(m.BANKS)]
        for tunnel in tied:
            script.set_weight(tunnel, 50)
        script.frames(leader, 1, 64)
        for tunnel in tied:
            script.frames(tunnel, 1, 80)
        script.settle(hold=100)
        for _ in range(1 + len(tied)):
            script.credit_step()
            script.settle()
        script.expect_order(first)
        script.read(m.REG_VTIME_LO)

    # jumps to the earliest start tag, one shaping tunnel in each bank
    script.case()
    for number, ranking in enumerate(JUMP_ROUNDS):
        first = len(script.qm.order)
        tunnels = []
        for place, bank in enumerate(ranking):
            tunnel = tunnel_of(bank, 0x1C + number)
            script.set_weight(tunnel, 10 * (place + 1))
            tunnels.append(tunnel)
        for tunnel in tunnels:
            script.frames(tunnel, 2, 100)
        script.settle(hold=100)
        script.credit_add(1 - script.shaper.credit + 7 * 100)
        script.settle(hold=100)
        script.expect_order(first)
        script.credit_clear()

    # sixteen departures of every bank await their requeues, twice, with
    # tunnel numbers of high and of low index bits; a jump in each bank
    # then finds no entry left behind
    script.case()
    script.latency(200, 240)
    for number, group in enumerate((0x3F0, 0x000)):
        for bank in range(m.BANKS):
            for index in range(m.MAX_OUTSTANDING):
                script.frames(tunnel_of(bank, group + index), 1, 64)
        script.credit_for_backlog()
        script.settle(hold=100, timeout=60000)
        script.latency(4, 24)
        probes = [tunnel_of(bank, 0x3C + number) for bank in range(m.BANKS)]
        for tunnel in probes:
            script.set_weight(tunnel, 1000)
            script.frames(tunnel, 2, 64)
        script.credit_for_backlog()
        script.settle(hold=100)
        for tunnel in probes:
            script.expect_count(tunnel)
        script.credit_clear()
        script.latency(200, 240)
    script.latency(4, 24)
    script.read(m.REG_DEPARTURES)
    script.read_counters()


# ============================================================================
# Back-pressure
# ============================================================================

# An eligible tunnel waits for credit while a shaping tunnel of another
# bank starts far ahead. V must stay where it is, so that a tunnel
# activated before the credit returns starts at that V and departs ahead
# of the shaping one. The waiting tunnel's F lies beyond the shaping
# tunnel's first F, so the shaping tunnel is granted first.
WAIT_FAR_WEIGHT = 4096
WAIT_BLOCKER_WEIGHT = 8000
WAIT_CYCLES = 600


def waiting_without_credit(script):
    script.case()
    for number in range(2):
        far = tunnel_of(1 + number, 120 + number)
        waiting = tunnel_of(0 + 2 * number, 124 + number)
        newer = tunnel_of(3 - number, 128 + number)
        first = len(script.qm.order)
        script.set_weight(far, WAIT_FAR_WEIGHT)
        script.set_weight(waiting, WAIT_BLOCKER_WEIGHT)
        script.set_weight(newer, 1)
        if script.shaper.credit > 0:
            raise ValueError("credit is left before the case")
        script.frames(waiting, 1, 1000)
        script.frames(far, 2, 1000)
        script.settle(hold=50)
        script.credit_step()
        script.settle(hold=50)
        if script.qm.order[first:] != [far]:
            raise ValueError("the far tunnel is not granted alone")
        script.op(OP_RECORD_VTIME)
        recorded = script.shaper.vtime
        script.wait(WAIT_CYCLES)
        script.op(OP_EXPECT_VTIME_RECORDED, 0)
        script.op(OP_EXPECT_SPAN, far, 1000 * WAIT_FAR_WEIGHT)
        script.frames(newer, 1, 100)
        script.settle(hold=50)
        script.op(OP_EXPECT_START_RECORDED, newer)
        for hold in (50, 200):
            script.credit_step()
            script.settle(hold=hold)
        script.expect_order(first)
        script.op(OP_EXPECT_VTIME_RECORDED, script.shaper.vtime - recorded)
        script.credit_for_backlog()
        script.drain()
        for tunnel in (far, waiting, newer):
            script.expect_count(tunnel)


# The same with the departure queue full. With dep_ready low, twelve
# eligible tunnels whose F lies 200,000 byte times ahead fill the queue, and
# the rest of them wait. How many fit is the design's, so V is read back
# once the grants have stopped and compared with itself.
FILL_TUNNELS = 12
FILL_WEIGHT = 2000
FILL_GRANT_WAIT = 300


def waiting_with_full_queue(script):
    script.case()
    far = tunnel_of(1, 132)
    waiting = tunnel_of(0, 132)
    newer = tunnel_of(3, 132)
    fill = [tunnel_of(bank, 136 + index) for bank in range(m.BANKS) for index in range(FILL_TUNNELS // m.BANKS)]
    first = len(script.qm.order)
    script.set_weight(far, WAIT_FAR_WEIGHT)
    script.set_weight(waiting, WAIT_BLOCKER_WEIGHT)
    script.set_weight(newer, 1)
    for tunnel in fill:
        script.set_weight(tunnel, FILL_WEIGHT)
    if script.shaper.credit > 0:
        raise ValueError("credit is left before the case")
    script.frames(waiting, 1, 1000)
    script.frames(far, 2, 1000)
    script.settle(hold=50)
    script.credit_step()
    script.settle(hold=50)
    if script.qm.order[first:] != [far]:
        raise ValueError("the far tunnel is not granted alone")

    script.dep_ready(2)
    for tunnel in fill:
        script.frames(tunnel, 1, 100)
    script.settle(hold=50)
    script.credit_for_backlog()
    script.wait(FILL_GRANT_WAIT)
    script.op(OP_RECORD_VTIME)
    script.wait(WAIT_CYCLES)
    script.op(OP_EXPECT_VTIME_RECORDED, 0)
    script.frames(newer, 1, 100)
    script.wait(100)
    script.op(OP_EXPECT_START_RECORDED, newer)
    script.read_value(m.REG_STATUS, 1, 0x3)
    script.dep_ready(0)
    script.credit_for_backlog()
    script.drain()
    for tunnel in fill + [far, waiting, newer]:
        script.expect_count(tunnel)


def held_release():
    script = Script("held_release", "A held departure bounds jumps until line rate has passed its F")
    script.watchdog(250000)
    script.latency(4, 24)
    # a held departure bounds the jump until it is released: V stops at its
    # F, a start tag before it is reached and one after it is not, and once
    # line rate since the transfer has passed F, V moves on to the later one
    # with the requeue still away
    script.case()
    for bank in range(m.BANKS):
        held = tunnel_of(bank, 0x30 + bank)
        before = tunnel_of((bank + 1) % m.BANKS, 0x34 + bank)
        after = tunnel_of((bank + 2) % m.BANKS, 0x38 + bank)
        script.set_weight(held, HELD_WEIGHT)
        script.set_weight(before, 500)
        script.set_weight(after, 1100)
        script.op(OP_RECORD_VTIME)
        recorded = script.shaper.vtime
        script.hold(held)
        script.frames(held, 1, 100)
        script.frames(before, 2, 100)
        script.frames(after, 2, 100)
        script.settle(hold=50)
        script.credit_add(1 - script.shaper.credit + 4 * 100)
        settle_holding(script, 4, hold=200)
        script.expect_count(after)
        script.op(OP_EXPECT_VTIME_WITHIN, 100 * HELD_WEIGHT - BUCKET_BYTES, BUCKET_BYTES)
        script.wait(HELD_CHECK_WAIT)
        script.expect_count(after)
        script.op(OP_EXPECT_VTIME_WITHIN, 100 * HELD_WEIGHT - BUCKET_BYTES, BUCKET_BYTES)
        script.settle(hold=100, timeout=HELD_RELEASE_TIMEOUT)
        script.expect_count(after)
        script.op(OP_EXPECT_VTIME_WITHIN, script.shaper.vtime - recorded, HELD_PACE_SPAN)
        script.release(held)
        script.settle(hold=100)
        script.credit_clear()

    return script


def release_index():
    """Sixteen released departures of each bank in turn requeued at V, the
    queue of releases filled in every slot, for tunnels whose index has bits
    1 and 8 set, so that each release must reach the entry of its own
    tunnel."""
    script = Script("release_index", "Released departures requeued at V in every release slot")
    script.watchdog(250000)
    script.latency(4, 24)
    for bank in range(m.BANKS):
        script.case()
        helds = [tunnel_of(bank, 0x102 + 4 * k) for k in range(m.MAX_OUTSTANDING)]
        after = tunnel_of((bank + 2) % m.BANKS, 0x180)
        for tunnel in helds:
            script.set_weight(tunnel, HELD_WEIGHT)
            script.hold(tunnel)
        script.set_weight(after, 1100)
        for tunnel in helds:
            script.frames(tunnel, 2, 100)
        script.frames(after, 2, 100)
        script.settle(hold=50)
        script.credit_add(1 - script.shaper.credit + (len(helds) + 2) * 100 - 1)
        settle_holding(script, len(helds) + 2, hold=200)
        if not set(helds) <= script.shaper.released:
            raise ValueError("the model has not released every held departure")
        for tunnel in helds:
            script.release(tunnel)
        settle_holding(script, 0, hold=100)
        for tunnel in helds:
            script.op(OP_EXPECT_START_AT_V, tunnel, (script.shaper.vtime - script.shaper.tunnels[tunnel].start) & m.TAG_MASK)
        script.credit_for_backlog()
        script.drain()
        for tunnel in helds + [after]:
            script.expect_count(tunnel)
    return script

def backpressure():
    script = Script("backpressure", "Selector order, departure ready low, credit exhausted, full queues")
    script.watchdog(250000)
    script.latency(4, 24)
    selector_order(script)
    waiting_without_credit(script)
    waiting_with_full_queue(script)

    # credit exhausted
    script.case()
    group = [tunnel_of(bank, 40 + index) for bank in range(m.BANKS) for index in range(3)]
    for tunnel in group:
        script.frames(tunnel, 4, 100)
    script.settle(hold=200)
    script.read(m.REG_CREDIT)
    script.credit_add(1000)
    script.settle(hold=200)
    script.op(OP_CREDIT_BOUND)
    script.read(m.REG_CREDIT)
    script.read(m.REG_DEPARTURES)
    script.credit_add(1)
    script.settle(hold=200)
    script.credit_add(99)
    script.settle(hold=200)
    script.read(m.REG_CREDIT)
    script.credit_add(1)
    script.settle(hold=200)
    script.read(m.REG_CREDIT)
    script.credit_add(250)
    script.settle(hold=200)
    script.read(m.REG_CREDIT)
    script.read(m.REG_DEPARTURES)
    script.credit_add(10000)
    script.drain()
    script.read(m.REG_CREDIT)

    # full queues: activations and stray requeues for one bank in every cycle
    script.case()
    flood = [tunnel_of(2, 200 + index) for index in range(48)]
    strays = [tunnel_of(2, 300 + index) for index in range(48)]
    for tunnel, stray in zip(flood, strays):
        script.frames(tunnel, 2, 64)
        script.requeue_raw(m.event_word(stray, 64))
    script.settle(hold=100)
    script.op(OP_EXPECT_READY_LOW, 1)
    script.read(m.REG_DROP_RQ_IDLE + 2)
    script.credit_add(48 * 2 * 64)
    script.drain()
    for tunnel in flood:
        script.expect_count(tunnel)

    # departure ready held low, then random, then high
    script.case()
    script.dep_ready(2)
    group = [tunnel_of(bank, 500 + index) for bank in range(m.BANKS) for index in range(8)]
    for tunnel in group:
        script.frames(tunnel, 12, 128)
    script.credit_unlimited()
    script.wait(600)
    script.read_value(m.REG_STATUS, 1, 0x3)
    script.op(OP_EXPECT_COUNT, group[0], 0)
    script.dep_ready(1, 30)
    script.wait(1500)
    script.dep_ready(0)
    script.drain()
    for tunnel in group:
        script.expect_count(tunnel)
    script.read(m.REG_DEPARTURES)
    script.read_value(m.REG_STATUS, 3)
    return script


# ============================================================================
# Bad events and event hazards
# ============================================================================

def events():
    script = Script("events", "Dropped events, counters, requeue and activation meeting")
    script.watchdog(150000)
    script.latency(4, 12)

    # foreign base, zero length, busy activation, requeue not in flight
    script.case()
    filed = tunnel_of(0, 7)
    flying = tunnel_of(1, 9)
    idle = tunnel_of(2, 11)
    script.frames(filed, 3, 300)
    script.frames(flying, 2, 200)
    script.settle()
    script.activate_raw(m.event_word((5 << 12) | tunnel_of(3, 3), 100))
    script.requeue_raw(m.event_word((7 << 12) | tunnel_of(3, 4), 100))
    script.activate_raw(m.event_word(idle, 0))
    script.activate_raw(m.event_word(filed, 300))
    script.requeue_raw(m.event_word(idle, 100))
    script.requeue_raw(m.event_word(filed, 300))
    script.requeue_raw(m.event_word(tunnel_of(3, 5), 0))
    script.settle(hold=100)
    script.read_counters()
    script.read_tunnel(filed)
    script.read_tunnel(idle)

    # busy activation of a tunnel in flight, with its requeue held
    script.case()
    script.hold(flying)
    script.credit_add(1)
    script.settle(hold=100)
    script.activate_raw(m.event_word(flying, 200))
    script.settle(hold=100)
    script.read_tunnel(flying)
    script.read_counters()
    script.release(flying)
    script.credit_add(100000)
    script.drain()
    script.read_counters()
    script.read(m.REG_CREDIT)

    # a new tunnel base moves the foreign check
    script.case()
    script.write(m.REG_CONFIG, 0x9)
    script.read(m.REG_CONFIG)
    script.activate_raw(m.event_word(tunnel_of(1, 20), 100))
    script.frames(tunnel_of(1, 21), 2, 100)
    script.drain()
    script.read(m.REG_DROP_FOREIGN)
    script.expect_count(tunnel_of(1, 21))
    script.write(m.REG_CONFIG, 0x0)

    # requeue of length 0, then an activation of the same tunnel 0 to 8 cycles on
    script.case()
    script.latency(2, 2)
    for distance in range(9):
        tunnel = tunnel_of(distance % 4, 60 + distance)
        script.reactivate(tunnel, distance, tunnel, 150)
        script.frames(tunnel, 1, 150)
        script.drain()
        script.expect_count(tunnel)
    script.read_counters()

    # requeue of length 0 meeting an activation of another tunnel of the bank
    for distance in range(3):
        trigger = tunnel_of(3, 80 + distance)
        target = tunnel_of(3, 90 + distance)
        script.reactivate(trigger, distance, target, 170)
        script.frames(trigger, 1, 120)
        script.drain()
        script.expect_count(trigger)
        script.expect_count(target)
    script.read_counters()

    # weight written while the tunnel is in traffic
    script.case()
    script.latency(4, 24)
    busy = tunnel_of(2, 33)
    others = [tunnel_of(bank, 34 + index) for bank in range(m.BANKS) for index in range(4)]
    script.credit_unlimited()
    script.frames(busy, 40, 200)
    for tunnel in others:
        script.frames(tunnel, 20, 100)
    script.wait(150)
    script.op(OP_REG_WRITE, m.tunnel_address(busy, m.FIELD_WEIGHT), 77)
    script.op(OP_REG_READ, m.tunnel_address(busy, m.FIELD_WEIGHT), 77, FULL)
    script.drain()
    script.op(OP_EXPECT_SPAN, busy, 200 * 77)
    script.read_counters()
    return script


# ============================================================================
# Registers
# ============================================================================

def registers():
    script = Script("registers", "Global and per-tunnel registers")
    script.watchdog(150000)
    script.latency(4, 24)

    # global registers after reset
    script.case()
    script.read_value(m.REG_STATUS, 0, 0x1)
    script.wait(300)
    for address in (m.REG_ID, m.REG_CONFIG, m.REG_VTIME_LO, m.REG_VTIME_HI, m.REG_CREDIT):
        script.read(address)
    script.read_value(m.REG_STATUS, 3)
    script.read_counters()
    for address in (0x0009, 0x000F, 0x001C, 0x0100, 0x7FFF):
        script.read_value(address, 0)

    # writes to read-only and unmapped addresses are ignored
    for address in (m.REG_ID, m.REG_VTIME_LO, m.REG_DEPARTURES, 0x0009, 0x7FFF):
        script.op(OP_REG_WRITE, address, 0xA5A5A5A5)
    for address in (m.REG_ID, m.REG_VTIME_LO, m.REG_DEPARTURES):
        script.read(address)
    script.read_value(0x0009, 0)
    script.write(m.REG_CONFIG, 0xFFFFFFF5)
    script.read(m.REG_CONFIG)
    script.write(m.REG_CONFIG, 0)

    # per-tunnel fields at reset, weight writes, refused zero
    script.case()
    probes = [0, 1, 2, 3, 0x7FC, 0x801, 0xFFE, 0xFFF]
    for tunnel in probes:
        script.read_tunnel(tunnel)
        script.read_value(m.tunnel_address(tunnel, 6), 0)
        script.read_value(m.tunnel_address(tunnel, 7), 0)
    for number, tunnel in enumerate(probes):
        script.set_weight(tunnel, 0xFFF00000 | (0x1234 + number))
        script.read(m.tunnel_address(tunnel, m.FIELD_WEIGHT))
    for tunnel in probes[:4]:
        script.set_weight(tunnel, 0)
        script.read(m.tunnel_address(tunnel, m.FIELD_WEIGHT))
    script.set_weight(probes[0], 0xFFF00000)
    script.read(m.tunnel_address(probes[0], m.FIELD_WEIGHT))
    for field in (m.FIELD_STATE, m.FIELD_START_LO, m.FIELD_FINISH_HI):
        script.op(OP_REG_WRITE, m.tunnel_address(probes[1], field), 0x5A5A5A5A)
    script.read_tunnel(probes[1])
    script.read_counters()

    products(script)

    # tags at activation, departure and drain, up to the widest product
    script.case()
    wide = tunnel_of(1, 50)
    script.set_weight(wide, m.WEIGHT_MAX)
    script.frames(wide, 2, m.LENGTH_MAX)
    narrow = tunnel_of(2, 50)
    script.set_weight(narrow, 3)
    script.frames(narrow, 1, 1)
    script.settle()
    script.read_tunnel(wide)
    script.read_tunnel(narrow)
    script.credit_add(1)
    script.settle()
    script.read_tunnel(wide)
    script.read_tunnel(narrow)
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)
    script.read(m.REG_CREDIT)
    script.hold(wide)
    script.credit_add(m.LENGTH_MAX + 1)
    script.settle()
    script.read_tunnel(wide)
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)
    script.release(wide)
    script.hold(wide)
    script.settle()
    script.read_tunnel(wide)
    script.read(m.REG_CREDIT)
    script.read(m.REG_DEPARTURES)
    script.release(wide)
    script.settle()

    # read of a candidate that other banks keep beating, its bank held at
    # its limit of outstanding departures so that it is never granted
    script.case()
    script.credit_unlimited()
    script.read(m.REG_STATUS)
    blockers = [tunnel_of(0, 80 + index) for index in range(m.MAX_OUTSTANDING)]
    for tunnel in blockers:
        script.hold(tunnel)
        script.frames(tunnel, 1, 64)
    script.settle(hold=50)
    winners = [tunnel_of(bank, 71 + index) for bank in (1, 2, 3) for index in range(6)]
    for tunnel in winners:
        script.set_weight(tunnel, 8)
    for tunnel in winners:
        script.frames(tunnel, 40, 256)
    loser = tunnel_of(0, 70)
    script.set_weight(loser, 900000)
    script.frames(loser, 1, 1000)
    script.wait(300)
    for field in (m.FIELD_WEIGHT, m.FIELD_STATE, m.FIELD_START_LO, m.FIELD_FINISH_LO):
        script.op(OP_REG_READ_TIMED, m.tunnel_address(loser, field), 40)
    script.op(OP_REG_READ, m.tunnel_address(loser, m.FIELD_STATE), (1000 << 16) | m.FILED, FULL)
    script.op(OP_REG_WRITE, m.tunnel_address(loser, m.FIELD_WEIGHT), 800000)
    script.op(OP_REG_READ_TIMED, m.tunnel_address(loser, m.FIELD_WEIGHT), 40)
    script.op(OP_REG_READ, m.tunnel_address(loser, m.FIELD_WEIGHT), 800000, FULL)
    script.shaper.tunnels[loser].weight = 800000
    for tunnel in blockers:
        script.release(tunnel)
    script.drain()
    script.expect_count(loser)
    script.read_counters()
    return script


# Every length is filed with a weight of all ones and one of alternate bits
PRODUCT_WEIGHTS = (m.WEIGHT_MAX, 0xAAAAA, 0x55555)


def booth_lengths():
    """Lengths whose radix-4 digits between them take every recoding at every digit."""
    def windows(length):
        multiplier = length << 1
        return {(digit, (multiplier >> (2 * digit)) & 7) for digit in range(9)}

    wanted = set()
    for length in range(1, m.LENGTH_MAX + 1):
        wanted |= windows(length)
    chosen = []
    while wanted:
        best = max(range(1, m.LENGTH_MAX + 1), key=lambda length: (len(windows(length) & wanted), length))
        chosen.append(best)
        wanted -= windows(best)
    return chosen


def products(script):
    """Tags of every Booth recoding at every digit, in every bank."""
    script.case()
    if script.shaper.credit > 0:
        raise ValueError("credit left before the products are filed")
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)
    lengths = booth_lengths()
    for bank in range(m.BANKS):
        tunnels = []
        for number, length in enumerate(lengths):
            for choice in range(2):
                tunnel = tunnel_of(bank, 600 + 2 * number + choice)
                weight = PRODUCT_WEIGHTS[0] if choice == 0 else PRODUCT_WEIGHTS[1 + (number + bank) % 2]
                script.set_weight(tunnel, weight)
                script.frames(tunnel, 1, length)
                tunnels.append(tunnel)
        script.settle(hold=40)
        for tunnel in tunnels:
            for field in (m.FIELD_START_LO, m.FIELD_FINISH_LO, m.FIELD_FINISH_HI):
                script.read(m.tunnel_address(tunnel, field))
    script.credit_for_backlog()
    script.drain()
    script.read_counters()


# ============================================================================
# V crossing powers of two, and filings that race a pop
# ============================================================================

# Boundaries of V, each crossed by a grant in its bank, in rising order and
# all below the first scrub limit of 2^36
CROSSINGS = [(1, 1 << 24), (0, 1 << 26), (2, 1 << 32), (3, 1 << 34), (0, 1 << 35)]


def product_near(advance, slack=256):
    """A length and weight whose product lies within slack of advance."""
    for length in range(m.LENGTH_MAX, m.LENGTH_MAX // 2, -1):
        weight = (advance + slack) // length
        if 1 <= weight <= m.WEIGHT_MAX and abs(length * weight - advance) <= slack:
            return length, weight
    raise ValueError("no frame of %d byte times" % advance)


def store_finish(script, tunnel, finish):
    """One frame that leaves the tunnel idle with its stored F near finish."""
    length, weight = product_near(finish - script.shaper.vtime)
    script.set_weight(tunnel, weight)
    script.frames(tunnel, 1, length)


def move_vtime(script, target, jumper, trim):
    """Moves V to exactly target by a jump to a jumper's start tag and one short frame."""
    vtime = script.shaper.vtime
    weight = (target - vtime) // m.LENGTH_MAX - 1
    script.set_weight(jumper, weight)
    script.frames(jumper, 2, m.LENGTH_MAX)
    script.credit_for_backlog()
    script.drain()
    rest = target - script.shaper.vtime
    if rest < 0 or rest > m.LENGTH_MAX:
        raise ValueError("jump to %#x ends at %#x" % (target, script.shaper.vtime))
    if rest:
        script.set_weight(trim, 1)
        script.frames(trim, 1, rest)
        script.credit_for_backlog()
        script.drain()


def crossing(script, bank, boundary, number):
    """Grants of a runner in the next bank carry V across a power of two, one
    at a time, while a shaping and a scheduling tunnel wait ahead in this
    bank. A tunnel is then filed into each calendar just behind them, and
    both must still depart in order."""
    script.case()
    helper = (bank + 1) % m.BANKS
    base = 800 + 16 * number
    jumper = tunnel_of(helper, base)
    trim = tunnel_of(helper, base + 1)
    runner = tunnel_of(helper, base + 2)
    holder = tunnel_of(bank, base + 3)
    claim = tunnel_of(bank, base + 4)
    late_shaping = tunnel_of(bank, base + 5)
    late_eligible = tunnel_of(bank, base + 6)
    first_bucket = boundary // BUCKET_BYTES

    # stored finish tags ahead of the boundary, for activations later
    store_finish(script, claim, boundary + 12 * BUCKET_BYTES + 512)
    store_finish(script, late_shaping, boundary + 5 * BUCKET_BYTES + 512)
    script.settle(hold=40)
    script.credit_for_backlog()
    script.drain()

    move_vtime(script, boundary - 6 * BUCKET_BYTES, jumper, trim)

    # runner, a far holder in the scheduling calendar, and the claim
    # waiting in the shaping calendar
    first = len(script.qm.order)
    script.set_weight(runner, 1)
    script.set_weight(holder, 1600)
    script.set_weight(claim, 1)
    script.set_weight(late_shaping, 1)
    script.set_weight(late_eligible, 1)
    script.frames(runner, 8, 4 * BUCKET_BYTES)
    script.frames(holder, 1, 64)
    script.frames(claim, 1, 64)
    script.settle(hold=40)
    for _ in range(2):
        script.credit_step()
        script.settle(hold=40)
    if script.shaper.vtime // BUCKET_BYTES != first_bucket + 2:
        raise ValueError("V is %#x after the crossing" % script.shaper.vtime)

    # a scheduling tunnel behind the runner and a shaping tunnel behind the claim
    script.frames(late_eligible, 1, 1000)
    script.frames(late_shaping, 1, 64)
    script.settle(hold=40)
    script.read(m.REG_VTIME_LO)
    script.read_tunnel(late_shaping)
    keys = [script.shaper.tunnels[tunnel].finish for tunnel in (runner, holder, late_eligible)]
    keys += [script.shaper.tunnels[tunnel].start for tunnel in (claim, late_shaping)]
    if len({key // BUCKET_BYTES for key in keys}) != len(keys):
        raise ValueError("tags share a bucket after the crossing of %#x" % boundary)
    for _ in range(5):
        script.credit_step()
        script.settle(hold=100)
    script.expect_order(first)
    script.credit_for_backlog()
    script.drain()
    for tunnel in (runner, holder, claim, late_shaping, late_eligible):
        script.expect_count(tunnel)
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)



def bucket_carry(script, bank, boundary, number):
    """V jumps across the boundary, where the subtraction of the shaping fine
    wheel's current bucket from V's bucket borrows through a high bit, to a
    shaping tunnel of another bank, while two tunnels of this bank wait in
    that wheel beyond the jump's target. The three depart in the order of
    their S."""
    script.case()
    base = 900 + 8 * number
    jumper = tunnel_of((bank + 3) % m.BANKS, base)
    trim = tunnel_of((bank + 3) % m.BANKS, base + 1)
    mover = tunnel_of((bank + 2) % m.BANKS, base + 2)
    target = tunnel_of((bank + 1) % m.BANKS, base + 3)
    near = tunnel_of(bank, base + 4)
    far = tunnel_of(bank, base + 5)
    move_vtime(script, boundary - (1 << 20), jumper, trim)
    for tunnel, finish in ((mover, boundary - 8192), (target, boundary + 4096),
                           (near, boundary + 16384), (far, boundary + 49152)):
        store_finish(script, tunnel, finish)
    script.settle(hold=40)
    script.credit_for_backlog()
    script.drain()

    # V to a few buckets short of the boundary, then the jump across it
    script.frames(mover, 1, 64)
    script.credit_for_backlog()
    script.drain()
    first = len(script.qm.order)
    for tunnel in (far, near, target):
        script.frames(tunnel, 1, 64)
    script.settle(hold=40)
    for _ in range(3):
        script.credit_step()
        script.settle(hold=40)
    if script.qm.order[first:] != [target, near, far]:
        raise ValueError("the model departs %s after the jump across %#x" % (script.qm.order[first:], boundary))
    script.expect_order(first)
    script.credit_for_backlog()
    script.drain()
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)



# Two tunnels filed ahead of a bank's candidate in quick succession, the
# second into an earlier bucket than the first, so that the pick after the
# stale candidate leaves must go to the second one's bucket
STALE_PICK_WEIGHTS = (102, 60, 30)
STALE_PICK_GAPS = range(4)


def stale_picks():
    script = Script("stale_picks", "Two filings ahead of a stale candidate, the later one into the earlier bucket")
    script.watchdog(100000)
    script.latency(4, 16)
    number = 0
    for bank in range(m.BANKS):
        for gap in STALE_PICK_GAPS:
            script.case()
            candidate, first, second = (tunnel_of(bank, 960 + 3 * (number % 20) + k) for k in range(3))
            number += 1
            for tunnel, weight in zip((candidate, first, second), STALE_PICK_WEIGHTS):
                script.set_weight(tunnel, weight)
            script.frames(candidate, 1, 100)
            script.settle(hold=40)
            start = len(script.qm.order)
            script.frames(first, 1, 100)
            if gap:
                script.wait(gap)
            script.frames(second, 1, 100)
            script.settle(hold=40)
            for _ in range(3):
                script.credit_step()
                script.settle(hold=40)
            if script.qm.order[start:] != [second, first, candidate]:
                raise ValueError("the model departs %s" % script.qm.order[start:])
            script.expect_order(start)
            script.credit_clear()
    for bank in range(m.BANKS):
        coarse_before_shaping(script, bank)
    return script


# Weights of the shaping, fine and coarse tunnels of coarse_before_shaping
COARSE_FIRST_WEIGHTS = (64, 128, 65536)


def coarse_before_shaping(script, bank):
    """The last scheduling fine tunnel of a bank is granted while a
    scheduling coarse tunnel waits and a shaping tunnel starts a few buckets
    ahead of V, so the coarse tunnel must come next."""
    script.case()
    shaping, fine, coarse = (tunnel_of(bank, 930 + k) for k in range(3))
    for tunnel, weight in zip((shaping, fine, coarse), COARSE_FIRST_WEIGHTS):
        script.set_weight(tunnel, weight)
    start = len(script.qm.order)
    script.frames(shaping, 2, 64)
    script.frames(fine, 1, 64)
    script.frames(coarse, 1, 64)
    script.settle(hold=40)
    for _ in range(4):
        script.credit_step()
        script.settle(hold=40)
    if script.qm.order[start:] != [shaping, fine, coarse, shaping]:
        raise ValueError("the model departs %s" % script.qm.order[start:])
    script.expect_order(start)
    script.credit_clear()


# Boundaries where the shaping fine wheel's distance borrows through bit 16
# and through bit 24, for each bank
CARRY_BOUNDARIES = [1 << 26, 1 << 35]


def bucket_carries():
    script = Script("bucket_carries", "Jumps across 2^26 and 2^35 with a bank's shaping tunnels waiting beyond them")
    script.watchdog(250000)
    script.latency(4, 16)
    number = 0
    for boundary in CARRY_BOUNDARIES:
        for bank in range(m.BANKS):
            bucket_carry(script, bank, boundary + (bank << 27 if boundary == 1 << 26 else bank << 36), number)
            number += 1
    return script

# A new tunnel is activated, for a bucket between the candidate and the next
# occupied one, at every distance in cycles before the credit for the grant
# that pops the candidate, so that its filing meets the lookahead and the
# reload at each of their steps
RACE_DISTANCES = range(2, 22)


def race(script, bank, distance, number):
    base = 720 + 3 * number
    candidate = tunnel_of(bank, base)
    newer = tunnel_of(bank, base + 1)
    farther = tunnel_of(bank, base + 2)
    first = len(script.qm.order)
    vtime = script.shaper.vtime
    # the candidate's bucket has bit 4 clear, the newer tunnel lies 8 buckets
    # beyond it and the farther one 24
    bucket = (vtime // BUCKET_BYTES + 2 + 31) // 32 * 32 + 2 * (number % 4)
    for tunnel, ahead in ((candidate, 0), (farther, 24)):
        finish = (bucket + ahead) * BUCKET_BYTES + 512
        script.set_weight(tunnel, (finish - vtime) // 64)
        script.frames(tunnel, 1, 64)
    script.settle(hold=24)
    finish = (bucket + 8) * BUCKET_BYTES + 512
    script.set_weight(newer, (finish - vtime) // 64)
    script.frames(newer, 1, 64)
    script.wait(distance)
    script.credit_step()
    script.settle(hold=24)
    for _ in range(2):
        script.credit_step()
        script.settle(hold=24)
    script.expect_order(first)


def races(script):
    for bank in range(m.BANKS):
        script.case()
        for number, distance in enumerate(RACE_DISTANCES):
            race(script, bank, distance, number)
        script.credit_clear()


# ============================================================================
# DR-01 and DR-06: virtual time jumps and late finish tags
# ============================================================================

# The late tunnel's next F lies 2 x 100 x LATE_WEIGHT past its S, which
# the long frame takes V beyond, and its held departure is released no
# earlier than about 760 cycles after the transfer. The last tunnel of the
# DR-01 case has F - S beyond RELEASE_SPAN, so V waits at its F for 3,146
# cycles after the transfer.
LATE_WEIGHT = 320
LONG_FRAME = 65000
LAST_WEIGHT = 2000


def jumps():
    script = Script("jumps", "Jumps of V with requeues and activations under way, late finish tags")
    script.watchdog(250000)
    script.latency(4, 16)
    for number, (bank, boundary) in enumerate(CROSSINGS):
        crossing(script, bank, boundary, number)
    script.latency(4, 24)

    # candidate whose finish tag precedes V (DR-06), counted credit from reset.
    # The late tunnel's requeue is held while a long frame of another bank
    # takes V past the late tunnel's next F, and comes back well before line
    # rate since its transfer passes its F, so it is filed at S = F.
    script.case()
    script.op(OP_RECORD_VTIME)
    recorded = script.shaper.vtime
    late = tunnel_of(0, 5)
    long_frame = tunnel_of(2, 5)
    fresh = tunnel_of(1, 5)
    script.set_weight(late, LATE_WEIGHT)
    script.set_weight(long_frame, 1)
    script.set_weight(fresh, 1)
    first = len(script.qm.order)
    script.hold(late)
    script.frames(late, 2, 100)
    script.frames(long_frame, 1, LONG_FRAME)
    script.settle(hold=100)
    script.credit_step()
    settle_holding(script, 1, hold=50)
    script.credit_step()
    settle_holding(script, 1, hold=50)
    script.release(late)
    script.settle(hold=100)
    script.op(OP_EXPECT_VTIME_RECORDED, script.shaper.vtime - recorded)
    script.op(OP_EXPECT_SPAN, late, 100 * LATE_WEIGHT)
    script.op(OP_RECORD_VTIME)
    script.frames(fresh, 1, 100)
    script.settle(hold=100)
    script.op(OP_EXPECT_START_RECORDED, fresh)
    if not m.precedes(script.shaper.tunnels[late].finish, script.shaper.vtime):
        raise ValueError("the late tunnel's F does not precede V")
    for _ in range(2):
        script.credit_step()
        script.settle(hold=100)
    script.expect_order(first)
    script.expect_count(late)
    script.expect_count(fresh)
    script.credit_clear()
    script.read(m.REG_CREDIT)

    # a late requeue filed in the current bucket while V moves on
    late_filings(script)

    # activations filed ahead of a stale shaping candidate
    stale_races(script)

    # weights 2 and 1,000 in two banks, slow tunnel ahead in the shaping wheel (DR-01)
    script.case()
    fast = tunnel_of(0, 12)
    slow = tunnel_of(1, 12)
    script.set_weight(fast, 2)
    script.set_weight(slow, 1000)
    first = script.shaper.departures
    script.credit_unlimited()
    script.frames(fast, 300, 1000)
    script.wait(100)
    script.frames(slow, 3, 1000)
    script.qm.settle(limit=300)
    prefix = first + 300
    # The slow tunnel may take one departure at its activation while the fast
    # one is in flight, and no other until V reaches its next start tag
    slow_count = script.prefix_count(prefix, slow)
    script.expect_prefix(prefix, slow, slow_count, slow_count + 1)
    script.expect_prefix(prefix, fast, 300 - slow_count - 1, 300 - slow_count)
    script.drain()
    script.expect_count(fast)
    script.expect_count(slow)

    # activation under way while the last eligible tunnel drains (DR-01)
    script.case()
    for number, distance in enumerate((-6, -2, 0, 1, 2, 4, 8)):
        last = tunnel_of(0, 20 + number)
        arriving = tunnel_of(2 if number % 2 == 0 else 0, 40 + number)
        parked = tunnel_of(1, 60 + number)
        script.set_weight(parked, 1000)
        script.set_weight(last, LAST_WEIGHT)
        script.set_weight(arriving, 10)

        # last held in flight with its F ahead, so that V waits at that F
        # until the release, with parked waiting far beyond it
        script.hold(last)
        script.frames(last, 1, 100)
        script.wait(4)
        script.frames(parked, 2, 1000)
        settle_holding(script, 2, hold=100)
        script.op(OP_RECORD_VTIME)

        script.hold(arriving)
        if distance < 0:
            script.frames(arriving, 1, 100)
            script.wait(-distance)
            script.release(last)
        else:
            script.reactivate(last, distance, arriving, 100)
            script.release(last)
        settle_holding(script, 1, hold=100)
        script.op(OP_EXPECT_START_RECORDED, arriving)
        script.release(arriving)
        script.drain()
        script.expect_count(parked)
        script.expect_count(arriving)
    script.read_counters()
    return script


# ============================================================================
# Activations filed ahead of a stale shaping candidate
# ============================================================================

# A blocker waits eligible without credit, so that V cannot jump while the
# candidate C and the tunnel T are set up in one bank. C is a shaping
# candidate far ahead with a small weight, and T is idle with its stored F
# between V and C's S and a large weight, so that C's F precedes T's. T is
# activated at each distance in cycles before the credit for the blocker's
# grant, after which nothing is eligible. V must then stop within one fine
# bucket of T's S, and T departs before C. A jump to C's S would make both
# eligible and grant C first.
STALE_DISTANCES = range(0, 40, 3)
STALE_LEAD = 100000
STALE_FAR = 512000


def stale_race(script, number, distance):
    blocker = tunnel_of(0, 600 + number)
    candidate = tunnel_of(2, 600 + number)
    earlier = tunnel_of(2, 630 + number)
    first = len(script.qm.order)
    script.set_weight(blocker, 1000)
    script.set_weight(candidate, STALE_FAR // 1000)
    script.set_weight(earlier, STALE_LEAD // 1000)
    script.frames(blocker, 1, 1000)
    script.settle(hold=24)

    # C granted once, its requeue filed far ahead with W = 1
    script.hold(candidate)
    script.frames(candidate, 2, 1000)
    script.settle(hold=24)
    script.credit_step()
    settle_holding(script, 1, hold=24)
    script.set_weight(candidate, 1)
    script.release(candidate)
    script.settle(hold=24)

    # T granted once and drained, idle with F ahead of V
    script.frames(earlier, 1, 1000)
    script.settle(hold=24)
    script.credit_step()
    script.settle(hold=24)
    script.set_weight(earlier, 1000)
    script.op(OP_RECORD_VTIME)
    recorded = script.shaper.vtime

    script.frames(earlier, 1, 1000)
    script.wait(distance)
    script.credit_step()
    script.settle(hold=150)
    start = script.shaper.tunnels[earlier].start
    if script.shaper.vtime != start or not m.precedes(start, script.shaper.tunnels[candidate].start):
        raise ValueError("V does not stop at T's start tag")
    if not m.precedes(script.shaper.tunnels[candidate].finish, script.shaper.tunnels[earlier].finish):
        raise ValueError("C's F does not precede T's")
    script.op(OP_EXPECT_VTIME_WITHIN, start - recorded, BUCKET_BYTES)
    for _ in range(2):
        script.credit_step()
        script.settle(hold=40)
    script.expect_order(first)
    script.credit_clear()


def stale_races(script):
    script.case()
    for number, distance in enumerate(STALE_DISTANCES):
        stale_race(script, number, distance)


# A requeue whose F precedes V is filed in the current bucket of the
# scheduling fine wheel, in the cycles in which a grant in another bank
# moves that wheel's bound four buckets on. The release of the requeue
# comes at each distance in clk cycles before the credit for the grant.
LATE_FILING_DISTANCES = range(5, 12)


def late_filing(script, number, distance):
    bank = 3
    late = tunnel_of(bank, 960 + number)
    newer = tunnel_of(bank, 980 + number)
    runner = tunnel_of(0, 960 + number)
    for tunnel in (late, newer, runner):
        script.set_weight(tunnel, 1)
    script.hold(late)
    script.frames(late, 2, 64)
    script.credit_step()
    script.settle(hold=40)
    script.credit_clear()
    first = len(script.qm.order)
    script.frames(runner, 1, 4 * BUCKET_BYTES)
    script.settle(hold=40)

    # the release of the late requeue, then the credit for the runner, both
    # counted from one edge of reg_clk; the write itself changes nothing
    credit = 1 - script.shaper.credit
    script.op(OP_WEIGHT_RACE, (late << 16) | newer, 1, ((distance + 4) << 24) | (4 << 16) | credit)
    script.shaper.add_credit(credit)
    script.settle(hold=40)
    script.release(late)
    script.settle(hold=40)
    script.frames(newer, 1, 64)
    script.settle(hold=40)
    for _ in range(2):
        script.credit_step()
        script.settle(hold=40)
    script.expect_order(first)
    script.credit_clear()


def late_filings(script):
    for number, distance in enumerate(LATE_FILING_DISTANCES):
        script.case()
        late_filing(script, number, distance)


# ============================================================================
# DR-02, DR-03 and a fast tunnel among slow ones in one bucket
# ============================================================================

SLOW_CROWD = 500


def wheels():
    script = Script("wheels", "Wheel filing, withdrawal and crowded buckets")
    script.watchdog(300000)
    script.latency(4, 24)

    # insert behind the candidate, withdrawal, drain (DR-03), counted credit
    script.case()
    for bank in range(m.BANKS):
        candidate = tunnel_of(bank, 100)
        behind = tunnel_of(bank, 101)
        third = tunnel_of(bank, 102)
        winner = tunnel_of(bank, 103)
        second_winner = tunnel_of(bank, 104)
        script.set_weight(candidate, 410)
        script.set_weight(behind, 411)
        script.set_weight(third, 412)
        script.set_weight(winner, 51)
        script.set_weight(second_winner, 20)
        gap = 5 * bank
        script.frames(candidate, 1, 100)
        script.wait(40)
        script.frames(behind, 1, 100)
        script.wait(gap)
        script.frames(third, 1, 100)
        script.wait(gap)
        script.frames(winner, 1, 100)
        script.wait(40)
        script.frames(second_winner, 1, 100)
    script.settle(hold=100)
    for bank in range(m.BANKS):
        script.read_tunnel(tunnel_of(bank, 101))
    script.credit_add(800)
    script.settle()
    for bank in range(m.BANKS):
        script.expect_count(tunnel_of(bank, 104))
    script.credit_for_backlog()
    script.drain()
    for bank in range(m.BANKS):
        for index in range(100, 105):
            script.expect_count(tunnel_of(bank, index))

    coarse_crowds(script)
    for bank in (0, 2):
        stale_drains(script, bank)
    races(script)

    # fast tunnel among 500 slow ones in one bucket of one bank
    script.case()
    script.latency(4, 8)
    crowd = [tunnel_of(0, 200 + index) for index in range(SLOW_CROWD)]
    quick = tunnel_of(0, 199)
    for tunnel in crowd:
        script.set_weight(tunnel, 1000)
    script.set_weight(quick, 2)
    first = script.shaper.departures
    script.frames(quick, 400, 1000)
    script.frames_range(crowd[0], 4, SLOW_CROWD, 2, 1000)
    script.settle(hold=50)
    script.credit_unlimited()
    script.qm.settle(limit=600)
    prefix = first + 600
    round_trip = math.ceil((DESIGN_ROUND_TRIP + 8) / 10)
    ideal = script.prefix_count(prefix, quick)
    script.expect_prefix(prefix, quick, 600 // (round_trip + 1) - 2, ideal + 2)
    script.drain()
    script.expect_count(quick)

    # fast tunnel requeued behind a slow tunnel's shaping bucket (DR-02).
    # The fast tunnel's frame time at 1/W (4,000 byte times, 96 cycles) is
    # longer than its round trip, so the design holds V at its held F as the
    # model does. With 64-byte frames its departures were passed and V moved
    # on at line rate, which the model does not show.
    script.case()
    near = tunnel_of(0, 120)
    far = tunnel_of(2, 120)
    fast = tunnel_of(1, 120)
    script.set_weight(near, 21)
    script.set_weight(far, 1000)
    script.set_weight(fast, 16)
    script.latency(4, 24)
    first = script.shaper.departures
    script.frames(fast, 400, 250)
    script.frames(near, 40, 1000)
    script.frames(far, 3, 1600)
    script.qm.settle(limit=200)
    prefix = first + 200
    for tunnel in (near, far, fast):
        count = script.prefix_count(prefix, tunnel)
        script.expect_prefix(prefix, tunnel, count - 2, count + 2)
    script.drain()
    script.read_counters()
    return script


# DR-02 with the fast tunnel's 64-byte frames shorter than its round trip.
# Its departures are passed and V moves on under the pace, so the near
# tunnel's count over the first 200 departures lies between the order of
# WF2Q+ with V standing at each held F, less two frames, and the order with
# V at line rate and the fast tunnel's round trip at its longest (64 cycles
# in the design and the latency of 24), plus one frame for the pace's
# allowance of PACE_CREDIT and a frame in each of its stretches. That is
# the bound of 31 in the specification, section 2.9. The far tunnel's
# second start tag lies beyond any V that line rate and those allowances
# reach in the window, so it departs once.
SHORT_PREFIX = 200
SHORT_ROUND_TRIP = DESIGN_ROUND_TRIP + 24


def short_counts(near, far, fast, paced):
    shaper = m.Shaper()
    shaper.unlimited_credit = True
    for tunnel, weight in ((near, 21), (far, 1000), (fast, 16)):
        shaper.reg_write(m.tunnel_address(tunnel, m.FIELD_WEIGHT), weight)
    if paced:
        qm = m.PacedQueueManager(shaper, lambda tunnel: SHORT_ROUND_TRIP, 0)
    else:
        qm = m.QueueManager(shaper)
    qm.add_frames(fast, 400, 64)
    qm.add_frames(near, 40, 1000)
    qm.add_frames(far, 3, 1600)
    qm.settle(limit=SHORT_PREFIX)
    return [qm.order.count(tunnel) for tunnel in (near, far, fast)]


def short_frames():
    script = Script("dr02_short_frames", "DR-02 with the fast tunnel's frames shorter than its round trip")
    script.watchdog(300000)
    script.latency(4, 24)
    script.case()
    script.credit_unlimited()
    near = tunnel_of(0, 120)
    far = tunnel_of(2, 120)
    fast = tunnel_of(1, 120)
    script.set_weight(near, 21)
    script.set_weight(far, 1000)
    script.set_weight(fast, 16)
    script.latency(4, 24)
    first = script.shaper.departures
    script.frames(fast, 400, 64)
    script.frames(near, 40, 1000)
    script.frames(far, 3, 1600)
    script.qm.settle(limit=SHORT_PREFIX)
    prefix = first + SHORT_PREFIX
    standing = short_counts(near, far, fast, paced=False)
    line_rate = short_counts(near, far, fast, paced=True)
    if standing != [script.prefix_count(prefix, tunnel) for tunnel in (near, far, fast)]:
        raise ValueError("the order with V standing differs from the script's model")
    if standing[1] != 1 or line_rate[1] != 1:
        raise ValueError("the far tunnel departs more than once in the window")
    near_low = standing[0] - 2
    near_high = line_rate[0] + 1
    script.expect_prefix(prefix, near, near_low, near_high)
    script.expect_prefix(prefix, far, 1, 1)
    script.expect_prefix(prefix, fast, SHORT_PREFIX - 1 - near_high, SHORT_PREFIX - 1 - near_low)
    script.drain()
    script.read_counters()
    return script


COARSE_CROWD = 4
CROWD_LENGTH = 4096


def coarse_crowds(script):
    """Four tunnels in one scheduling coarse bucket of every bank, and then in one shaping coarse bucket."""
    script.case()
    vtime = script.shaper.vtime
    target = ((vtime >> COARSE_SHIFT) + 3) << COARSE_SHIFT

    # A scheduling fine tunnel in each bank holds the candidate register, so
    # that the crowd's bucket is not the candidate's and every filing into it
    # after the first finds it occupied
    for bank in range(m.BANKS):
        anchor = tunnel_of(bank, 139)
        script.set_weight(anchor, 1)
        script.frames(anchor, 1, 64)
    script.settle(hold=40)
    crowd = []
    for bank in range(m.BANKS):
        for index in range(COARSE_CROWD):
            tunnel = tunnel_of(bank, 140 + index)
            finish = target + COARSE_BYTES // 4 + (3 * index + bank) * BUCKET_BYTES
            script.set_weight(tunnel, (finish - vtime) // CROWD_LENGTH)
            script.frames(tunnel, 2, CROWD_LENGTH)
            crowd.append(tunnel)
    script.settle(hold=40)
    for tunnel in crowd[:COARSE_CROWD]:
        script.read_state(tunnel)
    script.credit_for_backlog()
    script.drain()
    for tunnel in crowd:
        script.expect_count(tunnel)


def stale_drains(script, bank):
    """A candidate made stale by a filing into an earlier bucket, whose bucket is drained later."""
    runner = tunnel_of((bank + 1) % m.BANKS, 150)
    blocker = tunnel_of((bank + 2) % m.BANKS, 151)
    script.set_weight(runner, 1)

    # shaping: the first tunnel waits as the candidate, the second is
    # activated with its stored F ahead of V and so files into an earlier
    # shaping bucket, then V passes that bucket by grants
    script.case()
    first = tunnel_of(bank, 152)
    second = tunnel_of(bank, 153)
    script.set_weight(first, 200)
    script.set_weight(second, 100)
    script.set_weight(blocker, 4000)
    script.frames(blocker, 1, BUCKET_BYTES)
    script.frames(first, 2, BUCKET_BYTES)
    script.frames(second, 1, BUCKET_BYTES)
    script.settle(hold=40)
    for _ in range(2):
        script.credit_step()
        script.settle()
    script.frames(second, 1, BUCKET_BYTES)
    script.settle(hold=40)
    script.read_tunnel(second)
    script.frames(runner, 40, 4 * BUCKET_BYTES)
    script.settle(hold=40)
    passed = script.shaper.tunnels[second].start + 2 * BUCKET_BYTES
    runner_grants(script, passed)
    script.credit_for_backlog()
    script.drain()
    for tunnel in (first, second, runner, blocker):
        script.expect_count(tunnel)

    # scheduling coarse: the same with the candidate in a coarse bucket
    script.case()
    first = tunnel_of(bank, 154)
    second = tunnel_of(bank, 155)
    vtime = script.shaper.vtime
    current = vtime >> COARSE_SHIFT
    for tunnel, ahead in ((first, 5), (second, 2)):
        finish = ((current + ahead) << COARSE_SHIFT) + COARSE_BYTES // 2
        script.set_weight(tunnel, (finish - vtime) // m.LENGTH_MAX)
        script.frames(tunnel, 1, m.LENGTH_MAX)
        script.settle(hold=40)
    script.frames(runner, 48, m.LENGTH_MAX)
    script.settle(hold=40)
    runner_grants(script, (current + 2) << COARSE_SHIFT)
    script.credit_for_backlog()
    script.drain()
    for tunnel in (first, second, runner):
        script.expect_count(tunnel)


def runner_grants(script, target):
    """One grant at a time until V has passed target, so that no grant can
    meet the withdrawal of a candidate whose bucket V has just passed."""
    while m.precedes(script.shaper.vtime, target):
        script.credit_step()
        script.settle(hold=40)


# ============================================================================
# DR-04: stale finish tags across the wrap of V
# ============================================================================

SWEEP_LENGTH = 64
SWEEP_WEIGHT = 16401
SWEEP_FRAMES = 1100


def wrap():
    script = Script("wrap", "Idle finish tags while V advances more than 2^39")
    script.watchdog(1500000)
    script.latency(4, 12)
    script.credit_unlimited()

    script.case()
    early = tunnel_of(3, 1)
    later_one = tunnel_of(2, 2)
    script.frames(early, 1, 100)
    script.drain()
    script.read_tunnel(early)
    script.set_weight(later_one, 3)
    script.frames(later_one, 1, 200)
    script.drain()

    script.case()
    slow = tunnel_of(1, 3)
    script.set_weight(slow, m.WEIGHT_MAX)
    script.frames(slow, 10, m.LENGTH_MAX)
    script.drain(timeout=1200000)
    script.read_tunnel(early)
    script.read_state(later_one)

    script.case()
    script.op(OP_RECORD_VTIME)
    script.frames(early, 1, 100)
    script.settle()
    script.op(OP_EXPECT_START_RECORDED, early)
    script.drain()
    script.op(OP_RECORD_VTIME)
    script.frames(later_one, 1, 200)
    script.settle()
    script.op(OP_EXPECT_START_RECORDED, later_one)
    script.drain()

    # one tunnel in each bank, each frame a little over one fine span, so
    # that the tags step through every coarse bucket of both calendars. The
    # four tags tie at every step. A last grant to bank 3 sets the round
    # robin to bank 0, whose activation also arrives first, so that the
    # order of the jumps is exact.
    script.case()
    script.frames(tunnel_of(3, 0x3E1), 1, SWEEP_LENGTH)
    script.drain()
    sweepers = [tunnel_of(bank, 0x3E0) for bank in range(m.BANKS)]
    for tunnel in sweepers:
        script.set_weight(tunnel, SWEEP_WEIGHT)
    first = len(script.qm.order)
    for tunnel in sweepers:
        script.frames(tunnel, SWEEP_FRAMES, SWEEP_LENGTH)
    script.drain(timeout=400000)
    script.expect_order(first)
    coarse_groups(script)
    script.read_counters()
    return script


# A frame that moves the tags 31 shaping coarse buckets on makes the search
# from the current coarse bucket find the next one in the group above. One
# that moves them 1,000 buckets on wraps the search round to a group below,
# 24 buckets further back at each step.
GROUP_STEPS = [(31 * COARSE_BYTES + 4096, SWEEP_LENGTH, 36), (1000 * COARSE_BYTES + 4096, m.LENGTH_MAX, 44)]


def coarse_groups(script):
    """One tunnel alone in each bank in turn, jumping through every group of the shaping coarse wheel."""
    for bank in range(m.BANKS):
        for number, (step, length, frames) in enumerate(GROUP_STEPS):
            script.case()
            tunnel = tunnel_of(bank, 0x3E2 + number)
            script.set_weight(tunnel, step // length)
            script.frames(tunnel, frames, length)
            script.drain(timeout=200000)
            script.read(m.REG_VTIME_LO)
            script.read(m.REG_VTIME_HI)


# ============================================================================
# Resets
# ============================================================================

# Flags of a core reset: stray requeues after it, a VTIME read in its first
# cycle, and credit returned by the egress after it
RESET_STRAYS = 0x1
RESET_READ_VTIME = 0x2
RESET_CREDIT_RETURNED = 0x4


def resets():
    script = Script("resets", "Each reset alone in traffic, both together, resets within transfers")
    script.watchdog(300000)
    script.latency(4, 24)
    traffic = [tunnel_of(bank, 10 + index) for bank in range(m.BANKS) for index in range(8)]
    marked = traffic[5]

    # core reset alone in traffic, with stray requeues after it
    script.case()
    script.set_weight(marked, 55)
    script.op(OP_CREDIT, CREDIT_UNLIMITED)
    for tunnel in traffic:
        script.op(OP_FRAMES, tunnel, 200 if tunnel == marked else 30, 64 + 8 * (tunnel >> 2))
    script.wait(1200)
    script.op(OP_CORE_RESET, 8, 0x3)
    script.op(OP_WAIT, 400)
    script.op(OP_EXPECT_STRAYS)
    script.read_value(m.tunnel_address(marked, m.FIELD_WEIGHT), m.DEFAULT_WEIGHT)
    length = 64 + 8 * (marked >> 2)
    script.read_value(m.tunnel_address(marked, m.FIELD_STATE), (length << 16) | m.FILED)
    script.read_value(m.tunnel_address(marked, m.FIELD_START_LO), 0)
    script.read_value(m.tunnel_address(marked, m.FIELD_FINISH_LO), length * m.DEFAULT_WEIGHT)
    script.op(OP_REG_WRITE, m.tunnel_address(marked, m.FIELD_WEIGHT), 55)
    script.op(OP_CREDIT, CREDIT_UNLIMITED)
    script.op(OP_DRAIN, 60000)

    # register reset alone in traffic
    script.case()
    for tunnel in traffic:
        script.op(OP_FRAMES, tunnel, 20, 128)
    script.wait(500)
    script.op(OP_REG_RESET, 4)
    script.op(OP_REG_READ, m.tunnel_address(marked, m.FIELD_WEIGHT), 55, FULL)

    # register reset in every cycle of a transfer (DR-12)
    script.case()
    script.op(OP_REG_RESET_SWEEP, tunnel_of(1, 500), tunnel_of(2, 501), 0)
    script.op(OP_DRAIN, 60000)

    # both resets together at their minimum lengths, in traffic
    script.case()
    for tunnel in traffic:
        script.op(OP_FRAMES, tunnel, 10, 64)
    script.wait(600)
    script.op(OP_BOTH_RESET, 8, 4, tunnel_of(3, 700))
    script.op(OP_WAIT, 100)
    script.op(OP_EXPECT_STRAYS)
    script.op(OP_CREDIT, CREDIT_UNLIMITED)
    script.op(OP_DRAIN, 60000)

    # core reset in every cycle of a register transfer
    script.case()
    script.op(OP_CORE_RESET_SWEEP, tunnel_of(0, 600), 12, 8)

    # long core reset with a transfer waiting
    script.case()
    script.op(OP_CORE_RESET_SWEEP, tunnel_of(1, 601), 1, 64)

    # core reset alone in traffic on counted credit, with no further step
    # of the script: the queue manager activates every backlogged tunnel
    # again and the egress returns its unspent credit, so every frame
    # departs and the count ends at 0
    script.case()
    served = [tunnel_of(bank, 40 + index) for bank in range(m.BANKS) for index in range(6)]
    total = 0
    for tunnel in served:
        length = 64 + 16 * (tunnel >> 2 & 7)
        script.op(OP_FRAMES, tunnel, 16, length)
        total += 16 * length
    script.op(OP_CREDIT, CREDIT_ADD, total)
    script.wait(300)
    script.op(OP_CORE_RESET, 8, RESET_CREDIT_RETURNED)
    script.op(OP_DRAIN, 60000)
    script.op(OP_EXPECT_SERVED)
    script.read_value(m.REG_CREDIT, 0)
    return script


# ============================================================================
# Many tunnels
# ============================================================================

WIDE_TUNNELS = 4096
WIDE_FRAMES = 2

# A quarter of the tunnels, 256 in each bank, run at half their default rate,
# so the rates add up to 7/8 of line rate. Each weight costs a register
# write, which is why the rest keep the default.
WIDE_SLOW_TUNNELS = 1024


def wide():
    script = Script("wide", "Every tunnel backlogged at 7/8 of line rate in sum")
    script.watchdog(600000)
    script.latency(4, 24)
    script.set_weight_range(0, 1, WIDE_SLOW_TUNNELS, 2 * m.DEFAULT_WEIGHT)
    script.frames_range(0, 1, WIDE_TUNNELS, WIDE_FRAMES, 64)
    script.wait(100)
    script.credit_unlimited()
    total = WIDE_TUNNELS * WIDE_FRAMES
    script.op(OP_FIGURE, 1, 200, total - 200)
    script.drain()
    script.read(m.REG_DEPARTURES)
    script.read_counters()
    return script


# ============================================================================
# Paced tunnels: every departure waits for V to reach a start tag
# ============================================================================

PERIOD_NS = 0.833
BYTE_TIME_NS = 0.020

# The design of review case R1: 16 tunnels, four a bank, W = 32, L = 125,
# start tags 250 byte times apart, so V is short of the next start tag after
# every grant. The rates add up to 0.5.
PACED_WEIGHT = 32
PACED_LENGTH = 125
PACED_SPACING = 250
PACED_TUNNELS = 16
PACED_FRAMES = 20
PACED_LATENCY = 30

# Every paced tunnel is held to 1/W over a window of this many of its own
# frame times, and is backlogged with more frames than that
RATE_WINDOW_FRAMES = 16

# Weight classes of the second case: (tunnels, inverse weight, length), rates
# adding up to 0.65, start tags 137 byte times apart
MIXED_CLASSES = [(4, 16, 200), (8, 48, 125), (8, 96, 64), (8, 64, 150), (4, 160, 64)]
MIXED_SPACING = 137

# Start tags are set from the stored F of a one-byte frame, whose weight is
# this far ahead of V plus the tunnel's offset
PACED_LEAD = 5000


def rate_tolerance(interval_cycles, latency_max):
    """Frames that a tunnel owed one frame every interval_cycles may miss in
    its window: one frame at each end, and the delay of two buckets of V and
    of its requeue's round trip, in frames."""
    buckets = 2 * BUCKET_BYTES * BYTE_TIME_NS / PERIOD_NS
    return 2 + math.ceil((buckets + DESIGN_ROUND_TRIP + latency_max) / interval_cycles)


def paced_start(script, anchor, tunnels):
    """Stores F = base + offset for every tunnel of (tunnel, weight, length,
    offset, frames) and sets its weight, so that an activation files it with
    S = base + offset. A held requeue of the anchor keeps V from jumping to
    the F of a one-byte frame whose requeue is still on its way. Returns base."""
    script.set_weight(anchor, 1)
    for tunnel, _, _, offset, _ in tunnels:
        script.set_weight(tunnel, PACED_LEAD + offset)
    script.hold(anchor)
    script.frames(anchor, 1, 64)
    if not script.unlimited:
        script.credit_for_backlog()
    script.settle(hold=40)
    base = (script.shaper.vtime + PACED_LEAD) & m.TAG_MASK
    for tunnel, _, _, _, _ in tunnels:
        script.frames(tunnel, 1, 1)
    script.settle(hold=40)
    if not script.unlimited:
        script.credit_for_backlog()
        script.settle(hold=40)
    script.release(anchor)
    script.settle(hold=40)
    for tunnel, weight, _, _, _ in tunnels:
        script.set_weight(tunnel, weight)
    return base


def paced_window(script, tunnels, backlogged=False):
    """Opens the rate window, backlogs every tunnel unless that is done, and
    holds each to 1/W of line rate."""
    script.op(OP_RATE_START)
    if not backlogged:
        for tunnel, _, length, _, frames in tunnels:
            script.frames(tunnel, frames, length)
    for tunnel, weight, length, _, _ in tunnels:
        expect_rate(script, tunnel, length * weight)
    script.drain()
    for tunnel, _, _, _, _ in tunnels:
        script.expect_count(tunnel)


def expect_rate(script, tunnel, advance, tolerance=None):
    """One frame owed every `advance` byte times, over the rate window."""
    if tolerance is None:
        tolerance = rate_tolerance(advance * BYTE_TIME_NS / PERIOD_NS, script.latency_max)
    if tolerance >= RATE_WINDOW_FRAMES // 2:
        raise ValueError("tunnel %#x: a tolerance of %d frames leaves no check" % (tunnel, tolerance))
    script.op(OP_EXPECT_RATE, tunnel, advance, (RATE_WINDOW_FRAMES << 16) | tolerance)


def paced():
    script = Script("r1_paced", "Paced tunnels that each need a jump of V, shares against 1/W of line rate")
    script.watchdog(120000)
    script.latency(PACED_LATENCY, PACED_LATENCY)

    # review case R1: the tunnels are filed without credit, so that V moves
    # at most to the first start tag, and the start tags are read back
    script.case()
    anchor = tunnel_of(0, 900)
    tunnels = [(tunnel_of(k % m.BANKS, 800 + k // m.BANKS), PACED_WEIGHT, PACED_LENGTH, PACED_SPACING * k, PACED_FRAMES)
               for k in range(PACED_TUNNELS)]
    base = paced_start(script, anchor, tunnels)
    for tunnel, _, length, _, frames in tunnels:
        script.frames(tunnel, frames, length)
    script.settle(hold=60)
    for tunnel, _, _, offset, _ in tunnels:
        if script.shaper.tunnels[tunnel].start != (base + offset) & m.TAG_MASK:
            raise ValueError("tunnel %#x is not filed at its start tag" % tunnel)
    for tunnel, _, _, _, _ in tunnels[:2] + tunnels[-1:]:
        script.read(m.tunnel_address(tunnel, m.FIELD_START_LO))
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    paced_window(script, tunnels, backlogged=True)

    # many paced tunnels of mixed weights and lengths in every bank
    script.case()
    script.latency(4, 24)
    anchor = tunnel_of(1, 900)
    tunnels = []
    index = 0
    for count, weight, length in MIXED_CLASSES:
        for _ in range(count):
            tunnels.append((tunnel_of(index % m.BANKS, 840 + index // m.BANKS), weight, length,
                            MIXED_SPACING * index, PACED_FRAMES))
            index += 1
    paced_start(script, anchor, tunnels)
    paced_window(script, tunnels)
    script.read_counters()
    return script


# ============================================================================
# A paced tunnel whose frame time is shorter than its round trip
# ============================================================================

# Review case E1: tunnel A at W = 16 with 125-byte frames is owed a frame
# every 48 cycles, and its requeue comes back about 192 cycles after its
# grant. The other tunnels fill the rest of line rate, so their rates and
# A's add up to exactly 1, and their start tags lie 1/0.9375 of their own
# frame length apart, so V must jump a little after every grant, as with
# the 4,095 tunnels at W = 4,368 of the full case. 120 tunnels at W = 128
# need 120 weight writes where the full case needs 4,095, and their frame
# time of 768 cycles is still four round trips.
E1_WEIGHT = 16
E1_LENGTH = 125
E1_FRAMES = 24
E1_LATENCY = 160
E1_OTHERS = 120
E1_OTHER_WEIGHT = 128
E1_OTHER_LENGTH = 250
E1_OTHER_FRAMES = 20

# The same case at the 125-byte frames of the full case, start tags 133
# byte times apart: V after a grant stays 8 short of the next start tag, so
# every departure of the others needs a jump. A stays backlogged for all of
# their rate windows (16 x 384 cycles).
E1_EVERY_JUMP_LENGTH = 125
E1_EVERY_JUMP_FRAMES = 40


def first_lengths(other_length):
    """Lengths of the others' first frames, all granted at one V, whose F
    then lie one start-tag spacing apart from the V that they leave behind
    up to one whole frame of tags beyond it."""
    advance = E1_OTHER_WEIGHT * other_length
    total = 0
    while True:
        lengths = [-(-(total + advance * (k + 1) // E1_OTHERS) // E1_OTHER_WEIGHT) for k in range(E1_OTHERS)]
        if sum(lengths) <= total:
            return lengths
        total = sum(lengths)


def round_trip():
    script = Script("e1_round_trip", "A paced tunnel whose round trip is longer than its frame time, shares of the others")
    return round_trip_case(script, E1_OTHER_LENGTH, E1_FRAMES)


def every_jump():
    script = Script("e1_every_jump", "Case E1 at 125-byte frames, every departure of the others after a jump")
    return round_trip_case(script, E1_EVERY_JUMP_LENGTH, E1_EVERY_JUMP_FRAMES)


def round_trip_case(script, other_length, paced_frames):
    script.watchdog(120000)
    script.latency(E1_LATENCY, E1_LATENCY)
    script.case()
    paced_tunnel = tunnel_of(0, 700)
    first = tunnel_of(0, 710)
    others = [first + k for k in range(E1_OTHERS)]
    if 1 / E1_WEIGHT + E1_OTHERS / E1_OTHER_WEIGHT != 1:
        raise ValueError("the rates of case E1 must add up to line rate")

    # The others' first frames, granted together on counted credit, leave
    # their stored F spread ahead of V. The backlog that follows activates
    # each at its stored F, with no tunnel eligible ahead of time.
    script.set_weight(paced_tunnel, E1_WEIGHT)
    script.set_weight_range(first, 1, E1_OTHERS, E1_OTHER_WEIGHT)
    lengths = first_lengths(other_length)
    for tunnel, length in zip(others, lengths):
        script.frames(tunnel, 1, length)
    script.settle(hold=40)
    script.credit_add(sum(lengths))
    script.settle(hold=40)
    vtime = script.shaper.vtime
    for tunnel in others:
        script.frames(tunnel, E1_OTHER_FRAMES, other_length)
        if not m.precedes(vtime, script.shaper.tunnels[tunnel].start):
            raise ValueError("tunnel %#x is eligible before the window" % tunnel)

    # A joins at V, and the egress runs at line rate
    script.frames(paced_tunnel, paced_frames, E1_LENGTH)
    script.settle(hold=40)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    script.op(OP_RATE_START)

    # A can depart once a round trip, which is at most the queue manager's
    # latency and the design's own path, and loses at most two buckets
    round_trip_cycles = E1_LATENCY + DESIGN_ROUND_TRIP
    round_trip_bytes = math.ceil(round_trip_cycles * PERIOD_NS / BYTE_TIME_NS)
    buckets = 2 * BUCKET_BYTES * BYTE_TIME_NS / PERIOD_NS
    expect_rate(script, paced_tunnel, round_trip_bytes, 2 + math.ceil(buckets / round_trip_cycles))
    for tunnel in others:
        expect_rate(script, tunnel, E1_OTHER_WEIGHT * other_length)
    script.drain()
    for tunnel in others + [paced_tunnel]:
        script.expect_count(tunnel)
    return script


# ============================================================================
# Departures held at the port beyond the expiry
# ============================================================================

# Review case E2: the queue manager holds dep_ready low with six departures
# granted and waiting. The interface sets no bound on the hold. A departure
# that the queue manager has not taken is neither released nor aged, so its
# F must hold V back for the whole hold, below a tunnel that waits for
# shaping far ahead. In an idle bank the present design expires a departure
# at its fifteenth scrub visit, at most 15 x 1,024 cycles after the grant,
# and V and the counters are read after that. EXPIRY_VISITS is a constant of
# the design's package, not a parameter, so the hold is not shortened.
E2_TUNNELS = 6
E2_WEIGHT = 32
E2_LENGTH = 125
E2_HOLD = 17000
E2_SHAPED_LEAD = 50000


def departure_hold():
    script = Script("e2_dep_hold", "Departures held at the port past the expiry, V held at their F and nothing expired")
    script.watchdog(80000)
    script.latency(4, 24)
    script.case()
    shaped = tunnel_of(3, 720)
    held = [tunnel_of(k % m.BANKS, 730 + k // m.BANKS) for k in range(E2_TUNNELS)]

    # The shaped tunnel's stored F lies E2_SHAPED_LEAD ahead of V. It is
    # activated only once the others wait eligible, or V would jump to it.
    script.set_weight(shaped, E2_SHAPED_LEAD)
    for tunnel in held:
        script.set_weight(tunnel, E2_WEIGHT)
    script.frames(shaped, 1, 1)
    script.credit_for_backlog()
    script.settle(hold=40)
    for tunnel in held:
        script.frames(tunnel, 2, E2_LENGTH)
    script.settle(hold=40)
    script.set_weight(shaped, E2_WEIGHT)
    script.frames(shaped, 1, E2_LENGTH)
    script.settle(hold=40)
    if script.shaper.eligible(shaped):
        raise ValueError("the shaped tunnel is eligible")

    # credit for one frame of each, granted while dep_ready is low
    script.dep_ready(2)
    for tunnel in held:
        script.qm.hold(tunnel)
    script.credit_add(E2_TUNNELS * E2_LENGTH)
    if script.qm.settle(limit=E2_TUNNELS) != E2_TUNNELS or script.shaper.decide() is not None:
        raise ValueError("the model does not grant exactly one frame of each")
    script.wait(E2_HOLD)
    script.read(m.REG_VTIME_LO)
    for bank in range(m.BANKS):
        script.read(m.REG_REQUEUE_TIMEOUT + bank)

    # Every requeue is filed and none has expired. Each departure is released
    # soon after its transfer, because V already stands at its F, and V may
    # then move on toward the shaped tunnel before the requeue is filed, so
    # the start tags are not compared.
    script.dep_ready(0)
    for tunnel in held:
        script.qm.release(tunnel)
    script.settle(hold=60)
    for tunnel in held:
        script.read_state(tunnel)
    for bank in range(m.BANKS):
        script.read(m.REG_REQUEUE_TIMEOUT + bank)
    script.credit_for_backlog()
    script.drain()
    for tunnel in held + [shaped]:
        script.expect_count(tunnel)

    full_queue_jumps(script)
    return script


# Review case P4: with dep_ready low, shaping tunnels whose start tags lie
# 250 byte times apart are each reached by a jump and granted in the same
# decision until the departure queue is full. The next jump must then grant
# nothing. Each F lies 4,000 past its S, beyond the start tags still
# waiting, so the held departures do not bound these jumps. A blocker waits
# eligible without credit while the start tags are stored, so that V stays
# put, and is granted first once the credit comes.
P4_TUNNELS = 16
P4_HOLD = 3000


def full_queue_jumps(script):
    script.case()
    blocker = tunnel_of(0, 760)
    tunnels = [tunnel_of(k % m.BANKS, 770 + k // m.BANKS) for k in range(P4_TUNNELS)]
    script.set_weight(blocker, 1000)
    for k, tunnel in enumerate(tunnels):
        script.set_weight(tunnel, PACED_LEAD + PACED_SPACING * k)
    script.frames(blocker, 1, 100)
    script.settle(hold=40)
    for tunnel in tunnels:
        script.frames(tunnel, 1, 1)
    script.credit_add(P4_TUNNELS - script.shaper.credit)
    script.settle(hold=40)
    for tunnel in tunnels:
        script.set_weight(tunnel, PACED_WEIGHT)
        script.frames(tunnel, 2, PACED_LENGTH)
    script.settle(hold=40)
    for tunnel in tunnels:
        if script.shaper.eligible(tunnel):
            raise ValueError("tunnel %#x is eligible before the hold" % tunnel)

    script.dep_ready(2)
    for tunnel in tunnels + [blocker]:
        script.qm.hold(tunnel)
    script.credit_for_backlog()
    script.qm.settle(limit=P4_TUNNELS + 1)
    script.wait(P4_HOLD)
    script.read_value(m.REG_STATUS, 1, 0x3)
    for bank in range(m.BANKS):
        script.read(m.REG_REQUEUE_TIMEOUT + bank)

    script.dep_ready(0)
    for tunnel in tunnels + [blocker]:
        script.qm.release(tunnel)
    script.drain()
    for tunnel in tunnels + [blocker]:
        script.expect_count(tunnel)
    script.read(m.REG_DEPARTURES)


# ============================================================================
# Requeues that meet the expiry
# ============================================================================

# Review case E6. A departure expires at the earliest 14 x 1,024 cycles
# after its grant (Lenzburg-SHP Shaper Specification, section 2.7), and in
# an idle bank within 15 x 1,024 cycles of its release, which here comes
# about 125 to 160 cycles after its transfer. The first part returns eight
# requeues of bank 0 behind a stream of stray requeues to that bank, so
# that they wait in its intake, and they all reach the port before the
# earliest expiry. The second part returns a requeue of bank 1 after its
# departure has expired, while V stands at the F of another departure of
# that bank, so that its second rq_done meets no entry of the outstanding
# table.
E6_TARGETS = 8
E6_WEIGHT = 32
E6_LENGTH = 125
E6_EARLIEST_EXPIRY = 14 * 1024
E6_IDLE_EXPIRY = 15 * 1024
E6_STRAYS_EACH = 4

# The holder's F lies 125 x 65,536 byte times ahead, so its departure is
# held for RELEASE_SPAN (3,146 cycles) after its transfer, well past the
# read of V, and the shaped tunnel's start tag lies 64 x 1,000,000 beyond.
# V jumps to the holder's F only once the shaped tunnel waits, because a
# held F bounds a jump but does not start one.
E6_HOLDER_WEIGHT = 65536
E6_SHAPED_WEIGHT = 1000000
E6_SHAPED_LENGTH = 64


def intake_expiry():
    script = Script("e6_intake_expiry", "Requeues in the intake as the expiry comes, and a late requeue's second rq_done")
    script.watchdog(60000)
    script.latency(4, 4)
    script.case()
    targets = [tunnel_of(0, 740 + k) for k in range(E6_TARGETS)]
    strays = [tunnel_of(0, 760 + k) for k in range(E6_TARGETS * E6_STRAYS_EACH)]
    late = tunnel_of(1, 740)
    holder = tunnel_of(1, 741)
    shaped = tunnel_of(2, 740)

    # one departure of each target and of the late tunnel, requeues held
    for tunnel in targets + [late]:
        script.set_weight(tunnel, E6_WEIGHT)
    for tunnel in targets:
        script.frames(tunnel, 2, E6_LENGTH)
    script.frames(late, 1, E6_LENGTH)
    for tunnel in targets + [late]:
        script.hold(tunnel)
    settle_holding(script, 0)
    script.credit_add((E6_TARGETS + 1) * E6_LENGTH)
    settle_holding(script, E6_TARGETS + 1)

    # The settle ends at most about 200 cycles after the first grant, so the
    # targets' requeues all reach the port before the earliest expiry
    script.wait(E6_EARLIEST_EXPIRY - 600)
    for number, tunnel in enumerate(targets):
        for stray in strays[number * E6_STRAYS_EACH:(number + 1) * E6_STRAYS_EACH]:
            script.requeue_raw(m.event_word(stray, E6_LENGTH))
        script.release(tunnel)
    settle_holding(script, 0)
    for tunnel in targets:
        script.read_state(tunnel)
        script.read(m.tunnel_address(tunnel, m.FIELD_START_LO))
        script.read(m.tunnel_address(tunnel, m.FIELD_FINISH_LO))
    script.read(m.REG_REQUEUE_TIMEOUT)
    script.read(m.REG_DROP_RQ_IDLE)
    script.credit_for_backlog()
    settle_holding(script, E6_TARGETS)

    # the late tunnel's departure has expired in its idle bank
    script.case()
    script.wait(E6_IDLE_EXPIRY + 1600 - E6_EARLIEST_EXPIRY)
    script.shaper.expire_outstanding([late])
    script.read(m.REG_REQUEUE_TIMEOUT + 1)

    # the holder's departure bounds V, and the shaped tunnel waits beyond it
    script.set_weight(holder, E6_HOLDER_WEIGHT)
    script.hold(holder)
    script.frames(holder, 1, E6_LENGTH)
    script.credit_for_backlog()
    settle_holding(script, 1)
    script.set_weight(shaped, E6_SHAPED_WEIGHT)
    script.frames(shaped, 1, E6_SHAPED_LENGTH)
    script.credit_for_backlog()
    settle_holding(script, 1)

    # The bench's queue manager drains the shaped tunnel during the settle's
    # hold, but the model's settle stops at the grant, so the drain is
    # returned here. Its next frame then starts at the stored F.
    script.qm.release(shaped)
    script.set_weight(shaped, E6_WEIGHT)
    script.frames(shaped, 1, E6_LENGTH)
    settle_holding(script, 0)
    if script.shaper.eligible(shaped):
        raise ValueError("the shaped tunnel is eligible")
    vtime = script.shaper.vtime
    if vtime != script.shaper.tunnels[holder].finish:
        raise ValueError("V does not stand at the holder's F")

    # The late requeue drains its tunnel and pulses rq_done once more. The
    # holder's entry must stay, so V must not jump to the shaped tunnel.
    script.release(late)
    settle_holding(script, 0, hold=300)
    if script.shaper.vtime != vtime:
        raise ValueError("V moved in the model")
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_REQUEUE_TIMEOUT + 1)
    script.read(m.REG_DROP_RQ_IDLE + 1)
    script.read_state(late)

    # the holder's own requeue lets V reach the shaped tunnel
    script.release(holder)
    script.credit_for_backlog()
    script.drain()
    for tunnel in targets + [late, holder, shaped]:
        script.expect_count(tunnel)
    script.read_counters()
    return script


# ============================================================================
# A lost requeue among shaped tunnels
# ============================================================================

# Review case R2: V at 1,000,000, tunnel T departs with F = V + 4,000 and its
# requeue arrives with a foreign base, while fifteen backlogged tunnels wait
# with S from F + 250 in steps of 250
LOST_VTIME = 1000000
LOST_FRAMES = 2
LOST_FOREIGN_BASE = 5

# T is released about 125 to 160 cycles after its transfer, and V then moves
# on at line rate at most until T expires. The last of the thirty frames
# starts 972,500 byte times past T's F, about 23,400 cycles at line rate.
# The expiry must be counted between 14,336 and 248,958 cycles after T's
# transfer (Lenzburg-SHP Shaper Interface, section 3.3), and only once.
LOST_TIMEOUT = 40000
LOST_EARLIEST_EXPIRY = 14336
LOST_LATEST_EXPIRY = 248958
REG_REQUEUE_TIMEOUT = 0x001C


def lost_setup(script, read_tags=False):
    """V at LOST_VTIME, T granted there with F = V + 4,000 and its requeue
    held, and the fifteen others' one-byte frames granted just after it, so
    that their stored F lie 250 k past T's F. Returns (lost, anchor, others),
    with the anchor's requeue still held. With read_tags the finish tags are
    read back while they wait for the credit, before any of them departs."""
    jumper = tunnel_of(0, 910)
    anchor = tunnel_of(2, 910)
    lost = tunnel_of(1, 910)
    others = [tunnel_of(k % m.BANKS, 920 + k // m.BANKS) for k in range(1, 16)]
    weights = [PACED_WEIGHT * PACED_LENGTH + PACED_SPACING * k for k in range(1, 16)]

    # two frames of the jumper carry V to 64 short of LOST_VTIME, and the
    # anchor's frame to LOST_VTIME, with the anchor's requeue held
    script.set_weight(jumper, (LOST_VTIME - 128) // 64)
    script.set_weight(anchor, 1)
    script.set_weight(lost, PACED_WEIGHT)
    for tunnel, weight in zip(others, weights):
        script.set_weight(tunnel, weight)
    script.frames(jumper, 2, 64)
    script.credit_for_backlog()
    script.settle(hold=40)
    script.hold(anchor)
    script.frames(anchor, 1, 64)
    script.credit_for_backlog()
    script.settle(hold=40)
    if script.shaper.vtime != LOST_VTIME:
        raise ValueError("V is %d, not %d" % (script.shaper.vtime, LOST_VTIME))

    # T and one-byte frames that store F = V + 4,000 + 250 k, all granted
    # at V = LOST_VTIME, T first; T's requeue is held
    script.hold(lost)
    script.frames(lost, LOST_FRAMES, PACED_LENGTH)
    for tunnel in others:
        script.frames(tunnel, 1, 1)
    script.settle(hold=40)
    if read_tags:
        for tunnel in (lost, others[0], others[-1]):
            script.read(m.tunnel_address(tunnel, m.FIELD_FINISH_LO))
    script.credit_add(PACED_LENGTH + len(others))
    script.settle(hold=40)
    finish = script.shaper.tunnels[lost].finish
    if finish != LOST_VTIME + PACED_WEIGHT * PACED_LENGTH:
        raise ValueError("T departs with F = %d" % finish)
    return lost, anchor, others


def check_lost_starts(script, lost, others, read_tags=True):
    finish = script.shaper.tunnels[lost].finish
    for number, tunnel in enumerate(others):
        if script.shaper.tunnels[tunnel].start != finish + PACED_SPACING * (number + 1):
            raise ValueError("tunnel %#x is not filed at its start tag" % tunnel)
    if not read_tags:
        return
    script.read(m.tunnel_address(lost, m.FIELD_FINISH_LO))
    script.read(m.tunnel_address(others[0], m.FIELD_START_LO))
    script.read(m.tunnel_address(others[-1], m.FIELD_START_LO))


def lost_requeue():
    script = Script("r2_lost_requeue", "A requeue lost with a foreign base among shaped tunnels")
    script.watchdog(LOST_LATEST_EXPIRY + 2 * LOST_TIMEOUT)
    script.latency(4, 24)
    script.case()
    lost, anchor, others = lost_setup(script)

    # the fifteen backlogged, waiting with S = F + 250 k
    for tunnel in others:
        script.frames(tunnel, LOST_FRAMES, PACED_LENGTH)
    script.settle(hold=40)
    check_lost_starts(script, lost, others)

    # T's requeue arrives with a foreign base, then the anchor's
    before = len(script.qm.order)
    script.requeue_raw(m.event_word((LOST_FOREIGN_BASE << 12) | lost, PACED_LENGTH))
    script.op(OP_CREDIT, CREDIT_ADD, len(others) * LOST_FRAMES * PACED_LENGTH + 2 * PACED_LENGTH)
    script.op(OP_HOLD_REQUEUE, anchor, 0)
    script.op(OP_WAIT_DEPARTED, before + len(others) * LOST_FRAMES, 0, LOST_TIMEOUT)
    script.read_value(m.REG_DROP_FOREIGN, 1)

    # The release, not the expiry, lets the others go, so the expiry can
    # come before or after their last departure.
    script.op(OP_MARK_DEPARTURE, lost)
    script.op(OP_EXPECT_REG_CHANGE, (LOST_EARLIEST_EXPIRY << 16) | (REG_REQUEUE_TIMEOUT + (lost & 3)), 1,
              LOST_LATEST_EXPIRY)

    # T's own requeue, long after V has passed its F
    script.op(OP_HOLD_REQUEUE, lost, 0)
    script.op(OP_DRAIN, LOST_TIMEOUT)
    for tunnel in others:
        script.op(OP_EXPECT_COUNT, tunnel, 1 + LOST_FRAMES)
    script.op(OP_EXPECT_COUNT, lost, LOST_FRAMES)
    script.op(OP_EXPECT_COUNT, anchor, 1)
    script.read_value(REG_REQUEUE_TIMEOUT + (lost & 3), 1)
    return script


# ============================================================================
# Line rate while a lost requeue's departure is released
# ============================================================================

# The case of r2_lost_requeue with the credit for the fifteen given before
# they are filed, so that they depart as soon as V reaches them. T
# (D = RELEASE_HOLD) is released at most 146 cycles after its transfer at
# the port, its F leaves the published held F by the end of the next pass
# (16 cycles), and the first start tag lies 6 cycles of line rate beyond
# it. With the fast grant's 3 cycles and about 10 from the decision to the
# port the first of the fifteen departs by 181 cycles, and the run allows
# PACE_RESUME. Credit of the line track can only bring it sooner. From then
# on, until T expires at least 14,336 cycles after its transfer, V
# advances by no more than line rate, PACE_CREDIT and one frame. V is read
# back to back over most of that time. The value is sampled somewhere
# inside its read, so each pair of reads is held to line rate from the
# start of the earlier one to the end of the later. V must also keep up
# with line rate. Every stop of the search is shorter than PACE_CREDIT,
# and the stops around the grants of the fifteen and their filings take
# far less than a quarter of the time, so the line track never reaches
# PACE_CREDIT ahead of V. V lies less than PACE_CREDIT behind the line
# track and at most one frame ahead of it, so each pair of reads must have
# advanced by line rate from the end of the earlier one to the start of
# the later, less PACE_FLOOR.
PACE_RESUME = 250
PACE_FIRST_READ = 250
PACE_LAST_READ = 12000
PACE_CREDIT = 4000
PACE_ALLOWANCE = PACE_CREDIT + PACED_LENGTH
PACE_FLOOR = PACE_CREDIT + PACED_LENGTH


def pace_cap():
    script = Script("r2_pace_cap", "V at line rate while a lost requeue's departure is released")
    script.watchdog(LOST_LATEST_EXPIRY + 2 * LOST_TIMEOUT)
    script.latency(4, 24)
    script.case()
    lost, anchor, others = lost_setup(script, read_tags=True)
    script.release(anchor)

    # credit first, then the fifteen, each two frames; T's requeue is lost
    before = len(script.qm.order)
    script.op(OP_CREDIT, CREDIT_ADD, len(others) * LOST_FRAMES * PACED_LENGTH + 2 * PACED_LENGTH)
    for tunnel in others:
        script.frames(tunnel, LOST_FRAMES, PACED_LENGTH)
    script.requeue_raw(m.event_word((LOST_FOREIGN_BASE << 12) | lost, PACED_LENGTH))
    script.op(OP_MARK_DEPARTURE, lost)
    script.op(OP_EXPECT_DEPARTED_BY, before + 1, PACE_RESUME)
    script.op(OP_EXPECT_VTIME_PACE, PACE_FIRST_READ, PACE_LAST_READ, (PACE_FLOOR << 16) | PACE_ALLOWANCE)
    check_lost_starts(script, lost, others, read_tags=False)
    script.op(OP_WAIT_DEPARTED, before + len(others) * LOST_FRAMES, 0, LOST_TIMEOUT)
    script.read_value(m.REG_DROP_FOREIGN, 1)

    # T's own requeue, long after V has passed its F
    script.shaper.add_credit(len(others) * LOST_FRAMES * PACED_LENGTH + 2 * PACED_LENGTH)
    script.qm.settle()
    script.op(OP_HOLD_REQUEUE, lost, 0)
    script.op(OP_DRAIN, LOST_TIMEOUT)
    for tunnel in others:
        script.op(OP_EXPECT_COUNT, tunnel, 1 + LOST_FRAMES)
    script.op(OP_EXPECT_COUNT, lost, LOST_FRAMES)
    script.op(OP_EXPECT_COUNT, anchor, 1)
    return script


# ============================================================================
# A held F hidden behind a released departure's pace bound
# ============================================================================

# Review fault V2. T (W = 32, L = 125) departs with its requeue held and
# is released 113 to 144 cycles after its transfer. B (W = 10,000,
# L = 1,000) departs once and drains, and its stored F lies 10^7 byte times
# ahead. Eight eligible 8,000-byte frames then carry V 64,000 past T's F,
# so T's pace bound trails V for the 1,537 cycles that line rate needs to
# make that good. The line track is charged with the same burst, less the
# credit of at most PACE_CREDIT that it holds when the burst begins, so
# the pace limit trails V for 1,441 to 1,537 cycles. A (W = 2,
# L = 250) joins 100 cycles after the burst. Nothing waits for shaping
# then, so V stands, and A is granted at S = V with its F 250 ahead of the
# V after the grant.
#
# The queue manager leaves A's first departure at the port, and B is
# activated behind it at its stored F, which gives V a jump target. The
# selector has not learnt of A's transfer, so A's pace has not begun, and
# A is neither passed nor released. Its held F must bound every jump and
# fast grant, and V must read at or behind it for the whole hold, which
# outlasts the trailing pace bound by about 1,000 cycles. Once a departure
# has been transferred, V may pass its F as soon as line rate since the
# transfer has carried V there, 6 cycles for A, which register reads
# cannot resolve, so the check is made at the port.
#
# A is then owed one frame every round trip, as in e1_round_trip. B's next
# start tag lies beyond what line rate, PACE_CREDIT and a frame of B reach
# in the time of A's 300 frames, so B departs only once in that time.
HIDDEN_FAST_FRAMES = 300
HIDDEN_FAST_LENGTH = 250
HIDDEN_SLOW_WEIGHT = 10000
HIDDEN_SLOW_FRAMES = 2
HIDDEN_SLOW_LENGTH = 1000
HIDDEN_PUSHERS = 8
HIDDEN_PUSH_LENGTH = 8000
HIDDEN_JOIN = 100
HIDDEN_FREE_SAMPLES = 2
HIDDEN_SAMPLES = 24
HIDDEN_SAMPLE_CYCLES = 114
HIDDEN_SAMPLE_GAP = 10
HIDDEN_LATENCY = 48
HIDDEN_TIMEOUT = 50000


def hidden_held():
    script = Script("v2_hidden_held", "A held F of a DR-01 tunnel while a released departure's pace bound trails V")
    script.watchdog(200000)
    script.latency(HIDDEN_LATENCY - 4, HIDDEN_LATENCY)
    script.case()
    fast = tunnel_of(0, 930)
    slow = tunnel_of(2, 930)
    lost = tunnel_of(1, 930)
    pushers = [tunnel_of(k % m.BANKS, 940 + k // m.BANKS) for k in range(HIDDEN_PUSHERS)]
    script.set_weight(fast, 2)
    script.set_weight(slow, HIDDEN_SLOW_WEIGHT)
    script.set_weight(lost, PACED_WEIGHT)
    for tunnel in pushers:
        script.set_weight(tunnel, 1)
    first = script.shaper.departures
    script.credit_unlimited()

    # T's requeue stays away until the end, B drains with its F far ahead
    script.hold(lost)
    script.frames(lost, 2, PACED_LENGTH)
    script.wait(40)
    script.frames(slow, 1, HIDDEN_SLOW_LENGTH)
    script.wait(200)
    for tunnel in pushers:
        script.frames(tunnel, 1, HIDDEN_PUSH_LENGTH)
    burst_cycles = HIDDEN_PUSHERS * HIDDEN_PUSH_LENGTH * BYTE_TIME_NS / PERIOD_NS
    if HIDDEN_JOIN + HIDDEN_SAMPLES * HIDDEN_SAMPLE_CYCLES < burst_cycles + 1000:
        raise ValueError("the hold ends before the held F alone bounds V")
    script.wait(HIDDEN_JOIN)

    # A's first departure held at the port, B behind it
    script.op(OP_PORT_HOLD, fast, 1)
    script.frames(fast, HIDDEN_FAST_FRAMES, HIDDEN_FAST_LENGTH)
    script.op(OP_EXPECT_BEHIND_HELD, fast, HIDDEN_FREE_SAMPLES, HIDDEN_SAMPLE_GAP)
    script.frames(slow, HIDDEN_SLOW_FRAMES, HIDDEN_SLOW_LENGTH)
    script.op(OP_EXPECT_BEHIND_HELD, fast, HIDDEN_SAMPLES, HIDDEN_SAMPLE_GAP)
    script.op(OP_PORT_HOLD, fast, 0)

    # A at one frame a round trip
    script.op(OP_RATE_START)
    round_trip_cycles = HIDDEN_LATENCY + DESIGN_ROUND_TRIP
    round_trip_bytes = math.ceil(round_trip_cycles * PERIOD_NS / BYTE_TIME_NS)
    buckets = 2 * BUCKET_BYTES * BYTE_TIME_NS / PERIOD_NS
    expect_rate(script, fast, round_trip_bytes, 2 + math.ceil(buckets / round_trip_cycles))

    # B's one departure in the time of A's 300
    # The hold and the rate window are each far shorter than the wait for
    # A's 300 frames, so twice its timeout covers the run from B's first
    # departure on.
    slow_ahead = (HIDDEN_SLOW_WEIGHT * HIDDEN_SLOW_LENGTH - HIDDEN_PUSHERS * HIDDEN_PUSH_LENGTH - PACE_CREDIT -
                  HIDDEN_SLOW_LENGTH)
    if 2 * HIDDEN_TIMEOUT > slow_ahead * BYTE_TIME_NS / PERIOD_NS:
        raise ValueError("line rate can carry V to B's next start tag within the run")
    script.op(OP_WAIT_DEPARTED, first + 2 + HIDDEN_PUSHERS + HIDDEN_FAST_FRAMES, 0, HIDDEN_TIMEOUT)
    script.op(OP_EXPECT_COUNT, slow, 1)
    script.release(lost)
    script.drain()
    for tunnel in [fast, slow, lost] + pushers:
        script.expect_count(tunnel)
    return script


# ============================================================================
# A held F that V passes through the grants of other tunnels
# ============================================================================

# Review fault V3. Sixteen paced tunnels, one frame each, wait with start
# tags 250 byte times apart, four a bank, so that every departure needs a
# jump. A, with W = 16 and its requeue held, starts 60 past the first of
# them, so its F lies 60 past the ninth start tag, inside that tunnel's
# frame: the ninth tunnel's grant carries V past A's F. From that grant on
# A's F bounds nothing, and the pace applies until A's requeue is filed.
# The next start tag lies at most 375 byte times beyond the V before that
# grant (neither the grant's jump nor its L is credited to the pace), 9
# cycles of line rate, and a fast grant follows the change that allows it
# by 3 cycles. Each later start tag is 250 further, 6 cycles. The gaps
# between the seven departures after the grant are therefore held to 12
# cycles. The line track never trails V while the pace does not apply, so
# its credit can only shorten them. Each round puts A in another bank.
PASSED_TUNNELS = 16
PASSED_HELD_OFFSET = 60
PASSED_HELD_WEIGHT = 16
PASSED_CHECKED = 7
PASSED_GAP_LIMIT = 12
PASSED_TIMEOUT = 2000


def passed_held():
    script = Script("v3_passed_held", "A held F passed through other tunnels' grants stops bounding jumps at once")
    script.watchdog(200000)
    script.latency(4, 24)
    for number in range(m.BANKS):
        script.case()
        anchor = tunnel_of((number + 1) % m.BANKS, 600 + number)
        held = tunnel_of(number, 610 + number)
        tunnels = [(tunnel_of(k % m.BANKS, 620 + 8 * number + k // m.BANKS), PACED_WEIGHT, PACED_LENGTH,
                    PACED_SPACING * k, 1) for k in range(PASSED_TUNNELS)]
        tunnels.insert(1, (held, PASSED_HELD_WEIGHT, PACED_LENGTH, PASSED_HELD_OFFSET, 1))
        base = paced_start(script, anchor, tunnels)
        finish = base + PASSED_HELD_OFFSET + PACED_LENGTH * PASSED_HELD_WEIGHT
        passer = [t for t, _, _, offset, _ in tunnels if offset < finish - base < offset + PACED_LENGTH]
        if len(passer) != 1 or passer[0] == held:
            raise ValueError("no single tunnel's frame covers A's F")

        # filed without credit, V at the first start tag; A's requeue held
        script.hold(held)
        for tunnel, _, length, _, frames in tunnels:
            script.frames(tunnel, frames, length)
        script.settle(hold=60)
        script.credit_for_backlog()
        script.op(OP_EXPECT_GAPS_AFTER, passer[0], PASSED_CHECKED, (PASSED_TIMEOUT << 16) | PASSED_GAP_LIMIT)
        settle_holding(script, len(tunnels), hold=40)
        script.release(held)
        script.drain()
        for tunnel, _, _, _, _ in tunnels:
            script.expect_count(tunnel)
    return script


# ============================================================================
# A weight write whose reload is displaced
# ============================================================================

# Review case R3: candidate C links to X (W = 4,096), W = 100 is written to
# X while C is granted and the reload picks X, and a requeue of Z files into
# an earlier bucket and is loaded instead of X. The credit for the grant and
# the release of Z's requeue come at the clk cycles below, counted from the
# falling edge of reg_clk before the one at which reg_req rises. On the RTL
# of commit 9e79059 six of the sixteen pairs meet the case.
RACE_WEIGHT = 100
RACE_CANDIDATE_WEIGHT = 8
RACE_CANDIDATE_LENGTH = 1024
RACE_LENGTH = 2
RACE_DELAYS = [(credit, release) for credit in range(16, 20) for release in range(6, 10)]


def weight_race(script, number, credit_delay, release_delay):
    bank = number % m.BANKS
    index = 500 + 4 * (number // m.BANKS)
    requeued, candidate, target, other = (tunnel_of(bank, index + k) for k in range(4))
    script.set_weight(requeued, 1)
    script.set_weight(candidate, RACE_CANDIDATE_WEIGHT)
    script.hold(requeued)
    script.frames(requeued, 2, 64)
    script.credit_add(64 - script.shaper.credit)
    script.settle(hold=30)

    # C becomes the candidate before X is filed behind it, in the same bucket
    script.frames(candidate, 1, RACE_CANDIDATE_LENGTH)
    script.settle(hold=20)
    script.frames(target, 2, RACE_LENGTH)
    script.settle(hold=30)

    credit = 1 - script.shaper.credit
    script.op(OP_WEIGHT_RACE, (requeued << 16) | target, RACE_WEIGHT, (credit_delay << 24) | (release_delay << 16) | credit)
    script.shaper.reg_write(m.tunnel_address(target, m.FIELD_WEIGHT), RACE_WEIGHT)
    script.shaper.add_credit(credit)
    script.qm.release(requeued)
    script.read_value(m.tunnel_address(target, m.FIELD_WEIGHT), RACE_WEIGHT)
    script.set_weight(other, 200)
    script.read_value(m.tunnel_address(target, m.FIELD_WEIGHT), RACE_WEIGHT)
    script.credit_for_backlog()
    script.drain()
    script.op(OP_EXPECT_SPAN, target, RACE_LENGTH * RACE_WEIGHT)


def weight_races():
    script = Script("r3_weight_write", "A weight write acknowledged while the reload of its tunnel is displaced")
    script.watchdog(100000)
    script.latency(4, 4)
    for number, (credit_delay, release_delay) in enumerate(RACE_DELAYS):
        script.case()
        weight_race(script, number, credit_delay, release_delay)
    return script


# ============================================================================
# DR-01 with a round trip between A's frame time and its release
# ============================================================================

# A (W = 2, L = 1,000) is owed a frame every 48 cycles, and its requeue
# comes back after 40 to 44 cycles in the queue manager and about 30 in
# the design, which is longer than that and shorter than the earliest
# release (113 cycles after the transfer). Once line rate since A's
# transfer has passed its F, the departure bounds nothing and the pace
# applies, so V stands at A's F for at most about 24 cycles of each frame.
# B (W = 1,000, L = 1,000) must then get its 1/W of line rate over the rate
# window of 16 of its frame times, with the tolerance of r1_paced, and A
# one frame a round trip (the queue manager's latency and the design's
# own path) over the same window. A is backlogged for all of it.
#
# A's requeue is filed at S = F while V moves on at line rate, so A's tags
# fall behind V on every frame. A held departure whose F trails V by more
# than RELEASE_LAG at a visit is released, and its requeue is then filed at
# the later of V and F. A's S, read after V, must therefore trail V by no
# more than RELEASE_LAG, one unit by which the compare may be late, A's
# L x W from the F compared to the S read, and V's advance while that lag
# goes unchecked. That time is one pass of visits and a release on its way
# to the bank (36 cycles) and A's round trip (LONG_TRIP_LATENCY[1] + 64),
# over which the pace and the credit hold V to line rate, PACE_CREDIT and
# a frame each of A and B. The line track runs ahead of V in the stops of
# the search around A's grants and takes the part of each stand after its
# pass point, so it can lead V by up to PACE_CREDIT.
LONG_TRIP_LATENCY = (40, 44)
LONG_TRIP_FAST_WEIGHT = 2
LONG_TRIP_SLOW_WEIGHT = 1000
LONG_TRIP_LENGTH = 1000
LONG_TRIP_FAST_FRAMES = 6600
LONG_TRIP_SLOW_FRAMES = 20
RELEASE_LAG = 1 << 17
PACE_UNIT = 1024
LAG_UNCHECKED_CYCLES = 36 + LONG_TRIP_LATENCY[1] + DESIGN_ROUND_TRIP
LAG_SAMPLE_GAP = 400


def long_trip():
    script = Script("dr01_long_trip", "DR-01 with a round trip between A's frame time and its release, B against 1/W")
    script.watchdog(700000)
    script.latency(*LONG_TRIP_LATENCY)
    script.case()
    fast = tunnel_of(0, 950)
    slow = tunnel_of(2, 950)
    script.set_weight(fast, LONG_TRIP_FAST_WEIGHT)
    script.set_weight(slow, LONG_TRIP_SLOW_WEIGHT)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True

    # A first, B once A runs, and the window from B's activation
    script.frames(fast, LONG_TRIP_FAST_FRAMES, LONG_TRIP_LENGTH)
    script.wait(100)
    script.frames(slow, LONG_TRIP_SLOW_FRAMES, LONG_TRIP_LENGTH)
    script.op(OP_RATE_START)
    slow_advance = LONG_TRIP_SLOW_WEIGHT * LONG_TRIP_LENGTH
    window_cycles = RATE_WINDOW_FRAMES * slow_advance * BYTE_TIME_NS / PERIOD_NS
    round_trip_cycles = script.latency_max + DESIGN_ROUND_TRIP
    round_trip_bytes = math.ceil(round_trip_cycles * PERIOD_NS / BYTE_TIME_NS)
    fast_frames = int(window_cycles // round_trip_cycles)
    buckets = 2 * BUCKET_BYTES * BYTE_TIME_NS / PERIOD_NS
    fast_tolerance = 2 + math.ceil(buckets / round_trip_cycles)
    if fast_frames >= 0x10000 or fast_frames * round_trip_cycles > window_cycles:
        raise ValueError("A's window does not fit inside B's")
    if LONG_TRIP_FAST_FRAMES * (LONG_TRIP_LATENCY[0] + 20) < window_cycles + 100:
        raise ValueError("A may drain inside the window")
    line_advance = math.ceil(LAG_UNCHECKED_CYCLES * PERIOD_NS / BYTE_TIME_NS)
    lag_limit = (RELEASE_LAG + PACE_UNIT + LONG_TRIP_FAST_WEIGHT * LONG_TRIP_LENGTH + line_advance +
                 PACE_CREDIT + 2 * LONG_TRIP_LENGTH)
    script.op(OP_EXPECT_START_LAG, (LAG_SAMPLE_GAP << 16) | fast, lag_limit, math.ceil(window_cycles))
    script.op(OP_EXPECT_RATE, fast, round_trip_bytes, (fast_frames << 16) | fast_tolerance)
    expect_rate(script, slow, slow_advance)
    script.drain(timeout=300000)
    script.expect_count(fast)
    script.expect_count(slow)
    return script


# ============================================================================
# Fast grants of nearly 2^36 against the scrub limit
# ============================================================================

# K (W = 1,048,575, L = 65,535) is alone backlogged, and each of its frames
# moves its tags 2^36 - 2^20 - 2^16 + 1 on. Its requeue is filed at S = F
# beyond the shaping coarse span, V is carried there by jumps, and K is
# fast-granted once it is presented with its own S, as long as S is not
# later than the scrub limit. In an idle bank an epoch ends within two
# passes (2,048 cycles), before V has made those jumps, so the limit is
# met only while a bank's scrub is slow. Stray requeues to bank 1 in
# every free cycle hold its scrub to the guaranteed slot, and each epoch
# then lasts at least one such pass. V then stops at each limit until the
# epoch ends, and the next limit lies exactly 2^36 beyond. Once V stands
# at a limit, Q is activated at that V (S = V), and its frames carry its
# third S to 1,025 byte times past the next limit, inside that limit's
# coarse bucket, so Q is presented with that S while V stands there: V
# must stand at the limit and never pass it. Twelve idle tunnels of the
# other banks drained with their stored F 600 byte times ahead of V, so
# their first scrub visit leaves them idle. After K's ten frames V has
# moved on by more than 2^39, and each of them must then start at V.
SCRUB_RUNNER_FRAMES = 10
SCRUB_IDLE_WEIGHT = 16
SCRUB_IDLE_LENGTH = 200
SCRUB_IDLE_INDICES = (100, 350, 600, 850)
SCRUB_LATENCY = 30
SCRUB_SETTLE = 5000
SCRUB_LEAST_STANDS = 5
SCRUB_SPAN = 1 << 36
SCRUB_STAND_TIMEOUT = 80000
SCRUB_FLOOD_EVERY = 1
TRAP_WEIGHT = 528620
TRAP_LENGTH = 64999
TRAP_FRAMES = 3


def wrap_fast():
    script = Script("wrap_fast", "Fast grants of nearly 2^36 stopped at the scrub limit, idle tunnels started at V")
    script.watchdog(600000)
    script.latency(SCRUB_LATENCY, SCRUB_LATENCY)
    script.case()
    runner = tunnel_of(0, 990)
    trap = tunnel_of(2, 990)
    flooded = tunnel_of(1, 991)
    idle = [tunnel_of(bank, index) for bank in range(1, m.BANKS) for index in SCRUB_IDLE_INDICES]
    beyond = 2 * TRAP_LENGTH * TRAP_WEIGHT - SCRUB_SPAN - TRAP_LENGTH
    if not 0 < beyond < BUCKET_BYTES * 2:
        raise ValueError("Q's third start tag lies %d past the limit" % beyond)

    # the idle tunnels, filed together at V = 0 and granted together, and
    # Q once, so that its stored F also lies just ahead of V
    for tunnel in idle + [trap]:
        script.set_weight(tunnel, SCRUB_IDLE_WEIGHT)
        script.frames(tunnel, 1, SCRUB_IDLE_LENGTH)
    script.settle(hold=40)
    script.credit_add((len(idle) + 1) * SCRUB_IDLE_LENGTH)
    script.drain()
    for tunnel in idle + [trap]:
        if not m.precedes(script.shaper.vtime, script.shaper.tunnels[tunnel].finish):
            raise ValueError("tunnel %#x does not finish ahead of V" % tunnel)
    for tunnel in idle[:2]:
        script.read_state(tunnel)

    # V still for more than one epoch, then K under the flood
    script.set_weight(runner, m.WEIGHT_MAX)
    script.set_weight(trap, TRAP_WEIGHT)
    script.wait(SCRUB_SETTLE)
    script.op(OP_FLOOD, flooded, 1, SCRUB_FLOOD_EVERY)
    script.credit_add(SCRUB_RUNNER_FRAMES * m.LENGTH_MAX + TRAP_FRAMES * TRAP_LENGTH)
    script.frames(runner, SCRUB_RUNNER_FRAMES, m.LENGTH_MAX)

    # Q at the first stand, then the stand at the next limit
    script.op(OP_AT_STAND, 0, 0, SCRUB_STAND_TIMEOUT)
    script.frames(trap, TRAP_FRAMES, TRAP_LENGTH)
    advance = SCRUB_SPAN + TRAP_LENGTH
    script.op(OP_EXPECT_STAND_AT, advance & FULL, advance >> 32, SCRUB_STAND_TIMEOUT)
    script.op(OP_RECORD_VTIME)
    script.op(OP_EXPECT_SCRUB_STEPS, runner, SCRUB_RUNNER_FRAMES, (SCRUB_LEAST_STANDS << 16) | m.LENGTH_MAX)
    script.op(OP_FLOOD, flooded, 0)
    script.drain(timeout=200000)
    for tunnel in idle:
        if (script.shaper.vtime - script.shaper.tunnels[tunnel].finish) & m.TAG_MASK <= 1 << 39:
            raise ValueError("V has not moved 2^39 past the F of tunnel %#x" % tunnel)

    # every idle tunnel starts at V
    for tunnel in idle:
        script.op(OP_RECORD_VTIME)
        script.frames(tunnel, 1, SCRUB_IDLE_LENGTH)
        script.credit_add(SCRUB_IDLE_LENGTH)
        script.settle()
        script.op(OP_EXPECT_START_RECORDED, tunnel)
        script.drain()
    script.expect_count(runner)
    script.expect_count(trap)
    return script


# ============================================================================
# Requeues owed across a core reset
# ============================================================================

# Before the core reset X drains, so the queue manager owes it a requeue of
# length 0, and twelve other tunnels each have a departure outstanding with
# two frames left. A new frame of X arrives during the reset sweep. The
# queue manager returns every owed requeue before it activates any tunnel
# again, so each finds its tunnel idle-stale and is dropped as
# DROP_RQ_IDLE. Every tunnel with a backlog must then be served again, X
# included, and DROP_RQ_IDLE must read the number of owed requeues.
STALE_OTHERS = 12
STALE_FRAMES = 3
STALE_LENGTH = 300
STALE_NEW_FRAMES = 2
RESET_REQUEUES_FIRST = 0x8


def reset_stale_requeue():
    script = Script("reset_stale_requeue", "Requeues owed across a core reset returned before the tunnels are activated again")
    script.watchdog(100000)
    script.latency(4, 24)
    script.case()
    drained = tunnel_of(1, 960)
    others = [tunnel_of(k % m.BANKS, 961 + k // m.BANKS) for k in range(STALE_OTHERS)]
    script.op(OP_CREDIT, CREDIT_UNLIMITED)
    for tunnel in [drained] + others:
        script.op(OP_HOLD_REQUEUE, tunnel, 1)
    script.op(OP_FRAMES, drained, 1, STALE_LENGTH)
    for tunnel in others:
        script.op(OP_FRAMES, tunnel, STALE_FRAMES, STALE_LENGTH)
    script.op(OP_SETTLE, 1 + STALE_OTHERS, 200, 30000)

    # the reset, then the new frame of X during the sweep
    script.op(OP_CORE_RESET, 8, RESET_STRAYS | RESET_CREDIT_RETURNED | RESET_REQUEUES_FIRST)
    for tunnel in [drained] + others:
        script.op(OP_HOLD_REQUEUE, tunnel, 0)
    script.op(OP_FRAMES, drained, STALE_NEW_FRAMES, STALE_LENGTH)
    script.op(OP_DRAIN, 60000)
    script.op(OP_EXPECT_SERVED)
    script.op(OP_EXPECT_COUNT, drained, STALE_NEW_FRAMES)
    for tunnel in others:
        script.op(OP_EXPECT_COUNT, tunnel, STALE_FRAMES - 1)
    script.op(OP_EXPECT_STRAY_DROPS, 1 + STALE_OTHERS)
    return script


# ============================================================================
# Full outstanding tables, covers after fast grants, grants at the credit limit
# ============================================================================

# Banks 0, 2 and 3 each fill all 16 slots of their outstanding table with
# departures whose requeues are held, all at one F, so that every slot
# holds the same bound. F lies more than FULL_TABLE_LEAD beyond V after the
# grants and has bits 9 and 17 set, so that a slot that lost either bit
# would publish a bound that V stops at first. The held tunnels keep the
# weight of the reset sweep, which saves 48 weight writes, so the waiting
# tunnel's first frame sets bit 9 of V and the frame length sets bit 17
# of F. The queue manager takes FULL_TABLE_READY_PERCENT of the offered
# departures while the tables fill, so that transfers trail their grants
# by varying amounts and the send-order queue names slots of all three
# banks while others are filled.
#
# A tunnel of bank 1 then waits for shaping about FULL_TABLE_BEYOND past
# F. V must jump to F and stand there exactly, and must reach the waiting
# tunnel once line rate has released every slot, with the requeues still
# held. A departure is released at most 3,180 cycles after its transfer,
# the released entries leave the published pair within two passes (32
# cycles), V follows the line track, which keeps V during the stand, at
# line rate from F to the waiting S, at most FULL_TABLE_BEYOND and a
# bucket past F (265 cycles), the search acts on bounds up to 40 cycles
# old, and the fast grant reaches the port within 10 cycles. That is 3,527
# cycles after the last transfer, rounded up to FULL_TABLE_DEPARTS_BY.
FULL_TABLE_BANKS = (0, 2, 3)
FULL_TABLE_LEAD = (1 << 17) + (1 << 15)
FULL_TABLE_BEYOND = 10000
FULL_TABLE_TIMEOUT = 6000
FULL_TABLE_DEPARTS_BY = 3600
FULL_TABLE_READY_PERCENT = 50

# A leader and a follower in two banks wait for shaping with their S in
# one fine bucket, the follower's COVER_GAP behind the leader's, which is
# more than the leader's frame. V reaches the leader's S by a fast grant,
# after which the leader's bank still presents the granted S until its
# reload bound arrives. The cover stands for it, so the follower is
# offered at once and its fast grant follows the leader's by 3 cycles.
# The departure port passes one every 2 cycles, so the pair must leave at
# most COVER_FOLLOW_MOST cycles apart. Without the cover the follower
# waits for the leader's reload bound, 7 cycles. Each frame's L x W is two
# buckets, so both keep their offsets from round to round, and every round
# activates both again at their stored F.
COVER_PAIRS = [(3, 0), (3, 2), (0, 3), (1, 2)]
COVER_ROUNDS = 2
COVER_GAP = 400
COVER_LENGTH = 64
COVER_WEIGHT = 2 * BUCKET_BYTES // COVER_LENGTH
COVER_PAIR_SPAN = 8 * BUCKET_BYTES * COVER_ROUNDS
COVER_FOLLOW_MOST = 4
COVER_QUIET_CYCLES = 40

# A departure granted in the cycle in which returned credit saturates the
# count leaves it at the limit less its own L. Once the egress stops, the
# count therefore reads the limit less a whole number of the frames granted
# since, and the frame is the granting bank's. Each bank in turn has
# LIMIT_TUNNELS tunnels at W = LIMIT_TUNNELS with one frame each, granted
# about every 10 cycles while unlimited credit holds the count at the
# limit. The egress stops LIMIT_CUT_AFTER departures into a trial and one
# of LIMIT_CUT_CYCLES cycles later, so that across a bank's trials the
# last saturated cycle meets every phase of its grants. Each trial starts
# at the limit again, once returned credit has reached the count. The
# banks' lengths differ, and none is a multiple of another's, so the
# length of another bank never gives a reading that a correct count could
# give.
LIMIT_LENGTHS = [100, 230, 370, 610]
LIMIT_TUNNELS = 8
LIMIT_CUT_AFTER = 2
LIMIT_CUT_CYCLES = range(12)
LIMIT_REFILL_CYCLES = 8


def full_tables(script):
    tunnels = [tunnel_of(bank, 600 + k) for bank in FULL_TABLE_BANKS for k in range(m.MAX_OUTSTANDING)]
    waiting = tunnel_of(1, 600)

    # F of the held departures, and the waiting tunnel's stored F beyond it
    lift = (BUCKET_BYTES // 2 - script.shaper.vtime) % BUCKET_BYTES + 1
    start = script.shaper.vtime + lift
    length = 1
    while True:
        finish = start + length * m.DEFAULT_WEIGHT
        if (finish >> 17) & 1 and finish - start - len(tunnels) * length > FULL_TABLE_LEAD:
            break
        length += 1
    script.set_weight(waiting, -(-(finish + FULL_TABLE_BEYOND - script.shaper.vtime) // lift))
    script.frames(waiting, 1, lift)
    script.credit_for_backlog()
    script.settle(hold=40)
    if script.shaper.vtime != start or not (finish >> 9) & 1:
        raise ValueError("V is not where the held departures start")

    # every slot of three tables, activated together without credit, and
    # granted with nothing waiting for shaping, so that V stays
    for tunnel in tunnels:
        script.hold(tunnel)
    for bank in FULL_TABLE_BANKS:
        script.frames_range(tunnel_of(bank, 600), m.BANKS, m.MAX_OUTSTANDING, 1, length)
    script.settle(hold=40)
    script.dep_ready(1, FULL_TABLE_READY_PERCENT)
    script.credit_add((len(tunnels) + 1) * length)
    settle_holding(script, len(tunnels), hold=40)
    script.dep_ready(0)
    script.op(OP_MARK_NUMBER, script.shaper.departures)

    # the jump to F waits for the waiting tunnel, until every slot has
    # been scanned
    script.frames(waiting, 1, length)
    settle_holding(script, 0, hold=40)
    if script.shaper.vtime != finish:
        raise ValueError("the model does not stand at the held F")
    script.read(m.REG_VTIME_LO)
    script.read(m.REG_VTIME_HI)

    # released by line rate with the requeues still held
    if script.qm.settle(limit=1) != 1 or script.qm.order[-1] != waiting:
        raise ValueError("the model does not grant the waiting tunnel")
    script.op(OP_EXPECT_DEPARTED_BY, script.shaper.departures, FULL_TABLE_DEPARTS_BY)
    script.op(OP_SETTLE, script.shaper.departures, 40, FULL_TABLE_TIMEOUT)
    for tunnel in tunnels:
        script.release(tunnel)
    script.drain()
    for tunnel in tunnels + [waiting]:
        script.expect_count(tunnel)


def cover_rounds(script, leader, follower):
    for _ in range(COVER_ROUNDS):
        script.wait(COVER_QUIET_CYCLES)
        first = len(script.qm.order)
        script.frames(leader, 1, COVER_LENGTH)
        script.frames(follower, 1, COVER_LENGTH)
        script.drain()
        if script.qm.order[first:] != [leader, follower]:
            raise ValueError("the model does not grant %#x and then %#x" % (leader, follower))
        script.expect_order(first)
        script.expect_intervals(first, first + 1, 1, COVER_FOLLOW_MOST)


def credit_trials(script, bank):
    tunnels = [tunnel_of(bank, 960 + k) for k in range(LIMIT_TUNNELS)]
    script.set_weight_range(tunnels[0], m.BANKS, LIMIT_TUNNELS, LIMIT_TUNNELS)
    for cycles in LIMIT_CUT_CYCLES:
        cut = script.shaper.departures + LIMIT_CUT_AFTER
        script.op(OP_CREDIT, CREDIT_UNLIMITED)
        script.wait(LIMIT_REFILL_CYCLES)
        script.frames_range(tunnels[0], m.BANKS, LIMIT_TUNNELS, 1, LIMIT_LENGTHS[bank])
        script.op(OP_CREDIT_CUT, cut, cycles)
        script.drain()
        script.op(OP_EXPECT_CREDIT_LIMIT, cut, LIMIT_LENGTHS[bank])


def grant_edges():
    script = Script("grant_edges", "Full outstanding tables, covers after fast grants, grants at the credit limit")
    script.watchdog(150000)
    script.latency(16, 16)
    script.case()
    full_tables(script)

    # stored F of every pair, a bucket start plus 16 for the leader
    script.case()
    anchor = tunnel_of(1, 900)
    pairs = [(tunnel_of(leader, 940 + k), tunnel_of(follower, 940 + k))
             for k, (leader, follower) in enumerate(COVER_PAIRS)]
    script.set_weight(anchor, 1)
    script.hold(anchor)
    script.frames(anchor, 1, COVER_LENGTH)
    script.credit_for_backlog()
    script.settle(hold=40)
    base = (script.shaper.vtime + PACED_LEAD) & m.TAG_MASK
    offset = (-base) % BUCKET_BYTES + 16
    for k, (leader, follower) in enumerate(pairs):
        script.set_weight(leader, PACED_LEAD + offset + k * COVER_PAIR_SPAN)
        script.set_weight(follower, PACED_LEAD + offset + k * COVER_PAIR_SPAN + COVER_GAP)
    for leader, follower in pairs:
        script.frames(leader, 1, 1)
        script.frames(follower, 1, 1)
    script.settle(hold=40)
    script.credit_for_backlog()
    script.settle(hold=40)
    script.release(anchor)
    script.settle(hold=40)
    for leader, follower in pairs:
        script.set_weight(leader, COVER_WEIGHT)
        script.set_weight(follower, COVER_WEIGHT)

    # one pair at a time, each round a fast grant of the leader and then
    # of the follower
    script.credit_unlimited()
    for leader, follower in pairs:
        script.case()
        cover_rounds(script, leader, follower)

    # every bank's candidate register left with its own length, then the
    # trials of each bank at the credit limit
    script.case()
    for bank in range(m.BANKS):
        script.set_weight(tunnel_of(bank, 959), 1)
        script.frames(tunnel_of(bank, 959), 1, LIMIT_LENGTHS[bank])
    script.drain()
    for bank in range(m.BANKS):
        script.case()
        credit_trials(script, bank)
    return script


# ============================================================================
# Compare edges and waits in the bank, seen at the ports
# ============================================================================

# A requeue whose S lies EDGE_LENGTHS bytes after V is not eligible, so an
# eligible tunnel of the same bank with a far later F departs before it.
# V is brought to each of EDGE_PHASES modulo EDGE_UNIT first, so that the
# borrow of V - S runs through different low bits in every round.
EDGE_LENGTHS = (16, 40, 64, 100)
EDGE_PHASES = range(0, 128, 32)
EDGE_UNIT = 128
EDGE_LATE_WEIGHT = 2
EDGE_EARLY_WEIGHT = 100
EDGE_EARLY_LENGTH = 100


def move_phase(script, helper, phase, unit):
    """One frame of a helper at W = 1 brings V to phase modulo unit."""
    length = (phase - script.shaper.vtime) % unit
    if length:
        script.frames(helper, 1, length)
        script.credit_for_backlog()
        script.drain()


def eligible_edges(script, bank):
    helper = tunnel_of(bank, 1000)
    script.set_weight(helper, 1)
    number = 0
    for length in EDGE_LENGTHS:
        for phase in EDGE_PHASES:
            script.case()
            late = tunnel_of(bank, 100 + 2 * number)
            early = tunnel_of(bank, 101 + 2 * number)
            number += 1
            script.set_weight(late, EDGE_LATE_WEIGHT)
            script.set_weight(early, EDGE_EARLY_WEIGHT)
            move_phase(script, helper, phase - length, EDGE_UNIT)
            first = len(script.qm.order)
            script.frames(late, 2, length)
            script.frames(early, 1, EDGE_EARLY_LENGTH)
            script.settle(hold=40)
            for _ in range(2):
                script.credit_step()
                script.settle(hold=60)
            if script.qm.order[first:] != [late, early]:
                raise ValueError("the model departs %s at the eligibility edge" % script.qm.order[first:])
            script.expect_order(first)
            script.credit_for_backlog()
            script.drain()


# The idle scrub marks an idle entry idle-stale once its F precedes V, and
# leaves it idle while F lies ahead. The scrub's compare of F with V has
# its carry cross the bit pairs of the prefix tree, so bank 0 gets idle
# tunnels whose F differs from V first in the bit pair of each entry of
# SCRUB_FAR_BITS and SCRUB_NEAR_BITS. The far ones take F about 1.5 x 2^bit ahead
# with long frames, while V stays below 2^20. The others come after V is
# brought to a multiple of 2^16, from frames of SCRUB_NEAR_LENGTH, each
# with F = Vw + 2^bit exactly for the V (Vw) that the last one leaves, and
# bit taken as whichever of the pair is clear in Vw. Then each bank in turn
# gets a tunnel with F a multiple of 4 and V = F + 2, for
# SCRUB_WAIT_CYCLES, two passes of an idle bank at 1,024 cycles each.
SCRUB_FAR_BITS = (22, 26, 30, 34)
SCRUB_NEAR_BITS = (2, 6, 10, 14, 18)
SCRUB_NEAR_LENGTH = 4
SCRUB_LENGTH = 64
SCRUB_WAIT_CYCLES = 2500
STATE_MASK = 0x3


def scrub_ahead(script, bank):
    helper = tunnel_of((bank + 1) % m.BANKS, 309)
    far = [tunnel_of(bank, 310 + k) for k in range(len(SCRUB_FAR_BITS))]
    near = [tunnel_of(bank, 320 + k) for k in range(len(SCRUB_NEAR_BITS))]
    if script.shaper.vtime >= 1 << 19:
        raise ValueError("V is too far on for the scrub's far tags")
    for tunnel, bit in zip(far, SCRUB_FAR_BITS):
        length, weight = product_near(3 * (1 << (bit - 1)))
        script.set_weight(tunnel, weight)
        script.frames(tunnel, 1, length)
        script.credit_for_backlog()
        script.drain()
    script.set_weight(helper, 1)
    script.frames(helper, 1, (-script.shaper.vtime) % (1 << 16) or (1 << 16) - 1)
    script.credit_for_backlog()
    script.drain()

    final = script.shaper.vtime + SCRUB_NEAR_LENGTH * len(near)
    for tunnel, pair in zip(near, SCRUB_NEAR_BITS):
        bit = pair if not (final >> pair) & 1 else pair + 1
        if (final >> bit) & 1:
            raise ValueError("V sets both bits %d and %d" % (pair, pair + 1))
        script.set_weight(tunnel, (final + (1 << bit) - script.shaper.vtime) // SCRUB_NEAR_LENGTH)
        script.frames(tunnel, 1, SCRUB_NEAR_LENGTH)
        script.credit_for_backlog()
        script.drain()
        if script.shaper.tunnels[tunnel].finish != final + (1 << bit):
            raise ValueError("F of %#x misses V + 2^%d" % (tunnel, bit))
    if script.shaper.vtime != final:
        raise ValueError("V ends at %#x, not %#x" % (script.shaper.vtime, final))
    for tunnel, bit in zip(far, SCRUB_FAR_BITS):
        if (script.shaper.tunnels[tunnel].finish ^ final) >> (bit + 1) or not (script.shaper.tunnels[tunnel].finish >> bit) & 1:
            raise ValueError("F of %#x does not differ from V first in bit %d" % (tunnel, bit))

    script.wait(SCRUB_WAIT_CYCLES)
    for tunnel in far + near:
        script.read_value(m.tunnel_address(tunnel, m.FIELD_STATE), m.IDLE, STATE_MASK)


def scrub_behind(script, bank):
    tunnel = tunnel_of(bank, 300)
    helper = tunnel_of((bank + 1) % m.BANKS, 301)
    script.set_weight(tunnel, 1)
    script.set_weight(helper, 1)
    script.frames(tunnel, 1, SCRUB_LENGTH + (-(script.shaper.vtime + SCRUB_LENGTH)) % 4)
    script.credit_for_backlog()
    script.drain()
    script.frames(helper, 1, 2)
    script.credit_for_backlog()
    script.drain()
    if script.shaper.tunnels[tunnel].finish != script.shaper.vtime - 2:
        raise ValueError("F of %#x is not 2 behind V" % tunnel)
    script.wait(SCRUB_WAIT_CYCLES)
    script.read_value(m.tunnel_address(tunnel, m.FIELD_STATE), m.IDLE_STALE, STATE_MASK)

    # the next activation starts at V
    script.frames(tunnel, 1, SCRUB_LENGTH)
    script.settle(hold=40)
    script.read(m.tunnel_address(tunnel, m.FIELD_START_LO))
    script.credit_for_backlog()
    script.drain()


# Seven requeues of one bank come back in one burst and an activation
# follows them, so that it waits in the bank's intake while they are filed.
# The activated tunnel starts at its stored F, well before the requeued
# tunnels' S, so V must not jump past it while it waits, and it departs
# first.
WAITING_REQUEUES = 7
WAITING_WEIGHT = 1000
WAITING_REQUEUED_WEIGHT = 5000
WAITING_LENGTH = 100


def waiting_activation(script, bank):
    script.case()
    waiting = tunnel_of(bank, 500)
    requeued = [tunnel_of(bank, 501 + k) for k in range(WAITING_REQUEUES)]
    script.set_weight(waiting, WAITING_WEIGHT)
    for tunnel in requeued:
        script.set_weight(tunnel, WAITING_REQUEUED_WEIGHT)
    script.frames(waiting, 1, WAITING_LENGTH)
    script.credit_for_backlog()
    script.drain()

    # departures of the requeued tunnels, their requeues held
    for tunnel in requeued:
        script.hold(tunnel)
        script.frames(tunnel, 2, WAITING_LENGTH)
    script.settle(hold=40)
    script.credit_add(WAITING_LENGTH * (WAITING_REQUEUES - 1) + 1 - script.shaper.credit)
    settle_holding(script, WAITING_REQUEUES)
    if not m.precedes(script.shaper.vtime, script.shaper.tunnels[waiting].finish):
        raise ValueError("the stored F of %#x is not ahead of V" % waiting)

    # the requeues in one burst, then the activation right behind them
    first = len(script.qm.order)
    for tunnel in requeued:
        script.release(tunnel)
    script.frames(waiting, 1, 10 * WAITING_LENGTH)
    script.settle(hold=150)
    script.credit_step()
    script.settle(hold=40)
    if script.qm.order[first:] != [waiting]:
        raise ValueError("the model departs %s after the burst" % script.qm.order[first:])
    script.expect_order(first)
    script.credit_for_backlog()
    script.drain()


# A weight write to a tunnel meets its own requeue, released at each of
# WRITE_REQUEUE_DELAYS cycles after the write starts, so that the write
# reaches the bank while the requeue's tags are computed. Either may go
# first, but the written weight must hold and every frame must depart.
WRITE_REQUEUE_DELAYS = range(0, 40)
WRITE_REQUEUE_WEIGHTS = (10, 7)
WRITE_REQUEUE_LENGTH = 100


def write_requeue_races(script, bank):
    script.case()
    for number, delay in enumerate(WRITE_REQUEUE_DELAYS):
        tunnel = tunnel_of(bank, 600 + number)
        script.set_weight(tunnel, WRITE_REQUEUE_WEIGHTS[0])
        script.hold(tunnel)
        script.frames(tunnel, 2, WRITE_REQUEUE_LENGTH)
        script.settle(hold=20)
        script.credit_add(WRITE_REQUEUE_LENGTH - script.shaper.credit)
        settle_holding(script, 1, hold=20)
        script.op(OP_WEIGHT_RACE, (tunnel << 16) | tunnel, WRITE_REQUEUE_WEIGHTS[1], delay << 16)
        script.shaper.reg_write(m.tunnel_address(tunnel, m.FIELD_WEIGHT), WRITE_REQUEUE_WEIGHTS[1])
        script.qm.release(tunnel)
        script.read_value(m.tunnel_address(tunnel, m.FIELD_WEIGHT), WRITE_REQUEUE_WEIGHTS[1])
        script.credit_for_backlog()
        script.drain()
        script.expect_count(tunnel)


# A weight write to the tunnel linked behind the bank's candidate meets the
# candidate's grant, the reload of the linked tunnel and its own grant,
# while activations of three other tunnels of the bank, with later finish
# tags, fill the filing queue ahead of the write. The activations and the
# credit for both grants follow the start of the write, a reg_clk period
# before reg_req rises, by each pair of LINKED_FILL_DELAYS and
# LINKED_CREDIT_DELAYS cycles. The write must hold, the linked tunnel's
# requeue must be filed and every frame must depart.
LINKED_FILL_DELAYS = range(7, 10)
LINKED_CREDIT_DELAYS = range(16, 19)
LINKED_WEIGHT = 12
LINKED_LENGTH = 100
LINKED_FILL_LENGTH = 200


def linked_writes(script, bank):
    index = 10
    for fill_delay in LINKED_FILL_DELAYS:
        for credit_delay in LINKED_CREDIT_DELAYS:
            script.case()
            candidate = tunnel_of(bank, index)
            linked = tunnel_of(bank, index + 4)
            fills = [tunnel_of(bank, index + k) for k in range(1, 4)]
            index += 5
            script.frames(candidate, 2, LINKED_LENGTH)
            script.wait(40)
            script.frames(linked, 2, LINKED_LENGTH)
            script.settle(hold=60)

            credit = LINKED_LENGTH + 1 - script.shaper.credit
            script.op(OP_FILL_RACE, (fills[0] << 16) | linked, (LINKED_FILL_LENGTH << 16) | LINKED_WEIGHT,
                      (credit_delay << 24) | (fill_delay << 16) | credit)
            script.shaper.reg_write(m.tunnel_address(linked, m.FIELD_WEIGHT), LINKED_WEIGHT)
            for tunnel in fills:
                script.qm.add_frames(tunnel, 1, LINKED_FILL_LENGTH)
            script.shaper.add_credit(credit)
            script.wait(300)
            script.credit_for_backlog()
            script.drain()
            script.read_value(m.tunnel_address(linked, m.FIELD_WEIGHT), LINKED_WEIGHT)
            script.read(m.REG_DROP_RQ_IDLE + bank)
            for tunnel in [candidate, linked] + fills:
                script.expect_count(tunnel)


# A leader alone in its fine bucket, and a follower of another bank whose S
# lies one bucket later. Since the leader is the last tunnel of its bucket,
# its bank can present nothing before the next bucket once it is granted,
# and the cover takes in that bucket too, so the follower's fast grant
# follows the leader's as closely as in the same bucket.
NEXT_COVER_PAIRS = [(0, 3), (0, 1), (2, 0)]
NEXT_COVER_GAP = BUCKET_BYTES


def next_covers():
    script = Script("next_covers", "Covers after fast grants with the follower one bucket later")
    script.watchdog(100000)
    script.latency(16, 16)
    script.case()
    anchor = tunnel_of(1, 900)
    pairs = [(tunnel_of(leader, 940 + k), tunnel_of(follower, 940 + k))
             for k, (leader, follower) in enumerate(NEXT_COVER_PAIRS)]
    script.set_weight(anchor, 1)
    script.hold(anchor)
    script.frames(anchor, 1, COVER_LENGTH)
    script.credit_for_backlog()
    script.settle(hold=40)
    base = (script.shaper.vtime + PACED_LEAD) & m.TAG_MASK
    offset = (-base) % BUCKET_BYTES + 16
    for k, (leader, follower) in enumerate(pairs):
        script.set_weight(leader, PACED_LEAD + offset + k * COVER_PAIR_SPAN)
        script.set_weight(follower, PACED_LEAD + offset + k * COVER_PAIR_SPAN + NEXT_COVER_GAP)
    for leader, follower in pairs:
        script.frames(leader, 1, 1)
        script.frames(follower, 1, 1)
    script.settle(hold=40)
    script.credit_for_backlog()
    script.settle(hold=40)
    script.release(anchor)
    script.settle(hold=40)
    for leader, follower in pairs:
        script.set_weight(leader, COVER_WEIGHT)
        script.set_weight(follower, COVER_WEIGHT)
    script.credit_unlimited()
    for leader, follower in pairs:
        script.case()
        cover_rounds(script, leader, follower)
    return script


# A departure of bank 0 whose requeue the queue manager keeps must expire
# in the idle bank, although register reads of its tunnel have passed
# through every slot of the bank's intake after the transfer. Only a
# requeue of the tunnel that waits in the intake keeps the departure from
# expiring (specification, section 2.7). The release comes at most 3,200
# cycles after the transfer, an idle bank visits every entry once in 1,024
# cycles, and the reads can make the interlock pass over two visits, so
# the fifteenth visit comes by 3,200 + 17 x 1,024 cycles. The run allows
# 400 cycles more for the count and its read.
EXPIRY_READ_WEIGHT = 1
EXPIRY_READ_LENGTH = 64
EXPIRY_READ_FIELDS = (m.FIELD_WEIGHT, m.FIELD_STATE, m.FIELD_START_LO, m.FIELD_START_HI)
EXPIRY_READ_EARLIEST = 14336
EXPIRY_READ_LATEST = 3200 + 17 * 1024 + 400


def expiry_reads():
    script = Script("expiry_reads", "Expiry of a kept requeue after reads of its tunnel through the intake")
    script.watchdog(60000)
    script.latency(4, 4)
    script.case()
    tunnel = tunnel_of(0, 700)
    script.set_weight(tunnel, EXPIRY_READ_WEIGHT)
    script.hold(tunnel)
    script.frames(tunnel, 2, EXPIRY_READ_LENGTH)
    script.credit_for_backlog()
    settle_holding(script, 1)
    script.op(OP_MARK_DEPARTURE, tunnel)

    # two reads of each field fill the eight slots of the intake
    for _ in range(2):
        for field in EXPIRY_READ_FIELDS:
            if field == m.FIELD_STATE:
                script.read_value(m.tunnel_address(tunnel, field), m.IN_FLIGHT, STATE_MASK)
            else:
                script.read(m.tunnel_address(tunnel, field))
    script.op(OP_EXPECT_REG_CHANGE, (EXPIRY_READ_EARLIEST << 16) | REG_REQUEUE_TIMEOUT, 1, EXPIRY_READ_LATEST)

    # the kept requeue, long after the expiry, and the second frame
    script.release(tunnel)
    script.drain()
    script.expect_count(tunnel)
    script.read_value(REG_REQUEUE_TIMEOUT, 1)
    return script


def bank_compares():
    script = Script("bank_compares", "Eligibility and scrub compares of bank 0 at their edges, weight writes against requeues")
    script.watchdog(200000)
    script.latency(4, 4)
    eligible_edges(script, 0)
    script.case()
    scrub_ahead(script, 0)
    write_requeue_races(script, 0)
    return script


def port_races():
    script = Script("port_races", "Idle-stale marks, an activation behind a burst, weight writes to linked tunnels")
    script.watchdog(300000)
    script.latency(4, 4)
    for bank in range(m.BANKS):
        script.case()
        scrub_behind(script, bank)
    for bank in range(m.BANKS):
        waiting_activation(script, bank)
    for bank in range(m.BANKS):
        linked_writes(script, bank)
    return script


# ============================================================================
# A passed departure keeps V at line rate
# ============================================================================

# A bank holds departures in the first slots of its outstanding table, each
# with its requeue held and its F 2^18 byte times ahead, which bound no jump
# that this case makes and are neither passed nor released within it. The
# next departure of the bank, in the given slot, has its F 64 byte times
# ahead of V and its requeue held too, so it is passed once line rate since
# its transfer has carried V past F, and released RELEASE_HOLD units later.
# A tunnel of the next bank waits for shaping about PASSED_AHEAD beyond V.
# While that departure is passed or released, V must move at line rate. V
# stands while the passed departure's tunnel waits for its credit, so the
# line track can lead V by up to PACE_CREDIT when the pace begins, and the
# waiting tunnel departs no sooner than line rate (125 byte times in 3
# cycles) allows for the distance less PACE_CREDIT and a frame. It departs
# within PASSED_SLACK cycles of the line-rate time, which cover a visit of
# the slot, the jump search and the fast grant.
PASSED_SLOTS = (8, 14)
PASSED_AHEAD = 20000
PASSED_FILL_LENGTH = 64
PASSED_LENGTH = 64
PASSED_WEIGHT = 2
PASSED_SLACK = 80


def passed_slot(script, bank, slot, number):
    script.case()
    fillers = [tunnel_of(bank, 640 + 16 * number + k) for k in range(slot)]
    passed = tunnel_of(bank, 639 - number)
    shaped = tunnel_of((bank + 1) % m.BANKS, 639 - number)

    # the waiting tunnel's S, and the first slots taken
    script.set_weight(shaped, PASSED_AHEAD)
    script.frames(shaped, 1, 1)
    script.credit_for_backlog()
    script.drain()
    for tunnel in fillers:
        script.hold(tunnel)
        script.frames(tunnel, 2, PASSED_FILL_LENGTH)
    script.settle(hold=40)
    script.credit_add(PASSED_FILL_LENGTH * slot - script.shaper.credit)
    settle_holding(script, slot)

    # the passed departure's tunnel eligible, the other waiting, no credit
    script.set_weight(passed, PASSED_WEIGHT)
    script.hold(passed)
    script.frames(passed, 2, PASSED_LENGTH)
    script.set_weight(shaped, 1)
    script.frames(shaped, 1, PASSED_LENGTH)
    script.settle(hold=40)

    # the model holds every jump behind a held F and has no line-rate
    # track, so the two grants and the gap between them are checked
    # without it, and it catches up once the requeues are released
    count = script.shaper.departures
    distance = script.shaper.tunnels[shaped].start - script.shaper.vtime - PASSED_LENGTH
    fastest = (distance - PACE_CREDIT - PASSED_LENGTH) * 3 // 125
    slowest = -(-distance * 3 // 125) + PASSED_SLACK
    script.op(OP_CREDIT, CREDIT_ADD, 2 * PASSED_LENGTH)
    script.op(OP_WAIT_DEPARTED, count + 2, 0, 5000)
    script.op(OP_EXPECT_INTERVALS, count, count + 1, (fastest << 16) | slowest)
    script.shaper.add_credit(2 * PASSED_LENGTH)
    for tunnel in fillers + [passed]:
        script.release(tunnel)
    script.credit_for_backlog()
    script.drain()
    for tunnel in fillers + [passed, shaped]:
        script.expect_count(tunnel)


# A (W = 2) and B (W = 100) in two banks send a 200-byte frame each, and
# both requeues are held. B's grant takes V to A's F, which is passed, and
# B's F lies 20,000 byte times ahead and is held. No tunnel waits, so V
# follows the line track at PACE_DRIFT behind it toward B's F
# (specification, section 2.4). V is read some 350 cycles after the
# grants, before line rate since B's transfer reaches B's F: it must have
# moved on by at least DRIFT_LEAST and stay short of B's F. The model
# keeps V where the grants left it, so this case comes last.
DRIFT_FAST = tunnel_of(0, 600)
DRIFT_SLOW = tunnel_of(1, 600)
DRIFT_LENGTH = 200
DRIFT_HOLD = 350
DRIFT_LEAST = 8000


def drift_case(script):
    script.case()
    script.set_weight(DRIFT_FAST, 2)
    script.set_weight(DRIFT_SLOW, 100)
    script.op(OP_RECORD_VTIME)
    recorded = script.shaper.vtime
    for tunnel in (DRIFT_FAST, DRIFT_SLOW):
        script.hold(tunnel)
        script.frames(tunnel, 2, DRIFT_LENGTH)
    script.credit_add(2 * DRIFT_LENGTH - script.shaper.credit)
    settle_holding(script, 2, hold=DRIFT_HOLD)
    slow_finish = script.shaper.tunnels[DRIFT_SLOW].finish
    if slow_finish - recorded != DRIFT_LENGTH * 100 or script.shaper.vtime - recorded != 2 * DRIFT_LENGTH:
        raise ValueError("the drift case does not start from A's and B's first tags")
    script.op(OP_EXPECT_VTIME_WITHIN, DRIFT_LEAST, slow_finish - recorded - DRIFT_LEAST - 1)
    for tunnel in (DRIFT_FAST, DRIFT_SLOW):
        script.release(tunnel)
    script.credit_for_backlog()
    script.drain()
    for tunnel in (DRIFT_FAST, DRIFT_SLOW):
        script.expect_count(tunnel)


def passed_slots():
    script = Script("passed_slots", "V at line rate while a departure in a given slot is passed")
    script.watchdog(200000)
    script.latency(4, 4)
    number = 0
    for bank in range(m.BANKS):
        for slot in PASSED_SLOTS:
            passed_slot(script, bank, slot, number)
            number += 1
    drift_case(script)
    return script


# ============================================================================
# Departure spacing after a stall
# ============================================================================

# Eight tunnels in each bank are backlogged on unlimited credit, and
# dep_ready is held low for STALL_CYCLES, so that the departure queue and
# the output stage fill. The bench holds every transfer to at least 2
# cycles after the one before, and each stall ends at another phase of the
# departures that follow it.
STALL_TUNNELS = 32
STALL_FRAMES = 24
STALL_LENGTH = 64
STALL_LATENCY = 20
STALL_CYCLES = 183
STALL_GAPS = (40, 41, 42, 43)
STALL_LEAD = 600


def departure_spacing():
    script = Script("departure_spacing", "Departures at least 2 cycles apart after a stall with the queue full")
    script.watchdog(100000)
    script.latency(STALL_LATENCY, STALL_LATENCY)
    script.case()
    script.frames_range(tunnel_of(0, 700), 1, STALL_TUNNELS, STALL_FRAMES, STALL_LENGTH)
    script.credit_unlimited()
    script.wait(STALL_LEAD)
    for gap in STALL_GAPS:
        script.dep_ready(2)
        script.wait(STALL_CYCLES)
        script.dep_ready(0)
        script.wait(gap)
    script.drain()
    for index in range(STALL_TUNNELS):
        script.expect_count(tunnel_of(0, 700) + index)
    return script


# ============================================================================
# A jump while another bank drains a shaping coarse bucket
# ============================================================================

# E (bank 2) and A (bank 0) each send a 50,000-byte frame and are requeued
# with 1,000 bytes, so that E is filed at S = 1,550,000 in shaping coarse
# bucket 1 of its bank and A at S = 2,900,000 in coarse bucket 2 of its own.
# With no credit left, V must stop at E's S, at most one fine bucket later,
# while bank 2 moves E from its coarse bucket into the fine wheel. Both
# requeues are held until V has been read at 100,000.
ACROSS_EARLY = 0x012
ACROSS_LATE = 0x004
ACROSS_EARLY_WEIGHT = 31
ACROSS_LATE_WEIGHT = 58
ACROSS_FIRST_LENGTH = 50000
ACROSS_NEXT_LENGTH = 1000
ACROSS_WAIT = 2000


def jump_across_banks():
    script = Script("jump_across_banks", "A jump that must stop at a start tag in a bank draining a coarse bucket")
    script.watchdog(100000)
    script.case()
    early, late = ACROSS_EARLY, ACROSS_LATE
    script.set_weight(early, ACROSS_EARLY_WEIGHT)
    script.set_weight(late, ACROSS_LATE_WEIGHT)
    for tunnel in (early, late):
        script.hold(tunnel)
        script.frames(tunnel, 1, ACROSS_FIRST_LENGTH)
    script.settle(hold=40)
    for tunnel in (early, late):
        script.frames(tunnel, 1, ACROSS_NEXT_LENGTH)
    script.credit_add(2 * ACROSS_FIRST_LENGTH)
    settle_holding(script, 2)
    script.read(m.REG_VTIME_LO)
    script.op(OP_RECORD_VTIME)
    recorded = script.shaper.vtime

    # both requeues filed beyond the fine span, no credit
    script.release(early)
    script.release(late)
    script.settle(hold=ACROSS_WAIT)
    start = script.shaper.tunnels[early].start
    if start != ACROSS_FIRST_LENGTH * ACROSS_EARLY_WEIGHT or script.shaper.vtime != start:
        raise ValueError("the model leaves V at %d with E's S at %d" % (script.shaper.vtime, start))
    if start >> COARSE_SHIFT == script.shaper.tunnels[late].start >> COARSE_SHIFT:
        raise ValueError("E and A share a shaping coarse bucket")
    script.read(m.tunnel_address(early, m.FIELD_START_LO))
    script.read(m.tunnel_address(late, m.FIELD_START_LO))
    script.op(OP_EXPECT_VTIME_WITHIN, start - recorded, BUCKET_BYTES)

    # E departs first, then V moves to A
    first = len(script.qm.order)
    script.credit_for_backlog()
    script.drain()
    script.expect_order(first)
    script.expect_count(early)
    script.expect_count(late)
    return script


# ============================================================================
# Throughput with 256 tunnels in each bank
# ============================================================================

# 1,024 tunnels, 256 a bank, at the default weight, so that the
# configuration rule holds over all 4,096 tunnels. They are activated
# without credit, so every start tag is 0, and credit then comes at line
# rate. Every requeue of a bank files 256 tunnels into one shaping fine
# bucket, which the bank drains while the others are granted. Over the
# rounds after the first, the credit count must stay below what the four
# banks' outstanding departures take (4 x 16 frames), since a count beyond
# that is credit that went unused for a whole round trip. The departures
# must keep to the interval at which line rate returns a frame's credit
# (3.001 cycles at the bench's 0.833 ns, 3 cycles at 1.2 GHz), with one
# frame of each bank for the change of the count over the window. Six
# frames a tunnel keep every tunnel backlogged through the window.
CROWDED_PER_BANK = 256
CROWDED_FRAMES = 6
CROWDED_LENGTH = 125
CROWDED_LATENCY = 20
CROWDED_WINDOW = (1024, 5120)
CROWDED_CREDIT_READS = 500


def crowded_banks():
    script = Script("crowded_banks", "256 tunnels in each bank at line rate, one departure in 3 cycles")
    script.watchdog(200000)
    script.latency(CROWDED_LATENCY, CROWDED_LATENCY)
    script.case()
    tunnels = m.BANKS * CROWDED_PER_BANK
    script.frames_range(0, 1, tunnels, CROWDED_FRAMES, CROWDED_LENGTH)
    script.settle(hold=100)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    credit_limit = m.BANKS * m.MAX_OUTSTANDING * CROWDED_LENGTH
    window = CROWDED_WINDOW[1] - CROWDED_WINDOW[0]
    line_bytes = PERIOD_NS / BYTE_TIME_NS
    interval_milli = math.ceil(1000 * CROWDED_LENGTH * (window + m.BANKS) / (line_bytes * window))
    script.op(OP_WAIT_DEPARTED, CROWDED_WINDOW[0], 0, 20000)
    script.op(OP_EXPECT_CREDIT_AT_MOST, credit_limit, CROWDED_WINDOW[1], CROWDED_CREDIT_READS)
    script.op(OP_EXPECT_INTERVAL, CROWDED_WINDOW[0], CROWDED_WINDOW[1], interval_milli)
    script.drain()
    script.read(m.REG_DEPARTURES)
    return script


# ============================================================================
# A weight write in the cycle of its tunnel's load
# ============================================================================

# X departs with W = 53 and its requeue is held, and a long frame of
# another bank then takes V past X's F, so that the requeue files X
# eligible. C (F one frame of 1,000 ahead of V) is the bank's candidate
# and D (F far ahead) waits in its wheel. A write of W = 42 to X then
# races the credit for C's grant and the release of X's requeue, each at
# its own delay from the start of the write, so that X's filing meets the
# pick that follows C's grant and X is loaded as a newer insertion in the
# cycle in which the write issues. Either order of write and requeue is
# allowed, but the tags of X's next frame must use 42.
LOAD_RACES = [(release + lead, release) for release in range(4, 13) for lead in (7, 8, 9)]
LOAD_WEIGHTS = (53, 42)
LOAD_CANDIDATE_WEIGHT = 10
LOAD_LENGTH = 100
LOAD_LONG = 6000
LOAD_BANK = 1


def weight_at_load():
    script = Script("weight_at_load", "A weight write in the cycle of its tunnel's load into the candidate register")
    script.watchdog(400000)
    script.latency(4, 4)
    for number, (credit_delay, release_delay) in enumerate(LOAD_RACES):
        script.case()
        tunnel = tunnel_of(LOAD_BANK, 300 + number)
        candidate = tunnel_of(LOAD_BANK, 600 + number)
        waiting = tunnel_of(LOAD_BANK, 900 + number)
        long_frame = tunnel_of((LOAD_BANK + 1) % m.BANKS, 300 + number)

        # X departs, its requeue held, and V passes its F
        script.set_weight(tunnel, LOAD_WEIGHTS[0])
        script.set_weight(candidate, LOAD_CANDIDATE_WEIGHT)
        script.hold(tunnel)
        script.frames(tunnel, 3, LOAD_LENGTH)
        script.settle(hold=20)
        script.credit_add(LOAD_LENGTH - script.shaper.credit)
        settle_holding(script, 1, hold=20)
        script.frames(long_frame, 1, LOAD_LONG)
        script.settle(hold=20)
        script.credit_add(LOAD_LONG - script.shaper.credit)
        settle_holding(script, 1, hold=20)
        if m.precedes(script.shaper.vtime, script.shaper.tunnels[tunnel].finish):
            raise ValueError("V has not passed the F of %#x" % tunnel)

        # C presented, D in the wheel
        script.frames(candidate, 1, LOAD_LENGTH)
        script.frames(waiting, 1, LOAD_LENGTH)
        script.settle(hold=40)

        # the write against C's grant and X's requeue
        credit = 1 - script.shaper.credit
        script.op(OP_WEIGHT_RACE, (tunnel << 16) | tunnel, LOAD_WEIGHTS[1],
                  (credit_delay << 24) | (release_delay << 16) | credit)
        script.shaper.reg_write(m.tunnel_address(tunnel, m.FIELD_WEIGHT), LOAD_WEIGHTS[1])
        script.shaper.add_credit(credit)
        script.qm.release(tunnel)
        script.settle(hold=40)
        if script.qm.order[-1] != candidate:
            raise ValueError("the model grants %#x in place of C" % script.qm.order[-1])

        # X's next frame is filed with its tags, and waits for credit
        script.credit_add(1 - script.shaper.credit)
        script.settle(hold=40)
        if script.qm.order[-1] != tunnel:
            raise ValueError("the model grants %#x in place of X" % script.qm.order[-1])
        entry = script.shaper.tunnels[tunnel]
        if entry.finish - entry.start != LOAD_LENGTH * LOAD_WEIGHTS[1]:
            raise ValueError("the model files %#x with F - S = %d" % (tunnel, entry.finish - entry.start))
        script.op(OP_EXPECT_SPAN, tunnel, LOAD_LENGTH * LOAD_WEIGHTS[1])
        script.read_value(m.tunnel_address(tunnel, m.FIELD_WEIGHT), LOAD_WEIGHTS[1])
        script.credit_for_backlog()
        script.drain()
        for each in (tunnel, candidate, waiting, long_frame):
            script.expect_count(each)
    return script


# ============================================================================
# Share beside a tunnel limited by its round trip
# ============================================================================

# A (W = 2) and B (W = 100) in two banks, both backlogged with 200-byte
# frames, requeues 40 cycles after each departure, egress credit at line
# rate. A's round trip of about 70 cycles is far above its frame time
# (9.6 cycles), and B's frame time at 1/W (480 cycles) far above its own.
# The configuration rule is held over all 4,096 tunnels by writing
# W = 1,048,575 to as many idle tunnels as it needs. B must have 1/W of
# line rate less two frames for the ends of its window, and A one frame a
# round trip.
BESIDE_FAST = tunnel_of(0, 900)
BESIDE_SLOW = tunnel_of(2, 900)
BESIDE_FAST_WEIGHT = 2
BESIDE_SLOW_WEIGHT = 100
BESIDE_LENGTH = 200
BESIDE_LATENCY = 40
BESIDE_WINDOW_FRAMES = 62
BESIDE_TOLERANCE = 2
BESIDE_FAST_FRAMES = 560
BESIDE_WATCHDOG = 300000
BESIDE_SLOW_FRAMES = 70


def idle_weights_for_rule(busy):
    """Idle tunnels, from tunnel 0 up, whose weight must be raised to the
    largest so that the sum of 1/W over all tunnels is at most 1."""
    total = sum(1.0 / weight for weight in busy.values())
    idle = [tunnel for tunnel in range(m.TUNNELS) if tunnel not in busy]
    total += len(idle) / m.DEFAULT_WEIGHT
    step = 1.0 / m.DEFAULT_WEIGHT - 1.0 / m.WEIGHT_MAX
    count = max(0, math.ceil((total - 1.0) / step))
    return idle[:count]


def round_trip_share():
    return beside_case("round_trip_share", [BESIDE_LATENCY], BESIDE_FAST_FRAMES)


def beside_case(name, latencies, fast_frames_given):
    """Writes the weights once, then plays the two tunnels' traffic at each latency in turn."""
    script = Script(name, "A tunnel at 1/W beside a tunnel limited by its round trip")
    script.watchdog(BESIDE_WATCHDOG * len(latencies))
    fast, slow = BESIDE_FAST, BESIDE_SLOW
    for number, latency in enumerate(latencies):
        script.latency(latency, latency)
        script.case()
        if number == 0:
            raised = idle_weights_for_rule({fast: BESIDE_FAST_WEIGHT, slow: BESIDE_SLOW_WEIGHT})
            if raised != list(range(len(raised))) or fast < len(raised) or slow < len(raised):
                raise ValueError("the raised weights reach a busy tunnel")
            script.set_weight_range(0, 1, len(raised), m.WEIGHT_MAX)
            script.set_weight(fast, BESIDE_FAST_WEIGHT)
            script.set_weight(slow, BESIDE_SLOW_WEIGHT)
            script.op(OP_CREDIT, CREDIT_LINE_RATE)
            script.unlimited = True
            script.shaper.unlimited_credit = True

        script.frames(fast, fast_frames_given, BESIDE_LENGTH)
        script.wait(100)
        script.frames(slow, BESIDE_SLOW_FRAMES, BESIDE_LENGTH)
        script.op(OP_RATE_START)
        slow_advance = BESIDE_SLOW_WEIGHT * BESIDE_LENGTH
        window_cycles = BESIDE_WINDOW_FRAMES * slow_advance * BYTE_TIME_NS / PERIOD_NS
        round_trip_cycles = script.latency_max + DESIGN_ROUND_TRIP
        round_trip_bytes = math.ceil(round_trip_cycles * PERIOD_NS / BYTE_TIME_NS)
        fast_frames = int(window_cycles // round_trip_cycles)
        buckets = 2 * BUCKET_BYTES * BYTE_TIME_NS / PERIOD_NS
        fast_tolerance = 2 + math.ceil(buckets / round_trip_cycles)
        if BESIDE_SLOW_FRAMES <= BESIDE_WINDOW_FRAMES or fast_frames_given * (latency + 17) < window_cycles:
            raise ValueError("a tunnel may drain inside the window")
        script.op(OP_EXPECT_RATE, slow, slow_advance, (BESIDE_WINDOW_FRAMES << 16) | BESIDE_TOLERANCE)
        script.op(OP_EXPECT_RATE, fast, round_trip_bytes, (fast_frames << 16) | fast_tolerance)
        script.drain(timeout=200000)
        script.expect_count(fast)
        script.expect_count(slow)
    return script


# The case of round_trip_share with the queue manager's latency at 100 and
# then 120 cycles, round trips that the interface allows (up to 188 cycles
# at a bank's full rate). B is owed
# the same share, 1/W of line rate less two frames over 62 frame times, and
# A one frame a round trip. The weights are written once, and A is given
# fewer frames, enough to stay backlogged through the window at the longer
# round trips.
LONG_LATENCIES = (100, 120)
LONG_FAST_FRAMES = 300


def long_round_trip():
    return beside_case("c3_long_round_trip", LONG_LATENCIES, LONG_FAST_FRAMES)


# The case at queue-manager latencies of 139, 109 and 420 cycles, round
# trips of about 170, 140 and 450 cycles. B's frame time at 1/W, 480
# cycles, stays above each round trip plus 10, so B is owed the same share.
LONG_SHARE_LATENCIES = (139, 109, 420)
LONG_SHARE_FAST_FRAMES = 300


def long_trip_share():
    return beside_case("long_trip_share", LONG_SHARE_LATENCIES, LONG_SHARE_FAST_FRAMES)


# ============================================================================
# Eligibility behind the drain of a crowded shaping bucket
# ============================================================================

# In bank 0, 200 tunnels P (W = 16,384) and a tunnel T (W = 64) send first
# frames of 6 and 1,553 bytes, whose F lie at 98,304 and 99,392, on credit
# for exactly those frames. Their requeues of 1,000 and 64 bytes file every
# P at S = 98,304 in shaping fine bucket 96, with F beyond the fine span,
# and T at S = 99,392 in bucket 97 with F = 103,488. V jumps to 98,304, and
# credit then comes at line rate. Each P grant moves V by 1,000, so V has
# passed the end of T's bucket after the third and one bucket more after
# the fourth, while bank 0 still drains bucket 96. T must be eligible by
# then and granted ahead of the P that follow, less the one that its bank
# may already present: T's second frame must be among the first 201 + 6
# departures. The activations are given time to be filed before the
# credit, since the bank files them at about one in 4 cycles.
DRAIN_BANK = 0
DRAIN_CROWD = 200
DRAIN_CROWD_WEIGHT = 16384
DRAIN_LATE_WEIGHT = 64
DRAIN_CROWD_LENGTHS = (6, 1000)
DRAIN_LATE_LENGTHS = (1553, 64)
DRAIN_LATE_INDEX = 900
DRAIN_LEAD = 6
DRAIN_FILING = 1200


def drain_eligibility():
    script = Script("drain_eligibility", "A tunnel eligible one bucket on while its bank drains a crowded bucket")
    script.watchdog(200000)
    script.case()
    first = tunnel_of(DRAIN_BANK, 0)
    crowd = [tunnel_of(DRAIN_BANK, index) for index in range(DRAIN_CROWD)]
    late = tunnel_of(DRAIN_BANK, DRAIN_LATE_INDEX)
    script.set_weight_range(first, m.BANKS, DRAIN_CROWD, DRAIN_CROWD_WEIGHT)
    script.set_weight(late, DRAIN_LATE_WEIGHT)
    script.frames_range(first, m.BANKS, DRAIN_CROWD, 1, DRAIN_CROWD_LENGTHS[0])
    script.frames(late, 1, DRAIN_LATE_LENGTHS[0])
    script.settle(hold=DRAIN_FILING)
    script.frames_range(first, m.BANKS, DRAIN_CROWD, 1, DRAIN_CROWD_LENGTHS[1])
    script.frames(late, 1, DRAIN_LATE_LENGTHS[1])
    script.credit_add(DRAIN_CROWD * DRAIN_CROWD_LENGTHS[0] + DRAIN_LATE_LENGTHS[0])
    script.settle(hold=200)

    # the tags of the requeues, and V at the P's S
    crowd_start = script.shaper.tunnels[first].start
    late_entry = script.shaper.tunnels[late]
    if crowd_start >> m.FINE_SHIFT != 96 or late_entry.start >> m.FINE_SHIFT != 97:
        raise ValueError("P and T are not filed in buckets 96 and 97")
    if script.shaper.vtime != crowd_start:
        raise ValueError("the model leaves V at %d" % script.shaper.vtime)
    script.read(m.tunnel_address(first, m.FIELD_START_LO))
    script.read(m.tunnel_address(first, m.FIELD_FINISH_LO))
    script.read(m.tunnel_address(late, m.FIELD_START_LO))
    script.read(m.tunnel_address(late, m.FIELD_FINISH_LO))
    script.read(m.REG_VTIME_LO)

    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    departed = len(script.qm.order)
    script.expect_prefix(departed + DRAIN_LEAD, late, 2, 2)
    script.drain()
    for tunnel in crowd + [late]:
        script.expect_count(tunnel)
    return script


# ============================================================================
# A row of crowded shaping buckets drained behind a set-aside
# ============================================================================

# The case of design review findings C1 and C2. In bank 0, 20 tunnels in
# each shaping fine bucket from 96 to 103, each with W from 984 to 1,055 so
# that L x W of its 100-byte frames lies in that bucket. Their first frames
# start at V = 0, and their requeues file the second, the row frame, at
# S = L x W and F = 2 x L x W. V then jumps to the earliest S, and once
# credit comes each grant moves V by 100, so that V passes a bucket about
# every 10 grants while the bank drains 20 tunnels a bucket at 4 cycles
# each. The requeues of the row frames, which carry the third frames, are
# filed between the drained tunnels. Every F of a later bucket lies at
# least one fine bucket after every F of an earlier one.
#
# c1_resumed_drain takes the rule of the Lenzburg-SHP Shaper
# Specification, section 3.3, as C1 asks it to hold: a drain that is set
# aside reads its next tunnel before it is set aside again, so at most one
# later bucket is drained between two reads of one bucket. The section now
# states the present wait instead. c2_drain_order takes the order of
# section 3.3 without the exception for a set-aside drain that C2 added: a
# bank's departures follow F to within one fine bucket. A tunnel counts as
# eligible for it once V has passed the end of its S's fine bucket (section
# 2.3) by the transfer of that bucket: 19 tunnels ahead at 4 cycles each,
# while the requeue of each grant takes up to 5 cycles of the filing engine
# and one bank alone is granted at most once in 10 cycles, so at most 152
# cycles and 16 grants of 100 bytes.
ROW_BANK = 0
ROW_BUCKETS = range(96, 104)
ROW_PER_BUCKET = 20
ROW_LENGTH = 100
ROW_FRAMES = 3
ROW_WEIGHTS = (984, 1055)
ROW_FILING = 1000
ROW_TIMEOUT = 20000
ROW_DRAIN_STEPS = 1
ROW_ORDER = 2
ROW_TRANSFER_CYCLES = 4 * (ROW_PER_BUCKET - 1) * 10 // (10 - 5)
ROW_TRANSFER = math.ceil(ROW_TRANSFER_CYCLES / 10) * ROW_LENGTH


def row_tunnels():
    """(tunnel, W) of the row, 20 to a bucket, W spread over the bucket's range."""
    row = []
    for bucket in ROW_BUCKETS:
        low = max(ROW_WEIGHTS[0], -(-(bucket << m.FINE_SHIFT) // ROW_LENGTH))
        high = min(ROW_WEIGHTS[1], (((bucket + 1) << m.FINE_SHIFT) - 1) // ROW_LENGTH)
        for number in range(ROW_PER_BUCKET):
            row.append((tunnel_of(ROW_BANK, len(row)), low + number % (high - low + 1)))
    return row


def set_aside_row(name, title, check, allowance=0):
    script = Script(name, title)
    script.watchdog(100000)
    script.case()
    row = row_tunnels()
    for tunnel, weight in row:
        script.set_weight(tunnel, weight)
    for tunnel, weight in row:
        script.frames(tunnel, ROW_FRAMES, ROW_LENGTH)
    script.settle(hold=ROW_FILING)
    script.credit_add(len(row) * ROW_LENGTH)
    script.settle(hold=ROW_FILING)
    for tunnel, weight in row:
        entry = script.shaper.tunnels[tunnel]
        if entry.start != ROW_LENGTH * weight or entry.finish != 2 * ROW_LENGTH * weight:
            raise ValueError("%#x is filed at S = %d, F = %d" % (tunnel, entry.start, entry.finish))
        if entry.start >> m.FINE_SHIFT not in ROW_BUCKETS:
            raise ValueError("%#x starts outside the row" % tunnel)
    script.read(m.tunnel_address(row[0][0], m.FIELD_START_LO))
    script.read(m.tunnel_address(row[-1][0], m.FIELD_FINISH_LO))

    # V where the row starts, then the row frames' tags for the checks
    script.op(OP_RECORD_VTIME)
    for tunnel, weight in row:
        script.op(OP_ROW_TAGS, tunnel, ROW_LENGTH * weight, 2 * ROW_LENGTH * weight)
    script.credit_add(len(row) * ROW_LENGTH * (ROW_FRAMES - 1))
    script.op(OP_EXPECT_ROW, (ROW_LENGTH << 16) | check, allowance, ROW_TIMEOUT)
    script.drain()
    for tunnel, weight in row:
        script.expect_count(tunnel)
    return script


def resumed_drain():
    return set_aside_row("c1_resumed_drain", "A drain set aside again before it reads its next tunnel",
                         ROW_DRAIN_STEPS)


def drain_order():
    return set_aside_row("c2_drain_order", "F order among eligible tunnels behind a set-aside drain",
                         ROW_ORDER, ROW_TRANSFER)


# ============================================================================
# F order behind a set-aside drain
# ============================================================================

# The departures of a bank follow F to within one fine bucket (Lenzburg-SHP
# Shaper Specification, section 3.3), and a tunnel becomes eligible up to
# one fine bucket after V passes its S, plus the transfer of the tunnels
# ahead of it in its bucket (section 2.3). The bench allows a frame that
# transfer once V has passed the end of its S's fine bucket: 4 cycles for
# each tunnel filed after it into that bucket, doubled because the bank is
# granted at most once in 10 cycles and each grant's requeue takes up to 5
# cycles of the filing engine, and one commit loop of 10 cycles to present
# it. That time becomes V at the most grants that it can hold, each of the
# longest frame. A frame whose activation or requeue was taken counts only
# from the departure that comes a design round trip and a loop later.
ORDER_AHEAD_CYCLES = 8
ORDER_PRESENT_CYCLES = 10
ORDER_FILING_CYCLES = DESIGN_ROUND_TRIP + ORDER_PRESENT_CYCLES


def expect_order(script, grants_per_ten, longest):
    script.op(OP_EXPECT_ORDER, (ORDER_AHEAD_CYCLES << 24) | (ORDER_PRESENT_CYCLES << 16) | grants_per_ten,
              longest, ORDER_FILING_CYCLES)


# In bank 0, 200 tunnels P at the default W of 4,096 and 30 tunnels Q at
# W = 1,024 are activated at V = 0 with first frames of 24 and 97 + r bytes,
# so that P's F lie at 98,304 (fine bucket 96) and Q r's at
# (97 + r) x 1,024. Q's W is then raised to 4,096, and credit comes for
# exactly the first frames. The requeues, 20 cycles after each departure,
# file every P at S = 98,304 with F = S + 819,200 and Q r at
# S = (97 + r) x 1,024 with F = S + 860,160, so every Q's F lies at least 40
# fine buckets after every P's, and V jumps to 98,304. Credit then comes at
# line rate. V passes a Q bucket about every five grants while bank 0 drains
# the 200 P of bucket 96, and the drain reads a tunnel in at most 8 cycles
# where the bank is granted at most once in 10, so a P transferred and not
# yet granted always waits while P remain. Every P must therefore leave
# before any Q. The configuration rule is held by writing W = 1,048,575 to
# idle tunnels from tunnel 0 up.
SETASIDE_BANK = 0
SETASIDE_CROWD = 200
SETASIDE_CROWD_INDEX = 100
SETASIDE_CROWD_WEIGHT = m.DEFAULT_WEIGHT
SETASIDE_CROWD_LENGTHS = (24, 200)
SETASIDE_LATE = 30
SETASIDE_LATE_INDEX = 400
SETASIDE_LATE_WEIGHTS = (1024, 4096)
SETASIDE_LATE_FIRST = 97
SETASIDE_LATE_LENGTH = 210
SETASIDE_FRAMES = 2
SETASIDE_LATENCY = 20
SETASIDE_FILING = 1500


def setaside_order():
    script = Script("setaside_order", "F order of a bank behind the set-aside drain of a crowded bucket")
    script.watchdog(200000)
    script.latency(SETASIDE_LATENCY, SETASIDE_LATENCY)
    script.case()
    crowd = [tunnel_of(SETASIDE_BANK, SETASIDE_CROWD_INDEX + number) for number in range(SETASIDE_CROWD)]
    late = [tunnel_of(SETASIDE_BANK, SETASIDE_LATE_INDEX + number) for number in range(SETASIDE_LATE)]

    # configuration rule with Q at its first weight
    busy = {tunnel: SETASIDE_CROWD_WEIGHT for tunnel in crowd}
    busy.update({tunnel: SETASIDE_LATE_WEIGHTS[0] for tunnel in late})
    raised = idle_weights_for_rule(busy)
    if raised != list(range(len(raised))):
        raise ValueError("the raised weights reach a busy tunnel")
    script.set_weight_range(0, 1, len(raised), m.WEIGHT_MAX)
    for tunnel in late:
        script.set_weight(tunnel, SETASIDE_LATE_WEIGHTS[0])

    # first frames, then Q's new weight before its requeue
    script.frames_range(crowd[0], m.BANKS, SETASIDE_CROWD, 1, SETASIDE_CROWD_LENGTHS[0])
    for number, tunnel in enumerate(late):
        script.frames(tunnel, 1, SETASIDE_LATE_FIRST + number)
    script.settle(hold=SETASIDE_FILING)
    for tunnel in late:
        script.set_weight(tunnel, SETASIDE_LATE_WEIGHTS[1])
    script.frames_range(crowd[0], m.BANKS, SETASIDE_CROWD, SETASIDE_FRAMES, SETASIDE_CROWD_LENGTHS[1])
    for tunnel in late:
        script.frames(tunnel, SETASIDE_FRAMES, SETASIDE_LATE_LENGTH)
    first_bytes = SETASIDE_CROWD * SETASIDE_CROWD_LENGTHS[0]
    first_bytes += sum(SETASIDE_LATE_FIRST + number for number in range(SETASIDE_LATE))
    script.credit_add(first_bytes)
    script.settle(hold=SETASIDE_FILING)

    # the requeues' tags and V at P's S
    crowd_start = SETASIDE_CROWD_LENGTHS[0] * SETASIDE_CROWD_WEIGHT
    for tunnel in crowd:
        entry = script.shaper.tunnels[tunnel]
        if entry.start != crowd_start or entry.finish != crowd_start + SETASIDE_CROWD_LENGTHS[1] * SETASIDE_CROWD_WEIGHT:
            raise ValueError("%#x is filed at S = %d, F = %d" % (tunnel, entry.start, entry.finish))
    for number, tunnel in enumerate(late):
        entry = script.shaper.tunnels[tunnel]
        start = (SETASIDE_LATE_FIRST + number) * SETASIDE_LATE_WEIGHTS[0]
        if entry.start != start or entry.finish != start + SETASIDE_LATE_LENGTH * SETASIDE_LATE_WEIGHTS[1]:
            raise ValueError("%#x is filed at S = %d, F = %d" % (tunnel, entry.start, entry.finish))
    if script.shaper.vtime != crowd_start:
        raise ValueError("the model leaves V at %d" % script.shaper.vtime)
    for tunnel in (crowd[0], late[0], late[-1]):
        script.read(m.tunnel_address(tunnel, m.FIELD_START_LO))
        script.read(m.tunnel_address(tunnel, m.FIELD_FINISH_LO))
    script.read(m.REG_VTIME_LO)

    # line rate, then the checks over the departures that follow
    for tunnel in crowd + late:
        entry = script.shaper.tunnels[tunnel]
        script.op(OP_ORDER_TAGS, tunnel, entry.start, entry.finish - entry.start)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    script.drain()
    for tunnel in crowd + late:
        script.expect_count(tunnel)
    expect_order(script, 1, SETASIDE_LATE_LENGTH)
    script.op(OP_EXPECT_GROUP_FIRST, (crowd[0] << 16) | SETASIDE_CROWD, (late[0] << 16) | SETASIDE_LATE, m.BANKS)
    return script


# The case of setaside_order with the crowded bucket split. 100 tunnels R
# are filed into shaping fine bucket 96 after 100 tunnels P, so the drain
# reads them first. R's 230-byte frames give F = 1,040,384 (fine bucket
# 1,016), after every Q's, and P keep F = 917,504 (fine bucket 896). The
# first frames of bucket 96 leave in list order: the first tunnel filed
# becomes the candidate at the head and the rest are linked behind it, last
# filed first. One P is therefore activated first, then every R and then the
# other P, so that every P leaves before any R and the requeues file R last.
# The F less S offset that the order hold takes from the set-aside bucket is
# then R's, and P, whose L x W is smaller, can be overtaken by Q whose F lie
# between the two. Every P is still required before any Q.
SETASIDE_REST = 100
SETASIDE_REST_INDEX = 100
SETASIDE_REST_LENGTH = 230
SETASIDE_REST_CROWD_INDEX = 200


def setaside_rest_order():
    script = Script("setaside_rest_order", "F order behind a set-aside drain whose first tunnels have late F")
    script.watchdog(200000)
    script.latency(SETASIDE_LATENCY, SETASIDE_LATENCY)
    script.case()
    rest = [tunnel_of(SETASIDE_BANK, SETASIDE_REST_INDEX + number) for number in range(SETASIDE_REST)]
    crowd = [tunnel_of(SETASIDE_BANK, SETASIDE_REST_CROWD_INDEX + number) for number in range(SETASIDE_REST)]
    late = [tunnel_of(SETASIDE_BANK, SETASIDE_LATE_INDEX + number) for number in range(SETASIDE_LATE)]

    # configuration rule with Q at its first weight
    busy = {tunnel: SETASIDE_CROWD_WEIGHT for tunnel in rest + crowd}
    busy.update({tunnel: SETASIDE_LATE_WEIGHTS[0] for tunnel in late})
    raised = idle_weights_for_rule(busy)
    if raised != list(range(len(raised))):
        raise ValueError("the raised weights reach a busy tunnel")
    script.set_weight_range(0, 1, len(raised), m.WEIGHT_MAX)
    for tunnel in late:
        script.set_weight(tunnel, SETASIDE_LATE_WEIGHTS[0])

    # first frames, one P, every R, then the other P
    script.frames(crowd[0], 1, SETASIDE_CROWD_LENGTHS[0])
    script.frames_range(rest[0], m.BANKS, SETASIDE_REST, 1, SETASIDE_CROWD_LENGTHS[0])
    script.frames_range(crowd[1], m.BANKS, SETASIDE_REST - 1, 1, SETASIDE_CROWD_LENGTHS[0])
    for number, tunnel in enumerate(late):
        script.frames(tunnel, 1, SETASIDE_LATE_FIRST + number)
    script.settle(hold=SETASIDE_FILING)
    for tunnel in late:
        script.set_weight(tunnel, SETASIDE_LATE_WEIGHTS[1])
    script.frames_range(rest[0], m.BANKS, SETASIDE_REST, SETASIDE_FRAMES, SETASIDE_REST_LENGTH)
    script.frames_range(crowd[0], m.BANKS, SETASIDE_REST, SETASIDE_FRAMES, SETASIDE_CROWD_LENGTHS[1])
    for tunnel in late:
        script.frames(tunnel, SETASIDE_FRAMES, SETASIDE_LATE_LENGTH)
    first_bytes = 2 * SETASIDE_REST * SETASIDE_CROWD_LENGTHS[0]
    first_bytes += sum(SETASIDE_LATE_FIRST + number for number in range(SETASIDE_LATE))
    script.credit_add(first_bytes)
    script.settle(hold=SETASIDE_FILING)

    # the requeues' tags and V at the bucket's start
    crowd_start = SETASIDE_CROWD_LENGTHS[0] * SETASIDE_CROWD_WEIGHT
    for group, length in ((rest, SETASIDE_REST_LENGTH), (crowd, SETASIDE_CROWD_LENGTHS[1])):
        for tunnel in group:
            entry = script.shaper.tunnels[tunnel]
            if entry.start != crowd_start or entry.finish != crowd_start + length * SETASIDE_CROWD_WEIGHT:
                raise ValueError("%#x is filed at S = %d, F = %d" % (tunnel, entry.start, entry.finish))
    for number, tunnel in enumerate(late):
        entry = script.shaper.tunnels[tunnel]
        start = (SETASIDE_LATE_FIRST + number) * SETASIDE_LATE_WEIGHTS[0]
        if entry.start != start or entry.finish != start + SETASIDE_LATE_LENGTH * SETASIDE_LATE_WEIGHTS[1]:
            raise ValueError("%#x is filed at S = %d, F = %d" % (tunnel, entry.start, entry.finish))
    if script.shaper.vtime != crowd_start:
        raise ValueError("the model leaves V at %d" % script.shaper.vtime)
    for tunnel in (rest[0], crowd[0], late[0], late[-1]):
        script.read(m.tunnel_address(tunnel, m.FIELD_START_LO))
        script.read(m.tunnel_address(tunnel, m.FIELD_FINISH_LO))
    script.read(m.REG_VTIME_LO)

    # line rate, then the checks over the departures that follow
    for tunnel in rest + crowd + late:
        entry = script.shaper.tunnels[tunnel]
        script.op(OP_ORDER_TAGS, tunnel, entry.start, entry.finish - entry.start)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    script.drain()
    for tunnel in rest + crowd + late:
        script.expect_count(tunnel)
    expect_order(script, 1, max(SETASIDE_REST_LENGTH, SETASIDE_LATE_LENGTH))
    script.op(OP_EXPECT_GROUP_FIRST, (crowd[0] << 16) | SETASIDE_REST, (late[0] << 16) | SETASIDE_LATE, m.BANKS)
    return script


# 1,024 tunnels, 256 in each bank, at W = 1,040 with 125-byte frames, all
# backlogged on line-rate credit, so that they are activated while V moves
# and their tags spread over the buckets. The F order of every bank's
# departures is checked as in setaside_order, with V taken at four grants
# in 10 cycles of 125 bytes. Each tunnel's tags follow from its last F,
# read back after the drain. The idle tunnels keep the default weight: they
# file no tags, and the order rule does not rest on the configuration rule.
BACKLOG_PER_BANK = 256
BACKLOG_WEIGHT = 1040
BACKLOG_LENGTH = 125
BACKLOG_FRAMES = 3
BACKLOG_LATENCY = 20


def drain_row_order():
    script = Script("drain_row_order", "F order of every bank with 256 backlogged tunnels in each")
    script.watchdog(400000)
    script.latency(BACKLOG_LATENCY, BACKLOG_LATENCY)
    script.case()
    tunnels = m.BANKS * BACKLOG_PER_BANK
    script.set_weight_range(0, 1, tunnels, BACKLOG_WEIGHT)
    script.op(OP_ORDER_MEMBERS, (0 << 16) | 1, tunnels, BACKLOG_LENGTH * BACKLOG_WEIGHT)
    script.op(OP_CREDIT, CREDIT_LINE_RATE)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    script.frames_range(0, 1, tunnels, BACKLOG_FRAMES, BACKLOG_LENGTH)
    script.drain()
    for tunnel in range(tunnels):
        script.expect_count(tunnel)
    expect_order(script, m.BANKS, BACKLOG_LENGTH)
    return script


# ============================================================================
# Throughput behind the drain order
# ============================================================================

class DrawnQueueManager(m.QueueManager):
    """The queue manager with frame lengths drawn for some tunnels, as the
    testbench draws them: xorshift32 on a state seeded by the script's seed
    and the tunnel, one draw for the first frame and one at each requeue
    that carries a frame."""

    def __init__(self, shaper):
        super().__init__(shaper)
        self.draws = {}
        self.draw_range = (0, 0)

    def next_length(self, tunnel):
        state = self.draws[tunnel]
        state ^= (state << 13) & FULL
        state ^= state >> 17
        state ^= (state << 5) & FULL
        self.draws[tunnel] = state
        low, high = self.draw_range
        return low + state % (high - low + 1)

    def add_drawn(self, tunnel, frames, seed):
        state = (seed * 0x9E3779B1 + (tunnel + 1) * 0x85EBCA6B) & FULL
        self.draws[tunnel] = state or 1
        self.add_frames(tunnel, frames, self.next_length(tunnel))

    def _requeue(self, tunnel):
        if tunnel in self.draws and self.backlog[tunnel] > 0:
            self.length[tunnel] = self.next_length(tunnel)
        super()._requeue(tunnel)


# 1,024 tunnels, 256 in each bank and taken in turn over the banks, at
# W = 1,040 with 125-byte frames, and the fewest idle tunnels raised to the
# largest W that hold the configuration rule. Every frame moves a tunnel's
# tags 130,000 byte times on, so each round of 1,024 departures leaves V
# 2,000 short of the next start tags, which all fall in one shaping fine
# bucket of each bank. Credit comes at exactly line rate at 1.2 GHz, 41,
# 42 and 42 bytes in turn, so no design can depart faster than one frame
# every 3 cycles. The window opens 2,000 cycles after the credit starts,
# once the first round has passed, and ends in the fifth round, so eight
# frames a tunnel keep every tunnel backlogged through it.
#
# At a round's end nothing is eligible until the last departure's requeue
# has been filed, one round trip of the design and the queue manager, in
# which line rate returns 3,500 bytes. A shaper that keeps up therefore
# holds the credit count below that, and one that loses 1% of line rate
# passes it within the window.
LINE_ROUND_PER_BANK = 256
LINE_ROUND_WEIGHT = 1040
LINE_ROUND_LENGTH = 125
LINE_ROUND_FRAMES = 8
LINE_ROUND_LATENCY = 20
LINE_ROUND_DARK = 200
LINE_ROUND_WINDOW = (2000, 12000)
LINE_ROUND_INTERVAL_MILLI = 3000
PACED_BYTES = 125
PACED_CYCLES = 3
LINE_ROUND_CREDIT_LIMIT = -(-(DESIGN_ROUND_TRIP + LINE_ROUND_LATENCY) * PACED_BYTES // PACED_CYCLES)


def line_rate_rounds():
    script = Script("line_rate_rounds", "1,024 tunnels in rounds at exactly line rate, one departure in 3 cycles")
    script.watchdog(600000)
    script.latency(LINE_ROUND_LATENCY, LINE_ROUND_LATENCY)
    script.case()
    tunnels = m.BANKS * LINE_ROUND_PER_BANK
    busy = {tunnel: LINE_ROUND_WEIGHT for tunnel in range(tunnels)}
    raised = idle_weights_for_rule(busy)
    if raised != list(range(tunnels, tunnels + len(raised))):
        raise ValueError("the raised weights are not one run above the busy tunnels")
    script.set_weight_range(0, 1, tunnels, LINE_ROUND_WEIGHT)
    script.set_weight_range(tunnels, 1, len(raised), m.WEIGHT_MAX)

    script.frames_range(0, 1, tunnels, LINE_ROUND_FRAMES, LINE_ROUND_LENGTH)
    script.wait(LINE_ROUND_DARK)
    script.op(OP_CREDIT, CREDIT_PACED, PACED_BYTES, PACED_CYCLES)
    script.unlimited = True
    script.shaper.unlimited_credit = True
    script.op(OP_EXPECT_CYCLE_WINDOW, LINE_ROUND_WINDOW[0], LINE_ROUND_WINDOW[1],
              (LINE_ROUND_INTERVAL_MILLI << 16) | LINE_ROUND_CREDIT_LIMIT)

    script.drain(timeout=400000)
    for tunnel in range(tunnels):
        script.expect_count(tunnel)
    script.read(m.REG_DEPARTURES)
    return script


# Beyond line rate: n tunnels in each bank, taken in turn, at W = 4n so
# that their rates add up to exactly 1, the idle tunnels at the reset W as
# in the workload run, 400 frames each whose lengths are drawn uniformly
# from 64 to 1,500 bytes, and credit far beyond line rate. Each draw is a
# count a bank and a seed of the lengths. The window opens 3,000 cycles
# after the credit starts and spans 15,000 cycles, about 6,000 departures.
# Of the draws of 14, 15 and 16 tunnels at seeds 1 to 6, the three kept
# are among those that the order hold of release 1.4 takes above 3 cycles.
BEYOND_FRAMES = 400
BEYOND_LENGTHS = (64, 1500)
BEYOND_LATENCY = 20
BEYOND_WINDOW = (3000, 15000)
BEYOND_INTERVAL_MILLI = 3000
BEYOND_DRAWS = ((14, 2), (15, 2), (16, 4))


def beyond_draw(per_bank, seed):
    def build():
        script = Script("beyond_%d_%d" % (per_bank, seed),
                        "%d tunnels in each bank beyond line rate, lengths of seed %d" % (per_bank, seed))
        script.qm = DrawnQueueManager(script.shaper)
        script.watchdog(600000)
        script.latency(BEYOND_LATENCY, BEYOND_LATENCY)
        script.case()
        tunnels = m.BANKS * per_bank
        script.set_weight_range(0, 1, tunnels, tunnels)

        script.credit_unlimited()
        script.op(OP_LENGTH_DRAW, seed, BEYOND_LENGTHS[0], BEYOND_LENGTHS[1])
        script.op(OP_FRAMES_DRAWN, (0 << 16) | 1, tunnels, BEYOND_FRAMES)
        script.qm.draw_range = BEYOND_LENGTHS
        for tunnel in range(tunnels):
            script.qm.add_drawn(tunnel, BEYOND_FRAMES, seed)
        script.op(OP_EXPECT_CYCLE_WINDOW, BEYOND_WINDOW[0], BEYOND_WINDOW[1], BEYOND_INTERVAL_MILLI << 16)

        script.drain(timeout=200000)
        for tunnel in range(tunnels):
            script.expect_count(tunnel)
        script.read(m.REG_DEPARTURES)
        return script
    return build


def beyond_line_rate():
    return combined("beyond_line_rate", "Tunnels of drawn lengths beyond line rate, one departure in 3 cycles",
                    [beyond_draw(per_bank, seed) for per_bank, seed in BEYOND_DRAWS])


# ============================================================================
# Combined runs
# ============================================================================

def combined(name, title, builds):
    """Plays the scripts of several builds in one run. Before each one after
    the first, the bench and both resets return to their power-on state, so
    every phase keeps the checks that it has as a run of its own."""
    script = Script(name, title)
    for number, build in enumerate(builds):
        if number:
            script.op(OP_RESTART)
        script.lines.extend(build().lines)
    return script


def held_phases():
    return combined("held_phases", "A jump after every grant, full outstanding tables, held and released departures",
                    (every_jump, grant_edges, held_release, release_index))


def bank_edges():
    return combined("bank_edges", "Compare edges of bank 0, weight writes against requeues, covers one bucket on, "
                    "expiry after reads, F order behind a set-aside drain",
                    (bank_compares, next_covers, expiry_reads, setaside_order))


def race_phases():
    return combined("race_phases", "Stale picks, idle-stale marks, an activation behind a burst, linked weight writes, "
                    "F order behind a set-aside drain", (stale_picks, port_races, setaside_order))


BUILDS = (workload, commit_loop, backpressure, events, registers, jumps, wheels, wrap, resets, wide,
          paced, round_trip, departure_hold, intake_expiry, held_release, lost_requeue, weight_races,
          every_jump, hidden_held, passed_held, pace_cap, long_trip, wrap_fast, reset_stale_requeue, grant_edges,
          short_frames, release_index, bucket_carries, stale_picks, held_phases, bank_edges,
          race_phases, passed_slots, departure_spacing, jump_across_banks, crowded_banks, weight_at_load,
          round_trip_share, drain_eligibility, resumed_drain, drain_order, long_round_trip, setaside_order,
          setaside_rest_order, drain_row_order, long_trip_share, line_rate_rounds, beyond_line_rate)


def main():
    """Writes every script, or only those named on the command line."""
    names = sys.argv[1:]
    for build in BUILDS:
        script = build()
        if names and script.name not in names:
            continue
        path = script.save()
        print("wrote", os.path.relpath(path))


if __name__ == "__main__":
    main()
