Sarez-LTO release 1.0
=====================

Release 1.0 is the closed layout of ``sarez_lto``: the RTL frozen at
``525152f``, routed on the frozen 502.956 x 248.40 um outline by the flow
at ``0b6d4a7``, with the ECO stage on the routed database. The release
commit is the one that adds this note. Its layout is the one that the
figures of the README, the trunk plan and the integration notes come from.

Verdict
-------

The whole sign-off run on commit ``9ad7431`` (``make signoff
SIGNOFF_ARGS="--record -j 8"``, whose layout is the flow's at ``0b6d4a7``)
ends in SIGNOFF OPEN: 28 checks pass in both modes, and the goals check has
one item open, the aspect ratio. The specification's limits give that goal
as ``width_um / height_um``, figures that no sign-off run gives, so it
errors; the die's aspect is 2.02 (``die_width_um`` / ``die_height_um``),
inside 1.9 to 2.1. The limits are locked, so the item stands in
``signoff/pending``. ``signoff run --release`` allows nothing open and so
cannot pass on this release, and it was not run. The release goes ahead
without it, and the design is not signed off.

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

- ``make signoff SIGNOFF_ARGS="--record -j 8"`` in the working tree at
  ``9ad7431``, with every stage up to date: the views (built and compared
  with the committed ones, 5 of 5 equal), the four-state reset check, scan
  shift through all 32 chains, the clock and design reports at SS and FF,
  and the whole sign-off run (65 minutes). It wrote ``runs/signoff.csv``.
- ``make trunk-plan`` and ``make pin-table`` on the same database, with
  sign-off's parasitics of that run, which wrote the trunk plan's and the
  integration notes' tables, with every check of both passing.
- CI (``make ci``) on a clean checkout of ``a6c8ef8``, with an empty home
  folder, in 19 minutes (exit 0). It rebuilt the flow through the ECO and
  GDS, and its final DEF, database and netlist are byte for byte the ones
  above. Its GDS differs only in the dates that GDS records when a library
  and each of its structures is written (1 BGNLIB and 295 BGNSTR records of
  19,465,098), so the GDS checksum above holds for this build only.

Open
----

The aspect ratio goal, as above. The README's Status section lists the
other open items (three mutant survivors with their reasons, the IR drop
shared with the top, and a gate-level bench run from an all-unknown start
that ends with unknown values).
