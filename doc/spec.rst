Dinajpur-FXI specification
==========================

Dinajpur-FXI sits between the PCS and the analyzer of one tester port. It takes a FlexE group of four 100GBASE-R member PHYs as 66b blocks, delays each member by its own number of block pairs, rewrites chosen overhead fields, and returns the group at line rate. It is one flat block in ASAP7 with 12 two-port regfiles, 8 single-port tables and a PLL hard macro. The ports, register map and access rules are in the interface notes (Dinajpur-FXI interface, all sections).

Data path
---------

Each member is an ``fxi_member`` instance (``u_member0`` to ``u_member3``). Members share nothing in the data path, so calendar slots never move between members. Each member receives two 66b blocks per core cycle with a valid per block, and sends two with the same format.

Block format
~~~~~~~~~~~~

A 66b block occupies 66 bus bits. Bits [1:0] are the sync header and bits [65:2] the payload. Payload bit ``i`` is bus bit ``i + 2``, and payload bit 0 is the first transmitted. Bus value ``2'b10`` in bits [1:0] marks a data block (header 01 in transmission order) and ``2'b01`` a control block (header 10). Every field below is given as payload bits.

Lane 0 carries the earlier block of a pair. Block positions count valid blocks only, lane 0 before lane 1 within a cycle.

Overhead frame
~~~~~~~~~~~~~~

The member carries one overhead block after every ``20 x S`` data blocks, where ``S`` is the spacing register (calendar repetitions between overhead blocks, 1023 on a real link). Eight overhead blocks form an overhead frame of ``8 x (20 x S + 1)`` blocks, and 32 frames form a multiframe. The data block ``k`` after an overhead block (``k`` from 0) carries calendar slot ``k mod 20``.

.. list-table:: Overhead blocks used by the unit
   :header-rows: 1

   * - block
     - sync
     - payload fields
   * - 0
     - control
     - [7:0] block type 0x4B, [8] C, [9] OMF, [10] RPF, [11] reserved, [31:12] group number, [35:32] O code 0x5, [63:36] reserved
   * - 1
     - data
     - [7:0] PHY map byte, [15:8] PHY number, [31:16] calendar A client, [47:32] calendar B client, [63:48] reserved
   * - 2
     - data
     - [47:0] management channel, [63:48] CRC-16
   * - 3 to 7
     - data
     - management channel, passed without decoding

OMF is 0 in frames 0 to 15 and 1 in frames 16 to 31. Frame ``f`` carries PHY map bits [8f+7:8f] of the 256-bit map and the calendar A and B clients of slot ``f``. Frames 20 to 31 carry calendar fields too, and they are decoded like the others.

Only block 0 carries a pattern that can be found. The pattern is a control header, block type 0x4B and O code 0x5. Reserved bits are not examined.

CRC-16
~~~~~~

The CRC covers 176 payload bits in transmission order: bits 0 to 63 of block 0, bits 0 to 63 of block 1 and bits 0 to 47 of block 2. The generator is x^16 + x^15 + x^2 + 1 (0x8005), the register starts at 0, and each bit ``b`` is taken as follows.

.. code-block:: text

   feedback = b ^ crc[15]
   crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000)

After the last bit, ``crc[i]`` is the expected value of block 2 payload bit ``48 + i``.

Framer
~~~~~~

The framer (``fxi_framer``) examines every valid block.

- Search. A block with the pattern becomes the candidate block 0 and the count starts at it. Patterns seen before the count reaches one frame are ignored.
- Confirm. The block exactly ``8 x (20 x S + 1)`` blocks after the candidate must carry the pattern. If it does, frame lock is set and that block is block 0 of a frame. If it does not, the search starts again from the next block.
- Locked. Blocks 1 to 7 and the data blocks are placed by count. At each block 0 position the pattern is checked. A frame whose block 0 lacks the pattern is a missed frame, and none of its eight overhead blocks is tagged. Two missed frames in a row drop frame lock, increment LOCK_LOSSES and restart the search from the next block.
- SPACING write. Under frame lock the frame in flight keeps its spacing and its tags. At the next block 0 position frame and multiframe lock drop, that block passes untagged, and the search restarts at that block with the new spacing, so a pattern there is the new candidate. Without frame lock a write restarts the search at once. Neither counts a lock loss. A second write before the drop changes only the spacing that the search then uses.

Multiframe lock starts when frame lock is set. The OMF bit of the confirming block is the reference. At each later block 0 that has the pattern:

- without multiframe lock, an OMF different from the reference sets multiframe lock, and this frame is frame 0 (OMF = 0) or frame 16 (OMF = 1);
- with multiframe lock, the frame number has advanced by one (modulo 32) at every block 0 position, missed frames included, and OMF must equal 1 exactly when the frame number is 16 or more. A wrong OMF drops multiframe lock, the frame is not tagged, and its OMF becomes the new reference.

Loss of frame lock also drops multiframe lock. Unused register bits read as zero, and the data of an invalid lane passes unchanged. A single OMF error during the search therefore gives a false multiframe lock that the next frame removes.

Tags
~~~~

A block is tagged as overhead, with its block number (0 to 7) and frame number (0 to 31), when frame lock and multiframe lock hold and its frame is not a missed one. A frame in which multiframe lock is set at block 0 is tagged from block 0 on. Before multiframe lock no block is tagged, the skew monitor captures nothing and the decoded table is not written. A data block carries its slot tag (0 to 19) while frame lock holds, and 31 otherwise. Overhead blocks carry slot tag 31.

Decoding
~~~~~~~~

From tagged blocks the framer takes the C and RPF bits and group number (block 0), the PHY number and PHY map byte (block 1), and writes two entries of the decoded calendar table at block 1 of frame ``f``: entry ``2f`` for calendar A and ``2f + 1`` for calendar B. Each entry is ``{4'b0000, PHY map byte, client}`` (28 bits). At block 2 of a tagged frame the framer compares the CRC field with the CRC of the received bits and counts a difference in CRC_ERRORS. C, RPF, GROUP, PHY_NUMBER, PHY_MAP, the decoded calendar table and MF_TIME keep their last values through a loss of frame or multiframe lock and a SPACING write. Only the core reset clears them, and it does not clear the table.

Delay line
~~~~~~~~~~

The delay line (``fxi_delay_line``) holds entries of one cycle each. An entry is written in every cycle with at least one valid block and contains both blocks, both valids, both slot tags and, per lane, the overhead flag with block and frame numbers (162 of 192 bits in three ``fakeregfile_128x64``). The memory has 128 entries and the delay ``d`` is 0 to 127.

The line keeps a fill count ``F``, the number of written entries not yet read. In each cycle with a write:

- if ``F = d``, the entry written ``d`` entries earlier is read at the same clock edge and sent, so ``F`` stays at ``d``;
- if ``F < d``, nothing is sent and ``F`` grows by one.

With ``d = 0`` and ``F = 0`` the entry takes a bypass copy of equal latency instead of the memory. Cycles without a write send nothing. A cycle that sends nothing, with or without a write, has ``tx_valid`` and ``tx_data`` at 0. A sent entry carries both blocks as received, an invalid one included. When DELAY is written with a value below ``F``, the ``F - d`` oldest entries are dropped at once and ``F`` becomes ``d``. A value above ``F`` needs no action, because entries then accumulate until ``F = d``. The new value is always compared with ``F`` and never with the old setting, so a second write during a fill replaces the first. After reset ``F = 0``, so the output stays invalid until ``d`` entries have been written, and an entry that was never written is never read.

Slot check
~~~~~~~~~~

Each member checks that calendar slots keep their order through the delay line. We examine the sent entries in order, lane 0 before lane 1, and skip invalid lanes. The check holds an expected slot, which is 0 after the core reset.

- A valid block with slot tag 31 carries no slot and sets the expected slot to 0.
- A valid block with slot tag ``s`` is a break when ``s`` differs from the expected slot. It sets the expected slot to ``s + 1``, or to 0 when ``s`` is 19 or more.

An entry that holds a break adds 1 to SLOT_BREAKS, which saturates at 0xFFFF, so a reading of 0 always means that no break was seen. The count is made two cycles after the entry reaches the read register, before its blocks reach the transmit port.

The framer gives slot 0 to the first data block after each overhead block and after frame lock is set, and it tags slot 31 from the moment lock drops, which for a SPACING write under frame lock is the next block 0 position. Lock, lock loss, SPACING writes and the core reset therefore give no break, and neither does a DELAY increase, because no entry is lost and no unwritten entry is sent. A DELAY decrease drops ``F - d`` entries at once. The first slotted block sent after the drop is then a break, unless it happens to carry the expected slot or an unslotted block comes first. A decrease thus counts 0 or 1.

The slot tags and valids are taken into registers of their own beside the read registers, from the memory word and the bypass copy, so the check puts no load on the path into the corruption engine.

Corruption engine
~~~~~~~~~~~~~~~~~

The engine (``fxi_corrupt``, rules in ``fxi_rule_bank``) holds ``RULES_PER_MEMBER`` rules (planned 8, allowed 4 to 12). A rule has an enable, a frame position (0 to 31, or any frame), a block position (0 to 7), an operation (overwrite or XOR), a 64-bit mask and a 64-bit value over the payload, a bad-CRC flag and a substitute flag. The substitute flag is stored only on a rule for block 1.

Prediction. After each tagged overhead block (``b``, ``f``) the engine predicts the next one as (``b + 1``, ``f``), or (0, ``f + 1`` modulo 32) after block 7. A tagged block equal to the prediction follows the one before it, and is expected. Any other tagged block passes unchanged apart from its CRC field (see CRC), is counted in MISMATCHES, and the prediction restarts from it. After reset there is no prediction, so the first tagged block is always counted. A loss of lock and a SPACING write leave the prediction as it is, so the first tagged block after a relock is compared with it. Data blocks pass unchanged. A tagged block that reaches the engine fewer than 8 core cycles after the previous tagged block also passes unchanged and is counted, because its fold is not ready, although it still follows when it equals the prediction. With S of 2 or more, overhead blocks in traffic are at least 20 cycles apart, so this happens only after a DELAY decrease.

Fold. A rule matches the predicted block when it is enabled, its block position equals ``b`` and its frame position is ``f`` or any. For each payload bit, the highest-numbered matching rule whose mask covers the bit decides it: an overwrite rule sends its value bit, an XOR rule sends the input bit XOR its value bit. Bits that no matching rule covers pass unchanged. The sync header is never changed. The fold is made before the expected block arrives, as a force mask, a force value and an XOR mask.

Substitute calendar. A matching rule with the substitute flag also covers payload bits [47:16] of block 1 as an overwrite, with the client field of substitute table entry ``2f`` in bits [31:16] and of entry ``2f + 1`` in bits [47:32], in its own priority place. Within bits [47:16] the substitute rule overwrites with the table clients whatever its own mask, value or operation say, and a higher-numbered matching rule still overrides it. The engine reads entry ``2f`` and then ``2f + 1`` in the two cycles after block 0 of frame ``f`` passes the engine.

CRC. The engine computes the CRC of the sent bits of blocks 0 to 2 of a frame. It starts at every tagged block 0, goes on at a tagged block 1 that follows it, and ends at a tagged block 2 that follows that block 1, whether or not these blocks are expected. A frame is touched when a rule matched its block 0, 1 or 2 as an expected block, and marked bad when such a rule has the bad-CRC flag. At that block 2 of a touched frame the CRC field is replaced by the computed CRC, inverted in every bit if the frame is marked bad, so a frame that a rule changed leaves with a CRC over the blocks that were sent, unless a DELAY decrease dropped its block 0 or 1. Blocks 0 to 2 of a frame are tagged together or not at all, because lock drops only at a block 0 position. Rule bits over the CRC field have no effect in that case. In a frame that no rule touched, the field passes unchanged, so an input CRC error reaches the analyzer as it came.

Tables and skew monitor
~~~~~~~~~~~~~~~~~~~~~~~

Each member has a decoded calendar table (``u_cal_table``) and a substitute table (``u_sub_table``), each a 64 x 28 single-port ``fakeram7_64x28`` behind ``fxi_table_64x28``. The skew monitor (``fxi_skew_monitor``) keeps a free-running 32-bit core-cycle counter, cleared by the core reset, and captures it for a member when that member's framer tags block 0 of frame 0.

Pipeline and latency
--------------------

With zero delay a block takes eight core cycles from the receive port to the transmit port. It is sampled at stage 1 and driven out from the register of stage 8. The bound is 10 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - logic in front of it
   * - 1
     - receive
     - port inputs
   * - 2
     - framer detect
     - overhead pattern on both lanes, valid-block count
   * - 3
     - framer tag
     - position tags, lock state, write word and addresses
   * - 4
     - memory edge
     - regfile write and read, bypass copy
   * - 5
     - read
     - regfile read data
   * - 6
     - apply
     - bypass select at the read registers, force and XOR masks
   * - 7
     - CRC
     - CRC of the sent blocks 0 to 2, field replaced in block 2
   * - 8
     - transmit
     - port outputs

Register path
-------------

``fxi_mgmt_regs`` holds the management registers on ``mgmt_clk``. ``fxi_reg_bridge`` carries every other access to the core domain through a four-phase request and acknowledge handshake with two-flop synchronizers. The held address, write flag and write data are stable from the request until the acknowledge returns, so they cross without synchronizers. ``fxi_core_regs`` decodes the core registers and reaches the members over a pipelined bus.

The management side copies a core request from the port into the held address, write flag and write data, toggles a one-bit sequence tag held with them, and raises the request. It does so only while its acknowledge synchronizer reads low and the core domain is ready. The core side accepts the request only when it has seen the request low since its own reset and since its last accept. It copies the held words and the tag, runs the access, and loads read data, error flag and tag into its response register. It raises the acknowledge only if the request stayed high since the accept, and holds it until the request falls. The management side takes an acknowledge only when the returned tag equals the tag of its open request, answers with ``reg_ack`` or ``reg_err``, lowers the request and waits for the acknowledge to fall. An acknowledge with the other tag belongs to a request cut off by a management reset, so the management side lowers its request, waits for the acknowledge to fall and raises the same request again. Only a management reset shorter than its minimum leads there. The acknowledge synchronizer lags the core by two management cycles, so a reset of one cycle can end before it shows the acknowledge of the cut request, and the next request is then taken while that acknowledge is high. A reset of minimum length outlasts the lag, and the next request waits until the acknowledge has fallen. The tag is cleared only while the management side is idle and sees the core domain in reset, because no acknowledge can then be outstanding.

- The bridge's held address, write flag and write data have no reset. Only its request and state flops are reset, so an access in flight at a management reset completes in the core with its own address and data, and is not acknowledged.
- The core side accepts a request only after it has seen the request low since its own reset.
- The core side's read data register has no reset. It is loaded once for each accepted request and holds until the next one, so a core reset during the return of a read never changes the value that the management side samples.
- An access to the core domain while it is in reset or the PLL is unlocked ends with ``reg_err``. So does an access in flight when the core domain enters reset.

Resets
------

Both resets are active low and asynchronous to every clock. Every functional flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous one. Each reset input enters a two-stage ``fxi_reset_sync`` only, and those stages have no reset of their own.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - the core domain: members, core registers, skew monitor, core side of the bridge
     - 4 core cycles at the current divider (3.8 ns at PLL_DIV 10, 37.6 ns at PLL_DIV 1)
   * - ``mgmt_rst_n``
     - management registers, the bridge's request and state flops
     - 4 management cycles (16 ns)

The core reset is asserted while ``core_rst_n`` is low or the synchronized PLL lock is low, and it is released only after both have been steady for 16 core cycles. A lock dip of one core cycle or more therefore gives a core reset of at least 16 core cycles (15 ns). A shorter dip may be missed by the lock synchronizer. That is long enough for the management side to see it through its two-flop synchronizer and end an access in flight with ``reg_err``.

At power-up the PLL gives no core clock until it first locks, so ``core_rst_n`` must stay low for at least 4 core cycles after the first lock. The management reset is asserted at the second ``mgmt_clk`` edge after ``mgmt_rst_n`` falls (its two synchronizer stages), so the management flops are cleared at the third, and it ends at the second edge after the rise. The core reset is asserted at the third core edge after ``core_rst_n`` falls (two synchronizer stages and the reset controller's register), so the core flops are cleared at the fourth. It ends 16 core cycles after the synchronizer sees ``core_rst_n`` and the lock high, at the 18th edge after the rise.

- Core reset alone. Received blocks are dropped, ``tx_valid`` is low, the rules, delays and counters return to their reset values, and management accesses to the core end with ``reg_err``. Management registers, including PLL_DIV, keep their values.
- Management reset alone. The management registers return to reset values (PLL_DIV to 10), ``reg_ack`` and ``reg_err`` stay low, and the data path runs on. A core access in flight completes in the core. With PLL_DIV at another value the reset changes the divider, so the PLL relocks and the core domain is reset as after a divider write.
- Both together. Each domain behaves as alone, and no access is acknowledged.

Every clock gate (``fxi_clock_gate``) in front of flops is enabled while its domain's reset is asserted, so the synchronous reset reaches every gated flop. The memory clock gates (Clocking, Memory clock gates) are not: the macros hold no state that a reset must clear, and each of their enables is low while the core domain is in reset.

Clocking
--------

``u_pll/CLK_CORE`` is the core clock root (941 ps). It drives a trunk to the die centre, where ``u_core_clk_mux`` selects ``test_clk`` in shift mode, and an H-tree then feeds the member bands. Each regfile and table clock pin has a clock gate of its own at the gate level of the tree (Memory clock gates below). ``mgmt_clk`` has a small tree in the south strip through ``u_mgmt_clk_mux``. In shift mode both domains run on ``test_clk``. ``u_pll/CLK_FWD`` drives ``fwd_clk_ana`` through a buffer above the PLL ring and ``fwd_clk_pcs`` along the south edge.

The core clock is the 106.25 MHz reference multiplied by PLL_DIV. The block is built and timed at PLL_DIV 10 (941 ps), and it works at every divider from 1 to 10. At 1 and 2 the core clock is slower than ``mgmt_clk``, which the bridge allows, because every crossing is a four-phase handshake or a level held until one. The core copies the held words within 3 core cycles of the request. At PLL_DIV 10 that is 2.8 ns, less than the 4 ns after which a management reset can act at the earliest. At every other divider a management reset also resets the core domain, so a copy that comes late changes nothing. Values above 10 run the core faster than its timing, and 0 stops the PLL.

The insertion delay limit is 350 ps from CLK_CORE at the slow corner, with skew at most 80 ps. We build for 330 ps and 60 ps.

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - segment
     - budget (ps)
   * - trunk from the PLL to the die centre, M6 and M7 with non-default rules
     - 110
   * - ``u_core_clk_mux``
     - 30
   * - H-tree to the band taps
     - 110
   * - clock gate
     - 40
   * - leaf buffers and wire
     - 40
   * - total
     - 330

Clock buffers and the clock muxes are SLVT and count toward the 25% SLVT limit. Flops and the data path use LVT and RVT.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Release 1.4 adds a clock gate in front of each of the 32 memory clock pins, for power. The memory views charge every edge of a clock pin (1.345 pJ on ``wclk``, ``rclk`` and ``clk``), whether or not the macro is enabled, so in release 1.3 each pin cost about 2.83 mW at 1.0625 GHz and the 32 pins together about 90 mW of the 146.0 mW workload power at TT.

.. list-table::
   :header-rows: 1

   * - macro pin
     - gate (``fxi_clock_gate``)
     - enable, the one the macro samples at the same edge
   * - regfile ``wclk`` (12)
     - ``u_write_gate`` in ``fxi_regfile_128x64``
     - ``write_enable`` (``wen_in``): either lane of the entry valid, a register output
   * - regfile ``rclk`` (12)
     - ``u_read_gate`` in ``fxi_regfile_128x64``
     - ``read_enable`` (``ren_in``): ``send & ~bypass``, register outputs
   * - table ``clk`` (8)
     - ``u_gate`` in ``fxi_table_64x28``
     - ``enable`` (``ce_in``): framer calendar writes, engine substitute reads and register accesses

- The macro's own enable pin stays connected, so a gated edge is one at which the macro would have done nothing. The models hold the read data when disabled, so the function at the ports is unchanged.
- The test enable is ``scan_en``, as for the other gates, so the memory clocks run in scan shift.
- The gates are not forced on during reset (Resets).
- Each gate hangs at the gate level of the core tree, where the register gates hang, and drives its pin through one ``BUFx12f`` beside the pin, never the pin directly. An ``ICGx1`` on a 25 fF pin gives about 357 ps of slew at SS. A gate in place of the buffer would add its whole delay to the macro pin (DR-28 in the design review).
- Each gate takes the tree's gate-offset pass with the register gates, so that the macro pin arrives within half a stage of the registers' mean arrival. The macro pins are sinks of the insertion and skew budget above: 330 ps and 60 ps at SS, against limits of 350 ps and 80 ps, and clock-pin slew at most 60 ps at TT. Hold at the memory inputs at FF is met by this balance first, and by hold buffers only where it falls short.

Expected saving. The shares are the enabled cycles in the traffic phase of the workload. The bench draws the two lanes of each member independently at 73.5%, so at least one is valid in about 93% of cycles. Member 0 runs at DELAY 0, so its regfiles are never read. The per-pin figure is the release 1.3 power run's per-instance power of the macros: 5.66 mW of internal power for a regfile, 2.83 mW for a table. These are estimates on the abstract memory views.

.. list-table::
   :header-rows: 1

   * - pins
     - enabled (estimate)
     - saving (mW)
   * - 8 table ``clk``
     - well under 1%
     - 22.6
   * - 12 regfile ``wclk``
     - about 93%
     - 2.4
   * - 3 regfile ``rclk`` of member 0 (DELAY 0)
     - 0
     - 8.5
   * - 9 regfile ``rclk`` of members 1 to 3
     - about 93%
     - 1.8
   * - total, less the gates' and buffers' own power
     -
     - about 35

The workload power should fall from 146.0 mW to about 111 mW, or less, since cycles without traffic save more. The release goal is a workload power at TT of at most 115 mW in sign-off's power check, on the release 1.3 bench, which stays unchanged for this release so that the saving is measured on the same stimulus. The margin rests on member 0 running at DELAY 0 in that bench: with all four members at a nonzero delay the estimate is about 119 mW. The release run of commit 48e0631 measured 100.7 mW: over the whole workload, idle cycles included, the regfile clocks run in about 77% of cycles, not 93% (runs/release_1_4.rst).

Floorplan
---------

The outline is a rectangle 1.6 times as tall as wide, sized for 56% utilization of standard cells, taps and macros over the core, measured on the scan-swapped netlist at placement.

.. list-table:: First outline estimate
   :header-rows: 1

   * - item
     - area (um2)
   * - 12 regfiles (8.36 x 33.6 um)
     - 3,371
   * - 8 tables (14.63 x 6.0 um)
     - 702
   * - PLL with its 5 um ring (40 x 40 um)
     - 1,600
   * - standard cells after the scan swap (estimate)
     - 8,300
   * - core at 56%
     - about 23,700 (122 x 195 um)

The first synthesis of the full design, at the planned 8 rules per member, gave 63,545 standard cells. Each rule costs about 2,700 cells for the block, so ``RULES_PER_MEMBER`` is 4, the lowest value allowed, which gives 52,474 cells at synthesis and 51,645 after placement. At 56% of the scan-swapped area (standard cells 7,073 um2 before the swap, 833 um2 for the swap, taps, and 4,973 um2 of macros with the PLL) the core is 120.69 x 193.05 um, and the die adds a 1.08 um margin on each side for the pins. Each band then has about 38 um of height above the 40 um of the PLL strip.

RTL freeze candidate
~~~~~~~~~~~~~~~~~~~~

The RTL of commit 34580ed is the freeze candidate. One change followed it, for a review finding: commit cfa22c5 adds the slot check behind the delay line and its SLOT_BREAKS register (DR-22 in the design review), 176 flops and 4 clock gates in all. On the freeze candidate's scan-swapped netlist the placed design covers 55.7% of the core, about 12,980 um2 of standard cells, taps and macros (flow run of commit 34365cf). The outline that 56% and the 1.6 aspect give is frozen with it:

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 120.69
     - 193.05
     - 23,299
   * - die
     - 122.85
     - 195.21
     - 23,982

The tree, the hold repair and routing add cells inside this outline, to 59.3% of the core in the routed design.

Four member bands lie above the PLL ring, member 0 at the north. Each holds its receive pins on the west and its transmit pins on the east, in the same rows, and both pin groups are about 39 um tall, from y = 40 um up. Inside a band, from west to east, are the receive registers and framer, the decoded calendar table, the three regfiles side by side with a pin channel in front of each, the read registers, the rule bank and substitute table, the apply and CRC stages and the transmit registers. The PLL takes the south-east corner inside its ring. The register block, bridge, skew monitor and management domain sit west of it next to the register pins.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a change after they are frozen can be made in metal alone. ``flow/spares.tcl`` inserts them after the floorplan and before global placement, places them fixed and marks them and their tie nets don't-touch, so the placer works around them and the resizer leaves them alone. A point that falls in a keep-out area is dropped and never moved into it. The keep-out areas are every macro with its 1 um halo, the 4 um pin channel in front of each regfile and the PLL ring (the 5 um keep-out around the PLL).

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - cells
     - where
     - count
   * - general
     - 4 BUFx2, 2 BUFx4f, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI21x1, 1 XOR2x1 and a TIELOx1 (16 cells, 1.47 um2), LVT or RVT
     - a grid with columns 13.4 um apart and rows on the band edges and at thirds of a band (12.6 um), columns twice as far apart south of the bands
     - 99
   * - channel
     - 8 BUFx2 (RVT) and a TIELOx1
     - both ends of every regfile pin channel, in the first rows beyond the halo
     - 24
   * - register port
     - 14 BUFx2 (RVT) and a TIELOx1
     - spread along the register port pins, 1 to 2 um above the core's south edge
     - 8

The general cells are the functions that synthesis and the repairs use, in the data path's thresholds. Their groups alternate LVT and RVT like a checkerboard, and no spare is SLVT. Each group is laid out in two rows at the nearest free sites, at most 1 um from its grid point, and every point of the member bands outside the keep-out areas lies within 14.2 um of a general group. Hold repairs on this block land at the regfile inputs and the register port pins, where the grid cannot reach, so the buffer-only groups there carry the hold repair's own cell (``BUFx2_ASAP7_75t_R``). With the channel groups, 17 free spare buffers or more lie within 20 um of every regfile input pin, and with the register port groups 134 lie within 20 um of the register port pins, for a repair of the size recorded there (112 buffers for 34 outputs).

In all there are 131 groups with 1,920 cells and 169.3 um2, 2.0% of the standard-cell area, and utilization at placement rises from 56.3% to 57.1%. The outline does not change.

- Names. Every spare is ``spare_G_N`` and its group's tie cell ``spare_G_tie``, where ``G`` is the group's index. The tie net is ``spare_G_tielo``.
- Ties. Every spare input is held low by its group's own TIELO, and spare outputs are left open. A general group ties 25 inputs to one TIELO. The Liberty gives the tie cell no capacitance or fanout limit, so the flow allows at most 32.
- No spare flop. A spare flop would be an SDF cell, which the scan stitch takes into a chain, and a flop with a tied clock fails the clock and capture checks, which walk every register. An ECO that needs a new register therefore needs a base-layer change.
- Checks. The floorplan check fails on a spare that is not fixed, stands in a keep-out area, is a register or SLVT, or has an input off its tie. It also fails when fewer than 16 free spare buffers lie within 20 um of a regfile input pin, or fewer than 112 within 20 um of the register port pins.

The spare cells have open outputs and constant inputs, so they are unobservable. Sign-off's equivalence and structure checks passed on the placed netlist with the spares.

Engineering changes
-------------------

The flow ends with an ECO stage, which repairs what the extracted routed database still misses and is then finished like the routing stage (``flow/eco.tcl``). In the base flow it may buffer, resize and swap a slew violator's driver to SLVT, since the base layers are not frozen yet, and a repair that changes no net keeps the routing as it was. After its swaps the stage times the design again on the same extracted parasitics, and every net still over the slew limit goes to the repair, which splits it with a buffer that takes the farther half of its loads (``flow/eco_repair.tcl``, section SPLITS). The flow's repair also keeps every net to 32 loads or fewer (flow SDC, section FANOUT), since the two nets that have left routing over the limit had about 100. Once the base layers are frozen, a change must be made in metal alone, and the stage then runs in its metal-only mode (``FXI_ECO_MODE=metal``) on a copy of the routed release database.

- The metal-only mode never resizes a cell and never swaps one to another threshold, since either changes the base layers. It repairs hold with buffers, and setup only by rebuffering and load splitting.
- Each cell that the repair adds is mapped onto the nearest free spare of the same function and equal or larger drive within 20 um of where the repair placed it, of the same threshold where one is in reach. The spare's inputs leave the tie net for the added cell's nets, its output takes the added cell's output net, and the added cell is removed. The design is then timed again from the spares' places, for up to three rounds.
- The stage stops, naming the cell and its place, on an added cell that finds no spare in reach, and on a violation that buffering cannot fix. A metal-only ECO therefore never becomes a base-layer change without saying so.
- It keeps the fill and moves no cell, and it fails if any cell of the start database changed cell or place.
- Routing after the ECO is the stage's full route of every signal net from the kept guides, the only ECO route that has finished with no marker on this block. Routing only the changed nets stopped with DRT-1231 in three trials (Closure record, ECO stage). It is tried again only with a new diagnosis of that stop, and claimed only after a trial of its own that passes.
- The stage writes a record of the cells that the repair wanted, the spares used and their distances, the nets routed again, the route time and the slack before and after.

An ECO has its own sign-off configuration (``signoff/dinajpur_fxi_eco.toml``). It includes the same limits and shared settings as the base configuration, reads the ECO's own flow variants, and has a ``[frozen]`` table whose start is a copy of the base release database and whose keep list holds ``base_layers``, ``pins`` and ``outline`` with no exception, so a spare that moves or changes cell fails. Its own goals are the trial's hold at FF: 8 ps in func, the trial's request of 10 ps less what routing took from an earlier repair, and in shift no worse than the base release's +3.0 ps, since the stage times the functional mode only and the spares within reach of the receive pins cannot carry a shift repair of the receive inputs. An ECO with an RTL change carries it as a patch in ``eco/``. ``make eco-metal`` applies every ``eco/*.patch`` to a copy of ``rtl/`` and ``tb/``, synthesizes the patched RTL and points the ECO configuration's design file and equivalence at it. With no patch the netlist is the base's.

