# Gentian-DFS

Gentian-DFS is the zero-wait DFS background radar detector of a tri-band
Wi-Fi 7 access-point SoC. Four pulse-analysis slices each take two 20 MHz
lanes of complex 12-bit samples at 40 Msps, find pulses against an adaptive
noise floor, time-stamp them and bin the intervals to earlier pulses into
per-channel PRI histograms. The classifier-scheduler reads the histograms,
matches them to radar templates, reports detections and chooses the next
dwell position. The block is built in ASAP7 at 1.0625 GHz (941 ps) with
OpenROAD-flow-scripts, as a top level with four copies of one hardened slice
and one hardened classifier-scheduler, 22 SRAMs in all.

![dfs_top routed, run 111](runs/dfs_top_final.png)

The specification is in [doc/](doc/index.rst): the design plan with its
floorplan and clocking, the interfaces and registers, the slice units, the
design review and the integration notes.

## Status

Release 1.3 (build inputs of commit 63a43c3; every release 1.3 figure is
of that build, runs 109 to 120) changes the RTL of the slice and the top:
a `HIST_DATA` read holds off its bank's increments and no longer waits on binning (DR-47), the report
merge's readies are low while it is in reset (DR-27, fixed), and the event
queue's intake assertion is back. Both revisions of every level were built
again and `signoff` gave SIGNOFF PASS on all six configurations with
`--record`, renewing `runs/signoff.csv` (runs 109 to 114, record *Release
1.3* in [runs/](runs/index.rst)): setup at SS +15.7, +61.5 and +21.2 ps,
hold +6.4, +9.6 and +5.6 ps (slice, classifier, top); ECO +15.7, +61.6 and
+16.8 ps, hold +5.2, +4.6 and +5.9 ps. These were `make signoff`'s steps
started one by one, not one `make signoff`. The project's own checks all
passed on this build, the top's among them: its trial ECO (2.706% of
cells added or resized, 0.034% moved), the flat timing of both revisions
(func SS setup +15.7 and +15.7 ps, FF hold +6.4 and +5.1 ps) and its two
bad cases, and the ECO revision's layout figures and layout check.
`runs/fingerprints.csv` is renewed from this build. `make signoff` then
ran as one command at commit b0f8012 on the same build folder (runs 115
to 120): it rebuilt nothing, gave SIGNOFF PASS on all six with `record`
applied against the renewed `runs/signoff.csv`, passed all 44 steps in
3 h 40 min, ended with status 0 and found all 60 stage databases equal to
the fingerprint list. Open for release 1.3: no release run from a fresh
clone has been made, and the slice's static drop is close to its limit
(0.98% against 1%, see Open below).
No ECO script or patch was made for these RTL changes, so none is kept.
The tables below are of releases 1.0 to 1.3.

Release 1.0 is commit ed5f4a0 (tag `release-1.0`). `make signoff` from a
fresh clone of it (runs 62 to 67, record *Release 1.0* in
[runs/](runs/index.rst)) gave SIGNOFF PASS on all six configurations, and
the project's own checks passed except the three trial ECOs. A second
`make signoff` of the same build inputs on another machine also gave
SIGNOFF PASS on all six, but the ECO revision's flat setup missed by 0.2 ps
(`flat-timing-eco`) and the base top held its west inputs by 0.6 ps, so that
rebuild is not signed off by the project's own definition. Its lines are
quoted in the record *Release 1.0*.

Release 1.1's build inputs are those of commit 195c418 (unchanged up to
498eb94). It removes the causes of those margins without an RTL change
(record *Release 1.1* in [runs/](runs/index.rst)): hold budgets on the
partition inputs that the top drives, so the slices no longer pad the lane
paths; a 30 ps lead of the west column's clock; hold repair to 6 ps after
routing; a repeater on the classifier's clock wire to its tree root; flow
runs that repeat exactly on one machine; `make signoff` comparing with
`runs/signoff.csv`; a trial ECO that runs the ECO stage's repair; and a
restart of a repair session that stops on RSZ-0074.

Release 1.1 is commit 498eb94 (tag `release-1.1`). Its release run (runs
91 to 96, record *Release 1.1* in [runs/](runs/index.rst)) was `make
signoff` from a fresh clone of 498eb94 at an 18-character path with an
empty build folder, comparing with `runs/signoff.csv`: it ran 3 h 39 min,
gave SIGNOFF PASS on all six configurations with `record` applied, passed
all 43 steps (flat timing at +14.9 ps of setup and +4.8 ps of hold or more
on both revisions) and ended with status 0. `make handoff` then delivered
both revisions of every level from its databases.

A clean rebuild of release 1.1 (`make signoff` from a fresh clone of
f28fdf5, whose build inputs are 498eb94's) on another machine of the same
kind failed, with status 2 after 3 h 41 min (record *Release 1.2*):

```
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
```

The three base configurations passed there, and so did the other 37
steps. So release 1.1 is signed off only on the machine of its record.

Release 1.2 is commit 7082eac (tag `release-1.2`). It removes the causes
without an RTL change (record *Release 1.2* in [runs/](runs/index.rst)):
the top's split clock leaves are fed from the nearest node of their level,
through a repeater past 40 um, under a tree target of 80 ps at SS for every
level; every load of the classifier's clock port buffer hangs behind its
repeater; every tool run that writes a database runs pinned (below); the
restart loops of the post-route and trial ECO stages are one script
(`flow/scripts/restart_session.sh`); and `make signoff` ends with the
build's stage fingerprints against `runs/fingerprints.csv`. Its build
inputs are commit aa37a2b's. `runs/signoff.csv` and `runs/fingerprints.csv`
were renewed from `make signoff SIGNOFF_RECORD=--record` in one clone at
aa37a2b (runs 97 to 102), in a second attempt that kept the stages of a
first one (which failed on an out-of-memory kill and on the top's views,
both explained in the record).

Release 1.2's release run (runs 103 to 108) was `make signoff` from a fresh
clone of 7082eac at a 40-character path (the renewal's had 18), from a
shell with another `HOME`, `LANG` and `TZ` and a 768-byte variable more,
with an empty build folder, comparing with the renewed `runs/signoff.csv`:
it ran 3 h 34 min, gave SIGNOFF PASS on all six configurations with
`record` applied, passed all 43 steps and ended with status 0. All 60 stage
databases of both revisions of every level equal the committed fingerprint
list, which is byte-equal to the list that the run wrote. `make handoff`
then delivered both revisions of every level from its databases, and the
test command (`bash .ci/run`, empty home folder) passed on a fresh
clone of 7082eac (12 min 27 s; `make handoff` 12 min).

The record that release 1.1's release run met was renewed from runs 80 to 85's databases (commit
4aa9ba4), the release run of the same build inputs on a machine that had
replaced the one of runs 74 to 79: there the three ECO revisions had failed
`record`, since that machine built every level with other figures and the
ECO rounds repaired 25, 129 and 279 cells against 31, 119 and 303. Runs 86
to 90, a first release run of 498eb94 on the same machine, passed `record`
on five configurations and were stopped at 14:04, 3 h 47 min in, before
`dfs_top_eco`'s verdict and flat timing had ended. The three builds of
runs 80 to 96 are equal in their DEFs, netlists and parasitics.

| configuration | release 1.0 (ed5f4a0), runs 62 to 67 | release run on the replaced machine, runs 80 to 85 (45970a0) | runs 86 to 90 (498eb94), stopped | release 1.1 (498eb94), runs 91 to 96 | release 1.1 rebuilt on another machine | release 1.2 renewal (aa37a2b), runs 97 to 102 | release 1.2 (7082eac), runs 103 to 108 | release 1.3 (build of 63a43c3), runs 109 to 114, renewing / runs 115 to 120 |
|---|---|---|---|---|---|---|---|---|
| `dfs_slice` | SIGNOFF PASS (62) | SIGNOFF PASS (80) | SIGNOFF PASS (86) | SIGNOFF PASS (91) | SIGNOFF PASS | SIGNOFF PASS (97), renewing | SIGNOFF PASS (103) | SIGNOFF PASS (109 / 115) |
| `dfs_classifier` | SIGNOFF PASS (63) | SIGNOFF PASS (81) | SIGNOFF PASS (87) | SIGNOFF PASS (92) | SIGNOFF PASS | SIGNOFF PASS (98), renewing | SIGNOFF PASS (104) | SIGNOFF PASS (110 / 116) |
| `dfs_top` | SIGNOFF PASS (66) | SIGNOFF PASS (82) | SIGNOFF PASS (88) | SIGNOFF PASS (93) | SIGNOFF PASS | SIGNOFF PASS (99), renewing | SIGNOFF PASS (105) | SIGNOFF PASS (111 / 117) |
| `dfs_slice_eco` | SIGNOFF PASS (64) | SIGNOFF FAIL, `record` (83) | SIGNOFF PASS (89) | SIGNOFF PASS (94) | SIGNOFF FAIL, `record` | SIGNOFF PASS (100), renewing | SIGNOFF PASS (106) | SIGNOFF PASS (112 / 118) |
| `dfs_classifier_eco` | SIGNOFF PASS (65) | SIGNOFF FAIL, `record` (84) | SIGNOFF PASS (90) | SIGNOFF PASS (95) | SIGNOFF FAIL, `record` | SIGNOFF PASS (101), renewing | SIGNOFF PASS (107) | SIGNOFF PASS (113 / 119) |
| `dfs_top_eco` | SIGNOFF PASS (67) | SIGNOFF FAIL, `levels`, `record` (85) | built, stopped before its verdict | SIGNOFF PASS (96) | SIGNOFF FAIL, `electrical`, `levels`, `record` | SIGNOFF PASS (102), renewing | SIGNOFF PASS (108) | SIGNOFF PASS (114 / 120) |

Release 1.0's sign-off runs applied no `record` (`make signoff` then ran
them with `--record`); every run of release 1.1's and release 1.2's
columns applied it, and of release 1.3's, runs 109 to 114 wrote the record
and runs 115 to 120 applied it.

| target | specification | release 1.0, base / ECO (runs 62 to 67) | runs 74 to 79, base / ECO | release 1.1, runs 91 to 96, base / ECO (runs 80 to 85 and 86 to 90 read the same) | release 1.2, runs 97 to 102 and 103 to 108 (equal builds), base / ECO | release 1.3, runs 109 to 114 and 115 to 120 (the same databases), base / ECO |
|---|---|---|---|---|---|---|
| setup at SS, func, 5% OCV, 28 ps uncertainty (slice, classifier, top) | 941 ps | +15.1, +48.6, +8.5 / +14.8, +49.3, +10.9 ps | +15.9, +67.6, +13.3 / +16.1, +67.5, +12.2 ps | +15.4, +68.7, +22.4 / +14.9, +68.7, +16.2 ps | +12.2, +61.5, +18.9 / +11.2, +61.6, +18.6 ps | +15.7, +61.5, +21.2 / +15.7, +61.6, +16.8 ps |
| hold at FF, 5 ps (base) and 10 ps (ECO) uncertainty | met | +6.4, +8.2, +1.7 / +3.7, +3.2, +1.4 ps | +6.1, +7.8, +6.3 / +4.6, +5.2, +7.8 ps | +6.1, +5.4, +6.3 / +4.8, +4.9, +6.3 ps | +6.0, +9.6, +6.1 / +4.7, +4.6, +2.9 ps | +6.4, +9.6, +5.6 / +5.2, +4.6, +5.9 ps |
| west inputs of the top, hold at FF / setup at SS | met (the project aims at +3 / +10 ps) | +1.7 / +41.8 ps (base), +1.4 / +20.6 ps (ECO) | +6.3 / +22.4 ps (base), +7.8 / +15.1 ps (ECO) | +6.3 / +23.8 ps (base), +6.3 / +16.2 ps (ECO) | not read in this session | not read |
| flat timing, paths between registers, setup at SS / hold at FF | met (the project aims at +10 / +3 ps) | +1.2 / +6.4 ps, +11.6 / +3.2 ps | +15.2 / +6.1 ps, +14.6 / +4.6 ps | +15.3 / +5.4 ps, +14.9 / +4.8 ps | +12.1 / +6.0 ps, +11.1 / +4.7 ps | +15.7 / +6.4 ps, +15.7 / +5.1 ps |
| data transition | 120 ps (base), 90 ps (ECO) | 94.1, 102.9, 102.9 / 85.3, 85.4, 82.1 ps | 89.7, 104.5, 93.1 / 85.3, 88.3, 85.2 ps | 102.9, 107.3, 99.5 / 85.3, 85.5, 81.6 ps | 87.5, 106.4, 101.8 / 85.3, 86.0, 82.4 ps | 94.3, 106.4, 100.0 / 85.5, 86.0, 81.5 ps |
| ECO cells added or resized, moved | at most 4%, 2% | 0.077%, 0.351%, 2.155%; top moved 0.041% | 0.086%, 0.408%, 2.501%; top moved 0.025% | 0.070%, 0.443%, 2.289%; top moved 0.049% | 0.081%, 0.327%, 2.850%; top moved 0.041% | 0.113%, 0.327%, 2.851%; top moved 0.034% |
| port registers around their mean, worst corner | 47.05 ps | 18.3, 16.8, 22.1 ps | 18.5, 36.6, 17.3 ps | 17.7, 35.8, 19.1 ps | 18.9, 16.7, 23.2 ps | 20.5, 16.7, 24.9 ps |
| static IR drop, worst rail | 1% per partition, 2% at the top | 0.64%, 0.55%, 1.55% | 0.64%, 0.55%, 1.55% | 0.65%, 0.55%, 1.55% | 0.64%, 0.55%, 1.55% | 0.98%, 0.55%, 1.55% |
| die area (goals at RTL freeze) | 12,048 / 7,889 / 72,200 um2 | 12,047.6 / 7,888.3 / 72,200 um2 | same outlines | same outlines | same outlines | same outlines |
| mutants caught (general) | 26 of 30 | 26, 27, 26 | 28, 28, 26 | 28, 28, 26 | 28, 28, 26 | 28, 28, 26 |
| line and branch coverage | 90% | 99.9% / 99.5%, 99.1% / 98.6%, 99.6% / 99.1% | same | same | same | same |
| `LOOKBACK_DEPTH`, AGC latency, binning latency, accept interval, readout | 8 to 24, 10, 8, 4, 64 cycles | 8, 6, 3, 4, 64 (testbench `workload`) | same | same | same | same |

Runs 68 to 73 (`make signoff SIGNOFF_RECORD=--record` at dc7d616) are in
the same record: four of six passed, `dfs_classifier_eco` failed on its
clock root's transition (92.6 ps against 90 ps) and `dfs_top_eco` on
`levels` from it, which the repeater fixed.

Closed:

- `make handoff` runs its tools through `flow/scripts/pinned.sh`, as every
  stage does. On release 1.3's databases its 96 files (both revisions of
  every level) are byte-equal to those of the same target run unpinned
  (`PINNED=`), at commit 9007aa8 with the change applied.
- Release 1.3 in its own build folder: `make signoff` as one command
  passes all 44 steps with `record` applied (runs 115 to 120), DR-27 and
  DR-47 are fixed, and every project check passed on this build.
- The top's split clock leaves: a part is fed from the nearest node of its
  level, through a repeater past 40 um (DR-44); the worst clock pin of
  `dfs_top_eco` reads 72.6 ps at SS in run 102, against 93.8 ps in the
  rebuild of release 1.1 elsewhere.
- The classifier's clock tree balance: every load of the port buffer hangs
  behind its repeater, and the port registers' spread is 16.7 ps (run 98,
  16.5 ps in run 101) against 35.8 and 36.6 ps in release 1.1 (DR-45).
- Release 1.2, from its commit: `make signoff` from a fresh clone passes
  every step with `record` applied (runs 103 to 108), and `make handoff`
  delivers it.
- Builds independent of the checkout path and the caller's environment on
  this machine: the renewal's clone (18 characters, the working shell) and
  the release run's (40 characters, another `HOME`, `LANG` and `TZ` and a
  768-byte variable more) built all 60 stage databases of both revisions
  of every level equal in their fingerprints, the top's final database
  among them (record *Release 1.2*).
- Release 1.0, from its tag, as above.
- The lane paths into the slices: they are no longer the worst flat paths
  (+39.9 and +41.3 ps in runs 68 to 73, against +1.2 and +11.6 ps in
  release 1.0).
- Release 1.1, from its tag: `make signoff` from a fresh clone passes
  every step with `record` applied (runs 91 to 96), and `make handoff`
  delivers it.
- The west inputs' window, at +6.3 ps of hold or more at FF and +15.1 ps of
  setup or more at SS on both revisions (runs 76, 79, 82, 85, 93 and 96).
- Flat timing at +10 ps of setup and +3 ps of hold on both revisions of
  five builds (runs 68 to 73, 74 to 79, 80 to 85, 91 to 96, 97 to 102).
- Repeatability on one machine: the first differing stage of two clones
  was global placement's object order, which follows heap addresses. With
  address randomization off, clones at paths of equal length build
  byte-equal routed databases, DEFs and netlists (the slice in record
  *Release 1.1*, and the slice and classifier of the release run against
  later builds on the same machine; runs 86 to 90 and 91 to 96 against
  runs 80 to 85 in the DEFs, netlists and parasitics). The databases from
  global route on can still differ in the numbering of pin-access patterns
  (two instances of one master swapped), with the DEFs equal.
- The trial ECO estimates the ECO stage and passes on every level.
- The top's detailed route converges at its 6th to 8th iteration, with the
  south strip's strap pairs blocked.
- Four more mutant survivors are caught; the other twelve can change no
  output that the specification fixes (design review, DR-40).
- The test command (`bash .ci/run`, with an empty home folder) passes in
  a fresh clone of dbe47ae, which runs the function and layout checks of
  the three levels side by side, in 884 s on this machine, against 1466 s
  for 49faabb's serial order.

Open:

- Builds on two machines of the same kind differed in release 1.1, first
  at the slice's tree stage (other net lines, the same cells in the same
  places) and the classifier's global route, for a cause not found; the
  environment, the stack limit and the allocator's mapping threshold moved
  neither stage on this machine. The checkout path and the caller's
  environment no longer reach the tools, but whether pinned builds repeat
  on another machine has not been tried, so `runs/signoff.csv` can be met
  exactly only where the build equals runs 97 to 108 (DR-43). A rebuild
  elsewhere prints the first stage that leaves `runs/fingerprints.csv`.
- The top's partition clock pins read 78.0 ps at SS in run 99 (59.3 ps at
  the same pin in release 1.1), 2 ps under the plan's 80 ps tree target.
  The nets that drive them carry no spacing rule: two configuration nets
  now run on the adjacent M4 tracks (17.3 fF of coupling against 9.1 fF),
  and the other south net took M2 to M4 where it had M6 (DR-46). A
  spacing rule and a lowest layer for those nets are not in release 1.2.
- The interface reading found five places where the RTL departs from the
  requirements or the plan (DR-27 to DR-31 in the design review). DR-27 is
  fixed in release 1.3; DR-28 to DR-31 stay open.
- The slice's static drop on VDD reads 0.98% against its 1% (runs 109,
  112, 115 and 118), at a clock leaf buffer (59.5, 116.9 um) at the east
  end of a row that stops 2 um short of SRAM `u_bank3`. The nearest M5
  strap is 10.8 um to the west (x = 50.1 um), so that stretch of rail is
  fed from one side only. Release 1.2's slice, on the same grid, read
  0.64%. A strap along the SRAMs' west edge would feed those row ends; it
  is not in release 1.3.
- The SDC sets no clock-path transition limit; the clock-pin slew is
  judged only by `signoff` (`clocks`, `electrical`), and the flow's own
  report of it (every stage report and ECO round) is a build figure, not a
  check. Static IR per rail and the AGC latency bound are `signoff`'s own
  checks (`ir`, `goals`), so the project writes no script for them.

## Using the repository

Tools: OpenROAD-flow-scripts with its OpenROAD and Yosys (read_slang built
in), Verilator 5, Icarus Verilog, Python 3.11 with pytest, ImageMagick
(`magick`, for the layout pictures) and the `signoff` command, which is the
project's sign-off and the only judge of a pass.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest and runs `make ci` |
| `make ci` | model tests, `signoff --only lock,design,bench`, mutants and coverage on every level, `dfs_slice` through global placement with its checks, `signoff --early` on every level, the floorplan check and its bad case |
| `make signoff` | both revisions of every level from the sources to GDS, `signoff` on all six configurations (partitions first, each compared with `runs/signoff.csv`), then the project's own checks on both revisions with their bad inputs; a summary in `build/signoff_make/summary.txt`. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` instead |
| `make signoff-fingerprints` | stage fingerprints of the build (`build/signoff_make/fingerprints.csv`, by `flow/scripts/fingerprints.py`) and the first stage of each level that differs from `runs/fingerprints.csv`; `make signoff` ends with it; it informs and is no part of the verdict |
| `make eco-partitions`, `make eco-dfs_top` | the ECO revision on the base's final databases (`build/<level>_eco/`) |
| `make handoff` | the hand-off views of both revisions of every level, from their final databases and sign-off reports (`build/handoff/`) |
| `make final LEVEL=dfs_slice` | a partition to GDS (`dfs_classifier` likewise); `make final-image` draws it |
| `make top-final` | partition views from the routed partitions, then the top to GDS; `top-image`, `top-congestion` draw it |
| `make top-sources` | the top's IR-drop feed points for `signoff`, from its floorplan |
| `make reset-x`, `reset-x-bad` | the four-state reset simulation in Icarus, and its failure on a copy without one reset |
| `make scan-shift LEVEL=...`, `scan-shift-bad` | the shift simulation through every chain of a final netlist, and its failure on broken chains |
| `make layout-figures LEVEL=...`, `layout-check`, `layout-check-bad` | utilization, channel widths, SLVT share, hold-buffer area and clock arrivals from the layout |
| `make eco-trial eco-trial-check LEVEL=... ODB=... SPEF=...`, `eco-trial-bad` | the ECO stage's repair on a final database without the route, its counts against 4% and 2% and its worst slew against 90 ps |
| `make flat-timing`, `flat-timing-bad` | setup and hold across the hierarchy, every level's netlist and SPEF linked and every driver annotated, and its failure on a SPEF without one net |
| `make -f tests/bench.mk bench` | every testbench run locally, in Verilator |
| `make -f tests/bench.mk bench-bad` | the event queue's intake assertion and the report merge's port assertion, each seen to fire on a copy of the RTL that breaks what it guards; a step of `make signoff` |
| `make -f tests/bench.mk bench-accept-read` | the accept interval when a `HIST_DATA` read meets a backlog, swept over the read's offset at depths 8 and 24 (at most D/2 + 4, with 4 reached), and its failure when told the limit is 3; about 15 minutes, in neither CI nor `make signoff` |
| `python3 -m pytest model/tests` | the reference model's own tests |

Every stage writes its database under `build/<level>/` and reruns only when
the content of its inputs changes. `build/` is not part of the repository.

Every tool run that writes a database goes through `flow/scripts/pinned.sh`:
the checkout seen at `/tmp/gentian-root` in a private mount namespace, a
fixed environment of eleven variables, fixed stack and open-file limits and
no address randomization, so a build does not depend on the checkout's path
or the caller's environment. Beyond a clean checkout and the tools above,
a rebuild needs Linux with `unshare` and `mount` allowed to the caller
(root, or unprivileged user namespaces) and `setarch -R`; where either is
refused the run goes on and says so on its error output, and its build may
then differ from the record's. Release 1.2's release run took 3 h 34 min
on 15 cores, about 17 GB of disk under `build/`, and the machine's 47 GB of
memory with nothing else running (an ECO round was killed for memory when
other jobs ran beside the renewal). Builds on
two machines of the same kind still differed in release 1.1 for a cause
not found (record *Release 1.2*), so `runs/signoff.csv` is met exactly only
by builds equal to its own.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model and its tests |
| `tests/` | the scenario generator and its cases, the bench, reset and scan simulations |
| `constraints/` | SDC per level and mode |
| `flow/`, `Makefile` | ORFS configurations, hooks and scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | the specification |
