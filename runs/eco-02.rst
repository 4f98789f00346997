ECO-02: the functional ECO of release 1.3
=========================================

Three defects of the release 1.2.1 RTL were found by new bench cases, written
from the specification, and by the review of the 1.3 change
(``doc/design_review.rst``, M4):

- After ``presetn`` alone the ``clk``-domain registers read 0 without
  ``pslverr`` for up to 12 ``pclk`` cycles, while the ``clk`` domain kept
  tracking. Run ``resets``: "register 44 at pclk edge 7 after presetn reads
  00000000 without pslverr, expected 0019403c".
- A transfer whose setup phase fell in the two ``pclk`` edges after
  ``presetn`` rose was never answered. Run ``resets``: "access to 1c at pclk
  edge 1 after presetn: -1 wait states, expected 2".
- A walk scan that ``WALK_ENABLE`` cut and that was enabled again before its
  last tap decided from a mix of two scans. Run ``walk_later``: "FINAL_DELAY
  reads 0000003f, expected 0000003e".

Fix
---

The patches in ``eco/1.3`` hold ``STATUS[3]`` and ``pslverr`` for the
``clk``-domain registers until their first copy after a reset lands, answer a
transfer that began in reset once the ``pclk`` side has left it, and let a
tap read count only if the one before it did. ``rtl/`` holds the result. The
bench passes all twelve runs on it and fails ``resets`` and ``walk_later`` on
the RTL of release 1.2.1 (``signoff/pcec_eco.toml``).

``make eco-function-13`` starts from the routed database of release 1.2.1,
which ``make eco-function`` rebuilds byte for byte (``make layout-check``):

==============================================  ==============================
step                                            result
==============================================  ==============================
synthesis of ``rtl/``                           58,739 cells
registers and gates whose input changes         36 registers and the enable of
                                                ``u_apb_regs.u_access_gate``
cells in their new fan-in cones                 450 added
tap buffers on nets that reach an output port   12 added
cells that fed only the old inputs              425 removed
nets routed again                               899, then 40
repair on the extracted wires                   16 buffers, 2 resized
routing violations after the last pass          0
time at 8 threads                               about 2 minutes
==============================================  ==============================

The cones are large because ``prdata`` loads from the whole read multiplexer,
which ``access_error`` now gates. The ECO's own timing left hold at
+0.067 ns, under the +0.071 ns of its start, and its log says so; sign-off
reads +0.071 ns on the result.

Sign-off
--------

``signoff/pcec_eco13.toml`` holds the result to the layout of release 1.2.1
with its ``[frozen]`` table (ports, pins, pin order, outline, clock tree and
placement, with the 425 removed cells listed), and ``make signoff`` runs that
check alone. A trial run on the result gave setup +0.485 ns, hold +0.071 ns,
and passed electrical, clocks and the rtl check, which compares the netlist
with ``rtl/``.

The equiv check against a whole synthesis of ``rtl/`` left 26 registers of
``u_corr.u_lane2.product_i`` and ``product_q`` undecided at its conflict
limit, also with ``patience`` 8: that synthesis built the lane's multipliers
anew, though their RTL did not change. The cone script therefore also writes
the netlist of release 1.2.1 with the new cones in it
(``build/eco13/netlist/pcec.v``), and the configurations take it as
``files.synth``. Against it the check passes in 24 s. The rtl check still
compares the final netlist with ``rtl/`` itself, with 938 of its 21,235
points on random cycles, as in release 1.2.1.
