DRC windows of release 1.1 (X2, W6, D1 to D21)
===============================================

The release 1.1 database of ``gms`` is the build of run X2, which ran ``make signoff`` on a clean clone
of commit 83411c5 and reached its sign-off step at commit 279cb06. Its die is 161.784 um by
115.56 um. On ASAP7 the sign-off DRC check runs the flow's KLayout deck on 41 of the die's 204
windows, a fifth of them, and ``--seed`` draws another 41. Run W6, the whole sign-off inside X2,
checked the default draw. Runs D1 to D21 check 21 further draws on the same database, each with
its own output folder, from X2's clone::

   signoff run signoff/gms.toml --only drc --seed N --out SEED_FOLDER -j 4

Every D run was run to its end. Together with W6 they checked 189 of the 204 windows, and every
run passed with no marker outside the stock classes. The other 15 windows were not checked.

Window names
------------

Sign-off writes one GDS clip, deck log and marker database per window into ``drc/``, named
``window0`` to ``window40`` in the order drawn, with no coordinates. The windows are not a 10 um
grid. They are the die split into 17 columns of 9.517 um and 12 rows of 9.630 um, and each clip
holds every shape that touches its tile grown by about 0.6 um. This record names a window
``cCCrRR`` by its column from the west and its row from the south, so ``c05r00`` is the sixth tile
of the south row. The tile of each clip was found as the one whose box, grown by 0.7 um, is
touched by every shape of the clip. The best tile was touched by 98.4% to 100% of the shapes and
the next best by at most 72%. The default draw of W7, the release run on the same build, is the
same 41 windows in the same order as W6's.

Choosing the seeds
------------------

D1 (seed 1) was run alone first and took 18 minutes 50 seconds on 4 threads, of which the check
reports 1,127 s. All 41 clips are written 3.5 to 4 minutes after the start, before the first
deck runs, so the window list of a seed is known early. Seeds 2 to 40 were started, their window
lists were kept, and each was stopped at that point unless it added many new windows, in which
case it ran on. The stopped seeds were later run in full from that pool, most new windows first,
once previewing ended. The whole record took 3 hours 30 minutes of wall time, with at most three
runs at a time, and the 21 counted runs used 6.0 hours of run time between them (760 s to
1,280 s each).

The draw is not uniform. Windows with many cells come up far more often than those over the SRAM
macros or along empty edges, so the new windows per draw fell from 29 in D1 to one from D16 on.

Results
-------

Each D run ended with verdict lines of the same form as D1's::

   PASS  drc          3 of 3 items passed, 1127 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 17623 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL gms (not signed off): 1 passed; not run: lock, design, bench, ...

The drc check passed in every run, ``drc_violations`` was 0, and the items ``gds/wires``,
``gds/cells`` and ``deck`` passed. No item ``rule/NAME`` appeared, so no rule beyond the stock
classes fired in any drawn window. New windows are counted against W6 and the D runs above.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New
     - Checked so far
     - DRC
     - Stock markers
     - Rules beyond stock
   * - W6
     - default
     - 41
     - 41
     - 41
     - pass
     - 19,761
     - none
   * - D1
     - 1
     - 41
     - 29
     - 70
     - pass
     - 17,623
     - none
   * - D2
     - 3
     - 41
     - 20
     - 90
     - pass
     - 15,508
     - none
   * - D3
     - 2
     - 41
     - 14
     - 104
     - pass
     - 20,007
     - none
   * - D4
     - 4
     - 41
     - 16
     - 120
     - pass
     - 18,990
     - none
   * - D5
     - 5
     - 41
     - 14
     - 134
     - pass
     - 17,984
     - none
   * - D6
     - 6
     - 41
     - 10
     - 144
     - pass
     - 17,155
     - none
   * - D7
     - 7
     - 41
     - 7
     - 151
     - pass
     - 19,812
     - none
   * - D8
     - 21
     - 41
     - 8
     - 159
     - pass
     - 17,629
     - none
   * - D9
     - 17
     - 41
     - 5
     - 164
     - pass
     - 18,074
     - none
   * - D10
     - 39
     - 41
     - 5
     - 169
     - pass
     - 16,449
     - none
   * - D11
     - 11
     - 41
     - 5
     - 174
     - pass
     - 18,099
     - none
   * - D12
     - 29
     - 41
     - 3
     - 177
     - pass
     - 16,084
     - none
   * - D13
     - 12
     - 41
     - 2
     - 179
     - pass
     - 16,683
     - none
   * - D14
     - 23
     - 41
     - 2
     - 181
     - pass
     - 16,575
     - none
   * - D15
     - 40
     - 41
     - 2
     - 183
     - pass
     - 17,240
     - none
   * - D16
     - 13
     - 41
     - 1
     - 184
     - pass
     - 18,908
     - none
   * - D17
     - 20
     - 41
     - 1
     - 185
     - pass
     - 17,814
     - none
   * - D18
     - 22
     - 41
     - 1
     - 186
     - pass
     - 17,430
     - none
   * - D19
     - 25
     - 41
     - 1
     - 187
     - pass
     - 18,121
     - none
   * - D20
     - 33
     - 41
     - 1
     - 188
     - pass
     - 19,866
     - none
   * - D21
     - 38
     - 41
     - 1
     - 189
     - pass
     - 18,388
     - none

The markers of each run by rule, from its ``drc/violations.txt``, are below. All 16 rules are in
sign-off's stock list for ASAP7. GATE.S.1 appears only in D9, D10, D14, D16 and D18, with 11 or 22
markers.

.. csv-table::
   :header-rows: 1

   Run,GATE.ACTIVE.S.4,GATE.S.1,LIG.LISD.S.7,LIG.S.4-5,M1.S.2,M1.S.4-5,M1.S.6,M4.S.3,M4.S.4,M4.S.5,M5.S.5,V0.S.1,V1.S.4,V2.M3.AUX.2,V5.M6.AUX.2,V7.M8.AUX.2
   W6,27,0,446,2580,2764,2,105,8,8,1807,320,301,473,6742,3994,184
   D1,19,0,70,2327,2520,1,98,6,2,1485,252,202,446,6544,3462,189
   D2,29,0,8,2384,2569,1,96,7,3,1089,68,187,454,6704,1728,181
   D3,17,0,410,2581,2776,1,127,8,4,2109,384,293,456,6432,4233,176
   D4,19,0,68,2838,3011,1,125,14,10,1762,245,236,560,6690,3245,166
   D5,11,0,60,2750,2942,0,105,8,4,1516,213,215,549,6655,2789,167
   D6,11,0,118,2433,2612,2,123,15,9,1278,175,203,459,6769,2773,175
   D7,20,0,266,2485,2645,0,111,19,9,1883,373,216,465,6992,4149,179
   D8,20,0,350,2468,2640,2,142,8,6,1460,195,285,467,6634,2770,182
   D9,36,11,16,2287,2481,0,130,4,2,1709,328,163,411,6479,3830,187
   D10,13,11,286,2568,2763,0,145,7,7,1030,80,280,486,6624,1957,192
   D11,9,0,230,2474,2636,1,138,14,10,1610,197,245,483,6868,2996,188
   D12,9,0,68,2587,2756,1,118,16,8,1004,100,211,502,6637,1881,186
   D13,10,0,190,2806,2939,0,140,14,6,898,62,271,508,6638,2010,191
   D14,13,11,410,2428,2595,0,142,13,7,1209,120,277,448,6528,2188,186
   D15,25,0,186,2439,2604,1,100,8,8,1411,160,221,457,6933,2500,187
   D16,18,22,230,2368,2569,1,98,12,10,1942,321,246,458,6271,4159,183
   D17,13,0,218,2673,2829,1,126,16,10,1483,259,254,466,6304,2989,173
   D18,21,11,224,2399,2555,1,127,18,8,1419,224,233,434,6628,2930,198
   D19,19,0,504,2532,2704,1,117,9,7,1443,174,325,475,6679,2937,195
   D20,15,0,238,2728,2876,2,103,12,10,1804,279,247,498,7135,3735,184
   D21,12,0,450,2395,2585,0,91,16,8,1793,304,284,436,6446,3381,187

Windows not checked
-------------------

The map shows the windows that W6 and D1 to D21 checked (``#``) and the 15 that none of them drew
(``.``), north at the top and west on the left::

   r11  # # . # # . # # # . # # . . # # #
   r10  # # # # # # # # # # # # # . # # .
   r09  # # # # # # # # # . # # # . # # .
   r08  # # # # # # # # # # # # # # # # #
   r07  # # # # # # # # # # # # # # # # #
   r06  # # # # # # # # # # # # # # # # #
   r05  # # # # # # # # # # # # # # # # #
   r04  # # # # # # # # # # # # # # # # #
   r03  # # # # # # # # # # # # # # # # #
   r02  # # # # # # # # # # # # # # # . #
   r01  # # # # # # # # # # # # # # # . #
   r00  # # # # # # # # # # # # . # # . .
        c00                           c16

The unchecked windows hold at most 31 placed logic cells each (fill and taps not counted, from the
DEF that D1 exported from the database):

- ``c09r09`` and ``c09r11`` lie over calorimeter bank 0, ``c12r11``, ``c13r09``, ``c13r10`` and
  ``c13r11`` over banks 1 and 2, and ``c16r09`` and ``c16r10`` over bank 3 at the east edge. They
  hold no logic cells.
- ``c02r11`` and ``c05r11`` lie on the north edge in the west part, with 0 and 3 cells.
- ``c12r00`` lies half over the eta table (5 cells), ``c15r00``, ``c15r01`` and ``c15r02`` beside
  the phi table (1, 7 and 1 cells), and ``c16r00`` in the south-east corner (31 cells).

Over the 41 draws seen (W6 and seeds 1 to 40), the 24 windows of the die with at most 31 logic
cells came up 9 times, about 0.9% per window and draw, against 26% for the 141 windows with 300 or
more. One given window of the 15 would then need about 110 draws on average, and all 15 several
hundred, so drawing was stopped at 189 windows. Shapes within about 0.6 um of their edges were
inside the clips of checked neighbours, and the rest of these windows went through no deck.

The first naming of clips placed each one by the median position of its cell shapes. It misplaced
sparse clips in the previews of seeds 11, 21 and 23, so it was replaced by the touch test above
before seed 23 was previewed again, and every counted run was named again with it. Only the pool
order was affected.
