Global routing on the first floorplan
=====================================

``make flow-route-global`` ran on the one-lane repaired database of ``runs/cts.rst``, with the memory
columns 106 um apart and a 450 um strip east of the fourth column. The stage routes with five
congestion rounds, repairs timing, routes again and repairs antennas. It stopped after 29 minutes.

Tool lines (``build/flow/route_global.log``)::

    Total          3899059        828210           21.24%             9 / 12 / 1880
    route: global route overflow 1858 in the report after repair
    [INFO GRT-0012] Found 1338 antenna violations.
    [INFO GRT-0302] Inserted 789 jumpers for 678 nets.
    [INFO GRT-0015] Inserted 3358 diodes.
    [INFO GRT-0009] rerouting 3475 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Diagnosis. Of the 1,441 congested gcell edges in the report, 1,017 have no capacity at all: the router
had pushed wires through the history RAMs of columns 1 and 2, between x = 1,000 and 1,800 um and
y = 800 and 1,250 um. The rest lie at the north mouth of the channel between those columns. That
channel carries nearly every signal between the north band, the MAC channels and the south channel,
the solver's write bus and the register port among them, and at 106 um it has too few tracks. Usage
over the whole die was only 21%, so the layers are not short; the channels are. The antenna repair's
incremental route, which does not allow congestion, then gave up.

Fix. The east strip was cut from 450 to 150 um, which it can spare since the record builder sits in
the north band, and the columns now stand 206 um apart (``flow/floorplan.tcl``). The clock, reset and
register-port pins stay centred under the middle channel. One scan pair that then fell among the
register-port pins was moved just east of them, and the floorplan stage now stops when two pins
share a place; a copy of the script without the move stopped with
``floorplan: pins scan_out[3] and cfg_wdata[19] share a place``.
