Placement flow and port paths
=============================

After ``r33`` the merged RTL (``5a55199``) placed at -113.9 ps and -140.3 ns, with 1,499 endpoints
below the -47 ps target: 1,127 in the inversion, 145 in the prior write path, 66 in the channel
write path, 55 in the Gram unit and the rest in the LLR generator, lanes, issue unit and LLR FIFO.
Two things stood out in the placed paths. Most port paths began with a slow buffer, and the
failing gates of every unit were still RVT or LVT where repair had not reached them.

.. code-block:: text

   pri_valid (in)          330.00 + 38.65
   input256/Y (HB3xp67_ASAP7_75t_L)   172.31     14 fF load
   ...
   u_prior_write.entry_data_q[63]/D   992.10     slack -102.26

Flow changes
------------

- ``buffer_ports`` left to choose took the ``HB3xp67`` hold buffer for 365 of the 517 ports
  (and ``HB1xp67``, ``HB2xp67`` for 22 more). The placement stage now names ``BUFx4`` for
  both directions.
- Before setup repair, every RVT or LVT gate or flop whose output has negative slack takes its
  SLVT twin, worst first, until SLVT reaches ``SLVT_SHARE`` percent of the cells (24 by default,
  against the 28% cap). Repair's own swaps then add a little.

On the same netlist (``5a55199``, 1,500 repair iterations, seven threads) these two changes took
the placed result from -113.9 ps and -140.3 ns to -61.5 ps and -33.0 ns (``build/vt1``), with 109
endpoints below -47 ps, 81 of them in the inversion.

.. list-table:: ``5a55199`` placed, before and after the flow changes
   :header-rows: 1

   * - Item
     - ``r33``
     - Port buffers and SLVT swap
   * - WNS before repair (ps)
     - -688.5
     - -632.0, and -432.9 after the swap
   * - WNS, TNS after repair
     - -113.9 ps, -140.3 ns
     - -61.5 ps, -33.0 ns
   * - Endpoints below -47 ps
     - 1,499
     - 109
   * - SLVT share
     - 17.9% of 157,388
     - 24.8% of 157,285
   * - Worst path by unit (ps)
     - inversion -113.9, issue -104.0, ``llr_ready`` -103.0, prior write -102.8, lanes -100.9
     - inversion -61.5, Gram -52.7, lanes -51.1, ``llr_ready`` -50.7, LLR generator -50.6,
       issue -49.9, prior mapper -47.2

Four other flow settings were tried and are not kept:

- Timing-driven global placement stalled in its first virtual ``repair_design`` call, as in
  ``r17`` (over 10 minutes at 0 of 149,919 nets). With the 1,477 nets of more than 20 loads held
  dont-touch it ran, but repair then stood at -71.0 ps after 1,130 iterations, where the plain
  placement stood at -63.5 ps. The run was stopped there.
- The unit fences of ``r24`` (``UNIT_REGIONS=1``) with the datapath units kept: -323.3 ps and
  -174.8 ns.
- A global placement density of 0.62 diverged and reverted to an overflow of 0.216, and repair
  stood at -104.4 ps after 926 iterations, against -63.5 ps at 0.55.
- ``SLVT_SHARE=26`` on the netlist of ``a18570a``: -204.3 ps against -203.0 ps at 24, both held
  by the same inversion path.

RTL changes on branch ``r11``
-----------------------------

Each change below is bit-exact and passed the bench (16 of 16, latency 62). None is merged, for
the reasons under Outcome.

- Channel beat registers load in every cycle, so ``chn_valid`` (470 ps input delay) no longer
  enables 128 data flops (-80.6 ps).
- Prior buffer entries load the port under the write position alone, so ``pri_valid`` reaches
  only the count and ready (-102.3 ps).
- The four 28-bit groups of the LLR output register hold under clock gates opened by
  ``llr_ready`` (-103.0 ps).
- The issue unit loads its tag and strobe in copies per consumer (-104.0, -102.8 and -88.4 ps),
  and the prior registers take a copy of the fetch strobe (-49.9 ps).
- The prior mapper's window settings are registered in the cycle before the RE pass start
  (-64.2 ps).
- The lanes register their next candidate index per row (-51.1 ps), and the Gram and norm units
  read head-row copies of their own (-52.7 ps).
- In the inversion, clips and saturation bounds take their fit tests from the two rows of their
  sums, fit tests reduce vectors of bit tests, and operand selects OR in balanced trees. A Yosys
  SAT proof over all 48-bit inputs (``tests/equiv/clip_rows.py``, ``a70dc82`` to ``c3edce8``)
  showed each new form equal to the old one, and failed on a shifted fit bit. These were taken
  out again on the branch (``4b7d334``), as the next section explains.

In the placement of ``7b51745`` (first round) ``chn_valid`` and the prior write path had
positive slack and the ``llr_ready`` path -1.9 ps. The function checks of ``4b7d334`` (the
branch's RTL) pass: coverage 98.8% of lines and 95.7% of branches, mutants 27 of 30 and 17 of 20.
Of its survivors, 6, 21 and 22 are those of ``r08``, ``r12`` and ``rtl_freeze.rst``, and 94 is
93 of the earlier draw. Two are new in the draw, both in the unchanged LLR generator, and both
are caught by the generator's unit run but not by the bench: 102 (the output metadata loads in
every cycle) differs only at ``L = 4``, where the unit run fails it on the first RE, and 108 (the
layer unit and threshold registers load where they should rotate) fails the unit run at
``L = 2`` from its third RE.

Inversion depth in synthesis
----------------------------

The placed result follows the inversion's depth in the synthesized block, and that depth moved
by up to 82 ps between netlists whose inversion RTL was the same. Within one ABC run every cone
is mapped down to about the depth of the deepest one (``r33``), so the inversion's 6,116
endpoints sit within some 40 ps of its deepest cone, and which cone is deepest changes with
small changes elsewhere in the design. Synthesis itself repeats exactly: a second synthesis of
``7b51745`` gave the same inversion depth, 762.5 ps.

.. list-table:: Latest inversion arrival in the synthesized block (ideal clock, no wires) and
   the placed result
   :header-rows: 1

   * - Source
     - Inversion RTL
     - Inversion depth (ps)
     - Placed WNS, TNS
   * - ``5a55199``
     - ``5a55199``
     - 762.5
     - -61.5 ps, -33.0 ns
   * - ``7b51745``, port paths and issue copies
     - ``5a55199``
     - 762.5
     - -86.5 ps, -44.7 ns
   * - ``a18570a``, lanes, Gram and fetch copies
     - ``5a55199``
     - 834.5
     - -203.0 ps, -139.1 ns
   * - ``a70dc82``, row-based clips
     - changed
     - 802.1
     - -152.5 ps, -78.2 ns
   * - ``8d0319d``, row-based bounds, and ``0540ddb``
     - changed
     - 811.5
     - not placed
   * - ``c3edce8``, reductions and balanced selects
     - changed
     - 843.8
     - not placed
   * - ``c3edce8`` with the lanes and Gram unit of ``5a55199``
     - changed
     - 828.2
     - not placed
   * - ``4b7d334``: ``c3edce8`` with the inversion, lanes and Gram unit of ``5a55199``
     - ``5a55199``
     - 762.5
     - -131.5 ps, -89.9 ns

The deepest inversion cones of the deeper netlists run from a complex engine's ``minus`` or a
product engine's carry row through a ripple of ``MAJx2`` or ``AND3`` cells into the next
operand (``c_b``, ``b_q``), where ABC had rebuilt the prefix adder or the fit test as a chain.
The row-based tests, the reductions and the balanced trees remove those chains from the RTL's
own structure, but ABC relaxes every other cone to the new deepest one, so the depth did not
fall.

Placement varies as much. The three placements with the inversion netlist of 762.5 ps ended at
-61.5, -86.5 and -131.5 ps, and in the last every unit was worse than in the first (Gram unit
-124.5 against -52.7 ps, lanes -90.2 against -51.1 ps). The inversion's cells spread over a
standard deviation of 97.9 um north to south there, against 82.6 um in the first. The flow itself
repeats exactly: global placement and the design repair at six threads gave the same figures as
at seven, so a different thread count gives no second sample.

A delay target of 600 ps for ABC's ``upsize`` and ``dnsize`` (``4b7d334``, the block by
``scripts/unit_depth.sh`` with a copy of ORFS's scripts whose ABC script carried the target) left the inversion at 762.5 ps and relaxed the lanes and the Gram
unit from about 590 and 520 ps to 667 ps, so it is not used.

Outcome
-------

The flow changes are kept (``f9419d0``). The RTL changes stay on the branch ``r11`` and are not
merged: on this evidence they fix the port classes they were made for, but the block's worst
path is set by the inversion, whose depth in synthesis and slack after placement move by more
than the changes gain, and the one placement of the branch's RTL ended 70 ps below that of
``5a55199``. They need judging over several placements, or a flow whose inversion result does
not move with unrelated changes.

Mutant survivor 93 of ``5a55199`` (the reset copy in the datapath gate's enable inverted) was
run, on the branch's first round with the same gate enable, against ``core_reset`` from random
register contents (``+verilator+rand+reset+2``, three
seeds), where an idle reset with the mutant leaves the gated units without a clock until the
reset ends. The bench still passes. Worked through, the mutant keeps the gate open while idle and
lets the gated units clear one cycle later after an idle reset, before any RE can reach them, so
no port changes. It stays a survivor.

Clock tree and global route
---------------------------

The placement of ``5a55199`` with the kept flow went on through the clock tree stage and global
route (``build/vt1``, seven threads). Global route has no overflow, and hold is met after its
repair. The worst setup paths after global route are the inversion's product rows into a
complex engine's addend and ``chn_valid`` into the channel beat registers, the second a class
that the branch ``r11`` removes.

.. list-table:: ``5a55199``, kept flow (slow corner, propagated clocks after the tree; SLVT
   share of the cells other than taps, fillers and macros)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - SLVT share
   * - placement
     - -61.5
     - -33.0
     -
     - 24.8% of 157,285
   * - clock tree, after setup and hold repair
     - -177.1
     - -120.8
     - -27.6
     - 23.8% of 170,470
   * - global route, after repair
     - -143.0
     - -145.9
     - 7.8
     - 24.6% of 171,904

.. code-block:: text

   -143.01  u_inversion/p_carry_q[50] -> u_inversion/g_complex[0].w[14]
   -142.58  chn_valid -> u_channel_write.write_data_q[113]
   global route: 0 overflow, 1,562,210 um

The branch's placement (``4b7d334``, -131.5 ps) went through the same two stages for comparison:
-207.2 ps after the tree and -258.8 ps, TNS -193.5 ns, hold +6.9 ps after global route, with no
overflow. On this one sample the branch stays behind the kept RTL after routing as well.

Not done
--------

- The -47 ps target is missed by 14.5 ps: the placement of ``5a55199`` with the kept flow ends
  at -61.5 ps, its 109 endpoints below -47 ps being 81 in the inversion, 11 in the Gram unit
  and the rest in the issue unit, LLR FIFO, LLR generator, lanes and prior mapper.
- ABC's relaxation of the inversion was not brought under control. Mapping it without area
  recovery was not tried, since synthesis is within 900 cells of the size check's bar.
- The kept flow has had no detail route, ECO or sign-off run.
- A test in the bench for survivors 102 and 108 is not written; the LLR generator's unit run
  catches both.
