Functional ECO
==============

Release 1.2.1 keeps the routed layout of release 1.2 and changes its function
only through the patches in this folder. The RTL in ``rtl/`` stays that of
release 1.2, so that ``make eco`` still rebuilds the database that the ECO
starts from.

=============================  =================================================================
file                           content
=============================  =================================================================
``walk_dropped_step.patch``    ``WALK`` counts a step and sets ``SHORT`` only while the block is in
                               ``TRACK`` in the cycle in which the taps move
``registers.txt``              the registers whose next state the patches change
=============================  =================================================================

The defect
----------

A START or ABORT taken between a walk decision and the tap move ends tracking
before the step. ``FINAL_DELAY`` already ignored such a step, because its clock
gate opens only in ``TRACK``, but the update pass of ``p - 1`` still ran and
``WALK`` counted the step (or set ``SHORT``). ``WALK`` then disagreed with
``FINAL_DELAY`` until the next final request. The specification now states
that the step is dropped and that both registers keep their values
(``doc/interface.rst``, *Replica and delay request*). The testbench case that
finds it is listed in ``tb/README.rst``.

How make applies it
-------------------

``make eco-rtl`` copies the RTL to ``build/eco/rtl``, applies every patch here
with ``patch -p1`` and writes ``build/eco/design.json``, the design description
of the copy. ``make eco-synth`` synthesizes the copy with the project's
synthesis script. ``make eco-function`` then changes the routed database of the
ECO stage:

1. ``flow/eco_cone.py`` walks back from the D pin of every register in
   ``registers.txt`` through the new netlist to registers and ports, and writes
   the cells of those cones as database edits. Registers keep their names in
   both netlists, so the cones connect to the placed registers' outputs.
2. ``flow/eco_function.tcl`` adds the cells, moves the D pins onto them,
   removes every cell that then drives nothing, places the new cells beside
   the cells that they connect to and legalizes them with every other cell
   locked. New loads on a register that also drives an output port go
   through a buffer beside that register, so the port keeps its timing. It routes the changed nets again, repairs the new nets against the
   limits and fills the rows.
3. The DEF, GDS and netlist go to ``build/eco/final``, which sign-off reads
   through ``signoff/pcec_eco.toml``. That configuration holds the ECO to the
   release 1.2 layout with its ``[frozen]`` table, and its equiv and rtl checks
   prove the new netlist against the synthesized copy and the patched RTL.
