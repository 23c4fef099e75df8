Unit depth in block synthesis
=============================

Every unit of ``r28`` and ``r30`` ended 200 to 240 ps short after placement, the short control
units as well as the deep datapath units (``r29``). We synthesized each unit alone with the block's
ORFS settings and compared it with the same unit inside the flat block netlist. Both were timed
with OpenSTA at the slow corner, an ideal 943 ps clock, inputs at the clock edge and no wires. The
figure is the latest arrival at any endpoint of the unit, so it measures the deepest cone as ABC
mapped it. ``scripts/unit_depth.sh`` repeats the measurement:

.. code-block:: text

   scripts/unit_depth.sh build/depth/block                     # the block
   scripts/unit_depth.sh build/depth/lane mdet_lane            # one unit alone

.. list-table:: Latest arrival per unit, RTL of ``6a8ea5f`` (ps)
   :header-rows: 1

   * - Unit
     - Alone
     - In the flat block
   * - inversion
     - 827.3
     - 807.2
   * - LLR generator
     - 825.1
     - 820.1
   * - Gram and matched filter
     - 685.3
     - 807.9
   * - lanes
     - 680.7
     - 791.6
   * - prior mapper
     - 594.2
     - 810.0
   * - min-search
     - 387.7
     - 760.0
   * - issue
     - 340.6
     - 675.6
   * - channel write
     - 272.8
     - 627.0

The same paths are deeper in the block. The prior mapper's worst path, for one, runs from
``g_pipe[0].recip`` to ``g_pipe[0].product`` in both netlists, at 594 ps alone and 810 ps in the
block. In one flat ABC run every cone is mapped down to about the depth of the block's deepest
one, so a unit that is shallow alone is as deep as the inversion in the block. Placement then
adds its 100 to 300 ps of buffers and wires to every unit alike.

Three settings that might have stopped this changed nothing or made it worse, each tried on a unit
alone or on the block:

- A delay target for ``&nf`` (``-D`` of 70, 650, 820, 7,000 and 700,000) gave the same netlist as
  none.
- A delay target for ``upsize`` and ``dnsize`` relaxed a unit to the target: the prior mapper went
  from 594 to 724 ps at 650.
- Without ``dnsize`` the block kept its 159,793 cells, and the control units got deeper (issue
  781 ps).

Re-pipelined units
------------------

The inversion, the LLR generator, the Gram unit and the lanes were reworked for their deepest
cones, each bit-exact and checked by its unit test, the bench and the mutants. Only the LLR
generator took a cycle, so the bench measures 62 cycles at ``L = 2``.

.. list-table:: Units alone at ``L = 2``, before and after
   :header-rows: 1

   * - Unit
     - Before (ps, cells)
     - After (ps, cells)
     - Source
   * - inversion
     - 827.3, 74,686
     - 771.7, 73,318
     - ``2080770``
   * - LLR generator
     - 825.1, 17,673
     - 540.2, 17,431
     - ``30ae6f1``
   * - Gram and matched filter
     - 685.3, 30,839
     - 540.1, 27,862
     - ``55916e4``
   * - lanes
     - 680.7, 21,332
     - 518.7, 21,192
     - ``a32ad9d``

The unit figures scatter by some 60 to 80 ps between equal logic written differently, so only
large steps count.

In the flat block the merged RTL came out deeper than before, not shallower: Gram unit 853 ps,
inversion 851 ps, lanes 839 ps, LLR generator 824 ps, with 144,430 logic cells. The fix is in the
mapping, not in the RTL.

Datapath units kept
-------------------

With ``SYNTH_KEEP_UNITS = 1`` the register keeping step marks the six datapath units
``keep_hierarchy`` before it flattens the design, so ABC maps each of them in a run of its own, and
``opt -hier`` carries constants across their boundaries. The units at the ports stay flat with the
top level. Keeping those as well (issue, channel write, prior write, Gram store and LLR FIFO) was
worse: ABC takes a kept module's inputs as arriving at the clock edge, their paths cross unit
boundaries, and the issue unit reached 781 ps with 150,355 logic cells, over the size bar.

.. list-table:: Block synthesis of the merged RTL, latest arrival (ps)
   :header-rows: 1

   * - Unit
     - Flat
     - Datapath kept
   * - inversion
     - 850.5
     - 833.7
   * - prior mapper
     - 828.5
     - 624.0
   * - issue
     - 747.1
     - 599.3
   * - LLR generator
     - 824.0
     - 577.3
   * - Gram and matched filter
     - 853.3
     - 559.5
   * - lanes
     - 839.1
     - 552.6
   * - logic cells (size check)
     - 144,430
     - 148,840

The inversion's worst path in the kept netlist enters it from the Gram unit's metadata through the
layer select at the top level, and ends in an 18-bit ripple sum of a diagonal and its prior
variance (``c_w``). ABC built the sum as a ripple chain because, in the inversion's own run, the
input arrives at the clock edge.

Placement
---------

Both builds ran through placement with 1,500 repair iterations, ``6a8ea5f`` at four threads and
``1371766`` at ten.

.. list-table:: After placement and timing repair (slow corner, ideal clocks)
   :header-rows: 1

   * - Item
     - ``6a8ea5f``, flat
     - ``1371766``, datapath kept
   * - WNS (ps)
     - -239.8
     - -237.0
   * - TNS (ns)
     - -634.6
     - -400.6
   * - WNS before repair (ps)
     - -688.5
     - -654.9
   * - utilization
     -
     - 45%

.. list-table:: Worst path into each unit after placement (ps)
   :header-rows: 1

   * - Unit
     - ``6a8ea5f``
     - ``1371766``
     - Worst path of ``1371766``
   * - inversion
     - -239.8
     - -207.5
     - internal
   * - LLR generator
     - -237.2
     - -198.5
     - min-search ``best`` through a buffer tree
   * - issue
     - -236.8
     - -184.2
     - synchronized core reset
   * - LLR FIFO
     - -236.1
     - -199.3
     - ``llr_ready`` port
   * - Gram and matched filter
     - -230.9
     - -180.9
     - issue ``start_q`` through a buffer tree
   * - lanes
     - -220.0
     - -164.5
     - inversion ``out_valid`` through the ``term_valid`` tree
   * - prior write
     - -215.4
     - -122.7
     - synchronized core reset
   * - min-search
     - -198.2
     - +96.7
     - internal
   * - prior mapper
     - -199.6
     - +17.1
     - internal
   * - channel write
     - -86.8
     - -102.6
     - ``chn_valid`` port

The block's worst path moved to the synchronized core reset, which reaches ``llr_data`` through
the output masks of the LLR FIFO at -237.0 ps. The reset drives about 900 flops over the whole die
besides the port gating. The next class is control bits that fan out over a wide datapath of the
next unit (``term_valid``, ``best``, ``start_q``), 400 to 500 ps of buffers before the logic.

Merged RTL
----------

Three more placements followed, on the same flow and settings at six and seven threads. The
first (``01f0436``, the final inversion of ``r31`` before its input fix) ended at -315.8 ps and
-551.1 ns: its worst path ran from the complex engine's ``minus`` register into a product
engine's operand, through 330 ps of buffers and some 25 levels. The second (``4dc10ac``) adds the
inversion's input fix (``r32``), the Gram unit's final trees, the lanes' and the LLR generator's
cross-unit changes and the local reset copies: -145.4 ps and -196.4 ns, 145,223 logic cells, the
inversion's worst path again into a complex engine's operand. The third (``5a55199``) is the
second with the product engines' addend rows and the divider's round bit reverted (``b8e2b51``,
``ae28d91``), and is the RTL kept. Side by side, at seven threads each:

.. list-table:: After placement and timing repair, ``5a55199`` (slow corner, ideal clocks)
   :header-rows: 1

   * - Item
     - Figure
   * - WNS, TNS
     - -113.9 ps, -140.3 ns (``4dc10ac``: -145.4 ps, -196.4 ns)
   * - WNS before repair
     - -632.0 ps (``4dc10ac``: -636.5 ps)
   * - logic cells (size check), all cells after synthesis
     - 149,124, 160,577 (``4dc10ac``: 145,223, 156,227)
   * - utilization over the L, placed
     - 55.07%
   * - SLVT share
     - 17.9% of 157,388 cells

.. list-table:: Worst path into each unit, ``5a55199`` (ps)
   :header-rows: 1

   * - Unit
     - Slack
     - Worst path
   * - inversion
     - -113.9
     - product sum row into a complex engine's operand, internal
   * - issue
     - -104.0
     - ``issue_q`` into the order register, internal
   * - LLR FIFO
     - -103.0
     - ``llr_ready`` port
   * - prior write
     - -102.8
     - issue ``tag_q`` into the forward word
   * - lanes
     - -100.9
     - candidate count into the shared sums
   * - prior mapper
     - -88.4
     - issue ``tag_q`` into the index queue
   * - LLR generator
     - -88.1
     - min-search minima into the differences
   * - channel write
     - -80.6
     - ``chn_valid`` port
   * - Gram and matched filter
     - -76.8
     - antenna register into a norm, internal
   * - min-search
     - +44.2
     - internal
   * - Gram store
     - +119.3
     - Gram unit ``out_valid``
   * - core settings
     - +172.2
     - internal

The reset no longer starts any failing path. The floorplan and scan check passed on this
placement (8 chains of 2,077 to 2,078 flops, bit-slice 2,659 of 2,775 registers). The reverted
changes saved 3,901 logic cells, so the size check's margin is now 876 cells.

Not done
--------

- The -47 ps target is missed by 67 ps.
- Block synthesis with kept units was timed without wires, like the units alone.
- The placement of ``1371766`` holds the inversion of ``2080770`` and the LLR generator of
  ``44be654``, both earlier than their final state.
- No clock tree, routing or sign-off run was made on the merged RTL.
