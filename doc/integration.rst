Integration notes
=================

Dinajpur-FXI is delivered as one flat hard block in ASAP7, and the tester
chip carries four of them, one per test port. Each block has its own PLL,
its own VDDA and VSSA bumps and its own forwarded clocks to its PCS and
analyzer neighbours. The top connects the pins, supplies the bumps, times the
core interface against the forwarded clocks and drives the resets and the
scan ports. The views come from ``make views`` (Views, Hand-off views).

Every figure is timed one corner at a time with the extracted SPEF of a
routed database. The forwarded clock and boundary tables come from the release
run of commit a60eb00 (release 1.6), and unless a section says otherwise the
other figures come from the routed database of commit 34365cf (the first full
pass). The open items that touch the top are listed at the end.

Outline
-------

The figures below hold for the block in R0, with its origin at the lower
left corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - die
     - 122.85 x 195.21
     - 23,982
   * - core, from (1.08, 1.08)
     - 120.69 x 193.05
     - 23,299
   * - PLL body (``u_pll``), from (86.592, 6.144)
     - 30 x 30
     - 900
   * - PLL ring, from (81.592, 1.144)
     - 40 x 40
     - 1,600

The abstract obstructs every layer that the block uses, M1 to M9, over the
whole outline. The top therefore routes nothing across the block and reaches
each pin from outside its edge.

Pin plan
--------

Every signal pin sits on the die edge, 0.2 um deep and as wide as its layer,
on the track nearest the position that ``flow/pins.tcl`` computes. Edge pins
alternate M4 and M6, and south and north pins alternate M5 and M7, so that
neighbouring pins never share a layer.

Each member's receive group and transmit group fill the rows of its own band,
member 0 at the north. A group holds 134 pins over 37.4 um (about 0.28 um
apart), ordered from north to south as lane 0 valid, lane 0 data bits 0 to 65,
lane 1 valid and lane 1 data bits 0 to 65. The north pin of each group is on
M4. The transmit groups mirror the receive groups in the same rows on the east
edge.

.. list-table:: Receive and transmit groups
   :header-rows: 1

   * - member
     - rows (y, um)
     - receive pins, west edge, north to south
     - transmit pins, east edge, north to south
   * - 0
     - 193.740 to 156.304
     - ``rx_valid[0]``, ``rx_data[0]`` to ``[65]``, ``rx_valid[1]``,
       ``rx_data[66]`` to ``[131]``
     - ``tx_valid[0]``, ``tx_data[0]`` to ``[65]``, ``tx_valid[1]``,
       ``tx_data[66]`` to ``[131]``
   * - 1
     - 155.532 to 118.096
     - ``rx_valid[2]``, ``rx_data[132]`` to ``[197]``, ``rx_valid[3]``,
       ``rx_data[198]`` to ``[263]``
     - ``tx_valid[2]``, ``tx_data[132]`` to ``[197]``, ``tx_valid[3]``,
       ``tx_data[198]`` to ``[263]``
   * - 2
     - 117.324 to 79.888
     - ``rx_valid[4]``, ``rx_data[264]`` to ``[329]``, ``rx_valid[5]``,
       ``rx_data[330]`` to ``[395]``
     - ``tx_valid[4]``, ``tx_data[264]`` to ``[329]``, ``tx_valid[5]``,
       ``tx_data[330]`` to ``[395]``
   * - 3
     - 79.116 to 41.680
     - ``rx_valid[6]``, ``rx_data[396]`` to ``[461]``, ``rx_valid[7]``,
       ``rx_data[462]`` to ``[527]``
     - ``tx_valid[6]``, ``tx_data[396]`` to ``[461]``, ``tx_valid[7]``,
       ``tx_data[462]`` to ``[527]``

.. list-table:: Other pins
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
     - order
   * - ``fwd_clk_pcs``
     - west
     - M4
     - y = 21.180
     - alone below the member bands
   * - ``fwd_clk_ana``
     - east
     - M4
     - y = 41.244
     - just above the PLL ring, below the transmit groups
   * - register port, clocks and resets
     - south
     - M5 and M7, from M5
     - x = 52.092 to 81.104
     - west to east: ``mgmt_rst_n``, ``mgmt_clk``, ``reg_req``,
       ``reg_write``, ``reg_addr[15]`` to ``[0]``, ``reg_wdata[31]`` to
       ``[0]``, ``reg_ack``, ``reg_err``, ``reg_rdata[31]`` to ``[0]``,
       ``core_rst_n``, ``ref_clk``
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - M5 (in), M7 (out)
     - x = 4.572 and 5.136 for k = 0, to 117.708 and 118.288 for k = 15
     - one pair at the centre of each sixteenth of the core width, k from
       west to east, ``scan_in[k]`` west of ``scan_out[k]``
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - north
     - M5, M7, M5
     - x = 60.444, 61.456, 62.412
     - at the centre of the north edge

The reference clock is the east end of the south group, next to the PLL's
REF_CLK pin.

Supplies and bumps
------------------

The block has four supply nets, all brought to M9 straps that stand in the
abstract as pins.

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - M9 pins (um)
     - load
   * - ``VDD``, ``VSS``
     - 0.7 V (0.63 V at SS, 0.77 V at FF)
     - straps 1.6 wide at a pitch of 8, VDD at x = 2.28 + 8 n and VSS at
       x = 6.28 + 8 n, over the full height west of the ring and from
       y = 42.144 above it
     - the logic and the 20 memories
   * - ``VDDA``
     - 0.7 V
     - four straps over the PLL body at x = 87.792 + 8 n, y = 8.344 to
       29.944
     - the PLL alone, a steady 3 mA (2.1 mW)
   * - ``VSSA``
     - 0 V
     - four straps over the PLL body at x = 91.792 + 8 n, y = 13.344 to
       34.944 (the last one 0.8 wide)
     - return of VDDA

VDDA and VSSA are the PLL's only supply pins. They are kept apart from VDD
and VSS through LVS, so the top must feed them from their own bumps and never
join them to VDD or VSS on the die.

The bump plan comes from the floorplan stage of the flow of commit 41aa222
(``2_power_sources.toml``), which signoff's power sources repeat. Each bump
is a 16 um pad over the M9 straps of its net, fed as points on those straps.

- VDD and VSS share five bump rows, 40 um apart and centred on the core, at
  y = 17.605, 57.605, 97.605, 137.605 and 177.605.
- Along each row the two nets alternate every 20 um, VDD at x = 11.08, 51.08
  and 91.08 and VSS at x = 31.08, 71.08 and 111.08.
- The bottom row has no bump at x = 91.08 or 111.08, where they would fall
  on the PLL and its ring, so VDD and VSS have 14 bumps each.
- VDDA has one bump at (96.592, 13.644) and VSSA one at (108.592, 28.644),
  over opposite quarters of the PLL.

Sharing the rows brings both nets within 17 um of the north and south edges
of the core. The pitch of 40 um for each of VDD and VSS is a starting value,
to be set from the measured power, so the top must take the bump plan from
each release.

Share of the drop
~~~~~~~~~~~~~~~~~

The specification allows 2% of static drop on each of VDD, VSS, VDDA and
VSSA (14 mV at 0.7 V), shared between the levels because their drops add. We
design the block to take 1.5% from its bumps to its cells, which would leave
0.5% (3.5 mV) to the chip grid, the bumps and the package.

Sign-off's ``ir`` check feeds the grid at the bump points above, with the
activity of the gate-level workload. The figures below come from the release
run of commit a60eb00 (release 1.6, sign-off at 76f7d05 on its routed database).
Release 1.3 read 1.80% on VDD and 1.52% on VSS, before the memory
clock gates took 45 mW off the workload.

.. list-table:: Static drop from the bumps to the cells
   :header-rows: 1

   * - net
     - drop (% of 0.7 V)
     - drop (mV)
     - worst point (um)
   * - ``VDD``
     - 0.73
     - 5.14
     - ``u_member2/u_delay_line/g_regfile[2].u_regfile/u_macro`` (71.4, 99.0)
   * - ``VSS``
     - 1.07
     - 7.50
     - ``u_member2/u_delay_line/g_regfile[1].u_regfile/u_macro`` (59.0, 98.6)
   * - ``VDDA``
     - 0.105
     - 0.736
     - ``u_pll``
   * - ``VSSA``
     - 0.120
     - 0.839
     - ``u_pll``

The workload draws 100.8 mW at TT, 71.0 mW of it in the macros. Sign-off
adds the specification's figures for IR (1.5 mW per regfile and 0.3 mW per
table) to each macro's own Liberty power, so the macro share is counted on
top and the drop is a conservative figure. The figures rest on the abstract
memory models and are estimates.

VDD and VSS now stay within the 1.5% that the block was designed to take.
At the worst points the chip grid, the bumps and the package have 1.27%
(8.9 mV) left on VDD and 0.93% (6.5 mV) on VSS. VDDA and VSSA leave nearly
all of their 2% to the top. A workload with every member at a nonzero delay
runs member 0's read clocks too, and would draw more.

PLL ring
--------

The PLL datasheet asks for a 5 um ring around the PLL that is free of cells,
core straps and signal wires other than the PLL's own. The ring lies wholly
inside the block, 1.144 um from the south edge and 1.258 um from the east
edge. Inside the block it is a placement blockage, and a routing blockage on
M1 to M7 but for a slot from each PLL signal pin to its outer edge. The core
straps stop at its outer edge, on M9 too.

The top keeps the ring clear as long as it:

- places no cell over the block outline, which keeps every top cell at least
  6.144 um from the PLL body on the south and 6.258 um on the east;
- routes nothing over the block, which the abstract's obstructions enforce;
- puts no VDD or VSS bump, strap or via over the PLL and its ring. Only the
  VDDA and VSSA pads lie there, and each reaches 0.5 um into the ring beyond
  the body (the VDDA pad on the south side, the VSSA pad on the north side).

The floorplan check holds cells and core straps out of the ring. It cannot
read routed wire shapes in the installed OpenROAD, so no foreign wire in the
ring has been ruled out on the routed database. Sign-off's routing check
holds the signals to M7.

Clocks
------

``ref_clk`` (106.25 MHz) enters on the south edge and reaches only the PLL.
The PLL multiplies it by ten (``PLL_DIV`` resets to 10) to the core clock of
941 ps, which starts at ``u_pll/CLK_CORE`` inside the block. ``mgmt_clk``
(250 MHz) is asynchronous to it and has a small tree of its own. In both test
modes ``test_clk`` (100 MHz) replaces both clocks through the clock muxes.

For balancing with the neighbours, ``make check-final`` measured the core
tree from CLK_CORE over every register and memory clock pin.

.. list-table:: Core tree, check-final on the routed database of commit 34365cf
   :header-rows: 1

   * - corner
     - insertion, latest sink (ps)
     - skew (ps)
     - mean of the register clock pins (ps)
   * - SS
     - 246.5
     - 36.5
     - 223.2
   * - TT
     - not measured
     - not measured
     - 173.7
   * - FF
     - 162.8
     - 24.4
     - 147.1

The means come from the boundary sessions of ``make views``, which take each
register's arrival midway between early and late and leave the memories
out, as the port budgets do.

Forwarded clocks
~~~~~~~~~~~~~~~~

``u_pll/CLK_FWD`` lags CLK_CORE by a quarter of the output period (235.25 ps
at the divider of 10) in the PLL view, at every corner. It drives
``fwd_clk_ana`` through a BUFx12f just above the ring, and ``fwd_clk_pcs``
through a BUFx12f and two repeaters along the south strip to the west edge.
Both carry the PLL's 10 ps period jitter, and in the PLL model they stay low
until the first lock.

.. list-table:: Rising edge at the forwarded clock pins after the CLK_CORE edge, boundary check of the release run of commit a60eb00
   :header-rows: 1

   * - corner
     - ``fwd_clk_pcs``, early to late (ps)
     - from the core register mean (ps)
     - ``fwd_clk_ana``, early to late (ps)
     - from the core register mean (ps)
     - fwd_clk_pcs after fwd_clk_ana (ps)
   * - SS
     - 301.6 to 310.3
     - +61.2
     - 254.4 to 256.7
     - +10.8
     - 50.3
   * - TT
     - 289.2 to 296.3
     - +102.4
     - 250.3 to 252.1
     - +60.9
     - 41.5
   * - FF
     - 282.7 to 288.9
     - +125.0
     - 248.1 to 249.7
     - +88.1
     - 36.9

The offset of CLK_FWD is fixed while the core tree speeds up, so both
forwarded clocks move later against the core registers from SS to FF, by
about 64 ps for fwd_clk_pcs and 77 ps for fwd_clk_ana. These figures rest on
the PLL view and count as estimates.

Core interface timing
---------------------

The timing models carry no arcs for ``rx_*``, ``tx_*`` and ``core_rst_n``,
because the core clock starts inside the block. Each corner's boundary SDC
gives instead the receive window against ``fwd_clk_pcs``, the transmit window
against ``fwd_clk_ana`` and a bound on ``core_rst_n``, at the block pins
(Views, Boundary constraints). The top reads it once for each
instance, after the block's model of the same corner, and sets its own
uncertainty on the forwarded clocks:

.. code-block:: tcl

   set ::fxi_instance u_port0/u_fxi
   read_sdc dinajpur_fxi_boundary_ss.sdc
   set_propagated_clock [get_clocks u_port0/u_fxi/fwd_clk_*]
   set_clock_uncertainty -setup 28 [get_clocks u_port0/u_fxi/fwd_clk_*]
   set_clock_uncertainty -hold 8 [get_clocks u_port0/u_fxi/fwd_clk_*]

The windows include the block's own 5% derates and leave out the clock
uncertainty, the top's wire and load, and the top's OCV. The room below is
what is left for the top's wires and the neighbour's own clock tree and
registers, from the forwarded clock edge at the block pin, before the top's
uncertainty.

.. list-table:: Room at the block pins (ps), boundary check of the release run of commit a60eb00
   :header-rows: 1

   * - corner
     - receive setup
     - receive hold
     - transmit setup
     - transmit hold
     - ``core_rst_n``, source to pin
   * - SS
     - 688.6
     - 127.3
     - 739.2
     - 58.2
     - 885.8
   * - TT
     - 713.5
     - 141.9
     - 862.7
     - -13.7
     - 903.4
   * - FF
     - 722.8
     - 150.3
     - 931.2
     - -54.8
     - 911.9

A PCS that launches on fwd_clk_pcs must bring its data to every rx pin within
688.6 ps of the edge at the block pin at SS, and no earlier than 127.3 ps
before that edge. An analyzer that captures on the next rising edge of fwd_clk_ana has
739.2 ps of setup room at SS, but at TT and FF the transmit data changes
before the fwd_clk_ana edge at the pin (by up to 54.8 ps at FF, on
``tx_data[122]``). Its data wire must then be longer than its clock path by
at least 54.8 ps plus its own hold time at FF.

The windows are the routed design's and will move with each release. The
contract stays the specification's budgets (Dinajpur-FXI interface, Port
timing): the receive input delay of 376 ps and the transmit output delay of
470 ps, both against the mean arrival of the core clock at the registers.

Resets
------

Both resets are active low and asynchronous to every clock. The management
reset is asserted at the second ``mgmt_clk`` edge after ``mgmt_rst_n`` falls
and ends at the second edge after it rises. The core reset is asserted at the
third core edge after ``core_rst_n`` falls (two synchronizer stages and the
reset controller's register), so the core flops are cleared at the fourth, and
it ends at the 18th core edge after the rise (Dinajpur-FXI specification,
Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - timing at the pin
   * - ``core_rst_n``
     - the core domain: members, core registers, skew monitor, core side of
       the bridge
     - 4 core cycles at the current divider (3.8 ns at PLL_DIV 10, 37.6 ns
       at PLL_DIV 1)
     - bound in the boundary SDC, 876.4 ps at SS from its source
   * - ``mgmt_rst_n``
     - management registers, the bridge's request and state flops
     - 4 management cycles (16 ns)
     - setup against ``mgmt_clk`` in the models, no hold

The top must bring the block up in this order:

#. Start ``ref_clk`` and ``mgmt_clk`` with both resets low.
#. Keep ``mgmt_rst_n`` low for at least 4 ``mgmt_clk`` cycles. ``PLL_DIV``
   takes its reset value of 10 only on ``mgmt_clk`` edges during the
   management reset, and the PLL locks on a stable divider.
#. Keep ``core_rst_n`` low until at least 4 core cycles after the PLL first
   locks. The PLL gives no core clock before its first lock, and the top
   sees the lock only in ``PLL_STATUS`` on the register port. In the PLL
   model lock comes 32 reference cycles (301 ns) after the divider settles,
   but the real lock time is the datasheet's.
#. The core domain leaves reset once ``core_rst_n`` and the lock have both
   been high for 16 core cycles behind their synchronizers. Software then waits for bit 0 of
   ``BRIDGE_STATUS`` (core ready) before its first core access, which
   otherwise ends with ``reg_err``.

Later on, either reset may be asserted alone. A write of a new ``PLL_DIV``
drops the lock and holds the core domain in reset until 16 core cycles after
the lock returns, and every window above then changes with the period.

Scan hookup
-----------

The block has full scan in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``
on the north edge. The top drives these ports from the tester
(Test, Scan chains).

.. list-table::
   :header-rows: 1

   * - port
     - function
     - capture
     - shift
   * - ``test_mode``
     - 0 in function, static
     - 1
     - 1
   * - ``scan_en``
     - 0 in function
     - 0
     - 1
   * - ``test_clk``
     - stopped in function
     - 100 MHz
     - 100 MHz
   * - ``ref_clk``
     - 106.25 MHz
     - held low
     - held low

With ``test_mode`` at 1 both clock muxes select ``test_clk``, so the core and
management trees run on one clock, and every clock gate passes it in shift.
The tester holds ``ref_clk`` low in both test modes, so the PLL and the
forwarded clocks stand still. The shift SDC gives the tester 4 ns of the
10 ns period at each side of ``scan_in`` and ``scan_out``.

.. list-table:: Chains of the flow of commit 34365cf (3_scan_chains.tsv)
   :header-rows: 1

   * - chains
     - flops each
     - clock trees
     - output
   * - 0 to 8, 10 to 13
     - 714
     - core
     - as shifted in
   * - 9
     - 714 (562 core, then 152 management)
     - core, lockup latch ``scan_lockup_9`` (DLLx1), management
     - as shifted in
   * - 14, 15
     - 713
     - core
     - inverted

The chains hold 11,422 flops in all. ``SDFHx1`` has only a QN output, so a
chain of L flops returns the bit that entered L - 1 cycles before, inverted
when L is odd. Chain 9 passes once from the core tree to the management tree,
through the lockup latch, and never back. The memories and the PLL are not in
the chains.

What the top must not assume
----------------------------

- That the models time the core interface. They carry no arcs for ``rx_*``,
  ``tx_*`` and ``core_rst_n``, so these pins are timed by the boundary SDC or
  flat from the netlist and the SPEF.
- That a model or a boundary SDC of one corner serves another. Each is
  written and checked in a session of its own corner.
- That the forwarded clocks are aligned with the core clock or with each
  other. fwd_clk_ana is 10.8 ps to 88.1 ps after the core register mean and
  fwd_clk_pcs 61.2 ps to 125.0 ps, and fwd_clk_pcs lags fwd_clk_ana by
  36.9 ps to 50.3 ps.
- That ``tx_*`` change after the fwd_clk_ana edge. At TT and FF they change
  up to 13.7 ps and 54.8 ps before it (``tx_data[201]`` and ``tx_data[122]``).
- That the windows are a budget. They show the margin of this routed
  database, which a later release may use. The budgets are the
  specification's.
- That the forwarded clocks run before the first lock or in a test mode, or
  keep 941 ps after a change of ``PLL_DIV``.
- That VDDA and VSSA may be joined to VDD and VSS, or that a VDD or VSS bump
  may sit over the PLL ring.
- That the block leaves 0.5% of the drop to the top. At its worst points it
  leaves 0.20% (1.4 mV) on VDD and 0.49% (3.4 mV) on VSS.
- That the ring is proven free of foreign wires on the routed database. Only
  cells and straps are checked there so far.
- That ``scan_in`` meets hold in shift. The 16 ``scan_in`` paths miss hold by
  up to 82.7 ps at SS, and 31 scan ports have no port buffer, in the
  sign-off run of commit 34365cf. Both stand as open items of the block.
- That the models carry OCV or the 10% derate of the memories. The top
  applies its own derates.
