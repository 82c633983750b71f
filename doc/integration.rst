Eulytite-DPP integration guide
==============================

``eulytite_dpp`` is delivered as one flat hard block for the spectrometer chip. It is an L-shaped sky130A
block with a bounding box of 3,562.24 by 2,399.04 um, its origin at the lower left. The northeast corner of
the box is a notch for the chip's pulser DAC and bias monitor. Two versions exist. The base,
``eulytite_dpp``, has the event stream on the east edge. The late change, ``eulytite_dpp_eco``, is the same
netlist with the event stream moved to the north edge and tighter budgets on the stream and the ADC bus.
Both carry the module name ``eulytite_dpp``, so you place one or the other.

The block is not signed off. The views described here come from the routed databases of release 1.0
(run record "Release 1.0 run"): the base's detailed route is clean, with no open, and its LVS is clean,
but it misses setup, hold and the clock limits after routing. Every figure below names the run that
made it, and figures that rest on the SRAMs' typical-only Liberty view are estimates.

Views
-----

You build the views with ``make handoff``. It reads each level's routed database and writes one folder per
level under ``build/handoff/``. The databases are only read, so you must build them first (``make
flow-backend`` for the base, ``make eco`` for the late change). ``make handoff-eulytite_dpp`` builds the
base alone, and ``HANDOFF_BASE_DB``, ``HANDOFF_ECO_DB``, ``HANDOFF_BASE_SDC`` and ``HANDOFF_ECO_SDC`` name
other databases and constraints. The target fails if a database is missing or any view is missing,
empty or unreadable.

============================== ===================================================================
File (``LEVEL`` is the level)  Contents
============================== ===================================================================
``LEVEL.gds``                  the layout, a copy of the database's GDS
``LEVEL.lef``                  abstract with the pins, the supply ring as pins, and obstructions
                               over the L on every layer from nwell to met5
``LEVEL_CORNER.lib``           Liberty timing model of the functional mode at ``ss_100C_1v60`` and
                               ``ff_n40C_1v95``, each written in its own session
``LEVEL.v``                    netlist without supplies, fill and tap cells
``LEVEL.pg.v``                 netlist with supply pins and every cell, for LVS
``LEVEL_CORNER.spef``          parasitics, maximum RC at ``ss_100C_1v60`` and minimum RC at
                               ``ff_n40C_1v95``
``LEVEL.MODE.sdc``             constraints of ``func`` and ``scan_shift`` as the timer holds them,
                               with the port budgets' reference register named
``LEVEL.pins``                 pin order: side, index along the edge, direction, layer and centre
                               of every pin, and the supply pin shapes
``reports/timing_*.rpt``       setup and hold for each mode and corner, with the worst slack of
                               each interface
``reports/CORNER_clock.rpt``   clock insertion delay and skew
``reports/ir_NET.rpt``         static IR drop of ``VPWR`` and ``VGND``
============================== ===================================================================

The Liberty models hold the arcs of the functional mode with ``scan_en`` at 0. They carry no OCV derate,
and no port driver is counted into them, so your own drivers and derates apply at the chip. The parasitics
are extracted again with the kit's maximum and minimum RC rules, as the sign-off does.

Outline and notch
-----------------

The notch runs from (2,686.86, 1,621.12) um to the box's upper right corner, 875.38 by 777.92 um. The block
keeps every cell, wire and pin out of it, on every layer up to met5, so the notch is yours. Its supply ring
runs in the die margin beside the notch's two inner edges, inside the L. The abstract's obstructions
cover the long leg and the north band west of the notch on each layer, and leave the notch free.

Pins
----

Every signal pin sits on the die edge, 2 um long. West and east pins are met3 shapes 0.3 um wide and south
and north pins are met2 shapes 0.28 um wide. The tables give the base's pins by side from the pin order of
``make handoff-eulytite_dpp`` on the sign-off run's database. ``LEVEL.pins`` lists each pin.

===== ===================================================== ===== ============ ============
Side  Pins                                                  Layer From (um)    To (um)
===== ===================================================== ===== ============ ============
west  ``adc_data``, ``adc_or``                              met3  y 1,242.02   y 2,346.34
south ``scan_in``, ``scan_out`` of chains 0 to 2            met2  x 270.25     x 1,290.99
south ``rst_n``, ``scan_en``, ``clk``                       met2  x 1,665.89   x 1,705.91
south register port, ``scan_in[7]``, ``scan_out[7]``        met2  x 1,726.15   x 1,883.93
south ``scan_in``, ``scan_out`` of chains 3 to 6            met2  x 1,904.17   x 3,291.99
east  ``veto``, ``fast_trig``                               met3  y 302.94     y 422.62
east  ``evt_ready``, ``evt_valid``, ``evt_data``            met3  y 828.58     y 1,548.70
===== ===================================================== ===== ============ ============

West pins sit at x = 1 um, east pins at x = 3,561.24 um and south pins at y = 1 um. On the west edge
channel 0 is southmost, and each channel's 14 data bits run north from its lowest bit, followed by its
``adc_or``. The register port runs ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we`` and ``cfg_ack``,
then ``cfg_addr``, ``cfg_wdata`` and ``cfg_rdata`` from bit 0, then ``scan_in[7]`` and ``scan_out[7]``.
On the east edge ``veto`` is southmost under ``fast_trig`` from bit 0, and the stream runs
``evt_ready``, ``evt_valid`` and ``evt_data`` from bit 0 northward.

The late change moves only the event stream. Its 66 pins go to the north edge above the corridor west of
the notch, on met2 at a pitch of 1.38 um, and every other pin keeps its place. The positions below come
from the late change's pin placement (``eco/eco_place.tcl``) in its development database. The pin order
of ``make handoff-eulytite_dpp_eco`` on the late change's final database is the reference.

===== ====================================================== ===== ===================================
Side  Pins                                                   Layer Position (um)
===== ====================================================== ===== ===================================
north ``evt_ready``, ``evt_valid``, ``evt_data[0]`` to       met2  y = 2,398.04, x = 2,546.33 to
      ``evt_data[63]``, west to east                               2,636.03
===== ====================================================== ===== ===================================

Supplies
--------

The block has one supply pair at 1.8 V, ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and ``vssd1`` are
joined to them inside. Each net is a ring of 6 um wide met4 and met5 shapes in the die margin, closed
along the notch by 1.6 um straps, and these shapes are the block's supply pins. You connect your grid to
them at the outline, since the block's met4 and met5 straps cover the L.

===== ===== ===================== ======== ======== ======== ========
Net   Layer Shape                 x1 (um)  y1 (um)  x2 (um)  y2 (um)
===== ===== ===================== ======== ======== ======== ========
VPWR  met5  south side            10.36    12.64    3,551.88 18.64
VPWR  met5  north side            10.36    2,380.40 2,674.87 2,386.40
VPWR  met5  below the notch       2,656.50 1,605.28 3,551.88 1,606.88
VPWR  met4  west side             10.36    12.64    16.36    2,386.40
VPWR  met4  east side             3,545.88 12.64    3,551.88 1,606.88
VPWR  met4  west of the notch     2,673.27 1,588.48 2,674.87 2,386.40
VGND  met5  south side            18.36    20.64    3,543.88 26.64
VGND  met5  north side            18.36    2,372.40 2,661.30 2,378.40
VGND  met5  below the notch       2,656.50 1,591.68 3,543.88 1,593.28
VGND  met4  west side             18.36    20.64    24.36    2,378.40
VGND  met4  east side             3,537.88 20.64    3,543.88 1,593.28
VGND  met4  west of the notch     2,659.70 1,588.48 2,661.30 2,378.40
===== ===== ===================== ======== ======== ======== ========

The specification allows the block a static drop of 3% of the supply on each rail, counting 6 mW for each
SRAM. The block's figures are measured from its met5 pins, as the sign-off measures them. Because the
drops of the levels add, your grid's drop up to those pins must fit in the chip's budget less the block's
3%. Both figures below are estimates.

+--------------------------------------------+------------+-----------+-----------+
| Run                                        | Power (mW) | VPWR      | VGND      |
+============================================+============+===========+===========+
| Sign-off run, testbench workload           | 152        | 0.73% (worst rail)    |
+--------------------------------------------+------------+-----------+-----------+
| ``make handoff``, vectorless (10% input    | 269        | 1.26%     | 1.28%     |
| activity), SRAMs at their view plus 6 mW   |            |           |           |
+--------------------------------------------+------------+-----------+-----------+

Both feed the rails at their met5 pins alone. The worst node in both rails of the hand-off run is the
channel 0 history RAM's supply pin.

Clocks and port budgets
-----------------------

``clk`` (75 MHz) and ``cfg_clk`` (20 MHz, asynchronous to ``clk``) enter on the south edge. The block's
constraints assume a ``sky130_fd_sc_hd__clkbuf_4`` driving each clock pin, a ``sky130_fd_sc_hd__buf_2``
driving every other input and 20 fF on every output. The specification limits the ``clk`` tree to 3.5 ns
of insertion delay and 0.6 ns of skew. Both limits are missed at ss on the routed base. The figures are
the late arrival of each sink's active edge, with the 5% OCV derate, from ``make handoff`` on the release
database (run record "Release 1.0 run"):

========= ============= ========== ========== ==========
Clock     Corner        Mean       Latest     Skew
========= ============= ========== ========== ==========
``clk``   ss_100C_1v60  5.020 ns   5.526 ns   1.411 ns
``clk``   ff_n40C_1v95  1.888 ns   2.081 ns   0.573 ns
cfg_clk   ss_100C_1v60  1.006 ns   1.017 ns   0.018 ns
cfg_clk   ff_n40C_1v95  0.384 ns   0.388 ns   0.008 ns
========= ============= ========== ========== ==========

The late change's tree has the same cells, with its upper nets routed again: ``clk`` 4.992 ns mean,
5.490 ns latest and 1.369 ns of skew at ss.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. In
the written SDC each ``set_input_delay`` and ``set_output_delay`` names a reference register whose clock
pin lies nearest that mean (``evt_data[10]_reg`` for ``clk`` and ``cfg_rdata[11]_reg`` for ``cfg_clk`` in
the base). An input budget of 5.3 ns therefore means that the data must be at the pin 5.3 ns after the
clock edge as the mean register sees it. The budgets hold when you clock the partner's registers at the
block's mean arrival, so you must balance the block's mean insertion delay, not its pin, against the
ADC and stream partners. The interface description (Ports) gives the base's budgets. The late change
tightens three of them:

================================= ========= ========== ===============
Ports                             Direction Base       Late change
================================= ========= ========== ===============
``adc_data``, ``adc_or``          input     5.3 ns     6.7 ns
``evt_ready``                     input     4.7 ns     6.7 ns
``evt_data``, ``evt_valid``       output    4.7 ns     6.7 ns
================================= ========= ========== ===============

Every input has a minimum delay of 0 ns from the same reference. In the hand-off run the base misses
hold by up to 0.480 ns at ss_100C_1v60 (77 endpoints) and 0.265 ns at ff_n40C_1v95 (311 endpoints), the
ADC bus among them (``runs/eco.rst``: -0.480 ns at ss on 52 of its 60 inputs' paths). Until the block is
repaired, hold those inputs that much longer past the mean arrival.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port's ``cfg_clk`` side. Both are active
low and asynchronous at the pin, and each passes a two-flop synchronizer in its own domain. At power-up,
assert both and keep ``rst_n`` low until ``cfg_rst_n`` has been low for the number of ``cfg_clk`` edges that
the interface description (Resets) gives. You may then release them in either order.

=================== =======================================================================
Reset alone         What you see
=================== =======================================================================
``rst_n``           The ``clk`` domain restarts. ``evt_valid`` is 0, a register access that the
                    ``clk`` side had not finished waits for the reset to end, and records in flight
                    are lost. ``cfg_clk`` logic runs on.
``cfg_rst_n``       ``cfg_ack`` is 0 and no access starts. The ``clk`` domain keeps processing
                    and keeps its registers.
=================== =======================================================================

No reset clears an SRAM. The interface description (Resets, Where requests meet) gives the cycle-level
effects and what happens to an access in the first cycle after each reset.

Scan
----

Scan is full and mux-based in eight chains, and no chain crosses a clock domain. In ``scan_shift`` you hold
``scan_en`` at 1 and run both clock pins at 25 MHz. The clock gates open on ``scan_en``, and the resets
need no particular level. ``scan_in`` is launched and ``scan_out`` sampled with 10 ns budgets at the 40 ns
period, counted from the mean arrival as above, and ``scan_in`` needs the extra hold given under
Clocks and port budgets. The two clocks may be driven apart, since chain 7 alone
runs on ``cfg_clk``. The lengths come from ``make scan-flush`` on the sign-off run's routed netlist, which
shifted a sequence through every chain.

===== ========== =============== ================ ======
Chain Clock      ``scan_in`` x   ``scan_out`` x   Flops
===== ========== =============== ================ ======
0     ``clk``    270.25          290.49           1,436
1     ``clk``    770.73          790.51           1,436
2     ``clk``    1,270.75        1,290.99         1,436
3     ``clk``    1,904.17        1,923.95         1,437
4     ``clk``    2,271.25        2,291.49         1,437
5     ``clk``    2,771.73        2,791.51         1,436
6     ``clk``    3,271.75        3,291.99         1,431
7     cfg_clk    1,882.09        1,883.93         123
===== ========== =============== ================ ======

The pins are on the south edge (y = 1 um). Shift needs the longest chain's 1,437 cycles to load or unload.

SRAM views
----------

The ten SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_32x256_8``) sit inside
the block, and their limits carry into its views:

- The kit gives them a Liberty view at the typical corner only (``TT_1p8V_25C``). Every corner times them
  with that view and a 10% derate on their own arcs, so each slack through an SRAM and each power figure
  that counts them is an estimate.
- They drive read data after the falling clock edge, so each read has half a ``clk`` cycle to its capture
  register, and the tree balances their clock pins against the registers.
- Their view limits input slew to 0.04 ns, which no cell meets. The flow and the hand-off read a run-time
  copy without that limit, and the SDC's 0.5 ns holds every pin, the SRAM inputs included.

Timing of the base
------------------

``make handoff-eulytite_dpp`` on the sign-off run's database gave these figures, all estimates:

========== ============= ========== ========== ========== ========== ==========================
Mode       Corner        Setup WNS  Setup TNS  Hold WNS   Hold TNS   Failing endpoints
                                                                     (setup, hold)
========== ============= ========== ========== ========== ========== ==========================
func       ss_100C_1v60  -1.015 ns  -4.176 ns  -0.265 ns  -0.765 ns  6, 3
func       ff_n40C_1v95  +2.121 ns  0 ns       -0.145 ns  -0.861 ns  0, 21
scan_shift ss_100C_1v60  +9.842 ns  0 ns       -0.265 ns  -0.765 ns  0, 3
scan_shift ff_n40C_1v95  +12.224 ns 0 ns       -0.145 ns  -0.861 ns  0, 21
========== ============= ========== ========== ========== ========== ==========================

Every setup miss lies inside the block. Four are on the register port's read data registers in the
``clk`` domain, one on the enable of channel 3's energy clock gate and one in channel 0's energy lane.
Every functional interface meets its setup budget at both corners, ``evt_ready`` with the least margin
(2.82 ns at ss). The worst hold miss at ss is on a scan input. No timing of the late change is given
here, because its database had not been built when this page was written.
