Eulytite-DPP implementation plan
================================

This page derives the sizes, the floorplan and the clocking of ``eulytite_dpp`` from the block
specification. Figures that come from a run name it. The flow scripts under ``flow/`` implement what is
described here, and the records under ``runs/`` keep the results.

Pipeline and latency
--------------------

The fast trigger is nine registers from pin to pin. A sample captured in the input register at edge k + 1
passes pole removal (registers 2 and 3), the boxcar and trapezoid (4 and 5), the compare against registered
thresholds (6), the priority merge (7), a transport register across the die (8) and the output register
(9). The testbench measures 9 cycles (``FIGURE trigger_latency``). The thresholds are computed off this
path by the rms engine, so the compare stage holds one 22-bit comparison and nothing else.

An n-sample energy takes ``n / LANES + 8`` cycles. With ``LANES`` = 1 the longest class takes 136 cycles,
which is short against the roughly 264 cycles that a pulse waits for its decision, so the engine keeps
up with every pulse that its scheduler queues. The limit is the queue of four. A pulse that arrives while
four wait, as when five come within about 66 history samples, is dropped and counted even where its
window would fit.

Memory lifetimes and margins
----------------------------

============================================ =========================== ==========================================
Quantity                                     Value                       Derivation
============================================ =========================== ==========================================
History lifetime                             4,096 cycles                1,024 samples at one every 4 cycles
Pulse decision delay                         about 264 cycles            ``W >= P + 66`` history samples
Stale limit of an energy window              960 history samples         leaves 64 samples (256 cycles) for the
                                                                         longest job to read its window
Hold-off before records are lost             about 37 records            output register, 16-deep FIFO, one held
                                                                         result per engine, four queues of four
Noise record deadline                        ``kd + 256``                ends at ``kd + 2,816``, 128 cycles before
                                                                         the ring reaches the record's first word
Noise records a channel needs for one solve  16                          8 bands at ``MIN_RECORDS`` = 2
Solver, 128-sample class                     33,306 cycles               testbench ``FIGURE solve_cycles``,
                                                                         against the 50,000-cycle budget
Solver, one channel's eight classes          about 89,750 cycles         unit simulation of the solver
Register access                              12 to 13 ``cfg_clk`` cycles two synchronizers each way and the
                                                                         four-cycle flush
============================================ =========================== ==========================================

Floorplan
---------

The outline is an L whose bounding box has a width of 1.5 times its height. The northeast quarter of the
width and third of the height is cut out for the pulser DAC and bias monitor. The core was sized once, at
RTL freeze, so that standard cells with scan flops, taps and macros cover 46% of the L's core area before
the clock tree and repair. That gave a core of 3,501.52 by 2,333.76 um inside a margin of 30.36 and
32.64 um, and a die of 3,562.24 by 2,399.04 um. ``flow/floorplan.tcl`` takes these as fixed figures, so
that a later synthesis cannot move the outline.

The ten macros take 2.75 mm². Data flows from west to east, and the macros fill the long leg:

- Four memory columns, one per channel from west to east. The weights RAM sits at the bottom (R0, port 1
  up), a 240 um channel above it holds the channel's scheduler and energy engine, and the history RAM sits
  above that (mirrored in y, port 1 down). Each energy engine therefore reads both of its port-1 edges
  across the channel between them.
- A 120 um channel along the south edge carries the register port, reset synchronizers, clock entry and the
  solver's write bus to the weight RAMs.
- A strip 150 um wide east of the fourth column carries the wires from the east pins. The record merge,
  FIFO and stream output sit in the north band's east part, below the notch.
- The north band west of the notch holds the four front ends, next to the ADC pins on the western edge's
  northern part, together with the noise tracker, the solver and the register file. The autocorrelation
  and scratch RAMs sit side by side at its top.
- A corridor 130 um wide east of the scratch RAM, along the notch's west edge from the long leg to the
  north edge, has a soft placement blockage, so that the late change can reach new stream pins on the north
  edge with buffers alone.

The macros block met1 to met4, so every signal that crosses the die runs in the channels between them. The
memory columns stand 206 um apart, and placement blockages keep cells out of the channels between
side-by-side memories, which are left to the wires that cross the leg; the blockages are softened once the
placement is legal, so that repair buffers may still go there. With 106 um gaps filled with logic, global
routing overflowed in the middle channel (``runs/route_global_first.rst``). The autocorrelation and scratch RAMs'
west edges lie 1,273 and 2,016 um from the core's west edge (``build/flow*/floorplan.log``). Each macro's top edge lies 0.8 um above a multiple of
6.9 um, where the global router handles the pins along it.

Every macro edge that carries signal pins has a 25 um placement keep-out, and both mouths of every
channel between side-by-side macros a 60 um one. The SRAM pins sit on met4 along the long edges and on
met3 along the short ones, and each must drop to met1 through the rows beside the edge. With only the
taps' 10 um halo, placed cells took those rows and the detailed router left most of its violations there.
The cells are placed at a density of 0.40, so that they spread over the whole north band. At 0.55 they
packed into a band 700 um tall around the channel mouths, and the strict global route of the placed design
overflowed on 1,878 edges. With the keep-outs and the lower density it routes without overflow
(``runs/closure.rst``).

Pins: the ADC bus on the west edge above the history RAMs; the register port, clocks, resets and scan on
the south edge; the event stream, ``fast_trig`` and ``veto`` on the east edge; none on the north edge or the
notch edges.

Power grid
----------

Standard cells have met1 rails. Straps run on met4 (vertical, 27.14 um pitch) and met5 (horizontal,
27.2 um pitch), and a met4 and met5 ring in the die margin closes the grid. The SRAMs are joined on met5
over their met4 rings. The ring's shapes are the block's supply pins, so the static drop is judged from the
outline. Signals route on met1 to met4 only.

Clocking
--------

``clk`` drives all but the register port's ``cfg_clk`` side. Clock gates (``dpp_clock_gate``, the kit's
``sdlclkp`` with ``scan_en`` on its test enable) stop each channel's front end and energy engine, the noise
tracker and the solver, and one gate per FIFO row stops the event output's storage. Each gate's enable is
forced on while the ``clk`` domain's synchronized reset is active.

The macros capture their address on the rising edge and drive read data after the falling edge, so every
read has half a cycle to its capture register. The capture registers sit in the memory wrappers next to the
data pins, and the clock tree balances the macros' clock pins against the registers.

The tree is built in two parts. ``flow/cts.tcl`` draws the trunk by hand: a clkinv_16 beside the clock pin
drives the wire up the middle channel, and on it sit two hub inverters among the clock gates and two
root inverters, one for the ungated registers of the long leg and one for those of the north band.
Before the trees are built, each clock gate whose registers spread over more than 600 um is cloned once
for each region of 600 um, every clone on the gate's own clock, enable and test enable, so that the tree
below it stays shallow. The tree builder then builds a tree below each gate and each root, and the script balances the
branches on their global routes by inserting delay buffers in front of early subtrees, within a window
of 0.45 ns below the latest sink. The SRAMs' clock pins are taken off the clock net before the tree is
built and hung on the nearest register leaves afterwards. ``runs/cts_trunk.rst`` records the seven
structures that were tried.

The clock's upper nets (trunk, hubs, roots and every branch that drives only tree cells) are routed on
met3 and met4 at double width and spacing. The detailed router takes the clock nets' guides from a
global route of five congestion rounds, as the tree was balanced. More rounds clear the last overflow
but detour the clock nets out of the crowded channel mouths, which on the closure placement took the
skew from 0.55 to 1.17 ns on global routes.

Routing runs in four stages, each with its own database. The global stage repairs timing on a
five-round route, puts diodes on it, and routes the signals with up to fifty rounds, giving the slowest
tenth of the nets preference in the rounds and weighing resistance in layer assignment, since the
rounds otherwise detour long nets onto met1 and met2. The detailed stage routes, the antenna stage
repairs antennas on the detailed routes one iteration and one detailed route a round, and the repair
stage times the routed design on the routing stage's extracted parasitics, repairs slew, capacitance,
setup and hold, routes the changed nets again and repairs their antennas. No stage writes a database
after extracting in the same session, since the extraction rewrites the wires
(``runs/closure.rst``).

The routed database is laid out from the RTL of commit ``b15ff4b`` and carries the later mend of the
``HOST_OWN`` write as a functional ECO (``LAYOUT_RTL_COMMIT`` in ``flow/flow.mk``). The mend changes the
next state of two registers of the register file, ``request_taken`` and ``port_ack``, each by an AND with
the inverted wait on top of its old next state, so ``flow/mend_place.tcl`` adds that logic in front of
their inputs on the timing ECO's last database and leaves every other cell in place. The wait is
decoded from the access registers, the written ``HOST_OWN`` bits, each channel's waiting swaps and the
solver's swap request. Each register output is taken by a ``buf_4`` beside the driver of its nearest
copy, so that the nets of the routed database gain only a pin beside their drivers. Repair buffers the
new nets alone to at most 200 um, and the changed nets are routed as in the late change
(``eco/eco_route.tcl``). Synthesis
leaves 47 registers unnamed and numbers them in order, so the mended RTL's netlist names most of them
differently. ``scripts/register_names.py`` pairs them by clock, fan-in and fan-out, and the stage gives
the layout's registers the new names, so that sign-off compares the layout register by register with the
synthesized netlist of the RTL as it is. With ``LAYOUT_RTL_COMMIT`` empty the flow lays out ``rtl/``
itself and the stage is left out, as in CI.

Port budgets count from the mean clock arrival at the block's registers, because the chip balances the
block's insertion delay of at most 3.5 ns. The skew limit is 0.6 ns. On global routes the tree meets
the skew limit and misses the insertion delay at the slow corner; routed, it misses both at the slow
corner. The figures stand in the README.

Cell count and ``LANES``
------------------------

The plan estimated 38,000 cells. The first synthesis of the full RTL counts far more, because the delay
mapping at the slow corner builds adders and multipliers from small cells. Their area is close to the
plan: the synthesized cells with scan flops take 0.61 mm² at one lane. ``LANES`` is set to 1, the value whose count
lies nearer 38,000, as recorded in the trial-synthesis run record.
