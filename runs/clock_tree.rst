Clock tree
==========

Release 1.1 closed at +5.4 ps of setup at SS, against the 15 ps that the
plan keeps for the kit update (Timing, Stage budget), and the ECO left
+4.1 ps. This record tables the 1.1 tree, finds where the setup margin went,
and gives the tree and repair change that followed, with figures before and
after.

``make clock-table`` writes the tables (``scripts/clock_tree_table.tcl`` and
``.py``). It walks each clock from its port through buffers and gates to the
register and SRAM clock pins, and splits the 200 worst register-to-register
setup paths of ``core_clk`` in func mode at SS into logic, wire and clock.
The clock part is the skew loss, launch latency minus capture latency minus
the pessimism removed on the common clock path. Of that, the raw skew is the
same difference with the 5% derates taken out, and the rest is what the
derates cost on the part of the clock path that launch and capture do not
share. Every figure here is at SS on the sign-off parasitics of the layout
named, unless the table says otherwise.

The 1.1 tree
------------

The 1.1 figures come from the whole sign-off run of commit 02ae197, whose
layout is byte-identical to release 1.1 (``runs/release_1_1.rst``).

.. list-table:: Release 1.1, register clock pins of core_clk at SS
   :header-rows: 1

   * - Sinks
     - Count
     - Levels
     - Insertion, late (ps)
   * - Gated registers (853 gates)
     - 23,553
     - 7 to 9, mean 8.05
     - 354 to 401, mean 373
   * - Ungated registers
     - 6,748
     - 7 to 9, mean 8.01
     - 359 to 387, mean 376
   * - SRAM clock pins
     - 19
     - 5 to 6
     - 275 to 327

The tree starts with a ``BUFx16f`` at the port on the west edge, which
drives a second ``BUFx16f`` in the middle of the die 134 um away (107 ps).
Four more levels of ``BUFx8`` and ``BUFx12`` reach the gates and leaves, and
below the gates sit one to three more levels. Level 7 held 1,082 cells with a
mean fanout of 2.3, 694 of them ``BUFx4``. These are padding: they delay the
branches that could be reached early to the time of the latest ones.

The latest branches are gates whose registers are spread over the die. A
gate sits next to the centroid of its registers (median 1.0 um, 90% within
16.5 um), but 145 of the 853 gates drive registers spread over more than
100 um (9,398 registers in all). The six gates fed earliest, 215 to 226 ps
from the port, have registers over 212 to 321 um and three buffer levels
behind the gate. One of them is ``u_buffer.g_antenna[0].u_acc.u_street_gate``
with 147 registers over 269 um. Everything else waits for them, which puts
the register mean at 373 ps. The clock share of power record found the same
buffers from the power side (``runs/clock_power.rst``): 612 single-load
``BUFx4`` that take 1.5 mW.

.. list-table:: Release 1.1, the 200 worst register paths at SS (ps)
   :header-rows: 1

   * -
     - Slack
     - Logic
     - Launch
     - Capture
     - Pessimism removed
     - Skew loss
     - Raw skew
     - Derate loss
   * - Mean
     - 27.4
     - 573.9
     - 372.9
     - 316.1
     - 22.6
     - 34.2
     - 22.4
     - 11.8
   * - Worst path
     - 5.0
     - 583.0
     - 373.5
     - 320.6
     - 13.8
     - 39.1
     - 18.2
     - 20.9

The worst path runs from ``q_cos_digits[0]`` to ``q_cos_product[50]`` in
lane 0, from the operand gate's branch to the product gate's. The two gates
hang from different branches of the third level, so the launch and capture
clocks share only the port buffer and the middle buffer, and the derates act
on 265 ps of clock on either side: 20.9 ps. Lane 1 has the same pair of gates
under one fifth-level buffer and loses 18 ps on the same paths. Of the 200
paths, 194 run between two gated branches, the common point lies 2 to 6
cells below the port (mean 3.3), and 108 lose more than the tree's 30 ps skew
bound once the derates are counted (11 of them gating checks at a gate's
enable). By raw skew alone none of the register paths exceeds 30 ps. The
tree therefore kept its own bound, and what cost the margin is the depth of
the tree and the shallow common points.

The change
----------

Four changes were made, all at the tree stage and the repairs after it:

#. Clock gates whose registers spread over more than 40 um (width plus
   height) are split by place before the tree is built (``flow/cts.tcl``,
   ``CLOCK_GATE_SPAN``). The registers are grouped on a 20 um grid, the gate
   keeps the largest group, and every other group gets a copy of the gate
   beside it, on the same enable and test enable. The tree builder may copy
   gates further out to its own clusters (its own option, in
   ``tools/tools.mk``). No gated branch spans the die, and no branch needs
   padding to wait for one.
#. The leaves aim at a 60 ps slew at the registers, in place of the 37.5 ps
   that the libraries give, which takes a level out of the tree, and
   ``BUFx16f`` may serve on every level, which the upper levels take.
#. Setup is repaired to ``SETUP_SLACK_MARGIN`` (25 ps) after the tree and on
   global routes.
#. Hold repair on global routes and on the routed wires, and the mending
   rounds, keep that setup margin. This is needed because of the port
   inputs. Their budgets count from a reference register's clock, which gets
   no pessimism credit against the capturing register, and their hold
   checks want two buffers on the same paths. Without it, hold repair took a
   port path from 30.1 ps to 5.7 ps of setup slack on global routes (run 4
   below), and the routed stage took the final flow from 29.3 to 9.0 ps
   (run 8).

The runs below were made with ``make THREADS=8 final`` in folders of their
own. Setup and hold are the flow's final stage, on the flow's extraction;
the register mean is midway between early and late, from the final clock
report. Overflow is at the first and the last route of the global-route
stage. Runs 1 to 6 start from release 1.1's floorplan, runs 8 and 9 from the
floorplan and grid of ``runs/global_route.rst``, on which the tree builder
gave a register mean 75 ps later with the same options (run 8).

.. list-table:: Tree runs (flow figures, ps)
   :header-rows: 1

   * - Run
     - Tree
     - Setup margin
     - Setup at SS
     - Hold at FF
     - Hold buffers
     - Register mean at SS
     - Overflow
   * - 1.1
     - stock
     - 0
     - +2.5
     - +5.0
     - 1,966
     - 343.7
     - 30 / 15
   * - 2
     - copied by the tree builder, 60 ps slew
     - 20
     - +16.0
     - +5.1
     - 1,488
     - 347.9
     - 15 / 4
   * - 4
     - as 2
     - 25
     - +4.0
     - +5.1
     - 1,394
     - 313.6
     - 43 / 18
   * - 5
     - as 2, ``BUFx16f`` in the list
     - 25
     - +4.8
     - +5.0
     - 1,364
     - 357.1
     - 54 / 16
   * - 6
     - as 2
     - 25, kept by hold repair on global routes
     - +28.6
     - +5.1
     - 1,393
     - 314.1
     - 43 / 18
   * - 8
     - as 6, new floorplan and grid
     - as 6
     - +8.9
     - +5.1
     - 1,788
     - 389.1
     - 0 / 0
   * - 9
     - split by place at 40 um, ``BUFx16f`` on the upper levels
     - 25, kept by every hold step
     - +30.9
     - +5.1
     - 1,259
     - 322.7
     - 0 / 0

Run 2 reached +13.8 ps at sign-off. Its worst path was the port input
``fft_prb[0]`` into ``u_input_stage.prb_offset_q[8]`` with two hold buffers
(55 ps) on it, which is why run 6 has hold repair keep the setup margin.
``BUFx16f`` in the tree's buffer list alone (run 5) made the tree stage look
better on placement estimates and worse on global routes. The register mean
moves by 30 ps between runs 2 and 4, which differ only in the repair margin,
because setup repair also adjusts the tree a little where a path misses by a
few percent.

On the final floorplan (run 8) the same options gave a tree whose second
level was a ``BUFx8`` with two loads and whose latest branches were again
whole gates: ``u_street_gate`` of antenna 0, with 147 registers over 363 um
and three levels behind it, and ``u_active_gate`` of the contexts, with 970
registers and three levels, had not been copied by the tree builder. We
tried the tree stage alone on that placement, on placement estimates. The
register mean is late at SS, and the last column counts the 189 register
pairs among the 1.1 worst 200 that lose more than 30 ps on the tree:

.. list-table:: Tree stage alone on the final placement
   :header-rows: 1

   * - Options
     - Latency (ps)
     - Register mean
     - Levels
     - Buffers
     - Pairs over 30 ps
   * - as run 8
     - 429 to 453
     - 416.7
     - 8.24
     - 2,088
     - 44
   * - ``BUFx16f`` in the list and as tree buffer
     - 377 to 406
     - 375.3
     - 8.14
     - 910
     - 70
   * - the same, gates split at 60 um
     - 335 to 358
     - 336.8
     - 8.00
     - 1,106
     - 53
   * - the same, gates split at 40 um (run 9)
     - 347 to 375
     - 343.2
     - 7.01
     - 1,003
     - 18
   * - as run 9 without the tree builder's copies
     - 347 to 381
     - 350.8
     - 7.20
     - 1,400
     - 73

Run 6 at sign-off
-----------------

Run 6 is the flow of commit 25e5ced. ``signoff run --only slack`` on its
layout gave the slacks below, and the tables above were made again on its
sign-off parasitics.

.. list-table:: Run 6 against release 1.1, sign-off (ps)
   :header-rows: 1

   * - Figure
     - 1.1
     - Run 6
   * - Setup, func and bist, SS / TT / FF
     - +5.4 / +126.8 / +183.1
     - +35.2 / +134.7 / +180.2
   * - Hold, SS / TT / FF
     - +11.4 / +8.4 / +2.2
     - +12.1 / +8.3 / +1.8
   * - Register clock mean, late at SS
     - 373.4
     - 349.8
   * - Levels to the registers, mean
     - 8.04
     - 7.17
   * - Clock gates (copies included)
     - 853
     - 2,060
   * - Worst register path
     - +5.0, skew loss 39.1 (raw 18.2, derate 20.9)
     - +35.9, skew loss 36.3 (raw 24.3, derate 12.0)
   * - The 1.1 worst 200 pairs on this tree: skew loss mean / derate loss mean
     - 34.2 / 11.8
     - 21.6 / 2.8
   * - Register paths among the worst 200 losing over 30 ps, with derates
     - 97
     - 52
   * - Register paths among the worst 200 over 30 ps by raw skew
     - 0
     - 3, by at most 1.4 ps
   * - Hold buffers
     - 1,966
     - 1,393
   * - Instances
     - 110,927
     - 109,847

The worst setup path at sign-off is now the port input ``fft_prb[0]`` into
``prb_offset_q[4]`` (+35.2 ps), and the worst register path starts at
``u_prep.phase_symbol[0]`` (+35.9 ps). The kit-update ECO on run 6 kept
+27.9 ps at SS and +5.1 ps at FF in the flow, with 3,035 banned buffers
replaced and 13 instances changed beyond them.

Whole run of run 9
------------------

``make THREADS=8 signoff`` at commit fcd85b3 built the flow of run 9 (same
figures) and ran the sign-off of the frozen database, which failed on the
deck alone (``runs/global_route.rst`` and the README give the DRC cause and
its fix). The tables below come from that run's report and its SS
parasitics.

.. list-table:: Frozen database, release 1.1 against the whole run (sign-off, ps)
   :header-rows: 1

   * - Figure
     - 1.1
     - fcd85b3
   * - Setup, func and bist, SS / TT / FF
     - +5.4 / +126.8 / +183.1
     - +33.7 / +131.9 / +179.7
   * - Setup, shift, SS
     - +354.6
     - +398.0
   * - Hold, SS / TT / FF
     - +11.4 / +8.4 / +2.2
     - +10.8 / +7.6 / +1.5
   * - Register clock mean, late at SS
     - 373.4
     - 356.5
   * - Levels to the registers, mean (max)
     - 8.04 (9)
     - 7.01 (8)
   * - Clock gates, copies included
     - 853
     - 3,105 (873 split by place, 1,379 copied by the tree builder)
   * - Worst path
     - ``q_cos_digits[0]`` to ``q_cos_product[50]``, +5.4
     - ``pick_q[14]`` to ``total_q[2][1][15]`` in bank 3 of antenna 1, +33.7
   * - Its logic, wire, launch, capture, pessimism removed
     - 583.0, 8.2, 373.5, 320.6, 13.8
     - 558.9, 2.6, 367.2, 303.0, 14.0
   * - Its skew loss: raw skew and derate
     - 39.1: 18.2 and 20.9
     - 50.1: 30.7 and 19.4
   * - The 1.1 worst 200 pairs on this tree: skew loss mean, pairs over 30 ps
     - 34.2, 97 of 189
     - 17.5, 13 of 189
   * - Own worst 200: register paths over 30 ps with derates, by raw skew
     - 97, 0
     - 46, 9 (by at most 2.1)
   * - Hold buffers
     - 1,966
     - 1,259
   * - Placed cells, cell area
     - 110,927, 19,334 um2
     - 112,353, 19,877 um2

The worst path now has more slack and loses more to the clock: its launch
gate and its capture gate were split into different copies whose branches
meet at the second cell below the port. The setup margin that the repairs
keep is what carries it.

Power
-----

``make clock-power`` on the whole run's power table, against release 1.1:

.. list-table:: Clock share of power on the workload (mW, estimates)
   :header-rows: 1

   * - Part
     - 1.0
     - 1.1
     - Run 6
     - fcd85b3
   * - Tree buffers and inverters
     - 5.52
     - 7.00
     - 4.75
     - 8.08
   * - Clock gates
     - 0.71
     - 0.69
     - 1.68
     - 2.43
   * - Clock nets
     - 7.86
     - 8.13
     - 10.08
     - 12.62
   * - Register clock pins
     - 14.31
     - 14.30
     - 14.46
     - 14.31
   * - Clock without SRAM pins
     - 28.40
     - 30.13
     - 30.98
     - 37.44
   * - Total
     - 178.3
     - 179.3
     - 180.2
     - 186.8

The whole rise is in the clock. Copies of gates move the gating from the
middle of the tree to its leaves, so more of the tree's wire toggles on
every edge, and each copy is a gate of its own; the ``BUFx16f`` of the
upper levels cost more than the smaller buffers that they replace. Run 6,
with copies by the tree builder alone and no ``BUFx16f``, sat at 180.2 mW.
Power is not judged by a limit, but the aim of 178.3 mW is missed by
8.5 mW.

Two variants of the tree on the final floorplan and grid (commit 22cb815's
flow with the tree options changed on the command line, ``make THREADS=4
final``, so their layouts are not those of the pinned 8 threads) were
priced by ``signoff run --only power``:

.. list-table:: Power variants (flow figures at 4 threads, sign-off power)
   :header-rows: 1

   * - Tree
     - Setup at SS
     - Hold buffers
     - Register mean at SS
     - Power
   * - gates split at 40 um, copies, ``BUFx16f`` (fcd85b3, 8 threads)
     - +30.9
     - 1,259
     - 322.7
     - 186.8
   * - no split, copies, ``BUFx16f``
     - +34.5
     - 1,440
     - 317.5
     - 184.9
   * - no split, copies, no ``BUFx16f``
     - +29.6
     - 1,838
     - 397.7
     - 183.4

A third variant, with no copies by the tree builder, no split and no
``BUFx16f`` (60 ps slew aim kept), was priced at 177.45 mW; its flow figures
were not tabulated before this record was written.

The split costs about 2 mW and the ``BUFx16f`` levels about 1.5 mW, and
none of the three comes near 178.3 mW, because the copies of the tree
builder alone move the gating to the leaves.

What stays open
---------------

* Power: 186.8 mW against the 178.3 mW of release 1.0 (above). The tree
  trades power for the setup margin, and fewer copies or no ``BUFx16f`` on
  the upper levels would give some of it back.
* Register paths still lose more than 30 ps to the clock once the derates
  are counted (46 of the worst 200). Their common point lies 2 to 5 cells
  below the port, and the derates act on about 250 ps of clock on each
  side.
* Hold at FF on the sign-off parasitics is +1.5 ps, against +5.1 ps in the
  flow. The difference is that of the two extractions (design review, H1
  and C1).
* The ECO loses 17 ps of setup at SS in the flow (+25.6 to +8.6 ps) and was
  not signed off on the new tree.
