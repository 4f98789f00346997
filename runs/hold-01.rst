HOLD-01: 0.3 ns of test clock skew, earned by a hold ECO
========================================================

Release 1.3 asked the chip to bring ``clk`` and ``pclk`` to the block's pins
within 0.11 ns at the slow corner and 0.05 ns at the fast one in capture
(``runs/capture-01.rst``). Release 1.4 makes capture a sign-off mode with
0.3 ns of skew in either order (``doc/plan.rst``, *Test mode*). ``make hold``
(``flow/hold_eco.tcl``) earns it on the routed database of the functional ECO
of release 1.4 (``runs/eco-03.rst``), which is the layout of release 1.3 with
the new cones. The stage runs in the layout tool at 8 threads in about two
minutes.

Parasitics
----------

The ECO times each mode and corner in a session of its own
(``flow/hold_timing.tcl``) on parasitics that equal sign-off's: at each round
it writes a DEF, extracts it with sign-off's extractor, rules and cut
resistances (``flow/extract_rc.tcl``), and scales the capacitance by 1.12 for
the slow corner and 0.88 for the fast one, as sign-off does. The layout
tool's own extraction read 4% more capacitance in all and the worst
functional setup path 0.125 ns worse than sign-off (``tools/README.rst``,
*Extraction*). ``runs/correlation-01.rst`` compares the three extractions net
by net. The stages that build the released layouts keep their extraction
(design review N1).

Endpoints and delay cells
-------------------------

331 endpoints lie on paths between the clocks in capture: 206 from ``clk`` to
``pclk`` (198 bits of ``u_apb_regs.status_copy``, 2 of ``irq_status`` and the
first stages of the acknowledge and core-reset synchronizers) and 125 from
``pclk`` to ``clk`` (118 bits of ``u_apb_regs.u_cdc.active_config`` and the
first stages of the command, status, reset-echo and APB-reset synchronizers).
With 0.35 ns of hold uncertainty between the clocks (0.05 ns of the limits
and 0.3 ns of skew), 329 of them were short of the 0.05 ns target at the
fast corner, the worst by 0.292 ns (``u_apb_regs.u_cdc.active_config[4]``,
-0.242 ns). Each got delay cells in front of its data pin, in the place of
fill cells beside its register, chosen from the hold it lacked:

=======================================  ==========  ==========
cells                                    endpoints   area (um2)
=======================================  ==========  ==========
``sg13g2_dlygate4sd3_1``                 215         3,511
``dlygate4sd3_1`` + ``dlygate4sd1_1``    63          1,943
``dlygate4sd3_1`` + ``dlygate4sd2_1``    51          1,573
=======================================  ==========  ==========

443 delay cells in all, 7,027 um2. The two endpoints left alone are the
scan path from the lockup latch and the APB-reset synchronizer's first stage
from ``presetn``, with 19.8 and 25.0 ns of hold. After the ECO the worst
crossing endpoint has +0.085 ns and the best +0.197 ns. The whole mode's
worst hold at the fast corner, +0.071 ns, is an accumulator SRAM's data
input, which the ECO did not touch. ``runs/hold-01-endpoints.rst`` lists every
endpoint before and after with its cells.

==================  ===============  ===============
mode and corner     before (ns)      after (ns)
                    setup / hold     setup / hold
==================  ===============  ===============
capture, fast       8.107 / -0.242   8.106 / +0.071
capture, slow       4.976 / -0.178   4.972 / +0.218
shift, fast         19.281 / +0.058  19.276 / +0.071
func, slow          0.447 / +0.218   0.445 / +0.218
func, fast          3.111 / +0.071   3.112 / +0.071
==================  ===============  ===============

In function these paths are crossings. Their ``set_max_delay`` bounds were
timed again at the slow corner: clk to ``pclk`` keeps 6.039 ns of its 8 ns
(6.733 before, on ``status_hold[109]`` to ``status_copy[109]``, which got two
cells), and ``pclk`` to clk 3.757 ns (3.736), on the APB reset's way into its
``clk`` synchronizer, which the ECO did not touch.

Ports and nets
--------------

26 ports got a ``sg13g2_buf_4`` beside their pin, so that their wires lie
inside the views' arcs (design review N5, ``runs/views-08.rst``): the 24 whose
views read more than 2 ps optimistic in ``views-07`` and ``pwdata[0]`` and
``pwdata[2]``, whose wires the functional ECO lengthened to its tap buffers.
30 data nets were above 0.54 ns, the flow's 10% margin below the 0.6 ns
limit, at the slow corner on these parasitics, the worst ``eco13_net_761`` at
0.595 ns. 34 buffers beside their drivers, over the ECO's rounds, left none.
Each cell of the ECO took the place of fill cells within 26 um of the pin it
serves (delay cells 25.1 um at most, port buffers 11.0 um, net buffers
24.2 um), so none needed a new placement.

The change
----------

The ECO adds 503 cells (7,898 um2) and changes 1,669 fill cells, and routes
the touched nets again. Nothing stands in the keep-out, and the clock tree,
pins and outline are as in release 1.3. ``make frozen-table`` lists every
cell that differs between the DEF of release 1.3 and the final one, those of
the functional ECO included (7,705), in ``signoff/pcec_hold.toml``. The final
layout's utilization is 60.0% (``doc/floorplan.rst``).

Sign-off's capture timing on its own parasitics agrees with the ECO's:
+0.071 ns of hold at the fast corner in ``signoff-12``, as here.
