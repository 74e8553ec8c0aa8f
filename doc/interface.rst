Dacnis-ACQ interface specification
==================================

This document gives everything that is seen at the ports and registers of ``dacnis_acq`` and of its lane partition ``acq_lane``, with the outcome wherever two requests can meet on one address or resource. The arithmetic behind the reported figures is in the Dacnis-ACQ specification.

Every port of the core domain is synchronous to ``clk`` and every APB port to ``pclk``. A valid/ready transfer happens at a rising edge at which both are high. A source never drops valid, or changes its payload, before the transfer.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 125 MHz (8.000 ns) in release 1.2. The block is specified for periods up to 8.695 ns (115 MHz).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. The clock must run while it is low.
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low. ``pclk`` must run while it is low.
   * - ``sym{i}_valid``
     - in
     - 1
     - Symbol valid, stream i = 0 to 3
   * - ``sym{i}_ready``
     - out
     - 1
     - High whenever the core is out of reset, from the second cycle after the reset
   * - ``sym{i}_data``
     - in
     - 16
     - Soft symbol, I in bits 15:8 and Q in bits 7:0, two's complement
   * - ``sym{i}_tag``
     - in
     - 7
     - Carrier tag (0 to 127)
   * - ``sym{i}_start``
     - in
     - 1
     - First symbol of a window
   * - ``log_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``log_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``log_tdata``
     - out
     - 64
     - Log beat
   * - ``log_tlast``
     - out
     - 1
     - Last beat of a record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - Set on an access that completes while the core is in reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - Scan chains. Bits 4l+3 to 4l belong to lane l, bits 19 to 16 to the top's ``clk`` domain and bit 20 to ``pclk``.

Symbol streams
~~~~~~~~~~~~~~

Stream i feeds lane i. ``sym{i}_ready`` is low during the core reset and in the first cycle after it, and high from then on, so the channelizer never needs a buffer for stalls. The core domain is in reset from the second ``clk`` edge that samples ``rst_n`` low to the second edge that samples it high. ``sym{i}_ready`` is low from the first of these edges and high from the edge after the second. T is 0 in the first cycle after the reset, so the earliest stamp is 1. A symbol is taken at every edge at which valid and ready are high. A window starts with a symbol that has ``sym{i}_start`` set, and takes the next 1,024 valid symbols including the start symbol. Gaps in ``sym{i}_valid`` are allowed anywhere. When the lane has no free buffer, or is disabled, the window is discarded (the lane's ``DROPPED`` counter counts the first case). The tag of a window is sampled with its start symbol.

Log stream
~~~~~~~~~~

A record is three beats, the last with ``log_tlast`` set. ``log_tvalid`` is low during the core reset. If the core reset arrives in the middle of a record, the record is torn, and the next record begins with its start marker.

.. list-table:: Log record
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:56
     - Start marker ``8'hA5``
   * - 0
     - 55:52
     - Length in beats, 3
   * - 0
     - 51:48
     - Record type, 1 for an acquisition report
   * - 0
     - 47:0
     - Time stamp of the window
   * - 1
     - 63:57
     - Carrier tag
   * - 1
     - 56
     - Lock
   * - 1
     - 55:49
     - MODCOD
   * - 1
     - 48:43
     - Timing offset of the best candidate
   * - 1
     - 42:40
     - Frequency hypothesis of the best candidate
   * - 1
     - 39:38
     - Lane
   * - 1
     - 37:32
     - Zero
   * - 1
     - 31:16
     - MER, signed, 1/16 dB
   * - 1
     - 15:0
     - Frequency, signed, 2^-16 cycles per symbol
   * - 2
     - 63:48
     - Phase, 2^-16 cycle
   * - 2
     - 47:32
     - Zero
   * - 2
     - 31:0
     - Best score

APB
~~~

APB3 with wait states. An access completes when the core domain has performed it, normally within 12 ``pclk`` cycles, and longer for an indirect SRAM access or a lane register. While the APB side sees the core in reset, an access completes in its first access cycle with ``apb_pslverr`` set and no effect. That view passes a two-stage synchronizer, so it lasts up to 5 ``pclk`` cycles beyond the core's own reset. With ``apb_pslverr`` set, ``apb_prdata`` has no meaning. ``apb_paddr[1:0]`` are ignored. Reads of unmapped addresses return 0, as do reads of ``MEM_CMD`` and of lane register numbers 0x0B to 0x7F. Writes to unmapped addresses or to read-only registers have no effect. Neither gives an error.

Top registers
-------------

Bits that the table does not name read as 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x44434131
     - Identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x7
     - Bit 0 scheduler enable (when 0 every request is refused as disabled), bit 1 log enable, bit 2 statistics enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bits 9:0 log fill in entries, bits 19:16 owned valid bit of each lane
   * - 0x00C
     - ``INTERVAL``
     - RW
     - 0x01000000
     - Revisit interval in cycles, added to a report's time stamp to give the carrier's next due time
   * - 0x010
     - ``LOG_DROPS``
     - RW
     - 0
     - Records dropped because the log was full. Any write clears it, and a drop in the same cycle as the clear leaves it at 1.
   * - 0x014
     - ``TIME_LO``
     - RO
     - 0
     - T[31:0]. A read also copies T[47:32] into ``TIME_HI``.
   * - 0x018
     - ``TIME_HI``
     - RO
     - 0
     - T[47:32] as copied by the last read of ``TIME_LO``
   * - 0x020
     - ``MEM_ADDR``
     - RW
     - 0
     - Bits 10:9 select the SRAM (0 ``u_ctx``, 1 ``u_stats``, 2 ``u_log``), bits 8:0 the word
   * - 0x024
     - ``MEM_WDATA_LO``
     - RW
     - 0
     - Bits 31:0 of the word to write
   * - 0x028
     - ``MEM_WDATA_HI``
     - RW
     - 0
     - Bits 63:32 of the word to write
   * - 0x02C
     - ``MEM_CMD``
     - WO
     - 
     - Writing 1 reads the word at ``MEM_ADDR`` into ``MEM_RDATA``. Writing 2 writes ``MEM_WDATA`` to it. The APB access completes after the SRAM access. Other values, or select 3 in ``MEM_ADDR``, make no access.
   * - 0x030
     - ``MEM_RDATA_LO``
     - RO
     - 0
     - Bits 31:0 of the last word read
   * - 0x034
     - ``MEM_RDATA_HI``
     - RO
     - 0
     - Bits 63:32 of the last word read
   * - 0x800 to 0xFFF
     - Lane registers
     - 
     - 
     - Lane l = ``paddr[10:9]``, lane register ``{1'b0, paddr[8:2]}``

A write to ``u_ctx`` at addresses 0 to 127 through ``MEM_CMD`` also sets the carrier's due valid flip-flop to bit 62 of the written word, and a read returns that flip-flop in bit 62.

.. list-table:: Context word in ``u_ctx`` (address = carrier tag)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Enable
   * - 62
     - Due valid (held in a flip-flop, see above)
   * - 61:56
     - Zero
   * - 55:48
     - Lock threshold for the carrier in units of 1/16, 0 for the lane's own
   * - 47:0
     - Due time

.. list-table:: Statistics words in ``u_stats``
   :header-rows: 1

   * - Address
     - Bits
     - Field
   * - 0 to 127 (carrier tag)
     - 63:48
     - Count of estimated reports, saturating at 65,535. Once it saturates the word is no longer updated.
   * - 
     - 47:24
     - Sum of MER values, signed, wrapping
   * - 
     - 23:12
     - Minimum MER, signed
   * - 
     - 11:0
     - Maximum MER, signed
   * - 128 to 255 (128 + MODCOD)
     - 63:0
     - Estimated reports with that MODCOD, wrapping

A MER value is clamped to -2,048 to 2,047 before it enters a statistics word. The first update of a word whose count is zero sets both minimum and maximum to the value.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset
   * - ``time_sync``
     - in
     - 1
     - High in the cycles in which the top's T mod 65,536 is 2
   * - ``sym_valid``, ``sym_data``, ``sym_tag``, ``sym_start``
     - in
     - 1, 16, 7, 1
     - Symbol stream, as at the top, two register stages later
   * - ``sym_ready``
     - out
     - 1
     - High whenever the lane is out of reset, from the second cycle after the reset
   * - ``ctx_req_valid``, ``ctx_req_ready``, ``ctx_req_tag``
     - out, in, out
     - 1, 1, 7
     - Context request
   * - ``ctx_rsp_valid``, ``ctx_rsp_data``
     - in
     - 1, 32
     - Context response, one cycle
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data``
     - out, in, out, out
     - 1, 1, 1, 32
     - Report record
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - Configuration request
   * - ``cfg_ready``, ``cfg_rdata``
     - out
     - 1, 32
     - Configuration response, one cycle
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

Context bus
   The lane raises ``ctx_req_valid`` with the tag and holds both until ``ctx_req_ready``. The top answers each request with exactly one ``ctx_rsp_valid`` pulse, some cycles later, and a lane has at most one request outstanding. ``ctx_rsp_data`` bit 31 is the grant, bits 30:29 the reason for a refusal (1 disabled, 2 owned by another lane, 3 not due, 0 with a grant), bits 7:0 the carrier's lock threshold, and the other bits are zero. When a refusal has several reasons the lowest-numbered is given.

Report bus
   A record is six beats of 32 bits, the last with ``rpt_last`` set. The lane keeps ``rpt_valid`` high from the first beat to the last while the top accepts beats with ``rpt_ready``. ``rpt_data`` comes from a register beside the lane's pins and is defined only while ``rpt_valid`` is high. Between records it holds the first beat of the last record, and zero after a reset.

.. list-table:: Report record
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:25
     - Carrier tag
   * - 0
     - 24
     - Lock
   * - 0
     - 23:17
     - MODCOD
   * - 0
     - 16:11
     - Timing offset of the best candidate
   * - 0
     - 10:8
     - Frequency hypothesis of the best candidate
   * - 0
     - 7
     - Estimation done
   * - 0
     - 6:0
     - Zero
   * - 1
     - 31:0
     - Time stamp bits 31:0
   * - 2
     - 31:16
     - MER, signed, 1/16 dB
   * - 2
     - 15:0
     - Time stamp bits 47:32
   * - 3
     - 31:16
     - Frequency, signed, 2^-16 cycles per symbol
   * - 3
     - 15:0
     - Phase, 2^-16 cycle
   * - 4
     - 31:0
     - Best score
   * - 5
     - 31:0
     - Second-best score

Configuration bus
   The top raises ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until the lane's ``cfg_ready``, a one-cycle pulse that also carries ``cfg_rdata`` for a read. ``cfg_ready`` comes at most 4 cycles after the first cycle of ``cfg_valid``, except for a read of ``MAP_DATA`` while the score map is in use, which waits until ``STATUS`` bit 4 clears, in the second cycle after the edge that takes the record's last beat, and is answered at most 4 cycles later.

Lane registers
--------------

Addresses are word addresses on ``cfg_addr``. Counters are 32 bits and wrap. Bits that the table does not name read as 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0x3
     - Bit 0 capture enable, bit 1 estimation enable (taken once, when the lock is decided after the sweep), bit 2 map hold. Clearing capture enable stops new windows but not a capture in progress. Map hold stops new context requests, so no further window is processed, while capture goes on.
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - Bits 1:0 state of buffer 0, bits 3:2 of buffer 1 (0 free, 1 filling, 2 full or waiting for its context, 3 granted and in process), bit 4 a granted window in sweep, estimation or report
   * - 0x02
     - ``LOCK_THRESHOLD``
     - RW
     - 0x1C
     - Bits 15:0 lock threshold in units of 1/16
   * - 0x03
     - ``DROPPED``
     - RO
     - 0
     - Windows discarded at their start for want of a free buffer, and partial windows cut by a new start. A start while capture is disabled is not counted, unless it cuts a capture in progress, whose buffer is then released.
   * - 0x04
     - ``REFUSED``
     - RO
     - 0
     - Windows refused by the top
   * - 0x05
     - ``WINDOWS``
     - RO
     - 0
     - Granted windows reported
   * - 0x06
     - ``LOCKS``
     - RO
     - 0
     - Reported windows with lock
   * - 0x07
     - ``MAP_ADDR``
     - RW
     - 0
     - Bits 8:0 score map address for ``MAP_DATA``
   * - 0x08
     - ``MAP_DATA``
     - RO
     - 
     - Score map word at ``MAP_ADDR``. Each read advances ``MAP_ADDR`` by one.
   * - 0x09
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - Cycles of the last completed sweep, from its first buffer read to its last score write, both counted
   * - 0x0A
     - ``DATAPATHS``
     - RO
     - 8
     - The number of datapaths

After estimation, score map addresses 0 to 63 and 128 to 255 hold the estimator's working values instead of scores.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A statistics update and an APB read, write or clear of the same ``u_stats`` word
     - The software access waits until the whole read-modify-write is done, or the update waits until the software access is done. Which goes first is free. A clear is never lost and the word is never half updated.
   * - Four lanes report at once
     - ``top_rpt`` takes whole records in round-robin order, starting after the lane it served last. The others hold ``rpt_valid`` and wait. Log records appear in the order in which the records were taken.
   * - Two lanes hold windows with the same carrier tag
     - The first request to be served is granted. The other is refused as owned by another lane while the first lane owns the carrier, and as not due once the first report has set the due time.
   * - Context requests from several lanes at once
     - Served one at a time in round-robin order, starting after the lane whose request was answered last, granted or refused. Each lane gets exactly one response.
   * - A context request and a report for the same carrier at once
     - Both are served one at a time, in either order. A request served before the report's write-back sees the carrier owned. A lane's own report is always served before its next request, since the scheduler takes a waiting report before any request.
   * - Log full with ``log_tready`` low
     - New records are dropped whole and counted in ``LOG_DROPS``. Records already in the log are kept and sent once ``log_tready`` rises. Reports are never stalled by the log.
   * - APB read or write of a lane register while the lane processes a window
     - Served within 4 cycles, except ``MAP_DATA``, which waits until ``STATUS`` bit 4 clears, in the second cycle after the edge that takes the record's last beat, and is answered at most 4 cycles later.
   * - Core reset alone in mid-traffic
     - As in the Resets section of the specification. After the reset ends, ``sym{i}_ready`` is low for one cycle and high from the second, windows start at the next start symbol, every carrier is due and unowned, and the log is empty. An APB access that starts within 5 ``pclk`` cycles after the reset ends may complete with ``apb_pslverr`` and no effect, and a later one completes normally.
   * - APB reset alone in mid-access
     - The access is abandoned without ``apb_pready``. The core domain completes it if the request had crossed. The first access after the reset completes normally once the core's acknowledge has fallen.
