Closure pass: placement, routing and repair after routing
=========================================================

The first full pass (``runs/route.rst``, ``runs/signoff.rst``) left nearly all the logic in a band
about 700 um tall around the channel mouths, at a placement density of 0.55, while the north band's
northwest stayed empty. The detailed router did not converge where that band met the history and
north-band RAMs' port-0 edges and at the middle channel's north mouth, and the antenna repair that
followed started the route over. This pass treats the placement first and judges each change on a
global route with the strict layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4), which count
met1's tracks under cell pins.

Placement
---------

Four changes went into the next placement together:

- a 25 um keep-out along every macro edge that carries signal pins, and 60 um deep keep-outs at both
  mouths of every channel between side-by-side macros (``flow/floorplan.tcl``);
- a placement density of 0.40 in place of 0.55 (``flow/flow.mk``);
- tie cells split by load with ``repair_tie_fanout``, each beside its pin before legalization
  (``flow/place.tcl``), so that no constant net crosses the die;
- the outline taken as the fixed figures of RTL freeze, 3,501.52 by 2,333.76 um of core.

Each variant was placed from the same floorplan and routed globally on the placed database (before the
clock tree) with 30 congestion rounds at four threads. The slack is estimated from the global routes
with ideal clocks, and the cell counts in the notch and corridor are global-placement positions before
legalization, which ``scripts/check_floorplan.tcl`` reads in CI::

    a   Total          3143991        914010           29.07%             0 /  0 /  0
    b   Total          3143440       1036873           32.99%             0 /  0 /  0

========================================= ========== ============= ========= ===================
Placement                                  Overflow   Wire (mm)     WNS (ns)  In notch / corridor
========================================= ========== ============= ========= ===================
density 0.55, no keep-outs (first pass)   1,878      \-            \-        0 / 0
density 0.40, no keep-outs (probe)        1,480      \-            \-        \-
a: density 0.40 with keep-outs            0          8,065         -2.19     1 / 4
b: density 0.30 with keep-outs            0          9,008         -3.86     18 / 21
c: as a, routability-driven               0          8,150         -2.55     0 / 10
d: density 0.35, padding 2, keep-outs     0          9,383         -3.11     21 / 11
========================================= ========== ============= ========= ===================

The keep-outs removed the overflow at every density, so variant a, with the least wire and the best
slack, was taken. Its few cells over the notch and corridor blockages come from the global placer's
spreading; the scan stage now legalizes the placement before it writes its database, and the CI check
passes on it (``check_floorplan: pass utilization over the L is 45.90%``). The lower densities put
cells into the notch and cost 0.9 to 1.7 ns of estimated slack.

After the clock tree and timing repair, the strict global route of variant a ended with two
overflowing edges after 50 rounds, both in gcells that straddle an SRAM pin edge, where the pins' own
vias meet a gcell with no capacity::

    Total          3144249       1000965           31.83%             0 /  0 /  0    (before repair)
    Total          3144247       1018784           32.40%             1 /  1 /  2    (after repair)

Antennas on the global routes
-----------------------------

The diodes now go in on the global routes, before detailed routing. On five-round routes the repair's
incremental route stopped with GRT-0232 unless it may leave congestion, so it runs two iterations with
``-allow_congestion`` and leaves the rest to the repair on the detailed routes. In the release run
(below) the two iterations found 1,562 and 227 violations and inserted 3,422 and 1,092 diodes; the
check after the last global route found 575 nets over the ratio.

Clock routes
------------

The routing stage first routed globally with 50 congestion rounds, which cleared the overflow. The
clock report on those routes showed the clk tree at 5.65 ns of insertion and 1.17 ns of skew at ss,
against 4.94 and 0.62 ns after repair on five rounds, and the stage repaired timing against those
arrivals (setup -1.088 ns at ss on 22 endpoints, hold -0.167 ns at ff). The same database timed on
three global routes shows the cause (``scripts/clock_report.tcl`` at ss and ff)::

    ndr 5 rounds       clk slow  insertion 4.894 ns  skew 0.547 ns    fast 2.122 / 0.429 ns
    no ndr 5 rounds    clk slow  insertion 4.828 ns  skew 0.543 ns    fast 2.121 / 0.487 ns
    no ndr 50 rounds   clk slow  insertion 7.194 ns  skew 3.009 ns    fast 4.099 / 2.515 ns

The later rounds detour the clock nets out of the crowded channel mouths. The double-width rule on
the clock's upper nets (433 nets) costs nothing on five rounds and limits the detour on fifty, but does
not stop it. The stage now repairs timing on five rounds, keeps the clock nets' guides from a
five-round route, and takes only the signals' guides from fifty rounds. On five rounds the repaired
design meets setup and hold at both corners::

    clock_report: FAIL clk     slow  sinks 10069  insertion 4.860 ns (limit 3.5)  skew 0.518 ns (limit 0.6)
    clock_report: pass clk     fast  sinks 10069  insertion 1.968 ns (limit 3.5)  skew 0.273 ns (limit 0.6)
    timing: route_global slow setup WNS 0.012 ns, TNS 0.00 ns
    timing: route_global slow hold  WNS 0.027 ns, TNS 0.00 ns
    timing: route_global fast hold  WNS 0.008 ns, TNS 0.00 ns

Two faults of the tools were met on the way. The antenna repair's incremental routes marked every guide
of 6,426 nets congested, and the detailed router then refused to start (``[ERROR DRT-0352] Input route
guides are congested.``); every global route after the repair now starts afresh, which left no guide
marked. And a global route called without ``-congestion_report_file`` after one that named a report
wrote its congestion report over ``scripts/clock_report.tcl``, which the stage had sourced in between;
every call now names its report.

Routing and repair of the release run
-------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit ``4e384fd`` at eight threads
in ``/var/cache/eulytite-release`` (``build/make_signoff_part1.log`` there). Synthesis through global
routing took 35 minutes (13:13 to 13:48). The signals' fifty-round global route ended without overflow
(8,729 mm of wire), and the detailed route converged, for the first time on this design, in 26 rounds
and 26 minutes::

    round   0      1      2      3     4    5   6   7   8   9  10 ... 19 ... 24  25
    left    61217  25859  23746  2199  138  69  60  60  16  16  13 ...  9 ...  9   0

The antenna repair that followed, three iterations in one call, stopped in its incremental global
route (``[ERROR GRT-0183] Net net14832: heap underflow during 3D maze routing.``), right after the
router had disabled the double-width rule on six congested clock nets, and before the stage had
written its database. The router also warns that a repair on detailed routes should run one iteration
(GRT-0121). The repair is now a stage of its own (``ROUTE_STAGE=antenna``) that reads the saved
detailed route, takes the double-width rule off the clock nets (their routed wires keep their width),
and runs up to three rounds of one iteration and one detailed route each. The run resumed there at
commit ``f656ef3``, from its own detailed route, saved before the failure; the global and detailed
routing stages were not run again, since their script changed only in the stage dispatch::

    antenna round 1   1,021 violations  3,157 diodes   detailed route ends with 0 violations
    antenna round 2      80 violations    526 diodes   detailed route ends with 0 violations
    antenna round 3      22 violations     92 diodes   detailed route ends with 0 violations
    check_antennas: 1 net over the ratio

The routed, extracted design missed setup and the clock limits by far more than its global routes had
shown (``build/flow/route.log``)::

    global routes (five rounds)   setup +0.012 ns   clk ss insertion 4.860 ns  skew 0.518 ns
    routed and extracted          setup -2.523 ns on 107 endpoints, hold -0.190 ns ss, -0.135 ns ff
                                  clk ss insertion 5.445 ns  skew 1.167 ns; ff 2.030 / 0.460 ns

Where the setup went
~~~~~~~~~~~~~~~~~~~~

The worst path runs from channel 0's front end to channel 3's energy engine. One stage,
``wire3114``, takes 2.47 ns: its input net ``net3114`` joins two buffers 568 um apart (half-perimeter),
but its guides cover 1,410 um on met1, 1,237 um on met2, 782 um on met3 and 495 um on met4. The
fifty congestion rounds that clear the overflow detour such nets, and the timing repair had seen
only the five-round routes. Timed on the fifty-round routes themselves, the same database gives a
setup WNS of -1.596 ns (``route: fifty-round global routes``, a line that the stage now prints; the
clock nets there are timed on their fifty-round routes, so the figure is a bound). With the slowest
10% of the nets given preference in the congestion rounds and resistance weighed in layer assignment
(``-critical_nets_percentage 10 -resistance_aware``), the same routes time at +0.055 ns, end without
overflow and use 0.6% less wire (``build/grt_base`` against ``build/grt_crit``, four threads each, from
the release run's ``repair.odb``)::

    plain      Total  3144130  1006314  32.01%  0 / 0 / 0   setup WNS -1.596 ns, TNS -20.95 ns
    critical   Total  3144130  1000404  31.82%  0 / 0 / 0   setup WNS  0.055 ns, TNS   0.00 ns

A trial run (``build/flow_crit``, seven threads) took the release run's repaired database through
this route, the detailed route and the antenna stage. Its antenna stage kept the clock's double-width
rule on for the detailed routes, where the release run had it off. The detailed route converged in 29
rounds (60,932 violations after round 0, none after round 28), and the three antenna rounds inserted
3,144, 536 and 95 diodes, each route ending without violations. Routed and extracted, setup improved
and the clock did not (``build/flow_crit/route.log``)::

    release run   setup -2.523 ns (107 endpoints)  hold ss -0.190 ns   clk ss 5.445 / 1.167 ns
    trial run     setup -1.393 ns  (28 endpoints)  hold ss -1.784 ns (599)  clk ss 6.505 / 3.021 ns
                                                                            clk ff 2.499 / 1.159 ns

Which of the two differences detoured the clock was not traced, so the options stay off by default
(``ROUTE_CRITICAL_NETS``, ``ROUTE_RESISTANCE_AWARE`` in ``flow/flow.mk``), and the antenna stage keeps
the rule off as in the release run. The trial's repair after routing changed 7,490 cells for the hold
misses and was stopped to free the machine for the release run.

Where the clock skew went
~~~~~~~~~~~~~~~~~~~~~~~~~

The latest clk sink, ``g_channel[2].u_energy.hist_previous[16]_reg``, hangs on a leaf buffer of one
of the energy engine's gate clones that stands at y = 1,235 um while its twelve registers stand at
y = 745 to 767 um. The routed leaf net carries 0.405 pF, and the sink sees 1.24 ns of slew and 0.55 ns
of wire delay. The hub inverter ``clk_hub_east`` drives 1.61 pF with 1.53 ns of slew. Why the tree
builder left that leaf buffer 490 um from its registers, and why the global-route estimate of the same
tree showed 0.52 ns of skew, was not traced further.

Extraction in the repair's session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage on the routed database (``flow/route_repair.tcl``) first extracted parasitics in its
own session. Its detailed route then met non-orthogonal wires on nets that the repair had not touched
(``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(27.14, 191.42) end=(30.36, 191.73), layer
met3 on net clkdelay_165_net``) and the process ended without a message. Read alone, the routed
database gave no such error in a detailed route; read, extracted and written, it gave 181 in the first
round. The extraction rewrites the database's wires, so no stage now writes a database after extracting
in the same session: the repair reads the SPEF files that the routing stage extracted after writing
``route.odb``. The repair also counts a cell whose pins were swapped as changed, so that the wires of
its nets are routed again (21 pin swaps in the release run).

Repair after routing, and the clock nets' connectivity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed database the repair stage took setup from -2.523 to -1.573 ns (45 endpoints left) and
inserted 338 hold buffers. ``repair_timing`` could not buffer the detoured nets (``RSZ-0075
makeBufferedNet failed for driver wire3114/X``). It changed 1,715 cells, 21 of them by a pin swap, and
sent 3,367 nets to be routed again. Its detailed route then stopped twice in its third round with
``[ERROR DRT-0206] checkConnectivity error.``, each time after ``checkConnectivity break`` on nine or
ten upper clock nets, such as ``clknet_0_g_channel_gate[0].u_fe_gate.u_cell_region5_gclk``: first with
the double-width rule off (commit ``0e5d791``), then with it on (``eff927b``). In the release run's
routed database those nets carry wires of both widths, because its antenna stage had routed with the
rule off. The repair now routes all 433 upper clock nets again whole, from their five-round guides;
152 of them had already lost their wires to changed cells, and 281 are added.

With all 433 nets routed again whole, the detailed route passed the round where it had stopped, but
it did not converge: 31,408, 11,290, 9,345, 6,963, 6,231, 5,811, 5,662 and 5,084 violations after
rounds 0 to 7, the last rounds 10 to 18 minutes each at eight threads. It was stopped, and the timing
repair is now left out of the stage by default (``ROUTE_REPAIR_TIMING``).

The sign-off run on the routed database without that stage (part 7 of ``runs/release.rst``, before its
stop) showed the cause of the connectivity errors: 11 upper clock nets there have no or partial
parasitics, among them ``clknet_0_u_event_out.g_row[10].row_clk`` and
``clknet_0_g_channel_gate[0].u_fe_gate.u_cell_region5_gclk``, the nets that the detailed router had
found broken. Their routes were already open in ``route.odb``; whether the detailed routing stage or the
antenna stage opened them was not traced, since neither router's count of violations counts an open.
The repair stage now routes all upper clock nets again whole, and with the timing repair left out its
detailed route has only those nets to route.

A fault of the flow's own was found on the way: a run at commit ``7ffdb01`` put the rule back on only
399 of the 433 nets, since the antenna diodes on 34 of them counted as loads that are not tree cells.
The diodes no longer count (``flow/clock_rule.tcl``), and that run was stopped before its route.

Where the routed clock skew went
--------------------------------

The release database's clk skew at ss grows from 0.518 ns on the global routes to 1.167 ns after the
antenna stage and 1.411 ns after the repair stage. Each clock cell's input arrival was written out at
ss on the global routes of ``route_global.odb`` (five rounds, estimated) and on ``final.odb`` with its
extracted SPEF, by an analysis script run outside the flow. The loads of the two hub inverters differ
most::

    hub net            loads   global routes (ns)   routed (ns)
    clk_hub_net           40   2.522 to 2.544       2.958 to 3.290
    clk_hub_east_net      40   2.284 to 2.347       2.309 to 3.122

The late end of ``clk_hub_east_net`` is channel 3's energy-engine gates, about 1.2 mm south-east of the
inverter, which arrive 0.87 to 0.94 ns later than on the global routes; every sink below them follows.
Read from each stage's database, the net's wires and guides (um by layer) show where the time went::

    database         wires met1 / met2 / met3 / met4     guides met1 / met2 / met3 / met4
    route_drt.odb       115 /   89 / 4,005 / 4,334          572 /   572 / 6,008 / 5,319
    route.odb         2,629 / 2,479 / 1,926 /   714        3,879 / 3,264 / 2,371 /   777
    final.odb         3,823 / 2,719 /   832 /   540        3,879 / 3,264 / 2,371 /   777

The detailed route kept the net on met3 and met4, as its guides said. The antenna stage put diodes on
it (21 before, 37 after), and the incremental global route inside ``repair_antennas``, with the
double-width rule off, rerouted it mostly on met1 and met2, whose resistance per micron at minimum width
(0.125 ohm/sq over 0.14 um) is nearly six times met3's (0.047 ohm/sq over 0.30 um); the repair stage then routed the net again whole from those guides. One round of the
antenna stage's repair, run alone on ``route_drt.odb``, reproduced it (``clk_hub_east_net`` guides
3,289 um on met1 and 3,163 on met2), while 30 other upper clock nets kept their layers apart from
pin access. Three ways of keeping the nets out of the repair's routes were tried on that database:

- the double-width rule left on for the repair: one incremental route ran for more than 20 minutes
  at two threads and was stopped;
- the upper clock nets marked special for the repair: the router crashed (signal 11 in
  ``grt::GlobalRouter::mergeSegments``);
- the nets marked do-not-touch: the repair stopped (``[ERROR ODB-0373] Attempt to connect iterm to
  dont_touch net clk_hub_net``).

The antenna stage now saves the upper clock nets' guides as the detailed route left them, and puts them
back after every round of ``repair_antennas``; a diode that no guide reaches gets the pin-access guides
of the nearest other pin of its net stretched over it (``clock_guides_save`` and
``clock_guides_restore`` in ``flow/clock_rule.tcl``). The repair stage after routing and the late
change's routing stage do the same. On the release database's detailed route, the first antenna round
put back the guides of all 433 nets and stretched 11 of them to a new diode.

Two more changes came from the same reading. The diodes now go in on the signals' fifty-round global
routes, which the detailed router follows, instead of on five-round routes, so that fewer nets need
rerouting after detailed routing (the release run's antenna stage inserted 3,775 diodes). And the
enables of the clock gates that the tree stage clones by region ran from one driver to clones up to
2.2 mm apart; routed, they had the worst slews of the release database (6.49 ns at
``g_channel_gate[1].u_fe_gate.u_cell_region1/GATE``) and the worst loads (1,058 fF). The repair stage
after the trees now runs ``repair_design`` on placement estimates with 20% margins for slew and load.
On the release run's tree (``build/flow_t3``) it found 3,379 slew and 7 capacitance violations,
resized 3,070 cells and inserted 427 buffers, and the repaired design's setup on five-round global
routes was -0.009 ns at ss (1 endpoint) against +0.122 ns without it.

The critical-net global route is now on by default. Its trial (``build/flow_crit``) had 3.0 ns of skew
with the rule on in its antenna stage. Taken through the release run's antenna stage instead
(``build/flow_c2``, rule off, guides not yet kept), the same detailed route ended::

    release run     setup -2.523 ns (107 endpoints)  hold ss -0.190 ns (51)  clk ss 5.445 / 1.167 ns
    critical nets   setup -1.034 ns  (18 endpoints)  hold ss -0.186 ns (28)  clk ss 5.212 / 0.998 ns

The kept guides on the release database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/flow_t4`` took the release run's detailed route (``route_drt.odb``) through the antenna stage
with the guides kept, the repair stage after routing and the final stage, at four threads and with the
scripts of commit ``27609fe``; the stages before it were the release run's, so the diodes there were
still put on five-round routes and the signals had no critical-net preference. The antenna stage put
the guides of all 433 upper clock nets back after each of its three rounds (11, 16 and 16 of them
stretched to a diode), and each round's detailed route ended without violations. Routed and
extracted after that stage::

    database                   clk ss insertion / skew   ff skew   setup ss                 hold ss
    release run, route.odb     5.445 / 1.167 ns          0.460 ns  -2.523 ns (107 endpoints)  -0.190 ns (51)
    flow_t4, route.odb         5.256 / 0.966 ns          0.382 ns  -2.602 ns (109)            -0.158 ns (12)

``clk_hub_east_net`` kept 3,662 um of met3 and 4,331 um of met4 with 155 um of met1 and met2, and its
loads' arrivals spread over 0.225 ns instead of 0.81 ns. The clock cells' routed arrivals now lie
0.24 ns earlier to 0.33 ns later than on the global routes (-0.38 to +0.94 ns in the release run): the
ungated register tree's leaves early, the event rows' gates and channel 3's energy-engine gates late.

The repair stage then routed all 433 upper clock nets again whole with the rule on, as in the release
run, and the skew grew again::

    flow_t4, route_repair.odb  5.666 / 1.427 ns          0.565 ns  -2.194 ns (101)            -0.366 ns (102)

Rerouted among the signals that were already routed, the nets took more met1 and met2, where the
detailed routing stage had routed them together with the signals (um over the 433 nets, by layer)::

    database                        met1     met2     met3     met4
    release run, route_drt.odb     3,151    4,356   48,921   41,704
    release run, route.odb         7,758    9,966   43,147   33,488
    release run, final.odb        13,228   13,075   39,057   31,789
    flow_t4, route.odb             3,069    4,372   46,899   41,258
    flow_t4, route_repair.odb      6,850    7,527   44,947   39,388

``clk_hub_east_net`` had 721 um of met1 and 500 um of met2 after the repair stage.

Opens after the antenna stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Why the repair stage routes the upper clock nets again at all was the release run's finding that 11 of
them were open in ``route.odb`` without a router violation. A check of the project's own,
``scripts/spef_opens.py``, reads a SPEF file and lists every net whose resistor network leaves its pins
in more than one piece. On the release run's ``route_slow.spef`` it fails and names the same 11 nets
(``spef_opens: FAIL 11 of 99540 nets open``; for example ``clknet_0_u_event_out.g_row[10].row_clk``,
9 pins in 3 pieces); on ``flow_t4``'s antenna stage it names 12, nine of them the same; on the repair
stage's output of both runs it passes (0 open). ``tests/spef_opens`` runs it in CI on small files: a
joined net, a net in two pieces, a file cut inside a net, one without nets and a missing one.

The repair stage now takes the open nets from that check on ``route_slow.spef`` and routes them again
whole, and the make step fails the stage if its own extraction still shows an open net.
``ROUTE_REPAIR_CLOCKS = all`` (the default, as in the release run) also routes every upper clock net
again; ``open`` routes only the open nets.

``open`` does not work. ``build/flow_t5`` took ``flow_t4``'s antenna stage through the repair stage
with it: the 12 open nets were routed again whole and the detailed route and its three antenna rounds
ended with 0 violations, but the final database had 74 open nets (``spef_opens: FAIL 74 of 99540 nets
open in build/flow_t5/final_slow.spef``) and 1.895 ns of clk skew at ss. With the double-width rule on
for the repair's detailed routes, the upper clock nets that the antenna stage had rerouted at default
width break the rule's spacing; the router rips them up in part and, as in the release run's repair
(DRT-0206), loses their connectivity without counting it. So the repair stage keeps routing all upper
clock nets again (``all``), and the open check after it stands guard. The repair stage of
``flow_t5`` also stopped after its extraction with a Tcl error at a line that its script, edited while
the run went on, no longer had; OpenROAD reads a sourced script as it goes. Its final stage was run
alone from the saved ``route_repair.odb``.

Both trials to the end (``final.log``, extracted, ss)::

    run                        clk skew ss / ff     insertion ss   setup ss                hold ss / ff
    release run                1.411 / 0.573 ns     5.526 ns       -2.550 ns (104)         -0.264 / -0.243 ns
    flow_t4 (guides kept)      1.427 / 0.565 ns     5.666 ns       -2.194 ns (101)         -0.366 / -0.255 ns
    flow_t5 (open nets only)   1.895 / 0.744 ns     5.258 ns       -2.350 ns (105), 74 open nets

The guides kept through the antenna stage take the skew after that stage from 1.167 to 0.966 ns, but
the repair stage's routing of all upper clock nets among the routed signals gives it back.

Critical nets, diodes on fifty-round routes and a short over an SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``27609fe`` ran ``make signoff`` at eight threads (``/var/cache/eulytite-rc2``),
with ``repair_design`` after the trees, the diodes on fifty-round routes, the guides kept and the
critical-net route, all on. Before routing it was the best of any run::

    repair stage (five rounds)       setup -0.009 ns   hold +0.055 ns   clk ss 4.796 / 0.511 ns
    global routing (five rounds)     setup +0.064 ns   hold +0.146 ns   clk ss 4.857 / 0.526 ns
    fifty-round routes               setup +0.032 ns, 0 overflow, 8,712 mm of wire

The diodes on the first fifty-round route: 1,641 and 244 violations, 3,823 and 1,193 diodes; the check
after the last global route found 536 nets over the ratio (575 in the release run), and the antenna
stage's first round 887 (1,021). The detailed route stood at 2 violations after its forty rounds, both
shorts of one leaf clock net with the history RAM ``g_memory[2].u_hist_ram`` on met2, and the antenna
stage's first round ended with 7, so the stage stopped (``route: antenna round 1 left 7 router
violations, more than the 2 before it``) and the run with it. The net,
``clknet_3_0__leaf_g_channel_gate[2].u_energy_gate.u_cell_region1_gclk``, is driven by a leaf buffer at
(2,015, 1,235) um, just above the RAM (805.56 to 1,222.10 um), while its six registers sit below it
at y = 746 to 763 um; its guides ran on met1 and met2 down the RAM's west side and across its edge.
The tree builder had put the buffer on the RAM and legalization moved it to the nearer edge, the far
side from its loads. ``CTS_MOVE_OFF_MACROS = 1`` now moves every tree cell that stands on an SRAM to
the centre of its loads before legalization; on the release placement it moved 5 cells.

The run's later steps each tried the antenna stage again and failed the same way; the release figures
come from the run of commit ``5a86e2f`` (``runs/release.rst``).

``build/flow_t6`` took the release run's placement through every stage with all the settings on
(``CTS_MOVE_OFF_MACROS``, ``REPAIR_DESIGN``, ``ROUTE_ANTENNA_ROUTES=fifty``,
``ROUTE_KEEP_CLOCK_GUIDES``, ``ROUTE_CRITICAL_NETS=10``, ``ROUTE_RESISTANCE_AWARE``), at eight
threads. Its tree stage moved 5 cells off SRAMs and balanced the sinks into 4.405 to 4.877 ns (244
delay buffers). On global routes: setup +0.035 ns and hold +0.058 ns at ss on five rounds, clk ff
skew 0.318 ns; -0.374 ns on the fifty-round routes, with 0 overflow; 532 nets over the antenna ratio
after the last global route. The detailed route stood at 6 violations after forty rounds, the first
antenna round at 4 and the second at 10, all of them shorts of the same leaf net with the same history
RAM, on met1 this time, and the stage stopped (``route: antenna round 2 left 10 router violations,
more than the 4 before it``). The tree builder itself had put that net's buffer above the RAM, so the
move of cells that stand on an SRAM did not touch it. (A make step started again after an edit of a
comment in ``flow/cts.tcl`` ran the tree stage a second time for five minutes before it was stopped;
it overwrote ``cts.log`` and ``cts_tree.odb``, and the figures above are from the first run's log.)

``CTS_MOVE_OFF_MACROS = 1`` now also moves each buffer that drives registers and stands more than
150 um from their centre to that centre, with the tree builder's dummy loads on its net. On the release
placement (``build/flow_t7``, the tree stage alone, four threads) it moved 1 cell off an SRAM and 123
leaf buffers; the net's buffer went to (1,986, 751) um among its registers, and balancing put the
sinks into 4.400 to 4.889 ns with 216 delay buffers. That tree has not been routed.

The second full run, commit ``5018818``
---------------------------------------

Commit ``5018818`` made the trials' settings the flow's defaults (``CTS_MOVE_OFF_MACROS``,
``REPAIR_DESIGN``, ``ROUTE_CRITICAL_NETS=10``, ``ROUTE_RESISTANCE_AWARE``,
``ROUTE_ANTENNA_ROUTES=fifty``, ``ROUTE_KEEP_CLOCK_GUIDES``; ``ROUTE_REPAIR_CLOCKS=all`` and
``ROUTE_REPAIR_TIMING=0`` as before), and a clean clone of it ran ``make signoff
SIGNOFF_RECORD=--record`` at eight threads in ``/var/cache/eulytite-rel11`` from 02:03 on 2026-12-23
(``runs/release.rst`` gives its steps and times). ``build/flow_t8`` ran the same settings from the
tree stage on at the same time and ended each stage about 25 minutes earlier; its ``route_repair.odb``
is byte for byte the full run's (``md5sum``: ``8ebdbe0a...`` for both), so the trials below that start
from it start from the full run's routed database.

The flow's own reports along the run (slow corner unless named)::

    stage                              setup                      hold                  clk ss insertion / skew
    global routes, five rounds         +0.001 ns                  +0.094 ns, ff +0.006  
    fifty-round global routes          -1.379 ns, TNS -11.98      
    antenna stage (route.odb)          -2.719 ns (110 endpoints)  0 fail, ff -0.019 (3) 5.013 / 0.748 ns
    repair stage and final             -2.725 ns (111)            -0.169 (17), ff -0.148 (196)  5.312 / 1.114 ns

The detailed route and each of the antenna stage's three rounds (2,796 and 3,236 diodes after the
global stage's) ended with 0 violations; the stage left 14 upper clock nets open, which the repair
stage routed again with the other upper clock nets (420 on the double-width rule). With the clock
guides kept, the skew after the antenna stage was 0.748 ns, against 1.167 ns in the release run, and
the repair stage's rerouting of all upper clock nets again took it up, to 1.114 ns.

Sign-off of the base (``signoff run`` in the run, ``SIGNOFF OPEN``, 25 passed; open: slack, clocks,
electrical), against the release run::

    item                                   release (5a86e2f)          second run (5018818)
    setup, ss                              -2.550 ns (104 endpoints)  -2.737 ns (111)
    hold, ss / tt / ff                     -0.264 / -0.313 / -0.243   -0.203 / -0.221 / -0.173 ns (23 / 139 / 212)
    clock slew at register pins, tt        840 ps, 286 pins           628 ps, 209 pins
    port registers from the mean, ss       0.760 ns, 11 of 164        0.576 ns, 3 of 164
    clk skew (sign-off's figure)           1.41 ns                    1.095 ns
    slew, ss                               4,711 pins, 6.49 ns        4,006 pins, 4.321 ns
    capacitance, ss                        28 pins, 1,058 fF          22 pins, 537.6 fF

Routing, antennas, DRC and LVS stay clean. The worst slew is now the scan enable of a region's clock
gate and its diode (``g_channel_gate[0].u_fe_gate.u_cell/SCE``, 4.321 ns); the worst capacitance
misses that remain at every corner are SRAM outputs (``dout0[21]`` of ``g_memory[0].u_hist_ram``,
125.2 fF against 27.56 fF).

Where the second run's setup goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path is the release run's: from ``g_channel[0].u_front_end.sample_index[1]_reg`` to
``g_channel[3].u_energy.marker_last[4]_reg``, -2.719 ns after the antenna stage. One stage of it,
``wire3114/X``, takes 2.359 ns: its input net ``net3114``, from the repair buffer ``wire3115`` at
(1,746, 1,513) um to ``wire3114`` at (2,285, 1,486) um, has a half-perimeter of 567 um and is routed
over 3.68 mm, 1,738 um of it on met1 and 1,203 um on met2. Its guides from the fifty-round global
route already held 2,098 um of met1 and 1,408 um of met2, before any detailed route or antenna
repair, so the critical-net preference did not keep this net off the detour. The net is one of a chain
of repair buffers that carry the one sample counter, which the whole block shares and flat synthesis
keeps in channel 0's front end, to all four channels; its paths into channel 3 cross the die.

The timing ECO on the routed database
-------------------------------------

``flow/route_eco.tcl`` (``make flow-route-eco``; ``ROUTE_ECO = 1`` puts it in the flow) repairs the
routed database with the parasitics that earlier sessions extracted: ``repair_design`` with no margin,
setup at ss on all failing endpoints, and hold at ss, tt and ff with a margin of 0.03 ns (the typical
scene is added for the stage, with a nominal extraction from ``flow/extract.tcl``, since sign-off's worst
hold was at tt). The clock nets and the buffers and inverters that drive them are kept from the repair;
the clock gates' masters are excluded from resizing and no gate is cloned, since a gate's enable check
is a setup endpoint. New and changed cells are legalized around the others, which are locked, and only
the nets whose pins changed or moved are routed again. The stage stops with an error if the detailed
route leaves a violation. That check was seen to fail on purpose: the stage's script with the round
bound of commit ``510f505`` but not yet its scan-enable repair ran on a byte-identical copy of the second full run's
``route_repair.odb`` (``build/eco_neg``, four threads) with ``ROUTE_ECO_DRT_ITERATIONS = 1``, one
detailed-route round, and ended::

    route_eco: detailed route ended with 5187 violations
    Error: route_eco.tcl, 240 route_eco: 5187 router violations left
    exit status 1

The check that no repair touches an upper clock net did fail once, below.

Its first runs on the release database (``build/flow_e1``, four threads) stopped at the legalizer's
padding check on a tie cell that the placement stage had put there (the stage now sets no padding, since
it adds no tie cell), at the stage's own
check that no repair touches an upper clock net (a pin of ``g_channel[0].u_energy.clk`` had changed),
and then with ``RSZ-3006`` (``Failed to insert buffer before loads``), while the clock gates were still
kept whole, since a buffer on an enable net goes before the gate. With the rules above the repair
changed 2,915 cells (536 resized and 99 buffers from ``repair_design``, 72 resized, 4 buffers and 17
pin swaps from the setup repair, 1,052 hold buffers) and sent 3,383 nets to be routed again; its
detailed route stood at 35,555, 18,032, 15,787 and 11,239 violations after rounds 0 to 3, ten minutes
a round, and was stopped.

On the second run's routed database (``build/flow_e2``, six threads) the repair found 552 slew, 16
capacitance and 24 fanout violations, 112 failing setup endpoints and 353 failing hold endpoints; it
resized 332 cells and added 98 buffers (``repair_design``), resized 94, added 4 and swapped pins on 22
(setup), and added 548 hold buffers: 1,772 cells changed and 1,902 nets to route again. The hold
repair with ``scan_en`` left free found 1,272 endpoints and changed nothing, since its worst are
``scan_en``'s own hold misses at the scan-enable pins (-1.013 ns at ``u_solver.gamma[8]_reg/SCE``),
which both sign-off modes hold constant; the functional repair already times the shift paths into the
SCD pins. The detailed route converged in eleven rounds (15,230, 5,187, 4,782, 935, 505, 219, 140, 97,
36, 36, 0), and the three antenna rounds (170 and 1 diodes) each ended at 0 violations.

But the route broke 98 upper clock nets without counting a violation: the stage's extraction gave
``spef_opens: FAIL 98 of 100737 nets open``, ``clk_hub_east_net`` in 22 pieces, and a clk skew of
2.303 ns. Detailed routing had partly ripped up nets on the double-width rule and lost their
connectivity, as in the antenna stage (14 nets in this run) and the release run's repair (DRT-0206).
``build/flow_e3`` therefore ran the repair script (``flow/route_repair.tcl``) on the ECO's output, which
routed all 420 upper clock nets again whole: 0 violations and 0 open nets in the final stage's
extraction (``spef_opens: pass 0 of 100737 nets open``). The flow's figures::

    database                          setup ss              hold ss          hold ff          clk ss insertion / skew
    second run, final                 -2.725 ns (111)       -0.169 ns (17)   -0.148 ns (196)  5.312 / 1.114 ns
    ECO, flow_e2                      -3.442 ns (102)       -1.112 (972)     -0.487 (1,237)   98 clock nets open
    ECO and clock reroute, flow_e3    -2.145 ns (80)        +0.052 (0)       -0.023 (30)      5.261 / 1.044 ns

The make chain now runs the two as stages: ``route_eco`` lists the open nets of its extraction, and
``route_eco_clocks`` routes them and the other upper clock nets again with the repair script
(``ROUTE_REPAIR_INPUT``, ``ROUTE_REPAIR_OUTPUT``) and fails if any stays open.

Sign-off of ``flow_e3`` on its own (``signoff run signoff/eulytite_dpp.toml -D flow=build/flow_e3 -j 8
--out build/signoff_e3``), against the second run's::

    item                                   second run (5018818)       ECO and clock reroute (flow_e3)
    setup, ss                              -2.737 ns (111 endpoints)  -2.164 ns (81)
    hold, ss / tt / ff                     -0.203 / -0.221 / -0.173   +0.053 / -0.033 (1) / -0.026 ns (40)
    clock slew at register pins, tt        628 ps, 209 pins           623 ps, 213 pins
    port registers from the mean, ss       0.576 ns, 3 of 164         0.572 ns, 3 of 164
    clk skew (sign-off's figure)           1.095 ns                   1.021 ns
    slew, ss                               4,006 pins, 4.321 ns       3,348 pins, 4.318 ns
    capacitance, ss                        22 pins, 537.6 fF          9 pins, 1,545 fF on clk_hub_east/Y

Its last line is ``SIGNOFF FAIL eulytite_dpp (not signed off): 26 passed; failed: record; open: slack,
clocks, electrical``. ``record`` compares the run's figures with ``runs/signoff.csv``, which holds
another database's (setup -2.1641 against the recorded -2.5499 ns, hold and cell area likewise); the
other 26 checks, routing, antenna, DRC and LVS among them, pass. The worst setup path is the same
counter path through the same detoured net, which the repair could not buffer. The hub inverter
``clk_hub_east`` now drives 1,545 fF against its 1,454 fF limit after the second reroute of its net,
and the scan enable of ``g_channel_gate[0].u_fe_gate.u_cell`` keeps its 4.3 ns slew: the repair found
552 slew violations on its estimates where sign-off counts over 3,000, so most of them lie on nets that
it did not see as violating.

The make chain with ``ROUTE_ECO = 1`` (commit ``be53b46``, ``build/flow_e4``, eight threads) took a copy
of the second run's ``route_repair.odb`` through the typical extraction, ``route_eco``,
``route_eco_clocks`` and the final stage: its ``route_eco`` extraction listed the same 98 open nets, the
clock reroute left none (``spef_opens: pass 0 of 100737 nets open``), and its ``final.odb`` and
``final.def`` are byte for byte those of ``flow_e3`` (``md5sum`` ``ca173469...`` and ``cbd8afe5...``),
so the sign-off above is that of the chain's result. Since the second run's ``route_repair.odb`` is
itself the full run's, a ``make signoff ROUTE_ECO=1`` at that commit should reach the same database;
no such whole run has been made.

Where the clock slew, the port registers and the slew misses come from
-----------------------------------------------------------------------

Read on the signed-off ECO trial (``build/flow_e3/final.odb`` and ``build/signoff_e3``'s timing
reports, ``build/ana3/clkdrv.py``, ``slewnets.py``), before the third attempt below.

Clock slew at tt: the 213 register clock pins over 150 ps hang on 17 leaf nets. Nine of them are
leaves of the engines' and front ends' region gates with 6 to 14 registers, half-perimeters of 560 to
951 um and buffers 300 to 650 um from their registers; the worst, ``clknet_3_2__leaf_`` of channel
2's ``u_energy_gate.u_cell_region1``, has its ``clkbuf_16`` at y = 1,235 um above the history RAM and
its nine registers at y = 757 to 765 um below it, 1.8 mm of wire, 623 ps. The tree stage's move to
the registers (``CTS_MOVE_OFF_MACROS = 1``) was meant for this very buffer and did not happen: it told
the tree builder's dummy loads by the ``clk`` in their names, and this leaf's dummy is a
``bufinv_16``, so the dummy counted as a register, the mean moved onto the RAM, and a mean on an SRAM
leaves the buffer where it is. Of the 762 dummy loads on leaf nets in the second run's tree
stage (``cts.odb``, ``build/ana3/farleaf.py``), 264 (``bufinv_16``, ``inv_6``, ``inv_8``, ``inv_12``,
``inv_16``) have no ``clk`` in their names. Two other far leaves have
their registers on both sides of an SRAM, so that their mean lies on it. The other eight nets are
leaves of the ungated tree with 21 to 32 registers spread 213 to 551 um along SRAM edges, at 150 to
180 ps; they carry about 150 of the 213 pins.

Port registers: ``u_regfile.access_addr[3]_reg`` and two others end 0.572 ns before the mean of all
register arrivals at ss, against 0.5 ns; the tree stage balanced all sinks into one 0.45 ns window
below the latest, with no narrower one for the registers on port paths.

Slew at ss: the 3,523 pins in the report lie on 699 nets. 61 of them carry scan-enable pins (664
pins): the worst, ``net15180``, is one ``buf_16`` that drives the SCE pins of 59 clock gates and 58
diodes over 2.3 by 1.3 mm, at 4.3 ns. The tree stage's region clones of the gates join their gates'
test-enable nets after the placement stage has repaired them, and the repair after the trees passed
over them: both modes hold ``scan_en`` constant, and ``repair_design`` does not repair a constant
net (the placement stage already lifts the case analysis for this, the later repairs did not). The
trunk and the two hub nets carry 200 more: each hub inverter drives about 1.5 pF once the balancing
buffers and the routes are on it, at 1.46 ns of slew. The rest are data nets with 20 to 30 loads
behind repair buffers.

The third attempt at clock slew and port registers (``flow_c3``)
-----------------------------------------------------------------

Commit ``510f505`` put the fixes for the causes above into the flow behind settings, and
``build/flow_c3`` ran ``make flow-backend`` at eight threads from a copy of the second full run's
placement (``place.odb`` and the stages before it, the same as commit ``d73aa53``'s) with
``CTS_MOVE_OFF_MACROS=2 CTS_LEAF_SPAN=250 CTS_PORT_WINDOW=0.25 CTS_HUB_PARTS=4``, 3 h 17 min from the
tree stage to the final database:

- dummy loads told by their open outputs, and a leaf buffer whose registers' mean lies on an SRAM put at
  their medoid (133 leaf buffers moved, 123 in the second run);
- 91 leaf buffer clones for leaves whose registers spread wider than 250 um;
- 241 registers on port paths balanced into a 0.25 ns window at the top of the 0.45 ns one;
- four hub inverters of 20 loads each in place of two of 40;
- ``repair_design`` of the scan enable's nets with the case analysis lifted after the trees (28
  buffers in 20 nets) and in the timing ECO.

Stage by stage against the second run: skew at ss 0.517 ns on global routes (0.506), 0.799 after the
antenna stage (0.748), 0.938 after the repair stage (1.114), 1.025 after the ECO's clock reroute (1.044);
setup at ss -3.949 ns on 22 endpoints after the repair stage (-2.725 on 111), -3.226 ns on 11 after the
ECO and clock reroute. The worst path is the same counter path, now detoured on another of its nets
(``wire2416`` to ``wire2415``, 3.47 ns, where ``net3114`` now takes 0.71 ns): the cells on it are
where the same placement put them, and the fifty-round route detours one long net of the chain or
another.

Sign-off on its own (``signoff run signoff/eulytite_dpp.toml -D flow=build/flow_c3 -j 6 --out
build/signoff_c3``), against the third full run's::

    item                                   third run (d73aa53)        clock trial (flow_c3)
    setup, ss                              -2.164 ns (81 endpoints)   -3.237 ns (11), 15.57 ns in all (40.89)
    hold, ss / tt / ff                     +0.053 / -0.033 / -0.026   pass / -0.058 (15) / -0.069 ns (145)
    clock slew at register pins, tt        623 ps, 213 pins           151.6 ps, 61 pins
    port registers from the mean, ss       0.572 ns, 3 of 164         0.432 ns, 0 of 164 (pass at every corner)
    slew, ss                               3,348 pins, 4.318 ns       3,079 pins, 4.529 ns on wire2415/A
    capacitance, ss                        9 pins                     51 pins, all SRAM outputs, up to 117.1 fF

Its last line is ``SIGNOFF FAIL eulytite_dpp (not signed off): 26 passed; failed: record; open: slack,
clocks, electrical``; ``record`` fails since ``runs/signoff.csv`` holds the third run's setup. Routing,
antennas, DRC and LVS pass. The port registers are closed by the trial; the clock slew misses by 1.6 ps
on 61 pins (``mem_addr[3]_reg/CLK`` the worst), from 623 ps. The worst setup is worse and the
capacitance misses on SRAM outputs grew from 9 to 51; neither was traced in this session. The trial's
settings are not the flow's defaults, and no whole run has used them. Layout picture:
``runs/final_clock_trial.png``.
