Release build with register keeping, and its whole sign-off run
===============================================================

The machine was replaced again between sessions, so no build folder was left. On 21 and 22
December we built the main branch from the committed files alone, in an empty build folder
(``build/rel``), at twelve threads:

.. code-block:: text

   make route BUILD=build/rel THREADS=12 PLACE_ITERATIONS=1500
   make final BUILD=build/rel THREADS=12 PLACE_ITERATIONS=1500 ECO_REPAIR=0

This is the first GDS of the RTL with packed register arrays and of the synthesis step that
keeps every RTL register under its name (``r25``). Synthesis to placement ran the flow of
``b18f2f6``. Three changes were made while the build ran, each before the stage it touches
started, and each stage ran once with its final script:

- ``ef6e9f3``, clock trees and global route. The clock tree stage brings ``cfg_clk``'s mean
  register latency up to ``core_clk``'s with a chain of BUFx12 at its root, ahead of hold
  repair, for the shift-mode hold misses of ``r26`` (-359.6 ps at SS from the commit registers
  into the core). The code is that of the repaired ECO, now in ``flow/scripts/cfg_clk_delay.tcl``.
  The slew repair at global route keeps a 20% margin, for the 451 slew misses of ``r26``.
- ``22e6120``, global route. The first run of the stage stopped with GRT-0116 when the incremental
  route after repair closed in congestion, although the first route had no overflow at 25.6%
  usage. The stage now closes the incremental route with congestion allowed and routes every
  net again for the detail router's guides. That route had no overflow either.
- ``73cef9e`` and ``97b324a``, ECO stage. With ``ECO_REPAIR=0`` it saves the routed database
  before any extraction and ends there, since sign-off extracts and times the database on its
  own.

Stages
------

.. list-table:: ``build/rel`` (slow corner; ps, ns)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - synthesis
     - 834
     -
     -
     -
     - 159,793 cells, as in ``r25``
   * - floorplan, macros, grid, scan
     - 355
     -
     -
     -
     - die 224.694 x 359.370 um, notch from (134.838, 197.640) um, L-shaped core
       64,959.0 um2, utilization 53.01% after scan replacement
   * - global placement
     - 689
     -
     -
     -
     - 8 chains of 2,116 to 2,117 flops, 2 lockup latches
   * - placement
     - 2,633
     - -239.8
     - -634.6
     -
     - -688.5 ps and -1,705.5 ns before setup repair; 35,779 um2; equal to ``build/k2`` of
       ``r25``
   * - clock trees
     - 1,373
     - -252.3
     - -743.9
     - +9.9
     - ``cfg_clk`` latency 163.8 ps against 529.8 ps for ``core_clk``, 537.2 ps after 17 delay
       stages; 3,346 hold buffers; 36,689 um2
   * - global route, first run
     - about 1,950
     - -305.3
     -
     -
     - stopped with GRT-0116 after repair; no database saved
   * - global route
     - 2,007
     - -251.6
     - -682.0
     - -20.2
     - no overflow before and after repair (25.6% usage); 555 slew and 7 capacitance
       violations found at the 20% margin, 665 buffers in 351 nets; 36,797 um2
   * - detail route
     - 3,785
     -
     -
     -
     - 0 violations, 1,228,895 um, 1,717,175 vias, peak 23.4 GB
   * - ECO, no repair
     - 70
     -
     -
     -
     - saved before extraction
   * - final
     - 662
     -
     -
     -
     - 894,705 fillers, GDS of 269 MB

The router went from 34,598 violations to 4,714, 2,723 and then 1 and 0 in its later passes. At
twelve threads detail routing took 3,785 s, against 5,923 s at eight for ``r26``.

Own checks
----------

On ``build/rel/11_final.odb``, from the work tree of ``4948c4e``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 16,935 of 16,935 scan flops shifted through, 2,629 cycles, 100 s
   * - four-state run
     - pass, 68 s
   * - utilization over the L
     - 53.01% at the outline, 56.65% placed
   * - SLVT share
     - 13.7% of 164,679 cells
   * - scan chains
     - 8 of 2,116 to 2,117 flops, 2 lockup latches, none ends on a synchronizer
   * - bit-slice registers
     - 2,703 of 2,829 (95.5%), none beyond 2 um
   * - notch, pins, pin clearance, macros, routing layers
     - every item passes; 164,428 nets carry routing

Routing markers and the checker's tiling
----------------------------------------

The unfinished routing check of ``r26`` had left strip reports with end-of-line and spacing
markers at wire ends on M2 and M3 that the router's own check did not find. We took its routing check alone
(``--only routing``) on ``10_detail_route.odb`` of this build, which no extraction had touched:
its first strip (x below 61.6 um) again reported 95 markers, mostly ``Lef58EolKeepOut`` on M3,
so the extraction in the ECO stage of ``r26`` was not their cause. The check reads the wires
back from a DEF, sets a gcell grid of 2.428 um and runs ``drt::check_drc`` on strips. In one
window of 40 x 70 um, x from 0 to 40 um and y from 150 to 220 um, the same database gave:

.. list-table::
   :header-rows: 1

   * - Wires
     - Gcell grid
     - Markers
   * - read back from DEF, as the check does
     - 2.428 um from the die's corner, as the check does
     - 3, at (14.976, 187.421) um on M3
   * - the database's own
     - 2.428 um from the die's corner
     - the same 3
   * - the database's own
     - the router's, 0.57 um
     - 10, at x = 17.93 to 17.98 um, none of them above
   * - the database's own
     - 2.428 um, origin moved by 9.7 um
     - 4, at (31.140, 183.917) um, none of them above

No marker is common to two tilings, so the markers follow the checker's tiles and not the
wires, and the DEF round trip changes nothing. While the whole run was under way we took this
for a fault of the check, made the pending row ``mdet:routing`` a ``tool:`` row and wrote a check
of our own that checked each marker again under two other tilings (it failed on a copy of the
database with one routed cell moved by 0.216 um, and passed on the first strip). The whole run
then showed that the check does the same: after its strips at a tile of 17 um it ran them again
at 21 um, and its verdict left every marker of the raw strip reports out. The routing check
passed, and failed only because the pending row no longer had a miss under it. The row and our
own check were removed; the check had only repeated what sign-off does.

Whole sign-off run
------------------

``signoff run signoff/mdet.toml -D build=/work/main/build/rel --record -j 14`` started at 01:11
on 22 December from a work tree of ``4948c4e``, with nothing else heavy on the machine but a CI
run of a clean clone from 01:58. By 02:15 it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, size, design, structure, bench, coverage
     - pass
     - bench 16 of 16 items
   * - mutants
     - pass
     - survivors 6, 17 and 21, those answered in ``r08`` and ``r12``
   * - equiv, gatesim
     - pass
     - gatesim 24 of 24 items
   * - rtl
     - pass
     - 7 of 7 items; 46 of 51,087 compare points rest on 20,000 random cycles, the rest are
       proved. It failed on every GDS before register keeping (``r18``, ``r26``)
   * - crossings
     - pass
     - 9 of 9, with the handshake named by ``u_cfg_regs.req_q`` and ``u_core_settings.ack_q``
   * - grid, lvs, drc, placement, macros
     - pass
     - DRC on 166 of the die's 828 windows, as the check draws them
   * - frozen, rebuilt, antenna
     - not applicable
     - the kit has no antenna rules

Its timing sessions had then written the reports of five of the six mode and corner pairs; the
worst slack of each path group in them:

.. list-table:: Sign-off timing reports (ps)
   :header-rows: 1

   * - Mode, corner
     - core_clk setup
     - Crossing bound (one core period)
     - Hold
     - Slew misses
   * - func, SS
     - -240.8 (``u_inversion.c_w[918]``)
     - -128.8 (``u_cfg_regs.commit_bank`` to ``u_core_settings.set_llr_scale_q[1]``)
     - -18.4 (``u_inversion.p_b[97]``)
     - 6 pins, worst 0.378 ns at ``scan_en_tree_3_0/A``
   * - func, TT
     - -51.0 (output ``llr_data[68]``)
     - +186.7
     - -19.8
     - 1 pin
   * - func, FF
     - +37.2
     - +358.1
     - -21.9
     - 1 pin
   * - shift, SS
     - +4,696.3
     -
     - -40.8 (input ``cfg_rst_n`` into its synchronizer's first stage)
     - 6 pins
   * - shift, FF
     - +4,861.1
     -
     - -30.0
     - 1 pin

Against ``r26``: func setup at SS is 56.6 ps better (-297.4 ps), shift hold 318.8 ps better
(-359.6 ps), with the ``cfg_clk`` delay chain, and the slew misses fell from 451 pins to 6 with
the margin at global route. The crossing from the register file's transfer registers into the
core settings is a new miss: its data path runs 1.05 ns through eleven repeaters that the slew
repair placed along a wire across the die, against a bound of 0.943 ns. The shift-mode hold miss
moved from the commit registers to the reset input of the register file, whose port budget
follows the core's mean arrival while its synchronizer now sits on the delayed ``cfg_clk``.

By 02:36 the run had also reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - power
     - pass
     - 4 of 4 items; the macros' power is an estimate from Liberty and ``power.macro_mw``
   * - parasitics, corners
     - pass
     - 86,535 timed endpoints, 7 exceptions covering 408 endpoints
   * - slack
     - open, 27 of 36 items
     - func setup -240.8 ps at SS, 5,832 of 34,690 endpoints, 594.6 ns in all, from
       ``u_core_settings.set_enum_layer_q[0]`` to ``u_inversion.c_w[918]``; output setup
       -212.1 ps at SS (118 of 141 outputs) and -51.0 ps at TT (58), from the core reset
       synchronizer to ``llr_data[68]``; func hold -18.4, -19.8 and -21.9 ps at SS, TT and FF
       (4, 6 and 27 endpoints), into a scan input in the inversion; shift hold -40.8, -32.6
       and -30.0 ps (6, 11 and 36 endpoints) from ``cfg_rst_n``
   * - electrical
     - open, 1 of 13 items
     - slew as in the table above; one gate output, ``_222694_/Y``, over its capacitance limit
       at every corner (23.44 to 23.57 fF against 23.04 fF)

The routing check had then finished four strips, and clocks, sdc, constrained, exceptions,
IR, goals, levels, faults and the record were still to come.

By 03:02 the IR check had failed, with no pending row to meet it: VSS drops 14% (98 mV, at the
output buffer ``output490``, (222.534, 196.56) um), while VDD passes. All 521 nodes over 3%
lie on one row, the top row below the notch floor, from x = 137.1 to 223.6 um. The grid stage
blocks the band between the notch and the core's margin from it while pdngen runs (``r22``); the
band's lower edge was the core's edge, y = 196.56 um, where the top row's rail runs, so the M5
straps to the right of the notch stopped at 196.137 um (VSS) and 196.313 um (VDD), and that rail
had a single via right of the notch's corner. In ``r26`` the top rail was VDD, whose drop that
run never reported. The band now covers the upper half of the margin. The grid stage alone, run
on ``3_macros.odb`` of this build into a scratch folder, then gave the rail 52 vias right of the
notch's x, with straps up to 196.583 um; the floorplan check's ``pin_clearance`` and
``notch_keepout`` pass on it. No GDS has this grid yet, so the pending row ``mdet:ir`` stands.

By 03:28 the timing audits had ended: ``sdc`` (23 of 23 items), ``constrained`` (19 of 19) and
``exceptions`` (3 of 3) pass, and ``clocks`` fails on 5 of 13 items, with no pending row to meet
it, since no earlier run had reached it. The clock of the port registers arrives up to 84.7 ps
from their mean at SS, against 47.15 ps (5% of the period), at 8 of 815 port registers, the
worst ``u_llr_fifo.out_word_q[27]``; 73.2 ps and 66.0 ps at TT and FF (3 registers each). The
clock slew is 102.5 ps at TT against 60 ps at 4 of 16,937 clock pins, the worst
``u_gram_store.write_high_q[11]``, in both modes. A row ``mdet:clocks`` now stands for both.

The run ended at about 03:30, after 8,348 s:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 8348 s
           fail pending/*: nothing fails under the pending row mdet:routing: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mdet (not signed off): 23 passed; failed: routing, ir, clocks; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first whole sign-off run of the project that ended. Its figures are in
``runs/signoff.csv``: 159,793 cells after synthesis, die 80,748.3 um2, cell area 22,813.6 um2,
1,228,900 um of wire, 129.5 mW, setup slack -240.8 ps and hold slack -40.8 ps at the period of
0.943 ns, 86,631 timed endpoints, 8.00 cycles a RE pass and 61 cycles of latency on the bench.
The routing item failed only on the stale row; IR and clocks failed with no row under them,
since no earlier run had reported them, and both now have one. Slack and electrical are open on
their rows. The pending file of this commit therefore holds rows for slack, electrical, IR and
clocks, each with the figures above.
