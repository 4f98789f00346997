signoff-03: every check passes but the record
=============================================

The whole sign-off run at commit ``a151142`` (the layout of ``0db0dad``, the
pending list holding only the project's own rows) passed 29 checks, with DRC
(58 minutes, density not checked by the deck) and LVS (the SRAMs as the kit's
black boxes) among them::

  PASS  drc          3 of 3 items passed, 3266 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       13 of 14 items passed, 0 s
          fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL pcec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures of the main checks matched ``runs/signoff.csv`` within 2%. The
four that were missing come from the ``constrained`` and ``exceptions``
checks, which the earlier ``--record`` run had left out. A run of those two
checks with ``--record`` added them. The next whole run is expected to pass
the record check; it has not been run.
