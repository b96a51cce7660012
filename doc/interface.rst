Interfaces and registers
========================

This chapter gives what is seen at every port of ``dfs_top`` and of its two
partitions, the register map, and the outcome wherever two requests meet on
one address or resource. Cycle numbers are ``core_clk`` cycles unless a ring
cycle is named. A figure marked *fixed* is checked exactly by the testbench; a
figure marked *bound* is checked as a limit.

Conventions
-----------

All ``core_clk`` ports are sampled and driven on the rising edge. A
valid-ready transfer takes place in a cycle in which both are high. Once
``valid`` is high it stays high, with its data unchanged, until the transfer.
Vectors carrying one field per lane put lane ``n`` in the ``n``-th field from
bit 0 upwards. All arithmetic on counts saturates unless wrapping is stated.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz in ``func``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``fe_valid``
     - in
     - 8
     - core
     - one sample on lane ``n`` in this cycle
   * - ``fe_i``, ``fe_q``
     - in
     - 96 each
     - core
     - signed 12-bit I and Q, lane ``n`` in bits ``12n+11:12n``
   * - ``fe_retune_done``
     - in
     - 1
     - core
     - one-cycle pulse: the front end has reached the position last requested
   * - ``fe_agc_hold``
     - out
     - 8
     - core
     - lane ``n`` has an open pulse (freeze the gain)
   * - ``fe_retune_valid``
     - out
     - 1
     - core
     - one-cycle pulse: retune to ``fe_retune_position``
   * - ``fe_retune_position``
     - out
     - 7
     - core
     - dwell plan position, valid with ``fe_retune_valid``
   * - ``tx_blank``
     - in
     - 3
     - core
     - radio ``r`` is transmitting
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - out, out, in
     - 1, 64, 1
     - core
     - report words, valid-ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring
     - ring packet arriving
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring
     - ring packet leaving
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52 each
     - core, ring
     - scan chains (see *Design plan*, Test)

Front end
~~~~~~~~~

The front end delivers each lane at 40 Msps, so ``fe_valid[n]`` rises about
once every 26.6 cycles. The block requires at least 4 cycles between two
valid samples of one lane; closer samples give undefined results. Lanes are
independent and may be valid in the same cycle.

Sample power is ``p = i*i + q*q`` (24 bits, unsigned). The timestamp of a
sample is the value of the 32-bit cycle counter for the cycle in which the
sample was at the west pins. The counter wraps; its value at the end of a
reset is not specified, so only differences between timestamps are
meaningful outside the block.

``fe_agc_hold[n]`` is high while lane ``n`` has an open pulse. It rises 6
cycles after the sample that opens the pulse was at the pins (*fixed*,
``agc_latency_cycles``: a sample at the pins in cycle ``c`` gives the new
level at the pins in cycle ``c+6``), and it falls 6 cycles after the sample
that closes the pulse, or 6 cycles after the event that closes it by force
(maximum width, blanking, retune).

Retune handshake
~~~~~~~~~~~~~~~~

``fe_retune_valid`` is a one-cycle pulse with the new position. The front end
answers with a one-cycle ``fe_retune_done`` pulse when its receiver has
switched; the block accepts the answer at any delay of 1 cycle or more after
``fe_retune_valid`` was at the pins. It waits without limit, and without an
answer the classifier's ``STATUS.busy`` stays 1 until a core reset. The block
never issues a second retune before the first is done. A ``fe_retune_done``
with no outstanding retune is ignored (one that answers a retune issued
before a core reset included), with one exception. The classifier
already waits from 3 cycles before ``fe_retune_valid`` reaches the pins, so a
``fe_retune_done`` at the pins in those 3 cycles or in the same cycle as
``fe_retune_valid`` starts the dwell, while the slices ignore it and detect
nothing until the next ``fe_retune_done``. The front end must not send one
there.

Samples are attributed as follows, per lane. A sample at the pins before the
cycle in which ``fe_retune_valid`` is at the pins belongs to the outgoing
slot. From that cycle on, samples are ignored for detection and for the noise
floor until ``fe_retune_done`` has been seen and then ``SETTLE`` further valid
samples have been ignored. Blanked samples count among them. A sample in the
same cycle as ``fe_retune_done`` at the pins is ignored and is not counted.
The next valid sample belongs to the incoming slot. After a core reset lane 0
of every slice is on slot 0 and lane 1 on slot 1, each detecting from the
first sample after initialization.

TX blanking
~~~~~~~~~~~

``tx_blank[r]`` is masked by ``TOP_CTRL.blank_mask[r]`` and the three are
ORed. A sample is blanked if the masked blanking was high at the north pins
in the same cycle as the sample was at the west pins (the top delays both by
the same number of registers). A blanked sample is neither detected nor fed
to the noise floor, and does not advance a pulse's width.

Reports
~~~~~~~

``rpt_data`` carries one 64-bit report word per transfer. Bits 63:62 are the
type and bits 61:59 the source.

.. list-table::
   :header-rows: 1

   * - type
     - source
     - meaning
   * - ``01``
     - slice index 0 to 3
     - pulse event, one per detected pulse (unless dropped, see below)
   * - ``10``
     - 4
     - detection
   * - ``00``, ``11``
     -
     - never sent

Pulse event word (also the event stored in the queue, where bits 63:59 are
zero):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 58:27
     - ``ts``
     - timestamp of the first sample of the pulse
   * - 26:15
     - ``width``
     - number of unblanked samples in the pulse, 1 to ``MAX_WIDTH - 1``
   * - 14:9
     - ``peak``
     - peak power as ``{e, m}``: ``e`` (5 bits) is the position of the
       leading one of the largest ``p`` in the pulse and ``m`` the bit below
       it (0 if ``e`` is 0)
   * - 8:4
     - ``chirp``
     - signed, ``sat5(f_last - f_first)``, see slice detection
   * - 3
     - ``truncated``
     - the pulse was closed by blanking or by a retune, not by its trailing
       edge
   * - 2:0
     - ``slot``
     - slice-local channel slot of the lane when the pulse opened

Detection word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 58:54
     - channel
   * - 53:52
     - template
   * - 51:36
     - confidence after the update
   * - 35:4
     - timestamp of the update (not checked exactly)
   * - 3:0
     - zero

Pulse events are sent in the order each slice detects them. Two events that
close in the same cycle in one slice may be sent in either order. Report words from
different sources are interleaved by round-robin arbitration in the order
slice 0, 1, 2, 3, classifier, starting after the source last granted. The
order between sources is otherwise free, and only the order within one source
is specified.

The merge holds one whole report of each source. A slice's report enters
arbitration after its fourth ``evt_`` beat and a detection after its ``det_``
transfer, and that source's port stays not ready until its report is granted.
At most one word is granted a cycle, into a FIFO of 4 words ahead of the
``rpt_`` output register. After a core reset the first grant goes to the
lowest requesting source. No word is granted while the FIFO holds 4 words,
even in a cycle in which one leaves it. A granted word reaches ``rpt_valid``
2 cycles after its grant at the earliest. The merge takes at most one pulse
event every 5 cycles from each slice, so a slice whose pulses close faster
drops reports even while ``rpt_ready`` is high.

A stalled report port never stops detection or binning. Every pulse is queued
and binned whether or not ``rpt_ready`` is high. Each slice keeps a report
buffer of 4 events, the one being sent included. When it is full, a new
event's whole report is dropped and the slice's ``EVT_DROP`` counter is
incremented, unless the last beat of the oldest report leaves in the same
cycle, which makes room for it. No detection report is ever dropped: the
classifier waits for the merge to accept it and holds its matching until then.

Register ring
~~~~~~~~~~~~~

The block is one node on the SoC's register ring. Each ``ring_clk`` cycle
with ``ring_in_valid`` high carries one packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - ``resp``: 0 request, 1 response
   * - 46
     - ``write``
   * - 45
     - ``error`` (responses only; 0 in requests)
   * - 44:42
     - ``node``: the node addressed, 2 for this block
   * - 41:32
     - ``addr``: 32-bit word address in the block
   * - 31:0
     - ``data``: write data, or read data in a response

A packet that is a response, or a request for another node, leaves on
``ring_out`` 2 ring cycles after it arrived, unchanged. A request for node 2
is consumed. If no request of this node is in progress, it starts a register
access and its response (``resp = 1``, same ``write``, ``node`` and
``addr``; read data or the write data echoed) is sent in the first ring
cycle after the access in which no packet is passing through. An access is in
progress from the cycle its request is taken until the ring cycle whose free
slot its response takes. A request for node 2 in the next ring cycle starts a
new access. A request for node 2 that arrives while an access is in progress is turned into an error response in
place, 2 ring cycles later, with its own ``write``, ``addr`` and ``data``
fields. The response to a request has ``error = 1`` when the
address maps to no register, when the core domain is in reset or not yet
initialized (see resets), or when the core domain was reset during the
access. A write with an error has no effect, and a read that was taken and
ends with an error returns data 0.

Register accesses enter the core domain through a four-phase request and
acknowledge handshake; request, address and data are held stable from before
the request rises until the acknowledge is seen. Accesses to regions 1 to 7
travel the configuration chain (top, ``u_slice0``, ``u_slice1``,
``u_classifier``, ``u_slice2``, ``u_slice3``, top); only one access is in the
chain at a time. The top performs an access to region 0 itself, and refuses
every access while the core domain is initializing, without the chain, and
such an access is finished in the core domain once the top has answered it.

Partition ports
---------------

Every partition input and output is registered inside the partition next to
its pin, except the ready inputs of the report ports (``evt_ready``,
``det_ready``). These steer the output register behind their pin in the cycle
they arrive, so a beat transfers in the cycle in which valid and ready are
both high at the pins. The reset ``core_rst_n`` of a partition is synchronous
and active low, driven from registers in the top. Each partition registers it
once more, so a partition enters and leaves reset one cycle after the top's
own logic.

Every ``evt_ready`` and ``det_ready`` is low in each cycle in which the report
merge's reset is asserted, so no beat or detection report transfers while the
merge is in reset. A report that a partition still holds is cleared by the
partition's own reset a cycle later. The merge's report slots are empty when
its reset ends, so it sends no report that it did not take.

``dfs_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``slice_index``
     - in
     - 2
     - tied at the top; selects the register region
   * - ``smp_valid``
     - in
     - 2
     - sample valid, lanes ``2s`` and ``2s+1``
   * - ``smp_i``, ``smp_q``
     - in
     - 24 each
     - samples, lane 0 of the slice in bits 11:0
   * - ``smp_retune_start``
     - in
     - 1
     - ``fe_retune_valid`` was at the pins in the cycle of these samples
   * - ``smp_retune_done``
     - in
     - 1
     - ``fe_retune_done`` was at the pins in the cycle of these samples
   * - ``ts_value``
     - in
     - 32
     - timestamp of the samples of this cycle
   * - ``txb_blank``
     - in
     - 1
     - masked TX blanking, aligned with the samples of this cycle
   * - ``dwell_valid``, ``dwell_slot``
     - in
     - 1, 6
     - incoming slots of the two lanes (lane 0 in bits 2:0)
   * - ``agc_hold``
     - out
     - 2
     - open pulse per lane
   * - ``hist_req_valid``, ``hist_req_slot``, ``hist_req_clear``
     - in
     - 1, 3, 1
     - histogram readout request (one-cycle pulse)
   * - ``hist_req_ready``
     - out
     - 1
     - a request would be taken now
   * - ``hist_rsp_valid``, ``hist_rsp_data``, ``hist_rsp_last``
     - out
     - 1, 64, 1
     - readout beats; bin ``4k+b`` in bits ``16b+15:16b`` of beat ``k``
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - out, out, in
     - 1, 16, 1
     - pulse-event report beats, 4 a report, bits 15:0 first
   * - ``cfg_in_*``, ``cfg_out_*``
     - in, out
     - see below
     - configuration chain
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - scan; outputs tied low in the RTL

``dfs_classifier``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``histN_req_valid``, ``histN_req_slot``, ``histN_req_clear``
     - out
     - 1, 3, 1
     - request to slice ``N`` (N = 0 to 3)
   * - ``histN_req_ready``
     - in
     - 1
     - from slice ``N``
   * - ``histN_rsp_valid``, ``histN_rsp_data``, ``histN_rsp_last``
     - in
     - 1, 64, 1
     - beats from slice ``N``
   * - ``dwell_valid``, ``dwell_slot``
     - out
     - 1, 24
     - slots for lanes 0 to 7 (lane ``n`` in bits ``3n+2:3n``)
   * - ``retune_valid``, ``retune_position``
     - out
     - 1, 7
     - retune request, to the west edge
   * - ``retune_done``
     - in
     - 1
     - ``fe_retune_done`` as captured at the west edge
   * - ``ts_value``
     - in
     - 32
     - timestamp
   * - ``det_valid``, ``det_data``, ``det_ready``
     - out, out, in
     - 1, 64, 1
     - detection reports, type and source bits zero
   * - ``cfg_in_*``, ``cfg_out_*``
     - in, out
     - see below
     - configuration chain
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

``dwell_valid`` is driven in the same cycle as ``retune_valid``. A slice takes
``dwell_slot`` as the incoming slots of its lanes and applies them at its next
``smp_retune_start``; the top's register delays make ``dwell_valid`` arrive no
later than the marker. A second ``dwell_valid`` before the marker replaces the
slots of the first.

Configuration chain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_*_valid``
     - 1
     - one-cycle pulse carrying the access
   * - ``cfg_*_write``
     - 1
     - write
   * - ``cfg_*_addr``
     - 10
     - word address
   * - ``cfg_*_wdata``
     - 32
     - write data
   * - ``cfg_*_rdata``
     - 32
     - read data, set by the node that took the access
   * - ``cfg_*_hit``
     - 1
     - set by the node that took the access

A node forwards an access that is not its own 2 cycles after it arrived
(input and output register). It holds its own access until done, performs
it, sets ``hit`` and ``rdata`` (``rdata`` is the write data for a write), and
forwards it. An access that returns to the top with ``hit = 0`` gets an error
response.

Histogram link
~~~~~~~~~~~~~~

The classifier raises ``histN_req_valid`` for one cycle only when it has seen
``histN_req_ready`` high and has no readout of that slice outstanding. A
request at the slice pins in cycle ``p`` is taken when the slice is idle and
initialized in cycle ``p+1``. ``hist_req_ready`` at the pins shows that state
one cycle late, so a request is taken exactly when ``hist_req_ready`` is high
at the pins in cycle ``p+2``, and every other request is ignored. Ready falls
3 cycles after a request that is taken and rises in the cycle after the last
beat. A request in the 2 cycles after a taken one is therefore ignored
although ready is still high, and a request in the cycle before the last beat
is taken although ready is low.

At a request the slice stops moving events from the queue into binning, lets
every bank apply every increment already in the dispatch entries and merge
registers, then reads. The 64 beats follow with no gap (*fixed*,
``readout_cycles`` = 64, first beat to last inclusive), ``hist_rsp_last`` with
the 64th. With ``hist_req_clear`` each bin reads its count and is left at
zero. Binning resumes after the last read. The readout is a snapshot of every
event that left the queue for binning up to cycle ``p+1`` and of none after
it. The first beat is at the pins 5 cycles after the request at the earliest,
when nothing is left to drain.

Pulse-event reports on ``evt_``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A report is 4 beats, bits 15:0 of the event first. Beats of one report are
contiguous in order but may be separated by cycles with ``evt_valid`` low.

Register map
------------

Word addresses are 10 bits. Bits 9:7 select the region.

.. list-table::
   :header-rows: 1

   * - ``addr[9:7]``
     - region
   * - 0
     - top
   * - 1 to 4
     - slice 0 to 3 (the slice compares with ``1 + slice_index``)
   * - 5
     - classifier
   * - 6, 7
     - dwell plan SRAM window (classifier)

Unlisted addresses in a region give an error response. Read-only registers
ignore writes unless a clear on write is stated, and such a write gets a
normal response. Fields not listed read 0. No register changes when it is
read, so a read never meets a clear.

A read returns every field of the word as it was in one cycle of the access.
A field that the hardware changes in that cycle may be read before or after
the change. A written setting applies from the cycle after the write to every
later use by the hardware. Because the write cycle cannot be placed from the
ring, a use close to the write may see either value, and the sections below
say where that matters.

Top (region 0)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44465331
     - block identifier
   * - 0x01
     - ``TOP_CTRL``
     - RW
     - 0x7
     - [2:0] ``blank_mask``
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - [31:0]

Slice (regions 1 to 4, offset ``addr[6:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``SLICE_ID``
     - RO
     - 0x51 + 0x100 x ``slice_index`` + 0x10000 x ``LOOKBACK_DEPTH``
     - [7:0] 0x51, [9:8] ``slice_index``, [20:16] ``LOOKBACK_DEPTH``
   * - 0x01
     - ``DET_CTRL``
     - RW
     - 0x632
     - [3:0] ``trail_shift``, [7:4] ``lead_shift``, [11:8] ``floor_shift``
   * - 0x02
     - ``FLOOR_MIN``
     - RW
     - 16
     - [23:0] smallest floor
   * - 0x03
     - ``MAX_WIDTH``
     - RW
     - 4000
     - [11:0] samples, with 0 and 1 acting as 2
   * - 0x04
     - ``SETTLE``
     - RW
     - 40
     - [11:0] samples ignored after ``fe_retune_done``, read when it
       arrives
   * - 0x05
     - ``FLOOR_INIT``
     - RW
     - 64
     - [23:0] floor of every slot that its lane has not been on since
       reset, and the starting floor of each lane's first slot. A later
       write applies to the slots not yet visited
   * - 0x06
     - ``BIN_BASE``
     - RW
     - 0
     - [23:0] interval of bin 0 in cycles
   * - 0x07
     - ``BIN_SHIFT``
     - RW
     - 14
     - [3:0] bin width is ``2^BIN_SHIFT`` cycles
   * - 0x08
     - ``EVT_DROP``
     - RO, write clears
     - 0
     - [15:0] pulse-event reports dropped
   * - 0x09
     - ``BIN_LOST``
     - RO, write clears
     - 0
     - [15:0] events queued but not binned (binning backlog of 8 events
       full)
   * - 0x0A
     - ``PERF_BIN_LAT``
     - RO, write clears
     - 0
     - [7:0] largest binning latency seen
   * - 0x0B
     - ``PERF_BIN_DRAIN``
     - RO, write clears
     - 0
     - [7:0] largest drain time seen
   * - 0x0C
     - ``PERF_ACCEPT``
     - RO, write clears
     - 0
     - [15:0] largest accept interval seen while backlogged
   * - 0x0D
     - ``PERF_RD_START``
     - RO, write clears
     - 0
     - [7:0] request-to-first-beat delay of the last readout
   * - 0x0E
     - ``PERF_RD_CYCLES``
     - RO, write clears
     - 0
     - [7:0] first beat to last beat of the last readout, inclusive
   * - 0x0F
     - ``STATUS``
     - RO
     - 0
     - [0] initialized, [1] readout in progress, [2] binning backlog
       not empty
   * - 0x10
     - ``HIST_ADDR``
     - RW
     - 0
     - [7:0] bin, [10:8] slot
   * - 0x11
     - ``HIST_DATA``
     - RO
     -
     - [15:0] count of the bin that ``HIST_ADDR`` names
   * - 0x18 + 8l + s
     - ``FLOOR``
     - RO
     - ``FLOOR_INIT``
     - [23:0] floor of lane ``l`` (0, 1) for slot ``s``: the saved value,
       or the live floor for the lane's live slot
   * - 0x30 + s, s = 0 to 7
     - ``QCOUNT``
     - RO
     - 0
     - [5:0] unexpired entries of slot ``s``, [12:8] the entry that the slot's
       next event is written to

``BIN_BASE`` and ``BIN_SHIFT`` are meant to be written while no event is
being binned (no pulse traffic, or while a readout holds binning). An event
that is between the look-back stages during such a write may be binned with a
mix of the old and new mapping. Such a write also changes the expiry age of
the queue and the look-back registers within 3 cycles. An entry that has
already lost its valid bit or left its slot's count stays so when the age
grows.

At the reset value of ``DET_CTRL`` a leading edge needs ``p`` above 8 times
the floor and the trailing edge comes when ``p`` falls below 4 times the
floor. ``DET_CTRL``, ``FLOOR_MIN`` and ``MAX_WIDTH`` apply to the next sample
of each lane, also within an open pulse. A pulse is ended by force at the
joining sample whose width reaches or passes ``MAX_WIDTH``, so a value written
below the width of an open pulse ends it at its next joining sample.

A clearing write to ``EVT_DROP`` or ``BIN_LOST`` wins over an increment in the
same cycle, which is lost. A measurement that completes in the cycle in which
a write clears ``PERF_BIN_LAT``, ``PERF_BIN_DRAIN``, ``PERF_RD_START`` or
``PERF_RD_CYCLES`` is kept. One that completes in the cycle in which a write
clears ``PERF_ACCEPT`` is lost.

An event counted in ``BIN_LOST`` is still written to the queue and reported.
It never becomes an entry of its lane's registers by binning, but a later
reload of its slot loads it like any other queue entry of the slot.

The ``PERF_*`` registers are measured by the slice itself and are the source of
the testbench's figures ``bin_latency_cycles`` (``PERF_BIN_LAT``),
``bin_drain_cycles`` (``PERF_BIN_DRAIN``), ``accept_interval_cycles``
(``PERF_ACCEPT``), ``readout_start_cycles`` (``PERF_RD_START``) and
``readout_cycles`` (``PERF_RD_CYCLES``, also measured at the top as the span
of matched report traffic where available).

Classifier (region 5, offset ``addr[6:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CLS_CTRL``
     - RW
     - 0
     - [0] ``sched_enable``, [1] ``clear_on_read``
   * - 0x01
     - ``NUM_POS``
     - RW
     - 1
     - [7:0] positions in the plan, 1 to 128, with 0 acting as 1 and
       larger values as 128
   * - 0x02
     - ``DWELL_CYCLES``
     - RW
     - 0x10000
     - [31:0] dwell length after ``fe_retune_done``, read when it
       arrives
   * - 0x03
     - ``SERVE``
     - RW
     - 256
     - [15:0] deficit removed per lane serving a channel
   * - 0x04
     - ``DECAY_SHIFT``
     - RW
     - 2
     - [3:0] missed dwells per halving of a confidence
   * - 0x05
     - ``CONF_THRESHOLD``
     - RW
     - 100
     - [15:0]
   * - 0x06
     - ``HARM_MIN``
     - RW
     - 2
     - [15:0] smallest count that marks a harmonic bin
   * - 0x07
     - ``MANUAL``
     - WO
     -
     - write: [7] 1 = retune to position [6:0] now; [8] 1 = read and
       match the current position's histograms now. Taken only while
       ``sched_enable`` and ``STATUS.busy`` are 0, and otherwise ignored
       without an error. With both bits set only the retune is done.
       Reads 0.
   * - 0x08 + 4t, t = 0 to 3
     - ``TMPL_RANGE``
     - RW
     - 0
     - [7:0] ``pri_lo``, [15:8] ``pri_hi``, [16] ``need_harmonic``
   * - 0x09 + 4t
     - ``TMPL_MIN``
     - RW
     - 0xFFFF
     - [15:0] smallest peak count
   * - 0x0A + 4t
     - ``TMPL_WEIGHT``
     - RW
     - 0
     - [15:0] confidence added on a match
   * - 0x20 + c, c = 0 to 31
     - ``SHARE``
     - RW
     - 0
     - [7:0] deficit added to channel ``c`` every dwell
   * - 0x40
     - ``CUR_POS``
     - RO
     - 0
     - [6:0] position of the current dwell, [8] waiting for
       ``fe_retune_done`` or for the end of the dwell
   * - 0x41
     - ``DWELL_COUNT``
     - RO
     - 0
     - [15:0] dwells completed, wrapping
   * - 0x42
     - ``DET_COUNT``
     - RO, write clears
     - 0
     - [15:0] detection reports taken by the report merge
   * - 0x43
     - ``STATUS``
     - RO
     - 0
     - [0] initialized, [1] busy (position choice, retune, dwell,
       readout or matching in progress)
   * - 0x48
     - ``STAT_ADDR``
     - RW
     - 0
     - [6:0] statistics entry ``{channel, template}``
   * - 0x49
     - ``STAT_LO``
     - RO
     -
     - bits 31:0 of that entry (confidence in [15:0], last dwell in [31:16])
   * - 0x4A
     - ``STAT_HI``
     - RO
     -
     - bits 63:32 (timestamp of the last update)
   * - 0x50 + c, c = 0 to 31
     - ``DEFICIT``
     - RO
     - 0
     - [15:0] coverage deficit of channel ``c``

Dwell plan window (regions 6 and 7): word ``addr[7:0]`` is half ``addr[0]``
(0 low, 1 high) of plan entry ``addr[7:1]``. A write of the low half is held
in a register; a write of the high half writes the whole entry with the held
low half. The held low half is one register for all entries and is not
reset, so every high-half write must follow a low-half write of the same
entry. Reads return the stored half. Entry format: lane ``n`` (0 to 7) in
bits ``8n+7:8n``, channel in the top 5 bits and slot in the low 3 bits.

A clearing write to ``DET_COUNT`` wins over an increment in the same cycle.
``STAT_LO`` and ``STAT_HI`` are read by two accesses, and an entry updated
between them gives halves of two updates. They are consistent while
``STATUS.busy`` is 0. The settings that a dwell uses in its deficit update
(``SHARE``, ``SERVE``), readout and matching (``TMPL_*``, ``HARM_MIN``,
``DECAY_SHIFT``, ``CONF_THRESHOLD``) are read as each channel, lane or entry
is processed, so a write while ``STATUS.busy`` is 1 may apply to part of a
dwell. ``clear_on_read`` is read once at the start of each dwell's readout,
for all 8 lanes, and ``NUM_POS`` at the start of each position choice.

Slice behaviour
---------------

Detection
~~~~~~~~~

Each lane has a live floor ``F`` (24 bits). On each valid, unblanked,
non-ignored sample, with ``p`` its power and ``L = max(F, FLOOR_MIN) <<
lead_shift``, ``T = max(F, FLOOR_MIN) << trail_shift`` (computed before the
sample's own floor update, saturating at 2^24-1):

* idle: if ``p > L`` a pulse opens with this sample (width 1). Otherwise the
  floor is updated.
* open: if ``p < T`` the pulse closes with this sample, which is not part of
  it; the event is queued and the floor is updated with this sample. Else the
  sample joins the pulse; if the width then equals ``MAX_WIDTH`` the pulse is
  ended by force: no event is queued, the lane enters wait-low and the hold
  drops.
* wait-low: the floor is updated with every sample; when ``p < T`` the lane
  returns to idle. No pulse opens in wait-low.

The floor update is ``F = F + ((p - F) >>> floor_shift)`` on the 25-bit signed
difference, arithmetic shift. The frequency estimate of a sample is
``f = clamp(c >>> max(e - 3, 0), -16, 15)`` with ``c = q*i' - i*q'`` against the
lane's previous valid sample ``(i', q')`` (blanked and ignored samples count as
previous samples too; after reset ``(i', q') = (0, 0)``, and samples at the
pins before cycle 3 after the reset do not count), and ``e`` the leading
one position of ``p`` (0 for ``p`` = 0). The first and last samples of the pulse
give ``f_first`` and ``f_last`` (equal for width 1).

A blanked valid sample while a pulse is open closes it as a truncated event
with the width so far. A ``smp_retune_start`` while a pulse is open closes it
the same way, as an event of the outgoing slot. At every ``smp_retune_start``
the lane's floor is saved for the outgoing slot and the lane's saved floor of
the incoming slot becomes live. Floors are kept per lane and slot, because
each lane has its own receiver gain. A lane in
wait-low goes to idle at a retune.

Queue and binning
~~~~~~~~~~~~~~~~~

Events are written into the queue SRAM at ``{slot, write pointer}`` and the
slot's unexpired count rises by 1 up to 32. Events are binned in the order
they were queued. The look-back registers of a lane hold its slot's newest
``LOOKBACK_DEPTH`` binned timestamps with valid bits. Before a lane's first
event of a slot other than the one its registers hold, the registers are
cleared and reloaded with that slot's newest ``min(count, LOOKBACK_DEPTH)``
binned entries. When a lane bins an event of slot ``S`` while the other
lane's registers are tagged ``S``, the other lane's tag is dropped, so that
its next event reloads. Binning an event forms ``d = ts_new - ts_old`` (mod 2^32)
against every valid entry; an interval with ``BIN_BASE <= d`` and
``(d - BIN_BASE) >> BIN_SHIFT < 256`` increments bin ``(d - BIN_BASE) >>
BIN_SHIFT`` of the event's slot by one (16-bit saturating). The event then
becomes the newest entry.

An entry expires when its age exceeds ``BIN_BASE + (256 << BIN_SHIFT) - 1``
cycles, which is below 2^25 for every register setting. Expired entries leave
the slot's count in the queue within 2^20 cycles of expiring, so an entry is
never compared after the 32-bit timestamp has wrapped past it.

A binned event always becomes a valid entry, even when it has already expired
by the time it is binned. A reload entry is valid only if it has not expired
when it is loaded. A valid entry loses its valid bit when the expiry sweep
finds it expired. The sweep pauses while an event waits to be binned with a
dispatch entry free for it, and it skips a lane in a cycle in which an entry
is loaded into that lane's registers. Let ``W`` be the time from an event's
timestamp (its first sample) to its binning, which includes the pulse width.
An interval ``d`` of the event is then binned as follows:

* When ``d + W`` does not exceed the expiry age, it is binned by the rule
  above.
* When the lane reloads its registers for the event, an entry that had expired
  by the event's close is never binned against.
* When the second event binned after a readout request was queued before
  binning resumed, it is binned right after the first. If the two are of the
  same lane and slot, the second is binned against the first by the rule
  above, even when the first expired while it waited.
* Whether any other interval within ``W`` cycles of the expiry age is binned
  is not specified.

Cycle figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - meaning
   * - ``agc_latency_cycles``
     - 10 (the design gives 6)
     - west pins to west pins
   * - ``bin_latency_cycles``
     - ``LOOKBACK_DEPTH`` (the design gives 3)
     - an event leaving the queue until all its increments are in the
       dispatch entries or banks
   * - ``accept_interval_cycles``
     - ``LOOKBACK_DEPTH / 2``
     - between events taken into binning while a backlog waits, intervals
       spread evenly over the banks. A ``HIST_DATA`` read of the slice that
       meets a backlog can lengthen one interval by up to 4 cycles, and
       ``PERF_ACCEPT`` shows it.
   * - ``readout_cycles``
     - 64
     - first beat to last
   * - ``readout_start_cycles``
     - none
     - request at the slice pin to first beat
   * - ``bin_drain_cycles``
     - none
     - an event taken into the dispatch until its last increment is applied

Resets
------

The two resets are independent. A reset of one domain alone leaves the other
running.

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer and two distribution stages. Its minimum length is 20 ns, which
covers 8 ``core_clk`` cycles and 3 ``ring_clk`` cycles, so that the ring side
has seen it. From the third rising ``core_clk`` edge after ``core_rst_n``
falls, ``fe_agc_hold``, ``fe_retune_valid`` and ``rpt_valid`` are low. A word
waiting at ``rpt_`` is then lost without a transfer, as is every queued event,
report and histogram count. Registers return to their reset values.

After release, every histogram bank is written to zero (256 cycles) and so is
the statistics SRAM (128 cycles). All of this ends at most ``INIT_CYCLES`` =
300 cycles after the first rising ``core_clk`` edge with ``core_rst_n`` high.
Counting that edge as cycle 0, the ports start as follows. Cycle 0 is the
clock period that begins with that edge, so an input at the pins in cycle ``c``
is taken by the edge that ends cycle ``c``.

.. list-table::
   :header-rows: 1

   * - port
     - first cycle
   * - ``fe_valid``, ``fe_i``, ``fe_q``
     - a sample at the pins in cycle 257 is the first that can be detected,
       and earlier ones are ignored
   * - ``fe_agc_hold``
     - can first rise in cycle 263
   * - ``hist_req_ready`` (slice pins)
     - high from cycle 261
   * - ``fe_retune_valid``
     - low until the scheduler is enabled or ``MANUAL`` is written
   * - ``rpt_valid``
     - low until the first report
   * - ``ring_in`` (core registers)
     - a request at the pins from cycle 299 on is answered, and an earlier
       one gets an error response, except as below

Initialization is checked in the core domain when an access starts there, 2
ring cycles and 2 to 4 ``core_clk`` cycles after its request was at the ring
pins. A request that arrives up to that delay before cycle 299 may therefore
be answered or refused.

``ring_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its minimum length is 3 ``ring_clk`` cycles. The first ring
packet that is taken arrives at the fourth rising ``ring_clk`` edge after
release. Earlier packets are lost, those passing to other nodes included, and
``ring_out_valid`` is low until the packet taken at that edge leaves. A ring
reset during an access ends the handshake and no response is sent for it. The
core side completes the access if its request had reached the core domain,
and otherwise never starts it. A request taken after the ring reset waits
until the core side is idle.

A core reset during an access sends an error response for it. A core reset
that comes after the core side has finished the access, while the response
is still crossing to the ring side, gives either an error response or the
normal response; a normal read response then carries the correct data. A
register write that has reached the core chain before the core reset may or
may not take effect (the register is reset anyway), and a write cut by a ring
reset leaves its register with either the old or the new value.

Classifier behaviour
--------------------

Dwell scheduling
~~~~~~~~~~~~~~~~

Channels are numbered 0 to 31. Plan entry ``p`` gives each lane ``n`` a channel
``ch(p, n)`` and a slot ``slot(p, n)``. A slot must not be live on both lanes of
one slice at once. While ``sched_enable`` is 1 and the classifier is
initialized, it repeats the following dwell.

1. Choose the position ``p`` in ``0 .. NUM_POS-1`` with the largest score,
   the sum over the 8 lanes of ``DEFICIT[ch(p, n)]`` (a channel on two lanes
   counts twice). Ties go to the lowest ``p``.
2. Add ``SHARE[c]`` to every ``DEFICIT[c]`` (saturating at 65535), then, for
   lanes 0 to 7 in order, subtract ``SERVE`` from ``DEFICIT[ch(p, n)]``
   (stopping at 0).
3. Issue the retune: ``retune_valid`` with ``p``, ``dwell_valid`` with the 8
   slots. ``CUR_POS`` becomes ``p``.
4. Wait for ``retune_done``, then for ``DWELL_CYCLES`` cycles.
5. Read the histograms of the 8 lanes, each slice's lane 0 slot and then its
   lane 1 slot, the four slices in parallel, clearing them if
   ``clear_on_read`` is 1, and match them (below).
6. Add 1 to ``DWELL_COUNT``.

Clearing ``sched_enable`` lets the current dwell finish, including one whose
position choice has just started. The bit is sampled only while the
classifier is idle and after step 6, so clearing and setting it again within
a dwell has no effect. With the scheduler off, ``MANUAL`` can issue step 3
for a given position, or steps 5 and 6 for the current position. Setting
``sched_enable`` while such a command is in progress starts the first dwell
when the command ends. The sequence of positions depends only on the plan,
``SHARE`` and ``SERVE``, not on timing. Until the first retune after a core
reset the classifier takes every lane as on slot 0 of channel 0, so steps 5
and 6 issued by ``MANUAL`` then read slot 0 of each slice for both of its
lanes and update the statistics of channel 0 only.

Matching
~~~~~~~~

For the histogram ``H[0..255]`` of lane ``n`` with channel ``c``, the peak is
the bin ``k`` with the largest count (the lowest ``k`` on a tie), of count
``H[k]``. Template ``t`` matches when ``pri_lo <= k <= pri_hi``, ``H[k] >=
TMPL_MIN``, and, if ``need_harmonic`` is set, ``k < 128`` and ``H[2k] >=
HARM_MIN``.

After the 8 readouts of a dwell, the lanes are processed in order 0 to 7, and
within a lane templates 0 to 3. For statistics entry ``{c, t}`` holding
confidence ``C`` and last dwell ``D0``: with ``g = DWELL_COUNT - D0`` (16
bits, wrapping) and ``m = max(g, 1) - 1`` missed dwells, the decayed value is
``C >> min(m >> DECAY_SHIFT, 16)``. The new confidence is the decayed value
plus ``TMPL_WEIGHT`` (saturating) on a match, or the decayed value otherwise.
The entry is written with the new confidence, ``DWELL_COUNT`` and the
timestamp. A detection report is sent when the decayed value is below
``CONF_THRESHOLD`` and the new one is not. Detection reports of a dwell are
sent in the order of processing.

After a core reset the statistics SRAM is zeroed. The dwell plan SRAM is not
zeroed and keeps its entries through a core reset. Software writes it before
setting ``sched_enable``.

Resources shared by two requesters
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - one histogram word
     - increments at any spacing, consecutive cycles included
     - every one counted. An increment that arrives while the word's read is
       in flight waits one cycle and is then merged in the registers beside
       the bank
   * - histogram banks
     - readout against increments in flight
     - increments already taken into binning are applied first; later events
       wait in the queue
   * - histogram banks
     - ``HIST_DATA`` read against binning or readout
     - while the register read waits, its bank takes no new increment. The
       read starts at most 5 cycles after it reaches the bank, once the
       increments already taken are written, unless a readout uses the port.
       It can fall between the reads of a readout without clear, and waits
       for the last read of one with clear (at most 64 cycles more). It
       counts every increment that the bank has taken, and none still held in
       the dispatch entries
   * - look-back registers
     - retune against queued events of the outgoing slot
     - queued events keep the slot they were detected in and are binned
       against that slot's history; the incoming slot is reloaded only
       before its own first event
   * - open pulse
     - retune or blanking
     - closed as a truncated event of the slot it opened in
   * - queue SRAM
     - event write, reload read, expiry sweep
     - an event is written 6 cycles after its closing sample or retune marker
       was at the west pins, and lane 1's one cycle later when both lanes
       close together. A reload read waits for a cycle without a write, and
       the sweep for a cycle without either
   * - queue slot
     - event write to a full slot, against reload and sweep
     - the oldest entry is overwritten and the count stays 32. A reload
       skips an entry overwritten before it was read, and a sweep that read
       an entry since overwritten removes nothing
   * - slot count (``QCOUNT``)
     - event write against expiry removal in the same cycle
     - both take effect. A full slot stays at 32, its expired oldest entry
       being the one that the write replaces
   * - binning backlog
     - event write against a full backlog of 8
     - the event is not binned and counts in ``BIN_LOST``, unless an event
       leaves the backlog in the same cycle
   * - one slot on both lanes of a slice
     - events of the two lanes
     - both lanes' events are binned into the slot in queue order as one
       stream, each against the newest entries of the slot, and every change
       of lane reloads. The classifier reads the slot twice, and with
       ``clear_on_read`` the second read holds only what was binned between
       the two
   * - statistics SRAM
     - matching against ``STAT_*`` read
     - the register read is served before the next entry is read, at most 8
       cycles later, and that entry waits for it
   * - dwell plan SRAM
     - scheduler read against a register access
     - the register access waits while the scheduler chooses a position or
       loads the chosen entry. A write lands before the next dwell's
       position choice only if it completes before that choice starts
   * - retune request
     - ``MANUAL`` against the scheduler
     - the scheduler wins. ``MANUAL`` is ignored unless the scheduler is off
       and idle (see ``MANUAL``)
   * - report port
     - 5 sources
     - round-robin, see reports
   * - any core register
     - access against a core reset
     - error response; the register takes its reset value
   * - ring handshake
     - a ring reset during an access
     - no response; the core side returns to idle
