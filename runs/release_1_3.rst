Release 1.3
===========

Release 1.3 changes the RTL of the slice and of the top and lays both out
again, with both revisions of every level built and signed off in one build
folder (runs 109 to 114). The classifier's RTL and scripts are unchanged.

A ``HIST_DATA`` read that waited on binning
-------------------------------------------

A register read of a histogram bin took its bank only when the bank was
idle, while the bank kept taking increments from the dispatch. With both
lanes of slice 0 closing a width-1 pulse every 8 cycles, every interval in
bank 0 (``BIN_SHIFT`` 1) and the read issued after 3,000 cycles of this, the
bench's new case in ``test=binning`` on the previous RTL printed::

   ERROR at 530305.370 ns, core cycle 562957: no response to the  read of 091
   HIST_DATA read of bin 4: 11 ring cycles idle, 4001 with binning traffic

and at depth 24 (a pulse every 64 cycles on both lanes, ``BIN_SHIFT`` 3)::

   HIST_DATA read of bin 8: 11 ring cycles idle, 4001 with binning traffic

The register node serves one access at a time, so every other access was
refused meanwhile (DR-47). Fix (``slice_hist_bank``): a read that waits for
its bank holds ``inc_ready`` low, so the bank drains within 4 cycles and the
read starts. With the fix the read takes 13 ring cycles with the traffic
against 11 idle at depths 8, 16 and 24, and the binning figures are
unchanged (latency 3 cycles, accept interval 4, 8 and 12 cycles, readout
64 cycles).

Report merge readies in reset
-----------------------------

Each ``evt_ready`` and ``det_ready`` was a register reset to 1, so it was
high in every cycle of a reset, and the partitions take reset one cycle
after the merge. A beat offered then completed a transfer at the partition
pins and was dropped by the merge (DR-27). The readies are now the merge's
open flags gated with its reset input; the flags keep their reset value of
1, so no source asks for arbitration after the reset. A port assertion in
the merge, armed once the first reset has ended, checks that no transfer
completes while the merge is in reset. The bench's ``test=reset_core``
gained a core reset with the report port stalled and every slice holding a
report, followed by a check that no report comes after it. On the previous
merge with only the assertion added it fired::

   [9135000] %Error: dfs_report_merge.sv:118: Assertion failed in dfs_top_tb.dut.u_report_merge: report merge took a transfer while in reset

Queue intake assertion
----------------------

The event queue's intake assertion (no new event while the staged lane 1
event is written) had been removed after it fired at time zero from a
random start state. It is back, armed by the first reset. ``make -f
tests/bench.mk bench-bad``, one step of ``make signoff``, builds a copy of
the RTL in which the staged event never leaves and one with the merge's
readies taken straight from the flags, and passes only when each assertion
fires on its copy (the queue's in ``test=workload`` at 2,841 ns).

Mutants
-------

The sign-off command's function checks on the new RTL (``--only
lock,design,bench,mutants,coverage``) passed on every level, with the
survivors listed in the design review and no new one: slice 1, 24, 93 and
100; top 8, 11, 20, 29 and 90; classifier 12, 20 and 105.

Runs 109 to 114
---------------

Both revisions of every level were built in one build folder on a machine
that replaced the one of runs 97 to 108 (Intel Xeon, kernel 7.3.0), and
``signoff`` ran on each with ``--record``, renewing ``runs/signoff.csv``.
These were the steps of ``make signoff`` started one by one, with the same
targets and thread counts, not one ``make signoff`` command::

   SIGNOFF PASS dfs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dfs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_classifier_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.2, runs 97 to 102
     - release 1.3, runs 109 to 114
   * - setup at SS, slice / classifier / top (ps)
     - +12.2 / +61.5 / +18.9
     - +15.7 / +61.5 / +21.2
   * - hold, slice / classifier / top (ps)
     - +6.0 / +9.6 / +6.1
     - +6.4 / +9.6 / +5.6
   * - ECO setup, slice / classifier / top (ps)
     - +11.2 / +61.6 / +18.6
     - +15.7 / +61.6 / +16.8
   * - ECO hold at 10 ps uncertainty (ps)
     - +4.7 / +4.6 / +2.9
     - +5.2 / +4.6 / +5.9
   * - ECO cells added or resized, slice / classifier / top
     - 0.081% / 0.327% / 2.850%
     - 0.113% / 0.327% / 2.851%
   * - top cells moved by the ECO
     - 0.041%
     - 0.034%

The classifier's inputs are unchanged, and all 19 of its stage databases,
ECO revision included, equal ``runs/fingerprints.csv`` in their
fingerprints on this machine, so its figures and rows in
``runs/signoff.csv`` are unchanged. The flow's own report of the base top
shows -71.8 ps of setup on ``scan_en`` paths, which the flow SDC leaves
free and sign-off holds by case analysis; sign-off reads +21.2 ps.

The project's own checks, each a step of ``make signoff`` started on its
own in the same build folder, all passed: ``reset-x``, ``reset-x-bad``,
``bench-bad``, ``scan-shift`` of every level and of its ECO revision,
``scan-shift-bad``, ``layout-figures`` of every level and of its ECO
revision, ``layout-check``, ``layout-check-bad``, ``layout-check-eco``,
``eco-counts`` of every level, ``eco-counts-same``, ``eco-counts-bad``,
``eco-trial`` of every level, ``eco-trial-bad``, ``flat-timing``,
``flat-timing-bad``, ``flat-timing-period-bad`` and ``flat-timing-eco``.
The top's checks ran after the sign-off runs, the last seven of them some
hours later on the same databases. Their figures::

   flat-timing      PASS func SS setup reg-to-reg: WNS +15.7 ps (at least +10)
                    PASS func FF hold reg-to-reg: WNS +6.4 ps (at least +3)
   flat-timing-eco  PASS func SS setup reg-to-reg: WNS +15.7 ps (at least +10)
                    PASS func FF hold reg-to-reg: WNS +5.1 ps (at least +3)
   flat-timing-period-bad (850 ps, must fail)
                    FAIL func SS setup reg-to-reg: WNS -75.3 ps (at least +10)
   eco-trial dfs_top
                    PASS added and resized 303 + 15 of 11750 cells = 2.706% (limit 4%)
                    PASS moved 4 of 11750 cells = 0.034% (limit 2%)
                    PASS hold violations left after repair: 0
                    PASS worst data slew after repair 81.0 ps (limit 90 ps)
   layout-check-eco PASS dfs_top hold buffers: 6.57% of the cell area, 1351 buffers (limit 8%, aim 6%)

``runs/fingerprints.csv`` is renewed from
this build's 60 stage databases (``flow/scripts/fingerprints.py write``),
and its classifier rows are unchanged. A release run from a fresh clone has
not been made: on this machine a build of every level from empty takes
longer than the time that was left.

Runs 115 to 120: ``make signoff`` as one command
-----------------------------------------------

``make signoff`` then ran as one command at commit b0f8012 (build inputs of
63a43c3) in the same build folder, comparing with the renewed
``runs/signoff.csv``. Every build step found its stage databases current
and rebuilt nothing, so runs 115 to 120 are sign-off runs on the databases
of runs 109 to 114 (slice, classifier, top, then their ECO revisions in the
same order). It ran 3 h 40 min, passed all 44 steps and ended with status
0, and ``record`` passed on all six::

   SIGNOFF PASS dfs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_classifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dfs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_classifier_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   fingerprints: all 60 stage databases equal the recorded list

Its figures equal those of runs 109 to 114 and of the checks above. Other
sign-off figures of these runs: worst data transition 94.3, 106.4 and
100.0 ps (base, limit 120 ps) and 85.5, 86.0 and 81.5 ps (ECO, limit
90 ps); port registers around their mean 20.5, 16.7 and 24.9 ps (limit
47.05 ps); static drop on the worst rail 0.98%, 0.55% and 1.55% (limits
1%, 1% and 2%).

The slice's drop is the closest of these to its limit (0.64% in release
1.2, on the same grid)::

   drop/VDD  0.97643 % (at most 1), 6.83 mV at clkbuf_leaf_43_core_clk_regs (59.508, 116.91)

Read from the database: the row at y = 116.9 um ends at x = 60.9 um, 2 um
short of SRAM ``u_bank3`` (x 63.1 to 71.4 um), and the nearest M5 strap
with its stack down to the rails is at x = 50.1 um. The last 10.8 um of
that rail are fed from the west only, and the tree placed a leaf buffer at
its end. The five cells (fill and taps aside) with more than 0.8% of drop
all lie on that row, between x = 58.5 and 59.8 um. A strap along the SRAMs' west edge would feed
those row ends; release 1.3 does not have one.
