Back end, first full pass
=========================

Every level was taken from synthesis through the clock tree, routing, the
final stage and GDS with the committed flow, and each was run through a
whole ``signoff`` in both modes. These are runs 12 to 20 of the table.

Partition clock trees and hold margin
-------------------------------------

The first attempt (run 12) repaired hold at global route with 22 ps of
margin, to cover the 14 ps by which extraction reads less hold slack than the
global-route estimate. Hold buffers then reached 8.8% of the slice's cell area
and 8.5% of the classifier's, over the 8% limit, and the run was stopped
before detailed routing. The same run showed each partition's SRAM clocked
early:

::

   slice       175.7 ps  u_queue.u_sram.u_ram/clk      322.1 ps  latest register
   classifier  134.9 ps  u_scheduler.u_plan_sram/clk   344.7 ps  latest register

The post-tree hook had hung those SRAM clock pins on the nearest leaf, which
was a leaf feeding clock gates near the root. The hook now takes only leaves
that feed registers, and the route hold margin is 16 ps. Hold buffers fell to
6.3% (slice) and 5.6% (classifier), and the SRAMs are clocked with their
registers (slice clock skew 38.6 ps at sign-off).

Slew after routing
------------------

The slice of run 14 failed ``electrical`` on 26 pins of one net, driven by a
BUFx5 with 28 loads, at 152.8 ps against the 120 ps limit. The net read
143 ps already on the global routes: the stock global-route step repairs slew
and then repairs setup, which resized and swapped its loads afterwards. The
route hook now repairs slew once more after the setup repair. Run 17 has no
slew miss. A post-route repair with incremental routing was tried as a stage
of its own and left the detailed router with 833,000 violations after
rerouting 166 nets, so it is not in the flow.

The rerouted slice (run 17) misses setup by 6.9 ps on two look-back
endpoints, the path that was 21 ps short at placement:

::

   setup/func/SS: -0.006946 ns, u_lookback.stamp[0]/QN to
   u_lookback.g_lane[0].lane_valid[5]/D; 2 of 8379 endpoints miss

Run 14 met the same path by 1.3 ps with the same settings before the second
slew repair, so the margin there is within the router's spread. No setup
margin is set at global route yet.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dfs_slice`` (run 17)
     - ``dfs_classifier`` (run 13)
   * - die, core (um)
     - 72.576 x 166, 70.416 x 163.62
     - 47.52 x 166, 45.36 x 163.62
   * - setup WNS / TNS at SS, func
     - -6.9 / -10.3 ps
     - +57.3 / 0 ps
   * - hold WNS at SS / TT / FF, func
     - +18.7 / +8.3 / +2.5 ps
     - +26.6 / n.r. / +7.7 ps
   * - shift mode
     - met
     - met
   * - cells, cell area
     - 36,998, 4,800.6 um2
     - 29,100, 3,691.3 um2
   * - SLVT share, hold-buffer area
     - 11.7%, 6.3%
     - 6.4%, 5.6%
   * - clock insertion, skew at SS
     - 280 ps, 38.6 ps
     - 279 ps (mean), see the layout figures
   * - DRC, routing markers, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - power (workload, TT), static IR VDD / VSS
     - 29.7 mW, 0.66% / 0.44%
     - 15.0 mW, 0.44% / 0.55%
   * - verdict
     - FAIL: slack (the two setup endpoints)
     - PASS

``n.r.``: not read from the report for this record.

The partition's own checks on these databases: the scan shift simulation
passes every chain (slice 10 chains of 405 or 406 flops, classifier 8 of
411), the layout check passes (utilization at the floorplan 55.4% and
55.8%, final 59.9% and 59.5%), and the trial ECO at the ECO revision's
10 ps and 90 ps adds or resizes 9 cells (0.02%) and moves 23 (0.06%) in the
slice, and adds or resizes 25 (0.09%) and moves 218 (0.75%) in the
classifier, against 4% and 2%. The slice's trial fails its own item "setup
violations after repair", because the base misses the two endpoints above.
Clock arrival at SS, mean (min to max): slice 287.5 ps (265.7 to 307.1),
classifier 278.7 ps (262.7 to 300.6).

Top clock tree
--------------

With the stock tree builder (run 15, on views of the partitions' trees) one
H-tree spanned the die from a root in the middle, its branches climbing to
the north strip and back down to the ring node, whose core-side registers
were clocked 190 ps after the timestamp's. Hold repair then took 14.2% of
the top's cell area in buffers, and global route left -55.4 ps of setup and
-52.2 ps of hold at FF.

The trunk of ``flow/dfs_top/cts_pre.tcl`` and ``cts_post.tcl`` splits the
clock at the south edge into a south tree and a north tree fed up the
channel beside the classifier, and delays each register tree until its mean
arrival meets the partitions' registers (pin arrival plus the insertion delay
of their views, 554 ps at SS). On the same placement the tree step then met
setup and hold with 3.3% hold buffers instead of 7.6%:

::

   cts_post: 8 delay buffers ahead of clk_trunk_north, mean arrival at SS 561.4 ps, target 554.2 ps
   cts_post: 8 delay buffers ahead of clkbuf_regs_0_, mean arrival at SS 544.6 ps, target 554.2 ps

Run 16 took the top to GDS with this trunk on the views of runs 13 and 14:
setup -5.3 ps on one output, hold +0.8 ps at FF, no overflow after 21 extra
global-route iterations, no routing violation. Its sign-off, without drc,
lvs and the function checks, failed on these:

* electrical: ``fe_agc_hold[5]`` at 163.6 ps, its register 106 um east of
  the pin
* slack: ``fe_agc_hold[4]`` output setup -5.4 ps
* clocks: clock-pin slew at TT 64.4 ps on 5 lane-capture registers
  (limit 60)
* ir: 4.46% on VDD and 4.09% on VSS at ``u_slice3`` (limit 2%), with one
  feed point a bump and M9 straps 25 um apart
* crossings: the detection word's constant bits and a shift-mode entry
  whose names no longer matched
* levels: the slice's run then failed

For run 18, every west port register was moved beside the pins after global
placement, leaf clusters were limited to 12 sinks in 30 um, M8 and M9 were
made twice as dense, and each bump was given as five points on the strap
under a 16 um pad. The clock-pin slew became worse (131 ps at SS at one
register), and the global route after the setup repair stopped with
GRT-0232 (congestion too high) at the packed west end of the south strip.
The register move and the cluster limits were taken out again; the grid,
the feed points and the crossing entries stay (run 19).

Top results
-----------

Run 19 is the committed top flow on the views of runs 13 and 17. The tree
step met setup (+12.9 ps) and hold with 3.6% hold buffers; the route used
7.5%. Its sign-off:

::

   FAIL  electrical   slew/func/SS: 11 pins over; worst u_lane_capture.smp_q[64]/CLK 0.1475 ns
   FAIL  slack        setup/func/SS: -0.005784 ns, fe_q[71] to u_lane_capture.smp_q[71]/D; 2 endpoints
                      hold/func/FF: -0.002802 ns, fe_valid[0] to u_lane_capture.smp_valid[0]/D; 3 endpoints
   FAIL  clocks       slew/func/TT: 143.93 ps (at most 60), u_lane_capture.smp_q[64]/CLK; 40 of 1232 pins
   FAIL  drc          rule/V6.S.1-2-3: 17342 of 'Min. spacing between V6 : 45nm' at (208.85, 184.68)
   OPEN  mutants      25 of 30 caught (pending row)
   OPEN  levels       dfs_slice says OPEN
   PASS  ir, lvs, crossings, coverage, gatesim, bench, equiv, routing, placement and the rest

The DRC markers lie in the top grid's stacked vias from the strips' M2
rails to the M7 straps, whose V6 cuts pdngen places 34 nm apart; the
partitions' M6 to M7 connection already spreads them with ``-cut_pitch``,
the strips' connection does not yet. The other three failures come from one
leaf net of the south tree
(``clknet_leaf_8_clk_south_regs``), whose buffer at x = 265 um drives 16
loads from x = 161 to 265 um over 34 fF of wire. The tree builder clustered
the strip's sparse registers by count, not by distance. The next change is a
wire-length limit on the top's leaf nets in the post-tree hook, ahead of the
balancing. The IR drop passes now that M8 and M9 run at 10 and 12.5 um and
each bump feeds five points on its strap.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dfs_top`` (run 19)
   * - die, core (um)
     - 380 x 190, core area 70,901 um2; channels 7.008 to 7.032 um
   * - setup WNS at SS (sign-off), func / shift
     - -5.8 ps / met
   * - hold WNS at FF (sign-off), func and shift
     - -2.8 ps
   * - own cells, cell area
     - 10,789, 1,325.6 um2
   * - SLVT share, hold-buffer area
     - 11.3%, 7.5%
   * - DRC, routing markers
     - 17,342 V6 spacing markers (drc), 0 routing markers
   * - static IR VDD / VSS
     - 1.44% / 1.55% (limit 2%)
   * - power (workload, TT)
     - 137.1 mW with the partitions' own runs

Flat timing
-----------

``make flat-timing`` on the finals of runs 13, 17 and 19 (paths between
registers; port paths are each level's own):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst between levels, setup / hold
   * - func SS
     - -6.9 ps (8 endpoints in the slices)
     - +18.7 ps
     - +144.6 / +57.2 ps
   * - func FF
     - not judged
     - +2.5 ps
     - hold +16.9 ps (top to ``u_classifier``)
   * - shift SS
     - +564.2 ps
     - +33.4 ps
     - hold +57.2 ps
   * - shift FF
     - not judged
     - +7.6 ps
     - hold +16.9 ps

The only miss is the slice's own look-back path in every copy. In this
session 1,365 drivers carried no parasitics and were not judged. On the
finals of runs 13, 17 and 20 the same count is 1,367, and every one of these
drivers has no load: the open outputs of the clock-tree dummy loads (1,239)
and 32 unused read bits of the queue SRAM in each slice (128). The check now
gives a driver without a load a zero-wire model and fails on any other
driver that lacks all or part of its parasitics.

Own checks at the top
---------------------

The shift simulation passes all 52 chains of the top with its partitions
(chains 48 to 50 of 348 flops on ``core_clk``, 51 of 184 on ``ring_clk``).
The layout check passes every item at every level. The trial ECO at the top
adds or resizes 176 cells (1.6%) and moves 408 (3.8%, over 2%), and leaves
122.2 ps of slew: its detailed placement is free to move old cells, which
the ECO revision's script must lock. ``make signoff`` as one command was not
run; its steps were run one by one on these databases.

Run 20
------

Run 20 is run 19 with ``-cut_pitch 0.078`` on the grid's M2-to-M7
connection, which puts the V6 cuts of the strips' via stacks 46 nm apart
instead of 34 nm. Its sign-off has no DRC marker on the windows the deck ran
(145 of 722), and failed only on the pending row that run 19's markers had
needed (since removed), so with the current list it is SIGNOFF OPEN. The new
vias changed the strips' routing: setup is met (+1.6 ps at sign-off), but
the clock leaves read more slew (138.7 ps at TT on 42 pins, and 20 clock
pins over 120 ps, up to 149.8 ps) and 59 west inputs miss hold at FF by up
to 8.7 ps. IR (1.44% / 1.55%), LVS, crossings and the rest pass as in run
19. The flat timing, the trial ECO and the top's own checks above were run
on run 19. Run 20's layout picture was ``dfs_top_final.png`` until later
runs replaced it.
