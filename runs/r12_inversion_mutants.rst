Inversion mutants after the timing rework
=========================================

The result stage of a complex engine part forms ``w +- clip(p)`` from the registered carry-save
rows of the product ``p`` and the addend ``w``. When the rounded product leaves the operation's
width, the stage takes ``w +- limit`` and saturates it (the low or the high outcome). Otherwise
it takes the full sum, clipped to the width when that sum does not fit (``fit_result``). The
width register is one-hot, or zero for no saturation.

After the timing rework of the inversion the mutant check still passed its bars, but two
mutants in complex engine 0, imaginary part, survived the bench. Both passed every run of the
old vectors. We killed the first with a new window in the ``review`` run and proved again that
the second cannot reach a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Evidence
   * - 0, bit 0 of ``width & fit_combined`` stuck at 1 in ``fit_result``
     - killed by the ``review`` run
     - hand-made copy passes 12 of 12 runs with the old vectors, fails ``review`` in 9 REs with
       the new ones
   * - 21, sign of the low outcome inverted in the zero test of the 19-bit fit
     - no port difference, lemma proved
     - Yosys ``sat`` on a copy of the part logic, under the slot grid

Mutant 0
--------

A stuck-at-1 input of an OR fixes its output, so the mutant ties ``fit_result`` high at every
width, not only at 18 bits. A sum that leaves the width while the rounded product fits then wraps
at the width of the stored word instead of clipping. At ``L = 2`` engine 0 carries five
saturating operations: ``A21T`` (19 bits), ``W1M``, ``W1E``, ``W2BM`` (20 bits) and ``X1M``
(18 bits). A copy of the model with the fault added showed that no RE of the twelve runs clips
after the subtraction in any of them.

``W1M`` does so once the mean right-hand sides saturate. Full-strength priors give each axis the
variance floor of 8, so ``rho = 4 N``, and an outer level has a mean of 191 or -190 in Q.6. At
``N = 0xFFFF`` the term ``rho mean`` alone reaches about 782,000, far beyond the 20-bit limit of
524,287, while ``d0`` saturates at 262,143 and keeps ``l10 w0`` small. Every product of the
opposite sign then pushes ``w1`` out of range.

The ``review`` run now ends with a window 4 on bank 0 (enumerated layer 1, ``N = 0xFFFF``,
``LLR_SCALE = 0xE0``). It runs pass 0 over 64 REs, and pass 1 with full-strength priors for the
13 REs whose imaginary ``w1`` leaves 20 bits only after the subtraction. The generator selects
them from the model and fails if fewer than 8 qualify. The hard-layer gains are close to zero
here, so the difference shows in the enumerated layer's LLRs, through the candidate distances.
Four of the 13 REs give the same LLRs with and without the fault.

The scratch copy changed only line 1547, with bit 0 of the OR forced high for ``e == 0`` and
``part == 1``. It was built with the bench's own Verilator command and run with
``+verilator+seed+1`` for each of the twelve tests:

.. code-block:: text

   old vectors   12 of 12 runs pass
   new vectors   review: BENCH FAIL, 9 errors
   ERROR at 4148000 ps: LLR word of tag 0805 (sample 475): expected 0000000000002496d9000000
   got 00000000000024969c000000: L1b0 exp 25 got 28 L1b1 exp 27 got 26

The bench that the mutant check builds from its own netlist fails ``review`` the same way with
``+signoff_mutant=0``.

Mutant 21
---------

The mutant inverts bit 44 of ``low >>> 18`` in the zero test of ``fits(low, 19)``. That bit is a
copy of the sign of ``low``. For a negative ``low`` the other sign copies are ones, so the zero
test fails with or without the fault, and the minus-one test is untouched. Only the 19-bit
width reads this test, and ``A21T`` is the only 19-bit operation, on engine 0 at every ``L``.
Its addend is the imaginary part of a Gram entry from ``pair()``, an 18-bit value or its
negation, so it lies in -131,072 .. 131,072. The reworked stage forms ``low = w + ~limit +
minus`` with a limit of 262,143, which is negative for every such addend. The argument of the
earlier record (Surviving mutants of the top-level bench, section Survivors without a port
difference) therefore still holds, and we proved it again on the new code.

A script copies the helper functions and the part's combinational block verbatim from the RTL
into a module with the rows, addend, ``minus`` and width as inputs. Two instances, one with the
fault, feed an equality output. Yosys ``sat -prove`` gave:

.. list-table::
   :header-rows: 1

   * - Assumption (rows and ``minus`` free)
     - Result
   * - width zero or one-hot, addend in -131,072 .. 131,072 when the width is 19 bits
     - proved, the two results are equal
   * - width 19 bits, addend below 262,143
     - proved
   * - width 19 bits, addend 262,143
     - counterexample with ``minus`` set
   * - width 19 bits, any addend
     - counterexample (addend 491,518)

The first row is the lemma. The last two show that the check can fail. The lemma takes the slot
grid as given, which the inversion's own assertion states: engine 0's operations sit at
distinct offsets modulo ``SLOT``, so on the grid at most one of them loads the width and addend
registers in a cycle, and the 19-bit width comes with the addend of ``A21T``. A hand-made copy
with the fault passes all twelve runs with the old and the new vectors.

Mutant check
------------

``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
``ca5c349``, which holds the new vectors, gave SIGNOFF PARTIAL with every selected check passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 553 s
   figures: bench_cycles=6070 bench_lanes=2 bench_re_pass_cycles_x100=800 bench_latency_cycles=61

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors on ``38ae3c1``
     - Survivors on ``ca5c349``
   * - all modules
     - 0, 7, 16, 21
     - 7, 16, 21 (27 of 30 caught, 90%, bar 85%)
   * - control logic
     - 92
     - 92 (19 of 20 caught, 95%, bar 70%)

Mutants 7, 16 and 92 are outside the inversion and were not examined again here. The twelve runs
simulate in 2.9 s together, far inside the 40 s bound. Coverage stands at 98.8% of lines and
95.6% of branches.

What stays open
---------------

- ``X1M``, the only 18-bit operation of engine 0 at ``L = 2``, was never seen to clip after the
  subtraction. A random search of 38,000 REs through the fault model (noise variances from 0 to
  0xFFFF, with and without priors, some with near-dependent layers) found none. This is not a proof, and the kill goes through
  ``W1M`` instead.
- The lemma for mutant 21 takes the slot grid as given. It is not proved over the issue unit.
- The new window relies on the prior mapper's variance floor and on ``d0`` saturating. A change
  of either can leave fewer REs that clip, which the generator's check of at least 8 reports.
- No run takes the branch for a product out of range (``width != 0`` and not ``fit``), so the
  saturated low and high outcomes are never simulated on the bench. Coverage lists that branch
  and the three saturations of ``saturate()`` as missed.
- The proofs, the fault model and the hand-made copies stayed in the scratch folder and are not
  part of the repository.
