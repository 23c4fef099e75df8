ABC's delay mapping
===================

ORFS offers two ABC scripts. The one that the flow used so far (``ABC_AREA = 0``) maps with
``&nf`` and sizes afterwards, so every path of a unit ends near the same depth; the other
(``ABC_AREA = 1``) maps with ``map -B 0.9`` against the clock period. The placed paths of ``r16``
and ``r19`` lose 300 to 400 ps against unit synthesis, so we placed the RTL of ``build/f1``
again with the delay script, once with SLVT cells available to synthesis (``build/a1``) and once
without them (``build/a2``). Both used the flow of ``b896830`` at four threads on 21 December.

.. list-table:: After placement and timing repair, same RTL (ps, ns)
   :header-rows: 1

   * - Item
     - ``build/f1``, speed script (``r16``)
     - ``build/a1``, delay script
     - ``build/a2``, delay script, no SLVT
   * - Synthesis time
     - 1,011 s
     - 593 s
     - 585 s
   * - Cells after synthesis
     - 156,058
     - 169,990
     - 170,804
   * - Logic cells (size check, at most 150,000)
     - 145,426, pass
     - 161,950, fail
     - not run
   * - SLVT share after synthesis
     - 13.5%
     - 19.3%
     - 0%
   * - WNS before setup repair
     - -807.2
     - -696.3
     - -865.6
   * - WNS after repair
     - -304.0
     - -204.2
     - -321.3
   * - TNS after repair
     - -924
     - -439
     - -962

The placement check of ``build/a1`` passed every item: utilization 54.91% over the L, SLVT
17.5% of 170,252 cells, 8 chains of 2,061 to 2,062 flops, bit-slice 2,687 of 2,795 (96.1%).

The delay script with SLVT gains 100 ps of WNS and halves TNS at 17.5% SLVT. Without SLVT it
loses 17 ps against the speed script. It also adds 16,500 logic cells, which puts the
synthesized netlist over the size check's bar of 1.5 times the 100,000 planned cells. The flow
keeps the speed script until a mapping is found that stays under the bar (a delay target
somewhat above the period for ABC, or fewer cells from the RTL), and the -47 ps target is still
missed by 157 ps with it.

RTL of branch ``rt3`` with the delay script
--------------------------------------------

``build/g4`` placed the RTL of branch ``rt3`` (``r19``) with the delay script, to see whether
that round's restructuring pays once ABC maps for delay. It does: WNS -156.4 ps and TNS
-276 ns after placement, the best of all placements so far, against -389.9 ps with the speed
script and -205.1 ps for the older RTL with the delay script. Every unit's worst path lies
between -16 ps (prior mapper) and -156 ps (issue). The cost is in cells: 186,112 after synthesis,
177,890 logic cells against the size bar of 150,000, and an SLVT share of 24.3% of 185,562 cells
after placement (cap 28%), with 54.85% utilization.

.. list-table:: Worst path of each unit after placement, delay script (ps)
   :header-rows: 1

   * - Unit
     - ``build/a1``, RTL of ``d99aaca``
     - ``build/g4``, RTL of ``rt3``
   * - inversion
     - -202
     - -155
   * - Gram and matched filter
     - -200
     - -153
   * - LLR generator
     - -202
     - -151
   * - LLR FIFO
     - -205
     - -120
   * - min-search
     - -200
     - -144
   * - lanes
     - -137
     - -140
   * - issue
     - -200
     - -156
   * - prior write
     - -156
     - -144
   * - prior mapper
     - -183
     - -16
   * - channel write
     - -160
     - -68
   * - core settings
     - -31
     - -46

The next step is the delay script with a cell budget: the speed script's 145,426 logic cells
show that the RTL fits the bar, so the extra cells, some 30,000, come from ABC's mapping and can be
traded against the remaining 110 ps.
