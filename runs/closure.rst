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

Antennas
--------

The diodes now go in on the global routes, before detailed routing, and the incremental route that
follows each round finished without GRT-0232 on the new placement. On variant a the five rounds found
1,689, 247, 96, 47 and 26 violating nets and inserted 4,124, 1,246, 595, 322 and 157 diodes, which
leaves the rest to the repair after detailed routing. That repair keeps the routed wires and routes only
the nets that its diodes touch, and the stage now stops with an error when the second route ends with
more violations than the first.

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
