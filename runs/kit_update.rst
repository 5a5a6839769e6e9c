Kit update, first measurement
=============================

The coming ASAP7 kit release bans every SLVT flip-flop and the lowest drive of
each inverter, buffer, NAND and NOR in every Vt, and raises the capacitance of
M2 to M5 by 12%. We applied it with ``scripts/kit_update.py`` to a copy of the
platform in ``build/kit/asap7_update`` and timed the newest placed database
(``build/route/orfs/results/asap7/rebec_prs/base/3_place.odb``, SHA-256
``7878157b5711``) with the placement-stage parasitics of both kits. The
first routed database was timed later with extracted parasitics, in the
section Routed database below.

.. code-block:: text

   make kit-update THREADS=4 KIT_DB=build/route/orfs/results/asap7/rebec_prs/base/3_place.odb
   make kit-update THREADS=4 KIT_MARGIN=10 KIT_DIR=build/kit/margin10 KIT_DB=...
   make kit-update THREADS=4 KIT_MARGIN=20 KIT_DIR=build/kit/margin20 KIT_DB=...
   python3 -m unittest scripts/test_kit_update.py

What the release changes
------------------------

In ``setRC.tcl`` the ``-capacitance`` of ``set_layer_rc`` for M2 to M5 is
multiplied by 1.12. The two averaged ``set_wire_rc`` lines (signal and clock)
are multiplied by 1.12 as well, because ``estimate_parasitics -placement``
takes its wire RC from them and not from the layer lines. The averages mix M2
to M7 in shares that the platform does not give, so scaling them whole
overstates the change for wiring on M6 and M7 and gives an upper bound at this
stage. The clock line only matters once the tree is built, and clock wiring
starts on M4.

In the OpenRCX rules, every row of an ``OVER``, ``UNDER``, ``OVERUNDER`` or
``DIAGUNDER`` table holds the distance, the coupling capacitance, the ground
(fringe) capacitance and the resistance, while ``RESOVER`` rows hold distances
and a resistance only (OpenROAD, OpenRCX model file description, section D).
The script multiplies the second and third numbers of every such table of
Metal 2 to 5 and nothing else. That is 102 tables and 2,480 values, of which
1,807 are not zero. Tables of Metal 1 and 6 that couple to M2 to M5 are left
as they are, since they belong to the other layer.

The lowest drive of a family is read from the cell name (``xp33`` is 0.33)
among cells that have both a Liberty and a LEF view. The clock inverters
(``CKINVDC``) and hold buffers (``HB``) are families of their own and stay
allowed. That reading was settled later the other way (``eco/README.rst``):
families are taken by function, so both are banned too and the list holds 90
cells. The design uses neither family, so the counts below stand.

.. list-table::
   :header-rows: 1

   * - Family
     - Banned drive, in L, R, SL and SRAM
   * - INV
     - ``INVxp33``
   * - BUF
     - ``BUFx2``
   * - NAND2, NAND3
     - ``NAND2xp33``, ``NAND3xp33``
   * - NAND4, NAND5
     - ``NAND4xp25``, ``NAND5xp2``
   * - NOR2, NOR3
     - ``NOR2xp33``, ``NOR3xp33``
   * - NOR4, NOR5
     - ``NOR4xp25``, ``NOR5xp2``
   * - SLVT flip-flops
     - every SLVT cell with an ``ff`` or ``ff_bank`` group (``DFF*``,
       ``SDF*`` and the multi-bit ``DFFHQN*V*X``), 26 cells, and the four
       ``DFHV2X`` cells, which have a LEF view only

That is 70 cells, written to ``dont_use.txt`` and as ``KIT_DONT_USE`` to
``dont_use.mk`` in the copy, beside a manifest of every change. The script
stops on any table, layer line or cell family it does not find. The test case
with Metal 3 removed from the rules fails as it must:

.. code-block:: text

   kit_update: rules: Metal 3 has no filled table of OVER, UNDER, OVERUNDER, DIAGUNDER

Results
-------

Setup at SS with the project constraints in flow mode and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Setup at SS, placement parasitics
     - Installed kit
     - Updated kit
   * - WNS (ps)
     - +16.9
     - +9.1
   * - TNS (ns)
     - 0.000
     - 0.000
   * - Failing endpoints
     - 0
     - 0

The 12% costs 7.8 ps on the worst path, close to the 10 ps the plan allowed.
The installed figure matches the flow's own report of this database
(``worst slack max 16.9``).

The design holds 1,470 banned instances, all ``BUFx2`` (465 LVT, 723 RVT and
282 SLVT). The flow already bars every ``xp`` cell and all RVT and SLVT
flip-flops, so no other banned cell appears. With no failing endpoint, the ECO
touches only these buffers. To see how fast that grows if routing takes more
slack, we also counted the cells that drive the worst path to every endpoint
under a margin:

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Endpoints under it
     - Cells on those paths
     - With banned cells
     - Share of 116,242
   * - 0
     - 0
     - 0
     - 1,470
     - 1.26%
   * - 10
     - 1
     - 14
     - 1,484
     - 1.28%
   * - 20
     - 35
     - 348
     - 1,818
     - 1.56%

The limit is 4% (4,649 instances), so the ECO fits with room at placement.

Note that the count depends on what "lowest drive" means. If the release
means the lowest drive that the flow may use, which excludes the ``xp`` cells,
then ``INVx1`` (22,515 instances), ``NOR2x1`` (1,769), ``NAND2x1`` (755),
``NAND3x1`` (3) and ``NOR3x1`` (1) are banned too. With ``BUFx2`` that is
26,513 instances, 22.8% of the design and far over the limit. The release
text must settle this before the figures above are relied on.

Routed database
---------------

The first routed database that passed the route check (the second design of
``runs/first_signoff.rst``) was timed with both kits. Each kit's extraction
rules were applied to the routed wires, the result written to SPEF and read
back, and the design timed at SS with its propagated tree and the
constraints that the flow wrote for it.

.. code-block:: text

   make kit-update THREADS=4
   instances: 124546, 4% limit: 4981
   installed setup WNS     13.2 ps  TNS     0.000 ns  failing endpoints 0; hold WNS     15.1 ps  failing endpoints 0
   updated   setup WNS      6.1 ps  TNS     0.000 ns  failing endpoints 0; hold WNS     15.2 ps  failing endpoints 0
   ECO estimate beyond replacing banned cells: 0 instances (0.00% of 124546, limit 4981)
   ECO estimate with the banned cells: 9852 instances (7.91%)

Instances count logic, clock, scan and hold cells and the macros, without
fill, decap and tap cells. The 12% costs 7.1 ps of setup on the routed
design and leaves no failing endpoint. The banned cells are 9,852 ``BUFx2``
(463 LVT, 9,079 RVT, 310 SLVT), almost all of them hold buffers. Replacing
banned cells does not count against the 4%, and nothing else fails, so the
ECO estimate beyond that is zero at this reading of the release. Under the
other reading, ``INVx1``, ``NAND2x1``, ``NAND3x1``, ``NOR2x1`` and
``NOR3x1`` add 25,818 instances. The installed figures equal the flow's own
final report of this database.

Not measured
------------

Hold at FF with the updated kit, because the script loads only the SS
views, and the timing effect of replacing the ``BUFx2`` cells by ``BUFx3``.
