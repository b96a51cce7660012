Release 1.0
===========

Release 1.0 is ``make signoff`` from a fresh clone of the repository with an
empty build folder, started in the background at the start of a session.
Runs 56 to 61 are that command at commit 0196df3, runs 62 to 67 at commit
ed5f4a0, which changes one line of the post-route stage for the one
failure of the first. Run 55 is the top's ECO revision built on run 54,
beside the first.

Run 55: the top's ECO revision on run 54
----------------------------------------

``make eco-dfs_top TOP_CORES=3`` in the clone of run 54 (commit 46004d5
with the strap blockages on), on the ECO partitions of runs 51 and 52,
finished in 51.8 minutes with two rounds of the post-route stage::

   cells         count  percent
   added           329    2.742
   resized          37    0.308
   moved             6    0.050
   removed           2    0.017
   of 11999 logic cells, 0 routing markers and 0 antenna nets after the last round

                              before      after
   hold_wns_fast (ps)           -2.6        2.6
   worst_slew (ps)             111.7       85.8
   hold_violations                26          0
   slew_violations                25          0

These are the flow's figures at 10 ps of hold uncertainty; its setup figure
(-9.1 ps after) carries the top flow's 30 ps margin at the partitions'
clock pins. It was not run through ``signoff``: it showed that the ECO of a
top built with the strap blockages stays within the 4% and 2% before the
release build reached it.

Runs 56 to 61: make signoff at 0196df3
--------------------------------------

Commit 0196df3 turned the strap blockages of run 54 on by default
(``TOP_STRAP_BLOCKAGES = 1``). ``make signoff`` in a fresh clone ran from
07:42 to 10:38 (2 h 56 min): the partitions built by 08:23, the base top by
09:23 (its detailed route converged at the 9th iteration), the top's ECO
revision by 10:07, and the last sign-off run ended at 10:35. Its summary,
in two columns and without the log paths::

   PASS build-dfs_slice              PASS layout-figures-dfs_slice_eco
   PASS build-dfs_classifier         PASS layout-figures-dfs_classifier_eco
   PASS build-dfs_classifier_eco     PASS layout-figures-dfs_slice
   PASS build-dfs_slice_eco          PASS layout-figures-dfs_top_eco
   PASS signoff-dfs_slice            PASS layout-check-eco
   PASS build-dfs_top                PASS layout-figures-dfs_classifier
   PASS signoff-dfs_slice_eco        PASS layout-figures-dfs_top
   PASS signoff-dfs_classifier       PASS layout-check
   PASS signoff-dfs_classifier_eco   PASS layout-check-bad
   PASS build-dfs_top_eco            PASS eco-trial-dfs_slice
   FAIL signoff-dfs_top              FAIL eco-trial-dfs_classifier
   PASS reset-x                      FAIL eco-trial-dfs_top
   PASS eco-counts-dfs_slice         FAIL eco-trial-bad
   PASS eco-counts-dfs_classifier    PASS eco-counts-same
   PASS reset-x-bad                  PASS eco-counts-bad
   PASS eco-counts-dfs_top           PASS flat-timing-eco
   PASS scan-shift-dfs_slice         PASS flat-timing
   PASS scan-shift-dfs_slice_eco     PASS flat-timing-bad
   PASS scan-shift-dfs_classifier    PASS flat-timing-period-bad
   PASS scan-shift-dfs_classifier_eco PASS signoff-dfs_top_eco
   PASS scan-shift-dfs_top_eco
   PASS scan-shift-dfs_top
   PASS scan-shift-bad

::

   SIGNOFF PASS dfs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dfs_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dfs_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The three ``eco-trial`` failures are the listed misses of the trial repair
without routing (worst data slew 91.3 ps on the classifier and 95.6 ps on
the top against 90 ps; the bad case counts the real report's failure too).
Flat timing passed on both revisions for the first time in a build from one
checkout: setup at SS +14.8 ps (ECO +13.9 ps), worst on a path from the top
into ``u_slice2``, hold at FF +6.0 ps (ECO +2.9 ps at 10 ps), every driver
annotated.

The base top failed on one pin::

   slew/func/SS  1 pins over; worst _5210_/A 0.1656 ns (at most 0.12)
   slew/func/TT  1 pins over; worst _5210_/A 0.1535 ns (at most 0.12)
   slew/func/FF  1 pins over; worst _5210_/A 0.1486 ns (at most 0.12)

(and the same in shift mode). The top's post-route round made it::

   worst_slew_before_ps 121.3
   worst_slew_pin_before _7084_/A2
   worst_slew_repaired_ps 215.1
   worst_slew_pin_repaired _5210_/A
   worst_slew_after_ps 165.6

``_5210_`` is an INVx2 in the south strip at x = 339.2 um. After the round
its input net ``net10621`` runs 140 um from ``place10623``, a BUFx6f at
x = 198.9 um, with no buffer between. The round's slew repair had met the
85 ps target on that net; its setup repair then removed three buffers
(``RSZ-0059 Removed 3 buffers``), among them ``place10622`` on that net,
and nothing repaired slew after it. The round's own report carried the
miss (``slew_violations_after 1``), but the final stage of the top runs one
round only. The ECO revision's first round repaired it (165.6 to 84.8 ps),
so ``dfs_top_eco`` passed.

Commit ed5f4a0: no buffer removal after routing
-----------------------------------------------

The post-route stage's setup repair now runs with ``-skip_buffer_removal``
at every level: on a routed database a removed buffer joins two routed
nets into one long wire after the slew repair has already run. The same
stage on run 60's routed database with the change, in a clone of its own
at 4 threads, removed no buffer and left no violation in the flow's own
figures::

   cells         count  percent
   added           581    5.009
   resized          38    0.328
   moved             6    0.052
   removed           0    0.000
   of 11599 logic cells, 0 routing markers and 0 antenna nets after the last round

                              before      after
   setup_wns_slow (ps)          -8.9        2.1
   hold_wns_fast (ps)           -9.8        1.8
   worst_slew (ps)             121.3       99.1
   setup_violations                2          0
   hold_violations               149          0
   slew_violations                 1          0

``signoff run --only slack,electrical,clocks`` on that database passed all
three (setup at SS +18.2 ps, hold at FF +0.3 ps at ``fe_i[77]``, worst data
transition 99.1 ps at ``place10514/A``). This trial is not a release run:
the release is the rebuild from a fresh clone below.

Figures of runs 56 to 61
------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``dfs_slice`` (56)
     - ``dfs_classifier`` (57)
     - ``dfs_top`` (60)
     - ``dfs_slice_eco`` (58)
     - ``dfs_classifier_eco`` (59)
     - ``dfs_top_eco`` (61)
   * - verdict
     - PASS
     - PASS
     - FAIL (electrical)
     - PASS
     - PASS
     - PASS
   * - setup WNS at SS, func (ps)
     - +15.2
     - +59.1
     - +17.7
     - +14.8
     - +59.7
     - +16.0
   * - hold WNS at FF (ps), uncertainty
     - +6.0, 5 ps
     - +7.9, 5 ps
     - +0.2, 5 ps
     - +2.7, 10 ps
     - +2.9, 10 ps
     - +0.5, 10 ps
   * - worst data transition (ps), limit
     - 96.5, 120
     - 100.8, 120
     - 165.6, 120
     - 85.4, 90
     - 86.8, 90
     - 84.8, 90
   * - worst register clock pin at TT (ps)
     - 46.6
     - 48.9
     - 19.8
     - 46.6
     - 48.9
     - 19.8
   * - port registers around their mean, worst corner (ps), limit 47.05
     - 18.8
     - 17.4
     - 28.0
     - 18.9
     - 16.5
     - 28.0
   * - static IR drop, worst rail
     - 0.64%
     - 0.55%
     - 1.55%
     - 0.64%
     - 0.55%
     - 1.55%
   * - placed cells
     - 36,148
     - 29,098
     - 12,177
     - 36,173
     - 29,198
     - 12,459
   * - ECO cells added or resized, moved
     - -
     - -
     - -
     - 25 added (0.069%), 0 moved
     - 100 added, 4 resized (0.357%), 2 moved (0.007%)
     - 288 added, 31 resized (2.620%), 6 moved (0.049%), 6 removed

Runs 62 to 67: make signoff at ed5f4a0 (release 1.0)
-----------------------------------------------------

``make signoff`` in a fresh clone of commit ed5f4a0 with an empty build
folder ran from 10:20 to 13:17 (2 h 57 min), beside the end of runs 56 to 61 and the
trial above for its first 45 minutes: the partitions built by 11:05, their
ECO revisions by 11:43, the base top by 12:08 and its ECO revision by
12:52. The top's detailed route converged at its 32nd iteration (38.1
minutes for the route stage), after one to three violations from the
11th iteration on::

   violations by iteration: 4750 743 718 170 98 35 24 7 7 5 5 3 3 3 3 3 3 3 3 3 2 2 2 2 2 2 1 1 1 1 1 0
   violations after iteration 32: 0
   wire length 226066 um, vias 127665

Its summary, in two columns and without the log paths::

   PASS build-dfs_slice                PASS scan-shift-bad
   PASS build-dfs_classifier           PASS layout-figures-dfs_slice_eco
   PASS build-dfs_slice_eco            PASS layout-figures-dfs_slice
   PASS build-dfs_classifier_eco       PASS layout-figures-dfs_classifier_eco
   PASS signoff-dfs_slice              PASS layout-figures-dfs_top_eco
   PASS build-dfs_top                  PASS layout-check-eco
   PASS signoff-dfs_slice_eco          PASS layout-figures-dfs_classifier
   PASS signoff-dfs_classifier         PASS layout-figures-dfs_top
   PASS signoff-dfs_classifier_eco     PASS layout-check
   PASS build-dfs_top_eco              PASS layout-check-bad
   PASS signoff-dfs_top                PASS eco-trial-dfs_slice
   PASS eco-counts-dfs_slice           FAIL eco-trial-dfs_classifier
   PASS reset-x                        FAIL eco-trial-dfs_top
   PASS eco-counts-dfs_classifier      FAIL eco-trial-bad
   PASS reset-x-bad                    PASS eco-counts-same
   PASS eco-counts-dfs_top             PASS eco-counts-bad
   PASS scan-shift-dfs_slice_eco       PASS flat-timing-eco
   PASS scan-shift-dfs_slice           PASS flat-timing
   PASS scan-shift-dfs_classifier_eco  PASS flat-timing-bad
   PASS scan-shift-dfs_classifier      PASS flat-timing-period-bad
   PASS scan-shift-dfs_top             PASS signoff-dfs_top_eco
   PASS scan-shift-dfs_top_eco

::

   SIGNOFF PASS dfs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dfs_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone, which has no locked limits beside
it; ``levels`` has no lower level to read at a partition. The three
``eco-trial`` failures are the listed misses of the trial repair without
routing (worst data slew after the trial's repair 92.9 ps on the classifier
and 98.8 ps on the top, against 90 ps; the bad case counts the real
report's failure too).

The project's own checks on both revisions:

- four-state reset simulation and its bad case: pass;
- scan shift through every chain of every level, both revisions, and the
  bad case: pass;
- layout check, both revisions, and its bad case: pass (hold buffers
  6.10%, 5.64% and 5.78% of the cell area in the base, 6.10%, 5.63% and
  5.92% in the ECO revision; SLVT share 11.2%, 6.4% and 9.9%, ECO 11.2%,
  6.4% and 10.0%; top channels 7.008 to 7.032 um);
- ECO counts: added or resized 28 + 0 (0.077%), 98 + 4 (0.351%) and
  229 + 33 (2.155%) of the slice's, classifier's and top's cells, moved 0,
  2 (0.007%) and 5 (0.041%), no macro changed; the base against itself and
  the bad copies as expected;
- flat timing, every driver annotated (187,074 and 187,556)::

   base  PASS func SS setup reg-to-reg: WNS +1.2 ps, TNS 0.0 ps, 0 violating endpoints, worst path top to u_slice2
   base  PASS func FF hold reg-to-reg: WNS +6.4 ps, TNS 0.0 ps, 0 violating endpoints, worst path u_slice0 to u_slice0
   ECO   PASS func SS setup reg-to-reg: WNS +11.6 ps, TNS 0.0 ps, 0 violating endpoints, worst path top to u_slice2
   ECO   PASS func FF hold reg-to-reg: WNS +3.2 ps, TNS 0.0 ps, 0 violating endpoints, worst path u_classifier to u_classifier

Flat setup at SS in the base is +1.2 ps, on a path from the top into
``u_slice2``: it meets the target with little margin, and the ECO revision
reads +11.6 ps on the same kind of path.

Figures of runs 62 to 67
------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``dfs_slice`` (62)
     - ``dfs_classifier`` (63)
     - ``dfs_top`` (66)
     - ``dfs_slice_eco`` (64)
     - ``dfs_classifier_eco`` (65)
     - ``dfs_top_eco`` (67)
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - checks passed
     - 27
     - 27
     - 28
     - 28
     - 28
     - 29
   * - setup WNS at SS, func (ps)
     - +15.1
     - +48.6
     - +8.5
     - +14.8
     - +49.3
     - +10.9
   * - hold WNS at FF (ps), uncertainty
     - +6.4, 5 ps
     - +8.2, 5 ps
     - +1.7, 5 ps
     - +3.7, 10 ps
     - +3.2, 10 ps
     - +1.4, 10 ps
   * - worst data transition (ps), limit
     - 94.1, 120
     - 102.9, 120
     - 102.9, 120
     - 85.3, 90
     - 85.4, 90
     - 82.1, 90
   * - worst register clock pin at TT (ps)
     - 46.6
     - 48.8
     - 21.2
     - 46.6
     - 48.8
     - 21.2
   * - port registers around their mean, worst corner (ps), limit 47.05
     - 18.3
     - 16.8
     - 22.1
     - 18.2
     - 16.6
     - 22.1
   * - static IR drop, worst rail
     - 0.64%
     - 0.55%
     - 1.55%
     - 0.64%
     - 0.55%
     - 1.55%
   * - power at TT, workload (mW)
     - 29.7
     - 15.0
     - 138.0
     - 29.7
     - 15.0
     - 138.0
   * - placed cells
     - 36,148
     - 29,099
     - 12,158
     - 36,176
     - 29,197
     - 12,387
   * - ECO cells added or resized, moved
     - -
     - -
     - -
     - 28 added (0.077%), 0 moved
     - 98 added, 4 resized (0.351%), 2 moved (0.007%)
     - 229 added, 33 resized (2.155%), 5 moved (0.041%)
   * - mutants caught
     - 26 of 30
     - 27 of 30
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 26 of 30

Against runs 56 to 61 the base top lost setup (+8.5 ps against +17.7 ps at
SS, worst on ``rpt_ready`` to ``u_report_merge.rpt_data[30]``) and gained
hold (+1.7 ps against +0.2 ps at FF, worst on the west input ``fe_q[91]``),
and its ECO revision needed fewer cells (2.155% against 2.620%). Setup at
SS in the base top is under the +10 ps aimed at, and hold at FF on the west
inputs has under 2 ps of margin at both revisions; both pass sign-off.

``signoff run --only lock`` on the six configurations in the working
checkout, where the locked limits are at hand, is in the README.

``make handoff`` then ran in the same clone on the release databases and
ended without error, writing the views of both revisions of every level
under ``build/handoff/base`` and ``build/handoff/eco``.

Release 1.0 rebuilt on another machine
--------------------------------------

A second ``make signoff`` from a fresh clone of 41b3ffc (the same build
inputs as ed5f4a0), with the locked limits beside it, ran on another
machine of the same kind from 13:51 to 17:15 (3 h 24 min). Its build
folder is not on this machine, so only these lines of its summary and
reports are quoted::

   SIGNOFF PASS dfs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dfs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL flat-timing-eco
     FAIL func SS setup reg-to-reg: WNS -0.2 ps, TNS -0.2 ps, 1 violating endpoints, worst path top to u_slice2
     reg_to_reg_setup_worst -0.2 top u_slice2 u_lane_capture.smp_i[56]$_DFF_P_/QN u_slice2/smp_i_q[8]$_DFF_P_/D
   PASS flat-timing (base): func SS setup +1.4 ps, worst u_lane_capture.smp_i[50] to u_slice2/smp_i_q[2]
   dfs_top   hold/func/FF  0.000596 ns, fe_q[11] to u_lane_capture.smp_q[11]$_DFF_P_/D
   dfs_top   setup/func/SS 0.025459 ns, fe_q[75] to u_lane_capture.smp_q[75]$_DFF_P_/D
   dfs_top_eco  setup +11.4 ps, hold +1.9 ps, ECO added or resized 2.755%, moved 0.033%
   dfs_slice setup +17.7 ps (run 62: +15.1), hold +5.6 ps (+6.4), wire 156,803 um (156,869)
   dfs_classifier setup +55.7 ps (+48.6), hold +7.9 ps (+8.2)
   top detailed route: 0 violations after iteration 33, 1 to 3 left from iteration 21 on

So release 1.0 rebuilt is not signed off by the project's own definition:
the ECO revision's flat setup missed by 0.2 ps, and the base top's
west-input hold held by 0.6 ps. Every sign-off configuration passed, and
``record`` was not applied, because ``make signoff`` ran each sign-off with
``--record``. The causes and their fixes are in the record *Release 1.1*.
