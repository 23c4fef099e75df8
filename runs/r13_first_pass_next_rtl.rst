Clock trees and routing of the next RTL
=======================================

The RTL of ``22b7d36`` (``r11``) was taken past placement on 20 December from 13:27, in two
builds from the same global placement, both at eight threads on the flow of ``e34395d``:

- ``build/next``, the flow as it stands, with setup repair in every stage.
- ``build/next_dirty``, with ``REPAIR_SETUP=0``, to reach detail routing early and learn its
  run time and its first violations. Its timing is not meant to close.

.. list-table:: core_clk after each stage (ps; setup WNS, TNS in ns, hold WNS)
   :header-rows: 1

   * - Build
     - Stage
     - Time
     - Setup WNS
     - TNS
     - Hold WNS
     - Notes
   * - ``build/next``
     - placement
     - 44.5 min
     - -691
     - -2,165
     -
     - ``r11``
   * - ``build/next_dirty``
     - placement
     - 29 min
     - -1,974
     - -5,932
     -
     - ``repair_design`` only
   * - ``build/next_dirty``
     - clock trees, hold repair
     - 21 min
     - -1,988
     - -6,263
     - -3.0
     - 4,825 hold buffers, hold 141 ps short before repair
   * - ``build/next_dirty``
     - global route and ``repair_design``
     -
     - -1,028
     - -2,420
     - -28.7
     - no overflow, 1,552,835 um of wire, 26.9% of the tracks

Clock trees
-----------

The tree builder took the datapath clock gate as a macro sink of ``core_clk`` and built the
register trees under it and beside it separately:

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk_regs"       Sinks 3130   Path depth 7 - 8
   [INFO CTS-0098] Clock net "datapath_clk_regs"   Sinks 13533  Path depth 8 - 9
   [INFO CTS-0101]  Average sink wire length 238.66 um

   Clock core_clk
    765.61 source latency u_core_reset_sync.stage2_q$_DFF_P_/CLK ^
   -189.30 target latency u_datapath_gate.u_icg/CLK ^
    590.24 setup skew

The gate's clock pin sees the clock 576 ps before the registers that compute its enable, so
the enable path keeps about 370 ps of the period. The gate serves 13,533 sinks behind one cell.
Smaller gates, one for each unit, would each need a shallower tree and would see the clock
later. This is an RTL change, with the reset distribution below, and is not made yet.

Every unit reads the synchronized core reset, so one register drives about 190 loads across the
die, and several of the worst paths of ``r11`` start there. The ports are gated by that reset in
the same cycle, as the interface note specifies, so the LLR outputs sit behind the reset tree
and the valid tree (-691 ps at the ``llr_data`` outputs in ``build/next``). Copies of the second
synchronizer stage, one for each unit, would cut the fanout but add a cycle to the reset timing
of the interface note, since a synchronizer's first stage must not feed several flops.

Hold
----

Before repair, 4,134 endpoints missed hold by up to 141 ps. The endpoints that the repair
log names first are scan inputs (``SI`` pins) of the LLR FIFO and the prior write buffer,
reached from the previous flop of a chain. Repair with a 10 ps margin inserted 4,825
buffers and left -3.0 ps. On global-route parasitics hold read -28.7 ps. The ECO stage,
between detail routing and fill, repairs hold on extracted parasitics of the routed database.
It has not run yet, since no detail route has finished.

Detail routing
--------------

Detail routing of ``build/next_dirty`` started at 14:48 at eight threads. Pin access took 16.5
minutes and track assignment 1.2 minutes. The first pass over the die went on from 15:06:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.      elapsed time = 00:02:38, memory = 8644.25 (MB).
       Completing 30% with 7655 violations.   elapsed time = 00:09:17, memory = 17036.71 (MB).
       Completing 60% with 15015 violations.  elapsed time = 00:21:25, memory = 18713.33 (MB).
       Completing 80% with 21112 violations.  elapsed time = 00:28:18, memory = 20581.04 (MB).
   [INFO DRT-0199]   Number of violations = 36019.
   [INFO DRT-0267] cpu time = 04:23:40, elapsed time = 00:36:06, memory = 21066.68 (MB), peak = 22252.92 (MB)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   2310      0    464      0     83      0      2      0      0
   Metal Spacing      222      0    941      0   2249      0     74      0      5      0      0
   Recheck             10      0   5310      0   2978      0    688      0    152      0     25
   Short                0      1   3209     85    777     16    114      9     66     10     81
   eolKeepOut           0      0  13935      0   1521      0    367      0      6      0      0

About 70% of the violations lie on M2 (25,705), most of them end-of-line keep-outs, and 1,280,002 um of
wire was laid. The second pass, about 29 minutes long, brought the count down to 4,931:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4931.

The run was stopped in its third pass when the session's work was landed, so no routed database
or GDS of this RTL exists, and whether the last violations clear is not known.

The first pass took 36 minutes and 22 GB at eight threads. A whole detail route of the die
will take two hours or more, so the next routing run starts early in a session.
