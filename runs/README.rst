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
``place`` (timing-driven)    1         placement  +0.473   0.00       \-       \-    \-           3,670,170
``place`` (plain, default)  1         placement  +0.145   0.00       \-       \-    \-           \-
``route probe``             2         global     \-       \-         \-       4,808 \-           \-
                                      route
``cts`` (trees and repair)  1         repair     +0.082   0.00       +0.030   \-    \-           \-
=========================== ========= ========== ======== ========== ======== ===== ============ =======================

Records:

- ``trial_synthesis.rst``: cell counts at both lane counts and the choice of ``LANES``.
- ``place.rst``: placement of the one-lane trial netlist on the designed floorplan, with the named
  trigger-hop and SRAM read paths.
- ``cts.rst``: the first clock trees and repair at one lane; setup and hold met before routing, insertion
  delay 5.73 ns at the slow corner against 3.5 ns.
- ``place.png``: the placed layout of the timing-driven run, drawn by ``scripts/layout_picture.py``
  from ``build/flow_l1/place.odb``.
