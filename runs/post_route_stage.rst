Post-route repair stage
=======================

``make post-route`` repairs a routed level and routes the change
incrementally (``flow/post_route.mk``, ``flow/scripts/post_route.tcl``).
``make post-route-eco`` runs it at the ECO revision's limits, 10 ps of hold
uncertainty and a 90 ps transition limit. Each round repairs slew, then setup,
then hold on the level's extracted parasitics, legalizes only the new and
resized cells, destroys the wires of the nets whose pins changed or moved, and
finishes the incremental global route before a detailed route of the whole
block. The flow's own finish then extracts the result and writes the GDS and
the netlist. A second round follows when the extraction still shows a
violation, because new wires couple into neighbours that the repair never saw.
The stage fails on any routing or antenna marker left after detailed routing.

Failure of the earlier attempt
------------------------------

The earlier ECO on the classifier (log ``5_4_eco.log`` of the ``eco_test``
build, script not kept) added 89 buffers and rerouted 166 nets, and the first
detailed-route iteration then met violations across the whole block::

   [INFO RCX-0045] Extract 29470 nets, 274874 rsegs, 274874 caps, 398682 ccs
   ...
   [INFO DRT-0184] Done with 128308 vertical wires in 2 frboxes and 85950 horizontal wires in 6 frboxes.
       Completing 30% with 385660 violations.
       Completing 100% with 959225 violations.
   Error: checkConnectivity break, net det_data[24]

The extraction ran in the same session as the repair and the route. OpenRCX
rewrites the wire of every net that it extracts. Written out as DEF before and
after ``extract_parasitics``, the classifier's final database went from 46,747
``RECT`` patches to 598 and from 586,190 ``NEW`` path statements to 64,871, and
the file shrank from 32.6 to 16.8 MB. The detailed router then found broken
routing on every net. Three sessions on the classifier's final database, each
stopped within the first iterations, separate this cause from the others.

.. list-table::
   :header-rows: 1

   * - steps before ``detailed_route``
     - vertical wires in track assignment
     - violations at 30% of iteration 0
   * - none
     - 127,943
     - 25
   * - fill removed, one wire destroyed, incremental global route
     - 127,943
     - 25 (36 at the end of iteration 0)
   * - ``extract_parasitics``, then the same
     - 127,943
     - 393,049

Track assignment covers every guide in every case, 127,943 vertical wires as
in the original route, so its count does not show that nets were routed anew.
Every net of a routed database keeps its global-route guides. Without the
extraction the router kept the existing wires, as the low counts show. The
earlier attempt also removed the 32,270 fill and decap cells and routed
without them (30,708 components against 62,889 in the original route).

Fix
---

Extraction never runs in the repair session. The stage reads the level's
SPEF, or extracts in a session of its own (``post_route_extract.tcl``) when
none is given. The incremental global route starts before the repair, under
a global-route estimate over which the SPEF is read, so that the nets that the
repair adds get guides and the unchanged nets keep their extracted
parasitics. With a placement estimate instead, ``repair_design`` stopped with
``EST-0104 inconsistent parasitics state``, and starting the incremental route
after the repair left 49 of 78 new nets without guides. Fill and decap cells
are placed again before detailed routing, as in the route stage. The SDC is
read after the SPEF, because its port delays count from the measured clock
arrivals.

Three further traps were met on the way:

- The slice's incremental global route stopped with ``GRT-0116`` (congestion
  in the inherited guides). It now runs with ``-allow_congestion``, and the
  detailed router's markers decide.
- A setup margin of 5 ps made ``repair_timing`` go on past a met slice path
  (+2.5 ps after two iterations) and end at -6.2 ps, so the setup margin is 0.
- In a second round the estimator missed the global route to a pin of a cell
  that the first round had resized and moved
  (``EST-0026 Missing route to pin _39769_/A in net net14152``), and
  ``repair_design`` stopped on that net with ``RSZ-0074``. Such nets are now
  dont_touch in the repair and keep their wires.

The first classifier round left one slew violation on an untouched net.
``net14472`` (driver ``place14474``, load ``_44949_/A``) kept its wire, but its
extracted wire capacitance rose from 10.4 to 14.8 fF through coupling to two
new buffer nets (``net18218``, ``net18220``) routed beside it, and its slew
from 65.3 to 91.8 ps. A second round repairs such victims.

Results
-------

Both runs use 4 threads, ``make post-route-eco`` and copies of the level's
final database and SPEF. Figures come from the flow's extraction at both
corners with the constraints of the ECO revision, before the first round and
after the last.

.. list-table::
   :header-rows: 1

   * - figure
     - classifier before
     - classifier after
     - slice before
     - slice after
   * - setup WNS, SS (ps)
     - 57.9
     - 57.8
     - -6.9
     - 3.2
   * - hold WNS, SS (ps)
     - 21.6
     - 21.7
     - 13.7
     - 13.7
   * - hold WNS, FF (ps)
     - 2.7
     - 2.7
     - -2.5
     - 2.0
   * - worst data slew (ps)
     - 103.0
     - 87.9
     - 92.7
     - 85.4
   * - violating endpoints, setup / hold / slew
     - 0 / 0 / 71
     - 0 / 0 / 0
     - 2 / 3 / 16
     - 0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - level
     - rounds
     - added
     - resized
     - moved
     - removed
     - nets rerouted
     - routing markers
     - run time
   * - ``dfs_classifier``, 29,100 cells
     - 2
     - 95 (0.326%)
     - 3 (0.010%)
     - 1 (0.003%)
     - 0
     - 155, then 15
     - 0, 0
     - 38 min 45 s
   * - ``dfs_slice``, 36,998 cells
     - 1
     - 26 (0.070%)
     - 0
     - 0
     - 1 (0.003%)
     - 46
     - 0
     - 32 min 51 s

The flow's own timing report of each final database (``final_timing.txt``,
read with the SDC that the stage wrote) gives the same picture::

   dfs_classifier, round 2
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             57.6          0.0         21.7          0.0
   fast            208.7          0.0          2.7          0.0
   violating endpoints: setup 0, hold 0

   dfs_slice, round 1
   slow              3.2          0.0         13.7          0.0
   fast            174.4          0.0          2.0          0.0
   violating endpoints: setup 0, hold 0

Its setup figures differ by up to 0.2 ps from the table, because the written
SDC holds port delays computed in the repair session.

Percentages are of the level's logic cells, taps, fill and macros excluded.
Moved counts the pre-existing cells only. No clock tree cell was resized or
moved, and no clock net was rerouted. Detailed routing took
most of each round (the whole round's repair and route took 977 s on the
classifier and 1,752 s on the slice), because every plain ``detailed_route``
runs its first iteration over the whole block.

At the base revision's limits (``make post-route`` on the slice, 5 ps of
hold uncertainty and 120 ps), one round removed one buffer and rerouted one
net. Setup at SS went from -6.9 ps (2 endpoints) to +2.6 ps, hold at FF from
+2.5 to +2.2 ps, and no routing marker was left. It took 35 minutes, of which 31
were the repair and route.

Not run
-------

Sign-off was not run on either result, nor equivalence against the frozen
netlist. The ``DRT-1231`` remedy in ``post_route.tcl`` (destroy the wire of the
net named in the error and route again, up to three times) never triggered,
so its parsing of the message is untested. The marker check was seen to fail
on a copy of a report with ``drc_markers 3`` and on one without the antenna
count. The slice's runs and the first classifier run shown above ran earlier
versions of the scripts, which differ in the ``EST-0026`` workaround, a plain
``write_db`` and the make fragment's round-exit test. The classifier run was
repeated with the final scripts and without a SPEF, so that the stage
extracted the database itself (an extraction equal to the flow's apart from
its date line). It gave the same changes and figures in 37 min 53 s.

On the clean rebuild
--------------------

The ECO mode was then run on the final databases of runs 30 and 31. On the
classifier the detailed router stopped with ``DRT-1231`` (a pin without an
access point) on ``net14757`` and ``_02148_``; the remedy destroyed their
wires and routed again, three times in all, and left 1,426 routing markers,
so the stage failed as it should:

::

   access_point_nets_rerouted 2 net14757 _02148_
   route_attempts 3
   drc_markers 1426
   post-route: 1426 drc_markers left after detailed route

99 cells were added (0.34%) and one resized before the route. The slice's
run was stopped before it finished, to free the machine for the sign-off
runs. A base-mode round on the top of run 32 stopped in its setup repair
with ``GRT-0013`` (a net missing from the incremental global route after a
buffer was split off it). The first cause is found below. The second was
not seen again: the top's rounds since then skip the setup repair
(``POST_ROUTE_SKIP_SETUP``), since the flow SDC's free ``scan_en`` paths are
the ones it would work on.

Restart on a pin without access point
-------------------------------------

The log of the failed classifier run shows why the remedy made things worse.
The router read the design once (``DRT-0150``). The second and third calls of
``detailed_route`` in the same session went straight to pin access and track
assignment, and each started with the violations of the call before it::

   [ERROR DRT-1231] Pin u_scheduler.deficit\[107\]$_SDFFE_PN0P_/SE does not have access point
       Completing 60% with 557 violations.
   ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 557 violations.
   ...
   [ERROR DRT-1231] Pin u_regs.share\[159\]$_SDFFE_PN0P_/SI does not have access point
   ...
       Completing 10% with 1426 violations.

The router kept its own copy of the block with the partial routes and markers
of the aborted iteration, and the wires destroyed in the database between the
calls never reached it. The third call went from 2,515 violations through
1,531 and 1,509 to 1,428 and ended at 1,426. The two pins are the scan enable
(``net14757``) and scan input (``_02148_``) of two flops that the repair did
not touch. Over the first flop, in the abutting row, the repair placed a new
buffer (``load_slew18277``). Within 1.5 um of the second flop no cell changed,
so the cause of its stop is not known.

``post_route.tcl`` now calls ``detailed_route`` once. On ``DRT-1231`` it maps
each named pin to its net, writes the names to ``access_stop.txt`` and stops,
and ``post-route-round`` starts the round again from its input database in a
fresh session. The nets named so far (``access_nets.txt``, passed as
``POST_ROUTE_ACCESS_NETS``) lose their wires together with the changed nets.
After ``POST_ROUTE_ACCESS_RETRIES`` restarts (2), or when a stop names no new
net, a last session destroys the wire of every signal net and routes from the
guides, while clock nets keep theirs. A failed session without a parsed
``DRT-1231`` line, a pin on no signal net, or a stop in that last session
fails the round. Each session has its own log (``5_4_post_route.log``, then
``5_4_post_route_2.log`` and so on).

Both levels were run with ``make post-route-eco`` on the clean final
databases of runs 30 and 31 and their SPEF files, 4 threads, in build
folders of their own (runs 35 and 34). On
the classifier the first two sessions stopped on the same two pins as before,
and the third routed clean::

   post-route: session 1 stopped with DRT-1231 on net14757
   post-route: session 2 stopped with DRT-1231 on _02148_
   [INFO DRT-0199]   Number of violations = 1089.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Its first round left one slew violation (96.4 ps at ``_44949_/A``), and the
second round added 9 buffers on 7 nets and routed without a stop. On the
slice one round of 10 slew and 2 hold buffers routed without a stop.

.. list-table::
   :header-rows: 1

   * - level
     - rounds
     - sessions
     - added
     - resized
     - moved
     - nets rerouted
     - routing markers
     - run time
   * - ``dfs_classifier``, 29,098 cells
     - 2
     - 3, then 1
     - 108 (0.371%)
     - 1 (0.003%)
     - 0
     - 171 and 2, then 16
     - 0, 0
     - 51 min 14 s
   * - ``dfs_slice``, 36,148 cells
     - 1
     - 1
     - 12 (0.033%)
     - 0
     - 0
     - 21
     - 0
     - 32 min 3 s

.. list-table::
   :header-rows: 1

   * - figure
     - classifier before
     - classifier after
     - slice before
     - slice after
   * - setup WNS, SS (ps)
     - 59.7
     - 59.8
     - 15.5
     - 15.0
   * - hold WNS, SS (ps)
     - 19.4
     - 18.9
     - 16.0
     - 15.9
   * - setup WNS, FF (ps)
     - 210.9
     - 211.9
     - 185.8
     - 185.8
   * - hold WNS, FF (ps)
     - 3.8
     - 3.8
     - 1.5
     - 3.3
   * - worst data slew (ps)
     - 101.3
     - 85.4
     - 91.7
     - 85.4
   * - violating endpoints, setup / hold / slew
     - 0 / 0 / 60
     - 0 / 0 / 0
     - 0 / 0 / 14
     - 0 / 0 / 0

Sign-off's timing groups were run on the classifier's result, with the
configuration's ``eco`` and ``base`` entries set on the command line to the
run's folder and the clean database (``signoff run
signoff/dfs_classifier_eco.toml --only slack,electrical,clocks -D eco=... -D
base=...``)::

   PASS  electrical   13 of 13 items passed, 71 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  clocks       10 of 10 items passed, 145 s
   figures: period_ns=0.941 setup_slack_ns=0.059466 hold_slack_ns=0.003809

No other sign-off check was run, on either level.

No antenna net was reported on either level. Neither run needed the last
session that destroys every signal wire, so it is untested on a real
database. The restart loop was seen to stop on a failed session without a
named net, and on a stop in the last session, with a stand-in for the flow
call. The parsing of ``DRT-1231`` was seen to reject a line in another
wording only outside the flow.

In the rebuild of both revisions (runs 39 to 42, record *Rebuild of both
revisions*) no detailed route of the stage stopped on a pin without access
point, so every round routed in one session. The fallback that destroys
every signal wire has therefore still not run on a real database.
