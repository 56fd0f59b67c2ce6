Steps after global routing (grt-mend)
=====================================

Sign-off of route-s1 found two kinds of miss that the global-route stage's own repair had passed on
global-route parasitics:

- data slew: 33 pins up to 0.3524 ns against the 0.32 ns limit, nearly the same at every corner, most of them
  loads of one net (``net15940``, a BUFx6f with 50 loads);
- hold: -0.27 ps at the fast corner from the port ``scan_in[1]`` to the scan input of the first register of its
  chain, where the stage's estimate had given about 10 ps.

The runs below worked on a copy of grt-s1's global-route database (variant ``s2``) with ``make grt-post``, which
runs the steps after global routing on a written database. The global-route stage runs the same files as its
last hook (``flow/grt_post.tcl``), so a build from synthesis makes them too. Figures are OpenSTA's on
global-route parasitics at the slow (setup) and fast (hold) corners.

.. code-block:: text

   run            step                                  slow setup WNS   fast hold WNS   clock pins over 55 ps (worst)
   grt-s1         (as written by the stage)             -1.5 ps          +10.0 ps        75 (87.8 ps)
   grt-mend 9     slew, clock trial, scan port, GRT     -34.0 ps         -12.2 ps        65 (84.2 ps)
   grt-mend 10    slew, scan port, GRT                  -41.8 ps         +5.5 ps         107 (87.7 ps)
   grt-mend 11    repair (on grt-mend 10)               +0.5 ps          +9.7 ps         107 (87.7 ps)

- Data slew: ``repair_design -slew_margin 20`` found 52 nets and inserted 69 buffers in 42 of them, and resized
  13 cells.
- Scan port hold: the paths from the ``scan_in`` ports to their first scan inputs were timed at both corners
  with a margin of 20 ps; one input (``u_rate_table.g_copy[0].g_group[22].group_rates[16]``, the one of
  route-s1's miss) lacked 0.5 ps on placement parasitics and took one HB4xp67 delay cell.
- The design was then routed globally again (191 s, no overflow, 1,163,379 um) and setup and hold were
  repaired in the router's incremental mode: 66 hold buffers, 180 cells resized (177 of them to another
  threshold voltage), 107 s.

Trials that did not stay
------------------------

- Runs grt-mend 1 to 5 and 7 stopped with EST-0104 (inconsistent parasitics state): a cell resized by
  ``replace_cell`` or ``swapMaster`` leaves the parasitics stale, and the next timing query or ``insert_buffer``
  stops until they are estimated again.
- Run grt-mend 6 applied the stage's scan-input mend (every scan input below the margin takes delay cells) at
  20 ps on placement parasitics: 4,456 scan inputs took a delay cell in its first pass and 1,658 more in its
  second. It was stopped there, and the larger margin was kept for the ``scan_in`` ports' links alone.
- Run grt-mend 9 also sized up the clock drivers whose register clock pins were over 55 ps at the slow corner
  (four BUFx12 to BUFx16f) and gave the over-target pins of three BUFx16f drivers a BUFx4 at their centre.
  Against run 10 it left 65 pins over the target instead of 107, the worst at 84.2 ps, and took fast hold to
  -12.2 ps. It was taken out; its setup figure was first read as its own cost, but run 10 shows that the rest
  of the step gives -41.8 ps without it. The one clock pin over sign-off's limit in route-s1
  (``u_lane[1].u_traceback.index_slot[3][15]``, 61.1 ps at TT) hangs 86 um from the other 13 loads of its
  BUFx16f, where a buffer at their centre would not serve it. That pin stays open.
- Run grt-mend 8 was stopped at its start when the repair step was added.
