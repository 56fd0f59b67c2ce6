Own checks
==========

The project's own checks cover what sign-off does not measure: a scan shift simulation of the stitched
netlist, a four-state simulation of the RTL through reset, the core clock skew, the SLVT share and the
manufacturability rules. Each script prints what it checks, exits non-zero on any miss, and fails where it
cannot judge (no database, no clock tree, no wires).

You run them all with ``make own-checks``, or one at a time with the targets below. They read the latest
database of the flow variant (``FLOW_VARIANT``), from ``6_final.odb`` back to ``3_place.odb``, or the one that
you give as ``CHECK_ODB``. Their work files go under ``build/checks/``.

============  ==========================  ==================================================================
target        script                      judged
============  ==========================  ==================================================================
check-scan    ``scan_shift_sim.py``       every chain returns its pattern at ``scan_out`` after exactly its
                                          length in shifts, and the lengths add up to the scan flop count
check-xprop   ``four_state_sim.py``       no control output is X or Z after both resets
check-skew    ``clock_skew.py``           spread of the clock arrival over the ``clk`` registers and macros,
                                          at most 80 ps at SS, TT and FF
check-slvt    ``slvt_share.py``           at most 28% of the instances are SLVT
check-rules   ``rules_check.py``          no wire or via on reserved M7 tracks, no clock trunk wire below M5
                                          beyond pin access, padding around every listed cell
============  ==========================  ==================================================================

The starting utilization is measured by ``check-floorplan``, so no own check repeats it.

How each check works
--------------------

``check-scan`` writes the netlist of the database with ``write_verilog``, takes the cell functions from the
kit's typical Liberty through Yosys ``read_liberty``, and builds it in Verilator with its own model of the ICG
cells (a latch and an AND gate, which ``read_liberty`` leaves out) and the macro models in ``rtl/models``.
Both clocks run at 10 ns in phase, with ``test_mode`` and ``scan_en`` at 1. Each chain gets ``0011`` repeated,
shifted by its index, with a 24-bit marker after one chain length. Every cell of a chain drives it from
``QN``, so a chain of odd length returns the pattern inverted. The chain lengths are compared with the
stitch report ``scan_chains.txt`` where the flow wrote one. Databases stitched before commit d4ac0cf name
seven scan multiplexers and lockup latches like their output nets, which one Verilog scope does not allow, so
the script renames such instances in its copy of the netlist.

``check-xprop`` elaborates the RTL with slang in Yosys and writes it out after ``proc`` only, since Icarus
does not take every SystemVerilog form in the RTL (unpacked array parameters, for example). Icarus then runs it
in four states. Every input is held at a known value (valids low, readies high, ``test_mode`` and
``scan_en`` low), the design runs 20 cycles unreset, ``rst_n`` is held low for 4 ``clk`` cycles and
``presetn`` for 2 ``pclk`` cycles, both from the same moment, and from the release of both, ``coef_ready``,
``lvl_valid``, ``cost_valid``, ``pready``, ``pslverr`` and ``scan_out`` are sampled at every falling edge of
either clock for 400 core cycles.

``check-skew`` runs one OpenROAD session per corner with that corner's Liberty (the macros have one
typical view), the functional constraints with the tree taken as built, and the derates removed, since they
are timing margin and not tree skew. Parasitics come from the flow's SPEF of the final database, from
OpenRCX on a routed database, or from the placement estimate with clock wires on M5. The skew is the spread
of the rising arrival over every ``clk`` register clock pin and macro clock pin. A leaf net that drives more
than 200 register clock pins means that the tree is not built, and fails. The constraints set no
``set_max_transition -clock_path``, so clock slew is not measured here. The script fails if one appears.

``check-slvt`` counts the instances whose master ends in ``_SL``. Fill, decap and tap cells have no signal
pin and are left out of the count, which can only raise the share.

``check-rules`` writes its findings to ``build/checks/rules/rules_report.rst``. The M7 bands are those of
``flow/floorplan.tcl``: 16 tracks in every 64 of the M7 track grid, counted from the die's west edge, each
widened by half a pitch on both sides. Every signal and supply shape on M7, and every via with a layer on M7,
must stay out of them. A clock trunk net is one on the way from ``clk`` or ``pclk`` to the registers that
feeds a buffer, an inverter or a clock gate whose output has loads (dummy loads on a leaf net do not count).
A trunk has no wire on M7, and on M1 to M4 a trunk wire, or the metal of a via, must lie wholly within 1.0 um
of a pin of its net. That is about four cell rows, enough for a via stack from a cell pin to M5 with a short
jog. The padding is judged with the method of
the floorplan check, from the neighbours in each row, with fill and decap cells not counted as neighbours.

Results
-------

On the latest database, ``abcarea/3_place.odb`` (placed, chains stitched, no clock tree and no wires):

============  ======  =========================================================================
check         result  figure
============  ======  =========================================================================
check-scan    pass    8 chains of 2,258 or 2,257 flops, 18,062 shifts in all, no mismatch
check-xprop   pass    446 samples after reset, none unknown
check-skew    FAIL    no clock tree: ``clk`` drives 5,093 register clock pins
check-slvt    pass    11,374 of 131,956 instances, 8.62%
check-rules   FAIL    no routed wires, so the M7 and trunk rules cannot be judged; padding holds
                      for 3,598 cells
============  ======  =========================================================================

The clock tree stage in progress (``dev/4_cts.odb``) was checked as well:

============  ======  =========================================================================
check         result  figure
============  ======  =========================================================================
check-scan    pass    144,956 instances with the tree, 18,062 shifts, no mismatch
check-xprop   pass    as above, the RTL is the same
check-skew    FAIL    151.3 ps at SS, 119.5 ps at TT, 102.2 ps at FF (placement estimate); the
                      registers alone spread 130.5, 92.6 and 72.0 ps, and the macros' clock pins
                      arrive up to 23 ps after the latest register
check-slvt    pass    11,773 of 138,605 instances, 8.49%
check-rules   FAIL    no routed wires; 1,206 trunk and 2,300 leaf clock nets found, padding holds
                      for 3,598 cells
============  ======  =========================================================================

Seen to fail
------------

Each check was run once on a bad input.

``check-scan``, on the netlist with the ``SI`` pin of the 1,000th flop of chain 3
(``u_context_store.g_frozen[34].entry_inverted[5]``) tied to 0:

.. code-block:: text

   ok    chain 2: scan_out[2] returns every bit of scan_in[2] after 2258 shifts (2258 flops stitched)
   MISS  chain 3: 1187 mismatches at scan_out[3] at a lag of 2258, first at cycle 2259; matching lags none
   ok    chain 4: scan_out[4] returns every bit of scan_in[4] after 2258 shifts (2258 flops stitched)
   scan-shift: FAIL, 1 misses

``check-xprop``, on a copy of the RTL with the reset of ``pslverr`` removed from ``rdoq_apb_slave``:

.. code-block:: text

   MISS  44688 ps (clk): coef_ready 11 lvl_valid 00 cost_valid 00 pready 0 pslverr x scan_out 00000000
   four-state: 446 samples, 446 misses
   four-state: FAIL

``check-skew``, on the placed database, which has no tree:

.. code-block:: text

   MISS  SS: the clock tree is not built, clk drives 5093 register clock pins
         17952 register clock pins, arrival 10368.0 to 25973.1 ps
   MISS  SS: core skew 15605.1 ps, registers alone 15605.1 ps (at most 80 ps)

``check-slvt``, on a copy of the placed database with 30,000 RVT cells swapped for their SLVT twins:

.. code-block:: text

   MISS  SLVT 41374 of 131956 instances, 31.35% (at most 28%)
   slvt: FAIL

``check-rules``, on the placed database:

.. code-block:: text

   rules: 132730 nets, 0 with routed wires
   MISS  the database has routed signal wires, so the wire rules can be judged
   MISS  reserved M7 tracks not judged: no routed wires
   MISS  clock trunk layers not judged: no routed wires
   ok    3598 cells with six or more signal pins keep a free site on each side (0 do not)
   rules: FAIL, 3 misses

A copy of the placed database with one M7 wire added on ``scan_en``, on track 8 of the first band, fails the
band rule. The same wire on track 15 fails it too, and on tracks 16 and 63, just outside the first two
bands, it passes:

.. code-block:: text

   rules: 132730 nets, 1 with routed wires
   ok    the database has routed signal wires, so the wire rules can be judged
         scan_en: 1 shapes, first at 0.512 39.984
   MISS  no wire or via on M7 in a reserved band (1 shapes on 1 nets)
   MISS  every trunk net is routed (2 not, first clk)

The trunk rule was tried on the flow's stock ``gcd`` example, routed in scratch space with no trunk layer
rule. The trunk check found its clock root on M4, 4.31 um from the nearest pin:

.. code-block:: text

   clk on M4, 4.31 um from its nearest pin, at 0.969 7.488
   clk on M4, 3.26 um from its nearest pin, at 4.357 7.488
   clknet_0_clk on M4, 1.54 um from its nearest pin, at 2.976 4.080
   MISS  no trunk wire below M5 beyond pin access (7 of 75 M1 to M4 shapes beyond 1.00 um)

``check-floorplan`` compares the die and core boxes of the database, and the ``DIE_AREA`` and ``CORE_AREA`` of
the flow configuration, exactly with the boxes fixed at RTL freeze. It was run with ``--stage floorplan`` on the
floorplan database of run signoff-r4 (0 misses), on a copy of it with the die set to 262.710 x 187.650 um, the
die that the outline arithmetic gives for a mapped area 0.5% below that of run place-h3r, and, on the first
database, with ``CORE_AREA`` of a copied flow configuration one row lower at the top:

.. code-block:: text

   MISS  die 0.000 0.000 262.710 187.650 um (frozen 0.000 0.000 263.466 188.190)
   ok    die 262.710 x 187.650 um, aspect 1.400 (1.4)
   10 misses

   MISS  flow configuration CORE_AREA = 1.35 1.35 262.116 186.570
   1 misses

The smaller die passes the aspect check. Its other nine misses are the keep-out, whose nominal box moves with
the die while its blockages and supply wires stay.

Not checked
-----------

The scan simulation is functional, at zero delay: shift timing is sign-off's, in the ``shift`` mode. It uses
the typical Liberty functions, which are the same at every corner. The four-state simulation runs the RTL as
Yosys elaborates it, with ``if`` turned into multiplexers, so an unknown select gives X where the RTL's
``if`` would take the ``else`` branch. It is therefore no more optimistic than the RTL. The wire rules and the
skew on extracted parasitics have not yet run on a routed database of this design.
