Fanout limit run
================

This run lays the block out again after the trunk width run, whose layout failed sign-off on max slew at FF by 0.5 ps on one net. It has the clock trunk at the kit's minimum width, a fanout limit of 32 for the flow's repair, and an ECO stage that times the design again after its Vt swaps. Sign-off gives SIGNOFF PASS with ``--release``.

Cause and fix
-------------

In the trunk width run, ``u_member3/u_corrupt/net6826`` left routing with 7 of its 101 loads over the 320 ps limit at FF. The ECO stage swapped its driver, a BUFx10, to the SLVT twin, which took the worst pin from 326.8 ps to 320.5 ps, and then counted the violation as handled. It did not time the design again, so its log said "no timing repair needed" and the net went to the final stage over the limit. Sign-off's electrical check failed on it in func and shift. That failing check is the test for the mend (Trunk width run, Max slew at FF).

Two changes followed:

- The ECO stage (``flow/eco.tcl``, section SLEW AFTER THE SWAPS) makes its swaps in its own session, reads its SPEF again and lists every pin still over the limit, with its net. Each such net is a reason for the repair, which splits it with a buffer that takes the farther half of its loads (``flow/eco_repair.tcl``, section SPLITS; 4586e1e, fd71fc0). A violation at an output without loads, or on a clock net, is still a reason for the repair, but it is not split. Violators are looked up through the timer, since the database keeps the netlist's escapes in names such as ``read_data\[11\]``. The stage's earlier lookup by database name failed on such names. ``insert_buffer`` crashed in this OpenROAD (signal 11, then a floating point exception in the placer), so the split makes the buffer and its net in the database, and the repair's legalization places the buffer.
- The flow's repair splits every net of more than 32 loads (flow SDC, section FANOUT; 4586e1e). Both nets that had left routing over the limit had about 100 loads: the 99-load net in member 1's framer of an earlier run, and net6826.

``make check-eco-slew-negative``, part of ``make check-final``, puts a design-wide limit of 225 ps on a copy of the final database (``tests/cases/eco/tight_slew.sdc``). The stage must then list the nets that its swaps leave over that limit and split each of them. The trial stops before routing. Its first version, at 250 ps, failed on this layout (section Checks). A smoke run on the platform's ``gcd`` design, routed in a scratch folder with a 40 ps limit, went through the whole repair. It made 6 swaps and left 67 pins of 2 nets over the limit. The repair split both nets, legalized, and routed every net again from the guides with no marker. 3 slew violations remained after the ECO. A split halves a net once, and the stage does not time the design again after its repair.

The run
-------

``make flow THREADS=8 FLOW_THREADS=8`` ran in a clean checkout of 4586e1e from 04:14 UTC. Before the ECO stage the checkout was moved to fd71fc0 and then to 645087e. Those commits change only the ECO stage's scripts, a check, its test case and documents. The stages before the ECO stage therefore ran on the flow inputs of 4586e1e, and the ECO stage ran on those of 645087e. The GDS was written at 07:19, 3 h 05 min after the start.

- Placement's repair found 311 slew and 289 fanout violations and inserted 1,618 buffers in 406 nets. An OpenROAD session on the global route database counted no signal net of more than 32 loads: 58,074 nets have 16 or fewer and 1,393 have 17 to 32.
- Global routing ended at 04:50 with no overflow on any layer (24.38% of the resource used). Its repair found no setup violation and inserted 276 hold buffers, after 3,752 at the tree stage and 276 at the capture stage.
- Detailed routing took 2 h 21 min (8,477 s, 23.1 GB peak on 8 threads). It had 16,988 violations after the first pass, then 2,209, 1,505, 36, 1, 1 and none.
- The ECO stage found no slew violation and left the routing as it was:

.. code-block:: text

   routed: worst setup slack 64.7 ps, worst hold slack 5.8 ps
   0 drivers to swap for slew
   after the swaps: no swap made, nothing to time again
   no timing repair needed

So the split path of the ECO stage did not run in this layout. ``make check-eco-slew-negative`` runs it on this layout's database, up to routing.

Sign-off
--------

In the same checkout, ``make check-power-sources`` and ``make views`` passed. The checkout then moved to 4e3e52b, which removes the pending rows of the slew miss and changes no flow input. There ``signoff run signoff/dinajpur_fxi.toml --release -j 8 --out build/signoff/dinajpur_fxi`` gave SIGNOFF PASS in 33 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 241 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  routing      6 of 6 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 1785 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 59560 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dinajpur_fxi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is N/A in that checkout, which has no locked limits beside it. ``signoff run --only lock`` in the project's working checkout compared them and passed (section Checks). The record of release 1.6 held for all 19 figures. The worst data slew is 278.4 ps at SS, at ``u_member2/u_corrupt/u_rule_bank/_3472_/A``, against 320 ps. No pin is over the limit at any corner or in either mode.

The excerpts in runs/excerpts were written from this sign-off run's folder at 8502e9e, which changes only the ECO slew check's test case (``make excerpts``). The layout picture comes from this run's database (``make figures``).

Checks
------

``make check-final`` ran on the final database, first at 4e3e52b, beside sign-off. Every check and bad-input case passed except the new ``check-eco-slew-negative``. At 250 ps only two drivers were over the limit, and their swaps mended both:

.. code-block:: text

   swap u_member2/u_corrupt/u_rule_bank/read_data\[11\]$_SDFF_PP0_ to SDFHx1_ASAP7_75t_SL
   swap u_member1/u_corrupt/u_rule_bank/_3485_ to INVx1_ASAP7_75t_SL
   2 drivers to swap for slew
   after the swaps: 0 pins of 0 nets over the slew limit

With this run's SPEF, 106 pins are over 225 ps at SS or FF, 1,007 over 200 ps and 7,741 over 175 ps. At 225 ps (8502e9e) the case passed:

.. code-block:: text

   16 drivers to swap for slew
   left over after the swaps: u_member2/u_corrupt/u_rule_bank/_3472_/A  225.00  241.59  -16.59 (VIOLATED) on net u_member2/u_corrupt/u_rule_bank/_0117_
   after the swaps: 3 pins of 1 nets over the slew limit
   repair: 1 nets are over the slew limit after the swaps
   split: u_member2/u_corrupt/u_rule_bank/_0117_, 1 of 2 loads to eco_split_0 (BUFx6f_ASAP7_75t_SL) at (30.22, 71.14) um
   repair: 3 cells added, 0 resized, 0 removed, 0 moved
   check-eco-slew-negative: the ECO stage listed and split 1 nets that its swaps left over 225 ps

``make check-final`` then ran again on the same database at 8502e9e and passed every check and every bad-input case:

.. code-block:: text

   ok:   widths of 581702 wire, patch and strap shapes on M2 to M7 in the kit's width tables
   ok:   insertion delay 266.5 ps from u_pll/CLK_CORE, limit 350 ps
   ok:   skew 43.6 ps, limit 80 ps
   check-eco-slew-negative: the ECO stage listed and split 1 nets that its swaps left over 225 ps
   check-final: every check passed on .../final/6_final.odb and rejected its bad input

``signoff run signoff/dinajpur_fxi.toml --only lock`` in the project's working checkout at 8502e9e compared the locked limits and passed (2 of 2 items).

The kit's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, as installed) ran on cuts of ``6_final.gds`` with M1 to M9 and V1 to V9, as in the trunk width run. Each cut holds every drawn shape of those layers that touches its box, flattened, and was run on its own. The cutting and counting scripts are scratch scripts and are not kept in the repository. Rules are judged against sign-off's list of those that stock blocks break too.

.. code-block:: text

   python cut.py 6_final.gds CUT.gds X1,Y1,X2,Y2 [X,Y,W,H of an added M6 piece]
   klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=CUT.gds -rd report_file=CUT.lyrdb

.. list-table::
   :header-rows: 1

   * - cut
     - box (um)
     - M4.W.3 to M7.W.3 markers
     - markers of rules beyond a stock block's
     - time (s)
   * - release 1.6's reported point
     - 86, 28 to 102, 48
     - 0
     - none
     - 51
   * - the same with one M6 piece of 400 by 64 nm added at (94.0, 36.272) um
     - 86, 28 to 102, 48
     - 2 (M6.W.3, on the added piece)
     - the 2 M6.W.3 markers alone
     - 53
   * - the trunk and the PLL ring, the east of the die's south half
     - 60, 0 to 126, 102
     - 0
     - 8 (M4.W.5), all within 35 nm of the cut's edge at x = 60 um
     - 2,428
   * - the south-west of the die
     - -1, -1 to 62, 67
     - 0
     - 2 (V1.M2.EN.2), at the cut's edge at x = 62 um, inside the box above, which has none
     - 2,616
   * - the west of the die
     - -1, 65 to 62, 133
     - 0
     - 1 (M1.A.1), at the cut's edge at y = 65 um, inside the box above, which has none
     - 1,909
   * - the north-west of the die
     - -1, 131 to 62, 197
     - 0
     - none
     - 1,551
   * - the north-east of the die
     - 58, 100 to 124, 197
     - 0
     - none
     - 2,791

The last five cuts cover the whole die (122.85 by 195.21 um) with overlaps of 2 um or more, so every point lies at least 1 um inside one of them. They ran three and two at a time, at low priority beside sign-off and ``make check-final``. Every other marker lies in a rule that sign-off counts as a stock block's (M1.S.2, M4.S.5, V1.S.4 and the via rules Vn.Mn+1.AUX.2 under the supply straps, among others). The device layers were left out of the cuts.

CI (``env -u HOME THREADS=3 FLOW_THREADS=4 .ci/run`` in fresh clones) passed at 4586e1e (1,200 s), at 645087e (974 s) and at 8233c35 (896 s).

Before and after
----------------

The trunk width run's figures come from its record (Trunk width run, Before and after). This run's figures come from its sign-off run at 4e3e52b and from ``make check-final`` on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - trunk width run
     - this run
   * - fanout limit of the flow's repair
     - none
     - 32 loads
   * - placed cells (sign-off's count)
     - 60,861
     - 61,564
   * - standard-cell area (um2)
     - 8,794
     - 8,823.7
   * - wire length (um)
     - 380,827 (release 1.6's record)
     - 384,700
   * - setup slack func SS, TT, FF (ps)
     - +85.0, +271.1, +316.0
     - +64.7, +277.9, +320.2
   * - hold slack func SS, TT, FF (ps)
     - +26.5, +14.1, +5.1
     - +22.3, +13.4, +5.8
   * - setup slack shift SS (ps); hold slack shift FF (ps)
     - +882.2; +4.4
     - +876.9; +4.7
   * - max slew, worst pin (ps, limit 320)
     - 320.5 at FF, 7 pins over
     - 278.4 at SS, none over
   * - insertion and skew at SS, FF (ps)
     - 278.5 and 51.4, 184.2 and 41.6
     - 266.5 and 43.6, 175.3 and 34.4
   * - memory clock pins against the registers' mean at SS, FF (ps)
     - -7.3, -10.7
     - -6.7, -10.4
   * - clock-pin slew at TT (ps, limit 60)
     - 53.5
     - 56.7
   * - IR drop VDD, VSS, VDDA, VSSA
     - 0.73%, 1.07%, 0.11%, 0.12%
     - 0.73%, 1.07%, 0.11%, 0.12%
   * - workload power at TT (mW)
     - 100.8
     - 100.9
   * - transmit data before ``fwd_clk_ana`` at TT, FF (ps)
     - 14.5, 55.6
     - 17.5, 57.5
   * - detailed routing (8 threads)
     - 2 h 44 min, 22.6 GB
     - 2 h 21 min, 23.1 GB
   * - sign-off
     - SIGNOFF FAIL (28 passed, electrical failed)
     - SIGNOFF PASS (28 passed)

Setup at SS fell by 20.3 ps. The worst path is again the core reset's buffered fanout into a clock gate's enable, now ``u_member0/u_registers/u_mismatches_gate``, and the fanout limit changes how placement buffers that fanout. The clock-pin slew at TT rose to 56.7 ps at ``u_member1/u_registers/rule_select[2]$_SDFF_PP0_/CLK``, 3.3 ps under sign-off's bar.

Not run
-------

- The ECO stage's split and route on a real violation of the 320 ps limit: this layout had none. The split ran up to routing in ``check-eco-slew-negative``, and through routing only on the scratch ``gcd`` design.
- The kit's deck on the device layers outside sign-off's windows.
- ``signoff run --only drc --seed N``, which draws other windows.
