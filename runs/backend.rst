Clock tree and routing
======================

The clock tree stage (``flow/cts.tcl``) was developed on the placement of run P3 in runs C1 to C7,
and then run once on the placement of P5 (run C8). Routing was developed on the tree of C7 (runs R1
and R2) and run on C8 (run R3).

Clock tree
----------

The stock tree builder under the H-tree taps left register clusters 214 to 410 ps after the clock
pin, and hold repair then found 6,473 failing endpoints, down to -125 ps (C1). Balancing the clusters
with buffer chains moved the clock gates' enables out of their window, because each gate of a large
bank sat two or three buffers above its registers (C2, C3: gate enable setup -217 ps). The gates are
now split into copies of at most sixteen registers, placed among them, so that every gate is at the
leaf level (C4 onwards). A hold margin of 10 ps then asked for 10,563 hold buffers, and legalization
failed on 241 cells (C5 on P3, DPL-0036). With no margin, 5,084 buffers were needed and 100 cells
still failed (C6). C7 widened the legalization window and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - C7 (on P3)
     - C8 (on P5)
   * - Setup WNS at SS, ps
     - +5.5
     - +4.2
   * - Hold WNS at FF, ps
     - -0.7
     - -0.4
   * - Hold WNS at SS, ps
     - +0.4
     - +0.3
   * - Cluster arrivals at SS, ps
     - 322 to 356
     - 316 to 347
   * - Balance buffers
     - 1,822
     - 1,010
   * - Hold buffers
     - 5,083
     - 4,340
   * - Port registers, worst offset from the mean at SS and FF, ps
     - -17.1, -9.2
     - +26.2, +18.2
   * - Design area, um2 (utilization)
     - 11,202 (61%)
     - 11,188 (61%)

Timing here uses placement-estimated wires. The stock ``report_clock_skew`` reads 164 to 197 ps for
``clk``, because it counts the clock gates' own clock pins as sinks. The project's skew script, which
reads register clock pins only, runs on the routed database.

Most hold misses are scan shift paths, where a chain stitched by location at placement passes
between clusters of different arrival. Stitching the chains again by cluster after the tree would
remove most of them, and is not done yet.

Routing
-------

R1 routed the tree of C7 globally and still overflowed after 50 extra iterations. The global router
takes every clock net that drives no register to the clock layers (M6 and M7), which with the gate
copies and the balance chains was 2,266 to 3,390 nets, each with the trunk's double-spacing rule.
It then dropped that rule from 190 nets, 50 of them H-tree nets (GRT-0273). Marking the leaf nets as
signal nets in the database did not help (R2): the router still found 5,297 clock nets, because it
reads the clock network from the timer. The routing stage now defines the core clock alone and
stops it at the sixteen taps, so that only the 17 H-tree nets are clock nets for the router, and
takes the rule off the other nets.

R3 routed the tree of C8 with the core clock defined alone and stopped at the taps' outputs
(``set_sense -stop_propagation``). The router still found 4,457 clock nets and overflowed after 15
rounds, so it does not take its clock nets from the propagated clock either. R3 was stopped.

R4 routes every net, clocks included, on M2 to M7 with a layer adjustment of 0.10 in place of 0.25,
keeps the double-spacing rule on the 17 H-tree nets only, and lets the global router hand the
overflow that its 50 rounds leave to the detailed router. The router dropped the trunk's rule from
``clk_htree_3_7_out`` (GRT-0273). This breaks two of the project's own rules, which are listed as
open: detailed routing starts with overflow, and the trunk is held to M6 and M7 only by the rule
report, not by the router.

R4's global route ended after 38 minutes with 3,452 overflowing edges in total but never more than
15 on one edge, at 28.8% total usage::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468047        221361           47.29%             1 /  0 / 51
   M3              671036        290780           43.33%             0 /  5 / 446
   M4              502842        128076           25.47%             7 /  0 / 1097
   M5              494215         59649           12.07%             0 /  4 / 610
   M6              186974         15083            8.07%             6 /  1 / 716
   M7              186886          8861            4.74%             1 /  4 / 532

Of the 1,375 congested edges in the report, 1,343 lie in the north-east quarter, x 120 to 160 um
and y 80 to 115 um, among the four banks. Their nets are the calorimeter data from the north pins,
the banks' write data from ``gms_calo_write`` and the isolation unit's read data. Each bank pair
brings about 290 pins into one 10 um channel, where the hold buffers of those inputs also sit. The
cause is therefore the bank channels of the floorplan, not the clock layers or the layer
adjustment. The next floorplan should give every bank its own channel or widen the shared ones,
and bring each bank's calorimeter bits down beside its own channel.

Detailed routing of R4 started from that overflow at 8 threads. The first iterations left::

   iteration 0   29,237 violations   16 minutes
   iteration 1    7,639 violations
   iteration 2    6,894 violations
   iteration 3    4,052 violations
   iteration 4    3,782 violations
   iteration 5    3,271 violations   about 6 minutes an iteration from here

The count fell by about a tenth an iteration, so the router would need many more iterations and
would likely stop with violations left in the bank channels. R4 was still routing when the session
that ran it ended, which stopped it, so its end state is unknown.

Wider bank channels (P6, C9, R5)
--------------------------------

The floorplan now gives each bank pair a 20 um channel in place of 10 um. The readout band moves
26.65 um west to make room, and the placer fills the channels only along the pin edges. Placement P6
met timing (+0.87 ps, TNS 0, 9,744 um2) and the tree C9 on it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - C8 (on P5)
     - C9 (on P6)
   * - Setup WNS at SS, ps
     - +4.2
     - +5.6
   * - Hold WNS at FF and SS, ps
     - -0.4, +0.3
     - 0.0, +8.9
   * - Cluster arrivals at SS after balancing, ps
     - 316 to 347
     - 325.5 to 356.9
   * - Balance buffers
     - 1,010
     - 1,407
   * - Hold buffers
     - 4,340
     - 4,962
   * - Port registers, worst offset from the mean at SS, ps
     - +26.2
     - +14.4
   * - Design area, um2 (utilization)
     - 11,188 (61%)
     - 11,266 (61%)

The routing stage now defines a clock for routing alone on ``clk`` and disables the sixteen taps'
arcs, so that the timer's clock network, from which the global router takes its clock nets, ends at
the taps. The router then found exactly the 17 trunk nets (GRT-0019) and took them to M6 and M7,
while every other net routes on M2 to M7. Global routing of C9 finished in 38 seconds with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468896        220804           47.09%             0 /  0 /  0
   M3              671678        262368           39.06%             0 /  0 /  0
   M4              503699        114733           22.78%             0 /  0 /  0
   M5              494374         42954            8.69%             0 /  0 /  0
   M6              186986         23643           12.64%             0 /  0 /  0
   M7              186882         12822            6.86%             0 /  0 /  0

Detailed routing at 8 threads then converged in 61 minutes::

   iteration   0      1      2      3    4    5    6    7    8    9   10   11   12   13   14
   violations  23,750 4,445  3,409  600  400  262  148  101  101  101  40   31   2    2    0

The first run of this stage (R5a) reached 0 violations and then stopped on an error in the trunk
check, which read the rule data before loading it, so its database was never written. The stage now
loads the data and writes ``5_route.odb`` right after the detailed router. R5 is the same run again,
which repeats R5a's iterations exactly at the same thread count.

R5 left no violation, no unrouted net and no antenna violation. The trunk check of the stage found
684.7 um of trunk wire on M6 and M7, all on phase 2 tracks, and 25.6 um below M6, of which one piece
is longer than a via landing: 4.86 um of ``clk_htree_3_6_out`` on M5 at x 100.284 um, from y 82.320
to 87.180 um, in the channel of the first bank pair. The rule that the trunk runs on M6 and M7 only
is therefore not met by that piece.

Scan reorder by cluster (C9r, not adopted)
------------------------------------------

A step that reorders chains 0 to 14 after balancing, so that consecutive flops share a leaf clock
net, was tried on a checkpoint of C9 taken before the repair. It halved the cluster changes along
the chains (6,899 to 3,799) and cut the hold buffers ahead of scan inputs from 812 to 391, but the
hold buffers as a whole fell only from 4,962 to 4,600, and hold at FF ended at -0.20 ps. The buffers
ahead of functional D pins (893) did not change, so most of the hold repair is on functional paths
between clusters, whose arrivals spread by 31 ps at SS. The step was not adopted, since it would not
repay another route. Closer balancing of the clusters is the next lever on the hold buffers.

Finishing and the first whole sign-off (F1, W1)
-----------------------------------------------

The finishing stage filled R5 with 243,792 filler cells of all three threshold voltages, after a
first attempt stopped because the placer had no RVT filler (DPL-0050), and extracted it. On the
extracted wires the flow read, with ``scan_en`` free::

   setup at SS   WNS  -83.75 ps   TNS -13.87 ns
   hold at FF    WNS   -3.82 ps   TNS  -0.05 ns
   hold at SS    WNS   +7.42 ps

The clock tree kept its balance through routing. For each of 11,233 register clock pins, the
arrival at SS on the extracted wires of F1 lies 20.9 ps (standard deviation 2.1 ps) below the
estimate of C9, so the skew is unchanged. The setup loss is in the data paths: the worst one, from
``merged[379]`` to ``half[285]`` of the merge unit, now takes 955 ps from clock pin to D pin.

Run W1 is ``signoff run signoff/gms.toml -j 8 --record``, whole, on ``6_final`` of F1 and its GDS,
at commit 3e0e72b with the filler fix of the next commit. It took 70 minutes and ended in
SIGNOFF FAIL with 23 checks passed and five failed. Its console is in ``signoff/w1_console.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - W1
   * - structure
     - 127 unread inputs not listed: ``htrans[0]`` and the track-address bits 47 to 34 of each
       candidate
   * - crossings
     - 79 crossings with no entry: ``rst_n``, the bridge handshake, its held address and data, the
       read data and the core reset into the fabric side
   * - ir
     - VDD passed, VSS 4.55% (31.9 mV) at ``u_iso/u_bank3/u_ram``, limit 2.5%
   * - slack
     - setup at SS -83.8 ps, 581 of 22,073 endpoints; hold at FF -3.8 ps, 62 endpoints in func
       and 51 in shift, all scan-input paths
   * - electrical
     - 152 pins over the slew limit at SS, the worst the test-enable pins of clock gates in
       ``u_sort9`` (0.50 ns against 0.32 ns); 36 input ports meet logic with no buffer
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, equiv, rtl, size, placement, macros, grid,
       routing, power, parasitics, corners, clocks, sdc, constrained, exceptions, drc, lvs, goals

The DRC deck ran on 41 of the die's 204 windows, and 17,625 markers in 14 rules that stock blocks
also break were not judged. LVS traced the GDS's metal and vias to the cells' pins, since the kit
has no LVS deck, and took the SRAMs as their LEF pins. The workload's power was 32.4 mW, 19.6 mW of
it in the macros. The first two fails are entries that the configuration lacked, and the next
commits list them.

Timing repair on the routed block (E1 to E3)
--------------------------------------------

E1 ran the first ECO stage on F1: setup repair with every move, on the incremental global routes.
It stopped in the first pass, where rebuffering found no tree in the global routes of a net
(RSZ-0074).

E2 buffered the input ports that meet logic directly (151, a wider test than sign-off's, which
counted 36), repaired slew, and repaired setup without buffers. On the extracted wires, with new
nets estimated from wire-load models (EST-0027), setup went from -83.75 ps to +5.19 ps with 221
cells resized, 179 of them threshold swaps. Hold repair with a 5 ps margin then added 1,437
buffers, and 3,021 nets lost their wires. The detailed router brought the violations down to 7,725
and 1,634 in its first two iterations and then stopped on a pin without access point
(DRT-1231 on ``u_input/cand_reg[256]/D``), after 40 minutes, without a database.

E3 repairs by threshold swaps alone. The flavours of a cell share one layout, so no wire changes
and no routing is needed. Setup is repaired by the resizer's threshold-swap move, and each hold
miss by making its launching flop slower where that flop's own setup paths keep 5 ps. Slew and the
port buffers are left open, since both need new cells.

On F1's extracted wires, E3's threshold swaps took setup at SS from -83.75 ps to +3.05 ps with 248
cells swapped to a faster flavour. The hold step then found 61 launching flops behind hold misses
at FF and made 58 of them RVT. Its setup test looks only at the paths that start at the flop, and
the slower flop's larger setup time cost one path that ends at it, so E3 ended with::

   setup at SS   WNS  -3.89 ps   TNS -3.89 ps
   hold at FF    WNS  -3.02 ps   TNS -3.83 ps   (three flops whose own setup left no room)

These are the flow's figures with ``scan_en`` free. The test should cover the paths into the flop
as well, and the hold misses that remain need delay cells, so they are left to the next pass.

The finishing stage then filled and extracted E3's database again as ``7_final`` (run F2). On its
own extraction the swapped cells read differently from E3's estimate, since the resizer had timed
the nets of swapped cells on its own estimates::

   setup at SS   WNS  +8.88 ps   TNS 0
   hold at FF    WNS -10.25 ps   TNS -43.0 ps
   hold at SS    WNS  -8.40 ps

The faster flavours that repaired setup also made some short paths faster, and the worst hold
misses now start at merge-unit registers whose cells were swapped. The swaps for setup must check
hold at FF as well in the next pass.

Run W2 was the whole ``signoff run`` on ``7_final`` and its GDS. It passed structure (with the
unread inputs listed), setup in every mode and corner, and the crossings but one, and was stopped
by hand after LVS, because the metal trace found 655 of 62,779 nets open (for example
``load_slew1029/Y`` no longer reaching ``load_slew1027/A``) and extraction found the same 655 nets
without full parasitics. Their count matches the nets of the 306 swapped cells, so the swaps, made
with the global router open for incremental work to avoid its crash, lost those nets' wires. Hold
misses moved to the merge unit (-10.2 ps at FF, 12 endpoints in each mode). The partial console is
in ``signoff/w2_partial_console.txt``. Sign-off therefore stays on ``6_final`` and run W1, and the
swap must be redone without the router's callbacks, with a hold check on every setup swap.

Project checks on the routed block (K1)
---------------------------------------

K1 ran the project's checks on ``6_final`` (``make CHECK_DB=build/gms/6_final.odb`` with the targets
below). Each check's bad input had been seen to fail before; the rule report's bad inputs ran again
here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - PASS, all 16 chains of 652 to 653 flops shift, chain 15 through its lockup latch
   * - ``clock-skew``
     - PASS, 42.3 ps at SS (311.1 to 353.4 ps) and 25.5 ps at FF over 10,334 registers; port
       registers -17.8 to +17.9 ps about the mean at SS and -9.4 to +12.2 ps at FF
   * - ``slvt-share``
     - PASS, 18.94%
   * - ``reset-xcheck``, ``utilization``
     - PASS, PASS (48.10%)
   * - ``rule-report``
     - FAIL: rule a 0, rule b 135, rule c 0

The rule script first took every clock net made of buffers, 2,633 nets with those of ``hclk`` and
the leaf buffers, for the trunk, and reported 8,993 pieces. It now takes the H-tree as the plan
defines it, 17 nets from ``clk`` through ``clk_feed`` and the ``clk_htree`` buffers to the taps'
inputs. Its 135 pieces are the via stacks and stubs with which the router reaches the H-tree
buffers' M1 pins from M6 or M7 away from those pins, and the 4.86 um M5 piece of
``clk_htree_3_6_out``.

Pending rows and final macro power (P1)
---------------------------------------

P1 ran the checks that failed in W1 (structure, crossings, slack, electrical, power, ir) on
``6_final`` rebuilt by the current finishing stage, with the pending rows and the final macro
power. Every remaining fail matched its row (OPEN), structure passed with the unread inputs listed,
and the timing figures equalled W1's (-83.754 ps setup, -3.819 ps hold). The block drew 31.8 mW,
19.0 mW in the macros, each bank 3.995 to 4.003 mW and each table 1.497 mW, and VSS dropped 4.45%
(31.2 mV) at ``u_iso/u_bank3/u_ram``.

Repair on global routes and the new layout (P7, C10, G1, R6)
------------------------------------------------------------

Run L1 measured where setup was lost between the tree and sign-off: 42.6 ps on average from the
placement estimate to the global routes and 27.6 ps from the global routes to extraction, over the
200 worst endpoints of F1, nearly all of it in the data paths. The platform's wire values, weighted
by the layers the router used, gave the same figures as before, so the signal estimate is now the
extracted nets' own, 50.4 ohm/um and 0.186 fF/um. Placement then repairs with a 20 ps margin and
the tree stage with 30 ps. A new stage routes the block globally and repairs slew, setup (40 ps
margin) and hold (3 ps) on those routes, and the routing stage starts again from a fresh global
route.

The same pass buffers every port at placement and runs every repair without buffer removal, keeps
synchronizer stages together in the scan chains and pairs no flops across the clocks, and draws the
M8 straps across the whole core. The floorplan check passed every item on P7, port buffers and
synchronizer stitching included.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, ps
     - Hold at FF, ps
     - Area, um2
     - Notes
   * - P7
     - +22.3
     - 
     - 9,893
     - 1,400 port buffers, chains of 649 to 656 flops, 102 ``hclk`` flops ahead of the lockup latch
   * - C10
     - +17.3
     - -0.2
     - 11,413
     - 721 gate clones, 1,928 balance buffers, 4,028 hold buffers (4,962 in C9), port registers
       within 12.0 ps of the mean
   * - G1 before repair
     - +6.2
     - -2.9
     - 
     - 2 slew misses on the global routes
   * - G1 after repair
     - +19.5
     - +2.7
     - 11,462
     - 94 cells resized, 655 hold buffers
   * - R6
     - 
     - 
     - 11,462
     - 0 overflow, 0 violations after detailed routing (69 minutes), 0 unrouted nets, H-tree 688 um
       on M6 and M7 with 2 pieces over 1 um below M6

The loss from the tree to the global routes fell from 50 ps (C9 to R5) to 11 ps (C10 to G1), since
the tree now times its wires near their routed values. The ECO stage changed too: new or resized
cells made the detailed router reroute the whole block on top of its old wires (over a million
violations in its first pass in a trial on R5), so the stage now swaps threshold flavours only,
through the timer, with no global router open. On R5's database it took setup from -83.75 to
+1.00 ps with 480 swaps and 23 hold swaps and left every wire in place. The hold misses at
-3.8 ps on scan inputs stayed, because their launching flops' own setup paths left no room.

Run E4 is that stage on R6. Extracted, R6 read -19.02 ps of setup at SS (TNS -0.45 ns) and
-1.97 ps of hold at FF, against -83.75 ps and -3.82 ps for R5. The ECO made 25 cells faster in
one round and ended at +9.79 ps and TNS 0, with SLVT at 18.79%, no routing violation and no open
net. It found no hold swap for the 24 hold paths under 1 ps, so hold at FF stays at -1.97 ps.

The finishing stage filled and extracted E4 as ``6_final`` (run F3) with the same figures, +9.79 ps
of setup at SS and -1.97 ps of hold at FF, and its picture is ``runs/route/layout.png``.

Run P2 is ``signoff run signoff/gms.toml --only structure,crossings,slack,electrical,ir -j 12`` on
F3 and its GDS. Its verdicts::

   PASS  structure    7 of 7 items passed
   FAIL  crossings    7 of 8 items passed   (only the stale pending row of chain 10)
   FAIL  electrical   11 of 14 items passed (the stale port buffer row; slew 1 pin at SS)
         slew/func/SS: 1 pins over; worst place5221/A 0.3214 ns (at most 0.32)
   FAIL  slack        31 of 35 items passed (the stale setup and shift SS rows; hold at FF)
         hold/func/FF: -0.00197 ns, u_readout/stage1_reg[236]$_DFF_P_/QN to
         u_readout/stage1_reg[232]$_DFF_P_/SI; 8 of 22025 endpoints miss

   FAIL  ir           2 of 3 items passed   (only the stale VSS row)
         drop/VDD 1.6496 % (at most 2.5), drop/VSS 1.515 % (at most 2.5)

Setup passes in every mode and corner, and so do the crossings, the port buffers, chain 15 in
shift and the static drop on both rails, so their pending rows were removed. What is left of timing is hold at FF on eight scan
steps by at most 1.97 ps and one slew pin over by 1.4 ps.

Not done in this pass: the whole sign-off run, the project checks and the views on the new layout.

Delay cells in the ECO (EC1 to EC3)
-----------------------------------

Hold at FF on E4 missed on scan steps whose only cell is the launching flop, so no threshold swap
could mend them. Trials EC1 to EC3 inserted a delay cell (``HB1xp67_ASAP7_75t_R``) ahead of each of
the 24 endpoints under 1 ps at FF on E4's database, all of them with over 30 ps of setup to spare at
SS, legalized the new cells with every other cell locked, took the wires off the nets whose pins
changed and rerouted them incrementally (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route`` on 4 threads). The script was a trial and is not part
of the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - EC1
     - cells placed at the load pin
     - seven cells at SRAM pins stayed off the row sites (DPL-0033), because the lock missed
       their hierarchical names
   * - EC2
     - cells placed at the driver, the nets of every cell within 1 um of a new one unrouted too
       (1,102 nets)
     - the detailed router stopped in its first pass with DRT-1231: no access point on
       ``u_extrap/buffer_pos[50]$_DFF_P_/SE``
   * - EC3
     - as EC2, with a site of padding beside each new cell
     - the same DRT-1231 on the same pin
   * - EC4
     - as EC3, with the wire of that pin's net (``net1458``) taken off too
     - past pin access, but the router then routed every net of the block again from its guides
       on top of the kept wires, with 939,267 violations at 30% of its first pass, and was stopped

No new cell lies within 3 um of that flop, so the router's own pin access on the routed block, not
the new cells, leaves the pin without an access point. Once past it (EC4), the router took every
net with a guide as its own to route, whatever wire the net already had. An ECO with new cells
therefore needs a detailed route of the whole block from the kept guides, with every signal wire
taken off first, which costs about as much as the routing stage. The stage still swaps threshold
flavours only.

Hold in the ECO at the fast corner alone (E7, E8, W5)
-----------------------------------------------------

Every hold miss of W3 ends at a register of the ``u_calo_write/u_port_gate/u_icg_clone17`` branch,
whose clock arrives 51.5 ps after that of the ``write_data`` registers at FF. The clone's gate is an
``ICGx3_ASAP7_75t_R`` with a 41 ps delay, and its three buffers and the balance buffers below it are
LVT. Nine scan steps into ``beat_data`` and five input paths from ``calo_data`` miss there.

Run E7 read the ECO database of X1b in OpenROAD sessions of its own (scripts not kept) and found
two faults of the ECO stage:

- A path's points begin at the launching register's output, so the hold rounds never offered the
  launching register as a candidate. The pending list had taken this for "no threshold swap fits a
  step whose only cell is the flop". Moving ``write_data[149]`` from LVT to RVT alone takes its
  step from -9.77 to -1.03 ps, with 707 ps of setup left through that register at SS.
- The stage timed hold with both corners loaded and read the constraints before the parasitics.
  The port budgets then count from another clock arrival than sign-off's, so the input path from
  ``calo_data[142]`` read -6.35 ps, against -12.06 ps with FF alone. With FF alone and the
  parasitics read first, as sign-off does, the same path reads -10.89 ps (-8.7 ps in W3, where its
  input buffer was already RVT).

Commit 83411c5 moves hold out of ``flow/eco.tcl`` into two steps. ``flow/eco_hold.tcl`` loads FF
alone, reads the routed parasitics and then the constraints, and repairs every endpoint under 2 ps.
Its candidates are the path's data cells, launching register first, to a slower flavour, then the
cells of the capturing clock's own branch, leaf first, to a faster flavour, and last the launching
branch's own cells to a slower one. A clock cell is kept only if hold to or from every register
below it keeps its margin. ``flow/eco_hold_setup.tcl`` then loads SS alone and keeps a hold swap
only if setup through it, or to and from the registers below a clock cell, keeps 2 ps and no pin
that it drives exceeds 304 ps.

Run E8 ran the new ECO steps on X1's routed database, with the same 112 setup swaps and 2 slew
swaps as E6::

   Hold round 1: 18 endpoints under 2.0 ps, 18 cells swapped, worst -10.89 ps
   Hold round 2: 7 endpoints under 2.0 ps, 3 cells swapped, worst -8.69 ps
   Hold round 3: 2 endpoints under 2.0 ps, 2 cells swapped, worst -5.57 ps
   Hold round 4: 1 endpoints under 2.0 ps, 1 cells swapped, worst -4.23 ps
   Hold round 5: 1 endpoints under 2.0 ps, 1 cells swapped, worst 1.70 ps
   hold_swaps_chosen 24
   hold_swaps_kept 24
   setup_before_hold_swaps 9.81
   setup_after_hold_swaps 9.81
   slew_pins_over_304_ps 0

The 24 swaps are 12 launching registers and 5 input buffers to RVT, and the gate, the three
buffers and three balance buffers of the late branch to SLVT (the gate went to LVT in round 4 and to
SLVT in round 5).

Run W5 ran the finish stage and the GDS on E8, then ``signoff run --only
slack,clocks,electrical,routing,drc,lvs,crossings`` on 6 threads::

   PASS  crossings    7 of 7 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 406 s
   FAIL  slack        33 of 37 items passed, 408 s
         fail pending/hold/func/FF: nothing fails under the pending row gms:slack:hold/func/FF: remove the row
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  clocks       16 of 16 items passed, 2554 s
   figures: wire_length_um=4.1687e+05 period_ns=0.998 setup_slack_ns=0.009812 hold_slack_ns=0.002167

The only failures were the four hold rows of the pending list, which W5 found stale, and which
commit c3515de removes.

.. list-table::
   :header-rows: 1

   * - Figure
     - W3 (ECO of 0f9a0cc)
     - W5 (ECO of 83411c5)
   * - Hold at FF, worst
     - -9.77 ps, 12 endpoints
     - +2.17 ps
   * - Hold at TT, worst
     - -2.23 ps, 1 endpoint
     - +8.6 ps
   * - Setup at SS, worst
     - +9.81 ps
     - +9.81 ps
   * - Port registers of ``clk`` against the mean arrival at SS
     - 27.0 ps
     - 17.3 ps
   * - Hold swaps
     - 3
     - 24
   * - Routing, DRC, LVS
     - failed (patches lost)
     - pass

The shift mode gives the same hold figures as the functional one. W5 did not run the other checks,
which the swaps do not touch, nor the project checks and views. Two things remain unchecked by the
flow itself: the hold step reads FF in the functional mode only, so TT and the shift mode are left to
sign-off, and its log carries a few ``STA-0101`` warnings (object 'NULL' not found) while it walks
the clock branch below a buffer whose name holds a slash. A debug session listed the nine registers
that the walk returns below ``clkbuf_0_u_calo_write/port_clk_clone17``, but the warnings were not
traced further.
