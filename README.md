# cambrai-MCE

cambrai-MCE is the source-routed multicast header engine of one pipeline pair of a fabric switch. Two parser links deliver parsed 256-bit headers, eight hardened tiles (`mce_tile`) each turn a header into one copy for every port that its route names, with this hop's field removed, and four 272-bit queue-manager links carry the copies out. The top (`mce_top`) holds the tiles, the ingress steering, the copy merges with their port maps, a register port and the clock and reset logic. The target is ASAP7 at 1.125 GHz, with staggered-shift scan in four phase groups.

![Routed top](runs/top_pass5/mce_top_run_m_routed.png)

The picture is the routed top of run M (runs/top_pass5): two columns of four tiles (beige) flank the spine, the ingress logic, allocator and register block sit at the spine's foot over the parser pins (blue), each row's copy merge with its two entries sits on the spine beside its row, the link selects stand in a column beside each tile's input pins (grey), and the link output registers fill the north band (red).

## Status

Both levels are signed off by the sign-off command: the tile (SIGNOFF PASS in func and shift, tile pass 2) and the top (SIGNOFF PASS in func and shift, top pass 5, run M, 31 checks each). Two of the project's own checks still miss on run M and stand in `signoff/pending`: flat timing (setup -34.5 ps at SS in func, at tile inputs of row 3, where the tile's Liberty view hides the effect of a slow input slew) and the clock-tree spread at the tile boundary (13.8 to 50.7 ps at SS against 20 ps, 2 of 8 tiles within it). The figures are not yet from one `make signoff` in an empty build folder: run M started from run L's placement (see below). The RTL is frozen at commit `36fa845` (see RTL freeze below).

- Tile: routed to GDS with its ECO stage (tile pass 2, rebuilt on this machine from committed files with the same cell area, 2,609.8 um2). Both sign-off variants end SIGNOFF PASS (27 checks passed each, `build/signoff/mce_tile-func` and `mce_tile-shift`).
- Top: run M (top pass 5) reran the top from its clock tree on run L's placement (top pass 4; placement's only script change since was a comment) with the flow of commit `b5c8685`: the ungated registers' tree matched to the rest at its root and its late leaves fed from nearby, slew and setup repaired on the extracted wires in the hold stage, tile-output captures held with 10 ps more, and a clock-pin ECO stage. `signoff run signoff/mce_top.toml -D variant=func|shift --record -j 7` ends SIGNOFF PASS in both variants: setup 0.0 ps at SS, hold +6.0 ps at FF in every mode, port-register skew 15.0 ps at SS in func against 44.4 ps (the largest in any mode, 33.9 ps in capture, against 250 ps), no pin over the slew limit, DRC, LVS, equiv, rtl, gatesim, mutants, faults, power and IR drop pass (IR 1.38% VDD and 1.59% VSS functional, 0.68% and 0.62% shift, against 1.8%).
- Project checks on run M: floorplan (chain ends within 20.4 um, 32 chains of 1,170 to 1,172), Vt share and hold buffers (top SLVT 9.6%, hold buffers 5.38%), reset simulation, scan shift and scan load, capture and unload pass (the tile's are rerun on its unchanged netlist); flat timing and the top's clock-tree spread miss and stand in `signoff/pending`.
- Hand-off: `make handoff` built and validated every view of both levels from run L's final databases at commit `7e5edb2` (17 tile views and 16 top views, listed in the integration notes). The views have not been built again from run M. `checks/view_accuracy.py` has not run on the design yet, so the accuracy of the Liberty views is not stated.
- Not done: `make signoff` from an empty build folder (about 6 hours), `signoff run --release`, release 1.0.

The figures below come from the runs named in the last column, recorded in runs/. The tile's were made on the RTL of commit `b7dc2bc` (the tile RTL has not changed since) and the tile flow of commit `2bbd51c`; the top's on the RTL of commit `36fa845`, run L's placement (top flow of commit `f04f3ed`, bump sources of commit `eb20278`) and the top flow of commit `b5c8685` from the clock tree on (top pass 5, run M; rows that name run L, K or I come from earlier flows, runs/README.rst); bench, coverage and mutant figures on the testbench of commit `5e4259b` and the RTL of commit `36fa845` (top: 19 of 19 bench items, coverage 100% of 366 lines and 165 branches, mutants 29 of 30 and 19 of 20, with `signoff run signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv' --only lock,design,bench,coverage,mutants`).

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Copies out per 1,000 cycles, sustained | at least 4,000 | 4,000 | bench `+test=workload` |
| Headers in per 1,000 cycles, sustained | at least 2,000 | 2,000 | bench `+test=workload` |
| First copy after acceptance | at most 12 cycles | 7 cycles | bench `+test=latency` |
| Tile cells at synthesis | about 25,000 planned, 50,000 ceiling | 14,988 (3,785 flops) | tile pass 1 |
| Top's own cells at synthesis | about 14,000 planned, 28,000 ceiling | 26,448 (7,175 flops) | top pass 4, run L |
| Tile setup and hold, func, shift and capture | no negative slack | setup +20.6 ps (SS), hold +15.8 / +15.8 / +15.6 ps (FF) | tile pass 2, sign-off |
| Tile hold slack in its own run | at least 10 ps | 15.6 ps | tile pass 2, sign-off |
| Top setup, placed, ideal clock | no negative slack at placement | 0.0 ps, TNS 0 | top pass 4, run L |
| Top global route overflow | none | 25 after the clock tree (30 rounds), cleared by detailed routing (0 markers) | top pass 5, run M |
| Top setup and hold after the clock tree | no negative slack | 0.0 ps setup, +11.9 ps hold, placement wires; -49.8 ps and +2.8 ps on global-route wires before the ECO | top pass 5, run M |
| Top setup and hold, routed | no negative slack | setup at SS 0.0 ps, hold at FF +6.0 ps, in func, shift and capture | top pass 5, run M, sign-off |
| Flat timing across the levels | no negative slack | setup at SS -34.5 ps func (tile inputs of row 3), 0.0 ps shift and capture; hold at FF +2.0 ps func, +6.0 ps shift, +1.5 ps capture (setup: miss) | `checks/flat_timing.py`, top pass 5 run M |
| Top slew at SS | 320 ps | no pin over (electrical passes) | top pass 5, run M, sign-off |
| Top DRC and LVS | no error | pass (LVS: metal to pins) | top pass 5, run M, sign-off |
| Tile utilization, routed | 54% within one point | 54.2% | tile pass 2, run C |
| Tile outline | 1:1.1 | 67.446 x 74.250 um die, 66.366 x 73.170 um core | tile pass 1 |
| Channels between tiles | at most 12 um | 2.17 um | `checks/floorplan.py`, top pass 5 run M |
| SLVT share of cells | at most 32% at each level | tile 16.2%, top 9.6% (routed) | `checks/vt_share.py`, top pass 5 run M |
| Hold buffers | under 8% of cell area in each mode | tile 3.29% and top 5.38%, all modes together; top per mode from the flow's stage logs: func 5.21% (4.36% after the tree, 0.14% and 0.68% in the ECO rounds, 0.03% in the hold ECO), shift 0.01%, capture 0.17% (0.07% after the tree, 0.10% in the hold ECO) | `checks/vt_share.py`; top pass 5, run M |
| Tile clock tree | skew and insertion delay recorded | 224 ps insertion, 27 ps skew (SS) | tile pass 1, sign-off |
| Top clock tree | port registers within 44.4 ps of the mean | 15.0 ps at SS in func, 13.4 ps at TT, 18.0 ps at FF, 0 of 2,228 over (clocks passes, clock-pin slew within 60 ps at TT) | top pass 5, run M, sign-off |
| Top clock tree at the tile boundary | a tile's port registers and the top registers beside them within 20 ps | spread 13.8 to 50.7 ps at SS, 14.0 to 35.6 ps at FF (2 of 8 tiles within 20 ps at each corner); tile means from 22.7 ps before to 6.2 ps after the top's at SS (miss) | `checks/clock_tree.py`, top pass 5 run M |
| Top clock tree, tiles | tiles' clock pins ahead of the top registers beside them by the arrival at the tile's port registers (183.9 ps) | every tile within -9.4 to +8.6 ps of that (SS, placement wires) | top pass 5, run M, 4_cts |
| Static IR drop, functional workload | tile 0.6%, top 1.8% | tile 0.078% at 4.10 mW; top 1.38% VDD (9.65 mV), 1.59% VSS (11.1 mV) at 65.1 mW | tile pass 2 and top pass 5 run M, sign-off |
| Static IR drop, shift workload | tile 0.6%, top 1.8% | tile 0.061% at 1.97 mW; top 0.68% VDD (4.79 mV), 0.62% VSS (4.35 mV) at 35.1 mW | tile pass 2 and top pass 5 run M, sign-off shift variant |
| Tile DRC and LVS | no error | pass | tile pass 2, sign-off |
| Slew at SS | 320 ps | tile: worst 293.5 ps | tile pass 2, sign-off |
| Scan chains | balanced within 5% | tile 4 chains of 946 to 947 flops; top 32 chains of 1,170 to 1,172 with 64 lockup latches, first and last top flop at most 20.4 um from its port | `checks/floorplan.py`, top pass 5 run M |
| Scan shift through every chain | pattern carried | tile routed netlist: pass (4 chains); routed top with routed tiles: pass (32 chains, 37,475 flops, 2,360 shift cycles) | `checks/scan_shift.py`, top pass 5 run M |
| Scan load, capture and unload | every captured bit unloaded | tile routed: pass; routed top with routed tiles: pass (every flop of every phase group loaded, 20 of 20 head flops ahead of group 2 and 3 tiles unloaded) | `checks/scan_capture.py`, top pass 5 run M |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage`, in CI |
| Mutants caught | 26 of 30 and 14 of 20 control | top 29/30 and 19/20, tile 30/30 and 18/20 | `signoff run --only mutants`; top also in run K's whole runs |

Open items stand in `signoff/pending` with their reasons.

## RTL freeze

The RTL is frozen at commit `36fa845`. Its change was called for by the setup report of the first routed top (top pass 3, run K): `qm0_ready` arrives 445 ps into the cycle and reached `g_row[0]`'s grant register through the link output's skid logic, about 230 um down the spine, for -31.6 ps at SS. `qm*_ready` now reaches only the link output's registers in the north band, and each merge holds a second entry (Specification, Flow control between E6 and E7; Design review, R21 to R23). The freeze before it was commit `ed8f4ab` (the register port's wait after a register reset, design review R20). After freeze an RTL change needs a reason from a report, a review or a failing test.

| Level | Figure | Value | Run |
| --- | --- | --- | --- |
| Tile | routed cell area (sign-off, without fill) | 2,609.8 um2 | tile pass 2, run C |
| Tile | core from 54% and 1:1.1 | 66.366 x 73.170 um (4,856 um2, 54.2% with taps) | tile pass 2, run C |
| Tile | die | 67.446 x 74.250 um | tile pass 1 and 2 |
| Top | synthesized cells and flops | 26,448 cells, 7,175 flops, 3,903 um2 | top pass 4 |
| Top | die | 189.648 x 332.640 um, 1.08 um lower than run G's 333.720 um: the bands are sized from the mean cell area per register, which the spare entries lowered | top pass 4, run L |

## Required tools

- `signoff`, the machine's sign-off command (version 1.6d). Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices (the counter proof), Verilator, Icarus Verilog and KLayout, as installed on the build machine, with the ASAP7 platform of the flow scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) and GNU Make.

## Test command

```
make ci
```

This is what `.ci/run` calls on every landing: the reference model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with the project's floorplan and scan check, and `signoff run --early` on the placed tile and on the top's synthesized netlist.

## Building

| Command | Result |
| --- | --- |
| `make tile-place` | tile synthesized, floorplanned, scan-swapped, placed and stitched, in `build/mce_tile/` |
| `make tile-final` | tile with clock tree, hold repair, routing and fill, with its GDS |
| `make tile-abstract` | the routed tile's LEF abstract and Liberty views for every mode and corner |
| `make top-place` | top placed with the tile as a macro, in `build/mce_top/` |
| `make top-final` | top with clock tree, global and detailed routing, fill and GDS with the tiles' layouts |
| `make signoff` | both levels to GDS, `signoff run` on both variants of each level, then the project's own checks |
| `make check-...` | the project's own checks (doc/checks.rst) |

Make `build/` a link to a folder on a large disk before you build. Every stage writes its database and a stamp of the content of its inputs, so a stage is redone only when an input's content changes.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, scan and power plan.
- doc/interface.rst: ports, header and copy formats, registers and protocols.
- doc/integration.rst: notes for chip integration.
- doc/design_review.rst: the faults found in the plan and the test or run that covers each.
- doc/checks.rst: the project's own checks.
- runs/: a record of each run that decided something.
