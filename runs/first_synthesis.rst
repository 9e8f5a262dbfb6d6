First synthesis and the engine count
====================================

The first synthesis of the whole RTL at the slow corner (``make synth``, three
engines, the RTL of the trial netlist before its timing fixes) gave 174,631
standard cells and 29 SRAMs, 37,586 registers and 87,575 um2 of cells. That is
more than twice the planned 83,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - Synthesized
   * - ``rx_data_pipe``
     - 2,600
     - 5,120
   * - ``capture_fifo`` x 8
     - 4,800
     - 9,099
   * - ``lane_averager`` x 8
     - 9,600
     - 11,814
   * - ``correlator``
     - 12,000
     - 17,464
   * - ``candidate_generator``
     - 1,200
     - 1,150
   * - ``solve_engine`` x 3
     - 45,000
     - 123,477 (41,159 each)
   * - ``best_tracker``
     - 1,200
     - 1,090
   * - ``preset_handshake`` x 8
     - 1,600
     - 2,164
   * - ``training_sequencer``
     - 1,500
     - 396
   * - ``reg_block``
     - 3,500
     - 2,623
   * - top, region gates, reset synchronizers
     -
     - 234

Two causes account for most of the excess. The kit's flops have only an
inverted output, so the netlist holds about one inverter per register (36,854
inverters), which doubles the bus pipe and adds about a third to every
register-heavy unit. The engine's multipliers were widened from 18 to 24 bits
after the model's ranking test failed at 18 bits, and each engine has ten
24 x 24 multiplier lanes (eight for the products and two that rebuild the
next row of L'), so an engine is 41,159 cells against its 15,000.

The engine count is set once from this count, to bring the total nearest
83,000. The units other than the engines come to about 51,000 cells, so one
engine gives about 92,000, two about 133,000 and three 175,000. We set
``NUM_ENGINES`` = 1. It is also the only count that stays below the roughly
110,000 cells that a whole sign-off run fits on this machine.

With one engine a 48-entry list takes 48 candidates of about 900 cycles, so
``list_cycles`` misses its 16,400 bound. That bound is stated for three
engines, and the RTL meets it there (14,369 cycles measured by the testbench
with three engines). The miss is listed in ``signoff/pending`` until the
engine is brought near its budget, for example with fewer, shared multiplier
lanes.
