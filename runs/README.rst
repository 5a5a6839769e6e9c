Runs
====

Each run that decided something has a record beside this table. All runs are
at full size on ASAP7. WNS and TNS are setup at SS (0.63 V, 100 C) at the
last stage reached, with scan flops, clock gates, 5% derate and 21 ps (core)
or 60 ps (fabric) uncertainty; after placement the clocks are ideal. Routed
runs give the flow's final-stage figures with extracted parasitics, and the
sign-off figures in their record. Overflow is counted against the global
router's derated capacity; the router reported free tracks on every such
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 10 8 17

   * - Run
     - LANES
     - Synthesized cells
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold, overflow, DRC
     - Cell area (um2)
     - Record
   * - first RTL
     - 4
     - 104,030
     - placement
     - -157.4
     - -112.7
     - not run
     - 15,087
     - ``first_synthesis.rst``
   * - pipelined units
     - 4
     - 107,099
     - placement
     - -58.2
     - -6.4
     - not run
     - 16,510
     - ``placement_timing.rst``
   * - two lanes
     - 2
     - 99,717
     - placement
     - -144.7
     - -14.6
     - not run
     - 15,355
     - ``placement_timing.rst``
   * - table vector, no tree at ports
     - 2
     - 99,065
     - placement
     - -45.5
     - -4.1
     - not run
     - 15,449
     - ``placement_timing.rst``
   * - 63%, high repair effort
     - 2
     - 99,065
     - placement
     - -59.5
     - -1.5
     - not run
     - 15,449
     - ``placement_timing.rst``
   * - map range after S1
     - 2
     - 99,765
     - placement
     - +11.7
     - 0.0
     - not run
     - 15,494
     - ``placement_timing.rst``
   * - scan, tree, global route
     - 2
     - 99,765
     - global route
     - +7.0
     - 0.0
     - hold +5.3 (FF); overflow 190 tracks; DRC not run
     - 15,494
     - ``first_route.rst``
   * - first detailed route
     - 2
     - 99,765
     - GDS, part of a sign-off run
     - +7.5
     - 0.0
     - hold -2.6 (FF); overflow 179 tracks; DRC 0
     - 15,494
     - ``first_signoff.rst``
   * - reset bypass, scan by leaf, SRAM clock buffers
     - 2
     - 98,549
     - GDS, whole sign-off run
     - +13.2
     - 0.0
     - hold +3.0 (FF); overflow 209 tracks; DRC 0
     - 15,313
     - ``first_signoff.rst``
   * - kit update ECO on the pre-closure database, updated kit
     - 2
     - 98,549
     - GDS after the ECO
     - +4.4
     - 0.0
     - hold +7.6 (FF); DRC 0
     - 15,313
     - ``eco.rst``
   * - 1.5:1 outline
     - 2
     - 98,549
     - GDS
     - -5.2
     - -0.005
     - hold +2.3 (FF); overflow 137 tracks; DRC 0
     - 15,313
     - ``sram_clock.rst``
   * - SRAMs clocked ahead of their registers
     - 2
     - 98,549
     - GDS
     - +14.8
     - 0.0
     - hold +2.0 (FF); overflow 117 tracks; DRC 0
     - 15,313
     - ``sram_clock.rst``
   * - grid of M9 pairs every 4.5 um, 0.6 um straps
     - 2
     - 98,549
     - GDS
     - +8.7
     - 0.0
     - hold +5.9 (FF); overflow 16 tracks; DRC 0
     - 15,313
     - ``closure.rst``
   * - 1.2 um straps 1 um apart, half grid halo
     - 2
     - 98,549
     - GDS
     - +6.7
     - 0.0
     - hold +5.1 (FF); overflow 37 tracks; DRC 0
     - 15,313
     - ``closure.rst``
   * - the same with the SRAMs 75 ps ahead
     - 2
     - 98,549
     - GDS
     - +24.6
     - 0.0
     - hold +2.2 (FF); overflow 26 tracks; DRC 0
     - 15,313
     - ``closure.rst``
   * - 45% blockage over the street (not kept)
     - 2
     - 98,549
     - global route
     - +8.5
     - 0.0
     - hold +1.1 (FF); overflow 29 tracks
     - 15,313
     - ``closure.rst``
   * - closed design: buffer stacks in a checkerboard
     - 2
     - 98,549
     - GDS, whole sign-off
     - +4.6
     - 0.0
     - hold +4.3 (FF); overflow 11 tracks; DRC 0
     - 15,313
     - ``closure.rst``
   * - kit update ECO on the closed design, updated kit
     - 2
     - 98,549
     - GDS after the ECO
     - +4.1
     - 0.0
     - hold +7.7 (FF); DRC 0
     - 15,313
     - ``eco.rst``
   * - closed design from a fresh clone of 5348797, SIGNOFF PASS
     - 2
     - 98,549
     - GDS, whole sign-off
     - +4.6
     - 0.0
     - hold +4.3 (FF); overflow 11 tracks; DRC 0
     - 15,313
     - ``closure.rst``
   * - kit update ECO of that clone, updated kit, SIGNOFF PASS
     - 2
     - 98,549
     - GDS after the ECO, whole sign-off
     - +4.1
     - 0.0
     - hold +7.7 (FF); DRC 0
     - 15,313
     - ``eco.rst``
   * - release 1.0, closed design, ``signoff run --release``, SIGNOFF PASS
     - 2
     - 98,549
     - GDS, release run
     - +4.6
     - 0.0
     - hold +4.3 (FF); overflow 11 tracks; DRC 0
     - 15,313
     - ``release.rst``
   * - release 1.0, ECO database, ``signoff run --release``, SIGNOFF PASS
     - 2
     - 98,549
     - GDS after the ECO, release run
     - +4.1
     - 0.0
     - hold +7.7 (FF); DRC 0
     - 15,313
     - ``release.rst``
   * - hold repair moved after global route, estimates from the rules in every stage (not kept)
     - 2
     - 98,549
     - GDS after the routed hold stage
     - +2.8
     - 0.0
     - hold -17.1 (FF) at one end; overflow 17 tracks; DRC 0
     - 15,313
     - ``hold_padding.rst``
   * - the same, placement on the platform's values (not kept)
     - 2
     - 98,549
     - global route
     - +7.9
     - 0.0
     - hold +5.1 (FF); overflow 19 tracks
     - 15,313
     - ``hold_padding.rst``
   * - estimates from the rules from the tree on, tree builder included (not kept)
     - 2
     - 98,549
     - GDS
     - +5.3
     - 0.0
     - hold +2.3 (FF); overflow 17 tracks; DRC 0
     - 15,313
     - ``hold_padding.rst``
   * - tree builder on M5, rules after it, routed hold margin 2 ps
     - 2
     - 98,549
     - GDS, sign-off slack run
     - +2.5
     - 0.0
     - hold +1.6 (FF), sign-off hold -0.4 (FF); overflow 15 tracks; DRC 0
     - 15,313
     - ``hold_padding.rst``
   * - the same with a routed margin of 5 ps and mending, commit 7a95a78
     - 2
     - 98,549
     - GDS, whole sign-off
     - +2.5
     - 0.0
     - hold +5.0 (FF), sign-off hold +2.2 (FF); overflow 15 tracks; DRC 0
     - 15,313
     - ``hold_padding.rst``, ``release_1_1.rst``
   * - release 1.1, ``make THREADS=8 signoff`` from a clean checkout of commit 800668c, SIGNOFF PASS on both databases
     - 2
     - 98,549
     - GDS and ECO GDS, whole sign-off
     - +2.5
     - 0.0
     - hold +5.0 (FF), sign-off hold +2.2 (FF), ECO +2.3; overflow 15 tracks; DRC 0
     - 15,313
     - ``release_1_1.rst``
   * - release 1.1, ``signoff run --release`` on both databases at commit 4e6b86b (same build), SIGNOFF PASS on each
     - 2
     - 98,549
     - GDS and ECO GDS, release runs
     - +2.5
     - 0.0
     - sign-off setup +5.4, ECO +4.1 (SS); hold +2.2, ECO +2.3 (FF); overflow 15 tracks; DRC 0
     - 15,313
     - ``release_1_1.rst``
   * - rail stacks with one cut and narrow M6 pads, channel ends blocked, commit e0ecea7 at 4 threads
     - 2
     - 98,549
     - GDS
     - +8.2
     - 0.0
     - hold +5.1 (FF); overflow 0 tracks after the first and the last route; DRC 0
     - 15,313
     - ``global_route.rst``
   * - gates copied by the tree builder, 60 ps slew aim, 25 ps setup margin kept by hold repair, commit 25e5ced (run 6)
     - 2
     - 98,549
     - GDS, sign-off slack
     - +28.6
     - 0.0
     - hold +5.1 (FF); sign-off setup +35.2 (SS), hold +1.8 (FF); overflow 43 / 18 tracks; DRC 0
     - 15,313
     - ``clock_tree.rst``
   * - the same on the final floorplan and grid, gates split by place at 40 um, commit b4f6c48 (run 9)
     - 2
     - 98,549
     - GDS
     - +30.9
     - 0.0
     - hold +5.1 (FF); overflow 0 / 0 tracks; DRC 0
     - 15,313
     - ``clock_tree.rst``
   * - ``make THREADS=8 signoff`` at commit fcd85b3 (run 9's flow), SIGNOFF FAIL on the deck (V7.M7.EN.1 at single-cut stacks), ECO sign-off stopped
     - 2
     - 98,549
     - GDS, whole sign-off
     - +30.9
     - 0.0
     - sign-off setup +33.7 (SS), hold +1.5 (FF); 186.8 mW; overflow 0 / 0 tracks; DRC 6,570 markers in 135 windows
     - 15,313
     - ``clock_tree.rst``, ``global_route.rst``
   * - M7 patches over the single-cut stacks, commit 22cb815
     - 2
     - 98,549
     - GDS, sign-off drc and routing
     - +27.5
     - 0.0
     - hold +5.1 (FF); overflow 0 / 0 tracks; router markers 0; sign-off drc and routing passed
     - 15,313
     - ``global_route.rst``
   * - RTL repair of the bank queue, drain order and COMMAND read, ``make THREADS=8 signoff`` at commit 92bae4b, SIGNOFF PASS, ECO sign-off not run
     - 2
     - 101,636
     - GDS, whole sign-off of the frozen database
     - +26.6
     - 0.0
     - sign-off setup +31.8 (SS), hold +0.8 (FF); 186.0 mW; overflow 0 / 0 tracks; router markers 0
     - 15,957
     - ``rtl_repair.rst``
   * - the same design's kit-update ECO, ``make THREADS=8 signoff-eco`` at commit 03c7e01, SIGNOFF PASS
     - 2
     - 101,636
     - ECO database, whole sign-off
     - +23.5
     - 0.0
     - sign-off setup +29.3 (SS), hold +0.3 (FF); 186.6 mW; router markers 0; 3,103 banned cells replaced, 20 changes beyond
     - 20,292 (sign-off)
     - ``rtl_repair.rst``

Cell area is the synthesized standard-cell area by Liberty, without the
23,555 um2 of macros.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Decided
   * - ``first_synthesis.rst``
     - The unit sizes against the plan and ``LANES`` = 2.
   * - ``placement_timing.rst``
     - The RTL and flow changes from -157 ps to +11.7 ps at placement, the
       worst path by unit and the region densities.
   * - ``verification.rst``
     - The bench's findings, the mutants before and after the new tests, and
       the run times.
   * - ``first_route.rst``
     - Scan stitching, the clock tree, the tables' orientation and the first
       global route with its overflow and hold buffers.
   * - ``kit_update.rst``
     - The kit update applied by script and the placed and routed designs
       timed with it, with the instances an ECO would touch.
   * - ``first_signoff.rst``
     - The first detailed routes and whole sign-off run, the reset bypass
       fix, the scan reorder, the SRAM clock buffers and RTL freeze.
   * - ``handoff_views.rst``
     - The pin order file in place of derived pins, and the first hand-off
       views with their checks.
   * - ``eco.rst``
     - The kit update ECO end to end, first on the pre-closure database and
       then on the closed design: banned cells replaced, hold padded,
       changes against the 4% limit, and the ECO database's whole sign-off.
   * - ``sram_clock.rst``
     - The SRAM clock lead on the register tree, the hold buffers by cause
       before and after, and the hold margin.
   * - ``closure.rst``
     - The 1.5:1 die, the power grid of M9 pairs every 4.5 um, the buffer
       stacks against overflow, and the whole sign-off runs of the closed
       design, the second of which passed.
   * - ``release.rst``
     - Release 1.0: the release runs of the sign-off command on the frozen
       and the ECO database, and what stays open.
   * - ``hold_padding.rst``
     - Why release 1.0 carried 7,607 hold buffers, the flow change that
       repairs hold after global route and on the routed wires, the
       variants tried, and the figures before and after.
   * - ``release_1_1.rst``
     - The whole sign-off runs of the new flow's frozen and ECO databases.
   * - ``clock_power.rst``
     - The clock share of power in releases 1.0 and 1.1, and the tree
       buffers behind the 1.0 mW rise.
   * - ``global_route.rst``
     - The via stacks that took the global router's capacity, the grid and
       floorplan changes that leave no overflow, the measured growth from
       synthesis to placement, and why the regions stay over 55%.
   * - ``clock_tree.rst``
     - The 1.1 clock tree tabled at SS, why its register paths lost their
       setup margin to the clock, the gates split by place and the setup
       margin that the hold steps keep, and the figures before and after.
   * - ``rtl_repair.rst``
     - The bank queue, drain order and COMMAND read faults, their repair and
       bench tests, the bank queue stress and its correction, and the whole
       sign-off of the repaired design on both databases.
