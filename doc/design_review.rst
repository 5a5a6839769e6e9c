Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and worked only from the requirements and the plan. Each finding below was
shown with a concrete failing case. A second review of the plan later added
the cases R1 to R6, and a review of the closure changes (power grid, outline
and SRAM clock lead) before their first build added G1 to G7. The hold
repair of release 1.1 (Timing, Hold repair) went to one more reviewer with
the requirements and the changed plan before its first whole sign-off run,
and the findings H1 to H10 came back while that run was under way; H2 was
fixed before the run reached the ECO database. The clock tree of release
1.2 (Timing, Clock trees) was reviewed the same way on a full build of the
change before its first whole sign-off run, which gave C1 to C4. That review
found setup, hold, the SRAM inputs' 50 ps hold check, the clock gates'
enable checks, scan hops between leaves and between copies of one gate, the
port budgets and the electrical limits sound at every corner, and the
copies of each gate equal to it in function and test enable. The split of
the gates by place, the power grid's via stacks and the floorplan's channel
ends came after that review and were reviewed the same way while their
first whole sign-off run was under way, which gave T1 to T8. The fixes are
in the specification (``doc/plan.rst`` and
``doc/interface.rst``). The last column names the testbench run (``+test=``)
or flow run that covers the finding; the runs are listed in
``doc/plan.rst`` under Verification.

Severity is serious where a finding loses data, hangs a port or misses a
target, and minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A fabric reset through a two-flop synchroniser left the slave showing
       ``hreadyout`` high for two cycles while still in reset. A write in
       the first cycle after reset was lost with OKAY and a read returned 0.
     - serious
     - The AHB reset ``ahb_hresetn`` is synchronous to ``fab_clk``, so the
       slave leaves reset on the same edge as the fabric.
     - ``resets``: a write and a read in the first cycle after
       ``ahb_hresetn`` rises, each checked.
   * - L2, O3
     - A descriptor write waited for the table port while the fabric reset
       pulsed. The next transfer raised the request again and took the old
       acknowledge, so a status read returned stale data with OKAY, or an
       arming write was lost.
     - serious
     - The acknowledge synchroniser is not reset. After its reset the fabric
       side waits four cycles and then for the acknowledge low. The core
       copies address, data and direction when it takes a request.
     - ``resets``: AHB reset while a table write is held off by
       preparation, then an access in the first cycle after.
   * - L3
     - A two-cycle core reset was missed by the fabric side and the request
       still high was ignored, so ``hreadyout`` stayed low for ever. A read
       could complete OKAY with cleared data, and a table word could commit
       with a cleared low half.
     - serious
     - The core answers every request during its reset, and one still high
       after it, with ERROR. Acknowledge, response and read data are not
       reset. Holding registers carry the word address and a valid bit.
     - ``resets``: short core reset during an open read, an open write and
       between the halves of a table write; an FFT beat in the first cycle
       after a core reset.
   * - L4
     - Self-test started in mid-symbol stopped the FFT input and both
       outputs for about 3,600 cycles, so the demodulator lost beats with no
       marker, and the masks stayed armed over zeroed tables.
     - serious
     - The start is accepted only with nothing armed or pending. During the
       test the pass-through forwards every beat with ``pt_puncture`` low.
       The end of the test clears banks, counts, done bits and the drain
       queue.
     - ``bist``: test from a register with traffic running, checked beat for
       beat, and a refused start; ``bist_fault``: a stuck bit placed in one
       macro model, read back.
   * - L5, O1, O2
     - With TDD the engine prepared the next symbol of the slot, so symbol 0
       after every uplink gap was lost and flagged as a miss. The phase
       index counted delivered symbols and lagged across gaps, which lost 5
       to 11 dB of coherent gain.
     - serious
     - Contexts are prepared for the next armed symbol in time order, from
       slot-tagged masks and maps. The symbol time n comes from the frame,
       slot and symbol tags.
     - ``tdd``: DDDSU with a resource at symbol 0 after the gap, and
       repetitions across a frame boundary with a frequency offset.
   * - B1
     - A stage budget of 560 ps missed by about 35 ps once scan-flop
       clock-to-output, setup and clock OCV were counted.
     - serious
     - The stage budget is about 520 ps and the RTL is pipelined to about
       505 ps.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, in ``runs/``.
   * - B2
     - Nothing was held back for the kit update, so every endpoint with less
       than about 10 ps of slack would fail after it.
     - serious
     - The frozen design closes with about 15 ps of setup slack at SS.
     - ``runs/kit_update.rst``: the kit-update script on the placed
       database, with the failing endpoints and the instances an ECO would
       touch; it is run again on the first routed database.
   * - B3
     - The west region had to hold about 51,000 cells in 63 um of rows, 69%
       at the start and up to 90% after scan and repair.
     - serious
     - Each region is sized from its own cell area to at most 55% of its
       rows at placement.
     - Per-region density from the floorplan check, in ``runs/``.
   * - B4
     - The pin channel was too narrow for the accumulator's flops and
       adders, about 74% before growth.
     - serious
     - Channels are sized by the same 55% rule.
     - Per-region density and channel congestion, in ``runs/``.
   * - O4
     - Twelve TRPs at comb 12 fit the buffer but only eight contexts were
       planned.
     - minor
     - Twelve contexts, with scan and jumps overlapped.
     - ``errors``: twelve resources in one symbol at comb 12.
   * - O5
     - One holding register served reads and writes, so a read between the
       halves of a write corrupted the committed word.
     - minor
     - Separate read and write holding registers.
     - ``tables``: a table read between the halves of a table write.
   * - O6
     - A read, modify and write of a mask by firmware re-armed a resource
       that the engine had disarmed.
     - minor
     - The engine owns a done bit per descriptor and never writes the masks.
     - ``errors``: a resource completing while firmware rewrites the masks.
   * - L6
     - A resource with base block 60 ran past the end of the buffer into
       another resource's slots.
     - minor
     - Preparation refuses a resource whose block range does not fit.
     - ``errors``: an allocation at the top of the buffer, refused.
   * - L7
     - A 9-bit PRB tag and 13 jump steps could not reach PRB indices above
       511.
     - minor
     - 12-bit PRB tags and 15 jump steps.
     - ``errors``: a resource at CRB 2400 checked against the model.
   * - L8
     - After a core reset the held map word matched the restarted address
       and was never read again, so the first collisions used code 0.
     - minor
     - The held word has a valid bit cleared by reset, self-test, a new slot
       and a write to the word.
     - ``resets``: collision codes on the first symbol after a core reset.
   * - L9
     - The self-test pins were constrained in shift mode only.
     - minor
     - ``test_bist_en`` is synchronised as an asynchronous input, and done
       and fail have a 345 ps output budget in ``func`` and ``bist``.
     - ``signoff run --early`` in every mode (CI).
   * - B5
     - 80,000 could be read as layout instances.
     - minor
     - Size is compared with synthesised cells, and the instance count is
       reported beside it.
     - README size row.
   * - B6
     - The self-test broadcast to the farthest macros came to about 658 ps.
     - minor
     - Self-test signals are registered again in each pin channel.
     - Placed timing of the self-test paths.
   * - B7
     - The flat flow was expected to take over two hours.
     - minor
     - None; the flow is split only if CI misses its time.
     - CI time in ``runs/``.
   * - B8
     - ``core_rst_n`` was placed on two edges.
     - minor
     - ``core_clk`` and ``core_rst_n`` on the west edge, ``fab_clk`` and
       ``ahb_hresetn`` on the south edge.
     - Pin-side check in CI.
   * - R1
     - Two descriptors on the same comb and offset: while the lower index
       took the shared REs, the other context's LFSRs did not step, so its
       later REs were descrambled with the wrong bits. REs dropped by a
       collision had the same effect.
     - serious
     - Every context steps on every beat that matches its range and comb,
       whatever happens to the RE.
     - ``collisions``: descriptors 0 and 1 on comb 4, with drops inside.
   * - R2
     - After an AHB reset a new access could take the acknowledge of the
       access cut short by the reset.
     - serious
     - The core finishes an abandoned access silently, and the fabric side
       waits four cycles and then for the acknowledge low.
     - ``resets``: AHB reset while a table write is held off.
   * - R3
     - Done was visible before the drain ended, so firmware could reuse a
       resource whose slots still held sums.
     - serious
     - Accumulation stops at an internal complete bit, and DONE is set after
       the last clearing write.
     - ``errors``: DONE polled during a drain, never set before ``est_last``.
   * - R4
     - Preparation could start on a half-written 64-bit mask.
     - serious
     - Each bank has an ARMED bit written last. Preparation ignores a bank
       that is not armed.
     - ``errors``: half-written mask never used before ARMED.
   * - R5
     - Self-test started by firmware during a drain overwrote the sums being
       sent.
     - serious
     - The command is refused while any accumulation, drain, queued drain or
       block clear is pending, and arming is refused during the test.
     - ``bist``: start refused while a drain is pending, arming refused.
   * - R6
     - An old mask armed again when the frame number wrapped.
     - serious
     - Hardware disarms a bank when the first beat of a later slot arrives.
     - ``tdd``: a bank left armed for a passed slot, frame number wrapped.
   * - G1
     - The grid's M9 straps stood 0.6 um apart, 203 um long. The deck's
       M9.S.8 wants 1 um beside any M9 edge over 1 um long, which the LEF
       does not tell the grid builder, so every pair broke it.
     - serious
     - Straps 1.2 um wide and 1 um apart, pairs every 4.5 um.
     - ``runs/closure.rst``: the drc check on the whole routed design.
   * - G2
     - Place_macro snaps a north buffer up onto the M4 tracks, to 36 nm
       above the core. A rail along a row that ends at the 2.16 um halo then
       falls 3 nm inside the grid's macro halo and loses its stacks, such as
       a street rail with 45 um between stacks.
     - serious
     - North macros are moved back inside the core after the snap, and the
       grid's halo is half the cells' halo. ``make check-floorplan`` holds
       every M2 rail to the pair pitch between stacks.
     - ``check-floorplan`` (rail feed) on the placed design, and its failing
       case at 1 um.
   * - G3
     - The drop figure takes every point of every M9 strap as a source,
       while the requirements share the 2% between levels, and nothing runs
       east-west above M2. Fed only at its ends, a strap would add about 9%.
     - serious
     - The block's own share is the sign-off figure, measured as the locked
       limit asks at its M9 pins. The integration notes state it and what the
       top must provide: a feed on every strap at most 50 um apart, which
       adds about 0.3% on the 1.2 um straps. M8 stays unstrapped, because a
       horizontal M8 blocks the other net's stacks and the deck wants 1 um
       beside its long edges.
     - ``runs/closure.rst``: the ir check; the integration notes, Power.
   * - G4
     - The SRAM clock lead was judged against the mean of the whole clock,
       while hold at a macro input depends on the register that launches
       into it. Register latency spans 56 ps at SS, so a 40 ps lead on the
       mean can be 7 ps at FF against an early register.
     - serious
     - The goal is 75 ps on the mean at the tree stage, which allows for a
       launching register 12 ps below the mean and for the 7 to 22 ps by
       which routing clocks the macros earlier. Hold at every macro input is
       then judged directly: 16 to 46 ps of slack after routing, with 523
       hold buffers left there.
     - ``runs/sram_clock.rst``: lead by macro at both corners, hold slack at
       the macro inputs, and hold buffers by cause.
   * - G5
     - Each stack's M5 and M7 pads are wide metal with 72 nm spacing, so
       the grid takes 19 to 20% of the M5 and M7 tracks and 14% of M3, not
       13%, and M2 gains nothing.
     - minor
     - The plan gives the loss by layer. Global route is judged against the
       first routed design's overflow.
     - ``runs/closure.rst``: global route overflow by layer.
   * - G6
     - The V5 arrays of a stack have one cut, not three, since the M5 to M6
       via rule spaces its cuts 308 nm apart.
     - minor
     - The plan says so. The stack's resistance is in the drop that
       sign-off measures.
     - ``runs/closure.rst``: the ir check.
   * - G7
     - The outline table gave the core as 62,606.0 um2. 307.53 x 203.58 um
       is 62,606.96 um2.
     - minor
     - Corrected to 62,607.0 um2.
     - ``make check-floorplan`` (utilization).
   * - H1
     - The flow's extraction and an independent extraction timed in OpenSTA
       differed by up to 6.9 ps at single hold ends at FF, mostly scan hops
       between leaves. At a routed margin of 2 ps, sign-off failed hold at
       FF by 0.4 ps on three such hops.
     - serious
     - The routed margin is 5 ps, and what repair leaves under it is mended
       ahead of a load pin. On the release 1.1 layout the 1,108 worst hold
       ends at FF lose at most 4.4 ps under the sign-off parasitics (95th
       percentile 2.2 ps), and sign-off keeps +2.2 ps. The loss is
       systematic. On the ten worst scan hops between clock leaves the
       capture clock arrives 5.1 ps later, the launch clock 2.8 ps later and
       the data stage 1.5 ps sooner. The clock nets agree within 2% in total
       capacitance and resistance, but the sign-off parasitics place more of
       the capacitance behind the resistance of long M6 and M7 trunks, up to
       2.9 ps on one trunk behind a clock gate, and read 10 to 19% less
       capacitance on nets mostly in M2 to M5. Neither a finer coupling
       model nor unmerged resistors in either extraction closed the gap. The
       extraction that the routed hold stage times on is what should change,
       since a larger margin would pad every end for a difference that sits
       on a few wires, so the margin stays at 5 ps and the finding stays
       open. The tree of release 1.2 reads +1.8 ps at FF at sign-off
       against +5.1 ps in the flow (``runs/clock_tree.rst``).
     - ``make extraction-compare`` and ``make extraction-trace`` on the
       release 1.1 layout against its sign-off parasitics, and the sign-off
       slack runs in ``runs/release_1_1.rst`` and ``runs/clock_tree.rst``.
   * - H2
     - The kit-update ECO repaired hold to 0 with only missing ends padded.
       The swap took FF hold from +1.2 to -1.0 ps and repair stopped at
       +1.4 ps, below what sign-off may read.
     - serious
     - The ECO keeps the frozen flow's routed margin, 5 ps: 28 buffers
       added and 11 cells resized, +5.1 ps at FF in the flow.
     - ``make check-eco`` and the ECO's whole sign-off run
       (``runs/release_1_1.rst``).
   * - H3
     - Nothing fails when the routed stage ends short of its own margin.
     - minor
     - The routed stage lists every hold end still under its margin after
       the last mending round and ends with one line of its worst hold
       against the margin. The route check reads that line and fails on a
       worst hold under ``ROUTE_HOLD_MARGIN``, an end under it, a failed
       insertion, or a missing or unreadable line.
     - ``make check-route``, and ``make check-route-bad`` on a copy of the
       stage's log whose line is 0.1 ps under the margin and on one without
       the line.
   * - H4
     - The flow never times TT, which sign-off does.
     - minor
     - Not changed. The reviewer's own TT run lay between SS and FF.
     - Sign-off hold at TT in the whole run.
   * - H5
     - Without the flow's extra 8 ps at the SRAM clock pins, the SRAMs' 50 ps
       hold check could be exposed.
     - minor
     - None needed. The worst macro input keeps 8.3 ps at FF on the flow's
       extraction, and the independent extraction read every macro input
       2.8 to 3.4 ps better.
     - Sign-off slack run.
   * - H6
     - The plan's SRAM lead figures were derived on the old estimates.
     - minor
     - The plan gives the leads of release 1.1 (44 to 91 ps at SS). The
       comment on ``SRAM_CLOCK_LEAD`` in the flow settings still quotes the
       old setup figure, since those settings were not touched while the
       whole run used them.
     - ``6_final_clocks.rpt`` of the final stage.
   * - H7
     - Shift-mode hold on scan hops, with ``test_se`` free in the flow.
     - minor
     - None needed. All 23,629 registers behind the 853 clock gates of
       release 1.1 are scan registers, and the hops into and out of each
       are timed in shift mode at SS, TT and FF with the gates' SE pins
       freed and ``test_se`` held at 1 on every other load. The worst ends
       are +11.5 ps at SS, +8.4 ps at TT and +2.2 ps at FF, the ends and
       figures that sign-off reads in shift mode. With the kit's Liberty,
       OpenSTA passes no rising edge through a gate held open and leaves
       these registers untimed. Sign-off times them, and so does the
       router's timer.
     - ``make shift-hold`` and sign-off shift mode.
   * - H8
     - The mending script places its buffer at the corner of the chosen
       pin's cell, which for a macro can be far from the pin. It does not
       report misses left after its fourth round, has no guard around the
       insertion, and the hold buffer count leaves its buffers out.
     - minor
     - The buffer is placed at the load pin, and for a macro pin just
       outside the macro and its halo across the pin's edge, before legal
       placement. Each insertion is read back, and a failed insertion, an
       unconnected buffer or a pin whose net did not change is named in the
       log and counted. The ends left after the fourth round are listed with
       their slack (H3), and the hold buffer count includes the mending
       buffers. On six SRAM inputs of the release 1.1 layout the buffer
       landed 2.5 to 3.1 um from the pin, where the cell's corner gave up
       to 103 um.
     - The route-hold log and ``make check-route``.
   * - H9
     - No antenna report is written after the routed stage, and its own
       incremental global routes are not counted in the overflow.
     - minor
     - Not changed. The repair and the router mend antennas in that stage
       (none found), and the overflow row quotes the global-route stage.
     - Route-hold log.
   * - H10
     - The diagnosis samples only inputs that release 1.0 padded, 60 per
       class, so it says little about the tail of the estimate's error.
     - minor
     - The record says so, and the routed stage and its margin take the
       tail.
     - ``make hold-diagnosis``.
   * - C1
     - Sign-off reads hold at FF up to 4.9 ps worse than the flow's
       extraction on the new tree (``in_slot_q[2][8]`` scan input, 9.95 ps
       in the flow and 5.01 ps at sign-off), so an end padded to the 5 ps
       margin can come within 0.1 ps of failing. The ECO pads to the same
       margin on the same extraction.
     - minor
     - Not changed, as H1. A 7 ps margin would pad up to 262 more ends.
       The margin's comment in the flow settings gives the 4.9 ps.
     - Sign-off slack run of the tree (+1.8 ps at FF,
       ``runs/clock_tree.rst``).
   * - C2
     - The mending step takes a load pin whose setup slack covers the
       buffer and the miss, not the 25 ps setup margin that repair keeps,
       so a mended path could end near 10 ps.
     - minor
     - The pin's setup slack must now cover the setup margin as well. The
       one pin mended in the reviewed build kept 172.7 ps.
     - Route-hold and global-route logs.
   * - C3
     - The 60 ps slew aim holds at register clock pins only. A clock gate's
       clock pin reaches 60.8 ps at TT and 71.4 ps at SS.
     - minor
     - None needed. Register clock pins reach 41.0 ps at TT, which the
       sign-off clock check judges, and the gates' pins stay far inside
       the library's 320 ps limit, which the electrical check judges.
     - Sign-off ``clocks`` and ``electrical`` checks.
   * - C4
     - The plan still said that both map tables go back down the tree and
       that the registers sit 7 levels below the port. On the new tree only
       one map table went back, gated registers sit 7 to 9 levels down, and
       the SRAM leads overshoot the 75 ps goal by up to 25 ps.
     - minor
     - The Clock trees section gives the figures of the final tree, on
       which the gates were also split by place (40 um) before the tree was
       built: no macro goes back down the tree, registers sit 7 or 8 levels
       below the port, and the leads are 55 to 96 ps at SS.
     - ``6_final_clocks.rpt``, the tree stage's log and ``make
       clock-table``.
   * - T1
     - No equivalence check had run on a design with split gates. In 23
       copies the enable comes from logic that repair rebuilt apart from
       the gate's, and the project's own check found no relation between
       the registers behind copies and the reference.
     - serious
     - The netlist copy for the project's check folds every copy back into
       its gate after checking that both share the clock and the test
       enable, and the check proves it equal to the RTL. The whole netlist,
       copies and rebuilt enables included, is proved equal to the
       synthesized one by sign-off.
     - ``make equivalence`` (2,252 copies folded, 23 with rebuilt enables)
       and the sign-off ``equiv`` check of the whole run.
   * - T2
     - The measured growth stops at placement, but the split adds cells at
       the tree stage: 713 um2 of gate copies, and the rows fill to about
       0.588 at the end against 0.551 at placement.
     - minor
     - None needed for the bound, which the plan sets at placement. The
       tree's growth is stated in the clock tree record.
     - ``make check-floorplan``.
   * - T3
     - About 108 register clock pins are over the 60 ps slew aim at SS (the
       worst 61.5 ps, behind a copied gate with 16 loads), and 12 of the 19
       SRAM clock pins are over 60 ps (worst 111.7 ps).
     - minor
     - None needed. The aim is the tree builder's, not a limit, and sign-off
       judges the clock slew at the registers and the library limits.
     - Sign-off ``clocks`` and ``electrical`` checks.
   * - T4
     - Clock power rose with the copies, and the drop of the new grid was
       measured on a layout without them.
     - minor
     - Both are measured on the layout of the whole run (clock share of
       power and the ``ir`` check).
     - ``make clock-power`` and sign-off ``ir`` of the whole run.
   * - T5
     - The narrowed V5 keeps a 46 nm M5 pad, where the kit's own M5 to M6
       via has 24 nm, so each stack blocks more M5 than it needs, and
       46 nm is not a width of M5's table.
     - minor
     - Not changed in this layout. The router reports no marker and the
       sign-off deck judges the GDS. The M5 enclosure of VIA56 would free
       M5 tracks and make the M5 patches unneeded.
     - Sign-off ``drc`` and ``routing`` checks of the whole run.
   * - T6
     - A single-cut rail stack carries up to 63 uA, not the 12 uA average
       that the grid script's comment gives, and the kit states no current
       density limits, so electromigration is not checked.
     - minor
     - The plan gives the largest current. Electromigration stays
       unchecked for want of limits in the kit.
     - Sign-off ``ir`` current file.
   * - T7
     - Copies lose the hierarchy path in their names (``gatecopy_N_`` and
       ``clone_N_`` with the dots replaced), so per-unit reports count them
       at the top.
     - minor
     - Not changed. The netlist copy for the equivalence check maps a copy
       back to its gate by name, and the tree table counts copies under
       the top.
     - ``make equivalence``.
   * - T8
     - 149 of the 873 copies drive one or two registers, each costing a
       gate's area and clock power and a load on the enable.
     - minor
     - Not changed. A smallest patch size would fold them into the nearest
       patch.
     - ``flow/cts.tcl`` log line FLW-0950.
