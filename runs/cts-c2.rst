Clock tree trials on place-h3r (cts-c2)
=======================================

The clock pin slew check of route-d3 failed at 99.1 ps against 60 ps at the typical corner, on 47 pins. A scratch
timing session on that database sorted them by net:

.. code-block:: text

   15 clknet_3_3_0__134494_      gated branch, survivor buffers of lane 0
   13 clknet_3_1_0__134491_      gated branch
   12 clknet_3_3_0__134495_      gated branch
    3 clknet_4_11_0_u_rate_table.g_copy[0].g_group[2].group_clk
    3 macro_clock_net_2, _3, _4  lane 0 banks: 64 to 90 ps
    1 clknet_1_0_0__134502_      one register 86 um from the rest of its branch: 99 ps

Lane 0's four banks have no ungated leaf near them, since their neighbours are all behind clock gates, so their
own buffers stood beside leaves 30 to 50 um away and drove the 25 fF macro pin over that wire. The clock stage
now places each macro's buffer in the halo beside the pin (BUFx12), and after the gate balancing it sizes up, for
up to three rounds, every tree buffer whose registers see more than 55 ps at the slow corner with placement
parasitics. On the cts-r1 tree in a scratch session the sizing took 16 s and left 13 drivers over the target,
already at the largest size or behind a clock gate.

Crash under jemalloc
--------------------

Three tree-only runs of the clock stage on the place-h3r database (``RDOQ_CTS_TREE_ONLY=1``), all with
libjemalloc2 preloaded as the Makefile then did for every stage after placement, stopped with a segmentation
fault in the gate balancing or just after it:

.. code-block:: text

   [INFO FLW-0950] Balancing pass 1: ungated mean 513.8 ps, group means 450.3 to 561.9 ps
   Signal 11 received
    2# sta::LibertyPort::capacitance(...) in /usr/local/bin/openroad.bin
    9# est::EstimateParasitics::estimateWireParasiticSteiner(...) in /usr/local/bin/openroad.bin

Runs ``cts-c2a`` (old buffer master, new place) and ``cts-c2b`` (new master, old place) both crashed at the
same point, so neither change was the cause. The same tree-only run with glibc's allocator (``cts-c2t``) went
through balancing and sizing (``Clock slew round 1: 7 drivers over the target, 7 resized``). cts-r1 had run
before jemalloc was added. The Makefile now preloads jemalloc for detailed routing only.
