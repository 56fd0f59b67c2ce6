Halimede RDOQ interface
=======================

``rdoq`` has two clock domains. The core runs on ``clk`` at 850 MHz and holds the lanes, the context store,
the rate table and the sequencer. The APB slave runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. All
stream ports belong to ``clk``. The parameter ``LANES`` (2 in this design) sets the number of lanes; lane ``i``
uses bit ``i`` of every per-lane handshake and the ``i``-th slice of every per-lane data bus.

Ports
-----

==============  =====  ===========  =======  ============================================================
port            dir    width        clock    function
==============  =====  ===========  =======  ============================================================
``clk``         in     1                     core clock
``rst_n``       in     1            async    core reset, active low
``pclk``        in     1                     APB clock
``presetn``     in     1            async    APB reset, active low
``coef_valid``  in     LANES        clk      coefficient beat valid, per lane
``coef_ready``  out    LANES        clk      coefficient beat ready, per lane
``coef_data``   in     32 x LANES   clk      coefficient beat, lane ``i`` in bits ``32i+31:32i``
``lvl_valid``   out    LANES        clk      level valid, per lane
``lvl_ready``   in     LANES        clk      level ready, per lane
``lvl_data``    out    16 x LANES   clk      level, signed, lane ``i`` in bits ``16i+15:16i``
``cost_valid``  out    LANES        clk      cost result valid, per lane
``cost_ready``  in     LANES        clk      cost result ready, per lane
``cost_data``   out    48 x LANES   clk      cost result, lane ``i`` in bits ``48i+47:48i``
``bin_valid``   in     1            clk      bin valid
``bin_data``    in     10           clk      bin: context in 7:0, value in 8, bit 9 reserved
``paddr``       in     12           pclk     APB address (byte address, bits 1:0 ignored)
``psel``        in     1            pclk     APB select
``penable``     in     1            pclk     APB enable
``pwrite``      in     1            pclk     APB write
``pwdata``      in     32           pclk     APB write data
``prdata``      out    32           pclk     APB read data
``pready``      out    1            pclk     APB ready
``pslverr``     out    1            pclk     APB error
``test_mode``   in     1            static   1 in every test mode: reset synchronizers held off
``scan_en``     in     1            clk      scan shift enable
``scan_in``     in     8                     scan chain inputs
``scan_out``    out    8                     scan chain outputs
==============  =====  ===========  =======  ============================================================

Every input is sampled on the rising edge of its clock. Every output except ``coef_ready``, ``lvl_valid``,
``cost_valid`` and ``pready`` comes straight from a flop. Those four are also gated by their domain's
synchronized reset, which asserts as soon as the reset input falls. In functional mode ``test_mode`` and
``scan_en`` are 0.

Streams
~~~~~~~

A transfer happens on a rising edge of ``clk`` at which valid and ready are both high. Each lane's three
streams are independent of each other's and of the other lanes' handshakes, except through the flow control
that the specification's *Lane pipeline* section describes. A source must hold valid and data until the
transfer, and ready may change at any edge. ``coef_ready`` does not depend on ``coef_valid`` in the same cycle,
and ``lvl_valid`` and ``cost_valid`` do not depend on ``lvl_ready`` and ``cost_ready``.

The coefficient stream carries blocks back to back in the format of the specification's *Stream format*
section. The level stream carries exactly ``W x H`` levels for each block, in forward scan order, and the cost
stream exactly one 48-bit result for each block, in the order the blocks arrived. A no-block header produces
neither. Levels and costs of one block may come in either order.

With every output ready held high and no CTU start waiting for the table, a lane takes one beat in every cycle.
The cost of a block appears at most 12 cycles after its DC beat is taken while no earlier cost of the lane is
waiting in the cost queue. A cost that waits behind another appears in the cycle after the cost ahead of it is
taken. With ``cost_ready`` held low, the first beat of a new block leaves the input buffer only while fewer
than two costs are queued or on their way, so the lane takes at most two beats of that block, and no cost is
lost.

Bin feed
~~~~~~~~

``bin_valid`` has no ready. A bin is taken at every rising edge of ``clk`` at which ``bin_valid`` is high, its
context (``bin_data[7:0]``) is below 208, the core is out of reset and ``CONTROL.bin_enable`` is 1. Any other
bin is dropped, and a dropped bin does not delay a ``CONTEXT`` write. After a core reset, bins are taken from
the third rising edge of ``clk`` after ``rst_n`` rises. Bins may come in every cycle, to the same context or to
the two contexts of one word, and each sees the update of every bin before it.

APB
~~~

The APB slave follows the AMBA APB protocol with wait states and error response. Accesses to registers in the
``pclk`` domain complete with no wait state. Accesses to core registers wait while the request crosses to the
core and back, which takes three or four wait states at the rated clocks (five or six ``pclk`` cycles with the
setup phase). A write to a read-only register completes at once with ``pslverr``. A ``CONTEXT`` access can also
wait for the bin feed, as the paragraph on ``CONTEXT`` below says.

Registers
---------

=========  ============  ======  ======  ================================================================
offset     name          domain  access  function
=========  ============  ======  ======  ================================================================
0x000      ``ID``        pclk    RO      0x5244_5131
0x004      ``SCRATCH``   pclk    RW      free for software, reset to 0 by ``presetn``
0x008      ``CONTROL``   core    RW      bit 0 ``bin_enable``, reset to 1 by ``rst_n``; other bits read 0
0x00C      ``STATUS``    core    RO      bits ``LANES-1:0`` lane busy; bit 8 fill running; bit 9 a CTU is
                                         open that some lane has not joined; bits ``16+i`` lane ``i``'s copy;
                                         bit 24 current copy; other bits read 0
0x010+4i   ``BLOCKS``    core    RO      blocks of lane ``i`` whose cost entered the cost queue, modulo 2^32
0x020      ``CTUS``      core    RO      CTUs opened, modulo 2^32
0x400+4x   ``CONTEXT``   core    RW      the 32-bit state of context ``x``, for ``x`` up to 207
=========  ============  ======  ======  ================================================================

An access to any other address completes with ``pslverr`` and reads 0. Writes to read-only registers complete
at once with ``pslverr`` and change nothing. ``pwdata`` bits that a register does not hold are ignored.

Lane ``i`` is busy in ``STATUS`` while it holds a beat or a block, from its first beat until its last level and
its cost have been taken. A CTU-start header waiting in the input buffer counts.

A write to ``CONTEXT`` loads the state and writes its rate index into the shadow array, like a bin. It waits
until no bin has been taken for three cycles, so it never meets a bin in the read-modify-write pipeline. A bin
taken after the load sees the loaded state. A read of ``CONTEXT`` needs the macro's one read port, which the
update of every taken bin uses, so it waits for a rising edge of ``clk`` at which no bin is taken. It returns
the state after every bin taken before that edge. With a bin in every cycle, a ``CONTEXT`` access waits until
the bins stop, and ``pready`` stays low meanwhile. A read then completes about three ``pclk`` cycles after the
first ``clk`` cycle without a bin. Software loads and reads contexts while the bin feed is idle.

Resets
------

Each reset clears its own domain alone. Both reset inputs assert asynchronously and are released through a
two-flop synchronizer in their own clock domain, so a domain leaves reset at the second rising edge of its
clock after the input rises, and the third edge is the first at which it acts on its inputs. Both clocks must
run while either reset is asserted.

=====================  ====================================================================================
reset                  effect
=====================  ====================================================================================
``rst_n`` low          ``coef_ready``, ``lvl_valid`` and ``cost_valid`` fall without waiting for ``clk``. Every
                       block in the lanes is dropped, and none of its levels or costs will appear. Bins are
                       dropped, and a bin taken at one of the last two ``clk`` edges before ``rst_n`` falls may
                       be lost. ``CONTROL`` returns to ``bin_enable`` = 1, the counters to 0, the shadow array
                       and both rate-table copies to rate index 64, and the current copy and every lane's copy
                       to copy 0. The context states in the macros are kept. An APB access to a core register
                       completes with ``pslverr`` and reads 0, including one that was waiting when ``rst_n``
                       fell; a write that had already reached the core may have taken effect. A core access
                       already answered (``pready`` high) when ``rst_n`` falls completes as answered. The
                       ``pclk`` registers keep working.
``presetn`` low        ``pready`` falls without waiting for ``pclk``, and the slave ignores ``psel``.
                       ``SCRATCH`` returns to 0. A core access that was waiting is dropped; a write that had
                       already reached the core may have taken effect. The core keeps running with its last
                       ``CONTROL``.
=====================  ====================================================================================

The gated outputs reach the partner only after the path inside the block and the partner's own budget (530 ps
for the stream outputs). At the first rising edge of ``clk`` after ``rst_n`` falls, the partner can therefore
still see ``coef_ready``, ``lvl_valid`` or ``cost_valid`` high, and a transfer can happen there that the block
does not keep. Likewise the partner can still see ``pready`` high at the first rising edge of ``pclk`` after
``presetn`` falls. From the second ``clk`` edge after ``rst_n`` falls no stream transfer happens, because the
constraints bound the path from ``rst_n`` to the three stream outputs, output budget included, to one core
period. A partner that must not see such a transfer is reset with the block.

After ``rst_n`` rises, the upstream starts with the first beat of a block; the first beat is taken at the
fourth rising edge of ``clk`` after the rise at the earliest. An access begins at the rising edge of ``pclk``
that samples its setup phase (``psel`` high, ``penable`` low). An APB access to a core register completes with
``pslverr`` if it begins at or before the second rising edge of ``pclk`` after ``rst_n`` rises, and normally
from the third edge on. After ``presetn`` rises, the slave leaves reset at the second rising edge of ``pclk``,
so the first access must begin at the third edge or later; a setup phase sampled earlier is not seen.
Software reloads the context states after a core reset, since the shadow array no longer follows them.

==============  =====================================================================================
reset           minimum low time
==============  =====================================================================================
``rst_n``       4 ``clk`` cycles (4.7 ns). The synchronizer then asserts for at least 6 cycles, which
                clears every core pipeline and handshake register, and the ``pclk`` side sees it at once.
``presetn``     2 ``pclk`` cycles (20 ns). The core side drops a pending request within 3 ``clk`` cycles of
                seeing it withdrawn, long before the ``pclk`` side leaves reset.
==============  =====================================================================================

When requests meet
------------------

=================================================  ========================================================
case                                               outcome
=================================================  ========================================================
back-to-back bins to one context                   each bin updates the state left by the one before
back-to-back bins to the two contexts of one word  each updates its own half; neither is lost
a bin and a ``CONTEXT`` write                      the write waits until three cycles pass with no bin
a bin and a ``CONTEXT`` read                       the read waits for a ``clk`` edge at which no bin is
                                                   taken and returns the state after every bin before that
                                                   edge; with a bin in every cycle it waits until they stop
a bin in the cycle that a CTU opens                a bin taken at or after the edge of the snapshot (see
                                                   the specification's *CTU start and copy switching*) is
                                                   not in the new table, and every bin before it is
a CTU start against blocks in flight on a lane     blocks before the header finish on their copy; the
                                                   header waits until no position of any lane reading the
                                                   other copy lies before the rate select, then for the fill
two lanes open a CTU in one cycle                  the lower lane opens it; the other joins it
next CTU start before every lane has switched      the lane waits until every lane has switched
``rst_n`` against a stream transfer                the partner can still see a transfer at the first
                                                   ``clk`` edge after ``rst_n`` falls, and none happens
                                                   from the second edge on (see *Resets*)
``rst_n`` against an APB core access               the access completes with ``pslverr``, unless
                                                   ``pready`` was already high when ``rst_n`` fell
``presetn`` against an APB access                  an access whose ``pready`` is high when ``presetn``
                                                   falls can still complete at the first ``pclk`` edge
                                                   after the fall; any other is abandoned with ``pready``
                                                   low
an APB core access while ``rst_n`` is low          completes with ``pslverr``, reads 0
=================================================  ========================================================
