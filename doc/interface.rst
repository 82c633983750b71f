Eulytite-DPP interface
======================

This page describes what you see at the ports and registers of ``eulytite_dpp``. The function behind them,
to the bit, is given in the block specification.

Ports
-----

Every input except ``evt_ready`` is registered at the pin, and every output comes straight from a
flip-flop.

================ ===== ==== ======= ========= ==========================================================
Port             Dir   Bits Side    Clock     Function
================ ===== ==== ======= ========= ==========================================================
``clk``          in    1    south             75 MHz sample clock, shared with the ADCs
``rst_n``        in    1    south             reset of the ``clk`` domain, active low, asynchronous
``cfg_clk``      in    1    south             20 MHz register-port clock, asynchronous to ``clk``
``cfg_rst_n``    in    1    south             reset of the ``cfg_clk`` domain, active low, asynchronous
``adc_data``     in    56   west    clk       channel c in bits 14c + 13 to 14c, unsigned code
``adc_or``       in    4    west    clk       over-range bit of channel c
``cfg_req``      in    1    south   cfg_clk   register request
``cfg_we``       in    1    south   cfg_clk   1 for a write
``cfg_addr``     in    8    south   cfg_clk   word address
``cfg_wdata``    in    32   south   cfg_clk   write data
``cfg_ack``      out   1    south   cfg_clk   acknowledge
``cfg_rdata``    out   32   south   cfg_clk   read data, valid while ``cfg_ack`` is 1 after a read
``evt_data``     out   64   east    clk       record
``evt_valid``    out   1    east    clk       record valid
``evt_ready``    in    1    east    clk       receiver ready
``fast_trig``    out   4    east    clk       merged detection of channel c
``veto``         in    1    east    clk       coincidence veto
``scan_en``      in    1    south   both      scan shift enable, 0 in functional mode
``scan_in``      in    8    south   both      scan chain inputs
``scan_out``     out   8    south   both      scan chain outputs
================ ===== ==== ======= ========= ==========================================================

Timing budgets count from the mean clock arrival at the block's registers. Inputs: ADC bus 5.3 ns,
``veto`` 6.0 ns, ``evt_ready`` 4.7 ns, register port 22 ns. Outputs: ``fast_trig`` 6.0 ns, event stream
4.7 ns, register port 22 ns. In scan shift both clocks run at 25 MHz and every scan pin has 10 ns.

Event stream
------------

A record is taken in every cycle in which ``evt_valid`` and ``evt_ready`` are both 1 at the rising edge
of ``clk``. ``evt_data`` holds still while ``evt_valid`` is 1 and ``evt_ready`` is 0. ``evt_ready`` may
change in any cycle and may stay low for any time. While it is low, records wait in a 16-deep FIFO and in
the engines, and once the channel's queue is full, new pulses are dropped and counted in ``LOST``. A pulse
whose history has been overwritten by the time its energy starts is dropped and counted in the same way.
Every record that leaves is correct, and no record leaves twice.

Records of one channel leave in the order of their pulses. Records of different channels are merged
round robin, and their order is otherwise free. The record format is given in the block specification.

``fast_trig[c]`` is 1 while channel c's merged detection is active, nine ``clk`` edges after the ADC
sample that caused it. Veto does not change it.

Register port
-------------

The port is a four-phase handshake in ``cfg_clk``.

1. You drive ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raise ``cfg_req``. Hold all of them until
   ``cfg_ack`` rises.
2. The block raises ``cfg_ack``. On a read, ``cfg_rdata`` is valid from the same edge until ``cfg_ack``
   falls.
3. You drop ``cfg_req``.
4. The block drops ``cfg_ack``. Wait for it before the next request.

An access takes about 12 ``cfg_clk`` cycles, because the request and the acknowledge each cross two
synchronizers and the block holds ``cfg_ack`` for four ``cfg_clk`` cycles after the request falls. A
memory-window access can take longer, because it waits for a free cycle on the memory's port.

Registers
---------

The register map, field layout and reset values are given in the block specification's Registers
section. Software writes the configuration before it enables a channel and leaves it alone while the
channel runs. A changed configuration takes effect at an unspecified cycle.

To load weights by hand, set the channel's ``HOST_OWN`` bit, write the class's words into its inactive bank
through ``MEM_ADDR`` and ``MEM_DATA``, then write ``SWAP`` with the channel and class. To let the solver
refresh a channel, clear ``HOST_OWN`` and set ``SOLVER_AUTO``, or write ``SOLVE``.

Where requests meet
-------------------

=================================================== ==================================================
Case                                                Outcome
=================================================== ==================================================
Two engines finish in one cycle                     Both results are kept. The round-robin merge takes
                                                    one a cycle, and the order between channels is free.
A register write while the datapath updates it      ``LOST``: the write clears the counter, and a record
                                                    lost in the same cycle is counted after the clear.
                                                    ``STATUS.ABANDONED``: a set from the solver in the
                                                    same cycle as a write of 1 stays set.
Host weight write while the solver writes weights   Cannot happen: the solver does not write a channel
                                                    the host owns, and the host cannot write one it
                                                    does not own (the write is ignored).
Host weight write to the active bank                Ignored, so a set is never changed under use.
Swap request during an energy of the same class     Waits until that energy ends.
Two swap requests of one class before it applies    Each flips the select bit once.
``SOLVE`` while the solver is busy                  Waits until the solver is idle. Ignored if the host
                                                    owns the channel.
Window access to a busy memory port                 Waits until the port is free, then acknowledges.
Access in the first cycle after a ``clk`` reset     Carried out once the synchronizer passes it. Before
                                                    the reset ends nothing is acknowledged.
Access in the first cycle after a ``cfg_clk`` reset Carried out normally. The access cut by the reset
                                                    is finished in the ``clk`` domain but never
                                                    acknowledged, so no stale acknowledge or data
                                                    reaches the new access.
Request still held high when a ``clk`` reset ends   The access is carried out again, once.
Write cut by a reset of either domain               May or may not land.
Records at the moment of a ``clk`` reset            Lost. ``evt_valid`` is 0 during the reset.
=================================================== ==================================================

Resets
------

=================== ==================================================================================
Reset               Effect
=================== ==================================================================================
``rst_n`` alone     Clears the ``clk`` domain: registers to reset values, channels disabled, queues,
                    FIFO and counters empty, sample index restarted. The register port gives no
                    acknowledge until it ends. The ``cfg_clk`` side keeps running.
``cfg_rst_n`` alone Clears the port's ``cfg_clk`` side: ``cfg_ack`` 0, no internal request. The
                    ``clk`` domain keeps processing and keeps its registers.
Both                Both of the above. Memories keep their contents.
=================== ==================================================================================

Both resets pass a two-flop synchronizer in their own domain and are held for at least two edges. A
channel's weights are unweighted after a ``clk`` reset until a set is swapped in, because the loaded bits
are cleared even though the memories keep their contents.
