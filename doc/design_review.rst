Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan and the requirements added the cases S1 to S5, and the project's own
work found F1 to F6. Each row gives the failing case, its severity, the fix in
the specification, and the test or run that covers it, with its outcome at the
current commit.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A plain 64-sample decimator: with the echo 10 samples off a frame
       boundary the features no longer correlate (0.00 against 0.96 with a
       third-order CIC), so the coarse search misses at 63 of 64 offsets.
     - Third-order CIC decimation (``doc/plan.rst``, *Feature extractors*).
     - ``model/study_offsets.py``: at ``K`` 256 the CIC finds the echo at
       all 64 offsets, the plain sum at 5. Bench run ``offsets`` (offsets 0, a
       quarter and a half frame): passes.
   * - R2
     - high
     - Back-to-back sweeps: lane 3 reads the oldest history entry in the last
       cycle of a sweep while the new feature overwrites it, one address read
       and written in one cycle. The kit's model hides it.
     - Lane 0 takes the new feature from its register in cycle 0 and the
       write follows in cycle 1. The same for ``A(n)`` at ``tau = 0``.
     - Assertion in ``pcec_acc_ram`` and ``pcec_rep_ram`` in every run; bench
       run ``bins`` (echo in bin 0 and in bin 255): passes.
   * - R3
     - high
     - 16-bit sums saturate: one full-scale product is 32,768, so ``K = 4``
       clips at half scale, and a clipped fine sum gives a frequency 346 kHz
       off.
     - Product shift set over the APB, bounds on ``K`` and ``L``, and a sticky
       saturation flag that ends acquisition with error 3.
     - Bench run ``limits`` (case ``max_kl``, the largest ``K`` and ``L``
       with full-scale inputs, no error; case ``saturate``, error 3): passes.
   * - R4
     - medium
     - A delay line of ``N_TAPS`` samples: the update of the last tap pair
       needs samples that have already left the line.
     - A line of ``N_TAPS + 2`` samples, filled at the handover.
     - The testbench compares every cancelled sample with its own canceller
       model, written from the specification, in every run that reaches
       tracking, at spacings of 8, 9, 10 and 13 cycles: passes.
   * - R5
     - low
     - ``Dc = base + 64 bin`` at every frame length misses the echo with short
       frames.
     - ``Dc = BASE + S bin`` with ``S`` samples a frame.
     - Every bench run but ``full32`` uses 4-symbol frames, and checks the
       fine request's value: passes.
   * - R6
     - medium
     - ``presetn`` just after an update: the ``clk`` side loads reset values in
       mid-tracking.
     - Holding registers that ``presetn`` does not clear, and capture only
       while ``presetn`` synchronized into ``clk`` is high.
     - Bench run ``resets`` (``presetn`` 5 ns after an UPDATE in tracking,
       and alone in tracking, output checked against the model): passes.
   * - R7
     - medium
     - ``rst_n`` just after a start command: acquisition starts by itself when
       the reset ends.
     - ``rst_n`` synchronized into ``pclk`` clears pending commands and sets a
       status bit.
     - Bench run ``resets`` (``rst_n`` 5 ns after START, in the coarse
       search and in tracking, an access in the first cycle after each reset
       ends): passes.
   * - R8
     - medium
     - A replica sample of the old delay is presented at the request and
       cannot be withdrawn, so the stream slips by one sample.
     - ``dly_valid`` only while ``rep_ready`` is low, the buffer discards on
       ``dly_valid``, the skid buffer is emptied.
     - The bench's delay buffer holds a stale sample at every request, in
       every run: passes.
   * - R9
     - medium
     - One ``sg13g2_slgcp_1`` driving 8 flops over 100 um gives 164 ps of
       clock slew at the typical corner, over the 150 ps bound.
     - Budget 150 ps at typical; a gate drives a buffer unless its flops sit
       close.
     - Sign-off ``clocks`` and ``electrical`` on the closure layout (the
       partial run recorded at ``9f5e4d1``): pass, 77 ps at the clock pins.
       All 112 clock gates of the final netlist drive only buffers.
       ``make clock-report`` (run ``route-03``): skew 0.538 ns and latest
       arrival 1.946 ns on ``clk``, 0.123 ns and 1.862 ns on ``pclk``, at the
       slow corner.
   * - S1
     - high
     - Tracking never corrects the replica delay. A range rate of 1 m/s moves
       the echo one tap about every 10 s, and out of the filter in minutes,
       with no error.
     - Tap walk (``doc/plan.rst``, *Delay tracking*). Every 512 tracking
       samples the tap energy before, in and after the cursor pair decides a
       step of one sample. The line then takes no replica sample or two in one
       period, the taps move with it, and ``FINAL_DELAY`` follows. A step that
       would leave the coarse search's delays, or an earlier step without two
       replica samples waiting, is not taken and is flagged in ``WALK``.
     - ``model/study_walk.py``: with the echo moving one sample every 2,000
       samples, six times each way, the window stays within one sample of the
       echo in 16 of 16 runs, and blocks without a drift keep 25.0 dB or more,
       against 0.7 to 18.3 dB at the end without the walk.
       ``model/test_model.py`` checks the steps, the range limits and the
       bench cases ``walk_later`` and ``walk_earlier``. Bench runs
       ``walk_later`` and ``walk_earlier`` (four steps each way with every
       cancelled sample against the bench's model, a step refused at the lower
       limit and a step back into the range from below it): pass.
   * - S2
     - high
     - An arithmetic shift of each product adds a bias of half an LSB, which at
       ``L = 1,024`` and a shift of 10 is larger than the correlation peak.
     - A uniform random value from 0 to ``2**s - 1`` is added before the shift
       (the lane LFSR of ``doc/plan.rst``, *Lane product*).
     - ``model/study_dither.py``: truncation lets a wrong delay win in 20 of
       20 trials, the dither lets the right one win in 20 of 20. Every bench
       acquisition runs with the dither.
   * - S3
     - medium
     - The request value assumes the buffer answers before the next received
       sample; a slow buffer shifts the echo by whole samples.
     - Received samples are counted from ``dly_valid`` and every phase starts
       at a fixed lead (``doc/plan.rst``, *Stream alignment*), with a buffer
       latency of at most 16 cycles.
     - Bench runs ``rates`` and ``errors`` (buffer latencies of 1 and 16
       cycles and spacings of 8, 9 and 13 give the same decisions): pass.
   * - S4
     - medium
     - With a replica sampled off the symbol centres the feature has a mean
       that fills every coarse bin and hides the peak.
     - Both feature extractors subtract a running mean, a leaky integrator
       with a time constant of 32 frames, from ``c3`` before rounding
       (``doc/plan.rst``, *Feature extractors*, step 5). On the replica
       alone, the received mean builds a false peak in the highest bins.
     - ``model/study_feature_mean.py`` at roll-off 0.2, a quarter symbol off
       the centres: found in 0 of 8 seeds before (ratios 1.04 to 1.07 at
       32-symbol frames) and 8 of 8 after (13.90 or more). Bench run
       ``offsets``, case ``feature_mean``, which ends in ``ERROR`` without the
       removal (``model/test_model.py``): passes.
   * - S5
     - medium
     - A real seed of the right size but the wrong carrier phase doubles the
       echo until the LMS converges.
     - The seed is the complex gain of the main echo, measured on the last
       fine block and turned on to the handover by the measured offset
       (``doc/plan.rst``, *Frequency and gain seed*). ``SEED_I`` and
       ``SEED_Q`` show the measured gain, which software no longer writes. A
       repeated handover after an underflow keeps the old seed, whose phase
       no longer matches.
     - ``model/study_seed.py``: the first 16 cancelled samples hold at least
       5.1 dB less echo than the received ones on all 72 channels, at carrier
       phases of 0, 90, 180 and 270 degrees. The bench checks the seed gain
       exactly and the first 16 cancelled samples of every acquisition at
       least 3 dB below the received ones, over cases at all four phases and
       both echo gains (-5.3 to -16 dB measured): pass.
   * - F1
     - medium
     - The reset value ``K = 1``: one product's magnitude is ``|Fr| |Ft|``, so
       the coarse peak lands on a random bin and still passes a ratio of 3.
     - ``K`` resets to 64.
     - Reference model (``model/README.rst``); every bench case sets its own
       ``K``.
   * - F2
     - medium
     - The lag products have a mean, so every ``M(tau)`` carries the same
       floor and the fine peak-to-mean stays near 2. A ``FINE_THR`` of 48 (a
       ratio of 3) always fails, and noise alone reaches the ratio of an echo.
     - Both differential streams lose their mean through a running mean of
       16 samples (``doc/plan.rst``, *Feature extractors*, step 2).
       ``FINE_THR`` resets to 96 (a ratio of 6).
     - ``model/study_fine_threshold.py`` at ``L`` 255: streams without an
       echo reach 66.0 at most (200 streams), echoes 138.8 at least (72).
       Bench run ``errors`` runs case ``no_echo`` (``COARSE_THR`` 0), which
       ends in error 2, and every echo case passes at 96: pass.
   * - F3
     - low
     - The reset values ``L = 256`` and ``FINE_PSHIFT = 8`` break the R3
       bound by one (32,768 against 32,767).
     - ``L`` resets to 255.
     - ``model/test_model.py`` checks the bound of every case.
   * - F4
     - medium
     - After ``rst_n`` in the coarse search, the first ``CORE_STATE`` read
       once ``STATUS[3]`` cleared returned the state from before the reset.
     - The ``pclk`` copy of the core status is cleared while the core is in
       reset.
     - Bench run ``resets``: failed before the fix, passes
       (``runs/function-02.rst``).
   * - F5
     - medium
     - The scan ports were timed against both clocks in functional mode, so a
       ``clk`` flop driving ``scan_out`` fell under the bound between the
       clocks with no time left (-0.85 ns).
     - Each scan port is timed against the clock of its chain end.
     - Run place-02 (``runs/place-01.rst``): functional mode met.
   * - F6
     - high
     - The frequency seed from ``arg M(tau0)`` is biased by echo taps within
       two samples of the main tap: on the cases' channel it is off by -87 to
       +66 kHz, and frequency tracking pulls in only errors below about
       28 kHz, so 11 of 12 acquisitions stay under 15 dB of cancellation.
     - The word comes from the phase steps between five 64-sample block
       correlations of the raw samples at the found delay, which every tap
       changes alike (``doc/plan.rst``, *Frequency and gain seed*). Blocks of
       16 samples over 64 were tried first and left errors up to 46 kHz with
       strong taps near the main echo.
     - ``model/study_seed.py``: the seed is within 2.36 kHz on all 72
       channels, and every acquisition reaches 25 dB within 1,088 samples.
       The bench cases take their channels from that set, fixed before any
       run, and every bench run checks the frequency word exactly at the
       nominal request times and every cancelled sample against the bench's
       own canceller: pass.

Review of the closure changes
-----------------------------

The changes for S1, S5, F6 and F2 were reviewed in the same way by a reader
who had no part in them and was given only the requirements,
``doc/plan.rst`` and ``doc/interface.rst``. The reader worked one acquisition
at the full rate, then the limits, errors and mode changes, and stopped at
five faults (C1 to C5). Lesser wording faults were fixed in the same pass and
are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - At the full rate the sum of sample ``p`` reads taps 10 and 11 in the
       cycle in which a walk step moves the taps. A plain register read then
       gives an ``e(p)`` other than the model's.
     - The specification states that the sum of ``p`` reads every tap moved,
       at every rate, the first pair forwarded (``doc/plan.rst``, *Delay
       tracking*). Model and RTL were already so.
     - ``model/test_model.py`` (``test_step_sum_reads_moved_taps``); bench
       run ``walk_later`` at the full rate, bit for bit.
   * - C2
     - medium
     - At ``L`` 80 to 120 with ``FINE_THR`` 96 a weak echo ends in error 2,
       and the performance figures named no acquisition register values.
       ``L`` 256 also broke the R3 bound at ``FINE_PSHIFT`` 8.
     - *Performance* lists every register value of the study. The threshold
       study runs at ``L`` 255 and shorter, and the documents give
       ``FINE_THR`` by ``L`` (96 from 255, 88 from 160, 84 from 128) with
       ``L`` of 128 or more.
     - ``model/study_fine_threshold.py``; ``model/study_seed.py --fine-l 255``.
   * - C3
     - medium
     - After two later walk steps and an underflow, the plan repeated the
       handover at the moved delay and the interface at the first one. An
       underflow within a repeated handover had no stated outcome.
     - Both documents repeat the handover at the current ``FINAL_DELAY``. An
       underflow in ``HANDOVER`` counts and repeats the handover, and never
       gives error 4.
     - ``model/test_model.py`` (``test_repeated_handover_at_the_moved_delay``);
       bench run ``decide``: earlier and later steps with the underflow at
       ``p - 1`` (step not taken) and at ``p + 1`` (step counted), each
       handover repeated at the current ``FINAL_DELAY``, and an underflow in
       a repeated ``HANDOVER`` that repeats it again without ``ERROR``.
   * - C4
     - medium
     - With the acquired delay 3 samples below ``BASE`` and an echo moving
       later, every later step was refused, because it still ended outside
       the coarse search's range.
     - A step is refused only when it leaves the range or moves further out
       of it (specification, model and RTL).
     - ``model/test_model.py`` (``test_walk_enters_the_search_range``,
       ``test_walk_case_below_the_search_range``).
   * - C5
     - medium
     - A START or ABORT in ``DECIDE`` left the seed unit reading the SRAMs
       into the next acquisition and writing ``SEED_*`` later. An UPDATE of
       ``L`` in ``FINE`` changed the raw-sample addresses in mid-phase, and
       an UPDATE of ``CURSOR`` in ``TRACK`` moved the main tap into the
       taps before the cursor.
     - START copies the acquisition fields and ``CURSOR`` (106 flops), and
       an UPDATE takes effect in them at the next START. START and ABORT stop
       the seed unit (``doc/interface.rst``, *Where requests meet*).
     - ``model/test_model.py``
       (``test_update_during_acquisition_applies_at_the_next_start``); bench
       run ``decide``: ABORT during the readout of ``DECIDE`` and START
       after its decision cycle, with the registers that *Results of an
       acquisition* (``doc/interface.rst``) gives, UPDATE of ``L`` before
       the fine request and in ``FINE``, and UPDATE of ``CURSOR`` in
       tracking.

Review of the release 1.3 change
--------------------------------

Release 1.3 widens the keep-out to every layer of the block, makes ``rtl/``
the RTL of the released netlist and adds the chip's test views
(``doc/plan.rst``, *RTL freeze*, *Floorplan* and *Test mode*). The change was
reviewed in the same way by one reader who had no part in it and was given
only the requirements and the changed plan, with the changed parts of
``doc/interface.rst``. M1 to M3 were known before the reading, and M4 to M11
are the reader's.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - A net that crosses the keep-out gains up to 150 um of wire, about
       25 fF, or about 0.15 ns of transition on a drive-1 driver at the slow
       corner. Nets at 0.45 to 0.54 ns today then pass 0.6 ns.
     - Every crossing net is listed with its driver, loads, transition, slack
       and detour before the reroute. A net that breaks a limit gets its
       driver resized or a buffer outside the keep-out, listed in the
       ``[frozen]`` table.
     - Run ``keepout-01`` (the list, with the transitions before and after)
       and sign-off's electrical and frozen checks in ``signoff-11``.
   * - M2
     - high
     - Folding a fix into ``rtl/`` breaks the rebuild of the layout that the
       ECOs start from.
     - The base build reverses the patches of ``eco/`` on a copy of ``rtl/``,
       newest first, and stops on a patch that does not reverse.
     - ``make layout-check`` (the 1.2 and 1.2.1 DEFs against their released
       checksums) in ``make signoff``; ``tests/reverse_patches_test.sh`` in
       CI shows the stop on a changed line.
   * - M3
     - high
     - In test mode ``clk`` and ``pclk`` both come from the tester, and the
       paths between the domains are single-cycle in capture. They close only
       because the two trees arrive within about 0.1 ns of each other, and no
       timing view carries that.
     - Capture-mode constraints, and the largest tolerated skew between the
       two clock pins stated at each corner in the scan description and the
       integration notes.
     - ``make capture-timing`` (runs ``capture-01`` and ``signoff-11``): on
       sign-off's parasitics of release 1.3, 0.11 ns at the slow corner and
       0.05 ns at the fast one, and both modes met with it applied at each
       pin.
   * - M4
     - high
     - A transfer whose setup phase falls in the two ``pclk`` edges after
       ``presetn`` rises is never answered, and AMBA APB lets no master end
       it, so the bus hangs.
     - Such a transfer waits with ``pready`` low and completes at edge 4
       (``doc/interface.rst``, *Resets*). Functional ECO of release 1.3.
     - Bench run ``resets``: a transfer with its setup phase at each edge
       after the release.
   * - M5
     - high
     - With ``rtl/`` as the released RTL, it is unclear which RTL each check
       compares: the base flow's netlist cannot match ``rtl/``.
     - The approach stays, as the release asks. ``eco/README.rst`` says which
       RTL each flow step and check reads: the base flow and its equivalence
       proof the reversed copy, the ECO of 1.2.1 its own copy, and the
       release's sign-off ``rtl/`` itself.
     - The equiv and rtl checks of ``signoff-11`` on ``rtl/``; ``make
       equivalence`` in CI on the reversed copy.
   * - M6
     - medium
     - A crossing net just under 0.45 ns gains 0.15 ns and is not repaired,
       but sign-off's extraction reads a few percent more and fails it.
       Clock cells are frozen, and fill is both frozen and moved aside.
     - The rerouted nets are repaired to the flow's slew margin on extracted
       wires. A cell that has to move fill, and the fill it moves, are listed
       with their reason. A clock net that would break its limit stops the
       change.
     - Run ``keepout-01``; sign-off's electrical check in ``signoff-11``.
   * - M7
     - medium
     - Shapes ending exactly at the keep-out's edge leave the chip no
       spacing for its own shapes inside it (TopMetal1 needs 1.64 um).
     - The blockages and the strap cuts keep a clearance outside the
       keep-out, and the integration notes give the clearance on each layer.
     - The keep-out check of the final layout (``make check-keepout``) and
       run ``keepout-01``.
   * - M8
     - medium
     - The tolerated ``clk``-to-``pclk`` skew in capture comes out near
       0.1 ns, far below the 0.6 ns of the skew target.
     - The figure is stated, with the option of capturing one domain per
       pulse. Widening it would need hold delay on about 330 crossings, which
       this release does not add.
     - Run ``signoff-11`` (0.11 and 0.05 ns). Closed in release 1.4 by
       delay before the 329 crossing endpoints (N3): 0.3 ns in either order
       at every corner.
   * - M9
     - low
     - A reset released in test mode meets recovery only if its tree is fast
       enough, and nothing times it.
     - The specification asks for a release near the middle of the low
       phase and says that no mode times it.
     - Closed in release 1.4 (N4): capture times the release from the ports
       at 20 to 30 ns after the edge.
   * - M10
     - low
     - The walk-scan rule named only ``WALK_ENABLE``: a START or an
       underflow in mid-scan, and ``WALK_ENABLE`` cleared between the last
       read and the step, were left open.
     - A handover, START or ABORT ends a scan, and ``WALK_ENABLE`` acts on
       tap reads only (``doc/plan.rst``, *Decision*).
     - Bench run ``walk_later``, case ``walk_scan_cut``, for a scan that
       ``WALK_ENABLE`` cuts. START or ABORT in mid-scan and ``WALK_ENABLE``
       cleared between the last read and the step are not run
       (``tb/README.rst``, *Not checked*).
   * - M11
     - low
     - *Test mode* said it changed two things and listed one, and the edge
       at which a domain leaves reset was given two ways.
     - One definition, by the edge at which the flops take new values.
     - ``doc/interface.rst``, *Test mode*.

Review of the release 1.4 change
--------------------------------

Release 1.4 makes capture a sign-off mode with 0.3 ns of tester skew between
``clk`` and ``pclk``, earns that skew with delay cells ahead of the crossing
endpoints, extracts the ECO's parasitics as sign-off does, and holds the views
to flat timing without optimism (``doc/plan.rst``, *Test mode*). One reader
who had no part in it, given the requirements, the changed plan, the released
project's documents and its constraints, worked cases through it at limits,
errors and mode changes and against its budgets, and found N1 to N5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - Switching the flow's existing stages to sign-off's extraction brings
       nets at 0.49 to 0.54 ns inside the 10% slew margin, so the keep-out
       stage adds a 15th buffer that its frozen table does not list, the
       released layouts no longer rebuild, and the 1.4 ECO no longer starts
       from the signed-off 1.3 layout.
     - The released stages stay exactly as they are. The extraction that
       matches sign-off's, and the repair to the margin, live only in the new
       hold ECO (``make hold``), with its own frozen table against the 1.3
       DEF.
     - ``make layout-check`` holds the 1.2, 1.2.1 and 1.3 DEFs to their
       released checksums in ``make signoff`` (``runs/signoff-12.rst``), and
       the frozen tables of releases 1.3 and 1.4 pass there.
   * - N2
     - medium
     - With 0.35 ns of hold uncertainty between the clocks in the capture
       constraints, the capture timing check, which reads them and then adds
       the skew as source latency, counts the skew twice: a layout that meets
       exactly 0.3 ns reads as tolerating none.
     - The check sets ``CAPTURE_PIN_SKEW`` before it reads the constraints,
       which then leave the skew out, and applies 0.3 ns at each pin in turn.
     - ``make capture-timing`` (``runs/capture-02.rst``): its figures less
       0.3 ns equal sign-off's capture slack, and ``make
       test-capture-timing`` shows it refusing the 1.3 layout and a copy of
       the constraints that counts the skew twice.
   * - N3
     - medium
     - Endpoints sized to exactly 0.35 ns on the flow's parasitics, which
       read 30 to 43 ps optimistic for hold on these paths in release 1.3,
       end about 0.03 ns short in sign-off.
     - The ECO sizes each endpoint to 0.05 ns of hold at the fast corner
       with the skew, on parasitics extracted as sign-off extracts them, and
       the result is checked on sign-off's own.
     - Sign-off's capture hold at the fast corner, and the functional
       crossing bounds timed again (``runs/hold-01.rst``,
       ``runs/signoff-12.rst``).
   * - N4
     - medium
     - Both test-mode constraints held ``rst_n`` and ``presetn`` at 1, so no
       recovery or removal was timed through the test-mode bypass, while the
       capture test asserts a reset in 8 of 64 capture cycles.
     - Shift keeps both resets high. Capture gives each an input delay on
       its own clock, 20 to 30 ns after the edge, as *Test mode* in
       ``doc/interface.rst`` states.
     - Sign-off's recovery and removal items in capture at the slow and fast
       corners (``runs/signoff-12.rst``).
   * - N5
     - medium
     - A two-sided 20 ps bound on view against flat timing passes
       ``paddr[3]`` hold 14.6 ps optimistic at slow and ``rx_valid`` hold
       16.6 ps optimistic at fast, and fails pessimism from the view's cell
       derate on wire delay.
     - No optimism above 2 ps on any arc, corner and mode, pessimism up to
       40 ps, each difference above 20 ps explained. Optimism is removed by
       a buffer at the pin of each optimistic port, or else the measured
       difference is added to the arc.
     - The abstract check at three corners in three modes, seen failing on
       an arc made 5 ps optimistic (``runs/views-08.rst``).

Review of the release 1.5 change
--------------------------------

Release 1.5 makes ``presetn`` clear a ``pclk`` flag that rises again only
after the ``clk`` side has echoed it, so that a ``presetn`` pulse of any
length in test mode neither replays a command nor loses an event
(``eco/README.rst``, ``runs/eco-04.rst``). One reader who had no part in the
change worked it through in simulation of the register file with
synchronizer delays drawn at random up to the 8 ns crossing bound, in test
mode with one 40 ns source and 0.3 ns of skew, and in function at ``pclk``
rates from 5 to 116 MHz, and found N6 to N10. About 30,000 directed and
random cases of single and back-to-back pulses, commands and status rounds
in flight and both resets found no replay, false acknowledge, lost or doubled
event but those of N7.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N6
     - high
     - The bench's interrupt trial pulses ``presetn`` and writes START about
       seven ``pclk`` edges later. The first copy now lands three edges
       later than in release 1.4, so the write ends with ``pslverr``, as the
       specification allows, and the trial never starts.
     - The trial waits until ``STATUS[3]`` reads 0 before it writes, as the
       specification asks of software.
     - Run ``resets`` of the bench.
   * - N7
     - medium
     - In function, ``rst_n`` and then ``presetn`` about one ``pclk`` cycle
       after ``STATUS[3]`` rises: ``presetn`` clears the ``pclk`` side's view
       of the core reset and ``apb_up`` together, and if the ``clk`` side's
       two synchronizers take them a cycle apart, the link is up for one
       ``clk`` cycle with stale command toggles, and a START, ABORT or UPDATE
       from before ``rst_n`` is taken (51 of 600 directed trials on release
       1.4, 54 on 1.5; never in test mode).
     - Fixed in release 1.6: the link stays down for one ``clk`` cycle after
       the core reset's echo falls (``reset_echo_last``,
       ``eco/1.6/link_after_echo.patch``).
     - Run ``resets``, with ``apb_up`` 1 ns late at its synchronizer in the
       bench build: fails in 6 of 58 trials on the RTL of 1.5 and passes on
       1.6 (``tb/README.rst``). The review of 1.6 below.
   * - N8
     - low
     - ``doc/interface.rst`` said the copy lands by ``pclk`` edge 12 after
       ``presetn``. With the echo it lands at edges 9 to 11 at 50 MHz, but at
       up to edge 15 with ``pclk`` as fast as ``clk``, and at edge 12 in
       test mode after a pulse that spans no edge.
     - The bound is stated for ``pclk`` at no more than half the ``clk``
       rate and for test mode.
     - Run ``resets`` of the bench (edge 12 at 50 MHz) and the reader's
       simulation.
   * - N9
     - low
     - ``presetn`` now reaches the ``clk`` side's synchronizers only through
       the clear arcs of ``pclk`` flops, which the timer skips by default, so
       its assertion in capture was not timed.
     - ``make capture-timing`` times each reset's assertion through the
       flops it clears into the other domain, at every corner and skew.
     - ``tests/capture_timing_test.sh``, seen failing with ``presetn``
       asserted 38 ns after the edge.
   * - N10
     - low
     - *Resets* said that an UPDATE under way when ``presetn`` falls loads
       nothing. A command whose toggle has already crossed is still taken,
       once, though ``STATUS`` no longer shows it.
     - A command pending at ``presetn`` is taken once or dropped, which is
       not specified, and software writes it again after the copy lands.
     - The reader's simulation. The bench checks only a ``presetn`` before
       the toggle leaves (``tb/README.rst``, *Not checked*).

Review of the release 1.6 change
--------------------------------

Release 1.6 holds the ``clk`` side's link down for one cycle after the core
reset's echo falls (N7 above, ``runs/eco-05.rst``). One reader who had no
part in the change worked it through in simulation of the register file with
the scratch bench of the 1.5 review extended: every synchronizer bit took
each change at the usual edge or one edge later, drawn per change or forced
per instance and per pair, and each reset's assertion reached its flops up
to 1 ns apart in function and 3 ns in test mode. About 561,000 sequences ran
on the RTL of 1.6 and 421,000 on that of 1.5, with ``rst_n`` and ``presetn``
alone, together and 0 to 10 ``pclk`` cycles apart in either order, commands
in every phase and events around the resets, at ``pclk`` rates from 5 to 116
MHz and in test mode. On the RTL of 1.5 a command from before ``rst_n`` was
taken in 348 of 24,000 sequences at 50 MHz, and on 1.6 in 3 (N12). The
reader found N11 to N15, none of which the change brings in. Each is open in
release 1.6 (``doc/release.rst``).

The late capture is drawn for any change, also one that arrived long before
the edge, which a synchronizer does not do, so the model is harsher than the
silicon. In the layout of 1.6 ``presetn``'s clear reaches
``u_apb_reset_sync.stage1`` 0.78 ns (slow corner) and 0.32 ns (fast corner)
before it reaches ``u_reset_echo_sync.stage1``, whose path holds a delay cell
of the 1.4 hold ECO, as the open tool's timer reads it on sign-off's
parasitics. ``apb_active`` therefore falls at the same edge as
``reset_echo`` or earlier, unless its first stage resolves late, and that
one-edge split is what the change covers.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N11
     - low
     - ``presetn`` alone while a status request is in flight, with
       ``status_sync`` and ``status_ack_sync`` both one edge late: the status
       handshake restarts one round out of step, so later copies can be
       taken while the snapshot reloads and events can be lost or doubled.
       Seen only with ``pclk`` at 97 MHz or more, above the 50 MHz of
       ``doc/interface.rst``, and in test mode only under the late capture
       of changes that arrived long before the edge. Present in 1.5 too.
     - Open. The reader's sketch echoes to the ``pclk`` side a flag that
       falls only after every handshake register of the ``clk`` side has
       held its reset value for three cycles, which moves the copy after
       ``presetn`` to edge 14 at 50 MHz.
     - The reader's simulation.
   * - N12
     - low
     - The change covers a split of one edge between ``reset_echo`` and
       ``apb_active``. A split of two edges, which needs ``presetn``'s clear
       to reach ``u_apb_reset_sync`` about a ``clk`` period after it reaches
       ``u_reset_echo_sync``, still lets a START from before ``rst_n``
       through (3 of 24,000 sequences under the late model).
     - Open. In the 1.6 layout the clear reaches ``u_apb_reset_sync``
       first (above). The reader suggests clearing ``u_apb_reset_sync``
       from ``apb_up`` asynchronously.
     - The reader's simulation; the arrival figures above, from a scratch
       timing run that is not part of ``make signoff``.
   * - N13
     - low
     - ``presetn`` alone while a command toggle is in flight: the clear of
       ``command_request`` is itself a toggle, and the extra stage of
       ``command_seen`` covers one edge of split against ``apb_active``. A
       clear that reaches the two synchronizers on either side of an edge,
       with ``apb_active`` then one edge late, takes an ABORT a second time.
       Present in 1.5 too.
     - Open, with N12.
     - The reader's simulation.
   * - N14
     - medium
     - ``rst_n``, then ``presetn`` in the ``pclk`` cycle after
       ``core_reset_seen`` rises: the ``clk`` side has already taken the
       echo and cleared ``core_reset_flag``, and ``presetn`` clears
       ``IRQ_STATUS[2]``, so after both resets ``IRQ_STATUS[2]`` reads 0
       (586 of 12,000 sequences at delays of 1 to 2 ``pclk`` cycles, without
       any late capture). Present in 1.5 too.
     - Open. *Resets* does not say whether ``presetn`` after ``rst_n`` keeps
       the bit. The reader suggests clearing ``core_reset_flag`` on the echo
       of a ``pclk`` flag that is set with ``IRQ_STATUS[2]``.
     - The reader's simulation.
   * - N15
     - low
     - Under the late model some bounds of *Resets* are exceeded:
       ``STATUS[3]`` cleared 17.95 ``pclk`` cycles after ``rst_n`` with
       ``pclk`` at 116 MHz (16 stated), the copy after ``presetn`` landed up
       to edge 16 in test mode (12 stated), and events just outside the
       unspecified windows were lost. Without late captures every bound held
       (14.0, 13.4 and 12.5 ``pclk`` cycles for ``STATUS[3]`` at 116 MHz, in
       test mode and at 50 MHz).
     - Open. The bounds would have to be stated in ``pclk`` and ``clk``
       cycles, or for single late captures.
     - The reader's simulation.

Cases completed in release 1.2.1
--------------------------------

The bench of release 1.2 left out the cases below (``tb/README.rst``, *Not
checked*). Each now has a check, written from ``doc/interface.rst`` and
``doc/plan.rst`` by an engineer who did not write the RTL, and each check was
seen to fail on a hand mutant (``tb/README.rst``, *Mutants of the new
checks*). Where the specification was silent it was completed first. The
outcomes are those of run ``function-05`` on the RTL of the functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 26 34

   * - id
     - case
     - specification
     - covered by
   * - B1
     - An underflow in the first handover of an acquisition, and a buffer
       that stays starved over several handovers.
     - *Replica and delay request*; *Handover* and *Budgets* in the plan.
     - Run ``walk_upper``, ``starved_handover``: four starved handovers from
       the first one, every sample passed through, five final requests,
       never ``ERROR``, 4 underflows, then a handover of 49 cycles: passes.
   * - B2
     - An UPDATE of ``K`` during an acquisition.
     - *Where requests meet*.
     - Run ``walk_upper``: a nonzero stream that the coarse search decides
       at bin 150 with ``K`` 16 and bin 52 with ``K`` 4, an UPDATE of ``K``
       in ``FILL``: passes.
   * - B3
     - ``FINAL_DELAY`` and ``FINE_RES[10:8]`` after error 2, and START in
       the decision cycle itself.
     - *Results of an acquisition*.
     - Runs ``errors`` and ``decide`` (START landed in ``t + 162``): pass.
   * - B4
     - A walk step when START or ABORT falls between sample ``p - 1`` and the
       tap move.
     - New: the step is dropped, and ``FINAL_DELAY`` and ``WALK`` keep their
       values (*Replica and delay request*, *Where requests meet*); in the
       reference model, ``cancel(end=...)``.
     - Run ``walk_later``: fails on the release 1.2 RTL, whose ``WALK``
       counted the dropped step, and passes on the functional ECO
       (``eco/README.rst``). The mutant ``in_track`` stuck at 1 in the
       ``FINAL_DELAY`` gate is now caught.
   * - B5
     - A configuration write during an UPDATE, a CTRL write of a pending
       command and a W1C write in the cycle of an event.
     - *Where requests meet*.
     - Run ``resets``: passes.
   * - B6
     - The status copy after a ``presetn``-only reset with the snapshot
       unchanged.
     - *Results of an acquisition*, last paragraph.
     - Run ``resets``: two pulses in ``IDLE``; the copy without its stale
       flag fails: passes.
   * - B7
     - ``irq`` from ``IRQ_STATUS[2]``.
     - *Resets*, *Registers*.
     - Run ``resets``: passes.
   * - B8
     - A walk scan that ``WALK_ENABLE`` misses from tap 0 (the mutant
       survivor ``track_count <= LAST_TAP`` in ``scan_active``).
     - *Where requests meet* (``WALK_ENABLE`` changes).
     - Run ``walk_earlier``, ``walk_scan``: passes; the mutant check catches
       26 of 30.
   * - B9
     - The filter's ring delay line against the shift register of release
       1.1.
     - New: what the line holds after a reset (*Canceller* in the plan).
     - ``make fir-proof`` (``tests/formal``): the filter of release 1.2
       proved equal to that of release 1.1 at all 12 outputs in every cycle
       from reset, with ``scan_en`` 0, strobes low in reset and samples at
       least 8 cycles apart, in about 5 minutes (``runs/equivalence-02.rst``).
       Not in CI.
