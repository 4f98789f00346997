Functional ECOs
===============

The routed layout of release 1.2 is the start of every later release. Its
function is changed only by functional ECOs on the routed database, each kept
here as RTL patches in a folder of its release with the list of registers
that the patches change. ``rtl/`` holds the RTL of the released netlist, with
every patch in it.

=====================================  ==========================================================
file                                   content
=====================================  ==========================================================
``1.2.1/walk_dropped_step.patch``      ``WALK`` counts a step and sets ``SHORT`` only while the
                                       block is in ``TRACK`` in the cycle in which the taps move
``1.2.1/registers.txt``                the registers that the patch of release 1.2.1 changes
``1.3/presetn_copy.patch``             ``STATUS[3]`` stays 1, and a ``clk``-domain register
                                       answers with ``pslverr``, until the first copy of those
                                       registers after a reset has landed
``1.3/presetn_wait.patch``             a transfer begun while the ``pclk`` side is in reset waits
                                       with ``pready`` low and completes after it
``1.3/walk_scan_cut.patch``            a walk scan that ``WALK_ENABLE`` cuts stops and decides
                                       nothing
``1.3/registers.txt``                  the registers and the clock gate enable that the patches of
                                       release 1.3 change
``1.4/start_waits_clk.patch``          the ``clk`` side takes an UPDATE only while no START waits
                                       for a delay request under way
``1.4/start_waits_pclk.patch``         an UPDATE written while START waits on the ``pclk`` side is
                                       held until START has been sent
``1.4/walk_decision_tracking.patch``   a walk decision wants a step only while the block is in
                                       ``TRACK`` in the decision cycle
``1.4/registers.txt``                  the registers and the clock gate enable that the patches of
                                       release 1.4 change
``1.5/apb_reset_echo.patch``           ``presetn`` clears a ``pclk`` flag that rises again only
                                       after the ``clk`` side's copy of it has come back low, and
                                       no status request leaves before it
``1.5/registers.txt``                  the registers that the patch of release 1.5 changes and the
                                       three that it adds
``1.6/link_after_echo.patch``          the ``clk`` side's link stays down for a cycle after the
                                       core reset's echo falls
``1.6/registers.txt``                  the registers and clock gate enables that the patch of
                                       release 1.6 changes and the register that it adds
``layouts.sha256``                     checksums of the DEFs of releases 1.2, 1.2.1, 1.3, 1.4 and 1.5
=====================================  ==========================================================

The defects
-----------

Release 1.2.1: a START or ABORT taken between a walk decision and the tap move
ends tracking before the step. ``FINAL_DELAY`` already ignored such a step,
because its clock gate opens only in ``TRACK``, but the update pass of
``p - 1`` still ran and ``WALK`` counted the step (or set ``SHORT``).

Release 1.3 mends three defects that the bench found on the RTL of 1.2.1
(``tb/README.rst``):

- After ``presetn`` alone, reads of the ``clk``-domain registers returned 0
  for up to 12 ``pclk`` cycles, because ``presetn`` clears their copies and the
  first status round had not yet refreshed them. The ``clk`` domain kept
  tracking all the while, so ``CORE_STATE`` read ``IDLE``.
- A transfer whose setup phase fell in the two ``pclk`` edges after
  ``presetn`` rises was never answered, and AMBA APB gives the master no way
  to end it.
- A walk scan that ``WALK_ENABLE`` cut and that was enabled again before its
  last tap added its remaining taps to the sums of the last complete scan,
  and decided from the mix.

``doc/interface.rst`` (*Resets*, *Where requests meet*) and ``doc/plan.rst``
(*Delay tracking*) specify the outcome of each case.

Release 1.4 mends three defects that were found in simulation when the
interface specification was completed for the cases that the bench leaves
unchecked:

- A START that arrives while a delay request is under way waits up to four
  ``clk`` cycles, and copies the acquisition fields only when it is taken. An
  UPDATE written right behind it could reach the active configuration in that
  time, so the acquisition ran with the later ``BASE``. The ``clk`` side now
  holds an UPDATE while a START waits, and takes it in the cycle after START
  is taken.
- On the ``pclk`` side START waits for a pending ABORT or UPDATE, but nothing
  held a later UPDATE behind a waiting START. ABORT, START and UPDATE written
  back to back therefore sent the UPDATE first. Such an UPDATE is now held
  until START has been sent. An UPDATE written in the same CTRL write as
  START is sent at the edge that accepts the write, because once an ABORT
  ahead of them has completed, it would leave the command registers in the
  same state as one written after START, and only it may go ahead of START.
  The change needs no new register, so the ECO adds logic alone.
- A START or ABORT taken in slots 0 to 3 of the sample that reads the last tap
  of a walk scan still let the decision run in ``FILL`` or ``IDLE``, where it
  could set ``LIMIT`` against the new acquisition's ``BASE``, ``CURSOR`` and
  ``FRAME_LOG2``. A step or a refusal is now wanted only while the block is
  in ``TRACK`` in the decision cycle, so such a command leaves the scan
  without a decision.

``doc/interface.rst`` (*Configuration and commands*, *Where requests meet*,
*Replica and delay request*) specifies these cases.

Release 1.5 mends a defect of test mode, where ``presetn`` passes its
synchronizer. The ``clk`` side saw the APB reset only through a two-flop
synchronizer of the reset itself, so a ``presetn`` pulse that spanned one
``pclk`` edge, or none, could pass unseen or too briefly:

- The command toggles that ``presetn`` clears then looked like a new command,
  and the last START or ABORT written an odd number of times since the
  previous ``presetn`` was sent again.
- The ``pclk`` side sent its next status request before the ``clk`` side had
  brought its acknowledge back into step, took the old acknowledge for the
  answer, and could read an event before the ``clk`` side had loaded it, so
  the event was lost.

``presetn`` now clears a flag, ``apb_up``, at once, however short the pulse.
The ``clk`` side takes requests only while its synchronized copy of the flag
is high and absorbs them while it is low, and the flag rises again only once
the ``pclk`` side has seen that copy low through a synchronizer of its own.
No status request leaves before then, and no command can, because ``CTRL``
answers with ``pslverr`` until the first copy after the reset has landed. In
function the first status request after ``presetn`` leaves at ``pclk`` edge
6, three edges later than in release 1.4, and the copy still lands by edge 12. The
ECO adds three ``pclk`` registers (the flag and its echo synchronizer).

Release 1.6 mends a defect of function mode. ``presetn`` clears ``apb_up``
and the ``pclk`` side's copy of the core reset flag at the same instant, and
the ``clk`` side sees them through two synchronizers (``apb_active`` and
``reset_echo``). After ``rst_n`` the core reset flag is already clear while
``reset_echo`` is 1, so a ``presetn`` at that time, about one ``pclk`` cycle
after ``STATUS[3]`` rises, let the link come up for one ``clk`` cycle when
``reset_echo`` fell a cycle before ``apb_active``. The command toggles
written before ``rst_n`` were still in ``command_seen`` then, so a START or
UPDATE from before ``rst_n`` was taken after both resets (design review N7).
The link now also waits for a register that holds ``reset_echo`` for one
cycle. Two synchronizers of one change differ by one cycle at most, so
``apb_active`` has fallen before the link could come up. The patch also
adds the bench's option ``PCEC_APB_UP_DELAY_NS``, which delays ``apb_up`` on
its way to the synchronizer in simulation only, and synthesis reads the plain
wire. The ECO adds one ``clk`` register, in the scan chain of
``u_apb_regs.u_cdc.u_reset_echo_sync.stage1``. Its cones take in the status
snapshot's compare, because ``link_up`` gates every load of the holding
register, so the ECO replaces 341 cells with 367.

Which RTL each step reads
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - RTL
   * - flow of release 1.2 (``make synth`` to ``make eco``), ``make
       equivalence``, ``signoff/pcec.toml``
     - ``build/base/rtl``: ``rtl/`` with every patch here reversed, newest
       first (``make base-rtl``)
   * - ECO of release 1.2.1 (``make eco-function``),
       ``signoff/pcec_eco.toml``
     - ``build/eco/rtl``: ``rtl/`` with the patches of releases 1.3 to 1.6
       reversed (``make eco-rtl``)
   * - ECO of release 1.3 (``make eco-function-13``)
     - ``build/eco13/rtl``: ``rtl/`` with the patches of releases 1.4 to 1.6
       reversed
   * - ECO of release 1.4 (``make eco-function-14``), the hold ECO,
       ``signoff/pcec_hold.toml``, ``signoff/pcec_metal.toml``
     - ``build/eco14/rtl``: ``rtl/`` with the patches of releases 1.5 and 1.6
       reversed
   * - ECO of release 1.5 (``make eco-function-15``), its hold ECO,
       ``signoff/pcec_echo.toml``
     - ``build/eco15/rtl``: ``rtl/`` with the patch of release 1.6 reversed
   * - ECO of release 1.6 (``make eco-function-16``),
       ``signoff/pcec_link.toml``, CI's function checks, ``make reset-sim``
     - ``rtl/``

A patch that no longer reverses on ``rtl/`` stops the build with "does not
reverse on rtl/", and ``tests/reverse_patches_test.sh`` (in CI) shows it on a
changed line. ``make layout-check`` compares the DEFs of releases 1.2 to
1.5, as make rebuilds them, with ``layouts.sha256``.

How make applies an ECO
-----------------------

Each ECO synthesizes its RTL with the project's synthesis script and then
changes the routed database of the release before it. ``make eco-function``
starts from the database of ``make eco`` (release 1.2) and
``make eco-function-13`` from that of ``make eco-function``:

1. ``flow/eco_cone.py`` walks back from the D pin of every register in the
   release's ``registers.txt``, or from the pin that a ``CELL/PIN`` line names,
   through the new netlist to registers and ports, and writes the cells of
   those cones as database edits. Registers keep their names in both
   netlists, so the cones connect to the placed registers' outputs. New cells
   and nets take a prefix of their release (``eco`` and ``eco13`` to
   ``eco16``). A line ``+NAME beside OTHER`` adds a register that only the new
   netlist has. It takes the placed cell type, clock net, reset net and scan
   enable of ``OTHER``, which must have the same cell, clock and reset in the
   new netlist, and it follows ``OTHER`` in its scan chain
   (``tests/eco_cone_test.sh``). It also joins the clock leaf of ``OTHER``,
   so choose one whose leaf drives fewer than 8 pins, the library's fanout
   limit.
2. ``flow/eco_function.tcl`` adds the cells, moves the D pins onto them,
   removes every cell that then drives nothing, places the new cells beside
   the cells that they connect to, and added registers beside their
   neighbour, and legalizes them with every other cell
   locked. New loads on a net that also reaches an output port go through a
   buffer of their own, so the port keeps its timing. It routes the changed
   nets again, repairs the new nets against the limits and fills the rows.
3. The DEF, GDS and netlist go to ``build/eco/final`` and
   ``build/eco13/final``. The metal change of release 1.3 (``make keepout``,
   ``doc/floorplan.rst``) starts from the second, and
   ``signoff/pcec_metal.toml`` judges its result. Its equiv and rtl checks
   prove the final netlist against the synthesis of ``rtl/`` and against
   ``rtl/`` itself.
