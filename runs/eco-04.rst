ECO-04: the functional ECO of release 1.5
=========================================

In test mode ``presetn`` passes its synchronizer, and the ``clk`` side saw
the APB reset only through a two-flop synchronizer of the reset itself. A
``presetn`` pulse that spanned one ``pclk`` edge, or none, was therefore seen
for one ``clk`` cycle or not at all:

- The command toggles that ``presetn`` clears looked like a new command, so
  a START or ABORT written an odd number of times since the last ``presetn``
  was sent again (an acquisition request about 7 ``clk`` cycles after the
  release, or a return to ``IDLE`` from tracking).
- The ``pclk`` side sent its next status request before the ``clk`` side had
  brought its acknowledge back into step, took the old acknowledge for the
  answer, and from then on could read the event bits before the ``clk`` side
  had loaded them, so an entry into ``TRACK`` set no ``IRQ_STATUS[0]``.

Fix
---

``presetn`` now clears ``apb_up`` at once. The ``clk`` side synchronizes
``apb_up`` in place of the reset and absorbs both handshakes while its copy is
low, and ``apb_up`` rises again only once the ``pclk`` side has seen that copy
low through a new synchronizer (``u_apb_echo_sync``, reset value 1). No status
request leaves before ``apb_up``, and ``CTRL`` answers with ``pslverr`` until
the first copy lands, so no command can. ``eco/1.5/apb_reset_echo.patch``
holds the change and ``rtl/`` the result. In function the first status round
after ``presetn`` starts at ``pclk`` edge 6 instead of 3, and the copy still
lands by edge 12 (``doc/interface.rst``, *Resets*).

The change needs three new ``pclk`` registers. ``flow/eco_cone.py`` now adds a
register that only the new netlist has: it copies the placed scan flop of a
named neighbour whose clock and reset are the same in the new netlist, takes
its clock, reset and scan enable nets, places the copy beside it and stitches
it after it in its scan chain (``eco/README.rst``,
``tests/eco_cone_test.sh``).

Runs
----

``make eco-function-15`` starts from the routed database of release 1.4
(``make hold``), which the flow rebuilds byte for byte (``make layout-check``
now holds the 1.4 DEF as well), and takes the cones from a synthesis of
``rtl/``. ``make hold-15`` then gives the new crossing endpoints their delay.

==============================================  ==============================
step                                            result
==============================================  ==============================
synthesis of ``rtl/`` 1.5 ns short of the       60,292 cells
clock (``constraints/pcec_eco_synth.sdc``)
registers whose input changes                   ``status_request``,
                                                ``status_busy``,
                                                ``u_cdc.u_apb_reset_sync.stage1``
registers added beside ``status_busy``          ``apb_up``,
                                                ``u_apb_echo_sync.stage1``, ``.q``
cells in the new fan-in cones                   11 added
cells that fed only the old inputs              3 removed
fanout repair (reset and scan enable nets of    2 buffers added, 1 cell resized
the neighbour, 11 loads each)
setup on the flow's extraction                  +0.504 ns before and after
hold ECO: crossing endpoints short of 0.05 ns   2 of 332: echo ``stage1`` -0.090 ns,
in capture at fast with 0.3 ns of skew          ``u_apb_reset_sync.stage1`` -0.130 ns
hold ECO: cells                                 2 ``dlygate4sd3_1`` (then +0.151 and
                                                +0.126 ns), 1 ``buf_4`` on
                                                ``eco13_net_464`` (0.555 ns, over the
                                                0.54 ns slew margin after the reroute)
scan chain 3                                    1,600 flops (1,597 before)
==============================================  ==============================

The first run placed the new registers beside ``status_request``. Its clock
leaf then had 11 sinks against the kit's fanout limit of 8, which the repair
does not mend on a clock net, and a reroute elsewhere moved the worst setup
slack by less than 1 ps under the source's, which started a setup repair
that resized 322 cells for nothing (+0.504 to +0.486 ns). The registers now
stand beside ``status_busy``, whose leaf had 5 sinks and has 8, and the ECO
counts a slack within 1 ps of its margin as kept. With that change the
layouts of releases 1.2 to 1.4 still rebuild byte for byte.

The frozen comparison against the 1.4 DEF excepts 1,721 cells: the 14 new
cells, 3 removed ones, the 2 repair buffers and the resized cell, the 3 hold
ECO cells, and fill cells that the ECOs removed or placed again
(``signoff/pcec_echo.toml``, ``make frozen-table-15``).

Not run here: the sign-off of the result, which ``runs/signoff-13.rst``
records.
