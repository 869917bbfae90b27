# ---------------------------------------------------------------------------
# scheduler.py  Reference of the release decision and calendar rules
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

from estimator import (ACK_SEQ, CWND, GAP, NEXT_SEQ, RECORD_BASE, RECORD_WIDTH, ROUND, Record,
                       get_field, pack_record, set_field, unpack_record)

# Ring word header fields: (low bit, width)
BYTES_SENT = (16, 24)
REC_SLOT = (40, 2)
LAST_SEND = (42, 24)
BYTES_POSTED = (66, 24)
RING_FIELD_BITS = 254

# Descriptor fields
DESC_CONNECTION = (0, 10)
DESC_SEQUENCE = (10, 16)
DESC_OFFSET = (26, 24)
DESC_LENGTH = (50, 14)
DESC_TICK = (64, 17)
DESC_INFLIGHT = (81, 11)
DESC_GAP = (92, 20)
DESC_CWND = (112, 11)
DESC_RECORDED = (123, 1)
DESC_REC_SLOT = (124, 2)
DESC_ROUND = (126, 2)

# Slot word fields
SLOT_CAPACITY = 6
SLOT_ENTRY_WIDTH = 10
SLOT_COUNT = (60, 3)

# Release outcomes, with the codes used in the test vectors
IDLE = "idle"
SENT = "sent"
EARLY = "early"
OUTCOME_CODE = {IDLE: 0, SENT: 1, EARLY: 2}

TIME_MASK = (1 << 24) - 1
SEQ_MASK = 0xFFFF
GAP_CYCLES_MAX = (1 << 23) - 1
SLOTS = 1024
HORIZON = 960
SEARCH_REACH = 1023
EPOCH_LENGTH = 512
EPOCHS_AHEAD = 15
PARK_LEAD = 256


def signed24(value):
    value &= TIME_MASK
    return value - (1 << 24) if value & (1 << 23) else value


# ---------------------------------------------------------------------------
# Due test
# ---------------------------------------------------------------------------
def gap_cycles(gap_field):
    exponent = (gap_field >> 16) & 0xF
    mantissa = gap_field & 0xFFFF
    if exponent >= 4:
        cycles = mantissa << (exponent - 4)
    else:
        drop = 4 - exponent
        cycles = (mantissa + (1 << (drop - 1))) >> drop
    return min(cycles, GAP_CYCLES_MAX)


def due_time(ring, state):
    return (get_field(ring, LAST_SEND) + gap_cycles(get_field(state, GAP))) & TIME_MASK


def is_early(ring, state, now):
    # Only a wait of at most one gap counts as early. A larger distance means
    # the 24-bit send time has wrapped during a long idle, so the pop is due.
    wait = (due_time(ring, state) - now) & TIME_MASK
    return 0 < wait <= gap_cycles(get_field(state, GAP))


# ---------------------------------------------------------------------------
# Eligibility
# ---------------------------------------------------------------------------
def ready_bytes(ring):
    return (get_field(ring, BYTES_POSTED) - get_field(ring, BYTES_SENT)) & TIME_MASK


def in_flight(state, ring):
    return (get_field(ring, NEXT_SEQ) - get_field(state, ACK_SEQ)) & SEQ_MASK


def window(state):
    return max(get_field(state, CWND), 1)


def eligible(state, ring):
    segments = in_flight(state, ring)
    return ready_bytes(ring) > 0 and (segments == 0 or segments < window(state))


def record_live(state, ring, slot):
    ack_seq = get_field(state, ACK_SEQ)
    offset = (unpack_record(ring, slot).seq_lo - ack_seq) & 0xFFF
    return offset < ((get_field(ring, NEXT_SEQ) - ack_seq) & 0xFFF)


def set_record(ring, slot, record):
    return set_field(ring, (RECORD_BASE + slot * RECORD_WIDTH, RECORD_WIDTH), pack_record(record))


# ---------------------------------------------------------------------------
# Bank operations
# ---------------------------------------------------------------------------
def release(state, ring, now, tick_now, mss, connection=0, contended=False):
    """Returns (outcome, new ring word, descriptor, reinsertion due or None)."""
    now24 = now & TIME_MASK
    gap = gap_cycles(get_field(state, GAP))

    if is_early(ring, state, now24):
        return EARLY, ring, 0, due_time(ring, state)

    if not eligible(state, ring):
        return IDLE, ring, 0, (now24 + gap) & TIME_MASK if contended else None

    # Send one segment
    ready = ready_bytes(ring)
    length = min(ready, max(mss & 0x3FFF, 1))
    next_seq = get_field(ring, NEXT_SEQ)
    bytes_sent = get_field(ring, BYTES_SENT)
    slot = get_field(ring, REC_SLOT)
    segments = in_flight(state, ring)
    recorded = not record_live(state, ring, slot)

    descriptor = 0
    for position, value in ((DESC_CONNECTION, connection),
                         (DESC_SEQUENCE, next_seq),
                         (DESC_OFFSET, bytes_sent),
                         (DESC_LENGTH, length),
                         (DESC_TICK, tick_now),
                         (DESC_INFLIGHT, segments),
                         (DESC_GAP, get_field(state, GAP)),
                         (DESC_CWND, get_field(state, CWND)),
                         (DESC_RECORDED, int(recorded)),
                         (DESC_REC_SLOT, slot),
                         (DESC_ROUND, get_field(state, ROUND))):
        descriptor = set_field(descriptor, position, value)

    new_ring = ring & ((1 << RING_FIELD_BITS) - 1)
    new_ring = set_field(new_ring, NEXT_SEQ, next_seq + 1)
    new_ring = set_field(new_ring, BYTES_SENT, bytes_sent + length)
    new_ring = set_field(new_ring, LAST_SEND, now24)
    if recorded:
        record = Record(seq_lo=next_seq & 0xFFF,
                        send_tick=tick_now & 0xFFFF,
                        inflight=segments & 0x7FF,
                        round=get_field(state, ROUND))
        new_ring = set_record(new_ring, slot, record)
        new_ring = set_field(new_ring, REC_SLOT, slot + 1)

    # Reinsert or unschedule
    still_eligible = ready > length and segments + 1 < window(state)
    if still_eligible or contended:
        return SENT, new_ring, descriptor, (now24 + gap) & TIME_MASK
    return SENT, new_ring, descriptor, None


def post(ring, byte_count):
    return set_field(ring, BYTES_POSTED, get_field(ring, BYTES_POSTED) + byte_count)


def insertion_due(state, ring, now):
    now24 = now & TIME_MASK
    return due_time(ring, state) if is_early(ring, state, now24) else now24


def decide_after_update(state, ring, now, scheduled, contended=False):
    """Insertion due of an ACK or post decision, or None when nothing is inserted."""
    if scheduled or not (eligible(state, ring) or contended):
        return None
    return insertion_due(state, ring, now)


# ---------------------------------------------------------------------------
# Calendar rules
# ---------------------------------------------------------------------------
def target_distance(due, base_time):
    return min(max(signed24(due - base_time), 1), HORIZON)


def deferred_distance(distance, backward=False):
    """Next distance after a full slot, and whether the deferral now runs backward."""
    if backward or distance >= HORIZON:
        return distance - 1, True
    return distance + 1, False


def search_lag(now, base_time):
    return min((now - base_time) & TIME_MASK, SEARCH_REACH)


def slot_still_open(slot_time, base_time):
    return signed24(slot_time - base_time) >= 1


def should_park(due, base_time):
    return signed24(due - base_time) > HORIZON


def park_epoch(due, now):
    limit = (now + EPOCHS_AHEAD * EPOCH_LENGTH) & TIME_MASK
    early = (due - PARK_LEAD) & TIME_MASK
    wake = limit if signed24(early - limit) > 0 else early
    return (wake >> 9) & 0x1F


def epoch_released(epoch, now):
    lead = (epoch - (now >> 9)) & 0x1F
    return lead == 0 or lead >= 16


def pack_slot_word(connections):
    word = 0
    for index, connection in enumerate(connections):
        word |= (connection & 0x3FF) << (index * SLOT_ENTRY_WIDTH)
    return set_field(word, SLOT_COUNT, len(connections))


def unpack_slot_word(word):
    count = get_field(word, SLOT_COUNT)
    return [(word >> (index * SLOT_ENTRY_WIDTH)) & 0x3FF for index in range(count)]


# ---------------------------------------------------------------------------
# Transaction-level calendar
# ---------------------------------------------------------------------------
@dataclass
class PendingInsertion:
    connection: int
    slot: int
    slot_time: int


@dataclass
class Calendar:
    base_slot: int = 0
    base_time: int = 0
    slots: dict = field(default_factory=dict)
    deferrals: int = 0
    retries: int = 0

    def count(self, slot):
        return len(self.slots.get(slot % SLOTS, ()))

    def slot_word(self, slot):
        return pack_slot_word(self.slots.get(slot % SLOTS, ()))

    def slot_at(self, distance):
        return (self.base_slot + distance) % SLOTS

    def place(self, connection, distance):
        backward = False
        while self.count(self.slot_at(distance)) >= SLOT_CAPACITY:
            distance, backward = deferred_distance(distance, backward)
            self.deferrals += 1
        slot = self.slot_at(distance)
        self.slots.setdefault(slot, []).append(connection)
        return slot

    def insert(self, connection, due):
        return self.place(connection, target_distance(due, self.base_time))

    def begin_insert(self, connection, due):
        distance = target_distance(due, self.base_time)
        return PendingInsertion(connection, self.slot_at(distance), (self.base_time + distance) & TIME_MASK)

    def finish_insert(self, pending):
        if not slot_still_open(pending.slot_time, self.base_time):
            self.retries += 1
            return self.place(pending.connection, 1)
        return self.place(pending.connection, (pending.slot - self.base_slot) % SLOTS)

    def search(self, now):
        """One search step. Returns (slot time, connections) of the slot taken, or None."""
        reach = search_lag(now, self.base_time)
        for distance in range(1, reach + 1):
            slot = self.slot_at(distance)
            if slot in self.slots:
                self.base_slot = slot
                self.base_time = (self.base_time + distance) & TIME_MASK
                return self.base_time, self.slots.pop(slot)
        self.base_slot = self.slot_at(reach)
        self.base_time = (self.base_time + reach) & TIME_MASK
        return None
