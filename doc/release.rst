Releases
========

``pcec`` is delivered as a hard macro that the chip team places. Each release
below names the commit from which ``make signoff`` rebuilds it, the whole
sign-off run that judged it, and what it leaves open. Releases 1.0 to 1.5
rebuild from their own commits (``9f5e4d1``, ``6bd33eb``, ``5e7d635``,
``bf8b084``, ``2ab1625``, ``db07508`` and ``022a7e2``).

Release 1.6
-----------

Release 1.6 mends a defect of function mode (design review N7). ``presetn``
clears ``apb_up`` and the ``pclk`` side's copy of the core reset flag
together, and the ``clk`` side sees them through two synchronizers. A
``presetn`` about one ``pclk`` cycle after ``STATUS[3]`` rose for ``rst_n``
could let the link come up for one ``clk`` cycle when those synchronizers
took the change a cycle apart, and a START or UPDATE written before
``rst_n`` was then taken after both resets. The link now stays down for a
cycle after the core reset's echo falls. Its layout is that of release 1.5
with a fifth functional ECO, which adds the register ``reset_echo_last`` to
scan chain 1, and a third hold ECO, which buffers the data nets near the
transition limit (``runs/eco-05.rst``). ``make signoff`` rebuilds it from
commit ``300a02b`` and judges it with ``signoff/pcec_link.toml``.

Verdict
~~~~~~~

Release 1.6 is signed off. ``make signoff SIGNOFF_OPTIONS=--record`` on
commit ``300a02b`` ended in SIGNOFF PASS with 31 checks passed and an empty
pending list, and wrote the configuration's row into ``runs/signoff.csv``
(``runs/signoff-15.rst``). The mutant check catches 26 of 30 (survivors 0,
5, 10 and 23) and 20 of 20 in control logic. The capture timing met 0.3 ns
of skew at every corner, the parasitics comparison and the scan, reset and
capture simulations passed, and the power windows met their goal. CI
(``.ci/run`` from a clean clone of ``300a02b`` with an empty HOME) passed its
8 steps in 21 minutes. The release run at the release bars was not made for
1.6.

=====================  =============  =============  =============
figure                 1.5            1.6            target
=====================  =============  =============  =============
setup slack            +0.446 ns      +0.446 ns      0
hold slack             +0.071 ns      +0.070 ns      +0.05 ns
capture hold, fast     +0.071 ns      +0.070 ns      0, with 0.3 ns
                                                     of skew
test clock skew, fast  0.385 ns       0.370 ns       0.3 ns
worst transition       0.540 ns       under 0.54 ns  0.6 ns
mutants, all           26 of 30       26 of 30       26 of 30
bench CPU              44 s           48 s           40 s
tracking power         14.731 mW      14.744 mW      15.15 mW
=====================  =============  =============  =============

What 1.6 changes
~~~~~~~~~~~~~~~~

- The ``clk`` side's link also waits for ``reset_echo_last``, which holds the
  core reset's echo for one cycle. Two synchronizers of one change differ by
  one edge at most, so ``apb_active`` has fallen before the link could come
  up. After ``rst_n`` the first copy lands one ``clk`` cycle later than in
  1.5.
- The bench build delays ``apb_up`` by 1 ns on its way to its synchronizer
  (``PCEC_APB_UP_DELAY_NS``, simulation only), and run ``resets`` sends
  ``rst_n`` and then ``presetn`` with a command written before, with
  ``presetn`` falling inside that nanosecond before a ``clk`` edge. The
  check fails on the RTL of 1.5 and passes on 1.6. Run ``resets`` also holds ``STATUS[3]`` at 1 from ``pclk`` edge 3 to 12
  after each ``rst_n`` release at the tester's clocks, the bound that
  ``doc/interface.rst`` (*Test mode*) now gives, which catches mutant 16.
- The ECO of release 1.5 now synthesizes ``rtl/`` with the patch of 1.6
  reversed, and ``make layout-check`` holds the 1.5 DEF as well.
- The change got a review of its own (``doc/design_review.rst``, N11 to
  N15).

What stays open in 1.6
~~~~~~~~~~~~~~~~~~~~~~

- Design review N11 to N15, found by the review of the change under a model
  of late captures that is harsher than the silicon: a status handshake out
  of step after ``presetn`` with ``pclk`` near the ``clk`` rate (N11), a
  split of two edges (N12) and a second take of a command in flight at
  ``presetn`` (N13), both of which the 1.6 layout's arrival order rules out
  for the first edge, ``IRQ_STATUS[2]`` cleared by a ``presetn`` right after
  ``rst_n`` (N14), and bounds of *Resets* that hold only for single late
  captures (N15). N11, N13 and N14 were in 1.5 too.
- Four mutants survive, the most that the bar allows: 0, 5, 10 and 23.
  The bench's twelve runs took 48 s of CPU in ``signoff-15``, over the 40 s
  that the sign-off command asks for.
- The items of 1.5 below, but for N7.

Release 1.5
-----------

Release 1.5 mends a defect of test mode. With ``test_mode`` 1 the APB reset
passes its synchronizer, and a ``presetn`` pulse that spanned one ``pclk``
edge, or none, was seen by the ``clk`` side too briefly or not at all. The
command toggles that ``presetn`` clears then looked like a new command, so
the block started an acquisition or returned to ``IDLE`` without a CTRL
write, and the status handshake could fall out of step and lose the
interrupt events of later entries into ``TRACK``. ``presetn`` now clears a
flag, ``apb_up``, that rises again only after the ``clk`` side's copy of it
has come back through a synchronizer, and neither handshake restarts before
then. Its layout is that of release 1.4 with a fourth functional ECO, which
adds the flag and its echo synchronizer as three ``pclk`` registers in scan
chain 3, and a second hold ECO for the two new crossings
(``runs/eco-04.rst``). ``make signoff`` rebuilds it from commit ``022a7e2``
and judges it with ``signoff/pcec_echo.toml``.

Verdict
~~~~~~~

Release 1.5 is signed off. ``make signoff`` on commit ``022a7e2`` ended in
SIGNOFF PASS with 32 checks passed and an empty pending list
(``runs/signoff-14.rst``), and the release run on the same build passed at
the release bars (``runs/release-07.rst``). The run before it, on commit
``204391d`` (``runs/signoff-13.rst``), failed the mutant check at 25 of 30
against its bar of 26. Run ``resets`` of the bench now also pulses ``rst_n``
twice in test mode and requires the error events that follow to set their
``IRQ_STATUS`` bit, which catches mutant 16, so the check reaches 26 of 30.
Mutant 10, which makes a term of ``absorb`` constant, still survives. Since
the ``apb_up`` handshake it shows at the outputs only with reset pulses that
span no edge of their own clock and several ``pclk`` edges per ``clk``
period, which a formal comparison with free clocks found and which the
block's modes never give. The layout, the views (``runs/views-09.rst``) and
every other figure are those of ``signoff-13``: the frozen comparison against
the 1.4 DEF, the capture timing with 0.3 ns of skew at every corner and the
reset assertion rows, the parasitics comparison, and the scan and reset
simulations. CI (``.ci/run`` from a clean clone of ``1eba1ce`` with an empty
HOME) passed its 8 steps in 15 minutes.

=====================  =============  =============  =============
figure                 1.4            1.5            target
=====================  =============  =============  =============
setup slack            +0.446 ns      +0.446 ns      0
hold slack             +0.071 ns      +0.071 ns      +0.05 ns
capture hold, fast     +0.071 ns      +0.071 ns      0, with 0.3 ns
                                                     of skew
test clock skew, fast  0.385 ns       0.385 ns       0.3 ns
worst transition       0.540 ns       0.540 ns       0.6 ns
mutants, all           26 of 30       26 of 30       26 of 30
bench CPU              33.1 s         44 s           40 s
tracking power         14.723 mW      14.731 mW      15.15 mW
=====================  =============  =============  =============

What 1.5 changes
~~~~~~~~~~~~~~~~

- ``presetn`` clears ``apb_up`` at once, however short the pulse, and the
  ``clk`` side absorbs both handshakes while its copy is low. In function the
  first status round after ``presetn`` starts at ``pclk`` edge 6 instead of
  3, and the copy lands by edge 12 with ``pclk`` at no more than half the
  ``clk`` rate (``doc/interface.rst``, *Resets*).
- The bench's run ``resets`` switches both clocks to one 40 ns source and
  pulses ``presetn`` over one or two edges or inside one low phase, in
  ``IDLE``, in tracking and before interrupt events; these checks fail on
  the RTL of 1.4 (``tb/README.rst``). It also pulses ``rst_n`` twice, the
  second pulse inside one ``clk`` low phase 5 to 9 edges after the first,
  and requires each error event after the pair to set ``IRQ_STATUS[1]``.
- The cone script of the functional ECOs can add a register beside a placed
  one, on its clock, reset and scan chain (``eco/README.rst``).
- ``make capture-timing`` also times each reset's assertion through the
  flops it clears into the other domain's synchronizers.
- The change got a design review of its own (``doc/design_review.rst``, N6
  to N10).

What stays open in 1.5
~~~~~~~~~~~~~~~~~~~~~~

- Four mutants survive, the most that the bar allows: 0, 5, 10 and 23.
- Design review N7: a ``presetn`` about one ``pclk`` cycle after
  ``STATUS[3]`` rises for ``rst_n`` can let a command from before ``rst_n``
  be taken when two synchronizers take the cleared flags a cycle apart. It
  was already in 1.4, and a fix with one more register is proposed there.
- A command pending when ``presetn`` falls is taken once or dropped, which
  the specification now leaves free (N10).
- The bench's twelve runs took 44 s of CPU in ``signoff-14``, over the 40 s
  that the sign-off command asks for.
- The items of 1.4 below, but for the test mode defect.

Release 1.4
-----------

Release 1.4 lets the chip clock scan capture as test clocking can: the
``clk`` and ``pclk`` pins may be 0.3 ns apart in either order at every
corner, where release 1.3 asked for 0.11 ns at the slow corner and 0.05 ns
at the fast one. Capture is a sign-off mode of its own, with the skew and the
resets' release timed. Its layout is that of release 1.3 with a third
functional ECO and a hold ECO:

- The functional ECO mends three defects that the specification of the six
  cases left unchecked in 1.3 brought out (``runs/eco-03.rst``): a START
  waiting for a request, or on the ``pclk`` side for a pending command,
  copied an UPDATE written after it, and a START or ABORT taken before a
  walk scan's decision cycle still set ``LIMIT``.
- The hold ECO puts 443 delay cells before 329 crossing endpoints, a buffer
  at 26 ports whose views read optimistic and at 34 nets within the slew
  margin, each in the place of fill cells (``runs/hold-01.rst``). It times
  on parasitics extracted as sign-off extracts them.

``rtl/`` holds the RTL of the release, and ``make layout-check`` shows that
the 1.2, 1.2.1 and 1.3 DEFs still come out byte for byte as released.
``make signoff`` rebuilds release 1.4 from commit ``db07508`` and judges it
with ``signoff/pcec_hold.toml``.

Verdict
~~~~~~~

Release 1.4 is signed off. ``make signoff`` from a clean clone of commit
``db07508`` passed 31 checks and failed only the record, because
``runs/signoff.csv`` had no row for the new configuration. ``signoff run
signoff/pcec_hold.toml --record`` on the same build then ended in SIGNOFF
PASS, 31 checks passed with an empty pending list and the record not
applicable while it wrote the row (``runs/signoff-12.rst``), and the rest of
``make signoff`` ran after it: the capture timing check, the parasitics
comparison, the transition list and the three power windows. ``signoff run
signoff/pcec_hold.toml --release`` on the same build passed all 32 checks at
the release bars, the record among them (``runs/release-06.rst``), and
``signoff lock`` passes in the project's folder. Later commits change
documents and run records, the configuration of the early check in CI and
``make early``, and the views' first lines, which name the new layout
commit. CI (``.ci/run`` from a clean clone of ``f7cda32`` with an empty HOME)
passed its 7 steps in 8 minutes.

=====================  =============  =============  =============
figure                 1.3            1.4            target
=====================  =============  =============  =============
setup slack            +0.485 ns      +0.446 ns      0
hold slack             +0.056 ns      +0.071 ns      +0.05 ns
capture hold, fast     --             +0.071 ns      0, with 0.3 ns
                                                     of skew
test clock skew, fast  0.056 ns       0.385 ns       0.3 ns
worst transition       0.592 ns       0.540 ns       0.6 ns
IR drop                0.030%         0.030%         3%
mutants, all           26 of 30       26 of 30       26 of 30
bench CPU              27.8 s         33.1 s         40 s
tracking power         14.662 mW      14.723 mW      15.15 mW
=====================  =============  =============  =============

What 1.4 changes
~~~~~~~~~~~~~~~~

- Capture is a sign-off mode (``constraints/pcec_capture.sdc``): both
  clocks at 40 ns from one source, ``test_mode`` 1 and ``scan_en`` 0, the
  tester's 0.3 ns of skew as uncertainty between the clocks, and the resets
  released 20 to 30 ns after their clock's edge, so that recovery and
  removal from the ports are timed.
- The crossing endpoints carry delay cells, so shift and capture tolerate
  0.385 to 0.930 ns between the clock pins, depending on corner and order
  (``runs/capture-02.rst``).
- The hold ECO extracts with sign-off's extractor, which matches sign-off's
  parasitics net for net, where the layout tool's own extraction read 4%
  more capacitance (``runs/correlation-01.rst``), and repairs every data net
  above 0.54 ns on them. The released stages keep their extraction.
- The views' parasitics come from the same extractor, the views gain the
  capture mode, and the check against flat timing allows no optimism above
  2 ps and pessimism up to 40 ps, with every difference over 20 ps explained
  (``runs/views-08.rst``). No arc needed padding.
- The specification states the six cases that 1.3 left unchecked, and the
  bench checks them in its twelve runs (``tb/README.rst``).
- The power windows follow the events of the workload of 1.3 and 1.4.
- The change got a design review of its own (``doc/design_review.rst``,
  N1 to N5).

What stays open in 1.4
~~~~~~~~~~~~~~~~~~~~~~

- Four mutants survive: 0, 5, 16 and 23, as in release 1.3.
- The functional ECO's repair added 265 buffers and resized 616 cells around
  the new cones to bring the walk decision's compare chain back to the
  layout's own setup margin (``runs/eco-03.rst``), more change than the
  defects themselves need.
- The cases that ``tb/README.rst`` lists under *Not checked*, among them
  START in the first cycle of a fine or acquisition request, an UPDATE taken
  five cycles behind a waiting START, and ABORT written at the edge at which
  its pending bit clears.
- ATPG and fault coverage, which stay with the chip's test team.
- Density: the block has no fill, and the kit's density rules, which
  sign-off's configuration leaves out, fail on the block alone as in 1.3;
  they were not run on 1.4.
- The items of 1.3 and earlier below that this release does not close,
  other than the small test clock skew and the untimed reset release in test
  mode, which 1.4 closes.

Release 1.3
-----------

Release 1.3 makes the process and aging monitor reachable from above, makes
``rtl/`` the RTL of the released netlist, and adds the views that the chip
needs to integrate and test the block. Its layout is that of release 1.2.1
with a second functional ECO and a metal change:

- The functional ECO mends three defects that new cases found
  (``runs/eco-02.rst``): reads of the ``clk``-domain registers after
  ``presetn`` returned 0 without ``pslverr``, a transfer begun while the APB
  side was in reset was never answered, and a walk scan that
  ``WALK_ENABLE`` cut decided from a mix of two scans.
- The metal change clears the monitor's keep-out of every layer of the
  block (``runs/keepout-01.rst``). 202 nets were routed again around it,
  14 of them got a buffer, and the four TopMetal1 straps over it were cut
  into eight supply pins.

``rtl/`` holds the RTL of the release. The layout of release 1.2, which the
ECOs start from, is built from it with the patches of ``eco/`` reversed, and
``make layout-check`` shows that the 1.2 and 1.2.1 DEFs come out byte for
byte as released. ``make signoff`` rebuilds release 1.3 from commit
``2ab1625`` and judges it with ``signoff/pcec_metal.toml``.

Verdict
~~~~~~~

Release 1.3 is signed off. ``make signoff`` from a clean clone of commit
``2ab1625`` ended in SIGNOFF PASS with an empty pending list
(``runs/signoff-11.rst``; ``signoff-10`` on ``f9cb692``, before the scan
description gained its skew figures, gave the same), and ``signoff run signoff/pcec_metal.toml
--release`` on the same build passed at the release bars
(``runs/release-05.rst``). ``signoff lock`` passes in the project's folder,
and CI passed its 7 steps in 11 minutes.

=====================  =============  =============  =============
figure                 1.2.1          1.3            target
=====================  =============  =============  =============
setup slack            +0.485 ns      +0.485 ns      0
hold slack             +0.071 ns      +0.056 ns      +0.05 ns
worst transition       0.587 ns       0.589 ns       0.6 ns
IR drop                0.030%         0.030%         3%
mutants, all           26 of 30       26 of 30       26 of 30
tracking power         14.650 mW      14.662 mW      15.15 mW
=====================  =============  =============  =============

What 1.3 changes
~~~~~~~~~~~~~~~~

- The specification says what each register reads in each ``pclk`` cycle
  after ``presetn``, holds a transfer begun in reset until it completes,
  states what ``test_mode`` does to the resets and clock gates, and defines
  the walk scan that ``WALK_ENABLE`` cuts.
- The bench adds the cases that 1.2.1 left unchecked, in its twelve runs
  (``runs/function-06.rst``). The new reset cases in test mode catch
  mutant 10.
- The keep-out is free of every layer, the abstract leaves it open, and
  ``make check-keepout`` holds the DEF, the GDS and the abstract to that.
- ``make views`` adds timing views of the scan shift mode, parasitics and
  views at sign-off's extraction of each corner, and a check of the views
  against flat timing (``views-06``).
- ``make scan-description``, ``make check-scan`` and ``make scan-capture``
  describe the chains for the chip's test team, check the scan rules and
  simulate a capture cycle of 64 patterns. ``make capture-timing`` states
  the ``clk``-to-``pclk`` pin skew that shift and capture tolerate: 0.11 ns
  at the slow corner and 0.05 ns at the fast one.
- The change got a design review of its own (``doc/design_review.rst``,
  M1 to M11).

What stays open in 1.3
~~~~~~~~~~~~~~~~~~~~~~

- Four mutants survive: 0 and 5, which no input reaches, 16, which the
  specification's reset window no longer shows, and 23, which changes no
  decision (``runs/function-06.rst``).
- The ``clk``-to-``pclk`` pin skew that capture tolerates is small (M8),
  and a reset released in test mode is not timed (M9).
- The cases that ``tb/README.rst`` lists under *Not checked*.
- ATPG and fault coverage, which stay with the chip's test team.
- Density: the block has no fill, and the kit's density rules, which
  sign-off's configuration leaves out, give 65 markers in 1.2.1 and 1.3
  alike (``runs/keepout-01.rst``).
- The items of 1.2.1, 1.2, 1.1 and 1.0 below that this release does not
  close.

Release 1.2.1
-------------

Release 1.2.1 is the layout of release 1.2 with its bench completed and one
defect mended by a functional ECO. The bench is the project's own again:
it runs the cases that 1.2 left out, and the mutant check passes. One new
case found that ``WALK`` counted a walk step that a START or ABORT had
dropped, and ``eco/walk_dropped_step.patch`` fixes it on the routed
database of 1.2 (``runs/eco-01.rst``). The RTL in ``rtl/`` and the flow
that rebuilds the 1.2 database are unchanged, so the outline, pins, macros,
clock tree and every other cell stay where 1.2 placed them. ``make
signoff`` rebuilds it from commit ``bf8b084`` and judges it with
``signoff/pcec_eco.toml``.

Verdict
~~~~~~~

Release 1.2.1 is signed off. ``make signoff`` from a clean clone of commit
``bf8b084`` ended in SIGNOFF PASS with an empty pending list
(``runs/signoff-09.rst``): 32 checks passed, DRC with the kit's extra rules,
LVS, the frozen layout, the four planted faults and the record among them,
and the three power windows met their goals. ``signoff run
signoff/pcec_eco.toml --release`` on the same build passed at the release
bars (``runs/release-04.rst``), and ``signoff lock`` passes in the
project's folder. CI passed its 7 steps in 10 minutes.

=====================  =============  =============  =============
figure                 1.2            1.2.1          target
=====================  =============  =============  =============
mutants, all           25 of 30       26 of 30       26 of 30
bench CPU              34.3 s         33.1 s         40 s
setup, hold            +0.485 ns,     +0.485 ns,     0, +0.05 ns
                       +0.071 ns      +0.071 ns
tracking power         14.647 mW      14.650 mW      15.15 mW
=====================  =============  =============  =============

What 1.2.1 changes
~~~~~~~~~~~~~~~~~~

- The specification states that a walk step met by START or ABORT before
  its tap move is dropped, with ``FINAL_DELAY`` and ``WALK`` unchanged, and
  what the filter's delay line holds after a reset.
- The bench adds the cases of ``doc/design_review.rst``, *Cases completed in
  release 1.2.1*, in its twelve runs: starved handovers from the first one,
  an UPDATE of ``K`` with a coarse search that shows it, results after
  error 2, START in the decision cycle, START and ABORT before a step's
  move, the requests that meet, the status copy after ``presetn``, ``irq``
  from a core reset, and a walk scan that ``WALK_ENABLE`` cuts. The mutant
  check catches 26 of 30 (``runs/function-05.rst``).
- ``WALK`` counts a step and sets ``SHORT`` only while the block tracks.
  The ECO adds 94 cells and removes 69 in the canceller's step counters.
- ``make fir-proof`` proves the filter of 1.2 equal to that of 1.1 at its
  ports (``runs/equivalence-02.rst``).
- The views are written again from the ECO layout. Only two ports moved
  by more than 2 ps in the slow view: ``dly_valid``'s clock to output is
  22 ps later and ``pwdata[2]``'s setup 6 ps larger.

What stays open in 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Four mutants of the draw survive, each changing no port under the
  inputs that the specification allows (``tb/README.rst``). Sign-off's
  proofs leave them undecided at any patience.
- The cases that ``tb/README.rst`` lists under *Not checked*, among them an
  UPDATE of ``K`` between START and the acquisition request, and a walk
  scan that ``WALK_ENABLE`` cuts while the echo moves, which the
  specification does not define.
- The items of 1.2, 1.1 and 1.0 below that this release does not close.

Release 1.2
-----------

Release 1.2 recovers power in tracking, where the hub terminals spend their
life. It keeps the bench of release 1.1, locked with its vectors, and the
outline, pins, pin order, macro placement and keep-out of 1.0. The RTL,
the clock tree, the placement and the views are new. ``make signoff``
rebuilds it from commit ``5e7d635`` (layout commit ``04b3016``).

Verdict
~~~~~~~

Release 1.2 is not signed off. ``make signoff`` from a clean clone of
commit ``5e7d635`` ended in SIGNOFF OPEN (``runs/signoff-08.rst``): 30
checks passed, DRC, LVS, the four planted faults and the record among them,
and the one open item is the mutant check, which catches 25 of its 30
mutants against the bar of 26. Its new survivor changes no output
(``tb/README.rst``), and the locked bench cannot take a test for it. The
tracking window's goal passed in the same run, and the own scripts passed.
``signoff run signoff/pcec.toml --release`` on the same build fails on
that item alone, with every other check passing (``runs/release-03.rst``).
CI passed in 13.7 minutes.

=====================  =============  =============  =============
window (mW, typical)   1.1            1.2            target
=====================  =============  =============  =============
tracking               20.203         14.647         at most 15.15
acquisition            28.050         21.453         at most 28.050
whole workload         21.693         16.074         at most 21.7
=====================  =============  =============  =============

What 1.2 changes
~~~~~~~~~~~~~~~~

- The correlator, both feature extractors and the seed unit stop at one
  gate above their own gates while they rest, and the correlator's SRAMs
  take its unit clock.
- The sequencer's and the canceller's control registers, the command and
  event registers of the clock-domain crossing, the register file's read
  data and the received samples sit on gates that follow their rate. The
  status snapshot loads only when it changes, and its copy only after a new
  snapshot.
- The LMS filter's delay line is a ring of 14 slots written once a sample,
  its tap write data holds while a group is not written, and its error is
  copied once a sample for the gradient.
- The clock tree has 139 gates (112), buffers up to 1000 um apart, and
  9 levels. Its insertion delay is 2.20 ns for ``clk`` (1.95 ns).
- Global routing repairs setup to +0.45 ns and then sizes down cells with
  more slack, and the ECO stage keeps setup and hold at the slack of 1.1.
- Two placement regions hold the received-sample and replica input
  registers beside their pins.

Every change names the line of ``runs/power-01.rst`` that called for it in
its commit, and ``runs/power-02.rst`` gives each change's expected and
measured saving.

What stays open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The mutant check catches 25 of 30 against the bar of 26. Its new
  survivor changes no output, and the bench is locked, so the item stays in
  ``signoff/pending``.
- The bench's run time, the cases that it does not run, and the items of
  1.1 and 1.0 below. The README lists the weaknesses that release 1.2 adds.

Release 1.1
-----------

Release 1.1 is the layout of release 1.0, unchanged, judged again with a
stronger bench. The RTL (``a5dd8cc``), the layout inputs (``e2f7f11``), the
committed views and the integration notes are those of 1.0, so nothing
changes for the chip: no pin, outline, macro, clock tree or timing arc moved.
Its figures are at commit ``6bd33eb``, from which ``make signoff`` rebuilds it.

Verdict
~~~~~~~

Release 1.1 is signed off. ``make signoff`` from a clean clone of commit
``6bd33eb`` ended in SIGNOFF PASS with 31 checks passed and an empty pending
list (``runs/signoff-07.rst``), among them the new faults check, which saw
the bench fail on each of the four faults planted in copies of the RTL.
``signoff run signoff/pcec.toml --release`` on the same build passed the
release bars too (``runs/release-02.rst``). The own scripts passed in the
same run, and the views it wrote equal
the committed ones. The layout figures equal those of 1.0.

What 1.1 closes
~~~~~~~~~~~~~~~

Release 1.0 listed specified behaviour that no bench run checked. The
specification now gives every outcome (``doc/interface.rst``: the ``WALK``
outcome table, *Replica and delay request*, *Results of an acquisition* and
*Where requests meet*), and runs ``walk_upper`` and ``decide`` check them
(``runs/function-04.rst``). Each case passed on the 1.0 RTL at the first
run, so 1.1 carries no functional ECO:

========================================  ====================================================
case                                      outcome
========================================  ====================================================
the walk's ``SHORT`` flag                 tested and passing (``decide``): an earlier step with
                                          one replica sample in the skid buffer is not taken,
                                          ``SHORT`` sets and the next final request clears it
the upper walk limit                      tested and passing (``walk_upper``): from one sample
                                          above ``BASE + S N - 1`` the earlier step is taken and
                                          every later step is refused with ``LIMIT``
a walk step that meets an underflow       tested and passing (``decide``): earlier and later
(design review C3)                        steps with the underflow at ``p - 1`` (not taken) and
                                          at ``p + 1`` (counted), ``ERR_COUNTS`` and ``WALK``,
                                          and a repeated handover one sample short of its fill
START and ABORT in ``DECIDE``, UPDATE     tested and passing (``decide``): ABORT during the
of ``L`` in ``FINE`` (C5)                 readout, START after the decision cycle, UPDATE of
                                          ``L`` before the fine request and in ``FINE``, and of
                                          ``CURSOR`` in tracking
``FINAL_DELAY`` and ``FINE_RES`` during   specified and tested (``decide``): ``f`` and
and after ``DECIDE``                      ``FINAL_DELAY`` hold the previous values up to the
                                          decision cycle. tau0 and the peak magnitude are left
                                          undefined during the readout, whose progress a read
                                          cannot follow
the mutant ``final_load``                 caught by ``decide`` (``FINAL_DELAY`` in ``DECIDE``)
                                          and by every run that tracks, since it also restarts
                                          the seed. The sign-off run plants it and three more
                                          faults of the new checks
========================================  ====================================================

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The bench does not run an underflow in the first handover of an
  acquisition, a buffer that stays starved over several handovers, an
  UPDATE of ``K`` during an acquisition, ``FINAL_DELAY`` after error 2, or a
  START or ABORT in the decision cycle itself (``tb/README.rst``, *Not
  checked*). One hand mutant, the ``FINAL_DELAY`` gate with ``in_track``
  stuck at 1, survives for want of such a START or ABORT.
- The twelve runs took 43.1 s of CPU time together, over the 40 s that
  they should keep to. The ten runs of 1.0 took 39.7 s on the same machine
  the same morning (``runs/function-04.rst``).
- Everything that 1.0 leaves open below, except the bench gaps that 1.1
  closes.

Release 1.0
-----------

Release 1.0 of ``pcec`` is the layout of commit ``e2f7f11`` (RTL of
``a5dd8cc``) with its figures at commit ``9f5e4d1``, from which ``make
signoff`` rebuilds it (tag ``v1.0`` marks commit ``fa8cb6f``, which adds only
its records). It is the hard macro that
the chip team places: GDS, netlist, SPEF and stand-alone constraints are built
by ``make views``, and the LEF abstract and the Liberty views at the slow,
typical and fast corners are committed under ``views/``.
``doc/integration.rst`` tells you how to place it.

Verdict
~~~~~~~

Release 1.0 is signed off. ``make signoff`` from a clean clone of commit
``9f5e4d1`` ended in SIGNOFF PASS with 30 checks passed and an empty pending
list (``runs/signoff-05.rst``), and ``signoff run signoff/pcec.toml
--release`` on the same build passed the release bars too
(``runs/release-01.rst``). The own scripts passed in the same run: scan shift
through all four chains, the four-state reset simulation, the clock and trunk
reports, and the floorplan check. The main figures are in the README's table.

What 1.0 closes
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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
