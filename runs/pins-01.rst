pins-01: pins spread at a pitch, and SRAM sizes from their masters
==================================================================

The pin placer packed each interface at two tracks (0.96 um) at the west end
of its span. On the south edge 87 of the 91 pins lay between x 1,455.84 and
1,538.40 um, and the north edge mixed the replica and delay request pins over
x 1,455.84 to 1,634.40 um. The 25 received-sample pins took 165 um of the west
edge (y 677.46 to 842.10) and the 25 cancelled-sample pins 106 um of the east
edge, with the bits in no order.

``flow/pins.tcl`` now finds each edge's ports by name pattern, sorts every bus
by bit and spreads the edge evenly over its span at the largest whole number
of tracks that fits (doc/floorplan.rst, "Pins"). The pins are placed just
before the pin placement step, because the flow skips its first global
placement once every pin is fixed, and the scan chains are stitched from that
placement. ``clk`` stays at x 710.40 um.

A first version spread the cancelled samples over the full height of the east
edge, at 63.00 um. The placed utilization then came to 54.01%, and the
floorplan check failed on its tolerance of 2 points around 52%::

  FAIL: utilization 54.01% is more than 2.0 points from 52.0%

The east group now uses the middle band, as the west group does, at 18.06 um.

=====  ===========  ===========================  ==============
edge   pins         pin centres (um)             pitch
=====  ===========  ===========================  ==============
west   25, Metal3   y 581.28 to 1,014.72         18.06 (43 tracks)
east   25, Metal3   y 581.28 to 1,014.72         18.06 (43 tracks)
north  47, Metal2   x 1,468.32 to 2,064.48       12.96 (27 tracks)
south  91, Metal2   x 1,464.00 to 2,068.80       6.72 (14 tracks)
=====  ===========  ===========================  ==============

The floorplan check now holds each edge to its order and pitch. Two new cases
of ``tests/check_floorplan_test.sh`` move ``paddr[1]`` to 0.96 um from
``paddr[0]`` and swap ``rx_i[0]`` with ``rx_i[1]``, and the check fails on
each::

  FAIL: pins paddr[0] and paddr[1] are 0.96 um apart, under the south pitch of 6.72 um
  FAIL: pin rx_i[1] lies before rx_i[0] on the west edge

All 11 cases of the floorplan check and the 6 of the placed design check pass
(``make check-floorplan test-checks``).

SRAM sizes
----------

``flow/geometry.tcl`` reads the width and height of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x16_c2_bm_bist``
from their masters, and the site from the core rows, in place of typed
figures. The DEF of the floorplan stage is the same as before in its macro
placement (8 macros), rows (819), blockages, tracks and supply wiring. It
differs only in its pins, which that stage no longer places.

Timing
------

Both runs use the same netlist and scripts, but for the pins. Placement is
timed at the slow corner with ideal clocks, global routing and detailed
routing with the built tree (functional mode, worst slack in ns).

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
placement, ``clk`` group                   +0.348      +0.491
placement, asynchronous group (recovery)   +3.449      +1.853
placement, shift mode                      +18.341     +17.699
placement, utilization (floorplan check)   53.82%      53.97%
global routing, setup, slow corner         +0.332      +0.331
detailed routing, setup, slow corner       +0.331      +0.242
detailed routing, hold, fast corner        +0.076      +0.052
cells of the layout, fill excluded         57,253      57,729
=========================================  ==========  ==========

The worst placed path of ``clk`` is no longer the read of replica bank 3 but a
multiplier of the canceller. The recovery slack fell because the core reset
tree is a chain of 16 repair buffers from the synchronizer to the far west
lanes. After detailed routing the worst path lies in the received-sample
feature extractor (``u_feat_rx.origin`` to ``integ2_tail[35]``), away from
the pins. Port nets took 41 more repair buffers and 35 more buffers that drive
output ports. The remaining growth of about 400 cells follows from the
changed placement.

The "before" column of the routed rows is the layout in ``build/pcec`` (same
scripts before this change, same placed slack). The utilization margin of
0.03 points is thin and will fail the floorplan check if a later change adds
about 1,000 um2 of cells at placement. Sign-off was not run on these layouts.
