# ============================================================================
# shp_model.py  Transaction-level model of the shaper
# ============================================================================

import math

TAG_BITS = 40
TAG_MASK = (1 << TAG_BITS) - 1
TAG_SIGN = 1 << (TAG_BITS - 1)

WEIGHT_MAX = (1 << 20) - 1
LENGTH_MAX = (1 << 16) - 1
BANKS = 4
TUNNELS = 4096
DEFAULT_WEIGHT = 4096
FINE_SHIFT = 10

MAX_OUTSTANDING = 16
CREDIT_MAX = (1 << 23) - 1
COUNTER_MAX = (1 << 16) - 1

IDLE = 0
IDLE_STALE = 1
FILED = 2
IN_FLIGHT = 3

# ============================================================================
# Register map
# ============================================================================

REG_ID = 0x0000
REG_CONFIG = 0x0001
REG_STATUS = 0x0002
REG_VTIME_LO = 0x0003
REG_VTIME_HI = 0x0004
REG_CREDIT = 0x0005
REG_DEPARTURES = 0x0006
REG_DROP_FOREIGN = 0x0007
REG_DROP_ACT_ZERO = 0x0008
REG_DROP_ACT_BUSY = 0x0010
REG_DROP_RQ_IDLE = 0x0014
REG_WEIGHT_REFUSED = 0x0018
REG_REQUEUE_TIMEOUT = 0x001C

ID_VALUE = 0x53485031

FIELD_WEIGHT = 0
FIELD_STATE = 1
FIELD_START_LO = 2
FIELD_START_HI = 3
FIELD_FINISH_LO = 4
FIELD_FINISH_HI = 5


def tunnel_address(tunnel, field):
    return 0x8000 | ((tunnel & 0xFFF) << 3) | field


def event_word(tunnel, length):
    return ((length & 0xFFFF) << 16) | (tunnel & 0xFFFF)


# ============================================================================
# Tag arithmetic
# ============================================================================

def precedes(a, b):
    return ((a - b) & TAG_MASK) & TAG_SIGN != 0


def later(a, b):
    return b if precedes(a, b) else a


def signed_difference(a, b):
    difference = (a - b) & TAG_MASK
    if difference & TAG_SIGN:
        difference -= 1 << TAG_BITS
    return difference


def bucket(tag):
    return tag >> FINE_SHIFT


# ============================================================================
# Shaper
# ============================================================================

class Tunnel:
    __slots__ = ("state", "start", "finish", "weight", "length")

    def __init__(self):
        self.state = IDLE_STALE
        self.start = 0
        self.finish = 0
        self.weight = DEFAULT_WEIGHT
        self.length = 0


class Shaper:
    """Specified behaviour at the ports, one scheduling decision at a time."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.tunnels = [Tunnel() for _ in range(TUNNELS)]
        self.vtime = 0
        self.credit = 0
        self.unlimited_credit = False
        self.base = 0
        self.departures = 0
        self.drop_foreign = 0
        self.drop_act_zero = 0
        self.drop_act_busy = [0] * BANKS
        self.drop_rq_idle = [0] * BANKS
        self.weight_refused = [0] * BANKS
        self.requeue_timeout = [0] * BANKS
        self.filed = set()
        self.in_flight = set()
        self.released = set()
        self.expired = set()
        self.idle = set()
        self.jumps = 0
        self.rotate = 0
        self.standing = False
        self.passed = set()
        self.jump_limit = None

    # counters saturate at 16 bits
    @staticmethod
    def _count(value):
        return min(value + 1, COUNTER_MAX)

    def _foreign(self, word):
        return ((word >> 12) & 0xF) != self.base

    def _tags(self, entry, start, length):
        entry.start = start & TAG_MASK
        entry.finish = (start + length * entry.weight) & TAG_MASK
        entry.length = length

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def activate(self, word):
        tunnel = word & 0xFFF
        length = (word >> 16) & 0xFFFF
        if self._foreign(word):
            self.drop_foreign = self._count(self.drop_foreign)
            return "foreign"
        if length == 0:
            self.drop_act_zero = self._count(self.drop_act_zero)
            return "zero"
        entry = self.tunnels[tunnel]
        bank = tunnel & 3
        if entry.state == IDLE_STALE:
            start = self.vtime
        elif entry.state == IDLE:
            start = later(self.vtime, entry.finish)
        else:
            self.drop_act_busy[bank] = self._count(self.drop_act_busy[bank])
            return "busy"
        self._tags(entry, start, length)
        entry.state = FILED
        self.idle.discard(tunnel)
        self.filed.add(tunnel)
        return "filed"

    def requeue(self, word):
        tunnel = word & 0xFFF
        length = (word >> 16) & 0xFFFF
        if self._foreign(word):
            self.drop_foreign = self._count(self.drop_foreign)
            return "foreign"
        entry = self.tunnels[tunnel]
        bank = tunnel & 3
        if entry.state != IN_FLIGHT:
            self.drop_rq_idle[bank] = self._count(self.drop_rq_idle[bank])
            return "idle"
        self.in_flight.discard(tunnel)
        self.passed.discard(tunnel)
        late = tunnel in self.released
        self.released.discard(tunnel)
        self.expired.discard(tunnel)
        if length == 0:
            entry.state = IDLE
            self.idle.add(tunnel)
            self._scrub()
            return "drained"
        start = later(self.vtime, entry.finish) if late else entry.finish
        self._tags(entry, start, length)
        entry.state = FILED
        self.filed.add(tunnel)
        return "filed"

    # The design releases a departure once line rate since its transfer
    # would have carried V past its F. The model has no cycles and releases
    # those that the caller names, or all, at once, as if the requeue had
    # stayed away that long.
    def release_outstanding(self, tunnels=None):
        waiting = self.in_flight - self.released
        if tunnels is not None:
            waiting &= set(tunnels)
        self.released |= waiting
        return len(waiting)

    # The design's scrub expires a released departure at its 15th visit of
    # the entry; the model expires those that the caller names, or all, at
    # once, and releases them too.
    def expire_outstanding(self, tunnels=None):
        waiting = self.in_flight - self.expired
        if tunnels is not None:
            waiting &= set(tunnels)
        for tunnel in waiting:
            bank = tunnel & 3
            self.requeue_timeout[bank] = self._count(self.requeue_timeout[bank])
        self.expired |= waiting
        self.released |= waiting
        return len(waiting)

    def add_credit(self, amount):
        self.credit = min(self.credit + amount, CREDIT_MAX)

    # ------------------------------------------------------------------------
    # Scheduling
    # ------------------------------------------------------------------------

    def eligible(self, tunnel):
        entry = self.tunnels[tunnel]
        return entry.state == FILED and not precedes(self.vtime, entry.start)

    def _credit_open(self):
        return self.unlimited_credit or self.credit > 0

    def decide(self):
        """One decision of the selector; returns the departed tunnel or None.

        When no tunnel is eligible and one waits for shaping, V jumps to the
        earliest waiting start tag, or to the finish tag of a held departure
        when that is earlier, whether or not credit is left, and never
        backwards. With no tunnel waiting, V stays. A released departure,
        and a held one whose finish tag V has reached or passed through a
        grant, bounds no jump. The design then moves V at line rate at most,
        which the model, having no cycles, does not show: it takes the
        outcome once V has got there.
        """
        chosen = self._earliest_finish()
        if chosen is None:
            target = self._jump_target()
            standing = target is not None and target not in [self.tunnels[t].start for t in self.filed]
            # the pace track holds a jump back to line rate
            if target is not None and self.jump_limit is not None and precedes(self.jump_limit, target):
                target = self.jump_limit
                standing = False
            if target is not None and precedes(self.vtime, target):
                self.vtime = target
                self.jumps += 1
                self.standing = standing
                self._scrub()
                chosen = self._earliest_finish()
        if chosen is None or not self._credit_open():
            return None
        self._depart(chosen)
        return chosen

    def _jump_target(self):
        if not self.filed:
            return None
        target = None
        tags = [self.tunnels[t].start for t in self.filed]
        # a held F that V has passed, or reached through a grant, bounds
        # nothing; V stands at one that it jumped to
        tags += [self.tunnels[t].finish for t in self.in_flight - self.released - self.passed
                 if precedes(self.vtime, self.tunnels[t].finish)
                 or (self.standing and self.tunnels[t].finish == self.vtime)]
        for tag in tags:
            if target is None or precedes(tag, target):
                target = tag
        return target

    def _earliest_finish(self):
        best = None
        best_key = None
        outstanding = [0] * BANKS
        for tunnel in self.in_flight - self.expired:
            outstanding[tunnel & 3] += 1
        for tunnel in self.filed:
            if not self.eligible(tunnel) or outstanding[tunnel & 3] >= MAX_OUTSTANDING:
                continue
            # equal F - V goes round-robin, from the bank after the last grant
            place = ((tunnel & 3) - self.rotate) % BANKS
            key = (signed_difference(self.tunnels[tunnel].finish, self.vtime), place, tunnel)
            if best_key is None or key < best_key:
                best = tunnel
                best_key = key
        return best

    def _depart(self, tunnel):
        entry = self.tunnels[tunnel]
        self.vtime = (self.vtime + entry.length) & TAG_MASK
        self.standing = False
        if not self.unlimited_credit:
            self.credit -= entry.length
        entry.state = IN_FLIGHT
        self.passed.discard(tunnel)
        self.released.discard(tunnel)
        self.expired.discard(tunnel)
        self.rotate = ((tunnel & 3) + 1) % BANKS
        self.filed.discard(tunnel)
        self.in_flight.add(tunnel)
        self.departures = (self.departures + 1) & 0xFFFFFFFF
        self._scrub()

    # An idle entry turns stale once its finish tag precedes V. The design's
    # scrub does this later, but before V can advance 2^36 further, so the
    # outcome of an activation is the same.
    def _scrub(self):
        if not self.idle:
            return
        stale = [t for t in self.idle if precedes(self.tunnels[t].finish, self.vtime)]
        for tunnel in stale:
            self.tunnels[tunnel].state = IDLE_STALE
            self.idle.discard(tunnel)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address & 0x8000:
            tunnel = (address >> 3) & 0xFFF
            if address & 7 != FIELD_WEIGHT:
                return
            weight = data & WEIGHT_MAX
            if weight == 0:
                bank = tunnel & 3
                self.weight_refused[bank] = self._count(self.weight_refused[bank])
                return
            self.tunnels[tunnel].weight = weight
            return
        if address == REG_CONFIG:
            self.base = data & 0xF

    def reg_read(self, address):
        if address & 0x8000:
            entry = self.tunnels[(address >> 3) & 0xFFF]
            field = address & 7
            if field == FIELD_WEIGHT:
                return entry.weight
            if field == FIELD_STATE:
                return (entry.length << 16) | entry.state
            if field == FIELD_START_LO:
                return entry.start & 0xFFFFFFFF
            if field == FIELD_START_HI:
                return entry.start >> 32
            if field == FIELD_FINISH_LO:
                return entry.finish & 0xFFFFFFFF
            if field == FIELD_FINISH_HI:
                return entry.finish >> 32
            return 0
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.base
        if address == REG_STATUS:
            return 3
        if address == REG_VTIME_LO:
            return self.vtime & 0xFFFFFFFF
        if address == REG_VTIME_HI:
            return self.vtime >> 32
        if address == REG_CREDIT:
            return max(self.credit, -(1 << 23)) & 0xFFFFFFFF
        if address == REG_DEPARTURES:
            return self.departures
        if address == REG_DROP_FOREIGN:
            return self.drop_foreign
        if address == REG_DROP_ACT_ZERO:
            return self.drop_act_zero
        if REG_DROP_ACT_BUSY <= address < REG_DROP_ACT_BUSY + BANKS:
            return self.drop_act_busy[address - REG_DROP_ACT_BUSY]
        if REG_DROP_RQ_IDLE <= address < REG_DROP_RQ_IDLE + BANKS:
            return self.drop_rq_idle[address - REG_DROP_RQ_IDLE]
        if REG_WEIGHT_REFUSED <= address < REG_WEIGHT_REFUSED + BANKS:
            return self.weight_refused[address - REG_WEIGHT_REFUSED]
        if REG_REQUEUE_TIMEOUT <= address < REG_REQUEUE_TIMEOUT + BANKS:
            return self.requeue_timeout[address - REG_REQUEUE_TIMEOUT]
        return 0


# ============================================================================
# Queue manager
# ============================================================================

class QueueManager:
    """Per-tunnel backlogs in front of the shaper, as the testbench keeps them.

    A departed tunnel's requeue is returned after `delay` decisions (0 returns
    it at once); a tunnel whose requeue is held waits for release(). Every
    returned requeue is taken to come back before its departure is
    released. When nothing can depart and no requeue is on its way, the
    departures whose requeues are held or lost are released, and then the
    lost ones expire.
    """

    def __init__(self, shaper, delay=0):
        self.shaper = shaper
        self.delay = delay
        self.backlog = [0] * TUNNELS
        self.length = [0] * TUNNELS
        self.active = [False] * TUNNELS
        self.held = set()
        self.returning = []
        self.counts = [0] * TUNNELS
        self.order = []
        self.frames = 0
        self.stalls = 0
        self.react = {}

    def add_frames(self, tunnel, frames, length):
        self.backlog[tunnel] += frames
        self.length[tunnel] = length
        self.frames += frames
        if not self.active[tunnel] and self.backlog[tunnel] > 0:
            self._activate(tunnel)

    def _activate(self, tunnel):
        base = self.shaper.base
        word = event_word((base << 12) | tunnel, self.length[tunnel])
        self.active[tunnel] = True
        self.shaper.activate(word)

    def _requeue(self, tunnel):
        base = self.shaper.base
        length = self.length[tunnel] if self.backlog[tunnel] > 0 else 0
        self.shaper.requeue(event_word((base << 12) | tunnel, length))
        if length == 0:
            self.active[tunnel] = False
            if tunnel in self.react:
                target, target_length = self.react.pop(tunnel)
                self.add_frames(target, 1, target_length)
            elif self.backlog[tunnel] > 0:
                self._activate(tunnel)

    def hold(self, tunnel):
        self.held.add(tunnel)

    def release(self, tunnel):
        self.held.discard(tunnel)
        for entry in list(self.returning):
            if entry[1] == tunnel:
                self.returning.remove(entry)
                self._requeue(tunnel)

    def core_reset(self):
        self.returning = []
        self.held = set()
        self.react = {}
        self.order = []
        self.counts = [0] * TUNNELS
        self.active = [False] * TUNNELS
        for tunnel in range(TUNNELS):
            if self.backlog[tunnel] > 0:
                self._activate(tunnel)

    # In-flight tunnels whose requeue was sent and dropped, so none is coming
    def _lost(self):
        coming = {tunnel for _, tunnel in self.returning}
        return [tunnel for tunnel in self.shaper.in_flight if tunnel not in coming]

    # In-flight tunnels whose requeue the testbench holds back
    def _held(self):
        return [tunnel for _, tunnel in self.returning if tunnel in self.held]

    def _return_due(self, force=False):
        keep = []
        ready = [entry for entry in self.returning if entry[1] not in self.held]
        earliest = min((entry[0] for entry in ready), default=None)
        for due, tunnel in self.returning:
            if tunnel in self.held:
                keep.append((due, tunnel))
            elif due <= len(self.order) or (force and due == earliest):
                self._requeue(tunnel)
            else:
                keep.append((due, tunnel))
        self.returning = keep

    def settle(self, limit=None):
        """Decide until nothing more can depart; returns the departures made."""
        made = 0
        while limit is None or made < limit:
            self._return_due()
            tunnel = self.shaper.decide()
            if tunnel is None:
                pending = [entry for entry in self.returning if entry[1] not in self.held]
                if not pending:
                    if self.shaper.release_outstanding(self._held() + self._lost()):
                        continue
                    if self.shaper.expire_outstanding(self._lost()):
                        continue
                    break
                self.stalls += 1
                self._return_due(force=True)
                continue
            made += 1
            self.order.append(tunnel)
            self.counts[tunnel] += 1
            self.backlog[tunnel] -= 1
            self.returning.append((len(self.order) + self.delay, tunnel))
        return made


# ============================================================================
# Queue manager with the pace track
# ============================================================================

LINE_RATE = 125 / 3
PACE_AHEAD = 459
PACE_HOLD = 16
RELEASE_LAG_BYTES = 1 << 17


class PacedQueueManager(QueueManager):
    """The queue manager in clk cycles, with the pace track of V.

    round_trip(tunnel) gives the cycles from a grant to the tunnel's next
    possible grant: the design's path, the queue manager's latency and the
    presentation after the filing. A held departure is passed once line
    rate since its grant has carried V past its F, and its pass is noted
    pass_delay cycles after that, or never when pass_delay is None, so
    that V stands at the held F until the requeue is filed. While a
    departure is passed or released, and for PACE_HOLD cycles after its
    filing, a jump goes no further than the track T, which advances at
    line rate and never leads V by more than PACE_AHEAD. A departure whose
    F trails V by more than RELEASE_LAG_BYTES is released before its
    requeue is filed. Decisions take no time, so V follows T exactly:
    this is the fastest advance that the pace allows, with no slot lost
    to pending or to the search.
    """

    def __init__(self, shaper, round_trip, pass_delay):
        super().__init__(shaper)
        self.round_trip = round_trip
        self.pass_delay = pass_delay
        self.cycle = 0.0
        self.passing = {}
        self.lead = None
        self.hold_until = -1.0
        self.lag_releases = 0

    def _paced(self):
        shaper = self.shaper
        return bool(shaper.in_flight & (shaper.passed | shaper.released)) or self.cycle < self.hold_until

    def _note_passes(self):
        for tunnel, due in list(self.passing.items()):
            if due <= self.cycle:
                self.shaper.passed.add(tunnel)
                del self.passing[tunnel]

    def _file_due(self):
        shaper = self.shaper
        for due, tunnel in sorted(self.returning):
            if due > self.cycle or tunnel in self.held:
                continue
            self.returning.remove((due, tunnel))
            self.passing.pop(tunnel, None)
            entry = shaper.tunnels[tunnel]
            if tunnel not in shaper.released and precedes((entry.finish + RELEASE_LAG_BYTES) & TAG_MASK, shaper.vtime):
                shaper.release_outstanding([tunnel])
                self.lag_releases += 1
            if tunnel in shaper.passed or tunnel in shaper.released:
                self.hold_until = self.cycle + PACE_HOLD
            self._requeue(tunnel)

    def _next_event(self, target):
        events = [due for due, tunnel in self.returning if tunnel not in self.held]
        events += list(self.passing.values())
        if self.lead is not None and target is not None and precedes(self.shaper.vtime, target):
            reach = min(signed_difference(target, self.shaper.vtime), PACE_AHEAD) - self.lead
            events.append(self.cycle + max(reach, 1) / LINE_RATE)
        if self.cycle < self.hold_until:
            events.append(self.hold_until)
        later_events = [event for event in events if event > self.cycle]
        return min(later_events) if later_events else None

    def settle(self, limit=None):
        shaper = self.shaper
        made = 0
        while limit is None or made < limit:
            self._file_due()
            self._note_passes()

            # T as its lead over V, which a grant or jump uses up
            if not self._paced():
                self.lead = None
                shaper.jump_limit = None
            else:
                if self.lead is None:
                    self.lead = 0.0
                shaper.jump_limit = (shaper.vtime + math.floor(self.lead)) & TAG_MASK
            before = shaper.vtime
            tunnel = shaper.decide()
            if self.lead is not None:
                self.lead -= signed_difference(shaper.vtime, before)

            if tunnel is not None:
                made += 1
                self.order.append(tunnel)
                self.counts[tunnel] += 1
                self.backlog[tunnel] -= 1
                self.returning.append((self.cycle + self.round_trip(tunnel), tunnel))
                ahead = signed_difference(shaper.tunnels[tunnel].finish, shaper.vtime)
                if ahead <= 0:
                    shaper.passed.add(tunnel)
                elif self.pass_delay is not None:
                    self.passing[tunnel] = self.cycle + ahead / LINE_RATE + self.pass_delay
                continue

            next_cycle = self._next_event(shaper._jump_target())
            if next_cycle is None:
                break
            if self.lead is not None:
                self.lead = min(self.lead + (next_cycle - self.cycle) * LINE_RATE, PACE_AHEAD)
            self.cycle = next_cycle
        shaper.jump_limit = None
        return made
