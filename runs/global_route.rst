Global route overflow and region density
========================================

Release 1.1 left global route 30 tracks over its derated capacity after the
first route of the stage and 15 after its last, one track on each edge, and
the placed regions over the plan's 55%. This record gives the cause, the
changes to the power grid and the floorplan that take global route to no
overflow at both routes, the measured growth of the cell area from
synthesis to placement, and why the regions still lie over 55%.

Every run here was built with ``make THREADS=4 grt`` or ``make THREADS=4
final`` in a build folder of its own, on the commit named. The layout's
results depend on the thread count, so these figures are not those of a
build at the pinned 8 threads, which was not run.

Cause
-----

The global router works off its overflow in extra rounds, and it stops after
the fifth once every edge over the derated capacity still has free tracks
(``tools/README.rst``). What is left then stays through the incremental
routes of the stage. On release 1.1 the first pass left 3,907 tracks over,
and five rounds brought that to 30::

   [INFO GRT-9038] Overflow: 3907 tracks on 3628 gcell edges, 1 edges short of tracks.
   ...
   [INFO GRT-9038] Overflow: 30 tracks on 30 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.

So the number that decides the result is the overflow after the first pass,
and more rounds do not help. We looked for what takes the capacity by
deleting shapes of the power grid on the tree stage's database and routing
again, in a session, which is a diagnosis and no layout:

.. list-table:: Supply shapes deleted before global route (tracks over after the first pass, and at the end)
   :header-rows: 1

   * - Placement
     - Shapes deleted
     - First pass
     - End
   * - release 1.1 flow
     - none
     - 3,907
     - 30
   * - release 1.1 flow
     - every supply shape on M6
     - not read
     - 2
   * - release 1.1 flow
     - the V5 cuts and the M6 patches of the stacks, V6 kept
     - not read
     - 6
   * - with the V5 change, pads on tracks and channel ends
     - none
     - 746
     - 6
   * - the same
     - every supply shape on M3 and M5
     - 169
     - 0
   * - the same
     - every supply shape on M3, M5 and M7
     - 22
     - 0

Two things of the via stacks cost the capacity:

- The grid builder enclosed each V5 cut on all four sides, so its M6 pad was
  54 nm tall, and a patch joined it to the 282 nm V6 pad into one 54 nm tall
  shape. That is wide metal, which wants 72 nm of spacing, so each of the
  36,000 stacks closed two to four M6 tracks. M6 is the only horizontal
  layer over the buffers, and the M6 edges at the buffers' pin edges
  (x 113.4 and 66.1) and in the street were these.
- Every rail stack had three cut columns on every via layer, so its pads on
  M3, M5 and M7 were about 0.26 um wide and closed six to nine tracks of
  the north-south nets in the channels and the west region, which carry
  most of the overflow of the first pass.

The kit's own VIA56 has no enclosure above and below the cut, and the
stacks need no more current than one cut carries: the standard cells draw
about 170 mA through some 14,600 rail stacks of each net, about 12 uA a
stack.

Changes
-------

#. The V5 cut of every stack takes VIA56's enclosure on M6 and its M6 pad is
   72 nm long, so the M6 shape is the V6 pad, 32 nm tall, and the patch
   goes. A stack whose V6 has one cut, where a strap just reaches the end of
   a rail, keeps the M6 minimum area this way
   (``flow/pdn_macro_stacks.tcl``).
#. Soft blockages of 40% cover the last 8 um of each channel at the die's
   north and south edges, where the buffers' address, clock and control pins
   sit (``flow/floorplan.tcl``). The logic packed there sent its east-west
   nets along the die's edge on M6 over the buffers.
#. The rail stacks' M4 and M6 pads sit on routing tracks (pdngen's
   ``-ongrid``), so a pad closes one track and not two. The buffer stacks
   keep their places: moved onto tracks, they cost M5 and M7 more than they
   gave M6.
#. The rail stacks have one cut on each via layer (``-max_columns 1``). The
   macro stacks keep three. Where the pieces of a stack's M5 differ in width,
   one patch covers them, because M5 takes rectangles only.

The route check now reads both routes of the stage. A full route gives its
count in the total row of its congestion table, and an incremental route
prints a count only when edges are over, so the stage echoes each route into
the log and the check takes a route without such a line as clean. The
``grt_overflow`` row is gone from ``signoff/pending``.

.. list-table:: Derated capacity of the router (tracks times gcell edges)
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Commit e0ecea7
   * - M2
     - 885,553
     - 883,186
   * - M3
     - 1,293,238
     - 1,422,208
   * - M4
     - 1,026,655
     - 1,076,270
   * - M5
     - 1,511,845
     - 1,609,002
   * - M6
     - 1,043,658
     - 1,179,882
   * - M7
     - 1,030,579
     - 1,131,322

Runs
----

.. list-table:: Global route after its first and last route (tracks over the derated capacity), and the region densities at placement
   :header-rows: 1

   * - Run
     - First pass
     - First route
     - Last route
     - Densities: west, street, east, channels
     - Kept
   * - release 1.1 flow, commit 61ec1a8
     - 3,907
     - 30
     - 15
     - 0.576, 0.569, 0.577, 0.513 to 0.523 (release figures)
     - base
   * - V5 narrowed, fffd201
     - not read
     - 6
     - 1
     - 0.576, 0.571, 0.577, 0.513 to 0.522
     - yes
   * - and channel ends, 569d609
     - 990
     - 3
     - 3
     - not measured
     - yes
   * - channel mouths at 50% instead of 35%
     - 1,568
     - 2
     - 1
     - not measured
     - no
   * - no mouth blockages
     - not read
     - 12
     - 2
     - not measured
     - no, the mouths overflow
   * - pads on tracks without channel ends
     - 1,244
     - 2
     - 1
     - not measured
     - no
   * - pads on tracks and channel ends, f40ce39
     - 771
     - 0
     - 0
     - not measured
     - no, 474 router markers (M6 minimum area)
   * - the V5 pad stretched to 72 nm, a6a8680
     - 746
     - 6
     - 1
     - not measured
     - yes, no router marker
   * - one cut a rail stack, e0ecea7
     - 63
     - 0
     - 0
     - 0.590, 0.590, 0.594, 0.502 to 0.506
     - yes
   * - the same without channel ends
     - 205
     - 0
     - 0
     - 0.576, 0.569, 0.577, 0.512 to 0.523
     - no, clears only in the fifth round

Without the channel ends the first pass of the last layout leaves 205
tracks, and the fifth and last round clears them, so a change of the tree or
of the thread count could leave an edge over. With them it leaves 63 and
clears in the fourth round, at the price of 1.4 to 2.1 points of density in
the west region, the street and the east strip and 18 ps of setup slack at
global route (+4.3 against +22.6 ps). The routed design keeps +8.2 ps.

The routed design of commit e0ecea7 (``make THREADS=4 final``) passes
``make check-route``::

   PASS router DRC: 0 markers in 5_route_drc.rpt
   PASS global route: 0 tracks over the derated capacity after the first of 6 routes and 0 after the last
   PASS setup slack at SS: WNS 8.2 ps, 0 failing endpoints
   PASS hold slack at FF: WNS 5.1 ps, 0 failing endpoints

The tightest area left is at the east side of channel 0's mouth
(``GRT-9011``, 90% of what detailed routing can fill). Global route added
2,205 hold buffers on this layout, against 2,005 on the first layout of this
record.

Region density
--------------

``make placement-growth`` compares the placed design with the synthesized
netlist, cell by cell, and writes the growth into ``flow/floorplan.mk``. On
the layout of commit e0ecea7:

.. list-table:: Cell area from synthesis to placement (um2)
   :header-rows: 1

   * - Cause
     - Cells
     - Area
     - Share of the synthesized area
   * - synthesized netlist
     - 98,549
     - 15,821.1
     - 1.0000
   * - scan flops and scan buffers
     - 30,408
     - +2,223.8
     - 0.1406
   * - cells resized by placement repair
     - 10,980
     - +19.0
     - 0.0012
   * - cells added by placement repair
     - 11,150
     - +810.3
     - 0.0512
   * - cells removed by placement repair
     - 1,161
     - -107.3
     - -0.0068
   * - taps and row ends
     - 9,510
     - +277.3
     - 0.0175

The placed cells come to 1.186 times the synthesized area, and to 1.204 with
the taps, which the region densities count. The settings take 1.204, which
leaves every region's width as it was. Note that the settings' region areas
(15,957 um2 in all) are those of the netlist that fixed the outline, 0.9%
more than today's.

The assumed 1.2 was therefore right, and the growth is not why the regions
lie over 55%. The rows of all regions hold 34,265 um2, and the placed cells
fill them to 0.554 on average, so no split of the outline meets 55%
everywhere. The placer spreads the cells evenly at the least density that
it can reach (``GPL-1004 Minimum Feasible Density 0.5800``), and the
blockages in the channel mouths and ends hold their rows lower, so the
others sit near 0.59. Meeting 55% would take about 5% less cell area.

Drop and what was not checked
-----------------------------

One cut a rail stack costs drop. The router's estimate in the final report
rose from 10.6 to 20.6 mV on VDD and from 10.2 to 18.2 mV on VSS (11.6 and
14.2 mV on release 1.1). Sign-off's static drop, ``signoff run
signoff/rebec_prs.toml --only ir`` on a copy of the routed DEF and GDS of
commit e0ecea7, passed in 2,320 s:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2320 s
   drop/VDD: 1.1623 % (at most 2), 8.14 mV at hold23414 (2.565, 162.27)
   drop/VSS: 1.0943 % (at most 2), 7.66 mV at clkbuf_sram_6 (164.754, 25.92)

Release 1.1 read 0.75% and 0.73%, so the grid keeps 0.8 points of the 2%
limit against 1.25 before.

The layouts were not built at the pinned 8 threads, CI was not run, and
neither the sign-off DRC nor any other sign-off check ran on the new stacks.
The router's own check found no marker, and the stacks' V5 now has the
enclosure of the kit's VIA56, which every routed signal via already uses.

Deck check of the one-cut stacks
--------------------------------

The whole sign-off run of commit fcd85b3, with the clock tree of
``runs/clock_tree.rst`` on this grid at 8 threads, failed the deck on one
rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4200 s
           fail rule/V7.M7.EN.1: 6570 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

A rail stack's M6 pad is moved onto its track, so its V6 stands up to 20 nm
from the V7 and V8 above it, which stay at the stack's centre. pdngen gives
V7 no M7 enclosure of its own and V6 an M7 pad of 54 nm, so the V7 cut
reached 3 nm past that pad. At the stack of (212.736, 189.54) the M7 shapes
ran from 189.490 to 189.559 um and the cut from 189.524 to 189.556 um. The
router does not check supply vias, so its count stayed at 0. Each such stack
now gets one M7 patch over its pieces that reaches 11 nm past every V7 cut
north and south (``flow/pdn_macro_stacks.tcl``, FLW-0966, 20,988 stacks).
On the layout with the patches (commit 22cb815, 8 threads) global route
still ends at 0 and 0 tracks, the router at 0 markers, and ``signoff run
--only drc,routing`` passed on the same 135 windows. The static drop of this
grid in that run's frozen sign-off was 1.54% on the worse rail.
