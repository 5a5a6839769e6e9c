First detailed route and whole sign-off
=======================================

The design of the global-route record went on through detailed routing,
fill and the GDS merge, and the sign-off command was run on it whole. Its
findings led to one RTL change, two flow changes and two constraint
changes, and the design was routed again and put through a whole sign-off
run. Both runs are at full size. The first design was built at 8 threads
(detailed routing at 10) and the second at 6. CI builds at 8, and the
flow's results depend on the thread count, so a CI build can differ from
the second design in slack by a few ps and in its count of hold buffers.

First routed design
-------------------

Global route left 177 gcell edges one or two tracks over their derated
capacity, every one with free tracks, and the router reported that without
failing. Detailed routing took 41 s and ended with no violation. The final
stage's own timing, with extracted parasitics:

.. code-block:: text

   6_final: worst slack (ps), total negative slack (ns) and failing end points by corner
   slow   setup WNS       7.5  TNS     0.000  failing 0
   slow   hold  WNS      10.8  TNS     0.000  failing 0
   fast   setup WNS     170.5  TNS     0.000  failing 0
   fast   hold  WNS      -2.6  TNS    -0.003  failing 1

The 17,857 hold buffers were traced to what they protect. 8,047 padded scan
inputs, every one on a hop between flops of different clock leaves (15,381
hops within one leaf needed none), and about 5,450 padded SRAM data and
address inputs, most of them ahead of the self-test multiplexer. The SRAMs
were clocked 10 to 76 ps after the registers beside them, because the leaf
that each hung on drove its 25 fF clock pin through tens of um of M4.

The first sign-off run was stopped after an hour, once the checks below had
reported, to route the fixed design. Routing, DRC, power, drop, gate-level
simulation and mutants had not reported.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: ... ahb_htrans[0]
   FAIL  crossings    11 of 12 items passed
           fail reset/core_rst_n: core_rst_n reaches u_control.u_bist_ctrl.u_result_gate.u_icg.ENA, which is no
           flip-flop ... stage 1 of 2 (u_buffer.buffer_busy_q) ... feeds ... 1046 more
   FAIL  slack        49 of 54 items passed
           fail hold/func/FF: -0.004165 ns ... port_wdata_q[9]$_DFF_P_/QN to ... u_ram.u_macro/wd_in[9]
           fail hold/bist/FF: -0.004165 ns (the same path)
           fail hold/shift/SS: -0.02027 ns, core_rst_n to u_core_reset.u_sync.stage1_q$_DFF_P_/D
           fail hold/shift/TT: -0.014023 ns (the same path)
           fail hold/shift/FF: -0.014976 ns (the same path)

Lock, size, placement, design, grid, bench, equivalence, LVS, coverage,
electrical, parasitics, corners, macros and the RTL comparison passed.
Setup at SS was +12.4 ps in func and bist, 4.9 ps better than the flow's
own figure, and hold at FF 1.6 ps worse.

Diagnosis and fixes
-------------------

- ``ahb_htrans[0]`` is unread by design: the slave treats SEQ and NONSEQ
  alike and answers IDLE and BUSY with a zero-wait OKAY. It is listed under
  ``[[allow]]`` with that reason.
- The raw reset reached the core registers in func and bist. Synthesis had
  merged the conditional ``test_mode ? !rst_n_pin : reset_q`` into an
  ``OA222`` whose redundant term kept the pin's leg live with ``test_mode``
  held low. The bypass is now the ``test_mux`` wrapper of an inverter and an
  ``AO22``, which layout may not touch (RTL change, commit f29a995).
- The shift hold miss at the synchroniser's first stage was never seen by
  the flow, whose constraints made the pin's hold false. The flow now times
  that hold as shift does.
- The SRAM hold misses come from the gap between the global-route estimate,
  on which hold was repaired, and the routed wires at the SRAM pins. The
  flow's hold uncertainty at the SRAM clock pins is 8 ps above sign-off's.
- Scan chains are reordered by clock leaf after the tree, keeping their
  ends, which cut the hops between leaves from 14,506 to 3,119.
- Each SRAM gets a clock buffer of its own beside its clock pin, fed from
  the input of its nearest register leaf.

Second routed design
--------------------

.. list-table:: Final-stage figures of the flow
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - Setup WNS at SS (ps)
     - +7.5
     - +13.2
   * - Hold WNS at SS (ps)
     - +10.8
     - +15.1
   * - Hold WNS at FF (ps)
     - -2.6
     - +3.0 (SRAM inputs with 8 ps more)
   * - Hold buffers
     - 17,857
     - 11,841
   * - Hold buffers on scan inputs
     - 8,047
     - 2,045
   * - Hold buffers on SRAM inputs
     - about 5,450
     - about 5,450
   * - SRAM clock against the register mean at SS (ps)
     - -65.5 to -15.2
     - -47.7 to -25.0
   * - Global route edges over derated capacity
     - 177 (179 tracks)
     - 205 (209 tracks)
   * - Router violations
     - 0
     - 0

The scan reorder took out three quarters of the scan padding. The SRAM
clock buffers moved the latest SRAM clock 18 ps earlier, but the SRAMs are
still clocked after their registers, and with the flow's extra 8 ps at
their pins the SRAM padding stayed where it was. Clocking the SRAMs ahead
of their registers is left open: hanging them two tree levels higher put
them on long nets and spread the register latencies from 56 to 233 ps at
SS, and a buffer beside the leaf drove the same long wire.

Whole sign-off run
------------------

``signoff run signoff/rebec_prs.toml -j 12 --record`` ran on the second
design (commit e23108e, flow at 6 threads) in func, bist and shift at SS, TT
and FF, in 95 minutes. Its verdict and failing items:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 646 s
           error run: read_slang: yosys exited with -9: no output
   FAIL  drc          3 of 4 items passed, 4392 s
           fail rule/M7.W.2: 2924 of 'Max. horizontal width of M7 : 640nm' at (102.06, 189.27) ...
   FAIL  ir           0 of 2 items passed, 5653 s
           fail drop/VDD: 10.46 % (at most 2), 73.2 mV at u_control.g_map_bank[1].u_map_bank.u_ram.u_macro
           fail drop/VSS: 9.137 % (at most 2), 64 mV at u_control.g_map_bank[0].u_map_bank.u_ram.u_macro
   SIGNOFF FAIL rebec_prs (not signed off): 25 passed; failed: rtl, ir, drc

Every other check passed: lock, size, placement, structure, design, grid,
bench, crossings, equivalence, LVS, coverage, electrical, parasitics, slack
(54 of 54), corners, macros, gate-level simulation, routing, exceptions,
constrained, clocks, sdc, mutants, power and goals. The main figures went to
``runs/signoff.csv``.

.. list-table:: Worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +18.9
     - +187.6
     - +15.3
     - +8.0
     - +3.5
   * - shift
     - +358.2
     - +511.6
     - +15.3
     - +8.0
     - +3.5

Power on the workload is 179.2 mW. Coverage is 99.4% of lines (1,716 of
1,727) and 98.7% of branches (629 of 637), and 28 of 30 mutants and 20 of 20
control mutants were caught; the two survivors are the ones the plan lists
as unobservable. The failures:

- ``rtl``: the machine ran out of memory at -j 12 and killed the RTL
  reader. The check alone (``signoff run --only rtl``) passed 7 of 7 items,
  with 66 of 93,972 compare points resting on random cycles.
- ``drc``: the supply via stacks from the M2 rails and the macros' M4
  stripes to the 1.2 um M9 straps have cut arrays as wide as the straps, so
  their M7 pads break the deck's 640 nm maximum horizontal width. A trial
  build with at most four cut columns a stack (``add_pdn_connect
  -max_columns 4``, flow at 4 threads) passed the DRC check alone
  (``signoff run --only drc``, on 135 of the die's 672 windows that the
  check draws). It goes into the next run, where its timing and drop are
  measured too.
- ``ir``: the three table macros reach the grid through six M4-to-M9 vias
  each and drop 30 to 73 mV on VDD. Standard cells stay at or under 1.7% on
  VDD and 2.4% on VSS, the latter in the edge rows at the die's north and
  south. The macro power is the limits' figure, so the drop is an estimate.
  The tables need a denser hook-up (straps of their own below M9).

All four stand in ``signoff/pending``.

The route check, scan chain check, scan shift through all 17 chains (31,479
bits on the routed netlist), the four-state reset check, the SLVT count and
the equivalence of the routed netlist with the RTL all pass on the second
design; each was also seen to fail on its broken input.
