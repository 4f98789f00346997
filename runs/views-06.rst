Views-06: the hand-off views of the release 1.3 layout
======================================================

``make views`` wrote the views of the release 1.3 layout (the keep-out
change on the functional ECO of 1.3, layout commit ``580bbc1``), and they are
committed in ``views/`` at commit ``c907bf5``. ``make signoff`` of run
``signoff-10`` wrote them again from a clean clone, and sign-off's rebuilt
check found them equal to the committed copies. ``views-05`` had built the
same steps on the layout of release 1.2.1.

- The abstract passes the keep-out check: no obstruction or pin shape of the
  block on any layer inside (618.92, 724.47) to (768.92, 874.47) um. The
  eight strap pieces are pins.
- The hand-off constraints of both modes at three corners time all 187 ports
  as the block's own constraints do (largest difference 0.0000 ns).
- The functional and shift views have every arc that the view check asks
  for, and the check refuses a view without the hold arc of ``rx_valid`` or
  the setup arc of ``scan_in[2]``.
- The views against flat timing of the port wrapper, view minus flat, in ps
  (both modes agree within 0.1 ps)::

    interface          side   slow    typ     fast
    received samples   setup  -37.6   -28.8   -19.0   rx_valid
    received samples   hold   +31.6   +26.0   +16.6   rx_valid
    delay request      setup  -23.0    -6.7    -2.0   dly_value[11]
    scan               setup  -20.3    -7.1    -6.6   scan_out[3]
    APB                setup  -18.7   -15.0   -12.0   paddr[3]
    cancelled samples  setup  -17.7    -2.5    -1.8   can_i[5]

  The causes above 20 ps are given in ``doc/integration.rst``, *Views
  against flat timing*: the lumped pin capacitance of ``rx_valid`` and the
  late cell derate on output wires. The check refuses a view with the setup
  of ``rep_valid`` moved by 50 ps (51.6 ps).
- Against release 1.2.1's views (``views-04``), the slow view's insertion
  delays rose by 0.14 to 0.19 ns and the delay request's late clock to output
  from 3.522 to 3.880 ns, mostly because the parasitics now carry sign-off's
  via resistance.

``make views`` took about three minutes at 8 threads.
