Clock tree ending at the leaf drivers (Y1 to Y7)
================================================

Release 1.1 built its clock with the tree builder below sixteen H-tree taps and balanced the
clusters with buffer chains. The rule report then found 2,133 trunk nets on X2, because the
builder's levels and the chains lay above the leaf clusters, and rule b failed 10,261 times. The
chains also made about a third of the insertion delay. The tree is now built by ``flow/cts.tcl``
alone: split clock gates and leaf buffers of at most 16 registers, placed at the centre of their
registers, hang directly on the leaves of an H-tree, and they are balanced by size. The plan's
clock tree section gives the design.

Runs Y1 to Y6 and Y8 to Y10 were trial copies of the tree and global-route stages on X2's
placement, on 4 threads each, with the machine loaded by other runs. Run Y7 is ``make`` at d9fe791
in the development build, on 8 threads, from X2's placement onwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Clock wire estimate
     - Change from the run before
   * - Y1
     - 6 levels, a buffer on each
     - M5
     - First build: no chains, every gate a leaf driver
   * - Y2
     - 7 levels, a buffer on each
     - M5
     - One level more
   * - Y3
     - 6 levels, a buffer on every second
     - M5
     - Each buffer drives an H of four
   * - Y4
     - as Y3
     - M6
     - No cell resized back, gates at most one size below their load's
   * - Y5
     - 7 levels, a buffer on every second
     - M6
     - One level more
   * - Y6
     - as Y5
     - M6
     - Nearly empty and crowded leaves hand on their drivers, leaf buffers start at ``BUFx2``
   * - Y7
     - as Y5
     - signal (50.4 ohm/um)
     - SRAM gates sized for their 25 fF pin
   * - Y8
     - as Y5
     - M6
     - Y7 with the M6 estimate again
   * - Y9
     - as Y8
     - M6
     - Four more balance rounds on the global routes, in the global-route stage
   * - Y10
     - as Y8
     - M6
     - Balance moved to ``flow/balance.tcl``, a gate's smallest size taken from its load

Balance
-------

Every trial's first balance round found one group of drivers 138 ps late. These were the ten SRAM
gates, each sized as an ``ICGx1`` for its single pin, which is 25 fF. Y7 sizes them as 40 register
pins, and its first round starts at +43 ps. A buffer on every level (Y1, Y2) left the median
arrival at SS 30 ps later than a buffer on every second level (Y3), for the same skew. Balancing
without the two limits of Y4 swung: Y1's last rounds moved 100 cells each, and its latest drivers
ended as ``ICGx1`` gates with 14 registers. At six levels the dense leaves carried up to 29 drivers
and stayed 40 ps late on a ``BUFx24`` (Y4), so Y5 to Y7 use seven.

::

   Y4: Balance round 8 on clk: leaf drivers 852, target 249.4 ps, -33.4 to +20.2 ps
   Y6: Balance round 8 on clk: leaf drivers 852, target 257.7 ps, -21.2 to +19.8 ps
   Y7: Balance round 8 on clk: leaf drivers 852, target 310.9 ps, -24.8 to +27.2 ps

Y7 estimated the clock wires as signal wires, since the nets below the leaves are routed as
signals. The tree then read 311 ps at the port registers against 261 ps on its global routes,
the hold repair after the tree added 3,729 buffers against Y6's 2,393, and the skew on the global
routes was no smaller (51.1 ps against 48.3 ps). The flow after d9fe791 estimates at M6 again,
and with the SRAM gates sized for their pins it gives 2,710 hold buffers after the tree and a
spread of 50.6 ps at SS on the global routes (Y8).

Y9 ran four more balance rounds on the global routes of Y8's tree, before the repair. They
resized 54 cells, narrowed the spread at SS only from 50.6 to 48.5 ps, and took setup before the
repair from +20.61 to +15.50 ps. Its repair then stopped on ``EST-0104`` (inconsistent parasitics
state) after the incremental global route. The step is not in the flow.

::

   Y9: Balance round 1 on clk: leaf drivers 852, target 261.3 ps, -17.1 to +29.1 ps
   Y9: Balance round 4 on clk: leaf drivers 852, target 261.6 ps, -17.3 to +25.4 ps
   Y9: clock_arrival clk ss pins 10340 min 239.7 max 288.2 mean 261.7 skew 48.5

Global route
------------

The global-route stage now defines its routing clock on both ports and stops it at the H-tree's
leaves, so that the router's clock nets are exactly the trunk that the rule report traces, each
with the double-spacing rule, and counts the trunk nets whose guides leave M6 and M7 away from
their pins. In Y4, at six levels, one H-tree net (``clk_htree_4_15_out``, between banks 2 and 3)
was routed on M4 and M5 all along. At seven levels no trunk net left M6 and M7::

   Y7: Clock trunk: 45 nets, routing clock stopped at 107 cells, rule taken off 0 nets
   Y7: Trunk guides: 45 nets, 0 with guides below M6 away from their pins, 0 without guides
   Y7: clock_arrival clk ss pins 10340 min 239.8 max 290.8 mean 261.2 skew 51.1
   Y7: clock_arrival clk ff pins 10340 min 137.1 max 172.8 mean 153.0 skew 35.7

.. list-table::
   :header-rows: 1

   * - Figure
     - X2
     - Y4
     - Y6
     - Y7
   * - Trunk nets (rule report's trace)
     - 2,133
     - 25
     - 45
     - 45
   * - Trunk nets with guides off M6 and M7
     - not counted
     - 1
     - 0
     - 0
   * - Mean clock arrival at the port registers after the tree, SS, ps
     - 350.3
     - 248.1
     - 257.4
     - 311.0 (signal estimate)
   * - ``clk`` arrival on the global routes, SS, ps
     - 
     - 214.4 to 277.6
     - 239.8 to 288.1
     - 239.8 to 290.8
   * - ``clk`` arrival on the global routes, FF, ps
     - 
     - 
     - 137.1 to 170.8
     - 137.1 to 172.8
   * - Hold buffers after the tree
     - 4,028
     - 3,369
     - 2,393
     - 3,729
   * - Hold buffers of the global-route repair
     - 3,590
     - 2,006
     - 2,629
     - 1,480
   * - Setup at SS after the global-route repair, ps
     - +8.06
     - +41.60
     - +7.38
     - +40.67
   * - Hold at FF after the global-route repair, ps
     - +6.59
     - +7.25
     - +5.25
     - +4.32
   * - Cell area after the global-route repair, um2
     - 11,676
     - 
     - 10,537
     - 10,551

X2's figures are from its own logs. The arrival ranges on the global routes for Y4 were read at
SS alone by a separate session. Y5's global-route stage was stopped during its repair, once its
trunk count had been read.

Y6's repair stopped 33 ps short of its 40 ps setup margin. Its worst path runs from a register
clocked at 288.5 ps, among the latest, to one clocked at 238.7 ps, among the earliest, so the
50 ps of skew left on the global routes is spent on that path. The balance still works from
placement estimates; a round of resizing on the global routes, at both corners, is the next step
if the routed skew stays near 50 ps.

Routed (Y7)
-----------

Y7 went on through routing, the ECO and the finish stage at d9fe791. The global route of the
routing stage took the 45 trunk nets as its only clock nets and left none off M6 and M7, and
detailed routing ended without a violation::

   grt_congested_edges 0
   grt_trunk_nets_off_M6_M7 0
   drc_violations 0
   unrouted_nets 0
   Trunk: 45 nets, M6 and M7 1893.2 um, below M6 70.0 um with 2 pieces over 1.0 um, 0 pieces off the trunk tracks

The ECO found no setup or slew swap to make and kept six hold swaps (four launching registers and
two input buffers to RVT), and its hold step logged no ``STA-0101``. ``make checks`` on the
finished database gave:

.. list-table::
   :header-rows: 1

   * - Check
     - X2
     - Y7
   * - Scan shift, 16 chains
     - PASS
     - PASS
   * - Core skew at SS and FF (limit 80 ps)
     - 43.7, 25.8
     - 55.5, 38.6
   * - Port registers about the mean at SS (window 40 ps)
     - 
     - -20.1 to +6.0 ps
   * - SLVT share (limit 32%)
     - 17.96%
     - 19.91%
   * - Utilization
     - 48.10%
     - 48.10%
   * - Rule report, rules a, b, c
     - 0, 10,261, 0
     - 0, 344, 0
   * - Reset X-check, shift crossing at SS and FF
     - PASS
     - PASS
   * - Cell area after the finish stage, um2
     - 11,676
     - 10,551
   * - Setup at SS and hold at FF in the finish stage's own report, ps
     - 
     - +26.55, +2.31

::

   check_rules: clock roots clk, hclk, 861 leaf clusters, 45 trunk nets
   Trunk wire on M6 and M7 away from pins: 1898.7 um, near pins: 49.2 um
   FAIL check_rules: rule a 0, rule b 344, rule c 0

The trace finds 43 trunk nets of ``clk`` and 2 of ``hclk``: two level-5 branches had no loads and
were removed. Every one of the 344 pieces lies below M6. None is off a middle free track or beside
another shape, so the double spacing held wherever the trunk ran on M6 and M7. They fall into
three kinds, sorted by their distance to the net's own pins and to the supply shapes on M6 and M7:

.. list-table::
   :header-rows: 1

   * - Kind
     - Pieces and cuts
     - Cause
   * - Pin access
     - 271
     - The via stack between a buffer's pin and the nearest trunk track jogs on M2 to M5 up to
       0.7 um from the pin (221 within 0.4 um), past the check's reach of 256 nm. For example
       ``clk_htree_5_28_out`` reaches ``clk_htree_7_114/A`` through an M4 piece that ends 21 nm
       outside the reach.
   * - Track change
     - 51
     - A trunk wire moves from one M6 trunk track to the next through a 0.28 um M5 piece and two
       V5 cuts, away from any pin and any supply shape.
   * - Supply stack
     - 22
     - A supply stack's M6 piece lies on the free track beside the trunk track. The trunk may not
       pass it at single spacing, so it drops to M4 for about 0.4 um (``clk_feed_out`` at
       x = 68.0 um, y = 55.44 um, beside a VSS stack at y = 55.504 um).

The pin-access pieces belong to 66 of the 296 connected H-tree buffer pins. At one of them
(``clk_htree_7_114/A``) the trunk arrives on M6 on its own track and drops through a V5 0.3 um
beyond the pin, next to an M5 VSS strap. Yet only 35 of the 66 pins lie within 0.6 um of an M5
strap, about the share of all 296 (134), so the straps alone do not explain the jogs, and the
router's choice of access point was not traced further.

This is the fourth attempt at the trunk rule. It takes rule b from 10,261 to 344, and the trunk
now lies where the plan puts it, but the rule is not met. The next steps follow from the kinds
above: place each H-tree buffer so that its pins lie under a crossing of trunk tracks, keep the
trunk's track changes on M6 and M7, and block the trunk track segments beside the supply stacks'
M6 and M7 pieces during routing. Their effect has not been tried.

Sign-off of Y7 (W9)
-------------------

W9 was a whole ``signoff run`` on Y7's build with its own output folder. Its first attempt read
release 1.1's GDS, because make had not rebuilt the GDS after the finish stage (fixed in db6a9e6),
and failed LVS; it was stopped, the GDS was streamed again, and W9 was run once more::

   FAIL  clocks       14 of 16 items passed, 2165 s
           fail slew/func/TT: 98.433 ps (at most 60), u_extrap/buffer_pos[55]$_DFF_P_/CLK; 40 of 10437 pins over
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL gms (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - W6 (release 1.1)
     - W9 (Y7)
   * - Setup at SS, ps
     - +9.81
     - +26.55
   * - Hold at FF, TT and SS, ps
     - +2.17, +8.6, +17.1
     - +2.31, +7.9, +14.1
   * - Port skew of ``clk`` at SS, ps
     - 17.3
     - 18.3
   * - Cell area as sign-off measures it, um2
     - 9,765
     - 8,640
   * - Power, mW
     - 32.37
     - 28.47
   * - IR drop
     - 1.66%
     - 1.29%
   * - Wire length, um
     - 416,873
     - 381,300
   * - Mutants killed, all and control
     - 93%, 95%
     - 90%, 95%

The ``record`` check compares the run's figures with ``runs/signoff.csv``, which holds W6's; a
release run writes them again. The clock slew is a fault of the tree. The worst pin is driven by
``u_extrap/u_buffer_gate/u_icg``, an ``ICGx5`` whose ten registers lie far apart: the gate was not
split, because splitting went by count alone. A session on the finished database at TT with the
SS parasitics read 98.4 ps there too, and 128.1 ps at SS. It put the other pins over 60 ps
under four more leaf drivers of 15 registers each, a gate (``ICGx5``, 62.3 ps) and three leaf
buffers (``BUFx12f``, ``BUFx4f`` and ``BUFx2``, 60.5 to 67.2 ps), so the spread of a group
matters more than the size that the balance chose.

Groups within 10 um (Y11)
-------------------------

Y11 ran the tree stage of the flow after W9 on X2's placement, on 4 threads. Groups of registers
are now split until they are within 10 um, and the balance neither shrinks a leaf driver whose
clock pins exceed 55 ps at SS nor leaves one above 70 ps::

   Clock gates cloned: 1061
   Leaf drivers on clk: 1256, 129 of them buffers
   H-tree of clk: 7 levels, 1256 leaf drivers on 109 leaves
   Balance round 8 on clk: leaf drivers 1256, target 254.8 ps, -29.7 to +38.1 ps
   Balance: leaf drivers upsized for slew 1

The bound adds 404 leaf drivers, 11.5 to a leaf on average, so more leaves hand drivers on and
the spread after the balance grows from -19.4 to +24.4 ps (Y8) to -29.7 to +38.1 ps. The slew
pass found only one driver over 70 ps, but it works on placement estimates, which price the
register nets at M6, so it is a guard and not the check. Neither the clock slew nor the skew of
this tree has been measured on routed wires yet. The wider spread costs hold buffers: the repair
after the tree added 3,670, against Y8's 2,710, and ended at setup +30.62 ps at SS (30 ps
margin) and hold -0.83 ps at FF, in 10,549 um2 of cells.

Y11's global-route stage, on 8 threads, left no trunk net off M6 and M7 but read a wider skew
than Y8's before its repair::

   Trunk guides: 46 nets, 0 with guides below M6 away from their pins, 0 without guides
   clock_arrival clk ss pins 10340 min 228.0 max 297.2 mean 260.5 skew 69.2
   clock_arrival clk ff pins 10340 min 133.4 max 170.6 mean 153.4 skew 37.2

That is 69.2 ps at SS against Y8's 50.6 ps and the limit of 80 ps, so the 10 um bound as it
stands trades the slew fault for a skew margin of about 10 ps. A looser bound, or fewer handoffs
between leaves, must be weighed on routed wires before the release build. The repair of this
stage was not waited for.

Trunk routed first (R1 to R5, Y12 to Y16, W10)
-----------------------------------------------

Routed with every other net, the trunk kept 344 rule b pieces in Y7. Runs R1 to R4 routed the
trunk alone in detail on Y7's global route (the routing stage's ``5_2_grt.odb`` at d9fe791), with
every other net's guides removed, on 4 threads, and counted rule b on the result with
``scripts/check_rules.tcl``:

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk pass
     - Rule b
   * - R1
     - alone, no obstruction
     - 337
   * - R2
     - M1 to M5 closed outside 240 nm of every trunk pin; trunk tracks closed beside supply pieces
     - 51
   * - R3
     - as R2, with each window cut back where it meets another trunk net's window, 40 nm apart
     - 26
   * - R4
     - the trunk nets of even depth, then those of odd depth, in one session
     - stopped: the router did not read the second pass's obstructions

R1 shows that the other nets do not cause the pieces: the router makes them on its own. In R2 the
open areas of a buffer's input and output windows joined, and the router reached a pin through
the other net's window, which the rule does not count as the net's own. R3 cut the windows apart.
Of its 26 pieces, two groups are shorts into the obstructions that the router left after its
last iteration, at ``clk_htree_5_30/A`` and ``clk_htree_0_0/A``, whose windows it could not use,
and one is a track change through M4 and M5 inside another net's window (``clk_htree_3_5_out``
inside that of ``clk_htree_5_20/Y``).

The router reads the obstructions only when it first reads the design within a session, and pin
access reads it too. Y12 ran the routing stage with the trunk pass in the global route's session
(trial copy of Y11's tree on 8 threads), so the pass ran without its obstructions: rule b 336 on
the routed database. The detailed route of the other nets changed 1 of the 46 trunk nets, left 0
violations and 0 unrouted nets, and took 39 minutes. The flow now routes the trunk in a session
of its own (3c60e55).

Two passes by depth parity, each in a session of its own, were tried on Y12's global route. The
even pass left its 11 nets clean, but the odd pass held 65 to 71 violations and grew past 30 GB
in its third iteration, and was killed twice. It was dropped; its cause was not traced.

Y14 ran the routing stage of 3c60e55 from its trunk pass on, on Y12's global route (trial copy,
8 threads). The trunk pass left 2 router violations after its 20 iterations and took 10 minutes;
rule b counted 18 on its database. The detailed route of the other nets then left 0 violations
and 0 unrouted nets, changed 2 of the 46 trunk nets, and rule b counted 22 on the routed
database (Y12: 336)::

   Trunk: 46 nets, M6 and M7 1998.5 um, below M6 32.6 um with 0 pieces over 1.0 um, 0 pieces off the trunk tracks
   Rule a: 0 violations
   Rule b: 22 violations
   Rule c: 0 violations

The 22 lie on four nets, all below M6 and next to H-tree buffers, of the kinds that R3 left:

- ``clk_feed_out`` reaches ``clk_htree_0_0/A`` through M2 to M5 beside the buffer's output pin,
  where the trunk pass had shorted into its obstructions: the input's window holds no usable
  way up past the root's own H bar.
- ``clk_htree_3_5_out`` and ``clk_htree_3_1_out`` change M6 trunk tracks through M4 and M5
  inside the window of a level-5 buffer's output, whose net is another.
- ``clk_htree_3_7_out`` was rerouted by the detailed route of the other nets into the output
  window of ``clk_htree_5_30``.

R5 tried, on Y12's global route, to stop track changes below M6 by leaving M5 open only within
100 nm of each M6 trunk track inside a window. The router then kept 242 M5 spacing violations
against the obstructions, 254 violations in all after four iterations, and R5 was stopped. The
remaining pieces need each net's lower layers confined to its own windows, which the shared
obstructions of one pass cannot do.

Y16 routed the trunk of Y12's global route in two passes, each in a session of its own (trial
copy, 8 threads). The first pass routed the 11 trunk nets of even depth below their port with
only their own pin windows open, while the 35 of odd depth waited without guides; it left 1
router violation and took 4 minutes. The second routed the odd ones with every trunk window
open, as the one pass of Y14 did, and left 2 violations after 20 iterations in 11 minutes, at a
peak of 6.9 GB. The earlier two-pass attempt differed only in its second pass, which closed the
even nets' windows except round their wires, grown by 80 nm, and that is what held its 71
violations and its memory growth: a third trial of that second pass, with M1 left open at every
trunk pin and the zones on M2 to M5 only, held 71 violations from its third iteration on as well,
and was stopped. Which shapes those violations join was not traced. Rule b counted 8 on Y16's
trunk database, against Y14's 18, all on ``clk_feed_out``:

   clk_feed_out wire M2 (80.712 57.996 81.018 58.014) off M6 and M7, away from the net's pins

``clk_feed_out`` has odd depth, and it again reaches ``clk_htree_0_0/A`` through the window of the
root's output, whose net was routed in the first pass. The even nets' own pieces are all gone.

The detailed route of the other nets then ran on Y16's trunk (8 threads, 40 minutes of routing): 0
violations, 0 unrouted nets, 2 of the 46 trunk nets changed, and rule b 12 on the routed
database, over two nets::

   Rule a: 0 violations
   Rule b: 12 violations
   Rule c: 0 violations

Eight are ``clk_feed_out``'s at the root's input, as above. The other four are
``clk_htree_3_7_out``'s, which the detailed route of the other nets moved into the output window
of ``clk_htree_5_30``, as it did in Y14. The flow routes the trunk so from the commit that follows
this record. What is left: the root's input needs a way up within its own window, and the
detailed route of the other nets must leave the trunk where the passes put it.

A whole window for the buffer's input (Y17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In Y16's odd pass the router left a short into the obstructions at ``clk_htree_0_0/A`` and, in
the detailed route that followed, reached the pin through the root's output window. The input
pin spans 56 nm (x 80.478 to 80.534 um) and the output pin 644 nm (80.770 to 81.414 um). Cut
halfway, the input's window ran from 80.238 to 80.632 um, and a VDD stripe on M5 fills 80.256 to
80.472 um of it, which left about 160 nm of M5 for the via stack from the M7 trunk track at
80.528 um down to the pin, at the stripe's spacing on one side and the obstruction's on the
other. ``clk_htree_5_30/A``, where Y16's pass left a spacing violation against VSS on M5 and the
detailed route then moved ``clk_htree_3_7_out``, is the same cell beside a supply stripe.

The windows are now cut by pin length (b9ea6b4): a short pin beside a long one keeps its whole
window of 240 nm, and the long pin's window starts 40 nm beyond it, as long as 240 nm of the long
pin stays outside; otherwise both windows are cut halfway, as before. At the root the input's
window now reaches 80.774 um and the output's starts at 80.814 um.

Y17 ran the two trunk passes of b9ea6b4 and its detailed route on Y12's global route (trial
copy, 8 threads; the route stage's summary failed for want of the global route's report, which
the trial did not make, after the routed database was written):

.. list-table::
   :header-rows: 1

   * - Step
     - Router violations
     - Time
     - Rule b on its database
   * - Even pass, 11 nets
     - 0 after 6 iterations
     - 4 minutes
     - 35, the 35 odd nets not yet routed
   * - Odd pass, 35 nets
     - 0 after 3 iterations (361 in the first)
     - 6 minutes, 6.8 GB peak
     - 0
   * - Detailed route of the other nets
     - 0, 0 unrouted nets
     - 38 minutes, 10.2 GB peak
     - 0

::

   Detailed route: clk_htree_5_12_out was changed after the trunk passes
   Detailed route: changed 1 of 46 trunk nets
   Trunk: 46 nets, M6 and M7 2001.9 um, below M6 32.1 um with 0 pieces over 1.0 um, 0 pieces off the trunk tracks
   Rule b: 0 violations
   RULES CLEAN

The detailed route changed one trunk net, within the rule. Rules a, b and c are 0 on Y17's routed
database. This is a trial on Y12's global route, not a release: the flow's own global route, with
the repair's slew margin of 35%, differs from Y12's.

The release build X3 then ran the whole flow of b9ea6b4 from an empty folder. Both of its trunk
passes ended with 0 router violations, its detailed route changed none of the 46 trunk nets, and
the rule report of its finished database counted rules a, b and c at 0 (``runs/release_1_2.rst``).

Groups within 20 um (Y13)
~~~~~~~~~~~~~~~~~~~~~~~~~

Y13 ran the tree and global-route stages of Y11 with groups split until they lie within 20 um
(trial copy, 3 and 4 threads): 947 leaf drivers on 106 leaves, a spread of -22.8 to +27.2 ps at
SS on placement estimates, 3,321 hold buffers after the tree and 2,011 on the global routes. Its
global routes read ``clk`` at 54.0 ps of skew at SS and 27.5 ps at FF, against Y11's 69.2 and
37.2 ps. A separate session timed the clock pins at TT on each trial's global routes, after
routing them globally again with the stage's settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst clock pin at TT on the global routes
     - Pins over 60 ps
     - Sign-off on the routed layout
   * - Y10 (no bound)
     - 78.3 ps, ``u_extrap/u_buffer_gate/u_icg``
     - 38
     - W9 (Y7, the same kind of tree): 98.4 ps, 40 pins
   * - Y11 (10 um)
     - 44.6 ps
     - 0
     - W10 (Y12): 45.12 ps
   * - Y13 (20 um)
     - 51.5 ps, ``clk_leaf_15``
     - 0
     - not routed

The 20 um bound may hold the clock slew with less skew, but it was not routed, so the flow keeps
10 um.

Sign-off of Y12 (W10)
~~~~~~~~~~~~~~~~~~~~~

Y12's routed database went through the ECO, the finish stage, the GDS and the views in the
development build (``make`` with the earlier stages held), and W10 ran a whole ``signoff run`` on
it with its own output folder, on 4 threads::

   PASS  clocks       16 of 16 items passed, 2380 s
   FAIL  electrical   7 of 13 items passed, 769 s
           fail slew/func/SS: 24 pins over; worst u_calo_write/u_port_gate/u_icg_clone29/SE 0.35 ns (at most 0.32), ...
           fail slew/func/FF: 26 pins over; worst u_calo_write/u_port_gate/u_icg_clone29/SE 0.3615 ns (at most 0.32), ...
   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL gms (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - W9 (Y7)
     - W10 (Y12)
   * - Clock slew, ps (limit 60)
     - 98.4 at TT
     - 45.12
   * - Sign-off's clock skew and port skew figures, ps (port bar 49.9)
     - 54.6, 18.3
     - 57.2, 29.4
   * - Setup at SS, ps
     - +26.55
     - +31.60
   * - Hold at FF, TT and SS, ps
     - +2.31, +7.9, +14.1
     - +2.59, +9.06, +18.43
   * - Power, IR drop
     - 28.47 mW, 1.29%
     - 29.24 mW, 1.35%
   * - Cell area, wire length
     - 8,640 um2, 381,298 um
     - 8,779 um2, 382,581 um
   * - DRC, LVS
     - pass (16,907 stock markers)
     - pass (16,269 stock markers)

The groups within 10 um end the clock slew fault: the worst clock pin is 45.12 ps. Sign-off's
clock skew figure is 57.2 ps, below the 69.2 ps that the global routes read at SS; the core skew
check of ``make checks`` was not run on Y12. The new fault
is signal slew on the scan enable of the gate clones of ``u_calo_write``: each clone of
``u_port_gate`` and ``u_write_gate`` takes the original's SE net, and one such net has 48 pins over
46 um by 22 um behind a ``BUFx16f``. The global-route repair keeps slew a fifth below the limit,
but these nets read up to 41% more once routed. The record check fails because the figures differ
from W6's.

Slew margin of the global-route repair (Y15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Y15 ran the global-route stage on Y11's tree with the repair keeping slew 35% under the limit in
place of a fifth, then the routing stage of 3c60e55 (trial copy, 4 and 8 threads). The repair
inserted 46 buffers in 24 nets for slew, against Y11's 4 in 2, and 1,919 hold buffers; it ended
at setup +40.35 ps at SS and hold -0.28 ps at FF on the global routes (Y11: +40.44 and +3.30).
Routing left 0 violations and 0 unrouted nets. A separate session extracted the routed layout
with the flow's rules and reported the slew violators at SS and FF: none, where the same script
listed 26 pins up to 363.6 ps on Y12's routed layout (sign-off W10: 361.5 ps). The flow keeps 35%
(50437b2). Y15's one trunk pass of 3c60e55 on its own global route left rule b at 44 on the
routed layout, over six nets; the ECO, the finish stage and sign-off were not run on it.
