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
