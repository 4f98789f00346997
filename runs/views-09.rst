VIEWS-09: the views of release 1.5
==================================

``make update-views`` wrote the views of the release 1.5 layout, that of the
second hold ECO, in three modes and at three corners, first at layout commit
``a66529d`` and again at ``8dd2466`` and ``7ed196d``, whose changes to the
capture timing script and the Makefile leave the layout alone: the second
and third writes changed only the views' first lines. ``make signoff``
built them again in ``signoff-13``, and sign-off's ``rebuilt`` check found
the committed copies equal to them. The bounds are those of release 1.4: at
most 2 ps of optimism and 40 ps of pessimism on any arc, and every
difference over 20 ps explained by a measured cause.

Result
------

::

  Optimism over 2 ps, view minus flat, in ps: 0 arcs
  Differences over 20 ps, view minus flat, in ps: 56 arcs
  View against flat timing: 9 runs within bounds (optimism 2 ps, pessimism 40 ps, causes over 20 ps)

No arc is padded. The worst optimism is +1.4 ps (``rx_i[4]`` hold at the
slow corner) and the worst pessimism -23.2 ps (``dly_valid`` setup at the
slow corner), as in ``views-08``. 56 output arcs differ by more than 20 ps
(54 in ``views-08``): ``dly_value[18]`` now passes 20.0 ps in shift and
capture. The view's late cell derate on wire delay explains 15.2 to 20.4 ps
of each. The hand-off constraints agree with the block's on all 187 timed
ports, every port of the three views has its arcs, and the planted cases
(an arc removed, an arc made 5 ps optimistic, one moved by 50 ps, a
pessimistic arc offered for padding) all failed as they should.

Against ``views-08`` the port arcs moved by at most 0.023 ns
(``doc/integration.rst``, *Timing at the ports*): the received samples'
setup at the slow corner from 0.273 to 0.250 ns, the ``pclk`` scan input's
hold by up to 0.013 ns, and the capture recovery against ``clk`` by up to
0.009 ns. ``presetn`` in the capture views keeps its arcs against ``pclk``
alone, because it reaches the ``clk`` domain only through the ``apb_up``
flag.
