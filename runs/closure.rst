Closure round
=============

The first full pass (flow of commit 34365cf) ended with gatesim, power, ir, routing, slack and electrical open, and with the project's own rows for the PLL ring wiring and the ECO's incremental routing. This round took each class to its cause and rebuilt from the stage that changed. The figures after come from ``make signoff`` in a clean checkout of commit f82de2e on 8 threads (the release run), unless the table names another run.

.. list-table:: Classes
   :header-rows: 1

   * - class
     - before (34365cf)
     - cause
     - fix
     - after
     - run
   * - gatesim, power, ir
     - every netlist run failed at 85.38 ns; power and drop not judged
     - The bench wrote every DUT input through ``virtual fxi_tb_if``. Verilator 5.046 did not re-trigger the netlist's continuous logic on such a write, so the bridge's address decode (an OR of ``reg_addr[15:12]``) stayed stale. The RTL reads the address in clocked processes and passed.
     - The bench top drives every input from module scope (68ee681); the checks are unchanged.
     - gatesim 22 of 22 (both netlists, all four starts, 11 runs); power 145.9 mW at TT
     - release run
   * - ir, VSS
     - 2.32% (16.2 mV) at ``u_member0/u_cal_table`` with the new bench (signoff power and ir on the routed design of 34365cf)
     - The VSS bump array was offset half a pitch from the VDD array, so its top row stood 37 um below the north edge, where member 0's tables sit, and VSS had 11 bumps to VDD's 14.
     - VSS bumps share the VDD rows, centred on the core, alternating along each row (41aa222): 14 of each.
     - VDD 1.80% (12.6 mV), VSS 1.51% (10.6 mV), VDDA 0.11%, VSSA 0.12%, fed at the bumps
     - release run
   * - routing
     - 3 Rect_Only markers on M5 on the trunk ``pll_core_clock``
     - The trunk's rule doubled the width on every clock layer, and a double-width M5 jog broke the rule.
     - Double width on M6 and M7 only, double spacing on M4 to M7 (302a4eb).
     - 0 markers, 0 opens, 0 shorts; detailed route 61.8 min on 8 threads, 22.9 GB
     - release run
   * - slack hold/shift, electrical port_buffers
     - 16 ``scan_in`` to SI paths at -82.7 ps (SS); 31 scan ports without a buffer
     - The flow held ``scan_in`` by case analysis, as the functional mode does, so it got no buffer and no hold repair; the stitch joined ``scan_out`` straight to the last flop.
     - The stitch puts a ``BUFx2_ASAP7_75t_L`` at each scan port; the flow's SDC times ``scan_in`` against the core clock at the mean register arrival (302a4eb).
     - shift hold +13.5 ps SS, +2.3 ps TT; electrical 13 of 13 (port buffers pass); at FF 10 reg_rdata outputs miss output hold by up to 5.2 ps (new, open)
     - release run
   * - pll_ring_wiring
     - routed wires not read (Tcl could not read ``dbWire`` shapes)
     - ``dbWire getShape`` fails in this OpenROAD's Tcl.
     - The floorplan check reads wires with ``odb::dbWirePathItr`` and patches with ``odb::dbWireDecoder`` (8f2be15, e0686f8), holds the ring and the signal layers, and rejects a foreign wire through the ring and an M8 signal wire in its bad-input cases.
     - PLL ring free of cells, straps and foreign wires; only PLL nets cross it; all signal wires on M1 to M7
     - ``make check-final``
   * - hold buffers
     - 7,545 of 60,865 cells (6,089 tree, 1,193 capture, 263 global route)
     - 6,361 of 11,405 scan hops crossed clock leaves, since the chains were ordered before the tree (3,455 buffers). The capture stage repaired every path to its 20 ps margin, not only the crossings, and with a cell the flow does not use (1,166 buffers). Memory inputs need 50 ps of hold (2,251 buffers), and receive ports at 0 ps minimum delay (1,311).
     - Chains regrouped by clock leaf after the tree, before hold repair (``flow/scan_reorder.tcl``); the capture stage repairs only paths from the management registers, with the dont-use list (302a4eb).
     - 4,633 hold buffers (4,205 tree, 257 capture, 171 global route); scan hops across leaves 6,377 -> 1,621; 59,089 cells without fill and taps against 60,886 counted the same way
     - release run
   * - ECO
     - repair with incremental routing broke 104 nets in one trial
     - Extraction in the repair session dropped the router's patch shapes, and the repair rerouted without checks.
     - Extraction in a session of its own, repair in a session that reads the SPEF per corner, locked legalization, rewiring only nets whose pins changed, incremental global and detailed route with a DRT-1231 retry, and checks for opens, new markers and the wired net count (a451898).
     - Routing only the changed nets stopped with DRT-1231 on untouched scan pins in three trials; after a repair the stage now removes every signal net's wires and routes them again from the kept guides (fff646e, a301ffa). On the release database of a301ffa at a 5 ps hold margin: 3 cells added, 0 new markers, 60,915 nets wired, hold at FF +0.9 -> +3.0 ps, and routing, parasitics, slack, electrical and equiv passed
     - ECO trials on the routed designs of 34365cf, f82de2e and a301ffa
   * - slot tags
     - stored in the delay line, never read
     - The read registers kept them out.
     - The slot check behind the delay line counts breaks in SLOT_BREAKS (cfa22c5); the delay and workload runs read it.
     - 4 hand-broken copies each fail the delay run; mutants 29 of 30 and 17 of 20 with the check in
     - ``signoff run --only mutants``
   * - bench resets
     - retry path unreached; a clear of the held words at a management reset not caught
     - Both need a management reset shorter than its minimum, or a core period above about 1.33 ns.
     - ``core_reset_phase`` and ``mgmt_reset_phase``: minimum resets alone and together, from a random state, in each cycle of a transfer and each quarter of the core clock (92a8dac).
     - still missed, listed: retry path, held-word clear, dropped tag check
     - bench with hand-broken copies

Stops on the way
----------------

Each stop was read in the tool's lines, fixed at its cause, and the flow started again from a clean checkout.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - tool's line
     - cause
     - fix
   * - release candidate (adbe6f8), before routing
     - ``FAIL: signoff/dinajpur_fxi.power.toml differs from the floorplan's bumps`` (CI) and a die of 123.39 x 196.02 um in ``2_outline.rpt``
     - The outline was still computed from the netlist, so the slot check's 176 flops grew it past the locked die area of 23,982 um2.
     - The outline is frozen at the freeze candidate's core of 120.69 x 193.05 um (``FXI_CORE_WIDTH``, ``FXI_CORE_HEIGHT``).
   * - release candidate (adbe6f8), sign-off
     - ``ERROR: Cannot add cell `\u_member3/u_corrupt/u_substitute_high_gate/clock_gate_delay7505' because a signal with the same name was already created``
     - The tree stage gave a gate delay buffer and its net the same name, which stopped every Yosys read of the netlist (rtl, equiv, structure, crossings, gatesim) and left the net without parasitics.
     - The balance and gate delay nets take names of their own.
   * - release candidate (adbe6f8), sign-off
     - ``fail slew/func/FF: 37 pins over; worst u_member1/u_framer/_3919_/A1 0.3511 ns (at most 0.32)``
     - A 99-load net passed at global route and came out 10% slower after routing.
     - repair_design works to 80% of the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN`` of 20); placement then buffered 313 nets (1,662 buffers).
   * - release candidate (adbe6f8), sign-off
     - ``fail slew/func/TT: 63.669 ps (at most 60), u_member0/u_framer/phy_number[0]$_SDFF_PP0_/CLK; 8 of 11599 pins over``
     - A compact gate's leaf buffer stood beside the gate, at the corner of its 37 registers spread over 35 um.
     - The leaf buffer goes to the centre of its registers.
   * - release run (f82de2e), sign-off
     - ``fail unlisted/func: 1 crossings with no [[crossing]] entry: u_mgmt_regs.pll_div[0] (mgmt_clk) to scan_out[5] (core_clk)``
     - Regrouping by leaf changed the last flop of chain 5, which the crossing entry for its ``scan_out`` bit names.
     - The entry named the new last flop, and ``signoff run --only crossings`` on the release database then passed 9 of 9. Since the last flop follows placement, ``flow/scan_reorder.tcl`` now ends the management segment on a flop of ``u_mgmt_regs`` and the entry names ``u_mgmt_regs.*`` (6a8b58f). An entry that also named the other management blocks failed, because each name must match a crossing.
   * - release run (f82de2e), sign-off
     - ``fail output_hold/shift/FF: -0.005197 ns (at least 0), u_reg_bridge/reg_rdata[30]$_SDFFE_PP0P_/QN to reg_rdata[30]; 10 of 586 endpoints miss``
     - In shift, the register port's outputs take the scan budget against test_clk's mean register arrival, which the long core tree sets, and the short management tree launches them earlier. The flow's SDC times function only.
     - The flow's SDC asks the register port's outputs, and the scan outputs against the management reference, for 95 ps more hold than function needs, the gap between the trees at SS (91 ps; 69 at TT, 56 at FF) with a little margin (6a8b58f). The tree stage then found 1,993 hold endpoints for 1,959. In the candidate of 6a8b58f every output held in shift, the worst at FF by +39.1 ps (``tx_data[113]``).
   * - release candidate (6a8b58f), sign-off
     - ``fail slew/func/TT: 63.994 ps (at most 60), u_member0/u_framer/phy_number[6]$_SDFF_PP0_/CLK; 8 of 11599 pins over``
     - The same gated branch as in adbe6f8. Its one leaf buffer at the centre of 37 registers over 36 um gave 17 ps at its output, 49 ps at the registers 9 um away and 64 ps at the 8 registers 14 um away, at TT with sign-off's TT SPEF. No other clock pin of that run was above 48 ps.
     - Each compact gate's registers are halved along the longer side until each group spans at most 16 um, and each group gets its own leaf buffer at its centre (f9964b3): 274 leaf buffers for 184 compact gates.
   * - release candidate (6a8b58f), sign-off (passed)
     - ``hold/func/FF pass 0.000251 ns (at least 0), u_member1/u_framer/entry_data[125]$_SDFF_PP0_/QN to u_member1/u_delay_line/g_regfile[1].u_regfile/u_macro/wdata_in[57]``
     - Detailed routing took about 10 ps from the global route's estimate on the memory write data inputs, which were repaired to the 10 ps margin.
     - ``HOLD_SLACK_MARGIN`` of 15 (f9964b3). That run was stopped in detailed routing: its tree stage had put in 5,818 hold buffers for 2,896 endpoints (4,431 at a margin of 10), enough to move the recorded cell area past its 2% band. The margin is 10 again, and the flow's SDC gives the 32 memory clock pins a hold uncertainty of 13 ps in place of 8 (f58640c): 4,837 hold buffers at the tree stage in a trial on the placed database of f82de2e.

ECO trial on the release database of f82de2e
--------------------------------------------

The ECO stage of 6a8b58f ran on the routed database of f82de2e with the flow's new shift hold margin on the register port, which made the 34 outputs a real repair in the flow's view (worst hold -44.3 ps at FF). The repair put in 112 hold buffers, moved no other cell, and rewired 100 changed and 112 new nets:

.. code-block:: text

   repair: hold slack -44.3 ps is below the margin of 0 ps
   repair: 112 cells added, 0 resized, 0 removed, 0 moved
   repair: 100 nets routed again, 112 new nets, 0 wired nets removed
   [INFO DRT-0199]   Number of violations = 913.
   [INFO DRT-0199]   Number of violations = 698.
   [ERROR DRT-1231] Pin u_member3/u_delay_line/bypass_second\[11\]$_DFF_P_/SE does not have access point
   DRT-1231 on u_member3/u_delay_line/bypass_second\[11\]$_DFF_P_/SE: wires of net6964 removed

The router's passes walk the whole die whatever the size of the change (17.7 minutes for the second pass on 6 threads), and after the DRT-1231 retry it started again from its first pass. The pin lies 28 um from the nearest new cell, and we found no cause for the stop in the repair itself. The restart was stopped, since its memory (22 GB) and that of a release run's detailed route would not both fit. The ECO stage therefore stays unproven on a real repair (``signoff/pending``). Two remedies remain to try: routing every signal net again from the kept guides once DRT-1231 appears, which costs about one detailed route of the flow, and routing only the changed nets in a scratch design in which all other wiring is fixed.

The release run of f58640c met the same stop. Its extracted routed database missed the flow's own memory hold margin at two endpoints (-4.1 ps at FF in the flow's view, where sign-off's margin would leave +0.9 ps), so the ECO stage repaired them with one hold buffer and rewired two nets. The router stopped in its first pass with DRT-1231 on the SE pin of ``u_member3/u_corrupt/u_rule_bank/fold_force[49]``, removed the wires of that pin's net (net7065, a branch of the scan enable tree) and started again; the restart's first pass left 985 markers.

.. code-block:: text

   repair: hold slack -4.1 ps is below the margin of 0 ps
   repair: 1 cells added, 0 resized, 0 removed, 0 moved
   [ERROR DRT-1231] Pin u_member3/u_corrupt/u_rule_bank/fold_force\[49\]$_SDFF_PP0_/SE does not have access point
   DRT-1231 on u_member3/u_corrupt/u_rule_bank/fold_force\[49\]$_SDFF_PP0_/SE: wires of net7065 removed
   [INFO DRT-0199]   Number of violations = 985.

The restart's second pass left 943 markers, and its third stopped with DRT-1231 again, on the SI pin of ``u_member1/u_corrupt/u_rule_bank/g_rule[2].mask_low[22]``. We stopped that run there. In all three stops the pin was a scan pin (SE or SI) of a flop, on a net that the repair had not touched.

The repair itself was not needed at sign-off: the flow's extra 5 ps on the memory clock pins is for the repairs before routing, and the ECO stage read it too. Its sessions now set sign-off's 8 ps on those pins (9f0099a), and the routed database of f58640c then needed no repair (``routed: worst setup slack 144.1 ps, worst hold slack 0.9 ps``). Since only the ECO scripts changed, ``make signoff`` of 9f0099a went on in the checkout of that run from its routed database, and every earlier stage was up to date.

ECO trial on the release database of a301ffa
--------------------------------------------

The ECO stage of a301ffa routes every signal net again from the kept guides after a repair. To see it complete on a real repair, it ran on a copy of the routed database of the release run of a301ffa with a hold margin of 5 ps in place of 0 (``make eco FXI_ECO_HOLD_MARGIN=5 FLOW_THREADS=7`` in a fresh checkout of a301ffa, with ``make -o`` on the copied ``5_route.odb``), then the final stage and ``signoff run --only routing,parasitics,slack,electrical,equiv`` (``build/signoff/eco_trial``, 7 threads). The release itself needed no repair. The stage's own lines:

.. code-block:: text

   routed: worst setup slack 144.1 ps, worst hold slack 0.9 ps
   repair: hold slack 0.9 ps is below the margin of 5 ps
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   repair: 3 cells added, 0 resized, 0 removed, 0 moved
   repair: 3 nets routed again, 3 new nets, 0 wired nets removed
   route route: wires of 60908 signal nets removed, routing from the guides
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   checks: 0 new router markers, 0 left by the routing stage
   checks: 60915 nets with wires, 60912 before, 3 new, 0 removed
   after the ECO, slow: worst setup slack 143.5 ps, worst hold slack 19.0 ps
   after the ECO, fast: worst setup slack 319.4 ps, worst hold slack 3.0 ps
   after the ECO: 0 setup and 0 hold violations, 0 slew and 0 capacitance violations

Detailed routing from the guides took 2 h 12 min on 7 threads (23.5 GB peak), beside the release run's sign-off runs on 8 threads, and ended with no marker and no DRT-1231. Its first pass left 17,543 markers, as the routing stage's own first pass does (17,350). Setup at SS moved by 0.6 ps, and worst hold at FF rose from +0.9 to +3.0 ps: the repair reached its 5 ps in the resizer's estimate and lost 2 ps in routing, so a margin that must hold after routing needs that much more in the request. The whole trial, from extraction to the GDS, took 2 h 31 min. The cost is one detailed route of the block, which the stage's comment states.

The sign-off subset on the repaired design passed, with worst slack by mode and corner read from its reports (func and shift alike): setup +143.5 ps SS, +282.2 TT, +323.0 FF; hold +19.0 ps SS, +10.6 TT, +3.0 FF.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 215 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  routing      6 of 6 items passed, 609 s
   SIGNOFF PARTIAL dinajpur_fxi (not signed off): 5 passed; not run: ...

The trial ran only these five groups, not DRC, LVS, power, drop or the bench, and its database is not a release. The project's row for the ECO routing is removed from ``signoff/pending``.

Release run figures
-------------------

``make signoff`` in a clean checkout of f82de2e, 8 threads (``build/signoff/dinajpur_fxi`` of that checkout). Excerpts of its timing, power and drop reports are in ``runs/excerpts`` (generated by ``scripts/signoff_excerpts.py``).

.. code-block:: text

   SIGNOFF FAIL dinajpur_fxi (not signed off): 25 passed; failed: crossings, slack; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack by mode and corner (ps), extracted parasitics
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +79.5
     - +275.9
     - +312.4
   * - func
     - hold
     - +22.7
     - +13.3
     - +0.3
   * - shift
     - setup
     - +878.1
     - +898.1
     - +907.7
   * - shift
     - hold
     - +13.5
     - +2.3
     - -5.2

Setup at SS fell from +111.3 to +79.5 ps with the slew margin's buffers and the later RTL; it still holds the specification's 941 ps with margin.

Changed-nets route with the stored access points
------------------------------------------------

Before release 1.5 we looked once more for a cause of DRT-1231, since a metal-only ECO adds no cell and moves none, and every pin's access point is already stored in the routed database. The idea was that the router redoes pin access over the whole die in an ECO session and that ``detailed_route -no_pin_access`` would reuse the stored points. On a scratch copy of release 1.4's routed database (2e7808d), two hold buffers were bypassed and one net given a driver 18.6 um away, three nets routed again, and the router run with ``-no_pin_access`` on 4 threads.

- A fresh pin access on that database gives the same preferred access point and pattern as the stored one on every one of its 200,726 connected pins, so the option only saves the 11.5 minutes of pin access.
- The route still walked the whole die. Its first pass took 32.5 minutes to reach 60% at 20.8 GB, with 320 markers by then and no DRT-1231, and it was stopped there, as was a repeat that the memory guard stopped beside a release run.
- The router's own check on an unchanged 40 x 60 um corner of the routed database reports 56 spacing and end-of-line markers, 50 of them on one net, the same before fill. The routing stage's report is empty, so the ECO's search and repair starts from markers that the database already holds, which fits the 913 to 985 markers of the earlier trials. Whether the shapes change on writing or the check judges differently was not settled.
- In the router's source, DRT-1231 means that none of a pin's access points falls inside the routing tile being worked, not that the pin has none, which fits stops on untouched pins near tile edges during search and repair.
- A bypassed buffer's output net left with only its driver stops the router at once (DRT-0222), so such a net must be removed.

No route finished, so no changed-nets route is claimed, and the ECO stage keeps its full route from the kept guides.

What was not run
----------------

The lock check is not applicable in a checkout outside the project's own folder, so the release run did not compare the lock; CI in the project folder does. The ECO's repair branch was not exercised on the release database, since nothing was below its margins in the flow's view.
