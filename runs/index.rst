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

Runs 1 to 6 were made while the RTL was still changing, and their databases
are gone; their figures are taken from the reports of those runs. Runs 7 to 9
are the placements of commit 1c1c9c1, and their layout pictures are
``dfs_slice_place.png``, ``dfs_classifier_place.png`` and
``dfs_top_place.png`` in this folder. Run 10 was routed in a build of its
own on the earlier 159 um floorplan, before the clock-tree and routing
settings were committed. Run 11 is ``make final LEVEL=dfs_classifier`` on
commit 1c1c9c1's RTL and floorplan with the committed clock-tree and routing
stages; it has not been through ``signoff`` yet.
