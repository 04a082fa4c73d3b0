Sector mask ECO trials
======================

These runs built the sector mask ECO on release 1.2's final database, the one that run X3 built
and signed off (commit b9ea6b4). Each ran from the scripts in the working tree of the commit
named, with 4 threads unless stated. They decided how the ECO places, repairs and routes its
cells. The plan's section on the ECO gives the method that came out of them.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - What ran
     - Result
   * - K0
     - 319eb73
     - ``make mask-synth``: the patched RTL synthesized with release 1.2's settings
     - ``gms_config`` +419 cells, ``gms_rank`` +295, ``gms_ahb`` -8 against release 1.2's synthesis
       (706 cells, 87.8 um2). ``gms_sort9``, which the patch does not touch, came out 1,071 cells
       larger than in X3, whose synthesis ran on 8 threads; K0 ran on 4.
   * - K1, K2
     - 319eb73
     - First insertion, with the new logic legalized by the detailed placer, and repair
     - 499 cells, 72 registers, 724 changed nets; repair added 62 cells. Hold repair stopped at the
       first release endpoint that it could not mend (2.4 ps) until the release's endpoints were
       left out of the session.
   * - K3
     - 319eb73
     - Routing step on K2 (784 nets)
     - Stopped by hand after ten optimization passes with 515 violations, nearly all shorts and
       end-of-line spacing on M2 to M4 against held wires at the new cells' pins.
   * - K4
     - 277731b
     - Insertion with every new cell on a site whose pins keep two M2 tracks free
     - 499 cells, 72 registers on 31 leaves (widest group 9.8 um), chains of 651 to 666
       registers, 733 changed nets (501 new, 232 of the release)
   * - K5
     - 277731b, 8 threads
     - Repair with every release cell and net held
     - 78 slew buffers and 30 hold buffers, 607 new cells, 839 nets to route. On the release's
       parasitics and placement estimates: paths through new cells +312.1 ps setup at SS and
       +8.2 ps hold at FF; every endpoint +9.65 ps setup and +2.42 ps hold, the release's own
       figures in that session.
   * - KT
     - 277731b
     - ``eco/route_nets.py`` proved on a trial: 6 buffers and 2 AND gates in front of register D pins
       over the die, one at its centre, placed with every release cell locked
     - 18 of 18 nets routed, 0 violations, 0 of 61,901 held nets changed, in 170 s. The script's
       comparison failed, as it must, on a held net moved by 1 nm, on a dropped pin via and on a
       piece 32 nm from the trunk. Sign-off's routing check passed on the trial's database with a
       throw-away configuration.
   * - K6
     - 277731b, 8 threads
     - Routing step on K5 (839 nets), every other net held
     - 6,661 violations after the first pass, 17 after 20 optimization passes, and 16 to 17 from
       there to beyond the 41st; still running when this record was written.
   * - K8
     - 277731b, 7 threads
     - K6 cut to six optimization passes, to name the held nets in its violations
     - 199 violations, 58 release signal nets and the supply in them; mostly end-of-line keep-out
       and shorts on M2 (102), M3 and M4.
   * - K9
     - 277731b, 8 threads
     - Routing step on K5 with K8's 58 release nets routed again too (897 nets)
     - 1,064 violations after the first optimization pass, 21 after ten, and 2 from the fourteenth
       to at least the forty-fifth; stopped with the session that ran it.
   * - K10
     - 5cbc021, 4 threads
     - ``make mask-repair`` in a clean clone whose ``build/gms`` is X3's, from the patched sources
       through synthesis, the gate patch, insertion and repair
     - The same 607 new cells and 839 nets to route as K4 and K5, name for name, in 17.5 minutes
       after synthesis; the scan chain file differs from K4's in its title line only.
   * - K11a
     - d94b87a and the routing step's first rounds, 8 threads
     - Routing in rounds from scratch, each round on K5 with the held nets of the round before
       added: 12, 20, 20 and 20 passes
     - Rounds 1 to 3: 62 violations with 29 release nets, 31 with 12 more, 2 with 1 more. Stopped in
       its fourth round when the later rounds were made incremental.
   * - K11b
     - as K11a, 7 threads
     - As K11a with 6, 20, 20 and 20 passes
     - Round 1 is K8 (223 violations, 58 release nets) and round 2 is K9 (2 violations, 2 release
       nets), pass for pass at 7 threads. Round 3 (899 nets) ended with one violation and no held
       signal net in it: a 1 nm short on M3 between the new net ``net13077`` and the VDD pad of a
       via stack from M2 to M5.
   * - K12
     - as K11a, 7 threads
     - K11b's round 3 again with an obstruction on M3 over that short, grown by two tracks
     - One violation again, now M3 spacing between ``eco_mask_net_324`` and a VSS via stack pad.
       The pads are 0.2 um wide and lie off the M3 tracks, and the router does not clear a wire
       beside them in 20 passes.
   * - K12b, K12c
     - as K11a, 7 threads
     - ``eco_mask_net_324`` alone routed again on K12's output, first with the violation's box as
       the obstruction, then with the whole via stack's box grown by two tracks
     - K12b moved the fault to the stack's other edge. K12c cleared it, leaving one violation
       against a held signal net, which the next round would route again. Each took 4 minutes.
   * - K13
     - 0c11b09, 8 threads
     - Rounds after the first made incremental: each routes only the nets in the last violations,
       on the round before
     - Round 1 as K11a. Round 2, its 27 new nets and 29 release nets alone, stood at 41 violations
       from its thirteenth pass, against 31 for K11a's round 2, which routed all 868 again. Its
       keep-outs were the violations' boxes. Stopped.
   * - K15
     - 0c11b09, 8 threads
     - Routing step with keep-outs over the supply stacks by the faults
     - Round 1 as K11a with five faults beside supply stacks, whose keep-outs took in the M1 rail
       vias and spanned 118 um each. Stopped before its second round could route with them.
   * - K16
     - a2a4414, 8 threads
     - Routing step as committed: rounds from the input while more than ten violations remain,
       then on the round before; keep-outs over the stacks' vias on the fault's layer. Round 1 is
       K15's, reused with its keep-outs computed again by the committed code.
     - Round 2 (868 nets, 5 keep-outs): 9 violations with 8 held nets. Round 3 (15 nets on round
       2): 7, all M2 shorts and end-of-line faults between new and release nets at the key gates
       by ``u_merge_sched``, around (54 to 65 um, 18 to 24 um). Round 4 (6 nets): 1 violation.
       Round 5 (2 nets): none. 877 nets routed, 38 of them release nets routed again, and none of
       the 61,641 other nets changed, in 94 minutes after the reused round. The round list named
       three new nets among the release nets, a fault of its count fixed after K16.
   * - K16 finish, W13
     - dcf4fb4, 8 threads
     - Release 1.2's finishing stage on K16, GDS and views, then ``signoff run
       signoff/gms_mask.toml`` (W13) and ``make checks checks-bad`` on the ECO's database
     - Setup +4.69 ps and hold +0.67 ps in the finishing stage's report. W13 failed three checks
       (below). Scan shift passed on all 16 chains, core skew 58.6 ps at SS and 39.7 ps at FF,
       SLVT share 19.53%, rule report clean, shift crossing met. ``runs/mask/k16_layout.png``.
   * - K17
     - dcf4fb4 and the M2 check of new sites, 8 threads
     - Insertion and repair again, with every M2 shape of a new cell clear of release wires
     - 499 cells, 726 changed nets (501 new, 225 release). ``eco/cell_overlap.py`` finds no wire
       over a new cell's metal, where it finds 234 on K16's final database. The registers sit
       farther from their loads, and repair added 149 buffers on long wires, 31 for slew and 26
       for hold: 706 new cells and 931 nets to route. New paths +312.1 ps setup and +8.2 ps hold;
       every endpoint +9.65 ps and +2.58 ps.
   * - K18
     - 09d9c04, 8 threads
     - As K17 with the end-of-line and corner room beside new cells' M2 shapes
     - One register of ``clk_leaf_6`` on another site; otherwise as K17, 706 new cells.
       ``eco/cell_overlap.py`` passes on its 706 cells.
   * - K19
     - 09d9c04, 8 threads
     - Routing step on K18 with the corner check and its keep-outs
     - Round 1 (931 nets, 12 passes): 87 router violations with 43 held nets, and 443 corner
       faults against held wires, which gave 443 keep-outs. Round 2 (974 nets on K18 again, 445
       keep-outs, 20 passes): 38 router violations with 11 held nets, and 291 new corner faults
       elsewhere. Round 3 was running when this record was written. Keep-outs placed after the
       fact move the corner faults more than they clear them, so the held wire ends near the new
       nets may need keep-outs before the first round.
   * - K20
     - dev, 8 threads
     - Routing step on K18 with blockages beside held corners: a 1 nm blockage on V1 and V2 (M2)
       or V2 and V3 (M3) in the middle of the span of via centres that would end within the
       corner rule, for every held corner in a new net's global route (966,000 blockages)
     - The blockages were created after pin access had read the design, and the router did not
       see them (violations of the first pass equal to K19's, 6,580); pin access before the
       global route was dropped and the run started again. Round 1 then: 50 corner faults (K19:
       443), but 210 router violations with 74 held nets (K19: 87 and 43), 69 of them cut spacing
       and shorts on V1 and V2 where a via beside a blockage off its own track broke the cut
       spacing. Stopped in round 2.
   * - K21
     - dev, 7 threads
     - As K20, with the global route of every net before the held nets are made special
     - The global router counted the held wires as used room (M2's resources 254,177 against
       553,238 with special wiring) and moved the new nets' guides up to M4 to M6. Violations
       after the first pass fell from 7,986 to 2,436. Stopped in round 1 for K22.
   * - K22
     - dev, 7 threads
     - As K21, with the blockages at the via sites on the tracks of the via's two layers, and
       the router's rule checker on each round's output in place of the step's corner check
     - 414,915 blockages. Stopped in round 1 for K23, the same code at the pinned 8 threads.
   * - K23
     - 108b039, 8 threads, as ``make mask-route`` runs it
     - As K22
     - Round 1: 188 router violations after 12 passes (first pass 2,217). 66 of them were cut
       spacing and cut shorts on V1 and V2 against the blockages, at pins: a new net's V1 lies
       only at a pin, and the router cannot move a pin's access. Of the 122 others, 117 lay
       within 40 nm of a pin (M2 shorts and end-of-line keep-outs against held wires). The step
       then stopped: the rule check's command lacked its ``--nets`` argument.
   * - K24
     - 01af409, 8 threads, as ``make mask-route`` runs it
     - As K23, with no V1 blockage and none within 45 nm of a routed net's pin (184,127 in round
       1), line-end faults of the router kept out instead of routed again, and rounds after the
       first on the round before
     - Round 1 (931 nets): 58 router violations (first pass 2,217) and 218 rule check violations
       with routed nets (142 corner faults on M2 and M3, the rest shorts and line ends at pins),
       43 held nets to route again, 159 keep-outs. Round 2 (194 nets on round 1): 253 with 16
       more held nets and 122 more keep-outs; 43 of its router violations lay against the
       keep-outs. Of the router's faults at pins, most lay at new cells' pins, whose sites had
       only a free point on two M2 tracks, not room for a via's pad with its line-end spacing.
       Not converging; stopped in round 3 with 990 nets (limit 1,000).
   * - K25
     - dev (``eco/mask_sites.tcl`` with the pad rule), 8 threads for insertion, repair and
       routing
     - Insertion and repair on release 1.2 with each new pin needing room for a via's pad with
       its line-end spacing on two M2 tracks, and no held wire end within corner spacing of the
       pad on the neighbouring tracks; then the routing step of K24
     - Insertion as K18 but for the logic's sites (at most 5.652 um from their aim against
       5.481). Repair added 213 cells (K18: 207), so 712 new cells against the goal of 706, and
       937 nets to route. New paths +312.5/+8.19 ps, every endpoint +9.65/+2.58 ps. Round 1:
       32 router violations (K24: 58), of which 5 at new cells' pins (K24: 55) and 21 shorts at
       changed release pins; the rule check named 199 violations with routed nets, 150 of them
       corner faults on M2 and M3, mostly where the router lengthened a line end beyond its via
       (5 nm on M2, 11 nm on M3) or at a pin's via. The round's session was then killed for
       memory (status -9) while two analysis sessions ran beside its rule check, which takes
       about 24 GB. Started again, the round was killed the same way at its rule check, beside a
       sign-off run that ``make -n signoff`` had started by mistake (a recipe line that calls
       ``$(MAKE)`` runs even under ``-n``); the round's own session held 27.8 GB then. The rule
       check now runs in the rounds' process after the round's session has ended, and K25 was
       started a third time (0a72187's rule check, without the final check): round 1 gave the
       same 32 router violations, and its rule check ran to the end (199 with routed nets), so
       round 1 routes 27 held nets again and keeps out 152 boxes. Round 2 was stopped by the end of
       the session.
   * - X4
     - 2fed230, 8 threads
     - ``make build/gms/6_final.odb build/gms/6_final.gds views`` on a new machine with an empty
       build folder: release 1.2 built again from the committed files
     - Synthesis to views in 92 minutes (19:31 to 21:03). The ECO's insertion and repair on it (``make
       build/mask/7_2_repair.odb``) gave what they gave on X3 in K25: 712 new cells, 937 nets to
       route, new paths +312.5/+8.19 ps. K26 onwards start from this build.
   * - K26
     - dev, 8 threads
     - Routing step with every other net held as an ordinary net without a global route, the
       trunk and nets beside it as special wiring, no blockages (``--hold ordinary``)
     - Round 1 (937 nets, 12 passes, 23 minutes): 109 router violations, of which 45 with a
       routed net (30 shorts at pins, 9 end-of-line keep-outs, 6 others) and 64 release 1.2's own
       end-of-line keep-outs between held wires; the router routed 10 held nets again. The rule
       check named 57 violations with a routed net, 6 of them corner faults (K25: 150 of 199).
       Stopped, since the step took the release's own faults for its own and would have routed
       their nets again; from K27 only a fault with a routed net or a cell on one counts.
   * - K27
     - dev, 8 threads, as ``make build/mask/5_eco.odb`` runs it
     - As K26, counting only faults with routed nets
     - Round 1 as K26: 45 router and 57 rule check faults, 31 held nets and the router's 10 to
       route again. Among the router's 10 was ``clk_htree_7_121_out``, a net of the H-tree, which
       must keep its wires. Round 2 (69 nets, 20 passes) reached 68 router violations by its 8th
       pass and kept them to the 17th; from the 18th the router ripped up held nets too (191) and
       stopped on a held register's pin without an access point (DRT-1231). Stopped.
   * - K28
     - dev, 8 threads, as ``make build/mask/5_eco.odb`` runs it
     - As K27, with every clock net (1,331 held, the H-tree among them) held as special wiring
       and never routed again, and 12 passes in every round
     - Round 1: 4,333 violations after the first pass (K27: 3,719) and 1,015 after the second;
       in the third the router ripped up a held register's data net and stopped on its pin
       without an access point (DRT-1231 on ``u_input/cand_reg[256]$_DFF_P_/D``, the pin of EC2).
       Held as special wiring, the clock nets beside such pins took their access points.
   * - K29
     - dev, 8 threads, as ``make build/mask/5_eco.odb`` runs it
     - As K28, with only the H-tree held as special wiring (the clock ports' nets and the
       outputs of the tree's feeds and buffers, 156 nets, and 11 signal nets beside the trunk),
       and a round that stops on DRT-1231 started again with the pin's net routed in it
     - Passed in three rounds and 64 minutes, the first routing to pass since K16. Round 1 (937
       nets): 40 router faults with a routed net (32 shorts at pins against held wires, 8 at line
       ends) and 53 rule check faults (9 corner faults), 34 held nets to route again and 17 that
       the router routed again itself (two of them gated clock nets, none of the H-tree), 8
       keep-outs. Round 2 (72 nets): 2 router and 7 rule check faults, 3 held nets. Round 3 (7
       nets): none. 989 nets routed, 52 of them release nets routed again; every other net's
       wires unchanged; the final rule check over all 989 nets found no violation, and
       ``eco/cell_overlap.py`` no wire over a new cell's metal. No round stopped on DRT-1231.
   * - K30a
     - dev, 4 threads
     - Insertion and repair on X4 with the active masks on leaves by the configuration's active
       registers, each cell of the sector multiplexer at the mean of the active masks that it
       reads, and each sector bit tapped through a buffer beside its register
     - The leaves there had little room left after the pending masks: the active masks spread
       over 118 x 93 um. 283 slew buffers on 110 nets, 28 hold buffers, 318 repair cells. The paths
       from the sector registers through the multiplexer to the key registers, which now cross
       the die twice, stood at -15.7 ps before repair.
   * - K30b
     - dev, 4 threads
     - As K30a, with each active mask on a leaf that keeps the sum of its distances to the
       pending masks and to the multiplexer least, and the multiplexer between the sector
       registers and the key registers
     - The active masks lay 35 to 115 um from the middle of that way. 231 slew buffers on 81 nets,
       24 hold buffers, 258 repair cells.
   * - K30c
     - dev, 4 threads
     - K25's insertion with at most eight new registers on a leaf in place of four
     - 34 of the 36 active masks within 43 um of the sector registers (K25: 23 within 42 um and 13
       at 112 to 128 um, by the configuration registers). 116 slew buffers on 49 nets (K25: 185
       on 72), 27 hold buffers, 144 repair cells: 643 new cells and 860 nets to route. New paths
       +312.5/+8.05 ps, every endpoint +9.65/+2.42 ps. Worst clock slew at a leaf's sinks
       48.1 ps at SS on placement estimates (K25: 49.6 ps).
   * - K30d
     - dev, 4 threads
     - K30c's leaves with K30b's fixed place for the multiplexer and buffered sector taps
     - 169 slew buffers on 66 nets, 24 hold buffers, 194 repair cells.
   * - K30e
     - dev, 4 threads
     - K25's insertion with at most six new registers on a leaf
     - 142 slew buffers on 57 nets, 28 hold buffers, 170 repair cells: 669 new cells.
   * - K31
     - 3d898c9, 8 threads, as ``make build/mask/5_eco.odb`` runs it
     - K30c's insertion, repair with the corrected ``unchanged.spef``, and the routing step of K29
     - Repair as in K30c: 116 slew buffers, 28 hold buffers, 643 new cells, 860 nets to route, new
       paths +312.5/+8.05 ps. Routing passed in three rounds and 65 minutes (04:07 to 05:12).
       Round 1 (860 nets): 57 faults with a routed net, 17 held nets to route again, 13 that the
       router routed again itself. Round 2 (39 nets): 2 faults, 1 held net. Round 3 (3 nets): none.
       890 nets routed, 30 of them release nets routed again; every other net's wires unchanged;
       the final rule check found no violation, and ``eco/cell_overlap.py`` no wire over a new
       cell's metal.

Routing
-------

The new cells of K1 were legalized by the detailed placer, which put many pins under the
release's M2 wires; the router computes pin access without seeing wires, and K3 kept 515
violations after ten passes at those pins. From K4 every new cell takes a site only where each of
its pins keeps two M2 tracks free of the release's wires. K6's violations fell faster (336 after
ten passes) but stopped at 16 to 17, and K8 shows what they are: end-of-line keep-out and spacing
to held wire ends, and shorts at pins, on M2 to M4, against wires that the router may not move.
The router treats every held wire as fixed, so no pass can clear a violation against one.

The routing step therefore routes in rounds and routes again the release nets in a round's
violations (K11a, K11b). Two faults were left that involve no held signal net: a new wire beside a
supply via stack on M3 (K11b, K12). The stacks' pads are 0.2 um wide and lie off the M3 tracks,
and the router kept a wire on the pad's edge track through 20 passes; an obstruction over the
whole stack, grown by two tracks, cleared it (K12c). Rounds that route only the nets in the last
violations are quick but leave the nets little room when many remain (K13), so the step routes
everything again while more than ten violations remain. K16 closed in five rounds with 38 release
nets routed again, which the plan counts as rerouted nets.

W13's faults
------------

``lvs`` found 60 shorts, each between release nets and the inside or a pin of a new scan
register::

   fail shorts: 60 shorts: ... the inside of u_config/pending_mask_barrel[6]$_SDFFE_PP0P_ to
   u_merge_sched/g_unit[0].u_merge/net3632, ... core_write_data[13] to the inside of
   u_config/pending_mask_barrel[0]$_SDFFE_PP0P_ ...

The scan register (``SDFHx1_ASAP7_75t_L``) has M2 pins and M2 obstructions across most of its
width, and the sites were chosen with the M2 tracks free only at the pins' x. The routing step
holds release wires as fixed, so a release M2 wire over a new register stayed there, and the
router's own report does not cover two fixed shapes. From K17 every M2 shape of a new cell, pins
and obstructions, must be clear of release wires, and ``eco/cell_overlap.py`` checks the routed
database for any wire over a new cell's metal of another net (234 shapes on K16's database).

``drc`` found 53 corner-to-corner faults in its 41 windows (``M2.S.6`` 11, ``M3.S.6`` 42),
which no stock block has. Each is between a new wire and a held one, at a line end on the
adjacent track, 0 to 3 nm staggered from the held wire's end::

   fail rule/M3.S.6: 42 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (60.58, 14.25) ...
   eco_mask_net_662 M3 x 60.588 to 60.606 ends at y 14.248
   u_merge_sched/g_unit[0].u_merge/_08360_ M3 x 60.552 to 60.570 starts at y 14.251

The router keeps the layers' corner spacing between its own wires but not against held special
wiring, which is how the step holds the release's nets. The section below gives what the step
does about it since, and how far that got.

Sign-off's ``routing`` check, which the pending row held open, reports the same kinds over the
whole die: 248 corner-spacing faults (59 on M2, 186 on M3, one each on M4 to M6), 120 M2 shorts
(77 against a new cell's metal, the rest between a release net and the net of a new cell's M2
pin), 18 end-of-line keep-out, 3 end-of-line spacing and 2 spacing faults on M2.

``frozen`` failed only because ``FILLER_*`` in ``[frozen]`` matched no change: sign-off's frozen
placement leaves filler out, and the exception is gone. ``record`` failed because
``runs/signoff.csv`` has no row for ``gms_mask`` yet. W13 ended::

   SIGNOFF FAIL gms_mask (not signed off): 25 passed; failed: frozen, drc, lvs, record; open: routing;
   not applicable: antenna, rebuilt, levels, faults

Its passing checks give the ECO's first figures on K16: setup +4.69 ps and hold +0.67 ps,
29.389 mW, cells added 607, moved 0, nets rerouted within the goal, bench latency 44 cycles and
25 cycles a crossing on the patched RTL, mutants and coverage passed.

The routing step's corner check (``eco/route_nets.py``) was calibrated on K16's routed database
against W13's routing check: it finds 235 of the 248 corner faults and names 281 places, of which
6 have no finding in W13. The 13 that it misses lie between two nets that different rounds routed,
which the check sees in the round that holds one of them, or against a new cell's M2 shape.

.. image:: mask/k5_layout.png
   :width: 480

The cells of K5 as placed (``eco/mask_image.py`` on the DEF that the routing step wrote for K9):
the ECO's registers in blue and its other cells in red, each grown by 1 um so that it shows, the
release's cells in grey. The pending masks lie by the configuration registers in the south-east,
the active masks and the key gates by the input and rank stages in the west, and the repair's
buffers along the long nets between them.

Corner faults and pin access after W13 (K19 to K25)
---------------------------------------------------

Keep-outs placed after a round, at each corner fault against a held wire, moved the faults more
than they cleared them (K19: 443 faults, then 291 elsewhere). Three changes followed, each judged
on the first round of the routing step on K18's or K25's insertion:

- Blockages beside held corners before detailed routing (K20 to K24). The router read them only
  once pin access no longer ran before the global route (K20's first start saw none of its
  966,000 blockages). Off-track blockages and V1 blockages broke the cut spacing of pin access
  vias that the router could not move (66 of K23's 188 violations), so blockages now sit at via
  sites on the tracks, on V2 and V3 only, and not near a routed net's pin. Corner faults on M2
  and M3 after a first round: 443 (K19), 142 (K24), 150 (K25).
- The global route of every net before the held nets become special (K21): first-pass violations
  2,436 against 7,986, since the new nets' guides keep out of the full M2 and M3 regions.
- The router's own rule checker on each round's output, with every net ordinary again, in place
  of the step's corner check. On K16's database it named 244 corner faults on M2 and M3 with a
  routed net where W13 named 245; the step's comparison on that database failed with 329
  violations.

What remained after K24 and K25's first rounds: line ends that the router lengthened beyond their
via (5 nm on M2, 11 nm on M3) into the corner spacing of a held wire's end, which the blockages did
not allow for (most of K25's 150 corner faults); 21 shorts at release pins whose net the ECO
changed, against held M2 wires; and keep-outs at pins that stopped the pins' access (K24's round
2: 253 violations, 990 nets against the goal of 1,000).

Held nets as ordinary nets (K26 to K29)
---------------------------------------

All three came from one cause: the router took the held wires as special wiring, against which it
keeps no corner spacing or end-of-line rule and which it can never move. From K26 the routing
session keeps every held net as an ordinary net with its wires but without a global route. The
router then routes only the changed nets, keeps every rule against the held wires as among its
own, and where a held net stands in the way it either routes it again itself or leaves a fault
that the next round clears by routing that net too. What the step learned on the way:

- The router reports release 1.2's own end-of-line keep-outs between held wires near the new ones
  (64 of K26's 109 router violations); sign-off's rule deck has no such fault, and they are no
  longer the step's.
- The router routed an H-tree net again (K27), so the H-tree stays special wiring. Holding every
  clock net as special wiring took the access points of register pins beside them (K28).
- From its 18th pass the router rips up held nets far from any fault, and then stops on a held
  pin without an access point (K27); rounds stop after 12 passes.

K29 passed in three rounds: 989 nets routed, of which 52 release nets routed again, no held net
changed, no router or rule check violation. Its finishing, views and sign-off follow below.

Sign-off of K29 (W14)
---------------------

``make -o build/mask/7_2_repair.odb -o build/mask/5_eco.odb mask-views`` finished K29's layout
(``eco``'s finishing stage: setup +6.59 ps at SS, hold +2.58 ps at FF on the extracted routes) and
wrote its GDS and views. Run W14 is ``signoff run signoff/gms_mask.toml -j 8`` on it, with the
pending rows of the time (routing, lvs, drc, record). Its console is ``runs/mask/w14_console.txt``::

   SIGNOFF FAIL gms_mask (not signed off): 25 passed; failed: routing, drc, lvs, goals; open: record;
   not applicable: antenna, rebuilt, levels, faults

``routing``, ``drc`` and ``lvs`` failed only because nothing failed under their pending rows any
more: the routing check, LVS (the GDS traced to the cells' pins) and the deck on the default 41
windows found no fault, where W13 on K16 found 248 corner faults and 120 shorts, 60 LVS shorts and
53 corner faults. The rows are gone. ``goals`` failed on ``cells_added``, 712 against 706, which
now has its own pending row. W14's figures: setup +6.59 ps at SS and hold +2.58 ps at FF in the
functional mode, 29.395 mW, IR drop 1.35%, clock skew 52.2 ps, cells added 712, removed 0,
resized 0, moved 0, nets rerouted 987 (goal 1,000), bench latency 44 cycles and 25 cycles a
crossing, mutants 93.3% on the patched RTL.

Run W15 is the same sign-off with the three rows removed and a row for ``cells_added``, in its
own output folder; it started at 00:32 on 8 threads and ended at 01:01. Its console is ``runs/mask/w15_console.txt``::

   SIGNOFF OPEN gms_mask (not signed off): 28 passed; open: goals, record;
   not applicable: antenna, rebuilt, levels, faults

Its figures equal W14's but for the mutants, 90.0% against 93.3%: mutant 9 (``first1`` reset to 1
in ``gms_sort9``), which sign-off's set-aside proof put aside in W14, survived in W15, as it did in
W11 against W12 of release 1.2 (README, Known weaknesses). The other survivors, 16, 23 and 94, are
the three of release 1.2. ``gms_mask`` is therefore not signed off for two reasons only: 712 cells
added against the goal of 706, and no recorded run, which ``make signoff`` writes.

The project checks on K29's database (``make -k CHECK_DB=build/mask/6_final.odb
CHECKS=build/mask/checks SCAN_CHAINS=build/mask/scan_chains.txt checks checks-bad``) passed:
all 16 chains shift, clock skew 55.6 ps at SS and 37.4 ps at FF over 10,406 registers (limit
80 ps), SLVT share 19.57%, no violation of the three yield rules, reset X-check, and the shift
crossing of chain 15 at SS and FF. Every bad input failed as it must, and the ECO's clock walk
stopped on its opened pin. ``make BUILD=build/mask -o build/mask/6_final.odb check-views
check-views-bad`` passed on K29's views (every view matches the final layout) and failed on all
five faults of the bad views, as it must.

A weakness that the checks do not fail: the sector registers' outputs are release nets that the
ECO taps for the sector multiplexer, and the repair holds release nets as they are. On K29's final
database at SS (OpenROAD on ``6_final.odb`` with ``6_final_ss.spef``, a session not kept in the
flow) the worst slew at an ECO cell's input is 300.1 ps, on ``u_input/_0448_``, the output of
``sector_reg[1]`` (an ``SDFHx1``) with 24 loads, against the library's 320 ps.

Sign-off's DRC check draws 41 of the die's 204 windows; 143 tiles hold a cell or a wire of a net
that the ECO routed. Seeded draws (``eco/drc_draws.sh``, up to three side by side on 4 threads
each, with W15 as the default draw) ran on K29's layout from 00:32 to 02:26, when the unfinished
ones were stopped. The default draw and 19 seeded draws that ran to their end (seeds 1 to 6, 8,
12 to 17, 19 to 21, 25 to 29 and 31; a seed that added no unchecked tile was stopped early)
checked 135 of the 143 tiles, with no marker outside the stock classes. Eight tiles were not
checked: c12r00, c13r00, c15r00, c15r01, c16r01, c14r02, c05r10, c05r11.
``runs/mask/k29_drc_windows.txt`` is written by ``eco/drc_windows.py`` from those draws.

.. image:: mask/k29_layout.png
   :width: 480

K29's cells as routed (``eco/mask_image.py`` on its final DEF): the ECO's registers in blue and
its other cells in red, each grown by 1 um, the release's cells in grey.

One goal is still missed: K25's insertion and repair, which K29 routed, add 712 cells against the
goal of 706. The repair's 185 slew buffers lie on the long nets between the pending masks by the
configuration registers and the active masks on the ungated leaf buffers of the input stage, which
spread over 58 x 100 um since few leaves there have room (run X4's insertion). Repair on
global-route parasitics (213 buffers) and with buffers of four times drive at least (193) gave
more, not fewer; so did active masks on the ungated leaves by the pending masks, with the logic
started there (291 slew buffers on 101 nets, 325 repair cells in all), since the sector
multiplexer's inputs and the 117 key gates then pull the logic apart. None of the three is in the
flow.

Cells added (K30, K31)
----------------------

The repair's buffers on K25's insertion (OpenROAD on ``7_2_repair.odb``, tracing each buffer back
to the cell that drives its chain): 81 on the nets of 34 pending masks, 59 on those of 20 active
masks, 45 on 19 nets of the new logic (the commit enable to the 36 active masks, the three masked
bits to the 117 key gates, and the data multiplexers of the mask registers that those nets reach).
Thirteen active masks stood 112 to 128 um from the sector registers, on leaves by the
configuration registers, because the leaves near the input stage that had room and free sites
had taken four new registers each. Their nets crossed the die from the pending masks and back to
the multiplexer.

Trials K30a and K30b moved the active masks, and K30a the multiplexer too, towards the
configuration registers; both gave more buffers, since the leaves there had no more room than by
the input stage and the masks spread further. K30c kept K25's method and let a leaf take up to
eight new registers within the same group limits (16 registers within 10 um, and the load that
the tree sized the leaf for): 144 repair cells and 643 new cells. Fixing the multiplexer's place
(K30d) or a limit of six (K30e) gave more. K30c's limit is the one in the flow.

K30c's repair session warned that two changed scan nets kept release 1.2's parasitics
(STA-1651): ``eco/spef_drop.py`` compared the database's names with the SPEF's, which escapes
the dot in ``g_unit\[0\]\.u_merge`` as well as the brackets, so it left those two nets in
``unchanged.spef``. It now compares names without their escapes and fails when a changed release
net is not found; on K30c's list it drops 217 nets where it dropped 215, and with an unknown net
added to the list it failed, as it must. K25's list had no such net.

Sign-off of K31 (W16)
---------------------

K31's layout was finished by ``make mask-views`` (``eco``'s finishing stage: setup +5.52 ps at SS,
hold +2.58 ps at FF on the extracted routes). A first start, ``make -o build/mask/5_eco.odb
mask-views``, finished nothing: with ``5_eco.odb`` taken as old, make found K29's
``6_final.odb`` up to date, and the sign-off that followed on it was stopped after seven minutes.

Run W16 is ``signoff run signoff/gms_mask.toml -j 8`` on K31's layout in its own output folder,
with ``signoff/pending`` empty, from 05:34 to 06:03. Its console is ``runs/mask/w16_console.txt``::

   SIGNOFF FAIL gms_mask (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults

Only the record failed, since no run has recorded ``gms_mask``'s figures yet; ``make signoff``
runs its sign-off with ``--record``. Goals: cells added 643 (at most 706), moved 0, nets rerouted
890 (at most 1,000), and the bench's 44 cycles of latency and 25 cycles a crossing. Setup +5.52 ps
at SS and hold +2.58 ps at FF in the functional mode, 29.39 mW, IR drop 1.35%, clock skew 55.4 ps,
clock slew 43.1 ps, port skew 29.5 ps, cell area 8,864.5 um2, wire length 403,125 um. Routing,
LVS and DRC on the default 41 windows found no fault. Mutants 90% (27 of 30), with the same
survivors as W15: 9, 16, 23 and 94.

W16's worst setup path is release 1.2's own, from ``half[234]`` to ``merged[145]`` in
``u_merge_sched``, which the ECO does not touch: +5.52 ps against +9.65 ps in release 1.2 (W15 on
K29: +6.59 ps). Every net on it carries 1 to 2% more capacitance in the ECO's extraction. Compared
net by net (a script over the two SPEFs, not kept in the flow), 19,888 of the 61,750 nets that
both layouts share differ in total capacitance, most by +0.5 to +3%. Release 1.2's own database,
extracted again in a fresh session, gives its SPEF exactly, and K31's insertion alone (the
changed nets' wires cleared, no new wire) moves 5,846 nets, most of them down. The change
therefore comes with the new and rerouted wires. How it reaches nets that have no coupling
capacitor to a routed net was not found: ``clk_feed_out``, at the root of the H-tree, gains 2.6%
in its capacitances to ground alone. Sign-off's parasitics equal the finishing stage's on that
net.

``make mask-paths`` (``eco/mask_paths.tcl``, one corner a session on the extracted layout) gives
the worst paths through the ECO's 643 cells: setup +243.51 ps at SS, from
``u_input/sector_count[3]`` through the commit enable and its buffers to
``active_mask_overlap[5]``, and hold +21.22 ps at FF. With a name that is not in the layout added
to the cell list it stopped with an error, as it must.

.. image:: mask/k31_layout.png
   :width: 480

K31's cells as routed (``eco/mask_image.py`` on its final DEF): the ECO's registers in blue and
its other cells in red, each grown by 1 um, the release's cells in grey. The pending masks stand
between the south-east SRAMs, the active masks in the south-west by the input stage, and the
repair's buffers along the south edge between them.
