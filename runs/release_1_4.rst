Reset mends and layout of release 1.4
=====================================

Release 1.4 is release 1.3's function with two mends at the ports. Both are
faults of releases 1.0 to 1.3 against the interface (Register port, Clocks
and resets). The change is laid out once, by the whole flow from its own
RTL, so that neither mend needs spare cells and no later ECO has to carry
release 1.3's metal change along.

Register answer and the core reset
----------------------------------

``reg_block`` cleared ``xfer_ack``, ``xfer_rdata`` and ``xfer_error`` in the
same core cycle when its synchronized core reset acted. The port has by then
already taken the acknowledge into its two-flop synchronizer, while its own
copy of the core reset is still two ``clk_reg`` edges behind, so in
``PORT_WAIT`` it sees ``ack_seen`` before ``core_in_reset`` and copies the
cleared data and error. An ID read then ends with ``reg_error`` 0 and
``reg_rdata`` 0, and a refused ``LIST`` write is reported as done. The
crossing reason of ``u_reg.xfer_rdata`` and ``u_reg.xfer_error`` ("held
stable while the request or completion that qualifies them is up") was
false across a core reset.

The fix (``eco/reg_block.patch``) moves the answer into a register of its
own, with no reset, that is not loaded while the core is in reset. The
acknowledge still falls with the reset. The crossing reason in
``signoff/sarez_lto_1_4.toml`` now says that the result has no reset, and
the configurations of releases 1.0 to 1.3 say that their result is cleared.

We checked the other crossings for the same pattern, data cleared by a reset
of its sending side while the level that qualifies it may already have
crossed. The FIFO entries, the preset taps and the port's address, data and
direction have no reset. The pointers, the overflow flag, the drain request,
the handshake levels and the synchronized resets are levels with their own
synchronizers. None needed a change.

DSP reset and the averagers
---------------------------

``capture_fifo`` builds its read side's copy of the DSP reset
(``wr_rst_on_rd``) but used it only to reset its read pointer and to hide
``rd_valid``. The averager restarts only on arm or on a phase break that it
sees in the next sample, so a DSP reset during which the lane sends nothing
went unnoticed: the run averaged 8,191 samples across the reset and
``ERROR.phase_break`` stayed 0.

The fix (``eco/capture_fifo.patch``, ``eco/lane_averager.patch``,
``eco/sarez_lto.patch``) passes that copy to the averager as
``fifo_wr_rst``. In ``RUN`` it ends the run as a phase break does: the state
goes to ``CLEAR``, the FIFO is drained and the banks cleared, and
``error_break`` pulses, which sets ``ERROR.phase_break[l]``. A lane that is
arming or waiting for its first phase-0 sample is not in ``RUN`` and goes on
as before.

Tests
-----

Release 1.4's bench (``eco/sarez_lto_tb.patch``) has three new tests, run
after ``phase`` and after ``registers,no_ack``, since sign-off takes twelve
bench runs at most.

- ``reset_access`` drops ``rst_core_n`` for 32 ns at 121 times, 0 to 30 ns
  into an access in 250 ps steps, for six accesses: ID read, STATUS read
  while busy, unmapped read, ID write, unmapped write and a ``LIST`` write
  while busy. Each access must end exactly once, with ``reg_error`` 1 and
  data 0 or with its own answer.
- ``dsp_restart`` is the case that releases 1.0 to 1.3 get wrong: one lane,
  N = 1, stride 160, the lane pauses 3,000 samples into its average and
  ``rst_dsp_n`` is low for 32 ns in the pause. The test requires
  ``ERROR.phase_break`` of that lane alone, and the model's result, MMSE and
  preset for the period averaged after the restart.
- ``dsp_arming`` resets the DSP side while a lane arms and again while it
  waits for phase 0. It must go on unchanged, so it passes on both RTLs.

Outcomes of the sweep, seed 1 (correct ``reg_error`` / served with the right
answer / wrong):

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - ID read
     - 28 / 63 / 30
     - 28 / 93 / 0
   * - STATUS read while busy
     - 28 / 63 / 30
     - 28 / 93 / 0
   * - Unmapped read
     - 92 / 0 / 29
     - 121 / 0 / 0
   * - ID write
     - 94 / 0 / 27
     - 121 / 0 / 0
   * - Unmapped write
     - 92 / 0 / 29
     - 121 / 0 / 0
   * - ``LIST`` write while busy
     - 91 / 0 / 30
     - 121 / 0 / 0

The failing case ``rtl_1_3`` of ``make eco-bench-cases`` builds release 1.4's
bench on release 1.3's register block, FIFO, averager and top:

.. code-block:: text

   case rtl_1_3: test reset_access failed as it must, first error: ERROR 1594.113 ns [reset_access] ID read with the core reset at 7.00 ns ended with reg_error 0 and reg_rdata 000000000
   case rtl_1_3: test dsp_restart failed as it must, first error: ERROR 7174.113 ns [dsp_restart] ERROR after the DSP reset read 000000000, expected 000008 (bits compared ffffff)

The sweep covers the clock phases of one seed per run (seeds 2, 3, 5 and 7
gave no wrong answer either), the DSP reset is tried at one point of the
pause, and the arming test at one time in each state.

Clock balance of the new layout
-------------------------------

The first build of release 1.4 through the whole flow failed the own clock
report on ``clk_core``:

.. code-block:: text

   clk_core earliest 310.9 at engine[0].u_engine.rc[4][0]$_DFFE_PP_, latest 386.9 at lane[3].u_avg.u_bank0.u_macro
   FAIL insertion_clk_core: 386.9 ps at the latest sink (at most 380.0)
   FAIL skew_clk_core: 76.0 ps over every sink (at most 60.0)

The ECO stage's tap balance had read the engine's tap at 362.5 ps (late
arrival) and added one delay cell to reach its target of 380.3 ps. In the
final database the engine's registers were 33 ps earlier than before the
cell, not 26 ps later. The engine's gate (``ICGx1``) drives a long wire to
the first buffer of its tree: its ``GCLK`` arrived 68 ps after its ``CLK``,
with a 112 ps slew at that buffer. The delay cell, placed beside the gate,
took the wire over, so the gate sped up by 44 ps and the path as a whole
became faster. Lane 3's two bank SRAMs were 23 ps later than their
registers, under the one-cell (26 ps) threshold for moving them up a level.

The balance (``flow/eco.tcl``) now runs in closed rounds. After each round
the changes are routed and extracted again, and taps still off the target
are corrected, up to three rounds. A tap is judged by the middle of its
registers' range rather than their mean, because the skew limit is over
every sink and the engine's tree alone spreads over 30 ps. An SRAM pin moves
up a level once it is half a cell late. The ECO stage's extraction is now
OpenROAD's, run from a DEF, as in the leakage stage and sign-off.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at SS, own clock report on the base layout
     - First build
     - Closed rounds
   * - Latest sink
     - 386.9 ps (``lane[3].u_avg.u_bank0``)
     - 364.1 ps (``u_gen.u_list_ram``)
   * - Skew over every sink / over the flops
     - 76.0 / 60.5 ps
     - 35.3 / 33.7 ps
   * - Engine region, min / mean / max
     - 310.9 / 320.3 / 342.8 ps
     - 328.8 / 338.2 / 360.7 ps
   * - Balance
     - one round, 6 cells added
     - round 1 added 1 cell, took out 5 and moved lane 3's SRAM pins; round 2 changed nothing

The rest of the flow ran as for releases 1.1 and 1.2. The leakage stage
swapped 24,538 cells to a higher threshold (1,196.3 uW at SS, 48.14% of the
base layout's 2,485.3 uW, 3.54% SLVT), and the spare stage placed 160 whole
groups (2,859 spares, 25.3 um at most from a logic cell). Sign-off's
comparison with the leakage stage's layout counts 3,019 cells added and 218
nets rerouted, the tie nets among them.

Sign-off
--------

The whole run of ``signoff/sarez_lto_1_4.toml`` with ``--record -j 8`` on the
working build (flow inputs of ``31c43ed``, about 75 minutes) ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 498 s
   PASS  crossings    11 of 11 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 2269 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  mutants      2 of 2 items passed, 3561 s
   PASS  sdc          22 of 22 items passed, 4402 s
   SIGNOFF PASS sarez_lto_1_4: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (record run)
     - Release 1.4
   * - Worst setup at SS, func
     - +9.97 ps
     - +9.93 ps at ``lanes[1].u_datapath.u_hi_mult.sum_q[12]``
   * - Worst hold at FF
     - +3.20 ps
     - +0.48 ps at the scan input of ``lane[6].u_avg.run_periods_m1[3]``
   * - ``power_mw``
     - 133.234 mW
     - 128.153 mW
   * - IR drop
     - 2.23%
     - 1.58%
   * - Wire length
     - 1,371,111 um
     - 1,233,909 um

The hold figure is thin. The ECO stage repairs hold to -0.1 ps
(``ECO_HOLD_MARGIN``), and the spare stage's own timing read +0.48 ps on the
same path, as sign-off did. The own checks that ``make signoff`` runs passed
on the same database: four-state reset, scan shift through all 32 chains,
the clock and design reports, both leakage reports, the spare report and
``make equiv`` (EQUIVALENT).

Not done
--------

No run with ``--release`` was made, and the signed-off run used the working
build, not a clean checkout. A clean checkout of ``1e0cb27`` with an empty
home folder then ran ``.ci/run`` to exit 0 in 3,389 s and rebuilt each
stage's final DEF and netlist as in ``views/release_checksums.sha256``, which
holds the signed-off build's.
The own checks that CI runs were run once on the working build before the
layout was final, while a 4-thread placement stood in for the 8-thread one,
and found the two netlist cases that assumed release 1.0's netlist (the
scan-gate case's fixed patch and the unknown-start case's expected line);
both were mended.
