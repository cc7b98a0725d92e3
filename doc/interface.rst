=======================================
Quilotoa-HMP hint mapper: interface
=======================================

This is what the block shows at its ports and registers. The arithmetic
behind the hint records is in the plan (Quilotoa-HMP hint mapper: the plan).

Ports
=====

============================ ====== ====== ============== ==============================
port                         dir    width  clock          use
============================ ====== ====== ============== ==============================
``clk``                      in     1                     core clock, 943 ps
``rst_n``                    in     1      async          core reset, active low
``s_axi_aclk``               in     1                     ``clk`` divided by two, rising
                                                          edges aligned
``s_axi_aresetn``            in     1      async          AXI4-Lite reset, active low
``rec_valid``                in     1      ``clk``        block record offered
``rec_ready``                out    1      ``clk``        block record taken
``rec_data``                 in     128    ``clk``        block record
``hint_valid``               out    1      ``clk``        hint record offered
``hint_ready``               in     1      ``clk``        hint record taken
``hint_data``                out    256    ``clk``        hint record
``s_axi_aw*``, ``s_axi_w*``  in/out        ``s_axi_aclk`` AXI4-Lite write, 12-bit
``s_axi_b*``                                              address, 32-bit data
``s_axi_ar*``, ``s_axi_r*``  in/out        ``s_axi_aclk`` AXI4-Lite read
``scan_en``                  in     1                     scan shift enable
``test_mode``                in     1                     test mode: reset synchronizers
                                                          bypassed
``scan_in``                  in     16                    scan chain inputs
``scan_out``                 out    16                    scan chain outputs
============================ ====== ====== ============== ==============================

``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored. In functional
use ``scan_en`` and ``test_mode`` are held low.

Streams
-------

Both streams follow the usual valid/ready rules: a transfer happens on a rising
``clk`` edge where valid and ready are both high, and a source holds its data
and valid until the transfer. ``rec_ready`` may depend on ``rec_valid``'s
record (records back up behind a ``sop`` record that waits for its picture to
start). ``hint_valid`` never depends on
``hint_ready``. While ``rst_n`` or its synchronizer holds the core in reset,
``rec_ready`` and ``hint_valid`` are low, and a hint that was offered is lost.

AXI4-Lite
---------

The slave holds one write and one read. It accepts AW and W independently, in
either order or together, and writes when it holds both. The response (B)
follows the write. A new AW or W is accepted only after the B handshake. A
read (AR) is answered on R after one or more cycles, and the next AR is
accepted after the R handshake.

=========================================== =======================================
case                                        outcome
=========================================== =======================================
AW before W, W before AW, both together     the same write
write and read of one register, AR          the read returns the value before the
accepted in the cycle that the write lands  write
write to ``CTRL``                           B is sent after the command has been
                                            carried out in the core
write to ``CTRL`` while the core is in      no command, BRESP = SLVERR (2)
reset
read of a core register (``STATUS`` and     RDATA 0, RRESP = SLVERR
later) while the core is in reset
``rst_n`` asserted while a command is       command abandoned, BRESP = SLVERR
carried out
an address that no register has             write ignored, read returns 0, OKAY
``WSTRB``                                   each byte lane of a staging register
                                            is written only if its strobe is set;
                                            ``CTRL`` acts if byte 0 is strobed
=========================================== =======================================

A write lands on the ``s_axi_aclk`` edge after the later of its AW and W
handshakes, and BVALID rises on that same edge. An AR taken on that edge
returns the old value. The slave sees the core's reset through one sampling
flop, so the window in which CTRL writes and core register reads answer
SLVERR starts and ends up to one ``s_axi_aclk`` cycle after the core's own
reset. A CTRL write outside core reset without byte 0 strobed, or with no
command bit set, answers OKAY and sends no command. A write to a read-only
register is ignored and answers OKAY.

While ``s_axi_aresetn`` or its synchronizer holds the bus logic in reset,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low.

Registers
=========

Staging registers live on ``s_axi_aclk`` and are cleared by ``s_axi_aresetn``.
Core registers live on ``clk`` and are cleared by ``rst_n``. Reserved bits read
as zero and ignore writes.

======== ================== ======= ============ =========================================
offset   name               kind    reset        fields
======== ================== ======= ============ =========================================
0x000    ``ID``             RO      0x484D5041   block identity ("HMPA")
0x004    ``CTRL``           WO      0            [0] COMMIT, [1] CLEAR, [2] NODE_READ;
                                                 reads 0
0x008    ``STATUS``         core    0x2          [0] GEOMETRY_PENDING, [1] IDLE,
                                                 [2] NODE_VALID
0x00C    ``ERROR``          core    0            [0] COMMIT_REFUSED, [1] RECORD,
                                                 [2] SHORT_PICTURE
0x010    ``SRC_SIZE``       stage   see          [9:0] ``W`` (240), [25:16] ``H`` (135)
0x014    ``SRC_FORMAT``     stage   2            [1:0] CTU size: 0 16, 1 32, 2 64, 3 128
0x018    ``SCALE``          stage   512          [9:0] ``step``
0x01C    ``PHASE``          stage   0            [10:0] ``phase_x``, [26:16] ``phase_y``
0x020    ``TGT_SIZE``       stage   see          [6:0] ``tw`` (15), [22:16] ``th`` (9)
0x024    ``THRESH0``        stage   see          [13:0] ``lo[0]`` (256), [27:14] ``hi[0]``
                                                 (4096), [31:28] reserved
0x028    ``THRESH1``        stage   see          as ``THRESH0``, for depth 1
0x02C    ``THRESH2``        stage   see          as ``THRESH0``, for depth 2
0x030    ``NODE_SEL``       stage   0            [6:0] node number, [8] bank
0x034    ``NODE_DATA_LO``   core    0            bits 31:0 of the node word read
0x038    ``NODE_DATA_HI``   core    0            bits 63:32
0x040    ``REC_COUNT``      core    0            records taken at the port, modulo 2^32
0x044    ``HINT_COUNT``     core    0            hints sent, modulo 2^32
0x048    ``CTU_COUNT``      core    0            target CTUs that have taken their
                                                 thresholds, modulo 2^32
======== ================== ======= ============ =========================================

The slave decodes address bits 11:2 and ignores bits 1:0. A read returns a
core register as it stands at the ``s_axi_aclk`` edge that accepts its AR. A
counter shows an event from the third ``clk`` edge after it at the latest.

``STATUS.GEOMETRY_PENDING`` falls one ``clk`` edge after the handshake of a
``sop`` record that takes the pending geometry. A commit accepted in the
cycle of that ``sop`` handshake stays pending for the next picture.

Commands
--------

A write to ``CTRL`` with bit 0 (COMMIT) runs the commit check on the staging
registers. An accepted setting clears ``ERROR.COMMIT_REFUSED``, makes the
thresholds active for every CTU that takes its thresholds after the command,
and sets ``STATUS.GEOMETRY_PENDING``, with the geometry pending for the next
picture. A refused one sets ``ERROR.COMMIT_REFUSED`` and changes nothing else.
A CTU that takes its thresholds between the ``CTRL`` write's landing and its
B may take either setting.
Bit 1 (CLEAR) clears ``ERROR`` and the three counters. Bit 2 (NODE_READ) reads
the node word that ``NODE_SEL`` names into ``NODE_DATA_LO`` and ``_HI`` and
sets ``STATUS.NODE_VALID``. Bits set together act in the order CLEAR, COMMIT,
NODE_READ. The B response of the write follows the last of them.
``STATUS.NODE_VALID`` clears when a NODE_READ starts, and CLEAR leaves it.
Node numbers 85 to 127 read an undefined word.
A counter event or an error in the same cycle as CLEAR is kept (the counter
reads 1 afterwards). ``ERROR.RECORD`` is set when the ingest decodes the
record, which can be any number of cycles after its handshake while the
ingest waits, and ``SHORT_PICTURE`` when the short picture's last buffer,
which the next ``sop`` record closes, has been written.

Each picture gets the geometry that is pending when its ``sop`` record is
taken at the port (``rec_valid`` and ``rec_ready`` high on one edge), and
keeps the geometry of the picture before it when none is pending. A ``sop``
record that waits behind another (for instance after a one-record picture)
likewise gets the geometry that is pending when it is taken. The ingest takes
a ``sop`` record while the previous picture may still be in the scheduler,
and the picture and its geometry start only when the previous picture's
buffers are written and the scheduler has finished every target CTU of the
previous picture (the plan, section Pictures). A commit accepted while a
geometry is pending replaces it, so the host commits the next picture's
geometry once ``GEOMETRY_PENDING`` has fallen, and need not wait for that
picture to start. A ``sop`` record taken between a COMMIT's ``CTRL`` write
landing and its B may take either the older or the newer geometry.

``STATUS.IDLE`` is high when no record is held, both combining buffers are
written, and every target CTU of the picture has left as a hint.

The active setting after ``rst_n`` equals the staging registers' reset values.

Resets and first accesses
-------------------------

=============================== =================================================
case                            outcome
=============================== =================================================
``rst_n`` alone                 core cleared, staging registers kept, AXI
                                accesses to staging registers go on
``s_axi_aresetn`` alone         staging registers and bus logic cleared; the
                                core keeps running on its active setting, and
                                hints of the running picture are unchanged
``s_axi_aresetn`` while a       the command still runs to its end in the core,
command is carried out          on the setting that was staged when its
                                ``CTRL`` write landed, although the staging
                                registers now read their reset values. Its B
                                is lost, and a ``CTRL`` write after the reset
                                is held until the command has finished.
both together                   everything cleared
record offered in the first     held until the core's synchronizer releases
cycle after ``rst_n`` rises     (two ``clk`` edges), then taken on the fourth
                                rising ``clk`` edge after ``rst_n`` rises
AXI access in the first cycle   held until the bus synchronizer releases (two
after ``s_axi_aresetn`` rises   ``s_axi_aclk`` edges), then served
=============================== =================================================
