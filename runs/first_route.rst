Scan, clock tree and the first global route
===========================================

This run took the placed design through scan stitching, the clock tree and
global route at full size, on the RTL and constraints of the placement record
with the flow changes below. It stopped at global route with overflow, so
there is no detailed route, GDS or sign-off yet.

Scan and clock tree
-------------------

``flow/scan_stitch.tcl`` stitches the chains after global placement: 16 in
``core_clk`` of 1,893 or 1,894 flops, each a west-to-east strip walked out
along one half and back along the other, and one of 90 flops in ``fab_clk``.
No chain mixes clocks and none starts or ends on a synchroniser's first
stage. Chains 0, 4, 8 and 12 have an odd length, and since the ASAP7 scan
flops drive only QN, those chains invert; the record of each chain's order
and parity stands beside the database. ``make check-scan`` walks every chain
in the DEF and fails on a record with two flops swapped.

``flow/cts.tcl`` builds the trees with clock wires estimated on M5, LVT
buffers and at most 30 ps of skew. The clock pins of the 19 macros are taken
off before the tree and hung on the nearest register leaf of their channel
after it, so the macros share the tree of their own registers.

.. list-table:: Clock latency at register clock pins (ps), from ``scripts/clock_report.tcl``
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Max
     - Worst port register from the mean
   * - ``core_clk``
     - SS
     - 366.0
     - 422.1
     - 26.5
   * - ``core_clk``
     - FF
     - 216.8
     - 263.9
     - 20.7
   * - ``fab_clk``
     - SS
     - 118.9
     - 120.6
     - 0.9

Timing
------

.. list-table:: WNS in ps (every TNS was 0 after repair)
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placement, ideal clocks
     - +16.9
     -
     -
     -
   * - clock tree, before repair
     - -377.4
     - -59.5
     - +51.7
     - -92.8
   * - clock tree, after repair
     - +3.1
     - +9.0
     - +131.6
     - +4.9
   * - global route
     - +7.0
     - +13.6
     - +130.5
     - +5.3

Hold repair added 17,857 buffers, almost all for the fast corner: 45% pad
the buffer macros' write data (the fakeram's hold requirement of about 50 ps),
45% pad scan hops, most of them between flops less than 2 um apart, and 7%
pad functional paths.

Global route
------------

The first attempt stopped before routing: the three table macros had been
turned R270, which left none of their 414 M4 pins with an access point. They
now stand unturned and mirrored (MY), with their pins facing east into the
west region and a gap for the pin escape east of each.

The first clean global route overflowed on 421 tracks, in patches where
channels 1 to 3 cross the street: the channels' own nets meet the street's
east-west traffic there. Soft placement blockages (35%) over those crossings
cut the overflow to 190 tracks on 187 edges, scattered, mostly on M2
(M2 136, M3 39, M4 8, M5 3, M6 2, M7 2), with no edge over 101%. The hold
buffers added after the tree sit in the same rows and are the likely cause of
what is left.

Open: the overflow, and with it detailed routing, antennas, fill, the GDS and
the whole sign-off. The next run should cut the hold padding first (a chain
order with more distance between neighbours, and the write-data margin at
the buffer macros) and then route. The region densities rose with the
blockages (west 0.580, street 0.575, east 0.584; channels 0.52).
