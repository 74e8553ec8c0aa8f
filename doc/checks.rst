Dacnis-ACQ project checks
=========================

The sign-off command judges function, timing, layout and the levels, but four targets of the specification lie outside what it measures. These are the latency from the symbol pins to the capture buffers, the width of the channels around the lanes, clean outputs after reset in a four-state simulation, and the timing of the assembled chip with the lanes as netlists. Each has a short script under ``scripts/``, a make target in ``scripts/checks.mk`` and a bad case under ``tests/cases/``. A script fails with a non-zero exit and a ``FAIL`` line on a finding, and equally on a missing file, a line it cannot read or a tool that crashes or times out.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Holds
     - Bad case
   * - ``stage-count``
     - ``stage_count.py``
     - Five clocked elements from every ``sym{i}_data``, ``_valid`` and ``_start`` bit to the capture macros, in every lane
     - ``stage_count_extra_register.v``
   * - ``channel-widths``
     - ``channel_widths.tcl``
     - No channel beside a lane wider than 40 um, with the lane's utilization reported
     - ``channel_widths_wide_gap.tcl``
   * - ``four-state``
     - ``four_state.py``, ``four_state.sv``
     - No checked output X or Z once reset has acted, at either level
     - ``four_state_unreset_lane.json``, ``four_state_unreset_lane.sv``
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - No negative setup or hold slack at the slow and fast corners, and every loaded net annotated
     - ``flat_timing_uncertainty.sdc``

Pin-to-capture stages
---------------------

The specification counts five clocked elements from the top's ``sym`` pins to the capture write: the top's pin register, the top's register at the lane pins, the lane's input register, the SRAM wrapper's pin register and the macro. ``stage_count.py`` reads the top's and the lane's synthesized netlists into yosys with the kit's Liberty files and builds a graph of net bits for each level. A combinational arc costs nothing, and an arc from a flop's, latch's or clock gate's data pin to its output costs one stage. Clock pins, asynchronous resets and the scan pins (``SCD``, ``SCE``) are not followed, since none of them carries the symbol in functional use.

For every pin bit we take the fewest stages to the lane's input pins, and then through the lane to the ``A_DIN``, ``A_BM``, ``A_WEN``, ``A_MEN`` and ``A_ADDR`` pins of the macros in ``u_cap0`` and ``u_cap1``, adding one for the macro itself. The check passes when that count is exactly 5 to both buffers for every data, valid and start bit in all four lanes, and when no stream reaches another stream's lane. The table it prints gives, per lane and group, the count at the lane pins (2 in every lane), the count at each buffer and the macro pins reached first. For example, a data bit reaches ``A_DIN`` at 5, and valid and start reach ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_BM`` at 5.

The tag is not written to the capture buffers. It stays in the ingress registers of its window, so the tag rows read ``none``, which passes. A tag bit that did reach a capture macro would be held to 5 like the others.

The count is structural. Paths that run on through an SRAM, or leave a lane and come back through the top (the context loop), are not followed, because they carry data that has already been written. The check does not prove that a path is sensitized. It works on any netlist of the two levels, so the placed and final netlists can be counted too (``--top``, ``--lane``).

Lane channels and utilization
-----------------------------

``channel_widths.tcl`` opens the top's placed database in OpenROAD. For each side of each lane it finds the nearest object beyond that side whose extent overlaps it, which is another lane, an SRAM macro of the corner, or an edge of the outline or the notch. The gap to it is the channel width. Every channel must be at most 40 um, and an overlap fails as well. The lane's pin edge faces the spine, which is about 120 um wide by design, so that side is printed but not held to the limit. Lanes in R0 have their pins on the west, lanes in R180 on the east.

The script also sums the area of every instance on the lane's floorplan and placed databases over the core area and prints both beside the 54% that sized the outline at freeze. It holds neither, since the floorplan check holds the frozen outline and a ceiling of 65% at the start.

The corner's standard cells are not obstacles, and nothing is said about the routing inside a channel. The target starts no flow stage. It reads the placed databases that the flow last wrote, because the goal of a make run decides which lane views the top is built with.

Four-state outputs
------------------

``four_state.py`` compiles a level's file list from ``designs/NAME.json`` in Icarus (``iverilog -g2012 -DFUNCTIONAL``) with the bench in ``four_state.sv``. The kit's SRAM models and its clock-gate cell are read from ``$PDK_ROOT`` as libraries, never copied. A compile error, a crash of either tool, a bench that does not finish or a line of output that the script does not know all fail the check.

Each bench holds reset for eight clock cycles and starts checking at the fourth, because the top's reset passes two synchronizer stages. At every falling edge of a port's clock it then checks the outputs below with a reduction XOR (``^value === 1'bx``), which catches X and Z on any width. Note that Icarus 13's ``$isunknown`` is wrong for vectors wider than 32 bits, which is why it is not used.

.. list-table::
   :header-rows: 1

   * - Level
     - Checked in every cycle
     - Checked while their valid is high
   * - ``acq_lane``
     - ``sym_ready``, ``ctx_req_valid``, ``rpt_valid``, ``cfg_ready``, ``scan_out``
     - ``ctx_req_tag`` (``ctx_req_valid``), ``rpt_last`` and ``rpt_data`` (``rpt_valid``), ``cfg_rdata`` (``cfg_ready``)
   * - ``dacnis_acq``
     - ``sym0_ready`` to ``sym3_ready``, ``log_tvalid``, ``scan_out``, ``apb_pready``, ``apb_pslverr``
     - ``log_tdata`` and ``log_tlast`` (``log_tvalid``), ``apb_prdata`` (access phase of a read with ``apb_pready`` high and ``apb_pslverr`` low)

The lane bench idles for 100 cycles, makes four register accesses, sends two full windows of 1,024 symbols, refuses the first context request and grants the second, and runs the sweep for about 1,800 cycles with a few more register reads. The top bench makes 37 APB accesses, among them an enabled context for tags 5 to 8 in ``u_ctx`` and a write and a read of each lane's registers, and then sends one window on every stream. A run takes 3,000 to 4,000 cycles. An access that gets no answer within 200 cycles is also a failure.

The bench reads only SRAM words that it has written, since the kit's model starts with every word unknown. An unknown that never reaches a port is not seen, and the simulation is zero-delay RTL.

Flat timing
-----------

``flat_timing.tcl`` times the assembled chip in OpenSTA, one session per mode and corner (``MODE=func`` or ``shift``, ``CORNER=slow`` or ``fast``). It reads the kit's cell and SRAM Liberty files for the corner (``slow_1p08V_125C``, and ``fast_1p32V_m40C`` with the SRAMs at ``fast_1p32V_m55C``), the lane's and the top's final netlists, and links the top with ``acq_lane`` as a module, without the lane's abstract. By default the netlists and parasitics are the sign-off runs' own (``FLAT_SOURCE=signoff``), so that flat timing and each level's sign-off see the same extraction. The top's SPEF is read once and the lane's once for each instance with ``-path u_laneN``. Then ``constraints/dacnis_acq.sdc`` is read in the session's mode, with ``clock_tree_built`` set unless ``CLOCK_TREE=0``. In ``shift`` the lanes' chains run through the top's scan pins, so the lanes' scan ports are timed as the chip uses them. The loading steps are shared with the next two scripts (``flat_design.tcl``).

The SPEF files are read before the SDC so that the clock arrivals the SDC uses for its port budgets include the wires. They are read only once, because a second read with ``-path`` adds every lane wire's capacitance again (in a trial one path inside a lane came out 2.7 ns slower), and a second read of the top's file alone leaves the nets into the lanes partly annotated.

The check fails on a negative worst setup or hold slack for the chip, on a negative slack among the paths through any lane's pins, on an unannotated driver that has a load, and on any partly annotated driver. It prints the worst path of each kind for the chip and for each lane, writes the full reports to ``build/checks/flat_timing`` as ``MODE_CORNER_CHECK.rpt`` and a short excerpt as ``MODE_CORNER_excerpt.txt``.

Hold across the lane boundary is signed off here and not by the top's own run. The lane's timing views carry one clock-to-output delay for both edges, the late one, so the top reads hold on lane outputs up to 1.7 ns better than the flat chip (run release-1.1, ``lane-ports``).

Lane clocks and views
---------------------

``clock_structure.tcl`` times the same flat chip in ``func`` and reports, for each lane, the slew and the clock arrival at its ``clk`` pin, the arrival at its registers from that pin, and the skew between the lane's port registers and the top registers they exchange data with. It fails on a missing database or netlist, a netlist older than its database, a lane whose ``clk`` pin has no clock, or a lane without paths to the top. Its bad case disconnects ``u_lane2/clk`` (``make clock-structure-case``).

``lane_ports.tcl`` compares the lane's Liberty views with the flat chip, port by port and lane by lane, at slow and fast: the views' clock-to-output delay, or setup and hold at an input, as the top's own timing reads them, against the same figure through the lane's netlist and parasitics. It only reports, and fails on a missing input (``make lane-ports``).

OpenSTA warnings in the flat sessions
-------------------------------------

In run top-debts a session of ``clock-structure`` on the routed release 1.0 build printed 1,367 warnings, and one of ``flat-timing`` (``func``, slow) 1,376. Nearly all of them came from the annotation check in ``flat_design.tcl``. ``report_parasitic_annotation -report_unannotated`` lists 681 drivers, two unused top ports (``apb_paddr[0]`` and ``apb_paddr[1]``) and 679 output pins of the clock tree's dummy loads (``clkload*``, buffers and inverters whose output is left open), 83 in the top and 149 in each lane. For an open pin ``get_nets -of_objects`` returns the string ``NULL`` and not an empty list, so the procedure ``loaded`` went on to ask ``NULL`` for its pins (``Warning 101: object 'NULL' not found``) and for its ports (``Warning 361: net 'NULL' not found``). The count came out at -1 and the driver was correctly taken as unloaded, so no figure depended on it. ``loaded`` now returns at once for ``NULL``. The reports of both corners of ``clock-structure`` and of ``flat-timing`` in ``func`` at slow were the same, byte for byte, with and without the change.

Eight warnings remain in every session, and they are expected.

.. list-table::
   :header-rows: 1

   * - Warning
     - Count
     - Cause
   * - 1655, ``sym_ready not connected to net u_laneN/sym_ready``
     - 2 per lane
     - The top leaves each lane's ``sym_ready`` output open, so the port node of that net in the lane's SPEF has no pin to attach to in the flat netlist. The buffer that drives it is annotated, and the net has no load.

At release 1.1's 8.695 ns the ``func`` sessions also printed warning 1010 (``No common period was found between clocks clk and pclk``), because 8.695 ns and 20 ns have no common multiple within OpenSTA's limit. At 8.000 ns the two clocks repeat every 40 ns, five core cycles and two APB cycles, so OpenSTA finds a default relation and the warning is gone. That relation is 4 ns in each direction (a ``clk`` edge at 16 ns to the ``pclk`` edge at 20 ns, and 20 ns to 24 ns back), and it is still not used. Every path between the two clocks is bounded by ``set_max_delay`` of one core period with ``-ignore_clock_latency``, which takes the place of the relation, and has no hold check. A two-flop crossing timed in OpenSTA with the kit's slow library prints warning 1010 at 8.695 ns and not at 8.000 ns, and with the bound set it is timed against 8.000 ns rather than 4 ns. No flat session of the chip has been run at 8.000 ns yet. A 1010 in such a session would mean that one of the two periods is not the one the SDC is meant to give.

Report stamp bench
------------------

The scheduler adds ``INTERVAL`` to a record's stamp in registers ahead of the write to ``u_ctx`` (Dacnis-ACQ design review, row C1). This is correct only if the stamp, ``rec_beats[79:32]`` in ``top_rpt``'s holding register, is final one edge before ``rec_valid`` rises and holds until the record is released. The sign-off's design check refuses a checker bound inside the design, so ``tb/top_stamp_tb.sv`` tests ``top_rpt`` and ``top_sched`` on their own, with ``sram_512x64`` and the kit's SRAM model read from ``$PDK_ROOT``. ``make bench-stamp`` builds it in Verilator with ``--assert`` and runs it at three seeds.

The bench drives the four report buses with six-beat records, holds ``rpt_valid`` from the first beat to the last as the interface requires, and plays the statistics and the log with ``stats_done`` and ``log_done`` after random delays of up to 40 cycles. Context requests on all four lanes keep the scheduler busy, so that records wait. Stamps are drawn near the carry out of bit 23 and near the wrap at 2^48, and ``INTERVAL`` changes about once every 24 cycles to values near the same carries. Every context is written by software with its enable and threshold bits before the first record.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails with
   * - ``stamp_held``, a concurrent assertion, ``rec_valid |-> $stable(rec_beats[79:32])``
     - ``stamp changed while the record waits in top_rpt``
   * - The record in the holding register equals the six beats its lane sent
     - ``lane N record ..., sent ...``
   * - A record is released only after ``sched_done``, ``stats_done`` and ``log_done``
     - ``record released without ...``
   * - The due time read back by software is the stamp plus one ``INTERVAL`` value held from the cycle before ``rec_valid`` rose to ``sched_done``, and bits 63 and 61:48 are as software wrote them
     - ``context N: due time ...``
   * - Every context request gets a response within 200 cycles, every software access an acknowledge within 400
     - ``no context response``, ``not acknowledged``

The window of accepted ``INTERVAL`` values is wider than the rule in the specification (the cycle before the pick), because the pick is not visible at the ports. In about three quarters of the records ``INTERVAL`` is steady over the whole wait, and there the due time is checked exactly. A run passes when its last lines are the figures and ``stamp bench: pass``, its exit status is 0 and it printed no ``ERROR``. A failed build, a crash, a watchdog of 100 cycles per record, a missing ``verilator`` or a run longer than ``STAMP_SECONDS`` (120 s) all fail the target.

The bad case, ``make bench-stamp-case``, edits a copy of ``top_rpt.sv`` in the build folder with ``tests/cases/bench_stamp_last_beat.sed``. The low word of the stamp then trades places with the last beat in the holding register, so it changes at the edge that raises ``rec_valid``. The target passes only when the bench fails with the assertion's message, and fails when the edit no longer applies.

Lane bench at 16 datapaths
--------------------------

The lane is built at its default of 8 datapaths, and every sign-off run uses that. Above 13 datapaths ``lane_corr`` has a second drain, with its own ring of score accumulators and a selection of the ring that writes each score map word, and no run at 8 reaches that logic. The sign-off's bench check refuses a parameter override in the bench, so ``make bench-lane-16`` writes a copy of ``tb/acq_lane_tb.sv`` into ``build/bench16`` with ``tests/cases/lane_bench_16.sed``. The copy sets ``DATAPATHS_EXPECTED`` to 16 and instantiates the lane with ``DATAPATHS`` at 16. The target fails when the edit leaves the bench as it was or when either line is missing from the copy.

We build the copy in Verilator with the options of the sign-off's bench build (``-DFUNCTIONAL``, ``--x-initial unique``, ``--x-assign unique``, ``-O1``) and ``--assert``. The RTL files come from ``designs/acq_lane.json``, and the kit's SRAM model and its Verilog model of the clock gate cell are read from ``$PDK_ROOT``. The six tests of the bench run with ``+period_ns`` from the design's clock, each within ``BENCH16_SECONDS`` (40 s). A test passes when it exits with status 0, its last line before the figures is ``BENCH PASS`` and it printed no ``MISMATCH``, ``BENCH FAIL`` or Verilator error. A missing tool or file, a failed build, a crash or a time-out fails the target. A run takes about 40 s, most of it the build.

The bench needs no other change. Its sweep limit follows from ``DATAPATHS_EXPECTED`` and comes to 30,000 cycles, the limit at 16 datapaths (Dacnis-ACQ specification, section "Sweep"), while a window that is not estimated takes 29,299 cycles from grant to report. The lane model gives the same scores and reports at 8 and 16 datapaths, so the committed cases serve both.

The bad case, ``make bench-lane-16-case``, edits a copy of ``lane_corr.sv`` with ``tests/cases/lane_corr_write_high_late.sed`` so that drain 1 takes over the score writes one address late. Addresses 13 to 15 of every pass then hold the wrong words. The target runs the ``scores`` test and passes only when it fails with ``MAP_DATA after entry 6: 96 of 512 words differ``, which is three words in each of the 32 passes of the sweep, and it fails when the edit no longer applies.

Symbol-port pin order
---------------------

``scripts/pin_order.tcl`` writes the symbol-port pin order for the channelizer's team (``doc/symbol_pins.rst``) from the placed top: every ``sym`` port from the notch's inner corner outward on each edge, with its layer and offset. It fails when the outline has no inner corner, when a symbol port has no pin or lies off the notch's edges, or when a stream sits on the wrong edge. ``make pin-order`` writes the document, ``make pin-order-check`` (in CI) fails when the committed document differs from what the placed top gives, and ``make pin-order-case`` passes only when the script refuses the lane's database, which has no notch.

Gated netlists against the release RTL
--------------------------------------

Synthesis inserts clock gates that the RTL does not have, so the netlist is compared with the RTL of release 1.2 on the locked benches' own stimulus. ``scripts/netlist_compare.py`` (``make netlist-compare LEVEL=...``, ``scripts/compare.mk``) wraps the renamed RTL and the renamed netlist in a module with the level's name, drives both from the bench and compares every output port on every rising edge of every clock after reset, except ``scan_out``, which the RTL ties low. It runs every test of the level's bench in Verilator, with flop models that update as flops do, and stops at the first differing cycle. The bad case ties one gate's enable low (``tests/cases/netlist_compare_acq_lane.txt``). On the lane's netlist after the clock tree stage of run dev-1.3a it found the registers that the stage had hung behind the estimator's gate (design review row C15).

``make review-gates`` synthesizes ``lane_regs``, ``lane_peak``, ``lane_refgen``, ``top_apb`` and ``top_regs`` with the gate block of ``flow/synth.tcl`` and compares each with its RTL in Icarus with the kit's cell models. The ``lane_peak`` and ``lane_refgen`` benches clear and start those units while the gates over their reset-priority flops are closed, and fail if any such case never happens. ``make review-gates-case`` ties the enable of one ``lane_regs`` gate low and drops the clear from the enable of ``lane_peak``'s sum gate, and passes only when both benches report differing outputs. ``make review-gate-pins`` checks in both levels' synthesized and scan netlists that every gate's ``SCE`` comes from ``test_mode``, that its clock comes from a clock port and that every change of branch in a chain has its lockup latch.

Power by unit
-------------

``scripts/power_breakdown.py`` (``make power-breakdown LEVEL=... SIGNOFF=...``, ``scripts/power.mk``) splits a sign-off run's power table by unit into clock tree, registers, logic and SRAMs, and lists the registers that take every edge while their output changes in under 1% of cycles. It fails when its rows miss sign-off's total by more than 0.5%. ``make power-breakdown-fixture`` and ``make power-breakdown-case`` run it on a generated miniature lane and on cut-short copies of it.

Routed pictures
---------------

``flow/picture.py`` draws a routed level only when its GDS fits the die of the level's final DEF, within 1 um, so that a displaced block is never pictured. ``make picture-case`` shows the refusal on a generated L-shaped die with a block in the notch.

Running the checks
------------------

``make checks`` runs the checks above and ``make checks-cases`` their bad cases. A bad-case target passes only when its check fails with the expected finding (for example ``A_DIN 6``), so a missing file or a crash never counts as a rejection. ``stage-count`` builds both synthesized netlists first. ``channel-widths`` and ``flat-timing`` start no flow stage and must run after the placement and the final stage, respectively. The scripts use at most ``CHECK_THREADS`` threads (3), and write under ``CHECK_BUILD`` (``build/checks``).

.. code-block:: sh

   make stage-count
   make channel-widths channel-widths-case
   MODE=shift CORNER=fast sta -no_init -no_splash -exit scripts/flat_timing.tcl

Last run
--------

Run release-1.1 (``make signoff`` from a clean checkout of commit d4b1553, at the release 1.1 period of 8.695 ns) ran every check on the sign-off runs' own final netlists and parasitics, and all pass. ``stage-count`` counts five in every lane, and ``channel-widths`` passes with 37.80 um channels. It gives the lane's utilization as 61.77% at the floorplan and 65.47% after placement, against the 54% at freeze. ``four-state`` finds no checked output unknown after reset at either level, in 4,053 cycles of the lane and 3,129 cycles and 37 APB accesses of the top. The scan shift simulation flushed all 25 chains of both levels on their routed netlists.

.. list-table::
   :header-rows: 1

   * - Flat timing (ns)
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Chip setup / hold
     - +0.235 / +0.378
     - +2.480 / +0.105
     - +7.331 / +0.378
     - +8.189 / +0.105
   * - Worst setup through a lane
     - +0.235 (``u_lane1``)
     - +3.203 (``u_lane1``)
     - +25.348 (``u_lane1``)
     - +28.008 (``u_lane1``)
   * - Worst hold through a lane
     - +0.501 (``u_lane0``)
     - +0.230 (``u_lane0``)
     - +0.501 (``u_lane0``)
     - +0.230 (``u_lane0``)

The chip's worst setup path in ``func`` at slow now runs through a lane, from ``u_lane1``'s ``u_report.beat[2]`` out on ``rpt_data[12]`` to ``u_report.rec_beats[44]``. In run closure-3 it was the input ``log_tready`` at +0.321 ns.

``clock-structure`` passes at both corners. At slow the top's clock reaches the lanes' ``clk`` pins at 1.887 to 1.924 ns with 0.453 to 0.487 ns of slew, and the lanes' registers 1.876 to 1.886 ns after their pins. At fast the figures are 0.930 to 0.960 ns, 0.227 to 0.271 ns and 0.817 to 0.825 ns. ``lane-ports`` is summed up in the lane abstract document (Dacnis-ACQ lane abstract and budgets, section "Clock pin"). The flat sessions printed only the two expected kinds of OpenSTA warning, 1655 and 1010.

The paragraphs below record the first run, on placed stand-ins.

Run checks-1 on 2026-12-22 read copies of the build taken at 01:07 UTC, with 8 datapaths. The top's netlist and placement came from the RTL of commit dd16fed, and the lane's from the same RTL with ``lane_ctx.sv``, ``lane_est.sv`` and ``lane_rotator.sv`` changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``stage-count``
     - pass
     - 5 to both buffers for all 18 data, valid and start bits in every lane, 2 at the lane pins, tag ``none``. Also 5 on the netlists written from the placed databases.
   * - ``channel-widths``
     - pass
     - Die 2,119.68 x 4,180.68 um, lane 999.84 x 1,016.82 um. Lane 0 to lane 1, lane 2 to lane 3 and lane 3 to the notch 37.80 um, lane 0 to ``u_ctx`` 10.00 um, spine 120.00 um (130.40 um from lanes 2 and 3 to the corner's SRAMs). Start utilization 0.5399, 0.5529 after placement.
   * - ``four-state``
     - pass
     - ``acq_lane`` 4,053 cycles and 2 context requests, ``dacnis_acq`` 3,129 cycles and 37 APB accesses without error, every checked output clean
   * - ``flat-timing``
     - not run
     - No routed databases of both levels yet
   * - the four bad cases
     - rejected
     - ``A_DIN 6`` in all lanes, lane 2 to lane 3 at 57.80 um, ``ctx_req_valid`` and ``cfg_ready`` unknown, setup slack -5.011 ns

With ``lane_est.sv`` as committed in dd16fed, Icarus 13 aborts while elaborating it (an assertion in ``elab_expr.cc`` at line 241), and ``four-state`` fails for both levels. The run above is on the changed file.

The flat timing script has been run only on stand-ins, which were netlists written from both levels' placed databases with parasitics from ``estimate_parasitics -placement`` and ideal clocks (``CLOCK_TREE=0``). Linking, the SPEF reads, the annotation count (24 unannotated drivers, none with a load) and the reports worked at both corners. These figures are not the chip's timing, since the clock tree, hold repair and routing were still to come.

.. list-table::
   :header-rows: 1

   * - Stand-in, ideal clocks
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - Chip
     - -0.261
     - -0.760
     - +2.983
     - -0.316
   * - Through ``u_lane0``
     - +0.550
     - +0.667
     - +5.203
     - +0.243
   * - Through ``u_lane1``
     - -0.261
     - +0.828
     - +4.796
     - +0.308
   * - Through ``u_lane2``
     - -0.039
     - +0.698
     - +4.863
     - +0.255
   * - Through ``u_lane3``
     - +0.750
     - +0.664
     - +5.283
     - +0.242

The worst setup path runs from ``u_lane1/u_ctx.state[4]`` out of the lane and through the scheduler's arbitration to ``u_scheduler.address[3]``. Timed at the top with the lane's placed view, the same path came out at +9.152 ns, with the lane output arriving at -8.617 ns. The view's clock pin carries a 9.42 ns maximum clock tree path from the unbuilt tree, and with that arc set to zero the path came out at -0.273 ns, close to the flat figure. The hold misses are on ``u_ctx``'s ``A_BM`` pins, before any delay cells. The ``shift`` mode is not timed flat.
