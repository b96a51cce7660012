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

Every level has been taken from RTL to GDS and through a whole `signoff` run
in both modes (runs 13, 17 and 20 in [runs/](runs/index.rst), record
*Back end, first full pass*). `dfs_classifier` is signed off (SIGNOFF PASS).
`dfs_slice` and `dfs_top` are not signed off (SIGNOFF OPEN and FAIL: the
top's only failing item is a pending row made stale by run 20, since removed). The RTL is frozen at the RTL of
commit a6d0e71, unchanged since. The figures below come from the flow and
scripts of commit e70259e (partitions, top run 19) and 815204e (top run 20),
and name the run that gave each.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | sign-off: `dfs_classifier` +57.3 ps, `dfs_slice` -6.9 ps (2 endpoints), `dfs_top` +1.6 ps (run 20; -5.8 ps in run 19) | runs 13, 17, 20 |
| hold at SS and FF, 5 ps uncertainty | met | sign-off at FF: `dfs_classifier` +7.7 ps, `dfs_slice` +2.5 ps, `dfs_top` -8.7 ps (59 west inputs, run 20) | runs 13, 17, 20 |
| flat setup and hold, paths between registers | met | func SS setup -6.9 ps (inside the slices, the slice's own miss); hold met (+2.5 ps at FF); worst path between levels +144.6 ps setup, +16.9 ps hold at FF | `make flat-timing` on runs 13, 17 and 19 |
| `dfs_slice` cells | about 23,000 | 30,412 at synthesis, 36,998 routed | run 17 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 29,100 routed | run 13 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 10,789 routed | run 19 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) | testbench `workload` |
| partition utilization at the start | 54% | 55.4% (slice), 55.8% (classifier) from the layout; 59.9% and 59.5% routed | runs 17, 13 |
| top outline | 2:1, channels under 12 um | 380 x 190 um, channels 7.008 to 7.032 um | run 19 |
| max transition | 120 ps | met in both partitions; top: 20 clock pins at up to 149.8 ps | runs 13, 17, 20 |
| clock-pin slew at TT (sign-off) | 60 ps | slice 49.2 ps; top 138.7 ps on 42 pins | runs 17, 20 |
| static IR drop per rail | 1% per partition, 2% at the top | slice 0.66% / 0.44%, classifier 0.44% / 0.55% (VDD / VSS); top 1.44% / 1.55% | runs 17, 13, 19 |
| SLVT share per level | at most 28% | 11.7% (slice), 6.4% (classifier), 11.3% (top) | runs 17, 13, 19 |
| hold buffers per level | under 8% of cell area | 6.3% (slice), 5.6% (classifier), 7.5% (top) | runs 17, 13, 19 |
| trial ECO at 10 ps hold uncertainty and 90 ps | at most 4% added or resized, 2% moved | slice 0.02% / 0.06%, classifier 0.09% / 0.75%, top 1.6% / 3.8% (moved over the limit) | runs 17, 13, 19 |
| DRC, routing markers | none | 0 at every level (top: 17,342 V6 markers in run 19, none in run 20 after the grid's via fix) | runs 13, 17, 20 |
| mutants caught (general) | 26 of 30 | 26 (slice), 27 (classifier), 25 (top, open); control 17, 19 and 19 of 20, bar 14 | `signoff --only mutants` |
| line and branch coverage | 90% | classifier 99.1% / 98.6%; every level passes | `signoff` coverage |

Closed:

- Every level is routed with no routing violation, and has a GDS and a whole
  `signoff` run in both modes (`func`, `shift`). Both partitions are free of
  DRC markers, and LVS passes at every level.
- `dfs_classifier` is signed off: SIGNOFF PASS on all 27 checks that apply.
- `dfs_slice` passes every check but setup, on two endpoints (SIGNOFF OPEN
  with its pending row).
- Scan chains are stitched at every level, each in one clock domain and
  ending on its level's ports, and the shift simulation passes every chain
  of the final netlists (slice 10 x 405 or 406 flops, classifier 8 x 411,
  top 52 chains).
- The four-state reset simulation shows no control output unknown after
  reset, and the layout check passes utilization, channel widths, SLVT share
  and hold-buffer area at every level.
- The trial ECO on the routed partitions stays far inside the 4% and 2%
  limits.
- The testbench passes all 12 runs on the RTL and both netlists of every
  level, and coverage passes at every level. The RTL is frozen (see the
  plan, RTL freeze).

Open:

- `dfs_slice`: setup -6.9 ps at SS on two look-back endpoints
  (`u_lookback.stamp[0]` to `lane_valid`), within the router's spread: the
  same flow met it by 1.3 ps before the second slew repair. Row in
  `signoff/pending`.
- `dfs_top` (run 20): leaves of the south tree span up to 100 um of the
  strip, so 42 register clock pins read up to 138.7 ps of slew at TT (limit
  60) and 20 clock pins are over the 120 ps limit, and 59 west inputs behind
  them miss hold at FF by up to 8.7 ps (setup is met). Run 19, routed before
  the grid fix, had 40 such pins and missed setup by 5.8 ps and hold by 2.8 ps
  instead. The fix tried in run 18 (leaf limits and moving the
  west port registers beside their pins) made global routing fail, and was
  taken out. The trial ECO at the top moves 3.8% of
  its cells (limit 2%), because its detailed placement is free to move old
  cells; locking them, as the ECO revision must, is not yet in the script.
- Flat timing fails only on the slice's own setup miss above.
- The margins the plan keeps for the ECO revision are not reached
  everywhere: hold at FF is +2.5 ps in the slice (plan 5 ps), and the worst
  data slew after routing is 92.7 ps in the slice and 103.0 ps in the
  classifier (plan about 85 ps, ECO limit 90 ps).
- The mutant check misses its bar at the top (25 of 30 against 26); row in
  `signoff/pending`.
- The locked planned sizes are twice the specification's estimates; row
  `locked-cells` in `signoff/pending`. Every level is over its estimated size
  except the top (slice +32%, classifier +27%); nothing was removed.
- Not done: a placement density near 60% in the dispatch logic and the north
  strip, set apart from each level's overall 62%; a post-route repair stage
  (the incremental-routing attempt broke detailed routing, so the last
  violations are not yet fixed by ECO); the ECO revision itself.
- The SDC sets no clock-path transition limit, so no clock-slew script of
  the project's own is run; the clock-pin slew is `signoff`'s `clocks`
  check. Static IR per rail and the AGC latency bound are `signoff`'s own
  checks (`ir` against the locked 1% and 2% shares, `goals`), so the project
  writes no script for them.
- `make signoff` has not yet been run from a clean checkout; its steps were
  run one by one in this build.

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
