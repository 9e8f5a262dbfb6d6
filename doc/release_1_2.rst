Sarez-LTO release 1.2
=====================

Release 1.2 is release 1.1's layout with spare cells in its base layers and
a corrected set of timing views. The function, pins, outline, the place and
master of every cell of release 1.1, its clock tree and its thresholds are
unchanged. The spare stage of the flow (``make spares``, run record Spare
cells of release 1.2) starts from release 1.1's final database, puts 158
groups of spare cells into fill sites, ties their inputs and routes the tie
nets with every other wire held. The flow's final report then writes the
database, DEF, netlist and SPEF again and the GDS is streamed anew.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1
     - Release 1.2
   * - Standard cells (fill, taps and macros aside)
     - 117,469
     - 120,451
   * - Spare cells, with their tie cells
     - 0
     - 2,824 in 158 groups, and 158 ``TIELOx1``
   * - Fill cells removed and added
     -
     - 3,207 removed under the spares, 3,638 added in the gaps (``SPARE_FILL_*``)
   * - SLVT share
     - 3.00%
     - 2.93% (the same 3,525 cells)
   * - Standard-cell leakage at SS (own report)
     - 1,171.2 uW
     - 1,177.1 uW (100.50%)

Each group stands within 3.24 um of its grid point and holds two INVx1, an
INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, XOR2x1, XNOR2x1, an SDFHx1 and a DFFHQNx1, all RVT. The
138 groups within 30 um of a ``clk_core`` register also hold an ICGx1, the
cell that ``rtl/clock_gate.sv`` wraps. No logic cell is farther than 26.9 um
from the far corner of a whole group. The largest distance from a register
to a spare flop is 21.3 um on ``clk_core``, 21.5 um on ``clk_dsp`` and 19.4
um on ``clk_reg``.

The 158 tie nets are new. 277 signal nets have other wiring, all of them
under or beside three groups in the centre strip of the bus column
(``c128r005``, ``c128r098``, ``c128r108``), where no site within two lattice
steps kept the spares' own second-metal shapes clear of the wires. No clock
net and no net's pins changed (``build/flow/reports/asap7/sarez_lto/spares/wire_changes.txt``
lists each net with the spares that it crosses).

Sign-off compares the final layout with release 1.1's final DEF
(``[frozen]`` in ``signoff/sarez_lto_spares.toml``), keeping ports, pins,
pin order, outline, placement, clock tree and logic, with the spare cells
excepted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 2,982 (2,824 spare cells and 158 tie cells)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
   * - ``nets_rerouted``
     - 435 (the 158 new tie nets and the 277 rewired nets)

The check passed (8 of 8) in the record run, with these figures. Its
``except`` entry for ``spare_*`` allows 454 changes in ``clock_tree`` (the
spare flops and clock gates) and 316 in ``logic`` (the spare flops); an
earlier run of the check alone, before the entry, failed on those alone.
The comparison does not count the fill cells that the spares replaced.

What the integrator replaces
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - LEF abstract
     - ``views/spares/sarez_lto.lef``. It holds release 1.0's pins, shapes
       and obstructions, every one equal, but the supply pins stand in
       another place in the file, so it is not byte-equal to
       ``views/sarez_lto.lef``.
   * - SDC of each mode
     - replace, ``views/spares/sarez_lto_func.sdc`` and ``sarez_lto_shift.sdc``.
       Only the reference register of each clock's port budgets differs
       from release 1.0's, since that register is chosen on the new
       parasitics.
   * - Liberty at SS and FF
     - replace, ``views/spares/sarez_lto_ss.lib`` and ``sarez_lto_ff.lib``,
       characterised on OpenROAD's extraction
   * - Netlist
     - replace (release 1.1's instances and nets, the spare cells and tie nets added)
   * - SPEF
     - replace, OpenROAD's extraction of the final DEF (the same file for
       SS and FF, since the kit has one rule set)
   * - GDS
     - replace
   * - Spare inventory
     - new, ``views/spares/sarez_lto_spares.csv``

The views of releases 1.0 and 1.1 were characterised on the layout tool's
own extraction, which reads some long nets faster than sign-off does (run
record Parasitics of the hand-off views). Release 1.2's views replace them.

Metal-only ECO with the spares
------------------------------

The inventory lists each group's grid point and bounding box and every
spare with its master and place. A fix takes the spares nearest the logic
that it changes. For each spare input that the fix uses, the connection to
the group's tie net (``spare_c<column>r<row>_tie``) is cut and the input is
joined to its new driver. A spare output is joined to its new loads. A
spare flop's clock pin is cut from the tie net and joined to a leaf of its
domain's tree, and a gated clock takes a group's ICGx1 in the same way.
The base layers (diffusion, poly, the cells' first metal and their second
metal inside the cells) stay as they are. The change may touch the second
metal between cells and every layer above it, with vias from the first.
Every spare is dont_touch in the database, so repair leaves it alone until
the ECO connects it.

Views
-----

``make views-spares`` builds the views of release 1.2 into
``build/views_spares/`` with ``VIEWS_PARASITICS=extracted``. The sign-off
run compares the committed files in ``views/spares/`` with the rebuild
(``[[rebuilt]]``).

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256
   * - ``sarez_lto.gds``
     - 186,133,760
     - ``b90edf381ab28e06f3b544d21b7554900952b88416e414cb7c288d09dbd48ea4``
   * - ``sarez_lto.v``
     - 23,006,410
     - ``3c7f4d3edbed6683b81907eb88f9d06bfaad58ffc606cef4f939d18fcd7d0a9b``
   * - ``sarez_lto.lef``
     - 518,045
     - ``775f310737e9ea491924c786103d8f0f9516c24b55b153150d085a5610b525c3``
   * - ``sarez_lto_ff.lib``
     - 8,110,186
     - ``0b41ec62e3110b96dcb58f40510b0c980a5804a99f6b6226b9fc4c1628385464``
   * - ``sarez_lto_ss.lib``
     - 7,968,927
     - ``b01e04e048d3dccde74a68f3e2304bfab9c7da678368851b4997225260c06437``
   * - ``sarez_lto_func.sdc``
     - 8,281
     - ``01387615b01d763838b206952019d25e72d5ccfaed248c2cb7f29004ff30617d``
   * - ``sarez_lto_shift.sdc``
     - 7,953
     - ``9d7f4cc044eee0f730e847df5877c421e50b12a3dbcf8c30ca3720ae49cc7ba5``
   * - ``sarez_lto_ss.spef``, ``sarez_lto_ff.spef``
     - 215,506,033
     - ``ea207d638e195836cfe63a21b045d40586d932293ed5da3c397a15d8c93b0730``

The checksums are those of the working build. The record run's clean
checkout rebuilt the same final DEF and every view with the same checksum
but the GDS, which records its dates, so its checksum holds for one build
only. Both
SPEF files are one extraction, written with an empty date.

Verdict
-------

The whole sign-off run of ``signoff/sarez_lto_spares.toml`` with ``--record
-j 8`` from a clean checkout of ``adafb92`` ended in SIGNOFF PASS (30 checks
passed, lock included; antenna, levels and faults not applicable) and wrote
its rows of ``runs/signoff.csv``. The run with ``--release`` from a clean
checkout of ``24cdbb7`` is ended in SIGNOFF PASS (31 checks passed, the record check 18 of 18 passed, nothing open). Two of the release's own targets
are missed by small amounts: worst setup at SS is +9.83 ps against +10 ps,
and the trunk plan's idle power is 49.1054 mW against release 1.1's 49.1010
mW (run record Spare cells of release 1.2, Sign-off).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup at SS, func (sign-off's record runs)
     - +10.04 ps (engine multiplier)
     - +9.83 ps (``u_corr.entry[53][32]``), engine multiplier +9.9 ps
   * - Worst setup at SS, shift
     - 
     - +6,353 ps
   * - Worst hold at FF (sign-off's record runs)
     - +3.23 ps
     - +3.22 ps
   * - ``power_mw``, workload at TT (sign-off)
     - 133.228 mW
     - 133.234 mW
   * - IR drop, worst rail (sign-off)
     - 
     - 15.63 mV (2.23%)
   * - Standard-cell leakage at SS, own report
     - 1,171.2 uW
     - 1,177.1 uW (100.50%)
   * - SLVT share
     - 3.00%
     - 2.93%
   * - Workload and idle power at TT (trunk plan tables)
     - 86.99 / 49.10 mW
     - 87.00 / 49.11 mW
   * - Clock insertion and skew (own clock report)
     - 
     - within 0.4 ps of release 1.1's
   * - Regional gate enables, worst setup at SS / hold at FF
     - 200.4 / 149.3 ps
     - 200.3 / 149.3 ps
   * - Frozen (sign-off, record run)
     - 
     - 8 of 8; 2,982 cells added, 0 removed, resized or moved, 435 nets rerouted

Open
----

The README's Status section lists what stays open for release 1.2.
