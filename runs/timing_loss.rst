Setup loss from placement to extraction (L1)
============================================

The extracted layout of F1 misses setup at SS by 83.75 ps, and sign-off run W1 found 581 failing
endpoints. Placement (P6) and the clock tree (C9) repaired setup with margins of 0 and 5 ps on
placement-estimated wires, using the platform's signal wire values and ``set_wire_rc -clock -layer
M5``, and the routing stage repairs nothing between global and detailed routing. Run L1 measures
where the slack is lost and derives the wire values and margins that the flow should use.

Method
------

``scripts/timing_loss.tcl`` runs one OpenROAD session for each database, at SS with the functional
constraints as sign-off's func mode reads them (``scan_en`` held at 0, clocks propagated, parasitics
loaded before the SDC so that the port budgets take the right mean clock arrival). The ``final``
stage takes the 200 worst setup endpoints of F1 (``6_final.odb`` with ``6_final_ss.spef``). The
other stages time the worst path to each of them on ``4_cts.odb`` of C9 with placement parasitics,
and on ``5_1_grt.odb`` of R5 with global-route parasitics. The tree of C9 is timed with the
platform's wire values, with which it was repaired. The global-route estimate reads the guides
that ``5_1_grt.odb`` keeps. A global route made again from C9 with the settings of the routing stage
gave the same 200 slacks and the same WNS (-45.54 ps), so the stored guides are the router's own
result. P6 itself was not read. The ``layers`` stage measures the signal wire of ``5_route.odb`` by
layer, and the ``spef`` stage sums each net's resistance and capacitance in the extracted and the
estimated SPEF files. Every stage stops on a missing database, SPEF or endpoint, and each of these
was seen to fail once. L1 ran the stages in this order::

   export BUILD_DIR=<build folder> LOSS_SOURCE=<folder of the databases>
   LOSS_STAGE=final  openroad -exit -no_init -threads 4 scripts/timing_loss.tcl
   LOSS_STAGE=layers ...
   LOSS_STAGE=place LOSS_ESTIMATE_SPEF=4_cts_place.spef ...
   LOSS_STAGE=grt   LOSS_ESTIMATE_SPEF=5_1_grt_estimate.spef ...
   LOSS_STAGE=spef  LOSS_SPEF=.../6_final_ss.spef LOSS_PLACE_SPEF=4_cts_place.spef LOSS_GRT_SPEF=5_1_grt_estimate.spef ...
   LOSS_STAGE=place LOSS_TRIAL=all LOSS_SIGNAL_RC="5.042e-2 1.856e-1" ...   (and the trials below)
   LOSS_STAGE=summary ...

The tables go to ``timing_loss/`` in the build folder: ``final.tsv``, ``place.tsv``, ``grt.tsv`` and
one ``place_TRIAL.tsv`` for each trial, ``loss.tsv`` with every endpoint across the stages,
``summary.txt``, ``layers.tsv``, ``net_length.tsv`` and ``spef_rc.txt``.

Where the slack goes
--------------------

All 200 endpoints lie in the first merge unit (``u_merge_sched/g_unit[0].u_merge``), and their worst
paths start at six registers, 78 of them at ``merged[379]``. Loss is the earlier stage's slack less
the later one's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - C9, placement estimate
     - R5, global-route estimate
     - F1, extracted
   * - Whole-design setup WNS, ps
     - +5.55
     - -45.54
     - -83.75
   * - Mean slack of the 200 endpoints, ps
     - +23.6
     - -19.0
     - -46.6

.. list-table::
   :header-rows: 1

   * - Loss, ps
     - Mean
     - Median
     - Standard deviation
     - 95th percentile
     - Largest
   * - C9 to R5, slack
     - 42.6
     - 41.6
     - 7.0
     - 56.2
     - 57.7
   * - C9 to R5, data path
     - 38.3
     - 37.1
     - 7.3
     - 54.6
     - 55.9
   * - R5 to F1, slack
     - 27.6
     - 27.1
     - 10.6
     - 40.8
     - 46.5
   * - R5 to F1, data path
     - 25.3
     - 29.7
     - 10.2
     - 36.3
     - 52.6
   * - C9 to F1, slack
     - 70.2
     - 70.8
     - 14.0
     - 93.1
     - 95.6

The loss is in the data paths. From the global route to extraction the launch clock arrives 15.3 ps
earlier on average and the capture clock 17.0 ps earlier, so the clocks cost about 2 ps. On the worst
path (``merged[379]`` to ``half[285]``) the clock pin to D pin delay grows from 918.8 ps at global
route to 955.3 ps extracted, spread over its 16 stages, with the register's output load going from
10.3 to 12.1 fF.

Wire values
-----------

The signal nets of R5 (57,714 nets and 369,293 um, clock and supply nets left out) use the layers
below. Weighted by length, the platform's layer values give 3.2545e-2 kohm/um and 1.7211e-1 fF/um,
which equals the platform's ``set_wire_rc -signal`` (3.2315e-2 and 1.7332e-1), so the layer mix is
not the cause.

=====  ===========  =====  ===============  ==============
Layer  Length, um   Share  R, kohm/um       C, fF/um
=====  ===========  =====  ===============  ==============
M2     86,718       23.5%  4.62e-2          0.1845
M3     149,288      40.4%  3.63e-2          0.1540
M4     95,903       26.0%  2.03e-2          0.1894
M5     26,120       7.1%   1.93e-2          0.1716
M6     9,101        2.5%   1.19e-2          0.1761
M7     2,163        0.6%   1.25e-2          0.1470
=====  ===========  =====  ===============  ==============

The extracted nets carry more than their placement estimate. Over every signal net the extraction
gives 20,441 kohm and 65,777 fF against 14,027 kohm (2,576 kohm of it the estimate's fixed pin
resistors) and 61,417 fF. The routed length is 1.04 times the Steiner length, so most of the excess
resistance comes from vias and pin access, not from detours. Scaling the platform's signal wire to
the extracted totals gives 5.04e-2 kohm/um and 1.856e-1 fF/um. On the 582 nets of the 200 worst paths
the same scaling gives 5.21e-2 kohm/um and 2.147e-1 fF/um, since these nets lie in the densest logic.
The global-route estimate puts 306 kohm and 997 fF on those 582 nets against 276 kohm and 1,015 fF
extracted, yet times them 28 ps better. Part of the loss after global routing therefore comes from
where the resistance sits (via stacks at the pins, in series with the whole load of the net), which
no wire value per micron reproduces.

C9 was timed again with each set of values:

.. list-table::
   :header-rows: 1

   * - Signal wire (kohm/um, fF/um)
     - Whole-design WNS at C9, ps
     - Loss to F1, mean, ps
     - 95th percentile, ps
     - Largest, ps
     - Correlation with F1 slack
   * - Platform, 3.23e-2 and 0.1733
     - +5.55
     - 70.2
     - 93.1
     - 95.6
     - 0.53
   * - Layer-weighted, 3.25e-2 and 0.1721
     - +6.41
     - 71.1
     - 93.7
     - 96.4
     - 0.53
   * - All signal nets, 5.04e-2 and 0.1856
     - -37.21
     - 33.9
     - 55.2
     - 65.0
     - 0.33
   * - Worst-path nets, 5.21e-2 and 0.2147
     - -84.03
     - 0.8
     - 30.2
     - 33.9
     - 0.24

The global-route slack follows the extracted slack best (correlation 0.77).

Proposal
--------

- Placement and tree: ``set_wire_rc -signal -resistance 5.04e-2 -capacitance 1.856e-1``, the value
  over every signal net, with ``set_wire_rc -clock -layer M5`` kept, and a setup margin of 55 ps,
  the 95th percentile of what these endpoints still lose to extraction with that value.
- Global route: repair setup on ``estimate_parasitics -global_routing`` with a margin of 45 ps, which
  covers the loss from global route to extraction on all but one of the 200 endpoints (largest 46.5 ps).
- Repair at global route with no margin would not leave only a few ps. It would leave these endpoints
  about 28 ps short on average and 47 ps at worst.

The worst-path value would match the extracted mean with a margin of about 30 ps, but it is fitted
on the nets that it is scored on, ranks the endpoints worst, and adds a quarter to the capacitance of
every net, which makes hold repair optimistic. With the all-net value C9 reads -37 ps on these paths,
so a 55 ps margin asks about 90 ps of the merge unit's first stage, which sizing alone may not find.

Worst endpoints
---------------

The 20 worst rows of ``loss.tsv``, slack in ps, with ``u_merge_sched/g_unit[0].u_merge/`` left off
the names. "C9 all-net" is C9 timed with 5.04e-2 kohm/um and 0.1856 fF/um.

==================  =====  ==========  =====  =====  ========  ========
Endpoint            C9     C9 all-net  R5     F1     C9 to R5  R5 to F1
==================  =====  ==========  =====  =====  ========  ========
``half[285]/D``     9.3    -34.1       -41.5  -83.8  50.8      42.3
``half[240]/D``     11.3   -29.6       -45.5  -82.7  56.8      37.1
``half[243]/D``     13.8   -27.1       -43.3  -81.2  57.2      37.8
``half[241]/D``     14.6   -26.1       -42.5  -80.2  57.1      37.7
``half[242]/D``     15.3   -25.5       -41.4  -79.6  56.7      38.3
``half[602]/D``     12.2   -13.2       -39.6  -78.2  51.8      38.5
``half[237]/D``     14.9   -24.5       -41.8  -77.8  56.7      36.0
``half[270]/D``     7.5    -23.6       -39.3  -77.0  46.8      37.7
``half[601]/D``     12.7   -13.9       -39.7  -76.5  52.3      36.8
``half[269]/D``     7.2    -22.7       -38.6  -75.8  45.9      37.2
``half[239]/D``     16.7   -23.0       -40.0  -75.2  56.6      35.2
``half[238]/D``     16.4   -22.9       -39.4  -75.1  55.8      35.7
``half[586]/D``     10.1   -20.9       -36.7  -74.6  46.8      37.8
``half[585]/D``     9.6    -20.0       -36.2  -73.4  45.9      37.1
``half[559]/D``     22.5   -18.7       -35.2  -73.1  57.7      37.9
``half[558]/D``     23.9   -17.0       -32.8  -71.0  56.6      38.3
``half[555]/D``     10.4   -17.3       -29.8  -70.1  40.2      40.3
``half[557]/D``     25.0   -15.7       -32.0  -70.0  57.0      38.0
``half[286]/D``     11.0   -12.0       -30.8  -69.7  41.8      39.0
``merged[286]/D``   12.9   -29.7       -42.8  -69.4  55.7      26.6
==================  =====  ==========  =====  =====  ========  ========

The first 19 start at ``merged[379]``, the last at ``half[149]``.

Not checked
-----------

Hold was not timed with the new wire values, at FF or at SS. Only setup at SS in func mode was
measured, and only on the 200 worst endpoints, which lie in one unit and come from six launching
registers, so the spread above describes a few path families rather than the block. No flow run has
yet been repaired with the proposed values and margins, so the residual after such a repair is an
expectation. The platform's layer values for the global-route estimate were not recalibrated.
