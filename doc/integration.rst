Integration notes
=================

``dfs_top`` is delivered as a hard block with its own clock trees, reset
synchronizers, register ring node and scan chains. Its edges face its
partners: the west edge the agile receive path, the north edge the report
sink and the radios' TX-blanking outputs, the east edge the register ring,
and the south edge clock, reset and test. The block is 380 x 190 um at the
current floorplan, and the hand-off LEF gives the outline and the exact pin
positions. Port and register behaviour is specified in *Interfaces and
registers*, and the figures behind the budgets below are derived in *Design
plan*.

Instantiation
-------------

``dfs_top`` has no parameters. Every port must be connected.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - pin layer
   * - west
     - ``fe_valid[7:0]``, ``fe_i[95:0]``, ``fe_q[95:0]``,
       ``fe_retune_done`` in, ``fe_agc_hold[7:0]``, ``fe_retune_valid``,
       ``fe_retune_position[6:0]`` out
     - ``core_clk``
     - M4 and M6
   * - north
     - ``tx_blank[2:0]``, ``rpt_ready`` in, ``rpt_valid``,
       ``rpt_data[63:0]`` out
     - ``core_clk``
     - M5
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]`` in, ``ring_out_valid``,
       ``ring_out_data[47:0]`` out
     - ``ring_clk``
     - M4
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[51:0]`` in,
       ``scan_out[51:0]`` out
     - ``core_clk``, ``ring_clk`` for chain 51
     - M5

Lane ``n`` of the front end is in bits ``12n+11:12n`` of ``fe_i`` and
``fe_q``, and in bit ``n`` of ``fe_valid`` and ``fe_agc_hold``. Slice ``s``
serves lanes ``2s`` and ``2s+1``.

The west edge is divided into nine windows of 20.667 um from y = 2 um to
y = 188 um. The lowest holds the retune ports, and the others hold lanes 7
to 0 from south to north, so that the lanes of the far slices are nearest
the south strip. Within a window the pins are spread evenly and alternate
between M4 and M6, in this order: ``fe_valid[n]``, ``fe_i`` from bit
``12n``, ``fe_q`` from bit ``12n``, ``fe_agc_hold[n]`` (retune window:
``fe_retune_done``, ``fe_retune_valid``, ``fe_retune_position[0]`` to
``[6]``). Each port's register stands beside its pin.

.. list-table::
   :header-rows: 1

   * - window
     - ports
     - y (um)
   * - 0
     - retune
     - 2.000 to 22.667
   * - 1 to 8
     - lane ``8 - w`` for window ``w``
     - ``2 + 20.667 w`` to ``2 + 20.667 (w + 1)``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - enters
   * - ``core_clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
     - middle of the south edge
   * - ``ring_clk``
     - 200 MHz
     - 100 MHz
     - east edge

The clock trees are inside the block, and the SoC delivers each clock to
its pin with no latency to be balanced against. At the routed top of
release 1.0 (run 66, layout check) ``core_clk`` reaches the block's own
registers 450 ps after its pin at SS on average (341 ps at TT, 277 ps at
FF), with 27 ps between the first and the last at SS, and the partitions'
clock pins after 179 ps (138, 114). ``ring_clk`` reaches its registers
after 108 ps (82, 68). The port budgets below count
from the register nearest the mean arrival of the port registers, at each
corner.

The two clocks are asynchronous to each other, and both must run whenever
either domain is used. The block synchronizes everything that crosses
between them, and the SoC needs no timing exception for paths inside the
block.

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time, without regard to the clocks. The block releases each through a
synchronizer in its domain. Either reset may be applied alone, and the other
domain keeps running. After a core reset the block initializes its SRAMs, and
core register accesses get error responses until that ends. The minimum reset
lengths and the state after each reset are given in *Interfaces and
registers*, Resets.

Port timing
-----------

The SoC's share of each cycle at the block's edges is listed below, as
input and output delays from the mean clock arrival at the block's port
registers. The minimum delays are 0 against the same reference. Inputs are
characterized as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded by
4 fF. The transition limit on data nets is 120 ps (90 ps in the ECO
revision).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - west edge, ``fe_*``
     - ``core_clk``
     - 612 ps
     - 612 ps
   * - north edge, ``tx_blank``, ``rpt_ready``
     - ``core_clk``
     - 470 ps
     -
   * - north edge, ``rpt_valid``, ``rpt_data``
     - ``core_clk``
     -
     - 376 ps
   * - east edge, ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.25 ns
     - 2.25 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 50
     - ``core_clk``
     - 60% of the period
     - 60% of the period
   * - ``scan_in[51]``, ``scan_out[51]``
     - ``ring_clk``
     - 60% of the period
     - 60% of the period
   * - ``scan_en``
     - ``core_clk``
     - 0
     -

``scan_en`` must settle many cycles before a capture edge, because its whole
period is spent on its tree inside the block. The reset inputs are
asynchronous, and the block bounds only their internal wires.

The front-end budget is large because the agile path registers nothing on its
way across the die. The west-edge registers of the block sit next to their
pins with no logic between, and they are clocked from one balanced branch, so
the block uses only the remaining 329 ps.

Register ring
-------------

The block is node 2 on the SoC's register ring, fixed in the RTL. Packets for
other nodes and responses pass through in 2 ring cycles, unchanged. The node
serves one access at a time, and a second request to node 2 while an access
is in progress comes back at once as an error response. Software must wait
for each response before the next request to this node. Error responses also
come back for unmapped addresses and for core registers while the core
domain is in reset or initializing. The packet format and the register map
are in *Interfaces and registers*, Register ring and Register map.

.. list-table::
   :header-rows: 1

   * - word addresses
     - region
   * - 0x000 to 0x07F
     - top (``ID``, ``TOP_CTRL``, ``SCRATCH``)
   * - 0x080 to 0x27F
     - slices 0 to 3, 0x80 words each
   * - 0x280 to 0x2FF
     - classifier
   * - 0x300 to 0x3FF
     - dwell plan, two words for each of 128 entries

Front end
---------

Samples arrive on each lane at 40 Msps, one every 26.6 cycles on average, and
two valid samples of one lane must be at least 4 cycles apart. The lanes are
independent. ``fe_agc_hold[n]`` is high while lane ``n`` has an open pulse,
and the front end freezes that lane's gain while it is high. It follows the
samples with a fixed delay of 6 cycles from pin to pin.

The retune handshake expects the following of the front end:

* ``fe_retune_valid`` is high for one cycle with the new
  ``fe_retune_position``. The position is an index into the dwell plan that
  software loads, and the front end's own tuning table must use the same
  positions.
* The front end answers every retune with exactly one ``fe_retune_done``
  pulse of one cycle, when its receiver has switched, at any delay of one
  cycle or more. The block never issues a second retune before the answer.
* The scheduler waits for the answer without a time-out, so a lost
  ``fe_retune_done`` stops the dwell sequence. An answer with no retune
  outstanding is ignored.
* Samples should keep arriving through the switch. From the retune until
  ``SETTLE`` valid samples after ``fe_retune_done`` they are ignored for
  detection and for the noise floor.

``tx_blank[r]`` is high while radio ``r`` transmits. The block takes it in
the same cycle as the samples at the west pins and masks it with
``TOP_CTRL.blank_mask``, which enables all three radios after reset. Blanked
samples are neither detected nor fed to the noise floor.

Report port
-----------

``rpt_valid``, ``rpt_data`` and ``rpt_ready`` form a 64-bit valid-ready port.
Each word carries its type (pulse event or detection) and its source (slice
0 to 3 or the classifier) in its top bits. Sources are interleaved round
robin, and the order is kept within each source. The merge takes at most one
pulse event every 5 cycles from each slice, so a slice whose pulses close
faster drops reports even while ``rpt_ready`` is high. It sends at most one
word per cycle.

A stalled report port never stops detection or binning, and the histograms
and detections do not depend on it. Each slice buffers 4 pulse events. When
its buffer is full, a new event's report is dropped whole and counted in that
slice's ``EVT_DROP``. Detection reports are never dropped. The classifier
holds its matching until the merge has taken a waiting detection, so a long
stall delays the dwell sequence.

Software after reset
--------------------

Every core reset returns all registers to their reset values, and the dwell
plan keeps its entries. At reset values no template can raise a
confidence and the scheduler is off. After every core reset, software must:

.. list-table::
   :header-rows: 1

   * - step
     - registers
   * - wait for initialization
     - read ``ID`` until the response has no error and reads 0x44465331
   * - set the blanking mask, if some radio must not blank the receiver
     - ``TOP_CTRL``
   * - set detection and binning in each slice, where the reset values do
       not suit
     - ``DET_CTRL``, ``FLOOR_MIN``, ``MAX_WIDTH``, ``SETTLE``, ``BIN_BASE``,
       ``BIN_SHIFT``
   * - load the dwell plan after power-up or to change it, the low word of
       each entry before its high word
     - words ``0x300 + 2p`` and ``0x301 + 2p`` for positions ``p`` below
       ``NUM_POS``
   * - set the schedule
     - ``NUM_POS``, ``DWELL_CYCLES``, ``SERVE``, ``SHARE`` of each channel
       to be covered, ``DECAY_SHIFT``
   * - set the templates and detection threshold
     - ``TMPL_RANGE``, ``TMPL_MIN`` and ``TMPL_WEIGHT`` of each template in
       use, ``CONF_THRESHOLD``, ``HARM_MIN``
   * - enable the scheduler
     - ``CLS_CTRL.sched_enable``, with ``clear_on_read`` set to match each
       dwell on its own pulses

The two lanes of one slice must never be given the same slot in one plan
entry. With all ``SHARE`` registers at their reset value of 0, all positions
score alike and the scheduler stays on position 0.

A ring reset alone leaves the core registers as they are. An access that was
in progress gets no response and must be sent again.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, with no
power switch, retention or second domain. ``dfs_top`` brings both rails out
as straps on M9 over the whole die, and the SoC grid must land on them from
above. The partitions' own grids end in supply pins on M6, which the top
reaches through vias from its M7 straps.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
     - IR-drop limit
     - static IR drop, worst rail
   * - ``dfs_slice``
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M5 straps at
       2.7 um over the SRAMs
     - M6
     - 1%
     - 0.64% (``VDD``), run 62
   * - ``dfs_classifier``
     - as the slice
     - M6
     - 1%
     - 0.55% (``VSS``), run 63
   * - ``dfs_top``
     - M1 and M2 rails in the strips and channels, M7 straps at 10.8 um, M8
       at 10 um and M9 at 12.5 um
     - M9
     - 2%
     - 1.55% (``VSS``), run 66

The limits are shares of a 3% budget from the bump to any cell, so the drop
inside a partition adds to the top's drop at that partition's pins. The
partitions were analyzed with ideal supplies on their own M6 pins. The top
was analyzed with its feed points on the M9 straps under bumps on a 50 um
grid for each rail (``VSS`` half a pitch east of ``VDD``), each bump a 16 um
pad. A coarser bump pitch needs the analysis repeated. The power behind
these figures is sign-off's, at TT with the activity of the testbench's
sustained workload: 29.7 mW for each slice, 15.0 mW for the classifier and
138.0 mW for the whole block (runs 62, 63 and 66, release 1.0).

Scan
----

Scan uses ``scan_en``, ``scan_in[51:0]`` and ``scan_out[51:0]``. In ``shift``
the tester holds ``scan_en`` high and runs both clocks at 100 MHz. Capture is
at speed on ``core_clk`` with ``scan_en`` low and timed as ``func``. Chains 0
to 50 are clocked by ``core_clk`` and chain 51 by ``ring_clk``, and no chain
crosses between the clocks, so all 52 shift together. Both resets must be
held high throughout, because the reset synchronizers' flops are not on a
chain. The chain lengths and the chain of each partition are listed in
*Design plan*, Test.

Hand-off views
--------------

Every level is handed over in two revisions, base and ECO, each with the
views below and the report of its own sign-off run. ``make handoff`` writes
them from the final database of each level to
``build/handoff/REVISION/LEVEL/``, both revisions unless
``HANDOFF_REVISIONS`` names one, and ``HANDOFF_LEVELS`` and ``HANDOFF_BUILD``
select the levels and the output folder. The views of ``dfs_top`` hold the partitions as cells,
so timing inside the block needs the partition views of the same revision
as well.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
     - contents
   * - GDS
     - ``LEVEL.gds``
     - none
     - final layout, for ``dfs_top`` with the partitions merged
   * - LEF
     - ``LEVEL.lef``
     - none
     - abstract with the outline, the pins and an obstruction over every
       layer in use. For ``dfs_top``, signal pins on M4 and M6 (west), M4
       (east) and M5 (north and south), supply pins on M9, obstructions up
       to M9
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF, both modes
     - timing model of the routed level
   * - Verilog
     - ``LEVEL.v``
     - none
     - final netlist without taps, fill and decaps
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - extracted parasitics, one extraction for all corners
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - ``func`` and ``shift`` at SS, TT and FF
     - constraints of the mode as read on the routed level
   * - sign-off report
     - ``signoff/report.json``
     - all
     - verdict, figures and checks of the revision's sign-off run

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - supply
     - temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typ``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The Liberty views are written by OpenSTA from the routed database with its
extracted parasitics and propagated clocks, one corner per session, because
with several corners loaded the fast view gets the slow clock-to-output
times. They are written from the level's SDC without case analysis, so they
hold the arcs of both modes, and without the input driving cells, because
the model would otherwise count each port's driver into its arcs, and the
clock port's into every arc. The clock source latency is zero, and the
insertion delay of each clock is given as the clock tree path of its pin.
Clock uncertainty and the transition limit are not part of the views and are
given in the SDC. The SRAMs inside the partitions have a typical view only,
so arcs through them are estimates at SS and FF. The views of ``dfs_top``
are written with the partition views that the top was built and signed off
with.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are copies of the extraction made in the final stage.

The SDC files are written by OpenSTA after the mode's constraints have been
read on the routed database with its parasitics and built clock trees, as in
sign-off. Port delays count from the clock pin of the register nearest the
mean clock arrival at that corner, which is named as the reference pin, so
each corner has its own file. The SRAM derates name the cell in any library,
because the fast corner reads the SRAM views under renamed libraries. Note
that in ``shift`` OpenSTA passes no clock through a clock gate whose scan
enable is held high, so the registers behind the gates are left out of that
mean. The reference register can then differ from the one chosen by
sign-off, by 0.2 ps of latency in the classifier.

``make handoff`` stops when the revision's sign-off report is missing or was
made on another database or GDS, when the SPEF leaves a driver with loads
unannotated, and when a revision that was asked for has no database. A
verdict other than PASS does not stop it.

The ECO revision differs from the base as follows.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - database
     - ``build/LEVEL/``
     - ``build/LEVEL_eco/``
   * - sign-off configuration
     - ``LEVEL``
     - ``LEVEL_eco``
   * - hold uncertainty in the SDC
     - 5 ps
     - 10 ps
   * - transition limit in the SDC
     - 120 ps
     - 90 ps
   * - pins, outline, macros and clock trees
     - as built
     - same as base

The ECO adds, resizes and moves cells, so the GDS, netlist, SPEF and Liberty
views of the two revisions differ, while the LEF keeps the base's outline and
pins.
