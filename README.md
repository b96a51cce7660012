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

![dfs_top placed](runs/dfs_top_place.png)

The specification is in [doc/](doc/index.rst): the design plan with its
floorplan and clocking, the interfaces and registers, the slice units, the
design review and the integration notes.

## Status

This is the trial netlist: the whole RTL at full size, its reference model
and testbench, constraints by mode, and every level placed on its designed
floorplan at 941 ps. Nothing is signed off. The classifier has been routed
as a pilot of the partition back end, first on an earlier floorplan (run 10),
whose whole `signoff` run failed on one routing marker, three scan port
buffers and nine constant outputs with timing met in both modes, then on the
current floorplan by the committed flow (run 11: setup +87.4 ps, hold -0.8 ps
at FF on one endpoint, one routing marker, not yet signed off). The
placement figures below come from commit 1c1c9c1 (the RTL has not changed
since) and the testbench and mutant figures from commit 1dd349f; each names
the run that gave it, recorded in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | placed: `dfs_slice` -21.0 ps, `dfs_classifier` +122.3 ps, `dfs_top` +28.8 ps (func) | runs 7, 8, 9 |
| `dfs_slice` cells | about 23,000 | 30,412 at synthesis, 31,558 placed | run 7 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 25,476 placed | run 8 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 9,142 placed | run 9 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) | testbench `workload` |
| partition utilization at the start | 54% | 53.8% (slice and classifier) | runs 7, 8 |
| top outline | 2:1, channels under 12 um | 380 x 190 um, channels 7.0 um | run 9 |
| SLVT share per level | at most 28% | 16.7%, 13.1%, 21.8% at synthesis; 10.8%, 7.0% placed (slice, classifier, top) | runs 7, 8, 9 |
| mutants caught (general) | 26 of 30 | 26 (slice), 27 (classifier), 25 (top, open); control 17, 19 and 19 of 20, bar 14 | `signoff --only mutants` |

Closed:

- Every level is placed on its designed floorplan at 941 ps, with scan flops
  and clock gates, within 47 ps (5% of the period) of setup at SS.
- The testbench passes all 12 runs on the RTL, and `signoff` passes lock,
  design and bench at every level; the mutant bar is met by `dfs_slice` and
  `dfs_classifier`.
- `signoff --early` passes lock, sdc, constrained, exceptions and taps at
  every level, on the placed databases and in CI.

Open:

- No level of the current floorplan has a clock tree, routing, GDS or a
  whole `signoff` run yet, so hold, slew, IR drop, hold-buffer area, DRC, LVS
  and power are measured only on the classifier pilot (run 10), whose FF hold
  slack (+1.4 ps) is short of the 5 ps margin the plan keeps for the ECO
  revision.
- `dfs_slice` is 21.0 ps short of setup at placement (28 endpoints in the
  look-back stage), within the 47 ps allowed at this stage but not met.
- Every level is over its estimated size except the top (slice +32%,
  classifier +27%); nothing was removed to reach the estimates.
- The mutant check misses its bar at the top (25 of 30 against 26); four of
  the five survivors change nothing at the pins, and the row stands in
  `signoff/pending`.
- The locked planned sizes are twice the specification's estimates; the row
  `locked-cells` in `signoff/pending` records it.
- The top's scan chains are not stitched yet, and two west outputs were over
  the 120 ps slew limit at the first top placement.
- The top's IR-drop source points in `signoff/dfs_top.toml` were laid out for
  the 364 x 182 um first cut and must follow the 380 x 190 um die.

## Using the repository

Tools: OpenROAD-flow-scripts with its OpenROAD and Yosys (read_slang built
in), Verilator 5, Icarus Verilog, Python 3.11 with pytest, and the `signoff`
command, which is the project's sign-off and the only judge of a pass.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest and runs `make ci` |
| `make ci` | model tests, `signoff --only lock,design,bench` and mutants on every level, `dfs_slice` through global placement with its checks, `signoff --early` on every level, the floorplan check and its bad case |
| `make place LEVEL=dfs_slice` | synthesis, floorplan and placement of a partition (`dfs_classifier` likewise) |
| `make top-place` | partition views, then the top's synthesis, floorplan and placement |
| `make -f tests/bench.mk bench` | every testbench run locally, in Verilator |
| `make -f tests/bench.mk bench-depths` | the binning runs at `LOOKBACK_DEPTH` 8 and 24 as well |
| `python3 -m pytest model/tests` | the reference model's own tests |

Every stage writes its database under `build/<level>/` and reruns only when
the content of its inputs changes. `build/` is not part of the repository.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model and its tests |
| `tests/` | the scenario generator and its generated cases, the bench makefile |
| `constraints/` | SDC per level and mode |
| `flow/`, `Makefile` | ORFS configurations, hooks and scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | the specification |
