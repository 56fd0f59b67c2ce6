Sign-off of trial hr4's repaired database (signoff-hr4)
=======================================================

Run hr4 repeated the ECO stage of commit c1b5818 on a copy of signoff-r1's routed database, on 14 threads
(``runs/eco-skew.rst``, ``runs/eco-drc.rst``). The whole sign-off then ran on its repaired database, without
``--record``, on 12 cores in 1,739 s, with the pending list of that commit (``check-rules`` alone, an own
check):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-r1
     - signoff-hr4
   * - setup at SS (both modes)
     - +7.4 ps
     - +7.4 ps
   * - hold at SS / TT / FF
     - -6.8 / +1.5 / +1.2 ps
     - +6.0 / +5.8 / +2.5 ps
   * - clock skew (sign-off's figure) / own check-skew at SS
     - not recorded here / 104.0 ps
     - 64.2 ps / 67.8 ps
   * - clock pin slew at TT
     - 51.9 ps
     - 51.9 ps
   * - static IR drop VDD / VSS
     - 1.90% / 1.78%
     - 1.90% / 1.78%
   * - power
     - 79.95 mW
     - 79.96 mW
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The own checks on this database: ``check-skew`` and ``check-slvt`` pass, and ``check-rules`` misses on the
clock trunks as in signoff-r1 (1,060 shapes on M1 to M4 beyond pin access, 33 nets on M7), since the ECO
changes no trunk wire. ``check-scan`` (277 s) and ``check-xprop`` pass on it, and ``make views check-views``
built the six views from it in 976 s, with the abstract check and the timing model check at SS, TT and FF
passing (96 figures each within the tolerance).

This is not a sign-off of the block. The stages up to the routed database are signoff-r1's, and only a
``make signoff`` from a clean checkout builds them and the ECO under one commit. Because every stage
repeats exactly at 14 threads, that run is expected to give this database, but it has not run.
