Second placement: test controls held, setup repair
==================================================

This run took commit 26e3071 through ``make place`` with the two changes that the first placement called for:
``scan_en`` and ``test_mode`` held at 0 through placement, and a setup repair of the worst 5% of the failing
endpoints after detailed placement. It was stopped in the repair, so it left no placed database.

Global placement
----------------

With the test controls held, the global placement took 392 s instead of 800 s. Its timing weights were still
scaled by a path of about -4 ns, now from the constraints:

.. code-block:: text

   Startpoint: presetn (input port)
   Endpoint: pready (output port clocked by pclk)
   Path Group: path delay
                                 191.09   data arrival time
                          1176.00 1176.00   max_delay
                         -5000.00 -3824.00   output external delay
                                -4015.09   slack (VIOLATED)

The bound ``set_max_delay 1176 -from presetn -to pready`` counts the 5 ns output delay of ``pready`` against
the 1,176 ps, so no layout can meet it. The path itself is 191 ps. The bound belongs to the constraints, and the
flow leaves it as written.

Detailed placement and repair
-----------------------------

After detailed placement the core clock's worst path was 1,585 ps long:

.. code-block:: text

   Startpoint: u_lane[0].u_rate_select.opt_base_zero[8]$_DFF_P_
   Endpoint: u_lane[0].u_trellis.g_state[0].u_state.path_metric[30]$_DFFE_PP_
                                  1584.51   data arrival time
                                  1117.32   data required time
   Path Group: clk                -467.19   slack (VIOLATED)
   wns max -4015.09
   tns max -432535.69

The repair works on the worst endpoint first, which was ``pready``. After 1,130 iterations in 17 minutes it had
moved the total from -424,166 to -398,699 ps and the worst slack not at all, and it was stopped:

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       1130*  |       0 |     635 |       95 |      9 |   166 |    +0.1% | -3983.803 |  -338536.0 |  -398698.7 |   1585 | pready

Synthesis script
----------------

The same RTL was synthesized again with ``ABC_AREA=1`` (a flow variant of its own) and both netlists were timed
at the floorplan, where wires are not yet estimated, on the endpoints of the trellis:

==============================  ===============  ==============
item                            speed script     area script
==============================  ===============  ==============
cells                           117,008          120,858
area, macros included (um2)     21,291           21,367
worst trellis endpoint (ps)     -195.7           +83.5
==============================  ===============  ==============

.. code-block:: text

   speed: u_lane[0].u_trellis.g_state[1].u_state.path_metric[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1112.95 1308.64 -195.70 (VIOLATED)
   area:  u_lane[1].u_trellis.g_state[0].u_state.path_metric[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1109.77 1026.26   83.51 (MET)

The area script maps the loop 280 ps shorter for 0.4% more area, so the flow takes it (``ABC_AREA = 1``). The
next placement uses it, without the setup repair until the constraints' bound on ``pready`` is corrected.
