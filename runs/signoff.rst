First whole sign-off run
========================

``make signoff FLOW_BUILD=build/flow4 SIGNOFF_RECORD=--record`` ran at commit ``c1d1cc2`` on this
machine, at eight threads. The stages up to global routing came from a clean clone of commit
``5098581`` (``make signoff`` there, 23:19 to 23:34 for synthesis through global routing), whose flow
scripts for those stages are the same; that clone's unbounded detailed route was stopped
(``runs/route.rst``). In ``build/flow4`` make then ran global routing again, the bounded detailed
route, antenna repair and its second route, fill, extraction and the GDS (``flow-backend``, 7,950 s),
and then ``signoff run signoff/eulytite_dpp.toml -D flow=build/flow4 -j 8 --record``.

Verdict
-------

The run's verdict line and the main figures are in ``build/signoff/full/report.json``; the figures
went to ``runs/signoff.csv``. The run took 40 minutes, 31 of them in the DRC deck. Its last line::

    SIGNOFF FAIL eulytite_dpp (not signed off): 7 passed; failed: equiv, rtl, structure, crossings,
    placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, record;
    open: gatesim, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels

Every check under "failed" failed only on its own pending row, which still said that the check had
not run; none of them failed an item of the design. The pending list was then rewritten from this
run, and the run repeated on the same database and GDS (``signoff run signoff/eulytite_dpp.toml -D
flow=build/flow4 -j 8 --out build/signoff/full2 --record``, 31 minutes), with the fixed bench. Its last
line::

    SIGNOFF OPEN eulytite_dpp (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss is now on the pending list, and nothing else fails.

Checks that pass: lock, design, bench, size, coverage, mutants, equivalence of the final netlist with
the synthesized one, the final netlist against the RTL, structure, crossings (the drafted
``[[crossing]]`` entries hold), placement, macros, grid, parasitics, corners, power, IR drop, the SDC
audit, constrained paths and exceptions. IR drop is 0.69% on VPWR and 0.71% on VGND at 145 mW, at the
typical corner with the SRAMs at 6 mW each (an estimate, since the SRAMs have only a typical view).

Misses, each in ``signoff/pending``:

============ ==========================================================================================
Check        What fails
============ ==========================================================================================
routing      Router violations in the database: 8,891 met1 shorts, 3,861 met2 shorts, 2,407 met1
             spacing and more, all from the unconverged detailed route (``runs/route.rst``)
antenna      80 nets over the ratio, worst 633.5 against 400 on met3
drc          3,456 markers over 12 rules: m1.2 1,478, m2.2 981, m3.2 511, m1.7 226, m2.7 142,
             m4.2 34, ct.2 29, m2.1 14, m3.7 14, m1.1 13, via2.2 11, via.2 3, most along the
             history RAMs' top edges (about 2,800 between y = 1,200 and 1,600 um, 1,850 of them at the
             middle channel's north mouth, x = 1,500 to 2,000 um) and about 560 below the north-band RAMs
lvs          114 shorts between nets in the extracted layout, one of them VPWR with VGND
slack        setup -1.019 ns at ss on 6 endpoints, the worst from the memory arbiter's read select
             into the register port's read data; hold -0.263 ns at ss and -0.145 ns at ff on 3 and
             12 endpoints, the worst on scan-in and scan paths
electrical   up to 8.4 ns of slew on the RAMs' ``wmask0`` pins, which one tie cell drives across the
             die (82 pins on one net), and 15 capacitance misses up to 225 fF on logic outputs, the
             worst a nand4_1
clocks       273 register clock pins over 150 ps of slew at the typical corner (worst 169 ps), and six
             port registers up to 0.76 ns from the mean arrival against 0.5 ns
============ ==========================================================================================

The whole ``make signoff`` took 2 h 48 min (``flow-backend`` 7,950 s, ``flow-signoff`` 1,860 s,
four-state 8 s, scan flush 145 s, project checks 64 s, what-if 59 s) and exited with an error, since
``flow-signoff`` and the project checks failed. Its own checks: the scan shift flush passes on the routed
netlist (eight chains, 1,431 to 1,437 flops in ``clk`` and 123 in ``cfg_clk``, every flop on one chain);
``scripts/clock_report.tcl`` on the extracted final database fails the insertion delay (4.657 ns at
ss, at an SRAM clock pin; the SRAMs' clock pins spread from 3.61 to 4.66 ns) and the skew (1.296 ns at
ss, 1.164 ns at ff); the four-state check passes; utilization over the L is 49.75% in the
final layout; the what-if is in ``runs/whatif.rst``.

Gate simulation
---------------

In this run the gate simulation failed on every bench run from the random and all-ones starts, on
the synthesized netlist too: ``MISMATCH at 57.3 ns: cfg_ack rose without a request``. The bench judged
``cfg_ack`` at the first ``cfg_clk`` edge after power-up, before the ``cfg_clk`` reset had passed its
synchronizer, when the acknowledge register still holds its power-up value; the RTL simulations start
from zero and never showed it. The bench now leaves both rise checks out until the reset has acted, as
its own check of ``cfg_ack`` during a reset already did, and the interface description says that outputs
hold their power-up values until then. ``signoff run ... --only bench,gatesim`` then passed all 24
gate simulations, the synthesized and the final netlist in all twelve runs from three random starts
and from all ones.

What comes next
---------------

The misses share two causes. The detailed route did not converge in the middle channel's north mouth
and below the north-band RAMs, and its antenna repair started the route again; the shorts, the DRC and
LVS failures, most of the routed timing misses and the routed clock skew follow from that. The next
pass needs room at those two places (a lower placement density there, or stricter global-route
adjustments that show the crowding early), diodes before detailed routing, and an ECO round for the
remaining timing. The tie cells need splitting by load (``repair_tie_fanout``) before placement is
legalized, and the overloaded logic outputs a repair of slew and capacitance on the routed design. The insertion delay needs a shallower tree below the gates (``runs/cts_trunk.rst``).
