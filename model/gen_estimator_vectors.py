#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_estimator_vectors.py  Estimator test vectors from the reference model
# ---------------------------------------------------------------------------
# One request per line, 18 hexadecimal fields separated by single spaces:
#
#   field  name            width  meaning
#   0      delay           8      cycles after the previous request (first: after reset)
#   1      connection      10     bank = [1:0], word = [9:2]
#   2      ack             16     req_ack
#   3      tick            24     req_tick
#   4      cycle           32     req_cycle, echoed on resp_cycle
#   5      tick_shift      4
#   6..9   gain_inv0..3    8
#   10     cwnd_gain       8
#   11     mrtt_window     8
#   12     init_gap        20
#   13     init_cwnd       11
#   14     state           128    req_state as read by the bank
#   15     ring            256    req_ring
#   16     expected state  128    resp_state
#   17     expected stale  1      resp_stale
#
# The configuration changes only on a request whose delay exceeds the
# estimator latency, so the pipeline is empty whenever it changes. Requests of
# one connection closer together than the latency plus two cycles form a
# chain, and their expected state is the model applied one after another.
import argparse
import pathlib
import random

import estimator as model

LATENCY = 8
FIELDS = 18


# ---------------------------------------------------------------------------
# Stimulus pieces
# ---------------------------------------------------------------------------
def random_config(rng, tick_shift):
    def gain():
        return rng.choice([0, 1, 2, 51, 64, 85, 127, 128, 255, rng.randrange(256)])

    return model.Config(
        tick_shift=tick_shift,
        gain_inv=tuple(gain() for _ in range(4)),
        cwnd_gain=rng.choice([0, 1, 64, 128, 255, rng.randrange(256)]),
        mrtt_window=rng.choice([0, 1, 16, 255, rng.randrange(256)]),
        init_gap=rng.getrandbits(20),
        init_cwnd=rng.choice([0, 1, 10, 2047, rng.getrandbits(11)]))


def random_slots(rng):
    style = rng.randrange(5)
    if style == 0:
        return (0, 0, 0), rng.randrange(32)
    if style == 1:
        return tuple(rng.getrandbits(16) for _ in range(3)), rng.randrange(32)
    if style == 2:
        return tuple(rng.getrandbits(rng.randrange(1, 17)) for _ in range(3)), rng.randrange(32)
    if style == 3:
        slots = [0, 0, 0]
        slots[rng.randrange(3)] = rng.getrandbits(16) | 0x8000
        return tuple(slots), rng.randrange(32)
    return tuple(rng.choice([0, 1, 0xFFFF, 0x8000]) for _ in range(3)), rng.choice([0, 27, 31])


def random_state(rng):
    word = rng.getrandbits(128)
    slots, bw_exp = random_slots(rng)
    for field, value in zip(model.BW, slots):
        word = model.set_field(word, field, value)
    word = model.set_field(word, model.BW_EXP, bw_exp)
    word = model.set_field(word, model.ROUND, rng.choice([0, 1, 2, 0, 1, 2, 3]))
    if rng.random() < 0.2:
        word = model.set_field(word, model.MIN_RTT, 0)
    elif rng.random() < 0.3:
        word = model.set_field(word, model.MIN_RTT, rng.choice([1, 0xFFFF, rng.randrange(1, 64)]))
    return word


def random_ring(rng, ack_seq, tick, round_field, in_flight=None):
    if in_flight is None:
        in_flight = rng.choice([0, 1, 2, 4, 100, 2047, rng.randrange(2048)])
    word = rng.getrandbits(256)
    word = model.set_field(word, model.NEXT_SEQ, (ack_seq + in_flight) & 0xFFFF)
    for slot in range(model.RECORDS):
        if in_flight and rng.random() < 0.85:
            seq = (ack_seq + rng.randrange(in_flight)) & 0xFFF
        else:
            seq = rng.getrandbits(12)
        rtt = rng.choice([0, 1, 2, 0xFFFF, rng.randrange(1, 64), rng.randrange(1, 4096), rng.getrandbits(16)])
        record = model.Record(
            seq_lo=seq,
            send_tick=(tick - rtt) & 0xFFFF,
            inflight=rng.choice([0, 1, 2047, rng.randrange(min(in_flight, 2047) + 1), rng.getrandbits(11)]),
            round=rng.choice([round_field & 3, round_field & 3, rng.randrange(4)]))
        low = model.RECORD_BASE + slot * model.RECORD_WIDTH
        mask = ((1 << model.RECORD_WIDTH) - 1) << low
        word = (word & ~mask) | (model.pack_record(record) << low)
    return word


def random_ack(rng, ack_seq, ring):
    in_flight = (model.get_field(ring, model.NEXT_SEQ) - ack_seq) & 0xFFFF
    choice = rng.randrange(10)
    if choice == 0:
        return ack_seq
    if choice == 1:
        return (ack_seq - rng.randrange(1, 0x8001)) & 0xFFFF
    if choice == 2:
        return (ack_seq + 0x8000) & 0xFFFF
    if choice == 3:
        return (ack_seq + rng.randrange(1, 0x8000)) & 0xFFFF
    return (ack_seq + rng.randrange(1, in_flight + 2)) & 0xFFFF


def random_tick(rng):
    return rng.getrandbits(24)


# ---------------------------------------------------------------------------
# Directed cases
# ---------------------------------------------------------------------------
def directed_case(rng, kind):
    """Returns (state, ring, ack, tick) aimed at one corner of the arithmetic."""
    state = random_state(rng)
    tick = random_tick(rng)
    ack_seq = model.get_field(state, model.ACK_SEQ)
    round_field = model.get_field(state, model.ROUND)
    ring = random_ring(rng, ack_seq, tick, round_field, in_flight=rng.randrange(8, 2048))
    ack = (ack_seq + rng.randrange(1, 2048)) & 0xFFFF

    if kind == "stale":
        ack = rng.choice([ack_seq, (ack_seq - 1) & 0xFFFF, (ack_seq + 0x8000) & 0xFFFF])
    elif kind == "no_record":
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
    elif kind == "not_covered":
        ack = (ack_seq + 1) & 0xFFFF
        for slot in range(model.RECORDS):
            low = model.RECORD_BASE + slot * model.RECORD_WIDTH
            ring = (ring & ~(0xFFF << low)) | ((((ack_seq + 1 + slot) & 0xFFF)) << low)
    elif kind == "zero_filters":
        for field in model.BW:
            state = model.set_field(state, field, 0)
        state = model.set_field(state, model.MIN_RTT, 0)
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
    elif kind == "mrtt_expiry":
        state = model.set_field(state, model.MIN_RTT, 1)
        state = model.set_field(state, model.MIN_RTT_STAMP, ((tick >> 16) - rng.randrange(256)) & 0xFF)
    elif kind == "growth":
        state = model.set_field(state, model.BW_EXP, rng.randrange(4))
        for field in model.BW:
            state = model.set_field(state, field, rng.getrandbits(16))
        ring = _set_all_records(ring, send_tick=(tick - rng.randrange(1, 4)) & 0xFFFF, inflight=0)
        ack = (ack_seq + 2047) & 0xFFFF
        ring = model.set_field(ring, model.NEXT_SEQ, (ack_seq + 2047) & 0xFFFF)
    elif kind == "shrink":
        current = model.current_round(round_field)
        following = (current + 1) % 3
        state = model.set_field(state, model.BW_EXP, rng.randrange(20, 32))
        for index, field in enumerate(model.BW):
            state = model.set_field(state, field, rng.getrandbits(16) if index == following else 0)
        ring = _set_all_records(ring, round_field=current, send_tick=(tick - rng.randrange(1000, 60000)) & 0xFFFF)
    elif kind == "gap_saturation":
        state = model.set_field(state, model.BW_EXP, 0)
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
        for field in model.BW:
            state = model.set_field(state, field, rng.choice([1, 2, 3]))
    elif kind == "gap_minimum":
        state = model.set_field(state, model.BW_EXP, rng.randrange(24, 32))
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
        for field in model.BW:
            state = model.set_field(state, field, 0xFFFF)
    elif kind == "window_saturation":
        state = model.set_field(state, model.BW_EXP, rng.randrange(24, 32))
        state = model.set_field(state, model.MIN_RTT, 0xFFFF)
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
        for field in model.BW:
            state = model.set_field(state, field, 0xFFFF)
    elif kind == "window_minimum":
        state = model.set_field(state, model.BW_EXP, rng.randrange(0, 4))
        state = model.set_field(state, model.MIN_RTT, rng.randrange(1, 8))
        ring = model.set_field(ring, model.NEXT_SEQ, ack_seq)
        for field in model.BW:
            state = model.set_field(state, field, rng.randrange(1, 16))
    elif kind == "round_end":
        ring = _set_all_records(ring, round_field=model.current_round(round_field))
    elif kind == "round_three":
        state = model.set_field(state, model.ROUND, 3)
        ring = _set_all_records(ring, round_field=rng.choice([0, 3]))
    elif kind == "sample_floor":
        # Delivered count wraps to zero only for an ACK beyond the largest window
        inflight = rng.randrange(1, 2048)
        ack = (ack_seq + 4096 - inflight) & 0xFFFF
        ring = _set_all_records(ring, send_tick=tick & 0xFFFF, inflight=inflight)
        for slot in range(model.RECORDS):
            record = model.unpack_record(ring, slot)
            ring = _set_record(ring, slot, model.Record(ack_seq & 0xFFF, record.send_tick, inflight, record.round))
    return state, ring, ack, tick


def _set_record(ring, slot, record):
    low = model.RECORD_BASE + slot * model.RECORD_WIDTH
    mask = ((1 << model.RECORD_WIDTH) - 1) << low
    return (ring & ~mask) | (model.pack_record(record) << low)


def _set_all_records(ring, round_field=None, send_tick=None, inflight=None):
    for slot in range(model.RECORDS):
        record = model.unpack_record(ring, slot)
        ring = _set_record(ring, slot, model.Record(
            record.seq_lo,
            record.send_tick if send_tick is None else send_tick,
            record.inflight if inflight is None else inflight,
            record.round if round_field is None else round_field))
    return ring


DIRECTED = ("stale", "no_record", "not_covered", "zero_filters", "mrtt_expiry", "growth", "shrink",
            "gap_saturation", "gap_minimum", "window_saturation", "window_minimum", "round_end",
            "round_three", "sample_floor")


# ---------------------------------------------------------------------------
# Vector assembly
# ---------------------------------------------------------------------------
class Writer:
    def __init__(self):
        self.lines = []
        self.cycle = 0

    def add(self, delay, connection, ack, tick, cfg, state, ring, expected, stale):
        self.cycle = (self.cycle + delay) & 0xFFFFFFFF
        fields = [f"{delay:02x}", f"{connection:03x}", f"{ack:04x}", f"{tick:06x}", f"{self.cycle:08x}",
                  f"{cfg.tick_shift:01x}"]
        fields += [f"{g:02x}" for g in cfg.gain_inv]
        fields += [f"{cfg.cwnd_gain:02x}", f"{cfg.mrtt_window:02x}", f"{cfg.init_gap:05x}",
                   f"{cfg.init_cwnd:03x}", f"{state:032x}", f"{ring:064x}", f"{expected:032x}",
                   f"{int(stale):01x}"]
        assert len(fields) == FIELDS
        self.lines.append(" ".join(fields))


def single_burst(rng, writer, cfg, count):
    connections = rng.sample(range(1024), count)
    for index in range(count):
        if rng.random() < 0.4:
            state, ring, ack, tick = directed_case(rng, rng.choice(DIRECTED))
        else:
            state = random_state(rng)
            tick = random_tick(rng)
            ack_seq = model.get_field(state, model.ACK_SEQ)
            ring = random_ring(rng, ack_seq, tick, model.get_field(state, model.ROUND))
            ack = random_ack(rng, ack_seq, ring)
        expected, stale = model.update(state, ring, ack, tick, cfg)
        delay = LATENCY + 2 if index == 0 else rng.choice([1, 1, 1, 2, 3])
        writer.add(delay, connections[index], ack, tick, cfg, state, ring, expected, stale)


def chain_burst(rng, writer, cfg, members, spacing_choices):
    """Requests of one connection at short spacing, with other connections between them."""
    connection = rng.getrandbits(10)
    state = random_state(rng)
    ack_seq = model.get_field(state, model.ACK_SEQ)
    tick = random_tick(rng)
    ring = random_ring(rng, ack_seq, tick, model.get_field(state, model.ROUND), in_flight=rng.randrange(16, 2048))

    # (issue cycle, response state) of every chain member so far
    history = []
    fillers_used = {connection}
    serial_state = state
    issue = 0
    first = True
    for member in range(members):
        spacing = LATENCY + 2 if first else rng.choice(spacing_choices)
        if not first:
            fillers = rng.randrange(spacing)
            for _ in range(fillers):
                other = connection ^ rng.choice([1, 2, 3, 4, 0x100, 0x3FF, rng.randrange(1, 1024)])
                while other in fillers_used:
                    other = rng.randrange(1024)
                fillers_used.add(other)
                filler_state = random_state(rng)
                filler_seq = model.get_field(filler_state, model.ACK_SEQ)
                filler_ring = random_ring(rng, filler_seq, tick, model.get_field(filler_state, model.ROUND))
                filler_ack = random_ack(rng, filler_seq, filler_ring)
                expected, stale = model.update(filler_state, filler_ring, filler_ack, tick, cfg)
                writer.add(1, other, filler_ack, tick, cfg, filler_state, filler_ring, expected, stale)
                issue += 1
                spacing -= 1
        issue += spacing
        first = False

        # The bank reads the newest response that entered its write buffer before the read
        read_state = state
        for older_issue, older_state in history:
            if older_issue + LATENCY <= issue - 2:
                read_state = older_state
        if read_state != serial_state and rng.random() < 0.5:
            read_state = random_state(rng)

        tick = (tick + rng.randrange(0, 3000)) & 0xFFFFFF
        if rng.random() < 0.3:
            ring = random_ring(rng, model.get_field(serial_state, model.ACK_SEQ), tick,
                               model.get_field(serial_state, model.ROUND), in_flight=rng.randrange(0, 2048))
        ack_seq = model.get_field(serial_state, model.ACK_SEQ)
        ack = rng.choice([ack_seq, (ack_seq + rng.randrange(1, 64)) & 0xFFFF,
                          (ack_seq + rng.randrange(1, 600)) & 0xFFFF])
        expected, stale = model.update(serial_state, ring, ack, tick, cfg)
        writer.add(spacing, connection, ack, tick, cfg, read_state, ring, expected, stale)
        history.append((issue, expected))
        serial_state = expected


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--out", type=pathlib.Path, default=root / "tests" / "cases" / "estimator_vectors.hex")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--bursts", type=int, default=100)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    writer = Writer()
    for burst in range(args.bursts):
        cfg = random_config(rng, tick_shift=burst % 16)
        if burst % 4 == 0:
            cfg = model.Config(tick_shift=burst % 16)
        single_burst(rng, writer, cfg, rng.randrange(4, 12))
        chain_burst(rng, writer, cfg, rng.randrange(2, 6), [2, 4, 6, 8])
        chain_burst(rng, writer, cfg, rng.randrange(2, 5), [2, 3, 5, 7, 10, 12])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(writer.lines) + "\n")


if __name__ == "__main__":
    main()
