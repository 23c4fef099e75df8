Placement repair and high-fanout nets
=====================================

On 20 December, from 11:05, the RTL of ``d994b69`` went through synthesis, floorplan and global
placement at eight threads (``build/flow``), and its placement stage was tried three ways from the
same global placement. The aim was a placement stage that finishes in well under an hour, so
that the placed slack of this RTL could be measured at all.

Stall in ``repair_design``
--------------------------

With the synthesis buffers removed at the floorplan and ``scan_en`` left whole (marked
dont-touch, its tree built after repair), ``repair_design`` went through 127,000 of 147,000
drivers in five minutes and then slowed to about 1,000 drivers in four minutes, until it stood
still at 134,000. Stack samples of the running process showed it in the parasitic update of a
single large net after each change:

.. code-block:: text

   sta::ReduceToPiElmore::reduceElmoreDfs (200 levels deep)
   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

The valids and enables of the datapath reach up to 1,493 loads (the Gram unit's ``out_valid``
1,493, the inversion's ``out_valid`` 1,324, the issue unit's ``datapath_valid`` 873), and
``scan_en`` reaches 16,000. The drivers that come last are the flops, and each resized scan flop
invalidates ``scan_en``.

Trees first
-----------

A trial script built a tree from the global placement on every signal net of more than 64 loads
that reaches no clock pin, ``scan_en`` among them (213 nets, fanout 24, BUFx4), before
``repair_design``. That took 6 s, and ``repair_design`` then finished in 26 minutes at four
threads:

.. code-block:: text

   [INFO RSZ-0034] Found 1648 slew violations.
   [INFO RSZ-0038] Inserted 3632 buffers in 1648 nets.
   repair_design 1572 s
   worst slack max -2253.40

A second trial then ran ``repair_timing -setup -repair_tns 100`` on that result, with the trees
open to repair. It ended by itself after 56 minutes:

.. code-block:: text

   Iter  | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    |   StTNS   |   EnTNS    | Viol
   final |      32 |    5683 |      511 |     59 | 209 | +0.2% | -441.539 | -794231.8 | -2420747.2 | 9629

The worst endpoints during the repair were in the inversion's engines, the LLR generator's
normalizer (``energy_mantissa``) and the LLR FIFO. A first run with trees that kept the
dont-touch mark stopped with ``ODB-0372`` when repair tried to buffer one of them, so the
placement stage now clears the mark after ``repair_design``.

The placement stage of the flow took the trees-first order. A version that built the other trees
first but still left ``scan_en`` to the end stalled again at 138,000 drivers in two runs, which
confirmed the cause, and was stopped after an hour. The TNS part of the placement repair is now
held to the worst 5% of the endpoints.

.. list-table:: core_clk setup after placement steps, RTL of ``d994b69`` (trial scripts, four threads)
   :header-rows: 1

   * - Step
     - Time
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - global placement
     - 9.5 min
     - -27,251
     - -101,253
     -
   * - trees on 213 nets
     - 6 s
     - -2,728
     -
     -
   * - ``repair_design``
     - 26 min
     - -2,253
     - -7,520
     - 10,995
   * - ``repair_timing``, TNS 100%
     - 56 min
     - -442
     - -2,421
     - 9,629

These figures come from trial scripts outside the flow, and no placement database of this RTL
was kept. The next RTL (the LLR FIFO's write enable and the inversion rework of ``r10``) was
placed by the flow itself, below.

The FIFO path
-------------

Before timing repair the worst path ran from the FIFO's count through ``llr_ready`` and the
store enable to the 1,008 storage flops (-2,253 ps). A push now writes the entry under the write
pointer whether or not it goes straight to the output register, since the credits keep that
entry free, so the entry enables no longer depend on ``llr_ready``. A simulation check flags an
overflow. The bench passes unchanged.

Placement of the next RTL
-------------------------

The RTL of ``22b7d36`` (the FIFO change and the inversion rework) was synthesized at eight
threads into 157,326 cells, 146,350 without buffers and ties (size check, at most 150,000), with
16,228 registers. Its outline grew to a die of 223.398 x 357.480 um with the notch from
(134.028, 196.560), 64,228.9 um2 of L-shaped core at 53.00%. The global placement passed the
floorplan check and ``signoff --early`` (lock, placement, sdc, constrained, exceptions). The
placement stage of the flow (``build/next``, commit ``e34395d``, eight threads, 44.5 minutes)
gave:

.. code-block:: text

   [INFO RSZ-0038] Inserted 4033 buffers in 1837 nets.
   final | 12 | 1771 | 127 | 20 | 17 | +0.1% | -616.869 | -487923.6 | -2150906.5 | 8637
   worst slack max -691.42
   tns max -2164806.50

The placement check passed every item: utilization 54.76% over the L, SLVT 13.0% of 153,606
cells, 2,677 of 2,795 bit-slice registers (95.8%) on their sites, eight chains of 2,027 to 2,028
flops with one lockup latch.

Every unit missed by about the same amount, which points at the flow rather than at one unit:

.. list-table:: Worst core_clk path into each unit after placement (ps)
   :header-rows: 1

   * - Unit
     - Slack
     - Path
   * - LLR generator
     - -609
     - ``factor_layer`` to the normalizer's ``energy_mantissa``
   * - Gram and matched filter
     - -571
     - the matched filter's ``restart`` to a norm register
   * - prior mapper
     - -566
     - ``close`` to the means registers
   * - channel write
     - -558
     - ``chn_valid`` (input at 470 ps) to the error counter
   * - inversion
     - -553
     - a valid copy to the ``filter_f`` output register
   * - LLR FIFO
     - -540
     - the write pointer to the storage enables
   * - issue
     - -538
     - the synchronized core reset to the credit counter
   * - prior write
     - -511
     - the issue unit's tag to the forward word
   * - lanes
     - -316
     - the inversion's ``out_valid`` to the cancellation registers
   * - min-search
     - -128
     - a distance register to the best distance

The paths share one shape: a register or an x1 gate drives the root of a placement tree with a
slew of 400 to 900 ps, and each tree buffer then takes 200 to 600 ps. The stage built its trees
with the dont-touch mark of the scan enable tree and cleared it only after ``repair_design``, so
``repair_design`` never sized the gates that drive the trees. The trial placements of the next
section test the two ways out.

Trees open to repair
--------------------

Two trial placements (four threads each) started from the global placement of ``build/next``:

- E1 built trees only on ``scan_en`` and on nets of more than 1,000 loads, and left the rest to
  ``repair_design``. Its timing repair was stopped unfinished.
- E2 built every tree as the flow does but cleared the dont-touch mark before
  ``repair_design``.

.. list-table:: core_clk WNS from the same global placement (ps)
   :header-rows: 1

   * - Placement
     - ``repair_design``
     - WNS after it
     - WNS after ``repair_timing``
   * - flow of ``e34395d`` (marked trees), ``REPAIR_SETUP=0`` build
     - about 25 min
     - -1,974 (after detail placement)
     -
   * - flow of ``e34395d`` (marked trees)
     - about 25 min
     -
     - -617 (-691 after detail placement)
   * - E1
     - 34.5 min
     - -966
     - not run
   * - E2
     - 30.3 min
     - -963
     - -637, unchanged from iteration 280 to 1,350 of the WNS pass, where it was stopped

Sizing the tree drivers halves the slack before timing repair, and E1 shows that trees on the
mid-sized nets cost nothing in slack against ``repair_design``'s own buffering. The placement
stage now clears the mark at once (``80e6a64``). After timing repair both ways end near
-620 to -640 ps, where the worst path is the LLR generator's normalizer: from ``factor_layer``
through a chain of about 15 AO21 gates to ``energy_mantissa``, 1,487 ps of arrival. Alone the
LLR generator met the clock by 107 ps (``r07``), so most of the loss is the wire and the fanout
of the factor registers after placement.
