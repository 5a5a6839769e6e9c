Clock share of power
====================

Release 1.1 reads 179.3 mW on the sign-off workload against 178.3 mW in
release 1.0, although it has 5,650 fewer cells. We split both releases'
sign-off power into the parts of the clock network and the rest, to see
whether the clock tree carries the rise.

Method
------

``make clock-power`` reads the per-instance power table of a sign-off run
that held the power check. The router's timer then reads the routed
database with the same typical-corner libraries, the sign-off parasitics,
port loads and workload activity, and writes two lists:

* the nets that the database marks as clock nets, each with its driving
  instance, and
* every register and SRAM, timed once with the workload's activity and once
  with every pin but the clock held still (density 0, duty kept).

The second timing leaves only what a clock edge costs at the clock pin. The
parts are formed as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Taken from
   * - Tree buffers and inverters
     - Internal and leakage power of the clock net drivers that are not
       clock gates, the SRAM clock buffers (``clkbuf_sram*``) included
   * - Clock gates
     - Internal and leakage power of the ``ICG`` drivers
   * - Clock nets
     - Switching power of every clock net driver, which is the power of the
       net it drives
   * - Register and SRAM clock pins
     - Internal power of each register and SRAM with its data held still
   * - SRAMs, limits file
     - The per-macro figure of ``[power] macro_mw`` in the limits file,
       which the sign-off adds to the table (60.5 mW for 19 macros)

Everything else of a register or SRAM is data power, and every other cell
is combinational. The split refuses to run unless every register timed
with the workload repeats the table (each within 1%, the sum within
0.01 mW), its parts give the sign-off's own clock, sequential, macro and
combinational groups within 0.01 mW, and the table with the limits figure
gives the sign-off total within 0.001 mW. ``make clock-power-bad`` feeds it
an empty table, a header alone and two truncated tables, and each is
refused.

Runs
----

.. list-table::
   :header-rows: 1

   * - Release
     - Power table
     - Split
   * - 1.0
     - ``signoff run signoff/rebec_prs.toml --only power -D layout=...
       --out build/so_power10 -j 4`` on the saved routed design of commit
       b0303f3, from commit 61ec1a8 with the synthesized netlist in place:
       power PASS, 4 of 4 items, 2,115 s, 178.26 mW
     - ``make clock-power`` at commit a165886
   * - 1.1
     - the whole sign-off run of the release build of commit 800668c
       (SIGNOFF PASS), whose recorded DEF hash equals that of the routed
       design the timer read
     - ``make clock-power`` at commit a165886, with the 1.0 split as
       baseline

Both runs used the same activity bench, corner (TT) and SRAM figures. The
timer took 9 s for each release at 4 threads.

Results
-------

.. list-table:: Power on the workload (mW, TT)
   :header-rows: 1

   * - Part
     - 1.0
     - 1.1
     - Change
   * - Tree buffers and inverters
     - 5.518 (2,487)
     - 7.002 (3,114)
     - +1.483
   * - Clock gates
     - 0.707 (853)
     - 0.687 (853)
     - -0.019
   * - Clock nets
     - 7.863
     - 8.133
     - +0.270
   * - Register clock pins
     - 14.307 (30,391)
     - 14.304 (30,391)
     - -0.003
   * - SRAM clock pins
     - 74.072 (19)
     - 74.072 (19)
     - 0.000
   * - Clock, SRAM pins aside
     - 28.395 (15.9%)
     - 30.126 (16.8%)
     - +1.731
   * - Clock, all
     - 102.468 (57.5%)
     - 104.199 (58.1%)
     - +1.731
   * - SRAMs, Liberty data and leakage
     - 2.660
     - 2.659
     - -0.001
   * - SRAMs, limits file
     - 60.500
     - 60.500
     - 0.000
   * - Register data and leakage
     - 4.467
     - 4.472
     - +0.005
   * - Combinational and other cells
     - 8.160 (228,477)
     - 7.481 (221,680)
     - -0.679
   * - Total
     - 178.255
     - 179.311
     - +1.056

Instance counts are in parentheses. The parts add up to the sign-off figure
of each release with no residual:

.. code-block:: text

   power table 118.811 mW, SRAM figures of the limits file 60.500 mW, sign-off 179.311 mW, residual +0.0000 mW
   registers and SRAMs under the workload 91.5247 mW internal here, 91.5248 mW in the table, worst register 0.11% apart
   sign-off groups: clock_power_mw 15.822, sequential_power_mw 18.776, macro_power_mw 137.232, combinational_power_mw 7.481, each within 0.01 mW of our parts

The clock tree carries the rise. Without the SRAM pins, the clock takes
1.73 mW more in 1.1 (1.48 mW in the tree buffers, 0.27 mW in the clock
nets), and the hold buffers that 1.1 no longer has give back 0.68 mW of
combinational power, which leaves the 1.06 mW between the releases. The
clock pins did not move, since both releases clock the same registers and
SRAMs at the same rates (6,773 at the full 1.45 GHz, 3,090 never clocked on
the workload).

The tree of 1.1 has 627 more buffers, nearly all ``BUFx4`` with a single
load. The counts come from the clock net lists of the two splits, and the
loads below from a one-off reading of the routed DEFs that no target
repeats:

.. list-table:: Clock tree buffers
   :header-rows: 1

   * - Cell
     - 1.0
     - 1.1
   * - ``BUFx4``
     - 852
     - 1,532
   * - ``BUFx4`` with one load
     - 55
     - 612
   * - ``BUFx8``
     - 1,235
     - 1,227
   * - ``BUFx12`` (19 SRAM clock buffers included)
     - 297
     - 253
   * - ``BUFx16f``
     - 103
     - 102

In 1.1, 308 of the single-load ``BUFx4`` are leaf buffers and 256 sit in
the upper levels of the ``core_clk`` tree. The single load is a clock gate
for 308 of them, another tree buffer for 274 and a register for 30. Such a buffer adds a
stage of delay to its branch, which fits the 9 ps rise of the register
clock mean, but we did not time the tree stage by stage to show it.

Open
----

We did not find why the tree builder placed these buffers. The release 1.1
flow changed two things that reach the tree stage: the placement differs
(the constraints that placement reads lost the SRAM hold uncertainty), and
the tree stage now runs with the extraction rules as its wire values. Neither
was tried alone.

The figures share the sign-off's limits. The activity comes from a run
without cell delays, so glitch power, which the 1.0 hold buffers would have
added to, is left out. The SRAM clock pins (74.1 mW) are a flat Liberty
energy per edge and the 60.5 mW of the limits file is a fixed estimate, so
together they fill 76% of the total and move with neither release. In
1.0, 10 registers differ from the table by 0.1% to 0.2% and 52 by more than
0.05% (0.00015 mW in all), which we put down to input slews that the
router's database and the sign-off's DEF give slightly apart. We did not
confirm that.
