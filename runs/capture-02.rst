CAPTURE-02: 0.3 ns of clock pin skew in shift and capture
==========================================================

``make capture-timing`` timed the release 1.4 layout in shift and capture at
the slow, typical and fast corners, each in a session of its own, on
sign-off's parasitics of ``signoff-12``. The check reads the capture
constraints with ``CAPTURE_PIN_SKEW`` set, so they leave out the 0.3 ns of
skew that sign-off's capture mode carries as uncertainty between the clocks,
and it applies the skew at one pin and then the other instead (design review
N2). It measures with the limits' uncertainty alone (0.05 ns hold, 0.26 ns
setup).

Tolerated skew
--------------

The skew at which the worst hold slack between the clocks reaches 0, with
each clock late in turn. Shift and capture give the same figures, because the
scan flops' data checks carry no condition on the scan enable, and shift's
own crossing, the lockup latch, holds its data for half a cycle.

======  ==========================  ==========================  ===========
corner  ``pclk`` late (ns)          ``clk`` late (ns)           1.3 (ns)
======  ==========================  ==========================  ===========
slow    0.930                       0.919                       0.116
typ     0.638                       0.608                       0.112
fast    0.391                       0.385                       0.056
======  ==========================  ==========================  ===========

The last column is the smaller of the two of release 1.3, with sign-off's
parasitics of ``signoff-11``. A late ``pclk`` is limited by
``u_apb_regs.u_command_ack_sync.stage1[1]`` and a late ``clk`` by
``u_apb_regs.u_cdc.active_config[103]``, both with delay cells now. With
0.3 ns at either pin every corner meets, and setup between the clocks keeps
5.0 ns or more.

Against sign-off
----------------

The check gives the capture slack that sign-off should show, its own slack
less the 0.3 ns that sign-off counts as uncertainty. On the same parasitics
the two agree: at the fast corner the check's +0.391 ns for a late ``pclk``
less 0.3 ns is +0.091 ns, and sign-off's capture hold report gives
+0.0914 ns on ``u_apb_regs.u_command_ack_sync.stage1[1]``. Sign-off's worst
capture hold at the fast corner, +0.071 ns, is an accumulator SRAM's data
input inside ``clk``.

Resets
------

Capture releases ``rst_n`` and ``presetn`` 20 to 30 ns after their clock's
edge at the registers. Sign-off's worst recovery is +3.010 ns at the slow
corner, on ``rst_n`` to ``u_feat_rep.primed``, through the 6 ns reset tree,
and its worst removal +20.03 ns at the fast corner; the check gives +2.998
and +20.047 ns with the limits' uncertainty. A release at 35 ns, the first
window considered, left 0.013 ns of setup on ``rst_n`` to the enable of
``u_sequencer.u_start_gate``, so the window was moved to 20 to 30 ns.

The check's test
----------------

``make test-capture-timing`` passes its seven cases on the release 1.3
layout, on the layout tool's own extraction: the 0.3 ns skew is refused
("capture mode at the fast corner tolerates 0.086 ns, less than the stated
0.300 ns"), that layout passes at its own tolerance less 10 ps (0.076 ns)
and fails at it plus 10 ps (0.096 ns), capture and shift agree across the
clocks, a copy of the constraints that counts the skew twice is caught, and
constraints with the clocks asynchronous or the resets held are refused.
