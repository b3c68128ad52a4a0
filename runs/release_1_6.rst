Release 1.6
===========

Release 1.6 mends the framer's handling of a SPACING write under frame lock, so that blocks 0 to 2 of a frame are tagged together or not at all and a frame that a rule changed always leaves with a CRC over its sent blocks. The RTL changes in ``fxi_framer`` alone (a60eb00). The pins, outline, power grid, spare plan and clock tree do not change.

The release run, ``make signoff THREADS=8 FLOW_THREADS=8`` in a clean checkout of a60eb00, ran the flow to the GDS with no ECO. Once the flow had ended, that run was stopped and its checkout updated to 76f7d05, which adds the bench and documents and changes no flow input. There the flow was up to date, and the views, ``signoff run --record`` and ``make check-final`` gave SIGNOFF PASS with 28 checks passed and the record renewed (section Sign-off at 76f7d05). The release commit adds the renewed record, the excerpts, the picture and the documents to 76f7d05.

SPACING write rule
------------------

A SPACING write taken while the framer held frame lock dropped frame and multiframe lock in the same core cycle, and the search restarted at the next block. When the core took the write after block 0 or block 1 of a tagged frame and before its block 2, the rules had already folded block 0 or 1 and, at a small DELAY, sent it. Block 2 then arrived untagged, so the engine passed it as a data block and its CRC field left as it came. The analyzer saw a frame with a changed block and the received CRC, which no rule had asked for.

The framer now holds such a write. It counts the frame in flight with its old spacing and tags it whole, and at the next block 0 position frame and multiframe lock drop, that block passes untagged with slot tag 31, and the search restarts at that block with the new spacing (Dinajpur-FXI specification, Framer). A write taken without frame lock restarts the search at once, as before. The cost is one register bit and a 10-bit copy of the spacing per member, and STATUS shows lock until the drop, up to one frame of valid blocks after the write. The reference model follows the same rule.

The bench could so far write SPACING only while a member's traffic was paused, so no run met the case. The last part of ``lock`` now writes SPACING with its own value 18 times into tagged frames of member 0 at spacing 2, full rate and DELAY 0, with an XOR of 0x5A on bits [15:8] of block 1 in any frame and later a rule on block 0 as well, and the analyzer checks the CRC of every frame (verification notes, SPACING writes in traffic). Nothing at the ports shows when the core takes such a write, so the run reckons the take from DELAY steps of the same member, and the bench fails a write whose guard holds a block 0 position under frame lock. The analyzer no longer restarts at a SPACING write, so it checks the frame in flight too. ``lock`` is one of the 12 runs of ``design.json``, so sign-off's bench and its gate-level runs carry the case.

``make check-spacing-negative`` (in CI) repeats ``lock`` on a copy of the RTL with the earlier immediate drop:

.. code-block:: text

   test=lock member 0 SPACING writes: 4 taken between block 0 and block 1, 4 between block 1 and block 2, 10 elsewhere
   test=lock member 0 SPACING writes held first in their frame: 4 between block 0 and block 1, 4 between block 1 and block 2, 1 elsewhere
   old_spacing_drop: the analyzer rejected the old SPACING rule as expected (6 frames of member 0 with a wrong CRC, 4 writes held first between block 1 and block 2)

On the present RTL the 12 runs pass and the analyzer checks 2,397 frames, 150 of them on member 0 of ``lock`` (1,915 before). Coverage is 99.4% of lines and 99.3% of branches. The mutants check drew anew on the changed framer and catches 30 of 30 and 18 of 20. The new survivor 111 forces ``missed`` to 0 also when a confirm ends without the pattern, a value that nothing reads before the next entry into frame lock clears it. It survived the bench before the new stimulus as well (verification notes, Mutants). CI (``env -u HOME THREADS=3 FLOW_THREADS=4 .ci/run`` in a fresh clone of 76f7d05) passed in 1,594 s beside the release run.

Placement and global route
--------------------------

``make signoff THREADS=8 FLOW_THREADS=8`` started in a clean checkout of a60eb00 at 10:13 UTC. Placement ended at 10:40 and global routing at 10:59, with no overflow on any layer (24.2% of the routing resource used) and 233 hold buffers from the stage's repair, after 260 from the capture stage. Our own OpenSTA session on the global-route database, with the flow's SDC, SS libraries and wires estimated from placement, read +65.3 ps of setup at SS:

.. code-block:: text

   Startpoint: u_core_reset/rst$_DFF_P_
   Endpoint: u_member1/u_corrupt/u_rule_bank/g_rule[2].g_word[2].u_gate/u_cell
        5   27.8   80.1   97.1  512.0 ^ place6727/Y (BUFx5_ASAP7_75t_L)
        5    7.2   30.8  110.9  622.9 ^ place6725/Y (BUFx5_ASAP7_75t_L)
       13   28.5  130.0   59.0  681.9 ^ place6714/Y (BUFx3_ASAP7_75t_L)
       15   23.2  102.9  105.5  787.4 ^ place6713/Y (BUFx3_ASAP7_75t_L)
       42   42.3  113.1   97.5  884.9 ^ u_member1/u_corrupt/u_rule_bank/place6712/Y (BUFx5_ASAP7_75t_L)
                                 65.3   slack (MET)

The worst path is again the core reset's buffered fanout into the enable of a rule word's clock gate, now in member 1. The slack was 13 ps better than the 52.3 ps of release 1.5 at the same point, so the run went on.

Detailed routing
----------------

Detailed routing started at 10:59 and took 2 h 39 min (23.1 GB on 8 threads), with 17,430 violations after the first pass, 2,287 after the second, then 1,574, 63, 5, 2 and none. The ECO stage read its figures and left the routing as it was:

.. code-block:: text

   routed: worst setup slack 83.9 ps, worst hold slack 5.0 ps
   0 drivers to swap for slew
   no timing repair needed

The flow ended at 13:50 UTC, 3 h 37 min after the start.

Sign-off at 76f7d05
-------------------

The steps of ``make signoff`` after the flow ran by hand in the release run's checkout at 76f7d05, so that the bench with the SPACING writes in traffic ran on the RTL and on both netlists, and the record was renewed in the same run:

.. code-block:: text

   make flow THREADS=8 FLOW_THREADS=8            # up to date, nothing rebuilt
   make check-power-sources THREADS=8 FLOW_THREADS=8
   make views THREADS=8 FLOW_THREADS=8
   signoff run signoff/dinajpur_fxi.toml --record -j 8 --out build/signoff/dinajpur_fxi
   make check-final THREADS=8 FLOW_THREADS=8

Sign-off passed every check. With ``--record`` it wrote the record instead of comparing it with release 1.5's, so the table below makes that comparison.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 406 s
   PASS  bench        17 of 17 items passed, 1242 s
   PASS  clocks       13 of 13 items passed, 1651 s
   PASS  ir           4 of 4 items passed, 2049 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  gatesim      24 of 24 items passed, 2156 s
   PASS  mutants      2 of 2 items passed, 2421 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dinajpur_fxi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is again the core reset's fanout, now into the enable of a PHY map byte gate of member 0's framer, at +83.9 ps (``u_core_reset/rst`` to ``u_member0/u_framer/g_phy_map[13].u_gate``). ``make report-engine-paths`` on the final database reads at least +185.5 ps into the engine's registers from the member's own registers and +170.5 ps from the core reset (release 1.5: +161.0 ps and +116.1 ps).

``make check-final`` passed every check on the final database and rejected each bad input:

.. code-block:: text

   FLOORPLAN CHECK PASSED
   ok:   insertion delay 279.0 ps from u_pll/CLK_CORE, limit 350 ps
   ok:   skew 51.4 ps, limit 80 ps
   ok:   SLVT 11642 of 60854 standard cells (19.1%), 1542 of them in the clock tree, limit 25.0%
   ok:   hold slack 21.7 ps from the mgmt tree to the core tree over 51 endpoints
   SCAN PASS: 16 chains, 11638 flops
   XCHECK PASS
   check-final: every check passed on .../final/6_final.odb and rejected its bad input

The views' boundary check put every window in place. Transmit data changes up to 13.7 ps at TT and 54.8 ps at FF before the fwd_clk_ana edge at the pin (``tx_data[201]`` and ``tx_data[122]``), against 18.3 ps and 58.1 ps in release 1.5, and the integration notes (Core interface timing) give the new windows.

The clock-pin slew at TT, 52.9 ps against 60 ps allowed, is the one figure that moved much. It sits on the 19 registers of member 1's register request clock. Their leaf buffer, a BUFx12 at (66, 121) um, stands about 35 um from the registers at (77 to 82, 135 to 140) um and drives 7.6 fF of wire. We did not look further into why the tree builder left the buffer there, and the figure stays listed in the README.

Release commit b2a50d6
----------------------

b2a50d6 adds the renewed record, the excerpts, the picture and the documents to 76f7d05 and changes no flow or bench input. ``signoff run --release -j 8`` ran there on the same database and compared the renewed record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.5's figures are those of its record (Release 1.5, Before and after). Release 1.6's come from the sign-off run at 76f7d05 and ``make check-final`` on the routed database of a60eb00, and the hold buffer count from that database by instance name.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - placed cells (sign-off's count)
     - 60,211
     - 60,854
   * - spare cells
     - 1,920
     - 1,920
   * - hold buffers (``hold`` cells of the final database)
     - 4,239
     - 4,193
   * - logic cells (sign-off's count of the synthesized netlist)
     - 48,569
     - 49,268
   * - standard-cell area (um2)
     - 8,718.1
     - 8,793.5
   * - utilization at placement (CI), final (%)
     - 57.0, 59.5
     - 57.3, 59.8
   * - setup slack func SS, TT, FF (ps)
     - +48.8, +270.9, +315.5
     - +83.9, +271.2, +315.5
   * - hold slack func SS, TT, FF (ps)
     - +21.5, +15.0, +5.9
     - +27.5, +13.5, +5.0
   * - setup slack shift SS (ps); hold slack shift FF (ps)
     - +876.5; +2.9
     - +882.5; +4.0
   * - insertion and skew at SS, FF (ps)
     - 259.4 and 39.5, 175.8 and 35.3
     - 279.0 and 51.4, 185.0 and 42.1
   * - memory clock pins against the registers' mean, SS and FF (ps)
     - -10.3, -12.3
     - -7.0, -10.5
   * - clock-pin slew at TT (ps)
     - 36.5
     - 52.9
   * - SLVT share of standard cells
     - 18.6%
     - 19.1% (11,642 of 60,854)
   * - IR drop VDD, VSS, VDDA, VSSA
     - 0.74%, 1.07%, 0.11%, 0.12%
     - 0.73%, 1.07%, 0.11%, 0.12%
   * - workload power at TT (mW)
     - 100.8
     - 100.8
   * - transmit data before fwd_clk_ana at TT, FF (ps)
     - 18.3, 58.1
     - 13.7, 54.8
   * - detailed routing (8 threads)
     - 2 h 25 min, 23.0 GB
     - 2 h 39 min, 23.1 GB

The framer change adds 44 flops and their logic, which shows as 699 more logic cells and 75 um2 of area. Setup at SS gained 35 ps on the same core reset fanout, whose slack depends on how placement buffers it. The clock tree came out later and wider than in release 1.5, still inside the build targets of 330 ps and 60 ps at SS.

The layout picture and the sign-off excerpts committed with this record come from this run.

Not run
-------

- The a60eb00 run's own views, sign-off and ``make check-final``, which were stopped in favour of the same steps at 76f7d05 on the same database.
- The metal-only ECO trial on the release database, as in release 1.5. No ECO was used for this change, since the change adds registers and the layout run was affordable.
