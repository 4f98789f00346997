Views-07: capture views and the two-bound view check on the release 1.3 layout
================================================================================

``make views THREADS=4`` at commit ``c4e1ddc`` wrote the views of the
release 1.3 layout (the build of ``signoff-11``) in three modes, with the
capture constraints of release 1.4, and checked them against flat timing
under the bounds of release 1.4. It passed in 3 min 27 s, against 2 min 8 s
for the two modes of ``views-06`` on the same machine. The committed views
in ``views/`` were not replaced.

Capture views
-------------

The capture constraints time all 187 ports in the hand-off files as the
block's own do (largest difference 0.0000 ns at every corner). Before each
capture view is written, every path from a reset port must be a release::

  rst_n: 1576 recovery checks, 23 clock gate enables
  presetn: 385 recovery checks, 1 crossings, 7 clock gate enables

The crossing is ``u_apb_regs.u_cdc.u_apb_reset_sync.stage1``, the first
stage of ``presetn``'s synchronizer into ``clk``. The check was seen failing
by hand on a capture view written with ``rx_valid`` among the reset ports
(``FAIL: rx_valid reaches u_rx_in.smp_valid$_DFF_PP0_/D, a setup check``).
The capture views have 376 arcs each, and ``make views`` refuses a copy of
the fast one without the removal arc of ``rst_n``. At the slow corner the
hand-off check gives ``rst_n`` a setup slack of 0.013 ns for a release at
35 ns, on the enable of ``u_sequencer.u_start_gate``, and ``presetn``
1.333 ns.

View against flat timing
------------------------

Before padding, every run stays within the 40 ps pessimism bound and every
difference over 20 ps has its measured cause, but 201 arcs are more than
2 ps optimistic (67 in each mode: 24 at slow, 22 at typical, 21 at fast),
all on hold. The ports and figures are in ``doc/integration.rst``, *Views
against flat timing*. The report's lines for the two ports read by hand::

  func_slow_1p08V_125C   rx_valid    hold  clk  +31.6  +20.5  driver into the port wire lumped as pin capacitance +20.5
  func_slow_1p08V_125C   pwdata[31]  hold  pclk +14.1  +12.7  driver into the port wire lumped as pin capacitance +12.7

The rest of ``rx_valid``'s hold was measured once by hand, in a session of
the block alone with the slow view's constraints: from the pin, with the
0.153 ns transition that the view gives there, the earliest path to
``u_rx_in.smp_drop`` takes 0.6515 ns, where flat timing takes 0.6402 ns
from the driver's output. That is 11.3 ps, and with the driver's 20.5 ps it
makes the 31.6 ps. The differences over 20 ps, all pessimistic::

  run                    port           side      ps measured   rest
  func_slow_1p08V_125C   dly_valid      setup  -21.9    -18.7   -3.2
  func_slow_1p08V_125C   dly_value[10]  setup  -20.1    -16.7   -3.4
  func_slow_1p08V_125C   dly_value[11]  setup  -23.0    -21.1   -1.9
  func_slow_1p08V_125C   dly_value[12]  setup  -20.3    -16.4   -3.9
  func_slow_1p08V_125C   dly_value[6]   setup  -20.7    -17.1   -3.6
  func_slow_1p08V_125C   rx_valid       setup  -37.6    -22.4  -15.2
  func_slow_1p08V_125C   rx_valid       hold   +31.6    +20.5  +11.1
  func_slow_1p08V_125C   scan_out[3]    setup  -20.3    -18.2   -2.1
  func_typ_1p20V_25C     rx_valid       setup  -28.8    -20.6   -8.2
  func_typ_1p20V_25C     rx_valid       hold   +26.0    +19.9   +6.1

Shift and capture repeat these within 0.1 ps. On the outputs the measured
part is the view's derate of 1.12 on wire delays (15.5 to 18.7 ps) and the
capture register's setup time (up to 5.6 ps on ``dly_value[11]``).

The padding step changed those 201 arcs and nothing else
(``build/pcec/views/padded_arcs.rpt``), each by its optimism, from +2.2 ps
(``penable`` at fast) to +31.6 ps (``rx_valid`` at slow), and the early
clock to output of ``dly_value[11]`` by -3.2 ps at slow. The padded views
pass:

==============================  ==============  ==============
figure                          as written      padded
==============================  ==============  ==============
arcs over 2 ps optimistic       201             0
largest optimism                31.6 ps         1.9 ps
largest pessimism               37.6 ps         37.6 ps
differences over 20 ps          30              24
largest unexplained rest        15.2 ps         15.2 ps
==============================  ==============  ==============

The comparison refused a copy of the padded slow functional view with the
hold tables of ``rep_valid`` moved 5 ps toward optimism (``FAIL:
optimistic_arc: rep_valid hold is 6.3 ps optimistic``) and one with its setup
tables moved by 50 ps (51.6 ps pessimistic, 50.9 ps of it without a cause).
The padding step refused a list that named ``rx_valid`` setup, which is
pessimistic.

Ports that need a buffer at the pin
-----------------------------------

The 24 ports of the table in the integration notes: ``rx_valid``,
``paddr[2]`` to ``paddr[7]``, ``psel``, ``penable``, ``pwrite``,
``pwdata[13]``, ``[14]``, ``[15]``, ``[21]`` and ``[26]`` to ``[31]``,
``rep_i[6]``, ``scan_in[1]``, ``scan_in[2]`` and the output
``dly_value[11]``. Each has 240 to 720 um of wire on its pin's net.

Not checked
-----------

The ideal-pin part of an input's difference is measured in every run only as
the rest, and was measured directly for ``rx_valid`` alone. A port's
comparison covers its worst path, so padding moves only the arc of the
clock and side that this path used, though both transitions' tables of that
arc. No sign-off run timed capture on this layout with these constraints, and
``views/`` still holds the views committed at ``2ab1625``.
