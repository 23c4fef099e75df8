Runs
====

One row per run that decided something. Slack is core_clk setup at the slow corner in ps, from
the stage's own timer (ideal clocks, estimated parasitics); TNS in ns. Hold, overflow and DRC
need a clock tree and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Record
     - Date
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``r01``
     - 12-19 23:15
     - ``15bd856`` and work tree
     - synthesis, flat
     -
     -
     -
     -
     -
     - 25,783
     - 209,699
   * - ``r01``
     - 12-19 23:30
     - ``15bd856`` and work tree
     - synthesis, hierarchical
     -
     -
     -
     -
     -
     - 27,600
     - 227,383
   * - ``r02``
     - 12-20 00:13
     - same netlist as the flat run
     - global placement (stopped in timing-driven repair)
     -
     -
     -
     -
     -
     -
     -
   * - ``r02``
     - 12-20 00:40
     - same netlist
     - global placement
     - -132,523
     - -1,580,342
     -
     -
     -
     - 25,783
     - 209,685
   * - ``r02``
     - 12-20 02:22
     - ``4f93468`` RTL, ``8a43ee8`` flow
     - global placement
     - -1,702
     - -5,838
     -
     -
     -
     - 23,971
     - 193,598
   * - ``r03``
     - 12-20 02:54
     - ``4f93468`` RTL, ``1830d7d`` flow
     - placement repair (stopped in ``repair_timing``)
     - -1,520
     - -4,098
     -
     -
     -
     -
     - 196,066
   * - ``r04``
     - 12-20 01:26
     - ``4f93468``
     - function checks (signoff)
     -
     -
     -
     -
     -
     -
     -
