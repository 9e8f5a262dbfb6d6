Sarez-LTO specification
=======================

Sarez-LTO trains one SerDes octal. During link training each of the eight
224G PAM4 lanes streams tagged ADC samples into the block. We average each
lane's PRBS13Q period, turn the average into a 64-tap pulse response and its
autocorrelation, and score a host-loaded list of 5-tap TX FFE candidates by
the MMSE of a 24-tap RX FFE with a one-tap DFE. The best candidate of each
lane is sent back to that lane. The block also carries the octal's 1,280-bit
RX data bus from the octal (south) to the PCS (north) through exactly two
register stages.

The block is one flat level, ``sarez_lto``, on ASAP7. Ports and registers are
in the interface document (Sarez-LTO interface). This document gives the
arithmetic, the units and their budgets, the floorplan and the clocking.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Memories
     - Cell budget
     - Synthesized
   * - ``rx_data_pipe``
     - 1
     - dsp
     -
     - 2,600
     - 5,120
   * - ``capture_fifo``
     - 8
     - dsp to core
     - flops
     - 4,800 (600 each)
     - 11,872 (1,484 each)
   * - ``lane_averager``
     - 8
     - core
     - 2 x ``sram_2048x39`` each
     - 9,600 (1,200 each)
     - 11,764 (1,470 each)
   * - ``correlator``
     - 1
     - core
     -
     - 12,000
     - 16,005
   * - ``candidate_generator``
     - 1
     - core
     - 1 x ``sram_2048x39``
     - 1,200
     - 1,137
   * - ``solve_engine``
     - ``NUM_ENGINES``
     - core
     - 4 x ``sram_128x64`` each
     - 15,000 each
     - 45,322 each
   * - ``best_tracker``
     - 1
     - core
     -
     - 1,200
     - 1,003
   * - ``preset_handshake``
     - 8
     - core and dsp
     -
     - 1,600 (200 each)
     - 2,158 (269 each)
   * - ``training_sequencer``
     - 1
     - core
     -
     - 1,500
     - 383
   * - ``reg_block``
     - 1
     - reg and core
     -
     - 3,500
     - 2,676

The units other than the engines add up to 38,000 cells and three engines to
45,000. The first synthesis is compared with this table unit by unit, and
``NUM_ENGINES`` (1 to 4, planned 3) is then set once to bring the total
nearest 83,000.

The first synthesis gave 51,000 cells for the units other than the engines
and 41,159 for each engine, whose 24-bit multipliers (see Precision) and the
kit's inverting flops put it far over its budget. ``NUM_ENGINES`` is therefore
1, and the planned size is corrected to about 94,000 cells with one engine.
The Synthesized column gives the netlist of the one-engine design at RTL
freeze (97,618 standard cells and 21 SRAMs, of which 148 cells sit at the top
level and 18 in the reset synchronizers and regional gates). The trial
netlist before the last RTL changes had 94,126. The run record First
synthesis and the engine count gives the figures of the first synthesis.

Averaging
---------

A sample of phase p (13 bits) belongs to bank p[5], word {p[11:6], p[4:0]} and
half p[12] of its lane. The half selects bits 18:0 (p[12] = 0) or 37:19 of the
39-bit word, so a word holds the sums of phases p and p + 4096. Bit 38 is
written 0. Each sum is a 19-bit two's complement number, which holds 2,048
periods of signed 8-bit samples.

With the stride of 160, bit 5 flips on every step, so consecutive samples
alternate banks except at a wrap of the pattern. Every sample is a read, an
add and a write of its whole word. A bank reads in one cycle and writes in the
next, so it accepts a sample every two core cycles, and even a phase order
that hits one bank every time (a sample every 2.12 core cycles, 94% busy)
builds no backlog. The SRAM output is registered before the adder and the SRAM
inputs come straight from flops, so a sample takes four cycles from read to
write. A read of a word that is still in flight takes the pending sum from the
write registers instead of the SRAM. A stall would not do: with a stride of
4,095 the same word returns every second sample and the bank would need 2.5
cycles a sample against 2.12 arriving.

Arming drains the FIFO (every entry is read and discarded) and writes zero to
all 2,048 words of both banks in parallel, which takes 2,048 cycles. The lane
then waits for its first sample of phase 0 and adds every sample from that one
on. Each sample's phase must equal the previous phase plus ``STRIDE`` modulo
8,191; otherwise, or on phase 8,191, the lane sets its sticky phase-break
error and arms again from the start (drain and clear), so that the sums hold
exactly N samples per phase. Averaging ends after N x 8,191 samples.

The FIFO is 16 entries deep. With forwarding no bank falls behind, and the
Gray pointers take three cycles to cross, so the fill stays at a few entries
(at most 3 in the unit testbench runs).

Correlator
----------

The pattern
~~~~~~~~~~~

The PRBS13 bit sequence comes from a 13-bit register s, reset to all ones.
Each step outputs bit s[12] and shifts s left by one, with the new bit 0
equal to s[12] ^ s[11] ^ s[1] ^ s[0] (the polynomial x^13 + x^12 + x^2 + x +
1). Its period is 8,191 bits. Symbol n of the PRBS13Q pattern (n = 0 to
8,190) is made of bits 2n (most significant) and 2n + 1, Gray coded: 00 gives
-3, 01 gives -1, 11 gives +1 and 10 gives +3. Two periods of bits make one
period of 8,191 symbols. A lane's phase tag is the symbol index n.

Cross-correlation
~~~~~~~~~~~~~~~~~

For the lane's sums y[p] (p = 0 to 8,190, 19-bit signed), the correlator forms
for k = 0 to 63::

    C[k] = sum over p of y[p] * a[(p - k) mod 8191]

exactly, in 34-bit signed accumulators. It reads one sum a cycle in phase
order and keeps a 64-symbol window of the pattern, so every accumulator adds
y[p] times -3, -1, 1 or 3 in each cycle.

The pulse response is C scaled to 16 bits. Let M = max over k of |C[k]| and
sh the smallest s >= 0 with (M >> s) < 2^15. Then h[k] = C[k] >>> sh
(arithmetic shift, rounding toward minus infinity), a 16-bit signed number.

The autocorrelation, for m = 0 to 27, is::

    r[m] = (sum for k = 0 to 63 - m of h[k] * h[k + m]) >>> 6

The sum is exact and at most 2^36 in magnitude (all h at -32768), so r[m]
is kept as a 32-bit signed number. 28 lags are needed, because 24 FFE lags widen
by 4 through the 5-tap TX FFE.

The correlator takes 10,187 cycles a lane: 8,201 to read and add, 130 to find
the shift and scale, and 1,856 for the 1,792 autocorrelation products on one
pipelined 16 x 16 multiplier. The engines solve the previous lane meanwhile.

Solve engine
------------

Each candidate is five signed 7-bit taps c[0..4], each worth c/64. Tap j
delays the symbol by j symbols. The engine forms the normal equations of a
24-tap RX FFE (taps i = 0 to 23) with a one-tap DFE for cursor delay D
(``CURSOR_DELAY``) on the channel h convolved with c. Symbols are normalized
to unit energy, so the last pivot of the bordered matrix is the normalized
MMSE.

Formation
~~~~~~~~~

All steps are exact integer arithmetic unless a shift is shown. ``x >>> n``
is an arithmetic right shift and ``shift(x, n)`` is ``x << n`` for n >= 0 and
``x >>> -n`` otherwise::

    rc[j]  = sum for i = 0 to 4 - j of c[i] * c[i + j]             j = 0..4
    T[m]   = sum for j = -4 to 4 of rc[|j|] * r[|m - j|]           m = 0..23
    S      = (NOISE_RATIO * r[0]) >>> 4
    he[n]  = sum for j = 0 to 4 of c[j] * h[n - j]                 h[x] = 0 outside 0..63
    p[i]   = he[D - i],  g[i] = he[D + 1 - i]                       i = 0..23

T and S are in units of (he units)^2 / 64, so that he^2 and 64 T compare
directly. The matrix is scaled so that its largest diagonal entry lies in
[1/4, 1). With b the bit length of T[0] + S and e = ceil((b + 6) / 2)::

    Ad     = shift(T[0] + S, 36 - 2e)
    At[m]  = sat32(shift(T[m], 36 - 2e))                            m = 1..23
    P[i]   = sat32(shift(p[i], 30 - e))
    G[i]   = sat32(shift(g[i], 30 - e))

sat32 clamps to the 32-bit signed range. All matrix values are Q1.30 (2^30 is
1.0). A candidate with T[0] + S <= 0 is invalid. A real channel never gives
one, and saturating At only matters for an r that is not an autocorrelation.

The 26 x 26 symmetric matrix M is ordered DFE, FFE taps 0 to 23, border::

    M[0][0]      = 2^30          M[0][1 + i]      = G[i]        M[0][25] = 0
    M[1+i][1+i]  = Ad            M[1+i][1+j]      = At[|i - j|] (i != j)
    M[1+i][25]   = P[i]          M[25][25]        = 2^30

Eliminating the first pivot (1.0) subtracts g g^T from the Toeplitz block,
which is how the DFE removes the first post-cursor, so the engine needs no
separate step for it. The last pivot is then 1 - p^T A^-1 p, the MMSE.

Factorization
~~~~~~~~~~~~~

The engine computes the LDL^T factor column by column (left-looking). It keeps
W[i][k] (the unscaled factor, Q1.30, 32 bits) and L'[i][k] (W times the
pivot's reciprocal mantissa, Q1.30, 32 bits) with a per-column exponent
E[k]. The multiplier operands are the 24-bit tops of these values::

    w24(x) = x >>> 8        (Q1.22)

    for j = 0 to 25:
        for i = j to 25:
            acc = sum for k = 0 to j - 1 of shift(w24(W[i][k]) * w24(L'[j][k]), E[k] - 12)
            W[i][j] = sat32(M[i][j] - (acc >>> 2))
        if j < 25:
            D = W[j][j]
            if D <= 0: the candidate is invalid
            Dp  = max(D, 256)
            n   = bit length of Dp                      (9 to 31)
            d24 = Dp >> (n - 24) if n >= 24 else Dp << (24 - n)
            m   = floor(2^46 / d24)                     (2^22 < m <= 2^23)
            E[j] = 31 - n                               (0 to 22)
            for i = j + 1 to 25:
                L'[i][j] = sat32((w24(W[i][j]) * m) >>> 15)

    MMSE = W[25][25]; the candidate is invalid if it is negative

The reciprocal of the pivot is m * 2^E / 2^23, so L'[i][j] * 2^E[j] is the
factor L[i][j]. Each product has 44 fraction bits and the shift by E - 12
(rounding toward minus infinity when negative) leaves 32, which the
accumulator keeps. The accumulator is 64 bits and cannot overflow: each
shifted product is below 2^56 and there are at most 25 terms. An invalid
candidate reports an MMSE of 0xFFFFFFFF, and the result does not depend on
whether the engine stops at the first pivot that is not positive. A valid MMSE
is never negative, so it is at most 0x7FFFFFFF and 0xFFFFFFFF always means
invalid.

The accumulation is an exact integer sum, so its order is free. The RTL may
schedule the products in any order and across any lanes and must match this
pseudo-code bit for bit. The reference model (model/) implements it directly.

Precision
~~~~~~~~~

For ``NOISE_RATIO`` of 16 (2^-12) or more, candidates whose MMSE differ by
more than 0.1 dB in a double-precision solve of the same h, r and noise keep
their order. The model's own test checks this on eight channels of 90
candidates each, with noise ratios from 2^-12 to 2^-6. Below 16 the
fixed-point MMSE can be more than 0.1 dB off, so candidates closer than that
error can change order.

The operand width was set by that test. With 18-bit operands and mantissa the
fixed-point MMSE was up to 0.81 dB off at a noise ratio of 2^-12 and 165 of
about 31,000 pairs changed order. With 22 bits the worst error was 0.050 dB,
23 bits 0.030 dB and 24 bits 0.018 dB, with no pair out of order in any of
these, so we use 24 bits and keep the error well inside half the 0.1 dB
margin. Eight 24 x 24 multipliers cost more than eight 18 x 18, which the
engine's budget takes up.

Schedule and bound
~~~~~~~~~~~~~~~~~~

An engine holds rows i mod 4 of W and L' in its four ``sram_128x64`` banks
(two 32-bit entries a word) with two 24 x 24 multipliers a bank. The factorization
needs about 2,900 products and 25 pivot reciprocals (the first is trivial).
Each pivot is a serial step: the last product of row j, the reciprocal (a
radix-4 divider on the 24-bit mantissa, 14 cycles with normalization), and
L'[j+1][j]. The products of the next column over k < j do not
wait for the reciprocal, so they overlap it. A candidate must finish within
1,024 core cycles from its dispatch to its result, formation included. The
testbench measures the longest (``candidate_cycles``). The schedule does not
depend on data, so every candidate takes the same time: 897 cycles, of which
one registers the dispatched candidate, 124 form the equations, 763 factor
them and 9 return the result. The 9 include the last column's SRAM read,
multiply and finalize. The count runs from the edge that raises
``cand_valid`` to the one that raises ``result_valid``.

An engine takes its next candidate three cycles after it raises a result
(the tracker takes the result, the engine becomes ready and the generator
dispatches to it), so each engine starts a new candidate every 900 cycles. The
first candidates go to the engines in consecutive cycles. A list of L
entries therefore takes::

    list_cycles = 900 x ceil(L / NUM_ENGINES) + ((L - 1) mod NUM_ENGINES) - 1

core cycles from the edge that raises the first ``cand_valid`` to the one at
which the tracker holds the lane's final result (``PERF_LIST``). For example,
10 entries take 3,599 cycles on three engines and 8,999 on one. The time is
always within ceil(L / NUM_ENGINES) x 1,025 cycles, the bound from which the
list targets are set (16,400 for 48 entries on three engines and 49,200 on
one).

Scoring and presets
-------------------

The generator hands list entries in index order to free engines. An engine
that takes the first candidate of a lane first loads that lane's h and r from
the correlator's broadcast. Engines finish out of order. The tracker keeps the
lowest MMSE of each lane with the lower index winning a tie, counts the
results of each lane, and only when the count equals ``LIST_LENGTH`` writes
the lane's result registers and starts its preset transfer if it holds a
result.

The releases differ for an invalid result. In releases 1.0 to 1.2 the tracker
compares an invalid result as an MMSE of 0xFFFFFFFF. It loses to every valid
one, but a lane whose every candidate is invalid still reports its lowest
index with that MMSE and is sent that entry as its preset, which rests on no
solution. From release 1.3 an invalid result never becomes the lane's best,
whether or not a result is held yet (the tracker's ``better`` term gains
``!taken_invalid``). A lane with no valid candidate then ends like an empty
list, with its result registers at 0 and no preset transfer, and it keeps its
present TX setting. Its invalid error and done flag are set and the ``PERF``
registers include it, because its candidates were scored. A lane with at
least one valid candidate gets the same result and preset in every release.
Release 1.3 makes the change in metal on release 1.2's layout, using its
spare cells.

Three engines clear a 48-entry list in 14,401 cycles (``list_cycles``, see
Schedule and bound), inside the limit of 16,400. With one engine the list
takes 48 candidates in a row, 43,199 cycles, which misses that limit until
the engine is small enough for three to fit.

Clock-domain crossings and resets
---------------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - Capture FIFO pointers
     - dsp to core, core to dsp
     - Gray-coded pointers through ``sync_bit``; data words held stable while
       their pointer crosses
   * - FIFO overflow flag and drain request
     - dsp to core, core to dsp
     - Level through ``sync_bit``
   * - Preset request and completion
     - core to dsp, dsp to core
     - Four-phase levels through ``sync_bit``; taps held stable in core flops
       while the request is up, loaded into dsp flops on the synchronized
       request
   * - Register access request and completion
     - reg to core, core to reg
     - Four-phase levels through ``sync_bit``; address and data held stable
   * - Resets
     - each domain to the others where a crossing needs it
     - ``sync_bit``

Each reset port passes through its domain's ``reset_sync`` (two flops), and
every flop uses that synchronous reset, because ASAP7 scan flops have no
asynchronous reset.

The capture FIFO is reset as a pair: the write side is held while
``rst_dsp_n`` or a synchronized copy of the core reset is asserted, the read
side while the core reset or a synchronized copy of the DSP reset is. A reset
of one side therefore never leaves the other side's pointers half updated,
and no sample is written while the core is in reset. The read side's copy of
the DSP reset also goes to the lane's averager, which ends a run in progress
on it as on a phase break, because the samples lost during the reset need not
break the phase sequence.

The preset handshake is not reset as a pair. Its lane-facing side (request,
taps, state) is reset by ``rst_dsp_n`` only, so that a core reset does not
withdraw a request that the lane has already seen. After a core reset the
core side, reset to idle, waits until the DSP side's completion has fallen
before it raises a new request.

The register port's state is reset by ``rst_reg_n`` only. When the core is
in reset during an access, the port ends the access once with ``reg_error``
and drops its request to the core. The core reset lasts at least eight
``clk_reg`` cycles, so the core side sees the request low before it leaves
reset and never executes it. The core's answer (read data and error) has no
reset and is not loaded during a core reset. The port can take the
acknowledge before it sees the reset, and then copies the answer, which must
still be the one that the acknowledge qualified.

Regional clock gates
--------------------

The core clock has one regional gate for each of ``lane0`` to ``lane7``
(averager and its SRAMs; the FIFO read side is a crossing and stays ungated), ``corr``, ``eng0`` to
``eng<NUM_ENGINES-1>``, ``gen`` and ``trk``. Only the sequencer, the register
file on the core side, the crossings and the gate-enable flops stay ungated.

The sequencer's decision flop for a region drives a retiming flop beside the
region's gate, and the retiming flop drives the gate's enable. A decision
taken at edge t is retimed at edge t + 1 and latched by the gate while the
clock is low, so edge t + 2 is the first edge that the change affects. The
limit is three edges. An assertion at each gate checks it.

A region is enabled from two cycles before the sequencer first needs it until
its last result has been taken: a lane from arming until the correlator has
read its sums, ``corr`` while correlating and broadcasting, each engine while
its lane has candidates left, ``gen`` during dispatch and while a host access
to the list is open, ``trk`` from the start of a run until the last lane's
result has been reported. In releases 1.0 to 1.2 that lane starts its preset
transfer in the same cycle unless the list is empty. From release 1.3 it also
starts none when it has no valid candidate.

While the core reset is asserted every enable is forced to 1, so that every
region is clocked and reset. ``scan_en`` = 1 also opens every gate.

Floorplan
---------

The outline is a rectangle about twice as wide as tall. With the generator's
SRAM upright in the lane row (an SRAM is never rotated, because its bit cells
must keep the fins of the rest of the die), the lane row holds 17 SRAMs of
20.33 um beside nine logic channels and the bus column. The outline is fixed
at RTL freeze from the synthesized area at 62% starting utilization. Until
then the floorplan derives it from the netlist: the core is twice as wide as
tall at 62% of the cell area (flops counted at their scan twins' area) plus
the macro area, but at least as wide as the lane row (17 x 20.33 um of
macros, nine channels of at least 12 um and a 45 um bus column, 498.6 um),
and its height is rounded up to eight rows (2.16 um). At RTL freeze the
netlist had 15,970 um2 of cells and 59,023 um2 of SRAM, so the row sets the
width, and the outline was frozen at a 498.636 x 244.08 um core inside a
502.956 x 248.40 um die (aspect 2.02, 61.6% at the outline).

.. code-block:: text

    north: rx_data_out at the centre, clk_core at the midpoint
    +----------------------------------+--------+-------------------------------+
    | reg_block  engine 0   engine 1   |  bus   | correlator  sequencer engine 2|  top strip
    |-------- core trunk (M6) ---------|- M6 ---|-------- core trunk (M6) ------|
    | gen  lane 0  lane 1  lane 2  ... | stage1 | lane 4  lane 5  lane 6  lane 7|  lane row
    |  M|ch|M  M|ch|M  ...             | stage2 |  M|ch|M  ...                  |  166.6 um
    +----------------------------------+--------+-------------------------------+
    south: lane ports at each channel mouth, rx_data_in and clk_dsp at the centre
    west: register port, clk_reg, scan

Each lane is a slot of two upright 2048x39 SRAMs flush with the south core
edge, facing a logic channel between them (the left one mirrored so that both
pin edges face the channel). The generator's SRAM stands in the same row at
the west end, beside ``reg_block``. The bus column is a fence holding only
``rx_data_pipe``, with stage 1 at the south edge and stage 2 at the north
edge. Signal routing uses M1 to M7, and M8 and M9 carry only the power grid.

Budgets at SS with 5% OCV
-------------------------

- ``clk_core`` has 709.2 ps less 21.3 ps of setup uncertainty. A 2048x39 read
  takes 218 ps plus a 10% derate for the typical-only model, so SRAM outputs
  are registered before any arithmetic.
- Lane inputs have 752.9 - 22.6 - 300 = 430 ps for the wire into the channel
  mouth.
- The bus has stage 1 within 30 um of the south pins, stage 2 within 30 um of
  the north pins, and about 240 um between them in one ``clk_dsp`` cycle.
- SLVT cells are at most 28% of all cells.

Unit interfaces
---------------

Every unit uses active-high synchronous resets from ``reset_sync``. Pulses
last one cycle of the unit's clock. Units in a gated region run on the
region's clock, and their output levels hold while the region is stopped.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``sync_bit``
     - ``clk``, ``rst``, ``d``, ``q``; parameter ``RESET_VALUE``
     - Two flops; q follows d two edges later
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``rst_out``
     - Two flops with no reset of their own; ``rst_out`` = 1 two edges after
       ``rst_n_in`` falls, 0 two edges after it rises
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - The kit's ICG cell (ICGx1_ASAP7_75t_R)
   * - ``sram_2048x39``
     - ``clk``, ``ce``, ``we``, ``addr[10:0]``, ``wdata[38:0]``, ``rdata[38:0]``
     - ``fakeram7_2048x39``; ``rdata`` is valid only in the cycle after a read
       (``ce`` = 1, ``we`` = 0) and must be registered then
   * - ``sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``fakeram7_128x64``, same timing

Units
~~~~~

``rx_data_pipe``: ``clk``, ``data_in[1279:0]``, ``data_out[1279:0]``.

``capture_fifo`` (write side on ``clk_dsp``, read side on the ungated core
clock, 16 entries of {phase, sample}):

- write: ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_sample[7:0]``,
  ``wr_phase[12:0]``
- read: ``rd_clk``, ``rd_rst``, ``rd_valid`` (not empty, show-ahead),
  ``rd_sample[7:0]``, ``rd_phase[12:0]``, ``rd_pop``, ``rd_overflow`` (a
  sample was dropped since the last drain, synchronized), ``rd_drain`` (level;
  clears the overflow flag while 1)
- The pairing of resets (``sync_bit`` on each other side's reset) is inside.

``lane_averager`` (lane region), with its two ``sram_2048x39`` inside:

- ``clk``, ``rst``
- FIFO: ``fifo_valid``, ``fifo_sample[7:0]``, ``fifo_phase[12:0]``,
  ``fifo_overflow``, ``fifo_pop``, ``fifo_drain``
- control: ``arm`` (pulse), ``stride[12:0]``, ``periods_m1[10:0]``;
  status: ``busy`` (arming or averaging), ``done`` (level, N periods summed,
  until the next ``arm``), ``error_break`` (pulse), ``error_overflow`` (pulse)
- sums: ``sum_read`` (pulse, only while ``done``), ``sum_phase[12:0]``;
  ``sum_valid`` and ``sum_data[18:0]`` change at the third edge after the one
  that samples ``sum_read`` (address flop, SRAM, output register). One read a
  cycle is allowed. The correlator counts ``sum_valid`` and allows one cycle
  of margin.

``correlator`` (region ``corr``):

- ``clk``, ``rst``, ``start`` (pulse), ``busy``, ``ready`` (level: h and r
  held, not yet broadcast)
- sums: ``sum_read``, ``sum_phase[12:0]``, ``sum_valid``, ``sum_data[18:0]``
  (the top routes them to and from the lane that the sequencer selects)
- broadcast: ``bcast_start`` (pulse, only while ``ready``), ``bcast_valid``,
  ``bcast_index[6:0]`` (0 to 63: h[k]; 64 to 91: r[index - 64]),
  ``bcast_data[31:0]`` (h sign-extended), ``bcast_done`` (pulse after index
  91; ``ready`` falls)

``candidate_generator`` (region ``gen``), with its ``sram_2048x39`` inside:

- ``clk``, ``rst``, ``list_length[11:0]``
- host: ``host_req`` (pulse), ``host_write``, ``host_index[10:0]``,
  ``host_wdata[34:0]``; ``host_ack`` (pulse) with ``host_rdata[34:0]``
- run: ``start`` (pulse, one lane's list), ``engine_ready[NUM_ENGINES-1:0]``,
  ``dispatch_valid`` (pulse), ``dispatch_engine[1:0]``,
  ``dispatch_index[10:0]``, ``dispatch_taps[34:0]``, ``done`` (level: every
  entry dispatched, until the next ``start``)
- A dispatch goes to the lowest-numbered ready engine. The generator does not
  dispatch to an engine in the cycle after it dispatched to it.

``solve_engine`` (region ``eng<n>``), with its four ``sram_128x64`` inside:

- ``clk``, ``rst``, ``noise_ratio[15:0]``, ``cursor_delay[5:0]``
- load: ``bcast_valid``, ``bcast_index[6:0]``, ``bcast_data[31:0]``; a
  broadcast never overlaps a solve, and ``cursor_delay`` and ``noise_ratio``
  hold from the broadcast to the lane's last result, because the engine keeps
  only the h window around the cursor
- candidate: ``cand_valid`` (pulse), ``cand_index[10:0]``,
  ``cand_taps[34:0]``; ``ready`` (idle and no result waiting)
- result: ``result_valid`` (level until ``result_taken``),
  ``result_index[10:0]``, ``result_taps[34:0]``, ``result_mmse[31:0]``,
  ``result_invalid``, ``result_cycles[10:0]`` (core cycles from
  ``cand_valid`` to ``result_valid``), ``result_taken`` (pulse);
  ``result_valid`` falls in the cycle after ``result_taken``

``best_tracker`` (region ``trk``):

- ``clk``, ``rst``, ``run_start`` (pulse), ``lane_start`` (pulse) with
  ``lane[2:0]``, ``list_length[11:0]``
- ``dispatch_valid`` and ``dispatch_index[10:0]`` (to time the list)
- engines: ``result_valid[NUM_ENGINES-1:0]`` and the other result fields
  packed by engine; ``result_taken[NUM_ENGINES-1:0]``, at most one a cycle
- out: ``lane_result_valid`` (pulse when the lane's count reaches
  ``list_length``) with ``lane_result_lane[2:0]``, ``lane_result_index[10:0]``,
  ``lane_result_mmse[31:0]``, ``lane_result_found`` (0 for an empty list in
  every release, and from release 1.3 also for a lane with no valid
  candidate),
  ``lane_result_taps[34:0]``; ``invalid_seen`` (pulse with the lane);
  ``perf_candidate[10:0]``, ``perf_list[19:0]``

``preset_handshake`` (core side ungated, DSP side on ``clk_dsp``):

- core: ``core_clk``, ``core_rst``, ``start`` (pulse), ``taps[34:0]``,
  ``pending``
- DSP: ``dsp_clk``, ``dsp_rst``, ``lane_req``, ``lane_taps[34:0]``,
  ``lane_ack``

``training_sequencer`` (ungated): run control, lane order and the region
decisions. ``region_gate`` (one per region): the retiming flop, forced to 1
by the core reset, the ``clock_gate`` and the assertion on the start and stop
latency.

``reg_block``: the register port on ``clk_reg`` and the register file on the
ungated core clock, with the four-phase crossing between them. It asks the
sequencer to open the ``gen`` region for a host access to the list and waits
three cycles before it passes the access on.

Status
------

Release 1.0 of this specification's design is signed off: the whole
sign-off run with ``--release`` from a clean checkout of ``4600654`` ends in
SIGNOFF PASS. Release 1.1 has the same function and layout, with cells
moved to higher thresholds to cut leakage. The candidate time under Schedule
and bound was corrected to the RTL's 897 cycles after release 1.0.
