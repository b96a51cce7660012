Make signoff from one checkout
==============================

Runs 48 to 54 are ``make signoff`` from a fresh clone of the repository
with an empty build folder, started in the background at the start of a
session: run 48 at commit 13228ef, runs 49 to 54 at commit 4c7acfd.

Run 48: the top's step drew its picture before it was built
-----------------------------------------------------------

At 13228ef the two partitions built in 47 minutes (slice and classifier side
by side, 8 and 4 threads). The top's step then failed after its views::

   dfs_top/views: done in 1.6 min
   [ERROR ORD-0007] .../build/dfs_top/final.odb does not exist.
   [ERROR GUI-0070] ORD-0007
   make[3]: *** [Makefile:361: top-image] Error 2

The step ran ``make top-final top-image`` inside the jobserver of
``make -j 3`` (the base top beside the partitions' two ECO rounds, since
commit ed955c3), so the picture was started beside the build instead of
after it. The partitions' steps already ran ``-j 1``. The run was stopped.

Its partitions are not bit-identical to runs 36 and 37, although no input
of theirs changed: the netlists differ in net numbering from the detailed
route on, and the flow's extracted setup at SS was +18.0 ps (slice) against
+17.6 ps in run 36. Run 49 differed from run 48 in the same way (+17.2 ps),
and the classifier's global routes differed too. A rebuild therefore
reproduces the figures within about 1 ps, not bit for bit.

Commit 4c7acfd: every step without the jobserver
------------------------------------------------

Every step of ``make signoff`` now runs its targets in a make of its own
with ``-j 1``. The sign-off runs also moved next to the builds, so that
about 14 threads stay busy:

- the base partitions side by side (8 and 4 threads);
- the base top (8) beside the partitions' ECO rounds (3 each), then beside
  the four partitions' sign-off runs (6);
- the top's ECO round (8) beside the base top's sign-off run (6);
- the ECO top's sign-off run (7) beside the project's checks of both
  revisions.

Runs 49 to 52: the partitions, both revisions
---------------------------------------------

Started at 01:56. The partitions built by 02:39, their ECO rounds by 04:08
(the slice's incremental route stopped twice on DRT-1231, a pin without
access point, on nets ``_02023_`` and ``net16469``, the second at the scan
input of ``u_regs.perf_accept_clear``; its third session, with those nets'
wires destroyed too, routed clean), and the four sign-off runs ended by 04:46::

   PASS build-dfs_classifier
   PASS build-dfs_slice
   PASS build-dfs_classifier_eco
   PASS build-dfs_slice_eco
   PASS signoff-dfs_slice
   PASS signoff-dfs_slice_eco
   PASS signoff-dfs_classifier
   PASS signoff-dfs_classifier_eco

::

   SIGNOFF PASS dfs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no locked limits beside
it; ``levels`` has no lower level to read at a partition.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``dfs_slice`` (49)
     - ``dfs_slice_eco`` (51)
     - ``dfs_classifier`` (50)
     - ``dfs_classifier_eco`` (52)
   * - setup WNS at SS, func (ps)
     - +17.2
     - +17.2
     - +64.5
     - +64.4
   * - hold WNS at FF (ps), uncertainty
     - +6.0, 5 ps
     - +2.3, 10 ps
     - +9.3, 5 ps
     - +3.3, 10 ps
   * - worst data transition (ps), limit
     - 92.6, 120
     - 85.1, 90
     - 106.1, 120
     - 87.8, 90
   * - worst register clock pin at TT (ps)
     - 46.5
     - 46.5
     - 47.0
     - 47.0
   * - port registers around their mean (ps), limit 47.05
     - 17.9
     - 17.7
     - 16.2
     - 16.4
   * - static IR drop, worst rail
     - 0.64%
     - 0.64%
     - 0.55%
     - 0.55%
   * - placed cells
     - 36,148
     - 36,169
     - 29,097
     - 29,198
   * - ECO cells added or resized, moved
     - -
     - 21 added (0.058%), 0 moved
     - -
     - 101 added, 2 resized (0.354%), 1 moved (0.003%)
   * - mutants caught
     - 26 of 30
     - same RTL
     - 27 of 30
     - same RTL

Against runs 36, 37, 39 and 40 the slice lost 0.4 ps of setup and the
classifier gained 8.3 ps; the classifier's ECO needed one round instead of
two.

Run 53: the base top's detailed route
-------------------------------------

The top's synthesis, floorplan, placement and tree took 7 minutes, and its
global route and hold split ended at 02:50. Its detailed route then left one
short from the 35th iteration on, where run 43 had reached none at the 33rd::

   violation type: Short
       srcs: net:VSS net:net10233
       bbox = (209.1240, 183.0430) - (209.1420, 183.0770) on Layer M3

``net10233`` is driven by ``place10235`` (BUFx5, at 214.8, 176.0 um) and
loads seven gates between 216 and 219 um at 177 to 180 um, under the north
edge; the short is on M3 beside a ``VSS`` via stack of the grid. The
router's stubborn-tile iterations there took up to 16 minutes each (the
43rd: 15 min 51 s), against 1.5 to 4.5 minutes before, so the stage ran
for over two hours. The flow's limit is 64 iterations.

The run was stopped at 05:51 in the route's 56th iteration, still with the
one short; the 52nd iteration alone took over an hour, and the stage had
run for three hours. In run 43 the same place held the
last shorts too (``_0220_`` against ``VDD`` at 210.0, 184.9 um on M3 after
the 25th and 30th iterations), and they cleared at the 33rd. In run 53 the
25th iteration's report has six of its seven shorts within 1.7 um of that
strap pair (x = 208.7 to 210.4 um, y = 181 to 186 um):

::

   violation type: Short  srcs: net:_3462_ net:VDD     (210.1680, 181.1530) on Layer M3
   violation type: Short  srcs: net:VDD net:net12183   (210.0600, 182.2330) on Layer M3
   violation type: Short  srcs: net:VDD net:net13945   (210.1320, 183.8530) on Layer M3
   violation type: Short  srcs: net:VSS net:net12611   (209.0160, 183.0430) on Layer M3
   violation type: Short  srcs: net:VSS net:net10233   (209.0880, 183.0430) on Layer M3
   violation type: Short  srcs: net:_4479_ net:VDD     (210.2760, 185.4730) on Layer M3

The top's grid joins every M2 rail to the M7 straps (pitch 10.8 um, a VDD
and a VSS strap 0.576 um apart) with a via stack, so no M3 or M4 track is
free under a strap pair, and 745 of the 3,646 cells of the north strip
stand under one (run 53 after placement). The pair above the classifier's
north edge has the densest logic under it. Since placement and routing are
not bit-reproducible from one clone to the next, the router may or may not
clear these shorts in a given build.

Run 54: strap blockages in the north strip (trial, off by default)
------------------------------------------------------------------

In a clone at 46004d5 on the partitions of runs 49 and 50 (the same
scripts as ``TOP_STRAP_BLOCKAGES=1`` now), soft placement
blockages under the 37 strap pairs of the north strip (from the global
placer's hook, removed after global placement) left 340 of the strip's
3,103 cells under a strap, against 745 of 3,646. The flow's setup after
the tree was -20.8 ps at SS against -9.2 ps in run 53, and after the global
route step -43.7 ps against -63.3 ps (both with the flow SDC's free
``scan_en`` paths and the 30 ps margin at the partitions' clock pins).

Its hold split then crashed on the first delay cell::

   hold_split: delay cell at u_lane_capture.smp_q[44]$_DFF_P_/D (1.578, 122.163) on SDFHx1_ASAP7_75t_L
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

``insert_buffer`` legalizes each new cell with the detailed placer, which a
``detailed_placement`` call sets up. The hold split calls it after removing
hold buffers, and runs 43 and 53 each removed some (1 and 24) before their
delay cells (4 and 61), so the crash never showed; run 54 removed none. The
crash does not depend on the blockages: it stayed with them removed and
with the delay cell moved 2 um into the core. ``hold_split.tcl`` now runs
``detailed_placement`` at the start of each round of delay cells. On run
54's global routes it then moved nothing (total displacement 0.0 um) and
placed 2 delay cells::

   hold_split: 0 hold buffers on setup-critical paths removed, 2 delay cells at endpoints, 115 endpoints under the 22 ps hold margin

Run 54's detailed route then converged at the 21st iteration, and the whole
route stage took 35.5 minutes at 6 threads, against about 70 minutes at 8
in run 43 and three hours without an end in run 53::

   violations by iteration: 4666 816 772 97 31 28 28 12 4 4 4 2 2 1 1 1 1 1 1 1 1 0
   violations after iteration 21: 0
   wire length 222900 um, vias 130676
   dfs_top/route: done in 35.5 min

Its final stage then took 16.1 minutes (run 43: about 64), and ``signoff``
on it, with the sign-off folders of runs 49 and 50 linked in for the levels
check, passed::

   SIGNOFF PASS dfs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with setup at SS +37.5 ps (run 43: +22.2), hold at FF +1.2 ps (+5.4), worst
data transition 111.7 ps at ``place10506/A`` (110.8), worst register clock
pin 20.9 ps at TT, port registers within 12.0 ps of their mean (22.8),
static IR drop 1.55%, 11,999 placed cells, and ``record`` within 2% of
run 43's figures. Its ECO revision was not built. One build is no proof
that the blockages cure the stubborn shorts, and its hold at FF has less
margin than run 43's. The blockages are in the repository as a trial, off
unless ``make TOP_STRAP_BLOCKAGES=1`` (``flow/dfs_top/strap_blockages.tcl``),
so that run 54 can be built again; the flow as released does not use them.
