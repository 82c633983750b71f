Hand-off views of the routed base
=================================

``make handoff FLOW_BUILD=build/flow4`` built the base's hand-off views from the routed database of the
first sign-off run, ``build/flow4/final.odb``, whose detailed route is not clean. It ran at commit
``05866b0`` with ``flow/handoff.mk`` read through ``MAKEFILES``, because the Makefile did not include it
yet. The run took 7 min 9 s at four threads, on a machine that was running three other OpenROAD jobs.
The views went to ``build/handoff/eulytite_dpp/``, and the integration guide (Views) says what each holds.

The late change's views were not built. Its database, ``build/eco/final.odb``, did not exist yet, so the
run ended with ``handoff: no database build/eco/final.odb``, the check listed all 19 of that level's views
as missing, and make exited with an error.

Tool lines
----------

From the run's log::

    handoff: wrote eulytite_dpp_ss_100C_1v60.spef with rules.openrcx.sky130A.max.calibre
    handoff: wrote eulytite_dpp_ff_n40C_1v95.spef with rules.openrcx.sky130A.min.calibre
    handoff: wrote eulytite_dpp.lef, the notch cut from 8 layers
    handoff: wrote eulytite_dpp.pins with 227 signal pins and 12 supply shapes
    handoff: func ss_100C_1v60 setup worst slack -1.015 ns, TNS -4.176 ns, 6 failing endpoints
    handoff: func ss_100C_1v60 hold  worst slack -0.265 ns, TNS -0.765 ns, 3 failing endpoints
    clock_report: FAIL clk     default sinks 10069  insertion 5.017 ns (limit 3.5)  skew 1.706 ns (limit 0.6)  mean 4.104 ns
    handoff: func ff_n40C_1v95 setup worst slack 2.121 ns, TNS 0.000 ns, 0 failing endpoints
    handoff: func ff_n40C_1v95 hold  worst slack -0.145 ns, TNS -0.861 ns, 21 failing endpoints
    handoff: 263.1 mW at tt_025C_1v80, the SRAMs 100.3 mW of it
    handoff: VPWR worst drop 22.94 mV (1.274%) at g_memory[0].u_hist_ram.u_macro/vccd1
    handoff: VGND worst drop 23.38 mV (1.299%) at g_memory[0].u_hist_ram.u_macro/vssd1
    handoff: every view present

Against the sign-off run
------------------------

The hand-off extracts the parasitics again with the kit's maximum RC rules at ss_100C_1v60 and minimum
RC at ff_n40C_1v95, and times each mode and corner in a session of its own. Its slack agrees with the
sign-off run's on the same database to within 36 ps. All figures are estimates, since they rest on the
SRAMs' typical-only view.

========================================== ================== ==================
Figure                                     Sign-off run       Hand-off run
========================================== ================== ==================
Setup WNS, func, ss_100C_1v60              -1.019 ns          -1.015 ns
Setup WNS, func, ff_n40C_1v95              +2.157 ns          +2.121 ns
Hold WNS, func, ss_100C_1v60               -0.263 ns          -0.265 ns
Hold WNS, func, ff_n40C_1v95               -0.145 ns          -0.145 ns
Failing hold endpoints, ss / ff            3 / 12             3 / 21
``clk`` insertion / skew at ss             4.657 / 1.296 ns   5.017 / 1.706 ns
IR drop VPWR / VGND                        0.69 / 0.71%       1.27 / 1.30%
Power counted for the IR drop              145 mW             263 mW
========================================== ================== ==================

The clock figures differ because ``scripts/clock_report.tcl`` ran in the sign-off run on the flow's
own extraction with the platform's nominal rules, and here on the maximum RC. The hold count here takes
each endpoint below zero slack once, and the difference from the sign-off's count was not traced. The
IR drop differs in power alone. The hand-off takes vectorless activity (every data input toggling in a
tenth of its clock's cycles) where the sign-off ran the testbench's workload, and both count each SRAM
at its view's power plus 6 mW. Scaled by 145 over 263 mW, the hand-off's 1.27% gives 0.70%, against the
sign-off's 0.69%. Both feed each rail at its met5 pins alone. Fed at its met4 pins too, as OpenROAD's
solver does by default, the same database gave 0.52% on VPWR at 203 mW, before the SRAMs' 6 mW were
added.

The functional report at ff_n40C_1v95 shows the ADC bus missing hold by up to 35 ps on the input
registers of channels 1 to 3 (``g_channel[3].u_front_end.sample_in[11]_reg`` the worst), with the
minimum input delay of 0 ns. The what-if of the late change saw 15 ps misses there and left them
untraced. They are in the base itself. The scan inputs miss hold by 0.265 ns at ss and 0.138 ns at ff
in both modes (``scan_in[5]`` to ``g_memory[2].u_wgt_ram.p0_rdata[8]_reg`` the worst), which is the
base's worst hold miss at ss.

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
timing, and no router read of the abstract at a chip level were run. The views carry the base's open
misses (``signoff/pending``): router violations, DRC, LVS shorts, the clock tree's insertion delay and
skew, and the setup and hold misses above.
