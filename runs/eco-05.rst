ECO-05: the functional ECO of release 1.6
=========================================

``presetn`` clears ``apb_up`` and the ``pclk`` side's copy of the core reset
flag (``u_core_reset_sync.q``) at the same instant, and the ``clk`` side sees
them through two synchronizers, ``u_apb_reset_sync`` (``apb_active``) and
``u_reset_echo_sync`` (``reset_echo``). After ``rst_n`` the ``clk`` side
clears ``core_reset_flag`` as soon as ``reset_echo`` rises, and ``reset_echo``
alone then holds the link down. A ``presetn`` about one ``pclk`` cycle after
``STATUS[3]`` rises made ``reset_echo`` fall, and when its synchronizer took
the change one edge before that of ``apb_active``, ``link_up`` was 1 for one
``clk`` cycle. ``command_seen`` still held the toggles written before
``rst_n`` in that cycle, so a START and an UPDATE from before ``rst_n`` were
taken after both resets: an acquisition request with the old ``BASE``
followed and ``CORE_STATE`` read ``FILL`` (design review N7).

Fix
---

``reset_echo_last`` holds ``reset_echo`` for one ``clk`` cycle, and
``link_up`` also needs it low. Two synchronizers that take one change differ
by one edge at most, so ``apb_active`` has fallen before the link could come
up, and the ``clk`` side absorbs the stale toggles instead.
``eco/1.6/link_after_echo.patch`` holds the change and ``rtl/`` the result.
The patch also holds the bench's option ``PCEC_APB_UP_DELAY_NS``, which
delays ``apb_up`` by 1 ns on its way to ``u_apb_reset_sync`` in simulation,
so that run ``resets`` can split the two synchronizers (``tb/README.rst``).
Synthesis reads the plain wire.

The other places where the ``clk`` and ``pclk`` sides combine synchronized
copies of signals that one reset changes are listed with their margins in
``doc/design_review.rst`` (*Review of the release 1.6 change*).

Runs
----

``make eco-function-16`` starts from the routed database of release 1.5
(``make hold-15``), which the flow rebuilds byte for byte (``make
layout-check`` now holds the 1.5 DEF as well). The ECO of release 1.5 now
synthesizes ``rtl/`` with the 1.6 patch reversed, which gave its netlist
byte for byte. ``make hold-16`` then buffers the data nets near the
transition limit.

==============================================  ==============================
step                                            result
==============================================  ==============================
synthesis of ``rtl/`` 1.5 ns short of the       60,004 cells
clock (``constraints/pcec_eco_synth.sdc``)
registers and gates whose input changes         ``cmd_start``, ``cmd_abort``,
                                                ``command_ack[2:0]``,
                                                ``status_ack[1:0]``,
                                                ``event_pending[1:0]``, the
                                                enables of the command, config
                                                and status clock gates
register added beside                           ``reset_echo_last``
``u_reset_echo_sync.stage1``
cells in the new fan-in cones                   366 added, 341 removed
buffers for new loads on nets to output ports   3
repair of the new nets                          76 slew and 3 fanout buffers
setup and hold on the flow's extraction         +0.504 ns and +0.077 ns, as
                                                before
hold ECO: data nets over 0.54 ns at slow on     29, worst ``eco_tap_0``
sign-off's extraction                           0.604 ns (release 1.2.1's tap
                                                net, rerouted), 21 of them
                                                new; 30 ``buf_4`` added, none
                                                left
hold ECO: crossing endpoints                    none short of 0.05 ns in
                                                capture at fast, worst
                                                +0.070 ns; no delay cell
scan chain 1                                    1,598 flops (1,597 before)
==============================================  ==============================

The cones are large for a one-register change because ``link_up`` gates
every load of the status holding register, so the cone of ``status_ack[1]``
takes in the 198-bit compare of the snapshot with the holding register
(153 ``xnor2`` and 55 ``xor2`` cells).

The first run placed ``reset_echo_last`` beside ``u_reset_echo_sync.q``,
whose clock leaf already drove 8 pins, the library's fanout limit, and the
ECO ended with one fanout violation on ``clkbuf_leaf_30_clk``. The register
now stands beside ``u_reset_echo_sync.stage1``, whose leaf drove 6. Without
the hold ECO, sign-off's electrical check failed at the slow corner in all
three modes on ``eco_cell_4/B_N`` (0.6044 ns) and ``eco_tap_buffer_0/X``
(0.6029 ns) against the 0.6 ns limit, on a net of 634 um that a ``buf_1``
drives and that the ECO's reroute had moved beside new wires. The flow's own
extraction had put every net under the limit.

The frozen comparison against the 1.5 DEF excepts 3,042 cells: the 479 new
cells, the 341 removed ones, and fill cells that the ECOs removed or placed
again (``signoff/pcec_link.toml``, ``make frozen-table-16``). A partial
sign-off of the result (every check but the function group, power, views and
the record) passed, with setup +0.446 ns and hold +0.070 ns; the whole run is
``runs/signoff-15.rst``.
