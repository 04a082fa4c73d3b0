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
