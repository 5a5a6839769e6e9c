Pin order and first hand-off views
==================================

We moved the pin placement from derived positions to a pin order file, and
built and checked the hand-off views once, both on the 311.85 x 207.90 um
die. Everything ran at 4 threads.

Pin order
---------

``make floorplan`` built the new outline with the pins as ``pins.tcl`` still
derived them, and ``scripts/pin_order.py generate`` wrote
``flow/pin_order.csv`` from its DEF: 614 signal pins, 169 on the west edge
and 316 on the east edge on M4, and 129 on the south edge on M5. With
``pins.tcl`` reading the file, a second ``make floorplan`` gave the same
PINS section of ``2_floorplan.def`` (2,502 lines, ``diff`` empty, the two
supply pins included).

.. code-block:: text

   [INFO FLW-0994] 614 pins placed as /work/wt-handoff/flow/pin_order.csv gives
   pin order passed: every pin at its edge, layer and position

``make check-pins`` passed on that floorplan and on the routed DEF of the
views below. ``make check-pins-bad``, with ``core_clk`` and ``core_rst_n``
exchanged in a copy of the file, failed as it must:

.. code-block:: text

   FAIL core_clk is at west M4 106.668, the pin order gives west M4 106.812
   FAIL core_rst_n is at west M4 106.812, the pin order gives west M4 106.668

``pins.tcl`` itself stopped on a copy with ``core_clk`` off its track
(FLW-0993) and on one without ``irq`` (FLW-0990). On the routed DEF of the
earlier 310.77 x 208.98 um die the check failed on 466 pins, as the file no
longer fits that outline.

Hand-off views
--------------

The views were built from a routed database of the new die, taken from a
flow build at 8 threads (SHA-256 ``7dcb287bbd8e``) and copied into the
build folder first, since its source was being rebuilt. ``make handoff`` took
2 min 11 s. A second build gave the same hash for every view.

.. list-table::
   :header-rows: 1

   * - Check
     - On the views
     - On the broken copy
   * - ``check-handoff-lef``
     - passed, 614 signal pins and VDD and VSS
     - failed on the LEF without ``irq``
   * - ``check-handoff-liberty``
     - passed at all three corners, 237 inputs with setup and hold arcs and
       370 outputs with clock-to-output arcs
     - failed on ``fft_valid`` with its arcs moved to ``fab_clk``
   * - ``check-handoff-sdc``
     - passed, func, bist and shift read with no warning
     - failed on the unknown port ``fft_valid_late``

Three findings came with the first build. ``ahb_htrans[0]``, which the
slave does not read, has no arc in the models, so the Liberty check lists
inputs that nothing in the netlist reads and leaves them out. The three SPEF
files are identical, because the kit has one set of extraction rules. The
func and bist SDC files are identical too, as the constraints of the two
modes are.

Views with the updated platform
-------------------------------

To try the path that the ECO views will take, we built the same database
once more with ``HANDOFF_PLATFORM`` set to a platform copy made by
``scripts/kit_update.py`` and ``HANDOFF_DIR`` set to a folder of its own.
That took 2 min 2 s, and all three checks passed.

.. list-table::
   :header-rows: 1

   * - View
     - Installed kit
     - Updated kit
   * - LEF, netlist
     - same hashes
     - same hashes
   * - Net capacitance in the slow SPEF (pF)
     - 160.58
     - 176.47
   * - Timing models, SDC
     - differ
     - differ

This is not the ECO database, so the figures show only the rules at work.

Not run
-------

The views of the frozen sign-off database and of the kit-update ECO
database have not been built. The timing models were not compared with
flat timing of the block, and no top has read the abstract.
