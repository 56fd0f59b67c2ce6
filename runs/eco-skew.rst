Clock skew by threshold-voltage swaps in the ECO (runs hr2 and hr3)
===================================================================

The own skew check measured 104.0 ps of core skew at SS on run signoff-r1 (75.4 ps at TT, 59.9 ps at FF),
against 80 ps at every corner. A dump of every register clock arrival on that database (SS, routed
parasitics, no derates) showed that the spread comes from a few small groups at both ends, not from the
bulk of the tree:

.. code-block:: text

   arrival (ps)   410  420  430   440   450   460   470   480   490  500  510  520
   registers        1   22  192  1076  1380  3264  6122  4825  1547  223   54   30

   earliest groups   _260686_ 28 registers at 419.2 to 430.3 ps, _260690_ 112 registers at 429.8 to 436.9 ps
   latest groups     _260715_ 30 registers at 520.0 to 523.2 ps, _260716_ and _260714_ 16 each at 515 to 518 ps,
                     and the shadow entries of the context store at 503 to 515 ps
   ungated           4,872 registers at 460.3 to 503.1 ps, mean 472.5 ps

The branches behind these gates were balanced at the clock tree stage on placement estimates, and routing
moved them apart. The earlier attempts at the tree stage (gate collapse in run n1, the gate advancing and the
slew sizing of the tree) moved the gated group means but did not reach 80 ps after routing.

Fix
---

The ECO now balances the routed tree before its timing repair, by swapping tree cells to another threshold
voltage flavour. The flavours share footprint and pins, so no wire changes and the router does not run for
them. Each round takes the earliest and the latest register. On the earliest one's branch it swaps the cell
nearest the root whose registers all arrive before the mean to the next slower flavour (SL to L, L to R), and
on the latest one's branch the cell nearest the root whose registers all arrive after the mean to the next
faster flavour. So no register moves away from the mean. A swap that takes the cell's output slew past the
worst clock pin slew of the tree is taken back. The rounds stop when the spread at the slow corner, measured
without derates as the skew check does, is within ``RDOQ_ECO_SKEW_TARGET`` (70 ps), 10 ps under the limit
for the ECO's own parasitics and the typical corner. The clock is defined alone for these rounds, and the
constraints are read afterwards, so that the port budgets refer to the balanced tree.

Trial
-----

Run hr2 repeated the ECO stage with the swaps on a copy of signoff-r1's routed database (6 threads). Ten
swaps reached the target in five rounds:

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 361.6 to 465.7 ps, skew 104.0 ps, mean 416.0 ps
   [INFO FLW-0974] delaybuf_57_clk: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, registers 361.6 to 413.5 ps
   [INFO FLW-0974] delaybuf_28_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, registers 457.7 to 465.7 ps
   [INFO FLW-0973] Clock round 2: arrivals 372.9 to 457.5 ps, skew 84.6 ps, mean 417.0 ps
   [INFO FLW-0974] clkbuf_leaf_73_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, registers 372.9 to 406.3 ps
   [INFO FLW-0974] delaybuf_33_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, registers 421.7 to 457.5 ps
   [INFO FLW-0973] Clock round 3: arrivals 377.9 to 457.0 ps, skew 79.1 ps, mean 417.3 ps
   [INFO FLW-0974] wire23151: BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L, registers 377.9 to 407.8 ps
   [INFO FLW-0974] delaybuf_3_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, registers 455.2 to 457.0 ps
   [INFO FLW-0973] Clock round 4: arrivals 382.6 to 456.5 ps, skew 73.9 ps, mean 417.6 ps
   [INFO FLW-0974] clkbuf_leaf_71_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, registers 382.6 to 402.4 ps
   [INFO FLW-0974] _260715_: ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, registers 453.3 to 456.5 ps
   [INFO FLW-0973] Clock round 5: arrivals 383.4 to 453.5 ps, skew 70.1 ps, mean 417.7 ps
   [INFO FLW-0974] clkbuf_leaf_72_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, registers 383.4 to 415.1 ps
   [INFO FLW-0974] delaybuf_34_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, registers 417.8 to 453.5 ps
   [INFO FLW-0973] Clock round 6: arrivals 385.0 to 452.7 ps, skew 67.7 ps, mean 417.8 ps
   [INFO FLW-0975] Clock balancing: 10 cells swapped

The arrivals here start at the clock port with an ideal edge, while the skew check drives the port with the
constraints' driving cell, so the absolute figures differ by about 58 ps and the spread agrees (104.0 ps in
both). The stage of run hr2 then stopped before writing its database, because the swap step had reused the
name of the stage's output folder for a pin name. Run hr3 repeated it with that fixed, and run hr4 with
the route mend of ``runs/eco-drc.rst`` as committed, on 14 threads. Its swaps are the ten above. The own
skew check and sign-off's ``clocks``, ``slack`` and ``electrical`` then ran on hr4's repaired database:

.. code-block:: text

   ok    SS: core skew 67.8 ps, registers alone 67.8 ps (at most 80 ps)
   ok    TT: core skew 51.3 ps, registers alone 51.3 ps (at most 80 ps)
   ok    FF: core skew 46.4 ps, registers alone 46.4 ps (at most 80 ps)
   ok    SLVT 31734 of 166064 instances, 19.11% (at most 28%)

   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-r1
     - hr4
   * - core skew at SS / TT / FF
     - 104.0 / 75.4 / 59.9 ps
     - 67.8 / 51.3 / 46.4 ps
   * - earliest and latest register at SS
     - 419.2 and 523.2 ps
     - 442.5 and 510.3 ps
   * - clock pin slew at TT (sign-off ``clocks``)
     - 51.9 ps
     - 51.9 ps
   * - port register spread at SS (sign-off ``clocks``)
     - not recorded here
     - 25.5 ps, at most 58.8
   * - setup at SS / hold at SS and FF (sign-off ``slack``)
     - +7.4 / -6.8 and +1.2 ps
     - +7.4 / +6.0 and +2.5 ps
   * - SLVT share
     - 19.11%
     - 19.11%

The swaps moved the branches that routing had left behind or ahead, so the tree stage's balancing is
unchanged and the skew at that stage is still measured as before. The swapped leaf buffers to RVT did not
raise the worst clock pin slew, which the step guards. What was not run on hr4: a whole ``make signoff``
from a clean checkout with this stage, which rebuilds every stage before it as well.
