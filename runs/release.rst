Release 1.0 run
===============

The figures of release 1.0 come from one run of the flow that started as ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of commit ``4e384fd`` in ``/var/cache/eulytite-release``, at
eight threads (``FLOW_THREADS=8``), on 2026-12-22. It did not run through in one go. The routing
stages stopped on faults of the tools three times; each time the stage was fixed, and the run went on
from its last saved database at the fixing commit. The stages before the failing one were not run
again, since the fixes did not change their scripts' effect on their databases. The repair after
routing then did not converge in the time left, and the release takes the routed database without it.

Timeline
--------

============== ========== ============================================================================
Part           Commit     What ran, and how it ended
============== ========== ============================================================================
1, 13:13       ``4e384fd`` Synthesis through global routing in 35 minutes; the detailed route converged
                          to 0 violations in 26 rounds and 26 minutes (13:48 to 14:14), and the stage
                          saved it. The antenna repair after it, three iterations in one call, stopped
                          with GRT-0183 (heap underflow) before the stage wrote its database.
2, 14:35       ``f656ef3`` Antenna repair split into a stage of its own, one iteration a round, the clock
                          rule off; it ran on the saved detailed route. Three rounds, each route
                          ending with 0 violations, one net left over the ratio (14:35 to 14:53). The
                          repair after routing was stopped once a trial of it, run beside the release
                          on the same detailed route after one antenna round, had ended without a
                          message after DRT-1010.
3, 15:21       ``0e5d791`` The repair reads the routing stage's SPEF instead of extracting in its own
                          session. Its detailed route stopped in round 2 with DRT-0206 on nine upper
                          clock nets.
4, 15:52       ``7ffdb01`` The clock rule on for the repair's detailed route. Stopped by hand, since
                          the rule came back on only 399 of the 433 nets.
5, 16:06       ``eff927b`` The rule on all 433 nets; DRT-0206 again in round 2, on ten upper clock nets.
6, 16:41       ``2abde2b`` The repair routes all 433 upper clock nets again whole. Its detailed route
                          passed round 2 and stood at 6,963 violations after round 3; round 4 had run
                          18 minutes at 17:28, when the run was stopped there.
7, 17:21       ``4350a48`` ``build/flow_b`` in the working clone: a copy of part 6's databases, with
                          the antenna stage's ``route.odb`` taken as the repaired one. Its fill and
                          sign-off (stopped) showed 11 upper clock nets open in ``route.odb``.
8, 17:52       ``0cd4f9e`` ``build/flow_b``: the repair stage without its timing repair
                          (``ROUTE_REPAIR_TIMING = 0``), which routes the 433 upper clock nets again
                          whole and repairs antennas, then fill, extraction, GDS and pictures
                          (``flow-backend``, 1,707 s). From 18:21, ``flow-signoff``, ``fourstate``,
                          ``scan-flush``, ``project-checks`` and ``whatif`` in one sequence, and
                          ``eco``, ``eco-signoff`` and ``handoff`` in another, each ``make`` step with
                          ``FLOW_BUILD=build/flow_b``.
============== ========== ============================================================================

The scripts of every stage that the release's databases passed through are those of commit
``0cd4f9e``, except that the global routing stage there also prints the timing of its fifty-round
routes, a line that changes no database. ``make signoff`` at that commit runs the same stages from a
clean clone; it has not been run so in one go, so that it gives the same databases is not shown.

Results
-------

Sign-off of the base (``signoff run signoff/eulytite_dpp.toml -D flow=build/flow_b -j 8 --out
build/signoff/full --record``, 2,078 s, 18:21 to 18:55). Its last line::

    SIGNOFF FAIL eulytite_dpp (not signed off): 22 passed; failed: routing, antenna, drc, lvs; open:
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, antenna, DRC and LVS failed only on their pending rows, which the first sign-off run had
written (``fail pending/*: nothing fails under the pending row eulytite_dpp:routing: remove the
row``): every other item of the four passed. The rows are gone, and ``signoff run ... --only
routing,antenna,drc,lvs --out build/signoff/full_rows`` ran again on the same database (1,961 s)::

    PASS  antenna      1 of 1 items passed, 105 s
    PASS  routing      6 of 6 items passed, 398 s
    PASS  lvs          11 of 11 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1958 s

With the current pending list the base's verdict is therefore OPEN on slack, clocks and electrical;
a whole ``signoff run`` with that list has not been made.

The open checks and their figures (at ss_100C_1v60 unless named):

=========== ==============================================================================================
Check       Figure
=========== ==============================================================================================
slack       setup -2.550 ns on 104 endpoints, from ``g_channel[0].u_front_end.sample_index[1]_reg`` to
            ``g_channel[3].u_energy.marker_last[4]_reg``; hold -0.264 ns at ss, -0.313 ns at tt,
            -0.243 ns at ff on 53, 204 and 307 endpoints
clocks      clock slew at tt 840 ps at ``g_channel[2].u_energy.hist_previous[16]_reg/CLK``, 286 of 10,172
            pins over 150 ps; port registers up to 0.760 ns from the mean arrival, 11 of 164 over 0.5 ns
electrical  slew over on 4,711 pins, worst 6.49 ns at ``g_channel_gate[1].u_fe_gate.u_cell_region1/GATE``;
            capacitance over on 28 pins, worst 1,058 fF
=========== ==============================================================================================

Figures written to ``runs/signoff.csv``: 81,483 synthesized cells, 960,108 um² of cells, 6.79 m of
wire, 151.7 mW at the typical corner, IR drop 0.73% (13.1 mV) on the worst rail (the SRAMs at 6 mW
each, an estimate).

The project's own checks on the same database: four-state pass (9,397 ``clk`` cycles, 97 records);
scan flush pass (eight chains of 1,431 to 1,437 and 123 flops, 156 s); utilization over the L 50.56%;
clock report FAIL, ``clk`` 5.526 ns of insertion and 1.411 ns of skew at ss, 2.081 and 0.573 ns at ff.
``make project-checks`` exits with an error for the clock report.

The late change: ``make eco`` (768 s, ``runs/eco.rst``), then ``signoff run
signoff/eulytite_dpp_eco.toml -D flow=build/flow_b -D eco=build/eco -j 8 --out build/signoff/eco
--record`` (2,272 s, 18:33 to 19:11). Its last line::

    SIGNOFF FAIL eulytite_dpp_eco (not signed off): 23 passed; failed: routing, antenna, drc, lvs,
    record; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults

Here too routing, antenna, DRC, LVS and record failed only on stale pending rows, now removed; the
repeat of routing, antenna, DRC and LVS is in ``runs/eco.rst``.

The hand-off views of both levels: ``make handoff FLOW_BUILD=build/flow_b`` (911 s, 19:11 to 19:27),
every view present for both levels (``runs/handoff.rst``).

