Worst path by unit and clock gate copies
========================================

These trials ran on 20 December from 16:53 on the netlist of ``22b7d36``, whose logic is the
frozen RTL, with the flow of ``db6988c`` to ``8d95ee0``. They decided the RTL changes listed in
the RTL freeze record after the freeze, and two flow changes.

Placement with a bounded repair
-------------------------------

``build/p1`` took the global placement of ``build/next2`` and ran the placement stage at four
threads with timing repair capped at 1,500 iterations. Earlier the WNS pass had held the LLR
generator's normalizer at -637 ps for over an hour and never reached the TNS pass. With the cap
the stage took 47 minutes (2,838 s) and ended as follows.

.. list-table:: ``build/p1`` after placement
   :header-rows: 1

   * - Item
     - Value
   * - core_clk WNS
     - -620.3 ps
   * - core_clk TNS
     - -1,124 ns
   * - Failing endpoints after repair
     - 6,467
   * - Utilization over the L
     - 54.88%
   * - SLVT share
     - 13.0% of 154,130 cells

The floorplan and scan check passed every other item. Its bit-slice item failed only because
the sites file of the global placement was not copied into the trial folder.

The stage now writes the worst path of each unit to ``logs/7_place_units.rpt``:

.. list-table:: Worst path of each unit, ``build/p1`` (ps)
   :header-rows: 1

   * - Unit
     - Slack
     - Path
   * - LLR generator
     - -620
     - ``factor_layer`` select, negation, leading-one search and shift into ``energy_mantissa``
   * - prior mapper
     - -468
     - ``lookup_entry`` table select, then an add mapped as a ripple of MAJ cells
   * - inversion
     - -439
     - divider ``shift_q`` to the complex engine's ``b_q``, through an AND3 chain
   * - issue
     - -429
     - ``smp_tag[15]`` input (425 ps budget outside) to ``ready_q``, a compare as a MAJ ripple
   * - Gram and matched filter
     - -425
     - sample register ``antennas`` to ``k3``, a carry ripple inside one cycle
   * - LLR FIFO
     - -273
     - ``out_valid`` of the LLR generator to the store enables
   * - channel write
     - -252
     - ``chn_valid`` input (470 ps budget outside) to ``ready_q``
   * - prior write
     - -243
     - issue ``tag_q`` to ``forward_word_q``
   * - lanes
     - -229
     - ``threshold_late_q`` to ``pair_code_q``
   * - min-search
     - -128
     - ``incoming`` to ``best_distance_q``

Several of these paths hold a carry ripple of MAJ cells. ABC maps for its own delay target of
one period, without wires, fanout or port budgets, and recovers area on paths that look short to
it. A lower delay target would add cells, and the synthesized netlist has only 2.4% of margin
under the size check, so the paths are shortened in the RTL instead.

Denser global placement
-----------------------

``build/p2`` ran global placement at a target density of 0.70 in place of 0.55, to pull the logic
of each unit closer. Nesterov placement diverged near iteration 384 and fell back to its snapshot
at an overflow of 0.211, against 0.099 at the end of the 0.55 run:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  384 overflow: 0.211 HPWL: 788585518

The trial was stopped there. The density stays at 0.55.

Clock gate copies
-----------------

At global route of ``build/next_dirty`` the datapath gate's enable missed by 528 ps. The gate was
one sink of the root tree over 12,525 registers and saw the clock at 192 ps, while the core
reset register that feeds its enable saw it at 782 ps.

The clock tree stage now splits a gate of more than 640 loads into copies by location, each with
its own tree. A trial on the placement of ``build/next`` (``build/c1``) built 32 copies of the
datapath gate, with trees of depth 2 to 3, and two of the Gram gate. Most copies were then
clocked at about 500 ps, but the setup skew stayed at 557 ps:

.. code-block:: text

   Clock core_clk
    812.94 source latency u_core_reset_sync.stage2_q$_DFF_P_/CLK ^
   -269.85 target latency u_datapath_gate.u_icg_1/CLK ^
    557.17 setup skew

The early copies were those that fed a copy of the Gram gate, a gate behind a gate with two
trees below it. The Gram gate therefore takes ``core_clk`` now, with the datapath enable folded
into its own enable (``9b2f688``), and no gate sits behind another. The enable reaches the copies
through a buffer tree, which the trial did not size; its paths are left to the repair after the
tree.
