Shift constraints and the chain 15 crossing (S1)
================================================

Chain 15 starts with the ``hclk`` flops and goes on through the lockup latch ``scan_lockup_15``
(``DLLx1``, clocked by ``hclk`` and open while it is low) into ``clk`` flops. The tester pulses both
clocks with one 10 ns waveform during shift, but the shift constraints still held the functional
mode's bounds between the clocks: ``set_max_delay 998 -ignore_clock_latency`` each way and
``set_false_path -hold`` each way. The step from the latch into ``u_out/out_muon0[1]`` was therefore
timed against a 998 ps limit for setup and never for hold, and hold is the reason for the latch.

The shift constraints now create ``clk`` and ``hclk`` with a period of 10 ns and a waveform of 0 and
5 ns each, and hold no exception between them. Uncertainty, derates, port budgets and the bound on
``rst_n`` are unchanged.

Run S1
------

S1 is ``scripts/shift_crossing.tcl`` on ``6_final`` of F1, at SS and FF, each corner in its own
session with that corner's SPEF from F1 and the new shift constraints, and a partial sign-off run on
the same database. The script reads the flops on each side of the latch from the chain list,
reports the worst setup and hold path into the latch's D and into the core flop's SI, and fails on
a missing or unconstrained path, a path that does not pass the latch, or a negative slack. The
kit's clock gates lose their rising arc when SE is held at 1, so the script reads a run-time copy
of the sequential libraries with that arc mended. Without it, the fabric flops behind
``u_ahb/u_read_gate`` and the latch have no clock in shift and no path is found.

The path is ``u_ahb/read_data[28]`` (``hclk``) to ``scan_lockup_15`` to ``u_out/out_muon0[1]``
(``clk``). Slack in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - W1, SS
     - W1, FF
     - S1, SS
     - S1, FF
   * - Fabric flop to latch D, setup
     - 4,900.3
     - 4,932.7
     - 4,900.3
     - 4,932.7
   * - Fabric flop to latch D, hold
     - 55.4
     - 21.9
     - 55.4
     - 21.9
   * - Latch to core flop SI, setup
     - 881.4 (998 ps bound)
     - 935.1 (998 ps bound)
     - 4,995.8
     - 5,001.0
   * - Latch to core flop SI, hold
     - not timed
     - not timed
     - 4,850.9
     - 4,898.0

The latch opens on the falling edge of ``hclk``, so the core flop sees the new bit half a period
after the fabric flop launches it. At SS the core flop's clock arrives at 342.7 ps and the latch
passes the bit at 5,206.7 ps::

   shift_crossing SS: core flop hold, slack 4850.9 ps, from scan_lockup_15/Q (hclk) to u_out/out_muon0[1]$_SDFF_PN0_/SI (clk)
   PASS shift_crossing SS: setup and hold met through scan_lockup_15 (latch setup 4900.3 ps, latch hold 55.4 ps, core flop setup 4995.8 ps, core flop hold 4850.9 ps)
   PASS shift_crossing FF: setup and hold met through scan_lockup_15 (latch setup 4932.7 ps, latch hold 21.9 ps, core flop setup 5001.0 ps, core flop hold 4898.0 ps)

The same check fails on a copy of the database in which the core flop's SI is fed from the fabric
flop directly (hold -172.9 ps at SS), and on the shift constraints with the functional bounds put
back (no hold path to the core flop's SI).

Sign-off
--------

The sign-off run of S1 is ``signoff run signoff/gms.toml --only sdc,constrained,exceptions``,
which extracts the layout again and reads the new constraints in each mode and corner. It accepted
them::

   PASS  exceptions   3 of 3 items passed, 2094 s
   PASS  constrained  19 of 19 items passed, 2095 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 2097 s
   figures: timed_endpoints=44673 exceptions=10 excepted_endpoints=334 max_delays_ns=0.998
   SIGNOFF PARTIAL gms (not signed off): 3 passed; ...

The slack check was not judged in this run, but its shift sessions report the same four slacks
through the latch as the script at SS and FF, and 35.5 ps of hold into the latch at TT.

Rest of chain 15
----------------

The latch covers one of 44 steps of chain 15 from ``hclk`` to ``clk``. The 145 cells ahead of it
are 102 ``hclk`` flops and the 43 ``clk`` flops that take the bridge's address and write data
(``u_bridge/take_address``, ``take_write_data``, ``take_write``), each right after the ``hclk`` flop
that feeds it. ``flow/scan.tcl`` keeps a flop whose output feeds only another flop's D right ahead of
that flop, and does not compare their clocks. The functional bounds hid these steps. Every step of
chain 15 in the shift sessions of the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Worst hold, SS
     - Worst hold, FF
     - Failing
   * - ``hclk`` to ``hclk``
     - 58
     - +15.7
     - +4.3
     - 0
   * - ``hclk`` to ``clk``, no latch
     - 43
     - -184.7
     - -121.8
     - 43 at SS and FF
   * - ``clk`` to ``hclk``
     - 43
     - +190.5
     - +112.2
     - 0
   * - Through ``scan_lockup_15``
     - 1
     - +55.4
     - +21.9
     - 0
   * - ``clk`` to ``clk``
     - 506
     - +12.9
     - -1.1
     - 3 at FF

At SS, ``u_bridge/host_write_data[27]`` is clocked at 124.1 ps and its bit reaches the SI of
``take_write_data[27]`` at 177.0 ps, while ``clk`` reaches that flop at 346.8 ps. Each of the 43
flops therefore takes the new bit at the same edge, and chain 15 loses a bit at each step. The
shift setup of every step is above 9.6 ns. The three ``clk`` to ``clk`` misses at FF are the same
endpoints, with the same slack, as in the shift sessions of W1.

The functional D pins of the same 43 flops and of ``u_bridge/u_request_sync/stage1`` also miss hold
in shift, by up to 168.8 ps at SS and 114.0 ps at FF. They cannot corrupt a shift, since the scan
flop takes SI while ``scan_en`` is high, but the kit's scan flop has no condition on its D checks,
so they are timed. No exception was written for them.

Functional D pins in shift (S2)
-------------------------------

The shift constraints now waive hold on the D pins that take data or a handshake from the other
clock, and on no other pin:

.. code-block:: tcl

   set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_bridge/take_*/D u_bridge/u_request_sync/stage1*/D}]
   set_false_path -hold -from [get_clocks clk] -to [get_pins {u_bridge/u_acknowledge_sync/stage1*/D u_bridge/u_core_reset_sync/stage1*/D u_ahb/read_data*/D}]

The first line covers the 43 ``take_*`` flops and the first stage of the request synchronizer
(44 pins). The second covers the first stages of the acknowledge and core reset synchronizers and
the 32 AHB read data flops (34 pins). These pins pass hold by 133.8 ps or more, but they are waived
for the same reason, so that a later layout cannot report a shift miss on a path that carries no
shift data. The read data flops also take the fabric's own data on D, and those paths stay timed
because the exception starts at ``clk``. Setup on all 78 pins stays timed against the 10 ns shift
period, so every path between the clocks keeps a bound.

S2 is a timing session on ``6_final`` of F1 at SS and FF, each corner with its SPEF from F1 and the
sequential libraries mended as in ``scripts/shift_crossing.tcl``. It lists the worst setup and
hold path into every endpoint, once with the S1 constraints and once with the new ones. The only
difference between the two lists is the 78 hold endpoints below, and every other endpoint keeps
its slack. Worst hold in ps, with the count of failing endpoints:

.. list-table::
   :header-rows: 1

   * - Hold into
     - Endpoints
     - S1 constraints, SS
     - S1 constraints, FF
     - S2 constraints, SS
     - S2 constraints, FF
   * - D, ``hclk`` to ``clk``
     - 44
     - -168.8 (44)
     - -114.0 (44)
     - waived
     - waived
   * - D, ``clk`` to ``hclk``
     - 34
     - +233.5
     - +133.8
     - waived
     - waived
   * - SI, ``hclk`` to ``clk``
     - 44
     - -184.7 (43)
     - -121.8 (43)
     - -184.7 (43)
     - -121.8 (43)
   * - SI, ``clk`` to ``hclk``
     - 43
     - +190.5
     - +112.2
     - +190.5
     - +112.2
   * - Inside ``clk``
     - 21,784
     - +7.4
     - -3.8 (48)
     - +7.4
     - -3.8 (48)
   * - Inside ``hclk``
     - 202
     - +14.5
     - +0.6
     - +14.5
     - +0.6
   * - Total negative slack, ns
     -
     - -14.93
     - -10.08
     - -7.79
     - -5.20

The misses that remain are the 43 SI steps of chain 15 without a lockup latch, which the new
chain order in ``flow/scan.tcl`` removes, and 48 endpoints inside ``clk`` at FF (42 SI and 6 D, the
worst -3.8 ps at ``u_calo_write/beat_data[125]`` and ``u_config/request``).

The sign-off run of S2 is ``signoff run --only sdc,constrained,exceptions`` on the same database,
with a copy of the configuration whose database is the copy of ``6_final`` used above::

   PASS  exceptions   3 of 3 items passed, 2643 s
   PASS  constrained  19 of 19 items passed, 2644 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 2647 s
   figures: timed_endpoints=44673 exceptions=12 excepted_endpoints=412 max_delays_ns=0.998

Its shift sessions, on parasitics extracted again, give no hold check on the 78 pins at SS, TT or
FF, and setup on each of them. The hold misses on D pins that remain there are the same 6 inside
``clk`` at FF (worst -0.7 ps), none at SS or TT. SI misses number 43 at SS and TT and 88 at FF, of
which 43 are the bridge steps of chain 15 (worst -184.7 ps at SS, -146.0 ps at TT, -121.8 ps at FF).

Not checked
-----------

- Capture with ``scan_en`` low and both clocks pulsed, which is no sign-off mode.
- The TT corner in the project's script, and the repaired ``7_final``.
- Shift with delays in simulation. The project's scan shift simulation times no cell or wire
  delay, so it passes chain 15.
- The exceptions on the next layout, where they must match the same 78 pins by netlist name.
