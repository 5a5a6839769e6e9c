First synthesis and the lane count
==================================

The first synthesis of the complete RTL gave 104,030 cells at ``LANES`` = 4,
30% over the planned 80,000, and 15,087 um2 of cell area against the plan's
12,900. The units had been sized in the plan from estimates, and three came
out larger:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit (synthesized alone)
     - Plan
     - Cells
     - Registers
   * - Sequencer (contexts, preparation, jump, resource state)
     - 24,000 with the classifier
     - 29,925
     - 8,938
   * - Buffer (four accumulators, drain)
     - 18,000
     - 46,953
     - 16,714
   * - Datapath at ``LANES`` = 4 / 2
     - 27,000
     - 27,835 / 19,152
     - 4,036 / 2,952
   * - Control (AHB, registers, tables, self-test)
     - 9,000 with the drain
     - 6,767
     - 1,840

The buffer is the largest difference. Each of the sixteen bank engines holds
a 128-bit read register, a 128-bit write register, a queue of two groups, the
self-test multiplexer, the saturating adders and the comparator, about 2,500
cells each, and the street registers of the drain come on top.

The plan sets ``LANES`` within 2 to 4 to come nearest 80,000 synthesized
cells. With the RTL of that day the full synthesis gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area incl. macros (um2)
   * - 4
     - 108,591
     - 40,151
   * - 2
     - 99,366
     - 38,948

So the block is built with two lanes. A PRS beat may then come every second
cycle, and a 272-PRB symbol takes 6,528 cycles, which the limit of 13,056
lane-cycles per symbol allows. The model, the vectors and the bench follow
``LANES`` = 2 from that run on.

Not checked here: no unit was made smaller to reach 80,000, and nothing was
left out.
