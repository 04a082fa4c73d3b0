DRC windows of release 1.2 (X3, W11, D22 to D43)
=================================================

The release 1.2 database of ``gms`` is the build of run X3, ``make signoff`` on a clean clone of
commit b9ea6b4. On ASAP7 the sign-off DRC check runs the flow's KLayout deck on 41 of the die's 204
windows, and ``--seed`` draws another 41. Run W11, the whole sign-off inside X3, checked the default
draw. Runs D22 to D43 check 22 further draws on the same database, each with its own output folder,
from X3's clone, on 4 threads, at most three at a time::

   signoff run signoff/gms.toml --only drc --seed N --out SEED_FOLDER -j 4

Every D run was run to its end. Together with W11 they checked 192 of the 204 windows, and every
run passed with no marker outside the stock classes. The other 12 windows were not checked.

Windows are named as in the record of release 1.1's windows (DRC windows of release 1.1, Window
names): ``cCCrRR`` is the tile of column CC from the west and row RR from the south, in a grid of
17 columns of 9.517 um and 12 rows of 9.630 um, found as the tile whose box, grown by 0.7 um, every
shape of the window's clip touches. In every counted run the best tile was touched by 98.4% to 100%
of a window's shapes, and every run's 41 windows fell on 41 different tiles. W11's default draw has 39 windows in common with W6's; the other draws, too,
differ from those that the same seeds made on release 1.1's database by a few windows each, since
the draw follows the cells.

Choosing the seeds
------------------

The seeds that release 1.1's record counted were run in full first, the one that added most
windows to those already checked first, judged by the windows that each seed had drawn on release
1.1's database, until none of them promised a new window: 18 of the 21, which reached 186 windows. Seeds 41 to 56 were then started and stopped once their
window list was known, about three minutes in, and those that added windows were run in full:
seeds 44, 45, 48 and 53. The preview flagged seed 47's list, since one window's best tile was
touched by 98.4% of its shapes, under the 99% that it asks; the same window is in D35, and seed 47
added no window in any case. The record took from 18:59 to 21:58 on the
day of X3.

Results
-------

Each D run ended with verdict lines of the same form as D22's::

   PASS  drc          3 of 3 items passed, 697 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 13807 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL gms (not signed off): 1 passed; not run: lock, design, bench, ...

The drc check passed in every run, ``drc_violations`` was 0, and the items ``gds/wires``,
``gds/cells`` and ``deck`` passed. No item ``rule/NAME`` appeared, so no rule beyond the stock
classes fired in any drawn window. New windows are counted against W11 and the D runs above.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New
     - Checked so far
     - DRC
     - Stock markers
     - Check time, s
   * - W11
     - default
     - 41
     - 41
     - 41
     - pass
     - 16,179
     - 1,185
   * - D22
     - 3
     - 41
     - 32
     - 73
     - pass
     - 13,807
     - 697
   * - D23
     - 29
     - 41
     - 29
     - 102
     - pass
     - 14,500
     - 761
   * - D24
     - 6
     - 41
     - 18
     - 120
     - pass
     - 14,415
     - 719
   * - D25
     - 21
     - 41
     - 11
     - 131
     - pass
     - 15,490
     - 787
   * - D26
     - 11
     - 41
     - 11
     - 142
     - pass
     - 15,634
     - 799
   * - D27
     - 17
     - 41
     - 11
     - 153
     - pass
     - 15,049
     - 810
   * - D28
     - 12
     - 41
     - 7
     - 160
     - pass
     - 14,911
     - 799
   * - D29
     - 7
     - 41
     - 6
     - 166
     - pass
     - 16,195
     - 835
   * - D30
     - 1
     - 41
     - 3
     - 169
     - pass
     - 14,449
     - 806
   * - D31
     - 5
     - 41
     - 2
     - 171
     - pass
     - 15,421
     - 790
   * - D32
     - 13
     - 41
     - 3
     - 174
     - pass
     - 15,027
     - 744
   * - D33
     - 25
     - 41
     - 3
     - 177
     - pass
     - 15,620
     - 749
   * - D34
     - 20
     - 41
     - 2
     - 179
     - pass
     - 15,248
     - 719
   * - D35
     - 23
     - 41
     - 3
     - 182
     - pass
     - 14,124
     - 683
   * - D36
     - 40
     - 41
     - 1
     - 183
     - pass
     - 15,178
     - 716
   * - D37
     - 38
     - 41
     - 1
     - 184
     - pass
     - 15,551
     - 692
   * - D38
     - 4
     - 41
     - 1
     - 185
     - pass
     - 16,021
     - 741
   * - D39
     - 33
     - 41
     - 1
     - 186
     - pass
     - 16,934
     - 730
   * - D40
     - 44
     - 41
     - 1
     - 187
     - pass
     - 15,957
     - 778
   * - D41
     - 45
     - 41
     - 1
     - 188
     - pass
     - 15,657
     - 782
   * - D42
     - 48
     - 41
     - 2
     - 190
     - pass
     - 14,770
     - 742
   * - D43
     - 53
     - 41
     - 2
     - 192
     - pass
     - 15,939
     - 711

Windows not checked
-------------------

These 12 windows were drawn by none of the 35 draws made on this database (the default, 18 of the 21
seeds of release 1.1's record, and seeds 41 to 56) and were not checked. The other seeds of 1 to 40,
2, 22 and 39 among them, were not run on this database; on release 1.1's they drew none of these
windows::

   c01r11 c02r11 c05r11 c09r09 c12r00 c13r09 c13r10 c15r00 c15r01 c15r02 c16r09 c16r10

Row 11 is the north edge, row 0 the south edge and column 16 the east edge. ``c09r09``, ``c13r09``
and ``c13r10`` lie over the banks, and ``c15r00`` to ``c15r02`` by the tables. The draw favours windows with many cells, so
windows over macros and along empty edges come up rarely. They were not checked by any other means:
sign-off's DRC is the project's only DRC.
