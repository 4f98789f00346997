Capture-01: clock pin skew in scan shift and capture
=====================================================

In test mode the tester drives both ``clk`` and ``pclk``, and the paths
between the two domains become single-cycle paths in capture. No timing run
had covered them, and the timing views leave them out. ``make
capture-timing`` timed the release 1.2.1 layout
(``build/pcec/results/ihp-sg13g2/pcec/fix/6_final.odb``) in shift and in the
new capture mode (``constraints/pcec_capture.sdc``, both clocks at 40 ns,
``test_mode`` 1, ``scan_en`` 0, resets held high) at the slow and fast
corners, once on wires extracted as ``make path-lists`` extracts them and once
with sign-off's parasitics of run ``signoff-09`` given through
``CAPTURE_SPEF_slow`` and ``CAPTURE_SPEF_fast``.

Every crossing meets setup by 18 ns or more. Hold is small in both
directions, because most crossings go flop to flop. These are the worst
paths at 0 ns skew:

=================  ==============================================================  ===========
direction          worst hold path                                                 limits
=================  ==============================================================  ===========
``clk`` to         ``u_apb_regs.u_cdc.status_ack[0]`` to                           ``pclk``
``pclk``           ``u_apb_regs.u_status_ack_sync.stage1[0]``                      late
``pclk`` to        ``u_apb_regs.config_hold[4]`` to                                ``clk``
``clk``            ``u_apb_regs.u_cdc.active_config[4]``                           late
both, setup        ``scan_lockup_3_0`` to ``u_canceller.u_fir.product_i[1][3]``    --
                   at its scan input
=================  ==============================================================  ===========

The skew at which the worst hold slack reaches 0, with each clock late in
turn, and the skew that the integration notes state from them:

======  ==========  =================  =================  ================
corner  wires       ``pclk`` late      ``clk`` late       stated
======  ==========  =================  =================  ================
slow    extracted   0.195 ns           0.179 ns           0.15 ns
slow    sign-off    0.224 ns           0.153 ns
fast    extracted   0.094 ns           0.096 ns           0.07 ns
fast    sign-off    0.109 ns           0.078 ns
======  ==========  =================  =================  ================

Shift gives the same figures as capture, because the library checks a scan
flop's D pin whatever its scan enable. Its scan paths alone tolerate far more:
the only one that crosses runs from the lockup latch, with 18.4 ns of setup
and 20.1 ns of hold. The stated skew is the smallest figure of its corner,
rounded down to 10 ps.

With the stated skew applied as source latency on ``pclk`` and then on
``clk``, every mode and corner met. The smallest hold slacks were these:

======  ==========  ====================  ====================
corner  wires       ``pclk`` 0.15/0.07    ``clk`` 0.15/0.07
                    ns late               ns late
======  ==========  ====================  ====================
slow    extracted   +0.045 ns             +0.029 ns
slow    sign-off    +0.074 ns             +0.003 ns
fast    extracted   +0.024 ns             +0.025 ns
fast    sign-off    +0.039 ns             +0.008 ns
======  ==========  ====================  ====================

The four sessions took 16 s in all with extraction (about 4 s each) and
about 7 s with the parasitics given. ``make test-capture-timing`` passed. At
0.12 ns on the fast corner the check failed as it must::

  FAIL: capture mode at the fast corner tolerates 0.094 ns, less than the stated 0.120 ns
  FAIL: clk to pclk hold slack -0.026 ns with pclk 0.120 ns late
  FAIL: pclk to clk hold slack -0.025 ns with clk 0.120 ns late

With the clocks declared asynchronous it failed with ``no max path timed for
clk to pclk``.

At the fast corner all 206 endpoints from ``clk`` into ``pclk`` and 123 of
the 124 from ``pclk`` into ``clk`` have less than 0.3 ns of hold slack in
capture. A wider tolerance would need hold delay on about 330 crossings.
That is not done here. The tester and the chip's test clocking must keep the
skew within the stated figures.

Not checked: ``scan_en`` switching between shift and capture, a capture cycle
with a reset pulse, at-speed capture, and a capture simulation of the
netlist.

On the layout of release 1.3 the ``clk`` root runs round the opened keep-out,
and the stated figures became 0.11 ns at the slow corner and 0.05 ns at the
fast one, on sign-off's parasitics of that layout (``runs/signoff-10.rst``).
