Halimede RDOQ design review
===========================

The plan was reviewed against the requirements for faults in normal operation, at limits, on errors and at mode
changes, and its budgets were recomputed. Each row below gives a failing case that the review worked through,
the fix now in the specification, and the test or run that covers it, with its state at the commit named in
the README. Rows R1 to R12 come from the first review of the plan, rows S1 to S6 from a second review of the
plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - R1
     - serious
     - One handshake for all lanes: a 4x4 cost on lane 0 waits for lane 1's 32x32, or lane 1's half looks valid.
     - Every stream handshake is per lane.
     - bench ``random``: independent stalls and backpressure per lane, one lane idle
     - passed
   * - R2
     - serious
     - Whole blocks in whole banks stall 515 cycles for 32x32, 16x16, 16x16, 32x32 and about 1,010 for
       32x32, 4x4, 32x32.
     - Each lane's banks form a 512-word ring; a block follows the previous one and is written from the top of
       its region down; a write waits only for the word it replaces to be read.
     - bench ``sequences``: the three sequences with no input stall
     - passed
   * - R3
     - serious
     - A six-entry rate pick and a three-way compare give wrong levels, because neighbours {1, 2} and {3} share
       a significance class but not a greater-than class.
     - Twelve template classes, registered rates for each, a 12-entry pick and a compare over every option.
     - bench ``directed``: blocks that differ only in the greater-than class; every run against the model;
       placed loop timing
     - passed
   * - R4
     - serious
     - A single rate table refilled at a CTU start makes one lane wait about 1,060 cycles, and bins during the
       fill reach some contexts and not others.
     - Two copies, a one-cycle snapshot of the shadow array, a background fill at eight contexts a cycle, and a
       switch at each lane's own CTU-start header.
     - bench ``workload`` (``coef_per_kcycle``) and ``ctu``: bins to every context around a CTU start
     - passed
   * - R5
     - serious
     - A chroma 4x4 below 0.3 of a step never comes out all zero, since every path starts on a nonzero level.
     - The block result compares the best state with the all-zero cost.
     - bench ``directed``: all-zero and near-zero blocks of every size
     - passed
   * - R6
     - serious
     - Header beats cost a cycle each, so back-to-back 4x4 blocks run at 941 per 1,000.
     - The header rides in bits 31:16 of a block's first three beats.
     - bench ``workload`` and ``sequences``: back-to-back 4x4 blocks with no gap
     - passed
   * - R7
     - serious
     - With each ready only into a flop an output moves every second cycle.
     - Two-entry buffers at every stream port.
     - bench ``workload`` and ``random``
     - passed
   * - R8
     - serious
     - With ``cost_ready`` low, block 2's cost overwrites block 1's.
     - Two-entry cost queue and a credit rule on a block's first beat (see S4).
     - bench ``credit``: one lane's costs held back while the other lane runs, then costs trickling out under
       back-to-back blocks
     - passed
   * - R9
     - serious
     - ``rst_n`` falls just before an edge with a beat on the port: the block drops a beat that the upstream
       counts.
     - ``coef_ready``, ``lvl_valid``, ``cost_valid`` and ``pready`` are gated by their domain's synchronized
       reset, which asserts asynchronously. The constraints bound the path from ``rst_n`` to the three stream
       outputs, with the partner's 530 ps budget, to one core period, so no stream transfer happens from the
       second ``clk`` edge after ``rst_n`` falls. At the first edge, and for ``pready`` at the first ``pclk``
       edge after ``presetn`` falls, the partner can still see a transfer, so a partner that must not see one
       is reset with the block.
     - bench ``reset_traffic`` and ``reset_power``: each reset alone and both together at random points in
       mid-traffic; ``reset_cross``: each reset in every cycle of an APB core access
     - passed
   * - R10
     - moderate
     - The unit table and the outline did not add up.
     - Sizes restated from the first synthesis.
     - first synthesis cell count in ``runs/``; the floorplan check on the first placement
     - done: about 119,000 cells, two lanes, size restated
   * - R11
     - serious
     - Lane 1's macros with their halos did not fit east of the keep-out.
     - The die follows the real size; the row keeps a 6 um halo and splits around the keep-out if needed.
     - the floorplan check; placement without overflow; hold at FF on the macro pins
     - floorplan check passed; hold at FF open until the clock tree
   * - R12
     - moderate
     - The loop does not close in RVT cells (about 1,200 ps).
     - The loop maps to LVT and SLVT cells within the 28% SLVT limit.
     - placed timing at SS; the SLVT share check
     - open: SLVT 8.6%, placed loop timing short (see README)
   * - S1
     - serious
     - A 32x32 block coded only in the DC sub-block and the 40th sub-block pays 608 zero significance flags
       for the 38 empty sub-blocks between them, instead of 38 sub-block flags.
     - A skip option at each sub-block's end, from the state saved at its entry; a coded sub-block flag is
       charged at entry to every path that goes through the sub-block coded.
     - bench ``directed``: skip blocks against the model; model unit test
     - passed
   * - S2
     - serious
     - A refill of one copy starts while another lane's last block of the old CTU still reads it in S4.
     - A CTU opens only when no position reading the other copy lies in S0 to S4 of any lane.
     - bench ``ctu``
     - passed
   * - S3
     - serious
     - A lane with no block in a CTU hangs the other lane at the next CTU start, or stays a table behind.
     - A three-beat no-block header with ``ctu_start`` switches the lane.
     - bench ``ctu`` and ``workload``
     - passed
   * - S4
     - serious
     - Three 4x4 blocks with ``cost_ready`` low: the third block's first beat is taken while the second
       block's cost is not queued yet, and its cost finds the queue full.
     - A block's first beat leaves the input buffer only while queued costs plus accepted blocks without a
       queued cost number fewer than two, so the lane takes at most two beats of the third block.
     - bench ``credit``: three 4x4 blocks with ``cost_ready`` low, at most two beats of the third taken, no
       cost lost
     - passed
   * - S5
     - serious
     - A last level of 1 enters state 0, so the next coefficient is chosen with the wrong quantizer.
     - The start option's parity selects its destination: even enters state 0, odd enters state 2.
     - bench ``directed``: last level of 1; model unit test
     - passed
   * - S6
     - serious
     - Two survivors in the same classes but with absolute sums 14 and 62 need Rice parameters 0 and 3, and a
       pick by class alone gives one the wrong rate.
     - The Rice parameter is part of the template class; the twelve reachable classes fix significance class,
       greater-than class and Rice parameter together.
     - bench ``directed`` and ``random`` with large levels; model unit test
     - passed
