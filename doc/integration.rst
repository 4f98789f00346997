Integration notes
=================

``pcec`` is one flat hard macro, 2,081.76 x 1,598.94 um, on IHP SG13G2, and
these notes tell you how to place it in the modem chip. It uses Metal1 to
TopMetal1, and TopMetal2 is left to the chip. Its function, ports and
registers are in ``doc/plan.rst`` and ``doc/interface.rst``, and its
floorplan in ``doc/floorplan.rst``.

The released layout is that of release 1.6: the placed and routed layout of
release 1.2, changed by the functional ECOs of releases 1.2.1 to 1.6, by the
metal change that opens the monitor's keep-out and by the hold ECOs that let
scan capture tolerate 0.3 ns of skew between the clock pins
(``eco/README.rst``, ``doc/floorplan.rst``). The netlist implements the RTL
in ``rtl/``. The views, port timing and clock figures below come from run
``views-10`` and sign-off run ``signoff-15`` of release 1.6. Figures that
name ``views-09`` or ``signoff-13`` are those of release 1.5, whose layout
release 1.6 changes only in the register file. Earlier releases' figures are
in their run records (``doc/release.rst``).

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/pcec/views/`` and checks them in about three minutes. It reads the
database of the hold ECO (``make hold``), the released layout in
``build/hold/final/``.

===================================  =============================================================
file                                 content
===================================  =============================================================
``pcec.lef``                         abstract: outline, 189 signal pins, the supply straps and
                                     strap pieces as pins, obstructions on Metal1 to TopMetal1
                                     outside the keep-out
``pcec_slow_1p08V_125C.lib``         timing view of the functional mode at the slow corner
``pcec_typ_1p20V_25C.lib``           timing view of the functional mode at the typical corner
``pcec_fast_1p32V_m40C.lib``         timing view of the functional mode at the fast corner
``pcec_shift_CORNER.lib``            timing view of the scan shift mode at each of the three
                                     corners
``pcec_capture_CORNER.lib``          timing view of the scan capture mode at each of the three
                                     corners
``pcec_func_CORNER.sdc``             constraints of the functional mode at each of the three
                                     corners
``pcec_shift_CORNER.sdc``            constraints of the scan shift mode at each of the three
                                     corners
``pcec_capture_CORNER.sdc``          constraints of the scan capture mode at each of the three
                                     corners
``padded_arcs.rpt``                  every arc of the timing views padded against flat timing,
                                     and by how much (*Views against flat timing*)
``pcec_CORNER.spef``                 extracted parasitics of the routed layout at each of the
                                     three corners
``pcec.v``                           final netlist
``pcec.gds``                         final GDS
``clock_trunks.rpt``                 layers, width and spacing of every clock trunk net
``pcec_scan.txt``                    scan description: modes, chains, lockup latch and the
                                     scan flops in shift order
``pins.rst``                         the pin tables of this document, from the database
===================================  =============================================================

``make update-views`` also copies the abstract and the nine timing views to
``views/``, where they are committed. Their first line names the script and
the last commit that changed the layout's inputs (``rtl``, ``constraints``,
``flow``, ``tools`` and the Makefile, their ``.rst`` files aside). Where the layout was built from an
older checkout, give its commit with ``LAYOUT_COMMIT``::

  make update-views LAYOUT_COMMIT=acab425

Sign-off compares the committed views with the ones in ``build/pcec/views/``
(its ``rebuilt`` check), so the views must be written again and committed
whenever the layout changes.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session with only its own corner's cell
and SRAM libraries and its own corner's parasitics loaded, so the fast view
carries the fast delays. A view holds one mode with the built clock tree.
The functional views keep the names of release 1.2.1, and the views of the
scan shift and capture modes carry the mode in theirs
(``pcec_capture_slow_1p08V_125C.lib``). They are written without the input
driving cell, which the model would otherwise count into every arc, so your
own constraints set the drivers.

Every delay and check in the views already carries the block's derates. Late
delays are multiplied by 1.12 at the slow corner (5% on-chip variation and
7% end-of-life aging) and by 1.05 at the typical and fast corners, and early
delays by 0.95. Set the derate of the ``pcec`` instance to 1.0 in your own
timing to avoid counting them twice. The setup and hold values leave out
clock uncertainty, which your constraints add.

The functional views differ from the functional mode in three places:

- ``scan_en`` is timed as a signal, because it switches between shift and
  capture while the clocks run. ``test_mode`` is held at 0 and has no arc.
- ``rst_n`` and ``presetn`` have recovery and removal arcs at their reset
  synchronizers in place of the block's 8 ns bound on the reset wires.
- The bounds on the paths between ``clk`` and ``pclk`` are left out, so the
  views can be tighter than the block's constraints on paths that cross.

``paddr[1:0]`` are not read, because the registers are word-aligned, and have
no arc either.

The shift views hold the mode as its constraints do: ``test_mode``,
``scan_en``, ``rst_n`` and ``presetn`` at 1, with both clocks at 25 MHz.
None of the four has an arc there. ``scan_in[0]`` to ``scan_in[2]`` have
setup and hold against ``clk``, ``scan_in[3]`` against ``pclk``, and
``scan_out`` clock to output from ``clk``. Note that the functional inputs
keep the setup and hold arcs of the functional views in shift, because the
scan flops' data checks carry no condition on the scan enable. They are
met by far at 25 MHz, and you may leave them out of your shift timing.

The capture views hold ``test_mode`` at 1 and ``scan_en`` at 0, with both
clocks at 25 MHz, and time ``rst_n`` and ``presetn`` as reset releases. In
test mode each reset reaches the reset pins of its own domain's flops
directly, and also the enables of that domain's clock gates (23 for
``rst_n``, 7 for ``presetn``). ``presetn`` reaches the ``clk`` domain only
through a ``pclk`` flag whose synchronizer capture times as a single-cycle
path like the block's other crossings. Each reset has one recovery and one
removal arc against each clock that it reaches, the worst of all these
paths: ``rst_n`` against ``clk``, and ``presetn`` against ``pclk``. The other inputs and the outputs have the arcs of the
functional views, except ``scan_en``, which the mode holds. The scan inputs
keep the setup and hold arcs of the scan data pins, which capture does not
select, and you may leave them out of your capture timing.

``make views`` reads each view back and fails if a port lacks an arc of its
kind: setup and hold for an input, clock to output for an output, recovery
and removal for a reset and the insertion delay for a clock. In the shift
views only the scan inputs must have setup and hold. In the capture views
every input but the scan inputs must have them, and both resets recovery and
removal, because the resets are released there while the scan inputs reach
only deselected scan data pins. A port that the mode holds must have no arc.
As each view is written, every path from a reset port must end at a
recovery or removal check, and in capture also at a clock gate's enable or
in the other clock's domain, or the view is deleted and ``make views``
stops. It then checks that
the same test refuses a copy of the slow functional view without the hold
arc of ``rx_valid``, of the slow shift view without the setup arc of
``scan_in[2]``, and of the fast capture view without the removal arc of
``rst_n``.

An arc that flat timing shows to be more than 2 ps optimistic is padded by
exactly that much (*Views against flat timing*), and a padded view lists its
padded arcs in comments below its first line. In release 1.6 no arc needs
it.

Parasitics
~~~~~~~~~~

The parasitics are extracted as sign-off extracts them, by the same open
extractor on the final DEF (``flow/extract_rc.tcl``): the kit's one model of
extraction rules (``rcx_patterns.rules`` of the platform), with sign-off's
via cut resistances (22 ohm for ``Cont``, 20 ohm for ``Via1`` to ``Via4``,
4 ohm for ``TopVia1`` and 2.2 ohm for ``TopVia2``). The typical corner takes
the nominal extraction. The slow corner takes its capacitances times 1.12
(max RC) and the fast corner times 0.88 (min RC), each value scaled in the
file. Resistance stays nominal at every corner, as in sign-off. Net for net
the files equal sign-off's own within 0.1% (``runs/correlation-01.rst``).

Release 1.3 shipped parasitics from the layout tool's own extractor, which
with the same rules and cut resistances gave the median net 6.6% more
capacitance than sign-off's, and release 1.2.1 also took the flow's cut
resistance of 2 ohm.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` checks each view against flat timing of the netlist. It
places a register of the ``sg13g2_dfrbpq_1`` cell on every port, as a chip
would: inputs are launched on the clock that the block's constraints give
them (``pclk`` for APB, ``presetn`` and ``scan_in[3]``, ``clk`` for the
others) and driven through ``sg13g2_buf_4``, the driver that the block's
budgets assume, and outputs are captured on their clock. The clock ports
feed the registers directly, without a tree, so the hold slacks are
negative by about the block's insertion delay, and only the differences
count. Each mode and corner is timed twice with its hand-off constraints'
clocks, uncertainty, derates and held ports: once with the block's view, its
derate set to 1.0, and once flat with the final netlist and the corner's
SPEF. The check compares the setup and hold slack at every port register,
recovery and removal for the resets, view minus flat, and fails when

- a view is more than 2 ps optimistic on any arc (a difference over
  +0.002 ns),
- a view is more than 40 ps pessimistic on any arc (under -0.040 ns),
- a difference over 20 ps in size has no measured cause that leaves 20 ps or
  less of it unexplained, or
- a port is timed in one run and not in the other.

A chip timing run relies on every arc for setup and hold alike, so the small
optimism bound applies to both, and the pessimism bound keeps the views
usable. Three causes are measured in every run:

- For an input, the arrival at the output of the wrapper's driver in both
  runs. The view gives the port's wire as a lumped pin capacitance, so your
  driver drives all of it, while flat timing sees the wire's resistance
  shield part of it.
- For an output, flat timing again with every late delay at the view's late
  derate and every early delay at its early derate. The view scales its
  delays, wires included, by the late cell derate (1.12 at the slow corner),
  where flat timing scales wire delays by the net derate of 1.05.
- For an output, the setup and hold time of the capture register in both
  runs, which follow the transition that the view's table gives into the
  lumped port wire.

``build/pcec/views_check/view_flat.rpt`` lists every arc over 2 ps of
optimism and every difference over 20 ps with these parts and what is left.

The views are first compared as the model writer gives them. Every arc that
is then more than 2 ps optimistic is made more pessimistic by exactly its
measured optimism, for its port, side, mode and corner: a setup, hold,
recovery or removal table of an input by that much more, a late clock to
output of an output by that much more for setup, and an early one by that
much less for hold. Nothing else in the view changes, and the step refuses
an arc that was not measured optimistic. It lists each padded arc in
``padded_arcs.rpt``, and the padded views are compared again with the same
bounds. These padded views are the hand-off views.

On the release 1.3 layout (run ``views-07``) the views as written were up to
31.6 ps optimistic, always on hold. The table gives the optimism over 2 ps in
ps. The three modes agree within 0.1 ps.

=================  ======  ======  ======  =========================================
port               slow    typ     fast    far end of the port's wire
=================  ======  ======  ======  =========================================
``rx_valid``       31.6    26.0    16.6    inverter 600 um in from the west edge
``paddr[2]``       9.7     10.2    8.6     ECO tap buffer, 530 um
``paddr[3]``       14.6    14.8    12.5    ECO tap buffer, 540 um
``paddr[4]``       10.3    8.8     7.6     ECO tap buffer, 520 um
``paddr[5]``       7.4     6.5     5.9     ECO tap buffer, 510 um
``paddr[6]``       4.6     4.1     3.6     ECO tap buffer, 440 um
``paddr[7]``       10.4    9.0     8.1     ECO tap buffer, 500 um
``psel``           9.0     7.2     6.3     ECO tap buffer, 470 um
``penable``        3.6     3.1     2.2     input buffer, 340 um
``pwrite``         9.8     7.7     6.4     ECO tap buffer, 510 um
``pwdata[13]``     11.6    9.0     7.3     delay cell, 690 um
``pwdata[14]``     11.3    8.8     7.3     delay cell, 620 um
``pwdata[15]``     4.3     3.6     2.7     buffer, 380 um
``pwdata[21]``     2.9     2.4     --      delay cell, 240 um
``pwdata[26]``     4.9     4.0     3.3     inverter, 340 um
``pwdata[27]``     6.2     4.9     4.0     inverter, 340 um
``pwdata[28]``     4.2     2.9     2.5     delay cell, 350 um
``pwdata[29]``     11.9    9.4     7.9     input buffer, 720 um
``pwdata[30]``     3.7     3.2     2.3     hold buffer, 350 um
``pwdata[31]``     14.1    10.5    8.8     hold buffer, 710 um
``rep_i[6]``       2.4     --      --      delay cell, 260 um
``scan_in[1]``     6.5     5.3     4.3     input buffer, 400 um
``scan_in[2]``     8.5     6.4     5.8     inverter, 300 um
``dly_value[11]``  3.2     --      --      driving inverter, 710 um
=================  ======  ======  ======  =========================================

Each of these ports has a long wire on its pin's net, and the view times
that wire twice. ``rx_valid`` loads its port with 109 fF at the slow corner,
98 fF of it the 600 um wire to its first inverter. The view gives all of it
as the pin's capacitance, so the ``sg13g2_buf_4`` that drives it reaches the
pin 20.5 ps later than it reaches the wire's start in flat timing (0.207
against 0.187 ns on the hold path), where the wire's resistance shields part
of the load. The view's hold arc then counts the wire's delay again, because
the model writer timed it from an ideal pin: from a pin with the same
transition, the block alone reaches the first register 11.3 ps later than
flat timing does from the driver's output. The data thus arrive 31.8 ps
later on the view than flat, which is optimistic for hold and pessimistic
for setup (37.6 ps at the slow corner). ``pwdata[31]`` shows the same at a
smaller scale: 92 fF of wire to a hold buffer 710 um away makes the driver
12.7 ps later on the view, and the view is 14.1 ps optimistic for hold. The
APB address lines, ``psel`` and ``pwrite`` carry the branches to the tap
buffers of the functional ECO of release 1.3, which start at the pin, beside
the input buffers. The write data and scan inputs reach hold and delay cells
that the repair placed beside the logic, far from the pin. ``dly_value[11]``
is driven through 93 fF of wire. Its transition from the view's table into
that lumped load is slower than flat timing's, so your capture register's
hold time is 5.3 ps smaller, and the view is 3.2 ps optimistic for hold at
the slow corner.

A buffer at the pin of each of these 24 ports removes the cause, because the
pin then carries one cell's input capacitance and the wire lies inside the
block, where the arcs time it once. The hold ECO of release 1.4 puts a
``sg13g2_buf_4`` beside each of these pins, and beside those of
``pwdata[0]`` and ``pwdata[2]``, whose wires the functional ECO of 1.4 ran
to its tap buffers (7.5 and 6.7 ps optimistic before their buffers). On the
release 1.6 layout (run ``views-10``) no arc is more than 2 ps optimistic
and none is padded. The largest differences, view minus flat, in ps, are
given below for the functional views. The shift and capture views agree with
them within 0.1 ps, and for the resets the sides are recovery and removal.

==================  =======  ======  ======  ======  =====================
interface           side     slow    typ     fast    port at slow
==================  =======  ======  ======  ======  =====================
received samples    setup    -1.7    -1.3    -0.9    ``rx_q[0]``
received samples    hold     +1.4    +1.1    +0.8    ``rx_i[4]``
replica             setup    -17.9   -2.4    -1.7    ``rep_ready``
replica             hold     +1.4    +1.1    +0.8    ``rep_q[0]``
delay request       setup    -23.6   -4.0    -2.1    ``dly_valid``
delay request       hold     -2.9    -1.2    -1.4    ``dly_value[22]``
cancelled samples   setup    -19.6   -2.8    -2.0    ``can_i[5]``
cancelled samples   hold     -1.2    -0.9    -0.3    ``can_i[7]``
APB                 setup    -12.5   -1.4    -1.1    ``prdata[22]``
APB                 hold     -2.3    -1.0    -0.4    ``prdata[18]``
scan                setup    -23.3   -3.0    -2.1    ``scan_out[3]``
scan                hold     -0.5    -0.5    -0.4    ``scan_out[2]``
resets              setup    -1.1    -0.9    -0.6    ``rst_n``
resets              hold     +0.9    +0.8    +0.6    ``rst_n``
==================  =======  ======  ======  ======  =====================

The views are at most 1.4 ps optimistic (``rx_i[4]`` hold at the slow
corner). 60 arcs differ by more than 20 ps, all of them setup of an output
at the slow corner, the same 20 ports in each mode (``dly_valid``, 16 bits
of ``dly_value`` and ``scan_out[1]`` to ``scan_out[3]``), 20.0 to 23.6 ps
pessimistic. The late cell derate of
1.12, which the view applies to the wire delays of the clock tree and the
output path where flat timing applies the net derate of 1.05, accounts for
15.2 to 20.4 ps of each, and the change of the registers' setup time with
the output transition for most of the rest. At the typical and fast corners both derates are 1.05, and
no difference reaches 5 ps.

The check is shown to fail in every run of ``make views``: a copy of the slow
functional view with the hold tables of ``rep_valid`` moved by 5 ps toward
optimism reads 6.3 ps optimistic, a copy with the setup tables of
``rep_valid`` moved by 50 ps reads 51.5 ps pessimistic with most of it
unexplained, and the padding step refuses a pessimistic arc.

Constraints
~~~~~~~~~~~

The hand-off constraints stand alone. They hold the block's clocks,
uncertainty, case analysis, drivers, loads, transition limits, derates,
port budgets and exceptions for one mode and one corner, as the timer holds
them on the final layout. Each budget counts from the clock arrival at a
reference register that the block's own constraints pick on the built tree,
near the mean of that clock's registers. The file names that register and
gives its arrival at the corner. ``make views`` times every port with the
block's constraints and with the hand-off file, and fails on any difference
over 0.5 ps. In ``views-09`` all 187 timed ports agreed at every mode and
corner.

Ports
-----

Pins
~~~~

The pins below are those of the ``views-03`` layout, the same as in
releases 1.0 and 1.1. Each edge carries its
buses in bit order at one pitch, as ``doc/floorplan.rst`` gives it. If the
layout is rebuilt, take the current table from ``make pin-table``, which
prints it from the final database.

=================  ====  =====  ======  ======================  =======================
interface          pins  edge   layer   span (um)               pitch (um)
=================  ====  =====  ======  ======================  =======================
received samples   25    west   Metal3  y 581.28 to 1,014.72    18.06 min, 18.06 median
cancelled samples  25    east   Metal3  y 581.28 to 1,014.72    18.06 min, 18.06 median
replica            22    north  Metal2  x 1,468.32 to 1,740.48  12.96 min, 12.96 median
delay request      25    north  Metal2  x 1,753.44 to 2,064.48  12.96 min, 12.96 median
APB                78    south  Metal2  x 1,551.36 to 2,068.80  6.72 min, 6.72 median
scan               10    south  Metal2  x 1,470.72 to 1,531.20  6.72 min, 6.72 median
clocks and resets  4     south  Metal2  x 710.40 to 1,544.64    6.72 min, 73.92 median
=================  ====  =====  ======  ======================  =======================

=======  =====  ======  ================
pin      edge   layer   centre (um)
=======  =====  ======  ================
clk      south  Metal2  (710.40, 1.00)
rst_n    south  Metal2  (1,464.00, 0.36)
pclk     south  Metal2  (1,544.64, 0.36)
presetn  south  Metal2  (1,537.92, 0.36)
=======  =====  ======  ================

``clk`` enters under the gap between accumulators 0 and 1, so its trunk runs
north beside the keep-out. Every other pin lies on the part of an edge that
no macro covers.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The table gives the worst arc of each interface in the ``views-10`` views, at
the smallest slew and load of each table, as ``flow/check_timing_views.py``
lists them. Setup and hold are times before and after the clock edge at the
block's clock pin. Clock to output counts from that edge, late for your setup
and early for your hold. The reset rows of capture give the worst of
``rst_n`` and ``presetn`` against each clock.

=========================  ======  =======================  =========  =========  =========
interface                  clock   arc                      slow (ns)  typ (ns)   fast (ns)
=========================  ======  =======================  =========  =========  =========
received samples           clk     setup                    0.245      0.014      -0.047
received samples           clk     hold                     1.436      0.879      0.620
replica                    clk     setup                    0.555      0.191      0.059
replica                    clk     hold                     1.366      0.831      0.577
replica (``rep_ready``)    clk     clock to output, late    3.018      1.769      1.171
replica (``rep_ready``)    clk     clock to output, early   2.518      1.572      1.045
delay request              clk     clock to output, late    3.852      2.245      1.470
delay request              clk     clock to output, early   2.534      1.595      1.068
cancelled samples          clk     clock to output, late    3.441      2.000      1.312
cancelled samples          clk     clock to output, early   2.472      1.562      1.046
APB inputs                 pclk    setup                    4.788      2.493      1.467
APB inputs                 pclk    hold                     1.278      0.780      0.569
APB outputs                pclk    clock to output, late    3.269      1.904      1.263
APB outputs                pclk    clock to output, early   2.320      1.473      1.001
scan inputs                clk     setup                    4.373      2.425      1.485
scan inputs                clk     hold                     1.444      0.896      0.644
scan inputs                pclk    setup                    2.796      1.486      0.873
scan inputs                pclk    hold                     1.036      0.635      0.482
``scan_out``               clk     clock to output, late    4.248      2.429      1.553
``scan_out``               clk     clock to output, early   2.702      1.687      1.117
``rst_n``                  clk     recovery                 -1.264     -0.849     -0.603
``rst_n``                  clk     removal                  1.604      0.996      0.704
``presetn``                pclk    recovery                 -1.165     -0.769     -0.550
``presetn``                pclk    removal                  1.499      0.907      0.644
resets, capture            clk     recovery                 4.913      2.730      1.674
resets, capture            clk     removal                  1.604      0.996      0.704
resets, capture            pclk    recovery                 3.541      1.940      1.165
resets, capture            pclk    removal                  1.499      0.907      0.644
=========================  ======  =======================  =========  =========  =========

The buffers at 26 input pins add one cell to their paths, which costs the
received samples about 0.4 ns of setup at the slow corner (+0.245 ns with it)
and the APB inputs about 0.3 ns (4.788 ns), and gives back about 0.07 ns of
hold. The
port budgets count from the clock at the block's registers, not from the pin
(*Clocks*), and sign-off holds every port to its budget on its own
extraction.

A negative recovery time means that a release may come that long after the
edge. A release must therefore avoid the window from 1.297 to 1.645 ns after
each ``clk`` edge at the slow corner. The block does not depend on it in
function, because both resets are released through synchronizers, and a
release inside the window only delays the end of reset by one cycle. In test
mode the synchronizers are bypassed (``doc/interface.rst``, *Test mode*), and
the capture rows apply: at the slow corner a release of ``rst_n`` must come
at least 4.844 ns before a ``clk`` edge and at least 1.645 ns after the one
before it. The worst recovery path of each reset ends at a clock gate's
enable (``u_sequencer.u_start_gate`` for ``rst_n``).

Clocks
------

``clk`` (116 MHz) and ``pclk`` (50 MHz) are asynchronous. Every crossing
between them is synchronized inside the block.

==============================  ==============  ==============  ==============
figure                          slow            typical         fast
==============================  ==============  ==============  ==============
``clk`` insertion, min to max   1.382 to 2.141  0.891 to 1.301  0.613 to 0.898
``pclk`` insertion, min to max  1.547 to 2.013  1.002 to 1.237  0.695 to 0.852
``clk`` sign-off arrival        2.018           1.254           0.847
``pclk`` sign-off arrival       1.972           1.218           0.834
==============================  ==============  ==============  ==============

All figures are in ns. The insertion delays are the views' clock tree arcs at
the smallest input slew, on sign-off's parasitics. The sign-off arrivals are
sign-off's mean clock arrivals at each clock's registers in the functional
mode, derates included, on the layout of release 1.6. At the slow corner
``make clock-report`` measured a skew of 0.404 ns over the 5,902 clock pins of
``clk`` (16 of them SRAMs), and 0.132 ns over the 507 of ``pclk``, with the
latest late arrival at 2.215 ns. The earliest ``clk`` pin is an accumulator
SRAM, which is clocked about one stage ahead of its registers. The limits
are 0.6 ns and 2.7 ns. The ECOs left the clock tree as it was, but for the
three registers that release 1.5 adds to one ``pclk`` leaf and the one that
release 1.6 adds to one ``clk`` leaf.
The views' insertion delays are 0.03 to 0.09 ns smaller than those of release
1.3, because their parasitics now come from sign-off's extractor, which
reads the wires lighter than the layout tool's did.

The port budgets of ``doc/plan.rst`` count from the clock arrival at the
block's registers, not from the clock pin. Balance your tree so that your
registers that face the block see the edge when the block's registers do,
that is, give the ``pcec`` clock pins the block's insertion delay as latency.
A budget is then the time between your launching edge and the block's pin
(3.9 ns for received samples, 4.3 ns for the replica, 3.5 ns for cancelled
samples, 3.9 ns for the delay request and ``rep_ready``, 9 ns each way on
APB).

Resets and modes
----------------

===========  =============  ===========  ==============================  ==========================
mode         ``test_mode``  ``scan_en``  clocks                          resets
===========  =============  ===========  ==============================  ==========================
functional   0              0            116 and 50 MHz, asynchronous    asserted at any time,
                                                                         released through
                                                                         synchronizers
scan shift   1              1            both 25 MHz from one source     both held high
scan         1              0            both 25 MHz from one source,    released 20 to 30 ns after
capture                                  pins within 0.3 ns              their clock's edge
===========  =============  ===========  ==============================  ==========================

In the functional mode you may assert ``rst_n`` and ``presetn`` at any time,
alone or together, without a clock. Each is released through a two-flop
synchronizer on its own clock, so the domain's flops take their first new
values at the third edge after the release. The first received sample is
accepted if it is sampled at that edge. An APB transfer that begins while
``presetn`` or its synchronizer holds the ``pclk`` side waits with ``pready``
low and completes at the fourth ``pclk`` edge after the release, and the
``clk``-domain registers answer with ``pslverr`` until their first copy after
the reset lands, which ``STATUS[3]`` shows. ``doc/interface.rst`` says what
each reset does alone. Hold ``test_mode`` at 0 throughout.

For scan shift, set ``test_mode`` and ``scan_en`` to 1 and hold both resets
high before you start the clocks. ``test_mode`` bypasses the reset
synchronizers, so the reset pins reach every flop directly. Both clocks must
come from one tester clock with one waveform, because chain 3 passes from
``pclk`` to ``clk`` flops through a lockup latch.

=================  ==================  =====  ==========================================
in                 out                 flops  order
=================  ==================  =====  ==========================================
``scan_in[0]``     ``scan_out[0]``     1,597  ``clk`` flops
``scan_in[1]``     ``scan_out[1]``     1,598  ``clk`` flops
``scan_in[2]``     ``scan_out[2]``     1,597  ``clk`` flops
``scan_in[3]``     ``scan_out[3]``     1,600  506 ``pclk`` flops, a lockup latch, then
                                              ``clk`` flops
=================  ==================  =====  ==========================================

The lengths are traced from the final netlist of release 1.6 by
``tests/scan_chains.tcl`` and by ``make check-scan``. Every chain ends on a ``clk`` flop, so
``scan_in[3]`` is timed against ``pclk`` and the other scan ports against
``clk``.

For the capture cycle, set ``scan_en`` to 0 and keep ``test_mode`` at 1.
Capture is timed at the shift rate, so pulse both clocks from the same 40 ns
tester clock and never faster. The block needs no at-speed capture, and one
rate keeps a single clock source for the whole pattern. A pattern may assert
a reset in capture. Release it between 20 and 30 ns after the rising edge of
its own clock at the block's registers, which a release 22.5 to 30 ns after
the edge at the pin meets at every corner. In test mode each reset reaches
the reset pins of its domain directly, through trees of up to 6 ns at the
slow corner, and sign-off's capture mode times their recovery and removal
from the ports at that release point.

In capture the paths between the two domains are single-cycle paths. They
run into the first stage of each synchronizer and from the configuration and
status holding registers into the registers that they load, 332 endpoints,
all flop to flop. Each of them that lacked hold has delay cells in front of
its data pin (``runs/hold-01.rst``, and ``runs/eco-04.rst`` for the two that
release 1.5 adds), so shift and capture tolerate at least
0.3 ns between the ``clk`` and ``pclk`` pins, in either order, at every
corner. Sign-off's capture mode carries that skew as 0.35 ns of hold and
0.56 ns of setup uncertainty between the clocks, and the timing views leave
these paths out, so a chip timing run with the views does not check them.
A reset asserted in capture also reaches the other domain's synchronizers
through the flops that it clears, and ``make capture-timing`` times that
assertion too, at every corner and skew.

======  ==================  =================  ===========================
corner  ``pclk`` late (ns)  ``clk`` late (ns)  skew you must meet (ns)
======  ==================  =================  ===========================
slow    0.930               0.919              0.3, either sign
typ     0.638               0.608              0.3, either sign
fast    0.391               0.385              0.3, either sign
======  ==================  =================  ===========================

The first two columns are the skew at which the worst cross-clock hold slack
reaches 0 in capture, with sign-off's parasitics of the release 1.5 layout
(``make capture-timing``, as ``make signoff`` runs it). They are the slack
that sign-off reports between the clocks plus the 0.3 ns it already counts:
at the fast corner sign-off's capture hold between the clocks is +0.085 ns,
and the check's +0.385 ns less 0.3 ns. A ``pclk`` edge that comes late takes
hold margin from the paths into ``pclk`` (``u_apb_regs.u_command_ack_sync``),
and a late ``clk`` edge from the paths into ``clk``
(``u_apb_regs.u_cdc.active_config``). Setup leaves 5 ns or more between the
clocks. ``make capture-timing`` times shift and capture at each corner with
0.3 ns applied at one pin and then the other, and fails if any path misses.
Release 1.3 tolerated 0.116 ns at the slow corner, 0.112 ns at the typical
one and 0.056 ns at the fast one.

In function the delay cells sit on asynchronous crossings, which their
``set_max_delay`` of 8 ns bounds and toggles two cycles later qualify. The
bounds keep 6.0 ns of slack at the slow corner in each direction, from
``clk`` to ``pclk`` on the status copy and from ``pclk`` to ``clk`` on the
configuration (``build/hold15/hold_eco.rpt``).

Scan description and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes ``pcec_scan.txt`` from the final netlist into the views
(``make scan-description`` writes it alone). It gives the values of
``test_mode``, ``scan_en`` and the resets in shift and capture, each chain's
ports, length, polarity and clock segments, the lockup latch, and every scan
flop in shift order with its clock, its reset in test mode and its inversion
from ``scan_in`` and to ``scan_out``. Position 1 is the flop next to
``scan_in``. The script first checks the scan rules, which ``make check-scan``
also runs, and writes nothing if one fails. Every flop and latch must be on a
chain, every clock must come from ``clk`` or ``pclk`` through buffers,
inverters and clock gates that ``scan_en`` opens, every scan enable must
follow ``scan_en``, and every asynchronous reset must follow ``rst_n`` or
``presetn`` while ``test_mode`` is 1. A chain may change clock only through a
lockup latch.

``make scan-capture`` simulates the capture cycle of the final netlist with
the kit's cell models. It shifts 64 random states into the chains, applies
one capture cycle with random inputs, shifts the result out and compares it
bit for bit with the next state that the same netlist computes from the same
state loaded directly into each flop, without the chains. In 8 of the 64
patterns ``rst_n`` or ``presetn`` is asserted during the capture cycle. The
SRAMs are black boxes in this test: their read data comes from the patterns,
and what is written into them is not observed. On the netlist of release
1.5 all 409,024 bits matched, in about a minute (run ``signoff-13``).

This covers the chains, the scan enables, the clock gates and reset bypasses
in test mode, and the capture cycle itself. ATPG, the pattern set, fault
coverage and the test of the SRAM arrays through their BIST ports stay with
your test team. The simulation has no delays, so it says nothing about
timing in capture, in particular on the paths between ``clk`` and ``pclk``.

Power
-----

The supply pins are vertical TopMetal1 straps over the full height of the
block, but for the four that would cross the monitor's keep-out, which are
cut in two (*Keep-out*).

===  =========  ======  ==========  ==========  ===================
pin  layer      straps  width (um)  pitch (um)  span (um)
===  =========  ======  ==========  ==========  ===================
VDD  TopMetal1  27      3.28        75.60       x 61.50 to 2,027.10
VSS  TopMetal1  28      3.28        75.60       x 23.70 to 2,064.90
===  =========  ======  ==========  ==========  ===================

Each strap also has a short piece at the top and bottom edges, and VDD has
two short straps over the gaps between accumulators 0 and 1 and between
accumulators 2 and 3. The chip's TopMetal2 straps must cross
the block's straps horizontally at a pitch of 200 um or less, with a via at
every crossing. The static IR-drop limit of 3% (36 mV) is shared between the
levels, and the block takes 1 mV of it, as derived in ``doc/floorplan.rst``.
The rest, 35 mV, belongs to the chip's grid. Sign-off's IR-drop analysis
feeds the block at those crossings, on every strap and strap piece. In run
``signoff-13`` the block dropped 0.361 mV (0.030%), at a power of 16.18 mW on
the sustained workload (functional mode, typical corner).

Power by mode
~~~~~~~~~~~~~

The block's power at the typical corner (1.2 V, 25 C) comes from sign-off's
power check on the final layout, with the activity of the bench's
``workload`` run, in windows on the run's events, from run ``signoff-13``:

================  ========  ===================================================
mode              mW        activity assumed
================  ========  ===================================================
acquisition       21.58     from START to the handover (3,633 to 306,213 ns of
                            the run): the coarse and fine correlations, the
                            decision and the seed, with the received samples
                            at full rate, one every 8 ``clk`` cycles
tracking          14.73     from the first cancelled sample to the last
                            received one (306,282 to 581,907 ns): 4,000
                            samples cancelled at full rate, with the LMS
                            update, frequency tracking and the tap walk
whole workload    16.18     the whole run (585,294 ns), both modes and the
                            register accesses on APB at 50 MHz
================  ========  ===================================================

Tracking is the mode that a hub terminal stays in, and there only the LMS
filter works: it draws 9.48 mW, the clock tree 2.06 mW and the repair
buffers, most of them on its multiplier paths, 2.40 mW (``make
power-report`` in ``signoff-13``). The delay cells of release 1.4 sit on the
status copy, which the status handshake refreshes in every mode, and add
about 0.06 mW in tracking. The correlator, the feature
extractors and the seed unit draw under 0.03 mW together. The figures
leave out glitch power, because the activity comes from a simulation
without cell delays, and no other sample rate was run.

Clock gates
~~~~~~~~~~~

The ``clk`` tree has 139 clock gates (``sg13g2_slgcp_1``, all instantiated
in the RTL), against 112 in release 1.1. The correlator, both feature
extractors and the seed unit each have one gate above their own gates, so
that whole branch stops while the unit rests, and the eight SRAMs are
clocked from the correlator's branch. The tree builder balances these
branches, which pass two gates, against the rest, with up to 1000 um between
tree buffers and 9 levels from the port. Only 83 registers are on no gate.
For your tree this means a later and slightly wider insertion delay (the
table under *Clocks*), and a ``clk`` load whose activity follows the mode:
in tracking fewer than one register in ten is clocked in a given cycle.
Scan shift opens every gate through ``scan_en``.

Keep-out
--------

The process and aging monitor's keep-out lies at (618.92, 724.47) to
(768.92, 874.47) um in the block's coordinates. From release 1.3 it is free
of every layer of the block, Metal1 to TopMetal1, shapes and vias alike, and
the abstract leaves it open on every layer. You may place the monitor's cells
there, route it on any layer, and bring its supplies and signals down from
TopMetal2 through via stacks inside the keep-out.

============================  =====================================================
layer                         the block's nearest shape
============================  =====================================================
Metal1 to Metal3              routing blockages at the keep-out's edges; the Metal1
                              rails end at them
Metal4, Metal5                routing blockages at the edges, and the crossing nets
                              routed round them
TopMetal1                     the cut straps end 1.64 um (the layer's spacing)
                              outside the north and south edges
Activ, poly and contacts      the cells next to the keep-out end at its edges
NWell, pSD                    up to 0.20 um over the edges, from those cells
============================  =====================================================

Keep your own shapes one spacing of their layer inside the edges, as you
would against any neighbour, since the block's shapes on Metal1 to Metal5
may reach the edges. ``make views`` fails if the abstract has a shape in the
keep-out, and ``make check-keepout`` does the same for the final DEF and GDS
(``doc/floorplan.rst``, *Opening the keep-out*).

The four TopMetal1 straps that crossed the keep-out are cut into eight
pieces, each of which is a supply pin of its own:

=====  ===========  ==================  ==============================
net    x (um)       y (um)              feeds at y (um), where your
                                        TopMetal2 straps cross
=====  ===========  ==================  ==============================
VSS    628.50       0 to 722.83         100, 300, 500, 700
VSS    628.50       876.11 to 1,598.94  900, 1,100, 1,300, 1,500
VDD    666.30       0 to 722.83         100, 300, 500, 700
VDD    666.30       876.11 to 1,598.94  900, 1,100, 1,300, 1,500
VSS    704.10       0 to 722.83         100, 300, 500, 700
VSS    704.10       876.11 to 1,598.94  900, 1,100, 1,300, 1,500
VDD    741.90       0 to 722.83         100, 300, 500, 700
VDD    741.90       876.11 to 1,598.94  900, 1,100, 1,300, 1,500
=====  ===========  ==================  ==============================

Every piece must get at least one via from a TopMetal2 strap of your grid,
because no Metal1 rail joins the pieces of one strap across the keep-out.
Sign-off's IR-drop analysis fed each piece at the four points in the table,
on your straps' 200 um pitch, and the block dropped 0.361 mV (0.030%), the
same as with whole straps, because the rails beside the keep-out are still
fed by their neighbouring straps 37.8 um away. A piece fed only at its far
end would drop more, by an estimate of about 0.5 mV at a free end 200 um
from its feed, which still keeps the block within its 1 mV.

To reach the monitor, run your TopMetal2 over the keep-out, clear of the
strap pieces' ends, and place via stacks from TopMetal2 down to the
monitor's pins inside the keep-out. Nothing of the block is in their way.

Clock trunks
------------

``make views`` runs ``make trunk-report`` and copies its report. In
``views-09`` all 502 trunk nets from the ``clk`` and ``pclk`` roots to the
last buffer level had the rule ``CLOCK_TRUNK`` (0.40 um wide, 0.42 um
apart) on Metal4 and Metal5, and none was off the rule, the five trunk nets
that the keep-out change routed again among them. The narrowest trunk wire
is 0.40 um wide on both layers, and no other metal comes closer to a trunk
wire than the rule's 0.42 um. The trunks run 46,838 um on Metal4 and
58,693 um on Metal5. Wire off those layers, 366 um in all on 328 nets, lies
only on the way into a cell pin, in pieces of 3 um or less that end within
3 um of the pin.

What is not covered
-------------------

- ATPG, the pattern set, fault coverage and the SRAM arrays in test. These
  stay with your test team. The chains and one capture cycle of random
  states are simulated, as described under *Scan description and capture*.
- The paths between ``clk`` and ``pclk`` in the views, whose test-mode skew
  is stated under *Resets and modes* (0.3 ns, either order, every corner).
- A flat timing run of your chip with the block's netlist and SPEF. The
  views are checked against flat timing of a port wrapper only.
- The IR drop of a strap piece with fewer feeds than the table gives.
- Density. The block has no metal or Activ fill, and the kit's density
  rules fail on it alone (global minimum densities and 800 um windows on
  Metal1 to Metal5, 65 markers in release 1.2.1 and in 1.3 alike,
  ``runs/keepout-01.rst``; not run on 1.4, whose ECO cells stand in the
  place of fill cells). Your fill must bring the block's area, and the
  keep-out once the monitor is in, to the kit's densities.
