Design review
=============

The plan of Eulytite-DPP was read against the block implementation specification, one kind of failure
at a time: ordinary operation, limits and mode changes, and the budgets. Each fault below was shown with a
concrete failing case, and the plan was changed before design work started. A second reading of the plan
later added R11 to R14. The last column names the testbench run (``+test=NAME``), flow run or check that
covers the fault, or says that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first trigger split had ten registers in series, so a sample driven after edge k reached
       ``fast_trig`` after edge k + 10. The late change freezes the latency.
     - high
     - Nine registers with one transport register. The count is pin to pin.
     - ``+test=workload`` prints ``FIGURE trigger_latency`` (9), held to 9 by the sign-off goal. The
       placed timing report names both cross-die hops (``runs/place.rst``, over 10 ns of slack each).
       On the routed and extracted release database (``runs/release.rst``, ``reports/final_timing.rpt``)
       the front-end-to-transport hops have +9.36 to +10.93 ns at ss and the transport-to-output hops
       +7.74 to +9.40 ns; the worst SRAM half-cycle read, ``g_memory[1].u_hist_ram`` into
       ``p0_rdata[30]_reg``, has +4.04 ns.
   * - R2
     - With ``evt_ready`` registered at the pin in front of flopped outputs, each record is presented
       again after it is taken, or one is lost when ready drops.
     - high
     - ``evt_ready`` drives the output load enable and the FIFO pop in the same cycle and is timed to
       4.7 ns, and to 6.7 ns for the late change.
     - ``+test=ready`` (random ready, every record once and in order). The ``evt_ready`` paths are
       constrained at 4.7 ns in the functional SDC. The what-if on the routed base with the pins moved
       north and 6.7 ns budgets (``runs/whatif.rst``) shows ``evt_ready`` 2.3 ns short over 2.4 mm of
       unbuffered wire, so the late change buffers that route and rebuilds the ready logic's buffer
       trees; on the tenth full run's base with the ``HOST_OWN`` write mend ``evt_ready`` then meets
       6.7 ns by 0.273 ns at ss, routed (``runs/release.rst``), and by 0.269 ns on that base before the
       mend (``runs/eco.rst``).
   * - R3
     - One multiplier needs about 9,400 cycles for 128 lags of a record, but the ring overwrites the
       record 3,584 cycles after it ends, so newer samples, possibly pulses, enter the noise estimate.
     - high
     - One band of 16 lags from each 255-sample pulse-free record, bands rotating over eight records,
       2,560 cycles a record, and a record that would be overwritten first is dropped.
     - ``+test=noise`` compares the autocorrelation memory with the model, with a pulse right after a
       pulse-free record, and again after one channel has averaged each band over two or three
       records.
   * - R4
     - Unknown or constant autocorrelation at start-up makes the solver divide by zero or by a negative
       error and swap in meaningless weights.
     - high
     - Record counts per band in flip-flops, the first record of a band written rather than averaged, a
       minimum count before a solve, the error-floor and reflection checks with abandon, and energy 0
       for unweighted records.
     - ``+test=abandon`` (constant-code channel, abandoned solve), ``+test=solver`` (each abandon
       check) and ``+test=noise`` (each band's first record written, the later ones averaged). The
       sign-off command's gate simulation passes all twelve runs on the synthesized netlist of the
       current RTL from three random starts and from all ones; on the final netlist it passed them at
       commit ``29c0aa4``, before ``+test=noise`` took its second segment (``runs/release.rst``).
   * - R5
     - A clock gate whose enable resets to off keeps the flops behind it from seeing the synchronous
       reset, so ``evt_valid`` and ``fast_trig`` can stay unknown.
     - high
     - Every gate's enable is forced on while its domain's synchronized reset is active, and the reset
       lasts at least two edges.
     - The four-state simulation (``make fourstate``) passes from unknown state and through each reset
       alone. It cannot see an unknown gate enable, because the simulator treats a change from 0 to
       unknown on a clock as an edge. The gate simulation from random and all-ones starts passes
       (``runs/signoff.rst``).
   * - R6
     - A ``cfg_rst_n`` pulse in mid-write followed by a read lets the old acknowledge answer the new read.
       A ``clk`` reset just after an acknowledge leaves a runt that the ``cfg_clk`` side may catch.
     - medium
     - The ``clk`` side acts on a rising request only, finishes what it started and acknowledges only while
       the request is high. The ``cfg_clk`` side raises a new request only with the acknowledge low and
       after the four flush cycles that follow every fall of its request, and registers the acknowledge
       only while ``cfg_req`` is high at the pin.
     - ``+test=clk_reset``, and ``+test=cfg_reset`` (resets at each phase, and 144 requests dropped 2 to
       7 cycles after they rise, each followed at once by a checked access).
   * - R7
     - After a long ``evt_ready`` hold-off, queued jobs compute energies over overwritten history without
       a flag.
     - medium
     - Each job's window is checked against the write pointer at job start. Stale jobs and pulses that
       find the queue full are dropped and counted.
     - ``+test=holdoff``: ``evt_ready`` low for 10,500 cycles, and two bursts of seven channel-0 pulses
       inside the decision window, one under a hold-off, so that decided pulses hold their queue slots
       while they wait for the engine. Every record is compared one for one with the reference model,
       which counts those slots as the specification states, and the lost-record count exactly
       (``make bench-check``).
   * - R8
     - The north band cannot hold the autocorrelation and scratch memories beside a 100 um corridor as
       first drawn.
     - medium
     - Memories at about 1,250 and 1,993 um from the core's west edge, front ends further west, and a
       corridor of about 130 um.
     - ``flow/floorplan.tcl`` places the memories at 1,273 and 2,016 um with a soft blockage over the
       corridor, and ``scripts/check_floorplan.tcl`` holds positions, keep-outs and the corridor in CI.
       The what-if of the late change on the routed base moved the stream pins above the corridor
       (``runs/whatif.rst``), and the late change does so (``eco/eco_place.tcl``); on the tenth full
       run's base, before and after the ``HOST_OWN`` write mend, its sign-off passes routing, DRC, LVS
       and slack (``runs/release.rst``).
   * - R9
     - The unit estimates summed to 40,900 cells with two lanes and 35,700 with one, and the outline was
       sized for neither.
     - medium
     - ``LANES`` is set at the first synthesis to the value nearest 38,000 cells, and the outline is sized
       for it at 46%.
     - ``runs/trial_synthesis.rst``: 77,803 logic cells at one lane and 83,755 at two, so ``LANES`` = 1.
   * - R10
     - A pulse shortly after reset makes the scheduler choose a window that reaches back into history from
       before the reset.
     - medium
     - The start of a channel counts as a neighbouring pulse.
     - ``+test=clk_reset`` (pulse right after the restart).
   * - R11
     - A leakage step moves the resting level above the threshold faster than the baseline follows. The
       channel then detects forever, the baseline stays frozen, and no further pulse or pulse-free record
       is found. The same happens at start-up when baseline and rms start at zero.
     - high
     - The trackers freeze for at most ``FREEZE`` detected samples in a row, then track again. Detection
       stays off for ``SETTLE`` samples after a channel starts.
     - ``+test=baseline`` (leakage step and start-up offset, compared with the model).
   * - R12
     - After a ``clk``-only reset, the cleared acknowledge and the still-high request make the port repeat
       the access, and a stale acknowledge reaches the host on its next read.
     - high
     - The edge detector resets to 0, and ``cfg_ack`` stays high until ``cfg_req`` has fallen and the
       internal request has been low for four ``cfg_clk`` cycles.
     - ``+test=clk_reset``.
   * - R13
     - The host and the solver can both write the inactive weight bank of one class, so a mixed set goes
       live.
     - high
     - A host-ownership bit per channel. While it is set the solver neither writes nor swaps that
       channel, even in a weight pass under way, and host weight writes land only in the inactive bank.
       Without it, host writes are refused. A swap that the solver requested just before the bit was set
       and that waits for a running job is carried out before the ``HOST_OWN`` write is acknowledged, so
       the host never reads a select that changes under it.
     - ``+test=registers`` (ownership rules), ``+test=solver`` (hand loads whose ``HOST_OWN`` write
       lands 150 to 20 cycles before a class-7 solve would swap), and ``+test=handload`` (hand loads
       whose ``HOST_OWN`` write lands in the first 150 cycles after the swap request, with class-7 jobs
       running, ``BANK_SELECT`` read at once after the acknowledge).
   * - R14
     - The veto pin had a budget but no defined effect, so front end, scheduler, model and chip logic could
       each read it differently.
     - medium
     - The scheduler takes veto. A pulse whose trigger start lies ``VETO_LOW`` to ``VETO_HIGH`` samples
       before a veto sample is flagged. Veto masks neither detection nor ``fast_trig`` and drops no record.
     - ``+test=flags``.
