Clock trunk and hub, five attempts at the insertion-delay limit
===============================================================

The specification allows the `clk` tree 3.5 ns of insertion delay and 0.6 ns of skew. Each attempt
below ran ``flow/cts.tcl`` on a one-lane placed database and was timed at ss_100C_1v60 on global
routes of five congestion rounds, with the 5% OCV of the functional SDC; the figures are the late
arrival of each sink's active edge, as ``scripts/clock_report.tcl`` measures it. SRAM clock pins
count their falling edge. At the fast corner every attempt stays under 2.5 ns.

==== ================================================ ============== ============== ==========
#    Structure                                        Sinks before   After          Skew after
                                                      balancing (ns) balancing (ns) (ns)
==== ================================================ ============== ============== ==========
1    tree builder alone, gates as leaves of the       \-             5.73 (6.11 on  0.51
     register tree (``runs/cts.rst``)                                global routes)
2    inverter trunk to one hub among all 26 gates,    2.90 to 5.93   stopped        \-
     registers behind a buffer on the hub
3    trunk to a hub of 10 gates and one register      2.91 to 4.74   4.33 to 5.24   0.91
     root inverter; clusters of 30 within 100 um,
     buffers up to 600 um apart, weak buffers
     upsized; channels 206 um wide
4    as 3, with two register roots (long leg and      2.55 to 4.14   3.71 to 4.54   0.83
     north band) and the channels free of cells
5    as 4, with the hub split between two inverters   2.83 to 4.14   3.69 to 4.14   0.45
     by the gates' final places, and delay buffers
     sized by load and spread by distance
==== ================================================ ============== ============== ==========

What limits the tree. A sky130 clkbuf_16 takes 0.4 to 0.55 ns a level at the slow corner, and
clkinv_16 about 0.25 to 0.45 ns. The front ends' gated domains hold 1,019 registers each spread over
up to 2.2 mm of the north band, and the ungated registers reach every SRAM edge of the long leg, so
the tree builder needs five or six levels below each gate or root, and loads of 0.4 to 0.55 pF on
some branches that detour round the SRAMs take 0.7 to 0.9 ns a level. The pin-to-gate path costs
about 1.1 ns (port 0.18 ns, trunk inverter 0.45 ns, hub inverter 0.4 ns) and each gate 0.45 ns.

Findings on the way.

- Attempt 2: the one hub inverter drove 1.0 pF, 0.9 to 1.0 ns, and the single register tree had
  seven levels.
- Attempt 3: the tree builder sized some 600 um branches with clkbuf_4 (1.8 ns); these are now
  upsized to clkbuf_16 when their net spans more than 150 um or 17 sinks.
- Attempts 3 and 4: balancing raised the latest sink by 0.4 ns in its first round. A clkbuf_4 in
  front of 30 registers took 0.7 ns, and one in front of three registers spread along a branch
  took 1.2 ns, where 0.25 ns was assumed. Delay buffers are now sized by the group, and sinks more
  than 60 um apart get one each.
- The tree builder moves each clock gate toward its registers, whatever place it is given, so the
  hub is split after the tree is built, between the gates' final places.

After the fifth tree, timing repair at both corners (``flow/repair.tcl``, in the clean-clone run of
commit ``5098581``) met setup at ss with +0.167 ns and hold with +0.179 ns at ss and +0.028 ns at ff,
inserting 181 hold buffers, on global-route parasitics. The tree then measured 4.085 ns of insertion
and 0.413 ns of skew at ss, and 1.691 ns and 0.298 ns at ff. After detailed routing and extraction it
measured 4.657 ns and 1.296 ns at ss (``runs/route.rst``).

Clock gates cloned by region
----------------------------

The second pass placed the cells at a density of 0.40 with keep-outs along the macro edges
(``runs/closure.rst``), which spread every gated domain further. On that placement three structures were compared, at
ss_100C_1v60 on global routes of five congestion rounds:

==== ================================================ ============== ============== ==========
#    Structure                                        Sinks before   After          Skew after
                                                      balancing (ns) balancing (ns) (ns)
==== ================================================ ============== ============== ==========
5    tree 5 as above, on the new placement            2.24 to 5.09   4.65 to 5.14   0.49
6    as 5, each clock gate whose registers spread     2.23 to 4.73   4.29 to 4.83   0.54
     over more than 600 um cloned once for each
     region of 600 um (69 clones, 79 gates on the
     hub)
7    as 6, with 14 buffers on the hub, one for each   2.30 to 5.00   stopped        \-
     region of 700 um of gates
==== ================================================ ============== ============== ==========

Cloning took 0.36 ns off the latest sink before balancing and 0.31 ns after it, so ``flow/cts.tcl``
keeps it. Its latest path shows the next limit (``report_checks -format full_clock_expanded`` on the
repaired database)::

     1    0.049    0.243    0.196    0.196 ^ clk (in)
     4    0.637    0.678    0.531    0.727 v clk_trunk/Y (sky130_fd_sc_hd__clkinv_16)
    40    1.550    1.496    1.522    2.249 ^ clk_hub_east/Y (sky130_fd_sc_hd__clkinv_16)
     1    0.006    0.097    0.874    3.123 ^ clkdelay_218/X (sky130_fd_sc_hd__clkbuf_4)
     1    0.009    0.164    0.333    3.456 ^ u_sol_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
     4    0.140    0.232    0.419    3.875 ^ clkbuf_0_sol_clk/X (sky130_fd_sc_hd__clkbuf_16)
    10    0.191    0.302    0.517    4.392 ^ clkbuf_2_1__f_sol_clk/X (sky130_fd_sc_hd__clkbuf_16)
    17    0.068    0.132    0.408    4.800 ^ clkbuf_leaf_17_sol_clk/X (sky130_fd_sc_hd__clkbuf_16)

Each hub inverter now drives 40 gates spread over half the die, 1.55 pF, mostly wire, in 1.5 ns with
1.5 ns of slew, and the delay buffer behind it takes 0.87 ns from that slew. Attempt 7 put a buffer
level between the hub and the gates to cut that load, and the extra level cost more than the lighter
hub saved. The insertion delay therefore stays above its limit with about 4.8 ns on global routes at
the slow corner. What limits it is the die's size at the slow corner: from the pin at the south edge
to a register in the north band takes at least four levels of 0.4 to 0.55 ns each plus the gate, and
the gated domains are too wide for one hub net.
