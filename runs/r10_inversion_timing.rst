Inversion timing
================

The inversion alone missed 943 ps by 190 ps at ``L = 2`` (``r07``). We measured it as in
``r07`` except that the inputs arrive at the clock edge: ORFS synthesis of the unit with the
block's settings, then OpenSTA at the slow corner with 30 ps uncertainty, the 5% late derate and
no wires. Placement takes some of the margin back, so the aim was +80 ps at ``L = 2``.

The reported worst path ran from the complex engine's rounding through a hold chain's next state
into a divider operand register. It was structural only. Every operand select read the ``_d``
words of the hold chains, so each one carried a result stage, even for values stored cycles
before. Beyond that path the report was flat: about 400 endpoints sat within 20 ps of the worst,
among them the multiply cycles of all three engines. ABC recovers area on every path up to the
delay of its slowest structure, so a change pays only when it shortens the slowest ones. These
were the multiply cycles, each ending in a 48-bit carry chain, and the complex result cycle, with
two more chains and the saturation tests behind them.

::

  Startpoint: g_complex[0].conj_q$_DFF_P_
  Endpoint: g_divider[1].g_half[0].value_q[5]$_DFF_P_
        1083.0   data arrival time
        -190.0   slack (VIOLATED)

The changes, each bit-exact in the unit test at ``L`` = 1, 2 and 4 and the power-up runs:

- The operand, addend and divider selects read the hold registers wherever the value is stored
  at ``t - 2`` or earlier. The true forwards take the result word directly, without the hold
  chain's multiplexer.
- The complex engine reduces both products of a part and the rounding constant in one
  carry-save tree. A subtracted product is ``~a.im`` times ``b`` plus a row of ``b``, with
  ``a.im`` stored inverted per part. The result cycle adds the two rows once.
- The product engine registers its two rows, and each use adds them with its own rounding.
- Each engine, hold chain and the output register take their valid bits from a copy of their
  own. Yosys merges equal flops of one module in ``opt_merge``, and through slang a ``keep`` on
  the register does not reach the flop, so the copies are a small module marked
  ``keep_hierarchy``. The netlist keeps 29 of them at ``L = 2``.
- The complex engine takes both saturation tests and the sign of the rounded product from the
  carry-save rows and the single carry into the lowest tested bit, so they settle with the sum.
- The reciprocal hands out the value its output register loads next, so the divider registers
  a first-use reciprocal with the stored ones a cycle ahead.

The offsets, the latency of 24 cycles and every output bit are unchanged.

.. list-table:: Inversion alone at ``L = 2`` (leaf cells, worst slack in ps)
   :header-rows: 1

   * - Source
     - Cells
     - Slack
   * - ``48ba506``
     - 71,824
     - -190.0
   * - ``ba13a6a``, hold registers instead of next state
     - 70,862
     - -183.4
   * - ``59e2c1e``, carry-save pairs in the complex engine
     - 68,358
     - -2.3
   * - ``fb2a325``, carry-save products, divider reciprocal a cycle ahead
     - 71,456
     - -3.8
   * - ``13c23fd``, valid copies
     - 72,943
     - +31.8
   * - ``b6de47a``, saturation tests on the rows, reciprocal before its register
     - 73,237
     - +49.7

The top-level cell count of the timer counts each kept copy as one cell, so it gives 72,348 for
the last row. At ``L = 4`` the last source gives 109,382 leaf cells and +41.5 ps, against 110,496
cells and -218.3 ps for ``48ba506``. Its worst path is the divider's multiply cycle.

The worst path left at ``L = 2`` is the divider's result cycle, with its shift, one-bit
increment and 18-bit clip, forwarded into a complex operand:

::

  Startpoint: g_divider[1].g_half[0].shift_q[0]$_DFF_P_
  Endpoint: g_complex[1].b_q[35]$_DFF_P_
         847.1   data arrival time
          49.7   slack (MET)

We tried further changes on top of the last source. Each was bit-exact, and each lost slack
because ABC then left a different structure slowest:

- the divider's rounding constant added in its product tree, so that its result cycle holds the
  shift alone (-23.0 ps, now on a product engine's result stage),
- the addend of W1M read from its hold register in the result cycle (-4.6 ps),
- the complex rows stored inverted for minus (+12.0 ps, the multiply cycle became the worst),
- the sign of the addend held in four kept copies, with the W1M change (+37.2 ps). A kept copy
  is driven by the smallest inverter inside its module, which ABC buffers as a chain.

What missed or went unchecked:

- The aim of +80 ps at ``L = 2`` is missed by 30 ps.
- No placement was run on the new RTL, so the wire cost of the remaining forwards is not known.
- The bench (``lock``, ``design`` and ``bench`` of the sign-off, 16 of 16 items, 61 cycles of
  latency) ran at ``L = 2`` only. The unit test covers ``L`` = 1, 2 and 4.
- The kept copies leave a level of hierarchy in the synthesized netlist. The bench passed on the
  RTL, but the block flow (floorplan, scan replacement and stitching) was not run with them.
