Release 1.0
===========

Release 1.0 of ``pcec`` is the layout of commit ``e2f7f11`` (RTL of
``a5dd8cc``) with its figures at commit ``9f5e4d1``. It is the hard macro that
the chip team places: GDS, netlist, SPEF and stand-alone constraints are built
by ``make views``, and the LEF abstract and the Liberty views at the slow,
typical and fast corners are committed under ``views/``.
``doc/integration.rst`` tells you how to place it.

Verdict
-------

Release 1.0 is signed off. ``make signoff`` from a clean clone of commit
``9f5e4d1`` ended in SIGNOFF PASS with 30 checks passed and an empty pending
list (``runs/signoff-05.rst``), and ``signoff run signoff/pcec.toml
--release`` on the same build passed the release bars too
(``runs/release-01.rst``). The own scripts passed in the same run: scan shift
through all four chains, the four-state reset simulation, the clock and trunk
reports, and the floorplan check. The main figures are in the README's table.

What 1.0 closes
---------------

- The full function of the specification: coarse and fine delay search, the
  frequency seed from block phases, which the echo taps near the main one do
  not bias (design review F6), the complex gain seed measured before the
  handover (S5), the differential mean with a fine threshold that rejects
  noise (F2), and the tap walk that follows a drifting echo delay (S1).
- The fixes of the review of those changes (C1 to C5): the acquisition
  fields are copied at START, START and ABORT stop the seed unit, and the
  walk may enter the search range.
- The cancellation figures of ``doc/plan.rst``, *Performance*: 25 dB within
  1,500 samples over a carrier offset of +/-72.5 kHz, met on all 72 channels
  of ``model/study_seed.py``.
- The layout in the frozen outline, judged by the whole sign-off run of the
  verdict above, with the pins spread over their edges and the gated SRAMs
  clocked from their own gate's leaf.
- Hand-off views that stand alone: constraints without the sign-off tool's
  helper file, derated timing views with reset arcs, and an abstract that
  leaves Metal1 to Metal3 open over the keep-out.

What stays open
---------------

- No capture-mode scan patterns or ATPG. The chains are checked by shifting
  a pattern through each of them.
- No timing view of the scan shift mode, and no simulation of the shift with
  delays. Sign-off times the shift mode at 25 MHz.
- The block's Metal4, Metal5 and TopMetal1 cover the keep-out, so the
  monitor's connections from above need an opening agreed with the chip.
- The bench does not cover the walk's ``SHORT`` flag, the walk's upper range
  limit, a walk step together with an underflow, or requests during
  ``DECIDE`` and ``FINE``. The model's tests cover the upper limit, the
  repeated handover after walk steps and an UPDATE during ``FINE``, and no
  test covers ``SHORT`` or a START or ABORT in ``DECIDE``.
- The cell count is 56,910 against the first estimate of 32,000, within the
  specification's ceiling of 64,000 (``doc/plan.rst``, *Budgets*).
