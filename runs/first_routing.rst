First routing of the full design
================================

The first routed runs took the one-engine netlist through the clock trees,
global and detailed routing, fill and GDS in the flow's stages. Each run
from the floorplan to the GDS takes about four minutes on eight threads, so
every change below was judged on a routed database.

Routed runs
-----------

The first route left six M4 spacing violations, one between each pair of
neighbouring lanes' SRAMs. The mirrored macro of one lane and the upright
macro of the next stood back to back with their obstructions 28 nm apart,
where the kit's spacing table asks 72 nm for wide metal. Four sites (0.216
um) now separate them, and the routes since have had no violation.

::

    violation type: Metal Spacing
        srcs: inst:lane\[0\].u_avg.u_bank1.u_macro inst:lane\[1\].u_avg.u_bank0.u_macro
        bbox = (87.0740, 2.1600) - (87.1020, 168.7600) on Layer M4

The first whole sign-off run (see Sign-off of the first full pass) read a
final netlist that the netlist reader refused, because the trunk's nets took
the names of their buffers. The nets are now named apart.

With clean routing, the core clock reached its sinks at 289 to 378 ps at SS
(89 ps of skew), and setup missed by 23.3 ps (TNS -0.675 ns). The spread came
from the engine's tree, whose four SRAM clock pins had been hung on leaf nets:
each pin's 25 fF doubled the load of a leaf buffer, and the flops on those
leaves saw up to 162 ps of slew. Each SRAM clock pin now has a buffer of its
own, a copy of the nearest leaf driver fed from the same net. A non-default
rule on half of the tree's levels (double width and spacing) and a 45 ps slew
aim took setup from -23.3 to -6.1 ps on its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Router DRC
     - ``clk_core`` insertion at SS (ps)
     - ``clk_core`` skew (ps)
     - ``clk_dsp`` insertion and skew (ps)
     - Setup WNS / TNS at SS
     - Hold WNS at FF
   * - First route
     - 6
     - not measured
     - not measured
     - not measured
     - -39.7 ps / -1.159 ns
     - met
   * - Gap between lanes' SRAMs
     - 0
     - 289 to 378
     - 88.8
     - 196 to 226, 30.2
     - -23.3 ps / -0.675 ns
     - +3.5 ps
   * - Non-default rule on half the tree, 45 ps slew aim
     - 0
     - 308 to 383
     - 74.7
     - 190 to 217, 27.0
     - -6.1 ps / -21 ps
     - +5.9 ps
   * - SRAM clock pins on buffers of their own
     - 0
     - 313 to 359
     - 46.2
     - 189 to 214, 24.5
     - -6.3 ps / -28 ps
     - +0.7 ps

Figures are from the routed database with the flow's extracted parasitics,
read by a session with both corners loaded, over every flop and SRAM clock
pin of each domain. The setup misses that remain are in the engine's scale
unit, where the bit length of the 63-bit diagonal entry is found in a chain
of about twenty gates in the same cycle as the shifts that depend on it.

Scale unit, port buffers and the frozen outline
-----------------------------------------------

With the bit length registered a cycle ahead of the shifts, the worst
``clk_core`` path on the routed layout went from -23.3 to +30.5 ps, and a
candidate takes 897 cycles. The same run first buffered every port, and the
outputs of the bus then missed by up to 57 ps: the port buffers sat where
global placement left them, up to 35 um from their pins, and buffers that
repair added after the tree were pushed out of the column's fences. Moving
every port buffer onto its pin overflowed global routing (22,000 tracks at
the foot of the column, where the 1,280 input buffers piled up), so that was
dropped. Repair after the tree now puts its bus buffers into the stage
fences, which left the outputs at -21.9 ps against the mean arrival of the
lane clock's port registers, since stage 2 at the top of the column was
clocked 38 ps after them. Splitting ``clk_dsp`` into a tree for stage 2 and
one for the rest, balanced to one latency, met it.

Sign-off's electrical check had also found 17 scan enables with up to 387 ps
of slew, because repair leaves a port under case analysis unbuffered unless
asked, and one input port whose buffer repair had rebuilt into an inverter
pair. Repair after placement now buffers ``scan_en`` with a fifth of every
slew and capacitance limit in hand, and the input port buffers are kept from
repair.

The routed layout on the frozen outline (``f29fc40``) has no router
violation and meets setup and hold in both modes at both corners in the
whole sign-off run. Its netlist is the one that CI proves equal to the RTL.
