Placement of the trial netlist at one lane
==========================================

``make FLOW_BUILD=build/flow_l1 LANES=1 flow-place`` ran synthesis, floorplan, power grid, timing-driven
global placement, scan replacement and stitching, and repair and detailed placement on the RTL of commit
``c3589d5`` (``LANES`` = 1). It took 44 minutes on 8 threads,
most of it in timing-driven global placement. The timing report is at ss_100C_1v60 with the SRAMs'
typical view and its 10% derate, 5% OCV on cells and nets, 0.4 ns setup uncertainty, ideal clocks, scan
flops and clock gates in.

Tool lines (``build/flow_l1/run.log`` and ``reports/place_timing.rpt``)::

    floorplan: core 3501.52 x 2333.76 um, notch 875.38 x 777.92 um
    scan: replaced 10172 flops with scan flops
    scan: chain 0 has 1436 flops ... chain 6 has 1431 flops, chain 7 has 123 flops
    timing: place setup WNS 0.473 ns, TNS 0.00 ns
    g_channel[3].u_front_end.pole[0]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   12.47   11.99    0.47 (MET)

=============================================== ===========
Path                                            Setup slack
=============================================== ===========
Worst register-to-register (front-end pole sum) 0.47 ns
Fast trigger, front end to transport register   10.42 ns
Fast trigger, transport to output register      10.42 ns
Worst SRAM half-cycle read (weights RAM port 0) 4.57 ns
=============================================== ===========

The target for this stage was a setup WNS no worse than -0.67 ns (5% of the period). It is met with
0.47 ns to spare, so no RTL change was needed for timing.

The flow's default since then is plain global placement (``PLACE_TIMING_DRIVEN`` = 0), because the
timing-driven run took 32 minutes or more against about 3. ``make flow-place`` at one lane with that
default gives a setup WNS of +0.145 ns, worst at ``g_channel[0].u_front_end.pulse_peak[27]_reg``, with
the SRAM reads at +4.58 ns or better and the trigger hops at +9.9 to +11.2 ns
(``build/flow/reports/place_timing.rpt``). Utilization over the L is 45.90% before repair and 48.99%
after ``repair_design``, which inserted 12,477 buffers.

A global-route probe on the two-lane placed database of the same flow, outside the flow's stages, found 4,808 overflowing gcell edges,
mostly on met2 and two thirds of them in zero-capacity gcells along the SRAM edges above the history RAMs
of columns 1 and 2. Soft blockages over the column gaps made it worse (5,112), so they were not kept.
Routing is therefore not yet judged ready. The two cross-die trigger hops have over 10 ns
each, because each is a register, one gate and a buffer chain. The picture ``runs/place.png`` shows the
front ends, noise tracker, solver and register file in the north band, the engines in the channels
between the memory rows and the record output at the east end.

Not covered by this run: clock trees, hold, routing and parasitics. Those are in the first full pass.
