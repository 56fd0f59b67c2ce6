Halimede RDOQ integration notes
===============================

``rdoq`` is hardened as one flat ASAP7 block of 263.466 x 188.190 um. Its core runs on ``clk`` at 850 MHz and
its APB slave on ``pclk`` at 100 MHz, asynchronous to ``clk``. Signals use M1 to M7, and the supplies enter on
the block's M9 straps from your bump array above it. A quarter of the M7 tracks over the block are reserved for
your routing, and a box on the south edge is left empty for your process monitor. The ports and registers are
given in the *Halimede RDOQ interface* document, and the floorplan, clocking and budgets in the *Halimede RDOQ
specification*.

The views described here were built from the routed and repaired database of run signoff-r6, one ``make
signoff`` run in parts on one build folder. Its sign-off passes with an empty pending list (SIGNOFF PASS, 28
checks passed; the DRC deck ran on 103 of the die's 513 windows), and the project's own checks pass, the rules
check of the clock trunk layers among them. The block is signed off by that run. Every figure below names its
run.

Hand-off views
--------------

``make views`` builds the views into ``build/views/`` from the ECO stage's database (``6_final.odb`` and
``6_final.gds`` of the flow variant's ECO results, or of the folder given as ``VIEWS_DB_DIR``). It runs one
OpenROAD session after the other and keeps each session's log in ``build/views/logs/``. ``make signoff`` ends
with ``make views check-views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``rdoq.gds``
     - The flow's merged GDS, copied once a check has found ``rdoq`` as its only top cell and a layout cell for
       every master of the netlist. The kit's cells of the two macros are empty (see `What was not
       checked`_).
   * - ``rdoq.lef``
     - The abstract (CLASS BLOCK) with the outline, the signal pins on M4 and M5, the supply pins on M9 and
       obstructions on M1 to M8, which leave the keep-out and the reserved M7 bands open.
   * - ``rdoq.v``
     - The netlist without supply pins. Taps, decaps and fillers, which have no signal pin, are left out.
   * - ``rdoq.pg.v``
     - The netlist with supply pins and every physical cell, for LVS.
   * - ``rdoq.spef``
     - The parasitics of the routed wires, extracted with the platform's rules. ASAP7 has one set of rules, so
       this one extraction serves every timing corner, as it does in the flow and in sign-off.
   * - ``rdoq_func.sdc``, ``rdoq_shift.sdc``
     - Stand-alone constraints of the functional and scan shift modes. The committed constraints were read on
       the final database with the three corners loaded and written back with every port budget, pin list and
       derate resolved, in ps and fF. They need no helper script.
   * - ``rdoq_SS.lib``, ``rdoq_TT.lib``, ``rdoq_FF.lib``
     - Timing models of the functional mode, each written in its own OpenROAD session from ``rdoq_func.sdc``
       without its ``set_driving_cell`` and ``set_load``. ``VDD`` and ``VSS`` are declared as pg_pins.

The models were written without the port driver and load because ``write_timing_model`` adds the driving
cell's delay into every arc and the SDC's load into the load index of every output table. Your own drivers and
loads take their place.

======  ===============================  ======  ===========  ==================
corner  cell libraries                   supply  temperature  model
======  ===============================  ======  ===========  ==================
SS      ASAP7 SS, LVT, RVT and SLVT      0.63 V  100 C        ``rdoq_SS.lib``
TT      ASAP7 TT, LVT, RVT and SLVT      0.70 V  25 C         ``rdoq_TT.lib``
FF      ASAP7 FF, LVT, RVT and SLVT      0.77 V  0 C          ``rdoq_FF.lib``
======  ===============================  ======  ===========  ==================

The SRAM and register file macros have one typical Liberty view, which is used at every corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs the project's two checks of the views. The abstract check reads ``rdoq.lef`` against
the ports of ``rdoq.v`` and requires the following:

* one CLASS BLOCK macro, with a pin of the right direction for every port and no other signal pin,
* every signal pin on its edge and layer, each lane's pins on its half of the edge, the test inputs west of the
  keep-out and ``scan_out`` east of it,
* ``VDD`` as USE POWER and ``VSS`` as USE GROUND, on M9 alone,
* no obstruction or pin in the keep-out on M1 to M7 or in a reserved M7 band,
* obstructions over at least 98% of each signal layer outside those openings.

Before it writes the abstract, the view step itself checks that no wire, via, pin or instance of the block lies
in the keep-out or in the opened bands (4,884,894 shapes and instances, run signoff-r6).

The timing model check times the final database at the model's corner, with the same cell libraries and
``rdoq.spef``, under the committed functional constraints without port budgets, driver, load, clock
uncertainty and derates, and times each port from a zero delay on its own clock. It compares setup and hold at
18 inputs and clock-to-output at 12 outputs with the model, 96 figures per corner across the coefficient
stream, the level and cost streams, the bin feed and APB. Clock-to-output is read at the model's load index
nearest 10 fF (11.52 fF). A figure passes within 2 ps or 1%, whichever is larger. The scan ports are listed and
not judged.

======  ===========================  ================  ========================================
check   result (run signoff-r6)      worst difference  at
======  ===========================  ================  ========================================
LEF     pass, 320 pins                                 
SS      pass, 96 of 96 figures       1.91 ps           ``coef_ready[0]`` clock-to-output, rise
TT      pass, 96 of 96 figures       1.85 ps           ``coef_ready[0]`` clock-to-output, rise
FF      pass, 96 of 96 figures       1.85 ps           ``coef_ready[0]`` clock-to-output, rise
======  ===========================  ================  ========================================

These figures come from the routed and repaired database of run signoff-r6, in which ``make views`` took
17 minutes. ``make check-views-bad`` shows each check failing on a view made bad on purpose. An M7 obstruction
in the second band, a missing ``scan_in[3]`` pin and ``coef_data[7]`` moved to M5 each fail the abstract check.
The SS model with 40 ps added to every setup figure of a rising input fails the timing model check with 18 of
96 figures out (``make check-views-bad`` on the views of run signoff-r6, run after it, since ``make signoff``
does not run this target).

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models carry no on-chip variation derate. The model follows the block's own timing without derate, and
with the derates of the block's constraints (5% on cells and nets, 10% on the macros) that timing is worse by
the amounts below. You must apply your own derate, or a margin of at least these amounts, to every arc of the
block.

======  ===============  ===============  ======================
corner  setup            hold             clock-to-output
======  ===============  ===============  ======================
SS      11.4 to 44.4 ps  9.3 to 34.1 ps   12.7 to 42.5 ps
TT      8.2 to 31.0 ps   6.8 to 24.3 ps   9.1 to 31.4 ps
FF      6.4 to 23.8 ps   5.4 to 18.9 ps   7.0 to 25.1 ps
======  ===============  ===============  ======================

*The block's own figure with the derates less the same figure without them, over the 96 compared figures of
each corner, run signoff-r6.*

Each output has one clock-to-output arc, and it is the slowest path. ``coef_ready``, ``lvl_valid`` and
``cost_valid`` are also gated by the synchronized core reset, and ``pready`` by the APB one. The path from the
reset synchronizer is longer than the path from the output's own flop, so the fastest path of these outputs is
much shorter than the arc. Judge hold at the SoC on these outputs with the fastest figures below, not with the
model. On the data outputs the fastest path is at most 21.0 ps shorter than the arc at SS (10.5 ps at FF).

=================  =====================  =====================  =====================
output             SS                     TT                     FF
=================  =====================  =====================  =====================
``coef_ready[0]``  605.4 ps, 194.5 less   443.1 ps, 140.8 less   346.3 ps, 117.9 less
``coef_ready[1]``  634.7 ps, 204.3 less   465.3 ps, 156.7 less   363.0 ps, 138.4 less
``lvl_valid[0]``   568.4 ps, 240.4 less   416.4 ps, 186.6 less   328.6 ps, 155.2 less
``cost_valid[1]``  562.6 ps, 221.5 less   412.2 ps, 171.5 less   325.2 ps, 142.0 less
``pready``         261.8 ps, 31.2 less    186.2 ps, 21.9 less    142.5 ps, 14.8 less
=================  =====================  =====================  =====================

*Fastest clock-to-output from the clock pin without derate, and how much shorter it is than the slowest path of
the same edge, run signoff-r6. Only these ports of the two handshake groups were timed.*

The other limits are these:

* The scan ports appear in the models with the arcs that the functional constraints give them (``scan_in[0]``
  against ``pclk``, the other scan inputs and every ``scan_out`` against ``clk``). They describe no functional
  path and were not judged, and the ``scan_out`` arcs are up to 54.5 ps shorter than the block's own timing at
  SS. No timing model of the shift mode is written. Time scan from ``rdoq.v``, ``rdoq.spef`` and
  ``rdoq_shift.sdc``.
* The reset inputs carry ``set_max_delay`` bounds in the constraints, which the models turn into setup arcs
  (``rst_n`` against ``clk`` and ``pclk``, ``presetn`` against ``pclk``). They are not sampling requirements
  (see `Resets`_).
* ``cost_data`` bits 43 to 46 of each lane are tied low, and ``bin_data[9]``, ``paddr[1:0]``, ``scan_en`` and
  ``test_mode`` reach no timed path in the functional mode, so these pins have no arcs.

Outline and pins
----------------

The outline is 263.466 x 188.190 um with its origin at the lower-left corner, as frozen with the RTL. Signal
pins are 0.084 x 0.024 um on M4 at the west and east edges and 0.024 x 0.084 um on M5 at the north and south
edges. Positions in the table are pin centres along the edge, from ``rdoq.lef`` of run signoff-r6.

.. list-table::
   :header-rows: 1
   :widths: 24 42 8 7 19

   * - interface
     - pins
     - edge
     - layer
     - position (um)
   * - coefficient stream, lane 0
     - ``coef_valid[0]``, ``coef_ready[0]``, ``coef_data[31:0]``
     - west
     - M4
     - y 104.604 to 177.660
   * - coefficient stream, lane 1
     - ``coef_valid[1]``, ``coef_ready[1]``, ``coef_data[63:32]``
     - west
     - M4
     - y 10.524 to 83.580
   * - level and cost streams, lane 0
     - ``lvl_valid[0]``, ``lvl_ready[0]``, ``lvl_data[15:0]``, ``cost_valid[0]``, ``cost_ready[0]``,
       ``cost_data[47:0]``
     - east
     - M4
     - y 95.436 to 142.476
   * - level and cost streams, lane 1
     - ``lvl_valid[1]``, ``lvl_ready[1]``, ``lvl_data[31:16]``, ``cost_valid[1]``, ``cost_ready[1]``,
       ``cost_data[95:48]``
     - east
     - M4
     - y 45.756 to 92.748
   * - APB
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - north
     - M5
     - x 16.284 to 89.100
   * - APB reset and clock
     - ``presetn``, ``pclk``
     - north
     - M5
     - x 90.876, 93.516
   * - bin feed
     - ``bin_valid``, ``bin_data[9:0]``
     - north
     - M5
     - x 96.156 to 122.508
   * - core reset and clock
     - ``rst_n``, ``clk``
     - north
     - M5
     - x 127.788, 131.724
   * - test inputs
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - south
     - M5
     - x 85.788 to 113.340
   * - scan outputs
     - ``scan_out[7:0]``
     - south
     - M5
     - x 150.492 to 177.276

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, running south to north over nearly the whole
height. Each rail repeats every 5.4 um and the two rails alternate 2.7 um apart, with the first ``VSS`` strap
at x 1.9 um and the first ``VDD`` strap at x 4.6 um (left edges). The abstract has 48 ``VDD`` and 49 ``VSS``
strap shapes.

The abstract obstructs M1 to M6 over the whole outline but the keep-out, M7 over the whole outline but the
keep-out and the reserved bands, and all of M8, which carries the block's supply mesh. M9 holds the supply pins
alone.

Routing over the block
----------------------

The M7 tracks lie at a 0.064 um pitch from x 0.016 um. Sixteen of every 64 tracks, counted from the die's west
edge, are reserved for you. Band k (k = 0 to 64) holds tracks 64k to 64k + 15, which gives 65 bands of 1.024 um
every 4.096 um and 25% of the tracks. You may run M7 wires on these tracks from south to north across the block. M6
is obstructed everywhere but over the keep-out and M8 everywhere, so a wire in a band can change layer only outside
the outline or, to M6, over the keep-out. The abstract opens each band 0.016 um wider on each side than half a
pitch beyond its outer tracks, so that a wire on an outer track keeps the M7 spacing to the obstruction edge. Band
k is open from x = 4.096k - 0.032 um (0 for the first band) to 4.096k + 1.024 um.

The block has no wire or via on M7 in a band. The rules check of the routed database reports this for the
views' own database, run signoff-r6 (``runs/rules-signoff-r6.rst``). That report passes. It also finds no clock
trunk wire below M5 beyond pin access and none above M6.

The keep-out for the process monitor is centred on the south edge, from x 115.925 to 147.541 um and from y 0
to 18.819 um (12% of the width by 10% of the height). The block has no cell, wire or pin there on M1 to M7, and
the abstract leaves M1 to M7 open over it, so you can place the monitor there and reach it from the south edge.
M8 is obstructed above the keep-out, and the block's M9 straps cross it. The abstract's outline is still a full
rectangle, so your floorplan must allow the monitor inside it.

Power and IR drop
-----------------

The block's static IR limit is 2.5% per rail, measured at its M9 pins (the specification, Budgets section).
Your drop from the package through the bumps and their redistribution to those pins adds to it and must fit
the SoC's share.

The analysis assumes your bumps on the grid below. It feeds each rail at the centre line of every M9 strap of
that rail under a pad of that rail, at the pad's centre along the strap. The sign-off configuration holds these
feed points, written from the placed database of run place-s1.

=====================  ==========================================================================
item                   value
=====================  ==========================================================================
bump pitch             43.2 um in x and y
bump centres           x 21.6, 64.8, 108.0, 151.2, 194.4, 237.6 um and y 21.6, 64.8, 108.0,
                       151.2 um from the block's lower-left corner (6 columns by 4 rows)
rails                  ``VDD`` at (21.6, 21.6) um, alternating with ``VSS`` along every row and
                       column, 12 bumps each
redistribution pad     16 um, landing on every M9 strap of its rail beneath it
feed points            36 on ``VDD`` and 48 on ``VSS``
=====================  ==========================================================================

Sign-off measured 1.89% on ``VDD`` and 1.79% on ``VSS`` at 80.15 mW in run signoff-r6. These are estimates.
The macros have typical-only views, and sign-off loads each macro with its Liberty power and, on top of it, the
specification's IR figure (3.0 mW per 256x64, 1.5 mW per 64x64), so the macros' share is counted about twice.
If your bumps stand elsewhere or in another rail order, the figures do not hold, and the analysis must be run
again with your feed points in place of those that ``scripts/power_sources.py`` writes into the sign-off
configuration.

Clocks
------

=====  ======================================  ======================================
clock  functional mode                         shift mode
=====  ======================================  ======================================
clk    1.176 ns (850 MHz), port ``clk``        10 ns, in phase with ``pclk``
pclk   10 ns (100 MHz), asynchronous to clk    10 ns, in phase with ``clk``
=====  ======================================  ======================================

The block's constraints carry 35 ps of setup and 8 ps of hold uncertainty on both clocks. The crossings between
the two clocks lie inside the block and are bounded there to one core period (the specification, Clocks and
resets section).

Insertion delay is read at the rising edge of every flop and latch clock pin, from the clock pin with a zero
input slew and without derate. The earliest figure is the smallest early arrival, the latest the largest late
arrival. In run signoff-r6 they are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of each
corner's model. The budget reference is the register named by ``-reference_pin`` in ``rdoq_func.sdc`` (early to
late arrival). Neither ``make views`` nor ``make signoff`` measures that arrival, so the reference columns
were measured on the database of run signoff-r6 with ``rdoq_func.sdc`` (its clock port drivers taken out) and
``rdoq.spef`` of the same run, in one OpenROAD session per corner (18,726 register clock pins on ``clk``, 121 on
``pclk``). The references are ``u_rate_table.convert_select[15]`` for ``clk`` and
``u_apb_regs.u_slave.prdata[29]`` for ``pclk``.

======  ==============  ==============  ================  ================  ================
corner  clk earliest    clk latest      clk reference     pclk earliest to  pclk reference
                                                          latest
======  ==============  ==============  ================  ================  ================
SS      381.0 ps        461.6 ps        418.7 to 429.5    112.4 to 139.5    120.3 to 126.2
TT      287.2 ps        346.7 ps        313.0 to 320.6    83.0 to 103.2     90.4 to 94.5
FF      232.5 ps        282.1 ps        252.8 to 258.5    66.1 to 82.2      73.6 to 76.7
======  ==============  ==============  ================  ================  ================

*Clock insertion delay in ps. The earliest, latest and ``pclk`` figures are from the models of run
signoff-r6, the reference columns from the measurement on its database.*

The ten macro clock pins lie within the ``clk`` range (late arrivals of 496.6 to 523.8 ps against 454.9 to
524.8 ps for the registers at SS, with the port driver, in the skew check of run signoff-r6). With the
BUFx2_ASAP7_75t_R that the block's constraints put at the clock ports, the ``clk`` figures of that measurement
grew by about 62 ps at SS, 35 ps at TT and 21 ps at FF (442.7 to 524.8 ps at SS). The ``clk`` pin presents 14.8 fF
and ``pclk`` 3.3 fF at SS in the models of run signoff-r6.

The skew of the core domain is the project's own check (``make check-skew``), which takes the late arrival at
every register clock pin without derate. It measured 69.9 ps at SS, 51.6 ps at TT and 43.4 ps at FF in run
signoff-r6 against a target of 80 ps, and passes. Sign-off's own skew figure of that run is 67.5 ps.

Every port budget counts from the clock arrival at the budget reference, a register near the mean insertion
delay. An input budget is the time your logic may take from that clock arrival to the pin, and an output budget
the time your logic needs from the pin to its capturing register. Every minimum delay is 0. The block's
constraints drive every input with BUFx2_ASAP7_75t_R and load every output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``coef_valid``, ``coef_data``, ``lvl_ready``, ``cost_ready`` (in)
     - clk
     - 470 ps
     - 4,000 ps
   * - ``coef_ready``, ``lvl_valid``, ``lvl_data``, ``cost_valid``, ``cost_data`` (out)
     - clk
     - 530 ps
     - 4,000 ps
   * - ``bin_valid``, ``bin_data`` (in)
     - clk
     - 620 ps
     - 4,000 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in), ``prdata``, ``pready``, ``pslverr``
       (out)
     - pclk
     - 5,000 ps
     - 4,000 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - clk
     - 470 ps, 530 ps
     - 4,000 ps
   * - ``test_mode``, ``scan_en``
     - 
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     - 
     - 1,176 ps bound inside the block
     - 1,176 ps bound inside the block

The models carry the clock pins with the insertion delay above, setup and hold at every timed input and the
slowest clock-to-output of every timed output. They do not carry the derate, the clock uncertainty, the port
budgets, the fastest clock-to-output or the shift mode.

Resets
------

Both resets assert asynchronously and are released through two-flop reset synchronizers, and both clocks must
run while either reset is low. ``coef_ready``, ``lvl_valid`` and ``cost_valid`` fall without waiting for
``clk`` when ``rst_n`` falls, and ``pready`` without waiting for ``pclk`` when ``presetn`` falls. At the first
``clk`` edge after ``rst_n`` falls the partner can still see a stream output high, and from the second edge no
stream transfer happens. A partner that must not see such a transfer is reset with the block. What each reset
clears is given in the *Halimede RDOQ interface* document, Resets section.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - reset
     - domain
     - minimum low time
     - release
   * - ``rst_n``
     - core (clk)
     - 4 clk cycles (4.7 ns)
     - A synchronizer on ``clk``, and a second on ``pclk`` for the APB side's view of the core reset. The core
       leaves reset at the second rising ``clk`` edge after ``rst_n`` rises and takes the first beat at the
       fourth edge at the earliest.
   * - ``presetn``
     - APB (pclk)
     - 2 pclk cycles (20 ns)
     - A synchronizer on ``pclk``. The slave leaves reset at the second rising ``pclk`` edge after
       ``presetn`` rises, and the first access must begin at the third edge or later.

``rdoq_func.sdc`` bounds every path from a reset pin to 1,176 ps, so that every synchronizer and reset gate
sees the assertion within one core cycle. The timing models show these bounds as setup arcs against the
clocks. Time the reset distribution up to the pins by your own reset rules, and take the block's side from the
bounds in the constraints. In every test mode ``test_mode`` holds the synchronizers out of reset, so in the
shift mode the reset inputs reach no flop.

Scan and test
-------------

Every flop is scanned, in eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 hold 2,356 flops
and chains 6 and 7 hold 2,355 (18,846 in all, chain report of the placement that run signoff-r6 took over from
run signoff-r4). Chain 0 starts with the 120 flops of the ``pclk`` domain and passes through the one lockup
latch, ``scan_lockup_0`` (DLLx3_ASAP7_75t_R in the netlist of run signoff-r6, clocked by ``pclk``), into ``clk``
flops.

In the shift mode ``test_mode`` and ``scan_en`` are 1, and the tester drives ``clk`` and ``pclk`` at 10 ns in
phase. The clock gates (ICGx1) take ``scan_en`` as their test enable, so they pass the clock while shifting. In
the functional mode both test inputs must be 0. The scan shift simulation through every chain passes on the
final netlist (``make check-scan``, run signoff-r6).

In run signoff-c2 ``scan_in[5]`` drove the first scan input of its chain with no buffer and missed hold by
12.7 ps at SS. The flow now adds a BUFx2_ASAP7_75t_L at every ``scan_in`` pin when it stitches the chains
(``scan_in_buffer_0`` to ``scan_in_buffer_7``). In run signoff-r6 the buffer of chain 0 was resized to
BUFx4f_ASAP7_75t_SL, and on chains 3 and 5 a hold buffer left by a repair stands between the pin and its
buffer. The least hold slack of the block at SS in that run, +15.5 ps in both modes, is on ``pwdata[31]`` and
not on a scan input (the path from ``scan_in[4]`` missed by 6.8 ps in run signoff-r1, before the ECO stage read
the constraints on the routed tree). Each ``scan_out`` is driven by its own buffer (``scan_out_buffer_0`` to
``scan_out_buffer_7``, BUFx2 to BUFx4 in run signoff-r6), which stands beside the chain's last flop, so the
wire from it to the pin is long.

What was not checked
--------------------

* The SRAM and register file macros have typical-only Liberty views. Every timing and power figure that rests
  on them, the IR drop among them, is an estimate. Their cells in the kit's GDS are empty, so ``rdoq.gds``
  holds no layout inside the ten macros, and DRC or LVS of the merged GDS does not see them.
* No top-level integration trial was run. The views were read only by the block's own checks, and no SoC
  floorplan, timing, DRC, LVS or IR analysis has used them.
* The timing models carry no on-chip variation, only the slowest clock-to-output, no checked scan arc and no
  shift mode. The timing model check compares 34 sample ports, not every port. No capture mode of scan test is
  constrained, because the block defines only the functional and shift modes.
* The abstract carries no antenna data for its pins.
* The views come from run signoff-r6, which signs off the block. The project's rules check passes on its
  database (0 of 46,352 trunk shapes on M1 to M4 beyond pin access, no trunk net with wires above M6). Hold
  at FF has 1.8 ps of margin, on the write data of the survivor bank
  ``u_lane[0].u_traceback.g_bank[0].u_surv_bank.u_ram``.
* The IR figures assume the bump grid above and sign-off's load of 80.15 mW (run signoff-r6), with the macros
  counted about twice. Your own drop above the M9 pins was not analysed.
