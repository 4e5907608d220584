Clean run
=========

``make -j2 signoff`` from an empty build folder at commit ``31f58b8`` (started 07:09, tile flow of 17 minutes, top
flow to GDS by 11:01). Tile: SIGNOFF PASS in func and shift (27 checks each, setup +20.6 ps at SS, hold +15.6 ps at
FF, IR 0.078% and 0.061%), identical to tile pass 2. Top: SIGNOFF FAIL in func (routing, ir, slack, record) and shift
(routing, slack, record):

- hold -8.1 ps at FF in every mode at ``g_row[1]``'s ``column_read[1][0]``, whose clock got a buffer in the clock-pin
  ECO (37.9 ps more capture delay on the extracted wires);
- two M6 router markers where top wires end inside a tile's obstruction beside its pins (DRC and LVS pass);
- VSS drop 1.803% against 1.8% (12.6 mV) at the end of one M1 rail beyond the last M5 strap beside tile 4's halo,
  under two leaf buffers of ``u_buffer_1``'s head clock (``mce_top_before_touch_ir_func_vss.png``);
- record: cell area 6,351.5 um2 against run M's recorded 6,163.5 um2.

Project checks on the clean run: vt_share, floorplan-top, reset simulation, scan shift and scan capture at both
levels and the tile's clock tree pass; flat timing setup 0.0 ps at SS in func (run M: -34.5 ps, closed by the tile
views' 100 ps input slew), flat hold -8.1 ps at FF (the same path); clock-tree-top 2 of 8 tiles within 20 ps at SS
and FF (spread to 37.9 ps at SS).

Touch-up stages 5_7_hold (hold repair in capture mode, 22 clock leaf buffers moved 5 um off row ends beside the
tiles, marker nets routed again) and 5_8_hold (hold repaired again on 5_7's extraction) were run on copies of the
clean run's database (commits ``b6c65e3`` and ``4963095``). Sign-off on the 5_7 database: routing and ir pass
(the VSS drop is back under 1.8%), hold -1.5 ps at FF in shift and capture (``u_clock_reset`` tile reset flop 0, SI).
The 5_8 database reads hold +7.0 ps at FF and setup 0.0 ps at SS in every mode on the flow's own extraction; sign-off
has not been run on it, and the project checks, hand-off views and view accuracy have not been rerun after the
touch-up. ``make signoff`` has not been repeated from an empty folder with the touch-up stages.

Later: the 5_8 database is run N, release 1.0. Its sign-off (``--release``, SIGNOFF PASS at both levels in both
variants), project checks, hand-off views and view accuracy are in runs/release.
