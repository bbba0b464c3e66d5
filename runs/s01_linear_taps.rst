.. ===========================================================================
.. s01_linear_taps.rst    First synthesis and the choice of LINEAR_TAPS
.. ===========================================================================

===============================================
Run S01: First Synthesis and the Choice of T
===============================================

The whole block was synthesized at the slow corner with the constraints of
func mode, once at the plan's LINEAR_TAPS = 32 and once at 24, from the RTL of
commit 0a93c29 (the T = 24 run with only the parameter's default changed).
The table gives the synthesis figures.

=====================  ==========  ==========
Figure                 T = 32      T = 24
=====================  ==========  ==========
Cells                  76,496      75,715
Flops                  12,698      12,589
Inverters              16,086      15,918
Cell area (um2)        10,813      10,720
SLVT share             18.7%       17.3%
Macros                 9           9
=====================  ==========  ==========

LINEAR_TAPS changes only the tap line, the LMS extension words and the
solver's loop bounds, so the count moves by 1% over the accepted range. The
rest of the block (four lanes, basis generator, LMS, Gram engine and solver)
does not depend on T. T = 24 comes nearest to the estimate of 50,000 placed
cells and is taken as the block's value. S becomes 10 cycles (106 MS/s), and
a retrain at D = 255 takes (255 + 253 + 6,400) x 10 = 69,080 cycles.

The count is about 50% over the estimate. The training path alone maps to
about 40,500 cells against a plan of 15,000 to 20,000: the solver's complex
MAC is built from sixteen 17 x 17 partial-product multipliers, and the Gram
engine keeps full 128-bit words. Three-multiplier complex products and a
narrower Gram word are the open options to reduce it. The design is not
padded or cut to meet the estimate.
