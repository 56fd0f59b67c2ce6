Placement of the carry-save loop
================================

Runs ``place-h1`` and ``place-h1r`` took commit 3142d3f through ``make place``, the first without and the
second with setup repair after detailed placement (``RDOQ_PLACE_REPAIR=1``), 6 threads each, side by side.
The RTL now keeps the path metrics in carry-save form and picks the next position's rates one position ahead,
and the ``presetn`` to ``pready`` bound no longer holds the repair.

Figures
-------

=========================  ==============  ==============
item                       place-h1        place-h1r
=========================  ==============  ==============
die (um)                   268.0 x 191.4   268.0 x 191.4
cell area, taps included   19,498 um2      19,499 um2
instances                                  152,585
SLVT share                                 19.3%
utilization                51.10%          51.10%
WNS, SS, placement RC      -64.9 ps        +2.0 ps
TNS                        -2,991 ps       0
detailed placement         4 min 23 s      6 min 46 s
=========================  ==============  ==============

The state loop is no longer the worst path. Without repair the worst endpoints are the rate select's sums
behind the copy select, whose select ``pd_copy`` fans out to every context of the table:

.. code-block:: text

   Startpoint: u_lane[0].u_front_end.pd_copy$_DFF_P_
   Endpoint: u_lane[0].u_rate_select.s3_gt_even_two[27]$_DFF_P_
            -64.88   slack (VIOLATED)

The repair closed it, so setup repair after detailed placement is now on by default.

Faults
------

Both runs failed ``place-check`` on the ground net:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_66_1_6663/VSS at location (126.144um, 19.170um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   place-check: check_power_grid VSS: PSM-0069

On this outline the keep-out is 19.143 um deep and the next row boundary is at 19.170 um, so the VSS rail of
the row above it ran 18 nm from the M1 routing blockage, and the grid left that stretch of rail out. The
floorplan now takes one more row whenever the rail would sit within half a row of the blockages, and the
floorplan check accepts a placement blockage up to a row and a half beyond the nominal depth.

The utilization came to 51.10% against 53 +- 1. The outline had assumed 7.3% of growth from synthesis to
placement, measured on an older netlist with more buffering; here the growth was 2.24%, and the estimate is
now 0.024.

Follow-up run
-------------

Run ``place-h3r`` took commit 521a5e0 (setup repair on, growth 0.024, the extra row above the keep-out)
through ``make place``:

.. code-block:: text

   Outline: DIE_AREA 0 0 263.466 188.190
   place-check: check_power_grid VSS clean
   worst slack max 7.19
   tns max 0.00
   place-check: PASS

``make check-floorplan`` found no miss, with 52.95% utilization. SLVT cells are 19.4% of the instances. The
supply feed points in ``signoff/rdoq.power.toml`` were generated again from this database.

``doc/images/rdoq_placed.png`` is this database's cell density map, drawn by ``make images FLOW_VARIANT=h3r``.
