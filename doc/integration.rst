Privas-GMS integration notes
============================

``gms`` is a hard block of 161.784 x 115.560 um for the level-1 trigger chip. You place it as one
macro, with no channel around it, and connect the chip's nets to its pins. The chip's readout bus
and the chip's own nets on every fourth M6 and M7 track cross the block. This note gives what the
chip needs beyond the interface document.

Every figure below names the run that made it. The release run X6 (release 1.4) built the block
from a clean checkout of commit 923f96d and wrote the views of its ``6_final`` (``make signoff``),
and its sign-off W20 measured the supply. Run V1, the views of an earlier layout, found the model
faults that the section on the timing models describes; those figures were not measured again on
release 1.4.

Views
-----

``make views`` writes the views to ``build/gms/views`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Use
   * - ``gms.gds``
     - Layout with fill, streamed with the platform's layer map. The SRAMs have no layout in the
       kit, so their cells are empty.
   * - ``gms.lef``
     - Abstract: pins, obstructions on M1 to M9, and the reserved tracks of M6 and M7
   * - ``gms_ss.lib``, ``gms_ss_early.lib``
     - Timing model at SS, for max and for min analysis
   * - ``gms_ff.lib``, ``gms_ff_early.lib``
     - Timing model at FF, for max and for min analysis
   * - ``gms.v``, ``gms_ss.spef``, ``gms_ff.spef``
     - Netlist and parasitics for flat timing. The kit has one set of extraction rules, so both
       SPEF files carry the same parasitics.
   * - ``gms_func.sdc``, ``gms_shift.sdc``
     - The block's constraints of each mode as sign-off reads them, written out by the timer,
       with the port budgets referred to the register nearest the mean clock arrival
   * - ``gms_model.sdc``
     - The functional constraints that the timing models were written from

Pins
----

Every signal pin is a 0.024 x 0.240 um shape at the edge. Bit 0 of each bus is the one nearest
the south-west corner. The spans are those of the X6 abstract, in um from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 8 22

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span
   * - Muon streams
     - ``mu_valid``, ``mu_first``, ``mu_bx``, ``mu_b_data``, ``mu_o_data``, ``mu_e_data``
     - west
     - M4
     - y 4.368 to 111.192
   * - Sorted muons
     - ``gm_valid``, ``gm_first``, ``gm_bx``, ``gm_muon0``, ``gm_muon1``
     - east
     - M4
     - y 3.648 to 111.960
   * - Calorimeter stream
     - ``calo_valid``, ``calo_beat``, ``calo_bx``, ``calo_data``
     - north
     - M5
     - x 86.352 to 157.464
   * - Readout bus out
     - ``ro_out[287:0]``
     - north
     - M5
     - x 58.176 to 85.752
   * - Readout bus in
     - ``ro_in[287:0]``
     - south
     - M5
     - x 58.176 to 85.752
   * - Core clock and reset
     - ``rst_n``, ``clk``
     - south
     - M5
     - x 57.024, 57.648
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
     - south
     - M5
     - x 86.880 to 103.608
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x 49.872 to 56.040
   * - Supply
     - ``VDD``, ``VSS``
     - top
     - M9
     - 15 straps of each net, see Supply

The block uses M1 to M7 for signals. The abstract obstructs M1 to M5, M8 and M9 over the whole
block, so on M9 the supply pins lie inside the obstruction and your grid meets them there.

Reserved tracks
---------------

Every fourth M6 and M7 track, from the platform's track origin, is kept free for your nets. In the
block's coordinates they are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - First track
     - Step
     - Tracks
   * - M6
     - horizontal
     - y 0.016 um
     - 0.256 um
     - 452
   * - M7
     - vertical
     - x 0.016 um
     - 0.256 um
     - 632

The abstract marks them in two ways. Its M6 and M7 obstructions are strips between the reserved
tracks, which leave 0.096 um open around each track, room for a 0.032 um wire at the 0.032 um
minimum spacing. The strips carry ``DESIGNRULEWIDTH 0.032``, because every shape of the block on
these layers is a minimum-width wire. Without it your router would take the strips as wide shapes,
which need 0.072 um of spacing, and find no reserved track usable. The macro property
``RESERVED_TRACKS`` also lists the tracks in the syntax of DEF ``TRACKS`` statements, in um from the
macro's origin, so that a script can lay your grid or check your wires against it.

Your M6 and M7 tracks meet the reserved ones when the block is placed in R0 with its origin on a
multiple of 0.064 um from the origin of your track grid, and your grid uses the platform's offset
of 0.016 um. For another orientation, transform the tracks of the property with the placement.
Only R0 was checked. Route over the block on the reserved tracks only, at minimum width. Each
reserved track lies two pitches from the block's clock trunk, which runs on the middle track of
each group of three.

In the release run X6 the view check found every M6 and M7 shape of the layout (11,738 and 6,061,
all 0.032 um wide) inside the obstructions, and the router's checker found no marker on a
minimum-width wire laid on each of the 1,084 reserved tracks across the placed abstract, while one
wire on a free track of each layer shorted against the obstruction.

Rule report
-----------

The rule report (``make rule-report``, written by ``scripts/check_rules.tcl``) is part of the
hand-off. On the release run X6 (``runs/release/x6_rule_report.txt``) it found rules a and c kept:
no shape on or too near a reserved track (rule a), and every padded cell with its free sites
(rule c). The reserved tracks are therefore clear for your nets. Rule b is missed with 50
violations. The clock trunk, 76 nets from ``clk`` and ``hclk`` down to 1,259 leaf clusters, runs on
M6 and M7 on the middle free track with both side tracks empty, but 50 wire and via pieces of 7 of
its nets lie below M6 more than 256 nm from the net's pins, where the rule allows none. The
abstract's obstructions cover these pieces, and rule a shows that none of them is on or near a
reserved track. The block is not signed off against the yield rule.

Clock arrival and port timing
-----------------------------

Every port budget of the specification counts from the mean arrival of the clock at the block's
registers, not from the clock pin. Your tree must therefore deliver ``clk`` to the block's pin
early by the block's own insertion delay, so that the block's registers see the clock with yours.
The tables of this section were written by ``scripts/port_timing.py`` from the timing models of
the release run X6.

.. list-table:: Clock arrival, run X6
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival, ps
     - Earliest to latest register, ps
   * - ``clk``
     - SS
     - 229.3
     - 194.3 to 275.8
   * - ``clk``
     - FF
     - 137.4
     - 117.7 to 159.4
   * - ``hclk``
     - SS
     - 87.7
     - 71.2 to 98.8
   * - ``hclk``
     - FF
     - 49.8
     - 41.8 to 55.5

The range is the models' clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path``) for
the rising edge.

The tables below give the timing at the pins of the X6 models, counted from the mean arrival of the
clock edge. For an input, the data must reach the pin the setup time before the capturing edge and
stay the hold time after it (a negative hold time lets it change that much before the edge). For an
output, the pin changes between the earliest and the latest time after the launching edge, with
5 fF on the pin. The figures are the worst of each interface, without uncertainty and without OCV.
You add your uncertainty, and compare with the budget, which is the time that your side of the path
may take.

.. list-table:: Inputs, run X6
   :header-rows: 1

   * - Interface
     - Clock
     - Budget, ps
     - Setup at SS, ps
     - Hold at SS, ps
     - Setup at FF, ps
     - Hold at FF, ps
   * - Muon streams
     - ``clk``
     - 400
     - 300.1
     - -64.7
     - 168.8
     - -28.8
   * - Calorimeter stream
     - ``clk``
     - 500
     - 279.3
     - -55.2
     - 153.3
     - -25.3
   * - ``ro_in``
     - ``clk``
     - 350
     - 182.5
     - -65.1
     - 88.7
     - -28.1
   * - AHB-Lite
     - ``hclk``
     - 2,250
     - 375.3
     - -49.6
     - 189.2
     - -24.1
   * - ``scan_in[14:0]``
     - ``clk``
     - 400
     - 156.5
     - -55.3
     - 75.4
     - -29.3
   * - ``scan_in[15]``
     - ``hclk``
     - 2,250
     - 83.8
     - -40.0
     - 42.6
     - -21.1

.. list-table:: Outputs, run X6
   :header-rows: 1

   * - Interface
     - Clock
     - Budget, ps
     - Earliest at SS, ps
     - Latest at SS, ps
     - Earliest at FF, ps
     - Latest at FF, ps
   * - ``ro_out``
     - ``clk``
     - 350
     - 92.2
     - 167.2
     - 46.0
     - 81.1
   * - Sorted muons
     - ``clk``
     - 450
     - 75.6
     - 225.8
     - 36.5
     - 110.8
   * - AHB-Lite
     - ``hclk``
     - 2,250
     - 97.6
     - 148.9
     - 50.4
     - 73.1
   * - ``scan_out``
     - ``clk``
     - 450
     - 105.4
     - 256.1
     - 53.9
     - 151.2

.. list-table:: Asynchronous reset, run X6
   :header-rows: 1

   * - Port
     - Clock
     - Setup at SS, ps
     - Setup at FF, ps
   * - ``rst_n``
     - ``clk``
     - 53.4
     - 27.7

For example, a calorimeter input that arrives 500 ps after the edge leaves 998 - 30 - 500 - 279.3
= 188.7 ps of setup margin at SS. A muon input at its 400 ps budget leaves 998 - 30 - 400 - 300.1 =
267.9 ps. Every input holds for at least 21.1 ps less than the edge at FF, more than the 8 ps hold
uncertainty.

``rst_n`` is asynchronous and enters a two-stage synchronizer. The models give it a setup time
only (53.4 ps at SS and 27.7 ps at FF, run X6), counted like the others from the clock. The block's own
constraints bound it to one core period from the pin instead, which ignores clock latency and
cannot be written as a Liberty arc, so bound the wire on your side in the same way.

Using the timing models
-----------------------

Read each corner as a pair, the early library for min analysis:

.. code-block:: tcl

   read_liberty -corner ss -max gms_ss.lib
   read_liberty -corner ss -min gms_ss_early.lib

``write_timing_model`` gives every output a single arc, from its slowest path, and a reader takes no
second arc between the same pins. The early library therefore holds the fastest clock-to-output of
each output, and the late one the slowest. A timer that reads only ``gms_ss.lib`` or ``gms_ff.lib``
uses the slowest path for hold as well. In run V1 that made the hold slack of the outputs 7 to 24 ps
optimistic at SS.

The models were written in one session a corner, from ``gms_model.sdc``: the functional
constraints with ``scan_en`` held at 0 and without port drivers, loads and derates. A driver in those
constraints is counted into every input arc, and a load into every output table, which you would
then add again. The input arcs are scalar, so they hold for a sharp edge at the pin and do not
follow your driver's slew. The output tables are indexed by the total load on the pin, the pin's
own capacitance included.

The models carry no OCV, because ``write_timing_model`` ignores derates. Apply your derate to the
model as to any cell. It scales the clock-to-output arcs as flat timing with 5% OCV does (within
0.01 ps in run X6), but not the setup and hold times of the inputs, which were then up to 19.7 ps
optimistic at SS and 10.8 ps at FF (run X6). Allow that margin at the inputs, or time the block flat
from ``gms.v`` and the SPEF.

``make check-views`` times the models in a wrapper with the netlist's ports and compares every port's
setup and hold slack, rise and fall, with flat timing of ``gms.v`` on the same corner's SPEF, under
the same constraints. In run X6 the 5,726 slacks agreed within 0.001 ps at both corners. The check
allows 1 ps. Both sides are timed by one engine on the same parasitics, so they can part only where
the model's tables are interpolated, and 1 ps is an eighth of the 8 ps hold uncertainty. The model
faults met while the views were made are far larger: in run V1 a model written with the 5 fF load
in its constraints counted that load twice (32 ps on ``gm_first``), and the slowest clock-to-output
used for hold was 7 to 24 ps optimistic. In run V1 no port path passed an SRAM, so the port figures
did not rest on the SRAMs' typical-only models; this was not checked on release 1.4.

Readout bus
-----------

The chip's 288-bit readout bus runs from the link receivers south of the block to the readout
formatter north of it, through two register stages in the block. ``ro_in[n]`` on the south edge and
``ro_out[n]`` on the north edge lie at the same x, bit 0 at x 58.176 um and one bit every 0.096 um.
The first stage is placed at the south end of a vertical band of the block and the second at its
north end, so the wire across the block runs a full cycle from register to register. ``ro_in`` in
cycle *n* is ``ro_out`` in cycle *n* + 2. The stages have no reset and no clock gate, so the bus
keeps flowing while the core is in reset. Route the bus straight to the pins on M5.

Supply
------

The supply pins are the block's M9 straps, 1.6 um wide, from y 0.531 to 115.029 um. Each net has
15 straps, one every 10.8 um, and the nets alternate: ``VSS`` from x 1.740 um and ``VDD`` from
x 7.140 um (left edges). Inside the block they join M8 straps, M5 straps and the M1 and M2 rails.

Static IR drop is shared between the block and the chip, because the drop of your grid to the M9
pins adds to the block's own. The block's share is 2.5% of the supply on each rail (15.8 mV at
0.63 V), measured from its M9 pins at the workload's power. If you sign off the chip at 5%, your
grid has the other 2.5% to the pins. Sign-off of the release run X6 (W20) measured the block's
static drop at 1.26% on ``VDD`` (8.83 mV) and 1.21% on ``VSS`` (8.45 mV) at 29.3 mW, with each rail
fed over its 15 M9 pins; its analysis takes the percentages of a 0.70 V supply. These figures are
estimates, since they rest on the stated power of the SRAMs (4 mW a bank and 1.5 mW a table) and on
their typical-only models.

Scan
----

Sixteen chains, ``scan_in[n]`` to ``scan_out[n]``, shift at 100 MHz with ``scan_en`` high. The flow
writes the list of every chain's flops in order to ``build/gms/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 6, 8 to 10, 12 to 14
     - ``clk``
     - 657
     - inverted
   * - 1
     - ``clk``
     - 661
     - inverted
   * - 2
     - ``clk``
     - 653
     - inverted
   * - 3, 5, 7, 11
     - ``clk``
     - 656
     - as shifted in
   * - 4
     - ``clk``
     - 658
     - as shifted in
   * - 15
     - ``hclk``, then ``clk``
     - 102, lockup latch, 554
     - as shifted in

Every scan flop has only an inverted output, so a chain inverts the data once for each flop, and a
chain of odd length delivers the complement. Chain 15 starts with the ``hclk`` flops and continues
into ``clk`` flops behind the lockup latch ``scan_lockup_15``, clocked by ``hclk``. You must
therefore pulse ``clk`` and ``hclk`` with one waveform, in phase, during shift, as ``gms_shift.sdc``
states. The chains are those of the release run X6's placement (``build/gms/scan_chains.txt``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the core domain; the readout bus keeps flowing
   * - ``hresetn``
     - 2 cycles of ``hclk``
     - the AHB-Lite slave and its half of the bridge

``rst_n`` is asynchronous and synchronized inside. ``hresetn`` is a timed input on ``hclk`` and must be
released in step with it. What each reset does, and when the block accepts traffic after it, is in
the interface document (Resets).
