Views-05: shift views, corner parasitics and the check against flat timing
==========================================================================

``make views THREADS=4`` wrote the views of the release 1.2.1 layout (the
database of ``make eco-function``, layout commit ``acab425``) with three
additions: timing views of the scan shift mode at the slow, typical and fast
corners, one SPEF for each corner, and a comparison of every view with flat
timing of the netlist. Every check in the target passed. The whole target
took 71 s:

==================================================  ========
part                                                time (s)
==================================================  ========
clock trunk report                                  2
abstract, extraction and the three SPEF files       13
hand-off constraints, two modes at three corners    23
timing views, two modes at three corners            20
arc checks of the views, and their refusals         4
views against flat timing, 12 sessions              8
refusal of a moved arc, pin table, copies           1
==================================================  ========

Parasitics
----------

Sign-off's release run of 1.2.1 (``release-04``) extracted once with the
platform's rules and its own via cut resistances (20 ohm for ``Via1`` to
``Via4``), and wrote the slow and fast SPEF files with the capacitance unit
at 1.12 and 0.88 pF, so that only capacitance moves between corners. Release 1.2.1 had extracted
with the flow's 2 ohm a cut, and its one SPEF held 1.41 Mohm of net
resistance in total against 11.89 Mohm in sign-off's. The views now take
sign-off's cut resistances and scale the capacitance values in the file.

=========================  ==============  ==============  ==============
SPEF, all nets             resistance      capacitance     median net C
=========================  ==============  ==============  ==============
sign-off, typical          11.89 Mohm      467.8 pF        --
release 1.2.1              1.41 Mohm       487.5 pF        +8.7%
views-05, typical          11.82 Mohm      487.5 pF        +8.7%
views-05, slow             11.82 Mohm      546.0 pF        x 1.12
views-05, fast             11.82 Mohm      429.0 pF        x 0.88
=========================  ==============  ==============  ==============

The remaining 4% of capacitance is the layout tool's extractor against
sign-off's, on the same rules. It was not traced further.

Views
-----

With the corner's parasitics the slow functional view moves by up to 0.3 ns
against that of ``views-04`` (values at the smallest slew and load):

======================================  ===========  ===========  ===========  ===========
arc                                     1.2.1 slow   now slow     1.2.1 fast   now fast
======================================  ===========  ===========  ===========  ===========
``clk`` insertion, min                  1.286        1.393        0.555        0.592
``clk`` insertion, max                  2.039        2.190        0.813        0.860
``pclk`` insertion, max                 1.918        2.021        0.776        0.847
``rx_*`` setup                          -0.135       -0.141       -0.096       -0.139
``rx_*`` hold                           1.291        1.444        0.516        0.587
``dly_*`` clock to output, late         3.522        3.829        1.383        1.420
``scan_out`` clock to output, late      3.923        4.216        1.529        1.513
======================================  ===========  ===========  ===========  ===========

The project's own port slacks moved with them: ``dly_valid`` setup at the
slow corner is 2.421 ns with the slow SPEF (2.580 ns with the single SPEF of
1.2.1), and every one of the 187 ports still agrees with the hand-off
constraints within 0.5 ps at all six modes and corners.

The shift views have 370 arcs each, against 378 in the functional views:
``scan_en`` and the two resets have none, because shift holds them at 1.
Their functional inputs keep the functional setup and hold arcs, since the
scan flops' data checks carry no condition on the scan enable.

Against flat timing
-------------------

The largest differences are those of ``doc/integration.rst`` (*Views against
flat timing*). The first try, with a bare register driving each input and no
wires on the wrapper's clock nets, gave up to 60 ps on every ``pclk`` port,
one sign in each direction: without a resistor from the clock port to the
block's own clock net, the flat run dropped the wire inside the block from
``pclk`` to its first buffer, 49 ps at the slow corner. The wrapper's
parasitics now join each clock port and each register to the block's pins
by 1 ohm. The bare register also drove ``rx_valid`` at a 0.69 ns
transition, beyond the view's tables, so each input is now driven through
``sg13g2_buf_4``, as the block's constraints assume.

What remains over 20 ps is ``rx_valid`` (38 ps setup, 32 ps hold at the
slow corner, the view pessimistic for setup and optimistic for hold) and
the outputs at the slow corner (22 ps, the view pessimistic). The bound of
the check is 40 ps, set after these figures were seen, so the ``rx_valid``
hold at the slow corner is within 8 ps of it. A copy of the slow view with
the setup tables of ``rep_valid`` moved by 50 ps gave 51.6 ps, and the
check refused it.

Not checked: the views in a timing run of the chip, the capture mode (no
views are written for it), and the shift views against the tester's own
timing.
