CORRELATION-01: the flow's parasitics against sign-off's
========================================================

Release 1.3's slew margin did not hold in sign-off (worst data pin 0.592 ns
against the flow's 0.54 ns), because the flow's repair stages read the
layout tool's extraction. ``make correlation`` extracts the final layout of
release 1.4 three ways and compares every net with sign-off's parasitics of
``signoff-12`` at the slow and fast corners (``flow/parasitics_correlation.py``,
``tests/README.rst``):

- ``flow``: the layout tool's extraction with the flow's cut resistances of
  about 2 ohm, read unscaled at both corners, as the released stages read it;
- ``cuts``: the same extractor with sign-off's cut resistances, scaled by 1.12
  at slow and 0.88 at fast;
- ``correlated``: sign-off's own extractor, rules and cut resistances on a DEF
  of the layout, scaled likewise (``flow/extract_rc.tcl``), which the hold
  ECO and the views now read.

Each ratio is the extraction over sign-off, over the nets with at least 1 fF
of wire, or 1 ps of Elmore delay from the driver to the slowest load on wire
capacitance alone:

======  ==========  ===========  ==============  ===========  ==============
corner  extraction  capacitance  capacitance     delay        delay
                    median       range           median       range
======  ==========  ===========  ==============  ===========  ==============
slow    flow        0.951        0.812 to 1.789  0.205        0.019 to 0.750
slow    cuts        1.066        0.909 to 2.004  0.993        0.683 to 1.582
slow    correlated  1.000        1.000 to 1.000  1.000        1.000 to 1.000
fast    flow        1.204        1.033 to 2.140  0.285        0.036 to 0.886
fast    cuts        1.060        0.909 to 1.883  0.990        0.720 to 1.582
fast    correlated  1.000        1.000 to 1.000  1.000        1.000 to 1.000
======  ==========  ===========  ==============  ===========  ==============

54,629 nets were compared on capacitance and 12,213 on delay at slow (49,510
and 10,113 at fast). The flow's extraction reads the median net 5% light at
the slow corner, where transition and setup are judged, and 20% heavy at the
fast one, where hold is, and its wire delays are about a fifth of sign-off's
because of its cut resistance. The layout tool's extractor with sign-off's
cuts still reads 6% heavy, and net by net from 0.91 to 2.0 times sign-off.
The correlated files match sign-off's on every net within the check's 0.1%
bound, so the hold ECO judged exactly what sign-off judges: its worst
functional setup slack, +0.445 ns, and capture hold at fast, +0.071 ns,
equal sign-off's +0.446 and +0.071 ns. ``make test-correlation`` shows the
comparison failing on a factor 0.2% off, a missing net, a cut line and a net
without a driver.

Transitions
-----------

On sign-off's parasitics at the slow corner (``make transitions``), 31 data
nets of the release 1.3 layout lay above 0.54 ns, the worst
``eco13_net_761`` at 0.592 ns. The hold ECO's source, the 1.3 layout with the
functional ECO of 1.4, had 30 on the correlated parasitics, the worst the
same net at 0.595 ns. The ECO buffered each within 24.2 um of its driver,
and on the final layout none is above 0.54 ns: sign-off's worst data pin is
``eco13_cell_236/D`` at 0.5399 ns.
