Privas-GMS plan
===============

Privas-GMS is one flat block, ``gms``, closed on ASAP7 at 1.002 GHz (period 0.998 ns). The behaviour at
the ports is in the interface document. This plan gives the units, the pipeline that meets the
interface's fixed timing, the memories, the clocks and resets, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``gms_input``
     - Port registers of the three muon streams, framing check, sector count, crossing start and tag
   * - ``gms_rank``
     - Quality remap and 13-bit sort key for the nine candidates of a sector
   * - ``gms_scale``
     - Overlap and endcap local phi to the global unit, by shift and add
   * - ``gms_cancel``
     - Window comparators in the sector and against the previous sector; drop decisions
   * - ``gms_sort9``
     - Sorting network on the nine candidates of a sector, best eight kept, four stages
   * - ``gms_merge8``
     - Merges two sorted lists of eight into the best eight, two stages
   * - ``gms_merge_sched``
     - Static schedule of the eleven merges of a crossing on ``NUM_MERGE`` units, list buffer
   * - ``gms_extrap``
     - Table lookups, vertex eta and phi, global phi
   * - ``gms_iso``
     - Bank reads, window sums, thresholds, slot checks
   * - ``gms_calo_write``
     - Calorimeter port registers, beat order check, bank writes, slot flags
   * - ``gms_out``
     - Output muon words, two per cycle
   * - ``gms_readout``
     - Two register stages of the readout bus
   * - ``gms_ahb``
     - AHB-Lite slave and the ``hclk`` registers
   * - ``gms_bridge``
     - Four-phase request and acknowledge between ``hclk`` and ``clk``
   * - ``gms_config``
     - Pending and active configuration, status, table access from the bridge
   * - ``gms_clock_gate``, ``gms_sync``, ``gms_reset_sync``, ``gms_table_ram``, ``gms_calo_bank``
     - Wrappers of the clock gate cell, synchronizers and memories

Pipeline
--------

Edges are counted from edge 0, which samples the accepted ``mu_first``. Sector *s* is sampled at edge *s*.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Edge
     - Note
   * - Port registers
     - *s*
     - ``gms_input``
   * - Framing, crossing start
     - *s* + 1
     - the active configuration is copied at edge 1
   * - Rank and scaling
     - *s* + 2
     - 
   * - Cancellation
     - *s* + 3 to *s* + 5
     - the sector waits for the next sector's comparisons; sector 0 is presented again after sector 11
   * - Sort
     - four stages
     - lists leave in the order of sectors 1 to 11, then 0
   * - Merge
     - two stages a merge
     - eleven merges, the last result registered at edge 28
   * - Extrapolation
     - 29 + *i* to 31 + *i*
     - muon *i* addresses both tables at edge 30 + *i*
   * - Isolation
     - 33 + 2 *i*, 34 + 2 *i*
     - bank reads of muon *i*
   * - Output
     - 51 to 54
     - pairs in cycles 52 to 55

Merge schedule
~~~~~~~~~~~~~~

Sorted lists L0 to L11 arrive one a cycle. A merge whose inputs are both registered by edge *x* gives its
result at edge *x* + 2. The reduction tree is fixed: six first-level merges of L0 and L1, L2 and L3, and
so on; N0 of the first two results, N1 of the next two and N2 of the last two; P of N0 and N1; the final
merge of P and N2. With the first list at edge *a*, the last list's path L11, (L10, L11), N2, final ends
at edge *a* + 17, whatever ``NUM_MERGE`` is, and eleven merges need at most one issue a cycle on one unit.
A larger ``NUM_MERGE`` spreads the same merges over more units and changes area, not timing.

Unit interfaces
~~~~~~~~~~~~~~~

Every internal signal below is a register output unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - From, to
     - Meaning
   * - ``crossing_start``
     - input, config
     - combinational, high in cycle 1 of an accepted crossing; the active set is copied at edge 1 when
       ``COMMIT.PENDING`` is 1
   * - ``crossing_tag[1:0]``
     - input, config
     - 0, 1, 2, 0, ... for successive accepted crossings, valid with ``crossing_start``
   * - ``mu_frame_error``
     - input, config
     - one-cycle pulse for each muon framing error
   * - ``frame_bx[11:0]``, ``frame_tag[1:0]``, ``frame_keep``
     - input, merge_sched
     - the current crossing's ``mu_bx``, tag and not-dropped flag, held until the next crossing starts;
       the merge schedule samples them at edge 22
   * - ``cfg_qremap[63:0]``, ``cfg_qmin[3:0]``, ``cfg_cancel_eta[5:0]``, ``cfg_cancel_phi[5:0]``
     - config, rank and cancel
     - active set, changed only at edge 1 of a crossing
   * - ``final_valid``
     - merge_sched, extrap
     - high in cycle 29 of every accepted crossing
   * - ``final_keep``
     - merge_sched, extrap
     - the crossing was not dropped
   * - ``final_bx[11:0]``, ``final_tag[1:0]``
     - merge_sched, extrap
     - the crossing's ``mu_bx`` and tag
   * - ``final_cand[383:0]``
     - merge_sched, extrap
     - muon *i* as received in bits [48 *i* + 47 : 48 *i*]
   * - ``final_key[103:0]``
     - merge_sched, extrap
     - sort key of muon *i* in bits [13 *i* + 12 : 13 *i*], 0 for empty
   * - ``final_pos[63:0]``
     - merge_sched, extrap
     - position of muon *i*
   * - ``final_sphi[79:0]``
     - merge_sched, extrap
     - scaled phi of muon *i*, signed 10 bits

Conventions in the RTL
~~~~~~~~~~~~~~~~~~~~~~

``clk`` domain logic uses the active-high synchronous reset ``rst`` from the reset distribution
register. Control registers (valid bits, counters, state) are reset and are never behind a clock gate.
Data registers are not reset and sit behind ``gms_clock_gate``, enabled by their stage valid, with the
test enable on ``scan_en``. ``scan_en`` also forces every memory enable off.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instance
     - Kit cell
     - Use
   * - ``u_extrap/u_eta_table``, ``u_extrap/u_phi_table``
     - ``fakeram7_256x32``, 8.36 x 42.0 um
     - One port. Eight lookups a crossing at edges 30 to 37; a bridge access takes any other cycle.
   * - ``u_iso/u_bank0`` to ``u_bank3``
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - Write port: one word a beat in each bank. Read port: 16 reads a crossing at edges 33 to 48.
       Address {slot, row group, segment}.

Each memory clock is gated by its access, and the bank's read and write clocks are gated apart.
``scan_en`` forces every memory enable off. The kit gives the memories a typical timing view only, so
they carry a 10% derate in every corner. Their simulation models are the project's own, because the
kit's register file model has other ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Domain
   * - ``clk``
     - 0.998 ns
     - 10 ns
     - everything but the bus slave
   * - ``hclk``
     - 5.0 ns
     - 10 ns
     - ``gms_ahb`` and the bus half of ``gms_bridge``

The clocks are asynchronous in functional mode. Every signal between them passes the bridge: a
four-phase request and acknowledge, each through a two-stage ``gms_sync``, with the address and data
registers held stable while the request is up. The constraints bound each crossing by a maximum delay of
one period of the faster clock.

``rst_n`` passes ``gms_reset_sync``, two stages and one distribution register, and is then a
synchronous reset of the control registers. ``hresetn`` is timed on ``hclk`` and needs no synchronizer,
because AHB-Lite releases it in step with the clock. ``BRIDGE.CORE_RESET`` is the core reset
synchronized into the ``hclk`` domain.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``gms_clock_gate``, one on each pipeline register
bank, enabled by its stage valid, with the test enable on ``scan_en``. The readout stages are not gated.

Floorplan
---------

The outline is 1.4 wide to 1 tall and was sized at the RTL freeze from the synthesized netlist.
The core holds the cell area, without the padding of the yield rules, and the six macros at 48%
utilization. A margin of two rows above and below the core and ten sites on each side keeps the
pins clear of the supply straps. For the netlist of run S3 (7,024.1 um2 of cells and 1,825.8 um2 of
macros once logic that drives nothing is removed), this gave a core of 160.704 x 114.480 um and a
die of 161.784 x 115.560 um, at 48.10% utilization. ``flow/floorplan.tcl`` keeps this outline,
which the chip's floorplan holds. The sector mask, which joined the RTL after the freeze, adds
132.6 um2 of cells (7,156.7 um2 in run N1), so the core is now 48.82% full.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - Muon streams, on M4, spread over the whole edge
   * - North
     - Calorimeter stream on M5: control east of the readout band, then each bank's 64 data bits above
       that bank; ``ro_out``
   * - East
     - Sorted muons, on M4, spread over the whole edge
   * - South
     - ``ro_in``, ``clk`` and ``rst_n`` beside the band, the AHB-Lite port east of it, scan ports west
       of it, all on M5

The data flow runs west to east, so the sorter (input, rank, cancellation, sort and merge) lies west
of the readout band and the extrapolation, isolation and output units east of it. The band's x is
chosen so that both sides have the same density, then moved west until the bank pairs fit east of
it. Bit *n* of ``ro_in`` and ``ro_out`` share one x, two M5 tracks apart. The first register stage of
the bus is confined to a region at the south end of the band and the second to one at the north end,
so that the wire across the block runs a full cycle from register to register.

The four banks sit flush with the north edge of the core, under the calorimeter pins, and the two
tables flush with the south edge, between the AHB-Lite pins and the east edge. Each pair is mirrored
(``MY`` and ``R0``) so that the pin edges of both macros face one channel, which gives room for
the write and read buffers and about five hold buffers on each input. A bank channel is 20 um wide,
because 420 pins in a 10 um channel overflowed global routing (run R4), and a table channel 10 um. Rows stop 1 um beside and two
rows above and below each macro. Tap cells are placed every 25 um, and every point of a row lies
within 30 um of a tap.

Yield rules
~~~~~~~~~~~

``flow/setup_rules.tcl`` applies the three rules over the kit at run time, in every stage:

- Every fourth M6 and M7 track (phase 0 of 4) is reserved for the chip. The track grid omits it, and an
  obstruction of minimum wire width covers it, so that every shape of the block keeps minimum spacing
  to a chip wire there.
- The clock trunk takes the middle one of the three free tracks (phase 2). Signal wires stay off
  the free tracks on each side of a trunk wire (phases 1 and 3), so that a chip net on the next
  reserved track is still two pitches from the trunk and the trunk keeps double spacing on both sides.
- Every cell with five or more signal pins (273 masters, scan flops, full adders and compound gates
  among them) gets one empty site on each side.

Power grid
~~~~~~~~~~

The rails on M1 and M2 are joined to vertical M5 straps, 0.216 um wide, with each net every 8.192 um.
These join an M8 and M9 mesh of 1.6 um straps, with each net every 5.4 um on M8 and every 10.8 um on
M9. On every layer the two nets alternate. The M9 straps are the block's supply pins. M6 and M7 carry no wide supply shape, because it would break
spacing to a reserved track. Each crossing of an M5 and an M8 strap of one net gets one stack of
single cuts with short minimum-width M6 and M7 pieces on phase 1 or 3 tracks. A macro grid of M5
straps reaches the macros' M4 supply pins.

Each bank is taken to draw 4 mW and each table 1.5 mW at the workload. Liberty gives the fake
macros only their clock-pin and input energies and a leakage of 0.129 mW, which come to 0.835 to
0.843 mW for a bank and 0.307 mW for a table in the workload of run W1. Sign-off adds the rest as
a constant for each macro (``power.macro_mw``): 4 - 0.839 = 3.16 mW for a bank and
1.5 - 0.307 = 1.19 mW for a table. With these, run P1 gives 3.995 to 4.003 mW a bank, 1.497 mW a
table and 31.8 mW for the block.

The macro grid is sized by the stacks. At 0.63 V a bank draws 6.35 mA, and the drop limit of 2.5%
leaves 15.75 mV. One stack of single cuts measures 28.2 ohm (11.8 ohm for the V5 cut and 8.2 ohm
each for V6 and V7, the kit's values, which sign-off also uses), while the bank's M4 pins, its 176
M4 to M5 vias on each net, the macro straps and the M8 straps add only about 1 mV (run P1). With
3 mV set aside for these and for the mesh, a bank needs 28.2 x 6.35 / 12.75 = 14 stacks on each
net, and a table (2.38 mA) needs 6. Four straps of each net cross every macro, 2 um apart, and
each meets an M8 strap of its net every 5.4 um. A bank therefore gets 24 stacks on each net,
which carry 0.26 mA each and drop about 7.5 mV, and it still meets the limit with one strap lost.
A table gets 32. The power grid stage stops when a macro has fewer stacks on a net than it needs.

Two settings keep every strap in place. pdngen runs without its trim step, which would cut each
M8 strap back to its outermost M9 via. The last VSS M9 strap ends 7 um from the east edge, so the
trim left bank 3 with 6 VSS stacks and a drop of 4.45% (run I1). The macro straps start 0.6 um
inside each macro, because banks 1 and 2 stand 0.68 um apart and pdngen drops a strap that comes
within reach of the neighbouring macro's halo. With both settings, sign-off measures 7.7 to
7.9 mV (1.1%) at every bank on each net at its 0.7 V supply (run I2, an estimate, because it
rests on the kit's fake SRAM abstracts).

Clock tree
~~~~~~~~~~

Each clock is an H-tree that ends in leaf drivers, with no other level between them. A leaf
driver is a clock gate, a leaf buffer for a group of ungated registers, or the gate of an SRAM
clock pin, and it drives its registers or its SRAM pin directly. The tree is built by
``flow/cts.tcl`` from the placed netlist, without the tool's tree builder.

Leaf drivers
^^^^^^^^^^^^

A clock gate of more than 16 registers, or of registers more than 10 um apart, is cloned once for
every group of at most 16 registers within 10 um of each other, and the clones share the enable
and the test enable. The registers on a clock port with no gate are grouped the same way, and
each group gets a leaf buffer. The 10 um bound keeps the clock slew at the registers under the
limit of 60 ps at TT: grouped by count alone, a gate of ten registers spread along the die drove
them at 98.4 ps (run W9).
Every leaf driver is placed at the centre of the clock pins that it drives and sized by their
number (``ICGx1`` to ``ICGx5``, ``BUFx2`` or ``BUFx3``). An SRAM clock pin (25 fF) counts as 40
register clock pins, so each SRAM gate starts as an ``ICGx5``. Because every gate is a leaf
driver, its enable has the same time as a register's data less one gate delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates (Y7, Y11)
     - Leaf buffers (Y7, Y11)
     - Registers
     - SRAM clock pins
   * - ``clk``
     - 788, 1,127
     - 64, 129
     - 10,334
     - 10
   * - ``hclk``
     - 8, 9
     - 1, 1
     - 102
     - 0

Runs Y7 and earlier grouped by count alone. The figures of the depth and the balance below are
Y7's and were not measured again with the bound.

H-tree
^^^^^^

``clk`` enters on the south edge beside the band. A ``BUFx12f`` at the pin drives the wire to
the root at the centre of the core. Seven levels then halve the core, each across its longer
side, into 128 regions of 10.0 by 14.3 um. A buffer sits at the centre of every second level
(levels 1, 3, 5 and 7), so each buffer above the leaves drives an H of four buffers one quarter
of its region away, and all leaves lie at the same wire length from the root. Each leaf buffer
drives the leaf drivers of its own region.

The depth follows from the loads. The 852 leaf drivers of ``clk`` spread over the 16,600 um2 of
core outside the macros, one to every 19.5 um2. At six levels a leaf region of 20.1 by 14.3 um
held 14.2 leaf drivers on average and up to 29 where registers are dense, with leaf nets of
27 um half-perimeter on average and up to 42 um. Its latest leaf drivers came 18 to 27 ps after
the mean on the global routes, most of them on leaves of 22 to 29 drivers with a ``BUFx16f`` or
``BUFx24`` (run Y4). At seven levels a leaf holds 3 to 16 leaf drivers, 8.0 on average, its net spans 18 um
on average and 36 um at most, and ``BUFx2`` to ``BUFx12f`` cover every leaf (run Y7). An eighth
level would give 256 leaves of three or four drivers, twice the leaf buffers and 42 more trunk
nets.

A leaf with fewer than three leaf drivers hands them to the nearest leaf with more, and a leaf
with more than 16 hands its farthest ones to the nearest leaf with room, so that no leaf is early
at its smallest size or late at its largest. Leaves without loads are removed, and buffers that fall in a macro or its halo move
sideways out of it.

``hclk`` has only nine leaf drivers, around the AHB-Lite port. A ``BUFx12f`` at its pin drives the
root at the centre of those drivers, and the root drives all nine directly.

Balance
^^^^^^^

The leaf drivers are balanced by size, never by added buffers. After the tree is built, the
mean clock arrival at SS of each leaf driver's registers or SRAM pin is taken against the median
of its clock. Clock wires are estimated at M6's resistance and capacitance. The nets below the
leaves are routed as signals at about four times M6's resistance, but estimated so the tree read
50 ps slower than on its global routes, drew 1,300 more hold buffers and kept the same skew (runs
Y6, Y7). A leaf whose drivers are early on average
is made one size smaller, and a late one one size larger. A leaf driver early or late against
the rest of its leaf is resized the same way. Up to eight rounds are run, no cell is resized
back, and no gate goes more than one size below the size that its load gave it, to keep the
clock slew limit. A leaf driver whose clock pins exceed 55 ps at SS is not made smaller, and one
over 70 ps is made larger, since SS reads about 1.3 times TT (run W9). On placement estimates this leaves the leaf drivers within about 25 ps of
the median, and the global routes spread ``clk`` over about 50 ps at SS (runs Y6 to Y8), within
the core skew limit of 80 ps. Four more rounds on the global routes narrowed that only to 48.5 ps
(run Y9) and cost 5 ps of setup before the repair, so they are not run. The
global-route stage reports every clock's arrival at SS and FF, and ``make checks`` measures the
core skew on the extracted layout. The expected figures, from the global routes of run Y7, are
these:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean insertion delay of ``clk``, ps
     - 261.2
     - 153.0
   * - Core skew of ``clk``, ps (limit 80)
     - 51.1
     - 35.7
   * - Mean insertion delay of ``hclk``, ps
     - 107.9
     - 59.8
   * - Skew of ``hclk``, ps
     - 9.8
     - 5.7

The release build (run X3), whose groups lie within 10 um, read ``clk`` on its global routes at a
mean of 260.5 ps at SS and 153.4 ps at FF with a spread of 69.2 and 37.2 ps, and ``hclk`` at 109.3
and 60.6 ps with 12.9 and 7.4 ps. On its extracted layout ``make checks`` measured a core skew of
61.0 ps at SS and 41.5 ps at FF, within the 80 ps limit.

Trunk
^^^^^

The yield rule takes as trunk every clock net from the pin down to the input of the last buffer
above a leaf cluster, the registers, latches or SRAM pin on one clock net. A leaf buffer of
ungated registers is the last buffer above them, so the H-tree's leaf net that reaches its input
is trunk. A clock gate is not a buffer, so above a gated cluster the last buffer is the H-tree's
leaf, and the trunk stops at that leaf's input. The flow (``flow/trunk.tcl``) and the rule report
trace the trunk in the netlist the same way. With this tree the trunk is the H-tree down to the
inputs of its leaves, 45 nets of ``clk`` (the port, the feed, the root's T and the Hs of levels 1,
3 and 5) and 2 of ``hclk``, fewer where a branch without loads is removed, together with every
leaf net of the H-tree that reaches a leaf buffer and the root net of ``hclk``, which reaches two.
In run N1 the 107 leaf buffers of ``clk`` hang on 34 of its 128 leaf nets, and the trunk has 82
nets: 79 of ``clk`` and 3 of ``hclk``. Only the leaf nets of the H-tree that reach clock gates and SRAM gates alone, and
the nets from the leaf drivers to the registers, are not trunk, and they are routed as signals.

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan, and sixteen chains of near-equal length
are stitched by location after global placement. Chains 0 to 14 hold ``clk`` flops only. Chain 15
starts with the ``hclk`` flops and goes on through the lockup latch ``scan_lockup_15`` into ``clk``
flops, because the fabric flops alone would make a chain a quarter as long as the others. The ASAP7
scan flop has only an inverted output, so a chain inverts at every flop it passes. ``scan_en`` forces
every memory enable off. No chain may end on the first stage of a synchronizer.

Routing and timing repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7. For global routing, a clock is defined on ``clk`` and ``hclk``
whose network stops at the cells below the trunk, so that the router takes the trunk, and only the
trunk, as its clock nets, on M6 and M7 with double spacing (``flow/trunk.tcl``). Both the repair and the
routing stage route that way. After each global route the trunk nets whose guides leave M6 and
M7 away from their pins are counted, and detailed routing starts only from a global route without
overflow and without such a net.

The trunk is routed in detail first, alone, in three passes of their own (``flow/route_trunk.tcl``
and ``flow/trunk_route.tcl``). Routed with every other net, or alone without help, it kept over
300 pieces that the rule does not allow, nearly all of them below M6 (runs Y7 and R1 in the
clock tree run record): via stacks that jog past the reach of their pin, track changes through
M5, and drops under supply stacks. For the trunk's passes every other net's guides are set aside,
and temporary obstructions leave the trunk only the shapes that the rule allows:

- M1 to M5 are closed except within 240 nm of each open trunk pin, 16 nm inside the rule's reach
  of 256 nm. Where the windows of two trunk pins overlap, a short pin beside a long one, such as a
  buffer's input beside its output, keeps its whole window, and the long pin's window starts
  40 nm beyond it, as long as 240 nm of the long pin stays outside; otherwise each window is cut
  back to 20 nm short of the line halfway between the pins. Halved, the window of the root's
  input was too narrow beside a supply stripe for a stack of vias (run Y16). Two pins of one net
  are cut apart as well, since the router otherwise joined clock gates in neighbouring rows on M2
  or M3 (run N1).
- On M6 and M7, each trunk track beside a supply stack's piece is closed for 100 nm past the
  piece's ends, since the trunk may not pass it at single spacing.

A buffer's input and output belong to two trunk nets one level apart, and the rule counts a
piece only against its own net's pins. The first pass therefore routes the H-tree's nets of even
depth below their port with only their own windows open, while the rest wait without guides, and
the second routes the odd ones with the H-tree's windows open. In one pass with every window
open, the router reached some pins through the window of the buffer's other pin (run Y14). The
third routes the leaf level, the nets that reach leaf buffers, with every trunk window open. With
the leaf level in the first two passes, H-tree nets dove under leaf wires on M5 through the
windows of leaf pins beside the H-tree's buffers (run N2c); routed last, leaf nets can still dive
under each other's wires (run N3). The obstructions are removed, the guides put back, and the database written after each
pass. The router reads obstructions only when it first reads the design, so each pass has a
session of its own, apart from the global route, whose pin access reads the design first (run
Y12 lost its obstructions so), and from the routing of the other nets
(``flow/route_detail.tcl``), which routes them around the finished trunk and reports how many
trunk nets it changed.

Signal wires are estimated at 50.4 ohm/um and 0.186 fF/um, the totals of the extracted signal nets
of run F1 over their placement estimate (run L1). The platform's layer values, weighted by the
layers that the router used, gave 32.5 ohm/um and 0.172 fF/um and left 70 ps of setup to be lost
between the tree and extraction. Placement repairs setup with a 20 ps margin and the tree stage
with 30 ps.

The block is then routed globally once for repair alone (``flow/grt.tcl``). Slew, setup and hold
are repaired on the global routes' parasitics, setup with a 40 ps margin, which covers the loss
from global route to extraction on all but one of the 200 worst endpoints of run L1 (27.6 ps mean,
46.5 ps worst), slew to 35% under the limit, and hold at FF with 8 ps. With a fifth under the
limit, the scan enable nets of the split clock gates (one of them 48 pins over 46 um by 22 um)
routed 41% above the aim and over the limit (run W10); with 35% none was over (run Y15). Run E4 read hold 4.7 ps worse on the extracted routes than
G1 had on the global routes, so the 3 ps of G1 was short. The routing stage routes the repaired
block again from a fresh global route.

The routed block is extracted and repaired once more by threshold swaps alone (``flow/eco.tcl``).
The three flavours of a cell share one layout, pins included, so a swap leaves every wire and
spacing as the router drew it, and the stage checks each swap's pin shapes. A setup swap is kept
only where every hold path through the cell keeps 1 ps at FF. Next, the driver of each net with a
pin over 95% of the 320 ps slew limit at SS is made faster, where hold allows.

Hold is repaired last, in a session that loads FF alone and reads the parasitics before the
constraints, because the port budgets count from the mean clock arrival and a session with both
corners loaded places that arrival elsewhere (run E7). Each endpoint under 2 ps first tries its
data cells, launching register included, in a slower flavour, then the cells of the capturing
clock's own branch in a faster one and the launching branch's in a slower one. A clock cell is kept
only if hold to or from every register below it keeps the margin. A session with SS alone then
keeps only the hold swaps under which setup keeps 2 ps and no driven pin exceeds 304 ps. SLVT cells are held under 28%. The stage stops unless the detailed
router left no violation and every net has its wire. New or resized cells would need the detailed
router again, which on this block reroutes every net instead of the changed ones.

Sector mask ECO
---------------

This section describes release 1.3, whose ECO scripts and make rules run at commit 1981bbe. From
release 1.4 the RTL holds the mask, which the interface document defines (Sector mask).

Release 1.3 is release 1.2 with the sector mask, added as a functional ECO on release 1.2's routed
database. Everything that the ECO adds lies in ``eco/``, and its sign-off configuration is
``signoff/gms_mask.toml``. With every mask bit 0 the block behaved exactly as release 1.2, whose
bench passed unchanged on the patched RTL.

Starting point
~~~~~~~~~~~~~~

The ECO starts from release 1.2's final database, after fill (``build/gms/6_final.odb``). This is
the database that release 1.2 signed off and handed over, and sign-off's ``[frozen]`` table
compares the ECO's layout with it cell by cell and wire by wire. Started before fill, the ECO's
layout would have 263,039 more filler cells than release 1.2's. The ECO removes the filler first,
and the finishing step fills every gap again. A filler cell keeps its name where its gap is
unchanged, since the names follow the row and the site, so only the filler at the new cells' sites
is removed for good. Sign-off's frozen placement leaves filler out: run W13 found no filler cell
among its changes, so the ``[frozen]`` table excepts only the new registers.

Two netlists
~~~~~~~~~~~~

``eco/rtl.patch`` is the change as RTL. ``make`` applies it to a copy of the RTL under
``build/mask/src`` and synthesizes that copy with release 1.2's settings, and the result is the
reference netlist against which sign-off proves equivalence. The bench and the model are patched
the same way (``eco/bench.patch``).

``eco/mask_logic.v`` is the same change as a gate patch, written against release 1.2's nets and
mapped to the kit's cells by ``eco/mask_logic.tcl``. The release's registers have only QN, so the
patch reads inverted register outputs where it taps them.

- The slave decodes the three mask words as ``QREMAP_LO``'s word, since the patch forces
  ``haddr[5:2]`` to 0 at the decode's inputs alone when the address is a mask word. The address that
  the slave passes to the bridge still comes from the port. The slave then accepts the mask words as
  it accepts any register of the pending set.
- The 36 pending mask registers are written from the bridge's core-side registers (``take_write``,
  ``take_address``, ``take_write_data``) and read back by an OR gate at the D pin of each of the 12
  low bits of the configuration's read data. No other register decodes a mask word, so the old read
  data is 0 there.
- The 36 active mask registers load the pending ones when ``crossing_start`` and ``commit_pending``
  are both high, as the rest of the active set does.
- An AND gate at the D pin of each of the 117 rank key registers clears the key when the frame's
  sector (the input stage's sector register) is masked in that candidate's track finder.

Size
~~~~

The synthesis of the patched RTL (run K0, ``make mask-synth``) has 706 more cells than release
1.2's in the three modules that the patch changes (``gms_config`` +419, ``gms_rank`` +295,
``gms_ahb`` -8) and 87.8 um2 more cell area. The gate patch maps to 499 cells, 72 of them registers
(run K1). It needs fewer than the synthesis, because it reuses the release's decode and read
multiplexer, though it spends a gate on each key register where synthesis folds the mask into the
quality cut. Repair adds buffers for slew and hold: 78 and 30 in run K5, which makes 607 cells.
Since the insertion keeps every new cell's M2 clear of the release's wires and room for via pads
at its pins (runs K17 to K25), the cells stand farther from what they join, and repair added 185
and 28, which made 712 (K25 on X3, the same on X4), over the goal below. Most of those slew
buffers lay on the nets of active masks that found a leaf only by the configuration registers.
With up to eight new registers a leaf (see Clocks) the repair adds 116 and 28, which makes 643
(K30c, K31), and sign-off counts 643 cells added (W16).
The ECO's targets follow from the synthesized size:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Goal
     - Derivation
   * - Cells added
     - 706 at most
     - The synthesized size of the patch. The gate patch and its repair must not exceed it.
   * - Cells moved
     - 0
     - No cell of release 1.2 moves, resizes or changes its master.
   * - Nets rerouted
     - 1,000 at most
     - One new net for each added cell (706), and the release's nets whose pins the patch changes,
       which the insertion counts: 232 in run K4 (117 key and 12 read-data inputs, the decode
       inputs and address taps, the bridge, reset, commit, sector and scan enable taps, 31 clock
       leaves and 16 scan links), with 62 to spare.

Placement
~~~~~~~~~

Every cell of release 1.2 stays where it is. Every new cell is put on free sites by a map of the
rows in which a cell, a blockage and the padding site beside a padded cell are taken
(``eco/mask_sites.tcl``), so that no new cell takes the empty site of an existing cell. A new cell
of five or more signal pins also needs a free site on each side for its own padding (rule 2), so it
keeps one empty site on each side. A site is taken only where each signal pin of the cell has room
on two M2 tracks for a via's pad (28 nm) with the end-to-end spacing (31 nm) to the release's wires
on that track, and no release wire ending within the corner spacing of the pad's ends on the
neighbouring tracks (``eco/m2_map.py`` reads the wires from the release's DEF). The router takes
pin access without regard to held wires: it left pins under held wires shorted (run K3, whose cells
the detailed placer had put down), and where only a point of each track was free, it put pads
against held wires with end-of-line keep-out faults and shorts (run K24). Every M2 shape of the
cell, pins and obstructions, must also be clear of the release's wires by the spacing and the
end-of-line keep-out (25 nm) along its track, and no release wire may end on a neighbouring track
within the corner spacing (20 nm) of the shape's ends. The scan register has M2 pins and
obstructions across most of its width, and a release wire left over them is a short that only
LVS finds (run W13). The pending masks go beside
the configuration registers that their read-back and write share, and the active masks beside the
input stage's sector register, which selects them for the rank stage's quality cut. The new logic
goes to the site nearest the mean of what it joins, and a cell that drives a register's D pin
first, beside that pin. Repair's buffers and resized cells are put on sites the same way.

Clocks
~~~~~~

The mask registers are ungated configuration registers. Each hangs on a leaf buffer of ungated
registers (``clk_leaf_*``) near its site that has room within the tree's group limits: at most 16
registers within 10 um, and at most the load that the tree sized the buffer for (8 for ``BUFx2``,
12 for ``BUFx3``). No leaf takes more than eight new registers. None hangs on a clock gate. The
H-tree's cells and wires are not changed, and a leaf buffer keeps its size. In run K4 the 72
registers went to 31 leaves, the widest group spanning 9.8 um. Few leaves by the input stage have
room and free sites: with at most four new registers a leaf (K25), 13 of the 36 active masks found
a leaf only by the configuration registers, 110 um from the sector multiplexer that they feed, and
the repair buffered each of their nets. With at most eight (K30c), 34 lie within 43 um of the
sector registers, and the repair adds 116 slew buffers where it added 185, with the leaves'
clock slew unchanged (48.1 ps at SS at worst).

Scan
~~~~

The new registers are scan flops with ``SE`` on the scan enable of their neighbours. They form 16
runs of four or five, with the registers of one leaf together. Each run goes into a chain ahead of
the register whose scan input lies nearest, at most two runs a chain, never ahead of a chain's
first register or its lockup latch, so every chain keeps its ends and no chain grows by more than
ten. In run K4 the chains hold 651 to 666 registers, against 649 to 656 in release 1.2. Each new register adds one inversion, and ``build/mask/scan_chains.txt`` lists the new chains
for the scan shift simulation.

Timing repair
~~~~~~~~~~~~~

The ECO repairs only its own logic. Every cell and every unchanged net of the release is marked
dont-touch, and the release's own register endpoints are left out of the repair session, since
release 1.2 is signed off on them. The unchanged nets carry release 1.2's extracted parasitics and
the changed nets the placement estimate. Slew is repaired to 35% under the limit, setup with a
40 ps margin and hold at FF with 8 ps, as release 1.2's repair on global routes. Where the repair
leaves an endpoint under the hold margin, a buffer goes in front of its pin. A register of the
release keeps its place and size, and only its data pin moves to the buffer's net.

Routing
~~~~~~~

The nets to route are exactly the nets without wires: the ECO clears the wires of every net whose
pins it changed, and the new nets have none. Every other net, the trunk among them, keeps its
wires exactly. The detailed router cannot be limited to some nets of a routed database: run on the
whole database it stops on pins that were not touched, and once past them it routes again every
net that has a global route, whatever wires it has (runs EC2 to EC4). So the changed nets are
routed in a scratch session read from the ECO's DEF, and their new wires are copied back into the
ECO's database. In that session every other net keeps its wires as an ordinary net but loses its
global route, and the router routes only the nets that have one, the changed nets. The trunk, and
every net with a wire within four spacings of the trunk's rule spacing on M6 and M7, is held as
special wiring instead, since the router never changes special wiring; each trunk shape gets an
obstruction grown by its rule's extra spacing, so that new wires keep the double spacing. The step
compares every net that it did not route with the ECO's database and stops if one differs.

Held as ordinary nets, the release's wires are seen by the router as wires of the design: it keeps
the corner spacing of M2 and M3 (20 nm) and the end-of-line keep-outs against them as among its own
wires, which it did not do against special wiring (runs W13 and K19 to K25, below). It may also rip
up a held net that it finds in one of its faults and route it again; the step finds such nets by
their fingerprints, copies their new wires with the changed nets' and counts them as rerouted
release nets. The router then also reports release 1.2's own faults between held wires near the
new ones (end-of-line keep-outs, which the router's rules have and sign-off's rule deck does not);
only a fault with a routed net or a cell on one is a fault of the step.

The router cannot move a held wire that has no global route, so where a new wire can reach a pin
only past a held wire, no pass clears the fault. The step therefore routes in rounds, each in a
session of its own. The first round routes the changed nets on the ECO's database and stops after
12 passes, later rounds after 20. A held signal net in a round's faults is routed again in the next
round, and from then on counts as a rerouted release net. A fault between a new wire and a supply
via stack gets an obstruction over the stack, grown by two tracks, in the later rounds, because the
stack's pads lie off the M3 tracks and the router does not clear a wire beside them; a corner or
end-of-line fault against the trunk gets an obstruction over the fault's box, grown by the corner
rule. While a round leaves more than 300 router faults, the next one routes every net so far again
on the ECO's database; otherwise a round routes only the nets in the last faults, on the round
before. The supply nets and the trunk are never routed again, and a round without faults ends the
step, after which every net that no round routed is compared with the ECO's database. The step
writes the release nets that it routed again and a line for each round, and the sign-off's
``nets_rerouted`` counts them with the changed release nets.

The global route of each round plans only the changed nets, and counts every held ordinary net's
wires as used room, so that the new nets' guides keep out of the room that the held wires fill (runs
K19 and K20 against K21).

After each round the router's own rule checker runs over the whole die on the round's output; a
violation that names a net of the round is a fault of the round, and after the last round the
checker runs once more for every routed net. It runs in a session of its own once the round's
session has ended: it takes about 24 GB, and beside a round's session the machine ran out of memory
(run K25). On K16's layout the checker named 244 corner faults on M2 and M3 with a routed net where
sign-off's routing check of W13 named 245; on the other rules the counts differ (18 end-of-line
keep-outs on M2 to M6 against W13's 18 on M2, 54 shorts on M2 against 120), and sign-off stays the
judge. The step's comparison run on K16's routed database failed with 329 rule check violations, as
it must. A routed database of the step is then checked for any wire over a new cell's metal of
another net (``eco/cell_overlap.py``).

Until run K25 the step held every other net as special wiring. The router kept no corner spacing
or end-of-line keep-out against special wiring, and blockages at the via sites beside held corners
(``--hold special``, still in the script) cut the first round's corner faults on M2 and M3 only from
443 (K19) to 150 (K25). Held as ordinary nets, the first round on the same insertion left 5 (K26).

Finishing
~~~~~~~~~

The routed ECO is extracted and timed at SS and FF. It is filled, its netlist, constraints and
parasitics are written as release 1.2's final stage writes them, and the GDS and the hand-off views
follow by the release's own make rules. Sign-off then runs on ``signoff/gms_mask.toml``, and the
project checks and the views check run on the ECO's database and views.

Sign-off's DRC check draws 41 of the die's 204 windows. Every 10 um tile that holds an added cell
or a rerouted net must be drawn at least once, so further draws run with ``--seed``
(``eco/drc_draws.sh``), each in its own output folder, and a draw that adds no tile of the ECO is
stopped once its windows are known. ``eco/drc_windows.py`` names each draw's windows by tile and
lists the ECO's tiles with the draws that checked them, and those that no draw reached.
