Sarez-LTO release 1.3
=====================

Release 1.3 is release 1.2 with one change in function, made in metal with
one of release 1.2's spare cells. Cells, places, the clock trees and the
masks from V5 up are release 1.2's. The ECO stage of the flow (``make
metal-eco``, run record Metal-only ECO of release 1.3) starts from release
1.2's final database, joins a spare AND2 into the tracker's update
condition, routes the touched nets with every other wire held, and moves
tie nets of spare groups off the tracks beside the slowest setup paths.

Change in function
------------------

A lane whose every candidate fails factorization (``ERROR.invalid[l]``) now
gets no result and no preset. ``RESULT[l]`` and ``MMSE[l]`` read 0,
``STATUS.preset_pending[l]`` stays 0 and ``lane_done[l]`` rises, as for an
empty list, while ``PERF_CANDIDATE`` and ``PERF_LIST`` still count the
lane's candidates. Releases 1.0 to 1.2 report the lowest index with MMSE
0xFFFFFFFF for such a lane and send it as a preset, which replaces the
lane's TX setting with a list entry that rests on no solution. A lane with
at least one valid candidate gets the same result, preset and figures as in
release 1.2. The interface (Run control, Lane presets) and the specification
(Scoring and presets) state both rules.

Changed logic and spares
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Registers with a new next state
     - 79: ``u_trk.lane_result_found``, ``lane_result_index`` (11),
       ``lane_result_mmse`` (32), ``lane_result_taps`` (35)
   * - Cut point
     - net ``u_trk._0288_`` (``open & taken_valid``), five of its seven loads
       moved to the new net ``eco_update``
   * - Spare used
     - ``spare_c051r078_and2_0`` (``AND2x2_ASAP7_75t_R``) at (112.158,
       171.180) um, inputs ``u_trk._0288_`` and ``u_trk._0252_``
       (``taken_invalid``, inverted)
   * - Groups no longer whole
     - 1 (``c051r078``); 157 of 158 stay whole, and the largest distance from
       a logic cell to a whole group stays 26.892 um
   * - Spares left for the next fix
     - 2,823 of 2,824, with 157 whole groups (``views/eco/sarez_lto_spares.csv``)

Masks
-----

The touched nets are routed on M1 to M5 (release 1.2's wiring of the same
nets used M1 to M4). The masks of M1, V1, M2, V2, M3, V3, M4, V4 and M5
change, and those of V5, M6, V6, M7, V7, M8, V8 and M9, and every base
layer, are kept. Sign-off's comparison with release 1.2's final layout
checks the kept layers shape by shape.

.. list-table::
   :header-rows: 1

   * - Frozen against release 1.2
     - Release 1.3
   * - Ports, pins, pin order, outline, placement, clock tree, base layers
     - unchanged
   * - V5 and M6 to M9 with their vias
     - unchanged
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 24: ``eco_update`` (new), ``u_trk._0288_``, ``u_trk._0252_``, the
       used group's tie net, and 20 tie nets moved off the tracks beside
       setup paths under 10.5 ps (four more were routed again onto the same
       tracks)

What the integrator replaces
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - LEF abstract
     - keep release 1.2's ``views/spares/sarez_lto.lef``, which the rebuild
       equals byte for byte
   * - SDC of each mode
     - keep release 1.2's; the rebuilt ``views/eco/sarez_lto_func.sdc`` and
       ``sarez_lto_shift.sdc`` equal them byte for byte
   * - Liberty at SS and FF
     - replace, ``views/eco/sarez_lto_ss.lib`` and ``sarez_lto_ff.lib``
   * - Netlist, SPEF, GDS
     - replace
   * - Spare inventory
     - replace, ``views/eco/sarez_lto_spares.csv`` (a ``use`` column names the
       used spare)

Views
-----

``make views-eco`` builds the views into ``build/views_eco/`` on OpenROAD's
extraction of the final DEF, as for release 1.2. The checksums are those of
the working build, whose flow inputs are those of ``cecb2c6``. A clean checkout of ``cecb2c6`` rebuilt the
same final DEF and netlist (``views/release_checksums.sha256``).

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256
   * - ``sarez_lto.gds``
     - 186,138,732
     - ``853e11637eed0b1c7d12a7d1d678e2acfee5a412ecd33414e2bdffcfe9757f94``
   * - ``sarez_lto.v``
     - 23,006,420
     - ``471add068c461998f82355ec64af0224ed8043f097c18c4629e3d8a5b8fc17c1``
   * - ``sarez_lto.lef``
     - 518,045
     - ``775f310737e9ea491924c786103d8f0f9516c24b55b153150d085a5610b525c3``
   * - ``sarez_lto_ff.lib``
     - 8,110,276
     - ``88e880f13d9a4ff81624ff164fa4aa398327272e8f01c5f41c71ec4c9ab6dcc1``
   * - ``sarez_lto_ss.lib``
     - 7,968,973
     - ``84b06b6711572e677e93350e2f68b215b2f577af48c51a81e7974883f546e807``
   * - ``sarez_lto_func.sdc``
     - 8,281
     - ``01387615b01d763838b206952019d25e72d5ccfaed248c2cb7f29004ff30617d``
   * - ``sarez_lto_shift.sdc``
     - 7,953
     - ``9d7f4cc044eee0f730e847df5877c421e50b12a3dbcf8c30ca3720ae49cc7ba5``
   * - ``sarez_lto_ss.spef``, ``sarez_lto_ff.spef``
     - 215,513,465
     - ``c48bf9d585aa7e9780f31079718b2a103fd475ce93455425bce42b8497e4e002``

The GDS records its dates, so its checksum holds for one build only.

Verdict
-------

The whole sign-off run of ``signoff/sarez_lto_eco.toml`` with ``--record -j
8`` from a clean checkout of ``06ddc93`` ended in SIGNOFF PASS (30 checks
passed, lock included; antenna, levels, faults and record not applicable)
and wrote its rows of ``runs/signoff.csv``. The run with ``--release -j 8``
from a clean checkout of ``341bb56`` ended in SIGNOFF PASS (31 checks
passed, the record check 18 of 18, nothing open) and rebuilt the same final
DEF and netlist, so release 1.3 is released. Its worst setup at SS is +9.97
ps against the release's own +10 ps target, which stays open. The own proof
of the final netlist against release 1.3's RTL is EQUIVALENT, and sign-off's
``equiv`` and ``rtl`` pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup at SS, func (sign-off's record runs)
     - +9.83 ps (``u_corr.entry[53][32]``)
     - +9.97 ps (engine multiplier ``sum_q[22]``)
   * - Worst setup at SS, shift
     - +6,353 ps
     - +6,353.5 ps
   * - Worst hold at FF
     - +3.22 ps
     - +3.20 ps
   * - ``power_mw``, workload at TT
     - 133.234 mW
     - 133.234 mW
   * - ``leakage_power_mw`` at TT
     - 2.819 mW
     - 2.819 mW
   * - IR drop, worst rail
     - 15.63 mV (2.23%)
     - 15.63 mV (2.23%)
   * - Standard-cell leakage at SS, own report; SLVT share
     - 1,177.1 uW; 2.93%
     - 1,177.1 uW (100.00%); 2.93%
   * - Workload and idle power at TT (trunk plan tables)
     - 86.9963 / 49.1054 mW
     - 86.9963 / 49.1053 mW
   * - Clock insertion and skew (own clock report)
     - 
     - unchanged at 0.1 ps
   * - Regional gate enables, worst setup at SS / hold at FF
     - 200.3 / 149.3 ps
     - 199.5 / 149.3 ps
   * - Wire length (sign-off)
     - 1,371,059 um
     - 1,371,111 um

Open
----

The README's Status section lists what stays open for release 1.3.
