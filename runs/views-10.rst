VIEWS-10: the views of release 1.6
==================================

``make update-views`` wrote the views of the release 1.6 layout, that of the
third hold ECO, in three modes and at three corners at layout commit
``3e32e55``, and they were committed in ``cb98315``. The bounds are those of
release 1.4: at most 2 ps of optimism and 40 ps of pessimism on any arc, and
every difference over 20 ps explained by a measured cause.

Result
------

::

  Optimism over 2 ps, view minus flat, in ps: 0 arcs
  Differences over 20 ps, view minus flat, in ps: 60 arcs
  View against flat timing: 9 runs within bounds (optimism 2 ps, pessimism 40 ps, causes over 20 ps)

No arc is padded. The worst optimism is +1.4 ps (``rx_i[4]`` and ``rep_q[0]``
hold at the slow corner) and the worst pessimism -23.6 ps (``dly_valid``
setup at the slow corner), against +1.4 and -23.2 ps in ``views-09``. 60
output arcs differ by more than 20 ps (56 in ``views-09``), each explained
by the view's late cell derate on wire delay, as before. The hand-off
constraints agree with the block's on every timed port, every port of the
three views has its arcs, and the planted cases (an arc removed, an arc made
5 ps optimistic, one moved by 50 ps, a pessimistic arc offered for padding)
all failed as they should.

The functional ECO and the hold ECO of release 1.6 changed no port buffer,
and their cells lie in the register file and the clock gates behind it, so
the port arcs moved only with the reroute of nearby nets. The whole sign-off
run's ``rebuilt`` check compares the committed views with those that ``make
signoff`` builds (``runs/signoff-15.rst``).
