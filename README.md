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

![dfs_top routed](runs/dfs_top_final.png)

The specification is in [doc/](doc/index.rst): the design plan with its
floorplan and clocking, the interfaces and registers, the slice units, the
design review and the integration notes.

## Status

Both revisions of every level were rebuilt on an empty build folder in this
form (record *Rebuild of both revisions* in [runs/](runs/index.rst)):

- base partitions and a first top: `make signoff` from a clean checkout of
  commit 54c69ba, runs 36 (`dfs_slice`), 37 (`dfs_classifier`) and 38
  (`dfs_top`);
- ECO partitions: `make eco-partitions` at commit ed955c3 on the databases
  of runs 36 and 37, runs 39 and 40;
- the top again at commit 1daaf85 (run 41) on the partitions of runs 36 and
  37, its ECO revision (run 42) on the ECO partitions, and the project's own
  checks of both revisions on that set.

`make signoff` builds both revisions since commit ed955c3, but no single
run of it has yet gone through from one checkout, so release 1.0 is not
made. The RTL is frozen at the RTL of commit a6d0e71 plus one change for the
slice's setup path (commit 91f91bc, named by its sign-off report). No RTL or
test change was needed for the ECO revision.

| configuration | verdict | run |
|---|---|---|
| `dfs_slice` | SIGNOFF PASS (27 checks) | 36 |
| `dfs_classifier` | SIGNOFF PASS (27 checks) | 37 |
| `dfs_top` | not signed off: SIGNOFF OPEN (26 checks pass; `slack` and `clocks` open on their `signoff/pending` rows: setup at SS -28.7 ps on 16 `rpt_ready` paths, one port register 57.8 ps ahead of the mean). Run 38, from the clean `make signoff`, failed on hold, clock slew and port skew at the west column | 41 (38) |
| `dfs_slice_eco` | SIGNOFF PASS (28 checks) | 39 |
| `dfs_classifier_eco` | SIGNOFF PASS (28 checks) | 40 |
| `dfs_top_eco` | not signed off: SIGNOFF FAIL on `slack` (setup -26.9 ps, the base's `rpt_ready` paths), `electrical` (2 pins at 93.3 and 91.5 ps against 90 ps), `clocks` (the base's port register) and the ECO's 4% goal (4.53% added or resized); rows now in `signoff/pending` | 42 |

In every `signoff` run above, `lock` is not applicable, because the
clean clones have no locked limits beside them. `signoff run --only lock`
on the six configurations in the working checkout, where the locked limits
are at hand, passes on each.

| target | specification | base | ECO | runs |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | `dfs_slice` +17.6 ps, `dfs_classifier` +56.2 ps, `dfs_top` -28.7 ps (16 `rpt_ready` paths) | `dfs_slice` +17.3 ps, `dfs_classifier` +53.6 ps, `dfs_top` -26.9 ps (14 `rpt_ready` paths) | 36, 37, 41; 39, 40, 42 |
| hold at SS and FF | met at 5 ps (base) and 10 ps (ECO) uncertainty | +6.0, +6.9, +2.2 ps at FF | +2.5, +2.1, +1.9 ps at FF | as above |
| data transition | 120 ps (base), 90 ps (ECO) | 95.3, 100.0, 113.2 ps | 85.3, 87.9, 93.3 ps (2 pins over 90) | as above |
| ECO cells added or resized, moved | at most 4%, 2% | - | slice 0.041% / 0%, classifier 0.323% / 0.007%, top 4.53% / 0.078% (over 4%) | 39, 40, 42 |
| flat setup and hold, paths between registers | met | func SS setup -5.4 ps on 1 lane path into `u_slice2` (-8.6 ps on 4 with run 38, where the top's sign-off on the views read +18.6 ps); hold met; every driver annotated | func SS setup -14.2 ps on 2 lane paths into `u_slice2`; hold met at 10 ps (+2.1 ps at FF); every driver annotated | 36, 37, 41 (38); 39, 40, 42 |
| `dfs_slice` cells | about 23,000 | 30,284 at synthesis, 36,148 routed | 36,163 | 36, 39 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 29,098 routed | 29,189 | 37, 40 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 11,539 placed | 12,041 placed | 41, 42 |
| die area (goals at RTL freeze) | 12,048 / 7,889 / 72,200 um2, top 2:1 | 12,047.6 / 7,888.3 / 72,200 um2, 380 x 190 um | same outlines | 36, 37, 41 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 | | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 | | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 | | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) | | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) | | testbench `workload` |
| partition utilization at the start | 54% | 55.2% (slice), 55.8% (classifier) from the layout; 59.3% and 59.5% routed | 59.3% and 59.6% routed | 36, 37, 39, 40 |
| top channels | under 12 um | 7.008 to 7.032 um | same | 41 |
| clock-pin slew at TT (sign-off) | 60 ps | 46.6 (slice), 51.4 (classifier), 21.5 (top) | 46.6, 51.4, 20.8 | as above |
| port registers around their mean | 5% of the period (47.05 ps) | met in the partitions; top: `u_ring_node.cfg_out_valid` 57.8 ps ahead at SS | met in the partitions; top: `cfg_out_valid` 57.7 ps ahead at SS | as above |
| static IR drop per rail | 1% per partition, 2% at the top | slice 0.64%, classifier 0.56%, top 1.55% (worst rail) | slice 0.64%, classifier 0.56%, top 1.55% | as above |
| SLVT share per level | at most 28% | 11.2% (slice), 6.4% (classifier), 9.7% (top) | 11.2%, 6.4%, 9.8% | layout check |
| hold buffers per level | under 8% of cell area | 6.10% (slice), 5.64% (classifier), 6.42% (top) | 6.10%, 5.62%, 6.38% | layout check |
| DRC, routing markers | none | 0 at every level (`drc`, `routing` pass) | 0 at every level | as above |
| mutants caught (general) | 26 of 30 | 26 (slice), 27 (classifier), 26 (top) | same RTL, same draw | `signoff` mutants, runs 36 to 38 |
| line and branch coverage | 90% | every level passes | every level passes | `signoff` coverage |

Closed:

- `dfs_slice` and `dfs_classifier` are signed off in both revisions from
  one rebuild: the base from a clean checkout (runs 36 and 37), the ECO
  revision on those databases (runs 39 and 40), each within the ECO's 4%
  and 2% and with `equiv` against the base netlist.
- The ECO revision is a scripted stage on the routed base database
  (`make eco-dfs_slice`, `eco-dfs_classifier`, `eco-dfs_top`): slew, hold
  and setup repair with the old cells locked, an incremental route of the
  changed nets that restarts in a fresh session on a pin without access
  point, extraction and GDS. It left no routing marker on any level.
- At the top, the west column's hold at FF (run 32: -6.2 ps) and the data
  transition (120.2 ps) are met after the post-route round of the top's
  final stage (run 41: hold and transition pass in sign-off).
- `make handoff` writes every hand-off view of both revisions.
- The four-state reset simulation, the scan shift simulation through all
  chains of every level and the layout check pass on both revisions, and
  the ECO count check on both partitions, each check with its bad case.

Open:

- `dfs_top` is not signed off (rows in `signoff/pending`). Run 41 misses
  setup at SS by 28.7 ps on 16 paths from `rpt_ready`, which carry two HB2
  hold cells for hold at FF because the north tree's leaves spread by about
  60 ps against the reference register; and `u_ring_node.cfg_out_valid`,
  the only register on its clock tap, is 57.8 ps ahead of the port
  registers' mean at SS. Run 38, where that register was handed to a tap
  103 um away, missed hold, clock slew and port skew at the west column
  instead.
- Flat timing misses setup at SS by 5.4 ps on one lane path from the west
  column into a slice (8.6 ps on 4 paths with run 38). The partitions'
  Liberty views leave the
  partition's 5% on-chip variation out of their setup arcs, about 21 ps of
  the 26.9 ps by which the top's sign-off reads these paths better.
- The top's ECO revision (run 42) adds or resizes 4.53% of the top's cells
  against 4%, nearly all buffers on the base's long wires whose transitions
  lie between 90 and 120 ps, and leaves two pins at 93.3 and 91.5 ps. Flat
  timing of the ECO revision misses setup at SS by 14.2 ps on 2 lane paths.
- The trial ECO checks (the estimate made before the ECO stage existed)
  still fail on slew and are kept as listed misses; rows in
  `signoff/pending`.
- Release 1.0: no single `make signoff` has built both revisions from one
  checkout.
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
| `make eco-trial eco-trial-check LEVEL=... ODB=... SPEF=...`, `eco-trial-bad` | the trial ECO count against 4% and 2% |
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
