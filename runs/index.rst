Runs
====

Every run of the flow that decided something is listed here, newest last.
Placement runs time setup at the slow corner (SS, 0.63 V, 100 C) at 941 ps
with scan flops, 5% OCV and 28 ps uncertainty, with ideal clocks and
estimated wires. Hold, global-route overflow and DRC are not measured before
the clock tree and routing, so those columns are empty until a routed run
exists. Cells are standard cells of the level itself, partitions excluded at
the top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells (synthesis / placed)
     - die (um)
     - record
   * - 1
     - ``dfs_slice``, depth 16
     - place
     - -150.5
     - -8,369.3
     -
     -
     -
     - 44,200 / 42,057
     - 89.4 x 159
     - *First placement of the slice at depth 16*
   * - 2
     - ``dfs_classifier``
     - place
     - +127.9
     - 0
     -
     -
     -
     - 25,454 / 25,339
     - 49.7 x 159
     - *Classifier placement*
   * - 3
     - ``dfs_slice``, depth 8
     - place
     - -96.7
     - -2,438.0
     -
     -
     -
     - not kept / 31,692
     - about 75 x 159
     - *Slice timing at placement*
   * - 4
     - ``dfs_slice``, shared detector multipliers, queue head registers
     - place
     - -41.0
     - -1,611.8
     -
     -
     -
     - 30,162 / 32,227
     - 75.2 x 159
     - *Slice timing at placement*
   * - 5
     - ``dfs_slice``, sweep subtractors, split bin offset
     - place
     - -25.5
     - -198.7
     -
     -
     -
     - 30,162 / 31,558
     - about 75 x 159
     - *Slice timing at placement*
   * - 6
     - ``dfs_top``, partitions 159 um tall
     - place
     - +102.0
     - 0
     -
     -
     -
     - 5,236 / 9,310
     - 392 x 196
     - *Top floorplan*
   * - 7
     - ``dfs_slice``, partitions 166 um tall
     - place
     - -21.0
     - -243.2
     -
     -
     -
     - 30,412 / 31,558
     - 72.6 x 166
     - *Slice timing at placement*
   * - 8
     - ``dfs_classifier``, partitions 166 um tall
     - place
     - +122.3
     - 0
     -
     -
     -
     - 25,394 / 25,476
     - 47.5 x 166
     - *Classifier placement*
   * - 9
     - ``dfs_top``, partitions 166 um tall
     - place
     - +28.8
     - 0
     -
     -
     -
     - 5,236 / 9,142
     - 380 x 190
     - *Top floorplan*
   * - 10
     - ``dfs_classifier``, 159 um tall, back-end pilot
     - final
     - +91.2
     - 0
     - +1.4 at FF
     - 0
     - 1 marker
     - 25,394 / 28,672
     - 49.7 x 159
     - *Classifier back end, first pass*

   * - 11
     - ``dfs_classifier``, 166 um tall, committed back-end flow
     - final
     - +87.4
     - 0
     - -0.8 at FF (1 endpoint)
     - 0
     - 1 marker
     - 25,394 / 28,909
     - 47.5 x 166
     - *Classifier back end, first pass*
   * - 12
     - ``dfs_slice`` and ``dfs_classifier``, route hold margin 22 ps, stopped at global route
     - global route
     - -27.1 (slice), +62.7
     - -237.0, 0
     - met
     - 0
     - -
     - 30,412 / 38,793; 25,394 / 30,690
     - 72.6 x 166, 47.5 x 166
     - *Back end, first full pass*
   * - 13
     - ``dfs_classifier``, margin 16 ps, SRAM clocks on register leaves
     - final
     - +54.9
     - 0
     - +7.7 at FF
     - 0
     - 0
     - 25,394 / 29,100
     - 47.5 x 166
     - *Back end, first full pass*
   * - 14
     - ``dfs_slice``, as run 13
     - final
     - +1.3
     - 0
     - +4.0 at FF
     - 0
     - 0
     - 30,412 / 36,986
     - 72.6 x 166
     - *Back end, first full pass*
   * - 15
     - ``dfs_top``, stock clock tree, views of the partitions' trees, stopped in detailed route
     - global route
     - -55.4
     - -1,494.8
     - -52.2 at FF
     - 0
     - -
     - 5,236 / 12,081
     - 380 x 190
     - *Back end, first full pass*
   * - 16
     - ``dfs_top``, clock trunk, views of runs 13 and 14
     - final
     - -5.3
     - -5.3
     - +0.8 at FF
     - 0
     - 0
     - 5,236 / 10,870
     - 380 x 190
     - *Back end, first full pass*
   * - 17
     - ``dfs_slice``, second slew repair at global route
     - final
     - -6.9
     - -10.3
     - +2.5 at FF
     - 0
     - 0
     - 30,412 / 36,998
     - 72.6 x 166
     - *Back end, first full pass*
   * - 18
     - ``dfs_top``, west port registers moved beside their pins, leaves of 12 sinks
     - global route, stopped
     - -27.3 after the tree
     - -98.6
     - -51.9 at SS
     - GRT-0232
     - -
     - 5,236 / 9,946 at the tree
     - 380 x 190
     - *Back end, first full pass*
   * - 19
     - ``dfs_top``, clock trunk, denser M8 and M9, views of runs 13 and 17
     - final
     - -9.8
     - -19.1
     - -0.2 at FF
     - 0
     - 0
     - 5,236 / 10,789
     - 380 x 190
     - *Back end, first full pass*
   * - 20
     - ``dfs_top``, as run 19 with the V6 cut pitch of the strips' via stacks
     - final
     - +2.2
     - 0
     - -10.3 at FF (77 endpoints)
     - 0
     - 0
     - 5,236 / 10,917
     - 380 x 190
     - *Back end, first full pass*
   * - 21
     - ``dfs_slice``, one sweep lane select per look-back entry, setup margin 15 ps
     - final
     - +16.7
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Closure of the base revision*
   * - 22
     - ``dfs_top``, west pins in lane windows, registers beside their pins, own clock branch
     - place, tree
     - -43.6 (place)
     - -51.5
     - -
     - -
     - -
     - - / 11,051
     - 380 x 190
     - *Closure of the base revision*
   * - 23
     - ``dfs_top``, lanes 7 to 0, nets turned at the column's foot
     - tree
     - +2.1
     - 0
     - met, hold buffers 7.5%
     - -
     - -
     - - / 10,973
     - 380 x 190
     - *Closure of the base revision*
   * - 24
     - ``dfs_top``, four column taps, HB delay cells
     - global route
     - -
     - -
     - -23.6 at FF at the tree step (HB4)
     - 208, failed
     - -
     - - / 10,343
     - 380 x 190
     - *Closure of the base revision*
   * - 25
     - ``dfs_top``, without the tree builder's net repair
     - global route
     - -
     - -
     - -
     - failed
     - -
     - - / 10,343
     - 380 x 190
     - *Closure of the base revision*
   * - 26
     - ``dfs_top``, north pins 0.672 um apart
     - global route
     - -
     - -
     - -
     - 57, failed
     - -
     - - / 10,138
     - 380 x 190
     - *Closure of the base revision*
   * - 27
     - ``dfs_top``, eight south-strip taps, layer adjustment 0.10 on M4 to M7
     - global route
     - -34.6 (scan_en only)
     - -2,232.2
     - -4.7 at FF (106 endpoints)
     - 0
     - -
     - - / 11,121
     - 380 x 190
     - *Closure of the base revision*
   * - 28
     - ``dfs_top``, BUFx12 delay stages, port buffer's drive while balancing
     - global route
     - -51.7 (scan_en only)
     - -4,400.8
     - +0.2 at FF
     - 0
     - -
     - - / 11,262
     - 380 x 190
     - *Closure of the base revision*
   * - 29
     - ``dfs_classifier``, setup margin 15 ps, outline fixed
     - final
     - +69.7
     - 0
     - +10.3 at FF
     - 0
     - 0
     - 25,394 / 29,098
     - 47.52 x 166
     - *Closure of the base revision*
   * - 30
     - ``dfs_slice``, clean checkout of e6d4f0d, ``make signoff``
     - final
     - +15.5
     - 0
     - +6.5 at FF
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Closure of the base revision*
   * - 31
     - ``dfs_classifier``, clean checkout of e6d4f0d, ``make signoff``
     - final
     - +56.5
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 25,394 / 29,098
     - 47.52 x 166
     - *Closure of the base revision*
   * - 32
     - ``dfs_top``, clean checkout of e6d4f0d, ``make signoff``
     - final
     - +10.9
     - 0
     - -6.2 at FF (53 endpoints)
     - 0
     - 0
     - 5,236 / 11,337
     - 380 x 190
     - *Closure of the base revision*
   * - 33
     - ``dfs_top``, post-route round on run 32 (84 hold buffers, no setup repair)
     - post-route
     - -1.0 (2 west inputs, sign-off)
     - -1.6
     - +9.7 (sign-off)
     - -
     - 0
     - - / 11,421
     - 380 x 190
     - *Closure of the base revision*
   * - 34
     - ``dfs_classifier``, ECO rounds on run 31 (2 rounds, 108 added, 1 resized)
     - ECO
     - +59.8
     - 0
     - +3.8 at FF, 10 ps
     - -
     - 0
     - - / 29,206
     - 47.52 x 166
     - *Post-route repair stage*
   * - 35
     - ``dfs_slice``, ECO round on run 30 (12 added)
     - ECO
     - +15.0
     - 0
     - +3.3 at FF, 10 ps
     - -
     - 0
     - - / 36,160
     - 72.576 x 166
     - *Post-route repair stage*
   * - 36
     - ``dfs_slice``, clean checkout of 54c69ba, ``make signoff``
     - final
     - +17.6
     - 0
     - +6.0 at FF
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Rebuild of both revisions*
   * - 37
     - ``dfs_classifier``, clean checkout of 54c69ba, ``make signoff``
     - final
     - +53.5
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 25,394 / 29,098
     - 47.52 x 166
     - *Rebuild of both revisions*
   * - 38
     - ``dfs_top``, clean checkout of 54c69ba, ``make signoff``
     - final
     - -35.5 (sign-off)
     - -389.4 (sign-off)
     - -12.6 at FF (29 endpoints, sign-off)
     - 0
     - 0
     - 5,236 / 11,628
     - 380 x 190
     - *Rebuild of both revisions*
   * - 39
     - ``dfs_slice_eco``, ``make eco-dfs_slice`` at ed955c3 on run 36 (15 added)
     - ECO
     - +17.3
     - 0
     - +2.1 at FF, 10 ps
     - -
     - 0
     - - / 36,163
     - 72.576 x 166
     - *Rebuild of both revisions*
   * - 40
     - ``dfs_classifier_eco``, ``make eco-dfs_classifier`` at ed955c3 on run 37 (2 rounds, 91 added, 3 resized, 2 moved)
     - ECO
     - +56.6
     - 0
     - +2.1 at FF, 10 ps
     - -
     - 0
     - - / 29,189
     - 47.52 x 166
     - *Rebuild of both revisions*
   * - 41
     - ``dfs_top``, ``make top-final`` at 1daaf85 on the partitions of runs 36 and 37
     - final
     - -28.7 (sign-off)
     - -253.1 (sign-off)
     - +2.2 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 11,539
     - 380 x 190
     - *Rebuild of both revisions*
   * - 42
     - ``dfs_top_eco``, ``make eco-dfs_top`` at 1daaf85 on run 41 with the ECO partitions of runs 39 and 40 (2 rounds, 502 added, 21 resized, 9 moved)
     - ECO
     - -28.0
     - -
     - +2.1 at FF, 10 ps
     - -
     - 0
     - - / 12,041
     - 380 x 190
     - *Rebuild of both revisions*
   * - 43
     - ``dfs_top``, ``make top-final`` at f27d6da on the partitions of runs 36 and 37
     - final
     - +22.2 (sign-off)
     - 0 (sign-off)
     - +5.4 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 11,906
     - 380 x 190
     - *Top closure*
   * - 44
     - ``dfs_top_eco``, ``make eco-dfs_top`` at f27d6da on run 43 with the ECO partitions of runs 39 and 40 (2 rounds, 75 added, 1 resized, 1 moved)
     - ECO
     - -6.5
     - -
     - +2.2 at FF, 10 ps
     - -
     - 0
     - - / 11,981
     - 380 x 190
     - *Top closure*
   * - 45
     - ``dfs_top_eco``, ``make eco-dfs_top`` at 8719592 on run 43 with the ECO partitions of runs 39 and 40 (2 rounds, 316 added, 21 resized, 4 moved)
     - ECO
     - -12.5
     - -
     - +2.1 at FF, 10 ps
     - -
     - 0
     - - / 12,222
     - 380 x 190
     - *Top closure*
   * - 46
     - ``dfs_top_eco``, ``make eco-dfs_top`` at 42e0a81 with the setup repair after extraction, on run 43 (1 round, 280 added, 20 resized, 4 moved, 1 removed)
     - ECO
     - +21.7 (sign-off)
     - -
     - +1.7 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,185
     - 380 x 190
     - *Top closure*
   * - 47
     - ``dfs_top``, final stage at 42e0a81 with the setup repair after extraction, on run 43's routed database
     - final
     - +22.3 (sign-off)
     - 0 (sign-off)
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 11,905
     - 380 x 190
     - *Top closure*
   * - 48
     - all levels, clean checkout of 13228ef, ``make signoff``: partitions built, the top's step failed on its picture (ORD-0007, drawn beside the build), stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - *Make signoff from one checkout*
   * - 49
     - ``dfs_slice``, clean checkout of 4c7acfd, ``make signoff``
     - final
     - +17.2
     - 0
     - +6.0 at FF
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Make signoff from one checkout*
   * - 50
     - ``dfs_classifier``, clean checkout of 4c7acfd, ``make signoff``
     - final
     - +62.0
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 25,394 / 29,097
     - 47.52 x 166
     - *Make signoff from one checkout*
   * - 51
     - ``dfs_slice_eco``, same ``make signoff``, on run 49 (21 added)
     - ECO
     - +17.2
     - 0
     - +2.3 at FF, 10 ps
     - -
     - 0
     - - / 36,169
     - 72.576 x 166
     - *Make signoff from one checkout*
   * - 52
     - ``dfs_classifier_eco``, same ``make signoff``, on run 50 (1 round, 101 added, 2 resized, 1 moved)
     - ECO
     - +64.5
     - 0
     - +3.3 at FF, 10 ps
     - -
     - 0
     - - / 29,198
     - 47.52 x 166
     - *Make signoff from one checkout*
   * - 53
     - ``dfs_top``, same ``make signoff``, on runs 49 and 50: detailed route kept one short (VSS and ``net10233`` on M3) from its 35th iteration on, stopped in the 56th
     - route
     - -
     - -
     - -
     - 0
     - 1 (router)
     - 5,236 / -
     - 380 x 190
     - *Make signoff from one checkout*
   * - 54
     - ``dfs_top`` trial on the partitions of runs 49 and 50: soft blockages under the north strip's strap pairs; the hold split crashed (fixed); detailed route converged at its 21st iteration; SIGNOFF PASS (29 checks)
     - final
     - +37.5 (sign-off)
     - 0 (sign-off)
     - +1.2 at FF (sign-off)
     - 0
     - 0 (router)
     - 5,236 / 11,999
     - 380 x 190
     - *Make signoff from one checkout*
   * - 55
     - ``dfs_top_eco`` on run 54 and the ECO partitions of runs 51 and 52, ``make eco-dfs_top`` at 3 threads (2 rounds, 329 added, 37 resized, 6 moved)
     - ECO
     - -9.1 (flow, 30 ps margin)
     - -
     - +2.6 at FF, 10 ps (flow)
     - -
     - 0 (router)
     - - / 12,326
     - 380 x 190
     - *Release 1.0*
   * - 56
     - ``dfs_slice``, clean checkout of 0196df3, ``make signoff``; SIGNOFF PASS
     - final
     - +15.2 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Release 1.0*
   * - 57
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +59.1 (sign-off)
     - 0
     - +7.9 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,098
     - 47.52 x 166
     - *Release 1.0*
   * - 58
     - ``dfs_slice_eco``, same ``make signoff``, on run 56 (25 added); SIGNOFF PASS
     - ECO
     - +14.8 (sign-off)
     - 0
     - +2.7 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 36,173
     - 72.576 x 166
     - *Release 1.0*
   * - 59
     - ``dfs_classifier_eco``, same ``make signoff``, on run 57 (100 added, 4 resized, 2 moved); SIGNOFF PASS
     - ECO
     - +59.7 (sign-off)
     - 0
     - +2.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,198
     - 47.52 x 166
     - *Release 1.0*
   * - 60
     - ``dfs_top``, same ``make signoff``, on runs 56 and 57: detailed route converged at its 9th iteration; SIGNOFF FAIL on ``electrical`` (``_5210_/A`` at 165.6 ps, a buffer removed by the post-route setup repair)
     - final
     - +17.7 (sign-off)
     - 0
     - +0.2 at FF (sign-off)
     - 0
     - 0 (router)
     - 5,236 / 12,177
     - 380 x 190
     - *Release 1.0*
   * - 61
     - ``dfs_top_eco``, same ``make signoff``, on run 60 and runs 58 and 59 (288 added, 31 resized, 6 moved); SIGNOFF PASS
     - ECO
     - +16.0 (sign-off)
     - 0
     - +0.5 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,459
     - 380 x 190
     - *Release 1.0*
   * - 62
     - ``dfs_slice``, clean checkout of ed5f4a0, ``make signoff`` (release 1.0); SIGNOFF PASS
     - final
     - +15.1 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 36,148
     - 72.576 x 166
     - *Release 1.0*
   * - 63
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +48.6 (sign-off)
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,099
     - 47.52 x 166
     - *Release 1.0*
   * - 64
     - ``dfs_slice_eco``, same ``make signoff``, on run 62 (28 added); SIGNOFF PASS
     - ECO
     - +14.8 (sign-off)
     - 0
     - +3.7 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 36,176
     - 72.576 x 166
     - *Release 1.0*
   * - 65
     - ``dfs_classifier_eco``, same ``make signoff``, on run 63 (98 added, 4 resized, 2 moved); SIGNOFF PASS
     - ECO
     - +49.3 (sign-off)
     - 0
     - +3.2 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,197
     - 47.52 x 166
     - *Release 1.0*
   * - 66
     - ``dfs_top``, same ``make signoff``, on runs 62 and 63: detailed route converged at its 32nd iteration; SIGNOFF PASS
     - final
     - +8.5 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,158
     - 380 x 190
     - *Release 1.0*
   * - 67
     - ``dfs_top_eco``, same ``make signoff``, on run 66 and runs 64 and 65 (229 added, 33 resized, 5 moved); SIGNOFF PASS
     - ECO
     - +10.9 (sign-off)
     - 0
     - +1.4 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,387
     - 380 x 190
     - *Release 1.0*
   * - 68
     - ``dfs_slice``, fresh clone of dc7d616 at a 17-character path, ``make signoff SIGNOFF_RECORD=--record``; SIGNOFF PASS
     - final
     - +15.2 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.1*
   * - 69
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +63.9 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,099
     - 47.52 x 166
     - *Release 1.1*
   * - 70
     - ``dfs_slice_eco``, same ``make signoff``, on run 68 (28 added); SIGNOFF PASS
     - ECO
     - +14.8 (sign-off)
     - 0
     - +4.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,973
     - 72.576 x 166
     - *Release 1.1*
   * - 71
     - ``dfs_classifier_eco``, same ``make signoff``, on run 69 (104 added, 3 resized); SIGNOFF FAIL (electrical: ``clkbuf_0_core_clk/A`` 92.6 ps against 90 ps)
     - ECO
     - +61.1 (sign-off)
     - 0
     - +5.1 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,203
     - 47.52 x 166
     - *Release 1.1*
   * - 72
     - ``dfs_top``, same ``make signoff``, on runs 68 and 69: detailed route converged at its 8th iteration; SIGNOFF PASS
     - final
     - +21.1 (sign-off)
     - 0
     - +9.1 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,024
     - 380 x 190
     - *Release 1.1*
   * - 73
     - ``dfs_top_eco``, same ``make signoff``, on run 72 and runs 70 and 71 (209 added, 23 resized, 7 moved); SIGNOFF FAIL (levels: run 71)
     - ECO
     - +16.5 (sign-off)
     - 0
     - +3.6 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,233
     - 380 x 190
     - *Release 1.1*
   * - 74
     - ``dfs_slice``, clone of d544628 at an 18-character path, ``make signoff SIGNOFF_RECORD=--record``; SIGNOFF PASS
     - final
     - +15.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.1*
   * - 75
     - ``dfs_classifier``, same ``make signoff``, stages kept from the clone's build of 6b7ed26 (same inputs); SIGNOFF PASS
     - final
     - +67.6 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,144
     - 47.52 x 166
     - *Release 1.1*
   * - 76
     - ``dfs_top``, same ``make signoff``, on runs 74 and 75: detailed route converged at its 7th iteration; SIGNOFF PASS
     - final
     - +13.3 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,115
     - 380 x 190
     - *Release 1.1*
   * - 77
     - ``dfs_slice_eco``, same ``make signoff``, on run 74 (31 added); SIGNOFF PASS
     - ECO
     - +16.1 (sign-off)
     - 0
     - +4.6 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,976
     - 72.576 x 166
     - *Release 1.1*
   * - 78
     - ``dfs_classifier_eco``, same ``make signoff``, on run 75 (115 added, 4 resized, 1 moved); SIGNOFF PASS
     - ECO
     - +67.5 (sign-off)
     - 0
     - +5.2 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,259
     - 47.52 x 166
     - *Release 1.1*
   * - 79
     - ``dfs_top_eco``, ``make eco-dfs_top`` at f088ecc on a copy of runs 76 to 78 (the renewal's own stopped on RSZ-0074; 282 added, 21 resized, 3 moved); SIGNOFF PASS
     - ECO
     - +12.2 (sign-off)
     - 0
     - +7.8 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,397
     - 380 x 190
     - *Release 1.1*
   * - 80
     - ``dfs_slice``, release run: fresh clone of 45970a0 at an 18-character path on a replaced machine, ``make signoff`` comparing with ``runs/signoff.csv``; SIGNOFF PASS
     - final
     - +15.4 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.1*
   * - 81
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +68.7 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,143
     - 47.52 x 166
     - *Release 1.1*
   * - 82
     - ``dfs_top``, same ``make signoff``, on runs 80 and 81: detailed route converged at its 6th iteration; SIGNOFF PASS
     - final
     - +22.4 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,190
     - 380 x 190
     - *Release 1.1*
   * - 83
     - ``dfs_slice_eco``, same ``make signoff``, on run 80 (25 added); SIGNOFF FAIL on ``record`` (0.070% against 0.086%)
     - ECO
     - +14.9 (sign-off)
     - 0
     - +4.8 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,970
     - 72.576 x 166
     - *Release 1.1*
   * - 84
     - ``dfs_classifier_eco``, same ``make signoff``, on run 81 (125 added, 4 resized, 1 moved); SIGNOFF FAIL on ``record`` (0.443% against 0.408%)
     - ECO
     - +68.7 (sign-off)
     - 0
     - +4.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,268
     - 47.52 x 166
     - *Release 1.1*
   * - 85
     - ``dfs_top_eco``, same ``make signoff``, on runs 82 to 84 (246 added, 33 resized, 6 moved); SIGNOFF FAIL on ``record`` (2.289% and 0.049% against 2.501% and 0.025%) and ``levels``
     - ECO
     - +16.2 (sign-off)
     - 0
     - +6.3 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,436
     - 380 x 190
     - *Release 1.1*
   * - 86
     - ``dfs_slice``, release run: fresh clone of 498eb94 at an 18-character path on the machine of runs 80 to 85, ``make signoff`` comparing with ``runs/signoff.csv``, stopped at 14:04 in its last steps; SIGNOFF PASS with ``record``
     - final
     - +15.4 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.1*
   * - 87
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +68.7 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,143
     - 47.52 x 166
     - *Release 1.1*
   * - 88
     - ``dfs_top``, same ``make signoff``, on runs 86 and 87; SIGNOFF PASS
     - final
     - +22.4 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,190
     - 380 x 190
     - *Release 1.1*
   * - 89
     - ``dfs_slice_eco``, same ``make signoff``, on run 86 (25 added); SIGNOFF PASS
     - ECO
     - +14.9 (sign-off)
     - 0
     - +4.8 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,970
     - 72.576 x 166
     - *Release 1.1*
   * - 90
     - ``dfs_classifier_eco``, same ``make signoff``, on run 87 (125 added, 4 resized, 1 moved); SIGNOFF PASS. The ECO top was built (246 added, 33 resized, 6 moved, as run 85) and its sign-off run stopped before its verdict
     - ECO
     - +68.7 (sign-off)
     - 0
     - +4.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,268
     - 47.52 x 166
     - *Release 1.1*
   * - 91
     - ``dfs_slice``, release run of release 1.1: fresh clone of 498eb94 at an 18-character path on the machine of runs 80 to 90, ``make signoff`` comparing with ``runs/signoff.csv``, status 0; SIGNOFF PASS with ``record``
     - final
     - +15.4 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.1*
   * - 92
     - ``dfs_classifier``, same ``make signoff``; SIGNOFF PASS
     - final
     - +68.7 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,143
     - 47.52 x 166
     - *Release 1.1*
   * - 93
     - ``dfs_top``, same ``make signoff``, on runs 91 and 92: detailed route converged at its 6th iteration; SIGNOFF PASS
     - final
     - +22.4 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,190
     - 380 x 190
     - *Release 1.1*
   * - 94
     - ``dfs_slice_eco``, same ``make signoff``, on run 91 (25 added); SIGNOFF PASS
     - ECO
     - +14.9 (sign-off)
     - 0
     - +4.8 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,970
     - 72.576 x 166
     - *Release 1.1*
   * - 95
     - ``dfs_classifier_eco``, same ``make signoff``, on run 92 (125 added, 4 resized, 1 moved); SIGNOFF PASS
     - ECO
     - +68.7 (sign-off)
     - 0
     - +4.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,268
     - 47.52 x 166
     - *Release 1.1*
   * - 96
     - ``dfs_top_eco``, same ``make signoff``, on runs 93 to 95 (246 added, 33 resized, 6 moved); SIGNOFF PASS
     - ECO
     - +16.2 (sign-off)
     - 0
     - +6.3 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,436
     - 380 x 190
     - *Release 1.1*
   * - 97
     - ``dfs_slice``, ``make signoff SIGNOFF_RECORD=--record`` at aa37a2b (the renewal of release 1.2); SIGNOFF PASS
     - final
     - +12.2 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.2*
   * - 98
     - ``dfs_classifier``, same ``make signoff``; port registers 16.7 ps around their mean; SIGNOFF PASS
     - final
     - +61.5 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,022
     - 47.52 x 166
     - *Release 1.2*
   * - 99
     - ``dfs_top``, same ``make signoff``, on runs 97 and 98; SIGNOFF PASS
     - final
     - +18.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,105
     - 380 x 190
     - *Release 1.2*
   * - 100
     - ``dfs_slice_eco``, same ``make signoff``, on run 97 (29 added); SIGNOFF PASS
     - ECO
     - +11.2 (sign-off)
     - 0
     - +4.7 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,974
     - 72.576 x 166
     - *Release 1.2*
   * - 101
     - ``dfs_classifier_eco``, same ``make signoff``, on run 98 (92 added, 3 resized); SIGNOFF PASS
     - ECO
     - +61.6 (sign-off)
     - 0
     - +4.6 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,114
     - 47.52 x 166
     - *Release 1.2*
   * - 102
     - ``dfs_top_eco``, same ``make signoff``, on runs 99 to 101 (319 added, 26 resized, 5 moved); SIGNOFF PASS
     - ECO
     - +18.6 (sign-off)
     - 0
     - +2.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,424
     - 380 x 190
     - *Release 1.2*
   * - 103
     - ``dfs_slice``, ``make signoff`` from a fresh clone of 7082eac (the release run of release 1.2, build inputs of aa37a2b), ``record`` applied; every stage database equal to run 97's; SIGNOFF PASS
     - final
     - +12.2 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0
     - 30,284 / 35,945
     - 72.576 x 166
     - *Release 1.2*
   * - 104
     - ``dfs_classifier``, same ``make signoff``; port registers 16.7 ps around their mean; SIGNOFF PASS
     - final
     - +61.5 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,022
     - 47.52 x 166
     - *Release 1.2*
   * - 105
     - ``dfs_top``, same ``make signoff``, on runs 103 and 104; SIGNOFF PASS
     - final
     - +18.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 5,236 / 12,105
     - 380 x 190
     - *Release 1.2*
   * - 106
     - ``dfs_slice_eco``, same ``make signoff``, on run 103 (29 added); SIGNOFF PASS
     - ECO
     - +11.2 (sign-off)
     - 0
     - +4.7 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 35,974
     - 72.576 x 166
     - *Release 1.2*
   * - 107
     - ``dfs_classifier_eco``, same ``make signoff``, on run 104 (92 added, 3 resized); SIGNOFF PASS
     - ECO
     - +61.6 (sign-off)
     - 0
     - +4.6 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 29,114
     - 47.52 x 166
     - *Release 1.2*
   * - 108
     - ``dfs_top_eco``, same ``make signoff``, on runs 105 to 107 (319 added, 26 resized, 5 moved); SIGNOFF PASS
     - ECO
     - +18.6 (sign-off)
     - 0
     - +2.9 at FF, 10 ps (sign-off)
     - -
     - 0
     - - / 12,424
     - 380 x 190
     - *Release 1.2*
   * - 109
     - ``dfs_slice``, release 1.3's RTL, ``signoff --record`` in one build folder on a replaced machine (record *Release 1.3*); SIGNOFF PASS
     - final
     - +15.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0
     - 30,350 / 36,146
     - 72.576 x 166
     - *Release 1.3*
   * - 110
     - ``dfs_classifier``, same build, every stage database equal to run 98's; SIGNOFF PASS
     - final
     - +61.5 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,022
     - 47.52 x 166
     - *Release 1.3*
   * - 111
     - ``dfs_top``, same build, on runs 109 and 110; SIGNOFF PASS
     - final
     - +21.2 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - 5,279 / 11,407
     - 380 x 190
     - *Release 1.3*
   * - 112
     - ``dfs_slice_eco``, same build (41 added); SIGNOFF PASS
     - ECO
     - +15.7 (sign-off)
     - 0
     - +5.2 at FF, 10 ps (sign-off)
     - 0
     - 0
     - - / 36,187
     - 72.576 x 166
     - *Release 1.3*
   * - 113
     - ``dfs_classifier_eco``, same build, equal to run 101's; SIGNOFF PASS
     - ECO
     - +61.6 (sign-off)
     - 0
     - +4.6 at FF, 10 ps (sign-off)
     - 0
     - 0
     - -
     - 47.52 x 166
     - *Release 1.3*
   * - 114
     - ``dfs_top_eco``, same build; SIGNOFF PASS
     - ECO
     - +16.8 (sign-off)
     - 0
     - +5.9 at FF, 10 ps (sign-off)
     - 0
     - 0
     - - / 11,750
     - 380 x 190
     - *Release 1.3*
   * - 115
     - ``dfs_slice``, ``make signoff`` as one command at b0f8012 on run 109's databases, comparing with ``runs/signoff.csv``; SIGNOFF PASS
     - final
     - +15.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0
     - 30,350 / 36,146
     - 72.576 x 166
     - *Release 1.3*
   * - 116
     - ``dfs_classifier``, same ``make signoff``, on run 110's databases; SIGNOFF PASS
     - final
     - +61.5 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0
     - 25,394 / 29,022
     - 47.52 x 166
     - *Release 1.3*
   * - 117
     - ``dfs_top``, same ``make signoff``, on run 111's databases; SIGNOFF PASS
     - final
     - +21.2 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - 5,279 / 11,407
     - 380 x 190
     - *Release 1.3*
   * - 118
     - ``dfs_slice_eco``, same ``make signoff``, on run 112's databases; SIGNOFF PASS
     - ECO
     - +15.7 (sign-off)
     - 0
     - +5.2 at FF, 10 ps (sign-off)
     - 0
     - 0
     - - / 36,187
     - 72.576 x 166
     - *Release 1.3*
   * - 119
     - ``dfs_classifier_eco``, same ``make signoff``, on run 113's databases; SIGNOFF PASS
     - ECO
     - +61.6 (sign-off)
     - 0
     - +4.6 at FF, 10 ps (sign-off)
     - 0
     - 0
     - -
     - 47.52 x 166
     - *Release 1.3*
   * - 120
     - ``dfs_top_eco``, same ``make signoff``, on run 114's databases; SIGNOFF PASS
     - ECO
     - +16.8 (sign-off)
     - 0
     - +5.9 at FF, 10 ps (sign-off)
     - 0
     - 0
     - - / 11,750
     - 380 x 190
     - *Release 1.3*

At the top the flow SDC leaves ``scan_en`` free, so that shift paths get hold
repair, and times it against a full period; sign-off holds it by case
analysis in both modes. The negative setup figures of runs 27 and 28 are
those paths alone. Runs 22 to 28 were judged at the tree or at global route
and not routed further. Runs 21 and 29 are the working build's partitions;
runs 30 to 32 are the rebuild from a clean checkout, with their sign-off
figures. Runs 34 and 35 are ECO rounds on the databases of runs 31 and 30,
which are gone. Runs 36 to 42 are the rebuild of both revisions on a new
machine, the ECO runs' WNS and hold the flow's extracted figures after the
stage, hold at the ECO's 10 ps uncertainty. Runs 43 to 45 are the top and
its ECO revision built again in a clone on the partitions of runs 36, 37,
39 and 40; the ECO runs' WNS is the flow's, with the top flow's 30 ps margin
at the partitions' clock pins. Runs 48 to 53 are ``make signoff`` from a
fresh clone with an empty build folder; run 54 is a trial on its
partitions. Run 55 is the ECO revision of run 54's top. Runs 56 to 61 and
62 to 67 are ``make signoff`` from fresh clones for release 1.0, each
configuration's figures from its ``signoff`` run. Runs 68 to 73 are the
``make signoff`` that renewed ``runs/signoff.csv`` for release 1.1, and
runs 74 to 79 the renewal again on the classifier's clock repeater, from
one clone. Runs 80 to 85 are the release run of release 1.1's build inputs
(``make signoff`` from a fresh clone of 45970a0) on a replaced machine;
``runs/signoff.csv`` was then renewed from their databases. Runs 86 to 90
are ``make signoff`` from a fresh clone of 498eb94 on the same machine,
comparing with the renewed file, stopped in its last steps before
``dfs_top_eco``'s verdict. Runs 91 to 96 are release 1.1's release run,
``make signoff`` from another fresh clone of 498eb94 on that machine.
Runs 97 to 102 are the ``make signoff SIGNOFF_RECORD=--record`` that
renewed ``runs/signoff.csv`` and wrote ``runs/fingerprints.csv`` for
release 1.2, at aa37a2b, in a second attempt that kept the stages of a
first one in the same clone (record *Release 1.2*). Runs 103 to 108 are
release 1.2's release run, ``make signoff`` from a fresh clone of 7082eac
at a 40-character path, from another environment, comparing with the
renewed ``runs/signoff.csv``; every stage database equals runs 97 to 102's
(``runs/fingerprints.csv``), so their figures are the same.

Runs 1 to 6 were made while the RTL was still changing, and their databases
are gone; their figures are taken from the reports of those runs. Runs 7 to 9
are the placements of commit 1c1c9c1, and their layout pictures are
``dfs_slice_place.png``, ``dfs_classifier_place.png`` and
``dfs_top_place.png`` in this folder. Run 10 was routed in a build of its
own on the earlier 159 um floorplan, before the clock-tree and routing
settings were committed. Run 11 is ``make final LEVEL=dfs_classifier`` on
commit 1c1c9c1's RTL and floorplan with the committed clock-tree and routing
stages; it was not run through ``signoff``. Runs 12 to 20 are the first full
pass of every level, recorded in *Back end, first full pass*, and the top's
global-route congestion of that pass is ``dfs_top_congestion.png``. The
routed layout pictures ``dfs_slice_final.png`` and
``dfs_classifier_final.png`` are runs 97 and 98, and ``dfs_top_final.png``
is run 99. The WNS and hold columns of routed runs are the
flow's own extracted figures; the sign-off figures are in the record.
