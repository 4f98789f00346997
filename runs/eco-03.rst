ECO-03: the functional ECO of release 1.4
=========================================

Completing ``doc/interface.rst`` for the six cases that the bench left
unchecked (``tb/README.rst``, *Not checked* of release 1.3) showed three
defects of the release 1.3 RTL, each seen in a simulation written from the new
text before any bench check existed:

- D1: a START that arrives while a delay request is under way waits up to
  four ``clk`` cycles and copies the acquisition fields only when it is taken.
  An UPDATE written two ``pclk`` cycles behind it reached the active
  configuration in that time, and the acquisition request carried the later
  ``BASE`` (296 instead of 96, in 4 of 240 phases of a sweep).
- D2: on the ``pclk`` side, START waits for a pending ABORT or UPDATE, but
  nothing held a later UPDATE behind a waiting START. ABORT, START and UPDATE
  written back to back sent the UPDATE first in 40 of 40 phases.
- D3: a START or ABORT taken in slots 0 to 3 of the sample that reads the
  last tap of a walk scan still let the decision run, and set ``WALK.LIMIT``
  in ``FILL`` or ``IDLE`` against the new acquisition's ``BASE``, ``CURSOR``
  and ``FRAME_LOG2`` (40 of 40).

Fix
---

The patches in ``eco/1.4`` hold an UPDATE on the ``clk`` side while a START
waits for a request, send an UPDATE written with START at the edge that
accepts the write and hold one written behind a waiting START until START
goes, and want a step or a refusal only while the block is in ``TRACK`` in
the decision cycle (``eco/README.rst``). ``rtl/`` holds the result. A first
form of the ``pclk`` fix needed one new register, which the cone script
cannot place into a routed layout, so the form without it was taken. The
bench's new checks fail on the RTL of release 1.3 and pass on ``rtl/``
(``tb/README.rst``, *Mutants of the new checks*).

``make eco-function-14`` starts from the routed database of release 1.3,
which ``make keepout`` rebuilds byte for byte (``make layout-check``), and
takes the cones from a synthesis of ``rtl/``:

==============================================  ==============================
step                                            result
==============================================  ==============================
synthesis of ``rtl/`` 1.5 ns short of the       60,205 cells
clock (``constraints/pcec_eco_synth.sdc``)
registers and gates whose input changes         8 registers and the enable of
                                                ``u_apb_regs.u_cdc.u_config_gate``
cells in their new fan-in cones                 311 added
tap buffers on nets that reach an output port   13 added
cells that fed only the old inputs              249 removed
setup on the flow's extraction after the cones  -0.830 ns, on ``u_canceller.walk_limit``
repair of the three walk registers              254 buffers added, 589 cells resized
                                                (428 up, 161 down), 11 buffers and
                                                5 resized cells for slew and fanout
setup on the flow's extraction after repair     +0.504 ns, that of the 1.3 layout
==============================================  ==============================

The walk decision's compare chain is a 25-bit ripple of ``a21o`` cells,
about 7 ns at the slow corner. In release 1.3 it ended 0.84 ns short of the
clock. Its new cone, synthesized to the clock and placed in the fill space
beside its registers, came out 0.49 ns over it and was not repaired. Aimed
1.0 ns short, it came out 0.09 ns under the clock after repair; aimed 1.5 ns
short, the ECO's repair brought it back to the layout's own worst slack
(+0.504 ns), which the ECO keeps as its margin. A margin of 0.3 ns halved the
cells that the repair touched but left +0.208 ns on sign-off's extraction,
so the layout's own margin was kept. The repair is the flow's own
(``flow/eco_function.tcl``, as in releases 1.2.1 and 1.3), and every cell it
touched is in the frozen table of release 1.4.

Against the DEF of release 1.3, the functional ECO adds 589 cells and removes
249, resizes 616, moves 6 repair buffers by one site and changes 4,114 fill
cells. ``signoff/pcec_hold.toml`` lists them with the hold ECO's cells
(``make frozen-table``, ``flow/def_changes.py``). The equiv check compares
the final netlist with the netlist of release 1.3 with the new cones
(``build/eco14/netlist/pcec.v``), and the rtl check with ``rtl/``; both pass
in ``signoff-12``.
