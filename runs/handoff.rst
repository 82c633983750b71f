Hand-off views of both levels
=============================

The tenth full run's database with the ``HOST_OWN`` write mend (``runs/release.rst``) had its views of
both levels built by ``make signoff`` at commit ``29c0aa4`` in 890 s, and ``scripts/check_handoff.py``
found every view present for both levels. Its tool lines, base first, then the late change::

    handoff: 60 pins on the west edge, 96 on the south, 71 on the east, 0 on the north
    handoff: func ss_100C_1v60 setup worst slack 0.142 ns, hold 0.269 ns, 0 failing endpoints
    handoff: func ff_n40C_1v95 setup worst slack 2.148 ns, hold 0.101 ns, 0 failing endpoints
    handoff: scan_shift ss_100C_1v60 setup 8.625 ns, hold 0.269 ns; ff_n40C_1v95 setup 11.836 ns, hold 0.101 ns
    handoff: 340.2 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 26.93 mV (1.496%), VGND 27.38 mV (1.521%) at g_memory[0].u_hist_ram.u_macro

    handoff: 60 pins on the west edge, 96 on the south, 5 on the east, 66 on the north
    handoff: func ss_100C_1v60 setup worst slack 0.145 ns, hold 0.272 ns, 0 failing endpoints
    handoff: func ff_n40C_1v95 setup worst slack 2.146 ns, hold 0.100 ns, 0 failing endpoints
    handoff: scan_shift ss_100C_1v60 setup 8.625 ns, hold 0.272 ns; ff_n40C_1v95 setup 11.836 ns, hold 0.100 ns
    handoff: 341.1 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 26.93 mV (1.496%), VGND 27.38 mV (1.521%) at g_memory[0].u_hist_ram.u_macro

Before the mend, the tenth full run (``runs/release.rst``, the RTL of ``b15ff4b``) built the views of its base and of
its late change with ``make handoff`` at commit ``313bce3`` in 1,028 s, and ``scripts/check_handoff.py``
found every view present for both levels. Its tool lines, base first, then the late change::

    handoff: 60 pins on the west edge, 96 on the south, 71 on the east, 0 on the north
    handoff: func ss_100C_1v60 setup worst slack 0.140 ns, hold 0.269 ns, 0 failing endpoints
    handoff: func ff_n40C_1v95 setup worst slack 2.147 ns, hold 0.100 ns, 0 failing endpoints
    handoff: scan_shift ss_100C_1v60 setup 8.625 ns, hold 0.269 ns; ff_n40C_1v95 setup 11.836 ns, hold 0.100 ns
    handoff: 340.1 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 26.92 mV (1.496%), VGND 27.37 mV (1.521%) at g_memory[0].u_hist_ram.u_macro

    handoff: 60 pins on the west edge, 96 on the south, 5 on the east, 66 on the north
    handoff: func ss_100C_1v60 setup worst slack 0.138 ns, hold 0.268 ns, 0 failing endpoints
    handoff: func ff_n40C_1v95 setup worst slack 2.145 ns, hold 0.100 ns, 0 failing endpoints
    handoff: scan_shift ss_100C_1v60 setup 8.625 ns, hold 0.268 ns; ff_n40C_1v95 setup 11.836 ns, hold 0.100 ns
    handoff: 340.9 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 26.93 mV (1.496%), VGND 27.37 mV (1.521%) at g_memory[0].u_hist_ram.u_macro

The lines are joined two or three to a line here; each stands alone in the log. The power and drop
come from the views' own estimate (``flow/handoff_ir.tcl``: an input activity of 0.1 at a duty of
0.5, and each SRAM at its typical view plus the specification's 6 mW), not from the sign-off command's
workload (156.4 mW and 0.73% there).

The release run (``runs/release.rst``: ``make signoff`` on a clean clone of commit ``5a86e2f``) built
the same views in 952 s, and ``scripts/check_handoff.py`` found every view present for both levels
(``handoff: every view present``). The record below is of the earlier run on ``build/flow_b``.

``make handoff FLOW_BUILD=build/flow_b`` built the hand-off views of the release's base
(``build/flow_b/final.odb``) and late change (``build/eco/final.odb``) in 911 s at four threads, at
commit ``0cd4f9e``, beside other runs (``runs/release.rst``). The views went to
``build/handoff/eulytite_dpp/`` and ``build/handoff/eulytite_dpp_eco/``, and the integration guide
(Views) says what each holds. ``scripts/check_handoff.py`` found every view present for both levels.

Tool lines
----------

From the run's log, base first::

    handoff: wrote eulytite_dpp.pins with 227 signal pins and 12 supply shapes
    handoff: func ss_100C_1v60 setup worst slack -2.534 ns, TNS -76.092 ns, 104 failing endpoints
    handoff: func ss_100C_1v60 hold  worst slack -0.480 ns, TNS -16.553 ns, 77 failing endpoints
    clock_report: FAIL clk     default sinks 10069  insertion 5.526 ns (limit 3.5)  skew 1.411 ns (limit 0.6)  mean 5.020 ns
    handoff: func ff_n40C_1v95 hold  worst slack -0.265 ns, TNS -26.003 ns, 311 failing endpoints
    clock_report: pass clk     default sinks 10069  insertion 2.081 ns (limit 3.5)  skew 0.573 ns (limit 0.6)  mean 1.888 ns
    handoff: 269.4 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 22.59 mV (1.255%) at g_memory[0].u_hist_ram.u_macro/vccd1
    handoff: VGND worst drop 23.01 mV (1.278%) at g_memory[0].u_hist_ram.u_macro/vssd1
    handoff: every view present

    handoff: 5 pins on the east edge
    handoff: 66 pins on the north edge
    handoff: func ss_100C_1v60 setup worst slack -2.531 ns, TNS -161.135 ns, 185 failing endpoints
    handoff: func ss_100C_1v60 hold  worst slack -0.478 ns, TNS -15.771 ns, 74 failing endpoints
    clock_report: FAIL clk     default sinks 10069  insertion 5.490 ns (limit 3.5)  skew 1.369 ns (limit 0.6)  mean 4.992 ns
    handoff: func ff_n40C_1v95 hold  worst slack -0.265 ns, TNS -23.608 ns, 286 failing endpoints
    handoff: 270.2 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: every view present

Against the sign-off run
------------------------

The hand-off extracts the parasitics again with the kit's maximum RC rules at ss_100C_1v60 and minimum
RC at ff_n40C_1v95, and times each mode and corner in a session of its own. Its setup agrees with the
flow's final report on the same database (-2.534 ns) and with the sign-off's (-2.550 ns) to 16 ps. Its
hold at ss reads -0.480 ns where the sign-off reads -0.264 ns; the difference was not traced. The IR
drop (1.26% and 1.28%) rests on vectorless activity at 269 mW, against the sign-off's 0.73% at 152 mW
from the testbench's workload; both feed each rail at its met5 pins alone. All figures are estimates,
since they rest on the SRAMs' typical-only view.

Choices in the generators
-------------------------

- ``write_timing_model`` counted the driving cell of the SDC into the clock pins' insertion
  (``cfg_clk`` 0.744 ns without it, 0.935 ns with ``clkbuf_4``) and into every setup and hold arc, so the
  models are written from the written functional SDC with every ``set_driving_cell`` and ``set_load``
  removed. A model written with the derates removed as well came out identical, so the models carry
  no OCV derate.
- ``write_abstract_lef -bloat_occupied_layers`` covers the whole bounding box on every layer. The script
  replaces each layer's box with the L's two boxes, so that the notch stays free. Read back into
  OpenROAD with the technology LEF, the abstract gave one macro of 3,562.24 by 2,399.04 um with 229 pins
  and 16 obstruction boxes, and both Liberty models read without error.
- The IR check removes the rails' met4 pins in its own session, which writes no database, to feed
  each rail on met5 as the sign-off does.

Checking the check
------------------

``scripts/check_handoff.py`` fails on a view that is missing, empty or lacks its markers. On a copy of
the views in ``build/handoff_dev``, with the fast Liberty model deleted and the scan-shift SDC emptied,
``make handoff-check HANDOFF_DIR=build/handoff_dev HANDOFF_LEVELS=eulytite_dpp`` printed the lines
below and exited with an error. With the functional timing report at ss also replaced by one line
without its summary, the check added ``has no setup or hold summary`` for that report. ::

    FAIL Liberty ff_n40C_1v95           eulytite_dpp_ff_n40C_1v95.lib                           0 bytes is missing
    FAIL SDC scan_shift                 eulytite_dpp.scan_shift.sdc                             0 bytes is empty
    handoff: FAIL 2 views missing, empty or unreadable

Pointed at a missing database (``HANDOFF_BASE_DB=build/flow_missing``), the
level's target stopped with ``handoff: no database build/flow_missing/final.odb``.

The late change's SDC list and north-edge pins were tried on its placed development database, before
its detailed route. The pin order put the 66 stream pins on the north edge from 2,546.33 to 2,636.03 um,
and the written functional SDC held the 6.7 ns budgets. Those views are not hand-off views.

Not run
-------

No LVS of the netlist with supplies against the GDS, no comparison of the Liberty models with flat
timing, and no router read of the abstract at a chip level were run. The views carry the open misses
of ``signoff/pending``: the clock tree's insertion delay and skew, setup and hold, slew and capacitance,
and the late change's ``evt_ready`` budget.
