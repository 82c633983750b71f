RTL freeze
==========

The RTL of ``eulytite_dpp`` is frozen at commit ``c3589d5`` ("Set LANES to 1 after trial synthesis"),
the last commit that changed ``rtl/``. Every run in this folder from the first placement on used that
RTL, with ``LANES`` = 1.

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
