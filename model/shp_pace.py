# ============================================================================
# shp_pace.py  Cycle model of the advance of virtual time
# ============================================================================
import argparse
import heapq
import random
import sys

LINE = 125 / 3
FINE_SHIFT = 10
BUCKET = 1 << FINE_SHIFT
PACE_SHIFT = 10
MAX_OUTSTANDING = 16
RELEASE_HOLD = 4
MARK_LIMIT = 127
RELEASE_LAG = 128
PASS_FINE = 3
LEAD_LIMIT = 7
PACE_AHEAD = 375
PASS = 16
COVER_CYCLES = 7
PACE_HOLD = 16
INF = float("inf")

# Bank outputs in cycles after the selector's decision (loop cycle 3). A
# pop that starts no reload still takes the candidate path for its
# write-back, so the choose step presents the next candidate CHOOSE_LATE
# cycles after a reload would have.
GRANT_SEEN = 2
RELOAD_BOUND = 3
NEXT_PRESENT = 8
CHOOSE_LATE = 5
WITHDRAW_PRESENT = 12

# Drain of a passed shaping fine bucket: head read and cool-down, each
# tunnel's table read and filing, and the choose step after it
DRAIN_FIXED = 5
DRAIN_TUNNEL = 4
DRAIN_PRESENT = 4

# Grant to transfer at the departure port, and requeue at the top to its rq_done
TRANSFER = 6
FILING = 24


def bucket(tag):
    return int(tag) >> FINE_SHIFT


def line_count(cycle):
    return (125 * cycle) // 3


# ----------------------------------------------------------------------------
# Tunnels and banks
# ----------------------------------------------------------------------------

class Tunnel:
    def __init__(self, ident, bank, weight, length, start, name, frames=None, lost=False):
        self.ident = ident
        self.bank = bank
        self.weight = weight
        self.length = length
        self.start = start
        self.finish = start + length * weight
        self.name = name
        self.frames = frames
        self.lost = lost
        self.released = False
        self.in_flight = False
        self.departures = 0
        self.grant_cycles = []


class Wheel:
    def __init__(self):
        self.lists = {}
        self.heap = []

    def insert(self, key, tunnel):
        b = bucket(key)
        if not self.lists.get(b):
            self.lists[b] = []
            heapq.heappush(self.heap, b)
        self.lists[b].append(tunnel)
        return b

    def first(self):
        while self.heap and not self.lists.get(self.heap[0]):
            heapq.heappop(self.heap)
        return self.heap[0] if self.heap else None

    def empty(self):
        return self.first() is None


class Output:
    def __init__(self):
        self.valid = False
        self.seq = 0
        self.elig = False
        self.shape_valid = False
        self.shape_start = INF
        self.below = True
        self.finish = 0
        self.length = 0
        self.start = 0
        self.pending = False
        self.last = False
        self.more = True


class Bank:
    def __init__(self, index, sim):
        self.index = index
        self.sim = sim
        self.shaping = Wheel()
        self.scheduling = Wheel()
        self.cand = None
        self.cand_wheel = None
        self.cand_bucket = None
        self.cand_last = False
        self.seq = 0
        self.next_present = 0
        self.reload_granted = None
        self.reload_bound = None
        self.withdrawn = None
        self.filings = []
        self.pending_last = -100
        self.drain = None
        self.reload_until = -100
        self.reloading = False
        self.ghost = None
        self.history = []

    def file(self, tunnel, cycle):
        view = self.sim.vtime(cycle - 1)
        tunnel.in_flight = False
        if tunnel.frames is not None and len(tunnel.grant_cycles) >= tunnel.frames:
            # drained, a requeue of length 0
            tunnel.released = False
            self.sim.rq_done(self.index, tunnel, cycle)
            return
        if not tunnel.released:
            self.sim.check_lag(tunnel, view, cycle)
        tunnel.start = max(view, tunnel.finish) if tunnel.released else tunnel.finish
        tunnel.released = False
        tunnel.finish = tunnel.start + tunnel.length * tunnel.weight
        self.put(tunnel, view)
        self.sim.rq_done(self.index, tunnel, cycle)

    def put(self, tunnel, view):
        if tunnel.start <= view:
            wheel, rank = "df", (0, bucket(tunnel.finish))
            b = self.scheduling.insert(tunnel.finish, tunnel)
        else:
            wheel, rank = "sf", (1, bucket(tunnel.start))
            b = self.shaping.insert(tunnel.start, tunnel)
        if self.cand is None:
            return
        if (wheel, b) == (self.cand_wheel, self.cand_bucket):
            # linked behind the candidate, which stays at the head
            items = (self.scheduling if wheel == "df" else self.shaping).lists[b]
            items.remove(tunnel)
            items.insert(0, tunnel)
            self.cand_last = False
        elif rank < (0 if self.cand_wheel == "df" else 1, self.cand_bucket):
            self.withdraw()

    def withdraw(self):
        cycle = self.sim.cycle
        wheel = self.scheduling if self.cand_wheel == "df" else self.shaping
        key = self.cand.finish if self.cand_wheel == "df" else self.cand.start
        wheel.insert(key, self.cand)
        self.withdrawn = (self.cand, self.seq, cycle + 4, self.cand_wheel, bucket(key))
        self.cand = None
        self.next_present = max(self.next_present, cycle + WITHDRAW_PRESENT)

    def choose(self, draining):
        wheel_name, wheel = "df", self.scheduling
        b = wheel.first()
        if b is None:
            wheel_name, wheel = "sf", self.shaping
            b = None if draining else wheel.first()
        if b is None:
            return
        self.cand = wheel.lists[b].pop()
        self.cand_wheel = wheel_name
        self.cand_bucket = b
        self.cand_last = not wheel.lists[b]
        self.seq += 1

    def grant(self, seq, decided):
        if self.cand is not None and seq == self.seq:
            tunnel, wheel_name, b, last = self.cand, self.cand_wheel, self.cand_bucket, self.cand_last
            self.cand = None
        elif self.withdrawn is not None and seq == self.withdrawn[1] and self.sim.cycle <= self.withdrawn[2]:
            tunnel, _, _, wheel_name, b = self.withdrawn
            (self.scheduling if wheel_name == "df" else self.shaping).lists[b].remove(tunnel)
            last = True
            self.withdrawn = None
        else:
            raise RuntimeError("grant for a candidate that bank %d does not hold" % self.index)
        self.ghost = (tunnel, seq, last, decided + GRANT_SEEN)
        tunnel.in_flight = True
        # A reload starts only from the link or the lookahead of the granted
        # candidate's own wheel. Otherwise the choose step finds the next
        # bucket once the pop's write-back has left the candidate path, and
        # it takes no bucket that a drain needs.
        own = self.scheduling if wheel_name == "df" else self.shaping
        self.reloading = not last or not own.empty()
        present = NEXT_PRESENT if self.reloading else NEXT_PRESENT + CHOOSE_LATE
        self.next_present = max(self.next_present, decided + present)
        self.reload_until = self.next_present
        self.reload_granted = None
        if wheel_name == "sf":
            if not last:
                self.reload_bound = (b + 1) * BUCKET
            else:
                ahead = self.shaping.first()
                self.reload_bound = None if ahead is None else (ahead + 1) * BUCKET
            self.reload_granted = decided
        return tunnel

    def step(self, cycle):
        view = self.sim.vtime(cycle - 2)
        while self.filings and self.filings[0][0] <= cycle:
            _, _, tunnel = heapq.heappop(self.filings)
            self.file(tunnel, cycle)
        if self.withdrawn is not None and cycle > self.withdrawn[2]:
            self.withdrawn = None
        draining, blocked = self.drain_step(cycle, view)
        if self.cand is None and cycle >= self.next_present:
            self.choose(blocked)
            self.reload_granted = None

        out = Output()
        out.seq = self.seq
        shown, last = self.cand, self.cand_last
        ghost = self.ghost is not None and cycle <= self.ghost[3]
        if ghost:
            shown, out.seq, last = self.ghost[0], self.ghost[1], self.ghost[2]
        if shown is not None:
            out.valid = True
            out.elig = shown.start <= view
            out.finish = shown.finish
            out.length = shown.length
            out.start = shown.start
            out.last = last
        # The first occupied bucket bounds the shaping fine wheel beside an
        # eligible candidate; otherwise its current bucket does, which never
        # passes the bucket of V
        first = self.shaping.first()
        if first is None:
            current = None
        elif self.cand is not None and self.cand_wheel == "df":
            current = first * BUCKET
        else:
            current = min(first, bucket(view)) * BUCKET
        out.more = not self.scheduling.empty()

        # shape_start, the first bound of section 3.4 that applies
        if ghost:
            if self.reload_granted is not None:
                out.shape_valid, out.shape_start, out.below = True, shown.start, False
            elif current is not None:
                out.shape_valid, out.shape_start = True, current
        elif self.cand is not None and self.cand_wheel == "sf":
            out.shape_valid, out.shape_start, out.below = True, self.cand.start, False
        elif (self.reload_granted is not None and cycle >= self.reload_granted + RELOAD_BOUND
              and self.reload_bound is not None):
            out.shape_valid, out.shape_start = True, self.reload_bound
        elif current is not None:
            out.shape_valid, out.shape_start = True, current
        if draining or (not self.scheduling.empty() and not (out.valid and out.elig)):
            self.pending_last = cycle
        out.pending = cycle - self.pending_last <= 2
        self.history.append(out)

    # A shaping fine bucket that V has passed is moved to the scheduling
    # calendar, and the bank is pending while the drain is needed or runs
    # (section 3.8). The drain waits while the bucket is claimed: by the
    # candidate, which is withdrawn for it, by a withdrawn candidate that a
    # grant can still pop, or by the reload after a grant, whose tunnel is
    # then loaded and withdrawn. Returns (pending, choose blocked).
    def drain_step(self, cycle, view):
        if self.drain is not None:
            b, end = self.drain
            if cycle < end:
                return True, True
            for tunnel in self.shaping.lists.get(b, []):
                moved = self.scheduling.insert(tunnel.finish, tunnel)
                if self.cand is not None and self.cand_wheel == "df" and moved < self.cand_bucket:
                    self.withdraw()
            self.shaping.lists[b] = []
            self.drain = None
            self.next_present = max(self.next_present, cycle + DRAIN_PRESENT)
        first = self.shaping.first()
        if self.cand is not None and self.cand_wheel == "sf":
            first = self.cand_bucket if first is None else min(first, self.cand_bucket)
        if first is None or first >= bucket(view):
            return False, False
        if self.cand is not None and self.cand_wheel == "sf" and self.cand_bucket == first:
            self.withdraw()
        elif self.cand is None and cycle <= self.reload_until and self.reloading:
            return True, False
        elif not (self.withdrawn is not None and self.withdrawn[3] == "sf" and self.withdrawn[4] == first):
            self.drain = (first, cycle + DRAIN_FIXED + DRAIN_TUNNEL * len(self.shaping.lists[first]))
        return True, True

    def waiting_starts(self):
        first = self.shaping.first()
        starts = [] if first is None else [t.start for t in self.shaping.lists[first]]
        if self.cand is not None and self.cand_wheel == "sf":
            starts.append(self.cand.start)
        if self.withdrawn is not None and self.withdrawn[3] == "sf":
            starts.append(self.withdrawn[0].start)
        return starts


# ----------------------------------------------------------------------------
# Selector
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, tunnel, finish, transfer):
        self.tunnel = tunnel
        self.finish = finish
        self.transfer = transfer
        self.distance = None
        self.short = False
        self.far = False
        self.pass_point = None
        self.mark = None
        self.lead = 0
        self.span_passed = False
        self.passed = False
        self.released = False

    # dep_sent pops the entry: distance in whole units, and for a short
    # departure the pass point in eighths of a unit, never early
    def send(self, v, count):
        finish = int(self.finish)
        v = int(v)
        self.distance = (finish >> PACE_SHIFT) + 1 - (v >> PACE_SHIFT)
        self.short = self.distance < RELEASE_HOLD
        self.far = not self.short and self.distance > MARK_LIMIT
        if self.short:
            fine = PACE_SHIFT - PASS_FINE
            eighths = (count >> fine) + (finish >> fine) + 1 - (v >> fine)
            self.pass_point = (eighths >> PASS_FINE) + 1

    # the first visit writes the release mark and keeps the pass point as
    # a lead before it
    def write_mark(self, count):
        base = (count >> PACE_SHIFT) + 1
        if self.short:
            self.mark = base + RELEASE_HOLD
            self.lead = min(self.mark - self.pass_point, LEAD_LIMIT)
        else:
            self.mark = base + (MARK_LIMIT if self.far else self.distance)


class Sim:
    def __init__(self, tunnels, latency, vtime=0):
        self.latency = latency
        self.tunnels = tunnels
        self.banks = [Bank(b, self) for b in range(4)]
        self.cycle = 0
        self.start = vtime
        self.v = [vtime]
        self.credit = 0.0
        self.blocked = [None] * 4
        self.rotate = 0
        self.cover = None
        self.last_grant = -100
        self.last_jump = -100
        self.last_change = -100
        self.tables = [[] for _ in range(4)]
        self.inserts = []
        self.removals = []
        self.arrivals = []
        self.grant_finish = {}
        self.pair = (INF, INF)
        self.running_pair = (INF, INF)
        self.track = 0
        self.pace_hold = 0
        self.stand = False
        self.stand_next = False
        self.stand_passed = False
        self.search_kind = None
        self.held_bound = []
        self.pace_bound = []
        self.measure_from = None
        self.grants = 0
        self.fast_grants = 0
        self.jumps = {}
        self.worst_pass = 0
        self.lag_releases = 0
        self.worst_held_lag = 0
        self.worst_start_lag = 0
        self.lag_excess = 0
        self.paced_cycles = 0
        self.paced_advance = 0
        self.stand_cycles = 0
        self.blocked_cycles = 0
        self.order = []
        for t in tunnels:
            self.banks[t.bank].put(t, vtime)

    def vtime(self, cycle):
        return self.v[max(cycle, 0)]

    def measuring(self, cycle):
        return self.measure_from is not None and cycle >= self.measure_from

    def rq_done(self, bank, tunnel, cycle):
        self.removals.append((cycle + 1, bank, tunnel))

    # Bank bounds as the selector sees them in cycle x
    def covered(self, bank, x):
        c = self.cover
        return c is not None and c[1] == bank and c[0] < x <= c[3]

    def source(self, bank, x):
        if self.covered(bank, x):
            return self.cover[2]
        out = self.banks[bank].history[x - 1]
        return out.shape_start if out.shape_valid else INF

    def check_lag(self, tunnel, view, cycle):
        # a start tag trails V by at most RELEASE_LAG, one frame, and V's
        # advance in a pass and the release's way to the bank
        lag = view - tunnel.start
        self.worst_start_lag = max(self.worst_start_lag, lag)
        advance = view - self.vtime(cycle - 1 - PASS - 4)
        excess = lag - tunnel.length * tunnel.weight - advance - (RELEASE_LAG << PACE_SHIFT)
        self.lag_excess = max(self.lag_excess, excess)

    def check_pass(self, target):
        # a jump may pass a waiting start tag by at most one fine bucket
        starts = [s for bank in self.banks for s in bank.waiting_starts()]
        if starts:
            self.worst_pass = max(self.worst_pass, target - min(starts))

    # Jump search, sources sampled five cycles before the decision
    def search(self, d):
        x = d - 5
        if x < 2:
            return None
        if not any(self.banks[b].history[x - 1].shape_valid for b in range(4)):
            return None
        best, source, kind, cover = INF, None, "shape", INF
        for b in range(4):
            tag = self.source(b, x)
            if self.covered(b, x):
                cover = min(cover, tag)
            elif tag < best:
                best, source = tag, b
        if self.held_bound[x] < best:
            best, source, kind = self.held_bound[x], None, "held"
        if self.pace_bound[x] < best:
            best, source, kind = self.pace_bound[x], None, "pace"
        if best == INF or cover < best or not (self.vtime(d - 2) < best):
            return None
        if source is not None and self.banks[source].history[d - 2].shape_start != best:
            return None
        self.search_kind = kind
        return best

    # Fast grant, compares registered in cycle d - 1 from cycle d - 2
    def fast_pick(self, d):
        x = d - 1 - 3
        if x < 2:
            return None
        view = self.vtime(d - 1)
        bound = min(self.held_bound[d - 2], self.pace_bound[d - 2])
        for c in range(4):
            out = self.banks[c].history[x - 1]
            if not (out.valid and not out.elig and out.shape_valid and not out.below):
                continue
            s = out.shape_start
            if self.covered(c, d - 1) or self.covered(c, x) or s > bound or not view < s:
                continue
            first = True
            for b in range(4):
                if b == c:
                    continue
                tag = self.cover[2] if self.covered(b, d - 1) else self.source(b, x)
                if s > tag or (s == tag and b < c):
                    first = False
                    break
            if first:
                return c, out
        return None

    def fresh(self, b, out):
        return not (self.blocked[b] is not None and self.blocked[b] == out.seq)

    def room(self, b):
        return len(self.tables[b]) < MAX_OUTSTANDING

    def grant(self, d, b, out, start=None):
        tunnel = self.banks[b].grant(out.seq, d)
        self.blocked[b] = out.seq
        if start is None:
            new_v = self.vtime(d) + tunnel.length
        else:
            new_v = start + tunnel.length
            self.check_pass(start)
            self.fast_grants += 1
            self.cover = (d, b, (bucket(start) + (2 if out.last else 1)) * BUCKET, d + COVER_CYCLES)
        self.grants += 1
        self.credit -= tunnel.length
        self.inserts.append((d + 1, b, Entry(tunnel, tunnel.finish, d + TRANSFER)))
        self.grant_finish[d] = tunnel.finish
        if self.measuring(d):
            tunnel.departures += 1
        tunnel.grant_cycles.append(d)
        self.order.append(tunnel)
        if not tunnel.lost:
            latency = self.latency() if callable(self.latency) else self.latency
            heapq.heappush(self.arrivals, (d + TRANSFER + latency + FILING, tunnel.ident, tunnel))
        self.last_grant = d
        return new_v

    def decide(self, d):
        self.stand_next = False
        v = self.vtime(d)
        seen = [self.banks[b].history[d - 2] for b in range(4)]
        before = self.vtime(d - 1)
        due = [o.valid and (o.elig or o.start <= before) for o in seen]
        calm = not any((due[b] and (o.more or self.fresh(b, o))) or o.pending for b, o in enumerate(seen))
        ready = self.credit > 0

        # normal grant by F
        offers = [b for b in range(4) if due[b] and self.fresh(b, seen[b]) and self.room(b)]
        if ready and offers:
            b = min(offers, key=lambda b: (seen[b].finish, (b - self.rotate) % 4))
            self.rotate = (b + 1) % 4
            return self.grant(d, b, seen[b])

        # fast grant of a shaping candidate
        if calm and ready and d - self.last_change > 2:
            pick = self.fast_pick(d)
            if pick is not None:
                c, sampled = pick
                out = seen[c]
                if out.valid and out.seq == sampled.seq and not out.elig and self.fresh(c, out) and self.room(c):
                    return self.grant(d, c, out, max(v, sampled.shape_start))

        # jump without a grant
        if calm and d - self.last_grant > 5 and d - self.last_jump > 3:
            target = self.search(d)
            if target is not None:
                self.check_pass(target)
                self.jumps[self.search_kind] = self.jumps.get(self.search_kind, 0) + 1
                self.last_jump = d
                self.stand_next = self.search_kind == "held"
                return target
        return v

    def tables_step(self, x):
        while self.inserts and self.inserts[0][0] <= x:
            _, b, entry = self.inserts.pop(0)
            self.tables[b].append(entry)
        while self.removals and self.removals[0][0] <= x:
            _, b, tunnel = self.removals.pop(0)
            # The requeue of a released or passed departure can be filed
            # ahead of V, and P alone bounds it until shape_start does.
            if any(e.tunnel is tunnel and (e.released or e.passed) for e in self.tables[b]):
                self.pace_hold = x + 1 + PACE_HOLD
            self.tables[b] = [e for e in self.tables[b] if e.tunnel is not tunnel]
            if self.cover is not None and self.cover[1] == b and self.cover[3] >= x:
                self.cover = (self.cover[0], b, self.cover[2], x)

        # dep_sent
        v = self.vtime(x)
        for table in self.tables:
            for e in table:
                if e.transfer == x:
                    e.send(v, line_count(x))

        # one visit a cycle in each table
        slot = x % PASS
        units = line_count(x) >> PACE_SHIFT
        for table in self.tables:
            if slot >= len(table):
                continue
            e = table[slot]
            if e.released:
                continue
            releasing = False
            pace_passed = False
            if e.distance is not None and x > e.transfer:
                if e.mark is None:
                    pace_passed = e.short and units >= e.pass_point
                    e.write_mark(line_count(x - 1))
                else:
                    pace_passed = e.short and units >= e.mark - e.lead
                    if units >= e.mark and e.far and not e.span_passed:
                        e.span_passed = True
                    elif units >= e.mark or e.span_passed:
                        releasing = True
                lag = v - e.finish
                self.worst_held_lag = max(self.worst_held_lag, lag)
                if lag > RELEASE_LAG << PACE_SHIFT:
                    if not releasing:
                        self.lag_releases += 1
                    releasing = True
            if not e.passed and pace_passed and e.finish == v:
                self.stand_passed = True
            if e.finish < v or pace_passed:
                e.passed = True
            if not e.passed:
                self.running_pair = tuple(sorted(self.running_pair + (e.finish,))[:2])
            if releasing:
                e.released = True
                if e.tunnel.in_flight:
                    e.tunnel.released = True

        # a grant's F bounds at once
        granted = self.grant_finish.get(x - 1, INF)
        self.running_pair = tuple(sorted(self.running_pair + (granted,))[:2])
        self.pair = tuple(sorted(self.pair + (granted,))[:2])
        if slot == PASS - 1:
            self.pair = self.running_pair
            self.running_pair = tuple(sorted((granted, self.grant_finish.get(x - 2, INF)))[:2])

        # held bound, the earlier of the two that still follows V
        def follows(f):
            return f > v or (f == v and self.stand)
        first, second = self.pair
        if follows(first):
            held = first
        elif follows(second):
            held = second
        else:
            held = second
            if second < INF and self.measuring(x):
                self.blocked_cycles += 1

        # pace limit, line rate without credit for standing still
        paced = any(e.released or e.passed for table in self.tables for e in table) or x < self.pace_hold
        paced = paced or (first < INF and not follows(first))
        if paced:
            self.track = min(self.track + line_count(x) - line_count(x - 1), v + PACE_AHEAD)
        else:
            self.track = v
        if self.measuring(x):
            if paced:
                self.paced_cycles += 1
                self.paced_advance += v - self.vtime(x - 1)
            if self.stand:
                self.stand_cycles += 1
        self.held_bound.append(held)
        self.pace_bound.append(self.track if paced else INF)

        # the F that V stands at is noted passed, which ends the stand
        if self.stand_passed:
            self.stand = False
            self.stand_passed = False

    def run(self, cycles, warmup):
        self.measure_from = warmup
        first = 6
        self.v = [self.start] * (first + 1)
        self.held_bound = [INF] * first
        self.pace_bound = [INF] * first
        for bank in self.banks:
            bank.history = [Output() for _ in range(first)]
        for d in range(first, cycles):
            self.cycle = d
            while self.arrivals and self.arrivals[0][0] <= d:
                t, _, tunnel = heapq.heappop(self.arrivals)
                heapq.heappush(self.banks[tunnel.bank].filings, (t, tunnel.ident, tunnel))
            for bank in self.banks:
                bank.step(d)
            self.tables_step(d)
            self.credit = min(self.credit + LINE, float(1 << 23))
            new_v = self.decide(d)
            if new_v != self.vtime(d):
                self.last_change = d
                self.stand = self.stand_next
            self.v.append(new_v)
        return self


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_r1():
    return [Tunnel(k, k % 4, 32, 125, 1000 + 250 * k, "r") for k in range(16)], 30


def case_e1(others, weight, length, spread):
    tunnels = [Tunnel(0, 0, 16, 125, 1000, "A")]
    for k in range(others):
        tunnels.append(Tunnel(k + 1, (k + 1) % 4, weight, length, 1200 + spread * k // others, "o"))
    return tunnels, 160


def case_dr01(round_trip):
    return [Tunnel(0, 0, 2, 1000, 1000, "A"), Tunnel(1, 1, 1000, 1000, 1000, "B")], round_trip - TRANSFER - FILING


def case_r2():
    lost = Tunnel(0, 1, 32, 125, 1000, "T", lost=True)
    others = [Tunnel(k, k % 4, 4000 + 250 * k, 125, lost.finish + 250 * k, "o") for k in range(1, 16)]
    return [lost] + others, 14


def case_held():
    held = Tunnel(0, 0, 1000, 100, 1000, "held", lost=True)
    return [held, Tunnel(1, 1, 500, 100, 1000, "before", 2), Tunnel(2, 2, 1100, 100, 1000, "after", 2)], 14


# E1 at 125-byte frames as the bench's e1_every_jump sets it up: the start
# tags that the others' first frames leave, granted together from V = 0, A
# filed at V, and the first tunnel filed in each bank as its candidate, with
# the later ones of its bucket behind it. Other buckets are filled at the
# head. The queue manager's latency of 160 cycles is taken as 152, since a
# model round trip stands for an RTL round trip 8 cycles longer.
def bench_lengths(others, weight, length):
    advance = weight * length
    total = 0
    while True:
        lengths = [-(-(total + advance * (k + 1) // others) // weight) for k in range(others)]
        if sum(lengths) <= total:
            return lengths
        total = sum(lengths)


def case_e1_bench():
    lengths = bench_lengths(120, 128, 125)
    vtime = sum(lengths)
    others = [Tunnel(k + 1, k % 4, 128, 125, 128 * lengths[k], "o") for k in range(120)]
    tunnels = [Tunnel(0, 0, 16, 125, vtime, "A")] + others[4:] + others[:4]
    return tunnels, 152, vtime


# DR-02 with 64-byte frames of the fast tunnel, requeues after 4 to 24 cycles
# as in the bench's dr02_short_frames, drawn from the seed
DR02_PREFIX = 200


def case_dr02(seed):
    draw = random.Random(seed)
    tunnels = [Tunnel(0, 0, 21, 1000, 0, "near", 40), Tunnel(1, 1, 16, 64, 0, "fast", 400),
               Tunnel(2, 2, 1000, 1600, 0, "far", 3)]
    return tunnels, lambda: draw.randint(4, 24)


# name: (tunnels and latency, cycles, warmup)
CASES = {
    "r1": (case_r1, 40000, 4000),
    "e1_250": (lambda: case_e1(120, 128, 250, 120 * 267), 40000, 4000),
    "e1_125": (lambda: case_e1(120, 128, 125, 16000), 40000, 4000),
    "e1_full": (lambda: case_e1(4095, 4368, 125, 4368 * 125), 100000, 10000),
    "dr01_30": (lambda: case_dr01(30), 1000000, 4000),
    "dr01_38": (lambda: case_dr01(38), 1000000, 4000),
    "dr01_46": (lambda: case_dr01(46), 1000000, 4000),
    "dr01_54": (lambda: case_dr01(54), 1000000, 4000),
    "dr01_62": (lambda: case_dr01(62), 1000000, 4000),
    "dr01_72": (lambda: case_dr01(72), 1000000, 4000),
    "dr01_88": (lambda: case_dr01(88), 1000000, 4000),
    "dr01_150": (lambda: case_dr01(150), 1000000, 4000),
    "dr01_250": (lambda: case_dr01(250), 1000000, 4000),
    "r2": (case_r2, 16000, 400),
    "held": (case_held, 6000, 10),
    "e1_bench": (case_e1_bench, 5500, 500),
    "dr02": (case_dr02, 20000, 10),
}
SEEDED = {"dr02"}


def report(name, sim, cycles, warmup):
    window = (cycles - warmup) * LINE
    print("%s" % name)
    groups = {}
    for t in sim.tunnels:
        groups.setdefault(t.name, []).append(t.departures * t.length * t.weight / window)
    # dr02 is read over its first departures, and its tunnels drain
    for group, shares in sorted(groups.items()) if name not in SEEDED else ():
        print("  %-7s tunnels %4d  share of 1/W  min %.3f  mean %.3f  max %.3f"
              % (group, len(shares), min(shares), sum(shares) / len(shares), max(shares)))
    advance = sim.vtime(cycles - 1) - sim.vtime(warmup)
    departures = sum(t.departures for t in sim.tunnels)
    print("  cycles per departure %.2f  fast grants %d  jumps %s"
          % ((cycles - warmup) / max(departures, 1), sim.fast_grants, sorted(sim.jumps.items())))
    print("  V at %.3f of line rate, %.3f while paced (%d cycles), %d cycles standing at a held F, "
          "%d cycles with both published held F passed"
          % (advance / window, sim.paced_advance / (sim.paced_cycles * LINE) if sim.paced_cycles else 0,
             sim.paced_cycles, sim.stand_cycles, sim.blocked_cycles))
    if name.startswith("e1"):
        mates = [t.departures * t.length * t.weight / window for t in sim.tunnels[1:] if t.bank == 0]
        apart = [t.departures * t.length * t.weight / window for t in sim.tunnels[1:] if t.bank != 0]
        print("  others in A's bank  min %.3f  mean %.3f, in the other banks  min %.3f  mean %.3f"
              % (min(mates), sum(mates) / len(mates), min(apart), sum(apart) / len(apart)))
        a = sim.tunnels[0]
        print("  A frames %d, one per round trip would be %.1f"
              % (a.departures, (cycles - warmup) / (TRANSFER + sim.latency + FILING)))
    if name.startswith("dr01"):
        a, b = sim.tunnels
        print("  A frames %d, B frames %d, ratio A:B from V's advance %.0f (500 owed)"
              % (a.departures, b.departures, a.departures * 1e6 / advance))
    if name == "dr02":
        prefix = sim.order[:DR02_PREFIX]
        near = prefix.count(sim.tunnels[0])
        fast = prefix.count(sim.tunnels[1])
        last = sim.tunnels[0 if prefix[-1] is sim.tunnels[0] else 1].grant_cycles
        end = [c for t in sim.tunnels for c in t.grant_cycles]
        end = sorted(end)[DR02_PREFIX - 1] if len(end) >= DR02_PREFIX else None
        print("  first %d departures: near %d, fast %d, far %d, the last granted at cycle %s, V there %s"
              % (DR02_PREFIX, near, fast, prefix.count(sim.tunnels[2]), end,
                 None if end is None else int(sim.vtime(end + 1))))
    if name == "held":
        held, _, after = sim.tunnels
        transfer = held.grant_cycles[0] + TRANSFER
        leave = next((x for x in range(transfer, cycles) if sim.vtime(x) > held.finish), None)
        print("  after the held transfer: V leaves the held F at %s, the later tunnel departs at %s"
              % (None if leave is None else leave - transfer,
                 after.grant_cycles[1] - transfer if len(after.grant_cycles) > 1 else None))
    print("  largest pass of a waiting start tag %d byte times (limit %d)" % (sim.worst_pass, BUCKET))
    print("  largest lag behind V of a held F %d, of a start tag refiled at S = F %d byte times, "
          "%d releases by lag, %d byte times over the bound"
          % (sim.worst_held_lag, sim.worst_start_lag, sim.lag_releases, max(sim.lag_excess, 0)))
    return sim.worst_pass <= BUCKET and sim.lag_excess <= 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", choices=sorted(CASES) + ["all"])
    parser.add_argument("--seed", type=int, default=1, help="seed of the requeue latencies of dr02")
    args = parser.parse_args()
    names = sorted(CASES) if "all" in args.cases else args.cases
    failed = []
    for name in names:
        build, cycles, warmup = CASES[name]
        tunnels, latency, *start = build(args.seed) if name in SEEDED else build()
        sim = Sim(tunnels, latency, *start).run(cycles, warmup)
        if not report(name, sim, cycles, warmup):
            failed.append(name)
    if failed:
        print("FAIL: a jump passed a waiting start tag by more than one fine bucket, or a start tag trailed V "
              "beyond its bound, in %s" % ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
