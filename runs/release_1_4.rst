Release 1.4
===========

Release 1.4 recovers power by gating the memory clocks. Its flow inputs are those of commit 48e0631, which one ``make signoff`` built end to end in a clean checkout. Its release commit is 2e7808d: that commit adds the sign-off record of that run (``runs/signoff.csv``), the layout picture and the CTS bad-input case of CI, and changes no RTL, constraint, flow stage or configuration. It is signed off by ``signoff run --release`` and by ``make signoff`` at 2e7808d on the database of that run, both SIGNOFF PASS. The ``make signoff`` of 48e0631 itself ended with SIGNOFF FAIL on the record alone, since ``runs/signoff.csv`` still held release 1.3's power (Verdict).

.. figure:: figures/routed.png

   Routed design of the release run of 48e0631 (``make figures``).

What changed since release 1.3
------------------------------

- The RTL puts a clock gate (``fxi_clock_gate``) in front of each of the 32 memory clock pins, enabled by the enable that the macro samples at that edge, with ``scan_en`` as test enable: two in ``fxi_regfile_128x64`` and one in ``fxi_table_64x28`` (c2bb7a2). The reason is sign-off's power check of release 1.3: 146.0 mW at TT on the workload, 115.7 mW of it in the macros, whose views charge every edge of a clock pin whether or not the macro is enabled.
- The CTS stage hangs each memory gate at the gate level of the tree, beside its pin, drives the pin through one BUFx12f, and takes the gates through the gate-offset pass. It stops if a memory clock pin is on the core clock without a gate (48e0631). CI runs that bad-input case (0287a98).
- The specification (Clocking, Memory clock gates) gives the gates, their place in the tree, the budget and the expected saving per macro port. The design review gets the plan's two findings as DR-28 and DR-29. ``signoff/dinajpur_fxi.toml`` gets a goal of ``power_mw`` at most 115 (48e0631).
- The bench is the locked bench of release 1.3, unchanged, so the saving is measured on the same stimulus and by the same checks.

How the tree was judged before routing
--------------------------------------

The flow of 48e0631 was first run through global routing in the project's own checkout (8 threads), and judged there before the release run was started.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - result
   * - CTS, estimated parasitics (``make check-clock``)
     - insertion and skew
     - 281.6 ps and 36.7 ps at SS, 179.6 ps and 26.4 ps at FF
   * - CTS
     - memory clock pins against the registers' mean arrival
     - 8.0 ps earlier at SS (245.1 to 258.6 ps), 10.7 ps earlier at FF
   * - CTS
     - hold buffers of the tree stage's repair
     - 3,699 (4,786 in release 1.3)
   * - global route
     - overflow
     - none on any layer
   * - global route, the flow's SDC
     - worst setup slack at SS
     - +146.9 ps, on a register gate's enable
   * - global route, the flow's SDC
     - worst hold slack at the memory inputs at FF
     - +10.4 ps on a regfile ``wdata_in``, with the flow's 13 ps of hold uncertainty on the memory clock pins

The memory clock pins arrive a little before the registers, as release 1.3's arrived 8.1 ps after them at SS and 6.2 ps after at FF (``scripts/check_clock.tcl`` of this release on release 1.3's final database and SPEF). Earlier memory clocks give the hold at the memory inputs more room, and take it from their setup, where the slack is large. The gate-offset pass moved no memory gate. A sign-off power run on the global-route database could not run (its extraction found no routed net), but its gate-level workload gave the memory clock pins' activity: about 77% of the full rate at the write clocks and at the read clocks of members 1 to 3, none at member 0's read clocks, and under 1% at the tables, or 45.8 mW of clock-pin power against 90.4 mW.

How the run went
----------------

Commit 48e0631 was cloned into a fresh folder beside the project's own, its ``build/`` linked to an empty folder, and ``make signoff THREADS=8 FLOW_THREADS=8`` ran once, without a stop, from 07:59 to 11:44 UTC (3 h 44 min). Detailed routing took 2 h 20 min (22.7 GB peak) and left no marker. CI ran beside it on 7 threads for its first 15 minutes. The CTS database is byte for byte the one of the trial above.

The ECO stage judged the routed database and found nothing to repair:

.. code-block:: text

   routed: worst setup slack 153.8 ps, worst hold slack 5.3 ps
   no timing repair needed

Verdict
-------

The ``make signoff`` of 48e0631 passed every check but the record, which compares the run with ``runs/signoff.csv``. That file still held release 1.3's figures, and the power had moved by 31%, against the record's 2%:

.. code-block:: text

   make signoff, signoff run signoff/dinajpur_fxi.toml (48e0631)
   PASS  gatesim      24 of 24 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1650 s
           note: survivor 101 (control): rtl/fxi_delay_line.sv:38: bit 3 of a constant inverted in 'if (rst) begin', in the logic of u_member1.u_delay_line.fill (Yosys's $mux, pin B, bit 3 of 7)
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 100.69, recorded as 146.02 (within 2.92)
   SIGNOFF FAIL dinajpur_fxi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read ``power_mw`` 100.69 against its goal of at most 115. ``make check-final`` then passed (below), and ``make signoff`` ended with status 2 for the record alone.

From the end of the flow on, ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions`` ran on the same database in a second checkout (``build/signoff/record``, 6 threads), the checks whose figures the record holds. It renewed 13 figures of ``runs/signoff.csv`` (2e7808d). The bench figures are those of the locked bench and stayed. Only ``power_mw`` had moved by more than 2%.

``signoff run --release`` on the same database, in that checkout at 2e7808d (``build/signoff/release``, 7 threads), passed with the release bars and the renewed record:

.. code-block:: text

   signoff run signoff/dinajpur_fxi.toml --release (2e7808d)
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's checkout was then updated to 2e7808d and ``make signoff`` run in it again. Every flow stage was up to date (``Nothing to be done`` for synthesis, floorplan, placement and the later stages), so only the power-source check, the views, sign-off and ``make check-final`` ran. It took 38 minutes (12:08 to 12:47 UTC), and ended with status 0:

.. code-block:: text

   make signoff, signoff run signoff/dinajpur_fxi.toml (2e7808d, flow up to date)
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-final: every check passed on .../final/6_final.odb and rejected its bad input

Not run: a ``make signoff`` of 2e7808d from a clean checkout through the flow, which would take another 3 h 44 min. The run above is of 2e7808d's sources on the database that the clean checkout of 48e0631 built, whose flow inputs are the same.

The runs' notes say what sign-off estimated or left out, as in release 1.3: typical-only memory views, the PLL timed by the project's Liberty views, one set of RC rules for the slow and fast corners, equivalence with scan_en and test_mode at 0, no device extraction in LVS, and macro power from Liberty and the configuration only. The mutants check caught 30 of 30 and 19 of 20, as in release 1.3, with 101 the only survivor. The draw moved a little with the RTL (``mutants.csv`` of both release runs compared): mutant 11 now holds the output of member 0's first regfile read gate at 1, which stops that read clock, and ``delay`` caught it; one rule-bank mutant took the place of one on a register gate's test enable; the rest are release 1.3's mutants at shifted lines or in another order. No mutant held a memory gate's enable open, which no run could catch (doc/verification.rst, Known misses).

Before and after
----------------

Release 1.3 figures are from its release run (5410f34), release 1.4 figures from the run above. Power is sign-off's power check at TT on the workload of the locked bench. Insertion, skew and the SLVT share are ``make check-final`` with the routed SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - limit or goal
   * - workload power at TT (mW)
     - 146.0
     - 100.7
     - at most 115 (goal)
   * - macros, with the specification's 22.5 mW for IR analysis (mW)
     - 115.7
     - 71.0
     - 
   * - clock tree (mW)
     - 7.5
     - 7.0
     - 
   * - leakage (mW)
     - 2.8
     - 2.8
     - 
   * - internal (mW)
     - 110.6
     - 65.6
     - 
   * - switching (mW)
     - 10.1
     - 9.8
     - 
   * - one regfile, member 1, ``g_regfile[0]`` (mW)
     - 5.80
     - 4.48
     - 
   * - one regfile, member 0 at DELAY 0, ``g_regfile[0]`` (mW)
     - 5.79
     - 2.31
     - 
   * - one table, member 1, ``u_cal_table`` (mW)
     - 2.96
     - 0.14
     - 
   * - static IR drop, VDD (%)
     - 1.80
     - 0.73
     - at most 2
   * - static IR drop, VSS (%)
     - 1.52
     - 1.07
     - at most 2
   * - static IR drop, VDDA (%)
     - 0.11
     - 0.11
     - at most 2
   * - static IR drop, VSSA (%)
     - 0.12
     - 0.12
     - at most 2
   * - setup slack, func, SS (ps)
     - +144.1
     - +153.8
     - at least 0
   * - hold slack, func, SS (ps)
     - +20.7
     - +24.4
     - at least 0
   * - setup slack, func, TT (ps)
     - +281.5
     - +270.8
     - at least 0
   * - hold slack, func, TT (ps)
     - +12.0
     - +15.1
     - at least 0
   * - setup slack, func, FF (ps)
     - +323.1
     - +316.7
     - at least 0
   * - hold slack, func, FF (ps)
     - +0.9
     - +5.3
     - at least 0
   * - setup slack, shift, SS (ps)
     - +881.4
     - +879.8
     - at least 0
   * - hold slack, shift, SS (ps)
     - +20.7
     - +24.4
     - at least 0
   * - setup slack, shift, TT (ps)
     - +900.5
     - +899.3
     - at least 0
   * - hold slack, shift, TT (ps)
     - +12.0
     - +14.8
     - at least 0
   * - setup slack, shift, FF (ps)
     - +909.6
     - +908.7
     - at least 0
   * - hold slack, shift, FF (ps)
     - +0.9
     - +3.0
     - at least 0
   * - insertion delay, SS (ps)
     - 260.1
     - 269.6
     - at most 350 (build for 330)
   * - skew, SS (ps)
     - 35.7
     - 39.5
     - at most 80 (build for 60)
   * - insertion delay, FF (ps)
     - 177.1
     - 175.5
     - at most 350
   * - skew, FF (ps)
     - 34.0
     - 30.8
     - at most 80
   * - memory clock pins against the registers' mean arrival, SS and FF (ps)
     - +8.1, +6.2
     - -9.4, -12.3
     - 
   * - clock-pin slew at TT (ps)
     - 36.7
     - 36.6
     - at most 60
   * - SLVT share of standard cells
     - 17.8% (10,615 of 59,661)
     - 18.0% (10,551 of 58,592)
     - at most 25%
   * - placed cells (sign-off's count)
     - 59,661
     - 58,592
     - 
   * - hold buffers (``hold*`` cells of the final netlist)
     - 5,160
     - 4,133
     - 
   * - utilization of the final database (%)
     - 59.1
     - 58.8
     - 
   * - standard-cell area (um2)
     - 8,615.1
     - 8,547.7
     - 

The power of a regfile is its clock pins' internal power plus 0.13 mW of leakage, and the specification's 1.5 mW per regfile and 0.3 mW per table for IR analysis are added in the total (22.5 mW with the PLL's 2.1 mW, in both releases). Member 0's regfiles are never read in the workload (DELAY 0), so their read clocks stop. The 32 gates and their 32 buffers take 0.38 mW together, against 0.57 mW for the 20 memory clock buffers of release 1.3.

The saving is 45.3 mW, more than the specification's estimate of about 35 mW, because the estimate took the enabled shares of the traffic phase only (about 93%), and over the whole workload the regfile clocks run in about 77% of cycles.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, PLL ring, layers
     - pass: ring free of cells and core straps, only the 11 PLL nets in it (61 shapes), 59,833 routed nets, all signal wiring on M1 to M7; utilization 58.8%, aspect ratio 1.600
   * - insertion delay and skew
     - 269.6 ps and 39.5 ps at SS, 175.5 ps and 30.8 ps at FF (limits 350 and 80, build target 330 and 60 at SS); the memory clock pins 230.0 to 243.8 ps at SS, mean 9.4 ps before the registers' mean
   * - SLVT share
     - 18.0% of standard cells, 10,551 of 58,592 (limit 25%)
   * - scan capture hold
     - pass at SS and FF, worst +24.7 ps (management to core tree, FF)
   * - scan shift of the final netlist
     - SCAN PASS: 16 chains, 11,598 flops
   * - four-state simulation
     - XCHECK PASS
   * - bad inputs
     - each case rejected: ``check-final: every check passed ... and rejected its bad input``

CI
--

``env -u HOME THREADS=3 FLOW_THREADS=4 .ci/run`` in a fresh clone of 0287a98, beside the release run, passed in 914 s (15 min 14 s), the CTS bad-input case included:

.. code-block:: text

   ci: the function side ended with status 0 after 512 s
   cts-check-negative: the CTS stage stopped on the memory clock pin without its gate
   ci: the flow side ended with status 0 after 914 s

The same command in a fresh clone of 2e7808d, beside the ``make signoff`` below on 8 threads, passed in 1,039 s (17 min 19 s). The placed database read 56.3% utilization and an aspect ratio of 1.600 in the floorplan check:

.. code-block:: text

   ci: the function side ended with status 0 after 537 s
   cts-check-negative: the CTS stage stopped on the memory clock pin without its gate
   ci: the flow side ended with status 0 after 1039 s
   ci: 1039 s

Open at release
---------------

- A memory clock gate held open changes only power, and the locked bench has no check on the gated clocks' activity (doc/verification.rst, Known misses).
- Transmit data against ``fwd_clk_ana`` changes before the clock edge at TT and FF, by up to 13.5 ps at TT and 54.8 ps at FF at ``tx_data[213]`` in this run's boundary check (16.8 ps and 57.2 ps at ``tx_data[499]`` in release 1.3), which doc/integration.rst now quotes.
- A fault that clears the bridge's held request words at a management reset passes every run, and no stimulus at the ports can tell it from the design (doc/verification.rst, Known misses).
- Mutant 101 survives as an equivalent mutant that sign-off's proof cannot decide.
- The flow's fixed 95 ps of extra output hold on the register port in shift.
- The ECO stage's route after a repair is a full detailed route.
