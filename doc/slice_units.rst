Slice units
===========

``dfs_slice`` is built from the units below. Data flows from the south edge
(samples) to the north edge (histogram link and event reports). Every
partition pin is registered in ``dfs_slice`` itself, so the units see
registered signals.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_detect0``, ``u_detect1``
     - ``slice_detect``
     - power, floor, edges, width, peak, chirp, AGC hold, per lane
   * - ``u_queue``
     - ``slice_event_queue``
     - event SRAM (``dfs_sram_256x64``), slot counts, expiry sweep, binning
       order, look-back reload, report buffer
   * - ``u_lookback``
     - ``slice_lookback``
     - look-back registers, interval and expiry subtractors, bin mappers
   * - ``u_dispatch``
     - ``slice_dispatch``
     - binned intervals of up to two events, one request stream per bank
   * - ``u_bank0`` to ``u_bank3``
     - ``slice_hist_bank``
     - one ``dfs_sram_256x32`` each, merge registers, zero walk
   * - ``u_readout``
     - ``slice_readout``
     - histogram link, drain, 64-beat read, clear
   * - ``u_regs``
     - ``slice_regs``
     - configuration chain node and registers

Detect to queue
---------------

Each ``slice_detect`` gives ``evt_valid`` (one cycle), ``evt_word[63:0]``
(bits 63:59 zero) and ``agc_hold``. Both detectors may close a pulse in the
same cycle; the queue takes both.

``slice_detect`` inputs: ``sample_valid``, ``sample_i[11:0]``,
``sample_q[11:0]``, ``sample_blank``, ``sample_ts[31:0]``, ``retune_start``,
``retune_done``, ``next_slot[2:0]`` (the incoming slot, valid at
``retune_start``), the ``DET_CTRL`` fields, ``FLOOR_MIN``, ``MAX_WIDTH``,
``SETTLE``, ``FLOOR_INIT``, ``init_done``. Each detector keeps its own table of
8 saved floors, one a slot, and gives ``floor_rd[8][23:0]`` (the live floor
in place of the saved one for its live slot) and ``cur_slot[2:0]`` to the
registers.

Queue to look-back
------------------

One valid-ready stream, ``bin_valid``/``bin_ready``, with:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``bin_kind[1:0]``
     - 0 event: bin against the lane's valid entries, then push as newest;
       1 load: push as newest without binning (valid if not expired);
       2 clear: invalidate the lane's entries and tag them with ``bin_slot``
   * - ``bin_lane``
     - lane 0 or 1
   * - ``bin_slot[2:0]``
     - slot of the item
   * - ``bin_ts[31:0]``
     - timestamp (event and load), of which the look-back takes bits 25:0

The queue sends, for a lane whose tag differs from the event's slot, a clear,
then the loads oldest first, then the event. It keeps its own copy of each
lane's tag. ``bin_backlog`` (to the registers) is high while an event waits in
the queue for binning.

Look-back to dispatch
---------------------

``lb_valid``/``lb_ready`` with ``lb_slot[2:0]``, ``lb_bin[D][7:0]``,
``lb_hit[D]`` (``D`` = ``LOOKBACK_DEPTH``). One transfer per binned event; an
event whose intervals all miss still transfers (with no hits) so the figures
count it. ``lb_ready`` is high while the dispatch has a free event buffer.
The dispatch also gives ``dispatch_free[1:0]``, its number of free buffers,
and the look-back takes an item on ``bin_`` only while that number exceeds the
events in its own two stages, so a transfer on ``lb_`` never waits. The
look-back takes no item while ``hold_binning`` is high.

Dispatch to banks
-----------------

For each bank ``b``: ``inc_valid[b]``, ``inc_ready[b]``, ``inc_addr[b][7:0]``
(``{slot, bin[7:3]}``), ``inc_half[b]`` (``bin[2]``). ``dispatch_empty`` is
high when no entry is held.

Banks and readout
-----------------

Each bank takes one increment per cycle into its merge register when the next
word equals the held one, and otherwise spends one cycle writing back the held
word (if changed) and one reading the new one. A readout port
(``rd_valid``, ``rd_addr``, ``rd_clear``, ``rd_data[31:0]`` one cycle later)
takes the SRAM from the bank logic once ``bank_idle`` is high. The zero walk
after reset writes all 256 words (all four banks in parallel) and then raises
``init_done``. A debug port serves ``HIST_DATA`` when the bank is idle, and
a waiting debug read holds ``inc_ready`` low so that the bank drains.

Readout
-------

``slice_readout`` takes ``hist_req_*`` from the pin registers, asserts
``hold_binning`` to the queue and the look-back, waits for ``lb_busy`` low,
``dispatch_empty`` and all ``bank_idle``, then reads 32 words per bank over
64 cycles (even beats read, odd beats write zero when clearing) and sends beat
``k`` with bins ``4k`` to ``4k+3``. It measures ``PERF_RD_START`` and
``PERF_RD_CYCLES``.

Pipeline status and measurements
--------------------------------

``slice_lookback`` gives ``lb_busy`` while any item is inside its pipeline;
``slice_readout`` starts reading only when ``lb_busy`` is low, the dispatch is
empty and every bank is idle. ``slice_regs`` gives ``expire_age[31:0]``,
``BIN_BASE + (256 << BIN_SHIFT) - 1``, registered, to the queue and the
look-back. The look-back takes bits 25:0 of it and of the timestamp
``ts_now``.

.. list-table::
   :header-rows: 1

   * - figure
     - measured in
     - definition
   * - ``PERF_BIN_LAT``
     - ``slice_lookback``
     - cycles from an event's transfer on ``bin_`` to its transfer on ``lb_``,
       plus one
   * - ``PERF_BIN_DRAIN``
     - ``slice_dispatch``
     - cycles from an event's transfer on ``lb_`` until its last increment is
       taken by a bank, plus one
   * - ``PERF_ACCEPT``
     - ``slice_event_queue``
     - cycles between two event transfers on ``bin_`` when the second event
       was already waiting at the first transfer, counted only over intervals
       with no readout hold and no clear or load item, so that it measures
       the steady binning rate
   * - ``PERF_RD_START``, ``PERF_RD_CYCLES``
     - ``slice_readout``
     - see the register map

Each unit keeps the largest value (the last one for the readout figures) and
clears it on a one-cycle clear pulse from ``slice_regs`` (``perf_clear``, and
``perf_start_clear`` and ``perf_cycles_clear`` in the readout).
``slice_event_queue`` gives one-cycle pulses ``evt_drop`` and ``bin_lost``,
which ``slice_regs`` counts.

The ``HIST_DATA`` read uses ``dbg_req`` (held until ``dbg_ack``),
``dbg_slot[2:0]``, ``dbg_bin[7:0]``, and returns ``dbg_ack`` (one cycle) with
``dbg_data[15:0]``. ``dfs_slice`` routes it to bank ``dbg_bin[1:0]``.

Registers
---------

``slice_regs`` decodes ``cfg_in_addr[9:7] == 1 + slice_index``, holds the
read-write registers, counts ``EVT_DROP`` and ``BIN_LOST`` from the queue's
pulses, and reads the measured ``PERF_*`` values from the units, giving each a
clear pulse on write. ``FLOOR`` is read from the detectors' ``floor_rd`` and
``QCOUNT`` from the queue's ``slot_count`` and ``slot_wptr``.
