Surviving mutants of the top-level bench
========================================

On commit ``d63f893`` the function checks passed their bars, but six mutants of the draw
survived the bench. All six also passed every run of the old vectors on the bench that the
mutant check builds, selected one at a time. The mutant check runs the bench alone, so a unit
test that catches one of them does not count. For each survivor we read the RTL around it and
either added a case to ``model/gen_vectors.py`` that fails on it, or argued that no port can
show it. A case counts as a kill only after a scratch copy of the RTL with the fault written in
by hand failed the bench with the new vectors and passed it with the old ones.

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Outcome
   * - 0
     - ``u_inversion.g_complex[0].g_part[1]``, sign bit of the low outcome inverted in
       ``high == 0``
     - no port difference, lemma proved
   * - 7
     - ``u_issue.use_priors_q`` inverted
     - no port difference, proved by induction
   * - 16
     - ``test_enable`` inverted at pin SE of ``u_datapath_gate.u_icg``
     - no port difference, argued only
   * - 28
     - ``u_llr_gen.prep_scale[9]`` stuck at 0 as the condition of a ten-bit length
     - killed by the ``passes`` run
   * - 92
     - ``queue_shift`` written with the operand shift when it should be 33
     - no port difference, proved by a lemma and induction
   * - 99
     - ``u_gram_store.armed_q`` stuck at 1
     - killed by the ``gram_wait`` run

New cases
---------

Mutant 28 needs an ``LLR_SCALE`` whose top bit is bit 9, and no run had one. The second window of
the ``passes`` run now takes a scale of ``0x0260`` in place of ``0x00DC``. Its LLRs reach
saturation in 6% of the words instead of 0%, and the window keeps its own purpose.

Mutant 99 writes the Gram unit's output register into the memory in every slot. That only
matters when the register holds a Gram that was never written, which happens when a core reset
falls between the unit's output and the write in the next slot. The ``gram_wait`` run now ends
with a one-sample window whose RE 0 computes a new Gram, and a core reset that follows that
sample by 11 cycles (``GRAM_CUT``). The sample waits for an empty pipeline, so the delay counts
from a fixed cycle. After the reset, symbol 1 of subcarrier 0 reads the Gram of the window
before, since the reset discards the pass with its write. We swept the delay from 0 to 24
cycles on the bench that the mutant check builds. The write is cut for delays of 7 to 14
cycles, and 11 sits in the middle of that window.

.. list-table:: Scratch copies with the fault written in by hand
   :header-rows: 1

   * - Mutant
     - Old vectors
     - New vectors
   * - 28, ten-bit length skipped in the scale normalizer
     - 12 of 12 runs pass
     - ``passes`` fails at its first window-1 RE, every LLR off
   * - 99, ``armed`` tied to 1
     - 12 of 12 runs pass
     - ``gram_wait`` fails at the RE after the reset, 12 of 16 LLRs off

Survivors without a port difference
-----------------------------------

Mutant 0 sits in the 19-bit saturation of the low outcome of complex engine 0, imaginary part.
Engine 0 uses the 19-bit width only for ``a21' = a21 - conj(a10) l20``, whose addend is the
imaginary part of a Gram entry and fits in 18 bits. The low outcome is then the addend minus
262,143, which is always negative, and for a negative value the inverted bit never decides the
test. The width and the addend register come from the same operation because every RE enters
on the slot grid, which the inversion's own assertion states. Yosys ``sat`` proved the lemma for
every 18-bit entry, negated or not. A right-hand side at +524,287 with an overflowing product
reaches the 20-bit width of this engine, which this mutant does not touch.

Mutant 7 makes the register toggle in every cycle between loads, since its hold path reads the
inverted output. The prior mapper is its only reader and samples it at ``in_valid``, two cycles
after the load, when the toggled value equals the loaded one. We copied ``mdet_issue`` with a
second register built like the mutant beside the real one and an assertion that both show the
same value whenever ``start_q`` is high. Yosys ``sat -tempinduct`` proved it at induction
length 5.

Mutant 16 ties the test enable of the datapath clock gate high, so the datapath clock runs in
every cycle. The gate is closed only while no RE pass is in flight, when every valid in the
datapath is low. It opens again in the fetch cycle, two edges before the next ``in_valid``.
Registers that load behind a valid keep their value with or without the clock. Registers that
load in every cycle take held inputs, or shift values that are loaded again before they are
read. This is the case that signoff sets aside for a rising test pin, but its analysis did not
finish on this design. We found no short formal check, since a miter of the whole datapath
holds every multiplier of the inversion.

Mutant 92 enables the operand-shift write of ``queue_shift`` also when the shift exceeds 33, and
that write wins over the write of 33. A stored shift of 33 or more rounds every 22-bit delta to
an operand of 0, which ``sat`` proved for every delta and every shift from 33 to 63. The operand
shift never exceeds 47, since the three normalizer exponents are at least -10 each, which
``sat -tempinduct`` proved on a copy of ``mdet_llr_gen`` at induction length 3. The stored
values 34 to 47 therefore give the same LLRs as 33.

The proofs and the hand-made copies stayed in the scratch folder and are not part of the
repository.

Mutant check
------------

``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 3`` on commit
``4ab46e9``, which holds the new vectors, gave SIGNOFF PARTIAL with every selected check passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 718 s
   figures: bench_cycles=6070 bench_lanes=2 bench_re_pass_cycles_x100=800 bench_latency_cycles=61

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent by signoff
     - Survivors
   * - all modules
     - 27 of 30 (90%, bar 85%)
     - 4
     - 0, 7, 16
   * - control logic
     - 19 of 20 (95%, bar 70%)
     - 1
     - 92

Mutants 28 and 99 are now caught by ``passes`` and ``gram_wait``. The twelve runs simulate in
4.4 s together in this run and 3.4 s in an earlier bench run of the same vectors, far inside
the 40 s bound. Coverage stands at 98.8% of lines and 96.1% of branches.

What stays open
---------------

- Mutant 16 rests on an argument, not a proof.
- The ``gram_wait`` cut depends on the pipeline's latency. If a change moves the write before
  the reset, the run fails on the design itself. If it moves the Gram unit's output after the
  reset, the run still passes and silently stops catching mutant 99, so ``GRAM_CUT`` needs the
  sweep again after such a change.
- The lemma for mutant 0 takes the slot grid as given. It is not proved over the issue unit.
