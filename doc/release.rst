Sarez-LTO release 1.0
=====================

Release 1.0 is the closed layout of ``sarez_lto``: the RTL frozen at
``525152f``, routed on the frozen 502.956 x 248.40 um outline by the flow
at ``0b6d4a7``, with the ECO stage on the routed database. The release
commit is the one that adds this note. Its layout is the one that the
figures of the README, the trunk plan and the integration notes come from.

Verdict
-------

Release 1.0 is signed off. The whole sign-off run with ``--release`` from a
clean checkout of ``4600654`` (``make signoff SIGNOFF_ARGS="--release -j 8"``)
ends in SIGNOFF PASS: 30 checks passed in both modes at SS with OCV and
hold also at FF, the record within 2% of ``runs/signoff.csv``, and nothing
open (``signoff/pending`` is empty). The same run on a clean checkout of
``a63968a``, whose testbench is the earlier one, also ended in SIGNOFF PASS
(30 checks). The specification's aspect goal reads ``die_width_um /
die_height_um`` and passes at 2.0248.

Views
-----

``make views`` builds every view from the routed database into
``build/views/``. The LEF, Liberty and SDC views are also committed in
``views/``, and every sign-off run compares them with a rebuild. The GDS,
netlist and SPEF are too large to commit, so they are named here by size
and checksum.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256
   * - ``sarez_lto.gds``
     - 184,600,574
     - ``de84c866479c95f1d3662bdd426c363e55c83fee5e36751998c83e017706cd97``
   * - ``sarez_lto.v``
     - 22,716,136
     - ``ed720ad09c1fff45099fb22532d98c7c2a63ccbf5810f07c6cc7bd42dbd4c95e``
   * - ``sarez_lto.lef``
     - 518,045
     - ``225b7bd1f9faf20180daf4cea79a1ca71ffcab7769d85d1ebf9d27dc76d7c218``
   * - ``sarez_lto_ss.lib``
     - 7,954,251
     - ``33322a9fb9653de9d0203a7add180d857a8954cb841d9ee31e6ff9f01894d2b2``
   * - ``sarez_lto_ff.lib``
     - 8,124,727
     - ``42763f6b50498d61c1073a1a1384dd9fe9ae6355ce041ff329d42a41b18b64f3``
   * - ``sarez_lto_func.sdc``
     - 8,269
     - ``614ccc1a0b782a51d5bcad78c3e35bec1749b765b7d0df6496ba923d2c0e6bb9``
   * - ``sarez_lto_shift.sdc``
     - 7,941
     - ``93c3e37c6cd23d541ca2215d83a2bb0eb8e221d469f02647cbd4e10495e16f5a``
   * - ``sarez_lto_ss.spef``, ``sarez_lto_ff.spef``
     - 209,833,084 each
     - ``47a7d1d12a2c711a235251cddf05b8afd44de780858f69af259ccdab62a55c84``

The kit has one set of extraction rules, so the two SPEF files are the same
extraction.

What was run
------------

Each run below started from a clean checkout with an empty home folder and
rebuilt synthesis, the flow through the ECO and GDS, the views and the own
checks before the sign-off command.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Verdict
     - Time
     - Constraint audit, ``func`` / ``shift`` at SS
   * - ``7a59e5e``
     - ``make signoff SIGNOFF_ARGS="--record -j 8"``
     - SIGNOFF PASS, 28 checks, record written
     - 57 min 27 s
     - 49 min 31 s / 45 min 13 s
   * - ``a63968a``
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
     - SIGNOFF PASS, 30 checks
     - 55 min 28 s
     - 42 min 49 s / 40 min 57 s
   * - ``4600654``
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``
     - SIGNOFF PASS, 30 checks
     - 68 min 54 s
     - 52 min 0 s / 47 min 50 s

The sign-off command does not take ``--record`` and ``--release`` in one run,
so the record was written first and committed. All three runs read the same
final DEF and views, which are the ones named below, and their GDS differs
only in the dates that GDS records when a library and each of its structures
is written, so the GDS checksum below holds for one build only.

Open
----

The README's Status section lists what stays open: three mutant survivors
with their reasons, the IR drop shared with the top, and the specification's
cycle count of a candidate, which is one cycle short of the RTL's.
