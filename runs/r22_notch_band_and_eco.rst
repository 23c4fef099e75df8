Notch band, tie cells and the ECO on the reworked RTL's GDS
===========================================================

The GDS of ``r18`` (``build/f1``, RTL of ``d99aaca``) failed LVS with VSS shorted to three LLR
pins and DRC with six markers at a fourth, and its sign-off run found 549 slew misses. On
21 December we fixed the cause of the first two in the grid stage, found two causes of the
third, and tried the repaired ECO stage again on a copy of the routed database
(``build/f1p``, flow of ``394b2eb``, eight threads).

Supply straps under the notch pins
----------------------------------

The notch is blocked on every layer by obstructions, and pdngen stops its straps a spacing short
of them, at y = 196.137 um. The LLR pins on the notch floor reach from 196.29 um down to
196.05 um, so a pin over a strap column overlapped the strap's end. The band between the notch
and the core's margin from it (1.08 um) holds no rows, so the straps on M5, M6 and M7 now stop
at the band's edge:

- The grid stage blocks the band on those layers while pdngen runs. On the floorplan of
  ``build/f1`` (``build/gt``) no supply shape is left in the band, and both nets are connected
  throughout (PSM-0040).
- The ECO stage cuts back what an older routed database holds in the band. On ``build/f1p`` it
  cut back or removed 75 shapes, with no signal wire touched.
- The floorplan check has a new item, ``pin_clearance``: every signal pin keeps its layer's
  minimum spacing from the supply shapes on its layer. It fails on the placement of ``build/f1``
  with ``llr_data[9]``, ``[40]``, ``[67]`` and ``[76]``, the four pins of the short, the DRC
  markers and the router's two violations, and passes on ``build/gt``.

Slew misses
-----------

Of the 549 pins over the 320 ps limit at SS in ``r18``, 13 are on a single net: synthesis left
one TIELO for all 38 constant loads (16 outputs ``cfg_rdata[31:16]`` and 22 inputs across the
die), at a slew of 1.49 ns. ``repair_tie_fanout`` now gives each load its own tie cell in the
placement stage and in the ECO (38 cells on ``build/f1``). 49 more are in the scan_en tree,
which the ECO frees for repair. The other 486 lie just over the limit (median 331 ps, 75% under
342 ps) where the ECO's own extraction had seen 77, so the ECO's ``repair_design`` now keeps a
20% slew margin. With it the stage found 677 violations and inserted 865 buffers in 469 nets.

ECO runs on ``build/f1p``
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes before routing
     - Outcome
   * - 1, with the whole sign-off run of ``build/f1`` beside it
     - ties, slew repair, 91 hold buffers, ``cfg_clk`` chain of 17 stages (159.5 to 545.8 ps
       against 547.8 ps for ``core_clk``), 9,531 nets to reroute
     - killed by the kernel for memory at 28.0 GB, 4 minutes into the first routing pass
   * - 2, alone
     - the same
     - pin access 17 min 45 s, no pin without an access point; the first pass reached 70% with
       12,092 violations after 13 minutes at 28.2 GB, then stopped with DRT-1231: no access
       point for ``u_llr_fifo.store_q[8][8]/SE``
   * - 3, ``ECO_REPAIR=0``
     - notch band only (75 shapes)
     - 974 s; setup WNS -293.2 ps, TNS -722 ns, hold WNS -16.6 ps on extracted parasitics, as
       before

The outline is that of ``build/f1``: die 223.074 x 356.940 um, notch from (133.866, 196.290) um,
L-shaped core 64,044.6 um2.

The GDS of ``build/f1p`` therefore comes from the third run: the routed database of ``r18`` with
the straps cut back, and without tie, slew, hold or ``cfg_clk`` repair. The final stage took
932 s (885,103 fillers, GDS of 264 MB).

The project's own checks on ``build/f1p/11_final.odb`` all pass: scan shift of 16,481 of
16,481 flops in 2,573 cycles (133 s), the four-state run (304 s), and every floorplan and scan
item, with ``pin_clearance`` at 0 pins, utilization 52.99% at the outline and 56.44% placed,
SLVT 14.4% of 160,717 cells, 8 chains of 2,060 to 2,061 flops, and bit-slice 2,676 of 2,795
(95.7%) with none beyond 2 um.

The reroute of the repaired ECO is the open point. It needs 28 GB at eight threads, of which
about 20 GB is the router's, so it cannot run beside a sign-off run on this machine; and the
router stopped on the scan-enable pin of a flop in the LLR FIFO; we did not find out whether
that flop or a neighbour was moved by the stage.
What we have not tried: routing in a session of its own without the timing data, and destroying
the wires of the nets on such a pin and its neighbours before routing again.

Sign-off run of ``build/f1p``
-----------------------------

``signoff run signoff/mdet.toml -D build=build/f1p --record -j 8`` started at 08:36 on 21
December from a checkout of ``394b2eb``, alone on the machine. By 09:27 it had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - lock, design, size, bench, coverage, mutants
     - pass; the mutant survivors are 7, 17, 21 and 91, as before
   * - structure, equiv, placement
     - pass
   * - gatesim
     - pass, 24 of 24 items
   * - antenna, rebuilt, frozen
     - not applicable
   * - rtl
     - open, on its pending row

DRC was then running its 166 windows. The machine was shut down soon after, which ended the
run, so the layout checks after placement (LVS, DRC, routing), the timing audits, electrical,
IR, goals and the record were not reported, and ``runs/signoff.csv`` was not written. The
build folder went with the machine. Whether the notch band clears the LVS short and the DRC
markers of ``r18`` is therefore still unchecked by sign-off; the project's own
``pin_clearance`` item passes on this database.
