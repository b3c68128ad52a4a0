Clock tree
==========

The core clock leaves the PLL at ``u_pll/CLK_CORE`` on the PLL's north edge and runs unbuffered to ``u_core_clk_mux`` at the die centre. Below the mux the tree builder makes two trees, one for the ungated registers and one for the clock gates (248 up to release 1.3; 252 register gates and 32 memory gates from release 1.4), and every gate drives a branch of its own. The limits are those of the Dinajpur-FXI specification (Clocking): at most 350 ps of insertion delay from CLK_CORE and 80 ps of skew at the slow corner, with a build target of 330 ps and 60 ps. The CTS stage is ``flow/cts.tcl`` with its settings in ``flow/cts_settings.mk``, and ``scripts/check_clock.tcl`` measures the result.

Structure
---------

- Mux. ``u_core_clk_mux/u_cell`` (AO22x2, SLVT) is placed on the free site nearest the die centre, fixed. The centre falls in the channel between two regfiles of member 2, so the mux sits 2.8 um east of it, at (64.26, 97.47) um on the present outline.
- Trunk. The net from CLK_CORE to the mux carries a non-default rule of double spacing and the minimum width on M4 to M7. The kit's width table (LEF58_WIDTHTABLE in its technology LEF) allows on these layers only the minimum width and 5, 9, 13 ... times it, and the kit's KLayout deck forbids an even multiple of the minimum (M4.W.3 to M7.W.3), so the next wider trunk would be five times the minimum. The floorplan check (``scripts/check_floorplan.tcl``) measures every drawn wire, patch and strap on M2 to M7 against the width table, and ``make check-width-negative`` (in ``make check-final``) must see it reject the routed database with the trunk rule set to twice the minimum width on M6 and M7. The trunk is about 92 um long (Manhattan) and has no buffer, because the PLL output drives up to 120 fF and the trunk with the mux input loads it with about 16 fF.
- Register tree. The ungated registers hang on an H-tree from the tree builder with SLVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx12), clusters of at most 20 registers within 30 um, and the wire estimated with the M5 clock RC.
- Memories. From release 1.4 each of the 32 memory clock pins is behind a clock gate of its own (Dinajpur-FXI specification, Clocking, Memory clock gates). The gate stands 3 um from its pin, outside the macro, is a sink of the gate tree like the register gates, and drives the pin through one BUFx12f halfway between them, because a memory clock pin loads 25 fF. The CTS stage stops if a memory clock pin is left on the core clock net without a gate, since the tree builder would then give it a macro tree of its own. Up to release 1.3 the memory clock pins were held off the net while the tree was built, and each memory then got one BUFx12f hung on the same net as the nearest leaf buffer of the register tree.
- Gate tree. The clock gates are the sinks of a second H-tree from the tree builder, in clusters of four within 30 um. Each gate is first moved to the centre of its registers, so that its branch starts there.
- Gated branches. Every gate drives exactly one buffer. Where its registers lie within 40 um (half perimeter), that buffer is a BUFx4 beside the gate driving one leaf buffer sized by register count (BUFx4 up to 12, BUFx6f up to 24, BUFx16f above). The 68 gates with wider register sets get a branch from the tree builder, which also has two stages.
- Balance. A gated register sees the gate and one stage more than an ungated one. One BUFx4 in front of the register tree's root brought the two means to within half a stage. Gates whose registers still came out early by more than half the stage above them got a BUFx4 in front of their clock pin (60 gates, then 22 more in a second pass, in the run that the tables below come from). The memory gates take the same pass, with their macro pin in place of registers.
- Management clock. ``mgmt_clk`` runs through ``u_mgmt_clk_mux`` in the south strip to 152 registers over 20 SLVT buffers.
- Forwarded clocks. CLK_FWD drives two BUFx12f (SLVT) just above the PLL ring. One drives ``fwd_clk_ana`` on the east edge. The other starts ``fwd_clk_pcs``, which runs west along the top of the ring, down its west side and along the south strip to the west pin below the bands, with a BUFx12f every 50 um (two repeaters over 129 um).

The tree builder crashed (signal 11, in its latency balancer) when the clock root was the PLL's CLOCK pin, so ``flow/cts.tcl`` declares CLK_CORE a signal pin while the tree is built. It also dropped clock gates from the tree when two shared a site, so no two gates are moved to one site, and the script stops if any sink of the clock nets is left unconnected.

Insertion delay by segment
--------------------------

The figures are the mean of all gates or leaves at the slow corner, on the database after CTS and timing repair, with parasitics estimated from placement (M5 clock wire RC). An arrival is taken midway between the early and late arrival, which takes out the 5% derates. The estimate leaves out the net that CLK_CORE drives, so the trunk is a straight M5 wire from the pin to the mux.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - measured (ps)
   * - trunk, CLK_CORE to the mux input
     - 110
     - 16
   * - ``u_core_clk_mux``
     - 30
     - 27
   * - tree from the mux to the gate clock pins
     - 110
     - 134
   * - tree from the mux to the ungated leaf buffers, with the balance buffer
     - 110
     - 181
   * - clock gate, CLK to GCLK (largest 38)
     - 40
     - 23
   * - gated branch, GCLK to the registers (two stages)
     - 40
     - 53
   * - ungated leaf buffer and wire
     - 40
     - 32
   * - total to the latest register
     - 330
     - 274

The trunk takes far less than its budget, and the tree below the mux takes more, because a gated register sits behind a gate and two buffers and the ungated registers are delayed to match.

Insertion and skew
------------------

Measured by ``scripts/check_clock.tcl`` on the same database, over all 11,303 core clock sinks (11,271 registers and 32 memory clock pins).

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - mean (ps)
     - insertion, latest (ps)
     - skew (ps)
     - latest late arrival, with derate (ps)
   * - SS, 0.63 V, 100 C
     - 236.2
     - 254.8
     - 274.1
     - 37.9
     - 294.8
   * - FF, 0.77 V, 0 C
     - 148.9
     - 166.8
     - 178.4
     - 29.5
     - 190.8

The latest registers at the slow corner are those of ``u_member0/u_registers/u_request_gate``, whose 58 registers spread over about 100 um. The largest slew at a clock tree pin is 61.8 ps at SS and 59.0 ps at FF (a leaf buffer input of the gate tree). At the typical corner the register clock pins see at most 32 ps.

Forwarded clocks
----------------

The SDC gives CLK_FWD a quarter-period offset (235.25 ps) from CLK_CORE. The table gives the arrival of the rising edge at each port after the CLK_CORE edge, and its distance from the mean arrival at the core registers.

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - after CLK_FWD (ps)
     - after CLK_CORE (ps)
     - from the core mean (ps)
   * - ``fwd_clk_ana``
     - SS
     - 21.6
     - 256.9
     - +2.1
   * - ``fwd_clk_pcs``
     - SS
     - 78.0
     - 313.2
     - +58.4
   * - ``fwd_clk_ana``
     - FF
     - 14.1
     - 249.3
     - +82.6
   * - ``fwd_clk_pcs``
     - FF
     - 55.1
     - 290.3
     - +123.6

Because the offset is fixed and the core tree is faster at FF, the forwarded clocks lead the core mean by less at SS than at FF. fwd_clk_pcs lags fwd_clk_ana by 56 ps at SS because of its 129 um route. The constraints time no data against either port clock. The figures come from one corner per session, since with several corners loaded a generated clock's latency mixes them.

Threshold voltage mix
---------------------

SLVT cells are 10,359 of 60,202 standard cells (17.2%) after CTS and repair, against the specification's 25%. Of these, 1,472 are in the clock trees (every clock buffer and both muxes). The clock gates stay RVT and the registers LVT. The other 8,900 SLVT cells are data path cells that synthesis and placement repair chose, because the flow's Vt list includes SLVT.

Timing after the tree
---------------------

Setup and hold with propagated clocks, the functional SDC read again after the tree and parasitics estimated from placement, one corner per session. Timing repair is the flow's post-CTS step (SDC read again, ``repair_timing``, detailed placement), with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS, tree only (ps)
     - hold WNS / TNS, tree only (ps)
     - setup WNS / TNS, after repair (ps)
     - hold WNS / TNS, after repair (ps)
   * - SS
     - +119.5 / 0
     - -13.3 / -2,672 (549 endpoints)
     - +119.7 / 0
     - +19.6 / 0
   * - FF
     - +329.1 / 0
     - -38.5 / -23,085 (1,929 endpoints)
     - +329.1 / 0
     - +6.0 / 0

Repair inserted 7,002 hold buffers (3.9% more cell area) and found no setup path to fix. Before repair, at FF, 623 memory inputs (down to -38.5 ps), 728 scan inputs and 578 register data inputs (down to -24.6 ps) missed hold. The memory inputs need about 50 ps of hold at every corner whatever the tree does. The tightest setup path is the enable of a clock gate in member 2. The whole CTS stage, repair included, took 4 minutes on 4 threads.

The table comes from a database whose chains kept their placement order. The chains are regrouped by clock leaf before this repair (Test, Order by clock leaf), and in a trial on the RTL of commit 34365cf through global routing the repair then inserted 3,527 hold buffers instead of 6,192.

Running the check
-----------------

``scripts/check_clock.tcl`` runs in one openroad session for one corner (``CHECK_CORNER`` slow or fast, with the flow's ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``) on ``CHECK_ODB``. It reads ``CHECK_SPEF`` when given, and otherwise estimates parasitics from placement. It reads the functional SDC as after the tree. It exits with 1 when a limit is missed and with 2 when it cannot finish (a missing setting, file or clock, no arrival at a sink, fewer than 1,000 sinks, or unannotated drivers with a SPEF). It checks:

- that every register clock pin has a clock and every memory clock pin is on ``core_clk``;
- insertion delay (latest sink) at most 350 ps and skew (latest minus earliest) at most 80 ps, at whichever corner it runs;
- the slew at every pin of the clock trees against each ``set_max_transition -clock_path`` that the SDC sets (it sets none today, so the worst slew is only reported);
- SLVT cells at most 25% of the standard cells, taps and fillers left out.

``tests/cases/clock/make_bad_tree.tcl`` spoils a good database. It puts six BUFx2 (LVT) in front of a leaf buffer in member 0, cuts the clock of ``u_member1/u_sub_table``, and makes every INVx1 SLVT. On it the check printed these lines at SS and exited with 1:

.. code-block:: text

   FAIL: 1 register clock pins have no clock, first u_member1/u_sub_table/u_macro/clk
   FAIL: memory clock pin u_member1/u_sub_table/u_macro/clk is not on core_clk
   FAIL: insertion delay 362.0 ps from u_pll/CLK_CORE is over 350 ps
   FAIL: skew 125.8 ps is over 80 ps
   FAIL: SLVT 19842 of 60208 standard cells (33.0%), 1472 of them in the clock tree, over 25.0%

``tests/cases/clock/make_ungated_memory.tcl`` moves the write clock pin of ``u_member2/u_delay_line/g_regfile[1]`` from its gate onto the core clock net of the placed database, and ``make -f flow/Makefile.inc cts-check-negative`` runs the CTS stage on it in a flow variant of its own. The stage must stop before the tree is built, with ``memory clock pin u_member2/u_delay_line/g_regfile\[1\].u_regfile/u_macro/wclk is on the core clock without a clock gate``. It did, on the placed database of 48e0631, and CI runs the case after the placement checks.

Open points
-----------

- On the routed design of the first full pass the check read the extracted SPEF: 246.5 ps of insertion and 36.5 ps of skew at SS, 162.8 ps and 24.4 ps at FF. Sign-off's clock checks (port registers near the mean arrival, clock-pin slew at typical, 36.4 ps worst) pass. Memory arrivals rest on typical-only views and stay estimates.
- The scan capture hold across the management and core trees has its own repair stage and check (``flow/capture_hold.tcl``, ``scripts/check_capture_hold.tcl``); see the test notes.
