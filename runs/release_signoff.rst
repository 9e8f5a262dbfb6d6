Sign-off of release 1.0
=======================

Release 1.0 is the layout of the flow at ``0b6d4a7`` (figures of the closure
run on ``9ad7431``). Its last whole run had ended SIGNOFF OPEN only on the
aspect goal, whose formula named figures that no run gives. The limits now
give it as ``die_width_um / die_height_um`` (1.9 to 2.1), the pending list is
empty, and the time-outs of the whole run are three times the default
(``patience = 3``), because the constraint audit of ``func`` at SS takes about
50 minutes and had once run past the default hour.

The sign-off command records figures only in a run of its own: with
``--release`` and ``--record`` together it stops with "CI and releases compare
figures with the record; write it in a run of your own". So the record and
the release are separate whole runs, each from a clean checkout with the
figures' layout rebuilt by the flow.

Record run
----------

A clean checkout of ``7a59e5e`` ran ``make signoff SIGNOFF_ARGS="--record -j 8"``
on 15 cores: the flow from synthesis to GDS with the ECO, the views, the own
checks (four-state reset, scan shift, clock and design reports), then the
whole sign-off run. Wall time 57 min 27 s, of which the flow and own checks
took about 7 minutes.

::

    PASS  bench        17 of 17 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  power        5 of 5 items passed, 1287 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 2671 s
    PASS  mutants      2 of 2 items passed, 2726 s
    PASS  clocks       22 of 22 items passed, 3378 s
    PASS  sdc          22 of 22 items passed, 3380 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sarez_lto: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The run wrote ``runs/signoff.csv``, whose only change is the new figure
``aspect_ratio`` (2.0248). The other 15 figures equal the closure run's, so
the rebuilt layout gives the same slack (setup +16.5 ps at SS, hold +3.5 ps at
FF), power (134.61 mW) and wire length. The lock check was not applicable
because the checkout had no locked limits beside it to compare with.

The constraint audit ran as one step of the ``sdc`` check:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Started
     - Ended
     - Time
   * - ``func`` at SS
     - 12:54:37
     - 13:44:08
     - 49 min 31 s
   * - ``shift`` at SS
     - 12:55:24
     - 13:40:37
     - 45 min 13 s

The times are from the audit's command and table files. Both audits run at
once on one core each, beside the other checks, and they decide the length of
the whole run.

Release runs
------------

A clean checkout of ``a63968a`` (the record above committed) ran ``make
signoff SIGNOFF_ARGS="--release -j 8"`` in 55 min 28 s. Its final DEF, views
and netlists had the same checksums as the record run's, and only the GDS
differed (its dates). With the locked limits beside the checkout the lock
check ran too:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2492 s
    PASS  sdc          22 of 22 items passed, 2894 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarez_lto: 30 passed; not applicable: frozen, antenna, levels, faults

Its constraint audits took 42 min 49 s (``func``) and 40 min 57 s
(``shift``). The testbench then gained the tests of the run record Mutant
survivors of the top-level testbench and the checks of Unknown values from
an all-unknown start, and a clean checkout of ``4600654`` ran the same command:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 65 s
    PASS  coverage     7 of 7 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 2904 s
    PASS  sdc          22 of 22 items passed, 3625 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarez_lto: 30 passed; not applicable: frozen, antenna, levels, faults

The run took 68 min 54 s. Its mutant scores were 27 of 30 over all modules
and 20 of 20 in control logic (17 of 20 before), every recorded figure equalled
``runs/signoff.csv``, and the final DEF and views were again the same. The
constraint audits took 52 min 0 s (``func``) and 47 min 50 s (``shift``),
longer than before because CI ran on the same machine during their last 20
minutes. With ``patience = 3`` the audit may take three hours.

Sign-off's equivalence check compares the final netlist with the synthesized
one at 68,776 points (1,605 outputs, 21,998 next states, 21,988 clocks and as
many resets, and 1,197 SRAM inputs). In all three runs every point was proved. The
check may leave points that its solver does not settle within its effort to
random cycles. The report of an earlier whole run from a clean checkout of
``9fc397f``, which is not kept here, gives 97 such points, all in the engine's
multiplier accumulators. The project's own
proof (``make equiv EQUIV_NETLIST=build/flow/results/asap7/sarez_lto/base/6_final.v``)
compares the final netlist with the RTL at every output and every SRAM input
pin (2,838 compare points, 31 s) from a reset with ``scan_en`` at 0, with the
registers free rather than paired, so the accumulators are covered there. It
leaves out the scan outputs and scan mode, glitches on clocks and resets, and
the clock domain crossings, which sign-off's crossings check judges.
