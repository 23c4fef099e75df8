Placement repair and the timing gap
===================================

The placement stage (``make place THREADS=4 BUILD=build/final``, RTL of ``4f93468`` with the
flow of ``1830d7d``, 20 December, 02:24 to 02:54) did not finish. ``repair_design`` took 19
minutes and left this for ``repair_timing``:

.. code-block:: text

   [INFO RSZ-0034] Found 1178 slew violations.
   [INFO RSZ-0038] Inserted 2468 buffers in 1179 nets.
   [INFO RSZ-0094] Found 9760 endpoints with setup violations.
      0* | ... | -1519.951 | -4098095.0 | -4523470.0 |   9760 | u_inversion.p_a\[217\]$_DFFE_PP_/D

``repair_timing`` then ran ten minutes without finishing its first pass, and we stopped it: with
9,760 endpoints up to 1.5 ns short of a 943 ps period, no sizing or buffering can close the gap,
and the run was not converging. So the best placed figure of the block is core_clk WNS
**-1,520 ps** and TNS -4,098 ns at the slow corner, with ideal clocks and estimated parasitics,
after ``repair_design`` and before detail placement. The target was -47 ps.

The worst path into each unit at global placement, before any repair, shows that no unit is
near the clock. Part of each figure is an unbuffered high-fanout net (valid, reset and select
fan-outs), which ``repair_design`` fixed. The rest is logic depth.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Worst path
   * - inversion
     - -1,702
     - ``vld[10]`` to ``p_a[217]``: an operand select that fans out across an engine's operand
       multiplexers, then the multiply
   * - LLR generator
     - -1,456
     - ``u_min_search.best[0]`` to ``estimate[2][67]``: best index into the three-term estimate
   * - Gram and matched filter
     - -1,249
     - ``u_issue.datapath_valid`` to ``mf_k1[0][49]``: input capture select into a product
   * - prior mapper
     - -1,203
     - ``u_core_settings.select`` to ``variance[0][31]``: settings select into the table and square
   * - lanes
     - -1,103
     - ``pair[4].axis[1].high_two_q`` to ``group[1].partial_q[26]``: the distance tree's 12-term sum
   * - min-search
     - -1,034
     - ``best[1]`` to itself: the running best index
   * - output FIFO
     - -935
     - synchronized reset to ``read_pointer_q[1]``
   * - issue
     - -854
     - synchronized reset to ``phase[3]``

The SLVT share of the placed cells is 18.5%, so the Vt mix leaves room, but not 1.5 ns.

What follows from it:

- The RTL is written for far less depth per stage than it has. The inversion's engines select
  operands through wide multiplexers in the same cycle as the multiply; those selects need
  their own register stage. The lanes' 12-term sums and the LLR generator's estimate need a
  split. Control fan-outs (valid, reset, select) need local copies per unit.
- Those changes add pipeline cycles. The latency has 6 cycles of room at ``L = 2`` (58 of 64).
- Timing-driven placement and repair on 194,000 cells take most of an hour per try, so area
  and depth must come down together before the next placement.

Not run: detail placement, the floorplan check on a legal placement, hold, clock trees.
