GDS of the reworked RTL and its whole sign-off run
==================================================

``build/f1`` (RTL of ``d99aaca``, ``r16``) was carried from its global route to a GDS on 20 and
21 December. Detailed routing ran at eight threads with the flow of ``b4e3cf1``, through
``make -o global_route``, since the stages before it were built at four. The ECO and final
stages ran with the flow of ``46eda6f`` (``r17``), with ``ECO_REPAIR=0``, because the repaired
ECO had not yet finished a trial: the routed database went to the final stage with the
router's patches kept through extraction, and without hold, slew or cfg_clk repair.

Detailed route
--------------

The router took 8,087 s at a peak of 22.5 GB, on a loaded machine.

.. code-block:: text

   violations by pass   35,487  4,609  2,919  117  6  6  4 ... 4  2 ... 2
   wire                 1,244,549 um, 1,683,472 vias
   left                 2 M6 spacing violations, llr_data[67] and llr_data[9] against VSS,
                        at y = 196.14 um, just below the notch floor
   antennas             0 net and 0 pin violations

The two violations are where the LLR output wires climb to their pins on the notch floor past
the end of an M6 supply strap; the router spent 40 of its passes on them without a change.

ECO and final stages
--------------------

The ECO stage took 1,127 s and the final stage 1,183 s (885,103 fillers, GDS of 264 MB). On
extracted parasitics, with both corners loaded, the ECO stage read a setup WNS of -293 ps, TNS
-722 ns, and a hold WNS of -16.6 ps.

The project's own checks on ``11_final.odb`` all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16,481 of 16,481 scan flops shifted through, 2,573 cycles, 148 s
   * - four-state run
     - pass, 269 s
   * - utilization over the L
     - 52.99% at the outline, 56.44% placed
   * - SLVT share
     - 14.4% of 160,717 cells
   * - scan chains
     - 8 of 2,060 to 2,061, 2 lockup latches, none ends on a synchronizer
   * - bit-slice registers
     - 2,676 of 2,795 (95.7%), none beyond 2 um
   * - notch, pins, macros, routing layers
     - every item passes

Whole sign-off run
------------------

``signoff run signoff/mdet.toml -D build=build/f1 --record -j 6`` ran from a checkout of
``46eda6f``, whose RTL equals that of ``d99aaca``.
It started at 02:19 at six jobs. By 05:07, when the work was landed, it was still in the
timing audits (shift mode at SS from 04:14 to about 04:45, then func mode at SS, each
single-threaded), so routing, clocks, sdc,
constrained, exceptions, goals and the record were not reported, and ``runs/signoff.csv`` was
not written. What it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 145,426 logic cells (at most 150,000); bench 16 of 16; mutants 27 of 30 and 19 of 20, with
       the survivors answered in ``r08`` and ``r12``
   * - structure
     - pass
     - with the new ``[[allow]]`` entries for ``cfg_rdata[31:16]``, ``cfg_wdata[31:16]`` and
       ``chn_tag[14:9]``
   * - equiv, gatesim
     - pass
     - the final netlist equals the synthesized one; the bench passes on both, from every start
   * - crossings
     - pass
     - 9 of 9
   * - placement, macros, grid, power
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - ir
     - drop passes
     - 2.41% on VDD and 2.34% on VSS against 3%, at the 165 and 135 bump points of the committed
       bump list; the check read FAIL only because a pending row had expected a miss
   * - lvs
     - fail
     - a short of VSS to ``llr_data[40]``, ``[67]`` and ``[76]``; the seven missing M2 shapes of
       ``r15`` are present
   * - drc
     - fail
     - 2 M6.S.1, 2 M7.AUX.3 and 2 V6.S.1-2-3 markers, all at (199.73 to 199.75, 196.05 to 196.16)
       um, the pin of ``llr_data[67]``; none of the 47,668 corner-spacing and enclosure markers of
       ``r15``
   * - rtl
     - open
     - 12,986 of 15,757 registers' next states differ, 1,175 RTL registers and 945 netlist
       registers without a partner, 281 of 801 macro inputs differ
   * - electrical
     - fail
     - slew over 0.32 ns at 549 pins at SS (20 at TT, 27 at FF) in both modes, worst 1.485 ns at
       the LLR FIFO's write select copy; no capacitance miss
   * - parasitics, corners
     - pass
     -
   * - slack
     - open
     - see below

.. list-table:: Slack by mode and corner, worst misses (ps)
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - func setup
     - -293.2, 5,659 of 33,782 endpoints
     - -8.1, 4 endpoints
     - met
   * - func output setup
     - -253.5 (reset synchronizer to ``llr_valid``)
     - -22.2
     - met
   * - func hold
     - -9.3, 2 endpoints
     - met
     - -16.6, 25 endpoints
   * - shift hold
     - -378.6, 143 endpoints
     - -298.7
     - -256.5
   * - shift output hold
     - -78.3
     - -81.1
     - -86.0

The worst setup path is the one of ``r16``, from ``p_sum_q`` to the complex engine's ``w``. The
shift-mode hold misses run from the register file into the core's synchronizer and settings
registers, across the 0.39 ns between the two clock trees' latencies; the repaired ECO stage
balances them with its ``cfg_clk`` chain, and has not finished on this GDS.

The short and the DRC markers have one cause. The supply straps on M5, M6 and M7 end at
y = 196.137 um, the top of the core below the notch, and the LLR pins on the notch floor reach
0.24 um down from the die edge at 196.29 um. The M5 pins of ``llr_data[40]`` and ``[76]`` and the
M7 pins of ``llr_data[9]`` and ``[67]`` stand over strap columns and overlap the straps' ends;
the router left its two spacing violations at the last two. The pins need a depth that ends above
the straps and positions clear of the strap columns.
