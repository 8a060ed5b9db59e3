Etretat-HDR interface
=====================

Etretat-HDR takes three aligned exposure brackets of a raw Bayer stream, merges them into
log2 radiance and compresses the range with a bilateral grid built from the previous frame.
This document gives everything that is seen at the ports and registers. Numbers are
integers, and ``>>`` on a signed value rounds towards minus infinity.

Parts
-----

The block comes in two parts, built from the same RTL. ``etretat_hdr`` takes frames up to
2048 x 1536 and ``etretat_hdr_xga`` frames up to 1024 x 768. Ports, pin order, clocks,
resets, registers, latency, tables and every formula of this document are the same for
both. Only the figures of this table differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``etretat_hdr``
     - ``etretat_hdr_xga``
   * - ``WIDTH``, multiple of 4
     - 256 to 2048
     - 256 to 1024
   * - ``HEIGHT``, even
     - 128 to 1536
     - 128 to 768
   * - ``WIDTH`` and ``HEIGHT`` after reset
     - 0x800 and 0x600
     - 0x400 and 0x300
   * - ``ID``
     - 0x48445201
     - 0x48445801
   * - grid cells, at most
     - 16 x 12
     - 8 x 6
   * - speed grades
     - 140 MHz and 115 MHz
     - 115 MHz

The x and y counters, the register fields and the rules for broken streams are those of
the larger part in both, so a driver written for one serves the other. A value of
``WIDTH`` or ``HEIGHT`` outside the part's range is a geometry error, as the section
Broken streams states.

Ports
-----

All signal pins lie on the south edge in the order of this table, west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Direction
     - Width
     - Clock
     - Description
   * - input stream
     - ``clk``
     - in
     - 1
     -
     - Core clock, 140 MHz or 115 MHz by speed grade and part
   * -
     - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low
   * -
     - ``in_valid``
     - in
     - 1
     - clk
     - Pixel present
   * -
     - ``in_sof``
     - in
     - 1
     - clk
     - First pixel of a frame, read with ``in_valid``
   * -
     - ``in_eol``
     - in
     - 1
     - clk
     - Last pixel of a line, read with ``in_valid``
   * -
     - ``in_raw0``, ``in_raw1``, ``in_raw2``
     - in
     - 12 each
     - clk
     - Raw codes of the three brackets
   * - output stream
     - ``out_valid``, ``out_sof``, ``out_eol``
     - out
     - 1 each
     - clk
     - Markers of the output pixel
   * -
     - ``out_pixel``
     - out
     - 16
     - clk
     - Output pixel, 0 while ``out_valid`` is low
   * - AXI4-Lite
     - ``rst_axi_n``
     - in
     - 1
     - clk
     - Register reset, active low
   * -
     - ``clk_axi_en``
     - in
     - 1
     - clk
     - Enable of the AXI clock
   * -
     - ``axi_*``
     - both
     - 116
     - clk_axi
     - AXI4-Lite slave, 14-bit address, 32-bit data
   * - scan
     - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 25 MHz, used when ``test_mode`` is 1
   * -
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, scan_clk
     - Test mode and shift enable, 0 in functional use
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - Eight scan chains

``axi_awprot`` and ``axi_arprot`` are accepted and ignored.

Clocks
------

``clk`` is the only functional clock source. The AXI clock ``clk_axi`` is ``clk`` gated by
``clk_axi_en``, which is registered at the pin. ``clk_axi`` rises at a rising edge of
``clk`` exactly when ``clk_axi_en`` was sampled high at the previous rising edge of ``clk``.
The SoC drives ``clk_axi_en`` high in the ``clk`` cycle before each rising edge of its own
AXI clock, so the block's ``clk_axi`` is in phase with the master's. ``clk_axi_en`` must
never be high at two consecutive edges of ``clk``. It may stay low, which stops the AXI
clock, and it is not affected by either reset.

In test mode (``test_mode`` = 1) every register is clocked by ``scan_clk``, the AXI clock
gate is held open, and both reset pins drive their domains directly. ``scan_en`` = 1 opens
every other clock gate of the block, so that every register shifts. The tester holds
``rst_n`` and ``rst_axi_n`` high while shifting. The SRAMs are never written in test mode.

Resets
------

Each reset pin is sampled on ``clk`` by a two-stage synchronizer, so a domain enters and
leaves reset on ``clk`` edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Clears
     - Keeps
   * - ``rst_n``
     - core (``clk``)
     - pixel pipeline, frame timing, splat and blur state, grid-valid flag, status flags,
       frame counter, table port with any posted write
     - registers, table and grid contents
   * - ``rst_axi_n``
     - AXI (``clk_axi``)
     - AXI slave, all registers to their reset values
     - everything in the core domain

Both resets must be held low for at least 8 cycles of ``clk``, with ``clk_axi_en``
toggling every other cycle, so that both domains see the other's reset. Asserted
together or alone, they may start and end in any cycle.

If a reset pin is first sampled low at rising edge N of ``clk``, its domain is cleared
just after edge N+1. If a reset pin is sampled high at two consecutive rising edges of
``clk``, N and N+1, its domain is out of reset from edge N+2. For the core domain, a pixel presented at edge N+2 is
the first that can be taken. For the AXI domain, the slave first samples the request
channels at the first ``clk_axi`` edge at or after N+2.

While the core domain is in reset and until the first ``in_sof`` after it, input pixels
are dropped: they raise no flag and count as idle cycles, and ``out_valid`` stays low.
Pixels that were in the pipeline when the reset asserted are lost. While the AXI domain
is in reset, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. A transfer caught by the other domain's reset completes as the
table access section states.

Input stream
------------

The stream has no backpressure. ``in_sof`` marks the first pixel of a frame and ``in_eol``
the last pixel of each line. Pixels of a line may have gaps with ``in_valid`` low.

Frame geometry is set by ``WIDTH`` and ``HEIGHT``, which are read at each ``in_sof``. The
width is a multiple of 4 and the height even, each within the part's range (section
Parts). Between
the ``in_eol`` pixel of a line and the next valid pixel there must be at least 32 cycles
with ``in_valid`` low (horizontal blanking). Between the last pixel of a frame and the
next ``in_sof`` there must be at least 1024 such cycles (vertical blanking).

The block counts pixel positions from ``in_sof``. x counts valid pixels in a line from 0
and restarts after ``in_eol``; y counts lines from 0. Both stop at 2047. A frame is
complete when the ``in_eol`` pixel of line ``HEIGHT`` - 1 arrives (line 2047 when
``HEIGHT`` is 0).

Status flags are set on these violations:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``GEOMETRY_ERROR``
     - a pixel with ``in_eol`` has x other than ``WIDTH`` - 1; a pixel without ``in_eol``
       has x equal to ``WIDTH`` - 1; a valid pixel arrives after a complete frame and
       before the next ``in_sof``; ``in_sof`` arrives before the current frame is
       complete; ``WIDTH`` or ``HEIGHT`` taken at ``in_sof`` is outside its range or not
       a multiple of 4 or 2
   * - ``HBLANK_ERROR``
     - fewer than 32 idle cycles follow an ``in_eol`` pixel before the next valid pixel
       of the same frame
   * - ``VBLANK_ERROR``
     - fewer than 1024 idle cycles lie between the last pixel taken and the next
       ``in_sof``, checked only when the frame before that ``in_sof`` is complete (the last
       pixel taken is then the one that completed it, or a later one). An ``in_sof``
       before the frame is complete raises ``GEOMETRY_ERROR`` alone, and the first
       ``in_sof`` after a core reset raises no ``VBLANK_ERROR``

A frame is good when it is complete, no flag is raised from its own ``in_sof`` up to
the next ``in_sof``, and the next ``in_sof`` raises no ``VBLANK_ERROR``. Any other flag
that the next ``in_sof`` pixel raises (its settings out of range, or ``in_eol`` with it)
counts against the next frame only. Every flag raised at a frame's own ``in_sof``
(``VBLANK_ERROR``, or ``in_sof`` before the previous frame is complete, among others)
counts against that frame, so the two frames after a broken one slice
no grid. Blanking counts cycles in which no pixel is taken. Pixels after a complete
frame raise ``GEOMETRY_ERROR`` only. The output pixels of a broken stream are given in
the section Broken streams. The markers and ``out_valid`` are always exact.

Output stream and latency
-------------------------

Every valid input pixel taken gives exactly one output pixel 24 cycles later: a pixel
sampled at edge N appears on ``out_valid``, ``out_sof``, ``out_eol`` and ``out_pixel`` for
sampling at edge N + 24. ``out_sof`` and ``out_eol`` are ``in_sof`` and ``in_eol`` of that
pixel. The block takes one pixel in every cycle.

Processing
----------

Each pixel is processed as follows. The settings used are those taken at the ``in_sof``
of the pixel's own frame.

Linearize
~~~~~~~~~

Each bracket i has its own table LINi of 256 words. Word k holds a value V in bits 15:0
(unsigned) and a slope S in bits 31:16 (two's complement). For raw code r::

    V, S = LINi[r >> 4]
    lin_i = clamp(V + ((S * (r & 15)) >> 4), 0, 65535)

lin_i is log2 radiance in units of 2^-12 (4 integer and 12 fraction bits).

Merge
~~~~~

The hat weight of a raw code is at least 1, so a black or saturated pixel still divides
by at least 3::

    w_i = (min(r_i, 4095 - r_i) >> 4) + 1          (1 to 128)
    W = w_0 + w_1 + w_2                             (3 to 384)
    R = floor(2^24 / W)
    L = ((w_0 * lin_0 + w_1 * lin_1 + w_2 * lin_2) * R) >> 24

L is the pixel's log radiance, 16 bits, and never exceeds 65535.

Grid
~~~~

The grid of a frame has one sample for each 128 x 128 pixel cell and each of B intensity
bins. B is the build parameter ``BINS`` of the RTL package, which may take any value from
12 to 16. This block is built with B = 12, and the formulas below hold for every B. A frame of width WIDTH and height HEIGHT has C = ceil(WIDTH / 128) columns and
R = ceil(HEIGHT / 128) rows of cells. The last column or row may be partial. The bins
divide the whole 16-stop range of log radiance evenly, so a bin is 65536 / B codes
(16 / B stops) wide. Bin k has the center intensity, rounded down::

    center(k) = floor((2 k + 1) * 32768 / B)

Each pixel at (x, y) with x < WIDTH and y < HEIGHT has a log luminance Y, the mean of its
2 x 2 window with the previous line::

    Y = (L(x, y) + L(x-1, y) + L(x, y-1) + L(x-1, y-1)) >> 2

where a position with x - 1 < 0 takes x instead, and one with y - 1 < 0 takes y instead.
The pixel adds Y and a count of one to the bin ``k = floor(Y * B / 65536)`` of its cell
``(c, b) = (x >> 7, y >> 7)``. At the end of the frame this gives, for each cell and bin,
the sum S(b, c, k) and the count N(b, c, k).

The blur in x and intensity uses the taps t(0) = 2 and t(-1) = t(1) = 1, with every
term outside the grid taken as 0::

    V1(b, c, k) = sum over dc, dk in {-1, 0, 1} of t(dc) t(dk) S(b, c+dc, k+dk)
    W1(b, c, k) = sum over dc, dk in {-1, 0, 1} of t(dc) t(dk) N(b, c+dc, k+dk)
    m1 = floor(V1 / W1) if W1 > 0, else center(k)
    w1 = W1 >> 2

The blur in y uses the same taps over rows, again with terms outside the grid taken as 0::

    W2(r, c, k) = w1(r-1, c, k) + 2 w1(r, c, k) + w1(r+1, c, k)
    V2(r, c, k) = w1(r-1) m1(r-1) + 2 w1(r) m1(r) + w1(r+1) m1(r+1)
    G(r, c, k) = floor(V2 / W2) if W2 > 0, else center(k)

A cell holds at most 16384 pixels, so W1 is at most 131072 and w1 at most 32768.
G is the grid that the next frame slices. It is valid for the next frame when the frame
that built it was good and not muted, the next frame's ``WIDTH`` and ``HEIGHT`` equal its
own, and the next frame's ``CONTROL.GRID_ENABLE`` is 1. The first frame after a core reset has no valid
grid.

Slice
~~~~~

The grid is sliced at the pixel's log luminance Y, the same 2 x 2 mean that built it, so
that the four pixels of a Bayer quad find the same bins whatever their colour. Y is
formed as in the grid section.
With a valid grid, the base of a pixel at (x, y) is a trilinear interpolation of G. The
sample of cell c lies at x = 128 c + 64, and likewise in y::

    u = x - 64
    c0, fx = (0, 0) if u < 0, else (min(u >> 7, C - 1), u & 127)
    c1 = min(c0 + 1, C - 1)
    v = y - 64
    r0, fy = (0, 0) if v < 0, else (min(v >> 7, R - 1), v & 127)
    r1 = min(r0 + 1, R - 1)
    q = Y * B - 32768
    k0, fk = (0, 0) if q < 0, else (q >> 16, (q >> 8) & 255)
    k1 = min(k0 + 1, B - 1)

    a(r, c) = (G(r, c, k0) (256 - fk) + G(r, c, k1) fk) >> 8
    b(c) = (a(r0, c) (128 - fy) + a(r1, c) fy) >> 7
    base = (b(c0) (128 - fx) + b(c1) fx) >> 7

Without a valid grid, base = Y. The detail term of the compress step uses the pixel's
own log radiance L, so the colour ratios of a quad are kept.

Compress
~~~~~~~~

``FACTOR`` is unsigned with 8 fraction bits and ``OFFSET`` is two's complement::

    t = (FACTOR * base) >> 8
    out_log = clamp(t + (L - base) + OFFSET, 0, 65535)

The exponential uses the 17-entry table E(j) = round(32768 * 2^(j / 16)):

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - E(j)
     - 32768
     - 34219
     - 35734
     - 37316
     - 38968
     - 40693
     - 42495
     - 44376
     - 46341
   * - j
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     -
   * - E(j)
     - 48393
     - 50535
     - 52773
     - 55109
     - 57549
     - 60097
     - 62757
     - 65536
     -

::

    i = out_log >> 12
    j = (out_log >> 8) & 15
    f = out_log & 255
    M = E(j) + (((E(j+1) - E(j)) * f) >> 8)
    e = (M << i) >> 15                               (1 to 65535)

The output curve OCURVE has 256 words in the format of the LIN tables::

    V, S = OCURVE[e >> 8]
    out_pixel = clamp(V + ((S * (e & 255)) >> 8), 0, 65535)

Broken streams
--------------

Every output pixel has a defined value. Where the stream breaks a rule of the section
Input stream, or a frame's settings are out of range, the pixels that the block cannot
compute by the formulas above leave with ``out_pixel`` = 0. Their markers, ``out_valid``
and latency are those of any other pixel. Each case is decided by what the block has
taken by the time the pixel leaves. A pixel named by any case of this table leaves as 0,
and every other pixel is computed by the formulas above with the settings of its own
frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Pixels that leave as 0
   * - ``WIDTH`` or ``HEIGHT`` taken at a frame's ``in_sof`` is outside its range or not a
       multiple of 4 or 2
     - every pixel of that frame, from its ``in_sof`` pixel up to the next ``in_sof``
   * - the ``in_sof`` of a frame is taken at edge N and the next ``in_sof`` at edge N + k,
       with k from 1 to 6
     - every pixel of the first frame, which are those taken at edges N to N + k - 1
   * - a pixel is taken after a complete frame and before the next ``in_sof``
     - that pixel, so every pixel with y >= ``HEIGHT``
   * - a line has more than ``WIDTH`` pixels
     - every pixel of the line after its first ``WIDTH`` pixels (x >= ``WIDTH``, and in a
       line of more than 2048 pixels every pixel after the first one at x = 2047)
   * - a line of n pixels, with n < ``WIDTH``, is followed by another line of the same
       frame
     - the pixels of that next line with x >= 4 floor(n / 4)
   * - a line of more than 2048 pixels is followed by another line of the same frame
     - the pixel of that next line at x = 2047
   * - the first pixel of a line other than a frame's first line raises ``HBLANK_ERROR``
       (fewer than 32 idle cycles after the ``in_eol`` pixel of the line before it)
     - the pixels of that line with x < 16

A second ``in_sof`` taken at edge N + k, k <= 6, comes before any pixel of the first
frame has left, since the first of them leaves at edge N + 24. With k >= 7 the first
frame's pixels are computed with its own settings and leave as usual, also those that
leave after the second ``in_sof`` is taken. With k = 23, for example, the first frame's
first pixel is already in the output register when the second ``in_sof`` is taken.

The following are computed by the formulas above and leave as usual:

- the frame that follows a broken vertical blanking, which slices no grid;
- the rest of a frame after a line of the wrong length, apart from the next line's
  pixels named in the table;
- the pixels of a line that breaks the horizontal blanking from x = 16 on, and the lines
  after it;
- the first frame after a core reset. A reset clears every case of the table, and the
  pixels in the pipeline when the reset asserts are lost.

Mute
----

``CONTROL.MUTE`` blanks whole frames, so that a display shows neither a frame torn by a
table reload nor the unknown pixels of unwritten table words. ``MUTE`` is taken at
``in_sof`` with the other settings, and a write in the middle of a frame acts from the
next frame. Every pixel of a frame whose ``in_sof`` was taken with ``MUTE`` = 1, from its
``in_sof`` pixel up to the next ``in_sof``, leaves with ``out_pixel`` = 0. Its markers,
``out_valid`` and latency are those of any other pixel, and a pixel that a case of the
section Broken streams zeroes stays 0.

A muted frame builds no valid grid, because the tables may change while it passes. The
frame after a muted frame slices no grid (base = Y), and ``GRID_VALID`` reads 0 for it.
The status flags, ``FRAMES`` and ``IN_VBLANK`` are set and cleared as without ``MUTE``. A
muted frame still slices the grid of the frame before it, and ``GRID_VALID`` reads for it
as without ``MUTE``, though its pixels leave as 0.

An AXI reset clears ``MUTE`` and leaves the frame now passing muted or not as it was
taken at its ``in_sof``. A core reset clears the frame's copy, so that the first frame
after it is muted only when ``MUTE`` is 1 at its ``in_sof``.

A table reload that no frame may show runs as follows:

1. Write ``CONTROL`` with ``MUTE`` = 1 and ``GRID_ENABLE`` unchanged (0x3 with the grid
   on), then read ``FRAMES``.
2. Wait until ``FRAMES`` differs from that value. The frame now passing and every later
   one is muted.
3. Write the tables, then read any table word. The read returns after every earlier
   write has been applied.
4. Write ``CONTROL`` with ``MUTE`` = 0 and ``GRID_ENABLE`` unchanged (0x1 with the grid
   on). The first frame taken after this write leaves
   with the new tables and slices no grid. The frame after it slices the grid that the
   first one built.

After power-up the tables hold unknown words. Software writes ``MUTE`` = 1 before the
sensor stream starts and loads every table as in steps 3 and 4. Frames taken before
``MUTE`` is set are not muted, and their pixels can leave unknown.

Unknown values
--------------

Once every word of LIN0, LIN1, LIN2 and OCURVE has been written since power-up,
``out_pixel`` never holds an unknown value while ``out_valid`` is high, whatever the stream
and the settings. A word that was never written holds an unknown value, which the block
cannot tell from a written one, so a pixel that reads it can leave unknown. Every pixel
of a muted frame leaves as 0, whatever the tables hold.

Registers
---------

Addresses are byte addresses on the 14-bit AXI address. Bits 1:0 of an address are
ignored. Every access to an address not listed answers SLVERR, and a read of one
returns 0. Where the reset column gives two values, the first is that of ``etretat_hdr``
and the second that of ``etretat_hdr_xga``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48445201, 0x48445801
     - block identifier of the part
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``GRID_ENABLE``, bit 1 ``MUTE``
   * - 0x0008
     - ``WIDTH``
     - RW
     - 0x00000800, 0x00000400
     - bits 11:0 frame width in pixels
   * - 0x000C
     - ``HEIGHT``
     - RW
     - 0x00000600, 0x00000300
     - bits 10:0 frame height in lines
   * - 0x0010
     - ``FACTOR``
     - RW
     - 0x00000100
     - bits 8:0 base scale, 8 fraction bits
   * - 0x0014
     - ``OFFSET``
     - RW
     - 0x00000000
     - bits 15:0 output offset, two's complement
   * - 0x0018
     - ``STATUS``
     - RW1C, RO
     - 0x00000200
     - bit 0 ``GEOMETRY_ERROR``, bit 1 ``HBLANK_ERROR``, bit 2 ``VBLANK_ERROR`` (each
       sticky, cleared by writing 1); bit 8 ``GRID_VALID``, bit 9 ``IN_VBLANK``,
       bit 10 ``CORE_RESET`` (read only)
   * - 0x001C
     - ``FRAMES``
     - RO
     - 0x00000000
     - bits 15:0 frames started since the core reset, wrapping
   * - 0x1000 to 0x13FC
     - ``LIN0``
     - RW
     -
     - table of bracket 0, 256 words
   * - 0x1400 to 0x17FC
     - ``LIN1``
     - RW
     -
     - table of bracket 1
   * - 0x1800 to 0x1BFC
     - ``LIN2``
     - RW
     -
     - table of bracket 2
   * - 0x1C00 to 0x1FFC
     - ``OCURVE``
     - RW
     -
     - output curve

Unused register bits read 0 and ignore writes. Register writes take each byte lane that
``axi_wstrb`` enables. Writes to ``ID`` and ``FRAMES`` are ignored and answer OKAY.
``GRID_VALID`` is 1 while the frame now at the input, or during vertical blanking the
frame that has just ended, slices a valid grid. ``IN_VBLANK``
is 1 from the last pixel of a complete frame, or from the start of a core reset, until
the next ``in_sof``. ``CORE_RESET`` is 1 while the core domain is in reset. While the
core domain is in reset, ``STATUS`` reads 0x600 (bits 2:0 and ``GRID_VALID`` 0,
``IN_VBLANK`` and ``CORE_RESET`` 1) and ``FRAMES`` reads 0. The flags belong to the
core domain, so an AXI reset leaves them as they are. The reset value of ``STATUS`` is
the one read after both resets.

Every flag, ``GRID_VALID``, ``IN_VBLANK`` and ``FRAMES`` changes at the rising edge of
``clk`` after the edge that takes the pixel that changes it. A read returns the fields
as they stand just before the ``clk_axi`` edge that follows its handshake. A write of 1
to a flag clears it at the ``clk`` edge after the ``clk_axi`` edge that follows the
write's handshake, and a flag that a pixel raises at that same ``clk`` edge stays set.

The core takes ``CONTROL``, ``WIDTH``, ``HEIGHT``, ``FACTOR`` and ``OFFSET`` at the
rising edge of ``clk`` that follows the edge at which it takes an ``in_sof`` pixel. A
write in the middle of a frame acts from the next frame.

AXI4-Lite transfers
-------------------

The slave serves one transfer at a time. A write is waiting when both ``axi_awvalid``
and ``axi_wvalid`` are high, and a read when ``axi_arvalid`` is high. The slave raises
``axi_awready`` and ``axi_wready`` together, or ``axi_arready``, for one cycle in the
``clk_axi`` cycle after the edge at which it sees the transfer waiting, so the handshake
is at the next ``clk_axi`` edge. When a write and a read are both waiting at the same
edge, the write is taken first.

The slave raises ``axi_bvalid`` or ``axi_rvalid`` of a register access at the third
``clk_axi`` edge after the edge at which it sees the transfer waiting, so the master
first samples the response at the fourth. An access to an address not listed, a table
write without ``axi_wstrb`` = 0xF and a table access while the core domain is in reset
answer SLVERR at the same edge as a register access. Any other table access answers as
the section Table access states. The response stays valid until the master takes it.
The slave first sees the next transfer waiting at the ``clk_axi`` edge after the one at
which the master takes the response.

Table access
------------

The tables are single-port SRAMs that the pixel path reads for every pixel taken, also
for one that leaves as 0 (muted, with its frame's settings out of range, or after a
complete frame): LIN0, LIN1 and LIN2 in the ``clk`` cycle after the edge that takes the
pixel, and OCURVE 19 cycles later. Pixels dropped after a core reset read no table. An
AXI access to a table uses a cycle in which the pixel path does not read that table, so
accesses wait for horizontal or vertical blanking, or for a gap in a line.

- A table write needs ``axi_wstrb`` = 0xF, else it answers SLVERR and has no effect. A
  write is posted: it answers OKAY as soon as the table port holds it, and it is applied
  in the first following cycle in which the pixel path does not read that table. A pixel
  whose table read comes after that cycle sees the new word. A write that arrives while
  an earlier write is still posted waits for it.
- A table read waits for such a cycle and then returns the word, after every earlier
  write has been applied.
- A table access while the core domain is in reset answers SLVERR, with read data 0,
  and has no effect. A table access under way when the core reset asserts also answers
  SLVERR. A posted write that has not been applied when the core reset asserts is lost.
- An AXI reset during a table access drops the response. A write already held by the
  table port is still applied.
- After a reset has caught a table write, software cannot tell whether the word was
  written, and reloads the table.

A table access that the table port serves is timed on ``clk``, counted from the
``clk_axi`` edge that follows its handshake:

- The table port takes the access at the first ``clk`` edge after that ``clk_axi`` edge
  at which it holds no earlier access. It holds a posted write up to and including the
  edge that applies it, and a read up to and including the edge at which it answers.
- It answers a write at the edge that takes it.
- It makes a read in the first cycle, from the edge that takes it on, in which the pixel
  path does not read that table. When that cycle starts at ``clk`` edge E, the table
  port answers at edge E + 3 with the word.
- The slave raises ``axi_bvalid`` or ``axi_rvalid`` at the second ``clk_axi`` edge after
  the ``clk`` edge at which the table port answers.

With ``clk_axi`` at half the rate of ``clk`` and neither an earlier write nor the pixel
path in the way, a table write thus raises its response at the fourth ``clk_axi`` edge
after the edge at which the slave sees it waiting, and a table read at the sixth.

Because writes are applied between pixels, software loads tables during vertical blanking
(``IN_VBLANK``) or with the stream stopped, so that a frame sees one set of tables.
