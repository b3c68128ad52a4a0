Views
=====

The PLL is a black box known only from its datasheet, so we write its
abstract, its timing views and its simulation model ourselves. The memories
are the platform's fakeram macros, whose LEF and typical Liberty we use as
shipped, with simulation models of our own. All PLL timing and power figures
below are our model of the datasheet and count as estimates, as do figures
that rest on the typical-only memory views.

PLL abstract
------------

``fxi_pll`` is a 30 x 30 um ``CLASS BLOCK`` macro (``views/fxi_pll.lef``). It
obstructs M1 to M7 over the whole body, except for a notch around each signal
pin on M4 and M7 that keeps the wide-metal spacing of 72 nm. M8 and M9 stay
open above it.

The PLL sits in the south-east corner of the die, so its signal pins face the
core on the north and west edges only, with the macro in R0.

=========== ====== ====== ===== ================================= ==========================
pin         dir    edge   layer centre from the macro origin (um) use
=========== ====== ====== ===== ================================= ==========================
REF_CLK     in     west   M4    y = 4.812                         106.25 MHz reference
LOCK        out    west   M4    y = 12.012                        lock, asynchronous
DIV[0..4]   in     west   M4    y = 12.972 + 0.96 k               divider, static
CLK_CORE    out    north  M7    x = 8.016                         core clock root
CLK_FWD     out    north  M7    x = 22.032                        forwarded clock root
VDDA        inout  body   M8    straps y = 2.2-3.8, 12.2-13.8,    analog supply
                                22.2-23.8
VSSA        inout  body   M8    straps y = 7.2-8.8, 17.2-18.8,    analog ground
                                27.2-28.8
=========== ====== ====== ===== ================================= ==========================

The pin order follows the floorplan:

- REF_CLK is the lowest west pin, nearest the south-edge reference pin, and
  7 um from the other signals so that nothing couples into the reference.
- LOCK and the divider face the register block west of the PLL, LOCK first
  and the divider bits in order above it.
- CLK_CORE is at the west end of the north edge, where the trunk leaves for
  the die centre. CLK_FWD is 14 um further east, towards the buffer of
  fwd_clk_ana above the ring.

Signal pins are 0.192 um long and lie on track centres when the macro origin
is on a multiple of 0.064 um in x (M7 tracks) and of 0.048 um in y (M4
tracks), counted from the die origin. A 0.192 um grid meets both. The six M8
straps are 1.6 um wide and span the full width, so that VDDA and VSSA straps
on M9 can drop onto them anywhere across the body. The technology LEF counts
1000 database units per um, and every coordinate is on its 1 nm
manufacturing grid.

PLL timing views
----------------

``views/fxi_pll_ss.lib``, ``fxi_pll_tt.lib`` and ``fxi_pll_ff.lib`` share the
platform's operating points. Times are in ns and capacitances in pF, as in the
fakeram views. The kit libraries use ps and fF, and OpenSTA takes its units
from the first library read, so the macro views must be read after the kit.

======= ============= ============ ============= ============== ===========
corner  conditions    latency (ns) load (ns/pF)  slew at 46 fF  VDDA (mW)
======= ============= ============ ============= ============== ===========
SS      0.63 V, 100 C 0.056        0.41          0.048 ns       1.89
TT      0.70 V, 25 C  0.040        0.29          0.036 ns       2.10
FF      0.77 V, 0 C   0.033        0.24          0.031 ns       2.31
======= ============= ============ ============= ============== ===========

The latency is the delay from REF_CLK to CLK_CORE at a 5 fF load, and it grows
by the load figure for each pF beyond that.

- REF_CLK is a clock input of 2 fF with a transition limit of 80 ps and
  pulse-width limits of 2 ns.
- CLK_CORE and CLK_FWD have combinational arcs from REF_CLK, which give their
  drive (about that of a BUFx16f) and their output latency. Both may load up
  to 120 fF. The constraints create clocks on both pins, and a clock created
  on a pin stops ref_clk there, so ref_clk reaches no register.
- CLK_FWD lags CLK_CORE by a quarter of the output period, 0.23525 ns at the
  reset divider of 10, at every corner. This is the waveform of core_clk_fwd.
  After its short buffering the forwarded clock then reaches the ports near
  the mean arrival of the core tree.
- The period jitter is 10 ps peak at both outputs. The setup uncertainty of
  28 ps holds it and 18 ps for tree jitter and margin.
- DIV has no arcs. LOCK is launched by REF_CLK through a rising-edge arc
  (0.120 ns at SS) and has a load limit of 20 fF. The functional constraints
  bound its wires with set_max_delay from ref_clk, which acts through that arc.
- The analog core draws a steady 3 mA from VDDA (2.1 mW). The Liberty leaves it out, and the sign-off configuration adds it as macro power, so it is counted once in power and IR analysis.

The figures also stand as the user attributes ``pll_output_latency``,
``pll_phase_offset`` and ``pll_period_jitter`` (ns) on the output pins, which
the constraints cite.

PLL simulation model
--------------------

``views/fxi_pll.sv`` has the signal pins alone. It behaves as follows:

- Each rising REF_CLK edge measures the reference period.
- LOCK rises after 32 REF_CLK cycles of a stable, nonzero DIV. Any change of
  DIV drops LOCK at the next reference edge, for 32 cycles.
- CLK_CORE and CLK_FWD stay low until the first lock. From then on each
  reference edge starts DIV output periods of the measured period divided by
  DIV, with CLK_CORE rising on the reference edge and CLK_FWD a quarter of an
  output period later. They keep running while LOCK is low.
- While ``fxi_pll_sim_pkg::force_unlock`` is 1, LOCK is 0 and the clocks keep
  running. LOCK returns as soon as the bit is cleared, which gives a lock dip
  of exact length.

The model has no reset of its own and starts in a known state whatever the
simulator fills in. The package ``views/fxi_pll_sim_pkg.sv`` belongs to the
testbench files, ahead of the bench. Icarus does not accept an assignment to
``fxi_pll_sim_pkg::force_unlock``, so the testbench imports the package and
writes ``force_unlock`` by its plain name.

Memory models
-------------

``views/fakeregfile_128x64.sv`` and ``views/fakeram7_64x28.sv`` have exactly
the signal pins of the platform LEFs. Enables are active high, as the
Liberty's power conditions show. Neither model has initial contents.

============== ========================================================================
regfile pin    behaviour on the rising edge of its clock
============== ========================================================================
wclk           with wen_in = 1, each bit of word waddr_in whose wmask_in bit is 1 takes
               wdata_in, and the other bits keep their value
rclk           with ren_in = 1, rdata_out takes word raddr_in as it was before any write
               at the same edge, and with ren_in = 0 it holds
============== ========================================================================

============== ========================================================================
table inputs   behaviour on the rising edge of clk
============== ========================================================================
ce_in = 1,     wd_in is written to word addr_in, and rd_out holds
we_in = 1
ce_in = 1,     rd_out takes word addr_in
we_in = 0
ce_in = 0      rd_out holds
============== ========================================================================

Both memories have a typical view only. The constraints derate their delays
and setup and hold checks by 10% each way at every corner, on top of the 5%
on cells and nets.

What was checked
----------------

- OpenSTA and Yosys read all three PLL views.
- In a trial layout the PLL was placed at a legal origin and every signal pin
  was routed from outside the body, with no violation from the detailed
  router. An M9 grid on VDDA and VSSA dropped vias onto all six straps. No
  DRC deck was run on that trial.
- A short testbench checked the PLL model in Verilator and Icarus for the
  lock time, the output period at DIV = 10 and DIV = 8, the CLK_FWD offset,
  the dip after a divider change and force_unlock. A random testbench checked
  both memory models against a reference in both simulators. Neither
  testbench is kept, since the top-level testbench covers the views in place.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views/`` from the routed
database and from the GDS and SPEF of the final stage (``6_final.odb``,
``6_final.gds`` and ``6_final.spef``), so it runs after ``make finish``. The
rules are in ``flow/views.mk``. The openroad scripts are
``flow/views_abstract.tcl``, ``flow/views_timing.tcl`` and
``flow/views_boundary.tcl``, and ``flow/views_boundary_check.tcl`` runs in
OpenSTA. Each session runs on 2 threads. The models run one after another
behind the abstract and the boundary constraints in a second line, so no more
than two openroad sessions run at once under ``make -j``. A boundary session
peaked at 1.2 GB.

.. list-table:: Hand-off views in build/views
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``dinajpur_fxi.gds``
     - layout, with the memories and the PLL as empty cells
     - copy of the final stage's GDS
   * - ``dinajpur_fxi.lef``
     - abstract with the outline, the signal pins, the VDD, VSS, VDDA and
       VSSA straps on M9 as pins, and every layer that the block uses
       obstructed over the whole outline
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``dinajpur_fxi.v``
     - flat netlist after scan insertion, with the memories and the PLL as
       instances and without taps, fillers and decaps
     - ``write_verilog -remove_cells`` with every CORE SPACER and CORE WELLTAP
       master
   * - ``dinajpur_fxi.spef``
     - parasitics of the routed nets
     - copy of the final stage's SPEF, extracted with the platform's RCX
       rules (one set, which serves every corner)
   * - ``dinajpur_fxi_ss.lib``, ``dinajpur_fxi_tt.lib``,
       ``dinajpur_fxi_ff.lib``
     - timing models at SS, TT and FF (estimates)
     - ``write_timing_model``, one openroad session per corner
   * - ``dinajpur_fxi_boundary_ss.sdc``, ``dinajpur_fxi_boundary_tt.sdc``,
       ``dinajpur_fxi_boundary_ff.sdc``
     - receive and transmit windows against the forwarded clocks, and the
       bound on ``core_rst_n``, at SS, TT and FF (estimates)
     - ``flow/views_boundary.tcl``, one openroad session per corner
   * - ``dinajpur_fxi_func.sdc``, ``dinajpur_fxi_shift.sdc``
     - constraints of the functional and shift modes
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``fxi_pll.lef``, ``fxi_pll_ss.lib``, ``fxi_pll_tt.lib``,
       ``fxi_pll_ff.lib``
     - PLL abstract and timing views (estimates)
     - copies of ``views/``
   * - ``dinajpur_fxi.manifest``
     - SHA-256 of each view above
     - the check at the end of ``make views``

The check (``make views-check``) fails when a view is missing or empty, when
the LEF, netlist, SPEF or a model does not name ``dinajpur_fxi``, when a
model does not name its corner in its library name, when a boundary SDC has
no reset bound, or when the PLL LEF does not name ``fxi_pll``. ``make views``
runs it only after the boundary check and its bad inputs below, and it writes
the manifest only when every view passes.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session that reads only the libraries
of its corner. These are the kit's SS, TT or FF cells, the typical memory
views and ``fxi_pll_ss.lib``, ``fxi_pll_tt.lib`` or ``fxi_pll_ff.lib``.
``flow/views.mk`` names each corner's list, and ``flow/views_common.tcl``
stops the session on a kit library or a PLL view of another corner. With
several corners in one session, the fast model takes the slow
clock-to-output. In a trial with both SS and FF loaded, the FF model gave
``reg_ack`` 215 ps of clock-to-output, against 120 ps from a session of its
own and 217 ps at SS.

The session reads the SPEF and stops if any driver with a load has no
parasitics in it. It then reads the functional SDC as after the tree, with
``::fxi_no_driving_cell`` set to 1 so that the inputs get no driving cell.
The model writer would add the delay of the BUFx4 driver into every arc. In
the trial it added 17 ps at SS to the clock tree path of ``mgmt_clk`` and to
the clock-to-output of ``reg_ack``. Clocks are propagated.

The forwarded clocks ``fwd_clk_pcs`` and ``fwd_clk_ana`` are deleted before
the model is written. Because they are generated on the output ports
themselves, the writer gave each of these ports a clock-to-output arc from
itself, with negative delays. No data is timed against them.

The writer sets aside the SDC's port delays, loads and derates, so the
models carry neither the 5% OCV nor the 10% on the memories. The top applies
its own derates.

The models time only what enters or leaves against a clock port:

- setup and hold of ``reg_req``, ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` against the rising edge of ``mgmt_clk``, and setup of
  ``mgmt_rst_n``, whose hold is false
- clock-to-output of ``reg_ack``, ``reg_err`` and ``reg_rdata``, and of the
  one ``scan_out`` bit whose chain ends in the management domain
- the shortest and longest clock tree paths of ``mgmt_clk`` and ``ref_clk``
- the capacitance of every pin

The core interface is not in the models. ``core_clk`` starts at the PLL
output inside the block, and the writer relates a check or a delay only to a
clock that enters at a port. ``rx_data``, ``rx_valid``, ``tx_data``,
``tx_valid`` and ``core_rst_n`` therefore have a capacitance and no arcs.
The boundary constraints below time them at the top.

In the models of the routed design the rising clock-to-output of
``reg_ack`` at a load of 1.44 fF is 214.4 ps at SS, 155.6 ps at TT and
123.3 ps at FF, so each model carries the delays of its own corner.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

The neighbours run on the forwarded clocks, so the core interface is timed at
the top against ``fwd_clk_pcs`` and ``fwd_clk_ana`` as they leave the block.
We give the top these windows as constraints at the block pins, one file per
corner, rather than as arcs in the models, which cannot relate a pin to a
clock that starts inside the block. The top reads the file once for each
instance, with ``::fxi_instance`` set to the instance path. The file
contains:

- a clock on each forwarded clock pin (``<instance>/fwd_clk_ana`` and
  ``<instance>/fwd_clk_pcs``, 941 ps), with fwd_clk_pcs placed after
  fwd_clk_ana by their mean distance in the block, so that the two keep
  their phase;
- an output delay on every ``rx_*`` pin, where ``-max`` is the setup
  requirement before the next fwd_clk_pcs edge at the pin and ``-min`` the
  hold requirement after this edge, negated. Data launched at a fwd_clk_pcs
  edge is captured by the core clock edge that follows it;
- an input delay on every ``tx_*`` pin, where ``-min`` and ``-max`` are the
  earliest and the latest change after the fwd_clk_ana edge of the same cycle
  at the pin;
- a ``set_max_delay -ignore_clock_latency`` through ``core_rst_n``, which is
  what the block leaves of its own 941 ps bound on the reset wire, with no
  hold check. An output delay makes the pin an endpoint first, since OpenSTA
  warns on an exception to a pin without a check.

``flow/views_boundary.tcl`` computes the windows in one openroad session per
corner from the routed database and the SPEF. It reads the functional SDC as
signed off, with its driver, loads and derates, and then sets the clock
uncertainty to zero. Every time counts from the CLK_CORE edge. At each pin
the required time is the arrival plus the slack, the worse of rise and fall.
With the period T, the rising edge of the forwarded clock at its pin taken
early (E) or late (L), and the data arrival at a tx pin taken early (a) or
late (A):

- receive setup = T + L(fwd_clk_pcs) - setup required time;
- receive hold = hold required time - E(fwd_clk_pcs);
- transmit latest change = A - E(fwd_clk_ana);
- transmit earliest change = a - L(fwd_clk_ana).

Each figure is rounded to 0.1 ps in the direction that narrows the window.

What the windows contain and leave out:

- The block's own 5% early and late derates are in, on the forwarded clock
  path, the core tree and the data path, each in its worse direction.
  CLK_CORE and CLK_FWD share no path in the block, so no pessimism is removed.
- The clock uncertainty is left out, because the top sets its own on the
  forwarded clocks for the whole path and would count the jitter twice. It
  must set at least the block's 28 ps for setup and 8 ps for hold, which
  hold the PLL's 10 ps period jitter.
- The OCV of the top's wires and of the neighbours is the top's.
- The top's own wire is left out. The windows hold for the loads of the
  functional SDC (a BUFx4 driving each rx pin, 4 fF on each tx pin and 10 fF
  on each forwarded clock pin). A heavier load on a forwarded clock or a tx
  pin moves its edge or its data change, and the file does not follow it.
- The windows are for the reset divider of 10 (941 ps), and they rest on the
  PLL view's quarter-period offset of CLK_FWD, so they count as estimates.

``flow/views_boundary_check.tcl`` reads each boundary SDC in a fresh OpenSTA
session with the model of its corner and nothing else. It writes a top with
one instance ``u_fxi`` and a port on each signal pin, sets
``::fxi_instance`` to ``u_fxi`` and reads the file. It then drives every
receive port from fwd_clk_pcs and loads every transmit port on fwd_clk_ana,
both with zero delay, as an ideal neighbour at the pins. Each slack is then
the room left for the top's wires and the neighbour's own clock tree and
registers. The check fails when:

- the model and the SDC name different corners on their first lines;
- reading the SDC gives a warning or an error, such as a pin that the block
  does not have;
- any receive pin lacks a finite setup or hold slack, any transmit port a
  finite latest or earliest slack, or ``core_rst_n`` its bound.

It prints the least room of each kind and reports the worst path. A negative
room is printed as a note, since it is a demand on the top rather than a
fault of the file. The check exits with 1 on a fault and with 2 when it
cannot finish (a missing setting or file, no ``dinajpur_fxi`` cell, no
forwarded clocks after the read, or a block without 536 receive and 536
transmit pins).

``tests/cases/views/make_bad_boundary.sh`` copies the SS file without the
two lines of ``rx_data[5]`` and with ``tx_valid[7]`` renamed to
``tx_valid[8]``. ``make views`` reads it, and the TT file with the SS model,
and requires the check to fail on both. It printed:

.. code-block:: text

   FAIL: reading bad_boundary_ss.sdc: Warning 363: bad_boundary_ss.sdc line 1107, pin 'u_fxi/tx_valid[8]' not found.
   FAIL: u_fxi/rx_data[5] has no setup window
   FAIL: u_fxi/rx_data[5] has no hold window
   FAIL: tx_valid[7] has no latest valid time
   FAIL: tx_valid[7] has no earliest valid time
   FAIL: the model is of the ss corner and the boundary SDC of the tt corner

The windows on the routed design of commit 34365cf are below, over all
members, in ps. The setup room and hold room are those of the ideal
neighbour, that is T minus the largest setup requirement and minus the
largest hold requirement for receive, and T minus the latest change and the
earliest change for transmit.

.. list-table:: Boundary windows, routed database of commit 34365cf
   :header-rows: 1

   * - corner
     - receive setup
     - receive hold
     - transmit change
     - core_rst_n bound
     - receive room, setup / hold
     - transmit room, setup / hold
   * - SS
     - 226.5 to 268.0
     - -182.9 to -152.7
     - 36.4 to 131.7
     - 878.0
     - 673.0 / 152.7
     - 809.3 / 36.4
   * - TT
     - 216.3 to 238.9
     - -178.6 to -157.2
     - -31.7 to 34.6
     - 897.5
     - 702.1 / 157.2
     - 906.4 / -31.7
   * - FF
     - 210.5 to 227.2
     - -176.6 to -159.9
     - -70.0 to -19.3
     - 907.1
     - 713.8 / 159.9
     - 960.3 / -70.0

At TT and FF the transmit data changes before the fwd_clk_ana edge at the
pin, by up to 70.0 ps at FF (``tx_data[82]``). CLK_FWD keeps its
quarter-period offset from CLK_CORE at every corner, while the core tree and
the transmit registers get faster, so fwd_clk_ana moves from 32.4 ps after
the core register mean at SS to 101.8 ps after it at FF. An analyzer that
captures on the next rising edge of fwd_clk_ana needs its data wire to be
longer than its clock path by at least that, plus its own hold time. The
integration notes give the figures that the top needs for this.

Estimates
~~~~~~~~~

The timing models count as estimates, because they come from sessions with
the typical-only memory views and our own PLL views. The capacitance and the
clock tree path of ``ref_clk`` in them come straight from the PLL view, whose
figures are estimates as described above. The boundary windows rest on the
PLL view's offset between CLK_FWD and CLK_CORE and count as estimates too.
The GDS contains no layout for the memories and the PLL, and the abstract LEF
covers them only through its obstructions. The netlist and the SPEF rest on
no abstract model.

What was run
~~~~~~~~~~~~

The routed database did not exist yet when the scripts were first written,
so they ran on the database after the clock tree, with parasitics estimated
from placement (``VIEWS_PARASITICS=placement``, M5 RC on clock nets) in
place of the SPEF. The trial figures for the driver and the mixed corners
above come from that run and count as estimates too.

.. list-table:: Trial on the database after the clock tree, 2 threads per session
   :header-rows: 1

   * - step
     - run time
   * - abstract LEF and netlist
     - 3 s
   * - SS model
     - 41 s
   * - FF model
     - 42 s
   * - all three under ``make -j2``
     - 44 s

- The LEF and both models were read back into OpenROAD, with 1,201 pins on
  an outline of 122.85 x 195.21 um.
- The netlist contains the 20 memories, the PLL and 11,422 scan flops, and
  no tap, filler or decap.
- The check failed on the incomplete set and named the missing GDS and SPEF.
- A SPEF written from the placement estimate left 56 loaded drivers
  unannotated (the memory clock buffers, whose nets it names with their
  module path twice, and the PLL outputs), and the model session stopped on
  it as it should.

``make views`` then ran on the routed design of the first full pass (flow of
commit 34365cf), with SS and FF models only. Every view was built and the
check wrote the manifest. The two model sessions read the extracted SPEF and
found every driver with loads annotated, in about a minute each. The 80 MB
GDS and the 91 MB SPEF are copies of the final stage's.

The three models and the boundary constraints were then built from an empty
folder on copies of that routed database and its SPEF (``VIEWS_DIR`` and
``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_SPEF`` set on the command line, one
thread per session under ``make -j2``). All 16 views, the boundary check at
every corner and both bad inputs passed in 2 min 59 s, and every session read
the SPEF with every loaded driver annotated. A boundary session alone took
48 s. The figures in the two tables above come from this run.
