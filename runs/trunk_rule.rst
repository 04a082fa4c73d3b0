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
