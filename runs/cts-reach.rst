Clock reach trials (cts-reach)
==============================

Sign-off of eco-s2 left five register clock pins over the 60 ps clock slew limit at TT, up to 61.9 ps. On
eco-s2's database (``6_final.odb`` with its SPEF, slow corner), the worst pins, up to 67.3 ps, sat on leaf
nets whose registers lay far from the leaf buffer: ``u_rate_table.g_copy[0].g_group[2].group_rates[43]`` stood
67 um from its BUFx12, and ``u_lane[1].u_traceback.index_slot[3][15]`` 96 um from its BUFx16f, while the
other registers of that leaf lay within 10 um of it. Distances from each register to its driver, measured
on the databases:

.. code-block:: text

   database                         registers over 30 / 40 / 50 / 60 um from their driver   farthest
   cts-s1, tree (4_1_cts_tree.odb)  408 / 157 / 39 / 15                                     96.7 um
   eco-s2, final (6_final.odb)      408 / 158 / 39 / 15                                     96.4 um

The distances come from the tree builder and stay through routing, so the mend belongs in the clock tree
stage. ``flow/clock_reach.tcl`` holds it; ``RDOQ_CLOCK_SINK_REACH`` (um) turns it on, and at 0, the default,
the stage builds the tree as before:

- a register farther than the reach from its driver moves to the nearest leaf buffer of its branch (same
  clock gate or clock port, same inverter parity) if that one stands within the reach;
- the registers that no such leaf is near get a buffer of their own (``RDOQ_CLOCK_REACH_BUFFER``, BUFx4) at
  the centre of those of one leaf that lie within the reach of one another, driven from the leaf buffer's
  input, so the long wire lies one level up and the new buffer stands level with the leaf buffer;
- in the stage's slew sizing, a leaf buffer over the slew target that is already at the largest size
  (BUFx16f) is split: the half of its registers farthest from it go to a new buffer at their centre, driven
  from the same input.

Each trial copied place-s1's database (variant ``k1`` to ``k3``) and ran the clock tree stage on 2 threads
with ``RDOQ_CTS_TREE_ONLY=1``, which stops after the tree and its sizing, before timing repair (about 12 min):
``make step FLOW_VARIANT=k3 STEP=do-4_1_cts RDOQ_CTS_TREE_ONLY=1 RDOQ_CLOCK_SINK_REACH=40 NUM_CORES=2``. The
tree of cts-s1 is the baseline. Slew is OpenSTA's at the slow corner on placement estimates (the stage's own
measure against its 55 ps target); skew is ``scripts/clock_skew.py`` on the tree database, estimated from
placement; setup and hold are the stage's report before repair.

.. code-block:: text

   run          mend                               over 40 um   drivers over 55 ps   pins over 55 ps   skew SS / TT / FF      setup SS   hold FF
                                                                after sizing         (worst)
   cts-s1       none (baseline)                    157          8 (largest size)     72 (85.6 ps)      74.7 / 54.7 / 45.4 ps  -79.5 ps   -61.7 ps
   cts-reach1   move to a nearer leaf              102          9                    not measured      74.7 / 54.7 / 45.4 ps  -79.5 ps   -61.7 ps
   cts-reach2   move, then own buffers             0            2 (largest size)     21 (64.3 ps)      74.7 / 54.7 / 44.2 ps  -79.5 ps   -49.7 ps
   cts-reach3   move, own buffers, split leaves    0            0                    0                 74.7 / 54.7 / 44.2 ps  -79.5 ps   -49.7 ps

- cts-reach1 moved 55 of the 157 registers; for the other 102, no leaf of their branch stood within 40 um
  (mostly the rate table's group registers and the traceback's slot registers, whose branches have few
  leaves).
- cts-reach2 put those 102 on 21 new buffers. The 21 pins still over 55 ps were all on two BUFx16f leaves of
  lane 0's traceback (``survivor_buffer[1]`` and ``[2]``, 18 and 14 registers about 40 um across).
- cts-reach3 split those two leaves (9 and 7 registers to new buffers); the third sizing round found no
  driver over the target.
- Skew at the tree stage did not change at SS and TT (the earliest and latest registers, lane 0's front end
  and the context store's shadow entries, are not among those moved), and fell 1.2 ps at FF; fast-corner
  hold before repair improved from -61.7 to -49.7 ps.

Not judged yet: these trials stop before timing repair, global and detailed routing, so neither the
routed clock slew at TT that sign-off measures nor the skew after repair is known. The mend stays off by
default until a full run shows it; the run recorded in ``runs/signoff.csv`` was built without it.

After the clock buffers were made by one procedure (``clock_buffer_add``, commit 3ba9105), the tree stage was
run again in the same way with the mend off (variant ``k4``) and on (``k5``): their tree databases had the same
MD5 sums as cts-s1's and cts-reach3's (``b783c6f4…`` and ``3f28697d…``).

Run cts-reach6 (variant ``k6``, commit 3ba9105) took the whole clock tree stage with the mend on
(``make step FLOW_VARIANT=k6 STEP=do-4_1_cts RDOQ_CLOCK_SINK_REACH=40 NUM_CORES=4``, 61 min), timing repair
included, beside cts-s1:

.. code-block:: text

   run           over 40 um   hold buffers   slow setup WNS / TNS   slow hold WNS   fast hold WNS / TNS
   cts-s1        158          46             -0.5 / -0.5 ps         -20.3 ps        -27.1 / -1006.0 ps
   cts-reach6    0            43             -9.2 / -20.7 ps        -20.1 ps        -27.1 / -942.0 ps

The worst setup path of cts-reach6 runs through lane 0's trellis (``g_state[3].path_sum[39]`` to
``g_state[1].path_rate_odd[0]``); neither register is one that the mend moved, and the repair after global
routing closes misses of this size (grt-mend11 went from -41.8 to +0.5 ps). The fast hold miss of both runs
is the scan port link that the steps after global routing mend.

Run grt-reach6 took cts-reach6's database through the global-route stage with its steps after global routing
(``make step FLOW_VARIANT=k6 STEP=do-5_1_grt NUM_CORES=4``, 58 min beside another run), to read the clock pin
slew on global-route parasitics at the slow corner, the stage's own measure (FLW-0971):

.. code-block:: text

   run                            clock pins over 55 ps (worst)   slow setup WNS   hold WNS slow / fast
   grt-s1, before the mend        75 (87.8 ps)                    -1.5 ps          +10.9 / +10.0 ps
   signoff-c1, after the repair   94 (87.7 ps)                    +0.5 ps          +10.0 / +10.0 ps
   grt-reach6, before the mend    5 (57.9 ps)                     -8.6 ps          +10.2 / +10.0 ps
   grt-reach6, after the repair   4 (56.6 ps)                     +0.7 ps          +10.6 / +10.0 ps

With the mend, the worst clock pin on global-route parasitics came down by 31 ps, and the repair after global
routing closed setup as before. Detailed routing and sign-off of this database have not been run, so the
routed slew at TT, the skew and the clock trunk layers with the mend are not known yet.
