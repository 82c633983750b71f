Eulytite-DPP interface
======================

This page describes what you see at the ports and registers of ``eulytite_dpp``. The function behind them,
to the bit, is given in the block specification.

Ports
-----

Every input except ``evt_ready`` is registered at the pin, and every output comes straight from a
flip-flop. Besides its pin register, ``cfg_req`` also reaches the register port's acknowledge register
and read-data capture enable through a gate from the pin.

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

With ``clk`` at 75 MHz, ``cfg_ack`` rises 5 or 6 ``cfg_clk`` cycles after ``cfg_req`` rises, depending on
the phase of the two clocks, because the request and the acknowledge each cross two synchronizers. If you
drop ``cfg_req`` in the cycle after ``cfg_ack`` rises, ``cfg_ack`` falls 12 or 13 cycles after ``cfg_req``
rose. A memory-window access can take longer, because it waits for a free cycle on the memory's port. A
``SOLVE`` write while an earlier command still waits for the solver is acknowledged only once the solver
has taken the earlier one. A ``CTRL`` write that leaves a channel's ``HOST_OWN`` bit set is acknowledged
only once no swap of that channel waits for a running job of its class or is being requested by the
solver, up to 136 ``clk`` cycles later than usual with one lane.

Inside, the ``cfg_clk`` side registers the pins, holds address and data, and raises an internal request
only while the synchronized acknowledge is low. The ``clk`` side acts only on a rising synchronized
request, finishes any access that it has started, and acknowledges only while the request is still high.
The ``cfg_clk`` side raises ``cfg_ack`` only while ``cfg_req`` is still high at the pin. Every fall of the
internal request, whether or not the access was acknowledged, is followed by four ``cfg_clk`` cycles in
which both synchronizers are flushed and no new access starts. An acknowledge stays high until these
four cycles have passed.

If you drop ``cfg_req`` before ``cfg_ack`` rises, an acknowledge that the block registered at the edge at
which you dropped it (``cfg_req`` still high at that edge and dropped just after) still shows in the next
cycle. That acknowledge belongs to the dropped access, carries its read data on a read, and falls as any
other does. No other acknowledge comes for the dropped access. If ``cfg_ack`` is low at the first edge
after the drop, you may raise the next request at once. It is acknowledged up to four cycles later than
usual, because the port flushes its synchronizers first. A dropped write may or may not land.

Registers
---------

All registers are 32 bits wide at word addresses. Unlisted addresses read 0 and ignore writes. Bits that
no field names read 0 and ignore writes.

======= ============= ==== ==========================================================================
Address Name          Type Fields
======= ============= ==== ==========================================================================
0x00    ID            RO   0x4544_5050
0x01    CTRL          RW   3:0 CHANNEL_ENABLE, 4 NOISE_ENABLE, 5 SOLVER_AUTO, 11:8 HOST_OWN
0x02    FILTER        RW   3:0 S1, 7:4 S2, 11:8 BASE_SHIFT, 15:12 VAR_SHIFT, 18:16 DETECT_ENABLE
0x03    MULT          RW   5:0 MULT_0, 13:8 MULT_1, 21:16 MULT_2
0x04    SETTLE        RW   15:0 SETTLE
0x05    FREEZE        RW   15:0 FREEZE
0x06    VETO          RW   7:0 VETO_LOW, 15:8 VETO_HIGH
0x07    NOISE         RW   3:0 AVERAGE_SHIFT, 7:4 MIN_RECORDS, 11:8 FLOOR_SHIFT
0x08    SOLVE         WO   1:0 channel, 4:2 class: starts one solve, reads 0
0x09    STATUS        RO   3:0 ABANDONED (write 1 to clear), 4 solver busy, 5 noise tracker busy
0x0A    SWAP          WO   1:0 channel, 4:2 class: swaps a host-owned channel's class, reads 0
0x0B    BANK_SELECT   RO   bit 8c + q: select bit of channel c, class q
0x0C    BANK_LOADED   RO   bit 8c + q: loaded bit of channel c, class q
0x0D    SOLVE_CYCLES  RO   cycles from solver start to swap of the last class solved
0x0E    SAMPLE_INDEX  RO   27:0 current sample index
0x10+c  LOST          RW   15:0 lost records of channel c, saturating; a write clears it (a record
                           lost in the same cycle is counted after the clear)
0x14+c  BAND_COUNT    RO   4 bits per band b at bits 4b+3:4b, record counts of channel c
0x18    MEM_ADDR      RW   8:0 word address, 19:16 memory
0x19    MEM_DATA      RW   reads or writes the addressed word, then increments MEM_ADDR
======= ============= ==== ==========================================================================

Reset values: ``FILTER`` 0x0007_6800 (BASE_SHIFT 8, VAR_SHIFT 6, all three filters on), ``MULT``
0x0014_1414 (5.0 for each filter), ``SETTLE`` 4,096, ``FREEZE`` 2,048, ``VETO`` 0x2809 (9 to 40),
``NOISE`` 0x0A23 (AVERAGE_SHIFT 3, MIN_RECORDS 2, FLOOR_SHIFT 10). All others reset to 0.

The memory window reaches every memory. ``MEM_ADDR`` bits 19:16 select history of channel c (c), weights of
channel c (4 + c), autocorrelation (8) or scratch (9). Each ``MEM_DATA`` access, refused ones included,
increments bits 8:0 of ``MEM_ADDR`` and wraps from 511 to 0. The select never changes by itself.

=============== ============================================ =================================================
Memory          Reads                                        Writes
=============== ============================================ =================================================
history         any word, in a cycle left free by the        ignored
                channel's front end and the noise tracker
weights         any word, in a cycle in which the solver     only while the host owns the channel, and only to
                writes no weights                            a word of the inactive bank of its class (words
                                                             ``256 * bank + offset`` and up); others ignored
autocorrelation any word                                     land at once (see below)
scratch         any word, bit 8 ignored                      ignored
selects 10 - 15 read 0                                       ignored
=============== ============================================ =================================================

A window access waits for a cycle in which the memory's own users leave the port free, then acknowledges.
An ignored write is acknowledged at once. Write the autocorrelation memory only while ``NOISE_ENABLE`` is
0 and the noise tracker is idle: a host write that falls between the tracker's read and write of the same
word is lost, and a read of the word that the tracker writes in that same cycle returns undefined data.

Software writes the configuration before it enables a channel and leaves it alone while the
channel runs. A changed configuration takes effect at an unspecified cycle.

To load weights by hand, set the channel's ``HOST_OWN`` bit, read ``BANK_SELECT``, write the class's words
into its inactive bank through ``MEM_ADDR`` and ``MEM_DATA``, then write ``SWAP`` with the channel and
class. From the moment ``HOST_OWN`` is set, the solver writes no weight and requests no swap for the
channel, a weight pass already under way included. A swap that the solver requested before then and
that still waits for a running job of its class is carried out before the ``HOST_OWN`` write is
acknowledged, so ``BANK_SELECT`` read at any time after the acknowledge shows the select that stands
until your ``SWAP``, and your set is the active one after it. To let the solver refresh a channel, clear
``HOST_OWN`` and set ``SOLVER_AUTO``, or write ``SOLVE``.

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
Host weight write while the solver writes weights   Cannot happen. The solver writes no weight of a
                                                    channel while the host owns it, and the host
                                                    cannot write one that it does not own (the write
                                                    is ignored).
Host weight write to the active bank                Ignored, so a set is never changed under use.
Swap in the cycle a job of its class starts         The job uses the new bank.
Swap request during an energy of the same class     Waits until that energy ends.
``HOST_OWN`` set while a swap of the channel waits  The swap applies when its energy ends, and the
                                                    ``CTRL`` write is acknowledged after it.
Two swap requests of one class before it applies    The select bit flips once.
``SOLVE`` while the solver is busy                  Waits until the solver is idle. Ignored if the host
                                                    owns the channel when the solver takes it.
Window access to a busy memory port                 Waits until the port is free, then acknowledges.
Access in the first cycle after a ``clk`` reset     Carried out once the synchronizer passes it.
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
                    FIFO and counters empty, sample index restarted. Until the reset ends, the
                    register port acknowledges no access that the ``clk`` side had not finished when
                    the reset took effect. The acknowledge of one that it had finished can still
                    rise, with its read data, up to four ``cfg_clk`` cycles after ``rst_n`` falls.
                    The ``cfg_clk`` side keeps running.
``cfg_rst_n`` alone Clears the port's ``cfg_clk`` side: ``cfg_ack`` 0, no internal request. The
                    ``clk`` domain keeps processing and keeps its registers.
Both                Both of the above. Memories keep their contents.
=================== ==================================================================================

Both resets pass a two-flop synchronizer in their own domain, so each takes effect two edges after its pin
falls and lasts until two edges after the pin rises. Until a reset has taken effect, the outputs of its
domain, ``cfg_ack`` among them, hold whatever power-up left in their registers. Hold each pin low for at
least two edges of its clock. At power-up, keep ``rst_n`` low until ``cfg_rst_n`` has been low for at least three ``cfg_clk``
edges: the ``clk`` side samples the port's internal request, which holds an unknown value until the
``cfg_clk`` reset has acted. After a ``cfg_clk`` reset, ``cfg_ack`` can still be 1 in the first cycles
after ``cfg_rst_n`` rises, so wait for it to be 0 before the next request, as for any access. A
channel's weights are unweighted after a ``clk`` reset until a set is swapped in, because the loaded bits
are cleared even though the memories keep their contents.
