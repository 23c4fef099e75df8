Register names in the RTL match
===============================

The sign-off's RTL match (``rtl``) pairs the final netlist's registers with the RTL's by name
and compares their next states. On the GDS of ``r18`` it found 12,986 of 15,757 registers
differing, with 1,175 RTL registers and 945 netlist registers left without a partner, while
``equiv`` proves the final netlist equal to the synthesized one. On 21 December we looked for
the cause in the names that synthesis gives. Each trial below ran the check alone
(``--only rtl``) on a synthesized netlist loaded into a floorplan database in place of the
final one. These runs are diagnostics of the naming and sign off nothing.

Cause
-----

Yosys infers a memory for every unpacked array of registers, 63 in this RTL, and the flow's
synthesis maps them to flops. Some are widened first (``opt_mem_widen``): the four 120-bit
words of ``u_gram_mf.antennas`` became two words of 240 bits, so the flops are named
``u_gram_mf.antennas[0][120]`` where the RTL has ``antennas[1][0]``. Others come out of the
memory mapper without a name (``_289009_``). The unpaired netlist registers that we read in
the check's list are of these two kinds.

Trials
------

.. list-table:: RTL match on the synthesized netlist
   :header-rows: 1

   * - Netlist
     - Registers that differ
     - RTL registers without a partner
     - Netlist registers without a partner
     - Macro inputs that differ
   * - GDS of ``r18`` (final netlist)
     - 12,986 of 15,757
     - 1,175
     - 945
     - 281 of 801
   * - ``read_slang --no-implicit-memories`` in synthesis (``build/m1x``)
     - 9,679 of 12,985
     - 4,474
     - 3,772
     - 371 of 801
   * - register arrays packed in the RTL, branch ``rtl-names`` (``build/names1x``)
     - 13,870 of 16,663
     - 210
     - 37
     - 280 of 801

Without implicit memories the flops take the flat name of the whole array
(``u_gram_mf.antennas[479]`` against the RTL's ``[3][119]``), which pairs worse. With the
arrays packed in the RTL (``logic [3:0][119:0] antennas``) both sides name the flops alike
(``u_gram_mf.antennas[240]``), every flop has a name, and the unpaired registers fall to 210
and 37. The packed RTL passes lint with no new warning, the bench 16 of 16, and the unit tests
of the front end, the lanes and the inversion; synthesis gives 155,957 cells against 156,058.

Still open
----------

Pairing alone does not settle the check. Of the 13,870 registers that differ on the packed
RTL, 13,700 differ only through registers without a partner, which the check cannot follow.
Those are registers that synthesis merged: equal sign-extension bits (``u_lane.cancel_q[18]``
of every element), kept copies (``u_llr_gen.best_held[4]`` to ``[11]`` into copy 0), enables
merged into ``stage_valid[1]``, and a removed unread element (``u_gram_mf.h_sum``). A few keep
the same name on both sides and still have no partner (``u_issue.in_flight_q``,
``u_issue.retire_timer_q``). The other 170 differ outright, most in the LLR generator's scale
and output registers (``u_llr_gen.llr``, 96). The 280 macro inputs are not explained yet.

Branch ``rtl-names`` is not merged: it changes 63 arrays in ten files after the RTL freeze, the
check still fails with it, and a GDS of it needs the whole flow again.
