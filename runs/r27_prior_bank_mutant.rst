Bank bit mutant of the prior write buffer
=========================================

On branch ``keep-regs`` (``11035c9``) the mutant check passed its bars with four survivors.
Mutants 6, 17 and 21 are the ones answered in Surviving mutants of the top-level bench (there
numbered 7 and 16) and in Inversion mutants after the timing rework. The fourth was new:

.. code-block:: text

   survivor 92 (control): rtl/mdet_prior_write.sv:56: u_prior_write.drain stuck at 0 as the
   condition of 'end else if (drain && k < DEPTH - 1) begin', in the logic of
   u_prior_write.entry_bank_q

We killed it with a change to the ``banks`` run. The twelve runs and their bound are unchanged.

The mutant
----------

The loop over the four entries unrolls into one multiplexer for each bit of ``entry_bank_q``, and
the mutant sits in only one of them. In the netlist that the mutant check builds, the stuck
condition selects ``entry_bank_q[2]`` into ``entry_bank_q[1]``. Bit 1 then changes only when a
prior is accepted at position 1. An entry that shifts from position 2 to position 1 keeps the
bank of the last prior written at position 1, and takes it on to position 0 and into the memory
(or into a forwarded word).

The buffer gains an entry only at phase 0, where it does not drain. A prior reaches position 2
only when priors arrive back to back over two phase-0 cycles, and the fault shows only when the
bank of that prior differs from the one last written at position 1. The generator tags every
prior with the bank of the window being queued, apart from window 0's late prior for RE 0 in the
``banks`` run. That prior arrived alone while window 1's pass 0 was still issuing.

New case
--------

In the ``banks`` run, window 1's priors now wait until its pass 0 has issued, so all 23 enter back
to back. The late prior of window 0 cuts into that burst after 20 of them, and RE 0 moves to the
end of the pass, where it reads the memory word. A trace of the buffer on the unmodified RTL
shows the burst starting at phase 0. Priors 9 to 16 are accepted at position 1 and from the 17th
on at position 2. The late prior (tag ``0800``) is accepted at position 2 and shifts down with
bank 0 to position 0. With the fault it reaches the memory as bank 1, so RE 0 of window 1 uses
window 0's priors instead of being counted stale. The burst begins at phase 0 because it waits
for the last sample of pass 0. If that alignment moved, the 17th prior would still enter at
position 2 or 3, since the buffer gains an entry in every slot.

``iterated_pass`` in ``model/gen_vectors.py`` takes a new argument, ``cut_in``, that queues
another prior after a given number of the pass's own. Only ``banks.vec`` changed when the
vectors were generated again. The run keeps its purpose: the late prior is still stale for
window 1, and ``STALE_PRIORS`` still reads 2 at the end.

Our first version cut the late prior in after 8 priors. A copy with the bank shift removed at
every position failed it, but the mutant check's own bench did not. The trace showed that the
late prior was then accepted at position 1, where bit 1 is written directly. The copies below
therefore change position 1 alone, as the mutant does.

.. list-table:: Scratch copies with the fault written in by hand
   :header-rows: 1

   * - Copy
     - Old vectors
     - New vectors, cut in after 8
     - New vectors, cut in after 20
   * - no bank shift at positions 0 to 2
     - 12 of 12 runs pass
     - ``banks`` fails
     - not run
   * - no bank shift into position 1 (mutant 92)
     - 12 of 12 runs pass
     - ``banks`` passes
     - ``banks`` fails with 2 errors, the other 11 runs pass

The copies were built with Verilator (``--binary --timing``, the SRAM and clock-gate models of
``tb/sim_models``) and run with ``+verilator+seed+1``. The copy of mutant 92 also fails
``banks`` with seeds 2 and 3, and fails the same way on the bench that the mutant check builds,
run with ``+signoff_mutant=92``:

.. code-block:: text

   ERROR at 3060000 ps: LLR word of tag 8800 (sample 247): expected 041e860010430fdcc4ebaec4
   got 041e8600104207fe44ebae85: L0b0 exp 4 got 5 L0b1 exp -5 got -6 L1b1 exp -13 got -7
   L1b2 exp -3 got -1 L1b3 exp 3 got 1 L2b0 exp 3 got 2
   ERROR at 4049000 ps: register 0014 read 00000001, expected 00000002

Mutant check
------------

``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 3`` on commit
``c42240c``, with the late prior after 20, gave SIGNOFF PARTIAL with every selected check passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 700 s
   figures: bench_cycles=6070 bench_lanes=2 bench_re_pass_cycles_x100=800 bench_latency_cycles=61

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors on ``11035c9``
     - Survivors on ``2181aa6`` (after 8)
     - Survivors on ``c42240c`` (after 20)
   * - all modules
     - 6, 17, 21 (27 of 30 caught)
     - 6, 17, 21 (27 of 30 caught)
     - 6, 17, 21 (27 of 30 caught, 90%, bar 85%)
   * - control logic
     - 92 (19 of 20 caught)
     - 92 (19 of 20 caught)
     - none (20 of 20 caught, 100%, bar 70%)

Mutant 92 is now caught by ``banks``. The twelve runs simulate in 2.7 s together, far inside the
40 s bound. Coverage stands at 98.8% of lines and 95.7% of branches, as on ``11035c9``.

What stays open
---------------

- The kill depends on the write buffer's depth and on its not draining at phase 0. If either
  changes, the late prior may no longer pass through position 2, and the run will still pass.
  The trace of the buffer is not part of the bench, so that would go unnoticed until the next
  mutant check.
- The other three survivors were not examined again here.
- The trace and the hand-made copies stayed in the scratch folder and are not part of the
  repository.
