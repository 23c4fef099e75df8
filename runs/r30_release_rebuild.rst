Release rebuild with the sign-off fixes of r28
==============================================

The whole sign-off run of ``r28`` failed on IR drop and clocks and left slack and electrical
open. We rebuilt the main branch from the grid stage on with a fix for each miss that the flow
can reach without touching the RTL, in ``build/rel2``, at twelve threads:

.. code-block:: text

   make final BUILD=build/rel2 THREADS=12 PLACE_ITERATIONS=1500 ECO_REPAIR=0

Synthesis, floorplan and macro placement were copied from ``build/rel``, since their inputs
are unchanged (the stage hashes agree). The fixes:

- Grid (``9579c9f``). The stage blocks only the upper half of the notch margin, so the top
  row's rail below the notch floor gets its vias (VSS drop of 14% in ``r28``).
- Clock trees (``b809290``). Each SRAM's clock pin gets a leaf buffer of its own beside the
  pin, driven from the parent of the nearest leaf. In ``r28`` the two Gram memories shared a
  leaf with registers, which gave that leaf 104 ps of clock slew at TT against 60 ps.
- Clock trees (``b809290``, ``flow/scripts/port_skew.tcl``). A port register more than 40 ps
  from its clock's mean register arrival moves to a leaf within 40 um, under the same root,
  whose registers arrive nearer the mean, at most four to a leaf, in two passes. In
  ``r28`` 8 of 815 port registers were up to 84.7 ps off the mean (limit 47.15 ps).
- Clock trees (``b809290``). The hold pass gives the reset ports their clock's mean arrival,
  40 ps early, and a hold check, as shift mode has (``r28``: -40.8 ps from ``cfg_rst_n``), and
  its margin went from 10 to 20 ps for the functional hold misses of 18 to 22 ps.
- Global route (``b809290``). The scan_en tree is no longer kept from repair, for the slew
  miss at ``scan_en_tree_3_0/A`` (0.378 ns at SS).
- Global route (``46ea84f``). A hold pass on global-route parasitics, with setup violations
  allowed, added while the build ran (below).

Stages
------

.. list-table:: ``build/rel2`` against ``build/rel`` of ``r28`` (slow corner; ps, ns)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - ``r28``
     - Notes
   * - grid, scan
     - 235
     -
     -
     -
     -
     -
   * - global placement
     - 716
     -
     -
     -
     -
     -
   * - placement
     - 3,079
     - -239.8
     - -634.6
     -
     - -239.8, -634.6
     - identical to ``r28``
   * - clock trees
     - 2,612
     - -249.4
     - -747.7
     - -39.4
     - -252.3, -743.9, +9.9
     - 45 port registers moved; 9,690 hold buffers (3,346 in ``r28``); hold pass stopped
       (RSZ-0064); 37,338 um2
   * - global route
     - 3,887
     - -289.9
     - -681.2
     - +8.4
     - -251.6, -682.0, -20.2
     - no overflow (25.7% usage); 555 slew violations at the 20% margin, 678 buffers in 361
       nets; 143 hold endpoints, 148 hold buffers; 37,468 um2
   * - detail route
     - 4,427
     -
     -
     -
     -
     - 0 violations, 1,234,591 um, 1,744,868 vias, peak 23.9 GB
   * - final
     - 741
     -
     -
     -
     -
     - 872,366 fillers; ECO stage without repair before it (75 s)

The clock tree stage's hold pass found 10,786 endpoints within its 20 ps margin, against
3,339 within 10 ps in ``r28``, and stopped at -39.3 ps on scan inputs of the LLR FIFO
(``u_llr_fifo.store_q[134]/SI``). Their leaf buffer takes 72 ps, as in ``r28``, and their
drivers in the inversion also start failing setup paths, so the pass did not delay them. We
stopped the build in global routing, added a hold pass there with setup violations allowed,
and started the stage again. It repaired all 143 endpoints with 148 buffers.

Setup after global route is 38 ps worse than in ``r28`` (-289.9 against -251.6 ps), with the
same TNS. The worst path is the register-file crossing into the core settings (-73.5 ps over
its bound at this stage); the worst core path ends in the Gram unit. We did not find which of
the changes costs the 38 ps; the extra 6,300 hold buffers of the clock tree stage are the
likeliest.

Port registers
--------------

.. code-block:: text

   core_clk: mean register arrival 529.9 ps, 39 of 891 port registers over 40.0 ps off it, 35 moved
   core_clk: mean register arrival 529.9 ps, 13 of 891 port registers over 40.0 ps off it, 10 moved

Sign-off
--------

We ran the layout checks that these fixes touch, not a whole run, from a work tree of
``46ea84f``:

.. code-block:: text

   signoff run signoff/mdet.toml -D build=build/rel2 --only placement,macros,grid,ir,power,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 14 --out build/signoff_rel2

The verdict was SIGNOFF FAIL with 9 passed. IR failed only because its pending row had nothing
left under it; the row is removed.

.. list-table:: Sign-off, ``r28`` against ``r30``
   :header-rows: 1

   * - Item
     - ``r28``
     - ``r30``
   * - IR
     - VSS 14% on the top row's rail
     - pass
   * - clock slew at TT
     - 102.5 ps at 4 pins (limit 60)
     - pass
   * - port register skew at SS
     - 84.7 ps, 8 of 815 (limit 47.15)
     - 51.1 ps, 5 of 815
   * - func setup at SS
     - -240.8 ps, 5,832 endpoints
     - -282.5 ps, 5,842 endpoints, 578.1 ns
   * - output setup at SS, TT
     - -212.1, -51.0 ps
     - -197.9, -25.4 ps
   * - func hold, worst corner
     - -21.9 ps at FF, 27 endpoints
     - -6.9 ps at FF, 21 endpoints
   * - shift hold at SS
     - -40.8 ps from ``cfg_rst_n``
     - -38.7 ps, 1 endpoint, ``u_core_settings.ack_q`` into the register file's
       acknowledge synchronizer; the reset ports pass
   * - slew pins at SS
     - 6, worst 0.378 ns
     - 12, worst 0.395 ns at ``scan_en_tree_3_0/A``
   * - capacitance pins
     - 1
     - 0
   * - power
     - 129.5 mW
     - 130.15 mW

Placement, grid, macros, parasitics, corners, sdc, constrained and exceptions pass. The
project's own checks on ``build/rel2/11_final.odb`` pass: scan shift of all 8 chains, the
four-state run, and every floorplan and scan target (utilization 53.01% at the outline and
57.68% placed, SLVT 13.3% of 171,255 cells, bit-slice 2,703 of 2,829 within 2 um).

Not done
--------

- No whole sign-off run of ``build/rel2``: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, rtl, structure, crossings, routing, drc and lvs were not run on it.
- The scan_en tree still misses the slew limit at one pin, worse than in ``r28``; freeing it at
  global route did not buffer it.
- The shift-mode hold miss moved to the acknowledge crossing, which the flow's hold pass does
  not check, since functional mode takes no hold check across the clocks.
- The 38 ps of setup lost after the clock tree stage were not traced.
