Privas-GMS interface
====================

Privas-GMS is the global muon sorter of the level-1 trigger processor. For every bunch crossing it takes
the 108 muon candidates of the barrel, overlap and endcap track finders, removes duplicates, sorts them,
and sends the eight best muons with their vertex coordinates and two isolation bits. This document gives
what is seen at the ports and registers, fully enough to build a model and a testbench from it. The
internal structure is in the plan.

Conventions
-----------

Edges and cycles
   Every port of the core domain is timed on the rising edge of ``clk``. Edge *n* is a rising edge, and
   cycle *n* is the clock period that ends with edge *n*. A value is at the ports in cycle *n* when the
   receiving register samples it at edge *n*. Crossing timing is counted from edge 0, the edge at which
   the accepted ``mu_first`` is sampled.

Signed values
   Signed fields are two's complement. ``>>`` on a signed value is an arithmetic shift (floor).

Empty
   A candidate or muon with sort key 0 is empty.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - core clock, 0.998 ns, 25 cycles per bunch crossing
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``mu_b_data[143:0]``, ``mu_o_data[143:0]``, ``mu_e_data[143:0]``
     - in
     - clk
     - one sector of barrel, overlap and endcap candidates, candidate *i* in bits [48 *i* + 47 : 48 *i*]
   * - ``mu_valid``
     - in
     - clk
     - a sector is on the muon streams
   * - ``mu_first``
     - in
     - clk
     - sector 0 of a crossing, with ``mu_valid``
   * - ``mu_bx[11:0]``
     - in
     - clk
     - bunch-crossing number, read with ``mu_first``
   * - ``calo_data[255:0]``
     - in
     - clk
     - one beat of calorimeter sums
   * - ``calo_valid``
     - in
     - clk
     - a beat is on the calorimeter stream
   * - ``calo_beat[4:0]``
     - in
     - clk
     - beat number, 0 to 20
   * - ``calo_bx[11:0]``
     - in
     - clk
     - bunch-crossing number of the beat
   * - ``gm_muon0[63:0]``, ``gm_muon1[63:0]``
     - out
     - clk
     - muons 2 *k* and 2 *k* + 1 of the crossing in its output cycle *k*
   * - ``gm_valid``
     - out
     - clk
     - a muon pair is on the outputs
   * - ``gm_first``
     - out
     - clk
     - the first pair of a crossing
   * - ``gm_bx[11:0]``
     - out
     - clk
     - bunch-crossing number of the pair
   * - ``ro_in[287:0]``
     - in
     - clk
     - readout bus from the link receivers
   * - ``ro_out[287:0]``
     - out
     - clk
     - readout bus to the readout formatter, ``ro_in`` two cycles later
   * - ``hclk``
     - in
     - 
     - AHB-Lite clock, 5 ns, asynchronous to ``clk``; may stop between transfers, outside a core reset
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, hclk
     - scan chains, stitched by the flow; ``scan_out`` is 0 in the RTL

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The port budgets are in
the plan.

Muon streams
------------

A crossing is twelve sectors on twelve consecutive cycles. Sector 0 comes with ``mu_first`` and
``mu_valid``, and sectors 1 to 11 follow with ``mu_valid`` high and ``mu_first`` low. ``mu_bx`` is read
only with ``mu_first``. Each region's stream carries three 48-bit candidates of the sector.

.. list-table:: Candidate
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - pT, 0.5 GeV a count, 0 means no candidate
   * - [12:9]
     - quality
   * - [21:13]
     - eta, signed, in the global unit of 0.010875
   * - [31:22]
     - local phi, signed, in the region's unit
   * - [32]
     - charge sign, 1 for negative
   * - [33]
     - charge valid
   * - [47:34]
     - track address, not used

The position of a candidate is the 8-bit number {sector[3:0], region[1:0], index[1:0]}, with barrel 0,
overlap 1 and endcap 2. It breaks every tie, the lower position first.

Framing
~~~~~~~

A ``mu_first`` with ``mu_valid`` is accepted when it comes 25 or more cycles after the last accepted
``mu_first`` (or the first time after a reset, see Resets). The crossing then expects ``mu_valid`` high
and ``mu_first`` low at edges 1 to 11, and ``mu_first`` low at edges 12 to 24. Each of the following is
a muon framing error, which sets ``STATUS.MU_FRAME``:

- ``mu_valid`` low at one of edges 1 to 11, or ``mu_first`` high at one of edges 1 to 11. The crossing
  is dropped. It gives no output and counts nothing in ``ISO_MISS``.
- ``mu_first`` high at one of edges 12 to 24. That ``mu_first`` is ignored, and the crossing in
  progress is not affected.

A dropped crossing still holds the block until edge 24, so the next ``mu_first`` can be accepted at edge
25. ``mu_valid`` without ``mu_first`` outside a crossing's sectors is ignored and is not an error, and so is
``mu_first`` without ``mu_valid``.

Processing
----------

Configuration
~~~~~~~~~~~~~

Each crossing uses one configuration set, the active set as it stands after its ``mu_first`` is
accepted (see Configuration commit).

Rank
~~~~

The remapped quality is rq = ``QREMAP`` entry [quality]. The 13-bit sort key is {rq[3:0], pT[8:0]},
or 0 when pT is 0, when rq is below ``QMIN.MIN`` or when the candidate's sector is masked.

Sector mask
~~~~~~~~~~~

A track-finder sector whose link is faulty or noisy can be left out of the sort. Bit *s* of
``MASK_BARREL``, ``MASK_OVERLAP`` or ``MASK_ENDCAP`` masks sector *s* of the barrel, overlap or endcap
track finder. The three candidates of a masked sector get the sort key 0 in the rank step, where the
quality cut drops a candidate, so they are empty from there on. A masked candidate matches nothing in
cancellation and therefore drops no other candidate, also in the pair of sectors 11 and 0. It is never
sorted, merged, extrapolated or sent, and it does not count in ``ISO_MISS``. When all 36 bits are set,
every crossing is sent as eight empty muons.

With every mask bit 0, which is the reset value, no sector is masked.

Phi scaling
~~~~~~~~~~~

Local phi is brought to the global unit of 2 pi / 576 by a fixed constant for each region:

.. list-table::
   :header-rows: 1

   * - Region
     - Local unit
     - Scaled phi (sphi)
   * - barrel
     - 2 pi / 576
     - phi
   * - overlap
     - 2 pi / 5400
     - (phi x 437 + 2048) >> 12
   * - endcap
     - 2 pi / 4320
     - (phi x 546 + 2048) >> 12

437 / 4096 and 546 / 4096 are the nearest 12-bit fractions of 576 / 5400 and 576 / 4320. The global phi
of a candidate in sector *s* is gphi = (48 *s* + 24 + sphi) mod 576, from 0 to 575.

Cancellation
~~~~~~~~~~~~

Two non-empty candidates match when \|eta\ :sub:`a` - eta\ :sub:`b`\| <= ``CANCEL.ETA`` and
\|phi\ :sub:`a` - phi\ :sub:`b`\| <= ``CANCEL.PHI``. The pairs judged are:

- in each sector, every barrel candidate with every overlap candidate, and every overlap candidate with
  every endcap candidate, with phi = sphi for both;
- in each region, every candidate of sector *s* with every candidate of sector *s* - 1, for *s* = 1 to
  11, and every candidate of sector 0 with every candidate of sector 11. The candidate of the earlier
  sector (sector 11 in the last case) takes phi = sphi - 48, the other phi = sphi.

In a matching pair the candidate with the higher rq is kept and the other is dropped. On equal rq the
higher pT is kept, and on equal pT the lower position. Every pair is judged on the keys from the rank
step, on its own, and a candidate is dropped when any pair drops it. A dropped candidate becomes empty.

Sort and merge
~~~~~~~~~~~~~~

The eight best candidates of the crossing, over all 108 after cancellation, are sent as muons 0 to 7.
Muon *a* comes before muon *b* when key\ :sub:`a` > key\ :sub:`b`, or when the keys are equal and
position\ :sub:`a` < position\ :sub:`b`. Empty muons come last.

Extrapolation
~~~~~~~~~~~~~

Two tables of 256 words give the offsets to the vertex. The address of both is {ptc[3:0], etac[3:0]}
with ptc = min(pT >> 3, 15) and etac = min(\|eta\| >> 4, 15).

- deta = signed ``ETA_TABLE`` word bits [8:0]. Vertex eta = eta + deta for eta >= 0 and eta - deta for
  eta < 0, limited to -223 to 223.
- dphi = signed ``PHI_TABLE`` word bits [9:0]. Vertex phi = (gphi + dphi) mod 576 for a positive charge
  sign (bit 32 = 0) and (gphi - dphi) mod 576 for a negative one, from 0 to 575.

The other table bits are stored and read back but not used. The tables are not initialized by any reset,
so you must load them before the first crossing.

Isolation
~~~~~~~~~

The calorimeter gives 28 eta rows by 36 phi columns of 5-bit sums E[r][c], one set for each of four
slots. A muon with vertex eta *v*, vertex phi *p* and bunch-crossing number *bx* sums a window of four
rows and three columns in slot *bx* mod 4:

- rows r0 to r0 + 3, with r0 = ((*v* + 232) >> 4) - 2. A row outside 0 to 27 adds 0.
- columns (*c* - 1) mod 36, *c* and (*c* + 1) mod 36, with *c* = *p* >> 4.

The sum S is at most 372. When the sum counts (see Calorimeter slots), the isolation bits are
iso[0] = (S <= ``ISO_THR.THR0``) and iso[1] = (S <= ``ISO_THR.THR1``). When it doesn't, both bits are 0,
and ``ISO_MISS`` counts one for each non-empty muon of a crossing that is not dropped.

Output muon
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - pT
   * - [12:9]
     - quality, as received (not remapped)
   * - [21:13]
     - vertex eta, signed
   * - [31:22]
     - vertex phi, 0 to 575
   * - [33:32]
     - charge valid, charge sign
   * - [35:34]
     - iso[1], iso[0]
   * - [43:36]
     - position: sector [43:40], region [39:38], index [37:36]
   * - [44]
     - valid, 1 for a non-empty muon
   * - [53:45]
     - eta as received (muon-system eta)
   * - [63:54]
     - global phi

An empty muon is sent as 64 zero bits.

Output timing
~~~~~~~~~~~~~

A crossing whose ``mu_first`` is sampled at edge 0 and that is not dropped sends its muons in cycles 52
to 55: ``gm_valid`` is high in these four cycles, ``gm_first`` in cycle 52 only, ``gm_bx`` carries its
``mu_bx``, and in cycle 52 + *k* ``gm_muon0`` is muon 2 *k* and ``gm_muon1`` muon 2 *k* + 1. In every
cycle with ``gm_valid`` low, ``gm_first``, ``gm_bx``, ``gm_muon0`` and ``gm_muon1`` are 0.

The latency from sector 11 at the inputs (cycle 11) to the last pair at the outputs (cycle 55) is 44
cycles, within the trigger's budget of 56. The block takes one crossing every 25 cycles without a stall.

Calorimeter stream
------------------

A calorimeter crossing is 21 beats, numbered 0 to 20 by ``calo_beat`` and tagged with ``calo_bx``.
Beat *n* holds row group *g* = *n* div 3 and segment *s* = *n* mod 3. Bits [64 *b* + 5 *k* + 4 : 64 *b* +
5 *k*] hold E[4 *g* + *b*][12 *s* + *k*] for *b* = 0 to 3 and *k* = 0 to 11. Bits [64 *b* + 63 : 64 *b* +
60] are not used. Beats with ``calo_valid`` low are ignored, so a crossing can have idle cycles between
its beats.

Writer
~~~~~~

The writer accepts a crossing only as beats 0 to 20 in order with one ``calo_bx``. It waits for a beat 0
after a reset, after beat 20 and after each error, and ignores any other beat while it waits. While it
takes a crossing, each of the following is a calorimeter framing error, which sets ``STATUS.CALO_FRAME``:

- a beat other than the next one in order, or one above 20. The beat is not written and the writer
  waits.
- the next beat with another ``calo_bx``. The beat is not written and the writer waits.
- a beat 0. It starts a new crossing at once.

Calorimeter slots
~~~~~~~~~~~~~~~~~

A crossing goes to slot ``calo_bx`` mod 4. For a beat sampled at edge *t*, the word is written at edge
*t* + 2. Each slot has a complete flag and a stored bunch-crossing number:

- a beat 0 sampled at edge *t* clears the flag and stores ``calo_bx`` at edge *t* + 1, one edge before
  its word is written;
- an accepted beat 20 sets the flag at the edge that writes its word, if that edge comes before edge
  *w* + 200;
- the flag is cleared at edge *w* + 200, where *w* is the write edge of the slot's beat 0, unless a later
  beat 0 of the slot came first. This ends a slot whose stream has stopped, so that a repeat of the
  bunch-crossing number 4,096 crossings later never finds stale sums.

When a clear and a set of one flag fall on one edge, the clear wins.

The muon reads the four banks twice. For muon *i* of a crossing with ``mu_first`` at edge 0 the reads
are at edges 33 + 2 *i* and 34 + 2 *i*. Its sum counts when, just before each of these edges, the slot's
flag is 1 and its stored number equals the muon's ``mu_bx``. A read at the edge that writes the same word
gets the old word, and the flag rule above never lets it count.

Lead and lag
~~~~~~~~~~~~

With both streams at one crossing every 25 cycles and consecutive beats, isolation works when beat 0 of
a crossing is sampled between 53 cycles before and 10 cycles after that crossing's ``mu_first``. At 10
cycles of lag, beat 20 sets the flag at edge 32, and the first read is at 33. At 53 cycles of lead, the
beat 0 of the crossing four later clears the flag at edge 48, just after the last read. Outside this
range the muons whose reads come after the clear or before the set get isolation 0 and count in
``ISO_MISS``, muon 7 first on the lead side and muon 0 first on the lag side.

Readout bus
-----------

``ro_out`` is ``ro_in`` two cycles later: ``ro_in`` in cycle *n* is ``ro_out`` in cycle *n* + 2. The
two stages have no reset and no clock gate, so the bus keeps flowing while the core is in reset.

AHB-Lite slave
--------------

The slave takes 32-bit transfers. A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high
at an ``hclk`` edge. Its data phase gives OKAY with no wait state for the registers in the ``hclk``
domain, and OKAY after wait states for registers and tables of the core domain, which are reached
through the bridge (four wait states for a register and five for a table word, up to two more when
the access follows another core access within two ``hclk`` cycles, and one more for a table word that
meets a crossing's lookups). An ERROR response takes two cycles, the first with
``hreadyout`` low. ``hrdata`` is 0 in every cycle except the last cycle of an OKAY read. IDLE and BUSY
transfers get OKAY with no wait state.

A transfer gets ERROR, and changes nothing, when ``hsize`` is not 2 (word), when ``haddr[1:0]`` is not
0, when the address is not in the map, on a write to a read-only register, and on an access to the core
domain while ``BRIDGE.CORE_RESET`` is 1. When the core enters reset while a core access waits, the access
gets ERROR, and a write may or may not have taken effect before the reset, and never takes effect
after it. Every core access except a write to ``STATUS`` is idempotent, so you can repeat it.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x474D5301
     - block identifier, ``hclk`` domain
   * - 0x004
     - ``BRIDGE``
     - RO
     - 
     - [0] ``CORE_RESET``: the core domain is in reset, as seen in the ``hclk`` domain
   * - 0x100
     - ``QREMAP_LO``
     - RW
     - 0x76543210
     - remap entries 0 to 7, entry *q* in bits [4 *q* + 3 : 4 *q*]
   * - 0x104
     - ``QREMAP_HI``
     - RW
     - 0xFEDCBA98
     - remap entries 8 to 15, entry *q* in bits [4 *q* - 29 : 4 *q* - 32]
   * - 0x108
     - ``QMIN``
     - RW
     - 0x00000000
     - [3:0] ``MIN``: lowest remapped quality that is kept
   * - 0x10C
     - ``ISO_THR``
     - RW
     - 0x00280014
     - [8:0] ``THR0``, [24:16] ``THR1``
   * - 0x110
     - ``CANCEL``
     - RW
     - 0x00000408
     - [5:0] ``ETA`` window, [13:8] ``PHI`` window
   * - 0x114
     - ``COMMIT``
     - RW
     - 0x00000000
     - [0] ``PENDING``: write 1 to commit the pending set; reads 1 until it is copied
   * - 0x120
     - ``STATUS``
     - RW
     - 0x00000000
     - [0] ``MU_FRAME``, [1] ``CALO_FRAME``: sticky, write 1 to clear; [8] ``MISS_CLEAR``: write 1 to
       clear ``ISO_MISS``, reads 0. A framing error sampled at edge *n* sets its bit at edge *n* + 2.
   * - 0x124
     - ``ISO_MISS``
     - RO
     - 0x00000000
     - [15:0] muons without isolation, saturating at 0xFFFF. Muon *i* of a crossing counts at edge
       39 + 2 *i*, with ``mu_first`` at edge 0.
   * - 0x12C
     - ``MASK_BARREL``
     - RW
     - 0x00000000
     - [11:0] ``SECTOR``: bit *s* masks barrel sector *s*
   * - 0x130
     - ``MASK_OVERLAP``
     - RW
     - 0x00000000
     - [11:0] ``SECTOR``: bit *s* masks overlap sector *s*
   * - 0x134
     - ``MASK_ENDCAP``
     - RW
     - 0x00000000
     - [11:0] ``SECTOR``: bit *s* masks endcap sector *s*
   * - 0x400 to 0x7FC
     - ``ETA_TABLE``
     - RW
     - none
     - word *a* at 0x400 + 4 *a*
   * - 0x800 to 0xBFC
     - ``PHI_TABLE``
     - RW
     - none
     - word *a* at 0x800 + 4 *a*

Unused bits read 0 and ignore writes. Every other address is outside the map. This includes 0x118,
0x11C and 0x128, which lie between the registers.

The mask registers exist from release 1.3, which adds them to release 1.2 as an ECO. In release 1.2 the
addresses 0x12C to 0x134 are outside the map and get ERROR.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

``QREMAP_LO`` to ``CANCEL`` and the three mask registers are a pending set. A write changes the pending
set only, and a read returns it. A write of 1 to ``COMMIT.PENDING`` marks the set for use. At the next
accepted ``mu_first`` the whole pending set, as it stands then, is copied into the active set and
``PENDING`` returns to 0. That crossing and every later one use the new set, and a crossing never sees a
mix of two sets. A reset of the core sets both sets to their reset values.

Ordering
--------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Equal sort keys
     - The lower position comes first.
   * - Duplicates of equal quality
     - The higher pT is kept, then the lower position. For sector 11 against sector 0, sector 0 has the
       lower position.
   * - Table lookup against an AHB write of the same word
     - The lookup gets the whole old word or the whole new word. A lookup of a crossing whose
       ``mu_first`` comes after the write's OKAY gets the new word.
   * - Bank read against a write of the same word
     - The read gets the old word and does not count (see Calorimeter slots).
   * - Configuration write against crossings in flight
     - The crossings in flight keep their set. A crossing whose ``mu_first`` is sampled after the OKAY of
       the ``COMMIT`` write uses the new set, one sampled before that write's address phase the old one,
       and one in between either of the two whole sets.
   * - AHB access during a core reset
     - ERROR while ``BRIDGE.CORE_RESET`` is 1. Registers of the ``hclk`` domain answer as usual.
   * - Status event against a write of 1 to clear it
     - The event wins and the bit stays 1. A ``MISS_CLEAR`` wins over a count in the same cycle.
   * - Framing errors on both streams
     - Each stream's bit is set on its own, and each stream recovers on its own.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 cycles of ``clk``
     - Resets the core domain: pipelines empty, ``gm_valid`` low, both streams ignored, the pending and
       active configuration sets with the sector masks, ``COMMIT``, ``STATUS``, ``ISO_MISS``, the
       calorimeter flags and the writer. The tables and banks keep their contents. The readout bus keeps
       flowing. The ``hclk`` domain keeps running, and answers core accesses with ERROR while
       ``BRIDGE.CORE_RESET`` is 1.
   * - ``hresetn``
     - 2 cycles of ``hclk``
     - Resets the AHB slave and its half of the bridge. ``hreadyout`` is high and ``hresp`` OKAY during
       the reset. A core access in progress is abandoned, and a write may or may not take effect. The
       core domain and its configuration, the sector masks included, are not affected.

``rst_n`` is sampled by a two-stage synchronizer. If edge *E* is the first edge to sample ``rst_n`` high,
a ``mu_first`` or calorimeter beat 0 sampled at edge *E* + 3 or later is taken, and one sampled at *E* + 2
or earlier is ignored. If edge *A* is the first edge to sample ``rst_n`` low, the core is in reset from
edge *A* + 3, and ``gm_valid`` is low from cycle *A* + 4. The 16 cycles cover the synchronizer, the
reset registers, and two ``hclk`` periods, so that the ``hclk`` domain sees every core reset.
``BRIDGE.CORE_RESET`` goes to 0 at most three ``hclk`` cycles after the core reset ends, and a core access
whose address phase comes after that gets OKAY. It goes to 1 at most three ``hclk`` cycles after edge
*A* + 3.

``hresetn`` is a timed input on ``hclk``. A transfer whose address phase is at the first ``hclk`` edge
that samples ``hresetn`` high is served. When the bridge is still finishing a request abandoned by the
reset, the transfer waits for it.

Both resets together do what each does alone. Registers that hold only data are not reset, and no
output depends on them until a valid flag selects them.
