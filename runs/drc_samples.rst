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

Release 1.3
-----------

Release 1.3's layouts differ again at both levels, since the channel was rebuilt from its new
RTL and the top on its views. The default draw passed in so-ch-8 and so-top-5. Further channel
draws ran three at a time beside the other runs, 8 to 17 minutes each, on the layout of so-ch-8:

============================  =======  ===========  =========================================
draws                         windows  new windows  result
============================  =======  ===========  =========================================
default (so-ch-8)             51       51           PASS, 0 markers beyond the stock rules
seeds 11 to 13                153      63           PASS, 0 (29,761 to 31,110 stock markers)
seeds 14 to 16                153      25           PASS, 0 (29,685 to 31,837)
seeds 17 to 19                153      12           PASS, 0 (30,175 to 31,157)
seeds 20 to 22                153      8            PASS, 0 (30,785 to 31,429)
seeds 23 to 25                153      5            PASS, 0 (30,770 to 31,664)
seeds 26 to 28                153      4            PASS, 0 (30,307 to 32,247)
seed 29                       51       2            PASS, 0 (31,021)
============================  =======  ===========  =========================================

Twenty draws (the default and seeds 11 to 29) checked 170 of the 255 windows, 66.7% of the
channel, two thirds. As in release 1.1 the sampler returns to the same windows, and the last ten
draws added 19 between them. No draw found a marker beyond the rules that the kit's own blocks
break too (12 or 13 rules, about 31,000 markers a draw, not judged).

At the top, the default draw (519 windows, 869,994 markers in 16 stock rules, none beyond them)
and seed 11 (313 new windows, 839,083 markers in 17 stock rules, none beyond them, 51 minutes)
passed: 832 of 2,592 windows, 32.1% of the top. With a CI run, further draws and the release run
side by side the machine ran out of memory, which ended the release run's top sign-off (see run
record "Release 1.3"), and seeds 12 and 13 were then stopped part way, uncounted, to give its
second try the machine. The top therefore has two of the five draws that release 1.1 had, and
stays short of two thirds.


Release 1.4
-----------

ECO 1 changes the channel's wires in one corner and nothing at the top but the channels' GDS
under it. The sample of windows depends on the seed alone, so a draw of the ECO's channel takes
the same windows as the draw of release 1.3's channel with that seed. Four draws of the ECO's
channel, the default in so-ch-eco1-1 and seeds 24, 13 and 17 (drc-ch-eco1), were chosen from
release 1.3's draws because they reach the four windows that the eight rerouted nets cross:

============================  =======  ===========  =========================================
draws                         windows  new windows  result
============================  =======  ===========  =========================================
default (so-ch-eco1-1)        51       51           PASS, 0 markers beyond the stock rules
seeds 24, 13 and 17           153      65           PASS, 0
============================  =======  ===========  =========================================

They checked 116 of the 255 windows (45.5%), every window that a rerouted wire crosses among
them (``scripts/eco_drc_windows.py``; run record "ECO 1"), with four stock-rule markers fewer than
release 1.3's draws of the same seeds in the same windows and none more. The release runs
rel-ch-eco1-1 and so-ch-eco1-3 repeated the default draw (30,907 stock markers, 0 beyond).

At the top, the ECO changes only the channels' GDS under the same database. The default draw
passed in so-top-eco1-2 and again in rel-top-eco1-1 (869,990 markers in 16 stock rules, 4 fewer
than release 1.3's 869,994 in the same windows, none beyond them). After the release command
ended, six more draws ran in its clone on the same layout, three at a time with five cores each
(``signoff run signoff/dwp_top_eco1.toml --only drc --seed N -j 5``, runs drc-top-eco1-11 to
-16), with nothing else on the machine; each took 54 to 60 minutes, seed 14 95 minutes at a lower
priority beside the others:

============================  =======  ===========  =========================================
draw                          windows  new windows  result
============================  =======  ===========  =========================================
default (rel-top-eco1-1)      519      519          PASS, 0 markers beyond the stock rules
seed 11                       519      313          PASS, 0 (839,075 stock markers, 17 rules)
seed 12                       519      256          PASS, 0 (841,325, 17 rules)
seed 13                       519      208          PASS, 0 (852,069, 16 rules)
seed 14                       519      177          PASS, 0 (866,709, 17 rules)
seed 15                       519      161          PASS, 0 (891,690, 16 rules)
seed 16                       519      125          PASS, 0 (852,754, 17 rules)
============================  =======  ===========  =========================================

``scripts/drc_windows.py --total 2592`` on the seven runs' folders printed:

.. code-block:: text

   drc windows: 1759 of 2592 distinct windows checked, 67.9% of the die

Seven draws checked 1,759 of the top's 2,592 windows, 67.9%, two thirds, with no marker beyond
the rules that the kit's own blocks break too. Seed 11 took the same windows as release 1.3's
drc-top-r13 and found 8 stock markers fewer (839,075 against 839,083). The 833 windows left are
checked by no deck.

Release 1.5
-----------

Release 1.5 lays both levels out again, so the draws of earlier layouts do not apply. The
channel's draws ran on the layout of so-ch-9 (the same GDS as so-ch-10's), four of them side by
side with the working runs (``signoff run signoff/dwp_channel.toml --only drc --seed N``):

============================  =======  ===========  =========================================
draw                          windows  new windows  result
============================  =======  ===========  =========================================
default (so-ch-9, so-ch-10)   51       51           PASS, 0 (30,971 stock markers, 12 rules)
seed 11                       51       30           PASS, 0 (31,260, 12 rules)
seed 12                       51       23           PASS, 0 (32,478, 12 rules)
seed 13                       51       9            PASS, 0 (29,905, 12 rules)
seed 14                       51       7            PASS, 0 (31,818, 12 rules)
============================  =======  ===========  =========================================

``scripts/drc_windows.py --total 255`` on the five runs' folders printed:

.. code-block:: text

   drc windows: 120 of 255 distinct windows checked, 47.1% of the die

The top was drawn once, by the default draw of its working run so-top-6 (519 of 2,592 windows,
20.0%; PASS, 841,409 stock markers in 15 rules, none beyond them), which the release run repeats.
No further top draws were run on release 1.5's layout (a draw takes about an hour). 2,073 of the top's windows and 135
of the channel's were checked by no deck on release 1.5's layouts.
