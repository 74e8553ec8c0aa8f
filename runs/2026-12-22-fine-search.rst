Fine frequency search
=====================

The first model study (``model/lane_study.py``) ran the lane model on windows at -10 dB with carriers spread over hypotheses 1 to 6, half of them at bin centres, quarter bins and half bins. With the first plan's search, 33 steps of 16 units around the coarse estimate (plus and minus 256 units), 35% of the locked windows decoded the wrong MODCOD, and 0% at 0 dB.

Two causes showed in the failing windows.

* At -10 dB the three-point interpolation on the score map is off by 300 units RMS and up to about half a bin (1,280 units), far outside the search. With the coarse frequency replaced by the truth, 100 of 100 windows decoded.
* The known-part sum K was formed at the coarse frequency, so a residual of 800 units turned it by 0.83 cycles over its 68 symbols and the polarity failed even where the index was right.

The specification now searches half a bin at 64 units and refines at 16 units over plus and minus 80 units. The refinement must reach 64 units, because the codeword 64 units off its frequency looks like the codeword with Walsh index bit 5 flipped at 0.72 of the full magnitude. The polarity is decided in the final pass at the final frequency.

.. list-table::
   :header-rows: 1

   * - Search
     - MODCOD errors at -10 dB
   * - 33 steps of 16 units
     - 35% to 42%
   * - 25 steps of 64 units, then 7 of 16, K at the coarse frequency
     - 6.4% (150 windows)
   * - 41 steps of 64 units, then 11 of 16, polarity at the final frequency
     - 2.4% (400 windows)

With the final search the study gives, over 400 windows at -10 dB, a lock rate of 92.3%, a fine frequency error of at most 18 units, a phase error at the header centre within 1,978 units for 99% of windows, and a MER error within 1.81 dB. At -5 dB and above, no MODCOD error was seen in 100 windows at each ratio, and no noise-only window locked in 300. Estimation takes 19,985 cycles in the lane bench, within the specification's 22,000. The remaining errors at -10 dB are mostly windows whose coarse estimate falls in the wrong half of a bin, and they are listed as a miss against the plan's 1e-4.
