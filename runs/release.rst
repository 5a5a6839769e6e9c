Release 1.0
===========

Release 1.0 is the design of commit b0303f3: the frozen database for the
installed kit and the kit-update ECO database for the updated kit, both built
by ``make`` from the committed files. This record gives the release runs of
the sign-off command on both configurations. The commit that adds this
record changes only documents.

How the runs were made
----------------------

The runs were made in a clone of the repository at commit b0303f3. Its build
folder was the one of the whole runs of commit 5348797 (``closure.rst``,
section Signed-off run; ``eco.rst``, section Whole sign-off run). Between the
two commits no file under ``rtl/``, ``constraints/``, ``flow/`` (except the
hand-off make include), ``eco/`` or ``tools/`` changed, so ``make THREADS=8
final`` and ``make THREADS=8 eco`` found every stage's inputs unchanged and
rebuilt nothing (5 s and 8 s). The bench, which changed (the ``map_stream``
run), is run by the sign-off command itself. Then, one after the other:

.. code-block:: text

   signoff run signoff/rebec_prs.toml --release -j 6
   signoff run signoff/rebec_prs-eco.toml --release -j 6

A release run takes every check, with no ``--only``, and compares the main
figures with ``runs/signoff.csv`` (the record check); it was not given
``--record``, so the committed record was read, not rewritten.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rebec_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rebec_prs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen design's run took 1 h 49 min and the ECO database's 1 h 57 min,
at six jobs.

Frozen design
-------------

Excerpt of the run's output (one line a check, with the notes that bear on
the figures):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  bench        15 of 15 items passed, 1871 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    12 of 12 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  equiv        6 of 6 items passed, 1331 s
   PASS  slack        54 of 54 items passed, 2378 s
   PASS  coverage     3 of 3 items passed, 3282 s
   PASS  routing      6 of 6 items passed, 4826 s
   PASS  gatesim      22 of 22 items passed, 5314 s
   PASS  rtl          7 of 7 items passed, 5677 s
           note: not a full proof: 69 of 93972 compare points rest on 20000 random cycles (u_datapath.u_lane_array.g_lane[0].u_lane.i_rounded[0], ...)
   PASS  power        4 of 4 items passed, 5974 s
   PASS  ir           2 of 2 items passed, 6226 s
   PASS  drc          3 of 3 items passed, 6238 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
           note: 137499 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6507 s
           note: survivor 21 (all): rtl/prs_buffer.sv:157: u_buffer.clear_settle_q[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=6527 bench_lanes=2 synth_cells=98549 die_area_um2=64834 core_area_um2=62607
            cell_area_um2=19917 wire_length_um=1.0871e+06 power_mw=178.26 period_ns=0.6896
            setup_slack_ns=0.012421 hold_slack_ns=0.006703 ...

ECO database
------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  frozen       5 of 5 items passed, 521 s
   PASS  equiv        6 of 6 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  macros       11 of 11 items passed, 1464 s
   PASS  crossings    12 of 12 items passed, 1666 s
   PASS  coverage     3 of 3 items passed, 3426 s
   PASS  slack        54 of 54 items passed, 3483 s
   PASS  corners      17 of 17 items passed, 3483 s
           note: SS takes the project's own build/kit/asap7_update/rcx_patterns.rules as given
   PASS  rtl          7 of 7 items passed, 3685 s
   PASS  bench        15 of 15 items passed, 3753 s
   PASS  power        4 of 4 items passed, 4255 s
   PASS  ir           2 of 2 items passed, 4956 s
   PASS  gatesim      22 of 22 items passed, 5404 s
   PASS  routing      6 of 6 items passed, 6023 s
   PASS  sdc          30 of 30 items passed, 6731 s
   PASS  drc          3 of 3 items passed, 6733 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7004 s
           note: survivor 21 (all): rtl/prs_buffer.sv:157: u_buffer.clear_settle_q[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
   PASS  goals        6 of 6 items passed, 0 s
           eco_added_removed_pct: 0.13605 (at most 4)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20042 wire_length_um=1.0883e+06 power_mw=179 period_ns=0.6896
            setup_slack_ns=0.010616 hold_slack_ns=0.007725 ... eco_added_removed_pct=0.13605

The frozen check found no change to ports, logic, pins, pin order or
outline against the frozen database.

Slack, drop and power from the two release runs (SRAM paths, power and drop
are estimates, since the SRAMs have typical views only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - ECO, updated kit
   * - Setup SS, func and bist (ps)
     - +12.4
     - +10.6
   * - Setup SS, shift (ps)
     - +356.7
     - +352.7
   * - Hold SS / TT / FF (ps)
     - +21.3 / +14.3 / +6.7
     - +27.1 / +14.3 / +7.7
   * - Static drop VDD / VSS
     - 0.60% / 0.78%
     - 0.60% / 0.79%
   * - Power on the workload at TT (mW)
     - 178.3
     - 179.0
   * - Cell area (um2)
     - 19,917
     - 20,042
   * - Markers in rules that stock blocks break too (not judged)
     - 137,499
     - 137,469

Every figure equals the whole run of commit 5348797 on the same database, and
the record check passed against ``runs/signoff.csv`` (18 and 19 items).

Own checks
----------

The project's own checks ran in the same clone on the same databases, with
``make THREADS=8``, while the ECO database's release run went on:

.. code-block:: text

   check-floorplan  passed, with region_density open as listed (west 0.576, street 0.569, east 0.577)
   check-scan       check_scan: passed, all 30391 scan flops on 17 chains
   scan-shift       scan shift passed: 17 chains, 31479 bits checked
   xcheck           xcheck passed: 412 core and 115 fabric samples, no unknown output
   vt-share         SLVT share 6.94% of logic cells, limit 25%
   check-eco        no banned cell; 7547 banned replacements; changed beyond them 217 (0.18%, limit 4%);
                    19 macros, 616 pins and the die area as frozen; SLVT 6.93%; check_route: all passed

What the release runs do not cover
----------------------------------

- The command's DRC deck ran on a sample of the die's windows (135 of 672
  on each database), as it does on every run; the other windows were
  not checked by these runs.
- The SRAMs have typical timing views only, so every figure on a path
  through them, and the power and IR drop, are estimates.
- The rtl check proves 30,322 of 30,391 registers' next states equal to the
  RTL; the other 69 (the lanes' rounding registers) rest on 64 random runs of
  20,000 cycles with no difference.

Open at release 1.0
-------------------

- ``grt_overflow`` (``signoff/pending``): global route ends 11 tracks over
  its derated capacity, each such edge with free tracks, and the router
  finishes with no violation.
- ``region_density`` (``signoff/pending``): the placed regions lie at 56.9%
  to 57.7% of their rows against the plan's 55%.
- Mutant survivor 21 (the settle register of the buffer's clear) has no
  port-level test (``verification.rst``).
