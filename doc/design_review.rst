Dacnis-ACQ design review
========================

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, the test or run that covers it and its state. Rows R1 to R13 come from the first review and rows S1 to S5 from a second reading of the plan. Rows C1 and later come from reviews of closure changes, each read against the specification alone with concrete cases worked through it. Bench runs are named by their plusargs and runs as in the run table (Dacnis-ACQ runs).

A row is closed when a recorded run shows the fix at work, and open otherwise, with what would close it. The sign-off runs of run closure-3 run every bench plusarg at both levels, and both end SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 19 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Decoding the MODCOD at the sweep's frequency bin. A carrier a quarter bin off turns about twice over the 832 chip symbols, and the right codeword's correlation almost vanishes.
     - serious
     - Fine frequency search on the 64 chip sums in steps of 2^-12 cycles per symbol, with a transform at each step, before the decision.
     - Lane bench run acquire (windows a quarter and a half bin off at -10 dB, MODCOD checked); model study ``model/lane_study.py``
     - Open. The bench passes in run release-1.1. Release 1.1's search (paired first stage, outer interpolation, refined frequency) gives 3.78e-4 MODCOD errors over 100,409 locked windows at -10 dB (95% interval 2.68e-4 to 5.19e-4), against 3.28e-2 for release 1.0 on the same windows and the plan's error rate near 1e-4 (run record: Estimator release 1.1, run A). It stays listed as ``modcod_error_rate`` in ``signoff/pending``: 16 of the 38 errors are polarity errors (row R2) and 15 are half-turn aliases of windows whose coarse frequency is 1,250 units or more off (row E2).
   * - R2
     - The codeword's polarity looks like a phase of pi. With only a few known symbols at -10 dB it is wrong in about one header in five.
     - serious
     - 68 known symbols and 64 chips of 13 symbols. The index comes from the coefficient magnitude and the polarity from the known part.
     - Lane bench runs polarity and acquire (both polarities of several codewords at -10 dB); model study of the MODCOD error rate
     - Open. The bench passes in run release-1.1. In the estimator comparison's run A, 16 of the 100,409 locked windows at -10 dB have a wrong polarity with the right index (1.6e-4), against a bound of 1.13e-4 that the 68 known symbols set even with a perfect phase reference (run record: MODCOD error rate study). The refined frequency took the residual error from 6.65 to 4.26 units RMS, which leaves little for a better estimator to win.
   * - R3
     - Rotating the broadcast reference makes every datapath a full complex multiplier, about 21,000 cells for 16 datapaths.
     - serious
     - One rotator on the symbol stream. The reference stays pi/2-BPSK, and a datapath only adds, subtracts and swaps.
     - Lane bench run scores (every score map word against the model); cell count per unit at the first synthesis (run record: datapath count)
     - Closed. The bench passes in run closure-3. At the first synthesis (run trial-8) the correlator with 8 datapaths and the reference chain came to 4,673 cells beside one rotator of 2,719.
   * - R4
     - A pass serves one hypothesis, so a datapath count that does not divide 64 leaves datapaths idle and misses the sweep bound by 13% to 26%.
     - serious at 12, 20, 24
     - ``DATAPATHS`` is 8 or 16.
     - Lane bench ``FIGURE sweep_cycles`` and ``FIGURE datapaths`` against the goal sweep_work
     - Closed. Run closure-3 measured 57,998 cycles at 8 datapaths from grant to report of a window without estimation, which bounds the sweep that ``SWEEP_CYCLES`` counts (first buffer read to last score write), a sweep_work of 463,984 against the limit of 480,000 (``runs/signoff.csv``).
   * - R5
     - A core reset alone restarts the time base but leaves owners and due times in ``u_ctx``, so carriers are refused for ever or wait for hours. A reset in mid-write can corrupt a context.
     - serious
     - Owned tags and due valid bits in flip-flops cleared by the reset, due times compared by the sign of the difference, SRAM enables reset at a clock edge.
     - Top bench run core_reset (reset in mid-traffic, every carrier acquired again, an access in the first cycle after the reset)
     - Closed. The run passes in run closure-3.
   * - R6
     - Under full scan the reset synchronizer flops sit in the chains, so shifting a 0 through them resets every register.
     - serious
     - Synchronizers bypassed in test mode, and ``shift`` holds both resets high.
     - Scan shift simulation through every chain of both levels (``make scan-shift-lane``, ``make scan-shift-top``)
     - Closed. All 25 chains shifted correctly on the routed netlists of run closure-3 (Dacnis-ACQ project checks, section "Last run").
   * - R7
     - Scores at the plan's widths exceed 32 bits, so stored scores could wrap and lock on a false candidate.
     - minor
     - The rotator rounds to 9 bits, so every score fits 30 bits and the map sum 39 bits without saturation.
     - Lane bench run scores (full-scale header, full-scale noise and the smallest scale, stored scores against the model)
     - Closed. The run passes in run closure-3.
   * - R8
     - The pin-to-capture count was four with one spare, but counting every clocked element it is five, the limit.
     - minor
     - The count is defined once in the specification, and no stage is spare.
     - Stage count script in all four lanes (``make stage-count``); top bench time-stamp checks
     - Closed. Run checks-1 counted exactly 5 for every data, valid and start bit in all four lanes, and the top bench passes in run closure-3. The stage count is not recorded on the RTL frozen at 0335b21.
   * - R9
     - A core reset in the middle of a log record drops ``log_tvalid``, and the DMA joins the fragment to the next record.
     - minor
     - Start marker and length in each record's first beat.
     - Top bench run core_reset (a reset with ``log_tready`` held off mid-record, the torn record counted and the next record parsed)
     - Closed. The run passes in run closure-3.
   * - R10
     - A 1,000 um lane cannot start at 54% with the planned content, and round origins put lane pins off the top's tracks.
     - minor
     - Lane size from synthesis on the 3.78 um row and 0.48 um site grid, origins on that grid.
     - Floorplan check script (utilization, grid); ``make channel-widths``
     - Closed. The lane of run closure-3 is 2,088 sites by 269 rows at a start utilization of 53.99% (Dacnis-ACQ overview, section "Targets"), and every lane origin is a whole number of sites and rows (Dacnis-ACQ lane abstract and budgets, section "Instances").
   * - R11
     - A register is the fastest launch, so every SRAM data input misses the macro's 0.88 ns hold time at the slow corner.
     - minor
     - About 0.65 ns of minimum delay on each SRAM input, with room for delay cells at each pin edge.
     - Slow and fast hold at both levels in the sign-off run
     - Closed. Run closure-3 met hold with +0.127 ns in the lane and +0.129 ns at the top, and +0.105 ns over the flat chip at the fast corner (``runs/signoff.csv``, flat timing).
   * - R12
     - The 512x64 macros have all pins on one long edge, so ``u_ctx`` and ``u_stats`` cannot both face an east-side hub.
     - minor
     - Stacked at the east side of the corner, both in R0 with their pins down: ``u_ctx`` onto the hub channel with the scheduler, ``u_stats`` onto the middle of the corner with the statistics unit and the report arbiter. Facing each other across the channel put the statistics update on both sides of ``u_stats`` (run record: hub placement).
     - Top floorplan and its global route; top sign-off timing
     - Closed. The context update missed setup at the top in run closure-3 (-0.413 ns). With the due time registered a cycle earlier (row C1), the top's sign-off run of closure-3 passes its slack check with +0.485 ns, and global route had no overflow.
   * - R13
     - The statistics macro cannot hold a 128-bin histogram for each carrier.
     - minor
     - Per-carrier MER statistics and one histogram over all carriers.
     - Top bench run statistics, against the model
     - Closed. The run passes in run closure-3.
   * - S1
     - A core reset asserted between clock edges clears the address register of an SRAM at once while its enable waits for the edge, so the macro writes another carrier's word.
     - serious
     - The reset's assertion also passes the synchronizer, and only the enable register at the macro pins has a reset, a synchronous one.
     - Top bench run sram_races (core resets off the clock edge at report write-backs, every context and statistics word read back); top bench run core_reset
     - Closed. Both runs pass in run closure-3, sram_races with 8 aimed resets, 5 of them inside a report (``runs/signoff.csv``).
   * - S2
     - With one owned tag per lane, a lane that asks for its second window's context while the first is in process releases the first carrier, which another lane is then granted.
     - serious
     - A lane requests a context only after its previous granted window has been reported, and every granted window is reported, with or without lock.
     - Lane bench protocol monitor in every run (no request before the last report beat is taken, one record a grant); top bench run scheduler (lanes 0 and 1 with windows of one tag)
     - Closed. All lane and top runs pass in run closure-3.
   * - S3
     - The response to a frame start with both buffers occupied was undefined, and a stall would delay the time stamp and break the fixed latency.
     - serious
     - ``sym_ready`` stays high out of reset. The window is discarded and counted, and capture resumes at the next start.
     - Lane bench run control (a window dropped with both buffers occupied, and a start in mid-capture); top bench run workload
     - Closed. Both runs pass in run closure-3.
   * - S4
     - A software clear of a statistics word between the read and the write of an update is lost.
     - serious
     - Software access to a top SRAM only between complete read-modify-write sequences, 64 bits in one access.
     - Top bench run sram_races (clears aimed at updates in flight, each word zero or one update, never old plus one)
     - Closed. The run passes in run closure-3 with 24 aimed clears (``runs/signoff.csv``).
   * - S5
     - A carrier off the air for more than half the time base's wrap is refused on its return, since the sign of the difference turns.
     - minor
     - A background scan clears the valid bit of every due time that has passed, within 2^16 cycles.
     - Top bench run scheduler (due times on both sides of half the time base's range, due valid bits read back after the scan)
     - Closed. The run passes in run closure-3.
   * - C1
     - The report write-back added the high half of the due time in the cycle that issues the write, on the route from the report arbiter's holding register past ``u_stats`` to ``u_ctx``'s pin registers (setup -0.413 ns at sign-off, run hub-route). With the sum registered a cycle earlier, a write to ``INTERVAL`` in the cycle in which the report is picked applies to the next report and no longer to this one, and the stamp must be in the holding register one edge before ``rec_valid`` rises.
     - minor
     - The sum is registered before the write. The specification now says that a report takes ``INTERVAL`` from the cycle before it is picked. The stamp is in the record's second and third beats, which arrive at least three edges before the last one.
     - ``make bench-stamp``, which runs ``top_rpt`` and ``top_sched`` on their own and asserts ``rec_valid |-> $stable(rec_beats[79:32])``, checks every due time read back against the stamp and ``INTERVAL``, and has a bad case that moves the stamp to the last beat. Review simulation of the old and the new scheduler side by side, driven by the report arbiter and four lane report units: 1.6 million cycles over four seeds with no difference in any output or ``u_ctx`` pin while ``INTERVAL`` is steady at the pick, and differences exactly at the writes whose ``INTERVAL`` changed in the pick cycle. Top bench, all runs; top sign-off run release-1.1.
     - Closed. ``make bench-stamp`` passes at three seeds of 20,000 records, and its bad case fails on the assertion (run record: top-level debts of release 1.0). The top bench passes and the top's sign-off run of release-1.1 passes its slack check (+0.247 ns). The review simulation is not part of the bench.
   * - C2
     - Worked case, resets around the registered report output of ``lane_report``, whose ``rpt_data`` now leaves from a register loaded one beat ahead at the start and at each accepted beat (commit 0855bf4). A record that starts in the first cycle after ``rst_n`` is released, and a core reset in the middle of a record, on its first or its last beat. The reset clears ``rpt_valid``, the beat counter and the register together. The first start after it loads beat 0 at the same edge that raises ``rpt_valid``, since the select is forced to beat 0 by the start. In the lane ``report_start`` comes from a reset flop and needs a granted window, so no record can start earlier than in the bench.
     - none
     - None needed.
     - ``make review-report``, which runs the old combinational select and the new ``lane_report`` side by side in Icarus and compares ``rpt_valid`` and ``done`` at every edge and ``rpt_last`` and ``rpt_data`` at every edge with ``rpt_valid`` high. At seed 1 it applies 4,880 resets, 3,129 of them inside a record (626 on a first beat, 487 on a last one), and starts 2,508 records in the first cycle after a release. Lane bench run reset (a reset while a report is stalled), top bench run core_reset.
     - Closed. ``make review-report`` passes at seeds 1 to 3 and ``make review-report-case``, which loads the register at the start only, fails on beat 1 (both CI steps). The lane bench (six runs) and the top bench (eight runs) pass on the changed RTL in the sign-off runs of run dev-1.2 (run record: Release 1.2 sign-off).
   * - C3
     - The interface specification (section "Report bus") says that between records ``rpt_data`` holds the first beat of the last record. After a core reset it is zero until the next start. The ``rpt_last`` term of the beat-ahead select is there only for this sentence, because ``top_rpt`` takes ``rpt_data`` only at an accepted beat.
     - minor (document)
     - The Report bus section now says that ``rpt_data`` is defined only while ``rpt_valid`` is high, and that it is zero after a core reset until the first record.
     - ``make review-report`` checks every idle cycle (259,390 at seed 1) for zero after a reset and for the first beat of the last record otherwise. A scratch copy without the ``rpt_last`` term failed there at cycle 84, and one with a reset value of all ones at cycle 4.
     - Closed by the corrected section.
   * - C4
     - Worked case, back pressure while the register holds a beat, for one and for several cycles, on the first, a middle and the last beat. The register loads only at the start and at an accepted beat, so a stalled beat stays in it, and the beat counter is unchanged. When the last beat is taken the register loads beat 0 again, which is not seen while ``rpt_valid`` is low. Note that ``top_rpt`` holds ``rpt_ready`` high from its pick to the last beat, so at the top a record waits only on its first beat.
     - none
     - None needed.
     - ``make review-report`` with stalls of 1 to 400 cycles on a chosen beat, random and burst back pressure. At seed 1 it stalls 7,877 first beats and 4,693 last beats for two cycles or more. Lane bench runs acquire (last beat held off for 40 cycles), polarity, control, reset and modcod (random back pressure).
     - Closed. Passes in the runs of row C2 (run dev-1.2).
   * - C5
     - Worked case, all four lanes with ``rpt_valid`` high in one cycle. ``top_rpt`` raises ``rpt_ready`` for one lane from a register and holds it to that lane's last beat. The others wait on their first beat, which is row C4 for as long as the other records take. ``top_rpt`` takes ``rpt_data`` into its holding register only at an accepted beat, so a value while ``rpt_valid`` is low is never used.
     - none
     - None needed.
     - Top bench run apb_reset, whose case generator gives all four lanes the same window at the same cycle, and runs lanes and workload. ``make review-report`` (first beats stalled for up to 400 cycles). The overlap of the four ``rpt_valid`` in the top bench was not looked at in a waveform.
     - Closed. Passes in the runs of row C2 (run dev-1.2).
   * - C6
     - Worked case, scan shift through the 32 new flops, which are plain flops with an asynchronous reset on the ungated ``clk``. In the scan stage's netlist and chain listing of a lane built from the changed RTL, every ``u_report.rpt_data`` flop is an ``sg13g2_sdfrbpq_1``, 30 in chain 2 and 2 in chain 1. Each ``SCD`` is driven by the element before it in the listing and each ``SCE`` by ``scan_en``, and each ``rpt_data`` pin is driven by one ``sg13g2_buf_1`` from its own flop. The chains grew from 867 to 869 flops to 875 to 877 (3,466 to 3,498 flops, six lockup latches in both builds). The chain table of the Dacnis-ACQ scan chains document (section "Chains") still gives 622 to 627 flops, which neither listing matches.
     - none (minor for the document)
     - None needed in the design. The chain table should be taken again from the listing.
     - Scan-stitched netlist and chain listing of the lane build of the changed RTL, read by a scratch script. The shift simulation (``make scan-shift-lane``) was not run in this review.
     - Closed. ``make scan-shift-final`` flushes all 25 chains on the routed netlists of run dev-1.2 (lane chains of 875, 875, 874 and 874 flops, 6 lockup latches), and the scan chains document takes its table from that build's listings.
   * - C7
     - Worked case, every input of ``lane_report`` between a record's start and the beat that carries it. The tag and the stamp come from ``lane_ingress``'s registers of the processed buffer, written only at a window start into that buffer. That buffer stays held until ``report_done``, a cycle after the last beat, and a start never targets a held buffer. ``lock`` is written at the lock decision of ``lane_peak``, and the best and second score, offset and hypothesis only from the correlator's writes between ``corr_start`` and ``peak_start``. ``estimated`` is cleared at the grant and set when estimation starts. MODCOD, frequency, MER and phase are written by ``lane_est`` during estimation, and its clock is gated off in IDLE. ``LOCK_THRESHOLD`` is taken at the grant and the estimation enable is read only when the peak is done. None of them changes while a record is in flight. The change also needs no start while ``rpt_valid`` is high, because a start loads beat 0 while the beat counter stays. ``report_start`` is a one-cycle pulse on leaving PEAK or ESTIMATE, which needs a new grant, and a new request waits for ``report_done``.
     - none
     - None needed.
     - ``make review-report``, whose second phase changes one field group at random edges inside records and whose third starts records inside records. At seed 1, 24,957 beats differ from the old select in the second phase, and each still equals the word of its fields at the register's load. In the third, 5,574 beats differ at 1,782 starts in flight. Lane bench, every report compared with the model, and the top bench.
     - Closed. Passes in the runs of row C2 (run dev-1.2).
   * - E1
     - Release 1.1 takes the missing neighbour at hypothesis 0 or 7 as a score of zero. The other neighbour's score is never negative, so delta always points inward, and a carrier beyond the centre of bin 0 or 7 gets a larger residual than the f(h*) of release 1.0, never a smaller one. That is the opposite of the reason the specification gives for the rule. A noise-free header at f(7) = 8,960 units has ``s_0`` = 18,378,848 and ``s_-`` = 7,266,936, so delta = -31 and f_c = 8,650. At 1,280 units beyond f(0) or f(7), delta is 6 toward the inside, and the residual of 1,340 falls on the half-turn alias of row E2. Release 1.1 then reports MODCOD 0x29 for 0x2A with the frequency about 2,521 units off, where release 1.0 is exact. At -10 dB, of the windows locked at the right offset 640, 720, 800, 880 and 960 units beyond an outer centre, release 1.1 decodes 32 of 36, 31 of 40, 13 of 37, 2 of 38 and 0 of 35 right, and release 1.0 36, 40, 31, 38 and 35. Inside the outer bins release 1.1 is the better one, with a residual of 40 units for a noise-free header 640 units inside f(0) or f(7), where release 1.0 leaves 640.
     - serious
     - After the review the missing neighbour became the mean score, floor(sum / 512), and an outer delta now counts only when it points inward with a magnitude of at least 32 (Dacnis-ACQ specification, section "Peak picking", Interpolation). ``lane_peak`` now replaces the wrapped read's data by the sum's bits 38:9 and zeroes an outer delta that points outward or is below 32 (commit a8a5066). Over the outer bins at -10 dB the estimator comparison's run D gives 139 errors in 18,367 locked windows, against 815 for release 1.0 (run record: Estimator release 1.1).
     - Lane bench run modcod with beyond_low and beyond_high, -10 dB headers 950 units beyond f(0) and 850 units beyond f(7) that the zero neighbour decodes as 0x53 and 0x10 and the mean score decodes right, and the generator checks both against the zero rule of the MODCOD error rate study. The same run holds outer_centre (a carrier on f(7), inward delta 31, outer centre kept), outer_inward_32 (delta 32 kept) and noise_outward (outward delta 38, outer centre kept). The review's scripts and the estimator review simulation (row E2) ran on the zero rule.
     - Closed. Run bench-1.1-outer passes, and run bench-zero-neighbour, with the zero rule's ``lane_peak``, fails on both windows beyond the outer centres (run record: Lane bench for release 1.1).
   * - E2
     - A residual near 1,260 units after the coarse frequency, which is a quarter turn a chip. The chip sums of a carrier at residual r with Walsh index i are, up to a constant phase, those of a carrier at r - 2,520.6 with index i xor 1 (a half turn a chip), so the search cannot tell the two apart, and beyond about 1,250 units the alias lies nearer to a step. For a noise-free header with MODCOD 0x2A at r = +1,260, release 1.1 picks F1 = -1,248, t* = -1 and i* = 20 and reports 0x29 at -1,261 units, as release 1.0 does at -1,264. At r = -1,260 release 1.1 reports 0x29 at +1,262 and release 1.0 is right. Over r from -1,280 to 1,280 in steps of 8, with three codewords and phases, release 1.1 decodes wrong only at residuals of 1,248 or more in size (19 of 963 windows) and release 1.0 only at residuals from 1,232 to 1,256 in size (24 windows). The quarter-turn aliases (index xor 2 and xor 3) stay below 0.53 of the best pair figure, as the specification states.
     - minor, serious with E1
     - None yet. The specification says that the first stage covers half a bin (1,280 units) on each side, but not that a residual beyond about 1,250 units is decoded as its half-turn alias. The limit should be stated, and the study should count the locked windows whose coarse residual passes it.
     - No test. Review script on the model, and the estimator review simulation for r = +1,260 and -1,260. That simulation runs ``lane_est`` with ``lane_rotator``, ``lane_fwht`` and memories with the macros' read latency on Verilator and Icarus, and all 29 of its windows match the model bit for bit in MODCOD, frequency, phase and MER. It is not part of the bench.
     - Open. It closes when the specification states the limit and the study gives the rate at which locked windows pass it.
   * - E3
     - A core reset during estimation, in the coarse search, the fine search or the refinement. The reset returns ``lane_est`` to IDLE and clears its valid flags and outputs. The level store, the figure pipeline, the best and refinement registers and the divider have no reset, but each is reloaded at the next stage start or read only under a valid flag. The store is read before it is written only in the first coarse step, where ``later_step`` masks it, and as m- in the first fine step, where ``best_inner`` masks it.
     - minor (test gap)
     - None needed in the design.
     - Lane bench run reset, with resets 2,941 cycles into an estimation (coarse step 6) and 16,941 cycles in (fine step 7), each followed by an estimated window whose report and whole score map are compared (header_full_scale and polarity_c). The estimator review simulation (row E2) reset ``lane_est`` at 13 points, from CHIP_SETUP through coarse steps 15 and 38, fine steps 1 and 5 and the fine stage's SEARCH_END counts 12, 13, 15, 18 and 19 to PILOTS and CORDIC, and the next two windows matched the model bit for bit each time. Icarus gave unknown figures in the first coarse step after power-up, but never an unknown comparison or result.
     - Closed. Run bench-1.1-outer passes (run record: Lane bench for release 1.1). The bench places its resets by its own cycle count, and a scratch probe inside the lane confirmed the two stages.
   * - E4
     - Worked case, a carrier exactly between two first-stage steps (a residual of 32 units, noise-free, MODCOD 0x2A). The pair of steps 0 and 1 keeps v = 609 and 595 of the 769 on frequency and has the figure 724,906, and the next best, the bit 5 alias at index 53, has 398,785. F1 = 32, t* = 0 and i* = 21, and m- = 754, m0 = 769 and m+ = 733 give c = -3, so the estimate is 3 units low where release 1.0 was exact. The magnitude approximation ripples with the phase of Y from step to step, which biases the parabola by a few units. Over noise-free residuals from -1,200 to 1,200 in steps of 8, with three codewords and phases, release 1.1 stays within 6 units (2.2 RMS) and release 1.0 within 8 (5.6 RMS).
     - none
     - None needed. RTL, model and specification agree.
     - Lane bench run modcod, window between_steps (-10 dB, F1 = -160). Review script on the model and the estimator review simulation (row E2).
     - Closed. Run bench-1.1 passes (run record: Lane bench for release 1.1).
   * - E5
     - Worked case, the largest stage C magnitude. A noise-free header at full scale on both rails, with the carrier on frequency at 45 degrees (MODCOD 0x7F), reaches mag = 17,947, v = 2,243 and a pair figure of 5,318,345. From a chip sum of 2,353 the bounds are mag 20,100, v 2,512, v^2 6,310,144 and P 12,620,288, which fit the 12-bit store, the 23-bit squares and the 24-bit figure. The fine stage compares mag itself, the refinement's curvature takes 13 bits and its remainder 14, and nothing saturates or wraps. The square ``23'(level * level)`` is evaluated at 23 bits by Verilator, Icarus and yosys with read_slang.
     - none
     - None needed. RTL, model and specification agree.
     - Lane bench runs modcod (wide_levels, up to 16,854) and scores (header_full_scale, up to 15,882 in the model). Estimator review simulation (row E2).
     - Closed. Run bench-1.1 passes (run record: Lane bench for release 1.1).
   * - E6
     - Worked case, ties. A noise-free header with MODCOD 0x2A on frequency at phase 0 gives the pair figure 631,117 both at s = 0 and at s = 1 for index 21, and the first (F1 = -32) is kept. A noise-free header whose chips are the sum of the codewords of indices 1 and 16 gives mag = 4,076 at both indices at t* = 0, and index 16, which stage C produces first (position 1 against 4), wins with MODCOD 0x20. With every figure zero, F1 = -1,248, t* = -5, i* = 0 and c = 0.
     - none
     - None needed. RTL, model and specification agree.
     - Lane bench run modcod with pair_tie, a noise-free header with MODCOD 0x2A on frequency at phase 0 and amplitude 61, whose pair figures tie at 652,493 at s = 0 and s = 1 for index 21 and give F1 = -32, and the generator checks the tie. Runs control (single) and scores (cancelled_pilots) for the all-zero tie. The tie of indices 1 and 16 in the fine stage only in the estimator review simulation (row E2).
     - Closed. Run bench-1.1-outer passes (run record: Lane bench for release 1.1).
   * - E7
     - Worked case, the refinement at its corners. At t* = -5 ``best_inner`` is 0 and c = 0, although m- then holds a value of the coarse stage's last step (7 against m0 = 34 in one noise window). At t* = 5 m+ never arrives, ``plus_pending`` stays set and c = 0 (m- = 40, m0 = 41). With m- = m0 = m+ = 34, D = 0 and c = 0. With m- = m+ the slope is 0 and c = 0, and with m+ = m0 the correction is +8. The quotient never exceeds 8, because the fine winner's mag is at least that of its index at both neighbouring steps.
     - none
     - None needed. RTL, model and specification agree.
     - Lane bench runs modcod (noise_fine_top, noise_fine_bottom, flat_refinement, and beyond_high with c = 8), acquire (quarter_above, c = 8) and scores (rounding_piece, c = -8). Estimator review simulation (row E2).
     - Closed. Run bench-1.1-outer passes (run record: Lane bench for release 1.1).
   * - E8
     - Worked case, the best's frequency against the figure pipeline. A stage C output reaches the comparison four cycles after its drain. In the last step of a stage the last read is in SEARCH cycle 327, the drain in SEARCH_END counts 5 to 8 and the last figure at count 12, so the refinement's load and the coarse stage's reload of ``frequency_index``, both at count 14, follow it with a cycle to spare. At the 64th output of a step the comparison uses ``frequency_index`` before it steps by 4, and ``later_step`` is set by that same figure, so step -20 never wins and a best at index 63 of step 20 records F1 = 1,248. Estimation takes 19,932 to 19,987 cycles from start to done in the estimator review simulation, against 22,000.
     - none
     - None needed. RTL, model and specification agree.
     - Every estimated window of the lane bench, with index 63 winners in runs acquire and polarity (half_down, polarity_b), F1 = -1,248 in run control (single), and F1 = 1,248 in run modcod (last_pair, whose best pair figure is the last one of the first stage, index 63 of s = 20).
     - Closed. Run bench-1.1-outer passes (run record: Lane bench for release 1.1).

Release 1.3
-----------

Row C15 was found by the netlist comparison of the first layout of release 1.3. Rows C8 to C14 come from a review of the clock gates of release 1.3, read against the specification alone. Synthesis now gates every set of four or more flops in the listed units that share a clock and an enable with an ``sg13g2_slgcp_1``, which gives 44 gates over 1,137 flops in the lane and 36 gates over 1,351 flops at the top. The rows also worked a change of the SRAM wrappers, whose pin registers loaded only with a request and whose output register only in the cycle after a read. That change was withdrawn for a while (row C16) and is back with one difference, found while tracing that row: the held input registers also load in every cycle of a reset. The lane gates its wrappers' registers; the top holds them by their enable on the free clock (row C16). The benches of ``make review-gates`` (``scripts/review_gates.mk``) synthesize a unit with the gate block of ``flow/synth.tcl`` itself, delay every register output of that netlist by 50 ps as the scan shift simulation does, and compare it with its RTL in Icarus, with the kit's cell and SRAM models. They ran at seeds 1 to 5 in run gates-review, on the working tree of c860378 with the change. The netlist figures come from the lane's synthesis and scan stages of the change and from the top's synthesis. The top had not been placed, so its scan stage was not looked at.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 19 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C15
     - The lane's clock tree put four free-running registers (``u_corr.read_odd[3]``, ``u_corr.writing``, ``u_corr.u_refgen.low_first`` and ``u_corr.u_refgen.low_last_delay[1]``) behind the estimator's gate ``u_est.u_cg``. The tree stage moves a register that the tree builder hung on a branch net onto the nearest leaf of the same root, and it found the leaves with the pattern ``clkbuf_leaf_*_clk_regs``, which also matches ``clkbuf_leaf_12_u_est.gated_clk_regs``. With six gates in release 1.2 the nearest leaf was always one of ``clk``'s own. With 44 more gates the lane netlist after the tree stage stops reporting: ``make netlist-compare`` on it fails at clock cycle 79,340 of test ``acquire`` (``rpt_valid`` 0 against 1), while the netlist of the scan stage passes, and sign-off's gate-level simulation of the final netlist fails every test with "no report 82512 cycles after the grant" (run dev-1.3a).
     - serious
     - The leaf's name must now end in exactly its own root's name (``flow/cts.tcl``).
     - ``make netlist-compare`` on the netlists of the scan and tree stages, and a comparison of every register's clock root between the two, which found the four registers.
     - Closed when the netlist comparison and sign-off's gate-level simulation pass on the lane of the fix.
   * - C8
     - Flops whose synchronous reset has priority over their enable (``$_SDFFE_`` after ``synth``) get no gate and keep their enable as a feedback mux. ``dfflegalize`` unmaps the enable of such a flop before it turns the reset into logic, so the flop stays on its ungated clock. In the lane 182 of them sit in sets of four or more that share a clock and an enable, 94 in ``lane_est``, 40 in ``lane_peak`` (``u_peak.remainder`` among them), 26 in ``lane_refgen`` and 22 in ``lane_corr``. The top has none. The ten flops of ``lane_est`` whose enable has priority (``$_SDFFCE_``, six scrambler bits, ``known``, ``position[9:8]`` and ``remainder[0]``) keep their enable and take the reset value through a mux on D, and nine of them are behind inserted gates. No gate enable in either netlist is therefore derived from a synchronous reset.
     - minor (power)
     - Done in the flow. ``dfflegalize`` keeps the four ``$_SDFFCE_`` types, so such a reset joins the enable (enable or reset), and ``opt_merge`` and ``opt_clean`` run before ``clockgate``. The lane's netlist now has 57 clock gates instead of 44, six of them from the RTL (run dev-1.3j). In the unit netlists of run gates-review-2, ``lane_peak`` has 6 gates over 161 flops instead of 5 over 121 (a new gate over ``total_low``, and ``remainder[38:29]`` behind the divider's gate), and ``lane_refgen`` 2 gates over 26 flops instead of none.
     - ``make review-gates`` with benches of ``lane_peak`` and ``lane_refgen`` that clear and start the units while those gates are closed, at seeds 1 to 5 (run gates-review-2, every seed passed), and ``make review-gates-case``, which drops the clear from the sum gate's enable. ``make netlist-compare`` of the lane's synthesized netlist passed all six tests of the lane bench.
     - Closed. The gates that the change adds in ``u_corr`` and ``u_est`` have no unit bench of their own and are exercised only through the whole lane, by the netlist comparison and by sign-off's gate-level runs of run dev-1.3j.
   * - C9
     - Worked case, the first load after a reset of each domain. Core domain, SRAM wrapper: a read of word 5 is presented in the first cycle after ``rst_n`` rises (cycle 519 of the SRAM bench). ``enable_q`` is 1 in 520, ``reading_q`` in 521, the output register's gate passes the edge that ends 521, and ``read_data`` holds word 5 from 522, which is t+3. The pin registers' gate opens on ``request`` itself, so the first request is loaded at the end of its own cycle. ``enable_q`` has the wrapper's only reset, and ``reading_q``, which has none, is 0 from the second edge of a reset, so a reset shorter than two cycles at power-up may let the output register load once before the first read, when its content has no meaning. APB domain: an access whose setup phase is the cycle in which ``presetn`` rises (pclk cycle 5 of the ``top_apb`` bench) is pending in 6 and launched in 8, when ``settle`` reaches 0. ``launch`` opens the gate of ``held_addr``, ``held_wdata`` and ``held_write`` for the edge that ends 8, the request rises in 9, and ``apb_pready`` is 1 in 15. ``apb_prdata``, which has an asynchronous reset behind its own gate (``finish`` or ``refuse``), is first loaded by that completion. In ``lane_est`` the inserted gates sit behind ``u_cg``, which is closed in IDLE after a reset. At ``start`` ``u_cg`` passes one edge and so does the gate of the scrambler's set, whose enable is IDLE, PILOT_SETUP or a symbol arrival, so the scrambler loads 0x1136 at the same edge as in the RTL.
     - none
     - None needed.
     - ``make review-gates``. The SRAM bench runs release 1.2's wrappers, those of release 1.3 and their gated netlists side by side against the port timing of the specification, and reads every word of the three macros back at the end. Over seeds 1 to 5 it compares 585,718 reads in 700,988 cycles of each width. The benches of ``lane_regs``, ``top_apb`` and ``top_regs`` compare every output of the RTL and the gated netlist in every cycle of its domain. ``make review-gates-case`` now ties the enable of the gate of ``lane_regs``'s refused-request counter low (``tests/cases/gate_enable_dropped.sed``), and the bench reports the outputs differing. ``lane_est`` was only read.
     - Closed. ``make review-gates`` passes at seeds 1 to 5 in run gates-review, and ``make review-gates-case`` fails (6,348 differing cycles at seed 1).
   * - C10
     - Worked case, a reset in mid-traffic with a gate closed. SRAM wrapper: a read of word 9 in cycle 524 with ``rst_n`` low from 525. ``enable_q`` is 1 in 525 and the macro reads at the edge that ends it. ``reading_q`` is 1 in 526 while the reset is on, the output register loads, and ``read_data`` holds word 9 from 527. From 526 on ``enable_q`` stays 0, so the access in progress is performed and no later access follows, as the specification requires. The input registers' gate opens in every cycle of the reset and they take whatever the unit drives, which the macro ignores without its enable. The flops with an asynchronous reset behind a closed gate (the counters and ``map_address`` of ``lane_regs``, ``apb_prdata`` of ``top_apb``, ``interval``, ``mem_addr`` and ``mem_rdata`` of ``top_regs``) are cleared by the reset itself and need no clock edge. The flops without a reset behind a gate (the wrappers' output register, ``held_*`` of ``top_apb`` and the capture registers of ``top_regs``) keep their value through the reset, as their enable flops did. ``top_apb`` relies on this, since a request that crossed before an APB reset is performed from ``held_*``.
     - none
     - None needed.
     - ``make review-gates``, with resets at random points. Over seeds 1 to 5 the SRAM bench performs 3,750 reads at an edge inside a reset, ``lane_regs`` takes 5,987 resets, ``top_apb`` 19,168 APB resets and 8,533 core resets in 137,025 accesses, and ``top_regs`` 2,807 resets in 50,262 accesses. The ``top_apb`` bench keeps the rising edges of the two clocks at least 0.5 ns apart, with one of five phases a seed. With a drifting phase the netlist's 50 ps output delay lets a synchronizer of the netlist sample another value than that of the RTL, and an ungated netlist of ``top_apb`` then differs from the RTL exactly as the gated one does (11,304 comparisons at seed 2).
     - Closed. Passes at seeds 1 to 5 in run gates-review.
   * - C11
     - Worked case, an enable that falls in the cycle a bank is read. ``LOCK_THRESHOLD`` written on the ``cfg_*`` port in cycle 5 of the ``lane_regs`` bench holds 0x155 from cycle 6, where ``cfg_ready`` is high and ``accept``, and with it the gate's enable, has fallen. ``lane_peak`` would take the new value there. The gate's latch closed with the enable high at the edge that ends cycle 5, so that edge passes whole and the next is blocked. Writes of 0x1234 and 0x00AB two cycles apart each land. ``INTERVAL`` written in cycle 5 of the ``top_regs`` bench is 0x4321 from cycle 6, where ``start`` has fallen. SRAM wrapper: a read of word 101 in cycle 542 and a write of word 101 in 544, the cycle in which ``reading_q`` is high and the output register loads. ``read_data`` takes the old word in 545, and a read of word 101 presented in 545 returns the written word from 548. A write in the cycle after a read (word 100, cycles 536 to 541) ends the same way. The three wrappers agree in every cycle after the first read, because the kit's model changes ``A_DOUT`` only at a read and ``A_REN`` is the inverse of ``write_q``, so that a write never reaches the output.
     - none
     - None needed.
     - ``make review-gates``, the directed cases at the start of each bench, traced, and random traffic. Over seeds 1 to 5 the ``lane_regs`` bench compares 440,894 cycles and the ``top_regs`` bench 899,288.
     - Closed. Passes at seeds 1 to 5 in run gates-review.
   * - C12
     - Worked case, a configuration write in the first cycle after a reset. Lane ``cfg_*`` port: with ``cfg_ready`` and ``map_pending`` cleared by the reset, ``accept`` is high in the first cycle, so a write of ``LOCK_THRESHOLD`` there opens its gate for the edge that ends the cycle (cycle 5, value 0x155 from 6, C11). ``CTRL`` has three flops and is not gated. ``MAP_ADDR``, whose gate also opens on ``map_pending[2]``, is 0x157 from cycle 22 after a write in cycle 21. Top APB: on the APB side a first access waits for ``settle`` (C9). On the core side ``core_req`` in the first cycle after ``rst_n`` rises (cycle 4 of the ``top_regs`` bench) opens the gate of ``address``, ``write_data`` and ``write`` for the edge that ends 4. ``start`` and ``core_rsp`` are 1 in 5, and ``INTERVAL`` is 0x4321 from 6. In the chip ``core_req`` cannot come this early, because ``fresh`` waits until the request synchronizer has been seen low, but the unit was driven so.
     - none
     - None needed.
     - ``make review-gates``. Over seeds 1 to 5 the ``lane_regs`` bench makes 2,222 writes in the first cycle after a reset, the ``top_regs`` bench 367 accesses and the ``top_apb`` bench 2,983 accesses whose setup phase is the cycle in which ``presetn`` rises.
     - Closed. Passes at seeds 1 to 5 in run gates-review.
   * - C13
     - Worked case, scan shift with ``test_mode`` through gated banks. Every gate must pass the clock with ``test_mode`` at 1. ``tests/review/clock_gates.py`` traces the pins of every ``sg13g2_slgcp_1`` of a flat netlist through buffers and assignments. ``SCE`` must come from the ``test_mode`` port, ``CLK`` from a clock port through other gates only, and ``GCLK`` may reach clock pins only. All 50 gates of the lane's synthesized netlist (44 inserted and 6 from the RTL) and all 36 of the top's have ``SCE`` on ``test_mode``, every inserted gate clocks 4 to 138 flops, and the synthesis reports list exactly the gates of the netlists. At the top the gate pass converted 1,390 flops, 39 more than the netlist holds behind gates, because bits 6:0 and 191:160 of ``u_report.rec_beats``, which the top never reads, are removed after mapping. The scan stage places an ``sg13g2_dllrq_1`` where a chain passes from one clock branch to another, with ``GATE_N`` on the branch it leaves, and every inserted gate makes a branch of its own. In the lane's scan stage of the change each of the 50 branch changes has its latch, with ``D`` on the last flop's ``Q``, ``GATE_N`` on that flop's branch and ``Q`` on the next flop's ``SCD``. No latch sits between two flops of one branch, and every gate between a branch and ``clk`` is opened by ``test_mode``, so the rule still holds. The lane's chains are 862, 889, 875 and 875 flops long over 51 branches, with 50 lockup latches where release 1.2 had six. Note that with ``SCE`` on ``test_mode`` rather than ``scan_en`` the gates are also open in capture, so a capture cycle does not exercise the enables of the 80 inserted gates. The project runs no ATPG, so this is only noted.
     - none
     - None needed.
     - ``make review-gate-pins`` on the lane's synthesis and scan stages of the change, and ``tests/review/clock_gates.py`` on the top's synthesized netlist with its gate list. ``make review-gate-pins-case`` runs the script on ``tests/cases/clock_gates_open_test.v`` and its listing, a gated bank whose ``SCE`` is tied low and whose chain enters the bank without a lockup latch. The shift simulations (``make scan-shift-lane``, ``make scan-shift-top``) were not run, and the top's scan stage was not built.
     - Closed for the lane and for the top's synthesized netlist. ``make review-gate-pins-case`` fails on both of its findings. The top's lockup latches and the shift simulation of both levels stay open until the scan stages of the change have run.
   * - C14
     - Three texts still describe the clock gates of release 1.2. The specification (section "Clock gating and scan") says that the gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, while synthesis now inserts the cell directly. The scan chains document (sections "Chains" and "Stitching") gives the lane's six gated branches, six lockup latches and chains of 874 and 875 flops, and says that the top needs no lockup latch because it has no clock gates. The top now has 36 gates, 3 of them on ``pclk``. The comment above ``dont_use`` in ``flow/synth.tcl`` says that clock gates come only from the RTL.
     - minor (document)
     - The sentences and the chain figures should be taken again from the scan stages of the change.
     - Read of the specification, the scan chains document and ``flow/synth.tcl``.
     - Closed. The specification names the inserted gates and the reset folded into their enables, the scan chains document gives the chains, branches and lockup latches of run dev-1.3m at both levels, and the comment in ``flow/synth.tcl`` names the gate pass.
   * - C16
     - With the SRAM wrappers' pin registers loading only with a request, sign-off's register comparison of RTL and netlist fails: 69 registers' next states differ (``u_corr.start_byte``, ``u_rotator.cosine_2``, ``sine_2``, ``phase``, ``step``, ``u_est.acc``), while the gate-level simulation, ``make netlist-compare`` and the wrapper benches agree with the RTL on every cycle. The comparison reports every difference as coming through registers without a partner: the ROM address registers of ``u_rotator`` and ``u_est``, which synthesis moves into the ROMs in release 1.2 too (``u_rotator.index_1[5:0]`` against 14 ``u_rotator.entry`` and 14 numbered ``u_est`` flops). Release 1.2 passes because the comparison also reads the RTL flattened, and that reading moves the same registers. In the flattened reading ``u_score``'s ``write_mask``, which is tied high, folds ``mask_q`` into a constant 1. In the netlist ``mask_q`` is 32 real flops, which with the change load only with a request, never in a reset, and so start at 0 in the comparison, which starts every register without a reset at 0. The macro's ``A_BM`` then differs, the flattened reading fails, and the comparison falls back to the reading whose registers cannot be paired. No random run was made.
     - serious (sign-off)
     - The held input registers also load in every cycle of a reset (``request || !rst_n``), so each leaves a reset with a defined value. The lane's synthesized netlist with it passes the ``rtl`` check with and without the wrapper gates (3,483 of 3,519 registers proved, 36 points on random runs as in release 1.2, run rtl-probe). The layouts of dev-1.3k and dev-1.3l did not close setup; the clock tree stage now delays a gated branch whose captures miss while its launches have time to spare, and run dev-1.3o, with the fix and that stage, closes setup with the PDK's library (+0.064 ns) and signs off at 19.76 mW with ``rtl``, ``bench``, ``gatesim`` and ``mutants`` passing. At the top the 64-bit wrappers hold their registers by their enable on the free clock, since with gates of their own they put hold cells on the statistics update's path (run dev-1.3n).
     - Sign-off's ``rtl``, ``bench``, ``gatesim`` and ``mutants`` checks on the layout of run dev-1.3o; ``make review-sram`` and ``make review-gates`` with release 1.2's wrappers side by side; ``make netlist-compare`` of both levels' synthesized netlists (CI on commit c8c4357).
     - Closed for the lane (run dev-1.3o). Open at the top until its sign-off run with the held wrappers passes ``rtl``.
