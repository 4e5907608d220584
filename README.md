# cambrai-MCE

cambrai-MCE is the source-routed multicast header engine of one pipeline pair of a fabric switch. Two parser links deliver parsed 256-bit headers, eight hardened tiles (`mce_tile`) each turn a header into one copy for every port that its route names, with this hop's field removed, and four 272-bit queue-manager links carry the copies out. The top (`mce_top`) holds the tiles, the ingress steering, the copy merges with their port maps, a register port and the clock and reset logic. The target is ASAP7 at 1.125 GHz, with staggered-shift scan in four phase groups.

![Routed top](runs/release/mce_top_routed.png)

The picture is the routed top of release 1.0 (run N, runs/release): two columns of four tiles (beige) flank the spine, the ingress logic, allocator and register block sit at the spine's foot over the parser pins (blue), each row's copy merge with its two entries sits on the spine beside its row, the link selects stand in a column beside each tile's input pins (grey), and the link output registers fill the north band (red).

## Status

**Release 1.0 is commit `49037bb`.** `signoff run --release` ends SIGNOFF PASS at both levels in both variants on its final databases (runs/release): `mce_tile` func and shift (28 checks each) and `mce_top` func and shift (32 checks each, with its eight tiles). Later commits change records, documents, comments, the top testbench's shift run and its latency run's tile search check, the shift variants' power runs, a planted fault of the faults check and the credit counter's assertion guard. The guard stands outside synthesis, so the top's synthesized netlist is byte for byte that of the released layout's RTL (runs/credit_guard).

Two of the project's own checks still miss and stand in `signoff/pending`: the clock spread at the tile boundary (`checks/clock_tree.py`: 18.7 to 49.4 ps at SS against 20 ps, 1 of 8 tiles within it, after five attempts) and the accuracy of the hand-off timing views (`checks/view_accuracy.py`: the views read up to 50.6 ps more slack than flat timing at the tile pins and the top's own Liberty up to 472.4 ps more at `rst_core_n`, against the project's 10 ps). Every other project check passes on the released databases, flat timing across the levels included.

Not yet done: one uninterrupted `make signoff` from an empty build folder that passes. Clean run 5 (`make -j2 signoff` at commit `1917a1a`, runs/clean_run_5) built both levels from an empty folder without a stop, the tile in 17 minutes and the top in 3 hours 44 minutes. The tile's databases are run N's byte for byte, and the top's are those of the rebuild at commit `2b72d82` through `5_6_clock`, with the same final netlist. Its tile sign-off failed gatesim on the credit counter's assertion at the first shift edge, which commit `8cde2b9` mends, so make ran no top sign-off. On its databases at commit `8083a8c`, `signoff run` then ended SIGNOFF PASS for the tile (28 checks in each variant) and the top (32 in each), and flat timing passed. The released top (run N) was built by `make` at commit `31f58b8` (runs/clean_run) and taken on by `make top-final` at commit `4963095` through the touch-up stages `5_7_hold` and `5_8_hold`. From `5_7_hold` on, the top's databases differ between runs in some bytes, while their logs and sign-off figures are the same (clean run 2 in runs/release, the rebuild in runs/credit_guard, clean run 5).

The RTL is frozen at commit `8cde2b9` (see RTL freeze below). Its two changes after the release touch only the credit counter's assertion guard, outside synthesis. After the first (`b284c6a`) the tile was rebuilt byte for byte to run N's databases, and the top was rebuilt by `make signoff-top-build` at commit `2b72d82` in 4 hours 15 minutes. The top's final database differs from run N's in some bytes, while its sign-off's cell area, wire length, slack, power and IR drop are run N's. The second (`8cde2b9`) follows a miss of the tile's netlist simulation with the testbench of commit `5e23248`: the first shift edge still judged the credit bounds after a tile's shift clock had shifted its credit return. On those databases, at commit `e814a53` (the RTL of `8cde2b9`, and `+shift_only` in the tile's shift power run), `signoff run` ends SIGNOFF PASS for the tile in func and shift (28 checks each) and for the top in func and shift (32 checks each) (runs/credit_guard, The first shift edge).

The latency run checks the tile search from commit `2db459b`: on an idle engine each header must take the tile after the one that took the header before (Specification, Ingress steering). With the allocator's `after_first_tile` assignment removed, the search starts at tile 0 after every single grant; that fault passed every run before and now fails the latency run, and it is planted by the faults check (5 of 5 caught). `.ci/run` on a fresh clone of `2db459b` passes 7 of 7, with the top's mutants at 29 of 30 and 19 of 20 control as before (runs/tile_search). The sign-off runs above used the testbench of commit `e814a53`, without this check. With it, on both levels built again from an empty folder (the tile byte for byte run N's), the tile signs off in func and shift (28 checks each), and the top signs off in func and shift (32 checks each, its gatesim running the check on the synthesized and final netlists), with the figures of run N (runs/tile_search). The project's own checks were not run on these databases.

## Targets

Every figure below comes from release 1.0's final databases (run N, runs/release): sign-off's figures from `signoff run signoff/mce_{tile,top}.toml -D variant=func|shift --release` at commit `49037bb`, the project checks' from `make -k signoff-checks` on the same databases. The RTL is that of commit `36fa845`, the testbench that of commit `5e4259b`, and the flows those of commit `4963095` (unchanged since).

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Copies out per 1,000 cycles, sustained | at least 4,000 | 4,000 | sign-off bench, `+test=workload` |
| Headers in per 1,000 cycles, sustained | at least 2,000 | 2,000 | sign-off bench, `+test=workload` |
| First copy after acceptance | at most 12 cycles | 7 cycles | sign-off bench, `+test=latency` |
| Tile cells at synthesis | about 25,000 planned, 50,000 ceiling | 14,988 (3,785 flops) | sign-off, tile |
| Top's own cells at synthesis | about 14,000 planned, 28,000 ceiling | 25,280 (7,175 flops) | sign-off, top |
| Placed cells | about 214,000 planned | 178,018: 41,186 in the top and 17,104 in each tile, as sign-off counts them | sign-off, both levels |
| Tile setup and hold, func, shift and capture | no negative slack | setup +20.6 / +4,132.6 / +134.5 ps (SS), hold +15.8 / +15.8 / +15.6 ps (FF) | sign-off, tile |
| Tile hold slack in its own run | at least 10 ps | 15.6 ps | sign-off, tile |
| Top global route overflow | none | 23 after 30 rounds (M2 4, M4 9, M6 10), cleared by detailed routing and the ECO routes (0 router markers at sign-off) | top flow, `5_1_grt` |
| Top setup and hold, routed | no negative slack | setup at SS 0.0 ps, hold at FF +7.0 ps, in func, shift and capture | sign-off, top |
| Flat timing across the levels | no negative slack | setup at SS and FF 0.0 ps in func, shift and capture; hold at FF +5.9 ps func, +7.0 ps shift, +2.5 ps capture (pass) | `checks/flat_timing.py` |
| Slew | 320 ps | no pin over its limit at any corner: tile worst 293.5 ps; top worst 297.4 ps (TT, a link copy register's SI), and the tiles' data inputs within the 100 ps of their views (worst 87.6 ps at SS) | sign-off, electrical |
| DRC and LVS | no error | pass at both levels (LVS: metal to pins), 0 router markers | sign-off |
| Tile utilization, routed | 54% within one point | 54.2% | sign-off, tile |
| Tile outline | 1:1.1 | 67.446 x 74.250 um die, 66.366 x 73.170 um core | sign-off, tile |
| Channels between tiles | at most 12 um | 2.17 um | `checks/floorplan.py` |
| SLVT share of cells | at most 32% at each level | tile 16.2%, top 10.5% | `checks/vt_share.py` |
| Hold buffers | under 8% of cell area in each mode | tile 3.29%, top 5.42%, all modes together | `checks/vt_share.py` |
| Tile clock tree | skew and insertion delay recorded | 223.7 ps insertion, 27.5 ps skew (SS, sign-off); 228.1 to 259.5 ps, 31.4 ps skew over all 3,785 registers (`checks/clock_tree.py`) | sign-off and `checks/clock_tree.py`, tile |
| Top clock tree | port registers within 44.4 ps of the mean | 25.0 ps at SS in func (mean 474.2 ps), 23.2 ps at TT, 23.6 ps at FF, 0 of 2,228 over; clock-pin slew 43.2 ps at TT against 60 ps | sign-off, top |
| Top clock tree at the tile boundary | a tile's port registers and the top registers beside them within 20 ps | spread 18.7 to 49.4 ps at SS (1 of 8 tiles within 20 ps) and 20.7 to 49.3 ps at FF (0 of 8); tile means from 10.6 ps before to 13.5 ps after the top's at SS (miss, `signoff/pending`) | `checks/clock_tree.py` |
| Static IR drop, functional workload | tile 0.6%, top 1.8% | tile 0.074% VDD, 0.078% VSS at 4.10 mW; top 1.45% VDD (10.1 mV), 1.47% VSS (10.3 mV) at 65.9 mW with its tiles | sign-off, func variant |
| Static IR drop, shift workload | tile 0.6%, top 1.8% | tile 0.061% VDD, 0.053% VSS at 1.97 mW; top 0.69% VDD (4.86 mV), 0.64% VSS (4.48 mV) at 35.5 mW | sign-off, shift variant |
| Static IR drop of both levels at 1.25 times power | 3% | func 1.90% VDD, 1.93% VSS; shift 0.95% VDD, 0.87% VSS (1.25 times the sum of both levels' drops) | sign-off's drops, scaled |
| Scan chains | balanced within 5% | tile 4 chains of 946 to 947 flops; top 32 chains of 1,170 to 1,172 with 64 lockup latches, first and last top flop at most 20.4 um from its port | `checks/floorplan.py` |
| Scan shift through every chain | pattern carried | tile: 4 chains, 3,785 flops, 1,910 shift cycles; top with its tiles: 32 chains, 37,475 flops, 2,360 shift cycles at 5.0 ns with the four phase clocks (pass) | `checks/scan_shift.py` |
| Scan load, capture and unload | every captured bit unloaded | tile and top pass: every flop of every phase group holds its loaded bit until capture, 0 unknown captured bits, every chain unloads every captured bit, 20 of 20 head flops ahead of group 2 and 3 tiles unloaded | `checks/scan_capture.py` |
| Reset with unknown initial state | no unknown control output after reset | 0 of 192 (tile) and 0 of 448 (top) samples, RTL and netlist | `checks/reset_sim.py` |
| Line and branch coverage | 90% | 100% and 100% at both levels | sign-off, coverage |
| Mutants caught | 26 of 30 and 14 of 20 control | top 29/30 and 19/20; tile 30/30, and 18/20 control in the release runs' draw (20/20 in the plain runs of clean run 2) | sign-off, mutants |
| Hand-off timing views | optimistic by at most 10 ps (the project's limit) | miss: tile view up to 50.6 ps optimistic (func, hold at SS) and 14.1 ps at FF; top view up to 472.4 ps optimistic (func, setup at SS at `rst_core_n`); largest per mode in doc/integration.rst | `checks/view_accuracy.py` |

Open items stand in `signoff/pending` with their figures and causes, and the integration notes (doc/integration.rst, Open items) repeat them.

## RTL freeze

The RTL is frozen at commit `8cde2b9`. Its two changes after the release were called for by failing testbench runs. Leaving scan shift in the legal order fired the credit counter's assertion on the state that the shift left, before the core reset had reached it (`b284c6a`). The tile's netlist simulation then fired it on the first shift edge, after a tile's shift clock had shifted its credit return (`8cde2b9`). Both change only the assertion's guard, which stands outside synthesis, so the top's synthesized netlist is byte for byte that of commit `36fa845`, the RTL of the released layout (runs/credit_guard). After freeze an RTL change needs a reason from a report, a review or a failing test.

| Level | Figure | Value | Run |
| --- | --- | --- | --- |
| Tile | routed cell area (sign-off, without fill) | 2,609.8 um2 | run N and clean run 2 (equal to tile pass 2) |
| Tile | core from 54% and 1:1.1 | 66.366 x 73.170 um (4,856 um2, 54.2% with taps) | run N |
| Tile | die | 67.446 x 74.250 um | tile pass 1 and 2, run N |
| Top | routed cell area (sign-off, without fill and tiles) | 6,355.9 um2 | run N |
| Top | die | 189.648 x 332.640 um, 1.08 um lower than run G's 333.720 um: the bands are sized from the mean cell area per register, which the spare entries lowered | top pass 4, run L, and run N |

## Required tools

- `signoff`, the machine's sign-off command (version 1.6d). Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices (the counter proof), Verilator, Icarus Verilog and KLayout, as installed on the build machine, with the ASAP7 platform of the flow scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) and GNU Make.

## Test command

```
make ci
```

This is what `.ci/run` calls on every landing: the reference model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with the project's floorplan and scan check, `signoff run --early` on the placed tile and on the top's synthesized netlist, and the counter proof.

## Building

| Command | Result |
| --- | --- |
| `make tile-place` | tile synthesized, floorplanned, scan-swapped, placed and stitched, in `build/mce_tile/` |
| `make tile-final` | tile with clock tree, hold repair, routing and fill, with its GDS |
| `make tile-abstract` | the routed tile's LEF abstract and Liberty views for every mode and corner |
| `make top-place` | top placed with the tile as a macro, in `build/mce_top/` |
| `make top-final` | top with clock tree, global and detailed routing, its ECO and hold stages, fill and GDS with the tiles' layouts |
| `make -j2 signoff` | both levels to GDS, `signoff run` on both variants of each level, and the project's own checks: those that read only the final databases beside the top's sign-off, clock tree and flat timing after it (about 6 hours) |
| `make handoff` | every hand-off view of both levels from the final databases, in `build/handoff/` (doc/integration.rst) |
| `make check-...` | the project's own checks (doc/checks.rst); `make check-views` after `make handoff` |

Make `build/` a link to a folder on a large disk before you build. Every stage writes its database and a stamp of the content of its inputs, so a stage is redone only when an input's content changes.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, scan and power plan.
- doc/interface.rst: ports, header and copy formats, registers and protocols.
- doc/integration.rst: notes for chip integration, with the hand-off views.
- doc/design_review.rst: the faults found in the plan and the test or run that covers each.
- doc/checks.rst: the project's own checks.
- runs/: a record of each run that decided something; runs/signoff.csv holds the figures that sign-off's record check compares with.
