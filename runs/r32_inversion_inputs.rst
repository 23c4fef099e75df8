Inversion paths from its inputs
===============================

With the datapath units kept as modules of their own, the inversion's latest arrival in the
block was 906.1 ps at ``L = 2``, against 758.3 ps for the unit alone. The worst path started at
the Gram unit's metadata register, bit 16, which is the RE's bank bit. At the top level it
selects the window's enumerated layer, the layer picks the diagonals of the second and third
pivots in the inversion's capture logic, and each diagonal was added to its ``rho`` and
saturated before the capture register. ABC takes a kept module's inputs as arriving at the
clock edge, so it built that sum as a ripple of about twenty ``MAJx2`` cells.

Each figure comes from a synthesis of the whole block with the branch's flow settings at
``L = 2``, then OpenSTA at the slow corner with an ideal clock of 943 ps, inputs at the clock
edge and no wires. Cells are all leaf cells of the block, buffers included.

Change
------

The capture registers hold the two diagonals bare. Each takes its ``rho`` from the prior hold
chain in the addend cycle of the complex operation that reads it (``D1T`` at offset 5 and
``D2A`` at offset 7), where the sum and its saturation now start from registers. The first
pivot already worked this way. The latency stays at 24 cycles.

.. code-block:: text

   before  u_gram_mf/out_meta[16] -> u_inversion/c_w[1015]   906 ps   (ripple from 174 to 743 ps)
   after   u_inversion/g_divider[1].g_half[0].digits_q[12] -> product_q[27]   680 ps

.. list-table:: Block synthesis at ``L = 2``
   :header-rows: 1

   * - Source
     - Inversion max arrival (ps)
     - Inversion endpoints over 650 ps
     - Worst path from an inversion input (ps)
     - Cells
   * - ``01f0436``
     - 906.1
     - 2,115
     - 906.1 (``enum_layer``)
     - 156,928
   * - ``84f4d86``
     - 686.1
     - 486
     - 575.7 (``gram_in``)
     - 157,074

After the change the worst path from each input port ends at 398 ps for ``enum_layer``, 122 ps
for ``in_meta``, 320 ps for ``in_valid``, 576 ps for ``gram_in``, 259 ps for ``mf_in``, 225 ps for
``means`` and 212 ps for ``rhos``. The block's worst inversion path is now internal, a product
result into ``f1`` at 686.1 ps.

Checks
------

The inversion's unit test passed at ``L = 1, 2, 4`` and at eight power-up seeds, run with 1,000
vectors in place of the default 3,000. The bench passed 16 of 16 items at a latency of 62 cycles,
and the four-state run passed. The mutant check passed with survivors 6, 17, 21, 22 and 104, none
of them in the changed logic. Wires and buffer trees are not in these figures, and no placement
was run.
