Privas-GMS integration notes
============================

``gms`` is a hard block for the level-1 trigger chip. You place it as one macro, with no channel around
it, and connect the chip's nets to its pins. This note gives what the chip needs beyond the interface
document.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - Layout, streamed with the platform's layer map. The register files have no layout of their own
       in the kit, so the GDS holds their outline only.
   * - LEF abstract
     - Pins, obstructions on M1 to M7, and the M9 supply pins. On M6 and M7 the obstructions leave
       each reserved track and its spacing open for the chip's nets.
   * - Liberty
     - One timing model a corner (SS and FF), each written in a session with only that corner
       loaded and from constraints without the driving cell
   * - Netlist, SPEF, SDC
     - For flat timing at the chip level

Pins and layers
---------------

Muon streams enter on the west edge and sorted muons leave on the east edge, on M4. The calorimeter
stream enters and ``ro_out`` leaves on the north edge, and ``ro_in``, the clocks, the reset, the
AHB-Lite port and the scan ports are on the south edge, all on M5. Bit *n* of ``ro_in`` and
``ro_out`` lie at the same x, so the readout bus runs straight across the block. The block uses M1
to M7 for signals. M8 and M9 carry the supply, and the M9 straps are the supply pins.

Reserved tracks
---------------

Every fourth M6 and M7 track, from the platform's track origin (phase 0 of 4), is kept free of
block shapes for the chip's own nets. The block's clock trunk uses phase 2 tracks, with the phase 1
and 3 tracks beside it free of signal wires, so that a chip net on a reserved track stays two
pitches from the trunk. The chip router must use only the reserved tracks over the block on M6 and
M7.

Timing at the ports
-------------------

Every port budget counts from the mean arrival of ``clk`` (or ``hclk``) at the block's registers, not
from the clock pin. The budgets are the specification's: muon inputs 400 ps, calorimeter inputs
500 ps, readout bus 350 ps in and out, muon outputs 450 ps, AHB-Lite 2.25 ns in and out. Both register
stages of the readout bus are inside the block, so the bus takes two core cycles from ``ro_in`` to
``ro_out``.

Supply
------

The block's static IR drop is held to 2.5% of the supply on each rail, with the register files at
4 mW and the SRAMs at 1.5 mW each. The chip's own drop to the M9 pins adds to it, so the chip's grid
must keep its share of the total within its own budget.

Scan
----

Sixteen chains, ``scan_in[n]`` to ``scan_out[n]``, shift at 100 MHz with ``scan_en`` high. Chains 0
to 14 hold ``clk`` flops only. Chain 15 starts with the ``hclk`` flops and continues into ``clk``
flops behind a lockup latch clocked by ``hclk``, so both clocks must be pulsed in phase during shift.
Every scan flop has only an inverted output, so the data comes out inverted once for each flop of
the chain. The chain list with every flop in order is written by the flow to
``build/gms/scan_chains.txt``.
