ECO-01: the functional ECO of release 1.2.1
===========================================

The new case of run ``walk_later`` lands a START, and then an ABORT, between
the acceptance of sample ``p - 1`` and the tap move of a later walk step.
The specification drops such a step (``doc/interface.rst``, *Replica and
delay request*). The release 1.2 RTL kept ``FINAL_DELAY``, whose clock gate
opens only in ``TRACK``, but the update pass of ``p - 1`` ran on and the
canceller's ``WALK`` counters counted the step (``runs/function-05.rst``).

Fix
---

``eco/walk_dropped_step.patch`` brings the sequencer's ``TRACK`` state to the
canceller as ``tracking`` and qualifies the two step counters and the
setting of ``SHORT`` with it. The taps may still move after the command,
which no output shows, because the next handover seeds them again. The
patched RTL passes all twelve runs, ``walk_later`` included, with coverage
and mutants as in ``runs/function-05.rst``.

The RTL of release 1.2 stays in ``rtl/``, so the flow rebuilds the routed
database of release 1.2 (layout commit ``04b3016``) exactly, and the ECO
starts from it (``make eco-function``, ``eco/README.rst``):

==============================================  ==============================
step                                            result
==============================================  ==============================
synthesis of the patched copy                   58,603 cells, 30 s
registers whose next state changes              17 (``eco/registers.txt``)
cells in their new fan-in cones                 92 added
tap buffer beside ``u_sequencer.dly_valid``      1 added
cells that fed only the old D pins              69 removed
nets routed again                               134, then 2
buffers added for slew                          1
routing violations after the last pass          0
time at 8 threads                               about 2 minutes
==============================================  ==============================

The cones read ``u_sequencer.dly_valid``, the register behind the
``dly_valid`` port. Loaded directly, its output net grew from 24 to 38 fF and
the port's clock to output from 3.756 to 3.880 ns in the slow corner, 0.12 ns
of the margin to the 3.9 ns budget. The script therefore gives new loads on
any net that reaches an output port through buffers and inverters a buffer
of their own, placed beside the register. The net then carries 27 fF, and
the port's arrival is 3.778 ns (0.682 ns of slack against 0.704 ns in
release 1.2).

The first routing pass left two pins at 0.70 ns of transition against the
0.6 ns limit, on the net that fans the new qualifier out to the 17 counter
bits. The script then repairs the new nets against the slew margin on the
extracted wires, as the ECO stage of the flow does, and routes again. It
repairs setup and hold only below the slacks of the release 1.2 layout, and
neither moved.

Sign-off on the ECO layout
--------------------------

``signoff/pcec_eco.toml`` judges the result with the limits of release 1.2,
the patched RTL as the design and the synthesized copy as ``files.synth``.
Its ``[frozen]`` table holds the ports, pins, pin order, outline, clock tree
and placement to the release 1.2 DEF, with the 69 removed cells listed. The
partial run on the layout of commit ``acab425``::

  PASS  equiv        6 of 6 items passed, 70 s
  PASS  frozen       7 of 7 items passed, 112 s
        note: placement: frozen.except allows 69 changes
  PASS  rtl          7 of 7 items passed, 507 s
  PASS  slack        36 of 36 items passed, 97 s
  figures: period_ns=8.62 setup_slack_ns=0.48519 hold_slack_ns=0.070897

Structure, crossings, clocks, electrical, parasitics and corners passed in
the same run, as they had on the first version of the ECO (commit
``a91b3b6``, without the tap buffer). The first run of that version, before
the removed cells were listed, failed ``frozen`` on exactly those 69 cells
and on nothing else, so no other cell moved. The power windows of the workload on the ECO layout (``make
power-windows``) give 14.65 mW in tracking, 16.08 mW for the whole run and
21.46 mW in acquisition, within 0.01 mW of release 1.2.

The rtl check keeps the note of release 1.2: 937 of 21,235 compare points
rest on 20,000 random cycles (``runs/equivalence-02.rst``). The whole run is
``runs/signoff-09.rst``.
