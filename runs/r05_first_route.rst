Clock trees, global route and the first whole sign-off run
==========================================================

The stages after placement ran for the first time on the trial netlist (RTL of ``4f93468``,
193,612 cells), with the flow of this commit, on 20 December from 04:58 to 07:15. Floorplan,
grid, scan and global placement are the databases of ``runs/r02``. Setup is missed by 1.5 ns, so
every setup repair was switched off (``REPAIR_SETUP=0``) and only hold was repaired. The run
shows that the scripts go through to global routing, and that detail routing cannot start on
this floorplan.

.. code-block:: text

   make cts BUILD=build/final THREADS=4 REPAIR_SETUP=0
   openroad -exit -no_init -threads 2 flow/scripts/global_route.tcl       (BUILD=build/final)
   openroad -exit -no_init -threads 2 flow/scripts/detail_route.tcl       (BUILD=build/final)
   signoff run signoff/mdet.toml -D build=build/final -j 2 --out build/signoff/full

The stage hashes of ``r02`` were renewed by hand instead of running those stages again. The RTL
differs from the synthesized one in two comment lines, and ``load.tcl`` gained a fast corner
that only the new stages turn on. Global and detail routing ran outside make at two threads, so
that the sign-off run could share the four; make will run both again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - ``7_place``
     - 19 min 50 s
     - 1.8 GB
     - done, setup repair skipped
   * - ``8_cts``
     - 52 min 0 s
     - 5.0 GB
     - done, hold left at -110 ps
   * - ``9_global_route``
     - 21 min 20 s
     - 6.7 GB
     - done, no overflow
   * - ``10_detail_route``
     - 25 s
     - 1.7 GB
     - stopped in pin access (DRT-0073)
   * - ``11_final``
     - 
     - 
     - not run
   * - sign-off
     - 21 min 51 s
     - 2.3 GB
     - SIGNOFF FAIL

Placement
---------

.. code-block:: text

   [INFO RSZ-0034] Found 1178 slew violations.
   [INFO RSZ-0038] Inserted 2468 buffers in 1179 nets.
   enable tree on scan_en: 1092 buffers in 3 levels
   worst slack max -1519.55
   tns max -4539307.00
   Design area 39556 um^2 44% utilization.

Clock trees
-----------

The tree builder found six clock nets: ``core_clk`` splits at the datapath gate into 2,822
free registers and 12,638 gated ones, the Gram gate behind it takes 749, and ``cfg_clk`` has
142. The SRAM clock pins were taken off before the tree and hung on the nearest register leaf
after it, from 4.9 um (a channel macro) to 86.6 um (a prior strip) from the leaf's buffer.

.. code-block:: text

   [INFO CTS-0098] Clock net "datapath_clk_regs"
   [INFO CTS-0099]  Sinks 13722
   [INFO CTS-0100]  Leaf buffers 1178
   [INFO CTS-0102]  Path depth 8 - 9
   [INFO CTS-0036]  inserted 16 delay buffers
   [INFO RSZ-0046] Found 4126 endpoints with hold violations.
       final |      40 |      72 |            0 |    +1.3% | -109.725 | -8560.864 | u_llr_fifo.out_word_q[79]$_DFFE_PP_/SI
   worst slack max -1569.69
   worst slack min -109.73
   Design area 40647 um^2 45% utilization.

Hold repair took 30 minutes and added 5,143 cells. The slow-corner clock arrivals read on the
global-route database show why hold is still short:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - ``core_clk`` registers outside the Gram unit
     - 13,855
     - 267
     - 760
     - 904
   * - registers of the Gram and matched-filter unit
     - 2,356
     - 692
     - 754
     - 777
   * - ``cfg_clk`` registers
     - 139
     - 252
     - 268
     - 291
   * - SRAM clock pins
     - 7
     - 880
     - 942
     - 1,001

- The free registers of ``core_clk`` were balanced against the gated ones by 15 delay buffers
  of about 24 ps in a row at their root, and land near 870 ps, while the datapath registers
  land near 660. The worst hold path is a shift path from an inversion register into the LLR
  FIFO, across that step.
- Hanging an SRAM on the nearest leaf puts it 120 to 240 ps after the median register, with up
  to 87 um of leaf wire. That is the gap the SRAM inputs' hold repair fought.
- ``repair_design`` in the placement stage buffered the ``core_clk`` input net (``wire2469``,
  ``wire2470``, two SLVT buffers ahead of the root), which the tree then kept.

Global route
------------

The first attempt repaired hold again on global-route parasitics. Its first ten iterations of
830 endpoints had not ended after eight minutes, so we stopped it, and the stage now leaves
hold to the clock-tree stage, where the worst hold slack was 5 ps better than at global route.

.. code-block:: text

   Total          9545011       3005122           31.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2082578 um
   [INFO RSZ-0038] Inserted 180 buffers in 97 nets.
   worst slack max -1592.11
   worst slack min -115.16
   tns max -5609563.50
   Design area 40667 um^2 45% utilization.

M3 is the fullest layer at 58%, M2 has 43% and M7 5%. The antenna repair found nothing to do,
as the kit's LEF has no antenna rules.

The floorplan check on this database (``PLACED_DB=build/final/9_global_route.odb``) passes the
outline, the notch keep-out (0 objects and 0 rows inside), pins, macros, the SLVT share (17.9%
of 205,778 cells), utilization (55.34% placed) and the bit-slice sites (0 beyond 2 um). It fails
``scan_chains`` and ``scan_balance``, finding 1,332 of 16,350 flops on the chains. The chains
are whole: a scratch walk that follows every buffer on a net found 2,043 or 2,044 flops on each
chain, all 16,350, with at most five buffers between two links. The check follows one buffer per
net, and a hold buffer shares the flop's output net with functional buffers. Its clock trace
also stops after 20 cells, fewer than the tree now has between port and flop.

Detail route
------------

.. code-block:: text

   [ERROR DRT-0073] No access point for u_channel_write.gen_channel_ram\[0\].u_ram.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_channel_write.gen_channel_ram\[1\].u_ram.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_channel_write.gen_channel_ram\[2\].u_ram.u_macro/rd_out[0] (fakeram_256x128).

The three channel macros are turned R270. Their 24 nm M4 pins then sit in a row on the north
edge, parallel to M4, and no M4 wire can leave a pin northward. None lies on an M4 track (pins at
y = 17.776 to 17.800, tracks at 17.772 and 17.820), so each pin is reached by a via from M5.
``rd_out[0]`` is 48 nm from the macro's corner, in line with the end of the macro's VSS bar,
which the macro grid joins to the M6 strap by a via 48 nm below the pin. On a scratch copy with
the three ``rd_out[0]`` disconnected, pin access stopped again on ``rd_out[1]`` of the third
macro, so more pins than the first lack access in this orientation. The fix belongs to the macro
placement: an orientation whose pins face along M4, or pin rows clear of the grid's vias.

Detail routing therefore has no measured time. The run-time figures we have for ASAP7 (about 50
minutes and 19 GB for 59,000 cells on eight cores) scale to some six hours at four threads for
203,000 cells, and to more memory than the machine has if memory grows with the cell count. We
take that as a projection, not a measurement. By it, this netlist would not be routed in two
hours.

Sign-off
--------

.. code-block:: text

   PASS  design       14 of 14 items passed, 21 s
   OPEN  size         1 of 2 items passed, 56 s
           fail cells: 1.8088e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  bench        11 of 11 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 171 s
   OPEN  gatesim      7 of 8 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 1306 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL mdet (not signed off): 6 passed; failed: placement, sdc, constrained, exceptions;
   open: gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, power,
   ir, drc, lvs, corners, parasitics, slack, clocks, electrical, record; not applicable: frozen,
   rebuilt, levels, faults

Every check that reads ``files.odb`` or ``files.gds`` stopped on the missing
``11_final.odb``. Four of them (placement, sdc, constrained and exceptions) have no row in
``signoff/pending`` and so fail. The bench passes on the synthesized netlist (gatesim 7 of 8,
the eighth needs the final netlist), and the same four mutants survive as in ``runs/r04``.

Not run: detail routing, filler, the final database, the GDS, the flow's own IR estimate and
every layout, deck and timing check of sign-off, so no routed picture exists either. The final
stage and the GDS merge were run only on a small test block of 300 scan flops and one SRAM,
where detail routing ended with no violation and the GDS held every cell but the SRAM.
