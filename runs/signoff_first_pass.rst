Sign-off of the first full pass
===============================

Two whole sign-off runs were made on routed layouts, each on a copy of the
flow's final files so that the flow could go on meanwhile (``signoff run
signoff/sarez_lto.toml -D layout=COPY -j 6`` and ``-j 8``). Each took about an
hour, most of it in the timing audits and the DRC deck's windows.

First run
---------

The first run was on the routed layout of the 502.96 x 246.24 um outline, with
the pending list of the trial netlist. Most of its failures were rows of that
list under which nothing failed any more. The real misses were these:

::

    bench | run/test=resets,reset_min,seed=2,... | fail | %Error: region_gate.sv:33:
        Assertion failed in sarez_lto_tb.dut.lane[2].u_gate.decision_reaches_clock
    slack | setup/func/SS | fail | -0.017696 ns (at least 0), engine[0].u_engine.u_scale.
        diagonal_q[0]$_DFFE_PP_/QN to engine[0].u_engine.u_scale.steps[2]$_SDFFE_PP0P_/D;
        39 of 45023 endpoints miss
    clocks | slew/func/TT | fail | 157.64 ps (at most 60), engine[0].u_engine.lanes[1].
        u_datapath.u_lo_mult.low_q[0]$_DFF_P_/CLK; 3149 of 21979 pins over
    electrical | port_buffers | fail | 54 ports meet logic with no buffer or pad between

The run also found that the netlist reader refused the final netlist, because
the trunk's nets took their buffers' names (so structure, rtl and equivalence
ran on the synthesized netlist only), and that the aspect ratio goal names
figures that no run gives. Each cause was fixed as the records Clock trees of
the first full pass and First routing of the full design describe: the bench
holds the design's assertions off until the first reset has reached every
register, the scale unit registers the bit length, SRAM clock pins get their
own buffers, and every port gets a buffer.

Second run
----------

The second run was on the frozen outline (commit ``f29fc40``), with
``--record``, and wrote ``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 25 checks
passed, clocks and electrical failed, goals open. Every check of function,
logic, layout and decks passed, and so did slack in both modes at both
corners, with the bench's twelve runs, 27 of 30 mutants (17 of 20 in control
logic), 100% of lines and 99.4% of branches, and the final netlist proved
equal to the RTL.

::

    clocks | slew/func/TT | fail | 109.89 ps (at most 60), engine[0].u_engine.
        sram_wdata[0][27]$_DFFE_PP_/CLK; 2251 of 21988 pins over
    electrical | slew/func/SS | fail | 343 pins over; worst load_slew26086/A 0.5024 ns
        (at most 0.32), rebuffer3375/A 0.4977 ns (at most 0.32)
    electrical | port_buffers | fail | 1 ports meet logic with no buffer or pad between:
        lane_preset_ack[7]
    goals | aspect_ratio | error | this run measured no figure width_um

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
   * - Setup / hold slack, worst of both modes and corners
     - +22.6 ps / +1.6 ps
   * - Synthesized cells / placed standard cells
     - 97,618 / 117,710
   * - Die, utilization
     - 124,934 um2, 63.5%
   * - Wire length, router violations
     - 1,228,229 um, 0
   * - Power on the workload
     - 127.2 mW (macros from the specification's assumed power)
   * - Static IR drop
     - 1.76% (12.3 mV)
   * - Clock slew at a register pin, worst at TT
     - 109.9 ps
   * - Longest candidate, 48-entry list
     - 897 and 43,199 cycles

The slew misses at SS are the scan enable's buffers into bus stage 1: repair
buffers that the column's exclusive fences pushed out of the column, so that
they drive long wires back into it (up to 502 ps at a buffer's input and 447
ps at a scan enable pin). A rule that put every buffer feeding only one
stage into that stage's fence mended them, but it also moved 6,000 buffers
into the fences, and the bus outputs then missed setup by up to 76 ps, so it
was not kept. The input port that still met logic had lost its buffer in
timing-driven global placement, before the hook that keeps the buffers. A
hook that put a buffer back on any such port and kept every input port's net
from repair left 907 router violations, because the 1,280 bus input nets
could then not be ripped up, so it was not kept either. The clock
slews over 60 ps at TT are in the engine's tree, whose leaves reach 90 ps at
SS.

A last attempt put only the scan enable's buffers that feed one stage into
that stage's fence, and put a buffer back on any input port that had lost
it, keeping the buffer but not the net from repair. Checked with ``signoff
run --only slack,electrical`` on its routed layout, the port buffers passed
and the slew misses fell from 343 pins to 16 (scan enables inside the
engine, up to 385 ps), but four scan inputs then missed hold at FF by up to
3.3 ps (``scan_in[19]`` to ``u_reg.xfer_rdata[30]``), where the routed layout
on ``f29fc40`` meets it. It was not kept, and it is the next step for the
electrical class.

Not run or not judged: the DRC deck ran on 255 of the die's windows; markers
in 14 rules that stock blocks break too (167,106 markers) were not judged; the kit has no
antenna rules and no LVS deck, so LVS traced metal to cell pins only; the
SRAMs are black boxes taken as their LEF pins.
