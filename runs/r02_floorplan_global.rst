Floorplan and global placement
==============================

The full design was floorplanned and globally placed from a clean synthesis of commit
``4f93468`` with the flow of ``8a43ee8`` (``make global THREADS=4 BUILD=build/final``, 20
December, 01:27 to 02:22). Synthesis took 24 minutes and global placement 14.

Synthesis gave 193,612 cells, 23,971 um2 of cells and 16,350 flip-flops. The floorplan solves
the outline from that area plus the scan swap (1,192 um2) and the macros (13,796 um2) at 53%:

.. code-block:: text

   cells 23971.1 um2 (scan growth 1191.9), macros 13796.4 um2
   die 238.842 x 382.050 um, notch from (143.316, 210.060), L-shaped core 73483.6 um2
   utilization after scan replacement 53.02%
   scan flops: 16291 swapped, SE on scan_en
   bit-slice registers: 2895 of 3006 placed by script (96.3%), 399 columns at 6.480 um pitch
   scan chains: 8, lengths 2044 2044 2043 2044 2044 2044 2043 2044, 1 lockup latches
   worst slack max -1701.66
   tns max -5838476.50

The macros follow the floorplan table: the two prior strips stand at the top of the west leg
with their pins east, the three channel macros are turned R270 and stacked on the south edge
with their pins north and 4.3 um channels between them, and the two Gram macros stand upright in
the southeast corner with their pins west. Three channel macros side by side would not fit the
west half, and a second turned stack for the Gram macros would not fit the east leg.

The slack is the global placement's, with ideal clocks and estimated parasitics, before any
repair (``runs/r03`` has the repaired figures).

The floorplan check passes every item on this database (``CHECK_STAGE=global``): ratio 1.600,
notch 0.400 W by 0.450 H, 53.02% planned and 53.27% placed, SLVT 18.5% of 193,598 cells, no
macro, wire or pin in the notch, pin sides and layers, macro orientation, eight chains holding
all 16,350 scan flops, balance within 5%, and 96.3% of the bit-slice registers on their sites.
Nine standard cells overlap the notch before legalization. They are printed as a note at this
stage, since the notch has no rows and legalization moves them out.

``signoff run signoff/mdet.toml --early build/final/6_global.odb`` gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing, 83,586 timed endpoints and
seven exceptions covering 176 endpoints.

Two problems of the first attempt (``build/flow``, from the synthesis of 23:15) shaped this
flow:

- Timing-driven global placement stalled in its first repair step for more than 27 minutes on
  210,000 cells and was stopped. The global stage is now routability-neutral and fast, and
  repair follows in the placement stage.
- The first estimate read ``-132523 ps``, all of it on ``scan_en``, which reached 16,293 scan
  enable pins unbuffered. The enable is static in functional mode, so the flow now holds it at
  0 for setup repair, as sign-off's functional mode does, and the shift mode leaves it free so
  that its paths are timed at the shift clock. ``repair_design`` stalls on a net of that size
  and ran slowly at six threads, so the placement stage keeps ``scan_en`` dont-touch through the
  repairs and then builds its tree by script (about 1,100 buffers of fanout 24 at most), and
  runs use four threads.

Not checked here: the fakeram pin access on the turned channel macros, the grid's via spacing
against the DRC deck, and hold.
