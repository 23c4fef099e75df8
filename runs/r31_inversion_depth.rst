Inversion cone depth
====================

ABC maps the flat block to the delay of its deepest cone and then recovers area on every other
cone up to that delay, so the inversion's deepest cone sets the logic depth of the whole block.
We took the inversion alone from 827.3 to 758.3 ps of max arrival at ``L = 2`` and removed
4,784 cells, bit-exact and with the latency of 24 cycles unchanged. The aim of 650 ps is missed.

Each figure comes from a synthesis of ``mdet_inversion`` alone with the block's ORFS settings,
then OpenSTA at the slow corner with an ideal clock of 943 ps, inputs at the clock edge and no
wires. Max arrival is the latest data arrival at any endpoint.

Cause
-----

The worst path of ``6a8ea5f`` ran from a complex engine's ``minus`` flop through its result
cycle into a hold register, but it was a relaxed path: its first 200 ps are a chain of seven
``BUFx3`` on the 170 loads of ``minus``, and the rest is a ripple of ``AND3`` gates. To find
which structure is deep on its own, we synthesized small wrappers with the same flow, one engine
stage each, registered on both sides.

.. list-table:: One stage alone (leaf cells, max arrival in ps)
   :header-rows: 1

   * - Stage
     - Cells
     - Max arrival
   * - complex multiply cycle
     - 10,430
     - 536.5
   * - complex result cycle into a hold register
     - 3,374
     - 566.9
   * - the same, forwarded into an 8-way operand select
     - 3,797
     - 578.3
   * - divider multiply cycle, 20 x 11 rows and carry chain
     - 1,279
     - 660.5
   * - divider multiply cycle, radix-4 digits
     - 1,058
     - 533.3
   * - divider result cycle, shift, increment and clip
     - 662
     - 519.6
   * - ``q1`` into the product engine's operand select
     - 1,170
     - 569.3
   * - reciprocal stage 2 into the divider's digits
     - 642
     - 550.7
   * - ``f0`` with its two saturations
     - 576
     - 430.2

Only the divider's multiply cycle was deeper than 650 ps alone. Six of the wrappers synthesized
together gave 737.0 ps, with the forwarded complex result on top, so a stage that is not the
deepest in ABC's delay model is relaxed, and we read the rest as buffering and sizing that the
relaxed stage does not get after the map.
In the unit, the paths whose non-buffer cells were all of the fast SLVT flavour were the complex
result cycles behind the buffer chain of ``minus`` and the sum of ``q0`` into the product
engine's operand register.

Changes
-------

- The divider recodes the reciprocal mantissa into six radix-4 digits in its operand stage. Its
  multiply cycle reduces six rows in three levels of carry-save adders, in place of ten rows in
  five, before the carry chain. Each negative digit adds its +1 in a free bit of the next row.
- The gain limit of ``q0``, ``q1`` and ``q2`` tests bits of the sum instead of comparing with
  16,384, which the flow built as a second carry chain.
- ``t2`` is added to the ``PA`` product in its result stage, so ``q0`` sums two terms in place
  of three. The products are at most 2^37, so ``t2`` and ``t3`` stay below 2^23 and the sum
  equals the earlier 24-bit one.
- The product engine registers one more operand row per half, the addend of the use shifted into
  place with the rounding constant below it (``z`` for the right-hand sides, ``r11`` for ``q1``).
  The sign row's +1 goes into bit 0 of that row, so the tree keeps 17 rows, and each result stage
  adds two rows instead of four. This alone cost 43 ps and saved 3,898 cells.
- The divider adds the round bit of its variable shift as a seventh row of its tree, which the
  two early carry rows meet first, and registers 2p with the round bit. Its result cycle only
  shifts and saturates, without the one-bit increment.

.. list-table:: Inversion alone at ``L = 2``
   :header-rows: 1

   * - Source
     - Cells
     - Max arrival (ps)
     - Over 750 ps
     - Over 650 ps
   * - ``6a8ea5f``
     - 74,686
     - 827.3
     - 1,809
     - 2,362
   * - ``9101af1``, radix-4 divider
     - 73,684
     - 799.0
     - 1,232
     - 2,347
   * - ``2080770``, gain limit and ``q0``
     - 73,318
     - 771.7
     - 148
     - 2,306
   * - ``b8e2b51``, addend rows in the product engine
     - 69,420
     - 814.8
     - 956
     - 2,310
   * - ``ae28d91``, divider round bit in the tree
     - 69,902
     - 758.3
     - 27
     - 1,912

At ``L = 4``, ``6a8ea5f`` gives 816.8 ps and 115,367 cells, ``2080770`` 823.6 ps and 113,680
cells, and ``ae28d91`` 755.7 ps and 110,924 cells, with 2,252 endpoints over 650 ps against
2,866.

Tried and dropped
-----------------

Each change below passed the unit test at ``L`` = 1, 2 and 4 and was measured on top of
``2080770`` or its parent. None reached 771.7 ps.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Max arrival (ps)
   * - two assignments of the result stage swapped, no logic change
     - 73,334
     - 795.7
   * - ``minus`` in nine copies per part
     - 73,416
     - 903.4
   * - the same, with the complex operands and the divider's shift in one copy per part
     - 73,357
     - 937.4
   * - forwarded complex operands read from their hold registers in the multiply cycle
     - 73,200
     - 853.7
   * - the same for the product engine and the addend of W1M
     - 73,050
     - 831.5
   * - the same, selected by flops of their own
     - 73,354
     - 870.4
   * - sum row without ``minus``, carry row inverted through copies of ``minus``
     - 73,204
     - 863.0
   * - complex rows stored inverted for minus
     - 73,694
     - 846.4

The first row shows how far the mapping moves for an equivalent source, so differences of 25 ps
or less between runs are not significant. By that measure ``ae28d91`` is level with ``2080770``
in max arrival, but it has 1,200 endpoints over 700 ps against 1,852, and 3,416 fewer cells.

The copies of ``minus`` lost because ABC cancels ``minus`` in the sum row of the result stage's
carry-save level only when both rows see the same signal. Moving the forwards into the multiply
cycle put a select in front of every partial product and made the multiply cycles the deepest.

Checks
------

The unit test passes at ``L`` = 1, 2 and 4 and in the eight power-up runs for every committed
source. On ``ae28d91`` the bench passes 16 of 16 items and measures 61 cycles of latency at
``L = 2``, and the mutant check passes with survivors 6, 17 and 21, the same three as before.
Survivor 21 is the sign of the low outcome in the 19-bit fit test, answered in ``r12``.

Unmet and unchecked
-------------------

- The max arrival at ``L = 2`` is 758.3 ps against the aim of 650 ps, and 755.7 ps at ``L = 4``
  against 680 ps.
- The spare pipeline cycle was not used, so the latency stays at 24 cycles.
- No placement was run on the new RTL.

The product engine's addend rows (``b8e2b51``) and the divider's round bit (``ae28d91``) were
reverted later: placed with the other units' changes, the inversion with them ended at -145.4 ps
against -113.9 ps without them (``r33``).
