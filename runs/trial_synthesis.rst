Trial synthesis and the choice of LANES
=======================================

The full RTL at commit ``6aaf443`` plus the veto change of ``aac9e20`` was synthesized with
``flow/synth.tcl`` at both values of ``LANES`` (``make flow-synth LANES=1`` and ``LANES=2``, each in its own
build folder). Cells are counted as the sign-off command counts them for its size check: buffers, ties and
macros aside.

========= ============ =========== ======= ========================= ==========================
``LANES`` logic cells  all cells   flops   cell area (no macros)     cell area with scan flops
========= ============ =========== ======= ========================= ==========================
1         77,803       81,493      10,172  543,461 um²               607,097 um²
2         83,755       87,553      10,524  585,555 um²               651,393 um²
========= ============ =========== ======= ========================= ==========================

Tool lines (``build/flow*/synth/cell_count.rpt`` and ``floorplan.log``)::

    lanes 1  cells 81493  buffers_and_ties 3680  macros 10  flops 10172  logic_cells 77803
    lanes 2  cells 87553  buffers_and_ties 3788  macros 10  flops 10524  logic_cells 83755
    floorplan: cells 607097 um2 with scan flops, macros 2751559 um2      (LANES = 1)
    floorplan: core 3501.52 x 2333.76 um, notch 875.38 x 777.92 um        (LANES = 1)

Both counts lie far above the plan's 38,000 cells. The area does not: with scan flops the cells take
0.61 mm² at one lane against the plan's 0.55 mm² of cells and 0.1 mm² of taps. The count is high because
the delay-oriented mapping at ss_100C_1v60 builds the adders and Booth multipliers of the solver (about
14,000 cells), the MAC lanes and the trackers from small gates. Each unit's author measured its own count
with the same recipe: front end about 6,000 a channel, scheduler 1,700 a channel after the veto change,
energy engine 3,500 a channel at one lane, solver 14,300, noise tracker 5,600, event output 2,700, register
port and file 2,300.

Decision: ``LANES`` = 1, the value nearer 38,000. The outline is sized for it at 46% starting utilization,
which gives a core of 3,501.52 by 2,333.76 um with a notch of 875.38 by 777.92 um.

Not done: a mapping that trades the delay recipe's cell count for full-adder cells was tried on the energy
engine alone by its author (2,593 cells in place of 4,658 at two lanes, with 3.3 ns of slack left). It was
not adopted for the block, so the count stays as above.
