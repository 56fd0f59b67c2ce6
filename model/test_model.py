#!/usr/bin/env python3
"""Reference model unit tests."""

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frac_bits  # noqa: E402
import gen_cases  # noqa: E402
from rdoq_model import (  # noqa: E402
    CODED_FLAG, COST_MASK, OPT_B, OPT_C, OPT_D, OPT_E, ContextStore, Header, RateTable, block_flag_context,
    block_positions, class_fields_of, greater_contexts, last_position_rate, last_prefix_contexts, pack_state,
    quantizer_candidates, quarter_steps, rate_index, rate_table_from_states, reset_rate_table, rice, run_block,
    scan_order, significance_context, split_stream, block_beats, subblock_flag_context, template_class,
    trace_block, update_context)

FLAT = RateTable((32,) * 208, (32,) * 208)
CHEAP = RateTable((2,) * 208, (2,) * 208)


def stream(coeffs_by_position):
    """Coefficients in stream order from a list indexed by scan position."""
    return list(reversed(coeffs_by_position))


def block(size, values):
    coeffs = [0] * size
    for n, value in values.items():
        coeffs[n] = value
    return stream(coeffs)


# tables

def test_frac_bits_values():
    # 32 * -log2((ri + 0.5) / 128), worked with bc to 12 digits
    expected = {0: 256, 1: 205, 2: 182, 31: 65, 63: 32, 64: 32, 96: 13, 126: 1, 127: 0}
    for ri, value in expected.items():
        assert frac_bits.bits1(ri) == value, (ri, frac_bits.bits1(ri))
    assert [frac_bits.bits0(ri) for ri in (0, 1, 31, 64, 127)] == [0, 1, 13, 32, 256]
    assert max(frac_bits.BITS1) < 512 and len(frac_bits.BITS0) == 128


def test_rice_values():
    cases = [
        ((0, 0), 1), ((5, 0), 6), ((6, 0), 7), ((7, 0), 9), ((8, 0), 9), ((9, 0), 11),
        ((11, 1), 7), ((12, 1), 8), ((0, 3), 4), ((100, 2), 17), ((4094, 0), 29), ((4093, 3), 26),
    ]
    for (r, k), bits in cases:
        assert rice(r, k) == bits, (r, k, rice(r, k), bits)


def test_twelve_template_classes():
    spec_table = [
        (0, 0, 0), (1, 0, 0), (1, 1, 0), (2, 1, 0), (2, 2, 0), (2, 3, 0),
        (2, 2, 1), (2, 3, 1), (2, 2, 2), (2, 3, 2), (2, 2, 3), (2, 3, 3),
    ]

    # sweep every pair of clipped levels
    seen = {}
    for a1 in range(64):
        for a2 in range(64):
            fields = class_fields_of(a1, a2)
            tc = template_class(a1, a2)
            assert spec_table[tc] == fields, (a1, a2, tc, fields)
            seen.setdefault(tc, (a1, a2))
    assert sorted(seen) == list(range(12))

    # spot the neighbourhoods that differ only in the greater-than class
    assert template_class(1, 1) == 1 and template_class(2, 0) == 2
    assert template_class(2, 1) == 3 and template_class(3, 0) == 4
    assert template_class(3, 1) == 4 and template_class(3, 2) == 5
    assert template_class(16, 0) == 6 and template_class(63, 63) == 11 and template_class(40, 8) == 11


def test_context_map_totals():
    luma, chroma = set(), set()
    for comp, target in ((0, luma), (1, chroma), (2, chroma)):
        for d in range(63):
            for context_set in range(3):
                for sc in range(3):
                    target.add(significance_context(comp, context_set, sc, d))
            for gc in range(4):
                target.update(greater_contexts(comp, gc, d))
        for log2_size in range(2, 6):
            for axis in (0, 1):
                target.update(last_prefix_contexts(comp, log2_size, axis))
        for sx in range(8):
            for sy in range(8):
                target.add(subblock_flag_context(comp, sx, sy))
        target.add(block_flag_context(comp))
    assert luma == set(range(141)), sorted(set(range(141)) ^ luma)
    assert chroma == set(range(141, 208)), sorted(set(range(141, 208)) ^ chroma)
    assert (len(luma), len(chroma)) == (141, 67)

    # spot values from the context table
    assert significance_context(0, 2, 1, 7) == 24 + 4 + 2
    assert significance_context(2, 2, 1, 7) == 141 + 6 + 1
    assert greater_contexts(0, 3, 12) == (36 + 18 + 5, 60 + 18 + 5, 84 + 18 + 5)
    assert greater_contexts(1, 2, 2) == (150 + 8 + 1, 166 + 8 + 1, 182 + 8 + 1)
    assert last_prefix_contexts(0, 5, 0) == (118, 118, 119, 119, 120, 120, 121, 121, 122)
    assert last_prefix_contexts(1, 5, 1) == (201,) * 4 + (202,) * 4 + (203,)
    assert subblock_flag_context(0, 1, 1) == 138 and subblock_flag_context(2, 2, 1) == 205
    assert [block_flag_context(comp) for comp in range(3)] == [140, 206, 207]


def test_scan_order():
    spec_4x4 = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2), (2, 1), (3, 0),
                (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]
    assert list(scan_order(2, 2)) == spec_4x4

    # 8x8 visits sub-blocks (0,0) (0,1) (1,0) (1,1)
    order = scan_order(3, 3)
    assert [order[16 * sb] for sb in range(4)] == [(0, 0), (0, 4), (4, 0), (4, 4)]
    assert order[63] == (7, 7)

    # 16x4 has one sub-block row
    assert [scan_order(4, 2)[16 * sb] for sb in range(4)] == [(0, 0), (4, 0), (8, 0), (12, 0)]

    # 4x8 steps down
    assert scan_order(2, 3)[16] == (0, 4)

    # every shape visits each coordinate once
    for log2_w in range(2, 6):
        for log2_h in range(2, 6):
            positions = scan_order(log2_w, log2_h)
            assert len(set(positions)) == (1 << log2_w) * (1 << log2_h)

    # entry and end flags skip sub-block 0
    positions = block_positions(3, 3, 0)
    assert [p.n for p in positions if p.entry] == [31, 47, 63]
    assert [p.n for p in positions if p.end] == [16, 32, 48]


def test_quantization_and_candidates():
    # (q, Q0 even/odd, Q1 even/odd) with absent candidates as 0
    cases = [(0, (0, 0), (0, 1)), (1, (0, 1), (0, 1)), (2, (0, 1), (2, 1)), (3, (2, 1), (2, 1)),
             (4, (2, 1), (2, 3)), (9, (4, 5), (4, 5)), (16383, (8192, 8191), (8192, 8191))]
    for q, q0, q1 in cases:
        assert quantizer_candidates(q, 0) == q0, (q, quantizer_candidates(q, 0))
        assert quantizer_candidates(q, 1) == q1, (q, quantizer_candidates(q, 1))
    assert quarter_steps(-32768, 65535, 0) == 65535
    assert quarter_steps(1000, 300, 8) == 1171
    assert quarter_steps(-7, 3, 0) == 21


def test_context_update():
    state = pack_state(512, 8192, 4, 7)

    # 512 + (511 >> 4) = 543 and 8192 + (8191 >> 7) = 8255, ri = (8688 + 8255) >> 8 = 66
    one = update_context(state, 1)
    assert one == pack_state(543, 8255, 4, 7) and rate_index(one) == 66

    # 512 - 32 = 480 and 8192 - 64 = 8128, ri = (7680 + 8128) >> 8 = 61
    zero = update_context(state, 0)
    assert zero == pack_state(480, 8128, 4, 7) and rate_index(zero) == 61

    # a bin of 0 lowers p by p >> w: 5 - 1 = 4, and a window of 15 leaves 3 as it is
    assert update_context(pack_state(5, 3, 2, 15), 0) == pack_state(4, 3, 2, 15)
    # 500 - 31 = 469 and 8000 - 62 = 7938
    assert update_context(0x747D01F4, 0) == 0x747C09D5
    # a run of bins of 0 stops at 2^w - 1
    low = pack_state(1023, 16383, 4, 7)
    for _ in range(2000):
        low = update_context(low, 0)
    assert low == pack_state(15, 127, 4, 7) and rate_index(low) == 1
    assert update_context(pack_state(1023, 16383, 0, 0), 1) == pack_state(1023, 16383, 0, 0)
    assert update_context(pack_state(100, 100, 0, 0), 0) == pack_state(0, 0, 0, 0)
    assert rate_index(pack_state(512, 8192, 0, 0)) == 64 and rate_index(pack_state(1023, 16383, 15, 15)) == 127

    # the store ignores contexts above 207 and the reserved bit
    store = ContextStore()
    store.load(5, state)
    store.take_bin(0x200 | 0x100 | 5)
    store.take_bin(0x100 | 208)
    assert store.states[5] == one and store.shadow[5] == 66 and store.shadow[0] == 64
    assert rate_table_from_states([state] * 208) == RateTable((32,) * 208, (32,) * 208)
    assert reset_rate_table() == FLAT


def test_last_position_rate():
    # bits0[x] = x and bits1[x] = 1000 + x make every context visible in the sum
    table = RateTable(tuple(range(208)), tuple(1000 + x for x in range(208)))

    # 32x32 luma x = 17: group 8 of 9, ones on 118 118 119 119 120 120 121 121, zero on 122, 3 bypass
    x_rate = (8 * 1000 + 2 * (118 + 119 + 120 + 121)) + 122 + 3 * 32
    # y = 5: group 4, ones on 133 133 134 134, zero on 135, 1 bypass
    y_rate = (4 * 1000 + 2 * (133 + 134)) + 135 + 32
    assert last_position_rate(table, 0, 5, 5, 17, 5) == x_rate + y_rate

    # 4x4 at (0, 0): one zero bin per axis on 108 and 123
    assert last_position_rate(table, 0, 2, 2, 0, 0) == 108 + 123

    # 8x4 chroma at x = 7: group 5 is the last, so no zero bin; ones on 198 198 199 199 200, 1 bypass
    # y = 3 on a 4 axis: group 3 is the last, ones on 201 202 203
    assert last_position_rate(table, 2, 3, 2, 7, 3) == (5000 + 198 * 2 + 199 * 2 + 200 + 32) + (3000 + 201 + 202 + 203)

    # 32x4 chroma at x = 4: the shift is 2 at size 32 as at 16, so ones on 198 198 198 198 and the
    # zero on 199, 1 bypass; y = 0 is one zero bin on 201
    assert last_position_rate(table, 1, 5, 2, 4, 0) == (4000 + 198 * 4 + 199 + 32) + 201
    # 4x32 chroma at y = 31: group 9 of 9 is the last, ones on 201 201 201 201 202 202 202 202 203, 3 bypass
    assert last_position_rate(table, 2, 2, 5, 0, 31) == 198 + (9000 + 201 * 4 + 202 * 4 + 203 + 3 * 32)


# blocks

def test_one_large_dc():
    # 4x4 luma, DC U = 40 (q = 10), mu = 1/2 so Ds = diff^2 >> 1, every bin 32
    # Q0 levels 5 (t = 10, Ds 0) and 4 (t = 8, Ds 32); start costs Rlast 64 plus Rgt:
    #   level 4: 32 + 32 + 32 + 32 * rice(0, 0) = 128, total 32 + 64 + 128 = 224 in state 0
    #   level 5: 128 as well, total 0 + 64 + 128 = 192 in state 2
    # Jc = 192 + 32 = 224 against Jz = 800 + 32 = 832
    header = Header(2, 2, 0, scale=1, shift=0, mu=32768)
    levels, cost = run_block(header, block(16, {0: 40}), FLAT)
    assert levels == [5] + [0] * 15
    assert cost == CODED_FLAG | 224

    # the sign follows the coefficient
    levels, cost = run_block(header, block(16, {0: -40}), FLAT)
    assert levels == [-5] + [0] * 15 and cost == CODED_FLAG | 224

    # scale and shift give the same U
    levels, cost = run_block(Header(2, 2, 0, scale=5, shift=3, mu=32768), block(16, {0: -64}), FLAT)
    assert levels == [-5] + [0] * 15 and cost == CODED_FLAG | 224


def test_skip_option():
    # 8x8 luma, U = 400 at n = 48 (sub-block 3 at (4, 4)) and U = 40 at DC, mu = 1/2, every bin 32
    # n = 48: Rlast = 2 * (5 prefix + 1 suffix) * 32 = 384; level 50 costs 96 + 32 * rice(23, 0) = 96 + 480
    #   state 0 = 0 + 384 + 576 = 960; state 2 (level 49, Ds 32) = 992; Z = 80000
    # sub-blocks 2 and 1 are skipped: state 0 = 960 + 32 = 992, then 1024; state 2 = 1024, then 1056
    # 15 zeros in sub-block 0 at 32 each: state 0 stays at 1504, state 2 alternates to state 1 at 1536
    # DC (Q0: 5 with Ds 0, 4 with Ds 32, R1 = 160 for both):
    #   state 2 by C from state 0: 1504 + 160 = 1664, Jc = 1696 against Jz = 80832
    #   state 0 ties: B from state 0 = 1504 + 32 + 160 = 1696, C from state 1 = 1536 + 160 = 1696
    header = Header(3, 3, 0, scale=1, shift=0, mu=32768)
    result = trace_block(header, block(64, {0: 40, 48: 400}), FLAT)
    assert result.levels == [5] + [0] * 47 + [50] + [0] * 15
    assert result.cost == CODED_FLAG | 1696
    assert result.state == 2
    assert (16, 0, OPT_E) in result.path and (32, 0, OPT_E) in result.path
    assert result.path[-1] == (48, 0, OPT_D)

    # tie of B and C at DC for state 0 goes to B
    dc = result.positions[-1]
    assert dc.n == 0 and dc.option_costs[0]["B"] == dc.option_costs[0]["C"] == 1696
    assert dc.dec[0] == OPT_B and dc.dec[2] == OPT_C
    assert dc.metric[0] == 1696 and dc.metric[2] == 1664


def test_last_level_one_enters_state_two():
    # every bin costs 2, mu = 65535, so Ds = diff^2 - 1 for small nonzero diff
    # n = 1 at (0, 1), U = 7 (q = 1): only Q0's odd level 1 (t = 2, Ds 0) can start
    #   Rlast = 2 (x = 0) + 4 (y = 1) = 6, Rgt(1) = 2: state 2 = 8, Z = 48
    # DC U = 10 (q = 2), in Q1 from state 2: level 2 (t = 3, Ds 3) by B costs 8 + 3 + 8 = 19 into state 1
    #   level 1 (t = 1, Ds 35) by C costs 8 + 35 + 4 = 47; a start at DC costs 48 + 3 + 4 + 2 = 57
    # Jc = 19 + 2 = 21 against Jz = 48 + 99 + 2 = 149
    header = Header(2, 2, 0, scale=1, shift=0, mu=65535)
    result = trace_block(header, block(16, {1: 7, 0: 10}), CHEAP)
    assert result.levels == [2, 1] + [0] * 14
    assert result.cost == CODED_FLAG | 21
    assert result.path == [(0, 1, OPT_B), (1, 2, OPT_D)]

    # a lone level 1 at DC starts in state 2: Jc = 0 + 4 + 2 + 2 = 8 against Jz = 48 + 2
    result = trace_block(header, block(16, {0: -7}), CHEAP)
    assert result.levels == [-1] + [0] * 15 and result.cost == CODED_FLAG | 8
    assert result.path == [(0, 2, OPT_D)]


def test_tie_breaking():
    # DC U = 36 (q = 9): level 4 (t = 8) and level 5 (t = 10) are both 4 quarter steps off, Ds = 8 each,
    # and both cost 64 + 128, so states 0 and 2 tie at 200 and state 0 wins
    header = Header(2, 2, 0, scale=1, shift=0, mu=32768)
    result = trace_block(header, block(16, {0: 36}), FLAT)
    assert result.state == 0 and result.levels[0] == 4 and result.cost == CODED_FLAG | 232

    # DC U = 16 (q = 4): level 2 costs 0 + 64 + 96 = 160, level 1 costs 32 + 64 + 32 = 128
    # Jc = 160 and Jz = 128 + 32 = 160: equal costs choose all zero
    levels, cost = run_block(header, block(16, {0: 16}), FLAT)
    assert levels == [0] * 16 and cost == 160

    # mu = 33024 lifts Ds(0) to 129 while level 1 stays at 32, so the block is coded at 160
    levels, cost = run_block(Header(2, 2, 0, mu=33024), block(16, {0: 16}), FLAT)
    assert levels == [1] + [0] * 15 and cost == CODED_FLAG | 160


def test_all_zero_choice():
    # Cr 4x4, every U = 3 (q = 0): Q0 has no level, so no path ever starts
    # Jz = 16 * ((9 * 65535) >> 16) + bits0[207] = 16 * 8 + 5
    bits0 = [32] * 208
    bits0[207] = 5
    table = RateTable(tuple(bits0), (32,) * 208)
    result = trace_block(Header(2, 2, 2, mu=65535), [3] * 16, table)
    assert result.levels == [0] * 16 and result.cost == 133 and result.state == -1

    # the same block as Cb pays bits0[206] = 32
    levels, cost = run_block(Header(2, 2, 1, mu=65535), [-3] * 16, table)
    assert levels == [0] * 16 and cost == 160

    # 8x8 of U = 1 everywhere, below 0.3 of a step, and the all-zero block
    assert run_block(Header(3, 3, 0, mu=65535), [1] * 64, FLAT) == ([0] * 64, 32)
    assert run_block(Header(3, 3, 0, mu=65535), [0] * 64, FLAT) == ([0] * 64, 32)


def test_level_cap():
    # DC -32768 at scale 65535 saturates U at 65535 (q = 16383)
    # level 8192 (t = 16384, diff -1, Ds 0): 64 + 96 + 32 * rice(4094, 0) = 64 + 96 + 928 = 1088
    # level 8191 (diff 7, Ds 48): 48 + 64 + 96 + 32 * rice(4093, 0) = 1136
    header = Header(2, 2, 0, scale=65535, shift=0, mu=65535)
    levels, cost = run_block(header, block(16, {0: -32768}), FLAT)
    assert levels == [-8192] + [0] * 15 and cost == CODED_FLAG | 1120
    assert cost & COST_MASK == 1120


def test_trace_is_consistent():
    header = Header(3, 2, 1, scale=900, shift=6, mu=20000)
    coeffs = [(n * 37) % 29 - 14 for n in range(32)]
    result = trace_block(header, coeffs, FLAT)
    assert (result.levels, result.cost) == run_block(header, coeffs, FLAT)
    assert [t.n for t in result.positions] == list(range(31, -1, -1))
    last = result.positions[-1]
    if not result.zero:
        assert result.coded_cost == last.metric[result.state] + 32
    assert result.zero_cost == last.z + 32
    assert all(code in (OPT_B, OPT_C, OPT_D) or result.levels[n] == 0 for n, _, code in result.path)


def test_stream_format():
    header = Header(5, 3, 2, ctu_start=1, shift=17, scale=0xBEEF, mu=0x1234, reserved=9)
    h0, h1, h2 = header.words()
    assert h0 == 3 | 1 << 2 | 2 << 4 | 1 << 6 | 17 << 7 | 9 << 12
    assert Header.from_words(h0, h1, h2) == header
    coeffs = list(range(-128, 128))
    beats = block_beats(header, coeffs)
    assert beats[0] == h0 << 16 | 0xFF80 and beats[2] >> 16 == 0x1234 and beats[3] >> 16 == 0
    nothing = Header(2, 2, 3)
    parsed = split_stream(beats + block_beats(nothing, [1, 2, 3]))
    assert parsed[0] == (header, coeffs) and parsed[1][0] == nothing and len(parsed[1][1]) == 3
    assert run_block(nothing, [1, 2, 3], FLAT) == ([], None)


# second trellis, pushed forward from the source states

def push_trellis(header, coeffs, bits0, bits1):
    """Levels and cost of a block, written separately from the model."""
    w, h, comp, mu = 1 << header.log2_w, 1 << header.log2_h, header.comp, header.mu
    group = [0, 1, 2, 3, 4, 4, 5, 5] + [6] * 4 + [7] * 4 + [8] * 8 + [9] * 8
    luma = comp == 0

    def diag(width, height):
        return [(d - y, y) for d in range(width + height) for y in range(height - 1, -1, -1) if 0 <= d - y < width]

    subblocks = diag(w // 4, h // 4)
    coords = [(4 * sx + xi, 4 * sy + yi, sx, sy) for sx, sy in subblocks for xi, yi in diag(4, 4)]

    def axis(p, l, base):
        g, gmax = group[p], group[(1 << l) - 1]
        off, sh = (3 * (l - 2) + ((l - 1) >> 2), (l + 1) >> 2) if luma else (0, min(2, l - 2))
        ctx = [base + off + (i >> sh) for i in range(10)]
        rate = sum(bits1[ctx[i]] for i in range(g)) + (bits0[ctx[g]] if g < gmax else 0)
        return rate + (32 * ((g >> 1) - 1) if g > 3 else 0)

    def rgt(level, gc, k, d):
        rg = ([0, 1, 2, 3, 3] + [4] * 5 + [5] * 60)[d] if luma else ([0, 1, 1] + [2] * 7 + [3] * 60)[d]
        base = [36, 60, 84] if luma else [150, 166, 182]
        stride = 6 if luma else 4
        gt1, par, gt3 = (b + stride * gc + rg for b in base)
        rate = (bits1 if level > 1 else bits0)[gt1]
        if level >= 2:
            rate += (bits1 if level & 1 else bits0)[par] + (bits1 if level >= 4 else bits0)[gt3]
        if level >= 4:
            m = ((level - 4) >> 1) >> k
            rate += 32 * ((m + 1 + k) if m < 6 else 6 + 2 * int(math.log2(m - 5)) + 1 + k)
        return rate

    n_total = w * h
    paths = [None] * 4
    z = 0
    saved = [None] * 4
    zsum = 0
    for beat, coef in enumerate(coeffs):
        n = n_total - 1 - beat
        x, y, sx, sy = coords[n]
        d = x + y
        sb, i = divmod(n, 16)
        u = min(abs(coef) * header.scale >> header.shift, 65535)
        q = u >> 2
        dist = lambda t: ((u - 4 * t) ** 2 * mu) >> 16  # noqa: E731
        csbf = (138 if luma else 204) + (0 if sx + sy < 3 else 1)
        if i == 15:
            saved, zsum = list(paths), 0
        zsum += dist(0)
        chg = bits1[csbf] if i == 15 and sb > 0 else 0
        offers = [[] for _ in range(4)]
        for s, path in enumerate(paths):
            if path is None:
                continue
            cost, a1, a2, levels = path
            uu = min(a1, 3) + min(a2, 3)
            sc, gc = min(2, (uu + 1) // 2), min(3, uu - (a1 > 0) - (a2 > 0))
            k = min(3, min(a1 + a2, 63) // 16)
            cset = max(0, s - 1)
            rs = 0 if d < 2 else 1 if d < 5 else 2 if d < 10 else 3
            sig = 12 * cset + 4 * sc + rs if luma else 141 + 3 * cset + sc
            top = (q + 1) // 2 if s < 2 else q // 2 + 1
            for level in sorted({0, top, top - 1} - {-1}):
                t = 0 if level == 0 else (2 * level if s < 2 else 2 * level - 1)
                rate = bits0[sig] if level == 0 else bits1[sig] + rgt(level, gc, k, d)
                dest = [[0, 2], [2, 0], [1, 3], [3, 1]][s][level & 1]
                rank = 0 if level == 0 else 1 if level % 2 == 0 else 2
                offers[dest].append((cost + chg + dist(t) + rate, rank, min(level, 63), a1, levels + [(n, level)]))
        top0 = (q + 1) // 2
        for level in (top0, top0 - 1):
            if level >= 1:
                rlast = axis(x, header.log2_w, 108 if luma else 198) + axis(y, header.log2_h, 123 if luma else 201)
                offers[0 if level % 2 == 0 else 2].append(
                    (z + dist(2 * level) + rlast + rgt(level, 0, 0, d), 3, min(level, 63), 0, [(n, level)]))
        if i == 0 and sb > 0:
            for s in range(4):
                if saved[s] is not None:
                    offers[s].append((saved[s][0] + zsum + bits0[csbf], 4, 0, 0, saved[s][3]))
        paths = [None] * 4
        for s in range(4):
            if offers[s]:
                cost, _, a1, a2, levels = min(offers[s], key=lambda offer: (offer[0], offer[1]))
                paths[s] = (cost, a1, a2, levels)
        z += dist(0)

    flag = (140, 206, 207)[comp]
    live = [(path[0], s) for s, path in enumerate(paths) if path is not None]
    levels = [0] * n_total
    if not live or z + bits0[flag] <= min(live)[0] + bits1[flag]:
        return levels, z + bits0[flag]
    best = paths[min(live)[1]]
    for n, level in best[3]:
        levels[n] = -level if coeffs[n_total - 1 - n] < 0 else level
    return levels, (best[0] + bits1[flag]) | 1 << 47


def test_against_push_trellis():
    rng = random.Random(7)
    for trial in range(300):
        log2_w, log2_h = rng.choice([(2, 2), (2, 3), (3, 2), (3, 3), (2, 4), (4, 2), (4, 3), (3, 4)])
        header = Header(log2_w, log2_h, rng.randint(0, 2), shift=rng.randint(4, 9), scale=rng.randint(1, 2000),
                        mu=rng.choice([rng.randint(0, 65535), 65535]))
        bits0 = tuple(rng.randint(0, 300) for _ in range(208))
        bits1 = tuple(rng.randint(0, 300) for _ in range(208))
        coeffs = [rng.choice([0, 0, rng.randint(-40, 40), rng.randint(-3000, 3000)]) for _ in range(header.size)]
        expected = push_trellis(header, coeffs, bits0, bits1)
        assert run_block(header, coeffs, RateTable(bits0, bits1)) == expected, (trial, header)


# generated files

def test_frac_bits_package_is_current():
    with open(frac_bits.PACKAGE_PATH, encoding="ascii") as handle:
        assert handle.read() == frac_bits.package_text(), "rerun python3 model/frac_bits.py"


def test_cases_are_current():
    assert gen_cases.check(gen_cases.CASES_DIR) == 0, "rerun python3 model/gen_cases.py"


def main():
    tests = [(name, func) for name, func in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, func in tests:
        try:
            func()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
