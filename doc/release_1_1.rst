Sarez-LTO release 1.1
=====================

Release 1.1 is release 1.0's layout with less leakage. The RTL, the
synthesized netlist, the floorplan, placement, routing, fill and clock
network are release 1.0's. The leakage stage of the flow (``make leakage``,
``flow/leakage.tcl``) starts from release 1.0's final database and moves
32,575 standard cells to a higher threshold in the same footprint, where
their setup slack at SS leaves room for it (run record Leakage recovery of
release 1.1). Then the flow's final report writes the database, DEF, netlist
and SPEF again and the GDS is streamed anew.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Release 1.1
   * - SLVT
     - 25,447 (21.66%)
     - 3,525 (3.00%)
   * - LVT
     - 13,542
     - 14,402
   * - RVT
     - 78,480
     - 99,542
   * - Standard-cell leakage at SS / TT / FF (uW)
     - 3,160.3 / 489.7 / 312.2
     - 1,171.2 / 158.4 / 99.9

Every other cell keeps its master. The clock network (trunk, regional gates,
leaf buffers and delay cells), the registers and clock gates, and the port
buffers keep their thresholds, so insertion, skew and the boundary's load and
drive are release 1.0's.

Sign-off compares the final layout with release 1.0's final DEF
(``[frozen]`` in ``signoff/sarez_lto_leakage.toml``) and finds no change in
ports, pins, pin order, outline, placement, clock tree or logic:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_resized``
     - 32,575
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0, 0, 0
   * - ``nets_rerouted``
     - 0

No net needs new wires, because every swap keeps the cell's footprint and
pin shapes.

What the integrator replaces
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - LEF abstract
     - unchanged, equal to release 1.0's ``views/sarez_lto.lef``
   * - SDC of each mode
     - unchanged, equal to release 1.0's
   * - Liberty at SS and FF
     - replace, ``views/leakage/sarez_lto_ss.lib`` and ``sarez_lto_ff.lib``
   * - Netlist
     - replace (same instances and nets, other masters)
   * - SPEF
     - replace (the same wires, extracted again)
   * - GDS
     - replace (the same shapes, other cell masters)

Views
-----

``make views-leakage`` builds the views of release 1.1 into
``build/views_leakage/``. The two Liberty files are committed in
``views/leakage/``, and the sign-off run of release 1.1 compares them, the
LEF and both SDC files with a rebuild (``[[rebuilt]]``). The LEF and SDC
entries name release 1.0's committed files, so that check also shows them
unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256
   * - ``sarez_lto.gds``
     - 184,569,096
     - ``8ae847efa3911ad3f873dfd7ecf603dbb3b7e4b0adfb9d52d1c1879d14096cca``
   * - ``sarez_lto.v``
     - 22,694,214
     - ``ce32b2613e0f488f8272d28bd3af1212ffb070a6973267268744e04eaf63d9ab``
   * - ``sarez_lto.lef`` (release 1.0's)
     - 518,045
     - ``225b7bd1f9faf20180daf4cea79a1ca71ffcab7769d85d1ebf9d27dc76d7c218``
   * - ``sarez_lto_ss.lib``
     - 7,953,283
     - ``29e725f019fd557f6b16e7547b4e861ed7a627acec4fb072891f5a94fee52b14``
   * - ``sarez_lto_ff.lib``
     - 8,123,528
     - ``a348ebc47da099d92c1c494d227019638fdf1ba4081911d91513bba8b0766f1d``
   * - ``sarez_lto_func.sdc`` (release 1.0's)
     - 8,269
     - ``614ccc1a0b782a51d5bcad78c3e35bec1749b765b7d0df6496ba923d2c0e6bb9``
   * - ``sarez_lto_shift.sdc`` (release 1.0's)
     - 7,941
     - ``93c3e37c6cd23d541ca2215d83a2bb0eb8e221d469f02647cbd4e10495e16f5a``
   * - ``sarez_lto_ss.spef``, ``sarez_lto_ff.spef``
     - 209,746,771 each
     - ``a28bfc411df16d7d555285240c8785964513e23f50aed84cfc6f7585482d74f0``

The checksums are those of the record run's build. The GDS records its
dates, so its checksum holds for one build only.

Verdict
-------

Release 1.1 is signed off. Each run below started from a clean checkout with
an empty home folder and rebuilt synthesis, release 1.0's flow through the
ECO and GDS, the leakage stage, the views and the own checks before the
sign-off command, and each rebuilt the same final DEF.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Verdict
     - Time
   * - ``7ea90af``
     - ``make signoff-leakage SIGNOFF_ARGS="--record -j 8"``
     - SIGNOFF PASS, 30 checks, record written
     - 77 min 8 s
   * - ``da93b4d``
     - ``make signoff-leakage SIGNOFF_ARGS="--release -j 8"``
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - 78 min 28 s

Both ran beside a CI run. The sign-off command does not take ``--record`` and
``--release`` in one run, so the record was written first and committed
(``runs/signoff.csv`` holds release 1.0's and release 1.1's rows side by
side). The mutant score is release 1.0's, 27 of 30 and 20 of 20, with the
same three survivors, since the RTL and testbench did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup at SS (sign-off)
     - +16.5 ps
     - +10.0 ps
   * - Worst hold at FF (sign-off)
     - +3.5 ps
     - +3.2 ps
   * - Power of the workload at TT (sign-off's ``power_mw``)
     - 134.61 mW
     - 133.23 mW
   * - Leakage in that power, SRAMs included (``leakage_power_mw``)
     - 3.065 mW
     - 2.819 mW
   * - Idle power at TT (trunk plan tables)
     - 49.91 mW
     - 49.10 mW
   * - Worst slew at SS (sign-off)
     - 304.2 ps
     - 304.2 ps
   * - Clock slew at TT (sign-off)
     - 46.0 ps
     - 46.0 ps
   * - Static IR drop, VDD / VSS
     - 1.81% / 2.23%
     - 1.81% / 2.23%

Insertion, skew, the port windows and the regional gate enables are equal in
every line of the own clock report at SS and at FF.

Open
----

The README's Status section lists what stays open. For release 1.1 it adds
the hold slack at FF, 0.3 ps below release 1.0's, and the SLVT cells that
the stage gives back more coarsely than the slack needs.
