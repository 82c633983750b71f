Runs
====

One row per run that decided something. Slack is setup at ss_100C_1v60 unless the column says otherwise.
Area is the standard cells and macros as OpenROAD reports it (``Design area``), taps included. A dash means
that the stage was not reached.

=========================== ========= ========== ======== ========== ======== ===== ============ =======================
Run                         ``LANES`` Stage      WNS (ns) TNS (ns)   Hold     Over- DRC          Area (um²)
                                                                     (ns)     flow
=========================== ========= ========== ======== ========== ======== ===== ============ =======================
``trial_synthesis``         1         synthesis  \-       \-         \-       \-    \-           3,295,020 (cells 543,461)
``trial_synthesis``         2         synthesis  \-       \-         \-       \-    \-           3,337,114 (cells 585,555)
``place`` (timing-driven)   1         placement  +0.473   0.00       \-       \-    \-           3,670,170
``place`` (plain, default)  1         placement  +0.145   0.00       \-       \-    \-           \-
``route probe``             2         global     \-       \-         \-       4,808 \-           \-
                                      route
``cts`` (trees and repair)  1         repair     +0.082   0.00       +0.030   \-    \-           \-
``route_global_first``      1         global     \-       \-         \-       1,880 \-           \-
                                      route
                                      (stopped)
``cts_trunk`` (tree 5)      1         repair     +0.167   0.00       +0.028   \-    \-           3,712,798
``route`` (unbounded)       1         detailed   \-       \-         \-       196   556 after    \-
                                      route                                         15 rounds
                                      (stopped)
``signoff`` (``flow4``)     1         final      -1.019   -4.19      -0.263   196   33,777       3,726,777
``closure`` a (probe)       1         global     -2.19    \-         \-       0     \-           \-
                                      route
                                      (placed)
``release`` (global)        1         global     +0.012   0.00       +0.008   0     \-           \-
                                      route                          (ff)
``release`` (routed)        1         antenna    -2.523   -92.06     -0.190   0     0            \-
``grt_crit`` (probe)        1         global     +0.055   0.00       \-       0     \-           \-
                                      route (50
                                      rounds)
``flow_crit`` (trial)       1         antenna    -1.393   -12.41     -1.784   0     0            \-
``release`` (repair)        1         repair     \-       \-         \-       \-    5,084 after  \-
                                      after                                         8 rounds
                                      routing
                                      (stopped)
``release`` (``flow_b``)    1         final      -2.550   -77.26     -0.313   0     0, DRC and   3,787,636
                                                                     (tt)           LVS clean
``flow_c2`` (trial)         1         antenna    -1.034   -4.47      -0.186   0     0            \-
``flow_t4`` (trial)         1         antenna    -2.602   -85.41     -0.158   0     0            \-
``flow_t4`` (trial)         1         final      -2.194   -79.17     -0.366   0     0            \-
``flow_t5`` (trial)         1         final      -2.350   -80.69     -0.472   0     0, 74 open   \-
                                                                                    nets
``release`` (``5a86e2f``,   1         final      -2.550   -77.26     -0.313   0     0, DRC and   3,787,636
one ``make signoff``)                                                 (tt)           LVS clean
``27609fe`` (one make       1         antenna    \-       \-         \-       0     7 after      \-
signoff, stopped)                     (stopped)                                     round 1
``flow_t6`` (trial, all     1         antenna    \-       \-         \-       0     10 after     \-
settings)                             (stopped)                                     round 2
``5018818`` (second make    1         antenna    -2.719   -93.22     +0.081   0     0            \-
signoff)
``5018818`` (second make    1         final      -2.737   -103.1     -0.221   0     0, DRC and   3,803,597
signoff)                                                             (tt)           LVS clean
``flow_e1`` (ECO on the     1         ECO        \-       \-         \-       \-    11,239 after \-
release database)                     (stopped)                                     4 rounds
``flow_e2`` (ECO on the     1         ECO        -3.442   -64.40     -1.112   \-    0, 98 open   \-
second run's database)                                                              clock nets
``flow_e3`` (ECO and clock  1         final      -2.164   -40.89     -0.033   0     0, DRC and   3,809,198
reroute)                                                             (tt)           LVS clean
``d73aa53`` (third make     1         final      -2.164   -40.89     -0.033   0     0, DRC and   3,809,198
signoff, ECO on)                                                     (tt)           LVS clean
``flow_c3`` (clock trial)   1         final      -3.237   -15.57     -0.069   0     0, DRC and   3,812,245
                                                                     (ff)           LVS clean
``7407a81`` (make           1         placement  -3.929   -31.96     \-       \-    \-           \-
signoff, plain placement,
stopped)
``6825269`` (fourth make    1         fifty-     +0.061   0.00       \-       2     \-           \-
signoff)                              round
                                      global
                                      route
``6825269`` (fourth make    1         final      -0.632   -0.654     -0.037   0     0, DRC and   3,797,546
signoff)                                                             (ff)           LVS clean
``flow_e5`` (second ECO     1         final      +0.005   0.00       +0.076   0     0, DRC and   3,800,978
round, trial)                                                        (ff)           LVS clean
``b675a16`` (fifth make     1         final      +0.005   0.00       +0.076   0     0, DRC and   3,800,978
signoff, two ECO rounds)                                             (ff)           LVS clean
``flow_c4`` (clock trial,   1         repair     -0.361   -0.95      -0.095   \-    \-           \-
dummy loads, stopped)                 after                          (ff)
                                      routing
``9fca512`` (sixth make     1         antenna    \-       \-         \-       \-    \-           \-
signoff, stopped)                     (stopped)
``flow_d1`` (detour         1         final      +0.049   0.00       +0.088   0     0, DRC and   3,806,446
buffers, trial)                                                      (ff)           LVS clean
``de8a56f`` (seventh make   1         final      +0.049   0.00       +0.088   0     0, DRC and   3,806,446
signoff, clean clone)                                                (ff)           LVS clean
``flow_f1`` (clock nets     1         fifty-     +0.046   0.00       +0.009   0     \-           \-
split, trial)                         round                          (ff)
                                      global
                                      route
``flow_f1`` (clock nets     1         final      -0.150   -0.15      +0.088   0     0, DRC and   3,805,760
split, trial)                                                        (ff)           LVS clean
``fd303a3`` (eighth make    1         repair     \-       \-         \-       \-    \-           \-
signoff, stopped)                     after
                                      routing
``flow_g1`` (third ECO      1         final      -0.048   -0.05      +0.097   0     0, DRC and   3,805,974
round, trial)                                                        (ff)           LVS clean
``flow_g2`` (third round,   1         final      +0.166   0.00       +0.098   0     0, DRC and   3,805,994
last-round margin, trial)                                            (ff)           LVS clean
``flow_h1`` (detour halo,   1         final      -0.126   -0.13      +0.091   0     not run      3,807,301
drivers sized up, trial)                                             (ff)
``b15ff4b`` (tenth make     1         fifty-     +0.017   0.00       \-       0     \-           3,771,563
signoff, mended RTL)                  round
                                      global
                                      route
``b15ff4b`` (tenth make     1         final      +0.132   0.00       +0.065   0     0, DRC and   3,807,857
signoff, mended RTL)                                                 (ff)           LVS clean
``592440a`` (tenth run's    1         final      +0.152   0.00       +0.074   0     0, DRC and   3,808,684
database, HOST_OWN                                                   (ff)           LVS clean
write mend, first taps)
``29c0aa4`` (tenth run's    1         final      +0.135   0.00       +0.066   0     0, DRC and   3,809,153
database, HOST_OWN                                                   (ff)           LVS clean
write mend)
=========================== ========= ========== ======== ========== ======== ===== ============ =======================

Records:

- ``trial_synthesis.rst``: cell counts at both lane counts and the choice of ``LANES``.
- ``place.rst``: placement of the one-lane trial netlist on the designed floorplan, with the named
  trigger-hop and SRAM read paths.
- ``cts.rst``: the first clock trees and repair at one lane; setup and hold met before routing, insertion
  delay 5.73 ns at the slow corner against 3.5 ns.
- ``place.png``: the placed layout of the timing-driven run, drawn by ``scripts/layout_picture.py``
  from ``build/flow_l1/place.odb``.
- ``route_global_first.rst``: global routing on the first floorplan, its overflow in the middle channel,
  and the widened, cell-free channels that followed.
- ``cts_trunk.rst``: five clock-tree structures against the insertion-delay limit.
- ``route.rst``: global and detailed routing of the first full pass, the router's rounds, and the
  antenna repair's second route.
- ``signoff.rst``: the first whole sign-off run, its verdict and every miss.
- ``whatif.rst``: the late change's budgets and pin move, timed on the routed base.
- ``rtl_freeze.rst``: the RTL freeze.
- ``signoff.csv``: the main figures of the sign-off run, written by ``signoff run --record``.
- ``closure.rst``: the closure pass: keep-outs and placement density, clock routes, routing and
  antennas of the release run, where its setup and clock skew went, the faults met in the repair
  after routing, and the trials after the release (``flow_c2``, ``flow_t4``, ``flow_t5``, the run of
  commit ``27609fe`` and ``flow_t6``).
- ``release.rst``: the release 1.0 run, one ``make signoff`` on a clean clone of commit ``5a86e2f``,
  its steps and times, and its results for both levels.
- ``eco.rst``: the late change on the release's base, with cell count, moved pins and interface timing.
- ``handoff.rst``: the hand-off views of both levels.
- ``closure.rst`` also has the second full run (commit ``5018818``) stage by stage, where its setup goes,
  and the timing ECO on the routed database (``flow_e1``, ``flow_e2``, ``flow_e3``).
- ``closure.rst`` also has the causes of the clock slew, port-register and slew misses, and the clock
  trial ``flow_c3``; ``release.rst`` the third full run (commit ``d73aa53``).
- ``closure.rst`` and ``release.rst`` also have the fourth full run (commits ``7fbb6fd`` and
  ``6825269``) and the second ECO round ``flow_e5``; ``rtl_freeze.rst`` the one RTL change after the
  freeze.
- ``final_clock_trial.png``: the final layout of the clock trial ``flow_c3``, drawn by
  ``scripts/layout_picture.py`` from ``build/flow_c3/final.def``.
- ``closure.rst`` and ``release.rst`` also have the fifth full run (commit ``b675a16``), where its slew
  misses and its clock-slew leaf come from, and the clock trial ``flow_c4``; ``eco.rst`` the late
  change with its ready logic rebuilt (commit ``df59f35``).
- ``final_trial_d1.png``: the final layout of the trial ``flow_d1`` (the detour buffers and
  ``CTS_MOVE_OFF_MACROS=3`` on the fifth run's placement), drawn by ``scripts/layout_picture.py`` from
  ``build/flow_d1/final.def``; ``closure.rst`` has the trial and its sign-off, ``release.rst`` the
  stopped sixth full run.
- ``final.png`` and ``place.png``: the final and placed layouts of the seventh full run (commit
  ``de8a56f``), drawn by ``scripts/layout_picture.py`` from its ``build/flow/final.def``; the same
  layout as the trial ``flow_d1``'s. Before it, ``final.png`` held the fifth, fourth, third and second
  full runs' and the release run's final layouts in turn (``runs/release.rst``).
- ``release.rst`` also has the seventh full run (commit ``de8a56f``); ``closure.rst`` the trial
  ``flow_f1`` (clock nets split by their slew) and ``eco.rst`` the trials ``eco_f1`` and ``eco_f2``.
- ``closure.rst`` also has the trial ``flow_f1`` routed and signed off and the third ECO round
  (``flow_g1`` to ``flow_g3``); ``eco.rst`` the trial ``eco_g1`` (a level of mid buffers) and the late
  change on ``flow_g2``'s base; ``release.rst`` the stopped eighth full run (commit ``fd303a3``).
- ``final_trial_g2.png``: the final layout of the trial ``flow_g2``, drawn by
  ``scripts/layout_picture.py`` from ``build/flow_g2/final.def``.
- ``closure.rst`` also has a probe of routing ``flow_g2``'s detoured nets again alone, and the trial
  ``flow_h1`` (detour buffers kept 25 um off the macros, drivers sized up on extracted parasitics).
- ``rtl_freeze.rst`` also has the second RTL change after the freeze (commit ``b15ff4b``, the register
  port after a dropped request and the solver on a host-owned channel) and the testbench runs that fail
  before it; ``release.rst`` the ninth full run, lost with its machine, and the tenth, on that RTL.
- ``final.png`` and ``place.png`` now hold the final and placed layouts of the tenth full run (the RTL
  of ``b15ff4b``), drawn by ``scripts/layout_picture.py`` from its ``build/flow/final.def`` and
  ``build/flow/place.odb``; ``release.rst`` has that run to its end and ``eco.rst`` the late change's
  trials on its base (``eco_t1`` to ``eco_t14``). The final row's figures are the sign-off command's.
- ``rtl_freeze.rst`` also has the third RTL change after the freeze (commits ``53bacf7`` and
  ``592440a``, the ``HOST_OWN`` write that waits for the channel's swaps) and the testbench run that
  fails before it; ``release.rst`` the mend's two layouts on the tenth run's database (``592440a`` and
  ``29c0aa4``). ``final.png`` now holds the final layout at ``29c0aa4``. The last two rows' figures are
  the sign-off command's.
