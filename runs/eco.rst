The late change on the routed base
==================================

The release run (``runs/release.rst``: ``make signoff`` on a clean clone of commit ``5a86e2f``) ran
the same steps on the same base in one go: ``make eco`` in 911 s and its sign-off in 2,637 s, with
``PASS 706 cells added, removed, resized or moved, limit 1200``, ``evt_ready`` at -1.404 ns on 82
endpoints at ss, and ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 26 passed; open: slack,
clocks, electrical``. The record below is of the earlier run on ``build/flow_b``, whose figures are the
same.

``make eco FLOW_BUILD=build/flow_b`` applied the late change to a copy of ``build/flow_b/final.odb``,
the routed base of the release run (``runs/release.rst``), at commit ``0cd4f9e`` with eight threads, in
768 s. Pins, buffering and global routing took 39 s, and detailed routing 441 s. The sign-off of
``make eco-signoff`` follows below.

Cause and fix
-------------

The what-if (``runs/whatif.rst``) found ``evt_ready`` 2.3 ns short with its pin on the north edge,
because its port buffer stayed at the east edge behind 2.4 mm of bare wire. The change moves every
stream port buffer under its new pin. Each output's port buffer takes its input from its output
register's net through ``buf_8`` repeaters up the corridor east of the scratch RAM, and the base's
repeaters that led to the east edge are deleted. ``evt_ready``'s port buffer drives the first inverter
of the ready logic through five repeaters down the corridor and the gap between the third and fourth
memory columns. The ready logic itself stays in place. A ``diode_2`` goes beside each input that a
changed net reaches over more than 100 um, since about 190 um of met3 or met4 into one ``buf_8`` input
reaches the antenna ratio.

The base's upper clock nets are routed again whole from their guides, with the clock's double-width
rule on, since partly ripped up by the detailed router they lost their connectivity (DRT-0206) in the
first try of this run; the clock tree's cells stay as they are. ``check_antennas`` then found no net
over the ratio, so no antenna repair ran::

    eco: corridor 2536.32 to 2656.50 um, from 1588.48 um to the north edge
    eco: 66 stream pins on met2 at the north edge, 2546.33 to 2636.03 um
    eco: 65 outputs rebuilt, 262 repeaters added, 36 base repeaters and diodes deleted
    eco: evt_ready through input104 and 5 repeaters to _101601_
    eco: 337 antenna diodes beside long changed nets' inputs
    eco: legalized 670 cells with 107746 cells locked
    eco: 403 nets to route again, listed in eco_nets.txt
    eco_route: 433 upper clock nets to route again whole
    eco_route: detailed route ended with 0 violations
    eco_route: 0 nets over the antenna ratio, 0 of them changed
    eco_cell_count: PASS 706 cells added, removed, resized or moved, limit 1200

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

=========== ===============================================
Change      Cells (``eco_cell_count``)
=========== ===============================================
added       604: 267 ``buf_8``, 337 ``diode_2``
removed     36 repair buffers (``buf_2`` to ``buf_8``)
resized     0
moved       66 ``buf_4``: 65 output port buffers, ``input104``
total       706 of 1,200
=========== ===============================================

The count was shown to fail on a bad input twice, on the databases of the change's first run on the
unconverged base of the first sign-off run (681 cells then). With ``ECO_COUNT_LIMIT=10`` it printed ``eco_cell_count: FAIL 681 cells added, removed, resized or moved, limit 10`` and
exited with 1, and with a database path that does not exist it stopped with ``eco_cell_count: no
database build/eco_dev/nothing.odb`` and exit 1.

Timing of the changed interfaces
--------------------------------

Worst slack in ns from ``eco/eco_timing.tcl``, with the failing endpoints in brackets where there are
any. The base and the routed change are timed on the flow's own extraction, the change before
detailed routing on global routes. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless the check
names the other corner. The SRAMs have a typical view only, so paths that touch them are estimates.

=============================== ========= ========= ========== ========== ==========
Interface and check             Base,     Base,     Change,    Change,    Budget
                                4.7 and   6.7 ns,   global     routed
                                5.3 ns    east pins routes
=============================== ========= ========= ========== ========== ==========
``evt_ready`` setup ss          +2.549    +0.549    +0.431     **-1.404** 6.7 ns
                                                               (82)
``evt_ready`` setup ff          +6.305    +4.305    +4.133     +3.629
``evt_ready`` hold ss           +0.409    +0.409    +2.175     +2.139
``evt_ready`` hold ff           +0.082    +0.082    +0.795     +0.691
stream outputs setup ss         +5.896    +3.896    +2.972     +2.758     6.7 ns
stream outputs setup ff         +7.405    +5.405    +5.060     +5.052
stream outputs hold ss          +1.110    +1.110    +2.076     +2.225
stream outputs hold ff          +0.372    +0.372    +0.754     +0.784
ADC bus setup ss                +6.217    +4.817    +4.943     +4.822     6.7 ns
ADC bus setup ff                +7.183    +5.783    +5.806     +5.787
ADC bus hold ss                 -0.480    -0.480    -0.037     -0.478
                                (52)      (52)      (6)        (52)
ADC bus hold ff                 -0.265    -0.265    -0.055     -0.265
                                (60)      (60)      (16)       (60)
=============================== ========= ========= ========== ========== ==========

The routed change misses the late budget on ``evt_ready`` (``reports/final_interface_timing.rpt``)::

    6.700   11.339 ^ input external delay
    0.061   11.400 ^ evt_ready (in)
    0.317   11.718 ^ input104/X (sky130_fd_sc_hd__buf_4)
    ...     13.583 ^ eco_evt_ready_5/X (sky130_fd_sc_hd__buf_8)
    0.211   13.793 v _101601_/Y (sky130_fd_sc_hd__inv_8)
    ...
    0.183   18.543 ^ _104541_/X (sky130_fd_sc_hd__a21o_1)
            18.543 ^ evt_data[53]_reg/D (sky130_fd_sc_hd__sdfxtp_2)
    4.450   17.783   clock network delay (propagated), capture
            17.139   data required time
            -1.404   slack (VIOLATED)

The pin and its five repeaters take 2.24 ns to the first inverter of the ready logic, which is the
base's and unchanged: behind it, 4.75 ns through eleven gates and repair buffers to the output
registers' load enables. With the pins on the east edge the base has +0.549 ns at the late budget, so
the move costs 1.95 ns on the routed design. Global routes read the path 1.8 ns better than
extraction. The fix that the budget needs, and that was not made in this release, is to move the ready
logic toward the new pin, which the what-if estimated at about 0.75 ns, and to rebuild its buffered
nets; the capture registers also sit 0.19 ns before the clock arrival that the budget counts from.
The ADC bus's hold misses are the base's (``runs/release.rst``), which the change does not touch.

Sign-off
--------

``signoff run signoff/eulytite_dpp_eco.toml -D flow=build/flow_b -D eco=build/eco -j 8 --out
build/signoff/eco --record`` took 2,272 s, beside the base's sign-off. Its last line::

    SIGNOFF FAIL eulytite_dpp_eco (not signed off): 23 passed; failed: routing, antenna, drc, lvs,
    record; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults

Routing, antenna, DRC, LVS and record failed only on the pending rows that the change's first run, on
the unconverged base, had needed (``fail pending/*: nothing fails under the pending row
eulytite_dpp_eco:drc: remove the row``); every other item passed. The rows are gone, and
``signoff run ... --only routing,antenna,drc,lvs --out build/signoff/eco_rows`` ran again::

    PASS  antenna      1 of 1 items passed, 104 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  lvs          11 of 11 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1926 s

The checks that read the change itself pass::

    PASS  equiv        6 of 6 items passed, 175 s
    PASS  frozen       10 of 10 items passed, 352 s
            note: placement: frozen.except allows 102 changes
            note: pins: frozen.except allows 66 changes
    figures: ... setup_slack_ns=-2.5472 ... eco_cells=369

The sign-off's own count of changed cells (369) leaves the antenna diodes out; with them the
project's count is 706. The open checks are ``evt_ready``'s budget (above) and the base's misses:
setup -2.547 ns at ss over 191 endpoints, 82 of them ``evt_ready``'s; hold -0.226 ns at ss and
-0.291 ns at tt; clock slew at tt 840 ps and ten port registers up to 0.73 ns from the mean arrival;
slew over on 4,726 pins and capacitance on 28. Each has its row in ``signoff/pending``.

What was not done
-----------------

- ``evt_ready`` misses its late budget by 1.404 ns routed. Moving the ready logic toward the new pin,
  and its capture registers' clock, was not tried in this release.
- The deleted repair buffers are named by the prefixes that the base's repair gave them (``wire*``,
  ``load_slew*``) in the frozen check's exceptions. A base from another repair can need another prefix
  there, which the frozen check would then list.
- The hold misses of the ADC bus are the base's, and no budget of the change moves them.

The ready logic rebuilt
-----------------------

On the fourth full run's base the late change missed ``evt_ready``'s budget by 2.887 ns. Read on the
change's global routes of the fifth run's base (``build/ana6/ready_cone.tcl``), the path had two
causes. The ready logic's first inverter (``_099222_``) and its buffer stayed at the old pin on the east
edge, at y = 843 um, so the new route ran from the north pin down the corridor and east to the old pin,
2,450 um, and then 650 um back to the gates that they drive at y = 1,250 um. Below the inverter
``_099236_``, which forms the load enable of the stream registers, the base's repair had chained seven
buffers in series (``place56185`` to ``place56190`` and ``load_slew62573``), each with 9 to 25 loads
along the register rows: about 3.2 ns at ss.

Commit ``d5f2670`` changes ``eco/eco_place.tcl``. The first cell of the ready logic, with a buffer
that it drives alone, moves to the centre of the gates they drive, and the pin's repeaters lead
there. Every buffer tree in the ready logic's cone that is more than two buffers deep is deleted, its
loads are split in halves across the longer side until each group has at most 12, and each group
gets a ``buf_8`` at its centre, driven from the tree's own driver, which is sized to ``inv_16``.
On the fifth run's base this rebuilt one tree (12 buffers, 145 loads) with 16 buffers::

    eco: ready logic entry _099222_, place62003 moved to 3244.6 1249.8 um
    eco: evt_ready through wire63791 and 4 repeaters to _099222_
    eco: ready tree below _099236_: 12 buffers, depth 7, replaced by 16 buffers for 145 loads
    eco: 421 antenna diodes beside long changed nets' inputs
    eco_route: detailed route ended with 0 violations
    PASS 911 cells added, removed, resized or moved, limit 1200

``make eco FLOW_BUILD=/var/cache/eulytite-rel15-build/flow ECO_DIR=build/eco15`` at commit
``df59f35``, eight threads, on the fifth full run's routed base, against the same run's own ``make eco``
at ``b675a16`` on that base (``reports/final_interface_timing.rpt`` of each, worst path at ss):

=========================== ======================================= ===================================
``evt_ready`` at ss         commit ``b675a16`` (the fifth run's)     commit ``df59f35``
=========================== ======================================= ===================================
setup slack at 6.7 ns       -2.860 ns, 31 of 88 endpoints failing    +0.261 ns, none failing
pin to last repeater        2.155 ns, 6 repeaters                    1.617 ns, 4 repeaters
last repeater to register   5.855 ns                                 3.668 ns
hold at ff                  +0.792 ns                                +0.450 ns
=========================== ======================================= ===================================

The worst path now ends at ``u_event_out.fifo_empty_reg`` through the FIFO count logic. The change
counts 911 cells with its antenna diodes (``scripts/eco_cell_count.tcl``; 855 with the script at
``b675a16``). The frozen check's exceptions name the moved, resized and deleted base cells.

The sign-off of this change (``make eco-signoff ... ECO_DIR=build/eco15``) has no verdict. The first
run was killed by the kernel for want of memory while three sign-off runs shared the machine, and the
second (``build/signoff_eco15b``, four jobs) was stopped for the same reason after 20 groups; a third
(``--only goals,routing,macros,ir,rtl,frozen``, ``build/signoff_eco15c``) ran the remaining quick
groups. Equivalence with the base, the frozen check (10 of 10 items), placement, routing, antennas,
parasitics, crossings, the grid, IR drop, macros, corners, the SDC audit, constrained paths and
exceptions pass, and sign-off counts 484 changed cells (at most 1,200). Setup misses by 0.013 ns at ss
on one endpoint, ``scan_in[0]`` into ``g_channel[0].u_front_end.sample_in[1]_reg/SCD``, a base path that
passes at +0.0045 ns in the base's sign-off and that the change does not touch: its reroute of the
upper clock nets moves the clock arrivals. ``evt_ready`` passes at +0.209 ns, and hold passes at every
corner (+0.077 ns at ff). Clocks and electrical are the base's. DRC, LVS, gate simulation and mutants
were not run on this database; ``goals`` failed in the third run only because its other figures belong
to groups that were left out.

On the later bases
------------------

The second full run (commit ``5018818``, ``runs/release.rst``) applied the same late change to its own
base: 706 cells again (604 added, 36 removed, 66 moved), ``evt_ready`` -1.474 ns at ss on 82 of 88
endpoints, the stream outputs +2.885 ns and the ADC bus +4.453 ns at the 6.7 ns budgets (the flow's
interface report, ``build/eco/reports/final_interface_timing.rpt``). On the timing-ECO trial's base
(``build/flow_e3``, ``runs/closure.rst``), ``make eco FLOW_BUILD=build/flow_e3 ECO_DIR=build/eco_e3``
changed 708 cells and gave ``evt_ready`` -1.499 ns on 83 endpoints, the stream outputs +2.866 ns and
the ADC bus +4.453 ns. The miss stays where this record puts it: the ready logic is left where the
base placed it.

Signed off on its own (``signoff run signoff/eulytite_dpp_eco.toml -D flow=build/flow_e3 -D
eco=build/eco_e3 -j 8 --out build/signoff_eco_e3``), the late change on the trial's base ends
``SIGNOFF FAIL eulytite_dpp_eco (not signed off): 27 passed; failed: record; open: slack, clocks,
electrical``: frozen, equivalence, routing, antenna, DRC and LVS pass, and ``record`` fails since
``runs/signoff.csv`` holds the second run's figures. Setup -2.135 ns at ss on 171 endpoints (the
base's counter path, with ``evt_ready``'s), hold +0.048 ns at ss, -0.036 ns at tt on 1 endpoint and
-0.025 ns at ff; 4 port registers up to 0.584 ns from the mean; 3,391 slew and 9 capacitance misses.

On the trial ``flow_d1``'s base
-------------------------------

``make eco FLOW_BUILD=build/flow_d1 ECO_DIR=build/eco_d1 FLOW_THREADS=6`` at commit ``884598d`` ran the
late change on the final database of the trial ``flow_d1`` (``runs/closure.rst``), whose placement is the
fifth run's. The ready logic's rebuild found the same cone (``evt_ready`` through ``wire63791`` and 4
repeaters to ``_099222_``; a tree of 12 buffers at depth 7 below ``_099236_`` replaced by 16 buffers for
145 loads) and deleted the same named base cells as on the fifth run's base, so the ``[frozen]``
exceptions held unchanged. The flow's interface report gives ``evt_ready`` +0.228 ns at ss (the base
under the late budgets: -1.171 ns on 13 endpoints), the stream outputs +2.765 ns and the ADC bus
+4.164 ns; ``scripts/eco_cell_count.tcl`` counts 912 cells with the diodes.

Its sign-off (``make eco-signoff FLOW_BUILD=build/flow_d1 ECO_DIR=build/eco_d1
ECO_SIGNOFF_OUT=build/signoff_eco_d1 SIGNOFF_JOBS=4``, 42 minutes at four jobs) ended ``SIGNOFF FAIL
eulytite_dpp_eco (not signed off): 29 passed; failed: record; open: electrical``. ``record`` fails
since ``runs/signoff.csv`` holds the fifth run's late change (``eco_cells`` 454 and setup -2.94 ns
recorded, 484 and +0.046 ns here); this trial was not recorded. Everything else passes: frozen,
equivalence, gate simulation, mutants, routing, antennas, DRC, LVS, clocks, and slack in both modes
(setup +0.046 ns at ss, ``evt_ready`` +0.191 ns, hold +0.086 ns at ff), with 484 changed cells against
1,200. Electrical is open: 596 slew pins at ss against the base's 562, the 34 more mostly on the
rebuilt ready tree's root net (an ``inv_16`` driving 16 ``buf_8`` over about 1.3 mm, 0.756 ns at the
first buffer), and the base's SRAM output at 30.46 fF.

The ready tree's root shared (trials ``eco_f1`` and ``eco_f2``)
---------------------------------------------------------------

``ECO_READY_ROOT_LOADS`` (``eco/eco_place.tcl``, off by default) shares the rebuilt ready tree's
buffers between its root inverter and clones of it on the same input, each driving one part of the
buffers split across their longer side. Both trials ran ``make eco FLOW_BUILD=build/flow_d1
ECO_DIR=build/eco_fN ECO_READY_ROOT_LOADS=8`` on the trial ``flow_d1``'s base, and were signed off
for the two groups that they change (``signoff run signoff/eulytite_dpp_eco.toml -D flow=build/flow_d1
-D eco=build/eco_fN -j 4 --only electrical,slack --out build/signoff_eco_fN``)::

                                          eco_d1 (as built)     eco_f1                 eco_f2
    root and its clone                    one inv_16            two inv_16, beside     two inv_12, the clone
                                                                each other             halfway to its part
    evt_ready setup at ss, flow           +0.228 ns             +0.117 ns              -0.001 ns (1)
    evt_ready setup at ss, sign-off       +0.191 ns             +0.080 ns              -0.036 ns (1)
    slew pins over at ss, sign-off        596                   582                    590
    of them not on the base's list        34                    20                     28

In ``eco_f1`` the root's net kept two pins over (``eco_ready_tree_1/A`` and ``_2/A`` at 0.51 ns), and
the root's input, a base ``buf_4`` (``place60230``) with eleven loads, which the late change does not
change, went over (0.524 ns at ``_099236_/A``) with the second ``inv_16`` pin on it. Sizing that
buffer would add a base cell to the ``[frozen]`` exceptions. Neither version is a clear gain: the
first buys 14 slew pins with 0.11 ns of ``evt_ready``'s margin, and the second misses setup. The
option stays off, and the late change's electrical row stays in ``signoff/pending``; its other 562
pins are the base's.

A level of mid buffers under the ready tree's root (trial ``eco_g1``)
---------------------------------------------------------------------

``ECO_READY_MID_PARTS`` (``eco/eco_place.tcl``, off by default) puts a level of ``buf_16`` between
the rebuilt ready tree's root and its group buffers: the group buffers are split by place into that
many parts, and a ``buf_16`` at each part's centre drives its part, so that the root's net reaches
four pins instead of sixteen across the tree. The trial ran ``make eco FLOW_BUILD=build/flow_d1
ECO_DIR=build/eco_g1 ECO_READY_MID_PARTS=4`` on the trial ``flow_d1``'s base. In the stage's own final
timing (``reports/final_interface_timing.rpt``, the flow's extraction at ss) ``evt_ready`` missed
setup by 0.109 ns, against +0.228 ns in ``eco_d1``: the mid ``buf_16`` took 0.391 ns on the path,
and the root ``inv_16`` still 0.248 ns. It was not signed off, since it misses setup in the flow. The
option stays off; the delay of a level, about 0.4 ns at ss with these loads and wires, is more than
``evt_ready``'s margin of 0.19 ns in sign-off.

On the trial ``flow_g2``'s base
-------------------------------

``make eco FLOW_BUILD=build/flow_g2 ECO_DIR=build/eco_g2`` (the late change as committed, its options
off) on the trial ``flow_g2``'s base, which shares the fifth run's placement and so the base cell names
that ``[frozen]`` lists, and its sign-off (``signoff run signoff/eulytite_dpp_eco.toml -D
flow=build/flow_g2 -D eco=build/eco_g2 -j 4 --out build/signoff_eco_g2``, 57 minutes at four jobs
beside other runs): ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 29 passed; open: electrical``.
Frozen, equivalence, routing, antennas, DRC (0), LVS, clocks and slack pass: setup +0.167 ns at ss,
hold +0.097 ns at ff, ``evt_ready`` +0.327 ns at ss in sign-off (+0.440 ns in the stage's own report,
+0.228 ns on the ``flow_d1`` base), with 484 changed cells against 1,200. Electrical: 65 slew pins at
ss and 2 at tt, the base's 35 and 2 and 30 more at ss, on the rebuilt ready tree's root net as before.

On the tenth full run's base
----------------------------

The tenth full run (``runs/release.rst``) placed the mended RTL anew, so its synthesis and repair named
the ready logic's cells otherwise, and its ready logic has another shape: below the first inverter and
its buffer (``_098540_``, ``place61700``), an ``a21oi_4`` (``_098541_``) drives a tree of 4 buffers, 3
deep, to 27 loads; one of those loads, an inverter (``_098552_``), drives a tree of 13 buffers, 5 deep,
to 145 loads; and a ``nor4_4`` (``_142435_``) drives a chain of 4 buffers to ``fifo_full``. The run's
``make eco``, with ``eco/eco_place.tcl`` as at commit ``16d17c0``, rebuilt all three trees and read
``evt_ready`` at ss -1.582 ns on 82 endpoints in the placement stage's interface report (parasitics
estimated from global routes) and -2.365 ns on 82 endpoints routed (``reports/final_interface_timing.rpt``),
with 952 changed cells. The worst path ran through the ``a21oi_4`` driving four ``buf_8`` 300 to 400 um
away (0.157 pF, 1.35 ns), a group buffer (0.95 ns on that slew) to ``_098552_``, and a second group
buffer to a ``nor3_4`` that feeds ``fifo_empty``. Its sign-off step was stopped after 167 s, since its
``[frozen]`` exceptions named the earlier bases' cells.

Trials, each ``make FLOW_BUILD=<the run's build/flow> ECO_DIR=/var/cache/eco_tN`` on the run's
``final.odb`` with the scripts of commit ``313bce3`` or the working copy before it, which differed only
in the options' defaults; figures are ``evt_ready`` setup at ss from ``reports/eco_place_timing.rpt``
(global-route estimate) unless marked routed::

    eco_t2   logic sinks that drive a deep tree of their own kept on the root   -1.517 ns, 82 endpoints
    eco_t3   a buf_16 behind each root that is no inverter                     -0.580 ns, 1 endpoint
    eco_t1   both                                                              -0.034 ns, 1 endpoint
    eco_t4   both, and the 1 logic sink of least slack kept on the root        -0.043 ns
    eco_t5   the same with 2                                                   -0.049 ns
    eco_t6   the same with 4                                                   +0.241 ns
    eco_t7   both, and the 1 logic sink of earliest required time             +0.267 ns
    eco_t8   the same with 2                                                   +0.276 ns
    eco_t10  eco_t8 with the buf_16 only behind roots of several loads         +0.033 ns
    eco_t11  eco_t8 as committed, make eco                                     +0.276 ns; routed -0.344 ns, 1 endpoint
    eco_t12  eco_t11 and a setup repair of the ready logic to 0.8 ns            +0.218 ns; routed +0.269 ns, 0 endpoints
    eco_t13  the same to 0.5 ns                                                +0.230 ns
    eco_t14  the same to 1.2 ns                                                +0.121 ns; detailed route stopped

Ranking by slack picks the sinks that the old tree reached last, not those nearest their registers;
arrival plus slack (the required time at the pin) leaves the old tree's depth out, and with it the
``nor3_4`` on the ``fifo_empty`` path came first. In ``eco_t10`` the ``nor4_4`` root without its
``buf_16`` drove one ``buf_8`` 430 um away in 1.876 ns, so every root that is no inverter keeps one.

The global-route estimate left 0.62 ns out on ``eco_t11`` (+0.276 against -0.344 ns routed), most of it
on unchanged logic behind the trees (``nand4_1``, ``a21oi_1``, a ``clkbuf_2``, a ``nor2_8`` whose
0.052 pF routed net the estimate read as 0.002 pF, a ``buf_2`` and an ``inv_1`` before ``fifo_empty``),
and 0.1 ns on the clock arrivals. Parasitics estimated from placement for every net read that path at
-0.292 ns on the same database (an OpenSTA probe, not kept). The setup repair therefore reads placement
parasitics and runs with every cell and net outside the ready logic's cone (234 cells up to the
registers) held by don't-touch, with no buffer removal, pin swap or gate cloning, since the nets of
unchanged cells keep their routes. At 0.8 ns (``eco_t12``) it added 14 buffers and sized up 12 cells,
five of them base cells (``_100318_``, ``_100439_``, ``_100456_``, ``_142426_``, ``place44198``),
and the routed change read ``evt_ready`` +0.269 ns at ss with no failing endpoint
(``reports/final_interface_timing.rpt``), setup +0.138 ns at ss and hold +0.100 ns at ff in the stage's
own final report, and 976 changed cells with the diodes (``scripts/eco_cell_count.tcl``). At 1.2 ns (``eco_t14``) it changed 134 cells, the estimate
fell to +0.121 ns, and the detailed route of ``eco/eco_route.tcl`` stopped with a segmentation fault;
that was not traced. Commit ``313bce3`` made ``eco_t11``'s options and the 0.8 ns repair the defaults
(``ECO_READY_DIRECT``, ``ECO_READY_ROOT_BUFFER``, ``ECO_READY_CRITICAL=2``,
``ECO_READY_REPAIR_MARGIN=0.8``) and named this base's changed cells in ``[frozen]``.

The tenth run's own ``make eco`` at ``313bce3`` repeated ``eco_t12``'s figures, and its sign-off at
``5834b73`` (``runs/release.rst``) ended ``SIGNOFF OPEN eulytite_dpp_eco (not signed off): 28 passed;
open: electrical``: frozen, equivalence, gate simulation, routing, antennas, DRC, LVS, clocks and slack
pass (setup +0.130 ns at ss, hold +0.065 ns at ff), with 532 changed cells in the sign-off's count
(diodes aside), and the timer's max-slew report at ss lists the same violating pins as the base's. The
frozen check first failed on ``_100456_`` and ``place44198``: the repair sized them in their places,
which that check counts as no change, so a listed name matched nothing; ``5834b73`` leaves them out.
