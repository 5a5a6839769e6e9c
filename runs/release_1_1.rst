Release 1.1 sign-off
====================

Release 1.1 keeps the RTL, the constraints' budgets, the outline, the pins
and the power grid of release 1.0, and changes how hold is repaired
(``hold_padding.rst``). This record has the whole sign-off runs of the new
flow's frozen database and of the kit-update ECO built from it: the first
in the project's build folder, the second from a clean checkout of the
release commit, and then the release runs.

Whole run
---------

``make THREADS=8 signoff`` ran in the project's build folder at commit
02ae197, whose layout is that of commit 7a95a78 (later commits up to 02ae197
changed documents and, for the ECO, its hold margin). It ran the sign-off
command on the frozen database at six jobs with ``--record``, the project's
own checks on the same database, and then the ECO, its sign-off and
``make check-eco``. The frozen database's sign-off took 68 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 2902 s
           drop/VDD: 0.74771 % (at most 2), 5.23 mV at _128297_ (149.715, 183.87)
           drop/VSS: 0.73143 % (at most 2), 5.12 mV at clkbuf_sram_13 (295.596, 177.66)
   PASS  drc          3 of 3 items passed, 3814 s
   PASS  mutants      2 of 2 items passed, 4037 s
   SIGNOFF PASS rebec_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the same database: ``check-floorplan`` (with
``region_density`` open as listed), ``check-scan`` (17 chains, 30,391
flops), ``scan-shift`` (31,479 bits), ``xcheck`` (412 core and 115 fabric
samples, no unknown output) and ``vt-share`` (SLVT 5.79% of logic cells).

.. list-table:: Frozen database, worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +5.4
     - +126.8
     - +183.1
     - +11.4
     - +8.4
     - +2.2
   * - shift
     - +354.6
     - +461.5
     - +521.1
     - +11.4
     - +8.4
     - +2.2
   * - release 1.0, func and bist
     - +12.4
     - +127.4
     - +175.8
     - +21.3
     - +14.3
     - +6.7

.. list-table:: Frozen database against release 1.0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cell area
     - 19,916.5 um2
     - 19,334.3 um2 (-2.9%)
   * - Power on the workload (estimate)
     - 178.3 mW
     - 179.3 mW
   * - Static drop, VDD and VSS (estimate)
     - 0.60%, 0.78%
     - 0.75%, 0.73%
   * - Wire length
     - 1,087,130 um
     - 1,082,290 um
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%

Power, drop and the paths at the SRAMs rest on the SRAMs' typical-only
views and are estimates.

The hold change took 5,650 buffers and 2.9% of the cell area out, but it
did not give back setup margin or power. The 1.0 worst path, whose two hold
buffers took 70.9 ps, now has about 105 ps to spare in the flow. The worst setup path of 1.1
(q_cos_digits[0] to q_cos_product[50] in lane 0, +5.4 ps) has no hold
buffer and gives 51 ps to skew between the operand and product clock gates'
branches. The placed design differs from 1.0's (10 fewer components after
placement), since the constraints that placement reads lost the flow's
extra SRAM hold uncertainty, and the tree built on it differs too. The clock
mean at SS rose from 334.7 to 343.7 ps and power rose by 1.0 mW. We did not
find the cause of the power rise, and did not measure the clock tree's share.
Hold at FF keeps 2.2 ps against the routed margin of 5 ps, since sign-off
reads the scan hops between leaves some ps worse than the flow's extraction
(``doc/design_review.rst``, H1).

ECO database
------------

The kit-update ECO then ran on the new frozen database with the updated kit,
keeping hold to 5 ps. It replaced 3,225 banned ``BUFx2`` with ``BUFx3``,
setup repair resized one cell, and hold repair added 28 buffers and resized
11 cells. ``make check-eco`` found no banned cell and 40 instances changed
beyond the banned replacements, 0.04% of the 110,927 frozen instances
against 4%, with the SLVT share at 5.79%. The goal on added and removed
cells read 0.025% against 4%. The change list is committed as
``eco/change_list.csv``. The ECO's sign-off took about 70 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 287 s
   PASS  slack        54 of 54 items passed, 1970 s
   PASS  ir           2 of 2 items passed, 3662 s
   PASS  drc          3 of 3 items passed, 3883 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rebec_prs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: ECO database, worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +4.1
     - +124.8
     - +182.0
     - +11.2
     - +8.5
     - +2.3
   * - shift
     - +348.3
     - +457.5
     - +518.3
     - +11.2
     - +8.5
     - +2.3

Power on the workload is 180.0 mW and the drop 0.78% on VDD and 0.74% on
VSS (estimates). The deck found no marker beyond the stock classes. The
figures of both runs are in ``runs/signoff.csv``.

Clean checkout
--------------

``make THREADS=8 signoff`` then ran in a fresh clone of commit 800668c
(which differs from 02ae197 in documents and in a comment of the flow
settings) with an empty build folder, and rebuilt everything from
synthesis. Its routed DEF and its ECO DEF are byte-identical to those of
the run above, and the record it wrote with ``--record``
(``runs/signoff.csv``) came out unchanged. The clone lay outside the
project's usual place, so the sign-off command had no lock list to compare
(``lock`` not applicable); ``signoff lock`` in the project passed
separately (LOCK PASS). The whole target took 2 h 25 min: the flow to GDS
about 4 minutes, the frozen database's sign-off 69 minutes and the ECO's
69 minutes.

.. code-block:: text

   SIGNOFF PASS rebec_prs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebec_prs-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure equals the run above: setup +5.4 ps and hold +2.2 ps at worst
on the frozen database, +4.1 and +2.3 ps on the ECO database, 179.3 and
180.0 mW. The own checks passed on the frozen database:
``check-floorplan`` (``region_density`` open as listed), ``check-scan``
(17 chains, 30,391 flops), ``scan-shift`` (31,479 bits), ``xcheck`` (412
core and 115 fabric samples, no unknown output) and ``vt-share`` (5.79%);
and ``make check-eco`` on the ECO database: no banned cell, 3,225
``BUFx2`` replaced, 40 instances changed beyond them (0.04% of 110,927),
SLVT 5.79%.

Release runs
------------

The release runs were made in a second clone of the repository at commit
4e6b86b, which lies beside the project so that the sign-off command
compares its lock list, with its build folder linked to that of the clean
checkout above. Between 800668c and 4e6b86b no flow input changed (a hold
buffer count, an extraction comparison and documents), and ``make
THREADS=8 final`` found every stage unchanged. Then, one after the other:

.. code-block:: text

   signoff run signoff/rebec_prs.toml --release -j 6
   signoff run signoff/rebec_prs-eco.toml --release -j 6

A release run takes every check and compares the main figures with the
committed ``runs/signoff.csv`` (the record check).

Frozen database, 68 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1041 s
           note: not a full proof: 72 of 93972 compare points rest on 20000 random cycles
   PASS  slack        54 of 54 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 3816 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4088 s
           note: survivor 21 (all): rtl/prs_buffer.sv:157: u_buffer.clear_settle_q[1] stuck at 0
   PASS  record       18 of 18 items passed, 0 s
   figures: cell_area_um2=19334 wire_length_um=1.0823e+06 power_mw=179.31
            setup_slack_ns=0.005387 hold_slack_ns=0.002175
   SIGNOFF PASS rebec_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database, 80 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 4208 s
   PASS  ir           2 of 2 items passed, 4756 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=19384 wire_length_um=1.0824e+06 power_mw=179.97
            setup_slack_ns=0.004083 hold_slack_ns=0.002275 eco_added_removed_pct=0.025246
   SIGNOFF PASS rebec_prs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs give the figures of the whole runs above, so release 1.1
is signed off on both databases.
