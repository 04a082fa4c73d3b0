Release 1.3 (X5, W17, W18, W19)
===============================

Release 1.3 is release 1.2 with the sector mask ECO. Run X5 is ``make signoff`` on a clean clone
of commit b535f6a with an empty ``build`` folder, on 8 threads, from start to end at that commit:
the clone was not moved while it ran. It started at 03:56 with release 1.2's build, while the
routing run K31 of the same ECO ran beside it in the working tree on 8 threads. Run W17 is the
whole ``signoff run signoff/gms.toml --record`` inside X5, and W18 the whole ``signoff run
signoff/gms_mask.toml --record`` inside X5, which wrote the ECO's figures to the clone's
``runs/signoff.csv``. Run W19 is ``signoff run signoff/gms_mask.toml --release`` on the same
build, in the clone, with its own output folder, started as soon as X5 had ended. The clone path
has no locked limits' source folder beside it, so the runs report the lock check as not
applicable. The recorded ``runs/signoff.csv`` is committed after the release commit, as sign-off
asks after a change that moves the figures.

Stages
------

Times are those of X5's logs and output files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Release 1.2: synthesis to views
     - 03:56 to 05:41
     - The same layout as X4: X5's ``build/gms/6_final.def`` and ``6_final.v`` equal X4's
       byte for byte. Finishing stage: setup +9.65 ps at SS, hold +2.42 ps at FF.
   * - W17, then the project checks and the views check on release 1.2
     - 05:41 to about 06:50
     - ``SIGNOFF PASS gms: 27 passed``; every project check and the views check passed, and
       every bad input failed as it must.
   * - ECO: patched sources, synthesis for the reference netlist, gate patch
     - 05:41 to 05:46
     - Beside W17.
   * - ECO: insertion
     - 05:46 to 05:47
     - 499 cells, 72 registers on 21 leaf buffers (the widest group 9.6 um), 718 changed nets (501 new, 217 of the release
       with wires cleared), 16 runs of four or five registers stitched into the chains.
   * - ECO: repair
     - 05:47 to 06:04
     - 116 slew buffers on 49 nets, 28 hold buffers: 643 new cells, 860 nets to route. New paths
       +312.5 ps setup and +8.05 ps hold on placement estimates; every endpoint +9.65/+2.42 ps.
   * - ECO: routing step
     - 06:04 to 07:05
     - Three rounds (860, 39 and 3 nets), the last with no fault; 890 nets routed, 30 of them
       release nets routed again; no other net's wires changed; ``eco/cell_overlap.py`` passed.
   * - ECO: finishing, GDS, views
     - 07:05 to 07:17
     - Setup +5.52 ps at SS, hold +2.58 ps at FF on the extracted routes. ``build/mask/6_final.def``
       equals K31's byte for byte.
   * - W18, then the project checks and the views check on the ECO
     - 07:17 to 08:12
     - ``SIGNOFF PASS gms_mask: 28 passed``; every project check and the views check passed, and
       every bad input failed as it must. ``make signoff`` ended with exit status 0 at 08:12,
       after 255 minutes.

The ECO's change list, in excerpts of the insertion report, the repair's log and the routing
rounds, is ``runs/release/x5_eco_changes.txt``.

.. image:: release/x5_mask_layout.png
   :width: 480

The finished layout of X5 (``eco/mask_image.py`` on ``build/mask/6_final.def``): the ECO's
registers in blue and its other cells in red, each grown by 1 um so that it shows, release 1.2's
cells in grey. The pending masks stand between the south-east SRAMs by the configuration
registers, the active masks in the south-west by the input stage, and the repair's buffers along
the south edge between them.

Sign-off (W17, W18, W19)
------------------------

W17 ended in ``SIGNOFF PASS gms: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`` (console ``runs/release/w17_console.txt``) with release 1.2's figures of
W11: setup +9.65 ps at SS, hold +2.58 ps at FF, 29.24 mW, IR drop 1.35%.

W18 ended in ``SIGNOFF PASS gms_mask: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record`` (console ``runs/release/w18_console.txt``) and wrote 18 figures to
``runs/signoff.csv``. Its ``frozen`` check compared the layout with release 1.2's database of the
same build. The ECO against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (W17)
     - Release 1.3 (W18)
     - Goal
   * - Cells added, removed, resized, moved
     - 
     - 643, 0, 0, 0
     - 706 added at most, 0 moved
   * - Nets rerouted
     - 
     - 890
     - 1,000 at most
   * - Setup at SS, worst
     - +9.65 ps
     - +5.52 ps
     - 0
   * - Hold at FF, TT and SS, worst
     - +2.58, +10.40, +18.52 ps
     - +2.58, +10.41, +18.00 ps
     - 0
   * - Power at the workload, TT
     - 29.24 mW
     - 29.39 mW
     - 
   * - Cell area
     - 8,784.5 um2
     - 8,864.5 um2 (+80.0 um2, +0.91%)
     - 
   * - Wire length
     - 381,525 um
     - 403,125 um
     - 
   * - Static IR drop
     - 1.35%
     - 1.35%
     - 2.5%
   * - Clock slew, clock skew, port skew
     - 42.89 ps, 56.5 ps, 29.1 ps
     - 43.06 ps, 55.4 ps, 29.5 ps
     - 
   * - Synthesized cells of the RTL
     - 64,227
     - 66,004 (the patched RTL)
     - 
   * - Mutants caught, all and control
     - 93% (28 of 30), 95%
     - 90% (27 of 30), 95%
     - 26 of 30, 14 of 20
   * - Bench latency and crossing
     - 44 and 25 cycles
     - 44 and 25 cycles
     - 56 and 25 at most

The worst paths through the ECO's cells on X5's layout (``make mask-paths``, run on X5's build
after it had ended, from ``eco/mask_paths.tcl`` of commit 371a8a2): setup +243.51 ps at SS, from
``u_input/sector_count[3]`` through the commit enable and its buffers to
``active_mask_overlap[5]`` (``runs/release/x5_mask_paths_ss.txt``), and hold +21.22 ps at FF, the
scan path from ``u_extrap/crossing_bx[10]`` through a hold buffer to ``active_mask_barrel[4]``
(``runs/release/x5_mask_paths_ff.txt``). W18's worst setup path is release 1.2's own, from
``half[234]`` to ``merged[145]`` in ``u_merge_sched``, which the ECO does not touch; it lost 4.1 ps
to the ECO's extraction, in which 19,888 of the release's nets carry a little more capacitance
(``runs/mask_eco.rst``, Sign-off of K31).

Mutant 9 (``first1`` in ``gms_sort9``) survived W18, as in W11, W15 and W16: sign-off's set-aside
proof did not finish within its time limit (README, Known weaknesses). The other survivors, 16,
23 and 94, are release 1.2's.

W19 is ``signoff run signoff/gms_mask.toml --release -j 8`` on X5's build in the clone, with its
own output folder, from 08:12, when X5 ended, to 08:43. It ended in ``SIGNOFF PASS gms_mask: 29
passed; not applicable: lock, antenna, rebuilt, levels, faults`` (console
``runs/release/w19_console.txt``). Its record check compared the figures with those that W18 had
just written, all 20 items within their bounds, and its other checks gave W18's verdicts. Its
mutants: 93% (28 of 30), since sign-off's rule set mutant 9 aside in this run, and 95% (19 of 20).

Project checks and views in X5
------------------------------

After W18, ``make mask-signoff`` ran the project checks with ``make -k`` on the ECO's database and
then the views check on its views (log in X5's console).

.. list-table::
   :header-rows: 1

   * - Check
     - X5, the ECO's database (release 1.2's in X5)
   * - Scan shift
     - PASS, all 16 chains (651 to 665 flops) shift (649 to 656)
   * - Core skew
     - PASS, 59.4 ps at SS and 40.1 ps at FF, 10,406 registers (61.0 and 41.5 ps, 10,334)
   * - SLVT share
     - PASS, 19.54% (19.69%)
   * - Utilization
     - PASS, 48.10% (48.10%)
   * - Rule report
     - PASS, rules a, b and c at 0 (``RULES CLEAN``, ``runs/release/x5_mask_rule_report.txt``)
   * - Reset X-check
     - PASS, on release 1.2's RTL (README, Known weaknesses)
   * - Shift crossing of chain 15
     - PASS at SS and FF (latch hold 44.0 and 17.4 ps)
   * - Views
     - PASS, 5,726 port slacks within 0.001 ps of flat timing at SS and FF

Every bad input failed as it must: the broken chain, the delayed register (236.9 ps of skew), the
SLVT-heavy copy, both utilization inputs, the three rule-breaking databases, the bypassed latch
and the asynchronous bounds, the reset X-check's copy without resets, and the ECO clock walk's
opened pin. The views check failed on all five faults of its bad views.

DRC windows
-----------

Sign-off's DRC check draws 41 of the die's 204 windows of about 10 um; 120 tiles of X5's layout
hold a cell that the ECO added or a wire of a net that it routed. X5's ``build/mask/6_final.def``
equals K31's byte for byte, so the seeded draws ran on K31's layout in the working tree
(``eco/drc_draws.sh``, two at a time on 4 threads each, beside X5, with W16 as the default draw),
from 06:11 until this record was written. Every draw that ran to its end passed, with no marker
outside the stock classes. ``runs/mask/k31_drc_windows.txt``, written by ``eco/drc_windows.py``
from the default draw and 17 seeded draws (seeds 1 to 10, 12, 13 and 41 to 45), lists each tile
and the draws that checked it: 113 of the 120 tiles were checked, and seven were not: c00r00,
c12r00, c13r00, c14r01, c15r01, c16r01 and c14r03. Seed 47's draw passed too, but
``eco/drc_windows.py`` failed on it, since one of its windows touched two tiles (98.4% and
31.1%) and the script does not guess; that draw is left out of the list. Seeds 11, 14 and 46
were stopped early, since they added no unchecked tile.

Files
-----

- ``runs/release/w17_console.txt``, ``w18_console.txt``, ``w19_console.txt``: the consoles.
- ``runs/release/x5_eco_changes.txt``: the ECO's change list, in excerpts.
- ``runs/release/x5_mask_paths_ss.txt``, ``x5_mask_paths_ff.txt``: the worst setup and hold paths
  through the ECO's cells.
- ``runs/release/x5_mask_rule_report.txt``: the rule report of the ECO's layout.
- ``runs/release/x5_mask_layout.png``: the layout picture with the ECO's cells marked.
- ``runs/signoff.csv``: the figures that W17 and W18 recorded.
