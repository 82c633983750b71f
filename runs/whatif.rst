The late change's provisions, a what-if on the routed base
==========================================================

``make whatif`` (``scripts/whatif_eco.tcl``) read the routed base database ``build/flow4/final.odb``
with its extracted parasitics, without writing it back. In the session only, it moved the event
stream's 66 pins to the north edge above the corridor, west of the notch, as the pin placer would,
gave each moved wire an estimated pi model for its new length, and tightened the ADC bus and the
stream from their base budgets to 6.7 ns. No cell was added or moved. The base design was not changed.

Tool lines (``build/whatif/whatif.log``)::

    whatif: 66 stream pins on the north edge between 2536.32 and 2656.50 um
    whatif: adc       setup at slow worst slack   4.211 ns, 0 of 60 endpoints fail
    whatif: adc       hold  at fast worst slack  -0.015 ns, 2 of 60 endpoints fail
    whatif: evt_ready setup at slow worst slack  -2.264 ns, 87 of 88 endpoints fail
    whatif: evt_ready hold  at fast worst slack   1.421 ns, 0 of 88 endpoints fail
    whatif: evt_out   setup at slow worst slack   2.155 ns, 0 of 65 endpoints fail
    whatif: evt_out   hold  at fast worst slack   0.781 ns, 0 of 65 endpoints fail

What it shows. The tighter ADC budget costs the ADC paths nothing that matters: 4.2 ns of setup
remain. The stream outputs keep 2.2 ns with 1.7 to 2.1 mm of unbuffered wire to the north edge. The
one problem is ``evt_ready``: its port buffer stays at the east edge, 2.4 mm from the moved pin, and
the bare wire (2.2 kOhm, 421 fF, 3.3 ns of slew at its far end) makes it miss by 2.3 ns. With the pins
left on the east edge and only the budgets tightened, ``evt_ready`` keeps +0.42 ns (same script,
placement estimates on the repaired database). The late change therefore needs a buffered route
from the north pin down the corridor to the ready logic below the notch, within its 1,200 cells; the
corridor is free for it. The two ADC hold misses of 15 ps at the fast corner appear with the
what-if's annotation in place; they were not traced further, and the base sign-off's hold list was not
searched for them.

The moved wires are estimates (met1 resistance and capacitance per micron, so pessimistic for a
route on met3 and met4), not routes. The ECO itself has not been done.
