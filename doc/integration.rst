Integration notes
=================

These notes are for you if you place ``pcec`` in the modem chip. The block is
one flat hard macro, 2,081.76 x 1,598.94 um, on IHP SG13G2 with Metal1 to
TopMetal1. Its function, ports and registers are in ``doc/plan.rst`` and
``doc/interface.rst``, and its floorplan in ``doc/floorplan.rst``.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/pcec/views/``. It reads the newer of the final databases of
``make final`` and ``make eco``, which is the layout in ``build/pcec/final/``,
and takes about a minute.

=================================================  ======================================================
file                                               content
=================================================  ======================================================
``pcec.lef``                                       abstract: the 2,081.76 x 1,598.94 um outline, the 191
                                                   pins with their shapes, and obstructions on Metal1 to
                                                   TopMetal1
``pcec_slow_1p08V_125C.lib``                       timing view at the slow corner
``pcec_typ_1p20V_25C.lib``                         timing view at the typical corner
``pcec_fast_1p32V_m40C.lib``                       timing view at the fast corner
``pcec.spef``                                      extracted parasitics of the routed layout
``pcec.v``                                         final netlist
``pcec.gds``                                       final GDS
``pcec_func.sdc``, ``pcec_shift.sdc``              constraints of the functional and scan shift modes
``pcec_interfaces.sdc``                            port budgets and limits, which both modes source
=================================================  ======================================================

Each Liberty view is written in a session with only its own corner's cell
and SRAM libraries loaded, so that the fast view carries the fast
clock-to-output delays. From ``clk`` to ``can_i[0]``, at the smallest slew and
load, the slow view gives 2.57 ns, the typical view 1.63 ns and the fast view
1.09 ns. The views hold the functional mode with the built clock tree and
the extracted wires, and only the slow view carries the 7% aging derate. They
are written from a copy of the constraints without ``set_driving_cell``,
because the model would otherwise count the driving cell into every arc.
Your own constraints set the drivers at the chip. The views leave out the
exceptions between ``clk`` and ``pclk``, so they can be tighter than the
block's own constraints on paths that cross between the two clocks.

The kit's extraction rules hold one model, so the one SPEF serves all three
corners.

The abstract leaves Metal1 to Metal3 open over the keep-out, so that you can
reach the monitor there. The block's routing blockages on those layers are
taken out of the abstract only. Metal4, Metal5 and TopMetal1 are obstructed
over most of it by the block's own wires and straps.

``pcec_interfaces.sdc`` sources the sign-off helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival that the port budgets count from.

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
