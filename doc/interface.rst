Rawang-RPC interface
====================

This page gives what is seen at the ports and registers of ``rawang_rpc``, fully
enough to verify the block from. Formulas for the results are in :doc:`spec`.

Ports
-----

=============  ====  ======  =========  ===================================================
port           dir   bits    clock      function
=============  ====  ======  =========  ===================================================
clk            in    1                  core clock, 120 MHz
cfg_clk        in    1                  AXI4-Lite clock, clk divided by two outside
rst_n          in    1       async      core reset, active low
cfg_rst_n      in    1       async      AXI4-Lite reset, active low
pt_tvalid      in    1       clk        point stream
pt_tready      out   1       clk
pt_tdata       in    64      clk        {tag[15:0], sample[23:0], line[23:0]}
pt_tlast       in    1       clk        last point of the current tile
tl_tvalid      in    1       clk        tile stream
tl_tready      out   1       clk
tl_tdata       in    32      clk        header word or two posts
tl_tlast       in    1       clk        last beat of a tile
rs_tvalid      out   1       clk        result stream
rs_tready      in    1       clk
rs_tdata       out   64      clk        {tag[15:0], y[23:0], x[23:0]}
rs_tuser       out   4       clk        status: {void_post, clamped, range_sat, norm_sat}
cfg_aw*        in    12+1    cfg_clk    cfg_awaddr, cfg_awvalid; cfg_awready out
cfg_w*         in    32+4+1  cfg_clk    cfg_wdata, cfg_wstrb, cfg_wvalid; cfg_wready out
cfg_b*         out   2+1     cfg_clk    cfg_bresp, cfg_bvalid; cfg_bready in
cfg_ar*        in    12+1    cfg_clk    cfg_araddr, cfg_arvalid; cfg_arready out
cfg_r*         out   32+2+1  cfg_clk    cfg_rdata, cfg_rresp, cfg_rvalid; cfg_rready in
scan_en        in    1       static     scan shift enable, 0 in func
scan_mode      in    1       static     test mode, 0 in func
scan_in        in    8       clk        scan chain inputs
scan_out       out   8       clk        scan chain outputs
=============  ====  ======  =========  ===================================================

The streams follow AXI4-Stream: a transfer happens on a rising edge of ``clk`` with
VALID and READY both high, and VALID and the payload stay until the transfer. The
block's own READY signals may rise and fall at any cycle. ``rs_tvalid`` and its payload
are held until ``rs_tready``. The AXI4-Lite port follows AXI4-Lite with one access at
a time.

Point stream
------------

``pt_tready`` is high only when all of these hold: the core is out of reset,
CTRL.RUN is 1, a current tile exists, the current tile's header names the active set
CTRL.SET, and the block has room for the point. A point accepted on the port takes the
current tile's slot and the active set, and keeps both until its result enters the
result FIFO. A result enters the FIFO after its point's fourth job, and at the latest
when it is transferred on the result port. A write, a read of USE or a tile load in
between may find the point still using its set and slot, or not. A point with
``pt_tlast`` high is the last point of the current tile. After its transfer the tile is
no longer current. If a completed tile is pending it becomes current for the next point,
and otherwise points wait until the next tile completes.

Results leave in the order their points were accepted. A line or sample outside the
image, or a ground position outside the tile, still gives a result, with its status
bits set.

Tile stream
-----------

A tile is 2,051 beats: three header words followed by 2,048 post words, with
``tl_tlast`` on the last beat and on no other.

======  ==============================================================================
beat    content
======  ==============================================================================
0       bit 31: SET (the coefficient set the tile is made for); bits 23:0: ROW_OFF
1       bits 23:0: COL_OFF
2       bits 15:0: ROW_SCALE; bits 31:16: COL_SCALE
3+k     post word k, k = 0..2047: row R = k / 32, column 2 (k mod 32) in bits 15:0
        and column 2 (k mod 32) + 1 in bits 31:16
======  ==============================================================================

Bits not named are ignored. The loader writes the slot that was not loaded last
(slot 0 after a core reset). ``tl_tready`` is high when the core is out of reset and
that slot is neither current nor pending and no accepted point uses it, and then stays
high through the stream. When the last beat is accepted the slot becomes pending, and
at once current if no tile is current. A tile that completes in the same cycle as a
``pt_tlast`` transfer becomes current in the next cycle. A point accepted in the cycle
of a tile's last beat takes the tile that was current before it.

A stream with ``tl_tlast`` on an earlier beat is discarded at that beat. A stream
without ``tl_tlast`` on beat 2,050 is discarded, and the loader then takes and drops
beats up to and including the next one with ``tl_tlast``. In both cases the slot is
not switched and the next stream is written to the same slot. STATUS.TILE_ERROR is set
one ``clk`` cycle after the beat at which the stream is discarded (the early
``tl_tlast``, or beat 2,050 without it), not when the drop ends.

AXI4-Lite
---------

The slave accepts a write when AWVALID and WVALID are both high, raising AWREADY and
WREADY together for one cycle, and a read when ARVALID is high. If a write and a read
are both waiting when the slave is idle, the write goes first. The slave raises none of
the READY signals while the core is in reset or the slave sees ``link`` low, and none
while it is in its own reset. The response is OKAY (0) or SLVERR (2); the write
response comes after the core has performed the write, the read response carries the
data. Address bits 1:0 are ignored.

The slave passes an access to the core at the ``cfg_clk`` edge at which it raises
READY, one cycle before the handshake. The core performs an access at the second
``clk`` edge after its handshake (a mantissa access goes on through the coefficient
port). A read returns the registers as they stand after the first ``clk`` edge after
its address handshake.

A write returns SLVERR and changes nothing when:

- WSTRB is not 4'b1111,
- the address is not in the map below, or names a read-only register,
- it writes a set's constants or coefficient mantissas while that set is the active
  set (CTRL.SET) or its use count is not zero.

A read of an address not in the map returns SLVERR with data 0.

Registers
^^^^^^^^^

All registers reset to 0 with the core, except STATUS.CORE_RESET, which the reset
sets. Fields are unsigned unless marked signed. Reads return the field bits in place
and 0 elsewhere.

==============  ======  =============================================================
address         access  fields
==============  ======  =============================================================
0x000 CTRL      RW      [0] RUN: points are accepted; [4] SET: active coefficient set
0x004 STATUS    R/W1C   [0] CORE_RESET (W1C); [1] TILE_ERROR (W1C); [2] TILE_CURRENT;
                        [3] CURRENT_SLOT; [4] CURRENT_SET; [5] TILE_PENDING
0x008 USE       RO      [3:0] slot 0, [7:4] slot 1, [11:8] set 0, [15:12] set 1:
                        points accepted whose result has not entered the FIFO
==============  ======  =============================================================

Writes to STATUS bits other than 0 and 1 are ignored. A write of STATUS returns OKAY.
Only a write with WSTRB 4'b1111 does so, and any other strobe returns SLVERR and
changes nothing, as for every register. A W1C of TILE_ERROR clears errors flagged
before the edge at which it is performed, and an error flagged at that edge stays set.
STATUS follows a ``pt_tlast`` transfer at its own edge, and a tile's last beat or a
stream error one ``clk`` edge later. USE counts a point until its result enters the
FIFO, as Point stream describes. CURRENT_SLOT and CURRENT_SET describe the current tile
only while TILE_CURRENT is 1.
Otherwise CURRENT_SET reads 0 and CURRENT_SLOT keeps the slot that was last current
(0 after a core reset).

Set constants, set S at base 0x100 + 0x80 S:

======  ============  ==========================================================
offset  name          fields
======  ============  ==========================================================
0x00    LINE_OFF      [23:0] line offset, 4 fraction bits
0x04    LINE_SCALE    [15:0] LINE_RECIP; [20:16] LINE_SHIFT
0x08    SAMP_OFF      [23:0] sample offset, 4 fraction bits
0x0C    SAMP_SCALE    [15:0] SAMP_RECIP; [20:16] SAMP_SHIFT
0x10    HGT_OFF       [15:0] height offset, metres, signed
0x14    HGT_SCALE     [15:0] HGT_RECIP; [20:16] HGT_SHIFT
0x18    EXP           [5:0] latitude numerator, [13:8] latitude denominator,
                      [21:16] longitude numerator, [29:24] longitude
                      denominator; each signed
0x1C    MAP_SHIFT     [4:0] MAP_SHIFT_X; [12:8] MAP_SHIFT_Y
0x20    MAP_X0..X5    one word each at 0x20, 0x24 .. 0x34: [23:0] A0..A5, signed
0x38    MAP_Y0..Y5    one word each at 0x38, 0x3C .. 0x4C: [23:0] B0..B5, signed
======  ============  ==========================================================

Coefficient mantissas, at 0x800 + 0x100 POLY + 0x80 SET + 4 TERM, with POLY 0 to 3
(latitude numerator, latitude denominator, longitude numerator, longitude
denominator) and TERM 0 to 19: bits 17:0 hold the signed mantissa, and a read returns
it sign-extended to 32 bits. TERM 20 to 31 and addresses 0xC00 to 0xFFF are not in the
map. These words live in the coefficient macros. They are not reset, and are undefined
until written.

Where requests meet
-------------------

Coefficient port
  A configuration read or write of a mantissa and the evaluator meet on the macro
  ports. The access takes both ports for one cycle and the job in progress ends one
  cycle later, with the same result. No term is lost or repeated.

Tile slots
  The loader never writes a slot that is current, pending, or used by an accepted
  point. A point accepted in the same cycle as a tile's last beat uses the old tile.

Coefficient sets
  A write to a set's constants or mantissas while the set is active or in use returns
  SLVERR and changes nothing. CTRL.SET may change at any time. Points already accepted
  keep their set. A point is accepted only when the current tile was made for the
  active set, so after a set switch points wait for a tile of the new set. Software
  therefore switches the set after the old tile's last point (the one with
  ``pt_tlast``) has been accepted. A switch before it stalls the point port until the
  set is switched back.

Write and read together
  The slave performs one access at a time, the write first when both wait.

Resets
------

Core reset (``rst_n``)
  Drops every point in flight, empties the result FIFO, marks both tile slots empty
  (no current and no pending tile, slot 0 next to load), returns every core register to
  its reset value (CTRL.RUN = 0, all constants 0) and sets STATUS.CORE_RESET. SRAM
  contents are kept. While the core is in reset ``pt_tready``, ``tl_tready`` and
  ``rs_tvalid`` are low. Points are accepted again only after software has set
  CTRL.RUN. A tile stream cut by the reset is lost and must be sent again whole.

  After a core reset set 0 is the active set, so its constants and mantissas refuse
  writes. Software first writes CTRL with SET = 1 and RUN = 0, programs set 0, and then
  writes CTRL with SET = 0 and RUN = 1 (or programs set 1 and runs on it).

  On the AXI4-Lite side the slave keeps running. Within three ``cfg_clk`` cycles of
  the reset its READY signals are low. An access that the slave had passed to the core
  and that the core had not acknowledged ends with SLVERR (read data 0). It was not
  performed after the reset, and only a mantissa write that ends so may have been
  performed before it. An access already acknowledged ends with its normal response.
  Because the slave passes an access to the core one cycle before its handshake, an
  access that meets the reset may have been performed just before it, and a register
  that it wrote is then back at its reset value. Software therefore treats an OKAY
  that overlaps a core reset like any other access made before the reset. The core
  raises ``link`` again once it has left reset and seen the request low for eight
  ``clk`` cycles, and accesses are taken again once the slave sees it.

AXI4-Lite reset (``cfg_rst_n``)
  Drops the slave's transaction without a response. The core keeps running, points
  and tiles included. An access that the core had already sampled may be performed or
  not, but always whole: a constant or a mantissa is either written completely or left
  as it was. A write whose AWVALID and WVALID were high when the reset came may have
  been performed although its handshake never took place, since the slave passes an
  access to the core one cycle before the handshake. After the reset the slave takes
  accesses again as soon as the core has seen the request low.

Both together
  As a core reset, with the slave's transaction dropped.
