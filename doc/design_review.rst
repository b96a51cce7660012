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
       ``make flat-timing`` and ``eco-flat-timing`` with every driver
       annotated, in release 1.0 and runs 68 to 73 (a rebuild of release 1.0
       missed the ECO's by 0.2 ps, DR-32)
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
places where the RTL departs from the requirements or the plan. The
specification (*Interfaces and registers*) states the behaviour that the RTL
has. DR-27 is fixed in the RTL and the layout rebuilt. DR-47, a register
read that could wait without bound, was found later and is fixed with it.
The others stay open, since each needs a full rebuild and a new testbench
case.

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
     - fixed: each ready is the merge's open flag gated with its reset
       input. Covered by the merge's port assertion in the bench's
       ``reset_core`` run (a core reset with every slice holding a report
       for the stalled port, then no report after it) and by
       ``bench-bad``, in which the assertion fires on a copy with the
       readies taken straight from the flags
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
   * - DR-47
     - medium
     - A ``HIST_DATA`` read waited as long as binning kept its bank busy,
       and every other register access with it, because the bank took the
       read only when idle and never held off an increment for it. With
       both lanes of slice 0 closing a width-1 pulse every 8 cycles into
       bank 0, the read got no response within 4,000 ring cycles.
     - specification, register ring (one access at a time, so an access
       that never ends leaves every register unreachable while pulses
       arrive)
     - fixed: a waiting read holds off new increments to its bank, which
       then drains within 4 cycles. Covered by the bench's ``binning`` run
       at depths 8, 16 and 24 (the read with traffic against the read of
       an idle bank)

Review of release 1.0
---------------------

A rebuild of release 1.0 on another machine (record *Release 1.0*) missed
flat setup in the ECO revision and held the west inputs with under 1 ps.
Reading its paths, and the release build's, found the causes below. The
record *Release 1.1* in runs/ gives the figures of each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-32
     - high
     - Flat setup at SS in the ECO revision of the rebuild was -0.2 ps, from
       ``u_lane_capture.smp_i[56]`` to ``u_slice2/smp_i_q[8]``. About
       190 ps of that path were the slice's own hold buffers on its sample
       input, there because the slice held every input to a 0 ps minimum,
       while flat hold into the slices' sample registers had at least
       115 ps at FF (release 1.0).
     - Each partition input group that the top drives has a hold budget of
       the top's shortest arrival at FF less 20 ps (the plan, Partition
       pins), 30 ps on the sample inputs. The top's views carry the rest.
     - flat timing of runs 68 to 73 at +10 ps: setup at SS +15.1 ps (base)
       and +14.7 ps (ECO), lane paths +39.9 and +41.3 ps
   * - DR-33
     - medium
     - The lane capture registers were clocked 58 ps after the capture
       register in ``u_slice2`` at SS (472.8 against 414.6 ps, run 66). Both
       clock paths are about 450 ps long and share only the port buffer, so
       5% OCV on each side made most of it, against the longest data path
       of the block.
     - The west column's lead rises from 15 to 30 ps at SS, set from the
       west-input window and the lane paths together (the plan, Clocking).
     - run 72, with the lane paths of DR-32 and the west inputs of DR-35
   * - DR-34
     - medium
     - The top's sign-off read the lane paths through the slices' views
       15 to 35 ps better than flat timing (31.5 against 1.2 ps on
       ``smp_i[52]`` to ``u_slice2``, run 66). The views carry neither the
       slice's own OCV (9 ps on its 195 ps of input padding, 14 ps on its
       258 ps of clock tree) nor the leaf's offset from the mean insertion.
     - The top's flow repairs with 40 ps of setup uncertainty at the
       partitions' clock pins, from that gap, and the padding that made
       most of it is gone (DR-32).
     - run 72: 20.5 ps on the same path (+60.4 ps in the view, +39.9 ps
       flat)
   * - DR-35
     - medium
     - The base top's west inputs held by +0.6 ps at FF (``fe_q[11]``)
       with +25.5 ps of setup at SS in the rebuild, and by +1.7 ps in run
       66. The post-route round repaired hold to 2 ps and its incremental
       route took some back.
     - The larger lead (DR-33) spares delay cells on the west inputs, and
       the round repairs hold to 6 ps at the top and 5 ps in the
       partitions' ECO rounds.
     - sign-off ``slack`` of runs 72 and 73: +9.1 and +3.6 ps at FF,
       +32.5 and +33.3 ps at SS
   * - DR-36
     - medium
     - Two fresh clones of one commit built different slices. Their
       databases were equal in every instance, location and net after
       global placement but not in object order, and the hold repair after
       the clock tree then placed different buffers (``4_1_cts``).
     - The order follows the heap's addresses. Every flow run that writes a
       database runs with address randomization off and without the
       record setting in its environment, and repeats exactly in
       checkouts whose paths have the same length.
     - two clones of 68d4863 byte-equal through the tree stage; run 68
       and another build of its commit byte-equal in the routed database
       and equal GDS; run 81 and a second build of the classifier on the
       same machine byte-equal from synthesis to the final database
       (record *Release 1.1*); runs 80 to 85, 86 to 90 and 91 to 96, three
       clones, equal in DEF, netlist and SPEF, their databases from global
       route on differing only in the numbering of pin-access patterns.
       Builds on two machines differ (DR-43).
   * - DR-37
     - medium
     - ``make signoff`` ran every sign-off with ``--record``, so ``record``
       never applied and the rebuild's drift was not seen.
     - ``make signoff`` compares with ``runs/signoff.csv``, and
       ``SIGNOFF_RECORD=--record`` renews it as a step of its own.
     - runs 68 to 73 renewed the file; the release run (runs 80 to 85)
       compared with it and failed ``record`` on the ECO revisions (DR-43);
       runs 91 to 96 compared with the renewed file and passed it on all
       six
   * - DR-38
     - low
     - The top's detailed route ended on M3 shorts against the VDD via
       stacks under a south strip strap pair (x = 253 um, beside
       ``u_timestamp``) from its 10th iteration to its 31st (run 66).
     - The south strip's strap pairs get the north strip's soft placement
       blockages.
     - run 72 (converged at its 8th iteration)
   * - DR-39
     - low
     - The trial ECO repaired to 90 ps with no margin, from placement
       estimates, on the top's unrepaired route database, and stopped at
       92.9 and 98.8 ps where the stage it estimates reached 85.4 and
       82.1 ps.
     - The trial runs the post-route stage's repair with its settings on
       the final database, short of the route.
     - ``eco-trial-*`` in runs 68 to 73 (85.4, 85.5 and 82.1 ps) and
       ``eco-trial-bad``, all passing
   * - DR-40
     - low
     - ``signoff``'s mutants left four survivors of the general draw at the
       slice and the top and three at the classifier, and three of the
       control draw at the slice.
     - Four tests kill four of them: a core reset during wait-low (slice
       91), a dwell started by an early ``fe_retune_done`` (classifier 23),
       a bin held at 0xFFFF after 32,832 pulses (slice 29) and an event
       lost to a full backlog, left out of binning (slice 15). The other
       twelve can change no output that the specification fixes (below).
     - ``signoff`` mutants of runs 68, 69 and 72, and of the bench at
       da46d44: 28, 28 and 26 of 30
   * - DR-41
     - medium
     - The classifier's clock port buffer drives the 105 um wire to its tree
       root alone, which read 92.6 ps at SS after the ECO's route (run 71),
       over the ECO's 90 ps limit on a tree the ECO must leave unchanged.
     - Loads of a partition's port buffer beyond 80 um get a repeater
       halfway to them (the classifier; the slice's root is 70 um away).
     - ``make final`` and ``eco-dfs_classifier`` on commit 6b7ed26 with
       their sign-off runs: both PASS, worst transition 88.3 ps in the ECO
       revision (record *Release 1.1*)
   * - DR-42
     - medium
     - With the classifier's repeater, the top's ECO round stopped in
       ``repair_design`` with RSZ-0074 on ``net8850`` (driver
       ``place8852/Y``), whose incremental global route reached 13 of its
       14 pins, with no EST-0026 warning to hold it first. The trial ECO of
       the top stopped on the same net (the renewal's ``make signoff``,
       runs 74 to 79).
     - A session of the post-route stage or of the trial ECO that stops on
       RSZ-0074 starts again from its input database, with the named nets
       kept out of the repair as EST-0026 nets already were, up to three
       times (commit f088ecc).
     - the top's ECO revision of run 79 (second session of round 1 passed,
       ``net8850`` held) and ``eco-trial-dfs_top`` on the same databases
       (2.253%, 80.9 ps)
   * - DR-43
     - medium
     - The release run on a replaced machine (runs 80 to 85) built every
       level with other figures than runs 74 to 79 on the machine before,
       and the ECO rounds then repaired other numbers of cells: 25 against
       31 at the slice, 129 against 119 at the classifier, 279 against 303
       at the top. ``record`` allows 2% of each, less than one cell at the
       slice, so all three ECO revisions failed it. The cause was not
       found: the earlier machine's databases were gone.
     - ``runs/signoff.csv`` is renewed from the release run's databases
       on this machine (commit 4aa9ba4). A release run is only comparable
       on a machine whose builds equal the record's.
     - runs 91 to 96 (``make signoff`` of 498eb94 on the same machine,
       the release run of release 1.1): SIGNOFF PASS on all six with
       ``record`` applied, on builds equal to runs 80 to 85 in DEF,
       netlist and SPEF; runs 86 to 90 passed it on five before they were
       stopped (record *Release 1.1*). Builds on other machines remain
       open (README). A rebuild of release 1.1 on another machine of the
       same kind failed ``record`` on all three ECO revisions; its first
       differing stages were the slice's ``4_1_cts`` (other ``NETS`` lines,
       equal sorted components) and the classifier's ``5_1_grt``, entered
       from byte-equal DEFs. On this machine neither stage moved with 320
       more bytes of environment, another ``HOME`` and ``TERM``, a 512 MB
       stack limit or a 32 MB allocator mapping threshold; the kernels
       differ (7.3.0 and 6.18.44). Every tool run that writes a database
       now runs pinned (fixed path in a mount namespace, fixed environment
       and limits), and two clones at 18 and 40 characters from other
       environments built equal stage databases (record *Release 1.2*):
       release 1.2's release run (runs 103 to 108, 40 characters, another
       environment) built all 60 stage databases equal to the renewal's
       (runs 97 to 102, 18 characters) and passed ``record`` on all six.
       On the machine that replaced the one of runs 97 to 108 (Intel
       Xeon, kernel 7.3.0) the classifier, whose inputs release 1.3 leaves unchanged, built all 19
       of its stage databases, ECO revision included, equal to
       ``runs/fingerprints.csv`` (record *Release 1.3*). The kernel 6.18.44
       machine has not been tried with pinned builds, so the difference
       between machines stays open
   * - DR-44
     - high
     - In a rebuild of release 1.1 on another machine, the top's split leaf
       part ``clkbuf_leaf_31_clk_north_part_1`` was fed from its leaf's
       parent 52 um away (seven other loads within 15 um) and its input
       read 94.9 ps at SS in the base top, so ``dfs_top_eco`` failed
       ``electrical`` (93.8 ps against 90 ps) and ``levels``. This machine's
       release 1.1 top had a part fed over 53.3 um by the same rule.
     - A split part is fed from the nearest node of its parent's level, and
       through a repeater halfway where that lies farther than the tree
       builder's 40 um buffer distance. Every level builds its tree to
       80 ps at SS (*Design plan*, Clocking), and every stage report gives
       the worst clock-pin slew with its pin.
     - the top's tree stage on run 93's placement (record *Release 1.2*);
       the renewal (runs 97 to 102) and the release run (runs 103 to 108):
       ``dfs_top_eco`` passes ``electrical`` with the worst clock pin at
       72.6 ps at SS (run 102)
   * - DR-45
     - medium
     - The classifier's port buffer drove its repeater and a delay buffer
       of the tree; only the root's branch hung behind the repeater, so
       the port registers' spread rose from 19.3 to 36.6 ps (limit
       47.05 ps).
     - Every load of the port buffer goes behind the repeater, so the
       branches that the tree builder balanced from the port stay balanced.
     - the classifier's tree stage on run 92's placement (two loads on the
       repeater); the renewal (runs 97 to 102) and the release run (runs
       103 to 108): port registers' spread 16.7 ps in ``dfs_classifier``
       and 16.5 ps in ``dfs_classifier_eco`` (record *Release 1.2*)
   * - DR-46
     - low
     - The top's partition clock pins read up to 78.0 ps at SS in the
       renewal (run 99; ``u_slice3/core_clk``, and 76.5 ps at
       ``u_slice0/core_clk``), against 59.3 ps in release 1.1 (run 93),
       with the same drivers and loads in the same places on the two south
       nets that drive the partition pins. Those nets carry no spacing
       rule.
       ``clknet_1_1_1_clk_south`` runs on M4 as before, but two
       configuration nets of the slices (``u_slice3/cfg_in_wdata[8]`` and
       ``u_slice2/cfg_in_rdata[7]``) now run beside it on the adjacent M4
       tracks for 52 um and 33 um: 17.3 fF of coupling in the SS parasitics
       against 9.1 fF, 28.3 fF in all against 22.7 fF.
       ``clknet_1_0_1_clk_south`` took M2, M3 and M4 where it had M6:
       2.5 kOhm against 1.1 kOhm. The pins stay under the plan's 80 ps
       target and the ECO's 90 ps, with less margin for a rebuild.
     - Not fixed in release 1.2, whose build was already renewed: a
       double-spacing rule and a lowest layer of M5 on the nets that reach
       partition clock pins would bound both the coupling and the
       resistance.
     - open; read from the renewal's final database and its SS parasitics
       (record *Release 1.2*)

Mutants that can change no specified output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level, mutant
     - change
     - why no specified output can differ
   * - slice 1
     - ``slice_readout``: the slot capture condition inverted
     - The classifier sends each request as a one-cycle valid and then
       holds the slot and clear lines, and the drain lasts at least a
       cycle, so the slot is taken again before the first read.
   * - slice 24
     - ``slice_event_queue``: the sweep timer also runs during the age step
     - The expiry sweep starts its next slot a cycle sooner. Expired entries
       must only leave a slot's count within 2^20 cycles, and a reload marks
       an expired entry invalid whatever the count says.
   * - slice 93
     - ``slice_event_queue``: an empty reload not seen as empty
     - The reload spends one more idle cycle, with nothing sent to binning.
       No reload time is specified (``PERF_ACCEPT`` leaves out intervals
       with a clear, and ``PERF_BIN_LAT`` starts at the event's transfer).
   * - slice 100
     - ``dfs_slice``: ``dwell_valid_q`` without reset
     - The classifier and the slices share the distributed reset of at
       least 8 cycles, and the classifier's ``dwell_valid`` is low from the
       second of them.
   * - classifier 12
     - ``cls_confidence``: a constant bit in the idle match of ``step_q``
     - ``step_q`` is already 0 whenever the unit is idle.
   * - classifier 20
     - ``dfs_classifier``: bit 0 of ``link_req_slot_q`` toggles while no
       request is valid
     - A slice reads the slot only with a valid, when the value is right.
   * - classifier 105
     - ``dfs_classifier``: ``dwell_slot`` loaded every cycle
     - The slices read ``dwell_slot`` only with ``dwell_valid``, when the
       value is the same.
   * - top 8
     - ``u_slice1.u_regs.access_wdata[12]`` inverted after the write
     - The write has taken the data by then, and the field is only echoed
       in a response that nothing downstream reads.
   * - top 11
     - ``u_slice1.u_readout.start_count[6]`` stuck at 0
     - The bit rises only 64 cycles after a request, and the first beat
       comes at most about 5 + 4 x ``LOOKBACK_DEPTH`` cycles after it (37
       cycles at the built depth of 8 in a filled-backlog sweep).
   * - top 20
     - queue SRAM ``wdata[59]`` of ``u_slice0`` stuck at 1
     - The queue reads bits 58 to 27 of the word only.
   * - top 29
     - ``chirp_wide[3]`` stuck at 0 in ``chirp_wide < -16``
     - For a 6-bit signed value the comparison depends on bits 5 and 4
       only (all 64 values compared).
   * - top 90
     - ``slice_event_queue``: the look-back load clamp inverted
     - Extra older loads are shifted out before the event arrives, or empty
       steps are skipped, so the registers end the same and only the
       unspecified reload time changes.
