=================
Integration notes
=================

The hint mapper is a flat hard macro that sits between the decoder's side
information output and the encoder's hint input. Records enter on the west
edge and hints leave on the east edge. The long north and south edges abut the
reconstruction store and motion search and carry no pins.

Clocks
======

``s_axi_aclk`` must be ``clk`` divided by two, with rising edges aligned at the
block's ports. Paths between the two clocks are timed as synchronous and have
no synchronizer. The SDC allows 20 ps of skew between the two clock ports in
either direction (added to the uncertainty between the clocks for setup and
hold), so the chip's clock tree must deliver the two ports within 20 ps of each
other at every corner. A larger skew needs the block's timing to be run again.

The two trees inside the block are balanced to one insertion delay. The
block's Liberty view gives the latency that the chip must allow for.

Resets
======

Both resets are asynchronous at the ports and are synchronized inside the
block. ``rst_n`` must be held low for at least 4 ``clk`` cycles and
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles, with the clocks
running. Either can be asserted alone. An AXI reset leaves the core running on
its active setting, and a core reset leaves the staging registers as they are.

Records
=======

Records must arrive in the picture-raster order of source CTUs. A tiled HEVC or
AV1 stream, whose CTUs are coded tile by tile, must be reordered before the
block. Blocks of 128 samples are sent as 64x64 pieces, and blocks smaller than
8x8 as their 8x8 unit. Every picture starts with a record that has ``sop`` set.

The commit check refuses settings whose footprint span does not fit the ring.
At 4096 samples wide this leaves only some scales for 64-row CTUs, and 1:1
and 2:1 at phase 0 for 128-row superblocks. The plan lists the supported
settings.

Test
====

``test_mode`` bypasses both reset synchronizers and must be low in functional
use, as must ``scan_en``. Scan shift runs at 100 MHz on every clock port, with
sixteen chains from ``scan_in`` to ``scan_out``.
