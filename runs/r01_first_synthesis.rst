First synthesis and the cell count
==================================

The first full synthesis of the RTL at ``L = 2`` came out four times larger than the block's
estimate of about 50,000 cells. We ran ORFS synthesis (``make synth``, WC corner, LVT first, the
ABC speed script, no adder map) twice from the tree of 19 December, 23:15 to 23:30: commit
``15bd856`` with the LLR generator's Yosys fix of ``d68d460`` and an inversion that was being
reworked. Neither run is reproducible from one commit, so the figures below decided the next
step and are not the block's final count.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area
     - Flip-flops
     - SLVT
   * - flat synthesis (``build/flow``, 24 min)
     - 209,699 (14,033 buffers)
     - 25,783 um2
     - 16,291
     - 19.8%
   * - hierarchical synthesis (``SYNTH_HIERARCHICAL=1``)
     - 227,383
     - 27,600 um2
     - 16,300
     -

The hierarchical statistics split the count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - inversion
     - 76,388
   * - LLR generator
     - 51,890
   * - Gram and matched filter
     - 41,052
   * - two lanes
     - 31,041
   * - prior mapper
     - 7,511
   * - output FIFO
     - 5,866
   * - issue
     - 4,128
   * - min-search
     - 3,376
   * - prior write path, Gram store, top
     - 5,655

Most of it is multipliers mapped as XNOR and MAJ gates, their operand multiplexers and the
registers that carry values across overlapping RE passes. The cell library gave no cheap way
out. With the same RTL, the kit's full-adder map (``ADDER_MAP_FILE`` on ``FAx1``) gave 204,412
cells and 22,800 um2, and ``ABC_AREA=1`` gave 316,236 cells.

Only the architecture can close the gap, and ``L`` is no lever here: ``L = 1`` misses the
64-cycle latency (74 cycles) and ``L = 4`` adds lanes and multipliers. We kept ``L = 2`` and
cut the three largest units bit-exactly, measuring each with one Yosys and ABC recipe on the
LVT SS libraries (unit counts, not the flow's):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Change
   * - inversion
     - 54,331
     - 45,492
     - three-multiplication complex products, one rounding stage per engine
   * - Gram and matched filter
     - 29,431
     - 22,204
     - three-multiplication products, operand selection once per antenna
   * - LLR generator
     - 36,086
     - not measured
     - scale products cut to their low 32 bits with a saturation detector; one multiplier alone
       fell from 2,441 to 1,760 cells, and the unit's count did not finish in time

After these cuts, ORFS flat synthesis (the same settings as above, 20 December) gave for each
``L`` (RTL of ``4f93468``; the ``L`` = 1 and 4 runs used ``28709ad``, which changes only a
comment):

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Cell area (um2)
     - Flip-flops
     - Latency (cycles)
   * - 1
     - 155,116
     - 18,959
     - 13,944
     - 74
   * - 2
     - 193,612
     - 23,971
     - 16,350
     - 58
   * - 4
     - 293,875
     - 36,001
     - 22,450
     - 50

``L = 1`` comes nearest the estimate but misses the 64-cycle latency, so we build ``L = 2``.
Every setting is three to six times the estimate, so the cut has to come from the arithmetic
and its pipelining, not from ``L``. The latencies are the bench's (``L = 1`` and 4 on bench
builds of ``15bd856``).

The outline follows the cell area, so it grew with it: ``r02`` has the floorplan.
