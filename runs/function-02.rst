function-02 and function-03: the testbench on the RTL
=====================================================

The top-level testbench ran its eight runs on the RTL under the sign-off
bench check (``signoff run signoff/pcec.toml --only lock,design,bench``).
The first round (function-01, before commit ``75e0365``) failed three runs:

- ``resets``: after an ``rst_n`` in the coarse search, the first
  ``CORE_STATE`` read once ``STATUS[3]`` had cleared returned ``FILL`` (0x1)
  instead of ``IDLE``. The ``pclk`` copy of the core status kept its last
  snapshot until the first one after the reset arrived, about 30 ``pclk``
  cycles late. The copy is now cleared while the core is in reset.
- ``workload`` and ``bins``: the cancellation ratio was 14.15 against a
  minimum of 44.14 and 30.46 against 48.66. The block's output matched the
  bench's own canceller model bit for bit, and the reference model gave the
  same ratios at the block's request times (the fine request came 3 samples
  after the model's nominal time, which the cases allow). The cases now carry
  the lowest ratio over the request times they allow.

After those fixes and ``N_TAPS = 12`` all eight runs pass. Run function-03
(commit ``99b08ea``) added the exact coarse and fine peak magnitudes to the
cases and a test-mode reset check to ``resets``; every full-rate run matched
the model's peaks bit for bit (for example ``offset0``: coarse 802, fine
4,264)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        12 of 12 items passed, 44 s
  figures: bench_latency_cycles=9 bench_handover_cycles=53 bench_cycles_per_output=8

=============  ==========  ==========
figure         limit       measured
=============  ==========  ==========
latency        20          9
handover       64          53
cycles/output  8           8
=============  ==========  ==========

Coverage and gate-level simulation were not part of these runs. Mutants are
in ``runs/README.rst``.
