First synthesis and the merge unit count
========================================

The whole RTL was synthesized at full size through the flow's synthesis step (``flow/config.mk``:
LVT, RVT and SLVT at the SS corner, no adder map, ``-noabc``, hierarchy kept) once for each accepted
value of ``NUM_MERGE``, from the RTL of commit 6b90fea. The counts include the buffers and inverters
that synthesis adds, and every SRAM macro counts as one cell. Run names are S1-1, S1-2 and S1-3.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_MERGE``
     - Cells
     - Cell area (um2, macros included)
   * - S1-1
     - 1
     - 63,134
     - 10,306.5
   * - S1-2
     - 2
     - 69,337
     - 10,946.2
   * - S1-3
     - 3
     - 79,259
     - 12,229.2

One merge unit is 9,663 cells. The list buffer in ``gms_merge_sched`` is 10,519 cells with one unit,
because that unit needs two more buffered lists, and 6,652 with three. The value nearest 52,000 cells is
1, so ``NUM_MERGE`` is set to 1. Every value gives the same schedule and timing (see the plan's merge
schedule), so this costs no throughput or latency.

Cells by module at ``NUM_MERGE`` = 1 (run S1-1, written by ``scripts/synth_cells.py``):

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - ``gms_sort9``
     - 1
     - 13,398
     - 1,750.0
   * - ``gms_cancel``
     - 1
     - 11,974
     - 1,580.0
   * - ``gms_merge_sched``
     - 1
     - 10,519
     - 1,470.0
   * - ``gms_merge8``
     - 1
     - 9,663
     - 1,160.0
   * - ``gms_input``
     - 1
     - 3,316
     - 539.9
   * - ``gms_rank``
     - 1
     - 2,432
     - 314.3
   * - ``gms_extrap``
     - 1
     - 2,077
     - 296.1
   * - ``gms_out``
     - 1
     - 1,926
     - 300.4
   * - ``gms_iso``
     - 1
     - 1,586
     - 218.3
   * - ``gms_config``
     - 1
     - 1,579
     - 195.7
   * - ``gms_calo_write``
     - 1
     - 1,483
     - 238.9
   * - ``gms_scale``
     - 1
     - 1,376
     - 159.8
   * - ``gms_readout``
     - 1
     - 1,152
     - 193.2
   * - ``gms_bridge``, ``gms_ahb``
     - 1 each
     - 512
     - 68.9
   * - ``gms_clock_gate``
     - 75
     - 75
     - 19.7
   * - ``gms_calo_bank``, ``gms_table_ram``
     - 4, 2
     - 26
     - 1,790.2
   * - others
     - 
     - 40
     - 4.7
   * - total
     - 
     - 63,134
     - 10,299.9

The sorting network, the cancellation comparators and the merge path hold two thirds of the cells, as
the requirements' risk list expects. The count is 21% over the owner's estimate of 52,000 and inside the
locked ceiling of 104,000.

Logic that drives nothing
-------------------------

Synthesis keeps the hierarchy, so it cannot remove logic whose module output is left open by the
parent. The floorplan stage removes it (``eliminate_dead_logic``). Run S2 synthesized the RTL of commit
efa3344 again at ``NUM_MERGE`` = 1 and gave the same 63,134 cells. The floorplan then removed 11,274
of them and added 278 tie cells, leaving 52,131 instances, macros, taps excluded. The removed cells
by instance, from the same run:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells removed
   * - ``u_sort9``
     - 3,514
   * - ``u_merge_sched``
     - 2,943
   * - ``u_merge_sched/g_unit[0].u_merge``
     - 2,191
   * - ``u_cancel``
     - 1,296
   * - ``u_input``
     - 896
   * - ``u_rank``
     - 432
   * - ``u_extrap``
     - 2

Most are the ninth output of each sorted list, which no merge reads, and candidate fields that no
later unit uses. The value of ``NUM_MERGE`` nearest 52,000 cells stays 1 on either count. A second
unit adds 6,203 cells before removal (S1-2 against S1-1) and at most that after it, while one unit is
already within 131 cells of the estimate.
