Closure of the base revision
============================

Runs 21 to 30 take the violation classes left by the first full pass (runs
13, 17 and 20) to their causes. Each class below gives the cause, the fix,
the figures before and after, and the tool's own lines. The RTL changed once
after freeze, for the slice's setup path, and the commit names the sign-off
report that asked for it.

Slice setup
-----------

Run 17 missed setup at SS by 6.9 ps on two look-back endpoints:

::

   setup/func/SS: -0.006946 ns, u_lookback.stamp[0]/QN to
   u_lookback.g_lane[0].lane_valid[5]/D; 2 of 8379 endpoints miss

``stamp[0]`` selected the sweep operand of every look-back entry, so one
flop drove 208 mux selects spread over the look-back block. Each entry now
has its own copy of the select (``sweep_lane``, 16 flops that toggle with
``stamp[0]`` from the same reset), and the slice bench passes unchanged.
Setup is also repaired 15 ps past the limit at the tree and at global route
(``SETUP_SLACK_MARGIN``, 0 before), because extraction read this path 8 ps
worse than its global-route estimate. The outline stays at the RTL-freeze
width (``DFS_CORE_WIDTH``), so the new flops do not regrow the die.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold, sign-off)
     - run 17
     - run 21
   * - setup WNS func SS
     - -6.9 ps, 2 endpoints
     - +16.7 ps
   * - hold WNS FF
     - +2.5 ps
     - +6.1 ps
   * - cells, hold buffers
     - 36,998, 6.3%
     - 36,148, 6.1%
   * - die
     - 72.576 x 166 um
     - 72.576 x 166 um (12,048 um2, goal 12,048)

::

   figures: ... die_area_um2=12048 ... setup_slack_ns=0.016707 hold_slack_ns=0.006085

Top west interface
------------------

Run 20 had all 217 front-end pins in 20.8 um of the west edge, on M4, and
left the placer to put their registers anywhere between the pins and the
slices. The registers spread along the south strip, the tree builder
clustered them into leaves up to 100 um long, and their inputs missed hold
at FF behind leaves of 138.7 ps:

::

   FAIL  clocks       slew/func/TT: 138.7 ps (at most 60); 42 pins
   FAIL  electrical   slew/func/FF: 20 pins over; worst clkbuf_leaf_6_clk_south_regs/A 0.1498 ns
   FAIL  slack        hold/func/FF: -0.0087 ns, fe_i[0] to u_lane_capture.smp_i[0]/D; 59 endpoints

The west edge is now nine windows of 20.7 um, the retune ports at the south
end and lanes 7 to 0 above them, and a window's pins alternate between M4
and M6. After global placement ``west_registers.tcl`` puts every front-end
register (and the inverter behind an output flop) beside its pin in the
column west of ``u_slice0``. Run 22 showed two things the move must also
do:

* The placer had buffered the nets from the pins to the registers' first
  positions, and the output inverter of ``fe_agc_hold[6]`` stayed behind,
  so that output missed setup by 43.6 ps through a chain of seven buffers.
  The script now follows every buffer and inverter chain from the port and
  bypasses the buffers. ``remove_buffers`` was not usable for this: given
  the 643 names it removed every buffer in the design (RSZ-0026, 7,720).
* The resizer buffers a long net along its Steiner tree, which crosses the
  partitions, where no horizontal top layer is free. Its buffers were then
  legalized into the channels, up to 100 um from the wire, and left slews up
  to 920 ps. Every net between the column and the rest of the die now turns
  at the foot of the column through a pair of inverters (``west_turn_*``),
  so it runs down the column and along the south strip. A dont_touch buffer
  in that place stopped the resizer (RSZ-3006), and a plain buffer could be
  removed by timing repair, hence the inverters.

Top clock tree
--------------

The tree builder clusters sinks by count. On the 14 um south strip and the
186 um west column this gave leaves over up to 190 um (run 25,
``clkbuf_4_2__f_clk_south_regs`` with an input slew of 285.7 ps at SS), and
its own net repair hung a lone register 106 um from its leaf behind a wire
buffer (run 24, 172.1 ps). ``cts_pre.tcl`` now builds a binary tree of trunk
buffers along each strip, each buffer halfway along the part it serves, so
every tap is reached over the same wire: four taps in the column and eight
in the south strip. The tree builder works below the taps with leaves of
30 um, and the post-tree hook splits any leaf still wider (taking the
builder's wire buffers out of the leaf first).

The branches are delayed to meet the partitions' registers, as before. Two
errors in that balance were found: it was done while the SDC's BUFx2 still
drove the whole trunk from the clock port (the port buffer comes later),
which read every branch about 86 ps late, and its delay stages were BUFx2,
whose delay at FF is 0.4 of that at SS against 0.7 for a trunk stage with
its wire. The column, which has the most trunk wire, was then 88 ps early
at SS and 42 ps late at FF against the reference register, which left its
inputs a window of a few picoseconds between setup at SS and hold at FF.
The port is now driven by the port buffer's cell while balancing, and the
delay stages are BUFx12.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (final)
     - run 28 (global route)
   * - worst register clock-pin slew
     - 138.7 ps at TT, 42 pins over 60 ps
     - 69.8 ps at SS
   * - worst clock-pin slew, any pin
     - 149.8 ps at FF, 20 pins over 120 ps
     - below 120 ps
   * - west input hold at FF
     - -8.7 ps, 59 endpoints
     - +0.2 ps
   * - hold buffers
     - 8.0% of cell area
     - 6.2%

Hold buffers at the top
-----------------------

The west inputs have no input delay at their minimum, counted from the
mean clock arrival, while their registers are clocked on a branch that
diverges from the reference register at the clock port. At FF the column's
registers were 48 ps after the reference (run 23), of which about 30 ps is
the 5% derate on each side of 290 ps of clock path. Hold repair then put six
or seven BUFx2 on each of the 217 inputs, 94.6 um2 of the top's 100 um2 of
hold buffers (7.5% at the tree step). The top now allows the HB1 and HB2
delay cells, which the platform bars with the other ``*xp*`` cells; HB2xp67
gives 18.2 ps at FF for the area of a BUFx2 (12.8 ps). HB3 and HB4 stay
barred: one HB4 on an input took the setup slack that hold repair keeps,
and the repair stopped with 180 endpoints at -23.6 ps (run 24).

Other findings
--------------

* Post-route repair: the stage and the cause of the old failure are in the
  record *Post-route repair stage*.
* Flat timing: the 1,365 unjudged drivers all had no load (clock-tree dummy
  loads and unused SRAM read bits). They now get a zero-wire model, and any
  other driver without full parasitics fails the check
  (``make flat-timing-bad``).
* Mutants: the rule for a look-back push of an expired event is settled in
  *Interfaces and registers*, Queue and binning, and the model, and the
  ``expiry`` case catches the survivor. ``dfs_top`` catches 26 of 30.
* The pending row ``locked-cells`` is dropped: the locked cell figure is the
  size check's ceiling.

Rebuild from a clean checkout
-----------------------------

Commit e6d4f0d was cloned into an empty folder with an empty build folder
and ``make signoff`` started. Its build step ran whole: both partitions
side by side, then the top (runs 30 to 32). The first sign-off run then
stopped on files in the slice's sign-off folder written by a process of an
attempt aborted a minute after its start, so ``make signoff`` was stopped
there. The three ``signoff`` runs and the project's own checks were started
by hand on the same build with the same commands: the partitions side by
side, the top after both had passed, and the checks alongside.

The scan shift simulation could not compile the top's netlist: the strip
taps' buffers had the names of their nets, which Icarus rejects in one
module scope. The flow now names them apart (commit 9545dab), and
``flow/dfs_top/rename_tap_buffers.tcl`` renamed the 20 buffers of run 32's
final database (names only), wrote its netlist and extracted its SPEF again
before the top's sign-off run, after which the simulation passes all 52
chains.

Sign-off of the clean rebuild:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``dfs_slice`` (run 30)
     - ``dfs_classifier`` (run 31)
     - ``dfs_top`` (run 32)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (25 checks pass; slack, clocks, electrical fail)
   * - setup WNS func SS
     - +15.5 ps
     - +56.5 ps
     - +10.9 ps
   * - hold WNS func FF
     - +6.5 ps
     - +8.8 ps
     - -6.2 ps, 53 west inputs
   * - cells routed, hold buffers
     - 36,148, 6.10%
     - 29,098, 5.64%
     - 11,337, 6.41%
   * - die
     - 12,047.6 um2
     - 7,888.3 um2
     - 380 x 190 um (72,200 um2, 2:1)

The top's failing items:

::

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_slice3/ts_value[19] 0.1202 ns (at most 0.12)
   FAIL  slack        fail hold/func/FF: -0.006204 ns (at least 0), fe_valid[4] to
                      u_lane_capture.smp_valid[4]$_DFF_P_/D; 53 of 3554 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.052421 ns (at most 0.04705),
                      u_lane_capture.smp_retune_done$_DFF_P_/CLK at 0.3852, mean 0.4376

The clock-pin slew of run 20 (138.7 ps at TT on 42 pins, 20 pins over
120 ps) is gone: ``clocks`` passes its slew items. What is left comes from
the column's branch moving against the mean between corners. The flow read
the west inputs at +10.6 ps of hold at FF on the global routes and +6.8 ps
after extraction, and sign-off, which reads the port budgets from the mean
of its own corner, finds -6.2 ps. Two attempts on the routed database
failed (the post-route stage, record *Post-route repair stage*), and a
variant with the turn inverters spread out of the column's foot was stopped
at its tree step for lack of time.

A last base-mode round of the post-route stage on run 32's final database,
with the setup repair left out (the flow SDC's ``scan_en`` paths had stopped
it with ``GRT-0013``) and a hold margin of 14 ps, added 84 hold buffers
(0.74% of the cells), moved nothing and left no routing marker:

::

   cells_added 84  cells_resized 0  cells_moved 0  drc_markers 0  antenna_nets 0
   hold_wns_fast_before_ps -6.4   hold_violations_before 55
   hold_wns_fast_after_ps 9.5     hold_violations_after 0
   worst_slew_before_ps 120.2 (u_slice3/ts_value[19])

``signoff --only slack,electrical,clocks`` on that database (the partitions
of runs 30 and 31, the top's own views) then finds hold and transition met
and two west inputs 1 ps short of setup at SS, which shows the squeeze:

::

   FAIL  slack        fail setup/func/SS: -0.000962 ns (at least 0), fe_i[87] to
                      u_lane_capture.smp_i[87]$_DFF_P_/D; 2 of 3557 endpoints miss
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.052541 ns (at most 0.04705)
   figures: period_ns=0.941 setup_slack_ns=-0.000962 hold_slack_ns=0.009713

That database is not the signed-off base (the base stays run 32), and its
GDS was merged with the working build's partition layouts. The west inputs
need a clock branch that keeps its place against the mean at every corner;
the next step is a column feed with the same mix of wire and cell delay as
the reference branch, or shorter trunk segments, judged at global route on
the west inputs' setup at SS and hold at FF together.

Flat timing on runs 30 to 32 misses setup at SS by up to 16.1 ps on 8 lane
paths from the column's registers into the slices' sample registers:

::

   reg_to_reg_setup_worst -16.1 top u_slice1 u_lane_capture.smp_q[35]$_DFF_P_/QN u_slice1/smp_q_q[11]$_DFF_P_/D

The top's sign-off, which times the partitions by their Liberty views,
meets the same paths, so the views are optimistic there by about 35 ps.
Hold and every other mode and corner pass, with all 186,234 drivers
annotated.

The summary of ``make signoff-checks`` on the clean build, then the two
checks run again after the renaming:

::

   PASS reset-x                      PASS eco-trial-dfs_slice
   PASS reset-x-bad                  FAIL eco-trial-dfs_classifier (slew 90.3 ps)
   PASS scan-shift-dfs_slice         FAIL eco-trial-dfs_top (slew 95.1 ps)
   PASS scan-shift-dfs_classifier    FAIL eco-trial-bad
   FAIL scan-shift-dfs_top           PASS eco-counts-same
   PASS scan-shift-bad               PASS eco-counts-bad
   PASS layout-figures (all three)   FAIL flat-timing (-16.1 ps, func SS)
   FAIL layout-check                 PASS flat-timing-bad
   PASS layout-check-bad             PASS flat-timing-period-bad
   rerun: scan_shift: 0 failed (52 chains of dfs_top); check_layout: 0 failed

The first layout check failed only because the top's database had changed
after its figures were taken (the renaming).

Own checks on runs 30 to 32: the four-state reset simulation and its bad
case, the scan shift simulation through every chain of every level (after
the renaming above) and its bad case, the layout check (utilization,
channels, SLVT share, hold-buffer area) and its bad case, and the ECO count
check on the base and on its bad copies pass. The trial ECO stays within
4% and 2% at every level but leaves data slews of 90.3 ps (classifier) and
95.1 ps (top) against 90 ps, and its bad case fails because the real
classifier report already fails on slew.

