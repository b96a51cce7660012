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

![dfs_top routed, run 66 (release 1.0)](runs/dfs_top_final.png)

The specification is in [doc/](doc/index.rst): the design plan with its
floorplan and clocking, the interfaces and registers, the slice units, the
design review and the integration notes.

## Status

Release 1.0 is commit ed5f4a0. `make signoff` from a fresh clone of it with
an empty build folder (runs 62 to 67, record *Release 1.0* in
[runs/](runs/index.rst)) rebuilt both revisions of every level from the
sources to GDS in 2 h 57 min and gave SIGNOFF PASS on all six
configurations. Every figure in this section comes from that run, at that
commit. The RTL is the RTL frozen at commit a6d0e71 plus one change for the
slice's setup path (commit 91f91bc, named by its sign-off report). No RTL
or test change was needed for the ECO revision.

| configuration | verdict | run |
|---|---|---|
| `dfs_slice` | SIGNOFF PASS (27 checks) | 62 |
| `dfs_classifier` | SIGNOFF PASS (27 checks) | 63 |
| `dfs_top` | SIGNOFF PASS (28 checks) | 66 |
| `dfs_slice_eco` | SIGNOFF PASS (28 checks) | 64 |
| `dfs_classifier_eco` | SIGNOFF PASS (28 checks) | 65 |
| `dfs_top_eco` | SIGNOFF PASS (29 checks) | 67 |

In that clone `lock` is not applicable, because a clone has no locked
limits beside it; `signoff run --only lock` on the six configurations in
the working checkout, where the locked limits are at hand, passes on each.
The project's own checks passed on both revisions in the same run: the
four-state reset simulation, the scan shift simulation through every chain
of every level, the layout check, the ECO counts and flat timing, each with
its bad case. The three trial-ECO checks failed, as listed misses (below).

| target | specification | base (slice, classifier, top) | ECO (slice, classifier, top) | runs |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | `dfs_slice` +15.1 ps, `dfs_classifier` +48.6 ps, `dfs_top` +8.5 ps | `dfs_slice` +14.8 ps, `dfs_classifier` +49.3 ps, `dfs_top` +10.9 ps | 62, 63, 66; 64, 65, 67 |
| hold at SS and FF | met at 5 ps (base) and 10 ps (ECO) uncertainty | +6.4, +8.2, +1.7 ps at FF | +3.7, +3.2, +1.4 ps at FF | as above |
| data transition | 120 ps (base), 90 ps (ECO) | 94.1, 102.9, 102.9 ps | 85.3, 85.4, 82.1 ps | as above |
| ECO cells added or resized, moved | at most 4%, 2% | - | slice 28 added, 0 resized (0.077%), 0 moved (0.000%); classifier 98 added, 4 resized (0.351%), 2 moved (0.007%); top 229 added, 33 resized (2.155%), 5 moved (0.041%) | 64, 65, 67 |
| flat setup and hold, paths between registers | met | func SS setup +1.2 ps, FF hold +6.4 ps; all 187,056 drivers annotated | func SS setup +11.6 ps, FF hold +3.2 ps at 10 ps; all 187,495 drivers annotated | 62, 63, 66; 64, 65, 67 (`make flat-timing`, `eco-flat-timing`) |
| `dfs_slice` cells | about 23,000 | 30,284 at synthesis, 36,148 routed | 36,176 | 62, 64 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 29,099 routed | 29,197 | 63, 65 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 12,158 placed | 12,387 placed | 66, 67 |
| die area (goals at RTL freeze) | 12,048 / 7,889 / 72,200 um2, top 2:1 | 12,047.6 / 7,888.3 / 72,200 um2, 380 x 190 um | same outlines | 62, 63, 66 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 |  | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 |  | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 |  | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) |  | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) |  | testbench `workload` |
| partition utilization at the start | 54% | 55.2% (slice), 55.8% (classifier) from the layout; 59.3% and 59.5% routed | 59.3% and 59.6% routed | layout check, 62, 63 |
| top channels | under 12 um | 7.008 to 7.032 um | same | layout check |
| clock-pin slew at TT (sign-off) | 60 ps | 46.6, 48.8, 21.2 ps | 46.6, 48.8, 21.2 ps | 62, 63, 66; 64, 65, 67 |
| port registers around their mean, worst corner | 5% of the period (47.05 ps) | 18.3, 16.8, 22.1 ps | 18.2, 16.6, 22.1 ps | as above |
| static IR drop, worst rail | 1% per partition, 2% at the top | 0.64%, 0.55%, 1.55% | 0.64%, 0.55%, 1.55% | as above |
| SLVT share per level | at most 28% | 11.2%, 6.4%, 9.9% | 11.2%, 6.4%, 10.0% | layout check |
| hold buffers per level | under 8% of cell area | 6.10%, 5.64%, 5.78% | 6.10%, 5.63%, 5.92% | layout check |
| DRC, routing markers | none | 0 at every level (`drc`, `routing`) | 0 at every level | 62, 63, 66; 64, 65, 67 |
| mutants caught (general) | 26 of 30 | 26, 27, 26 | same RTL, same draw | `mutants`, 62, 63, 66 |
| line and branch coverage | 90% | 99.9% / 99.5%, 99.1% / 98.6%, 99.6% / 99.1% | same RTL | `coverage`, 62, 63, 66 |

Closed:

- Both revisions of every level are signed off from one `make signoff`
  at commit ed5f4a0 (runs 62 to 67).
- The ECO revision is a scripted stage on the routed base database
  (`make eco-dfs_slice`, `eco-dfs_classifier`, `eco-dfs_top`): slew, hold
  and setup repair with the old cells locked, an incremental route of the
  changed nets that restarts in a fresh session on a pin without access
  point, extraction and GDS. It left no routing marker on any level, and
  `equiv` proves each ECO netlist equal to its base.
- Flat timing across the hierarchy passes on both revisions with every
  driver annotated.
- The top's detailed route converges with soft placement blockages under
  the north strip's M7 strap pairs (runs 54, 60 and 66; without them, run
  53 did not converge in three hours).
- The post-route stage no longer removes buffers in its setup repair: in
  run 60 a removed buffer left a 140 um wire at 165.6 ps, the only failure
  of the first release attempt (runs 56 to 61 at commit 0196df3, five of
  six configurations passed).
- `make handoff` writes every hand-off view of both revisions; on the
  release build it ran after `make signoff` and ended without error (GDS,
  LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner, and
  the sign-off report, for each level and revision). The views are not
  committed.
- The test command (`bash .ci/run`, with an empty home folder) passes on
  the release record's commit 9e646ef.

Open:

- Margins are thin in places, though every figure passes: hold at FF on
  the top's west inputs is +1.7 ps in the base and +1.4 ps in the ECO
  revision, setup at SS in the base top is +8.5 ps (under the +10 ps aimed
  at), and flat setup at SS in the base is +1.2 ps on a path from the top
  into `u_slice2`. The flow is not bit-reproducible from one clone to the
  next, so a rebuild moves these by a few picoseconds (the base top read
  +0.2 ps of hold at FF in run 60).
- The trial ECO checks (the estimate made before the ECO stage existed)
  still fail on slew (92.9 ps on the classifier, 98.8 ps on the top,
  against 90 ps) and are kept as listed misses in `signoff/pending`, with
  their bad case; `make signoff` therefore ends with a non-zero status.
- The interface reading found five places where the frozen RTL departs from
  the requirements or the plan (DR-27 to DR-31 in the design review), among
  them the report merge accepting transfers while in reset. They are not
  fixed.
- The SDC sets no clock-path transition limit, so no clock-slew script of
  the project's own is run; the clock-pin slew is `signoff`'s `clocks`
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
| `make signoff` | both revisions of every level from the sources to GDS, `signoff` on all six configurations (partitions first), then the project's own checks on both revisions with their bad inputs; a summary in `build/signoff_make/summary.txt` |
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
| `python3 -m pytest model/tests` | the reference model's own tests |

Every stage writes its database under `build/<level>/` and reruns only when
the content of its inputs changes. `build/` is not part of the repository.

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
