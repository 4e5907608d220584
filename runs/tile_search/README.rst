Tile search check
=================

The allocator searches for a tile with credit round the eight tiles and starts after the last tile that it
granted (Specification, Ingress steering and Throughput). Before commit ``2db459b`` no run judged which tile an
idle engine picks, so a fault in the start mask after a single grant passed every test of ``make ci``.

The fault
---------

The fault removes line 44 of ``rtl/top/mce_allocator.sv``:

.. code-block:: systemverilog

   assign after_first_tile = ~(first_tile | (first_tile - 1'b1));

Verilator gives the undriven ``after_first_tile`` the value 0, so after every cycle with a single grant the start
mask is 0 and the search begins at tile 0 again. A cycle with two grants loads the start mask from
``after_second_tile``, which the fault keeps. The workload run offers a header on both links in every cycle, and
with the fault its per-tile shares stayed within their bounds. With the testbench of commit ``e1191bc``, ``signoff run
signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv' --only bench`` on a copy with the line removed passed 19 of 19
items (``fault.txt``).

The check
---------

On an idle engine every tile has its credits back, so the rule fixes the tile of every header. The latency run
sends 24 headers one at a time into an idle engine, and from its second header on it now fails unless each header
takes the tile after the one that took the header before. On the RTL of commit ``8cde2b9`` the 24 headers take
tiles 0 to 7 three times (``latency: each header took the tile after the one before, the last tile 7``).

With the line removed, the same command fails the latency run alone, at its second header (``fault.txt``)::

   BENCH FAIL latency: header 1 took tile 0 on an idle engine, after tile 0, expected tile 1

The fault is also a ``[[fault]]`` entry of ``signoff/mce_top.toml``
(``tests/faults/allocator_start_after_single_grant.patch``, expected to fail ``bench:run/test=latency``).
``signoff run signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv' --only faults`` at commit ``2db459b`` caught 5
of 5 faults, this one in the latency run.

The check does not judge the search on a busy engine, where some tiles have no credit or two headers are granted
in one cycle. There only the workload run's per-tile shares judge it (doc/checks.rst, What the testbench does not
check).

Runs
----

============================================= ==============================================================
Run                                           Result
============================================= ==============================================================
``.ci/run`` on a fresh clone of ``2db459b``,  7 passed, 0 failed, in 18 min 12 s. Top: bench 19 of 19,
empty ``HOME`` and build folder               coverage 100% of 374 lines and 168 branches, mutants 29 of 30
                                              (one more proved equivalent) and 19 of 20 control, the same
                                              survivors 30 and 106 as before (doc/checks.rst, Surviving
                                              mutants). Tile: bench 19 of 19, coverage 100% of 137 lines
                                              and 65 branches, mutants 30 of 30 and 20 of 20 control
copy with line 44 removed, ``--only bench``   latency run fails as above, the other 18 items pass
``--only faults`` at ``2db459b``              5 of 5 caught
============================================= ==============================================================

Sign-off with the check
-----------------------

``make signoff-top-build`` at commit ``e1191bc``, whose RTL, constraints and flows are those of ``2db459b``, built
both levels again from an empty build folder in a fresh clone, on the current build machine with an empty
``HOME``. The tile was then signed off with the testbench of ``2db459b`` by ``make signoff-tile``, and the top by
``signoff run signoff/mce_top.toml -D variant=func|shift -j 6``, both variants side by side, as make's
``signoff-top`` runs them.

============================== ==================================================================================
Part                           Result
============================== ==================================================================================
tile flow                      21:58 to 22:17 (19 minutes). ``6_final.odb`` sha256 ``463a4c708bc29211`` and
                               ``6_final.v`` ``464b76e997c0d18f``, both run N's
tile sign-off (``make          SIGNOFF PASS in func and shift, 28 checks each. gatesim passes every run from
signoff-tile`` at ``2db459b``) three random starts and all ones. func: power 4.10 mW, IR drop 0.078%, setup slack
                               20.6 ps at SS, hold slack 15.6 ps at FF. shift: 1.96 mW, IR drop 0.061%
top gatesim on the synthesized ``signoff run signoff/mce_top.toml -D variant=func --only gatesim`` at ``2db459b``,
netlist                        while the top's flow was still routing. Every run of the bench passes on the
                               top's synthesized netlist (sha256 ``574c47c3be869afd``, the frozen netlist) with
                               the tile's routed netlist, from three random starts and all ones, the latency
                               run's tile search check included (12 of 12 items). The final-netlist part ended
                               in an error, ``there is no file build/mce_top/6_final.odb``, since the top's
                               final database did not exist yet
top flow                       22:17 to 04:15 (about 6 hours, against 3 hours 44 minutes in clean run 5; each
                               routing stage took about 1.6 times as long on this machine). ``6_final.v`` sha256
                               ``3e7d4a69cf23106e``, clean run 5's. The last hold judge: hold 7.0 ps at FF and
                               setup 0.0 ps at SS in func, shift and capture
top sign-off, func and shift   04:15 to 05:06, with the testbench of ``2db459b``: SIGNOFF PASS in both variants,
                               32 checks each. gatesim 24 of 24 items in each: every run on the synthesized and
                               on the final netlist, from three random starts and all ones, the latency run's
                               tile search check included. faults 5 of 5, this fault caught by the latency run.
                               mutants 29 of 30 and 19 of 20 control. Cell area 6,355.9 um2, wire 905,414 um,
                               setup slack 0.0 ps, hold slack +6.989 ps; func 65.91 mW, IR drop 1.468%; shift
                               35.49 mW, IR drop 0.695%, the figures of run N
project checks                 started after the top's sign-off; not recorded
============================== ==================================================================================
