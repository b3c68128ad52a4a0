Dinajpur-FXI verification
=========================

The top-level testbench ``dinajpur_fxi_tb`` drives the unit only through its ports and checks every output cycle against a reference model written from the Dinajpur-FXI specification and the Dinajpur-FXI interface notes. It instantiates the design once as ``dut`` with its default parameters, uses no DPI, writes no files, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs.

Testbench and model
-------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/fxi_model_pkg.sv``
     - reference model: register map, CRC-16, framer, delay line fill rule, slot check, corruption engine
   * - ``tb/fxi_tb_pkg.sv``
     - FlexE member stream generator, lane valids, per-member checker, register expectations
   * - ``tb/fxi_bench_pkg.sv``
     - bench procedures and runs, as a class that drives the ports through an interface
   * - ``tb/fxi_tb_if.sv``, ``tb/dinajpur_fxi_tb.sv``
     - port interface, clocks, design instance, input drive and cycle hooks

The bench class writes every input into the interface, and a process in the bench top copies the values onto the design's inputs in the same time step, so the inputs change exactly where the class writes them. The design's inputs are driven from module scope because Verilator 5.046 did not always re-evaluate continuous logic after a write through a virtual interface, which left the address decode of the netlist stale. The PLL model's lock override is driven the same way. Outputs are read through the interface.

The bench generates each member's stream from the overhead frame structure: an overhead block after every 20 x S data blocks, eight of them to a frame and 32 frames to a multiframe, with the group number, PHY number, PHY map, calendars, OMF and a correct CRC. Tests can remove patterns, flip an OMF bit, corrupt the CRC of chosen frames, slip the stream, insert false patterns and near misses, or change the calendar. Data blocks and idle lanes carry random payload.

The model runs the framer on the received blocks as they are driven and stores one entry per input cycle with at least one valid block. On the transmit side it applies the delay line rule (``F = d`` sends, ``F < d`` holds) and the engine, and compares each output cycle of each member with the expected entry: both valids and both 66-bit lanes. A cycle in which nothing is due must have ``tx_valid`` low. With zero delay the expected latency is eight cycles, which the workload reports.

The model also runs each member's slot check on the entries that it expects to leave (Dinajpur-FXI specification, Data path, Slot check), and a read of SLOT_BREAKS must match a count that the model held within the access window.

Timing of register writes
~~~~~~~~~~~~~~~~~~~~~~~~~

A register write reaches the core at an unknown cycle between the request and the acknowledge, so the checker accepts either side of that window and then holds to the choice.

- DELAY: before and after the change are both tried, cycle by cycle. Once the output follows the new value it must keep to it, which leaves exactly ``F - d`` entries dropped in one run, or the output held for ``d - F`` writes, and no entry sent twice or out of order.
- Rule words and substitute entries: every configuration version that the fold of a block may have seen is tried, and all engine states that explain the output so far are kept. This is the order-free case of the interface notes.
- SPACING is written only while the member's traffic is paused.
- Counters, status and decoded fields are read in traffic. A read must match a value that the model held within the access window, plus a short register lag. Reads after traffic stops are exact.

Resets follow the specification: after a reset is asserted the output may finish the entries already in flight, then stays invalid until the model restarts. Traffic pauses from the end of the reset until the bench has seen the core ready, so the model restarts on the first block that the core can take.

Register port
~~~~~~~~~~~~~

A monitor on every ``mgmt_clk`` cycle checks that ``reg_ack`` and ``reg_err`` never rise together, that each access gets exactly one of them, that none comes without an open access, and that the port is quiet while ``mgmt_rst_n`` is low once the reset has acted. Management registers must answer within three cycles, or five for a request in the first cycle after the management reset, whose two synchronizer stages come first. The bench counts every ``reg_err`` and compares the count with BRIDGE_STATUS. Every read is compared with the model, including the unused bits, which must read zero.

Runs
----

The runs are selected by ``+test=NAME``. Each starts with both resets asserted at power-up, the core reset until the PLL clock has run six cycles, and the management reset for its minimum of four cycles. An access follows in the first cycle after each reset ends. ``test_clk`` toggles at 10 ns in every run with ``test_mode`` low, and ``ref_clk`` uses the ``+period_ns`` value.

The core clock runs 4.25 times as fast as ``mgmt_clk``, so the ``mgmt_clk`` edge that takes a request falls in one of four quarters of the core clock period, and the quarter advances by one with each mgmt cycle. The two phase runs wait for a chosen quarter before each transfer, so that every reset offset is tried against the core clock in more than one phase.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - design review
   * - ``workload``
     - all four members at 73.5% of lanes for about 25,000 cycles, spacings 2 and 3, delays 0, 45, 127 and 9, rules of every kind, CRC errors; registers read in traffic; SLOT_BREAKS at 0 on every member; prints the figures below
     - power and throughput, DR-22
   * - ``lock``
     - frame lock at the reset spacing (163,688 blocks per frame at full rate) and at spacings 2 and 3, with the overhead on lane 0 and on lane 1; no lock before the confirming block; a false pattern before the first frame; a SPACING write drops the lock without a lock loss
     - DR-01
   * - ``multiframe``
     - traffic from frame 20 with rules for frames 3 and 23: no tag, rule, timestamp or table write before multiframe lock; a flipped OMF, one missed frame, two missed frames and a slip of three blocks, with LOCK_LOSSES; the decoded table keeps its old calendar across a core reset until the new multiframe lock
     - DR-02
   * - ``rules``
     - input CRC errors with and without a rule on the same frame; bad-CRC rules on blocks 0, 1 and 2; a bad-CRC rule on block 3; rule bits over the CRC field; substitute calendar in frames 1, 6, 20 and 31 with rules above and below it; the substitute flag dropped on other blocks; every rule on one block with random masks; rule and table words changed in traffic; then, on every member and in every rule, a substitute rule of its own frame with the table read in traffic, and five draws of overlapping rules on management channel blocks in which every rule decides every payload bit once
     - DR-04, DR-05, DR-06
   * - ``delay``
     - DELAY stepped in traffic: 0 to 127, 127 to 0, small steps up and down, 0 to 100 then 50 while the line fills, a decrease in mid-fill, and random steps; SLOT_BREAKS above 0 after the decreases of member 0, and on every member at most one break for each DELAY write that dropped entries
     - DR-07, DR-19, DR-22
   * - ``core_reset``
     - a long core reset in mid-traffic with rules and delays set, then reset values of every core register, a delay line that refills from empty and an unchanged stream; a core reset of minimum length in mid-traffic; a minimum core reset in each core cycle of a register read and write, and across table accesses
     - DR-08, core reset cases
   * - ``mgmt_reset``
     - a management reset alone in mid-traffic, with the data path checked throughout; a minimum management reset in each mgmt cycle of a core write and read, with the cut write landing in the core and a request in the first cycle after the reset; both resets of minimum length together in each cycle
     - DR-11, management and joint reset cases
   * - ``lock_dip``
     - a one-cycle PLL lock dip in mid-traffic and in each core cycle of a register read and write and of table accesses, each giving a full core reset; a read returns correct data or ``reg_err``; PLL_DIV written to 12 and restored to 10 by a management reset, with the core clock period checked
     - DR-10
   * - ``registers``
     - reset values of every register of every member and rule (SLOT_BREAKS included), write and read-back patterns, SPACING clamping, the substitute flag, read-only writes ignored, unmapped addresses and rules beyond RULE_COUNT ending with ``reg_err``, both tables, then traffic at the reset settings and after lock
     - DR-09 (power-up, also from a random start)
   * - ``core_reset_phase``
     - from a random state (delays, rules, scratch words and traffic on every member), a minimum core reset alone and one together with a minimum management reset, each followed by the reset values; a minimum core reset in each core cycle of a register read or write and its release, every cycle from two quarters of the core clock period, then a write while the core is still in reset, which must end with ``reg_err``; both resets at minimum length in each mgmt cycle of a transfer, the core reset 0 to 3 core cycles after the management one, from every quarter, with an ID read in the first cycle after them
     - DR-18, core and joint reset cases
   * - ``mgmt_reset_phase``
     - from a random state in mid-traffic, a minimum management reset with a SCRATCH read in the first cycle after it and the core registers unchanged; a minimum management reset in each mgmt cycle of a core write and of a core read and their release, from every quarter, in which a write taken before the reset acts lands in the core; requests raised 1 to 4 cycles into a management reset and held through it, which are taken after it
     - DR-11, management reset cases

The workload prints these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``offered_load_pct``
     - valid blocks offered as a share of two blocks per cycle, averaged over the members
   * - ``delivered_pct``
     - valid blocks sent as the model expects, as a share of those that should have left
   * - ``latency_cycles``
     - longest input-to-output latency of a member at zero delay
   * - ``cycles``
     - core cycles of traffic

Gate-level simulation
---------------------

Sign-off's ``gatesim`` check repeats every run on the synthesized netlist and on the final netlist, from three random starts and from all ones. On the netlists of the routed design of commit 34365cf every run passed from all four starts, with the bench as it stood before the slot check. That RTL has no SLOT_BREAKS register, so the present bench needs the netlists of the present RTL, which have not been simulated yet.

Not checked
-----------

- ``tx_data`` in a cycle with both valids low, which the specification leaves undefined.
- ``scan_out`` and shift mode, which the scan simulation covers.
- The contents of the tables before they are written.

Rules are placed four to a member at a time, so that every run works with any RULES_PER_MEMBER from 4 to 12. The fold and the substitute path are built per payload bit, per rule and per member, so the rules run covers each member and rule with random masks over all 64 bits.

Known misses
------------

These faults pass every run, and they stay listed until a run catches them.

- The bridge's retry path (an acknowledge with the other sequence tag) is never reached. Only a management reset shorter than its minimum length can cut a request so that its acknowledge returns to the next one, and the bench keeps every reset at or above the minimum.
- A fault that clears the held address, write flag and write data at a management reset is not caught. At the bench's clock ratio the core copies the held words within three core cycles (2.8 ns) of the request, and a management reset can clear them one mgmt cycle (4 ns) after it at the earliest. Only a core period above about 1.33 ns, a third of the mgmt period, would expose it.
- A fault that drops the tag check on the returned acknowledge is not caught, for the same reason as the retry path.
