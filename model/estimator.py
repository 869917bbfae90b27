# ---------------------------------------------------------------------------
# estimator.py  Bit-exact reference of the ACK estimator
# ---------------------------------------------------------------------------
from dataclasses import dataclass

# State word fields: (low bit, width)
ACK_SEQ = (0, 16)
MIN_RTT = (16, 16)
MIN_RTT_STAMP = (32, 8)
BW = ((40, 16), (56, 16), (72, 16))
BW_EXP = (88, 5)
ROUND = (93, 2)
GAP = (95, 20)
CWND = (115, 11)
PHASE = (126, 2)

# Ring word fields
NEXT_SEQ = (0, 16)
RECORD_BASE = 90
RECORD_WIDTH = 41
RECORDS = 4

CWND_MAX = 2047
GAP_SATURATED = (15 << 16) | 0xFFFF
GAP_MINIMUM = 16


@dataclass(frozen=True)
class Config:
    tick_shift: int = 4
    gain_inv: tuple = (51, 85, 64, 64)
    cwnd_gain: int = 128
    mrtt_window: int = 16
    init_gap: int = (4 << 16) | 64
    init_cwnd: int = 10


@dataclass(frozen=True)
class Record:
    seq_lo: int
    send_tick: int
    inflight: int
    round: int


# ---------------------------------------------------------------------------
# Bit fields
# ---------------------------------------------------------------------------
def get_field(word, field):
    low, width = field
    return (word >> low) & ((1 << width) - 1)


def set_field(word, field, value):
    low, width = field
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def unpack_record(ring_word, slot):
    bits = (ring_word >> (RECORD_BASE + slot * RECORD_WIDTH)) & ((1 << RECORD_WIDTH) - 1)
    return Record(seq_lo=bits & 0xFFF,
                  send_tick=(bits >> 12) & 0xFFFF,
                  inflight=(bits >> 28) & 0x7FF,
                  round=(bits >> 39) & 0x3)


def pack_record(record):
    return (record.seq_lo
            | record.send_tick << 12
            | record.inflight << 28
            | record.round << 39)


# ---------------------------------------------------------------------------
# Primitives
# ---------------------------------------------------------------------------
def msb(value):
    return value.bit_length() - 1


def recip_entry(index):
    divisor = (256 + index) << 7
    return min((2**31 + divisor - 1) // divisor, 0xFFFF)


RECIP = tuple(recip_entry(i) for i in range(256))


def reciprocal_index(value):
    k = msb(value)
    normalized = value << (15 - k)
    return k, (normalized >> 7) & 0xFF


def shift_right(value, amount):
    return value >> amount if amount < 64 else 0


def shift_signed(value, amount):
    # value * 2^amount, truncated toward zero
    return value << amount if amount >= 0 else shift_right(value, -amount)


# ---------------------------------------------------------------------------
# Steps of one ACK
# ---------------------------------------------------------------------------
def is_stale(ack_in, ack_seq):
    ahead = (ack_in - ack_seq) & 0xFFFF
    return ahead == 0 or ahead >= 0x8000


def match_record(ring_word, ack_seq, ack_in):
    next_seq = get_field(ring_word, NEXT_SEQ)
    inflight = (next_seq - ack_seq) & 0xFFF
    acked = (ack_in - ack_seq) & 0xFFF
    best = None
    best_offset = -1
    for slot in range(RECORDS):
        record = unpack_record(ring_word, slot)
        offset = (record.seq_lo - ack_seq) & 0xFFF
        if offset < inflight and offset < acked and offset > best_offset:
            best = slot
            best_offset = offset
    return best


def rtt_sample(t_ack, record):
    rtt = (t_ack - record.send_tick) & 0xFFFF
    return max(rtt, 1)


def delivered_sample(ack_in, record):
    delivered = (ack_in - record.seq_lo + record.inflight) & 0xFFF
    return max(delivered, 1)


def min_rtt_filter(min_rtt, stamp, rtt, t_ack, window):
    expired = ((t_ack >> 16) - stamp) & 0xFF >= window
    if min_rtt == 0 or rtt <= min_rtt or expired:
        return rtt, (t_ack >> 16) & 0xFF
    return min_rtt, stamp


def current_round(round_field):
    return 0 if round_field == 3 else round_field


def end_round(round_field, phase, record_round):
    round_now = current_round(round_field)
    if record_round != round_now:
        return round_field, phase, False
    return (round_now + 1) % 3, (phase + 1) % 4, True


def rate_sample(rtt, delivered):
    k, index = reciprocal_index(rtt)
    product = delivered * RECIP[index]
    q = msb(product)
    mantissa = product >> (q - 15) if q >= 15 else product << (15 - q)
    return mantissa, q - k


def merge_sample(slots, bw_exp, slot, mantissa, exponent):
    slots = list(slots)
    if not any(slots):
        bw_exp = exponent
    elif exponent > bw_exp:
        slots = [shift_right(s, exponent - bw_exp) for s in slots]
        bw_exp = exponent
    else:
        mantissa = shift_right(mantissa, bw_exp - exponent)
    slots[slot] = max(slots[slot], mantissa)
    return tuple(slots), bw_exp


def encode_gap(bandwidth, bw_exp, gain_inv, tick_shift, init_gap):
    if bandwidth == 0:
        return init_gap
    kb, index = reciprocal_index(bandwidth)
    scaled = RECIP[index] * gain_inv
    sixteenths = shift_signed(scaled, tick_shift + 9 - kb - bw_exp + 4)
    exponent = max(0, msb(sixteenths) - 15) if sixteenths else 0
    if exponent > 15:
        return GAP_SATURATED
    mantissa = sixteenths >> exponent
    if exponent == 0 and mantissa < GAP_MINIMUM:
        return GAP_MINIMUM
    return exponent << 16 | mantissa


def window(bandwidth, bw_exp, min_rtt, cwnd_gain, init_cwnd):
    if bandwidth == 0 or min_rtt == 0:
        return init_cwnd
    product = cwnd_gain * min_rtt * bandwidth
    segments = shift_right(product, 31 - bw_exp + 6)
    return min(max(segments, 1), CWND_MAX)


# ---------------------------------------------------------------------------
# One ACK
# ---------------------------------------------------------------------------
def update(state_word, ring_word, ack_in, t_ack, cfg):
    ack_seq = get_field(state_word, ACK_SEQ)
    if is_stale(ack_in, ack_seq):
        return state_word, True

    min_rtt = get_field(state_word, MIN_RTT)
    stamp = get_field(state_word, MIN_RTT_STAMP)
    slots = tuple(get_field(state_word, f) for f in BW)
    bw_exp = get_field(state_word, BW_EXP)
    round_field = get_field(state_word, ROUND)
    phase = get_field(state_word, PHASE)

    slot = match_record(ring_word, ack_seq, ack_in)
    if slot is not None:
        record = unpack_record(ring_word, slot)
        rtt = rtt_sample(t_ack & 0xFFFF, record)
        delivered = delivered_sample(ack_in, record)
        min_rtt, stamp = min_rtt_filter(min_rtt, stamp, rtt, t_ack, cfg.mrtt_window)

        round_field, phase, ended = end_round(round_field, phase, record.round)
        if ended:
            slots = tuple(0 if i == round_field else s for i, s in enumerate(slots))

        mantissa, exponent = rate_sample(rtt, delivered)
        slots, bw_exp = merge_sample(slots, bw_exp, current_round(round_field), mantissa, exponent)

    bandwidth = max(slots)
    gap = encode_gap(bandwidth, bw_exp, cfg.gain_inv[phase], cfg.tick_shift, cfg.init_gap)
    cwnd = window(bandwidth, bw_exp, min_rtt, cfg.cwnd_gain, cfg.init_cwnd)

    word = set_field(state_word, ACK_SEQ, ack_in)
    word = set_field(word, MIN_RTT, min_rtt)
    word = set_field(word, MIN_RTT_STAMP, stamp)
    for field, value in zip(BW, slots):
        word = set_field(word, field, value)
    word = set_field(word, BW_EXP, bw_exp)
    word = set_field(word, ROUND, round_field)
    word = set_field(word, GAP, gap)
    word = set_field(word, CWND, cwnd)
    word = set_field(word, PHASE, phase)
    return word, False
