Hold buffers of the routed design
=================================

The routed design of commit 34365cf has 60,865 cells, and 7,545 of them are hold buffers (``hold*`` instances). The repair after the clock tree inserted 6,089 against the flow's SDC with a margin of 10 ps (``HOLD_SLACK_MARGIN``), the capture hold stage 1,193 against the capture constraints with a margin of 20 ps, and global routing 263. We classified them with ``scripts/hold_buffer_classes.tcl`` on ``6_final.odb`` and ``6_final.spef`` of that run, at SS and FF together, once under ``constraints/flow.sdc`` and once under ``constraints/capture.sdc``. A buffer belongs to the stage whose database first holds its name.

Every hold buffer is followed forward, through further hold buffers and through logic, to its timing endpoints. The worst hold path to each endpoint at each corner gives the start point, the hold buffers on the path, the delay they add, and the clock arrival at both ends. The endpoint pin and the start point give the class. A buffer on the worst paths of several classes counts once, in the first class of the table.

.. code-block:: none

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/hold_buffers/work NUM_CORES=2 run \
     RUN_SCRIPT=scripts/hold_buffer_classes.tcl RUN_LOG_NAME_STEM=flow \
     HOLD_ODB=.../6_final.odb HOLD_SPEF=.../6_final.spef HOLD_SDC=constraints/flow.sdc \
     HOLD_MARGIN=10 HOLD_UNCERTAINTY=8 HOLD_REPORT=build/hold_buffers/flow.rpt \
     HOLD_STAGES="cts .../4_1_cts.odb capture .../4_2_capture_hold.odb grt .../5_1_grt.odb"

   7545 hold buffers, 8822 endpoints, 223 buffers on no worst path

The capture run differs in ``HOLD_SDC=constraints/capture.sdc`` and ``HOLD_MARGIN=20``. Each session took about 3.5 minutes.

Classes
-------

Skew is the capture clock arrival minus the launch clock arrival on the sample path, at FF. Each sample is the endpoint of its class with the most hold buffers on its worst path.

.. list-table::
   :header-rows: 1

   * - class (SDC)
     - buffers
     - by stage (tree, capture, route)
     - sample: start, end
     - buffers on sample
     - sample skew (ps)
   * - scan hop QN to SI (flow)
     - 3,455
     - 3,243, 24, 188
     - ``u_member0/u_framer/tagged_payload[46]`` to ``second_entry[14]/SI``, under leaves ``clkbuf_leaf_127`` and ``u_block1_gate`` ``u_cell_leaf``
     - 4 (79.8 ps)
     - +32.1
   * - flop to memory input (flow)
     - 2,251
     - 1,569, 678, 4
     - ``u_member1/u_delay_line/read_address[4]`` to ``g_regfile[0]`` ``raddr_in[4]``
     - 5 (87.9 ps)
     - +21.6
   * - input port to D pin (flow)
     - 1,311
     - 1,239, 1, 71
     - ``rx_data[158]`` to ``u_member1/u_framer/receive_data[26]/D``
     - 3 (34.1 ps)
     - +153.3 (port at 0 ps)
   * - flop to D pin (flow)
     - 527
     - 38, 489, 0
     - ``u_member2/u_framer/entry_data[77]`` to ``u_member2/u_delay_line/bypass_first[73]/D``
     - 3 (59.5 ps)
     - +22.8
   * - mgmt to core crossing (capture)
     - 27
     - 0, 27, 0
     - ``u_reg_bridge/request`` to ``u_reg_bridge/u_request_sync/first_stage/D``
     - 2 (80.2 ps)
     - +70.0

The flow SDC gives the first four rows and leaves one buffer (on ``u_request_sync/first_stage/D``) without a hold check. The capture SDC accounts for that buffer and 26 more as crossings. Under the capture SDC the 1,193 buffers of the capture stage fall into 688 on memory inputs, 478 on core flop to D paths and 27 on crossings.

Memory inputs by pin: ``wdata_in`` 609 endpoints (1,488 buffers on their worst paths), ``wd_in`` 168 (393), ``raddr_in`` 84 (304), ``waddr_in`` 84 (205), and a few enables.

Causes
------

- Scan hops. Of the 11,405 flop to flop SI hops, 4,972 have both flops under one leaf buffer and none of them has a hold buffer. The other 6,433 cross leaves, and 3,245 of these carry all 3,603 hop buffers. The chains are ordered in the snake of ``flow/scan_stitch.tcl`` at global placement, before the tree exists, so the order ignores the leaves. A buffered cross-leaf hop sees +23 ps of skew on average (capture later), which a bare QN to SI wire cannot cover.
- Memory inputs. The macros need 50 ps of hold at every corner (55 ps with the 10% check derate), and the check adds 8 ps of uncertainty and the 10 ps margin. A flop's clock to QN delay is about 31 ps at FF, so almost every memory input needs two or three buffers whatever the skew. The memory clock buffer also lands about 22 to 29 ps after the flops of the same region, which adds to the need.
- Input ports. ``rx_data`` and ``rx_valid`` have a minimum input delay of 0 ps against an ideal launch, while the capture flops see about 150 ps of insertion, so the receive flops need the input buffer, the wire and one to three hold buffers.
- Capture margin. The capture stage repairs every hold path under the capture constraints to 20 ps, not only the crossings that it exists for. Core to core and core to memory paths have the same tree skew in capture as in function, so its 1,166 buffers on core paths only lift slack from the flow's 10 ps margin to 20 ps. It also inserted ``HB4xp67_ASAP7_75t_R`` (all 1,193), which ``DONT_USE_CELLS`` excludes (``*xp*``), because ``flow/capture_hold.tcl`` loads the design without the dont-use list.
- Margin and granularity. The mean slack of buffered endpoints is 17 to 20 ps against a 10 ps margin, since one ``BUFx2`` adds 10 to 20 ps at FF. The routed design has an estimated 1,222 buffers more than its own margin needs (624 under the capture margin). Part of this comes from the tree stage's repair, which stayed at -9.26 ps on ``u_member1/.../g_regfile[2]/wdata_in[27]`` for 386 passes while it added buffers elsewhere.

Proposed fixes
--------------

Each estimate takes the slack without the buffers on a path and counts the buffers (at the mean delay of the ones now there) that bring it back to the margin, at the worse corner. A buffer stays where any endpoint keeps it. Removing buffers changes loads and placement, so the figures are estimates to within about a buffer a chain and must be confirmed by a flow run.

.. list-table::
   :header-rows: 1

   * - fix
     - buffers removed (estimate)
   * - Re-order each chain after the tree so that each hop stays under one leaf (leaf-ordered segments joined at the few leaf crossings that are left), then re-stitch before the post-tree repair
     - 3,408
   * - Limit the capture stage to the crossings (``-from``/``-to`` the management tree, or the capture SDC's hold checks only there) at the flow's margin, and give it the dont-use list
     - about 1,166
   * - Hang each memory clock buffer one stage above the leaves, so that the memory is clocked 20 to 30 ps early (this also gives time to the memory to CRC to transmit path, and takes it from the flop to memory setup paths)
     - 217 at zero skew, more if clocked early
   * - Lower ``HOLD_SLACK_MARGIN`` from 10 ps to 0 ps (upper bound, the 8 ps uncertainty still applies)
     - 4,933
   * - A minimum receive input delay from the PCS neighbour's own hold budget instead of 0 ps
     - up to 1,311, not estimated

The margin figure is an upper bound. The margin covers the change from placement estimates to extracted wires, and the ECO does not yet repair hold safely (its incremental routing broke 104 nets in its only trial), so we would lower it only with the ECO's hold repair working. The chain re-order acts at the cause of the largest class and needs no change to any limit.

Not checked
-----------

- The shift SDC was not read. Shift hops use the same tree behind ``test_clk``, and the flow SDC times them on the core clock, so the scan hop classes should hold there too.
- No flow run was made with any of the fixes. The figures above are estimates from one routed database.
- Memory timing rests on the abstract memory models, so the memory input figures are estimates.
