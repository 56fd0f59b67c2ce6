Halimede RDOQ specification
===========================

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of the encoder's mode decision.
Each lane takes one transform block at a time as a stream of coefficients in reverse scan order, runs a
four-state trellis over it at one coefficient per cycle, and returns the block's rate-distortion cost and its
quantized levels in forward scan order. A shared context store follows the entropy coder's bins and, at each
CTU start, refreshes the rate table that every lane's trellis reads. The block is built on ASAP7 at 850 MHz
and hardened as one flat level, ``rdoq``, with ``LANES`` lanes (two in this design).

The ports and registers are given in the *Halimede RDOQ interface* document. This document fixes what the
block computes, bit for bit, and how it is built. The reference model in ``model/`` follows it exactly.

Units
-----

=================  =========================  ========================================================
unit               module                     work
=================  =========================  ========================================================
front end          ``rdoq_front_end``         header assembly, scaling, quantization index, candidates,
                                              scaled distortion, sub-block zero sums (per lane)
rate select        ``rdoq_rate_select``       rates of every candidate under every template class for
                                              the coming position (per lane)
trellis            ``rdoq_trellis``,          add-compare-select of the four states, template classes,
                   4 x ``rdoq_state_unit``    decision packing, best state and all-zero choice (per lane)
traceback          ``rdoq_traceback``         bank ring, traceback in forward scan order, level
                                              reconstruction, output buffers, cost queue (per lane)
lane               ``rdoq_lane``              one lane: front end, rate select, trellis, traceback
context store      ``rdoq_context_store``     bin read-modify-write of the estimates, shadow and frozen
                                              rate-index arrays
rate table         ``rdoq_rate_table``        two copies of the fractional-bit costs and their fill
registers          ``rdoq_apb_regs``          APB slave, clock-domain crossing of register accesses
sequencer          ``rdoq_sequencer``         CTU-start snapshot, copy switching, status counters
wrappers           ``rdoq_sram_256x64``,      macros, clock gate (ICGx1), two-flop synchronizer,
                   ``rdoq_regfile_64x64``,    reset synchronizer
                   ``rdoq_clock_gate``,
                   ``rdoq_sync``,
                   ``rdoq_reset_sync``
=================  =========================  ========================================================

Stream format
-------------

A coefficient beat is 32 bits. Bits 15:0 hold one coefficient as a signed 16-bit number. The first three
beats of every block carry the 48-bit block header in bits 31:16, as header words H0, H1 and H2. Bits 31:16
of later beats are ignored. A block of width W and height H is exactly W x H beats, and the next block's first
beat may follow in the next cycle.

=======  ========  ==============================================================================
word     bits      field
=======  ========  ==============================================================================
H0       1:0       ``log2_w - 2``: width 4, 8, 16 or 32
H0       3:2       ``log2_h - 2``: height 4, 8, 16 or 32
H0       5:4       ``comp``: 0 luma, 1 Cb, 2 Cr, 3 no block
H0       6         ``ctu_start``: the block is the lane's first of a new CTU
H0       11:7      ``shift``: quantization shift, 0 to 31
H0       15:12     reserved, ignored
H1       15:0      ``scale``: unsigned quantization scale
H2       15:0      ``mu``: unsigned distortion weight, the inverse lambda term, 16 fractional bits
=======  ========  ==============================================================================

A header with ``comp`` = 3 is a *no-block header*. It is exactly three beats long whatever its size fields say,
its coefficients are ignored, and it produces no levels and no cost. A lane that has no block in a CTU sends
one with ``ctu_start`` set, so that it switches rate-table copies with the other lanes (see `CTU start and
copy switching`_).

Beat ``i`` of a block carries the coefficient at scan position ``N - 1 - i``, where ``N = W x H``. The stream
therefore runs in reverse scan order, from the highest scan position to DC.

Scan order
----------

A block is divided into 4 x 4 sub-blocks. The sub-blocks are visited in up-right diagonal order over the
``W/4`` x ``H/4`` sub-block grid, and the 16 positions of each sub-block in up-right diagonal order inside it.
Up-right diagonal order over a ``w`` x ``h`` grid visits the anti-diagonals ``d = x + y`` from 0 upwards, and
each anti-diagonal from its lowest row to its highest, that is with ``y`` falling from ``min(d, h - 1)`` to
``max(0, d - w + 1)`` and ``x = d - y``. Inside a 4 x 4 sub-block the order of ``(x, y)`` is::

    (0,0) (0,1) (1,0) (0,2) (1,1) (2,0) (0,3) (1,2) (2,1) (3,0) (1,3) (2,2) (3,1) (2,3) (3,2) (3,3)

Scan position ``n = 16 * sb + i`` is position ``i`` of the ``sb``-th sub-block in that order, at block
coordinates ``x = 4 * sx + xi`` and ``y = 4 * sy + yi``. Its anti-diagonal is ``d = x + y``. Position ``n``
is the *entry* of its sub-block when ``i = 15`` and the *end* of it when ``i = 0``; the trellis meets the
entry first.

Quantization
------------

For a coefficient ``c`` of the block with header fields ``scale``, ``shift`` and ``mu``:

* ``U = min((|c| * scale) >> shift, 65535)``, the magnitude in quarter steps (16 bits).
* ``q = U >> 2``, the quantization index (14 bits).
* A level ``k`` of quantizer Q0 reconstructs at ``t = 2k`` steps, a level ``k > 0`` of Q1 at ``t = 2k - 1``
  steps, and level 0 of either at ``t = 0``.
* The scaled distortion of a reconstruction ``t`` is ``Ds(t) = ((U - 4t)^2 * mu) >> 16``, exactly, with the
  square taken of the signed difference.

Each quantizer offers two nonzero levels, one of each parity:

* Q0: ``K0 = (q + 1) >> 1``, levels ``K0`` and ``K0 - 1``.
* Q1: ``K1 = (q >> 1) + 1``, levels ``K1`` and ``K1 - 1``.

The *even candidate* of a quantizer is whichever of its two levels is even, and exists only if it is at least
2. The *odd candidate* is whichever is odd, and exists only if it is at least 1. Level 0 is always available.
So for ``q = 0`` Q0 offers only level 0, and Q1 offers the odd candidate 1. Levels never exceed 8192.

Trellis
-------

States and transitions
~~~~~~~~~~~~~~~~~~~~~~

The trellis runs over the positions of a block in stream order, from ``N - 1`` down to 0. Its state before a
position selects the quantizer (states 0 and 1 use Q0, states 2 and 3 use Q1) and the significance context set
``set(s) = max(0, s - 1)``. The level chosen at the position moves the state by its parity:

=========  ============  ===========
state      even level    odd level
=========  ============  ===========
0          0             2
1          2             0
2          1             3
3          3             1
=========  ============  ===========

The first coded level of a block, the last significant position, is coded from state 0.

Path state
~~~~~~~~~~

For each destination state ``d`` the trellis keeps, after every position:

* ``valid[d]``, whether any path reaches it,
* ``metric[d]``, a 48-bit cost,
* ``a1[d]`` and ``a2[d]``, the magnitudes of the last two levels on the surviving path in stream order, each
  clipped to 63 (0 where the path has fewer coded positions, or where they lie in a skipped sub-block).

It also keeps ``Z``, the cost of coding nothing so far (the sum of ``Ds(0)`` over every position processed),
and, from the entry of each sub-block, ``saved_valid[s]`` and ``saved_metric[s]``, the path state before the
entry position was processed.

Template class
~~~~~~~~~~~~~~

The contexts and the Rice parameter of a level depend on the predecessor's last two levels ``a1`` and ``a2``:

* ``u = min(a1, 3) + min(a2, 3)`` and ``nz = (a1 > 0) + (a2 > 0)``
* significance class ``sc = min(2, (u + 1) >> 1)``
* greater-than class ``gc = min(3, u - nz)``
* Rice parameter ``k = min(3, min(a1 + a2, 63) >> 4)``

Exactly twelve combinations can occur. They are numbered as the *template class* ``tc``:

====  ==  ==  ==
tc    sc  gc  k
====  ==  ==  ==
0     0   0   0
1     1   0   0
2     1   1   0
3     2   1   0
4     2   2   0
5     2   3   0
6     2   2   1
7     2   3   1
8     2   2   2
9     2   3   2
10    2   2   3
11    2   3   3
====  ==  ==  ==

Options
~~~~~~~

At a position, each destination state chooses among these options:

===  ========================  ===================================================================
id   option                    cost
===  ========================  ===================================================================
A    level 0 from the          ``metric[p] + chg + Ds(0) + R0(set(p), sc(p))``
     same-parity predecessor
B    even candidate from the   ``metric[p] + chg + Ds(t) + R1(L, set(p), tc(p))``
     same-parity predecessor
C    odd candidate from the    ``metric[p'] + chg + Ds(t) + R1(L, set(p'), tc(p'))``
     other predecessor
D    start                     ``Z + Ds(t) + Rlast + Rgt(L, 0)``
E    skip the sub-block        ``saved_metric[d] + zsum + Rcsbf0``
===  ========================  ===================================================================

The predecessors and the quantizer follow from the transition table:

====  ===================  ==============  ===============  ===========
dest  same-parity pred p   other pred p'   quantizer        start level
====  ===================  ==============  ===============  ===========
0     0                    1               Q0               Q0 even
1     2                    3               Q1               none
2     1                    0               Q0               Q0 odd
3     3                    2               Q1               none
====  ===================  ==============  ===============  ===========

* A needs ``valid[p]``; B needs ``valid[p]`` and the quantizer's even candidate; C needs ``valid[p']`` and the
  quantizer's odd candidate.
* D exists only for destinations 0 and 2, with Q0's even candidate for destination 0 and Q0's odd candidate for
  destination 2, and needs that candidate. It makes this position the last significant one: every position
  before it in the stream is zero and uncoded.
* E exists only at the end position of a sub-block ``sb > 0``, and needs ``saved_valid[d]``. It codes the
  whole sub-block as not coded, and leaves the state unchanged, since 16 zero levels return every state to
  itself.
* ``chg`` is ``Rcsbf1``, the rate of a coded sub-block flag of 1, at the entry position of a sub-block
  ``sb > 0``, and 0 elsewhere. A path that is valid at the entry of a sub-block goes through it coded and pays
  for the flag there; a path that starts inside the sub-block pays nothing, because the flag is inferred.
* ``zsum`` is the sum of ``Ds(0)`` over the 16 positions of the sub-block, the end position included.
* ``t`` is the reconstruction of the option's level ``L`` in its quantizer, and ``L`` its magnitude.

The destination takes the option of lowest cost; of equal costs the first in the order A, B, C, D, E. If no
option exists the destination becomes invalid. The chosen option sets the destination's last levels:

======  ====================  ====================
option  a1                    a2
======  ====================  ====================
A       0                     a1[p]
B       min(L, 63)            a1[p]
C       min(L, 63)            a1[p']
D       min(L, 63)            0
E       0                     0
======  ====================  ====================

After the position, ``Z`` grows by ``Ds(0)``. At the entry position of every sub-block, ``saved_valid`` and
``saved_metric`` take the path state as it stood before that position. All states are invalid and ``Z`` is
zero before a block's first position.

A position adds less than 2^32 of distortion and less than 2^13 of rate, and a block has at most 1,024
positions, so every metric and cost stays below 2^43 and fits the 45-bit cost field.

Block result
~~~~~~~~~~~~

After position 0 (DC), the coded cost is ``Jc = metric[b] + Rcbf1``, where ``b`` is the valid state of
lowest metric, the lowest index among equals. The all-zero cost is ``Jz = Z + Rcbf0``. The block is all zero
if no state is valid or ``Jz <= Jc``.

The cost result is 48 bits:

=======  ===================================================
bits     field
=======  ===================================================
44:0     the chosen cost, ``Jz`` or ``Jc``
45       0
46       0
47       coded-block flag: 1 if the block has a nonzero level
=======  ===================================================

Levels
~~~~~~

The levels follow the surviving path of state ``b`` back from DC, which visits the positions in forward scan
order. At each position the path's option gives the level and the state at the next higher position:

* A: level 0, then the same-parity predecessor.
* B or C: the candidate's level with the coefficient's sign, then its predecessor.
* D: the start level with the coefficient's sign; every higher position is 0.
* E, met at the end position of a sub-block: the 16 positions of the sub-block are 0, and the state at the
  entry of the sub-block is ``d`` itself.

An all-zero block gives N zero levels. A level is a signed 16-bit two's-complement number, negative where the
coefficient is negative and the level nonzero. A lane emits exactly N levels for a block, in forward scan order
(DC first), and one cost; the levels and the cost may come in either order.

Rate model
----------

Every rate is in units of 1/32 bit. The rate table gives, for every context ``x``, ``bits0[x]`` and ``bits1[x]``,
the cost of coding a bin of 0 or 1 with it. A bypass bin costs 32.

Contexts
~~~~~~~~

The 208 residual contexts are numbered as below. ``rs`` and ``rg`` are the significance and greater-than
regions of the position's anti-diagonal ``d``.

======================  ==========================  ==================================
context                 luma index                  chroma index (Cb and Cr share)
======================  ==========================  ==================================
significance            ``12*set + 4*sc + rs``      ``141 + 3*set + sc``
greater than 1          ``36 + 6*gc + rg``          ``150 + 4*gc + rg``
parity                  ``60 + 6*gc + rg``          ``166 + 4*gc + rg``
greater than 3          ``84 + 6*gc + rg``          ``182 + 4*gc + rg``
last x prefix           ``108 + ctx``               ``198 + ctx``
last y prefix           ``123 + ctx``               ``201 + ctx``
coded sub-block flag    ``138 + cs``                ``204 + cs``
coded block flag        140                         206 (Cb), 207 (Cr)
======================  ==========================  ==================================

Luma has 141 contexts and chroma 67.

======  ===========================================  =================================
comp    ``rs``                                       ``rg``
======  ===========================================  =================================
luma    0 for d < 2, 1 for d < 5, 2 for d < 10,      0 for d = 0, 1 for d = 1, 2 for d = 2,
        3 otherwise                                  3 for d < 5, 4 for d < 10, 5 otherwise
chroma  0 (none)                                     0 for d = 0, 1 for d < 3, 2 for d < 10,
                                                     3 otherwise
======  ===========================================  =================================

The coded sub-block flag's ``cs`` is 0 for a sub-block with ``sx + sy < 3`` and 1 otherwise.

Level rates
~~~~~~~~~~~

With ``sig``, ``gt1``, ``par`` and ``gt3`` the contexts above for the position and the predecessor's classes:

* ``R0(set, sc) = bits0[sig]``
* ``Rgt(L, tc)`` for ``L >= 1`` is ``bits[gt1](L > 1)``, plus, for ``L >= 2``, ``bits[par](L & 1)`` and
  ``bits[gt3](L >= 4)``, plus, for ``L >= 4``, ``32 * rice((L - 4) >> 1, k)``, where ``bits[x](b)`` is
  ``bits1[x]`` for ``b = 1`` and ``bits0[x]`` for ``b = 0``, and ``gc`` and ``k`` are those of ``tc``.
* ``R1(L, set, tc) = bits1[sig] + Rgt(L, tc)``.
* ``rice(r, k)``, in bits: with ``m = r >> k``, ``m + 1 + k`` when ``m < 6``, and otherwise
  ``6 + 2 * floor(log2(m - 5)) + 1 + k``.

The start level has no significance bin and is coded with template class 0, since every position before it
is zero.

Last position
~~~~~~~~~~~~~

``Rlast`` codes the position's ``x`` on an axis of ``log2_w`` and its ``y`` on an axis of ``log2_h``. For a
value ``p`` on an axis of ``l = log2`` size:

* ``g = group[p]`` with ``group = 0 1 2 3 4 4 5 5 6 6 6 6 7 7 7 7 8 8 8 8 8 8 8 8 9 9 9 9 9 9 9 9``, and
  ``gmax = group[2^l - 1]``.
* The prefix is ``g`` bins of 1, on contexts ``ctx(0)`` to ``ctx(g - 1)``, then a bin of 0 on ``ctx(g)`` if
  ``g < gmax``.
* ``ctx(i) = off + (i >> sh)``, with ``off = 3(l - 2) + ((l - 1) >> 2)`` and ``sh = (l + 1) >> 2`` for luma,
  and ``off = 0`` and ``sh = min(2, l - 2)`` for chroma (0, 1, 2 and 2 for sizes 4, 8, 16 and 32), as in
  ITU-T H.266.
* The suffix is ``(g >> 1) - 1`` bypass bins when ``g > 3``.

``Rlast`` is the sum of both axes' prefix and suffix rates.

Sub-block and block flags
~~~~~~~~~~~~~~~~~~~~~~~~~

``Rcsbf0`` and ``Rcsbf1`` are ``bits0`` and ``bits1`` of the sub-block's coded sub-block flag context.
``Rcbf0`` and ``Rcbf1`` are those of the block's coded block flag context.

Context store
-------------

A context state is 32 bits:

=======  ====================================================
bits     field
=======  ====================================================
9:0      ``p0``, the fast estimate of P(bin = 1), 10 bits
23:10    ``p1``, the slow estimate of P(bin = 1), 14 bits
27:24    ``w0``, the window shift of ``p0``
31:28    ``w1``, the window shift of ``p1``
=======  ====================================================

A bin of value ``b`` to context ``x`` updates its state as in ITU-T H.266::

    p0 = p0 - (p0 >> w0) + ((1023 * b) >> w0)
    p1 = p1 - (p1 >> w1) + ((16383 * b) >> w1)

A bin of 0 lowers ``p`` by ``floor(p / 2^w)``, so a long run of 0 bins leaves ``p`` at ``2^w - 1``, or at its
loaded value if that is lower. For example, a bin of 0 takes the state 0x747D01F4 (``p0`` = 500, ``p1`` =
8000, ``w0`` = 4, ``w1`` = 7) to 0x747C09D5, with ``p0`` = 500 - 31 = 469 and ``p1`` = 8000 - 62 = 7938. The
shifts are unchanged. The context's rate index is ``ri = ((p0 << 4) + p1) >> 8``, 7 bits.

The bin feed carries one bin per cycle: ``bin_data[7:0]`` is the context, ``bin_data[8]`` the bin value, and
``bin_data[9]`` is reserved and ignored. A bin to a context above 207 is ignored, as is every bin while the
``CONTROL.bin_enable`` register bit is 0. Bins to one context, or to the two contexts of one word, may follow
each other in every cycle: each bin sees the update of every bin before it.

The states are held two per 64-bit word in the two ``fakeregfile_64x64`` macros. Context ``x`` lies in macro
``x >> 7``, word ``(x & 127) >> 1``, and bits 31:0 for even ``x`` or 63:32 for odd ``x``. The macros are not
reset; software loads every context through the APB window at slice start, before the first bin.

Every update, and every load through the APB window, also writes the context's new rate index into a shadow
array of flops, which a core reset sets to 64.

Fractional-bit table
~~~~~~~~~~~~~~~~~~~~

``bits1[ri] = round(32 * -log2((ri + 0.5) / 128))`` and ``bits0[ri] = bits1[127 - ri]``, rounded half away
from zero, 9 bits. ``model/frac_bits.py`` generates the table, and writes ``rtl/rdoq_frac_bits_pkg.sv``.

Rate table
----------

The rate table has two copies, 0 and 1, each holding ``bits0`` and ``bits1`` of all 208 contexts. A core reset
fills both from rate index 64 (32 and 32), and sets every lane to copy 0.

CTU start and copy switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane reads one copy, chosen at its CTU-start headers. The sequencer keeps the *current copy*, the copy of
the newest CTU, and for each lane the copy it reads.

* A lane whose copy is the current copy and which takes a header with ``ctu_start`` set *opens* a CTU. This is
  granted only when every lane's copy is the current copy, no position of any lane that still reads the other
  copy lies between the header stage and the rate select (S0 to S4), and no fill is running. Then the shadow
  array is copied into the frozen array, the other copy is filled from the frozen array, it becomes the current
  copy, and the lane switches to it. The lane's header waits until the fill is complete.
* A lane whose copy is not the current copy and which takes a header with ``ctu_start`` set joins the newest
  CTU: it switches to the current copy, waiting only if the fill is still running.
* A header without ``ctu_start`` never waits for the table.
* If several lanes would open a CTU in the same cycle, the lowest lane opens it and the others join it.

The snapshot holds exactly the bins taken before the edge at which the opening header's first beat was taken,
when nothing holds the opening back. If the opening header waits in S0 for any reason (the conditions above,
the cost queue or the bank ring), the snapshot holds the bins taken before the edge that ends the wait. APB
loads count like bins. The fill converts eight contexts per cycle through the fractional-bit table, so it
takes 26 cycles.

A lane that reaches the following CTU start before every other lane has switched waits for them. A lane that
has no block in a CTU must therefore send a no-block header with ``ctu_start``, or the other lanes wait at the
next CTU start.

Lane pipeline
-------------

======  =====================================================================================
stage   work
======  =====================================================================================
S0      two-entry input skid buffer; ``coef_ready`` comes from its flops
S1-S3   header assembly, scaling multiply, quantization index, candidates, distortion, zero sums
S4      rate select for the position, from its scan position, component and rate-table copy
S5      add-compare-select, the only loop
S6      decision packing, best state and all-zero choice at DC, cost register
======  =====================================================================================

Positions move from S1 to S6 without stalls; S0 decides when a beat may enter S1. The front end holds the
first three beats of a block before its first position reaches the trellis, and back-to-back blocks need no
gap.

A beat leaves S0 only when its lane can take it without a stall further on:

* The first beat of a block (not of a no-block header) leaves only while the queued costs plus the accepted
  blocks whose cost is not queued yet number fewer than two.
* A beat leaves only if the bank word that its position will be written to has been read by the traceback, or
  holds no block that is still to be traced back.
* A CTU-start header waits in S0 as the section above says.

Survivor and index banks
~~~~~~~~~~~~~~~~~~~~~~~~

Each position's decisions take 16 bits, four bits for each destination state ``d`` at bits ``4d+3:4d``:
0 none, 1 A, 2 B, 3 C, 4 D, 5 E. Four positions share a 64-bit word, position ``n`` at bits
``16(n & 3)+15:16(n & 3)``. The index bank holds, in the same arrangement, ``q`` in bits 13:0 and the
coefficient's sign in bit 14 of each position's 16 bits. Bit 15 marks the block's boundaries, so that the
traceback needs no record of the blocks in the ring: in the word that holds DC, bit 15 of position 0 is the
all-zero flag and bits 15 of positions 1 and 2 are state ``b``; in the block's top word, bit 15 of position 3
marks the last word.

Each lane's two survivor banks form one ring of 512 words, with the top address bit choosing the bank, and its
two index banks another with the same addresses. A block takes ``ceil(N / 4)`` words right after the previous
block, modulo 512, and position ``n`` lies in word ``base + (n >> 2)``. The trellis writes the words from the
top of the block's region down, and the traceback reads them from the bottom up. A write waits only until the
traceback has read the word that it replaces.

Cost queue and latency
~~~~~~~~~~~~~~~~~~~~~~

The cost enters a two-entry queue in S6. With the queue free, ``cost_valid`` rises at most 12 cycles after
the edge at which the block's DC beat is taken.

Lane internals
~~~~~~~~~~~~~~

The lane's units meet at registered boundaries. A position's descriptor leaves the front end one stage before
its candidates, so that the rate select can pick the position's contexts while the distortions are computed.

========================  ==================  ===============================================================
signal                    registered at       meaning
========================  ==================  ===============================================================
``pd_valid``              end of S1           a position of a block (not of a no-block header) follows
``pd_first``, ``pd_dc``                       first position of the block (``N - 1``), and DC
``pd_n[9:0]``                                 scan position
``pd_x[4:0]``,                                block coordinates and anti-diagonal
``pd_y[4:0]``,
``pd_d[5:0]``
``pd_entry``, ``pd_end``                      entry and end position of a sub-block with ``sb > 0``
``pd_cs``                                     coded sub-block flag class ``cs``
``pd_log2w[1:0]``,                            header fields of the block (``log2 - 2``)
``pd_log2h[1:0]``,
``pd_comp[1:0]``
``pd_copy``                                   rate-table copy of the block
``cd_valid``              end of S3           the same position, two cycles later
``cd_ds0[33:0]``                              ``Ds(0)``
``cd_{c}_ok``,                                for each candidate ``c`` of ``q0e``, ``q0o``, ``q1e``, ``q1o``
``cd_{c}_lvl[13:0]``,                         (Q0 even, Q0 odd, Q1 even, Q1 odd): exists, level, ``Ds(t)``
``cd_{c}_ds[33:0]``
``cd_zsum[37:0]``                             ``zsum`` of the sub-block, valid with ``pd_end``'s position
``cd_q[13:0]``,                               quantization index and sign, for the index bank
``cd_sign``
========================  ==================  ===============================================================

The rate table returns the copy that ``rate_copy`` (the lane's ``pd_copy``, registered at the end of S1) names,
as ``lane_rates``: 208 entries of ``{bits1[8:0], bits0[8:0]}``, context ``x`` at bits ``18x+17:18x``. The rate
select registers the position's cost parts at the end of S4, beside the candidates' distortions. It chooses
between the start and skip options in S4 as well, from the state that the trellis saved at the sub-block
entry. The rates that depend on a predecessor's template class are passed on unregistered in S4, so that the
trellis can pick them for every option's class while it compares the costs of the position before, and
register the winner's with the path state. Costs between the two units are 43 bits wide, which holds every
cost (see `Path state`_).

==========================  ==================  ===============================================================
signal                      registered at       meaning
==========================  ==================  ===============================================================
``opt_valid``,              end of S4           the position's descriptor and index-bank content
``opt_first``,
``opt_dc``,
``opt_n[9:0]``,
``opt_entry``,
``opt_log2w[1:0]``,
``opt_log2h[1:0]``,
``opt_q[13:0]``,
``opt_sign``
``opt_base_zero[34:0]``                         ``Ds(0) + chg``
``opt_base_{c}[34:0]``                          ``Ds(t) + chg`` of candidate ``c``
``opt_ok[3:0]``,                                candidate ``c`` exists (bit ``c``), and its level clipped to 63
``opt_level[23:0]``                             (bits ``6c+5:6c``), ``c`` counting ``q0e``, ``q0o``, ``q1e``, ``q1o``
``opt_late_ok[3:0]``,                           for destination ``d``: the cheaper of options D and E, D among
``opt_late_start[3:0]``,                        equals, exists (bit ``d``), is D (bit ``d``), and its cost (bits
``opt_late_cost[171:0]``                        ``43d+42:43d``)
``opt_zero_cost[42:0]``                         ``Z`` after the position plus ``Rcbf0``
``opt_rate_cbf1[8:0]``                          ``Rcbf1``
``next_sig_rate[161:0]``    not registered, S4  ``{bits1, bits0}`` of the significance context of set ``s`` and
                                                class ``sc``, at bits ``18i+17:18i`` with ``i = 3s + sc``
``next_gt_rate[159:0]``     not registered, S4  ``Rgt(L, tc)`` without its Rice bits, for candidate ``c`` and class
                                                ``gc``, at bits ``10i+9:10i`` with ``i = 4c + gc``
``next_rice_rate[159:0]``   not registered, S4  ``32 * rice((L - 4) >> 1, k)`` for candidate ``c``, 0 where ``L < 4``,
                                                at bits ``10i+9:10i`` with ``i = 4c + k``
``saved_valid[3:0]``,       end of S5           from the trellis: ``saved_valid`` and ``saved_metric`` of state
``saved_metric[171:0]``                         ``d`` (bit ``d``, bits ``43d+42:43d``)
==========================  ==================  ===============================================================

The trellis registers the path state at the end of S5 and the position's decisions at the end of S6:

==========================  ==================  ===============================================================
signal                      registered at       meaning
==========================  ==================  ===============================================================
``dec_valid``               end of S6           one position's decisions
``dec_n[9:0]``                                  scan position
``dec_bits[15:0]``                              the four 4-bit option codes, state ``d`` at bits ``4d+3:4d``
``dec_q[13:0]``,                                index-bank content of the position
``dec_sign``
``dec_first``, ``dec_dc``                       first and last position of the block
``dec_log2w[1:0]``,                             block shape
``dec_log2h[1:0]``
``res_valid``               end of S6           with ``dec_dc``: the block's result
``res_state[1:0]``                              state ``b``
``res_zero``                                    the block is all zero
``res_cost[47:0]``                              the cost result word
==========================  ==================  ===============================================================

Each lane meets the shared units through these signals:

====================  ===========  ==========================================================================
signal                direction    meaning
====================  ===========  ==========================================================================
``ctu_req``           to seq       S0 holds the first beat of a header with ``ctu_start`` (a no-block header
                                   too), which could leave in this cycle but for the CTU start
``ctu_grant``         from seq     one-cycle pulse: the held header may leave S0 in this cycle
``lane_copy``         from seq     the copy that the lane reads; a block takes it as its first beat leaves S0
``copy_busy[1:0]``    to seq       a position reading copy 0 or 1 lies in S1 to S4
``rate_copy``         to table     ``pd_copy``
``lane_rates``        from table   the 208 ``{bits1, bits0}`` entries of the copy that ``rate_copy`` names
``block_done``        to seq       one-cycle pulse: a block's cost entered the cost queue
``lane_busy``         to seq       a beat or a block is anywhere in the lane
====================  ===========  ==========================================================================

``ctu_grant`` may be given in the same cycle that ``ctu_req`` rises. While ``ctu_grant`` is high, ``lane_copy``
already shows the copy that the granted block reads. An opening lane gets its grant when the fill is complete.

Clocks and resets
-----------------

=======  ======  ==========  ============================================
clock    mode    period      source
=======  ======  ==========  ============================================
clk      func    1.176 ns    port ``clk``, 850 MHz
pclk     func    10 ns       port ``pclk``, asynchronous to ``clk``
clk      shift   10 ns       port ``clk``, from the tester
pclk     shift   10 ns       port ``pclk``, in phase with ``clk``
=======  ======  ==========  ============================================

The APB registers run on ``pclk`` and everything else on ``clk``. A register access crosses to the core as a
four-phase request and acknowledge, each through a two-flop synchronizer. The address and write data are held
stable from before the request rises until the acknowledge returns, and the read data from before the
acknowledge rises until the request falls, so no multi-bit value crosses without a qualifying synchronized
signal. The ``pclk`` side also keeps a view of the core reset that asserts as soon as ``rst_n`` falls and
releases on the second ``pclk`` edge after it rises. Every crossing is bounded to one core period by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Each reset input asserts its domain's reset asynchronously and releases it through a two-flop reset
synchronizer. A third reset synchronizer, on ``pclk``, gives the view of the core reset above. The flops of
these three synchronizers are the only flops with an asynchronous reset. Every other flop has a
synchronous reset or none, so that it maps to a scan flop. The reset behaviour at the ports, and each reset's
minimum length, are given in the interface document's *Resets* section.

Test
----

Every flop is scanned. The flow swaps every flop for a scan flop (SDFH) after the floorplan, and stitches
eight chains by location after global placement, balanced to within one flop. A chain that passes between the
``clk`` and ``pclk`` domains gets a DLLx1 lockup latch, and no chain ends on a synchronizer's first stage. In
the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 10 ns in phase, and the reset
synchronizers' reset is held off by ``test_mode`` through a plain mux ahead of their reset pin. Clock gates are
ICGx1 cells in ``rdoq_clock_gate``, with their test enable tied to ``scan_en``.

Size and floorplan
------------------

Size
~~~~

The first synthesis (run ``synth-1`` in ``runs/``) counted about 119,000 cells flat at ``LANES`` = 2, of which
18,236 are flops, against about 50,000 in the requirements and 80,000 in the first plan. A lane comes to about
45,000 cells, far above the 12,600 under which a third lane would come nearer 50,000, so the design keeps two
lanes. The difference from the plan lies in the rate select (about 13,700 cells a lane against 4,000) and the
rate table (about 29,000 against 11,000). Both hold a registered rate for every candidate, context class and
copy, so their size follows the number of template classes and contexts that the rate model needs, and the
rate table also selects a whole copy for each lane. Keeping the path metrics in carry-save form, which the
loop needs to close at 1.176 ns, then raised the trellis further, and the synthesis of the placed netlist
(run ``place-h3r``) counted 143,845 cells. The planned size of the block is therefore about 145,000 cells.
Nothing is padded and no function is cut. The locked limits plan 100,000 cells, and sign-off's size check
allows 1.5 times that, so the block stays within it with little room.

Outline
~~~~~~~

At RTL freeze, ``flow/outline.tcl`` sized the outline from the synthesized netlist: the cell area with every
flop counted as its scan flop (19,072 um2 for the netlist of run ``place-h3r``), 2.4% for placement buffers,
taps and the scan stitching, as measured on the placement before it, and the ten macros (6,086 um2), at 53% of
the core. With a 1.35 um core margin and a width of 1.4 times the height, that gives a die of 263.466 x
188.190 um. The flow configuration gives that outline, and it stays fixed (see `RTL freeze`_). In run
``place-h3r`` the placement came to 52.95% utilization.

The keep-out for the SoC's process monitor is centered on the south edge, 12% of the die width (31.6 um) wide
and 10% of its height (18.8 um) deep. It carries routing blockages on M1 to M7 of exactly that size, and a
hard placement blockage and a row cut that reach the next site and the first row whose rail clears the routing
blockages by half a row.

Placement follows the data flow. Lane 0 takes the north half and lane 1 the south half, each running from its
coefficient pins on the west edge through the front end and trellis to its banks and output pins on the east.
Each lane's four ``fakeram_256x64`` stand in a row along its outer edge in the east half, flush with the core
edge, in orientation R0 with their pins facing west, and with a halo of at least 6 um for hold buffers and
taps. Lane 1's row fits east of the keep-out. The two ``fakeregfile_64x64`` stand at the north edge under the
bin and APB pins, and the rate table lies between the two lanes' trellises.

Routing and power
~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. On M7, 16 of every 64 tracks, counted from the die's west
edge, are reserved for the SoC in evenly spaced bands (25%), held by routing blockages in the flow and kept
free in the abstract. The grid has M1 and M2 rails, an M5 and M6 mesh at 5.4 um, M5 straps at 1.08 um over each
macro that join its M4 supply pins, a VDD and VSS pair of M7 straps in every second band period, and an M8 and
M9 mesh of 1.6 um straps at 5.4 um that carries the current. The block's supply pins are its M9 straps, and the
SoC feeds them from its bump array above the block. The bumps stand on a 43.2 um grid, eight M9 strap pitches
of 5.4 um, in both directions from the die's lower left corner, with VDD and VSS alternating along each row and
column. Each bump lands on the M9 straps of its rail beneath it through a 16 um redistribution pad, so the
static IR analysis feeds each rail at the centre line of every strap of that rail that crosses a pad of that
rail. The generator ``scripts/power_sources.py`` writes these feed points into the sign-off configuration. Vias
from M6 to M8 land on M7 outside the reserved bands.

Clock nets from the root to the leaf buffers and clock gates route on M5 and M6. The SRAMs' clock pins hang on
the register tree. Every cell with six or more signal pins gets one site of placement padding on each side.

Budgets
~~~~~~~

=====================  =====================================================================================
item                   budget
=====================  =====================================================================================
add-compare-select     about 1,000 ps at SS in LVT and SLVT cells with scan flops, 35 ps uncertainty and 5%
                       derate: the compare of carry-save metrics, the option select and the winner's rates
                       for the next position, which are picked one position ahead
skew, core domain      80 ps
SLVT                   28% of instances at most
power at TT            estimated at about 12 mW of logic and clock plus 27 mW of macros (3.0 mW for each
                       256x64 and 1.5 mW for each 64x64); the macro figures rest on typical-only views
static IR drop         2.5% per rail, at the block's M9 pins
throughput             995 coefficients per lane per 1,000 cycles or better over the workload, in which every
                       lane starts a CTU every 13,888 coefficients (the 8K60 CTU period of one of the two CTU
                       pipelines at 850 MHz), all lanes together, with every output ready. The testbench
                       measures it in its ``workload`` run.
=====================  =====================================================================================

RTL freeze
----------

The RTL was frozen at commit 860c0eb. The freeze fixed the outline of the *Outline* section, a die of 263.466 x
188.190 um with the core 1.35 um inside it. The flow configuration gives both boxes, in um from the lower left
to the upper right corner (``DIE_AREA`` = ``0 0 263.466 188.190``, ``CORE_AREA`` = ``1.35 1.35 262.116 186.840``),
and the floorplan check compares the die and core boxes of the database exactly with them. After the freeze, a
change to ``rtl/`` needs a reason from a report, a design review finding or a failing test, and its commit
states that reason.
