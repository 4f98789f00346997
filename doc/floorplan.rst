Floorplan
=========

The ``pcec`` block is a 2,081.76 x 1,598.94 um rectangle. The eight SRAMs fill
the western two thirds in four rows around the process monitor's keep-out,
and the canceller takes the eastern third next to the output edge. The
scripts in ``flow/`` compute every position from the die size, so you change
the outline in ``flow/config.mk`` and nothing else.

Die size
--------

The outline is sized from the synthesis of the RTL frozen at ``7ddda9d``
(``N_TAPS = 12``, with the mean removal of the feature extractors), counting
the scan netlist's cells and the macros over the core at 52% utilization. Each
flop grows by the area of its scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``, 14.5 um2). ``flow/die_size.py`` prints these figures
from a netlist (``make die-size``).

=================================  ===============  ===============
item                               frozen RTL       closure RTL
=================================  ===============  ===============
standard cells                     47,956           56,910
standard cells without buffers     46,617           --
flops                              5,442            6,350
cell area                          672,589 um2      793,237 um2
scan growth of the flops           79,834 um2       92,665 um2
macros (4 x 512x32, 4 x 512x16)    956,527 um2      956,527 um2
core at 52%                        3,286,442 um2    --
=================================  ===============  ===============

A 1.3:1 die with a core inset by 10 sites (4.80 um) at the sides and two rows
(7.56 um) at the top and bottom gives a core of 4,317 sites by 419 rows, that
is 2,072.16 x 1,583.82 um, and a die of 2,081.76 x 1,598.94 um (1.302:1). The
core then holds 52.07% of cells and macros. Port buffers, tie cells and
placement repair brought the placed design of the frozen RTL to about 53%.

The outline was frozen with the RTL at ``7ddda9d``. The changes that design
review findings S1, S5, F6 and F2 asked for later (the tap walk, the seed
unit and the differential mean), with the fixes C1 to C5, keep it. Their
netlist (``a5dd8cc``, the closure RTL of the table) fills the core to 56.1%
before placement and 59.0% placed (``runs/route-03.rst``). The floorplan check holds the die to the frozen outline and the placed
utilization between 50% and 60%. The ceiling stops the flow for a new outline
once the logic grows by more than about 3% again. The final layout adds the
clock tree and the cells of the ECOs, each in the place of fill cells, and
reads 59.8% in release 1.3 and 60.0% in release 1.4, whose hold ECO added
about 7,900 um2. Its keep-out check (``make check-keepout``) holds it to 62%,
because these cells need no new outline.

Bands
-----

The macros' pins lie on one long edge (Metal2), and the macros block Metal1
to Metal4. Every macro is therefore placed with its pin edge towards the
middle of the die: the south rows are mirrored (``MX``) so that their pins face
north, and the north rows are unrotated (``R0``) with their pins facing south.
No macro is turned by 90 degrees.

The floorplan scripts read the macro sizes from the SRAM masters, and the site
size from the core rows, so every position below follows from the kit's views:

=======================================  ============  ==========
master                                   width (um)    height (um)
=======================================  ============  ==========
``RM_IHPSG13_2P_512x32_c2_bm_bist``      685.49        219.77
``RM_IHPSG13_2P_512x16_c2_bm_bist``      402.61        219.77
=======================================  ============  ==========

Both masters must have the same height, because each macro row of the band
table below is one macro high. The floorplan stops with an error otherwise.

===============  ====================  ===============================================================
band             y (um)                contents
===============  ====================  ===============================================================
south macro row  7.56 to 227.33        accumulators 0 and 1 (``MX``), x 4.88 to 1,415.65
lane channel     227.33 to 347.76      lanes 0 and 1 under their accumulators' pins
replica row      347.76 to 567.53      replica banks 0 and 1 (``MX``), either side of the keep-out
middle band      567.53 to 1,028.16    received input and features, keep-out, rotator, peak, sequencer
replica row      1,028.16 to 1,247.93  replica banks 2 and 3 (``R0``)
lane channel     1,247.93 to 1,368.36  lanes 2 and 3
north macro row  1,368.36 to 1,588.13  accumulators 2 and 3 (``R0``)
east region      x 1,455.65 and up     canceller and NCO, replica input, delay request, APB registers
===============  ====================  ===============================================================

The accumulators sit flush with the west edge of the core, 40 um apart. The
east region starts one halo (40 um) east of accumulator 1 and is 626 um wide
over the full height, about 1.0 mm2 for the canceller's 20,000 or so cells.

The replica banks flank the keep-out: banks 0 and 2 end at its west edge and
banks 1 and 3 start at its east edge, so the gap under the keep-out is its own
width. The rotator's outputs reach the lane channels through this gap and
through the 214 um west of the banks and the 281 um between the banks and the
east region.

Rows are snapped to the row grid (3.78 um) and columns to the site grid
(0.48 um). The placement tool then moves each macro by up to 0.08 um to bring
a few of its pins onto the Metal2 tracks. The routing tracks of Metal1 to
Metal5 follow the cells' grid, 0.48 um across and 0.42 um along the rows.

Channels and halos
------------------

Each macro keeps cells 40 um off its three edges without pins, except where
that edge is the core boundary. The pin edge has no halo, so the flops that
take an SRAM's read data sit right at its pins. The halos are placement
blockages. They cover the 40 um gap between the accumulators completely, so
that gap carries wires and the clock only.

A lane channel is 120 um high. The replica banks' halo takes 40 um of it,
which leaves 80 um (21 rows) beside the accumulator pins for each lane's read
and write registers. No region holds the lanes there: at placement 61 to 73%
of each lane's registers lie in its channel, and the rest in the middle band
next to the rotator.

Two regions hold the input registers beside their pins (``flow/floorplan.tcl``).
``u_rx_in`` stays in a band 150 um wide along the west edge, beside the
received-sample pins, and ``u_rep_in`` in a box of 300 x 150 um at the north
edge below the replica pins. Without them the timing-driven placer put the
received-sample registers up to 1.4 mm east of their pins, where the 3.9 ns
input budget still closed but the slow view's setup of ``rx_valid`` rose from
0.006 to 0.796 ns (release 1.2 layout before the regions).

Keep-out
--------

The process monitor needs 150 x 150 um at half the die height, centred a third
of the way in from the west edge: (618.92, 724.47) to (768.92, 874.47). It has
a placement blockage, no rows (41 rows are cut around it), and routing
blockages on Metal1, Metal2 and Metal3. The Metal1 rails stop at its edges,
and the grid puts no via stack into it, because via stacks land only on rails.

Up to release 1.2.1, Metal4 and above crossed it, and so did the TopMetal1
straps. From release 1.3 it is free of every layer of the block, Metal1 to
TopMetal1, so that the chip can reach the monitor from TopMetal2
(``doc/plan.rst``, *Floorplan*). The floorplan and placement stay those of
release 1.2, which had the keep-out's rule of Metal1 to Metal3, and the
opening is made by a metal change on the routed database (*Opening the
keep-out* below). The check of the placed design (``make check-floorplan``)
holds the keep-out to that rule, and the check of the final layout holds it
to the full rule in the DEF, the GDS and the abstract.

Pins
----

=====  ==============================================  ====  ======  ======================  ====================
edge   ports, in order                                 pins  layer   pin centres (um)        pitch
=====  ==============================================  ====  ======  ======================  ====================
west   ``rx_valid``, ``rx_i``, ``rx_q``                25    Metal3  y 581.28 to 1,014.72    18.06 um (43 tracks)
east   ``can_valid``, ``can_i``, ``can_q``             25    Metal3  y 581.28 to 1,014.72    18.06 um (43 tracks)
north  ``rep_valid``, ``rep_ready``, ``rep_i``,        47    Metal2  x 1,468.32 to 2,064.48  12.96 um (27 tracks)
       ``rep_q``, ``dly_valid``, ``dly_value``
south  ``rst_n``, ``test_mode``, ``scan_en``,          91    Metal2  x 1,464.00 to 2,068.80  6.72 um (14 tracks)
       ``scan_in``, ``scan_out``, ``presetn``,
       ``pclk``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``, ``irq``
south  ``clk``                                         1     Metal2  x 710.40                --
=====  ==============================================  ====  ======  ======================  ====================

The 189 signal pins stay off the edges that macros cover, where a wire could
reach a pin only on Metal5 or above. The received samples enter in the middle
band of the west edge (y 567.53 to 1,028.16), and the cancelled samples leave
at the same height on the east edge, so the sample path crosses the chip in a
straight line. The replica, delay request, APB and scan pins use the north and
south edges of the east region (x 1,455.65 to 2,076.96).

Each edge carries its buses in the order of the table, every bus from bit 0
upwards, west to east or south to north. The pins of an edge are spread
evenly over its span at the largest whole number of tracks that fits them,
and centred in the span. Metal2 tracks are 0.48 um apart and Metal3 tracks
0.42 um. On the south edge, for example, 91 pins in 621.31 um leave 6.83 um a
pin, which rounds down to 14 tracks (6.72 um).

At these pitches the chip's router reaches every pin straight along the pin's
own track. Between two pins lie 13 or more free tracks, which leave room for
the via that brings each wire down from the chip's routing layers beside its
pin, and for the chip's own wires along the edge. The pin placer had packed
87 of the 91 south pins at two tracks (0.96 um) into 83 um of the edge, and
their wires would need more than half of the Metal2 tracks outside that
stretch.

``flow/pins.tcl`` places the pins just before the pin placement step of the
flow, after the first global placement. The flow skips that placement once
every pin is fixed, and the scan chains are stitched from its positions. The
clock pin is fixed under the gap between accumulators 0 and 1, so that its
trunk runs north beside the keep-out. The floorplan check holds each edge to
the order of the table and to no less than its pitch.

Power grid
----------

================  =========  ========  =============================  ================================
layer             width      pitch     direction                      role
================  =========  ========  =============================  ================================
Metal1            0.44 um    3.78 um   horizontal, under every row    cell rails
Metal5            2.4 um     25.2 um   horizontal, over each SRAM     reach the SRAMs' Metal4 pins
TopMetal1         3.28 um    75.6 um   vertical, full height          block supply pins (VDD, VSS)
================  =========  ========  =============================  ================================

The pitch is the distance between two straps of one net. VDD and VSS straps
alternate, so TopMetal1 has a strap every 37.8 um and Metal5 one every
12.6 um. Via stacks join the Metal1 rails to TopMetal1 at every crossing. Over
the SRAMs, vias join the Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to the
Metal5 straps, and the Metal5 straps to TopMetal1. ``VDD!`` covers only 47 um
of a macro's height, and a 25.2 um pitch puts at least one VDD strap across
it in either orientation. Nothing of the block lies on TopMetal2, which
belongs to the chip, and the router's top layer is TopMetal1.

The IR-drop limit is 3% (36 mV), shared with the chip's grid above. The
placed design draws about 180 mW at 1.2 V (150 mA), as estimated at the
typical corner with an input activity of 0.2, 0.05 uA/um2 on average and
about three times that in the canceller. The drop then splits as follows:

- A Metal1 rail (0.31 ohm/um) serves 7.56 um of height and runs 75.6 um
  between via stacks. At 0.15 uA/um2 its drop is 1.1 uA/um x 0.31 ohm/um x
  (75.6 um)^2 / 8, or 0.25 mV.
- A TopMetal1 strap (6.4 mohm/um) collects 75.6 um of width, 11 uA/um in the
  canceller. Fed only at both ends of the block it would drop 23 mV at mid
  height. The chip feeds each strap where a TopMetal2 strap crosses it, and at
  a crossing pitch of 200 um the drop falls to 0.4 mV.

With feeds at 200 um or closer the block keeps under 1 mV of the 36 mV,
which leaves the rest to the chip. Sign-off's static IR-drop analysis on the
routed block replaces these estimates.

Scan
----

Every flop is replaced by its scan twin after the floorplan and before the
grid, since the kit's scan replacement is known to fail once a grid exists. After
the first global placement the flops are ordered along a serpentine through 24
horizontal bands of the die and cut into four chains of equal length. The 503
``pclk`` flops form the first segment of chain 3, which enters the ``clk``
flops through a lockup latch (``sg13g2_dllrq_1``, clocked by the last
``pclk`` flop's clock). No chain ends on the first stage of a synchronizer
(``stage1`` of ``pcec_sync`` or ``pcec_reset_sync``). Each scan output is
driven from its chain's last flop in place of the RTL's constant.

The floorplan check (``make check-floorplan``) traces each chain from
``scan_in`` to ``scan_out`` through the buffers and inverters of placement
repair, and requires all scan flops in four chains whose lengths differ by 3
or less.

Clock tree
----------

The clock tree is built after placement (``make cts``) from ``flow/cts_pre.tcl``
and ``flow/cts_post.tcl``. ``clk`` enters under the gap between accumulators 0
and 1 and drives a ``sg13g2_buf_16`` root. The trunk is built from
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with up to 1000 um
between levels, and every leaf drives 8 pins at most, the library's fanout
limit, which holds on clock nets too. Every clock gate drives one buffer
of its own, so no ``sg13g2_slgcp_1`` drives flops directly (design review R9).

Since release 1.2 the correlator, the two feature extractors and the seed
unit each have a gate above their own gates, which stops their whole branch
while they rest, and the correlator's SRAMs take that unit clock. These
branches pass two gates. With 600 um between levels the tree needed 13
levels to balance them and the insertion delay rose to 2.84 ns. With
1000 um it needs 9 levels and stays at about 2.3 ns. Taking the unit gates
out instead (one gate level) met the insertion delay at 600 um, but the
free-running tree then reached every closed gate of those units and drew
0.42 mW more in tracking (``runs/power-02.rst``).

=====================================  ============  ======================================
item                                   limit         how the tree keeps it
=====================================  ============  ======================================
skew, registers and SRAM clock pins    0.6 ns        tree built to 0.4 ns, 0.2 ns left for
                                                     routing and the SRAMs' own buffers
insertion delay at the slow corner     2.7 ns        trunk levels up to 1000 um apart
slew at register clock pins (typical)  150 ps        leaves aim at 167 ps at the slow corner
trunk nets                             Metal4 and    rule ``CLOCK_TRUNK``, layers held to
                                       Metal5, 2x    Metal4 and Metal5
                                       width, 2x
                                       spacing
=====================================  ============  ======================================

The 0.4 ns bound matters because the tree builder otherwise spends skew on
setup, up to a tenth of the period (0.86 ns). With 1000 um between levels a
register is 9 to 11 cells from the ``clk`` port, its clock gates included,
and its late arrival at the slow corner, derates included, is at most about
2.3 ns.

**SRAMs.** Left on the clock net, the SRAM clock pins get a tree of their own
from the tree builder, clocked up to 0.8 ns ahead of the registers, which
alone breaks the 0.6 ns skew limit. The SRAM clock pins are therefore taken
off the clock net before the tree is built. Afterwards each SRAM gets a leaf
buffer of its own beside its pins, a copy of the leaf buffer of the nearest
registers that take its read data or drive its inputs, traced through the
buffers of placement repair (within 150 um, else of the nearest leaf). It is
fed from the same parent net, so the SRAM is clocked at the level of those
registers, and no leaf goes over its fanout.

The registers at the accumulators and at two replica banks sit behind clock
gates, and an SRAM must never stop with a gate that its own clock does not
pass. For these SRAMs a second copy of the leaf buffer, placed beside the
gate, feeds the SRAM's buffer from the gate's clock input. Since release 1.2
the SRAMs take the correlator's unit clock, so the copy climbs from a
register's leaf only past the gates below the unit gate, and is fed inside
the unit's own branch. The SRAM is then clocked about one stage ahead of its
registers, which saves delay cells on its inputs (its hold time is about
0.3 ns at the fast corner) and gives its read paths the same time. The skew
over register and SRAM clock pins rose from 0.28 to 0.44 ns at the slow
corner with this change.

**``pclk``.** In scan shift both clocks come from one tester clock and are
timed together, so every path between them is checked for hold, the
functional crossings too, because a scan flop's hold check on ``D`` does not
depend on ``scan_en``. The ``pclk`` tree alone is about 1 ns shorter than the
``clk`` tree, which missed hold by 0.63 ns at global routing (TNS -71.5 ns at
the slow corner). Buffers (``sg13g2_buf_8``) are therefore added at the
``pclk`` root until its mean arrival is within 0.1 ns of that of ``clk``.
This takes 9 buffers and brings the ``pclk`` insertion delay to about
2.1 ns, inside the 2.7 ns limit.

**Timing repair.** The constraints are read again once the tree is built,
so that the port budgets count from its mean arrival. ``scan_en`` is then left
free for the rest of the flow. Repair then buffers its tree for slew, which
case analysis would hide, and mends hold on the scan paths. Sign-off holds
``scan_en`` by case analysis in each mode, but it still judges the slew on the
scan enable nets (1.47 ns at the slow corner before this change). Hold is
repaired with a margin of 0.1 ns at both corners, which the SRAM inputs need.

You can check a finished layout with two targets. ``make clock-report`` times
the final DEF at the slow corner on extracted wires and fails if a clock's
skew over its register and SRAM clock pins exceeds 0.6 ns or its latest
arrival exceeds 2.7 ns. ``make trunk-report`` writes
``build/pcec/reports/clock_trunks.rpt``, one line for every trunk net with its
length on each layer, its narrowest wire on Metal4 and Metal5 and its closest
neighbour, and fails on any net off the rule.

A trunk net is a clock net whose loads all pass the clock on (buffers and
clock gates), from the root down to the last buffer level. A net with a
register or SRAM clock pin among its loads is a leaf. The rule allows one
exception: the router tapers a trunk to the default width, and may leave
Metal4 and Metal5, on its way into a cell pin. Such a segment must be 3 um
long at most and end within 3 um of a pin of the net. Spacing is measured
from every wire of the rule's width to the metal of other nets, supply straps
and SRAM pins and obstructions included.

Routing
-------

Signals are routed on Metal2 to TopMetal1, and Metal1 carries only the cells'
pins and rails. Nothing of the block lies on TopMetal2. Global routing
(``make grt``, ``flow/route_pre.tcl``) takes capacity off the crowded lower
layers:

=============  ==========  ==============================================
layer          adjustment  reason
=============  ==========  ==============================================
Metal2         0.5         at 0.65 one edge at the pins of replica bank 0
                           overflowed
Metal3         0.5         carries, with Metal2, most ways into cell pins
Metal4,        0.15        detailed routing finds room there
Metal5
TopMetal1      0           between the stripes of the SRAMs' grid a gcell
                           edge holds two tracks, which 0.15 rounds down
                           to one, and three edges overflowed with tracks
                           free
=============  ==========  ==============================================

After global routing, ``flow/route_post.tcl`` repairs setup to +0.45 ns,
the slack with which release 1.1 signed off, and then lets the repair size
down the cells of every path that has more, keeping that slack on every
path (power recovery). It then repairs slew once more with a margin of 20%
(``ROUTE_SLEW_MARGIN``), because setup repair can leave a long net over the
limit and two nets repaired to 10% under it read 0.611 and 0.612 ns after
detailed routing, repairs hold, and writes the guides again.

The clock trunks get the rule ``CLOCK_TRUNK`` (0.40 um wide, 0.42 um apart on
Metal4 and Metal5) and are held to those two layers. The router's own range
for clock layers leaves out the nets that feed clock gates and the short nets
inside one routing cell, so each trunk net also gets its layers one by one.

The stage checks (``flow/check_route.tcl``) run after global and after
detailed routing, in both modes. They report setup and hold at the slow and
the fast corner, and stop the flow on any global-route overflow, any unrouted
net, or a slew violation on the scan enable tree. Detailed routing follows
only once global routing has no overflow. Antennas are repaired after global
routing with diodes and metal jumpers, and again after detailed routing. The
rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because
decap cells break rule M1.b.

``make final`` writes the final database, merges the GDS, and puts
``pcec.def``, ``pcec.gds`` and ``pcec.v`` into ``build/pcec/final``, which
sign-off reads. The DEF is written from the database, so it keeps the
keep-out's routing blockages.

``make test-clock-checks`` and ``make test-route-checks`` run the clock
reports and the routed stage checks on broken copies of the layout (a trunk
without its rule, on Metal3, or beside a strap, a slow leaf or root, an
overflow, and scan enable pins moved off their tree) and expect each to fail.

ECO
---

``make eco`` runs ``flow/eco.tcl`` on the final database. It extracts the
wires, times them against the built tree, and counts setup, hold, slew,
capacitance and fanout violations. It then removes the fill cells and, inside
an incremental global route, repairs every net within the flow's slew margin
(``SLEW_MARGIN``, 10%) of its limit, and setup and hold where they miss their
margins. Sign-off's extraction gives some long nets a few percent more
transition than the flow's, so the ECO repairs nets that the flow still
passes (``runs/route-03.rst``). If no cell changed, it fills the rows again
and writes the database unchanged. Otherwise it takes the wires off every net
whose cells are new, resized or moved, routes those nets again in detail,
fills the rows and times the result. New trunk nets get the trunk rule and layers. The ECO's DEF, GDS
and netlist then replace those of the final stage in ``build/pcec/final``.

The environment variables ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ns) set
the slack that the ECO judges and repairs to. Both default to 0.

Functional ECO
--------------

Release 1.2.1 changes the function of the routed layout of release 1.2
without rebuilding it. ``make eco-function`` starts from the database of
``make eco``, copies in the logic of the registers that ``eco/registers.txt``
names from a synthesis of the patched RTL, removes the logic that fed only
their old D pins, and places the new cells beside the cells they connect to
with every other cell locked. New loads on a register that also drives an
output port go through a buffer beside it. The changed nets are routed again
in detail, the new nets are repaired within the slew margin on the extracted
wires, and setup and hold are repaired only below the slacks of the start.
The result goes to ``build/eco/final``, and ``signoff/pcec_eco.toml`` holds it
to the start with its ``[frozen]`` table (``eco/README.rst``,
``runs/eco-01.rst``). Release 1.3 repeats the same stage on that result
(``make eco-function-13``, ``build/eco13/final``, ``runs/eco-02.rst``), and
the keep-out change starts from it.

Opening the keep-out
--------------------

Release 1.3 clears the keep-out of the block's Metal4, Metal5 and TopMetal1 by
a metal change on the routed database of its functional ECO (``make
keepout``, ``flow/keepout.tcl``). Before anything is routed again, every net
with a wire or via inside the keep-out is listed with its driver, loads,
transition, slack and an estimate of the wire that its detour will add.
Routing blockages on Metal4, Metal5 and TopMetal1 then cover the keep-out,
beside those on Metal1 to Metal3 of the floorplan, and those nets lose their
wires and are routed again around it. Clock trunk nets keep their
double-width, double-spacing rule on Metal4 and Metal5.

The four TopMetal1 straps that crossed the keep-out end 1.64 um, the layer's
spacing, outside its north and south edges, because a strap that ends at the
edge touches the new blockage. Each of the eight pieces, 722.8 um long,
stays a supply pin of the block and keeps the via stacks to the rails beside
the keep-out. The chip feeds each piece where one of its TopMetal2 straps
crosses it, and the IR-drop analysis takes four such feeds on every piece.

Cells, pins, pin order, outline and the clock tree's cells stay as they are.
After the route the stage extracts the wires and gives every net above the
flow's slew margin (10% under the 0.6 ns limit) a ``sg13g2_buf_4`` beside its
driver, outside the keep-out, in the place of fill cells, which are then
placed again around it. Its configuration, ``signoff/pcec_metal.toml``, lists
those buffers and the fill cells that moved in its ``[frozen]`` table and
holds every other cell to its place with ``base_layers``.

In release 1.3, 202 nets crossed the keep-out, 5 of them clock trunks. Their
detours added 85 um of wire on average and 250 um at most, longer than the
150 um that the plan took, because a net that crossed the whole keep-out goes
round its nearer corner. Drive-1 drivers nearly doubled their transition, and
14 nets got a buffer. Setup slack did not move, and the worst hold slack,
that of the scan shift mode at the fast corner, fell from +0.071 to
+0.056 ns, because the ``clk`` root now runs 46 um round the keep-out
(``runs/keepout-01.rst``).

The check of the placed design (``make check-floorplan``, in CI) holds the
keep-out to the rule of the floorplan, cells and Metal1 to Metal3, because
the placed design's straps still cross it. ``make check-keepout`` holds the
final DEF to the full rule and the merged GDS to it on every layer, and
``make views`` the abstract. The cells along the keep-out's edges draw NWell
and pSD up to 0.20 um over them, which the GDS check allows within 0.3 um of
the edges.

Hold delay for the test clocks
------------------------------

Release 1.4 makes the block tolerate 0.3 ns of skew between the ``clk`` and
``pclk`` pins in scan capture (``doc/plan.rst``, *Test mode*), by an ECO on
the routed database of its functional ECO (``make hold``,
``flow/hold_eco.tcl``). In capture the 331 endpoints of the paths between
the clocks are flop to flop, mostly in the APB block's configuration and
status holding registers east of the replica banks. Each of the 329 that
lacked hold at the fast corner got one ``sg13g2_dlygate4sd3_1``, or that and
one ``dlygate4sd1_1`` or ``dlygate4sd2_1``, in front of its data pin. The
cells take the place of fill cells in the nearest row run that holds them,
at most 25.1 um from the register, and the run is filled again around them.
The same stage puts a ``sg13g2_buf_4`` beside the pin of 26 ports whose
views read optimistic, and one beside the driver of each data net within the
flow's slew margin, judged on parasitics extracted as sign-off extracts
them.

Nothing goes into the keep-out, and cells, pins, pin order, outline and the
clock tree stay as they are. The stage routes the touched nets again and
times each mode in a session of its own, in up to three rounds, and writes
its cells and the fill cells it moved into ``build/hold/hold_eco.rpt``.
``make frozen-table`` lists every cell that differs from the DEF of release
1.3 in ``signoff/pcec_hold.toml``. In release 1.4 the stage added 503 cells,
7,898 um2, in two rounds (``runs/hold-01.rst``).

Release 1.5 runs the same stage again on its functional ECO (``make
hold-15``), without port buffers. The stage numbers its cells on from those
of 1.4, and it gave the two new crossing endpoints, the first stages of the
APB reset flag's synchronizer and of its echo, one delay cell each, and one
net that the reroute took over the slew margin a buffer (``runs/eco-04.rst``).
``make frozen-table-15`` lists the cells that differ from the DEF of release
1.4 in ``signoff/pcec_echo.toml``.
