Runs
====

Each run that decided something has a record in the folder named in the last column. Slack is at the slow corner
(SS) for setup and at the fast corner (FF) for hold, in ps. Area is the placed or routed cell area without fill.
A dash means that the run did not reach the stage that gives the figure.

==================== ============== ======== ========== ======== =============== ========= ========== ==============
Run                  Stage reached  WNS      TNS        Hold     Overflow        DRC       Area (um2) Record
==================== ============== ======== ========== ======== =============== ========= ========== ==============
tile trial           placed         +31.0    0          +11.3 *  0 (M2 to M6)    -         2,478.8    tile_trial/
top trial            placed         -99.9    -2,318.5   -4.3 *   not measured    -         -          top_trial/
==================== ============== ======== ========== ======== =============== ========= ========== ==============

\* with ideal clocks, before the clock tree.
