Halimede RDOQ release 1.0
=========================

Release 1.0 hands ``rdoq`` to chip integration as it stands at commit b502353: the frozen RTL (commit
860c0eb), the flow that builds the block from synthesis to the repaired GDS, the hand-off views, and the
*Halimede RDOQ integration notes*. Every figure below comes from run signoff-r1, one ``make signoff`` of
commit b502353 from a clean checkout on a machine with no swap (``runs/signoff-r1.rst``). Later commits add
records and documents, and the pending list written after that run.

The block is **not signed off**. The sign-off command gave SIGNOFF FAIL on the release database, and two of
the project's own checks missed.

What passes
-----------

Sign-off passed 25 checks on the release database, among them:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - setup
     - met in both modes at every corner, +7.4 ps at SS (850 MHz)
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - the testbench passes on RTL and on the final netlist; 996 coefficients per lane per 1,000 cycles,
       cost latency 11 cycles; 98.9% of lines and branches covered
   * - routing, drc, lvs
     - no router or DRC violation (the deck drew 103 of 513 windows), LVS passes
   * - clocks, electrical
     - clock pin slew at TT at most 51.9 ps, no data pin over 0.32 ns, every port buffered
   * - ir, power
     - static drop 1.90% of VDD and 1.78% of VSS against 2.5%, 79.95 mW (estimates, since the macros have
       typical views only)
   * - crossings, sdc, constrained, exceptions, structure, macros, grid, placement, size, goals
     - pass

Of the own checks, ``check-scan`` (8 chains flushed), ``check-xprop``, ``check-slvt`` (19.11%),
``place-check`` and ``check-floorplan`` pass.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - item
     - figure
     - cause
   * - hold at SS (``rdoq:slack``)
     - -6.8 ps on ``scan_in[4]`` to ``u_lane[0].u_front_end.beat[7]``, both modes; TT +1.5 ps, FF +1.2 ps
     - The port budget is taken from the register nearest the mean clock arrival. Sign-off resolves it on
       the routed tree, and the flow's ECO still uses the register chosen when the tree was built, so it did
       not see the miss.
   * - core skew (``check-skew``)
     - 104.0 ps at SS against 80 (75.4 ps TT, 59.9 ps FF)
     - With the clock stage's gate collapse off, the latest gated groups are about 94 ps later than the
       ungated registers. With it on, skew was 63.5 ps in run m2v, but on this placement it overloaded a
       clock gate (run n1).
   * - clock trunk layers (``check-rules``)
     - 1,060 trunk shapes on M1 to M4 beyond pin access, 33 trunk nets on M7
     - The detailed router leaves the M5 and M6 guides. Three attempts to route the trunks in a pass of
       their own (``runs/trunk-route.rst``) kept them off M7 but none met the pin access rule.
   * - routing and drc rows
     - no violation
     - The release commit listed both as pending, and sign-off fails a row with nothing under it. The
       rows have been removed since.

The reserved M7 bands and the padding pass the rules check (``runs/rules-signoff-r1.rst``).

Release verdict
---------------

``signoff run signoff/rdoq.toml --release`` ran on the release database (``base-eco`` of run signoff-r1)
from the repository with the pending list brought up to date after that run (rows ``rdoq:slack``,
``check-skew`` and ``check-rules``), on 12 cores in 1,714 s, with its own output folder and without
``--record``:

.. code-block:: text

   SIGNOFF FAIL rdoq (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults

Under the release bars a pending row does not excuse a failure, so ``slack`` fails on the hold miss of
``scan_in[4]`` (-6.8 ps at SS). With the stale rows gone, ``routing`` and ``drc`` pass, and ``record``
finds the run's figures equal to ``runs/signoff.csv``. Release 1.0 therefore does not pass its release bars.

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
     - ``runs/rules-signoff-r1.rst``
   * - integration notes
     - ``doc/integration.rst``
