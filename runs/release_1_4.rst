Release 1.4 (X6, W20)
=====================

Release 1.4 is a new layout from RTL that holds the sector mask, with the slot time-out rule of the
calorimeter writer and the clock trunk down to the leaf buffers. Run X6 is ``make signoff`` on a
clean clone of commit 923f96d with an empty ``build`` folder, on 8 threads, from start to end at
that commit: the clone was not moved while it ran. It started at 17:56, beside routing trials in
the working tree on 8 threads and a ``make ci`` of the same commit in a clone of its own. Run W20 is
the whole ``signoff run signoff/gms.toml --record`` inside X6, which wrote the figures to the
clone's ``runs/signoff.csv``. The clone path has no locked limits' source folder beside it, so the
runs report the lock check as not applicable.

Stages
------

Times are those of X6's logs and output files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Synthesis, floorplan, power grid
     - 17:57
     - die 161.784 x 115.560 um, cells 7,156.7 um2 and macros 1,825.8 um2, utilization 48.82%
   * - Placement
     - 18:02
     - setup +21.80 ps on placement estimates
   * - Clock tree
     - 18:06
     - 3,622 hold buffers
   * - Global route and repair
     - 18:13
     - 1,908 hold buffers; setup +40.09 ps, hold +0.55 ps at FF on the global routes
   * - Routing: global route, three trunk passes, every net
     - 18:53
     - 76 trunk nets; 0 router violations, 0 unrouted nets; 6 trunk nets changed by the routing of
       every net
   * - ECO, fill, extraction
     - 18:57
     - 
   * - GDS, views
     - 19:03
     - 
   * - W20
     - 19:20
     - ``SIGNOFF PASS gms: 27 passed``; not applicable: lock, frozen, antenna, rebuilt, levels,
       faults, record. Setup +38.01 ps at SS, hold +1.78 ps at FF, power 29.28 mW, IR drop 1.26%,
       mutants 97% and 95% in control logic, lines 100% and branches 99.7%
   * - Project checks and bad inputs, views check and bad views
     - 19:35
     - every check passed but the rule report (rule b 50) and the utilization (48.82%, open in
       ``signoff/pending``); every bad input failed; ``make signoff`` exit status 1

Run W21 is ``signoff run signoff/gms.toml --release`` on X6's build, in the clone with W20's
figures in its ``runs/signoff.csv``, with its own output folder, started at 19:39: ``SIGNOFF PASS
gms: 28 passed`` at 19:59 (``runs/release/w21_console.txt``).

Rule report
-----------

``make rule-report`` on X6's ``6_final.odb`` (``runs/release/x6_rule_report.txt``)::

   Trunk nets: 76, from clk, hclk down to 1259 leaf clusters
   Trunk wire on M6 and M7 away from pins: 2865.4 um, near pins: 176.0 um
   Rule b: 50 violations

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Pieces
     - Left by
   * - ``clk_htree_5_29_out``
     - H-tree
     - 3
     - the leaf pass: a dive under a leaf wire on M5
   * - ``clk_htree_5_9_out``
     - H-tree
     - 4
     - the routing of every net, after a short to VSS that the leaf pass left
   * - ``clk_htree_7_107_out``
     - leaf
     - 13
     - the routing of every net
   * - ``clk_htree_7_21_out``
     - leaf
     - 15
     - the routing of every net
   * - ``clk_htree_7_20_out``
     - leaf
     - 10
     - the routing of every net
   * - ``clk_htree_7_77_out``
     - leaf
     - 3
     - the routing of every net, after a short to VDD that the leaf pass left
   * - ``clk_htree_7_17_out``
     - leaf
     - 2
     - the routing of every net

After the three trunk passes the report read 3, all on ``clk_htree_5_29_out`` (the report run on
X6's ``5_3_trunk.odb`` in the working tree, with the same script). The routing of every net then
changed 6 of the 76 trunk nets, and all six left pieces beyond their pins' reach. The trials that
led here are in ``trunk_leaf.rst``.

Integration notes
-----------------

The integration notes' figures of release 1.4 were read from X6's build after the run:

- the clock arrival and port timing tables: ``scripts/port_timing.py --views build/gms/views
  --arrivals build/gms/logs/views_ss.log build/gms/logs/views_ff.log --run X6`` (exit status 0);
- the shape counts and the router check of the reserved tracks: ``build/gms/logs/check_views.log``;
- the pin spans and the M9 straps: the pin shapes of ``build/gms/views/gms.lef``, read by a one-off
  script, which matched the figures that the notes gave before;
- the scan chains: ``build/gms/scan_chains.txt``;
- the IR drop on each rail: W20's ``ir/VDD.log`` and ``ir/VSS.log``.

Open items
----------

- Rule b of the rule report, 50 on 7 trunk nets (``signoff/pending``). The block is not signed off
  against the yield rule.
- The starting utilization, 48.82% at the outline of the RTL freeze (``signoff/pending``).
- Sign-off's DRC drew its default 41 of 204 windows; no seeded draw was run on this layout.

The worst paths, the DRC draws and the mutant survivors of W20 were not read beyond its console.
W20's mutants: 15, 19 and 22 set aside by rule; survivors 23 (``pair_valid`` reset in
``gms_cancel``) and 94 (``open_phase`` stuck at 1 in ``gms_ahb``), both known from earlier
releases.
