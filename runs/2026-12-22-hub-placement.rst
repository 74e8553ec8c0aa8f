Hub placement, statistics SRAM facing down, parallel-prefix adders
===================================================================

Run route-2d490e9 missed setup at the top by 2.232 ns (sign-off) because ``u_statistics``'s update logic sat below ``u_stats`` while the wrapper's pin registers sat in the hub channel above it, with the 785 um macro in between (``runs/2026-12-22-first-route.rst``). Three placements were tried in scratch builds, each with the lane's routed views, the scan stage and the flow's clock tree, and judged at placement, at the clock tree and at global route. Figures are the flow's, slow corner, setup worst / total.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``u_stats``
     - Region members
     - Placed
     - Clock tree
     - Global route
   * - hub-1
     - MX, facing ``u_ctx``
     - ``u_scheduler``, ``u_statistics``, ``u_report`` and the logic feeding only them: 3,442 cells, 76,533 um2
     - -0.066 / -0.129
     - -0.810 / -8.1
     - stopped: overflow 9,948 after ten rounds
   * - hub-2
     - MX, facing ``u_ctx``
     - the two SRAM wrappers and their logic: 1,372 cells
     - -1.458 / -15.4
     - -1.879 / -22.0
     - not run
   * - hub-3
     - R0, pins down
     - ``u_ctx``'s wrapper and its logic: 391 cells
     - +0.390 / 0
     - +0.184 / 0
     - -0.463 / -0.901, no overflow

hub-1
   The placer's own regions could not be used: ``global_placement`` counted 2,593,151 um2 of fixed instances into a region of 223,104 um2 (GPL-0017), took a target density of -0.03 (GPL-0302) and then stopped in repair (RSZ-2008). The region is therefore kept by the flow: after global placement the members outside it move in, the other cells are placed again around them, and all are legalized before repair (``flow/dacnis_acq/regions.tcl``). With the whole hub in the channel, 1,001 nets crossed the rows of ``u_stats`` (369 in route-2d490e9): the record beats to the log, the software read and write data, the scheduler's due flags. Vertical routes over the macro have only TopMetal1, and the gcells over it overflowed by 9,948 in all.

   Its worst path after the tree ran from ``u_registers.interval[0]`` through the 24-bit due-time add to ``u_scheduler.due_low[23]``: 34 gate stages, 8.0 ns, with the capture clock 0.4 ns early. Synthesis now maps the top's carries as Kogge-Stone (``adder_choice`` in ``flow/dacnis_acq/settings.tcl``), which took that path from 4.61 to 5.57 ns of slack in the netlist without wires, for 175 more cells (7,927 to 8,102).

hub-2
   A region of the wrappers alone split the statistics update: cells that also fed logic outside stayed below the macro, and the path from ``u_report.rec_beats[95]`` to ``u_statistics.u_stats.data_q[8]`` crossed it twice, at -1.458 ns after placement.

hub-3
   ``u_stats`` turned to R0 puts its pins onto the open middle of the corner, where its update logic meets the report arbiter, the register file and the log, so none of that logic crosses the macro. The region holds only ``u_ctx``'s wrapper logic, next to its pins. 378 nets cross the rows of ``u_stats``. Global route at the lane's adjustments (Metal2 0.65, Metal3 0.5) still had 10 overflows after ten rounds, all in the spine at the notch's inner corner; the top now keeps more Metal2 and Metal3 tracks (0.45 and 0.35), and global route ended with no overflow after nine rounds. The worst path at global route runs from ``u_report.rec_beats[56]`` through the context update to ``u_scheduler.u_ctx.data_q[43]``, with 2.4 ns of its 8.5 ns in the last two stages, which drive the wire up past ``u_stats``.

The flow keeps hub-3, a hub channel of 220 um (150 before, which left the region too small for hub-1's density) and the Kogge-Stone carries. The specification's floorplan section and the design review (row R12) now describe ``u_stats`` facing down.

Full build
   The flow then built both levels from the committed files. The lane was placed again because the placement script changed (the hub hook, a no-op in the lane), and its ECO stage found one endpoint 0.014 ns short on its extracted parasitics, repaired it with 12 cells and routed the lane again; the second check found no miss. Its sign-off run ended SIGNOFF PASS with setup +0.489 ns and hold +0.126 ns (run hub-route).

   One top build was discarded: an early target started by hand while the flow ran wrote the lane's views from the placed lane over the routed lane's. Those views give the clock pin the capacitance of every sink behind the unbuilt tree (3.93 pF at the fast corner, against 0.13 pF from the routed lane), and the top then saw a 2.4 ns wire delay into each lane's clock pin and hold misses of up to 1.8 ns at the lane inputs. The views were written again from the routed lane and the top was built again from its floorplan. Flow stages must not run beside another make run on the same build folder.

Run hub-route
   With the lanes' scan ports wired in the RTL, the top was built once more from synthesis. Global route had no overflow and +0.080 ns of setup at the slow corner; detailed route ended with 0 violations. On the extracted layout the ECO stage found 41 slew and 32 capacitance misses, gave 51 nets a driving ``sg13g2_buf_8`` and routed again; the second round still found setup misses, 17 slew and 27 capacitance misses and repaired them once more (``runs/dacnis_acq_eco.txt``). Each full reroute moves other long nets, so the stage does not converge in two rounds: the flow's final figure is -0.640 ns of setup, where the build before the scan wiring ended at -0.078 ns.

   The sign-off run on this build ended SIGNOFF FAIL with 21 checks passing, among them equiv and rtl (both failed on the build before, on the lanes' scan inputs), drc (837 s), lvs, levels, crossings, constrained, structure, IR and power (108.4 mW). It misses setup by 0.413 ns on 6 endpoints (``u_report.rec_beats`` to ``u_scheduler.u_ctx.data_q``, the context update that climbs past ``u_stats`` to the hub), 5 slew and 10 capacitance limits, and the antenna ratio on 2 nets that the ECO's last reroute made. The next step is an ECO that changes only the failing nets instead of routing every net again, and the context update's first stage moved to the hub.
