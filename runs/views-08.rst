VIEWS-08: the views of release 1.4
==================================

``make update-views`` at commit ``db07508`` (layout commit ``bd990ff``) wrote
the views of the release 1.4 layout, that of the hold ECO, in three modes and
at three corners, and checked them against flat timing under the bounds of
release 1.4: at most 2 ps of optimism and 40 ps of pessimism on any arc, and
every difference over 20 ps explained by a measured cause
(``doc/integration.rst``, *Views against flat timing*). It took 3 minutes at
8 threads. ``make signoff`` builds them again in ``signoff-12``, and sign-off's
``rebuilt`` check holds the committed copies in ``views/`` to them.

Parasitics
----------

The views' SPEF now comes from sign-off's extractor on the final DEF
(``flow/extract_rc.tcl``), in place of the layout tool's extraction, which
read the median net 6.6% heavier. The typical file is sign-off's nominal
extraction, and the corner files scale its capacitance as sign-off does.

Optimism removed at its cause
-----------------------------

``views-07`` found 24 ports more than 2 ps optimistic on the release 1.3
layout, each with a long wire on its pin's net. The hold ECO
(``runs/hold-01.rst``) put a ``sg13g2_buf_4`` beside each of those pins. A
first run of this record on the layout with those 24 buffers still padded
18 arcs: ``pwdata[0]`` and ``pwdata[2]``, 5.7 to 7.5 ps optimistic on hold,
whose nets the functional ECO of release 1.4 had run to its tap buffers.
Both got a buffer at the pin in the same ECO, and on the final layout:

=========================================  ==========================
figure                                     ``views-08``
=========================================  ==========================
arcs more than 2 ps optimistic             0 of 9 runs, none padded
largest optimism                           +1.4 ps, ``rx_i[4]`` hold, slow
largest pessimism                          -23.2 ps, ``dly_valid`` setup, slow
differences over 20 ps                     54, all output setup at slow
hand-off constraints against the block's   187 ports agree in 9 runs
=========================================  ==========================

The 54 differences over 20 ps are the setup of 18 outputs in each mode at the
slow corner (``dly_valid``, 14 bits of ``dly_value`` and ``scan_out[1]`` to
``scan_out[3]``), 20.1 to 23.2 ps pessimistic. The view applies the late
cell derate of 1.12 to wire delays, where flat timing applies the net
derate of 1.05, and that accounts for 15.5 to 19.9 ps of each, leaving 3.0
to 4.7 ps. ``rx_valid``, 37.6 ps pessimistic for setup in ``views-07``, is now
within 2 ps.

The check failed as it must on its planted copies: ``rep_valid`` hold moved
5 ps toward optimism read 6.3 ps optimistic, its setup moved by 50 ps read
51.5 ps pessimistic, and the padding step refused a pessimistic arc. The
arc checks refused the slow functional view without the hold arc of
``rx_valid``, the slow shift view without the setup arc of ``scan_in[2]``
and the fast capture view without the removal arc of ``rst_n``.
