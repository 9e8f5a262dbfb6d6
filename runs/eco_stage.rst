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

Four of the 24 tie nets came back on the same tracks. The wire comparison of
release 1.2's and release 1.3's final DEF (``wire_changes.txt``) finds one
new net, 23 nets with other wiring and 3 with other pins, each with its
cause, and no other change:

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
1.1's layout. What is left of its loss comes from the launch clock (0.04 ps
at the trunk) and from wires of release 1.2 that the spare stage moved beside
its nets, not from tie nets, which no longer couple to it.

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
   * - Locked bench on release 1.3's RTL (``make eco-bench-cases``)
     - fails as it must in its "all invalid" step: ``all invalid RESULT 0x017 read 000000000, expected 400000000``
   * - Release 1.3's bench on release 1.2's tracker (same target)
     - fails as it must in "invalid first" and "one invalid" (order test) and "all invalid" (registers test)

Sign-off's slack check on the working build (``--only slack``) passes 36 of
36 items. Its worst setup at SS is +9.97 ps, on the engine multiplier path
``lanes[3].u_hi_mult.operand[7]`` to ``sum_q[22]``, against +9.83 ps for
release 1.2 (``u_corr.entry[53][32]``, now above it) and +10.04 ps for release
1.1. Worst hold at FF is +3.20 ps. The release's own +10 ps target is missed
by 0.03 ps after this one attempt. The run with ``--release`` was not made. The own timing agrees on the path (9.95
ps): its data nets no longer couple to any tie net, and what is left of the
loss against release 1.1 comes from its launch clock (0.04 ps at the
``clk_core`` west trunk) and from neighbours that release 1.2's spare stage
rewired.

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

Not done
--------

The own proof of the final netlist against release 1.3's RTL (``make
eco-equiv``) did not end. With release 1.2's synthesis stages as hints, with
none, with 1,800 s of budget, and with registers left unset after reset as
the checker suggested, it stopped undecided each time, reporting 560
registers of the reference (``u_corr.magnitude_or`` among them) without a
partner. The case against release 1.2's RTL (``make eco-equiv-case``) stopped
the same way, so it names no changed register and does not count as the
refuted case. The proof of release 1.2's netlist against release 1.2's RTL
ends equivalent in 68 s, so the patched netlist itself upsets the register
pairing, and we have not found how. Sign-off's ``equiv`` (against release
1.3's synthesized netlist) and ``rtl`` (against release 1.3's RTL, 97 of
68,776 points on random cycles, the multiplier accumulators) pass and stand
in for it. Both proofs are left out of CI and ``make signoff-eco`` until they
end. The stage does not yet report the coupling
left after the guard itself; the figures above come from running
``scripts/eco_guard.py`` on the stage's final extraction by hand.
