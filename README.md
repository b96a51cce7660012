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

All six configurations get SIGNOFF PASS, and the figures below come from
these builds, none of them yet a single `make signoff` from one checkout:

- base partitions: `make signoff` from a clean checkout of commit 54c69ba,
  runs 36 (`dfs_slice`) and 37 (`dfs_classifier`);
- ECO partitions: `make eco-partitions` at commit ed955c3 on the databases
  of runs 36 and 37, runs 39 and 40;
- the top at commit f27d6da (run 43) on the partitions of runs 36 and 37,
  and its ECO revision at commit 8719592 (run 45) on the ECO partitions,
  with the project's own checks of both revisions on that set (record
  *Top closure* in [runs/](runs/index.rst)).

`make signoff` from a fresh clone of commit 0196df3 (runs 56 to 61, record
*Release 1.0*) gave SIGNOFF PASS on five of the six configurations and
passed every project check but the listed trial-ECO misses, flat timing
included (setup at SS +14.8 ps, ECO +13.9 ps). The base top failed on one
pin's transition (`_5210_/A` at 165.6 ps against 120 ps), left by the
post-route setup repair's removal of a buffer; commit ed5f4a0 stops buffer
removal after routing, and its own `make signoff` from a fresh clone is
runs 62 to 67.

`make signoff` from a fresh clone of commit 4c7acfd with an empty build
folder (runs 49 to 53, record *Make signoff from one checkout*) gave SIGNOFF
PASS on `dfs_slice`, `dfs_classifier`, `dfs_slice_eco` and
`dfs_classifier_eco` (setup at SS +17.2 and +64.5 ps, hold at FF +6.0 and
+9.3 ps in the base, +2.3 and +3.3 ps at 10 ps in the ECO revision). Its
base top did not finish: the detailed router kept one short (VSS and a
logic net on M3, under a grid strap near the north edge) from its 35th
iteration on, with iterations of up to an hour, and the run was stopped in
the 56th. The tables below still
come from the earlier builds, which form one consistent set. An earlier
attempt at 13228ef (run 48) built the partitions and stopped at the top,
whose picture was drawn beside its build under make's jobserver; commit
4c7acfd runs each step without it.

The partitions' base inputs are the same at all four commits. Their ECO
stage also reads `flow/scripts/post_route.tcl`, which commit 8719592
changed only for the top's ECO (the new port-buffer step is off for the
partitions). `make signoff`
builds both revisions, but no single run of it has yet gone through from
one checkout, so release 1.0 is not made. The RTL is frozen at the RTL of
commit a6d0e71 plus one change for the slice's setup path (commit 91f91bc,
named by its sign-off report). No RTL or test change was needed for the ECO
revision.

| configuration | verdict | run |
|---|---|---|
| `dfs_slice` | SIGNOFF PASS (27 checks) | 36 |
| `dfs_classifier` | SIGNOFF PASS (27 checks) | 37 |
| `dfs_top` | SIGNOFF PASS (28 checks) | 43 |
| `dfs_slice_eco` | SIGNOFF PASS (28 checks) | 39 |
| `dfs_classifier_eco` | SIGNOFF PASS (28 checks) | 40 |
| `dfs_top_eco` | SIGNOFF PASS (29 checks) | 45 |

In every `signoff` run above, `lock` is not applicable, because the
clones have no locked limits beside them. `signoff run --only lock`
on the six configurations in the working checkout, where the locked limits
are at hand, passes on each.

| target | specification | base | ECO | runs |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 941 ps | `dfs_slice` +17.6 ps, `dfs_classifier` +56.2 ps, `dfs_top` +22.2 ps | `dfs_slice` +17.3 ps, `dfs_classifier` +53.6 ps, `dfs_top` +17.5 ps | 36, 37, 43; 39, 40, 45 |
| hold at SS and FF | met at 5 ps (base) and 10 ps (ECO) uncertainty | +6.0, +6.9, +5.4 ps at FF | +2.5, +2.1, +1.7 ps at FF | as above |
| data transition | 120 ps (base), 90 ps (ECO) | 95.3, 100.0, 110.8 ps | 85.3, 87.9, 88.2 ps | as above |
| ECO cells added or resized, moved | at most 4%, 2% | - | slice 0.041% / 0%, classifier 0.323% / 0.007%, top 2.830% / 0.034% | 39, 40, 45 |
| flat setup and hold, paths between registers | met | func SS setup -3.0 ps on 1 lane path into `u_slice1` (-5.4 ps with run 41); hold met; every driver annotated | func SS setup -9.7 ps on the same lane path (-14.2 ps with run 42); hold met at 10 ps (+2.1 ps at FF); every driver annotated | 36, 37, 43; 39, 40, 45 |
| `dfs_slice` cells | about 23,000 | 30,284 at synthesis, 36,148 routed | 36,163 | 36, 39 |
| `dfs_classifier` cells | about 20,000 | 25,394 at synthesis, 29,098 routed | 29,189 | 37, 40 |
| `dfs_top` own cells | about 9,000 | 5,236 at synthesis, 11,906 placed | 12,222 placed | 43, 45 |
| die area (goals at RTL freeze) | 12,048 / 7,889 / 72,200 um2, top 2:1 | 12,047.6 / 7,888.3 / 72,200 um2, 380 x 190 um | same outlines | 36, 37, 43 |
| `LOOKBACK_DEPTH` | 8 to 24 | 8 | | testbench `workload` |
| sample to AGC hold, west pins to west pins | at most 10 cycles | 6 | | testbench `workload` |
| binning latency | at most `LOOKBACK_DEPTH` (8) | 3 | | testbench `workload` |
| accept interval, even spread | at most `LOOKBACK_DEPTH / 2` (4) | 4 (8 and 12 at depths 16 and 24) | | testbench `workload` |
| histogram readout, first beat to last | 64 cycles | 64 (request to first beat: 5) | | testbench `workload` |
| partition utilization at the start | 54% | 55.2% (slice), 55.8% (classifier) from the layout; 59.3% and 59.5% routed | 59.3% and 59.6% routed | 36, 37, 39, 40 |
| top channels | under 12 um | 7.008 to 7.032 um | same | 43 |
| clock-pin slew at TT (sign-off) | 60 ps | 46.6 (slice), 51.4 (classifier), 20.9 (top) | 46.6, 51.4, 20.9 | as above |
| port registers around their mean | 5% of the period (47.05 ps) | met at every level; top: at most 22.8 ps (SS) | met at every level; top: at most 22.7 ps (SS) | as above |
| static IR drop per rail | 1% per partition, 2% at the top | slice 0.64%, classifier 0.56%, top 1.55% (worst rail) | slice 0.64%, classifier 0.56%, top 1.55% | as above |
| SLVT share per level | at most 28% | 11.2% (slice), 6.4% (classifier), 10.2% (top) | 11.2%, 6.4%, 10.3% | layout check |
| hold buffers per level | under 8% of cell area | 6.10% (slice), 5.64% (classifier), 5.98% (top) | 6.10%, 5.62%, 5.93% | layout check |
| DRC, routing markers | none | 0 at every level (`drc`, `routing` pass) | 0 at every level | as above |
| mutants caught (general) | 26 of 30 | 26 (slice), 27 (classifier), 26 (top) | same RTL, same draw | `signoff` mutants, runs 36, 37, 43 |
| line and branch coverage | 90% | every level passes | every level passes | `signoff` coverage |

Closed:

- Every level is signed off in the base revision: `dfs_slice` and
  `dfs_classifier` from a clean checkout (runs 36 and 37), `dfs_top` at
  commit f27d6da on those partitions (run 43).
- Every level is signed off in the ECO revision: `dfs_slice` and
  `dfs_classifier` on those databases (runs 39 and 40), `dfs_top` at commit
  8719592 on run 43 (run 45), each within the ECO's 4% and 2% and with
  `equiv` against the base netlist.
- At the top, the `rpt_ready` setup paths (run 41: -28.7 ps) meet +22.2 ps
  at SS, after the hold delay that hold repair had put on the shared
  `rpt_ready` net was moved in front of the two endpoints that need it, and
  the lone port register `u_ring_node.cfg_out_valid` (run 41: 57.8 ps from
  the mean) is delayed with its tap to the strip's target.
- The ECO revision is a scripted stage on the routed base database
  (`make eco-dfs_slice`, `eco-dfs_classifier`, `eco-dfs_top`): slew, hold
  and setup repair with the old cells locked, an incremental route of the
  changed nets that restarts in a fresh session on a pin without access
  point, extraction and GDS. It left no routing marker on any level. The
  top's ECO adds or resizes 2.83% of its cells (run 42: 4.53%), since the
  base top now repairs transitions to 85 ps after extraction.
- `make handoff` writes every hand-off view of both revisions.
- The four-state reset simulation, the scan shift simulation through all
  chains of every level and the layout check pass on both revisions, and
  the ECO count check on every level, each check with its bad case.

Open:

- Every configuration is signed off, but from several builds (above). One
  `make signoff` from a clean checkout that rebuilds both revisions of
  every level and passes all six configurations and the project's checks
  has not gone through at commit f27d6da or later: at 4c7acfd the four
  partition configurations passed (runs 49 to 52), and the base top's
  detailed route had not converged (run 53).
- The top's detailed route converges slowly or not at all under the M7
  strap pairs of the north strip, where the grid's via stacks leave no M3
  or M4 track and logic is packed beneath: run 43 cleared its last shorts
  there at the 33rd iteration, run 53 kept one from the 35th until it was
  stopped in the 56th, after three hours. Placement and routing differ from one clone to the next, so a
  rebuild may land on either side. A trial with soft blockages under those
  pairs (run 54, `TOP_STRAP_BLOCKAGES = 1`, now the default) routed
  clean at the 21st iteration, in half the time of run 43, and got SIGNOFF
  PASS (setup +37.5 ps at SS, hold +1.2 ps at FF); its ECO revision was
  not built.
- The top's hold split crashed on its first delay cell whenever it had
  removed no hold buffer before (run 54); it now sets up the legalizer
  first. The fix is not yet in a signed-off build.
- Flat timing misses setup at SS by 3.0 ps on one lane path from the west
  column into a slice with run 43. The partitions' Liberty views leave the
  partition's 5% on-chip variation out of their input setup arcs. The top's
  flow now repairs against 30 ps of extra setup uncertainty at the
  partitions' clock pins, which matched the gap, but the path slipped
  about 23 ps from the global routes to extraction and the final stage
  repaired no setup. The ECO revision misses on the same path by 9.7 ps.
  Both are listed in `signoff/pending`. The post-route round now repairs
  setup with `scan_en` held low, and with it flat timing passes on the
  base (+15.6 ps, run 47) and the ECO revision (+14.6 ps, run 46), which
  passed the `slack`, `electrical` and `clocks` checks but were not signed
  off in full.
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
