Placement of the trial netlist
==============================

The first placement of the whole design (three engines, before any timing
work) missed ``clk_core`` by 221 ps at SS. Almost all of the 6,126 failing
endpoints were in the engines (33 logic levels into the reciprocal's sign
check). Outside the engines four groups failed, each for its own reason:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst (ps)
     - Cause
   * - ``lane[*].u_avg``
     - -93.4
     - ``PERIODS`` read from the register file across the die into the drain logic
   * - ``u_corr``
     - -81.8
     - partial products of the autocorrelation multiplier
   * - ``u_reg``
     - -52.2
     - decode of the access fields straight after the crossing
   * - bound between clocks
     - -60.9
     - register read data through logic into the crossing

We fixed each at its cause: every lane copies ``PERIODS`` at arm as it
already did ``STRIDE`` and works out its next expected phase a sample ahead,
the FIFO read mux takes a one-hot pointer, the correlator's window holds
one-hot levels and its multiplier got a fourth stage in a cycle that was
spare, and the register block copies the access fields into core flops so
that the crossing ends at a flop. The engine's multiplier and reciprocal were
pipelined at the same time. With three engines the core clock then missed by
41.0 ps, all of it inside the engines, and everything else passed with at
least +11.1 ps.

With the engine count set to one, the worst path moved to the correlator's
input:

.. code-block:: text

   Startpoint: u_seq.corr_lane[0]$_SDFFE_PP0P_
   Endpoint: u_corr.sample[4]$_DFF_P_
                                -48.1   slack (VIOLATED)

The sequencer's lane number selected one of eight lanes' sums in a mux that
spans the die, with repair buffers all along it. Only the lane being read
gets a read strobe, so we made each averager drive 0 in every cycle without a
sum and replaced the mux with an OR of the eight lanes. The select then
leaves the path.

.. list-table::
   :header-rows: 1

   * - 
     - Before (``6041fad``)
     - After (``c33dcbc``)
   * - ``clk_core`` WNS / failing endpoints
     - -48.1 ps / 15
     - +12.5 ps / 0
   * - ``clk_core`` worst endpoint
     - ``u_corr.sample[4]``
     - ``lane[5].u_avg.expected_after[5]``

Hold is still 5 to 7 ps short into the engine SRAMs' ``we_in`` and at the
bus's first stage, before any hold repair. The flow repairs hold after the
clock tree, which this trial does not build. No global route was run on the
one-engine placement, so its congestion is not known yet; the three-engine
trial had an overflow of 50 after its bus fences were set.

A later change to the engine's multiplier (its final adder cut into three
registered parts, ``153cdb2``) synthesized to 711 fewer cells but placed
worse: ``clk_core`` missed by 18.2 ps in the engine's scaling logic, and a
bus path missed ``clk_dsp`` by 181.5 ps through a weak HB1xp67 buffer that
the placement repair put on the 240 um wire between the two bus stages
(371 ps in that one cell), although the flow bars that cell. We reverted the
engine change, so the figures above stand. The bus column needs a wire plan
of its own (sized repeaters, or the stage fences nearer the middle) before
the clock tree, because its slack depends on what repair does there.
