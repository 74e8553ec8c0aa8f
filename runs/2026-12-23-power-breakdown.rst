Where the power goes at the 125 MHz grade
=========================================

Release 1.2 signs off at 25.76 mW for the lane on its bench's ``test=acquire`` and at 123.99 mW for the top level on ``test=workload``, both at the typical corner in ``func``. The top's figure counts each of the four lanes at the lane's own 25.76 mW, so 20.95 mW of it is the top's own cells and SRAMs. Release 1.3 is meant to lower these figures with clock gating and leaner clock trees, so we need to know where the power goes now, by unit and by kind of cell. Run power-breakdown-1.2 split the sign-off power tables of release 1.2 (commit 5787680) by unit with ``scripts/power_breakdown.py``. The same script will give the after-table on the release 1.3 layouts.

At the lane, 7.42 mW (29%) goes into the clock tree and 11.02 mW (43%) into the registers themselves, against 4.00 mW of logic and 3.32 mW in the three SRAMs. At the top, the clock tree and the registers take 8.85 and 10.59 mW of its own 20.95 mW. Most of this is spent on registers that are clocked on every edge and hardly ever change: 663 of the lane's 3,504 registers and 1,718 of the top's 1,917. Counted with their share of the clock tree, they cost 5.80 mW in each lane and 16.33 mW at the top, 39.6 mW (32%) of the chip's 124 mW when the lanes are taken at their own workload.

How the power is split
----------------------

The script reads the sign-off run's per-instance power table, the activity that the power check used and the final database, whose connectivity a short OpenROAD session writes out (``scripts/power_connectivity.tcl``). Every instance lands in exactly one row, or is shared between rows, by these rules:

- A register, clock gate or SRAM wrapper cell belongs to the unit its name starts with (``u_est``, ``u_scheduler``). The SRAM macros and the four lanes are rows of their own. A lane is counted at the ``macro_mw.acq_lane`` figure of the top's sign-off configuration, as sign-off counts it.
- A clock tree cell (buffer, inverter, delay cell or clock gate on a net traced from a clock port) is shared equally among the clock sinks below it. A dummy load or a diode on a clock net is shared among the sinks of that net. A trunk buffer above a clock gate is therefore shared by every register below the gate, however rarely the gate opens.
- A logic cell goes to the units of the registers, clock gate enables and SRAM inputs that its output reaches through logic, in proportion to their number. When its output reaches none (it drives only ports or lane pins), it goes to the registers and SRAM outputs that reach its inputs. Cells that reach neither way go to ``(other)``. It holds the fill cells and, at the top, 294 buffers and tie cells between ports or ties and lane pins (scan, test and tied inputs), 0.2 uW in all.
- An anonymous register takes the unit that holds most of the registers it drives. At the lane, 14 anonymous flops in ``u_est``'s gated clock land in ``u_est``, and the six scan lockup latches in the unit of the chain they feed. The latches are counted as registers, so the lane has 3,504 registers here against sign-off's 3,498 flops.

A register loads in a cycle when its clock pin toggles, so its load share is the toggle rate of its clock pin over that of its clock port (``clk`` at 2.5e8 toggles/s on both workloads, ``pclk`` at 1e8). For every register we also take the share of cycles in which Q changes, which bounds the useful loads. An idle register is one that takes at least 99.9% of the edges and whose Q changes in under 1% of the cycles.

The script fails on a missing file, report section or tool, an unparsed line, a cell it cannot classify, a register without a clock or without activity, a connectivity dump that crashes or times out, and rows that miss the sign-off total by more than 0.5%. On release 1.2 the rows add up to the sign-off total to within 0.001% at both levels, and the four column totals equal the report's clock, sequential, combinational and macro figures (7.417, 11.022, 4.004 and 3.322 mW at the lane, 8.847, 10.591, 1.339 and 103.212 mW at the top). ``make power-breakdown-fixture`` runs it on a generated miniature lane, and ``make power-breakdown-case`` passes only when the script stops on a cut-short copy of that lane's table and on a connectivity dump without its end line.

Commands
--------

The sign-off folders are those of the release 1.2 build, ``build/signoff/acq_lane`` and ``build/signoff/dacnis_acq`` beside a checkout of commit 5787680, whose ``macro_mw.acq_lane`` is 25.76 as in main. Each run took under 10 s, the connectivity dumps 3 s (lane) and 6 s (top) of that.

.. code-block:: sh

   make -f Makefile -f scripts/power.mk power-breakdown LEVEL=acq_lane SIGNOFF=$RELEASE/build/signoff/acq_lane
   make -f Makefile -f scripts/power.mk power-breakdown LEVEL=dacnis_acq SIGNOFF=$RELEASE/build/signoff/dacnis_acq
   make -f Makefile -f scripts/power.mk power-breakdown-case SIGNOFF=$RELEASE/build/signoff/acq_lane

Lane
----

Run power-breakdown-1.2, lane on ``test=acquire``. Loads and Q changes are shares of the cycles of ``clk``, and the Q changes are averaged over the unit's ungated registers. Idle (mW) holds the idle registers' own power and their share of the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Macro (mW)
     - Total (mW)
     - Registers
     - Ungated (%)
     - Loads (%)
     - Q changes, ungated (%)
     - Idle
     - Idle (mW)
   * - ``u_cap0``
     - 0.419
     - 0.715
     - 0.299
     - 0.000
     - 1.434
     - 107
     - 100.0
     - 100.0
     - 22.0
     - 1
     - 0.009
   * - ``u_cap0.u_macro``
     - 0.199
     - 0.000
     - 0.000
     - 1.245
     - 1.444
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_cap1``
     - 0.412
     - 0.713
     - 0.356
     - 0.000
     - 1.480
     - 107
     - 100.0
     - 100.0
     - 21.1
     - 1
     - 0.010
   * - ``u_cap1.u_macro``
     - 0.153
     - 0.000
     - 0.000
     - 0.988
     - 1.141
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_corr``
     - 1.808
     - 3.254
     - 1.234
     - 0.000
     - 6.296
     - 671
     - 20.4
     - 69.0
     - 11.6
     - 88
     - 0.758
   * - ``u_ctx``
     - 0.135
     - 0.171
     - 0.022
     - 0.000
     - 0.329
     - 33
     - 100.0
     - 100.0
     - 0.0
     - 33
     - 0.307
   * - ``u_est``
     - 1.158
     - 1.607
     - 0.515
     - 0.000
     - 3.281
     - 1,693
     - 0.0
     - 15.8
     - 
     - 0
     - 0.000
   * - ``u_ingress``
     - 0.419
     - 0.632
     - 0.091
     - 0.000
     - 1.142
     - 199
     - 43.7
     - 43.9
     - 16.1
     - 55
     - 0.512
   * - ``u_peak``
     - 0.847
     - 0.929
     - 0.025
     - 0.000
     - 1.802
     - 205
     - 99.5
     - 99.6
     - 0.1
     - 204
     - 1.774
   * - ``u_regs``
     - 0.620
     - 1.028
     - 0.012
     - 0.000
     - 1.661
     - 192
     - 100.0
     - 100.0
     - 0.0
     - 192
     - 1.648
   * - ``u_report``
     - 0.136
     - 0.170
     - 0.001
     - 0.000
     - 0.307
     - 37
     - 100.0
     - 100.0
     - 0.0
     - 37
     - 0.307
   * - ``u_rotator``
     - 0.587
     - 1.229
     - 1.399
     - 0.000
     - 3.215
     - 153
     - 100.0
     - 100.0
     - 35.0
     - 18
     - 0.157
   * - ``u_score``
     - 0.396
     - 0.573
     - 0.049
     - 0.000
     - 1.018
     - 107
     - 100.0
     - 100.0
     - 4.4
     - 34
     - 0.321
   * - ``u_score.u_macro``
     - 0.127
     - 0.000
     - 0.000
     - 1.089
     - 1.216
     - 
     - 
     - 
     - 
     - 
     - 
   * - Total
     - 7.417
     - 11.022
     - 4.004
     - 3.322
     - 25.765
     - 3,504
     - 33.2
     - 50.2
     - 11.6
     - 663
     - 5.804

Two thirds of the lane's registers sit behind its six clock gates, and those gates do their work: ``u_est`` holds 48% of the lane's registers and takes 12.7% of its power, since its 1,693 registers load in 15.8% of the cycles. The other third is ungated, and those 1,164 registers cost 11.32 mW with their clock tree, 5.9 uW of their own and 3.8 uW of tree each, against 1.8 and 1.1 uW for a gated one. ``u_corr`` is the largest unit at 6.30 mW, with its two gates open in 74% (the array) and 46% (the drain ring) of the cycles.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Registers
     - Open (% of cycles)
     - Gate and tree below (mW)
   * - ``u_corr.u_array_gate``
     - 295
     - 73.7
     - 0.739
   * - ``u_corr.g_drain[0].u_ring_gate``
     - 241
     - 45.6
     - 0.390
   * - ``u_est.u_cg``
     - 924
     - 25.4
     - 0.956
   * - ``u_est.u_store_cg``
     - 768
     - 4.2
     - 0.098
   * - ``u_ingress.u_cg0``
     - 56
     - 0.0
     - 0.002
   * - ``u_ingress.u_cg1``
     - 56
     - 0.0
     - 0.002

The clock pins of the three SRAMs take 0.48 mW of tree. Nine ``sg13g2_buf_16`` cells serve ``u_cap0.u_macro``'s clock pin and nothing else (0.198 mW), where ``u_cap1.u_macro`` has one. We did not trace why the tree builder put them there.

Top level
---------

Run power-breakdown-1.2, top level on ``test=workload``. The lanes are counted at 25.76 mW each, and their clock column is the top's tree up to each lane's ``clk`` pin. ``u_apb`` and ``u_apb_reset`` hold the 87 registers on ``pclk``, whose loads and Q changes are shares of the ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Macro (mW)
     - Total (mW)
     - Registers
     - Ungated (%)
     - Loads (%)
     - Q changes, ungated (%)
     - Idle
     - Idle (mW)
   * - ``u_apb``
     - 0.388
     - 0.392
     - 0.003
     - 0.000
     - 0.783
     - 124
     - 100.0
     - 100.0
     - 0.0
     - 124
     - 0.780
   * - ``u_apb_reset``
     - 0.007
     - 0.004
     - 0.000
     - 0.000
     - 0.011
     - 2
     - 100.0
     - 100.0
     - 0.0
     - 2
     - 0.011
   * - ``u_core_reset``
     - 0.009
     - 0.011
     - 0.000
     - 0.000
     - 0.020
     - 2
     - 100.0
     - 100.0
     - 0.0
     - 2
     - 0.020
   * - ``u_ingress``
     - 1.118
     - 2.111
     - 1.320
     - 0.000
     - 4.549
     - 255
     - 100.0
     - 100.0
     - 36.9
     - 56
     - 0.524
   * - ``u_lane0``
     - 0.093
     - 0.000
     - 0.000
     - 25.760
     - 25.853
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_lane1``
     - 0.093
     - 0.000
     - 0.000
     - 25.760
     - 25.853
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_lane2``
     - 0.096
     - 0.000
     - 0.000
     - 25.760
     - 25.856
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_lane3``
     - 0.096
     - 0.000
     - 0.000
     - 25.760
     - 25.856
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_logger``
     - 1.950
     - 2.207
     - 0.001
     - 0.000
     - 4.158
     - 414
     - 100.0
     - 100.0
     - 0.0
     - 414
     - 4.157
   * - ``u_logger.u_log.u_macro``
     - 0.008
     - 0.000
     - 0.000
     - 0.048
     - 0.056
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_registers``
     - 0.994
     - 1.311
     - 0.006
     - 0.000
     - 2.310
     - 243
     - 100.0
     - 100.0
     - 0.0
     - 243
     - 2.305
   * - ``u_report``
     - 0.720
     - 0.826
     - 0.001
     - 0.000
     - 1.546
     - 166
     - 100.0
     - 100.0
     - 0.0
     - 166
     - 1.546
   * - ``u_scheduler``
     - 2.206
     - 2.572
     - 0.008
     - 0.000
     - 4.786
     - 496
     - 100.0
     - 100.0
     - 0.0
     - 496
     - 4.778
   * - ``u_scheduler.u_ctx.u_macro``
     - 0.007
     - 0.000
     - 0.000
     - 0.080
     - 0.087
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``u_statistics``
     - 1.058
     - 1.156
     - 0.000
     - 0.000
     - 2.214
     - 215
     - 100.0
     - 100.0
     - 0.0
     - 215
     - 2.214
   * - ``u_statistics.u_stats.u_macro``
     - 0.005
     - 0.000
     - 0.000
     - 0.045
     - 0.049
     - 
     - 
     - 
     - 
     - 
     - 
   * - Total
     - 8.847
     - 10.591
     - 1.339
     - 103.212
     - 123.989
     - 1,917
     - 100.0
     - 100.0
     - 4.9
     - 1,718
     - 16.334

The top has no clock gate, and only ``u_ingress`` has registers that change often (Q in 36.9% of the cycles on average). Every other unit is idle by our definition in every one of its registers, so the top's registers and their share of the clock tree, 19.04 mW together, are almost all spent on reloading unchanged values. The pin registers of the three 512x64 SRAM wrappers (``data_q``, ``mask_q``, ``read_data``, the address and the enables) are 609 of the idle registers and 6.17 mW.

Registers that take every edge and gain nothing
-----------------------------------------------

Idle registers by unit, with their largest groups (bits of one bus). Both levels, run power-breakdown-1.2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle registers
     - Own power (mW)
     - Clock tree (mW)
     - Largest groups (registers)
   * - Lane ``u_peak``
     - 204
     - 0.928
     - 0.847
     - ``remainder`` (39), ``best`` (30), ``second`` (30)
   * - Lane ``u_regs``
     - 192
     - 1.028
     - 0.620
     - ``cfg_rdata`` (32), ``dropped_count`` (32), ``lock_count`` (32)
   * - Lane ``u_corr``
     - 88
     - 0.412
     - 0.346
     - ``sweep_cycles`` (16), ``cycle_count`` (9), ``write_address`` (9)
   * - Lane ``u_ingress``
     - 55
     - 0.287
     - 0.225
     - ``time_base`` (41), ``position`` (9), ``buffer`` (1)
   * - Lane ``u_report``
     - 37
     - 0.170
     - 0.136
     - ``rpt_data`` (32), ``beat`` (3), ``done`` (1)
   * - Lane ``u_score``
     - 34
     - 0.188
     - 0.133
     - ``mask_q`` (32), ``address_q`` (1), ``enable_q`` (1)
   * - Lane ``u_ctx``
     - 33
     - 0.171
     - 0.135
     - ``threshold`` (16), ``state`` (7), ``buffer_held`` (2)
   * - Lane ``u_rotator``
     - 18
     - 0.087
     - 0.070
     - ``step`` (16), ``phase`` (2)
   * - Lane ``u_cap0``, ``u_cap1``
     - 2
     - 0.013
     - 0.006
     - ``write_q`` (1 each)
   * - Top ``u_scheduler``
     - 496
     - 2.572
     - 2.206
     - ``due_valid`` (128), ``u_ctx.data_q`` (64), ``u_ctx.mask_q`` (64)
   * - Top ``u_logger``
     - 414
     - 2.207
     - 1.950
     - ``log_tdata`` (64), ``spare_data`` (64), ``u_log.data_q`` (64)
   * - Top ``u_registers``
     - 243
     - 1.311
     - 0.994
     - ``mem_rdata`` (64), ``mem_wdata`` (64), ``interval`` (32)
   * - Top ``u_statistics``
     - 215
     - 1.156
     - 1.058
     - ``u_stats.data_q`` (64), ``u_stats.mask_q`` (64), ``u_stats.read_data`` (64)
   * - Top ``u_report``
     - 166
     - 0.826
     - 0.720
     - ``rec_beats`` (153), ``rpt_ready`` (4), ``beat`` (3)
   * - Top ``u_apb``
     - 124
     - 0.392
     - 0.388
     - ``apb_prdata`` (32), ``held_wdata`` (32), ``read_data`` (32)
   * - Top ``u_ingress``
     - 56
     - 0.289
     - 0.235
     - ``time_base`` (41), ``lane_sym_valid`` (4), ``lane_time_sync`` (4)
   * - Top ``u_core_reset``, ``u_apb_reset``
     - 4
     - 0.015
     - 0.016
     - ``stage1``, ``stage2`` (1 each)

Of the lane's 663 idle registers, 576 change in under 0.1% of the cycles and 227 never change on the workload. At the top, 1,683 of the 1,718 change in under 0.1% and 726 never do. ``u_peak``'s search registers and ``u_regs``' counters and read data are the largest waste in the lane, 3.42 mW between them. At the top, ``u_scheduler`` and ``u_logger`` waste 8.94 mW together, with ``u_scheduler.due_valid`` and ``u_report.rec_beats`` the largest single groups. The upper bits of the ``time_base`` counters change rarely by nature, so they are idle by our threshold although the counter as a whole is busy.

What was not measured
---------------------

- Every figure is the sign-off power check's own at the typical corner in ``func``, on one workload per level. The activity comes from a run without cell delays, so glitch power is left out, as the sign-off report notes. No other bench test and no other corner was looked at.
- Inside the top, the lanes are the lane's figure on its own bench, not their activity on the top's workload. The lane's idle registers were not measured on the top's workload.
- The idle power is a bound on what gating these registers could save, not an estimate. A gate, its enable logic and the tree above it would remain, and some of these registers may have to keep loading. No saving was estimated.
- The equal split of a tree cell among the sinks below it is a convention. Weighting by clock pin capacitance, or by how often each gate opens, was not tried and would move trunk power between units.
- The cause of the nine-buffer chain on ``u_cap0.u_macro``'s clock was not traced.
- Leakage is 6.5 uW at the lane and 6.3 uW at the top, and was not studied.
