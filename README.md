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

The base revision was rebuilt from a clean checkout of commit e6d4f0d with
`make signoff`, runs 30 (`dfs_slice`), 31 (`dfs_classifier`) and 32
(`dfs_top`) in [runs/](runs/index.rst). The build step ran whole from the
empty checkout. Its first sign-off run found files from an earlier aborted
attempt in the slice's sign-off folder and stopped, so the three `signoff`
runs and the project's own checks were then started by hand on the same
build, in parallel, with the same commands (record *Closure of the base
revision*). The top's tap buffers were renamed on run 32's final database
before its sign-off, because their names clashed with their nets (the flow
is fixed in commit 9545dab). The RTL is frozen at the RTL of commit a6d0e71
plus one change for the slice's setup path (commit 91f91bc, named by its
sign-off report).

| level | verdict | run |
|---|---|---|
| `dfs_slice` | SIGNOFF PASS (27 checks; `lock` not applicable in the clean clone) | 30 |
| `dfs_classifier` | SIGNOFF PASS (27 checks; `lock` as above) | 31 |
| `dfs_top` | not signed off: SIGNOFF FAIL on hold at FF (-6.2 ps, 53 west inputs), one data pin at 120.2 ps and the port skew of one register (rows now in `signoff/pending`) | 32 |

The ECO revision (10 ps hold uncertainty, 90 ps transition) is not built:
its configurations, count check and post-route stage exist, but the stage
left 1,426 routing markers on run 31's classifier, so no ECO database was
signed off and release 1.0 is not made.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | sign-off: `dfs_slice` +15.5 ps, `dfs_classifier` +56.5 ps, `dfs_top` +10.9 ps | runs 30, 31, 32 |
| hold at SS and FF, 5 ps uncertainty | met | sign-off at FF: `dfs_slice` +6.5 ps, `dfs_classifier` +8.8 ps, `dfs_top` -6.2 ps (53 west inputs) | runs 30, 31, 32 |
| flat setup and hold, paths between registers | met | func SS setup -16.1 ps on 8 lane paths from the west column into the slices (the top's sign-off on the views meets them); hold met (+6.5 ps at FF); shift met; all 186,234 drivers annotated | `make flat-timing` on runs 30 to 32 |
| `dfs_slice` cells | about 23,000 | 30,284 at synthesis, 36,148 routed | run 30 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 29,098 routed | run 31 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 11,337 routed | run 32 |
| die area (goals at RTL freeze) | 12,048 / 7,889 / 72,200 um2, top 2:1 | 12,047.6 / 7,888.3 / 72,200 um2, 380 x 190 um | runs 30, 31, 32 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) | testbench `workload` |
| partition utilization at the start | 54% | 55.2% (slice), 55.8% (classifier) from the layout; 59.3% and 59.5% routed | runs 30, 31 |
| top channels | under 12 um | 7.008 to 7.032 um | run 32 |
| max transition | 120 ps | met in both partitions; top: one data pin at 120.2 ps | runs 30, 31, 32 |
| clock-pin slew at TT (sign-off) | 60 ps | met at every level (top: was 138.7 ps in run 20) | runs 30, 31, 32 |
| port registers around their mean | 5% of the period (47.05 ps) | met in the partitions; top: `smp_retune_done` 52.4 ps ahead at SS | run 32 |
| static IR drop per rail | 1% per partition, 2% at the top | slice 0.65%, classifier 0.55% (worst rail); top 1.44% / 1.55% (VDD / VSS) | runs 30, 31, 32 |
| SLVT share per level | at most 28% | 11.2% (slice), 6.4% (classifier), 10.0% (top) | runs 30, 31, 32 |
| hold buffers per level | under 8% of cell area | 6.10% (slice), 5.64% (classifier), 6.41% (top; 8.0% in run 20) | layout check, runs 30 to 32 |
| trial ECO at 10 ps hold uncertainty and 90 ps | at most 4% added or resized, 2% moved | slice 0.011% / 0%, classifier 0.079% / 0%, top 2.06% / 0.026%; slew left 89.5, 90.3 and 95.1 ps against 90 | runs 30, 31, 32 |
| DRC, routing markers | none | 0 at every level (`drc`, `routing` pass) | runs 30, 31, 32 |
| mutants caught (general) | 26 of 30 | 26 (slice), 27 (classifier), 26 (top) | `signoff` mutants |
| line and branch coverage | 90% | every level passes | `signoff` coverage |

Closed:

- `dfs_slice` and `dfs_classifier` are signed off from the clean rebuild
  (runs 30 and 31), with setup at SS of +15.5 and +56.5 ps. The slice's
  look-back path that missed by 6.9 ps in run 17 was fixed in the RTL and by
  a 15 ps setup margin at repair.
- At the top, the west interface was redesigned (pins in lane windows on M4
  and M6, registers beside their pins, nets turned at the column's foot) and
  the clock tree rebuilt with tap trees along the column and the south
  strip: every register clock pin is within 60 ps at TT, the 20 clock pins
  over 120 ps are gone, and hold buffers fell from 8.0% to 6.41%.
- The top's mutant score is 26 of 30 (the bar), after the binning of an
  expired push was settled in the specification and tested.
- Flat timing judges every driver and fails on a missing parasitic.
- A post-route repair stage exists (`make post-route`), with the cause of
  the earlier 833,000-violation failure found (OpenRCX rewrote the wires in
  the repair session).
- The four-state reset simulation, the scan shift simulation through all
  chains of every level, and the layout check pass on runs 30 to 32.
- `make handoff` writes every hand-off view of each level.

Open:

- `dfs_top` (run 32): hold at FF misses by up to 6.2 ps on 53 west inputs,
  one timestamp pin to the far slice is at 120.2 ps, and one front-end
  register (`smp_retune_done`) is 52.4 ps ahead of the port registers' mean
  at SS. The column's clock branch carries more trunk wire than the
  reference, so it moves against the mean from SS to FF, which leaves its
  inputs little room between setup at SS and hold at FF. A post-route
  round of 84 hold buffers on run 32's database met hold and transition but
  left two west inputs 1.0 ps short of setup at SS. Rows in
  `signoff/pending`.
- `make signoff` was run from a clean checkout through its build step; its
  sign-off runs and own checks were then run by hand on that build (see
  the record), because its first sign-off run found files left by an
  aborted attempt. The tap buffers of run 32 were renamed on its final
  database, since their names clashed with their nets.
- Flat timing misses setup at SS by up to 16.1 ps on 8 lane paths from the
  west column's registers into the slices, which the top's sign-off, timed
  on the partitions' Liberty views, finds met. Row in `signoff/pending`.
- The trial ECO leaves data slews of 90.3 ps (classifier) and 95.1 ps (top)
  against 90 ps, and its bad case fails because the real classifier report
  already fails; rows in `signoff/pending`.
- The ECO revision, its hand-off views and release 1.0 are not done.
- Not done: a placement density near 60% in the dispatch logic and the
  north strip, set apart from each level's overall 62%.
- The SDC sets no clock-path transition limit, so no clock-slew script of
  the project's own is run; the clock-pin slew is `signoff`'s `clocks`
  check. Static IR per rail and the AGC latency bound are `signoff`'s own
  checks (`ir` against the locked 1% and 2% shares, `goals`), so the project
  writes no script for them.

## Using the repository

Tools: OpenROAD-flow-scripts with its OpenROAD and Yosys (read_slang built
in), Verilator 5, Icarus Verilog, Python 3.11 with pytest, ImageMagick
(`magick`, for the layout pictures) and the `signoff` command, which is the
project's sign-off and the only judge of a pass.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest and runs `make ci` |
| `make ci` | model tests, `signoff --only lock,design,bench`, mutants and coverage on every level, `dfs_slice` through global placement with its checks, `signoff --early` on every level, the floorplan check and its bad case |
| `make signoff` | every level from its sources to GDS, `signoff` on each (partitions first), then the project's own checks with their bad inputs; a summary in `build/signoff_make/summary.txt` |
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
