Dacnis-ACQ specification
========================

Dacnis-ACQ finds the very-low-SNR (VL-SNR) header of DVB-S2X in up to four carriers at a time, measures every carrier it locks to and logs the result for the chip's DMA. It runs on one 115 MHz core clock in IHP SG13G2. Four copies of one hardened lane partition (``acq_lane``) do the acquisition. The top level (``dacnis_acq``) feeds them from the channelizer, hands out carrier contexts, keeps statistics, drains an event log over AXI4-Stream and exposes everything over APB.

This document is the plan. It fixes the signal format, the arithmetic of every unit down to the bit, the clocking and resets, the floorplan and the verification plan. Ports, registers and record formats are in the interface specification (Dacnis-ACQ interface specification).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``dacnis_acq``
     - about 12,000 cells, three 512x64 SRAMs (``u_ctx``, ``u_stats``, ``u_log``), four lanes
   * - Partition
     - ``acq_lane``
     - about 17,000 cells, three 512x32 SRAMs (``u_cap0``, ``u_cap1``, ``u_score``), instances ``u_lane0`` to ``u_lane3``
   * - Core clock
     - ``clk``
     - 8.695 ns (115 MHz), setup uncertainty 0.25 ns, hold 0.05 ns
   * - APB clock
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``, setup uncertainty 0.6 ns
   * - Resets
     - ``rst_n``, ``presetn``
     - active low, synchronized in each domain
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 40 ns with ``scan_en`` and ``test_mode`` at 1

Both SRAM types are the kit's single-port macros with bit mask, ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Each sits in a wrapper (``sram_512x32``, ``sram_512x64``) that ties ``A_DLY`` to 1, holds the BIST port off and registers every macro input and the output at the macro's pins. A request presented in cycle t is sampled by the pin registers at the end of cycle t, performed by the macro at the end of cycle t+1, and its read data is in the output register from cycle t+3 until the next read completes. The slow-corner clock to output of the macro is 6.45 ns, so no logic may sit between the macro and its output register.

Signal format
-------------

The header is 900 pi/2-BPSK symbols, numbered k = 0 to 899. Symbol k is

   s(k) = c(k) * p(k) * j^(k mod 2)

where p(k) is the scrambling sequence (+1 or -1) and c(k) is +1 for the 68 known symbols (k < 68) and the codeword chip for k >= 68. The descrambled reference used by the correlator is r(k) = p(k) * j^(k mod 2), so the known part equals the reference.

Scrambling sequence
   A 15-bit register ``x`` starts at ``15'h4A95``. For each k, the output bit is ``x[0]``, p(k) = 1 - 2 * ``x[0]``, and then ``x`` becomes ``{x[0] ^ x[1], x[14:1]}``. The recurrence is b(k+15) = b(k) xor b(k+1), whose polynomial x^15 + x + 1 is primitive. The first eight values of p are -1, +1, -1, +1, -1, +1, +1, -1.

Codeword
   The MODCOD field is 7 bits. Bits 6 to 1 are the Walsh index i and bit 0 is the polarity q. Chip c (0 to 63) is w(c) = (-1)^(q xor parity(i and c)), and it covers symbols 68 + 13c to 80 + 13c. The codeword is therefore a 64-chip biorthogonal code.

A window is 1,024 consecutive symbols from one carrier, counted from the symbol marked ``sym_start``. The header may start at any window position t0 from 0 to 63. Each symbol is 16 bits, with the signed I value in the high byte and the signed Q value in the low byte.

Lane operation
--------------

A lane captures a window into a free capture buffer, asks the top for the carrier's context, and, when granted, sweeps the window, picks the peak, estimates the carrier if it locked, and reports. At most one granted window is in process in a lane at a time. While it is processed, the other buffer may fill. The units are listed below, and each later section gives a unit's arithmetic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``lane_ingress``
     - Input registers, window capture into the free buffer, time stamp, time base copy
   * - ``lane_ctx``
     - Buffer states, context request and response, sequencing of sweep, estimate and report
   * - ``lane_refgen``
     - Descrambled reference, one value a cycle, passed down a register chain, one stage a datapath
   * - ``lane_rotator``
     - The lane's one complex multiplier with its phase accumulator and cosine and sine table
   * - ``lane_corr``, ``lane_datapath``
     - ``DATAPATHS`` correlators fed by one broadcast rotated symbol, shared squarers and score accumulators
   * - ``lane_peak``
     - Best and second-best score, map sum, lock decision, frequency interpolation
   * - ``lane_est``, ``lane_fwht``
     - Chip sums, fine frequency search with a 64-point Walsh-Hadamard transform, MODCOD, phase and MER
   * - ``lane_report``
     - Result record to the top
   * - ``lane_regs``
     - Configuration registers, counters and score map reads

Capture
~~~~~~~

``sym_ready`` is low during the reset and in the first cycle after it, and high from then on. A symbol is taken in every cycle in which ``sym_valid`` is high. A symbol with ``sym_start`` set begins a window if the lane is enabled and a buffer is free. The lowest-numbered free buffer is used. If no buffer is free, the window is discarded, the dropped-window counter is incremented, and symbols are ignored until the next ``sym_start``. A ``sym_start`` in the middle of a capture restarts the capture in the same buffer and counts the partial window as dropped. The carrier tag of a window is the tag of its start symbol.

Window position p (0 to 1,023) is written into word p / 2 of the buffer, in bits 15:0 for an even p and bits 31:16 for an odd p, using the bit mask, in the cycle after it arrives. The position counter advances only on valid symbols, so gaps in the stream do not change the latency of any symbol. After position 1,023 the buffer is full.

Latency from pin to capture
   Counting every clocked element that a symbol passes from the top's pin, the top's pin register samples it at edge n, the top's register at the lane's pins at n+1, the lane's input register at n+2 and the SRAM wrapper's pin register at n+3, and the macro writes it at edge n+4. That is five clocked elements, the specification's limit, in every lane. No stage is spare.

Time base and time stamp
   The top's time base T is a 48-bit counter that is cleared by the core reset and advances by one every cycle. Each lane keeps a copy L, cleared by the same reset and advanced every cycle, so that L equals T in every cycle. The top drives ``time_sync`` high in exactly the cycles in which T mod 65,536 equals 2. The lane registers ``time_sync``, and in the cycle after the registered pulse it loads L with ``{L[47:16] + L[15], 16'd4}`` instead of L + 1. When L is in step this changes nothing, and it corrects the low bits of a copy that has slipped. The time stamp of a window is T in the cycle in which its start symbol is on the top's ``sym`` pins. At the lane this is L in the cycle in which the start symbol is on the lane's ``sym`` pins, minus 2.

Context
~~~~~~~

When no granted window is in process and a buffer is full, the lane requests the context of the oldest full window's tag. The top answers with grant or refusal. A refused window is released and counted. A granted window is swept, estimated when it locked and est is enabled, and always reported, with or without lock. The lane requests the next context only after the report of the previous granted window has been accepted by the top, so a lane never owns more than one carrier.

Sweep
~~~~~

The sweep tests 64 timing offsets o by 8 frequency hypotheses h against the reference. It runs as passes, one frequency hypothesis and one group of ``DATAPATHS`` offsets each, in this order: for h from 0 to 7, for g from 0 to 64 / ``DATAPATHS`` - 1, pass (h, g) covers the offsets o = g * ``DATAPATHS`` + d, d from 0 to ``DATAPATHS`` - 1. ``DATAPATHS`` must divide 64, so 8 and 16 are the only values in the accepted range of 8 to 24. It is 8. At the first synthesis the lane came to 18,810 cells with 8 datapaths and 22,574 with 16, so 8 is the nearer to the planned 17,000.

Rotation
   Hypothesis h has the frequency f(h) = (2h - 7) * 1,280 in units of 2^-16 cycles per symbol, which is (h - 3.5) * 0.039 cycles per symbol. The symbol at window position p is rotated by the phase phi(p) = -(f(h) * p) mod 2^16, in units of 2^-16 cycle.

Rotator arithmetic
   For an input (x_I, x_Q) of up to 13 bits signed and a phase phi of 16 bits, the table index is a = (phi[15:8] + phi[7]) mod 256, and the table holds C(a) = round(127 cos(2 pi a / 256)) and S(a) = round(127 sin(2 pi a / 256)), rounding halves away from zero. The rotator computes v_I = x_I C - x_Q S and v_Q = x_I S + x_Q C, and outputs (v + 64) >>> 7 on each rail, where >>> is an arithmetic shift. A rotated 8-bit symbol fits 9 bits signed (at most 180 in magnitude), and a rotated chip sum fits 13 bits signed.

Correlation
   In a pass, datapath d at reference index n (0 to 899) takes the rotated symbol z at window position o + n, where o = g * ``DATAPATHS`` + d, and forms u = z * conj(r(n)). For an even n that is u = p(n) * (z_I, z_Q), and for an odd n it is u = p(n) * (z_Q, -z_I). Segment m (0 to 68) covers n = 3 + 13m to 15 + 13m, so segments 5 to 68 are exactly the 64 chips and symbols 0 to 2 are not used. The coherent sum of a segment is C_m = sum of u over the segment (13 bits signed on each rail), its energy is E_m = C_I^2 + C_Q^2, and the score of the candidate is the sum of E_m over the 69 segments. A score is below 2^30. Scores are stored as 32-bit unsigned words at address h * 64 + o of the score map.

Datapath structure
   The correlator is built in transposed form. Each rotated symbol is broadcast to every datapath, and the reference moves down a chain of registers, one a datapath, so datapath d sees reference n one cycle after datapath d - 1 and its segment ends are staggered by one cycle. Symbols at odd window positions enter the broadcast turned by -j, which is exact after the rotator, so a datapath only adds or subtracts. Two shared squarers take the completed coherent sums in turn, one for datapaths 0 to 12 and one for the rest, and each feeds a ring of 30-bit score accumulators past one adder. The arithmetic is exactly that of the definition above.

Widths
   Full-scale 8-bit I and Q give 16-bit rotator products. We round them to 9 bits at the rotator, which keeps the input's own precision, and all later widths follow with no saturation: 13 bits for a coherent sum, 25 bits for a segment energy, 30 bits for a score, 39 bits for the sum of 512 scores. A noise-only window at full scale reaches about 2^27.

Pass timing
   One pass streams the 900 reference positions through the datapaths, so a sweep takes 8 * 64 / ``DATAPATHS`` passes of about 900 + ``DATAPATHS`` cycles. The sweep, from its first buffer read to its last score write, must take at most 480,000 / ``DATAPATHS`` cycles, which is 60,000 at 8 datapaths and 30,000 at 16. The register ``SWEEP_CYCLES`` gives the figure.

Peak picking
~~~~~~~~~~~~

As scores are written, ``lane_peak`` keeps the best score, its address, the second-best score and the 39-bit sum of all 512 scores. A score replaces the best only if it is strictly greater, so the earliest written (lowest address) wins a tie. A score that does not replace the best replaces the second-best if it is strictly greater than it. When a score replaces the best, the old best becomes the second-best.

Lock
   The lane locks when best * 8,192 > threshold * sum, where threshold is the 16-bit register ``LOCK_THRESHOLD`` in units of 1/16, or the carrier's own threshold from its context when that is non-zero (an 8-bit value, also in units of 1/16). The threshold is taken when the window is granted. In words, the best score must exceed threshold times the mean score. The default is 28 (1.75).

Interpolation
   With the best at offset o* and hypothesis h*, ``lane_peak`` reads back s\_- = score(o*, h* - 1) and s\_+ = score(o*, h* + 1) and computes, with s_0 the best and D = 2 s_0 - s\_- - s\_+,

      delta = sign(s\_+ - s\_-) * floor(128 * abs(s\_+ - s\_-) / D)

   in units of 1/256 of a bin. delta is 0 when D is 0, and its magnitude never exceeds 128. The coarse frequency is f_c = f(h*) + 10 * delta in units of 2^-16 cycles per symbol, since a bin is 2,560 units.

   At h* = 0 there is no s\_-, and at h* = 7 no s\_+. The missing neighbour is taken as the mean score, floor(sum / 512), and delta is then kept only when it points inward (positive at h* = 0, negative at h* = 7) and its magnitude is at least 32. Otherwise delta is 0 and f_c is the outer bin's centre. The mean score stands for the noise floor, which the parabola otherwise cancels between the two neighbours. A carrier exactly on an outer centre gives an inward delta of about 31 in this way, since the score a bin away is about 0.39 of the peak, so a smaller or outward delta marks a carrier beyond the centre, where the centre itself is the better estimate. With a zero in place of the missing score the interpolation always pulled such carriers inward, by about 600 units at -10 dB, out of the fine search's reach (Dacnis-ACQ design review, row E1).

Estimation
~~~~~~~~~~

Estimation runs on a locked window when est is enabled. It uses the capture buffer of the window, the rotator, the score map and a store of 64 twelve-bit values as its working store. It must finish within 22,000 cycles.

Chip sums
   The lane reads window positions o* + k for k from 68 to 899, rotates each by phi(k) = -(f_c * k) mod 2^16 (the rotator starts at -(68 f_c)), and forms u(k) = z * conj(r(k)) as in the sweep. The chip sum y(c) is the sum of u(k) over chip c, and each y(c) is written to score map address c as ``{y_I[15:0], y_Q[15:0]}``.

Fine frequency search
   The coarse frequency can be off by up to half a bin at -10 dB, while a coherent decode needs the residual within about 3e-4 cycles per symbol. We therefore search in two stages. The first stage tries f_s = 64 * s for s from -20 to 20, which covers half a bin on each side, and the second tries f_s = F1 + 16 * t for t from -5 to 5 around the first stage's result F1. Frequencies are in units of 2^-16 cycles per symbol, so the final step is 2^-12 cycles per symbol (2.4e-4). The second stage reaches 80 units on each side of F1, because the codeword at 64 units from its true frequency looks much like the codeword with Walsh index bit 5 flipped, at about 0.72 of the full magnitude. Note that a residual of about 1,250 units or more after the coarse frequency is decoded as its half-turn alias. Half a turn a chip (2,520.6 units) multiplies chip c by (-1)^c, which is bit 0 of the index, so the chip sums of a carrier at r with index i are those of a carrier at r - 2,520.6 with index i xor 1, and only the coarse frequency separates them (Dacnis-ACQ design review, row E2).

   At each frequency, chip sum c is rotated by phi = -(f_s * (13c + 40)) mod 2^16, which refers it to the centre of the known part. A 64-point Walsh-Hadamard transform Y(i) = sum over c of y'(c) * (-1)^parity(i and c) then follows, built from three radix-4 stages with c = 16 c2 + 4 c1 + c0. Stage A combines over c0, stage B over c1 and stage C over c2. Each stage forms the four outputs of its group as sum over b of (-1)^parity(a and b) * x(b) for a from 0 to 3, and shifts each result right by one bit arithmetically. Groups are taken in ascending order of 4 times the higher of the other two digits plus the lower, and outputs in ascending a. Stage A writes output a of group (c2, c1) to score map address 128 + 16 c2 + 4 c1 + a, and stage B output a of group (c2, c0) to 192 + 16 c2 + 4 a + c0, both in the chip sums' format, {I[15:0], Q[15:0]}. Stage C's outputs are not stored, and output a of group (c1, c0) is Y(16 a + 4 c1 + c0). After estimation, addresses 128 to 255 hold the stages of the last frequency tried, F1 + 80. For each output of stage C the lane forms the magnitude

      mag = max(abs(Y_I), abs(Y_Q)) + (min(abs(Y_I), abs(Y_Q)) >> 2) + (min(abs(Y_I), abs(Y_Q)) >> 3)

   and its stored value v = mag >> 3. A chip sum is at most 2,353 in magnitude, so mag never exceeds 20,100 and v fits 12 bits (bits 14:3 of mag). The lane keeps the 64 values of v of the previous frequency, so that each output meets the same index's value one step earlier. Note that v is not saturated. With nine bits cut at 511, a strong window's pairs tie at the ceiling far from the carrier, and the first of them wins.

   Both stages compare in the same order, frequency by frequency in ascending s or t, and within a frequency in the order in which stage C produces its outputs. A strictly greater figure replaces the best, so the first of equal figures wins, and a best of zero at the stage's first figure stands until a larger one arrives.

   The first stage scores pairs of neighbouring steps. From s = -19 on, output i at step s has the figure P = v(s - 1, i)^2 + v(s, i)^2, below 2^24, and F1 = 64 s - 32 is the midpoint of the best pair. The pair matters because a carrier halfway between two steps of 64 units turns by 0.41 cycles over the codeword and keeps only 0.75 of its magnitude at either step, which is level with its quarter-turn and sidelobe aliases. The pair's energy is at least 1.05 times the carrier's own energy on frequency wherever it falls between the steps, and at most 0.56 of it for a quarter-turn alias. The first stage's index is not used.

   The second stage compares mag and gives the winning step t* and Walsh index i*.

Walsh index and frequency
   The second stage's winner is refined by a parabola through the winning index's stored values at the steps either side. With m\_- = v(t* - 1, i*), m_0 = v(t*, i*), m\_+ = v(t* + 1, i*) and D = 2 m_0 - m\_- - m\_+, the correction is

      c = sign(m\_+ - m\_-) * floor(8 * abs(m\_+ - m\_-) / D)

   in units of 2^-16 cycles per symbol. c is 0 when t* is -5 or 5, or when D is 0. Since the winner's magnitude is at least that of its index at both neighbouring steps, D is never below abs(m\_+ - m\_-), so abs(c) never exceeds 8. The frequency estimate is f_e = f_c + F1 + 16 t* + c, and the Walsh index is i*. The correction cuts the residual frequency error from 6.5 to 4.2 units RMS at -10 dB (MODCOD error rate study, run C), which keeps the 68 known symbols coherent with the codeword in the pilot pass.

   Of the changes to the search that the MODCOD error rate study tried, the paired first stage, the interpolation at the outer hypotheses and the correction c are used. They need no extra search step. A partner step a quarter turn from the winner and a half-turn check on the known part gained only within the study's 95% intervals, for another search step, two more passes over the known part and four more products, and are not used.

Polarity, phase and MER
   With the Walsh index known, the whole header is known but for its polarity, so it serves as 900 pilots. The lane reads the header again, rotates it by -(f_e * k) mod 2^16 and forms u(k) = z * conj(r(k)). It accumulates three sums: K = sum of u(k) over the known part (k < 68), C = sum of u(k) * (-1)^parity(i* and c) over the chips (c = (k - 68) / 13), and S2 = sum of (u_I^2 + u_Q^2) over all 900 symbols. The polarity q is 1 when C_I * K_I + C_Q * K_Q < 0, and 0 otherwise, and the MODCOD is ``{i*[5:0], q}``. Deciding the polarity here, at the final frequency, keeps the 68 known symbols coherent. S1 = K + C when q is 0 and K - C when q is 1, which is the sum of u(k) * conj(c(k)).

   With N = 900, the signal power is ``|S1|^2 / N^2`` and the error power S2 / N minus that, so the MER is num / den with num = S1_I^2 + S1_Q^2 and den = 900 * S2 - num. The lane reports it in units of 1/16 dB as 3 * (L(num) - L(den)), where L(x) = 16 * msb(x) + the four bits below the most significant set bit (zeros below bit 0), and L(0) = 0. When den is zero or negative the MER is 32,767, and otherwise when num is zero it is -32,768. Note that the factor 3 stands for 10 log10(2) = 3.01 dB an octave. L keeps the four bits below the leading one by truncation, so L(x) / 16 is up to 0.15 below log2(x), and the figure is within about 0.5 dB of the true MER.

   The phase is the angle of S1, in units of 2^-16 cycle, from a CORDIC in vectoring mode. If S1_I < 0, (x, y) = (-S1_I, -S1_Q) and the angle starts at 32,768, otherwise (x, y) = S1 and the angle starts at 0. Then for i from 0 to 13, if y >= 0 the lane sets x = x + (y >>> i), y = y - (x >>> i) and adds A(i) to the angle, and otherwise x = x - (y >>> i), y = y + (x >>> i) and subtracts A(i), where both updates use the old x and y and A(i) = round(65,536 * atan(2^-i) / (2 pi)). The result is taken mod 2^16. Since S1 averages over the header, it is the carrier phase at the header's centre, referred to the first symbol by the estimated frequency. A residual frequency error r moves it by about 449.5 r.

   A rotated symbol's power u_I^2 + u_Q^2 is at most 32,580, so S2 fits 25 bits, K 15 bits signed, S1 19 bits signed, and num and den stay below 2^35. The CORDIC needs 20 bits a rail. Without noise the MER is limited by the residual frequency error of up to about 13 units, to between 10 and 38 dB.

   Without lock, or with est disabled, MODCOD, frequency, phase and MER are reported as zero.

Report
~~~~~~

Every granted window ends with one six-beat record to the top, given in the interface specification. The lane then frees the buffer.

Top level operation
-------------------

``top_ingress``
   Two register stages for every stream, one at the top's pins and one at each lane's pins, with no flow control, since every ``sym_ready`` is high whenever the core is out of reset, from the second cycle after the reset on. It also holds the time base T and drives ``time_sync`` through the same two stages to every lane.

``top_sched``
   Holds 128 carrier contexts in ``u_ctx``, one 64-bit word each at addresses 0 to 127. A context word holds the enable bit, the carrier's lock threshold and its 48-bit due time. The valid bit of each due time and the four owned tags, one for each lane, are flip-flops cleared by the core reset. Requests from the four lanes are served one at a time in round-robin order, starting after the lane whose request was answered last, granted or refused. A request is refused when the carrier is disabled, when another lane owns it, or when its due time is valid and T - due, as a signed 48-bit difference, is negative. A grant makes the lane the owner. A report releases the owner, writes the due time stamp + ``INTERVAL`` back with its valid bit set, and leaves the rest of the word as it was. The due time is added in two registered halves, low 24 bits first, and the sum is registered again before it goes to ``u_ctx``. It therefore takes ``INTERVAL`` as it stood in the cycle before the scheduler picks the report, and a write to ``INTERVAL`` in the pick cycle itself applies to the next report. The stamp is in the second and third beats of a record, which are taken at least three cycles before its last beat, so the sum is final when the write is issued. When it has nothing else to do, the scheduler reads one context after another and clears the valid bit of every due time that has passed. The 128 contexts are scanned within 2^16 cycles whenever fewer than one request and one report arrive every 128 cycles, far below the 2^47 cycles at which the sign of the difference would turn, so a carrier that was off the air for weeks is due at once when it returns.

``top_stats``
   Read-modify-write statistics in ``u_stats``. Addresses 0 to 127 hold each carrier's MER count, sum, minimum and maximum, and addresses 128 to 255 a 128-bin MODCOD histogram over all carriers. Each report whose window was estimated (lock with est enabled) updates its carrier's word and then its MODCOD bin. One update is in flight at a time.

``top_log``
   Event log in ``u_log``, a circular buffer of 512 64-bit entries, drained through a two-entry skid buffer to the AXI4-Stream master. Every report appends one three-beat record while the log is enabled. A record that finds fewer than three free entries is dropped whole and counted, and one that arrives while the log is disabled is neither appended nor counted. The fill level counts entries not yet read from ``u_log``, and up to two more may wait in the skid buffer. The first beat of a record carries a start marker and its length, so that software can find the next record after a torn one. The skid buffer takes two entries whenever it has room, so with ``log_tready`` low from an empty log 171 records are kept (fill 511) and the next one is dropped.

``top_apb``
   APB3 slave in the ``pclk`` domain. Each access crosses to the core domain by a four-phase request and acknowledge handshake with two-stage synchronizers, and the address, write data and read data are held stable in registers while the handshake crosses.

``top_regs``
   Control and status registers, indirect access to the three top SRAMs, and the configuration bus to the lanes.

``top_rpt``
   Round-robin arbiter for the four report buses. It takes a whole record from one lane into a holding register and hands it to the scheduler, the statistics and the log, and takes the next record when all three are done. After a core reset lane 0 is served first.

Shared SRAM ports
   Every SRAM is used by several units. Software access through ``top_regs`` to ``u_ctx``, ``u_stats`` or ``u_log`` is granted only between complete read-modify-write sequences and transfers the 64-bit word in one access through holding registers, so that no update is lost. The order between a software access and an update is free. Either the update or the software access is complete before the other starts.

Resets
------

Each domain has a reset synchronizer, through which both the assertion and the release of the reset pin pass. Every register of the domain therefore enters and leaves reset at a clock edge, and an SRAM access in progress when the reset arrives is performed completely at that edge and no later access follows. The clock must run while the reset pin is low. Every register that drives an SRAM input has either a synchronous reset or none. The lanes' ``rst_n`` is the top's synchronized core reset, so lanes and top leave reset at the same edge. The core domain is in reset from the second ``clk`` edge that samples ``rst_n`` low to the second edge that samples it high. ``sym{i}_ready`` is low from the first of these edges and high from the edge after the second. T is 0 in the first cycle after the reset, so the earliest stamp is 1.

Core reset alone
   Every core register of the top and the lanes is cleared. The four ``sym_ready`` outputs and ``log_tvalid`` are low while the reset is asserted and in the first cycle after it, and no transfer is accepted at any port of the core domain. An APB access that starts while the APB side sees the core in reset completes in its first access cycle with ``apb_pslverr`` set. The APB side sees the core's reset state through a two-stage synchronizer, so this also holds for an access that starts up to 5 ``pclk`` cycles after the core domain leaves reset. An access already crossing when the core reset arrives completes with ``apb_pslverr`` once the handshake returns, and may or may not have been performed. The time base restarts at 0. The owned tags and the due valid bits are cleared, so no carrier is owned and every carrier is due. The SRAM contents stay, except that a read-modify-write cut by the reset is either complete or not done. The log's pointers are cleared, so its content is lost, and a record being sent is torn. Configuration registers return to their reset values.

APB reset alone
   The APB slave returns to idle two ``pclk`` edges after ``presetn`` falls, since the assertion passes its synchronizer. An access whose request had reached the core domain is completed there, and the slave accepts a new access only after the core domain has dropped its acknowledge. The core domain, including every configuration register, is unchanged.

Clock gating and scan
---------------------

Clock gates are the kit's ``sg13g2_slgcp_1``, with ``test_mode`` on the test enable. The estimator, the correlator array and the ingress gate their banks through the ``clock_gate`` wrapper in the RTL. Synthesis adds a gate for every set of at least four flops in a unit that share a clock and an enable, at both levels. Where a synchronous reset has priority over the enable, the reset is folded into the enable, so that the gate also opens in a reset cycle. Every flip-flop is scanned. Each lane has four chains, and the top has four chains on ``clk`` and one on ``pclk``, each of about 600 flip-flops. With ``test_mode`` set, each reset synchronizer is bypassed and the reset comes straight from its pin. In ``shift`` both reset pins are held high, so that shifting through the synchronizer flops never resets the chains.

Floorplan
---------

The lane was sized from its first synthesis at a start utilization of 54%, and its outline of 1,002.24 x 1,016.82 um is frozen since release 1.0. Its height is a whole number of 3.78 um rows and its width a whole number of 0.48 um sites. All its pins are on its west edge in R0, with the symbol group at the north end. The capture buffers sit along the north edge with their pins facing south, next to the ingress at the north-west corner, and the score map sits on the south edge in MX with its pins facing north, beside the peak picker and estimator. The datapath array fills the middle, with the reference generator on its west side. Lanes route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1.

The top is an L of two columns. The left column holds the corner, with the top's logic and SRAMs, two lanes tall, and lanes 0 and 1 stacked above it in R180. A vertical channel, the spine, about 120 um wide, runs east of the left column over the full height. The right column holds lanes 2 and 3 in R0, stacked beside the corner. The channelizer's notch is above lane 3 and east of the spine. The symbol pins sit on the notch's two inner edges next to its inner corner, streams 0 and 1 on the vertical edge and streams 2 and 3 on the horizontal one. Gaps between lanes are at most 40 um, and no top-level signal crosses a lane. ``u_ctx`` sits at the top of the corner with its pins down onto a horizontal channel, the hub, which holds its wrapper and the scheduler. ``u_stats`` sits below that channel, also with its pins down, onto the open middle of the corner where the statistics unit meets the report arbiter, the register file and the log. ``u_log`` sits low near the APB and log pins on the bottom edge with its pins up. Facing ``u_stats`` up into the hub put the statistics update logic on both sides of the macro (run record: hub placement). The top routes signals up to TopMetal1, and TopMetal2 carries its power. The static IR-drop limit of 3% is shared as 1.2% inside a lane and 1.8% at the top.

The derivation of the port budgets and the floorplan figures are in the constraints document (Dacnis-ACQ constraints and floorplan).

Verification plan
-----------------

A Python reference model in ``model/`` generates windows and gives the expected results bit for bit: stored scores, best and second-best, map sum, lock, coarse frequency, chip sums, MODCOD, frequency, phase and MER. It also states how close the estimates come to the true carrier over many windows, and gives the top's expected scheduler decisions, statistics words and log records.

The lane bench plays model windows at several signal-to-noise ratios and frequency offsets into ``acq_lane`` and compares every result with the model. It prints ``FIGURE sweep_cycles`` and ``FIGURE datapaths``. The top bench drives all four streams, the context table, the report path, the log and APB, and resets each domain alone, in mid-traffic, with an access in the first cycle after each reset ends. One of its runs is a sustained workload that measures throughput and gives the activity for power. The design review table (Dacnis-ACQ design review) names the test or run that covers each finding.
