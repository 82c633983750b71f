Eulytite-DPP late change
========================

After netlist freeze the event stream and its ready move to the north edge, west of the notch, and the
budgets of the stream and the ADC bus tighten to 6.7 ns. The RTL does not change. The late change is a
script on a copy of the routed base database, so the base rebuilds from its own scripts exactly as
before, and the change has its own database, GDS, netlist, parasitics and sign-off configuration.

What changes
------------

============================= =============== ==============
Interface                     Base budget     Late change
============================= =============== ==============
``adc_data``, ``adc_or``      input 5.3 ns    input 6.7 ns
``evt_ready``                 input 4.7 ns    input 6.7 ns
``evt_data``, ``evt_valid``   output 4.7 ns   output 6.7 ns
============================= =============== ==============

Budgets count from the mean clock arrival at the registers, as in the base. The -min delays stay at 0 ns.

The 66 stream pins sit on the north edge above the corridor that the floorplan keeps free east of the
scratch RAM. Each pin is a met2 shape of 0.28 by 2 um, centred 1 um inside the die's north edge at
y = 2,398.04 um. From west to east the order is ``evt_ready``, ``evt_valid``, then ``evt_data[0]`` to
``evt_data[63]``, three met2 tracks (1.38 um) apart:

=============== ============================================
Pin             x (um)
=============== ============================================
``evt_ready``   2,546.33
``evt_valid``   2,547.71
``evt_data[i]`` 2,549.09 + 1.38 i, up to 2,636.03 for i = 63
=============== ============================================

The easternmost pin lies 51 um west of the notch, and every other pin keeps its place.

What the script does
--------------------

Each output's port buffer moves under its pin and takes its input from the output register's net,
with ``buf_8`` repeaters at most 400 um apart up the corridor. The base's repeaters that led the
signal to the east edge are deleted. ``evt_ready``'s port buffer moves under the pin and drives the
first inverter of the ready path through repeaters down the corridor. That inverter, which the base
places at the old pin on the east edge, moves with a buffer that it drives alone to the gates that they
drive. Every buffer tree in the ready path that is more than two buffers deep is replaced by one level
of ``buf_8`` cells, each beside a group of at most 12 of its loads. The logic sinks that drive such a
tree of their own, and the two with the earliest required time, stay on the tree's root. An inverter
root is sized to ``inv_16``; any other root drives a ``buf_16`` beside it, which drives the tree.
Then a setup repair of the ready logic alone (every other cell and net held) sizes and buffers its
paths to 0.8 ns of slack at ss on parasitics estimated from placement, since the estimate from global
routes leaves out the routed wires of the unchanged logic. Because the base's synthesis and repair
name their cells anew in each run, the frozen check's exceptions must name the base cells that the
change moves or deletes (``reports/cell_count.rpt``; cells sized in their places count as no change
there). A ``diode_2`` sits beside every input that a
changed net reaches over more than 100 um, so that the long new wires keep to the antenna rule. The changed cells are legalized
with every other cell locked, and only the changed nets are routed again. The clock tree, the macros,
the power grid, every other pin and every register stay as they are, so each interface keeps its cycle
latency.

Running it
----------

``make eco`` builds the late change from ``$(FLOW_BUILD)/final.odb`` into ``build/eco`` (set
``ECO_DIR`` for another folder). It never writes the base's folder. The base is copied there as
``base.odb``, ``base_slow.spef`` and ``base_fast.spef``, and copied again only when the base is another file or has changed.
The stages are:

==================== ================================ =============================================
Stage                Script                           Writes
==================== ================================ =============================================
pins and buffering   ``eco/eco_place.tcl``            ``eco_place.odb``, ``eco_nets.txt``
detailed routing     ``eco/eco_route.tcl``            ``eco_route.odb``
finishing            ``eco/eco_finish.tcl``           ``final.odb``, ``final.def``, ``final.v``,
                                                      ``final_slow.spef``, ``final_fast.spef``
GDS                  KLayout                          ``final.gds``
cell count           ``scripts/eco_cell_count.tcl``   ``reports/cell_count.rpt``
==================== ================================ =============================================

The stages run OpenROAD on eight threads. ``eco/eco_timing.tcl`` reports the changed interfaces in
``reports/``: on global routes after the first stage, extracted after finishing, and on the base at its
own budgets and at the late ones (``base_timing.rpt``, ``base_late_budgets_timing.rpt``).

The cell count compares the two databases by cell name and fails above 1,200 cells added, removed,
resized or moved. It counts antenna diodes and leaves fill out. Set ``ECO_COUNT_LIMIT`` to try another
limit.

``make eco-signoff`` runs the sign-off command on ``signoff/eulytite_dpp_eco.toml`` into
``build/signoff/eco``.

Sign-off configuration
----------------------

The configuration includes its own limits, ``signoff/eulytite_dpp_eco.limits.toml``. They equal the
base's limits but for the three budgets above. The base's limits cannot be included instead, because
the first port entry that matches a port binds and an included file comes first: with them, the
sign-off command held ``evt_ready`` to 4.7 ns and passed an SDC that gives it only 4.7 ns. A change to
the base's limits must be made in both files.

The functional mode reads the base's SDC and then ``eco/eulytite_dpp_eco.func.sdc``, which sets the
three -max budgets again. Equivalence is proved against the base's routed netlist, which stands in
for synthesis and already holds the scan chains, so the scan outputs are compared too. This proof also
holds every interface's cycle latency.

The ``[frozen]`` table holds the ports, the logic, the clock tree, every cell's place, the outline,
every other pin and the met5 supply straps against the base database. Its exceptions are the stream
pins, the stream's port buffers (``output*``), the base's repair buffers on the stream's old routes
(``wire*``), and the base cells of the ready logic that the change moves, sizes out of their places or
deletes, each by name. A goal holds the sign-off command's own count of added, removed,
resized and moved cells, which leaves antenna diodes out, to 1,200.
