Runs
====

Each run below was made with the flow and RTL of the commit named, on 8 threads. ``signoff.csv``
holds the figures of run W20 for ``gms`` and of run W18 for ``gms_mask``, written by ``signoff run
--record``. WNS and TNS are
setup at the SS corner with 5% OCV, 10% on the SRAMs and 30 ps uncertainty, estimated from placement
until the tree is built. The functional figures hold ``scan_en`` at 0, as sign-off's functional
mode does; the flow figures leave it free. Area is standard cells and macros as the placer reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ns
     - Hold, ps
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - S1-1 to S1-3
     - 6b90fea
     - synthesis, ``NUM_MERGE`` 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 10,306 to 12,229
     - synth_count.rst
   * - P1
     - 6b90fea
     - placement, ``NUM_MERGE`` = 2, flow scripts before 558a31e
     - -105 (flow)
     - -248.7
     - not run
     - not run
     - not run
     - 10,154
     - placement.rst
   * - S2, P2
     - 558a31e, scan stitch of the parent
     - placement, ``NUM_MERGE`` = 1
     - -7.0 (flow)
     - -0.085
     - not run
     - not run
     - not run
     - 9,624
     - placement.rst
   * - P3
     - 558a31e
     - placement, lockup latch in chain 15
     - -20.5 (flow), -8.9 (functional)
     - -1.215, -0.156
     - not run
     - not run
     - not run
     - 9,622
     - placement.rst
   * - S3, P4
     - 558a31e with the merge change of the next commit
     - placement
     - -0.6 (flow), +37.5 (functional)
     - -0.001, 0
     - not run
     - not run
     - not run
     - 9,714
     - placement.rst
   * - P5
     - 3a31a63
     - placement, scan_en bounded to 4 ns in the flow, tie cells behind scan_out removed
     - +4.3 (flow and functional)
     - 0
     - not run
     - not run
     - not run
     - 9,753
     - placement.rst
   * - C8
     - d56c53e
     - clock tree and repair on P5
     - +4.2
     - 0
     - -0.4 at FF
     - not run
     - not run
     - 11,188
     - backend.rst
   * - R1, R2
     - d56c53e (on C7 of P3)
     - global route, stopped
     - 
     - 
     - 
     - not converged after 50 rounds
     - not run
     - 11,202
     - backend.rst
   * - R3
     - d56c53e
     - global route on C8, stopped
     - 
     - 
     - 
     - not converged after 15 rounds
     - not run
     - 11,188
     - backend.rst
   * - R4
     - route.tcl of the next commit
     - global route on C8 with overflow allowed, then detailed route
     - see backend.rst
     - 
     - 
     - see backend.rst
     - see backend.rst
     - 11,188
     - backend.rst
   * - P6
     - 1224597
     - placement with 20 um bank channels
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 9,744
     - backend.rst
   * - C9
     - 1224597
     - clock tree and repair on P6
     - +5.6
     - 0
     - 0.0 at FF
     - not run
     - not run
     - 11,266
     - backend.rst
   * - C9r
     - on a checkpoint of C9, not committed
     - scan chains reordered by cluster before the repair
     - +5.4
     - 0
     - -0.2 at FF
     - not run
     - not run
     - 11,239
     - backend.rst
   * - R5a, R5
     - 1224597, 3e0e72b
     - global and detailed route of C9 (R5a lost its database to a script error)
     - 
     - 
     - 
     - 0
     - 0
     - 11,266
     - backend.rst
   * - F1
     - 3e0e72b with the filler fix of c4a094b
     - fill and extraction of R5
     - -83.8 (extracted)
     - -13.87
     - -3.8 at FF
     - 0
     - 0
     - 11,266
     - backend.rst
   * - W1
     - as F1
     - whole ``signoff run`` on F1
     - -83.8
     - 
     - -3.8 at FF
     - 
     - DRC passed
     - 11,266
     - backend.rst, signoff/w1_console.txt
   * - E1, E2
     - c4a094b
     - timing ECO on F1 with new cells, stopped (RSZ-0074, then DRT-1231)
     - +5.2 (E2, estimate)
     - 0
     - +5.0 at FF (E2, estimate)
     - 
     - 1,634 when stopped
     - 
     - backend.rst
   * - E3
     - b2f542b
     - timing ECO on F1 by threshold swaps
     - -3.9
     - -0.004
     - -3.0 at FF
     - 
     - no wire changed
     - 11,266
     - backend.rst
   * - F2, W2
     - b2f542b
     - fill and extraction of E3, then whole ``signoff run``, stopped after LVS
     - +8.9
     - 0
     - -10.2 at FF
     - 
     - 655 nets open
     - 11,266
     - backend.rst, signoff/w2_partial_console.txt
   * - K1
     - the commit after b2f542b
     - project checks on ``6_final``: scan shift, skew, SLVT share, rule report, reset, utilization
     - 
     - 
     - 
     - 
     - rule report: 135 trunk pieces
     - 
     - backend.rst
   * - L1
     - 9609899
     - setup loss on the 200 worst endpoints, C9 placement estimate, R5 global routes, F1 extracted
     - +5.6, -45.5, -83.8
     - 
     - 
     - 
     - 
     - 
     - timing_loss.rst
   * - H1
     - 9609899
     - hold buffers of C9 by path class
     - 
     - 
     - 
     - 
     - 
     - 
     - hold_buffers.rst
   * - I1 to I3
     - 9609899, then the grid of 05b67a9
     - ``signoff run --only ir`` on F1 with its grid rebuilt, old (I1) and new (I2), and the stack check's bad grid (I3)
     - 
     - 
     - 
     - 
     - 
     - 
     - ir_drop.rst
   * - S1, S2
     - 9609899 with the shift constraints of 37125da
     - chain 15 through its lockup latch on F1, then the shift exceptions with ``--only sdc,constrained,exceptions``
     - 
     - 
     - 
     - 
     - 
     - 
     - shift_crossing.rst
   * - T1, T2, T2a, T2b
     - ac5d79b
     - rule report with the trunk by structure on F1, then global routes of C9 with three trunk definitions
     - 
     - 
     - 
     - 0 in all three
     - 
     - 
     - trunk_rule.rst
   * - T3, T3b
     - 83411c5, trial copies of the tree and global-route scripts
     - tree ending at the split gates on X1's placement, then global route with the structural
       trunk as clock nets; T3's repair stopped
     - +4.0 (T3b, global routes)
     - 
     - -2.2 at FF (T3b)
     - 0 in both
     - 
     - 10,877 (T3b)
     - trunk_rule.rst
   * - V1
     - 37125da
     - views of F1 and ``check-views``, ``check-views-bad``: every part passes, 5,726 port slacks within 0.001 ps of flat timing, all four bad inputs fail
     - 
     - 
     - 
     - 
     - 
     - 
     - doc/integration.rst
   * - P7
     - 05b67a9
     - placement with every port buffered and the new wire estimate, 20 ps margin
     - +22.3
     - 0
     - 
     - 
     - 
     - 9,893
     - backend.rst
   * - C10
     - 05b67a9
     - clock tree, 30 ps setup margin, 4,028 hold buffers, 1,928 balance buffers
     - +17.3
     - 0
     - -0.2 at FF
     - 
     - 
     - 11,413
     - backend.rst
   * - G1
     - ac5d79b
     - global route and repair on its parasitics (before repair +6.2 and -2.9 at FF)
     - +19.5
     - 0
     - +2.7 at FF
     - 0
     - 
     - 11,462
     - backend.rst
   * - R6
     - ac5d79b
     - global and detailed routing of G1, 69 minutes
     - 
     - 
     - 
     - 0
     - 0
     - 11,462
     - backend.rst
   * - E4
     - 1ff0a42
     - threshold-swap ECO on R6, extracted (before: -19.0 setup, -2.0 hold at FF)
     - +9.8
     - 0
     - -2.0 at FF
     - 
     - 0, no open net
     - 11,462
     - backend.rst
   * - F3
     - 7570571
     - fill and extraction of E4 (``6_final``), layout picture runs/route/layout.png
     - +9.8 (extracted)
     - 0
     - -2.0 at FF
     - 0
     - 0
     - 11,462
     - backend.rst
   * - P2
     - 8058ac9
     - ``signoff run --only structure,crossings,slack,electrical,ir`` on F3
     - setup passes
     - 
     - -1.97 at FF, 8 endpoints
     - 
     - 
     - 11,462
     - backend.rst
   * - EC1 to EC4
     - 92efaac, trial script
     - delay cells ahead of E4's 24 hold endpoints, incremental routing
     - 
     - 
     - 
     - 
     - stopped: DRT-1231, then every net rerouted
     - 
     - backend.rst
   * - G2
     - 0f9a0cc
     - global-route repair of C10 with 8 ps hold margin; its routing was stopped, since X1 repeated it
     - +8.1 (global routes)
     - 0
     - +6.6 at FF
     - 
     - 
     - 
     - release.rst
   * - X1
     - 0f9a0cc, sign-off step at a863aa3
     - ``make signoff`` from a clean checkout and an empty build (P8, C11, G3, R8, E6, F5, views)
     - +9.81 (extracted, after the ECO)
     - 0
     - -9.77 at FF
     - 0
     - 0 (router); patches lost in the ECO
     - 11,676
     - release.rst
   * - W3
     - a863aa3
     - whole ``signoff run --record`` inside X1
     - +9.81
     - 
     - -9.77 at FF, -2.23 at TT
     - 
     - routing, DRC, LVS fail
     - 
     - release.rst
   * - W4
     - a863aa3
     - ``signoff run --release`` on X1
     - +9.81
     - 
     - -9.77 at FF
     - 
     - as W3, and record
     - 
     - release.rst
   * - X1c
     - a863aa3
     - ``make -k reset-xcheck shift-crossing checks-bad`` on X1's build
     - 
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - X1b
     - 09f76a1
     - ECO, apply step, finish and GDS on X1's routes, then ``signoff run --only
       routing,drc,lvs,slack,electrical``
     - +9.81
     - 
     - -9.77 at FF
     - 
     - routing, DRC, LVS pass
     - 11,676
     - release.rst
   * - E7
     - 0f9a0cc, own sessions
     - threshold swaps tried against the hold misses of X1b's ECO database, and hold read with one
       and with both corners loaded
     - 
     - 
     - -6.35 (both corners) against -12.06 (FF alone) on one input path
     - 
     - 
     - 
     - backend.rst
   * - E8
     - 83411c5
     - the ECO steps (setup, hold at FF alone, setup check at SS alone, apply) on X1's routes
     - +9.81 (extracted)
     - 0
     - +1.70 at FF
     - 
     - 0 (router)
     - 
     - backend.rst
   * - W5
     - 83411c5
     - finish and GDS on E8, then ``signoff run --only
       slack,clocks,electrical,routing,drc,lvs,crossings``
     - +9.8
     - 
     - +2.2 at FF, +8.6 at TT, +17.1 at SS
     - 
     - routing, DRC and LVS pass
     - 
     - backend.rst
   * - X2
     - 83411c5, sign-off step at 279cb06
     - ``make signoff`` from a clean checkout and an empty build; flow stages repeat X1, ECO
       repeats E8
     - +9.81 (extracted, after the ECO)
     - 0
     - +1.70 at FF (ECO)
     - 0
     - 0
     - 11,676
     - release_1_1.rst
   * - W6
     - 279cb06
     - whole ``signoff run --record`` inside X2: ``SIGNOFF PASS``
     - +9.81
     - 
     - +2.17 at FF, +8.6 at TT
     - 
     - routing, DRC, LVS pass
     - 
     - release_1_1.rst
   * - W7
     - 279cb06
     - ``signoff run --release`` on X2's build: ``SIGNOFF PASS``
     - +9.81
     - 
     - +2.17 at FF
     - 
     - pass
     - 
     - release_1_1.rst
   * - W8
     - 279cb06
     - ``signoff run --only lock`` in the working checkout
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_1.rst
   * - X3
     - b9ea6b4
     - ``make signoff`` from a clean checkout and an empty build, at that one commit from start to
       end; trunk routed first in two passes
     - +9.65 (extracted, after the ECO)
     - 0
     - +2.58 at FF (ECO)
     - 0
     - 0
     - 10,695
     - release_1_2.rst
   * - W11
     - b9ea6b4
     - whole ``signoff run --record`` inside X3: ``SIGNOFF PASS``, 27 passed; project checks clean,
       rules a, b and c at 0
     - +9.65
     - 
     - +2.58 at FF, +10.40 at TT, +18.52 at SS
     - 
     - routing, DRC, LVS pass
     - 
     - release_1_2.rst
   * - W12
     - b9ea6b4, with W11's figures in ``runs/signoff.csv``
     - ``signoff run --release`` on X3's build: ``SIGNOFF PASS``, 28 passed
     - +9.65
     - 
     - +2.58 at FF
     - 
     - pass
     - 
     - release_1_2.rst
   * - D22 to D43
     - b9ea6b4, X3's clone, 4 threads each
     - ``signoff run --only drc --seed N``, 22 draws beside W11's default
     - 
     - 
     - 
     - 
     - pass in each; 192 of 204 windows checked
     - 
     - drc_windows_1_2.rst
   * - P1
     - 9042416
     - ``signoff run --only structure,crossings,slack,electrical,power,ir`` on ``6_final``
     - -83.8
     - 
     - -3.8 at FF
     - 
     - 
     - 11,266
     - backend.rst

Bench runs are ``signoff run`` on the RTL, with the checks named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - B1
     - da50c99
     - lock, design, bench (workload run only)
     - PASS, crossing 25 cycles, latency 44 cycles
   * - B2
     - f0a8780
     - lock, design, bench (workload run only)
     - PASS, crossing 25 cycles, latency 44 cycles
   * - B3
     - 9e8d368
     - lock, design, bench, mutants, coverage (all ten runs)
     - PASS, mutants 27 of 30 and 19 of 20 in control logic, lines 100%, branches 99.7%,
       crossing 25 cycles, latency 44 cycles
   * - B4
     - the commit that declares the RTL freeze
     - lock, design, bench, coverage (all ten runs)
     - PASS, lines 100%, branches 99.7%
   * - CI1
     - d56c53e
     - ``.ci/run`` on a clean clone with an empty HOME, ``NUM_CORES=4``
     - passed in about 28 minutes: mutants 27 of 30 (survivors 16, 23 and 94 in control), early
       sign-off PARTIAL with 5 passed
   * - CI2
     - 9042416
     - ``.ci/run`` on a clean clone with an empty HOME
     - failed at ``check-floorplan`` after the bench passed: the chain trace stopped at
       ``scan_out[6]``, whose last flop also feeds logic in the quick CI placement. Commit 19049e5
       traces through every buffer. On the same clone and build, with 19049e5, the steps from
       ``check-floorplan`` to the end (its bad input, utilization with its bad inputs, early
       sign-off PARTIAL with 4 passed) then passed. The whole of ``.ci/run`` was not run again.
   * - CI3
     - 92efaac
     - ``.ci/run`` of the landing, as the project's CI ran it
     - failed after 971 s in ``check-floorplan``: ``scan_chains`` broken in chains 5 to 9 and
       ``scan_balance`` read chains of 2 to 654. The quick CI placement has no timing repair, and
       ``repair_design`` buffered long steps between two chain flops, which the trace followed only
       before ``scan_out``. Commit e1b2945 follows repair buffers at every step of a chain.
   * - CI4
     - e1b2945
     - ``.ci/run`` on a clean clone with an empty HOME, ``NUM_CORES`` = 8
     - passed in 18 min 11 s: mutants 90% and 95% in control, lines 100%, branches 99.7%, chains of
       651 to 654 with every step traced, early sign-off PARTIAL with 4 passed
   * - CI5
     - 5381ad6
     - ``.ci/run`` on a clean clone with an empty HOME, ``NUM_CORES`` = 8
     - passed in 19 min 29 s, early sign-off PARTIAL with 4 passed

Clock tree ending at the leaf drivers, and DRC windows of release 1.1
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Result
     - Record
   * - Y1 to Y6
     - fbdede1 to d9fe791, trial copies on 4 threads
     - tree and global-route stages on X2's placement, depth, buffer spacing, clock wire estimate
       and balance limits changed one at a time
     - seven levels with a buffer on every second level; no trunk net off M6 and M7 at global
       route from Y5 on; 2,393 hold buffers after the tree (Y6)
     - clock_tree.rst
   * - Y7
     - d9fe791
     - ``make gds`` in the development build from X2's placement, then ``make checks``
     - routed with 0 violations; setup +26.55 ps, hold +2.31 ps in the finish stage; core skew 55.5
       and 38.6 ps; rule report a 0, b 344, c 0
     - clock_tree.rst
   * - W9
     - d9fe791 database, sign-off configuration of 6849f9c
     - whole ``signoff run`` on Y7's build, with its own output folder
     - ``SIGNOFF FAIL``: 27 passed (LVS and DRC among them); clock slew 98.4 ps at TT on 40 of 10,437
       pins against 60 ps, and cell area, power and wire length differ from W6's record; setup
       +26.55 ps, hold +2.31 ps at FF, power 28.47 mW, IR 1.29%
     - clock_tree.rst
   * - Y8 to Y10
     - 6849f9c and its working copy, trial copies on 4 threads
     - M6 estimate with the SRAM gates sized for their pins (Y8), balance on the global routes (Y9),
       balance moved to ``flow/balance.tcl`` (Y10)
     - Y8: 2,710 hold buffers after the tree; Y9: spread 50.6 to 48.5 ps, setup 5 ps worse,
       repair stopped on ``EST-0104``; Y10: repeats Y8's tree, setup +35.80 and hold +4.34 at FF
       after the global-route repair
     - clock_tree.rst
   * - D1 to D21
     - release 1.1 database (X2)
     - ``signoff run --only drc --seed N`` for 21 further draws of 41 windows
     - 189 of 204 windows checked with W6's draw, DRC passes in every draw, no rule beyond the stock
       classes
     - drc_windows.rst
   * - Y11
     - flow of this record's commit, trial copy on 4 threads
     - tree stage on X2's placement with groups held within 10 um and the slew guard of the balance
     - 1,256 leaf drivers (852 before), spread -29.7 to +38.1 ps at SS on placement estimates,
       3,670 hold buffers after the tree (Y8: 2,710); skew on the global routes 69.2 ps at SS
       (Y8: 50.6 ps); not routed in detail
     - clock_tree.rst
   * - R1 to R5
     - working copies of 3c60e55's trunk pass, trial copies on 4 and 8 threads
     - the trunk alone routed in detail on Y7's (R1 to R4) and Y12's (R5) global route, with
       obstructions added step by step, then ``scripts/check_rules.tcl``
     - rule b 337 alone, 51 with pin windows and closed tracks beside the supply, 26 with the
       windows cut between nets; two passes in one session lost their obstructions (R4), and M5
       bands round the trunk tracks left 254 router violations (R5)
     - clock_tree.rst
   * - Y12
     - bebbef9 with a trunk pass in the global route's session, trial copy on 8 threads; then
       ``make`` of the ECO, finish, GDS and views in the development build
     - routing stage on Y11's global route
     - 0 router violations, 0 unrouted nets; rule b 336, since the pass ran without its
       obstructions; setup +31.60 ps, hold +2.59 ps at FF after 8 hold swaps
     - clock_tree.rst
   * - W10
     - Y12's build, sign-off configuration of 3c60e55
     - whole ``signoff run`` with its own output folder, 4 threads
     - ``SIGNOFF FAIL``: 27 passed, clocks among them (clock slew 45.12 ps, clock skew 57.2 ps);
       signal slew 0.3615 ns at FF on scan enable pins of ``u_calo_write``'s gate clones (limit
       0.32 ns); record differs from W6's
     - clock_tree.rst
   * - Y13
     - bebbef9 with groups within 20 um, trial copy on 3 and 4 threads
     - tree and global-route stages on X2's placement
     - 947 leaf drivers; skew on the global routes 54.0 ps at SS, 27.5 ps at FF; worst clock pin
       51.5 ps at TT on the global routes; not routed
     - clock_tree.rst
   * - Y14
     - 3c60e55, trial copy on 8 threads
     - trunk pass and detailed route on Y12's global route, then ``scripts/check_rules.tcl``
     - 0 router violations, 0 unrouted nets, 2 of 46 trunk nets changed by the second pass; rule b
       18 after the trunk pass and 22 routed (Y12: 336), rules a and c 0
     - clock_tree.rst
   * - Y15
     - 3c60e55 with the global-route repair keeping slew 35% under the limit, trial copy on 4 and
       8 threads
     - global-route and routing stages on Y11's tree, then extraction and a slew report
     - 46 buffers in 24 nets for slew (Y11: 4 in 2); setup +40.35 ps, hold -0.28 ps at FF on the
       global routes; routed with 0 violations; no pin over the slew limit at SS or FF (Y12: 26);
       rule b 44
     - clock_tree.rst
   * - Y16
     - the two trunk passes of this record's commit, trial copy on 8 threads
     - trunk passes by depth parity and detailed route on Y12's global route, then
       ``scripts/check_rules.tcl``
     - 0 router violations, 0 unrouted nets, 2 of 46 trunk nets changed by the detailed route;
       rule b 8 after the trunk passes and 12 routed, on two nets; rules a and c 0
     - clock_tree.rst
   * - Y17
     - b9ea6b4, trial copy on 8 threads
     - trunk passes by depth parity and detailed route on Y12's global route, then
       ``scripts/check_rules.tcl``
     - 0 router violations after each pass and the detailed route, 0 unrouted nets, 1 of 46 trunk
       nets changed by the detailed route; rule b 0 after the trunk passes and 0 routed; rules a and
       c 0
     - clock_tree.rst


Release 1.4: the trunk down to the leaf buffers
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Result
     - Record
   * - N1
     - working tree of a60c127 with the new trunk trace, 8 threads
     - ``make place``, ``route``, ``gds`` and ``views`` in the development build, then ``signoff
       run`` whole (-j 6)
     - die 163.296 x 116.640 um at 47.92%; setup +8.54 ps, hold +2.33 ps (sign-off); routed with 0
       violations; 82 trunk nets, rule b 42 on the routed database; ``SIGNOFF FAIL``: 28 passed,
       ``die_area_um2`` 19,047 over 18,790
     - trunk_leaf.rst
   * - N2a to N2d
     - working tree, trials from N1's global route, 8 threads
     - trunk passes with the windows of one net's pins cut apart, in four arrangements
     - see the record; N2c routed with 0 violations and rule b 42
     - trunk_leaf.rst
   * - N3
     - 923f96d's trunk passes, trial from N1's global route, 8 threads
     - the H-tree by depth parity, then the leaf level, then every net
     - rule b 14 after the passes (3 leaf nets, the H-tree clean) and 47 routed (8 nets, 10 trunk
       nets changed by the routing of every net); 0 router violations
     - trunk_leaf.rst
   * - X6
     - 923f96d
     - ``make signoff`` from a clean checkout and an empty build, at that one commit from start to
       end, 99 minutes
     - setup +38.01 ps, hold +1.78 ps at FF (W20); 0 router violations; 76 trunk nets, rule b 3
       after the trunk passes and 50 finished (7 nets), rules a and c 0; utilization 48.82%; every
       other project check and the views check passed; exit status 1 from the rule report
     - release_1_4.rst
   * - W20
     - 923f96d
     - whole ``signoff run --record`` inside X6
     - ``SIGNOFF PASS gms: 27 passed``; mutants 97% and 95%, lines 100%, branches 99.7%; power
       29.28 mW, IR drop 1.26%; DRC default draw of 41 windows clean
     - release_1_4.rst
   * - W21
     - 923f96d, with W20's figures in ``runs/signoff.csv``
     - ``signoff run --release`` on X6's build
     - ``SIGNOFF PASS gms: 28 passed``
     - release_1_4.rst
   * - CI6
     - 923f96d
     - ``make ci`` on a clean clone with an empty HOME, beside X6 (``.ci/run``'s package step not
       run)
     - passed in 8 minutes: mutants, coverage, flow through placement with the floorplan checks,
       utilization open in ``signoff/pending``, early sign-off PARTIAL with 4 passed
     - 
