place-03: twelve taps and the outline
=====================================

The first synthesis of the complete RTL at ``N_TAPS = 16`` gave 48,787 cells
(47,132 without buffers), and the RTL at the time of place-02 gave 46,747. The
requirements expect about 32,000. Twelve taps is the size in the allowed range
of 12 to 24 nearest to that, so ``N_TAPS`` was set to 12 (commit
``32f4ead``). The canceller reads ``ceil(N_TAPS / 8)`` taps a cycle, so its
multipliers stay the same from 12 to 16 taps and only the taps and the delay
line shrink:

========  ======  ====================  =====  ==========================
N_TAPS    cells   cells without         flops  cell area (um2)
                  buffers
========  ======  ====================  =====  ==========================
16        46,747  45,476                5,518  --
12        46,281  45,023                5,278  649,250
========  ======  ====================  =====  ==========================

``make die-size`` then gave a core of 2,056.32 x 1,572.48 um and a die of
2,065.92 x 1,587.60 um (1.301:1), at 52.05% with the scan flops and the
macros. Only ``DIE_AREA`` and ``CORE_AREA`` changed.

The placed design meets setup in both modes with ideal clocks::

  mode func, slow corner: WNS 0.000 ns, TNS 0.000 ns
  clk 0.527   pclk 7.172   asynchronous 3.334
  Design area 1742561 um^2 54% utilization.

========  =========  ===========  ===========
run       N_TAPS     clk slack    utilization
========  =========  ===========  ===========
place-02  16         +0.324 ns    53%
place-03  12         +0.527 ns    54%
========  =========  ===========  ===========

Hold, slew and clock skew were not measured: no clock tree is built yet.
