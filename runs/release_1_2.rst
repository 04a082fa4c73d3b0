Release 1.2 (X3, W11, W12)
==========================

Run X3 is ``make signoff`` on a clean clone of commit b9ea6b4 with an empty ``build`` folder, on 8
threads, from start to end at that commit: the clone was not moved while it ran. It started at
17:07, reached its sign-off step at 19:06, after the views, and ended at 20:11 with exit status 0. Run W11 is the whole ``signoff run --record`` inside X3, which wrote its
figures to the clone's ``runs/signoff.csv``. Run W12 is ``signoff run signoff/gms.toml --release``
on the same build, with its own output folder, started in the clone on 7 threads as soon as W11
had recorded, so that its record check compares with the figures of this build. The clone path
has no locked limits' source folder beside it, so both report the lock check as not applicable.
The recorded ``runs/signoff.csv`` is committed after the release commit, as sign-off asks after a
change that moves the figures.

Flow stages
-----------

Stage times are those of X3's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Hold at FF, ps
     - Area, um2
     - Notes
   * - Synthesis, floorplan, power grid
     - 
     - 
     - 
     - 17:07 to 17:11
   * - Placement
     - +22.27
     - 
     - 9,893
     - 17:11 to 17:24; chains of 649 to 656 flops
   * - Tree
     - +30.62
     - -0.83
     - 10,549
     - 17:25 to 17:36; 1,256 leaf drivers on ``clk``, 10 on ``hclk``; 3,670 hold buffers
   * - Global-route repair
     - +40.35
     - -0.28
     - 10,695
     - 17:36 to 17:52; 46 buffers in 24 nets for slew, 1,919 hold buffers; 0 trunk nets with
       guides off M6 and M7
   * - Routing: global route, two trunk passes, the other nets
     - 
     - 
     - 
     - 17:52 to 18:47; trunk passes 0 router violations each; detailed route 0 violations,
       0 unrouted nets, 0 of 46 trunk nets changed
   * - ECO, extracted, before
     - +9.65
     - -15.43
     - 
     - 0 setup swaps, 0 slew swaps
   * - ECO, after
     - +9.65
     - +2.58
     - 10,695
     - 16 hold swaps; SLVT 19.78%
   * - Finish, GDS, views
     - 
     - 
     - 
     - 18:52 to 19:06

The trunk passes' logs::

   Trunk pass 0: 11 trunk nets open, 35 waiting, 572105 guides set aside, 46 pin windows open below M6, 980 obstructions there, 6306 on trunk tracks beside supply shapes
   Trunk pass 1: 46 trunk nets open, 0 waiting, 570974 guides set aside, 200 pin windows open below M6, 7180 obstructions there, 6306 on trunk tracks beside supply shapes
   Detailed route: changed 0 of 46 trunk nets
   Detailed route: 0 violations
   Trunk: 46 nets, M6 and M7 2003.3 um, below M6 31.8 um with 0 pieces over 1.0 um, 0 pieces off the trunk tracks
   Unrouted nets: 0

The picture of the finished layout that ``scripts/layout_image.py`` draws from X3's
``6_final.def`` is ``runs/release/x3_layout.png``; release 1.1's is ``runs/route/layout.png``.

The tree against release 1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - X2 (release 1.1)
     - X3 (release 1.2)
   * - Trunk nets that the rule report traces
     - 2,133
     - 46
   * - Leaf clusters
     - 1,656
     - 1,266
   * - Mean ``clk`` arrival at the port registers after the tree, SS
     - 350.3 ps
     - 256.8 ps
   * - ``clk`` arrival on the global routes, SS and FF
     - 
     - 228.0 to 297.2 ps, 133.4 to 170.6 ps
   * - Sign-off's ``clk`` insertion figure, SS (``clock_latency``)
     - 
     - 243.7 ps
   * - Core skew at SS and FF, ``make checks``
     - 43.7, 25.8 ps
     - 61.0, 41.5 ps
   * - Hold buffers after the tree and on the global routes
     - 4,028 and 3,590
     - 3,670 and 1,919
   * - Cell area after the ECO (design area)
     - 11,676 um2
     - 10,695 um2
   * - Setup at SS, hold at FF (sign-off)
     - +9.81, +2.17 ps
     - +9.65, +2.58 ps

X2's figures are from its own logs and run records. The launching clock of W11's worst setup path
passes the feed, five H-tree buffers and one split clock gate, and arrives at 292.5 ps at SS
(W6's: 352 ps through three tree-builder buffers and five balance buffers).

Sign-off (W11, W12)
-------------------

W11 ended in ``SIGNOFF PASS gms: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`` and wrote 18 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - W6 (release 1.1)
     - W11
   * - Setup at SS, worst
     - +9.81 ps
     - +9.65 ps, ``u_merge_sched/g_unit[0].u_merge/half[234]`` to ``merged[145]``
   * - Hold at FF, TT and SS, worst
     - +2.17, +8.6, +17.1 ps
     - +2.58 ps (``u_calo_write/write_address[0]`` to bank 2's write address pin), +10.40, +18.52 ps
   * - Clock slew, clock skew, port skew (sign-off's figures)
     - 
     - 42.89 ps, 56.5 ps, 29.1 ps
   * - Signal slew and capacitance
     - met
     - met in every mode and corner
   * - Power at the workload, TT
     - 32.37 mW
     - 29.24 mW
   * - Static IR drop
     - VDD 1.66%, VSS 1.52%
     - VDD 1.35%, VSS 1.26%
   * - Wire length
     - 416,873 um
     - 381,525 um
   * - Routing, DRC, LVS
     - pass
     - pass; 0 router violations, 0 DRC violations, 16,179 stock markers not judged
   * - Mutants caught, all and control
     - 93% (28 of 30), 95% (19 of 20)
     - 90% (27 of 30), 95% (19 of 20); W12: 93% (28 of 30), 95%

The DRC deck ran on 41 of the die's 204 windows, as sign-off draws them; 22 further draws on the
same build (D22 to D43) brought the windows checked to 192, all passing (``runs/drc_windows_1_2.rst``).
Equivalence compares with ``scan_en`` at 0.

Mutant 9, the reset value of ``first1`` in ``gms_sort9`` inverted, survived W11. W12, on the same
build and the same commit, set it aside by sign-off's rule and redrew it, as W6 and W7 had, and
caught 28 of 30 (93%). W11 ran on 8 threads, its first minutes beside a DRC draw, and W12 on 7
beside the project checks and a DRC draw. The two runs' mutant folders were read afterwards. Both
drew the same mutants, and the verdict came from sign-off's set-aside proof of the mutant, which
runs under a CPU limit of 19 s. W12's proof log ends in ``Property proved. Time = 13.83 sec``; W11's
is empty, and its next proof started 20 s later. The same proof of mutant 16 printed its progress
lines about 1.5 times later in W11 (9.47 s against 6.06 s), so W11's proofs ran slower, and this
one did not finish within the limit.

``first1`` reaches only ``sort_first`` through three more registers that reset with it, and ``gms_merge_sched`` reads
``sort_first`` only ANDed with ``sort_valid``, whose registers reset to 0 in the same block, so the
inverted value leaves the pipeline while ``sort_valid`` is 0. The mutant was argued equivalent so,
by reading the RTL, not proved. The RTL drives ``scan_out`` with 0, since the chains are stitched
in the flow, so no test through the RTL's ports can then catch it.

W12 ended in ``SIGNOFF PASS gms: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``. Its record check compared the figures with those that W11 had just written, all 20
items within their bounds, and its other checks gave the same verdicts as W11's.

Project checks and views in X3
------------------------------

After W11, ``make signoff`` ran the project checks with ``make -k`` and then the views check.

.. list-table::
   :header-rows: 1

   * - Check
     - X3
   * - Scan shift
     - PASS, all 16 chains (649 to 656 flops) shift
   * - Core skew
     - PASS, 61.0 ps at SS and 41.5 ps at FF, 10,334 registers (limit 80 ps)
   * - SLVT share
     - PASS, 19.69%
   * - Utilization
     - PASS, 48.10%
   * - Rule report
     - PASS, rules a, b and c at 0 (``RULES CLEAN``)
   * - Reset X-check
     - PASS
   * - Shift crossing of chain 15
     - PASS at SS and FF (latch hold 44.0 and 17.4 ps)
   * - Views
     - PASS, 5,726 port slacks within 0.001 ps of flat timing at SS and FF

Every bad input failed as it must, the ECO's clock walk stopped on its opened pin, and the views
check failed on all five faults of its bad views. ``make signoff`` ended at 20:11 with exit status
0, after 184 minutes.

Files
-----

``runs/release/`` holds the consoles of W11 and W12 (``w11_console.txt``, ``w12_console.txt``),
W11's worst setup path at SS and worst hold path at FF in the functional mode
(``w11_setup_ss.txt``, ``w11_hold_ff.txt``), and X3's rule report (``x3_rule_report.txt``), whole,
since it is short, and the picture of the layout (``x3_layout.png``).
