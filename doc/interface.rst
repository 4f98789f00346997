Interface
=========

``pcec`` takes a received sample stream and a replica stream, sends the delay
buffer its delay requests, and returns one cancelled sample for every received
one. An APB register file configures it and reports its decisions. What you
see at these ports and registers is given here, fully enough to verify the
block from it, and the function behind it is in ``doc/plan.rst``.

Ports
-----

=================  =====  =====  =======  ====================================================
port               dir    bits   clock    function
=================  =====  =====  =======  ====================================================
``clk``            in     1               core clock, 116 MHz
``rst_n``          in     1               core reset, active low, asynchronous assertion
``pclk``           in     1               APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        in     1               APB reset, active low, asynchronous assertion
``rx_valid``       in     1      clk      a received sample is on ``rx_i``, ``rx_q``
``rx_i``           in     12     clk      received in-phase component, two's complement
``rx_q``           in     12     clk      received quadrature component
``rep_valid``      in     1      clk      a replica sample is on ``rep_i``, ``rep_q``
``rep_i``          in     10     clk      replica in-phase component, two's complement
``rep_q``          in     10     clk      replica quadrature component
``rep_ready``      out    1      clk      the block takes the replica sample in this cycle
``dly_valid``      out    1      clk      a delay request, one cycle
``dly_value``      out    24     clk      the requested delay in samples
``can_valid``      out    1      clk      a cancelled sample is on ``can_i``, ``can_q``
``can_i``          out    12     clk      cancelled in-phase component
``can_q``          out    12     clk      cancelled quadrature component
``psel``           in     1      pclk     APB select
``penable``        in     1      pclk     APB enable
``pwrite``         in     1      pclk     APB write
``paddr``          in     8      pclk     APB byte address, bits 1:0 ignored
``pwdata``         in     32     pclk     APB write data
``prdata``         out    32     pclk     APB read data
``pready``         out    1      pclk     APB ready
``pslverr``        out    1      pclk     APB error
``irq``            out    1      pclk     interrupt, active high, level
``test_mode``      in     1               0 in function, 1 in scan test (*Test mode*)
``scan_en``        in     1               scan enable
``scan_in``        in     4               scan chain inputs
``scan_out``       out    4               scan chain outputs
=================  =====  =====  =======  ====================================================

Every output is driven by a flop. The scan outputs are 0 in the RTL and are
connected when the chains are stitched.

Received samples
----------------

A sample is transferred in each cycle with ``rx_valid`` high. It is never
stalled. Samples must come at least 8 cycles apart (one every 8 cycles is the
full rate, 14.5 Msample/s). A sample less than 8 cycles after the previous
accepted one is dropped and counted in ``ERR_COUNTS.RX_DROPS``, and the
spacing is then measured from the accepted one.

Cancelled samples
-----------------

Every accepted received sample produces exactly one cancelled sample, in
order, with ``can_valid`` high for one cycle exactly ``LAT`` cycles after its
``rx_valid``. ``LAT`` is fixed and is at most 20. While the block does not
cancel (``IDLE``, acquisition, ``ERROR``, the first samples of a handover, an
underflow in tracking) the cancelled sample equals the received one. While it
cancels it is ``e(n)`` of ``doc/plan.rst``. While ``rst_n`` is asserted, and
for the samples accepted before it, no cancelled sample is produced.

Replica and delay request
-------------------------

The replica port is a valid/ready interface: a sample transfers in each cycle
in which ``rep_valid`` and ``rep_ready`` are both high. The buffer may hold
``rep_valid`` high with a sample that is not taken. ``rep_ready`` is low in
``IDLE``, ``ERROR`` and during reset, and may be high in other states whenever
the block's two-entry skid buffer has room.

A delay request is ``dly_valid`` high for one cycle with ``dly_value``. It is
raised only in a cycle in which ``rep_ready`` is low, and ``rep_ready`` stays
low in that cycle. On ``dly_valid`` the buffer discards any sample that it is
presenting and any it has queued, and the block empties its skid buffer. The
first transfer after the request is the first sample of the new stream:
replica sample ``i`` is the transmit sample sent ``dly_value`` samples before
the ``i``-th received sample whose ``rx_valid`` comes after the request
(``doc/plan.rst``, *Stream alignment*). The buffer must present replica sample
0 within 16 cycles of the request and can then deliver one sample a cycle.
``dly_value`` holds its value until the next request. The final request of an
acquisition follows exactly 144 received samples after the last sample of the
fine phase (received sample ``j = 4 + 128 + 4 L + 143`` after the fine
request), at every sample rate.

In tracking each received sample takes one replica sample, except at a walk
step of *Delay tracking* (``doc/plan.rst``), where it takes none or two. A
replica sample that is not in the skid buffer when a received sample needs
it is an underflow. A received sample needs its replica sample in slot 0 of
its period (``doc/plan.rst``, *Sample timing*), so a transfer in the cycle of
its ``rx_valid`` or earlier is in time, and a later one is an underflow. An
underflow is counted in ``ERR_COUNTS.UNDERFLOWS``. In ``FILL``, ``COARSE``
and ``FINE`` it ends the acquisition with error code 4. In ``TRACK`` the
output falls back to pass-through and the block repeats the handover. The
new final request follows with ``dly_valid`` three cycles after the sample
that underflows is accepted. It is made for the current ``FINAL_DELAY``,
which includes the walk steps taken before the underflow, and the taps and
the NCO are seeded again from ``SEED_I``, ``SEED_Q``, ``f`` and the seeded
frequency word, with the NCO phase at 0. The request clears ``WALK``, and
``ERR_COUNTS.UNDERFLOWS`` rises by one for each underflow.

A walk step of sample ``p`` moves ``FINAL_DELAY`` and the taps with the
update pass of sample ``p - 1``. It counts when ``p - 1`` took its replica
sample, and is not taken when ``p - 1`` is the sample that underflows. A
later step's sample ``p`` takes no replica sample and cannot underflow, so
an underflow at ``p + 1`` repeats the handover at ``Dfin + 1``. An earlier
step needs both its samples in the skid buffer before the taps move, and is
short otherwise (``WALK``), so it never causes an underflow itself.

A step counts only while the block is still in ``TRACK`` in the cycle in
which the taps move. A START or ABORT taken after the decision and before
that cycle, for example between the acceptance of ``p - 1`` and the move,
drops the step. ``FINAL_DELAY`` and ``WALK``, its counts and ``SHORT``
included, then keep the values that they had before the decision, whatever
the taps do, because the next handover seeds them again.

A walk scan reads tap ``k`` as tracking sample ``m = 512 i + k`` is
accepted, for ``k`` from 0 to ``N_TAPS - 1``, and decides in slot 4 of the
period of sample ``512 i + N_TAPS - 1``. It decides only if ``WALK_ENABLE`` is
set in each of the cycles in which those ``N_TAPS`` samples are accepted, and
only if the block is still in ``TRACK`` in the decision cycle. A START or
ABORT taken before the decision cycle, or an underflow at any sample of the
scan, therefore ends the scan without a decision. No step follows, ``LIMIT``
and ``SHORT`` are not set, and ``FINAL_DELAY`` and the step counts keep their
values. After ABORT they keep them in ``IDLE``. After START ``FINAL_DELAY``
keeps its value up to the decision cycle of the new acquisition, and ``WALK``
up to its final request. A START or ABORT taken in the decision cycle or
later leaves the decision to stand, and its step is dropped as above.

After an underflow the repeated handover numbers the tracking samples from
``m = 0`` again, starting at its first cancelled sample, so the next scan
reads its taps at ``m = 512`` to ``512 + N_TAPS - 1`` from there.

``WALK_ENABLE`` acts on the tap reads only, and takes a new value in the
``clk`` cycle after its UPDATE is taken. Once sample ``512 i + N_TAPS - 1``
has been accepted with ``WALK_ENABLE`` set at every read of the scan,
clearing it stops neither the decision nor its step. The decision then ends
as the table of ``WALK`` gives (*Registers*): a step moves ``FINAL_DELAY``
and the taps and is counted, a refused decision sets ``LIMIT`` and a short
one ``SHORT``. A scan starts only at ``m = 512 i``, so after ``WALK_ENABLE``
is set again the first decision comes from the first scan that reads all its
taps with it set.

A frequency step of ``FT_ENABLE`` whose cursor tap is read in tracking
sample ``m`` (``doc/plan.rst``, *Canceller*) changes ``FREQ`` as sample
``m + 2`` is accepted, unless an underflow at sample ``m + 1`` repeats the
handover first. It does so also when a START or ABORT is taken between the
two, so ``FREQ`` can change once after the command.

In ``HANDOVER`` the block fills the delay line with the first
``N_TAPS + 2`` replica transfers after the final request. ``rep_ready`` is
high from the second cycle after ``dly_valid`` until the fill is complete, so
the fill takes each sample as the buffer presents it, one a cycle, and counts
across any gap. The handover completes, and received sample ``j = H`` is the
first cancelled one, when the last fill transfer comes no later than the
cycle before ``rx_valid`` of ``j = H``. Otherwise the fill holds fewer than
``N_TAPS + 2`` samples when ``j = H`` is accepted, which is an underflow. It
is counted, ``j = H`` passes through like the samples before it, and the
block repeats the handover. The next final request, of the same value,
follows with ``dly_valid`` three cycles after ``j = H`` is accepted, the
samples of the unfinished fill are discarded, and the next fill starts from
replica sample 0 of the new stream. This holds at every buffer latency from
1 to 16 cycles, and whether the buffer starts late, pauses or recovers in the
middle of a fill, because only the number of transfers before that cycle
counts. An underflow in ``HANDOVER`` never ends in ``ERROR`` and raises no
interrupt, and ``CORE_STATE`` shows ``HANDOVER`` until a handover completes.
A buffer that stays starved therefore keeps the block sending final requests
and passing samples through, until the buffer recovers or you send START or
ABORT.

APB
---

The APB port follows AMBA APB. A transfer has no wait state: ``pready`` is
high in its access phase. The one exception is a transfer that begins while
the ``pclk`` side is in reset (*Resets*). It waits with ``pready`` low until
that side has left reset, and then completes. ``prdata`` and ``pslverr`` are valid in the
access phase. An access to an address that is not in the register map, a write
to a read-only register and an access to a ``clk``-domain register while
``STATUS[3]`` is 1 complete with ``pslverr`` high and have no effect. Reads of
unmapped addresses and reads that end with ``pslverr`` return 0. A read of
``CTRL`` returns 0, with ``pslverr`` only while ``STATUS[3]`` is 1.

Registers
~~~~~~~~~

Offsets are byte addresses. Fields not listed read 0 and ignore writes.

======  ===============  ======  =======  ===================================================
offset  name             access  domain   fields
======  ===============  ======  =======  ===================================================
0x00    ``ID``           R       pclk     0x50434543
0x04    ``CTRL``         W       clk      [0] START, [1] ABORT, [2] UPDATE: write 1 to send
0x08    ``STATUS``       R       pclk     [0] START pending, [1] ABORT pending,
                                          [2] UPDATE pending, [3] ``clk``-domain registers
                                          unavailable (*Resets*)
0x0C    ``IRQ_ENABLE``   RW      pclk     [0] tracking, [1] error, [2] core reset
0x10    ``IRQ_STATUS``   RW1C    pclk     [0] tracking entered, [1] error, [2] core reset seen
0x14    ``ACQ_CFG``      RW      pclk     [2:0] FRAME_LOG2 (2 to 5, reset 5), [7:4] COARSE_PSHIFT,
                                          [11:8] FINE_PSHIFT, [23:16] COARSE_THR, [31:24] FINE_THR
0x18    ``ACQ_LEN``      RW      pclk     [15:0] K (coarse frames, 1 or more),
                                          [31:16] L (fine samples a pass, 1 or more)
0x1C    ``BASE_DELAY``   RW      pclk     [23:0] BASE, 68 or more
0x20    ``SHIFTS``       RW      pclk     [3:0] RX_DSHIFT, [7:4] REP_DSHIFT, [12:8] RX_FSHIFT,
                                          [20:16] REP_FSHIFT
0x24    ``CANCEL_CFG``   RW      pclk     [4:0] CURSOR (0 to N_TAPS - 2, and 1 to N_TAPS - 3
                                          with WALK_ENABLE), [12:8] MU_SHIFT, [20:16] FT_SHIFT,
                                          [24] FT_ENABLE, [25] WALK_ENABLE
0x40    ``CORE_STATE``   R       clk      [3:0] state, [7:4] error code, [8] saturation
0x44    ``COARSE_RES``   R       clk      [10:0] bin, [28:12] peak magnitude
0x48    ``FINE_RES``     R       clk      [6:0] tau0, [10:8] f (eighths), [28:12] peak magnitude
0x4C    ``FINAL_DELAY``  R       clk      [23:0] Dfin, moved by each walk step
0x50    ``FREQ``         R       clk      [23:0] the NCO's frequency word
0x54    ``ERR_COUNTS``   R       clk      [15:0] RX_DROPS, [31:16] UNDERFLOWS, each saturating
0x58    ``WALK``         R       clk      [7:0] LATER, [15:8] EARLIER (steps taken, each
                                          saturating), [16] LIMIT, [17] SHORT
0x5C    ``SEED_I``       R       clk      [17:0] in-phase part of the seed gain ``g``, signed,
                                          1.0 is 0x08000
0x60    ``SEED_Q``       R       clk      [17:0] quadrature part of the seed gain ``g``
======  ===============  ======  =======  ===================================================

Reset values are 0 except ``FRAME_LOG2`` (5), ``K`` (64), ``L`` (255),
``BASE`` (68), ``COARSE_THR`` (48, a ratio of 3), ``FINE_THR`` (96, a ratio of
6), ``COARSE_PSHIFT`` and ``FINE_PSHIFT`` (8) and ``MU_SHIFT`` (8). With
these values ``K`` and ``L`` keep to the shift bounds of ``doc/plan.rst``.
The fine decision tells an echo from a stream without one only for ``L`` of
128 or more, with ``FINE_THR`` set as *Fine threshold* in ``doc/plan.rst``
gives (96 for ``L`` of 255 or more, 88 from 160 and 84 from 128). A shorter
``L`` runs the same logic. The figures of *Performance* there hold at ``L``
255 and 256.

``FREQ`` shows the seeded word from the final request on, and the tracked word
later. ``SEED_I`` and ``SEED_Q`` hold the gain of the last seed that
completed in ``DECIDE``, which the canceller splits between the cursor tap and
the next one. They are 0 after ``rst_n``.

State codes: 0 ``IDLE``, 1 ``FILL``, 2 ``COARSE``, 3 ``FINE``, 4 ``DECIDE``,
5 ``HANDOVER``, 6 ``TRACK``, 7 ``ERROR``. Error codes: 0 none, 1 no coarse
peak, 2 no fine peak, 3 saturation, 4 replica underflow in acquisition.

``WALK`` counts the walk steps of *Delay tracking* in ``doc/plan.rst`` since
the last final request, which clears it together with both flags. A walk
decision of +1 or -1 for tracking sample ``p`` ends in one of the ways below,
where ``Dint`` is ``FINAL_DELAY + CURSOR`` before the step and ``S N`` is the
span of the coarse search (2,048 samples at 4-symbol frames, 131,072 at
32-symbol frames):

=================  ==============================================  ===========  ======================  ===========
outcome            condition                                       replica      taps and                ``WALK``
                                                                   samples of   ``FINAL_DELAY``
                                                                   ``p``
=================  ==============================================  ===========  ======================  ===========
later step         +1 and ``Dint < BASE + S N - 1``                none         moved, ``Dfin + 1``     LATER + 1
earlier step       -1, ``Dint > BASE`` and two replica samples     two          moved, ``Dfin - 1``     EARLIER + 1
                   in the skid buffer when the taps move
refused            +1 and ``Dint >= BASE + S N - 1``, or -1 and    one          unchanged               LIMIT set
                   ``Dint <= BASE``
short              -1, ``Dint > BASE`` and fewer than two          one          unchanged               SHORT set
                   replica samples in the skid buffer when the
                   taps would move
=================  ==============================================  ===========  ======================  ===========

A refused or short decision leaves the cancelled samples as in a period
without a decision, and the next decision, 512 samples later, is made afresh
from the taps. ``LIMIT`` and ``SHORT`` stay set until the next final request,
which can be one that an underflow repeats. An acquired ``Dint`` above
``BASE + S N - 1`` (an echo in the last coarse bin) can therefore only step
earlier, back towards the search range, and one below ``BASE`` (bin 0) only
later. The taps move at the end of cycle ``t + 8`` of sample ``p - 1``
(``doc/plan.rst``, *Cycle schedule*). With ``CURSOR`` 0 the walk can never
step earlier, and with ``N_TAPS - 2`` never later, because the taps on that
side of the cursor pair are missing.

Results of an acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~

The coarse results are formed as the coarse stage ends, and the fine results
in ``DECIDE``. The readout of the 128 fine sums comes first, then the
threshold and the timing phase, and the decision cycle follows (``t + 162`` of
*Cycle schedule* in ``doc/plan.rst``), in which the seed unit starts. Until
the time that the table gives, each register holds what the previous
acquisition left (0 after ``rst_n``), and a new START changes none of them:

=====================================  =========================================================
field                                  value
=====================================  =========================================================
``COARSE_RES``                         the previous values up to the cycle of ``coarse_done``
                                       (*Cycle schedule* in ``doc/plan.rst``), and the
                                       acquisition's bin and peak from the end of that cycle on,
                                       also when the stage ends in error. A START or ABORT taken
                                       in that cycle, or an underflow in it, leaves the previous
                                       values
``FINE_RES`` tau0 and peak magnitude   during the readout, the largest magnitude read so far and
                                       its tau. A read in this time returns a value that depends
                                       on when the ``pclk`` side took its copy, so it is not
                                       defined. After the readout, the acquisition's values, also
                                       when it ends in error 2
``FINE_RES`` f and ``FINAL_DELAY``     the previous values up to the decision cycle, the new ones
                                       from it on. An acquisition that ends in error 2 leaves the
                                       previous values. In tracking ``FINAL_DELAY`` follows every
                                       walk step
``SEED_I``, ``SEED_Q``                 the previous values until the seed completes, late in
                                       ``DECIDE``
``FREQ``                               the previous word until the final request
=====================================  =========================================================

A START or ABORT taken in ``DECIDE`` before the decision cycle, or in it, leaves
``FINE_RES`` f and ``FINAL_DELAY`` at their previous values. Taken after it, it
leaves the new ones. ``FREQ`` keeps its value in both cases, and ``SEED_I``
and ``SEED_Q`` keep theirs unless the command is taken in the cycle of the
seed load (*Where requests meet*). ``FINE_RES`` tau0 and peak magnitude keep
what the readout had reached (defined once the readout is complete).

The ``clk``-domain registers are copies that the ``pclk`` side refreshes
continuously through a handshake, so a read returns a value that the
register held no more than 12 ``pclk`` cycles before the read's access phase.
A ``clk``-domain event sets its ``IRQ_STATUS`` bit within 14 ``pclk`` cycles
of the event. ``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, from a
flop, so it follows them one ``pclk`` cycle later.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers (0x14 to 0x24) live in ``pclk``. The ``clk``
domain works from its own active copy, which it loads only on an UPDATE
command. Writing CTRL with UPDATE copies all configuration registers into a
holding register in the same cycle, and the ``clk`` side loads that holding
register when the command arrives. START begins an acquisition and copies the
acquisition fields of the active configuration: all of ``ACQ_CFG``,
``ACQ_LEN``, ``BASE_DELAY`` and ``SHIFTS``, and ``CURSOR``. The acquisition
and the tracking that follows it use that copy until the next START. The other
fields of ``CANCEL_CFG`` act as soon as an UPDATE is taken. You can therefore
load the next configuration during an acquisition or in tracking without
disturbing it. ABORT returns the block to ``IDLE``. A command bit stays
pending in ``STATUS`` until the ``clk`` side has taken it. The ``clk`` side
takes a command that does not wait within 3 ``pclk`` and 6 ``clk`` cycles
after its CTRL write lands, and its pending bit clears within 4 ``pclk`` and
3 ``clk`` cycles after the cycle that takes it. Write UPDATE and wait until it
is no longer pending before you write START.

A STATUS read shows the pending bits as they stand in its setup phase. A
CTRL write lands at the ``pclk`` edge that ends its access phase, and each
command bit that it sets is compared with its pending bit in that access
phase. A bit that is still pending then is dropped, also when it clears at
that same edge, so the command runs once. A bit that is already clear is
accepted and is pending again from that edge, so the command runs a second
time, and an UPDATE loads the holding register anew. Both writes end without
``pslverr``.

The sequencer takes a START or ABORT in one ``clk`` cycle. In tracking the
samples accepted up to and including that cycle are cancelled and later ones
pass through, and the acquisition request of a START follows with
``dly_valid`` three cycles after it. A command never cuts a delay request
short. A request is under way from two cycles before its ``dly_valid`` to the
cycle after it, and a START that arrives in that time waits. The request is
then sent as it would be without the START, and the acquisition request
follows five cycles after its ``dly_valid``. START copies the acquisition
fields as the UPDATEs accepted with or before its CTRL write left them, and
no UPDATE written after that CTRL write changes the copy. This also holds
when START waits for a request under way, or on the ``pclk`` side for an
ABORT or UPDATE that is still pending.

Where requests meet
~~~~~~~~~~~~~~~~~~~

+------------------------------------+----------------------------------------------------------------+
| case                               | outcome                                                        |
+====================================+================================================================+
| a configuration write during an    | the update carries the values of its CTRL write; the new write |
| update                             | waits for the next UPDATE                                      |
+------------------------------------+----------------------------------------------------------------+
| a CTRL write of a command still    | the pending command is not repeated; the new bit is dropped    |
| pending                            | without error. A write that lands at the edge at which the     |
|                                    | pending bit clears is still dropped, and one that lands at a   |
|                                    | later edge is accepted (*Configuration and commands*)          |
+------------------------------------+----------------------------------------------------------------+
| START and ABORT in one write       | ABORT is taken first, then START                               |
+------------------------------------+----------------------------------------------------------------+
| START during an acquisition or     | a new acquisition starts from its first request                |
| tracking                           |                                                                |
+------------------------------------+----------------------------------------------------------------+
| START while a delay request is     | the request is sent first, and the acquisition request follows |
| under way                          | five cycles after its ``dly_valid`` (*Configuration and        |
|                                    | commands*)                                                     |
+------------------------------------+----------------------------------------------------------------+
| ABORT in any state                 | ``IDLE``; a request that is under way completes first          |
+------------------------------------+----------------------------------------------------------------+
| ABORT while START waits, or START  | an ABORT that arrives while a START waits for a request under  |
| while ABORT waits                  | way drops the START, and the block enters ``IDLE`` when the    |
|                                    | request has been sent. A START that arrives while an ABORT     |
|                                    | waits begins an acquisition                                    |
+------------------------------------+----------------------------------------------------------------+
| a read and a write of one SRAM     | never happens in one cycle (design review R2); a read follows  |
| address                            | the write by at least one cycle                                |
+------------------------------------+----------------------------------------------------------------+
| two lanes on one replica bank      | never happens; the rotator gives each lane its own bank        |
+------------------------------------+----------------------------------------------------------------+
| W1C write to IRQ_STATUS in the     | the set wins, so no event is lost                              |
| cycle an event sets the same bit   |                                                                |
+------------------------------------+----------------------------------------------------------------+
| UPDATE after START, in any state   | the fields that START copies keep their values until the next  |
|                                    | START. This holds for every UPDATE written after the CTRL      |
|                                    | write of START, also while START waits for a request or for a  |
|                                    | pending command. ``MU_SHIFT``, ``FT_SHIFT``, ``FT_ENABLE`` and |
|                                    | ``WALK_ENABLE`` change in the ``clk`` cycle after the UPDATE   |
|                                    | is taken, and which sample first uses them is free. An LMS     |
|                                    | update pass under way may use the old ``MU_SHIFT`` for some    |
|                                    | taps and the new one for the rest, and ``FT_ENABLE`` and       |
|                                    | ``FT_SHIFT`` may take effect at different frequency steps      |
+------------------------------------+----------------------------------------------------------------+
| START or ABORT in ``DECIDE``       | the seed unit stops in the cycle the command is taken and      |
|                                    | reads no SRAM after it. The registers keep the values that     |
|                                    | *Results of an acquisition* gives, and the new acquisition     |
|                                    | proceeds as after a START in ``IDLE``. The seed is loaded at   |
|                                    | the end of cycle ``t + 927`` (*Cycle schedule* in              |
|                                    | ``doc/plan.rst``), and a START or ABORT taken in that cycle    |
|                                    | does not stop the load                                         |
+------------------------------------+----------------------------------------------------------------+
| UPDATE of ``K`` or ``L`` during an | the acquisition keeps the ``K`` and ``L`` of START, so the     |
| acquisition                        | final request still follows ``4 + 128 + 4 L + 144`` received   |
|                                    | samples after the fine request. The new values apply from the  |
|                                    | next START                                                     |
+------------------------------------+----------------------------------------------------------------+
| UPDATE of ``CURSOR`` after START   | the acquisition and its tracking, with every repeated          |
|                                    | handover, keep the ``CURSOR`` of START. The new value applies  |
|                                    | from the next START.                                           |
+------------------------------------+----------------------------------------------------------------+
| START, ABORT or underflow during a | no decision from that scan, so no step, and ``LIMIT`` and      |
| walk scan                          | ``SHORT`` stay as they were. A START or ABORT taken in the     |
|                                    | decision cycle or later leaves the decision to stand (*Replica |
|                                    | and delay request*)                                            |
+------------------------------------+----------------------------------------------------------------+
| START or ABORT after a walk        | the step is dropped: ``FINAL_DELAY`` and ``WALK`` keep their   |
| decision and before its step's     | values (*Replica and delay request*)                           |
| move                               |                                                                |
+------------------------------------+----------------------------------------------------------------+
| ``WALK_ENABLE`` cleared or set     | no decision from that scan. Only a scan whose ``N_TAPS`` tap   |
| during a walk scan                 | reads all see ``WALK_ENABLE`` set decides (*Delay tracking* in |
|                                    | ``doc/plan.rst``)                                              |
+------------------------------------+----------------------------------------------------------------+
| ``WALK_ENABLE`` cleared after the  | the decision of that complete scan is carried out, so a step   |
| last tap read of a scan            | can still follow, or ``LIMIT`` or ``SHORT`` be set.            |
|                                    | ``WALK_ENABLE`` acts on tap reads only                         |
+------------------------------------+----------------------------------------------------------------+

Resets
------

Each reset may be asserted alone, at any time, including in mid-traffic.
When both resets are asserted together, as at power-up, ``IRQ_STATUS[2]`` is
set once the ``pclk`` side has left reset.

``rst_n`` alone
  The datapath, sequencer and SRAM interfaces stop at once. ``can_valid``,
  ``rep_ready`` and ``dly_valid`` are low, and received and replica samples are
  ignored. Samples accepted before the reset produce no output. After the
  reset the state is ``IDLE``, with the active configuration at its reset
  values and the error counts 0. The APB stays usable, and configuration
  registers keep their values. ``STATUS[3]`` rises within 3 ``pclk`` and 1
  ``clk`` cycles after ``rst_n`` falls. It stays 1 until the ``pclk`` side has
  seen the ``clk`` side leave reset and has taken its first copy of the
  ``clk``-domain registers, and clears within 16 ``pclk`` cycles after the
  ``clk`` side leaves reset. While it is 1, any access to a ``clk``-domain
  register ends with ``pslverr``. The ``pclk`` side clears every pending
  command when it sees the reset, so a command accepted just before it is
  dropped and never started after it, and it sets ``IRQ_STATUS[2]``. Whether
  an event less than 14 ``pclk`` cycles before ``rst_n`` falls sets its bit is
  not specified. An access is judged in its setup phase, so a CTRL write whose
  setup phase comes before ``STATUS[3]`` rises and whose access phase comes
  after it ends without ``pslverr``, and its commands are dropped with the
  pending ones. You must send UPDATE again before the next START. The first
  received sample after the reset ends is accepted if it is sampled in the
  cycle after ``rst_n`` has passed its synchronizer (two ``clk`` edges).

``presetn`` alone
  The APB registers return to their reset values, ``pready``, ``pslverr`` and
  ``irq`` are low, and a transfer is held in its access phase without an
  answer. The ``clk`` domain keeps its
  active configuration and its state, and keeps cancelling. A command still
  pending when ``presetn`` falls is taken once or dropped, which of the two
  is not specified, and ``STATUS`` no longer shows it, so write it again
  after the copy has landed. The ``clk`` side takes a command only while the
  APB side is up. ``presetn`` marks it down at once, however short the pulse,
  and it is up again only after the ``clk`` side has seen it down, so no
  command is taken twice and none that was not written is taken.

  Number the rising ``pclk`` edges after ``presetn`` rises 1, 2, 3 and so on.
  The release passes the reset synchronizer at edges 1 and 2, and the
  ``pclk`` side's flops take their first new values at edge 3. The copies of
  the ``clk``-domain registers, which ``presetn`` clears, are refreshed by
  the first round of the status handshake, which starts at edge 6, once the
  ``clk`` side's view of the reset has come back through a synchronizer.
  With ``pclk`` at no more than half the ``clk`` rate, and in test mode, the
  copy lands by edge 12. Until
  that copy lands, ``STATUS[3]`` is 1, so no access reaches logic that is
  still in reset or a copy that does not yet hold the ``clk`` domain's values.
  An access whose setup phase is sampled at edge ``n`` ends as follows:

  +------------------------------------+----------------------------------------------------------+
  | registers                          | access with its setup phase at edge ``n``                |
  +====================================+==========================================================+
  | every register, ``n`` = 1 or 2     | held: ``pready`` rises at edge 3, and the transfer       |
  |                                    | completes at edge 4 as one with ``n`` = 3 would, with    |
  |                                    | one or two wait states                                   |
  +------------------------------------+----------------------------------------------------------+
  | ``ID`` and the configuration       | completes from ``n`` = 3 on. A read returns the ID or    |
  | registers (0x14 to 0x24)           | the reset value, and a write lands                       |
  +------------------------------------+----------------------------------------------------------+
  | ``STATUS``, ``IRQ_ENABLE``,        | completes from ``n`` = 3 on. ``STATUS`` reads 0x8 until  |
  | ``IRQ_STATUS``                     | the copy lands and 0 after it, unless a command is       |
  |                                    | pending. ``IRQ_ENABLE`` reads 0 until written.           |
  |                                    | ``IRQ_STATUS`` reads 0 until written or until an event   |
  |                                    | sets a bit, and ``presetn`` sets none itself. An event   |
  |                                    | of the ``clk`` domain while ``presetn`` is low, such as  |
  |                                    | the entry into ``TRACK`` of a handover that an underflow |
  |                                    | repeated, sets its bit when the copy lands. Whether an   |
  |                                    | event less than 12 ``pclk`` cycles before ``presetn``    |
  |                                    | falls, or in the two ``pclk`` cycles after, sets its bit |
  |                                    | is not specified                                         |
  +------------------------------------+----------------------------------------------------------+
  | ``CTRL`` and the ``clk``-domain    | from ``n`` = 3 on, ``pslverr`` while ``STATUS[3]`` is 1, |
  | registers (0x40 to 0x60)           | with no effect and a read value of 0. After the copy     |
  |                                    | lands, at edge 12 at the latest, a CTRL write sends its  |
  |                                    | commands, and a read returns the ``clk`` domain's value  |
  |                                    | as at any other time (*Results of an acquisition*).      |
  |                                    | ``presetn`` resets no ``clk``-domain register and stops  |
  |                                    | none of its counts. A register that held still through   |
  |                                    | the pulse therefore reads its value from before the      |
  |                                    | reset. One that changed, such as ``FREQ``,               |
  |                                    | ``ERR_COUNTS``, ``WALK`` or ``FINAL_DELAY`` in tracking, |
  |                                    | reads a value that it held after the release, with every |
  |                                    | drop, underflow and walk step during the pulse counted   |
  +------------------------------------+----------------------------------------------------------+

Test mode
---------

``test_mode`` is 1 throughout a scan test, in shift and in capture. It takes
each reset port to the flops of its own domain directly, without its
synchronizer, in assertion and in release, so that a tester sets the reset
state of every flop itself and the chains can load and unload the
synchronizers' flops like any other. It changes nothing else. ``scan_en``
opens every clock gate and makes every flop take its scan input, and with
``scan_en`` 0 every clock gate follows its enable, so that the block computes
as in function.

With ``test_mode`` 1 and ``scan_en`` 0, each reset alone, at any time and in
mid-traffic, has the outcome that *Resets* gives, with one difference. The
flops of the reset domain take their first new values at the first rising
edge of its clock after the release, where in function they take them at the
third. The first received sample after ``rst_n`` is then accepted if it is
sampled at that edge, and an APB transfer held by ``presetn`` completes at the
edge after it. The crossings between the domains keep their synchronizers in
test mode, so ``STATUS[3]``, ``IRQ_STATUS[2]``, the pending commands and the
copies of the ``clk``-domain registers follow a reset of either domain as in
function. This holds for a ``presetn`` pulse of any length, also one that
spans a single ``pclk`` edge or none: no command is sent again, and no event
of the ``clk`` domain is lost.

In function the synchronizer keeps the flops' recovery and removal times, and
in test mode the tester must keep them. In shift ``rst_n`` and ``presetn``
stay high. In capture, with both test clocks at 40 ns, the tester releases
``rst_n`` between 20 and 30 ns after the rising edge of ``clk`` and
``presetn`` between 20 and 30 ns after the rising edge of ``pclk``, in the
first half of the clock's low phase. Like the other port budgets, these
count from the clock's arrival at the block's registers, so at the pins a
release between 22.5 and 30 ns after the edge meets them at every corner.
The reset trees take up to about 6 ns at the slow corner. Sign-off's capture
mode times recovery and removal from the reset ports at that release point
(``constraints/pcec_capture.sdc``).

With both test clocks from the tester's 40 ns source, the crossings take a
fixed number of edges, so ``STATUS[3]`` also has a lower bound after
``rst_n`` alone. Number the rising edges after the release of the last
``rst_n`` pulse 1, 2, 3 and so on, as for ``presetn`` in *Resets*. Where
the ``pclk`` side has seen the reset by the release, the ``clk`` side takes
that view of it at edges 1 and 2 and clears its flag at edge 3. The ``pclk``
side sees the flag fall at edge 5 and starts the first round of the status
handshake at edge 6. The ``clk`` side keeps its link down until edge 8,
takes the request at edge 9, and its acknowledge passes the ``pclk``
synchronizer at edges 10 and 11, so the copy lands at edge 12. A pulse that
ends before the ``pclk`` side has seen it delays each step by up to two
edges. ``STATUS[3]`` therefore reads 1 in every access whose setup phase is
sampled at edge 3 to 12, after a single pulse of any length and after a
pulse that follows an earlier one before its copy has landed. An access
sampled at edge 1 or 2 can still come before ``STATUS[3]`` rises
(*Resets*).
