SRAM clocks ahead of their registers
====================================

The 19 SRAMs of ``rebec_prs`` are clocked from the register tree of their
channel. Their views carry a flat 50 ps hold and 50 ps setup check at every
corner, and every SRAM input comes from one register through the self-test
multiplexer, so an SRAM that is clocked after its registers needs hold
padding on nearly every data and address input. Until now the SRAM clock
buffer (a ``BUFx4`` beside the clock pin) was fed from the input of the
nearest register leaf. It drove the 25 fF pin slowly enough that the SRAMs
were clocked 22 to 39 ps after the register mean at SS, and 7,936 of the
13,263 hold buffers of the routed design padded SRAM inputs.

Fix
---

After the tree is built and the constraints are read again,
``flow/cts_repair.tcl`` moves each SRAM clock buffer, now a ``BUFx12``, up the
tree from its leaf. For each tree buffer on the way up it predicts the SRAM
arrival from the measured arrival at that buffer's input plus the SRAM
buffer's own delay, and it takes the lowest tap that puts the SRAM
``SRAM_CLOCK_LEAD`` ahead of the register mean at SS. The SRAM buffer is
placed beside the tree buffer whose input net it taps, so the upper net gains
one 1.2 fF pin next to its own route and the SRAM buffer drives the long wire
to the macro. Where the longer wire left an SRAM short of the goal, it goes
one level higher if that lands closer to the goal. Setup is then repaired
with every SRAM at its new tap, and an SRAM whose inputs still have less
setup slack than ``SRAM_CLOCK_SETUP_RESERVE`` (30 ps) is taken back down the
tree. The usual setup and hold repair follows.

The goal is 75 ps at SS on the tree stage's placement estimates. At FF the
SRAM hold check asks for 66 ps (50 ps in the view and the flow's 16 ps of
hold uncertainty at SRAM clock pins), and a register and multiplexer path
takes about 60 ps from the register's clock pin. With the launching register
up to 12 ps below the mean, an SRAM needs about 20 ps of lead at FF on
routed wires. The tree stage, whose estimates put the SRAMs 7 to 22 ps later
than routing does, needs about 40 ps at FF to repair no SRAM input, and the
lead at FF is a little over half the lead at SS. A goal of 60 ps left 1,059
SRAM hold buffers, 75 ps left 523.

The lead costs setup at the SRAM inputs ps for ps, but those paths also lost
their hold buffers. After routing they keep 46 to 164 ps of setup slack at
SS with OCV and uncertainty, against 23 to 155 ps before. Only the two map
tables, whose address is computed in S1 from the ports, had less than the
reserve at the goal, and the tree stage took them down:

.. code-block:: text

   [INFO FLW-0955] u_buffer.g_antenna\[0\].u_acc.g_bank\[0\].u_bank.u_ram.u_macro clocked 60.8 ps ahead at SS from clknet_6_10_0_core_clk, setup slack 113.4 ps
   [INFO FLW-0955] u_control.u_desc_table.u_ram.u_macro clocked 93.4 ps ahead at SS from clknet_4_2__f_core_clk, setup slack 113.0 ps
   [INFO FLW-0956] u_control.g_map_bank\[0\].u_map_bank.u_ram.u_macro taken down the tree, 13.3 ps of setup slack at the goal
   [INFO FLW-0956] u_control.g_map_bank\[1\].u_map_bank.u_ram.u_macro taken down the tree, 11.7 ps of setup slack at the goal

The clock report (``scripts/clock_report.tcl``) counted the SRAMs as
registers, since the fakeram Liberty does not mark them as macros. They are
now left out by their block view. All figures below use the corrected
report, the baseline's re-run on its saved database.

Hold buffer count
-----------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) counts the buffers that
timing repair added for hold (``hold<N>``) in the newest database after the
tree, and follows each one's fan-out through buffers and logic to the first
register, macro or port. A buffer is counted on SRAM inputs if any input it
pads is an SRAM pin, else on scan inputs if any is an ``SI`` pin, else on
other paths. With a routed database it also reads the extracted parasitics
and takes buffers off, in order of delay, where every hold check they pad
keeps a slack of at least 0 ps (or the 5 ps repair margin) at both corners.
That estimate ignores the slew and load changes of the removal.
``make hold-buffers-bad`` runs the count on the floorplan database, which has
no hold buffer, and must fail. It did.

Runs
----

Every run is at full size on the current 1.5:1 outline, at 8 threads, on a
machine shared with other runs. The last run was made twice, the second time
from its commit with the floorplan and placement redone, and gave the same
reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
   * - baseline
     - 68613c9
     - ``make THREADS=8 final``
   * - 60 ps, first step rule
     - b372119
     - ``make THREADS=8 grt``, then ``make THREADS=8 final``
   * - 60 ps, closer step
     - 0acdd3b
     - ``make THREADS=8 final``
   * - 75 ps
     - 31ddd4c
     - ``make THREADS=8 final``

.. list-table:: Routed design, the flow's final-stage figures (ps unless given)
   :header-rows: 1

   * - Figure
     - Baseline
     - 60, first rule
     - 60, closer step
     - 75
   * - Hold buffers
     - 13,263
     - 6,293
     - 6,515
     - 6,150
   * - on SRAM inputs
     - 7,936
     - 739
     - 1,059
     - 523
   * - on scan inputs (SI)
     - 2,622
     - 2,619
     - 2,632
     - 2,625
   * - on other paths
     - 2,705
     - 2,935
     - 2,824
     - 3,002
   * - not needed on routed wires
     - 7,636
     - 5,653
     - 5,862
     - 5,457
   * - there only for the 5 ps margin
     - 1,381
     - 807
     - 833
     - 777
   * - SRAM lead at SS
     - -38.5 to -21.9
     - 66.8 to 102.3
     - 50.7 to 92.0
     - 34.8 to 103.1
   * - SRAM lead at FF
     - -22.2 to -11.2
     - 33.2 to 52.2
     - 25.0 to 48.1
     - 17.1 to 54.0
   * - Register latency spread, SS and FF
     - 37.5, 28.5
     - 35.5, 25.9
     - 36.0, 28.0
     - 37.7, 29.2
   * - Port registers from the mean, SS and FF
     - 11.1, 9.4
     - 10.4, 8.7
     - 13.5, 10.2
     - 9.2, 8.3
   * - Setup WNS at SS, TNS (ns)
     - -5.2, -0.005
     - +7.0, 0
     - +11.5, 0
     - +14.8, 0
   * - Setup WNS at FF
     - +175.7
     - +178.2
     - +176.2
     - +182.3
   * - Hold WNS at SS
     - +19.9
     - +8.6
     - +14.4
     - +21.5
   * - Hold WNS at FF, TNS (ns)
     - +2.3, 0
     - -5.6, -0.006
     - -1.9, -0.002
     - +2.0, 0
   * - Global route, tracks over derated capacity (edges)
     - 137 (135)
     - 128 (127)
     - 149 (147)
     - 117 (116)
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Tree, global route, detailed route, final (s)
     - 114, 50, 34, 69
     - 112, 55, 40, 74
     - 168, 37, 46, 75
     - 195, 37, 37, 74

Every hold buffer is added by the repair at the tree stage or at global
route, so the counts are the same at global route. There the 75 ps run had
+8.4 ps of setup at SS and +6.2 ps of hold at FF (baseline +7.9 and +6.9).
With its extra setup repair the tree stage took 112 to 195 s, against 114 s
before, on a shared machine. ``make check-route``,
``make check-scan`` and ``make equivalence`` pass on the 75 ps run. The clock slew at the SRAM pins
is at most 59.8 ps at SS, on the two SRAMs whose buffer drives 60 um of wire.

The lead took nearly all of the SRAM padding away and left the register
skew where it was. The SRAM inputs now keep 16 to 46 ps of hold slack
after routing (2 to 19 ps before). Global route overflows a little less, but
not by the share of hold buffers removed, so they are not its main cause.

Hold margin
-----------

After routing, every input that has a hold buffer keeps at least 5 ps of
hold slack at FF and nearly all at least 10 ps, because buffer delays come
in steps of 10 to 20 ps. About 780 buffers are there only for the 5 ps
margin. The endpoints that missed hold in the 60 ps runs had no buffer: the
global-route estimate had put them above the margin, and the routed wires
took 7 ps or more off them. A smaller margin would trade buffers for more
such misses, so it stays at 5 ps.

Nearly all SRAM-input buffers that are left (508 of 523) are not needed on
the routed wires. The tree stage repairs hold on placement estimates, which
put the SRAMs 7 to 22 ps later than routing does, and no later stage removes
a buffer.

Open and unchecked
------------------

- The 60 ps runs each missed hold at FF on one endpoint that is not an SRAM
  input: a scan hop at
  ``u_buffer.g_antenna[2].u_acc.g_bank[0].u_bank.sat_resource_q[1]``
  (-1.9 ps), and ``fft_prb[9]`` to ``u_datapath.u_input_stage.prb_offset_q[9]``
  (-5.6 ps). Repair could not pad the latter, since the same register has
  22.9 ps of setup slack from ``fft_prb[4]``, and its input delay counts from
  a reference register that routed 16 ps below the register mean at FF. The
  75 ps run has neither miss, but such one-endpoint misses can come back in
  any run.
- Global route still overflows by 117 tracks, 106 of them on M2 at the first
  pass. The closure target of zero is not met.
- The clock slew limit of sign-off (60 ps at TT) was not measured. At SS the
  SRAM pins see up to 59.8 ps.
- Sign-off was not run on this design, so nothing here is a sign-off figure.
