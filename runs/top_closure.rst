Top closure
===========

Run 41 left ``dfs_top`` with two sign-off misses, setup at SS on the
``rpt_ready`` paths and one port register ahead of the mean, and its ECO
revision (run 42) over the ECO's 4% share with two pins over 90 ps. Run 43
is the top rebuilt at commit f27d6da, and runs 44 and 45 are its ECO
revision at commits f27d6da and 8719592, in a clone whose partitions are
those of runs 36, 37, 39 and 40 (their inputs are unchanged since). Both
top configurations get SIGNOFF PASS (runs 43 and 45).

Setup on rpt_ready
------------------

Run 41 missed setup on 16 paths from ``rpt_ready`` into the report data
registers:

::

   setup/func/SS: -0.0287 ns, rpt_ready to u_report_merge.rpt_data[45]$_DFFE_PP_/D

The path carried two HB2 cells. The first is the port buffer, resized for
hold. The second, ``hold15459`` (70 ps at SS), was put in by the global
route step's hold repair on the net that fans out to ``rpt_valid`` and
``count_q[2]``, the two endpoints short of hold, and to the report data
registers, which had no need of it. The input budget counts from the
reference register's late arrival and the capture clock from its early one,
and with 5% OCV on a 440 ps tree that alone costs about 59 ps, so the
70 ps did not fit.

``flow/dfs_top/hold_split.tcl`` now runs between global and detailed
routing. It removes every hold buffer that feeds a load short of the setup
margin, then puts an HB1 delay cell in front of each endpoint left under the
hold margin while that endpoint's setup allows it. On run 41's global
routes it took ``rpt_data[45]`` from -34.4 ps to +12.7 ps in the flow. In
run 43 it removed one buffer and placed four delay cells:

::

   hold_split: 1 hold buffers on setup-critical paths removed, 4 delay cells at endpoints,
   170 endpoints under the 22 ps hold margin

The 170 endpoints were already under the global route step's 22 ps margin
after its own repair (RSZ-0064), and hold at FF is met in sign-off. The
script runs in a session of its own, because in the global route step's
session the removal crashed the timer. Path ends from ``find_timing_paths``
are also converted to pins before any slack is read, since a later timing
update frees them.

Lone clock tap
--------------

``u_ring_node.cfg_out_valid`` is the only register of the south strip's
tap 1, whose nearest other tap is 103 um away. The tap is kept
(commit 1daaf85) and had no tree stage below it, so the register was 57.8 ps
ahead of the port registers' mean at SS in run 41. ``cts_post.tcl`` now
delays such a tap to its strip's target with the branches' BUFx12 stages:

::

   cts_post: 2 delay buffers ahead of clk_south_tap_1_buffer, mean arrival at SS 463.0 ps, target 469.2 ps

Sign-off of run 43 puts that register 20.1 ps from the mean at FF, and no
port register is over the 47.05 ps limit at any corner.

Partition inputs and flat timing
--------------------------------

``write_timing_model`` leaves a partition's own OCV out of its input setup
arcs. On run 41, 30 ps of extra setup uncertainty at the partitions' clock
pins reproduced flat timing's -5.4 ps on the worst lane path into
``u_slice2`` exactly. The top's flow now reads ``flow/dfs_top/flow.sdc``
from the tree on, which adds that 30 ps (sign-off reads the level's SDC).
Flat timing with run 43 still misses by 3.0 ps on one lane path:

::

   reg_to_reg_setup_worst -3.0 top u_slice1 u_lane_capture.smp_q[32]$_DFF_P_/QN u_slice1/smp_q_q[8]$_DFF_P_/D

The flow read this path at -6.6 ps with the margin after the post-route
round, so the views read +23.4 ps and the gap is 26.4 ps, inside the
margin. The miss is the slip between the global routes and extraction
(about 23 ps here), which the final stage does not repair, because its
setup repair stops on the flow SDC's free ``scan_en`` paths. It stays in
``signoff/pending``.

Post-route transitions
----------------------

Run 41's post-route round repaired transitions to 114 ps, and the ECO
revision then had 324 nets between 90 and 120 ps to buffer. The top's round
now uses the flow's 29% slew margin (85 ps):

::

   cells_added 395  cells_resized 19  cells_moved 8  drc_markers 0  antenna_nets 0
   worst_slew_before_ps 157.1 (wire13753/A)   worst_slew_after_ps 110.8 (u_slice3/txb_blank)

The incremental route of 754 nets took 51 minutes.

Sign-off of the base top
------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 41
     - run 43
   * - verdict
     - SIGNOFF OPEN (26 pass)
     - SIGNOFF PASS (28 pass)
   * - setup WNS func SS
     - -28.7 ps, 16 ``rpt_ready`` paths
     - +22.2 ps (``rpt_ready`` to ``rpt_data[44]``)
   * - hold WNS func FF
     - +2.2 ps
     - +5.4 ps (``fe_valid[4]``)
   * - worst port register from the mean
     - 57.8 ps at SS (limit 47.05)
     - 22.8 ps at SS
   * - clock-pin slew at TT
     - 21.5 ps
     - 20.9 ps
   * - worst data transition
     - 113.2 ps
     - 110.8 ps
   * - cells, hold buffers, SLVT
     - 11,539, 6.42%, 9.7%
     - 11,906, 5.98%, 10.2%
   * - IR drop (worst rail), power at TT
     - 1.55%, 137.9 mW
     - 1.55%, 137.9 mW

::

   SIGNOFF PASS dfs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... period_ns=0.941 setup_slack_ns=0.022248 hold_slack_ns=0.005427 ...

The first sign-off run of this database failed only on the two
``signoff/pending`` rows that no longer had a miss under them, and was
stopped and started again once they were removed. The project's own checks
on run 43 with the partitions of runs 36 and 37: the reset, scan shift and
layout checks and their bad cases pass, flat timing fails as above, and the
trial ECO checks fail as before (listed misses).

ECO revision of the top
-----------------------

Run 44 is the ECO stage at commit f27d6da on run 43. It added 75 cells and
resized 1 (0.638%) and moved 1 (0.008%), where run 42 had needed 4.53%. Its
electrical check alone was run (``signoff run --only electrical``):

::

   fail slew/func/SS: 5 pins over; worst rpt_data[44] 0.0921 ns (at most 0.09),
        rpt_data[41] 0.09109 ns (at most 0.09)

Three of the five are report data ports whose port buffers stand up to
33 um from their pins (``output1687``, a BUFx2 at x 233.4 um, for the pin at
x 200.1 um). ``repair_design`` did not mend those nets in either round. The
other two were under the 85.5 ps target after the repair and over 90 ps
after the incremental route of their neighbours. The ECO stage of the top
now upsizes a buffer that drives an output port over the target
(``POST_ROUTE_PORT_BUFFERS``, set for the top's ECO only, so that neither
the base nor the partitions' ECO change) and repairs transitions to 81 ps
(``TOP_ECO_SLEW_MARGIN``). Run 45 is that stage on run 43.

.. list-table::
   :header-rows: 1

   * - figure
     - run 42 (on run 41)
     - run 44 (on run 43)
     - run 45 (on run 43)
   * - added, resized, moved
     - 502, 21, 9 (4.53%, 0.078%)
     - 75, 1, 1 (0.638%, 0.008%)
     - 316, 21, 4 (2.831%, 0.034%)
   * - rounds, routing markers
     - 2, 0
     - 2, 0
     - 2, 0
   * - worst data transition at SS (sign-off)
     - 93.3 ps, 2 pins over 90
     - 92.1 ps, 5 pins over 90
     - 88.2 ps (``place8887/A``)
   * - setup WNS func SS (sign-off)
     - -26.9 ps
     - not run
     - +17.5 ps (lane path into ``u_slice1``)
   * - hold WNS func FF at 10 ps (sign-off)
     - +1.9 ps
     - not run
     - +1.7 ps (``fe_i[52]``)
   * - worst port register from the mean
     - 57.7 ps at SS
     - not run
     - 22.7 ps at SS
   * - verdict
     - SIGNOFF FAIL
     - electrical fails
     - SIGNOFF PASS (29 pass)

::

   SIGNOFF PASS dfs_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   goals eco_added_resized_pct 2.8305 (at most 4); eco_moved_pct 0.033597 (at most 2)
   frozen ports, pins, outline, clock_tree, logic: 0 changes
   equiv: 1232 of 1232 registers' next states proved equal to the synthesised netlist

The first round added 280 cells and resized 19, the port buffers of the
three report data ports among them, and read 86.4 ps at worst after its
route. The second round ran because the flow's own setup figure, which
carries the 30 ps partition margin, still had one violating lane path
(-12.5 ps in the flow, +17.5 ps in sign-off). Hold buffers stay at 5.93% of
the top's cell area and SLVT at 10.3% (layout check).

The project's checks of the ECO revision on runs 39, 40 and 45 pass (ECO
counts on every level, scan shift through every chain, layout check),
except flat timing:

::

   FAIL func SS setup reg-to-reg: WNS -9.7 ps, TNS -9.7 ps, 1 violating endpoints,
        worst path top to u_slice1

It is the base's lane path, 6.7 ps slower after the ECO's changes, for the
same cause, and stays in ``signoff/pending``.

Setup repair after extraction
-----------------------------

The flat timing miss is the slip of one lane path from the global routes to
extraction, and the post-route round of the top left setup alone because a
setup repair on the flow SDC's free ``scan_en`` paths had stopped with
GRT-0013. The round now repairs setup with ``scan_en`` held low by case
analysis (``POST_ROUTE_SETUP_HELD``) and releases it before the hold
repair, in the base's final stage and in the top's ECO.

Run 46 is the top's ECO with that step on run 43, in a clone at commit
42e0a81 with the change applied. The setup repair found the one lane path
under its 8 ps margin (-0.1 ps with the 30 ps partition margin), removed one
buffer and resized two, and the stage ended after one round:

::

   cells_added 280  cells_resized 20  cells_moved 4  cells_removed 1  drc_markers 0
   setup_wns_slow_after_ps 5.8 (flow, with the partition margin)   worst_slew_after_ps 86.4
   PASS func SS setup reg-to-reg: WNS +14.6 ps, TNS 0.0 ps, 0 violating endpoints (flat timing)
   PASS added and resized 280 + 20 of 11906 cells = 2.520% (limit 4%), 1 removed (ECO counts)

``signoff run --only frozen,slack,electrical,clocks`` on run 46 passes:
setup +21.7 ps at SS, hold +1.7 ps at FF, worst transition 86.4 ps, and no
port register over its window. The other checks were not run on it, so the
signed-off ECO revision stays run 45.

Run 47 is the base top's final stage with that step, from run 43's routed
database in a clone of the same commit. The setup repair found the same
path (-0.1 ps in the flow), removed one buffer and resized two:

::

   setup_wns_slow_after_ps 5.9 (flow, with the partition margin; run 43: -6.6)
   PASS func SS setup reg-to-reg: WNS +15.6 ps, TNS 0.0 ps, 0 violating endpoints (flat timing)
   PASS func FF hold reg-to-reg: WNS +6.0 ps

``signoff run --only slack,electrical,clocks`` on run 47 passes: setup
+22.3 ps at SS, hold +5.6 ps at FF, worst transition 110.9 ps, every port
register within 22.8 ps of the mean. Runs 46 and 47 were not signed off in
full and are not each other's base (run 46 stands on run 43), so flat
timing stays listed until one ``make signoff`` builds both revisions with
this step.
