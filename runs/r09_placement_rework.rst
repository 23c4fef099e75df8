Placement of the reworked RTL
=============================

Two placements followed the unit rework of ``r07``, on 20 December between 07:37 and 10:30. Both
ran at four threads on the flow of this commit, with the channel macros standing upright
(``r05`` had found them unroutable when turned).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - core_clk WNS (ps)
     - TNS (ns)
   * - ``build/flow2``
     - RTL of ``8e35ddd`` (LLR generator reworked, inversion of the first round), synthesis
       buffers kept
     - placement with ``repair_design`` only (``REPAIR_SETUP=0``), then clock trees, global route
       and detail routing (below)
     - -1,409
     -
   * - ``build/flow``
     - RTL of ``d994b69``, synthesis buffers removed at the floorplan
     - ``repair_design`` of the placement stage, not finished at the time of this record
     -
     -

The stages of ``build/flow2`` ran from the scripts directly, outside make, because that netlist
came from an RTL that changed while it ran. Their figures do not belong to the committed RTL.
Clock trees with hold repair left hold at +9.8 ps and setup at -1,452 ps. Global routing ended
without overflow (1,647,491 um of wire). Detail routing got past pin access on the upright
channel macros and ended its first pass with 32,578 violations. It was still working on them
when the session ended, so no GDS exists.

Buffer chains of synthesis
--------------------------

After ``repair_design`` the worst path of ``build/flow2`` left the inversion's valid, then passed
ten BUFx2 in a row, each driving nine loads and the next buffer, before the operand select:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        7   13.2  133.8  114.8  114.8 v u_inversion.vld[15]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       10   10.8   39.2   62.3  177.1 v _147712_/Y (BUFx3_ASAP7_75t_SL)
       10   11.2   48.8   45.1  222.2 v _147713_/Y (BUFx2_ASAP7_75t_SL)
      ...
       10   21.6   95.1   62.6  853.9 v _147721_/Y (BUFx2_ASAP7_75t_SL)
        7   16.2   81.3  104.3  958.2 v _213644_/Y (OA222x2_ASAP7_75t_SL)
      ...
                            2298.5   data arrival time
                            -1409.4   slack (VIOLATED)

The chain comes from ABC's buffering in synthesis, not from ``repair_design``. It cost 740 ps on
that path alone, and every unit had such nets:

.. list-table:: Worst path into each unit, ``build/flow2`` after ``repair_design``
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Alone (``r07``)
   * - inversion
     - -1,409
     - -425 (first round)
   * - LLR generator
     - -1,188
     - +107
   * - Gram and matched filter
     - -913
     - +249
   * - lanes
     - -622
     - +125
   * - issue
     - -560
     - +564
   * - min-search
     - -537
     - +530
   * - prior mapper
     - -516
     - +238
   * - output FIFO
     - -113
     - +613

The floorplan stage now removes the synthesis buffers (10,072 on ``d994b69``) before it sizes the
outline, and the placement stage buffers those nets as trees. The outline follows the cells
without them: die 221.832 x 355.050 um, notch from (133.110, 195.210), L-shaped core
63,338.7 um2, 52.99% at the floorplan. The first attempt sized the outline before removing them
and left the global placement at 52.06%, below the floorplan check's window.

On ``build/flow`` the floorplan check on the global placement passes every item (bit-slice
2,702 of 2,795 registers, 96.7%), and ``signoff --early`` on it gives SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passing (9 minutes).

What went wrong or is open:

- ``repair_design`` without the synthesis buffers is slow. On ``build/flow`` it worked through
  about 1,000 instances in 2 to 15 minutes and had 10,000 left after 50 minutes, so no post-repair
  slack of the reworked RTL exists yet.
- With the chains removed, the unit figures of ``r07`` suggest that the inversion remains the
  worst unit. That is not measured.
