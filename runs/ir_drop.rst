Static drop at the banks
========================

Run P1 failed sign-off's IR check on VSS alone, at the bank on the east edge::

    gms:ir:drop/VSS  4.45% (31.2 mV) at u_iso/u_bank3/u_ram, limit 2.5%

Runs I1 to I3 found the cause in the power grid stage and tested the fix. Each grid was built
twice by ``flow/pdn.tcl`` on 4 threads. It was built once on ``2_1_floorplan``, and once on a
copy of ``6_final`` from which the supply wires and supply pins had been removed, so that
sign-off could judge it with the workload's power (``signoff run --only ir`` with a copy of
``signoff/gms.toml`` whose ``[files]`` entry points at that copy).

Cause
-----

The banks' supply pins are not the cause. In the ``fakeregfile_128x64`` abstract, VDD and VSS
are 44 identical M4 rows each, and bank 3 had 4 macro straps and 176 M4 to M5 vias on each net.
The difference lies in the stacks from M5 to M8. pdngen trims every M8 strap back to its
outermost M9 via, because the stacks are drawn later and pdngen sees no other connection. The
last VSS M9 strap ends at x = 154.54 um, 7 um short of the die edge, so every VSS M8 strap
stopped there and met only the first of bank 3's four VSS straps. Bank 3 got 6 stacks on VSS
against 24 on VDD.

One stack of single cuts measures 28.2 ohm (V5, V6 and V7). In P1 the six stacks carried all
5.71 mA of the bank, up to 0.96 mA each, so 27 mV of the 31.2 mV was in the stacks. The rest
came from the M4 rows, which carried each row's current 3.7 um to the one strap with stacks.

Bank 2 showed a smaller fault of the same kind. Banks 1 and 2 stand 0.68 um apart, so their
1 um halos overlap, and pdngen dropped bank 2's first VSS strap, 0.072 um from bank 1's halo.
Bank 2 had 18 stacks on VSS and dropped 10.2 mV.

Fix
---

``pdngen -skip_trim`` keeps the M8 straps across the whole core. The trim step changed only the
M8 straps and the ends of the macro straps, so nothing else in the grid moves. The macro straps
are offset by 0.7 um in place of 0.5 um, which keeps all eight straps of every macro clear of a
neighbour's halo. A trial offset of 1.0 um lost bank 1's last VDD strap instead.

The stage now counts the stacks over each macro and stops when a net has fewer than 14 on a bank
or 6 on a table. The plan's power grid section derives these figures. I3 ran the new check on the
I1 grid (trim step and old offset restored), and it failed as it must::

    Stacks over u_iso/u_bank3/u_ram on VSS: 6
    Error: u_iso/u_bank3/u_ram has 6 stacks on VSS, fewer than 14

I1 repeated P1's figures exactly on the rebuilt copy, and I2 passed::

    I1  FAIL  ir  1 of 2 items passed, 824 s
              fail drop/VSS: 4.4543 % (at most 2.5), 31.2 mV at u_iso/u_bank3/u_ram (156.388, 97.968)
    I2  PASS  ir  2 of 2 items passed, 785 s

Results
-------

Drops are sign-off's at its 0.7 V supply, where 2.5% is 17.5 mV. They rest on the kit's fake
SRAM abstracts and on the stated macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - I1 VDD
     - I1 VSS
     - I2 VDD
     - I2 VSS
   * - Stacks over each bank (0, 1, 2, 3)
     - 24, 24, 24, 24
     - 24, 24, 18, 6
     - 24, 24, 24, 24
     - 24, 24, 24, 24
   * - Bank 0, mV
     - 7.81
     - 7.77
     - 7.78
     - 7.72
   * - Bank 1, mV
     - 7.84
     - 7.79
     - 7.87
     - 7.86
   * - Bank 2, mV
     - 7.78
     - 10.20
     - 7.72
     - 7.90
   * - Bank 3, mV
     - 7.75
     - 31.18
     - 7.77
     - 7.89
   * - Tables, mV
     - 2.16, 2.19
     - 2.14, 2.14
     - 2.16, 2.19
     - 2.14, 2.15
   * - Worst on the net
     - 11.33 mV, 1.62%
     - 31.2 mV, 4.45%
     - 11.32 mV, 1.62%
     - 9.70 mV, 1.39%
   * - Stacks M5 to M8 in the block
     - 490
     - 501
     - 511
     - 540

The worst VDD point in both runs is the cell ``hold10338`` near the south edge, and the worst VSS
point in I2 is the clock buffer ``clkbuf_1_1__f_clk_htree_4_2_out_regs``. ``check_power_grid``
found every shape of both nets connected in I1 and I2. The rule report found no shape on or too
near a reserved track (rule a) on either copy of ``6_final``.

Not checked
-----------

On the copy of ``6_final`` the new stacks and the longer straps lie over the old routing, which
was not rerouted or checked for spacing. The next full run routes around them. The rule report's
trunk figure (rule b) was the same on both copies and on the unchanged ``6_final``, so it says
nothing about this change.
