make signoff from a clean checkout (signoff-c1)
===============================================

Commit 83cba6d was cloned into an empty folder with no build folder and built with one command,
``make signoff``, from synthesis to the repaired GDS, followed by the sign-off command and the own checks.
Every flow stage ran on 14 threads (``SIGNOFF_FLOW_CORES``). The machine had 48 GB of memory and a 16 GB swap
file. Two trials (cts-reach, on 2 to 4 threads) ran beside it during placement, the clock tree stage and the
final steps, none during detailed routing.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 5.4 min     2.7 GB        143,835 cells
   placement                               16 min      2.1 GB        3_place.odb bit for bit place-s1's (MD5 9e4a5ee6…)
   clock tree                              55.5 min    4.6 GB        4_cts.odb bit for bit cts-s1's (MD5 ab418b63…)
   global route with the steps after it    39.2 min    6.5 GB        see below
   detailed route                          97.9 min    47.7 GB       violations 31378/3606/2269/53/3/3/0 after passes 0 to 6
   fill, final report                      10.6 min    7.1 GB        slow setup +13.9 ps, fast hold +0.5 ps (OpenSTA, routed SPEF)
   ECO (vt mode), report, GDS              15 min      7.2 GB        one BUFx3 L to R for hold (+0.5 to +3.5 ps); no wire changed
   own checks, beside sign-off             10 min                    see below
   sign-off                                41.9 min                  SIGNOFF OPEN, 26 passed, clocks open

The command started at 03:19 and ended at 08:02 UTC (4 h 43 min). Global route: the stage's result before
its last hook equalled grt-s1's (slow setup -1.5 ps, 75 clock pins over 55 ps); the mend repaired 52 slew
nets (69 buffers) and left slow setup at -10.9 ps; the repair then reached +0.5 ps setup and +10.0 ps hold at
both corners (57 hold buffers, 214 cells resized). After the mend 94 clock pins stood over 55 ps at the slow
corner on global-route parasitics (worst 87.7 ps). The kernel swapped out about 350 MB (89,360 pages) during
detailed routing.

Sign-off
--------

The sign-off command inside ``make signoff`` ran in the clean checkout's folder, where the locked limits are
not present, so its ``lock`` check was not applicable (N/A). It was run again on the same database, unchanged,
from a checkout of the same commit in a folder where the lock is present:
``signoff run signoff/rdoq.toml -D results=<clean checkout>/build/flow/results/asap7/rdoq/base-eco --record -j 14``.
``runs/signoff.csv`` is that repeat's record (41 min on 14 threads). Its verdict:

.. code-block:: text

   SIGNOFF OPEN rdoq (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

with ``lock`` passing and every other item as in the first run. The first run's verdict:

.. code-block:: text

   SIGNOFF OPEN rdoq (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Figures of the first run (the repeat's are in ``runs/signoff.csv``):

- slack: worst setup +13.9 ps (func, SS: ``u_lane[1].u_front_end.pd_copy`` to
  ``u_lane[1].u_rate_select.s3_sig_rate[76]``); worst hold +1.8 ps at SS and +3.5 ps at FF;
- clocks: 5 of 18,847 register clock pins over the 60 ps slew limit at TT, worst 64.82 ps at
  ``u_rate_table.g_copy[0].g_group[2].group_rates[43]`` (eco-s2: 61.9 ps); the other clock items pass;
- electrical: no pin over a limit; worst data slew 0.3147 ns against 0.32;
- ir: 1.89% and 1.71% of drop against 2.5%; power 80.0 mW;
- routing, drc, lvs, gatesim, equiv, coverage (98.9% lines, 98.9% branches), mutants: pass.

Own checks (``make own-checks`` on ``base-eco/6_final.odb``)
------------------------------------------------------------

.. code-block:: text

   check-scan    pass   8 chains flushed, 18,846 shifts in all
   check-xprop   pass   446 samples, no unknown control output after reset
   check-skew    MISS   89.7 ps at SS against 80 (63.8 TT, 50.4 FF); earliest lane 0's traceback index_buffer,
                        latest the context store's shadow entries
   check-slvt    pass   18.91% of instances
   check-rules   MISS   973 of 45,897 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 40 trunk nets with
                        wires on M7; M7 bands and padding pass (runs/rules-signoff-c1.rst)

Reading
-------

The build repeats the stage-by-stage runs through the clock tree bit for bit. From global routing on it took
a different path from route-s2, whose steps after global routing ran apart from the stage, and came out
better on setup (+13.9 against -8.2 ps before the ECO), so the ECO made only one hold swap. The clock pin slew
miss has the same worst register as in eco-s2, at 64.8 ps: it stands 67 um from its leaf buffer (runs
cts-reach), a cause that the ECO stage cannot reach without moving wires.
