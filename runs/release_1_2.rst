Release 1.2
===========

Release 1.1 (498eb94) passed every step of ``make signoff`` on the machine
that recorded ``runs/signoff.csv``. A clean rebuild of the same build inputs
on another machine of the same kind (Debian 13.6, kernel 6.18.44, AMD EPYC
family 25 model 1, 15 cores), at an 18-character path with an empty build
folder, ended with status 2 after 3 h 41 min::

   SIGNOFF PASS dfs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_classifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL dfs_slice_eco (not signed off): 29 passed; failed: record
     fail eco_added_resized_pct: 0.075115, recorded as 0.069551 (within 0.00139)
   SIGNOFF FAIL dfs_classifier_eco (not signed off): 29 passed; failed: record
     fail eco_added_resized_pct: 0.45637, recorded as 0.44265 (within 0.00885)
     fail eco_moved_pct: 0, recorded as 0.0034314 (within 6.86e-05)
   SIGNOFF FAIL dfs_top_eco (not signed off): 28 passed; failed: electrical, levels, record
     fail slew/func/SS: 1 pins over; worst clkbuf_leaf_31_clk_north_part_1/A 0.09379 ns (at most 0.09)
     fail slew/func/TT: 1 pins over; worst clkbuf_leaf_31_clk_north_part_1/A 0.09024 ns (at most 0.09)
     fail eco_added_resized_pct: 2.4448, recorded as 2.2888 (within 0.0458)
     fail eco_moved_pct: 0.032597, recorded as 0.049221 (within 0.000984)

The other 37 steps passed there, flat timing among them (base +14.1 / +6.0
ps, ECO +13.0 / +5.3 ps). That rebuild's figures, its clock net and its
stage fingerprints are quoted below from its report; its databases were not
available here. Release 1.2 has no RTL change and no new function.

Cause 1: a split leaf fed from far away
---------------------------------------

In that rebuild's base top, ``clkbuf_leaf_31_clk_north_part_1/A`` read
94.9 ps at SS (limit 120 ps), so the ECO revision, which keeps the tree,
could not meet 90 ps. The top's post-tree hook splits a leaf wider than
30 um, and it fed every part from the leaf's own parent net, placing the
part at the centre of its sinks: 52 um from its driver
``clkbuf_2_0__f_clk_north``, whose seven other loads lay within 15 um.
Nothing after the split looked at the parent net.

The same fault stands in this machine's builds, where it did not break the
limit. On release 1.1's top placement (run 93's ``3_place`` database),
the hook with the new feed rule (below) reports the parts that the old rule
fed from the parent net::

   cts_post: clkbuf_leaf_14_clk_north_part_1 fed from clknet_2_3__leaf_clk_north, 9.1 um away
   cts_post: clkbuf_2_1__f_clk_north_part_1 fed from clknet_0_clk_north, 12.9 um away
   cts_post: clkbuf_2_3__f_clk_north_part_1 fed from clknet_0_clk_north, 32.8 um away
   cts_post: clkbuf_2_3__f_clk_north_part_2 fed from clknet_0_clk_north, 53.3 um away, through a repeater
   cts_post: 3 leaves wider than 30 um split, 4 leaf buffers added

Fix (``flow/dfs_top/cts_post.tcl``): a part is fed from the net of the
parent's level whose driver is nearest to the part, so it keeps the leaf's
depth in the tree; where even that driver lies farther than the tree
builder's buffer distance (40 um, ``DFS_SPLIT_FEED_REACH``), the part gets
a repeater halfway to it. The plan's *Clocking* section now sets one tree
target for every level: no clock pin above 80 ps at SS in the routed base
build, 10 ps under the ECO's 90 ps.

Cause 2: the classifier's port repeater
---------------------------------------

The classifier's port buffer drove its repeater and a delay buffer of the
tree (``delaybuf_3_core_clk``); only the root's branch hung behind the
repeater (run 92's final database)::

   clknet_port_core_clk      driver clkbuf_port_core_clk (26.1, 1.1)
                             loads  clkbuf_port_core_clk_repeater (21.6, 49.1), delaybuf_3_core_clk (25.3, 41.3)
   clknet_port_core_clk_far  driver clkbuf_port_core_clk_repeater
                             loads  clkbuf_0_core_clk (17.2, 96.9)

The tree builder balanced both branches from the port, so the branch ahead
of the repeater was clocked a repeater's delay early, and the port
registers' spread rose from 19.3 to 36.6 ps (limit 47.05 ps). Fix
(``flow/scripts/cts_post.tcl``): every load of the port buffer goes behind
the repeater. On run 92's placement the hook reports::

   cts_post: 2 loads of core_clk on a repeater, 1 of them beyond 80 um

Clock-pin slew as a build figure
--------------------------------

Every stage report written by ``write_timing_summary`` (the tree stage's
``cts_timing.txt``, the global-route and final reports) now gives the worst
input slew on a clock net at SS with its pin, and every post-route and ECO
round writes it to its ``report.txt`` (``worst_clock_pin_slew_after_ps``).
On release 1.1's placements, with the fixes, the tree stage reports
(placement parasitics)::

   dfs_top:        worst clock-pin slew at SS 72.8 at clk_trunk_riser_0/A; next 64.0 at clk_south_1_1_buffer/A; 1453 clock-net load pins
   dfs_classifier: worst clock-pin slew at SS 62.4 at clkbuf_leaf_14_u_scheduler.deficit_clk/A; next 62.1 at clkbuf_leaf_15_u_scheduler.deficit_clk/A; 3635 clock-net load pins

Cause 3: builds that follow the machine
---------------------------------------

Stage fingerprints (``flow/scripts/fingerprints.py``: OpenROAD ``read_db``
then ``write_def`` on one thread; SHA-256 of the DEF, of its sorted
``COMPONENTS`` lines and of its sorted ``NETS`` lines) of release 1.1's
release run here (runs 91 and 92, ``/var/cache/rel-116``) against the
rebuild's:

.. list-table::
   :header-rows: 1

   * - level
     - stages equal in all three hashes
     - first differing stage
     - what differs there
   * - dfs_slice
     - 1_synth to 3_5_place_dp
     - 4_1_cts
     - the DEF and the sorted ``NETS`` lines; the sorted ``COMPONENTS``
       lines are equal, at 4_1_cts and at every later stage to 6_final
       (same cells, masters and places), while the wires differ from
       5_2_route on (156,142 um there, 156,173 um here)
   * - dfs_classifier
     - 1_synth to 4_1_cts
     - 5_1_grt
     - content: components and nets (the repair after global route placed
       other cells)

So both partitions entered their first differing stage from byte-equal
DEFs, and the slice's tree stage produced the same cells in the same places
with other net lines. A ``NETS`` line lists a net's pins in the order in
which they were connected, so a line can differ in pin order alone; which
it is could not be told without that rebuild's DEF.

What was tried on this machine, each from a copy of runs 91 and 92's
databases at another 18-character path, re-running the slice's tree stage
(``4_1_cts``, 8 threads) and the classifier's global route stage
(``5_1_grt``, 4 threads) with release 1.1's flow command:

.. list-table::
   :header-rows: 1

   * - case
     - slice 4_1_cts DEF
     - classifier 5_1_grt DEF
   * - release run (runs 91, 92)
     - ce16dd5336644048
     - 2a4a3536ccaa6db2
   * - same environment, other path of 18 characters
     - ce16dd5336644048
     - 2a4a3536ccaa6db2
   * - 320 more bytes of environment, another ``HOME``, another ``TERM``
     - ce16dd5336644048
     - 2a4a3536ccaa6db2
   * - stack limit 512 MB (the kernel places memory mappings 384 MB lower)
     - ce16dd5336644048
     - not run
   * - ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=33554432`` (blocks under
       32 MB from the heap, not from their own mappings), on a machine
       loaded with 27 other threads
     - ce16dd5336644048
     - not run

None of these moved the slice's tree stage or the classifier's global
route on this machine. The path's length did move them (DR-36: clones at
paths of other lengths built other slices from ``3_3_place_gp`` on). The
two machines differ in their kernel (7.3.0 here, 6.18.44 there) and in the
caller's environment (39 variables and 1,336 bytes here, 40 and 1,340
there); processor model, microcode, glibc 2.41, stack and open-file limits
are the same. The cause of the difference between machines was not found.

Fix: every tool run that writes a database goes through
``flow/scripts/pinned.sh``. It binds the checkout at one fixed path
(``/tmp/gentian-root``) in a private mount namespace and rewrites every
argument that names the checkout to it, so paths, the working folder and
``file normalize`` see the same string at any checkout path; it runs the
tool in a fixed environment of eleven variables with fixed values (``env
-i``), with fixed stack and open-file limits and address randomization
off. This removes the dependence on the checkout path that release 1.1
had (DR-36) and every input from the caller's environment. It was chosen
over a fixed-length link because a link leaves the real path in the
working folder and in every path that Tcl normalizes. Where the kernel
refuses a mount namespace, the run goes on at the checkout's own path and
says so on its error output. It does not address the kernel.

Two clones at other paths and environments
------------------------------------------

Both started from commit f4fc388 at 23:29 on 2026-12-28, on this machine,
side by side:

- clone A, ``/var/cache/rec-122`` (18 characters), from the working shell
  (39 variables, 1,336 bytes): ``make signoff SIGNOFF_RECORD=--record``,
  the renewal (below);
- clone B, ``/var/cache/gentian-demo/clone-b-pathln40`` (40 characters),
  from a shell with a 320-byte variable more, ``HOME=/tmp/home-b``,
  ``TERM=dumb`` and ``PYTHONHASHSEED=123`` (1,760 bytes): ``make -j 2
  signoff-build-dfs_slice signoff-build-dfs_classifier`` (both PASS, 53
  min), then ``make -j 2 signoff-build-eco-dfs_slice
  signoff-build-eco-dfs_classifier``.

``fingerprints.py write`` on both build folders and ``compare``::

   fingerprints: 34 stage databases equal the recorded list up to the first difference of each level

that is, every stage database of both base partitions, ``1_synth`` to
``6_final`` and ``final``, is equal in all three hashes in the two clones.
Against release 1.1's release run (runs 91 and 92, checkout path of 18
characters, before the pinning), the slice is equal through ``5_1_grt``
and differs from ``5_2_route`` on in its wires only (sorted components
equal), and the classifier differs from ``4_1_cts`` on, where its port
repeater now takes every load (cause 2)::

   fingerprints: dfs_slice: first differing stage 5_2_route, in content (def 0fd953be025671ad against recorded f5187436684bfb4b)
   fingerprints: dfs_classifier: first differing stage 4_1_cts, in content (def a62375eb9b14643d against recorded 2112e005269afd58)

The renewal: runs 97 to 102
---------------------------

Clone A's ``make signoff SIGNOFF_RECORD=--record`` (f4fc388, started
23:29) built both base partitions (PASS) and then failed two steps, and it
was stopped at 01:05:

- ``build-dfs_slice_eco``: the kernel's out-of-memory killer ended the ECO
  round's ``openroad`` at 12.4 GB resident. Clone B's two ECO rounds and the
  clock-slew measurements ran beside the renewal's top and ECO rounds, which
  oversubscribed the machine's 47 GB. Clone B's ECO rounds were stopped
  with it; its classifier ECO round had ended.
- ``build-dfs_top``: the top's post-route round read the partitions' views
  from ``build/dfs_top/post_route/round1/views``, which does not exist.
  ``DFS_VIEWS`` had reached the tool through the environment, which the
  pinned run no longer passes. ``flow/post_route.mk`` now names the
  settings that its callers give in the environment (views, partition
  GDS, held setup, port buffers) on the tool's command line (aa37a2b).

``make signoff SIGNOFF_RECORD=--record`` then ran again in clone A at
aa37a2b from 01:06, with nothing else on the machine. It kept the stages
whose inputs had not changed (both base partitions, and the top through
routing) and built the rest again; it is therefore not one clean run, and
the release run (a fresh clone) is the clean confirmation.

Runs 97 to 102 are its six sign-off runs (``dfs_slice``,
``dfs_classifier``, ``dfs_top``, then the three ECO revisions), all with
``--record``, so ``record`` was not applied; ``runs/signoff.csv`` is the
file that they wrote. Figures are the sign-off runs' (setup at SS and hold
at FF in ``func``, port registers around their mean at the worst corner,
the worst data transition of ``electrical`` at SS); the worst clock-pin
slew is ``flow/scripts/clock_slew.tcl`` on each final database with that
sign-off run's SS parasitics. Release 1.1 is runs 91 to 96 (this machine),
measured the same way; the rebuild column is that other machine's report.

.. list-table::
   :header-rows: 1

   * - configuration
     - figure
     - release 1.1, runs 91 to 96
     - rebuild of release 1.1 elsewhere
     - release 1.2 renewal, runs 97 to 102
   * - dfs_slice
     - setup / hold
     - +15.4 / +6.1 ps
     - +14.2 / +6.0 ps
     - +12.2 / +6.0 ps
   * - dfs_slice
     - worst clock-pin slew at SS
     - 73.3 ps, ``clkbuf_leaf_0_core_clk_regs/A``
     - 76.0 ps, ``clkbuf_leaf_70_core_clk_regs/A``
     - 77.5 ps, ``clkbuf_leaf_70_core_clk_regs/A``
   * - dfs_classifier
     - setup / hold
     - +68.7 / +5.4 ps
     - +69.6 / +6.0 ps
     - +61.5 / +9.6 ps
   * - dfs_classifier
     - port registers' spread
     - 35.8 ps
     - not reported
     - 16.7 ps
   * - dfs_classifier
     - worst clock-pin slew at SS
     - 71.2 ps, ``clkbuf_leaf_14_u_scheduler.deficit_clk/A``
     - 68.9 ps, same pin
     - 71.3 ps, same pin
   * - dfs_top
     - setup / hold
     - +22.4 / +6.3 ps
     - +19.7 / +6.5 ps
     - +18.9 / +6.1 ps
   * - dfs_top
     - worst clock-pin slew at SS
     - 60.1 ps, ``u_classifier/core_clk``
     - 94.9 ps, ``clkbuf_leaf_31_clk_north_part_1/A``
     - 78.0 ps, ``u_slice3/core_clk``
   * - dfs_slice_eco
     - setup / hold; cells added or resized
     - +14.9 / +4.8 ps; 0.070%
     - 0.075%
     - +11.2 / +4.7 ps; 0.081%
   * - dfs_slice_eco
     - worst clock-pin slew at SS; worst transition
     - 73.3 ps; 85.3 ps
     - not reported
     - 77.7 ps; 85.3 ps
   * - dfs_classifier_eco
     - setup / hold; cells added or resized, moved
     - +68.7 / +4.9 ps; 0.443%, 0.003%
     - 0.456%, 0%
     - +61.6 / +4.6 ps; 0.327%, 0%
   * - dfs_classifier_eco
     - port registers' spread; worst clock-pin slew at SS; worst transition
     - 36.6 ps; 72.1 ps; 85.5 ps
     - not reported
     - 16.5 ps; 71.2 ps; 86.0 ps
   * - dfs_top_eco
     - setup / hold; cells added or resized, moved
     - +16.2 / +6.3 ps; 2.289%, 0.049%
     - 2.445%, 0.033%; ``electrical`` failed
     - +18.6 / +2.9 ps; 2.850%, 0.041%
   * - dfs_top_eco
     - worst clock-pin slew at SS; worst transition
     - 60.1 ps; 81.6 ps
     - 93.8 ps, ``clkbuf_leaf_31_clk_north_part_1/A``; not reported
     - 72.6 ps, ``u_slice0/core_clk``; 82.4 ps

Flat timing (``make flat-timing``, ``flat-timing-eco``), reg-to-reg: base
setup at SS +12.1 ps and hold at FF +6.0 ps; ECO +11.1 ps and +4.7 ps (at
10 ps); between levels +33.2 / +25.2 ps and +33.5 / +21.3 ps.

The top's partition clock pins read 78.0 ps (``u_slice3``) and 76.5 ps
(``u_slice0``) at SS, against 60.1 ps in release 1.1, 2 ps under the plan's
80 ps tree target. The slice's tree leaves read 77.5 ps. Both stay under
the ECO's 90 ps.

The cause of the top's rise was read in a later session from the final
databases of runs 99 and 93 (DEF of each, one thread) and their SS
parasitics. The two nets that reach the partition clock pins have the same
drivers and loads in the same places in both:
``clkbuf_1_1_1_clk_south`` drives ``u_slice2``, ``u_slice3`` and
``u_classifier``, ``clkbuf_1_0_1_clk_south`` drives ``u_slice0`` and
``u_slice1``, and neither net carries a non-default rule (24 nets of the top
do, the roots and trunks). In run 99, ``clknet_1_1_1_clk_south`` runs on M4
as in run 93, but ``net9704`` (``u_slice3/cfg_in_wdata[8]``) lies on the
adjacent M4 track for 52 um and ``net10813`` (``u_slice2/cfg_in_rdata[7]``)
for 33 um::

   clknet_1_1_1_clk_south   run 99: 28.3 fF (coupling 17.3 fF), 3.80 kOhm   run 93: 22.7 fF (coupling 9.1 fF), 3.83 kOhm
   clknet_1_0_1_clk_south   run 99: 19.0 fF, 2.50 kOhm (M2, M3, M4)          run 93: 13.9 fF, 1.13 kOhm (M6, M4)

   worst input slews on clock nets at SS (ps), run 99      run 93
     78.0 u_slice3/core_clk                                 60.1 u_classifier/core_clk
     76.5 u_slice0/core_clk                                 59.3 u_slice3/core_clk
     69.0 u_classifier/core_clk                             59.1 clk_south_1_1_buffer/A

A double-spacing rule and a lowest layer of M5 on the nets that reach the
partition clock pins would bound both; release 1.2's build was renewed
before the cause was read, so the fix is left to a later release (DR-46).

The second attempt ran from 01:06 to 03:30 (2 h 24 min, with the stages
kept from the first) and ended with status 0: all 43 steps PASS, every
configuration SIGNOFF PASS with ``record`` not applicable (renewing)::

   SIGNOFF PASS dfs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dfs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its last step wrote the build's fingerprints (60 stage databases), which
had no committed list to meet yet::

   fingerprints: cannot compare: [Errno 2] No such file or directory: 'runs/fingerprints.csv'

That list is now ``runs/fingerprints.csv`` (generated by
``flow/scripts/fingerprints.py write``). Clone B's stage databases,
including its classifier ECO round (its slice ECO round was stopped, see
above), against it::

   fingerprints: 38 stage databases equal the recorded list up to the first difference of each level

The top's ECO round in clone A ran by hand (``make eco-dfs_top``, 02:01 to
02:53) beside the partitions' sign-off runs, which the signoff make would
otherwise have waited for; ``make signoff`` then found it up to date.

The test command, ``bash .ci/run`` with an empty home folder, passed on a
fresh clone of 11128f2 (build inputs those of aa37a2b) in 16 min 18 s,
including the cases of ``tests/flow_scripts/run.sh`` for the restart
script and the fingerprint comparison.

The release run: runs 103 to 108
--------------------------------

One ``make signoff`` from a fresh clone of 7082eac (build inputs those of
aa37a2b, the renewal's), at ``/var/cache/gentian-release-1-2-clean-run``
(40 characters; the renewal's clone had 18), with an empty build folder and
the locked limits beside it, on the machine of runs 97 to 102. It was
started by this script, from a shell with another ``HOME``, another value of
``LANG``, a ``TZ`` and a 768-byte variable that the renewal's shell did not
have (41 variables and 2,166 bytes, against 39 and 1,336)::

   cd /var/cache/gentian-release-1-2-clean-run
   export HOME=/var/cache/rel-home-122
   export LANG=en_US.UTF-8
   export TZ=Europe/Berlin
   export GENTIAN_RELEASE_EXTRA='release-1.2-run-0123456789abcdef...'   # 768 bytes
   time make signoff

Nothing else ran on the machine beside it except single-threaded reads of
its finished stage databases (``fingerprints.py write -j 1``, three times,
to see early where it stood). It ran from 04:07 to 07:41 on 2026-12-29
(3 h 34 min) and ended with status 0. All 43 steps passed, and every
configuration gave SIGNOFF PASS with ``record`` applied and passed::

   SIGNOFF PASS dfs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_classifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dfs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_classifier_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its last step compared the build's stage fingerprints with the committed
list::

   fingerprints: 60 stage databases of build in build/signoff_make/fingerprints.csv
   fingerprints: all 60 stage databases equal the recorded list

The build's list is byte-equal to ``runs/fingerprints.csv`` (``cmp``), so
the committed list is also the release run's. Every stage database of
every level and both revisions, ``1_synth`` to the top's ECO rounds and
final database, is equal in all three hashes between the clone at 18
characters (renewal) and the one at 40 (release run), started from shells
with different environments. This completes what clone B showed for the
base partitions and the classifier's ECO round.

Runs 103 to 108 are its six sign-off runs. Their figures equal runs 97 to
102's (setup at SS / hold at FF in ``func``: slice +12.2 / +6.0 ps,
classifier +61.5 / +9.6 ps, top +18.9 / +6.1 ps; ECO +11.2 / +4.7,
+61.6 / +4.6, +18.6 / +2.9 ps; cells added or resized 0.081%, 0.327%,
2.850%, top moved 0.041%; port registers' spread 18.9, 16.7, 23.2 ps and
19.1, 16.5, 23.5 ps; worst data transition at SS 87.5, 106.4, 101.8 ps
and 85.3, 86.0, 82.4 ps). Flat timing, reg-to-reg in ``func``: base setup
+12.1 ps at SS and hold +6.0 ps at FF, ECO +11.1 and +4.7 ps.
``flow/scripts/clock_slew.tcl`` on its six final databases with each
sign-off run's SS parasitics gives the worst clock-pin slew at SS as for
runs 97 to 102::

   dfs_slice            77.5 clkbuf_leaf_70_core_clk_regs/A
   dfs_classifier       71.3 clkbuf_leaf_14_u_scheduler.deficit_clk/A
   dfs_top              78.0 u_slice3/core_clk
   dfs_slice_eco        77.7 clkbuf_leaf_70_core_clk_regs/A
   dfs_classifier_eco   71.2 clkbuf_leaf_14_u_scheduler.deficit_clk/A
   dfs_top_eco          72.6 u_slice0/core_clk

``make handoff`` then ran in the same clone and shell from 07:41 to 07:53
(12 min, status 0): both revisions of every level, 16 files each (GDS,
abstract, netlist, Liberty and SPEF at three corners, each mode's SDC at
three corners, the sign-off report). Beside it, the test command ran on
another fresh clone of 7082eac, ``env -i`` with only ``PATH``,
``PDK_ROOT``, ``PDK``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``::

   ci: every check passed
   real    12m26.617s

Partition views at the top
--------------------------

The flow's tool notes were corrected after this release's build was
renewed: with several corners loaded, a partition's fast timing view gets
the slow clock-to-output and hides hold misses at the top, and
``write_timing_model`` counts the clock port's driving cell into every arc.
``flow/dfs_top/views.tcl`` already writes each corner in a session of its
own, from a copy of the SDC without ``set_driving_cell``. In the release
run's views (``build/dfs_top/views``), the first clock-to-output entry of
each partition reads, at fast, typ and slow::

   dfs_slice        254.5  313.1  417.5 ps
   dfs_classifier   244.9  299.2  393.3 ps

and none of the six view SDCs sets a driving cell. Flat timing, which links
the partitions' netlists rather than their views, gave +6.0 ps of hold at
FF (base) and +4.7 ps (ECO), as above.

Not run
-------

- A build on another machine: whether the pinned runs repeat there is not
  known; the difference between the machines was not explained (cause 3).
- ``make handoff`` writes views through tool runs that are not pinned;
  it writes no database that a later stage reads.
- DR-46 (the top's partition clock nets without a spacing rule) is not
  fixed in this release.
