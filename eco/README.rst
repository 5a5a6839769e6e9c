Kit update ECO
==============

Once the frozen design closes, the ASAP7 kit owner issues a release that
bans some cells and raises the capacitance of M2 to M5 by 12%. We apply it
with ``scripts/kit_update.py`` to a copy of the installed platform
(``build/kit/asap7_update``), in both the placement-stage layer RC
(``setRC.tcl``) and the extraction rules (``rcx_patterns.rules``), and bring
the routed design back to every target by an ECO on the frozen database.

Banned cells
------------

The banned list is read as the plan sets out in Kit update, Banned cells:
families go by function, the lowest drive that the kit holds is banned in
every Vt, and the hold buffers and clock inverters count as buffers and
inverters. ``scripts/kit_update.py`` writes the 90 cells to ``dont_use.txt``
in the copy, and ``scripts/test_kit_update.py`` holds it to that reading.

Replacements
------------

``eco/replacements.py`` writes ``build/eco/replacements.tsv``, a row for
each banned cell with its replacement and both widths. A banned drive is
replaced by the next allowed drive of its family and Vt, and a wider drive
is skipped for one of the same width, so that the cell keeps its place. A
banned SLVT flip-flop is replaced by its LVT twin, which has the same
footprint. A family with no allowed drive left takes the lowest allowed
drive of another family with the same function (every hold buffer becomes a
``BUF``). ``NAND5`` and ``NOR5`` have no such family, so the ECO stops if the
design holds one.

.. list-table::
   :header-rows: 1

   * - Banned
     - Replacement
     - Width (um)
   * - ``INVxp33``
     - ``INVxp67``
     - 0.162, unchanged
   * - ``NAND2xp33``
     - ``NAND2xp5``
     - 0.216, unchanged
   * - ``CKINVDCx5p33``
     - ``CKINVDCx8``
     - 1.188, unchanged
   * - ``BUFx2``
     - ``BUFx3``
     - 0.270 to 0.324
   * - ``NOR2xp33``
     - ``NOR2xp67``
     - 0.216 to 0.324
   * - ``HB1xp67`` to ``HB3xp67``
     - ``BUFx3``
     - 0.216 and 0.270 to 0.324, 0.324 unchanged
   * - ``HB4xp67``
     - ``BUFx4``
     - 0.378, unchanged
   * - SLVT flip-flop
     - its LVT twin
     - unchanged

Steps
-----

The ECO starts from the frozen routed database and runs in four steps, each
a script of ``eco/`` that reads the last step's database and saves its own.
Every step times the design at SS and FF, after extraction with the updated
rules, and writes ``STEP_timing.rpt``, ``STEP.spef`` and a list of every
instance with its cell and place (``STEP.cells``) into ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Does
   * - ``swap.tcl``
     - ``1_swap.odb``
     - Times the frozen layout with the updated kit (``0_frozen``), removes
       fill, swaps every banned cell, legalises the swapped cells alone and
       routes their nets again.
   * - ``repair.tcl``, setup
     - ``2_setup.odb``
     - Repairs setup, legalises the changed cells alone and routes their
       nets again.
   * - ``repair.tcl``, hold
     - ``3_hold.odb``
     - Repairs hold at SS and FF in the same way.
   * - ``final.tcl``
     - ``4_final.odb``
     - Fills the rows, counts the router's violations on the whole design,
       and writes ``6_final.def``. The GDS (``6_final.gds``) is merged from
       it by the flow's own target.

A wider replacement keeps its left edge where the row is free to its right,
or its right edge where the row is free to its left. Only the rest are moved
by the legaliser. Around every ``detailed_placement`` all unchanged cells are
locked, so a neighbour never moves. Repair neither moves cells, swaps pins,
removes buffers nor rebuilds logic, which keeps the netlist provably equal
and every touched net known. Each net on a pin of a changed cell, or whose
pins a repair changed, loses its wires (``dbWire_destroy``) inside a
``global_route -start_incremental`` and ``-end_incremental`` session, and
``detailed_route`` routes it again. Repair uses the release's list and the
flow's own list together. Hold repair also pads endpoints that meet hold by
less than the router keeps for coupling and variation.

Each step has a content stamp in ``build/eco/stamps``, as the flow's stages
do, so a rerun starts from the first step whose inputs changed.

Running it
----------

.. code-block:: text

   make eco                       # all steps, GDS and change list
   make eco ECO_FROZEN_DB=build/frozen/6_final.odb THREADS=4

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_FROZEN_DB``
     - the flow's ``6_final.odb``
     - frozen routed database; its ``.def`` and ``.sdc`` lie beside it
   * - ``ECO_KIT``
     - ``build/kit/asap7_update``
     - updated platform copy
   * - ``ECO_THREADS``
     - ``THREADS``
     - 8 for recorded runs
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 0
     - slack that repair aims for, in ps
   * - ``ECO_CHANGE_LIMIT``, ``ECO_VT_LIMIT``
     - 4, 25
     - limits of the own checks, in percent

Change list
-----------

``build/eco/changes.csv`` (``eco/changes.py``) has a row for each instance
that a step changed, with the old and new cell, the old and new place
(x, y in database units and orientation) and the cause: banned replacement,
setup repair, hold repair or moved by legalisation. Taps, fillers and decaps
are left out. An instance counts against the 4% unless all its changes are
banned replacements.

Own checks
----------

These compare the ECO's DEF with the frozen DEF and the updated kit, and
cover what the sign-off command does not measure. Each has a ``-bad`` target
that runs it on a broken copy and passes only if the check fails there.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
     - Broken copy
   * - ``check-eco-banned``
     - no instance is of a cell in ``dont_use.txt``
     - the first allowed buffer turned into ``BUFx2``
   * - ``check-eco-changes``
     - added, removed, resized and moved instances, banned replacements
       aside, are at most 4% of the frozen instances
     - every 20th cell moved one site
   * - ``check-eco-fixed``
     - every macro has its frozen place, orientation and status, and the
       pins and die area are unchanged
     - one buffer macro turned
   * - ``check-eco-vt-share``
     - SLVT is at most 25% of logic cells
     - a limit of 1%

``check-eco-route`` holds the ECO database to the routed design's CI targets
with ``scripts/check_route.tcl``.

Sign-off
--------

``signoff/rebec_prs-eco.toml`` signs off the ECO database with the same
locked limits. Its ``[frozen]`` table starts from the frozen DEF and keeps
ports, logic, pins, pin order and the outline. Every corner is extracted with
the updated rules. A goal holds added and removed instances under 4% of the
frozen ones. The command's figures of resized and moved cells
(``cells_resized``, ``cells_moved``) also hold the banned replacements, a
moved one in both, so ``check-eco-changes`` counts those instead.
