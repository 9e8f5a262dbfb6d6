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

Later runs
----------

Three more changes went in before the outline was frozen (see First routing
of the full design). Each SRAM clock pin got a buffer of its own, half of the
tree's levels took the wide non-default rule, and ``clk_dsp`` was split into
a tree for bus stage 2 and one for the lane mouths and stage 1, both from
buffers at the column's foot and balanced by the same step. On the frozen
layout the project's clock report gives, at SS over every sink:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``clk_core``
     - 15,922 flops, 21 SRAMs
     - 264.4 / 292.1 / 337.7
     - 73.3 (56.6 over the flops alone)
   * - ``clk_dsp``
     - 5,970 flops
     - 183.1 / 201.6 / 220.1
     - 37.1
   * - ``clk_reg``
     - 96 flops
     - 95.3 / 96.2 / 97.1
     - 1.9

The ``clk_dsp`` port registers lie within 18.1 ps of the domain's mean at SS
and 12.6 ps at FF. Every regional gate's enable has at least 221 ps of setup
slack at SS and 153 ps of hold slack at FF.

The core skew misses its 60 ps. Most of it is inside the engine's region
(7,859 sinks, 264 to 316 ps), whose tree the tree builder makes alone below
the one gate, and the rest is the lane 1 SRAMs at 338 ps. A first attempt
split the engine's region into six strips of at most 1,500 sinks, each with a
buffer in the band, balanced like the taps. It made the engine's spread worse
(318 to 397 ps, 79 ps of skew, setup -31.6 ps), because the gate's own net
then ran 180 um along the band to the strips' buffers, so it was not kept.

Open
----

The core skew of 73.3 ps is over the 60 ps target. The insertion delay,
which ran up to 16 ps over its 380 ps target at the fourth run, is within it
on the routed layout (337.7 ps). About 160 ps of it is the trunk: the port's
wire down the column and into the first buffers takes about 57 ps at SS
routed, and each 80 um trunk stage about 42 ps.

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
