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
