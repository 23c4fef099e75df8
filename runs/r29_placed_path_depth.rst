Where the placed paths lose their time
======================================

Every unit of ``r28`` ended 200 to 240 ps short after placement, the control units as well as
the datapath. To see whether wires or logic depth set that figure, we split the worst path to
each failing ``core_clk`` endpoint of ``build/rel/7_place.odb`` (``r28``'s placement, slow
corner, placement parasitics, ideal clocks) into the delay of logic cells, of buffers and of
wires (the net delay at each input pin). ``scripts/path_depth.tcl`` writes the paths and
``scripts/path_depth.py`` sums them by the unit of the endpoint:

.. code-block:: text

   DB=build/rel/7_place.odb OUT=paths.rpt BUILD=build/rel openroad -exit -no_init -threads 2 scripts/path_depth.tcl
   python3 scripts/path_depth.py paths.rpt

.. list-table:: Failing paths after placement, means over each unit's endpoints (ps)
   :header-rows: 1

   * - Unit
     - Failing
     - Worst
     - Cells
     - Buffers
     - Wires
     - Levels
     - Cells at fanout 10 or more
   * - inversion
     - 1,070
     - -239.8
     - 866.7
     - 140.7
     - 65.9
     - 22.2
     - 66.1
   * - LLR generator
     - 158
     - -237.2
     - 913.4
     - 101.0
     - 68.7
     - 23.2
     - 66.8
   * - issue
     - 14
     - -236.7
     - 572.2
     - 307.2
     - 168.1
     - 11.8
     - 24.0
   * - LLR FIFO
     - 8
     - -236.1
     - 297.6
     - 370.6
     - 94.1
     - 6.0
     - 0.0
   * - Gram and matched filter
     - 173
     - -230.9
     - 913.9
     - 95.8
     - 66.0
     - 21.6
     - 47.1
   * - lanes
     - 11
     - -220.0
     - 951.4
     - 50.5
     - 54.4
     - 23.6
     - 147.4
   * - prior write
     - 12
     - -215.4
     - 299.0
     - 559.1
     - 202.1
     - 6.1
     - 14.0
   * - output ports
     - 45
     - -200.7
     - 122.1
     - 419.9
     - 218.4
     - 4.0
     - 0.0
   * - prior mapper
     - 2
     - -199.6
     - 1,056.8
     - 0.0
     - 14.2
     - 24.5
     - 323.6
   * - min-search
     - 7
     - -198.2
     - 764.2
     - 275.3
     - 25.8
     - 25.0
     - 0.0
   * - core settings
     - 19
     - -139.9
     - 384.2
     - 511.7
     - 92.8
     - 6.3
     - 126.9

The report holds 1,519 failing endpoints, the worst of each group; the full count at this stage
was 5,863 (``r25``).

Two kinds of path
-----------------

In the datapath units (inversion, Gram, prior mapper, lanes, min-search, LLR generator) the
logic alone takes 760 to 1,060 ps over 22 to 25 levels, where the period leaves about 890 ps
after uncertainty and setup. Buffers and wires add only 100 to 300 ps. Most of these paths are
carry chains of MAJ cells and wide XOR and compare trees. No placement setting can recover
them: the units need one more pipeline stage on these paths, or a shorter structure in the
stages they have.

The interface units (issue, LLR FIFO, prior write, core settings) and the output ports have 4
to 12 levels, and lose their time in buffers and wires, 370 to 780 ps of them. These paths
cross the die between the port side and the datapath, so the pin and macro placement and the
placement of their registers set them, not the RTL.

Not done
--------

- The split is by pin name: every output pin counts as a cell, every input pin's delay as wire.
  Slew degradation shows in the cell delay that follows a long wire.
- Only the worst path of each endpoint was read, and only at placement. The build of ``r28``
  after the clock tree was not analysed this way.
