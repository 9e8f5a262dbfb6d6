Sarez-LTO integration notes
===========================

Sarez-LTO is a hard block for one SerDes octal. It sits between the octal
(south) and the PCS (north), trains the eight lanes' TX presets, and carries
the octal's 1,280-bit RX data bus north through two ``clk_dsp`` register
stages. It is one flat level, ``sarez_lto``, on ASAP7, with three
asynchronous clocks and two modes (functional and scan shift).

Every layout figure below comes from a script that runs again on a new
database. The pin, outline, supply and SRAM tables are generated from the
routed DEF, the GDS and the SRAMs' Liberty by ``make pin-table``, which
writes them to ``doc/pin_table.rst``. The clock figures come from ``make
report-clocks``. The layout measured here is the released one (flow at
``0b6d4a7``). The README's Status section lists what is still open.

Outline
-------

.. include:: pin_table.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The origin is the lower-left corner of the die, and the DEF, the GDS and the
LEF abstract share it. The core is inset by 2.16 um (eight rows) on every
side. The block holds standard-cell rows and SRAMs, whose fins must run the
same way as the rest of the die, so it is placed in R0, R180, MX or MY and
never turned by 90 degrees. Only R0 and MY keep the octal's ports on the
south edge and the PCS's on the north. MY also reverses the lane order, so
lane 0 then sits at the east end, and it moves the register port to the east
edge.

Pins
----

Each port group is spread over every second track of its layers within its
own span of the edge. Positions are pin centres along the edge in um, from
the die origin (x on the south and north edges, y on the west edge). Pitch is
the median distance between neighbouring pins of the group, over all its
layers and then layer by layer. For a port with one bit per lane (such as
``lane_sample_valid``) it is the spacing of the lane mouths.

.. include:: pin_table.rst
   :start-after: .. ports-start
   :end-before: .. ports-end

The lane ports face the octal in lane order from west to east. Every port of
a lane (samples, phases and the preset handshake) enters at the mouth of the
logic channel between that lane's two SRAMs, so the octal's lane l should
put its pins under the span given here.

.. include:: pin_table.rst
   :start-after: .. lanes-start
   :end-before: .. lanes-end

The RX data bus runs straight up the bus column, with ``rx_data_out[i]``
leaving close to where ``rx_data_in[i]`` enters. The two edges keep
different gaps for the clock pins (``clk_dsp`` at the foot of the column,
``clk_core`` at the die's midpoint), so most bits are shifted slightly.

.. include:: pin_table.rst
   :start-after: .. bus-start
   :end-before: .. bus-end

Pin shapes are as small as the layer's minimum area allows. The top's wires
must reach them on the same layer.

.. include:: pin_table.rst
   :start-after: .. shapes-start
   :end-before: .. shapes-end

Signals inside the block are routed on M2 to M7, and M8 and M9 carry only
its power mesh. The LEF abstract from ``make views`` gives the top's router
the blockages.

Clocks
------

.. list-table:: Clock entry points
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Entry
     - Distribution inside the block
   * - ``clk_core``
     - 1.41 GHz (709.2 ps)
     - core PLL
     - north edge, at the die's midpoint
     - The port wire drops over the bus column to a trunk of buffers every
       80 um in the band above the lane row, with a regional clock gate at a
       tap for each region and balanced leaf trees below the taps
   * - ``clk_dsp``
     - 1.328125 GHz (752.9 ps)
     - octal
     - south edge, at the foot of the bus column
     - Two trees from buffers at the column's foot, one for bus stage 2 at
       the north end and one for the lane mouths and bus stage 1, balanced
       to one latency
   * - ``clk_reg``
     - 250 MHz (4 ns)
     - management clock
     - west edge, beside the register port
     - One tree for the register block

The pin positions and layers are in the port table above. The three clocks
are asynchronous to each other, and every crossing between them is inside
the block, so the top needs no timing relation between them. The trunk plan
document describes the ``clk_core`` trunk, its taps and regions, and gives
each region's insertion delay and skew.

The PLL and the octal each allow 380 ps of insertion delay on their clock.
We measure it from the clock pin to every sink (flops and SRAM clock pins),
as the midpoint of the early and late arrival with the SDC's derates and
extracted parasitics, and give the latest late arrival too. The figures below
are from ``make report-clocks`` on the released layout (flow at
``0b6d4a7``).

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Budget
     - Sinks
     - SS min / mean / max
     - SS latest late
     - FF min / mean / max
   * - ``clk_core``
     - 380
     - 15,922 flops, 21 SRAMs
     - 316.4 / 332.5 / 353.2
     - 378.6
     - 199.4 / 210.1 / 235.7
   * - ``clk_dsp``
     - 380
     - 5,970 flops
     - 177.9 / 195.0 / 209.2
     - 225.1
     - 121.3 / 133.6 / 142.8
   * - ``clk_reg``
     - none
     - 96 flops
     - 102.2 / 103.5 / 105.7
     - 112.4
     - 67.3 / 68.3 / 70.1

The ``clk_core`` figures include the SRAM clock pins, whose loads come from
the abstract SRAM models, so they are estimates (see SRAM models).

The port budgets below count from the mean clock arrival at the block's port
registers, not from the clock pin. So the octal's and the host's registers
should be clocked at about the same time as our mean arrival at SS and at
FF, and any difference comes out of the port budget on one side of the
boundary. Sign-off holds every port register within 30 ps of that mean, and
we balance the trees to 25 ps.

.. list-table:: Skew and port registers (ps)
   :header-rows: 1

   * - Clock
     - Skew over every sink at SS (target 60)
     - Port registers, largest offset from the mean at SS / FF (target 25)
   * - ``clk_core``
     - 36.8
     - no port registers
   * - ``clk_dsp``
     - 31.3
     - 14.3 / 10.5
   * - ``clk_reg``
     - 3.5
     - 1.3 / 1.0

Port timing
-----------

The budgets are the time outside the block, given in the SDC of each mode as
input and output delays against the mean port-register arrival described
above. Minimum delays are 0, so hold is met inside the block with no help
from outside.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Driver assumed
     - Load assumed
   * - ``lane_sample_valid``, ``lane_sample``, ``lane_phase``, ``lane_preset_ack``
     - ``clk_dsp``
     - 300 ps
     -
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - ``lane_preset_req``, ``lane_preset_taps``
     - ``clk_dsp``
     -
     - 300 ps
     -
     - 3 fF
   * - ``rx_data_in``
     - ``clk_dsp``
     - 340 ps
     -
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - ``rx_data_out``
     - ``clk_dsp``
     -
     - 375 ps
     -
     - 3 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 2.0 ns
     -
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``clk_reg``
     -
     - 2.0 ns
     -
     - 10 fF
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's own clock
     - 212.8 ps
     - 212.8 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's own clock
     - 3.0 ns
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``clk_core``, ``clk_dsp``, ``clk_reg``
     -
     -
     -
     - ``BUFx8_ASAP7_75t_R``
     - 2 fF

The lane and bus budgets assume that the octal and the PCS abut the block,
and the register port's that the host is far away. The scan budgets are 30%
of the shortest functional period and of the 10 ns shift period. Every port
has a buffer inside the block, so the load seen from outside is one buffer
input and the pin's wire. The setup uncertainty is 3%
of each period (21.3 ps on ``clk_core``, 22.6 ps on ``clk_dsp``, 120 ps on
``clk_reg``, 300 ps in shift mode) and the hold uncertainty 8 ps.

RX data bus latency
~~~~~~~~~~~~~~~~~~~

``rx_data_out`` at a ``clk_dsp`` edge equals ``rx_data_in`` sampled two edges
earlier, exactly, in every mode of the training logic and while any reset is
asserted, because the PCS is timed to that latency. Stage 1 sits within
30 um of the south pins and stage 2 within 30 um of the north pins. The
stages have no reset, so the output is unknown for the first two cycles after
power-up. Both stages count in the block's flops and in its ``clk_dsp``
tree.

Resets
------

Each reset is active low and asynchronous to every clock. Inside the block a
two-flop synchronizer on its own clock turns it into a synchronous reset, so
it takes effect two edges after it is asserted and ends two edges after it is
released. Each reset port is timed with a maximum delay of one period of its
clock to its synchronizer and no hold check.

Every reset must stay low for at least 32 ns while all three clocks run. That
is eight ``clk_reg`` cycles, or 45 whole ``clk_core`` and 42 whole
``clk_dsp`` cycles. It covers every domain's synchronizer, the synchronized copy of the
reset that each crossing passes to its other side, and the regional clock
gates, which are held open while the core reset is asserted so that every
region is reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - What a reset of this domain alone does
   * - ``rst_core_n``
     - ``clk_core``
     - Abandons any run and clears configuration, results and errors. The
       capture FIFOs drop samples until it ends, register accesses end with
       ``reg_error``, and an open preset transfer finishes with its taps.
       The candidate list keeps its contents.
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - Resets the capture FIFOs' write side, which abandons averaging, and
       drops ``lane_preset_req``. A preset that the core still holds is sent
       again after the reset. The RX data bus keeps passing data.
   * - ``rst_reg_n``
     - ``clk_reg``
     - Resets the register port. An access in progress is dropped without
       ``reg_ack``, and its request must fall before ``rst_reg_n`` rises.

The interface document (Sarez-LTO interface, Clocks and resets) gives the
full behaviour, including the first access after each reset.

Power
-----

The block has one supply pair. Its grid runs from M1 and M2 rails through M5
and M6 straps at a 5.4 um pitch (which also cross the SRAMs' M4 supply rails)
and M7 risers to a mesh of M8 and M9 straps at a 10.8 um pitch. The supply
pins are the M9 straps, which run the full height of the core, and the top
joins the block there.

.. include:: pin_table.rst
   :start-after: .. supplies-start
   :end-before: .. supplies-end

Sign-off checks static IR drop at TT (0.7 V) against 2.5% of the supply on
each rail, with the power of the sustained workload of the testbench and
each SRAM at the power assumed in the SRAM table below. Its sources are every
M9 strap along its whole length, held at the ideal supply. On the released
layout this gave 134.6 mW in all, and a worst drop of 1.81% (12.7 mV) on
``VDD`` and 2.23% (15.6 mV) on ``VSS``, both at the ``clk_dsp`` tree's
buffers at the foot of the bus column.

Note that these are the block's own share. The top's drop down to our M9
straps adds to them, and the two levels must share the 2.5%. A top that
reaches the straps only at bumps or at a few vias, rather than along their
length, will also raise the drop inside the block, so the block should be
analysed again with the top's real source points. The power and drop rest on
the assumed SRAM power, so they are estimates.

SRAM models
-----------

The 21 SRAMs are the kit's abstract ``fakeram7`` models. They have a LEF and
a Liberty view, but no transistor layout, so they are black boxes to DRC and
LVS. Their Liberty has one typical corner, which every timing run loads at
both SS and FF. The SDC gives their cells a derate of 10% early and late,
twice the 5% of the standard cells, in place of the missing corners. Their
Liberty power is no real estimate, so the power that the requirements assume
for each macro is added to it for the power and IR-drop checks.

.. include:: pin_table.rst
   :start-after: .. srams-start
   :end-before: .. srams-end

Every figure that depends on these models is an estimate: the ``clk_core``
insertion delay and skew at the SRAM clock pins (each loads its leaf net
with the 25 fF above), the timing of every path into or out of an SRAM, the
power, and the IR drop. The Liberty timing views of the block inherit the
same estimates.

Scan and modes
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - Clock gates
   * - Functional (``func``)
     - ``clk_core`` 709.2 ps, ``clk_dsp`` 752.9 ps, ``clk_reg`` 4 ns
     - 0
     - follow their enables
   * - Scan shift (``shift``)
     - every clock at 10 ns (100 MHz) from the tester
     - 1
     - held open

Every flop is on one of 32 scan chains, and each chain holds flops of one
clock domain only. ``scan_in[n]`` and ``scan_out[n]`` belong to chain n and
are timed on that chain's clock. Each flop inverts the chain's data,
because the kit's scan flop has only an inverted output, so a chain's
polarity follows its count of flops and inverters (``make scan-shift``
traces it for every chain). ``scan_out`` is tied low in the RTL and is
driven by the chains once they are stitched after placement, so an RTL
simulation of the top sees it low.

.. list-table:: Scan chains (``make scan-shift`` on the released netlist)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0
     - ``clk_reg``
     - 96
   * - 1 to 5
     - ``clk_dsp``
     - 1,194
   * - 6 to 31
     - ``clk_core``
     - 612 or 613

``scan_en`` has a buffer tree of its own. It must be 0 in functional mode.

Views
-----

``make views`` builds the hand-off views from the routed database in the
layout folder that ``VIEWS_LAYOUT`` names (by default the flow's results).
It writes them all into ``build/views/`` with a list of their sizes and
checksums (``SHA256SUMS``). The LEF, Liberty and SDC views are also kept in
``views/``, and each sign-off run compares those with a rebuild from the
same database. The GDS, netlist and SPEF are too large to keep and are named
by their checksums.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/views/sarez_lto.gds``
     - The routed layout, top cell ``sarez_lto``
   * - Netlist
     - ``build/views/sarez_lto.v``
     - The final netlist, with the scan chains stitched
   * - LEF abstract
     - ``views/sarez_lto.lef``
     - Outline, signal pins on their edges, supply pins and the blockages
       inside the block
   * - Liberty
     - ``views/sarez_lto_ss.lib``, ``views/sarez_lto_ff.lib``
     - Timing models at SS and at FF, for the functional mode
   * - SPEF
     - ``build/views/sarez_lto_ss.spef``, ``build/views/sarez_lto_ff.spef``
     - Parasitics for SS and FF. The kit has one set of extraction rules,
       so both files are equal. In releases 1.0 and 1.1 they are the layout
       tool's own extraction; from release 1.2 they are OpenROAD's, as
       sign-off extracts (below).
   * - SDC
     - ``views/sarez_lto_func.sdc``, ``views/sarez_lto_shift.sdc``
     - The constraints of each mode in one file, with the clocks propagated
       and each port budget referred to the clock pin of a register at the
       mean arrival

The SPEF and Liberty views of releases 1.0 and 1.1 rest on the layout
tool's extraction, which gives some long nets less delay than the parasitics
that sign-off times. Built on sign-off's parasitics, release 1.1's models
change by up to 20 ps in clock-to-output (``lane_preset_taps[251]`` at SS)
and 16.6 ps in setup (``scan_in[1]`` at FF), and the ``rx_data_out`` paths
read 12 ps less setup slack at SS (run record Parasitics of the hand-off
views). The views of release 1.4 (``views/release_1_4/``, ``make
views-spares``) are characterised on OpenROAD's extraction of the final DEF
(``VIEWS_PARASITICS=extracted``), a session a corner, as those of releases
1.2 and 1.3 are.

Each Liberty view is written in a session that loads only its own corner,
because a session with both corners loaded gives the fast view the slow
clock-to-output, which would hide hold misses at the top. It is written from the functional SDC
without its ``set_driving_cell`` lines, so its arcs hold no port driver's
delay and the top times its own drivers.

The figures in these notes are rebuilt as follows, each with a make variable
that names another layout:

.. list-table::
   :header-rows: 1

   * - Figures
     - Command
   * - Outline, pins, supplies and SRAM models
     - ``make pin-table PIN_LAYOUT=FOLDER``, which fails if a port of the RTL
       has no pin, a pin is off the die edge, two pins overlap, a supply pin
       is missing or the GDS's outline differs from the DEF's
   * - Clock insertion delay, skew and port-register windows
     - ``make report-clocks REPORT_DB=FOLDER/6_final.odb``
   * - Power and IR drop
     - ``signoff run signoff/sarez_lto.toml --only power,ir -D layout=FOLDER``
   * - Scan chain lengths
     - ``make scan-shift NETLIST=FOLDER/6_final.v``
