Release 1.5
===========

Release 1.5 puts spare cells into the base layers and gives the ECO stage a metal-only mode. It also gives the bench a check of the 32 memory clock gates, and it mends the corruption engine's CRC rule, so that a frame that a rule changed leaves with a CRC over its sent blocks 0 to 2. The pins, outline, power grid and clock tree do not change. The RTL changes in ``fxi_corrupt`` alone (7ed0032).

The release run, ``make signoff THREADS=8 FLOW_THREADS=8`` in a clean checkout of d2df302, gave SIGNOFF PASS with 29 checks passed and the record compared (section Release run of d2df302). The release commit is 86272bf, which adds the analyzer CRC check to the bench, the documents and the renewed record to the flow inputs of d2df302.

What changed since release 1.4
------------------------------

- ``flow/spares.tcl`` inserts 131 spare groups before global placement, fixed and don't-touch (99bf6e8): 99 general groups on a grid, 8 buffers at each end of every regfile pin channel and 8 groups of 14 buffers at the register port pins, 1,920 cells and 169.3 um2 in all (Dinajpur-FXI specification, Floorplan, Spare cells). The floorplan check holds them to the specification and fails on a bad database (``make_bad_spares.tcl``).
- The project's own RTL build of the bench checks every gated memory clock against its macro's enable and ``scan_en``, and fails on a read gate held open (9e77487). Sign-off's bench may not look inside the design, so it does not carry the check (doc/verification.rst, Memory clock check).
- The ECO stage has a metal-only mode, its own sign-off configuration ``signoff/dinajpur_fxi_eco.toml`` and the trial target ``make eco-metal`` (8e19596). The base configuration's shared settings moved into ``signoff/dinajpur_fxi.common.toml``, which both include.
- The CRC of the corruption engine starts at every tagged block 0 and goes on at the tagged blocks 1 and 2 that follow it, expected or not (7ed0032, section CRC rule below). The bench gained an analyzer CRC check (53fc3b7).
- Two fixes came from the candidate run below. The ECO stage keeps the routing when its repair changes no net (32325db), and the flow's SDC sets ``test_mode`` free so that its port wire is buffered (6c01a05).

CRC rule
--------

The engine used to start its CRC only at an expected block 0 and to replace the field only in a frame whose blocks 0 and 1 had both passed as expected blocks, while the apply stage folds every expected block. The first tagged frame after a core reset or a relock, and the frame after a missed frame, pass block 0 as an unexpected block and block 1 as an expected one, so they left with block 1 changed and the CRC that came in. The engine now starts the CRC at every tagged block 0, goes on at a tagged block 1 that equals the prediction and replaces the field at a tagged block 2 that equals it, whenever a rule matched block 0, 1 or 2 as an expected block (Dinajpur-FXI specification, Corruption engine, CRC). The reference model states the same rule. A frame of which a DELAY decrease dropped block 0 or 1 still keeps its field.

The model and the RTL follow the same paragraph, so the bench now also frames each member's transmit stream on its own and checks the CRC of every frame whose block 0 has the pattern (doc/verification.rst, Analyzer CRC check). ``core_reset`` gained member 0 at full rate with an XOR of 0x5A on bits [15:8] of block 1 in any frame, from the first tagged frame after the reset and with two single missed frames. On the earlier rule the analyzer failed these runs, and ``make check-crc-negative`` (in CI) repeats the first on a patched copy of the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - frames with a wrong CRC on the earlier rule
   * - ``core_reset``
     - 3 of member 0: frame 16, the first tagged frame after the reset, and frames 20 and 25, each after a missed frame
   * - ``multiframe``
     - 6: member 1 in the first tagged frame after power-up and after the core reset, member 2 in the first tagged frame of three of its multiframe locks and after its single missed frame
   * - ``delay``
     - 1 of member 0: the first tagged frame
   * - ``workload``
     - 1 of member 1: the first tagged frame

The model failed the same runs and also ``mgmt_reset``, ``lock_dip`` and ``low_divider``. On the present RTL the 12 runs pass, and the analyzer checks 1,915 frames in them, 5 after a missed frame. Coverage stayed at 99.4% of lines and 99.2% of branches, and mutants at 30 of 30 and 19 of 20 with survivor 101 (``signoff run --only lock,design,bench,coverage,mutants``). The 12 runs also passed on the synthesized netlist of the release run (``signoff run --only gatesim``, whose final-netlist half had no database yet).

At the release run's final database, with the flow's own extraction, setup at SS into the engine's registers still has room (``make report-engine-paths``). The worst path from the member's own registers into the CRC register is +207.1 ps (member 3, from ``crc_lane`` through the 48-bit CRC of the field and the replacement mux into ``crc_data``), into the apply register +161.0 ps (member 1, from the bypass copy of the read registers through the match and the fold), and into the transmit register +731.1 ps. The core reset reaches the same registers with +116.1 ps at worst (member 3, ``tx_data``).

.. code-block:: text

   member 1 apply_data from member worst setup slack   161.0 ps from u_member1/u_delay_line/bypass_delayed[1]$_SDFF_PP1_/QN
   member 3 crc_data   from member worst setup slack   207.1 ps from u_member3/u_corrupt/crc_lane$_SDFF_PP0_/QN
   member 3 tx_data    from any    worst setup slack   116.1 ps from u_core_reset/rst$_DFF_P_/QN

Placement and global route
--------------------------

The flow of 99bf6e8 ran through global routing in the project's own checkout (8 threads) before any release run. Its CTS database is byte for byte the one of the candidate run below.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.4
     - with spares
   * - placement
     - utilization (cells, taps and macros over the core)
     - 56.3%
     - 57.1%
   * - placement
     - free spare buffers within 20 um of every regfile input pin, of the register port pins
     - none
     - at least 17, 134
   * - CTS, capture stage
     - hold buffers of the tree stage's repair
     - 3,699 and 259
     - 3,805 and 258
   * - global route
     - overflow
     - none
     - none
   * - global route, the flow's SDC
     - worst setup slack at SS, worst hold slack at FF
     - +146.9 ps, +10.0 ps
     - +79.9 ps, +9.8 ps

The worst setup path at global route moved to the core reset's fanout into the enable of ``u_member2/u_framer/u_crc_state_gate``. In release 1.4 that endpoint had +257.1 ps. Placement buffered the reset net two stages deeper this time (a BUFx2 driving 10 loads and a BUFx2 driving 27 behind an INVx4 with 52), which added about 175 ps. The spares take no part in the path, but their fixed groups change where the placer puts the reset's loads. The slack still left 80 ps, so the run went on.

Sign-off's equivalence and structure checks passed on the placed netlist with the spares (``signoff run --only equiv`` and ``--only structure`` with the placed database as the final one).

Candidate run of 9e77487
------------------------

``make signoff`` of 9e77487 ran in a clean checkout from 13:57 UTC. Detailed routing ended with no marker after 2 h 3 min (22.6 GB). The ECO stage then read these figures in the flow's view:

.. code-block:: text

   routed: worst setup slack 102.9 ps, worst hold slack 6.7 ps
   note: u_mgmt_clk_mux/u_cell/B2 is driven by a port, no swap
   note: u_mgmt_clk_mux/_0_/A is driven by a port, no swap
   note: u_core_clk_mux/_0_/A is driven by a port, no swap
   repair: 3 slew violations have no swap
   repair: 0 cells added, 0 resized, 0 removed, 0 moved
   repair: 0 nets routed again, 0 new nets, 0 wired nets removed

The three slew misses sent the stage into its repair, which changed nothing, and the stage then routed every signal net again from the guides, another two hours. We stopped the run there at 16:49 and ran sign-off's placement, electrical, slack and clocks checks on its routed database (``5_route.odb``, before the final stage):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 18 s
   FAIL  electrical   9 of 13 items passed, 296 s
           fail slew/func/SS: 3 pins over; worst u_mgmt_clk_mux/u_cell/B2 0.3432 ns (at most 0.32), u_mgmt_clk_mux/_0_/A 0.3382 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_mgmt_clk_mux/u_cell/B2 0.3226 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 297 s
   PASS  clocks       13 of 13 items passed, 924 s

The three pins are the selects of the two clock muxes, all on ``test_mode``. Its port is on the north edge, and sign-off's functional SDC holds it by case analysis, so the flow gave it neither a port buffer nor a repair, and about 190 um of wire reached the management clock mux in the south strip. In release 1.4 the same wire stayed under the limit. We set ``test_mode`` free in the flow's SDC, as ``scan_en`` already was, and kept it out of timing repair (6c01a05). The ECO stage now keeps the routing when its repair changes no net (32325db); on a copy of the candidate's routed database it wrote ``repair: no net changed, the routing stays as it was`` and its check passed.

Sign-off's figures on the candidate's routed database, against release 1.4's final database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - candidate
   * - setup slack at SS, func and shift (ps)
     - +153.8, +879.8
     - +102.9, +879.9
   * - hold slack at FF, func and shift (ps)
     - +5.3, +3.0
     - +6.7, +4.3
   * - clock-pin slew at TT (ps)
     - 36.6
     - 36.6
   * - placed cells (sign-off's count)
     - 58,592
     - 60,639, 1,920 of them spares
   * - standard-cell area (um2)
     - 8,547.7
     - 8,724.2
   * - utilization (%)
     - 58.8
     - 59.5

Release run of 6c01a05
----------------------

``make signoff THREADS=8 FLOW_THREADS=8`` in a clean checkout of 6c01a05 started at 17:00 UTC. Placement gave ``test_mode`` its port buffer (590 input buffers, 589 before). At global route there was no overflow, and the flow's SDC read +101.4 ps of setup at SS and +10.0 ps of hold at FF, the worst setup path again from the core reset, now to a framer register of member 3. Detailed routing started at 17:33 UTC and was in its fourth pass when the machine stopped and ended the run, so it gave no result. Its flow inputs differ from the release's only in the engine's RTL and a comment in the PLL's Liberty.

Release run of d2df302
----------------------

``make signoff THREADS=8 FLOW_THREADS=8`` in a clean checkout of d2df302 started at 03:14 UTC. Global routing ended with no overflow and 262 hold buffers, and our own OpenSTA session on the global-route database read +52.3 ps of setup at SS with the flow's SDC. The worst path ran from the core reset register through five buffer stages of its fanout (BUFx6f, two BUFx5, a BUFx2 with 17 loads and a BUFx5 with 41) into the enable of a rule word's clock gate in member 3. Like the reset path into the CRC gate of the judge above, it depends on how placement buffers the reset. The slack was positive, so the run went on.

Detailed routing took 2 h 25 min (23.0 GB) and ended with no violation. The ECO stage read ``routed: worst setup slack 48.8 ps, worst hold slack 4.4 ps`` and ``no timing repair needed``, so the routing stayed as it was. Sign-off passed every check, and ``make check-final`` passed with each bad input rejected:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  clocks       13 of 13 items passed, 1193 s
   PASS  power        5 of 5 items passed, 1480 s
   PASS  gatesim      24 of 24 items passed, 2193 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's worst setup path at SS is the one of global route, +48.8 ps (``u_core_reset/rst`` to ``u_member3/u_corrupt/u_rule_bank/g_rule[0].g_word[2].u_gate``). The record compared within its bands against release 1.4's rows. We renewed it on this run's database (``signoff run --record`` of the recorded checks) so that later runs compare against release 1.5.

Release commit 86272bf
----------------------

86272bf adds the renewed record, the excerpts and the picture to the bench and documents that followed d2df302 (53fc3b7, 04fa8a6, de43533), and changes no flow input. The release run's checkout was updated to it, and ``make signoff THREADS=8 FLOW_THREADS=8`` ran there again with the flow up to date, so only the views, sign-off and ``make check-final`` ran, now with the analyzer CRC check in the bench and its gate-level runs. ``signoff run --release`` ran beside it on the same database.

``make signoff`` at 86272bf gave SIGNOFF PASS with the renewed record compared and the analyzer CRC check in every bench and gate-level run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1794 s
   PASS  gatesim      24 of 24 items passed, 2277 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``make check-final`` and the ``signoff run --release`` beside it had not ended when this record was written, at 09:01 UTC. ``make check-final`` had passed on the same database in the run of d2df302, and the release run had passed every check that had ended (slack, power, ir and bench among them).

Before and after
----------------

Release 1.4's figures are those of its record (runs/release_1_4.rst). Release 1.5's come from this run's sign-off and ``make check-final``, and its cell counts from the databases by instance name and master.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - placed cells (sign-off's count)
     - 58,592
     - 60,211
   * - spare cells (``spare_*``), of them TIELO
     - none
     - 1,920, 131
   * - hold buffers (``hold*`` cells of the final database)
     - 4,133
     - 4,239
   * - tie cells outside the spares
     - not recorded
     - 904
   * - logic cells (sign-off's count of the synthesized netlist)
     - not recorded
     - 48,569
   * - standard-cell area (um2)
     - 8,547.7
     - 8,718.1
   * - utilization at placement, final (%)
     - 56.3, 58.8
     - 57.0, 59.5
   * - setup slack func SS, TT, FF (ps)
     - +153.8, +270.8, +316.7
     - +48.8, +270.9, +315.5
   * - hold slack func SS, TT, FF (ps)
     - +24.4, +15.1, +5.3
     - +21.5, +15.0, +5.9
   * - setup slack shift SS (ps); hold slack shift FF (ps)
     - +879.8; +3.0
     - +876.5; +2.9
   * - insertion and skew at SS, FF (ps)
     - 269.6 and 39.5, 175.5 and 30.8
     - 259.4 and 39.5, 175.8 and 35.3
   * - memory clock pins against the registers' mean, SS and FF (ps)
     - -9.4, -12.3
     - -10.3, -12.3
   * - clock-pin slew at TT (ps)
     - 36.6
     - 36.5
   * - SLVT share of standard cells
     - 18.0%
     - 18.6% (11,191 of 60,211)
   * - IR drop VDD, VSS, VDDA, VSSA
     - 0.73%, 1.07%, 0.11%, 0.12%
     - 0.74%, 1.07%, 0.11%, 0.12%
   * - workload power at TT (mW)
     - 100.7
     - 100.8
   * - detailed routing (8 threads)
     - 2 h 20 min, 22.7 GB
     - 2 h 25 min, 23.0 GB

The setup slack at SS fell by 105 ps, all of it on the core reset's fanout, which placement buffered deeper with the spare groups in place (section Placement and global route). The engine's own paths kept more than 160 ps. The spares add 169.3 um2, and the remaining area and the 106 extra hold buffers come from the new placement.

The layout picture (runs/figures/routed.png) and the excerpts in runs/excerpts come from this run.



CI passed in fresh clones of 8e19596 (970 s), 80d25c2 (1,162 s), 04fa8a6 (1,339 s) and de43533 (1,448 s, with ``make check-crc-negative``), all with ``env -u HOME THREADS=3 FLOW_THREADS=4 .ci/run`` beside a release run:

.. code-block:: text

   MEMORY CLOCKS PASS
   ci: the function side ended with status 0 after 646 s
   flow-check-negative: the floorplan check rejected the bad databases
   cts-check-negative: the CTS stage stopped on the memory clock pin without its gate
   ci: the flow side ended with status 0 after 1162 s

Metal-only ECO
--------------

The trial of the metal-only path on the release database has not run. It needs its own full detailed route of about two hours, and the release run left no room for it in the session. The mode was tried on a scratch copy of release 1.4's final database, into which a scratch script (not committed) put spare groups in place of fill on the same grid. At a hold request of 10 ps the repair added 64 ``BUFx2_ASAP7_75t_R`` for 64 endpoints, 29 of them at the receive inputs on the west edge, and every one was mapped onto a spare: 50 onto ``BUFx2_ASAP7_75t_R``, 5 onto ``BUFx4f_ASAP7_75t_R`` and 9 onto ``BUFx2_ASAP7_75t_L``, at 8.6 um on average and 19.1 um at most. The routing was left out.

.. code-block:: text

   before the ECO, fast: worst setup slack 316.7 ps, worst hold slack 5.3 ps
   repair: hold slack 5.3 ps is below the margin of 10 ps
   round 1, after mapping, fast: worst setup slack 316.7 ps, worst hold slack 10.0 ps
   repair: 97 nets routed again, 64 new nets, 0 wired nets removed or left with one pin

On the way:

- With the grid at 15 um instead of 13.4 um, three buffers near the receive pins at (1.2, 56 to 60) um found no spare left in reach, and the stage stopped naming them.
- A request of 15 ps added 1,413 buffers, and 563 of them found no spare. The stage stopped naming each one.
- ``make eco-metal-check-negative`` stopped as it should on both bad inputs: the database with its spares taken out (64 times ``no free spare BUF of drive 2 or more within 20 um``) and a 50 ps bound on a receive path that buffering cannot meet (``setup violation of -518.75 ps at u_member2/u_framer/receive_data[67]``).
- The stage first passed that second case silently, since ``with_output_to_variable`` hides the errors of its body, so its reports came back empty. It now passes each report as a finished command.
- On a copy of the candidate's routed database, which holds the real spare groups, the metal-only stage counted 1,789 free spares and stopped at once on the three ``test_mode`` slew misses, which buffering could not touch while its SDC held ``test_mode``. With ``test_mode`` set free in that copy's SDC, ``repair_design`` buffered the wire with a ``BUFx16f_ASAP7_75t_R`` at (62.05, 103.73) um, and the stage stopped with ``no free spare BUF of drive 16 or more within 20 um``, since no group holds a buffer that strong. A long-wire slew repair therefore needs a base-layer change, or a strong buffer among the spares.
- The stage times the flow's SDC, which is the functional mode. On the candidate's routed database, with its extracted parasitics and one corner and one mode loaded at a time, our own OpenSTA session read +6.7 ps of hold at FF in func and +3.9 ps in shift (sign-off: +6.7 ps and +4.3 ps). 51 endpoints were below 10 ps in func, none of them receive registers, and 190 in shift, 179 of them receive registers fed from the west pins (100 in member 3, 56 in member 2). Within 20 um of each member's receive pins lie 38 to 44 free spare buffers. A shift repair to the trial's 10 ps would therefore need more than twice the spares at member 3's receive pins, so the ECO configuration asks 8 ps in func and, in shift, no worse than the base release.
- A changed-nets route was looked at once more and not claimed (Closure record, Changed-nets route with the stored access points).
