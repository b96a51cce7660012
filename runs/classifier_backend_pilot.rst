Classifier back end, first pass
===============================

``dfs_classifier`` was taken through the clock tree, routing and the final
stage once, on the 159 um floorplan that preceded the 166 um partitions, and
signed off as a whole with ``signoff run`` (4 threads, 15.5 minutes). It is a
pilot of the partition back end: the figures belong to that floorplan, and
the level must be rebuilt at 166 um.

Hold after routing
------------------

The first pass repaired hold with the plan's 5 ps margin at global route. After
detailed routing, extraction read 8 to 11 ps less hold slack than the
global-route estimate, and sign-off failed hold at FF:

::

   hold FF   -2.1 ps   6 endpoints   TNS -6.9 ps

The second pass repairs hold at global route with 13 ps, the 5 ps margin plus
8 ps for that gap, and leaves placement's settings alone. A hold repair after
detailed routing on extracted parasitics was also tried: its 43 buffers
rerouted 507 nets and the detailed router then stopped with DRT-1231 (no
access point on ``u_scheduler.deficit[53]/SE``), so that step is not in the
flow.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - hold at FF (func and shift)
     - -2.1 ps
     - +1.4 ps
   * - setup at SS
     - +102.9 ps
     - +91.2 ps
   * - hold buffers
     - 1,948
     - 2,456

The hold slack at FF is still 3.6 ps short of the 5 ps margin that the plan
wants for the ECO revision.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - clock insertion at SS / TT / FF
     - 270 / 211 / 177 ps
   * - clock skew, port-register skew
     - 35 ps, 18.6 ps (limit 47)
   * - clock-pin slew at TT
     - 38.4 ps (limit 60)
   * - global route
     - no overflow, 29.1% usage (M3 51.3%, M2 43.0%)
   * - detailed route
     - 1 M4 spacing marker
   * - cells, hold buffers
     - 28,672 placed, 2,456 hold buffers (4.9% of cell area)
   * - SLVT share
     - 6.5%
   * - worst slew at SS
     - 105.4 ps (aim 85, limit 120, ECO limit 90)
   * - power, static IR drop
     - 14.99 mW, 0.48% (limit 1%)

Setup and hold slack in both modes, in ps (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +91.2
     - +176.2
     - +221.8
     - +9.8
     - +5.1
     - +1.4
   * - shift
     - +3714.8
     - +3799.8
     - +3845.4
     - +9.8
     - +5.1
     - +1.4

Sign-off verdicts
-----------------

23 checks passed, among them slack, clocks, electrical limits other than port
buffers, ir, drc, lvs, equiv, rtl, crossings, gatesim and coverage. The run
failed on these:

* routing: one M4 spacing marker at (31.818, 79.416) um. The macro script
  stacks the two SRAMs with no gap, and the upper SRAM's ``rd_out[0]`` pin
  lies 48 nm above the lower SRAM's M4 obstruction. The slice's bank columns
  are stacked the same way. The fix is a gap between stacked SRAMs.
* electrical: ``scan_out[3]`` to ``scan_out[5]`` have no port buffer, because
  the scan stitch joins each port straight to the last flop's functional
  output net.
* structure: 9 constant outputs (``det_data[0..3]``, ``det_data[59]`` and 4
  more), the zero fields of the detection word, which need an allowance with
  its reason.
* mutants: the pending row that covered the classifier's score had nothing
  left to cover, and has been removed since.
* record: no ``runs/signoff.csv`` row yet.

The trial ECO count of DR-12 and the project's own checks were not run.

Rebuild at 166 um
-----------------

The committed flow (``make final LEVEL=dfs_classifier``) then rebuilt the
classifier on the 166 um floorplan, from synthesis to GDS, in about 50
minutes at 4 threads. It has not been through ``signoff``. From the flow's
own extracted report:

::

   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             87.4          0.0         11.7          0.0
   fast            219.1          0.0         -0.8         -0.8
   cells 28909 (3677.0 um2), SLVT 6.4%, clock tree 341, hold buffers 2665 (5.3% of cell area)

Global route had no overflow (30.0% usage, M3 52.7%), and the detailed router
left one violation after 60 iterations, again beside the stacked SRAMs. One
endpoint misses hold at FF by 0.8 ps, so the 13 ps margin at global route is
not enough on this floorplan either; the hold gap after extraction must be
closed in the route stage before the ECO revision can use the margin the
plan asks for. The clock tree's skew read 81.5 ps at SS in this report, which
is the flow's own figure over all registers.
