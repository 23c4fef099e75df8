RTL freeze
==========

The RTL is frozen at commit ``b5bcb9c`` (20 December). Its logic equals that of ``22b7d36``,
which the placement and routing trials of ``r11`` and ``r13`` synthesized; ``b5bcb9c`` only moves
``mdet_valid_copy`` into a file of its own. At the freeze the function checks passed on the
merged RTL: 12 bench runs bit-exact against the model, coverage 98.8% of lines and 95.6% of
branches (``r12``), mutants 27 of 30 and 19 of 20, and coverage runs in CI with the mutants.

From here an RTL change needs a reason from a report, a review or a failing test, and it is
listed below with that reason and the runs that checked it. A change to the architecture also
gets a design review row in ``doc/design_review.rst``.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Checked by
   * - ``9b2f688``
     - The Gram clock gate takes ``core_clk`` with the datapath enable folded into its own
       enable, in place of the gated datapath clock. Same clock edges at every register.
     - Clock tree trial (``r14``): a gate behind another gate was clocked 557 ps ahead of
       the registers that compute its enable.
     - Bench 16 of 16 bit-exact, latency 61 cycles; unit run of the front end; four-state
       run; Yosys SAT: the gate's enable is 1 whenever the core reset is.
   * - ``40ce754``, ``5b3b950``
     - LLR generator: each factor's magnitude and bit length are taken in the capture cycle,
       so the factor stage only selects, shifts and rounds; the roundings fold into the
       next adder. Same latency and output bits.
     - Worst placed path of the design, -620 ps after placement (``r14``), through the
       normalizer.
     - Bench bit-exact, latency 61; unit runs of the LLR generator (1,280 REs); unit
       synthesis +99.8 to +116.5 ps, normalizer +115.6 to +307.0 ps.
   * - ``8a1ccb4``
     - LLR FIFO: one-hot write pointer held in four register copies, each enabling 28 bits
       of every entry.
     - Placed path of -540 ps through a single gate enabling a whole 112-bit entry
       (``r11``).
     - Bench bit-exact; four-state run; every enable gate drives 28 flops in the netlist.

   * - ``3072794``, ``c84a9a2``
     - LLR FIFO: one-hot read pointer in four register copies; each 28-bit group of the
       output word takes its store, push and hold selects from its own copies.
     - One read pointer bit drove 896 loads in the synthesized FIFO, the next placed path
       of the unit after the write side.
     - Bench bit-exact; every read-path flop or gate drives at most 30 loads; a
       cycle-by-cycle comparison with the old FIFO over 5 x 2,000,000 random cycles, which
       caught two deliberately broken copies (a scratch harness, not in the repository).
   * - ``e6c6f1b``
     - LLR outputs: each 28-bit group is masked by its own copy of the valid and the reset.
     - Output path of -394 ps after placement, through one gate masking all 112 bits
       (``r14``).
     - Bench 16 of 16, latency 61.
   * - ``cf741a5``, ``5b048f1``, ``9a2c8ea``
     - Prior mapper: the axis table is addressed from a queue of indices, its output is
       registered before the two variances are added, and the reciprocal is looked up for
       every length before the leading one picks it. One step of schedule slack is used
       for the table register; latency and outputs unchanged.
     - Placed path of -468 ps, a table select and an add in one cycle (``r14``).
     - Bench bit-exact, latency 61; unit runs of the front end; unit synthesis worst slack
       +171.5 to +266.5 ps, failing path removed.
   * - ``f2cb64f``, ``c9124bc``, ``1284f5a``, ``cdf4bc5``
     - Issue and channel write: port terms select between results built from registers,
       so ``smp_tag``, ``smp_valid``, ``chn_valid`` and ``chn_tag`` meet a few gates; the
       channel tag error is registered and counted a cycle later, with ``error_count``
       unchanged in every cycle.
     - Placed paths of -429 ps from ``smp_tag`` and -252 ps from ``chn_valid``, with 425
       and 470 ps of each period outside the block (``r14``).
     - Bench bit-exact; random comparison with the old units over 300,000 and 400,000
       cycles at every ``L``, which caught four deliberate faults (a scratch harness, not in
       the repository); unit synthesis with the
       port budgets: issue +260.9 to +284.0 ps, channel write +192.3 to +276.9 ps.
   * - ``6b5dc0a``, ``a12c6c2``
     - Gram and matched filter: the pre-sums of a row are registered a cycle ahead, out of
       the product cycle, and every unit takes its restart and group selects from its own
       register copies.
     - Placed path of -425 ps through a carry ripple ahead of the Booth rows, and a restart
       register with about 300 loads (``r11``, ``r14``).
     - Bench bit-exact, latency 61; unit runs of the front end; four-state run; unit
       synthesis worst slack +227.3 to +283.1 ps.
   * - ``c31cb1f`` to ``1db6eff``, with ``143f7ca``
     - Every unpacked register array of ten units is packed (``logic [3:0][119:0]`` in place
       of ``logic [119:0] x [4]``), with the same bits and logic. Synthesis then keeps each
       RTL register as a flop of its own under its RTL name (``keep_registers.tcl``), so
       copies that split fanout are no longer merged.
     - RTL match of ``r18``: 12,986 of 15,757 registers differ, with 1,175 RTL and 945
       netlist registers unpaired, from widened memories and merged flops (``r23``,
       ``r25``).
     - Bench 16 of 16, coverage and mutants pass (survivors 6, 17 and 21 as before, and 92,
       new, caught by the ``banks`` run since ``r27``);
       RTL match on the synthesized netlist proves 16,798 of 16,841 registers and all 801
       macro inputs, the rest equal over random cycles (a diagnostic, ``r25``); 148,938
       logic cells; placed at -239.8 ps against -279.0 ps without keeping (``r25``).
   * - ``eef77c0``, ``323b7d2``, ``44be654``, ``30ae6f1``
     - LLR generator: each product unit registers its partial products in carry-save form and
       adds, rounds and saturates them in an eighth cycle. The hard estimates are compressed
       from the best index in the cycle of the minima and added one layer per cycle, the
       filter terms and gains wait in an ordered queue that is read without a select, the
       Booth rows keep their constants and negation ones in free bits, the energy mantissa is
       rounded by its Booth carry and the joined factor product is added in the last factor
       cycle. Output bits unchanged, latency 8 cycles from the minima in place of 7.
     - The RTL misses the clock after placement in logic depth (``r29``, ``r30``). Synthesized
       alone with the block's settings, the unit's deepest cone reached 825.1 ps, a product
       unit's multiply, rounding and saturation in one cycle.
     - Unit runs of the LLR generator at ``L`` = 2 and 4 (1,280 REs each); bench 16 of 16
       bit-exact, latency 62; four-state run; mutants pass (survivors 6, 17 and 21 as before,
       and 22 and 104 of the LLR generator, which give the same outputs: 22 moves the
       saturation bound to -31, where the saturated and the plain value are both -32, and 104
       loads the last hard layer's unit in every cycle but the one after the minima, so it
       still holds the value taken from the RE's own term, the oldest queue entry in the
       cycle of the minima); the ``review`` run gained a window of factor products at the
       half step of their rounding, which catches survivor 1 of this draw; unit synthesis at
       the slow corner, max arrival 825.1 to 540.2 ps at ``L = 2`` and 735.2 to 600.2 ps at
       ``L = 4``, cells 17,673 to 17,431 at ``L = 2``. The same logic in the text of
       ``44be654`` measured 621.2 ps, so ABC's mapping alone moves the unit's figure by
       about 80 ps.
   * - ``2c479d7``, ``55916e4``, ``7d69b60``, ``e3912d4``, ``be8aa9b``
     - Gram unit: saturation from the top bits of the rounded sum; at ``L = 2`` the layers of
       a row are rotated between the two groups so no operand is selected by group; each part
       sums its two products and its accumulator in one carry-save tree, reduced by column;
       the rounding adder is a Brent-Kung tree. Latency unchanged.
     - Placed paths lose their time in logic depth (``r29``); the unit alone reached 685.3 ps.
     - Start bench at ``L`` = 2 and 4; bench 16 of 16; mutants pass; unit alone 527.6 ps and
       26,458 cells at ``L = 2`` (from 685.3 ps and 30,839).
   * - ``95ea76a``, ``a32ad9d``, ``b653117``
     - Lanes: the sums of ``f`` and the ``|x_im|`` products are formed a cycle ahead, stage 1
       slices ``t`` from its upper bits and two 12-bit compares, and candidate 0's sums are
       formed from the ports beside the later candidates' sums, so the input valid selects only
       at the register. Latency unchanged.
     - ``r29``; the unit alone reached 680.7 ps; after placement the input valid's buffer tree
       stood in front of the adders (``r33``).
     - Lane unit runs at ``L`` = 1, 2 and 4; bench 16 of 16; mutants pass; unit alone 518.7 ps
       at ``L = 2``.
   * - ``9101af1``, ``2080770``, ``84f4d86``
     - Inversion: the divider multiplies by radix-4 digits of the reciprocal; the gain limit is
       tested on the sum's bits; the capture registers hold the two diagonals without their
       prior variances, which are added later from the prior hold chain. Latency unchanged.
       Two further changes (``b8e2b51``, ``ae28d91``: addend rows in the product engines, the
       divider's round bit in its tree) saved 3,400 cells alone but were reverted
       (``c3f3f2e``, ``5a55199``), since the placement with them ended 31.6 ps worse, its worst
       path running into a product engine's operand (``r33``).
     - ``r29``; alone 827.3 ps (``r31``); in the block 906.1 ps on the capture path from the
       layer select (``r32``).
     - Inversion unit runs at ``L`` = 1, 2 and 4 and eight power-up runs; bench 16 of 16;
       mutants pass; alone 771.7 ps and 73,318 cells before the input change (``r31``); in
       the block 686.1 ps with the two reverted changes (``r32``).
   * - ``d837ebf``
     - LLR generator: the best index is registered into three kept copies in the cycle of the
       minima, and the hard estimates are formed from them in the next cycle.
     - After placement the best index reached the estimates through about 400 ps of buffers
       (``r33``).
     - Bench 16 of 16, latency 62; four-state run; mutants pass (survivors as above).
   * - ``610e78a``
     - Every core unit clears from a local register copy of the synchronized core reset, which
       drives only the port gating and the copies; ``chn_ready`` and ``pri_ready`` rise one
       cycle later after a core reset.
     - Called for since ``r11``; after placement the synchronized reset started the block's
       worst path, to ``llr_data`` (``r33``).
     - Bench 16 of 16 with a new check that every ready is low in the first cycle after a core
       reset; unit runs; four-state run; mutants pass, with survivor 93 (the copy in the
       datapath gate's enable inverted) not answered by a test: a run from random register
       contents passes with it too, and worked through it changes no port (``r34``). Design
       review rows 27 to 33.
   * - ``ca99849``
     - LLR FIFO: each 28-bit group of the output register sits behind a clock gate of its
       own, opened when the group takes a word, in place of load selects driven by
       ``llr_ready``.
     - After placement of the single-pass netlist ``llr_ready`` into the output register was
       the block's worst path, -50.4 ps, through two select nets of 28 loads spanning 116 um
       (``r35``).
     - Bench 16 of 16, latency 62; four-state run; coverage 98.8% and 95.7%; mutants 26 of 30
       and 18 of 20, survivors as above. Design review rows 35 to 37.
   * - ``fa7037c``
     - Core settings: the request synchronizer and the acknowledge leave the core reset, and a
       drop flag set by the unit's reset copy turns a request seen before the reset ended into
       an answer without its settings or its flag clear. Takes wait while the copy is high.
     - A failing case: a core reset met a commit waiting for its full bank, which was then
       applied to the emptied set (``CORE_STATUS`` 0x0105 for 0x0004, both ports locked under
       the stated recovery), and a commit answered just before the reset was taken a second
       time, reloading the snapshot under the register side's capture (``r36``).
     - Bench cases ``core_reset`` (changed), ``reset_waiting`` and ``reset_sweep``, which fail
       on ``4eaa84a``; bench 16 of 16; four-state run; coverage 98.8% and 95.7%; mutants 26 of
       30 and 18 of 20, survivors as above. Design review rows 38 to 45.
   * - ``5030087``
     - The handshake check samples the request through flops of its own. Simulation only.
     - The check of ``fa7037c`` read the synchronized request, which the old handshake's
       reset forced low, so it could not see a second take (``r36``).
     - Fires on a scratch copy whose acknowledge clears with the reset copy; bench 16 of 16;
       four-state run. Synthesis keeps no part of it, but its netlist differs from that of
       ``fa7037c`` by 16 cells (147,991 against 147,975), so the layout of ``r36`` is that of
       ``fa7037c``.

Changes that the reports already call for, not made at the freeze:

- One datapath clock gate for each unit in place of one gate for 13,533 registers. After the
  clock tree the gate saw the clock 576 ps before the registers that compute its enable
  (``r13``). The flow now splits a large gate into copies by location ahead of the tree
  instead, which needs no RTL change once no gate sits behind another (``r14``).
