Placement timing
================

The target for the first placement was WNS no worse than -35 ps at SS with
scan flops, clock gates, 5% derate and 21 ps uncertainty in. Six placements
took the design there. Each was read path by path before the next change.

First RTL, -157 ps
------------------

The first complete RTL placed at -157.4 ps. The worst paths were in every
large unit: the lane's sine lookup (20 levels, 800 ps of 643), the Gold jump
(-169 ps, the state bits fanned out to fourteen matrices and a wide select),
the bank engine's add (-146 ps), ``s3_blocked`` in the contexts (-122 ps),
the ``est_*`` outputs (-98 ps, their registers far from the pins because
their inputs came from the west), and preparation's symbol difference, which
synthesis already had at -511 ps.

Fixes in the RTL: the jump became a pipeline of fourteen fixed matrices, the
modular symbol difference was split over two cycles, each context looks up
its own blocked bit, the bank add takes two stages with the arbiter a cycle
ahead, and the drain tags travel east with the data. That placed at -58.2 ps
(107,099 cells at ``LANES`` = 4).

Two lanes and a relaxed clock, -145 ps
--------------------------------------

The lanes then got Booth rows over two stages, the sine table two stages
and the map address moved in front of S1, and the block went to two lanes.
That placed at -144.7 ps, worse than before. The synthesis log explained it:

.. code-block:: text

   [FLOW-040] 99717 cells ... the clock of 690 ps is missed by 703 ps, by an
   estimate of the layout (wires, clock tree, buffers at the ports)
   [FLOW-042] the clock is out of reach, so ... other paths may miss by as
   much as the worst

Synthesis had charged an estimated clock tree of 177 ps to the output port
paths, found their budgets out of reach, and then built the whole design for
area. The sine table (a 1024-way case statement) came out as a chain of 30
gates, and preparation's adders as ripple chains of full adders. Two fixes:
synthesis no longer charges the tree's latency to port paths, because the
port budgets count from the mean clock arrival after the tree; and the table
became a constant vector read by an indexed part-select, which gives a
balanced multiplexer tree. Synthesis then met its estimate with 8 ps to spare,
and placement gave -45.5 ps.

Starting utilization and repair effort, -59.5 ps
------------------------------------------------

A flow change during the two-lane run had set the starting utilization to
0.60 to keep the regions under 55%. That eases a target of the
specification, so it went back to 0.63. Repair had stopped with room to
spare and every further step costing more area than it gained, so it now
runs at high effort with a higher price of period against area. TNS fell from
-4.1 to -1.5 ns, but the worst path was now a port path:

.. code-block:: text

   fft_prb[0] -> u_datapath.u_input_stage.s1_map_address[6]   slack -59.5

The input stage computed the PRB offset, the range check and the map word
address in front of S1, behind the 276 ps input budget. Only the offset and
the bank compares stay there now; the range check and the word address
follow the S1 registers early in S2, which still leaves the map read most of
its cycle.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - first RTL
     - -157.4
     - -112.7
     - lane sine lookup
   * - pipelined units
     - -58.2
     - -6.4
     - bank engine totals
   * - two lanes, clock relaxed in synthesis
     - -144.7
     - -14.6
     - sine table
   * - table vector, no tree at ports
     - -45.5
     - -4.1
     - bank engine totals
   * - 63%, high repair effort
     - -59.5
     - -1.5
     - ``fft_prb`` to the S1 map address
   * - map range after S1
     - +11.7
     - 0.0
     - bank engine totals

Worst placed slack by unit in the last run (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
   * - accumulators (``u_buffer.g_antenna[*]``)
     - 11.7
   * - register file
     - 11.7
   * - lanes
     - 12.4
   * - preparation and contexts
     - 13.0
   * - resource state
     - 16.9
   * - input stage
     - 17.0
   * - classifier
     - 19.1
   * - map banks
     - 19.4, 36.4
   * - ports
     - 43.9
   * - drain
     - 65.4
   * - pass-through
     - 77.2
   * - self-test controller
     - 149.7

Density of each floorplan region at placement, against the plan's 55%:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Density
   * - west
     - 13,332
     - 0.553
   * - channel 0 to 3
     - 3,422 each
     - 0.559, 0.557, 0.557, 0.560
   * - street
     - 4,262
     - 0.549
   * - east strip
     - 3,196
     - 0.555

The regions are sized by the 55% rule inside an outline fixed by 63% starting
utilization. Scan flops and repair add about 20% to the synthesized area, so
every region ends just over 0.55. The miss is listed in ``signoff/pending``.
The outline keeps 63%, which the specification sets.

Not checked: hold, the clock tree, routing and congestion, since no run has
passed placement yet.
