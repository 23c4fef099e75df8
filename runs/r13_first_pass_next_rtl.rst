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

Before repair, 4,134 endpoints missed hold by up to 141 ps, most of them the scan inputs of
flops next to each other in a chain (``SI`` pins). Repair with a 10 ps margin inserted 4,825
buffers and left -3.0 ps. On global-route parasitics hold read -28.7 ps. The ECO stage, added
for this, repairs hold on extracted parasitics of the routed database.
