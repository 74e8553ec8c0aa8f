Estimator release 1.1
=====================

Release 1.1 changes the lane's estimator as the MODCOD error rate study proposed. The lane model keeps both searches (``search="release-1.0"`` and ``search="release-1.1"``, the default, in ``model/lane_model.py``), and ``model/release_comparison.py`` runs every window through ``lane_model.process_window`` once with each, so the two are compared on the same windows and the same sweep. Every run in this record used the lane model of commit a8a5066, where the missing outer neighbour is the mean score. The same runs had been made on commit 01e680b, where it scored zero, and only that set's run D is kept here in full, in the section on the outer interpolation. These runs use the model only, and no RTL was simulated or synthesized for this record.

At -10 dB release 1.1 decodes 38 of 100,409 locked windows wrong, a rate of 3.78e-4 (95% interval 2.68e-4 to 5.19e-4), where release 1.0 gives 3.28e-2 on the same windows (run A).

The change
----------

Three of the study's five parts are in.

* Interpolation at the outer hypotheses. At h* = 0 or 7 the missing neighbour is taken as the mean score, floor(sum / 512), and delta is kept only when it points inward with a magnitude of at least 32. Otherwise f_c is the outer bin's centre, which is what release 1.0 used at both outer hypotheses.
* Paired first stage. Every stage C magnitude is stored as v = mag >> 3. From s = -19 on, output i is scored by v(s - 1, i)^2 + v(s, i)^2, the first of equal figures wins, and F1 = 64 s - 32 is the midpoint of the best pair. The second stage runs as before around F1.
* Refinement. A parabola through the winning index's stored values at the fine steps either side gives c = sign(m+ - m-) * floor(8 * abs(m+ - m-) / (2 m0 - m- - m+)), which is 0 at t* = -5 or 5 and when the divisor is 0. The estimate is f_e = f_c + F1 + 16 t* + c.

The partner step and the half-turn check are not in. In the study's run C they gave 55 and 51 errors against 58 for the three parts alone, in 185,994 locked windows, which is well inside the 95% intervals. The partner step costs a search step (328 cycles), and the half-turn check costs two passes over the known part and four products on the shift-add accumulator (336 cycles). The half-turn check also made 4 false flips, and its 1,000-unit trigger was never tuned.

Why the store holds 12 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The study's store kept bits 11:3 of each magnitude, saturated at 511, and at rms 32 and -10 dB it gave the same error counts as a 16-bit store (the study's run A). A strong window is different. Many stage C magnitudes reach 4,088 or more, their stored values all read 511, and the paired figures tie at 2 x 511^2 over many steps. The first tie wins, which is often the first pair (F1 = -1,248) or some other step far from the carrier, and the decoded index is an alias. The top bench window CLEAN, a noise-free header with MODCOD 0x46, read 0x40 with F1 = -1,248 (``python3 saturation_cause.py 60``).

A chip sum is at most 2,353 in magnitude, so a stage C magnitude stays below about 20,100 and mag >> 3 stays below 2,512. Twelve bits (bits 14:3) therefore hold it with no saturation, and the paired figure needs 24 bits. Wherever the 9-bit store did not saturate the two stores hold the same values, so the study's figures at rms 32 still apply.

The fault was found with a probe of 60 carriers of the study's mix at each level (``python3 saturation_probe.py 60``, a scratch script that is not kept in the repository). It ran once with the first definition in the model and again with the present one. Run J below takes the same 60 carriers a condition on commit a8a5066 and gives the same error counts for release 1.0, the 9-bit store and the 12-bit store, and the same counts of F1 = -1,248.

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - rms
     - Windows estimated
     - Release 1.0 errors
     - Errors with the 9-bit store (before)
     - F1 = -1,248 with the 9-bit store
     - Errors with the 12-bit store (after)
   * - +10
     - 32, 48
     - 60 each
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - +10
     - 64
     - 60
     - 0
     - 20
     - 6
     - 0
   * - +10
     - 96
     - 60
     - 0
     - 47
     - 5
     - 0
   * - +10
     - 128
     - 60
     - 0
     - 60
     - 23
     - 0
   * - 0
     - 32, 48, 64
     - 60 each
     - 1 each
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - 0
     - 96
     - 60
     - 1
     - 21
     - 1
     - 0
   * - 0
     - 128
     - 60
     - 1
     - 37
     - 3
     - 0
   * - -10
     - 32 to 128
     - 58, 58, 58, 58, 54
     - 4, 5, 4, 5, 4
     - 0 each
     - 0 each
     - 0 each

Outer interpolation
~~~~~~~~~~~~~~~~~~~

The first definition (commit 01e680b) took the missing neighbour at h* = 0 or 7 as a score of zero. The remaining neighbour's score is never negative, so delta always pointed inward. That suits a carrier between an outer centre and the next hypothesis, which is all the study's mix holds, but it moves a carrier beyond the outer centre further from its coarse frequency. Once the coarse error passes about 1,250 units, the first stage decodes the half-turn alias, with index bit 0 flipped and the frequency about 2,520 units off (Dacnis-ACQ design review, row E2). Run D on commit 01e680b gave 3,437 errors in 18,367 locked windows over the outer bins (1.87e-1, 95% interval 1.82e-1 to 1.93e-1) against 815 for release 1.0 (4.44e-2), and the design review found the same case (row E1).

The mean score stands for the noise floor, which the parabola cancels between two real neighbours but not against a zero. A carrier on an outer centre then gives an inward delta of about 31, because the score one bin away is about 0.39 of the peak. A smaller or outward delta marks a carrier beyond the centre, where the centre itself is the better coarse frequency, so the rule keeps it.

Before the change we compared three rules at -10 dB in two scratch runs on the model (``edge_rules.py`` and ``edge_mid.py``, scratch scripts that are not kept in the repository).

.. list-table::
   :header-rows: 1

   * - Scratch run
     - Windows
     - Errors, mean-score rule
     - Errors, zero rule
     - Errors, no outer interpolation
   * - Outer bins, carriers uniform within 1,280 units of an outer centre (seed 3)
     - 600
     - 3
     - 97
     - 4
   * - Carriers within 60 units of the midpoint between an outer centre and the next (seed 5)
     - 400
     - 0
     - 0
     - 117

Run D was repeated on commit a8a5066 with the same seed and window count. Release 1.0's figures came out the same in both, and release 1.1 now makes 139 errors (7.57e-3, 95% interval 6.37e-3 to 8.93e-3). The table sorts the windows won by hypothesis 0 or 7 by where the carrier lies against that hypothesis's centre, outward positive, and gives the mean coarse error with the same sign.

.. list-table::
   :header-rows: 1

   * - Carrier past the centre (units)
     - Windows
     - Mean coarse error, release 1.0
     - Mean coarse error, zero rule (01e680b)
     - Mean coarse error, mean-score rule (a8a5066)
     - Errors, release 1.0
     - Errors, zero rule (01e680b)
     - Errors, mean-score rule (a8a5066)
   * - -1,280 to -960
     - 1,603
     - +1,101
     - +59
     - +246
     - 175
     - 0
     - 0
   * - -960 to -640
     - 2,131
     - +795
     - -121
     - +142
     - 69
     - 0
     - 2
   * - -640 to -320
     - 2,405
     - +482
     - -305
     - +46
     - 64
     - 0
     - 0
   * - -320 to 0
     - 2,377
     - +161
     - -514
     - -60
     - 61
     - 0
     - 0
   * - 0 to +320
     - 2,411
     - -157
     - -749
     - -232
     - 54
     - 1
     - 0
   * - +320 to +640
     - 2,415
     - -478
     - -1,009
     - -494
     - 65
     - 45
     - 1
   * - +640 to +960
     - 2,316
     - -802
     - -1,297
     - -806
     - 67
     - 1,410
     - 3
   * - +960 to +1,280
     - 1,981
     - -1,116
     - -1,580
     - -1,116
     - 236
     - 1,981
     - 133

Beyond the centres the mean-score rule follows release 1.0's coarse frequency on average, and inside them it keeps most of the zero rule's gain. It leaves more of the coarse error there than the zero rule did (+246 against +59 units in the innermost band), because a neighbour above zero flattens the parabola. The 2 errors inside the centres in run D are a quarter-turn alias and a bit 5 alias from coarse errors of 70 and 105 units, which the interpolation does not explain. Of the 9,123 windows beyond a centre, 584 still kept an inward delta, and 4 of those were decoded as the half-turn alias after a pull of 320 to 570 units, against 16 of the 584 for release 1.0. Of the 8,516 windows inside a centre, 1,665 had delta set to 0 and none was decoded wrong.

Of release 1.1's 139 errors in run D, 136 are half-turn aliases, and 129 of them lie in the last 40 units before the edge of the outer bins, where delta is 0 and the coarse error is the carrier's own distance past the centre (finding 1).

Runs
----

Every signal run uses the carrier mix of ``model/lane_study.py`` (hypotheses 1 to 6, half the carriers at bin centres, quarter bins and half bins) at rms 32 unless stated. Error rates are over locked windows, and the interval is the Clopper-Pearson interval of ``modcod_study.interval``. ``--save FILE`` only writes each window's outcome to a scratch file and changes no figure. The runs below are named by their command lines, with the scratch file written as FILE.

* Run A: ``python3 model/release_comparison.py --esn0 -10 --windows 108000 --seed 23 --jobs 5 --failures --save FILE``, 1,359 s.
* Run B: ``python3 model/release_comparison.py --esn0 -8 --windows 20000 --seed 24 --jobs 5 --failures``, 307 s.
* Run C: ``python3 model/release_comparison.py --esn0 -12 --windows 20000 --seed 25 --jobs 5 --failures``, 140 s.
* Run D: ``python3 model/release_comparison.py --carriers outer --windows 20000 --seed 26 --jobs 5 --save FILE``, 238 s. The carriers lie over the outer bins, 7,680 to 10,240 units from zero on either side, as the lane study draws them, at -10 dB.
* Run E: ``python3 model/release_comparison.py --noise --windows 50000 --seed 27 --jobs 5 --save FILE``, 218 s.
* Run F: ``python3 model/release_comparison.py --noise --threshold 16 --windows 10000 --seed 41 --jobs 5 --save FILE``, 131 s.
* Run G: ``python3 model/release_comparison.py --noise --rms 400 --windows 5000 --seed 28 --jobs 5 --save FILE``, 24 s.
* Run H: ``python3 model/release_comparison.py --noise --rms 400 --threshold 16 --windows 5000 --seed 30 --jobs 5``, 67 s.
* Run I: ``python3 model/release_comparison.py --saturated --windows 1000 --seed 29 --jobs 5 --save FILE``, 228 s.
* Run J: ``python3 model/release_comparison.py --saturated --windows 60 --seed 5 --jobs 5``, 14 s.

All ten ran on commit a8a5066 on 5 processes, one after another, in 2,726 s (about 45 minutes). The commits made while they ran touched none of the model files that the comparison reads, and an uncommitted edit of ``model/make_lane_cases.py`` that was in the checkout during run J added lane cases only and left the budgets that the comparison takes from it unchanged. The seeds and window counts are those of the runs on commit 01e680b, where runs F and J had one process and the others 5 or 6, and release 1.0's error counts and noise figures came out the same in every run, as they should, since its search did not change. The finer splits below (40-unit bands, error classes and the windows behind the largest phase errors) were read from the saved outcomes of runs A, D and F with scratch scripts.

MODCOD errors
-------------

.. list-table::
   :header-rows: 1

   * - Condition
     - Run
     - Windows
     - Locked
     - Release 1.0 errors (index, polarity)
     - Release 1.0 rate (95% interval)
     - Release 1.1 errors (index, polarity)
     - Release 1.1 rate (95% interval)
   * - -10 dB
     - A
     - 108,000
     - 100,409
     - 3,292 (3,258, 34)
     - 3.28e-2 (3.17e-2 to 3.39e-2)
     - 38 (22, 16)
     - 3.78e-4 (2.68e-4 to 5.19e-4)
   * - -8 dB
     - B
     - 20,000
     - 20,000
     - 310 (310, 0)
     - 1.55e-2 (1.38e-2 to 1.73e-2)
     - 0
     - 0 (0 to 1.84e-4)
   * - -12 dB
     - C
     - 20,000
     - 6,094
     - 388 (374, 14)
     - 6.37e-2 (5.77e-2 to 7.01e-2)
     - 37 (22, 15)
     - 6.07e-3 (4.28e-3 to 8.36e-3)
   * - -10 dB, outer bins
     - D
     - 20,000
     - 18,367
     - 815 (814, 1)
     - 4.44e-2 (4.14e-2 to 4.75e-2)
     - 139 (139, 0)
     - 7.57e-3 (6.37e-3 to 8.93e-3)
   * - strong and saturated, 16 conditions together
     - I
     - 16,000
     - 15,660
     - 162 (159, 3)
     - 1.03e-2 (8.82e-3 to 1.21e-2)
     - 0
     - 0 (0 to 2.36e-4)

Both searches lock the same windows in every run, and every lock is at the true offset, because the sweep and the lock rule are the same. The -10 dB rate of release 1.1 agrees with the study's 3.1e-4 (2.4e-4 to 4.0e-4) for the same three parts with the zero rule, on other windows. The study's mix puts few carriers where the two rules differ (1,684 of run A's windows were won by hypothesis 0 or 7), and on commit 01e680b runs A and C gave 37 and 34 errors for release 1.1.

Run A's index errors sort by how far F1 lies from the carrier, as in the study.

.. list-table::
   :header-rows: 1

   * - Index errors in run A
     - Release 1.0
     - Release 1.1
   * - coarse error over 1,260 units
     - 665
     - 12
   * - F1 within 80 units of the carrier
     - 5
     - 4
   * - F1 80 to 400 units off (sidelobe aliases)
     - 730
     - 3
   * - F1 1,000 to 1,500 units off (quarter-turn aliases)
     - 1,743
     - 0
   * - elsewhere
     - 115
     - 3

The windows that only release 1.0 decoded are few. There are 10 in run A (6 half-turn ambiguities with the coarse error between 1,265 and 1,281 units, one sidelobe alias 294 units off and three polarity errors) against 3,264 that only release 1.1 decoded. Run C has 11 (4 quarter-turn aliases, 3 half-turn ambiguities, one alias 630 units off and three polarity errors) against 362, and run D has 91 against 767. These are the study's remaining error classes, and the windows swap with the noise, except in the outer band of finding 1.

Run I by level:

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - rms
     - Estimated
     - Release 1.0 errors
     - 9-bit store errors
     - Release 1.1 errors
     - Median stage C peak
     - Median first-stage steps with a magnitude of 4,096 or more
   * - +10
     - 32, 48, 64
     - 1,000 each
     - 0, 0, 0
     - 0, 0, 364
     - 0, 0, 0
     - 3,050, 4,578, 6,099
     - 0, 1, 7
   * - +10
     - 96, 128
     - 1,000 each
     - 0, 0
     - 773, 1,000
     - 0, 0
     - 9,142, 11,732
     - 37, 41
   * - 0
     - 32, 48, 64
     - 1,000 each
     - 2, 2, 2
     - 0, 0, 0
     - 0, 0, 0
     - 2,232, 3,347, 4,453
     - 0, 0, 1
   * - 0
     - 96, 128
     - 1,000 each
     - 2, 2
     - 373, 575
     - 0, 0
     - 6,528, 8,021
     - 9, 27
   * - -10
     - 32, 48, 64, 96, 128
     - 939, 941, 938, 929, 913
     - 23, 34, 37, 32, 25
     - 0 each
     - 0 each
     - 948 to 3,281
     - 0 each
   * - +30
     - 400
     - 1,000
     - 1
     - 1,000
     - 0
     - 15,991
     - 41

The 9-bit store and the peak are taken from release 1.1's coarse frequency, so they moved a little with the outer rule (364 errors at +10 dB and rms 64 against 363 on commit 01e680b). The model checks that every stored value fits 12 bits and stops the run otherwise. No run stopped, including run H, where full-scale noise is estimated in every window.

Frequency, phase and MER
------------------------

The figures are over the windows that both searches decoded, against the carrier. The phase error is taken at the header centre as the lane bench takes it, the reported phase minus the carrier's phase at the first header symbol minus 449.5 times the residual frequency.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Frequency error, release 1.0, RMS / 99% / max (units)
     - Frequency error, release 1.1
     - Phase error, release 1.0, RMS / 99% / max (2^-16 cycle)
     - Phase error, release 1.1
   * - A
     - 97,107
     - 6.65 / 16.14 / 26.11
     - 4.26 / 11.00 / 19.00
     - 784 / 2,018 / 3,515
     - 777 / 1,992 / 3,704
   * - B
     - 19,690
     - 6.20 / 15.76 / 24.00
     - 3.69 / 9.91 / 15.66
     - 629 / 1,598 / 2,559
     - 624 / 1,589 / 2,575
   * - C
     - 5,695
     - 7.27 / 18.00 / 26.00
     - 4.89 / 13.00 / 20.00
     - 982 / 2,528 / 3,826
     - 973 / 2,508 / 3,826
   * - D
     - 17,461
     - 6.70 / 16.79 / 30.75
     - 4.29 / 11.18 / 18.89
     - 784 / 2,034 / 3,464
     - 778 / 2,020 / 3,464
   * - I
     - 15,498
     - 5.80 / 14.00 / 24.00
     - 3.16 / 9.00 / 17.00
     - 459 / 1,670 / 4,598
     - 455 / 1,658 / 4,597

.. list-table::
   :header-rows: 1

   * - Run
     - MER error, release 1.0, mean / SD (dB)
     - MER error, release 1.1
     - MER error at the true frequency and index
     - Outside the lane bench's budget, release 1.0 (frequency, phase, MER)
     - Outside the budget, release 1.1
   * - A
     - +0.152 / 0.584
     - +0.225 / 0.564
     - +0.224 / 0.564
     - 33 (11, 17, 5)
     - 15 (0, 13, 2)
   * - B
     - +0.003 / 0.604
     - +0.087 / 0.594
     - +0.094 / 0.593
     - 0
     - 0
   * - C
     - +0.749 / 0.694
     - +0.839 / 0.681
     - +0.830 / 0.682
     - 16 (2, 8, 6)
     - 19 (0, 7, 12)
   * - D
     - +0.154 / 0.584
     - +0.227 / 0.562
     - +0.228 / 0.562
     - 11 (5, 3, 3)
     - 3 (0, 2, 1)

The budget is the lane bench's, 24 units, 3,000 units of phase and 2.5 dB. Run I mixes levels from -10 to +30 dB, so a mean MER error over it would mean nothing, and it is left out.

Noise alone
-----------

No noise window locked with either search at the default threshold, 0 of 50,000 at rms 32 (run E) and 0 of 5,000 at rms 400 (run G). Because false locks did not occur, we compared what each search reports on noise with the context threshold at 16 (1.0 times the mean score), where every window locks and is estimated (runs F and H). A MODCOD appears 78.1 times in run F and 39.1 times in run H on average.

.. list-table::
   :header-rows: 1

   * - Run
     - Search
     - MODCODs reported
     - Most frequent
     - Chi-square on 127 degrees (upper tail)
     - SD of f_e - f_c (units)
     - SD of the reported frequency (units)
   * - F, rms 32
     - release 1.0
     - 128
     - 0x02, 103 times
     - 130.6 (0.39)
     - 751
     - 5,954
   * - F, rms 32
     - release 1.1
     - 128
     - 0x02, 97 times
     - 121.2 (0.63)
     - 737
     - 5,866
   * - H, rms 400
     - release 1.0
     - 128
     - 0x6C, 55 times
     - 110.6 (0.85)
     - 750
     - 5,954
   * - H, rms 400
     - release 1.1
     - 128
     - 0x29, 61 times
     - 132.4 (0.35)
     - 730
     - 5,872

Neither search departs from a uniform spread of MODCODs, and the search's own offset spreads alike. The reported frequency spreads a little less with release 1.1, because an outer hypothesis still keeps an inward delta on noise (1,002 of the 2,522 windows won by hypothesis 0 or 7 in run F) and moves its coarse frequency toward zero.

Findings
--------

1. Release 1.1 decodes fewer windows than release 1.0 in the last 40 units of the outer bins. In run D, of the 234 windows with the carrier 1,240 to 1,280 units beyond an outer centre, release 1.1 decoded 129 wrong and release 1.0 107. There are 85 windows that only release 1.0 decoded and 63 that only release 1.1 decoded, and a two-sided sign test on those 148 gives p = 0.08. Both searches start there from the outer centre, so the coarse error is 1,240 to 1,280 units, at the half-turn limit of the first stage (Dacnis-ACQ design review, row E2). The 85 windows lost only by release 1.1 all have a coarse error of 1,257 to 1,280 units and decode the half-turn alias, which agrees with the review's noise-free sweep, where release 1.1 fails only at residuals of 1,248 units or more and release 1.0 only between 1,232 and 1,256. Over the whole band from +960 to +1,280 units release 1.1 is the better one (133 errors against 236), since release 1.0 loses 62 windows from 1,200 to 1,240 units where release 1.1 loses 3. Carriers past 1,280 units lie beyond the first stage's reach for both searches, and the lane study draws none there.

2. Runs A and C each hold one window that release 1.0 decoded and release 1.1 did not, 1,280 units inside f(7), where the carrier is midway between hypotheses 6 and 7. Hypothesis 7 won, delta came out 0, so the coarse error was 1,280 units, and release 1.1 decoded the half-turn alias from the same coarse frequency that release 1.0 decoded right. We rebuilt run A's window from its saved carrier and seed, and it gives the same coarse frequency. The noise put hypothesis 7's score well above hypothesis 6's (1,876,884 against 1,305,311, with a mean score of 954,550), so the inward delta came out 30, under the minimum of 32, and the outer centre was kept. The zero rule gives -68 on this window. Run C's window was not rebuilt. In the outer tables this is the band from -1,280 to -960 units (1 error against 0 in each run). Run C also holds two windows 1,874 and 2,139 units inside f(0) that hypothesis 0 won at -12 dB, whose inward deltas left coarse errors of 1,404 and 1,289 units. Both searches decoded those wrong.

3. The MER reads higher with release 1.1, by 0.07 to 0.09 dB on average, and at -12 dB 12 windows fall outside the bench's MER budget against 6, so 19 windows miss the budget against 16 in run C. The MER at the true frequency and index reads the same as release 1.1 to within 0.01 dB in runs A to D. The bias is therefore the MER's own at these levels (+0.83 dB at -12 dB), and release 1.0's larger frequency error used to lose part of the coherent sum and hide some of it. We did not split the bias into its causes.

4. The largest phase error rose in runs A and B (3,515 to 3,704 units in run A, 2,559 to 2,575 in run B) and stayed the same in runs C and D, while the RMS and the 99th percentile fell a little in every run. In run A the three largest phase errors of either search come from the same three windows, and release 1.1's largest is the window where release 1.0 gave 3,459, with a frequency error of 7 units against 14. The phase error is set by the noise on the header sum, 1 / sqrt(2 x 90) rad or about 777 units RMS at -10 dB, and run A measured 777 with release 1.1.

5. On noise at threshold 16 and rms 400 (run H), release 1.1 reported 0x29 61 times, more often than release 1.0 reported any MODCOD (55), against a mean of 39.1. The chi-square of 132.4 on 127 degrees (upper tail 0.35) shows no departure from a uniform spread.

6. The remaining errors at -10 dB are in four classes. Run A's 38 are 16 polarity errors, 15 half-turn aliases with the coarse error between 1,250 and 1,522 units in size, 5 bit 5 aliases that end 56 to 70 units off and 2 sidelobe aliases with F1 about 290 units off. Release 1.1 left a coarse error of 1,250 units or more in 17 of run A's 100,409 locked windows and decoded 15 of them wrong, where release 1.0 left 1,700 and decoded 669 of them wrong. The 16 polarity errors alone give 1.6e-4, against the 1.13e-4 that the 68 known symbols allow with a perfect phase reference (Dacnis-ACQ design review, row R2).

7. The 9-bit store of the first definition fails most strong windows (1,000 of 1,000 at +10 dB and rms 128, and at +30 dB and rms 400), and the 12-bit store fails none (run I).

Not run
-------

* No RTL, lane bench or synthesis run belongs to this record, and the lane bench's cases were not produced from these runs.
* The cycle figures of the change are the study's estimates.
* Outer carriers were run only at -10 dB and rms 32 and within 1,280 units of an outer centre. Carriers beyond 10,240 units, other rms values below 0 dB, other values of the 32-unit minimum and more windows for the 40-unit band of finding 1 were not run.
* The zero rule's figures come from run D on commit 01e680b, and that rule was not run again on commit a8a5066. The two scratch runs of the outer interpolation are from scripts outside the repository and were not repeated.
* False locks did not occur at the default threshold, so the MODCODs reported on false locks were compared on windows estimated at threshold 16 instead.
* The probe's own table is from a script outside the repository. Run J reproduces its error counts.
