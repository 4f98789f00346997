views-03: hand-off views of the release 1.2 layout
==================================================

``make update-views`` wrote the views from the ECO database of the layout
of ``04b3016`` in ``build/pcec`` and copied the abstract and the three timing
views to ``views/`` (commit ``14e9a99``). Every file names the layout of
``04b3016`` in its first line. Every check in the target passed, and the
view check refused a copy of the slow view without the hold arc of
``rx_valid``, as it must. ``make signoff`` of ``5e7d635`` wrote them again
in run ``signoff-08``, and its ``rebuilt`` check compared them with the
committed ones.

=======================================  ======================  ======================
figure                                   views-02 (``d973afe``)  views-03 (``04b3016``)
=======================================  ======================  ======================
signal pins in the abstract              189                     189
``clk`` insertion, slow (ns)             1.033 to 1.814          1.286 to 2.039
``pclk`` insertion, slow (ns)            1.315 to 1.692          1.474 to 1.918
``rx_*`` setup, slow (ns)                0.006                   -0.134
replica setup, slow (ns)                 0.434                   0.595
``dly_*`` clock to output, late (ns)     3.238                   3.522
``can_*`` clock to output, late (ns)     3.321                   3.221
arcs in each view                        378                     378
ports timed in the SDC comparison        187, 0.0000 ns apart    187, 0.0000 ns apart
scan chains (flops)                      3 x 1,588 and 1,586     4 x 1,597
clock trunk nets, off the rule           431, 0                  502, 0
=======================================  ======================  ======================

The worst received-sample setup improved because the placement regions of
``e9f1c28`` hold the input registers beside their pins. Two earlier
layouts of the 1.2 RTL read 0.503 ns (``3316ac9``, with ``rx_valid`` in a
clock gate's enable) and 0.796 ns (``2050483``, registers 1.4 mm from the
pin), which is why the regions were added. The replica setup is 0.16 ns
above that of 1.1. Its worst path runs from ``rep_valid`` through three
logic gates and three buffers to the enable of ``u_rep_in.u_second_gate``, a gate that release 1.1
already had, whose clock pin sits a stage ahead of the registers. The delay
request's clock to output lies 0.38 ns inside its 3.9 ns budget (0.66 ns
in 1.1). The figures of ``doc/integration.rst`` were updated from these
views, from ``make clock-report`` and from the scan chain trace of the final
netlist.

Not run: a timing run of the chip with these views, and any check of the
views of the scan shift mode, which the views do not hold.
