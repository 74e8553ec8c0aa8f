Datapath count
==============

The first synthesis of the whole lane with 16 datapaths gave 22,574 cells (21,410 without mapping buffers), against a plan of about 17,000. The correlator alone was 8,536 cells and the estimator 6,391. We synthesized the same RTL with 8 datapaths to choose between the two counts that divide 64.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 16
     - Cells at 8
   * - ``lane_corr`` (with datapaths and reference chain)
     - 8,536
     - 4,673
   * - ``lane_rotator``
     - 2,666
     - 2,719
   * - ``lane_est`` (with ``lane_fwht``)
     - 6,391
     - 6,438
   * - ``lane_peak``
     - 2,313
     - 2,313
   * - other units and SRAM pin registers
     - 2,668
     - 2,667
   * - lane
     - 22,574
     - 18,810

Eight datapaths come nearer 17,000, so ``DATAPATHS`` is 8. The lane bench then measured a sweep of 57,998 cycles, and 57,998 x 8 = 463,984 stays within the specification's 480,000. The lane at 54% start utilization came to 1,001.76 x 1,013.04 um, close to the plan's 1,005 um. The estimator is larger than its 4,000 to 5,000 cell estimate because, without a full-adder cell, each of its 17-bit add and subtract paths costs about five cells a bit. Neither count was padded or cut.
