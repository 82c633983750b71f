# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.
The late change `eulytite_dpp_eco` moves the event stream to the north edge and tightens its budgets,
on a copy of the routed base.

![Final layout: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

**Neither level is signed off.** Both levels are laid out on the current RTL. The layout is the tenth
full run's routed database, built from the RTL of commit `b15ff4b`, with the mend of the `HOST_OWN`
write (`runs/rtl_freeze.rst`, "A swap that waits when the host takes a channel") added as a functional
ECO stage on it (`flow/mend_place.tcl`, `doc/implementation.rst`). The figures in this file come from
`make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12 FLOW_THREADS=8` at commit `29c0aa4` in the tenth
run's clone, which went on from that run's last timing-ECO database and ran the mend stage and every step
after it (`runs/release.rst`, "The HOST_OWN write mend on the tenth run's database"; `runs/signoff.csv`),
unless a row or sentence names another. Its late change's sign-off was stopped by the machine's
out-of-memory killer while it ran beside the base's, and was run again alone on the same databases.

The base ends `SIGNOFF OPEN eulytite_dpp (not signed off): 27 passed; open: electrical`. Setup (+0.135
ns at ss) and hold (+0.066 ns at ff) pass in both modes at every corner, and so do clocks (clock slew
148.93 ps at tt, port registers 0.337 ns from the mean), DRC (0), LVS, routing, antennas, equivalence
of the final netlist with the mended RTL's synthesis and with the RTL, gate simulation of both netlists,
crossings and IR drop (0.73%). Slew is over the 0.5 ns limit on 94 pins at ss, 5 at tt and 1 at ff, and
one SRAM output is over its capacitance limit: the tenth run's misses, pin for pin in the timer's
max-slew report at ss on both final databases, so the mend adds none. The late change ends `SIGNOFF OPEN eulytite_dpp_eco (not signed off):
28 passed; open: electrical`: its frozen check, equivalence with the base's synthesized netlist and with
the RTL, setup (+0.138 ns at ss) and hold (+0.067 ns at ff), clocks, DRC, LVS and the goal of at most
1,200 changed cells (532) pass; `evt_ready` meets its late budget by 0.273 ns at ss in the flow's
interface report; its slew misses are the base's and one more, a scan input 3.6 ps over the limit at
the end of a net that neither level changed. The project's clock report fails (`clk` insertion
4.645 ns and skew 0.718 ns at ss, against 3.5 and 0.6 ns); the four-state check and the scan flush
pass. `make test` passes at commit `5d805fc` (bench 16 of 16 items, coverage 99.39% of lines and 97.69%
of branches, mutants 30 of 30 and 19 of 20 in control logic), as it did at `592440a` and `29c0aa4`.
Commit `5d805fc` gave `+test=noise` a second segment, in which one channel averages every band over two
or three records; the sign-off's gate simulation has run it on the synthesized netlist of the current
RTL (12 of 12 items), not on the final netlist.

No full run has laid out the current RTL from synthesis: with `LAYOUT_RTL_COMMIT` empty the flow would
do so, and the mend stage would be left out. No ECO script or metal patch became unneeded with the mend,
since the layout is still the tenth run's. The last full run on the RTL before `b15ff4b` was the seventh
(commit `de8a56f`, `runs/release.rst`), which ended `SIGNOFF OPEN` on both levels with electrical open
(562 slew pins at ss on the base).

## Targets and results

"Base": the tenth full run's database with the mend (`build/flow/final.odb` of the clone
`/var/cache/eulytite-rel20` at `29c0aa4`, sign-off `build/signoff/full`); "late change": its `make eco` and
sign-off at the same commit (`build/eco`, `build/signoff/eco`). Figures that rest on the SRAMs'
typical-only view are estimates.

| Target (specification) | Limit | Base (tenth run and mend, `29c0aa4`) | Late change (`29c0aa4`) | Run |
|---|---|---|---|---|
| Testbench, thirteen runs in twelve entries against the reference model | pass | pass, 16 of 16 items | pass, 16 of 16 items | `make bench-check`, sign-off `bench` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | held by equivalence | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | held by equivalence | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.7% | | sign-off `coverage` |
| Gate simulation of the synthesized and final netlists | pass | pass, 24 of 24 items; with the noise run of `5d805fc`, 12 of 12 on the synthesized netlist (`signoff run ... --only gatesim`), the final netlist not run | pass, 24 of 24 items | sign-off `gatesim` |
| Equivalence of the final netlist with the RTL | pass | pass, 10,350 registers, 102 outputs | pass, 10,350 registers; with the base's synthesized netlist 110 outputs, 10,313 registers | sign-off `rtl`, `equiv` |
| No control output unknown after reset (four-state) | pass | pass | | `make fourstate` |
| Scan shift flushes every chain | pass | pass, eight chains, 10,313 of 10,313 scan flops | | `make scan-flush` |
| Planned size | about 38,000 cells | 78,734 cells, buffers and ties aside (sign-off `size`) | | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 46.04% after scan stitching (`make ci-flow` in the local `.ci/run` of `592440a`, the current RTL); 50.85% in the final layout | | `make ci-flow`, `make project-checks` |
| Outline (die bounding box) | 3,562.24 by 2,399.04 um | 3,562.24 by 2,399.04 um | same | sign-off `size` |
| Cells added, removed, resized or moved by the late change | at most 1,200 | | **532** (sign-off's count, diodes aside); 976 with diodes (`scripts/eco_cell_count.tcl`) | sign-off `goals` |
| Routing, antennas | clean | **clean**; **clean** | **clean**; **clean** | sign-off `routing`, `antenna` |
| DRC, LVS | clean | **clean** (0); **clean** | **clean** (0); **clean** | sign-off `drc`, `lvs` |
| Setup, routed and extracted, both modes | no negative slack | **+0.135 ns** at ss, none failing | **+0.138 ns** at ss, none failing | sign-off `slack` |
| Hold, routed and extracted | no negative slack | **+0.066 ns** at ff, none failing at any corner | **+0.067 ns** at ff, none failing | sign-off `slack` |
| Late budget: `evt_ready` at 6.7 ns | no negative slack | +0.281 ns at ss with the pin at its base place (the flow's interface report) | **+0.273 ns** at ss (the flow's interface report) | `make eco` |
| Clock insertion delay / skew, `clk`, ss | 3.5 ns / 0.6 ns | **4.645** / **0.718 ns** (the final database) | frozen tree | `scripts/clock_report.tcl` |
| Clock slew at register clock pins, tt | 150 ps | **148.93 ps**, none over | **148.93 ps**, none over | sign-off `clocks` |
| Port registers from the mean clock arrival | 0.5 ns | **0.337 ns** at ss, none over | **0.339 ns** at ss, none over | sign-off `clocks` |
| Slew / capacitance at ss | Liberty and SDC limits | **94** / **1** pins (5 / 1 at tt, 1 / 1 at ff) | **95** / **1** pins, the base's and one scan input at 0.5036 ns | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.73% worst rail (13.2 mV) at 156.4 mW, typical corner (estimate) | 0.73% (13.2 mV) at 156.4 mW (estimate) | sign-off `ir` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL (frozen, with three changes after the freeze: two laid out in the tenth run and the third added to its database as a functional ECO, `runs/rtl_freeze.rst`), the bit-exact reference model, which now counts the queue slots that decided
pulses hold while they wait for the energy engine, the self-checking testbench with its generated
cases (the hold-off run compares every record one for one with the model), mutants and coverage in CI,
the four-state reset check, the scan shift flush, the SDC of both modes, the flow from synthesis to GDS,
the late change as a scripted stage on a copy of the routed base with its cell count, the mend of the
`HOST_OWN` write as a functional ECO stage on the routed base with the renaming of the unnamed registers
(`scripts/register_names.py`, self-test in CI), the open-net
check of extracted parasitics (`scripts/spef_opens.py`, self-test in CI), the hand-off
views of both levels (`make handoff`), and the integration guide (`doc/integration.rst`).

On the base, the sign-off at `29c0aa4` passes routing, antennas, DRC, LVS, parasitics, equivalence
with the synthesized netlist and the RTL, gate simulation of both netlists, crossings, placement,
macros, the power grid, IR drop, corners, the SDC audit, constrained paths and exceptions, setup and
hold in both modes at every corner, and clocks (clock slew 148.93 ps at tt, none of the register clock
pins over 150 ps, port registers within 0.337 ns at ss). The detailed route converges to no violation
and no open. The late change's sign-off passes the same groups and its frozen check (ports, logic, the clock tree, placement, pins, pin order, outline and the met5 straps, with the listed exceptions), with 532 changed cells against 1,200.

Open: the first three items are the rows of `signoff/pending`, with their figures and causes; the rest are
weaknesses and limits found by runs or by reasoning.

- Slew over the 0.5 ns limit on 94 pins at ss, 5 at tt and 1 at ff, and one SRAM output
  (`g_memory[1].u_hist_ram` `dout0[24]`, 55.16 fF against 27.56 fF at ss) over its capacitance
  limit, the tenth run's misses, which the mend leaves as they were, on a 256 um route to one `nand2_1` placed 34 um above the SRAM's north edge (an odb probe of
  the final database, not kept). Of the 93 pins at ss in the timer's report, 40 lie on 8 upper clock nets and 53 (35 of them
  antenna diodes) on 27 signal nets, most of them nets of repair and detour buffers routed around the
  congestion north of the histogram SRAMs (`scripts/slew_categories.py`, `runs/release.rst`). The same
  flow left 35 pins at ss and no capacitance miss on the fifth run's placement of the earlier RTL
  (trial `flow_g2`), so the count follows the placement. Each ECO round's detour step
  (`flow/detour_buffers.tcl`) buffers along the path through the rows and leaves nets shorter than its
  400 um pitch; `ROUTE_ECO_ROUTED_DETOURS` buffers along the routed wire instead, and in the trial
  `flow_g3` took the pins from 35 to 22 but missed setup by 0.176 ns, so it stays off; keeping the
  detour buffers 25 um off the macros and sizing up the drivers (`ROUTE_ECO_DETOUR_HALO`,
  `ROUTE_ECO_UPSIZE`, trial `flow_h1`) left 47 pins and a setup miss of 0.126 ns; both stay off
  (`runs/closure.rst`). The congestion itself needs a placement change and a whole run, and a whole run
  took about eight hours here (the tenth run's global route stage alone took 3 h 45 min).
- The clock tree's insertion delay and skew: 4.645 ns and 0.718 ns at ss after the mend (4.640 and
  0.718 ns in the tenth run, 4.367 and
  0.773 ns in the trial `flow_g2`, 4.594 and 0.819 ns in the seventh run), against 3.5 and 0.6 ns,
  after seven trees (`runs/cts_trunk.rst`), the clock trial's settings and `CTS_NET_SLEW`. The skew
  grows through the antenna stage and the reroute of all upper clock nets, which each detailed route
  leaves partly open without counting a violation (`runs/closure.rst`). Clock slew and the port
  registers pass, clock slew with 1 ps to spare at tt.
- The late change: its electrical misses are the base's and one scan input, `scr_p0_rdata[21]_reg/SCD`,
  at 0.5036 ns at ss (0.5 ns limit), at the end of a 905 um net from a `buf_8` near the north edge that
  neither level changed; on the base the same pin stays under the limit. The rebuilt ready trees' own
  nets add none.
- The late change's ready-logic rebuild (`eco/eco_place.tcl`) follows the base's ready logic, whose
  shape changes with each placement: on the tenth run's base its rules as they stood at `16d17c0` left
  `evt_ready` 2.365 ns short, and the rules of `313bce3` were found by trials on that base
  (`runs/eco.rst`). Its `[frozen]` exceptions name that base's cells, so a base placed anew needs both
  looked at again; the frozen check fails until the list matches. The placement stage's interface
  report, which estimates the parasitics from global routes, read `evt_ready` 0.6 to 0.8 ns better than
  the routed result on that base; the setup repair of the ready logic reads placement parasitics for
  that reason. With a 1.2 ns margin (`eco_t14`) its detailed route stopped with a segmentation fault
  that was not traced.
- The layout is the tenth run's database of the RTL of `b15ff4b` with the mend of the `HOST_OWN`
  write added as a functional ECO (`LAYOUT_RTL_COMMIT` in `flow/flow.mk`). A whole `make signoff` from a
  clean clone builds it the same way, and needs the repository's history, since it takes that RTL from
  git. No run has laid out the current RTL from synthesis. The mend's first layout took the slew misses
  at ss from 94 to 153, on the register outputs that it had routed again; the taps of `29c0aa4` left
  none of its own (`runs/release.rst`).
- `+test=handload` lands the `HOST_OWN` write 4 to 147 `clk` cycles after the solver's swap request. It
  does not reach a write in the very cycle of the request, a write that clears the bit or sets it for
  another channel while a swap waits, or one that keeps the bit set while a host `SWAP` waits, and the
  longest wait it sees is 119 of the 136 cycles that the interface description allows. The testbench
  starts `cfg_clk` at one fixed phase; a copy of it with the phase swept over twelve steps of one `clk`
  period passed the run on the mended RTL and failed the same four loads before the mend, once, outside
  CI.
- `make signoff` runs the base's sign-off and the late change's side by side. At `29c0aa4` the
  machine's out-of-memory killer stopped the late change's (one process at 13.7 GB), which then ran
  again alone; on this 47 GB machine the two can exceed the memory.
- The noise run's second segment (`5d805fc`) has not been simulated on the final netlist of either
  level: this machine holds no final database, and a layout takes about eight hours. Its gate
  simulation on the synthesized netlist of the current RTL passed from three random starts and from all
  ones; the final netlists passed the runs as they stood at `29c0aa4`.
- The sign-off command takes twelve bench entries at most, so `+test=classes` and `+test=flags` share
  one entry (`+test=classes,flags`), run in turn with a reset between them.
- The cell count is about twice the plan's 38,000, while the area is close to the plan
  (`runs/trial_synthesis.rst`).
- One mutant survives in CI: the reset of the single lane's two-stage phase delay in the energy engine
  (`rtl/dpp_energy.sv`, `marker_phase`). The stage is overwritten from `fetch_phase` two cycles after a
  reset, before any operand it selects is marked valid, so no test can see it.
- The four-state check cannot see an unknown clock-gate enable; the sign-off command's gate simulation
  from random and all-ones starts passes.
- Power-up requires `rst_n` to stay low until `cfg_rst_n` has acted (interface description, Resets).
- The event output has one clock gate per FIFO row (16 beyond the plan's list), because the flow keeps
  enable flops out of synthesis.
- Timing-driven global placement is on by default since commit `7fbb6fd` (16 minutes in the tenth
  run); CI's short flow places plainly.
- The release clone lies outside the project's folder, so the sign-off runs there found no locked
  limits to compare (`lock` not applicable); `make test` compares them at every landing.


## After the release

The closure trials after the release (`runs/closure.rst`) traced the routed clock skew and tried fixes
on copies of the release databases. Commit `5018818` made these settings the flow's defaults, and the
second full run used them all:

| Setting | What it does | Result |
|---|---|---|
| `ROUTE_CRITICAL_NETS=10`, `ROUTE_RESISTANCE_AWARE=1` | slack-aware fifty-round global route | trial: setup after the antenna stage -2.523 to -1.034 ns (`flow_c2`); second run: -2.719 ns there, the detour above |
| `ROUTE_KEEP_CLOCK_GUIDES=1` | puts the upper clock nets' guides back after every antenna repair | second run: clk skew after the antenna stage 0.748 ns (1.167 in release 1.0), 1.114 ns after the repair stage |
| `REPAIR_DESIGN=1` | `repair_design` after the trees, 20% margins | routed slew misses 4,711 to 4,006, capacitance 28 to 22 |
| `ROUTE_ANTENNA_ROUTES=fifty` | diodes on the fifty-round routes before detailed routing | every detailed route of the second run ended with 0 violations |
| `CTS_MOVE_OFF_MACROS=1` | tree cells on an SRAM, and leaf buffers over 150 um from their registers, go to their loads' centre | the leaf net shorted to an SRAM that had stopped two runs routed clean; worst clock slew 840 to 628 ps |

`ROUTE_REPAIR_CLOCKS=open` stays off (routing only the open nets again left 74 open, `flow_t5`).
`ROUTE_ECO`, the timing ECO on the routed database (`flow/route_eco.tcl`) followed by a reroute of the
upper clock nets that its detailed route leaves open, is on by default since commit `d73aa53`; the third
full run used it and reached the ECO trial's database byte for byte. Its route check was seen to fail on
a one-round route (`runs/closure.rst`). The clock trial's settings (`CTS_MOVE_OFF_MACROS=2`,
`CTS_LEAF_SPAN`, `CTS_PORT_WINDOW`, `CTS_HUB_PARTS`) are the defaults since commit `52320a2`, and the
fourth full run used them, with leaves split from 200 um. `ROUTE_ECO_ROUNDS=2`, a second ECO round on
the first round's rerouted database, is the default since commit `b675a16`, and the fifth full run
closed setup and hold with it. `CTS_MOVE_OFF_MACROS=3` is the default since the record of the trial
`flow_c4`, and `ROUTE_ECO_DETOUR_PITCH=400` (buffers along the detours of the nets that miss a slew or
capacitance limit, in each ECO round) since commit `9fca512`; the trial `flow_d1` used both, and its
sign-off passed clocks and cut the slew misses from 2,436 to 562, and the seventh full run (commit
`de8a56f`) repeated that. `CTS_NET_SLEW=0.35` (splitting the clock nets whose slew misses it on the
tree's global routes) is the default since commit `fd303a3`, and `ROUTE_ECO_ROUNDS=3` with
`ROUTE_ECO_LAST_SETUP_MARGIN=0.15` since commit `e661e05`; the trials `flow_f1` and `flow_g2` used them
(above), and the tenth full run used them. `ROUTE_ECO_ROUTED_DETOURS` (off) and the late change's
`ECO_READY_ROOT_LOADS` and `ECO_READY_MID_PARTS` (off) are options whose trials are recorded in
`runs/closure.rst` and `runs/eco.rst`. The late change's `ECO_READY_DIRECT`, `ECO_READY_ROOT_BUFFER`,
`ECO_READY_CRITICAL=2` and `ECO_READY_REPAIR_MARGIN=0.8` (a `buf_16` behind each logic root of a
rebuilt ready tree, the sinks that lead on to the next tree kept on the root, and a setup repair of the
ready logic alone) are the defaults since commit `313bce3`, from the trials on the tenth run's base
(`runs/eco.rst`).

The project's own open-net check, `scripts/spef_opens.py`, guards the repair stage and the ECO's clock
reroute: it found the upper clock nets that detailed routing leaves open without a router violation.

## Using the repository

The tools the project needs are on the `chip` machine image: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off. The kit is sky130A under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, the open-net check's self-test, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through scan stitching with its checks and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis through detailed placement in `build/flow/` |
| `make flow-backend` | clock trees, repair, global, detailed and antenna routing, repair after routing, fill and GDS, with three rounds of the timing ECO, each followed by a clock reroute (`ROUTE_ECO=0` leaves them out, `ROUTE_ECO_ROUNDS=1` or `2` runs fewer), and the `HOST_OWN` write mend on the last round's database while `LAYOUT_RTL_COMMIT` is set |
| `make signoff` | the flow to GDS, `signoff run` on it and the project's own checks (four-state, scan flush, utilization, clock insertion delay and skew), the late change's what-if, and beside these the late change and its `signoff run`, then the hand-off views of both levels |
| `make eco` / `make eco-signoff` | the late change on a copy of the routed base, and its sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

`make test` is the test command that CI runs. At commit `5d805fc` it took about 10 minutes on this
machine's 15 cores from a fresh clone, with exit 0.

The tenth full run (`runs/release.rst`), at twelve threads: 16 minutes from synthesis to timing-driven
placement, 20 for the trees and repair, 3 hours 45 minutes for the global route stage (two fifty-round
routes), 18 for detailed routing, 13 for the antenna stage, 20 for the repair after routing, and 1 hour
42 minutes for three timing-ECO rounds with their clock reroutes, fill and GDS; 41 minutes for the
base's `signoff run` (12 jobs), 6 minutes for the four-state check, scan flush, project checks and
what-if, 12 minutes for the late change, 37 minutes for its `signoff run` and 17 minutes for the
hand-off views. A whole `make signoff` thus takes about eight hours on this machine; it resumes from
the last finished stage. At `29c0aa4`, from the tenth run's last timing-ECO database: 15 minutes for
the synthesis of `rtl/`, the mend stage, fill and GDS, 35 minutes for the base's `signoff run`, 13 for
the late change and 16 for the hand-off views (`runs/release.rst`). The fifth full run took 3 hours 23
minutes for the flow, its global route 42 minutes on the fifth run's placement. `make signoff` ran
whole in one go at commits `5a86e2f` and `5018818`, at eight threads, in about 4 hours. It exits with
an error, since the clock report fails and the sign-off is not PASS.

`build/` is kept out of the repository. Point it at a cache folder by hand if you want results to
survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its self-test |
| `tb/`, `tests/` | the testbench, the case generator, generated cases and the four-state check |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, the hand-off views, and the project's own checks |
| `eco/` | the late change's scripts and its SDC |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, design review, late change and integration guide |
| `runs/` | the run table, run records and the layout picture |
