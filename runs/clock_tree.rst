Clock trees of the first full pass
==================================

The core clock is built in three parts. Our own step lays the trunk: the port
wire comes down over the bus column with no cell inside it, and a chain of
buffers runs west and east from the column's edges in the band above the lane
row, one buffer every 80 um. Each regional gate moves to a tap in the band
below the centre of its region, its retiming flop beside it, and hangs on the
nearest trunk buffer. Every tap also gets a free branch, a plain buffer that
clocks the retiming flop and the ungated core flops nearest that tap. The tree
builder then makes a tree below each tap (the gated net and the free branch)
and the trees of ``clk_dsp`` and ``clk_reg`` from their ports. SRAM clock pins
are held back while the trees are built and are then hung on the nearest leaf
net of their region. Last, delay cells at the tap roots bring every tap to the
mean latency of the latest one.

All figures below are at SS with the placement's wire estimate, from the
flow's clock tree stage.

Runs
----

The first run used a BUFx12f trunk every 60 um and LVT tree cells. Its
balancing step did not converge: the target was taken afresh each round, and
a delay cell was counted as 16 ps where it gives about 25 ps at SS, so the
taps overshot and the target rose with them. After four rounds the taps sat
at 800 to 870 ps with 497 delay cells.

The second run used a BUFx24 trunk every 80 um, with the target fixed at the
first round. The taps still overshot (466 ps target, up to 648 ps), because
of the same 16 ps guess for a delay cell.

The third run moved the trunk and tree cells to SLVT and started from 26 ps
a cell, measured after each round. The taps met at 390 to 412 ps with 96
delay cells. The engine's tree (7,845 sinks) came out with 154 ps of slew at
a register, and the engine's multipliers missed setup by 102 ps once the
clocks propagated.

The fourth run is the one that goes on to routing. It is the third run's
scripts on a new synthesis of the RTL with the pivot exponents cleared in
reset. The leaf trees below the taps came to 185 to 393 ps before balancing
and 372 to 396 ps after it, with 76 delay cells. The engine's tree had 15
ps of skew and 60 ps of slew. Setup repair after the tree left ``clk_core``
at -45 ps (TNS -2.0 ns) in the engine's multipliers, and hold repair put in
7,598 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Tree cells
     - Tap latency after balancing (ps)
     - Delay cells
   * - 1
     - BUFx12f every 60 um
     - LVT
     - 796 to 867 (not converged)
     - 497
   * - 2
     - BUFx24 every 80 um
     - LVT
     - 466 to 648 (overshot)
     - 175
   * - 3
     - BUFx24 SLVT every 80 um
     - SLVT
     - 390 to 412
     - 96
   * - 4
     - as run 3, new synthesis
     - SLVT
     - 372 to 396
     - 76

Open
----

The insertion delay is over the 380 ps target by up to 16 ps at this stage.
About 210 ps of it is the trunk: the port's wire down the column and into the
first buffers takes about 95 ps at SS, and each 80 um trunk stage about 48
ps. The leaf trees of the lanes are deeper than their 400 sinks need, since
the tree builder balances them against the engine's tree.

Bus column
----------

The bus wire between the two stages is halved by the polarity inverters,
which have their own fence at the middle of the column, and repair buffers on
the bus join the stage's fence. The trial of the split engine multiplier
(``153cdb2``) had missed by 181.5 ps on ``clk_dsp`` through one HB1xp67 that
placement repair put on that wire. The cause was that neither the floorplan's
repair nor the repair after detailed placement applied the don't-use list,
so both used the fractional drives and the HB delay cells. With the list
applied in both, the worst path from stage 1 to stage 2 is +113.6 ps at
placement (ideal clocks) and +140.6 ps after the tree.
