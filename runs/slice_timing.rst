Slice timing at placement
=========================

At depth 8 the slice placed with a worst setup slack of -96.7 ps at the slow
corner (92 endpoints, TNS -2,438 ps). Three RTL fixes brought it to -21.0 ps.
Each run is the project placement at 941 ps with scan flops, 5% OCV and 28 ps
uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - endpoints
     - placed cells
   * - depth 8, first
     - before the fixes
     - -96.7
     - -2,438.0
     - 92
     - 31,692
   * - fix 1
     - queue head in registers
     - -41.0
     - -1,611.8
     - 104
     - 32,227
   * - fix 2 and 3
     - sweep subtractors, split bin offset
     - -25.5
     - -198.7
     - 29
     - 31,558
   * - partition height 166 um
     - the same
     - -21.0
     - -243.2
     - 28
     - 31,558

Queue head
----------

The binning decisions went through the backlog read mux (8 to 1 over 41
bits), then the count and write pointer of the head's slot (8 to 1 again),
then the reload arithmetic, and ended on the queue SRAM's address and the
sweep registers.

::

   -96.7  u_queue.sweep_oldest[1]/D        <- u_queue.backlog_rd[0]
   -94.5  u_queue.u_sram.u_ram/addr_in[6]  <- u_queue.backlog_rd[0]

The head entry and its slot's count and write pointer are now registers
loaded from the next-state values, equal to the old combinational values in
every cycle with a valid head. No queue endpoint is below +6.9 ps after it.

Look-back sweep
---------------

One set of subtractors served both binning and the expiry sweep, and its
operand select depended on the dispatch credit, which fanned out to 234 mux
selects ahead of a 26-bit carry.

::

   -41.0  u_lookback.stage_near[4]/D  <- u_dispatch.g_buffer[0].busy_q

The sweep now has its own subtractors, of which only the borrow is kept, and
the interval subtractors always take the waiting event. Leaving the credit
out of the select without a second set of subtractors held the sweep whenever
an event waited, and the binning unit bench failed at depth 8, so that
simpler change was not taken.

Bin offset
----------

The second look-back stage formed ``interval - BIN_BASE`` over 26 bits and
then shifted it. The low byte of the subtraction moved to the first stage,
with its borrow. No ``lb_bin`` or ``lb_hit`` endpoint is negative after it.

Remaining paths
---------------

::

   -21.0  u_lookback.g_lane[1].lane_valid[2]/D  <- u_lookback.stamp[0]
   -17.9  u_lookback.g_lane[0].lane_valid[4]/D  <- u_lookback.stamp[0]

The worst is within the 47 ps (5% of the period) that placement may leave for
the clock tree and repair stages. A second copy of the queue's lane select
would take the ``bin_lane`` fan-out off the look-back stage; it has not been
made. No timing repair runs before the clock tree in this flow.

Every testbench run, the depth 8, 16 and 24 binning runs and the unit benches
passed before and after each fix.
