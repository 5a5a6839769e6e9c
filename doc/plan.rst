Rebec-PRS plan
==============

Rebec-PRS is the positioning reference signal (PRS) processing-window engine
of the modem. It sits inline between the FFT front end and the demodulator.
Every beat from the FFT carries one subcarrier (resource element, RE) of the
active bandwidth part for all four receive antennas, and the engine forwards
every beat east to the demodulator in exactly eight core cycles, marking data
REs that PRS has punctured. In parallel it picks out the PRS REs, descrambles
them with the resource's Gold sequence, rotates them by a per-RE phase ramp
and adds them into an SRAM accumulation buffer over up to 32 repetitions. A
completed resource drains east to the time-of-arrival engine, one 128-bit word
(four REs of one antenna) per cycle. Firmware programs the engine over
AHB-Lite on the fabric clock.

This document is the specification of the block's inside, with its floorplan
and clocking. What is seen at the ports and registers is in
``doc/interface.rst``, which this document does not repeat. The block is
closed on ASAP7 as one flat level named ``rebec_prs``.

Data flow
---------

.. code-block:: text

   fft_* -> S1 -> S2 -> S3 -> S4 -> S5 -> S6 -> S7 -> S8 -> pt_*
                  |      |      |
           contexts   map word  lanes -> accumulators (4 x 4 banks) -> drain -> est_*

The west region holds the input registers, the classifier, the twelve
contexts with their preparation, the lanes, the register file and the
self-test controller. Each antenna has one accumulator in the pin channel
between its two macro columns. The pass-through and the drain output cross
the macro field in the central street.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``
     - ``prs_core_reset``
     - Core reset synchroniser and distribution register, test bypass.
   * - ``u_datapath``
     - ``prs_datapath``
     - Input stage S1, classifier S2 to S4, pass-through S5 to S8, lanes
       with the sine and cosine table.
   * - ``u_sequencer``
     - ``prs_sequencer``
     - Active and shadow context sets, context preparation, Gold jump,
       per-resource state and drain queue.
   * - ``u_buffer``
     - ``prs_buffer``
     - Four accumulators of four bank engines over sixteen
       ``fakeram_256x128``, drain and block clear.
   * - ``u_control``
     - ``prs_control``
     - AHB-Lite slave, crossing, register file, table ports of the three
       ``fakeram7_128x64``, self-test controller.

SRAMs, clock gates, synchronisers and the reset bypass stand behind the
wrappers ``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``sync_cell`` and
``test_mux``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 689.6 ps
     - Everything but the AHB side of the crossing: datapath, contexts,
       buffer, register file, tables and self-test.
   * - ``fab_clk``
     - 2.5 ns
     - The AHB slave, its half of the crossing and the ``irq`` register.

The clocks are asynchronous. The only signals between them are the access
request, the acknowledge and the interrupt, each through a ``sync_cell``, and
the address, data, direction, response and read data, which are held stable
until the synchronised request or acknowledge selects them. In ``shift`` both
clocks run at 100 MHz on their own ports.

All flops reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. The core reset ``core_rst_n`` is asynchronous at the pin.
It passes the two stages of ``u_core_reset.u_sync`` and one distribution
register, so the core enters reset on the third ``core_clk`` edge after the
pin falls and leaves it on the third edge after the pin rises. The input
registers then take FFT beats from the fourth edge. A pulse shorter than two
core cycles may be missed. With ``test_mode`` high a multiplexer after the
distribution register lets the pin drive the reset directly. The multiplexer
is built from two library cells (``test_mux``) that layout may not touch, so
that ``test_mode`` held low cuts the pin's leg in every check. Written as a
plain conditional, it was merged into an ``OA222`` with a redundant term in
which the pin stayed live, and the crossing check then saw the raw reset at
1,217 registers.

``ahb_hresetn`` is synchronous to ``fab_clk`` and goes straight to the AHB
slave's flops, so the slave leaves reset on the same edge as the fabric.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ahb_hresetn`` low the slave is idle, ``ahb_hreadyout`` is high and the
request is low. The core does not see the reset. If it had already taken the
request, it finishes the access (a write is done) and raises no acknowledge,
because the request fell first. It then takes the next request. After the
reset the fabric side counts four ``fab_clk`` cycles, which covers an
acknowledge that was raised just before the request fell and is still in the
synchroniser, and then waits for the synchronised acknowledge to be low. A
transfer that arrives meanwhile waits with ``ahb_hreadyout`` low. The
address, data and direction registers and the acknowledge synchroniser are not
reset, so a late acknowledge can never be taken for a new access.

With ``core_rst_n`` low the core returns every register to its reset value
and clears the pipelines, contexts, resource state, drain and holding
registers, but the SRAM contents stay. ``pt_valid`` and ``est_valid`` are
low. The crossing's acknowledge, response and read-data registers have no
reset and keep working, so a request that arrives during the reset is answered
at once with ERROR, and a request that was open when the reset came is
answered with ERROR after it. A typical register access takes five fabric
cycles of data phase.

Pipeline
--------

Every beat passes exactly eight register stages from the FFT port to the
pass-through port. A beat sampled at edge t is driven on ``pt_*`` from edge
t+7.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Stage
     - Place
     - Work
   * - S1
     - west edge
     - Input registers, with the map word address and the in-map flag
       computed from the ports.
   * - S2
     - west region
     - Context match in the twelve active contexts, every matching context
       steps; map bank hit; the map address goes to the macro, whose input
       latch is this stage.
   * - S3
     - west region
     - Map word registered with no logic before it; winning context
       selected (``s3_*``).
   * - S4
     - west region
     - Code of the RE, priority resolution, ``pt_puncture``, accumulate
       decision, events. PRS REs leave for the lanes here.
   * - S5 to S7
     - street
     - Plain register stages, spread along the street.
   * - S8
     - east edge
     - Output registers.

The map macro's clock-to-output is about 218 ps at SS (240 ps with the 10%
derate of its typical-only view), so nothing is placed between its output and
the S3 register. Because of this read the pass-through cannot be shortened,
and the classifier gets only S2 and S4 for its logic.

Collision map
~~~~~~~~~~~~~

The map bank that a beat uses is the armed bank whose slot tag equals the
beat's frame and slot, bank 0 if both do. Each bank keeps the address it last
read and a valid bit, and the classifier reads the macro only when a beat's
word address differs from it or the bit is clear. A word covers 32 PRBs of one
symbol, so at one beat per cycle the classifier reads once every 384 cycles
and leaves the port free for firmware in the others. The valid bit is cleared
by reset, by the self-test and its end, by a beat of a new slot, and by a
firmware commit to that word. Symbols 14 and 15 have no map and give code 0.

Priority
~~~~~~~~

At S4 an RE with a matching context takes its 2-bit code. Code 1 sets
``pt_puncture`` whatever else happens to the RE, code 2 or 3 drops it, and
code 3 also sets MAP_RESERVED. The RE is accumulated when its code is 0 or 1,
its resource is neither complete nor done (``s3_blocked``), no self-test
runs, and it is no overrun. At ``LANES`` = 2 an RE is an overrun when the
previous cycle accumulated one. An RE that matches nothing passes untouched.

Sequence contexts
-----------------

The sequencer holds an active set of twelve contexts and a shadow set that is
prepared for one target symbol. A context holds both Gold LFSRs (31 bits each),
the phase of its next RE and the phase step per RE (STEP_SC x comb), its PRB
range, a 12-bit mask of the subcarriers on its comb offset, the descriptor
index, the slot offset 16 x BASE_BLOCK - k0, the scale and whether this symbol
is the last in the resource's SYMBOLS. Bit i of each LFSR register holds
x(n+i), so bit 0 is the next element, and c(2m) and c(2m+1) are
``x1[0] ^ x2[0]`` and ``x1[1] ^ x2[1]``.

Swap and miss
~~~~~~~~~~~~~

The first beat whose tag equals the target swaps the shadow set in, if it is
ready. The active set applies only to beats of its own tag, and a beat of
another symbol retires it. A beat whose tag is later than the target, or the
target's first beat before the shadow is ready, is a miss: the shadow is
dropped, that symbol is not accumulated and preparation starts again after the
beat's tag. Time order uses A = (frame x 10 x 2^MU + slot) x 14 + symbol
modulo the 10.24 s frame period, with the half-range rule, so the frame wrap
is handled.

Every beat that matches a context's range and comb steps its LFSRs by two and
its phase by its step, also when the RE is lost to overlap, a collision code,
overrun or completion. A resource with two contexts on one symbol (overlap)
keeps both in step.

Preparation
~~~~~~~~~~~

Preparation runs after reset, after each swap or miss, after the self-test,
and when a bank, DONE or CONFIG write changes what the shadow was built from.
It picks the target, the earliest armed symbol after the position of the last
beat, from both banks' masks: a symbol is armed when some descriptor in an
armed bank's mask has its SYMBOLS bit, whatever the descriptor's state.

It then scans the armed descriptors in index order through the descriptor
port, on which it has priority. For each one carrying the target symbol it
checks the refusal rules, allocates the next context (the thirteenth sets
CONTEXT_LIMIT and the rest are skipped), computes the symbol's comb offset
with the staggering table, c_init with one multiplier over several cycles,
the jump J = 1600 + 2 x m_first and the start phase PHASE0 + STEP_SC x offset
+ STEP_SYM x n. The modular difference n and its correction take separate
cycles.

The jump engine is a pipeline of fourteen stages. Stage i applies the
constant 31 x 31 matrix of 2^i steps to both LFSRs when bit i of J is set,
for i = 1 to 14 (J is always even). A jump therefore takes fourteen cycles,
and a new one can enter every cycle. The matrices come from constant
functions in the RTL.

Twelve contexts were ready 256 cycles after the swap in the sequencer's unit
test, inside the budget of 288 cycles that the shortest symbol (24 PRBs at
one beat per cycle) gives.

A write that cannot change the shadow set keeps it. Preparation is restarted
only when MU changes, or when the registers of a bank that is armed for the
target's slot (or newly armed for a slot up to the target's) change, or a DONE
bit in such a bank's mask is cleared. So firmware can arm the other bank for a
later slot while a symbol is about to start.

Resource state
~~~~~~~~~~~~~~

Each descriptor has a repetition down-counter, an accumulated flag, its
reference symbol with a valid bit, and the complete (PENDING) and DONE bits.
The reference is set the first time the resource is prepared after reset,
self-test or its DONE clear. When a context of the resource's last masked
symbol retires and the flag is set, the counter steps; at zero the resource is
complete and queued. The drain queue takes the lowest pending index and reads
the descriptor's words again for its geometry, first slot
{BASE_BLOCK, (12 x P_START) mod 16} and 3N words.

Lanes
-----

One sine and cosine lookup serves all lanes, since the four antennas of an RE
share its phase. The quarter-wave table of 1024 entries is split over two
stages. A lane then turns the sample by the QPSK quadrant (sign and swap),
forms the four 17 x 16 products from registered slices, sums them, and rounds,
shifts and saturates the result. At ``LANES`` = 4 lane a serves antenna a in
every cycle. At ``LANES`` = 2 lane 0 serves antenna 0 in the cycle an RE
arrives and antenna 1 in the next, lane 1 antennas 2 and 3, so the input may
carry a PRS RE every second cycle.

Accumulation buffer
-------------------

Slot s of antenna a lies in bank s[3:2], row s[11:4], position s[1:0]. Four
consecutive subcarriers form a group on one bank, and groups rotate over the
four banks.

Bank engine
~~~~~~~~~~~

Each bank engine has a queue of two group slots of four positions, so every
position has two entries. An RE goes to the open tail slot while its group
continues there, and otherwise to a free entry of its position in either
slot, where an entry is free when its RE is neither waiting nor issued. A
slot is sealed by position 3, by an RE for another bank, by a second cycle
without an RE and by an RE that the tail cannot take, and the REs of an open
tail wait for the rest of their group. An age matrix over the eight entries
keeps the order of arrival. Each word operation takes the oldest waiting RE
and every waiting RE of the same row in its slot: the engine reads the word,
registers the macro output next to the macro, adds the REs into their
positions (I and Q apart, saturating at 16 bits) and writes the word back from
a register through the self-test multiplexer. A read waits while the port or
the read stage holds an operation on the same row, so a read never passes an
earlier write to the same word. An entry is free again after the add stage of
its operation.

An RE is lost only if both entries of its position are held when it comes,
that is, if the two REs before it at that position are both unfinished. The
bound follows from the input. The subcarriers of one bank and position lie 16
apart in k. Within a symbol the FFT delivers whole PRBs in increasing k, but
a symbol may end part way through a PRB. A PRB holds three groups of three
different banks, so a bank gets at most one group per PRB. Two groups of a
bank can come back to back (the last group of one PRB and the first of the
next one present, also across a symbol boundary), but the next two then come
12 and 24 beats after the second at the earliest. With at most one beat a
cycle, the RE two places behind an RE of a whole group comes 16 cycles after
it or later, and 24 or later where the first RE is in the second of two
groups back to back. A group cut to m REs by the end of its symbol is sealed
by the next RE m cycles after its first, and the RE two places behind comes
12 + m cycles after it, so it has the same 12 cycles from its seal as a group
of three.

Against that, an RE waits for its group to be sealed (three cycles after the
first RE of a group that comes one beat a cycle, four where the group's
fourth subcarrier carries no RE, since the first RE of the next group then
seals it), then for the operations of older REs. The port serves four operations in eight cycles when busy, because
each read is followed by its write four cycles later. The drain claims only a
bank that held no accumulation in the cycle before, and one bank at most
every 16 cycles (a word every fourth cycle at most, words rotating over the
four banks, and 16 cycles of settling after it takes a resource), so at most
one claim, seen 6 to 12 cycles after it was made, falls into a burst and
costs it four grant cycles. The worst bursts are two groups back to back,
each of four REs in four rows (four comb-4 resources), or of three REs in
three rows with no RE on the fourth subcarrier, with such a claim at their
start.

``make bank-queue`` checks the bound on one bank engine. It runs both bursts
with the claim at each antenna's delay, made in the cycle of the first RE or
up to two cycles earlier: each entry of the first group was free within 15
cycles of its load with four REs a group and within 16 with three, and each
of the second within 19, against the 16 and 24 cycles before the REs that
need them. At four lanes the bound therefore holds with no cycle to spare.
It then drives whole-PRB symbols with more PRB gaps than twelve contexts
allow, idle cycles, four rows to a group or one of the four offsets without
a resource, drain claims to the bank 16 cycles apart at least at each
antenna's delay, and block clears, at two and four lanes. In 72 runs of
50,000 cycles (257,872 REs) no RE was lost and every word held its sum. In
two of them, both at four lanes, an RE took an entry in the cycle it became
free while the other entry of its position was held.

Drain
~~~~~

The drain takes the lowest pending resource and sends word w of antennas 0 to
3, then w+1. It claims word w in all four accumulators at once, only when none
of the four banks held an accumulation in the cycle before, and each antenna
reads its word and writes zero in the next cycle. An RE that arrives after the
claim waits at most two port cycles. The claim and the data travel east one
register stage per antenna group through the street, so the words reach the
east edge in order with no buffer there, and ``est_valid`` drops in the
cycles where no claim could be made. DONE is set after the last clearing
write. A block clear writes zero to whole rows of all sixteen macros at the
lowest priority of each bank.

Registers, tables and crossing
------------------------------

The AHB slave registers the address phase, takes write data in the first data
cycle, and raises the request with address, direction and data held in
registers that nothing resets. The core side synchronises the request, copies
the three registers when it takes it, carries out the access and raises the
acknowledge with the response and read data. The fabric side synchronises
the acknowledge, drives ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
from registers, and drops the request; the core drops the acknowledge when it
sees the request low.

Each small macro has a table port. Its primary reader (the sequencer on the
descriptor table, the classifier on each map bank) owns the macro in every
cycle it reads, and a register-file access takes the next free cycle. The
register file keeps one write and one read holding register for table halves.
A bank's hardware disarm is computed over a four-cycle pipeline from the S1
tag.

Memory self-test
----------------

The controller issues one operation per cycle over the six March C+ elements,
14 operations for each of the 256 addresses, and the 128-word macros ignore
operations on addresses 128 to 255. Each accumulator and each table port
registers the bus once in its own channel before the multiplexers, so no
broadcast path crosses the die in one cycle. The comparator next to each macro
compares the registered read data with the expected background one cycle
after the macro's output is registered, and keeps a sticky fail flag with the
address and element of the first failing read. A test takes 3,595 cycles from
the command to ``test_bist_done``. At its end the controller latches the
nineteen results and pulses a clear that empties banks, counts, reference
symbols, PENDING, DONE, the drain queue and the held map words.

Test structures
---------------

Every flop is swapped for its ASAP7 scan twin (``SDFH*``, with an inverting
output) after the floorplan. The scan ports are declared in the RTL with the
outputs tied low and are listed as inserted. Sixteen core chains and one
fabric chain are stitched by location after global placement, with no chain
mixing clocks and none ending on a synchroniser's first stage. Each core
chain takes a west-to-east strip of about 1,894 flops, out along one half and
back along the other, so that both its ports lie near the south edge; the
fabric chain has 90 flops. Chains of odd length invert, since the scan flops
drive only QN, and the stitching writes each chain's order and parity beside
the database for the shift simulation. Once the clock tree is built, each
chain keeps its flops but visits them leaf by leaf, in the order in which
the stitching first reached each leaf, because a hop between two leaves
often misses hold in shift and a hop within one leaf does not. The tree
stage writes its own record of the new order. Clock gates are
``ICGx1`` cells behind the ``clock_gate`` wrapper with their test enable on
``test_se``; synthesis infers more gates for registers with enables. The
tree stage copies gates out to their clusters of registers (Clock trees),
and every copy keeps the test enable.

Timing
------

The block is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at
the slow and fast corners for hold, with 5% derate early and late on cells and
nets, 10% on the macros, which have only a typical view, and 21 ps (core) or
60 ps (fabric) of setup uncertainty and 8 ps of hold uncertainty.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period of ``core_clk``
     - 689.6
   * - Setup uncertainty
     - -21
   * - Scan flop clock-to-output at SS, derated
     - -80
   * - Setup of the capturing flop
     - -25
   * - Clock OCV between launch and capture
     - -10
   * - Left for derated logic and wire
     - 553.6
   * - The same without the 5% derate
     - 527

A stage therefore has about 520 ps of logic and wire. The RTL is pipelined
to about 505 ps so that the frozen design closes with about 15 ps of setup
slack, which the kit update's 12% more M2 to M5 capacitance needs (about
10 ps on a deep multiplier path). The group syntheses were run at 560 ps with
the synthesis tool's layout estimate to leave that room.

Macros
~~~~~~

The macros' clock-to-output is about 220 ps at SS and 240 ps with the typical
view's derate, so every macro output is registered next to the macro with no
logic before the register. Every macro input comes from a register through one
multiplexer, the self-test multiplexer. The map address is the exception by
plan: it is the S2 input latch of the pass-through, so it is computed in S1
from the ports and leaves S2 from a register through the multiplexer. The
macros hang on the clock tree of the registers of their channel.

Clock trees
~~~~~~~~~~~

Each clock gets a tree of LVT buffers (``BUFx4`` to ``BUFx16f``, with
``BUFx16f`` at the root and on the upper levels), built with clock wires
priced on M5 and at most 30 ps of skew asked of the tree builder. The leaves
aim at a 60 ps slew at the registers. Before the tree is built, every clock
gate whose registers spread over more than ``CLOCK_GATE_SPAN`` (40 um, width
plus height) is split by place: the registers are grouped on a 20 um grid,
the gate keeps the largest group, and each other group gets a copy of the
gate beside it. The tree builder may copy gates further out to its own
clusters. Every copy has the gate's enable and test enable, so the function
and the scan behaviour are those of the wrapper's gate.

We split the gates because whole gates set the tree's shape. In release 1.1
145 of the 853 gates had registers spread over more than 100 um, up to
321 um, with up to three buffer levels behind the gate. These branches were
the latest in the tree, and every other branch was padded to match them, so
the register clock mean at SS was 373 ps over 8 to 9 levels and the tree
held 1,532 ``BUFx4``, 612 of them with a single load. Of the 200 worst setup
paths at SS, 194 ran between two gated branches whose common point lay two
or three cells below the port. The 5% derates on the rest of the clock path
then cost each of them up to 21 ps on top of the skew. With the gates split,
no gate lies more than 17 um from the centre of its registers, the registers
sit 7 or 8 levels below the port, and the register clock mean falls by about
20 ps (``runs/clock_tree.rst``). The cost is in the gates themselves: the
tree carries about 3,100 of them for the 853 of the netlist.

From the tree on, every stage estimates its wires from the extraction rules,
the same rules that extract the routed design (Hold repair, below). The
macros' clock pins are taken off before the tree is built, because the tree
builder would put them on a macro tree of their own. Afterwards each macro
gets a clock buffer beside its clock pin, fed from a point of its own
channel's tree that arrives early enough for the macro to be clocked ahead
of the registers around it.

The lead is chosen from both sides of the macro. Its inputs have a flat
50 ps hold check at every corner, and each input comes from one register
through one multiplexer, about 60 ps from the register's clock pin at FF. A
macro clocked with its registers therefore needs hold buffers on nearly
every input, and in the first design on this outline, whose macros arrived
22 to 39 ps after the register mean at SS, 7,936 of the 13,263 hold buffers
sat there. The same input paths use about 200 ps of the 690 ps period at
SS, so setup allows far more lead than hold needs. At the outputs a lead
only adds setup slack, and the macro's 218 ps clock-to-output covers hold.

Each macro's clock buffer (a ``BUFx12``) starts at the input of the nearest
register leaf and climbs the tree one buffer at a time, to the lowest tap
whose measured arrival puts the macro ``SRAM_CLOCK_LEAD`` (75 ps) ahead of
the register mean at SS. It stands beside the tree buffer that it taps, so
the upper net gains one pin near its own route. Setup is then repaired with
every macro at its new tap, and a macro whose inputs keep less than
``SRAM_CLOCK_SETUP_RESERVE`` (30 ps) of setup slack goes back down the tree.
Only the map tables, whose address comes from the ports through S1, come
near the reserve, and on the tree of release 1.2 none goes back. The 75 ps goal allows for the register that launches into a macro
lying up to 12 ps below the mean. The estimates after the tree come from the
extraction rules, so the goal now holds on the routed wires as well. On the
routed design of release 1.1 the leads are 44 to 91 ps at SS and 14 to 58 ps
at FF, the worst macro input keeps 8.3 ps of hold at FF on the flow's
extraction, and 6 hold buffers are left on macro inputs
(``runs/hold_padding.rst``). Release 1.0, whose tree stage priced the macro
clock wires on M5, had leads of 56 to 121 ps at SS and 1,367 such buffers.
On the routed design of release 1.2 the leads are 55 to 96 ps at SS and 15
to 57 ps at FF. The goal is met at the tree stage, and the later stages move
the taps' arrivals against the register mean by up to 21 ps.

After the tree the constraints are read again with the tree built, so that
the port budgets count from the mean arrival, and setup is repaired. Setup
repair after the tree and after global route aims at ``SETUP_SLACK_MARGIN``
(25 ps), and hold repair after global route keeps that margin, so that the
frozen design carries the 15 ps that the kit update needs (Stage budget).
A port input path shows why the hold repair must keep it: the budget counts
from the clock of a reference register, which gets no pessimism credit
against the capturing register, and the input's hold check wants two
buffers on the same path. Padded without the margin, such a path fell from
30 ps to 4 ps of setup slack.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, both times with the specified 8 ps of hold
uncertainty and no more:

#. After global route, on global-route estimates, to ``HOLD_SLACK_MARGIN``
   (5 ps). Only the end points that miss the margin are padded, each to the
   margin and no further. Where repair cannot pad a miss, because every path
   into the end point lacks the setup slack for a buffer, a buffer goes ahead
   of one load pin of the early path: the pin nearest the path's start whose
   worst setup slack at SS covers the buffer (``HOLD_MEND_SETUP_COST``,
   40 ps) and the miss, so that only the short paths through that pin slow
   down. Up to four such rounds are made.
#. After detailed route, in a stage of its own, on parasitics extracted with
   the extraction rules, to ``ROUTE_HOLD_MARGIN`` (5 ps), with setup kept.
   The changed nets are routed again, and a round that loses is undone.
   Misses left over are mended ahead of a load pin as above. The stage
   lists every end still under the margin and ends with one line of its
   worst hold against the margin, and the route check fails a stage that
   ends short of it.

The tree stage repairs no hold. Release 1.0 repaired hold there on
placement estimates that took the register clocks 13 to 22 ps and the macro
clock pins 43 to 49 ps later than the routed wires, and its repairs padded
ends that already met the margin. It carried 7,607 hold buffers, of which
5,741 were not needed on the routed wires at a 5 ps margin. The margin after
global route covers the estimate: on release 1.0's database, global-route
estimates from the extraction rules read 95% of the sampled padded inputs no
more than 3.7 ps better at FF than the routed wires, and the routed stage
takes the rest (``runs/hold_padding.rst``).

Scan inputs keep most of the hold buffers, since a chain's hops between
leaves see the full spread of the tree; the chains are ordered by leaf once
the tree is built (Test structures, above).

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, as the
sign-off command measures them, so the registers sit at their pins. The FFT
input has 276 ps of the period before the input registers, which leaves room
for the map address logic in front of S1. The pass-through outputs have 310 ps
and the drain outputs 345 ps after the output registers, so those registers
sit in the east strip and are fed from the last street stage. The AHB ports
have 1.25 ns each way on ``fab_clk``.

Modes
~~~~~

One constraint file serves the flow and the three sign-off modes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Setting
     - flow
     - ``func``
     - ``bist``
     - ``shift``
   * - ``core_clk``, ``fab_clk``
     - 689.6 ps, 2.5 ns
     - 689.6 ps, 2.5 ns
     - 689.6 ps, 2.5 ns
     - 10 ns, 10 ns
   * - ``test_mode``
     - 0
     - 0
     - 0
     - 1
   * - ``test_se``
     - free
     - 0
     - 0
     - 1
   * - Port budgets
     - as ``func``
     - as specified
     - as ``func``
     - 3 ns each way

``bist`` times the same paths as ``func``, because the self-test multiplexers'
select is registered again in every channel and a test can also start from
the register in functional operation. The flow leaves ``test_se`` free so that
the scan paths get hold repair.

Exceptions
~~~~~~~~~~

Each path between ``core_clk`` and ``fab_clk`` is bounded by a maximum delay of
one core period, ignoring clock latency, with its hold check dropped, since
every such path ends at a synchroniser or carries data that is held until a
synchronised request or acknowledge selects it. ``core_rst_n`` and
``test_bist_en`` are asynchronous inputs with the same bound. There is no
multicycle path, no false path inside one clock and no clock group.

Size
----

The first synthesis of the complete RTL counted 104,030 cells at
``LANES`` = 4, and with the pipelining that timing needed the count settled
at 108,591 for four lanes and 99,366 for two. The plan sets ``LANES`` within 2
to 4 to come nearest 80,000 synthesized cells, so the block is built with
``LANES`` = 2. The record of that run is ``runs/first_synthesis.rst``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Estimate
     - Synthesized alone
   * - Sequencer: contexts, preparation, jump, resource state
     - 24,000 with the classifier
     - 29,925
   * - Datapath at ``LANES`` = 2: classifier, pass-through, lanes
     - 27,000 at four lanes
     - 19,152
   * - Buffer: four accumulators, drain
     - 18,000
     - 46,953
   * - Control: AHB, registers, tables, self-test
     - 9,000 with the drain
     - 6,767
   * - Whole block, ``LANES`` = 2
     - 78,000
     - 99,765 cells, 15,494 um2 (98,549 cells and 19 macros, 15,313 um2 at RTL freeze)

The layout adds taps, the clock tree, scan and hold buffers, and its instance
count is reported beside the synthesized count in the README.

Floorplan
---------

The die is 1.5:1 with the long side east-west, and the core inside a margin
of 2.16 um holds the synthesized cell area and the macro area at 63%
utilization. With 15,957 um2 of cells by their LEF sizes and 23,555 um2 of
macros the core wants 62,718 um2. The die's width lands on the 54 nm site
grid only for an even number of 270 nm rows, so the core is the even row
count nearest to that area at the die's ratio: 754 rows, a core of
307.53 x 203.58 um (62,607 um2, 63.1%) and a die of 311.85 x 207.90 um,
exactly 1.5:1. ``make check-floorplan`` holds the die to 1.500 within 0.1%.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit f29a995, whose one change made the reset
bypass a kept test multiplexer after the first whole sign-off run. Any later
RTL change needs a reason from a report, a review or a failing test. The
outline fixed with it, for the specification's limits:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 311.85
     - 207.90
     - 64,833.6
   * - Core
     - 307.53
     - 203.58
     - 62,607.0

The die is exactly 1.5:1 with its long side east-west, and the core's area
is the synthesized cells of the first placement (15,957 um2 by LEF size)
and the 23,555 um2 of macros at 63.1% utilization. The first outline
(die 310.77 x 208.98 um) made the core 1.5:1 and left the die at 1.487:1, so
it was redrawn once, before closure, and the kit-update ECO keeps it.

.. code-block:: text

   +------+----+ch0+----+----+ch1+----+----+ch2+----+----+ch3+----+---+
   |      | A0 |   | A0 | A1 |   | A1 | A2 |   | A2 | A3 |   | A3 |   |
   | west | b0 |   | b2 | b0 |   | b2 | b0 |   | b2 | b0 |   | b2 | e |
   |      +----+   +----+----+   +----+----+   +----+----+   +----+ a |
   |                      street (S5 to S7, drain)                  s |
   |      +----+   +----+----+   +----+----+   +----+----+   +----+ t |
   |      | A0 |   | A0 | A1 |   | A1 | A2 |   | A2 | A3 |   | A3 |   |
   | T M M| b1 |   | b3 | b1 |   | b3 | b1 |   | b3 | b1 |   | b3 |   |
   +------+----+---+----+----+---+----+----+---+----+----+---+----+---+

The sixteen buffer macros (16.72 x 84 um) stand in eight columns of two,
flush with the core's north and south edges, which leaves a street of
35.58 um across the field. Antenna a takes columns 2a and 2a+1, with banks 0
and 1 in the left column and 2 and 3 in the right one, even banks in the
north row. The two columns of an antenna face each other across a pin channel
of 20.57 um that holds its accumulator. The north macros are MY (left) and R0
(right) and the south ones R180 and MX, so all pins face the channel and the
read-data pins face the street. The three 128x64 macros (T, M, M above) sit
on the south edge of the west region near the AHB pins, the first against the
core's west edge, mirrored (MY) so that their pins face east into the west
region, with a gap for the pin escape east of each. A quarter turn would
leave their M4 pins with no access from the router. A strip of 17.44 um on
the east edge holds the output registers. All macros have a halo of 2.16 um.
Where a channel crosses the street, a soft placement blockage of 35% keeps
cell density down, because the channel's nets meet the street's east-west
traffic there. A soft blockage of 40% also covers the last 8 um of each
channel at the die's north and south edges, where the buffers' address,
clock and control pins sit, so that the logic beside them does not crowd the
M6 tracks along the die's edge, the only horizontal layer over the macros.

Each region is sized from its own synthesized cell area to 55% of its rows,
with 1.204 times that area for scan flops, placement repair and taps, as
``make placement-growth`` measures it on the placed design (scan 14.1%,
repair 4.6% net, taps 1.8%). Inside the outline that 63% sets, the rows of
all regions hold 34,265 um2 and the placed cells fill them to 55.4% on
average, so all regions are narrowed alike and the west region is 74.03 um
wide. The placer spreads the cells evenly, and the soft blockages in the
channel mouths and at the channel ends hold those rows lower, so the west
region, the street and the east strip sit near 59% at placement and the
channels near 50%. No split of this outline puts every region at 55%; that
would take about 5% less cell area.

Each region must therefore stay at or below 60% of its rows at placement.
The bound is our own proxy for routability, not a requirement, and it is
set from the routed design. At 59% global route has no edge over its
derated capacity after its first and its last route, its first pass clears
in four of the router's five extra rounds, and the router finishes without
a violation (``runs/global_route.rst``). Release 1.1 was held to 55%, which
its regions missed by 2 to 3 points while global route still overflowed.

Pins follow the interfaces: ``fft_*``, ``core_clk`` and ``core_rst_n`` on the
west edge around the street, ``pt_*`` on the east edge above the street and
``est_*`` below it, and ``ahb_*``, ``irq``, ``test_*`` and ``fab_clk`` on the
south edge under the west region. Pins are on M4 and M5, three tracks apart.
The floorplan places them from the pin order file (``flow/pin_order.csv``),
which was generated once from the derived placement on the current outline and
is kept by hand since. Signals route on M2 to M7 (M1 is the cells' own layer),
and M1 to M4 are blocked over the macros, so long east-west buses cross the
field on M6 over them.

Power
-----

The standard-cell rails are on M1 and M2 as the platform lays them. Pairs of
VDD and VSS straps on M9, 1.2 um wide and 1 um apart, run north-south every
4.5 um, twelve pairs to each antenna's pitch with one pair over the middle
of each channel. Every crossing of a strap with a rail of its own net gets a
via stack from M2 to M9, and every crossing with a macro's M4 supply stripe
of its own net a stack from M4 to M9, so each table (16.72 um wide) and each
buffer column is crossed by three or four pairs. The block is fed at these
straps' pins, and nothing is strapped on M3 to M8.

Static IR drop is limited to 2% per rail at the typical corner with the
workload's power and 3.5 mW per 256x128 and 1.5 mW per 128x64 macro, fed
at the block's M9 pins. In the first routed design the pairs stood 18 um
apart, three to each antenna's pitch, and sign-off read 10.46% (VDD) and
9.14% (VSS) at the tables, which reached M9 through six stacks each because
M8 straps of the other net covered the rest of their crossings, and up to
2.4% in rows at a channel's macro edge, 6 to 9 um from a stack of their own
net. These things set the grid:

- The rails are 18 nm wide on M1 and M2, about 28 ohm/um together, so the
  drop along a rail grows with the square of the distance between stacks.
  Rows in the channels, next to the accumulators, draw the most. ``make
  check-floorplan`` holds every rail to at most one pair pitch between
  stacks of its own net and from its ends.
- A horizontal M8 would not help. Its straps are parallel to the rails and
  stripes, so they get no vias to them, and each one blocks the other net's
  stacks under it. The deck also wants 1 um beside any M8 or M9 edge over
  1 um long, so an M8 strap cannot run between two rails. Over the macros
  the M8 straps of the first grid blocked the other net's stacks on the M4
  stripes, so they are gone.
- A rail stack has one cut on each via layer, its M4 and M6 pads sit on
  routing tracks, and its V5 is enclosed as in the kit's own M5 to M6 via,
  so it closes one track on M4 and on M6 and a few on M3, M5 and M7. The
  first stacks had three cut columns from V6 up and pdngen's enclosure on
  V5, whose wide pads closed two to four M6 tracks and six to nine on M3,
  M5 and M7 each, and left global route 30 tracks over its capacity
  (``runs/global_route.rst``). A rail stack carries about 12 uA on average
  and up to 63 uA on the workload, twice what a cut of the three-column
  stacks carried. The kit gives no current density limits, so
  electromigration is not checked. The macro stacks keep three cut columns at a 114 nm pitch from
  V6 up, which keeps the M7 pad under the deck's 640 nm limit on horizontal
  width.
- The top level feeds the straps from above. A 1.2 um M9 strap has about
  0.33 ohm/um and carries about 3.8 mA, so with a feed on every strap at
  most 50 um apart the straps add about 0.3% to the block's own drop. The
  integration notes give the top its share.

The router's own drop analysis of the first routed design with a grid of
this pitch (0.6 um straps) rebuilt on it, at SS with its default activity
and the macro powers above, gave 2.00% (VDD) and 1.84% (VSS), against 4.3%
and 7.3% for the first grid on the same design. That is an estimate, since
the SRAM views are typical only and its standard-cell power is higher than
the workload's. Sign-off measures the drop on the routed design. With the
one-cut rail stacks it read 1.16% (VDD) and 1.09% (VSS) on a routed design
of the final grid, against 0.75% and 0.73% with three columns
(``runs/global_route.rst``), which is the price of the tracks that they
give back.

Kit update
----------

The frozen design closes with setup slack at SS to spare, keeps SLVT well
under the limit and keeps long east-west nets on M6. The kit update (no SLVT
flip-flops, no lowest drive of inverters, buffers, NAND and NOR, and 12%
more capacitance on M2 to M5) is applied by ``scripts/kit_update.py`` to a
copy of the platform, and an ECO on the routed frozen database (``eco/``)
replaces the banned cells and repairs timing with the updated kit, within
4% of instances changed beyond the banned replacements.

Banned cells
~~~~~~~~~~~~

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

The flow's own dont_use list (every ``xp`` and ``x1p`` cell, ``DFFHQx4``,
``DFFLQx4``, and RVT and SLVT flip-flops, latches and clock gates, in
``flow/config.mk``) is a design choice and no part of the release. It is not
added to the banned list, and the ECO keeps it on top of the release's list
when it repairs timing.

Verification
------------

A reference model in Python (``model/``) computes everything that the ports
show from the specification alone: the Gold sequence by plain stepping from
c_init, the comb staggering, descrambling, the phase ramp, the lane
arithmetic, saturating accumulation, collision codes and puncture, repetition
counting, drain order and status. It turns the test cases in ``tests/cases``
into vector files of register accesses, beat records and expectations, with
hashes of each resource's drain and of each record's punctured beats.

The self-checking testbench (``tb/``) plays those vectors and adds directed
tests for what needs exact timing at the ports. An assertion holds every beat
to exactly eight cycles through the pass-through. ``make bench-four-lanes``
runs the directed runs on a copy of the top built with ``LANES`` = 4. The
vector runs need vectors made for two lanes. The runs, each selected by
``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - Back-to-back 272-PRB symbols at one beat every two cycles, five
       resources on four combs, 32 repetitions, every resource drained and
       checked; prints the symbol's cycles and the lane count. Its activity
       gives the power.
   * - ``collisions``
     - Every collision code, puncture and drop, overlap, and two resources
       on one comb and offset with drops inside.
   * - ``tdd``
     - DDDSU at MU = 1, symbol 0 after the uplink slot, repetitions across
       the frame wrap with a frequency offset, a bank left armed for a passed
       slot.
   * - ``resets``
     - Each reset alone in mid-traffic, with an access or a beat in the first
       cycle after it; the AHB reset during a held-off table write; short core
       resets during open reads, writes and table halves.
   * - ``bist``, ``bist_fault``
     - Self-test from the register with traffic, refused starts, arming
       refused, a start from ``test_bist_en``, and a stuck bit placed in one
       macro model.
   * - ``errors``
     - ERROR responses, refused allocations, twelve resources at comb 12 and
       a thirteenth, a high CRB index, a half-written mask, masks rewritten
       during completion, DONE only after the drain.
   * - ``tables``
     - Table halves, map writes against the classifier, DONE clear rules.
   * - ``map_stream``
     - One symbol at one beat per cycle, with a later map word of the
       armed bank rewritten while the first word is in use.
   * - ``descriptors``
     - All 64 descriptors over two slots, two repetitions each, with symbols
       cut short, contexts retiring together and a final RE followed at once
       by the next slot's first.
   * - ``bist_every``
     - The same stuck bit in all nineteen macro models, every comparator
       reporting it.
   * - ``queues``
     - COMMAND after a bank register write, every bank register and the
       unused words below 0x080 (``command_read``). Three REs of one row to
       one bank at cycles 0, 3 and 6 from two and from three resources, then
       the second and third swept over cycles 1 to 9 (``queue_gaps``). The
       last RE of a 39-PRB symbol and two REs of the next symbol right behind
       it on one bank, and five REs on one bank across a skipped PRB
       (``queue_boundary``). Four one-PRB resources that complete in falling
       index order while a 100-PRB resource drains, and drain lowest index
       first (``drain_order``). Slots of interleaved comb-4 and comb-2
       resources in clusters of three PRBs with one PRB skipped between
       them, sent with random idle cycles and again one frame later with
       eight idle cycles before every beat, whose drained words must be
       equal (``queue_stress``). Each part also runs alone under its own
       name.

The sign-off command runs the bench in Verilator, draws mutants of the RTL,
and from RTL freeze on measures coverage. One drawn mutant is not caught,
and no test at the ports can catch it: it shortens the settle of CLEAR_BUSY
after CLEAR_START by two core cycles. Any two register accesses reach the
core at least one handshake round trip apart, about 18 core cycles, so its
window cannot be observed.
