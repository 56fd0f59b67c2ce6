First placement
===============

This run took commit 98bf539 through ``make place``: synthesis, the scripted floorplan and grid, the scan swap,
global placement with the chains stitched after it, repair of slew and capacitance, and detailed placement. It
was the first placement of the RTL, and it sized the outline.

Outline
-------

``flow/outline.tcl`` counted 16,770 um2 of cells with every flop as its scan flop, added 11% for placement and
6,086 um2 of macros, and sized the die for 53% over the core:

.. code-block:: text

   Outline: cells_um2 16769.8
   Outline: scan_flops 18056
   Outline: macros_um2 6086.1
   Outline: growth 0.110
   Outline: utilization_estimate_pct 53.05
   Outline: DIE_AREA 0 0 258.552 184.680
   Outline: CORE_AREA 1.350 1.350 257.202 183.330

The placed design came to 52.13% (cells, taps and macros over the core), within the 53 +- 1 points that the
floorplan check allows. Lane 1's four banks fit east of the keep-out, so the row was not split.

Figures
-------

=========================  ====================
item                       value
=========================  ====================
die                        258.552 x 184.680 um
utilization                52.13%
cells (no taps)            132,169
cell area                  18,000 um2
flops on chains            18,062 in 8 chains
SLVT share                 8.4%
WNS (SS, clk)              -404.6 ps
TNS                        -367,265 ps
global placement overflow  1.22% of tiles
=========================  ====================

The global placement took 800 s of the 24 minutes of placement, most of it in the routability passes.

Worst path
----------

The worst endpoints are in the add-compare-select loop of the state units (``path_metric``, ``path_rate_even``,
``path_rate_odd``), followed by the trellis result cost and the rate select's late cost registers:

.. code-block:: text

   Startpoint: u_lane[1].u_trellis.g_state[1].u_state.path_metric[0]$_DFFE_PP_
   Endpoint: u_lane[1].u_trellis.g_state[0].u_state.path_rate_even[5]$_DFF_P_
                                  1502.11   data arrival time
                                  1097.52   data required time
                                  -404.59   slack (VIOLATED)

The path runs through about 45 cells (the metric add, the compare, the select, then the rate of the winner),
mostly on nets of a few loads and short wires, so it is mostly logic depth rather than placement.

Timing-driven placement was blind
---------------------------------

The global placer reported ``[INFO GPL-0106] Timing-driven: worst slack -5e-09``. Reading the database before
global placement showed why: with the test controls timed as clocked inputs, ``scan_en`` reaches every scan
flop through one net of 18,000 loads, which is not buffered until after global placement.

.. code-block:: text

   u_context_store.g_shadow[0].u_gate.u_icg/SE (ICGx1_ASAP7_75t_R) -10819.96 64467.84 -75287.80 (VIOLATED)

The placer scales its net weights by the worst slack, so a slack of -75 ns hid the loop. The flow now holds
``scan_en`` and ``test_mode`` at 0 through placement (``flow/platform.tcl``). The clock tree stage will read the
constraints again with them free, so that shift paths get hold repair.

Setup repair
------------

The stock flow repairs no setup before the clock tree. ``repair_timing -setup`` on this placement took WNS from
-404.6 to -300.8 ps in six minutes (430 iterations, 1,435 failing endpoints) and was stopped there. The flow now
repairs the worst 5% of the failing endpoints after detailed placement (``flow/place_repair.tcl``) and legalizes
again with the padding set.

Checks
------

``place-check`` failed on the constraints:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     presetn
     rst_n
   place-check: check_setup reports unclocked registers, unconstrained endpoints or loops
   place-check: check_placement clean
   place-check: 10 macros checked
   place-check: check_power_grid VDD clean
   place-check: check_power_grid VSS clean

The two reset inputs carry only ``set_max_delay``, which is their whole constraint: they have no clock, and
sign-off's own ``constrained`` check accepts a port bounded that way. The check now runs ``check_setup`` for
unconstrained endpoints, unclocked registers, multiple clocks, loops and generated clocks, and leaves out inputs
without an input delay.

``scripts/check_floorplan.py`` passed on the placed database with no miss. To see it fail, one scan flop of the
DEF written from this database was moved into the keep-out (``_211334_`` to 129.276, 5.400 um) and the DEF was
checked:

.. code-block:: text

   Keep-out
     ok    hard placement blockage on the south edge
     ok    placement blockage covers it, to the next site and row
     MISS  no instance in it (1 found, first _211334_)
   1 misses

It exited with status 1.
