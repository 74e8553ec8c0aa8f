First timing estimate of the 125 MHz grade
==========================================

Release 1.2 is the release 1.1 RTL built for a core period of 8.000 ns in the same outlines. Run grade-125-estimate takes the lane through global route at commit a8ea65e, whose constraints read the period from each level's design description, and times every setup endpoint within 0.4 ns of failing at the slow corner. The endpoints are then grouped by unit and kind of path, so that we can see which parts of the design need work before the first routed build. The top level was estimated the same way on a build that uses the routed release 1.1 lane's views. Nothing was detailed-routed or extracted at 8.000 ns, so every 1.2 figure here is a global-route estimate.

At global route the lane misses setup by 0.404 ns on 36 endpoints (-4.586 ns in total), all of them on arithmetic inside the lane's units. The top misses by 0.393 ns on 17 endpoints (-3.260 ns), on the lane report and context request buses, the scan outputs and the APB read data. Global route reads the lane pessimistically, by 0.9 to 1.4 ns on internal paths and about 0.35 ns on port paths in release 1.1, so the lane's figure is not its routed figure.

Builds and sessions
-------------------

The lane was built with ``make lane-grt LANE_BUILD=$LANE_BUILD`` from a worktree of a8ea65e. Global route ended with no overflow (Metal2 57.1%, Metal3 46.4%) at 70% utilization. A first top build with ``LANE_VIEW_SOURCE=4_place`` was stopped at global route. Its lane views come from the placed lane with an ideal clock, so they give ``clk`` a capacitance of 3.401 pF and a ``max_clock_tree_path`` of 12.208 ns with a minimum of 0. The clock tree stage padded the top's root with 152 ``delaybuf`` cells to meet that, the registers' clock arrived at 17.190 ns (3.495 ns in release 1.1), and the stage ended at -10.458 ns of setup and -11.253 ns of hold at slow. That build is no estimate. The top was then built again from synthesis to global route with the flow's stage scripts (the commands of ``make top-grt`` without their stamps) and ``LANE_VIEWS`` pointing at a copy of the routed release 1.1 lane's views, which are byte-equal to those in ``build/acq_lane``. Global route had no overflow and the flow's summary reads -0.393 ns (-3.260 ns in total).

Each estimate is one session of ``scripts/endpoint_slack.tcl`` on the stage database, run from the worktree so that the constraints read the 8.000 ns period, followed by ``scripts/endpoint_classes.py`` on its table. A 6_grt database is timed on its global routes (``estimate_parasitics -global_routing`` after ``flow/rc.tcl``), and a stage with an extracted SPEF beside it on that SPEF, read before and after the constraints as ``flow/final.tcl`` does. ``LANE_BUILD`` and ``TOP_BUILD`` are the two build folders, ``LANE_VIEWS`` the copy of the lane views and ``S`` a scratch folder.

.. code-block:: sh

   env LEVEL=acq_lane BUILD=$LANE_BUILD DESIGN=designs/acq_lane.json STAGE=6_grt \
     OUT=$S/lane_grt.tsv READS=$S/lane_reads.tsv openroad -no_init -exit scripts/endpoint_slack.tcl
   python3 scripts/endpoint_classes.py $S/lane_grt.tsv --paths 5 --list $S/lane_paths.txt
   env LEVEL=acq_lane BUILD=$LANE_BUILD DESIGN=designs/acq_lane.json STAGE=6_grt \
     OUT=$S/lane_grt.tsv PATHS=$S/lane_paths.txt openroad -no_init -exit scripts/endpoint_slack.tcl

   env LEVEL=dacnis_acq BUILD=$TOP_BUILD DESIGN=designs/dacnis_acq.json LANE_VIEWS=$LANE_VIEWS STAGE=6_grt \
     OUT=$S/top_grt.tsv READS=$S/top_reads.tsv openroad -no_init -exit scripts/endpoint_slack.tcl

For comparison the same sessions were run on release 1.1's own build in ``build/acq_lane`` and ``build/dacnis_acq`` at 8.000 ns, on ``6_grt.odb`` with its global routes and on ``6_final.odb`` with ``6_final_slow.spef``, and the sign-off timing of release 1.1's layouts at 8.000 ns was read from its per-endpoint tables. Sign-off gives +0.010 ns at the lane and -0.448 ns at the top on those layouts. Every session used four threads and took under 30 s (6 s for the top estimate with its path reports).

Lane
----

Global route, slow corner, run grade-125-estimate. Count is the number of endpoints below 0.4 ns, failing those below 0.

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Failing
     - Worst (ns)
   * - ``u_rotator``: rotation
     - 8
     - 6
     - -0.404
   * - ``u_est``: FWHT read-modify-write on the score map
     - 25
     - 3
     - -0.335
   * - ``u_peak``: sweep writes into best, second and total
     - 13
     - 2
     - -0.275
   * - ``u_est``: level store to squarer
     - 7
     - 3
     - -0.220
   * - ``u_corr``: drains and score rings
     - 10
     - 4
     - -0.168
   * - ``u_peak``: divider and threshold decision
     - 45
     - 4
     - -0.165
   * - ``u_est``: shift-add accumulator
     - 18
     - 7
     - -0.142
   * - ``u_ingress``: time base and window stamps
     - 16
     - 4
     - -0.138
   * - ``u_est``: chip sums
     - 6
     - 2
     - -0.052
   * - ``u_est``: pilot power
     - 4
     - 1
     - -0.015
   * - ``u_est``: rotation setup
     - 3
     - 0
     - +0.026
   * - ``u_regs``: configuration inputs (``cfg_*``)
     - 44
     - 0
     - +0.056
   * - ``u_report``: report outputs (``rpt_*``)
     - 23
     - 0
     - +0.065
   * - ``u_regs``: status counters
     - 2
     - 0
     - +0.094
   * - ``u_est``: squares to paired figure
     - 2
     - 0
     - +0.145
   * - ``u_cap0``: SRAM read (``A_DOUT``)
     - 25
     - 0
     - +0.369
   * - ``u_score``: SRAM read (``A_DOUT``)
     - 2
     - 0
     - +0.378
   * - ``u_cap1``: SRAM read (``A_DOUT``)
     - 6
     - 0
     - +0.393
   * - other
     - 0
     - 0
     - 

Every failing lane path is a register-to-register path inside one unit, 25 to 49 cells deep, with at most four buffers apart from the ``u_peak`` chain below. None of them has a long wire. Synthesis maps with ABC against the full 8,000 ps with a fixed load and no wires, so the long adders and squarers were mapped with no room for the wires that global route then adds. The five worst endpoints of each failing class, from ``--paths 5``:

.. code-block:: text

   u_rotator: rotation
     -0.4039  u_rotator.cosine_2[1]$_DFF_P_/Q -> u_rotator.out_i[12]$_DFF_P_/D
     -0.3541  u_rotator.cosine_2[1]$_DFF_P_/Q -> u_rotator.out_i[11]$_DFF_P_/D
     -0.2131  u_rotator.cosine_2[1]$_DFF_P_/Q -> u_rotator.out_i[8]$_DFF_P_/D
     -0.2034  u_rotator.x_i_2[3]$_DFF_P_/Q -> u_rotator.out_q[12]$_DFF_P_/D
     -0.1809  u_rotator.cosine_2[1]$_DFF_P_/Q -> u_rotator.out_i[10]$_DFF_P_/D
   u_est: FWHT read-modify-write on the score map
     -0.3345  u_est.transform_valid$_DFF_PN0_/Q -> u_est.u_fwht.hold_i[1][15]$_DFFE_PP_/D
     -0.0569  u_est.state[2]$_DFF_PN0_/Q -> u_est.u_fwht.hold_q[1][15]$_DFFE_PP_/D
     -0.0181  u_est.state[2]$_DFF_PN0_/Q -> u_est.u_fwht.hold_q[3][15]$_DFFE_PP_/D
     +0.0284  u_est.state[2]$_DFF_PN0_/Q -> u_est.u_fwht.hold_i[2][15]$_DFFE_PP_/D
     +0.0526  u_est.state[2]$_DFF_PN0_/Q -> u_est.u_fwht.hold_q[2][15]$_DFFE_PP_/D
   u_peak: sweep writes into best, second and total
     -0.2750  u_corr.writing$_DFFE_PN0P_/Q -> u_peak.total_low[29]$_SDFFE_PP0P_/D
     -0.1103  u_corr.writing$_DFFE_PN0P_/Q -> u_peak.total_carry$_SDFF_PP0_/D
     +0.0283  u_corr.writing$_DFFE_PN0P_/Q -> u_peak.total_low[27]$_SDFFE_PP0P_/D
     +0.1369  u_corr.writing$_DFFE_PN0P_/Q -> u_peak.total_low[26]$_SDFFE_PP0P_/D
     +0.2968  u_corr.writing$_DFFE_PN0P_/Q -> u_peak.best_offset[1]$_DFFE_PN0P_/D
   u_est: level store to squarer
     -0.2195  u_est.store[764]$_DFF_P_/Q -> u_est.square_earlier[22]$_SDFF_PP0_/D
     -0.0212  u_est.level[2]$_DFF_P_/Q -> u_est.square_now[22]$_SDFF_PP0_/D
     -0.0081  u_est.store[764]$_DFF_P_/Q -> u_est.square_earlier[21]$_SDFF_PP0_/D
     +0.0267  u_est.level[2]$_DFF_P_/Q -> u_est.square_now[20]$_SDFF_PP0_/D
     +0.0461  u_est.level[2]$_DFF_P_/Q -> u_est.square_now[21]$_SDFF_PP0_/D
   u_corr: drains and score rings
     -0.1682  u_corr.g_drain[0].drain_q[0]$_DFF_P_/Q -> u_corr.g_drain[0].energy[24]$_DFF_P_/D
     -0.1311  u_corr.g_drain[0].drain_q[0]$_DFF_P_/Q -> u_corr.g_drain[0].energy[23]$_DFF_P_/D
     -0.1188  u_corr.g_drain[0].drain_q[0]$_DFF_P_/Q -> u_corr.g_drain[0].energy[22]$_DFF_P_/D
     -0.0913  u_corr.u_refgen.low_first$_DFF_PN0_/Q -> u_corr.g_drain[0].ring[239]$_DFF_P_/D
     +0.0159  u_corr.u_refgen.low_first$_DFF_PN0_/Q -> u_corr.g_drain[0].ring[237]$_DFF_P_/D
   u_peak: divider and threshold decision
     -0.1645  u_peak.best_hyp[0]$_DFFE_PN0P_/Q -> u_peak.remainder[2]$_DFFE_PP_/D
     -0.1233  u_peak.best_hyp[0]$_DFFE_PN0P_/Q -> u_peak.remainder[28]$_DFFE_PP_/D
     -0.1098  u_peak.best_hyp[0]$_DFFE_PN0P_/Q -> u_peak.remainder[27]$_DFFE_PP_/D
     -0.0810  u_peak.best_hyp[0]$_DFFE_PN0P_/Q -> u_peak.total_low[28]$_SDFFE_PP0P_/D
     +0.0737  u_peak.remainder[19]$_DFFE_PP_/Q -> u_peak.remainder[6]$_DFFE_PP_/D
   u_est: shift-add accumulator
     -0.1421  u_est.mac_phase[1]$_DFFE_PN0P_/Q -> u_est.acc[29]$_DFFE_PN0P_/D
     -0.1287  u_est.mac_phase[1]$_DFFE_PN0P_/Q -> u_est.acc[32]$_DFFE_PN0P_/D
     -0.1054  u_est.mac_phase[1]$_DFFE_PN0P_/Q -> u_est.acc[31]$_DFFE_PN0P_/D
     -0.0983  u_est.mac_phase[1]$_DFFE_PN0P_/Q -> u_est.acc[34]$_DFFE_PN0P_/D
     -0.0407  u_est.mac_phase[1]$_DFFE_PN0P_/Q -> u_est.acc[20]$_DFFE_PN0P_/D
   u_ingress: time base and window stamps
     -0.1378  u_ingress.time_base[2]$_DFF_PN0_/Q -> u_ingress.window_stamp0[46]$_DFF_PN0_/D
     -0.1357  u_ingress.time_base[2]$_DFF_PN0_/Q -> u_ingress.window_stamp0[47]$_DFF_PN0_/D
     -0.1350  u_ingress.time_base[2]$_DFF_PN0_/Q -> u_ingress.window_stamp1[47]$_DFF_PN0_/D
     -0.1345  u_ingress.time_base[2]$_DFF_PN0_/Q -> u_ingress.window_stamp1[46]$_DFF_PN0_/D
     +0.0092  u_ingress.time_base[2]$_DFF_PN0_/Q -> u_ingress.time_base[47]$_DFF_PN0_/D
   u_est: chip sums
     -0.0520  u_est.modcod[5]$_DFFE_PN0P_/Q -> u_est.sum_i[19]$_DFFE_PP_/D
     -0.0375  u_est.shift[0]$_SDFF_PN0_/Q -> u_est.sum_q[19]$_DFFE_PP_/D
     +0.0871  u_est.modcod[5]$_DFFE_PN0P_/Q -> u_est.sum_i[18]$_DFFE_PP_/D
     +0.2642  u_est.modcod[5]$_DFFE_PN0P_/Q -> u_est.sum_i[17]$_DFFE_PP_/D
     +0.2679  u_est.shift[0]$_SDFF_PN0_/Q -> u_est.sum_q[18]$_DFFE_PP_/D
   u_est: pilot power
     -0.0149  u_rotator.out_i[0]$_DFF_P_/Q -> u_est.square_value[14]$_DFF_P_/D
     +0.1506  u_est.power[0]$_SDFFE_PP0P_/Q -> u_est.power[24]$_SDFFE_PP0P_/D
     +0.2521  u_rotator.out_i[0]$_DFF_P_/Q -> u_est.square_value[13]$_DFF_P_/D
     +0.3332  u_est.power[0]$_SDFFE_PP0P_/Q -> u_est.power[23]$_SDFFE_PP0P_/D

Rotation and the squarers
   ``u_rotator.out_i[12]`` takes the product and sum of the rotation in one cycle, 45 cells and 7.815 ns of data path after a launch clock of 1.940 ns. ``u_est.square_earlier[22]`` is the 12x12 squarer of the oldest level (41 cells), which was also release 1.1's worst path at global route. ``u_corr``'s drains square and add in one cycle (38 cells), and the pilot power squares the rotator's output in the cycle it arrives (33 cells). These need either a second stage or faster carries. At a8ea65e the top maps its carries as Kogge-Stone (``adder_choice``) and the lane uses the default Brent-Kung. Commit 731bf96, which came after this build, gave the lane Kogge-Stone carries too, and 4a4c21b took them out again once the routed lane showed no gain from them (+0.273 ns with, +0.303 ns without) and the global-route estimate was found pessimistic (run record: Global-route timing estimate of the lane).

   .. code-block:: text

      Fanout      Cap     Slew    Delay     Time   Description
           5    0.053    0.197    0.517    2.456 ^ u_rotator.cosine_2[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                          0.067    0.000    9.755 ^ u_rotator.out_i[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.352   data required time
                                           -0.404   slack (VIOLATED)

FWHT select and the running total
   ``u_est.transform_valid`` drives the butterfly's add or subtract select through two ``buf_1`` cells with fanouts of 7 and 8, and the 16-bit sum behind it is a carry chain with 19 ``nand2`` cells in a row. In ``u_peak`` the correlator's write strobe ``u_corr.writing`` reaches the 30-bit running total through 40 cells. Registering each select a cycle ahead would take the control off these paths, as was done for the estimator's adder controls before (run record: rebuffer chains, trial at 16 datapaths).

   .. code-block:: text

           5    0.061    0.396    0.603    2.520 ^ u_est.transform_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           7    0.032    0.214    0.369    2.889 ^ place4114/X (sg13g2_buf_1)
           8    0.039    0.252    0.343    3.232 ^ place4113/X (sg13g2_buf_1)
                          0.182    0.001    9.560 ^ u_est.u_fwht.hold_i[1][15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           -0.334   slack (VIOLATED)

Rebuffer chain in the divider
   The divider's worst path from ``u_peak.best_hyp[0]`` runs through 32 ``sg13g2_buf_1`` cells in series, ``rebuffer9369`` to ``rebuffer9338``, which take 4.441 ns of its 7.489 ns. They are not in ``5_cts.odb``. The global route stage's setup repair added them (342 buffers in all, ending at -0.294 ns by its own count). At a8ea65e ``flow/place.tcl`` removes chained rebuffers after its first repair, but ``flow/grt.tcl`` does not. Commit 731bf96, which came after this build, calls the removal after the setup repairs of the clock tree and global route stages as well. The four failing endpoints of this class all start at ``best_hyp[0]``.

   .. code-block:: text

           2    0.014    0.088    0.393    2.299 ^ u_peak.best_hyp[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
           1    0.008    0.066    0.160    4.143 ^ rebuffer9369/X (sg13g2_buf_1)
           1    0.005    0.045    0.111    8.425 ^ rebuffer9338/X (sg13g2_buf_1)
                          0.141    0.000    9.395 v u_peak.remainder[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           -0.165   slack (VIOLATED)

Accumulator, sums and stamps
   ``u_est.acc`` (44 cells from ``mac_phase[1]``) and the chip sums (49 cells from ``modcod[5]``) are wide adds whose operand select comes from those registers. The window stamps take the 48-bit time base's increment carry (25 cells, mostly ``nand4`` and ``nor3``) in the same cycle as the capture. All three classes miss by less than 0.15 ns at global route.

Top level
---------

Global route, slow corner, run grade-125-estimate, top built with the routed release 1.1 lane's views.

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Failing
     - Worst (ns)
   * - ``u_scheduler``: lane context requests (``u_laneN/ctx_req_*``)
     - 9
     - 1
     - -0.393
   * - test ports (``scan_*``)
     - 12
     - 5
     - -0.354
   * - ``u_report``: lane report outputs (``u_laneN/rpt_*``)
     - 98
     - 9
     - -0.346
   * - ``u_apb``: APB slave and its crossing
     - 23
     - 2
     - -0.204
   * - ``u_logger``: log stream (``log_t*``)
     - 53
     - 0
     - +0.058
   * - ``u_statistics``: record into the statistics update
     - 7
     - 0
     - +0.100
   * - ``u_statistics``: sequencer
     - 3
     - 0
     - +0.117
   * - ``u_statistics``: read-modify-write of ``u_stats``
     - 3
     - 0
     - +0.222
   * - ``u_statistics.u_stats``: SRAM read (``A_DOUT``)
     - 8
     - 0
     - +0.271
   * - ``u_registers``: register file and SRAM access
     - 6
     - 0
     - +0.360
   * - ``u_scheduler``: due check on the time base
     - 1
     - 0
     - +0.379
   * - other
     - 0
     - 0
     - 

The recovery checks, which the table leaves out, are at +0.281 ns (``u_core_reset.stage2`` to ``u_ingress.time_base[27]``). The crossing paths between ``pclk`` and ``clk`` themselves are far from failing (+5.941 ns from ``pclk``, +6.663 ns back), and the ``u_apb`` class holds only ``clk`` paths into the crossing's read data register and its ``busy`` flag. The five worst endpoints of each failing class:

.. code-block:: text

   u_scheduler: lane context requests (u_laneN/ctx_req_*)
     -0.3926  u_lane1/ctx_req_valid -> u_scheduler.address[0]$_DFFE_PN0P_/D
     +0.1434  u_lane1/ctx_req_valid -> u_scheduler.address[6]$_DFFE_PN0P_/D
     +0.2236  u_lane1/ctx_req_valid -> u_scheduler.address[3]$_DFFE_PN0P_/D
     +0.2349  u_lane1/ctx_req_valid -> u_scheduler.address[4]$_DFFE_PN0P_/D
     +0.2705  u_lane1/ctx_req_valid -> u_scheduler.address[1]$_DFFE_PN0P_/D
   test ports (scan_*)
     -0.3543  u_lane1/scan_out[0] -> scan_out[4]
     -0.1984  u_lane0/scan_out[3] -> scan_out[3]
     -0.1217  u_lane0/scan_out[2] -> scan_out[2]
     -0.0476  u_lane0/scan_out[0] -> scan_out[0]
     -0.0055  u_lane1/scan_out[3] -> scan_out[7]
   u_report: lane report outputs (u_laneN/rpt_*)
     -0.3463  u_lane1/rpt_data[29] -> u_report.rec_beats[157]$_DFFE_PP_/D
     -0.3429  u_lane1/rpt_data[29] -> u_report.rec_beats[125]$_DFFE_PP_/D
     -0.2586  u_lane1/rpt_data[29] -> u_report.rec_beats[29]$_DFFE_PP_/D
     -0.2348  u_lane1/rpt_data[29] -> u_report.rec_beats[93]$_DFFE_PP_/D
     -0.1854  u_lane0/rpt_data[25] -> u_report.rec_beats[89]$_DFFE_PP_/D
   u_apb: APB slave and its crossing
     -0.2039  u_registers.address[9]$_DFFE_PP_/Q -> u_apb.read_data[10]$_DFFE_PP_/D
     -0.1110  u_registers.address[9]$_DFFE_PP_/Q -> u_apb.read_data[11]$_DFFE_PP_/D
     +0.0736  u_registers.address[9]$_DFFE_PP_/Q -> u_apb.read_data[4]$_DFFE_PP_/D
     +0.0959  u_registers.address[9]$_DFFE_PP_/Q -> u_apb.read_data[2]$_DFFE_PP_/D
     +0.1006  u_lane0/cfg_ready -> u_apb.read_data[29]$_DFFE_PP_/D

Lane buses into the hub
   The report and context request classes are the lane outputs that cross the top to the hub, and ``u_lane1`` is the worst lane in both, as it was at sign-off in release 1.1. The lane's view gives ``rpt_data[29]`` 4.991 ns after the lane's ``clk`` pin, which the top's tree reaches at 2.744 ns, and the route from the pin to ``u_report`` then takes 3.577 ns through eight buffers. ``ctx_req_valid`` leaves the lane after 2.674 ns, but its decode into ``u_scheduler.address[0]`` runs 5.910 ns through 17 cells, ten of them buffers on the wire up to the hub. A register stage beside the lanes' pins on these buses, or the first decode of ``ctx_req_valid`` moved next to them, are the two candidates. The lane views here are release 1.1's, so these figures will move with the 1.2 lane's views.

   .. code-block:: text

           1    0.013    0.096    4.991    7.735 ^ u_lane1/rpt_data[29] (acq_lane)
           1    0.175    0.560    0.669   10.035 ^ place3274/X (sg13g2_buf_2)
                          0.066    0.000   11.312 ^ u_report.rec_beats[157]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           10.965   data required time
                                           -0.346   slack (VIOLATED)

Scan outputs
   ``u_lane1/scan_out[0]`` reaches ``scan_out[4]`` 3.322 ns after the lane's clock pin and then crosses the top through 11 buffers, against the 3.5 ns output budget of the function mode. Release 1.1 failed sign-off at 8.000 ns on the same path (-0.317 ns). The data on these ports only matters in shift, where the budget is 10 ns of 40 ns, so this is a question for the constraints rather than the layout.

APB read data
   ``u_registers.address[9]`` fans out through 15 buffers to the read multiplexer and on to ``u_apb.read_data[10]``, and the capture clock is 0.415 ns earlier than the launch (0.264 ns of it comes back as reconvergence pessimism). The crossing holds the read data while the acknowledge goes to ``pclk``, so one more register stage in ``u_registers`` costs only a ``clk`` cycle on each access.

SRAM reads
----------

The worst read path of each macro runs from its ``A_DOUT`` pin straight into the wrapper's ``read_data`` register, with no logic between. The distance is the Manhattan distance between the centres of the ``A_DOUT`` pin and the register's ``D`` pin. The lane's three macros stand for all 12 of the chip, since the four lanes are copies of one layout. The release 1.1 columns are at 8.000 ns on its final layout, in the flow's timing of the extracted SPEF (run grade-125-estimate) and in the sign-off timing.

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst read, 1.2 at global route
     - Slack (ns)
     - Distance (um)
     - Worst read, 1.1 final
     - Slack, flow / sign-off (ns)
     - Distance (um)
   * - ``u_cap0.u_macro``
     - ``A_DOUT[12]`` to ``read_data[12]``
     - +0.369
     - 46.0
     - ``A_DOUT[11]`` to ``read_data[11]``
     - +0.360 / +0.391
     - 133.9
   * - ``u_cap1.u_macro``
     - ``A_DOUT[17]`` to ``read_data[17]``
     - +0.393
     - 60.7
     - ``A_DOUT[11]`` to ``read_data[11]``
     - +0.389 / +0.420
     - 139.0
   * - ``u_score.u_macro``
     - ``A_DOUT[1]`` to ``read_data[1]``
     - +0.378
     - 126.3
     - ``A_DOUT[3]`` to ``read_data[3]``
     - +0.400 / +0.431
     - 106.1
   * - ``u_logger.u_log.u_macro``
     - ``A_DOUT[54]`` to ``read_data[54]``
     - +0.472
     - 43.2
     - ``A_DOUT[63]`` to ``read_data[63]``
     - +0.445 / +0.466
     - 46.1
   * - ``u_scheduler.u_ctx.u_macro``
     - ``A_DOUT[45]`` to ``read_data[45]``
     - +0.487
     - 43.3
     - ``A_DOUT[4]`` to ``read_data[4]``
     - +0.491 / +0.501
     - 218.8
   * - ``u_statistics.u_stats.u_macro``
     - ``A_DOUT[59]`` to ``read_data[59]``
     - +0.271
     - 55.7
     - ``A_DOUT[56]`` to ``read_data[56]``
     - +0.323 / +0.354
     - 88.2

The slack hardly depends on the distance (``u_ctx`` reads 218.8 um at +0.491 ns) or on the parasitics, because the macro's clock-to-output delay at the slow corner is 6.75 to 6.83 ns of the 8.000 ns period and the wire into the register adds only a few picoseconds. What is left is the skew between the macro's ``A_CLK`` and the register's clock and the register's setup time. ``u_stats`` is the lowest because the tree reaches its ``A_CLK`` at 4.032 ns but the ``read_data`` register's clock at 3.533 ns, and only 0.173 ns of that 0.499 ns comes back as reconvergence pessimism.

.. code-block:: text

                      0.096    0.013    1.981 ^ u_score.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1    0.033    0.104    6.815    8.796 ^ u_score.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                      0.078    0.005    8.801 ^ u_score.read_data[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        0.378   slack (MET)

Global route against the routed layout
--------------------------------------

The lane's -0.404 ns at global route is not near a routed figure. Release 1.1's lane was timed at 8.000 ns on its global route and on its final layout, and no stage after global route repairs timing in the lane, so both databases hold the same cells apart from antenna diodes. On that netlist the worst endpoint reads -0.974 ns at global route, -0.116 ns on the final layout in the flow's timing and +0.010 ns at sign-off. Across the 1,216 endpoints that both sessions list below 3 ns, the final layout reads 0.525 ns higher in the median (0.254 to 0.713 ns between the quartiles). On ``u_est.square_earlier[22]`` the store flop's output net reads 0.144 pF at global route against 0.120 pF extracted, and the data path takes 8.180 ns against 7.140 ns.

Worst slack by class at 8.000 ns, slow corner (ns). The release 1.1 columns come from run grade-125-estimate and from the sign-off timing of release 1.1's layouts.

.. list-table::
   :header-rows: 1

   * - Lane class
     - 1.1, global route
     - 1.1, final, flow
     - 1.1, sign-off
     - 1.2, global route
   * - ``u_rotator``: rotation
     - -0.689
     - +0.153
     - +0.499
     - -0.404
   * - ``u_est``: FWHT read-modify-write on the score map
     - -0.644
     - -0.025
     - +0.261
     - -0.335
   * - ``u_peak``: sweep writes into best, second and total
     - -0.752
     - -0.022
     - +0.249
     - -0.275
   * - ``u_est``: level store to squarer
     - -0.974
     - +0.048
     - +0.399
     - -0.220
   * - ``u_corr``: drains and score rings
     - -0.714
     - +0.046
     - +0.382
     - -0.168
   * - ``u_peak``: divider and threshold decision
     - -0.730
     - +0.047
     - +0.359
     - -0.165
   * - ``u_est``: shift-add accumulator
     - -0.715
     - +0.167
     - +0.498
     - -0.142
   * - ``u_ingress``: time base and window stamps
     - -0.843
     - -0.005
     - +0.343
     - -0.138
   * - ``u_est``: chip sums
     - -0.864
     - +0.063
     - +0.236
     - -0.052
   * - ``u_est``: pilot power
     - -0.732
     - -0.031
     - +0.303
     - -0.015
   * - ``u_regs``: configuration inputs (``cfg_*``)
     - -0.352
     - -0.116
     - +0.010
     - +0.056
   * - ``u_report``: report outputs (``rpt_*``)
     - -0.255
     - +0.002
     - +0.083
     - +0.065
   * - ``u_cap0``: SRAM read (``A_DOUT``)
     - +0.364
     - +0.360
     - +0.391
     - +0.369

On release 1.1 the internal classes gain 0.9 to 1.4 ns from global route to sign-off, the port classes (``cfg_*`` and ``rpt_*``) about 0.35 ns and the SRAM reads 0.03 ns. If the 1.2 lane moves the same way, its internal classes end positive and the lane's worst routed paths will be the configuration inputs, the report outputs and the SRAM reads, at roughly +0.4 ns. That is an expectation from release 1.1's shifts, not a routed result. The flow's ``6_final_slow.spef`` is the sign-off's slow extraction byte for byte apart from its date line, yet the flow's timing reads the lane 0.126 ns below the sign-off on the worst path (-0.116 against +0.010 ns on ``cfg_addr[6]`` to ``u_regs.cfg_rdata[17]``). Release 1.1's final figures at 8.695 ns differ by the same 0.126 ns (+0.579 in the flow against +0.705 ns at sign-off). The cause of that gap was not traced.

At the top the same comparison on release 1.1's build gives -0.802 ns at global route (``scan_out[4]``), -0.489 ns on the final layout in the flow's timing and -0.448 ns at sign-off (``rpt_data[12]`` to ``u_report.rec_beats[44]``). The lane report class moves by only 0.17 ns from global route to sign-off, so the top's lane bus classes will still fail after routing unless the paths change.

Files
-----

``scripts/endpoint_slack.tcl`` writes the table of one stage database. Its first line names the parasitics, the level, the database, the corner, the period and the limit, and the session fails when the database, the design description or the constraints are missing, when the constraints define no clock, or when no path is timed. With ``READS`` it also writes the SRAM read table, and with ``PATHS`` full reports of the endpoints listed in that file. ``scripts/endpoint_classes.py`` reads the table and prints the classes. Its rules are tried in order and the first match wins, so each endpoint falls in exactly one class, and the ones that match no rule are counted as ``other``, which is always printed. It fails on a missing or empty file, a first line or header it does not know, a line it cannot parse and a table without endpoints.

``python3 scripts/endpoint_classes.py tests/cases/endpoint_classes_short_line.tsv`` is its bad case, a table whose second endpoint has lost its capture clock:

.. code-block:: text

   endpoint_classes: FAIL, tests/cases/endpoint_classes_short_line.tsv:4: unparsed line 'u_est.u_fwht.hold_i[1][15]$_DFFE_PP_/D\tu_est.transform_valid$_DFF_PN0_/Q\t-0.3345\tclk'

It also failed on an empty file, on a table with only its two header lines and on a missing file. ``endpoint_slack.tcl`` was seen to fail with exit status 1 on a missing database, a missing design description, a missing SDC and an SDC with only a virtual clock ("no path was timed"). The last two were run in a scratch copy of the flow and constraints folders and are not kept as cases.

What was not run
----------------

No 1.2 database was detailed-routed or extracted, so every 1.2 figure is a global-route estimate, and only setup in mode ``func`` at the slow corner was timed. Hold, the fast and typical corners, mode ``shift``, slew, capacitance and the sign-off command were not run on the 1.2 builds. The top estimate uses the routed release 1.1 lane's views, not views of the 1.2 lane, and its build was run from the stage scripts without the make flow's stamps. The fixes named above were not tried. The class rules were checked on these tables and on release 1.1's at limits of 0.4 and 3 to 4 ns. At the wider limits a few lane endpoints (scan lockups and some ``u_ctx`` and ``u_est`` control paths) fall in ``other``.
