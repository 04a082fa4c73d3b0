Clock trunk by structure (T1, T2)
=================================

The trunk rule covers every clock net from the root to the last buffer above the leaf clusters.
A leaf cluster is a buffer or clock gate that drives register, latch or SRAM clock pins. The rule
script (``scripts/check_rules.tcl``, rule b) and ``trunk_nets`` in ``flow/trunk.tcl`` took the 17
H-tree nets by name until now. Both now trace the tree in the netlist instead. They start at every
input port that reaches a clock pin (``clk`` and ``hclk``), follow buffers, inverters and the clock
inputs of the gates, and keep every net above the input of the buffer that drives each cluster.
Dummy loads (inverters without an output) are skipped.

On the netlist of C9, which F1 shares, the trace finds 1,658 leaf clusters and 1,859 trunk nets:

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Trunk nets
   * - ``clk`` port, feed and H-tree down to the taps' inputs
     - 17
   * - Tree builder's levels below the taps, above the clock gates
     - 315
   * - Balance chains
     - 75
   * - Trees below the clock gates
     - 1,436
   * - ``hclk``
     - 16

Most of the trunk lies below the clock gates. The tree builder runs with ``-balance_levels`` and
puts two to four buffer levels under 786 of the 796 gates, although each split gate clocks at most
16 registers, so the last buffer above a cluster sits under the gate and the gate itself is inside
the trunk.

Rule report on F1 (T1)
----------------------

T1 ran the new rule script on ``6_final`` of F1. It reads::

   check_rules: clock roots clk, hclk, 1658 leaf clusters, 1859 trunk nets
   Trunk wire on M6 and M7 away from pins: 5504.3 um, near pins: 879.5 um
   RULES VIOLATED: rule a 0, rule b 8739, rule c 0

.. list-table::
   :header-rows: 1

   * - Figure
     - H-tree by name (K1)
     - Trunk by structure (T1)
   * - Trunk nets
     - 17
     - 1,859
   * - Rule b violations
     - 135
     - 8,739
   * - Wire pieces below M6 away from pins
     - 
     - 4,251 (M2 1,215, M3 1,470, M4 757, M5 809)
   * - Cuts below M6 away from pins
     - 
     - 2,510
   * - M6 and M7 pieces off the middle free track or with a neighbour
     - 
     - 1,978

The trunk of F1 carries 5,489 um of wire on M6 and M7 and 3,444 um on M2 to M5, because the
routing stage gave the global router only the H-tree as clock nets and routed the rest as signals.
Rules a and c are unchanged.

The new bad input ``tests/cases/rule_report_trunk_bad.tcl`` copies F1, moves the longest M7 piece
of ``clk_feed_out`` (57.728 to 57.760 um by 2.688 to 43.936 um) to M5 with a via stack at each end,
and renames the net ``trunk_probe``. The check then found rule b 8,742 and listed
``trunk_probe wire M5 (57.732 2.692 57.756 43.932) off M6 and M7, away from the net's pins``.
``make rule-report-bad`` passed with all three bad databases.

Global route of the structural trunk (T2)
-----------------------------------------

T2 routed a copy of ``4_cts`` of C9 globally with the settings of the routing stage, except for the
clock. The routing clock was defined on ``clk`` and ``hclk``, and ``set_disable_timing`` was set on
the 1,404 cells that the trunk drives and whose outputs are not trunk nets (1,398 buffers and 6
gates). The global router then found exactly the trunk as its clock nets
(``[INFO GRT-0019] Found 1859 clock nets.``). The double-spacing rule was put on all 1,859 nets.
T2a is the same script with the clock as the routing stage sets it now, and reproduces R5.

The router needed 379 extra rounds and reached no overflow only after it had dropped the double
spacing from 123 trunk nets, 10 of them H-tree nets::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_0_0_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_feed_out

47 trunk nets also kept guides on M2 to M5 away from their pins, 37 of them among the 123. The root
net ``clk_htree_0_0_out`` runs on M4 across the die centre in its guides.

T2b routed only the 254 nets that would form the trunk if every gate drove its registers directly,
taken from the same tree. They routed without overflow and with every rule kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2a (H-tree, as R5)
     - T2 (structure)
     - T2b (gates as clusters)
   * - Clock nets found by the router
     - 17
     - 1,859
     - 254
   * - Overflow
     - 0
     - 0
     - 0
   * - Double spacing dropped (GRT-0273)
     - 0
     - 123 nets
     - 0
   * - Trunk nets with guides below M6 away from pins
     - 0
     - 47
     - 0
   * - M6 usage
     - 12.64%
     - 13.71%
     - 12.95%
   * - M7 usage
     - 6.86%
     - 8.38%
     - 7.15%
   * - Total wirelength, um
     - 501,782
     - 523,250
     - 506,982
   * - Global route time
     - 41 s
     - 38 min 50 s
     - 134 s
   * - Process CPU time
     - 797 s
     - 3,216 s
     - 1,248 s

Every run used 4 threads. The machine was heavily loaded during T2 (load average 15 to 35), so its
wall time is high, but its CPU time is still four times that of T2a. Detailed routing was not run.

Cause and fix
-------------

The structural trunk fits in M6 and M7 as a whole, since their usage rises by only one or two
points. The overflow is local, at the 5,224 pins where short trunk nets under the gates must climb
from M1 to M6 next to each other, each with double spacing. The router resolves it only by
breaking the rule, so the present tree cannot meet it.

The tree should end one buffer above the gates. Each split gate clocks at most 16 registers placed
around it, so the gate outputs need no tree of their own and should be left out of the nets given
to the tree builder, or built without ``-balance_levels``. The gates then are the leaf clusters,
and on today's tree that leaves the 254 nets of T2b, of which 75 are balance chains. Balancing the
clusters by the gates' placement and the buffer sizes of the last level, in place of buffer chains,
would take those out as well. The routing stage must then stop its routing clock at the cells
below the trunk (``trunk_ends`` in ``flow/trunk.tcl``) on both clock ports, in place of the taps.
These changes were not run through the clock tree stage, and the skew and hold cost of gates
without their own trees is not known.

Tree ending at the gates (T3, T3b)
----------------------------------

T3 ran the tree stage and the global-route stage on X1's placement with the gate outputs left out
of the nets given to the tree builder, so that every split gate drives its registers directly, and
with the global-route stage's routing clock stopped at the cells below the structural trunk on
both clock ports, the double spacing on every trunk net. T3b is T3 with one more change: a gated
cluster's balance chain goes in front of its gate's clock pin, as an SRAM's already does, so that no
chain lies between a gate and its registers. The scripts were copies of ``flow/cts.tcl`` and
``flow/grt.tcl`` and are not part of the flow. Both ran side by side on 3 threads each. T3's repair
after global route was stopped, and detailed routing was not run in either.

Without the trees below the gates, the clusters arrive 227.6 to 339.4 ps apart at SS, so the
balance step adds two chain buffers for each cluster. T3 puts the chains between gate and
registers, which makes 736 gate outputs trunk nets again. T3b puts them above the gates, where they
are trunk by definition and also pull each tap's leaf net in::

   T3:  Balance buffers: 1792      trunk_nets 1205   [INFO GRT-0019] Found 1205 clock nets.
   T3:  [INFO GRT-0303] Global routing runtime = 00:53:53     10 nets with GRT-0273
   T3b: Balance buffers: 1721      trunk_nets 1132   [INFO GRT-0019] Found 1132 clock nets.
   T3b: [INFO GRT-0303] Global routing runtime = 00:18:00      2 nets with GRT-0273

.. list-table::
   :header-rows: 1

   * - Figure
     - X1
     - T3
     - T3b
   * - Structural trunk nets, leaf clusters
     - 2,133, 1,656
     - 1,205, 870
     - 1,132, 870
   * - Balance buffers
     - 1,928
     - 1,792
     - 1,721
   * - Hold buffers after the tree, after global-route repair
     - 4,028, 3,590
     - 3,848, not reached
     - 3,769, 2,802
   * - Setup at SS and hold at FF after the tree, ps
     - +17.3, -0.2
     - +29.5, -0.1
     - +30.0, 0.0
   * - Core skew at SS and FF (``scripts/clock_skew.tcl``), ps
     - 37.1, 26.0
     - 36.6, 27.7
     - 32.6, 30.8
   * - Worst clock pin slew at SS, ps
     - 103.9
     - 175.7
     - 175.7
   * - Double spacing dropped by the global router
     - none (H-tree only)
     - 10 nets
     - 2 nets
   * - Trunk nets with guides below M6 away from pins
     - 
     - not counted
     - 1
   * - Setup at SS, hold at FF after global-route repair, ps
     - +8.1, +6.6
     - not reached
     - +4.0, -2.2

The skew figures are those of ``scripts/clock_skew.tcl`` on each ``4_cts``, placement parasitics,
one corner a session. Every clock pin stays under 320 ps, though one ``ICGx3`` now drives up to 16
registers. The trunk shrinks by half but is still four times T2b's, and the global router still
breaks the spacing rule where chain buffers stacked at one spot climb to M6 together.

This is the third attempt at the trunk rule, after T2 and T2b, and the rule stays open. To reach
T2b's trunk the clusters must be balanced without chain buffers above them, by the placement and
sizing of the tap trees' last level, and the routing stage must take the same routing clock and
spacing rule as T3's global-route stage.
