Release 1.1 (X2, W6)
====================

Run X2 is ``make signoff`` on a clean clone of commit 83411c5 with an empty ``build`` folder, on
8 threads. It started at 22:27 and reached its sign-off step at about 01:49. While the
flow ran, the clone was moved to commit 279cb06, which changes only ``signoff/pending`` and
documents, so that the four hold rows, which the new ECO closes (run W5), would not stand stale.
No input of a flow stage changed, so make rebuilt nothing for it. ``make signoff`` ended at 03:09,
after 282 minutes, with exit status 2 from the rule report alone. Run W6 is the whole
``signoff run --record`` inside X2, and W7 is ``signoff run signoff/gms.toml --release`` on the same build, run
beside it on 7 threads from 01:38. Neither clone path has the locked limits' source folder beside
it, so both report the lock check as not applicable. Run W8 is ``signoff run --only lock`` in the
working checkout, where the lock passed (``LOCK PASS``, 2 of 2 items).

Flow stages
-----------

Placement, the tree, global-route repair and routing repeated X1 exactly. The placement, tree,
global-route and routing summaries, the scan chains and the router's report of X2 are identical to
X1's, file for file, and the router passed through the same violation counts.

The ECO repeated run E8 exactly: the same 112 setup swaps and 2 slew swaps, and the same 24 hold
swaps (17 data cells, 7 cells of the late ``u_port_gate`` branch)::

   Setup round 1: 230 paths under 2.0 ps, 112 cells swapped, worst -44.97 ps
   Hold round 5: 1 endpoints under 2.0 ps, 1 cells swapped, worst 1.70 ps
   hold_swaps_kept 24
   setup_after_hold_swaps 9.81
   slew_pins_over_304_ps 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Hold at FF, ps
     - Area, um2
     - Notes
   * - Placement
     - +22.3
     - 
     - 9,893
     - chains of 649 to 656 flops
   * - Tree
     - +17.3
     - -0.2
     - 11,413
     - 4,028 hold buffers
   * - Global-route repair
     - +8.1
     - +6.6
     - 
     - 3,590 hold buffers
   * - Routing
     - 
     - 
     - 
     - 0 violations
   * - ECO, extracted, before
     - -44.97
     - -10.89
     - 
     - hold read at FF alone
   * - ECO, after
     - +9.81
     - +1.70
     - 11,676
     - 138 swaps, SLVT 18.03%

The picture of the finished layout that ``scripts/layout_image.py`` draws from X2's ``6_final.def``
is identical, byte for byte, to X1's, and is ``runs/route/layout.png``.

Sign-off (W6)
-------------

W6 ended in ``SIGNOFF PASS gms: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``, and wrote its figures to ``runs/signoff.csv``. W7 ended in ``SIGNOFF PASS
gms: 28 passed``, its record check comparing the figures with W3's, all 20 within their bounds.

.. list-table::
   :header-rows: 1

   * - Item
     - W3 (release 1.0)
     - W6
   * - Setup at SS, worst
     - +9.81 ps
     - +9.81 ps
   * - Hold at FF, worst
     - -9.77 ps, 12 endpoints
     - +2.17 ps, ``u_readout/stage2_reg[218]`` to ``stage2_reg[260]`` SI
   * - Hold at TT, worst
     - -2.23 ps, 1 endpoint
     - +8.6 ps
   * - Port registers of ``clk`` against the mean arrival at SS
     - 27.0 ps
     - 17.3 ps
   * - Routing rules, DRC, LVS
     - failed, the router's patches lost
     - pass, 0 wires missing from the GDS
   * - Power at the workload, TT
     - 32.37 mW
     - 32.37 mW
   * - Static IR drop
     - VDD 1.66%, VSS 1.52%
     - VDD 1.66%, VSS 1.52%
   * - Mutants caught, all and control
     - 90%, 95%
     - 93% (28 of 30), 95% (19 of 20)

The DRC deck ran on 41 of the die's 204 windows, as sign-off draws them, and 19,761 markers in 15
rules that stock blocks break too were not judged. Equivalence compares with ``scan_en`` at 0 and
rests on 20,000 random cycles for 4 of 32,589 compare points.

Project checks and views in X2
------------------------------

After W6, ``make signoff`` ran the project checks with ``make -k`` and then the views check.

.. list-table::
   :header-rows: 1

   * - Check
     - X2
   * - Scan shift
     - PASS, all 16 chains (649 to 656 flops) shift
   * - Core skew
     - PASS, 43.7 ps at SS and 25.8 ps at FF (46.3 and 33.1 ps in X1)
   * - SLVT share
     - PASS, 17.96%
   * - Utilization
     - PASS, 48.10%
   * - Rule report
     - FAIL, rule a 0, rule b 10,261, rule c 0
   * - Reset X-check
     - PASS
   * - Shift crossing of chain 15
     - PASS at SS and FF (latch hold 46.7 and 18.1 ps)
   * - Views
     - PASS, 5,726 port slacks within 0.001 ps of flat timing at SS and FF

Every bad input failed as it must. The rule report counts 10,261 trunk pieces off M6 and M7
against 10,529 in X1, whose database lacked the router's patches. The rule report's failure makes
``make signoff`` exit non-zero, as the trunk row in ``signoff/pending`` states.

Commit 83411c5's ``flow/eco.tcl`` names run H1 in a comment on the two-corner reading of the port
budgets. That reading was run E7, and H1 is the breakdown of the hold buffers. The comment was left
as it is so that the flow files stay those of X2.

Files
-----

``runs/release/`` holds the consoles of W6 and W7 (``w6_console.txt``, ``w7_console.txt``), W6's worst
setup path at SS and worst hold path at FF in the functional mode, and an excerpt of X2's rule
report (``x2_rule_report_excerpt.txt``). The picture of
the layout is ``runs/route/layout.png``.
