RTL repair of the bank queue, drain order and COMMAND read
==========================================================

Three faults were found at the ports of the frozen design: an RE that the
accumulation rule takes could be lost in a bank queue, the drain could take a
higher pending index before a lower one, and COMMAND read back a bank
register. This record has their causes, the repairs, the tests that show
them, and the whole sign-off of the repaired design on both databases.

Bank queue
----------

The bank engine keeps two group slots of four positions. An RE that found
the tail slot sealed and the other slot not yet empty was dropped, and no
status bit told. A slot is sealed by position 3, by an RE for another bank
or by a second cycle without an RE, and a sealed slot took nothing until it
was empty, at the add stage of its last operation. So REs of one group of
four subcarriers that came a few cycles apart, or the last group of a symbol
and the first of the next, took both slots while the first was in flight.
Three REs to bank 0 at cycles 0, 3 and 6 lost the third at both lane counts.

We first let an RE take any entry of its position that is neither waiting
nor issued, in either slot, and kept the older slot first. A stress run of
the engine alone then lost one RE in 29,073 at four lanes with every
subcarrier a PRS RE: REs that joined the older slot went ahead of the
tail's, which starved. That stress drove drain claims closer than the drain
makes them (Bank queue check corrected, below), so whether that choice fails
on the real input was not settled. Operations are now chosen oldest first by
an age matrix over the eight entries (28 bits a bank). The bound that
follows from the input, and the figures that check it, are in the plan (Bank
engine).

``make bank-queue`` as corrected (96 runs: 24 worst bursts and 72 random
streams of 50,000 cycles), on the engine before and after the repair:

.. list-table::
   :header-rows: 1

   * - Engine
     - Random runs that lost REs
     - REs lost
     - Worst burst, first and second group free within
   * - before the repair
     - 53 of 72
     - 1,175
     - 16 and 15 cycles
   * - repaired
     - 0 of 72 (257,872 REs)
     - 0
     - 16 and 19 cycles

The bound is 16 cycles for the first group and 24 for the second. ``make
bank-queue-bad`` runs the same stress on a copy whose slot choice is the one
before the repair and fails on the first lost RE.

Bank queue check corrected
--------------------------

The first version of ``make bank-queue`` (commit 337a982) let its drain
claim the bank every fourth cycle. The drain claims a word at most every
fourth cycle, the words rotate over the four banks, and it settles for 16
cycles after taking a resource, so one bank sees a claim every 16 cycles at
most. With claims four cycles apart, two claims fell into one burst, and the
repaired engine lost one RE in 1 of 40 further streams at four lanes (every
subcarrier an RE, no idle cycles, claim delay 12), a case the real input
cannot make. The figures that version gave (no loss in 48 streams, 590 REs
lost before the repair, and the four-lane catch of survivors 99 and 102)
rest on that stress, and are replaced here.

The check now spaces the claims to one bank by 16 cycles and makes one in
every second cycle that allows it, adds streams in which one of the four
comb-4 offsets has no resource, so that a group has a cycle with no RE at
any position, and adds the worst burst with three REs a group. That burst
showed that the plan's worst burst was not the worst: a group whose fourth
subcarrier carries no RE is sealed only by the next group's first RE, a
cycle later than by position 3, and its entries were free within 16 cycles,
against the 16 cycles before the RE that needs them, where the plan's burst
left one cycle. The plan (Bank engine) now derives the bound with it. A
copy of the check that made the burst's claim anywhere from 12 cycles
before the first RE to 6 after it gave the same worst figures, 16 and 19
cycles. No RE is lost, but at four lanes there is no cycle to
spare; at two lanes a bank gets an RE every second cycle at most.

``make bank-queue BANK_QUEUE_SEED=N`` starts the streams at seed N. Runs at
seeds 1 and 101 to 1401 in steps of 100 (1,080 streams, 3,883,468 REs)
lost no RE and held every sum. In 43 of them, all at four lanes, an RE took
an entry in the cycle it became free while the other entry of its position
was held; at two lanes such an entry had been free for 4 cycles at least.

The mutants of the queue logic, on the engine alone with the corrected
check: the age bit that is never cleared (30) loses REs in 2 of 96 runs,
the sealing update with ``fits_tail`` inverted (95) leaves wrong words in 53
of 96, and sealing after one idle cycle (99 and 102, one mutant at the
engine) passes all 96, and all 1,080 streams of the seeds above. That
mutant only splits a group into more word operations, at most one for each
RE, and seals earlier, never later; its worst burst freed the first group
within 15 cycles. No test was found that
catches it.

Drain order and COMMAND
-----------------------

The drain request was loaded only in DRAIN_IDLE and then waited in
DRAIN_OFFER until the running drain ended, so a lower index that became
pending meanwhile waited behind a higher one. A lower waiting index now
withdraws the offer, and the request starts again from the lowest. The
register read multiplexer decoded every word below 32 that is not a
self-test result as a bank register, so COMMAND (word 2) read
BANK0_MASK_HI. The bank registers are now decoded at words 16 to 23 only.

Bench
-----

The bench run ``queues`` holds the four directed tests (Verification in the
plan). Before the repair, at two lanes and, with ``make bench-four-lanes``,
at four::

   BENCH FAIL queues: 39 checks failed, the first: COMMAND after a BANK0_MASK_HI write: 0x0008 reads 89abcdef, expected 00000000 under mask ffffffff

Run alone, the parts fail with 10 (``command_read``), 20 (``queue_gaps``),
8 (``queue_boundary``) and 1 (``drain_order``: order 60, 40, 10, 20, 30)
checks. After the repair all pass at both lane counts, and the eleven
earlier runs give the same output as before. Of the sweep of the second and
third RE, only the points (3, 6), (3, 7) and (4, 7) lost the RE before the
repair. The drain order test holds the small resources' symbol back until
the large resource drains: sent at once, resource 40 completes before the
drain has taken 60, and 40 first is then the rule's answer.

The first bench with a lane parameter and four separate runs failed the
sign-off's design check (15 runs against at most 12, and an override of the
design's parameters), and its mutant build did not compile. The four tests
became one run and the parameter went, and four lanes are now run on a copy
of the top.

Layout and checks
-----------------

The repair adds 3,087 synthesized cells (98,549 to 101,636), most of them
the age matrix and slot choice of the sixteen bank engines. The flow,
unchanged, reached the GDS with
global route at 0 tracks over at its first and last route, no router
marker, +26.6 ps setup at SS and +5.0 ps hold at FF (``make check-route``),
and a clean clone rebuilt the same DEF. Two own checks then failed:

- ``make equivalence`` stopped writing its netlist copy
  (``FLW-0925 clock gate copy gatecopy_22_clockgate$_7 differs from
  clockgate$_7 at CLK``). That copy sits behind a copy of the street gate
  and matches its gate only once that copy is folded, so the copies are now
  folded in passes.
- ``make check-floorplan`` found the east region at 0.604 of its rows
  against the plan's 0.60 (west 0.599, street 0.595). The region_density row
  is open again in ``signoff/pending``.

Whole run
---------

``make THREADS=8 signoff`` ran from a clean clone of commit 92bae4b at eight
threads. The frozen database's sign-off took 2 h 38 min at six jobs:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2111 s
   PASS  mutants      2 of 2 items passed, 8559 s
           note: survivor 30 (all): rtl/prs_bank_engine.sv:275: ... enable stuck at 0 as the condition of 'before_q <= 1'b0;'
           note: survivor 95 (control): rtl/prs_bank_engine.sv:543: ... fits_tail inverted as the condition of 'sealed_q[tail_q] <= (in_position == 2'd3);'
           note: survivor 99 (control): rtl/prs_bank_engine.sv:554: 'in_elsewhere || idle_q' stuck at 1
           note: survivor 102 (control): rtl/prs_bank_engine.sv:513: ... idle_q stuck at 1
   PASS  power        4 of 4 items passed, 9179 s
   PASS  ir           2 of 2 items passed, 9471 s
           drop/VDD: 1.3687 % (at most 2), 9.58 mV at clkbuf_5_4__f_core_clk (72.846, 68.31)
           drop/VSS: 1.431 % (at most 2), 10 mV at clkbuf_4_17__f_core_clk (272.646, 164.16)
   SIGNOFF PASS rebec_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the same run ``check-floorplan`` failed on the east region and
``scan-shift`` on the netlist copy (both above). With the region listed and
the copy fixed, both passed on the same database: ``scan-shift`` shifted
31,991 bits through 17 chains. ``check-scan``, ``xcheck`` and ``vt-share``
(SLVT 9.77% of logic cells) passed in the run. The ECO database was then
built and passed ``make check-eco`` (3,103 banned cells replaced, 20
instances or 0.02% changed beyond them, flow setup +23.5 ps at SS and hold
+5.1 ps at FF with the updated kit).

.. list-table:: Frozen database against the last frozen sign-off of the same flow (22cb815, RTL before the repair)
   :header-rows: 1

   * - Figure
     - 22cb815
     - 92bae4b
   * - Setup at SS / TT / FF, func and bist
     - +27.7 / +135.9 / +188.7 ps
     - +31.8 / +133.8 / +185.5 ps
   * - Hold at SS / TT / FF
     - +11.8 / +8.5 / +3.1 ps
     - +14.8 / +7.4 / +0.8 ps
   * - Synthesized cells, placed cells
     - 98,549, 110,867
     - 101,636, 114,424
   * - Cell area
     - 19,718.4 um2
     - 20,245.8 um2
   * - Hold buffers
     - 1,249
     - 1,421
   * - Power on the workload (estimate), worse drop
     - 184.3 mW, 1.44%
     - 186.0 mW, 1.43%
   * - Region densities west, street, east
     - 0.584, 0.584, 0.589
     - 0.599, 0.595, 0.604
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 93.3%, 85%

ECO whole run
-------------

``make THREADS=8 signoff-eco`` ran from a clean clone of commit 03c7e01,
whose flow inputs are those of 92bae4b, on the frozen database above. It
reused the ECO database and ran the sign-off of the updated kit in 2 h 24 min
at six jobs, then ``make check-eco``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 4209 s
   PASS  gatesim      24 of 24 items passed, 7205 s
   PASS  power        4 of 4 items passed, 7376 s
   PASS  ir           2 of 2 items passed, 8014 s
           drop/VDD: 1.3807 % (at most 2), 9.66 mV at clkbuf_5_4__f_core_clk (72.846, 68.31)
           drop/VSS: 1.4371 % (at most 2), 10.1 mV at clkbuf_4_17__f_core_clk (272.646, 164.16)
   PASS  drc          3 of 3 items passed, 8100 s
   PASS  mutants      2 of 2 items passed, 8644 s
           note: survivor 21 (all): rtl/prs_buffer.sv:157: u_buffer.clear_settle_q[1] stuck at 0
           note: survivor 99 (control): rtl/prs_bank_engine.sv:554: 'in_elsewhere || idle_q' stuck at 1
           note: survivor 102 (control): rtl/prs_bank_engine.sv:513: ... idle_q stuck at 1
   SIGNOFF PASS rebec_prs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +29.3 / +132.5 / +183.5 ps in func and bist and +401.9 ps in shift
at SS, and hold +14.8 / +6.4 / +0.3 ps, at SS / TT / FF; power 186.6 mW on
the workload (an estimate, since the SRAMs have typical views only) and
cell area 20,292.2 um2. The worst hold path at FF runs from a bank engine's
``pend_q`` to another bank's write word; on the frozen database it was
between two stages of an accumulator's claim row (+0.8 ps). The bench
passed 16 of 16 items (its runs took 44 s, over the 40 s note), lines and
branches were 99.4% and 99.1% covered, and 96.7% of all mutants and 90% in
control were caught. ``make
check-eco`` passed: no banned cell, 20 instances changed beyond the banned
replacements (0.02%, limit 4%), macros, pins and die as frozen, SLVT 9.77%
of logic cells, no router marker. ``make
eco-change-list`` wrote ``eco/change_list.csv`` from that database (3,133
rows).

Unchecked and open
------------------

- Four mutants of the new queue logic survived the bench of the whole run.
  The bench's ``queue_stress`` now catches 30 (the queue stops) and 95
  (drained words differ from the same beats spread out), and ``signoff run
  --only lock,design,bench,coverage,mutants`` at commit 930e04f passed with
  96.7% of all mutants and 90% in control, survivors 21, 99 and 102.
  Sealing after one idle cycle (99 and 102) only splits groups into more
  word operations and seals earlier; no bench run and no run of the
  corrected ``make bank-queue`` catches it (above), and it stays a
  survivor. The bench runs took 47 s, over the sign-off's 40 s note.
- At four lanes the bank queue's bound holds with no cycle to spare (above).
- The east region is 0.4 points over the plan's 60% bound.
- Hold at FF is +0.8 ps at sign-off against +5.0 ps in the flow, the
  extraction difference of design review H1.
- The drain order of resources that complete within the cycles before the
  drain takes the first is left to the design's timing, and the bench does
  not judge it.
