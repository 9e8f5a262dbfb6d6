Mutant survivors of the top-level testbench
===========================================

The sign-off command draws mutants from the RTL as Yosys reads it (flattened,
without assertions or delays) and runs the testbench's twelve runs on each. A
run from a clean checkout left six survivors. Three of them were changes that
the testbench could have seen but never provoked, and we added stimulus or
checks for them. The other three change no port under any input that we could
find, and the reasons are given below.

We repeated the draw with the sign-off command's own runs:

::

    signoff run signoff/sarez_lto.toml --only design,bench,mutants --out build/tb_mutants -j 3

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What was added
     - State after the run
   * - 95
     - ``lane[2].u_fifo.write`` stuck at 1 in the logic of ``wr_gray``
     - Lane 2 sends a sample every third ``clk_dsp`` cycle in the first part
       of ``test=order``
     - caught by ``test=order,scores``
   * - 97
     - ``engine[0].u_engine.finalize`` stuck at 1
     - ``PERF_CANDIDATE`` must read exactly 897
     - caught by ``test=workload``
   * - 104
     - ``u_reg.u_sync_req.q`` inverted in the logic of ``u_reg.host_open``
     - A list read whose synchronized request rises at the core edge at which
       ``busy`` falls, at the end of ``test=registers``
     - caught by ``test=registers,no_ack``
   * - 18
     - scan enable inverted at ``u_gate_corr``'s clock gate cell
     - Own testbench ``tests/unit/scan_gate_tb.sv`` (RTL) and the
       ``scan-gate-netlist`` target (final netlist)
     - survivor, changes no port
   * - 23
     - ``engine[0].u_engine.pivot_col[3]`` inverted at its flop output
     - none
     - survivor, no input tells it from the design
   * - 35
     - one address bit of the constant index in ``pending[b]`` inverted
     - none
     - survivor, no input tells it from the design

.. list-table::
   :header-rows: 1

   * - Figure
     - Last whole sign-off run
     - After the new tests
   * - Mutants, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants, control logic
     - 17 of 20 (85%)
     - 20 of 20 (100%)
   * - Twelve runs on the RTL, simulation time
     - 14.4 s
     - 10.7 s
   * - ``test=registers,no_ack``, simulated time
     - 149 us
     - 172 us
   * - ``test=order,scores``, simulated time
     - 208 us
     - 215 us

The run reported ``all: 90 % (at least 85), 27 of 30 caught (4 others proved
equivalent, 2 set aside)`` and ``control: 100 % (at least 70), 20 of 20
caught (1 others proved equivalent, 1 set aside)``. Its bench check took 77 s
with the build, and the runs themselves 10.7 s (``rtl_simulation_s``). The
simulation times of the two columns come from runs on a machine under
different loads, so only their order of size compares.

Caught by new tests
-------------------

Mutant 95 lets the FIFO's write pointer run one entry ahead of the data
whenever a write cycle has no sample. With a sample every other cycle the
entry is written one ``clk_dsp`` cycle after the pointer moves, which is
sooner than the pointer's two-flop crossing, so the read side never saw the
difference. The interface specification (Lane samples) allows a lane to send
less often, and with a sample every third cycle the read side takes entries
before they are written. Lane 2 now sends that way in the first half of
``test=order``, and the run's time-out allows for the longer period:

::

    ERROR 43062.113 ns [order] run not done after 42201 ns, STATUS 000000001

Mutant 97 starts the scale unit on every cycle of the T0 words instead of the
last one. The result is the same, but the unit reports ready a cycle early, so
each candidate takes 896 cycles instead of 897. The specification (Schedule
and bound) says that the schedule does not depend on data, so the testbench
now holds ``PERF_CANDIDATE`` to one value:

::

    ERROR 54926.113 ns [workload] PERF_CANDIDATE is 896, expected 897

The specification used to give 896 cycles from dispatch to result. The RTL
has taken 897 since the scale unit gained its settle register (one more cycle
of formation), and the specification now gives 897 with its parts.

Mutant 104 opens the generator's region while the synchronized request is
still low instead of when it rises. The region is then open earlier than
needed, except for one case: a list read that is refused by ``busy`` in every
cycle before its request is seen, and accepted in the cycle in which it is
seen. The mutant never opens the region, and the read waits for the
generator forever. The new step first resets the core after a read of ``ID``,
so that no list address is left in the register block, runs one lane with an
empty list, and holds that lane's last sample back until the clocks line up.
The read is then raised at the ``clk_reg`` edge whose synchronized request
rises at the edge at which ``busy`` falls, 10,302 core edges after the sample
is written. Either outcome passes, as long as the read ends:

::

    135794.113 ns [registers] list read raised for the core edge at 135764.937 ns, where busy falls, ended with reg_error 0
    ERROR 136762.113 ns [registers] no reg_ack for  a read of 0xbff      (mutant 104)

The latency of 10,302 edges was measured on the RTL. On six seeds the
synchronized request rose at the same edge as ``busy`` fell. If the RTL's
latency changes, the read still passes and only misses its cycle.

Survivors
---------

Mutant 18 changes only the scan enable of the correlator's clock gate. In the
functional mode the gate is then always open, and its registers hold while
idle, so no port changes. The sign-off testbench may not look inside the
design, so we check the gates in a testbench of our own. ``scan_gate_tb``
holds ``scan_en`` high through reset with every region idle and counts the
rising edges of each region's gated clock over 100 core cycles. It expects
100 in each region with ``scan_en`` high and none with it low. ``make unit``
runs it, and ``make scan-gate-case`` patches the correlator gate's scan enable
inverted into a copy of the top and expects:

::

    ERROR u_gate_corr: 0 rising edges in 100 clk_core cycles with scan_en high since reset, expected 100
    SCAN_GATE FAIL: 4 errors

``make scan-gate-netlist`` runs the same testbench on the final netlist in the
four-state simulator, with the kit's cell models and the probes on the
``GCLK`` pins of the twelve clock gate cells by instance name. There
``scan_en`` also switches every flop to shift, so the netlist is reset with
``scan_en`` low and the window after ``scan_en`` has been high is left out. It
passes on the final netlist, and ``make scan-gate-netlist-case`` fails it on a
copy whose correlator gate cell takes ``scan_en`` inverted at its ``SE`` pin.
Neither testbench counts for the sign-off command's mutants.

Mutant 23 feeds the inverted bit back into the flop's own hold path, since
``pivot_col`` is loaded only with ``recip_start`` (``solve_engine.sv`` lines
1056 to 1058). The stored bit then toggles in every cycle in which it is not
loaded, and a reader sees the loaded column in even cycles after the load and
the column with bit 3 inverted in odd ones. Every reader of ``pivot_col``
samples it with ``recip_done``: the writes of ``pivot_code`` and
``pivot_exponent`` (lines 1069 and 1070) and ``pivot_known`` (line 1196).
``recip_start`` starts the reciprocal and loads ``pivot_col`` in the same
cycle (line 1043), and the reciprocal's ``done`` follows its start after
exactly 14 cycles, one to normalize and twelve divider steps
(``solve_reciprocal.sv`` lines 92 to 104), with no input that changes the
count. A core reset clears ``done``, so no read comes without a load. Every
read is therefore an even number of cycles after the load and sees the loaded
column. An RTL copy with the same feedback logged 1,152 reciprocals in
``test=workload``, 768 in ``test=lanes`` and 1,896 in ``test=order,scores``,
each done 14 cycles after its load and each writing the loaded column.

Mutant 35 makes ``pending[0]`` take the bits of ``pending[2]`` when it is
updated (line 1004). ``pending`` is read only by the hazard term (line 425),
which counts only when the late word is issued (lines 537 to 539). The
factorization's schedule (phase, column, round, word and the reservations)
depends on no data, as the specification (Schedule and bound) says. A reset
clears every ``pending`` vector (lines 997 to 1000), and in the simulations
below all four were empty whenever a candidate was accepted. Each candidate
therefore replays the same sets and clears from the same state, whatever the
inputs. An RTL copy that kept the design's
``pending[0]`` beside the mutant's showed that the two differ in many cycles,
but over 12,816 hazard checks in ``test=workload``, 8,544 in ``test=lanes``
and 21,093 in ``test=order,scores`` the hazard term never differed and the
design's interlock never fired. An assertion that the interlock never fires
would have to sit in the RTL, where the mutant draw strips it, or look inside
the design, which the sign-off testbench may not, and it would not catch this
mutant anyway, because the mutant never makes the interlock fire.

Not checked
-----------

The arguments for mutants 23 and 35 rest on reading the RTL and on the
simulations above, not on a proof. The sign-off command's own proofs of the
two left empty logs under their 20-second CPU limit.

The twelve runs of the new testbench also pass on the synthesized and the final
netlist, each from three random starts and from all ones (``signoff run
signoff/sarez_lto.toml --only design,gatesim --out build/tb_mutants_gatesim
-j 3``: ``gatesim 24 of 24 items passed``, 96 runs). In the eight runs of
``test=registers,no_ack`` among them the list read of mutant 104 was raised
for the edge at which ``busy`` falls and was served.
The whole sign-off run with ``--release`` from a clean checkout of ``4600654`` gave the same scores, with coverage at 100% of lines and 99.57% of branches and the twelve runs in 14.5 s (run record Sign-off of release 1.0).
