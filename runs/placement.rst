Placement at one merge unit
===========================

Runs P1 to P4 took the synthesized netlist through the floorplan, the power grid, scan insertion,
global placement with timing repair, and detailed placement (``make place``). Each decided one step.

P1: two merge units
-------------------

P1 placed the ``NUM_MERGE`` = 2 netlist of the first synthesis. Repair left WNS at -105 ps and TNS at
-248.7 ns, with the design at 10,154 um2 and 53% utilization. The first synthesis count had already
set ``NUM_MERGE`` to 1 (see synth_count.rst), so P1 was not analysed further. Its logs were not kept.

P2: one merge unit
------------------

S2 synthesized the RTL of commit efa3344 at ``NUM_MERGE`` = 1, and P2 placed it with the flow of commit
558a31e. The floorplan removed 11,274 cells that drive nothing, so 52,131 instances were placed. Repair
reached::

   worst slack max -6.98
   tns max -84.59
   Design area 9624 um^2 53% utilization.

The worst endpoints were the first register stage of the merge unit
(``u_merge_sched/g_unit[0].u_merge/half[*]``, down to -7.0 ps) and the scan enable pins of the sort
network's last stage (-4.1 ps). The scan stitch gave chains of 690 flops and one of 145, because chain
15 held only the ``hclk`` flops.

P3: chains of equal length
--------------------------

Chain 15 now starts with the 145 ``hclk`` flops and goes on through a lockup latch (``DLLx1``, clocked
by ``hclk`` and open while it is low) into ``clk`` flops. The chains came out at 651 to 654 flops.
Placement moved with the new chain wiring::

   worst slack max -20.54     (scan_en free)
   worst slack max -8.87      (scan_en held at 0)
   tns max -156.13            (scan_en held at 0)

With ``scan_en`` held at 0, every failing endpoint (49) was in the merge unit's first stage. Its path
is two 21-bit compares in series, first between the lists (``A[i]`` against ``B[7-i]``) and then at
distance 4 between the two winners, each followed by a 79-bit record multiplexer.

P4: merge compares side by side
-------------------------------

``gms_merge8`` now computes the distance 4 decision from four further compares of the inputs, made
beside the first compares, and selects among them with the first decisions. The stage then has one
compare and three multiplexers in series. The bench passed on the changed RTL (``signoff run --only
lock,design,bench``: crossing interval 25, latency 44). S3 gave 64,233 cells (1,330 more in
``gms_merge8``), of which the floorplan removed 11,393. P4 reached:

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Functional WNS, ps
     - -8.9
     - +37.5
   * - Functional TNS, ps
     - -156.1
     - 0
   * - Flow WNS, ps (``scan_en`` free)
     - -20.5
     - -0.6
   * - Global placement WNS before repair, ns
     - -1.607
     - -1.309
   * - Design area, um2
     - 9,622
     - 9,714
   * - Scan chains, flops
     - 651 to 654
     - 651 to 653

The worst functional path of P4 now starts at the merge schedule's operand select
(``u_merge_sched/issue_m``) and ends at ``half[468]`` of the merge unit, 894 ps of arrival against
931.6 ps required. The last flow miss is the scan enable's path to a bank's write clock gate, which
sign-off does not time in either mode at this period. The layout picture of P4 is ``place/layout.png``.

Not run at placement: hold, the FF corner, routing and parasitics.
