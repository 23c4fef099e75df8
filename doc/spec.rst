MDET specification
==================

MDET is the soft-output detector of the uplink baseband for four spatial layers of 16-QAM on
four receive antennas. It works in the matched-filter domain. One layer, chosen per window by
register, is enumerated over its 16 points. The other three, the hard layers, are estimated by
MMSE parallel interference cancellation (PIC), and max-log LLRs leave the block, 16 per resource
element (RE) pass. The method follows "Low-Complexity MIMO Detection Based on DRSD With
ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV. The block is one flat level, ``mdet``,
hardened on ASAP7 at 1.06 GHz.

The ports, tags, registers and protocol rules are given in the companion note, MDET ports and
registers. This document gives the design behind them: units, schedule, memories, arithmetic,
latency, clocks, test and floorplan. The reference model (``model/mdet_model.py``) is the
normative statement of the arithmetic, and the RTL matches it bit for bit.

Algorithm
---------

For an RE with samples ``y``, channel ``H`` and noise variance ``N``, the block computes the
matched-filter output ``z = H^H y`` and the Gram matrix ``G = H^H H``. The distance of a
candidate symbol vector ``s`` is taken in the matched-filter domain as
``d(s) = s^H G s - 2 Re(s^H z)``, which is ``||y - H s||^2`` less a term common to every
candidate.

Let ``e`` be the enumerated layer and ``h0 < h1 < h2`` the hard layers. The decoder's priors give
each hard layer a mean ``m`` and a variance ``v``. Pass 0 and stale entries use mean 0 and
variance 10, which is the energy of the 16-QAM alphabet on the integer grid. With
``rho = N / v`` per layer and ``A = G_hh + diag(rho)``, the MMSE-PIC estimate of hard layer ``k``
for an enumerated symbol ``x`` is, in the form of Section III of the reference with the filter
rescaled row by row,

``est_k(x) = [A^-1 (z_h + diag(rho) m)]_k - q_k m_k - [A^-1 g]_k x = f_k - c_k x``

where ``g`` is column ``e`` of ``G`` on the hard rows and ``q_k = [A^-1]_kk rho_k``. The gain of
the estimate is ``mu_k = 1 - q_k``, so each axis is sliced against 0 and ``2 mu_k`` by the Gray
4-PAM decomposition of Section III. One inversion per RE pass serves all sixteen candidates,
because only ``f``, ``c`` and ``mu`` depend on it.

Each candidate ``x`` of the enumerated layer gives a full vector ``s`` (``x`` and the three
sliced hard symbols) and its distance ``d(s)``. The enumerated layer's LLR of bit ``j`` is the
minimum distance over candidates with that bit 0 less the minimum over those with it 1. The hard
layers' LLRs come from the best candidate's estimates by the per-axis max-log formulas of 4-PAM,
scaled by the layer's own channel energy ``G_kk`` so that they share the distance's units. Every
LLR is then multiplied by ``LLR_SCALE``, which software sets near ``2^16 / N`` times the
decoder's LLR unit. The gain, the energy and the scale of a hard layer are joined into one factor
of ten significant bits. The 16-bit register reaches that scale for any noise variance of 2 Gram units
or more.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Issue
     - ``mdet_issue``
     - sample port, slot counter, credits, windows and banks, memory reads, order and stale checks
   * - Channel write path
     - ``mdet_channel_write``
     - channel port, bank load order and counts, H memory writes
   * - Prior write path
     - ``mdet_prior_write``
     - prior port, write buffer, forwarding, prior memory writes
   * - Gram and matched filter
     - ``mdet_gram_mf``
     - ``z`` for every RE, ``G`` on pass-0 symbol-0 REs, Gram memory write data
   * - Prior mapper
     - ``mdet_prior_map``
     - per-axis means and variances from the priors, per-layer regularizer ``rho``
   * - Inversion
     - ``mdet_inversion``, ``mdet_reciprocal``
     - LDL of ``A``, one pipelined reciprocal for the three pivots, the two solves, ``q``, ``f``,
       ``c``, gains and thresholds
   * - Candidate lanes
     - ``mdet_lane``
     - cancellation, slicing and the distance tree, one candidate per lane per cycle, one RE
       capture shared by the L lanes
   * - Min-search tree
     - ``mdet_min_search``
     - minimum per bit hypothesis with a one-cycle compare and select, best candidate
   * - LLR generator
     - ``mdet_llr_gen``
     - enumerated and hard-layer LLRs, scaling, rounding and saturation
   * - Output FIFO
     - ``mdet_llr_fifo``
     - LLR words in acceptance order, credits to the issue unit
   * - Register file
     - ``mdet_cfg_regs``
     - register port on ``cfg_clk``, commit handshake requester
   * - Core settings
     - ``mdet_core_settings``
     - handshake responder, one settings set per channel bank, counter snapshot
   * - Wrappers
     - ``mdet_sram_256x128``, ``mdet_sram_2048x39``, ``mdet_clock_gate``, ``mdet_sync_bit``,
       ``mdet_reset_sync``
     - kit macros, the kit's clock gate, synchronizers

Slot schedule
-------------

An RE pass is issued on a slot boundary, a slot being ``16 / L`` cycles with ``L`` the number of
lanes. Phase 0 is the issue cycle. The single-port macros are shared by a fixed schedule, so no
access ever waits.

.. list-table::
   :header-rows: 1

   * - Phase
     - Channel H (3 macros)
     - Gram (2 macros)
     - Priors (2 macros)
   * - 0
     - read of the issued RE
     - read word 0, unless the RE computes its Gram
     - read (iterated pass) or write of the pass-0 entry
   * - 1
     - channel beat write
     - read word 1, unless the RE computes its Gram
     - buffer drain
   * - 2
     - channel beat write
     - write word 0 of a computed Gram
     - buffer drain
   * - 3
     - channel beat write
     - write word 1 of a computed Gram
     - buffer drain
   * - 4 to ``16/L - 1``
     - channel beat write
     - idle
     - buffer drain

The table holds for ``L`` = 1, 2 and 4 (slots of 16, 8 and 4 cycles). With ``L = 4`` every Gram
phase is used and the other macros are idle only on reads. A channel beat is written in the
cycle after its transfer, so ``chn_ready`` is low in the last phase of every slot. A computed
Gram matrix is written in the first phases 2 and 3 after the Gram unit delivers it.

Memories
--------

All seven macros are the kit's single-port macros behind one wrapper per type. The kit's views
are typical-only, so every SRAM timing figure in this project is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word and address
   * - Channel H
     - 3 x ``fakeram_256x128``
     - macro ``k`` holds beat ``k`` of a subcarrier, address ``bank * 128 + subcarrier``
   * - Gram
     - 2 x ``fakeram_256x128``
     - 256-bit word ``{macro 1, macro 0}``, addresses ``2 sc`` (Gram bits 0 to 255) and
       ``2 sc + 1`` (bits 256 to 287, the rest zero)
   * - Priors
     - 2 x ``fakeram7_2048x39``
     - 78-bit word ``{macro 1, macro 0}``: priors in bits 0 to 63, pass in 64 to 67, bank in
       68, zero above, address = RE index

The Gram memory holds one window, so each pass-0 symbol-0 RE overwrites its subcarrier's entry.
The previous window's RE passes read their Gram at issue, before the new window's first Gram
write lands. The write lands in the second slot after the computing RE issues, so the issue unit
keeps the subcarriers of the REs that compute a Gram in the current and the previous slot, and
holds a sample of either subcarrier at the port. The held sample issues in the third slot or
later and reads the new entry. In-order traffic never waits, as the next symbol of a subcarrier
follows 128 REs later.

The 16 Gram values are stored in the order ``G00, G11, G22, G33``, then the real and imaginary
parts of ``G01, G02, G03, G12, G13, G23``, 18 bits each.

The prior write buffer holds four entries. ``pri_ready`` is high while an entry is free. At phase
0 the youngest buffer entry with the sample's RE index, if any, replaces the memory word.

Arithmetic
----------

Every truncation rounds half up, ``round(x / 2^k) = floor((x + 2^(k-1)) / 2^k)``, and every
stated width saturates. The table indices are the exception: the mantissas that address the
pivot reciprocal and ``rho`` tables are cut, not rounded. Symbols sit on the integer grid -3, -1, 1, 3 per axis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - samples, channel entries
     - 12-bit signed
     - as received
   * - ``z``, ``G``
     - 18-bit signed
     - sum of products, rounded by ``2^8``, saturated
   * - sign mean per axis
     - Q1.7, from a 16-entry table of ``-tanh(lambda / 2)``
     - clamped to +-127
   * - probability of an outer level
     - Q0.8, from a 16-entry table of ``1 / (1 + exp(-lambda))``
     -
   * - axis mean
     - Q.6, 9-bit signed
     - sign mean times ``(256 + 2 p)``, rounded by ``2^9``
   * - axis variance
     - Q.6, unsigned
     - ``64 + 2 p - round(mean^2 / 2^6)``, floored at 8
   * - layer variance ``v``
     - Q.6, 11-bit unsigned
     - sum of the two axes, 640 without priors
   * - ``rho``
     - 18-bit unsigned, Gram units
     - ``N * R / 2^(n-1)`` rounded, with ``n`` the bit length of ``v`` and ``R`` the 16-entry table
       ``1024 / m`` of its 5-bit mantissa ``m``
   * - pivots ``d0, d1, d2``
     - 18-bit unsigned
     - clamped to at least 16 and at most ``2^18 - 1``
   * - pivot reciprocal
     - 10-bit mantissa ``R`` and 5-bit length ``n``
     - ``1 / d = R * 2^-(8 + n)``, ``R`` from a 128-entry table of ``65536 / m`` on the 8-bit
       mantissa
   * - factors ``l10, l20, l21``
     - Q.14, 18-bit signed
     - products rounded by ``2^14``, saturated
   * - right-hand sides and forward values
     - 20-bit signed
     -
   * - solved values
     - Q.10, 18-bit signed
     -
   * - ``f``, ``c``
     - Q.10, 16-bit signed
     -
   * - ``q`` terms
     - Q.14, each ratio clamped to 0 .. ``2^15 - 1``, ``q`` to ``2^14``
     -
   * - gain ``mu``
     - Q.14, 15-bit unsigned
     - ``2^14 - q``
   * - slicing threshold
     - Q.10, 12-bit unsigned
     - ``round(mu / 2^3)``, which is ``2 mu`` in Q.10
   * - hard estimate
     - Q.10, 19-bit signed
     - ``f - c x`` exact
   * - candidate distance
     - 28-bit signed, Gram units
     - exact integer sum, saturated
   * - enumerated delta
     - 22-bit signed, Gram units
     - minimum distance with the bit 0 less the minimum with it 1, saturated
   * - hard-layer deltas
     - Q.10, 22-bit signed
     - sign bit ``2 (u - t)`` for ``t > thr``, ``-2 (t + u)`` for ``t < -thr``, ``-t`` between,
       magnitude bit ``|t| - thr``, with ``u = round(mu / 2^4)``
   * - normalized value
     - mantissa of 10 significant bits (at most ``2^10``), exponent ``n - 10``
     - ``round(v / 2^(n - 10))`` for ``v`` of bit length ``n``, a shift left when ``n < 10``
   * - enumerated factor
     - mantissa and shift ``s = 16 - e``
     - normalized ``LLR_SCALE``
   * - hard-layer factor ``W_k``
     - signed mantissa and shift ``s = 38 - e``
     - ``mu`` and ``|G_kk|`` normalized, their product normalized, times normalized
       ``LLR_SCALE``, normalized again, with the sign of ``G_kk`` and ``e`` the sum of the five
       exponents
   * - LLR operand
     - 12-bit signed
     - ``round(delta / 2^(s - 14))``, saturated
   * - LLR
     - 6-bit signed
     - ``round(operand * mantissa / 2^14)``, saturated to -32 .. 31

A noise variance of 0 is taken as 1, each pivot is clamped before its reciprocal and the
reciprocal table cannot overflow, so a zero channel column with zero noise still gives defined
LLRs in the model and the RTL alike.

The slicer returns 3 for ``t >= thr``, 1 for ``0 <= t < thr``, -1 for ``-thr <= t < 0`` and -3
for ``t < -thr``. The best candidate is the one with the smallest distance, the lowest index on a
tie. Candidate index ``k`` carries bits ``b0`` to ``b3`` of the enumerated symbol.

Pipeline and latency
--------------------

A sample is accepted in the cycle before its issue slot, so it never waits. At issue the block
reads the channel, Gram and prior memories. The Gram unit and the prior mapper start three
cycles later with the fetched words and finish together, a slot and two cycles on. The inversion then runs its pivot
chain and solves, the lanes evaluate the sixteen candidates over one slot, the min-search tree
closes the RE, and the LLR generator forms the word that enters the output FIFO.

The inversion carries the RE's Gram and matched-filter words along in narrow pieces and hands
them over with its terms. They are valid in the cycle of its output valid only, which is when the
lanes and the LLR generator take them. The terms and the tag stay until the next RE's terms.

The inversion shares its divider, complex and product engines between operations by offset
modulo the slot. An operation takes three cycles: its operands are registered in the cycle before
its offset, the engine multiplies at the offset, and the result is rounded, saturated and stored
in the cycle after. The complex and product engines register their products as two carry-save
rows, so no result cycle has two carry chains in series, and the complex engine takes its
saturation tests from the rows. Each use of a product engine adds the two rows with its own
rounding. The divider recodes the reciprocal mantissa into six radix-4 digits in its operand
stage, so its multiply cycle reduces six rows before its carry chain. An operand is read
from its hold register unless its operation follows the producer's result cycle directly, as in
the pivot chain and the back substitution.
Every engine, hold chain and the output register take their valid bits from a copy of their own.

The enumerated layer that orders the Gram entries is chosen by the RE's bank bit, which arrives
late in the capture cycle, so the inversion captures the three pivot diagonals of ``G_hh`` bare.
Each one takes its ``rho`` in a later cycle from registers, the first before the reciprocal at
offset 1 and the other two in the addend cycles of ``D1T`` and ``D2A`` (offsets 5 and 7).

The lanes run in step from one capture of the RE's filter terms, thresholds, Gram matrix and
matched filter. A lane takes five stages per candidate:

- the hard estimates ``f - c x`` and their slicing,
- the layer map and the codes of the distance terms,
- the selection of 37 addends and four levels of a carry-save tree, with the carries of the
  negated addends counted alongside,
- four more levels, which take in those carries, down to two rows,
- the final addition.

The products ``c |x|`` are picked for all lanes a cycle ahead of the first stage, and in that
cycle the two that take ``|x_im|`` are added to ``f`` once per group of lanes with the same
imaginary sign bit. A lane then adds only its product of ``|x_re|`` to that sum. For candidate 0
that cycle is the capture cycle, and its sums are taken from the inversion's ports. They are
formed next to the sums of the later candidates, and the input valid only selects between the
two at the register. The valid loads every capture register of the lanes and of the LLR
generator, so its buffer tree must not sit in front of the adders. The slicer
does not form ``|t|``. When bits 18 to 12 of ``t`` differ, ``|t|`` is at least ``2^12`` and
exceeds every threshold. Otherwise bit 12 is the sign, and the low 12 bits of a positive ``t``,
or their inverse for a negative one, are compared with ``thr``.

The Gram and matched-filter terms of the third stage are loaded at the end of candidate 0's
second stage, two cycles after the capture, so they are in place for its third, and held until
the last candidate has passed the third stage. The two diagonal pair sums of the RE constant are
registered in the cycle before that load.

Each axis level is written as ``2u + v`` with ``u`` and ``v`` of +-1, so every pair product
of the distance is a sum of four QPSK products, and each adds one of ``+-2 g_re`` and
``+-2 g_im``. The matched-filter terms take ``z`` or a precomputed ``3z``. Each addend enters
the tree with its sign bit flipped, and the offsets this adds are taken back in a per-RE
constant together with the diagonal's base term.

The min-search tree hands over its minima and best index with its valid, in that cycle only,
since its running registers start over with the next RE in the cycle after.

The LLR generator forms each hard layer's factor ``W_k`` when the RE's terms arrive, one layer
per cycle on a unit with two 12-by-12-bit multipliers, and queues it with the terms. The queue
holds two terms, three at ``L = 4``. The filter terms and gains are kept in arrival order, so the
oldest term sits in a fixed entry and is read without a select. In the cycle of the minima the
generator registers the best index and takes the differences of the minima. The index is
registered three times, one copy per hard layer, so that no bit drives the rows of all three
layers. In the next cycle the generator forms the six hard estimates in full from those copies,
while the term is still in its entry. It then runs the layers one per cycle through the delta
stage, the operand stage and four product units, one per LLR bit of a layer. A product unit
registers its 12-by-12-bit product in carry-save form above bit 14, with the carry of the low
bits, and adds, rounds and saturates it in the next cycle. The product
units take the enumerated bits in the cycle before the first hard layer. Each layer's LLRs
enter the output register as they are rounded, so the word is complete only in the cycle of the
unit's valid, when the FIFO takes it.

The factor unit takes the magnitudes and bit lengths of the three gains, the three energies and
the scale in the cycle of the terms, and the layers then shift towards it, so the first factor
cycle only shifts and rounds. The energy mantissa enters its product as the Booth digits of half
its top eleven bits, with the rounding bit as the carry below them. The pair mantissa enters as
half its top eleven bits, and its rounding bit adds the scale as one more row. The joined product
is registered in carry-save form and added in the last factor cycle, where the final mantissa
takes its rounding bit as the carry-in of its negation.

The output FIFO keeps its write and read pointers one-hot, each in four copies. A write copy
enables 28 bits of every entry, and the read copy of the same group selects those bits for the
output register. Each 28-bit group of the output register sits behind a clock gate of its own,
which opens in a cycle where the group takes a word: the output register is free (not valid, or
``llr_ready`` high) and either the store holds a word or a word is pushed. The group then takes
the store's oldest word if its own copy of the nonempty flag is set, and the pushed word
otherwise. The output valid bit, its copies and the nonempty copies stay on the ungated clock,
since the gates read them. The output register lies along the LLR pins (116 um from end to end
in ``runs/r35``), so ``llr_ready`` now reaches four gate enables there and no data select. It
still steps the read pointer copies and the count through the pop.

.. list-table:: Latency budget, cycles from the sample's transfer to ``llr_valid``
   :header-rows: 1

   * - Stage
     - L = 1
     - L = 2
     - L = 4
   * - input register and issue
     - 1
     - 1
     - 1
   * - memory reads and fetch registers
     - 3
     - 3
     - 3
   * - Gram and matched filter (slot + 2)
     - 18
     - 10
     - 6
   * - inversion
     - 24
     - 24
     - 24
   * - candidate lanes (slot + 5)
     - 21
     - 13
     - 9
   * - min-search
     - 2
     - 2
     - 2
   * - LLR generator
     - 8
     - 8
     - 8
   * - output FIFO
     - 1
     - 1
     - 1
   * - total
     - 78
     - 62
     - 54

The budget meets the limit of 64 cycles at ``L`` = 2 and 4. At ``L = 1`` it misses by 14
cycles, because every RE waits for the Gram unit's 16-cycle slot. The plan's budget reached 53
there by starting the pivot chain from Gram entries in pivot order, which this RTL does not do, so
``L = 1`` is not a supported build. The testbench measured 62 cycles in the sustained run at
``L = 2``. The totals at ``L = 4`` and 1 add the cycles that the Gram unit, the lanes and the LLR
generator gained to the earlier bench figures of 50 and 74.

The Gram unit takes the ports in its first cycle and then works on one receive antenna per
cycle, so each group of layers or pairs sees its four antennas back to back. Its products are
radix-4 Booth products of a raw 12-bit operand and a 13-bit pre-sum, and the norms use folded
squares. The real and the imaginary part of an entry each add their two products of the cycle
and their carry-save accumulator in one tree, so a group is closed by a single adder. The
pre-sums of a row are added and registered in the cycle before the row is used, which for the
first row is the capture cycle, so no carry chain precedes the products. At ``L = 2`` the layers
of a row are permuted as the row returns to the tail of the antenna registers, and the pairs are
assigned so that every unit reads the same operand registers in both groups, so no operand is
selected by group. Every unit has its own restart and group flops, kept apart from those of
the other units. A group is rounded and saturated in the cycle after its last antenna,
and the last group's rounding loads every output at once. The prior mapper runs
the three hard layers through one table lookup, normalizer and product at ``L`` = 1 and 2, two
cycles apart, and through three of them at ``L = 4``. The table indices are queued in lookup order
when the ports are taken, and the table output is registered, so the two axis variances are added
in the normalizer's cycle. Without priors it looks up LLRs of 0, whose axis variance of 320 gives
the layer variance of 640.

Clocks and resets
-----------------

``core_clk`` (943 ps) drives everything but the register file, which runs on ``cfg_clk`` (4 ns,
asynchronous). Two signals cross each way, each through a two-flop synchronizer: the commit
request into the core and its acknowledge back. The transfer data is held by the register side
while the request is high, and the counter snapshot by the core while the acknowledge is high, so
both are captured as qualified data.

The core settings unit holds one set per channel bank, each with a full flag. A commit with
bit 0 set writes the set of its bank and raises the flag, but only while the set is empty and no
window of that bank is in use. Otherwise the acknowledge is held back until the window retires.
The issue unit admits the first sample of a window only when its bank is free and its flag is
up, and every RE pass selects its set by the bank bit of its tag. Retirement clears the flag, so
each window runs on exactly the set committed for it. A commit that waited for the retirement
writes the set in the next cycle, so a clear and a write of one bank never fall in the same
cycle. The window state comes from the issue unit, the bank state from the channel write path,
and a window retires ``RETIRE_CYCLES`` (64) cycles after the first issue of the next window,
which covers the pipeline at ``L`` = 2 and 4. The port note states the same rule.

The unit also counts the sets written since the core reset, modulo 256, and keeps a flag that
every core reset raises and only a handshake with bit 2 set clears. Both go with the full flags
into every snapshot, which software reads as ``CORE_STATUS``. The count tells software whether
the core took a commit that a register reset cut short.

The request synchronizer and the acknowledge of the core settings unit have no core reset, so an
answer given before a core reset stands until the register side drops its request, and the core
never takes one request twice. The unit's reset copy sets a drop flag, which the synchronized
request low clears once the copy is low. While the copy is high no request is taken, and a take
with the flag set returns the snapshot without writing a set or clearing the reset flag. A commit
still waiting for its bank when the copy rises, or raised during the reset, therefore ends after
the reset with both sets empty in its snapshot. An RTL assertion checks that no request is taken again before the synchronized
request has been low.

Each raw reset passes a two-flop synchronizer of scan flops, so resets assert and release
synchronously and every flop is a scan flop. The register file clears from its synchronized reset
directly, and that reset is also ANDed into ``cfg_ack``. In the core the synchronized reset drives
only the port gating: it is ANDed into every ready, into ``llr_valid`` and into the masks of
``llr_data`` and ``llr_tag``. Every core unit takes a register copy of it and clears its control
state from that copy, one cycle later, so the reset net reaches the port gates and one flop per
unit rather than every control flop on the die. Datapath registers carry no reset, since their
contents are only read behind a valid that the reset clears. The settings sets, the counter
snapshot and the transfer register have no reset either. A set is read only behind its full flag,
the snapshot loads only when the core answers a request, and the transfer register must not change while the core may still see the request, which a register reset of at least three
cycles ensures.

The one-cycle offset is handled at both edges of a core reset:

- At entry every ready drops in the first cycle of the synchronized reset, since the reset
  itself gates it. The units keep running for that cycle, and whatever they do is cleared
  from the next one.
- At exit the units still clear in the first cycle after the reset. ``chn_ready`` and
  ``pri_ready`` are also gated by their unit's copy, so they rise one cycle after the reset
  ends. ``smp_ready`` and ``llr_valid`` come from registers that the copy holds low.
- The gated units take their copies on the datapath clock. The issue unit keeps the datapath
  gate open while its own copy is high, which covers the last clearing edge of every gated
  unit, and the Gram gate opens while the Gram unit's copy is high.

All units therefore release in the same cycle, the second after the synchronized reset
ends.

The sample and channel inputs arrive late in the cycle, so only a few gates follow them. The
issue unit checks the sample's subcarrier against the loaded counts of both banks and the Gram
hazard in parallel, and the bank bit of the tag selects last. The channel write path forms its
next load position and ready for a taken beat and for none from registers, and ``chn_valid``
selects between them. Its beat capture takes the accept from a copy of ready of its own. A tag
error is registered and counted one cycle later, and ``error_count`` adds a pending error to the
counter, so the counter snapshot reads the same value as from a direct count in every cycle.

Clock gating
------------

One gate wrapper, ``mdet_clock_gate``, holds the kit's integrated gate. The datapath from the
Gram unit to the LLR generator is gated off when no RE pass is in flight. The Gram registers have
a gate of their own that opens only for a pass-0 symbol-0 RE, about one RE in 14, which is where
gating saves most. The four groups of the LLR FIFO's output register have one gate each, opened
when the group takes a word. Every gate's test enable is ``scan_en``.

All gates are clocked by ``core_clk`` directly, side by side, so no gate sits behind another. The
Gram gate takes the datapath enable ANDed with its own, which gives the same edges as a gate behind
the datapath clock, because both latch their enables in the same low phase. The clock tree balances
every register to one latency, so a gate that feeds another gate is clocked early and its enable,
launched on the ungated clock, misses by hundreds of picoseconds.

Test
----

The block has two modes. In ``func`` ``scan_en`` is 0. In ``shift`` both clock ports carry the
100 MHz shift clock and ``scan_en`` is 1. Every flop becomes a scan flop after synthesis, and the
chains are stitched by location into eight chains of equal length within 5%, with a lockup latch
where a chain changes clock. The core clock's flops open and close every chain, and the cfg_clk
flops sit inside the first one, so every scan port is timed against a core_clk flop. No chain ends
on a synchronizer's first stage. The kit's scan flop has only an inverted output, so every flop in
a chain inverts the shifted data.

Floorplan
---------

The outline is an L with a bounding box of 1.6:1, taller north-south. The northeast notch, 40% of
the width by 45% of the height, belongs to the decoder's input buffer and holds no cell, wire or
pin. The L-shaped core is therefore ``(1 - 0.4 * 0.45) = 0.82`` of the box.

Utilization counts cells and macros over the L-shaped core at 53%. With a box of width ``W``
and height ``1.6 W`` the core area is ``1.312 W^2``, so
``W = sqrt((cells + macros) / (0.53 * 1.312))``. The seven macros take 13,796 um2
(5 x 16.72 x 84 and 2 x 20.33 x 166.6). The cell area is the synthesized netlist's without the
buffers of synthesis, which the floorplan stage removes, plus the growth of the scan flop swap.
It is recorded with the outline in the run records.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - sample pins
     - west edge, lower half
     - front end
   * - prior strips
     - vertical, upper west leg, on the west edge
     - only the west leg is tall enough, and they clear the sample pins
   * - channel H macros
     - south edge, west half, upright side by side with 12 um channels, pins facing east
     - near the channel pins and the matched filter. The macro's pins are M4 stubs on one
       long edge, which a quarter turn takes off the M4 tracks, so the macros are not turned
   * - Gram macros
     - south edge, east half, pins facing the lanes
     - read by the inversion and the lanes every RE
   * - matched filter and Gram unit
     - southwest, east and north of the H macros, which face it
     - shortest sample and H buses
   * - inversion, lanes, trees, LLR generator
     - around the inner corner of the L
     - meets the Gram reads, the prior reads and the LLR pins
   * - prior write path and mapper
     - upper west leg, between the prior pins and the strips
     -
   * - register file
     - south edge, east of the channel pins
     -

Signals route on M1 to M7. The grid has followpin rails, straps over the macros' M4 pins and a
mesh on M8 and M9, where the block's supply pins are. Static IR drop is at most 3% per rail, with
2.5 mW per ``fakeram_256x128`` and 3.5 mW per ``fakeram7_2048x39``.

The registers of the lanes, the distance trees and the min-search trees are placed by script in
bit-slice columns, in word bit order, before global placement.
