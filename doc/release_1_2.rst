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

The check passed (8 of 8) in the record run. The figures are from an
earlier run of the frozen check alone on the same DEFs, before the spare
cells were excepted, which failed only on the spares' flops and clock gates
(``clock_tree``, 454 added cells, and ``logic``, 316 added flops). The
comparison does not count the fill cells that the spares replaced.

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

The checksums are those of the working build on which the record run ran.
The GDS records its dates, so its checksum holds for one build only. Both
SPEF files are one extraction, written with an empty date.

Verdict
-------

Release 1.2 is not yet signed off. Its whole sign-off run with ``--record
-j 8`` was started in the working checkout at ``daf0d42`` and had passed
every check that had ended (23 checks, slack 36 of 36, frozen 8 of 8,
rebuilt 6 of 6) when this note was written. The run with ``--release`` from
a clean checkout is still to be made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup at SS, stage's timing on OpenROAD's parasitics
     - 
     - +10.00 ps at the engine multiplier, +8.85 ps at ``rx_data_out[714]`` as the layout tool reads the output budget (sign-off's slack check passed)
   * - Worst setup at SS (sign-off)
     - +10.0 ps
     - passed (36 of 36 items); the figure comes with the run's report
   * - Worst hold at FF, stage's timing
     - +3.2 ps (sign-off)
     - +3.22 ps
   * - Standard-cell leakage at SS / own report
     - 1,171.2 uW
     - 1,177.1 uW
   * - Workload and idle power at TT (trunk plan tables)
     - 86.99 / 49.10 mW
     - 87.00 / 49.11 mW
   * - Clock insertion and skew (own clock report)
     - 
     - within 0.4 ps of release 1.1's

Open
----

The README's Status section lists what stays open for release 1.2.
