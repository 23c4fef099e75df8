Clean rebuild to GDS
====================

The machine was replaced between sessions, and with it every build folder, so ``build/f1p`` and
its sign-off run were lost. On 21 December we rebuilt the reworked RTL from the committed files
alone, in an empty build folder (``build/rel``), with the flow of ``e46fe8c``:

.. code-block:: text

   make final BUILD=build/rel THREADS=8 PLACE_ITERATIONS=1500 ECO_REPAIR=0

The RTL is that of ``d99aaca`` (``r16``, ``r18``). The placement stage ran with the weak-driver
sizing and legalization of ``r21``, with its repair capped at 1,500 iterations, since on this
netlist an iteration takes more than twice as long as on ``build/g4``. The ECO stage kept the
routed database without repair, as for ``build/f1p`` (``r22``), because its repaired reroute
had not yet finished a trial.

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
     - 992
     -
     -
     -
     - 156,065 cells
   * - floorplan, macros, grid, scan
     - 341
     -
     -
     -
     -
   * - global placement
     - 669
     -
     -
     -
     - 8 chains of 2,060 to 2,061 flops, 2 lockup latches
   * - placement
     - 2,635
     - -281.9
     - -751.1
     -
     - -663.9 ps and -1,435.5 ns before setup repair; 35,285 um2
   * - clock trees
     - 1,595
     - -310.9
     - -787.1
     - +8.0
     - 3,347 hold buffers; 36,186 um2
   * - global route
     - 1,594
     - -261.7
     - -758.2
     - -28.1
     - no overflow; -348.0 ps before setup repair; 36,238 um2
   * - detail route
     - 5,923
     -
     -
     -
     - 0 violations, peak 22.6 GB
   * - ECO, no repair
     - 1,026
     - -297.4
     - -650.6
     - -23.3
     - extracted parasitics, both corners loaded

The router went from 35,410 violations to 4,604, 3,061, 116, 4 and 0 in its first six passes,
with 1,246,811 um of wire and 1,684,062 vias. The two M6 spacing violations that ``r18`` left at
the LLR pins on the notch floor did not occur: the grid now keeps its straps out of the band
below the notch (``r22``), and the ECO stage found no supply shape to cut back there.

Hold misses by 23 ps after routing. The clock tree stage repaired hold with a 10 ps margin on
placement parasitics; on global-route parasitics it read -3.7 ps, and the setup repair there,
which has no hold repair after it, took it to -28.1 ps. The ECO stage made no repair.

The final stage took 912 s (881,932 fillers, GDS of 264 MB). The outline is that of
``build/f1``: die 223.074 x 356.940 um, notch from (133.866, 196.290) um, L-shaped core
64,044.6 um2.

Own checks
----------

The project's checks ran on ``11_final.odb`` from a checkout of ``13ffa40``, whose RTL and flow
equal those of ``e46fe8c``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - failed at first: the netlist holds 34 clock gates resized to ``ICGx3``, for which the
       simulation had no model (Verilator ``MODMISSING``). With models for every drive and
       flavour (``63377a5``) it passes: 16,481 of 16,481 flops shifted through, 2,573 cycles,
       131 s
   * - four-state run
     - pass, 207 s
   * - utilization over the L
     - 52.99% at the outline, 56.58% placed
   * - SLVT share
     - 13.5% of 160,766 cells
   * - scan chains
     - 8 of 2,060 to 2,061 flops, 2 lockup latches, none ends on a synchronizer
   * - bit-slice registers
     - 2,676 of 2,795 (95.7%), none beyond 2 um
   * - notch, pins, pin clearance, macros, routing layers
     - every item passes; 160,537 nets carry routing

Repaired ECO, trial
-------------------

A copy of the routed database (``build/rel_eco``) went through the ECO stage of branch
``eco-split`` merged on ``13ffa40``, with ``ECO_REPAIR=1``. That branch runs the repair and
the reroute in separate sessions, so that the router does not share memory with two timing
corners. On extracted parasitics the repair inserted 38 tie cells, mended 621 slew and 1
capacitance violations with 781 buffers and 260 resized cells, and fixed 80 hold endpoints with
79 buffers. Setup repair then started from -296.1 ps and -630 ns with 5,317 failing endpoints.
It reached -236.3 ps by iteration 2,400 and stayed there; TNS went on falling to -478 ns at
iteration 4,380, 50 minutes in. The stage's setup repair has no iteration cap, so we stopped the
run there, to leave the machine to the sign-off run. The reroute of the branch was not reached
and is still untested.

Sign-off run
------------

``signoff run signoff/mdet.toml -D build=build/rel --record -j 10`` started at 14:04 from the
checkout of ``13ffa40``. By 15:10 it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, design, size, bench, coverage, mutants, structure
     - pass
     - mutant survivors 7, 17 and 21, those of ``r08`` and ``r12``
   * - equiv, gatesim
     - pass
     - gatesim 24 of 24 items
   * - crossings, placement
     - pass
     - crossings 9 of 9
   * - frozen, rebuilt, antenna
     - not applicable
     - the kit has no antenna rules
   * - drc
     - clean
     - no marker in the 166 windows judged; the check reads FAIL only because the pending row
       of ``r18`` no longer has a miss under it
   * - lvs
     - clean
     - every pin on its net, so the short of ``r18`` is gone; FAIL only on the stale pending
       row, as for DRC
   * - rtl
     - open
     - 12,986 of 15,757 registers differ and 281 of 801 macro inputs, as in ``r18``; this RTL
       predates register keeping (``r25``)

By 15:25 it had also reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - parasitics, corners
     - pass
     -
   * - slack
     - open, 24 of 36 items
     - func setup -297.4 ps at SS, from ``u_inversion.p_carry_q[0][43]`` to
       ``g_complex[0].w[27]``, 5,358 of 33,782 endpoints, 640.4 ns in all; -7.7 ps at TT
       (``smp_tag[0]`` to ``u_issue.ready_q``). Output setup -156.2 ps at SS, from the core
       reset synchronizer to ``llr_data[75]``, 96 of 141 outputs. Func hold -23.3 ps at SS,
       -19.3 ps at TT and -23.0 ps at FF (3, 5 and 14 endpoints: a scan input of the LLR FIFO
       and Gram memory address pins). Shift hold -359.6, -285.1 and -245.9 ps at SS, TT and FF
       (143 to 155 endpoints), from the register file's commit request and transfer
       registers into the core; output hold of ``cfg_ack`` in shift mode -76.2 to -84.2 ps
   * - electrical
     - open, 7 of 13 items
     - slew over 0.32 ns at 451 pins at SS, worst 0.434 ns at ``_248214_/A2``, 4 at TT and 1
       at FF (``scan_en_tree_3_0/A``, 0.329 ns), in both modes; no capacitance miss; neither
       Liberty nor the SDC limits fanout

Against ``r18`` the slew misses fell from 549 pins and 1.485 ns to 451 pins and 0.434 ns, with
the tie and weak-driver repairs of the placement stage; setup is the same within 5 ps, and
shift-mode hold improved by 19 ps.

Power passed (4 of 4 items, with the macros' power an estimate). The routing check was still
running at 15:40. Its rule check reads the routed wires back from a DEF of the final database
and checks the die in strips; the first four strips (x below 156.4 um) reported 106, 26 and 28
markers and one unfinished, most of them end-of-line keep-outs and spacing on M2 and M3, and a
minimum width at a 3 nm M3 patch of the router (``_074244_``, at (25.704, 116.969) um). The
router's own check (``drt::check_drc``) on ``10_detail_route.odb`` and on ``11_final.odb`` over
a 12 x 15 um box around that patch found no marker. The difference between the two readings is
not explained yet; ``r18``'s routing check, on a database routed by the same router, found only
the router's two leftover violations.

We stopped waiting at 16:20, when the run was in the shift-mode timing audit at SS, with the
rest of the routing strips, VDD's drop, and the verdicts of grid, macros, routing, IR, clocks,
sdc, constrained, exceptions, goals, levels, faults and the record still to come; the session's
end stops it, so ``runs/signoff.csv`` was not written. The IR session had written VSS's
report: 2.35% worst drop at 0.128 W, under the 3% limit, with VDD not yet analysed.
