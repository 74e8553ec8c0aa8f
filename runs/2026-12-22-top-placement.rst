Top placement on the L outline
==============================

Three faults stopped the first top runs, and one more came with the smaller lane.

* pdngen laid no rail along the notch's lower edge, so the top failed ``check_power_grid`` (PSM-0069). The row under that edge is now blocked.
* Routability-driven placement read the lanes' full obstructions as congestion and stalled past iteration 3,600 with overflow stuck near 0.6. It is off at the top, where the lanes leave only channels and the corner.
* pdngen made supply pins on Metal1 and Metal5 along the lane's outline. ``scripts/check_floorplan.tcl`` caught it, and only the TopMetal1 pin shapes are kept.
* With 8 datapaths the lane, and so the corner, is 1,001.76 um wide, and the bottom pins at a 4.32 um pitch ran past the corner to x = 1,036.8 um (``floorplan.tcl, 25 bottom pins run past the corner``). The pitch is now 3.36 um, seven Metal2 tracks.

After these the top placed with setup at +1.015 ns at the slow corner (the SRAM read paths), hold -0.759 ns before the clock tree, 53% utilization over the L of 2,123.52 x 4,165.56 um with the notch from (1,121.76, 2,101.68). Lane gaps are 37.8 um and the spine 120 um. The layout picture (``doc/images/dacnis_acq_placed.png``) shows ``u_ctx`` and ``u_stats`` facing across their channel near the top of the corner and the hub logic spread along it, with ``u_log`` at the bottom. The hub logic is not yet steered into that channel.

The top's +1.015 ns does not hold for paths through the lanes. The lane views of this run were written from the placed lane, whose clock is still one unbuffered net, and ``acq_lane_slow.lib`` gives ``clk`` 3.40 pF and a 9.42 ns clock arc. Timed with that view, a path from ``u_lane1/u_ctx.state[4]`` through the scheduler read +9.152 ns, and flat, with both placed netlists and placement parasitics, -0.261 ns (``scripts/flat_timing.tcl`` on stand-ins). The views will come from the routed lane, and until then the top's slack through lane outputs is not used.
