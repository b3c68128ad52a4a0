# Dinajpur-FXI

Dinajpur-FXI is the FlexE group skew and overhead impairment unit of a 400G tester port. It takes a FlexE group of four 100GBASE-R members as 66b blocks (two blocks per member per cycle), delays each member by 0 to 127 block pairs in its own regfile delay line, rewrites chosen overhead fields by programmable rules with CRC-16 recomputation, and returns the group at line rate. It is one flat block in ASAP7 at 1.0625 GHz with 12 two-port regfiles, 8 single-port tables and a PLL hard macro.

![routed layout](runs/figures/routed.png)

**Status: release 1.0, not signed off.** Release 1.0 is commit f82de2e: `make signoff` in a clean checkout of it (8 threads) routed the full design clean and ran the whole sign-off in both modes at every corner. The command gave `SIGNOFF FAIL dinajpur_fxi (not signed off): 25 passed; failed: crossings, slack; open: record`. Gate-level simulation, power and bump-fed IR drop, routing, DRC, LVS, equivalence, clocks and electrical rules pass. The crossing entry for the scan chain that closes in the management domain named the chain's old last flop; it is renamed in a later commit, and `signoff run --only crossings` on the release database then passes. Ten register port outputs miss hold in shift mode at FF by up to 5.2 ps, which stays open (see Open items). The record and release runs are described in runs/release_1_0.rst, and the closure work in runs/closure.rst.

## Targets against results

Figures from the release run (`make signoff` in a clean checkout of f82de2e), unless noted. SS, TT and FF are the sign-off corners, timed one at a time with extracted parasitics. runs/excerpts holds the timing, power and drop excerpts of that run.

| target | specification | result | source |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV | func setup slack +79.5 ps SS, +275.9 ps TT, +312.4 ps FF | `signoff run`, timing |
| hold in func | 8 ps uncertainty, every corner | +22.7 ps SS, +13.3 ps TT, +0.3 ps FF | `signoff run`, timing |
| shift mode | test_clk 10 ns | setup +878.1 ps SS; hold +13.5 ps SS, +2.3 ps TT, -5.2 ps FF on 10 `reg_rdata` outputs (open) | `signoff run`, timing |
| scan capture hold (DR-21) | no miss at SS or FF | pass at SS and FF | `make check-final`, routed SPEF |
| insertion delay, skew | 350 ps, 80 ps | 264.6 ps, 43.3 ps at SS; 176.8 ps, 36.7 ps at FF | `make check-final`, routed SPEF |
| SLVT share | at most 25% | 17.9% of standard cells | `make check-final` |
| latency at zero delay | at most 10 cycles | 8 cycles | bench `workload` |
| offered load | 73% of cycles | 73.5% | bench `workload` |
| delivered | 100% | 100% | bench `workload` |
| gate-level simulation | every run on both netlists | 22 of 22 (11 runs, synthesized and final netlist, four starts) | `signoff run`, gatesim |
| coverage | 90% of lines and branches | 98.4% of lines, 98.1% of branches | `signoff run`, coverage |
| mutants | 85% of 30, 70% of 20 in control | pass (4 survivors listed in the run) | `signoff run`, mutants |
| placed cells | about 50,000 | 49,005 cells without buffers and ties; 59,089 routed without fill and taps, 4,633 of them hold buffers (7,545 on 34365cf) | `signoff run`, size; flow logs |
| outline | frozen at RTL freeze, die at most 23,982 um2 | core 120.69 x 193.05 um, die 23,982 um2, 56.5% at the floorplan | `signoff run`, goals; outline report |
| routing | no router marker | 0 markers, 0 opens, 0 shorts | `signoff run`, routing |
| DRC, LVS | clean | clean (DRC on 52 of 260 windows, LVS traced to cell pins) | `signoff run`, drc and lvs |
| static IR drop | 2% on VDD, VSS, VDDA, VSSA | VDD 1.80%, VSS 1.51%, VDDA 0.11%, VSSA 0.12%, fed at the bumps | `signoff run`, ir |
| workload power | none stated | 145.9 mW at TT (clock 7.5, macros 115.7, leakage 2.8) | `signoff run`, power |

Memory and PLL paths rest on typical-only memory views and the project's PLL abstract, and the macros' power is their Liberty power plus the specification's per-macro figures, so timing through them, power and drop are estimates.

## RTL freeze

The RTL of commit 34580ed was the freeze candidate. One change followed it for a review finding: the slot check behind the delay line and its SLOT_BREAKS register (cfa22c5, DR-22). The outline stays frozen at the candidate's core of 120.69 x 193.05 um (23,299 um2) in a die of 122.85 x 195.21 um (23,982 um2), set in flow/config.mk. The specification's floorplan section has the derivation.

## Tools

The project needs these installed tools: `signoff` (the sign-off command: only its SIGNOFF PASS signs the block off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (`make figures` reduces the committed layout picture), GNU make, Python 3 and tclsh.

## Test command

```
make ci
```

It runs `signoff run signoff/dinajpur_fxi.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, placement and supply checks, `signoff run --early` on the placed database, the floorplan check and its bad-input case, the power source check and its bad-input case, and the four-state simulation with its bad-input case. `.ci/run` calls it.

## Sign-off

```
make signoff
```

From a clean checkout it runs the flow to the GDS (synthesis, floorplan, placement with scan stitching, the designed clock tree, the scan capture hold stage, global and detailed routing with antenna repair, fill, the ECO stage and the final stage), checks the power sources, builds the hand-off views into `build/views/` (GDS, abstract LEF, scan-inserted netlist, SPEF, func and shift SDC, one Liberty model for each of SS, TT and FF from a session of its own, a boundary SDC per corner for the core interface, and the PLL abstract), runs `signoff run signoff/dinajpur_fxi.toml` with every group in both modes at every corner, and the project's own checks on the routed design (`make check-final`: floorplan and PLL ring, insertion delay, skew and Vt mix with the routed SPEF, scan capture hold, scan shift simulation of the final netlist, four-state simulation, and the bad-input cases of the floorplan, ring, layer and capture checks). On 8 threads the release run took 1 h 57 min, 62 minutes of them in detailed routing (22.9 GB).

The block is flat, so the check of flat timing across a hierarchy does not apply to it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `views/` | PLL abstract (LEF, Liberty at SS, TT, FF, simulation model) and memory models |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's SDC and the scan capture SDC |
| `flow/` | ORFS configuration and the project's hooks and stages: outline, pins, macros, power grid, scan swap and stitch, clock tree, capture hold, ECO, views, final checks |
| `scripts/` | the project's own checks: floorplan, clock tree, capture hold, scan shift, four-state simulation, power sources |
| `signoff/` | sign-off configuration, locked limits, generated power sources, pending list |
| `doc/` | specification, interface, design review, test, views and integration notes |
| `runs/` | table of runs, run records, the release record and the release run's report excerpts |

## Open items

The first is a row of `signoff/pending`, with its figure.

- Shift mode at FF: 10 `reg_rdata` outputs miss output hold by up to 5.2 ps (26.3 ps in all). In shift their budget counts from test_clk's mean register arrival, which the core tree sets, while the shorter management tree launches them. The flow's SDC times function only, so no repair saw them.
- The ECO stage's repair with incremental routing (flow/eco_repair.tcl) has not completed a route: its trial of 179 hold buffers on the routed design of 34365cf still had 690 router markers after two passes and was stopped at 66 minutes. The stage needed no repair on the release database, and the shift miss above is not yet repaired by ECO.
- `runs/signoff.csv` was renewed by `signoff run --record` on the release database. `signoff run --release` on it gave SIGNOFF FAIL (crossings, slack, and the release commit's stale pending row for the record), as runs/release_1_0.rst records. `.ci/run` passed in a fresh clone of 24e44ba with no HOME; later commits are documents only.
- Transmit data against `fwd_clk_ana` at the pins changes before the clock edge at TT and FF (down to -70 ps at FF on the routed design of 34365cf), because `CLK_FWD` keeps its offset to `CLK_CORE` while the core tree speeds up. The boundary constraints in `build/views/` give the windows; doc/integration.rst says what the neighbour needs.
- No bench run reaches the bridge's retry path, which needs a management reset shorter than its minimum. A fault that clears the held request words at a management reset, or one that drops the tag check, passes every run at the bench's clock ratio.
- The last flop of the chain that closes in the management domain follows placement, and the crossing entry for its `scan_out` bit names it, so it must be renewed when placement moves it.
- The release run could not compare the locked limits, since its checkout lay outside the project's folder; CI compares them.
