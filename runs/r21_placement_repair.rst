Placement timing repair
=======================

The placement stage builds the fan-out trees, buffers the ports, runs ``repair_design`` and
then ``repair_timing``. We changed only the last part. The netlists are those of
``build/g4`` (RTL of branch ``rt3``, ABC delay script) and ``build/f1`` (main branch RTL),
and every run started from a copy of their global placement, at four threads on 21 December.

Why repair stopped
------------------

``repair_timing`` runs a WNS pass (the resizer's legacy phase), then a last-gasp phase that only
resizes, then a VT swap of the critical cells. In ``build/g4`` the WNS pass was still gaining
about 1 ps every ten iterations when the cap of 1,500 ended it at -160.4 ps. The 280
iterations after that were the last-gasp phase, which resized one gate per iteration and never
moved the WNS, so the log looks stalled from iteration 1,500 on. In ``build/f1`` the WNS pass
held ``u_inversion.g_complex[0].w[42]`` at -297.9 ps from iteration 1,340 to the cap. The f1
paths into ``g_complex[0].w`` are some 30 gates deep and already SLVT, so sizing gains little
there.

The pass works on one path at a time and reaches some hundreds of the 5,605 failing endpoints.
We took the worst path of each of the 1,679 core_clk endpoints below -80 ps in ``build/g4``
after repair. On average each of these paths has 140 ps of delay above 30 ps per stage,
counted over its stages slower than 60 ps. Most of these stages are x1 gates driving 10 to
27 fF, for example:

.. code-block:: text

    _195877_/Y   NOR2x1_ASAP7_75t_R    14.6 fF   195 ps   on 49 failing paths
    _211758_/Y   NOR2x1_ASAP7_75t_SL   27.4 fF   164 ps   on 24 failing paths
    _233858_/Y   INVx1_ASAP7_75t_R     10.2 fF   154 ps   on 22 failing paths
    _282793_/Y   INVx1_ASAP7_75t_SL    21.6 fF   117 ps   (b_q[31] to carry_q[0][34])

The final legalization also costs slack. With the cap raised (``build/rep1``) repair ended at
-131.3 ps and the legalized placement at -142.3 ps. Legalizing the database after
``repair_design`` alone moved 179 cells by more than 10 um and up to 51 um. Of the 26 largest
moves, 25 were port buffers (``output517`` drives ``scan_out[7]``) and wire buffers toward the
LLR ports (``wire1249`` to ``wire1337``), which crowd the rows beside the pins.

Changes
-------

We made three changes to the placement stage:

* The iteration cap is 3,000, and a pass may change up to ten gates of its path
  (``-max_repairs_per_pass 10``).
* Before ``repair_timing``, two rounds give the next drive of the same kind and VT to every
  gate on a failing path whose output slew is above 100 ps. Flops, port buffers and fractional
  drives are left out. On ``build/g4`` the two rounds resized 1,309 and 277 gates. In a trial
  a third round lost 14 ps of WNS, because the larger gates load their drivers.
* The placement is legalized between the sizing and ``repair_timing``.

On ``build/g4`` the sizing takes the design after ``repair_design`` from -1,100 ps and
-1,245 ns to -955 ps and -777 ns, and the failing endpoints at the start of repair drop from
5,605 to 4,503. The WNS pass then reaches -112 ps, and legalization afterwards leaves the
WNS unchanged (-112.3 ps before, -111.5 ps after).

Results
-------

.. list-table:: Placement stage, core_clk setup at the slow corner (ps, ns)
   :header-rows: 1

   * - Build
     - Base
     - Change
     - WNS
     - TNS
     - Failing endpoints
     - SLVT
     - Stage time
   * - ``build/g4``
     - g4
     - none, cap 1,500
     - -156.4
     - -276.0
     - 3,823
     - 24.3%
     - 36 min
   * - ``build/rep1``
     - g4
     - cap 3,000, ten changes a pass
     - -142.3
     - -169.8
     - 3,016
     - 24.5%
     - 43 min
   * - ``build/rep5``
     - g4
     - as ``rep1``, with sizing and legalization before repair
     - -111.5
     - -91.0
     - 2,104
     - 23.9%
     - 53 min
   * - ``build/f1``
     - f1
     - none, cap 1,500
     - -304.0
     - -924.2
     - 6,074
     - 10.8%
     - 52 min

Failing endpoints count every setup endpoint below zero, those of the path-delay group
included. The stage times of ``build/g4`` and ``build/f1`` are taken from their log times.
``build/rep1`` ran the stage's commands from a copy of the script, and ``build/rep5`` ran
through make. The placement check passed every item on ``build/rep1`` and ``build/rep5``
(utilization 54.94%, bit-slice 3,029 of 3,030 registers).

The full change on f1 (``build/rep6``) did not finish in the time we had. The sizing took
the design after ``repair_design`` from -807 ps and -1,912 ns to -664 ps and -1,436 ns, and
the failing endpoints from 7,576 to 6,857. We stopped the run at iteration 1,070, 55 min into
the stage. The WNS pass had held ``w[42]`` at -287.3 ps since iteration 880, with the
start-point TNS at -420 ns, where the run of ``build/f1`` stood at -325.7 ps and -476 ns after
1,050 iterations. Iterations on f1 took more than twice as long as on g4, so the stage would
run well past 60 min there.

Four more runs were stopped early and gave no final numbers:

* ``build/rep2``, the resizer's newer phases (``-phases "WNS TNS LAST_GASP"``). From iteration
  670 to 720 the WNS phase held ``u_prior_write.entry_data_q[0][42]`` at -473.8 ps, where the
  legacy pass of ``build/g4`` stood at -244 ps. The next trial in the same folder overwrote
  its log.
* ``build/rep2`` again, ``repair_design -slew_margin 50`` on the design after
  ``repair_design``. After 15 min it had added 3,301 buffers with 16,551 drivers still to visit,
  which makes the stage too long.
* ``build/rep3``, the raised cap alone on f1. At iteration 1,560 the WNS pass still held
  ``w[42]`` at -297.6 ps.
* ``build/rep4``, legalization before repair without the sizing, on g4. The WNS pass ended at
  -118.6 ps against -140.3 ps for ``build/rep1``. We stopped it in the last-gasp phase.

Remaining paths
---------------

In ``build/rep5`` every unit's worst path lies between -112 ps and +7 ps:

.. list-table:: Worst path of each unit, ``build/rep5`` (ps)
   :header-rows: 1

   * - Unit
     - Slack
   * - inversion
     - -111.5
   * - Gram and matched filter
     - -94.0
   * - LLR generator
     - -90.1
   * - LLR FIFO
     - -89.8
   * - issue
     - -88.9
   * - min-search
     - -74.0
   * - lanes
     - -45.6
   * - channel write
     - -23.1
   * - core settings
     - 6.8
   * - prior write
     - 6.4
   * - prior mapper
     - 5.6

The worst paths fall into four classes:

* Control fan-out. ``u_gram_mf.out_meta[15]`` reaches ``u_inversion.c_w[911]`` through four
  consecutive nets of over 65 loads, each with its own placement tree and wire buffers. Some
  600 ps of the path is spent before the arithmetic starts. A copy of the register or of the decode
  gates near each group of loads would shorten it.
* Reset to the LLR ports. ``u_core_reset_sync.stage2_q`` reaches ``llr_data[74]`` (-99.7 ps)
  through the reset tree and the port's AND gates. This is an RTL matter and was not
  changed.
* Other ports. ``scan_out[6]`` misses by 79.6 ps against its 470 ps output delay.
* Deep arithmetic, mainly the inversion carry chains and, in f1, the 30-gate
  ``g_complex[0].w`` paths, where every gate is already SLVT.

What is open
------------

The target of -47 ps is missed by 65 ps on g4, and f1 has no final result. On f1 the cap
of 3,000 is too long for the hour, so it needs a bound on time or a lower cap, which we did not
try. We did not clone flops or gates. We also did
not run ``-recover_power``, because SLVT stays below the cap, and we tried no other buffer
choice in the placement trees. The runs did not go on to the clock tree, routing or sign-off.
The sizing step and its slew bar of 100 ps were chosen from one netlist, and the stage now takes
53 min on g4, near the 60 min limit.
