Release 1.0 run
===============

The figures of release 1.0 come from one run of ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit ``5a86e2f`` in ``/var/cache/eulytite-rel10``, with ``build/`` a link to an empty
folder, at the flow's pinned eight threads (``FLOW_THREADS`` unset, so 8) and ``SIGNOFF_JOBS = 8``, on
2026-12-22 from 20:23. It ran through in one go; no stage was resumed or run by hand. Its log is
``release.log`` beside the clone.

For most of its length the run shared the machine (15 cores) with trial runs of four to eight threads
(``runs/closure.rst``), so its times are longer than the machine alone would give; its results do not
depend on the load, since every stage pins its thread count.

Steps and times
---------------

``make signoff`` runs its steps in sequence, each even after an earlier one failed, and lists the failed
ones at the end (``build/signoff/times.txt``)::

    flow-backend    7430 s   synthesis to GDS and pictures, 20:23 to 22:27
    flow-signoff    2315 s   signoff run of the base, 22:27 to 23:05
    fourstate          7 s
    scan-flush       146 s
    project-checks    60 s   fails: the clock report's insertion and skew
    whatif            54 s
    eco              911 s   the late change on a copy of the routed base
    eco-signoff     2637 s   signoff run of the late change, 23:25 to 00:09
    handoff          952 s   the hand-off views of both levels, 00:09 to 00:25

The whole run took 4 hours 2 minutes of wall time (``/usr/bin/time``: 4:01:52, at most 15.0 GB
resident).

Stage ends inside ``flow-backend``, from the logs' times: synthesis 20:24, floorplan and power grid
20:24, global placement 20:25, scan 20:25, placement 20:29, clock trees 20:37, repair 20:41, global
routing 21:08, detailed routing 21:37 (0 violations), antenna stage 21:59 (three rounds of 3,157, 526
and 92 diodes, each detailed route ending with 0 violations), repair after routing 22:24 (the 433
upper clock nets routed again whole, then three antenna rounds, each route ending with 0 violations),
final database 22:26, GDS 22:26.

The run's make ended with ``signoff: failed steps: project-checks``: the project's clock report fails
on the insertion delay and skew, which are listed misses (``signoff/pending``, row ``clock_report``).

The run reproduced the earlier, resumed release run of ``build/flow_b`` (scripts of commit ``0cd4f9e``):
the open items of both levels' sign-off (slack, clocks, electrical) read the same to the last digit in
both runs' reports, and ``runs/signoff.csv`` as this run wrote it is byte for byte the committed file.

Results
-------

Sign-off of the base (``signoff run signoff/eulytite_dpp.toml -D flow=build/flow -j 8 --out
build/signoff/full --record``). Its last line::

    SIGNOFF OPEN eulytite_dpp (not signed off): 25 passed; open: slack, clocks, electrical; not
    applicable: lock, frozen, rebuilt, levels, faults, record

Routing (6 of 6 items), antenna, DRC (3 of 3) and LVS (11 of 11) pass with no waiver, as do
parasitics, equivalence, gate simulation (24 of 24), IR, power, grid, macros, placement, crossings,
corners, the SDC audit, constrained paths and exceptions. ``lock`` is not applicable in the clone,
which has no locked limits beside it, so the command compared nothing; the
same check passes in the working tree (``make bench-check``).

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

The project's own checks on the same database: four-state pass; scan flush pass (eight chains of
1,431 to 1,437 and 123 flops); utilization over the L 50.56%; clock report FAIL, ``clk`` 5.526 ns of
insertion and 1.411 ns of skew at ss, 2.081 and 0.573 ns at ff.

The late change (``make eco`` and ``make eco-signoff`` in the same run). Its last line::

    SIGNOFF OPEN eulytite_dpp_eco (not signed off): 26 passed; open: slack, clocks, electrical; not
    applicable: lock, rebuilt, levels, faults, record

Frozen (10 of 10 items), equivalence, routing, antenna, DRC and LVS pass. Open: setup -2.547 ns at ss
on 191 endpoints (the base's and ``evt_ready``'s), hold -0.226 ns at ss, -0.291 ns at tt, -0.229 ns at
ff; the base's frozen tree (840 ps of slew at tt, 10 port registers up to 0.731 ns from the mean); the
base's slew (4,726 pins) and capacitance (28 pins). ``runs/eco.rst`` has the cell count (706) and the
late interfaces' timing.

The hand-off views of both levels (``make handoff``, 952 s): ``handoff: every view present`` for
both (``runs/handoff.rst``).

The second full run, commit ``5018818``
---------------------------------------

After the release, commit ``5018818`` made the closure trials' settings the flow's defaults
(``runs/closure.rst``), and a clean clone of it ran ``make signoff SIGNOFF_RECORD=--record`` in
``/var/cache/eulytite-rel11``, with ``build/`` a link to an empty folder, at eight threads and
``SIGNOFF_JOBS = 8``, on 2026-12-23 from 02:03 (log ``eulytite-rel11.log`` beside the clone).
``/usr/bin/time``: 3:44:55 of wall time, at most 12.1 GB resident. Its steps::

    flow-backend    9029 s   synthesis to GDS and pictures, 02:03 to 04:34
    flow-signoff    2106 s   signoff run of the base
    fourstate          8 s   pass
    scan-flush       150 s   pass, eight chains of 1,431 to 1,437 and 123 flops
    project-checks    57 s   fails: the clock report's insertion and skew
    whatif            51 s
    eco              811 s   the late change: 706 cells (604 added, 36 removed, 66 moved)
    eco-signoff      313 s   killed: the system ran out of memory, with two trial runs beside it
    handoff          970 s   every view present for both levels

Stage ends in ``flow-backend``: placement 02:08, clock trees 02:15, repair 02:20, global routing
03:02, detailed routing 03:35 (0 violations), antenna stage 04:00, repair after routing 04:29, final
database 04:31.

``eco-signoff`` did not run to its end: the kernel's out-of-memory killer stopped its Python process
(10.5 GB) while a separate sign-off run and a timing-ECO trial shared the machine; the run's make
therefore listed ``signoff: failed steps: project-checks eco-signoff``. The step's command was run again
alone on the same databases in the same clone afterwards (``signoff run signoff/eulytite_dpp_eco.toml
-D flow=build/flow -D eco=build/eco -j 8 --out build/signoff/eco --record``); its result is below.

Sign-off of the base, last line::

    SIGNOFF OPEN eulytite_dpp (not signed off): 25 passed; open: slack, clocks, electrical; not
    applicable: lock, frozen, rebuilt, levels, faults, record

=========== ==============================================================================================
Check       Figure (at ss_100C_1v60 unless named)
=========== ==============================================================================================
slack       setup -2.737 ns on 111 endpoints, from ``g_channel[0].u_front_end.sample_index[1]_reg`` to
            ``g_channel[3].u_energy.marker_last[4]_reg``; hold -0.203 ns at ss, -0.221 ns at tt,
            -0.173 ns at ff on 23, 139 and 212 endpoints
clocks      clock slew at tt 628 ps at ``g_channel[2].u_energy.hist_previous[24]_reg/CLK``, 209 of 10,172
            pins over 150 ps; port registers up to 0.576 ns from the mean arrival, 3 of 164 over 0.5 ns
electrical  slew over on 4,006 pins, worst 4.321 ns at ``g_channel_gate[0].u_fe_gate.u_cell/SCE``;
            capacitance over on 22 pins, worst 537.6 fF
=========== ==============================================================================================

Routing, antenna, DRC and LVS pass with no waiver, as do the other checks that passed in release 1.0.
``runs/signoff.csv`` is the file that this run wrote, with the late change's rows from the step run
again. The project's own checks: four-state pass (9,397
cycles, 97 records); scan flush pass; utilization over the L 50.78%; clock report FAIL, ``clk`` 5.312 ns
of insertion and 1.114 ns of skew at ss, 1.992 and 0.474 ns at ff.

The late change on the second run's base (``make eco`` in the run: 706 cells, as in release 1.0;
the sign-off step run again alone, 41 minutes, exit 0), last line::

    SIGNOFF OPEN eulytite_dpp_eco (not signed off): 26 passed; open: slack, clocks, electrical; not
    applicable: lock, rebuilt, levels, faults, record

Frozen, equivalence, routing, antenna, DRC and LVS pass. Open: setup -2.781 ns at ss on 198 endpoints
(the base's and ``evt_ready``'s; the flow's interface report gives ``evt_ready`` -1.474 ns on 82 of 88
endpoints at the 6.7 ns budget, the stream outputs +2.885 ns and the ADC bus +4.453 ns), hold -0.127,
-0.169 and -0.154 ns at ss, tt and ff; clock slew at tt 628 ps on 209 pins and 2 port registers up to
0.539 ns from the mean; slew on 4,047 pins and capacitance on 22 at ss.

The earlier release run
-----------------------

Before this run, the release was assembled from a run that started as ``make signoff`` on a clean
clone of commit ``4e384fd`` and stopped three times in the routing stages; each time the stage was
fixed and the run went on from its last saved database at the fixing commit, and the repair after
routing was then taken without its timing repair (commit ``0cd4f9e``) in ``build/flow_b``. The run
above replaces it; its figures are the same.

The third full run, commit ``d73aa53``
--------------------------------------

Commit ``d73aa53`` made the timing ECO on the routed database (``ROUTE_ECO = 1``) a default stage, and a
clean clone of it ran ``make signoff SIGNOFF_RECORD=--record`` in ``/var/cache/eulytite-rel12``, with
``build/`` a link to an empty folder, at eight threads and ``SIGNOFF_JOBS = 8``, on 2026-12-23 from
07:39 (log ``eulytite-rel12.log`` beside the clone). ``/usr/bin/time``: 4:43:27 of wall time, at most
15.0 GB resident. For most of its length it shared the machine with the clock trial ``flow_c3``
(eight threads) and, for half an hour, a four-thread negative test (``runs/closure.rst``). Its steps::

    flow-backend   10755 s   synthesis to GDS and pictures, with route_eco and route_eco_clocks
    flow-signoff    1953 s   signoff run of the base: SIGNOFF OPEN, 25 passed; open slack, clocks, electrical
    fourstate          8 s   pass
    scan-flush       153 s   pass
    project-checks    57 s   failed: the clock report (insertion 5.261 ns, skew 1.044 ns at ss)
    whatif            52 s   pass
    eco             1039 s   late change, 708 cells (limit 1,200)
    eco-signoff     2134 s   SIGNOFF OPEN eulytite_dpp_eco, 26 passed; open slack, clocks, electrical
    handoff          857 s   hand-off views of both levels

Its ``route_eco`` stage changed the same 1,772 cells as the trial on the second run's routed database,
and its ``final.odb`` is byte for byte that of ``build/flow_e3`` (``md5sum`` ``ca173469...``), so the
whole make chain reproduces the ECO trial. Sign-off of the base (``build/signoff/full``): setup -2.164 ns
at ss on 81 endpoints; hold +0.053 ns at ss, -0.033 ns at tt on 1 endpoint, -0.026 ns at ff on 40;
clock slew at tt 623 ps on 213 register clock pins; port registers 0.572 ns from the mean at ss, 3 of
164 over; slew over the limit on 3,348 pins and capacitance on 9 at ss; routing, antennas, DRC and LVS
clean; utilization over the L 50.85%. The late change: 708 cells, ``evt_ready`` -1.499 ns at ss on
83 endpoints (flow's interface report), setup -2.135 ns at ss on 171 endpoints and hold -0.036 ns at tt
and -0.025 ns at ff in its sign-off. The run wrote ``runs/signoff.csv`` (``--record``) and the layout
picture ``runs/final.png``.

The fourth full run, commits ``7fbb6fd`` and ``6825269``
--------------------------------------------------------

A clean clone of commit ``7fbb6fd`` (a sample count in each channel, the clock trial's tree settings,
the slew margin after the trees at 50%, the ECO's hold margin at 0.1 ns, timing-driven placement;
``runs/closure.rst``) ran ``make signoff SIGNOFF_RECORD=--record`` in ``/var/cache/eulytite-rel14`` at
eight threads from 16:13 on 2026-12-23 (log ``eulytite-rel14.log`` beside the clone). Synthesis,
floorplan, timing-driven placement (16 minutes, placed setup +0.456 ns) and the trees took 24
minutes; the repair stage then stopped in ``repair_design`` with a segmentation fault at each make
step that asked for it, as it had in a clone of ``7407a81`` with the plain placement
(``eulytite-rel13.log``). Commit ``6825269`` lowered the margin to 30%, the one change; the clone was
pulled to it, the stage databases through ``cts.odb`` kept (their inputs are byte for byte the same
under ``6825269``: synthesis netlist and ``pdn.odb`` had the same ``md5sum`` in both clones, and the
floorplan database, which the stopped run had deleted, was copied from the ``7407a81`` clone), their
dates set after the pulled files, and ``make signoff SIGNOFF_RECORD=--record`` went on from the repair
stage at 17:00 (log ``eulytite-rel14b.log``). Its steps::

    flow-backend    7979 s   repair stage to GDS and pictures, with route_eco and route_eco_clocks
    flow-signoff    2171 s   signoff run of the base: SIGNOFF OPEN, 25 passed; open slack, clocks, electrical
    fourstate          8 s   pass
    scan-flush       157 s   SCAN FLUSH PASS
    project-checks    73 s   failed: the clock report (insertion 4.695 ns, skew 0.943 ns at ss)
    whatif            63 s   pass
    eco              721 s   late change
    eco-signoff     2299 s   SIGNOFF FAIL eulytite_dpp_eco: failed frozen; open slack, clocks, electrical
    handoff         1010 s   hand-off views of both levels

The make target ended with exit status 2, since ``project-checks`` and ``eco-signoff`` failed. The flow's own reports along the run (slow corner unless named)::

    stage                              setup                      hold                  clk ss insertion / skew
    placement (timing-driven)          +0.456 ns                  
    repair after the trees             -0.021 ns (1 endpoint)     +0.011, ff -0.013     
    global routes, five rounds         +0.071 ns                  +0.093 ns             4.711 / 0.604 ns
    fifty-round global routes          +0.061 ns; overflow 2, 7,586,584 um (third run: -1.379 ns, 21, 8,755,989 um)
    antenna stage (route.odb)          -0.765 ns (19)             -0.171 (6), ff -0.101 (65); 17 clock nets open
    repair stage (route_repair.odb)    -0.533 ns (4)              +0.064, ff -0.078 (95)   4.583 / 0.813 ns
    ECO and clock reroute (final)      -0.628 ns (1)              +0.292, ff -0.010 (4)    4.695 / 0.943 ns

The ECO inserted 958 hold buffers and changed 2,772 cells. Sign-off of the base
(``build/signoff/full``): setup -0.632 ns at ss on 2 endpoints (``u_acor_ram.u_macro/dout1[5]`` to
``acor_p1_rdata[5]_reg/D``, and ``scan_in[0]`` to a front-end register's scan input at -0.022 ns);
hold passes at ss and tt, -0.037 ns at ff on 30 endpoints; clock slew at tt 241.4 ps on 4 of 10,311
register clock pins; port registers closed at every corner (0.498 ns at ss); slew over the limit on
2,645 pins and capacitance on 23 at ss; routing, antennas, DRC and LVS clean; IR drop 0.72% at
153.3 mW; utilization over the L 50.70%. The late change: ``evt_ready`` -2.887 ns at ss on 32
endpoints in the flow's interface report, 454 cells in sign-off's count (856 with the antenna diodes,
``scripts/eco_cell_count.tcl``), and in its sign-off setup -2.953 ns on 34 endpoints and hold
-0.019 ns at ff on 9. Its ``frozen`` check failed on three deleted repair buffers of the base whose
names (``max_cap63774``, ``max_cap63777``, ``place61874``) the exceptions did not list, and on two
listed patterns (``input*``, ``load_slew*``) that matched no change on this base; the exceptions now
name them, and the late change's sign-off was run again on the run's databases (``signoff run
signoff/eulytite_dpp_eco.toml -D flow=... -D eco=... -j 8 --out build/signoff_eco14`` on the run's
``build/flow`` and ``build/eco``): ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28 passed; open:
slack, clocks, electrical``, ``frozen`` passing (10 of 10 items), with the setup, hold, clock and
electrical figures above unchanged. The run wrote
``runs/signoff.csv`` (``--record``) and the layout picture ``runs/final.png``.

The fifth full run, commit ``b675a16``
--------------------------------------

Commit ``b675a16`` made the second timing-ECO round the default (``ROUTE_ECO_ROUNDS = 2``, trial
``flow_e5`` in ``runs/closure.rst``), the one change against the fourth run's flow. A clean clone of it
ran ``make signoff SIGNOFF_RECORD=--record`` in ``/var/cache/eulytite-rel15``, with ``build/`` a link
to an empty folder, at eight threads, from 21:55 on 2026-12-23 (log ``eulytite-rel15.log`` beside the
clone), in one go, with no stage restarted. For most of its length it shared the machine with the
clock trial ``flow_c4`` (six threads) and the late change's run at commit ``df59f35``
(``runs/eco.rst``). Its steps::

    flow-backend   12195 s   synthesis to GDS and pictures, with two ECO rounds and their clock reroutes
    flow-signoff    2649 s   signoff run of the base: SIGNOFF FAIL on the stale slack row; open clocks, electrical
    fourstate          8 s   pass
    scan-flush       196 s   SCAN FLUSH PASS
    project-checks    61 s   failed: the clock report (insertion 4.683 ns, skew 0.932 ns at ss)
    whatif            59 s   pass
    eco              789 s   late change at b675a16
    eco-signoff     2704 s   SIGNOFF OPEN eulytite_dpp_eco, 26 passed; open slack, clocks, electrical
    handoff                  running when this record was written

Its stages up to the first ECO round's clock reroute gave the fourth run's figures, since their inputs
are the same and the thread count is pinned; the second round changed the same 1,362 cells as the
trial ``flow_e5``. The flow's reports (slow corner unless named)::

    stage                              setup                      hold                     clk ss insertion / skew
    repair after the trees             -0.021 ns (1 endpoint)     +0.011, ff -0.013
    global routes, five rounds         +0.071 ns                  +0.093 ns
    repair stage (route_repair.odb)    -0.533 ns (4)              +0.064, ff -0.078 (95)   4.583 / 0.813 ns
    first ECO round and reroute        -0.628 ns (1)              +0.292, ff -0.010 (4)
    second ECO round and reroute       +0.062 ns                  +0.356, ff +0.088        4.683 / 0.932 ns

Sign-off of the base (``build/signoff/full``) ended ``SIGNOFF FAIL eulytite_dpp (not signed off): 25
passed; failed: slack; open: clocks, electrical``. ``slack`` failed only on the pending row, "nothing
fails under the pending row eulytite_dpp:slack: remove the row": setup and hold pass in both modes at
every corner, the worst setup +0.0045 ns at ss (``scan_in[0]`` into
``g_channel[0].u_front_end.sample_in[1]_reg/SCD``) and the worst hold +0.076 ns at ff. The row is
removed. Clock slew at tt 240.71 ps on 4 of 10,311 register clock pins (one leaf,
``runs/closure.rst``); port registers closed; slew over the limit on 2,436 pins at ss (494 at tt, 78 at
ff) and capacitance on 15 at ss, worst ``wire67507/X`` at 176.8 fF, a ``clkbuf_1`` of the ECO;
routing, antennas, DRC and LVS clean; IR drop 0.72% at 153.3 mW. The project's checks: four-state
and scan flush pass, utilization over the L 50.74%, the clock report fails (insertion 4.683 ns, skew
0.932 ns at ss). The run wrote ``runs/signoff.csv`` (``--record``) and the layout picture
``runs/final.png``.

The run's late change (``make eco`` at ``b675a16``, the ready logic left where the base put it) gave
``evt_ready`` -2.860 ns at ss on 31 of 88 endpoints in the flow's interface report and 855 cells with
the antenna diodes, and its sign-off (``build/signoff/eco``) ``SIGNOFF OPEN eulytite_dpp_eco (not signed
off): 26 passed; open: slack, clocks, electrical``, with setup -2.94 ns at ss on 32 endpoints from
``evt_ready``, hold +0.078 ns, 454 cells in sign-off's count and ``frozen`` passing; ``runs/signoff.csv``
holds these figures for the late change. At commit ``df59f35`` the late change was run again on the
run's base with its ready logic rebuilt (``runs/eco.rst``): +0.261 ns.

A sign-off of the base on the run's databases with the pending row removed (``signoff run ... --out
build/signoff_rel15``) was started and then stopped, to leave memory for the late change's sign-off
after the kernel had killed a first one for want of memory. No whole sign-off run with the corrected
list was made; the verdict rests on the run above, in which every other item stands as listed.

A sixth full run, stopped
-------------------------

A clean clone of commit ``9fca512`` (the detour buffers, ``runs/closure.rst``) started ``make signoff
SIGNOFF_RECORD=--record`` in ``/var/cache/eulytite-rel16`` at eight threads at 03:46 on 2026-12-24,
beside the trial ``flow_d1``. The trial found that the first version of the detour buffers made the
ECO's antenna repair crash, and the clone was brought to commit ``884598d``, which mends it, during
its global route, before its ECO stage. It was stopped at 06:16 during its antenna stage
(``route.odb``), since it could not end in the time available: with the trial beside it, each stage ran
at about half the fifth run's speed, and its global route took 72 minutes against 16 (387 of the
global router's extra iterations against 147; the trial ``flow_c4``'s global route, with the same tree
settings, took 57 minutes). It has no result. The figures of this record come from the trial
``flow_d1`` and its sign-off.

The seventh full run
--------------------

A clean clone of commit ``de8a56f`` ran ``make signoff SIGNOFF_RECORD=--record`` in
``/var/cache/eulytite-rel17`` at eight threads, started at 08:45 on 2026-12-24, with the tree stage's
``CTS_MOVE_OFF_MACROS=3`` and the timing ECO's detour buffers, which no whole run had used before. For
most of its length the trial ``flow_f1`` ran beside it at six threads (``runs/closure.rst``). Its
steps (``build/signoff/times.txt``)::

    flow-backend 17106 s
    flow-signoff 1848 s
    fourstate 7 s
    scan-flush 120 s
    project-checks 51 s
    whatif 48 s
    eco 676 s
    eco-signoff 2440 s

The global route took an hour, as in the trials with the same tree settings. The figures compared
with the trials equal theirs: the clock report on the fifty-round global routes (insertion 4.678 ns,
skew 0.557 ns, setup +0.051 ns, as in ``flow_c4``), and the sign-off's slack, clocks and electrical
figures, the routed clock report and the late change's cell count (as in ``flow_d1`` and ``eco_d1``).
Those trials ran the stages from the tree on from the fifth run's placement at six and eight threads.

- ``eulytite_dpp``: ``SIGNOFF OPEN eulytite_dpp (not signed off): 27 passed; open: electrical``. Setup
  +0.049 ns at ss, hold +0.088 ns at ff, in both modes at every corner; clocks pass (clock slew at tt
  145.72 ps, none of 10,311 register clock pins over 150 ps; port registers within 0.368 ns of the mean
  at ss); routing, antennas, DRC, LVS pass; IR drop 0.72% at 153.2 mW. Electrical is open under its
  pending row: slew on 562 pins at ss (478 on the clock's upper nets), 286 at tt and 3 at ff, and
  capacitance on one SRAM output (30.46 fF against 27.56 fF).
- ``eulytite_dpp_eco``: ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28 passed; open:
  electrical``. Frozen, equivalence, routing, antennas, DRC, LVS, clocks and slack pass (setup
  +0.046 ns at ss, hold +0.086 ns at ff), with 484 changed cells against 1,200; slew on 596 pins at ss.
- The project's checks: the four-state check and the scan flush pass (eight chains, 10,311 of 10,311
  scan flops); utilization over the L in the final layout 50.82%; the clock report fails (``clk`` at
  ss: insertion 4.594 ns, skew 0.819 ns, against 3.5 and 0.6), so the step ``project-checks`` is
  listed in ``build/signoff/failed.txt``.
- ``runs/signoff.csv`` is this run's record (``--record``).

The hand-off step, the last, was still running when this record was written; its time is not in the
list above.

An eighth full run, stopped
---------------------------

A clean clone of commit ``fd303a3`` (``CTS_NET_SLEW=0.35`` by default) started ``make signoff
SIGNOFF_RECORD=--record`` in ``/var/cache/eulytite-rel18`` at eight threads at 15:22 on 2026-12-24,
beside the trials ``flow_f1`` to ``flow_g3`` (``runs/closure.rst``). Its tree stage repeated the trial
``flow_f1``'s (220 delay buffers; the same sinks before and after balancing); its global route ended at
-0.011 ns of setup at ss and +0.009 ns of hold at ff. It was stopped at 19:03 in its repair stage after
routing, since its base sign-off could not end within the time available and the trials had shown by
then that two ECO rounds leave a setup miss on this tree (``flow_f1``). It has no result.

A ninth full run, not ended when this was written
-------------------------------------------------

A clean clone of commit ``35b522f`` (the defaults of ``e661e05``: ``CTS_NET_SLEW=0.35``, three ECO
rounds, the last with a 0.15 ns setup margin) started ``make signoff SIGNOFF_RECORD=--record`` in
``/var/cache/eulytite-rel19`` at eight threads at 21:14 on 2026-12-24, beside the trial ``flow_h1``
(six threads) and its sign-off. By 02:15 on 2026-12-25 it had passed its first ECO round. Its global
route stage took 1 h 45 min (59 min in the seventh run), for 50-round congestion passes that the
seventh run's tree had not needed. So far its figures are those of the trial ``flow_g2`` and the
stopped eighth run, stage by stage: setup -0.011 ns at ss and hold +0.009 ns at ff on the global
routes, -0.001 / +0.110 ns after the repair after routing, and after the first ECO round -0.338 ns of
setup at ss and 351 slew, capacitance and fanout misses at ss, as in ``flow_g2``. Its clone, build folder and log
were lost when the machine was replaced, and its end was not seen, so it has no verdict.

A tenth full run, on the mended RTL
-----------------------------------

A clean clone of commit ``b15ff4b`` (the register port and solver change of ``runs/rtl_freeze.rst``,
with the flow of ``35b522f``) started ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12
FLOW_THREADS=12`` in ``/var/cache/eulytite-rel20`` at 08:07 on 2026-12-25, on an otherwise empty
machine apart from testbench runs of up to three threads. The stages' results do not depend on the
thread count (the ninth run at eight threads repeated the six-thread trial ``flow_g2`` stage by
stage). During its global route the clone was brought to commit ``75cb8e7``, which changes only the
testbench, documents and records, so that its sign-off would run the new testbench runs. Synthesis, floorplan and timing-driven placement took 16 minutes, the trees and
the repair stage 20. The global route stage began at 08:43; each of its two fifty-round routes (one
for the diodes, one for the signals' guides) took an hour or more. Its figures so far, from the stage
logs::

    place         setup +0.637 ns at ss, design area 3,691,888 um2 (45%)
    repair        setup -0.033 ns (2 endpoints), hold +0.141 ns at ss, design area 3,771,563 um2 (46%)
    route_global  five-round route: overflow 117, setup +0.105 ns at ss, hold +0.008 ns at ff,
                  clk at ss: insertion 4.551 ns, skew 0.451 ns
                  first fifty-round route: overflow 0 after 1 h 01 min
                  second fifty-round route: overflow 0 after 2 h 21 min, setup +0.017 ns at ss
    route_drt     0 violations after 15 min 36 s at twelve threads
    route         three antenna rounds, 2,456 diodes, 0 violations, 0 antenna nets;
                  setup -0.068 ns at ss (4 endpoints), hold -0.148 ns at ss and -0.124 ns at ff
                  before the repair after routing; clk at ss: insertion 4.636 ns, skew 0.926 ns

The global route stage ended at 12:28, after 3 h 45 min, most of it in the second fifty-round route;
the detailed route ended at 12:46 and the antenna stage at 12:59. The repair stage after routing wrote
its database at 13:19: setup -0.121 ns at ss on 11 endpoints, hold -0.054 ns at ss and -0.102 ns at ff
on 85 endpoints, and 2,541 slew, capacitance and fanout misses at ss. The first timing-ECO round had
begun when the machine ended the run's processes, and was lost.

At 13:31 the clone was brought to commit ``16d17c0`` (records, README, and the base's sign-off beside
the late change, ``89283c0``), and the same ``make signoff`` command went on from the repair stage's
database, which make found current. Its steps (``build/signoff/times.txt``)::

    flow-backend    6140 s   three timing-ECO rounds with their clock reroutes, fill, GDS, pictures
    flow-signoff    2444 s   SIGNOFF OPEN eulytite_dpp (not signed off): 27 passed; open: electrical
    fourstate         12 s   pass
    scan-flush       204 s   pass
    project-checks    72 s   failed: the clock report
    whatif            57 s
    eco              849 s   the late change with the ready logic's rebuild of 16d17c0
    eco-signoff      167 s   stopped (below)

The ECO rounds, from the stage logs and ``reports/*_summary.rpt``::

    route_eco     5,388 cells changed, 3,617 nets routed again; after its clock reroute
                  setup -0.394 ns at ss (6 endpoints), hold +0.188 ns at ss and +0.055 ns at ff
    route_eco2    359 cells, 320 nets; setup +0.033 ns at ss, hold +0.027 ns at ff
    route_eco3    31 cells, 46 nets; setup +0.140 ns at ss, hold +0.269 ns at ss and +0.100 ns at ff,
                  no failing endpoint at any scene; 102 slew, capacitance and fanout misses before it

The base's sign-off (``build/signoff/full``) passed setup in both modes at every corner (+0.132 ns at
ss) and hold (+0.065 ns at ff, +0.150 ns at tt), clocks (clock slew 149.006 ps at tt against 150 ps,
port registers 0.340 ns from the mean at ss), DRC (0), LVS, routing, antennas, parasitics,
equivalence with the synthesized netlist and with the RTL (10,350 registers), gate simulation (24 of
24), crossings, placement, macros, the grid, IR drop (0.73%, 13.2 mV, at 156.4 mW) and the SDC,
constraint and exception audits. ``lock`` was not applicable: the clone lies outside the project's
folder, so the command found no locked limits to compare; ``make test`` compares them at every landing.
Electrical is open: slew over on 94 pins at ss, 5 at tt and 1 at ff (worst
``route_eco_detour_14_165758/A``, 1.262 ns at ss), and one SRAM output,
``g_memory[1].u_hist_ram.u_macro/dout0[24]``, over its capacitance limit (55.16 fF against 27.56 fF at
ss). ``scripts/slew_categories.py`` on the final database and the command's ``max_slew.rpt`` at ss
sorts 93 pins (35 of them antenna diodes) on 35 nets: 40 on 8 clock nets, 24 on 13 nets of ``place*``
repair buffers, 17 on 6 of ``wire*``, 7 on 3 detour-buffer nets, 4 on logic and 1 on a ``load_slew*``.
The project's checks: four-state and scan flush pass, utilization over the L 50.83%, and the clock
report fails at ss (``clk`` insertion 4.640 ns, skew 0.718 ns, against 3.5 and 0.6 ns; 1.737 and
0.265 ns at ff).

The late change, with the ready logic's rebuild as it stood at ``16d17c0``, read ``evt_ready`` -2.365
ns at ss on 82 endpoints routed, and its ``[frozen]`` exceptions still named the earlier bases' cells,
so its sign-off step was stopped after 167 s and the hand-off step after a few minutes. The trials on
this base (``runs/eco.rst``, "On the tenth full run's base") led to commit ``313bce3``. At that commit,
in the same clone, ``make eco FLOW_THREADS=12``, ``make eco-signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=12`` and ``make handoff`` ran one after the other from 16:06::

    eco              712 s   the late change of 313bce3 on the run's base
    eco-signoff              at 313bce3, stopped after 17 minutes: frozen failed on two listed names
                             (_100456_, place44198) that the ready repair had sized in their places
    handoff         1028 s   every view present for both levels (runs/handoff.rst)

At 16:35 the sign-off of the late change ran again at ``4036c42``, whose commit changed only the
comment above the list, and was stopped after 21 minutes on the same frozen failure; at 16:58 it ran at
``5834b73``, which drops the two names from the list::

    eco-signoff     2220 s   SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28 passed;
                             open: electrical

The late change repeated the trial ``eco_t12`` (``runs/eco.rst``) in its placement stage's summary
lines, its final interface report and its cell count: ``evt_ready`` +0.269 ns at ss with no failing endpoint in the flow's interface report, 976
changed cells with the diodes. Its sign-off passed frozen (10 of 10 items), equivalence with the base's
synthesized netlist and with the RTL, gate simulation (24 of 24), mutants, routing, antennas, DRC (0),
LVS, clocks (clock slew 148.93 ps at tt, port registers 0.344 ns), slack in both modes at every corner
(setup +0.130 ns at ss, hold +0.065 ns at ff), IR drop and the goals (532 changed cells against
1,200). Electrical is open with the base's misses: the timer's max-slew report at ss lists the same
violating pins in both sign-offs. ``runs/signoff.csv`` holds both levels' recorded figures from these
two sign-off runs.

The run did not go in one go: the machine ended its processes once and it was resumed, and its late change was
stopped, mended and run again at another commit.

The HOST_OWN write mend on the tenth run's database
---------------------------------------------------

The mend of the ``HOST_OWN`` write (``runs/rtl_freeze.rst``) goes onto the tenth run's routed database as
a functional ECO stage (``doc/implementation.rst``): ``LAYOUT_RTL_COMMIT`` keeps the layout's synthesis
on the RTL of ``b15ff4b``, ``flow/mend_place.tcl`` adds the mend's logic in front of ``request_taken``
and ``port_ack`` on the third timing-ECO round's database (``route_eco3_clocks.odb``) and renames the 47
registers that synthesis leaves unnamed, and ``eco/eco_route.tcl`` routes the changed nets. In the
clone ``/var/cache/eulytite-rel20``, ``build/flow/synth`` was moved to ``build/flow/layout_synth``
(the same netlist), ``build/flow/layout_rtl`` was taken from git, and ``flow/flow.mk``'s date was set
back to the clone's checkout, since its change adds only the layout RTL's variables and the stages'
inputs kept their content. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12 FLOW_THREADS=8`` then
synthesized ``rtl/``, ran the new stage and everything after it, and left the stages before it alone.

A trial of the mend's first form (``53bacf7``, the register cycle held in the one-hot state register)
on a copy of ``route_eco3_clocks.odb`` routed with 0 violations, but ``signoff run ... --only equiv``
found 34 registers' next states different from the mended RTL's synthesis: the idle state bit,
``port_ack`` and the 32 read-data registers, which the patch on their inputs matched only in the states
that the register file reaches. The form of ``592440a`` changes only ``request_taken`` and ``port_ack``,
and ``equiv`` passed 6 of 6 on its placed trial.

The first whole run, at ``592440a``::

    flow-backend    1432 s   synthesis of rtl/, the mend (33 cells, 96 with repair buffers, 154 nets
                             routed again, two antenna rounds), fill, GDS, pictures
    flow-signoff    2295 s   SIGNOFF OPEN eulytite_dpp (not signed off): 27 passed; open: electrical
    fourstate          7 s   pass
    scan-flush       162 s   pass
    project-checks    63 s   failed: the clock report (insertion 4.640 ns, skew 0.707 ns at ss)
    whatif            60 s
    eco              808 s   the late change on the mended base
    eco-signoff     2184 s   SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28 passed; open: electrical
    handoff          931 s

Equivalence with the mended RTL's synthesis (10,313 registers) and with the RTL (10,350), gate
simulation (24 of 24), slack (setup +0.152 ns at ss, hold +0.074 ns at ff) and clocks passed on the
base, and the late change passed its frozen check, slack (+0.137 / +0.065 ns) and its goal (532 changed
cells). But the slew misses at ss rose from 94 to 153 on the base and 154 on the late change. The new
misses lay on the nets that the mend had routed again: the ``swap_pending`` outputs of channels 1 and 2
(an ``sdfxtp_1`` over 157 um where it had 59, 0.75 ns), ``host_took`` (``sdfxtp_2``, 100 um for 28,
0.54 ns), a repair buffer's copy of ``mem_we`` and one new net from a ``nand2_1`` routed over 528 um
for 256 um between its pins. Commit ``29c0aa4`` takes every new load of a register output through a
``buf_4`` beside the driver of its nearest copy, so that the copy's net keeps its length, and lets no
new net stay longer than 200 um. On a trial with the taps at the copies' nearest pins instead, the
timer's count of slew misses at ss (``report_check_types -max_slew`` on the extracted trial, not the
sign-off command) was 98 against 92 on the tenth run's final database, the six left on that ``mem_we``
copy, which had gained its pin at its far end.

The second whole run, at ``29c0aa4``, went on from the same database (``build/signoff/times.txt``)::

    flow-backend     914 s   synthesis of rtl/, the mend (83 cells with 56 taps, 156 with repair
                             buffers, 214 nets routed again, one antenna round), fill, GDS, pictures
    eco              769 s   the late change on the mended base
    eco-signoff     1168 s   stopped: the machine's out-of-memory killer ended one of its processes
                             (13.7 GB) while the base's sign-off ran beside it
    flow-signoff    2118 s   SIGNOFF OPEN eulytite_dpp (not signed off): 27 passed; open: electrical
    fourstate          8 s   pass
    scan-flush       152 s   pass
    project-checks    54 s   failed: the clock report (insertion 4.645 ns, skew 0.718 ns at ss)
    whatif            52 s
    handoff          890 s   every view present for both levels (runs/handoff.rst)

The late change's sign-off then ran again alone, with ``make eco-signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=8`` on the same databases, in 2,234 s: ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28
passed; open: electrical``. It passed frozen (10 of 10), equivalence with the base's synthesized netlist
(110 outputs, 10,313 registers) and with the RTL, gate simulation (24 of 24), routing, antennas, DRC (0),
LVS, clocks (clock slew 148.93 ps at tt, port registers 0.339 ns), slack (setup +0.138 ns at ss, hold
+0.067 ns at ff), IR drop and the goals (532 changed cells against 1,200). Its slew misses at ss are the
base's 94 and ``scr_p0_rdata[21]_reg/SCD`` at 0.5036 ns, the scan input at the end of a 905 um net from a
``buf_8`` near the north edge that neither level changed; on the base it stays under the limit.

The base's sign-off passed setup in both modes at every corner (+0.135 ns at ss) and hold (+0.066 ns at
ff), clocks (clock slew 148.93 ps at tt, port registers 0.337 ns from the mean at ss), DRC (0), LVS,
routing, antennas, parasitics, equivalence with the mended RTL's synthesis (10,313 registers, with the
47 renamed ones) and with the RTL (10,350), gate simulation (24 of 24 items, ``+test=handload`` on
both netlists among them), crossings, placement, macros, the grid and IR drop (0.73%, 13.2 mV, at
156.4 mW). Electrical is open with the tenth run's misses: 94 slew pins at ss, 5 at tt and 1 at ff, and
``g_memory[1].u_hist_ram.u_macro/dout0[24]`` at 55.16 fF against 27.56 fF. The timer's max-slew report
at ss on the extracted final database (``report_check_types``, 92 pins once the SRAM address pins are
left out) lists exactly the pins that it lists on the tenth run's final database. The late change read
``evt_ready`` +0.273 ns at ss in the flow's interface report, against +0.269 ns on the base before the
mend, with 976 changed cells in ``scripts/eco_cell_count.tcl``'s count (803 added, 96 removed, 9
resized, 68 moved), as before.

======================================= ================== ================== ==================
Base                                    tenth run          mend, ``592440a``  mend, ``29c0aa4``
======================================= ================== ================== ==================
setup at ss / hold at ff (ns)           +0.132 / +0.065    +0.152 / +0.074    +0.135 / +0.066
slew pins at ss / tt / ff               94 / 5 / 1         153 / 5 / 1        94 / 5 / 1
SRAM output over its capacitance        1 (55.16 fF)       1 (54.67 fF)       1 (55.16 fF)
clock slew at tt / port registers       149.006 ps / 0.340 148.93 ps / 0.329  148.93 ps / 0.337
clk insertion / skew at ss (ns)         4.640 / 0.718      4.640 / 0.707      4.645 / 0.718
design area (um²)                       3,807,857          3,808,684          3,809,153
======================================= ================== ================== ==================
