Leakage recovery of release 1.1
===============================

Release 1.0 used SLVT wherever timing repair put it, 21.66% of the standard
cells, and had no leakage pass. Release 1.1 starts from release 1.0's final
database and moves cells to a higher threshold in the same footprint (SLVT to
LVT, LVT to RVT). Nothing else changes: placement, wires, fill and the clock
network are release 1.0's, so the layout needs no new routing, only a new
GDS. The stage is ``make leakage`` (``flow/leakage.tcl``), and it takes about
two minutes on eight threads.

How the swaps are chosen
------------------------

Setup is timed at SS alone, in the functional mode, with the sign-off
uncertainty and the 5% derates of ``constraints/common.tcl``. The shift mode
runs every clock at 10 ns and bounds nothing here. Hold only gains from
slower data cells, and the clock network does not change, so hold is left to
the sign-off run.

A round offers every cell whose worst path would stay above the guard plus
the round's margin after its own delay grows by the step's ratio (1.25 from
SLVT to LVT, 1.32 from LVT to RVT, the largest seen in the slow Liberty on
BUFx4, INVx2, NAND2x1, NOR2x1, XOR2x2 and AO22x1). The offers are taken in
the order of leakage saved for the slack used. The paths that then fall
below their guard give back the round's swaps that saved least for the slack
they took, first those on the path, then those beside it (a load on a path
net, or a driver of a side input whose slower edge sets the slew at a cell
on the path). Seven rounds run with margins of 60, 30, 15, 8, 4, 2 and 0 ps.
The guard is +10 ps at every setup endpoint, or the endpoint's release 1.0
slack where that was less.

Some cells keep their threshold by rule:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - SLVT leakage at SS (mW)
     - Reason
   * - Clock network (trunk, regional gates, leaf buffers, delay cells)
     - 939
     - 0.4077
     - Insertion and skew stay release 1.0's
   * - Registers and clock gates
     - 995
     - 0.0239
     - Their clock pins load the tree
   * - Port buffers and their dont-touch chains
     - 825
     - 0.0843
     - The boundary's load and drive stay release 1.0's
   * - Cells with no timed output (scan enable tree, ties)
     - 198
     - 0.0017
     - Sign-off judges their slew without the case analysis on ``scan_en``

Parasitics
----------

The first attempt timed the swaps on the flow's own SPEF. Its whole result
met +10 ps there, but sign-off found three setup misses (worst -11.6 ps into
``u_corr.sample[12]``). Timing the same database on sign-off's parasitics
gave sign-off's -11.58 ps, and on the flow's +15.65 ps: the layout tool's
extraction gives smaller delays on some long nets than sign-off's. The stage
now extracts release 1.0's wires with OpenROAD from the DEF
(``flow/extract.tcl``) and times on that. Since only cell masters change, one
extraction serves every round.

The second attempt also broke the slew limit on 27 pins of the scan
enable's buffer tree (worst 345.7 ps at ``load_slew32086/A``, limit 320 ps).
In the functional mode that tree is held constant by case analysis, so it has
no arrival in the stage and its slew is never computed, while sign-off
judges slew without the case analysis. Cells with no timed output now keep
their threshold, which left slew at release 1.0's worst of 304.2 ps.

Result
------

Leakage of the standard cells, from ``make leakage-report`` on both final
DEFs in one run with the same Liberty (state-independent leakage on VDD):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.0
     - Cells 1.1
     - SS 1.0 (uW)
     - SS 1.1 (uW)
     - TT 1.0 (uW)
     - TT 1.1 (uW)
     - FF 1.0 (uW)
     - FF 1.1 (uW)
   * - SLVT
     - 25,447 (21.66%)
     - 3,525 (3.00%)
     - 2,753.33
     - 714.24
     - 453.13
     - 118.08
     - 290.81
     - 76.07
   * - LVT
     - 13,542
     - 14,402
     - 227.77
     - 231.47
     - 23.52
     - 23.86
     - 12.80
     - 12.97
   * - RVT
     - 78,480
     - 99,542
     - 179.20
     - 225.51
     - 13.07
     - 16.45
     - 8.57
     - 10.81
   * - Total
     - 117,469
     - 117,469
     - 3,160.31
     - 1,171.22 (37.06%)
     - 489.72
     - 158.39 (32.3%)
     - 312.18
     - 99.85 (32.0%)

Cells swapped: 11,513 SLVT to LVT, 10,409 SLVT to RVT and 10,653 LVT to RVT
(32,575 in all, 1,989.09 uW saved at SS). The FF Liberty is at 0 C and the TT
one at 25 C, so FF leaks less than TT.

The stage's own log, on sign-off's parasitics, gives the setup endpoints at SS
near zero:

.. list-table::
   :header-rows: 1

   * - Endpoints with setup slack below
     - Release 1.0
     - Release 1.1
   * - 10 ps
     - 2
     - 2
   * - 20 ps
     - 12
     - 1,006
   * - 50 ps
     - 133
     - 3,367

The two below 10 ps keep their release 1.0 slack. In sign-off's slack check
the worst setup paths at SS are now the engine's multipliers, at the guard:

::

    0.0100 lanes[0].u_datapath.u_hi_mult.operand[10] -> u_hi_mult.sum_q[24]
    0.0100 lanes[3].u_datapath.u_hi_mult.operand[7]  -> u_hi_mult.sum_q[22]
    0.0101 lanes[0].u_datapath.u_lo_mult.double_q[4] -> u_lo_mult.sum_q[18]
    0.0101 lanes[1].u_datapath.u_hi_mult.double_q[1] -> u_hi_mult.sum_q[8]
    0.0150 u_rx_pipe.stage1[270] -> u_rx_pipe.stage2[270]

The whole sign-off run with ``--release`` from a clean checkout of
``da93b4d`` ended as follows (excerpt):

::

    PASS  frozen       7 of 7 items passed, 458 s
    PASS  electrical   13 of 13 items passed, 516 s
    PASS  slack        36 of 36 items passed, 531 s
    PASS  power        5 of 5 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 3089 s
    PASS  clocks       22 of 22 items passed, 3893 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarez_lto_leakage: 31 passed; not applicable: antenna, levels, faults

Its figures: ``setup_slack_ns`` 0.010039, ``hold_slack_ns`` 0.003233,
``power_mw`` 133.228, ``leakage_power_mw`` 2.8186, ``cells_resized`` 32,575,
``cells_added``, ``cells_removed`` and ``cells_moved`` 0, ``nets_rerouted`` 0.

What stops further recovery
---------------------------

Of the 0.714 mW that SLVT still leaks at SS, 0.408 mW is the clock network,
which stays as it is. The port buffers keep 0.084 mW. Of the 1,909 SLVT
cells that could move, 834 (0.089 mW) have less than 20 ps through them and
544 (0.054 mW) between 20 and 50 ps. The other 531 (0.054 mW) have more than
50 ps but were given back when a path beside them fell below its guard. The
give-back is coarse there, and a finer one would save at most that 0.054 mW,
under 2% of release 1.0's leakage.

Not checked here
----------------

Hold and the shift mode are left to sign-off. Hold at FF came out at
+3.2 ps against release 1.0's +3.5 ps: higher-threshold loads present less
capacitance, so their drivers are a little faster.
