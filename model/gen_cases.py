#!/usr/bin/env python3
"""Testbench vector generator."""

import argparse
import contextlib
import dataclasses
import filecmp
import math
import os
import random
import sys
import tempfile
import time

import rdoq_model
from rdoq_model import (
    CLASS_NUMBER, CONTEXTS, LAST_GROUP, NO_BLOCK, OPT_E, OPTION_NAMES, ContextStore, Header, block_beats,
    class_fields_of, pack_state, rate_index, rate_table_from_indexes, reset_rate_table, run_block, scan_order,
    split_stream, trace_block)

LANES = 2
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
CTU_BEATS = 13888
SHAPES = [(log2_w, log2_h) for log2_w in range(2, 6) for log2_h in range(2, 6)]


class Case:
    def __init__(self, name, text, lanes, states=None, bins=None, junk=False):
        self.name = name
        self.text = text
        self.lanes = lanes
        self.states = states
        self.bins = bins
        self.junk = junk


# coefficient sources

def pick_gain(rng, low=0.05, high=4.0):
    """(scale, shift) for a random gain scale / 2^shift."""
    gain = math.exp(rng.uniform(math.log(low), math.log(high)))
    shift = rng.randint(6, 16)
    scale = max(1, min(65535, round(gain * (1 << shift))))
    return scale, shift


def coefficient_for(rng, u_target, scale, shift):
    """A signed coefficient whose U lands near u_target."""
    magnitude = min(32767, round(u_target * (1 << shift) / scale))
    return -magnitude if rng.random() < 0.5 else magnitude


def random_block(rng, log2_w, log2_h, comp, q_peak, density=0.7, mu=None, ctu_start=0, gain=None):
    """Header and stream-order coefficients with levels falling off from DC."""
    scale, shift = gain if gain else pick_gain(rng)
    if mu is None:
        mu = rng.choice([rng.randint(2000, 65535), rng.randint(20000, 65535), 65535])
    header = Header(log2_w, log2_h, comp, ctu_start=ctu_start, shift=shift, scale=scale, mu=mu,
                    reserved=rng.randint(0, 15))
    width, height = 1 << log2_w, 1 << log2_h
    decay = rng.choice([rng.uniform(2, 6), rng.uniform(6, 24), 1000.0])
    coeffs_by_position = []
    for x, y in scan_order(log2_w, log2_h):
        d = x + y
        if rng.random() > density * math.exp(-d / (2 * decay)):
            coeffs_by_position.append(0)
            continue
        q = q_peak * math.exp(-d / decay) * rng.expovariate(1.0)
        u = int(4 * q) + rng.randint(0, 3)
        coeffs_by_position.append(coefficient_for(rng, u, scale, shift))
    assert len(coeffs_by_position) == width * height
    return header, coeffs_by_position[::-1]


def coefficients_from_u(rng, header, u_by_position):
    return [coefficient_for(rng, u, header.scale, header.shift) if u else 0 for u in reversed(u_by_position)]


def no_block(rng, ctu_start=0):
    header = Header(rng.randint(2, 5), rng.randint(2, 5), NO_BLOCK, ctu_start=ctu_start,
                    shift=rng.randint(0, 31), scale=rng.randint(0, 65535), mu=rng.randint(0, 65535),
                    reserved=rng.randint(0, 15))
    return header, [rng.randint(-32768, 32767) for _ in range(3)]


def with_ctu_start(block):
    header, coeffs = block
    return dataclasses.replace(header, ctu_start=1), coeffs


def random_states(rng, spread=28):
    """Context states whose rate indexes gather around the middle."""
    states = []
    for _ in range(CONTEXTS):
        centre = max(0, min(127, int(rng.gauss(64, spread))))
        p0 = max(0, min(1023, centre * 8 + rng.randint(-48, 48)))
        p1 = max(0, min(16383, centre * 128 + rng.randint(-700, 700)))
        states.append(pack_state(p0, p1, rng.randint(1, 6), rng.randint(3, 10)))
    return states


def q_peak_choice(rng):
    return rng.choice([0.5, 1, 2, 4, 8, 16, 40, 100, 200, rng.uniform(0, 200)])


# case builders

def case_random():
    rng = random.Random(1001)
    lanes = []
    for lane in range(LANES):
        blocks = []
        for log2_w, log2_h in SHAPES:
            for comp in range(3):
                blocks.append(random_block(rng, log2_w, log2_h, comp, q_peak_choice(rng),
                                           density=rng.uniform(0.2, 1.0)))
        rng.shuffle(blocks)

        # add no-block headers, one of them opening lane 0's second CTU
        for _ in range(3):
            blocks.insert(rng.randint(1, len(blocks)), no_block(rng))
        middle = len(blocks) // 2
        if lane == 0:
            blocks.insert(middle, no_block(rng, ctu_start=1))
        else:
            blocks[middle] = with_ctu_start(blocks[middle])
        blocks[0] = with_ctu_start(blocks[0])
        lanes.append(blocks)
    return Case("random", "random blocks of all 16 shapes and 3 components, q up to about 200",
                lanes, states=random_states(rng), junk=True)


def case_large():
    rng = random.Random(1002)
    lanes = []
    for lane in range(LANES):
        blocks = []

        # saturate U on the largest coefficients
        for log2_w, log2_h in [(5, 5), (4, 4), (3, 2), (2, 5)]:
            comp = rng.randint(0, 2)
            header = Header(log2_w, log2_h, comp, shift=rng.randint(0, 3), scale=65535, mu=rng.randint(30000, 65535))
            u = [rng.choice([65535, rng.randint(30000, 65535), rng.randint(0, 4000), 0]) for _ in range(header.size)]
            coeffs = coefficients_from_u(rng, header, u)
            if lane == 0:
                coeffs[-1] = -32768
            blocks.append((header, coeffs))

        # cover the extremes of the header fields
        extremes = [dict(scale=65535, shift=0, mu=65535), dict(scale=0, shift=0, mu=65535),
                    dict(scale=65535, shift=31, mu=65535), dict(scale=1, shift=0, mu=0),
                    dict(scale=40000, shift=12, mu=1)]
        for fields in extremes:
            log2_w, log2_h = rng.choice(SHAPES[:10])
            header = Header(log2_w, log2_h, rng.randint(0, 2), reserved=15, **fields)
            coeffs = [rng.randint(-32768, 32767) if rng.random() < 0.5 else rng.randint(-300, 300)
                      for _ in range(header.size)]
            blocks.append((header, coeffs))

        # levels of a few hundred to a few thousand
        for _ in range(3):
            log2_w, log2_h = rng.choice(SHAPES)
            blocks.append(random_block(rng, log2_w, log2_h, rng.randint(0, 2), rng.choice([500, 2000, 8000]),
                                       gain=(rng.randint(20000, 65535), rng.randint(10, 13))))
        rng.shuffle(blocks)
        blocks[0] = with_ctu_start(blocks[0])
        lanes.append(blocks)
    return Case("large", "levels up to the 8192 cap and extreme header fields", lanes,
                states=random_states(rng))


def case_zero(table_states):
    rng = random.Random(1003)
    table = rate_table_from_indexes([rate_index(s) for s in table_states])
    lanes = [[] for _ in range(LANES)]
    for index, (log2_w, log2_h) in enumerate(SHAPES):
        lane = lanes[index % LANES]
        comp = index % 3
        size = 1 << (log2_w + log2_h)

        # every coefficient zero
        lane.append((Header(log2_w, log2_h, comp, shift=8, scale=rng.randint(1, 65535), mu=rng.randint(0, 65535)),
                     [0] * size))

        # every U at most 1, below 0.3 of a quantization step
        header = Header(log2_w, log2_h, (comp + 1) % 3, shift=10, scale=1024, mu=rng.randint(30000, 65535))
        lane.append((header, [rng.choice([-1, 0, 1]) for _ in range(size)]))

        # small levels that lose to the all-zero cost
        for _ in range(40):
            header = Header(log2_w, log2_h, (comp + 2) % 3, shift=8, scale=256, mu=rng.randint(4000, 30000))
            u = [rng.choice([0, 0, 0, rng.randint(4, 11)]) for _ in range(size)]
            coeffs = coefficients_from_u(rng, header, u)
            result = trace_block(header, coeffs, table)
            if result.zero and result.state >= 0:
                lane.append((header, coeffs))
                break
        else:
            raise RuntimeError(f"no small {1 << log2_w}x{1 << log2_h} block chose the all-zero cost")
    for lane in lanes:
        rng.shuffle(lane)
        lane[0] = with_ctu_start(lane[0])
    return Case("zero", "all-zero, near-zero and small blocks that choose the all-zero cost", lanes,
                states=table_states)


def gc_blind_tables():
    """Class tables of two faulty decoders that confuse neighbourhoods of equal significance class."""
    nonzero_one = []
    from_sc = []
    for a1 in range(64):
        for a2 in range(64):
            sc, gc, k = class_fields_of(a1, a2)
            u = min(a1, 3) + min(a2, 3)
            nonzero_one.append(CLASS_NUMBER[(sc, min(3, max(0, u - 1)), k)])
            from_sc.append(CLASS_NUMBER[(sc, (0, 0, 2)[sc], k)])
    return nonzero_one, from_sc


def case_greater_class(table_states):
    rng = random.Random(1004)
    table = rate_table_from_indexes([rate_index(s) for s in table_states])
    faulty = gc_blind_tables()
    lanes = [[] for _ in range(LANES)]
    kept = 0
    tries = 0
    while kept < 12:
        tries += 1
        log2_w, log2_h = rng.choice([(2, 2), (2, 3), (3, 2), (3, 3), (4, 2), (2, 4)])
        comp = rng.randint(0, 2)
        header = Header(log2_w, log2_h, comp, shift=8, scale=256, mu=rng.randint(40000, 65535))

        # levels of 1 to 3 in runs, so that {1, 2}, {3}, {1, 1} and {2} neighbourhoods meet
        u = [rng.choice([0, 8, 8, 12, 16, 24, 28]) + rng.randint(0, 2) for _ in range(header.size)]
        coeffs = coefficients_from_u(rng, header, u)
        expected = run_block(header, coeffs, table)
        if expected[1] >> 47 == 0:
            continue
        if all(run_block(header, coeffs, table, classes) != expected for classes in faulty):
            lanes[kept % LANES].append((header, coeffs))
            kept += 1
    for lane in lanes:
        lane[0] = with_ctu_start(lane[0])
    return Case("gt_class", f"blocks whose levels change when neighbourhoods of one significance class "
                f"share a greater-than class ({kept} kept of {tries})", lanes, states=table_states)


def skip_block(rng, log2_w, log2_h, comp, subblocks, table, ctu_start=0):
    """A block with nonzero coefficients only in the given sub-blocks, checked to use the skip option."""
    for _ in range(50):
        header = Header(log2_w, log2_h, comp, ctu_start=ctu_start, shift=8, scale=256, mu=rng.randint(30000, 65535))
        u = [0] * header.size
        for sb in subblocks:
            for i in range(16):
                if rng.random() < 0.6 or i == 0:
                    u[16 * sb + i] = rng.randint(40, 400)
        coeffs = coefficients_from_u(rng, header, u)
        result = trace_block(header, coeffs, table)
        if not result.zero and any(code == OPT_E for _, _, code in result.path):
            return header, coeffs
    raise RuntimeError("no block with a skipped sub-block found")


def case_skip(table_states):
    rng = random.Random(1005)
    table = rate_table_from_indexes([rate_index(s) for s in table_states])
    lanes = [
        [skip_block(rng, 5, 5, 0, [0, 40], table, ctu_start=1),
         skip_block(rng, 4, 4, 1, [0, 9, 15], table),
         skip_block(rng, 3, 5, 0, [0, 3, 12], table),
         skip_block(rng, 4, 2, 2, [0, 3], table)],
        [skip_block(rng, 5, 5, 2, [0, 39], table, ctu_start=1),
         skip_block(rng, 5, 3, 0, [0, 1, 14], table),
         skip_block(rng, 2, 4, 1, [0, 3], table),
         skip_block(rng, 3, 3, 0, [0, 3], table)],
    ]
    return Case("skip", "blocks whose best path skips sub-blocks (a 32x32 with levels only in sub-blocks 0 and 40)",
                lanes, states=table_states)


def case_last_one(table_states):
    rng = random.Random(1006)
    table = rate_table_from_indexes([rate_index(s) for s in table_states])
    lanes = [[] for _ in range(LANES)]
    kept = 0
    while kept < 16:
        log2_w, log2_h = rng.choice(SHAPES[:11])
        header, coeffs = random_block(rng, log2_w, log2_h, rng.randint(0, 2), rng.choice([2, 4, 8, 20]),
                                      density=0.8, mu=rng.randint(30000, 65535))

        # put a lone U of 4 to 11 above every other nonzero coefficient
        size = header.size
        by_position = coeffs[::-1]
        top = max([n for n, c in enumerate(by_position) if c] + [0])
        if top + 1 >= size:
            continue
        spot = rng.randint(top + 1, min(size - 1, top + 6))
        by_position[spot] = coefficient_for(rng, rng.randint(5, 11), header.scale, header.shift)
        coeffs = by_position[::-1]
        result = trace_block(header, coeffs, table)
        if result.zero or abs(result.levels[result.path[-1][0]]) != 1:
            continue
        lanes[kept % LANES].append((header, coeffs))
        kept += 1
    for lane in lanes:
        lane[0] = with_ctu_start(lane[0])
    return Case("last_one", "blocks whose last significant level is 1, started in state 2", lanes,
                states=table_states)


def case_last_position(table_states):
    """Last significant positions over the whole block, with the last-position contexts at extreme rates."""
    rng = random.Random(1011)
    states = list(table_states)
    for context in list(range(108, 138)) + list(range(198, 204)):
        centre = rng.choice([rng.randint(98, 112), rng.randint(12, 30)])
        states[context] = pack_state(centre * 8 + rng.randint(0, 7), centre * 128 + rng.randint(0, 127),
                                     rng.randint(1, 6), rng.randint(3, 10))
    lanes = [[] for _ in range(LANES)]
    for index, (log2_w, log2_h) in enumerate(SHAPES):
        for comp in (index % 2, 1 + index % 2):
            header = Header(log2_w, log2_h, comp, shift=8, scale=256, mu=rng.randint(20000, 65535))

            # a strong coefficient at a random scan position, sparse ones below it
            top = rng.randrange(header.size)
            u = [rng.choice([0, 0, 0, rng.randint(4, 30)]) if n < top else 0 for n in range(header.size)]
            u[top] = rng.randint(40, 160)
            lanes[len(lanes[0]) > len(lanes[1])].append((header, coefficients_from_u(rng, header, u)))
    for lane in lanes:
        lane[0] = with_ctu_start(lane[0])
    return Case("last_pos", "last positions over every shape with the last-position contexts at extreme rates",
                lanes, states=states)


@contextlib.contextmanager
def chroma_last_shift_of_size():
    """Model with the earlier chroma last-position rule, sh = log2 size - 2 (3 on a 32 axis)."""
    kept = rdoq_model.last_prefix_contexts

    def earlier(comp, log2_size, axis):
        if comp == 0:
            return kept(comp, log2_size, axis)
        base = 198 if axis == 0 else 201
        return tuple(base + (i >> (log2_size - 2)) for i in range(LAST_GROUP[(1 << log2_size) - 1]))

    rdoq_model.last_rates.cache_clear()
    rdoq_model.last_prefix_contexts = earlier
    try:
        yield
    finally:
        rdoq_model.last_prefix_contexts = kept
        rdoq_model.last_rates.cache_clear()


def state_at_rate(rng, rate):
    """A state whose rate index is the given one, with random windows."""
    return pack_state(rate * 8 + rng.randint(0, 7), rate * 128 + rng.randint(0, 127), rng.randint(1, 6),
                      rng.randint(3, 10))


def case_last_chroma(table_states):
    """Chroma blocks with a 32 axis whose last x or y lies in groups 4 to 9."""
    rng = random.Random(1012)

    # No two of these rate indexes are equal or add up to 127, so no two of the contexts 198 to 203 have the
    # same bits0 + bits1, and a bin moved between them changes the rate.
    rates = {198: 24, 199: 101, 200: 47, 201: 112, 202: 33, 203: 86}
    states = list(table_states)
    for context, rate in rates.items():
        states[context] = state_at_rate(rng, rate)
    table = rate_table_from_indexes([rate_index(s) for s in states])

    shapes = [(5, 2), (5, 3), (5, 4), (5, 5), (2, 5), (3, 5), (4, 5)]
    long_values = [4, 5, 7, 10, 14, 19, 26, 31, 6, 12, 17, 23, 29, 9]
    lanes = [[] for _ in range(LANES)]
    loads = [0] * LANES
    index = 0
    for comp in (1, 2):
        for log2_w, log2_h in shapes:
            x = long_values[index % 14] if log2_w == 5 else rng.randrange(1 << log2_w)
            y = long_values[(index + 5) % 14] if log2_h == 5 else rng.randrange(1 << log2_h)
            index += 1
            top = scan_order(log2_w, log2_h).index((x, y))

            # a strong coefficient at (x, y) as the last, sparse small ones below it, checked to start there
            # and to give another result under the earlier rule
            for _ in range(50):
                header = Header(log2_w, log2_h, comp, shift=8, scale=256, mu=rng.randint(20000, 65535),
                                reserved=rng.randint(0, 15))
                u = [rng.choice([0, 0, 0, rng.randint(4, 30)]) if n < top else 0 for n in range(header.size)]
                u[top] = rng.randint(40, 160)
                coeffs = coefficients_from_u(rng, header, u)
                result = trace_block(header, coeffs, table)
                if result.zero or result.path[-1][0] != top:
                    continue
                with chroma_last_shift_of_size():
                    earlier = run_block(header, coeffs, table)
                if earlier[1] != result.cost:
                    break
            else:
                raise RuntimeError(f"no {1 << log2_w}x{1 << log2_h} chroma block at ({x}, {y}) tells the rules apart")
            lane = loads.index(min(loads))
            lanes[lane].append((header, coeffs))
            loads[lane] += header.size
    for lane in lanes:
        lane[0] = with_ctu_start(lane[0])
    return Case("last_chroma", "chroma blocks with a 32 axis whose last x or y lies in 4 to 31, contexts 198 to "
                "203 at distinct rates", lanes, states=states)


def case_last_chroma_x4():
    """One 32x4 Cb block whose last position is (4, 0), on a flat table with contexts 198 and 199 apart."""
    states = [0x74800200] * CONTEXTS
    states[198] = 0x74100040
    states[199] = 0x74F003C0
    header = Header(5, 2, 1, scale=1, mu=0xFFFF)
    coeffs = [0] * header.size
    coeffs[111] = 300
    start = Header(2, 2, NO_BLOCK, ctu_start=1)
    lanes = [[(start, [0, 0, 0]), (header, coeffs)], [(start, [0, 0, 0])]]

    # the prefix of x = 4 ends with its bin of 0 on context 199, which the earlier rule put on 198
    table = rate_table_from_indexes([rate_index(s) for s in states])
    assert run_block(header, coeffs, table)[1] == 0x8000_0000_06E6
    with chroma_last_shift_of_size():
        assert run_block(header, coeffs, table)[1] == 0x8000_0000_0666
    return Case("last_chroma_x4", "a 32x4 Cb block with its last level at (4, 0) and contexts 198 and 199 at rate "
                "indexes 8 and 120", lanes, states=states)


def case_sequences():
    rng = random.Random(1007)

    def block(log2_w, log2_h, comp):
        return random_block(rng, log2_w, log2_h, comp, q_peak_choice(rng))

    lane0 = [block(5, 5, 0), block(2, 2, 0), block(5, 5, 0)]
    lane0 += [block(2, 2, index % 3) for index in range(24)]
    lane0 += [block(5, 5, 1)]
    lane1 = [block(5, 5, 0), block(4, 4, 1), block(4, 4, 2), block(5, 5, 0), block(5, 5, 0), block(5, 5, 0)]
    return Case("sequences", "reset rate table; 32x32-4x4-32x32, back-to-back 4x4, "
                "32x32-16x16-16x16-32x32 and all 32x32", [lane0, lane1])


def workload_ctu(rng, beats):
    """Blocks of one CTU: luma, Cb and Cr in 4:1:1 by samples, exactly the given beat count."""
    chroma = (beats // 6) // 16 * 16
    budgets = [(0, beats - 2 * chroma), (1, chroma), (2, chroma)]
    blocks = []
    for comp, budget in budgets:
        while budget:
            shapes = [shape for shape in SHAPES if 1 << (shape[0] + shape[1]) <= budget]
            log2_w, log2_h = rng.choice(shapes)
            budget -= 1 << (log2_w + log2_h)
            blocks.append(random_block(rng, log2_w, log2_h, comp, rng.choice([1, 2, 4, 8, 16, 40, 100]),
                                       density=rng.uniform(0.2, 0.9)))
    rng.shuffle(blocks)
    blocks[0] = with_ctu_start(blocks[0])
    return blocks


def case_workload():
    rng = random.Random(1008)
    lanes = []
    for _ in range(LANES):
        lanes.append(workload_ctu(rng, CTU_BEATS) + workload_ctu(rng, CTU_BEATS // 4))
    return Case("workload", f"4:2:0 mix of every size, a CTU start every {CTU_BEATS} beats per lane, "
                "two CTU starts", lanes, states=random_states(rng))


def case_ctu_bins():
    rng = random.Random(1009)

    # states with short windows, so that most bins move a rate index
    states = []
    for context in range(CONTEXTS):
        centre = rng.randint(8, 120)
        w0, w1 = rng.randint(1, 4), rng.randint(2, 7)
        if context % 50 == 7:
            w0, w1 = 0, 15
        states.append(pack_state(centre * 8 + rng.randint(0, 7), centre * 128 + rng.randint(0, 127), w0, w1))

    # every context once, then repeats, word pairs, reserved bits and ignored contexts
    contexts = list(range(CONTEXTS))
    rng.shuffle(contexts)
    bins = [context | rng.randint(0, 1) << 8 for context in contexts]
    extras = []
    for _ in range(24):
        context = rng.randrange(CONTEXTS)
        kind = rng.randrange(4)
        if kind == 0:
            extras += [context | rng.randint(0, 1) << 8 for _ in range(rng.randint(2, 4))]
        elif kind == 1:
            extras += [context | 1 << 8, (context ^ 1) | 0 << 8, context | 1 << 8]
        elif kind == 2:
            extras += [context | 1 << 9 | rng.randint(0, 1) << 8]
        else:
            extras += [rng.randint(CONTEXTS, 255) | rng.randint(0, 3) << 8]
    for word in extras:
        bins.insert(rng.randint(0, len(bins)), word)

    lanes = [
        [random_block(rng, 3, 3, 0, 12, ctu_start=1), random_block(rng, 2, 2, 1, 6),
         random_block(rng, 2, 3, 2, 8)],
        [no_block(rng, ctu_start=1), random_block(rng, 3, 2, 2, 10), random_block(rng, 2, 2, 0, 20),
         random_block(rng, 2, 2, 1, 5)],
    ]
    return Case("ctu_bins", "bins to every context around a CTU start; section j assumes the snapshot "
                "holds the first j bins", lanes, states=states, bins=bins)


def build_cases():
    shared_rng = random.Random(1010)
    directed_states = random_states(shared_rng)
    return [
        case_random(),
        case_large(),
        case_zero(directed_states),
        case_greater_class(directed_states),
        case_skip(directed_states),
        case_last_one(directed_states),
        case_sequences(),
        case_workload(),
        case_ctu_bins(),
        case_last_position(directed_states),
        case_last_chroma(directed_states),
        case_last_chroma_x4(),
    ]


# file writing

def hex_file(path, title, words, digits):
    with open(path, "w", encoding="ascii") as handle:
        handle.write(f"// Generated by model/gen_cases.py ({COMMAND}). Do not edit.\n")
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def tables_of(case):
    """Rate indexes and tables by section."""
    store = ContextStore()
    if case.states is None:
        return [store.shadow[:]]
    for context, state in enumerate(case.states):
        store.load(context, state)
    sections = [store.shadow[:]]
    for word in case.bins or []:
        store.take_bin(word)
        sections.append(store.shadow[:])
    case.final_states = store.states[:]
    return sections


def check_ctu_starts(case):
    """Refuse lanes whose CTU starts would leave a lane waiting at the end."""
    counts = {sum(header.ctu_start for header, _ in blocks) for blocks in case.lanes}
    if len(counts) != 1:
        raise ValueError(f"case {case.name}: lanes have different CTU-start counts {counts}")
    if case.states is not None and not all(blocks[0][0].ctu_start for blocks in case.lanes):
        raise ValueError(f"case {case.name}: a lane does not start with a CTU start after the loads")


def write_case(case, directory):
    check_ctu_starts(case)
    sections = tables_of(case)
    prefix = os.path.join(directory, case.name)
    rng = random.Random(case.name)
    info_lanes = []
    results_cache = {}

    for lane, blocks in enumerate(case.lanes):
        beats, summary = [], []
        level_sections = [[] for _ in sections]
        cost_sections = [[] for _ in sections]
        cost_index = 0
        for block_index, (header, coeffs) in enumerate(blocks):
            upper = [rng.randint(0, 0xFFFF) for _ in coeffs] if case.junk else None
            first_beat = len(beats)
            beats += block_beats(header, coeffs, upper)
            level_count = header.size if header.is_block else 0
            summary += [(0xFFFF if not header.is_block else cost_index) << 16 | block_index,
                        level_count << 16 | header.words()[0], first_beat, len(level_sections[0])]
            if not header.is_block:
                continue
            cost_index += 1
            for section, rate_indexes in enumerate(sections):
                key = (lane, block_index, tuple(rate_indexes))
                if key not in results_cache:
                    results_cache[key] = run_block(header, coeffs, rate_table_from_indexes(rate_indexes))
                levels, cost = results_cache[key]
                level_sections[section] += levels
                cost_sections[section].append(cost)

        where = f"case {case.name}, lane {lane}"
        hex_file(f"{prefix}.lane{lane}.beats.hex", f"{where}: coefficient beats, {len(beats)} words", beats, 8)
        hex_file(f"{prefix}.lane{lane}.blocks.hex",
                 f"{where}: 4 words per header: {{cost index, block index}}, {{level count, H0}}, first beat, "
                 f"first level; {len(summary) // 4} headers", summary, 8)
        levels = [level for section in level_sections for level in section]
        costs = [cost for section in cost_sections for cost in section]
        hex_file(f"{prefix}.lane{lane}.levels.hex",
                 f"{where}: levels, {len(sections)} section(s) of {len(level_sections[0])}", levels, 4)
        hex_file(f"{prefix}.lane{lane}.costs.hex",
                 f"{where}: costs, {len(sections)} section(s) of {len(cost_sections[0])}", costs, 12)
        info_lanes += [len(beats), len(blocks), len(level_sections[0]), len(cost_sections[0])]

    flags = (case.states is not None) | (case.bins is not None) << 1
    info = [len(case.lanes), flags, len(case.bins or []), len(sections)] + info_lanes
    hex_file(f"{prefix}.info.hex", f"case {case.name}: {case.text}; lanes, flags (1 states, 2 bins), bins, "
             "sections, then per lane beats, headers, levels, costs", info, 8)
    if case.states is not None:
        hex_file(f"{prefix}.states.hex", f"case {case.name}: context states to load, contexts 0 to 207",
                 case.states, 8)
        hex_file(f"{prefix}.rates.hex", f"case {case.name}: rate indexes, {len(sections)} section(s) of 208",
                 [ri for section in sections for ri in section], 2)
    if case.bins is not None:
        hex_file(f"{prefix}.bins.hex", f"case {case.name}: bin_data words in order, {len(case.bins)} bins",
                 case.bins, 3)
        hex_file(f"{prefix}.final_states.hex", f"case {case.name}: context states after every bin",
                 case.final_states, 8)
    return sum(info_lanes[0::4]), len(sections)


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    for stale in os.listdir(directory):
        if stale.endswith(".hex"):
            os.remove(os.path.join(directory, stale))
    start = time.time()
    print("gen_cases: building cases")
    cases = build_cases()
    print(f"gen_cases: built {len(cases)} cases in {time.time() - start:.1f} s")
    for case in cases:
        beats, sections = write_case(case, directory)
        blocks = sum(1 for lane in case.lanes for header, _ in lane if header.is_block)
        print(f"gen_cases: {case.name:<14} {blocks:4d} blocks {beats:6d} beats {sections:4d} section(s) "
              f"at {time.time() - start:.1f} s")
    size = sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    print(f"gen_cases: wrote {directory} ({size / 1e6:.2f} MB) in {time.time() - start:.1f} s")


# reading back

def read_hex(path):
    words = []
    with open(path, encoding="ascii") as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def print_trace(case, lane, block_index, section, directory):
    prefix = os.path.join(directory, case)
    blocks = split_stream(read_hex(f"{prefix}.lane{lane}.beats.hex"))
    header, coeffs = blocks[block_index]
    if os.path.exists(f"{prefix}.rates.hex"):
        rates = read_hex(f"{prefix}.rates.hex")
        table = rate_table_from_indexes(rates[CONTEXTS * section:CONTEXTS * (section + 1)])
    else:
        table = reset_rate_table()
    print(f"{case} lane {lane} block {block_index} section {section}: {header.describe()}")
    if not header.is_block:
        print("no-block header")
        return
    result = trace_block(header, coeffs, table)
    print("   n  x  y   coef     U     q      Ds0  dec  state: metric a1 a2 tc (tc of the source state)")
    for t in result.positions:
        states = "  ".join(f"{s}:{t.metric[s]}/{t.a1[s]}/{t.a2[s]}/{t.tc[s]}" if t.valid[s] else f"{s}:-"
                           for s in range(4))
        dec = "".join(OPTION_NAMES[code] for code in t.dec)
        print(f"{t.n:4d} {t.x:2d} {t.y:2d} {t.coef:6d} {t.u:5d} {t.q:5d} {t.ds0:8d}  {dec}  {states}  "
              f"dec_bits={t.dec_bits:04x} z={t.z}")
    print(f"state {result.state} coded {result.coded_cost} zero {result.zero_cost} -> cost {result.cost:012x}")
    print("levels (forward):", " ".join(str(level) for level in result.levels))


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(set(os.listdir(scratch)) | {n for n in os.listdir(directory) if n.endswith(".hex")})
        different = [n for n in names if not os.path.exists(os.path.join(directory, n))
                     or not os.path.exists(os.path.join(scratch, n))
                     or not filecmp.cmp(os.path.join(scratch, n), os.path.join(directory, n), shallow=False)]
    for name in different:
        print(f"gen_cases: {name} differs from its generator")
    print(f"gen_cases: {len(names) - len(different)} files match, {len(different)} differ")
    return 1 if different else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench vectors into tests/cases.")
    parser.add_argument("--out", default=CASES_DIR, help="directory to write")
    parser.add_argument("--check", action="store_true", help="regenerate in a scratch folder and compare")
    parser.add_argument("--trace", nargs=3, metavar=("CASE", "LANE", "BLOCK"),
                        help="print the trellis of one block of a written case")
    parser.add_argument("--section", type=int, default=0, help="rate-table section for --trace")
    args = parser.parse_args()
    if args.trace:
        print_trace(args.trace[0], int(args.trace[1]), int(args.trace[2]), args.section, args.out)
        return 0
    if args.check:
        return check(args.out)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
