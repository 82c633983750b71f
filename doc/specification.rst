Eulytite-DPP block specification
================================

Eulytite-DPP is the pulse processor of a germanium clover spectrometer. It takes four ADC channels of
14-bit samples at 75 MS/s, finds pulses with three trigger filters, measures each pulse's energy with an
optimum filter whose weights adapt to the measured noise, and sends one 64-bit record per pulse on a
valid/ready stream. The block is ``eulytite_dpp``, built flat in sky130 (sky130_fd_sc_hd and the kit's
OpenRAM macros) at 75 MHz.

This document gives the function to the bit and the cycle where the reference model and the testbench need
it. What is seen at the ports and registers is collected in the interface description, and the derivation
of sizes, floorplan and clocking is in the implementation plan.

Data flow
---------

Each channel runs through a front end, a scheduler and an energy engine. The front end filters the samples,
detects pulses, finds each pulse's peak and writes a 4:1 decimated copy of the pole-removed samples into the
channel's history memory. The scheduler measures the gaps to the neighbouring pulses and picks a window
class. The energy engine weights the history window with the class's current weight set. The four engines'
results are merged into one stream of records.

Pulse-free stretches of history feed the noise tracker, which averages their autocorrelation. The solver
turns the autocorrelation into finite-cusp weights for each channel and class with the Levinson recursion,
writes them into the inactive bank and swaps the bank in.

Time base
---------

All of the ``clk`` domain runs on one sample index. The index counts ``clk`` edges after the synchronized
reset ends. Sample index 0 is the value of ``adc_data`` captured at the first rising edge at which the
synchronized reset is inactive. With ``rst_n`` driven high just after edge e, the two-flop synchronizer
releases the logic after edge e + 2, so sample 0 is the value driven just after edge e + 2 and captured at
edge e + 3. Sample k is the value captured k edges later. The index is 28 bits wide and wraps.

A channel starts only when it is enabled. Writing 1 to its bit in ``CTRL.CHANNEL_ENABLE`` arms it, and the
channel starts at the next sample index that is a multiple of 1,024 (the start sample ``k0``). A write
that takes effect within a cycle of a multiple may start the channel there or 1,024 samples later. All of
the channel's filter, baseline and rms tracker, peak-finder, scheduler and engine state is zero at ``k0``,
and samples before ``k0`` count as zero. Clearing the bit stops the channel at once. Software sets the
configuration before it enables a channel and leaves it alone while the channel runs.

History sample j of a channel is formed from samples 4j to 4j + 3. History indices are global, so the
channel's first history sample is ``j0 = k0 / 4``.

Front end
---------

Input and pole removal
~~~~~~~~~~~~~~~~~~~~~~

``x[k]`` is the 14-bit unsigned sample and ``or[k]`` its over-range bit. The pole-removal filter undoes the
preamplifier's exponential decay with two shift-only coefficients ``S1`` and ``S2`` (``FILTER`` register,
0 turns a term off)::

    p[k] = sat16( x[k] - x[k-1] + (S1 ? x[k-1] >> S1 : 0) + (S2 ? x[k-1] >> S2 : 0) )

``sat16`` saturates to a signed 16-bit value. A step of height A on a decay matched by the coefficients
gives a short burst in ``p`` whose sum is A.

Detection filters
~~~~~~~~~~~~~~~~~

The three detection filters follow the trigger architecture of Di Odoardo and others (A Fully Digital
Architecture for Trigger Circuits in Programmable Logic, section II)::

    v0[k] = p[k]                                   pole-removed sample, 16 bits
    v1[k] = p[k] + p[k-1] + p[k-2] + p[k-3]         four-sample boxcar, 18 bits
    v2[k] = v1[k] + v1[k-1] + ... + v1[k-15]        two-boxcar trapezoid, 22 bits

All sums are exact.

Baseline and rms trackers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each filter i has a baseline accumulator ``B_i`` (signed, 8 fraction bits), a variance accumulator
``V_i`` (unsigned, 8 fraction bits) and a threshold ``T_i``. All three start at zero at ``k0`` except
``T_i``, which starts at the largest 24-bit signed value. ``>>>`` is an arithmetic (floor) shift.

For every sample k, in this order:

1. ``d_i[k] = DETECT_ENABLE[i] and k >= k0 + SETTLE and v_i[k] > T_i`` with ``T_i`` as left by sample k - 1.
2. ``m[k] = d_0[k] or d_1[k] or d_2[k]`` is the channel's merged detection.
3. ``a[k] = m[k] ? min(a[k-1] + 1, 65535) : 0`` counts consecutive detected samples.
4. ``freeze[k] = m[k] and a[k] <= FREEZE``. With ``FREEZE`` = 0 the trackers never freeze.
5. If not ``freeze[k]``, for each i: ``b_old = B_i >>> 8``, then
   ``B_i = B_i + (((v_i[k] << 8) - B_i) >>> BASE_SHIFT)``.
   If also ``k mod 4 == i``:
   ``e = clamp(v_i[k] - b_old, -2047, 2047)`` and
   ``V_i = V_i + ((((e * e) << 8) - V_i) >>> VAR_SHIFT)``.
6. If ``(k - k0) mod 64 == 16 i``, the rms engine takes a snapshot ``Bs_i = B_i`` and ``Vs_i = V_i``
   (after step 5 of this sample).
7. If ``(k - k0) mod 64 == 16 i + 15``:
   ``T_i = (Bs_i >>> 8) + ((MULT_i * isqrt(Vs_i >> 8)) >> 2)``, where ``isqrt`` is the floor of the
   square root. The new threshold applies from sample k + 1.

The freeze limit keeps a channel from locking up when the resting level moves above the threshold faster
than the baseline follows: after ``FREEZE`` detected samples in a row the trackers run again and the
threshold catches up. The settle time ``SETTLE`` keeps detection off after ``k0`` while the trackers find
the baseline and noise of the channel.

Trigger, priority merge and fast trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trigger starts at sample ``kt`` when ``m[kt]`` is 1 and ``m[kt-1]`` is 0. Its source is the filter of
highest priority among those detecting at ``kt``, judged against the same thresholds as the detection:
``v0`` first, then ``v1``, then ``v2``.

``fast_trig[c]`` shows ``m[k]``. The path from pin to pin has nine registers: input register (1), pole
removal (2, 3), boxcar and trapezoid (4, 5), compare (6), priority merge (7), transport register across
the die (8) and output register (9). A sample driven just after edge k therefore shows on ``fast_trig``
just after edge k + 9 when its ``v0`` crosses the threshold.

Peak finder
~~~~~~~~~~~

The peak finder follows Jordanov and Knoll (Digital Pulse Processor Using A Moving Average Technique,
section III). It watches the sign of the prompt boxcar sum minus the delayed one, ``g[k] = v1[k] -
v1[k-4]``. Its state ``s[k]`` is +1 for ``g[k] > 0``, -1 for ``g[k] < 0``, and ``s[k-1]`` for ``g[k] = 0``.
``s`` starts at -1 at ``k0``.

A trigger start arms the peak finder. The peak is at the first sample ``kp >= kt`` at which the finder is
armed, ``s[kp-1] = +1`` and ``s[kp] = -1``, so ``kp = kt`` is possible. The peak disarms the finder and
produces a pulse event. A trigger start while the finder is armed changes nothing. The finder is armed for
samples ``kt`` to ``kt + 255`` at most: at ``kt + 256`` it has disarmed without an event, and a trigger
start in that sample arms it again. The event's over-range flag is the OR of ``or[k]``
for ``kt <= k <= kp``.

A pulse event carries ``kt``, ``kp``, the source and the over-range flag. Its history index is
``P = kp >> 2``.

Decimator and history writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``h[j] = (p[4j] + p[4j+1] + p[4j+2] + p[4j+3]) >>> 2`` is a 16-bit history sample (18.75 MS/s). Two history
samples share a word, ``h[2m]`` in bits 15:0 and ``h[2m+1]`` in bits 31:16, at word address ``m mod 512``
of the channel's history memory. One word is written every eight cycles, so a history sample lives 4,096
cycles. The write pointer ``W`` is the number of the next history sample to be written: it becomes
``2m + 2`` once word m is written. At the channel's start the word just before ``j0`` is written with
zeros, because samples before ``k0`` count as zero.

Scheduler
---------

The scheduler keeps up to four pulses of its channel that wait for an energy. ``Pprev`` is the history
index of the channel's last pulse event; it is ``j0 - 1`` at the start, so the start of a channel counts as
a neighbouring pulse and no window reaches back before it.

When a pulse event arrives, its ``gap_prev = P - Pprev`` is recorded and ``Pprev`` becomes P. If the
queue holds an undecided pulse still without a next neighbour, that pulse gets ``gap_next = P - Pnewer``,
where ``Pnewer`` is its own history index. Every event counts as a neighbour, whether or not it is queued.
A pulse keeps its place in the queue until the energy engine takes its job, so decided pulses that wait
for the engine count too. An event that finds four pulses waiting is dropped and counted in the channel's
lost-record counter.

The oldest waiting pulse is decided once ``W >= P + 66``, when all 64 history samples after it that a
window can use have been written and any later neighbour within them has been seen. The eight window
classes are 16, 24, 32, 48, 64, 80, 96 and 128 history samples. With ``half = n / 2`` the window of class
n is ``[P - half, P + half - 1]``. It fits if ``half < gap_prev`` and ``half <= gap_next`` (a pulse without
a next neighbour has an unlimited ``gap_next``). The scheduler picks the longest class that fits, or flags
pileup if none does.

The veto pin marks pulses for the chip's coincidence logic. Veto sample v is the value of ``veto`` captured
at the same edge as ADC sample v. A pulse is vetoed when ``veto`` is 1 in any sample v with
``kt + VETO_LOW <= v <= kt + VETO_HIGH``, so with ``VETO_LOW`` above ``VETO_HIGH`` no pulse is vetoed.
The window closes before the pulse is decided because ``VETO_HIGH`` is at most 255. Veto only sets the record's veto flag. It masks neither detection nor
``fast_trig``, and the pulse still counts as a neighbour.

A decided pulse becomes an energy job.

Energy engine
-------------

The engine takes one job at a time in order, and it takes the next job only once the merge has taken the
result of the one before. At job start it checks that the window is still in the history ring. The job is
stale if ``W - (P - half) > 960`` with W read at job start, and a stale job is dropped and counted in the
lost-record counter. A pileup job has no window and is never stale. A job is otherwise never dropped.
``W - (P - half)`` is taken modulo 2^16, so a job held up for more than about 65,000 history samples (3.5 ms
of continuous back-pressure) would be taken as fresh.

An n-sample energy takes exactly ``n / LANES + 8`` cycles from job start to result, unweighted ones
included. A pileup job takes 8 cycles. The engine reads weights ``w[0..n-1]`` of the class from the bank given by the class's select bit
at job start, at word ``256 * bank + offset + i / 2`` (even weight in bits 15:0), and history samples
``h[P - half + i]`` from port 1 of the two memories. The class offsets are 0, 8, 20, 36, 60, 92, 132 and
180 words, so a bank holds 244 words.

::

    acc = sum over i of w[i] * h[P - half + i]        exact, signed
    E   = sat24(acc >>> 14)

Weights are signed 16-bit values with 14 fraction bits. A pileup record, and a record of a class whose
loaded bit is 0, has energy 0. The second case sets the unweighted flag.

Bank select
~~~~~~~~~~~

Each channel has one select bit and one loaded bit per class. A swap request for a class flips its select
bit and sets its loaded bit. A swap that arrives while a job of the same class runs waits until that job
has ended, so a set is never swapped under a running sum, and several requests that wait for the same job
flip the bit once. A swap in the cycle in which a job of its class starts applies to that job. Swaps come
from the solver, or from the host through ``SWAP`` while the channel is owned by the host.

A swap of the solver's that still waits for a job when the host takes the channel is carried out, not
dropped. The ``CTRL`` write that leaves a channel's ``HOST_OWN`` bit set is acknowledged only once no
swap of that channel waits or is being requested, so the select bits that the host reads after the
acknowledge change only by the host's own ``SWAP``. The wait lasts at most one job, up to 136 cycles
with one lane.

A channel that is stopped keeps its select and loaded bits, and its decided pulses still become records.
Its pulses with ``W < P + 66`` at the stop never become records and are not counted as lost.
Restarting a channel empties its queue and drops its running job and held result without counting them as
lost.

Records
-------

Each job gives one 64-bit record.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
63:62   channel      channel number
61:59   class        window class, 0 for 16 samples to 7 for 128
58      bank         weight bank used
57      pileup       no window fitted, energy 0
56      unweighted   the class's loaded bit was 0, energy 0
55      overrange    an over-range sample between trigger and peak
54      veto         veto seen in the pulse's veto window
53:52   source       filter that started the trigger: 0 ``v0``, 1 ``v1``, 2 ``v2``
51:24   time         peak sample index ``kp``
23:0    energy       signed energy
======= ============ ==========================================================

A pileup record carries class 0, bank 0 and unweighted 0.

Event output
------------

The four engines' results are merged round robin into a 16-deep FIFO, one record a cycle, starting
with channel 0 after reset. The output
register pair ``evt_data`` and ``evt_valid`` loads from the FIFO whenever it is empty or ``evt_ready`` is
1. ``evt_ready`` is not registered at the pin: it drives the load enable and the FIFO pop in the same
cycle, so every record leaves exactly once and in order. An engine holds its result while the FIFO is
full, and its scheduler's queue then fills.

The records of one channel leave in the order of their pulses. The order between channels follows the
round-robin merge and is not otherwise defined.

Noise tracker
-------------

The noise tracker averages the autocorrelation of pulse-free history. It has one multiplier and works on
one record at a time.

Record r of a channel covers history samples ``256 r`` to ``256 r + 254``. It is pulse-free when every
sample k with ``4 (256 r - 32) <= k < 4 (256 r + 288)`` lies at or after ``k0 + SETTLE`` and has
``m[k] = 0``. It is decided at sample ``kd = 4 (256 r + 288)``. A pulse-free record becomes the channel's
pending record then, replacing one that is still pending, unless ``CTRL.NOISE_ENABLE`` is 0 or the
channel has stopped. Clearing ``NOISE_ENABLE`` or stopping the channel also drops its pending record,
and a record already started is finished. A record
is dropped, at ``kd`` or while it is pending, whenever its channel is held by the solver or waits for it
(its band is ready, the solver is in automatic mode and the host does not own the channel).

When idle, the tracker starts the pending record with the earliest ``kd``, and among equal ones the channel
next after the one it served last (channel 0 first after reset). A pending record is dropped if it has not started by ``kd + 256``,
which leaves the record time to finish before the ring overwrites it. A record takes exactly 2,560 cycles
from start to its last write.

Each record adds one band of 16 lags. The channel's bands rotate 0 to 7, and band b holds lags ``16 b`` to
``16 b + 15``. The record's mean is taken out first, because the pole-removed samples keep a small resting
level that would otherwise dominate every lag. The tracker sums the history words as the front end writes
them, so the mean costs no memory reads::

    mean = (sum over i = 0..255 of h[256 r + i]) >>> 8
    S[L] = sum over i = 0..127 of (h[256 r + i] - mean) * (h[256 r + i + L] - mean)     exact
    u[L] = sat32(S[L] >>> 7)

Lag L of channel c lives at word ``128 c + L`` of the autocorrelation memory. If the band's record count is
0, ``u[L]`` is written. Otherwise ``A = sat32(A + ((u[L] - A) >>> AVERAGE_SHIFT))``. The band's record
count and its new-record count then go up by one, both saturating at 15, when the record's last word is
written. The band of a record is the channel's count of started records modulo 8, so a dropped record
does not move it. The new-record counts of a channel are cleared when the solver starts that channel, and
a record that ends in that same cycle counts after the clear. The channel's band is ready when each of its
eight new-record counts is at least ``MIN_RECORDS``, and it reads as not ready while the tracker works on
that channel. A restart leaves the channel's band rotation, record counts and new-record counts as they
are.

Solver
------

The solver computes the weights of one channel and class at a time. A pending ``SOLVE`` command goes
before an automatic round. In automatic mode it takes a channel
whose bands are ready, that the host does not own and whose record the noise tracker is not working on,
lowest channel first. It clears the channel's new-record counts,
holds its autocorrelation and solves its classes 0 to 7 in order. A ``SOLVE`` command runs one class of
one channel. It holds the channel's autocorrelation while its class runs, as a round does. The command
waits while the solver is busy and is ignored if the host owns the channel when the solver takes it. Each
class ends with a swap request for its class unless it is abandoned or the host owned the channel at
any time during it. A round ends after its current class when ``SOLVER_AUTO`` is cleared or the host takes
the channel. A swap that the class requested before the host took the channel still applies, and the
host's ``CTRL`` write waits for it (Bank select). ``FLOOR_SHIFT`` is sampled when a class starts and the inactive bank when its weight pass
starts. A 128-sample class must finish within 50,000 cycles from solver start to swap, and the design
aims at 40,000. ``SOLVE_CYCLES`` counts from the class's start (the accepted command, the round's start,
or the end of the previous class of the round) to the end of its weight pass, where its swap request
comes. A class that is abandoned, or whose weight pass is skipped because the host owns the channel,
leaves it alone.

Once the host owns a channel, the solver writes no weight and requests no swap for it, even in a weight
pass that is already under way when ``HOST_OWN`` is set. This lasts as long as the host owns the channel
and for the rest of the class during which the bit was set, even if the host clears the bit before that
class ends. After a hand load as the interface description (Registers) gives it, the host's set is
therefore the active one.

The recursion is Levinson's for the symmetric Toeplitz system ``R x = e_c``, where ``R`` holds the
channel's lags 0 to n - 1 and ``e_c`` is the unit vector at the window centre ``c = n / 2``. The result
normalized to ``x[c]`` is the unbiased minimum-variance weight set for a pulse at the centre, the finite
cusp for the measured noise. The integer form is exact and is the reference for the RTL::

    msb(v)      index of the highest 1 of a positive v
    recip(v)    e = 30 - msb(v);  return e, (2**61 - 1) // (v << e)       v > 0, v < 2**31
    sat32, sat16  saturate to signed 32 or 16 bits;  >> on signed values is a floor shift

    r0 = R[0];  abandon if r0 <= 0
    sh = 29 - msb(r0)
    rn[k] = sat32(R[k] << sh)  if sh >= 0,  else R[k] >> 1          k = 0 .. n-1
    floor = rn[0] >> FLOOR_SHIFT
    a = [2**28, 0, ..., 0];  x = [0, ..., 0];  E = rn[0]
    e, inv = recip(E)
    for m = 1 .. n-1:
        num = sat32((sum over i = 0..m-1 of a[i] * rn[m-i]) >> 28)
        g   = sat32((sum over i = 0..m-1 of x[i] * rn[m-i]) >> 30)
        k   = sat32((-(num * inv)) >> (33 - e));  abandon if |k| >= 2**28
        E   = E + ((k * num) >> 28);              abandon if E < floor or E <= 0
        a[i] = sat32(a[i] + ((k * a_old[m-i]) >> 28))   for i = 1 .. m-1, with a_old before this order
        a[m] = k
        e, inv = recip(E)
        y   = 2**20 if m == c else 0
        mu  = sat32((sat32(y - g) * inv) >> (31 - e))
        x[i] = sat32(x[i] + ((mu * a[m-i]) >> 28))      for i = 0 .. m, with the new a
    abandon if x[c] <= 0
    e, inv = recip(x[c])
    w[i] = sat16((x[i] * inv) >> (47 - e))             i = 0 .. n-1

``a`` holds the prediction coefficients in Q3.28, ``E`` the prediction error, ``x`` the solution in Q11.20
and ``w`` the weights in Q1.14. Each order takes one pass over the autocorrelation for both inner products,
one update of ``a`` and of ``x``, and one reciprocal. ``k`` is the reflection coefficient, so the checks on
``k`` and ``E`` are the conditions under which the set is abandoned. An abandoned class keeps its old
bank, and sets the channel's bit in ``STATUS.ABANDONED``. A constant-code channel has ``R[k] = R[0]`` for
every lag, so ``E`` drops to 0 at order 1 and the class is abandoned.

The solver writes ``w`` into the inactive bank of the class, two weights a word, and then requests the
swap. The prediction and solution vectors live in the scratch memory at words 0 to 127 and 128 to 255.

Registers and resets
--------------------

The register map, the register port's handshake and the effect of each reset are given in the interface
description. In short, a reset of one domain alone leaves the other running, every clock gate runs while
its domain's synchronized reset is active, and neither reset clears a memory.
