Release 1.0 run
===============

The figures of release 1.0 come from one run of the flow that started as ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of commit ``4e384fd`` in ``/var/cache/eulytite-release``, at
eight threads (``FLOW_THREADS=8``), on 2026-12-22. It did not run through in one go. The routing
stages stopped on faults of the tools three times; each time the stage was fixed, and the run went on
from its last saved database at the fixing commit. The stages before the failing one were not run
again, since the fixes did not change their scripts' effect on their databases. The repair after
routing then did not converge in the time left, and the release takes the routed database without it.

Timeline
--------

============== ========== ============================================================================
Part           Commit     What ran, and how it ended
============== ========== ============================================================================
1, 13:13       ``4e384fd`` Synthesis through global routing in 35 minutes; the detailed route converged
                          to 0 violations in 26 rounds and 26 minutes (13:48 to 14:14), and the stage
                          saved it. The antenna repair after it, three iterations in one call, stopped
                          with GRT-0183 (heap underflow) before the stage wrote its database.
2, 14:35       ``f656ef3`` Antenna repair split into a stage of its own, one iteration a round, the clock
                          rule off; it ran on the saved detailed route. Three rounds, each route
                          ending with 0 violations, one net left over the ratio (14:35 to 14:53). The
                          repair after routing was stopped once a trial of it, run beside the release
                          on the same detailed route after one antenna round, had ended without a
                          message after DRT-1010.
3, 15:21       ``0e5d791`` The repair reads the routing stage's SPEF instead of extracting in its own
                          session. Its detailed route stopped in round 2 with DRT-0206 on nine upper
                          clock nets.
4, 15:52       ``7ffdb01`` The clock rule on for the repair's detailed route. Stopped by hand, since
                          the rule came back on only 399 of the 433 nets.
5, 16:06       ``eff927b`` The rule on all 433 nets; DRT-0206 again in round 2, on ten upper clock nets.
6, 16:41       ``2abde2b`` The repair routes all 433 upper clock nets again whole. Its detailed route
                          passed round 2 and stood at 6,963 violations after round 3; round 4 had run
                          18 minutes at 17:28, when the run was stopped there.
7, 17:21       ``4350a48`` ``build/flow_b``: a copy of part 6's databases, with the routed database of
                          part 2 taken as the repaired one. Fill, extraction, GDS and pictures (174 s),
                          then ``flow-signoff``, ``fourstate``, ``scan-flush``, ``project-checks`` and
                          ``whatif`` in one sequence, and ``eco``, ``eco-signoff`` and ``handoff`` in
                          another, both from 17:28, each ``make`` step with ``FLOW_BUILD=build/flow_b``.
============== ========== ============================================================================

The scripts of every stage that the release's databases passed through are those of commit
``4350a48``, except that the global routing stage there also prints the timing of its fifty-round
routes, a line that changes no database.

@@RESULTS@@
