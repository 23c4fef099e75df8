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
