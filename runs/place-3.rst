Third placement: ABC area script
================================

This run took commit 26e3071 through ``make place`` with the netlist of the ABC area script, the test controls
held through placement and no setup repair (the repair stalls on ``pready``, see the second placement). It is
the latest placed database of the RTL.

Figures
-------

=========================  =====================  =====================
item                       place-1 (speed, 98bf)  place-3 (area, 26e3)
=========================  =====================  =====================
cells (no taps)            132,169                132,443
cell area (um2)            18,000                 17,753
SLVT share                 8.4%                   8.6%
utilization                52.13%                 51.60%
WNS, core clock (ps)       -404.6                 -237.2
WNS, all groups (ps)       -404.6                 -4,008.7 (``pready``)
TNS (ps)                   -367,265               -154,738
global placement time      800 s                  481 s
=========================  =====================  =====================

``place-check`` passed:

.. code-block:: text

   place-check: check_setup clean
   place-check: check_placement clean
   place-check: 10 macros checked
   place-check: check_power_grid VDD clean
   place-check: check_power_grid VSS clean
   worst slack max -4008.74
   tns max -154737.58
   place-check: PASS

The floorplan check found one miss, the utilization:

.. code-block:: text

     MISS  cells, taps and macros over the core 51.60% (53 +- 1)
     ok    3598 padded cells keep a free site on each side (0 do not)
     ok    chains balanced within one flop (2257 to 2258)
     ok    18062 of 18062 flops on a chain
   1 misses

The outline had allowed 11% of growth from the synthesized cells to the placed ones. Without the setup repair
the growth was 7.3% (17,940 um2 of cells and taps placed, against 16,721 um2 synthesized), so the outline
estimate is now 0.073 (``RDOQ_PLACE_GROWTH``).

Worst paths
-----------

Worst endpoint of each unit, placed, slow corner, placement parasitics:

==============================================================================  ==========
endpoint                                                                        slack (ps)
==============================================================================  ==========
``u_lane[0].u_rate_select.s3_gt_even_two[28]``, from ``u_front_end.pd_d[4]``    -237.2
``u_lane[1].u_trellis.g_state[0].u_state.path_rate_even[9]``                    -208.6
``u_lane[0].u_traceback.lvl_data[11]``, through a bank read                     -34.1
``u_context_store.write_state[23]``                                             +10.7
``u_rate_table.g_copy[1].g_group[14].group_rates[86]``                          +265.3
==============================================================================  ==========

The first is the rate select's greater-than class sum from the front end's position, 1,350 ps of logic
against 1,112 ps. The second is the state loop, now 208 ps short rather than 405 ps. Both are logic depth: the
nets on them are short.

The constraint path ``presetn`` to ``pready`` stays at -4,009 ps whatever the layout (see the second
placement), and it remains the worst slack that the global placer scales its timing weights by.

Checks seen failing
-------------------

``place-check`` was run once more on this database with a copy of the constraints (outside the repository)
in which the output delays of the level and cost streams were replaced by ``set_false_path -to [get_ports
lvl_status_missing]``:

.. code-block:: text

   [WARNING STA-0366] port 'lvl_status_missing' not found.
   Warning: There are 120 unconstrained endpoints.
   place-check: check_setup reports unclocked registers, unconstrained endpoints or loops
   place-check: FAIL (1 problems)

``make place-check`` exited with status 2.

Rerun at the new outline
------------------------

The floorplan and placement were run again from the same netlist with the growth estimate at 0.073. The die
became 255.150 x 182.250 um, and every floorplan and scan target held:

.. code-block:: text

     ok    die 255.150 x 182.250 um, aspect 1.400 (1.4)
     ok    cells, taps and macros over the core 52.91% (53 +- 1)
   0 misses
   worst slack max -4013.52
   tns max -169241.45
   place-check: PASS

The core clock's worst path was then the state loop, ``u_lane[1].u_trellis.g_state[1].u_state.path_metric[3]``,
at -235.9 ps, with 131,946 cells (17,710 um2, SLVT 8.6%). Floorplan and placement took 20 minutes.
