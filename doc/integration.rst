Integration notes
=================

These notes are for you if you place ``pcec`` in the modem chip. The block is
one flat hard macro, 2,081.76 x 1,598.94 um, on IHP SG13G2 with Metal1 to
TopMetal1. Its function, ports and registers are in ``doc/plan.rst`` and
``doc/interface.rst``, and its floorplan in ``doc/floorplan.rst``.

Views
-----

``make final`` and ``make eco`` write the hand-off views under
``build/pcec/final/``: the GDS, the netlist and the DEF. The constraints are
``constraints/pcec_func.sdc`` and ``constraints/pcec_shift.sdc``, which source
``constraints/pcec_interfaces.sdc``. The LEF abstract, the Liberty timing views
and the SPEF are not built yet. When they are, each Liberty view must be
written in a session with only its own corner loaded, so that the fast view
carries the fast clock-to-output delays.

Pins and keep-out
-----------------

=========  =======================================================  =========================
edge       pins                                                     layer
=========  =======================================================  =========================
west       ``rx_valid``, ``rx_i``, ``rx_q``                         Metal3
east       ``can_valid``, ``can_i``, ``can_q``                      Metal3
north      ``rep_*``, ``dly_*``                                     Metal2
south      APB, scan, ``clk``, ``rst_n``, ``pclk``, ``presetn``     Metal2
=========  =======================================================  =========================

The process and aging monitor's keep-out lies at (618.92, 724.47) to
(768.92, 874.47) um in the block's coordinates. It is free of cells and of
Metal1 to Metal3. The block's own wires cross it on Metal4 and above.

Clocks and resets
-----------------

``clk`` (116 MHz) and ``pclk`` (50 MHz) are asynchronous. Every crossing
between them is synchronized inside the block. ``rst_n`` and ``presetn`` may be
asserted asynchronously and are released through synchronizers. In scan shift
(``test_mode`` and ``scan_en`` at 1) both clocks run at 25 MHz from the same
source and both resets are held high. Four scan chains run from
``scan_in[3:0]`` to ``scan_out[3:0]``. Chain 3 starts with the ``pclk`` flops,
so ``scan_in[3]`` is timed against ``pclk`` and the other scan ports against
``clk``.

Port budgets count from the mean clock arrival at the block's registers. The
block's insertion delay at the slow corner must be added to the chip's own
clock latency when you balance the block against its neighbours.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 3.28 um
wide, one pair every 75.6 um across the whole height. The chip's TopMetal2
straps must cross them horizontally at a pitch of 200 um or less, with a via
at every crossing. The block's static IR-drop budget is 1 mV of the 36 mV
(3%) that the specification allows, derived in ``doc/floorplan.rst``. The
rest belongs to the chip's grid. Sign-off's IR-drop check feeds the block at
exactly those crossings.
