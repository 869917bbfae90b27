#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_release_vectors.py  Release decision test vectors from the model
# ---------------------------------------------------------------------------
# One release per line, 11 hexadecimal fields separated by single spaces,
# each zero-padded to its width:
#
#   field  name           width  meaning
#   0      state          128    state word as read
#   1      ring           256    ring word as read
#   2      now            32     cycle of the release decision
#   3      tick_now       24     tick of the release decision
#   4      mss            14     MSS register (0 counts as 1)
#   5      connection     10     descriptor connection field
#   6      outcome        2      0 idle (unschedule), 1 sent, 2 early
#   7      new ring       256    ring word written, or the ring as read when nothing is written
#   8      descriptor     128    m_desc_tdata, zero unless sent
#   9      reinsert       1      1 when an insertion request follows
#   10     due            24     its due time, zero without one
#
# Every release is uncontended. Inputs keep to the limits of the number
# formats: at most 2,047 segments in flight, ready bytes below 2^23, and
# ring bits [255:254] zero.
import argparse
import pathlib
import random

import estimator as fields
import scheduler as model

TIME_MASK = model.TIME_MASK


# ---------------------------------------------------------------------------
# Stimulus pieces
# ---------------------------------------------------------------------------
def random_gap(rng):
    style = rng.randrange(6)
    if style == 0:
        return (4 << 16) | 64
    if style == 1:
        return rng.randrange(1 << 16)
    if style == 2:
        return (rng.randrange(4, 10) << 16) | rng.randrange(1 << 16)
    if style == 3:
        return rng.choice([0, 16, 8, 7, 24, 23, (15 << 16) | 0xFFFF, (11 << 16) | 0xFFFF, (12 << 16) | 0x8000])
    return rng.getrandbits(20)


def random_state(rng, cwnd=None, gap=None):
    word = rng.getrandbits(128)
    if cwnd is None:
        cwnd = rng.choice([0, 1, 2, 10, 2047, rng.randrange(2048)])
    word = fields.set_field(word, fields.CWND, cwnd)
    word = fields.set_field(word, fields.GAP, random_gap(rng) if gap is None else gap)
    return word


def random_record(rng, ack_seq, segments, live):
    if live:
        seq_lo = (ack_seq + rng.randrange(segments)) & 0xFFF
    else:
        seq_lo = (ack_seq + rng.randrange(segments, 4096)) & 0xFFF
    return fields.Record(seq_lo, rng.getrandbits(16), rng.randrange(2048), rng.randrange(4))


def build_ring(rng, state, segments, ready, last_send, live=None, rec_slot=None, bytes_sent=None):
    ack_seq = fields.get_field(state, fields.ACK_SEQ)
    if bytes_sent is None:
        bytes_sent = rng.getrandbits(24)
    if live is None:
        live = [segments > 0 and rng.random() < 0.5 for _ in range(fields.RECORDS)]

    ring = 0
    ring = fields.set_field(ring, fields.NEXT_SEQ, ack_seq + segments)
    ring = fields.set_field(ring, model.BYTES_SENT, bytes_sent)
    ring = fields.set_field(ring, model.REC_SLOT, rng.randrange(4) if rec_slot is None else rec_slot)
    ring = fields.set_field(ring, model.LAST_SEND, last_send)
    ring = fields.set_field(ring, model.BYTES_POSTED, bytes_sent + ready)
    for slot in range(fields.RECORDS):
        ring = model.set_record(ring, slot, random_record(rng, ack_seq, segments, live[slot]))
    return ring


def random_ready(rng):
    return rng.choice([0, 1, 2, 127, 128, 1023, 1024, 1025, 16383, 16384, (1 << 23) - 1,
                       rng.randrange(1, 4096), rng.randrange(1, 1 << 23)])


def random_mss(rng):
    return rng.choice([1024, 1024, 0, 1, 128, 1500, 9000, 16383, rng.randrange(1 << 14)])


def random_time(rng):
    now = rng.getrandbits(32)
    shift = rng.randrange(16)
    return now, (now >> shift) & TIME_MASK


def last_send_for(rng, state, now, style=None):
    gap = model.gap_cycles(fields.get_field(state, fields.GAP))
    style = rng.randrange(6) if style is None else style
    if style == 0:
        behind = rng.randrange(gap + 1, gap + 100000)
    elif style == 1:
        behind = gap
    elif style == 2:
        behind = rng.randrange(gap) if gap else 0
    elif style == 3:
        behind = gap - 1 if gap else 0
    elif style == 4:
        behind = rng.randrange(1 << 24)
    else:
        behind = -rng.randrange(1, 1 << 23)
    return (now - behind) & TIME_MASK


# ---------------------------------------------------------------------------
# Directed cases
# ---------------------------------------------------------------------------
def directed_case(rng, kind):
    """Returns (state, ring, now, tick_now, mss) aimed at one case of the release."""
    now, tick_now = random_time(rng)
    mss = random_mss(rng)
    state = random_state(rng, cwnd=rng.choice([10, 100, 2047]), gap=(4 << 16) | rng.randrange(16, 4096))
    gap = model.gap_cycles(fields.get_field(state, fields.GAP))
    segments = rng.randrange(0, 10)
    ready = rng.randrange(1, 100000)
    last_send = last_send_for(rng, state, now, style=0)
    options = {}

    if kind == "early":
        last_send = (now - rng.randrange(gap)) & TIME_MASK
    elif kind == "early_by_one":
        last_send = (now - gap + 1) & TIME_MASK
    elif kind == "early_across_wrap":
        now = (now & ~TIME_MASK) | rng.randrange(gap // 2)
        tick_now = (now >> 4) & TIME_MASK
        last_send = (now - rng.randrange((now & TIME_MASK) + 1, gap)) & TIME_MASK
    elif kind == "early_after_long_idle":
        # Idle a multiple of 2^24 cycles: held for at most one gap
        last_send = (now - rng.randrange(1, gap)) & TIME_MASK
        now += rng.randrange(1, 200) << 24
        now &= 0xFFFFFFFF
    elif kind == "due_exactly":
        last_send = (now - gap) & TIME_MASK
    elif kind == "due_beyond_gap":
        last_send = (now + rng.randrange(1, 1 << 23)) & TIME_MASK
    elif kind == "due_wrapped_idle":
        last_send = (now - rng.randrange(1 << 23, 1 << 24)) & TIME_MASK
    elif kind == "zero_gap":
        state = fields.set_field(state, fields.GAP, rng.choice([0, 7, (1 << 16) | 3]))
        last_send = now & TIME_MASK
    elif kind == "sub_cycle_gap":
        state = fields.set_field(state, fields.GAP, rng.choice([8, 16, 23, 24, (2 << 16) | 6]))
        last_send = now & TIME_MASK
    elif kind == "saturated_gap":
        state = fields.set_field(state, fields.GAP, rng.choice([(15 << 16) | 0xFFFF, (12 << 16) | 0x8000]))
        last_send = (now - rng.choice([1, 1000, (1 << 23) - 2, (1 << 23) - 1, 1 << 23])) & TIME_MASK
    elif kind == "no_bytes":
        ready = 0
    elif kind == "window_closed":
        cwnd = rng.randrange(1, 2048)
        state = fields.set_field(state, fields.CWND, cwnd)
        segments = rng.randrange(cwnd, 2048)
    elif kind == "window_zero_closed":
        state = fields.set_field(state, fields.CWND, 0)
        segments = rng.randrange(1, 2048)
    elif kind == "window_zero_empty":
        state = fields.set_field(state, fields.CWND, 0)
        segments = 0
    elif kind == "window_closed_empty":
        state = fields.set_field(state, fields.CWND, rng.choice([0, 1]))
        segments = 0
    elif kind == "window_last_segment":
        cwnd = rng.randrange(2, 2048)
        state = fields.set_field(state, fields.CWND, cwnd)
        segments = cwnd - 1
    elif kind == "window_largest":
        state = fields.set_field(state, fields.CWND, 2047)
        segments = rng.choice([2045, 2046, 2047])
    elif kind == "last_byte":
        mss = rng.choice([1024, 16383, 9000])
        ready = rng.randrange(1, mss + 1)
    elif kind == "mss_clamp":
        mss = rng.choice([0, 1, 2, 1024, 16383])
        ready = max(mss, 1) + rng.randrange(1, 100000)
    elif kind == "mss_equal":
        mss = rng.choice([1, 1024, 16383])
        ready = max(mss, 1)
    elif kind == "slot_free":
        segments = rng.randrange(1, 2000)
        options["live"] = [False] * 4
    elif kind == "slot_live":
        segments = rng.randrange(1, 2000)
        options["rec_slot"] = rng.randrange(4)
        options["live"] = [rng.random() < 0.5 for _ in range(4)]
        options["live"][options["rec_slot"]] = True
    elif kind == "all_live":
        segments = rng.randrange(4, 2000)
        options["live"] = [True] * 4
    elif kind == "sequence_wrap":
        state = fields.set_field(state, fields.ACK_SEQ, rng.randrange(0xFF00, 0x10000))
        segments = rng.randrange(0, 600)
    elif kind == "record_wrap":
        state = fields.set_field(state, fields.ACK_SEQ, rng.getrandbits(4) << 12 | rng.randrange(0xF00, 0x1000))
        segments = rng.randrange(300, 2000)
    elif kind == "bytes_wrap":
        options["bytes_sent"] = TIME_MASK - rng.randrange(0, 20000)
    elif kind == "largest_ready":
        ready = (1 << 23) - 1
        options["bytes_sent"] = rng.getrandbits(24)

    ring = build_ring(rng, state, segments, ready, last_send, **options)
    return state, ring, now, tick_now, mss


DIRECTED = ("early", "early_by_one", "early_across_wrap", "early_after_long_idle", "due_exactly",
            "due_beyond_gap", "due_wrapped_idle", "zero_gap", "sub_cycle_gap", "saturated_gap", "no_bytes",
            "window_closed", "window_zero_closed", "window_zero_empty", "window_closed_empty",
            "window_last_segment", "window_largest", "last_byte", "mss_clamp", "mss_equal", "slot_free",
            "slot_live", "all_live", "sequence_wrap", "record_wrap", "bytes_wrap", "largest_ready")


def random_case(rng):
    now, tick_now = random_time(rng)
    state = random_state(rng)
    cwnd = fields.get_field(state, fields.CWND)
    segments = rng.choice([0, 1, 2, max(cwnd - 1, 0), cwnd, rng.randrange(2048)])
    ring = build_ring(rng, state, segments, random_ready(rng), last_send_for(rng, state, now))
    return state, ring, now, tick_now, random_mss(rng)


# ---------------------------------------------------------------------------
# Vector assembly
# ---------------------------------------------------------------------------
def vector_line(state, ring, now, tick_now, mss, connection):
    outcome, new_ring, descriptor, due = model.release(state, ring, now, tick_now, mss, connection)
    values = [f"{state:032x}", f"{ring:064x}", f"{now:08x}", f"{tick_now:06x}", f"{mss:04x}",
              f"{connection:03x}", f"{model.OUTCOME_CODE[outcome]:01x}", f"{new_ring:064x}",
              f"{descriptor:032x}", f"{int(due is not None):01x}", f"{due or 0:06x}"]
    return " ".join(values)


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--out", type=pathlib.Path, default=root / "tests" / "cases" / "release_vectors.hex")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--random", type=int, default=1200)
    parser.add_argument("--per-case", type=int, default=30)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for kind in DIRECTED:
        for _ in range(args.per_case):
            lines.append(vector_line(*directed_case(rng, kind), rng.getrandbits(10)))
    for _ in range(args.random):
        lines.append(vector_line(*random_case(rng), rng.getrandbits(10)))
    rng.shuffle(lines)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
