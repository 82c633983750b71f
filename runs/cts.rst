Clock trees and repair at one lane, first trial
===============================================

``make flow-repair`` ran the clock-tree and repair drafts (``flow/cts.tcl``, ``flow/repair.tcl``) on the
one-lane placed database of the default plain placement (RTL of commit ``c3589d5``). The SRAMs' clock
pins are taken off the tree before it is built, hung on the register tree's nearest leaves afterwards,
and delayed in rounds until their arrival matches the registers', because each SRAM read has only half a
cycle to its capture register. After the tree the functional SDC is read again with the tree marked
built, so the port budgets count from the measured mean arrival. Timing is at ss_100C_1v60 and
ff_n40C_1v95 with the SRAMs' typical view in both, 5% OCV, and no routing parasitics.

Tool lines (``build/flow/cts.log``, ``build/flow/repair.log``)::

    cts: 49 delay buffers in all
    clock_report: FAIL clk     slow  sinks 10069  insertion 5.729 ns (limit 3.5)  skew 0.514 ns (limit 0.6)  mean 5.458 ns
    clock_report:   SRAM clock pins 20: 5.215 to 5.462 ns, mean -0.091 ns from all sinks
    clock_report: pass clk     fast  sinks 10069  insertion 2.269 ns (limit 3.5)  skew 0.229 ns (limit 0.6)  mean 2.158 ns
    clock_report: pass cfg_clk slow  sinks   123  insertion 1.082 ns (limit 3.5)  skew 0.028 ns (limit 0.6)  mean 1.069 ns
    timing: cts slow setup WNS -0.331 ns, TNS -1.09 ns
    timing: cts slow hold  WNS -0.514 ns, TNS -18.57 ns
    timing: cts fast hold  WNS -0.262 ns, TNS -13.24 ns
    [INFO RSZ-0032] Inserted 425 hold buffers.
    timing: repair slow setup WNS 0.082 ns, TNS 0.00 ns
    timing: repair slow hold  WNS 0.143 ns, TNS 0.00 ns
    timing: repair fast hold  WNS 0.030 ns, TNS 0.00 ns

================= ============ ============ ============ =================== ============
Stage             Setup ss     Hold ss      Hold ff      Insertion ss / ff   Skew ss / ff
================= ============ ============ ============ =================== ============
after the tree    -0.331 ns    -0.514 ns    -0.262 ns    5.73 / 2.27 ns      0.51 / 0.23 ns
after repair      +0.082 ns    +0.143 ns    +0.030 ns    unchanged           unchanged
================= ============ ============ ============ =================== ============

Setup and hold are met at both corners before routing. The clock insertion delay at the slow corner,
5.73 ns, is over the 3.5 ns limit, and that is the finding of this run. The tree spans 10,069 sinks over
the 3.5 by 2.3 mm die from one clock pin at the south edge, and the SRAM pins were then delayed by 49
buffers to match the registers. The next attempt needs a tree that reaches the die's far corners in fewer
levels (a trunk with placed buffers, as the tool notes describe), not a sweep of tree settings.

Not done: global and detailed routing, antenna repair, GDS and the full sign-off on this database.
