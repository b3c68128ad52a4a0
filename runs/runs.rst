Runs
====

Each row is one flow run of the full design. Setup and hold are worst slack at SS and FF in ``func``, with ideal clocks before the tree and from the sign-off's extracted timing after routing. Area is the standard-cell area without taps. DRC counts the router's markers in sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS SS (ps)
     - TNS (ps)
     - hold WNS FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`first_synthesis` (RULES_PER_MEMBER 8)
     - 3706889
     - placement
     - +186.0
     - 0
     - -21.0
     - not routed
     - not routed
     - 64,199
     - 8,607 (synthesis)
   * - :doc:`placement_rules4` (RULES_PER_MEMBER 4)
     - ce8960c
     - placement, scan stitched
     - +162.0
     - 0
     - -16.8
     - not routed
     - not routed
     - 51,645
     - 7,073 (synthesis)
   * - :doc:`first_full_pass`
     - 34365cf
     - GDS, full sign-off (FAIL, misses in ``signoff/pending``)
     - +111.3
     - 0
     - +4.2
     - 0
     - 3
     - 60,865
     - 8,666 (routed)
   * - :doc:`closure` (release candidate)
     - adbe6f8
     - GDS, full sign-off (FAIL: a net and a cell of one name stopped the netlist reads, slew, clock slew)
     - +88.8
     - 0
     - +0.4
     - 0
     - 0
     - not counted
     - 8,526
   * - :doc:`release_1_0`
     - f82de2e
     - GDS, full sign-off (FAIL: crossings entry, shift output hold at FF)
     - +79.5
     - 0
     - +0.3
     - 0
     - 0
     - 59,089
     - 8,574
   * - :doc:`closure` (release candidate)
     - 6a8b58f
     - GDS, full sign-off (FAIL: clock-pin slew at TT on one gated branch)
     - +84.8
     - 0
     - +0.3
     - 0
     - 0
     - 59,232 (sign-off's placed cells; 59,068 for f82de2e)
     - 8,586
   * - :doc:`closure` (release candidate)
     - f9964b3
     - tree stage (stopped: 5,818 hold buffers at a 15 ps margin)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not counted
     - not counted
   * - :doc:`release_1_1`
     - f58640c, then 9f0099a
     - GDS, full sign-off (PASS); the run of f58640c stopped in its ECO stage and went on at 9f0099a from its routed database
     - +144.1
     - 0
     - +0.9
     - 0
     - 0
     - 59,661 (sign-off's placed cells)
     - 8,615
   * - :doc:`release_1_2`
     - a301ffa
     - GDS, full sign-off (PASS), one uninterrupted ``make signoff`` in a clean checkout; routed database equal to that of release 1.1
     - +144.1
     - 0
     - +0.9
     - 0
     - 0
     - 59,661 (sign-off's placed cells)
     - 8,615
   * - :doc:`closure` (ECO trial)
     - a301ffa
     - ECO stage at a 5 ps hold margin on a copy of the release database, final stage, sign-off of routing, parasitics, slack, electrical and equiv (PARTIAL, 5 passed)
     - +143.5
     - 0
     - +3.0
     - 0
     - 0
     - 3 cells added
     - not counted
   * - :doc:`release_1_3`
     - 5410f34
     - GDS, full sign-off (PASS), one uninterrupted ``make signoff`` in a clean checkout with the twelve-run bench; routed database equal to that of releases 1.1 and 1.2
     - +144.1
     - 0
     - +0.9
     - 0
     - 0
     - 59,661 (sign-off's placed cells)
     - 8,615
   * - (trial for release 1.4)
     - 48e0631
     - global routing in the project's checkout, to judge the memory clock gates' tree before the release run (runs/release_1_4.rst); its CTS database equals the release run's
     - +146.9 (flow's SDC, global-route parasitics)
     - 0
     - +9.3 (flow's SDC)
     - 0
     - not routed
     - not counted
     - not counted
   * - :doc:`release_1_4`
     - 48e0631, release commit 2e7808d
     - GDS, full sign-off of 48e0631 (FAIL on the record alone, which held release 1.3's power), then ``signoff run --release`` at 2e7808d with the renewed record (PASS); memory clock gates, workload power 100.7 mW
     - +153.8
     - 0
     - +5.3
     - 0
     - 0
     - 58,592 (sign-off's placed cells)
     - 8,548
   * - (judge of the spare cells)
     - 99bf6e8
     - global routing in the project's checkout, to judge the spare cells before the candidate run (runs/release_1_5.rst); its CTS database equals the candidate's
     - +79.9 (flow's SDC, global-route parasitics)
     - 0
     - +9.8 (flow's SDC)
     - 0
     - not routed
     - not counted
     - not counted
   * - :doc:`release_1_5` (candidate)
     - 9e77487
     - detailed routing, stopped in the ECO stage's route of a repair that changed nothing; sign-off's placement, electrical, slack and clocks checks on the routed database (electrical failed on the ``test_mode`` wire, 343 ps against 320 ps)
     - +102.9
     - 0
     - +6.7
     - 0
     - 0
     - 60,639 (sign-off's placed cells, 1,920 spares)
     - 8,724
   * - :doc:`release_1_5` (release run of 6c01a05)
     - 6c01a05
     - detailed routing, ended in its fourth pass by a stop of the machine; no result
     - +101.4 at global route (flow's SDC)
     - 0
     - +10.0 at global route (flow's SDC)
     - 0
     - not finished
     - not counted
     - not counted
   * - :doc:`release_1_5` (release)
     - d2df302
     - sign-off, SIGNOFF PASS (29 passed); ``make check-final`` passed
     - +48.8
     - 0
     - +5.9
     - 0
     - 0
     - 60,211 (sign-off's placed cells, 1,920 spares)
     - 8,718
   * - :doc:`release_1_6` (release)
     - a60eb00, sign-off at 76f7d05
     - flow of a60eb00 to the GDS; views, sign-off with ``--record`` (SIGNOFF PASS, 28 passed) and ``make check-final`` (passed) at 76f7d05 on the same database
     - +83.9
     - 0
     - +5.0
     - 0
     - 0
     - 60,854 (sign-off's placed cells, 1,920 spares)
     - 8,794
   * - :doc:`trunk_width` (clock trunk at minimum width)
     - flow of 3e0ddf0 (flow inputs of 6e6c4eb); checks at 3984385
     - flow to the GDS; views, sign-off with ``--release`` (SIGNOFF FAIL: 28 passed, electrical failed on max slew at FF, 320.5 ps against 320 ps on 7 pins of one net) and ``make check-final`` (passed) on the same database
     - +85.0
     - 0
     - +5.1
     - 0
     - 0
     - 60,861 (sign-off's placed cells, 1,920 spares)
     - 8,794
   * - :doc:`fanout_limit` (fanout limit, re-timing after the ECO stage's swaps)
     - flow of 4586e1e, ECO stage of 645087e; sign-off at 4e3e52b
     - flow to the GDS; views, sign-off with ``--release`` (SIGNOFF PASS, 28 passed) and ``make check-final`` on the same database
     - +64.7
     - 0
     - +5.8
     - 0
     - 0
     - 61,564 (sign-off's placed cells, 1,920 spares)
     - 8,824
