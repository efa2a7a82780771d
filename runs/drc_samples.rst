DRC beyond one draw of windows
==============================

Sign-off's DRC runs the kit's deck on a sample of 10 um windows: 51 of the channel's 255 and 519
of the top's 2,592 in each whole run, the same windows in every run of one layout, and
``--seed N`` draws others. Release 1.1 ran further draws with ``signoff run signoff/NAME.toml
--only drc --seed N --out build/signoff/drc_LEVEL_seedN`` on the layouts of the release (the
channel unchanged since so-ch-5, the top of so-top-3). ``scripts/drc_windows.py`` counts the
distinct windows that the draws checked together, from the clipped window files each run leaves.

Channel
-------

============================  =======  ===========  =========================================
draw                          windows  new windows  result
============================  =======  ===========  =========================================
default (so-ch-5, rel-ch-2)   51       51           PASS, 0 markers beyond the stock rules
seed 11                       51       31           PASS, 0
seed 12                       51       21           PASS, 0
seed 13                       51       11           PASS, 0
seed 14                       51       7            PASS, 0
seed 15                       51       9            PASS, 0
seed 16                       51       5            PASS, 0
seed 17                       51       8            PASS, 0
seed 18                       51       5            PASS, 0
seed 19                       51       2            PASS, 0
============================  =======  ===========  =========================================

Ten draws (the release run's and nine seeds, 11 to 19) checked 150 of the 255 windows, 58.8%
of the channel, short of the two thirds asked for. Seeds 11 to 16 took 36 to 107 minutes each
beside the whole runs, and seeds 17 to 19 about 19 minutes each, side by side on an otherwise
idle machine.

The draws overlap far more than independent draws of a fifth would (those would leave about
half of the windows new in the fourth and fifth draw). The sampler returns to the same windows,
and the last three draws added 15 between them, so at this rate more seeds would not bring the
channel to two thirds in any time that a release allows. No draw found a marker beyond the rules that the kit's own
blocks break too (10 to 12 rules, about 30,000 markers a draw, not judged).

Top
---

=============================  =======  ===========  =========================================
draw                           windows  new windows  result
=============================  =======  ===========  =========================================
default (so-top-3, rel-top-3)  519      519          PASS, 0 markers beyond the stock rules
seed 11                        519      301          PASS, 0
seed 12                        519      247          PASS, 0
seed 13                        519      211          PASS, 0
seed 14                        519      178          PASS, 0
=============================  =======  ===========  =========================================

The default draw ran in so-top-3 and again in both release runs (rel-top-2, rel-top-3) on the
identical layout (861,353 markers in 15 stock rules, most of them the via arrays under the
supply straps). The seeds found 832,793 (seed 11), 818,686 (12), 851,928 (13) and 865,408 (14)
markers in 15 or 16 stock rules, and none beyond them. The five draws checked 1,456 of the
2,592 windows, 56.2% of the top, short of two thirds: each draw added fewer new windows than an
independent fifth would (about 415, 330, 265 and 210 after the first), and at the rate seen two
more draws would be needed to reach it. A draw of the top is 519 windows at 1.3 to 3 CPU-minutes each. Seeds 12 and
13 ran side by side in 115 and 134 minutes, and seed 14 in 99 minutes beside the release run
rel-top-3.

The windows that the draws did not reach are checked by no deck. They hold the same cells,
partitions and grid pattern as the checked ones, which is no proof.

Release 1.2
-----------

Release 1.2's layouts differ from release 1.1's everywhere, since both levels were placed again
with the spare cells. The default draw passed at both levels in so-ch-6, so-top-4 and the release
runs (rel-ch-4, rel-top-4), with no marker beyond the stock rules. Three more draws of the channel
ran side by side in about 17 minutes each, on the layout of so-ch-6:

============================  =======  ===========  =========================================
draw                          windows  new windows  result
============================  =======  ===========  =========================================
default (so-ch-6, rel-ch-4)   51       51           PASS, 0 markers beyond the stock rules
seed 11                       51       31           PASS, 0 (30,611 stock markers)
seed 12                       51       20           PASS, 0 (31,698)
seed 13                       51       12           PASS, 0 (29,817)
============================  =======  ===========  =========================================

The four draws checked 114 of the 255 windows, 44.7% of the channel. The top has had its default
draw only, 519 of 2,592 windows (20.0%), because a further draw takes most of the machine for 45
minutes or more. Both levels stay short of two thirds, as in release 1.1.
