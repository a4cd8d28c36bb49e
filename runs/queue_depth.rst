Cell count against QUEUE_DEPTH
==============================

The conflict queues set most of the area, so the depth is chosen from the cell count.
The RTL of the first placement was synthesized as committed (depth 8) and once more
from a scratch copy with ``QUEUE_DEPTH`` set to 4 in ``kdt_pkg``, with the flow's
synthesis settings unchanged.

=============  =======================  ====================  =======================
QUEUE_DEPTH    synthesized std cells    area um2 (with SRAMs)  placed std cells
=============  =======================  ====================  =======================
4              50,033                   11,678                not placed
8              61,570                   13,219                58,247
=============  =======================  ====================  =======================

One step of depth costs about 2,880 synthesized cells (385 um2). At depth 8, placement
ended with 5% fewer cells than synthesis, because the placer removes the buffers that
ABC inserts and repair adds fewer. On that ratio, depth 5 places about 49,600 cells and
depth 6 about 52,500, so depth 5 is the one nearest 50,000 placed cells. The clock tree
and hold repair add several thousand cells after placement (3,259 hold buffers in the
first tree run), which this figure leaves out.

Depth 4 was not placed, so its placed count is an estimate.
