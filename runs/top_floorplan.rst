Top floorplan
=============

The plan's first cut of the die was 364 x 182 um, with partitions 159 um tall
in one row, 7 um channels, a 14 um south strip and a 9 um north strip. At 54%
utilization the partitions came out wider than the first cut (the slice
74.7 um against 66, the classifier 49.7 um against 43), so the first top
placement needed a die of 392 x 196 um to stay 2:1. The extra height went to
the north strip, which grew to 23 um with nothing to fill it.

The partitions were then made taller, so that the row and the two planned
strips give a 2:1 die without a wasted strip. With slice and classifier core
areas ``A_s`` and ``A_c``, a partition height ``h`` gives a die width of
``4 (A_s / (h - 2.16) + 2.16) + (A_c / (h - 2.16) + 2.16) + 4 x 7 + 2 x 7.6``
and a height of ``h + 14 + 9``; the two meet at 2:1 near ``h`` = 166 um. The
core keeps whole rows of 0.27 um, 606 of them.

.. list-table::
   :header-rows: 1

   * - run
     - partition height
     - slice
     - classifier
     - die
     - south / north strip
     - func WNS (ps)
   * - first
     - 159
     - 74.7 x 159
     - 49.7 x 159
     - 392 x 196
     - 14 / 23
     - +102.0
   * - second
     - 166
     - 72.6 x 166
     - 47.5 x 166
     - 380 x 190
     - 14 / 10
     - +28.8

The die is 4% wider than the first cut because the partitions are larger
than estimated. Channels are 7.0 um (7.03 um beside the mirrored
``u_slice2``, which snaps to the routing tracks). The strips are not yet
confirmed by a global route of the top.

The worst func path at the second run is ``tx_blank[0]`` to the blanking
register (+28.8 ps); with ``scan_en`` free, as the flow times it, the worst is
``scan_en`` to the SE pins of the ring node (+0.8 ps). The partitions' views
were written from their placed databases, one corner a session, with the
clock latency through their unbuffered clock gates removed, because no
partition has a clock tree yet.

Two west outputs (``fe_retune_position[3]`` at 160 ps and
``fe_retune_position[6]`` at 124 ps) were over the 120 ps slew limit in the
first run and were not repaired by the placement's slew repair. Slew was not
read in the second run, so both stay open until the top's repair after the
clock tree.
