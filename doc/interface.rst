Dinajpur-FXI interface
======================

The unit has a receive and a transmit bus of four members, a forwarded clock to each neighbor, a register port on its own clock, and scan pins. Behaviour behind the ports is in the Dinajpur-FXI specification.

Ports
-----

Member ``m``, lane ``l`` uses bits ``[(2m+l)*66 +: 66]`` of the data buses and bit ``2m+l`` of the valids.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``rx_data``
     - in
     - 528
     - core_clk
     - west
     - received blocks from the PCS, two per member
   * - ``rx_valid``
     - in
     - 8
     - core_clk
     - west
     - one per received block
   * - ``tx_data``
     - out
     - 528
     - core_clk
     - east
     - blocks to the analyzer
   * - ``tx_valid``
     - out
     - 8
     - core_clk
     - east
     - one per sent block
   * - ``fwd_clk_pcs``
     - out
     - 1
     - core_clk_fwd
     - west
     - forwarded clock to the PCS
   * - ``fwd_clk_ana``
     - out
     - 1
     - core_clk_fwd
     - east
     - forwarded clock to the analyzer
   * - ``ref_clk``
     - in
     - 1
     -
     - south
     - PLL reference, 106.25 MHz
   * - ``mgmt_clk``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - south
     - management domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - mgmt_clk
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - mgmt_clk
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - mgmt_clk
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - mgmt_clk
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt_clk
     - south
     - access done, one cycle
   * - ``reg_err``
     - out
     - 1
     - mgmt_clk
     - south
     - access failed, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - mgmt_clk
     - south
     - read data, valid with ``reg_ack`` of a read
   * - ``test_clk``
     - in
     - 1
     -
     - north
     - scan clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in function, 1 in test
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - north
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - test_clk
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - test_clk
     - north
     - chain outputs, low until the chains are stitched

In function ``test_mode`` and ``scan_en`` are 0.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
   * - receive
     - input delay 376 ps of the 941 ps period
   * - transmit
     - output delay 470 ps
   * - register port
     - 1.8 ns each way of the 4 ns period

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four until it sees ``reg_ack`` or ``reg_err`` high for one cycle. It then lowers ``reg_req`` for at least one cycle before the next request. ``reg_rdata`` is valid in the ``reg_ack`` cycle of a read. An access to a mapped register that ends with ``reg_err``, because the core domain was in reset or the PLL unlocked, leaves ``reg_rdata`` as it was in the cycle before. After any other ``reg_err`` its value is undefined.

Management registers answer in at most 3 cycles. Core registers answer in about 10 management cycles at ``PLL_DIV`` 10, and a table access can take a few core cycles more. After a core access the port takes the next request only when the core has seen the last one fall, which takes up to 3 core cycles and 3 management cycles from the answer. At ``PLL_DIV`` 1 that adds up to 10 cycles to a management access raised straight after a core access.

The management reset takes effect at the second ``mgmt_clk`` edge after ``mgmt_rst_n`` falls and ends at the second edge after it rises. An answer can still appear in the cycle after the second edge. From the third edge until the reset ends the port answers nothing. A request that is high when the reset ends is accepted at the next edge, so the first access after a reset is answered up to 5 cycles after ``mgmt_rst_n`` rises. Every access ends with exactly one of ``reg_ack`` and ``reg_err``.

``reg_err`` ends an access to an unmapped address, an access to a rule beyond ``RULES_PER_MEMBER``, and any core access while the core domain is in reset or the PLL is unlocked. It also ends a core access in flight when the core domain enters reset. A write to a read-only register is ignored and acknowledged.

Register map
------------

Addresses are word addresses. Unlisted addresses are unmapped.

Management registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x46584901
     - identification
   * - 0x0001
     - PLL_DIV
     - RW
     - 10
     - [4:0] PLL feedback divider, 1 to 10
   * - 0x0002
     - PLL_STATUS
     - RO
     - 0
     - [0] PLL lock, synchronized to mgmt_clk
   * - 0x0003
     - BRIDGE_STATUS
     - RO
     - 0
     - [0] core ready (core out of reset and PLL locked), [31:16] accesses ended with ``reg_err``, wrapping
   * - 0x0004
     - SCRATCH
     - RW
     - 0
     - [31:0] free for software

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x1000
     - CORE_SCRATCH
     - RW
     - 0
     - [31:0] free for software
   * - 0x1001
     - TIME_NOW
     - RO
     - 0
     - [31:0] skew monitor counter
   * - 0x1002 + m
     - MF_TIME[m]
     - RO
     - 0
     - [31:0] counter at block 0 of frame 0 of member ``m``
   * - 0x1006
     - RULE_COUNT
     - RO
     - RULES_PER_MEMBER
     - [3:0] rules per member

Member registers
~~~~~~~~~~~~~~~~

Member ``m`` occupies 0x2000 + 0x1000 m to 0x2FFF + 0x1000 m. Offsets:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - DELAY
     - RW
     - 0
     - [6:0] delay ``d`` in entries
   * - 0x001
     - SPACING
     - RW
     - 1023
     - [9:0] calendar repetitions between overhead blocks, 2 to 1023 (a value of 0 or 1 in bits [9:0] stores 2)
   * - 0x002
     - STATUS
     - RO
     - 0
     - [0] frame lock, [1] multiframe lock, [2] C, [3] RPF. C and RPF follow the multiframe lock bit by two core cycles
   * - 0x003
     - GROUP
     - RO
     - 0
     - [19:0] group number
   * - 0x004
     - PHY_NUMBER
     - RO
     - 0
     - [7:0] PHY number
   * - 0x005
     - CRC_ERRORS
     - RO
     - 0
     - [15:0] received CRC errors, wrapping
   * - 0x006
     - MISMATCHES
     - RO
     - 0
     - [15:0] overhead blocks passed unchanged against the prediction, wrapping
   * - 0x007
     - LOCK_LOSSES
     - RO
     - 0
     - [15:0] frame lock losses, wrapping
   * - 0x008 + k
     - PHY_MAP[k]
     - RO
     - 0
     - [31:0] PHY map bits [32k+31:32k], k = 0 to 7
   * - 0x010
     - SLOT_BREAKS
     - RO
     - 0
     - [15:0] sent entries that break the calendar slot order, saturating at 0xFFFF
   * - 0x100 + 8r
     - RULE_CTRL[r]
     - RW
     - 0
     - [0] enable, [5:1] frame, [6] any frame, [9:7] block, [10] XOR (0 overwrite), [11] bad CRC, [12] substitute (stored only with block = 1)
   * - 0x101 + 8r
     - RULE_MASK_LO[r]
     - RW
     - 0
     - mask payload bits [31:0]
   * - 0x102 + 8r
     - RULE_MASK_HI[r]
     - RW
     - 0
     - mask payload bits [63:32]
   * - 0x103 + 8r
     - RULE_VALUE_LO[r]
     - RW
     - 0
     - value payload bits [31:0]
   * - 0x104 + 8r
     - RULE_VALUE_HI[r]
     - RW
     - 0
     - value payload bits [63:32]
   * - 0x200 + e
     - CAL_TABLE[e]
     - RO
     - none
     - [27:0] decoded calendar entry ``e``, 0 to 63
   * - 0x300 + e
     - SUB_TABLE[e]
     - RW
     - none
     - [27:0] substitute calendar entry ``e``, 0 to 63, in the format of CAL_TABLE. The engine uses the client field [15:0] alone

The core clock is ``PLL_DIV`` times the reference, so 10 gives the 941 ps that the block is built and timed for, and 1 to 9 give slower core clocks down to 9.41 ns (106.25 MHz) for bring-up and test. Every function and every outcome below holds from 1 to 10. The register takes any 5-bit value, but 0 stops the PLL, and values above 10 run the core faster than its timing.

SLOT_BREAKS is cleared by the core reset only. It stays at 0 in traffic, through frame lock and its loss, SPACING writes and DELAY increases. A DELAY write that drops entries adds at most 1. The rule is in the Dinajpur-FXI specification (Data path, Slot check).

Rule ``r`` runs from 0 to ``RULES_PER_MEMBER - 1``. Offsets 0x105 to 0x107 of each rule are unmapped. The tables are memories, so their contents after power-up are undefined and a reset does not clear them.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register access and framer write on ``u_cal_table`` in one cycle
     - the framer writes first, and the register access waits one core cycle for each framer write. A read returns the entry after the write.
   * - register access and engine read on ``u_sub_table`` in one cycle
     - the engine reads first, and the register access waits. A register write that waits is applied after the engine's read, so that read returns the old entry.
   * - rule word written while the engine folds for the next overhead block
     - the fold follows the rule words in every cycle. A block gets the control word that the core held two cycles before the block reached the engine and the mask and value words of the cycle before, and for a word written in those cycles the order is free. The block gets the old or the new value of that word, never a mix within the word. Software disables a rule before it changes its other words.
   * - DELAY written in traffic
     - takes effect at one entry boundary. A decrease drops exactly ``F - d`` entries, an increase holds the output for ``d - F`` writes. No entry is sent twice or out of order.
   * - SPACING written while locked
     - the frame in flight is counted with the old spacing and tagged whole. Frame and multiframe lock drop at the next block 0 position, where the search restarts with the new spacing. STATUS shows lock until then, up to one frame of valid blocks after the write. Without traffic the lock is kept.
   * - counter or timestamp read while it changes
     - the read returns the value before or after that cycle's change. The order is free.
   * - PHY_MAP, GROUP or PHY_NUMBER read while the framer updates them
     - the order is free, and each word is read whole.
   * - core access while the core domain is in reset or the PLL unlocked
     - ``reg_err``, and nothing is written.
   * - core domain enters reset while a core access is in flight
     - ``reg_err``, or ``reg_ack`` with the correct data when the access had completed in the core before the reset was seen. A write may or may not have reached the core before the reset cleared it.
   * - management reset while a core access is in flight, with ``PLL_DIV`` at 10
     - the access completes in the core with its own address and data, and is not acknowledged.
   * - management reset while a core access is in flight, with ``PLL_DIV`` at another value
     - the reset also returns ``PLL_DIV`` to 10, so the PLL relocks and the core domain is reset as after a divider write. The access is not acknowledged, and the core registers return to their reset values.
   * - management reset shorter than its minimum, with ``PLL_DIV`` at 10
     - an error of the master, with a defined outcome. Once its synchronizer sees the reset, the management side is reset for at least one cycle, and the cut access completes in the core as after a reset of minimum length. Its acknowledge may still be on its way when the next core request is raised, so the next request may meet it, and is then withdrawn and raised again. The next access is answered once, with its own data.
   * - management reset shorter than its minimum, with ``PLL_DIV`` at another value
     - as with a reset of minimum length at that divider. A core access raised as the reset ends may end with ``reg_err``.
   * - PLL_DIV written with a new value
     - the PLL loses lock, the core domain is held in reset until 16 core cycles after lock returns. The divider changes at the edge that raises the write's ``reg_ack``, the PLL drops LOCK at its next reference edge (up to 9.53 ns later at SS), and the lock reaches the management side through two flops. A PLL_STATUS or BRIDGE_STATUS read answered up to 4 ``mgmt_clk`` cycles after that ``reg_ack`` can still show lock and core ready, and a core access raised then ends with ``reg_err``. Software waits at least 5 cycles after the ``reg_ack`` before it polls for core ready.
