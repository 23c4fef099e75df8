ECO stage, DRC misses and timing-driven placement
=================================================

These runs went back to the routed database of the frozen RTL (``build/next_dirty``, ``r15``)
to find why its GDS broke rules that stock designs keep, why the ECO reroute blew up, and what
the slew and shift-mode hold misses of its sign-off run needed. They ran on 20 and 21 December
beside the detailed route of the reworked RTL.

Extraction drops the router's patches
-------------------------------------

Sign-off's DRC of the first GDS found 44,498 V1.M2.EN.2, 2,704 M3.S.6, 452 M2.S.6 and 14 V1.S.3
violations spread over the whole die, and seven short M2 wires of the database were missing
from the GDS. We cut 20 x 20 um windows of the GDS and ran the kit's KLayout deck on them. At
the first V1.M2.EN.2 marker, (103.176, 86.166) um, a V1 and a V2 cut are stacked with only the
28 x 18 nm pad of VIA12 around them, which gives exactly 5 nm of M2 on two sides and fails the
rule. The router had left an M2 patch there: ``10_detail_route.odb`` holds 266,706 patches
(193,508 on M2), while ``10_eco.odb`` and ``11_final.odb`` hold none.

The ECO stage extracts parasitics and then saves the database. ``extract_parasitics`` orders
every routed wire again, which removes the patches and joins short end paths to the path before
them; KLayout's DEF reader then drops the end extension at the joint, which is where the seven
missing M2 shapes were. The stage now keeps a copy of every wire across extraction and attaches
it again once the SPEF is written. On a copy of the frozen RTL's database the patches went from
266,706 to 0 and back to 266,706, the DEF came out byte for byte as before extraction, and the
SPEF equalled the earlier one apart from its date.

.. list-table:: Kit deck on four windows of 20 x 20 um, old GDS and GDS with the patches kept
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - V1.M2.EN.2
     - 3,861
     - 35
   * - M3.S.6
     - 285
     - 1
   * - M2.S.6
     - 69
     - 2
   * - V1.S.3
     - 3
     - 0
   * - M4.S.3, M4.S.4, M4.S.5 (stock designs break these too)
     - 128
     - 146

Every marker left for the first four rules lies within 1 um of a window edge, where the cut
splits shapes. On the whole GDS of the reworked RTL, built with the patches kept, sign-off's DRC
found none of these four rules and all seven M2 shapes present (``r18``).

The ECO reroute
---------------

The reroute after 65 hold buffers had reached 3.6 million violations in its first pass. Two
causes were found. The extraction before the repair had already removed every patch, so the
router met the whole design without them; and the legalizer was free to move neighbours of the
new cells. The stage now keeps the patches, locks every routed cell around its legalization and
reroutes only the nets of new, resized or rewired cells, clock nets included.

The stage also gained two repairs that the sign-off run of ``r15`` called for:

- In shift mode one clock drives both trees. The register file's tree reached its registers at
  153.5 ps and the core's at 703.6 ps, so data from the register file into the core's
  synchronizers and settings missed hold by up to 0.54 ns, and ``cfg_rdata`` its output hold by
  0.32 ns. A chain of BUFx12 at the root of ``cfg_clk`` now brings its mean latency to the
  core's: 24 stages gave 703.3 ps on ``build/eco1``. The functional clocks are asynchronous, and
  the register port counts from ``cfg_clk``'s own mean arrival, so functional timing is
  unchanged.
- The scan_en tree loses its dont-touch mark and ``repair_design`` fixes it: 91 slew and 4
  capacitance violations, 157 buffers in 92 nets, 4 cells resized.

Hold repair then inserted 102 buffers and 2,158 nets were left to reroute; that trial was
stopped before its detailed route to make room for the reworked RTL's ECO. The placement stage
now builds the scan_en tree above its leaves from BUFx16f at a fanout of 8, with a root buffer
at the port (1,024 leaves and 147 upper buffers on ``build/f1``'s placement), so the tree of a
new run should need little of that repair.

The repaired stage then ran on a copy of the reworked RTL's routed database (``build/f1e``,
four threads). Its first try stopped in legalization: ``repair_design`` had sized up a bit-slice
flop, which stands FIRM on its site, so it overlapped its locked neighbour (DPL-0033). Marking
the FIRM cells dont-touch made ``repair_design`` stop instead (RSZ-3006), since it could not
buffer the nets into them, so resized cells, FIRM ones included, are now set free for the
legalizer. The third try went through:

.. code-block:: text

   cfg_clk latency 159.5 ps, core_clk 547.8 ps
   cfg_clk latency 545.8 ps after 17 delay stages
   repair_design    77 slew violations, 126 buffers in 76 nets, 6 cells resized
   hold             94 endpoints, 91 hold buffers
   legalization     234 cells moved, 30.3 um at most, 2 bit-slice registers resized
   reroute          2,010 nets; first pass at 2,031 violations at 30% and 3,049 at 50%

At 27 GB, halfway through its first pass, the process was killed by the kernel for memory,
beside the sign-off run of ``r18`` (11 GB). The first pass had stayed in the thousands of
violations, against 3.6 million before the fix, but the stage has not yet finished a reroute.
Timing-driven global placement
------------------------------

Placement loses 300 to 400 ps against unit synthesis on every unit's worst paths (``r16``), so
we tried ``global_placement -timing_driven`` on ``build/f1``'s netlist at densities of 0.55 and
0.65 (``build/td1``, ``build/td2``, three threads each). In both, the placer's first
non-virtual ``repair_design`` call, at an overflow of 0.63, made no progress over 146,500 nets
in more than 30 minutes, also with the 184 nets of over 65 loads marked dont-touch. Both runs
were stopped, and the flow keeps plain global placement.

Not done
--------

- The repaired ECO stage has not finished a reroute; it needs some 27 GB and a machine without
  a sign-off run beside it.
- The timing-driven placer's stall was not traced further.
