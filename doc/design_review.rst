Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case. The specification carries every fix, and the last
column names the testbench run or flow run that shows the case. Testbench runs
are named by their plusargs (``test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A fixed PRI of 8 bins sends all 16 intervals of a pulse to bins 8, 16,
       ..., 128, all in bank 0 and in 16 different words. Bank 0 needs 32
       port cycles, so binning takes about 37 cycles against 16 and the next
       pulse waits 32 instead of 8.
     - The dispatch holds the binned intervals of up to two events as part
       of the histogram state. An event counts as binned once all its
       increments are held there, and the banks drain between events.
     - ``test=binning`` (fixed-PRI trains at 8, 8.1 and 16 bins, figures
       ``bin_latency_cycles`` and ``bin_drain_cycles``); depths 16 and 24 by
       the depth target of the testbench makefile
   * - DR-02
     - medium
     - At a depth of 10 the banks get 3, 3, 2 and 2 increments, so the accept
       interval is 6 against the bound of 5.
     - ``LOOKBACK_DEPTH`` takes multiples of 4 only, from 8 to 24.
     - locked goals on ``bench_max_bin_latency_cycles`` and
       ``bench_accept_interval_cycles`` from ``test=workload``
   * - DR-03
     - medium
     - Two slices report a pulse in their slot 1 with equal fields, and the
       words differ only in timestamp. A register write meant for one slice
       is decoded by all four, since the slice is one hardened block.
     - Report words carry a type field and the source slice, filled by the
       merge from its input port. Each slice decodes its region by the
       ``slice_index`` pins tied at the top.
     - ``test=detect`` (identical pulses on two slices), ``test=registers``
       (each slice written alone)
   * - DR-04
     - low
     - The last beat of a readout leaves 67 cycles after the request plus the
       drain, which a 64-cycle bound on the whole exchange cannot meet.
     - ``readout_cycles`` counts from the first beat to the last. The delay
       from request to first beat is a figure of its own,
       ``readout_start_cycles``.
     - ``test=workload`` figures
   * - DR-05
     - high
     - The timestamp wraps every 4.04 s. A pulse on a quiet slot 2^32 +
       300,000 cycles after a stored one gives a 282 us interval, a valid
       PRI bin.
     - Look-back entries expire once older than the largest binnable
       interval, both in the look-back registers and in the queue's
       per-slot count of unexpired entries (second review, case 1).
     - ``test=expiry`` (history older than the limit, at a short limit
       set by ``BIN_SHIFT``); the wrap itself is not simulated
   * - DR-06
     - medium
     - With clear-on-read, an increment that read word m before the clear
       writes the old value plus one after it, so counts are reported twice.
     - At a request the dispatch stops, the banks apply every pending
       increment, and only then does the first read start.
     - ``test=readout`` (readout requested while increments are in flight,
       with and without clear)
   * - DR-07
     - high
     - No SRAM is cleared at reset. The first readout returns power-up
       counts, and an unknown bin address makes the kit model of the bank
       SRAM write unknowns into all its words.
     - After a core reset the banks and the statistics SRAM are written to
       zero, and the queue counts and look-back valid bits are cleared.
       Ports behind them accept a transfer once this is done.
     - ``test=registers`` and ``test=reset_core`` (random start state, no
       power-up content, an access in the first cycle after
       initialization); the four-state reset simulation is not written yet
   * - DR-08
     - high
     - With a readout in cycles 0 to 63 and pulses ending at cycles 5 and 58,
       look-back registers that follow the queue bin the first pulse against
       itself and the second. If they follow binning, a retune at cycle 30
       bins slot A's pulses against slot B's history.
     - Look-back registers are updated as events leave the queue and are
       tagged with their slot. The incoming slot is reloaded only before its
       own first event. A pulse open at a retune closes as an event of the
       outgoing slot.
     - ``test=scheduler`` (pulses closing while a dwell's readout holds
       binning, then a retune), ``test=retune`` (pulse straddling the
       retune)
   * - DR-09
     - high
     - One floor per lane, updated only outside pulses: at a position with
       20 dB more gain, or under a continuous interferer, no trailing edge
       comes and the lane is blind for the whole dwell.
     - Floors are kept per lane and slot and restored at retune. Detection
       waits for a settling time after the retune. A pulse longer than
       ``MAX_WIDTH`` is ended with no event so the floor can follow.
     - ``test=retune`` (level step at retune), ``test=detect`` (continuous
       carrier)
   * - DR-10
     - none
     - Clock insertion delay from a root at the middle of the south edge was
       counted against the 301 ps left for the west outputs.
     - Not a fault: port budgets count from the mean clock arrival at the
       port registers. The west-strip registers get one balanced branch so
       that they stay within 30 ps of their mean.
     - sign-off ``clocks`` and ``sdc`` checks of ``dfs_top``
   * - DR-11
     - medium
     - Strips 18 um tall in all would have to carry about 289 wires in the
       south and 181 in the north, leaving nothing for cells, the clock trunk
       or straps.
     - South strip 14 um, north strip 9 um, die 364 x 182 um, to be
       confirmed at the first global route of the top. The partitions came
       out larger than estimated, so the built die is 380 x 190 um with
       166 um partitions, a 14 um south and a 10 um north strip.
     - top global-route congestion picture in runs/ (run 19): no overflow after extra iterations, the north strip beside the classifier and the south strip the most used
   * - DR-12
     - medium
     - Five hold buffers on each of a slice's 242 SRAM inputs are 1,210 cells,
       5.3% of the slice, against the ECO revision's limit of 4% changed
       cells.
     - SRAM hold is closed in the base revision, with 5 ps of hold margin and
       slew repaired to about 85 ps, and a trial ECO counts its changes on
       the first routed database. Against the placed slice of 31,558 cells
       the same 1,210 buffers are 3.8%.
     - trial ECO of every level in the runs' record *Back end, first full pass*
   * - DR-13
     - low
     - Two bank SRAMs stacked are 84 um tall, more than the 79.5 um north
       half of a 159 um slice (83 um of the built 166 um slice).
     - Bank columns run from the north edge down, and the queue SRAM stands
       against the south edge.
     - the floorplan check run in CI (macro places, orientation, keep-outs)

Second review
-------------

A second reading of the plan found five more cases. All five were settled in
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-14
     - high
     - A slot holds 16 pulses 1 ms apart and then stays quiet for the 4.04 s
       of a timestamp wrap. A reload from the queue restores the old
       timestamps, which now look 1 ms old, and one noise pulse bins a
       regular comb.
     - Each slot keeps a count of unexpired entries in the queue, lowered by
       a sweep within 2^20 cycles of an entry's expiry. A reload restores
       only that many. ``BIN_BASE`` and ``BIN_SHIFT`` are sized so that the
       expiry age stays below 2^25 cycles.
     - ``test=expiry`` (expiry of live and saved entries at a short limit,
       counts falling to zero)
   * - DR-15
     - high
     - The front end takes 50 us to retune. A marker at
       ``fe_retune_done`` credits the samples of the switch, and any pulse on
       the new channel, to the outgoing slot, and saves a floor that
       followed them.
     - Pulses are closed and the floor saved at the retune request. Samples
       are ignored from the request until ``SETTLE`` samples after
       ``fe_retune_done``.
     - ``test=retune`` (slow ``fe_retune_done`` with pulses during the
       switch)
   * - DR-16
     - high
     - The noise level steps above the threshold. Each pulse is ended at
       ``MAX_WIDTH`` and a new one opens on the next sample, so evenly spaced
       events bin like a fixed-PRI radar while the floor hardly moves.
     - A forced end queues no event. The lane then feeds every sample to the
       floor and opens no pulse until the power falls below the trailing
       threshold.
     - ``test=detect`` (noise step, no events, floor read back)
   * - DR-17
     - medium
     - The host holds ``rpt_ready`` low for 1 ms. Whether a slice then stops
       binning or loses reports was not stated.
     - Every pulse is queued and binned regardless of the report port. A
       slice with a full report buffer drops that event's whole report and
       counts it in ``EVT_DROP``. Detection reports are never dropped.
     - ``test=stall`` (long stall, binning and ``EVT_DROP`` checked, no
       detection dropped)
   * - DR-18
     - medium
     - A pulse is open when TX blanking starts. Its end and width were not
       defined, so the width could read 2 ms or 0.5 us.
     - Blanking closes an open pulse at the last unblanked sample as a
       truncated event, with the width counted so far.
     - ``test=detect`` (blanking in mid-pulse)

Review of the first full pass
-----------------------------

A reading of the first full pass (runs 12 to 20) against the requirements
found eight faults in the layout, the flow and the checks. The record
*Closure of the base revision* in runs/ gives the cause, fix and figures of
each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-19
     - high
     - All 217 front-end pins sat in 20.8 um of the west edge on M4. Their
       registers, hold buffers and the south tree's leaves crowded the west
       end of the south strip, and 59 west inputs missed hold at FF by up
       to 8.7 ps (run 20).
     - The pins stand in nine 20.7 um windows along the whole edge on M4
       and M6, each register beside its pin, and every net leaving the
       column turns at its foot. The column has its own clock branch.
     - runs 22 to 28; sign-off ``slack`` and ``clocks`` of ``dfs_top``,
       run 43 (hold of the west inputs +5.4 ps at FF, every port register
       within 22.8 ps of the mean) and release 1.0, run 66 (+1.7 ps at FF,
       within 22.1 ps)
   * - DR-20
     - high
     - The tree builder clustered the strip registers by count, and
       ``clknet_leaf_8_clk_south_regs`` drove 16 loads over 100 um. 42
       register clock pins were over 60 ps at TT and 20 clock pins over
       120 ps (run 20).
     - Binary trees of trunk buffers along the column (4 taps) and the
       south strip (8 taps), leaves of 30 um below them, and any wider leaf
       split in the post-tree hook.
     - run 28 (worst register clock pin 69.8 ps at SS on the global
       routes); sign-off ``clocks`` and ``electrical`` of ``dfs_top``,
       release 1.0, run 66 (worst register clock pin 21.2 ps at TT)
   * - DR-21
     - medium
     - Hold buffers took 8.0% of the top's cell area (run 20), over the 8%
       limit, most of them six or seven BUFx2 on each west input.
     - The branches are balanced with the port driven as it will be and
       with big-buffer delay stages, and hold repair at the top may use the
       HB1 and HB2 delay cells.
     - the layout check's hold-buffer area on the final database: 5.98%
       in run 43 and 5.93% in its ECO revision, run 45 (both SIGNOFF PASS);
       release 1.0: 5.78% in run 66 and 5.92% in run 67
   * - DR-22
     - medium
     - The slice missed setup at SS by 6.9 ps from ``u_lookback.stamp[0]``,
       which selected the sweep operand of all 16 look-back entries (run
       17).
     - Each entry has its own copy of the select, and setup is repaired
       15 ps past the limit at the tree and at global route.
     - run 21 (SIGNOFF PASS, setup +16.7 ps at SS); run 36 (+17.6 ps);
       release 1.0, run 62 (+15.1 ps)
   * - DR-23
     - medium
     - A post-route repair with incremental routing left 833,000
       detailed-routing violations, and the flow had no stage to fix the
       last violations on the routed database.
     - A scripted post-route stage that locks the old cells, destroys only
       the wires of changed nets and routes them incrementally.
     - the record *Post-route repair stage* in runs/; runs 39 to 42 (the
       ECO revision of every level, no routing marker left); release 1.0,
       runs 64, 65 and 67, after the stage stopped removing buffers (run
       60, record *Release 1.0*)
   * - DR-24
     - medium
     - Flat timing passed while 1,365 drivers had no parasitics.
     - A driver without a load gets a zero-wire model, and any other driver
       without full parasitics fails the check.
     - ``make flat-timing-bad`` (one classifier net removed from its SPEF);
       ``make flat-timing`` and ``eco-flat-timing`` pass in release 1.0
       with every driver annotated
   * - DR-25
     - low
     - The top's mutant check caught 25 of 30 against a bar of 26. One
       survivor changed only the binning of a look-back push of an event
       that had already expired, which the specification left open.
     - A binned event is always a valid entry, and a reload entry only if
       it has not expired when it is loaded (*Interfaces and registers*,
       Queue and binning), in the model too.
     - ``test=expiry`` (reload and readout parts); ``signoff`` mutants of
       ``dfs_top``, 26 of 30
   * - DR-26
     - low
     - A pending row read the locked cell figure as the specification's
       estimate, though it is the size check's ceiling, set at twice the
       estimate.
     - The row is dropped, and the README compares the measured counts with
       the estimates.
     - ``signoff`` ``size`` check of every level

Interface review at release
---------------------------

A reading of the RTL against the interface specification, to state the
outcome wherever two requests meet on one register or resource, found five
places where the frozen RTL departs from the requirements or the plan. The
specification (*Interfaces and registers*) states the behaviour that the RTL
has. None is fixed, since the RTL is frozen and each needs a full rebuild
and a new testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 20 20

   * - ID
     - severity
     - finding
     - requirement
     - status
   * - DR-27
     - medium
     - The report merge holds ``evt_ready`` and ``det_ready`` high while it
       is in reset (``dfs_report_merge``). A beat or a detection that a
       partition sends in the two cycles before its own reset takes effect
       completes a transfer and is lost, and the classifier counts such a
       detection in ``DET_COUNT`` until its own reset clears it. Not visible
       at the top's pins.
     - requirements, resets (no port accepts a transfer while the logic
       behind it is in reset)
     - open, RTL unchanged
   * - DR-28
     - low
     - ``evt_ready`` and ``det_ready`` are used in the cycle they arrive
       (``dfs_slice``, ``dfs_classifier``), so the partitions' pin-to-register
       budget carries logic behind those two pins.
     - plan, interfaces (every partition input registered beside its pin)
     - open, RTL unchanged
   * - DR-29
     - medium
     - The register ring answers with an error until cycle 299 after reset
       (``INIT_CYCLES`` in ``dfs_ring_node``), while the histogram zeroing
       ends in cycle 260 and the statistics zeroing near cycle 132. A
       ``HIST_DATA`` read sent in cycle 264 was refused in a short Icarus
       run.
     - plan, clocks and resets, and DR-07 (ports accept from the cycle after
       the walk)
     - open, RTL unchanged
   * - DR-30
     - low
     - A ring reset ends the ring side of an access, but the core side
       finishes one whose request it has seen, so a write cut by a ring
       reset can still land.
     - plan, clocks and resets (the core side drops a half-finished
       handshake)
     - open, RTL unchanged; the specification states the behaviour
   * - DR-31
     - low
     - A binned event always becomes a valid look-back entry, and an entry
       stays valid until the sweep reaches it, so an event can be binned
       against an entry older than the expiry age. The timestamp wrap still
       cannot make a false interval.
     - plan, slice look-back, and DR-05 (an entry past the largest binned
       interval is invalid)
     - open, RTL unchanged; the specification states the behaviour
