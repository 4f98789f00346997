Paired-carrier echo canceller: specification
============================================

The ``pcec`` block removes the modem's own transmission from the received
stream of a paired-carrier satellite link. The satellite returns that
transmission with an unknown delay and a carrier frequency offset. The block
finds the delay in two stages, a coarse cyclostationary correlation over 2,048
delay bins and a fine differential correlation around the coarse peak, and
then cancels the echo with a complex LMS filter fed by a frequency-rotated copy
of the transmit signal (the replica).

The two-stage search follows the method of *Robust Brute Force and Reduced
Complexity Timing Synchronization (IEEE 802.11a/g)*, section III, and *Improvement
of a Time Synchronization Algorithm (IEEE 802.11a/g)*, section II: a cheap
correlation narrows the search, and a differential correlation, which is immune
to a carrier offset, decides it.

The block is implemented flat as one level named ``pcec`` on IHP SG13G2, with
Metal1 to TopMetal1. Ports, registers and their behaviour are specified in
``doc/interface.rst``. The sizes and margins of this document are derived here
once and are used by the RTL, the reference model and the testbench.

Clocks, modes and resets
------------------------

=========  ========  ============  ==============================================
clock      port      period        domain
=========  ========  ============  ==============================================
``clk``    ``clk``   8.620 ns      every datapath, the SRAMs, the sequencer
``pclk``   ``pclk``  20.0 ns       the APB register file, asynchronous to ``clk``
=========  ========  ============  ==============================================

In mode ``func`` the inputs ``test_mode`` and ``scan_en`` are 0. In mode
``shift`` both are 1, and ``clk`` and ``pclk`` each run at 40 ns (25 MHz) as two
clocks with the same waveform that are timed together.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
asserted asynchronously and released through a two-flop reset synchronizer
(``pcec_reset_sync``), which ``test_mode`` bypasses. Each domain learns of the
other's reset through a flag that the reset sets at once and that clears only
after the other domain has echoed it through a synchronizer
(``core_reset_flag`` for ``rst_n``, ``apb_up`` low for ``presetn``), so a reset of
any length, even one that no clock edge samples, brings the command and status
handshakes back into step before either restarts. ``presetn`` clears
``apb_up`` and the ``pclk`` side's copy of ``core_reset_flag`` together, and
their two synchronizers into ``clk`` may take the change a cycle apart. The
``clk`` side therefore keeps its link down for one cycle after the copy's echo
has fallen, so that ``apb_up``'s fall has arrived before the link could come
up. What each reset does alone is given in ``doc/interface.rst``.

Sample timing
-------------

A received sample is accepted in the cycle after ``rx_valid`` is sampled high
(``pcec_rx_in``). That cycle is slot 0 of the sample's period, and slots 1 to 7
follow it. At the full rate of 14.5 Msample/s a sample arrives every 8 cycles,
so periods are back to back. At lower rates the slots after slot 7 are idle.
Every unit counts slots from the accepted-sample strobe, never from a free
running counter, so every rate with a spacing of 8 cycles or more gives the same
results.

Stream alignment
----------------

After a delay request of value ``D`` (``dly_valid`` high in cycle ``t``), the
received samples whose ``rx_valid`` is sampled after cycle ``t`` are numbered
``j = 0, 1, 2, ...``, and the replica samples transferred after cycle ``t`` are
numbered ``i = 0, 1, 2, ...``. Replica sample ``i`` is the transmit sample sent
``D`` samples before received sample ``i``. The block makes every request at a
lead (``G`` or ``H`` in the table), so that replica sample ``i`` pairs with
received sample ``j = i`` plus the lead where the phase starts. This keeps the pairing independent of the buffer's
latency and of the received samples that arrive before the replica.

=================  =============================  ==========  ===============================================
request            value sent                     lead        first processed sample
=================  =============================  ==========  ===============================================
acquisition        ``BASE - G``                   ``G = 4``   ``j = 4`` pairs with ``i = 0``
fine search        ``Dc - 64 - G``                ``G = 4``   ``j = 4`` pairs with ``i = 0``
final (handover)   ``Dfin + N_TAPS + 1 - H``      ``H = 5``   ``j = 5``, line holds ``i = 0 .. N_TAPS + 1``
=================  =============================  ==========  ===============================================

Here ``BASE`` is the register ``BASE_DELAY``, ``Dc`` the coarse delay and
``Dfin`` the final delay. Values are taken modulo ``2**24``. Software keeps
``BASE_DELAY`` at 68 or more so that no request goes negative.

The delay buffer must present replica sample 0 within 16 cycles of
``dly_valid``. At the full rate this leaves the handover fill time to pull
``N_TAPS + 2`` samples back to back before received sample ``j = H`` arrives.
A replica that is missing when a sample needs it is an underflow
(``doc/interface.rst``).

Feature extractors
------------------

Two instances of ``pcec_feature`` run in step, one on the received samples and
one on the replica. The replica's 10-bit components are shifted left by 2 to
12 bits first. Both are cleared by the acquisition request and again by the
fine request, so in each phase the sample index ``n`` counts from the first
processed sample (``n = 0``), and ``s(-1)``, ``dmean``, the CIC and ``avg``
start from 0. Within an extractor all arithmetic is two's complement on the
widths given.

1. Lag product, 25 bits a component, with ``s(-1) = 0``::

     p_i(n) = s_i(n) s_i(n-1) + s_q(n) s_q(n-1)
     p_q(n) = s_q(n) s_i(n-1) - s_i(n) s_q(n-1)

2. Differential sample, the fine stage's input, 8 bits a component. Each
   component of ``u(n) = p(n) >>> 8`` loses its mean through a running mean
   in a 22-bit register ``dmean``, which holds 16 times the mean and is 0
   after a clear::

     v(n)  = u(n) - (dmean >>> 4)          18 bits
     dmean = dmean + v(n)
     d(n)  = sat8(v(n) >>> DSHIFT)

   ``>>>`` is an arithmetic shift, which rounds toward minus infinity, and
   ``satW`` clamps to the signed range of ``W`` bits. Neither sum ever wraps,
   because ``|u|`` is at most ``2**15``.

3. Mixing by the symbol-rate cycle frequency, which at two samples per symbol
   is ``(-1)^n``: ``q(n) = sat16(p(n) >>> 8)``, and ``m(n) = q(n)`` for even
   ``n`` and ``-q(n)`` for odd ``n`` (17 bits).

4. Third-order CIC decimation by the frame length ``S = 2**(FRAME_LOG2 + 1)``
   samples. Three integrators of 36 bits, which wrap, run at the sample rate:
   ``I1 += m``, then ``I2 += I1``, then ``I3 += I2``, each from the values
   after the previous step of the same sample. At the last sample of each frame
   (``n mod S = S - 1``), three combs with a delay of one frame run:
   ``c1 = I3 - I3'``, ``c2 = c1 - c1'``, ``c3 = c2 - c2'``, where the primed
   values are those of the previous frame end (0 after a clear).

5. Mean removal. Each component keeps a running mean in a 41-bit register
   ``avg``, which holds 32 times the mean and is 0 after a clear. At each frame
   end, after the combs::

     v   = wrap36(c3 - (avg >>> MEAN_SHIFT))
     avg = wrap41(avg + v)

   with ``MEAN_SHIFT = 5``. This is the leaky integrator
   ``mean += (c3 - mean) / 32`` with five fraction bits, a time constant of 32
   frames. Neither wrap is ever reached, because ``|c3|`` is at most
   ``2**33``.

6. Feature, 8 bits a component: ``f = sat8((v + 2**(FSHIFT-1)) >>> FSHIFT)``,
   or ``sat8(v)`` when ``FSHIFT`` is 0.

The CIC is needed because the mixed lag product carries most of its power near
half the sample rate. A plain 64-sample sum leaks that power at the frame
edges, and features of frames that are offset by a fraction of a frame no
longer correlate (design review R1). The reference model shows the coarse peak
for every offset from 0 to 63 samples (``model/README.rst``).

The mean removal is needed because a lag product at the cycle frequency has a
constant part unless the samples sit symmetrically about the symbol centres.
With a roll-off of 0.2 and samples a quarter symbol off the centres, that part
is 3.4 times the rms of the random part after the CIC at 32-symbol frames (1.2
times at 4-symbol frames). It fills every coarse bin, so the peak is only
about 5% above the mean (design review S4). Echo taps at odd lags from each
other give the received features a constant part in the same way.

The first frames after a clear keep most of their mean. Frame ``k`` keeps
about ``(31/32)**k`` of it, which is all of it in frame 0, a third after 32
frames and less than 0.1% after 221 frames. The received features are first
used at frame ``N - 1`` (255 at 4-symbol frames, 2,047 at 32-symbol frames),
when none is left. The replica feature of frame ``j`` is read only into bins
``N - 1 - j`` and above, where it meets received features without a mean, so
the early frames add a little noise to the highest bins and no peak. Both
extractors remove the mean because, with the replica alone, the received mean
meets what remains in the replica's first frames and builds a false peak in
the highest bins (2,045 to 2,047 of 2,048 in the study of
``model/README.rst``).

The differential samples carry the same constant part, about 0.6 of the
signal power at a roll-off of 0.35. It gives every fine sum ``M(tau)`` the
same floor, so the fine peak stands only about twice above the mean and no
threshold separates an echo from a stream without one (design review F2).
Step 2 removes it with a time constant of 16 samples. Sample ``n`` of the
fine phase keeps ``(15/16)**n`` of the mean. The oldest sample that a pass
reads is ``A(97)`` (pass 0 at ``n = 128`` and ``tau = 31``), which keeps
0.19%, and ``Y(128)`` keeps 0.03%.

Correlator
----------

The correlator has four lanes (``pcec_lane``), each with its own accumulator
SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``, a word is ``{I[15:0], Q[15:0]}``),
and four replica banks (``RM_IHPSG13_2P_512x16_c2_bm_bist``, a word is
``{I[7:0], Q[7:0]}``). A 4x4 rotator (``pcec_rotator``) gives each lane one
bank's read data. Every SRAM reads on port A and writes on port B. No cycle
reads and writes one address of one SRAM, because the macro does not define the
result (design review R2). Read data goes straight into a flop next to the
macro's pins.

Lane product
~~~~~~~~~~~~

A lane multiplies a received operand ``X`` by the conjugate of a replica
operand ``T`` (both 8-bit I/Q), 17 bits a component::

  P_i = X_i T_i + X_q T_q
  P_q = X_q T_i - X_i T_q

It then adds a uniform random value to each component and shifts it right by
``PSHIFT`` (coarse or fine, 0 to 15)::

  P'_i = (P_i + (r[15:0] & (2**PSHIFT - 1))) >>> PSHIFT
  P'_q = (P_q + (r[31:16] & (2**PSHIFT - 1))) >>> PSHIFT

Plain truncation would add a bias of half an LSB to every product, which at a
large shift is larger than the correlation peak itself. ``r`` is the lane's
32-bit Galois LFSR with the taps ``0x80200003`` (``r = (r >> 1) ^ (0x80200003 if
r & 1 else 0)``), seeded with ``0x1D872B41 + l`` for lane ``l`` at the
acquisition request and again at the fine request, and stepped once after
every product of that lane (the product uses the value before the step). The
accumulated value is ``A' = sat16(A + P')``, or ``sat16(P')`` for the first
product into a location. Any saturation in any lane sets a sticky flag that
ends the acquisition with a saturation error.

A product of two full-scale operands reaches 32,768, so ``K`` coarse frames or
``L`` fine samples fit without saturation only if ``K * 2**(15 - PSHIFT)`` or
``L * 2**(15 - PSHIFT)`` is at most 32,767 (design review R3). Software sets
the shifts so. The magnitude used for every peak is
``mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` (17 bits, unsigned).

Coarse search
~~~~~~~~~~~~~

A frame holds ``S`` samples. A lane sweeps ``B = 8 S`` bins a frame (512 at
32-symbol frames), so the history has ``N = 4 B`` entries (2,048 bins). Frames
are numbered ``k`` from the acquisition start. At the end of frame ``k`` the
received feature ``Fr(k)`` is held for one sweep, and the replica feature
``Ft(k)`` goes to history entry ``e = k mod N``, in bank ``e div B`` at address
``e mod B``.

The sweep of frame ``k`` starts in the cycle the features are ready (sweep
cycle 0) and runs ``B`` cycles. In sweep cycle ``c``:

* lane ``l`` computes bin ``b = B l + c`` as ``Fr(k) conj(Ft(k - b))``, adding
  it at address ``c`` of its accumulator;
* all four banks are read at address ``(k - c) mod B``, and lane ``l`` takes
  bank ``(E - l) mod 4``, where ``E`` is the bank of entry ``(k - c) mod N``;
* lane 0 in cycle 0 takes ``Ft(k)`` from its register, and ``Ft(k)`` is
  written to its bank in cycle 1. The entry it replaces was read by lane 3 in
  the last cycle of the previous sweep.

Frames ``k < N - 1`` only fill the history. The sweeps of frames
``k = N - 1 + a`` for ``a = 0 .. K - 1`` accumulate: ``a = 0`` writes, later
frames add. During the last sweep each lane keeps its largest magnitude, the
bin of it (the first on a tie) and the sum of all its magnitudes. At the full
rate the sweeps run back to back. The whole coarse stage takes
``(N - 1 + K) S`` samples after the first processed sample, 2.1 million cycles
at 32-symbol frames and ``K = 1``.

The decision takes the largest of the four lane maxima (the lowest lane on a
tie) as the peak. It passes if ``16 peak >= COARSE_THR * (sum >> log2 N)``.
The coarse delay is then ``Dc = BASE + S * bin``.

The frame length is programmable (``FRAME_LOG2`` 2 to 5, that is 4 to 32
symbols) so that short simulations run the same logic. 2,048 bins is the
32-symbol setting, and 4-symbol frames give 256 bins.

Fine search
~~~~~~~~~~~

The fine request offsets the replica to ``Df = Dc - 64``, and the 128
hypotheses ``tau = 0 .. 127`` (plus or minus 32 symbols around the coarse
delay) are the delays ``Df + tau``. ``Y(n)`` and ``A(n)`` are the received and
replica differential samples, with ``n`` counted from the first processed
sample of the fine phase. In this stage the slots of sample ``n`` count from
the cycle after its ``diff_valid``, so fine slot ``s`` is slot ``(s + 7) mod 8``
of *Sample timing*. ``A(n)`` is written in fine slot 1 of its period to bank
``(n mod 32) div 8`` at address ``8 ((n div 32) mod 8) + n mod 8``, a ring of
256 samples in addresses 0 to 63 of the four banks. The oldest sample that a
pass reads is ``A(n - 127)``.

The same banks keep the raw samples for the seed (*Frequency and gain seed*).
In fine slot 0 of the period of ``n`` the raw received sample ``r(n)`` and the raw
replica sample ``a(n)`` are written to all four banks at address
``(n - E) mod 512``, where ``E = 128 + 4 L`` is the number of fine samples:
bank 0 takes ``r_i``, bank 1 ``r_q``, bank 2 ``a_i`` and bank 3 ``a_q``, each
zero-extended to 16 bits. The write is left out when that address is below
64, so the raw samples ``n = E - 448 .. E - 1`` stand in addresses 64 to 511
at the end of the fine phase and never touch the ring of ``A``. Port A reads
only the ring in fine slot 0, so no address is read and written in one cycle.
Port B writes the raw samples of ``n`` in fine slot 0 and ``A(n)`` in fine
slot 1, one cycle apart at every rate.

The search runs four passes of ``L`` samples each after a warm-up of 128
samples that only writes ``A``. Pass ``p`` covers
``n = 128 + p L .. 128 + (p + 1) L - 1`` and computes::

  M(tau) = sum Y(n) conj(A(n - tau)),   tau = 32 p + 8 l + s

where lane ``l`` owns ``tau`` in slot ``s`` of each period. Each bank is read at
its own address in this stage, and the rotator again gives every lane a bank
of its own, because ``((n - s - 8 l) mod 32) div 8`` differs for each lane.
``A(n)`` reaches ``tau = 0`` from its register. Each lane keeps its sum for
``tau`` at address ``8 p + s`` of its accumulator, so all 128 sums are kept.
The first sample of a pass writes and later ones add. The sum of slot ``s`` is
read two cycles into the slot and written back three cycles after the read,
which fits in the 8-cycle period and never meets a read of the same address.

After the last pass the sequencer reads the 128 sums. The peak ``tau0`` is the
first largest magnitude, and it passes if ``16 mag(M(tau0)) >= FINE_THR *
(sum of the 128 magnitudes >> 7)``. ``FINE_THR`` resets to 96, a ratio of 6
(*Fine threshold* below). With ``m-``, ``m0`` and ``m+`` the
magnitudes at ``tau0 - 1``, ``tau0`` and ``tau0 + 1`` (0 outside the range),
the timing phase in eighths of a sample is::

  num = 8 (m+ - m-)          den = 2 (2 m0 - m- - m+)
  frac8 = sign(num) * min(4, floor((2 |num| + den) / (2 den)))   (0 if den <= 0)

The echo delay is ``Df + tau0 + frac8 / 8``. It is split into an integer part
``Dint`` and eighths ``f`` from 0 to 7 (``Dint = Df + tau0 - 1`` and
``f = 8 + frac8`` when ``frac8 < 0``).

Fine threshold
~~~~~~~~~~~~~~

``model/study_fine_threshold.py`` measures the ratio ``16 mag(M(tau0)) /
(sum >> 7)`` on 200 streams without an echo (a far-end signal at the echo's
level with noise, or noise alone) and on the 72 echoes of the seed study. It
runs each ``L`` with the smallest ``FINE_PSHIFT`` that keeps the bound of
design review R3 (8 from ``L`` 128 to 255, 7 below). Without the mean
removal of step 2 the ranges overlap at ``L`` 255 (noise up to 55.7, echoes
from 20.2). With it they stand apart down to ``L`` 128:

=====  =====================  ==================  ============
``L``  highest without echo   lowest with echo    ``FINE_THR``
=====  =====================  ==================  ============
255    66.0                   138.8               96
192    69.5                   109.3               88
160    71.7                   111.2               88
128    69.5                   102.2               84
96     74.7                   86.6                none
64     65.4                   67.2                none
=====  =====================  ==================  ============

The echo's ratio grows with ``L`` and the noise's does not. Software sets
``FINE_THR`` from ``L``: 96, the reset value, for ``L`` of 255 or more, 88 for
160 to 254, and 84 for 128 to 159. Each of these stands at least 1.6 dB from
both ranges, and the study exits with an error if one of them passes a stream
without an echo or fails an echo. Software keeps ``L`` at 128 or more, because
at 96 the ranges come within 1.3 dB of each other and at 64 they touch.

Frequency and gain seed
~~~~~~~~~~~~~~~~~~~~~~~

The carrier offset and the complex gain of the main echo are measured during
``DECIDE`` from the raw samples of the last ``W = 320`` fine samples, so that
the handover needs no time of its own. ``tau = Dint - Df`` pairs received
sample ``n`` with replica sample ``n - tau``, and a raw sample with a negative
index counts as 0. The window splits into five blocks ``b = 0 .. 4`` of 64
samples, ``n = E - 320 + 64 b + k`` for ``k = 0 .. 63``::

  G_b = sum r(n) conj(a(n - tau))                  29 bits a component, exact
  P   = sum |a(n - tau)|**2  over block 4          26 bits

Every block sees the same channel, so taps near the main echo change the size
and phase of each ``G_b`` alike, and the phase steps between blocks carry only
the carrier offset (design review F6). With ``theta_b`` the angle of ``G_b``
from the CORDIC (16-bit turns)::

  steps = sum over b = 0 .. 3 of wrap16(theta_(b+1) - theta_b)      18 bits
  word  = steps mod 2**24                                           NCO frequency word

``steps`` is 256 times the offset in 16-bit turns a sample, which is the NCO's
word directly. Each step spans 64 samples, so offsets up to ``fs / 128``
(113 kHz at 14.5 Msample/s) are unambiguous.

The gain is the last block's correlation over its power, divided by about the
CORDIC gain (1.6468) because the rotation below multiplies by it::

  D   = P + (P >> 1) + (P >> 3) + (P >> 6)
  q_x = sign(G_4x) * min(floor(|G_4x| * 2**14 / D), 2**17 - 1)      x = i, q  (0 when D = 0)

The scale ``2**14`` is 1.0 of the taps over the NCO's gain of 2. The phase of
``G_4`` belongs to the middle of block 4. The cursor tap first pairs with a
received sample ``Q + c + H + 31.5 - N_TAPS`` samples later (168.5 + ``c`` at
12 taps, with ``Q = 144`` from *Handover* and ``c`` the cursor), so the gain
is turned on by that many samples of the measured offset::

  half    = 2 Q + 2 c + 2 H + 63 - 2 N_TAPS                          (337 + 2 c at 12 taps)
  advance = wrap16(((steps >>> 6) * half) >>> 3)
  g       = sat18(rotate(q, advance))

The seed unit (``pcec_seed``) reads one sample pair from the banks every 2
cycles (3 in block 4, which adds ``P``), with two 12 x 10-bit multipliers, and
turns each ``G_b`` into its angle while the next block accumulates. The
division is a restoring division of 17 steps for each component. The seed is
ready 766 cycles after the sequencer starts it (*Cycle schedule*).

CORDIC
~~~~~~

``pcec_cordic`` turns vectors with 30-bit ``x`` and ``y``, and angles ``z`` are
16-bit fractions of a turn that wrap. With ``a(i) = round(65536 atan(2**-i) /
(2 pi))`` for ``i = 0 .. 13`` (generated by ``model/pcec_tables.py``), a step
turns by ``+a(i)`` as ``x, y, z = x - (y >>> i), y + (x >>> i), z - a(i)``, or
by ``-a(i)`` as ``x, y, z = x + (y >>> i), y - (x >>> i), z + a(i)``.

* Vectoring (the angle of ``G_b``): if ``x < 0`` the vector is first turned
  by half a turn (``x = -x``, ``y = -y``, ``z = 0x8000``), else ``z = 0``.
  Each step turns by ``-a(i)`` when ``y >= 0`` and by ``+a(i)`` otherwise.
  The result is ``z``.
* Rotation (the seed gain): ``z`` starts at the angle. If ``z`` is a quarter
  turn or more away from 0 (its top two bits differ), the vector is first
  turned by half a turn and ``z`` flips its top bit. Each step turns by
  ``+a(i)`` when ``z >= 0`` and by ``-a(i)`` otherwise. The result is ``x``
  and ``y``, 1.6468 times the turned vector.

Handover
--------

The final delay places the main echo on the cursor tap ``c`` (``CURSOR``):
``Dfin = Dint - c``. The sequencer sends the final request with the lead of
the alignment table, pulls ``N_TAPS + 2`` replica samples back to back into the
canceller's delay line through the NCO, seeds the taps and the NCO, and
switches the output to cancelled samples from received sample ``j = H``. Seeds:

* NCO phase 0 for the first sample pulled, frequency word ``word``;
* tap ``c`` = ``g * (8 - f) / 8`` and tap ``c + 1`` = ``g * f / 8``, each
  component rounded toward minus infinity, every other tap 0.

The sequencer sends the final request after exactly ``Q = 144`` received
samples have followed the last fine sample, at every sample rate, so that
the advance of the seed's phase is a constant. ``DECIDE`` ends well before
that at the full rate (*Cycle schedule*), and the samples in between pass
through.

Samples before ``j = H`` pass through uncancelled with the same latency, so no
sample is dropped or repeated. At the full rate the first cancelled sample
leaves at most 64 cycles after the first replica transfer (derived in
*Budgets*).

Canceller
---------

The replica rotator (``pcec_nco``) keeps a 24-bit phase ``phi`` and turns each
replica sample by it::

  k = phi[23:14],  C = round(2047 cos(2 pi k / 1024)),  Sn = round(2047 sin(2 pi k / 1024))
  x_i = (r_i C - r_q Sn) >>> 10,    x_q = (r_i Sn + r_q C) >>> 10

with ``r`` the 10-bit replica, and then adds the frequency word to ``phi``. The
table comes from ``model/pcec_tables.py``. ``x`` fits in 12 bits.

The FIR (``pcec_lms_fir``) keeps ``N_TAPS`` complex taps of 18 bits (1.0 is
``2**15``) and a delay line of ``N_TAPS + 2`` samples (design review R4). For
each received sample ``r(n)`` in tracking::

  y(n) = (sum_k w_k x(n - k)) >>> 15           (complex, full precision inside)
  e(n) = sat12(r(n) - y(n))                    the cancelled sample
  w_k  = sat18(w_k + ((e(n) conj(x(n - k))) >>> MU_SHIFT))

The update of ``e(n)`` is applied after the sum for ``n + 1`` has read each tap
and before the sum for ``n + 2`` reads it, so exactly the taps of sample
``n + 2`` are the first to use it, at every input rate. The sum reads
``ceil(N_TAPS / 8)`` complex taps a cycle, oldest first, through 18-bit
coefficient muxes and an adder tree. That is two taps a cycle for 6 cycles at
12 taps, two for 8 cycles at 16 taps and three for 8 cycles at 24. Reading the
oldest taps first lets the sum start in the sample's own slot 0, while the
newest replica sample is still in the NCO, and gives a latency from
``rx_valid`` to ``can_valid`` of the sum's cycle count plus 3 (11 cycles at 16
and at 24 taps, 9 at 12).

The delay line has no reset. After a reset of the core, position ``p`` holds a
sample of the new stream once ``p + 1`` samples have entered the line. Until
then it holds what it held before the reset (unknown after power-up), in an
order that is not specified. A sum or an update that read such a position
would not be defined, so the handover fills all ``N_TAPS + 2`` positions
before the first cancelled sample (*Handover*), and the samples before it
pass through without reading the line.

On the test cases' echo channel (a main tap and taps at -4, 2, 4 and 6
samples with gains 0.04, 0.12, 0.08 and 0.05), with a 50 kHz carrier offset,
the far end 25 dB and noise 40 dB below the echo, the true delay and the exact
frequency word, the canceller reaches 31.4 dB of cancellation at ``MU_SHIFT``
8 (``model/study_depth.py``). *Performance* gives what a whole acquisition
reaches.

In tracking with ``FT_ENABLE`` set, the NCO frequency follows the phase drift
of the cursor tap. Every 256 samples the canceller computes
``d = (Re(w_ref) Im(w_c) - Im(w_ref) Re(w_c)) >>> FT_SHIFT`` from the 18-bit
taps, adds ``sat24(d)`` to the frequency word, and sets ``w_ref = w_c``.
``w_ref`` starts as the seeded cursor tap, and a step of the delay tracking
loads it again. ``w_c`` is the cursor tap that the sum of tracking sample
``m`` reads, for ``m`` = 256, 512 and so on. The NCO first adds the corrected
word to its phase after it has rotated the replica sample that enters the line
for sample ``m + 2``, so that sample is still rotated with the old phase.

Delay tracking
--------------

The echo's delay drifts in tracking. A range rate of 1 m/s changes the
two-way path by 6.7 ns a second, so the echo moves by one sample (69 ns) about
every 10 s, or every 145,000 samples, and would leave a 12-tap window within a
minute or two. With ``WALK_ENABLE`` set, the canceller walks its window with
the echo. It moves the taps and the replica stream by one sample together, so
the filter that the taps describe does not change at the step.

Tap k multiplies the replica sample that was sent ``Dfin + k`` samples before
the received sample, because the line takes one replica sample a period. If
the echo moves one sample later, its main tap moves from ``c`` to ``c + 1``.
When the line takes no replica sample in one period, entry ``k`` then holds
the sample that entry ``k + 1`` would have held, so the same filter needs
``w'_k = w_(k+1)``, and the replica stream is one sample later
(``Dfin + 1``). The main tap is back on ``c``. An echo that moves earlier is
followed the same way with two replica samples in one period.

Decision
~~~~~~~~

Tracking samples are numbered ``m`` from the first cancelled sample
(``m = 0`` is received sample ``j = H``). Every ``WALK_INTERVAL = 512``
samples the canceller reads the taps, one a sample: at ``m = 512 i + k``, for
``i >= 1`` and ``k = 0 .. N_TAPS - 1``, it takes tap ``k`` as the sum for
``y(m)`` reads it and forms::

  E_k = (Re(w_k) >>> 8)^2 + (Im(w_k) >>> 8)^2

After tap ``N_TAPS - 1`` it sums the energy before the cursor pair
(``A``, ``k < c``), in the pair (``P``, ``k = c`` and ``c + 1``) and after it
(``B``, ``k > c + 1``), and decides:

=================================  ====================================
condition                          step
=================================  ====================================
``B > A + (P >> 1)``               +1, the echo has moved a sample later
``A > B + (P >> 1)``               -1, the echo has moved a sample earlier
otherwise                          none
=================================  ====================================

A scan decides only when ``WALK_ENABLE`` is set at every one of its
``N_TAPS`` tap reads. A scan that ``WALK_ENABLE`` cuts, because it is clear
at one of them, ends at that read and makes no decision. Setting
``WALK_ENABLE`` during a scan starts no scan before the next interval, at
``m = 512 (i + 1)``, which reads all taps afresh. A handover, START or ABORT
ends a scan under way, and tracking after a handover numbers its samples from
``m = 0`` again. A decision therefore never mixes taps of two intervals, which
differ once the echo moves between them. ``WALK_ENABLE`` acts on the tap reads
only, so the decision of a complete scan is carried out even if
``WALK_ENABLE`` clears before its step.

The window between the two thresholds is the hysteresis. An estimate with the
band-limited interpolator of a roll-off of 0.35 at two samples a symbol puts a
step where the main echo is about 0.85 samples past the centre of the pair.
The step leaves it about 0.15 samples on the other side, 0.7 samples from the
opposite threshold. An echo between two taps therefore never makes the window move
back and forth. The part of the handover seed that lies outside the signal's
band is never adapted by the LMS and stays in the pair, which is why ``P``
counts half. A drift in whole samples, as in the test cases, can leave the
window one sample behind the echo until the next drift, because an echo on
tap ``c + 1`` is inside the hysteresis.

Step
~~~~

A decision of +1 or -1 is taken in tracking sample ``p = 512 i + N_TAPS + 1``,
the second sample after the last tap was read:

===============================  =========================  =========================
                                 +1 (later)                 -1 (earlier)
===============================  =========================  =========================
replica samples pushed for p     none                       two
taps read by the sum of p        ``w'_k = w_(k+1)``,        ``w'_k = w_(k-1)``,
                                 ``w'_(N_TAPS-1) = 0``      ``w'_0 = 0``
``FINAL_DELAY``                  ``Dfin + 1``               ``Dfin - 1``
``w_ref``                        ``w'_c``                   ``w'_c``
===============================  =========================  =========================

The taps move after the update of ``e(p - 2)`` has been applied to them in the
old order. The update of ``e(p - 1)`` is formed from the line of period ``p``
one tap further on (``x(p)`` at position ``k + 1``), which is where
``x(p - 1 - k)`` sits in a normal period, so after a step it is already in the
new order. No update is lost, and the error of sample ``n`` still updates the
taps of ``n + 2``. After a -1 step the cleared tap 0 takes ``e(p - 1)`` times
the conjugate of the first of the two new replica samples.

The NCO turns each pushed replica sample and then adds the frequency word. In
a period without a push its phase does not advance, and in a period with two
pushes it advances twice, so every replica sample is turned by the phase that
it would have had without the step.

Frequency tracking reads ``w_c`` at ``m = 256, 512, ...``, which never falls
on a step sample. At a step ``w_ref`` is loaded with the moved cursor tap as
the sum of ``p`` reads it, so the next frequency step measures the phase drift
from ``p`` on and never sees the jump of the tap's content.

Limits
~~~~~~

A step is not taken, and the sticky bit ``WALK.LIMIT`` is set, when it would
take ``Dint = FINAL_DELAY + CURSOR`` out of the delays that the coarse search
covered, ``BASE`` to ``BASE + S N - 1``, or further away from them. A +1 step
is refused when ``Dint`` is ``BASE + S N - 1`` or more, and a -1 step when
``Dint`` is ``BASE`` or less. ``Dint`` is compared as ``Dint - BASE`` modulo
``2**24``, read as a signed number, so the limits hold across the wrap. The
acquired ``Dint`` can lie up to 64 samples below the range (bin 0) or above it
(the last bin), and a step back towards the range is always allowed, so the
walk never freezes there. ``Dint`` thus never falls below ``BASE - 64``, and
the final request ``Dint - CURSOR + N_TAPS + 1 - H`` stays at ``BASE - 66`` or
more, which is positive because ``BASE`` is 68 or more.

A -1 step needs two replica samples in one period. The buffer presents a
sample at most 16 cycles after a request and then one a cycle while
``rep_ready`` is high, which keeps the skid buffer full between received
samples. The step is taken only if the skid buffer holds two samples in the
cycle in which the taps move. Otherwise it is not taken, ``WALK.SHORT`` is
set, and the next decision, 512 samples later, can take it. A step never
causes an underflow.

After an underflow in tracking the handover is repeated at the current
``FINAL_DELAY``, which includes every step taken before the underflow, with
the seeds of the acquisition. A step of sample ``p`` counts when sample
``p - 1`` came before the underflow, because its taps and ``FINAL_DELAY`` move
with the update pass of ``p - 1``. ``WALK`` is cleared by each final request,
so its counts and bits cover the tracking since the last handover.

An underflow in ``HANDOVER``, in the first handover or a repeated one,
repeats the handover in the same way and never ends in ``ERROR``
(``doc/interface.rst``, *Replica and delay request*).

The taps move in a single cycle, with the write of the last tap pair of the
update of ``e(p - 2)``. The sum of ``p`` reads every tap moved, as the table of
*Step* gives, at every sample rate. At 12 taps the move falls at the end of
cycle ``t + 8`` of sample ``p - 1`` (*Cycle schedule*). At the full rate the
sum of ``p`` reads its first pair, taps 10 and 11, in that same cycle, while
the tap registers still hold ``w_10`` and ``w_11``. The canceller therefore
gives that read the moved values directly: ``w_11`` and 0 for +1, ``w_9`` and
``w_10`` for -1, each with the update of ``e(p - 2)``. A plain read of the
registers would give taps 10 and 11 the old ``w_10`` and ``w_11`` and a
different ``e(p)``. The forwarding covers one group of taps, which is enough
for six groups (12 taps at two a cycle, or 18 at three). With eight groups
(16 or 24 taps) the sum of ``p`` would read three groups before the move, and
all three would need it.

Figures
~~~~~~~

``model/study_walk.py`` runs the canceller on the test cases' channel with
the echo moving by one sample every 2,000 samples, six times, later in one run
and earlier in another. The canceller starts at the true delay and frequency
with all taps 0, at echo fractions of 0 and 0.625 of a sample (later) or 0 and
0.375 (earlier), seeds 1 to 4. The window stays within one sample of the echo
in all 16 runs, with no step in the wrong direction. Without the walk the
depth of the last 1,000 samples is 15.4 to 18.3 dB (later) and 0.7 to 2.3 dB
(earlier). With it every 1,000-sample block without a drift instant keeps
25.0 dB or more, and the blocks in which the echo jumps drop to 14.1 to
14.9 dB while the LMS follows the jump. The study also runs the test cases
``walk_later`` and ``walk_earlier`` through the whole acquisition, where the
window likewise stays within one sample of the echo.

The two cases drift by four samples, at 2,000, 4,000, 6,000 and 8,000 samples
after tracking starts, with 4-symbol frames, ``K`` 64 and ``L`` 256, on
channels of the seed study's set (``close_large_+0.0k_180`` and
``cases_small_+72.5k_90``). ``L`` 256 lets them keep ``FINE_THR`` at its
reset value of 96 (*Fine search*). The acquisition
then takes 3,873 samples from the request at sample 16, so a case has 13,889
samples, about 111,000 cycles at the full rate. The echo moves in whole samples, as in the
requirement's test, rather than continuously.

Performance
-----------

The canceller must reach the figures below after every acquisition within
these conditions. Each has its reason:

* Carrier offset up to plus or minus 72.5 kHz (0.5% of the sample rate). The
  offset is the sum of the errors of the satellite's translation oscillator and
  of the terminal's own up- and down-converters, a few ppm each at Ku band, and
  the Doppler shift of a geostationary link, which stays well under 1 kHz. The
  seed resolves 113 kHz, so the range keeps a margin for noise in the block
  phases.
* Echo spread of 12 samples (6 symbols, half as many symbols as the 12 taps),
  from 4 samples before the main echo to 7 after it with ``CURSOR`` 4. Taps
  within two samples of the main echo are allowed at any strength up to 0.4 of
  it. The frequency seed does not depend on them, because every block sees
  the same channel. The gain seed does, since ``G_4`` also collects the
  neighbours through the pulse's correlation, and the LMS then corrects the
  taps.
* Echo of 105 to 640 LSB rms a component, with the replica at 120 LSB rms. The
  far end 25 dB and the noise 40 dB below the echo.
* ``MU_SHIFT`` 8, ``FT_ENABLE`` 1, and ``FT_SHIFT`` set from the ratio of the
  received to the replica level, ``round(log2(g**2 * 2 pi * 256 / 2**24))``
  with ``g = 2**14 * rx_rms / replica_rms``, both measured over the samples of
  the coarse stage. The smallest echo gives 14. The largest lies at 19.5, so
  its measured level gives 19 or 20. This holds the gain of the frequency
  tracking loop between 0.7 and 1.4.
* The acquisition registers of the study: ``FRAME_LOG2`` 2, ``K`` 128,
  ``COARSE_PSHIFT`` 8, ``COARSE_THR`` 48, ``L`` 256, ``FINE_PSHIFT`` 9,
  ``FINE_THR`` 96 and ``BASE_DELAY`` 100, with the echo 322 samples after
  ``BASE``. The shifts are set from the levels of each stream, for features
  of about 32 LSB rms and differential samples of about 40
  (``model/gen_cases.py``), which gives ``RX_DSHIFT`` 0 to 6, ``REP_DSHIFT``
  4, ``RX_FSHIFT`` 5 to 13 and ``REP_FSHIFT`` 10. ``WALK_ENABLE`` is 0.

=======================================  ===========  ===========================
figure                                   required     worst of 72 acquisitions
=======================================  ===========  ===========================
frequency seed error                     28 kHz       2.36 kHz
echo in the first 16 cancelled samples   -3 dB        -5.1 dB
depth after convergence                  25 dB        27.7 dB
cancelled samples to reach 25 dB         1,500        1,088
=======================================  ===========  ===========================

Depth is the echo power over the residual echo power (the cancelled samples
less the far end and the noise), over the last 2,000 of 4,000 tracking
samples. The samples to reach 25 dB are counted from the first cancelled
sample to the end of the first 256-sample window that holds 25 dB, with the
windows starting every 16 samples from the first cancelled sample. The
frequency seed must stay within the 28 kHz that the tracking loop pulls in
(half a turn in 256 samples). The first cancelled samples must hold less echo
than the received ones, because a seed with the wrong phase adds echo instead
of removing it (design review S5).

``model/study_seed.py`` runs the whole acquisition of the model on a fixed set
of 72 channels: offsets of -72.5, 0 and +72.5 kHz, carrier phases of 0, 90,
180 and 270 degrees, echoes of 105 and 640 LSB rms, and three echo shapes:

=========  ==========================================  ==================
shape      taps against the main echo (lag: gain)      delay fraction
=========  ==========================================  ==================
cases      -4: 0.04, 2: 0.12, 4: 0.08, 6: 0.05         0
close      -2: 0.2, -1: 0.3, 1: 0.25, 2: 0.15          3/8
late       1: 0.4, 2: 0.2, 4: 0.1, 6: 0.05             1/2
=========  ==========================================  ==================

The taps have random phases. The study exits with an error when an
acquisition misses a figure, and all 72 meet every figure. The slowest,
``close_small_+0.0k_180``, reaches 25 dB after 1,088 samples, so the
requirement of 1,500 samples (103 us at the full rate) keeps a margin of a
third. With ``L`` 255 and ``FINE_PSHIFT`` 8 (the reset values,
``model/study_seed.py --fine-l 255``) the worst figures are 2.70 kHz,
-4.0 dB, 28.3 dB and 1,040 samples. With ``L`` 128 and ``FINE_THR`` 84 four
channels take 1,216 to 3,024 samples to reach 25 dB and one stays at
24.1 dB, so the figures are given for ``L`` 255 and 256 only.

Sequencer
---------

The sequencer (``pcec_sequencer``) runs the acquisition and tracking states:
``IDLE``, ``FILL``, ``COARSE``, ``FINE``, ``DECIDE``, ``HANDOVER``, ``TRACK``
and ``ERROR``, with the codes of ``doc/interface.rst``. A start command in any
state begins a new acquisition. The sequencer then copies the acquisition
fields of the active configuration (``FRAME_LOG2``, the PSHIFTs, the
thresholds, ``K``, ``L``, ``BASE``, the DSHIFTs, the FSHIFTs and ``CURSOR``,
106 flops), and the feature extractors, the correlator, the seed unit, the
handover and the walk limits work from that copy until the next start. An
update during an acquisition therefore cannot change ``E = 128 + 4 L``, the
raw-sample addresses or a pass length in the middle of the fine phase, and the
walk keeps to the delays that its own coarse search covered. ``MU_SHIFT``,
``FT_SHIFT``, ``FT_ENABLE`` and ``WALK_ENABLE`` are not copied and act as soon
as an update is taken. An abort returns to ``IDLE``. Errors (no coarse peak, no fine peak, saturation, replica
underflow during acquisition) go to ``ERROR``, which passes samples through and
raises the error interrupt. An underflow in tracking or in ``HANDOVER``
counts, switches the output to pass-through and starts the handover again at
the current ``FINAL_DELAY`` with the same seeds (*Limits* of *Delay
tracking*).

In ``DECIDE`` the sequencer reads the 128 fine sums, tests the threshold,
computes the timing phase and the final delay, and then starts the seed unit
with ``tau``. It counts the received samples that follow the last fine sample
and starts the final request in the cycle in which the 144th is accepted, once
the seed is ready. A start or abort taken in ``DECIDE`` stops the seed unit in
the same cycle. It makes no further bank read, so its port-A reads never meet
the writes of the next acquisition, and it loads neither the seed gain nor the
frequency word, unless the command falls in ``t + 927`` of *Cycle schedule*,
at whose end the seed is loaded. Those keep the values of the last seed that
completed, or 0 after reset. A repeated handover after an underflow starts the
NCO at phase 0 again with the old seed, whose phase then no longer matches the
echo, so its first cancelled samples may hold more echo than the received ones
until the LMS has converged.

Cycle schedule
--------------

The units hand samples to each other with one-cycle strobes, so each schedule
counts from the strobe that starts it (cycle ``t``). These are the RTL's fixed
latencies, which the testbench and the model's request times rely on.

========================================================  ===================
event                                                     cycle
========================================================  ===================
``rx_valid`` at the port                                  ``t``
sample accepted, slot 0 (``smp_valid``)                   ``t + 1``
differential sample ready (``diff_valid``)                ``t + 7``
feature of a frame's last sample ready (``feat_valid``)   ``t + 13``
cancelled sample at the port (``can_valid``), 12 taps     ``t + 9``
========================================================  ===================

Coarse sweep, from ``feat_valid`` in cycle ``t``: the banks are read for sweep
cycle ``c`` in ``t + 1 + c``, ``Ft(k)`` is written in ``t + 2``, and the
accumulator of bin ``c`` is read in ``t + 3 + c`` and written in ``t + 6 + c``.
``coarse_done`` follows the last sweep in ``t + B + 7``, and when the peak
passes, the fine request's ``dly_valid`` follows in ``t + B + 19``.

Fine pass, from ``diff_valid`` in cycle ``t``: the banks are read for slot ``s``
in ``t + 1 + s``, ``A(n)`` is written in ``t + 2``, and the accumulator of slot
``s`` is read in ``t + 3 + s`` and written in ``t + 6 + s``. The raw samples
of ``n`` are written in ``t + 1``. ``fine_done`` follows the last sample in
``t + 14``. A readout request gives its sum 4 cycles later.

Decision and seed, from ``diff_valid`` of the last fine sample in cycle ``t``:
the seed unit starts in ``t + 162`` and reads the banks for window sample
``k`` in ``t + 163 + 2 k`` (``t + 675 + 3 (k - 256)`` in block 4), and the
seed is ready in ``t + 928``. At the full rate the 144th following sample is
accepted in ``t + 1146``, 218 cycles later, and ``dly_valid`` of the final
request follows in ``t + 1149``.

Delay request: ``rep_enable`` falls at least 3 cycles before ``dly_valid``, so
that ``rep_ready`` is low in the request cycle, and the skid buffer is emptied
in that cycle. Received sample ``j = 0`` is the first accepted two or more
cycles after ``dly_valid``.

LMS loop at 12 taps, from ``smp_valid`` of sample ``n`` in cycle ``t``: the sum
reads tap pair ``g`` (oldest first) in ``t + g`` for ``g = 0 .. 5``, and
``e(n)`` is at the port in ``t + 8``. The update of ``e(n)`` runs two cycles
behind the sum of ``n + 1`` and writes each pair three cycles after that sum
has read it. At the full rate the sum of ``n + 2`` reads the same pair four
cycles after the write, which is the loop's spare time.

Walk step at 12 taps, from ``smp_valid`` of sample ``p - 1`` in cycle ``t``:
the update of ``e(p - 2)`` writes its last pair, and every tap moves, at the
end of cycle ``t + 8``, in which the sum of ``p`` reads its first pair at the
full rate (*Limits*). The skid buffer's two entries are tested in that cycle,
and ``FINAL_DELAY`` changes one cycle later. Sample ``p`` pushes no replica
sample (+1), or pushes one in the cycle of its ``smp_valid`` and one in the
cycle after (-1).

Budgets
-------

=====================================  ======================================================
item                                   figure
=====================================  ======================================================
cells                                  about 57,000 at ``N_TAPS = 12``, planned ceiling 64,000
setup at the slow corner               8.62 ns less 0.26 ns, cells derated late by 1.12, nets by 1.05
hold                                   0.05 ns, early derate 0.95, at slow and fast
transition                             0.6 ns data, 0.35 ns clock, 150 ps at clock pins (typical)
latency ``rx_valid`` to ``can_valid``  20 cycles at most, fixed, the same in pass-through
LMS                                    the error of sample ``n`` updates the taps of ``n + 2``
handover                               64 cycles at most from the first replica transfer
throughput                             one cancelled sample per 8 cycles at the full rate
SRAM read path                         7.4 ns derated access into a flop at the macro
=====================================  ======================================================

The planned size was first estimated at 32,000 cells at 16 taps. The first
synthesis measured 48,787 at 16 taps and 46,281 at 12 (``runs/place-03.rst``),
because the canceller's complex multipliers, the four lanes and the scan flops
do not shrink with the tap count, so the plan is corrected to the measured size
of about 48,000 cells at ``N_TAPS = 12``. The seed unit, the tap walk and the
configuration copy that design review findings S1, S5, F6 and C5 added bring
it to 56,910 (``runs/route-03.rst``), so the plan now holds about 57,000. The
specification's cell limit of 64,000 is the ceiling of planned cells, twice
the first estimate, because synthesis settings alone move a count by half.

The handover budget at the full rate: the final request follows a sample, so
received sample ``j = 0`` is sampled 1 to 8 cycles after ``dly_valid`` and
``j = H = 5`` 41 to 48 cycles after it. The buffer's 16 cycles, the
``N_TAPS + 2 = 14`` pulls and the NCO's 3-cycle pipeline fill the delay line by
cycle 33, before that sample is accepted. The fill takes ``N_TAPS + 21``
cycles, so it fits in the 41 cycles up to 20 taps. At 24 taps it would take
45 cycles, and a larger filter needs a buffer that answers sooner than 16
cycles. The first replica transfer is no
earlier than cycle 1, so the first cancelled sample leaves at most
``48 - 1 + latency`` cycles after it. This holds the handover to 64 cycles for
a latency of 17 cycles or less, which the canceller's pipeline must meet.

RTL freeze
----------

The RTL is frozen at commit ``7ddda9d``. The outline that 52% utilization
gives from the frozen netlist (47,956 cells with the scan flops, and the
eight macros) is a die of 2,081.76 x 1,598.94 um (1.302:1), 3.329 mm2, with a core of
2,072.16 x 1,583.82 um. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The tap
walk, the seed unit and the differential mean of review findings S1, S5, F6
and F2, and the fixes C1 to C5 (``doc/design_review.rst``), were built under
this rule in the same outline (``doc/floorplan.rst``, *Die size*).

From release 1.3, ``rtl/`` holds the RTL of the released netlist, with the
functional ECOs of ``eco/`` in it. The layout that the ECOs start from, that
of release 1.2, is built from ``rtl/`` with the patches of ``eco/`` reversed,
newest first, and make rebuilds its DEF byte for byte. A patch that no longer
reverses stops the build.

Floorplan
---------

The floorplan is derived in ``doc/floorplan.rst``. The process and aging
monitor's keep-out, 150 x 150 um at half the die height and a third of the way
in from the west edge, must be free of cells and of Metal1 to Metal3. From
release 1.3 it is also free of every other layer that the block uses, Metal4,
Metal5 and TopMetal1, with their vias, so that the chip can bring the
monitor's supplies and signals down through via stacks from TopMetal2. The
abstract leaves the keep-out open on every layer.

The change is made in the wiring of the signed-off layout. Cells, fill cells,
pins, pin order, outline and the clock tree's cells stay where they are. A
routing blockage on Metal4, Metal5 and TopMetal1 covers the keep-out, and every
net with a wire or via inside it is routed again around it, the clock trunks
with their rule on Metal4 and Metal5. The middle band leaves about 155 um
between the keep-out and each replica row, so a crossing net gains at most
about 150 um of wire, about 25 fF. On a drive-1 driver at the slow corner that
adds about 0.15 ns of transition, so a net at 0.45 ns or more can pass the
0.6 ns limit. Every crossing net is therefore listed with its driver, load,
transition, slack and estimated detour before the reroute. A net that then
breaks a limit is repaired outside the keep-out by resizing its driver or
adding a buffer, with fill cells moved aside, and each changed cell is listed
in the frozen comparison. A new placement in the frozen outline is taken only
if that fails, and its run record gives the cause. The four TopMetal1 straps
that crossed the keep-out end at its north and south edges. Each piece stays a
supply pin, joined to the rails by the via stacks outside the keep-out, and
the chip feeds it where one of its TopMetal2 straps crosses it.

Test mode
---------

In scan test (``test_mode`` 1) the tester drives ``clk`` and ``pclk``. The
paths between the two domains, which are crossings in function, are then
single-cycle paths in capture. A timing view leaves these paths out, so the
scan description and the integration notes state the largest skew between the
``clk`` and ``pclk`` pins that shift and capture tolerate at each corner,
taken from the smallest cross-clock setup and hold slack of a capture-mode
timing run of the final layout.

From release 1.4 shift and capture tolerate at least 0.3 ns of that skew, in
either order, at every corner. About 330 crossing endpoints (the first stage
of each synchronizer and the registers that load the configuration and status
holding registers) are flop to flop, so the block earns the skew with delay
cells ahead of each of them. They are sized from capture's hold at the fast
corner with the skew, to at least 0.05 ns of margin on parasitics extracted as
sign-off extracts them. One ``sg13g2_dlygate4sd3_1`` gives about 0.25 ns at the
fast corner and 0.67 ns at the slow one, and an endpoint takes at most two
cells. In function these paths are asynchronous crossings bounded at 8 ns by
their ``set_max_delay`` and qualified by toggles that arrive two cycles later,
so the delay costs them nothing.

Capture is a sign-off mode (``constraints/pcec_capture.sdc``): both clocks at
40 ns from one source, ``test_mode`` 1 and ``scan_en`` 0, with the skew carried
as 0.3 ns of inter-clock uncertainty on top of the limits'. In capture the
resets are not held. Each has an input delay on its own clock at the release
point that ``doc/interface.rst`` states (*Test mode*), so recovery and removal
from the ports, which reach every flop directly in test mode, are timed.

The views never read optimistic against flat timing of the block: at most
2 ps on any arc, corner and mode, and at most 40 ps of pessimism, each
difference above 20 ps explained by its cause. A port whose long wire the
view lumps into its pin capacitance gets a buffer beside its pin, so that the
wire lies inside the view's arcs.
