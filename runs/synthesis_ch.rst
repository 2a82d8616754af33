.. ==========================================================================
.. synthesis_ch.rst : first synthesis and the choice of CH
.. ==========================================================================

==========================================
Run record: first synthesis and CH
==========================================

The first flat synthesis of the full design used the flow's own script
(``flow/synth.tcl``: read_slang, flops with a scan twin only, LVT first with
RVT and SLVT, ABC's speed script at 943 ps). It was run at CH = 4, the
planned value, and again at CH = 3 with the same script and a parameter
override, on the RTL of commit e06173f. Yosys's own statistics give the
following figures.

=====================  ===========  ===========
Item                   CH = 4       CH = 3
=====================  ===========  ===========
Cells                  79,617       66,127
Flops                  12,510       9,769
Clock gates            177          146
Cell area (um2)        10,270       8,286
Run time               343 s        256 s
=====================  ===========  ===========

Both counts lie above the planned 50,000 cells. CH = 3 lies nearer, so it
is built, as the requirements ask. Most of the difference to the plan comes
from state held in flops: 297 weight bytes and the channel settings at
CH = 3, the tap windows (3 rows by 2 x dilation columns of 8*CH bits in each
layer), the captured buffer words and the write data of every bank. The
design was neither padded nor cut to reach the estimate.

At CH = 3 the bench gives a pixel interval of 9 cycles and a quad latency of
50 cycles on this RTL, both within their limits.
