First route of both levels
==========================

Both levels went from placement through the clock tree, global and detailed route, antenna repair and final extraction to GDS, with the lane's views for the top written from the routed lane. The lane routed clean and meets timing. The top routed clean but misses setup.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane setup slow (ns)
     - Lane hold slow / fast (ns)
     - Top setup slow (ns)
     - Top hold slow / fast (ns)
   * - Clock tree
     - +0.041
     - +0.390 / +0.115
     - +0.211
     - +0.629 / +0.238
   * - Global route
     - -0.103 (TNS -0.26)
     - +0.401 / +0.133
     - -0.554 (TNS -3.2)
     - +0.552 / -0.175
   * - Final, extracted
     - +0.047
     - +0.403 / +0.123
     - -2.454 (TNS -20.0)
     - +0.178 / +0.008

Lane
   Global route had no overflow (Metal2 47%, Metal3 35%), and detailed route ended with 0 violations and 0 antenna violations after 35 diodes. Hold repair added 743 cells at the tree, mostly the delay cells on the SRAM inputs that the plan allowed for. The first sign-off run failed ``electrical`` with 205 reset pins at a 3.6 ns slew: synthesis had given 326 reset pins one tie cell, and ``scan_en`` drove all 2,489 flops from one ``buf_1`` because case analysis made ``repair_design`` pass over it. ``flow/place.tcl`` now gives each tie load its own cell and repairs ``scan_en`` with the case analysis lifted, and the second run passed ``electrical``.

Top
   ``u_statistics``'s logic was placed below ``u_stats`` while the wrapper's pin registers sit in the hub channel above it, so its nets run round the 785 um macro. One such net spans 300 um with 412 fF. Global route did not show these detours, so its repair missed them, and the long software write-data nets to the SRAMs (``mem_wdata``) have the same fault. The next run keeps the ``u_statistics`` and ``u_scheduler`` logic in the hub channel with a placement region and repairs after detailed route.

The lane's first sign-off run failed ``rtl`` as well: synthesis had flattened the unpacked score rings of ``lane_corr`` into one vector under another name, so the comparison with the RTL matched none of their 130 registers. Declared as packed arrays they keep their names. The lane was built again from synthesis (run route-12cdf54, setup +0.476 ns and hold +0.100 ns in the flow), and its sign-off run ended SIGNOFF OPEN: 27 checks pass, with setup +0.807 ns, hold +0.120 ns, DRC 0, LVS clean and IR 0.114%, and ``structure`` and ``constrained`` stay open until the chains are stitched in the committed flow.

The items still failing are in ``signoff/pending``.
