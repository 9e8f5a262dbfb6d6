Closure of the routed design
============================

This record covers the work from the first full pass (flow at ``f29fc40``,
SIGNOFF FAIL with clocks and electrical failing) to the closed layout. It
goes class by class in the order of the closure plan. The outline, the RTL
and every constraint stayed as they were: no uncertainty, derate, port
budget or period was changed, and no exception was added.

Each trial was judged on ``signoff run --only slack,electrical`` on a copy of
the flow's final files and on our own clock report, before the one whole run
at the end. The whole run's figures are in the last section.

Legality
--------

The first full pass was already legal: no unconstrained endpoint, no
constraint that matches nothing, macros on grid and unturned, supplies
connected, every net routed, no router or deck DRC. Two changes in this round
broke routing on the way and were taken back.

Our first fix for the clock class also made global-route repair ours
(``SKIP_INCREMENTAL_REPAIR`` with the same commands in a hook), so that its
new cells could join the fences. The hold cells that it added to bus stage 1
then joined the stage's fence near the bus pins, and detailed routing stuck at
about 200 violations after 20 iterations, all at the two ends of the bus
column. With the stock repair back, routing converged in 9 iterations.

The first ECO rounds rerouted the bus pins' own nets: padding of near-miss
hold ends put 650 cells on the stage 1 inputs, legalization moved the port
buffers, and the router could not clear the pins at the die's edge (5,000
violations, then 890 with the other cells locked). The ECO now locks every
cell that it did not add or resize, holds the bus ports' nets and the cells
on them during timing repair, and stops repair from padding ends that meet
hold (``ECO_HOLD_MARGIN`` of -0.1 ps). Its two routing rounds then end with
0 violations after 4 and 3 iterations.

Clock trees
-----------

The clock slew misses at TT (109.9 ps at worst, 2,251 pins) were the
engine's leaf buffers. The detailed placer keeps a cell outside a group out
of a region, so every leaf buffer of the engine's tree was pushed to the row
under the engine's region, 90 to 125 um of wire from its 50 to 65 flops:

::

    DRV clkbuf_leaf_65__0020_/Y  BUFx24_ASAP7_75t_SL fo 65 wl 125.7 max 109.9 at 139266 171720
    DRV clkbuf_leaf_64__0020_/Y  BUFx24_ASAP7_75t_SL fo 61 wl 124.8 max 101.8 at 146286 172260
    DRV clkbuf_leaf_60__0020_/Y  BUFx24_ASAP7_75t_SL fo 65 wl 113.4 max  98.7 at 138348 172800

After the tree is built, each tree buffer whose loads' middle lies in the
engine's region now goes back there and joins the region's group, leaves
first (``flow/engine_members.tcl``, 191 buffers), and repair's cells that
stand in the region join it too. The same change left the core skew at 74 ps
on the routed trees, with the engine's SRAM clock pins 30 to 40 ps after its
flops and the taps' means 336 to 375 ps apart, because the first balance
reads the placement's wire estimate.

The ECO (``flow/eco.tcl``) balances the taps again on the extracted routed
trees. It takes the target that whole delay cells reach most closely, adds a
BUFx4_ASAP7_75t_L (26 ps at SS) after the gate of an early tap or takes out
one that the first balance put at a late one, and moves an SRAM clock pin
that comes more than a cell's delay after its tap's registers one level up
its tree:

::

    [INFO FLW-0973] Clock balance: tap means 335.9 to 375.1 ps, target 352.4 ps, within 9.9 ps of it.
    [INFO FLW-0974] Clock balance: 1 delay cells added, 6 taken out.
    [INFO FLW-0972] SRAM clock pin engine\[0\].u_engine.u_bank2.u_macro/clk: 40.1 ps after its tap's registers, moved up to clknet_2_2_0__0020_.

The regional gates stay in the band at their taps, as before. An attempt to
let the SRAM buffers of the engine's SRAMs join the group from the macro's
own group changed nothing, because the SRAMs are not members of it; the
region is now found from the SRAM's position.

Setup
-----

Setup at SS stayed met in both modes through every run. Before the ECO it
read -101.5 ps in the flow's own extraction on the last layout, in bus stage
1, after the scan enable's tree had been rebuilt; the ECO's setup repair took
it to +5.7 ps there, and sign-off read +16.5 ps. Shift mode has over 6 ns in
hand.

Hold
----

Hold at FF stayed met with the 8 ps uncertainty in both modes. The ECO
repairs only the ends that miss (two to seven ends in each run, after the
clock balance moved some captures), and sign-off's worst hold went from
+1.6 ps to +3.5 ps, a scan hop from ``u_reg.host_wdata[28]`` into the
generator's SRAM write data.

Electrical and power
--------------------

The 343 slew misses at SS were the scan enable's tree into bus stages 1 and
2. ``scan_en`` is held by case analysis in both modes, and with the case
analysis in place the timer gave the tree's nets no input slew, so repair
sized the tree for slews that sign-off never sees. With it off the timer
reads what sign-off reads:

::

    PIN slew 272.7  net net3329 driver rebuffer3329/Y INVx2_ASAP7_75t_R fanout 18   (case analysis on)
    PIN slew 492.1  net net3329 driver rebuffer3329/Y INVx2_ASAP7_75t_R fanout 18   (case analysis off)

The repair after placement and both of the ECO's limit rounds now run with
``scan_en``'s case analysis off. The ECO also lets repair size the input port
buffers, which are otherwise held so that timing repair keeps them, and puts
back a buffer at any input port that meets logic. ``lane_preset_ack[7]`` had
lost its buffer in timing-driven global placement; it passes since the ECO
checks the ports after every repair.

Function and logic
------------------

No RTL changed. In the whole run the bench's twelve runs, the gate-level
runs on the final netlist, equivalence of the final netlist with the RTL,
rtl, structure and crossings pass. Mutants catch 27 of 30 (17 of 20 in
control logic) and coverage is 100% of lines and 99.57% of branches, with
the same three survivors as before.

Goals
-----

The die and the bench's cycle counts did not change. The aspect ratio goal
still errors, because the specification's limit names ``width_um`` and
``height_um``, which no run gives; it stays in ``signoff/pending``.

Whole run
---------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on commit ``9ad7431`` (the
flow's layout of ``0b6d4a7``) took 65 minutes, most of it in the clocks
check. Verdict: SIGNOFF OPEN, 28 checks passed, goals open, and frozen,
antenna, levels, faults and record not applicable (this run wrote
``runs/signoff.csv``). The own scripts before it passed: four-state reset
check, scan shift through all 32 chains, the clock report at SS and FF, and
the design report.

::

    PASS  clocks       22 of 22 items passed, 3594 s
    PASS  electrical   13 of 13 items passed, 543 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  ir           2 of 2 items passed, 2090 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN sarez_lto (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (``f29fc40``)
     - Closed layout (``9ad7431``)
   * - Clock slew at register pins, TT
     - 109.9 ps, 2,251 of 21,988 pins over 60 ps
     - 46.0 ps, 0 pins over
   * - Slew at SS, pins over 320 ps
     - 343 (worst 502 ps)
     - 0 (worst 304.2 ps)
   * - Input ports that meet logic
     - 1 (``lane_preset_ack[7]``)
     - 0
   * - Worst setup, SS
     - +22.6 ps
     - +16.5 ps
   * - Worst hold, FF
     - +1.6 ps
     - +3.5 ps
   * - ``clk_core`` skew over every sink, SS (own report)
     - 73.3 ps
     - 36.8 ps
   * - ``clk_core`` / ``clk_dsp`` insertion at the latest sink, SS (own report)
     - 337.7 / 220.1 ps
     - 353.2 / 209.2 ps
   * - IR drop, VDD / VSS
     - 1.76% / 1.58%
     - 1.81% / 2.23%
   * - Power of the workload, TT
     - 127.2 mW
     - 134.6 mW
   * - SLVT share of cells
     - 16.58%
     - 21.66%
   * - Standard cells routed
     - 117,710
     - 117,469

The fixes of the clock and electrical classes moved others: power rose by
7.4 mW, the drop on VSS rose to 2.23% with its worst point at the
``clk_dsp`` buffers at the foot of the bus column, the SLVT share rose by 5
points, and setup lost 6 ps. We did not break these down by cause.

Not checked
-----------

Sign-off's clocks check takes about an hour, so the trials read clock slew
with a script of our own on sign-off's TT parasitics; the whole run's figure
above is sign-off's. The flow's extraction does not take the cut
resistances that sign-off sets, and an attempt to give them to it changed no
figure, so the ECO's timing is a few ps off sign-off's (+5.7 ps setup there
against +16.5 ps at sign-off).
