ABC mapping script and LLR output gates
=======================================

After ``r34`` the inversion set the placed slack, and its depth after synthesis moved between
762.5 and 834.5 ps with changes elsewhere in the design. The other units came out of synthesis
at 520 to 690 ps. The inversion alone (``scripts/unit_depth.sh``) mapped to 855.2 ps, with the
worst path from a product engine's carry row through some twenty AO and OA cells into a filter
register:

.. code-block:: text

   p_carry_q[48]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)    71.28
   _110242_/Y (BUFx4f_ASAP7_75t_SL)                   102.50
   ...
   _126642_/Y (AO32x1_ASAP7_75t_SL)                   448.02
   _126664_/Y (AO32x2_ASAP7_75t_SL)                   485.74
   ...                                                 (six more AO32 in series)
   _135167_/Y (BUFx6f_ASAP7_75t_SL)                   855.18
   filter_f[81]$_DFFE_PP_/D

The RTL writes that sum as a Kogge-Stone adder, so the chain was built by ABC.

Cause
-----

We kept ABC's input for the inversion and ran ORFS's speed script on it in ``yosys-abc`` alone,
step by step. The gate library that ABC derives from the Liberty files gives every pin of every cell the
same delay:

.. code-block:: text

   GATE AO32x1_ASAP7_75t_L   0.12  Y=(A1*A2*A3)+(B1*B2);   PIN * UNKNOWN 1 999 1.00 0.00 1.00 0.00

so ``&nf`` balances cell levels, not picoseconds. After ``&dch`` the deepest cone of the
inversion was 20 levels deep. Each of the script's five rounds of ``&syn2``, ``&if -g`` and
``&synch2`` remaps the whole unit, and the final depth rose to 27, 24, 24, 25 and 25 levels. Area
recovery then lets every cone grow to that level count, and it fills the adders with cheap,
slow cells in series (AO32 and OA31 at 30 to 35 ps a level, against some 18 ps for a NAND2).
The ``-D 943`` that ORFS hands to ``abc`` has no effect, since the script holds no ``{D}``.
The sizing steps are not the cause: ABC's own timing after ``upsize`` put the same path, cell
for cell, at 790.4 ps, which is OpenSTA's 855.2 ps less the flop's clock-to-output, and a run
without ``dnsize`` gave 856.9 ps. The same logic read in another order came out at 705.4 ps in
ABC's own timing, which is the spread that ``r34`` saw between netlists.

Fix
---

Synthesis now maps each unit in a single pass, ``&dch`` then ``&nf``, followed by the stock
buffering and sizing (``flow/scripts/abc_map.script``). ORFS has no setting for the ABC script,
so ``flow/scripts/yosys_synth.tcl`` wraps the ``abc`` command and swaps the speed script for the
project's one. Synthesis of the block took 230 s instead of 410 s.

.. list-table:: Synthesized block, latest arrival per unit (ideal 943 ps clock, no wires;
   ``scripts/unit_depth.tcl``), endpoints over 650 ps in brackets
   :header-rows: 1

   * - Item
     - ORFS speed script (``build/vt1``, ``5a55199``)
     - Single pass (``build/abc1``)
   * - Cells, cell area
     - 160,584, 33,862 um2
     - 148,046, 32,796 um2
   * - Inversion
     - 762.5 ps (2,241)
     - 693.2 ps (862)
   * - Prior mapper
     - 611.5 ps
     - 697.9 ps (11)
   * - LLR generator
     - 690.8 ps (69)
     - 548.1 ps
   * - Gram and matched filter
     - 518.0 ps
     - 596.8 ps
   * - Lanes
     - 562.8 ps
     - 505.7 ps

The inversion alone came out at 758.8 ps (69,722 cells) against 693.2 ps in the block, so its
depth still moves with its context, by less than before. In ABC's own timing the two input orders
that gave 790.4 and 705.4 ps with the speed script gave 694.8 and 661.0 ps with the single pass.
A gate library with a delay per cell function, built for a trial, mapped the inversion to
748.3 ps with 76,584 cells, and with a 500 ps target for ``&nf`` to 637.5 ps with 119,190 cells,
which the size check cannot take. Neither is used.

LLR output gates
----------------

In the placement of the single-pass netlist (``build/abc1``) the worst path ran from
``llr_ready`` through the load selects of the LLR FIFO's output register. The register lies
along the LLR pins, and the two select nets of 28 and 29 loads span 116 um from end to end.
Repair buffered each as a chain of four and five buffers:

.. code-block:: text

   llr_ready (in)                          363.03
   _16326_/Y (OA21x2_ASAP7_75t_SL)        529.74   11 fF, long wire
   load_slew1794 ... load_slew1791         699.67   four buffers in series
   _16347_/Y (NOR2x1_ASAP7_75t_SL)        728.29
   load_slew1426 ... load_slew1421         893.85   five buffers in series
   u_llr_fifo.out_word_q[16]/D             935.11   slack -50.44

Repair from the database saved before it, with 3,000 iterations in place of 1,500, ended on the
same figures: the pass stops by itself after 1,180 iterations, held on this path. Each 28-bit
group of the output register now sits behind a clock gate of its own, opened when the group takes
a word (``rtl/mdet_llr_fifo.sv``), so ``llr_ready`` reaches four gate enables. The bench passes,
16 of 16, latency 62 cycles. The change had a design review of its own (rows 35 to 37 of the
design review).

Placement
---------

Each placement below ran the kept flow (port buffers, SLVT swap to 24%) from its own synthesis.

.. list-table:: Placed, slow corner, ideal clocks
   :header-rows: 1

   * - Item
     - ``build/vt1``: speed script, ``5a55199``
     - ``build/abc1``: single pass
     - ``build/abc2``: single pass, LLR gates
   * - Before repair
     - -632.0 ps, -1,047.8 ns
     - -548.9 ps, -584.9 ns
     - -417.1 ps, -583.3 ns
   * - After the SLVT swap
     - -432.9 ps, 11,727 cells swapped
     - -363.4 ps, 1,861 cells swapped
     - -229.7 ps, 1,879 cells swapped
   * - After repair (WNS, TNS)
     - -61.5 ps, -33.0 ns
     - -50.4 ps, -14.7 ns
     - -81.1 ps, -16.8 ns
   * - SLVT share
     - 24.8% of 157,285
     - 24.8% of 146,125
     - 24.7% of 146,412
   * - Worst by unit (ps)
     - inversion -61.5, Gram -52.7, lanes -51.1, ``llr_ready`` -50.7, LLR generator -50.6
     - ``llr_ready`` -50.4, prior mapper -48.3, inversion -42.6, LLR generator -40.3,
       ``smp_valid`` -39.0, ``pri_valid`` -35.9, Gram -35.4
     - inversion -81.1, prior mapper -72.8, Gram -49.8, prior write -31.5, LLR generator -13.4,
       ``chn_valid`` -6.8, ``smp_valid`` -5.6, ``llr_ready`` +96.3

The ``llr_ready`` class is gone in ``build/abc2``, and TNS stays at half that of ``build/vt1``.
WNS, though, is set by the inversion and the prior mapper, whose netlists are the same in
``build/abc1`` and ``build/abc2`` (693.2 and 697.9 ps) and whose placed slack differs by 38.5
and 24.5 ps. The one change between the two is the LLR FIFO's output stage, far from both. As in
``r34``, global placement of an unchanged inversion lands it differently with any change to the
netlist. The inversion is 47% of the cells and is placed as a column between the Gram unit and
the lanes, with a standard deviation of 33 um east to west and 96 um north to south in
``build/abc1``.

The prior mapper's worst path starts at an RVT ``SDFHx2`` (136.9 ps clock to output), which the
SLVT swap did not reach: the single pass leaves 22.7% of the cells SLVT after synthesis, so the
swap to 24% had a budget of 1,879 cells. With ``SLVT_SHARE=26`` the same global placement
(``build/abc3``) swapped 4,803 cells and ended at -53.2 ps, TNS -4.9 ns, SLVT 26.4%, and the
prior mapper at +2.0 ps. Its worst path then ran from a product engine's rows into a complex
engine's operand through three wire buffers and an ``OAI21xp5`` of 86.5 ps that setup repair had
made by gate cloning. Synthesis bars the fractional drives, but its list does not reach the
project's OpenROAD stages, so the placement stage now bars them too (``build/abc4``). The hold
buffers of the later stages are fractional drives, so the bar stays in the placement stage.

.. list-table:: One global placement (netlist of ``build/abc2``), three repair settings
   :header-rows: 1

   * - Item
     - SLVT to 24% (``build/abc2``)
     - SLVT to 26% (``build/abc3``)
     - SLVT to 26%, no fractional drives (``build/abc4``)
   * - WNS, TNS
     - -81.1 ps, -16.8 ns
     - -53.2 ps, -4.9 ns
     - -46.85 ps, -3.2 ns
   * - SLVT share
     - 24.7% of 146,412
     - 26.4% of 146,392
     - 26.6% of 146,560
   * - Endpoints below -47 ps
     -
     - 13 (289 below 0)
     - 0
   * - Worst paths (ps)
     - inversion -81.1, prior mapper -72.8
     - inversion -52.5, ``pri_valid`` -43.1, Gram -30.4
     - synchronized core reset to ``llr_data`` -46.85, ``pri_valid`` -43.5, inversion -24.6,
       Gram -24.4, ``chn_valid`` -6.8

The worst path of ``build/abc4`` runs from the core reset synchronizer at the south edge to the
LLR output masks at the notch edge, 280 um of wire:

.. code-block:: text

   u_core_reset_sync.stage2_q/QN (SDFHx4_ASAP7_75t_SL)     54.94
   wire4460 ... wire4458 (BUFx16f), rebuffer4862           345.55
   load_slew3027 ... load_slew3023                         541.82
   _24509_/Y (NOR2x1_ASAP7_75t_SL)                         575.11
   llr_data[27] (out)                                      629.85   slack -46.85

The next, ``pri_valid`` into the prior buffer's entries, is the class that the unmerged port
fixes of ``r34`` removed: each entry loads the port under the accept and the write position, so
``pri_valid`` reaches the selects of 320 flops. A change that loads the entry under the write
position alone passed the bench (16 of 16, latency 62), the four-state run, coverage and mutants
(26 of 30 and 18 of 20, the same survivors). Its placement (``build/abc6``, same flow) removed
that class, and every register endpoint had -38.7 ps or more, but the reset path to
``llr_data`` ended at -57.95 ps (TNS -2.9 ns, SLVT 26.4% of 146,255), so the change is not
merged. The reset path is the one to shorten next: the synchronized core reset must mask the LLR
outputs in its first cycle, since ``llr_data`` is zero while ``llr_valid`` is low.

Clock tree and routing of ``build/abc4``
---------------------------------------

The placement of ``build/abc4`` went on through the clock tree, global route and detail route
stages, run as ``flow/scripts/cts.tcl``, ``flow/scripts/global_route.tcl`` (four threads) and
``flow/scripts/detail_route.tcl`` (eight) on that folder rather than through make, whose
synthesis hash had changed with a comment in ``flow/config.mk``. The routed database was
extracted and timed with the ECO stage's own commands, without its repair; it has had no ECO,
GDS or sign-off run.

.. list-table:: ``build/abc4`` after placement
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Other
   * - clock tree
     - -122.3 ps, -28.6 ns
     - -12.6 ps
     - 10,098 hold buffers
   * - global route
     - -105.6 ps, -33.5 ns
     - +6.8 ps
     - no overflow, 1,425,015 um
   * - detail route, extracted (slow and fast corners)
     - -99.3 ps, -23.1 ns
     - -4.5 ps
     - 0 violations, 1,155,377 um, 30 minutes at eight threads

Against ``build/rel3`` (-177.1 and -143.0 ps) both stages gained, but the loss from placement is
still some 60 to 75 ps. The worst path after global route runs from the Gram unit's output
register into an inversion operand: its launch clock, behind the Gram gate, arrives 98 ps after
the capture clock behind the datapath gate, and hold repair put an ``HB4xp67`` of 102 ps right
after the launching flop.

Release run of the earlier RTL
------------------------------

The RTL of ``5a55199`` with the flow of ``9091006`` (the placement of ``r34``, which this machine
repeated exactly: -61.52 ps, TNS -32.96 ns) went on to the GDS in ``build/rel3``, seven threads.

.. list-table:: ``build/rel3``
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Other
   * - clock tree
     - -177.1 ps, -120.8 ns
     - -27.6 ps
     - 9,842 hold buffers
   * - global route
     - -143.0 ps, -145.9 ns
     - +7.8 ps
     - no overflow
   * - detail route (extracted, before the ECO's repair)
     - -154.5 ps, -103.0 ns
     - -8.8 ps
     - 0 violations, 1,272,245 um, 2,907 s
   * - ECO: repair, reroute of 4,940 nets, extracted again
     - -238.0 ps, -88.0 ns
     - -24.5 ps
     - 0 violations after five router passes

The layout checks of ``signoff`` on its GDS (``--only`` placement, macros, grid, IR, power,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions and routing, four
jobs, 5,005 s) passed eleven of the fourteen: grid, placement, parasitics, corners, macros, power
(132.34 mW), IR, routing, sdc, constrained and exceptions. Three stay open:

.. code-block:: text

   setup/func/SS         -0.23803 ns  divider shift_q to st11_q; 2254 of 34064 endpoints miss
   output_setup/func/SS  -0.22586 ns  u_core_reset_sync.stage2_q to llr_data[89]
   hold/func/FF          -0.024518 ns gram_out[198] to a Gram macro's wd_in[70]; 10 endpoints
   hold/shift/SS         -0.009246 ns the acknowledge synchronizer
   port_skew/func/SS     0.06534 ns (at most 0.04715), 225 of 818 port registers over
   slew/func/TT          60.831 ps (at most 60), 4 clock pins
   slew/func/SS          15 pins over, worst scan_en_tree_3_0/A 0.4259 ns (at most 0.32)

DRC, LVS, antennas and the function checks on the netlists were not run on this GDS.

The ECO's repair took its own estimate from -154.5 to -95.8 ps, but the reroute of every net on a
resized or moved cell lost more than that, so the ECO as it stands leaves the routed database
worse than it found it. The worst paths after the tree start with ``chn_valid`` through a hold
buffer of 186 ps on its fanout tree (``HB4xp67``), which hold repair put on a branch shared with
setup-critical loads.

Outcome
-------

The single-pass script, the LLR output gates, the SLVT share of 26% and the bar on fractional
drives in placement are kept (``a3d81e1`` to ``42d5778``). Placement then meets the target, at
-46.85 ps with 0.15 ps to spare (``build/abc4``). The margin rests on one sample: placements of
one inversion netlist have differed by 30 to 70 ps with unrelated netlist changes (``r34``, and
``build/abc1`` against ``build/abc2`` here), so the next netlist change can lose it. The prior
buffer and reset-mask paths are the next to shorten. The ECO needs its reroute fixed before it
can help, and the clock tree stage needs its gated branches balanced and its hold buffers kept
off setup-critical paths.
