Trunk down to the leaf buffers (N1 to N3)
=========================================

The yield rule takes as trunk every clock net from the root to the last buffer above the leaf
clusters. A leaf buffer of ungated registers is the last buffer above its registers, so the H-tree
leaf net that reaches it is trunk. Until commit 923f96d the flow's ``trunk_nets`` and the rule
report's trace started one net higher, at the parent of the net on each cluster driver's input,
and took the H-tree alone. Both now start at that net when the driver is a buffer; above a clock
gate the trunk still stops at the input of the H-tree's leaf.

All runs used 8 threads. N1 is the whole flow on the working tree of a60c127 with the new trace
(``make place``, ``make route``, ``make gds views``, 15:15 to 16:40), followed by its sign-off;
N2 and N3 are routing trials from N1's global route, in folders of their own, with the stage
scripts run directly.

Trace
-----

On N1's clock tree the trace finds 82 trunk nets: 45 of ``clk`` above the H-tree's leaves, 34 of
the 128 leaf nets of ``clk`` (those that reach one of the 107 leaf buffers ``clk_leaf_*``), and the
port, feed and root net of ``hclk``, whose root net reaches ``hclk_leaf_0`` and ``hclk_leaf_1``.
The trace of 1981bbe finds 47 on the same database. On a copy of N1's finished layout with the
longest M7 piece of ``clk_htree_7_4_out`` moved to M4 (``tests/cases/rule_report_trunk_bad.tcl``
with ``CHECK_BAD_NET=leaf CHECK_BAD_LAYER=M4``), the new report lists::

   trunk_probe wire M4 (25.220 9.092 25.244 12.956) off M6 and M7, away from the net's pins

while the script of 1981bbe, on the same copy, traces 47 nets and has no line for the net.

Routing trials
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Trunk passes
     - Rule b after the passes
     - Rule b after the routing of every net
   * - N1
     - two, by depth parity, as in release 1.2
     - 21 (11 nets)
     - 42 (13 nets; 8 trunk nets changed by the last route)
   * - N2a
     - windows of one net's pins cut apart, second pass with only its own windows and the first
       pass's shapes open (40 nm around them)
     - stopped: 19,892 router violations after the first iteration
     - 
   * - N2b
     - as N2a, with 100 nm around the shapes
     - stopped: 808 and 457 router violations after two iterations
     - 
   * - N2c
     - windows of one net's pins cut apart, two passes by depth parity
     - 16 (4 nets, 2 of them H-tree nets)
     - 42 (8 nets; 10 trunk nets changed)
   * - N2d
     - N2c's passes, then the 4 nets routed again alone, the other trunk nets held without guides
     - stopped: 464, 473 and 390 router violations after three iterations
     - 
   * - N3
     - windows cut apart, the H-tree by depth parity, then the leaf level with every window open
     - 14 (3 leaf nets), the H-tree clean
     - 47 (8 nets, one of them the H-tree net ``clk_htree_5_4_out``; 10 trunk nets changed)

N1's report after the passes showed two causes. Clock gates of one leaf net in neighbouring rows
were joined on M2 or M3, since the windows of one net's pins overlap (15 of the 21 pieces)::

   clk_htree_7_113_out wire M3 (135.828 71.118 135.846 71.640) off M6 and M7, away from the net's pins

and nets dove under another trunk wire on M5 inside the window of another net's pin, such as
``clk_htree_5_16_out`` beside the output of ``clk_htree_7_66``, whose net is now trunk too::

   clk_htree_5_16_out wire M5 (86.880 22.148 86.904 22.428) off M6 and M7, away from the net's pins

Cutting every pin's window against every other trunk pin ended the first cause (N2c). Closing the
windows of routed nets in a later pass, with only their shapes open, left the router hundreds of
violations against the obstructions that it could not clear (N2a, N2b, N2d), so those trials were
stopped. Routing the H-tree first and the leaf level last (N3) keeps the H-tree's nets out of the
leaf windows; three leaf nets still dive under each other's wires in the last pass::

   clk_htree_7_29_out wire M4 (83.280 42.864 83.736 42.888) off M6 and M7, away from the net's pins

In every trial the routing of every net then changed 8 to 10 trunk nets and moved some via stacks
beyond the reach of their pins. In N3, ``clk_htree_5_4_out`` kept its stack at the input of
``clk_htree_7_17`` on M4 and M5 at x = 55.968 to 56.001 um after the passes. The routing of every
net ran the long M5 wire of ``net376``, a port net from the south edge, through that track
(55.968 to 55.992 um, y = 5.184 to 13.704 um) and moved the stack 0.38 um east along M2, beyond the
256 nm reach::

   clk_htree_5_4_out wire M2 (55.998 7.776 56.250 7.794) off M6 and M7, away from the net's pins

The router gives the trunk no priority over signal wires once its obstructions are gone, and
``clk_htree_5_4_out``, ``clk_htree_7_110_out``, ``clk_htree_7_17_out`` and ``clk_htree_7_20_out``
were moved so in N1, N2c and N3 alike.
