Hold buffers of the clock tree stage (H1)
=========================================

The clock tree stage (``flow/cts.tcl``) builds the H-tree, the trees below its sixteen taps and
the balance chains (``clk_balance_*``), and then repairs slew, setup and hold with no hold margin.
In run C9 the hold repair found 1,896 failing endpoints and inserted 4,962 buffers, about one cell
in eleven::

   [INFO RSZ-0046] Found 1896 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -76.731 | -62017.434 | u_reset_sync/stage1$_DFF_P_/SI
       final |       0 |    4962 |            0 |    +3.3% |   0.001 |   0.000 | u_readout/stage1_reg[36]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4962 hold buffers.

Run H1 breaks these buffers down by the hold path that each one serves, on C9's database
(``4_cts.odb``), with ``scripts/hold_breakdown.tcl`` at 4 threads.

Method
------

You run the script the way the Makefile runs a stage::

   BUILD_DIR=<build> PROJECT_DIR=<checkout> FLOW_HOME=$FLOW_HOME HOLD_DB=<build>/4_cts.odb \
      openroad -exit -no_init -threads 4 scripts/hold_breakdown.tcl

It reads the database with the SS and FF libraries, reads the functional constraints after the
tree is marked as built, propagates the clocks, estimates the clock wires on M5 as the clock tree
stage does, and estimates parasitics from placement. ``scan_en`` is left free, as in the flow, so
the scan shift paths are timed too. The script writes ``hold_breakdown.rpt`` (the tables below),
``hold_buffers.tsv`` (one line a buffer), ``hold_paths.tsv`` (one line a served path) and
``hold_examples.rpt`` (the worst path of each class) under ``reports/hold_breakdown``. It stops with
an error on a missing variable, a missing database, a database without hold buffers, a hold
buffer that is no buffer or sits on the clock network, a chain that reaches no pin, and a report
that it cannot split into launch clock, data and capture clock. The first three were seen to stop
it (``4_cts.odb`` at a wrong path, ``3_place.odb``, no ``BUILD_DIR``).

The resizer names each buffer of ``repair_timing -hold`` ``hold`` and a number, inside the module
of its net where the net is internal (158 of them, for example ``u_ahb/hold7477``). The script takes
every instance with that name, and checks that its cell is a buffer and that its input is off the
clock network. It found exactly 4,962, all ``BUFx2_ASAP7_75t_R``, which matches the resizer's count.
One other instance of that cell exists in the block and is not counted.

Each buffer is followed down through the hold buffers after it to the pins that its chain drives:
1,740 register, SRAM or port pins, and 172 gate inputs. A chain that ends on a register or SRAM pin
serves every path into it, and one that ends on a gate is timed through that gate's input. Each
served path is reported with ``report_checks -path_delay min -format full_clock_expanded`` at FF
and at SS, and the script reads the common pin of the two clock paths, the CRPR credit, the
uncertainty, the library hold time and the hold buffers' own stage delays from the report. It then
times every path again with the clock derates at 1.0, and once more with no hold uncertainty. The
slack that the first step gains is the derate left after CRPR. Every buffer is counted once, with the
worst path at FF that its chain serves (73 buffers serve paths of two classes).

A path is a scan shift path when it ends on an SI pin, a port input path when it starts at an
input port, and an SRAM path when it starts or ends at a macro. The rest are functional. The unit
pair is the top-level instance (or the port's bus) at each end.

Results
-------

Figures are medians over the buffers of each row, at FF, in ps. The unshared clock delay is the sum
of the launch and capture clock delays after the common pin. The derate share is the derate left
after CRPR over the hold deficit, where the deficit is the negative of the slack with the path's own
hold buffers taken off. Hold uncertainty is 8 ps on every path.

.. list-table::
   :header-rows: 1

   * - Class and unit pair
     - Buffers
     - Area, um2
     - Unshared clock delay
     - CRPR
     - Derate
     - Deficit
     - Derate share
   * - Port input, all
     - 3,906
     - 284.75
     - 283.4
     - 0.0
     - 20.6
     - 44.4
     - 46%
   * - ``ro_in`` to ``u_readout``
     - 1,375
     - 100.24
     - 283.6
     - 0.0
     - 20.6
     - 45.5
     - 45%
   * - ``calo_data`` to ``u_calo_write``
     - 1,046
     - 76.25
     - 321.5
     - 0.0
     - 20.6
     - 43.4
     - 47%
   * - ``mu_e_data``, ``mu_b_data``, ``mu_o_data`` to ``u_input``
     - 1,305
     - 95.13
     - 161.7 to 281.8
     - 0.0
     - 20.4 to 20.7
     - 40.8 to 46.4
     - 45% to 50%
   * - Scan shift, all
     - 882
     - 64.30
     - 220.7
     - 13.2
     - 11.0
     - 9.1
     - over 100%
   * - ``u_merge_sched`` to ``u_merge_sched``
     - 289
     - 21.07
     - 231.5
     - 11.3
     - 11.6
     - 9.5
     - over 100%
   * - ``u_sort9`` to ``u_sort9``
     - 94
     - 6.85
     - 272.6
     - 8.9
     - 13.6
     - 8.6
     - over 100%
   * - SRAM, ``u_calo_write`` to ``u_iso``
     - 157
     - 11.45
     - 150.0
     - 16.7
     - 7.5
     - 28.4
     - 26%
   * - Functional
     - 17
     - 1.24
     - 281.1
     - 8.9
     - 14.0
     - 5.7
     - over 100%
   * - All
     - 4,962
     - 361.73
     - 282.9
     - 0.0
     - 20.5
     - 43.3
     - 47%

The deficit splits into the terms below (FF medians, ps). Spread is the difference between the
early and the late arrival of the clock paths that remains without derates and after CRPR. Skew is
the late arrival at the capture pin less that at the launch pin, without derates. The terms add up
to the deficit within about 2 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Derate
     - Spread
     - Uncertainty
     - Skew
     - Hold time
     - Data path without hold buffers
     - Deficit
   * - Port input
     - 20.6
     - 10.6
     - 8.0
     - 3.7
     - 4.6
     - 3.2
     - 44.4
   * - Scan shift
     - 11.0
     - 5.8
     - 8.0
     - 8.9
     - 5.3
     - 28.4
     - 9.1
   * - SRAM
     - 7.5
     - 5.3
     - 8.0
     - -2.3
     - 50.0
     - 41.7
     - 28.4

At SS the port input deficit is 67.6 ps, with 34.1 ps of derate and 23.1 ps of spread, but each
buffer adds about twice its FF delay there, so FF sets the number of buffers. Without clock derates
and uncertainty, 814 of the 882 scan shift buffers and 69 of the 157 SRAM buffers would have met
hold before repair at both corners, and only 37 of the 3,906 port input buffers.

The worst served port input path at FF shows the cause. The input delay counts from the clock
arrival at the reference register that sign-off picks at the mean (``u_cancel/cross_win[11]``), and
the timer gives that clock path no CRPR against the capture register's, although both share the
clock pin, ``clk_feed`` and ``clk_htree_0_0``::

     0.223  188.847 ^ u_cancel/cross_win[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.000  188.847 v input external delay
     0.987  189.834 v calo_data[194] (in)
    11.457  201.291 v hold10830/Y (BUFx2_ASAP7_75t_R)
   ...
     0.280  224.475 ^ u_calo_write/beat_data[194]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.000  232.475   clock uncertainty
     0.000  232.475   clock reconvergence pessimism
     4.680  237.156   library hold time
            -0.378   slack (VIOLATED)

A scan shift path between two words of ``u_out`` gets its credit, and one buffer covers what the
unshared branches leave::

     0.556  182.954 ^ u_out/gen_word[6].word[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    14.285  224.713 v hold7376/Y (BUFx2_ASAP7_75t_R)
     0.569  228.977 ^ u_out/gen_word[0].word[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.000  236.977   clock uncertainty
   -18.695  218.282   clock reconvergence pessimism
     6.240  224.523   library hold time
             0.235   slack (MET)

The SRAM paths end on the banks' ``wdata_in`` pins, whose macro model asks for 50 ps of hold.

Repair trials
-------------

C9's stage was run again from P6 with the stage scripts kept in C9's build, at 4 threads, and a
checkpoint was written just before the hold repair. The run inserted 4,962 buffers again, and its
``4_cts.odb`` was identical byte for byte to C9's. Its log shows that C9's repair timed the ports
from ``u_sort9/stage2[158]``, because the stage reads the constraints once the tree is built but
before balancing, while H1 and sign-off read them on the balanced tree and take
``u_cancel/cross_win[11]``. The project's skew script puts that register about 4 ps earlier at both
corners. The served slacks before repair that H1 estimates matched this checkpoint to within a
median of 1.1 ps at FF for the port input and scan shift paths. For the SRAM paths the estimate was
23 ps too low, so the SRAM deficit above overstates.

Hold was then repaired on the checkpoint with the constraints as sign-off reads them and no margin,
each time in a session of its own. These trials were neither legalized nor routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Area, um2
   * - As the stage repairs (``BUFx2_ASAP7_75t_R``)
     - 5,027
     - 366.5
   * - Clock derates at 1.0 (for diagnosis only)
     - 2,644
     - 192.7
   * - Clock derates at 1.0 and no hold uncertainty (for diagnosis only)
     - 1,603
     - 116.9
   * - Delay cells ``HB*xp67`` allowed
     - 2,308 ``HB4xp67_ASAP7_75t_R``
     - 235.6

With the delay cells, the breakdown script counted 1,426 cells on port inputs, 777 on scan shift
paths, 90 on SRAM paths and 15 on functional paths.

Cause and fix
-------------

Most hold buffers are not between clusters that exchange data. Four in five (3,906) sit behind the
input ports, three to five to a bit, because the minimum input delay of 0 ps counts from the
reference register's early clock arrival and is checked against the capture register's late
arrival with no pessimism removal. The 5% derates on both clock paths (20.6 ps at FF), the early and
late spread (10.6 ps) and the 8 ps uncertainty make 39 ps of the 44 ps deficit, while the real skew
is 3.7 ps. The scan shift paths (882) are the case that the derates on the unshared branches
explain: about 220 ps of unshared clock path leaves 11 ps of derate, which with the uncertainty
exceeds the 9 ps deficit. The SRAM paths (157) come from the macros' 50 ps hold time.

Of the fixes considered, shorter or shared clock paths between clusters and hold repair on
global-route parasitics leave the port input paths unchanged, because no clock tree earns a credit
for the reference pin and the port wires add only 3 ps. Scan chains that follow the clusters
address the scan shift buffers only (C9r cut those ahead of scan inputs from 812 to 391). Clocking
the input registers about 45 ps earlier at FF would cover the port deficit, but that lies outside
the 40 ps window about the mean that the plan sets for port registers, and 1,693 of the 2,803
endpoints that these registers reach have less than 30 ps of hold slack at FF, so the buffers would
move there.
The minimum input delay of 0 ps is fixed by the sign-off limits.

The measured step that removes most buffers is to let hold repair use the ``HB*xp67`` delay cells,
which the stage's dont-use list excludes with every ``*xp*`` cell. It cut the trial from 5,027
cells to 2,308 and their area from 366.5 to 235.6 um2. Reordering the chains by cluster would remove
part of the remaining scan shift cells. The stage should also read the constraints again after
balancing, so that the repair times the ports from the register that sign-off uses.

Not checked
-----------

H1 used placement-estimated wires on C9 and the functional constraints with ``scan_en`` free. It did
not read the shift mode constraints, the routed or extracted databases (R5, F1), or any corner other
than SS and FF. Both corners were timed in one session, as in the flow, while sign-off times one
corner a session. The trials were not legalized, routed or timed for setup afterwards, and the slew,
SLVT share and sign-off effect of the delay cells are unknown. The figures for the SRAM class rest
on the typical-only macro models and are estimates. Unit pairs use the top-level instance only.
