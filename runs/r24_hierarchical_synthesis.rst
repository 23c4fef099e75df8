Hierarchical synthesis and unit fences
======================================

Every large unit loses 300 to 400 ps after placement against its own synthesis, mostly in
wires and fan-out trees that cross the die (``r19`` to ``r21``). Flat synthesis names only the
registers after their unit, so the placer cannot keep a unit together and no fence can be drawn
for it. We synthesized the RTL of ``e46fe8c`` with the units' hierarchy kept, read the netlist
flat into OpenROAD as before, and placed it with the flow of that commit, once as it is and once
with fences for two and for three units during global placement. The flat reference is ``build/rel`` on the
main branch, the same RTL and flow at eight threads. Our runs used four threads and
``PLACE_ITERATIONS=1500``, on 21 December.

Synthesis with kept hierarchy
-----------------------------

ORFS keeps the hierarchy with ``SYNTH_HIERARCHICAL=1``, and ``SYNTH_MINIMUM_KEEP_SIZE=0`` keeps
every module. Its hierarchical script runs the first coarse pass without
``SYNTH_OPERATIONS_ARGS``, so the Booth map never sees a multiplier. Run by hand on the same
canonical netlist, the Booth pass mapped 0 multipliers after that script's first pass, and 1 on
the flat script. A second way keeps the same modules on the flat
script: ``SYNTH_KEEP_UNITS=1`` lists them in ``SYNTH_KEEP_MODULES`` (``flow/config.mk``), and
they get ``keep_hierarchy`` before the first pass. The two netlists differ by one Booth multiplier
and 398 cells. We placed the second (``build/h1k``) and took the first (``build/h1``) through
global placement only.

The first synthesis of both stopped the floorplan stage, which requires a setup check on every
endpoint:

.. code-block:: text

   u_min_search/_2325_/B
   u_min_search/_2325_/C
   u_min_search/_2327_/A
   u_min_search/_2328_/A1
   u_min_search/_2328_/A2
   Error: floorplan.tcl, 42 5 endpoints have no setup check

The lanes drive two bits of ``cand_index`` from tie cells. Without the flat view, the minimum
search kept the gates that read them, and OpenSTA disables the arcs of a gate whose output a
constant input decides, so their other inputs became endpoints. ``SYNTH_OPT_HIER=1`` (``opt -hier``)
carries the constants into the kept modules, and both netlists then passed. They had 162,914
and 162,384 cells before the change, and 162,658 and 163,056 after it. A warning of 54
undriven bits in the inversion's ``$18050`` in the hierarchical script is harmless: the bits
feed only the dead half of a register that ``memory_dff`` merged into a read port.

.. list-table:: Synthesis, RTL of ``e46fe8c`` at ``L = 2``
   :header-rows: 1

   * - Item
     - ``build/rel``, flat
     - ``build/h1``, ``SYNTH_HIERARCHICAL=1``
     - ``build/h1k``, kept units
   * - Synthesis time
     - 992 s
     - 1,013 s
     - 963 s
   * - Cells
     - 156,058
     - 162,658
     - 163,056
   * - Logic cells by the size check (at most 150,000)
     - 145,426, pass
     - 151,524, fail
     - 151,785, fail
   * - Registers
     - 16,486
     - 16,476
     - 16,476
   * - SLVT share
     - 13.5%
     - 21.5%
     - 21.4%
   * - Cell area at the floorplan, synthesis buffers removed
     - 18,941.9 um2
     - 19,468.2 um2
     - 19,509.1 um2
   * - Die
     - 223.074 x 356.940 um
     - 224.748 x 359.640 um
     - 224.910 x 359.910 um

Kept boundaries cost 6,100 to 6,400 logic cells (4.2 to 4.4%), which puts both netlists over
the size check's bar, and the SLVT share rises from 13.5% to 21.5%.

Names
-----

OpenROAD reads the netlist flat and names every cell by its path, with ``/`` between levels
(``u_inversion/_070300_``), where flat synthesis gave ``u_inversion.c_b[589]$_DFFE_PP_`` to a
register and ``_070300_`` to a gate. Buffers of ``repair_design`` take their driver's path
(``u_inversion/wire630``), and clones of ``repair_timing`` do not (``clone5842``). The
bit-slice script, the placement check's bit-slice count and the worst path of each unit matched
``u_lane.`` and its like, and now take either separator. The placement check of the main branch,
run on ``build/h1k``, failed on exactly that:

.. code-block:: text

   FAIL  bitslice_sites         2692 of 0 registers placed by script (0.0%), 0 beyond 2 um, worst 0.000 um

The macro, scan and tree scripts match by master or by a part of the name and needed no change.
The sign-off crossings check, run on the placed database of ``build/h1k`` in place of a final
one, passed all 9 items with the register names of ``signoff/mdet.toml`` as they are
(``u_cfg_regs.commit_req``) and with the ``/`` form alike, so the file is unchanged.

Placement
---------

.. list-table:: Placement stage, core_clk setup at the slow corner (ps, ns)
   :header-rows: 1

   * - Item
     - ``build/rel``, flat
     - ``build/h1k``, kept units
     - ``build/h1r``, kept units and fences
     - ``build/h1i``, three fences
   * - Wire length after global placement
     - 895,333 um
     - 875,814 um
     - 1,055,378 um
     - 1,035,586 um
   * - WNS before setup repair
     - -663.9
     - -552.2
     - -569.7
     - -820.3
   * - TNS before setup repair
     - -1,435.5
     - -788.1
     - -840.4
     - -879.5
   * - Failing endpoints at the start of repair
     - 6,857
     - 4,601
     - 4,662
     - 4,393
   * - WNS after repair
     - -281.9
     - -198.8
     - -145.3
     - -506.1
   * - TNS after repair
     - -751.1
     - -331.3
     - -203.6
     - -625.3
   * - Failing endpoints after repair, of 33,881 to 33,891
     - 5,720
     - 3,923
     - 3,587
     - 4,225
   * - SLVT share after placement
     - 10.5% of 153,638 cells
     - 17.9% of 159,702 cells
     - 18.0% of 160,438 cells
     - 17.6% of 160,647 cells
   * - Utilization over the L
     - 55.09%
     - 54.94%
     - 55.17%
     - 55.17%
   * - Placement stage time
     - 2,635 s (eight threads)
     - 3,242 s
     - 3,513 s
     - 3,426 s

Failing endpoints count every setup endpoint below zero, from the placed database re-timed
with the flow's SDC and placement parasitics. The placement check passed every item on all four
builds, with 2,692 of 2,795 bit-slice registers (96.3%) on their sites in ``build/h1k``.

.. list-table:: Worst path ending in each unit after placement (ps)
   :header-rows: 1

   * - Unit
     - ``build/rel``
     - ``build/h1k``
     - ``build/h1r``
     - ``build/h1i``
   * - inversion
     - -279.1
     - -198.8
     - -145.3
     - -444.5
   * - LLR generator
     - -272.8
     - -195.3
     - -144.6
     - -506.1
   * - issue
     - -266.9
     - -179.7
     - -134.2
     - -334.4
   * - lanes
     - -247.8
     - -179.1
     - -94.6
     - -398.8
   * - prior write
     - -200.5
     - -161.0
     - -114.6
     - -142.0
   * - Gram and matched filter
     - -281.9
     - -138.0
     - -78.8
     - -280.9
   * - prior mapper
     - -250.7
     - -90.9
     - -115.4
     - -440.6
   * - channel write
     - -139.3
     - -39.2
     - -55.4
     - -249.6
   * - min-search
     - -272.5
     - +55.2
     - +90.5
     - +84.8
   * - LLR FIFO
     - -258.6
     - +111.1
     - -40.4
     - -245.9
   * - core settings
     - -180.0
     - +209.0
     - +343.4
     - +195.0

Kept hierarchy gains 83 ps of WNS and more than halves TNS at the same repair cap. Every unit
gains, and the worst path is now the inversion's ``p_sum_q`` to ``c_b``, 19 gates and two
buffers deep, all within the unit:

.. code-block:: text

   Startpoint: u_inversion/p_sum_q[0][60]$_DFF_P_
   Endpoint: u_inversion/c_b[589]$_DFFE_PP_
    115.32  115.32 ^ u_inversion/p_sum_q[0][60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     60.98  951.48 v u_inversion/_070668_/Y (AND3x4_ASAP7_75t_SL)
     44.43  995.91 v u_inversion/load_slew631/Y (BUFx6f_ASAP7_75t_SL)
     51.45 1088.00 v u_inversion/_070704_/Y (AO221x1_ASAP7_75t_SL)
   -198.79   slack (VIOLATED)

Unit fences
-----------

``UNIT_REGIONS=1`` adds fences in ``flow/scripts/regions.tcl`` before global placement and
removes them after it, so that legalization and repair see none. The Gram and matched filter
unit fills the south band between the channel and Gram macros, from the core's bottom edge up,
sized to the mean density. The lanes and the minimum search share a fence east of the notch's
west edge, from above the Gram macros to 12 um below the notch's floor, which also holds their
bit-slice registers (2,671 of 2,795 placed, 95.6%). The strip under the notch's floor stays free
for the LLR FIFO and the port buffers.

A first attempt also fenced the inversion. Global placement takes a group's free area as its
region's area less every fixed cell of the core (14,574 um2 of macros and taps), not of the
region:

.. code-block:: text

   [INFO GPL-0015] Region area:                 21806.328 um^2
   [INFO GPL-0017] Fixed instances area:        14574.168 um^2
   [INFO GPL-0018] Movable instances area:      11702.454 um^2
   [INFO GPL-0019] Utilization:                   161.811 %
   [ERROR GPL-0301] Utilization 161.811 % exceeds 100%.

Smaller fences pass that test with a negative utilization, and then get a negative density
target and never spread (``Automatically adjusting to uniform density -1.0500``, overflow held
at 2.99). Each region therefore also holds the notch, which has no rows and 14,580 um2, about
the area of the fixed cells, and the fences then converged with the rest of the core in 464
iterations. ``build/h1r`` fenced the two smaller units only.

The fences lengthen the wire by a fifth after global placement, and still gain 53 ps of WNS
and 128 ns of TNS over ``build/h1k``. The two fenced units gain most (Gram and matched filter
-138.0 to -78.8 ps, lanes -179.1 to -94.6 ps), and the inversion, unfenced, gains 53 ps as well.
The LLR FIFO lost 151 ps but stays at -40.4 ps; where the fences moved it was not inspected.
The worst path is again inside the inversion, from a divider shift register to the complex
engine's operand, 20 gates and two clone buffers deep. Against the flat netlist the two changes
together gain 137 ps and 548 ns, and the -47 ps target is still missed by 98 ps.

``build/h1i`` (``UNIT_REGIONS=2``) adds a fence for the inversion in the west leg, between the
prior strips and the notch's west edge, from above the Gram fence to 10.8 um below the core's
top, at 50.4% padded density. It placed far worse, at -506.1 ps and -625.3 ns, and every large
unit lost 200 to 360 ps against ``build/h1r``. With three fences at the mean density, the cells
left outside had 8,457 um2 of free area and a density of 0.74 (``GPL-1004``). We did not look
further into the loss. The worst path runs inside the LLR generator through an XNOR of 232 ps
and four rebuffers, which points to long wires. ``UNIT_REGIONS=1`` therefore leaves the
inversion free.

Outcome
-------

The settings are merged with both switches off (``SYNTH_KEEP_UNITS=0``, ``UNIT_REGIONS=0``),
since the kept hierarchy puts synthesis over the size check's bar. They are not combined yet
with the register keeping of ``r25``, whose synthesis step flattens the design before the
first pass and so undoes ``SYNTH_KEEP_MODULES``.

What failed or was not checked
------------------------------

- Both hierarchical netlists miss the size check's bar of 150,000 logic cells, by 1,524 and
  1,785.
- The runs stop after placement. No clock tree, routing or sign-off ran on these netlists, and
  the bench, the equivalence and RTL checks and the scan shift test have not seen them. The RTL
  check's register pairing (``r23``) may change with the names.
- The ``SYNTH_HIERARCHICAL=1`` netlist (``build/h1``) was taken through global placement only.
- The clock tree, ECO, hand-off and scan test scripts were read for name patterns but not run.
- ``flow/scripts/regions.tcl`` was reorganized for the inversion's fence after ``build/h1r``
  ran. Its first two fences are computed as before.
- Each figure comes from a single placement. ``r19`` saw one unit swing by 430 ps between two
  placements of one netlist.
