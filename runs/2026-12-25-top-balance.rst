Register balance in the top's clock tree
========================================

``make signoff`` on a clean checkout of commit 3b95956 stopped in the top's global-route stage, after 9,843 s, when the incremental route that follows hold repair ended with overflow:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: grt.tcl, 68 GRT-0116
   6_grt: failed after 9843 s (exit code 1)

That failing stage was not run again here. The tree stage of that commit is run dev-1.3o's, whose global route began its setup repair at -1.341 ns over 326 endpoints and was still in its first pass 99 minutes later (run record: Power recovery at the 125 MHz grade, section "The top with held wrappers"). The record of dev-1.3o already pointed at the tree: the top's gated registers took their clock up to 0.73 ns after the mean of all registers and free ones up to 0.61 ns before it, since the tree builder balances the clock gates' pins and not the registers behind them.

The fix
-------

The tree stage now balances the top's registers before it moves any gate or lane. For each clock, the target is the arrival at the 80th percentile of its registers (``balance_quantile``), which is about where the gated registers take their clock. Each clock net whose registers all come more than ``balance_tolerance`` (0.15 ns) early gets buffers of its driver's size between the driver and its loads, taken from the root down, so that a delay high in the tree serves a whole branch. Nets that lead to a lane are left to the gate-skew step. The lane sets no tolerance, and its tree stage gave the same database as before, byte for byte. The stage writes ``reports/5_cts_balance.rpt``:

.. code-block:: text

   clk: 1864 sinks, from 5.188 to 5.998 ns, target 5.826 at quantile 0.80
   delaybuf_136_clk                         1167 sinks, mean -0.536, latest -0.070: 2 cells of sg13g2_buf_2, 0.198 ns later
   clkbuf_1_0_0_clk_regs                     569 sinks, mean -0.361, latest -0.205: 3 cells of sg13g2_buf_8, 0.297 ns later
   ...
   pclk: 89 sinks, from 1.049 to 1.187 ns, target 1.185 at quantile 0.80

Run dev-1.3q (main at 6bf9711 with this change, lane and top built in one folder) put 25 cells on ``clk`` and none on ``pclk``. A first version with the mean as target, tried in the same folder, moved only the earliest branches and left the free registers about 0.4 ns ahead of the gated ones. The arrivals at the slow corner on the tree stage's database, and the same database globally routed without repair (a scratch script: ``global_route``, ``estimate_parasitics -global_routing``, then the worst paths):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Free registers, median
     - Gated registers, median
     - Setup after the tree
     - Global route before repair
   * - target at the mean
     - 5.465 ns
     - 5.862 ns
     - -0.160 / -0.661 ns
     - -2.03 / -242.4 ns
   * - target at the 80th percentile (dev-1.3q)
     - 5.773 ns
     - 5.862 ns
     - -0.276 / -0.505 ns
     - -1.07 / -20.1 ns
   * - the same, on the global routes
     - 5.941 ns
     - 5.978 ns
     -
     -

With the mean as target the worst path at global route ran from ``u_scheduler.u_ctx.read_data[25]`` (clock at 5.685 ns) into ``u_scheduler.owned_valid[1]`` (5.424 ns) through three hold cells of 0.66 to 2.58 ns, one of them driving 0.24 pF.

Run dev-1.3q
------------

The lane was built first and matched dev-1.3o at every stage (final +0.064 ns setup and +0.119 ns hold at the fast corner). Its sign-off run gave SIGNOFF PASS with 29 checks, 19.762 mW, setup +0.145 ns and hold +0.122 ns. The top then went to GDS with the views of that routed lane:

.. list-table::
   :header-rows: 1

   * - Top stage
     - dev-1.3o
     - dev-1.3q
   * - tree: gate skew
     - lanes 0, 1 and 3 moved 0.695, 0.816 and 0.777 ns
     - lanes 0, 1 and 3 moved 0.794, 0.816 and 0.777 ns, ``u_scheduler.clock_gate_7`` 0.125 ns
   * - tree: setup
     - -0.136 / -0.463 ns
     - -0.276 / -0.505 ns
   * - global route: setup repair
     - from -1.341 ns over 326 endpoints, stopped at 99 minutes
     - from -0.845 ns over 68 endpoints (``u_lane1/scan_in[1]``) to -0.463 ns
   * - global route: hold repair
     -
     - 1 endpoint, 1 cell
   * - global route: stage
     -
     - 723 s, no overflow, -0.577 / -0.792 ns, fast hold +0.132 ns
   * - detailed route
     -
     - 669 s, no violation
   * - ECO stage
     -
     - 24 s, nothing to repair
   * - final (flow, PDK Liberty)
     -
     - setup +0.047 ns, fast hold +0.098 ns, 55% utilization

The worst path at global route is the functional path from the scan input ``scan_in[5]`` at the bottom edge to ``u_lane1/scan_in[1]``, 4.6 mm away near the top of lane 1, which the extracted layout meets.

The top's sign-off run (``--record``) passed 29 checks and failed one: ``structure``, ``fail latch: 30 latches not listed under [[allow]] what = "latch": scan_lockup_16_0, ...``. Those are the scan stage's lockup latches between the top's gated branches, which the lane's configuration already allows, and ``signoff/dacnis_acq.toml`` now allows them too. The run gave 94.69 mW (goal at most 99.2), setup +0.081 ns and hold +0.090 ns, with ``rtl``, ``gatesim``, ``mutants``, ``drc`` and ``lvs`` among the passes.

Run dev-1.3r
------------

Run dev-1.3r built both levels again in an empty folder from the content of commit 3745353, whose cts.tcl differs from dev-1.3q's in comments only, and ran ``make signoff`` on them. Every lane stage gave the same database as dev-1.3q, and the top's final DEF is the same byte for byte. The top's tree stage wrote a database that differs from dev-1.3q's in its bytes, with the same reports. ``make signoff`` gave SIGNOFF PASS at both levels (lane 30 checks, top 31, ``record`` among them, with the same figures as dev-1.3q), and the lane power check passed. Of the project checks, stage count, channel widths and four-state simulation pass, and the flat timing check fails. The make that runs the checks stopped there, so clock structure and the scan shift on the routed netlists (all 25 chains) ran in a second make and pass; ``make signoff`` now calls that make with ``-k``. The flat timing misses:

.. code-block:: text

   mode   corner scope     check   slack ns  startpoint -> endpoint
   func   slow  chip      setup     -0.129  u_core_reset.stage2$_DFF_P_/Q -> u_lane1/u_cap1.clock_gate_1/GATE
   func   slow  u_lane3   setup     -0.095  u_core_reset.stage2$_DFF_P_/Q -> u_lane3/u_cap1.clock_gate_1/GATE
   func   fast  chip      hold      -0.011  scan_in[18] -> u_report.rec_beats[81]$_DFFE_PP_/SCD
   shift  fast  chip      hold      -0.011  scan_in[18] -> u_report.rec_beats[81]$_DFFE_PP_/SCD

The setup path leaves the core reset synchronizer at 5.635 ns, passes a 0.68 ns hold cell (``hold9051``) and eight ``sg13g2_buf_8`` repeaters, leaves the top at 8.50 ns, and then takes 2.96 ns inside lane 1 through two ``sg13g2_buf_1`` cells and a NAND gate to the gate of ``u_cap1``'s clock gate, whose clock arrives 0.816 ns later than the tree builder put it, from the gate skew. The top's sign-off run reads the same path on the lane's view and passes it. The hold cell drives the whole output net of ``u_core_reset.stage2``, the reset fanout and a scan hop into ``u_logger.u_log.data_q[31]/SCD`` alike. On the routed top at the fast corner, that hop holds by 0.429 ns and the reset's removal check at ``u_registers.mem_rdata[37]`` by 0.358 ns, both with the cell's 0.257 ns, so without it both would lie under the tree stage's hold margin of 0.3 ns. In the hold path, the input budget of ``scan_in[18]`` counts from ``u_lane0/u_est.store[565]`` at 1.923 ns, the register nearest the mean of every register in the chip, while the top alone counts it from one of its own registers, whose mean arrival at that corner is 2.279 ns in the top's sign-off run. Both misses stand in ``signoff/pending`` (row ``flat_timing``).

The mutant draws left the lane's default 30 (``u_est.u_cg.enable`` held at 1) and control 98 (bit 1 of ``frequency_index + 4`` held at 0), as in earlier runs, and at the top default 27 (``u_lane0.u_peak.negative`` inverted), control 102 (``'state == PEAK'`` held at 1 in ``u_lane0.u_ctx.picked``) and control 104 (``u_report.log_seen`` inverted). Both mutant checks pass their bars (29 of 30 and 19 of 20 in the lane, 29 of 30 and 18 of 20 at the top). No test was added for 102 or 104.

Not checked
-----------

* The failing global route of 3b95956 was not run again, so which cells overflowed there is not known. The link from its long repair to the overflow is read from dev-1.3o's records, not measured.
* Whether a hold cell on the scan hop alone, a smaller lane shift or a margin on the lanes' inputs closes the flat timing was not tried.
* The balance step was tried on one placement. The split of a leaf that feeds both registers and a late gate was written and found no such leaf at the top, and it was left out.
