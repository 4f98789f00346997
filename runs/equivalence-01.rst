equivalence-01: an index past the tap array
===========================================

After ``N_TAPS`` went from 16 to 12 (commit ``32f4ead``), the equivalence proof
of the placed netlist against the RTL, which had taken about a minute at 16
taps, ended after ten minutes without an answer::

  Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
  diagnosis: suspect: u_canceller.u_fir.mux_w_i[1][0]$_DFF_P_ (sg13g2_sdfrbpq_1) net at its data
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A second attempt with the resets named ran for 25 minutes and was stopped.

The suspects were the coefficient mux registers. At 12 taps the canceller
reads two taps a cycle in six groups, and the 3-bit group counter can also
name groups 6 and 7. The mux then indexed past the 12-entry tap array, which
the RTL reads as unknown, so the golden had free values where the netlist had
fixed ones. The tap array now covers every code of the counter, with zero taps
past the last group (commit ``b22186c``), and the proof passes again::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

========  ===========  ===========================
N_TAPS    RTL          result
========  ===========  ===========================
16        d2c608b      equivalent, about 1 minute
12        32f4ead      no answer in 10 and 25 minutes
12        b22186c      equivalent, about 2 minutes
========  ===========  ===========================

The testbench passed on both RTL versions: the unknown taps were never read
in a real sum.
