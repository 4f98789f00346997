Views-04: hand-off views of the release 1.2.1 layout
====================================================

``make views`` wrote the views from the database of the functional ECO
(``make eco-function``) at commit ``acab425``, and the abstract and the three
timing views were copied to ``views/`` (commit ``bf8b084``). Every file
names the layout of ``acab425`` in its first line. Every check in the target
passed: all 187 ports agree between the stand-alone constraints and the
project's, 0.0000 ns apart, and the view check refused a copy of the slow
view without the hold arc of ``rx_valid``. ``make signoff`` wrote them again
in run ``signoff-09``.

The ECO changes logic inside the canceller only, so the pins, the clock tree
and the timing arcs stay those of ``views-03`` but for two ports. The table
compares the largest value of every arc's tables with the views of release
1.2 (``14e9a99``):

=======================  ===========  ===========  =========================================
port, slow view          1.2          1.2.1        cause
=======================  ===========  ===========  =========================================
``dly_valid`` clock to   5.191 ns     5.213 ns     the ECO's tap buffer on the register
output, largest entry                              behind the port, 27 fF against 24 fF
``pwdata[2]`` setup      --           +6 ps        a net of the register file routed again
others                   --           1.4 ps or    the transition indices of the tables
                                      less
=======================  ===========  ===========  =========================================

At the specification's load ``dly_valid`` arrives 3.778 ns after the clock
edge in the slow corner with the clock tree's insertion delay (3.756 ns in
release 1.2), with 0.682 ns of slack (0.704 ns). At the smallest slew and load of the
tables, which ``doc/integration.rst`` quotes, the worst ``dly_*`` clock to
output stays 3.522 ns in the slow view and rises by 5 ps to 2.093 and
1.383 ns in the typical and fast views. The abstract differs from that of ``views-03`` only in the
obstructions of the routing that the ECO changed.

Not run: a timing run of the chip with these views.
