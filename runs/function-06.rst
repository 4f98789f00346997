Function-06: the bench of release 1.3 and the mutant check
==========================================================

Release 1.3 completes the cases that release 1.2.1 left unchecked, each
written from ``doc/interface.rst`` and ``doc/plan.rst`` after the
specification was completed where it was silent, and each seen to fail on a
planted defect (``tb/README.rst``). The twelve runs stay twelve, and the
``workload`` run is unchanged. The figures here are from CI's partial run
``signoff run signoff/pcec_metal.toml --only
lock,design,bench,coverage,mutants`` on a clean clone of commit ``f9cb692``,
while the whole sign-off ran beside it::

  PASS  bench        16 of 16 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 131 s
  PASS  mutants      2 of 2 items passed, 301 s
  figures: bench_latency_cycles=9 bench_handover_cycles=51 bench_cycles_per_output=8

Defects found
-------------

On the RTL of release 1.2.1 (``signoff run signoff/pcec_eco.toml --only
design,bench``, folder ``bench121``) two runs fail, and the functional ECO
of release 1.3 mends both (``runs/eco-02.rst``)::

  ERROR resets: access to 1c at pclk edge 1 after presetn: -1 wait states, expected 2
  ERROR resets: register 44 at pclk edge 7 after presetn reads 00000000 without pslverr, expected 0019403c
  ERROR resets: CTRL write at pclk edge 1 after presetn: pslverr 0, -1 wait states, expected pslverr
  ERROR walk_later: FINAL_DELAY reads 0000003f, expected 0000003e

The tests stay in the bench, which therefore fails on the RTL of 1.2.1.

The mutant check
----------------

The mutant of ``track_count <= LAST_TAP`` in ``scan_active``, number 21 in
release 1.2.1 and caught there by ``walk_scan``, is number 23 in this draw,
in the expression that ``walk_scan_cut.patch`` extended.

==================================================  ===================================================
survivor or case                                    outcome
==================================================  ===================================================
10, ``core_reset_flag`` stuck at 0 in ``absorb``    caught by ``resets``: ``presetn`` after a 3 ns
                                                    ``rst_n`` in test mode at gaps of 12 to 33 ns, with
                                                    both parities of the START request ("request 2 has
                                                    dly_value 100, expected 3840")
16, ``u_reset_echo_sync.q`` without reset           survives. Release 1.3 holds ``STATUS[3]`` until
                                                    the first copy after a reset, and a second
                                                    ``rst_n`` that meets the stale echo can then only
                                                    end the ``pclk`` side's window about one edge
                                                    earlier, which the specification does not bound
23, ``track_count <= LAST_TAP`` stuck at 1 in       survives. With the chaining, it only keeps the
``scan_active``                                     energy pipeline running after tap 11; those sums
                                                    are cleared at the next tap 0 before any decision,
                                                    so no decision and no port changes (reasoned from
                                                    the RTL, not proved)
0, ``neighbour_difference[9]`` in ``frac_zero``     survives, no input reaches it (``function-05``)
5, ``op_rx_zero[2]`` in ``u_seed``                  survives, no input reaches it (``function-05``)
==================================================  ===================================================

With the first version of the reset cases the check read 25 of 30, with 10
among the survivors, below the bar of 26. It now catches 26 of 30 over all
modules (86.7%) and 20 of 20 in control logic. Coverage is 98.5% of lines
and 98.4% of branches.

Bench time
----------

The twelve runs took 37.9 s of CPU in this run, which shared the machine
with the whole sign-off, against 33.1 s in ``signoff-09``. The runs that
gained cases took, in this run: ``walk_later`` 3.7 s, ``resets`` 2.1 s,
``decide`` 1.6 s and ``walk_upper`` 1.5 s. The limit is 40 s, and the
sign-off run's own figure is in ``runs/signoff-10.rst``.
