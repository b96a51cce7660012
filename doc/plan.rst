Design plan
===========

Gentian-DFS is the zero-wait DFS background radar detector of a tri-band
Wi-Fi 7 access-point SoC. The agile receive path outside the block steps a
160 MHz capture across the 5 GHz DFS channels and delivers eight 20 MHz lanes
of complex 12-bit samples at 40 Msps. Four pulse-analysis slices find pulses
on two lanes each, time-stamp them and bin the intervals to earlier pulses
into per-channel PRI histograms. The classifier-scheduler reads the
histograms, matches them to radar-type templates, reports detections and
chooses the next dwell position. The block is built in ASAP7 with
OpenROAD-flow-scripts for a core clock of 1.0625 GHz (941 ps).

Port and register behaviour is specified in *Interfaces and registers*, and
the interfaces between the slice's units in *Slice units*.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - synthesized
     - SRAMs
   * - top
     - ``dfs_top``
     - one
     - 9,000 cells of its own
     - 5,236 cells of its own
     - none
   * - slice
     - ``dfs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 23,000 cells
     - 30,412 cells
     - one 256x64, four 256x32
   * - classifier-scheduler
     - ``dfs_classifier``
     - ``u_classifier``
     - 20,000 cells
     - 25,394 cells
     - two 128x64

The slice is hardened once and placed four times. Slice ``s`` serves lanes
``2s`` and ``2s+1``. The partitions are instantiated with no parameter
override, so the RTL defaults are the built values.

The synthesized counts are the flow's own, with scan flops and the buffers
of a mapping for delay on LVT, RVT and SLVT cells. The top's count excludes
the partitions.

The sizing parameter is ``LOOKBACK_DEPTH`` (D below) of ``dfs_slice``. It sets
the number of look-back timestamps per live lane, the interval subtractors and
bin mappers, and the width of the dispatch buffers. D takes the multiples of
4 from 8 to 24, for the reason given under cycle budgets. It is built at 8,
the allowed value that brings the slice nearest its estimate of 23,000 cells.
At the planned D = 16 the flow's first synthesis gave 44,200 cells. A yosys
mapping of ``dfs_slice`` to ASAP7 RVT cells, which adds no buffers, gives the
counts below, with about 4,700 to 5,100 cells for each step of 8 in D.

.. list-table::
   :header-rows: 1

   * - D
     - 8
     - 16
     - 24
   * - ``dfs_slice`` cells (yosys, RVT)
     - 28,020
     - 32,734
     - 37,796

Even at D = 8 the slice was 22% above its estimate. The detectors were then
rebuilt around two shared multipliers per lane (see Slice detection), which
brought each ``slice_detect`` from 6,848 to 4,345 cells and ``dfs_slice`` from
27,886 to 22,390 cells in the same mapping. In the flow's synthesis the slice
is still 32% and the classifier 27% above their estimates, while the top's own
logic is below its estimate. The whole block comes to about
4 x 30,412 + 25,394 + 5,236 = 152,000 synthesized cells against the 121,000
planned. No logic was added to reach a count and none was removed, and the
outlines below follow the measured areas.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 941 ps (1.0625 GHz)
     - everything except the ring side of the register ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz)
     - ring side of ``dfs_ring_node``, asynchronous to ``core_clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` is held at 1 by case analysis and all chains shift. At-speed
capture is timed by ``func``. Setup uncertainty is 28 ps and hold uncertainty
5 ps on both clocks (10 ps in the ECO revision). Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.

Each path between the two clocks ends at a two-stage ``dfs_sync`` or at
fields held stable across the register handshake. These paths are bounded by
one core period with the clock latency ignored, and their hold is not
checked, because the held fields are sampled only after a synchronized
request or acknowledge.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each is
released through a ``dfs_reset_sync`` in its domain in the top, which
holds the only flops with an asynchronous clear. The synchronized core reset
passes two distribution registers in the south strip and one register inside
each partition, and is then used synchronously everywhere, because ASAP7 has
no scan flop with an asynchronous reset. The synchronized ring reset passes
one register before the ring node.

After a core reset each histogram bank writes zero to its 256 words, the
four banks of a slice in parallel, and the classifier zeroes its 128
statistics entries, while the queue's per-slot counts and the look-back valid
bits are cleared in flops. No power-up content is therefore ever read. The
slices finish 261 cycles after the reset pin is released (5 register stages
and the 256-word walk), well within ``INIT_CYCLES``. The dwell plan SRAM is
not cleared. Software loads it over the register ring, and the
scheduler starts only when software enables it.

A reset of one domain leaves the other running. The minimum lengths, the
state after each reset and the first cycle in which each port accepts a
transfer are given in *Interfaces and registers*, Resets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit macro
     - size (um)
     - per level
     - use
     - power for IR analysis
   * - ``dfs_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one per slice
     - event queue, 32 events of 64 bits for each of 8 slots
     - 2.5 mW
   * - ``dfs_sram_256x32``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - four per slice
     - histogram banks
     - 1.5 mW
   * - ``dfs_sram_128x64``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - two in the classifier
     - channel statistics, dwell plan
     - 1.5 mW

All 22 are single-port with a registered read. Read data is valid in the cycle
after an address with ``ce`` high and is undefined in other cycles, so each
user takes it in exactly that cycle. All pins are on the macro's west edge on
M4. The testbench uses the project's own models of the three macros, because
the kit model of ``fakeram7_128x64`` is an empty stub and the other two OR a
write into the old word.

SRAM timing
~~~~~~~~~~~

The kit Liberty of the macros is typical only (0.7 V, 25 C). Sign-off
derates it by 10%, and this plan takes the SRAM figures 10% worse than the
Liberty values. All SRAM timing figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - Liberty
     - planned
     - left of the 941 ps period
   * - clock to read data
     - 218 ps
     - 240 ps
     - 941 - 28 - 240 = 673 ps for the logic and wire after the SRAM and
       the setup of the capturing flop
   * - setup of an input
     - 50 ps
     - 55 ps
     - 941 - 28 - 55 = 858 ps for the launching flop, the logic and the
       wire before the SRAM
   * - hold of an input
     - 50 ps
     - 55 ps
     - 60 ps of early-corner delay needed on each input path, with the
       5 ps uncertainty

The RTL keeps both sides short. Address and write data come from registers
through a source select, and read data goes to a register through at most
a 16-bit saturating increment (bank), a beat select (readout) or a buffer
select (queue). The hold figure is the harder one. A launching flop's
clock-to-output covers only part of the 60 ps at the fast corner, so each
SRAM input needs hold buffers, about five per input. A slice has 242 SRAM
inputs (42 on each bank and 74 on the queue), which sets the ECO margins
below.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - function
   * - ``dfs_lane_capture``
     - west strip
     - registers the front-end inputs and outputs at the pins. The retune
       marker to the slices is taken from the ``fe_retune_valid`` output
       register, so it travels with the samples that were at the pins in
       the same cycle.
   * - ``dfs_timestamp``
     - south strip
     - 32-bit count of ``core_clk`` cycles with one output register, the
       same delay as the samples
   * - TX blanking register
     - north strip
     - masked OR of ``tx_blank``, one register, broadcast to the slices
   * - ``dfs_report_merge``
     - north strip, above the classifier
     - assembles each slice's 4-beat events, holds one detection report,
       arbitrates round robin into a 4-entry FIFO and drives the registered
       report port
   * - ``dfs_ring_node``
     - east strip
     - ring packet handling in the ``ring_clk`` domain, a four-phase
       handshake into the core domain, the top's registers and the start and
       end of the configuration chain
   * - ``dfs_reset_sync`` and reset distribution
     - south strip
     - one synchronizer per domain, two core distribution registers

Slice detection
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which a sample is at the west pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - contents
   * - 1
     - lane capture (top)
     - samples, retune markers, timestamp and blanking registers of the top
   * - 2
     - slice input register
     - samples, markers, timestamp, blanking
   * - 3
     - products, sample
     - ``i*i`` and ``q*q`` from the two 12x12 Booth multipliers, and the
       sample held for its cross products
   * - 4
     - products, pulse state
     - ``q*i'`` and ``-i*q'`` against the previous sample of the lane, the
       power compared with the threshold (open, join, close, width and AGC
       hold), the power code and the floor difference
   * - 5
     - floor, peak, frequency, slice output register
     - floor update, peak as its 6-bit code, first and last frequency,
       ``agc_hold`` pins
   * - 6
     - threshold, event word, west output register
     - threshold from the new floor, event word, ``fe_agc_hold`` pins

Each lane has two multipliers. They form the squares in the cycle in which the
sample enters the detector and the cross products in the next cycle, which
relies on samples of a lane being at least 4 cycles apart. The product
register thus holds the squares in cycle 3 and the cross products in cycle 4,
and one adder gives the power and then the cross term ``q*i' - i*q'``. The
frequency is computed from the cross term and the power code in cycle 4, one
stage after the power. A sample is compared with a single held threshold,
which is the lead threshold while the lane is idle and the trail threshold
while a pulse is open or the lane waits for a low level. The peak is kept as
the 6-bit ``{e, m}`` code of the event word, because the code never decreases
as the power rises.

The floor updated by a sample is in the floor register in cycle 5 and in the
threshold in cycle 6, in time for the next sample of the lane, whose power is
compared in cycle 7 at the earliest. The event word is written into the queue
SRAM at the end of cycle 6, or one cycle later when both lanes close a pulse in
the same cycle.

Slice binning
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - register
   * - backlog
     - ``slice_event_queue``
     - 8 closed events waiting for binning (lane, slot, timestamp, queue
       pointer)
   * - bin item
     - ``slice_event_queue``
     - the ``bin_`` stream register: an event, a reload entry or a clear
   * - subtract
     - ``slice_lookback``
     - D intervals of the new timestamp against the lane's entries, with
       the low byte of ``BIN_BASE`` taken off
   * - map
     - ``slice_lookback``
     - rest of the ``BIN_BASE`` offset, scale by ``BIN_SHIFT`` and range
       check, the ``lb_`` register
   * - dispatch
     - ``slice_dispatch``
     - two event buffers of D bins, one request stream per bank
   * - bank request
     - ``slice_hist_bank``
     - one request register per bank
   * - read and merge
     - ``slice_hist_bank``
     - SRAM read, saturating increment in the merge register, write-back

The look-back keeps bits 25:0 of each timestamp. This is exact because every
compared age stays below 2^25 cycles. Expiry has its own D subtractors, of
which only the borrow is kept. In each cycle in which no event is being
compared they check all entries of one lane against the expiry limit, the two
lanes in alternate cycles. Keeping them apart from the interval subtractors
keeps the dispatch credit out of the operand select of either set.

Classifier-scheduler
~~~~~~~~~~~~~~~~~~~~

Four link receivers stream the histograms through a pairwise maximum, a
maximum per beat and a running peak, watching only bin ``2k`` of the current
peak ``k`` for the harmonic test. The template compare follows the last beat.
The confidence unit walks the 32 statistics entries of a dwell (8 lanes by 4
templates) one at a time through read, decay, update, compare and write, and
holds while a detection report waits for the merge. The scheduler scores
every plan position through a 7-stage pipeline, with each 32-way deficit
lookup split into two 16-way selects and a 2-way select. The deficit update
of a dwell takes 40 steps of 5 cycles, and each step writes back before the
next one reads, so a channel on two lanes sees its own earlier subtraction.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - design
     - workload at D = 8
   * - ``agc_latency_cycles``
     - 10
     - 6
     - 6
   * - ``bin_latency_cycles``
     - D
     - 3, for any D and any spread of intervals
     - 3
   * - ``accept_interval_cycles``, intervals spread evenly over the banks
     - D / 2
     - 2 x ceil(D/4), equal to D / 2 for the allowed D
     - 4
   * - ``readout_cycles``
     - 64
     - 64
     - 64
   * - ``readout_start_cycles``
     - none
     - 5 plus the drain of pending increments
     - 5
   * - ``bin_drain_cycles``
     - none
     - 2 per increment to a new word in the busiest bank, up to about 4D
     - 9

The last column is the testbench's workload run at the built depth, as
recorded by the sign-off runs 109 to 120 of release 1.3.

**AGC hold.** The hold crosses six registers from pin to pin: lane capture,
the slice input register, the products, the pulse state, the slice output
register and the west output register. That leaves 4 of the 10 cycles
unused.

**Binning latency.** An event counts as binned once all its increments are
held in a dispatch buffer or a bank. The look-back takes an event only when
a dispatch buffer is free for it and for the events ahead of it, so the
event never waits at the dispatch. Its transfer on ``bin_``, the subtract
register and the map register bring it into a dispatch buffer 3 cycles
later, whatever D is and however its intervals fall. The queue's read of
the backlog adds one cycle ahead of that, which the figure does not count.

**Accept interval.** A bank spends two port cycles on an increment to a new
word (a read, then the write-back of the word it replaces) and one cycle on
an increment merged into the word it holds. With the D intervals of each
event spread evenly, each bank receives D/4 increments and drains them in
2 x D/4 cycles. The second dispatch buffer lets the look-back deliver the next
event while the older one drains, and its 3-cycle pipeline is shorter than
the drain, so events are accepted every 2 x ceil(D/4) cycles. This equals the
bound D/2 only when D is a multiple of 4. At D = 10 the banks would receive
3, 3, 2 and 2 increments and the interval would be 6 against 5, which is why
D takes only the values 8, 12, 16, 20 and 24.

The top-level testbench's ``workload`` builds a backlog of such events
behind a scheduled readout, with every interval in a word of its own, and
fails unless ``PERF_ACCEPT`` then reads exactly D/2. It reads 4 at D = 8 in
the sign-off runs 109 to 120, and 8 and 12 on the copies of the RTL built at
D = 16 and 24 by ``make -f tests/bench.mk bench-depths``, run at commit
280ecef, whose RTL and testbench are those of release 1.3.

A ``HIST_DATA`` read holds off its bank's increments until the increments
that the bank already holds are written, which takes at most 4 cycles, and
then uses the port for one cycle. The increment held back is taken 4 cycles late, the next
one 3 and the rest 2, so one accept interval grows by up to 4 cycles and the
later ones keep D/2. ``make -f tests/bench.mk bench-accept-read`` sweeps the
read's offset from a ``MANUAL`` readout in 1,566 rounds at each of D = 8
and 24; on the commit that added it, the read slice's ``PERF_ACCEPT`` read
4 to 8 and 12 to 16, every other reading was D/2, and the largest
lengthening was 4 at both depths.

A fixed PRI can send all intervals of an event to one bank. The event is
still binned in 3 cycles, and only its drain grows, to 2D cycles alone and
up to about 4D when both buffers hold intervals for the same bank.

**Readout.** With binning idle, a request is at the slice pin in cycle ``r``,
in the pin register in ``r+1``, waits one cycle for the drain check, reads
the first bank word in ``r+3`` and gives the first beat at the slice pin in
``r+5``. Any pending increments are drained first, which adds up to about 4D
cycles. Each bank word serves two beats, the low halves in one cycle and the
high halves in the next, so the 64 beats follow with no gap and the last is
at the pin in ``r+68`` when binning was idle. The classifier's pin registers
add one cycle each way.

The testbench prints these figures with ``lookback_depth`` and checks the
bounded ones against the locked goals, in its default runs and in the binning
and workload runs of copies built at D = 8, 16 and 24.

Floorplan
---------

Partition outlines
~~~~~~~~~~~~~~~~~~

Each partition is 166 um tall, for the reason given under Top die and strips,
and starts at 54% utilization, counted as standard cells and macros over the
core. The core keeps a 1.08 um margin on the west, south and east sides and
holds 606 rows of 0.27 um (163.62 um), which leaves 1.30 um at the north edge.
Its width is the cell and macro area over 0.54 x 163.62 um, rounded up to
0.432 um, a common multiple of the site and the M5 pitch. The estimate uses
an average placed cell of 0.14 um2, scan flops included. The measured cell
area is the sum of the synthesized cells' LEF footprints after the scan flops
are put in.

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - cell area (um2)
     - SRAM area (um2)
     - core at 54% (um2)
     - outline (um)
   * - slice, estimate
     - 23,000
     - 3,220
     - 2,106.7
     - 9,864
     - 62.6 x 166
   * - classifier, estimate
     - 20,000
     - 2,800
     - 722.3
     - 6,523
     - 42.3 x 166
   * - slice, built at D = 8
     - 30,412
     - 4,093.4
     - 2,106.7
     - 11,482
     - 72.6 x 166
   * - classifier, built
     - 25,394
     - 3,272.0
     - 722.3
     - 7,397
     - 47.5 x 166

The SRAM areas are four 8.36 x 42.0 um banks and one 16.72 x 42.0 um queue
per slice, and two 16.72 x 21.6 um macros in the classifier. The measured
average cell is 0.135 um2 in the slice and 0.129 um2 in the classifier. The
rounding of the width leaves both built partitions at 53.8% utilization. The
flow computes each outline from the synthesized netlist in the same way at
every run, and its report replaces these figures at each synthesis.

Top die and strips
~~~~~~~~~~~~~~~~~~

The five partitions stand in a row in the order ``u_slice0``, ``u_slice1``,
``u_classifier``, ``u_slice2``, ``u_slice3`` from west to east, so that the
four histogram links converge on the classifier from both sides. Channels
between partitions are 7 um, under the 12 um limit. Strips of top logic run
along the edges: lane capture on the west, report merge and the TX blanking
register on the north above the classifier, the ring node on the east, and
the timestamp, reset synchronizers and configuration chain on the south.

Partitions block M1 to M6, and M7 is the only top layer over them. M7 runs
north-south, so all east-west top nets run in the north or south strip.
Over the strips' cell rows only M4 (48 nm pitch) and M6 (64 nm pitch) run
east-west, which gives 20.8 + 15.6 = 36.5 tracks per um, or about 27 usable
tracks per um at the platform's global-route adjustment of 0.25. The strips
are sized for their wires rather than their logic.

The west strip is the column between the die edge and ``u_slice0``, with
5.5 um of rows. The 217 front-end pins are spread over the whole edge in
nine windows of 20.7 um, the retune ports at the south end and lanes 7 to 0
above them, so that the lanes of the far slices are nearest the south strip.
A window's pins alternate between M4 and M6 (about 0.8 um apart), and each
port's register stands beside its pin. Every net between the column and the
rest of the die turns at the foot of the column through a pair of inverters,
because the resizer otherwise buffers it along a Steiner tree that crosses
the partitions, where no horizontal top layer exists. The column's
registers have a clock branch of their own, balanced to the same mean
arrival as the other branches.

.. list-table::
   :header-rows: 1

   * - south strip, west of ``u_slice0``'s pins
     - wires
   * - samples, 8 lanes of valid and 12-bit I and Q
     - 200
   * - retune markers to the slices
     - 2
   * - timestamp
     - 32
   * - AGC holds
     - 8
   * - retune request to the west strip (valid and position)
     - 8
   * - configuration chain into ``u_slice0`` (valid, write, address, write
       data)
     - 44
   * - TX blanking, reset, scan enable
     - 3
   * - total
     - 297

The south strip therefore needs 297 / 27 = 11.0 um of tracks. At 14 um it
keeps about 3 um for the clock trunk and the straps. The sample count falls
by 50 past each slice. The north strip carries, on each side of the
classifier, two histogram links of 72 wires (request valid, slot and clear,
ready, response valid, 64 data bits and last) and two event ports of 18
wires, 180 wires or 6.7 um, and needs at least 9 um. Both widths are confirmed
at the first global route of the top.

The die is kept at 2:1, and its height is the partition height ``h`` plus the
14 um south strip and at least 9 um in the north. The slice's cells and SRAMs
take 6,200 um2 and the classifier's 3,994 um2, and a partition at 54% is
``area / (0.54 (h - 2.16)) + 2.16`` um wide. The row of four slices, the
classifier and four 7 um channels, with 7 um west and east margins, then
needs ``53,300 / (h - 2.16) + 52.8`` um, and the strips need ``2 (h + 23)``
um. The two are equal at ``h`` = 166 um. A lower partition widens the row
beyond what the strips need, and the die grows in height with nothing to put
in the north strip (at 159 um the strip came out 23 um). A taller partition
gives the extra width to the margins.

The flow keeps the core to whole rows and the width to the 0.432 um grid, and
it grows the die from 364 x 182 um in 2 um steps. At 166 um the partitions are
72.576 and 47.520 um wide, the row is 365.824 um and the die is 380 x 190 um.

.. list-table::
   :header-rows: 1

   * - figure
     - from the estimates
     - built
   * - slice and classifier width
     - 62.6 and 42.3 um
     - 72.6 and 47.5 um
   * - row with four 7 um channels
     - 320.9 um
     - 365.8 um
   * - die
     - 378 x 189 um
     - 380 x 190 um
   * - west and east margins
     - 28.6 um
     - 7.09 um
   * - north strip
     - 9 um
     - 10 um

The channel west of the mirrored ``u_slice2`` comes out 7.03 um, because its
placement snaps the mirrored pins to the top's routing tracks. The longest
histogram link runs about 147 um between the pin groups of an outer slice and
the classifier, and the sample wires to ``u_slice3`` run about 335 um along
the south strip.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

Each slice has its sample, AGC, timestamp, register, clock and scan pins on
the middle of its south edge, and its link and event pins on the middle of
its north edge, so a mirrored copy keeps them in place. ``u_slice2`` and
``u_slice3`` are mirrored (MY). Data flows from south to north. The four bank
SRAMs stand in two columns of two from the north edge down, against the west
edge (mirrored, pins facing east) and the east edge (pins facing west), with
the dispatch and merge logic between them. Two banks stacked are 84 um,
more than the 83 um north half of a slice, so the columns reach below the
middle. The queue SRAM stands against the south edge, pins facing east, and
the detectors take the band between. The classifier's SRAMs stand against
its east edge around mid height, pins facing west, with its link pins on the
north edge and its retune, dwell, timestamp and register pins on the south
edge. Macro and pin placement find their objects by query.

Placement results
~~~~~~~~~~~~~~~~~

Every level is placed and timed for setup at SS with scan flops, 5% OCV and
28 ps uncertainty, on ideal clocks and estimated wires. No setup repair runs
before the clock tree, and a level may leave placement up to 47 ps (5% of the
period) short of setup for the clock tree and repair stages to recover. Hold,
slew and routing are judged after the clock tree.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - ``dfs_slice``
     - 30,412
     - 31,558
     - 72.576 x 166
     - 55.0%
     - -21.0
     - -243.2
   * - ``dfs_classifier``
     - 25,394
     - 25,476
     - 47.520 x 166
     - 54.7%
     - +122.3
     - 0
   * - ``dfs_top`` in ``func``
     - 5,236
     - 9,142
     - 380 x 190
     - 7.4% of the strips and channels
     - +28.8
     - 0
   * - whole block
     - 152,278
     - 160,850
     -
     -
     -
     -

The slice fails at 28 endpoints. The worst are look-back valid bits reached
from the sweep's lane select (``u_lookback.stamp[0]`` to
``u_lookback.g_lane[1].lane_valid[2]``, -21.0 ps), followed by the detector's
product register (-16.8 ps). The classifier's worst path runs from the
scheduler's position register to the ``retune_position`` pins.

The top's worst ``func`` path is ``tx_blank[0]`` to the blanking register.
With ``scan_en`` free, as the flow SDC times it, the worst path is ``scan_en``
to the SE pins of the ring node at +0.8 ps. The top is timed against views
written from the partitions' placed databases, with the clock latency through
their unbuffered clock gates removed, because no partition has a clock tree
yet.

Port budgets
------------

Top edges
~~~~~~~~~

The SoC's budgets at the block's edges are listed in *Integration notes*,
Port timing. They count from the mean clock arrival at the port registers,
so insertion delay does not consume them, but sign-off holds those registers
within 30 ps of their mean.

The west edge is the tight one. The front end registers nothing on its way
across the die and takes 612 ps of each cycle, which leaves 941 - 612 =
329 ps inside. Of that, 28 ps is setup uncertainty and up to 30 ps is the
spread of the port registers around their mean, so about 270 ps remain. On an
input it must hold the wire from the pin, any buffer and the setup of the
capture flop. On an output it must hold the flop's clock-to-output, any
buffer and the wire to the pin. Each west port therefore has its register in
the west strip within a few micrometres of its pin and no logic between, and
the west strip's registers are clocked from one balanced branch.

The north edge leaves 941 - 376 = 565 ps inside for the report outputs and
941 - 470 = 471 ps for ``rpt_ready`` and ``tx_blank``, enough for the report
FIFO's pop logic behind ``rpt_ready``. The east edge leaves 5.0 - 2.25 =
2.75 ns of the ring period on each side of the ring node's port registers.

Partition pins
~~~~~~~~~~~~~~

Every partition input and output is registered inside the partition next to
its pin, so a path between levels is one flop-to-flop hop. The ready inputs
of the report ports (``evt_ready``, ``det_ready``) drive only the enables of
the registers behind their pin, because a registered ready would be seen a
cycle late. Each partition is constrained with 60% of the period
outside on every pin.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - inside a partition, pin to register or register to pin
     - 0.4 x 941 - 28 = 348 ps
   * - top register to a partition pin, or a partition pin to a top register
     - 941 - 28 - 348 = 565 ps
   * - partition pin to partition pin across the top
     - 941 - 28 - 2 x 348 = 216 ps

The 216 ps of a partition-to-partition hop hold the top wire and the
difference in clock arrival between the two partitions. The histogram links
and the configuration chain are such hops, and the links are the longest.
The sample wires to the slices are top-to-partition paths and have 565 ps.
The scan ports of the top take the same 60% in both modes.

The minimum input delay of a partition pin is its hold budget. The top's
paths to the partitions are long, so the data reaches a partition pin well
after the partition's mean clock arrival. A partition held to a 0 ps
minimum pads each of those inputs with hold buffers that flat timing shows
to be unneeded, and on the lane paths into the slices that padding (four or
five buffers, about 190 ps at SS) was what the setup margin lacked. Each
input group that the top drives therefore has a budget of the top's
shortest arrival at FF after the partition's mean clock arrival, less 20 ps.
The lane capture's pins lose another 10 ps, since the west column's lead
(see Clocking) moves their data that much earlier at FF. The arrivals are
flat timing's of release 1.0 (run 66 with runs 62 and 63). FF is the
binding corner, because every arrival was larger at SS. Groups whose shortest
arrival leaves less than 10 ps keep 0 ps. The top's views carry every
partition's hold requirement, so the top's repair pads a pin whose data
arrives before its budget, and delay that only the slice nearest the west
column needs is placed in the top.

.. list-table::
   :header-rows: 1

   * - partition inputs
     - shortest arrival at FF (instance)
     - budget
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - 60.8 ps (``u_slice0``)
     - 30 ps
   * - ``smp_retune_start``, ``smp_retune_done``
     - 26.3 ps (``u_slice0``)
     - 0 ps
   * - ``dwell_valid``, ``dwell_slot``
     - 71.8 ps (``u_slice2``)
     - 50 ps
   * - ``hist_req_valid``, ``hist_req_slot``, ``hist_req_clear``
     - 78.4 ps (``u_slice2``)
     - 55 ps
   * - ``evt_ready``
     - 41.7 ps (``u_slice2``)
     - 20 ps
   * - ``cfg_in_*`` of a slice
     - 30.8 ps (``u_slice0``)
     - 10 ps
   * - ``ts_value``, ``txb_blank`` of a slice
     - -12.6 ps, 15.7 ps (``u_slice2``)
     - 0 ps
   * - ``histN_req_ready`` of the classifier
     - 37.4 ps
     - 15 ps
   * - ``retune_done`` of the classifier
     - 94.6 ps
     - 60 ps
   * - other classifier inputs (``histN_rsp_*``, ``det_ready``, ``cfg_in_*``, ``ts_value``)
     - 3.5 ps (``hist1_rsp``) to -16.7 ps
     - 0 ps

The views leave out a partition's own on-chip variation and give one
insertion delay for all its registers, so they read a path into a partition
better than flat timing does. On the lane paths of release 1.0 the gap was
15 to 35 ps (``u_slice2``, ``u_slice3``), and the top's flow repairs with
40 ps of extra setup uncertainty at the partitions' clock pins, which its
sign-off does not carry.

Clocking
--------

``core_clk`` enters at the middle of the south edge, and a buffer at the pin
drives four branches:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - trunk
   * - partitions
     - the five partitions' clock pins, each carrying the insertion delay of
       its partition's timing view
     - a buffer beside the pin, then the tree builder
   * - south strip
     - the timestamp, reset, configuration-chain and ring-node core-side
       registers
     - a binary tree of buffers along the strip with eight taps
   * - west column
     - the front-end port registers
     - buffers along the south strip and up the column at most 60 um apart,
       then a binary tree with four taps
   * - north strip
     - the report merge and ``tx_blank`` registers
     - two repeaters in the channel beside the classifier, then the tree
       builder

In a binary tree of taps each buffer stands halfway along the part of the
strip it serves, so every tap is reached over the same wire. The tree builder
works below each tap with leaves of at most 30 um, and a leaf that still
spans more is split after the tree is built. The strips are too long and
thin for the builder's own clustering, which formed leaves of up to 190 um.

The partitions' registers are clocked at their pin arrival plus their
insertion delay, about 470 ps at SS. Delay stages of BUFx12 ahead of the
south, west and north roots bring the mean arrival of each branch's registers
to that figure, the west column's 30 ps earlier. The column's branch carries
the most trunk wire, whose delay does not shrink from SS to FF as cell delay
does, so at FF it falls behind the others. Big-buffer delay stages keep that
spread small. The lead sets the west inputs' window. A west input's hold at
FF needs the wire, its delay cells and the lead to cover the capture flop's
hold, and its setup at SS must fit the same delay cells and the lead into
the 270 ps. A picosecond of lead at FF is about 1.4 ps of lead at SS and
spares about 2.2 ps at SS of delay cells, so a larger lead widens the window
until the inputs need no delay cells. At 15 ps the release 1.0 rebuild
held the inputs by +0.6 ps at FF with +25.5 ps of setup. The lead also
launches the lane paths to the slices earlier, against the capture
registers in the slices that their long unshared clock paths derate apart.
The port registers' spread around their mean (22 ps at FF in run 66, limit
47 ps) bounds it. Each partition builds its
own tree, and the SRAM clock pins are put on a register leaf of that tree,
never on a leaf that feeds clock gates, which would clock an SRAM 150 to
210 ps early. ``ring_clk`` enters at the south end of the east edge beside
the ring node and clocks only its ring side.

Every level builds its tree to one slew target: no clock pin, register,
macro or tree buffer input, above 80 ps at SS in the routed base build. The
ECO revision keeps the tree and limits every transition to 90 ps, so a tree
pin over 90 ps can't be repaired there; the 10 ps between the two is left
for a rebuild elsewhere (in a rebuild of release 1.1 on another machine the
slice's worst pin read 76.0 ps, the classifier's 68.9 ps, and the top's
second worst 71.5 ps). The tree builder buffers its own nets every 40 um. Two nets are
added after it, and both are built to the same reach:

* At the top, a leaf split for span gets its part buffers fed from the node
  of the parent's level nearest to them, and where even that lies farther
  than 40 um, through a repeater halfway. In a rebuild of release 1.1 a part
  was fed from its leaf's own parent 52 um away, and its input read 94.9 ps
  at SS.
* A partition's clock port buffer drives the tree's root alone where the
  root lies within 80 um of the pin. Beyond that, a repeater halfway to the
  root takes every load of the port buffer, so that the branches that the
  tree builder balanced from the port stay balanced (with only the root's
  branch behind it, the classifier's port registers spread 36.6 ps in
  release 1.1, against 19.3 ps before).

The clock-tree stage of every level reports its worst clock-pin slew at SS
(with placement parasitics) with the pin, in ``cts_timing.txt``, and the
final stage and every post-route and ECO round report it with their own
extraction. These are build figures; the limits are sign-off's.

Clock gates are used only through ``dfs_clock_gate`` (an ICG with ``SE`` on
``scan_en``) and only where a wide register bank loads on an enable, such as
the look-back entries, the dispatch buffers, the queue's backlog and report
entries, the saved floors, the deficit table and the register tables.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - IR-drop share
     - SRAM power
   * - slice
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins on M6, M5
       straps at 2.7 um over the SRAMs' M4 supply bars
     - 1%
     - 4 x 1.5 + 2.5 = 8.5 mW
   * - classifier
     - as the slice
     - 1%
     - 2 x 1.5 = 3.0 mW
   * - top
     - M1 and M2 rails in the strips and channels, M7 straps at 10.8 um, M8
       at 10 um and M9 at 12.5 um over the whole die, M7 vias down to the
       partitions' M6 pins
     - 2%
     - carries all 37 mW of the 22 SRAMs

The static IR-drop limit is 3% per rail from the source to any cell. A cell
in a partition sees the drop of the top's grid down to the partition's pins
plus the drop of the partition grid, so the two add. The top carries
the current of all five partitions over the longer distances, and gets 2%.
Each partition gets 1% for its dense local grid. The top is fed at source
points on M9 on a 50 um grid for each rail, which follows the die when its
size changes. Only the SRAM power is known so far. The logic power needs the
activity of the testbench's sustained workload and has not been measured.

Test
----

The design has full scan with mux-D flops (SDFH) and integrated clock gates
behind ``dfs_clock_gate``. Flops are replaced by scan flops after synthesis
and the chains are stitched after global placement, in stripes across the
partition. Each chain stays in one clock domain and one level and ends on
that level's scan ports, so no lockup latch is needed at a partition
boundary. No chain ends on a synchronizer's first stage. Chains are balanced
at no more than about 600 flops. The four reset synchronizer flops have an
asynchronous clear and are not on a chain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - top scan ports
     - scan flops
     - flops per chain
   * - each slice
     - 10
     - 0 to 9 (``u_slice0``), 10 to 19, 20 to 29, 30 to 39 (``u_slice3``)
     - 4,053
     - 405 or 406
   * - classifier
     - 8
     - 40 to 47
     - 3,288
     - 411
   * - top, ``core_clk``
     - 3
     - 48 to 50
     - 1,044
     - 348
   * - top, ``ring_clk``
     - 1
     - 51
     - 184
     - 184

The flop counts are those of the synthesized netlists. Every level stitches
its chains after global placement. At the top each clock domain gets its own
scan ports, and each chain ends at the flop nearest its ``scan_out`` pin,
because that path is timed at the core period in ``func`` mode while the
``scan_in`` wire feeds only SI. A ``scan_out`` port that synthesis left
without an output buffer gets one at the pin.

Margins for the ECO revision
----------------------------

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers the
transition limit from 120 to 90 ps. It may add or resize at most 4% of a
level's cells and move at most 2%, with clock trees, macros and pins fixed.
The base revision is built so that the ECO finds little to do.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base target
   * - hold
     - met at 10 ps uncertainty in the ECO
     - repaired with 5 ps of margin over the 5 ps uncertainty, at SS and FF
   * - transition on data nets
     - 120 ps, 90 ps in the ECO
     - repaired to about 85 ps
   * - SLVT cells per level
     - 28%
     - about 20% (16.7% in the slice, 13.1% in the classifier and 21.8% in
       the top at synthesis, and 10.8%, 7.0% and 10.5% after placement)
   * - hold buffers per level
     - 8% of cell area
     - about 6%
   * - placement density
     - none
     - near 60% in the dispatch logic, beside the bank SRAM pins and in the
       north strip near the classifier

The SRAM hold must be closed in the base revision. Five hold buffers on each
of a slice's 242 SRAM inputs are 1,210 cells. That is 3.8% of the 31,558
cells of the placed slice, nearly all of the 1,262 cells (4%) that the ECO may
change before any slew repair. The lower density in the dispatch logic,
beside the bank pins and in the north strip leaves space for the buffers that
the ECO inserts where the four links converge and where the increments meet
the banks. A trial ECO, the ECO stage's repair with its settings on a level's final
database short of the route, is run on every release build, and its cells
added, resized and moved are counted against the 4% and 2% limits and its
worst data transition against 90 ps.

Open figures
------------

The SRAM timing figures rest on a typical-only Liberty view and are
estimates. Every level has been routed once (see the runs' record *Back end,
first full pass*). Still open after that pass are the slice's setup margin on
the look-back sweep, the top's clock leaf in the south strip whose cluster
spans 100 um, the top's west port paths that depend on it, and the placement
density near 60% in the dispatch logic and the north strip, which the flow
does not set apart from the level's overall density yet.

RTL freeze
----------

The RTL is frozen at its state in commit a6d0e71, which every level of the
first full pass was built from. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message. Coverage of
lines and branches runs in CI from the freeze on.
