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
