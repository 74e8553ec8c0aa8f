Dacnis-ACQ design review
========================

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows R1 to R13 come from the first review and rows S1 to S5 from a second reading of the plan. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decoding the MODCOD at the sweep's frequency bin. A carrier a quarter bin off turns about twice over the 832 chip symbols, and the right codeword's correlation almost vanishes.
     - serious
     - Fine frequency search on the 64 chip sums in steps of 2^-12 cycles per symbol, with a transform at each step, before the decision.
     - Lane bench runs with offsets at a quarter and a half bin at -10 dB, checking the MODCOD; model study of the frequency error
   * - R2
     - The codeword's polarity looks like a phase of pi. With only a few known symbols at -10 dB it is wrong in about one header in five.
     - serious
     - 68 known symbols and 64 chips of 13 symbols. The index comes from the coefficient magnitude and the polarity from the known part.
     - Lane bench runs at -10 dB with both polarities of several codewords; model study of the MODCOD error rate
   * - R3
     - Rotating the broadcast reference makes every datapath a full complex multiplier, about 21,000 cells for 16 datapaths.
     - serious
     - One rotator on the symbol stream. The reference stays pi/2-BPSK, and a datapath only adds, subtracts and swaps.
     - Lane bench score map comparison with the model; first-synthesis cell count per unit
   * - R4
     - A pass serves one hypothesis, so a datapath count that does not divide 64 leaves datapaths idle and misses the sweep bound by 13% to 26%.
     - serious at 12, 20, 24
     - ``DATAPATHS`` is 8 or 16.
     - Lane bench ``FIGURE sweep_cycles`` and ``FIGURE datapaths`` against the goal sweep_work
   * - R5
     - A core reset alone restarts the time base but leaves owners and due times in ``u_ctx``, so carriers are refused for ever or wait for hours. A reset in mid-write can corrupt a context.
     - serious
     - Owned tags and due valid bits in flip-flops cleared by the reset, due times compared by the sign of the difference, SRAM enables reset at a clock edge.
     - Top bench core reset run: reset in mid-traffic, every carrier acquired again, an access in the first cycle after the reset
   * - R6
     - Under full scan the reset synchronizer flops sit in the chains, so shifting a 0 through them resets every register.
     - serious
     - Synchronizers bypassed in test mode, and ``shift`` holds both resets high.
     - Scan shift simulation through every chain of both levels (``make scan-shift-lane``, ``make scan-shift-top``)
   * - R7
     - Scores at the plan's widths exceed 32 bits, so stored scores could wrap and lock on a false candidate.
     - minor
     - The rotator rounds to 9 bits, so every score fits 30 bits and the map sum 39 bits without saturation.
     - Lane bench runs at full-scale input and at high noise, stored scores against the model
   * - R8
     - The pin-to-capture count was four with one spare, but counting every clocked element it is five, the limit.
     - minor
     - The count is defined once in the specification, and no stage is spare.
     - Stage count script in all four lanes; top bench time-stamp check
   * - R9
     - A core reset in the middle of a log record drops ``log_tvalid``, and the DMA joins the fragment to the next record.
     - minor
     - Start marker and length in each record's first beat.
     - Top bench core reset with ``log_tready`` low mid-record, then a record parsed after it
   * - R10
     - A 1,000 um lane cannot start at 54% with the planned content, and round origins put lane pins off the top's tracks.
     - minor
     - Lane size from synthesis on the 3.78 um row and 0.48 um site grid, origins on that grid.
     - Floorplan check script (utilization, grid)
   * - R11
     - A register is the fastest launch, so every SRAM data input misses the macro's 0.88 ns hold time at the slow corner.
     - minor
     - About 0.65 ns of minimum delay on each SRAM input, with room for delay cells at each pin edge.
     - Slow and fast hold at both levels in the sign-off run
   * - R12
     - The 512x64 macros have all pins on one long edge, so ``u_ctx`` and ``u_stats`` cannot both face an east-side hub.
     - minor
     - Stacked at the east side of the corner, both in R0 with their pins down: ``u_ctx`` onto the hub channel with the scheduler, ``u_stats`` onto the middle of the corner with the statistics unit and the report arbiter. Facing each other across the channel put the statistics update on both sides of ``u_stats`` (run record: hub placement).
     - Top floorplan and its global route
   * - R13
     - The statistics macro cannot hold a 128-bin histogram for each carrier.
     - minor
     - Per-carrier MER statistics and one histogram over all carriers.
     - Top bench statistics checks against the model
   * - S1
     - A core reset asserted between clock edges clears the address register of an SRAM at once while its enable waits for the edge, so the macro writes another carrier's word.
     - serious
     - The reset's assertion also passes the synchronizer, and only the enable register at the macro pins has a reset, a synchronous one.
     - Top bench run sram_races: eight core resets off the clock edge at report write-backs, every context and statistics word read back; top bench core_reset run
   * - S2
     - With one owned tag per lane, a lane that asks for its second window's context while the first is in process releases the first carrier, which another lane is then granted.
     - serious
     - A lane requests a context only after its previous granted window has been reported, and every granted window is reported, with or without lock.
     - Lane bench protocol monitor in every run (no request before the last report beat is taken, one record a grant); top bench two lanes on one tag
   * - S3
     - The response to a frame start with both buffers occupied was undefined, and a stall would delay the time stamp and break the fixed latency.
     - serious
     - ``sym_ready`` stays high out of reset. The window is discarded and counted, and capture resumes at the next start.
     - Lane bench drop run; top bench workload
   * - S4
     - A software clear of a statistics word between the read and the write of an update is lost.
     - serious
     - Software access to a top SRAM only between complete read-modify-write sequences, 64 bits in one access.
     - Top bench run sram_races: 24 clears aimed at updates in flight, each word zero or one update, never old plus one
   * - S5
     - A carrier off the air for more than half the time base's wrap is refused on its return, since the sign of the difference turns.
     - minor
     - A background scan clears the valid bit of every due time that has passed, within 2^16 cycles.
     - Top bench due-time expiry run
