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

The release bans every SLVT flip-flop and the lowest drive strength of each
inverter, buffer, NAND and NOR in all Vts. We read it as follows.

A family is a set of cells that differ only in drive, which in the kit's
names is the stem before the drive (``NAND2`` in ``NAND2xp33``,
``CKINVDC`` in ``CKINVDCx5p33``). A family is banned by its function, as
Liberty gives it, and not by its name: every family whose output is the
inverse or the copy of its one input, or the NAND or NOR of all its inputs,
loses its lowest drive. The lowest drive is the lowest that the kit holds
with both a Liberty and a LEF view, whether or not the flow may use it, and
it is banned in each Vt (L, R, SL and SRAM). Where a reading is still open,
we take the one that bans more.

.. list-table::
   :header-rows: 1

   * - Function
     - Family
     - Banned drive
   * - inverter
     - ``INV``, ``CKINVDC``
     - ``INVxp33``, ``CKINVDCx5p33``
   * - buffer
     - ``BUF``, ``HB1`` to ``HB4``
     - ``BUFx2``, ``HB1xp67`` to ``HB4xp67``
   * - NAND
     - ``NAND2`` to ``NAND5``
     - ``NAND2xp33``, ``NAND3xp33``, ``NAND4xp25``, ``NAND5xp2``
   * - NOR
     - ``NOR2`` to ``NOR5``
     - ``NOR2xp33``, ``NOR3xp33``, ``NOR4xp25``, ``NOR5xp2``
   * - SLVT flip-flop
     - every SLVT cell with an ``ff`` or ``ff_bank`` group, and the SLVT
       ``DFHV2X`` cells, which have a LEF view only
     - all 30

The hold buffers come in one drive each (``xp67``), so every hold buffer is
banned, whether the four are read as one family or as four. ``NAND5`` and
``NOR5`` also have one drive and are banned whole. A latch (``DHL``,
``DLL``) and a clock gate (``ICG``) are not flip-flops and stay allowed.
That makes 90 cells, written by the script to ``dont_use.txt`` in the copy.

The flow's own dont_use list (every ``xp`` and ``x1p`` cell, and RVT and
SLVT flip-flops, latches and clock gates, in ``flow/config.mk``) is a design
choice and no part of the release. It is not added to the banned list, and
the ECO keeps it on top of the release's list when it repairs timing.
