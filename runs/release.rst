Rebuild of both revisions
=========================

Both revisions of every level were rebuilt on a new machine with an empty
build folder, in three clones of the repository, each with its build
folder outside it:

.. list-table::
   :header-rows: 1

   * - clone
     - commit
     - command
     - runs
   * - release
     - 54c69ba
     - ``make signoff`` (base revision only at that commit), 13:16 to 16:12
     - 36, 37, 38
   * - ECO
     - ed955c3
     - ``make eco-partitions`` on the build of runs 36 and 37 (linked in),
       then ``signoff run`` on ``dfs_slice_eco`` and ``dfs_classifier_eco``
     - 39, 40
   * - top
     - 1daaf85
     - ``make top-final top-image`` on the partitions of runs 36 and 37,
       then ``eco-dfs_top`` on the ECO partitions of runs 39 and 40, the
       sign-off of both top revisions and ``make signoff-checks``
     - 41, 42

Commit ed955c3 put the ECO revision into ``make`` (``flow/eco.mk``) and into
``make signoff``, after the release clone had started, so no single
``make signoff`` has yet built both revisions from one checkout. The
partitions' ECO runs read the base databases of runs 36 and 37 unchanged,
since ed955c3 changes no input of the partitions' base stages. The top's
clone was moved to f663f41, which changes only documents, records and
``signoff/pending`` and the default of ``HANDOFF_REVISIONS``, before the
second sign-off of run 41, the top's ECO sign-off and the ECO checks; the
base checks had started two minutes earlier.

Base revision from a clean checkout
-----------------------------------

The summary of ``make signoff`` in the release clone, in two columns and
without the log paths::

   PASS build-dfs_slice              PASS layout-figures-dfs_top
   PASS build-dfs_classifier         PASS layout-check
   PASS build-dfs_top                PASS layout-check-bad
   PASS signoff-dfs_slice            PASS eco-trial-dfs_slice
   PASS signoff-dfs_classifier       FAIL eco-trial-dfs_classifier
   FAIL signoff-dfs_top              FAIL eco-trial-dfs_top
   PASS reset-x                      FAIL eco-trial-bad
   PASS reset-x-bad                  PASS eco-counts-same
   PASS scan-shift-dfs_slice         PASS eco-counts-bad
   PASS scan-shift-dfs_classifier    FAIL flat-timing
   PASS scan-shift-dfs_top           PASS flat-timing-bad
   PASS scan-shift-bad               PASS flat-timing-period-bad
   PASS layout-figures-dfs_slice
   PASS layout-figures-dfs_classifier

::

   SIGNOFF PASS dfs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dfs_top (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``dfs_slice`` (36)
     - ``dfs_classifier`` (37)
     - ``dfs_top`` (38)
   * - setup WNS at SS (ps)
     - +17.6
     - +56.2
     - -35.5 (26 endpoints)
   * - hold WNS at FF (ps)
     - +6.0
     - +6.9
     - -12.6 (29 endpoints)
   * - worst data transition (ps)
     - 95.3
     - 100.0
     - 110.3
   * - worst register clock pin at TT (ps)
     - 46.6
     - 51.4
     - 65.9 (15 pins over 60)
   * - static IR drop, VDD / VSS
     - 0.64% / 0.48%
     - 0.44% / 0.56%
     - 1.44% / 1.55%
   * - placed cells
     - 36,148
     - 29,098
     - 11,693

The two partitions sign off as in runs 30 and 31, with setup at SS 2.1 ps
better in the slice and 0.3 ps worse in the classifier; the flow is not
bit-identical from one machine to the next. The top fails on three items.
Its ``electrical`` fails only because the pending row for the 120.2 ps data
pin of run 32 now finds nothing to excuse: the post-route round in the
top's final stage leaves 110.3 ps. The row is removed.

The eco-trial checks are the trial repair without routing that estimated
the ECO's counts before the ECO stage existed. They still fail as in runs 30
to 32 (classifier and top slew after the trial's repair 93.1 and 99.1 ps,
top 27 setup and 16 hold endpoints left), and stay in as listed misses. The
ECO stage itself is measured below.
Top: a sparse tap handed far away
---------------------------------

Run 38 is the first top built with the hand-over of sparse taps (commit
2c1fc45). Its tree step moved two registers::

   cts_pre: u_lane_capture.smp_retune_done$_DFF_P_ moved from clk_south_tap_0 to clk_west_tap_0, 27.8 um from its buffer
   cts_pre: u_ring_node.cfg_out_valid$_SDFF_PN0_ moved from clk_south_tap_1 to clk_west_tap_0, 103.4 um from its buffer

The tree builder then centred the column's lowest tap on all 43 of its
registers: its root buffer (``clkbuf_0_clk_west_tap_0``) stood at x = 48 um,
45 um east of the column, and the leaf of ``smp_retune_done`` was fed back
from there. The column's registers behind that tap came late, and sign-off
of run 38 failed on three items of the west column:

::

   fail hold/func/FF: -0.012561 ns (at least 0), fe_q[90] to u_lane_capture.smp_q[90]$_DFF_P_/D; 29 of 3554 endpoints miss
   fail slew/func/TT: 65.914 ps (at most 60), u_lane_capture.smp_i[76]$_DFF_P_/CLK; 15 of 1232 pins over
   fail port_skew/func/FF/core_clk: 0.050114 ns (at most 0.04705), u_lane_capture.smp_i[76]$_DFF_P_/CLK at 0.3215, mean 0.2714; 15 of 292 port registers over

Commit 1daaf85 hands a sparse tap's registers over only if each has a kept
tap within ``DFS_TAP_MERGE_SPAN`` (40 um), and otherwise keeps the tap. Run
41 was built from it on the partitions of runs 36 and 37::

   cts_pre: u_lane_capture.smp_retune_done$_DFF_P_ moved from clk_south_tap_0 to clk_west_tap_0, 27.8 um from its buffer
   cts_pre: clk_south_tap_1 kept, u_ring_node.cfg_out_valid$_SDFF_PN0_ has no tap within 40 um
   cts_pre: 3 of 4 taps under 4 registers removed, 1 registers moved

.. list-table::
   :header-rows: 1

   * - figure
     - run 38
     - run 41
   * - flow, after the tree: setup WNS at SS / hold WNS at FF (ps)
     - -14.6 / -9.9
     - -10.9 / +5.0
   * - flow, after global route: setup WNS at SS / hold WNS at FF (ps)
     - -53.3 / -22.4
     - -46.8 / +1.2
   * - post-route round: hold WNS at FF before and after (ps)
     - -40.2 / -12.9
     - -9.1 / +2.3
   * - post-route round: cells added
     - 65
     - 42
   * - sign-off: setup WNS at SS (ps)
     - -35.5 (26 endpoints)
     - -28.7 (16 endpoints)
   * - sign-off: hold WNS at FF (ps)
     - -12.6 (29 endpoints)
     - +2.2
   * - sign-off: worst register clock pin at TT (ps)
     - 65.9 (15 pins)
     - 21.5
   * - sign-off: port registers over 47.05 ps from the mean
     - 15 (``smp_i[76]`` 50.1 ps late at FF)
     - 1 (``cfg_out_valid`` 57.8 ps early at SS)
   * - sign-off: worst data transition (ps)
     - 110.3
     - 113.2

The flow's setup figures at the top include the ``scan_en`` paths, which
the flow SDC leaves free and sign-off holds by case analysis. The west
column now passes, and ``cfg_out_valid``, alone on its tap with no tree
stages below it, is the one port register outside the window, as
``smp_retune_done`` was in run 32. Its next tap is too far to take it. A
delay stage on the kept tap, sized to the other taps' leaf depth, is the
next step.

Setup on ``rpt_ready``
----------------------

Both top runs miss setup at SS on the paths from ``rpt_ready`` into
``u_report_merge.rpt_data`` (run 38 -35.5 ps, run 41 -28.7 ps), which run 32
met (+10.9 ps). In run 38 the path carries two HB2 cells on the input
(``input1532`` resized, ``hold15468`` added, 110 ps together at SS), put in
for hold at FF::

   0.2532  u_report_merge.fifo_q[2][7]$_DFFE_PP_/CLK   reference register, FF
   0.3002  hold15468/Y
   0.2878  u_report_merge.rpt_valid$_SDFFE_PN0P_/CLK   capture, FF
   0.0251  slack (MET)

The capture register sits 35 ps behind the reference register at FF, so
the minimum input delay of 0 needs them. At SS the reference register
(``fifo_q[3][56]``, 471.2 ps) and the capture register of the setup path
(``rpt_data[36]``, 407.2 ps with the early derate) sit on different leaves
of the north tree, 64 ps apart. The port budget of ``rpt_ready`` (470 ps
of 941) leaves the logic about 350 ps at SS, and the path needs 390 ps with
the two cells. A fix needs the north strip's leaves within a few ps of
each other, or the ready input registered before its fan-out, which the
frozen RTL does not do. Not fixed; the row stays in ``signoff/pending``.
Flat timing into the slices
---------------------------

Flat timing on runs 36 to 38 misses setup at SS by 8.6 ps on 4 lane paths
from the west column's registers into the slices' sample registers, where
the top's sign-off on the partitions' Liberty views reads +18.6 ps. With the
top of run 41 one such path is left, at -5.4 ps
(``u_lane_capture.smp_q[56]`` to ``u_slice2/smp_q_q[8]``). The
same path was timed both ways, in a flat session with the stitched SPEF and
in the top's sign-off session on the views (SS, ``func``, times in ps):

.. list-table::
   :header-rows: 1

   * - segment of ``u_lane_capture.smp_q[32]`` to ``u_slice1/smp_q_q[8]``
     - flat
     - views
   * - data at the slice pin ``smp_q[8]``
     - 1154.8
     - 1154.6
   * - clock at the slice pin ``core_clk``
     - 1097.0
     - 1097.1
   * - inside the slice, pin to D (input buffer and five hold buffers)
     - 157.9
     - in the arc
   * - inside the slice, clock pin to the register's CLK
     - 251.7
     - in the arc
   * - setup of the register
     - 22.6
     - in the arc
   * - setup arc at the pin (data + setup - clock)
     - -71.2
     - -98.1
   * - slack
     - -8.6
     - +18.6

The top's side of the path is the same in both. The view's arc is 26.9 ps
smaller than the flat one. Timed without the 5% derates, the flat figures
give an arc of -92.0 ps (150.4 + 22.6 - 265.0), so about 21 ps of the gap is
the on-chip variation of the partition's own clock and data paths, which
``write_timing_model`` leaves out of the arcs although the SDC that the
views are written from sets it. The rest (about 6 ps) was not traced. The
five hold buffers at the slice's sample inputs come from the partition's
input budget (minimum delay 0 from the mean clock arrival), which the top's
register-to-register path does not need.

Not fixed. A fix needs either views with the derated arcs, or margin for
the paths into the partitions in the top's repair (about 30 ps), and then a
new top. The row stays in ``signoff/pending``.
ECO revision
------------

``make eco-partitions`` runs the post-route stage (record *Post-route
repair stage*) on each partition's final database at 10 ps hold uncertainty
and a 90 ps transition limit, the two side by side on 3 threads each, 67
minutes in all beside the base top's build. Neither detailed route stopped
on a pin without access point this time. The classifier's first round left
one pin at 92.0 ps (``_44949_/A``, as in run 34), and a second round
cleared it.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - slice before
     - slice after (39)
     - classifier before
     - classifier after (40)
   * - rounds
     -
     - 1
     -
     - 2
   * - cells added / resized / moved
     -
     - 15 / 0 / 0
     -
     - 91 / 3 / 2
   * - setup WNS, SS (ps)
     - 17.6
     - 17.3
     - 56.7
     - 56.6
   * - hold WNS, FF, 10 ps uncertainty (ps)
     - 1.0
     - 2.1
     - 1.9
     - 2.1
   * - worst data transition (ps)
     - 95.3
     - 85.3
     - 100.0
     - 87.9
   * - transitions over 90 ps
     - 12
     - 0
     - 79
     - 0
   * - routing markers, antenna nets
     -
     - 0, 0
     -
     - 0, 0

The project's count check on the final databases::

   PASS added and resized 15 + 0 of 36148 cells = 0.041% (limit 4%), 0 removed
   PASS moved 0 of 36148 cells = 0.000% (limit 2%)
   PASS added and resized 91 + 3 of 29098 cells = 0.323% (limit 4%), 0 removed
   PASS moved 2 of 29098 cells = 0.007% (limit 2%)

Sign-off of the two ECO configurations, each with its ``[frozen]`` table on
the base database and ``equiv`` against the base netlist::

   SIGNOFF PASS dfs_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures (abridged): setup_slack_ns=0.017345 hold_slack_ns=0.002528 eco_added_resized_pct=0.041496 eco_moved_pct=0
   SIGNOFF PASS dfs_classifier_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures (abridged): setup_slack_ns=0.053642 hold_slack_ns=0.002104 eco_added_resized_pct=0.32305 eco_moved_pct=0.0068733

The ECO partitions' worst data transitions in sign-off are 85.3 ps (slice)
and 87.9 ps (classifier) against 90 ps. Their scan shift simulations and
layout figures pass (``make eco-scan-shift``, ``make eco-layout-figures``).
No RTL or test change was needed for the ECO, so there is no ``eco/``
patch.

The top's ECO revision (run 42) ran ``make eco-dfs_top`` on the final
database of run 41, with views written from the ECO partitions (one corner
a session, the SDC copy with the ECO's variables) and their layouts merged.
Its first round found 346 nets over 90 ps and 39 hold endpoints, and added
466 buffers and resized 16 cells; the second left 2 transitions over the
limit::

   2 round(s)
   added           502    4.350
   resized          21    0.182
   moved             9    0.078
   of 11539 logic cells, 0 routing markers and 0 antenna nets after the last round
                              before      after
   setup_wns_slow (ps)         -28.0      -28.0
   hold_wns_fast (ps)           -2.7        2.1
   worst_slew (ps)             113.2       93.3
   setup_violations               15         15
   hold_violations                20          0
   slew_violations               324          2

Hold at 10 ps is met and no routing marker is left, but 523 cells added or
resized are 4.53% of the top's cells, over the ECO's 4%, and two nets stay
over 90 ps. The base top repairs transitions to 120 ps, and its strip and
channel wires, whose base transitions lie between 90 and 120 ps, need a
buffer each at 90 ps. The trial ECO of run 32 had estimated 2.06%. A base
top repaired closer to 90 ps on its long wires would leave the ECO within
its share; this is not done. The setup misses are the ``rpt_ready`` paths
of the base.

Sign-off of both top revisions, the top's base run repeated once the
partitions' sign-off folders were linked into its clone, since the first
run failed ``levels`` (no run of its own had judged the partitions' GDS)
and so also left the partitions' power out of ``power`` and ``ir``::

   SIGNOFF OPEN dfs_top (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures (abridged): power_mw=137.9 setup_slack_ns=-0.028677 hold_slack_ns=0.002163
   SIGNOFF FAIL dfs_top_eco (not signed off): 25 passed; failed: slack, clocks, electrical, goals; not applicable: lock, antenna, rebuilt, faults, record
   figures (abridged): setup_slack_ns=-0.026934 hold_slack_ns=0.00194 eco_added_resized_pct=4.5325 eco_moved_pct=0.077996

The ECO run of the top started before its pending rows were written, so
its misses read FAIL rather than OPEN. ``frozen`` and ``equiv`` pass on it,
and hold at FF is +1.9 ps at 10 ps uncertainty.

Own checks on both revisions
----------------------------

``make signoff-checks`` ran in the top's clone on the final set (the
partitions of runs 36 and 37 and their ECO runs 39 and 40, the tops of runs
41 and 42), base and ECO side by side (the summary in two columns, figures
added in parentheses)::

   PASS reset-x                      PASS eco-counts-dfs_slice
   PASS reset-x-bad                  PASS eco-counts-dfs_classifier
   PASS scan-shift-dfs_slice         FAIL eco-counts-dfs_top (4.532%)
   PASS scan-shift-dfs_classifier    PASS scan-shift-dfs_slice_eco
   PASS scan-shift-dfs_top           PASS scan-shift-dfs_classifier_eco
   PASS scan-shift-bad               PASS scan-shift-dfs_top_eco
   PASS layout-figures (all three)   PASS layout-figures (all three ECO)
   PASS layout-check                 PASS layout-check-eco
   PASS layout-check-bad             FAIL flat-timing-eco (-14.2 ps)
   PASS eco-trial-dfs_slice
   FAIL eco-trial-dfs_classifier
   FAIL eco-trial-dfs_top
   FAIL eco-trial-bad
   PASS eco-counts-same
   PASS eco-counts-bad
   FAIL flat-timing (-5.4 ps)
   PASS flat-timing-bad
   PASS flat-timing-period-bad

.. list-table::
   :header-rows: 1

   * - layout check
     - base
     - ECO
   * - SLVT share (slice, classifier, top)
     - 11.2%, 6.4%, 9.7%
     - 11.2%, 6.4%, 9.8%
   * - hold buffers, share of cell area
     - 6.10%, 5.64%, 6.42%
     - 6.10%, 5.62%, 6.38%
   * - partition utilization, routed
     - 59.3%, 59.5%
     - 59.3%, 59.6%
   * - top channels
     - 7.008 to 7.032 um
     - same

Flat timing of the ECO revision reads 14.2 ps short on the same lane path
as the base (``u_lane_capture.smp_q[56]`` to ``u_slice2/smp_q_q[8]``), with
hold met at 10 ps (+2.1 ps at FF). Hand-off views of both revisions were
written with ``make handoff`` for the partitions in the ECO clone and for
the top in the top's clone; they are not committed.

Not done
--------

- One ``make signoff`` through both revisions from a single checkout. The
  commands above are the ones that ``make signoff`` now runs, but they ran
  in three clones and at three commits.
- The top's setup on ``rpt_ready``, the port skew of ``cfg_out_valid``, the
  top ECO's 4% share and its two transitions, and flat timing into the
  slices (rows in ``signoff/pending``).
