Classifier placement
====================

``dfs_classifier`` met setup at placement from its first run, at 941 ps at
the slow corner with scan flops, 5% OCV and 28 ps uncertainty. Its first
synthesis gave 25,454 standard cells against the specification's estimate of
20,000. The scheduler is about half of it (a yosys mapping to ASAP7 RVT gave
10,043 cells): the 32 coverage deficits, the eight 32-way deficit lookups and
the adder tree of the position score, with their pipeline registers.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS (ps)
     - worst path
   * - first
     - 49.7 x 159
     - +127.9
     - ``u_scheduler.cur_position[4]`` to ``retune_position[4]``
   * - partitions 166 um tall
     - 47.5 x 166
     - +122.3
     - the same kind: scheduler outputs to their pins

No RTL change was needed for timing. The count stays 27% above the estimate,
and nothing was removed to reach it.
