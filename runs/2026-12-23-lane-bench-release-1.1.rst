Lane bench for release 1.1
==========================

Release 1.1 changes the lane's search in three places (Dacnis-ACQ specification, Peak picking and Estimation). The first stage scores each Walsh index by the energy of its stored magnitudes at two neighbouring steps and centres the fine stage on the best pair, the interpolation also runs at hypotheses 0 and 7, and a parabola through the fine winner's stored values gives a correction c of up to 8 units. At the outer hypotheses the missing neighbour is now the mean score, floor(sum / 512), and the lane keeps an outer delta only when it points inward with a magnitude of at least 32. The first definition took the missing neighbour as a score of zero (Dacnis-ACQ design review, row E1). The lane bench's expected results come from the release 1.1 model through ``python3 model/make_lane_cases.py``, and the bench has a sixth run, ``+test=modcod``, for the new search.

The first part of this record covers the bench as it stood on the zero rule. The windows and runs added after the review of the change (Dacnis-ACQ design review, rows E1, E3, E6 and E8) follow, and their results are in "Results on release 1.1".

The modcod run
--------------

The run sends its windows one at a time, compares every report beat and all 512 score map words of each with the model, and holds the -10 dB windows to the bench's budget against the true carrier. It takes windows 20 to 39 of ``tests/cases/lane_windows.hex``, and the generator raises an error if any of them loses the property in the last column of the tables below.

The first nine are -10 dB headers that release 1.0 decodes wrong and release 1.1 decodes right. Eight come from 3,000 seeded windows at -10 dB, a third of them with the carrier between an outer bin centre and the midpoint to its neighbour. Of the 2,811 that locked, release 1.0 decoded 126 wrong, and release 1.1 decoded all of those right and broke none. ``between_steps`` comes from a second search, which moved the carrier of seeded windows until it lay exactly at the midpoint of two first-stage steps from the coarse frequency. The next four windows are corners of the new search. Two of them are noise alone, locked with a carrier threshold of 16, because none of about 5,000 seeded headers at -10 to -16 dB put the fine winner at either end of the second stage. The searches ran on the release 1.0 model and a scratch copy of the release 1.1 search, and the generator checks every window with the release 1.1 model.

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
     - 0x22, -7,394 units, delta 89
     - best at hypothesis 0, where release 1.0 set delta to 0, and the wrapped neighbour would give another delta
   * - ``outer_high``
     - 0x02
     - 0x01, 10,176 units
     - 0x02, 7,649 units, delta -77
     - the same at hypothesis 7
   * - ``outer_high_alias``
     - 0x1D
     - 0x1B, 9,360 units
     - 0x1D, 8,098 units, delta -35
     - hypothesis 7 with a quarter-turn alias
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

The release 1.1 figures of the three outer windows are those of the mean-score rule. With the zero rule they decoded the same MODCODs at -7,386, 7,650 and 8,100 units, and ``outer_high_alias`` had the largest correction, c = 8. ``beyond_high`` now holds c = 8.

The truth is not used for the noise windows, which have none, and for the noise-free headers, which lie far outside the MER budget, so the generator checks instead that the model decodes their MODCOD.

The first version of the release 1.1 definition stored 9 bits of each magnitude, saturated at 511. With it the model decoded the bench's own ``clean`` and ``header_full_scale`` windows as 0x30 and 0x5C instead of 0x36 and 0x5A, because saturated pairs tie and the first pair wins far from the carrier. In a scratch run it decoded 75 of 200 headers wrong at +10 dB and rms 64, and 172 of 200 at +20 dB and rms 96, where release 1.0 decoded all of them right. The store was then widened to 12 bits without saturation, and ``wide_levels`` fails the 9-bit store.

Windows for the outer rule, the pair tie and the last pair
----------------------------------------------------------

Seven windows were added to the modcod run after the review, as windows 33 to 39. ``beyond_low`` and ``beyond_high`` are -10 dB headers 950 units beyond f(0) and 850 units beyond f(7). The zero neighbour decodes them wrong, and the mean score decodes them right within the budget. Here the zero rule is ``edge_interpolate`` of ``model/modcod_study.py`` with the estimate options of the study's attempt ``refined_12bit_edge``, and the generator checks both windows against it. They came from 400 seeded windows at 700 to 1,000 units beyond either outer centre. Of these, 362 locked at the carrier's offset and outer hypothesis and were decoded within the budget, and 268 of those were decoded wrong with the zero neighbour. Three more windows hold the edges of the outer rule, and ``tests/cases/lane_cases.txt`` lists for each outer window its inward delta and what the lane does with it. Inward deltas of 31 and 32 came from 3,000 seeded -10 dB windows up to 600 units beyond an outer centre. No header pointed outward by 32 or more, neither 1,959 at -10 dB nor 1,200 at 0, 10 and 30 dB with the best at hypothesis 0 or 7 and the carrier up to 2,600 units beyond the outer centre (the largest was 24). ``noise_outward`` is therefore noise alone, the only one of 12,000 noise seeds at a carrier threshold of 16 that did.

.. list-table::
   :header-rows: 1

   * - Window
     - Sent
     - Zero neighbour (model)
     - Release 1.1 (model and RTL)
     - What it holds
   * - ``beyond_low``
     - 0x51, -9,910 units
     - 0x53, -7,386 units, delta 33
     - 0x51, -9,909 units, f_c = f(0)
     - the inward delta is -12, so it points outward
   * - ``beyond_high``
     - 0x12, 9,810 units
     - 0x10, 7,296 units, delta -56
     - 0x12, 9,816 units, f_c = f(7), c = 8
     - the inward delta is 12, below 32
   * - ``outer_centre``
     - 0x47, 8,960 units
     - 0x47, 8,956 units, delta -63
     - 0x47, 8,956 units, f_c = f(7)
     - a carrier on the outer centre, with an inward delta of 31, one below the limit
   * - ``outer_inward_32``
     - 0x21, -9,000 units
     - 0x21, -9,005 units, delta 72
     - 0x21, -9,002 units, delta 32
     - an inward delta of exactly 32, which the lane keeps
   * - ``noise_outward``
     - 
     - 0x75, 7,987 units, delta -49
     - 0x3F, f_c = f(7)
     - noise at a threshold of 16 with an outward delta of 38, which only the direction test sets to 0
   * - ``pair_tie``
     - 0x2A
     - as release 1.1
     - 0x2A, 0 units, F1 = -32
     - noise-free header on frequency at phase 0 (amplitude 61), pair figures of 652,493 at s = 0 and s = 1 for index 21 (next 383,314), the first of which is kept
   * - ``last_pair``
     - 0x7F, 10,200 units
     - 0x7C, 7,680 units, delta -40
     - 0x7F, 10,200 units, F1 = 1,248, c = -8
     - 1,240 units beyond f(7), best pair figure 15,588 at index 63 of s = 20, the last figure of the first stage (next 15,385)

For ``pair_tie`` the generator checks that the two tied figures are the largest and non-zero. Taking the later of equal figures would give F1 = 32, which changes the stages left in score map addresses 128 to 255. Of the amplitudes from 1 to 71, only the 36 odd ones put this header's coarse frequency at exactly 0, and 20 of those gave the tie. Release 1.0 would also decode ``last_pair`` as 0x7C at 7,680 units.

The reset run
-------------

The reset run reset the lane about 3,000 cycles into the estimation of a clean header (tag 43), and then stalled the report of the window sent after it and reset that report away, so no estimate after a reset in mid-estimation was compared (review row E3). The run now accepts that report (``header_full_scale``, tag 44) and reads back its whole score map. It then grants ``strong`` (tag 51), resets the lane 17,000 cycles after its sweep, and compares ``polarity_c`` (tag 52), which is sent in the first cycle after that reset, in the same way. The stalled report that the last reset cuts now belongs to a window that does not lock (``zero``, tag 53).

The run prints where its resets fell, 60,938 and 74,938 cycles after the two grants. A scratch build of the same bench with a probe module bound into the lane showed that estimation starts 57,997 cycles after the grant, so the resets fell 2,941 and 16,941 cycles into the estimation. The first was in coarse step 6 (SEARCH, count 131), and the second in fine step 7 of 0 to 10 (SEARCH, count 323). Over the modcod and reset runs the fine stage started 14,310 to 14,344 cycles into an estimation. The probe is not kept, because the sign-off's design check refuses a bench that reaches inside the design.

Failure on release 1.0
----------------------

Run ``bench-1.0-rtl`` used a copy of the repository at 8b7fee8 with that commit's ``lane_peak.sv`` and ``lane_est.sv`` and the bench and cases of that time, with ``signoff run signoff/acq_lane.toml --only design,bench -j 4``. Every run except ``reset`` failed, because every estimate changed.

Run ``bench-1.0-rtl-outer`` repeated this on a copy of a8a5066 made with ``git archive HEAD | tar -x``, into which ``git show 8b7fee8:rtl/lane/lane_peak.sv`` and ``git show 8b7fee8:rtl/lane/lane_est.sv`` were written and the present bench and cases copied, with the same command (``--out`` in a scratch folder). All six runs failed, ``reset`` too, since it now compares the estimate after a reset (``MAP_DATA after entry 8: 128 of 512 words differ``). The modcod run decoded the first five windows as the release 1.0 model does and stopped at the error limit of 25 mismatches, as before.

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

A wrong score map counts as one mismatch with the number of words that differ, so that a failing run still shows the later reports before it reaches the limit.

Failure with the zero neighbour
-------------------------------

Run ``bench-zero-neighbour`` used another such copy of a8a5066 with ``git show a8a5066^:rtl/lane/lane_peak.sv``, the last ``lane_peak.sv`` with the zero rule, and the same command. The runs acquire, polarity, scores and reset passed, and control and modcod failed. Control failed on ``single`` at a threshold of 15, whose best lies at hypothesis 0, where the zero neighbour gives delta 128 and a frequency of -9,008 units for -10,288. In the modcod run ``outer_low``, ``outer_high`` and ``outer_high_alias`` kept their MODCOD but changed in frequency, phase, MER and map, the new windows decoded as the zero rule in the model predicts, and ``pair_tie``, which does not use the outer rule, passed.

.. code-block:: text

   Report of window 33, tag 73, stamp 0x000000103e6d: lock 1, MODCOD 0x53, 77986 cycles from grant
   MISMATCH at cycle 1143932 (T 1143927): window 33 MODCOD 0x53 decoded, 0x51 sent
   MISMATCH at cycle 1146497 (T 1146492): MAP_DATA after entry 41: 192 of 512 words differ, first at 0 expected 0x00f7fff5, actual 0xff53ff52
   Report of window 34, tag 74, stamp 0x000000117e7c: lock 1, MODCOD 0x10, 77949 cycles from grant
   MISMATCH at cycle 1225804 (T 1225799): window 34 MODCOD 0x10 decoded, 0x12 sent
   MISMATCH at cycle 1310262 (T 1310257): MAP_DATA after entry 43: 192 of 512 words differ, first at 0 expected 0xff88ffd5, actual 0x000a0074
   MISMATCH at cycle 1389601 (T 1389596): report beat 3 of window 36 (entry 44, tag 76): expected 0xdcd6d8cf, actual 0xdcd3de31
   Report of window 37, tag 77, stamp 0x000000153e24: lock 1, MODCOD 0x75, 77961 cycles from grant
   MISMATCH at cycle 1635227 (T 1635222): report beat 0 of window 39 (entry 47, tag 79): expected 0x9fffaf80, actual 0x9ff9af80
   Too many mismatches, stopping
   BENCH FAIL

``outer_centre`` (window 35) gives the same report under both rules, and only its chip sums in the map differ. The last beat shown is ``last_pair`` decoded as 0x7C.

The generator's new checks were also run once on altered windows in a scratch script: ``beyond_low`` moved inside f(0), ``beyond_high`` moved to 740 units beyond f(7), ``outer_centre`` moved 60 units beyond it, another noise seed for ``noise_outward``, ``pair_tie`` at amplitude 59 and ``last_pair`` at 10,100 units. Each raised its error.

Results on release 1.1
----------------------

Run ``bench-1.1`` was ``signoff run signoff/acq_lane.toml --only design,bench -j 4`` on the working tree with the release 1.1 ``lane_peak.sv`` and ``lane_est.sv`` of the zero rule, before commit, and all six runs passed. Run ``bench-1.0`` is the same command on 8b7fee8 as it stands. Run ``bench-1.1-outer`` is the same command on the working tree, with the lane RTL as committed in a8a5066 and the new bench and cases. All six runs passed. The modcod run printed ``Checked 20 reports, 10240 score map words, 46 register reads, 14 reports against the true carrier`` and the reset run ``Checked 7 reports, 1056 score map words, 35 register reads, 1 reports against the true carrier``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-1.0``
     - ``bench-1.1``
     - ``bench-1.1-outer``
   * - Runs
     - 5
     - 6
     - 6
   * - ``est_cycles`` (acquire run)
     - 20,023
     - 20,033
     - 20,033
   * - ``est_cycles`` over the runs
     - 20,004 to 20,039
     - 20,015 to 20,049
     - 20,028 to 20,049
   * - ``sweep_cycles``
     - 57,998
     - 57,998
     - 57,998
   * - Simulation time of all runs
     - 8.4 s
     - 6.7 s
     - 8.6 s

The estimate takes at most 20,049 cycles against 22,000 allowed. The modcod run takes 3.2 s and the reset run 1.6 s by themselves in ``bench-1.1-outer``, against 1.9 and 0.9 s before. The machine was shared, and the six runs took between 6.7 and 11.5 s together in ``bench-1.1``, ``function-1.1`` and ``function-1.1-seed-2``, and between 7.5 and 8.6 s in ``bench-1.1-outer``, ``function-1.1-outer`` and ``function-1.1-outer-seed-2``, against 40 s allowed.

Run ``function-1.1`` was ``signoff run signoff/acq_lane.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL of the zero rule, and ``function-1.1-seed-2`` the same with ``--seed 2``. Runs ``function-1.1-outer`` and ``function-1.1-outer-seed-2`` are the same two commands on the same working tree. All four passed every item. The default draw of ``function-1.1-outer`` gave the same mutants and verdicts as that of ``function-1.1``. In the seed 2 draw one mutant of the old neighbour multiplexer (a bit of its zero constant, caught by the modcod run) gave way to one in ``lane_corr`` (caught), and the rest were the same, with survivor 97 now at line 158 of ``lane_peak.sv``. Neither draw has a mutant in the new outer logic of ``lane_peak``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines
     - Branches
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - default (``function-1.1``, ``function-1.1-outer``)
     - 1,118 of 1,118
     - 624 of 624
     - 29 of 30 (2 more proved equivalent and redrawn)
     - 19 of 20 (1 more proved equivalent and redrawn)
     - 30, control 98
   * - seed 2 (``function-1.1-seed-2``, ``function-1.1-outer-seed-2``)
     - 1,118 of 1,118
     - 624 of 624
     - 27 of 30 (1 set aside)
     - 19 of 20
     - 4, 10, 18, control 97

Only control 98 is new with release 1.1. The other five are the survivors of release 1.0 under new numbers (Mutant survivors at both levels, lane survivors default 28 and seed 2 numbers 5, 10, 18 and control 96), and our reading of them has not changed. No survivor changes an output by our reading, so none got a new test. The reading was not checked by a solver or by simulation.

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
     - The estimator's clock also runs between windows and after a reset. Its registers without a reset keep following their inputs there, the new ones (levels, squares, figure, divider) included, but each is reloaded before it is used or is read only under a valid flag that is low between windows. The reset run's two estimates after a reset in mid-estimation pass with this mutant, as the reading expects.
   * - seed 2, 10
     - ``u_refgen.low_valid_delay`` has no reset
     - As in release 1.0. The first segment of every pass replaces each ring entry before one is written.
   * - seed 2, 18
     - ``step`` cleared in every ``RETUNE`` cycle
     - As in release 1.0. ``step`` is read only in ``SEARCH``, which starts from 0 in both designs.
   * - seed 2, 97 (control)
     - ``u_peak.load_y`` has no reset
     - As in release 1.0. ``load_y`` now also picks the mean score for the neighbour at hypothesis 7, but that only reaches the sum register through ``gap``, and the sum register is cleared before the next sweep. ``load_y`` is loaded from ``running``, which the reset holds low, so it is 0 from the first edge in reset.

Further checks
--------------

A one-off copy of the bench, not kept in the repository, ran 170 more windows through the release 1.1 RTL of the zero rule (run ``stress-1.1``) and compared every report and every map word with the model of that time, and all matched. They were 110 headers at -10 dB with a quarter of the carriers between an outer bin centre and the midpoint to its neighbour, 24 headers at 0 to 30 dB and rms 48 to 250, 24 noise windows at a carrier threshold of 16 and 12 noise-free headers at amplitude 1 to 3. Of these, 162 were estimated, 33 with the best at hypothesis 0 or 7 and 20 with magnitudes above 4,095. Its estimation figure was 20,050 cycles. A separate scratch implementation of the release 1.1 search agreed with ``model/lane_model.py`` on 80 windows at -10 dB and at +10 dB with rms 96. The model's unit tests passed, 55 tests then and 58 tests after the outer rule.

Not run
-------

* Gate-level simulation, synthesis and the layout flow were not run. The top bench was not run, and its cases were not regenerated here.
* ``stress-1.1`` was not repeated on the mean-score rule, so the outer rule is checked in RTL only by the bench's own windows.
* The survivors' readings above were not proved.
* The corner windows hold the model's corner cases, but the bench cannot tell from its ports whether the RTL took a particular path (for example the D = 0 branch of the refinement or the comparison at the pair tie), only that the results match. The reset points were placed by the bench's own cycle count and confirmed in the stages only by the scratch probe.
* The -10 dB windows were chosen for the errors of release 1.0 or of the zero rule, so they say nothing about the error rate of release 1.1, which the MODCOD error rate study gives.
