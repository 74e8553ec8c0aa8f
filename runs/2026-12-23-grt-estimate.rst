Global-route timing estimate of the lane
========================================

In release 1.1 the lane's worst setup path at global route runs from the level store (``u_est.store[756]``) through the squarer of the earlier level to ``u_est.square_earlier[22]`` and reads -0.279 ns. The same path reads +0.746 ns on the extracted layout, so the estimate is 1.024 ns pessimistic on it. Run grt-estimate timed release 1.1's ``6_grt.odb`` and ``6_final.odb`` again in scratch sessions on copies of the build, to find where the difference lies before any fix is based on the estimate. The global-route session reads ``flow/rc.tcl`` and runs ``estimate_parasitics -global_routing`` as ``flow/grt.tcl`` does, and the final session reads ``6_final_slow.spef`` twice with the SDC as ``flow/final.tcl`` does. They give -0.279 ns and +0.579 ns, the stage reports' figures. The flow's ``6_final_slow.spef`` is the sign-off's slow extraction of the same layout, the same file apart from its date line.

Every figure is at the slow corner and at release 1.1's period of 8.695 ns, which a scratch copy of the design description restores. At 8.000 ns every setup slack here is 0.695 ns lower, since the lane's port budgets do not follow the period. We checked this once (-0.974 ns and +0.051 ns for the path above).

Cause
-----

The estimate holds 263.2 pF of wire capacitance and the extraction 197.8 pF, and the difference shows up almost entirely as cell delay. The routes themselves are right. The global routes total 1,109,455 um against 1,143,148 um routed, Metal3, Metal4 and Metal5 each within 4%, and only 10 of the 8,332 nets with 36 um of global route or more were routed 1.5 times as long. The excess capacitance has two sources.

* The estimate joins every pin to the centre of its 7.2 um gcell with a Metal2 wire. These wires hold 61.2 pF, about 3.7 um of Metal2 for each of the 88,019 pins, where the router reaches most pins with a via and a short stub. A net between neighbouring cells is therefore estimated at 2 to 5 times its extracted capacitance, and most of the lane's nets are of this kind (16,417 of 27,547 are routed shorter than 20 um).
* ``flow/rc.tcl`` rates Metal2 to Metal4 at 0.186 to 0.205 fF/um at slow, where the extraction gives 0.159 to 0.182 fF/um, and Metal5 at 0.096 fF/um, where it gives 0.166 fF/um. The low Metal5 figure also makes the estimate of a long net depend on its layers, which matters for the hold cell move below.

None of the other candidates explains the difference. Both sessions apply the same derates (1.05 late and 0.95 early on cells and nets) and propagate the clocks. The netlist of ``6_final.odb`` is that of ``6_grt.odb`` with five more antenna diodes and some fill, and no cell was resized or moved. The ECO stage found nothing to repair (``6_route.odb``, ``6_eco.odb`` and ``6_final.odb`` are the same file). ``flow/rc.tcl`` gives the wires 1.5 to 5.7 times the extraction's resistance (0.44 ohm/um on every layer) and the vias 2 ohm against 20 ohm, but the path's wire delays come to 0.055 ns in the estimate and 0.053 ns extracted. With the extraction's resistances added to the fitted capacitances below, the ten worst endpoints move by 0.011 ns at most.

Worst path
----------

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Estimate
     - Extracted
     - Estimate with the change
   * - Launch clock latency
     - 1.895
     - 1.796
     - 1.864
   * - Cell delays, 42 stages
     - 8.126
     - 7.084
     - 7.621
   * - Wire delays
     - 0.055
     - 0.053
     - 0.055
   * - Capture clock latency
     - 1.663
     - 1.538
     - 1.630
   * - Clock reconvergence pessimism
     - 0.072
     - 0.066
     - 0.072
   * - Library setup time
     - 0.384
     - 0.370
     - 0.374
   * - Slack
     - -0.279
     - +0.746
     - +0.233

The clocks add 0.099 ns at launch and 0.125 ns at capture in the estimate, which leaves 0.026 ns in its favour. The path's nets hold 322.9 fF of wire in the estimate and 197.2 fF extracted, on 1,289 um of global route and 1,290 um of routed wire. Pin wires account for 91.4 fF of the estimate. Of the 34 fF of excess left, 24 fF is on the store flop's output net, which carries 640 um of wire to six loads, one of them a buffer 610 um away. The report lines of the first two stages show it, the estimate above and the extracted layout below.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        6    0.1442    0.9122    0.9543    2.8491 ^ u_est.store[756]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        7    0.0447    0.2926    0.5185    3.4040 ^ place3522/X (sg13g2_buf_1)
                                            -0.2788   slack (VIOLATED)

        6    0.1201    0.7621    0.8488    2.6445 ^ u_est.store[756]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        7    0.0358    0.2380    0.4534    3.1249 ^ place3522/X (sg13g2_buf_1)
                                             0.7455   slack (MET)

The stages of the data path follow, each with the estimate first and the extracted figure second. The wire delay runs from the driver to the next pin on the path, the load is the whole net with its pins, and the slew is taken at the next pin. Every stage is slower in the estimate, by 0.003 ns to 0.115 ns with its wire.

.. csv-table::
   :header: "Driver", "Cell", "Cell delay (ns)", "Wire delay (ns)", "Load (fF)", "Wire (fF)", "Slew (ps)"

   "``u_est.store[756]$_DFF_P_/Q``", sdfrbpq_1, 0.954 / 0.849, 0.036 / 0.027, 144.2 / 120.1, 109.1 / 85.0, 914 / 763
   "``place3522/X``", buf_1, 0.518 / 0.453, 0.001 / 0.002, 44.7 / 35.8, 23.2 / 14.3, 293 / 238
   "``_25245_/Y``", nand2_1, 0.380 / 0.324, 0.001 / 0.001, 26.8 / 23.1, 8.0 / 4.3, 299 / 266
   "``_25270_/Y``", nor2_1, 0.274 / 0.237, 0.001 / 0.001, 12.3 / 9.9, 3.7 / 1.3, 210 / 174
   "``_25271_/X``", xor2_1, 0.329 / 0.281, 0.001 / 0.001, 14.4 / 10.6, 4.9 / 1.1, 227 / 179
   "``_25272_/X``", xor2_1, 0.249 / 0.221, 0.000 / 0.000, 4.5 / 3.4, 1.5 / 0.3, 116 / 98
   "``_25273_/Y``", inv_1, 0.141 / 0.108, 0.001 / 0.001, 16.0 / 11.0, 7.1 / 2.1, 106 / 77
   "``_25274_/Y``", nand2_2, 0.098 / 0.078, 0.000 / 0.001, 11.0 / 7.9, 5.5 / 2.4, 66 / 53
   "``_25350_/Y``", nor2b_1, 0.209 / 0.188, 0.000 / 0.000, 8.1 / 6.7, 2.6 / 1.1, 135 / 115
   "``_25351_/X``", xor2_1, 0.308 / 0.277, 0.001 / 0.001, 15.0 / 12.5, 6.7 / 4.3, 238 / 204
   "``_25352_/X``", xor2_1, 0.328 / 0.298, 0.001 / 0.001, 13.3 / 11.3, 5.4 / 3.5, 218 / 190
   "``_25353_/Y``", xnor2_1, 0.283 / 0.255, 0.000 / 0.001, 13.5 / 11.9, 5.6 / 4.0, 230 / 206
   "``_25379_/Y``", nor2b_1, 0.310 / 0.267, 0.001 / 0.001, 11.7 / 8.1, 6.4 / 2.7, 190 / 145
   "``_25380_/Y``", nand2b_1, 0.181 / 0.157, 0.000 / 0.000, 5.2 / 3.7, 2.2 / 0.7, 75 / 62
   "``_25381_/Y``", nand2_1, 0.109 / 0.087, 0.000 / 0.000, 6.3 / 4.1, 3.1 / 0.9, 83 / 63
   "``_25382_/Y``", o21ai_1, 0.149 / 0.117, 0.001 / 0.000, 15.0 / 11.4, 5.4 / 1.8, 270 / 218
   "``_25384_/Y``", nand2_2, 0.165 / 0.137, 0.000 / 0.001, 11.9 / 9.1, 6.5 / 3.7, 114 / 94
   "``_25385_/Y``", o21ai_1, 0.156 / 0.146, 0.001 / 0.001, 13.8 / 13.6, 7.7 / 7.6, 258 / 255
   "``_25386_/Y``", inv_2, 0.131 / 0.114, 0.000 / 0.000, 15.4 / 11.2, 6.1 / 1.8, 88 / 75
   "``_25398_/Y``", nand2_1, 0.095 / 0.083, 0.000 / 0.000, 7.7 / 6.5, 1.8 / 0.7, 82 / 71
   "``_25400_/Y``", nand2_2, 0.120 / 0.108, 0.001 / 0.001, 14.5 / 12.5, 2.5 / 0.5, 102 / 89
   "``_25401_/Y``", inv_4, 0.064 / 0.058, 0.000 / 0.001, 12.5 / 10.6, 3.0 / 1.0, 44 / 39
   "``_25407_/Y``", nand2_2, 0.098 / 0.087, 0.000 / 0.001, 13.0 / 10.6, 4.6 / 2.3, 108 / 93
   "``_25411_/Y``", o21ai_1, 0.307 / 0.250, 0.001 / 0.001, 16.6 / 12.2, 7.0 / 2.6, 294 / 230
   "``_25447_/Y``", nand2_2, 0.153 / 0.127, 0.000 / 0.000, 8.8 / 6.5, 3.5 / 1.3, 105 / 86
   "``_25449_/Y``", nand2_1, 0.136 / 0.112, 0.000 / 0.001, 13.9 / 11.1, 4.3 / 1.5, 115 / 95
   "``_25469_/Y``", nand2_2, 0.155 / 0.135, 0.001 / 0.002, 19.9 / 16.9, 11.7 / 8.7, 149 / 127
   "``_25471_/Y``", nand2_2, 0.122 / 0.108, 0.001 / 0.002, 18.2 / 15.9, 8.6 / 6.3, 93 / 86
   "``_25515_/Y``", nand2_2, 0.117 / 0.099, 0.001 / 0.000, 12.5 / 8.9, 4.3 / 0.7, 99 / 78
   "``_25517_/Y``", nand2_2, 0.093 / 0.080, 0.001 / 0.001, 13.9 / 12.0, 4.9 / 3.0, 87 / 72
   "``_25543_/Y``", nand2_2, 0.103 / 0.086, 0.000 / 0.000, 9.7 / 6.9, 3.7 / 0.9, 74 / 60
   "``_25544_/Y``", nand2_1, 0.119 / 0.098, 0.001 / 0.001, 13.5 / 10.7, 4.0 / 1.2, 116 / 94
   "``_25554_/Y``", nand2_2, 0.120 / 0.105, 0.000 / 0.000, 11.4 / 9.5, 3.2 / 1.3, 93 / 80
   "``_25556_/Y``", nand2_2, 0.087 / 0.079, 0.000 / 0.000, 12.4 / 11.4, 2.8 / 1.9, 71 / 68
   "``_25564_/Y``", nand2_2, 0.100 / 0.096, 0.000 / 0.000, 10.6 / 10.1, 2.4 / 1.9, 90 / 83
   "``_25565_/Y``", nand2_2, 0.087 / 0.078, 0.001 / 0.000, 12.9 / 10.8, 3.9 / 1.8, 79 / 72
   "``_25569_/Y``", nand2_2, 0.088 / 0.085, 0.000 / 0.000, 6.9 / 6.6, 0.9 / 0.6, 61 / 59
   "``_25570_/Y``", inv_2, 0.084 / 0.073, 0.001 / 0.001, 18.4 / 14.6, 5.6 / 1.8, 72 / 60
   "``_25572_/Y``", nand2_2, 0.096 / 0.084, 0.000 / 0.000, 9.5 / 7.7, 4.1 / 2.3, 87 / 75
   "``_27929_/Y``", o21ai_1, 0.116 / 0.112, 0.000 / 0.001, 9.2 / 9.5, 2.3 / 2.5, 213 / 208
   "``_27930_/Y``", o21ai_1, 0.148 / 0.144, 0.000 / 0.000, 3.8 / 3.5, 0.9 / 0.6, 102 / 93
   "``_27931_/Y``", a21oi_1, 0.242 / 0.205, 0.001 / 0.001, 14.9 / 11.6, 12.1 / 8.7, 228 / 186

Whole lane
----------

Only the routed wire can be split by layer, so the extracted capacitance below is divided among the layers by a least-squares fit of each net's extracted wire capacitance to its routed length on each layer. The fit leaves 2.6 fF RMS per net and accounts for 194.6 pF of the 197.8 pF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route (um)
     - Routed (um)
     - ``flow/rc.tcl`` at slow (fF/um)
     - Extraction, fitted (fF/um)
     - Estimate (pF)
     - Extracted, by the fit (pF)
   * - Metal2
     - 283,442
     - 329,244
     - 0.189
     - 0.166
     - 53.7
     - 54.6
   * - Metal3
     - 418,550
     - 416,136
     - 0.205
     - 0.182
     - 85.7
     - 75.8
   * - Metal4
     - 259,502
     - 251,731
     - 0.186
     - 0.159
     - 48.4
     - 39.9
   * - Metal5
     - 147,960
     - 146,037
     - 0.096
     - 0.166
     - 14.2
     - 24.2
   * - Pin wires, as Metal2 length
     - 323,149
     - 
     - 0.189
     - 
     - 61.2
     - 
   * - All
     - 
     - 
     - 
     - 
     - 263.2
     - 194.6

The clock nets hold 18.5 pF in the estimate and 13.2 pF extracted. Per net, the estimate is 1.68 times the extraction at the median (quartiles 1.30 and 2.41, 5% and 95% points 0.98 and 4.64), over the 27,547 nets with more than 0.05 fF of extracted wire. The ratio falls with the net's routed length, which is the pin wires' mark.

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Extracted (pF)
     - Estimate (pF)
     - Ratio
     - Estimate with the change (pF)
     - Ratio with the change
   * - under 5
     - 3,378
     - 2.1
     - 7.4
     - 3.59
     - 5.1
     - 2.45
   * - 5 to 10
     - 6,872
     - 8.9
     - 21.1
     - 2.37
     - 14.8
     - 1.66
   * - 10 to 20
     - 6,167
     - 15.4
     - 28.0
     - 1.81
     - 20.0
     - 1.29
   * - 20 to 50
     - 4,670
     - 26.9
     - 39.1
     - 1.45
     - 29.0
     - 1.08
   * - 50 to 100
     - 3,525
     - 44.9
     - 59.4
     - 1.32
     - 45.7
     - 1.02
   * - 100 to 200
     - 2,123
     - 49.8
     - 59.5
     - 1.19
     - 49.1
     - 0.99
   * - 200 to 500
     - 651
     - 32.9
     - 34.1
     - 1.04
     - 32.8
     - 1.00
   * - 500 or more
     - 161
     - 16.9
     - 14.7
     - 0.87
     - 17.3
     - 1.02

.. list-table::
   :header-rows: 1

   * - Estimate against extracted, per net
     - Nets
     - Nets with the change
   * - under 0.8
     - 414
     - 1,981
   * - 0.8 to 1.0
     - 1,124
     - 5,602
   * - 1.0 to 1.25
     - 4,189
     - 6,902
   * - 1.25 to 1.5
     - 5,125
     - 4,046
   * - 1.5 to 2
     - 6,721
     - 4,263
   * - 2 to 3
     - 5,669
     - 3,117
   * - 3 or more
     - 4,305
     - 1,636

Hold cells moved to their loads
-------------------------------

We replayed the global route stage from ``5_cts.odb`` in a scratch session, with the commands of ``flow/grt.tcl`` as release 1.1 ran them and timing read between them. It ends at the same -0.279 ns. Setup repair reaches +0.051 ns, hold repair leaves that as it is, and the move of 231 hold cells with the legalization and incremental route after it brings the stage to -0.279 ns. Nothing after the move changes the figure.

The move changed the estimate of 19,323 of the 27,590 nets, by 5.1 pF in all (2%), because legalization shifts neighbours and the incremental route then reroutes their nets. The store flop's output net kept its pins and was rerouted from Metal5 to Metal3 and Metal4 at much the same length (698.4 um before and 727.2 um after, as ``report_wire_length`` counts it, and 639.9 um routed). Its estimate rose from 73.6 fF to 109.1 fF, and the path from +0.069 ns to -0.279 ns, while the extraction gives the routed net 85.0 fF. Most of that rise is ``flow/rc.tcl``'s Metal5 figure, which is half of the Metal3 one. A setup repair after the move would therefore mostly repair the estimate.

The replay was also run with the change below, and at 8.000 ns with both tables. The runs start from release 1.1's clock tree database, which was placed for 8.695 ns, and nothing after the stage was run, so they show only what the stage's repairs would do.

.. list-table::
   :header-rows: 1

   * - Replay of the stage, WNS (ns)
     - 8.695 ns, ``flow/rc.tcl``
     - 8.695 ns, with the change
     - 8.000 ns, ``flow/rc.tcl``
     - 8.000 ns, with the change
   * - First estimate
     - -1.208
     - -0.613
     - -1.903
     - -1.308
   * - Setup repair, buffers and resized cells
     - 111, 100
     - 5, 7
     - 535, 488
     - 155, 138
   * - After setup repair
     - +0.051
     - +0.055
     - -0.642
     - -0.018
   * - Hold buffers
     - 1
     - 5
     - 1
     - 5
   * - After the hold cell move
     - -0.279
     - -0.011
     - -0.755
     - -0.121
   * - End of the stage
     - -0.279
     - -0.011
     - -0.755
     - -0.121

Change
------

The change gives the lane a capacitance table of its own in ``flow/rc.tcl``. We fitted the extracted wire capacitance of every lane net to its global-route geometry by least squares, with the pin wires counted as Metal2 because the estimate puts them there. The fit gives 0.98E-04, 1.57E-04, 1.40E-04 and 1.49E-04 pF/um (nominal) for Metal2 to Metal5. Metal3 to Metal5 come out close to the extraction's own figures, and Metal2 well below the wire's figure because it also carries the pin wires. With the fitted Metal2, the 100 worst endpoints read up to 0.140 ns optimistic in release 1.1 and the worst endpoint of closure-3 0.111 ns optimistic, so Metal2 is held at 1.10E-04, where the 100 worst endpoints of both layouts stay within 0.04 ns of their extracted slack on the optimistic side. Resistances and the top's figures stay as they are.

.. code-block:: tcl

   if {$level eq "acq_lane"} {
     set layer_capacitance {Metal1 1e-10 Metal2 1.10E-04 Metal3 1.57E-04 Metal4 1.40E-04 Metal5 1.49E-04}
   }

.. list-table::
   :header-rows: 1

   * - Metal2 (pF/um, nominal)
     - Release 1.1, 100 worst, mean and most optimistic (ns)
     - Release 1.1, estimated WNS against extracted (ns)
     - Closure-3, 100 worst, mean and most optimistic (ns)
     - Closure-3, estimated WNS against extracted (ns)
   * - 0.98E-04 (fit)
     - -0.124, +0.140
     - -0.359
     - -0.134, +0.111
     - +0.111
   * - 1.10E-04
     - -0.208, +0.038
     - -0.439
     - -0.204, +0.015
     - +0.015
   * - 1.25E-04
     - -0.313, +0.017
     - -0.540
     - -0.292, +0.012
     - -0.106

The table was checked by timing the same databases again with it. Closure-3's lane, the release 1.0 layout that the fit never saw, serves as a second test, and fitted on its own it gives the same figures within 5%. The endpoint rows take the 1,000 worst setup endpoints of each extracted layout and keep the 901 whose paths start at a register, and the 100 worst of those. The error is the estimated slack minus the extracted one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate, ``flow/rc.tcl``
     - Estimate with the change
     - Extracted
   * - Release 1.1, worst setup slack (ns)
     - -0.279
     - +0.225
     - +0.579 (input path), +0.664 (register to register)
   * - Release 1.1, path above (ns)
     - -0.279
     - +0.233
     - +0.746
   * - Release 1.1, error at the ten endpoints that the present estimate reads worst (ns)
     - -0.787 to -1.024
     - -0.126 to -0.513
     - 
   * - Release 1.1, 901 endpoints, error mean, 5% and 95% (ns)
     - -0.501, -0.880, +0.088
     - -0.104, -0.300, +0.227
     - 
   * - Release 1.1, 100 worst endpoints, error mean and most optimistic (ns)
     - -0.721, +0.015
     - -0.208, +0.038
     - 
   * - Release 1.1, wire capacitance, all and clock nets (pF)
     - 263.2, 18.5
     - 213.8, 14.4
     - 197.8, 13.2
   * - Release 1.1, per-net ratio, median and quartiles
     - 1.68, 1.30 to 2.41
     - 1.22, 0.98 to 1.70
     - 
   * - Release 1.1, hold at slow and fast (ns)
     - +0.375, +0.117
     - +0.391, +0.097
     - +0.378, +0.110
   * - Closure-3, worst setup slack (ns)
     - -0.118
     - +0.445
     - +0.430
   * - Closure-3, 901 endpoints, error mean, 5% and 95% (ns)
     - -0.601, -0.984, +0.004
     - -0.190, -0.391, -0.003
     - 
   * - Closure-3, 100 worst endpoints, error mean and most optimistic (ns)
     - -0.613, +0.023
     - -0.204, +0.015
     - 
   * - Closure-3, wire capacitance (pF)
     - 213.3
     - 171.4
     - 156.0
   * - Release 1.1 top, worst setup slack (ns)
     - -0.107
     - -0.107 (unchanged)
     - +0.206

With the change the estimate of release 1.1 is still 0.44 ns below the extracted register-to-register WNS, and the path above keeps 0.51 ns of its pessimism, because the short nets stay 1.3 to 2.5 times their extracted capacitance. At closure-3 the estimated WNS is 0.015 ns above the extracted one. Away from the critical endpoints the change reads some paths optimistic by up to 0.47 ns (see below), which the ECO stage, repairing on the extracted layout, would have to absorb if they ever became critical. The lane has no slew or capacitance violation at global route with either table, as on the extracted layout.

The lane's table was also tried on the release 1.1 top. There it reads the 100 worst register endpoints 0.303 ns optimistic on average and the WNS 0.123 ns optimistic, because the top has 694 mm of Metal2 in its global routes and comparatively few pins. The top therefore keeps the platform's figures. The extraction's own figures would bring the top's wire capacitance to 380.1 pF against 378.8 pF extracted (420.2 pF now) and its mean endpoint error from -0.337 ns to -0.111 ns, but with 0.54 ns of optimism at single endpoints, and that is a separate decision.

Not checked
-----------

* The changed table has not been through the flow. Nothing was routed or extracted with it, and the replays above show only what the global route stage's repairs would do.
* The fit and its test use two layouts of the same lane. The top was timed with the table but not fitted, the fast corner was compared only at its worst hold and setup slack, and the typical corner not at all.
* Input and output endpoints (99 of the 1,000 in each lane) were left out of the judgment. Their budgets are set when the SDC is read, which the global-route session does before its parasitics exist and the final session after. With the change they read 0.021 ns optimistic on average in release 1.1.
* The sign-off's own timing reads the lane better than the flow's timing of the same SPEF. For ``u_est.square_value[14]`` it gives +0.303 ns at 8.000 ns where the flow's reading gives -0.031 ns, and for ``u_regs.cfg_rdata[17]`` +0.010 ns against -0.116 ns. This record compares against the flow's reading, and the difference was not looked into.
* The extracted per-micron capacitance spreads from net to net (quartiles of 0.129 and 0.201 fF/um on nets mostly on Metal5), and a few long nets stay underestimated. The paths from ``u_ctx.buffer_held[1]`` to ``u_cap0.mask_q``, with 2.35 ns of extracted slack, read 0.47 ns optimistic with the change against 0.16 ns now, through write-mask nets such as ``cap_wr_mask[0]`` (81.9 fF estimated, 104.5 fF extracted). With the present table the most optimistic endpoint is ``u_cap1.address_q[3]`` at 0.61 ns, whose 544 um net on Metal5 is estimated at 60.6 fF against 114.8 fF.
* The scripts that split the estimate into pin wires and route segments (from the SPEF that ``estimate_parasitics -spef_file`` writes) and made the fits are scratch scripts and are not kept in the repository.
