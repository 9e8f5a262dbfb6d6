Runs
====

One row a run that decided something. Timing is at SS with OCV, uncertainty,
scan flops and clock gates. Up to the trial placement it is with ideal clocks
from the placed database.
Hold is at FF before hold repair. Overflow is global-route overflow where a
global route was run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS core / dsp / reg (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Trial placement, three engines, before timing fixes
     - working tree before ``8bce819``
     - placement
     - -221.0 / +138.2 / +1,424.7
     - -491.8
     - -6.4
     - 50
     - not routed
     - 537.41 x 270.00 um core, 62.6%
   * - Timing fixes outside the engines, three engines
     - ``8bce819``, engine of that time
     - placement
     - -41.0 / +81.2 / +1,491.9
     - -4.5
     - -6.7
     - not run
     - not routed
     - 175,743 cells
   * - One engine, lane sums selected at the top
     - ``6041fad``
     - placement
     - -48.1 / +132.1 / +1,444.1
     - -0.225
     - -6.7
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%
   * - One engine, lane sums ORed at the top
     - ``c33dcbc``
     - placement
     - +12.5 / +117.1 / +1,494.4
     - 0
     - -6.8
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%, 94,126 cells

   * - Engine multiplier split into three registered adder parts (reverted)
     - ``153cdb2``
     - placement
     - -18.2 / -181.5 / +1,528.5
     - -0.386 (8 endpoints, core and dsp together)
     - -6.7
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%, 93,415 cells

   * - First route, one engine
     - ``617d639``
     - GDS
     - -39.7 / not read / not read
     - -1.159
     - met
     - 16 at global route
     - 6
     - 502.96 x 246.24 um die
   * - Gap between neighbouring lanes' SRAMs
     - ``617d639``
     - GDS, whole sign-off
     - -23.3 / +65.6 / +452.5
     - -0.675
     - +3.8
     - not read
     - 0
     - 502.96 x 246.24 um die, 63.95%, 115,494 placed cells
   * - SRAM clock pins on own buffers, wide rule on half the tree
     - ``617d639``
     - GDS
     - -6.3 (``clk_core``)
     - -0.028
     - +0.7
     - not read
     - 0
     - 502.96 x 246.24 um die
   * - Scale unit's bit length registered, port buffers
     - ``525152f``
     - GDS
     - -21.9 (``rx_data_out``, ``clk_dsp``)
     - -0.139
     - +8.2
     - 2,719 at global route
     - 0
     - 502.96 x 248.40 um die
   * - Frozen outline: two ``clk_dsp`` trees, scan enable tree, input port buffers kept
     - ``525152f`` (flow at ``f29fc40``)
     - GDS, whole sign-off
     - met in both modes at both corners (sign-off's slack check)
     - 0
     - met
     - not read
     - 0
     - 502.956 x 248.40 um die, 63.1%, 117,710 standard cells
   * - Closure: engine's leaf buffers in its region, scan enable tree sized with its case analysis off, ECO
     - ``525152f`` (flow at ``0b6d4a7``)
     - GDS after the ECO, whole sign-off
     - met in both modes at both corners: worst setup +16.5 ps (sign-off's slack check)
     - 0
     - +3.5
     - not read
     - 0
     - 502.956 x 248.40 um die, 63.3%, 117,469 standard cells
   * - Release 1.0: aspect goal on the die's figures, record, then release runs from clean checkouts
     - ``525152f`` (flow at ``0b6d4a7``)
     - GDS after the ECO, whole sign-off with ``--release``
     - met in both modes at both corners: worst setup +16.5 ps (sign-off's slack check)
     - 0
     - +3.5
     - not read
     - 0
     - 502.956 x 248.40 um die, 63.3%, 117,469 standard cells
   * - Release 1.1, first attempt: threshold swaps timed on the flow's parasitics
     - ``525152f`` (release 1.0's layout)
     - leakage stage, sign-off's slack and electrical checks
     - three setup misses, worst -11.6 ps (sign-off's slack check)
     - -0.016
     - not read
     - not read
     - 0
     - SS leakage 1.205 of 3.160 mW, 3.23% SLVT
   * - Release 1.1, second attempt: parasitics extracted as sign-off does
     - ``525152f`` (release 1.0's layout)
     - leakage stage, sign-off's slack and electrical checks
     - met, worst setup +10.0 ps; 27 scan enable pins over the slew limit (worst 345.7 ps)
     - 0
     - +3.2
     - not read
     - 0
     - SS leakage 1.169 of 3.160 mW, 2.97% SLVT
   * - Release 1.1: cells without a timed output keep their threshold
     - ``525152f`` (release 1.0's layout, flow at ``7ea90af``)
     - leakage stage, whole sign-off
     - met in both modes at both corners: worst setup +10.0 ps (sign-off's slack check)
     - 0
     - +3.2
     - not read
     - 0
     - SS leakage 1.171 of 3.160 mW, 3.00% SLVT, 117,469 standard cells

   * - Release 1.2, first spare build: groups in free sites, tie nets routed with every other wire held
     - ``525152f`` (release 1.1's layout)
     - spare stage, scratch route
     - not timed
     - not timed
     - not timed
     - 0
     - 74 input pins with no access point under held second-metal wires
     - 161 groups, 2,864 spare cells
   * - Release 1.2: inputs placed under free second-metal tracks
     - ``525152f`` (release 1.1's layout)
     - spare stage, scratch route
     - not timed
     - not timed
     - not timed
     - 0
     - 334 violations left, 249 shorts of held wires with the spares' own second-metal shapes
     - 161 groups, 2,864 spare cells
   * - Release 1.2: spares' second-metal shapes kept clear of wires, three groups in the bus column's centre routed with their neighbours
     - ``525152f`` (release 1.1's layout, flow at ``79f4567``)
     - spare stage, own timing on OpenROAD's parasitics
     - met; worst +8.85 ps at ``rx_data_out[714]`` in the layout tool's reading of the output budget, +10.00 ps at the engine multiplier
     - 0
     - +3.22
     - 0
     - 0 (scratch route)
     - 158 groups, 2,824 spare cells, largest distance 26.9 um
   * - Release 1.2: record run from a clean checkout
     - ``525152f`` (release 1.1's layout, flow at ``adafb92``)
     - spare stage, whole sign-off with ``--record``
     - met in both modes at both corners: worst setup +9.8 ps at ``u_corr.entry[53][32]`` (sign-off's slack check), 0.17 ps short of the release's +10 ps target
     - 0
     - +3.22
     - not read
     - 0 (DRC deck and LVS pass)
     - 158 groups, 2,824 spare cells, 120,451 standard cells
   * - Release 1.2: release run from a clean checkout
     - ``525152f`` (release 1.1's layout, flow at ``adafb92``, record at ``24cdbb7``)
     - spare stage, whole sign-off with ``--release``
     - met in both modes at both corners, as in the record run (+9.8 ps); the record check passed
     - 0
     - +3.22
     - not read
     - 0 (DRC deck and LVS pass)
     - 158 groups, 2,824 spare cells, 120,451 standard cells
   * - Release 1.3: ECO stage, working build
     - release 1.3's RTL as patches (``15a6891``), flow at ``cecb2c6``
     - metal-only ECO on release 1.2's final database, own timing on the stage's extraction
     - met in both modes: worst setup +8.85 ps at SS (``rx_data_out[714]``, the bus outputs read low in the own timing), 61 endpoints under 10.5 ps against 66 before; sign-off's ``equiv``, ``rtl`` and ``frozen`` pass (``--only``)
     - 0
     - +3.21
     - not read
     - 0 router violations on the touched and guarded nets
     - 120,451 standard cells, 1 spare used, 24 nets rerouted
   * - Release 1.3: record run from a clean checkout
     - release 1.3's RTL as patches (``15a6891``), flow at ``cecb2c6``, checkout ``06ddc93``
     - ECO stage, whole sign-off with ``--record``
     - met in both modes at both corners: worst setup +9.97 ps at the engine multiplier's ``sum_q[22]``, 0.03 ps short of the release's +10 ps target
     - 0
     - +3.20
     - not read
     - 0 (DRC deck and LVS pass)
     - 120,451 standard cells, 1 spare used, 24 nets rerouted
   * - Release 1.3: release run from a clean checkout
     - release 1.3's RTL as patches (``15a6891``), flow at ``cecb2c6``, checkout ``341bb56`` (record at ``1faf937``)
     - ECO stage, whole sign-off with ``--release``
     - met in both modes at both corners, as in the record run (+9.97 ps); the record check passed
     - 0
     - +3.20
     - not read
     - 0 (DRC deck and LVS pass)
     - 120,451 standard cells, 1 spare used, 24 nets rerouted
   * - Release 1.3: guard across crossings (``ECO_GUARD_ACROSS=1``), working build
     - flow of this commit, not released
     - ECO stage, sign-off's ``--only slack``
     - met in both modes at both corners: worst setup +10.000 ps at ``sum_q[22]``
     - 0
     - +3.33
     - not read
     - 0 router violations
     - 120,451 standard cells, 1 spare used, 35 nets rerouted
   * - Release 1.3: same, two guard rounds (``ECO_GUARD_ROUNDS=2``), working build
     - flow of this commit, not released
     - ECO stage, sign-off's ``--only slack``
     - met in both modes at both corners: worst setup +10.026 ps at ``sum_q[22]``
     - 0
     - +3.33
     - not read
     - 0 router violations
     - 120,451 standard cells, 1 spare used, 35 nets rerouted
   * - Release 1.4, first build of the whole flow
     - ``f95ba91``
     - spare stage, own timing and clock report
     - setup +6.92 ps (own, bus output) / hold +0.61 ps; clock report failed: ``clk_core`` 386.9 ps insertion, 76.0 ps skew
     - 0
     - +0.61
     - not read
     - 0 router violations
     - 119,560 standard cells
   * - Release 1.4, closed-round clock balance
     - ``31c43ed``
     - whole sign-off, ``--record``
     - met in both modes at both corners: worst setup +9.93 ps at ``sum_q[12]``; ``clk_core`` 364.2 ps, skew 35.3 ps
     - 0
     - +0.48
     - not read
     - 0 router violations, 0 DRC
     - 119,550 standard cells, 18,128 um2

Rows from the first route on are timed on the routed database with
propagated clocks and extracted parasitics, read in one session with both
corners loaded, except where a whole sign-off run is named.

Records: First synthesis and the engine count, Operand width of the solve
engine, Placement of the trial netlist, Clock trees of the first full pass,
First routing of the full design, Sign-off of the first full pass,
Closure of the routed design, Sign-off of release 1.0, Mutant survivors of
the top-level testbench, Unknown values from an all-unknown start,
Leakage recovery of release 1.1, Parasitics of the hand-off views, Spare
cells of release 1.2, Metal-only ECO of release 1.3, and Reset mends and layout of release 1.4.
