Testbench and mutants
=====================

The testbench was written from the specification and the reference model,
and first run on the complete RTL at ``LANES`` = 4. Five runs passed and three
failed. Each failure was read against the specification before anything
changed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Seen
     - Cause and fix
   * - ``errors``, ``workload``
     - Record 10 of ``errors``: 2 punctured beats instead of 48, no
       CONTEXT_LIMIT, and descriptor 32, which should have been the dropped
       thirteenth, accumulated and drained. In ``workload`` every symbol after
       resource 3 completed had 20 fewer punctured beats.
     - The sequencer left complete and done resources out of preparation.
       Their REs must still be matched and flagged, and they count against
       the twelve contexts. Fixed in the RTL; the rule is now stated in the
       interface.
   * - ``tdd``
     - STATUS read 0x4 (MISS) where the model expected 0, after a bank armed
       for a slot whose PRS symbol never came.
     - The RTL was right: an armed symbol that never arrives is a miss. The
       model now computes MISS, and the case expects it.
   * - ``workload``
     - A bank armed during a slot made the next symbol miss.
     - Any bank write dropped a prepared shadow set. The sequencer now keeps
       it unless the write changes the banks of the target's slot.

With two lanes the directed tests had to space their beats by 4/``LANES``
too, and the workload was reshaped (its 272-PRB resource on comb 2 over two
symbols instead of comb 4 over four) to keep the runs near 40 s.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All (85% needed)
     - Control (70% needed)
   * - first
     - 22 of 30
     - 18 of 20
   * - after the new tests
     - 28 of 30
     - 20 of 20

The new tests: ``irq`` low during an AHB reset and following DONE_ENABLE,
STATUS.ACTIVE during an armed symbol, the same stuck bit in every macro model
(``bist_every``), and all 64 descriptors over two slots with symbols cut short
and contexts retiring together (``descriptors``). Each was seen to fail on
its mutant, built from the sign-off command's own mutated netlist.

Two mutants of that draw survived. Mutant 22 keeps the input stage's tag of
the last beat at zero, so every beat whose slot tag is not zero counts as a
new slot and the classifier reads the map macro on every beat instead of once
per word. No run showed it, because every test spaced its beats two cycles
apart at two lanes and a map write always found a free cycle between them.
The ``map_stream`` run streams one 96-PRB symbol (frame 40, slot 2) at one
beat per cycle. Its resource is on comb 4, so PRS REs stay four cycles apart.
While the first map word is in use, the run writes the word for PRBs 64 to 95
to code 1. The RTL commits the write within a few cycles and punctures every
comb RE of those PRBs. Built from the sign-off command's mutated netlist,
mutant 22 held the write back until the symbol had ended, and the run failed:

.. code-block:: text

   BENCH FAIL map_stream: 97 checks failed, the first: map write to a word not yet read waited for the stream to end

The run takes 0.3 s. The sign-off command's own mutant check, run with
``--only lock,design,bench,coverage,mutants`` on commit 06ba494, then caught
29 of 30 mutants (96.7%) and 20 of 20 in control logic, with mutant 21 the
only survivor. In that run the eleven runs of the bench took 51 s together.

The other survivor shortens the settle of CLEAR_BUSY after CLEAR_START from
three cycles to one. Two register accesses reach the core at least one
handshake round trip apart, about 18 core cycles, so no test at the ports can
see that window.

Run time
--------

All ten runs took 44.5 s together in the sign-off command's bench check with
four runs in parallel on a loaded machine (workload 29.6 s), and 31 s on a
quieter one. The limit is 40 s, so the workload is the run to shorten if the
time grows.

With ``map_stream`` the eleven runs took 45.2 s together on a loaded machine
(load average near 10), of which ``map_stream`` took 0.3 s and the workload
28.4 s. The sign-off command notes the total as over the 40 s limit.
