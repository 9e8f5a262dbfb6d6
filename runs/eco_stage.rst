Metal-only ECO of release 1.3
=============================

Release 1.3 changes one rule of the function: an invalid result never
becomes a lane's best, so a lane whose every candidate fails factorization
gets no result and no preset (specification, Scoring and presets). In the
RTL this is one term, ``!taken_invalid``, in the tracker's update condition
``better``. We make the change on release 1.2's final routed database with
one of its spare cells, as we would after tape-out, and keep every cell,
every place and the masks from V5 up.

The RTL, model and test changes are patches in ``eco/`` that ``make
eco-sources`` applies to copies under ``build/eco/src``, and
``eco/design.json`` names the patched copies. The frozen files stay as
released, so ``make spares`` still rebuilds release 1.2 byte for byte.

Changed registers
-----------------

``make eco-synth`` synthesizes release 1.3's RTL in ``build/eco/synthesis``.
The comparison of the two synthesized netlists with registers paired by name
(``make eco-registers``, about 15 minutes) finds 79 registers whose next
state differs, which are exactly the ones that the update condition loads:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - ``u_trk.lane_result_found``
     - 1
   * - ``u_trk.lane_result_index``
     - 11
   * - ``u_trk.lane_result_mmse``
     - 32
   * - ``u_trk.lane_result_taps``
     - 35

The same comparison left every other register undecided when its budget ran
out, so it names what differs and proves nothing about the rest. The proofs
below do that. It also shows one difference that synthesis made on its own:
release 1.3's netlist drops ``engine[0].u_engine.pending[3][6]``, which
release 1.2's keeps as a constant register. Sign-off's ``equiv`` check
compares the final netlist with release 1.3's synthesized one and accepts it.

Cut point
---------

Reading release 1.2's final netlist, ``lane_result_found`` does not take
``better`` at all. Synthesis reduced its next state to
``(open & taken_valid | found) & !(rst | run_start) & !lane_start`` (an
``OA211x2``), since ``better`` is always true while nothing is found. The
index, MMSE and taps enables come from ``better`` through their own nets
(``remap18101``, ``remap18177`` and a buffer tree). So no net of ``better``
reaches all 79 registers, while ``open & taken_valid`` (net
``u_trk._0288_``, an ``INVx6`` after an ``OR2x6``) does. It is the only way by
which ``open`` and ``taken_valid`` reach them, and each of its seven loads
leads either to changed registers alone or to ``perf_candidate`` alone.
Gating that net with ``!taken_invalid`` gives every changed register its new
next state, and leaves the other loads on the old net.

``flow/eco_patch.tcl`` finds this by query. From each source register it
follows the only load that leads to changed registers until a net has more
than one, checks that both sources end on the same net, and sorts its loads.
``taken_invalid`` is a scan flop with only ``QN``, which is the term itself
(net ``u_trk._0252_``).

.. list-table::
   :header-rows: 1

   * - Load of ``u_trk._0288_``
     - Leads to
     - Patched
   * - ``u_trk._1524_/A1`` (``OA211x2``)
     - ``lane_result_found``
     - yes
   * - ``remap18173/A`` (``INVx1``)
     - 23 taps, 11 index, 32 MMSE bits
     - yes
   * - ``remap18058/B``, ``remap18059/B``, ``remap18101/A2``
     - 35 taps bits
     - yes
   * - ``u_trk._1368_/A1``, ``u_trk._1369_/B``
     - ``perf_candidate``
     - no

The paths through the cut net had 167.8 ps of setup slack at SS on release
1.2 (the stage's own extraction of release 1.2's final DEF), and those
through ``taken_invalid`` 465.4 ps, so an AND2 and a few microns of wire fit
easily. After the patch they have 112.7 and 154.1 ps.

Spare and wiring
----------------

The gate is ``spare_c051r078_and2_0`` (``AND2x2_ASAP7_75t_R``) at (112.158,
171.180) um, in the nearest group with a free AND2, 10.0 um from the centre
of the patched cells. The stage counts free second-metal tracks over each
used pin as the spare stage did over inputs, without the wires that it routes
again: A 3, B 3, Y 5. Its A and B are cut from the group's tie net and joined
to ``u_trk._0288_`` and ``u_trk._0252_``, and Y drives the new net
``eco_update`` with the five patched loads. No spare flop is used, so the
clock trees gain no sink.

The four touched nets (``u_trk._0288_``, ``u_trk._0252_``, ``eco_update``
and ``spare_c051r078_tie``) are routed again up to M5 in a scratch session
from the DEF in which every other net is special wiring, and only their
wiring is spliced into the layout (``flow/eco_route.tcl``,
``scripts/eco_wires.py``). The route ended with no violations.

Setup guard
-----------

Release 1.2 lost about 0.2 ps on its two worst setup paths to the tie nets of
nearby spare groups. After the patch the stage times the design at SS on its
own extraction and lists the nets of every path under 10.5 ps (64
endpoints, 939 nets). The half picosecond over the 10 ps target covers the
difference between this timing and sign-off's on these paths. 24 tie nets
couple to them, 2.060 fF in all (``scripts/eco_guard.py``), and they are
routed again with every victim shape on M1 to M4 within 2 um of their pins
blocked two tracks wide on each side. The blockages exist only in the
scratch session. Held wires that touch them are reported by the router and
set apart (2,747), and a tie net crossed a blockage 7 times where its pins
left no other way.

.. list-table::
   :header-rows: 1

   * - Coupling of tie nets to the 939 nets (stage's extraction)
     - Pairs
     - Tie nets
     - Total
   * - After the patch
     - 52
     - 24
     - 2.060 fF
   * - After the guard
     - 38
     - 19
     - 0.431 fF

The stage reports what is left after the guard in the same way
(``guard_pairs_left.csv``): the 38 couplings above, and 65 crossings of a
tie net and a guarded net on adjacent layers, by 28 tie nets, which the
released guard does not look for. Four of the 24 tie nets came back on the
same tracks. The wire comparison of release 1.2's and release 1.3's final
DEF (``wire_changes.txt``) finds one new net, 23 nets with other wiring and
3 with other pins, each with its cause, and no other change:

.. code-block:: text

   NETS: 124679 before, 124680 after, 1 added, 0 removed, 23 with other wiring, 3 with other pins
   SPECIALNETS: 2 before, 2 after, 0 added, 0 removed, 0 with other wiring, 0 with other pins
   PASS wires: 24 nets changed, each with its cause, and every other net keeps its pins and wiring

Timing of the stage
-------------------

.. list-table::
   :header-rows: 1

   * - Own timing, stage's extraction
     - Release 1.2
     - Release 1.3
   * - Worst setup, SS func
     - +8.85 ps (``rx_data_out[714]``)
     - +8.85 ps (same)
   * - Worst setup, SS shift
     - +6,355.43 ps
     - +6,355.43 ps
   * - Worst hold, FF func and shift
     - +3.22 ps
     - +3.21 ps
   * - Endpoints under 10.5 ps, SS func
     - 66
     - 61
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The bus outputs lead the own timing because the layout tool counts their
budget from the early clock arrival, where sign-off takes the late one (run
record Parasitics of the hand-off views). Among the register paths, the
engine multiplier path to ``lanes[3].u_hi_mult.sum_q[22]`` reads 9.95 ps
after the guard, against 9.86 ps after the patch and 10.02 ps on release
1.1's layout. No tie net couples to it any more, but one crosses its
nets (Attempts at the setup target).

Attempts at the setup target
----------------------------

The release misses its +10 ps setup target by 0.03 ps on one path,
``lanes[3].u_hi_mult.operand[7]`` to ``sum_q[22]``. We timed that path on
releases 1.1, 1.2 and 1.3 with the stage's extraction of each final DEF
(``flow/path_compare.tcl``) and compared the caps of its nets in the SPEF.
The clock arrivals differ by under 0.05 ps and cancel between launch and
capture. The whole loss against release 1.1 sits on net
``engine[0].u_engine._17666_`` (``_58125_/SN``): its wiring is unchanged,
but its capacitance rose from 0.1436 to 0.1462 fF, which costs 0.07 ps on
the weak full-adder output. The cause is the tie net of group
``c056r083``. Its first guard took it off the tracks beside the net, and its
new route crosses the net's M3 wire on M2 and M4. The extraction puts such
a crossing into the victim's ground capacitance, so the SPEF shows no
coupling and the guard, which reads coupling only, cannot see it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it changes
     - Own timing of the path
     - Sign-off, worst setup at SS
   * - 1, released: tie nets that couple to paths under 10.5 ps are routed off the tracks beside them
     - 24 tie nets
     - +9.98 ps
     - +9.97 ps (record and release runs)
   * - 2: ``ECO_GUARD_ACROSS=1`` also takes tie nets that cross a victim on the next layer (``scripts/eco_guard.py --def``) and blocks the layers above and below the victims' wires
     - 33 tie nets, 35 nets changed in all
     - +10.01 ps
     - +10.000 ps, hold +3.33 ps (``--only slack`` on the working build)
   * - 2, with every path net near a rerouted tie blocked
     - 976 victims
     - not timed
     - not routed: one V4 cut-spacing violation on ``spare_c066r099_tie`` stayed after re-routing from new guides
   * - 3: ``ECO_GUARD_ROUNDS=2`` extracts the guarded layout again and routes the tie nets that still couple or cross once more
     - 27 tie nets in the second round, ``spare_c066r099_tie`` kept at its first round after a cut-spacing violation; 35 nets changed in all
     - +10.04 ps
     - +10.026 ps, hold +3.33 ps (same)

.. code-block:: text

   ECO_GUARD_ACROSS=1:                    PASS  slack  36 of 36 items passed, 870 s
                                          figures: period_ns=0.7092 setup_slack_ns=0.01 hold_slack_ns=0.003332
   ECO_GUARD_ACROSS=1 ECO_GUARD_ROUNDS=2: PASS  slack  36 of 36 items passed, 644 s
                                          figures: period_ns=0.7092 setup_slack_ns=0.010026 hold_slack_ns=0.003333

Both new settings pass the wire comparison with a cause for each of the 35
changed nets. After attempt 2, 49 couplings (0.901 fF) and 47 crossings of
tie nets and guarded nets are left, and after attempt 3, 46 couplings
(0.955 fF) and 34 crossings. A tie net that a round leaves with a routing
violation keeps its earlier wiring (``scripts/eco_guard.py --drop``).

Attempt 2 meets the target exactly at sign-off's resolution. It removes
the ``c056r083`` crossing, but the new routes of other tie nets still add
0.0008 and 0.0005 fF to ``_17664_`` and ``_17666_``, where they now cross
nets that were not their victims before. The clock trunk reads 0.15 ps
later at both launch and capture, which cancels on this path. Blocking every
path net near every rerouted tie left one cut-spacing violation that
re-routing did not clear, so that variant was dropped. Attempt 3 then
routes only the tie nets that still couple or cross, with their first
round's victims kept blocked, which gains another 0.026 ps.

Released layouts are built with ``ECO_GUARD_ACROSS=0`` and
``ECO_GUARD_ROUNDS=1``, which give release 1.3's signed-off DEF byte for
byte. Taking attempt 2 changes the wiring of 35 nets on M1 to M5 (no cell
and no layer from V5 up) and needs its own record and release runs.

Proofs and failing cases
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``equiv``: final netlist against release 1.3's synthesized one
     - pass, 6 of 6 items (``--only equiv,rtl,frozen`` on the working build)
   * - Sign-off ``rtl``: final netlist against release 1.3's RTL
     - pass, 7 of 7 items, 97 of 68,776 points on 20,000 random cycles
   * - Sign-off ``frozen`` against release 1.2's final DEF
     - pass, 15 of 15 items (V5 and M6 to M9 kept); 0 cells added, removed,
       resized or moved, 24 nets rerouted
   * - Own proof, final netlist against release 1.3's RTL (``make eco-equiv``)
     - EQUIVALENT, 71 s of proof after about 5 minutes of building its
       hints, 7.5 minutes in all, 2.0 GB
   * - The same proof with release 1.2's final netlist
     - fails as it must: undecided at its 300 s budget, exit 2
   * - Own proof, final netlist against release 1.2's RTL (``make eco-equiv-case``)
     - undecided at 600 s, not refuted (open)
   * - Locked bench on release 1.3's RTL (``make eco-bench-cases``)
     - fails as it must in its "all invalid" step: ``all invalid RESULT 0x017 read 000000000, expected 400000000``
   * - Release 1.3's bench on release 1.2's tracker (same target)
     - fails as it must in "invalid first" and "one invalid" (order test) and "all invalid" (registers test)

Sign-off's slack check on the working build (``--only slack``) passes 36 of
36 items. Its worst setup at SS is +9.97 ps, on the engine multiplier path
``lanes[3].u_hi_mult.operand[7]`` to ``sum_q[22]``, against +9.83 ps for
release 1.2 (``u_corr.entry[53][32]``, now above it) and +10.04 ps for release
1.1. Worst hold at FF is +3.20 ps. The release's own +10 ps target is
missed by 0.03 ps with the released guard. The own timing agrees on the path
(9.95 ps), and no tie net couples to its data nets any more. What is left of
the loss is a tie net that crosses one of them (Attempts at the setup
target).

Sign-off
--------

The whole sign-off run with ``--record -j 8`` from a clean checkout of
``06ddc93`` (``make signoff-eco``) ended in SIGNOFF PASS after about 2 hours 10
minutes, beside other runs on the machine:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 686 s
   PASS  frozen       15 of 15 items passed, 1025 s
   PASS  slack        36 of 36 items passed, 1421 s
   PASS  rtl          7 of 7 items passed, 2573 s
   PASS  gatesim      24 of 24 items passed, 4343 s
   PASS  mutants      2 of 2 items passed, 5812 s
   PASS  drc          3 of 3 items passed, 6146 s
   SIGNOFF PASS sarez_lto_eco: 30 passed; not applicable: antenna, levels, faults, record

Its slack and ``power_mw`` equal those of the ``--only`` runs on the
working build (+9.97 ps setup at SS, +3.20 ps hold at FF, 133.234 mW), since
the clean checkout rebuilt the same final DEF.

The run with ``--release -j 8`` from a clean checkout of ``341bb56``, after
the record rows had landed, took 182 minutes with the build (``make
signoff-eco``) and ended in SIGNOFF PASS with the record check passed and
nothing open. It rebuilt the same final DEF and netlist
(``views/release_checksums.sha256``) and gave the same figures:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 5803 s
   PASS  drc          3 of 3 items passed, 6390 s
   PASS  sdc          22 of 22 items passed, 7513 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=133.23 period_ns=0.7092 setup_slack_ns=0.00997 hold_slack_ns=0.003196 ...
   SIGNOFF PASS sarez_lto_eco: 31 passed; not applicable: antenna, levels, faults

After the guard's report and settings were added, the same clean checkout
brought up to ``a760ce5`` ran the ECO stage again with the default settings
(``make metal-eco``, 20 minutes with the proof), matched every release's
checksums, and proved the netlist with ``make eco-equiv`` (EQUIVALENT).

Own proof
---------

With release 1.2's synthesis stages as hints, the proof of the final
netlist against release 1.3's RTL stayed open at exactly the 79 changed
registers, and with none, with release 1.3's own stages or with 1,800 s it
found no register pairing at all (560 reference registers without a
partner). The stages describe release 1.2's tracker, so no hint held for the
changed next states. ``make eco-equiv`` now builds its hints from release
1.2's stages with the patch applied to each of them: the net that computes
``better`` is gated by ``taken_invalid``, as the spare AND2 gates it, and
from the stage on in which synthesis folds ``better`` out of
``lane_result_found``, that flag's next state is gated the same way. The
script simulates each stage after the edit to check that the gate took
effect, and leaves out the last stage, which has no single net for
``better``. Hints only guide the checker, so a wrong edit can leave the
proof open but cannot pass it. Run on release 1.2's unpatched final netlist,
the same proof stops undecided.

The case against release 1.2's RTL (``make eco-equiv-case``) still ends
undecided at 600 s, with and without the gated hints and with registers
paired. A difference needs an enabled lane whose every candidate is invalid,
which takes the sequencer and an engine run from reset, and the checker
finds no such trace in its budget. The failing benches (``make
eco-bench-cases``) and sign-off's ``rtl`` check are what show the old
function and the new one apart. ``make eco-equiv`` runs in CI; the case
does not.

Not done
--------

Release 1.3 is released with attempt 1 of the setup guard at +9.97 ps.
Attempts 2 and 3 meet the target in the working build but change 35 nets'
wiring, so they need their own record and release runs before they can
replace it. The case against release 1.2's RTL is not refuted.
