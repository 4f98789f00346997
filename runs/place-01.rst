place-01: scan ports in functional mode
=======================================

The first placement of the complete RTL (16 taps, commit ``d2c608b``) met
shift mode but missed functional mode by 0.85 ns. Every failing path ended at
a scan port or a scan input pin, none at a functional register::

  Startpoint: u_corr.u_lane1.product_q[10]$_DFF_P_
  Endpoint: scan_out[1] (output port clocked by pclk)
             -0.847   slack (VIOLATED)
  Startpoint: u_canceller.u_fir.line_q[2][6]$_DFF_P_
  Endpoint: scan_out[2] (output port clocked by pclk)
             -0.755   slack (VIOLATED)

The SDC timed every scan port against both clocks with ``-add_delay``. A
``clk`` flop driving ``scan_out`` against ``pclk`` then fell under the 8 ns
bound between the two clocks, with an 8 ns output delay on top, which leaves
no time at all.

The chains are stitched so that chain 3 starts with the ``pclk`` flops and
every chain ends on a ``clk`` flop. The SDC now times ``scan_in[3]`` against
``pclk`` and every other scan port against ``clk``, and the floorplan check
holds the stitching to that order. The path from the lockup latch into ``clk``
carries no data in functional mode; it keeps a bound of one ``pclk`` period so
that the scan input after it stays constrained (a false path left it
unconstrained, which the placed-design check caught).

=========  ==============  ==============
run        func WNS (ns)   shift WNS (ns)
=========  ==============  ==============
place-01   -0.847          met
place-02   +0.324          met
=========  ==============  ==============
