Parasitics of the hand-off views
================================

The Liberty models of release 1.1 (``views/leakage/``) were characterised on
the layout flow's own SPEF, the layout tool's extraction, which ``make views``
copies for SS and FF. Sign-off times the same wires on OpenROAD's extraction
of the final DEF, and on some long nets that gives more delay than the flow's
SPEF. The views can now be built on sign-off's parasitics with
``VIEWS_PARASITICS=extracted``, which extracts the final DEF in OpenROAD in a
session a corner (``flow/views/extract.tcl``) and characterises the Liberty
from those files. Everything else in ``make views`` is unchanged, and the
default stays ``VIEWS_PARASITICS=flow``. We built release 1.1's layout both
ways and compared them.

How sign-off extracts
---------------------

We ran only the parasitics check of release 1.1 and read the scripts and
command lines it logged. Sign-off extracts once, in one OpenROAD session on
the database it writes from the final DEF. It gives the cuts the kit's via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8 and V9), because the technology LEF has none. It then defines one process
corner at model index 0 and extracts with the platform's
``rcx_patterns.rules``. That file holds a single density model, and the kit
has no other rule set, so there is nothing to tell the corners apart. The
SPEF files that sign-off times at SS, FF and TT are one and the same file
(213,719,424 bytes each, equal under ``cmp``).

So the kit's single rule set gives equal files for both corners. Our
extraction does the same with its own script. It reads the corner's Liberty
only so that the platform's RC settings set the via resistances in the right
units, and it writes the SPEF with an empty date so that a rebuild repeats.
Our SS file equals sign-off's apart from that date line, and our SS and FF
files are identical (sha256 ``ac0d7a7f...`` for both). Note that the platform
sets no resistance on V9, which carries only the grid and is not extracted.

::

    PASS  parasitics   3 of 3 items passed, 1209 s
    SIGNOFF PARTIAL sarez_lto_leakage (not signed off): 1 passed; not run: ...

Port timing
-----------

Each port group was timed in the layout tool, in the functional mode with
``constraints/func.sdc`` read as the flow and sign-off read it, at one corner
a session. The flow's columns use the flow's SPEF and the extracted ones use
our extraction. The last column is sign-off's own figure on the same
extracted parasitics, the worst endpoint of its slack list whose path starts
or ends at the group's ports. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Check
     - Flow SPEF
     - Extracted
     - Change
     - Sign-off
   * - SS
     - ``lane_*`` in
     - setup / hold
     - 24.92 / 35.78
     - 24.62 / 37.23
     - -0.30 / +1.45
     - 24.64 / 37.27
   * - SS
     - ``lane_*`` out
     - setup / hold
     - 51.43 / 82.98
     - 61.78 / 86.34
     - +10.35 / +3.36
     - 75.72 / 111.52
   * - SS
     - ``rx_data_in*``
     - setup / hold
     - 22.38 / 45.65
     - 26.93 / 44.39
     - +4.55 / -1.26
     - 27.13 / 44.48
   * - SS
     - ``rx_data_out*``
     - setup / hold
     - -1.92 / 112.32
     - -13.97 / 100.21
     - -12.05 / -12.11
     - 16.50 / 130.48
   * - SS
     - ``reg_*`` in
     - setup / hold
     - 1470.56 / 51.78
     - 1480.81 / 51.10
     - +10.25 / -0.68
     - 1481.05 / 65.12
   * - SS
     - ``reg_*`` out
     - setup / hold
     - 1617.67 / 148.20
     - 1617.42 / 146.57
     - -0.25 / -1.63
     - 1621.75 / 150.83
   * - FF
     - ``lane_*`` in
     - setup / hold
     - 184.17 / 7.30
     - 182.05 / 9.56
     - -2.12 / +2.26
     - 182.30 / 9.74
   * - FF
     - ``lane_*`` out
     - setup / hold
     - 226.17 / 33.52
     - 228.76 / 31.76
     - +2.59 / -1.76
     - 239.56 / 48.43
   * - FF
     - ``rx_data_in*``
     - setup / hold
     - 204.16 / 9.73
     - 203.98 / 11.31
     - -0.18 / +1.58
     - 204.43 / 11.56
   * - FF
     - ``rx_data_out*``
     - setup / hold
     - 115.24 / 39.27
     - 111.41 / 41.31
     - -3.83 / +2.04
     - 130.87 / 60.78
   * - FF
     - ``reg_*`` in
     - setup / hold
     - 1673.11 / 16.91
     - 1677.23 / 16.50
     - +4.12 / -0.41
     - 1677.28 / 23.43
   * - FF
     - ``reg_*`` out
     - setup / hold
     - 1762.34 / 68.20
     - 1761.58 / 67.20
     - -0.76 / -1.00
     - 1764.90 / 70.47

Every group moves by 12.1 ps or less. The largest moves, on ``rx_data_out*``
at SS, come mostly from the constraints rather than the wires. The port
budgets count from the register nearest the mean clock arrival, and that
register depends on the parasitics. On the flow's SPEF the ``clk_dsp`` budgets
counted from ``lane[4].u_fifo.storage[2][11]``, on the extracted one from
``u_rx_pipe.stage1[572]``. On the path to ``rx_data_out[9]`` the data arrives
only 2.9 ps later on the extracted SPEF (316.28 to 319.17 ps), while the hold
requirement rises by 15.0 ps and the setup requirement falls by 13.4 ps.

The lane and bus inputs agree with sign-off within 0.4 ps, but the outputs
differ by up to 30.5 ps and the register port's input hold by up to 14.0 ps. For
``rx_data_out[714]`` at SS the data arrives at 549.90 ps in both timers. The
layout tool counts the budget from the early clock arrival of its reference
register (``u_rx_pipe.stage1[572]``, 180.69 ps), while sign-off counts it
from the late arrival of its own (``u_rx_pipe.stage1[700]``, 210.90 ps). Both
registers sit 195.80 ps from the clock port midway between early and late,
so the two picks are equally near the mean. That gives the 30.5 ps between
our -13.97 ps and sign-off's +16.50 ps. Sign-off's figures are the ones that
count, and every one of them is positive. The flow's own timing of the output
budgets is pessimistic by about the same amount.

Liberty arcs
------------

Each arc of the extracted model was read at the committed model's grid points
(interpolated where the grids differ, and only inside the extracted model's
grid) and its largest change kept. Most arcs hardly move. The mean of those
largest changes is +0.10 ps (setup), -0.09 ps (hold) and +0.42 ps
(clock-to-output) at SS, and +0.02, +0.03 and +3.53 ps at FF. Changes above
5 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup arcs
     - Hold arcs
     - Clock-to-output arcs
   * - SS
     - 114 of 3,096
     - 117 of 3,090
     - 819 of 6,548
   * - FF
     - 54 of 3,096
     - 59 of 3,090
     - 1,584 of 6,548

The largest changes, in ps, with the point given as related-pin slew and
constrained-pin slew (or load in fF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin
     - Arc
     - Point
     - Flow SPEF
     - Extracted
   * - SS
     - ``scan_in[8]``
     - setup to ``clk_core``, rise
     - 0 / 10
     - -56.81
     - -72.26
   * - SS
     - ``scan_in[1]``
     - setup to ``clk_dsp``, fall
     - 160 / 312.957
     - 43.31
     - 58.70
   * - SS
     - ``rx_data_in[979]``
     - setup to ``clk_dsp``, rise
     - 0 / 80
     - 83.22
     - 72.06
   * - SS
     - ``scan_in[8]``
     - hold to ``clk_core``, rise
     - 0 / 5
     - 141.54
     - 157.85
   * - SS
     - ``scan_in[4]``
     - hold to ``clk_dsp``, rise
     - 0 / 311.965
     - -79.84
     - -66.26
   * - SS
     - ``lane_preset_taps[251]``
     - ``clk_dsp`` to output, early rise
     - 0 / 92.16
     - 621.13
     - 601.06
   * - SS
     - ``scan_out[8]``
     - ``clk_core`` to output, early fall
     - 0 / 25.78
     - 451.79
     - 469.34
   * - SS
     - ``rx_data_out[267]``
     - ``clk_dsp`` to output, early fall
     - 80 / 23.04
     - 505.96
     - 490.83
   * - SS
     - ``clk_core``
     - insertion, min fall
     - 0
     - 296.21
     - 303.16
   * - FF
     - ``scan_in[1]``
     - setup to ``clk_dsp``, fall
     - 160 / 312.705
     - 10.98
     - 27.58
   * - FF
     - ``scan_in[18]``
     - setup to ``clk_core``, rise
     - 0 / 0
     - -96.73
     - -106.57
   * - FF
     - ``scan_in[1]``
     - hold to ``clk_dsp``, fall
     - 160 / 312.705
     - 40.20
     - 26.08
   * - FF
     - ``scan_in[18]``
     - hold to ``clk_core``, rise
     - 0 / 0
     - 144.03
     - 154.55
   * - FF
     - ``scan_out[8]``
     - ``clk_core`` to output, early fall
     - 0 / 25.78
     - 301.09
     - 317.51
   * - FF
     - ``rx_data_out[399]``
     - ``clk_dsp`` to output, early rise
     - 0 / 184.32
     - 905.88
     - 921.77
   * - FF
     - ``clk_core``
     - insertion, max fall
     - 0
     - 245.89
     - 261.02

The scan ports move most. The ``clk_core`` tree comes out 4 to 7 ps later at
SS and 5 to 15 ps later at FF, and the 54 setup arcs against ``clk_core``
(scan inputs and resets) fall by 7.7 ps on average at SS while its 52 hold
arcs rise by 8.8 ps. The ``clk_dsp`` arcs, nearly all of the model, move by
0.33 ps on average. The full lists are in
``build/view_compare/liberty_{ss,ff}.tsv``.

The extracted variant's hand-off SDC files differ from the committed ones in
three lines each, the reference registers of the three clocks' port budgets
(``clk_dsp`` moves from ``u_rx_pipe.stage1[213]`` to
``u_rx_pipe.stage1[281]``). The LEF, netlist and GDS are the same.

Commands and times
------------------

Every run used four threads (``THREADS=4``), with other runs on the machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``signoff run signoff/sarez_lto_leakage.toml --only parasitics --out build/so_parasitics -j 4``
     - 20 min 12 s (the extraction took 2 min, the rest is the check's timing sessions)
     - PASS, files kept in ``build/so_parasitics``
   * - ``make views VIEWS_LAYOUT=build/flow/results/asap7/sarez_lto/leakage VIEWS_BUILD=build/view_compare/views_flow THREADS=4``
     - 97 s
     - Liberty equal to ``views/leakage/``, LEF and SDC equal to ``views/``
   * - ``make -o finish views VIEWS_BUILD=build/view_compare/views_base THREADS=4``
     - 87 s
     - Liberty, LEF and SDC equal to ``views/``
   * - ``make -o leakage views-leakage-extracted THREADS=4``, twice
     - 456 s and 302 s (extraction 160 s and 133 s at SS, 205 s and 103 s at FF)
     - ``build/views_leakage_extracted``, the same SHA256SUMS both times
   * - ``make views-compare VIEWS_COMPARE_FLOW=build/view_compare/views_flow THREADS=4``
     - 45 s
     - ``build/view_compare/ports.txt``, ``liberty_{ss,ff}.txt``
   * - ``make views-compare-case THREADS=4``
     - 4 s
     - five cases as expected

``-o finish`` and ``-o leakage`` keep make from rerunning the layout stages,
whose stamps hold the thread count of the build that made them. Sign-off's
column above was read from ``build/so_parasitics/timing/func/{SS,FF}/sta.tsv``
with a short awk filter on its slack lines.

The comparison's own checks fail on bad inputs (``make views-compare-case``).
Port timing stops when a loaded net has no parasitics
(``tests/cases/view_compare_one_net.spef``). The Liberty comparison stops on
a missing arc and on a cut-off file, finds a 12 ps change in one table entry,
and finds none where only a table's grid moved
(``tests/cases/view_compare_*.lib``).

Not checked
-----------

Only the functional mode was compared. The shift mode runs every clock at
10 ns. The extracted views were not committed and were not put through
sign-off's ``[[rebuilt]]`` check. The two extraction sessions give the same
file, so a build that extracts once and copies it would save two to three
minutes, but we kept a session a corner so that a kit with corner rules needs
no change.
