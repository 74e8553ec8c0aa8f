Release 1.2 sign-off
====================

Release 1.2 is the 125 MHz grade of the block. The core clock is 8.000 ns in ``func`` at both levels, set once a level as the ``clk`` entry of its design description, and the function, the outlines, the pins and the specification's limits are those of release 1.1. Run dev-1.2 built both levels from the flow, RTL and constraints of commit 928f78d and ran ``signoff run --record`` at both levels, the lane power check, every project check and the scan shift of all 25 chains. Both levels end SIGNOFF PASS at 8.000 ns, the lane with 29 checks and the top with 30.

The first estimate (run record: First timing estimate of the 125 MHz grade) placed and routed the release 1.1 RTL at 8.000 ns and grouped the failing endpoints by class. Four causes were then fixed, each at its cause, and one tried fix was taken out again.

Fixes by class
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Class
     - Cause
     - Fix
     - Result
   * - Lane 1's report outputs into ``u_report.rec_beats`` (top)
     - ``rpt_data`` was a six-way select on the beat counter, 3.5 ns of logic and wire inside the lane before a 2 mm route to the report arbiter
     - ``rpt_data`` from a register beside the lane's pins, loaded a beat ahead (commit 0855bf4, review rows C2 to C7)
     - top at global route -0.393 ns (release 1.1 RTL) to +0.021 ns (run d12); top final +0.274 ns, sign-off +0.335 ns
   * - ``u_peak`` divider side path (lane, global route)
     - global route's setup repair strung 34 rebuffers along one side path (4.4 ns)
     - chained rebuffers removed after every setup repair, at the clock tree and global route too (commit 731bf96)
     - lane at global route -1.145 ns to -0.401 ns (run d12)
   * - Setup lost to hold repair at global route (lane)
     - hold repair and the move of hold cells to their loads came after the stage's last setup repair
     - sizing for setup once the moved cells have their routes (commit 731bf96)
     - part of the step above
   * - Pessimistic global-route estimate (lane)
     - 33% too much wire capacitance, from the pin wires to each gcell's centre and the platform's layer figures (run record: Global-route timing estimate of the lane)
     - layer capacitances fitted to the lane's own extraction (commit 4a4c21b)
     - lane at global route +0.008 ns, with fewer repair buffers (run dev-1.2)
   * - Carry chains (``u_rotator``, ``u_ingress`` stamps), judged on the old estimate
     - read as failing at -0.401 ns at global route
     - Kogge-Stone carries (commit 731bf96), then taken out (commit 4a4c21b)
     - routed, the lane gave +0.273 ns with them (run ks) and +0.303 ns without (run d12), for 0.9% more start utilization, so they are not kept

Every SRAM read lands in the wrapper's ``read_data`` register beside its macro. The macros take 6.75 to 6.81 ns from clock to data at the slow corner, and the wire adds under 2 ps, so what decides a read's slack is how late the macro's clock arrives against the register's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst read
     - Slack (ns)
     - Clock to output (ns)
     - Distance (um)
     - Sign-off slack (ns)
   * - ``u_cap0.u_macro``
     - ``A_DOUT[15]`` to ``read_data[15]``
     - +0.275
     - 6.768
     - 106.8
     - +0.310
   * - ``u_cap1.u_macro``
     - ``A_DOUT[13]`` to ``read_data[13]``
     - +0.397
     - 6.751
     - 55.3
     - +0.431
   * - ``u_score.u_macro``
     - ``A_DOUT[21]`` to ``read_data[21]``
     - +0.490
     - 6.768
     - 53.2
     - +0.524
   * - ``u_logger.u_log.u_macro``
     - ``A_DOUT[41]`` to ``read_data[41]``
     - +0.440
     - 6.791
     - 40.2
     - +0.460
   * - ``u_scheduler.u_ctx.u_macro``
     - ``A_DOUT[28]`` to ``read_data[28]``
     - +0.486
     - 6.813
     - 35.4
     - +0.501
   * - ``u_statistics.u_stats.u_macro``
     - ``A_DOUT[6]`` to ``read_data[6]``
     - +0.353
     - 6.799
     - 38.4
     - +0.384

The slack column comes from one OpenROAD session a level on ``6_final.odb`` with sign-off's slow extraction, the level's SDC in ``func`` and propagated clocks. The last column is sign-off's own figure for the same endpoint, 0.015 to 0.035 ns better. We did not trace that difference, and hold and the other corners of these paths were not timed in this session.

Lane utilization
----------------

The report register adds 32 flops. In the frozen outline of 2,088 sites by 265 rows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Setup at slow, worst / total (ns)
   * - Floorplan (start)
     - 62.09%
     - 
   * - Placement
     - 65.83% (66% with the repair buffers)
     - -0.021 / -0.021
   * - Scan
     - 66%
     - -0.012 / -0.012
   * - Clock tree
     - 69%
     - -0.255 / -0.466
   * - Global route
     - 69%
     - +0.008 / 0
   * - Final
     - 69.44%
     - +0.017 / 0 (flow); +0.230 sign-off

.. code-block:: text

   outline: cells 384208 um2, macros 239160 um2, core 1002.24 x 1001.70 um (2088 sites, 265 rows), die 1002.24 x 1016.82 um, start utilization 0.6209 (0.54 at freeze)
   pass  start utilization 0.6209 at most 0.65 (0.54 sized the outline at freeze)

Global route had no overflow at either level. The top's global route read -0.178 ns on two test outputs, lane 1's ``scan_out`` to the top's ``scan_out[7]`` and ``scan_out[5]``, which the spec's 3.5 ns port budget binds in ``func``. Routed and extracted they pass, and the ECO stage found nothing to repair at either level:

.. code-block:: text

   eco round 0: clean
   eco: repair rounds 0, last: clean

The top's global-route stage took 2,683 s against 1,018 s in run d12, most of it in the electrical repair after the hold moves. We did not look into why.

Stream-out
----------

The first top sign-off of run dev-1.2 failed LVS (``gds/cells``: lanes 0 and 1 a whole lane away from the database). KLayout's DEF reader offsets a block's instance for its orientation only when it finds the block's LEF, which it looks for from the DEF's folder. Release 1.1's relative build folder hid the LEF from it, and ``flow/gds.py`` made up the offset. The absolute build folder of this run let it find the LEF, so the offset was applied twice. The stream-out now takes each block's location from the DEF (commit 928f78d) and gives the same lane placement either way. Because it wrote the lane's GDS again, both sign-off runs were repeated on the new GDS.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_lane``, release-1.1 (8.695 ns)
     - ``acq_lane``, dev-1.2 (8.000 ns)
     - ``dacnis_acq``, release-1.1 (8.695 ns)
     - ``dacnis_acq``, dev-1.2 (8.000 ns)
   * - Synthesized cells (sign-off size check)
     - 21,817
     - 22,039
     - 8,144
     - 8,144
   * - Cell area (um2), final utilization
     - 454,404, 69%
     - 457,987, 69.44%
     - 307,194, 54%
     - 307,699, 54%
   * - Wire length (um)
     - 1,129,722
     - 1,153,565
     - 2,093,905
     - 2,056,833
   * - Global route setup, slow, worst / total (ns)
     - -0.279 / -1.003
     - +0.008 / 0
     - -0.107 / -0.139
     - -0.178 / -0.304
   * - Flow, final: setup at slow / hold at fast (ns)
     - +0.579 / +0.110
     - +0.017 / +0.064
     - +0.206 / +0.105
     - +0.274 / +0.138
   * - Sign-off setup, worst over modes and corners (ns)
     - +0.705
     - +0.230
     - +0.247
     - +0.335
   * - Sign-off hold (ns)
     - +0.127
     - +0.097
     - +0.118
     - +0.174
   * - Power on the bench workload (mW)
     - 23.5
     - 25.76
     - 109.3 (lanes at 22.5)
     - 124.0 (lanes at 25.76)
   * - Static IR drop, worse supply
     - 0.070%
     - 0.080%
     - 0.317%
     - 0.330%
   * - Clock slew at registers, typical (ps)
     - 73.2
     - 77.6
     - 78.6
     - 118.3
   * - DRC deck, LVS, antennas, electrical
     - clean
     - clean
     - clean
     - clean

The flow's own timing of the final lane reads +0.017 ns where sign-off reads +0.230 ns on the same extraction, as in release 1.1 (+0.579 against +0.705 ns). The gap is on deep paths inside ``u_est``, and we did not trace it.

Release run
-----------

Run release-1.2 is ``make signoff`` from a clean checkout of commit 5787680 with an empty build folder and the locked files beside it (1 h 37 min). Its final DEF files equal run dev-1.2's byte for byte at both levels, its sign-off figures and flat timing excerpts are the same, and both sign-off runs end SIGNOFF PASS, the lane with 30 checks and the top with 31, ``record`` passing against ``runs/signoff.csv``. ``signoff run --release`` on that build gives SIGNOFF PASS at both levels, and ``make handoff RUN=release-1.2`` wrote 30 views with a manifest that reads the tree as clean.

Project checks
--------------

Every project check ran on the layouts of run dev-1.2 and passes (``make checks lane-ports scan-shift-final pin-order-check``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func``
     - setup +0.017 ns at slow (chip, inside lane 1 from ``u_est.state[0]`` to ``u_est.u_fwht.hold_i[1][15]``), hold +0.068 ns at fast (inside lane 1, ``u_est.read_q[7]`` to ``u_rotator.x_q_1[7]``)
   * - Flat timing through each lane, slow
     - setup +0.260, +0.061, +0.719 and +0.599 ns (lanes 0 to 3, scan and reset inputs)
   * - Flat timing, ``shift``
     - setup +6.533 ns at slow, hold +0.068 ns at fast
   * - Lane ports against flat
     - every setup figure of the views on the safe side (outputs 0.045 to 0.096 ns, inputs 0.099 to 0.377 ns); early outputs up to 0.111 ns optimistic, so hold across the lane boundary is signed off flat
   * - Clock structure
     - lane alone 1.610 to 2.089 ns from ``clk`` to its 3,507 registers at slow; in the chip 1.715 to 2.203 ns
   * - Stage count, channels, four-state
     - five clocked elements in every lane; 37.80 um; no checked output unknown after reset at either level
   * - Scan shift
     - all 25 chains on the routed netlists (lane 875, 875, 874 and 874 flops; top 458, 458, 457, 457 and 87)
   * - Symbol-port pin order
     - unchanged

Flat timing reads the lane's internal setup 0.213 ns below the lane's own sign-off (+0.230 ns), as the flow's own timing does. Both are OpenROAD sessions on sign-off's extraction, and we did not trace the difference.

What was not run
----------------

The estimator's error rates were not run again, since the RTL of the search is unchanged. The benches are locked and ran as they are in both sign-off runs. Hold and the typical and fast corners of the SRAM reads were only timed in the sign-off runs, not in the session of the table above.
