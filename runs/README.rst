Runs
====

Every run that decided something is listed here, failed ones too. Timing is
at the slow corner with the SDC's derates and uncertainty, with ideal clocks
before the tree. WNS is the worst setup slack of the mode (a positive figure
is the worst slack of the ``clk`` group). Hold, overflow and DRC count need a
clock tree and routing, which no run has reached yet.

=============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================
run            commit      stage reached   WNS func   TNS func   WNS    hold      over-  DRC           area (cells, macros, um2)
                                                                 shift            flow
=============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================
synth-01       d2c608b     synthesis       (+0.11)    --         --     --        --     --            48,787 cells, 1,642,000
place-01       d2c608b     placement       -0.847     -4.371     met    --        --     --            1,779,000 (54%)
place-02       e943c7d     placement       +0.324     0          met    --        --     --            1,761,513 (53%)
place-03       32f4ead     placement       +0.527     0          met    --        --     --            1,742,561 (54%)
place-04       b22186c     placement       +0.525     0          met    --        --     --            46,525 cells, 1,745,087 (54%)
=============  ==========  ==============  =========  =========  =====  ========  =====  ============  =====================================

The synthesis figure in parentheses is the synthesis tool's own estimate of
the layout, not a placed timing.

Records
-------

- ``place-01.rst``: scan ports timed against the wrong clock in func.
- ``place-03.rst``: twelve taps, and the outline derived again.
- ``function-02.rst``: the testbench on the RTL, and the faults it found.
- ``equivalence-01.rst``: the proof that ran out at 12 taps.
