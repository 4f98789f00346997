equivalence-02: the compare points that rest on random cycles
==============================================================

The rtl check of ``signoff-08`` passed with this note::

  not a full proof: 937 of 21235 compare points rest on 20000 random cycles
  (u_canceller.cross_product[10], u_canceller.cross_product[11],
  u_canceller.cross_product[12] and 934 more)

Its ``points.txt`` lists all 937 as undecided registers, that is, register
bits whose next state the check compared with the RTL and could neither
prove nor refute. Most take their next state from a multiplier, which the
netlist builds differently from the RTL's reading. The rest are wide sums,
comparisons and selections, such as the walk decision, the seed unit's
accumulators, the reference tap of frequency tracking and one bit of a line
read. The 64 random runs of 20,000 cycles found no difference in any of
them.

=============================================  =====  =====================================
register group                                  bits  next state from
=============================================  =====  =====================================
``u_canceller.u_fir.g_slot[0..13].value_i/q``    336  the NCO's rotation (``x_i``, ``x_q``)
``u_canceller.u_fir.product_i/q[0..1]``          116  tap times sample
``u_canceller.u_fir.gradient_i/q[0..1]``          92  error times sample
``u_canceller.u_fir.seed_first_i/q``              32  seed gain times fraction
``u_canceller.u_fir.seed_second_i/q``             22  seed gain times fraction
``u_canceller.u_fir.mux_x_i[1]``                   1  the line read (bit 10)
``u_canceller.cross_product``                     32  frequency tracking product
``u_canceller.reference_i/q``                     32  cursor tap
``u_canceller.energy``                            15  tap energy squares
``u_canceller.walk_armed/later/limit``             3  comparison of energy sums
``u_corr.u_lane0..3.product_i/q``                128  lane products
``u_corr.u_peak.mag_sum``                         26  magnitudes
``u_feat_rx.lag``, ``u_feat_rep.lag``             44  lag products
``u_seed.product0/product1/divisor``              53  seed products and division
``u_seed.corr_i``, ``u_seed.power``                4  sums of the seed products
``u_sequencer.walk_allow_later``                   1  a 24-bit signed comparison
**total**                                        937
=============================================  =====  =====================================

The largest group is the ring delay line of release 1.2. Each of its 14
slots loads ``x_i`` and ``x_q`` straight from the NCO's rotation, which is
combinational, so each slot has a multiplier in its next state. In the
shift register of release 1.1 only position 0 loaded from the rotation and
the other positions from their neighbours, so the same logic would leave 24
such bits where the ring leaves 336. That is 312 of the 937 points.

Release 1.1's sign-off (``signoff-07``) did not record the rtl check's note,
and no later record quotes it. The only earlier figure is that of
``signoff-02`` (commit ``0db0dad``, before the closure RTL): 508 of 18,396
points, the frequency-tracking products. No build of release 1.1 is left on
the machine (every final netlist found has the ring slots), so the rtl check
was not run again on it, and the count for 1.1 is not known.

``make equivalence`` covers these registers in another way. It proves the
placed netlist equal to the synthesis tool's own reading of the RTL at all
86 outputs and the 1,984 SRAM input pins, with ``scan_en`` held at 0 and the
registers of the two designs free rather than paired, so that a register
counts only through what it does at those pins. Its certificate is checked
independently. The run of the release build (``make signoff`` of
``signoff-08``) found no difference, and ``tools/README.rst`` (*Log
excerpts*) gives the verdict line. A run from a clean build of commit
``9979715`` (synthesis, floorplan, placement and the proof) took 2 minutes
13 seconds at 3 threads, 65 seconds of it in the proof, with the same
verdict.

=================================  ===================================  ========================
compared                           proved                               by
=================================  ===================================  ========================
final netlist, synthesized one     all 6,389 registers                  sign-off ``equiv``
final netlist, RTL                 all outputs, 5,452 of 6,389          sign-off ``rtl``
                                   registers
the 937 points, RTL                no, 64 random runs only              sign-off ``rtl``
placed netlist, RTL                all outputs and SRAM pins, against   ``make equivalence``
                                   the synthesis tool's reading
=================================  ===================================  ========================

What is not proved: the 937 registers against an independent reading of the
RTL. ``make equivalence`` covers their effect at the ports, but against the
synthesis tool's own reading and for the placed netlist, not the final one,
and the placed netlist is not compared with the synthesized netlist. The
ring slots are also covered at the filter's level by ``make fir-proof``
(``tests/README.rst``, *Filter proofs*), which proves the filter of release
1.2 equal to that of release 1.1 at its ports, and the samples that the ring
gives the sum equal to those of the shift register.
