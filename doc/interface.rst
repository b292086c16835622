Interface
=========

This document gives what is seen at the ports of ``glenboro_tex`` and through its registers, in enough detail to predict every result bit. Clocks, modes and the floorplan are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 888.9 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low, also the ARESETn of the AXI read manager
   * - ``req_valid``, ``req_ready``
     - in, out
     - ``clk``
     - pixel request handshake
   * - ``req_data[63:0]``
     - in
     - ``clk``
     - pixel request
   * - ``res_valid``, ``res_ready``
     - out, in
     - ``clk``
     - pixel result handshake
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - pixel result
   * - ``axi_ar*``
     - out (``axi_arready`` in)
     - ``clk``
     - AXI4 read address channel, 40-bit address, 4-bit ID
   * - ``axi_r*``
     - in (``axi_rready`` out)
     - ``clk``
     - AXI4 read data channel, 128-bit data
   * - ``cfg_clk``
     - in
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_write``
     - in
     - ``cfg_clk``
     - access request and direction
   * - ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - byte address and write data
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - access acknowledge and read data
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - in, in, in, out, in
     - ``tap_tck``
     - IEEE 1149.1 test access port, 20 ns
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls, low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - scan chains, connected after placement

Both valid/ready interfaces follow the usual rule: a transfer happens on a rising edge of ``clk`` at which valid and ready are both high, valid is never withdrawn before its transfer, and its data is held while it waits. The block never makes ``req_ready`` depend on ``req_valid`` in the same cycle, and never makes ``res_valid`` depend on ``res_ready``.

Pixel request
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[21:0]``
     - ``u``
     - two's complement, 20 fraction bits (range -2 to just under 2)
   * - ``[43:22]``
     - ``v``
     - as ``u``
   * - ``[47:44]``
     - ``descriptor``
     - texture descriptor index, 0 to 15
   * - ``[63:48]``
     - ``tag``
     - returned unchanged with the result

Pixel result
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[14:0]``
     - ``r``
     - unsigned, 10 integer and 5 fraction bits
   * - ``[29:15]``
     - ``g``
     - as ``r``
   * - ``[44:30]``
     - ``b``
     - as ``r``
   * - ``[45]``
     - ``fill_error``
     - a tile of the footprint was filled with an error response; ``r``, ``g`` and ``b`` are then zero
   * - ``[47:46]``
     - reserved
     - zero
   * - ``[63:48]``
     - ``tag``
     - the request's tag

Results are returned in request order.

Texture layout in memory
------------------------

A texture has a luma plane and an interleaved CbCr plane, each stored in tiles of 8 by 8 samples in row-major tile order. All samples are 16-bit little-endian words with the 10-bit value in bits 15 to 6 (bits 5 to 0 are ignored). With a width W and height H, the chroma plane is ``Wc = (W + 1) / 2`` pairs wide (integer division) and ``Hc = (H + 1) / 2`` rows high for 4:2:0, or ``H`` rows high for 4:2:2.

.. list-table::
   :header-rows: 1

   * - Plane
     - Tile (tx, ty) starts at
     - Row r of a tile
     - Element x of a row
   * - luma
     - ``luma_base + (ty * LT + tx) * 128``, ``LT = (W + 7) / 8``
     - ``+ 16 * r``
     - sample at ``+ 2 * x``
   * - chroma
     - ``chroma_base + (ty * CT + tx) * 256``, ``CT = (Wc + 7) / 8``
     - ``+ 32 * r``
     - Cb at ``+ 4 * x``, Cr at ``+ 4 * x + 2``

Samples of an edge tile that lie beyond W or H are fetched but never used. Addresses are taken modulo 2^40.

Result computation
------------------

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor division by a power of two), and ``&`` takes low bits. A descriptor gives ``W = width_m1 + 1`` and ``H = height_m1 + 1``.

**Luma footprint.** Along x, the 22-bit ``u`` is first wrapped or clamped. In wrap mode ``uc = u & 0xFFFFF``. In clamp mode ``uc`` is 0 for a negative ``u``, 2^20 for ``u`` of 2^20 or more, and ``u`` otherwise. Then::

    s  = uc * W - 2^19
    x  = s >> 20
    fx = (s >> 12) & 255

In wrap mode the texel columns are ``x0 = W - 1`` if ``x`` is -1 and ``x0 = x`` otherwise, and ``x1 = x0 + 1``, or 0 where that equals W. In clamp mode ``x0 = max(x, 0)`` and ``x1 = min(x + 1, W - 1)``. The same steps on ``v``, H and ``wrap_v`` give ``y0``, ``y1`` and ``fy``. The four texels are (x0, y0), (x1, y0), (x0, y1) and (x1, y1), numbered 0 to 3 in that order.

**Chroma positions.** Each luma column ``xi`` gives a position in quarter chroma samples, ``q = 2 * xi - 1`` for midpoint siting and ``q = 2 * xi`` for cosited. Its lower neighbour is ``q >> 2`` and its weight ``wx = q & 3``. The upper neighbour is the lower one plus one, or the lower one itself where ``wx`` is 0. Both neighbours are then wrapped into 0 to Wc - 1 (-1 becomes Wc - 1 and Wc becomes 0) or clamped, following ``wrap_u``. Rows work alike with ``yj``, Hc and ``wrap_v``, except that 4:2:2 uses ``q = 4 * yj`` and ignores the vertical siting.

**Chroma filter.** Each texel takes the Cb and Cr of its four chroma neighbours: a (lower column, lower row), b (upper column, lower row), c (lower column, upper row) and d (upper column, upper row). In nearest mode the value is the upper neighbour along an axis whose weight is 2 or more and the lower one otherwise. In bilinear mode::

    top    = a * (4 - wx) + b * wx
    bottom = c * (4 - wx) + d * wx
    value  = (top * (4 - wy) + bottom * wy + 8) >> 4

**Conversion.** With the descriptor's profile, each texel's Y, Cb and Cr become::

    y' = Y - y_offset
    b' = Cb - 512
    r' = Cr - 512
    channel k = clamp(((C[k][0] * y' + C[k][1] * b' + C[k][2] * r' + 512) >> 10) + offset[k], 0, 1023)

where k is 0, 1 and 2 for R, G and B, the coefficients are 14-bit two's complement numbers with 10 fraction bits and the offsets are 11-bit two's complement integers.

**RGB filter.** Each channel of the four texels, c0 to c3, is blended by the luma weights::

    top    = c0 * (256 - fx) + c1 * fx
    bottom = c2 * (256 - fx) + c3 * fx
    result = (top * (256 - fy) + bottom * fy + 1024) >> 11

**Fill errors.** A pixel's tiles are the luma tiles of its four texels and the chroma tiles of every pairing of one of its chroma columns with one of its chroma rows. If any of them was filled with an error response, the result has ``fill_error`` set and zero ``r``, ``g`` and ``b``.

AXI4 read manager
-----------------

Every fill is one INCR burst of 16-byte beats (``axi_arsize`` 4, ``axi_arburst`` 1): 8 beats (``axi_arlen`` 7) for a luma tile and 16 beats (``axi_arlen`` 15) for a chroma tile, addressed at the tile's start. Byte k of a beat is ``axi_rdata[8k+7:8k]``. Up to 16 fills are outstanding, each on its own ``axi_arid``. Beats of different IDs may interleave. The block expects exactly ``axi_arlen + 1`` beats per burst, with ``axi_rlast`` on the last. A response of SLVERR or DECERR on any beat marks the tile as filled with an error. The tile stays resident with that mark until it is replaced or its descriptor is rewritten, so the mark describes the address and a requester should treat it so. ``axi_arvalid`` is low whenever ``rst_n`` is low.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The requester drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and then raises ``cfg_req``, and holds all four until ``cfg_ack`` rises. It then lowers ``cfg_req``, and the block lowers ``cfg_ack``. A new access may start once ``cfg_ack`` is low. ``cfg_rdata`` holds the read value while ``cfg_ack`` is high for a read and is zero otherwise. Addresses are byte addresses of 32-bit registers, and ``cfg_addr[1:0]`` is ignored. A read of an unmapped address returns zero, and a write to one has no effect.

A write is applied in order with the pixel stream. The block stops accepting requests, waits until every accepted request has been computed, applies the write, invalidates the cached tiles of a rewritten descriptor and then acknowledges. Acceptance stops at most two ``cfg_clk`` and six ``clk`` cycles after ``cfg_req`` rises on an idle port. A read does not wait for the pixel stream.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x4754_5801``
   * - ``0x004``
     - ``STATUS``
     - read
     - bit 0 an accepted request has not reached the result buffer, or a fill is queued, outstanding or buffered, bit 1 BIST running
   * - ``0x100 + 0x20 * d``
     - ``LUMA_BASE_LO``
     - read, write
     - bits 31 to 7 of the luma plane's address (bits 6 to 0 read zero)
   * - ``0x104 + 0x20 * d``
     - ``LUMA_BASE_HI``
     - read, write
     - bits 39 to 32 in bits 7 to 0
   * - ``0x108 + 0x20 * d``
     - ``CHROMA_BASE_LO``
     - read, write
     - bits 31 to 8 of the chroma plane's address (bits 7 to 0 read zero)
   * - ``0x10C + 0x20 * d``
     - ``CHROMA_BASE_HI``
     - read, write
     - bits 39 to 32 in bits 7 to 0
   * - ``0x110 + 0x20 * d``
     - ``SIZE``
     - read, write
     - ``width_m1`` in bits 11 to 0, ``height_m1`` in bits 27 to 16
   * - ``0x114 + 0x20 * d``
     - ``MODE``
     - read, write
     - see below
   * - ``0x400 + 0x40 * p``
     - ``Y_OFFSET``
     - read, write
     - ``y_offset`` in bits 9 to 0
   * - ``0x404 + 0x40 * p + 4 * n``
     - ``COEFFICIENT``
     - read, write
     - coefficient n (0 to 8: ry, rcb, rcr, gy, gcb, gcr, by, bcb, bcr) in bits 13 to 0
   * - ``0x428 + 0x40 * p + 4 * k``
     - ``OFFSET``
     - read, write
     - offset of channel k (0 to 2: r, g, b) in bits 10 to 0

Descriptors are ``d`` = 0 to 15 and profiles ``p`` = 0 to 3. Bits that a register does not hold read zero. Every register resets to zero on ``rst_n``.

.. list-table:: MODE register
   :header-rows: 1

   * - Bit
     - Field
     - Meaning when set
   * - 0
     - ``format_422``
     - 4:2:2 (clear: 4:2:0)
   * - 1
     - ``siting_x_mid``
     - chroma sited midway between luma columns (clear: cosited)
   * - 2
     - ``siting_y_mid``
     - chroma sited midway between luma rows, 4:2:0 only
   * - 3
     - ``wrap_u``
     - wrap along x (clear: clamp)
   * - 4
     - ``wrap_v``
     - wrap along y (clear: clamp)
   * - 5
     - ``chroma_nearest``
     - nearest chroma (clear: bilinear)
   * - 9:8
     - ``profile``
     - conversion profile

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which captures ``0001``. ``tap_tdi`` and ``tap_tms`` are sampled on rising ``tap_tck`` and ``tap_tdo`` changes on falling ``tap_tck``. The instruction is loaded on the falling edge in Update-IR and the data registers' outputs (``start``, ``zero_only``) on the falling edge in Update-DR, so an update takes effect even when ``tap_tck`` is stopped low after it. Test-Logic-Reset, entered by ``tap_trst_n`` or by five TCK cycles with ``tap_tms`` high, selects ``IDCODE``. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1A7E_0A5B``
   * - ``BIST_CTRL``
     - ``1000``
     - 1 bit, ``start``; captures its current value
   * - ``BIST_STATUS``
     - ``1001``
     - 32 bits, read only
   * - ``BIST_MODE``
     - ``1010``
     - 1 bit, ``zero_only``; captures its current value
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit, captures zero

A BIST run starts when ``start`` is updated from 0 to 1. An update during a run is ignored, and no run follows it. ``BIST_STATUS`` holds ``done`` in bit 0, ``fail`` in bit 1, ``running`` in bit 2, the first failing macro in bits 6 to 3 (0 to 3 luma banks, 4 to 7 chroma banks, 8 and 9 queue memories), in bits 24 to 8 the core cycles from the start to ``done``, saturating at 2^17 - 1, and in bits 27 to 25 the data background (0 to 6) in which the first mismatch was seen. The other bits are zero. ``done`` clears when a run starts. A capture made as a run starts or ends reads the status as it was before or as it is after, never a mixture of the two. While ``done`` is low, ``fail``, the macro number, the count and the background read as zero, and after a passing run the macro number and the background are 0. Where one cycle shows mismatches in several macros, the lowest number is reported, and a fault that shows in several backgrounds is reported with the first of them. A failing run continues to its end, so its count equals that of a passing run. A core reset clears ``done`` and ``running``. The TAP sees ``done`` fall two ``tap_tck`` cycles later and then reads the status as all zero, and until then it still reads the last run's status.

A BIST run first drains the block as a register write does and waits until no fill is outstanding. Requests are then held off until the run ends. It runs March C- (up 0, up read 0 write 1, up read 1 write 0, down read 0 write 1, down read 1 write 0, up read 0) on all ten memories at once, once for each of seven data backgrounds: the all-zero word, and the six words whose bit i is bit k of i (k = 0 to 5), each written with its complement. A run takes 17,998 core cycles on an idle block. ``zero_only`` (instruction ``BIST_MODE``), when 1 at the start, limits the run to the all-zero background, 2,584 cycles. It is 0 after a TAP reset, and the engine takes it when it sees the start. At its end every cached tile is invalid and the pixel queue is empty, so the memories' contents are never used again.

Where requests meet
-------------------

**A register write with pixels in flight.** A request accepted before ``cfg_req`` rises uses the old settings and one accepted after ``cfg_ack`` rises uses the new ones. Requests accepted in between are taken either before the write or after it, in acceptance order, so at most one change from old to new settings is seen among them.

**Two pixels on one tile.** A pixel that needs a tile whose fill is already outstanding waits for that fill. No tile is fetched twice while it is resident or being filled.

**A fill and a read on one bank.** Reads take the bank first. A fill beat waits in the fill buffer and is written in a cycle in which its two banks are not read, unless the buffer is full, when the beat is written and the read waits one cycle. A fill never writes a tile that a queued pixel still uses, so the order of the two is not visible in results.

**A BIST start in mid-traffic.** Requests accepted before the start are completed normally, and results continue to be delivered during the run. Requests wait from the start until the end of the run. A register write during a run is applied at once.

**An AXI error response.** See above. Beats of an errored burst are still written, and the burst still ends with its last beat.

**Core reset alone.** ``rst_n`` is synchronised on both edges, so the block's reset begins at the second rising ``clk`` edge after ``rst_n`` falls and ends at the second rising edge after it rises. In those first two cycles a request can still be accepted and a result still delivered; every request accepted before the reset begins is then discarded, and no result is delivered for it. While the block is in reset ``req_ready``, ``res_valid`` and ``axi_rready`` are low, and ``axi_arvalid`` is low whenever ``rst_n`` is low. The L1's port is reset by the same ``rst_n`` and drops its bursts. Registers return to zero. A register access in progress is carried out after the core leaves reset, so a write is then applied to the reset registers. A BIST run is aborted and is not restarted until ``start`` is written to 0 and then to 1. An update of ``start`` to 1 that has passed the synchroniser into ``clk`` before the block leaves reset is lost. One that passes it later starts a run.

**Register port reset alone.** ``cfg_rst_n`` returns the register port to idle with ``cfg_ack`` low. An access that it cuts off may still be applied. The next access is not forwarded to the core until the core has finished the earlier one, so it completes normally after it. A ``cfg_req`` held high through the reset is taken as a new access once the port leaves it.

**TAP reset alone.** ``tap_trst_n`` puts the TAP in Test-Logic-Reset and clears ``start``. A BIST run in progress continues, and its status can be read afterwards.

**Minimum reset lengths.** ``rst_n`` must be low for at least 4 ``clk`` cycles, ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles and ``tap_trst_n`` for at least one ``tap_tck`` cycle. Four cycles cover the two-stage synchroniser and the synchronous clear of every register, which completes in one cycle.
