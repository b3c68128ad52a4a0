Design review
=============

The plan was reviewed twice against the block implementation specification, each time by readers who had no part in it. They worked concrete cases through it and reported faults with a failing case. Each row below gives the case, its severity, the fix now in the design, and the test or run that covers it. Bench runs are named by their ``+test`` argument (Dinajpur-FXI verification, Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At spacing 1023 only block 0 of a frame has a pattern, so a framer that expects the next pattern one overhead block later never locks.
     - high
     - Lock on two block 0 patterns one frame apart, place blocks 1 to 7 by count.
     - run ``lock`` (reset spacing and short spacing, overhead on each lane)
   * - DR-02
     - A member that locks in frame 20 guesses the frame number until the next OMF change, so rules, the skew monitor and the table act on wrong frames.
     - medium
     - Multiframe lock at the first OMF change after frame lock. Before it nothing is tagged.
     - run ``multiframe``
   * - DR-03
     - Receive groups spread over the whole west edge put most of member 3's pins beside the register block.
     - medium
     - Both pin groups of a member lie in its band's rows, from y = 40 um up.
     - ``make check-floorplan`` (pin sides and member rows)
   * - DR-04
     - A difference CRC passes an input CRC error on after a rule changed the frame.
     - medium
     - The CRC of the sent blocks 0 to 2 replaces the field in a touched frame. An untouched frame passes unchanged.
     - run ``rules`` (input CRC errors with and without a rule)
   * - DR-05
     - A bad-CRC rule on block 0 is lost because no rule matches block 2.
     - high
     - One bad-CRC bit per frame, cleared at block 0, set by any matching bad-CRC rule on blocks 0 to 2, applied at block 2.
     - run ``rules`` (bad-CRC rules on each of blocks 0, 1 and 2)
   * - DR-06
     - The substitute entry read one block ahead of block 2 arrives after the calendar block has left.
     - medium
     - The calendar travels in block 1, and the entries are read after block 0. The flag is stored only on block 1 rules.
     - run ``rules`` (substitution in several frames, fields and CRC)
   * - DR-07
     - Raising the delay by one with the output held until the new delay fills loses the whole line.
     - medium
     - A fill count. A rise holds for the difference, a fall drops exactly the difference.
     - run ``delay`` (steps in traffic, 0 to 127 and 127 to 0)
   * - DR-08
     - Rule registers behind a write-enabled clock gate see no edge during a core reset and survive it.
     - high
     - Every clock gate is enabled while its domain's reset is asserted.
     - run ``core_reset`` (rules enabled, reset in traffic), signoff ``gatesim`` (every run on both netlists from three random starts and from all ones)
   * - DR-09
     - Synchronizers that carry the core reset hold themselves in reset.
     - medium
     - ``fxi_reset_sync`` and the lock synchronizer that feeds the reset have no reset.
     - run ``registers`` (power-up, every run also powers up), signoff ``gatesim`` from three random starts and from all ones
   * - DR-10
     - A one-cycle lock dip during a read resets the core side of the bridge for one cycle, so the access is repeated or returns cleared data.
     - medium
     - The core reset is stretched to 16 cycles after lock returns, and the core side accepts a request only after seeing it low.
     - run ``lock_dip`` (one-cycle dip in each cycle of a transfer)
   * - DR-11
     - A management reset just after a request clears the held address and data while the core still synchronizes the request.
     - medium
     - The held address, write flag and data have no reset, so an access in flight completes with its own values.
     - runs ``mgmt_reset`` and ``mgmt_reset_phase`` (minimum reset in each cycle of a write and a read, from every quarter of the core clock)
   * - DR-12
     - The port clocks generated from ``u_pll/CLK_FWD`` have no master clock.
     - medium
     - ``core_clk_fwd`` is created on ``u_pll/CLK_FWD`` and both port clocks are generated from it.
     - ``signoff run --early`` in CI, timing in func
   * - DR-13
     - An M5 strap over a regfile that joins the grid only beyond the macro drops 17 to 140 mV.
     - high
     - A macro grid of M5 and M6 straps over every memory, tied to M7.
     - signoff ``ir`` with the activity of the gate-level workload, fed at the bumps. On the routed design of commit 34365cf with the bumps of commit 41aa222, the worst VDD point is 12.6 mV (1.80%) at ``u_member1/u_cal_table/u_macro`` and the worst VSS point 10.6 mV (1.51%) at ``u_member3/u_sub_table/u_macro``, both within the 2% limit. The figures are estimates on the abstract memory models, with the specification's macro power added to each macro's Liberty power. Sign-off's ``grid`` check passes on the macro straps.
   * - DR-14
     - An LVT tree reaches about 375 ps of insertion, and naming SLVT first puts every flop in SLVT.
     - high
     - SLVT clock buffers and muxes only, M5 clock wire RC, a 330 ps build target split by segment.
     - ``make check-clock`` (insertion, skew and Vt share at every corner)
   * - DR-15
     - One source point per bump overstates the drop at the bumps by a factor of about two.
     - medium
     - Each bump is several source points on the M9 straps under its pad. VDD and VSS bumps alternate along shared rows centred on the core, so both nets reach the north and south edges.
     - signoff ``ir`` with the bump sources of ``signoff/dinajpur_fxi.power.toml``, which ``make check-power-sources`` holds to the floorplan. In the run of DR-13: VDD 1.80%, VSS 1.51%, VDDA 0.105%, VSSA 0.120%. With the VSS rows half a pitch above the VDD rows, the top VSS row stood 37 um below the north edge and VSS reached 2.32%.
   * - DR-16
     - An outline taken before the scan swap ends near 60% at placement and the bands near 74% after repair.
     - medium
     - The outline is measured on the scan-swapped netlist, and the south strip is open to member 3.
     - ``make check-floorplan`` (utilization at placement), floorplan run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - After a slip of five blocks the framer places every overhead block five blocks late and never relocks. One flipped OMF bit during the multiframe search fixes a wrong frame number for good.
     - high
     - Block 0 is checked in every frame, two missed frames in a row drop lock, and OMF is checked in every frame under multiframe lock.
     - run ``multiframe`` (slip and relock, flipped OMF bit, missed frames)
   * - DR-18
     - A core reset during the return of a read clears the core's read data while the management side samples it, so zero is returned without ``reg_err``.
     - high
     - The core side's read data register has no reset and is loaded once for each accepted request.
     - runs ``core_reset``, ``core_reset_phase`` and ``lock_dip`` (read across a reset)
   * - DR-19
     - Two DELAY writes during one fill either lose entries or send unwritten ones.
     - medium
     - Each write is compared with the fill count and replaces any hold still pending.
     - run ``delay`` (0 to 100, then 50 before the line fills)
   * - DR-20
     - Two matching rules on one bit give different results in the model, the RTL and the user's mind.
     - medium
     - The highest-numbered matching rule whose mask covers a bit decides it.
     - run ``rules`` (overlapping overwrite and XOR rules)
   * - DR-21
     - In scan capture both domains run on ``test_clk`` through separate trees, so a direct flop-to-flop crossing can fail hold, while func and shift both sign off clean.
     - medium
     - A project hold check at both corners with ``test_mode`` = 1 and ``scan_en`` = 0 on the paths between the domains, and a hold repair stage against the capture constraints after the tree for the paths from the management registers (``flow/capture_hold.tcl``).
     - ``make check-capture``. Before the repair stage the CTS database failed on all 51 paths from the management tree to the core tree, by up to 97.0 ps at SS. After it the worst hold slack is +21.9 ps (FF) with estimated parasitics, and +27.7 ps (FF) and +91.2 ps (SS) on the routed design with its extracted SPEF.

After RTL freeze
----------------

One fault was found in the RTL of the freeze candidate. Its fix adds logic behind the delay line, so it is kept here with the others.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The delay line stores both slot tags of every entry, but nothing reads them, so the framer's slot counters and 10 bits of every memory word serve no function, and nothing shows that slots keep their order through the line.
     - medium
     - A slot check behind the delay line, in a register stage of its own off the data path, counts the sent entries that break the slot order in SLOT_BREAKS (Dinajpur-FXI specification, Data path, Slot check).
     - runs ``workload`` (no break in steady traffic) and ``delay`` (breaks after the DELAY decreases, at most one for each), ``registers`` (reset value, read only)

Found in verification after release 1.2
---------------------------------------

Four mutants survived the bench of release 1.2. Working out tests for them showed gaps in the specification, which are closed as follows. None of them changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The specification gives no range for PLL_DIV. The bench wrote 12, which runs the core at 784 ps, faster than the 941 ps that the block is timed for.
     - medium
     - PLL_DIV 1 to 10 is supported, 10 being the timed clock. The bench writes 8 and 1.
     - runs ``lock_dip`` (PLL_DIV 8) and ``low_divider`` (PLL_DIV 1)
   * - DR-24
     - A management reset returns PLL_DIV to 10, so at any other divider it also relocks the PLL and resets the core domain, while the interface said that a cut core access completes in the core.
     - medium
     - The interface gives the outcome for a management reset at another divider: the access is not acknowledged and the core registers return to their reset values.
     - run ``low_divider`` (a minimum management reset in each mgmt cycle of a core write and read at PLL_DIV 1)
   * - DR-25
     - At PLL_DIV 1 a management register read straight after a core access was answered after 10 cycles, against the 3 that the interface gives, because the bridge waits until the core has seen the last request fall.
     - low
     - The interface states that wait, up to 3 core cycles and 3 management cycles from the last answer.
     - run ``low_divider``, with the bench's allowance for that wait
   * - DR-26
     - ``reg_rdata`` is defined only with ``reg_ack``, so a fault that loads the returned data in a ``reg_err`` cycle passes every run.
     - low
     - The interface states that a mapped register's ``reg_err`` for a core that was not ready leaves ``reg_rdata`` unchanged.
     - the register port monitor in every run, which the cuts of ``core_reset``, ``lock_dip``, ``core_reset_phase`` and ``low_divider`` reach
   * - DR-27
     - Only a management reset shorter than its minimum brings an acknowledge with the old sequence tag, and the interface did not say what such a reset does, so no run reached the bridge's retry path or its tag check.
     - low
     - The interface gives the outcome of a short management reset as an error of the master: the next access is answered once with its own data.
     - run ``low_divider`` (management resets of one cycle in each mgmt cycle of a core write and read)

Release 1.4 review
------------------

The plan for the memory clock gates of release 1.4 (Dinajpur-FXI specification, Clocking, Memory clock gates) was reviewed before the change. Its two findings continue this table's numbering.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - An ``ICGx1`` in place of the buffer beside a regfile drives its 25 fF clock pin with 184 ps of delay and 357 ps of slew at SS (220 ps at TT). The macro pins then arrive near 397 ps against the 350 ps limit, skew reaches about 161 ps, the 60 ps clock-pin slew bar at TT is missed, and hold at the memory inputs at FF falls by about 55 ps.
     - high
     - Each memory gate hangs at the gate level of the tree, like the register gates, and drives its pin through one ``BUFx12f`` beside the pin. The gate-offset pass of the tree balances it with the registers (``flow/cts.tcl``, Memory clock gates and Gate offsets).
     - ``make check-clock`` and ``make check-final`` (insertion and skew over every sink, the 32 memory clock pins included, at SS and FF), signoff ``clocks`` (clock-pin slew at TT) and ``slack`` at every corner in both modes. In the release run of 48e0631: insertion 269.6 ps and skew 39.5 ps at SS, the memory clock pins 9.4 ps before the registers' mean, clock-pin slew 36.6 ps at TT, worst hold +5.3 ps at FF in func and +3.0 ps in shift
   * - DR-29
     - The plan took 73.5% as the share of cycles with a regfile access. The bench draws the two lanes independently at 73.5%, so either lane is valid in about 93% of traffic cycles, and member 0 runs at DELAY 0, so its read clocks never run. The saving is then about 35 mW (about 111 mW), not 40 mW (106 mW).
     - medium
     - The specification gives the enabled share and the saving per macro port, the estimate of about 111 mW, and the dependence of the 115 mW goal on member 0 at DELAY 0 in the bench.
     - signoff ``power`` on the workload, with the goal ``power_mw`` at most 115 in ``signoff/dinajpur_fxi.toml``, and the per-instance macro power in the release 1.4 record. The release run of 48e0631 read 100.7 mW, 71.0 mW of it in the macros

Release 1.5 review
------------------

The plan for spare cells and a metal-only ECO path of release 1.5 (Dinajpur-FXI specification, Floorplan, Spare cells, and Engineering changes) was reviewed before the change. Its six findings continue this table's numbering.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - A spare ``SDFH`` placed before global placement is taken by the scan stitch, which stops because its SE is on a tie net and not on ``scan_en``. With the stitch bypassed, the clock and capture-hold checks, which walk every register, fail on about 100 register clock pins with no clock. SDF cells are also on the flow's dont-use list.
     - high
     - No spare flop. An ECO that needs a new register needs a base-layer change, and the specification says so.
     - the floorplan check in CI (a spare register fails it, seen on ``make_bad_spares.tcl``), CI's flow through global placement with the spares in (16 scan chains), and ``make check-final`` on the release database
   * - DR-31
     - The ECO starts from a database that already holds the spares, and a metal-only ECO rewires a spare without moving it or changing its cell. ``base_layers`` compares cell and place only, so no spare shows as a change, and an exception for the spares would fail as one that matches no change.
     - medium
     - The ECO configuration keeps ``base_layers``, ``pins`` and ``outline`` with no exception, so a spare that moves or changes cell fails.
     - the metal-only ECO trial's sign-off run of ``signoff/dinajpur_fxi_eco.toml`` with its frozen check
   * - DR-32
     - The Closure record gives three trials of routing only the changed nets. A 112-buffer repair and a 1-buffer repair both stopped with DRT-1231 on scan pins of untouched nets, 28 um from any new cell, after each pass of the router had walked the whole die and left 913 to 985 markers. Keeping the router's patch shapes, the plan's only new point, is what the ECO stage already does.
     - high
     - The ECO route stays the full route from the kept guides. A changed-nets route is tried only with a new diagnosis of DRT-1231 and claimed only after a trial of its own that passes. The route time stays open.
     - the metal-only ECO trial's routing check and the ECO record's figure of nets rerouted
   * - DR-33
     - A grid that avoids macros, halos and pin channels leaves the regfile data pins 15 to 17 um from the nearest allowed point. The worst FF hold endpoint has been a regfile ``wdata_in`` pin, and a memory input takes two or three hold buffers, so about seven in eight pins would have no spare within 20 um. The one register-port repair on record took 112 buffers for 34 outputs, and the area within 20 um of those pins holds about three general groups, about 20 buffers.
     - high
     - Buffer-only groups at both ends of every regfile pin channel, and groups for a repair of the recorded size at the register port pins.
     - the floorplan check's count of free spare buffers within 20 um of every regfile input pin (at least 16) and of the register port pins (at least 112) on the placed database, seen to fail on ``make_bad_spares.tcl``, and the metal-only ECO trial
   * - DR-34
     - The ECO stage swaps a slew violator's driver to its SLVT twin in place, and its repair resizes cells. An RVT cell that becomes SLVT at the same place changes the threshold implant, so the frozen check reports it as gone and new, and no spare is SLVT. One added load on a long framer net is enough to trigger the swap, so the ECO would become a base-layer change without saying so.
     - high
     - In metal-only mode the ECO stage neither resizes nor swaps threshold. It repairs by buffering alone and stops with the cell and place where buffering cannot fix a violation.
     - the frozen check of the metal-only ECO trial (``base_layers``, no exception)
   * - DR-35
     - The group first listed holds 17 cells and about 1.84 um2, so 100 groups take 184 um2, 2.15% of the 8,547.7 um2 of standard cells, beyond the record's 2% band. Utilization rises by about 0.8 points, within the 3-point tolerance.
     - low
     - The specification gives the group's corrected size (16 cells with the tie, 1.47 um2), and ``runs/signoff.csv`` is renewed with ``--record`` at release.
     - the record check of the release run
