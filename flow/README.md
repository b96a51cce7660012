# Partition flow

The slice (`dfs_slice`) and the classifier-scheduler (`dfs_classifier`) are each hardened with OpenROAD-flow-scripts on ASAP7. The root Makefile runs the flow one level at a time, and every stage keeps its database under `build/<level>/`. A stage is rerun only when the content of one of its inputs has changed. The hash of the inputs is stored in `build/<level>/<stage>.stamp` beside the output, so touching a file does not trigger a rerun.

## Running the flow

```
make place LEVEL=dfs_slice
make place LEVEL=dfs_classifier
```

| target | runs | output in `build/<level>/` |
|---|---|---|
| `synth` | Yosys, then the scan swap | `synth.v`, `synth.odb` |
| `floorplan` | die size, pins, macros, taps, power grid | `floorplan.odb` |
| `place` | global placement, resizing, detailed placement, timing report, picture | `place.odb`, `reports/place_*` |
| `cts` | clock tree, SRAM clock pins on register leaves, port clock buffer, then slew, setup and hold repair at both corners on the built tree | `cts.odb`, `reports/cts_timing.txt` |
| `route` | global route with hold repair at 16 ps of margin and a second slew repair, fill, detailed route, antenna check | `route.odb`, `reports/route_summary.txt` |
| `final` | extraction, timing per corner with the SPEF read for each, GDS | `final.odb`, `final.gds`, `final.spef`, `final.v` |
| `final-image` | picture of the routed layout | `reports/final.png` |
| `ci-place` | the flow through global placement, then the CI checks | `global_place.odb`, `reports/ci_*` |
| `check-floorplan` | `scripts/check_floorplan.py` on the placed level | `reports/check_floorplan_place.json` |
| `post-route` | repair of slew, setup and hold on the routed database with the unchanged cells locked, incremental route of the changed nets, extraction and GDS, in up to two rounds (`flow/post_route.mk`) | `POST_ROUTE_BUILD/final.*` (default `build/post_route/<level>`) |
| `post-route-eco` | the same at the ECO revision's 10 ps hold uncertainty and 90 ps transition | as above |
| `eco-dfs_slice`, `eco-dfs_classifier`, `eco-partitions` | the ECO revision of a partition: `post-route` at 10 ps hold uncertainty and 90 ps on its final database (`flow/eco.mk`) | `build/<level>_eco/final.*` |
| `eco-dfs_top` | the partitions' ECO views, then the top's ECO round on its final database with those views, the ECO layouts merged | `build/dfs_top_eco/final.*`, `build/dfs_top_eco/views/` |
| `handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and the sign-off report of every level (`flow/handoff.mk`) | `build/handoff/<revision>/<level>/` |

`LEVEL` selects `flow/<level>/config.mk`. `BUILD` moves the output (for a trial run), and `RTL_DIRS` lists folders searched for modules before `rtl/`. The slice runs with 8 threads and the classifier with 4. `ci-place` and `place` share the intermediate ORFS files of a level, so they must not run at the same time on one `BUILD`.

The ORFS working tree of a level is `build/<level>/{results,logs,reports,objects}`. Logs of each step are in `build/<level>/logs/asap7/<level>/base/`.

## Synthesis

Synthesis is flat inside a partition and maps at the slow corner (`CORNER = WC`) with the Vt list LVT, RVT, SLVT, so flops and buffers are LVT. The adder map is left empty and Yosys runs with `-noabc`, so ABC maps all logic for delay against a 941 ps target. The target is set in the config because the flow SDC gives its period through a variable. Only the RTL files that the top module reaches are read (`flow/scripts/rtl_files.py`).

DFFHQx4 has no scan twin, so it is added to `DONT_USE_CELLS` on make's command line, where the platform cannot reset it. Right after synthesis `flow/scripts/scan_swap.tcl` replaces every DFFHQN by the SDFH of the same drive and Vt. SE is connected to `scan_en` and SI to a tie-low net, which the floorplan splits into one tie cell per pin until the chains are stitched. ASAP7 has no scan flop with an asynchronous reset, so any such register is reported by the swap and fails `check_floorplan.py`.

The first synthesis of each level is kept as `reports/first_synth_stat.txt`. `reports/synth_cells.txt` gives the cell count and the Vt shares of the latest run.

## Floorplan

Every partition is 166 um tall (`DFS_DIE_HEIGHT` in `flow/common/partition.mk`), so that the row of partitions and the top's strips give a 2:1 die. The height is derived in *Design plan*, Top die and strips. The core starts 1.08 um inside the west, south and east edges and holds 606 rows of 0.27 um, 163.62 um in all, which leaves 1.30 um at the north edge. The core width is chosen for 54% utilization, counting standard cells (after the scan swap) and macros over the core area:

    core width = (standard cell area + macro area) / (0.54 x 163.62 um)

Since RTL freeze the core width is fixed in each level's config
(`DFS_CORE_WIDTH`: 70.416 um for the slice, 45.360 um for the classifier),
because the outline is a goal of the level's sign-off, so a netlist change
keeps the outline.

It is rounded up to 0.432 um, a multiple of both the site width and the M5 pitch. `flow/scripts/die_area.tcl` writes the result to `build/<level>/die_area.mk` and `reports/die_area.txt`. The floorplan database reads 1.5 to 2 points higher (55.4% for the slice and 55.8% for the classifier), because it still holds one tie cell on every SI pin. These cells are removed when the chains are stitched.

| level | cells and macros | core | die |
|---|---|---|---|
| `dfs_slice` | 4,093 + 2,107 um2 | 70.416 x 163.62 um | 72.576 x 166 um |
| `dfs_classifier` | 3,272 + 722 um2 | 45.360 x 163.62 um | 47.520 x 166 um |

Both come out at 53.8% after the rounding. These figures follow the RTL of the latest run (`dfs_slice` at `LOOKBACK_DEPTH` 8) and change with it.

### Macros

`flow/scripts/macros.tcl` finds the SRAMs by master name and fixes them. Every SRAM has its pins on one edge (west in R0), and each is turned so that its pins face the logic.

| level | master | place | orientation |
|---|---|---|---|
| `dfs_slice` | `fakeram7_256x32`, first two by name | west edge, stacked down from the north edge | MY |
| `dfs_slice` | `fakeram7_256x32`, last two by name | east edge, stacked down from the north edge | R0 |
| `dfs_slice` | `fakeram_256x64` | south-west corner | MY |
| `dfs_classifier` | `fakeram7_128x64` | east edge, stacked around mid height | R0 |

Stacked SRAMs keep 0.96 um between them, because abutted, the upper one's bottom M4 pins lie 48 nm from the lower one's M4 obstruction. The queue SRAM is kept in the corner, clear of the pin window in the middle of the south edge. Macros are set on the site grid in x and on the M4 pitch in y, so that their pins land on M4 tracks. Rows are cut 2.16 um around every macro (`MACRO_ROWS_HALO_X`, `MACRO_ROWS_HALO_Y`), which keeps standard cells out of that band and leaves room for the hold buffers on the SRAM inputs.

### Pins

`flow/scripts/pins.tcl` puts every signal pin on M5, on the north or south edge, centred on the edge midpoint. Pins stand two tracks apart (0.096 um), or one track where two would not fit in 90% of the edge. The north edge takes the histogram link and event pins (`hist_`, `hist0_` to `hist3_`, `evt_`, `det_`), and the south edge takes all others. From west to east the groups are:

| edge | order |
|---|---|
| north | `hist0_`, `hist1_`, `hist_`, `evt_`, `det_`, `hist2_`, `hist3_` |
| south | `cfg_in_`, `smp_`, `ts_`, `txb_`, `dwell_`, `retune_`, `slice_index`, `core_clk`, `core_rst_n`, `scan_`, `agc_`, `cfg_out_` |

Because both windows are centred, a copy mirrored about the vertical axis (MY) keeps its pins in the same region.

### Power grid

`flow/scripts/pdn.tcl` builds the grid below. The M6 straps are the supply pins of the partition.

| layer | shape | width | pitch |
|---|---|---|---|
| M1, M2 | rails on every row | 0.018 um | 0.54 um |
| M5 | straps over the core | 0.12 um | 5.4 um |
| M6 | straps, supply pins | 0.288 um | 5.4 um |
| M5 over each SRAM | straps on the M4 supply bars | 0.12 um | 2.7 um |

Signal routing is limited to M2 to M6 (`MAX_ROUTING_LAYER = M6`), since the top routes over the partitions on M7 only.

## Placement

Global placement is timing driven at a target density of 0.62, followed by `repair_design` and detailed placement. After global placement `flow/scripts/scan_stitch.tcl` builds the chains by location: the scan flops are split into as many stripes as there are chains (10 for the slice, 8 for the classifier), west to east, and each chain runs north through the west half of its stripe and back south through the east half, so that both ends are near the scan pins. A chain that would end on a synchronizer's first stage (`meta_q`) is reordered. The tie cells left on SI are removed.

Timing is reported from `place.odb` at the slow corner with the flow SDC (28 ps of setup uncertainty, 5% OCV, and another 10% on the typical-only SRAM views). `flow/scripts/parasitics.tcl` sets the clock nets to M5 resistance, since the tree is routed there. No setup repair runs before the clock tree.

| report | contents |
|---|---|
| `reports/place_timing.txt` | WNS, TNS and the five worst paths at SS, slew and capacitance violators |
| `reports/place_summary.txt` | cell count, SLVT share and utilization after placement |
| `reports/place.png` | the placed layout |

The fast corner reads a renamed copy of each SRAM view (`build/<level>/lib/*_fast.lib`), because OpenSTA keeps only the first library of a given name.

## Checks

`make ci-place` fails when any of the following is found on the database after global placement:

- a `get_ports`, `get_pins`, `get_cells`, `get_nets`, `get_clocks`, `get_lib_cells` or `get_lib_pins` in the SDC that matches nothing (without `-quiet`),
- an unconstrained endpoint (`check_setup -unconstrained_endpoints`, listed in `reports/ci_unconstrained.txt`),
- a macro that is not fixed, lies outside the core or overlaps another,
- a supply pin without a net, or a VDD or VSS shape that does not reach the grid (`check_power_grid`).

It then runs `scripts/check_floorplan.py`, which holds the floorplan and the placed design to these targets:

| check | target |
|---|---|
| utilization at floorplan | 54%, within 2 points |
| macros | the masters and counts of the level, fixed, inside the core |
| macro orientation | pins facing the middle of the core |
| macro place | against the edge in the table above, or directly below a macro of its column with a gap of 0.5 to 2 um |
| keep-out | no row within 2.16 um of a macro, and after detailed placement no standard cell either |
| pin sides | north and south groups as above, none on the east or west edge |
| pin windows | centroid of each edge within 10% of the die width of its middle, `core_clk` within 25% |
| routing layers | `MAX_ROUTING_LAYER = M6`, no signal pin or grid shape above M6, VDD and VSS pins on M6 |
| scan | no register without scan, chains as configured, each ending on its `scan_out`, at most 600 flops and balanced within one |

`python3 scripts/check_floorplan.py dfs_slice --facts tests/cases/check_floorplan_bad.json` runs the same checks on recorded facts. That case has an over-full core, a bank raised against the bank above it, an east bank facing the east edge, an event pin on the south edge and a chain of 705 flops, and must fail on exactly six lines (the raised bank fails both its gap and its column place).
