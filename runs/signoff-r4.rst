make signoff of the H.266 repair, stopped in the trunk route (signoff-r4)
=========================================================================

Commit da540f2 changes the context update and the chroma last-position contexts to those of ITU-T H.266 and
gives the frozen outline in the flow configuration. It was cloned into an empty folder beside the locked limits
and built with ``make signoff`` on 14 threads, on a machine with no swap, from 20:19:34 UTC. During placement
the clone was moved forward to commit ad78606, whose later commits change only the testbench, the vector
generator, the vectors, the documents and the records, none of them an input of a flow stage, so that the
sign-off step would run the new tests. The run was stopped at 01:12 UTC during the clock trunk route,
because at its pace it could not have finished in the time available. No routed database, ECO, sign-off, own
check on a routed database or view came from it.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 8.2 min     2.7 GB        144,954 cells (143,835 in signoff-r3); outline as fixed
   placement                               26.2 min    2.2 GB        53% utilization
   clock tree                              98.3 min    4.6 GB        setup -13.9 ps, hold -40.2 ps SS and -25.7 ps FF after its repair
   global route with the steps after it    74.7 min    6.4 GB        no overflow; setup 0.0 ps, hold +18.7/+10.0 ps SS/FF, no slew,
                                                                     capacitance or fanout violation
   clock trunk route                       stopped after 85 min
     escapes of the 5,163 trunk pins       51 min      19.3 GB       0 violations
     trunks on M5 and M6                   stopped     8.4 GB        2,313 violations after pass 0 (14.7 min of routing),
                                                                     stopped at 80% of pass 1, 32 min into the step

The floorplan took the fixed outline (``Outline fixed at die 0 0 263.466 188.190, core 1.35 1.35 262.116
186.840``), and ``check-floorplan --stage floorplan`` found 0 misses on its database. The global-route stage
ended with setup met at the slow corner (signoff-r3: -24.0 ps at one endpoint before the trunk route) and the
same hold figures as signoff-r3 (+17.0 and +10.0 ps there).

Pace
----

Every stage took longer than in signoff-r3. This run's machine has 15 cores of a Xeon at 2.0 GHz. signoff-r3
ran on another machine of the same kind, whose processor was not recorded:

.. code-block:: text

   stage                                   signoff-r3   signoff-r4   ratio
   synthesis and floorplan                 5.4 min      8.2 min      1.5
   placement                               13.5 min     26.2 min     1.9
   clock tree                              37.5 min     98.3 min     2.6
   global route with the steps after it    36.1 min     74.7 min     2.1
   escapes of the trunk pins               18.1 min     51 min       2.8

Other work shared the machine for part of it: testbench runs of up to 6 threads during synthesis and placement,
and a ``.ci/run`` (run ci-y) at low priority from 21:49 to 22:35, during the clock tree and the start of global
routing. The escapes ran with nothing beside them, at 1,373% CPU, and were still the slowest against signoff-r3.
The clock tree stage's hold repair alone took 4,418 s. It started from 14,108 endpoints below its 10 ps margin
(worst -69.2 ps, at the write data of a survivor bank), took 14,100 iterations of about 0.31 s each and grew the
area by 4.6%. Its worst endpoint, the scan input of ``u_lane[1].u_rate_select.opt_late_cost[46]``, stayed at
-41.2 ps from iteration 180 on, and the repair ended with ``RSZ-0064``. The global-route stage's repair then
brought hold to +18.7 ps at SS and +10.0 ps at FF. At the pace of the escapes, the rest of the trunk route, the
ECO, sign-off and the views would have needed about five more hours. The machine had no swap and at least 28.5
GB available throughout (a ``/proc/meminfo`` log every 30 s).

Netlist simulation
------------------

Sign-off's ``gatesim`` was run by itself (``--only gatesim``, ``-D results`` at this run's flow results, 4
cores, 293 s, own output folder) on the synthesized netlist, beside the trunk route. Every testbench run passed
on it from three random starts and from all ones, the new context-update tests of ``apb`` and the
``last_chroma`` cases of ``directed`` among them. The final-netlist item could not run, since there is no final
database, so the check as a whole fails:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 289 s
           error final/build: files.odb: there is no file .../base/6_final.odb

What was kept
-------------

The databases, logs and reports of synthesis to global routing were kept outside the checkout. The next
layout run can start from the trunk route on them, since the flow's inputs have not changed since da540f2.
