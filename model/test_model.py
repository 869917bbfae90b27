#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py  Self-test of the release and calendar model
# ---------------------------------------------------------------------------
import argparse
import pathlib
import random
import sys

import estimator as fields
import scheduler as model

GAP_64 = (4 << 16) | 64
GAP_100 = (4 << 16) | 100


class Checker:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures.append(f"{name}: got {got!r}, expected {want!r}")


def make_state(ack_seq=0, gap=GAP_64, cwnd=10, round_field=0):
    word = fields.set_field(0, fields.ACK_SEQ, ack_seq)
    word = fields.set_field(word, fields.GAP, gap)
    word = fields.set_field(word, fields.CWND, cwnd)
    return fields.set_field(word, fields.ROUND, round_field)


def make_ring(next_seq=0, sent=0, posted=0, rec_slot=0, last_send=0, records=()):
    word = fields.set_field(0, fields.NEXT_SEQ, next_seq)
    word = fields.set_field(word, model.BYTES_SENT, sent)
    word = fields.set_field(word, model.REC_SLOT, rec_slot)
    word = fields.set_field(word, model.LAST_SEND, last_send)
    word = fields.set_field(word, model.BYTES_POSTED, posted)
    for slot, record in records:
        word = model.set_record(word, slot, record)
    return word


# ---------------------------------------------------------------------------
# Gap rounding
# ---------------------------------------------------------------------------
def test_gap_cycles(checker):
    cases = (
        (GAP_64, 64),                      # 64 * 2^0
        (16, 1),                           # 16 / 16
        (24, 2),                           # 1.5 rounds up
        (23, 1),                           # 1.4375
        (8, 1),                            # 0.5 rounds up
        (7, 0),                            # 0.4375
        ((3 << 16) | 3, 2),                # 3 / 2 = 1.5
        ((1 << 16) | 0xFFFF, 8192),        # 65535 / 8 = 8191.875
        ((11 << 16) | 0x0FFF, 524160),     # 4095 * 128
        ((12 << 16) | 0x7FFF, 8388352),    # 32767 * 256, below 2^23 - 1
        ((12 << 16) | 0x8000, 8388607),    # 2^23 saturates
        ((15 << 16) | 0xFFFF, 8388607),
    )
    for gap, cycles in cases:
        checker.check(f"gap_cycles({gap:05x})", model.gap_cycles(gap), cycles)


# ---------------------------------------------------------------------------
# Hand-worked releases
# ---------------------------------------------------------------------------
def test_release_sequence(checker):
    state = make_state()
    ring = make_ring(posted=3000)

    # First send at now 1000, tick 1000 >> 4 = 62. Due 0 + 64 is 16,776,280
    # cycles ahead mod 2^24, beyond one gap, so due. Ready 3000, nothing in
    # flight, length min(3000, 1024) = 1024. Slot 0 holds seq_lo 0 at offset
    # 0, not below 0 in flight, so free. Still eligible (1976 bytes, 1 < 10):
    # reinsert at 1000 + 64.
    outcome, ring, descriptor, due = model.release(state, ring, 1000, 62, 1024, connection=5)
    checker.check("first send outcome", outcome, model.SENT)
    checker.check("first send descriptor", descriptor,
                  5 | 1024 << 50 | 62 << 64 | GAP_64 << 92 | 10 << 112 | 1 << 123)
    checker.check("first send ring", ring,
                  make_ring(next_seq=1, sent=1024, posted=3000, rec_slot=1, last_send=1000,
                            records=[(0, fields.Record(0, 62, 0, 0))]))
    checker.check("first send reinsert", due, 1064)

    # Pop at 1030: due 1064 is 34 cycles ahead, within one gap, so early
    early = model.release(state, ring, 1030, 64, 1024, connection=5)
    checker.check("early pop", early, (model.EARLY, ring, 0, 1064))

    # Second send at 1064, tick 66. Slot 1 still holds the zero word of the
    # sweep: seq_lo 0 at offset 0 is below 1 in flight, so live. No record,
    # rec_slot stays 1. Ready 1976, length 1024, 2 < 10: reinsert at 1128.
    outcome, ring, descriptor, due = model.release(state, ring, 1064, 66, 1024, connection=5)
    checker.check("second send descriptor", descriptor,
                  5 | 1 << 10 | 1024 << 26 | 1024 << 50 | 66 << 64 | 1 << 81 | GAP_64 << 92 | 10 << 112
                  | 1 << 124)
    checker.check("second send ring", ring,
                  make_ring(next_seq=2, sent=2048, posted=3000, rec_slot=1, last_send=1064,
                            records=[(0, fields.Record(0, 62, 0, 0))]))
    checker.check("second send reinsert", due, 1128)

    # Third send at 1128: ready 952 is the last of the bytes, length 952.
    # Nothing left, so unscheduled.
    outcome, ring, descriptor, due = model.release(state, ring, 1128, 70, 1024, connection=5)
    checker.check("last bytes outcome", (outcome, due), (model.SENT, None))
    checker.check("last bytes length", fields.get_field(descriptor, model.DESC_LENGTH), 952)
    checker.check("last bytes ready", model.ready_bytes(ring), 0)

    # Pop with nothing to send
    checker.check("no bytes", model.release(state, ring, 5000, 312, 1024), (model.IDLE, ring, 0, None))


def test_release_window(checker):
    # Two in flight against a window of 2: closed. A contended release
    # reinserts one gap later, 900 + 64.
    state = make_state(cwnd=2)
    ring = make_ring(next_seq=2, posted=5000)
    checker.check("window closed", model.release(state, ring, 900, 56, 1024), (model.IDLE, ring, 0, None))
    checker.check("window closed contended", model.release(state, ring, 900, 56, 1024, contended=True),
                  (model.IDLE, ring, 0, 964))

    # Window 0 with nothing in flight must send. MSS 0 counts as 1, so the
    # length is 1. After the send 1 in flight is not below the window of 1.
    state = make_state(ack_seq=0x1234, cwnd=0)
    ring = make_ring(next_seq=0x1234, posted=10)
    outcome, new_ring, descriptor, due = model.release(state, ring, 900, 56, 0)
    checker.check("window 0 empty", (outcome, due), (model.SENT, None))
    checker.check("window 0 length", fields.get_field(descriptor, model.DESC_LENGTH), 1)

    # Largest window: 2046 in flight of 2047 sends the last segment, 2047 does not
    state = make_state(ack_seq=0xFC00, cwnd=2047)
    ring = make_ring(next_seq=(0xFC00 + 2046) & 0xFFFF, posted=100000)
    checker.check("largest window open", model.release(state, ring, 900, 56, 1024)[0::3], (model.SENT, None))
    ring = make_ring(next_seq=(0xFC00 + 2047) & 0xFFFF, posted=100000)
    checker.check("largest window closed", model.release(state, ring, 900, 56, 1024)[0], model.IDLE)


def test_due_wrap(checker):
    # Gap 100. last_send 0xFFFFF0, so due = 0xFFFFF0 + 100 = 0x000054 after
    # the 24-bit wrap. At now[23:0] = 0x10 it is 0x44 = 68 cycles ahead:
    # early. At 0x54 it is due.
    state = make_state(gap=GAP_100)
    ring = make_ring(posted=1, last_send=0xFFFFF0)
    checker.check("due across wrap", model.due_time(ring, state), 0x54)
    checker.check("early across wrap", model.release(state, ring, 0x01000010, 0, 1024), (model.EARLY, ring, 0, 0x54))
    checker.check("due after wrap", model.release(state, ring, 0x01000054, 0, 1024)[0], model.SENT)

    # Idle for nearly 2^24 cycles: last_send 5000, now[23:0] 4000. Due 5064
    # is 1064 ahead, more than one gap of 100, so due.
    ring = make_ring(posted=1, last_send=5000)
    checker.check("long idle due", model.is_early(ring, state, 0x0A000FA0), False)
    checker.check("one cycle early", model.is_early(ring, state, 5099), True)
    checker.check("on time", model.is_early(ring, state, 5100), False)


def test_records_and_wrap(checker):
    # ack_seq 0xFFFE, next_seq 0x0001: 3 in flight across the sequence wrap.
    # Slot 3 holds seq_lo 0xFFD at offset (0xFFD - 0xFFE) mod 4096 = 4095, free.
    # The record takes seq_lo 0x001, 3 in flight, round 2; rec_slot wraps to 0.
    state = make_state(ack_seq=0xFFFE, round_field=2)
    ring = make_ring(next_seq=0x0001, posted=4000, rec_slot=3, records=[(3, fields.Record(0xFFD, 7, 1, 1))])
    outcome, new_ring, descriptor, due = model.release(state, ring, 2000, 125, 1024)
    checker.check("wrap record", fields.unpack_record(new_ring, 3), fields.Record(0x001, 125, 3, 2))
    checker.check("wrap rec_slot", fields.get_field(new_ring, model.REC_SLOT), 0)
    checker.check("wrap next_seq", fields.get_field(new_ring, fields.NEXT_SEQ), 0x0002)
    checker.check("wrap descriptor", fields.get_field(descriptor, (123, 5)), 2 << 3 | 3 << 1 | 1)

    # All four slots live: nothing recorded, rec_slot stays
    records = [(slot, fields.Record(0xFFE + slot, 0, 0, 0)) for slot in range(4)]
    ring = make_ring(next_seq=0x0002, posted=4000, rec_slot=2, records=records)
    outcome, new_ring, descriptor, due = model.release(state, ring, 2000, 125, 1024)
    checker.check("all live", (fields.get_field(new_ring, model.REC_SLOT), descriptor >> 123 & 1), (2, 0))

    # Bytes wrap: sent 0xFFFF00, posted 0x000100, ready 0x200 = 512
    ring = make_ring(next_seq=0xFFFE, sent=0xFFFF00, posted=0x000100)
    checker.check("bytes wrap ready", model.ready_bytes(ring), 512)
    outcome, new_ring, descriptor, due = model.release(state, ring, 2000, 125, 1024)
    checker.check("bytes wrap sent", fields.get_field(new_ring, model.BYTES_SENT), 0x000100)
    checker.check("bytes wrap done", due, None)

    # Post
    checker.check("post wraps", fields.get_field(model.post(ring, 0xFFFF10), model.BYTES_POSTED), 0x000010)


def test_decide_after_update(checker):
    # Last send 1000, gap 64: due 1064. Inserted at due when early, else at now.
    state = make_state()
    ring = make_ring(next_seq=0, posted=100, last_send=1000)
    checker.check("update early", model.decide_after_update(state, ring, 1010, False), 1064)
    checker.check("update late", model.decide_after_update(state, ring, 1100, False), 1100)
    checker.check("update scheduled", model.decide_after_update(state, ring, 1100, True), None)
    idle = make_ring(next_seq=0, posted=0, last_send=1000)
    checker.check("update not eligible", model.decide_after_update(state, idle, 1100, False), None)
    checker.check("update contended", model.decide_after_update(state, idle, 1100, False, contended=True), 1100)


# ---------------------------------------------------------------------------
# Calendar rules
# ---------------------------------------------------------------------------
def test_calendar_rules(checker):
    base = 5000
    for due, distance in ((base - 5, 1), (base, 1), (base + 1, 1), (base + 960, 960), (base + 961, 960)):
        checker.check(f"target {due - base}", model.target_distance(due, base), distance)
    checker.check("target across wrap", model.target_distance(0x000010, 0xFFFFF0), 32)

    checker.check("defer forward", model.deferred_distance(5), (6, False))
    checker.check("defer at horizon", model.deferred_distance(960), (959, True))
    checker.check("defer keeps backward", model.deferred_distance(959, True), (958, True))

    checker.check("park at 960", model.should_park(base + 960, base), False)
    checker.check("park at 961", model.should_park(base + 961, base), True)
    checker.check("park behind base", model.should_park(base - 10, base), False)

    # now 0x1000 is epoch 8. due - 256 = 0x1000 + 2744 = 6840 is in epoch 13.
    # A due far ahead is clamped to now + 7680 = 11776, epoch 23.
    now = 0x1000
    checker.check("epoch near", model.park_epoch(now + 3000, now), 13)
    checker.check("epoch clamped", model.park_epoch(now + 100000, now), 23)
    checker.check("epoch past", model.park_epoch(now + 100, now), 7)
    for epoch, released in ((8, True), (7, True), (24, True), (9, False), (23, False)):
        checker.check(f"epoch {epoch} released", model.epoch_released(epoch, now), released)

    checker.check("lag", model.search_lag(5005, 5000), 5)
    checker.check("lag clamped", model.search_lag(7000, 5000), 1023)
    checker.check("lag across wrap", model.search_lag(0x01000003, 0xFFFFFF), 4)


def test_calendar_transactions(checker):
    # Seven at distance 10: six fill slot 10, the seventh defers to 11
    calendar = model.Calendar(base_slot=1020, base_time=100)
    slots = [calendar.insert(c, 110) for c in range(7)]
    checker.check("full slot", slots, [6] * 6 + [7])
    checker.check("full slot deferrals", calendar.deferrals, 1)
    checker.check("full slot word", calendar.slot_word(6), 6 << 60 | 5 << 50 | 4 << 40 | 3 << 30 | 2 << 20 | 1 << 10)
    checker.check("slot word fields", model.unpack_slot_word(calendar.slot_word(7)), [6])

    # Seven beyond the horizon: six at 960, the seventh defers back to 959
    calendar = model.Calendar(base_slot=0, base_time=100)
    slots = [calendar.insert(c, 100 + 5000) for c in range(7)]
    checker.check("horizon slot", slots, [960] * 6 + [959])

    # An insertion reads slot 3, then the search takes slot 4: retried at base + 1
    calendar = model.Calendar(base_slot=0, base_time=100)
    calendar.insert(99, 104)
    pending = calendar.begin_insert(7, 103)
    checker.check("search takes slot 4", calendar.search(110), (104, [99]))
    checker.check("retry slot", calendar.finish_insert(pending), 5)
    checker.check("retries", calendar.retries, 1)

    # Empty search moves base by the lag, clamped at 1,023
    calendar = model.Calendar(base_slot=1000, base_time=100)
    checker.check("empty search", calendar.search(3000), None)
    checker.check("empty search base", (calendar.base_slot, calendar.base_time), ((1000 + 1023) % 1024, 1123))

    # Random load: every connection pops once, in slot order, never before due
    rng = random.Random(3)
    calendar = model.Calendar(base_slot=rng.randrange(1024), base_time=0xFFFF00)
    now = 0xFFFF00
    dues = {}
    popped = []
    for cycle in range(6000):
        now = (now + 1) & model.TIME_MASK
        if cycle < 3000 and rng.random() < 0.3:
            connection = len(dues)
            dues[connection] = (now + rng.randrange(-20, 900)) & model.TIME_MASK
            calendar.insert(connection, dues[connection])
        if rng.random() < 0.8:
            found = calendar.search(now)
            if found:
                popped += [(found[0], connection) for connection in found[1]]
    checker.check("random all popped", sorted(c for _, c in popped), sorted(dues))
    late = [c for t, c in popped if model.signed24(t - dues[c]) < 0]
    checker.check("random none before due", late, [])
    order = [model.signed24(b[0] - a[0]) >= 0 for a, b in zip(popped, popped[1:])]
    checker.check("random in slot order", all(order), True)


# ---------------------------------------------------------------------------
# Release vectors against the model
# ---------------------------------------------------------------------------
def test_vectors(checker, path):
    if not path.exists():
        checker.check("release vectors present", str(path), "an existing file")
        return
    outcomes = {}
    for number, line in enumerate(path.read_text().split("\n")[:-1], 1):
        values = [int(text, 16) for text in line.split(" ")]
        if len(values) != 11:
            checker.check(f"vector {number} fields", len(values), 11)
            continue
        state, ring, now, tick_now, mss, connection = values[:6]
        outcome, new_ring, descriptor, due = model.release(state, ring, now, tick_now, mss, connection)
        want = [model.OUTCOME_CODE[outcome], new_ring, descriptor, int(due is not None), due or 0]
        checker.check(f"vector {number}", values[6:], want)
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
    checker.check("vector outcomes", sorted(outcomes), sorted(model.OUTCOME_CODE))


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--vectors", type=pathlib.Path, default=root / "tests" / "cases" / "release_vectors.hex")
    parser.add_argument("--bad", action="store_true", help="add one check with a wrong expected value")
    args = parser.parse_args()

    checker = Checker()
    test_gap_cycles(checker)
    test_release_sequence(checker)
    test_release_window(checker)
    test_due_wrap(checker)
    test_records_and_wrap(checker)
    test_decide_after_update(checker)
    test_calendar_rules(checker)
    test_calendar_transactions(checker)
    test_vectors(checker, args.vectors)
    if args.bad:
        checker.check("gap_cycles(40040) against a wrong value", model.gap_cycles(GAP_64), 65)

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{checker.checks} checks, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
