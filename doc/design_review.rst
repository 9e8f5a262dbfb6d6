Design review
=============

The plan was read against the requirements by engineers who had no part in
it. Each row is a case that failed on the plan as first written, with the fix
now in the specification and the test or run that covers it. A second reading
of the plan added rows S1 to S4. Row F1 is a fault of the interface's outcome
table found after release 1.2, and rows E1 to E5 came from reading the plan of
release 1.3, which fixes F1 in metal.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a phase step of 160 the bank bit p[0] stays constant for runs of
       51 samples, so one bank is 94% busy and a four-cycle read-modify-write
       overflows a 16-entry FIFO after about 75 cycles.
     - Serious
     - Bank p[5], word {p[11:6], p[4:0]}, half p[12]. A bank reads and writes
       in alternate cycles, so any phase order is served.
     - Bench runs with stride 160 and with stride 128 (one bank every time),
       checking every sum through the result and no overflow error
   * - R2
     - A retiming flop clocked at the tap is 80 to 240 ps early against the
       balanced leaves and breaks the 60 ps skew on a real path.
     - Serious
     - The retiming flop is clocked from the balanced leaf level and placed
       beside its gate.
     - Skew script over every core sink after the clock tree; sign-off gating
       checks at SS and FF
   * - R3
     - Nearly every ``clk_dsp`` register is a port register, which sign-off
       holds within 30 ps of the mean arrival, not 60 ps.
     - Serious
     - The ``clk_dsp`` tree is balanced to 25 ps of the mean over its port
       registers at SS and FF, and ``clk_reg`` alike.
     - Sign-off clocks check; the project's skew report per domain
   * - R4
     - Eight 32 x 32 multipliers alone exceed the engine's 15,000 cells.
     - Serious
     - 24-bit multiplier operands with a per-column exponent, fixed in the
       specification (Solve engine). 18 bits, the first choice, failed the
       ranking test at low noise.
     - First synthesis per unit; the model's ranking test
   * - R5
     - Regional gates closed at reset leave their regions unreset under
       synchronous resets.
     - Serious
     - Every regional enable is forced open while the core reset is asserted.
     - Four-state simulation after reset; gate-level runs from random starts
   * - R6
     - A reset of one side of a crossing corrupts its pointers, and samples are
       accepted while the core is in reset.
     - Serious
     - The capture FIFO is reset as a pair and ignores samples until the read
       side is out of reset.
     - Bench runs with each reset alone in mid-traffic and at minimum length
   * - R7
     - Writing instead of adding in the first period leaves stale sums after a
       gap.
     - Serious
     - Arming drains the FIFO and clears both banks, every period adds, and
       each phase is checked against the stride.
     - Bench run with a phase jump and stale FIFO contents at arm
   * - R8
     - The bordered pivot is the MMSE only for unit symbol energy.
     - Minor
     - Symbols are normalized to unit energy and the border entry is 1.
     - Model comparison with a double-precision solve
   * - R9
     - Acting on the last index sends the wrong preset when an earlier entry
       finishes last.
     - Minor
     - The tracker counts results per lane and acts when the count equals the
       list length.
     - Bench run in which the best candidate finishes last
   * - R10
     - Preset taps launched by ``clk_core`` would sit on ``clk_dsp`` ports.
     - Minor
     - Taps are loaded into ``clk_dsp`` registers one cycle before the
       request rises.
     - Sign-off constrained and crossings checks
   * - R11
     - The unit table summed to 76,300 cells, not 83,000.
     - Minor
     - The table gives 38,000 for the rest and 15,000 per engine.
     - First synthesis per unit
   * - S1
     - After a phase break the lane restarts at the next phase 0 without a
       clear, so some phases hold one sample more than others, including data
       from before the break, and 19-bit sums can overflow at N = 2048.
     - Serious
     - A break repeats the whole arming sequence (drain and clear), and
       averaging restarts at the first phase 0 after the clear.
     - Bench run with a phase jump, result compared with the model for exactly
       N periods
   * - S2
     - A core reset alone resets the DSP side of the preset crossing and drops
       a request that the lane has seen, changing the taps before the
       acknowledge.
     - Serious
     - The lane-facing side is reset by ``rst_dsp_n`` only, finishes an open
       transfer with its taps, and the core side waits for the completion to
       fall before a new request.
     - Bench run with a core reset during an unacknowledged transfer; unit
       test of the handshake
   * - S3
     - A core reset during a register access either hangs the port or repeats
       the access on reset configuration.
     - Serious
     - The port is reset by ``rst_reg_n`` only and ends such an access once
       with ``reg_error``, and never reissues it.
     - Bench run with a register access during a core reset; unit test of the
       register block
   * - S4
     - The generator's SRAM was turned by 90 degrees, which turns its bit
       cells against the fins of the rest of the die.
     - Serious
     - The SRAM stands upright in the lane row (R0, R180, MX or MY only), with
       an outline of about 498 x 237 um.
     - Floorplan check of macro orientations in CI
   * - F1
     - In releases 1.0 to 1.2 a lane whose every candidate is invalid
       (``ERROR.invalid[l]``) still reports its lowest index with MMSE
       0xFFFFFFFF, sets ``RESULT[l].valid`` and is sent that entry as its
       preset. The preset rests on no solution and replaces the lane's TX
       setting with an arbitrary list entry, while an empty list sends none.
     - Serious
     - From release 1.3 an invalid result never becomes the lane's best. A
       lane with no valid candidate reads 0 in ``RESULT[l]`` and ``MMSE[l]``,
       gets no preset and still sets ``lane_done[l]``. The tracker's
       comparison gains one term, made in metal on release 1.2's layout.
     - Release 1.3 bench checks of an all-invalid lane beside valid lanes, of
       ``LIST_LENGTH`` = 1 with candidate 0 invalid, and of invalid
       candidates before a valid one
   * - E1
     - The first wording of the new outcome left old sentences standing. With
       ``LIST_LENGTH`` = 1 and candidate 0 invalid, Run control still sent
       candidate 0 to every lane. Treating an all-invalid lane as an empty
       list would leave ``PERF_CANDIDATE`` and ``PERF_LIST`` unchanged,
       although the lane was scored. A clause for a valid MMSE of 0xFFFFFFFF
       could not be tested, because an engine returns 0xFFFFFFFF exactly when
       it flags the result invalid and a valid MMSE is at most 0x7FFFFFFF.
     - Serious
     - The rule rests on the invalid flag alone, the ``PERF`` registers
       include the lane, and every sentence that the old outcome made true
       now gives both releases.
     - Release 1.3 bench checks of an all-invalid lane beside valid lanes, of
       ``LIST_LENGTH`` = 1 with candidate 0 invalid, and of invalid
       candidates before a valid one
   * - E2
     - No used spare output was tested for routing access. With every other
       wire held, a used output pin can have no access point, and in the first
       spare build 74 input pins had none.
     - Serious
     - Each used output pin is tested for free tracks, and another spare or
       group is taken where it has none. A neighbour freed for pin access is
       a listed cause of ``nets_rerouted``.
     - The ECO stage's route with zero violations, and the wire comparison
   * - E3
     - The proof of release 1.3's netlist against release 1.2's RTL must
       fail, but with registers free it needs a whole run's depth to refute.
       It ends undecided at its time-out and names nothing.
     - Serious
     - The proof is run with registers paired, and it must end refuted,
       naming the changed registers.
     - Not met: ``make eco-equiv-case`` with registers paired still ends
       undecided, and the failing benches (``make eco-bench-cases``) stand in
   * - E4
     - Release 1.3's RTL, model and testbench were planned as files beside
       the frozen ones, while an ECO's RTL or test change must be a patch that
       make applies to a copy.
     - Serious
     - The patches stand in eco/ and are applied to copies in a build folder
       of their own, and release 1.3's design file names the copies.
     - Patches in eco/ applied to copies, and the clean-checkout rebuild of
       releases 1.0 to 1.2 in CI, byte for byte
   * - E5
     - CI took 97 minutes with three releases. Another ECO stage, a
       resynthesis, a second bench with mutants and two proofs could reach
       the 180-minute CI limit.
     - Serious
     - Each step is timed first, a one-time failing case stays out of CI if
       it is slow, and CI stays under 150 minutes on a clean checkout.
     - The measured clean-checkout CI time in the README
