The late change on the routed base
==================================

``make eco FLOW_BUILD=build/flow4 ECO_DIR=build/eco_dev`` applied the late change to a copy of
``build/flow4/final.odb``, the routed base of the first sign-off run, and the ``signoff run`` command
of ``make eco-signoff`` signed it off with ``signoff/eulytite_dpp_eco.toml``. That base is
not converged: its router left 33,777 violations. The change's own route inherits them, so the
routing, antenna, DRC and LVS results below are the base's and not the change's. The stages ran on
four threads. Pins, buffering and global routing took 45 s, detailed routing 51 minutes, and fill,
extraction, GDS and the reports a few minutes more.

Cause and fix
-------------

The what-if (``runs/whatif.rst``) found ``evt_ready`` 2.3 ns short with its pin on the north edge,
because its port buffer stayed at the east edge behind 2.4 mm of bare wire. The change now moves
every stream port buffer under its new pin. Each output's port buffer takes its input from its output
register's net through ``buf_8`` repeaters up the corridor east of the scratch RAM, and the base's
repeaters that led to the east edge are deleted with their diodes. ``evt_ready``'s port buffer drives
the first inverter of the ready logic through three repeaters down the corridor and the gap between
the third and fourth memory columns. The ready logic itself stays in place. Moving that inverter next
to its loads would have shortened the route by about 1.2 mm and gained about 0.75 ns on global routes,
but the budget is met without it. With equal steps, the first repeater after an output register saw
0.42 ns of slew on placement estimates against the 0.5 ns limit, so the first step is now 0.6 of the
others, which gave 0.34 ns.

About 190 um of met3 or met4 into one ``buf_8`` input reaches the side-area antenna ratio of 400, so
the change puts a ``diode_2`` beside each input that a changed net reaches over more than 100 um (241
diodes).
After routing, ``check_antennas`` found no changed net over the ratio, so antenna repair and a second
route were not needed::

    eco: 66 stream pins on met2 at the north edge, 2546.33 to 2636.03 um
    eco: 65 outputs rebuilt, 172 repeaters added, 198 base repeaters and diodes deleted
    eco: evt_ready through input104 and 3 repeaters to _101601_
    eco: 241 antenna diodes beside long changed nets' inputs
    eco: legalized 482 cells with 102030 cells locked
    eco: 307 nets to route again, listed in eco_nets.txt
    eco_route: detailed route ended with 27706 violations
    eco_route: 80 nets over the antenna ratio, 0 of them changed
    eco_cell_count: PASS 681 cells added, removed, resized or moved, limit 1200

The router worked over the whole block for its five rounds (30,388 violations after round 0, 27,706
after round 5), so it also moved wires of untouched nets where the base has violations. None of the
markers in its report lies on a changed net or in the corridor.

Moved pins
----------

=============== ================================ ===========================================
Pin             Base                             Late change
=============== ================================ ===========================================
``evt_ready``   east, met3, y = 828.58           north, met2, x = 2,546.33
``evt_valid``   east, met3, y = 839.46           north, met2, x = 2,547.71
``evt_data[i]`` east, met3, y = 850.34 (i = 0)   north, met2, x = 2,549.09 + 1.38 i, up to
                to 1,548.70 (i = 63)             2,636.03 (i = 63)
=============== ================================ ===========================================

The east pins lie at x = 3,561.24 um and the north pins at y = 2,398.04 um, each centred 1 um inside
the die's edge. A north pin is 0.28 by 2 um. Every other pin kept its shape, which ``eco/eco_place.tcl``
checks and the frozen check confirms.

Cell count
----------

``scripts/eco_cell_count.tcl`` compares the base and the final database by cell name, fill left out.
The sign-off command's frozen check gives its own figures, which leave antenna diodes out.

=========== =============================================== ===================
Change      Cells (``eco_cell_count``)                      Sign-off figure
=========== =============================================== ===================
added       416: 175 ``buf_8``, 241 ``diode_2``             175
removed     199: 148 repair buffers, 51 ``diode_2``          148
resized     0                                               0
moved       66: 65 output port buffers, ``input104``        66
total       681 of 1,200                                    389
=========== =============================================== ===================

The count was shown to fail on a bad input twice. With ``ECO_COUNT_LIMIT=10`` on the same two
databases it printed ``eco_cell_count: FAIL 681 cells added, removed, resized or moved, limit 10`` and
exited with 1, and with a database path that does not exist it stopped with ``eco_cell_count: no
database build/eco_dev/nothing.odb`` and exit 1.

Timing of the changed interfaces
--------------------------------

Worst slack in ns from ``eco/eco_timing.tcl``, with the failing endpoints in brackets where there are
any. The base and the routed change are timed on the flow's own extraction, the change before
detailed routing on global routes, and the what-if on its estimated wires. Setup is at ss_100C_1v60
and hold at ff_n40C_1v95 unless the check names the other corner. The SRAMs have a typical view only,
so paths that touch them are estimates.

=============================== ======== ========= ========== ========= ========== ==========
Interface and check             Base,    Base,     What-if,   Change,   Change,    Budget
                                4.7 and  6.7 ns,   pins       global    routed     
                                5.3 ns   east pins moved      routes
=============================== ======== ========= ========== ========= ========== ==========
``evt_ready`` setup ss          +2.923   +0.923    -2.264     +1.562    +0.324     6.7 ns
``evt_ready`` setup ff          +6.241   +4.241               +4.537    +4.032
``evt_ready`` hold ss           +1.120   +1.120               +1.599    +1.665
``evt_ready`` hold ff           +0.441   +0.441    +1.421     +0.565    +0.611
stream outputs setup ss         +5.727   +3.727    +2.155     +3.833    +3.875     6.7 ns
stream outputs setup ff         +7.362   +5.362               +5.376    +5.391
stream outputs hold ss          +1.372   +1.372               +1.584    +1.472
stream outputs hold ff          +0.437   +0.437    +0.781     +0.547    +0.489
ADC bus setup ss                +5.611   +4.211    +4.211     +4.720    +4.226     6.7 ns
ADC bus setup ff                +6.783   +5.383               +5.693    +5.391
ADC bus hold ss                 +0.146   +0.146               +0.134    +0.133
ADC bus hold ff                 -0.015   -0.015    -0.015     +0.004    -0.022
                                (2)      (2)       (2)                  (3)
=============================== ======== ========= ========== ========= ========== ==========

The ready path on the routed change (``reports/final_interface_timing.rpt``)::

    6.700   10.649 ^ input external delay
    0.090   10.740 ^ evt_ready (in)
    0.225   10.964 ^ input104/X (sky130_fd_sc_hd__buf_12)
    0.256   11.220 ^ eco_evt_ready_1/X (sky130_fd_sc_hd__buf_8)
    0.326   11.546 ^ eco_evt_ready_2/X (sky130_fd_sc_hd__buf_8)
    0.340   11.885 ^ eco_evt_ready_3/X (sky130_fd_sc_hd__buf_8)
    0.187   12.072 v _101601_/Y (sky130_fd_sc_hd__clkinv_4)
    ...
            15.876   data arrival time
            16.200   data required time
             0.324   slack (MET)

The pin move costs ``evt_ready`` 0.6 ns against the base at the late budget, and the ready logic
behind the inverter, unchanged, takes 3.8 ns of the path. Global routes read this path 1.2 ns better
than extraction did. The ADC paths were not changed, and their hold at ff is the base's miss. The
third failing endpoint and the 7 ps more were not traced. The router's rounds rewired untouched nets
across the block, and the clock report on the routed change reads 4.659 ns of insertion and 1.298 ns
of skew at ss against the base's 4.657 and 1.296 ns.

Sign-off
--------

``signoff run signoff/eulytite_dpp_eco.toml -D flow=build/flow4 -D eco=build/eco_dev -j 4`` took
35 minutes and ended ``SIGNOFF FAIL eulytite_dpp_eco (not signed off): 23 passed; failed: routing,
antenna, drc, lvs, slack, clocks, electrical, record``. Every check that reads the change itself passes::

    PASS  equiv        6 of 6 items passed, 167 s
    PASS  frozen       10 of 10 items passed, 349 s
            note: placement: frozen.except allows 214 changes
    PASS  sdc          21 of 21 items passed, 617 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=-1.0389 hold_slack_ns=-0.26284 ... eco_cells=389

``rtl``, ``gatesim``, ``bench``, ``mutants``, ``coverage``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``power``, ``ir``, ``parasitics``, ``corners``, ``constrained`` and ``exceptions``
pass as well. With ``[[inserted]]`` at ``stage = "synthesis"``, since the base's netlist already has the
scan chains, ``signoff run ... --only equiv`` then proved all 110 outputs, the scan outputs among them,
and all 10,172 registers equal to the base. The configuration now has that setting. The SDC check was
also shown to hold the late budgets: with the functional mode reading the base's SDC alone, the early
run failed ``input_delay/func: ... evt_ready: [0, 4.7] ns as written at ss_100C_1v60 (min at most 0,
max at least 6.7)``.

Each failing check is the base's miss, carried into the change. Neither the sign-off routing report
nor its antenna report names a changed net or cell, and none of the slack, slew or capacitance misses
lies on a changed net:

==================== ================================= =================================
Check                Base (``build/flow4``)            Late change
==================== ================================= =================================
routing              10,149 shorts                     9,385 shorts
antenna              80 nets                           80 nets, none changed
drc                  3,456 markers                     3,248 markers
lvs                  114 shorts                        106 shorts
setup at ss          -1.019 ns, 6 endpoints            -1.039 ns, 6 endpoints
hold at ss / ff      -0.263 / -0.145 ns                -0.263 / -0.144 ns
slew over at ss      4,328 pins                        4,363 pins
clock slew at tt     169.4 ps                          169.9 ps
port skew            0.757 ns                          0.757 ns
==================== ================================= =================================

The setup miss is the base's memory arbiter path, which the change does not touch, and it reads
20 ps worse. The 41 pins that newly break the slew limit also lie on untouched nets. Neither was traced
further. ``record`` fails because ``runs/signoff.csv`` has no figures of the late change yet. The rows
for these misses are in ``signoff/pending.eco``, each with its figure, and with them the same checks
read OPEN instead of FAIL (``--only antenna,record,clocks,electrical,slack`` on a copy of the project
whose pending list held them).

What was not done
-----------------

- The change ran on the unconverged base. On the closure runs' base it must run again, and the router
  then meets that base's own violations.
- The deleted repair buffers are named by the prefixes that the base's repair gave them (``wire*``,
  ``load_slew*``) in the frozen check's exceptions. A base from another repair can need another prefix
  there, which the frozen check would then list.
- The hold misses of the ADC bus at ff were not repaired, since they are the base's and no budget of
  the change moves them.
- After this run, ``eco/eco_place.tcl`` lost an antenna count that only reported, and its comments
  changed. A second run of that stage gave the same 307 changed nets and the same timing on global
  routes, but the routed stages were not run again. ``eco/eco.mk`` now renews the copy of the base by
  its path, size and time instead of ``cp -u``, and that rule was tried on its own.
