Runs
====

One row per run that decided something. Slack is core_clk setup at the slow corner in ps, from
the stage's own timer (ideal clocks and estimated parasitics before the clock tree, propagated
clocks after it); TNS in ns; hold in ps. Cells include the seven macros.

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
   * - ``r05``
     - 12-20 06:10
     - ``4f93468`` RTL, flow of ``82a3bdc``, no setup repair
     - clock trees, hold repair
     - -1,570
     - -5,364
     - -110
     -
     -
     - 40,647 (with macros)
     -
   * - ``r05``
     - 12-20 07:00
     - same
     - global route (detail route stopped in pin access, DRT-0073)
     - -1,592
     -
     - -115
     - 0
     -
     -
     -
   * - ``r07``
     - 12-20 06:52
     - ``45ad51e``
     - synthesis
     -
     -
     -
     -
     -
     - 22,400 (without macros)
     - 182,914
   * - ``r07``
     - 12-20 07:37
     - ``8e35ddd``
     - synthesis
     -
     -
     -
     -
     -
     - 18,500 (without macros)
     - 147,618
   * - ``r07``
     - 12-20 08:13
     - ``8e35ddd``, ABC buffers kept
     - placement repair (``repair_design``), stopped in ``repair_timing``
     - -1,408
     - -2,070
     -
     -
     -
     -
     -
   * - ``r08``
     - 12-20 09:10
     - ``4ab46e9``
     - function checks (signoff), mutants 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     -
   * - ``r09``
     - 12-20 08:13
     - ``8e35ddd``, synthesis buffers kept, outside make
     - placement, ``repair_design`` only
     - -1,409
     - -3,097
     -
     -
     -
     -
     -
   * - ``r09``
     - 12-20 08:32
     - same
     - clock trees, hold repair
     - -1,452
     - -3,386
     - +9.8
     -
     -
     -
     -
   * - ``r09``
     - 12-20 08:48
     - same
     - global route
     - -1,482
     - -3,531
     - -9
     - 0
     -
     -
     -
   * - ``r09``
     - 12-20 08:20
     - ``d994b69``, synthesis buffers removed
     - synthesis, floorplan, global placement
     -
     -
     -
     -
     -
     - 19,385 (without macros)
     - 153,010
   * - ``r12``
     - 12-20 13:36
     - ``ca5c349``
     - function checks (signoff), mutants 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     -
   * - ``r10``
     - 12-20 12:40
     - ``af4452b``, inversion alone
     - synthesis and STA of the unit, ``L = 2``
     - +49.7
     -
     -
     -
     -
     -
     - 73,237
   * - ``r11``
     - 12-20 11:45
     - ``d994b69``, trial script
     - placement, ``repair_design`` after trees
     - -2,253
     - -7,520
     -
     -
     -
     -
     -
   * - ``r11``
     - 12-20 12:52
     - ``d994b69``, trial script
     - placement, ``repair_timing`` TNS 100%
     - -442
     - -2,421
     -
     -
     -
     -
     -
   * - ``r11``
     - 12-20 13:10
     - ``22b7d36``
     - synthesis
     -
     -
     -
     -
     -
     -
     - 157,326
   * - ``r11``
     - 12-20 13:27
     - ``22b7d36``
     - floorplan, global placement, ``signoff --early`` passes
     - -36,031
     - -109,932
     -
     -
     -
     -
     -
   * - ``r11``
     - 12-20 14:12
     - ``22b7d36``, flow ``e34395d``
     - placement
     - -691
     - -2,165
     -
     -
     -
     - 35,172
     - 153,606
   * - ``r13``
     - 12-20 14:20
     - ``22b7d36``, ``REPAIR_SETUP=0``
     - clock trees, hold repair
     - -1,988
     - -6,263
     - -3.0
     -
     -
     - 36,194
     -
   * - ``r13``
     - 12-20 14:48
     - same
     - global route
     - -1,028
     - -2,420
     - -28.7
     - 0
     -
     - 36,288
     -
   * - ``r13``
     - 12-20 15:42
     - same
     - detail route, two passes (stopped in the third)
     - -1,028
     - -2,420
     - -28.7
     - 0
     - 4,931 (36,019 after the first)
     -
     -
   * - ``r14``
     - 12-20 17:40
     - ``22b7d36``, flow ``db6988c``, four threads
     - placement, repair capped at 1,500 iterations
     - -620
     - -1,124
     -
     -
     -
     - 35,247
     - 154,130
   * - ``r15``
     - 12-20 18:35
     - ``22b7d36``, ``REPAIR_SETUP=0``
     - detail route, six passes
     -
     -
     -
     - 0
     - 0
     - 36,288
     -
   * - ``r15``
     - 12-20 18:51
     - same
     - ECO on extracted parasitics (stopped in its reroute)
     - -1,007
     - -1,729
     - -24.2
     -
     - 3,630,511 at 60% of the first pass
     -
     -
   * - ``r15``
     - 12-20 20:46
     - same, ``ECO_REPAIR=0``
     - final, GDS
     - -1,007
     - -1,729
     - -24.2
     -
     - 0
     - 36,288
     - 162,231
   * - ``r16``
     - 12-20 20:10
     - ``d99aaca``, flow ``b4e3cf1``, four threads
     - placement
     - -304
     - -924
     -
     -
     -
     - 35,182
     - 153,538
   * - ``r16``
     - 12-20 20:40
     - same
     - clock trees, hold repair
     - -299
     - -865
     - +8.3
     -
     -
     -
     -
   * - ``r16``
     - 12-20 21:15
     - same
     - global route
     - -261
     - -822
     - -6.2
     - 0
     -
     -
     -
   * - ``r17``
     - 12-21 01:40
     - ``next_dirty`` routed database, ECO of ``92a6773``
     - ECO repair and legalization; reroute stopped
     -
     -
     -
     -
     -
     -
     -
   * - ``r18``
     - 12-21 01:35
     - ``d99aaca``, flow ``b4e3cf1``, eight threads
     - detail route
     -
     -
     -
     - 0
     - 2
     -
     -
   * - ``r18``
     - 12-21 02:15
     - same, ECO and final stages of ``46eda6f``, ``ECO_REPAIR=0``
     - GDS, whole sign-off run
     - -293
     - -722
     - -16.6
     -
     - 6 markers
     - 36,146
     - 160,717
   * - ``r17``
     - 12-21 03:30
     - ``build/f1e``, ECO of ``04b08a7``
     - ECO reroute, killed for memory
     -
     -
     -
     -
     -
     -
     -
   * - ``r19``
     - 12-21 02:40
     - branch ``rt3`` (``75e4eae``), four threads
     - placement
     - -390
     - -1,199
     -
     -
     -
     - 35,744
     -
   * - ``r19``
     - 12-21 02:40
     - same, density 0.65
     - placement
     - -379
     - -1,147
     -
     -
     -
     - 35,615
     -
   * - ``r20``
     - 12-21 03:10
     - ``d99aaca``, flow ``b896830``, ABC delay script
     - placement
     - -204
     - -439
     -
     -
     -
     - 35,861
     - 170,252
   * - ``r20``
     - 12-21 03:10
     - same, no SLVT
     - placement
     - -321
     - -962
     -
     -
     -
     - 35,971
     -
   * - ``r20``
     - 12-21 04:25
     - branch ``rt3`` (``75e4eae``), ABC delay script
     - placement
     - -156
     - -276
     -
     -
     -
     - 37,645
     - 185,562
   * - ``r21``
     - 12-21 06:58
     - branch ``rt3`` (``75e4eae``), ABC delay script, repair cap of ``d052dce``
     - placement
     - -142
     - -170
     -
     -
     -
     - 37,655
     - 185,612
   * - ``r21``
     - 12-21 08:24
     - same, weak-driver sizing of ``42c1047``
     - placement
     - -112
     - -91
     -
     -
     -
     - 37,709
     - 185,653
   * - ``r22``
     - 12-21 08:34
     - ``d99aaca``, routed database of ``r18``, flow ``394b2eb``, ``ECO_REPAIR=0``
     - GDS
     - -293
     - -722
     - -16.6
     -
     -
     - 36,146
     - 160,717
   * - ``r23``
     - 12-21 07:36
     - ``394b2eb``, ``read_slang --no-implicit-memories``
     - synthesis, RTL match
     -
     -
     -
     -
     -
     -
     - 155,917
   * - ``r23``
     - 12-21 08:40
     - branch ``rtl-names`` (``1db6eff``)
     - synthesis, RTL match
     -
     -
     -
     -
     -
     -
     - 155,957
   * - ``r24``
     - 12-21 10:44
     - ``e46fe8c``, ``SYNTH_HIERARCHICAL=1``, ``SYNTH_OPT_HIER=1``
     - global placement
     -
     -
     -
     -
     -
     -
     - 162,658
   * - ``r24``
     - 12-21 11:38
     - ``e46fe8c``, units kept (``SYNTH_KEEP_UNITS=1``), four threads
     - placement
     - -199
     - -331
     -
     -
     -
     - 35,773
     - 159,702
   * - ``r24``
     - 12-21 12:09
     - same, Gram and lane fences (``UNIT_REGIONS=1``)
     - placement
     - -145
     - -204
     -
     -
     -
     - 35,925
     - 160,438
   * - ``r24``
     - 12-21 13:23
     - same, Gram, lane and inversion fences (``UNIT_REGIONS=2``)
     - placement
     - -506
     - -625
     -
     -
     -
     - 35,922
     - 160,647
   * - ``r25``
     - 12-21 10:30
     - branch ``keep-regs``, register keeping (``build/k2``)
     - synthesis
     -
     -
     -
     -
     -
     -
     - 159,793
   * - ``r25``
     - 12-21 11:37
     - branch ``keep-regs`` (``build/k2``)
     - placement
     - -240
     - -635
     -
     -
     -
     -
     -
   * - ``r26``
     - 12-21 10:58
     - ``e46fe8c`` (``build/rel``), eight threads
     - placement
     - -282
     - -751
     -
     -
     -
     - 35,285
     -
   * - ``r26``
     - 12-21 11:25
     - ``e46fe8c`` (``build/rel``)
     - clock trees
     - -311
     - -787
     - +8.0
     -
     -
     - 36,186
     -
   * - ``r26``
     - 12-21 11:51
     - ``e46fe8c`` (``build/rel``)
     - global route
     - -262
     - -758
     - -28.1
     - 0
     -
     - 36,238
     -
   * - ``r26``
     - 12-21 13:30
     - ``e46fe8c`` (``build/rel``)
     - detail route
     -
     -
     -
     -
     - 0
     -
     -
   * - ``r26``
     - 12-21 14:03
     - ``e46fe8c`` (``build/rel``), ``ECO_REPAIR=0``
     - GDS
     - -297
     - -651
     - -23.3
     -
     -
     -
     - 160,766
   * - ``r28``
     - 12-21 22:10
     - ``b18f2f6`` (``build/rel``), twelve threads
     - placement
     - -240
     - -635
     -
     -
     -
     - 35,779
     - 159,793
   * - ``r28``
     - 12-21 22:35
     - ``ef6e9f3`` (``build/rel``)
     - clock trees
     - -252
     - -744
     - +9.9
     -
     -
     - 36,689
     -
   * - ``r28``
     - 12-21 23:08
     - ``ef6e9f3`` (``build/rel``)
     - global route, failed (GRT-0116 after repair)
     - -305
     -
     -
     - congestion
     -
     -
     -
   * - ``r28``
     - 12-21 23:44
     - ``22e6120`` (``build/rel``)
     - global route
     - -252
     - -682
     - -20.2
     - 0
     -
     - 36,797
     -
   * - ``r28``
     - 12-22 00:57
     - ``22e6120`` (``build/rel``)
     - detail route
     -
     -
     -
     -
     - 0
     -
     -
   * - ``r28``
     - 12-22 01:11
     - ``97b324a`` (``build/rel``), ``ECO_REPAIR=0``
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -241
     - -595
     - -40.8
     -
     - 0
     - 36,797
     - 164,679
   * - ``r29``
     - 12-22
     - ``55ec9f6`` (``build/rel`` placement of ``r28``)
     - placement, paths split by unit
     - -240
     - -635
     -
     -
     -
     -
     -
   * - ``r30``
     - 12-22
     - ``b809290`` (``build/rel2``)
     - placement
     - -240
     - -635
     -
     -
     -
     -
     -
   * - ``r30``
     - 12-22
     - ``b809290`` (``build/rel2``)
     - clock trees
     - -249
     - -748
     - -39.4
     -
     -
     -
     -
   * - ``r30``
     - 12-22
     - ``46ea84f`` (``build/rel2``)
     - global route
     - -290
     - -681
     - +8.4
     - 0
     -
     -
     -
   * - ``r30``
     - 12-22
     - ``46ea84f`` (``build/rel2``), ``ECO_REPAIR=0``
     - GDS, sign-off layout and timing checks (SIGNOFF FAIL)
     - -283
     -
     - -6.9
     -
     - 0
     -
     - 171,255
   * - ``r31``
     - 12-22 18:04
     - ``ae28d91``, inversion alone
     - synthesis and STA of the unit, ``L = 2``, max arrival 758.3 ps
     -
     -
     -
     -
     -
     -
     - 69,902
   * - ``r32``
     - 12-22 19:26
     - ``84f4d86``, block
     - synthesis and STA of the block, ``L = 2``, inversion max arrival 686.1 ps, 157,074 leaf cells
     -
     -
     -
     -
     -
     -
     -
   * - ``r33``
     - 12-22 16:47
     - ``6a8ea5f``, flat synthesis
     - placement
     - -240
     - -635
     -
     -
     -
     -
     - 159,793
   * - ``r33``
     - 12-22 17:59
     - ``1371766``, datapath units kept
     - placement
     - -237
     - -401
     -
     -
     -
     -
     -
   * - ``r33``
     - 12-22 19:06
     - ``01f0436``
     - placement
     - -316
     - -551
     -
     -
     -
     -
     -
   * - ``r33``
     - 12-22 20:23
     - ``4dc10ac``
     - placement
     - -145
     - -196
     -
     -
     -
     -
     - 156,227
   * - ``r33``
     - 12-22 20:33
     - ``5a55199``
     - placement
     - -114
     - -140
     -
     -
     -
     -
     - 160,577
   * - ``r34``
     - 12-22 22:07
     - ``5a55199``, port buffers and SLVT swap (``f9419d0``)
     - placement
     - -61.5
     - -33.0
     -
     -
     -
     - 35,699
     - 160,577
   * - ``r34``
     - 12-22 22:20
     - ``5a55199``, unit fences
     - placement
     - -323.3
     - -174.8
     -
     -
     -
     - 35,825
     - 160,577
   * - ``r34``
     - 12-22 22:23
     - ``7b51745``, port paths
     - placement
     - -86.5
     - -44.7
     -
     -
     -
     - 35,677
     - 159,801
   * - ``r34``
     - 12-22 23:08
     - ``a70dc82``, row-based clips
     - placement
     - -152.5
     - -78.2
     -
     -
     -
     - 35,393
     - 158,432
   * - ``r34``
     - 12-22 23:09
     - ``a18570a``, lane, Gram and fetch copies
     - placement
     - -203.0
     - -139.1
     -
     -
     -
     - 35,569
     - 158,637
   * - ``r34``
     - 12-22 23:10
     - ``a18570a``, ``SLVT_SHARE=26``
     - placement
     - -204.3
     - -122.8
     -
     -
     -
     - 35,561
     - 158,637
   * - ``r34``
     - 12-23 00:24
     - ``4b7d334`` (port paths, issue copies, prior mapper settings)
     - placement
     - -131.5
     - -89.9
     -
     -
     -
     - 35,655
     - 160,113
   * - ``r34``
     - 12-23 00:55
     - ``5a55199``, port buffers and SLVT swap (``f9419d0``)
     - clock tree
     - -177.1
     - -120.8
     - -27.6
     -
     -
     - 37,270
     -
   * - ``r34``
     - 12-23 01:27
     - ``5a55199``, port buffers and SLVT swap (``f9419d0``)
     - global route
     - -143.0
     - -145.9
     - 7.8
     - 0
     -
     -
     -
   * - ``r34``
     - 12-23 02:00
     - ``4b7d334`` (branch ``r11``)
     - clock tree
     - -207.2
     - -160.8
     - -42.3
     -
     -
     -
     -
   * - ``r34``
     - 12-23 02:39
     - ``4b7d334`` (branch ``r11``)
     - global route
     - -258.8
     - -193.5
     - 6.9
     - 0
     -
     -
     -
   * - ``r35``
     - 12-23 03:55
     - ``5a55199``, single ABC pass (``build/abc1``)
     - synthesis
     -
     -
     -
     -
     -
     - 32,796
     - 148,046
   * - ``r35``
     - 12-23 04:33
     - same, kept flow of ``9091006``
     - placement
     - -50.4
     - -14.7
     -
     -
     -
     - 34,649
     -
   * - ``r35``
     - 12-23 05:01
     - same, 3,000 repair iterations from the saved database
     - placement
     - -50.4
     - -14.7
     -
     -
     -
     -
     -
   * - ``r35``
     - 12-23 05:30
     - single pass and LLR output gates (``build/abc2``)
     - placement
     - -81.1
     - -16.8
     -
     -
     -
     - 34,665
     -
   * - ``r35``
     - 12-23 05:43
     - same global placement, ``SLVT_SHARE=26`` (``build/abc3``)
     - placement
     - -53.2
     - -4.9
     -
     -
     -
     - 34,665
     -
   * - ``r35``
     - 12-23 06:16
     - same, no fractional drives in repair (``build/abc4``, ``42d5778``)
     - placement
     - -46.85
     - -3.2
     -
     -
     -
     - 35,051
     -
   * - ``r35``
     - 12-23 05:33
     - ``5a55199``, flow of ``9091006`` (``build/rel3``)
     - detail route
     - -154.5
     - -103.0
     - -8.8
     -
     - 0
     - 37,427
     -
   * - ``r35``
     - 12-23 06:12
     - same
     - ECO, repair and reroute
     - -238.0
     - -88.0
     - -24.5
     -
     - 0
     - 37,468
     -
   * - ``r35``
     - 12-23 06:48
     - ``ca99849``, flow of ``42d5778`` (``build/abc4``)
     - clock tree
     - -122.3
     - -28.6
     - -12.6
     -
     -
     - 36,650
     -
   * - ``r35``
     - 12-23 07:20
     - same
     - global route
     - -105.6
     - -33.5
     - 6.8
     - 0
     -
     - 36,794
     -
   * - ``r35``
     - 12-23 07:20
     - same, prior buffer loads under the write position (``build/abc6``)
     - placement
     - -57.95
     - -2.9
     -
     -
     -
     - 34,997
     -
   * - ``r35``
     - 12-23 08:04
     - ``ca99849``, flow of ``42d5778`` (``build/abc4``)
     - detail route, extracted
     - -99.3
     - -23.1
     - -4.5
     -
     - 0
     - 36,794
     -
   * - ``r36``
     - 12-23 21:05
     - ``fa7037c``, flow of ``c089556`` (``build/rel4``)
     - placement
     - -92.0
     - -36.7
     -
     -
     -
     - 34,997
     -
   * - ``r36``
     - 12-23 21:25
     - same
     - clock tree
     - -204.4
     - -124.2
     - -43.4
     -
     -
     - 36,617
     -
   * - ``r36``
     - 12-23 21:58
     - same
     - global route
     - -232.2
     - -142.4
     - 8.6
     - 0
     -
     - 36,806
     -
   * - ``r36``
     - 12-23 23:30
     - same
     - detail route, extracted
     - -234.6
     - -96.6
     - 0.6
     -
     - 0
     - 36,806
     -
   * - ``r36``
     - 12-24 00:38
     - same, ECO of ``72b29f8`` (``build/rel4e``)
     - ECO, extracted
     - -229.65
     - -85.7
     - -5.7
     -
     - 0
     - 36,825
     -
