Half-band length from the placed cell count
===========================================

The specification plans about 32,000 placed cells and accepts a half-band
length of 11, 15 or 19 taps with the same throughput. We placed the first
whole RTL (commit fe22545) at 15 taps, and the same RTL at 11 taps, with the
flow of that commit. The count is of placed standard cells after placement,
with scan flops, ties and repair buffers, and without ABC buffers, fill or
taps.

=======  ===============  ===========  ================  ==========
HB_TAPS  cells after      cells after  cell area (mm2)   utilisation
         global place     repair
=======  ===============  ===========  ================  ==========
15       47,523           53,339       1.025             64.5%
11       not recorded     45,424       0.886             59.4%
19       not run          about 65,000 not run           not run
=======  ===============  ===========  ================  ==========

The 19-tap figure is an estimate from the engines' own synthesis, which grows
by about 13,000 cells from 15 to 19 taps, and was not placed.

The engines dominate the count: the IHP library has no full-adder cell, so
every pre-add and constant multiply is built from two-input gates. At 11 taps
the block is still about 13,000 cells above the plan's estimate, and 11 is the
length nearest 32,000, so we set ``HB_TAPS = 11`` (``make package
HB_TAPS=11``). The floorplan must fit at this length; the outline is derived
from the area at RTL freeze.

Both runs were judged before post-placement timing repair, with ideal clocks;
their slack is recorded in the run table but did not enter the choice.
