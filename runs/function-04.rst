function-04: the release 1.1 checks on the 1.0 RTL
===================================================

Release 1.0 left specified behaviour without a bench run: the walk's
``SHORT`` flag, the upper walk limit, walk steps next to an underflow, START
and ABORT in ``DECIDE``, an UPDATE of ``L`` during ``FINE``, and what
``FINAL_DELAY`` and ``FINE_RES`` read during ``DECIDE``. The specification
now states each outcome (``doc/interface.rst``: the ``WALK`` outcome table,
*Replica and delay request*, *Results of an acquisition*, *Where requests
meet*), and two runs check them on the unchanged RTL of ``a5dd8cc``:

``walk_upper``
  The model case of the same name puts the echo in the last coarse bin, one
  sample above the coarse search's delays (``Dint`` 2,148 against
  ``BASE + S N - 1`` = 2,147). The earlier step back into the range is taken
  at ``m`` 1,549, and the later steps at 2,061 and 2,573 are refused with
  ``WALK.LIMIT``, as lines 24 and 25 of the case give (-1, 2,143).

``decide``
  Three synthetic acquisitions: ABORT during the readout of ``DECIDE``
  (``FINAL_DELAY`` and ``f`` stay 0, no seed, no request), START after the
  decision cycle (the new ``FINAL_DELAY`` and ``f``, ``SEED_I``, ``SEED_Q``
  and ``FREQ`` kept), and an acquisition whose ``L`` is changed by UPDATE in
  ``FINE``. In its tracking the delay buffer is capped around the steps
  that the bench's model predicts: a short earlier step, earlier and later
  steps with the underflow at ``p - 1`` (not taken) and at ``p + 1``
  (counted), and a repeated handover one sample short of its fill.

Every new check passed on the 1.0 RTL at the first run, so release 1.1
needs no functional ECO. The sign-off bench check of commit ``6bd33eb``
(``signoff run signoff/pcec.toml --only bench``)::

  PASS  bench        16 of 16 items passed
        note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_latency_cycles=9 bench_handover_cycles=51 bench_cycles_per_output=8

Each new check was seen to fail on a mutated copy of the RTL (12 hand
mutants, ``tb/README.rst``, *Mutants of the new checks*). One survives: the
``FINAL_DELAY`` gate with ``in_track`` stuck at 1, which only a START or
ABORT between sample ``p - 1`` and the tap move could show. Four of the
mutants are planted by the sign-off faults check (``[[fault]]`` in
``signoff/pcec.toml``, patches in ``tests/cases/faults``), and all four were
caught in a partial run of commit ``f3f66bc``: ``final_delay_early`` and
``short_refusal`` by ``decide`` alone, ``upper_limit`` by ``walk_upper``
alone, and ``final_load`` by every run that tracks, since that mutant also
restarts the seed in every cycle of ``DECIDE``.

Run time
--------

The CPU seconds of the runs, summed, are the bench check's figure. They
move by a tenth or more with the machine's load, so both benches were
measured the same morning:

====================================  ============  =============
bench                                 runs          CPU, all runs
====================================  ============  =============
1.0 (commit ``fa8cb6f``)              10            39.7 s
1.1 (commit ``6bd33eb``)              12            44.9 s
====================================  ============  =============

The two new runs take 0.8 s (``walk_upper``) and 1.4 s (``decide``), and
``full32`` alone moved from 15.9 s to 18.6 s between the two checks. The
twelve runs are over the 40 s that the runs should keep to. In the whole
runs of the same day, ``signoff-06`` (1.0 bench) and ``signoff-07`` (1.1
bench), they took 42.2 s and 43.1 s, against 37.8 s for the ten runs in
``signoff-05``.
``full32`` cannot be shortened, because its 2,048 bins fill the history for
2,047 frames of 64 samples at the full rate. A profile of run ``walk_upper``
(the bench built with the simulator's function profiling, read with gprof)
puts 40% of the time in the model of the clock gate ``sg13g2_slgcp_1``,
which the bench check builds from the cell library and the simulator
evaluates several times a cycle for each gate, and 27% in the scheduler's
trigger evaluation. The bench's own code takes about 3%, so no change to the
bench alone can bring the runs under 40 s without removing stimulus.

Not checked
-----------

An underflow in the first handover of an acquisition, a buffer that stays
starved over several handovers, an UPDATE of ``K`` during an acquisition,
``FINAL_DELAY`` after an acquisition that ends in error 2, and a START or
ABORT in the decision cycle itself (``tb/README.rst``, *Not checked*).
