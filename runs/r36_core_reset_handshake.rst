Core reset against the commit handshake, and a release run
==========================================================

A core reset could meet a commit handshake in two ways that the core got wrong. A commit that
waited for its full bank was taken after the reset, as a new request, and applied to the set
that the reset had just emptied: the next status read ``CORE_STATUS`` 0x0105 where 0x0004 was
due, and the recovery that the port note gives then locked the register and sample ports. A
commit that the core had answered just before the reset was taken a second time after it,
since the reset cleared both the acknowledge and the request synchronizer, and the second take
reloaded the snapshot while the register side was copying it.

Cause and fix
-------------

``mdet_core_settings`` cleared its request synchronizer and ``ack_q`` from its reset copy,
and nothing remembered a request raised before the reset. Both now stay out of the core reset
(``fa7037c``), so an answer given before a reset stands until the register side drops its
request. The reset copy sets a drop flag, which the synchronized request low clears once the
copy is low, and a take with the flag set returns the snapshot without writing a set or
clearing the reset flag. No request is taken while the copy is high. A simulation check fails
if a request is taken again before the request has been low (``5030087``).

The port note states the rule once, under Registers, and the ``core_rst_n`` row of the Resets
table no longer says that such a handshake is applied whole. An independent read of the
requirements and the changed plan found the handshake sound and eight gaps in the recovery
text (design review rows 38 to 45), which the port note and the specification now close.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - ``4eaa84a``
     - ``fa7037c``
   * - ``core_reset`` (changed)
     - a commit raised during a 60-cycle reset ends with 0x0004 and counters 0; bank 0 is
       committed again and the LLRs follow the new settings
     - fails: 0x0105, COMMIT handshake never ends
     - passes
   * - ``reset_waiting``
     - a commit waiting for bank 0 (with bit 2) meets a 4-cycle reset after window 0's last
       LLR word; 0x0004, flag clear not applied; recovery runs a window on each bank
     - fails: 0x0105, then LLRs of the window-2 settings; both ports lock
     - passes
   * - ``reset_sweep``
     - reset 0 to 15 cycles after the COMMIT write, 3 to 8 cycles long (96 pairs); own
       snapshot 0x0101 or 0x0004, next status 0x0004
     - fails in every pair
     - passes (85 completed, 11 dropped)

The three cases share one bench run, since signoff allows twelve; the bench takes a list of
cases and pulses both resets between them. Function checks on the new RTL (``--only
lock,design,bench,coverage,mutants``, four jobs, 727 s): bench 16 of 16 items, coverage 98.8%
of lines and 95.7% of branches, mutants 26 of 30 and 18 of 20 with the survivors of ``r35``;
the four-state run passes.

Six mutants of the new logic, made by hand in a scratch copy, were run against every case.
Four are caught by the bench. An acknowledge cleared by the reset copy is caught only by the
RTL check, since both of its snapshots are legal at the ports. A drop flag whose clear wins
over the reset copy is caught by nothing: it changes only requests that reach the core at the
end of the reset, where the port note leaves the outcome free.

The first form of the check read the synchronized request, which the old handshake's reset
forced low, so it could not see a second take; it now samples the request through flops of
its own (``5030087``). On a scratch copy whose acknowledge clears with the reset copy it fires
in ``reset_sweep`` at 2,322 ns. On the old handshake the sweep locks before it reaches a pair
in which the reset follows the take, so the check was not seen to fire there.

The check changes synthesis although none of it is kept: the netlist of ``5030087`` has 16
more cells than that of ``fa7037c`` (147,991 against 147,975 library cells; synthesis of
``fa7037c`` repeated byte for byte). The layout below is that of ``fa7037c``.

Release run
-----------

The RTL of ``fa7037c`` went through the whole flow at seven threads in ``build/rel4`` (flow of
``c089556``, which is that of ``r35``), and from the routed database on in ``build/rel4e`` with
the ECO of ``72b29f8``. Stage times: synthesis 225 s, floorplan to global placement 621 s,
placement 1,666 s, clock tree 1,111 s, global route 1,982 s, detail route 4,329 s, ECO 2,774 s,
final 455 s.

.. list-table:: ``build/rel4`` and ``build/rel4e``, slow corner, the stage's own timer
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Other
   * - placement
     - -92.0 ps, -36.7 ns
     -
     - SLVT 27.0% of 146,207 cells, 34,997 um2
   * - clock tree
     - -204.4 ps, -124.2 ns
     - -43.4 ps
     - 10,351 hold buffers, 36,617 um2
   * - global route
     - -232.2 ps, -142.4 ns
     - +8.6 ps
     - no overflow, 1,413,403 um
   * - detail route, extracted
     - -234.6 ps, -96.6 ns
     - +0.6 ps
     - 0 violations, 1,142,479 um
   * - ECO: repair, reroute of 3,797 nets, extracted again
     - -229.65 ps, -85.7 ns
     - -5.7 ps
     - 0 violations after four router passes

Against ``build/abc4`` of ``r35`` (-46.85 ps placed) this netlist, which differs only in the core
settings unit, placed 45 ps worse. Setup repair in placement sat for 1,100 of its 1,123
iterations on ``llr_data[55]`` behind the core reset mask at -102.7 ps, and the worst path after
it runs from the inversion's ``g_complex[1].minus`` register, through two buffers of its fanout
tree, into ``g_complex[2].a_im_q``. The clock tree then added 112 ps: on that path the launch
clock passes six latency-balancing buffers (``delaybuf_19`` to ``delaybuf_24``) ahead of the
datapath gate copy ``u_icg_24`` and arrives at 628.9 ps, the capture clock two ahead of
``u_icg_14`` and arrives at 487.6 ps, a skew of 141 ps inside one unit. The 36 gate copies got
from two to eight such buffers each (31 in all), and the Gram gate's clock pin arrives 325 ps
ahead of the registers' mean. A tree built with ``-balance_levels`` from the same placement
gave the same skew and slack before repair (376.63 ps, -721.3 ps), so that run was stopped.

The ECO of ``72b29f8`` keeps flops, clock gates and lockup latches at their masters during its
repairs; the first attempt at this, with ``dont_touch`` on the cells, stopped ``repair_design``
(RSZ-3006, no buffer before a dont_touch load). Its repair took its own estimate from -234.6 to
-176.6 ps, and 16 clock nets were among the 3,797 rerouted. The reroute and extraction then
gave back 47 of those 58 ps, and hold moved from +0.6 to -5.7 ps. The ECO of ``c089556`` ran on
the same routed database beside it, but the two detailed routes, 28 GB each, did not fit in
memory together, and the system stopped that one after 2,873 s, so the two ECOs were not
compared on one database.

Sign-off
--------

The whole ``signoff`` run of ``build/rel4e`` (``-j 14``, started 00:57 on the tree of
``72b29f8`` with the records of this run uncommitted) gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 575 s
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  grid         7 of 7 items passed, 647 s
   PASS  rtl          7 of 7 items passed, 1153 s
   PASS  placement    4 of 4 items passed, 1302 s
   PASS  macros       11 of 11 items passed, 1883 s
   OPEN  electrical   7 of 13 items passed, 2313 s
   PASS  parasitics   3 of 3 items passed, 2321 s
   OPEN  slack        30 of 36 items passed, 2326 s
   PASS  corners      11 of 11 items passed, 2334 s
   PASS  lvs          7 of 7 items passed, 2459 s
   PASS  power        4 of 4 items passed, 2660 s
   ERROR ir           0 of 2 items passed, 2664 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  crossings    9 of 9 items passed, 3763 s
   PASS  exceptions   3 of 3 items passed, 4735 s
   OPEN  clocks       11 of 13 items passed, 4736 s
   PASS  constrained  19 of 19 items passed, 4736 s
   PASS  sdc          23 of 23 items passed, 4736 s
   (routing, goals and record had not reported when this record was written, after 5,200 s)

Lock, size (147,980 cells after synthesis, 139,030 logic cells), structure, design, bench (16 of
16), equiv, gatesim (24 of 24), mutants (26 of 30 and 18 of 20), coverage, grid, the RTL match,
placement, macros, parasitics, corners, LVS, power, DRC, crossings, sdc, constrained and
exceptions pass. The crossings check
passes with the request synchronizer and acknowledge out of the core reset.

Slack, electrical and clocks are open on their rows, now restated with these figures:

.. code-block:: text

   setup/func/SS          -0.22965 ns  g_complex[1].minus to g_complex[2].a_im_q[19]; 1744 of 34070 endpoints
   output_setup/func/SS   -0.076771 ns u_core_reset_sync.stage2_q to llr_data[92]; 60 of 141
   hold/func/FF           -0.005726 ns u_llr_gen/scaled[28] to u_llr_fifo.store_q[892]/SI; 2 endpoints
   hold/shift/SS, TT, FF  -0.05265, -0.03859, -0.033553 ns  status_core[13] to u_cfg_regs.core_q[13]
   slew/func/SS           3 pins over, worst u_llr_gen/difference[77]/D 0.3933 ns (at most 0.32)
   slew/func/TT, FF       scan_en_tree_3_0/A 0.3367 ns
   port_skew/func/SS      0.074513 ns (at most 0.04715), u_gram_mf/stored_in[272] at 433 ps, mean 507.5; 6 of 818
   port_skew/func/TT      0.055031 ns, 4 of 818

The IR check stopped with an error: ``power.sources`` named bumps on no wire. The final stage
writes the bumps from the build's grid into ``signoff/mdet.bumps.toml``, and it ran in a
separate work tree, so the run read the bumps of an earlier build. The new file is committed,
and ``--only ir`` was started again on it: it passes, with a worst static drop of 2.87% on VDD and 2.98% on VSS at 145 and 135 bump points (1,434 s).

The project's own checks on ``build/rel4e`` pass: scan shift of the final netlist (16,623 of
16,623 flops through 8 chains, 2,590 cycles, 73 s), the final floorplan check (utilization
52.99% at the outline and 58.30% placed, SLVT 26.7% of 161,846 cells, 2,648 of 2,775 bit-slice
registers on their sites, no chain ending on a synchronizer's first stage), and the four-state
run on the RTL of ``5030087`` (151 s).

CI (``.ci/run``) passed on a fresh clone of ``789a9b6`` with an empty home folder in 1,412 s,
run at low priority beside the flow.

Still open
----------

- Setup after placement, after the clock tree and after routing, as above. The gated branches
  of the tree need balancing that the tree builder does not give, and the reset mask of
  ``llr_data`` needs a shorter path.
- The ECO gains less than its repair shows: 47 of 58 ps went back in the reroute.
- Hold in shift mode from the core settings snapshot into the register file's copy.
- Design review rows 39 and 44 have no bench case.
