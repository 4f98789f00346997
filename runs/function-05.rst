Function-05: the bench of release 1.2.1 and the mutant check
=============================================================

Release 1.2 signed off every check but the mutants: the locked bench caught
25 of 30 against the bar of 26 (``signoff-08``). With the bench open again,
release 1.2.1 adds the cases that ``tb/README.rst`` listed as not checked,
takes the five survivors one by one, and fixes the one defect that a new
case found through a functional ECO (``runs/eco-01.rst``). The figures here
are from the partial run ``signoff run signoff/pcec_eco.toml --only
design,bench,coverage,mutants`` of commit ``7848905`` (folder ``eco-fn2``),
on the RTL of the ECO::

  PASS  bench        16 of 16 items passed, 74 s
  PASS  coverage     3 of 3 items passed, 80 s
  PASS  mutants      2 of 2 items passed, 232 s
  figures: bench_latency_cycles=9 bench_handover_cycles=51 bench_cycles_per_output=8

The mutant check
----------------

The draw is that of release 1.2: the ECO's edits leave every drawn
expression's text as it was. Each survivor was taken again, with register
values at the ends of their ranges, each reset alone at each phase of the
other clock, and the outputs in cycles where their valid is low.

==================================================  ===================================================
survivor                                            outcome
==================================================  ===================================================
21, ``track_count <= LAST_TAP`` stuck at 1 in       caught by ``walk_scan`` (run ``walk_earlier``), a
``scan_active``                                     scan that ``WALK_ENABLE`` misses from tap 0
0, ``neighbour_difference[9]`` stuck at 1 in        no input reaches it: the divider gives 0 for
``frac_zero``                                       ``num = 0`` at every curvature
5, ``op_rx_zero[2]`` stuck at 0 in ``u_seed``       no input reaches it: the replica factor of every
                                                    product that reads such a sample is 0
10, ``core_reset_flag`` stuck at 0 in ``absorb``    differs only with ``test_mode`` 1 (101 of 8,540
                                                    swept sequences), none of 15,484 in function
16, ``u_reset_echo_sync.q`` without reset           differs only with ``test_mode`` 1 (364 of 4,032),
                                                    none of 10,976 in function
==================================================  ===================================================

The check now catches 26 of 30 mutants over all modules and 20 of 20 in
control logic (2 others proved equivalent, 2 set aside), and
``signoff/pending`` is empty. In the whole run ``signoff-09`` mutant 21 was
caught by run ``walk_earlier`` (``mutants/runs/21.log.cmd`` repeats it with
``+signoff_mutant=21``), which ended::

  ERROR walk_earlier: WALK reads 00010000, model later 0 earlier 0 limit 0 short 0
  BENCH FAIL 1 errors

The reasoning for each remaining survivor is in ``tb/README.rst``,
*Mutants that no run can catch*.

Sign-off replaces a survivor when its proof shows that it changes no output.
The proof of each of the four stops undecided, so the check was run again
at other values of ``patience`` on the release 1.2 RTL and bench (commit
``2867dc4`` with the patience changed in a copy):

========  ====================  =========================  ======================
patience  mutant check          proof CPU limit            survivors decided
========  ====================  =========================  ======================
1         293 s                 20 s (15 s set-aside)      none
2         718 s in signoff-08   20 s (15 s set-aside)      none
10        230 s                 20 s (15 s set-aside)      none
50        302 s                 20 s (15 s set-aside)      none
========  ====================  =========================  ======================

Each proof's command line (``mutants/proofs/proofN.log.cmd``) holds
``prlimit --cpu=20`` at every patience, so patience gives the proofs no more
time and adds nothing to the mutant check, to ``make signoff`` or to CI. The
check's time follows the machine's load. The configurations keep
``patience = 2``.

New cases
---------

All fold into existing runs, so the bench still has twelve. Each new check
was seen to fail on a hand mutant (``tb/README.rst``, *Mutants of the new
checks*, 21 new rows), and one mutant of them survives: ``K`` read from the
active configuration, which only an UPDATE between START and the
acquisition request could show.

================  =====================================================  =============================================
run               added                                                  defect seen in a hand mutant
================  =====================================================  =============================================
``walk_later``    START and ABORT between ``p - 1`` and the tap move     ``FINAL_DELAY`` gate with ``in_track`` stuck at
                                                                         1; the release 1.2 RTL itself (``WALK``)
``decide``        START in the decision cycle ``t + 162``                ``~take_command`` left out of ``final_load``
``errors``        ``FINAL_DELAY`` and ``f`` after error 2                ``final_load`` on a failed fine threshold
``walk_upper``    an UPDATE of ``K`` in ``FILL`` with a nonzero stream,  ``K`` read when the sweeps start; underflow in
                  four starved handovers from the first one              ``HANDOVER`` to ``ERROR``, uncounted, ignored,
                                                                         or tested one sample early
``resets``        a configuration write during an UPDATE, a second       no holding register; write held off; pending
                  START while pending, a W1C in the cycle of an error,   command repeated or refused; clear over set;
                  the status copy after ``presetn``, ``irq`` from        copy without its stale flag; ``irq`` without
                  ``IRQ_STATUS[2]``                                      bit 2, without its enable, W1C of bit 2 lost
``walk_earlier``  ``walk_scan``                                          survivor 21
================  =====================================================  =============================================

The walk case found the defect: on the release 1.2 RTL run ``walk_later``
ends with::

  [1477326 ns] walk_later: START taken in cycle R + 5, R the rx_valid of sample p - 1 = 1036
  [1480893 ns] ERROR walk_later: WALK after START before the move reads 00000002, expected 00000001
  [1749713 ns] ERROR walk_later: WALK after ABORT before the move reads 00000002, expected 00000001
  BENCH FAIL 2 errors

The reference model drops such a step too (``cancel(end=...)``,
``test_walk_step_dropped_by_a_command``). Coverage is 98.5% of lines and
98.4% of branches, as in release 1.2. The four planted faults are caught in
the whole run (``runs/signoff-09.rst``).

Run time
--------

The twelve runs took 28.9 s of CPU in this check, against 34.3 s in
``signoff-08``. The load differs between the two, and the machine was
lightly loaded here, so the same runs measured one after another show the
cost of the new cases better: about +1.0 s for the cases in ``walk_later``,
``decide`` and ``errors``, +0.4 s for ``walk_scan`` in ``walk_earlier``,
+0.5 s in ``walk_upper`` and +0.1 s in ``resets``, some 2 s in all.

The clock gates' share was measured by building the same bench twice, once
with sign-off's model of ``sg13g2_slgcp_1``, written from the Liberty as a
chain of conditions, and once with a plain latch of the same function
(``if (!CLK) state = GATE | SCE``). Every run passes with both, and the two
sets ran side by side on the same load:

=========================  ============  ============
model                      first pair    second pair
=========================  ============  ============
sign-off's model           25.9 s        24.1 s
plain latch                21.2 s        19.4 s
=========================  ============  ============

The form of the clock gate's model thus takes about 4.7 s, 18 to 19% of the
runs' time, in the 113 clock gates of the RTL. The bench check builds its own
model, so the figure stands as measured. A model with a falling-edge flop in
place of the latch was also tried and fails ``walk_later`` and ``decide``,
because some enables change while the clock is low.

Not checked
-----------

The sign-off bench check was not run in the four-state simulator for the new
cases of ``resets``. The sweeps of the two crossing survivors ran in a
scratch bench that was not committed. ``tb/README.rst``, *Not checked*,
lists what the bench still leaves out.
