Unknown values from an all-unknown start
========================================

The solve engine keeps the current and the next row of L' in flops
(``lrow``, two rows of 25 entries of 24 bits, 1,200 flops in all). These flops
have no reset, and a candidate uses an entry only after it is written. The four multiplier lanes take their factor from ``lrow`` whatever
stage 1 of the access pipeline holds, and in a pipeline bubble the selects of
the SRAM word are 0, so the product is 0.

Finding
-------

The top-level testbench, run as ``+test=workload`` on the routed netlist from
an all-unknown start (every flop, memory word and variable unknown), ends with
unknown values at lane 0. The same run passes from random starts, as sign-off's
gate-level runs do.

::

    ERROR 53927.409 ns [workload] lane 0 preset taps xxxxxXxxx, expected 010201cfc
    ERROR 54210.113 ns [workload] workload RESULT 0x010 read 4000000Xx, expected 40000001b
    ERROR 54234.113 ns [workload] workload MMSE 0x018 read 0xxxxxxxx, expected 000705a4d
    ERROR 54658.113 ns [workload] ERROR workload read 0000X0000, expected 000000 (bits compared ffffff)
    BENCH FAIL: 5 errors in workload

The unknown ``ERROR`` bit is ``invalid[0]``. The workload run alone shows it,
in under a minute, so no longer run was needed.

.. list-table::
   :header-rows: 1

   * - Design
     - All-unknown start, ``+test=workload``
   * - RTL (the design's files and the SRAM and clock gate models)
     - BENCH PASS
   * - Synthesized netlist
     - BENCH FAIL, the same five errors
   * - Routed netlist
     - BENCH FAIL, the same five errors

The RTL passes because its ``if`` on an unknown condition takes the ``else``
branch, which hides the unknown that the gates carry.

Trace
-----

We traced the unknown back on the synthesized netlist, whose flops keep their
RTL names. A probe recorded every change of every flop, SRAM output and clock
gate output between known and unknown. From lane 0's port register we then
walked back through the combinational fan-in of each flop that turned unknown,
to the flops that were unknown just before that edge, until only flops remained
that had been unknown since the start. The first unknown that reaches lane 0
enters at 23,376.595 ns, in the first candidate's factorization.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Register (module ``solve_engine`` unless named)
     - Cause
   * - 23,376.595
     - ``factor_lo_q``, ``factor_hi_q``
     - Stage 1 is a bubble whose fields are 0 (kind W, column 0, word 0), so
       the factors are ``lrow[0]`` entries 0 and 1, unknown since the start
   * - 23,377.304
     - ``negative_q``, ``single_q``, ``double_q`` of ``u_lo_mult`` and
       ``u_hi_mult`` in all four lanes
     - Booth recoding of the unknown factor. The operand register is 0
   * - 23,378.013
     - ``sum_q``, ``carry_q`` of the same multipliers
     - Carry-save tree
   * - 23,379.432
     - ``product``
     -
   * - 23,380.141
     - ``accumulator`` of the four bank datapaths
     - The bubble's product is added into a running pass
   * - 23,387.942
     - ``u_reciprocal.pivot_q``
     - Loads the diagonal pivot from the accumulator
   * - 23,397.871
     - ``pivot_exponent``
     - Takes the exponent of the unknown pivot, and from there every later
       column and candidate
   * - 23,924.097
     - ``u_trk.lane_result_mmse`` (tracker)
     - First result of lane 0
   * - 53,926.280
     - ``lane[0].u_preset.lane_taps`` (port register)
     - The best candidate's taps

In the routed netlist the source flops are the cells ``SDFHx1_ASAP7_75t_R
\engine[0].u_engine.lrow[0][0]$_DFFE_PP_`` to ``lrow[0][47]$_DFFE_PP_``
(entries 0 and 1 of the RTL signal ``lrow[0]``), for example net
``\engine[0].u_engine._06661_`` (entry 0, bit 0) and
``\engine[0].u_engine._06685_`` (entry 1, bit 0). The accumulators carry
unknowns at earlier times too (first at 23,302.838 ns), and we did not follow
each of those back, because the loaded runs below cover every path from
``lrow`` at once.

The unknown stops being real in ``solve_mult``. An unknown factor gives an
unknown ``negative_q[i]`` for every Booth row. With a zero operand a negative
row is all ones, and its +1 sits in the extra row, so the two always add up to
0 modulo 2^48. The full adders of the carry-save tree see an unknown input in
both rows and pass it on, although the product is 0 for either value.

Loaded runs
-----------

To decide whether silicon can show it, a testbench of our own around the
sign-off bench loads all 1,200 ``lrow`` flops with 0, or with 1, while the core reset is
asserted (the regional gates are open then), and checks that every flop took
the value. Each load was run from the all-unknown start and from three random
starts (seeds 1 to 3), on the routed netlist. The bench compares lane 0's taps,
``RESULT`` and ``MMSE`` with the reference model.

.. list-table::
   :header-rows: 1

   * - Start
     - ``lrow`` loaded with
     - Lane 0 taps
     - ``RESULT``
     - ``MMSE``
     - Against the model
   * - All unknown
     - not loaded
     - ``xxxxxXxxx``
     - ``4000000Xx``
     - ``0xxxxxxxx``
     - fails
   * - All unknown
     - 0
     - ``010201cfc``
     - ``40000001b``
     - ``000705a4d``
     - equal
   * - All unknown
     - 1
     - ``010201cfc``
     - ``40000001b``
     - ``000705a4d``
     - equal
   * - Random, seeds 1, 2 and 3
     - not loaded
     - ``010201cfc``
     - ``40000001b``
     - ``000705a4d``
     - equal
   * - Random, seeds 1, 2 and 3
     - 0
     - ``010201cfc``
     - ``40000001b``
     - ``000705a4d``
     - equal
   * - Random, seeds 1, 2 and 3
     - 1
     - ``010201cfc``
     - ``40000001b``
     - ``000705a4d``
     - equal

The model expects taps ``010201cfc``, ``RESULT`` ``40000001b`` and ``MMSE``
``000705a4d``. The synthesized netlist gave the same table.

Verdict
-------

This is simulator pessimism. The unknown comes from ``lrow``, a register
without reset, but every product that reads it before it is written has a zero
operand, and the Booth multiplier ``solve_mult`` gives 0 for either value of
the recoded row while the four-state simulation of its full adders cannot see
that. Loading every ``lrow`` flop with 0 or with 1 removes all unknowns from
the all-unknown start, and every run gives the model's lane 0 outcome. No
change to the RTL or the layout follows from it. If a later release wants the
all-unknown start to pass, ``lrow`` can be cleared in reset as
``pivot_exponent`` already is, or the factor mux can take 0 in a bubble.

Check
-----

``make unknown-start NETLIST=FILE`` (the routed netlist by default) runs the
workload from the all-unknown start without a load, with ``lrow`` loaded with 0
and with 1, and from random starts 1 to 3 unloaded and with each load, two runs
at a time, and prints the table and one verdict line. It passes on the
explanation above and fails when a random start or a loaded all-unknown run
fails. The suspect can be changed with ``UNKNOWN_START_SUSPECT``, a pattern on
the flops' instance names. The simulator's options are in the tools folder.

::

    UNKNOWN_START PASS: simulator pessimism: the all-unknown start fails unloaded and every
        one of 11 runs from random starts or with the suspect at 0 or 1 gives the model's lane 0
        taps and results

``make unknown-start-case`` loads the lane 0 averager's write word instead,
which is the first flop to turn unknown after the reset but is always cleared
before it is used. The check must then fail:

::

    UNKNOWN_START FAIL: the suspect does not explain the unknowns: the all-unknown start with the
        suspect at 0 fails: lane 0 preset taps xxxxxXxxx, expected 010201cfc

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Time
   * - ``make unknown-start``
     - routed
     - 343 s
   * - ``make unknown-start NETLIST=build/synthesis/sarez_lto.v``
     - synthesized
     - 220 s
   * - ``make unknown-start-case``
     - routed
     - 50 s

The times were taken beside a whole sign-off run on the same machine. The
tables come from runs with a working copy of the bench that was changed after
commit ``7a59e5e``. An earlier run of the check on the routed netlist, with the
bench of that commit and without the unloaded random starts, gave the same
outcome.

Not checked
-----------

Only the workload run (lane 0) was run from the all-unknown start. The other
runs of the bench, and the other lanes, were not traced. Random starts were
limited to three seeds, and the loads to all 0 and all 1, not mixed values.
