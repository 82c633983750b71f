RTL freeze
==========

The RTL of ``eulytite_dpp`` was frozen at commit ``c3589d5`` ("Set LANES to 1 after trial synthesis").
Every run in this folder from the first placement on used that RTL, with ``LANES`` = 1, until the three
changes after the freeze that the sections below give; the tenth full run (``runs/release.rst``) is
the first on the second, and the third goes onto that run's routed database as a functional ECO.

The first full pass through the clock trees, routing and sign-off called for no RTL change: the
misses it found lie in the clock tree, the layout and the flow, and are listed in the sign-off
pending list. Coverage stands at 99.4% of lines and 97.5% of branches and runs in CI with the
mutants (``make bench-check``).

From here on an RTL change needs a reason from a report, a review finding or a failing test, named
in its commit message, and the sign-off run repeated on the rebuilt database.

Change after the freeze: a sample count in each channel
-------------------------------------------------------

Commit ``52320a2`` changed ``rtl/eulytite_dpp.sv`` for a reason from a report: in the third full run
(commit ``d73aa53``, ``runs/release.rst``) 80 of the 81 setup endpoints that sign-off found failing at
ss started at the one ``sample_index`` register, which flat synthesis named after channel 0's front end
(``g_channel[0].u_front_end.sample_index[*]_reg``) and which fed the comparators of all four channels
across the die (``runs/closure.rst``). Each channel now counts samples in a copy of its own,
``g_channel[c].channel_index``, with ``sample_index``'s clock, reset and increment, and its front end,
scheduler and energy engine take the copy and a channel start decoded from it; the register file and
the noise tracker keep ``sample_index``. The copies equal ``sample_index`` in every cycle, so the
function is unchanged. ``(* keep *)`` stops synthesis from merging them: ``make flow-synth`` of the
change (``build/syn8``) kept five 28-bit counts, 112 flops more (10,311 flops, 78,919 logic cells).

``make bench-check`` on the change passed lock, design, bench (16 of 16 items), coverage and mutants
(``SIGNOFF PARTIAL``, 5 passed, the rest not run by design of that target), and a clean clone ran
``.ci/run`` with exit 0. Equivalence of the RTL with the netlists and the gate simulation are the
sign-off command's, in the full runs that follow (``runs/release.rst``).

Change after the freeze: dropped register requests and host-owned weights
-------------------------------------------------------------------------

Commit ``b15ff4b`` changed ``rtl/dpp_cfg_port.sv`` and ``rtl/dpp_solver.sv`` for two faults that
simulation at the ports showed, both against the interface description:

- A register request dropped before its acknowledge could still be acknowledged at the first
  ``cfg_clk`` edge after the drop, because the acknowledge was formed from the request registered at
  the edge before. A host that had seen ``cfg_ack`` low at that edge and raised its next request took
  the acknowledge, and the dropped access's read data, as its own. After a drop, the next access could
  also start while the dropped access's ``port_ack`` was still in the acknowledge synchronizer, and was
  then acknowledged on it with the old read data. The acknowledge register now also needs ``cfg_req``
  high at the pin, and every fall of ``port_req``, acknowledged or not, starts the four flush cycles
  that only an acknowledged access had before. An ordinary access keeps its timing.
- A class-7 weight pass that had started before the host set the channel's ``HOST_OWN`` bit went on
  writing the bank that the host read as inactive and swapped it in, so the host's hand-loaded set was
  not the active one afterwards. The solver's weight writes and swap requests are now masked while the
  channel's bit is set, and for the rest of a class during which it was set.

The testbench gained a run for each fault (``tests/README.rst``): ``+test=cfg_reset`` drops 144
register requests 2 to 7 ``cfg_clk`` cycles after they rise, at twelve ``clk`` phases, each followed
at the first edge with ``cfg_ack`` low by a checked access, and ``+test=solver`` writes ``HOST_OWN``
150 to 20 cycles before sixteen class-7 solves would swap. ``signoff run ... --only design,bench`` on
copies of the tree with the earlier RTL put back:

============================================ =========================================================
RTL                                          Result
============================================ =========================================================
both files before ``b15ff4b``                ``cfg_reset`` fails: 24 aborts acknowledged one cycle
                                             after the drop with wrong data (``register 00 reads
                                             00002809, expected 45445050``), 6 acknowledged 3 cycles
                                             after the next request. ``solver`` fails.
old port with only the ``cfg_req`` gate      ``cfg_reset`` fails on the same 6 early acknowledges
new port, old solver                         ``solver`` fails (``register 0b reads 0297878b, expected
                                             0217878b``, then the read-back weights)
``b15ff4b``                                  every run passes
============================================ =========================================================

On ``b15ff4b`` with these runs, ``signoff run ... --only lock,design,bench,coverage,mutants`` passed:
bench 16 of 16, coverage 99.39% of lines and 97.69% of branches, mutants 30 of 30 and 19 of 20 in
control logic (the survivor is the one listed in the README). A request raised at once after a drop
is acknowledged 9 or 10 cycles after it rises, against 5 or 6 for an ordinary one. On the tenth full run's
synthesized netlist (``signoff run ... --only equiv,gatesim,crossings``, before that run had a final
database), gate simulation passed all 48 runs of the synthesized netlist (the twelve runs from three
random starts and from all ones, 12 of 13 items); its item on the final netlist, equivalence and the
crossing check ended in errors, since they need the final database, which that run had not written
yet. The tenth full run's sign-off of its final database (``runs/release.rst``) then passed them:
gate simulation 24 of 24 items on the synthesized and final netlists, equivalence of the final
netlist with the synthesized one and with the RTL (102 outputs, 10,350 registers' next states, with
``scan_en`` at 0), and crossings (79, no unlisted one).

A swap that waits when the host takes a channel
-----------------------------------------------

After ``b15ff4b`` the solver requests no swap once a channel's ``HOST_OWN`` bit is set, but a swap that
it had requested just before could still be waiting in the energy engine (``swap_pending``) for a
running job of its class, and applied after the host had read ``BANK_SELECT``. The host then wrote its
words into what had become the active bank, where they are ignored, and its own ``SWAP`` flipped the
class back to the set from before the solve. Nothing flagged it. The interface description told the host
to wait 2 us before reading ``BANK_SELECT``, which is no repair.

Commit ``53bacf7`` made the ``CTRL`` write wait in the register cycle, and ``592440a`` gives the mend its
present form: a ``CTRL`` write that leaves ``HOST_OWN`` set for a channel while a swap of that channel
waits for a job, or is requested by the solver in that cycle, clears ``request_taken`` and holds
``port_ack``, so the register file takes the access again, and the write lands again with the same
value, until no swap is under way (``rtl/dpp_regfile.sv``, ``own_wait``; ``rtl/eulytite_dpp.sv``,
``swap_busy``). No swap is dropped, so a host swap that still waits when the host sets the bit again is
carried out too. The wait lasts at most one job, up to 136 ``clk`` cycles. The state register stays as
it was, and ``request_taken`` and ``port_ack`` each take an AND with the inverted wait on top of their
old next state, so the same logic in front of the two registers of the routed database equals the
mended RTL in every state (``doc/implementation.rst``). In the form of ``53bacf7`` the one-hot state
register's idle bit, ``port_ack`` and the 32 read-data registers changed instead, and the patch on their
inputs differed from the new synthesis in states that the register file never reaches: the sign-off
command's ``equiv`` failed on 34 registers there, and passes on the present form (below).

The testbench run ``+test=handload`` (``tests/README.rst``) makes six class-7 hand loads over the four
channels while pulses keep every energy engine busy with class-7 jobs. Each ``HOST_OWN`` write lands 4
to 147 ``clk`` cycles after the solver's swap request, ``BANK_SELECT`` is read at once after the
acknowledge, and the host's set must be the active one after its ``SWAP``, in ``BANK_SELECT``, in the
words read back and in the records. Since the sign-off command takes twelve bench entries at most,
``+test=classes`` and ``+test=flags`` now share one entry (``+test=classes,flags``), which the testbench
runs in turn with a reset of both domains between them.

============================================ =========================================================
RTL                                          ``+test=handload``
============================================ =========================================================
before ``53bacf7``                           fails: stops in load 0 at the bench's limit of 20
                                             mismatches; with the limit raised in a copy of the
                                             bench, 4 of 6 loads fail (those whose swap still waits when
                                             ``BANK_SELECT`` is read): ``BANK_SELECT reads 00000000
                                             just after HOST_OWN is set, expected 00000080``, then
                                             ``bank 0 is active after SWAP, not the loaded bank 1``
                                             and the words and records of the wrong set
``53bacf7``                                  passes
``592440a``                                  passes
============================================ =========================================================

On ``592440a``, ``signoff run ... --only lock,design,bench,coverage,mutants`` passed: bench 16 of 16,
coverage 99.39% of lines and 97.69% of branches, mutants 30 of 30 and 19 of 20 in control logic. The
other runs pass before and after the mend, so only ``+test=handload`` sees the fault. It does not reach a
``HOST_OWN`` write in the very cycle of the swap request (the solver term of ``swap_busy``), a write that
clears the bit or sets it for another channel while a swap waits, or a write that keeps the bit set
while a host ``SWAP`` waits; the longest wait it reaches is 119 ``clk`` cycles. The testbench starts
``cfg_clk`` at one fixed phase; a copy of it with that phase swept over twelve steps of one ``clk``
period passed the run on the mended RTL of ``53bacf7`` and failed the same four loads before it, once.

