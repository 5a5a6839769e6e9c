Rebec-PRS interface
===================

Rebec-PRS sits inline between the FFT front end and the demodulator. This
document gives what is seen at its ports and registers, with enough detail to
verify the block from outside. The internal structure is in the plan
(``doc/plan.rst``).

All times are in cycles of the clock named. Numbers are decimal unless written
with ``0x``. A field written ``[h:l]`` is a bit range of the word it belongs to.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Port
     - Edge
     - Use
   * - ``core_clk``
     - west
     - Core clock, 1.45 GHz (689.6 ps). All datapath, registers and tables.
   * - ``core_rst_n``
     - west
     - Core reset, active low, asynchronous at the port. It is synchronised
       in the core domain and acts as a synchronous reset.
   * - ``fab_clk``
     - south
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``. AHB slave only.
   * - ``ahb_hresetn``
     - south
     - AHB reset, active low, synchronous to ``fab_clk``. Resets the AHB slave
       on the same edges as the rest of the fabric.

The core reset passes a two-stage synchroniser and one distribution register.
When ``core_rst_n`` falls, the core is in reset from the third rising edge of
``core_clk`` after the fall. When it rises between two edges, the core leaves
reset on the third rising edge after the rise, and the input registers sample
the FFT port normally from the fourth rising edge on. Because the pin is
asynchronous, each of these counts can be one edge later. A reset pulse must
last at least two core cycles to be seen. With ``test_mode`` high the
synchroniser is bypassed and ``core_rst_n`` drives the internal reset
directly.

FFT input (west)
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Meaning
   * - ``fft_valid``
     - 1
     - A beat is present. There is no back pressure.
   * - ``fft_data``
     - 128
     - One subcarrier for four antennas. Antenna *a* occupies
       ``fft_data[32a+31:32a]`` as {I[15:0], Q[15:0]}, two's complement.
   * - ``fft_frame``
     - 10
     - System frame number, 0 to 1023.
   * - ``fft_slot``
     - 8
     - Slot within the frame, 0 to 10 x 2^MU - 1.
   * - ``fft_symbol``
     - 4
     - OFDM symbol within the slot, 0 to 13.
   * - ``fft_prb``
     - 12
     - Common resource block index, counted from point A.
   * - ``fft_sc``
     - 4
     - Subcarrier within the PRB, 0 to 11.

The subcarrier index is k = 12 x ``fft_prb`` + ``fft_sc``. Within a symbol the
FFT delivers the subcarriers of the active bandwidth part in increasing order
of k, with no gaps inside the PRB range of any armed resource. Symbols arrive
in time order, but any symbol may be missing (uplink slots and symbols in TDD).
If a symbol ends before the last RE of a resource anyway, the resource's
context retires when a beat of another symbol arrives.
At ``LANES`` = 4 a beat may come in every cycle. At ``LANES`` = 2 PRS beats
must be at least two cycles apart (see Overrun). The first beats of two
symbols that carry PRS must be at least 288 core cycles apart, which is the
time preparation needs for twelve contexts with all 64 descriptors armed.

Pass-through (east, above the street)
-------------------------------------

Every beat sampled on the FFT port appears on the pass-through port exactly
eight cycles later. A beat sampled at rising edge t is driven from edge t+7 and
sampled by the demodulator at edge t+8. This holds for every beat, in every
state of the engine, self-test included.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Meaning
   * - ``pt_valid``
     - 1
     - Copy of ``fft_valid``. Low while the core is in reset.
   * - ``pt_data``, ``pt_frame``, ``pt_slot``, ``pt_symbol``, ``pt_prb``,
       ``pt_sc``
     - as input
     - Copies of the input fields, unchanged.
   * - ``pt_puncture``
     - 1
     - The RE belongs to an active PRS resource and the collision map gives
       code 1 for it, so the demodulator must treat it as punctured.

Estimate drain (east, below the street)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Meaning
   * - ``est_valid``
     - 1
     - A word is present. There is no back pressure.
   * - ``est_data``
     - 128
     - Four accumulated slots of one antenna. Slot position p (0 to 3)
       occupies ``est_data[32p+31:32p]`` as {I[15:0], Q[15:0]}.
   * - ``est_resource``
     - 6
     - Descriptor index of the resource.
   * - ``est_antenna``
     - 2
     - Antenna of the word.
   * - ``est_word``
     - 10
     - Word index within the resource, 0 to 3N-1 (N PRBs).
   * - ``est_last``
     - 1
     - The final word of the resource (word 3N-1 of antenna 3).

A completed resource is drained word by word, antenna-minor: word w of
antennas 0, 1, 2 and 3, then word w+1. Word w of a resource holds slots
4w to 4w+3 counted from its first subcarrier 12 x P_start, so slot position p
of word w is subcarrier k = 12 x P_start + 4w + p. ``est_valid`` drops for a
cycle wherever the drain has to wait for a bank, but words are never
reordered. One resource is drained at a time, the lowest pending index first.
Each word read is written back as zero, so a drained resource leaves its slots
at zero.

AHB-Lite slave and interrupt (south)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Meaning
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 1, 13, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 1, 1, 32
     - Slave outputs, each driven from a register.
   * - ``irq``
     - 1
     - Interrupt, level, active high, driven from a ``fab_clk`` register.

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY.
Only word transfers are served: ``ahb_hsize`` other than 2 or
``ahb_haddr[1:0]`` other than 0 gets an ERROR response without reaching the
core. Every other transfer crosses to the core, so its data phase is extended
with ``ahb_hreadyout`` low until the core answers, typically 5 to 9 fabric
cycles for a register and longer for a table word whose macro is busy. An
ERROR response takes the usual two cycles, the first with ``ahb_hreadyout``
low. Write data is taken in the first cycle of the data phase.

``irq`` is high while any enabled sticky status bit is set, or while DONE
interrupts are enabled and any done bit is set (see IRQ_ENABLE). It follows the
core state within four fabric cycles, and it is low from the first
``fab_clk`` edge with ``ahb_hresetn`` low until the reset ends.

Test (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Meaning
   * - ``test_mode``
     - 1
     - Scan test. Bypasses the core reset synchroniser. Low in use.
   * - ``test_se``
     - 1
     - Scan enable, also the test enable of every clock gate.
   * - ``test_si``, ``test_so``
     - 17, 17
     - Scan chains. Chains 0 to 15 are in the core domain, chain 16 in the
       fabric domain. The chains are stitched in the layout. In the RTL the
       outputs are tied low.
   * - ``test_bist_en``
     - 1
     - Asynchronous. A rising edge starts the memory self-test
       unconditionally. A rising edge while a test runs has no effect.
   * - ``test_bist_done``
     - 1
     - High from the end of a self-test until the next one starts.
   * - ``test_bist_fail``
     - 1
     - With ``test_bist_done``: some macro failed in the last self-test.

Register map
------------

Byte addresses are ``ahb_haddr[12:0]``. Registers are 32 bits and live in the
core domain. Access types: RW read and write, RO read only (writes are
ignored), W1C write one to clear, WO write only (reads return 0). Bits
without a field read as 0 and ignore writes. An address that is not listed
gets an ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5052_01LL
     - [31:16] 0x5052, [15:8] revision 1, [7:0] ``LANES`` (LL).
   * - 0x004
     - CONFIG
     - RW
     - 0
     - [1:0] MU, numerology, giving 10 x 2^MU slots per frame.
       [27:16] BWP_START, common resource block index of the bandwidth
       part's first PRB.
   * - 0x008
     - COMMAND
     - WO
     - 0
     - [0] BIST_START. [1] CLEAR_START, ignored while the self-test runs
       and when the same write starts the self-test. If that write's
       BIST_START is refused, the clear starts.
   * - 0x00C
     - CLEAR_RANGE
     - RW
     - 0
     - [7:0] FIRST_BLOCK, [15:8] LAST_BLOCK.
   * - 0x010
     - STATUS
     - W1C, RO
     - 0
     - Sticky, W1C: [0] OVERLAP, [1] MAP_RESERVED, [2] MISS, [3] OVERRUN,
       [4] CONTEXT_LIMIT, [5] REFUSED, [6] SATURATED, [7] BIST_REFUSED,
       [8] ARM_REFUSED, [9] BIST_DONE. Read only: [16] BIST_RUNNING,
       [17] BIST_FAIL, [18] DRAIN_BUSY, [19] CLEAR_BUSY, [20] ACTIVE,
       [21] BANK0_ARMED, [22] BANK1_ARMED.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [9:0] enable for STATUS[9:0]. [31] DONE_ENABLE.
   * - 0x018
     - REFUSED_INDEX
     - RO
     - 0
     - [5:0] descriptor index of the last refused resource.
   * - 0x01C
     - OVERRUN_COUNT
     - W1C
     - 0
     - [15:0] overrun beats, saturating at 0xFFFF. Writing any value with
       bit 0 set clears it.
   * - 0x020, 0x024
     - DONE_LO, DONE_HI
     - W1C
     - 0
     - Done bit of descriptors 0 to 31 and 32 to 63.
   * - 0x028, 0x02C
     - SAT_LO, SAT_HI
     - W1C
     - 0
     - Saturation bit of descriptors 0 to 31 and 32 to 63.
   * - 0x030, 0x034
     - PENDING_LO, PENDING_HI
     - RO
     - 0
     - Complete but not yet done: waiting for or in the drain.
   * - 0x040
     - BANK0_SLOT
     - RW
     - 0
     - [7:0] SLOT, [17:8] FRAME: the slot that bank 0 is armed for.
   * - 0x044, 0x048
     - BANK0_MASK_LO, BANK0_MASK_HI
     - RW
     - 0
     - Active mask of bank 0: bit d arms descriptor d.
   * - 0x04C
     - BANK0_ARM
     - RW
     - 0
     - [0] ARMED.
   * - 0x050 to 0x05C
     - BANK1_SLOT, BANK1_MASK_LO, BANK1_MASK_HI, BANK1_ARM
     - RW
     - 0
     - As for bank 0.
   * - 0x080 + 4m
     - BIST_MACRO_m
     - RO
     - 0
     - Self-test result of macro m, 0 to 18. [0] FAIL, [6:4] ELEMENT of the
       first failing read, [15:8] its ADDRESS.
   * - 0x400 to 0x7FF
     - DESCRIPTOR
     - table
     - none
     - Descriptor table, 128 words of 64 bits (macro contents, not reset).
   * - 0x800 to 0xBFF
     - MAP0
     - table
     - none
     - Collision map of bank 0, 128 words of 64 bits.
   * - 0xC00 to 0xFFF
     - MAP1
     - table
     - none
     - Collision map of bank 1, 128 words of 64 bits.

Macro numbers m for BIST_MACRO: 4a + b for the buffer macro of antenna a and
bank b (0 to 15), 16 for the descriptor table, 17 and 18 for map banks 0 and 1.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Set when
   * - OVERLAP
     - an RE matched two or more active contexts. The lowest descriptor index
       takes it.
   * - MAP_RESERVED
     - an RE that matches a context read code 3 from the collision map.
   * - MISS
     - a beat arrived with a tag later than the prepared symbol, or with the
       prepared tag before preparation had finished. The prepared symbol is
       the earliest armed symbol after the last beat, so an armed symbol that
       never arrives sets MISS. The beat's symbol is passed through
       unaccumulated. After a core reset and until the first beat, every
       armed symbol counts as after the last beat.
   * - OVERRUN
     - at ``LANES`` = 2, an RE that would be accumulated came in the cycle
       after an accumulated RE. It is passed through, not accumulated, and
       counted.
   * - CONTEXT_LIMIT
     - more than twelve descriptors that are not refused carry one symbol.
       Descriptors are taken in index order and a refused one takes no
       context. The first one beyond twelve that is not refused sets the bit,
       and the descriptors after it are neither refused nor counted.
   * - REFUSED
     - preparation refused a resource whose block range does not fit in the
       buffer, whose comb offset is not below its comb, whose PRB count is 0
       or above 275, or whose jump 1600 + 2 x m_first would reach 2^15, with
       m_first = 12 x P_START / comb the element of its first subcarrier.
       REFUSED_INDEX names it.
   * - SATURATED
     - a lane output or an accumulated slot saturated. SAT names the
       resource. Only accumulated REs count.
   * - BIST_REFUSED
     - a BIST_START command was refused.
   * - ARM_REFUSED
     - a write of ARMED = 1 came while the self-test runs.
   * - BIST_DONE
     - a self-test ended.
   * - ACTIVE (RO)
     - contexts are active or prepared, or a repetition is being counted. A
       prepared symbol holds ACTIVE even if preparation refused all its
       descriptors. A resource that waits for its next repetition does not
       hold it, so a self-test taken then clears its count and sums.
   * - DRAIN_BUSY (RO)
     - a resource is being drained, from the start of its drain until its
       DONE bit is set. The resources that wait show in PENDING.

Descriptor format
~~~~~~~~~~~~~~~~~

Descriptor d occupies table words 2d (word 0) and 2d+1 (word 1). Word w is at
byte address 0x400 + 8w: its low half [31:0] at +0 and its high half [63:32]
at +4.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Word, bits
     - Field
     - Meaning
   * - 0 [11:0]
     - P_START
     - First PRB of the resource, common resource block index.
   * - 0 [20:12]
     - N
     - Number of PRBs, 1 to 275.
   * - 0 [22:21]
     - COMB
     - Comb size code: 0 gives 2, 1 gives 4, 2 gives 6, 3 gives 12.
   * - 0 [26:23]
     - K_OFFSET
     - Comb offset of the resource, below the comb size.
   * - 0 [40:27]
     - SYMBOLS
     - Symbol mask: bit l set for each symbol l of the slot that carries
       the resource.
   * - 0 [52:41]
     - N_ID
     - Sequence identity, 0 to 4095.
   * - 0 [57:53]
     - REPETITIONS
     - Repetitions to accumulate, minus one (0 gives 1, 31 gives 32).
   * - 0 [60:58]
     - SCALE
     - Right shift after rotation, 0 to 7.
   * - 1 [7:0]
     - BASE_BLOCK
     - First block B of the resource's slots in the buffer.
   * - 1 [23:8]
     - PHASE0
     - Phase at the first subcarrier of the reference symbol.
   * - 1 [39:24]
     - STEP_SC
     - Phase step per subcarrier.
   * - 1 [55:40]
     - STEP_SYM
     - Phase step per symbol.

Other bits are ignored and read back as written.

Collision-map format
~~~~~~~~~~~~~~~~~~~~

A map bank holds 2 bits for each PRB of each symbol of one slot. For symbol l
and PRB offset p = ``fft_prb`` - BWP_START (0 to 287), the code sits in word
9l + floor(p / 32), bits [2(p mod 32)+1 : 2(p mod 32)]. Words 126 and 127 are
not used. A PRB below BWP_START or at offset 288 or more has code 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Outcome for an RE that matches an active context
   * - 0
     - No collision: accumulate, no flag.
   * - 1
     - PRS wins over PDSCH: accumulate and set ``pt_puncture``.
   * - 2
     - Another signal wins: the PRS RE is dropped, no flag.
   * - 3
     - Reserved: treated as 2 and sets MAP_RESERVED.

An RE that matches no active context is never flagged or dropped, whatever
its code. The map bank used for a beat is the armed bank whose SLOT and FRAME
equal the beat's tags. If no armed bank matches, every code is 0.

Operation
---------

Arming a slot
~~~~~~~~~~~~~

Firmware fills a bank for a slot: the descriptors it uses, the bank's
collision map, BANKj_SLOT and both halves of BANKj_MASK, and then writes
BANKj_ARM with ARMED = 1. Preparation ignores a bank whose ARMED bit is clear,
so a half-written mask is never used. While a bank is armed, writes to its
SLOT and MASK registers get an ERROR response and change nothing. A bank must
be armed at least 400 core cycles before the first beat of the first symbol
that it arms, so that preparation can finish. Two banks serve PRS in
consecutive slots: the bank of slot S is free again five core cycles after
the first beat of slot S + 1 is sampled, and firmware refills it for slot
S + 2 during slot S + 1.

The hardware clears ARMED five core cycles after it samples the first beat of
a later slot. Later
means that the beat's slot count, frame x 10 x 2^MU + slot, lies 1 to
512 x 10 x 2^MU - 1 slots after the bank's, modulo 1024 frames. A bank is so
disarmed once its slot has passed and cannot match again when the frame number
wraps. The self-test also clears both banks (SLOT, MASK and ARMED).

Sequence and phase
~~~~~~~~~~~~~~~~~~

The engine follows TS 38.211, section 7.4.1.7. For each symbol l of slot
n_s carrying resource d:

- c_init = (2^22 x floor(N_ID / 1024) + 2^10 x (14 x n_s + l + 1) x
  (2 x (N_ID mod 1024) + 1) + (N_ID mod 1024)) mod 2^31.
- The Gold sequence c(n) is that of TS 38.211, section 5.2.1, with Nc = 1600.
- The symbol's comb offset is (K_OFFSET + k'(l - l_start)) mod comb, with k'
  from the staggering table of TS 38.211, section 7.4.1.7.3, and l_start the
  lowest symbol in SYMBOLS. For l - l_start of 12 or more the table is taken
  modulo 12.
- An RE at subcarrier k of the resource (P_START <= PRB < P_START + N, and
  k mod comb equal to the symbol's offset) carries sequence element
  m = floor(k / comb), which uses c(2m) and c(2m+1).

The engine removes the QPSK symbol by a rotation of -(pi/4 + q x pi/2), where
the quadrant q is 0, 1, 2 and 3 for (c(2m), c(2m+1)) = (0,0), (1,0), (1,1) and
(0,1). The pi/4 part is left to the phase: firmware adds 0xE000 to PHASE0 for
an exact conjugate. So the lane first multiplies the sample by (-j)^q, which
is sign and swap only.

The phase of an RE, in units of 2^-16 turn, is

  phase = PHASE0 + STEP_SC x (k - 12 x P_START) + STEP_SYM x n  (mod 2^16)

where n is the symbol time since the resource's reference symbol. The
reference symbol is the first symbol prepared for the resource since its done
bit was last cleared (or since reset). With A = (frame x 10 x 2^MU + slot) x
14 + symbol, n = (A - A_ref) modulo 1024 x 10 x 2^MU x 14, so n counts slots
and frames that passed without a beat.

Sine and cosine come from a quarter-wave table indexed by p = phase[15:4].
With T[i] = round(32767 x sin(2 pi (i + 0.5) / 4096)) for i = 0 to 1023,
sin(p) is T[p mod 1024] in quadrant p[11:10] = 0, T[1023 - p mod 1024] in
quadrant 1, and the negatives of these in quadrants 2 and 3.
cos(p) = sin((p + 1024) mod 4096).

Lane arithmetic
~~~~~~~~~~~~~~~

For each antenna with sample (I, Q):

1. (u_I, u_Q) = (I, Q), (Q, -I), (-I, -Q) or (-Q, I) for q = 0, 1, 2, 3
   (17-bit, so -(-32768) is exact).
2. v_I = u_I x cos - u_Q x sin, v_Q = u_I x sin + u_Q x cos.
3. out = (v + 2^(14 + SCALE)) >> (15 + SCALE), arithmetic shift, then
   saturated to -32768 to 32767. Saturation sets the resource's SAT bit.
   Only accumulated REs pass the lanes, so an RE that is dropped, lost to
   overlap, an overrun or blocked sets neither SAT nor SATURATED.

Accumulation
~~~~~~~~~~~~

Subcarrier k of a resource has buffer slot s = 16 x BASE_BLOCK + (k - k0),
with k0 = 16 x floor(12 x P_START / 16). Slot s of antenna a lies in macro
4a + s[3:2], row s[11:4], position s[1:0]. Each lane output is added to its
slot, I and Q apart, each saturating at 16 bits, and saturation sets the
resource's SAT bit. A resource needs ceil((12 x (P_START + N) - k0) / 16)
blocks from BASE_BLOCK on, and preparation refuses it unless they end at or
below block 255.

Every descriptor that an armed bank's mask selects and whose SYMBOLS holds the
symbol gets a context for it, complete and done ones included, except refused
descriptors and those beyond the twelfth. So the REs of complete and done
resources are still matched, flagged and counted against the limit of
twelve. An RE of
a matching context is accumulated when its map code is 0 or 1, it is not an
overrun, its resource is neither complete nor done and no self-test runs. Whatever
the outcome, every beat that matches a context steps that context's sequence
and phase, so an RE that is lost to overlap, a collision, overrun or
completion leaves the later REs correct.

Repetitions, done and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A resource counts a repetition when the context of the last symbol in its
SYMBOLS mask retires (after its last RE, or when the next symbol's contexts
replace it), if at least one RE of the resource was accumulated since the
previous count. When the count reaches REPETITIONS + 1 the resource becomes
complete: it stops accumulating, its PENDING bit is set and it is queued for
the drain. The DONE bit is set, and can raise the interrupt, only after the
drain's last clearing write, so a done resource is fully drained and its slots
are zero. Firmware clears DONE (write one) before it reuses the descriptor,
which also clears its count and reference symbol. Writing one to a DONE bit
that is not set has no effect, and neither does a mask write: the engine
itself never writes the masks.

CLEAR_START zeroes blocks FIRST_BLOCK to LAST_BLOCK (nothing if LAST_BLOCK is
below FIRST_BLOCK) in all sixteen buffer macros, at the lowest priority of
each bank. CLEAR_BUSY is high until it ends. A CLEAR_START while a clear runs
stops that clear and starts one of the current CLEAR_RANGE, and blocks of the
earlier range that it had not reached keep their contents. Firmware clears
the blocks it will use after reset.

Overrun
~~~~~~~

At ``LANES`` = 2 each lane serves two antennas on alternate cycles. An RE
that would be accumulated is an overrun when the cycle before accumulated an
RE, so an RE right after an overrun or a dropped RE is accumulated. At
``LANES`` = 4 no overrun can occur.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test runs March C+ with solid backgrounds over all 19 macros in
parallel at core clock: up (w0); up (r0, w1, r1); up (r1, w0, r0);
down (r0, w1, r1); down (r1, w0, r0); down (r0). Elements are numbered 0 to 5
in this order. The 128-word macros skip addresses 128 to 255. It takes
3,600 core cycles and leaves every word of every macro at zero.

BIST_START is refused (BIST_REFUSED set, nothing else happens) while a bank
is armed, ACTIVE is set, a resource is pending or draining, a block clear
runs, an accumulation is still in a bank queue, or a self-test runs. A rising
edge on ``test_bist_en`` starts the test with no such check. While it runs the
pass-through forwards every beat with ``pt_puncture`` low, nothing is
accumulated, ``est_valid`` stays low, table accesses get ERROR and writes of
ARMED = 1 get ERROR and set ARM_REFUSED. A beat that arrives while the test
runs sets no status bit. Writes of SLOT and MASK to a bank that is not armed,
and writes of ARMED = 0, are carried out, and the end of the test clears
them.

At its end the test sets BIST_DONE and the BIST_MACRO results, drives
``test_bist_done`` high and ``test_bist_fail`` from the results, and clears
the bank registers, the repetition counts, reference symbols, PENDING and
DONE bits, the drain queue and the held map word. OVERRUN_COUNT, SAT, the
sticky status bits and both table holding registers are kept. Tables and maps
must then be rewritten.

Table access
------------

Table words are 64 bits and pass through two holding registers in the core,
one for writes and one for reads.

- A low-half write stores the half and its word address in the write holding
  register, replacing what was there, and completes at once.
- A high-half write to the word held there commits the whole word to the
  macro, empties the write holding register and completes when the word is
  written. A high-half write with no matching low half gets ERROR, writes
  nothing and leaves the write holding register as it was, so a second high
  half needs a new low half.
- A low-half read reads the word from the macro, returns bits [31:0] and keeps
  bits [63:32] with the word address in the read holding register.
- A high-half read of the word held there returns the held half without a
  macro access. Any other high-half read reads the macro.
- A commit to the word in the read holding register clears that register.

Requests that can meet
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Firmware write against the classifier's read of the same map word
     - The classifier has the port. The write commits in the next free cycle
       and clears the held map word if it is the same word, so the next RE
       that uses the word reads the new code. REs read before the commit use
       the old code.
   * - AHB access against preparation on the descriptor port
     - Preparation has the port. The AHB access waits, at most one scan of
       128 words plus 64 cycles. A descriptor committed before preparation
       reads it is used; firmware must not change an armed descriptor, and if
       it does, which version a symbol uses is free.
   * - Drain against accumulation on a bank
     - Accumulation has the port. The drain waits and ``est_valid`` drops.
       They never touch the same word, since a complete resource no longer
       accumulates.
   * - Block clear against accumulation or drain
     - The clear waits. Firmware must not clear the blocks of an armed or
       pending resource; the outcome is then free.
   * - CLEAR_START against a running clear
     - The running clear stops and a clear of the current CLEAR_RANGE starts.
       Blocks of the earlier range that it had not reached keep their
       contents.
   * - Arming against done
     - The engine sets DONE and firmware writes masks and DONE, so they never
       write the same bit. A DONE clear and the setting of DONE for the same
       descriptor in one cycle leave DONE set.
   * - BIST_START against armed banks or work in progress
     - Refused, as above. Arming during the self-test is refused.
   * - Table halves around a core reset
     - The core reset clears both holding registers, so a high half after a
       core reset gets ERROR.
   * - Table halves around an AHB reset
     - The core keeps its holding registers, so the second half of a word
       may follow an AHB reset.
   * - Two banks armed for the same slot
     - Bank 0 is used for the map, and both banks' masks arm descriptors.

Crossing and resets of one domain
---------------------------------

Every access crosses from ``fab_clk`` to ``core_clk`` with a four-phase request
and acknowledge, each through a two-stage synchroniser. The fabric side holds
address, data and direction until the acknowledge. The core side copies them
when it takes the request, carries out the access, and then raises the
acknowledge with the response and read data, held until the request falls.

``ahb_hresetn`` alone
  The slave returns to idle with ``ahb_hreadyout`` high and the request low.
  An access that the core has taken is finished by the core: a write is done,
  read data is dropped, and no acknowledge is raised for it if the request
  fell first. After the reset the fabric side waits four fabric cycles, then
  until it sees the acknowledge low, before it raises a new request. A
  transfer that arrives meanwhile is held with ``ahb_hreadyout`` low and then
  carried out. Configuration, tables and traffic in the core are untouched.

``core_rst_n`` alone
  Every register of the register map returns to its reset value, and the
  pipelines, contexts, counts and holding registers clear. Descriptor, map
  and buffer contents stay. The self-test results and ``test_bist_done``
  clear as well. ``pt_valid`` and ``est_valid`` are low and FFT beats are ignored until the reset ends (see
  Clocks and resets). The acknowledge, response and read-data registers of the
  crossing are not reset. While the core is in reset it answers every request
  with ERROR, and after the reset it answers a request that is still high with
  ERROR, so no access hangs and none completes OKAY with cleared data.
