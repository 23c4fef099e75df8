First routed database and GDS of the frozen RTL
===============================================

``build/next_dirty`` (``r13``), whose placement, clock trees and global route were built without
setup repair, was taken on through detail routing, the ECO stage and the final stage on 20
December, at eight threads. Its netlist is that of ``22b7d36``, the logic of the frozen RTL. The
stages after global route ran with the flow of ``e0cea61``, through
``make -o global_route``, since the placement stage's hash had been lost when the stage was
started again by mistake with a changed script; the placement database itself is the one of
``r13``.

Detail routing
--------------

Detail routing ran from 16:51 to 18:35 and ended clean, with no antenna violation:

.. list-table:: Detail routing passes
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - pin access and track assignment
     - 17 min
     -
   * - 0
     - 33 min
     - 36,019
   * - 1
     - 31 min
     - 4,931
   * - 2
     - 16 min
     - 3,094
   * - 3
     - 6.7 min
     - 110
   * - 4
     - 1 min
     - 4
   * - 5 (guide tiles)
     - under 1 min
     - 0

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 1276027 um.
   Total number of vias = 1708508.

The stage took 6,294 s in all, with a peak of 22.7 GB. The kit has no antenna diode cell
(GRT-0246), and none was needed.

ECO stage
---------

The ECO stage read the routed database, extracted it and read the parasitics at both corners.
Setup read -1,007 ps (this build has no setup repair) and hold -24.2 ps on 123 endpoints. Hold
repair inserted 65 buffers and left +2.8 ps. The 519 nets on changed or moved cells lost their
wires and were routed again, but the detail route of that reroute reached 3,630,511 violations
at 60% of its first pass, and the stage was stopped. The reroute is not understood yet. The
stage now takes ``ECO_REPAIR=0``, which keeps its extraction and reports and passes the routed
database on unchanged, and this build went on that way.

Reading the extracted parasitics gave over a thousand STA-1652 warnings (pin not found). The
high-fanout trees of the placement stage named each net after its buffer, and the SPEF reader
took a node ``name:N`` of such a net as pin ``N`` of the buffer. Those nets lost their wires in
this build's timing. The trees now name their nets with a ``_net`` suffix (``f245e54``), which
takes effect from the next placement.

Final stage and GDS
-------------------

The final stage placed 886,763 fillers and wrote the database, DEF, netlist and GDS (249 MB). The
fakeram macros have no layout in the kit and stay empty cells in the GDS. Yosys could not read
the first final netlist, since 3,102 tree nets shared their buffer's name, so the final stage now
renames any such net (``29ab7d4``), and the stage was run again. The stage's own grid analysis,
with bumps every 50 um and the tool's default activity, read 0.89 W and a worst drop of 15.06% on
VDD; it is an estimate of the flow, not the sign-off figure.

The project's own checks ran on this database:

.. list-table:: Own checks on ``build/next_dirty/11_final.odb``
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - passes: 16,223 of 16,223 scan flops shifted through, 2,540 cycles, 162 s
   * - utilization over the L
     - 56.50% (53 -0.5 +6)
   * - SLVT share
     - 11.9% of 162,231 cells
   * - bit-slice registers
     - 2,677 of 2,795 placed by script (95.8%), none beyond 2 um of its site
   * - scan chains
     - 8 chains of 2,027 to 2,028, 1 lockup latch, none ending on a first stage
   * - notch, pins, layers, macros
     - every item passes; 161,906 nets carry routing

The first try of the final check stopped, since this OpenROAD hands a wire's bounding box to Tcl
in a form it cannot read. Signal wires in the notch are now counted from the final DEF
(``8d9bc05``). The bit-slice item first failed because the sites file of the global placement
had not been copied with the build; the file of ``build/next``, whose global placement this build
shares byte for byte, was copied in and the check passed.

The views stage wrote the netlist, abstract, SPEF, flat SDC and a Liberty model for each corner,
each corner in a session of its own, in 669 s.

Whole sign-off run
------------------

``signoff run signoff/mdet.toml -D build=build/next_dirty -j 8 --record`` ran from a checkout of
the frozen RTL (``b5bcb9c``, the same logic as the netlist) from 20:50. A first run on the
final stage of 19:47 was stopped after the netlist checks failed on the shared net names, and
its layout results (grid, placement, LVS) matched the second run.

.. list-table:: Sign-off of ``build/next_dirty`` (second run)
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (bench 16 of 16 on the RTL; mutants with survivors 7, 16, 21 and 92 of ``r12``)
   * - equiv
     - the routed netlist is proved equal to the synthesized one (6 of 7 items; the seventh is
       a pending row that no longer fails)
   * - gatesim
     - the bench passes on the synthesized and the final netlist from every start (24 of 25;
       the 25th is a stale pending row)
   * - placement, grid, antenna
     - pass, apart from stale pending rows; the kit has no antenna rules
   * - structure
     - 5 of 7: cfg_rdata[31:16] are constant and cfg_wdata[31:16] and six more inputs unread,
       not yet listed under ``[[allow]]``
   * - crossings
     - 4 of 9: the handshake registers are named ``commit_req`` and ``commit_ack`` in the
       netlist, not ``req_q`` and ``ack_q``; with the names corrected (``14a8b45``) a run of
       the check alone passes every item on the same netlist
   * - lvs
     - 6 of 7: seven short M2 wires or vias of the database are missing from the GDS; the kit
       has no LVS deck, so the GDS was traced against the database
   * - rtl
     - 4 of 6: 12,889 of 15,473 registers' next states differ from the RTL, with 1,215 RTL
       registers that synthesis merged and 994 netlist registers named after tree nets left
       without a partner
   * - timing, func mode
     - setup -1,007 ps at SS, -496 ps at TT, -241 ps at FF; hold -3.8 ps at SS, -5.1 ps at
       TT, -24.2 ps at FF

Late results, reported at 22:35 after 6,060 s: parasitics, macros and corners pass (stale
pending rows aside). DRC: 452 M2.S.6 and 2,704 M3.S.6 corner-to-corner spacings (20 nm) around
(97 to 106, 80 to 90) um, and the 7 missing M2 shapes. Electrical: 554 slew misses at SS, worst
0.876 ns at the input of ``scan_en_tree_2_1`` (0.32 ns allowed), and 4 capacitance misses.
Slack: func setup -1.007 ns at SS with 7,731 of 33,234 endpoints failing, outputs -0.735 ns
(reset to ``llr_data``), hold -3.8 ps on 10 endpoints at SS.

Before those, at 22:25, the run was in the shift-mode timing, after 95 minutes. DRC had
run its 166 windows, but its verdict and those of routing, macros, clocks, electrical, corners,
parasitics, goals and the record had not been reported, so ``runs/signoff.csv`` was not written
and the run ended with the session. Power passed (4 of 5, the fifth a stale pending row). The
IR check stopped at once, since the committed bump list still held 50 bumps over the notch from
an earlier outline; the final stage had written the right list, which is now committed
(``6394386``), and a run of the IR check alone with it had not finished at landing either.

The setup miss is this build's by design, since it had no setup repair. Hold misses at FF by
24 ps: the hold repair of the clock tree stage used placement parasitics, and the ECO that
should repair it on extracted parasitics did not finish.
