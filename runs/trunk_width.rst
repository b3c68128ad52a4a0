Trunk width run
===============

This run lays the block out again with the clock trunk at the kit's minimum width. The routed GDS of release 1.6 breaks the kit's rule M6.W.3 at (94.204, 36.304) um, where the trunk from ``u_pll/CLK_CORE`` to the core clock mux leaves the PLL through its ring. Sign-off's drc reads a sample of the die's windows and that window was not among them. The new layout has no width fault in the reads below, but sign-off fails it on max slew at FF by 0.5 ps on one net, so it is not signed off.

Cause and fix
-------------

The trunk's non-default rule ``FXI_TRUNK`` gave the trunk twice the minimum width (64 nm) on M6 and M7. The kit's technology LEF allows on M6 and M7 only the widths of its width table (LEF58_WIDTHTABLE: 32, 160, 288, 416 and 544 nm; on M4 and M5 24, 120 ... nm; on M2 and M3 18, 90 ... nm), and the kit's KLayout deck forbids an even multiple of the minimum width (M4.W.3 to M7.W.3). The deck's rule marks a piece whose width is such a multiple and whose length is under 641 nm, such as a short jog of the trunk. The rule now keeps the minimum width on M4 to M7 and doubles only the spacing (``flow/cts.tcl``, 6e6c4eb; Clocking notes, Structure).

The floorplan check (``scripts/check_floorplan.tcl``, section ROUTING LAYERS AND WIRE WIDTHS) now reads the width table of each layer from the technology LEF. It measures every drawn wire segment, router patch and strap on M2 to M7, supply nets included, and fails on a width outside the table (3e0ddf0). A segment is measured across the way it runs (3984385). ``make check-width-negative`` is part of ``make check-final``. It sets the trunk's rule on the routed database to 64 nm on M6 and M7 and must see the check fail on the trunk's segments.

The run
-------

``make flow THREADS=8 FLOW_THREADS=8`` ran in a clean checkout of 3e0ddf0, whose flow inputs are those of 6e6c4eb. It started at 21:50 UTC and wrote the GDS at 01:18, 3 h 28 min later:

- Global routing ended at 22:24 with no overflow on any layer (24.16% of the resource used). Its repair found no setup violation and inserted 240 hold buffers.
- Detailed routing took 2 h 44 min (22.6 GB peak on 8 threads), with 17,728 violations after the first pass, then 2,188, 1,336, 30, 4, 4 and none.
- The ECO stage read the routed design and swapped one driver for slew:

.. code-block:: text

   routed: worst setup slack 85.0 ps, worst hold slack 4.8 ps
   swap u_member3/u_corrupt/place6828 to BUFx10_ASAP7_75t_SL
   1 drivers to swap for slew
   no timing repair needed

In the same checkout, ``make check-power-sources`` and ``make views`` passed. ``signoff run signoff/dinajpur_fxi.toml --release -j 8 --out build/signoff/dinajpur_fxi`` then ran at 3e0ddf0. During its run the checkout moved to 3984385, which changes only the floorplan check, not an input of sign-off. It gave SIGNOFF FAIL in 2,271 s:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 265 s
           fail slew/func/FF: 7 pins over; worst u_member3/u_corrupt/_2240_/A 0.3205 ns (at most 0.32), u_member3/u_corrupt/_2241_/A1 0.3204 ns (at most 0.32)
           fail slew/shift/FF: 7 pins over; worst u_member3/u_corrupt/_2240_/A 0.3205 ns (at most 0.32), u_member3/u_corrupt/_2241_/A1 0.3204 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2023 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 59185 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dinajpur_fxi (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, and the record of release 1.6 held for all 19 figures.

Max slew at FF
--------------

The seven pins over the limit are loads of ``u_member3/u_corrupt/net6826``. A BUFx10 at (90.18, 43.20) um, just north of the PLL ring, drives that net to 101 loads at x = 93 to 102 um and y = 41 to 55 um. The ECO stage saw the net break the limit and swapped the driver to its SLVT twin, which has the same footprint. The stage does not time the design again after its swaps. On the final database, with the flow's SPEF and the FF libraries, an OpenSTA session read the same slews as sign-off. It also read the swap's effect on the worst pin:

.. list-table::
   :header-rows: 1

   * - driver of net6826
     - slew at ``_2240_/A``, FF (ps)
     - slew at ``_2240_/A``, SS (ps)
   * - BUFx10_ASAP7_75t_R
     - 326.8
     - 324.9
   * - BUFx10_ASAP7_75t_L
     - 323.0
     - 309.8
   * - BUFx10_ASAP7_75t_SL (the final database)
     - 320.5
     - 301.3

The driver's own output slew is 21 ps at FF, so the wire and the 101 loads set the slew at the pins. The loads are RVT cells, whose inputs load the net least of the three Vt kinds (AND3x1 pin A: 0.653, 0.683 and 0.713 fF in RVT, LVT and SLVT at FF), so no Vt swap on this net removes the 0.5 ps. The fix is a buffer that splits the net, or a stronger driver of another footprint. Either needs the ECO stage's repair and a new detailed route, about 2 h 45 min on 8 threads here, with sign-off after it. That did not fit in this run, so the miss stays open in the README.

Release 1.6's routed database had no slew violation in sign-off. The placement inputs did not change, and this run's routing differs from release 1.6's, so net6826's wire differs too. The two databases were not compared net by net.

Width and DRC reads of the GDS
------------------------------

On the final database at 3984385 the floorplan check measured 575,671 wire, patch and strap shapes on M2 to M7 and found every width in the kit's tables. With the trunk's rule set to 64 nm, the check failed on exactly the trunk's M6 and M7 segments:

.. code-block:: text

   ok:   widths of 575671 wire, patch and strap shapes on M2 to M7 in the kit's width tables

   FAIL: 2 wire shapes of 1 net with a width outside the kit's width table (M6 1, M7 1)
         pll_core_clock M7 segment width 0.064 um, (94.576 36.316) to (94.640 41.328) um
         pll_core_clock M6 segment width 0.064 um, (63.676 41.264) to (94.640 41.328) um

At 3e0ddf0 the check took a segment's short side as its width. On this database it failed on 26 M2 stubs, each 3 nm long with one end unextended, so 12 by 18 nm. 3984385 measures a segment across the way it runs.

The kit's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, as installed) ran on cuts of ``6_final.gds``. A cut holds every drawn shape of the named layers that touches its box, flattened. The cutting script is a scratch script and is not kept in the repository:

.. code-block:: text

   klayout -b -r cut.py -rd in_gds=6_final.gds -rd out_gds=CUT.gds -rd box=X1,Y1,X2,Y2 [-rd layers=...]
   klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=CUT.gds -rd report_file=CUT.lyrdb

.. list-table::
   :header-rows: 1

   * - cut
     - box (um)
     - layers
     - M4.W.3 to M7.W.3 markers
     - markers of rules beyond a stock block's
   * - the reported point
     - 86, 28 to 102, 48
     - M1 to M9 and their vias
     - 0
     - 4 (M3.W.1 2, M3.A.1 2), all within 1 nm of the cut's edge
   * - the trunk and the PLL ring
     - 60, 0 to 126, 102
     - M4 to M8 and V4 to V7
     - 0
     - 10 (M4.W.5), all within 35 nm of the cut's edge
   * - the reported point with one M6 piece of 64 by 400 nm added at (94.0, 36.272) um
     - 86, 28 to 102, 48
     - M1 to M9 and their vias
     - 2 (M6.W.3, on the added piece's ends)
     - as the first cut
   * - the trunk and the PLL ring
     - 60, 0 to 126, 102
     - M1 to M9 and their vias
     - 0
     - 10 (M4.W.5), all within 35 nm of the cut's edge
   * - the south-west of the die
     - -1, -1 to 62, 67
     - M1 to M9 and their vias
     - 0
     - 1 (V1.M2.EN.2), 8 nm from the cut's edge at x = 62 um, inside the box above, which has none
   * - the west of the die
     - -1, 65 to 62, 133
     - M1 to M9 and their vias
     - 0
     - none
   * - the north-west of the die
     - -1, 131 to 62, 197
     - M1 to M9 and their vias
     - 0
     - none
   * - the north-east of the die
     - 58, 100 to 124, 197
     - M1 to M9 and their vias
     - 0
     - none

The last five cuts cover the whole die's metal, overlapping by 2 um, so every point lies at least 1 um inside one of them. The cuts took 31 to 58 minutes each on one core. A long wire of such a width passes the deck: a 5 um M6 wire 64 nm wide added at the same place drew no marker, since the rule looks only at pieces shorter than 641 nm. The width check rejects both. The markers at a cut's edge are pieces of wires and via pads whose other part lies outside the box. The remaining markers of every cut are in rules that sign-off counts as a stock block's (M4.S.5, M5.S.5, V1.S.4 and the via rules Vn.Mn+1.AUX.2 under the supply straps, among others). The device layers (the cells' own shapes) were left out of these cuts. The deck with every layer ran on the 66 by 102 um box for 59 minutes and on the whole die for 62 minutes, and both runs were still in the device rules when they were stopped. Sign-off's windows are the only read of the device layers.

Before and after
----------------

Release 1.6's figures are those of its record (Release 1.6, Before and after). This run's come from its sign-off run and from ``make check-final`` at 3984385 on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - this run
   * - trunk width on M4 to M7
     - 64 nm on M6 and M7, minimum on M4 and M5
     - minimum on M4 to M7
   * - placed cells (sign-off's count)
     - 60,854
     - 60,861
   * - standard-cell area (um2)
     - 8,793.5
     - 8,794
   * - setup slack func SS, TT, FF (ps)
     - +83.9, +271.2, +315.5
     - +85.0, +271.1, +316.0
   * - hold slack func SS, TT, FF (ps)
     - +27.5, +13.5, +5.0
     - +26.5, +14.1, +5.1
   * - setup slack shift SS (ps); hold slack shift FF (ps)
     - +882.5; +4.0
     - +882.2; +4.4
   * - insertion and skew at SS, FF (ps)
     - 279.0 and 51.4, 185.0 and 42.1
     - 278.5 and 51.4, 184.2 and 41.6
   * - clock-pin slew at TT (ps)
     - 52.9
     - 53.5
   * - max slew at FF, worst pin (ps, limit 320)
     - within the limit
     - 320.5 (``u_member3/u_corrupt/_2240_/A``), 7 pins over
   * - IR drop VDD, VSS, VDDA, VSSA
     - 0.73%, 1.07%, 0.11%, 0.12%
     - 0.73%, 1.07%, 0.11%, 0.12%
   * - workload power at TT (mW)
     - 100.8
     - 100.8
   * - detailed routing (8 threads)
     - 2 h 39 min, 23.1 GB
     - 2 h 44 min, 22.6 GB
   * - sign-off
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL (28 passed, electrical failed)

The layout picture and the sign-off excerpts committed with this record come from this run.

Not run
-------

- The ECO stage's repair and a new detailed route for the slew miss.
- The kit's deck on the device layers outside sign-off's windows (started on the whole die and on the 66 by 102 um box, and stopped without a result).
- ``signoff run --only drc --seed N``, which draws other windows.
