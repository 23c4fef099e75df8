Register keeping in synthesis
=============================

The RTL match (``rtl``) pairs the netlist's registers with the RTL's by name. On the packed
register arrays of branch ``rtl-names`` (``1db6eff``, ``r23``) it still found 13,870 of 16,663
registers differing, most of them only through registers that synthesis had merged away. The
same merges undo the register copies that the RTL keeps to split fanout, such as the stage
valids of the LLR generator. On 21 December we added a synthesis step that keeps every RTL
register as a flop of its own under its RTL name. Branch ``keep-regs`` holds it, with the RTL of
``1db6eff`` unchanged and the placement flow of ``main`` (``783880a``) merged in.

Cause
-----

A small trial design showed which passes lose registers. ``opt_merge`` merges flops with equal
inputs (copies, and enables equal to a stage valid), ``wreduce`` drops the sign-extension bits
of a multi-bit flop, and ``opt_clean`` removes flops that nothing reads. A ``keep`` attribute on
the flop cells stops ``opt_merge`` and ``opt_clean``, but not ``wreduce``, which handles
word-level flops only and leaves single-bit flop cells alone. The slang front end drops ``keep``
written on a register in the RTL, as ``mdet_inversion.sv`` notes, so the attribute has to be set
in synthesis.

Setting
-------

ORFS runs ``SYNTH_CANONICALIZE_TCL`` after reading the RTL and before ``synth``. It now points to
``flow/scripts/keep_registers.tcl``, which flattens the design, removes what nothing reads,
marks every flop ``keep`` and splits the flops to single bits. Flattening this early does not
change the logic, since ``synth -flatten`` flattens before its first optimization.

Flattening first also decides the flops' names. Of the names that a flop's output carries after
flattening, the purge keeps the first in sort order, so in ``build/k1`` most flops were named
after top-level nets (``start_channel[0]`` for ``u_issue.channel_q[0]``). The script marks the
register's own net before the purge, and in ``build/k2`` 16,804 of the 16,991 flops carry a name
inside their unit (``u_issue.channel_q[0]``). The other 187 are the outputs of the
``mdet_valid_copy`` instances (``q``) and ``cand_valid``.

Some flops still go. ``opt_dff`` replaces a flop whose next state is a constant by that
constant whether it is kept or not. Of the 17,844 flops marked in ``build/k2``, 853 are not in
the netlist: 663 bits of the ``mdet_valid_copy`` instances, which their ``MASK`` clears, and 190
others, for example ``u_cfg_regs.rdata_q[31:16]``, which always load zero. A plain ``opt_dff``
pass on the marked design removes 40 of the 190 as constants. We did not find which pass
removed the other 150, nor whether they are constants too.

Size
----

``build/k0`` is the same checkout with the hook disabled (``SYNTH_CANONICALIZE_TCL=`` on the
make command line). The logic cells are the size check's figure (``signoff run --only size``,
folders ``build/signoff/k0_size``, ``k1_size`` and ``k2_size``).

.. list-table:: Synthesis
   :header-rows: 1

   * - Build
     - Setting
     - Cells (Yosys)
     - Cells (size check)
     - Logic cells
     - Registers
     - Time (s)
   * - ``build/k0``
     - as ``r23``
     - 154,711
     - 155,957
     - 145,305
     - 16,489
     - 996
   * - ``build/k1``
     - registers kept
     - 159,024
     - 160,270
     - 149,468
     - 16,991
     - 1,038
   * - ``build/k2``
     - registers kept, with their own names
     - 158,547
     - 159,793
     - 148,938
     - 16,991
     - 958

Keeping the registers costs 502 flops and 3,633 logic cells, and leaves ``build/k2`` 1,062 cells
under the bar of 150,000. ``build/k0`` gives the same 155,957 cells as ``r23``.

RTL match
---------

As in ``r23``, the check ran alone (``--only rtl``) on the synthesized netlist loaded into a
floorplan database: ``build/k0x``, ``k1x`` and ``k2x`` link ``1_synth.v`` and, as
``11_final.odb``, the ``2_floorplan.odb`` of their build. These runs are diagnostics and sign
off nothing.

.. list-table:: RTL match on the synthesized netlist
   :header-rows: 1

   * - Netlist
     - Registers
     - Without a partner (RTL, netlist)
     - Macro inputs
     - Time (s)
   * - ``build/k0x``
     - 13,870 of 16,663 differ, 170 of them outright
     - 210, 37
     - 280 of 801 differ
     - 966
   * - ``build/k1x``
     - 16,796 of 16,841 proved, 45 on random cycles
     - 34, 0
     - 801 of 801 proved
     - 1,085
   * - ``build/k2x``
     - 16,798 of 16,841 proved, 43 on random cycles
     - 34, 0
     - 801 of 801 proved
     - 1,009

On ``build/k2x`` every item passes: the ports, 149 of 149 outputs, the clocks and resets of
16,630 registers and the macro inputs, and the 43 undecided points (``u_lane`` carry bits and
adder operands, ``u_prior_map.g_pipe[0].product``, ``u_llr_gen.factor_slot`` and a few more)
show no difference in 64 random runs of 20,000 cycles. The check still fails, because the
pending row ``mdet:rtl`` now has nothing failing under it:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1009 s
           fail pending/*: nothing fails under the pending row mdet:rtl: remove the row
           note: not a full proof: 43 of 51051 compare points rest on 20000 random cycles

The row describes the GDS of ``r18`` and stays until a GDS of this flow has been checked.

The check's ``points.txt`` still lists 34 RTL registers as having no partner, among them
``u_gram_mf.h_sum[1]`` to ``[12]``, ``u_inversion.p_out`` and ``u_inversion.g_complex[*].g_part[*].sum_bits``.
``h_sum`` has 52 flops of those names in the netlist, and ``p_out`` and ``sum_bits`` are
combinational names of the RTL. Every point that reads them is proved, and we did not follow
them further.

What differed before
--------------------

The ``build/k0x`` run repeats ``r23`` figure for figure. Its ``points.txt`` splits the 13,870
registers into 13,700 that differ only through registers without a partner (``unmatched``) and
170 that differ outright:

- 168 are in the LLR generator: ``llr`` (96), ``queue_scale`` (22), ``out_meta`` (16),
  ``term_scale_code`` (11), ``term_scale`` (11), ``queue_scale_shift`` (10) and ``enum_output``
  (2). The generator has 66 flops more in ``build/k2`` than in ``build/k0``. ``stage_valid[3]``
  to ``[6]`` have the same inputs as ``store_layer[0]`` to ``[3]`` and were merged into them,
  ``load_estimate`` and ``load_operand`` into ``stage_valid[1]``, and so were bits of
  ``term_scale_code``, ``gain_code``, ``factor_layer``, ``best_held``, ``pair`` and ``joined``.
  In ``build/k0``, for example, ``enum_output`` loads on the flop named ``store_layer[0]`` where
  the RTL has ``stage_valid[3]``. The inversion gains 397 flops and the lanes 34, but only one
  of their registers differs outright.
- ``u_issue.retire_timer_q`` and one bit of ``u_inversion.g_divider[1].g_half[1].shift_q``. Both
  have flops of the same names on both sides and are still listed without a partner on both.

All 280 macro inputs are ``unmatched``. They are every input of the two Gram memories but the
clock (276), and ``ce_in`` and ``we_in`` of the two prior memories. Their controls come from the issue and
Gram units, whose ``u_issue.in_flight_q``, ``phase`` and ``gram_busy_q`` and
``u_gram_mf.gram_close_group`` are among the registers without a partner.

We found no fault in the RTL or in the netlist. With the registers kept, the same 170 registers
and 280 macro inputs are proved. We did not find out why the check calls the 170 outright
differences. In its code, a pair of registers whose next states can differ is doubted and
searched again as a possibly recoded state register, and we expect that the doubted pairs next
to the merged copies end there, but we did not confirm it.

Placement
---------

``build/k2`` was placed with ``make place BUILD=build/k2 THREADS=4 PLACE_ITERATIONS=1500``, and
``build/k0`` with the same stage scripts and settings, run with ``openroad`` directly. The
reference is ``build/rel`` of ``main``, placed at eight threads with the same cap. Its RTL has
the unpacked arrays, so ``build/k0`` is the comparison for the register keeping alone.

.. list-table:: Placement (ps, ns)
   :header-rows: 1

   * - Item
     - ``build/rel``
     - ``build/k0``
     - ``build/k2``
   * - WNS before setup repair
     - -663.9
     - -810.7
     - -688.5
   * - TNS before setup repair
     - -1,435.5
     - -1,802.4
     - -1,705.5
   * - Failing endpoints before repair
     - 6,857
     - 7,090
     - 7,393
   * - WNS after repair
     - -281.9
     - -279.0
     - -239.8
   * - TNS after repair
     - -751.1
     - -857.2
     - -634.6
   * - Failing endpoints at the repair's end
     - 5,743
     - 6,619
     - 5,863
   * - Design area (um2)
     - 35,285
     - 35,339
     - 35,779
   * - Time (s)
     - 2,635
     - 3,684
     - 2,930

.. list-table:: Worst path ending in each unit after placement (ps)
   :header-rows: 1

   * - Unit
     - ``build/rel``
     - ``build/k0``
     - ``build/k2``
   * - Gram and matched filter
     - -281.9
     - -276.0
     - -230.9
   * - inversion
     - -279.1
     - -279.0
     - -239.8
   * - LLR generator
     - -272.8
     - -274.4
     - -237.2
   * - min-search
     - -272.5
     - -273.4
     - -198.2
   * - issue
     - -266.9
     - -266.7
     - -236.8
   * - LLR FIFO
     - -258.6
     - -224.8
     - -236.1
   * - prior mapper
     - -250.7
     - -235.8
     - -199.6
   * - lanes
     - -247.8
     - -275.2
     - -220.0
   * - prior write
     - -200.5
     - -273.0
     - -215.4
   * - core settings
     - -179.9
     - -256.6
     - -139.9
   * - channel write
     - -139.3
     - -204.1
     - -86.8

With the registers kept, WNS gains 122 ps before repair and 39 ps after it against
``build/k0``, and TNS after repair falls from -857 to -635 ns. Every unit but the LLR FIFO is
better, by 30 to 117 ps. Against ``build/rel`` the gain after repair is 42 ps and 116 ns,
although ``build/k2`` starts with 536 more failing endpoints. The repair logs of both builds at
four threads run on past iteration 1,500 (to 1,853 and 1,868), where ``build/rel`` stopped. In
``build/k2`` WNS falls there from -249.4 ps to -273.9 ps on the output ``llr_data[34]``, and the
repair's last row reads -242.9 ps. As ``r19`` showed, a single placement ranks changes of this
size poorly, and each build was placed once.

Not done
--------

- The RTL match ran on synthesized netlists only. No GDS of this flow exists, and the pending
  row ``mdet:rtl`` was left as it is.
- No bench, gate-level simulation, ``equiv`` or lint run was made on ``build/k2``. The RTL is
  that of ``1db6eff``, whose bench and unit tests ``r23`` reports.
- The outline follows the cell area: ``build/k2`` has a die of 224.694 by 359.370 um with the
  notch floor at y = 197.640 um, against 223.074 by 356.940 um and 196.290 um for ``build/rel``.
  The pins and supply straps at the notch floor (``r18``) were not checked on it.
- ``build/k1`` was not placed. ``build/k0`` was placed only to compare, and its stages after
  synthesis were run with ``openroad`` directly.
- ``build/k0``'s synthesis log was overwritten by a later synthesis that was stopped, since the
  stage's hash now includes the hook script. Its figures above come from the netlist and the
  size check.
- ``build/k2`` was synthesized with the script of ``143f7ca``. The next commit rewords its
  comments only.
