Lane bench for release 1.1
==========================

Release 1.1 changes the lane's search in three places (Dacnis-ACQ specification, Peak picking and Estimation). The first stage scores each Walsh index by the energy of its stored magnitudes at two neighbouring steps and centres the fine stage on the best pair, the interpolation takes a missing neighbour beyond hypothesis 0 or 7 as a score of zero, and a parabola through the fine winner's stored values gives a correction c of up to 8 units. The lane bench's expected results were regenerated from the release 1.1 model with ``python3 model/make_lane_cases.py``, and the bench has a sixth run, ``+test=modcod``, for the new search.

The modcod run
--------------

The run sends 13 windows one at a time, compares every report beat and all 512 score map words of each with the model, and holds the -10 dB windows to the bench's budget against the true carrier. It takes windows 20 to 32 of ``tests/cases/lane_windows.hex``, and the generator raises an error if any of them loses the property in the last column.

The first nine are -10 dB headers that release 1.0 decodes wrong and release 1.1 decodes right. Eight come from 3,000 seeded windows at -10 dB, a third of them with the carrier between an outer bin centre and the midpoint to its neighbour. Of the 2,811 that locked, release 1.0 decoded 126 wrong, and release 1.1 decoded all of those right and broke none. ``between_steps`` comes from a second search, which moved the carrier of seeded windows until it lay exactly at the midpoint of two first-stage steps from the coarse frequency. The other four windows are corners of the new search. Two of them are noise alone, locked with a carrier threshold of 16, because none of about 5,000 seeded headers at -10 to -16 dB put the fine winner at either end of the second stage. The searches ran on the release 1.0 model and a scratch copy of the release 1.1 search, and the generator checks every window with the release 1.1 model.

.. list-table::
   :header-rows: 1

   * - Window
     - Sent
     - Release 1.0 (model)
     - Release 1.1 (model and RTL)
     - What it holds
   * - ``quarter_turn_a``
     - 0x59
     - 0x5C, 4,464 units
     - 0x59, 3,203 units, c = 3
     - quarter-turn alias (index xor 2)
   * - ``quarter_turn_b``
     - 0x2C
     - 0x2A, -7,046 units
     - 0x2C, -5,786 units, c = -4
     - quarter-turn alias (index xor 3)
   * - ``bit5_alias``
     - 0x36
     - 0x77, -202 units
     - 0x36, -123 units
     - bit 5 alias, 74 units off
   * - ``sidelobe_a``
     - 0x7D
     - 0x4D, -2,724 units
     - 0x7D, -2,565 units
     - sidelobe alias (index xor 24), 164 units off
   * - ``sidelobe_b``
     - 0x63
     - 0x03, 2,642 units
     - 0x63, 2,558 units
     - sidelobe alias (index xor 48), 82 units off
   * - ``outer_low``
     - 0x22
     - 0x21, -9,904 units
     - 0x22, -7,386 units, delta 108
     - best at hypothesis 0, where release 1.0 set delta to 0, and the wrapped neighbour would give another delta
   * - ``outer_high``
     - 0x02
     - 0x01, 10,176 units
     - 0x02, 7,650 units, delta -102
     - the same at hypothesis 7
   * - ``outer_high_alias``
     - 0x1D
     - 0x1B, 9,360 units
     - 0x1D, 8,100 units, c = 8
     - hypothesis 7 with a quarter-turn alias, and the largest correction
   * - ``between_steps``
     - 0x54
     - 0x51, 2,408 units
     - 0x54, 1,155 units, F1 = -160
     - carrier exactly at the midpoint of two first-stage steps (1,160 units, f_c + F1), a quarter-turn alias in release 1.0
   * - ``noise_fine_top``
     - 
     - 0x41
     - 0x18, t* = 5
     - fine winner at the last step, where a missing m+ taken as zero would give c = -7
   * - ``noise_fine_bottom``
     - 
     - 0x02
     - 0x58, t* = -5
     - fine winner at the first step, where a missing m- taken as zero would give c = 5
   * - ``flat_refinement``
     - 0x21
     - 0x21
     - 0x21, m- = m0 = m+ = 25
     - D = 0 with non-zero values, from a noise-free header at amplitude 2
   * - ``wide_levels``
     - 0x15
     - 0x15
     - 0x15, F1 = -32
     - clipped header at rms 250 whose stage C magnitudes reach bit 14 (up to 16,854), where a 9-bit store would move F1

The truth is not used for the last four windows. Noise has none, and the two noise-free headers lie far outside the MER budget, so the generator checks instead that the model decodes their MODCOD.

The first version of the release 1.1 definition stored 9 bits of each magnitude, saturated at 511. With it the model decoded the bench's own ``clean`` and ``header_full_scale`` windows as 0x30 and 0x5C instead of 0x36 and 0x5A, because saturated pairs tie and the first pair wins far from the carrier. In a scratch run it decoded 75 of 200 headers wrong at +10 dB and rms 64, and 172 of 200 at +20 dB and rms 96, where release 1.0 decoded all of them right. The store was then widened to 12 bits without saturation, and ``wide_levels`` fails the 9-bit store.

Failure on release 1.0
----------------------

Run ``bench-1.0-rtl`` used a copy of the repository at 8b7fee8 with that commit's ``lane_peak.sv`` and ``lane_est.sv`` and the new bench and cases, with ``signoff run signoff/acq_lane.toml --only design,bench -j 4``. Every run except ``reset`` failed, because every estimate changed. The modcod run decoded the first five windows as the release 1.0 model does and stopped at the error limit of 25 mismatches.

.. code-block:: text

   MISMATCH at cycle 79352 (T 79347): report beat 0 of window 20 (entry 28, tag 60): expected 0x79b3c580, actual 0x79b9c580
   MISMATCH at cycle 79354 (T 79349): report beat 2 of window 20 (entry 28, tag 60): expected 0xff760000, actual 0xff3d0000
   MISMATCH at cycle 79355 (T 79350): report beat 3 of window 20 (entry 28, tag 60): expected 0x0c83f279, actual 0x1170e4f3
   Report of window 20, tag 60, stamp 0x00000000000e: lock 1, MODCOD 0x5c, 77971 cycles from grant
   MISMATCH at cycle 79358 (T 79353): window 20 MODCOD 0x5c decoded, 0x59 sent
   MISMATCH at cycle 81923 (T 81918): MAP_DATA after entry 28: 128 of 512 words differ, first at 128 expected 0xff6a00fc, actual 0x0023001d
   MISMATCH at cycle 161227 (T 161222): window 21 MODCOD 0x2a decoded, 0x2c sent
   MISMATCH at cycle 243133 (T 243128): window 22 MODCOD 0x77 decoded, 0x36 sent
   MISMATCH at cycle 325053 (T 325048): window 23 MODCOD 0x4d decoded, 0x7d sent
   MISMATCH at cycle 406951 (T 406946): window 24 MODCOD 0x03 decoded, 0x63 sent
   Too many mismatches, stopping
   BENCH FAIL

A wrong score map now counts as one mismatch with the number of words that differ, so that a failing run still shows the later reports before it reaches the limit.

Results on release 1.1
----------------------

Run ``bench-1.1`` was ``signoff run signoff/acq_lane.toml --only design,bench -j 4`` on the working tree with the release 1.1 ``lane_peak.sv`` and ``lane_est.sv``, before commit. All six runs passed. The modcod run printed ``Checked 13 reports, 6656 score map words, 32 register reads, 9 reports against the true carrier``. Run ``bench-1.0`` is the same command on 8b7fee8 as it stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-1.0``
     - ``bench-1.1``
   * - Runs
     - 5
     - 6
   * - ``est_cycles`` (acquire run)
     - 20,023
     - 20,033
   * - ``est_cycles`` over the runs
     - 20,004 to 20,039
     - 20,015 to 20,049
   * - ``sweep_cycles``
     - 57,998
     - 57,998
   * - Simulation time of all runs
     - 8.4 s
     - 6.7 s

The estimate takes 10 cycles more than before, against 22,000 allowed. The modcod run takes 1.9 s by itself. The machine was shared, and the six runs took between 6.7 and 11.5 s together in ``bench-1.1``, ``function-1.1`` and ``function-1.1-seed-2``, against 40 s allowed.

Run ``function-1.1`` was ``signoff run signoff/acq_lane.toml --only lock,design,bench,coverage,mutants -j 4`` on the same RTL, and ``function-1.1-seed-2`` the same with ``--seed 2``. Both passed every item.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines
     - Branches
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - default
     - 1,118 of 1,118
     - 624 of 624
     - 29 of 30 (2 more proved equivalent and redrawn)
     - 19 of 20 (1 more proved equivalent and redrawn)
     - 30, control 98
   * - seed 2
     - 1,118 of 1,118
     - 624 of 624
     - 27 of 30 (1 set aside)
     - 19 of 20
     - 4, 10, 18, control 97

Only control 98 is new. The other five are the survivors of release 1.0 under new numbers (Mutant survivors at both levels, lane survivors default 28 and seed 2 numbers 5, 10, 18 and control 96), and our reading of them has not changed. No survivor changes an output by our reading, so none got a new test. The reading was not checked by a solver or by simulation.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - What it changes
   * - default 98 (control)
     - bit 1 of ``frequency_index + 8'sd4`` in ``lane_est`` stuck at 0
     - That adder only steps the fine stage's start in ``RETUNE``. The walk starts at ``RETUNE_FIRST`` = -83, whose bits 1:0 are 01, and adds 4, so bit 1 of the sum is 0 in every cycle that uses it. The mutant is equivalent.
   * - default 30, seed 2 number 4
     - ``u_est.u_cg`` enable stuck at 1, or its test enable inverted
     - The estimator's clock also runs between windows. Its registers without a reset keep following their inputs there, the new ones (levels, squares, figure, divider) included, but each is reloaded before it is used or is read only under a valid flag that is low between windows.
   * - seed 2, 10
     - ``u_refgen.low_valid_delay`` has no reset
     - As in release 1.0. The first segment of every pass replaces each ring entry before one is written.
   * - seed 2, 18
     - ``step`` cleared in every ``RETUNE`` cycle
     - As in release 1.0. ``step`` is read only in ``SEARCH``, which starts from 0 in both designs.
   * - seed 2, 97 (control)
     - ``u_peak.load_y`` has no reset
     - As in release 1.0. ``load_y`` now also zeroes the neighbour at hypothesis 7, but that only reaches the sum register, which is cleared before the next peak start.

Further checks
--------------

A one-off copy of the bench, not kept in the repository, ran 170 more windows through the release 1.1 RTL (as above but for one comment in ``lane_est.sv``) and compared every report and every map word with the model, and all matched (run ``stress-1.1``). They were 110 headers at -10 dB with a quarter of the carriers between an outer bin centre and the midpoint to its neighbour, 24 headers at 0 to 30 dB and rms 48 to 250, 24 noise windows at a carrier threshold of 16 and 12 noise-free headers at amplitude 1 to 3. Of these, 162 were estimated, 33 with the best at hypothesis 0 or 7 and 20 with magnitudes above 4,095. Its estimation figure was 20,050 cycles. A separate scratch implementation of the release 1.1 search agreed with ``model/lane_model.py`` on 80 windows at -10 dB and at +10 dB with rms 96. The model's unit tests passed (55 tests).

Not run
-------

* Gate-level simulation, synthesis and the layout flow were not run. The top bench was not run, and its cases were not regenerated here.
* The survivors' readings above were not proved.
* The corner windows hold the model's corner cases, but the bench cannot tell from its ports whether the RTL took a particular path (for example the D = 0 branch of the refinement), only that the results match.
* The -10 dB windows were chosen for release 1.0's errors, so they say nothing about the error rate of release 1.1, which the MODCOD error rate study gives.
