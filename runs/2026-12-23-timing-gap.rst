Timing gap between the flow and sign-off
========================================

On the release 1.2 layouts (run dev-1.2) the flow's final stage and the flat timing check both read the lane's worst setup slack at the slow corner as +0.017 ns, on a path inside ``u_est`` from ``u_est.state[0]`` to ``u_est.u_fwht.hold_i[1][15]``. The sign-off reads the lane's worst setup slack as +0.230 ns, on an input path to ``u_regs.lock_threshold[9]``, and the ``u_est`` path as +0.341 ns. All three read the same extraction. The flow's ``6_final_slow.spef`` and the sign-off's slow SPEF are the same file apart from the date line, and the flat check reads the sign-off's. Run timing-gap timed the lane again in scratch OpenROAD sessions that rebuild each set-up from what its scripts read and set, and changed one setting at a time until the two readings met.

Every figure here is at the slow corner in func mode at 8.000 ns, on the layouts of run dev-1.2, unless the text gives the fast corner.

Cause
-----

The gap is the cell library. The sign-off reads ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the copy that the OpenROAD flow's IHP SG13G2 platform ships, which is revision 0.1.3. The flow and the flat check read the same file from the PDK's ``libs.ref``, which is revision 0.1.4. The delay and constraint tables of the two revisions differ only slightly, and with its ranges removed the 0.1.4 library gives the sign-off's figures to 0.1 ps. What matters is the pin capacitance. Revision 0.1.4 gives 392 of its 412 ``rise_capacitance_range`` and ``fall_capacitance_range`` attributes a real spread, and OpenSTA takes the upper end of the range on late paths and the lower end on early ones. In revision 0.1.3 every range is a single value. The upper end lies 8.9% above the 0.1.3 value at the median (up to 65% on a few pins), and the lower end 9.3% below it.

The timer shows this directly when it is asked for a pin's capacitance on the early and the late side.

.. code-block:: text

   platform copy, 0.1.3                       PDK, 0.1.4
   sg13g2_buf_8/A      min 0.00785  max 0.00816 pF    min 0.00734  max 0.00867 pF
   sg13g2_nand2_1/A    min 0.00267  max 0.00277 pF    min 0.00230  max 0.00301 pF
   sg13g2_nand2_1/B    min 0.00269  max 0.00288 pF    min 0.00250  max 0.00324 pF
   sg13g2_sdfrbpq_1/D  min 0.00256  max 0.00263 pF    min 0.00227  max 0.00285 pF

Every load on a late path therefore carries a few femtofarads more in the flow's reading, and every cell on the path is slower. The wire capacitance and the wire delays are the same in both readings.

The library alone closes the gap, in either direction and to 0.1 ps. The other differences between the set-ups move nothing.

.. list-table::
   :header-rows: 1

   * - Session (run timing-gap)
     - Lane WNS (ns)
     - ``u_est`` path (ns)
     - Hold WNS (ns)
   * - Sign-off's set-up
     - +0.2301
     - +0.3408
     - +0.3506
   * - Flow's set-up
     - +0.0173
     - +0.0173
     - +0.2956
   * - Sign-off's set-up with the PDK's library
     - +0.0173
     - +0.0173
     - +0.2956
   * - Sign-off's set-up with the flow's database (``6_final.odb``)
     - +0.2301
     - +0.3408
     - +0.3506
   * - Sign-off's set-up with the flow's SPEF file
     - +0.2301
     - +0.3408
     - +0.3506
   * - Sign-off's set-up with the flow's order of reads (SDC, SPEF, SDC, SPEF)
     - +0.2301
     - +0.3408
     - +0.3506
   * - Sign-off's set-up without its explicit on-chip variation setting
     - +0.2301
     - +0.3408
     - +0.3506
   * - Flow's set-up with the platform copy of the library
     - +0.2301
     - +0.3408
     - +0.3506
   * - Sign-off's set-up, PDK library with its ranges removed
     - +0.2301
     - +0.3408
     - +0.3506
   * - Sign-off's set-up, platform copy with the PDK's ranges put in
     - +0.0173
     - +0.0173
     - +0.2956
   * - Fast corner, sign-off's set-up
     - +2.3712
     - 
     - +0.0970
   * - Fast corner, sign-off's set-up with the PDK's library
     - +2.2727
     - 
     - +0.0646

The first two rows are the reports' own figures (+0.230 ns and +0.341 ns from the sign-off, +0.017 ns and +0.296 ns from the flow's final stage). The fast corner rows match the sign-off's +0.097 ns of hold and, within a picosecond, the flow's +0.064 ns, so the hold gap there has the same cause.

Everything else was compared and is alike. Both sessions set 5% early and late derates on cells and nets from ``constraints/acq_lane.sdc``, propagate the clocks and run on-chip variation with clock reconvergence pessimism removal. Neither calls ``set_delay_calculator``, so both use OpenROAD's default. The port drivers and loads come from the same SDC and do not touch this path. In both sessions the same 195 drivers are unannotated, and none of them has a load (156 clock tree dummy loads and 39 unread input ports).

Compared path
-------------

The worst path to ``u_est.u_fwht.hold_i[1][15]`` takes another branch in each reading (in the sign-off's through ``_28963_`` and two XOR gates, at +0.3408 ns). The tables below compare the flow's branch, through ``_28939_``, ``_28942_``, ``_29661_`` and ``_29666_``, which the sign-off reads as +0.3436 ns. Of the 0.326 ns, the data path takes 0.303 ns in cell delay and 0.003 ns in wire delay.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Sign-off's set-up
     - Flow's set-up
     - Flow minus sign-off
   * - Launch clock latency
     - 1.8626
     - 1.8857
     - +0.0231
   * - Cell delays, 39 stages
     - 6.8299
     - 7.1326
     - +0.3027
   * - Wire delays
     - 0.0519
     - 0.0544
     - +0.0025
   * - Data arrival
     - 8.7440
     - 9.0731
     - +0.3291
   * - Capture clock latency
     - 1.6508
     - 1.6253
     - -0.0255
   * - Clock reconvergence pessimism
     - 0.0873
     - 0.1170
     - +0.0297
   * - Library setup time
     - 0.4005
     - 0.4020
     - +0.0015
   * - Slack
     - +0.3436
     - +0.0173
     - -0.3263

The clocks move both ways. The late launch clock sees the upper pin capacitances and the early capture clock the lower ones, so the flow's reading spreads them 0.049 ns further apart. The common part of the two trees, up to ``clkbuf_0_u_est.gated_clk``, gets 0.030 ns of that back as reconvergence pessimism, and the clocks cost the flow's reading 0.019 ns in all.

These lines come from the two path reports (``report_checks -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4``), the sign-off's set-up first.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        8    0.0406    0.1707    0.4716    2.3341 ^ u_est.state[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        5    0.0521    0.2720    0.3004    3.9866 v _28939_/Y (sg13g2_nand2_2)
                                 0.0873    9.4881   clock reconvergence pessimism
                                           0.3436   slack (MET)

        8    0.0428    0.1779    0.4791    2.3649 ^ u_est.state[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        5    0.0570    0.2962    0.3232    4.0907 v _28939_/Y (sg13g2_nand2_2)
                                 0.1170    9.4924   clock reconvergence pessimism
                                           0.0173   slack (MET)

The nets of the path keep their wire capacitance in both readings (15.37 fF on ``u_est.state[0]``, 12.74 fF on ``_05980_``) and differ only in pin capacitance (24.45 fF late against 27.44 fF on the first, 16.66 fF against 18.67 fF on the second). The stages of the data path follow, each with the sign-off's set-up first and the flow's second. The wire delay runs from the driver to the next pin on the path, the load is the whole net with its pins, and the slew is taken at the next pin. Every stage is slower in the flow's reading, by 0.003 ns to 0.023 ns of cell delay.

.. csv-table::
   :header: "Driver", "Cell", "Cell delay (ns)", "Wire delay (ns)", "Load (fF)", "Slew (ps)"

   "``u_est.state[0]$_DFF_PN0_/Q``", sdfrbpq_2, 0.4716 / 0.4791, 0.0026 / 0.0028, 40.6 / 42.8, 171 / 178
   "``_23581_/Y``", nand2_2, 0.2186 / 0.2308, 0.0021 / 0.0022, 29.4 / 31.4, 178 / 190
   "``_23586_/Y``", nor2_1, 0.2057 / 0.2169, 0.0006 / 0.0007, 9.3 / 10.0, 153 / 164
   "``_23588_/Y``", inv_2, 0.2035 / 0.2131, 0.0029 / 0.0030, 48.5 / 50.2, 146 / 152
   "``_24870_/Y``", o21ai_1, 0.2108 / 0.2153, 0.0005 / 0.0005, 6.9 / 7.0, 164 / 167
   "``place3655/X``", buf_4, 0.2567 / 0.2603, 0.0093 / 0.0096, 48.9 / 50.5, 104 / 106
   "``place3654/X``", buf_2, 0.2367 / 0.2453, 0.0021 / 0.0022, 40.8 / 43.8, 143 / 152
   "``_28939_/Y``", nand2_2, 0.3004 / 0.3232, 0.0069 / 0.0076, 52.1 / 57.0, 272 / 296
   "``_28942_/Y``", inv_4, 0.1301 / 0.1414, 0.0007 / 0.0007, 29.3 / 32.0, 96 / 106
   "``_29661_/Y``", o21ai_1, 0.1688 / 0.1844, 0.0005 / 0.0005, 10.7 / 12.2, 132 / 147
   "``_29666_/X``", a21o_1, 0.2385 / 0.2491, 0.0003 / 0.0003, 9.4 / 10.4, 72 / 77
   "``_29668_/Y``", nand2_1, 0.0714 / 0.0752, 0.0003 / 0.0003, 4.4 / 4.8, 71 / 76
   "``_29669_/Y``", nand2b_1, 0.1538 / 0.1634, 0.0007 / 0.0008, 10.7 / 11.7, 123 / 132
   "``_29673_/Y``", nand2_1, 0.0934 / 0.0974, 0.0003 / 0.0004, 5.1 / 5.3, 72 / 76
   "``_29675_/Y``", nand2_1, 0.1762 / 0.1858, 0.0013 / 0.0014, 15.3 / 16.3, 162 / 171
   "``_29679_/Y``", nand2_1, 0.1105 / 0.1148, 0.0004 / 0.0004, 5.9 / 6.2, 79 / 84
   "``_29681_/Y``", nand2_1, 0.1381 / 0.1476, 0.0006 / 0.0006, 9.8 / 10.8, 114 / 123
   "``_29685_/Y``", nand2_1, 0.0826 / 0.0865, 0.0003 / 0.0003, 3.7 / 3.9, 67 / 71
   "``_29687_/Y``", nand2_1, 0.1318 / 0.1412, 0.0006 / 0.0006, 9.7 / 10.7, 112 / 121
   "``_29691_/Y``", nand2_1, 0.0876 / 0.0916, 0.0002 / 0.0002, 4.7 / 4.9, 68 / 72
   "``_29693_/Y``", nand2_1, 0.1422 / 0.1516, 0.0010 / 0.0011, 11.1 / 12.0, 124 / 133
   "``_29697_/Y``", nand2_1, 0.0979 / 0.1021, 0.0004 / 0.0004, 5.8 / 6.1, 75 / 79
   "``_29699_/Y``", nand2_1, 0.1497 / 0.1592, 0.0007 / 0.0008, 11.6 / 12.6, 129 / 138
   "``_29703_/Y``", nand2_1, 0.1069 / 0.1113, 0.0005 / 0.0005, 7.1 / 7.3, 82 / 86
   "``_29705_/Y``", nand2_1, 0.1443 / 0.1538, 0.0005 / 0.0005, 10.4 / 11.4, 120 / 129
   "``_29709_/Y``", nand2_1, 0.0930 / 0.0970, 0.0003 / 0.0003, 5.2 / 5.4, 70 / 74
   "``_29711_/Y``", nand2_1, 0.1278 / 0.1372, 0.0004 / 0.0004, 9.0 / 10.0, 106 / 115
   "``_29715_/Y``", nand2_1, 0.0917 / 0.0958, 0.0004 / 0.0004, 5.7 / 6.0, 74 / 78
   "``_29717_/Y``", nand2_1, 0.1439 / 0.1533, 0.0005 / 0.0006, 10.9 / 11.9, 123 / 132
   "``_29721_/Y``", nand2_1, 0.0874 / 0.0913, 0.0003 / 0.0003, 4.1 / 4.3, 67 / 71
   "``_29723_/Y``", nand2_1, 0.1585 / 0.1680, 0.0008 / 0.0008, 13.3 / 14.2, 143 / 152
   "``_29727_/Y``", nand2_1, 0.1533 / 0.1599, 0.0012 / 0.0012, 14.0 / 14.5, 123 / 129
   "``_29733_/Y``", nand3_1, 0.2987 / 0.3088, 0.0025 / 0.0026, 18.1 / 18.8, 282 / 291
   "``_29738_/Y``", nand3_1, 0.2391 / 0.2462, 0.0014 / 0.0014, 17.4 / 17.8, 177 / 182
   "``_29742_/Y``", nand3_1, 0.3035 / 0.3113, 0.0011 / 0.0012, 16.3 / 16.8, 265 / 272
   "``_29745_/Y``", nand2_1, 0.2229 / 0.2286, 0.0022 / 0.0022, 17.2 / 17.6, 169 / 174
   "``_29746_/Y``", nand2b_1, 0.2022 / 0.2082, 0.0007 / 0.0007, 11.8 / 12.3, 142 / 147
   "``_30149_/Y``", nand3_1, 0.1389 / 0.1424, 0.0009 / 0.0009, 10.5 / 10.7, 136 / 138
   "``_30151_/Y``", nand2_1, 0.2412 / 0.2442, 0.0029 / 0.0030, 19.7 / 19.8, 219 / 222

The flat check gives this path inside ``u_lane1`` the same +0.017 ns. The top's clock tree adds the same latency to launch and capture, and the reconvergence pessimism takes back its derate, so a path inside a lane keeps the lane's slack. With the platform copy of the library in place of the PDK's, and nothing else changed, the flat check's worst chip setup slack becomes +0.145 ns (from ``scan_in[7]`` into ``u_lane1``), every lane row improves by 0.07 to 0.11 ns, and the ``u_est`` path drops out of the five worst.

Which reading is pessimistic
----------------------------

The flow and the flat check are the pessimistic side, because they load every late path with the upper end of each pin's capacitance range. The sign-off is the optimistic side against the PDK's current library. Its +0.230 ns would be +0.017 ns with that library, and its fast-corner hold of +0.097 ns would be +0.065 ns. Nothing is wrong in either timer. The sign-off reads an older revision of the library, whose ranges are collapsed to one value. Whether the range bound or the single value is closer to silicon is not known here.

No fix to ``scripts/flat_timing.tcl`` or to a flow script follows. Both already read the PDK's library as the project requires, and bringing them to the sign-off's figure would mean timing with the platform copy. The setting that differs belongs to the sign-off. Release 1.2 passes either way, since +0.017 ns of setup and +0.064 ns of hold still meet at the worst corners. Note that for release 1.3 the sign-off's figures carry about 0.21 ns more setup margin and 0.03 ns more hold margin than the PDK's library gives.

The sym_ready warnings of the flat check
----------------------------------------

The flat check prints two warnings for each lane when it reads the lane SPEF with ``-path``.

.. code-block:: text

   Warning 1655: ... slow_1p08V_125C.spef line 611817, sym_ready not connected to net u_lane0/sym_ready.
   Warning 1655: ... slow_1p08V_125C.spef line 611826, sym_ready not connected to net u_lane0/sym_ready.

They concern the lane net ``sym_ready`` (``*D_NET *17131``), which runs 45 ohm from the output buffer ``output141`` to the port. The top leaves each lane's ``sym_ready`` open, because the lanes' own ready equals the top's and is not used. The hierarchical pin ``u_laneN/sym_ready`` therefore has no net outside the lane, and the SPEF reader cannot find the port node on the lane's net. The reader counts lines one ahead, so line 611817 stands for the port node's ground capacitance on line 611816 and line 611826 for the resistor on line 611825.

.. code-block:: text

   611813  *P sym_ready O
   611814  *I *44051:X O *D sg13g2_buf_1
   611816  1 sym_ready 0.000516836
   611817  2 *44051:X 0.000516836
   611818  3 sym_ready *44499:A 8.02267e-05
   611823  8 sym_ready *18621:10 0.000241134
   611825  1 *44051:X sym_ready 45.1568

Warning 1655 drops nothing by itself. The node is made on the hierarchical pin, and both ground capacitances and the resistor are kept. The flat net reads 1.16 fF of wire, and the buffer's Pi model has Rpi = 45.2 ohm. Only the six coupling capacitors at the port node (lines 611818 to 611823, 0.49 fF at the slow corner) are left out. The lane's own session counts them and reads 1.64 fF. This loss is not special to ``sym_ready``. The reader adds a coupling capacitor only to a node of the net being read, and a port node read with ``-path`` belongs to the net outside the lane. So every lane port net loses its port-node coupling in the flat check, 319 capacitors and 36.7 fF per lane in all, with the most on ``rpt_data[19]`` (7.6 fF of 15.9 fF).

The annotation and the timing were compared before and after two changes in scratch copies. The first tied each lane's ``sym_ready`` to a top-level wire of its own in the top netlist. The second wrote every port-node coupling capacitor of the lane SPEF as a ground capacitor at that node. With the tie, the eight warnings disappear. With the rewrite, ``u_lane0/sym_ready`` reads 1.64 fF and ``u_lane0/rpt_data[19]`` 168.51 fF instead of 160.90 fF. ``report_parasitic_annotation -report_unannotated`` gives 691 unannotated drivers and 0 partly annotated ones in all three sessions. The flat check counts 0 of the 691 as loaded, and ``u_laneN/output141/X`` is never among them. All ten lines of the flat check's table stay as they are to the picosecond (chip +0.017 ns setup and +0.308 ns hold, and the lane rows from +0.061 ns to +0.924 ns). ``sym_ready`` has no load in the chip, so no timed path passes through ``output141``. The three boundary nets that were looked at carry 160 fF and more of top wiring, so a few femtofarads on them move nothing at this resolution.

Not checked
-----------

* Only the slow corner in func mode was compared stage by stage. The fast corner was compared at its worst slacks only, the typical corner and shift mode not at all, and the flat check with the platform library only at the slow corner in func.
* The top's sign-off reads the same platform copy and gives +0.335 ns of setup where the flow's final stage gives +0.274 ns. That gap was not traced, though it is probably the same cause.
* We did not try to give the sign-off the PDK's library for its corners.
* The port-node coupling that the flat check leaves out was measured only on the slow SPEF and only as the effect on the check's ten figures. The flat check's own settings were not changed.
* The replica sessions, the library and netlist variants and the comparison scripts are scratch files and are not kept in the repository.
