Sarez-LTO interface
===================

This document gives what is seen at the ports and registers of ``sarez_lto``,
fully enough to verify the block from. Numbers, formats and algorithms that the
results depend on are in the specification (Number formats and Algorithms).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.41 GHz (709.2 ps), from the core PLL
   * - ``clk_dsp``
     - in
     - DSP clock of the octal, 1.328125 GHz (752.9 ps)
   * - ``clk_reg``
     - in
     - Management clock, 250 MHz (4 ns)
   * - ``rst_core_n``, ``rst_dsp_n``, ``rst_reg_n``
     - in
     - Active-low resets, one per clock, asynchronous to every clock

The three clocks are mutually asynchronous. Each reset is synchronized to its
own clock by two flops and then acts synchronously, so a reset takes effect two
edges of its clock after it is asserted and ends two edges after it is
released.

Every reset must stay low for at least 32 ns (eight ``clk_reg`` cycles, or 45
whole ``clk_core`` and 42 whole ``clk_dsp`` cycles) while all three clocks run. This
covers the two-flop reset synchronizer of every domain, the synchronized copy
of the reset that each crossing passes to its other side (two more edges of the
slowest clock, ``clk_reg``), and the regional clock gates, which are forced
open while the core reset is asserted so that every region sees at least two
reset edges.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Abandons any run (averaging, correlation, solving). Clears configuration,
       results, status and errors to their reset values. The read side of every
       capture FIFO is reset, and the write side is held in reset until the
       core reset has ended, so samples arriving meanwhile are dropped. A
       register access in progress ends once with ``reg_ack`` and ``reg_error``
       = 1, and accesses started while the core is in reset end the same way.
       An open preset transfer on the lane ports finishes with its original
       taps (see Lane presets). The candidate list SRAM keeps its contents.
   * - ``rst_dsp_n``
     - Resets the write side of every capture FIFO and holds the read side in
       reset until the DSP reset has ended. The capture FIFOs' write side
       leaves reset four ``clk_dsp`` edges after ``rst_dsp_n`` rises, so a
       sample taken at the fifth edge is the first written. A lane that is
       averaging discards its sums and restarts as after a phase break, and
       the restart sets ``ERROR.phase_break[l]``, as a phase break does. A
       lane that is still arming or waiting for its first phase-0 sample goes
       on as before. The reset drops ``lane_preset_req`` and abandons the
       lane-facing transfer, and a preset that the core side still requests
       is sent again in full after the reset. ``rx_data_pipe`` has no reset
       and keeps passing data.
   * - ``rst_reg_n``
     - Resets the register port. An access in progress is dropped without
       ``reg_ack``, and its request must fall before ``rst_reg_n`` rises. A
       write already passed to the core completes there.

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends is handled normally. An access raised in the first
``clk_reg`` cycle after ``rst_reg_n`` rises is served once the port's
synchronized reset ends. A request raised while ``rst_reg_n`` is low and
still up when it rises is served the same way. A sample in the first
``clk_dsp`` cycle after the write side leaves reset is written.

RX data bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Description
   * - ``rx_data_in``
     - 1280
     - ``clk_dsp``
     - Octal RX data to the PCS, from the south edge
   * - ``rx_data_out``
     - 1280
     - ``clk_dsp``
     - The same data, exactly two ``clk_dsp`` cycles later, to the north edge

``rx_data_out`` at edge t+2 equals ``rx_data_in`` sampled at edge t, in every
mode of the training logic and during any reset. The two stages have no reset,
so the output is unknown for the first two cycles after power-up.

Lane samples
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``lane_sample_valid[l]``
     - 8
     - Lane l sends a sample in this ``clk_dsp`` cycle
   * - ``lane_sample[8l+7:8l]``
     - 64
     - Signed 8-bit ADC sample of lane l
   * - ``lane_phase[13l+12:13l]``
     - 104
     - PRBS13Q pattern phase of that sample, 0 to 8190

A training lane sends at most one sample every second ``clk_dsp`` cycle. A
valid lane writes its sample into its capture FIFO (16 entries) whenever the
FIFO's write side is out of reset. A sample that finds the FIFO full is
dropped and sets the lane's overflow flag, which the core turns into the
sticky error ``ERROR.overflow[l]`` if the lane is averaging at that time.
Samples outside a run are read and discarded by the core, so the FIFO does not
stay full.

The phase is the index of the sample's symbol in the PRBS13Q pattern defined in
the specification (Correlator). Consecutive samples of a lane must differ in
phase by ``STRIDE`` modulo 8191 (reset value 160). Phase 8191 is never valid.

Lane presets
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lane_preset_req[l]``
     - 8
     - out
     - Four-phase request of a new TX preset for lane l
   * - ``lane_preset_taps[35l+34:35l]``
     - 280
     - out
     - Five 7-bit signed taps of lane l, tap j in bits 7j+6:7j of the lane's field
   * - ``lane_preset_ack[l]``
     - 8
     - in
     - The lane's acknowledge

The taps come from ``clk_dsp`` registers. They are loaded one cycle before
``lane_preset_req[l]`` rises and stay stable until ``lane_preset_ack[l]`` has
been seen high and the request has fallen. The transfer is four-phase: the
request rises, the acknowledge rises, the request falls, the acknowledge
falls. A new request for that lane rises only after its acknowledge has been
seen low. The acknowledge is sampled on ``clk_dsp`` and is ignored while the
DSP side is in reset. At the nominal clock rates ``STATUS.preset_pending[l]``
falls within 14 core cycles after ``lane_preset_ack[l]`` falls at the end of
the transfer.

Each lane receives its best candidate (lowest MMSE, lower list index on a tie)
once all of the lane's results are in. In releases 1.0 to 1.2 every lane with
a nonempty list receives a preset, and a lane whose every candidate is invalid
receives its lowest index. From release 1.3 only valid candidates compete, and
a lane with no valid candidate receives no preset and keeps its present TX
setting. A lane that never acknowledges keeps its request and taps up
indefinitely; ``STATUS.preset_pending[l]`` stays 1 and a new ``START`` is
refused. ``rst_dsp_n`` drops the lane-facing request, but
the core side sends it again in full while it still holds it, so the request
is withdrawn for good only by ``rst_core_n`` followed by ``rst_dsp_n``. A
transfer whose acknowledge has risen is sent once more, with the same taps,
when ``rst_dsp_n`` comes before the core side has seen it complete. After
``rst_core_n`` alone the new run's preset for that lane waits until the old
transfer has finished.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - Access request, held until ``reg_ack`` rises
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read; stable while ``reg_req`` is 1
   * - ``reg_addr``
     - 12
     - in
     - Word address; stable while ``reg_req`` is 1
   * - ``reg_wdata``
     - 35
     - in
     - Write data; stable while ``reg_req`` is 1
   * - ``reg_ack``
     - 1
     - out
     - Completion, high until ``reg_req`` falls
   * - ``reg_rdata``
     - 35
     - out
     - Read data, valid while ``reg_ack`` is 1 (0 for a write or an error)
   * - ``reg_error``
     - 1
     - out
     - The access was refused or lost, valid while ``reg_ack`` is 1

All register port signals are synchronous to ``clk_reg``. The handshake is
four-phase: the host raises ``reg_req`` with the other inputs stable, the block
raises ``reg_ack`` once the access is done, the host drops ``reg_req``, and the
block drops ``reg_ack``. The host raises the next request only after
``reg_ack`` has fallen. Every access ends exactly once and is never repeated.
Registers are 35 bits wide so that one access carries one candidate. Unused
bits read 0 and writes to them are ignored.

An access ends with ``reg_error`` = 1 and no effect when the address is not
mapped, when it writes a read-only register, or when it is refused during a
run (below). It also ends with ``reg_error`` = 1 when the core enters reset
during the access, unless the core has answered before its reset. The port
may then still take that answer, and the access ends with it, as if the
reset had come later. An access that finds the core in reset is held for four
``clk_reg`` cycles and is served if the core has left reset by then, so that
an access raised just after ``rst_core_n`` rises is not refused. With the
synchronizers in between, an access raised 16 ns or more before ``rst_core_n``
rises always ends with ``reg_error``, one raised after ``rst_core_n`` rose is
always served, and one raised in the 16 ns before may end either way, exactly
once. Note that a ``LIST`` write that the core completed just
before its reset may be reported with ``reg_error`` although it was written,
because the list SRAM keeps its contents across the reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x05A7E0001
     - Block identifier
   * - 0x001
     - ``CONTROL``
     - W
     - 
     - bit 0 ``start``: write 1 to start a run; reads 0
   * - 0x002
     - ``STATUS``
     - R
     - 0
     - bit 0 ``busy``, bit 1 ``done``, bits 15:8 ``preset_pending``, bits 23:16 ``lane_done``
   * - 0x003
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - bits 7:0, lanes that take part in the next run
   * - 0x004
     - ``PERIODS``
     - RW
     - 0
     - bits 10:0, N - 1, where N (1 to 2048) is the number of pattern periods averaged
   * - 0x005
     - ``STRIDE``
     - RW
     - 160
     - bits 12:0, phase step between consecutive samples, 1 to 8190
   * - 0x006
     - ``LIST_LENGTH``
     - RW
     - 0
     - bits 11:0, number of candidates, 0 to 2048 (larger values act as 2048)
   * - 0x007
     - ``NOISE_RATIO``
     - RW
     - 0x0148
     - bits 15:0, receiver noise as a fraction of the channel energy r[0], unsigned, value/65536
   * - 0x008
     - ``CURSOR_DELAY``
     - RW
     - 24
     - bits 5:0, the equalizer's cursor delay D in symbols
   * - 0x009
     - ``ERROR``
     - RW1C
     - 0
     - bits 7:0 ``phase_break``, bits 15:8 ``overflow``, bits 23:16 ``invalid`` (a candidate whose factor was not positive definite)
   * - 0x00A
     - ``PERF_CANDIDATE``
     - R
     - 0
     - bits 10:0, the longest candidate of the last run, in core cycles from dispatch to result.
       After a run that scores no candidate (no lane enabled, or ``LIST_LENGTH`` = 0) it reads
       0 or keeps the previous figure, and either is correct
   * - 0x00B
     - ``PERF_LIST``
     - R
     - 0
     - bits 19:0, core cycles of the last lane scored, from its first dispatch to the tracker holding its final result,
       saturating at 0xFFFFF (a 2,048-entry list on one engine takes about 1.84 million cycles).
       After a run that scores no candidate it may likewise read 0 or keep the previous figure
   * - 0x010 + l
     - ``RESULT[l]``
     - R
     - 0
     - bit 34 ``valid``, bits 10:0 best candidate index of lane l
   * - 0x018 + l
     - ``MMSE[l]``
     - R
     - 0
     - bits 31:0, the best candidate's normalized MMSE, unsigned Q1.30
   * - 0x800 + i
     - ``LIST[i]``
     - RW
     - kept
     - bits 34:0, candidate i (0 to 2047), tap j in bits 7j+6:7j

Run control
~~~~~~~~~~~

Writing 1 to ``CONTROL.start`` while idle starts a run with the configuration
as it stands. It clears ``done``, ``lane_done``, every ``RESULT`` and ``MMSE``
register and sets ``busy``. The run then:

1. arms every enabled lane, all lanes in parallel: its FIFO is drained and
   both averaging banks are cleared. Arming begins before the start's
   ``reg_ack`` rises and takes 2,048 core cycles;
2. averages N full periods per lane, starting at the lane's first phase-0
   sample after arming;
3. correlates the lanes one at a time in lane order as their averaging ends;
4. scores the whole list for each correlated lane, in lane order, on all
   engines;
5. writes the lane's ``RESULT`` and ``MMSE`` registers, sets ``lane_done[l]``,
   and starts the lane's preset transfer if ``RESULT[l].valid`` is 1. In
   releases 1.0 to 1.2 that is every lane with a nonempty list. From release
   1.3 it is every lane with at least one valid candidate.

``busy`` falls and ``done`` rises when every enabled lane is done. An enabled
lane that never sends a phase-0 sample keeps the run busy until ``rst_core_n``,
so the host bounds a run by its own time-out. A run with
no lane enabled ends at once. With ``LIST_LENGTH`` = 0 the lanes are averaged
and correlated, no candidate is scored, ``RESULT[l].valid`` stays 0 and no
preset is requested. With a length of 1, releases 1.0 to 1.2 send candidate 0
to every lane. From release 1.3 candidate 0 is sent to every lane on which it
is valid, and a lane on which it is invalid gets no result and no preset.

Outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``start`` while ``busy`` or while any ``preset_pending`` bit is 1
     - Refused with ``reg_error``; the running run is not affected
   * - Write of ``LANE_ENABLE``, ``PERIODS``, ``STRIDE``, ``LIST_LENGTH``,
       ``NOISE_RATIO``, ``CURSOR_DELAY`` or ``LIST[i]`` while ``busy``
     - Refused with ``reg_error``; the value is unchanged
   * - Read of ``LIST[i]`` while ``busy``
     - Refused with ``reg_error`` and read data 0, because the generator owns
       the list SRAM during a run
   * - Read of any other register while ``busy``
     - Served; ``RESULT`` and ``MMSE`` of lanes not yet done read 0
   * - Write of 1 to an ``ERROR`` bit at the same time as the error is set
     - The bit stays 1
   * - Two candidates with equal MMSE for one lane
     - The lower list index wins
   * - A candidate whose factor is not positive definite
     - ``ERROR.invalid[l]`` is set. In releases 1.0 to 1.2 its MMSE counts as
       0xFFFFFFFF, which no valid MMSE reaches (a valid one is at most
       0x7FFFFFFF). From release 1.3 it never becomes the lane's best, whether
       or not the lane holds a result yet
   * - Every candidate of a lane invalid
     - In releases 1.0 to 1.2 the lowest index is reported with
       ``RESULT[l].valid`` = 1 and ``MMSE`` = 0xFFFFFFFF, and its preset is
       sent. From release 1.3 the lane gets no result and no preset.
       ``RESULT[l]`` and ``MMSE[l]`` read 0, no preset request is raised,
       ``preset_pending[l]`` stays 0 and ``lane_done[l]`` rises.
       ``ERROR.invalid[l]`` is set, and ``PERF_CANDIDATE`` and ``PERF_LIST``
       include the lane, because its candidates were scored. The run ends when
       every enabled lane is done, and the next ``start`` is accepted as
       after any run
   * - A phase that does not follow the previous one by ``STRIDE``, or phase
       8191, while averaging (before its first phase-0 sample a lane checks
       no phase, 8191 included)
     - ``ERROR.phase_break[l]`` is set, the lane's sums and period count are
       discarded, the arming sequence repeats (drain and clear), and averaging
       starts again at the first phase-0 sample after the clear, so that the
       result holds exactly N samples per phase
   * - A full FIFO while the lane is arming or averaging
     - ``ERROR.overflow[l]`` is set; the dropped sample then also shows as a
       phase break, with the restart above

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable; also holds every clock gate open
   * - ``scan_in``
     - 32
     - Chain inputs
   * - ``scan_out``
     - 32
     - Chain outputs, tied low in the RTL and driven by the stitched chains

Each chain holds flops of one clock domain only. Chains invert, because the
kit's scan flop has only an inverted output. ``scan_en`` is 0 in functional
mode.
