make signoff with the clock reach mend (signoff-c2)
==================================================

Commit 4bff429, which turns the clock reach mend on (``RDOQ_CLOCK_SINK_REACH=40``) and changes nothing else
in what ``make signoff`` builds from signoff-c1's commit, was cloned into an empty folder beside the locked
limits and built with one command, ``make signoff``, from synthesis to the repaired GDS, then the sign-off
command and the own checks. Every flow stage ran on 14 threads. Trials ran beside it on 2 to 6 threads:
cts-collapse1 and 2, the whole clock stage and global route of variant ``m2``, and the trunk routing trials
of ``runs/trunk-guides.rst``; they slowed the clock tree, global route and detailed route stages.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 6 min       2.7 GB        143,835 cells
   placement                               19 min      2.1 GB        3_place.odb bit for bit place-s1's (MD5 9e4a5ee6…)
   clock tree                              63.6 min    4.6 GB        4_cts.odb bit for bit cts-reach6's (MD5 35d7a757…)
   global route with the steps after it    58.4 min    6.5 GB        slow setup +0.7 ps, hold +10.6/+10.0 ps
   detailed route                          118.9 min   46.4 GB       violations 30573/3541/2305/35/2/2/0 after passes 0 to 6
   fill, final report                      about 10 min              slow setup -7.1 ps, hold -4.7 ps SS, -3.9 ps FF (OpenSTA, routed SPEF)
   ECO (vt mode), report, GDS              about 15 min              33 cells to SLVT, 3 buffers L to R; setup +9.1 ps, hold -4.7 ps SS, -0.03 ps FF
   own checks, beside sign-off             about 10 min              see below
   sign-off                                40 min                    SIGNOFF FAIL (see below)

The command started at 09:15 UTC; detailed routing ended at 13:43. Global route: before its steps the worst
register clock pin was 57.9 ps at the slow corner (5 pins over 55 ps; signoff-c1 75 pins), and after them
56.6 ps (4 pins), as in grt-reach6. Swap in use reached about 3 GB while the trials ran beside detailed
routing.

Sign-off
--------

The lock was present (``lock`` passes). The run read the pending list of its commit, which held the rows of
signoff-c1 (``rdoq:clocks``, ``check-skew``, ``check-rules``). Verdict:

.. code-block:: text

   SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

- clocks: every clock item passes, among them the clock pin slew at TT: worst 47.2 ps
  (``u_lane[0].u_traceback.survivor_buffer[0][45]``), none of 18,847 pins over 60 (signoff-c1: 5 pins up to
  64.8 ps). The one failing item is the pending row ``rdoq:clocks``, which no longer had anything under it.
  The clock reach mend cured the clock pin slew on the routed design.
- slack: setup is met; hold misses by 12.7 ps at SS and 3.7 ps at TT on ``scan_in[5]`` to the first scan
  input of its chain (``u_lane[0].u_rate_select.s4_gt_even_two[10]``), which the port drives with no buffer,
  and by 3.7 ps at FF on ``coef_data[33]`` to ``u_lane[1].u_front_end.skid_tail[1]`` (3 endpoints, 7.5 ps in
  all), in both modes.
- electrical: 136 data pins over the 0.32 ns slew limit at SS (145 at FF), worst 0.4353 ns at
  ``_253073_/A2``; the worst ones are loads of ``net16083``, one BUFx10 driving 113 pins. The item
  ``port_buffers`` fails on ``scan_in[5]``.
- ir: 1.89% (VDD) and 1.71% (VSS) of drop against 2.5%; power 79.97 mW.
- lock, size, placement, structure, design, bench, crossings, coverage, equiv, mutants, grid, gatesim,
  macros, lvs, parasitics, power, corners, drc, rtl, ir, constrained, exceptions, sdc, routing: pass.

The command ended at 14:51 UTC (5 h 36 min).

Reading
-------

- The clock tree, placement and global-route figures repeat cts-reach6 and grt-reach6, so the stage-by-stage
  trials predicted this build.
- The hold miss on ``scan_in[5]``: the scan_in ports are stitched to their chains after the placer has
  buffered the ports, so a scan_in port gets a buffer only where a later repair puts one. In signoff-c1 all
  eight had one (``scan_in[5]`` a BUFx2 from hold repair); here ``scan_in[5]`` had none, and the port drives
  14.6 fF over a long wire (90 ps of slew). The steps after global routing give the scan ports' first links
  20 ps of hold, but they judge it on placement estimates, which passed this path (no delay cell added);
  routed, it misses by 12.7 ps at SS. The ECO stage's threshold-voltage mode has no cell on that path.
- The slew miss: ``net16083`` was already over the limit on global-route parasitics in the written
  ``5_1_grt.odb`` (55 pins over, 0.41 ns on its loads), after the stage's last timing repair, which resized
  203 cells and removed one buffer. The steps after global routing repair slew before that timing repair and
  do not look again after it.
- Final setup before the ECO was -7.1 ps (signoff-c1: +13.9 ps); the ECO's SLVT swaps took it to +9.1 ps.

Own checks (``make own-checks`` on ``base-eco/6_final.odb``)
------------------------------------------------------------

.. code-block:: text

   check-scan    pass   8 chains flushed
   check-xprop   pass   no unknown control output after reset
   check-skew    MISS   87.8 ps at SS against 80 (63.2 TT, 51.5 FF); earliest u_lane[1].u_traceback.index_slot[3][15],
                        latest the context store's shadow entries
   check-slvt    pass   18.93% of instances
   check-rules   MISS   1,018 of 46,140 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 33 trunk nets with
                        wires on M7; M7 bands and padding pass (runs/rules-signoff-c2.rst)
