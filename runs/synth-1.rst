First synthesis: cells by unit
==============================

This run counted the cells of each unit before flattening, to set the lane count and the outline. The RTL was
that of commit 52996e3 together with edits to the rate table, context store and state unit that were not yet
committed, so the figures are close to, but not exactly, those of any one commit.

The flow maps the design flat (SS corner, LVT first with RVT and SLVT, no adder map, ``-noabc``, clock gates of
16 flops and more inferred). For the count, ``flow/synth.tcl`` with ``RDOQ_MODULE_COUNT=1`` maps a copy of the
hierarchy without flattening (``dfflibmap``, ``abc`` on the same libraries) and writes ``stat`` per module.
The hierarchical copy has about 7% more cells than the flat netlist, since nothing is shared across the unit
boundaries.

Yosys' own lines:

.. code-block:: text

   hierarchical copy, design hierarchy:
      128252 2.23E+04 rdoq
   flat netlist:
      119313 2.15E+04 cells
           6    2.274   DFFASRHQNx1_ASAP7_75t_L
       18230 5.32E+03   DFFHQNx1_ASAP7_75t_L
          47   12.335   ICGx1_ASAP7_75t_L
         261   68.497   ICGx1_ASAP7_75t_R
   Chip area for module '\rdoq': 21542.895600

Cells by unit
-------------

================================  ========  ================  ==========  ============
unit                              instance  cells (measured)  area (um2)  cells (plan)
================================  ========  ================  ==========  ============
``rdoq_front_end``                lane 0    8,513             1,080       10,000
``rdoq_front_end``                lane 1    8,541             1,090       10,000
``rdoq_rate_select``              lane 0    13,680            1,660       4,000
``rdoq_rate_select``              lane 1    13,806            1,670       4,000
``rdoq_trellis``, 4 state units   lane 0    18,964            2,151       14,000
``rdoq_trellis``, 4 state units   lane 1    18,974            2,152       14,000
``rdoq_traceback``                lane 0    3,835             494         2,500
``rdoq_traceback``                lane 1    3,835             494         2,500
``rdoq_context_store``            shared    6,992             1,205       5,000
``rdoq_rate_table``               shared    29,252            4,020       11,000
APB registers and sequencer       shared    1,529             198         2,500
reset synchronizers               shared    15                3
================================  ========  ================  ==========  ============

A state unit alone is 4,317 cells. A lane comes to about 45,000 cells against the 12,600 below which a third lane
would be added, so the design keeps two lanes. The whole is about 119,000 cells flat, above the plan's 80,000 and
well above the 50,000 of the requirements. The rate select (3.4 times its plan) and the rate table (2.7 times)
account for most of the difference: each holds a registered rate for every candidate and context class, so their
size follows the number of classes rather than the logic around them.

Flops and clock gates
---------------------

The flat netlist has 18,236 flops, of which six have an asynchronous reset (the three reset synchronizers). All
others are ``DFFHQNx1`` and are swapped for ``SDFHx1`` after the floorplan. The RTL instantiates 261 clock gates
(RVT, as written in ``rdoq_clock_gate``) and synthesis inferred 47 more (LVT) on enables of 16 flops or more.
SLVT cells were 13.7% of the flat netlist, against the limit of 28%. The whole area is 21,543 um2, of which
5,961 um2 are the ten macros.

Outline
-------

The outline follows from this area, with the flops counted as scan flops, at 53% over the core: see the first
placement record.
