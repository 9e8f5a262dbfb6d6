Sarez-LTO release 1.4
=====================

Release 1.4 is release 1.3's function with two reset mends at the ports,
laid out by the whole flow from its own RTL. Pins, pin order, outline and
the LEF abstract are those of releases 1.0 to 1.3, so the block drops into
the same place. Every other view is new, because cells, places and wires
are new.

Changes in function
-------------------

An access that the core answers just before a core reset ends with that
answer or with ``reg_error`` = 1, never with ``reg_error`` = 0 and cleared
data. In releases 1.0 to 1.3 an access whose core reset fell about 7 to 14
ns after the port took it could end with ``reg_error`` 0 and ``reg_rdata``
0, so an ID read returned 0, a refused ``LIST`` write was reported as done,
and an unmapped access as served (interface, Register port).

``rst_dsp_n`` restarts every lane that is averaging, as a phase break does,
and sets ``ERROR.phase_break[l]``. In releases 1.0 to 1.3 a lane that sent
no sample during the reset went on averaging across it, with no error
(interface, Clocks and resets). A lane that is arming or waiting for its
first phase-0 sample goes on as before.

Every other rule is release 1.3's, including its outcome for a lane whose
every candidate is invalid.

What the integrator replaces
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
   * - LEF abstract
     - ``views/release_1_4/sarez_lto.lef``, byte-equal to release 1.2's and
       1.3's ``views/spares/sarez_lto.lef``
   * - SDC of each mode
     - replace, ``views/release_1_4/sarez_lto_func.sdc`` and
       ``sarez_lto_shift.sdc`` (the budgets refer to other reference
       registers)
   * - Liberty at SS and FF
     - replace, ``views/release_1_4/sarez_lto_ss.lib`` and ``sarez_lto_ff.lib``
   * - Netlist, SPEF, GDS
     - replace
   * - Spare inventory
     - replace, ``views/release_1_4/sarez_lto_spares.csv`` (160 groups, none
       used)

Views
-----

``make views-spares`` builds the views into ``build/views_spares/`` on
OpenROAD's extraction of the final DEF, a session a corner. The checksums
are those of the working build of the sign-off run below. The final DEF and
netlist of each stage stand in ``views/release_checksums.sha256``, which CI
checks on a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256
   * - ``sarez_lto.gds``
     - 178,735,200
     - ``9fc4dc3ca2f3424dafdcc5df232992c4ba7693e22e72ea20195def27732a9af8``
   * - ``sarez_lto.v``
     - 22,834,239
     - ``1d65c5fd67b50bbc802adda689fa0fe95e718eeb3ea60e062779b0c5acf44af4``
   * - ``sarez_lto.lef``
     - 518,045
     - ``775f310737e9ea491924c786103d8f0f9516c24b55b153150d085a5610b525c3``
   * - ``sarez_lto_ff.lib``
     - 8,308,556
     - ``a3061a34db04a7ce2b3076e13fac8ec827b06b52c9517a524d60d33fc8da5086``
   * - ``sarez_lto_ss.lib``
     - 8,107,742
     - ``9aedf43e93587e1e6abc37a8015f48d79de51c39d80ae741c17a564ca1c59b61``
   * - ``sarez_lto_func.sdc``
     - 8,275
     - ``e3b2ad07689bd0286312fc43c045ecfa199c5332d599f919c80b2a5e576f364b``
   * - ``sarez_lto_shift.sdc``
     - 7,947
     - ``3d8df355bb8f4bdf8b28d254ac9aeeee9bff795f567fe107c3922250897904fe``
   * - ``sarez_lto_ss.spef``, ``sarez_lto_ff.spef``
     - 199,985,890
     - ``2c61209a35dc0b00f90b670bc220c6bf2f0cc10df08c7c41e4b6885a88c3bba6``

The GDS records its dates, so its checksum holds for one build only.

Verdict
-------

The whole sign-off run of ``signoff/sarez_lto_1_4.toml`` with ``--record -j
8`` on the working build, whose flow inputs are those of ``31c43ed``, ended
in SIGNOFF PASS (30 checks passed, lock included; antenna, levels, faults
and record not applicable) and wrote its rows of ``runs/signoff.csv``. The
own proof of the final netlist against release 1.4's RTL (``make equiv``) is
EQUIVALENT. No run with ``--release`` was made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Worst setup at SS, func (sign-off)
     - +9.97 ps
     - +9.93 ps (``engine[0].u_engine.lanes[1].u_datapath.u_hi_mult.sum_q[12]``)
   * - Worst setup at SS, shift
     - +6,353.5 ps
     - +6,244 ps
   * - Worst hold at FF
     - +3.20 ps
     - +0.48 ps
   * - ``clk_core`` insertion and skew at SS (own clock report)
     - 353.2 / 36.8 ps
     - 364.2 / 35.3 ps
   * - ``power_mw``, workload at TT
     - 133.234 mW
     - 128.153 mW
   * - ``leakage_power_mw`` at TT
     - 2.819 mW
     - 2.826 mW
   * - IR drop, worst rail
     - 15.63 mV (2.23%)
     - 11.05 mV (1.58%)
   * - Standard-cell leakage at SS, own report; SLVT share
     - 1,177.1 uW; 2.93%
     - 1,202.3 uW; 3.45%
   * - Workload and idle power at TT (trunk plan tables)
     - 86.9963 / 49.1053 mW
     - 81.91 / 44.16 mW
   * - Spare cells
     - 2,823 free in 157 whole groups
     - 2,859 in 160 whole groups
   * - Standard cells after synthesis / placed
     - 96,568 / 120,451
     - 96,985 / 119,550
   * - Wire length (sign-off)
     - 1,371,111 um
     - 1,233,909 um

The README's Status section lists what stays open for release 1.4.
