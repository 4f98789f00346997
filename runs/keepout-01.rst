KEEPOUT-01: the keep-out opened by a metal change
=================================================

Up to release 1.2.1 the monitor's keep-out, (618.92, 724.47) to
(768.92, 874.47) um, was free of cells and of Metal1 to Metal3 only. From
release 1.3 it is free of every layer of the block, so that the chip can reach
the monitor from TopMetal2 (``doc/plan.rst``, *Floorplan*). ``make keepout``
(``flow/keepout.tcl``) makes the change on the routed database of the
functional ECO of release 1.3 (``runs/eco-02.rst``), and
``build/keepout/keepout_nets.rpt`` keeps the lists below in full, and
``runs/keepout-01-nets.rst`` holds a copy of them.

Nets that crossed the keep-out
------------------------------

202 nets had a wire or via in the keep-out: 197 data nets, mostly the
rotator's and the replica features' wires between the replica banks, and 5
clock trunk nets, ``clknet_0_clk`` among them. Before rerouting, each was
listed with its driver, loads, transition and slack at the slow corner on the
extracted wires, and with an estimate of its detour (twice the way from its
crossing wire to the nearer edge of the keep-out) and of the transition that
the detour gives. The worst transition among them was 0.389 ns, below the
0.45 ns that design review M1 took as its case.

The detours came out longer than estimated, 85 um on average and 250 um at
most, against the 150 um of the review, because a net that crossed the whole
keep-out must go round its nearer corner. The drive-1 drivers of the
features' registers nearly doubled their transition:

====================================  ==========  ========  ========  ========  ========
net (driver)                          wire added  estimate  routed    final     change
====================================  ==========  ========  ========  ========  ========
``u_corr.rep_data[0]`` (sdfrbpq_1)    164 um      0.535 ns  0.611 ns  0.175 ns  buffer
``_001350_`` (a21o_1)                 197 um      0.333 ns  0.602 ns  0.153 ns  buffer
``_001359_`` (a21o_1)                 206 um      0.467 ns  0.576 ns  0.163 ns  buffer
``_001356_`` (a21o_1)                 180 um      0.461 ns  0.571 ns  0.156 ns  buffer
``u_corr.rep_data[12]`` (sdfrbpq_1)   112 um      0.327 ns  0.546 ns  0.155 ns  buffer
``_001357_`` (a21o_1)                 163 um      0.450 ns  0.533 ns  0.523 ns  none
``net11351`` (repair buffer)          143 um      0.428 ns  0.534 ns  0.517 ns  none
====================================  ==========  ========  ========  ========  ========

After the route, 13 nets were above 0.54 ns, the flow's margin of 10% below
the 0.6 ns limit, and one more came within it once the first were mended.
Each of the 14 got a ``sg13g2_buf_4`` beside its driver, outside the
keep-out, in the place of fill cells, which were placed again around it. No
net needed a new placement. The estimate caught only 2 of the 14, so the
stage judges the nets on the routed and extracted wires, not on the
estimate.

The change
----------

- Routing blockages on Metal4, Metal5 and TopMetal1 join those on Metal1 to
  Metal3 over the keep-out. The 202 nets lost their wires and were routed
  again around it, the clock trunks with their rule.
- The four TopMetal1 straps over the keep-out (VSS at x 628.50 and 704.10,
  VDD at x 666.30 and 741.90) end 1.64 um, the layer's spacing, outside its
  north and south edges. Ended at the edges, the router reported 8 shorts
  against the new blockage. The eight pieces run from y 0 to 722.83 um and
  from 876.11 to 1,598.94 um, keep 73 to 95 via stacks each, and stay supply
  pins.
- Every piece takes four feeds where the chip's TopMetal2 straps cross it
  (y 100, 300, 500 and 700 um, and 900, 1,100, 1,300 and 1,500 um), and
  ``flow/power_sources.py`` stops if a piece gets none.
- Cells, pins, pin order, outline and the clock tree's cells did not change.
  The ``[frozen]`` table of ``signoff/pcec_metal.toml`` holds them, with
  ``base_layers``, and lists the 14 buffers and the fill cells that moved for
  them.

Four runs of the stage on the layout of release 1.2.1, during its
development, gave the same DEF byte for byte. It takes about 2 minutes at 8
threads.

Results against release 1.2.1
------------------------------

From the whole sign-off run ``signoff-10`` on this layout and from the own
reports:

===============================  ====================  ====================
figure                           1.2.1 (signoff-09)    1.3 keep-out change
===============================  ====================  ====================
setup slack                      +0.485 ns             +0.485 ns
hold slack, functional, fast     +0.071 ns             +0.071 ns
hold slack, shift, fast          +0.071 ns             +0.056 ns
worst transition                 0.587 ns              0.592 ns
``clk`` skew, insertion          0.404, 2.198 ns       0.404, 2.217 ns
IR drop                          0.030% (0.361 mV)     0.030% (0.361 mV)
DRC, antenna                     0, 0                  0, 0
density rules (not signed off)   65 markers            65 markers, same rules
clock trunk nets off the rule    0 of 502              0 of 502
utilization                      59.74%                59.77%
===============================  ====================  ====================

The shift-mode hold slack fell by 15 ps, on
``u_apb_regs.config_hold[4]`` to ``u_apb_regs.u_cdc.active_config[4]``, a
crossing that shift times as a path. ``clknet_0_clk`` now runs 46 um round
the keep-out, which delays the ``clk`` tree against ``pclk``. No slack fell by
more than 20 ps. The worst transition, 0.592 ns, is on a pin of the
functional ECO's new logic (``eco13_cell_383/C``). Among the crossing nets,
``_001357_``, not buffered at 0.523 ns in the stage's extraction, read
0.589 ns in sign-off's trial run, whose slow corner takes 1.12 times the
capacitance.

Density
-------

Sign-off's configuration does not run the kit's density rules, because the
block carries no metal or Activ fill and leaves fill to the chip. To compare
the two releases, the DRC group alone ran with ``[decks] density = true``
added to a copy of each release's configuration, on the GDS of release 1.2.1
(from ``signoff-09``) and of release 1.3 (from ``signoff-10``). Both gave
the same 65 markers, all of them density rules: the global minimum density
of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (one marker each, 8 in
all) and the minimum coverage with filler in 800 x 800 um windows of Metal1
(1), Metal2 (15), Metal3 (13), Metal4 (13) and Metal5 (15). The opened
keep-out added none. Every other rule of the deck, antennas included, gave
no marker in either.

What the checks hold
--------------------

``make check-keepout`` holds the final DEF to the full rule of the keep-out
(``flow/check_floorplan.tcl`` with ``KEEPOUT_RULE=all``) and the merged GDS to
it on every layer (``flow/check_keepout.py``). The cells at the keep-out's
edges draw NWell and pSD up to 0.20 um over it, which the GDS check allows
within 0.3 um of the edge, with the die outline layer. ``make views`` holds the
abstract to it. ``make test-keepout-checks`` shows each failing on a planted
shape: a signal wire, a signal via, a strap, a grid via, a supply pin shape
and a missing Metal4 blockage in the DEF; a Metal4 shape, a Via4 shape, a pin
label and NWell 1 um inside in the GDS; an obstruction and a pin shape in the
abstract; and a strap piece that no chip strap crosses. The placed design in
CI keeps the rule of the floorplan, because its straps cross the keep-out
until this stage cuts them.
