First placement of the slice at depth 16
========================================

The first synthesis of ``dfs_slice`` at ``LOOKBACK_DEPTH`` 16 gave 44,200
standard cells against the specification's estimate of 23,000. Placed at
941 ps at the slow corner with scan flops, 5% OCV and 28 ps uncertainty, the
slice had 42,057 cells at 55.9% utilization and missed setup by 150.5 ps
(TNS -8,369 ps). The worst paths ran from the look-back expiry sweep index
through a 32-way entry select into a 32-bit age compare:

::

   Startpoint: u_lookback.sweep_index[1]
   Endpoint: u_lookback.entry_valid[20]
        -150.5   slack (VIOLATED)

Cause of the size
-----------------

A yosys mapping to ASAP7 RVT, kept hierarchical, gave the split below at depth
8 and the total at each allowed depth.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at depth 8
   * - ``slice_detect`` (each of 2)
     - 7,040
   * - ``slice_lookback``
     - 4,740
   * - ``slice_event_queue``
     - 4,050
   * - ``slice_regs``
     - 2,320
   * - ``slice_dispatch``
     - 1,510
   * - ``slice_hist_bank`` (each of 4)
     - 570
   * - ``slice_readout``
     - 450

.. list-table::
   :header-rows: 1

   * - depth
     - 8
     - 16
     - 24
   * - ``dfs_slice`` cells (yosys, RVT)
     - 28,020
     - 32,734
     - 37,796

Fix
---

``LOOKBACK_DEPTH`` was set to 8, the allowed depth nearest the estimate. The
detectors were then rebuilt to share their multipliers: samples of one lane
come at least 4 cycles apart, so two Booth multipliers give the squares in
the sample's cycle and the cross product in the next, and only the threshold
that the lane's state compares against is held. Each detector fell from
6,848 to 4,345 cells with every output cycle unchanged (200 seeds of 200,000
cycles compared side by side), and the slice from 27,886 to 22,390 in the same
yosys mapping. The flow's own synthesis counts more, because it maps for
delay with buffers: 30,412 standard cells at the final run.

The look-back sweep was given its own subtractors in the timing work recorded
in *Slice timing at placement*.
