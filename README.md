# cambrai-MCE

cambrai-MCE is the source-routed multicast header engine of one pipeline pair of a fabric switch. Two parser links deliver parsed 256-bit headers, eight hardened tiles (`mce_tile`) each turn a header into one copy for every port that its route names, with this hop's field removed, and four 272-bit queue-manager links carry the copies out. The top (`mce_top`) holds the tiles, the ingress steering, the copy merges with their port maps, a register port and the clock and reset logic. The target is ASAP7 at 1.125 GHz, with staggered-shift scan in four phase groups.

![Placed top](runs/top_pass1/mce_top_run_c_placed.png)

The picture is the placed top of runs/top_pass1: two columns of four tiles (beige) flank the spine, each row's copy merge sits on the spine beside its row, the ingress logic fills the south band (blue) and the link output registers the north band (red).

## Status

Nothing is signed off. The tile is routed to GDS, and both of its sign-off variants (func and shift) are SIGNOFF OPEN: 25 checks pass in each, and 37 pins over the slew limit and the unrecorded figures are open. The top is placed and scan-stitched but not routed, because its global route still overflows, so the top has no sign-off run yet and no GDS. The figures below come from the runs named in the last column, recorded in runs/. They were made on the RTL of commit `b7dc2bc` (its last change), the tile flow of commit `859db6a` and the top flow of commit `01a6ce0`; the bench, coverage and mutant figures on the testbench of commit `a00ce74`.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Copies out per 1,000 cycles, sustained | at least 4,000 | 4,000 | bench `+test=workload` |
| Headers in per 1,000 cycles, sustained | at least 2,000 | 2,000 | bench `+test=workload` |
| First copy after acceptance | at most 12 cycles | 7 cycles | bench `+test=latency` |
| Tile cells at synthesis | about 25,000 planned, 50,000 ceiling | 14,988 (3,785 flops) | tile pass 1 |
| Top's own cells at synthesis | about 14,000 planned, 28,000 ceiling | 22,754 (6,080 flops) | top pass 1 |
| Tile setup and hold, func, shift and capture | no negative slack | setup +20.0 ps (SS), hold +9.3 ps (FF) | tile pass 1, sign-off |
| Tile hold slack in its own run | at least 10 ps | 9.3 ps (miss) | tile pass 1, sign-off |
| Top setup, placed, ideal clock | -44 ps or better at placement | 0.0 ps, TNS 0 | top pass 1, run C |
| Top global route overflow | none | 9,559 (miss) | top pass 1, run C |
| Tile utilization, routed | 54% within one point | 53.9% | tile pass 1 |
| Tile outline | 1:1.1 | 67.446 x 74.250 um die | tile pass 1 |
| Channels between tiles | at most 12 um | 2.16 um | top pass 1 |
| SLVT share of cells | at most 32% at each level | tile 16.5% (routed), top 11.7% (placed) | `checks/vt_share.py` |
| Hold buffers | under 8% of cell area in each mode | tile 2.53% func, 0 shift, 0.01% capture; top not repaired yet | tile pass 1 |
| Tile clock tree | skew and insertion delay recorded | 224 ps insertion, 27 ps skew (SS) | tile pass 1, sign-off |
| Static IR drop, functional workload | tile 0.6%, top 1.8% | tile 0.078% at 4.14 mW; top not routed | tile pass 1, sign-off |
| Static IR drop, shift workload | tile 0.6%, top 1.8% | tile 0.06% at 1.98 mW; top not routed | tile pass 1, sign-off shift variant |
| Tile DRC and LVS | no error | pass | tile pass 1, sign-off |
| Gate simulation of the tile | every run passes | pass, synthesized and routed netlists, four starts | tile pass 1, sign-off |
| Slew at SS | 320 ps | tile: 37 pins on 3 nets, worst 339 ps (miss) | tile pass 1, sign-off |
| Scan chains | balanced within 5% | tile 4 chains of 946 to 947 flops; top 32 chains of 1,136 to 1,138 with 64 lockup latches | tile and top pass 1 |
| Scan shift through every chain | pattern carried | tile routed netlist: pass (4 chains); placed top with routed tiles: pass (32 chains) | `checks/scan_shift.py` |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 control | top 29/30 and 19/20, tile 30/30 and 18/20 | `signoff run --only mutants` |

Open items stand in `signoff/pending` with their reasons.

## Required tools

- `signoff`, the machine's sign-off command (version 1.6d). Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, as installed on the build machine, with the ASAP7 platform of the flow scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) and GNU Make.

## Test command

```
make ci
```

This is what `.ci/run` calls on every landing: the reference model's unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement with the project's floorplan and scan check, and `signoff run --early` on the placed tile and on the top's synthesized netlist.

## Building

| Command | Result |
| --- | --- |
| `make tile-place` | tile synthesized, floorplanned, scan-swapped, placed and stitched, in `build/mce_tile/` |
| `make tile-final` | tile with clock tree, hold repair, routing and fill, with its GDS |
| `make tile-abstract` | the routed tile's LEF abstract and Liberty views for every mode and corner |
| `make top-place` | top placed with the tile as a macro, in `build/mce_top/` |
| `make check-...` | the project's own checks (doc/checks.rst) |

Make `build/` a link to a folder on a large disk before you build. Every stage writes its database and a stamp of the content of its inputs, so a stage is redone only when an input's content changes.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, scan and power plan.
- doc/interface.rst: ports, header and copy formats, registers and protocols.
- doc/integration.rst: notes for chip integration.
- doc/design_review.rst: the faults found in the plan and the test or run that covers each.
- doc/checks.rst: the project's own checks.
- runs/: a record of each run that decided something.
