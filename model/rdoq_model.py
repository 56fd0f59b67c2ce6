"""Halimede RDOQ reference model."""

from dataclasses import dataclass, field
from functools import lru_cache
from typing import NamedTuple

from frac_bits import BITS0, BITS1

CONTEXTS = 208
LUMA_CONTEXTS = 141
RESET_RATE_INDEX = 64
BYPASS = 32
MAX_LEVEL = 8192
LEVEL_CLIP = 63
NO_BLOCK = 3
COST_MASK = (1 << 45) - 1
CODED_FLAG = 1 << 47

# option codes, as packed in the decision words
NONE, OPT_A, OPT_B, OPT_C, OPT_D, OPT_E = range(6)
OPTION_NAMES = "-ABCDE"

# transitions by destination state
SAME_PARITY = (0, 2, 1, 3)
OTHER_PARITY = (1, 3, 0, 2)
QUANTIZER = (0, 0, 1, 1)
DEST_QUANTIZER = (0, 1, 0, 1)
CONTEXT_SET = (0, 0, 1, 2)
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))

LAST_GROUP = (0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
              8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9)

TEMPLATE_CLASSES = (
    (0, 0, 0), (1, 0, 0), (1, 1, 0), (2, 1, 0), (2, 2, 0), (2, 3, 0),
    (2, 2, 1), (2, 3, 1), (2, 2, 2), (2, 3, 2), (2, 2, 3), (2, 3, 3),
)
CLASS_NUMBER = {fields: tc for tc, fields in enumerate(TEMPLATE_CLASSES)}


# block header

@dataclass(frozen=True)
class Header:
    log2_w: int
    log2_h: int
    comp: int
    ctu_start: int = 0
    shift: int = 0
    scale: int = 1
    mu: int = 0
    reserved: int = 0

    @property
    def width(self):
        return 1 << self.log2_w

    @property
    def height(self):
        return 1 << self.log2_h

    @property
    def size(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.comp != NO_BLOCK

    @property
    def beats(self):
        return self.size if self.is_block else 3

    def words(self):
        """Header words H0, H1 and H2."""
        h0 = ((self.log2_w - 2) | (self.log2_h - 2) << 2 | self.comp << 4 | self.ctu_start << 6
              | self.shift << 7 | self.reserved << 12)
        return h0, self.scale, self.mu

    @classmethod
    def from_words(cls, h0, h1, h2):
        return cls(log2_w=(h0 & 3) + 2, log2_h=(h0 >> 2 & 3) + 2, comp=h0 >> 4 & 3, ctu_start=h0 >> 6 & 1,
                   shift=h0 >> 7 & 31, scale=h1 & 0xFFFF, mu=h2 & 0xFFFF, reserved=h0 >> 12 & 15)

    def describe(self):
        comp = ("luma", "cb", "cr", "none")[self.comp]
        text = f"{self.width}x{self.height} {comp} scale={self.scale} shift={self.shift} mu={self.mu}"
        return text + (" ctu_start" if self.ctu_start else "")


# scan order

def diagonal_order(width, height):
    """Up-right diagonal order over a width x height grid, as (x, y)."""
    order = []
    for d in range(width + height - 1):
        for y in range(min(d, height - 1), max(0, d - width + 1) - 1, -1):
            order.append((d - y, y))
    return order


@lru_cache(maxsize=None)
def scan_order(log2_w, log2_h):
    """Block coordinates (x, y) of every scan position n."""
    positions = []
    for sx, sy in diagonal_order(1 << (log2_w - 2), 1 << (log2_h - 2)):
        for xi, yi in diagonal_order(4, 4):
            positions.append((4 * sx + xi, 4 * sy + yi))
    return tuple(positions)


# quantization

def quarter_steps(coef, scale, shift):
    """U, the magnitude in quarter steps."""
    return min((abs(coef) * scale) >> shift, 65535)


def quantizer_candidates(q, quantizer):
    """(even, odd) candidate levels of Q0 or Q1 at index q, 0 where absent."""
    top = (q + 1) >> 1 if quantizer == 0 else (q >> 1) + 1
    even, odd = (top, top - 1) if top % 2 == 0 else (top - 1, top)
    return (even if even >= 2 else 0), (odd if odd >= 1 else 0)


def reconstruction(level, quantizer):
    """t, the reconstruction of a level in steps."""
    if level == 0:
        return 0
    return 2 * level if quantizer == 0 else 2 * level - 1


def scaled_distortion(u, t, mu):
    return ((u - 4 * t) ** 2 * mu) >> 16


# template class

def class_fields_of(a1, a2):
    """(sc, gc, k) of a predecessor's last two levels."""
    u = min(a1, 3) + min(a2, 3)
    nonzero = (a1 > 0) + (a2 > 0)
    return min(2, (u + 1) >> 1), min(3, u - nonzero), min(3, min(a1 + a2, 63) >> 4)


def template_class(a1, a2):
    return CLASS_NUMBER[class_fields_of(a1, a2)]


CLASS_TABLE = tuple(template_class(a1, a2) for a1 in range(64) for a2 in range(64))


# contexts

def significance_region(d):
    return 0 if d < 2 else 1 if d < 5 else 2 if d < 10 else 3


def greater_region(comp, d):
    if comp == 0:
        return d if d < 3 else 3 if d < 5 else 4 if d < 10 else 5
    return 0 if d == 0 else 1 if d < 3 else 2 if d < 10 else 3


def significance_context(comp, context_set, sc, d):
    if comp == 0:
        return 12 * context_set + 4 * sc + significance_region(d)
    return 141 + 3 * context_set + sc


def greater_contexts(comp, gc, d):
    """(gt1, par, gt3) contexts of a position."""
    rg = greater_region(comp, d)
    if comp == 0:
        return 36 + 6 * gc + rg, 60 + 6 * gc + rg, 84 + 6 * gc + rg
    return 150 + 4 * gc + rg, 166 + 4 * gc + rg, 182 + 4 * gc + rg


def last_prefix_contexts(comp, log2_size, axis):
    """Contexts ctx(0) .. ctx(gmax - 1) of one axis (0 for x, 1 for y)."""
    gmax = LAST_GROUP[(1 << log2_size) - 1]
    if comp == 0:
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
        shift = (log2_size + 1) >> 2
        base = 108 if axis == 0 else 123
    else:
        offset = 0
        shift = min(2, log2_size - 2)
        base = 198 if axis == 0 else 201
    return tuple(base + offset + (i >> shift) for i in range(gmax))


def subblock_flag_context(comp, sx, sy):
    cs = 0 if sx + sy < 3 else 1
    return (138 if comp == 0 else 204) + cs


def block_flag_context(comp):
    return (140, 206, 207)[comp]


# rates

class RateTable(NamedTuple):
    bits0: tuple
    bits1: tuple


def rate_table_from_indexes(rate_indexes):
    return RateTable(tuple(BITS0[ri] for ri in rate_indexes), tuple(BITS1[ri] for ri in rate_indexes))


def reset_rate_table():
    return rate_table_from_indexes([RESET_RATE_INDEX] * CONTEXTS)


def rate_table_from_states(states):
    return rate_table_from_indexes([rate_index(state) for state in states])


def rice(r, k):
    """Bits of a Rice-coded remainder."""
    m = r >> k
    if m < 6:
        return m + 1 + k
    return 6 + 2 * ((m - 5).bit_length() - 1) + 1 + k


def bin_rate(table, context, value):
    return table.bits1[context] if value else table.bits0[context]


def greater_rate(table, level, contexts, k):
    """Rgt of a level with the position's (gt1, par, gt3) contexts."""
    gt1, parity, gt3 = contexts
    rate = bin_rate(table, gt1, level > 1)
    if level >= 2:
        rate += bin_rate(table, parity, level & 1) + bin_rate(table, gt3, level >= 4)
    if level >= 4:
        rate += BYPASS * rice((level - 4) >> 1, k)
    return rate


def axis_rate(table, value, contexts, log2_size):
    group = LAST_GROUP[value]
    gmax = LAST_GROUP[(1 << log2_size) - 1]
    rate = sum(table.bits1[contexts[i]] for i in range(group))
    if group < gmax:
        rate += table.bits0[contexts[group]]
    if group > 3:
        rate += BYPASS * ((group >> 1) - 1)
    return rate


def last_position_rate(table, comp, log2_w, log2_h, x, y):
    """Rlast of a position."""
    return (axis_rate(table, x, last_prefix_contexts(comp, log2_w, 0), log2_w)
            + axis_rate(table, y, last_prefix_contexts(comp, log2_h, 1), log2_h))


# block geometry

class Position(NamedTuple):
    n: int
    x: int
    y: int
    d: int
    subblock: int
    entry: bool
    end: bool
    subblock_flag: int
    sig_base: int
    greater: tuple


@lru_cache(maxsize=None)
def block_positions(log2_w, log2_h, comp):
    """Per-position geometry and contexts, indexed by scan position."""
    width = 1 << log2_w
    subblocks = diagonal_order(width >> 2, 1 << (log2_h - 2))
    positions = []
    for n, (x, y) in enumerate(scan_order(log2_w, log2_h)):
        sb, i = n >> 4, n & 15
        sx, sy = subblocks[sb]
        d = x + y
        sig_base = significance_region(d) if comp == 0 else 141
        greater = tuple(greater_contexts(comp, gc, d) for gc in range(4))
        positions.append(Position(n, x, y, d, sb, i == 15 and sb > 0, i == 0 and sb > 0,
                                  subblock_flag_context(comp, sx, sy), sig_base, greater))
    return tuple(positions)


@lru_cache(maxsize=64)
def last_rates(table, comp, log2_w, log2_h):
    return tuple(last_position_rate(table, comp, log2_w, log2_h, x, y) for x, y in scan_order(log2_w, log2_h))


# trellis

@dataclass
class PositionTrace:
    """One position of the trellis, with the names of the lane's internal signals."""
    n: int
    x: int
    y: int
    coef: int
    u: int
    q: int
    ds0: int
    candidates: dict
    zsum: int
    z: int
    option_costs: list
    dec: list
    valid: list
    metric: list
    a1: list
    a2: list
    tc: list

    @property
    def dec_bits(self):
        return sum(code << (4 * d) for d, code in enumerate(self.dec))

    @property
    def index_word(self):
        return self.q | (self.coef < 0) << 14


@dataclass
class BlockResult:
    levels: list
    cost: int
    state: int = -1
    zero: bool = True
    coded_cost: int = -1
    zero_cost: int = 0
    positions: list = field(default_factory=list)
    path: list = field(default_factory=list)


def _candidates(u, mu):
    """Per quantizer: (even level, its Ds, odd level, its Ds), levels 0 where absent."""
    q = u >> 2
    result = []
    for quantizer in (0, 1):
        even, odd = quantizer_candidates(q, quantizer)
        ds_even = scaled_distortion(u, reconstruction(even, quantizer), mu) if even else 0
        ds_odd = scaled_distortion(u, reconstruction(odd, quantizer), mu) if odd else 0
        result.append((even, ds_even, odd, ds_odd))
    return result


def _run(header, coeffs, table, classes, record):
    if not header.is_block:
        return BlockResult(levels=[], cost=None)
    size = header.size
    if len(coeffs) != size:
        raise ValueError(f"{header.describe()} needs {size} coefficients, got {len(coeffs)}")

    comp, scale, shift, mu = header.comp, header.scale, header.shift, header.mu
    positions = block_positions(header.log2_w, header.log2_h, comp)
    rlast = last_rates(table, comp, header.log2_w, header.log2_h)
    bits0, bits1 = table.bits0, table.bits1
    luma = comp == 0
    sig_stride = (12, 4) if luma else (3, 1)

    valid = [False] * 4
    metric = [0] * 4
    a1 = [0] * 4
    a2 = [0] * 4
    saved_valid = [False] * 4
    saved_metric = [0] * 4
    z = 0
    zsum = 0
    decisions = [None] * size
    indexes = [0] * size
    candidates_at = [None] * size
    traces = []

    for beat, coef in enumerate(coeffs):
        n = size - 1 - beat
        pos = positions[n]
        u = min((abs(coef) * scale) >> shift, 65535)
        q = u >> 2
        ds0 = (u * u * mu) >> 16
        cands = _candidates(u, mu)
        indexes[n] = (q, coef < 0)
        candidates_at[n] = cands
        if pos.n & 15 == 15:
            zsum = 0
            saved_valid = valid[:]
            saved_metric = metric[:]
        zsum += ds0
        chg = bits1[pos.subblock_flag] if pos.entry else 0

        # rates of each source state
        r0 = [0] * 4
        r_even = [0] * 4
        r_odd = [0] * 4
        tcs = [0] * 4
        for p in range(4):
            if not valid[p]:
                continue
            tc = classes[a1[p] * 64 + a2[p]]
            tcs[p] = tc
            sc, gc, k = TEMPLATE_CLASSES[tc]
            sig = pos.sig_base + sig_stride[0] * CONTEXT_SET[p] + sig_stride[1] * sc
            r0[p] = bits0[sig]
            even, _, odd, _ = cands[QUANTIZER[p]]
            greater = pos.greater[gc]
            if even:
                r_even[p] = bits1[sig] + greater_rate(table, even, greater, k)
            if odd:
                r_odd[p] = bits1[sig] + greater_rate(table, odd, greater, k)

        # add, compare, select
        new_valid = [False] * 4
        new_metric = [0] * 4
        new_a1 = [0] * 4
        new_a2 = [0] * 4
        dec = [NONE] * 4
        option_costs = [None] * 4
        for d in range(4):
            p = SAME_PARITY[d]
            other = OTHER_PARITY[d]
            even, ds_even, odd, ds_odd = cands[DEST_QUANTIZER[d]]
            options = []
            if valid[p]:
                options.append((metric[p] + chg + ds0 + r0[p], OPT_A, 0, a1[p]))
                if even:
                    options.append((metric[p] + chg + ds_even + r_even[p], OPT_B, even, a1[p]))
            if valid[other] and odd:
                options.append((metric[other] + chg + ds_odd + r_odd[other], OPT_C, odd, a1[other]))
            if d == 0 and even:
                options.append((z + ds_even + rlast[n] + greater_rate(table, even, pos.greater[0], 0),
                                OPT_D, even, 0))
            if d == 2 and odd:
                options.append((z + ds_odd + rlast[n] + greater_rate(table, odd, pos.greater[0], 0),
                                OPT_D, odd, 0))
            if pos.end and saved_valid[d]:
                options.append((saved_metric[d] + zsum + bits0[pos.subblock_flag], OPT_E, 0, 0))
            if record:
                option_costs[d] = {OPTION_NAMES[code]: cost for cost, code, _, _ in options}
            if not options:
                continue

            # lowest cost, first option among equals
            best = options[0]
            for option in options[1:]:
                if option[0] < best[0]:
                    best = option
            cost, code, level, previous = best
            new_valid[d] = True
            new_metric[d] = cost
            dec[d] = code
            new_a1[d] = min(level, LEVEL_CLIP)
            new_a2[d] = previous if code != OPT_E else 0

        valid, metric, a1, a2 = new_valid, new_metric, new_a1, new_a2
        z += ds0
        decisions[n] = dec
        if record:
            traces.append(PositionTrace(
                n=n, x=pos.x, y=pos.y, coef=coef, u=u, q=q, ds0=ds0,
                candidates={"q0e": cands[0][0:2], "q0o": cands[0][2:4], "q1e": cands[1][0:2], "q1o": cands[1][2:4]},
                zsum=zsum, z=z, option_costs=option_costs, dec=dec, valid=valid, metric=metric, a1=a1, a2=a2,
                tc=tcs))

    # block result
    flag = block_flag_context(comp)
    zero_cost = z + bits0[flag]
    best_state = -1
    for s in range(4):
        if valid[s] and (best_state < 0 or metric[s] < metric[best_state]):
            best_state = s
    coded_cost = metric[best_state] + bits1[flag] if best_state >= 0 else -1
    zero = best_state < 0 or zero_cost <= coded_cost

    levels = [0] * size
    path = []
    if not zero:
        path = _traceback(decisions, best_state, size)
        for n, state, code in path:
            if code in (OPT_B, OPT_C, OPT_D):
                even, _, odd, _ = candidates_at[n][DEST_QUANTIZER[state]]
                level = even if code == OPT_B or (code == OPT_D and state == 0) else odd
                levels[n] = -level if indexes[n][1] else level

    cost = zero_cost if zero else coded_cost | CODED_FLAG
    if (cost & ~CODED_FLAG) > COST_MASK:
        raise OverflowError(f"cost {cost} exceeds 45 bits")
    return BlockResult(levels=levels, cost=cost, state=best_state, zero=zero, coded_cost=coded_cost,
                       zero_cost=zero_cost, positions=traces, path=path)


def _traceback(decisions, state, size):
    """(n, state, option) of every coded position from DC up to the start."""
    path = []
    n = 0
    while n < size:
        code = decisions[n][state]
        path.append((n, state, code))
        if code == OPT_A or code == OPT_B:
            state = SAME_PARITY[state]
        elif code == OPT_C:
            state = OTHER_PARITY[state]
        elif code == OPT_D:
            return path
        elif code == OPT_E:
            n += 16
            continue
        else:
            raise AssertionError(f"traceback met no decision at position {n}, state {state}")
        n += 1
    raise AssertionError("traceback passed the top of the block without a start")


def run_block(header, coeffs, table, classes=CLASS_TABLE):
    """Levels in forward scan order and the 48-bit cost of one block.

    coeffs are the signed coefficients in stream order (scan position N - 1 first).
    A no-block header gives ([], None).
    """
    result = _run(header, coeffs, table, classes, record=False)
    return result.levels, result.cost


def trace_block(header, coeffs, table, classes=CLASS_TABLE):
    """BlockResult with every position's metrics and decisions, in stream order."""
    return _run(header, coeffs, table, classes, record=True)


# context store

def pack_state(p0, p1, w0, w1):
    return p0 | p1 << 10 | w0 << 24 | w1 << 28


def unpack_state(state):
    return state & 0x3FF, state >> 10 & 0x3FFF, state >> 24 & 15, state >> 28 & 15


def update_context(state, value):
    """State after a bin of the given value."""
    p0, p1, w0, w1 = unpack_state(state)
    p0 += ((1023 * value) >> w0) - (p0 >> w0)
    p1 += ((16383 * value) >> w1) - (p1 >> w1)
    return pack_state(p0, p1, w0, w1)


def rate_index(state):
    p0, p1, _, _ = unpack_state(state)
    return ((p0 << 4) + p1) >> 8


class ContextStore:
    """Context states and the shadow array of rate indexes."""

    def __init__(self):
        self.states = [0] * CONTEXTS
        self.shadow = [RESET_RATE_INDEX] * CONTEXTS

    def load(self, context, state):
        self.states[context] = state & 0xFFFFFFFF
        self.shadow[context] = rate_index(self.states[context])

    def take_bin(self, bin_data):
        """Apply one bin word of the bin feed; contexts above 207 are ignored."""
        context = bin_data & 0xFF
        if context >= CONTEXTS:
            return
        self.states[context] = update_context(self.states[context], bin_data >> 8 & 1)
        self.shadow[context] = rate_index(self.states[context])

    def rate_table(self):
        return rate_table_from_indexes(self.shadow)


# stream helpers

def block_beats(header, coeffs_in_stream_order, upper=None):
    """32-bit beats of a block; upper gives bits 31:16 of the beats after the header."""
    h = header.words()
    beats = []
    for i, coef in enumerate(coeffs_in_stream_order):
        high = h[i] if i < 3 else (upper[i] if upper else 0)
        beats.append((high & 0xFFFF) << 16 | (coef & 0xFFFF))
    return beats


def split_stream(beats):
    """(header, coefficients in stream order) of every header in a lane's beat stream."""
    blocks = []
    i = 0
    while i < len(beats):
        header = Header.from_words(*(beats[i + j] >> 16 for j in range(3)))
        coeffs = [to_signed16(beat & 0xFFFF) for beat in beats[i:i + header.beats]]
        blocks.append((header, coeffs))
        i += header.beats
    return blocks


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value
