views-01: hand-off views of the routed layout
=============================================

``make update-views LAYOUT_COMMIT=0db0dad`` wrote the hand-off
views from copies of the final and ECO databases of run ``route-02`` (the
layout of commit ``0db0dad``), with ``BUILD=build/views_dev/pcec`` and 4
threads, in 75 s. It wrote the abstract, the parasitics, five stand-alone
constraint files (``func`` at the slow, typical and fast corners, ``shift`` at
the slow and fast corners), three timing views, the pin tables and the clock
trunk report, and copied the abstract and the timing views to ``views/``.
Every check in the target passed.

Constraints
-----------

The block's port budgets count from the mean clock arrival through procedures
in a file that the sign-off tool installs, which the chip team does not have.
``flow/write_handoff_sdc.tcl`` now writes each mode and corner's constraints
as the timer holds them on the final layout, with the reference register that
those procedures picked named as a pin and its arrival given in a comment.
``flow/check_handoff_sdc.tcl`` then times every port with both sets::

  port              setup   hand-off       hold   hand-off
  can_valid        3.7845     3.7845     0.4583     0.4583
  rep_valid        1.9382     1.9382     0.4945     0.4945
  rx_valid         2.3746     2.3746     0.8169     0.8169
  scan_in[3]      10.6107    10.6107     0.3423     0.3423
  Compared 187 ports, largest difference 0.0000 ns
  Hand-off constraints: every port slack equal

The same comparison was run once by hand in the open timer that sign-off
uses, on the final DEF and the same SPEF. It picks another ``clk`` reference
register (``u_feat_rep.base_tail[20]``), and the largest difference over the
187 ports was 0.2 ps, in both modes at the slow and the fast corner.

That run also showed that the two timers disagree on the output budgets.
With the block's own constraints at the slow corner, inputs agree within
0.6 ps, but the open timer gives the ``clk`` outputs 0.142 to 0.198 ns more
setup and hold slack and the ``pclk`` outputs 0.106 ns more (``can_valid``:
3.982 and 0.656 ns, against 3.785 and 0.458 ns). The flow's own checks are
therefore the tighter ones on outputs.

Timing views
------------

The first views showed three faults, which ``flow/write_handoff_timing.tcl``
now mends.

- The model writer applies the derates to setup and hold arcs only. With a
  late cell derate of 1.05 in place of 1.12 the setup of ``rx_valid`` moved
  from 0.118 to 0.038 ns, and all 194 check arcs changed, but the 184 clock-
  to-output and clock tree arcs stayed the same to the last digit. The script
  now scales the delay tables of the late arcs by the constraints' largest
  late derate and those of the early arcs, which carry an ``sdf_cond``, by the
  early derate.
- The block bounds its reset wires with an 8 ns maximum delay and no hold
  check, so ``rst_n`` and ``presetn`` had one setup arc each and no removal
  arc. The view session now drops that bound, checks that every path from a
  reset port ends at a recovery or removal check (two each, at the reset
  synchronizer), and names the arcs so.
- ``scan_en`` and ``test_mode`` had no arcs under case analysis. ``scan_en``
  is now timed as a signal. ``test_mode`` stays at 0, and the view check
  exempts it with ``paddr[1:0]``, which are not read.

==========================================  ===========  ===========
slow view, smallest slew and load           before       after
==========================================  ===========  ===========
``can_*`` clock to output, late             3.252 ns     3.642 ns
``rep_ready`` clock to output, late         2.505 ns     2.805 ns
``prdata`` clock to output, late            2.240 ns     2.509 ns
``clk`` insertion, min to max               1.516 to     1.395 to
                                            1.762 ns     1.973 ns
``rst_n``                                   setup only   recovery -1.066,
                                                         removal 1.387 ns
``scan_en``                                 no arc       setup 4.920,
                                                         hold 1.220 ns
==========================================  ===========  ===========

The early arcs, which the first table did not show apart, now carry the
early derate of 0.95 (``can_*`` 2.142 ns). A comparison with the block's own
timing at the slow corner, on the same wires and without the input driver,
agrees with the mended view:

======================================  ==============  ===============
item                                    timer           slow view
======================================  ==============  ===============
``rx_valid`` setup, with 0.26 ns        0.378 ns        0.118 + 0.26 ns
uncertainty
``rx_i[11]`` hold, with 0.05 ns         1.412 ns        1.362 + 0.05 ns
uncertainty
``can_i[0]`` at 20 fF, late             2.98 ns         2.97 ns
``can_i[0]`` at 20 fF, early            2.49 ns         2.45 ns
======================================  ==============  ===============

The view check read the three views back (189 ports, 378 arcs each, no
miss) and refused the slow view with one arc removed::

  Took the hold arcs of rx_valid out of the view
  FAIL: build/views_dev/pcec/views/pcec_slow_1p08V_125C.lib: rx_valid has no hold arc against clk or pclk
  Timing view check: 1 of 1 views fail

Abstract
--------

The keep-out's routing blockages on Metal1 to Metal3 are taken out before
the abstract is written, and the script then fails on any obstruction of
those layers over the keep-out. A copy of the script without the removal,
run once by hand, failed as it should::

  FAIL: Metal1 obstruction (4.88, 7.56) to (692.64, 1588.13) lies over the keep-out

Over the keep-out the abstract obstructs 68% of Metal4, 95% of Metal5 and
all of TopMetal1, so the monitor cannot be reached from above.

Sign-off's ``rebuilt`` check was run alone on a copy of the project with
``build/pcec/views`` filled from this run. It passed 4 of 4, and it failed
on a slow view written without the derate fix (752 entries differ) and on a
copy of the abstract with one pin moved. The abstract is compared byte for
byte, its first line included.

Clock trunks
------------

``make trunk-report`` on the final DEF::

  Rule on Metal4: width 0.400 um, spacing 0.420 um
  Rule on Metal5: width 0.400 um, spacing 0.420 um
  clk                              CLOCK_TRUNK       299.8      144.8        0.0     10       0.4       0.4        ok  on rule
  pclk                             CLOCK_TRUNK       421.4      139.1        0.6     14       0.4       0.4        ok  on rule
  clknet_leaf_10_clk               CLOCK_TRUNK       403.3      206.4        3.7     50       0.4       0.4        ok  on rule
  371 trunk nets, 0 off rule

The 371 nets run 39,486 um on Metal4 and 43,706 um on Metal5, and 273 um on
other layers on the way into cell pins. The narrowest trunk wire is 0.40 um
on both layers. The report names only neighbours nearer than the rule, so
a copy of it with the search widened to 0.84 um was run by hand. The closest
metal of another net was 0.447 um away (``clknet_0__000429_`` and
``clknet_0__000442_`` on Metal4).

Not run or not covered
----------------------

- A whole sign-off run on these views. ``make signoff`` did not yet run
  ``make views``, so ``rebuilt`` would have failed there. It runs it since
  commit ``b0da8c3``.
- Timing views of the scan shift mode, and the paths between ``clk`` and
  ``pclk`` in the functional views.
- Corner RC in the views. One nominal extraction serves all three corners.
- The late derate of 1.12 is applied to the wire delays in the views too,
  where the constraints use 1.05. This is pessimistic by less than 0.01 ns
  on ``can_i[0]``.
- A route to the monitor in the keep-out.
