Test
====

Dinajpur-FXI has full scan in 16 chains. Every functional flop becomes an ``SDFHx1`` in the flow, with SE on ``scan_en``, and the chains run from ``scan_in[k]`` to ``scan_out[k]`` on the north edge. In shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clock muxes select ``test_clk`` and every ``fxi_clock_gate`` passes the clock, because its SE pin is ``scan_en``. The memories and the PLL are not in the chains.

Scan chains
-----------

The flow swaps the flops after the floorplan and stitches them after global placement (``flow/scan_stitch.tcl`` in ``POST_GLOBAL_PLACE_TCL``). The hook of the placement without pins would see an unplaced design, since the pins are placed with the floorplan and the flow then skips that step. Repair, detailed placement, the clock tree and hold repair all run on the stitched netlist, so shift paths get the same hold repair as functional ones.

Placement buffers the ports before the chains exist, and it leaves most ``scan_out`` pins without a buffer. The stitch therefore adds a port buffer (``FXI_SCAN_PORT_BUFFER``, ``BUFx2_ASAP7_75t_L``) in the top row below every ``scan_in`` pin and every ``scan_out`` pin left without one, and the last flop of each chain drives its ``scan_out`` buffer. The functional SDC holds ``scan_in`` by case analysis, which would leave the first hop of each chain without hold repair. ``constraints/flow.sdc`` therefore times ``scan_in`` against ``core_clk`` in the flow, with a minimum input delay of 0 at the mean register arrival as in shift mode. The maximum is 0 as well, because the 10 ns shift setup needs no repair and is judged at sign-off.

Chain ``k`` fills a vertical strip of the core near its pin pair, which sits at the centre of the ``k``-th sixteenth of the width. The core flops are dealt west to east into the strips, each strip taking its chain's share. A chain goes south down the west half of its strip and north up the east half, so it starts and ends close to its pins. Each half is taken in bands of eight rows, alternately west to east and east to west. The chains are balanced to one flop: with N flops, N mod 16 chains hold one flop more than the others.

ASAP7's ``SDFHx1`` has only a QN output, so every flop inverts. A chain of L flops returns at ``scan_out`` the bit that entered L - 1 cycles before, inverted when L is odd.

Clock domains and lockup latch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch script finds each flop's domain by following the outputs of ``u_core_clk_mux`` and ``u_mgmt_clk_mux`` through buffers and clock gates, and stops on a flop that neither reaches. The management flops close the chain whose pins lie nearest to their centre, and the next chains if they do not fit in one. Such a chain runs south down its whole strip, passes a lockup latch and then climbs through the register block. The latch (``DLLx1``, open while its clock is low) takes the clock of the last core flop and holds that flop's bit for half a cycle, so the skew between the two trees in shift mode cannot cause a hold failure. The chains never pass from the management tree back to the core tree. The latch (``scan_lockup_*``) must stand among the allowed latches of the sign-off configuration.

Synchronizers
~~~~~~~~~~~~~

Each synchronizer's first stage is followed in its chain by its own second stage, so the first stage feeds nothing but the next flop of its synchronizer. A first stage never opens a chain or follows the lockup latch, because its SI would then come from a port or from the other tree. The scan swap marks the first stages, and the stitch script fails if a chain would end on one.

The reset synchronizers (``u_core_reset_sync``, ``u_mgmt_reset_sync``) and the lock synchronizers are in the chains. Every flop has a synchronous reset, so a shifted value on a reset line reaches only D inputs and clock gate enables, which shift mode overrides. Keeping them in the chains lets capture set the reset and observe the reset stretch counter.

Order by clock leaf
~~~~~~~~~~~~~~~~~~~

The stitch orders the chains by location before the clock tree exists, so about half of the hops join flops under different leaf buffers, and the skew between leaves then costs hold buffers on SI. After the tree and before the post-tree hold repair, ``flow/scan_reorder.tcl`` (sourced by ``flow/post_cts.tcl``) regroups each chain segment by the leaf buffer that clocks its flops. A chain has one segment, or two when it passes the lockup latch (core, then management). Within a segment the leaves follow in the order in which the chain first reaches them, and the flops of one leaf keep their placed order. A synchronizer's two stages move as one unit, and a single flop opens each segment, so no first stage takes SI from a port or the latch. Each chain keeps its flops and its pins. The latch is moved beside the last core flop and takes that flop's clock. Hop buffers that placement inserted and that lose their load are removed. The script writes the new order to ``4_scan_chains.tsv``.

The port buffers, the ``scan_in`` timing, the regrouping and the limited capture stage (Capture hold across the clock trees) were tried together on the RTL of commit 34365cf through global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - scan hops across clock leaves
     - 6,361
     - 1,622
   * - hold buffers, repair after the tree
     - 6,192
     - 3,527
   * - hold buffers, capture stage
     - 1,344
     - 183
   * - hold buffers, global routing
     - 319
     - 213
   * - global routing overflow
     - 0
     - 0
   * - wirelength after global routing (mm)
     - 458.7
     - 474.8

The worst ``scan_in`` to SI hold in shift came to +23.6 ps at SS in the trial, where sign-off had found -82.7 ps on the routed design of the first full pass. These are placement and global routing estimates. No routed database has the new order yet.

Chains of the flow of commit 34365cf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``3_scan_chains.rpt`` of that flow (11,422 flops, 152 of them on the management clock), before the regrouping, which changes the order but not the length of a chain. The wire column is the Manhattan sum of the hops at the stitch, pins included.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - management flops
     - lockup latch
     - wire (um)
   * - 0 to 8, 10 to 13
     - 714
     - 0
     - none
     - 1,020 to 1,250
   * - 9
     - 714
     - 152
     - ``scan_lockup_9``
     - 1,256
   * - 14, 15
     - 713
     - 0
     - none
     - 987 to 1,214

The flow writes ``3_scan_chains.rpt`` (length, first and last flop, latch for each chain) and ``3_scan_chains.tsv`` (every element in shift order) at the stitch, and ``4_scan_chains.tsv`` in the same format after the regrouping, to its reports folder.

Shift simulation
----------------

``scripts/scan_shift_sim.py`` writes the netlist of a database with OpenROAD (by default the newest of the flow's final, routed, clock tree and placed databases), simulates it with Icarus on the kit's cell models, and shifts a random pattern through all 16 chains at once for twice the longest chain plus 64 cycles. It checks every ``scan_out`` bit after the chain has filled, inversions included, and prints one line for each chain. A broken chain fails the script, and the line says which shift length, if any, the output follows instead. A missing file, a failed export or compile, an unparsed line or a run that stops early also fails it.

.. code-block:: text

   scripts/scan_shift_sim.py [--odb DB | --netlist FILE] [--chains TSV] [--work DIR]

``--chains`` defaults to ``3_scan_chains.tsv``, the order at the stitch. A database from the clock tree stage on must be given ``4_scan_chains.tsv``.

The kit has RVT models only, so the script makes renamed copies for the LVT and SLVT cells in its work folder (``build/scan/shift`` by default). In those copies the flop and latch outputs get a delay of 10 ps. Without it the zero-delay clock tree lets a flop behind more buffer levels take its neighbour's new value at the same edge.

``tests/cases/scan/broken_chain.py`` swaps the SI nets of two neighbouring flops of chain 3 in a copy of the exported netlist and runs the simulation on it. It passes when the simulation fails on chain 3 alone.

Four-state simulation
---------------------

``scripts/xcheck_sim.sh`` runs the RTL with the memory and PLL views in Icarus, with the kit models of the cells that the RTL instantiates. Both resets are asserted from the start. The management reset ends at 40 ns, the PLL locks about 32 reference cycles later, and the core reset ends at 600 ns. From then on every output (``tx_valid``, ``tx_data``, ``reg_ack``, ``reg_err``, ``reg_rdata``, both forwarded clocks and ``scan_out``) is checked for X and Z at each change and each ``mgmt_clk`` edge, through management and core register accesses and 64 cycles of random traffic at zero delay. Every one of these outputs has a reset value in the specification. The script fails on an unknown value, a wrong read, a compile failure or a run that does not reach its end.

``tests/cases/xcheck/unreset_tx_valid.sh`` removes the reset of the transmit valid register in a copy of ``fxi_corrupt.sv`` and expects the run to fail on ``tx_valid``.

Capture hold across the clock trees
-----------------------------------

In capture (``test_mode`` = 1, ``scan_en`` = 0) both clock muxes pass ``test_clk``, so the core tree and the management tree run on one clock and every path between them is an ordinary single-cycle path. Functional mode gives these paths no hold check, because core_clk and mgmt_clk are asynchronous there, and shift mode times only the SI paths. The flow's hold repair therefore never sees them. The management tree is far shorter than the core tree, so a path from a management flop to a core flop must carry enough delay to cover the difference in insertion.

``scripts/check_capture_hold.tcl`` runs in one openroad session for one corner (``CHECK_CORNER`` slow or fast, with only that corner's libraries) on ``CHECK_ODB``. It reads ``CHECK_SPEF`` when given, and otherwise estimates parasitics from placement with the M5 clock wire RC. It reads ``CAPTURE_SDC`` (``constraints/capture.sdc``) as after the tree, so the clocks are propagated. The check:

- walks each tree from its mux output (``u_core_clk_mux``, ``u_mgmt_clk_mux``) through buffers, inverters and clock gates, and takes the registers, clock gates and memories that it reaches as the sinks of that tree;
- stops if the SDC creates any clock but ``test_clk``, if ``test_clk`` misses either mux output, if a tree has fewer sinks than expected or if a sink lies on both trees;
- fails if a clocked register lies on neither tree, or if a register other than the PLL has no clock (the tester holds ``ref_clk`` low in every test mode);
- reports the worst hold and setup path to every endpoint in one tree from start points in the other, in both directions, with the ten worst of each and the full report of the worst hold path;
- fails on a negative hold or setup slack, and on a direction in which no timed path is found.

It exits with 1 when a check fails and with 2 when it cannot finish (a missing setting or file, or unannotated drivers with a SPEF).

``constraints/capture.sdc`` is the project's own and is not a sign-off mode. It creates ``test_clk`` at 10 ns with the uncertainty and derates of the other modes, and sets ``test_mode`` = 1, ``scan_en`` = 0 and ``ref_clk`` = 0 by case analysis. Its one exception is a false path to every SI pin, because the kit times SI against CLK whatever the level of SE, while with ``scan_en`` = 0 the flops never sample it.

The first CTS database, before any repair for capture and with parasitics estimated from placement, failed on all 51 paths from the management tree to the core tree, by up to 97.0 ps at SS and 72.7 ps at FF. Every one ran inside ``u_reg_bridge``, from a management flop (the request, the held address and write data) to the core side (the first stage of ``u_request_sync`` and the command registers). The launch clock reached the management flop at 191.7 ps and the capture clock the core flop at 354.0 ps, while the data took one flop and one inverter. Delaying the whole management tree instead would break the other direction, since the hold window it leaves at FF is a few picoseconds wide.

The flow therefore repairs hold against ``constraints/capture.sdc`` in a stage of its own after the tree (``flow/capture_hold.tcl``, margin ``FXI_CAPTURE_HOLD_MARGIN`` of 20 ps), before global routing. Function gives these paths a 941 ps bound with no hold check, so the added delay costs nothing there. The stage loads the flow's dont-use list and repairs only the paths that start at a register below ``u_mgmt_clk_mux``. Hold from the core clock pins and from the inputs is set false in its session, because those paths were repaired at the flow's 10 ps margin after the tree, and below the muxes capture clocks them exactly as function does. Repairing them again at 20 ps only added buffers (about 1,500 core endpoints lifted from 10 to 20 ps in the first version of the stage). The core to management direction needs no repair, because the management tree is the earlier one. In the trial above the stage inserted 183 buffers at 51 endpoints.

The figures below come from the first version of the stage, which repaired every capture path, on its CTS database with parasitics estimated from placement. The limited stage has not yet been through the check.

.. list-table::
   :header-rows: 1

   * - corner
     - direction
     - endpoints
     - worst hold slack (ps)
     - worst setup slack (ps)
   * - SS
     - management to core
     - 51
     - +86.4
     - +9,597.1
   * - SS
     - core to management
     - 39
     - +131.6
     - +9,475.4
   * - FF
     - management to core
     - 51
     - +21.9
     - +9,797.3
   * - FF
     - core to management
     - 39
     - +65.6
     - +9,681.5

``tests/cases/capture/make_late_capture.tcl`` puts sixteen ``BUFx2`` (RVT) in front of the clock pin of the first stage of ``u_acknowledge_sync``, a management flop that captures from the core tree. ``make check-capture-negative`` runs the check on that database at SS, with estimated parasitics since no SPEF covers the new nets, and expects it to fail on the core to management direction at that flop. On the CTS database it printed:

.. code-block:: text

   FAIL: hold slack -236.2 ps from the core tree to the mgmt tree, negative at 1 of 39 endpoints

Final checks
------------

``make check-final`` (``flow/checks.mk``) runs the project's checks on the routed database one after another, and fails if any of them failed:

- ``scripts/check_floorplan.tcl`` on ``6_final.odb``, which among its parts measures every drawn wire segment, router patch and strap on M2 to M7 against the width table of the kit's technology LEF;
- ``scripts/check_clock.tcl`` at SS and FF with ``6_final.spef``;
- ``scripts/check_capture_hold.tcl`` at SS and FF with ``6_final.spef``;
- ``scripts/scan_shift_sim.py`` on the netlist that it writes from ``6_final.odb``, with the chain order of ``4_scan_chains.tsv`` (``SCAN_CHAINS``);
- ``scripts/xcheck_sim.sh``.

It also runs the bad-input cases that the checks must reject: the PLL ring crossed by a foreign wire (``check-ring-negative``), a signal wire on M8 (``check-layer-negative``), the clock trunk's rule set to twice the minimum width on M6 and M7, the width that the kit's deck forbids (``check-width-negative``, ``tests/cases/floorplan/make_wide_trunk.tcl``), a late capture clock (``check-capture-negative``), and a design-wide slew limit of 225 ps, under which the ECO stage must list the nets that its Vt swaps leave over the limit and split each of them, in a flow variant of its own that stops before routing (``check-eco-slew-negative``, ``tests/cases/eco/tight_slew.sdc``). The openroad checks log to the flow's log folder under the database name (for example ``6_final_check_capture_slow.log``), and the two simulations to ``build/checks``. ``CHECK_ODB`` and ``CHECK_SPEF`` select another database, and an empty ``CHECK_SPEF`` estimates parasitics from placement. The openroad sessions take ``CHECK_THREADS`` threads (4).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - time
   * - stitching
     - global placement of an earlier netlist (13,742 flops)
     - 16 chains of 858 and 859 flops, 1 lockup latch
     - under 1 s
   * - shift simulation
     - placed database after repair and detailed placement (64,187 cells and 21 macros)
     - every chain passes
     - 6.4 min (10 s compile, 372 s run)
   * - shift simulation, broken chain
     - the same netlist with two SI nets swapped in chain 3
     - fails on chain 3 alone
     -
   * - four-state simulation
     - RTL
     - passes
     - 1 s
   * - four-state simulation, unreset ``tx_valid``
     - patched RTL copy
     - fails on ``tx_valid``
     - 1 s
   * - shift simulation
     - first CTS database (59,450 standard cells and 21 macros)
     - compile fails, ``fwd_clk_pcs`` has two drivers in the written netlist
     - 7 s
   * - shift simulation
     - CTS database after the forwarded clock fix (60,601 standard cells)
     - SCAN PASS, 16 chains, 11,422 flops
     - about 4 min
   * - capture hold, SS and FF
     - first CTS database, estimated parasitics
     - fails, 51 paths from the management tree to the core tree below zero
     - 35 s for both corners
   * - capture hold, SS and FF
     - CTS database after the capture hold stage, estimated parasitics
     - passes, worst hold +21.9 ps (FF, management to core)
     - 35 s for both corners
   * - capture hold, late capture clock
     - the same database with 16 buffers on one management clock pin
     - fails from the core tree to the management tree at that flop
     - 20 s
   * - final checks
     - routed design of commit 34365cf, extracted SPEF
     - clock tree, capture hold, shift and four-state pass; the floorplan check fails where it reads routed wires (below)
     - about 10 min
   * - capture hold, SS and FF
     - routed design, extracted SPEF
     - passes, worst hold +27.7 ps (FF, management to core)
     - 40 s
   * - shift simulation
     - final netlist of the routed design
     - SCAN PASS, 16 chains, 11,422 flops
     - about 4 min

On the routed database this OpenROAD returns a wire's box as an optional that Tcl cannot read, and ``dbWire getShape`` takes other arguments than the check gives it. The floorplan check therefore fails on the PLL ring wiring and on the signal layer scan, with the cause in the message, and runs its other parts. Sign-off's routing check holds signals to M7; the PLL ring wiring stays unchecked.

The first CTS database stopped the shift simulation at compile. The clock tree stage had moved the ``fwd_clk_pcs`` port onto the net of its last repeater and left the net name ``fwd_clk_pcs`` on the net that the port buffer drives, so the written netlist drove the port name twice. The stage now keeps the port on its own net and moves the buffer to the start of the repeater chain. The rows before the final checks ran on CTS databases. A Verilator build of the same netlist took 25 minutes before it could run, so the script uses Icarus.
