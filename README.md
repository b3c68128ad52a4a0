# Dinajpur-FXI

Dinajpur-FXI is the FlexE group skew and overhead impairment unit of a 400G tester port. It takes a FlexE group of four 100GBASE-R members as 66b blocks (two blocks per member per cycle), delays each member by 0 to 127 block pairs in its own regfile delay line, rewrites chosen overhead fields by programmable rules with CRC-16 recomputation, and returns the group at line rate. It is one flat block in ASAP7 at 1.0625 GHz with 12 two-port regfiles, 8 single-port tables and a PLL hard macro.

![routed layout](runs/figures/routed.png)

**Status: signed off.** The fanout limit run (runs/fanout_limit.rst) laid the block out from a clean checkout of 4586e1e, with the ECO stage of 645087e. On its database `signoff run --release` at 4e3e52b gave SIGNOFF PASS (28 groups passed; lock N/A in that checkout, and `signoff run --only lock` passed in the working checkout), and `make check-final` passed at 8502e9e. The layout before it, the trunk width run of 3e0ddf0, failed sign-off on max slew at FF by 0.5 ps on one net of 101 loads. The ECO stage had swapped that net's driver to SLVT and did not time the design again. It now does so after its swaps and splits every net still over the limit with a buffer (4586e1e, fd71fc0; `make check-eco-slew-negative` in `make check-final`), and the flow's repair splits every net of more than 32 loads (4586e1e). In the new layout the ECO stage found no slew violation, and the worst data slew is 278.4 ps at SS against 320 ps. The clock trunk keeps the kit's minimum width on M4 to M7 (6e6c4eb), which mends release 1.6's M6.W.3 fault. The floorplan check found all 581,702 wire, patch and strap widths on M2 to M7 in the kit's width table. The kit's deck, run on the whole die's metal and via layers in five cuts of the GDS, drew no width marker and no marker of a rule beyond a stock block's away from a cut's edge, and it drew M6.W.3 on a 64 nm M6 piece added at release 1.6's reported point. CI (`.ci/run` with no HOME, THREADS=3 FLOW_THREADS=4) passed in fresh clones of 4586e1e (1,200 s), 645087e (974 s) and 8233c35 (896 s).

## Targets against results

Figures from the fanout limit run unless noted: the flow of 4586e1e with the ECO stage of 645087e, its sign-off run with `--release` at 4e3e52b, and `make check-final` at 8502e9e on its routed database. SS, TT and FF are the sign-off corners, timed one at a time with extracted parasitics. runs/excerpts holds the run's timing, power and drop excerpts. runs/fanout_limit.rst compares them with the trunk width run.

| target | specification | result | source |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV | func setup slack +64.7 ps SS, +277.9 ps TT, +320.2 ps FF | `signoff run`, slack |
| hold in func | 8 ps uncertainty, every corner | +22.3 ps SS, +13.4 ps TT, +5.8 ps FF | `signoff run`, slack |
| shift mode | test_clk 10 ns | setup +876.9 ps SS; hold +22.3 ps SS, +13.4 ps TT, +4.7 ps FF | `signoff run`, slack |
| clock-pin slew | 60 ps at TT (sign-off's bar) | 56.7 ps (member 1's register request clock, `u_member1/u_registers/rule_select[2]`) | `signoff run`, clocks |
| max slew | the Liberty limit, 320 ps (sign-off's electrical check) | no pin over at any corner in func or shift; worst 278.4 ps at SS at `u_member2/u_corrupt/u_rule_bank/_3472_/A` | `signoff run`, electrical |
| scan capture hold (DR-21) | no miss at SS or FF | pass at SS and FF (worst +20.1 ps at FF, management to core tree) | `make check-final`, routed SPEF |
| insertion delay, skew | 350 ps, 80 ps (build for 330 and 60 at SS) | 266.5 ps, 43.6 ps at SS; 175.3 ps, 34.4 ps at FF; the 32 memory clock pins 6.7 ps (SS) and 10.4 ps (FF) before the registers' mean | `make check-final`, routed SPEF |
| SLVT share | at most 25% | 18.9% of standard cells | `make check-final` |
| latency at zero delay | at most 10 cycles | 8 cycles | bench `workload` |
| offered load | 73% of cycles | 73.5% | bench `workload` |
| delivered | 100% | 100% | bench `workload` |
| gate-level simulation | every run on both netlists | 24 of 24 (12 runs, synthesized and final netlist, four starts), the SPACING writes in traffic of `lock` included | `signoff run`, gatesim |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | `signoff run`, coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (survivors 101 and 111, equivalent as doc/verification.rst argues) | `signoff run`, mutants |
| placed cells | about 50,000 | 61,564 placed (sign-off's count), 1,920 of them spare cells | `signoff run`, placement |
| outline | frozen at RTL freeze, die at most 23,982 um2 | core 120.69 x 193.05 um, die 23,982 um2 | `signoff run`, goals; outline report |
| aspect ratio | 1.6 | 1.600 | `make check-final`, floorplan check |
| utilization | 56% at placement | 57.4% on the placed database (CI of 645087e) | `make ci`, floorplan check |
| routing | no router marker | 0 markers, 0 opens, 0 shorts | `signoff run`, routing |
| DRC, LVS | clean | sign-off's drc passed on the 52 of 260 windows that it reads (no rule beyond a stock block's); LVS clean. The kit's deck read every metal and via layer of the whole die in five flattened cuts and drew no width marker and no marker beyond a stock block's away from a cut's edge. The floorplan check found every wire, patch and strap width on M2 to M7 in the kit's width table. The device layers outside sign-off's windows were read by no deck (Open items) | `signoff run`, drc and lvs; runs/fanout_limit.rst; `make check-final`, floorplan check |
| static IR drop | 2% on VDD, VSS, VDDA, VSSA | VDD 0.73%, VSS 1.07%, VDDA 0.11%, VSSA 0.12%, fed at the bumps | `signoff run`, ir |
| spare cells | general groups on a grid within about 15 um of every site of the member bands, buffers within reach of the regfile pins and the register port pins, no flop, no SLVT | 131 groups, 1,920 cells, 169.3 um2 (1.9% of the cell area), every band point within 14.2 um of a general group, at least 17 free buffers within 20 um of every regfile input pin and 134 of the register port pins | `make ci`, floorplan check |
| metal-only ECO | buffering only, every added cell on a spare, frozen base layers, pins and outline, SIGNOFF PASS of the ECO configuration | mode, configuration and `make eco-metal` in place; tried only on a scratch copy of release 1.4 with scratch spares (64 buffers for a 10 ps hold request, all mapped within 19.1 um, routing left out). The trial on the release database has not run, so the ECO configuration has no SIGNOFF PASS | runs/release_1_5.rst |
| workload power | at most 115 mW at TT (the project's goal since release 1.4, not a specification limit) | 100.9 mW at TT; 100.8 mW in releases 1.5 and 1.6, 146.0 mW in release 1.3 | `signoff run`, power and goals |

Memory and PLL paths rest on typical-only memory views and the project's PLL abstract, and the macros' power is their Liberty power plus the specification's per-macro figures, so timing through them, power and drop are estimates.

## RTL freeze

The RTL of commit 34580ed was the freeze candidate. Two changes followed it: for a review finding, the slot check behind the delay line and its SLOT_BREAKS register (cfa22c5, DR-22); and for power, in release 1.4, a clock gate in front of each of the 32 memory clock pins (c2bb7a2), for which release 1.3's power report (146.0 mW at TT, 115.7 mW of it in the macros) gave the reason. The outline stays frozen at the candidate's core of 120.69 x 193.05 um (23,299 um2) in a die of 122.85 x 195.21 um (23,982 um2), set in flow/config.mk. The specification's floorplan section has the derivation.

## Tools

The project needs these installed tools: `signoff` (the sign-off command: only its SIGNOFF PASS signs the block off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (`make figures` reduces the committed layout picture), GNU make, Python 3 and tclsh.

## Test command

```
make ci
```

It runs two sides at once, each into its own log under `build/ci/`, which is printed when that side ends, and fails if either side fails. The function side runs `signoff run signoff/dinajpur_fxi.toml --only lock,design,bench,coverage,mutants` on `THREADS` threads, then the four-state simulation with its bad-input case, and the memory clock check (`make check-memory-clocks`, the bench's own RTL build with a check on each of the 32 gated memory clocks) with its bad-input case (a read gate held open must fail it), and the analyzer CRC check's two bad-input cases (`make check-crc-negative` and `make check-spacing-negative`, each of which must see the analyzer reject an earlier rule of the RTL). The flow side runs the flow through global placement, spare cells included, on `FLOW_THREADS` threads, and then, beside `signoff run --early` on the placed database, the constraint, placement and supply checks, the floorplan check with its spare-cell checks and their bad-input cases, the bad-input case of the CTS stage (a memory clock pin without its gate must stop it), and the power source check and its bad-input case. `.ci/run` calls it.

## Sign-off

```
make signoff
```

From a clean checkout it runs the flow to the GDS (synthesis, floorplan, spare cells, placement with scan stitching, the designed clock tree, the scan capture hold stage, global and detailed routing with antenna repair, fill, the ECO stage and the final stage), checks the power sources, builds the hand-off views into `build/views/` (GDS, abstract LEF, scan-inserted netlist, SPEF, func and shift SDC, one Liberty model for each of SS, TT and FF from a session of its own, a boundary SDC per corner for the core interface, and the PLL abstract), runs `signoff run signoff/dinajpur_fxi.toml` with every group in both modes at every corner, and the project's own checks on the routed design (`make check-final`: floorplan and PLL ring, insertion delay, skew and Vt mix with the routed SPEF, scan capture hold, scan shift simulation of the final netlist, four-state simulation, and the bad-input cases of the floorplan, ring, layer, width and capture checks and of the ECO stage's slew re-timing). On 8 threads the candidate run of 6a8b58f took 2 h 10 min, 67 minutes of them in detailed routing (22.2 GB); the release run of a301ffa took 3 h 20 min on a slower machine, 116 minutes of them in detailed routing (22.6 GB), that of 5410f34 took 3 h 41 min, 125 minutes of them in detailed routing (22.2 GB), that of 48e0631 (release 1.4) took 3 h 44 min, 140 minutes of them in detailed routing (22.7 GB), that of d2df302 (release 1.5) took 4 h 33 min, 145 minutes of them in detailed routing (23.0 GB), the flow of a60eb00 (release 1.6) took 3 h 37 min to the GDS, 159 minutes of them in detailed routing (23.1 GB), with the views, sign-off and `make check-final` after it taking about 1 h 15 min, the flow of 3e0ddf0 (the trunk width run) took 3 h 28 min to the GDS, 164 minutes of them in detailed routing (22.6 GB), with the views and sign-off after it taking about 50 min, and the flow of 4586e1e (the fanout limit run) took 3 h 05 min to the GDS, 141 minutes of them in detailed routing (23.1 GB), with the views taking 12 min and sign-off 33 min.

The block is flat, so the check of flat timing across a hierarchy does not apply to it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench and the memory clock check of its own RTL build |
| `views/` | PLL abstract (LEF, Liberty at SS, TT, FF, simulation model) and memory models |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's SDC and the scan capture SDC |
| `flow/` | ORFS configuration and the project's hooks and stages: outline, pins, macros, power grid, spare cells, scan swap and stitch, clock tree, capture hold, ECO (with its metal-only mode and the `make eco-metal` trial), views, final checks |
| `scripts/` | the project's own checks: floorplan, clock tree, capture hold, scan shift, four-state simulation, power sources |
| `signoff/` | sign-off configurations of the block and of a metal-only ECO, their shared settings, locked limits, generated power sources |
| `doc/` | specification, interface, design review, test, views and integration notes |
| `runs/` | table of runs, run records, the release records and the latest sign-off run's report excerpts |

## Open items

There is no `signoff/pending`: no locked limit is in question. These remain open:

- The ECO stage's split of a net that its swaps leave over the slew limit has not met a real violation: the fanout limit run had none. `make check-eco-slew-negative` runs it on the final database under a 225 ps limit, up to routing, and a scratch run on the platform's `gcd` design took it through routing. A split halves a net once, and the stage does not time the design again after its repair, so a net still over the limit would show only in sign-off's electrical check.
- The device layers of the GDS (the cells' own shapes) outside sign-off's 52 windows of 10 um were read by no deck. In the fanout limit run, as in the trunk width run, the kit's deck read every metal and via layer of the die in flattened cuts (runs/fanout_limit.rst). Runs with every layer, on the whole die and on a 66 by 102 um box, were still in the device rules after an hour in the trunk width run and were stopped. The floorplan check measures every drawn wire, patch and strap width on M2 to M7 against the kit's width table. It reads the shapes one by one, not their merged outline, so an outline that only the merge gives a forbidden width would pass it. The cut reads are scratch runs and not part of `make signoff`. The deck's own M4.W.3 to M7.W.3 rules look only at pieces shorter than 641 nm: a 5 um M6 wire 64 nm wide drew no marker in a cut, and the width check rejects it.
- The metal-only ECO has not been tried on the release database, so its configuration (`signoff/dinajpur_fxi_eco.toml`) has never given SIGNOFF PASS. Its trial (`make eco-metal`) needs a full detailed route of about two hours on top of the release run.
- The ECO stage's route after a repair takes as long as the routing stage (2 h 12 min on 7 threads in the trial on the release database of release 1.2), since every signal net is routed again. Routing only the changed nets stopped with DRT-1231 in three trials. A fourth look found no new diagnosis: a route with `-no_pin_access` on release 1.4's database, whose stored access points equal a fresh pin access, still walked the whole die at 20.8 GB and was stopped in its first pass, so no changed-nets route is claimed.
- The metal-only ECO stage times the flow's SDC, which is the functional mode, so a trial's hold request lifts func only. Its configuration asks 8 ps of hold at FF in func and no worse than the base release's figure in shift. On the candidate run's routed database, 190 endpoints were below 10 ps of hold at FF in shift, 179 of them receive registers (100 in member 3), against 38 to 44 free spare buffers within 20 um of each member's receive pins. The spare plan sizes the regfile pins and the register port, not the receive pins (runs/release_1_5.rst).
- The clock-pin slew at TT is 56.7 ps in the fanout limit run (60 ps allowed), 53.5 ps in the trunk width run, 52.9 ps in release 1.6 and 36.5 ps in release 1.5. The worst pin is again on member 1's register request clock (`u_member1/u_registers/rule_select[2]`), whose registers stood about 35 um from their leaf buffer (a BUFx12) in the trunk width run. Skew at SS is 43.6 ps, within the build target of 60 ps.
- A long-wire slew repair cannot be made metal-only: the strongest spare buffer is a BUFx4f, and a repair of the `test_mode` wire on the candidate's database wanted a BUFx16f (runs/release_1_5.rst).
- Setup at SS is +64.7 ps in the fanout limit run, against +85.0 ps in the trunk width run, +83.9 ps in release 1.6, +48.8 ps in release 1.5 and +153.8 ps in release 1.4. The worst paths run from the core reset register through its buffered fanout into the enables of clock gates (now `u_member0/u_registers/u_mismatches_gate`), and they depend on how placement buffers that fanout, which the fanout limit of 32 changed.
- Transmit data against `fwd_clk_ana` at the pins changes before the clock edge at TT and FF, by up to 17.5 ps at TT and 57.5 ps at FF (`tx_data[212]`) in the boundary check of the fanout limit run (14.5 ps and 55.6 ps in the trunk width run, 13.7 ps and 54.8 ps in release 1.6, 18.3 ps and 58.1 ps in release 1.5), because `CLK_FWD` keeps its offset to `CLK_CORE` while the core tree speeds up. The boundary constraints in `build/views/` give the windows, and doc/integration.rst says what the neighbour needs.
- A fault that clears the bridge's held request words at a management reset passes every run, and no stimulus at the ports can tell it from the design (doc/verification.rst, Known misses).
- A memory clock gate whose enable is held open changes nothing at the ports. The project's memory clock check catches it in its own RTL build (`make check-memory-clocks`, in CI), but sign-off's bench may not reach inside the design, so sign-off's bench and its gate-level runs still cannot (doc/verification.rst, Memory clock check).
- The analyzer CRC check leaves out the frames of a member whose stream carries a corrupted CRC or that has a bad-CRC rule enabled, and the frames in flight at a core reset or DELAY drop. The model still checks those bit by bit (doc/verification.rst, Not checked).
- The bench writes SPACING in traffic only at full rate under frame lock, in the last part of `lock`, and it reckons the core's take of those writes from DELAY steps of the same member, since nothing at the ports shows it (doc/verification.rst, SPACING writes in traffic).
- Mutants 101 and 111 of the mutants check survive. Both are equivalent, as doc/verification.rst (Mutants) argues from the RTL, but sign-off's proof cannot decide them. The one-off proof of 111 with abc pdr is not kept in the repository.
- The flow's SDC asks the register port's outputs for a fixed 95 ps of extra hold, the gap between the management and core trees in shift measured on f82de2e. A tree that grows that gap would need the figure renewed; sign-off's shift timing would show it.
