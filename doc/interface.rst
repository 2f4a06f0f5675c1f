Callanderine-LTM interface
==========================

This document gives what you see at the ports and registers of
``callanderine_ltm``, fully enough to verify the block from. The arithmetic
that turns input pixels into output pixels is in the specification
(Callanderine-LTM specification, section Arithmetic).

Ports
-----

================================  =====  ========  ==========  =======================================
port                              dir    width     clock       use
================================  =====  ========  ==========  =======================================
``clk``                           in     1                     core clock, 941 ps
``rst_n``                         in     1         ``clk``     core reset, active low, synchronous
``axil_clk``                      in     1                     AXI4-Lite clock, ``clk`` divided by two
``axil_rst_n``                    in     1         axil_clk    AXI4-Lite reset, active low, synchronous
``s_axis_tvalid``                 in     1         ``clk``     input pixel valid
``s_axis_tdata``                  in     16        ``clk``     luma in bits 11:0, bits 15:12 ignored
``s_axis_tuser``                  in     1         ``clk``     start of frame
``s_axis_tlast``                  in     1         ``clk``     end of line
``m_axis_tvalid``                 out    1         ``clk``     output pixel valid
``m_axis_tdata``                  out    16        ``clk``     luma in bits 11:0, bits 15:12 zero
``m_axis_tuser``                  out    1         ``clk``     start of frame
``m_axis_tlast``                  out    1         ``clk``     end of line
``s_axil_aw*``, ``s_axil_w*``,    in/    32        axil_clk    AXI4-Lite control slave, 12-bit
``s_axil_b*``, ``s_axil_ar*``,    out    data                  address
``s_axil_r*``
``scan_en``                       in     1                     scan shift enable, 0 in function
``scan_in``                       in     32                    scan chain inputs
``scan_out``                      out    32                    scan chain outputs, 0 until stitched
================================  =====  ========  ==========  =======================================

There is no TREADY. The block always accepts what arrives and always sends
what it produces. When ``m_axis_tvalid`` is 0, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are 0.

Pixel input
-----------

The block is idle after reset. The first pixel with ``s_axis_tuser`` = 1
that arrives while it is idle starts a frame, provided HEIGHT holds a legal
height (a multiple of 8, at least 16). Call the clock edge at which that pixel
is sampled ``E0``. Input pixel ``(x, y)`` of the frame, for ``x`` in 0 to 511 and
``y`` in 0 to ``H - 1``, is expected at edge ``E0 + 1024 y + 2 x``. TLAST is
expected with pixel 511 of each line, and with no other. A frame ends, and
the block is idle again, at edge ``E0 + 1024 (H + 29) + 256``, which is the
first edge at which a new TUSER pixel starts a frame.

While a frame is in flight, each deviation has one outcome, and each sets a
sticky bit in STATUS:

============================================  ===========================================  ===============
what arrives                                  outcome                                      status bit
============================================  ===========================================  ===============
no valid pixel at an expected edge            the pixel is taken as 0                      MISSING_PIXEL
a valid pixel at an edge that expects none    ignored (so is its TUSER and TLAST)          EXTRA_PIXEL
TLAST missing at pixel 511, or present at     none, the data is used                       TLAST_ERROR
an expected pixel other than 511
TUSER with an expected pixel other than       the pixel is used as data, the TUSER is      TUSER_ERROR
(0, 0)                                        ignored
============================================  ===========================================  ===============

A missing pixel 511 sets MISSING_PIXEL alone, not TLAST_ERROR. An extra pixel
sets EXTRA_PIXEL whatever its TLAST holds, and with TUSER also TUSER_ERROR.
Each status bit is set two edges after the edge that samples its cause.

An edge after the last input line and before the frame ends expects no pixel,
so a pixel arriving in the flush sets EXTRA_PIXEL, and with TUSER also
TUSER_ERROR. A TUSER pixel that arrives while idle with an illegal HEIGHT
starts nothing and sets HEIGHT_ERROR. Pixels without TUSER while idle are
ignored and set nothing.

Pixel output
------------

Output pixel ``(x, y)`` is presented so that the next stage samples it at edge
``E0 + LATENCY + 1024 y + 2 x``, where ``LATENCY`` is a constant given in the
specification (section Latency). ``m_axis_tuser`` is 1 with pixel ``(0, 0)`` and
``m_axis_tlast`` with pixel 511 of every line. Between two output pixels of a
line, ``m_axis_tvalid`` is 0 for one cycle.

A frame runs with the curves when, at its TUSER, CTRL.ENABLE is 1, CTRL.CURVE_UPDATE
is 0 and STATUS.CURVES_INVALID is 0. Otherwise it runs in bypass and the output
equals the input. If ENABLE was 1 and the frame runs in bypass, CURVE_BYPASS is
set. ENABLE, HEIGHT and the readiness of the curves are the values that the
registers hold before the TUSER edge. A register write judged at the same
edge, or later, acts on the next frame.

Registers
---------

The AXI4-Lite address is a byte address. Bits 1:0 are ignored, and every
register is 32 bits wide. Bits that the table does not name read 0 and ignore
writes. WSTRB selects the bytes written in CTRL, HEIGHT and STATUS. A CURVE
register is always written whole, whatever WSTRB holds.

=============  ================  ======  ========  ===========================================
address        name              access  reset     contents
=============  ================  ======  ========  ===========================================
0x000          CTRL              RW      0x2       bit 0 ENABLE, bit 1 CURVE_UPDATE
0x004          HEIGHT            RW      0x010     bits 11:0 frame height in lines
0x008          STATUS            RW1C    0x0       sticky bits 7:0 and 10, read-only bits 9:8
0x00C          FRAME_COUNT       RO      0x0       bits 15:0 frames ended normally, modulo 65,536
0x100-0x1FC    CURVE[c][s]       RW      none      curve ``c``, segment ``s`` at ``0x100 + 32c + 4s``:
                                                   bits 11:0 offset, bits 23:16 slope
=============  ================  ======  ========  ===========================================

STATUS bits:

====  ===============  =======================================================
bit   name             set when
====  ===============  =======================================================
0     MISSING_PIXEL    an expected input pixel did not arrive
1     TLAST_ERROR      TLAST was missing or misplaced
2     TUSER_ERROR      TUSER arrived while a frame was in flight
3     EXTRA_PIXEL      a pixel arrived at an edge that expected none
4     HEIGHT_ERROR     a TUSER pixel found an illegal HEIGHT
5     CURVE_BYPASS     a frame with ENABLE = 1 ran in bypass because the
                       curves were not ready
6     CURVE_REFUSED    a curve write was refused
7     FRAME_DONE       a frame ended normally
8     BUSY             (read only) a frame is in flight
9     CURVES_INVALID   (read only) a curve write was refused since the last
                       CTRL write that set CURVE_UPDATE while idle
10    FRAME_ERROR      a frame that ended normally had a stream error
====  ===============  =======================================================

Writing 1 to a sticky bit clears it. A write of 1 judged at edge ``j`` clears
a bit of 0 to 5 whose cause was sampled at ``j - 1`` or earlier, and never one
whose cause was sampled at ``j`` or later. A STATUS read accepted at the same
edge ``j`` returns 0 in each of bits 0 to 5 that the write clears, and a cause
sampled at ``j`` or later shows from a later read on. FRAME_DONE and
FRAME_ERROR follow their own rules (sections Frame completion and Frame
errors).

Frame completion
~~~~~~~~~~~~~~~~

FRAME_DONE and FRAME_COUNT tell you that frames have finished without catching
BUSY as it falls. Release 1.2 adds them to both speed grades. In releases 1.0
and 1.1, bit 7 of STATUS reads 0 and 0x00C is outside the map.

A frame ends normally when it reaches its end edge ``E_end = E0 + 1024 (H +
29) + 256``. ``rst_n`` cuts a frame short when its first clearing edge ``R + 2``
comes before ``E_end``. A frame whose ``E_end`` is ``R + 2`` or earlier ends
normally, and the reset then clears FRAME_DONE and FRAME_COUNT at ``R + 2``.
Every frame that ends normally sets FRAME_DONE and
adds one to FRAME_COUNT, and a read that samples STATUS or FRAME_COUNT at
``E_end`` or later sees the frame. A read that samples before ``E_end`` does not.

A write of 1 to FRAME_DONE that is judged at or before a frame's ``E_end`` never
clears that frame's FRAME_DONE, and one judged after ``E_end`` does. So a clear
that races the end of a frame can leave FRAME_DONE set, but never loses a
frame. ``E_end - E0`` is even, so ``E_end`` can fall on either phase of
``axil_clk``, and both rules hold on either phase.

FRAME_COUNT counts modulo 65,536 and bits 31:16 read 0. A write to FRAME_COUNT
is answered OKAY, whatever WSTRB holds, and changes nothing. Only ``rst_n``
clears FRAME_DONE and FRAME_COUNT. A frame that ``rst_n`` cuts short neither
sets FRAME_DONE nor counts.

Frame errors
~~~~~~~~~~~~

FRAME_ERROR tells you, in the same read that shows FRAME_DONE, whether the
frame that just ended had a stream error, so that you need not clear bits 0
to 3 between frames. ECO 2 of the compact derivative adds it. ECO 2 is not
released, so in every released layout bit 10 reads 0 and ignores writes.

A frame sets FRAME_ERROR when it ends normally, at the edge at which it sets
FRAME_DONE, if a cause of MISSING_PIXEL, TLAST_ERROR, TUSER_ERROR or
EXTRA_PIXEL was sampled at any edge ``t`` with ``E0 <= t <= E_end - 1``. A TLAST
with pixel (0, 0) at ``E0`` therefore counts, and so does a pixel at the last
edges of the flush, although its EXTRA_PIXEL is set only after ``E_end``. Any
read that samples STATUS at ``E_end`` or later sees FRAME_ERROR together with
the frame's FRAME_DONE, on either phase of ``axil_clk``.

These set nothing:

- a frame that ``rst_n`` cuts short, since it never reaches ``E_end``
- bits 0 to 3 that an earlier frame set and that were not cleared
- a cause sampled before ``E0`` or at ``E_end`` or later
- HEIGHT_ERROR, since no frame starts

FRAME_ERROR is sticky. You clear it by writing 1 to bit 10 with WSTRB bit 1
set, since the bit is in byte 1. A write with WSTRB bit 0 alone leaves it as
it is. It follows the clear rule of FRAME_DONE: a clear judged at or before a
frame's ``E_end`` never clears the FRAME_ERROR that this frame sets, and one
judged after ``E_end`` does. A frame that ends without a stream error sets
nothing and holds off no clear, so a clear judged near its end clears a
FRAME_ERROR left by an earlier frame. If the bit is set in the same cycle as
it is cleared, it stays set. Only ``rst_n`` clears it among the resets, as for
FRAME_DONE.

FRAME_DONE and FRAME_COUNT do not change: a frame with errors still sets
FRAME_DONE and counts.

Curve writes
~~~~~~~~~~~~

A write to a CURVE register is accepted (BRESP OKAY) only while no frame is in
flight. While a frame is in flight it is refused with BRESP SLVERR, the table
is not changed, and CURVE_REFUSED and CURVES_INVALID are set. A write to CTRL
that writes CURVE_UPDATE as 1 (with WSTRB bit 0 set) while no frame is in
flight clears CURVES_INVALID.

A frame is in flight at an edge ``t`` when ``E0 < t < E0 + 1024 (H + 29) + 256``
for the frame's ``E0`` and ``H``, and an ``rst_n`` has not ended it. An ``rst_n``
ends the frame at its first clearing edge ``R + 2``, so the frame is still in
flight at ``R + 2``. A write is
judged at the ``axil_clk`` edge at which both its address and its data have
been accepted, and it is refused if a frame is in flight at that edge. So a
write judged at the edge of a frame's TUSER is accepted, and the frame uses
the new value, and so is a write judged at the edge at which the frame ends.
STATUS.BUSY reads 1 exactly while a frame is in flight.

To update the curves, set CURVE_UPDATE, write the 64 segments while the block
is idle, then clear CURVE_UPDATE. A frame whose TUSER arrives while
CURVE_UPDATE is set runs in bypass, so no frame runs on a half-written set. If
any write of the update was refused, CURVES_INVALID stays set and frames run
in bypass until you set CURVE_UPDATE again while idle and rewrite the set.

Reads of CURVE registers always return the table with OKAY.

Other accesses
~~~~~~~~~~~~~~

An address outside the map returns DECERR (``2'b11``) and read data 0, and a
write there changes nothing.

AXI4-Lite handshakes
--------------------

The slave takes one transaction at a time. AWREADY, WREADY and ARREADY are
registered, and all three are 1 while the slave is idle. The address and the
data of a write may be accepted in the same cycle or in either order; the
write is judged at the edge at which the second of them is accepted, and
BVALID rises in the cycle after that edge and stays 1 until BREADY. A read
samples its register at the edge after its address is accepted, and RVALID
rises in the cycle after that and stays 1 until RREADY. While a transaction
is open, the READY outputs of the other channels are 0, except that the
channel that completes a write accepted together with a read stays ready
until it takes its transfer. If a read address is
accepted at the same edge as the address or the data of a write, the write is
served first: the read samples its register only after the write has been
judged, so it returns the written value, and BVALID comes before RVALID.

Resets
------

Both resets are synchronous to their own clock. Each domain samples its reset
through two flops. Let ``R`` be the first edge at which ``rst_n`` is sampled 0,
and ``F`` the first later edge at which it is sampled 1. The core registers
are cleared at edges ``R + 2`` to ``F + 1``. A read that samples at edge ``s``
returns the registers as they stand after edge ``s - 1``, so a read that
samples at ``R + 2`` sees them before the clear. ``m_axis_tvalid`` falls right
after edge ``R + 1`` and stays 0 at least until edge ``F + 1``, so the next
stage samples it 0 from edge ``R + 2`` on. The first edge at which the core takes
input again is ``F + 2``: a TUSER pixel sampled at ``F + 2`` starts a frame, and
one sampled at ``F + 1`` is ignored. ``axil_rst_n`` acts the same way on
``axil_clk`` edges, with the slave's READY and VALID outputs in place of
``m_axis_tvalid``.


=================  ==================================================  ==================================
reset              clears                                              keeps
=================  ==================================================  ==================================
``rst_n`` alone    the frame in flight, the pixel pipeline, the        CTRL, HEIGHT, CURVE_REFUSED,
                   memory controllers, STATUS bits 0 to 5, FRAME_DONE  CURVES_INVALID, the curve tables
                   and BUSY, FRAME_COUNT.
                   ``m_axis_tvalid`` is 0 during reset. Input is
                   ignored until a TUSER pixel arrives after reset.
``axil_rst_n``     the AXI4-Lite slave (an open transaction is         the curve tables, the frame in
alone              dropped with no response), CTRL, HEIGHT,            flight (which runs on the settings
                   CURVE_REFUSED and CURVES_INVALID. All READY and     sampled at its TUSER), STATUS
                   VALID outputs of the slave are 0 during reset.      bits 0 to 5, FRAME_DONE and BUSY,
                                                                       FRAME_COUNT
=================  ==================================================  ==================================

Both clocks must run while either reset is asserted.
