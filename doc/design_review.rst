Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who were given only
the requirements and the plan. They worked concrete cases through it and reported the faults they could
show. A second reading of the plan found six more cases (S1 to S6). Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A threshold written during crossing N takes effect at the next ``mu_first`` while N is still in
       isolation, so N is ranked with one set and isolated with another.
     - medium
     - Each crossing takes one snapshot. Rank and cancellation use the active set; isolation keeps
       three threshold snapshots and each crossing carries its index.
     - ``commit``: eight sets written at random times and committed against crossings spaced 25 to
       60 cycles, some commits racing a ``mu_first``. ``workload``: a threshold written without a commit
       during traffic changes nothing.
   * - R2
     - The slot is a 2-bit tag, so crossing N shares a slot with N - 4. Lost or late calorimeter data
       gives N the sums of N - 4 or N + 4 silently.
     - medium
     - Both streams carry the 12-bit bunch-crossing number. A sum counts only from a complete slot that
       holds the muon's own number; otherwise isolation is 0 and ``ISO_MISS`` counts.
     - ``calo``: calorimeter lead swept from +100 to -100 cycles over 201 crossings, and a crossing
       whose calorimeter data never comes
   * - R3
     - ``rst_n`` released at beat 7 lets beat 20 mark a slot complete with rows 0 to 7 never written.
     - medium
     - The writer accepts only beats 0 to 20 in order with one ``calo_bx``, waits for beat 0 after a
       reset or an error, and clears the flag one edge before the write of beat 0.
     - ``calo``: ``rst_n`` released at each beat 1 to 20, then a dropped, a repeated, an
       out-of-range and a foreign beat, and a restart by beat 0
   * - R4
     - Cancellation on the raw quality lets a candidate that the remap rejects drop a real muon.
     - medium
     - Cancellation uses the remapped quality, and an empty candidate never matches.
     - ``ties``: remap of 15 to 1 with minimum 4, and a remap of 14 to 2 against a raw 5, each
       with a candidate in the other's window
   * - R5
     - Endcap eta in its own unit wraps to the other sign above 2.22.
     - medium
     - Every region sends eta in the global unit of 0.010875, 9 bits signed.
     - ``geometry``: endcap eta 212 and 221 (2.30 and 2.40) of both signs, with an overlap
       neighbour and a copy in the next sector
   * - R6
     - Sector 0 presented again as sector 12 would reverse ties and could show sector 12 as the
       source.
     - low
     - The second presentation only selects the phi shift. Payload and position keep sector 0.
     - ``ties``: equal keys in sectors 0 and 5, equal-quality duplicates between sectors 11 and 0
       in each region, and every window comparator with the sector 11 and 0 pair
   * - R7
     - Vertex eta 215 needs row 28, which is never written, so isolation is unknown with ``gm_valid``
       high.
     - high
     - Vertex eta is limited to -223 to 223, and rows outside 0 to 27 add 0 and are not read.
     - ``geometry``: eta -256, -224, -209, 208, 223 and 255 with zero table offsets at vertex phi 0
       and 575
   * - R8
     - A synchronizer on ``hresetn`` keeps the slave in reset for three cycles, so a write in the first
       cycle after the release is dropped with OKAY.
     - medium
     - ``hresetn`` is a timed input on ``hclk`` with the bus budget and no synchronizer.
     - ``resets``: NONSEQ write in the first cycle after the ``hresetn`` release, alone and with
       ``rst_n``, then read back. ``reset_sweep`` and ``bridge``: ``hresetn`` in each cycle of a core
       access.
   * - R9
     - Three compare-exchange levels in one stage of the sorting network take about 1,084 ps at SS.
     - high
     - The sorting network has four stages of at most two levels, and a merge two stages of two.
     - setup at SS in runs S3 (synthesis) and P4 (placement)
   * - R10
     - Wide supply shapes beside a reserved M6 or M7 track break spacing once the chip routes there.
     - high
     - M5 to M8 stacks are single cuts on minimum-width M6 and M7 pieces on free tracks, every reserved
       track keeps room for a minimum-width wire, and the M5 strap pitch comes from the drop analysis.
     - rule report, and the router's check on a copy with a wire on every reserved track (no routed
       run yet)
   * - R11
     - Sign-off adds ``power.macro_mw`` to the Liberty power, which already holds the SRAM clock pin
       power, so the stated macro power would be counted twice.
     - medium
     - SRAM clocks are gated by access, and ``power.macro_mw`` is the stated figure less the Liberty
       share at the workload.
     - sign-off power on the ``workload`` run (no routed run yet)
   * - R12
     - Ungated readout registers arrive early against the gated majority and leave the port window.
     - medium
     - Port registers within 40 ps of the mean arrival at every corner.
     - sign-off clocks check at SS, TT and FF (no clock tree run yet)
   * - R13
     - The cell table left out the list buffer, so the ``NUM_MERGE`` nearest 52,000 cells may differ.
     - low
     - The list buffer is counted, and ``NUM_MERGE`` is set from the first synthesis's count.
     - cell count by module in run S1-1
   * - S1
     - The calorimeter stream stops and the 12-bit number repeats 4,096 crossings later. The old slot is
       still complete with the same number, so muons get stale sums.
     - medium
     - A slot's flag clears 200 cycles after its beat 0 is written unless a new beat 0 comes first.
     - ``calo``: crossings of one slot's number 30, 120, 160 and 400 cycles after its beat 0, the
       one at 160 with the clear between muons 4 and 5, and a stream stopped after the numbers 4092 to
       3 whose last four numbers come again once every slot has timed out
   * - S2
     - A clock trunk on a free track beside a reserved one gets a chip net at minimum spacing that no
       block run sees, and its coupling shifts one branch of the tree.
     - medium
     - Trunk wires use only the middle one of the three free tracks, with the free tracks on both sides
       empty. The rule script checks it.
     - rule report after the clock tree (not built yet)
   * - S3
     - The plan's calorimeter lead or lag of three crossings leaves every muon without isolation.
     - medium
     - The interface states the range from the read edges: beat 0 between 53 cycles before and 10 after
       the crossing's ``mu_first``.
     - ``calo``: beat 0 at 53 and 54 cycles of lead and at 10 and 11 cycles of lag, with the
       neighbouring crossings every 25 cycles
   * - S4
     - The complete flag could read 1 in the cycle in which beat 20 is written, so a read of that word
       gets the old word and counts.
     - medium
     - The flag is set by the edge that writes beat 20, and a read sees the flag as it was before its
       own edge.
     - ``calo``: beat 20 written 30 to 36 cycles after ``mu_first``, so that muons 0 and 1 read its
       word from three cycles before its write to three after
   * - S5
     - The 64-bit quality remap needs two bus writes, and a crossing between them uses half of each.
     - medium
     - Writes go to a pending set. ``COMMIT`` marks it, and the next accepted ``mu_first`` copies the
       whole set.
     - ``commit``: crossings between the two remap writes, between the second write and the commit,
       and after the commit. The case generator checks that a half-new or uncommitted set would change
       their output.
   * - S6
     - A window of four rows has no centre row, so the RTL, the model and the users may place it
       differently.
     - low
     - The first row is ((vertex eta + 232) >> 4) - 2, and the columns are *c* - 1 to *c* + 1 mod 36.
     - ``geometry``: vertex eta 0 and 15 with energy only in row 12 or 16, and centre columns 0, 13
       and 35 with energy in one column from *c* - 2 to *c* + 2

Faults found in closure
-----------------------

The runs of the back end found these faults of the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Scan chains step between register clusters whose clock arrivals differ by 51.5 ps at FF
       (``u_calo_write`` ``write_data`` to ``beat_data``), so the step misses hold by 9.77 ps once
       routed, although global-route repair left it 6.6 ps.
     - high
     - The ECO's hold step offers the launching register and the capturing clock branch's own
       cells as threshold swaps (``flow/eco_hold.tcl``). The late branch's gate and buffers go to
       SLVT, and the launching registers of the worst steps to RVT.
     - W3 (hold at FF and TT failed), E8, W5
   * - C2
     - The ECO wrote its database after extraction, which drops the detailed router's patches, so the
       layout broke routing and DRC rules and its GDS lacked 16 M2 pieces.
     - high
     - The ECO writes its swaps, and ``flow/eco_apply.tcl`` applies them to a fresh read of the
       routed database.
     - W3 (failed), X1b (routing, DRC and LVS pass)
   * - C3
     - The tree builder adds buffer levels under the split clock gates, so the trunk reaches every
       cluster below M6.
     - medium
     - The tree now ends at the leaf drivers, balanced by size, and its H-tree is the whole trunk.
       Still open: 344 pieces below M6 at pins, track changes and supply stacks.
     - T1, T2, T2b, rule report of X1 (rule b 10,529), Y7 (rule b 344)
   * - C4
     - The ECO's hold rounds never offered a path's launching register, whose output is the first
       point of the path, and timed hold with both corners loaded, where the port budgets count from
       another clock arrival than sign-off's (-6.35 ps against -10.89 ps on one input path).
     - high
     - Hold is repaired in a session with FF alone that reads the parasitics before the
       constraints, and its setup and slew are checked in a session with SS alone
       (``flow/eco_hold_setup.tcl``).
     - E7, E8
   * - C5
     - Leaf drivers were grouped by count alone, so a clock gate of ten registers spread along the
       die drove them at 98.4 ps of slew at TT, against sign-off's 60 ps, and four more leaf
       drivers of 15 registers exceeded it too.
     - high
     - Groups are held within 10 um, and the balance neither shrinks a leaf driver whose pins
       exceed 55 ps at SS nor leaves one over 70 ps. Measured at the tree stage only so far.
     - W9 (failed), Y11

Review of the clock tree
------------------------

The clock tree section of the plan was rewritten for a tree that ends at the leaf drivers, and that
section was reviewed against the requirements and the plan alone, in the same way. The rows give
what was found and what changed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A leaf buffer of ungated registers is itself the last buffer above those registers, so on
       that reading the net from the H-tree's leaf down to it is trunk and must stay on M6 and M7.
     - high
     - The case holds. A leaf cluster is the registers alone, so every H-tree leaf net that reaches
       a leaf buffer, and the root net of ``hclk``, is trunk. The flow's trunk selection and the
       rule report's trace take these nets, the trunk passes route them on M6 and M7, and rule b
       checks them. Above a clock gate the trunk still stops at the input of the H-tree's leaf.
       Rule b is not met yet: 50 pieces on 7 of 76 trunk nets (run X6), open in the pending list.
     - Rule report (``make rule-report``) and its bad input with a leaf buffer's input net on M4
       (``make rule-report-bad``), runs N1 and X6
   * - Q2
     - The plan gave 47 trunk nets of ``clk``. Seven levels with buffers on levels 1, 3, 5 and 7
       give 45: the port, the feed, the root's T and the Hs of levels 1, 3 and 5.
     - low
     - The plan gives 45 for ``clk`` and 2 for ``hclk``, fewer where an empty branch is removed.
     - Run Y7
   * - Q3
     - The balance estimated every clock wire at M6's resistance, though the nets below the
       leaves are routed as signals at about four times that, and it balances at SS alone. A
       60 um leaf net with 16 pins is about 50 ps at signal figures and 13 to 34 ps in the model.
     - medium
     - The signal figures were tried and read the tree 50 ps slower than its global routes for the
       same skew, so M6 stays (runs Y6, Y7). The global-route stage now reports each clock's
       arrival at SS and FF on the global routes, and the core skew check measures both corners
       on the extracted layout.
     - Runs Y6, Y7 (arrival at SS and FF on the global routes), ``make checks`` (core skew)
   * - Q4
     - A crowded leaf that hands drivers to its neighbours can make a neighbour's net as long as
       a six-level leaf's, which the sizes cannot correct.
     - medium
     - Handoffs go only to the nearest leaf with room and stop at 16 drivers a leaf. The skew that
       remains is measured rather than assumed.
     - Run Y7 (arrival spread at SS and FF on the global routes)
   * - Q5
     - The SRAM gates drive no register, and each was sized by its one pin. A 25 fF SRAM clock pin
       on an ``ICGx1`` arrived 138 ps after the median (run Y6, first round).
     - medium
     - The balance takes each SRAM clock pin's arrival with the registers', and an SRAM pin counts
       as 40 register pins when its gate is sized.
     - Run Y7, ``make checks`` (SRAM clock arrivals in the core skew report)
   * - Q6
     - The M6 and M7 pieces of the supply stacks lie on free tracks 1 and 3, so a trunk wire on the
       track between them has single spacing there.
     - low
     - None needed. The double-spacing rule on every trunk net keeps the router off a trunk track
       beside a stack piece, and the rule report counts any shape beside a trunk wire, supply
       shapes included.
     - Rule report, rule b

Review of the sector mask ECO
-----------------------------

The plan's section on the sector mask ECO was reviewed against the requirements and that section
alone, in the same way, after a first trial of the insertion on release 1.2's database (run K1).
The first eight rows are the faults reported, M9 to M15 the cases that the plan survived, among
them its specification change, the new cells' places, clocks, scan, routing and counts. M16 and
M17 are faults that the review missed and sign-off run W13 found on the first finished ECO, and
M18 one that routing run K24 found.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The ECO loads release leaf buffers and reroutes release nets, so paths between release
       registers move, while the repair leaves the release's endpoints out. A capture register on
       a loaded leaf with under 5 ps of hold at FF would fail.
     - high
     - After repair the stage times every endpoint again with the release's exceptions removed
       (setup +9.65 ps at SS and hold +2.42 ps at FF on the estimates, the release's own figures in
       that session, and in run K30c with up to eight new registers a leaf). A leaf takes at most
       eight new registers and no more than its size's load.
       Release nets that the ECO taps are held, so only the new nets are buffered. Sign-off times
       every endpoint of the extracted layout.
     - Run K5 (every endpoint after repair), ``gms_mask`` sign-off (slack, clocks)
   * - M2
     - An AND gate in front of each of the 117 rank key registers lengthens a stage that may be
       near-critical.
     - high
     - None needed. The worst path through the new logic has 312 ps of setup at SS on the
       estimates, and the key registers' paths are not among the release's worst.
     - Run K5 (paths through new cells), ``gms_mask`` sign-off (slack)
   * - M3
     - A scan link between registers on two leaves of different arrival can miss hold, and the
       functional constraints may not time the scan inputs.
     - medium
     - The flow's functional constraints leave ``scan_en`` free, so the repair session times every
       scan input on a changed net, and 30 hold buffers went in (run K5). The runs keep each
       leaf's registers together. Sign-off times the shift mode too.
     - Run K5, ``gms_mask`` sign-off (slack in shift mode), ``make checks`` (scan shift)
   * - M4
     - An OR gate at the read data register's D pin would add the mask to a held value if the
       register held its value through its D pin.
     - medium
     - None needed. The read data register is loaded through a clock gate only when an access or
       a table read ends, and its D pin has no path from its own output.
     - ``gms_mask`` sign-off (equivalence), bench run ``mask`` (read-back after other reads)
   * - M5
     - A routing session read from a DEF might miss the reserved tracks, the layer range or the
       trunk's spacing.
     - medium
     - The reserved tracks are obstructions of the database and come with the DEF. The session
       routes on M2 to M7 as the routing stage does, and obstructs the trunk's shapes grown by its
       spacing. The rule report runs on the ECO's database.
     - Rule report on the ECO's database, ``gms_mask`` sign-off (routing)
   * - M6
     - The limit on rerouted nets left out the scan enable and address taps.
     - low
     - The changed release nets are counted exactly by the insertion (232 in run K4, 733 nets in
       all with the new ones), and the routing step lists the release nets that it routes again
       (38 in run K16). Sign-off's ``nets_rerouted`` counts every net whose wires differ from
       release 1.2's, new nets included: 877 of the limit's 1,000 in run W13, 987 in W15.
     - Run K16 (routing step's list), ``gms_mask`` sign-off (goals)
   * - M7
     - The new cells could push the SLVT share over its limit.
     - low
     - The patch is mapped to LVT and RVT cells only. Repair may choose SLVT, and the share is
       measured on the ECO's database.
     - ``make checks`` on the ECO's database (SLVT share)
   * - M8
     - An active mask register without a reset would drop random sectors after a reset and
       before the first commit.
     - low
     - None needed. Both the pending and the active masks reset to 0 with the core.
     - Bench run ``mask`` (``rst_n`` clears both, and a commit without writes masks nothing)
   * - M9
     - The three mask words must decode exactly, since 0x128 lies next to 0x12C.
     - 
     - Survives. The address that the slave passes on comes from the port, and only the decode
       sees the forced bits.
     - Bench run ``mask`` (each mask word written and read, 0x118, 0x11C, 0x128 and 0x138 refused,
       every pending register read back after mask writes)
   * - M10
     - A commit must copy the masks before sector 0 of the committing crossing reaches the rank
       stage, and never in mid-crossing.
     - 
     - Survives. The active set loads on the cycle that accepts ``mu_first``.
     - Bench runs ``mask`` (commit at each of 38 offsets) and ``mask_traffic`` (commits racing
       crossings)
   * - M11
     - A masked candidate must cancel nothing, across the pair of sectors 11 and 0 too.
     - 
     - Survives. A masked candidate takes the quality cut's key 0.
     - Bench run ``mask`` (directed crossings in each track finder, sectors 0 and 11 among them)
   * - M12
     - New cells could take an existing cell's empty site, or abut a padded cell.
     - 
     - Survives. The site map keeps every padding site, and every padded new cell gets its own.
     - Rule report on the ECO's database (rule c), ``gms_mask`` sign-off (frozen placement)
   * - M13
     - A leaf could exceed 16 registers or 10 um, or a mask register hang on a gated clock.
     - 
     - Survives. The insertion stops on a leaf that breaks the limits, and only ``clk_leaf_*``
       buffers take new registers.
     - Run K4 (leaf groups), ``gms_mask`` sign-off (frozen clock tree), ``make checks`` (core skew)
   * - M14
     - Routing the changed nets could move other nets' wires.
     - 
     - Survives, with a change. The routing step compares every net that it did not route with
       the input and stops on a difference. A release net in the router's violations is routed
       again in the next round and counted as rerouted (plan, Sector mask ECO, Routing).
     - Runs K6 and K16 (routing step's comparison), ``gms_mask`` sign-off (frozen, goals)
   * - M15
     - The filler names must stay stable where a gap is unchanged.
     - 
     - Survives. Filler names follow the row and the site, and sign-off's frozen placement leaves
       filler out, so no exception is needed for it (run W13).
     - ``gms_mask`` sign-off (frozen placement)
   * - M16
     - A release M2 wire over a new cell's M2 pins or obstructions is a short that the router does
       not report, since it holds both as fixed. Found by sign-off run W13 (60 LVS shorts), not by
       the review.
     - high
     - A new cell's site needs every M2 shape of its master clear of release wires, with spacing,
       end-of-line keep-out and corner spacing. ``eco/cell_overlap.py`` checks the routed
       database.
     - Runs K17 and K18 (insertion), ``eco/cell_overlap.py`` (234 shapes on K16),
       ``gms_mask`` sign-off (lvs, routing)
   * - M17
     - The router keeps corner spacing only among the wires that it routes, not against held
       wires. Found by sign-off run W13 (248 corner faults in its routing check), not by the
       review.
     - high
     - The routing session holds the release's nets as ordinary nets without global routes, so
       that the router keeps every rule against their wires and routes only the changed nets;
       only the trunk stays special wiring. After each round the router's rule checker runs on
       the output; a held net in one of its faults is routed again in the next round. (Runs K20
       to K25 held every net as special wiring and blocked the via sites beside held corners.)
     - The rule checker in the routing step (244 corner faults on M2 and M3 of K16, where W13
       named 245); runs K20 to K25 (150 corner faults after K25's first round) against K26 (5
       after its first round, K29 passed in three rounds); ``gms_mask`` sign-off W15 on K29
       (routing and drc on the default draw passed)
   * - M18
     - A new cell's pin whose M2 tracks are free only at a point gets a via pad against held
       wires: end-of-line keep-out faults and shorts that no pass clears. Found by run K24, not
       by the review.
     - high
     - A site needs room on two M2 tracks at each signal pin for a via's pad with its
       end-to-end spacing, and no held wire end within corner spacing of the pad on the
       neighbouring tracks.
     - Run K25 (router faults at new cells' pins 5, against 55 in K24), ``gms_mask`` sign-off
       W15 on K29 (routing and lvs passed)
