Release 1.5
===========

Release 1.5 puts spare cells into the base layers and gives the ECO stage a metal-only mode. It also gives the bench a check of the 32 memory clock gates. The RTL, pins, outline, power grid and clock tree do not change. The release is not signed off yet: its release run, ``make signoff`` in a clean checkout of 6c01a05, was started at 17:00 UTC and had not ended when this record was written. Release 1.4 (2e7808d) stays the signed-off release until then.

What changed since release 1.4
------------------------------

- ``flow/spares.tcl`` inserts 131 spare groups before global placement, fixed and don't-touch (99bf6e8): 99 general groups on a grid, 8 buffers at each end of every regfile pin channel and 8 groups of 14 buffers at the register port pins, 1,920 cells and 169.3 um2 in all (Dinajpur-FXI specification, Floorplan, Spare cells). The floorplan check holds them to the specification and fails on a bad database (``make_bad_spares.tcl``).
- The project's own RTL build of the bench checks every gated memory clock against its macro's enable and ``scan_en``, and fails on a read gate held open (9e77487). Sign-off's bench may not look inside the design, so it does not carry the check (doc/verification.rst, Memory clock check).
- The ECO stage has a metal-only mode, its own sign-off configuration ``signoff/dinajpur_fxi_eco.toml`` and the trial target ``make eco-metal`` (8e19596). The base configuration's shared settings moved into ``signoff/dinajpur_fxi.common.toml``, which both include.
- Two fixes came from the candidate run below. The ECO stage keeps the routing when its repair changes no net (32325db), and the flow's SDC sets ``test_mode`` free so that its port wire is buffered (6c01a05).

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

``make signoff THREADS=8 FLOW_THREADS=8`` in a clean checkout of 6c01a05 started at 17:00 UTC. Placement gave ``test_mode`` its port buffer (590 input buffers, 589 before). At global route there was no overflow, and the flow's SDC read +101.4 ps of setup at SS and +10.0 ps of hold at FF, the worst setup path again from the core reset, now to a framer register of member 3. Detailed routing started at 17:33 UTC. Its result, the renewed record and the before-and-after table against release 1.4 are not in this record yet.

CI passed in fresh clones of 8e19596 (970 s) and of 80d25c2 (1,162 s), both with ``env -u HOME THREADS=3 FLOW_THREADS=4 .ci/run`` beside a release run:

.. code-block:: text

   MEMORY CLOCKS PASS
   ci: the function side ended with status 0 after 646 s
   flow-check-negative: the floorplan check rejected the bad databases
   cts-check-negative: the CTS stage stopped on the memory clock pin without its gate
   ci: the flow side ended with status 0 after 1162 s

Metal-only ECO
--------------

The trial of the metal-only path on the release database has not run, since that database does not exist yet. The mode was tried on a scratch copy of release 1.4's final database, into which a scratch script (not committed) put spare groups in place of fill on the same grid. At a hold request of 10 ps the repair added 64 ``BUFx2_ASAP7_75t_R`` for 64 endpoints, 29 of them at the receive inputs on the west edge, and every one was mapped onto a spare: 50 onto ``BUFx2_ASAP7_75t_R``, 5 onto ``BUFx4f_ASAP7_75t_R`` and 9 onto ``BUFx2_ASAP7_75t_L``, at 8.6 um on average and 19.1 um at most. The routing was left out.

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
