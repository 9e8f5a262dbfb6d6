Runs
====

One row a run that decided something. Timing is at SS with OCV, uncertainty,
scan flops and clock gates, and ideal clocks, from the placed database.
Hold is at FF before hold repair. Overflow is global-route overflow where a
global route was run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS core / dsp / reg (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Trial placement, three engines, before timing fixes
     - working tree before ``8bce819``
     - placement
     - -221.0 / +138.2 / +1,424.7
     - -491.8
     - -6.4
     - 50
     - not routed
     - 537.41 x 270.00 um core, 62.6%
   * - Timing fixes outside the engines, three engines
     - ``8bce819``, engine of that time
     - placement
     - -41.0 / +81.2 / +1,491.9
     - -4.5
     - -6.7
     - not run
     - not routed
     - 175,743 cells
   * - One engine, lane sums selected at the top
     - ``6041fad``
     - placement
     - -48.1 / +132.1 / +1,444.1
     - -0.225
     - -6.7
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%
   * - One engine, lane sums ORed at the top
     - ``c33dcbc``
     - placement
     - +12.5 / +117.1 / +1,494.4
     - 0
     - -6.8
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%, 94,126 cells

   * - Engine multiplier split into three registered adder parts (reverted)
     - ``153cdb2``
     - placement
     - -18.2 / -181.5 / +1,528.5
     - -0.386 (8 endpoints, core and dsp together)
     - -6.7
     - not run
     - not routed
     - 502.96 x 246.24 um die, 62.3%, 93,415 cells

Records: First synthesis and the engine count, Operand width of the solve
engine, and Placement of the trial netlist.
