006 Density limits at the channel mouths
========================================

From run 005 we limited placement density to 55% over the last 200 um of
each channel and to 50% over a 150 um band east of the column, spread the
split buffers over 16 um columns, and gave the channels more of Metal3 and
Metal5 with region adjustments at global route.

The mouths emptied, but the cells only moved deeper into the channels, by our
own count on the tree database:

=====================================  ========  ========
Cell density                           Run 005   Run 006
=====================================  ========  ========
Channel B, 206 to 594 um               65%       87%
Channel B, last 200 um                 74%       43%
East of channel B's mouth              94%       52%
Channel A, last 200 um                 71%       44%
Nets across x = 750 um, channel A      357       304
Nets across x = 750 um, channel B      435       397
=====================================  ========  ========

Channel B's mouth is 17 gcells high, and with the run's layer adjustments
each gcell holds 20 to 22 routes across it, so about 360 in all: under the
397 nets that still cross. Most of those are not channel B's own: 71 are
unnamed logic nets and 62 resizer nets, with correlator template bits and
survivor tails among them, because the placer fills the channel with other
units' logic.

The probe of global routing (five overflow rounds) got worse, 1,405 against
689. The region adjustments misbehaved: Metal3's capacity fell from 166,268
to 156,000 and Metal5's rose to 4,794,601, so they are taken out.

Setup after the tree fell to -1.45 ns (TNS -24.1, 1,315 hold buffers), led by
the builder's energy accumulation, 30 cells deep (6-bit squares and a 15-bit
sum in one cycle), which the wider placement stretched by 1.4 ns.

The next run holds both channels, outside their far ends, to 50% so that
other units' logic stays out, keeps more of Metal3 and Metal5 everywhere
(adjustments 0.25 and 0.1, Metal2 0.5), and registers the builder's square
sum before the accumulation (RTL).
