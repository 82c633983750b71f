# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.
The late change `eulytite_dpp_eco` moves the event stream to the north edge and tightens its budgets,
on a copy of the routed base.

![Final layout: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

**Neither level is signed off.** The figures below come from the seventh full run: one `make signoff`
on a clean clone of commit `de8a56f`, at eight threads, with `--record` (`runs/release.rst`, "The
seventh full run"; `runs/signoff.csv`). It ends `SIGNOFF OPEN` on both levels with one group open
each, electrical, listed in `signoff/pending`: `eulytite_dpp` passes 27 groups, clocks (clock slew
145.72 ps at tt, port registers within 0.368 ns) and slack (setup +0.049 ns at ss, hold +0.088 ns at
ff, both modes, every corner) among them, with DRC and LVS clean; `eulytite_dpp_eco` passes 28,
frozen and slack (`evt_ready` +0.191 ns at ss in the trial of the same figures) among them. Slew is
over on 562 pins at ss on the base, 478 of them on the clock's upper nets, and on 596 in the late
change; one SRAM output is over its capacitance limit. The project's clock report fails (insertion
4.594 ns, skew 0.819 ns at ss); the four-state check and the scan flush pass. The run repeated the
trial `flow_d1`'s figures exactly (`runs/release.rst`).

After it, commit `22a9178` added `CTS_NET_SLEW` to the tree stage (off by default): it splits every
clock net whose slew misses the value on the tree's global routes, by cloning its driver or repeating
the trunk. In the trial `flow_f1` (tree stage at 0.35 ns on the same placement) no clock net stayed
over 0.35 ns, and insertion and skew on the fifty-round global routes fell from 4.678/0.557 to
4.229/0.468 ns (`runs/closure.rst`); that trial had not reached sign-off when this was written, and no
whole run has used the option.

## Targets and results

Figures that rest on the SRAMs' typical-only view are estimates. "Seventh run": `make signoff` on a
clean clone of `de8a56f` (`/var/cache/eulytite-rel17`, database `build/flow/final.odb`, sign-off
`build/signoff/full` and `build/signoff/eco` there), whose figures equal those of the trial `flow_d1`
(the flow of `884598d` from the fifth run's placement); "fifth run": `make signoff` on a clean clone
of `b675a16`; "late change": the seventh run's `make eco` and its sign-off; `evt_ready`'s figures are
the trial `eco_d1`'s, which the run repeated in its cell count and electrical figures.

| Target (specification) | Limit | Base, seventh run `de8a56f` (= trial `flow_d1`) | Base, fifth run `b675a16` | Late change, seventh run `de8a56f` | Run |
|---|---|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | pass | same netlist | `make bench-check`, sign-off `bench` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | 9 | held by equivalence | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | 33,306 | held by equivalence | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | same | pass, 2 of 2 items | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | same | | sign-off `coverage` |
| No control output unknown after reset (four-state) | pass | pass | pass (9,397 cycles, 97 records) | | `make fourstate` |
| Scan shift flushes every chain | pass | pass, eight chains, 10,311 of 10,311 scan flops | pass | | `make scan-flush` |
| Planned size | about 38,000 cells | 78,918 cells, buffers and ties aside (sign-off `size`) | same | | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% at RTL freeze; 50.82% in the final layout | 50.74% in the final layout | | `make ci-flow`, `make project-checks` |
| Outline (die bounding box) | 3,562.24 by 2,399.04 um | 3,562.24 by 2,399.04 um | same | same | sign-off `size` |
| Cells added, removed, resized or moved by the late change | at most 1,200 | | | 484 (sign-off's count, diodes aside); 912 with diodes (`scripts/eco_cell_count.tcl`) | sign-off `goals` |
| Routing, antennas | clean | **clean** | **clean** | **clean**; **clean** | sign-off `routing`, `antenna` |
| DRC, LVS | clean | **clean** (0); **clean** | **clean**; **clean** | **clean**; **clean** | sign-off `drc`, `lvs` |
| Setup, routed and extracted, both modes | no negative slack | **+0.049 ns** at ss, none failing | **+0.0045 ns** at ss | **+0.046 ns** at ss, none failing; `evt_ready` +0.191 ns | sign-off `slack` |
| Hold, routed and extracted | no negative slack | **+0.088 ns** at ff, none failing at any corner | **+0.076 ns** at ff | **+0.086 ns** at ff, none failing | sign-off `slack` |
| Late budget: `evt_ready` at 6.7 ns | no negative slack | | | **+0.228 ns** at ss (flow's interface report; -1.171 ns on the base under the late budgets) | `make eco` |
| Clock insertion delay / skew, `clk`, ss | 3.5 ns / 0.6 ns | **4.594** / **0.819 ns** routed (the final stage's report) | 4.683 / 0.932 ns | frozen tree | `scripts/clock_report.tcl` |
| Clock slew at register clock pins, tt | 150 ps | **145.72 ps**, none of 10,311 pins over | 240.71 ps on 4 pins (one leaf) | passes (the frozen tree) | sign-off `clocks` |
| Port registers from the mean clock arrival | 0.5 ns | **0.368 ns** at ss, none over at any corner | 0.496 ns at ss | passes | sign-off `clocks` |
| Slew / capacitance at ss | Liberty and SDC limits | **562** / **1** pins (478 of the slew pins on the clock's upper nets) | 2,436 / 15 | 596 / 1 | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.72% worst rail (13.0 mV) at 153.2 mW, typical corner (estimate) | 0.72% | | sign-off `ir` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL (frozen, with one change after the freeze: `runs/rtl_freeze.rst`), the bit-exact reference model, which now counts the queue slots that decided
pulses hold while they wait for the energy engine, the self-checking testbench with its generated
cases (the hold-off run compares every record one for one with the model), mutants and coverage in CI,
the four-state reset check, the scan shift flush, the SDC of both modes, the flow from synthesis to GDS,
the late change as a scripted stage on a copy of the routed base with its cell count, the open-net
check of extracted parasitics (`scripts/spef_opens.py`, self-test in CI), the hand-off
views of both levels (`make handoff`), and the integration guide (`doc/integration.rst`).

On the base, the sign-off command passes routing, antennas, DRC, LVS, parasitics, equivalence with the
synthesized netlist and the RTL, gate simulation, crossings, placement, macros, the power grid, IR drop,
corners, the SDC audit, constrained paths and exceptions, and in the fifth run setup and hold in both
modes at every corner, whose check failed there only on its stale pending row. In the seventh run and the trial `flow_d1`
(the flow of commit `884598d`) it passes these and clocks in full as well: clock slew at tt 145.72 ps at
worst, none of 10,311 register clock pins over 150 ps, port registers within 0.368 ns at ss. The
detailed route converges to no violation and no open.

Open, each listed in `signoff/pending` with its figure and cause:

- The clock tree's insertion delay and skew: 4.594 ns and 0.819 ns at ss routed in the seventh run and the trial `flow_d1`
  (4.683 and 0.932 ns in the fifth run), against 3.5 and 0.6 ns, after seven trees
  (`runs/cts_trunk.rst`) and the clock trial's settings. The skew grows through the antenna stage and
  the reroute of all upper clock nets, which detailed routing leaves partly open without counting a
  violation (`runs/closure.rst`). Clock slew and the port registers are closed in the trial
  (`CTS_MOVE_OFF_MACROS=3`, 240.71 ps on 4 pins in the fifth run); the seventh full run passes them too.
- Slew on 562 pins and capacitance on 1 at ss in the seventh run and the trial `flow_d1` (2,436 and 15 in the fifth run).
  478 of the pins, antenna diodes included, lie on 19 upper clock nets: the trunk, the hub parts and
  the register roots' branches, each a `clkinv_16` or `clkbuf_16` on 0.7 to 1 pF over 2 to 5 mm,
  which need another level or parallel drivers in the tree stage: `CTS_NET_SLEW` (trial `flow_f1`, above) does this and is not yet routed to sign-off. The rest lie on 27 signal
  nets routed 2.5 to 5 times their half-perimeter; the capacitance miss is an SRAM output
  (`g_memory[1].u_hist_ram.u_macro/dout0[21]`, 30.46 fF against 27.56). The detour buffers of each ECO
  round (`flow/detour_buffers.tcl`, `ROUTE_ECO_DETOUR_PITCH=400`) took the count from 2,436 to 562;
  before them the misses lay on repair buffers' nets routed around the SRAMs, which `repair_design`
  buffers along the pins' Steiner tree without the detour (`runs/closure.rst`).
- The late change on the trial's base: its own ready tree's root net (an `inv_16` driving 16 `buf_8`
  over about 1.3 mm) adds 31 slew pins at ss, up to 0.756 ns, to the base's; the rest of its misses are
  the base's. On the fifth run's base (commit `df59f35`) it missed setup by 0.013 ns on a base path;
  on the trial's base setup passes at +0.046 ns.
- The late change's `[frozen]` exceptions name the base cells that it moves, sizes or deletes. They
  come from the placement and repair stages, which the trial shares with the fifth run, so the list
  held on both bases; a base placed anew may name them otherwise.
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
- Timing-driven global placement is on by default since commit `7fbb6fd` (16 minutes in the fourth run); CI's short flow places plainly.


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
`de8a56f`) repeated that. `CTS_NET_SLEW` (commit `22a9178`) is off by default; only the trial `flow_f1`
has used it.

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
| `make flow-backend` | clock trees, repair, global, detailed and antenna routing, repair after routing, fill and GDS, with two rounds of the timing ECO, each followed by a clock reroute (`ROUTE_ECO=0` leaves them out, `ROUTE_ECO_ROUNDS=1` runs one) |
| `make signoff` | the flow to GDS, `signoff run` on it and the project's own checks (four-state, scan flush, utilization, clock insertion delay and skew), the late change's what-if, the late change and its `signoff run`, and the hand-off views of both levels |
| `make eco` / `make eco-signoff` | the late change on a copy of the routed base, and its sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

`make test` is the test command that CI runs. At commit `0cd4f9e` it took 8.0 minutes on this
machine's 15 cores from a fresh clone, with exit 0.

The fifth full run (`runs/release.rst`) took 3 hours 23 minutes for the flow from synthesis to GDS,
with two ECO rounds, while a six-thread trial shared the machine, 44 minutes for the base's `signoff
run`, 5 minutes for the four-state check, scan flush, project checks and what-if, and 13 minutes for
the late change, at eight threads. The fourth full run took 2 hours 13 minutes for the flow from the repair stage to
GDS (its first clone had placed and built the trees in 24 minutes), 36 minutes for the base's `signoff
run`, 12 minutes for the late change and 38 minutes for its `signoff run`, at eight threads.
`make signoff` ran whole in one go at commit `5a86e2f` (`runs/release.rst`), at eight threads, in
4 hours 2 minutes on a machine that trial runs shared, and at commit `5018818` in 3 hours 45 minutes:
2 hours 30 minutes for the flow to GDS (5 minutes to placement, 12 for the trees and repair, 42 of
global and 33 of detailed routing, 25 for the antenna stage, 29 for the repair stage after routing, 2
for fill and extraction), 35 minutes for the base's `signoff run`, 4 minutes for the four-state
check, scan flush, project checks and what-if, 14 minutes for the late change, and 16 minutes for the
hand-off views; its late change's `signoff run` was killed for want of memory after 5 minutes while
two trial runs shared the machine, and was run again alone. It exits with an error, since the clock
report fails and the sign-off is not PASS.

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
