Dinajpur-FXI verification
=========================

The top-level testbench ``dinajpur_fxi_tb`` drives the unit only through its ports and checks every output cycle against a reference model written from the Dinajpur-FXI specification and the Dinajpur-FXI interface notes. It instantiates the design once as ``dut`` with its default parameters, uses no DPI, writes no files, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs. The gated memory clocks cannot be seen at the ports, so our own RTL build of the same bench adds a check inside the design (Memory clock check below).

Testbench and model
-------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/fxi_model_pkg.sv``
     - reference model: register map, CRC-16, framer, delay line fill rule, slot check, corruption engine
   * - ``tb/fxi_tb_pkg.sv``
     - FlexE member stream generator, lane valids, per-member checker, analyzer CRC check, register expectations
   * - ``tb/fxi_bench_pkg.sv``
     - bench procedures and runs, as a class that drives the ports through an interface
   * - ``tb/fxi_tb_if.sv``, ``tb/dinajpur_fxi_tb.sv``
     - port interface, clocks, design instance, input drive and cycle hooks
   * - ``tb/fxi_memory_clock_check.sv``, ``tb/fxi_kit_models.sv``, ``tb/memory_clock_sim.sh``
     - memory clock check and its bindings, models of the two kit cells in the RTL, and the script of our own RTL build (not in sign-off's bench)

The bench class writes every input into the interface, and a process in the bench top copies the values onto the design's inputs in the same time step, so the inputs change exactly where the class writes them. The design's inputs are driven from module scope because Verilator 5.046 did not always re-evaluate continuous logic after a write through a virtual interface, which left the address decode of the netlist stale. The PLL model's lock override is driven the same way. Outputs are read through the interface.

The bench generates each member's stream from the overhead frame structure: an overhead block after every 20 x S data blocks, eight of them to a frame and 32 frames to a multiframe, with the group number, PHY number, PHY map, calendars, OMF and a correct CRC. Tests can remove patterns, flip an OMF bit, corrupt the CRC of chosen frames, slip the stream, insert false patterns and near misses, or change the calendar. Data blocks and idle lanes carry random payload.

The model runs the framer on the received blocks as they are driven and stores one entry per input cycle with at least one valid block. On the transmit side it applies the delay line rule (``F = d`` sends, ``F < d`` holds) and the engine, and compares each output cycle of each member with the expected entry: both valids and both 66-bit lanes. A cycle in which nothing is due must have ``tx_valid`` low. With zero delay the expected latency is eight cycles, which the workload reports.

The model also runs each member's slot check on the entries that it expects to leave (Dinajpur-FXI specification, Data path, Slot check), and a read of SLOT_BREAKS must match a count that the model held within the access window.

Analyzer CRC check
~~~~~~~~~~~~~~~~~~

The model and the RTL are both written from the CRC paragraph of the specification (Dinajpur-FXI specification, Data path, Corruption engine), so a misreading that they share passes the comparison. The bench therefore also checks the CRC of each member as the analyzer sees it, with a framer and a CRC-16 of its own and nothing from the model.

- The analyzer takes the valid transmit blocks of the member in order. It searches for the block 0 pattern (control header, block type 0x4B, O code 0x5), confirms it one frame later, and then places blocks 1 and 2 by count, with S from the stream that the bench drives. Two missed frames in a row restart the search.
- For every frame whose block 0 has the pattern, the frame that it locked on included, it computes the CRC-16 of the sent payload of blocks 0 to 2 and compares it with the CRC field.
- A correct CRC is expected while the member is clean. Its stream must have sent no corrupted CRC, and no rule with the bad-CRC flag on block 0, 1 or 2 may have been enabled since the last core reset. The frames of a member that is not clean are counted as not checked, and the model still checks them bit by bit.
- A core reset, a slip, a new stream and a DELAY write that drops entries restart the search. A DELAY decrease may drop block 0 or 1 of the frame in flight, so that frame may leave with a changed block and its old CRC. After an event at the input the search waits until the entries already received have left.
- A SPACING write restarts nothing. Under frame lock the framer tags the frame in flight whole and drops the lock at the next block 0 position, so every later frame passes untagged and unchanged until the framer locks again (Dinajpur-FXI specification, Data path, Framer).

A wrong CRC fails the run with a line that names the member, the frame (numbered from the OMF changes once one has been seen), the cycle of its block 0 and both CRCs, for example::

   21301.003 ns test=core_reset MISMATCH analyzer CRC member 0 frame 16, block 0 sent in core cycle 22256: CRC field ab8a, CRC of the sent blocks 0 to 2 b0d0

Each run ends with the counts of every member: frames checked, those of them after a missed frame, those with a wrong CRC, and frames not checked. In ``signoff run --only lock,design,bench`` the 12 runs of ``design.json`` checked 2,397 frames, 6 of them after a missed frame, and left 1,583 unchecked. ``lock`` checked 1,109 of them, 150 on member 0, of which 149 came after the core reset that starts its SPACING writes in traffic. The bench passed the 13 runs of our own RTL build with 20 further seeds (``+verilator+seed+2`` to ``21``), 260 runs with 50,082 frames checked, and every seed placed the SPACING writes alike.

``make check-crc-negative`` runs ``tests/cases/bench/old_crc_rule.sh``. It applies ``old_crc_rule.patch`` to a copy of the RTL, which puts back an earlier CRC rule of the engine (a new CRC only for a frame whose blocks 0 and 1 both passed as expected blocks), and runs ``core_reset`` on it in our own RTL build. The run must fail with the analyzer's lines, with at least two frames with a wrong CRC and one of them after a missed frame. The script fails when the patch does not apply. The case takes about 45 s.

``make check-spacing-negative`` runs ``tests/cases/bench/old_spacing_drop.sh`` in the same way. Its patch puts back the framer's earlier SPACING rule, which dropped frame and multiframe lock in the cycle that took the write, and it runs ``lock``. The run must fail with the analyzer's lines for member 0, and with at least as many frames of member 0 with a wrong CRC as the run counts writes held first between block 1 and block 2, and at least two. It failed with 6 frames of member 0 with a wrong CRC from 4 such writes. The STATUS read after the held write at the reset spacing failed as well, since the old rule drops the lock without traffic. Both cases share their steps in ``tests/cases/bench/analyzer_case.sh``, and this one takes about 60 s.

Timing of register writes
~~~~~~~~~~~~~~~~~~~~~~~~~

A register write reaches the core at an unknown cycle between the request and the acknowledge, so the checker accepts either side of that window and then holds to the choice.

- DELAY: before and after the change are both tried, cycle by cycle. Once the output follows the new value it must keep to it, which leaves exactly ``F - d`` entries dropped in one run, or the output held for ``d - F`` writes, and no entry sent twice or out of order.
- Rule words and substitute entries: every configuration version that the fold of a block may have seen is tried, and all engine states that explain the output so far are kept. This is the order-free case of the interface notes.
- SPACING: the model takes a write from the register port at its acknowledge. Under frame lock a write acts only at the next block 0 position, so the model and the core can differ only where a block at a block 0 position under frame lock, or a block without frame lock, arrives between the request and the acknowledge. The bench fails the run with a bench error when one does. Every run writes SPACING only while the member's traffic is paused, apart from the last part of ``lock``, which times its writes in traffic as below.
- Counters, status and decoded fields are read in traffic. A read must match a value that the model held within the access window, plus a short register lag. Reads after traffic stops are exact.

Resets follow the specification: after a reset is asserted the output may finish the entries already in flight, then stays invalid until the model restarts. Traffic pauses from the end of the reset until the bench has seen the core ready, so the model restarts on the first block that the core can take.

Register port
~~~~~~~~~~~~~

A monitor on every ``mgmt_clk`` cycle checks that ``reg_ack`` and ``reg_err`` never rise together, that each access gets exactly one of them, that none comes without an open access, and that the port is quiet while ``mgmt_rst_n`` is low once the reset has acted. In a ``reg_err`` cycle of a mapped register, ``reg_rdata`` must equal its value in the cycle before. Management registers must answer within three cycles, or five for a request in the first cycle after the management reset, whose two synchronizer stages come first. After a core access the bench adds the time in which the core sees the request fall, 3 core cycles and 3 mgmt cycles from the answer, which matters only at low dividers. The bench counts every ``reg_err`` and compares the count with BRIDGE_STATUS. Every read is compared with the model, including the unused bits, which must read zero.

Runs
----

The runs are selected by ``+test=NAME``. Each starts with both resets asserted at power-up, the core reset until the PLL clock has run six cycles, and the management reset for its minimum of four cycles. An access follows in the first cycle after each reset ends. ``test_clk`` toggles at 10 ns in every run with ``test_mode`` low, and ``ref_clk`` uses the ``+period_ns`` value.

At PLL_DIV 10 the core clock runs 4.25 times as fast as ``mgmt_clk``, so the ``mgmt_clk`` edge that takes a request falls in one of four quarters of the core clock period, and the quarter advances by one with each mgmt cycle. The two phase runs wait for a chosen quarter before each transfer, so that every reset offset is tried against the core clock in more than one phase. The ``low_divider`` run does the same at PLL_DIV 1, where the quarter moves by 0.42 of a core period with each mgmt cycle.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - design review
   * - ``workload``
     - all four members at 73.5% of lanes for about 25,000 cycles, spacings 2 and 3, delays 0, 45, 127 and 9, rules of every kind, CRC errors; registers read in traffic; SLOT_BREAKS at 0 on every member; prints the figures below
     - power and throughput, DR-22
   * - ``lock``
     - frame lock at the reset spacing (163,688 blocks per frame at full rate) and at spacings 2 and 3, with the overhead on lane 0 and on lane 1; no lock before the confirming block; a false pattern before the first frame; a SPACING write under frame lock without traffic keeps the lock, since the lock drops only at the next block 0 position; then a minimum core reset, and member 0 at spacing 2, full rate and DELAY 0 with an XOR rule on block 1 of every frame, SPACING written again with its own value 18 times in traffic (below) and the analyzer checking every frame of member 0, while members 1 to 3 run at 73.5%
     - DR-01
   * - ``multiframe``
     - traffic from frame 20 with rules for frames 3 and 23: no tag, rule, timestamp or table write before multiframe lock; a flipped OMF, one missed frame, two missed frames and a slip of three blocks on member 2, and two missed frames on member 0, with LOCK_LOSSES; the decoded table keeps its old calendar across a core reset until the new multiframe lock
     - DR-02
   * - ``rules``
     - input CRC errors with and without a rule on the same frame; bad-CRC rules on blocks 0, 1 and 2; a bad-CRC rule on block 3; rule bits over the CRC field; substitute calendar in frames 1, 6, 20 and 31 with rules above and below it; the substitute flag dropped on other blocks; every rule on one block with random masks; rule and table words changed in traffic; then, on every member and in every rule, a substitute rule of its own frame with the table read in traffic, and five draws of overlapping rules on management channel blocks in which every rule decides every payload bit once
     - DR-04, DR-05, DR-06
   * - ``delay``
     - DELAY stepped in traffic: 0 to 127, 127 to 0, small steps up and down, 0 to 100 then 50 while the line fills, a decrease in mid-fill, and random steps; SLOT_BREAKS above 0 after the decreases of member 0, and on every member at most one break for each DELAY write that dropped entries; member 0 without a bad-CRC rule, so that the analyzer CRC check follows it across the drops
     - DR-07, DR-19, DR-22
   * - ``core_reset``
     - a long core reset in mid-traffic with rules and delays set, then reset values of every core register, a delay line that refills from empty and an unchanged stream; a core reset of minimum length in mid-traffic; then member 0 at full rate with an XOR rule on block 1 of any frame, from the first tagged frame after the reset, with two single missed frames, for the analyzer CRC check; a minimum core reset in each core cycle of a register read and write, and across table accesses
     - DR-08, core reset cases
   * - ``mgmt_reset``
     - a management reset alone in mid-traffic, with the data path checked throughout; a minimum management reset in each mgmt cycle of a core write and read, with the cut write landing in the core and a request in the first cycle after the reset; both resets of minimum length together in each cycle
     - DR-11, management and joint reset cases
   * - ``lock_dip``
     - a one-cycle PLL lock dip in mid-traffic and in each core cycle of a register read and write and of table accesses, each giving a full core reset; a read returns correct data or ``reg_err``; PLL_DIV written to 8 and restored to 10 by a management reset, with the core clock period checked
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
   * - ``low_divider``
     - from a random state, PLL_DIV 1 (9.41 ns) with the period checked and traffic with rules and delays; the core reset sweep of ``core_reset_phase`` over 24 core cycles; a minimum management reset in each of 16 mgmt cycles of a core write and read, each followed by the relock at 10, reset values and a return to 1; then, as an error case, management resets of one cycle in mgmt cycles 1 to 8 of a core access at PLL_DIV 1 and in each of 12 mgmt cycles of a core write and read at PLL_DIV 10, each with a read of another core register raised as the reset ends, which must be answered once with its own data; traffic again at 10
     - DR-23 to DR-27

SPACING writes in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the ports shows when the core took a SPACING write under frame lock, since its only effect comes at the next block 0 position. The last part of ``lock`` therefore reckons the take from DELAY writes of the same member, whose first held entry the transmit port shows. Both registers load from the member's request register in the same core cycle, and the framer and the delay line act on the same entry, so a SPACING write raised at the same point is taken at the same entry boundary.

These writes follow the held write at the end of the frame lock part of ``lock``. That write would act only at the next block 0 position of a frame of 163,688 blocks, about 82,000 core cycles at full rate, so a core reset of minimum length restarts the unit instead. Member 0's registers are read back at their reset values, and every member starts again with a new stream at spacing 2.

- While member 0 locks, eight DELAY steps (1 to 8, two raised in each quarter of the core clock period) measure the take, and DELAY then returns to 0. In ``lock`` the steps acted on the blocks of the sixth or the seventh core cycle after ``reg_req`` rose.
- The phase of the two clocks drifts slowly, so a take may come one core cycle earlier or later than measured. The model takes a timed write before the blocks of the latest measured cycle, and the write's guard covers every take from one core cycle before the earliest measured one to one after the latest. A block inside the guard at a block 0 position under frame lock, or without frame lock, fails the run, because the model could then differ from the core. So does a block 1 or block 2 position of a tagged frame, because the count of where the write landed would then be unsure.
- Each write is raised at the first request edge whose reckoned take falls after a chosen range of block positions in a chosen frame.

After STATUS reads 0x3, each of nine frames gets two writes. The first one is held by the framer, and the second comes while it is held. The writes go into frames 13 and 29, so the lock that the drop restarts is confirmed on frame 15 or 31 and the next OMF change gives multiframe lock at frame 16 or 0. A second rule, which XORs block 0, joins for the last three frames. The last two writes go into frame 28, and frame 29 misses its pattern, so the drop finds no pattern there and the search goes on to frame 30. After each frame the framer must have dropped the lock at the next block 0 position, without a lock loss, and regained multiframe lock at the frame given above. The run prints where the writes landed and fails if fewer than two of the held writes landed between block 1 and block 2.

The writes landed as follows, in ``signoff run --only lock,design,bench`` and alike in ``make check-memory-clocks``.

.. list-table:: SPACING writes of ``lock``
   :header-rows: 1

   * - landed
     - writes
     - of them held first in their frame
   * - between block 0 and block 1
     - 4
     - 4
   * - between block 1 and block 2
     - 4
     - 4
   * - elsewhere (after block 2)
     - 10
     - 1

A one-off build of our own bench with a probe on the framer's write strobe compared the reckoned take with the core's for the 18 writes of ``lock``. It was exact for 17 of them. The other was taken one core cycle early, inside the guard and in the same place of the frame. The probe reaches inside the design, so it is not part of the bench.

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

Memory clock check
------------------

Each of the 32 memory clock pins has a clock gate of its own (Dinajpur-FXI specification, Clocking, Memory clock gates). The macro's own enable still decides what the macro does, so a wrong gate enable changes nothing at the ports, only power. ``fxi_memory_clock_check`` is bound into every ``fxi_regfile_128x64`` twice (``u_write_gate`` with ``wen_in`` and ``wclk``, ``u_read_gate`` with ``ren_in`` and ``rclk``) and into every ``fxi_table_64x28`` once (``u_gate`` with ``ce_in`` and ``clk``). At each rising edge of the ungated core clock at the wrapper it takes the macro's enable pin and ``scan_en`` as driven at the top, and up to the falling edge it counts the rising edges at the macro's clock pin. The pin must rise exactly once in a cycle whose enable or ``scan_en`` is high, never in any other cycle, and never while the core clock is low. A failure is reported like every other mismatch of the bench, with the gate's instance and the cycle of its clock, for example::

   315.773 ns test=memory_clocks MISMATCH memory clock dinajpur_fxi_tb.dut.u_member0.u_delay_line.g_regfile[0].u_regfile.u_read_gate: 1 rising edges in its cycle 1, with enable 0 and scan_en 0

The check runs in RTL only. Sign-off's bench may not reach inside ``dut``, and its design check failed a trial bench with one hierarchical reference to a table's gated clock (``bench/inside``). The check is therefore bound only in our own build, and is not part of the bench that sign-off runs on the RTL or on the netlists, which have no wrappers to bind to in any case. ``make check-memory-clocks`` runs ``tb/memory_clock_sim.sh``, which builds the bench with Verilator from the files of ``design.json``, adds the check and models of the clock gate and the AO22 of the clock muxes (written from their functions), and then runs every run of ``design.json`` and one more, ``memory_clocks``. Each run must end with ``BENCH PASS``, with all 32 checks bound (``+memory_clocks=32``). ``make check-memory-clocks THREADS=4`` took 48 s to build and 18 s for the 13 runs, while a layout run kept 8 other cores busy.

At the end of every run the bench prints for each gate the cycles checked, the cycles with the enable high, those with the pin held low, those in shift and the failures. A clock that saw no edge fails the run. The runs of ``design.json`` do not each exercise every gate, because ``multiframe``, ``rules``, ``registers`` and ``lock_dip`` keep every member at DELAY 0, ``lock`` keeps members 1 to 3 there and ``workload`` keeps member 0 there, so no read clock of those members may run. They are held to the rule above cycle by cycle, and the ``memory_clocks`` run is held to the counts.

- Traffic on all four members at DELAY 5, 45, 85 and 125 until multiframe lock and three frames more, with a substitute entry written and a decoded calendar entry read on each member.
- Both resets asserted in function mode, then ``test_mode`` high and ``scan_en`` high for 100 ``test_clk`` cycles while the resets are held, so every memory enable is low and only ``scan_en`` can open the gates. The clock muxes switch while both of their clocks are low.
- Function mode again, the reset values of the core registers and traffic at the reset settings.

Every one of the 32 gates must have at least one cycle with its enable high, one with its pin held low and exactly 100 cycles in shift. In the run of the present bench the regfile write clocks had 6,217 to 6,252 enabled cycles out of 16,523, the read clocks 4,239 to 4,376, and the tables 7 to 34. Over the 13 runs the check judged about 17 million gate cycles.

Shift is covered only as far as the memory clocks go. The bench holds both resets through it, and the scan chains, which the RTL does not have, are left to the scan simulation.

``make check-memory-clocks-negative`` runs ``tests/cases/bench/open_memory_gate.sh``, which ties the enable of ``u_read_gate`` high in a copy of the RTL, so the read clock of every regfile runs in every cycle. The ``memory_clocks`` run must then fail on the read gates and on nothing else. It did, with 145,293 mismatches, all from the read gates and the first in cycle 1, and none from the bench's data checks. The case takes about 30 s.

Gate-level simulation
---------------------

Sign-off's ``gatesim`` check repeats every run on the synthesized netlist and on the final netlist, from three random starts and from all ones. In the release run of commit a301ffa (release 1.2) the 11 runs of that bench passed on both netlists, 22 of 22. The present bench, with ``low_divider`` and the other changes below, passed 24 of 24 on the netlists of that same release database (``signoff run --only lock,design,bench,coverage,mutants,gatesim`` against the flow results of that run), and again 24 of 24 in the release run of commit 5410f34 (release 1.3), whose netlists are the same. The memory clock check is not part of these runs. The analyzer CRC check and the ``core_reset`` stimulus added with it passed 24 of 24 on both netlists of the release run of d2df302, in ``make signoff`` at 86272bf. The present bench, with the analyzer's check of the frame in flight at a SPACING write and the SPACING writes in traffic at the end of ``lock``, has not been run on netlists yet. Its SPACING writes in traffic are part of ``lock``, one of the runs of ``design.json``, so gatesim runs them on both netlists like every other run, as sign-off's bench does on the RTL.

Mutants
-------

The mutants check of the release run of commit a301ffa caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The present bench catches 30 of 30 and 19 of 20 in the same draw, in the run above and in the release run of commit 5410f34. With the memory clock gates of release 1.4 the draw moved a little (runs/release_1_4.rst), and the same bench caught 30 of 30 and 19 of 20 in the release run of 48e0631 and in ``signoff run --release`` at 2e7808d, 101 again the only survivor. The bench with the memory clock check and the ``memory_clocks`` run gave the same figures (``signoff run --only lock,design,bench,coverage,mutants``), and its 12 runs printed the same entry counts and figures as before, so the workload's stimulus is unchanged. With the analyzer CRC check, its ``core_reset`` stimulus and member 0 of ``delay`` without the bad-CRC rule, the same draw again gave 30 of 30 and 19 of 20 with 101 the only survivor, and coverage stayed at 99.4% of lines and 99.2% of branches. Every run but ``core_reset`` printed the same entry counts and figures as before.

The framer's SPACING rule of commit a60eb00 added branches to ``fxi_framer`` and moved the draw. On that RTL the bench of 5ab070b, which wrote SPACING only without traffic, caught 30 of 30 and 18 of 20, with 101 and the new 111 surviving (``signoff run --only mutants`` at 5ab070b), so mutant 111 came with the RTL and not with the bench. The present bench, with the SPACING writes in traffic in ``lock``, gave the same draw and the same verdicts, 30 of 30 and 18 of 20 with 101 and 111 surviving (``signoff run --only mutants``). In ``signoff run --only coverage`` its 12 runs reached 99.4% of lines (701 of 705) and 99.3% of branches (272 of 274), the drop of a held write at a block 0 position without the pattern included. The two branches left are in ``fxi_reg_bridge``. In ``signoff run --only lock,design,bench`` every run but ``lock`` printed the same entry counts and figures as before, and the runs took 41 s in all. Each survivor of release 1.2, and 111, is answered as follows.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 6 (all)
     - ``fxi_reg_bridge``, the retry state raises ``request`` to 0 instead of 1
     - caught by ``low_divider``. A management reset of one cycle in the first mgmt cycle of a core access at PLL_DIV 10 ends before the acknowledge synchronizer shows the cut access's acknowledge, so the next read is taken and meets that acknowledge with the old tag. The mutant never raises the request again, and the read is not answered.
   * - 92 (control)
     - ``fxi_framer`` of member 0, ``lock_loss`` stuck at 0
     - caught by ``multiframe``. Two missed frames on member 0 must give LOCK_LOSSES 1.
   * - 93 (control)
     - ``fxi_reg_bridge``, ``core_ready`` stuck at 1 in the request state in the logic of ``reg_rdata``
     - caught by ``core_reset``, ``lock_dip``, ``core_reset_phase`` and ``low_divider``, through the rule that a ``reg_err`` for a core that was not ready leaves ``reg_rdata`` unchanged. When an acknowledge and the core's reset reach the management side in the same cycle, the access ends with ``reg_err`` and the mutant loads the returned data.
   * - 101 (control)
     - ``fxi_delay_line``, ``fill`` resets to 8 instead of 0
     - equivalent, as argued below. It survives the present bench too.
   * - 111 (control)
     - ``fxi_framer`` of member 0, lane 1, ``missed`` forced to 0 where a confirm ends at a block 0 position
     - equivalent, as argued below.

Mutant 101 changes no output under any inputs. ``fill`` reaches nothing but ``fill_reached`` (``fill >= delay``), which in turn reaches only ``fill`` and ``send``, and both of those are loaded with constants while ``rst`` is high. ``delay`` comes from ``fxi_member_regs`` on the same ``rst`` and resets to 0. A write reaches it only through the member bus request register, which is also reset, so ``delay`` is still 0 in the first cycle after reset. In that cycle ``fill_reached`` is 1 whether ``fill`` is 0 or 8, and the edge that ends it loads ``fill`` with ``delay`` and ``send`` with ``write_next`` in both. From then on the two states are equal. Sign-off's proof cuts the instances, so it takes ``delay`` as a free input and cannot decide the mutant.

Mutant 111 changes ``missed`` only on the way out of CONFIRM. ``missed`` is read only under frame lock, at a block 0 position, and every way into frame lock passes the confirming block, which sets ``missed`` to 0 in the design and in the mutant alike. A held SPACING write leaves frame lock with ``missed`` as it was, but that value is never read before the next lock. Sign-off's proof did not decide the mutant in its time. A one-off proof of ``fxi_framer`` alone with abc pdr, the design against the mutant from reset with every input free, found the entry tags, frame and multiframe lock and the lock loss strobe equal in every cycle. The same proof failed after 271 cycles on a mutant that does show, one that never records a missed frame under frame lock. That proof is not kept in the repository.

Not checked
-----------

- ``tx_data`` at 0 in a cycle that sends nothing (Dinajpur-FXI specification, Data path, Delay line). The bench checks only ``tx_valid`` in such a cycle.
- ``scan_out`` and shift mode, which the scan simulation covers, apart from the memory clocks in shift (Memory clock check).
- The contents of the tables before they are written.
- The CRC at the analyzer of a member that is not clean and of a frame in flight at a core reset or DELAY drop (Analyzer CRC check). The model checks these frames bit by bit.
- SPACING writes in traffic below full rate or without frame lock. Only the last part of ``lock`` writes SPACING in traffic, at full rate under frame lock, and the bench fails any write whose guard holds a block 0 position under frame lock or a block without frame lock.
- PLL_DIV 2 to 7 and 9. The runs use 10, 8 and 1.
- At PLL_DIV 1, the joint reset sweep and the requests held through a management reset. At any divider but 10 a management reset also resets the core domain, so both reduce to the management reset cuts that ``low_divider`` makes.

Rules are placed four to a member at a time, so that every run works with any RULES_PER_MEMBER from 4 to 12. The fold and the substitute path are built per payload bit, per rule and per member, so the rules run covers each member and rule with random masks over all 64 bits.

Known misses
------------

This fault passes every run, and it stays listed.

- A fault that clears the held address, write flag and write data at a management reset. No stimulus at the ports can tell it from the design. At PLL_DIV 10 the core copies the held words within 3 core cycles (2.8 ns) of the request, and a management reset acts 4 ns after it at the earliest, even one shorter than its minimum. At every other divider the same reset returns PLL_DIV to 10, and the relock resets the core domain, which returns every core register to its reset value whether the cut access completed or not. Only a table write outlasts that reset, and the interface lets a write cut by a core reset land or not. A build with this fault, made by hand outside the mutants check, passed ``mgmt_reset``, ``core_reset``, ``lock_dip``, ``registers``, ``core_reset_phase``, ``mgmt_reset_phase`` and ``low_divider``.

A memory clock gate whose enable is held at 1 was listed here for release 1.4, because the macro's own enable pin still decides what the macro does and nothing at the ports changes. Only power showed it, about 2.8 mW for each pin held open. The memory clock check now catches it in our own RTL build (``open_memory_gate.sh`` above), but sign-off's bench, which may not look inside the design, still cannot. A gate held at 0 stops its macro. Run once by hand with the enable of ``u_read_gate`` tied low, it failed the data checks of ``workload``, ``delay``, ``core_reset``, ``mgmt_reset``, ``core_reset_phase``, ``mgmt_reset_phase`` and ``low_divider`` (nothing sent where an entry was due), besides the memory clock check. The five runs that keep every member at DELAY 0 passed, the memory clock check included, because no read enable rises in them.

The bridge's retry path and its tag check were listed here until release 1.2. The management resets of one cycle in ``low_divider`` now reach both: a build that drops the tag check fails that run by answering the next read with the response of the cut one.
