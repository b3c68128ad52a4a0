Release 1.3
===========

Release 1.3 is commit 5410f34. It is signed off: one ``make signoff`` in a clean checkout of that commit ran end to end, ``signoff run`` gave SIGNOFF PASS, and ``make check-final`` passed. The release adds verification only. The RTL, the constraints and the flow are those of release 1.2, and so is the routed database.

.. figure:: figures/routed.png

   Routed design of the release run (``make figures``; the picture equals that of release 1.2).

What changed since release 1.2
------------------------------

- The specification gives the supported PLL_DIV values (1 to 10), what a management reset does at a divider other than 10, the outcome of a management reset shorter than its minimum, ``reg_rdata`` after a ``reg_err`` for a core that was not ready, and the wait before the next request after a core access (DR-23 to DR-27, 9a68d68).
- The bench has a twelfth run, ``low_divider``, a lock loss on member 0 in ``multiframe``, the ``reg_rdata`` rule in its port monitor, and PLL_DIV 8 in place of 12 in ``lock_dip`` (65d9997).
- ``make ci`` runs the function group and the flow side by side (3285ed1).

Mutants before and after
------------------------

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.2 (a301ffa)
     - release 1.3 (5410f34)
   * - all modules (bar 85%)
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - control logic (bar 70%)
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - survivors
     - 6, 92, 93, 101
     - 101

Mutant 6 is caught by ``low_divider`` (a management reset of one cycle brings the old sequence tag back), 92 by ``multiframe`` (LOCK_LOSSES of member 0), and 93 by the ``reg_rdata`` rule (first in ``lock_dip`` in this run, in ``core_reset`` in the run of the function group on 65d9997). Mutant 101 is equivalent, which doc/verification.rst (Mutants) argues from the RTL. The draw is the same in both runs, since the RTL has not changed.

How the run went
----------------

We cloned commit 5410f34 into a fresh folder beside the project's own, linked its ``build/`` to an empty folder, and ran ``make signoff THREADS=8 FLOW_THREADS=8`` once, without a stop. It took 3 h 41 min (02:55 to 06:37 UTC). Detailed routing took 125 minutes (22.2 GB peak) and left no marker. From the final stage on, ``signoff run --release`` ran beside it on 6 threads, so the last hour of the run shared the machine.

The routed database is the same as that of releases 1.1 and 1.2: the final database has the same SHA-256 (``3d4e91ecbe05...``), as have the placed, clock tree and ECO databases, and the routed picture is the same file. Every figure of release 1.2 therefore stands. The ECO stage again found nothing to repair:

.. code-block:: text

   routed: worst setup slack 144.1 ps, worst hold slack 0.9 ps
   no timing repair needed

Verdict
-------

The checkout could reach the locked limits, so the lock check ran and passed. The 12 runs passed gate-level simulation on both netlists from all four starts, and the record check compared the run with ``runs/signoff.csv`` of release 1.2 and passed:

.. code-block:: text

   make signoff, signoff run signoff/dinajpur_fxi.toml
   PASS  gatesim      24 of 24 items passed, 1527 s
   PASS  mutants      2 of 2 items passed, 1690 s
           note: survivor 101 (control): rtl/fxi_delay_line.sv:37: bit 3 of a constant inverted in 'if (rst) begin', in the logic of u_member1.u_delay_line.fill (Yosys's $mux, pin B, bit 3 of 7)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same database in the same checkout (``build/signoff/release``, 6 threads, 35 min) passed with the release bars:

.. code-block:: text

   signoff run signoff/dinajpur_fxi.toml --release
   PASS  mutants      2 of 2 items passed, 2117 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs' notes say what sign-off estimated or left out, as in release 1.2: typical-only memory views, the PLL timed by the project's Liberty views, one set of RC rules for the slow and fast corners, equivalence with scan_en and test_mode at 0, no device extraction in LVS, and macro power from Liberty and the configuration only. ``runs/signoff.csv`` was not renewed, since the database and its figures have not changed.

Project checks
--------------

``make check-final`` on the routed database and SPEF of the run gave the figures of release 1.2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, PLL ring, layers
     - pass: ring free of cells and core straps, only the 11 PLL nets in it (65 shapes), 60,912 routed nets, all signal wiring on M1 to M7; utilization 59.1%, aspect ratio 1.600
   * - insertion delay and skew
     - 260.1 ps and 35.7 ps at SS, 177.1 ps and 34.0 ps at FF (limits 350 and 80)
   * - SLVT share
     - 17.8% of standard cells, 10,615 of 59,661 (limit 25%)
   * - scan capture hold
     - pass at SS and FF, worst +31.1 ps (management to core tree, FF)
   * - scan shift of the final netlist
     - SCAN PASS: 16 chains, 11,598 flops
   * - four-state simulation
     - XCHECK PASS
   * - bad inputs
     - each case rejected: ``check-final: every check passed ... and rejected its bad input``

The views' boundary check gave the same room at the pins as in release 1.2. The earliest valid time of the transmit data is 54.8 ps after the fwd_clk_ana edge at SS, and 16.8 ps and 57.2 ps before it at TT and FF (``tx_data[499]``), which doc/integration.rst now quotes.

CI
--

``env -u HOME THREADS=8 FLOW_THREADS=8 .ci/run`` in a fresh clone of 5410f34, on an otherwise idle machine, passed in 1,022 s (17 min 2 s), against 26 min 16 s for 9f302f9 with the checks in sequence. The function side took 283 s (mutants 276 s), and the flow side was the whole critical path:

.. code-block:: text

   ci: the function side ended with status 0 after 283 s
   flow-ci: synthesis to the checks took 1022 s
   ci: the flow side ended with status 0 after 1022 s
   ci: 1022 s

The placed database read 56.3% utilization and an aspect ratio of 1.600 in the floorplan check. A first trial of the parallel target, with the early sign-off still after the checks and the machine loaded by gate-level simulation, took 22 min 56 s.

Open at release
---------------

- Transmit data against ``fwd_clk_ana`` changes before the clock edge at TT and FF, by up to 16.8 ps at TT and 57.2 ps at FF at ``tx_data[499]`` (doc/integration.rst).
- A fault that clears the bridge's held request words at a management reset passes every run, and no stimulus at the ports can tell it from the design (doc/verification.rst, Known misses).
- Mutant 101 survives as an equivalent mutant that sign-off's proof cannot decide.
- The flow's fixed 95 ps of extra output hold on the register port in shift.
- The ECO stage's route after a repair is a full detailed route.
