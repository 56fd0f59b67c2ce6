Halimede RDOQ release 1.0
=========================

Release 1.0 hands ``rdoq`` to chip integration: the frozen RTL (commit 860c0eb), the flow that builds the
block from synthesis to the repaired GDS, the hand-off views, and the *Halimede RDOQ integration notes*. Every
figure below comes from run signoff-r2, one ``make signoff`` of commit bf74f4e from a clean checkout on a
machine with no swap (``runs/signoff-r2.rst``). The release commit adds that run's records, this document, the
layout picture and the pending row's wording to bf74f4e; no file that the build reads is otherwise changed, and
every stage repeats exactly at the pinned 14 threads.

The sign-off command gave **SIGNOFF PASS** for ``rdoq`` on the release database, under its normal bars and
under the release bars. One of the project's own checks, ``check-rules``, misses on the clock trunk layers and
stands in the pending list as a row of the project's own, which the sign-off command does not judge. The block
is therefore **not signed off**: the command passes, and the project's own rules check does not.

What passes
-----------

Sign-off passed 28 checks on the release database (frozen, antenna, rebuilt, levels, faults and record not
applicable), among them:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - setup
     - met in both modes at every corner, +7.4 ps at SS (850 MHz), +233.0 ps at TT, +321.3 ps at FF
   * - hold
     - met in both modes at every corner, +6.0 ps at SS, +5.8 ps at TT, +2.5 ps at FF
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - the testbench passes on RTL and on the final netlist; 996 coefficients per lane per 1,000 cycles,
       cost latency 11 cycles; 98.9% of lines and branches covered
   * - routing, drc, lvs
     - no router violation, no DRC marker in the 103 of 513 windows that the deck drew, LVS passes
   * - clocks, electrical
     - clock pin slew at TT at most 51.9 ps, port skew of ``clk`` 25.5 ps at SS (at most 58.8), no data pin
       over 0.32 ns, every port buffered
   * - ir, power
     - static drop 1.90% of VDD and 1.78% of VSS against 2.5%, 79.96 mW at TT (estimates, since the macros
       have typical views only)
   * - crossings, sdc, constrained, exceptions, structure, macros, grid, placement, corners, parasitics, size,
       goals, lock, design
     - pass

Of the own checks, ``place-check``, ``check-floorplan``, ``check-scan`` (8 chains of 2,355 to 2,356 flops
flushed), ``check-xprop``, ``check-skew`` (67.8 ps at SS, 51.3 ps at TT, 46.4 ps at FF against 80) and
``check-slvt`` (19.11%) pass, and the view checks pass (see the integration notes).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - item
     - figure
     - cause
   * - clock trunk layers (``check-rules``)
     - 1,060 of 46,269 trunk shapes on M1 to M4 beyond 1 um of a pin, 33 trunk nets with wires on M7
     - The detailed router leaves the M5 and M6 guides and drops a trunk net into nearby openings on M2 to M4.
       Three attempts to route the trunks in a pass of their own (``runs/trunk-route.rst``) kept them off M7
       but none met the pin access rule or converged; drawing the trunk wires from the global-route guides
       has not been tried.

The reserved M7 bands and the padding pass the rules check (``runs/rules-signoff-r2.rst``). Weaknesses that
do not fail a check: hold at FF has 2.5 ps of margin on a path into an index bank whose view is typical-only;
the port budgets' reference register differs between the ECO stage, sign-off and the views' stand-alone SDC;
and sign-off counts the macros' share of the IR drop about twice.

Release verdict
---------------

``signoff run signoff/rdoq.toml --release`` ran on the release database (``base-eco`` of run signoff-r2)
from the same checkout, after the run's ``--record`` had written ``runs/signoff.csv``, on 12 cores in 1,894 s,
with its own output folder and without ``--record``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass: every sign-off check passed, and ``record`` found the run's figures equal to
``runs/signoff.csv`` within its tolerances. The only pending row, ``check-rules``, keys an own check and not a
sign-off check, so the release bars do not see it; it stays open above.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbench, reference model
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - flow
     - ``flow/``, run by ``make signoff``
   * - hand-off views
     - built by ``make views`` into ``build/views/`` and not kept in the repository: merged GDS, abstract
       LEF, netlists with and without supply pins, SPEF at each extraction corner, stand-alone SDC for
       ``func`` and ``shift``, and Liberty models at SS, TT and FF
   * - rules report
     - ``runs/rules-signoff-r2.rst``
   * - integration notes
     - ``doc/integration.rst``
