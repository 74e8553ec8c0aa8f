Release 1.1 sign-off
====================

Release 1.1 changes the lane's estimator and nothing else in the RTL (Dacnis-ACQ specification, sections "Peak picking" and "Estimation"). The first stage scores every Walsh index on pairs of neighbouring steps from a 64-entry store of 12-bit levels, the interpolation now also runs at the outer hypotheses with the mean score as the missing neighbour, and a parabola through the fine winner's levels refines the frequency. Before the rebuild the lane's outline was frozen at 2,088 sites by 265 rows (commit 5775ad1), so the top's floorplan, its pin order and the lane budgets all stand, and the floorplan check now holds the outline. Run release-1.1 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit d4b1553 with an empty build folder. Both levels end SIGNOFF PASS, the lane with 29 checks and the top with 30.

Two runs came before it. Run r11a took the lane of commit a974361, with the frozen-outline settings, to global route only. Run r11b built both levels from the content of a8a5066 to d4b1553 and ran the checks and both sign-off runs. We compared it with release-1.1. The final DEF files of both levels are the same byte for byte. So are the flat timing and clock-structure excerpts, and every sign-off figure but the RTL simulation time. Its sign-off runs failed only ``record``, because ``runs/signoff.csv`` still held closure-3's figures, and at the top ``levels``, which follows from the lane's verdict.

Lane in the frozen outline
--------------------------

The store, the two squarers and the refinement's divider add 948 flops and about 2,800 logic cells to the lane (17,849 logic cells and 2,518 flops in closure-3's synthesis, 20,627 and 3,466 now). In the frozen outline the start utilization rises from the 53.99% at freeze to 61.77%, under the floorplan check's ceiling of 65%. It is 65.47% after placement and 69% in the final layout.

.. code-block:: text

   outline: cells 380962 um2, macros 239160 um2, core 1002.24 x 1001.70 um (2088 sites, 265 rows), die 1002.24 x 1016.82 um, start utilization 0.6177 (0.54 at freeze)
   pass  start utilization 0.6177 at most 0.65 (0.54 sized the outline at freeze)
   lane utilization 0.6177 at the floorplan, 0.6547 after placement, 0.54 at freeze

Run r11a was the test that the added logic fits before we spent a detailed route on it. It started at 61.74%, global route had no overflow on any layer, and the lane ended at 69% with -0.110 ns of setup at slow (-0.452 ns in total). Release-1.1's global route, which includes the outer interpolation of a8a5066, again had no overflow. Metal2 and Metal3 were 57.9% and 45.8% used after the extra iterations.

Critical path at global route
-----------------------------

The lane's worst setup path at global route now starts at the oldest entry of the level store (``u_est.store[756]``, bit 0 of ``store[63]``) and runs through the 12x12 squarer of the earlier level to the top bit of its square. The store flop takes 0.954 ns from clock to output and 41 cells follow it.

.. code-block:: text

   Startpoint: u_est.store[756]$_DFF_P_
   Endpoint: u_est.square_earlier[22]$_SDFF_PP0_
      0.954    2.849 ^ u_est.store[756]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.555    3.404 ^ place3522/X (sg13g2_buf_1)
   ...
      0.242   10.074 ^ _27931_/Y (sg13g2_a21oi_1)
              9.797   data required time
             -0.279   slack (VIOLATED)

Setup repair on the global routes ended at +0.051 ns by its own count. The stage's report, taken after hold repair, the move of 231 hold cells to their loads, legalization and the antenna diodes, reads -0.279 ns (-1.003 ns in total). No later stage repairs timing in the lane. The route stage only repairs antennas (4 nets after the first route, then 0), and the ECO stage found nothing to do on the extracted layout:

.. code-block:: text

   eco round 0: clean
   eco: repair rounds 0, last: clean

On the extracted layout the lane's worst setup slack at slow is +0.579 ns, on the input budget path from ``cfg_addr[6]`` to ``u_regs.cfg_rdata[17]``. The five worst endpoints are four ``cfg_rdata`` bits and ``u_est.square_value[14]`` at +0.664 ns, so the squarer path is no longer among them. The global routes read the whole lane pessimistically, as they did in closure-3 (-0.118 ns at global route, +0.430 ns extracted).

Top level
---------

The top was placed, routed and timed with views of the new lane. The views' insertion delay at slow rose from 1.715 ns to 1.850 ns. The top's worst setup paths now start in lane 1. At global route the worst was ``u_lane1`` to ``scan_out[4]`` at -0.107 ns, and in the final layout it is ``u_lane1``'s ``rpt_data[12]`` to ``u_report.rec_beats[44]`` at +0.206 ns. The sign-off run reads +0.247 ns on the same path, where closure-3's worst was the input ``log_tready`` at +0.485 ns with no lane output among the five worst. Flat timing gives +0.235 ns on this path, 0.012 ns less than the top's own timing (Dacnis-ACQ lane abstract and budgets, section "Clock pin"). The route stage needed two rounds of antenna repair (42, 3 and then 0 nets, against four rounds in closure-3), and the ECO stage again found no miss.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_lane``, closure-3
     - ``acq_lane``, release-1.1
     - ``dacnis_acq``, closure-3
     - ``dacnis_acq``, release-1.1
   * - Logic cells and flops (sign-off size check)
     - 17,822 and 2,518
     - 20,600 and 3,466
     - 7,609 and 1,917
     - 7,609 and 1,917
   * - Cell area (um2), final utilization
     - 358,433, 60%
     - 454,404, 69%
     - 305,621, 54%
     - 307,194, 54%
   * - Wire length (um)
     - 899,287
     - 1,129,722
     - 2,057,088
     - 2,093,905
   * - Global route setup, slow, worst / total (ns)
     - -0.118 / -0.697
     - -0.279 / -1.003
     - -0.025 / -0.025
     - -0.107 / -0.139
   * - Flow, final: setup at slow / hold at fast (ns)
     - +0.430 / +0.115
     - +0.579 / +0.110
     - +0.343 / +0.118
     - +0.206 / +0.105
   * - Sign-off setup, worst over modes and corners (ns)
     - +0.733
     - +0.705
     - +0.485
     - +0.247
   * - Sign-off hold (ns)
     - +0.127
     - +0.127
     - +0.129
     - +0.118
   * - Power on the bench workload (mW)
     - 22.2
     - 23.5
     - 109.2
     - 109.3
   * - Static IR drop, worse supply
     - 0.093%
     - 0.070%
     - 0.286%
     - 0.317%
   * - Clock slew at registers, typical (ps)
     - 61.0
     - 73.2
     - 64.6
     - 78.6
   * - DRC deck, LVS, antennas, electrical
     - clean
     - clean
     - clean
     - clean
   * - Sign-off run time to the end of ``drc`` (s)
     - 603
     - 713
     - 858
     - 915
   * - Mutants caught, all / control
     - 29/30, 20/20
     - 29/30, 19/20
     - 29/30, 18/20
     - 29/30, 18/20

The lane's power rises by 1.3 mW, 0.7 mW of it in the clock network (6.09 to 6.75 mW). The top's power and IR analysis count each lane at the 22.5 mW that ``macro_mw.acq_lane`` in ``signoff/dacnis_acq.toml`` gives, which is the lane's power in run hub-route, so the top's figures hardly move. A power and IR run on the same build with a scratch copy of the configuration that gives each lane this run's 23.5 mW (``signoff run COPY --only power,ir``) reads 113.3 mW and 0.319% of drop on the worse supply, against the 1.8% limit. The configuration itself is left as it was at the release commit, and the README lists it as open. Closure-3 counted 28 and 29 checks because ``lock`` was not applicable there. The lane's new control survivor, bit 1 of ``frequency_index + 8'sd4`` stuck at 0, is read in the lane bench record (run record: lane bench for release 1.1), and the top's three survivors are those of run top-debts.

Project checks
--------------

Every project check passed on the sign-off runs' netlists and parasitics. ``stage-count`` counts five in every lane, ``channel-widths`` gives 37.80 um channels, and ``four-state`` finds no checked output unknown after reset at either level. Flat timing passes in both modes at both corners, with +0.235 ns of setup at slow and +0.105 ns of hold at fast for the chip, and ``clock-structure`` passes at both corners. The scan shift simulation moved a pattern through all 25 chains on the routed netlists, 866 or 867 flops in each lane chain, 457 or 458 in the top's ``clk`` chains and 87 in its ``pclk`` chain. The checks document lists the figures (Dacnis-ACQ project checks, section "Last run").

``make lane-ports`` found 97 of its 128 rows more than 0.05 ns apart, all setup figures on the safe side (Dacnis-ACQ lane abstract and budgets, section "Clock pin"). ``make handoff RUN=release-1.1`` wrote a manifest of 30 files for commit d4b1553. The abstract check, the written SDC of both modes at both levels and the lane views against the flow's all passed. The manifest calls the tree dirty with one changed path, which is ``runs/signoff.csv`` as ``--record`` wrote it.

Not run
-------

Every figure here was read from the run's reports and logs, and nothing was run again for this record. The squarer path was not timed on the extracted layout, so its final slack is known only to be above +0.664 ns. The 0.012 ns by which flat timing reads lane 1's report path below the top's own timing was not traced further than the clock arrivals. The sign-off runs did not check density, treated the kit's SRAMs and, at the top, the lanes as black boxes in DRC and LVS, and took power from activity without cell delays. ``make bench-stamp`` is not part of ``make signoff`` and last ran in run top-debts. ``make pin-order-check`` was not run, but the 104 symbol pins of the release-1.1 top's DEF were compared with the symbol-port pin order document, and every layer and offset agrees. ``modcod_error_rate`` stays in ``signoff/pending``.
