Third RTL timing round, placed
==============================

The placement of the reworked RTL (``r16``) left every unit's worst paths between -230 and
-305 ps, while unit synthesis put the same units at +50 to +100 ps. A third round of RTL changes
aimed at +300 ps at unit level, or a third less logic depth, on each unit's placed worst paths,
and at register copies for every control net of more than about 60 loads. It was made on four
branches and merged on branch ``rt3`` (``75e4eae``, with the flow of ``r17``):

- ``rt3-inv``: ten inversion operations moved later within their slack, so they read hold
  registers instead of the result of the cycle before; copies of the complex engines' subtract
  and conjugate controls; the product engine takes addend and rounding constant as tree rows;
  the complex engine forms ``w +- limit`` in the multiply cycle; ten load copies of the output
  register. Unit slack +49.7 to +95.3 ps, 72,348 to 68,347 cells.
- ``rt3-llr``: the LLR generator's output product over two cycles (latency 61 to 62), min-search
  compares a cycle ahead, the FIFO's ``llr_ready`` as the last select before its registers.
  Generator +116.5 to +195.8 ps.
- ``rt3-gram``: prior mapper product as carry-save rows (+266.5 to +465.2 ps), lane capture
  enables from 25 copies (``in_valid`` fanout 1,366 to 6), Gram output and group copies (+283.1
  to +303.7 ps).
- ``rt3-port``: channel beat registers loaded every cycle, settings sets loaded from a
  registered strobe, the prior forward position registered, issue decodes a cycle ahead.

The bench passed all 16 items on the merge, bit-exact, with ``latency_cycles`` 62 and
``re_pass_cycles_x100`` 800; the unit tests passed at L = 1, 2 and 4. The function checks passed
with coverage and mutants, and mutant 29 (bit 73 of the inversion's stage-19 hold register
inverted) is a new survivor. It was answered on branch ``rt3-mut`` (``6cdaa97``, record ``r20``
there): the inverted flop toggles on every edge after a load, and the only reader samples it an
even number of edges later, which Yosys ``sat -tempinduct`` proved under the slot grid at L = 1,
2 and 4, while the same bit inverted without the toggle fails all 12 bench runs.

Placed result
-------------

``build/g3a`` placed the merge with the flow of ``r17`` at four threads; ``build/g3b`` did the
same with a global placement density of 0.65 in place of 0.55. Synthesis took 1,070 s for
158,125 cells.

.. list-table:: After placement and timing repair (ps, ns)
   :header-rows: 1

   * - Item
     - ``build/f1`` (``r16``)
     - ``build/g3a``
     - ``build/g3b``, density 0.65
   * - WNS before setup repair
     - -807.2
     - -840.9
     - -827.8
   * - Failing endpoints before repair
     - 7,576
     - 6,597
     - 5,911
   * - WNS after repair
     - -304.0
     - -389.9
     - -379.3
   * - TNS after repair
     - -924
     - -1,199
     - -1,147

.. list-table:: Worst path of each unit after placement (ps)
   :header-rows: 1

   * - Unit
     - ``build/f1``
     - ``build/g3a``
     - ``build/g3b``
   * - inversion
     - -304
     - -386
     - -379
   * - Gram and matched filter
     - -293
     - -387
     - -360
   * - lanes
     - -278
     - -390
     - -364
   * - LLR generator
     - -295
     - -380
     - -376
   * - LLR FIFO
     - -290
     - -363
     - +71
   * - min-search
     - -268
     - -361
     - -343
   * - issue
     - -255
     - -308
     - -267
   * - prior mapper
     - -262
     - -207
     - -173
   * - prior write
     - -233
     - -178
     - -229
   * - core settings
     - -244
     - -97
     - -44
   * - channel write
     - -132
     - -80
     - -97

Fewer endpoints fail before repair, and the port and control units gained 50 to 200 ps, but
the worst paths of the large units lost 70 to 110 ps, and with them WNS and TNS. The FIFO's
worst path swings from -363 ps to +71 ps between the two placements, so a single placement
ranks small RTL changes poorly. The worst
FIFO path of ``build/g3a`` shows why: from the generator's ``out_valid`` through an enable tree
to a NAND2 whose output crosses the die through seven wire buffers (about 350 ps) to a store
register. Unit synthesis has no wires, and ABC's speed script maps every path of a unit to about
the same depth, so unit slack did not carry over; the spread of the large units' cells over the
die costs more than the logic that was removed.

Outcome
-------

Branch ``rt3`` is not merged: with the speed script its placed timing is worse. With ABC's
delay script it placed at -156.4 ps, the best so far, but over the size bar (``r20``). The density of 0.65 gained 10 ps over
0.55 and is not adopted on that evidence alone. Next are the flow levers that act on wires and
mapping: ABC's delay script (``ABC_AREA = 1``, ``r20``), placement regions for the large units,
and the stall of timing-driven placement (``r17``).
