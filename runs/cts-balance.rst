Clock skew trials (cts-collapse)
================================

Where the skew comes from
-------------------------

The own skew check measured 89.7 ps at SS on the routed database of run signoff-c1 (earliest 433.7 ps,
latest 523.4 ps, derates off). The arrivals of its 18,726 register clock pins (OpenSTA, SS, ``6_final.spef``,
read by a script outside the repository) fall in two parts:

.. code-block:: text

   arrival (ps)   433-475   476-490   491-504   505-524
   pins           18,434    193       8         91

Without the 292 pins above 475 ps the spread is 40.6 ps. 266 of them are the context store's shadow entries,
7 registers behind each shadow-entry clock gate. Their clock path on the routed wires:

.. code-block:: text

   delaybuf_0_clk (BUFx8, 22 loads)           out 379.1 ps   its loads see 88 to 100 ps of slew at SS
   clkbuf_leaf_62_clk (BUFx8)                 out 440.6 ps   61.5 ps, slowed by that slew
   g_shadow[4].u_gate.u_icg (ICGx1)           out 467.2 ps
   clkbuf_0_..g_shadow[4].entry_clk (BUFx8)   out 494.5 ps   one load: the next two buffers
   clkbuf_1_0__f_..entry_clk (BUFx8)          out 522.0 ps   4 registers

Two things make them late:

- the tree builder gives each gated net a tree of its own, and behind a gate of 7 registers it put one
  buffer that feeds two more, so these registers have one buffer level more than their neighbours;
- the stage's gate advancing (``flow/balance.tcl``) had moved 15 of these gates up one level, onto
  ``delaybuf_0_clk``'s net, which then drove 22 loads. The slew sizing looked at register clock pins only,
  so it never saw the 88 to 100 ps at those gates and buffers.

The placement estimate understates both: at the tree stage the same registers were 50 ps behind the ungated
mean (74.7 ps of skew), on the routed wires 63 ps (89.7 ps).

Two mends, both in the clock tree stage and off by default:

- ``RDOQ_BALANCE_COLLAPSE_FANOUT`` (``flow/balance.tcl``): before the advancing, a gate more than
  ``RDOQ_BALANCE_LATE`` (25 ps) behind the ungated mean that drives a single buffer, which drives at most this
  many buffers and nothing else, drives those buffers itself; the single buffer and its net go.
- ``RDOQ_CLOCK_SLEW_TREE`` (``flow/cts_post.tcl``): the slew sizing also counts the input pins of the tree's
  buffers and clock gates, so an overloaded tree net gets a larger driver.

Tree trials
-----------

Each copied the placed database of cts-reach6 (place-s1's, bit for bit) and ran the clock tree stage with
the clock reach mend on and ``RDOQ_CTS_TREE_ONLY=1``, which stops after the tree and its sizing, before
timing repair, for example
``make step FLOW_VARIANT=m2 STEP=do-4_1_cts RDOQ_CTS_TREE_ONLY=1 RDOQ_BALANCE_COLLAPSE_FANOUT=4
RDOQ_CLOCK_SLEW_TREE=1 NUM_CORES=2`` (about 20 min). Skew is ``scripts/clock_skew.py`` on the tree database,
estimated from placement, core (registers and macros) and registers alone; tree pins are the input pins of
the tree's buffers and gates over 55 ps at the slow corner on placement estimates.

.. code-block:: text

   run            mends                       gate means (ps)   skew SS core / registers   TT     FF     tree pins over 55 ps
   cts-reach6     reach                       484.0 to 544.3    74.7 / 74.7 (at the tree)  54.7   44.2   143
   cts-collapse1  reach, collapse 4           483.2 to 517.8    57.0 / 45.2                41.5   38.8   125
   cts-collapse2  reach, collapse 4, tree     483.2 to 517.8    47.7 / 45.5                36.2   37.5   24

- cts-collapse1 collapsed 7 late gates; afterwards only one gate was still late enough to be advanced (20 in
  cts-reach6), so ``delaybuf_0_clk`` kept its own loads. The latest gate mean fell by 26.5 ps. The latest pins
  are now the macros' (up to 538.5 ps).
- cts-collapse2 sized 17 tree drivers up in the first round and 3 in the second; 8 drivers stayed over the
  target at the largest size. Of the 24 tree pins still over 55 ps, two are the tree's root inputs, driven
  from the ``clk`` port through the constraints' BUFx2 driving cell (157 and 165 ps), and three hang on a
  BUFx16f that the tree builder inserted for wire length and that drives five leaf buffers 85 to 106 ps.
- Setup before repair stayed at -79.5 ps (a data path); fast hold before repair stayed at -49.7 ps.

Whole clock stage and global route (cts-collapse2f, grt-collapse2)
------------------------------------------------------------------

Variant ``m2`` then took the whole clock tree stage with both mends (4 threads, 70 min,
``make step FLOW_VARIANT=m2 STEP="do-4_1_cts do-4_cts do-5_1_grt" RDOQ_BALANCE_COLLAPSE_FANOUT=4
RDOQ_CLOCK_SLEW_TREE=1 NUM_CORES=4``). Its global route was stopped once by a memory watch while run
signoff-c2 routed beside it, and was run again from ``4_cts.odb``. Compared with the same stages of run
signoff-c2, which built the same placement with the clock reach mend alone (its clock tree database is
bit for bit cts-reach6's):

.. code-block:: text

                                           signoff-c2 (reach)   m2 (reach, collapse 4, tree slew)
   after the clock stage's repair
     setup / hold at SS                    -9.2 / -20.1 ps      -12.0 / -20.1 ps
     hold at FF                            -27.1 ps             -27.1 ps
   global route, after its steps
     setup at SS                           +0.7 ps              -0.0 ps
     hold at SS / FF                       +10.6 / +10.0 ps     +11.1 / +10.0 ps
     clock pins over 55 ps at slow         4 (56.6 ps)          4 (56.6 ps)
     register skew at SS, derates off      81.2 ps (grt-reach6)  61.8 ps
     tree input pins over 55 ps at slow    209 (grt-reach6)      123

The skew on global-route parasitics is OpenSTA's over the registers' clock pins at the slow corner with the
derates off, read by a script outside the repository; the own skew check reads the routed wires and is not
comparable to it: on signoff-c1's routed database it read 89.7 ps, where this measure read 81.2 ps on
grt-reach6, whose tree differs from signoff-c1's only by the clock reach mend. The mends are not detail-routed yet and stay off by default.
