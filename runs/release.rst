Release 1.0 (X1, W3, W4)
========================

Run X1 is ``make signoff`` on a clean clone of commit 0f9a0cc with an empty ``build`` folder, on
8 threads. It started at 16:06 and reached its sign-off step at about 19:20. While the views were
being written, the clone was moved to commit a863aa3, which changes only ``signoff/pending`` and
documents, so that the slew row, which the ECO had closed, would not stand stale. No input of a flow
stage changed, so make rebuilt nothing for it. Run W3 is the whole ``signoff run --record`` inside
X1, and W4 is ``signoff run signoff/gms.toml --release`` on the same build, run beside it on
7 threads.

Flow stages
-----------

Placement and the tree repeated P7 and C10 exactly (same scan chains, +22.3 ps at placement, 4,028
hold buffers after the tree), and the global-route stage repeated the interrupted run G2 of the
same commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Hold at FF, ps
     - Area, um2
     - Notes
   * - P8 (placement)
     - +22.3
     - 
     - 9,893
     - chains of 649 to 656 flops, 102 ``hclk`` flops ahead of the lockup latch
   * - C11 (tree)
     - +17.3
     - -0.2
     - 11,413
     - 4,028 hold buffers
   * - G3 (global-route repair)
     - +8.1
     - +6.6
     - 
     - 8 ps hold margin: 3,590 hold buffers (655 in G1 at 3 ps)
   * - R8 (routing)
     - 
     - 
     - 
     - 0 violations after 30 passes, 86 minutes
   * - E6 before the ECO, extracted
     - -44.97
     - -9.77
     - 
     - TNS -3.20 ns setup, -0.044 ns hold
   * - E6 after the ECO
     - +9.81
     - -9.77
     - 11,676
     - 112 setup swaps, 3 hold swaps, 2 slew swaps, no pin over 304 ps at SS, SLVT 18.02%

The 8 ps hold margin on the global routes did not hold through routing. The worst hold path at FF
after extraction runs from ``u_calo_write/write_data[149]`` to the scan input of
``u_calo_write/beat_data[152]``, a scan step whose capturing clock arrives 51.5 ps after the
launching one (181.2 against 232.7 ps). It read +6.6 ps on the global routes and -9.77 ps on the
extracted routes, so hold lost 16 ps there, against 4.7 ps in G1 to E4. Setup lost 53 ps (+8.1 to
-44.97 ps), which the threshold swaps recovered.

Sign-off (W3)
-------------

W3 ended in ``SIGNOFF FAIL gms (not signed off): 23 passed; failed: routing, drc, lvs, slack``.
Design, bench, coverage, mutants, RTL, equivalence, gate simulation, structure, crossings, macros,
grid, placement, size, parasitics, electrical, corners, clocks, constraints, power, IR and goals
passed. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - W3
   * - Setup at SS, worst
     - +9.81 ps, ``u_merge_sched/issue_m`` to ``half[409]``
   * - Hold at FF, worst
     - -9.77 ps, 12 of 22,025 endpoints, ``u_calo_write`` scan steps (pending)
   * - Hold at TT, worst
     - -2.23 ps, 1 endpoint, the same step (not pending, so a failure)
   * - Slew
     - every pin within 0.32 ns in both modes at every corner
   * - Port register skew, ``clk`` at SS
     - 27.0 ps against 49.9 ps, mean arrival 330.1 ps
   * - Power at the workload, TT
     - 32.37 mW, 18.99 mW of it in the macros (an estimate, see the integration notes)
   * - Static IR drop
     - VDD 1.66%, VSS 1.52% against 2.5%
   * - Routing rules
     - 16 of 21 items fail: 813 to 5,977 corner-spacing markers on M2 to M4, 13,228 minimum-area
       markers on M2, and a few end-of-line ones
   * - DRC
     - V1.M2.EN.2 12,372, M3.S.6 1,406, M2.S.6 247, M4.S.2 2, V1.S.3 6, on 41 of 204 windows
   * - LVS
     - shorts and opens pass, but 16 wires, vias or pins of the database are missing from the GDS,
       all on M2

Sign-off's routing check noted that no wire had a patch, because ``extract_parasitics`` drops them.
The ECO stage wrote its database after extracting, so ``5_eco`` and everything after it lost the
router's patches, which fill the minimum area and the corners of short M2 and M3 pieces. The same
fault was in F3 and E4, whose partial sign-off P2 did not run routing, DRC or LVS. W1 passed them,
because it was written by the finishing stage, which writes before it extracts. Commit 09f76a1
makes the ECO write its swaps only, and a new step applies them to a fresh read of ``5_route``.
The GDS misses are taken to come from the same cause, which run X1b checks.

W4, ``signoff run --release`` on the same build, ended in ``SIGNOFF FAIL gms (not signed off):
23 passed; failed: routing, drc, lvs, slack, record``. Its record check compared the figures with
W1's ``runs/signoff.csv``, since W3 had not yet written its own: cell area 9,765 against 9,354.8 um2,
240 excepted endpoints against 664 and 12 exceptions against 14, all changes of the new flow.

Project checks in X1
--------------------

After W3, ``make signoff`` ran the project checks. Scan shift passed through all 16 chains, core
skew was 46.3 ps at SS and 33.1 ps at FF (port registers -15.6 to +27.0 ps about the mean at SS),
SLVT 17.95% and utilization 48.10%. The rule report failed on rule b alone (10,529 trunk pieces
off M6 and M7, pending) with rules a and c clean. That failure stopped the checks target, so
``reset-xcheck``, ``shift-crossing`` and every bad input of the checks did not run inside X1; commit
fee8689 runs them with ``make -k``. ``check-views`` passed (``every view matches the final layout``)
and ``check-views-bad`` failed on every bad view, as it must. ``make signoff`` took 264 minutes.

Run X1c then ran what the stop had left out, ``make -k reset-xcheck shift-crossing checks-bad``
on X1's build at a863aa3. The four-state reset simulation passed (``RESET XCHECK PASS``), and chain
15's crossing through ``scan_lockup_15`` met setup and hold at SS and FF (latch hold 46.7 ps at SS
and 18.1 ps at FF). The bad inputs of scan shift, clock skew, SLVT share, utilization and the rule
report each failed, as they must, the shift crossing failed on the bypassed latch and on the asynchronous bounds, and the reset check's self-test failed its copy without resets.

The fix checked (X1b)
---------------------

X1b reran the ECO stage of commit 09f76a1, its new apply step (117 swaps on a fresh read of
``5_route``), finishing and the GDS on X1's routed database, and then ran
``signoff run --only routing,drc,lvs,slack,electrical``::

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        29 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

So the patches were the whole cause of the routing, DRC and GDS misses. The hold misses at FF and
TT remain, as the swaps are the same.

Files
-----

``runs/release/`` holds the console of W3 and of X1b, the worst setup path at SS and the worst
hold path at FF of W3 in the functional mode, and an excerpt of X1's rule report. The picture of
X1's layout is ``runs/route/layout.png``.
