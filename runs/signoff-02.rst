signoff-02: the whole sign-off run of the routed layout
=======================================================

After the SRAMs were moved onto ungated clock leaves and slew was repaired with
a margin (commit ``0db0dad``), the flow was rebuilt from synthesis to the ECO
stage and ``signoff run signoff/pcec.toml`` ran whole on the final DEF and GDS
(58 minutes, most of it the kit's DRC deck with its extra rules).

Every check that ran passed. Its verdict was still FAIL, for two reasons of
bookkeeping: the pending list at the start of the run held rows for checks
that now pass (sign-off asks for such rows to be removed, and they are), and
``record`` found no ``runs/signoff.csv`` yet::

  PASS  slack        36 of 36 items passed, 183 s
  PASS  electrical   19 of 19 items passed, 173 s
  PASS  clocks       16 of 16 items passed, 327 s
  PASS  routing      6 of 6 items passed, 836 s
  FAIL  drc          3 of 4 items passed, 3474 s
          fail pending/*: nothing fails under the pending row pcec:drc: remove the row
  OPEN  record       0 of 1 items passed, 0 s

=======================  ====================  ==================
figure                   limit                 signoff-02
=======================  ====================  ==================
setup slack, func slow   0                     +0.327 ns
setup slack, shift slow  0                     +18.447 ns
hold slack, worst        0                     +0.079 ns (fast)
clock skew               0.6 ns                0.250 ns
clock latency            2.7 ns                1.857 ns
clock-pin slew, typical  150 ps                65 ps
port skew                --                    0.119 ns
IR drop                  3% (36 mV)            0.045% (0.54 mV)
power, workload          --                    20.1 mW
DRC, router markers      0                     0 and 0
lines, branches covered  90%                   97.3%, 96.0%
mutants caught           85%, 70%              86.7%, 85.0%
cells                    64,000 planned        47,956 synthesized, 57,253 placed
utilization              --                    54.7%
=======================  ====================  ==================

Gate-level simulation passed every bench run on the synthesized and the final
netlist from three random starts and from all ones. LVS treats the SRAMs as
black boxes (the kit's macros). The rtl check proved all but 508 of 18,396
compare points, which rest on 20,000 random cycles (the frequency-tracking
products). The IR-drop feeds are the 200 um TopMetal2 crossings of
``doc/integration.rst``.

Not covered by this run: the design review findings S1, S5 and F6, which are
functional gaps of the design and stay open in ``signoff/pending``, and the
hand-off LEF, Liberty and SPEF views, which are not built.
