Placement and clock trees of the reworked RTL
=============================================

``build/f1`` took the RTL of ``d99aaca``, with the changes listed in the RTL freeze record, through
synthesis, placement, clock trees and global route on 20 December, at four
threads, with the flow of ``b4e3cf1``. Against ``r14`` the flow adds port buffers, the bound on
timing repair, scan chains opened and closed on core_clk flops, tree nets named apart from their
buffers, clock gate copies and a wider legalization search. The inversion change of branch
``inv-timing2`` (``d0e7063``) is not in this build; it improved the divider path at unit level
but lowered the unit's worst slack from +49.7 to +34.3 ps, and it waits for a placed run.

Synthesis and placement
-----------------------

Synthesis took 1,011 s and gave 154,812 cells, against 157,326 for the frozen RTL. The placement
stage took 3,081 s.

.. list-table:: After placement
   :header-rows: 1

   * - Item
     - Frozen RTL, ``build/p1`` (``r14``)
     - Reworked RTL, ``build/f1``
   * - WNS after ``repair_design``
     - -962.9 ps
     - -807.2 ps
   * - WNS after timing repair
     - -620.3 ps
     - -304.0 ps
   * - TNS
     - -1,124 ns
     - -924 ns
   * - Failing endpoints
     - 6,467
     - 6,062
   * - Utilization over the L
     - 54.88%
     - 54.93%
   * - SLVT share
     - 13.0% of 154,130 cells
     - 10.8% of 153,538 cells
   * - Scan chains
     - 8 of 2,027 to 2,028, 1 lockup latch
     - 8 of 2,060 to 2,061, 2 lockup latches
   * - Bit-slice registers by script
     - (sites file not copied)
     - 2,676 of 2,795 (95.7%), all on their sites

The placement and scan check passed every item. Port buffering added 378 input and 141 output
buffers. The -47 ps target is still missed by 257 ps.

.. list-table:: Worst path of each unit, ``build/f1`` (ps)
   :header-rows: 1

   * - Unit
     - Slack
     - Path
   * - inversion
     - -304
     - ``p_sum_q`` to the complex engine's addend ``w``, 27 levels of logic
   * - LLR generator
     - -295
     - ``mantissa_code`` to ``llr``, the Booth product of the output stage
   * - Gram and matched filter
     - -293
     - norm unit's control copy to ``norm``
   * - LLR FIFO
     - -290
     - ``llr_ready`` input (330 ps outside) to the output word
   * - lanes
     - -278
     - inversion ``out_valid`` to ``cancel_q``
   * - min-search
     - -268
     - ``incoming`` to ``best_distance_q``
   * - prior mapper
     - -262
     - ``recip`` to ``product``, the regularizer product
   * - issue
     - -255
     - ``smp_tag[0]`` input to ``ready_q``
   * - prior write
     - -233
     - issue ``tag_q`` to ``forward_word_q``
   * - channel write
     - -132
     - ``chn_valid`` input to ``ready_q``

Every path named in ``r14`` moved by 150 to 330 ps, and the worst paths now spread evenly over
the units. What remains is logic depth inside one cycle (the inversion's complex engine, the
Booth products of the LLR generator and the prior mapper) and the port paths, each with a
third to a half of its period outside the block.

Clock trees and global route
----------------------------

The tree stage split the datapath gate into 32 copies over 12,712 loads and the Gram gate into
two over 714. With the Gram gate on ``core_clk`` beside the datapath gate, the worst setup skew of
core_clk fell from 590 ps (``r13``) to 290 ps:

.. code-block:: text

   u_datapath_gate.u_icg: 12712 loads on 32 copies
   u_gram_mf.gram_gate.u_icg: 714 loads on 2 copies
    116.29 setup skew      (cfg_clk)
    289.69 setup skew      (core_clk)

.. list-table:: ``build/f1`` after the tree and at global route
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Notes
   * - clock trees, before repair
     - -736 ps
     - -1,211 ns
     - -121.6 ps
     -
   * - clock trees, after setup and hold repair
     - -299 ps
     - -865 ns
     - +8.3 ps
     - 3,553 hold buffers for 3,112 endpoints
   * - global route, after ``repair_design`` and setup repair
     - -261 ps
     - -822 ns
     - -6.2 ps
     - no overflow, 1,518,859 um, 26.3% of the tracks

Setup improved by 43 ps from placement to global route. This build was not taken into detail
routing in this session.
