Rebuffer chains, trial at 16 datapaths
======================================

The first placement of the lane with timing repair left setup at -1.046 ns at the slow corner. The worst path ran through 16 ``rebuffer`` cells in series on a side branch of a ``u_est`` accumulator net, which ``repair_timing`` had added one at a time and then failed on.

``flow/place.tcl`` now removes chained rebuffers after the first repair (by name, never with an empty list, which would strip every buffer) and repairs again without adding buffers. Setup went to -0.554 ns on that RTL, and to -0.166 ns (total -0.282 ns) once the estimator's RTL had changed. The remaining path runs from ``u_est.state[3]`` to ``u_est.sum_q[19]``, a state decode feeding a wide adder, and is RTL depth.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
   * - Repair as it comes
     - -1.046
   * - Chains removed, second repair
     - -0.554
   * - Same, after estimator RTL changes
     - -0.166

With 8 datapaths the lane reached -0.075 ns. The estimator's adder controls were then registered (one-hot mode and multiply terms a cycle ahead, 38 more cycles an estimation), and the lane placed at +0.561 ns (run ci-6d2f63f).
