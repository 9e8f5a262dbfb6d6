Sarez-LTO clock trunk plan
==========================

Sarez-LTO has three clocks, asynchronous to each other. ``clk_core``
(1.41 GHz) enters at the midpoint of the north edge and reaches its sinks
through a trunk that we build ourselves, with a regional clock gate at each
tap. ``clk_dsp`` (1.328 GHz) enters at the foot of the bus column on the south
edge and ``clk_reg`` (250 MHz) on the west edge. The tree builder made two
balanced trees for ``clk_dsp`` (north and south) and one for ``clk_reg``.
The tables at the end are generated from the routed database and name it. Figures that rest on the abstract SRAM models (their
clock pin load, their typical-only timing with its 10% derate and their
power) are marked as estimates.

The core trunk
--------------

The port wire of ``clk_core`` drops from the north edge over the bus column
into the band between the lane row and the top strip, where it feeds two
BUFx24 buffers, one on each side of the column. No cell sits inside the
column. From each of these a chain of BUFx24 buffers runs west and east, one
buffer every 80 um, so three buffers serve each half of the block. Each
trunk net is the wire from one buffer to the next, and the gates and branch
buffers of the taps near it hang on it. The trunk table lists every net with
its driver, its loads and its wire on each metal layer.

Each region has a tap in the band below the centre of its sinks, where its
regional gate (an ICGx1) is placed. A BUFx4 beside each gate starts a free
branch, which clocks the ungated sinks nearest to the tap, the gate's own
retiming flop among them. There are 12 gates and 12 free branches. Below
every tap the tree builder made a leaf tree, and our balancing step then put
delay cells at the root of the earlier taps until, by the placement's wire
estimate, every tap's mean latency was within a few ps of the latest one.
The engine's leaf buffers join the engine's placement group, so that they
stand among their flops. An SRAM clock pin gets a buffer of its own, copied
from the nearest leaf buffer of its region, so that its load (about 25 fF in
the abstract model) does not slow that buffer's flops.

The routed trees came out up to 40 ps apart, so the ECO on the routed
database balances them again on extracted wires. It brings every tap's
registers to one mean arrival by adding a delay cell (26 ps at SS) after the
gate or taking out one that the first balance put there, and it moves an SRAM
clock pin that arrives more than one cell's delay after its tap's registers
one level up its tree.

The regions are:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - SRAMs
   * - ``lane0`` to ``lane7``
     - the lane's averager (``lane[n].u_avg``)
     - its two 2048x39
   * - ``corr``
     - the correlator (``u_corr``)
     -
   * - ``gen``
     - the candidate generator (``u_gen``)
     - the list's 2048x39
   * - ``trk``
     - the best tracker (``u_trk``)
     -
   * - ``eng0``
     - the solve engine (``engine[0].u_engine``)
     - its four 128x64

Starting and stopping a region
------------------------------

The training sequencer (``u_seq``) holds one decision flop for each region,
for example ``u_seq.lane_clock_enable[3]`` for ``lane3``. That flop drives
the region's retiming flop (``lane[3].u_gate.enable_retimed``), placed beside
the gate on the free branch, and the retiming flop drives the gate's enable
pin. A decision taken at core edge t is retimed at edge t + 1. The gate's
latch passes the new enable while its clock is low, so edge t + 2 is the first
edge that the region sees started or stopped. The specification allows three
edges, and an assertion in every gate checks it in each bench run.

The retiming flop is clocked at the leaf level like every other sink, while
the gate sits early on the trunk, so the enable has one cycle less the
difference of their clock arrivals to reach the gate. The timer checks it as
a clock-gating check at the gate, setup at SS and hold at FF, and the gate
table gives both slacks with the sequencer flop behind each gate.

While the synchronized core reset is asserted, every retiming flop is held
at 1, so that every region is clocked and reset. The sequencer closes the
idle regions only after the reset ends. In scan shift ``scan_en`` opens every
gate through its test enable.

Ungated sinks
-------------

The ``clk_core`` flops that stay on the free branches are the gates'
retiming flops, the core reset synchronizer, the sequencer, the read sides of
the capture FIFOs, the core sides of the preset handshakes and the core side
of the register block. The generator holds each with its reason,
taken from the RTL, and fails when a flop on a free branch matches none of
them. The gated share table counts the flops behind a gate from the final
netlist against the specification's 90%, with the SRAM clock pins on a row of
their own.

Idle power
----------

The power figures come from two gate-level runs of the routed netlist in the
simulator. The workload run is the testbench's sustained workload (one lane
averaged, correlated and scored against a 48-entry list). The idle run
(``tests/idle_tb.sv``) releases the resets with every clock at its
functional period, starts no training and makes no register access, so the
sequencer closes every region. Both runs start from a random register state
and carry a random word on the RX data bus in every ``clk_dsp`` cycle,
because mission traffic flows whether or not the block trains.

The toggle count and duty of every net of the run are set on the pin that
drives it, and power is reported at TT, the corner of the sign-off power
check, with the extracted parasitics. The SRAM outputs of the simulation
model are unknown outside the cycle after a read, and a net that stays
unknown for a whole run is taken as static. The SRAM power is what the
abstract Liberty gives, so it is an estimate. The specification's SRAM power
for the IR drop check (2.5 mW for each 2048x39 and 0.9 mW for each 128x64) is
not added here, because it is an assumption for that check and would be the
same in both runs.

In the idle run every gated clock is stopped, which the generator checks
from the run's own toggle counts. What is left is the RX data bus with its
buffers, the trunk and the free branches, the ``clk_dsp`` trees with the
write sides of the capture FIFOs, the register block and the leakage of the
whole block. The power table gives both runs by group and by unit.

Regenerating the figures
------------------------

``make trunk-plan`` writes the tables below from a layout folder holding
``6_final.odb`` and ``6_final.v`` (``LAYOUT``, by default the flow's results)
and from the SS, FF and TT parasitics that sign-off extracted
(``TRUNK_PARASITICS``, by default its own output folder). It runs both
simulations again only when the netlist or the benches change. Each check
that it makes is shown to fail on a bad input by ``make trunk-plan-case``.

Figures
-------

.. include:: trunk_plan_tables.rst
