Unit rework for area and depth
==============================

The trial netlist was four times the cell estimate and missed the clock by 1.5 ns after
placement (``r01``, ``r03``). Both came from the RTL: multipliers and wide sums in one stage
behind wide operand multiplexers, and values held whole across overlapping RE passes. We
reworked every datapath unit bit-exactly against the model, except the LLR generator, whose
arithmetic was redefined (below), and measured each unit alone with one recipe: ORFS synthesis
of the unit (the block's settings) and OpenSTA at 943 ps with 30 ps uncertainty, inputs 60 ps
after the clock and no wires. Placement and wires take about 200 ps of that back, so the aim was
+200 ps.

.. list-table:: Units alone at ``L = 2`` (cells, worst slack in ps)
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Main change
   * - inversion
     - 69,311, -588
     - 71,824, -190
     - operands registered a cycle ahead of every multiply, four-multiplication complex
       products, carry-save products and sums
   * - LLR generator
     - 47,759, -419
     - 16,912, +107
     - one factor per hard layer formed ahead, one 12 x 12 product per LLR
   * - Gram and matched filter
     - 33,758, -263
     - 30,904, +249
     - one antenna per cycle, Booth products accumulated in carry-save form
   * - prior mapper
     - 7,556, +292
     - 3,065, +238
     - one table, normalizer and product shared by the hard layers
   * - lanes (both)
     - 30,658, +62
     - 21,359, +125
     - one RE capture for all lanes, five-stage carry-save distance
   * - min-search
     - 3,147, +505
     - 2,247, +530
     - results valid with the valid only
   * - output FIFO
     - 5,850, +591
     - 6,063, +613
     - pointers cleared from a local reset copy
   * - issue
     - 4,128, +552
     - +564
     - local reset copy, bank-tied settings, Gram write hold

The "before" of the inversion is the old synthesis. With Booth multipliers and carry-save trees
(``SYNTH_OPERATIONS_ARGS`` in ``flow/config.mk``) the same RTL gave 63,470 cells and -425 ps, so
that setting now stands for the whole block.

The LLR generator needed about 40 wide products after the best candidate was known. We moved the
energy and the scale into one factor per hard layer, formed while the lanes run, and round the
metric difference to a 12-bit operand, so each LLR is one 12 x 12 product. The model changed with
it. Over every RE pass of the bench runs, 144 of 31,620 hard-layer LLRs moved by 1 LSB against
the previous rule and none by more (``tests/unit/front/compare_llr.py``).

Whole block, ORFS synthesis at ``L = 2`` (cells include the seven macros):

.. list-table::
   :header-rows: 1

   * - Source
     - Cells
     - Flops
   * - ``4f93468`` (``r01``)
     - 193,612
     - 16,350
   * - ``45ad51e``, new Gram unit, prior mapper, lanes, control, Booth setting
     - 182,914
     - 16,436
   * - ``8e35ddd``, new LLR generator
     - 147,618
     - 15,637

What missed or went unchecked:

- No unit reached its cell target (inversion 18,000, LLR generator 12,000, Gram unit 14,000,
  lane 9,000). The Gram unit and the inversion are bound by their products at one RE pass every
  8 cycles: about 15 and 16 multipliers that cost 1,000 to 3,000 cells each with this library and
  synthesis.
- The inversion misses by 190 ps alone. ABC maps the carry chains back to ripple form wherever
  its own delay estimate fits the period, so RTL changes now gain tens of picoseconds each.
- The lanes (+125 ps) and the LLR generator (+107 ps) meet the clock alone but not the +200 ps aim.
- The latency grew from 58 to 61 cycles at ``L = 2`` (the Gram unit, the lanes and the LLR
  generator one cycle each). ``L = 4`` was checked by unit tests and one bench build of the lanes,
  not by the full bench.
