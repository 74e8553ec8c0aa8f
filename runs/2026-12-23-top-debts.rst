Top-level debts of release 1.0 and the top bench on release 1.1
================================================================

Run top-debts closes three open items of the top level and moves the top bench to release 1.1. The top's RTL is unchanged from release 1.0. The lane's RTL is release 1.1 with the outer interpolation of commit a8a5066, and the top cases come from the lane model of the same commit. The OpenSTA warnings of ``clock-structure`` were traced on release 1.0's routed build, before it was rebuilt. A bench of the report arbiter and the scheduler now checks the stamp on which the scheduler's registered due time depends (Dacnis-ACQ design review, row C1). The mutant survivors of the last top runs were read again, and one more of them is now caught by the top bench. The sign-off command's function checks were then run on release 1.1 at both draws.

Clock-structure warnings
------------------------

``scripts/clock_structure.tcl`` was run in sessions of its own at both corners, with ``REPORTS`` pointed at a scratch folder, on the build of 22 December (top ``6_final.odb`` of 16:28 and the sign-off netlists and parasitics of 16:33). Its tables differ from the closure-3 excerpt (``u_lane0``'s ``clk`` pin late at 1.771 ns at slow, against 1.842 ns), so that build was not closure-3's. Each session printed 1,367 warnings.

.. code-block:: text

   constraints: constraints/dacnis_acq.sdc, mode func, clocks propagated
   Warning 101: clock_structure.tcl line 171, object 'NULL' not found.
   Warning 361: clock_structure.tcl line 171, net 'NULL' not found.
   ...
   parasitics: 681 drivers unannotated, 0 of them with loads, 0 partly annotated

The warnings all come before the ``parasitics`` line, so they belong to the annotation check and not to the fan-in and fan-out search that the checks document had suspected. The line number is that of the procedure ``loaded`` in ``flat_design.tcl``, which the script sources. Of the 681 unannotated drivers, 679 are output pins of the clock tree's dummy loads (``clkload*``, 83 in the top and 149 in each lane), whose outputs are left open, and two are the unused ports ``apb_paddr[1:0]``. For an open pin ``get_nets -of_objects`` returns the string ``NULL``, a list of one element, so ``loaded`` asked ``NULL`` for its pins and its ports and printed one warning for each. The count came out at -1 and the driver was taken as unloaded, which is right, so no figure depended on the warnings. The fix returns at once for ``NULL``:

.. code-block:: tcl

   # An output left open, such as a clock tree's dummy load, gives the net
   # NULL, and asking NULL for its pins and ports prints two warnings.
   if {![llength $net] || $net eq "NULL"} { return 0 }

The change was run as a scratch copy of both scripts.

.. list-table::
   :header-rows: 1

   * - Session
     - Warnings
     - With the change
     - Report
   * - ``clock-structure``, slow
     - 1,367
     - 9
     - same, byte for byte
   * - ``clock-structure``, fast
     - 1,367
     - 9
     - same, byte for byte
   * - ``flat-timing``, ``func``, slow
     - 1,376
     - 18
     - all 11 reports and the excerpt the same

The nine left are two warnings 1655 for each lane (``sym_ready not connected to net u_laneN/sym_ready``, the lane output that the top leaves open) and one warning 1010 (no common period of ``clk`` and ``pclk``, whose paths are bounded by ``set_max_delay``). ``flat-timing`` prints warning 1010 ten times. Both kinds are described in the checks document (Dacnis-ACQ project checks, OpenSTA warnings in the flat sessions). Closure-3 recorded 661 warnings a session, which this build does not reproduce, since the count follows the number of dummy loads.

Report stamp bench
------------------

``make bench-stamp`` builds ``tb/top_stamp_tb.sv`` with ``top_rpt``, ``top_sched`` and ``u_ctx``'s SRAM in Verilator 5.046 and runs three seeds of 20,000 records each. The checks document gives its checks (Dacnis-ACQ project checks, Report stamp bench). All three seeds pass.

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles
     - Mean wait (cycles)
     - ``INTERVAL`` steady over the wait
     - Low-half carries
     - Wraps at 2^48
   * - 1
     - 462,990
     - 16.1
     - 14,830
     - 11,121
     - 1,822
   * - 2
     - 462,610
     - 16.1
     - 14,838
     - 11,345
     - 1,829
   * - 3
     - 462,098
     - 16.1
     - 14,921
     - 11,116
     - 1,864

The longest wait was 40 cycles at every seed, and every record was read back. The three runs take about 8 s with the build. ``make bench-stamp-case`` moves the low stamp word to the last beat with ``tests/cases/bench_stamp_last_beat.sed``. The first record after the 128 context writes then fails:

.. code-block:: text

   ERROR at cycle 928: lane 0 record 5cffffe40a7f5e33...d4117280, sent d690930f0a7f5e33...d4117280
   ERROR at cycle 928: stamp changed while the record waits in top_rpt: af42d690930f
   ERROR at cycle 967: context 73: due time 20104494946d is not stamp 200f9f075e29 plus an INTERVAL of the wait (first a504015e)
   stamp bench: FAIL, 20 errors
   bench-stamp: seed 1 ended with status 1

The target was also seen to fail without ``verilator`` on the path, with ``PDK_ROOT`` pointing at a missing folder (the bench does not build), and with ``STAMP_SECONDS=0.2`` (time-out). An earlier version of the bench looped at zero time after ``$finish`` and ran into the 300 s time-out of the first draft at every seed, which is why a run now returns from the task that finishes it.

Top mutant survivors
--------------------

The survivors of the last top runs (run record: mutant survivors at both levels) were read against the RTL, now with release 1.1's lane. Release 1.1 renumbers a few of them, so the table gives both numbers.

.. list-table::
   :header-rows: 1

   * - Release 1.0, release 1.1
     - Mutant
     - Outcome
   * - default control 103, default control 103
     - ``u_report.log_seen`` inverted in its own update
     - No top-bench test. The inverted flag sets itself in the first cycle of ``rec_valid`` and then toggles, so the arbiter could release a record before ``log_done``. In the chip the log finishes every record first, and the mutant only delays a release by one cycle when the scheduler or the statistics finish in a cycle where the flag is low. The specification gives no cycle count for the arbiter, so no output of the chip can be held to it. The stamp bench plays the log as a consumer that may finish last, and with the mutant applied by hand in a scratch copy it fails at seed 1 with "record released without log_done" at cycle 957. The sign-off proved seed 2, control 95 (``log_seen | log_done`` stuck at 1) equivalent, which agrees with the log never being last.
   * - seed 2, 5, seed 2, 4
     - ``u_lane0.u_ingress.window_tag0`` has no reset
     - No test. The tag has two readers, both through ``select_tag``. The scheduler takes ``ctx_req_tag`` only with ``ctx_req_valid``, and the report puts it in beat 0, which ``top_rpt`` takes only with ``rpt_valid``. Both happen only for the buffer in process, which was filled after the reset, and the start of that window writes its tag. We expect no change.
   * - seed 2, 10, seed 2, 10
     - ``u_lane2.u_refgen.active`` never cleared
     - Caught by ``test=lanes``. The reference sequencer keeps stepping after the last pass, and every turn of its segment count (1,664 cycles) raises ``low_last`` again. That starts a write burst of 8 words, which the score map takes as a read outside the sweep. After 64 bursts the correlator's write address reaches 511 once more and ``SWEEP_CYCLES`` is loaded with its old value plus one, about 106,500 cycles after the last pass. The test now reads ``SWEEP_CYCLES`` of every lane after its last report and again 108,496 cycles later (``OP_STEADY``), and lane 0 gets a noise window in the last round so that all four lanes have a recent sweep. First error: "read 0xc24: 0x0000e252, changed from 0x0000e251".
   * - seed 2, 15, seed 2, 15
     - ``u_registers.mem_wait`` held in ``mem_wait & !mem_ack``
     - No test, as before. An acknowledge comes only for a command, the MEM_CMD access is not answered before it, and ``top_apb`` starts no access while one is in flight.
   * - seed 2, control 98, none
     - ``u_lane3.u_est.freq`` written early
     - Not drawn in release 1.1, whose ``lane_est`` is new. The release 1.1 control draw at seed 2 has no survivor.
   * - default 26, default 27
     - ``u_lane0.u_peak.negative`` toggles when not loaded
     - No test. Release 1.1 keeps ``ORDER_UPDATE`` at step 35 and ``FREQ_DECIDE`` at 54, and its outer rule reads ``negative`` only in the ``FREQ_DECIDE`` sum, like the interpolation. The flag still toggles an even number of times before it is read, so we expect no change.
   * - default control 101, default control 101
     - ``u_lane0.u_ctx.picked`` without its state term
     - No test. ``lane_ctx`` is unchanged, and the reasoning of the earlier record stands.

The refgen mutant was first tried in a scratch copy of release 1.0 with the change in all four lanes. A wait of 56,000 cycles, sized for 16 datapaths, caught lanes 0, 1 and 3 but not lane 2, whose last pass came too late. With 8 datapaths a burst is 8 words, so the wait was set from the datapath count (``IDLE_SWEEP_CHECK`` in ``model/make_top_cases.py``), and then all four lanes failed with the mutant and passed without it.

Function checks on release 1.1
------------------------------

``python3 model/make_top_cases.py`` was run on the lane model of a8a5066. ``top_lanes``, ``top_scheduler``, ``top_statistics``, ``top_apb_reset``, ``top_sram_races`` and ``top_workload`` changed, and ``top_registers``, ``top_core_reset`` and ``top_windows`` did not. ``python3 -m unittest discover -s model -p "test_*.py"`` passes 58 tests, with a new one on the idle check of ``test=lanes``. All eight runs of the top bench passed in a scratch Verilator build before the sign-off runs, ``test=lanes`` now in 407,947 cycles (299,297 before).

The sign-off runs were ``signoff run signoff/dacnis_acq.toml --only lock,design,bench,coverage,mutants -j 3`` and the same with ``--seed 2``, at commit a8a5066 with the files of this record. Both pass every item. A first pair of runs on the lane RTL of a974361, before the outer interpolation changed, gave the same verdicts and survivors, with RTL bench times of 31.0 s and 26.9 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Lines, branches
     - RTL bench (s)
   * - default, release 1.0
     - 29 of 30 (1 set aside)
     - 18 of 20
     - 26, control 101, 103
     - 
     - 37.4
   * - default, release 1.1
     - 29 of 30 (1 set aside, 1 equivalent)
     - 18 of 20
     - 27, control 101, 103
     - 99.81%, 99.53%
     - 26.5
   * - seed 2, release 1.0
     - 27 of 30
     - 19 of 20 (1 set aside)
     - 5, 10, 15, control 98
     - 
     - 34.2
   * - seed 2, release 1.1
     - 28 of 30 (1 equivalent)
     - 20 of 20 (1 equivalent, 1 set aside)
     - 4, 15
     - 99.81%, 99.53%
     - 26.1

The release 1.0 rows are the "after" figures of the mutant survivors record. The bench times were taken on a machine shared with other runs.

What was not run
----------------

The change to ``flat_design.tcl`` is not applied in ``scripts/``. It was run only as a scratch copy, for ``clock-structure`` at both corners and ``flat-timing`` in ``func`` at slow, on release 1.0's build. ``flat-timing`` in ``shift`` and at fast, and ``lane-ports``, which also source the file, were not run with it. Gate-level simulation and every sign-off check outside lock, design, bench, coverage and mutants were not run on release 1.1. The stamp bench is not part of the sign-off's bench, coverage or mutants, so its checks do not count towards the bars. ``.ci/run`` was not run in full, only its two new steps. The three survivors without a test (default 27, control 101 and seed 2, 4) are still expected to be equivalent without a proof.
