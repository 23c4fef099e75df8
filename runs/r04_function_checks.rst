Function checks and surviving mutants
=====================================

``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
``4f93468`` (20 December, 01:26) gave SIGNOFF PARTIAL with every selected check passing:

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        11 of 11 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 612 s
   figures: bench_cycles=6066 bench_lanes=2 bench_re_pass_cycles_x100=800 bench_latency_cycles=58

The sustained run issues one RE pass every 8.00 cycles at ``L = 2`` and the worst RE takes 58
cycles from its sample to its LLR word.

Before this run two survivors of an earlier draw got sharper cases in the generator: the
``review`` run now issues an RE in the slot right after the RE that computes its subcarrier's
Gram (it catches a Gram write that is armed in every slot), and the ``workload`` run carries
channels whose pivot-chain products land next to a rounding step (it catches a stuck low bit of
an inversion product). Both were seen to fail on a scratch copy of the RTL with the fault in.

Four mutants survive this draw. We found no port behaviour that any of them changes, so no test
was written for them. Each reason below is an argument from reading the RTL, not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port changes
   * - ``u_issue.use_priors_q`` inverted
     - The inverted flop toggles every cycle between loads, and its only reader samples it
       exactly two cycles after each load, when it equals the loaded value. All seven runs pass
       with the fault in a scratch copy.
   * - ``u_prior_map.stage2_valid`` inverted
     - The product register then loads in every cycle but the intended one. Its inputs are held
       from two cycles after ``in_valid`` until the next one, so it takes the same product one
       cycle later, still before it is read. All seven runs pass with the fault.
   * - ``u_llr_gen.prep_done`` stuck at 0
     - A finished precompute restarts on the same queue head and writes the same values again.
       All seven runs pass with the fault.
   * - lane ``in_valid`` inverted as the capture condition of ``layer[3].mf_re_q``
     - The inversion holds ``mf_out`` from one ``out_valid`` to the next, so a capture in any
       cycle of that window takes the same value. This holds only because of the inversion's
       hold, which the lane does not check itself. Not run on a scratch copy.

The ICG test-enable mutant of an earlier draw is set aside by signoff, since ``[[inserted]]``
holds ``scan_en`` at 0.

Not run here: gate-level simulation, the four-state simulation and the scan shift simulation.
