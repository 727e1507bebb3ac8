Tracker depth sizing
====================

TRACKER_DEPTH may be set from 24 to 36, and it is chosen so that the
placed standard-cell count, without taps and fill, comes nearest 50,000.
Synthesis counts miss the pin buffers and the repeaters that placement
adds, so the choice was made on trial placements of the same commit
(c651a4d), with the depth given as a parameter on the synthesis command
line.

=====  =================  ================  ============  ==============
Depth  Synthesized cells  Placed cells      Flops         Setup at SS
=====  =================  ================  ============  ==============
30     44,894             49,363            13,020        met (+70.1 ps)
31     45,572             50,400            13,328        met (+77.6 ps)
32     46,885             51,797            13,644        met (+76.7 ps)
=====  =================  ================  ============  ==============

Depth 31 lands 400 cells above 50,000, against 637 below at depth 30 and
1,797 above at depth 32, so the default was set to 31 (commit bf4bafe).
The in-flight bound then becomes 124 requests from the trackers, below the
pool's 128 lines. The bench's pool fill run was changed to expect that.

An earlier synthesis-only estimate (with the tracker path not yet fixed)
had suggested 33. It missed the period by 151 ps before repair, because
the entry index grows to 6 bits above 32 entries, and it was not pursued.

The clock tree and hold repair still add cells after placement. The count
at sign-off is given in the README.
