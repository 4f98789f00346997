cts-01: the clock tree, the SRAMs and pclk
==========================================

The first clock tree, built with the stock settings and only the fanout
limit of 8, missed both clock targets. Its late arrivals at the slow corner,
on placement estimates, ran from 1.84 ns at the SRAM clock pins to 2.94 ns at
registers behind clock gates. The tree builder had given the eight SRAMs a
tree of their own, about 0.8 ns ahead of the registers, and it placed trunk
buffers only 151 um apart, so that the trunk to the canceller took nine
levels, several of them of fanout 1::

  [INFO CTS-0901]  Latency 1650.5 - 2637.3 ps, skew 986.8 ps, largest slew at a register 161.3 ps, wire 148865 um

Three changes followed. The trunk is built from ``sg13g2_buf_4`` to
``sg13g2_buf_16`` with a ``sg13g2_buf_16`` root and up to 600 um between
levels, and the builder is held to 0.4 ns of skew. The SRAM clock pins are
taken off the clock net before the tree, and each SRAM then gets a copy of
the leaf buffer of the flops at its pins. A first version hung the SRAM pins
on existing leaves instead, and found free room only up to 691 um away, which
gave one leaf 386 ps of slew at the slow corner.

==================================  =========  =========  ======  ===========
tree (placement estimates, slow)    earliest   latest     skew    clock slew
==================================  =========  =========  ======  ===========
stock settings                      1.84 ns    2.94 ns    1.10    161 ps
600 um, bound 0.4 ns                1.77 ns    2.24 ns    0.46    178 ps
and SRAM leaf buffers (kept)        1.98 ns    2.13 ns    0.15    137 ps
==================================  =========  =========  ======  ===========

Global routing then showed hold failing in scan shift, between ``pclk``
and ``clk`` registers, on functional crossings that shift times because both
clocks come from one tester clock::

  Startpoint: u_apb_regs.config_hold[90]$_DFF_P_
  Endpoint: u_apb_regs.u_cdc.active_config[90]$_DFF_PP0_
             -0.633   slack (VIOLATED)

The ``pclk`` tree arrived about 1 ns before the ``clk`` tree. Nine
``sg13g2_buf_8`` at the ``pclk`` root now bring its mean arrival to 1.90 ns
against 1.91 ns for ``clk``, and shift hold is met.

============  =================  =================
run           shift hold, slow   shift hold, fast
============  =================  =================
before        -0.633 (-71.5)     -0.314 (-34.8)
after         +0.184             +0.054
============  =================  =================

Figures are the worst slack in ns (TNS in parentheses), at global routing.
