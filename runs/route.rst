Routing of the first full pass
==============================

The flow ran from a clean clone of commit ``5098581`` (``make signoff``), on the widened floorplan and
the fifth clock tree (``runs/cts_trunk.rst``), at eight threads.

Global routing
--------------

Five congestion rounds with layer adjustments of 0.2, 0.1, 0.05 and 0.05 on met1 to met4 left 207
overflowing gcell edges, 196 after timing repair, against 1,880 on the first floorplan
(``runs/route_global_first.rst``). Setup and hold met at both corners on the global routes
(``build/flow/route_global.log`` of that clone)::

    Total          3898749        814252           20.88%             7 /  9 / 196
    timing: route_global slow setup WNS 0.134 ns, TNS 0.00 ns
    timing: route_global slow hold  WNS 0.197 ns, TNS 0.00 ns
    timing: route_global fast hold  WNS 0.021 ns, TNS 0.00 ns

Detailed routing
----------------

The router's violations by round, from the unbounded run of that commit::

    round      0      1      2      3     4     5     6     7     8     9
    left   94158  69636  65744  18920  8586  6073  4433  3617  3196  2677

Rounds 0 to 4 took 8.5 to 10.6 minutes each, rounds 5 to 9 three to seven. In the report written after round 5,
2,678 of the 6,073 markers lay within 200 um of the north mouth of the middle channel, where the channel's
wires, the history RAMs' port-0 pins and the clock hub meet, and 1,445 below the autocorrelation and
scratch RAMs' port-0 edges. Most are met1 shorts and spacing. From round 10 on the router worked on one
thread for 8 to 35 minutes a round: 1,852 after round 10, then 1,361, 1,063, 875, 615 and 556 after
round 15, when the run was stopped at 2 h 30 min of routing. The route stage now stops after round 10
(``-droute_end_iter 10`` in ``flow/route.tcl``), and the violations that remain are listed as a miss.

The bounded run (commit ``c1d1cc2``, ``build/flow4``, from the same global-route database) ended
round 10 with 1,852 violations, as the unbounded one had. Antenna repair on the routed wires then found 1,285 violations and
inserted 4,251, 674 and 396 diodes over its rounds, leaving 32. The detailed route that follows the
diodes does not start from the routed wires: its first round had 96,321 violations again, and
after its rounds 0 to 5 (``-droute_end_iter 5``) 33,777 remained, far above the first route's count.
The next pass needs the diodes before detailed routing, placed so that the incremental global route stays below GRT-0232, or a route stage
that keeps the first route when the second is worse.

A global-route probe with the stricter adjustments 0.45, 0.35, 0.1 and 0.1 reads the crowding that the
mild ones hide: 1,878 overflow on the placed database at a placement density of 0.55, and 1,480 at 0.40,
for 10% more wire and a placed setup WNS of -0.90 ns in place of -0.63 ns. Both settings, and a lower
density near the channel mouths, are candidates for the next pass; none was routed in detail.
