Etretat-HDR specification
=========================

Etretat-HDR is the HDR merge and bilateral-grid tone compressor of a camera SoC. It is
one flat block on IHP SG13G2, built from the yield-approved cell list. One layout is
closed at the slow corner for two speed grades, 140 MHz and 115 MHz. What is seen at
the ports and registers is given in *Etretat-HDR interface*. This document gives the
structure that implements it: units, pipeline, memories, clocks, floorplan and budgets.

Data flow
---------

The pixel path is a fixed pipeline of 24 registers from the input port register to the
output port register. It has no stall. Beside it, the grid path builds the next frame's
grid from the merged log radiance, and the slice reads the current frame's grid.

.. code-block:: text

   in_* -> frame_timing -> linearize x3 -> merge -> slice -> compress -> frame_timing -> out_*
                                  |          |        ^
                              LIN0..2      splat     grid0..2
                                             |        ^
                                          linebuf    blur <-> band

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Function
   * - ``etretat_hdr``
     -
     -
     - top level, memories and clock structure
   * - ``hdr_frame_timing``
     - ``u_frame_timing``
     - clk
     - input and output registers, x and y counters, geometry and blanking checks,
       settings taken at ``in_sof``, sideband delay line, stage valid bits, zero tags and
       mute, status flags
   * - ``hdr_linearize``
     - ``g_linearize[i].u_linearize``
     - clk
     - table interpolation of one bracket
   * - ``hdr_merge``
     - ``u_merge``
     - clk
     - hat weights, reciprocal of the weight sum, weighted mean
   * - ``hdr_splat``
     - ``u_splat``
     - clk
     - line buffer, 2 x 2 log luminance, bin accumulators, flush stream
   * - ``hdr_blur``
     - ``u_blur``
     - clk
     - band memory, band sums, blur in x, intensity and y, grid writes
   * - ``hdr_slice``
     - ``u_slice``
     - clk
     - grid memory port, grid cache, trilinear interpolation
   * - ``hdr_compress``
     - ``u_compress``
     - clk
     - base scale, detail restore, exp2, output curve
   * - ``hdr_table_port``
     - ``u_table_port``
     - clk
     - table memory port, pixel reads and AXI accesses
   * - ``hdr_axi_slave``
     - ``u_axi_slave``
     - clk_axi
     - AXI4-Lite channels
   * - ``hdr_regs``
     - ``u_regs``
     - clk_axi
     - registers, status, table requests
   * - ``hdr_sram_256x32``, ``hdr_sram_512x64``
     - ``u_lin0`` to ``u_grid2``
     - clk
     - SRAM macro with its read data register and read-strobe gate
   * - ``hdr_clock_mux``, ``hdr_clock_divider``, ``hdr_clock_gate``, ``hdr_reset_sync``
     -
     -
     - clock selection, AXI clock gate, clock gates, reset synchronizers

Pixel pipeline
--------------

Stage n is the register that a pixel taken at edge N reaches at edge N + n - 1. The
sideband (valid, start of frame, end of line, x, y) travels in a delay line in
``hdr_frame_timing``, which gives it to the units at stages 1, 8 and 9. From stage 10 on
only the markers travel, and the valid flag of stage 20 drives the curve read.

The sideband and the markers load on every edge, and the data registers of a stage load
only for a pixel.
``hdr_frame_timing`` gives the valid bit of every stage from 1 to 22 (``stage_valid``) to
the linearize, merge and compress units, and each of their stages sits behind a clock
gate opened by the valid bit of the stage before it. The splat and the slice gate their
stages on valid bits of their own. Stage 2 therefore holds on the registered input valid,
so the random codes that a sensor may drive on ``in_raw0`` to ``in_raw2`` in blanking stop
at the input register. The output register loads on every edge and clears ``out_pixel``
while ``out_valid`` is low, so a stage that holds a stale value never reaches the port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register contents
   * - 1
     - frame_timing
     - input register: raw codes, markers, x and y
   * - 2
     - table SRAMs
     - table address taken by the macros; merge: hat weights
   * - 3
     - table SRAMs
     - table words in the pin-edge registers; merge: weight sum
   * - 4
     - linearize
     - interpolated log values; merge: reciprocal
   * - 5, 6
     - merge
     - weighted products, their sum
   * - 7, 8
     - merge
     - partial products with the reciprocal, merged log radiance L
   * - 9
     - slice
     - transport register
   * - 10
     - slice
     - cell indices and x and y fractions, the two parts of Y * B for each select tree
   * - 11
     - slice
     - bin index, eight grid values selected from the cache, intensity fraction
   * - 12, 13
     - slice
     - intensity interpolation
   * - 14, 15
     - slice
     - y and x interpolation, base
   * - 16
     - compress
     - transport register
   * - 17, 18
     - compress
     - base scale and detail restore, out_log
   * - 19, 20
     - compress
     - exp2 mantissa, linear value e and curve address
   * - 21, 22
     - OCURVE SRAM
     - address taken by the macro, curve word in the pin-edge register
   * - 23
     - compress
     - curve interpolation
   * - 24
     - frame_timing
     - output register

The latency bound is 28 cycles. The pipeline uses 24 and leaves four for transport
registers that placement may call for. Settings used at a stage are those of the frame
of the pixel in that stage: ``hdr_frame_timing`` loads its copy of the settings for
stages 8, 9 and 16 when the frame's first pixel enters that stage, and a unit that uses a
setting further down carries it along with the pixel.

Frame timing
~~~~~~~~~~~~

The input register takes a pixel when ``in_valid`` is high and the domain has seen an
``in_sof`` since reset. The sideband x and y are the pixel's own position. In the cycle
after it takes the ``in_sof`` pixel, while that pixel is in stage 1, the unit takes the
settings, derives C = min(ceil(WIDTH / 128), 16) and
R = min(ceil(HEIGHT / 128), 12), increments the frame counter, and decides grid-valid.
Grid-valid is the AND of the previous frame's ``frame_clean`` and ``frame_complete``, no
``VBLANK_ERROR`` at this ``in_sof``, equal ``WIDTH`` and ``HEIGHT``, ``GRID_ENABLE`` and
the previous frame's ``~frame_muted``, which together give the rule of *Etretat-HDR
interface*, section Grid. The read half of the grid is the parity of the frame
counter before the increment, so the first frame after reset reads half 0 and builds
half 1.

``MUTE`` is held in the register file as ``set_mute`` beside ``set_grid_enable``. Both
are loaded by a write of ``CONTROL`` with lane 0 enabled and cleared by the AXI domain's
reset, and bit 1 of a ``CONTROL`` read returns ``set_mute``. The frame timing keeps the
frame's copy ``frame_muted``, loaded from ``set_mute`` at the ``in_sof`` pixel and cleared
by the core domain's reset. ``set_mute`` crosses from ``clk_axi`` to ``clk`` as
``set_grid_enable`` does and is read only at ``in_sof``.

The three error flags live in the core domain. The register block clears them by
toggling ``status_clear_toggle`` with the mask ``status_clear`` held. A flag set in the
cycle of a clear stays set.

Zeroed pixels
~~~~~~~~~~~~~

The pixels that the sections Broken streams and Mute of the interface name leave as
zero. Each pixel carries a zero tag in ``zero_line``, one register for each of stages 2 to 23 beside
the sideband and the markers. The tag is set from stage 1 and clears ``out_pixel`` only in
the output register. The pixel itself passes the whole path unchanged, so the
tags alter no accumulate, grid fetch or table read. A zeroed
pixel can still carry an unknown value (a line buffer word never written) down to
``pixel_s23``, and the grid that its frame builds is never sliced.

.. list-table::
   :header-rows: 1

   * - Register
     - Set
     - Tags
   * - ``geometry_invalid``
     - at each ``in_sof``, from ``WIDTH`` and ``HEIGHT`` out of range
     - every pixel of the frame, its ``in_sof`` pixel from the settings directly
   * - ``frame_complete`` (existing)
     - at the ``in_eol`` pixel of line ``HEIGHT`` - 1
     - every later pixel up to the next ``in_sof``
   * - ``beyond_width``
     - at a pixel with x = ``WIDTH`` - 1 without ``in_eol``, cleared by ``in_eol`` and
       ``in_sof``
     - the later pixels of the line, also those at x = 2047 in a line of more than 2048
   * - ``previous_line_words``, ``previous_line_overrun``
     - at each ``in_eol`` pixel: the words floor(n / 4) that the line wrote in full, and
       whether it ran past x = 2047
     - pixels of the next line, not the first of the frame, with x >> 2 at or above that
       count, or at x = 2047 after an overrun
   * - ``hblank_broken_line``
     - with ``HBLANK_ERROR`` at a line's first pixel, cleared by ``in_eol`` and ``in_sof``
     - the pixels of that line with x < 16
   * - ``frame_muted``
     - at each ``in_sof``, from ``set_mute``
     - every pixel of the frame, its ``in_sof`` pixel from ``set_mute`` directly
   * - none (``frame_cut``)
     - an ``in_sof`` pixel in stage 1 while another ``in_sof`` pixel is in stages 2 to 7
     - every pixel from stage 2 to the older ``in_sof`` as it moves to the next stage

The cut window follows from the settings copies. The unit takes a frame's settings at
edge N + 1 for its ``in_sof`` pixel taken at edge N, and ``cfg_s8``, ``cfg_s9`` and
``cfg_s16`` load from the copy before them when that pixel enters stages 8, 9 and 16, at
edges N + 7, N + 8 and N + 15. A second ``in_sof`` taken at edge N + k reaches ``cfg_s9``
at edge N + k + 8. For k <= 6 that is no later than N + 14, so the first frame loads the
second frame's ``FACTOR`` and ``OFFSET`` into ``cfg_s16``, and for k <= 5 also its
geometry, read half and grid-valid flag into ``cfg_s8`` and ``cfg_s9``. With k >= 7 every
copy of the first frame is loaded before the second frame's settings arrive, and no other
state of the path is shared between two frames' first pixels. The pixels of the first
frame are then in stages 2 to k + 1, which are the stages that ``frame_cut`` tags.

The line buffer sets the other windows. A line reads the previous line's word x >> 2,
which that line writes at its lane 3, so a line of n pixels leaves floor(n / 4) words of
its own. After a line past 2048 pixels, x stays at 2047 and every further pixel rewrites
lane 3 of word 511, so only x = 2047 of the next line reads a wrong value. A ``WIDTH``
that is not a multiple of 4 leaves the last word of every line unwritten (``WIDTH`` = 258
reads word 64 at x = 256 and 257), and pixels past ``WIDTH`` read words that the frame
never writes. The read of word 0 for the next line needs four idle cycles after the
``in_eol`` pixel. With fewer, the line's first read and this read reach ``next_word`` in
the wrong order, which spoils at most x = 0 to 8. With a valid grid the line's grid fetch
also lands too late for the first pixels when few idle cycles follow: at B = 12 for
x = 0 with four idle cycles, at B = 16 for x = 0 to 5 with none, x = 0 and 1 with four and
x = 0 with five, since the fetch takes 3 W requests. The tag takes x < 16, which holds
every spoiled pixel of these cases at every B with room to spare.

A frame after a broken vertical blanking needs no tag. It slices no grid, its first line
reads no line buffer word, and its settings copies are loaded only by its own
``in_sof``, so it is computed exactly. A core reset clears the tags with the rest of the
pipeline.

Linearize and merge
~~~~~~~~~~~~~~~~~~~

The table address is ``raw >> 4`` straight from the input register. The linearize unit
keeps ``raw & 15`` beside the read and interpolates in stage 4. The merge computes the hat
weights in stage 2 and their sum in stage 3, and takes the reciprocal from a 512-entry
constant table in stage 4. The table is built at elaboration by a constant function, so
the RTL holds no typed list. Stages 5 and 6 form the three products and their sum (25
bits). Stage 7 multiplies the sum by the upper and lower halves of the 23-bit reciprocal
and stage 8 adds them and keeps bits 39:24.

Splat
~~~~~

The splat sees each pixel's L at stage 8. The line buffer holds the previous line, four
pixels to a word (pixel 4w + j in bits 16j + 15 to 16j of word w). For each group of four
pixels it reads the previous line's word before it writes the current line's word to the
same address, so the port carries one read and one write for every four pixels. The
first line of a frame reads nothing and uses its own pixels as the previous line.

The bin count B is the package parameter ``BINS``. The RTL builds at every value from 12
to 16, and all nine macros keep their sizes. The bins divide the 16-stop range of Y
evenly, so the bin of a pixel is ``(Y * B) >> 16``, which is ``Y >> 12`` at B = 16. The
splat forms the bin from its stage-9 sum and registers it a stage ahead of the
accumulate, so the accumulate still starts from registers. The bin selects of the
accumulator and flush queue have 16 entries, with zero past bin B - 1.

An accumulator of B bin registers (sum 23 bits, count 8 bits) takes the pixels of a
cell segment, the part of one line inside one cell. A pixel adds Y to the sum and 1 to
the count of its bin in the cycle that it arrives, so the next pixel sees the new sum
even in the same bin. A segment ends at x mod 128 = 127 or at x = WIDTH - 1. The
accumulator then hands its contents to a flush queue of two banks and starts the next
segment. The queue sends each bank's B entries in bin order on a valid and ready stream
to the blur, with the cell index, the band index y >> 7 and flags for the first and last
line of the band. Pixels outside ``WIDTH`` or ``HEIGHT`` are not accumulated. When an
``in_sof`` pixel reaches the accumulate stage, the splat drops any segment of the old
frame and pulses ``frame_start``, which restarts the blur.

Two queued banks are needed because the blur takes a flush entry every four cycles, so
a segment's flush lasts 4 B cycles (48 at B = 12). With a short last cell (``WIDTH`` mod
128 of 4 to 16) the last segment of a line ends 4 to 16 cycles after the full one before
it, and the next line's first segment 164 cycles or more after that, so the second bank
holds the short segment while the first drains.

Blur
~~~~

The band memory holds, at words 0 to 255, the running sum and count of each cell and bin
of the current band (word ``16 c + k``: count in bits 63:32, sum in bits 31:0), and at
words 256 to 511 two normalized bands (word ``256 + 16 c + k``: slot 0 in bits 31:0 and
slot 1 in bits 63:32, each m1 in bits 15:0 and w1 in bits 31:16). Band b goes into slot
b mod 2.

The blur runs a fixed four-cycle step for each flush entry, with one band-port phase
each for the write-back, the flush read, the slot read and the slot write, so the port
needs no arbitration. On the first line of a band a flush entry is written without a
read. On the other lines it is read, added and written. On the last line of the band the
added entry is the band's final sum and count, and it also enters the blur. The blur keeps the final sums of two
cells in registers, so when the entries of cell c + 1 arrive it forms V1 and W1 of cell c
for each bin, and at the end of the band it does the last cell with a zero right
neighbor. A shared pipelined divider gives m1. The blur then reads the slot word of the
cell and bin, forms the y blur of row b - 1 from bands b - 2, b - 1 and b (a band before
0 counts as zero), and writes band b into slot b mod 2. At the last band of the frame it
also forms row R - 1 from bands R - 2 and R - 1 in the same pass. The divider has fixed
phases in the step for the mean and the two row divisions. Four bins of one grid row fill
a grid word, and the last bin B - 1 closes the last word of a cell with its unused lanes
written as zero. An empty neighborhood takes center(k) from a constant table of the
bins' centers. After the band's last line the blur drains B steps, one for each bin of
the last cell with a zero right neighbor, and then one tail step. The word goes through a four-entry queue to the slice's grid port. A step that
completes a word reserves its queue entry before it starts, so the queue never overflows
while the slice holds the port. Since W1 is at most 2^17, W1 >> 2 never exceeds 65535.

Grid row r lies in grid macro r mod 3, at word ``256 h + 64 (r div 3) + 4 c + (k div 4)``,
bin k in bits 16 (k mod 4) + 15 to 16 (k mod 4), where h is the half that the next frame
reads. A cell uses W = ceil(B / 4) words (3 at B = 12, 4 at 13 to 16). The band and grid
layouts keep the address strides of 16 bins and 4 words, so the address map does not
change with B and the unused words are never read.

Every row of the frame is written by the end of the blur's tail, 160 to 340 cycles
after the frame's last pixel at stage 8 (bound 900), so within the vertical blanking. The
blur then raises ``grid_done`` for one cycle.

Slice
~~~~~

The slice owns the three grid macros. Its own reads have priority and the blur's grid
writes wait for a free cycle. The cache holds three columns of the two grid rows in use,
with all B bins (96 B bits). The two rows lie in different macros, or are the same row,
so a column is fetched in W cycles. At the start of a line the slice fetches columns 0,
1 and 2 for the line's rows. When the pixel's first column c0 moves to c0 + 1, the slot
of column c0 is refilled with column c0 + 3, which is needed 128 pixels later. The fetch
for a line starts when the previous line's last pixel has left the select stage, and for
a frame's first line when ``grid_done`` has come and the previous frame's last pixel has
left it. The fetch reads half h = 1 - (read half of the current frame). The 32-cycle
horizontal blanking leaves room for the 3 W + 2 cycles a line start takes (14 at W = 4).

Column c is held in slot c mod 3, so the first column of a pixel is always in slot
c0 mod 3 and the second in the next slot. Where a fetch would read a column or row past
the grid it reads column C - 1 or row R - 1, so the clamped c1 and r1 need no special
case for the rows and columns. Each slot and grid word has its own clock gate (3 W in
all, 9 at B = 12). The cache keeps only the B bins of a column, so lanes past bin B - 1
in the last word are read but not stored. A fetch for a line
starts one cycle after the end-of-line pixel's select and takes 3 W requests, and a
refill of column c0 + 3 starts at x = 128 n + 64 and takes W. A blur write is taken in
any cycle in which its macro is not read, and ``grid_done`` must not come before the
frame's last grid write is taken.

The two bins k0 and k1 come from one shared select tree for each row and slot, and the
3-to-1 slot choice follows it. The tree has 16 positions, and those past bin B - 1
repeat that bin, so k1 = min(k0 + 1, B - 1) needs no special case and no index leaves
the cache. Y arrives late in stage 9, after the splat's adder, so Y * B is split over
two stages. Stage 10 registers ``Y[15:12]`` and ``(Y[11:0] * B) >> 12`` once for each
tree (six copies, to limit the fanout of the index). In stage 11 each tree looks k0 up
in a 256-entry constant table indexed by ``c = Y[15:12] * B + ((Y[11:0] * B) >> 12)``,
which gives ``k0 = max(c - 8, 0) >> 4``, equal to the interface's rule, and fk is formed
from the registered Y. The intensity interpolation takes two stages, then y and x one stage
each. The bin index and fraction come from the pixel's log luminance Y, which the splat forms
from its stage-9 registers (``luma_s9``), so the slice needs no line buffer of its own
and the latency stays at 24 cycles. Y travels with the pixel to stage 15, where
``grid_valid`` chooses it as the base when it is 0.

Compress
~~~~~~~~

The compress carries ``FACTOR`` and ``OFFSET`` of the pixel's frame along with it. The
exp2 mantissa comes from the 17-entry table E and an 8-bit interpolation in stage 19, and
the shift in stage 20. The curve address ``e >> 8`` leaves stage 20 for the OCURVE macro,
and ``e & 255`` waits two stages for the interpolation in stage 23.

Table port
~~~~~~~~~~

The table port drives the four table macros. The pixel path reads LIN0 to LIN2 in every
cycle with a valid pixel in stage 1 and OCURVE in every cycle with a valid pixel in stage
20. An AXI access takes a table in a cycle without such a read.

The register block and the table port talk through a four-phase handshake on level
signals. The register block raises ``table_request`` with the write flag, table, index
and data held. The table port takes a write into its single posting register and raises
``table_ack`` at once, and applies it in the table's next free cycle. A read waits until
no write is posted, reads in the table's next free cycle and raises ``table_ack`` with the
word. The register block then drops the request, and the table port drops the ack. A
request that falls before its read is done is abandoned. Both sides reset on their own
reset, and the register block answers SLVERR when it sees the core domain in reset
before the ack.

AXI slave and registers
~~~~~~~~~~~~~~~~~~~~~~~

The slave hands one access at a time to the register block on a valid and done
handshake and returns the response. The register block answers register accesses in the
cycle after the request and table accesses after the table port's ack. The settings and
status cross between ``clk_axi`` and ``clk`` as synchronous paths, since both clocks come
from one tree root and ``clk_axi`` rises only on rising edges of ``clk``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Accesses
   * - ``u_lin0``, ``u_lin1``, ``u_lin2``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - linearization table of one bracket
     - one read per pixel taken, AXI in free cycles
   * - ``u_ocurve``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - output curve
     - one read per pixel taken, AXI in free cycles
   * - ``u_linebuf``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - previous line, 2048 x 16 bits
     - one read and one write per four pixels
   * - ``u_band``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - band sums and counts, two normalized bands
     - flush and blur
   * - ``u_grid0``, ``u_grid1``, ``u_grid2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - grid rows r mod 3, two halves
     - slice reads first, blur writes

Each wrapper registers ``A_DOUT`` in ``read_data``, a register with no logic in front of
it, ties the BIST inputs inactive and the bit masks on, sets ``A_DLY`` to 1, and holds
``A_MEN`` low in test mode. ``A_REN`` is the enable and not the write, so the macro reads
only when it is asked to. Read data is valid in the second cycle after the request.

``A_DOUT`` changes only after a read, so ``read_data`` loads only in the cycle after one.
It sits behind a clock gate whose enable is the registered read strobe (``A_MEN`` and not
the write). The strobe resets to 1, so the first edge after a reset loads ``A_DOUT`` as an
ungated register would. The grid, band and line buffer read registers then stop between
their reads, and ``read_data`` holds its word until the next read.

Word maps
~~~~~~~~~

The derivative ``etretat_hdr_xga`` (section Derivative) has 256-word macros in place of the
512x64 strips. Each address is formed at the width of the macro that it drives. In the
table, x is the pixel's position in its line, c the cell column, k the bin, r the grid row
and h the half that the next frame reads.

.. list-table::
   :header-rows: 1

   * - Memory
     - Access
     - ``etretat_hdr``, 512 words
     - ``etretat_hdr_xga``, 256 words
   * - ``u_linebuf``
     - previous line, pixel x in bits 16 (x mod 4) + 15 to 16 (x mod 4)
     - ``x div 4`` for every x up to 2047
     - ``x div 4`` for x < 1024, none at x >= 1024
   * - ``u_band``
     - running sum and count of cell c, bin k
     - ``16 c + k``, c < 16
     - ``16 c + k``, c < 8
   * - ``u_band``
     - normalized slots of cell c, bin k
     - ``256 + 16 c + k``
     - ``128 + 16 c + k``
   * - ``u_grid0`` to ``u_grid2``
     - grid row r in macro r mod 3, bins 4 (k div 4) to 4 (k div 4) + 3
     - ``256 h + 64 (r div 3) + 4 c + (k div 4)``, r < 12
     - ``128 h + 64 (r div 3) + 4 c + (k div 4)``, r < 6

The derivative's grid takes 128 of its 256 words (two halves, two row groups, eight
columns, a stride of 4 words), so address bit 5 is always 0. An access whose index lies
past the derivative's map is not made, and ``A_MEN`` stays low for it. The product writes
the line buffer for every pixel up to x = 2047, inside ``WIDTH`` or not. In the derivative
a pixel at x = 1024 or beyond neither reads nor writes, since its word x div 4 - 256 would
land on the line in use (review finding X1). Its output is 0 in any case, because
``WIDTH`` is at most 1024.

The line buffer is written at the last pixel of each group of four (word x div 4) and
read one group ahead, at the group's first pixel (word x div 4 + 1), after a read of
word 0 that follows each end of line. In the product the read ahead at x = 2044 wraps to
word 0, and the read of word 0 after the end of line replaces its data before any pixel
uses it. The derivative makes no read ahead at x = 1020.

The blur takes a new frame's settings when that frame's ``in_sof`` reaches stage 8 and
restarts two cycles later. A grid word of the old frame sent in between goes into the
other half. This needs a vertical blanking far below the minimum, and no frame slices
that word before a good frame has written it again.

``make word-map-sim`` runs every bench run of the part's design description with a
monitor on each macro's ``A_MEN``, ``A_WEN`` and ``A_ADDR`` (review findings X2 and D2).
The monitor predicts each access from the input stream and from the flush entries that
the blur takes, and fails on an access that the map does not give, on one that comes out
of order and on one that does not come by its due cycle. It names the two cases above
apart from the faults.

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses predicted
     - When
   * - ``u_linebuf``
     - write at the last pixel of a group, read one group ahead
     - the cycle fixed by the pixel's arrival
   * - ``u_lin0`` to ``u_ocurve``
     - read for each valid pixel at its stage, AXI access at its request
     - the pixel's cycle, AXI in order of the requests
   * - ``u_band``, sums
     - read and write-back of each flush entry's cell and bin
     - 1 and 4 cycles after the entry is taken
   * - ``u_band``, slots
     - read and write of each band-end output's cell and bin
     - 10 cycles after a flush step, 4 cycles from read to write
   * - ``u_grid0`` to ``u_grid2``, writes
     - each word that a band-end output closes, in the order of the queue
     - in order, within 200 cycles, and before ``grid_done``
   * - ``u_grid0`` to ``u_grid2``, reads
     - each fetch job word by word: columns 0, 1 and 2 at a line or frame start, column
       c0 + 3 for a refill, clamped as the slice clamps them
     - one word a cycle from 2 cycles after the job's start, until a new job cuts it
       short

Three kinds of access cannot be predicted to the cycle from the input stream, so the
monitor checks their order and bounds their time. A grid write waits in the queue while
the slice reads its macro, so it is due 200 cycles after its step (81 at most in run
34). A drain step waits for room in the grid queue, so its accesses get 200 cycles more
than a flush step's. A table access by AXI is matched to its request, not to a pixel. A
curve read whose word comes from an unknown pixel value is counted apart, since any
8-bit address lies in the table. Accesses of steps that a restart drops are let go once
the accesses already issued have come, and are counted.

``make word-map-sim-case`` runs seven bad copies of the derivative's RTL side by side,
each in one bench run, and requires each to fail the word map on its own macros alone.
The bench column gives the bench's own verdict on the copy in that run (run 34).

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Run
     - Refused on
     - Bench
   * - ``linebuf_wrap``
     - a pixel at x >= 1024 writes the line buffer (X1)
     - ``long_lines``
     - ``u_linebuf``
     - fails
   * - ``slice_row_guard``
     - the slice reads grid row 6 at the words of row 0
     - ``bad_geometry``
     - grid macros
     - passes
   * - ``blur_grid_row_guard``
     - the blur writes grid row 6 at the words of row 0 (D1)
     - ``bad_geometry``
     - grid macros
     - passes
   * - ``blur_grid_column_guard``
     - the blur writes grid column 8 at the words of column 0 (D1)
     - ``bad_geometry``
     - grid macros
     - passes
   * - ``blur_slot_write_skip``
     - the band-end slot write of column 0, bin 0 is skipped (D2)
     - ``grid_timing``
     - ``u_band``
     - passes
   * - ``slice_grid_write_skip``
     - the grid word of column 0, word 0 is taken from the queue and not written (D2)
     - ``grid_timing``
     - grid macros
     - fails
   * - ``slice_fetch_swap``
     - a line fetch reads columns 0, 2 and 1 (D2)
     - ``bin_edges``
     - grid macros
     - fails

The guard copies write or read only for frames past the range, whose output is zero, and
the next good frame writes its whole grid again, so no bench run can see them.

Clocks and resets
-----------------

``hdr_clock_mux`` selects ``scan_clk`` in test mode, and its output is the root of every
register clock. ``hdr_clock_divider`` registers ``clk_axi_en`` and gates the root with a
clock gate whose test input is ``test_mode``, so that ``clk_axi`` runs while shifting.
Every register bank that loads on a common condition sits behind a clock gate of its
own, from the 4-bit fraction registers of a linearize stage to the 1,129 registers of
the blur's cell window, so that a register that holds its value draws no clock power.
The gates are described in the next section.

Each reset synchronizer is two registers on the clock root followed by a mux that selects
the reset pin in test mode. Its registers have no reset of their own. Every other
register is cleared asynchronously by its domain's synchronized reset. A core reset of 8
cycles clears the whole pipeline in its first cycle, and the register block sees
``CORE_RESET`` for at least three ``clk_axi`` edges, so it drops any table request
before the core leaves reset.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``hdr_clock_gate`` instance written in the RTL, a wrapper of
sg13g2_slgcp_1. The design has 103 of them, and 7,402 of its 7,865 registers sit behind
one (synthesis of run 28). The other 463 registers are on the root: the input register,
the sideband, marker and zero-tag delay lines and the output register of the frame
timing, the step phase and control state of the blur, splat and slice, the read strobes
of the memory wrappers, the AXI enable register and the reset synchronizers. Of these,
53 keep a hold multiplexer (run 28).

The test input of every gate is ``scan_en``, except the AXI clock gate, whose test input
is ``test_mode``. While shifting, every gate is therefore open and every register
shifts. In capture each gate follows its enable as in functional use. The floorplan
check refuses a gate with any other test input (``make check-floorplan-gate-case`` gives
it one).

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates
     - Enable
     - Where
   * - pixel stage
     - 48
     - valid bit of the stage before
     - linearize stages 2 to 4, merge stages 2 to 8, compress stages 16 to 23 (from
       ``stage_valid``), slice stages 10 to 15, splat stages a and b, segment, line buffer
       lanes, words and address
   * - load condition
     - 39
     - the condition that loads the bank
     - frame timing settings, ``cfg_s8``, ``cfg_s9``, ``cfg_s16``, line word count and
       idle count; splat bins and queue banks; blur step bank, cell window, x blur, slot
       word, band port and grid queue entries; slice cache words and write data
   * - busy set
     - 5
     - the unit's open work
     - slice fetch and requests; table port; register file; AXI slave
   * - read strobe
     - 9
     - registered read strobe (Memories)
     - every memory wrapper
   * - blur datapath
     - 1
     - registered busy flag, or ``frame_start``
     - final sums, x-blur rows, divider, band products and grid lanes (850 registers)
   * - AXI clock
     - 1
     - registered ``clk_axi_en``
     - root of ``clk_axi``

In the slice, stages 11 to 14 have three gates each. The select stage and the
transport of the log radiance open on the stage valid. The interpolation opens only for
a pixel whose frame slices a valid grid (the pixel's own grid-valid bit), and the copies
of the luminance Y only for a pixel whose frame does not, since Y is then the base.

Every gate but the AXI clock gate is also open while its unit's reset is low
(``hdr_clock_gate`` takes the reset and opens on it). A simulator that starts with the
reset pin low sees no falling reset edge, and the registers then take their reset values
only from clock edges during reset. The AXI clock gate keeps to its enable, since no
reset may re-phase ``clk_axi``.

Hazards
^^^^^^^

A gate that closes one edge too early loses a load, so each enable below is derived from
the edge on which its last register loads. ``make gating-cases`` runs the testbench on
four RTL copies whose gates close too early (the blur datapath without its hold, the
table port on the request alone, the AXI slave without ``axi_bvalid`` in its busy set,
and the grid fetch held on grid-valid) and requires it to fail on each.

Blur tail step
   A band-end step that starts at edge S loads ``current`` at S + 3 and moves its
   context through the six context registers at S + 4 to S + 24, one every four-cycle
   step. The last of them, ``grid_context``, pushes a grid word into the queue at S + 25
   for a middle row and at S + 27 for the frame's last row, and empties at S + 28. The
   tail step starts on the edge on which ``draining`` falls, so the band's last grid
   word is written 27 edges after it. ``datapath_busy`` is the OR of ``step_window`` and
   the window bits of the six contexts, registered, so it opens the gate for edges S + 2
   to S + 29, one edge before the first load and one after ``grid_context`` empties
   (29 edges after ``draining`` falls for the tail step). ``frame_start`` opens the gate as
   well, because the contexts are cleared on that edge. A stalled grid port does not
   stretch a step, because the contexts advance at fixed phases and a step reserves its
   queue entries before it starts. The stall only delays the start of later steps.

Handshakes
   The table port's gate is open while ``request``, ``ack`` or a posted or waiting
   access is set. ``ack`` falls on the edge after the request drops, and a posted write
   can wait a whole line for a cycle in which the pixel path does not read its table, so
   neither the request alone nor the ack alone would do. The AXI slave's gate is open
   while an access is accepted or held, and while ``axi_bvalid`` or ``axi_rvalid`` is
   high, since each falls on the edge that takes ``axi_bready`` or ``axi_rready``. The
   slave's two accept registers stay behind the AXI clock gate alone, so that they see a
   new valid. The register file's gate is open while the slave holds an access, while
   ``access_done`` is high (it falls on the edge after it rises) and while a table
   request waits for its ack.

Grid reads
   The slice's fetch and request gates open on their busy sets (a fetch job, a line or
   refill start, a pending frame-start fetch, a grid write, a request or a read tag) and
   never on grid-valid. The fetch for a frame's first line runs once ``grid_done`` has
   come and the previous frame's last pixel has left the select stage, which is before the
   ``in_sof`` at which grid-valid is decided. A fetch held on grid-valid would leave the
   cache empty for the first line of a frame with a valid grid.

Enable budget
   The enable must reach the gate's ``GATE`` pin its setup time (0.19 ns at the slow
   corner) before the gate's own clock edge, and the gate's clock runs ahead of its
   registers by the insertion delay from the gate to them. A register that launches an
   enable is clocked at about the time of the gated registers, so the enable has the
   period less the gate's setup, the insertion delay, the derates on both clock paths
   (about 0.1 ns) and the setup uncertainty (0.26 ns). In run 28 the insertion delay
   lies between 0.33 and 0.98 ns (median 0.66 ns) at the slow corner, which leaves 5.6
   to 6.3 ns at 140 MHz from the launching register's clock pin, or 5.2 to 5.9 ns for
   the logic after its clock-to-output delay (0.39 ns). Enables therefore come from
   registers or a few levels of logic. ``make path-classes`` reports the gate enables as
   a class of their own at both grades. On the final layout of run 28 the worst was the
   grid queue entry's push in the blur (``u_blur.g_fifo[1].u_gate``), at +1.807 ns at
   140 MHz. Since every gate but the AXI clock gate opens in reset, the core reset
   synchronizer's output reaches the gates over the reset tree, and on the final layout of
   run 30 that path is the worst (``u_core_reset.stage2_n`` to ``u_linebuf.u_read_gate``),
   at +1.015 ns at 140 MHz and +2.568 ns at 115 MHz; the worst hold is +0.338 ns at the
   fast corner.

Gate table
^^^^^^^^^^

The table lists every gate of the design with its enable as the RTL writes it, the
registers behind it and its test input. ``make clock-gate-table`` writes it from the RTL
and the synthesized netlist, and ``make clock-gate-table-check`` fails when it differs
from the netlist's or when a gate's test input is not the one above.

.. include:: clock_gates.rst

Test
----

Every register is a scan register (sg13g2_sdfrbpq), stitched into eight chains by
location after a first global placement, together with the spare flops (Spare cells).
Every clock gate, the spare groups' gates among them, is open while ``scan_en`` is high,
so each register shifts on every ``scan_clk`` edge.
No chain ends on a synchronizer's first stage or on a spare. No lockup latch is on the
cell list, so hold between clock branches in shift mode is met with buffers, which the
flow repairs against the shift-mode constraints (Hold in both modes).

Size and bin count
------------------

The requirements plan about 32,000 cells and let the bin count B set the size, from 12
to 16. The RTL was synthesized once at each value with the flow's own settings (``make
synth-bins``), and B is the value whose cell count, as the sign-off command counts it,
lies nearest 32,000:

.. list-table::
   :header-rows: 1

   * - B
     - Cells
     - Without buffers
     - Registers
     - Cell area (um2)
   * - 12
     - 37,655
     - 36,581
     - 7,808
     - 762,498
   * - 13
     - 38,631
     - 37,524
     - 8,099
     - 785,962
   * - 14
     - 38,568
     - 37,448
     - 8,372
     - 795,908
   * - 15
     - 39,413
     - 38,230
     - 8,657
     - 817,095
   * - 16
     - 39,847
     - 38,540
     - 8,918
     - 830,672

Each bin costs about 280 registers (the splat accumulator and its two queue banks, the
blur's cell window and six cache entries of the slice), so no value in range reaches
32,000. Most of the rest is fixed by the pipeline and the grid path's control. The
figures are from the survey of run 5.

The planned size was corrected after the survey to 38,000 cells, beside the requirements'
estimate of about 32,000, and the outline frozen at 12 bins is held as a limit on die
area (3,726,000 to 3,728,100 um2). The block is built with B = 12. The survey above was
made at 8.695 ns. Synthesis of the RTL of releases 2.0 and 2.1 at the 140 MHz period
(7.142 ns) gave 38,164 cells and 770,396 um2 of standard cells (run 16), 0.4% over the
corrected plan and 19% over the estimate. Against release 1.1's synthesis at 8.695 ns
(37,917 cells, 766,062 um2) it added 247 cells and 4,300 um2, since synthesis maps the
arithmetic for speed at the shorter period. The release 3.0 RTL gives 37,877 cells and
7,865 registers at 7.142 ns (run 30; 37,830 cells in run 28, before the gates opened in
reset). Its 103 clock gates take the place
of the hold multiplexers of the registers behind them, which saves more cells than the
gates and 21 more registers add.

The tables below were made from the RTL of releases 2.0 and 2.1. Release 3.0 changes its
clock gating and adds the MUTE logic, and leaves the arithmetic that the tables attribute
as it was. The cells by unit come from a synthesis at 7.142 ns that keeps each unit and wrapper
as a module (``make synth-units``, run 18). It gives 38,296 cells and 771,015 um2, 0.35% and 0.08%
over the flat netlist, because the unit borders stop some optimization, so the table
gives shares rather than the flat count. Cells and area are standard cells only, and
registers are flip-flops (the 34 clock gates count as cells).

.. list-table::
   :header-rows: 1

   * - Part
     - Module
     - Cells
     - Registers
     - Area (um2)
     - Cells (%)
     - Area (%)
   * - ``u_slice``
     - ``hdr_slice``
     - 10,943
     - 2,007
     - 211,062
     - 28.6
     - 27.4
   * - ``u_blur``
     - ``hdr_blur``
     - 10,114
     - 2,593
     - 225,559
     - 26.4
     - 29.3
   * - ``u_merge``
     - ``hdr_merge``
     - 6,098
     - 314
     - 87,692
     - 15.9
     - 11.4
   * - ``u_splat``
     - ``hdr_splat``
     - 4,539
     - 1,458
     - 109,504
     - 11.9
     - 14.2
   * - ``u_compress``
     - ``hdr_compress``
     - 2,350
     - 151
     - 35,432
     - 6.1
     - 4.6
   * - ``u_frame_timing``
     - ``hdr_frame_timing``
     - 1,330
     - 607
     - 39,993
     - 3.5
     - 5.2
   * - ``g_linearize[0].u_linearize``
     - ``hdr_linearize``
     - 408
     - 24
     - 5,975
     - 1.1
     - 0.8
   * - ``g_linearize[2].u_linearize``
     - ``hdr_linearize``
     - 406
     - 24
     - 5,958
     - 1.1
     - 0.8
   * - ``g_linearize[1].u_linearize``
     - ``hdr_linearize``
     - 405
     - 24
     - 5,946
     - 1.1
     - 0.8
   * - ``u_regs``
     - ``hdr_regs``
     - 387
     - 88
     - 8,397
     - 1.0
     - 1.1
   * - ``u_table_port``
     - ``hdr_table_port``
     - 379
     - 47
     - 6,693
     - 1.0
     - 0.9
   * - ``u_axi_slave``
     - ``hdr_axi_slave``
     - 154
     - 54
     - 4,135
     - 0.4
     - 0.5
   * - line, band and grid memory wrappers (5)
     - ``hdr_sram_512x64``
     - 485
     - 320
     - 16,892
     - 1.3
     - 2.2
   * - table memory wrappers (4)
     - ``hdr_sram_256x32``
     - 208
     - 128
     - 6,866
     - 0.5
     - 0.9
   * - clock and reset wrappers (3)
     - ``hdr_clock_mux``, ``hdr_reset_sync``
     - 7
     - 4
     - 256
     - 0.0
     - 0.0
   * - top glue
     - ``etretat_hdr``
     - 83
     - 1
     - 655
     - 0.2
     - 0.1
   * - total
     -
     - 38,296
     - 7,844
     - 771,015
     - 100.0
     - 100.0

The slice and the blur hold over half the cells. The breakdown by main structure below
is made from the flat netlist that the layout is built from (``make structure-breakdown``
on the synthesis of run 16: 38,164 cells, 7,844 registers, 770,396 um2, every cell in
one row). Registers are sorted into structures by their RTL names. A logic cell goes to
the structure whose registers it feeds, so a stage's row holds the logic in front of
that stage; a cell that feeds registers of several structures of one unit goes to that
unit's shared row, and one that feeds several units to the last row. Cells that feed a
clock pin or an asynchronous reset form the clock and reset network rows. This sorting
by fan-out is an attribution rule, not a boundary that synthesis kept: logic that one
unit computes for another lands with the receiving structure (most of the blur's step
sum row is the splat's flush-bank select, and the blur's grid-queue read selects sit in
the slice's fetch control).

.. list-table::
   :header-rows: 1

   * - Unit
     - Structure
     - Cells
     - Registers
     - Area (um2)
     - Cells (%)
     - Area (%)
   * - slice
     - grid cache
     - 1,621
     - 1,152
     - 62,372
     - 4.2
     - 8.1
   * -
     - bin index and selects (stages 10 and 11)
     - 3,300
     - 180
     - 48,018
     - 8.6
     - 6.2
   * -
     - intensity interpolation (stages 12 and 13)
     - 3,109
     - 204
     - 46,637
     - 8.1
     - 6.1
   * -
     - y interpolation (stage 14)
     - 1,354
     - 32
     - 18,211
     - 3.5
     - 2.4
   * -
     - x interpolation (stage 15)
     - 697
     - 16
     - 9,480
     - 1.8
     - 1.2
   * -
     - position, fraction and log transport
     - 447
     - 278
     - 15,715
     - 1.2
     - 2.0
   * -
     - fetch control and grid port
     - 728
     - 145
     - 14,327
     - 1.9
     - 1.9
   * -
     - shared within slice
     - 22
     - 0
     - 194
     - 0.1
     - 0.0
   * - blur
     - cell window
     - 1,179
     - 1,125
     - 56,067
     - 3.1
     - 7.3
   * -
     - x blur
     - 701
     - 147
     - 14,528
     - 1.8
     - 1.9
   * -
     - divider inputs
     - 1,484
     - 103
     - 23,092
     - 3.9
     - 3.0
   * -
     - divider stages
     - 2,426
     - 398
     - 46,628
     - 6.4
     - 6.1
   * -
     - band products
     - 1,722
     - 128
     - 27,198
     - 4.5
     - 3.5
   * -
     - band port and slot word
     - 444
     - 139
     - 10,716
     - 1.2
     - 1.4
   * -
     - grid words and queue
     - 678
     - 408
     - 24,177
     - 1.8
     - 3.1
   * -
     - step sum and count
     - 1,124
     - 31
     - 15,261
     - 2.9
     - 2.0
   * -
     - step control
     - 453
     - 114
     - 9,800
     - 1.2
     - 1.3
   * -
     - shared within blur
     - 526
     - 0
     - 6,015
     - 1.4
     - 0.8
   * - merge
     - hat weights
     - 211
     - 81
     - 5,674
     - 0.6
     - 0.7
   * -
     - reciprocal table
     - 1,375
     - 69
     - 18,725
     - 3.6
     - 2.4
   * -
     - weight products and sum
     - 2,046
     - 94
     - 29,333
     - 5.4
     - 3.8
   * -
     - reciprocal product
     - 2,374
     - 54
     - 32,189
     - 6.2
     - 4.2
   * -
     - merged sum
     - 117
     - 16
     - 2,068
     - 0.3
     - 0.3
   * - splat
     - line buffer port and words
     - 364
     - 206
     - 12,313
     - 1.0
     - 1.6
   * -
     - window and luminance
     - 532
     - 70
     - 9,299
     - 1.4
     - 1.2
   * -
     - accumulator bins
     - 1,496
     - 372
     - 31,073
     - 3.9
     - 4.0
   * -
     - queue banks
     - 767
     - 764
     - 37,466
     - 2.0
     - 4.9
   * -
     - segment and flush control
     - 235
     - 46
     - 4,652
     - 0.6
     - 0.6
   * -
     - shared within splat
     - 37
     - 0
     - 350
     - 0.1
     - 0.0
   * - compress
     - scale, detail and log sum
     - 964
     - 83
     - 15,279
     - 2.5
     - 2.0
   * -
     - exp2
     - 699
     - 36
     - 10,244
     - 1.8
     - 1.3
   * -
     - output curve
     - 697
     - 32
     - 9,968
     - 1.8
     - 1.3
   * - frame timing
     - input register and position
     - 203
     - 84
     - 5,577
     - 0.5
     - 0.7
   * -
     - settings copies
     - 453
     - 205
     - 14,254
     - 1.2
     - 1.9
   * -
     - stream checks and status
     - 239
     - 35
     - 4,434
     - 0.6
     - 0.6
   * -
     - sideband and zero-tag delay lines
     - 316
     - 264
     - 13,590
     - 0.8
     - 1.8
   * -
     - output register
     - 39
     - 19
     - 1,141
     - 0.1
     - 0.1
   * -
     - shared within frame timing
     - 77
     - 0
     - 998
     - 0.2
     - 0.1
   * - linearizers
     - fraction delay
     - 24
     - 24
     - 1,181
     - 0.1
     - 0.2
   * -
     - table interpolation
     - 1,198
     - 48
     - 16,763
     - 3.1
     - 2.2
   * - register access
     - AXI slave
     - 153
     - 54
     - 4,122
     - 0.4
     - 0.5
   * -
     - settings and status clear
     - 130
     - 53
     - 3,890
     - 0.3
     - 0.5
   * -
     - register read and table request
     - 242
     - 35
     - 4,340
     - 0.6
     - 0.6
   * -
     - table port
     - 337
     - 47
     - 5,929
     - 0.9
     - 0.8
   * -
     - shared within register access
     - 14
     - 0
     - 145
     - 0.0
     - 0.0
   * - memory wrappers
     - table read registers
     - 128
     - 128
     - 6,271
     - 0.3
     - 0.8
   * -
     - line, band and grid read registers
     - 320
     - 320
     - 15,676
     - 0.8
     - 2.0
   * -
     - table SRAM inputs
     - 55
     - 0
     - 855
     - 0.1
     - 0.1
   * -
     - line, band and grid SRAM inputs
     - 10
     - 0
     - 82
     - 0.0
     - 0.0
   * - clocks, resets and ports
     - clock divider
     - 1
     - 1
     - 49
     - 0.0
     - 0.0
   * -
     - reset synchronizers
     - 4
     - 4
     - 196
     - 0.0
     - 0.0
   * -
     - clock gates
     - 34
     - 0
     - 1,049
     - 0.1
     - 0.1
   * -
     - clock network
     - 1
     - 0
     - 20
     - 0.0
     - 0.0
   * -
     - reset network
     - 2
     - 0
     - 40
     - 0.0
     - 0.0
   * -
     - tie cells
     - 2
     - 0
     - 15
     - 0.0
     - 0.0
   * -
     - output port drivers
     - 12
     - 0
     - 87
     - 0.0
     - 0.0
   * - shared between units
     -
     - 241
     - 0
     - 2,624
     - 0.6
     - 0.3
   * - total
     -
     - 38,164
     - 7,844
     - 770,396
     - 100.0
     - 100.0

The arithmetic on the pixel and grid paths holds most of the block: the slice's three
interpolation stages (5,160 cells), the merge's weight products and reciprocal (5,795),
the blur's divider (3,910) and band products (1,722), the linearizers' and the compress
stage's interpolations and exp2 (3,558), and the slice's bin index and selects (3,300
cells for 180 registers). Together they are about 23,400 cells, 61% of the block. The
grid storage (the slice's cache, the blur's cell window, the splat's accumulator bins
and queue banks) is about 5,100 cells, and the control of every unit together under
2,300.

The gap of 6,164 cells between the synthesized 38,164 and the requirements' estimate of
about 32,000 therefore lies in the arithmetic, not in the grid path, whose cache, queue
banks and divider rate are at the floor that its deadlines set (design review, items A1
to A4). Two properties of the approved cell list make that arithmetic larger than a
count of operators suggests: the four-input multiplexer is off the list, so the bin
selects are trees of two-input multiplexers, and the complex gates of drive strength 1
are off it too. Both are readings of the netlist's cell mix, not measured against a
synthesis without those bars. The corrected plan of 38,000 cells covers the block to
within 164 cells (0.4%).

Floorplan
---------

The die is a 3:2 rectangle with its origin at (0, 0). The core is inset 30.24 um at the
west and east and 22.68 um at the north and south, which are 30 and 20 um rounded up to
the site and row grid, so the core is 3:2 within 0.4%. At RTL freeze (12 bins) the core
was sized to 52% utilization, counting the synthesized standard-cell area after every
register became a scan register (875,833 um2) and the nine macros (948,466 um2)::

    core area   = (875,833 + 948,466) / 0.52  = 3.508 mm2
    core height = sqrt(3.508 mm2 / 1.5)       = 1529.3 um, 405 rows = 1530.90 um
    die height  = 1530.90 + 2 x 22.68         = 1576.26 um
    die width   = 1.5 x 1576.26               = 2364.48 um (core 2304.00 um, 4800 sites)
    die area    = 3,727,035 um2

The floorplan check reads a start utilization of 52.4% on the placed layout of run 28,
from the synthesized instances as they reach the placement (870,785 um2), the spare cells
(29,898 um2) and the macros. Without the spares it is 51.6%. The floorplan stage's own
report, before the spares are placed, is 1,829,257 um2 or 52%. Release 2.1 read the same
52.4% with 872,901 um2 of synthesized cells and 27,523 um2 of spares (run 21). The
synthesized cells of release 3.0 take about 2,100 um2 less, because the clock gates
replace the hold multiplexers of the registers behind them, and the spare clock gates add
about 2,400 um2. The outline stays as frozen at RTL freeze, and nothing is added to refill
it. The bound is 52 +- 1%, so about 20,000 um2 more may be added before the outline must
change.

The macros keep R0 or MX, so that their upright Metal4 supply pins cross the Metal5
straps, and each macro's pin edge faces the logic that uses it.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Orientation
     - Place
   * - north
     - ``u_grid0``, ``u_grid1``
     - R0, pins south
     - flush with the top edge, centered, 40 um apart
   * - second
     - ``u_grid2``, ``u_band``
     - MX, pins north
     - 170 um channel below the north row, same x
   * - table
     - ``u_lin0``, ``u_lin1``, ``u_lin2``, ``u_ocurve``
     - R0, pins south
     - pin edge 150 um above the line buffer's top, from 40 um off the west edge,
       40 um apart
   * - corner
     - ``u_linebuf``
     - MX, pins north
     - flush with the bottom and east edges

The grid channel holds the blur and the grid and band ports, the middle band between the
second row and the table row holds the slice and the splat accumulators, and the south
band holds the input, linearize, merge, compress, output and AXI logic. The table
row's last macro (``u_ocurve``) overlaps the line buffer in x by about 310 um, and their
pin edges face each other across the 150 um channel, which leaves 110 um of placement
inside the halos. The middle band is 518 um high. Halos are 20 um, and soft blockages 50 um deep sit in the channel
mouths so that the placer leaves room for the wires that enter them.

The 197 signal pins are on Metal2 on the south edge, 5.28 um apart (11 tracks), with
20 um between groups, from x = 50.40 to 1145.76 um. All lie west of the line buffer, whose
west edge is at x = 1549.44 um.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps, 2.2 um wide every 20 rows, run across the
core, and over each macro a Metal5 grid at a 20 um pitch crosses the macro's VDD!,
VDDARRAY! and VSS! pins, which all join the block's VDD and VSS. TopMetal1 straps, 3 um
wide every 75.6 um and alternating between the nets, run upright across the whole block
and are its supply pins. Metal5 runs in the same direction as the rails, so the rails
connect straight up to the TopMetal1 straps. The static drop limit is 2% of the supply
on each net, from the landings of the chip's TopMetal2 straps that the integration notes
give.

Clock tree
----------

The clock mux is placed beside the ``clk`` pin. The register tree is built with
sg13g2_buf_4, buf_8 and buf_16, clusters of at most 8 sinks (the Liberty fanout limit)
within 60 um, and a skew bound of 0.15 ns. The SRAM clock pins leave the root on a trunk
of their own, one tap buffer at each macro, and the register tree waits behind delay
buffers at its root, so the macros are clocked 0.85 to 1.0 ns ahead of the registers that
feed and capture them. The lower bound keeps the 512x64 read at 140 MHz about 0.3 ns of
slack after placement spread. Trim buffers set each macro's lead after global routing and again
on extracted wires.

A clock gate is placed by its data pins, which may lie far from its registers, so after
the timing-driven global placement every gate of the design is moved to the centre of
its registers, before legalization. The tree then builds each gate's branch behind the
gate. The spare groups' gates stay in their groups. The clock stage notes the branch of
every register (the gate ahead of it, or the root) before the tree is built, and stops if
a leaf net drives registers of two gates, or of a gate and the root, or if a register has
changed branch. In run 28 the 103 gates moved by 238 um on average and 902 um at most,
and none of the 2,295 leaf nets mixed two branches. The buffer list is the same for the
gated branches.

Hold in both modes
------------------

Hold is repaired in both modes, first against the functional constraints at the slow and
fast corners and then against the shift-mode constraints, at the clock tree, after global
routing and on the routed layout. In shift mode every register runs on ``scan_clk``
through the clock mux, the AXI clock gate is open, and each port refers to the register
nearest the mean ``scan_clk`` arrival with a minimum delay of 0. The AXI registers sit
behind the divider's gate, about 0.13 ns later than that register, so the AXI, reset and
``clk_axi_en`` inputs need hold buffers in shift mode that functional mode does not ask
for. The repair aims at 0.08 ns in both modes, 0.03 ns above the sign-off target of
0.05 ns. On the worst shift path of run 16 the flow's extraction and sign-off differed by
4 ps (+0.032 and +0.035 ns), and the repair at the clock tree and global route works on
estimates that move more by the end of routing, so the margin leaves several times that gap. In
run 21 the routed layout read +0.088 ns in the flow's extraction and +0.085 ns at sign-off
on the worst hold path.

The shift repair may only add delay on paths that functional setup does not bind. ``make
hold-modes`` times each stage as saved before and after its shift repair and fails if
functional setup falls by more than 5 ps or a port budget is missed. The figures of run
21, in ns at the slow corner for setup and ports and at the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Functional setup
     - AXI inputs
     - Resets
     - ``clk_axi_en``
     - Shift hold, fast
   * - clock tree
     - +0.278, +0.278
     - +3.894, +3.846
     - +2.263, +2.158
     - +2.218, +2.117
     - +0.056, +0.080
   * - global route
     - +0.391, +0.397
     - +3.874, +3.783
     - +2.132, +2.133
     - +2.078, +2.079
     - +0.046, +0.041
   * - routed
     - +0.340, +0.340
     - +3.800, +3.800
     - +2.160, +2.160
     - +2.082, +2.082
     - +0.088, +0.088

Each cell gives the figure before and after the shift repair. The other port groups
moved by less than 0.07 ns and keep at least +0.59 ns. At global route the stage is timed
again on a fresh global route of the layout with its decaps, which reads about 0.05 ns
below the stage's own estimate (+0.091 ns), and the routed stage repairs it.

Spare cells
-----------

A metal-only change can add no cell, so the layout carries spare groups for it. A group
holds 25 cells (``spare_group`` in ``flow/settings.tcl``), fixed in three rows about
43 um wide:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use in a metal-only change
   * - 2 ``inv_2``, 3 ``buf_2``, 1 ``buf_4``
     - inversions, and the only repair of hold or drive, since the flow's repairs add
       cells
   * - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``a21oi_2``, ``xor2_1``,
       ``xnor2_1``, 2 ``mux2_2``
     - the gates of a small logic change
   * - 2 ``sdfrbpq_1``
     - a register with reset, already a scan register on a chain
   * - 1 ``slgcp_1``, the group's clock gate
     - clocks the two flops, closed until a change uses one of them
   * - 2 ``antennanp``, unconnected
     - the only antenna repair: a 250 um Metal2 run to a ``buf_2`` input has a ratio of
       about 235, against a limit of 200
   * - 4 ``tielo``, 1 ``tiehi``
     - ties for every logic input, both flops' data and the gate's enable (low) and the
       flops' resets (high), at most 8 loads each

The core is cut into 10 x 7 tiles of 230.4 x 218.7 um, and every tile gets one group at
the free place nearest its centre, at least 40 um from any macro unless the tile has no
other room (9 tiles). A tile that holds only one or two rows at its edge takes the rows
of its neighbour. Seven more groups sit at the register centre of the frame timing, the
AXI slave, the register file and the output stage in the south band, and of the splat,
blur and slice control. On the placed layout of run 28 the floorplan check finds 77
groups of 1,925 cells and 29,898 um2, 0.85% of the core, counted in start utilization
(52.4%), and every placed cell within 233 um of a spare of each type.
Logic outputs stay open, and the logic, ties and diodes are held against repair.

The spare flops and the group's gate are left free for the stitch, the tree and hold
repair. The stitch chains the flops (no chain ends on one) with their data tied low. The
gate takes the ``clk`` tree, or ``clk_axi`` in the two groups beside the register file
and the AXI slave. Its ``GATE`` pin is on the group's low tie and its test input ``SCE`` on
``scan_en``, and its output clocks the group's two flops alone. The spare flops therefore
shift in test and stop in functional use, where nothing reads them, and the equivalence
checks accept them as such. The floorplan check refuses a group whose gate is missing,
whose ``GATE`` is not on the group's tie, whose ``SCE`` is not on ``scan_en``, or whose
flops hang elsewhere.

A metal-only change reconnects a spare's inputs from its tie to the new logic, routes its
output, and leaves every cell in place. A change that uses a spare flop also moves the
group gate's ``GATE`` pin to the group's high tie, which opens the gate for good and
leaves the clock tree alone. The constraints hold the ``GATE`` pins of all spare gates at
1 for timing, in both modes, because the timer reads a gate whose enable is a constant 0
as stopped even where its test input opens it in shift. Every spare flop is therefore
timed as a change that uses it leaves it. The spare list of the hand-off folder gives each
spare's group, type and position, for the flops their clock and scan nets, and for the
gates their ``GATE`` net.

Decaps
------

After global routing and its repairs, and before detailed routing, the free sites take
``decap_8`` and ``decap_4``. The target is every free site outside the reserve and the
keep-outs below, widest cell first. Each row is cut into pieces of 41 sites (19.7 um). A piece that
takes decaps keeps a free run of five sites, for the cells that routing and the routed
stages still add (SRAM clock trims and hold buffers of four or five sites, diodes of
three), and a piece without such a run takes none. No decap lies within 30 um of an SRAM
clock pin or 10 um of a port buffer or port register. A cell added after the decaps
takes the place of the decaps under it, which are removed one by one, a cell added on a
port's net (a hold buffer at a scan chain's head) also clears the decaps within 10 um of
it, and plain filler takes what is left at the finish. Decaps placed after detailed routing would break the
kit's Metal1 spacing, so none is added then.

Run 21 has 74,411 decaps (62,183 ``decap_8`` and 12,228 ``decap_4``) of 878,520 um2, in
23,550 of the 31,540 row pieces. The routed stages added 6 cells, all in reserve runs,
and removed no decap.

Speed grades
------------

One layout serves both grades. It is synthesized, placed, repaired and routed at the
140 MHz period, and each grade is signed off with its own configuration and limits.
Only the period differs between them. ``clk_axi`` is ``clk`` divided by 2 through the
same clock gate in both, and the port budgets are absolute times, so the 140 MHz grade
leaves less time inside the block on every port than the 115 MHz grade does.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - ``clk``
     - ``clk_axi``
     - ``scan_clk``
   * - 140 MHz
     - ``signoff/etretat_hdr_140.toml``
     - 7.142 ns
     - 14.284 ns
     - 40 ns
   * - 115 MHz
     - ``signoff/etretat_hdr.toml``
     - 8.695 ns
     - 17.39 ns
     - 40 ns

The functional constraints take the period from ``CLOCK_PERIOD_NS`` and default to
7.142 ns. The 115 MHz configuration sets it to 8.695 ns. A sensor of 2048 x 1536 at
40 frames/s needs 127.8 MHz at the minimum blanking, so the 140 MHz grade leaves about 9%
for further sensor blanking. The RTL, the latency of 24 cycles, the pins, the outline and
the cell list are the same in both grades.

So what the grades share is written once: one file for each mode, arranged by clock
(``clk`` with the grade's period, ``clk_axi`` generated from it, uncertainty and
derates) and then by interface (boundary cells and loads, the input stream and resets
on ``clk``, the output stream, ``clk_axi_en``, AXI4-Lite on ``clk_axi``, the scan ports).
The shift-mode file has ``scan_clk`` alone and is the same for both grades. The one
exception is the cut from ``scan_in`` in functional mode, which holds ``scan_en`` at 0: the
equivalence check of the stitched netlist with ``scan_en`` at 0 proves that ``scan_in``
then reaches no register. In functional mode ``scan_out`` carries the last register of
its chain and is timed with the output stream's 3.9 ns; in shift mode every port has
16 ns each way of the 40 ns ``scan_clk``.

Power
-----

The block must draw at most 61.5 mW at 140 MHz and 50.5 mW at 115 MHz on the workload,
which are the power goals of the two grades' sign-off limits. The figure is that of the
sign-off power check on the routed layout at the typical corner, with the activity of the
testbench's workload run at the grade's period. The workload has 128,216 cycles, 98,304
of them with a pixel: the table load, then three frames of 128 lines of 256 pixels, each
line followed by 32 idle cycles, with vertical blanking between the frames. The activity
comes from a simulation without cell delays, so glitch power is left out. ``make
power-report`` sums each grade's power check by group, unit, register class and clock
tree level, and compares the sums with those of release 2.2.

The baseline is release 2.2, whose layout of run 26 is taken apart in *Run 27: power
breakdown of release 2.2*. Each group below includes its own leakage, which is 0.07 mW in
all at both grades. The release 3.0 figures are those of the sign-off run, run 30; the
first layout, run 28, drew 43.03 mW and 35.36 mW before the gates opened in reset.

.. list-table:: Power by group, typical corner (mW)
   :header-rows: 1

   * - Group
     - 140 MHz, release 2.2
     - 140 MHz, run 30
     - 115 MHz, release 2.2
     - 115 MHz, run 30
   * - clock (tree and clock pins' nets)
     - 13.48
     - 10.87
     - 11.07
     - 8.93
   * - sequential
     - 26.88
     - 12.95
     - 22.08
     - 10.63
   * - combinational
     - 11.19
     - 8.74
     - 9.20
     - 7.19
   * - macro (nine SRAMs)
     - 16.72
     - 11.21
     - 13.73
     - 9.20
   * - total
     - 68.28
     - 43.76
     - 56.09
     - 35.95

Run 30 is 17.7 mW under the goal at 140 MHz and 14.6 mW under it at 115 MHz. Most of the
saving is in the registers. At 140 MHz the registers clocked on every edge fall from
2,697 (18.87 mW) to 410 (2.62 mW), and those with a hold multiplexer from 983 (5.82 mW)
to 53 (0.31 mW), while the 7,400 registers behind gates draw 9.98 mW. The root tree falls
from 1,113 buffers and 12.87 mW to 358 buffers and 5.46 mW, and the branches behind the
gates grow from 0.52 mW to 4.88 mW. The memories fall by 5.5 mW, since ``A_REN`` rises only
on a read and the rarely read grid, band and line buffer macros draw their idle figure.
In the table below combinational cells count with the register or memory that they feed.

.. list-table:: Power by unit at 140 MHz (mW)
   :header-rows: 1

   * - Unit
     - Release 2.2
     - Run 30
   * - clock tree
     - 13.39
     - 10.34
   * - blur
     - 8.10
     - 1.40
   * - slice
     - 8.08
     - 5.31
   * - merge
     - 6.47
     - 5.30
   * - output curve and linearization memories with their wrappers
     - 12.30
     - 9.59
   * - line buffer memory with its wrapper
     - 3.89
     - 1.73
   * - band and grid memories with their wrappers
     - 3.43
     - 1.07
   * - frame timing
     - 3.83
     - 2.60
   * - compress, splat and linearize
     - 6.83
     - 5.88
   * - spares
     - 0.94
     - 0.18
   * - table port, register file, AXI slave and the rest
     - 1.03
     - 0.38

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - clock
     - 7.142 ns (140 MHz) or 8.695 ns (115 MHz), setup uncertainty 0.26 ns, hold 0.05 ns,
       5% derate early and late
   * - multiply-add stage
     - 6.4 ns at 140 MHz, which leaves 0.5 ns for the spread between placements
   * - 512x64 read into its pin-edge register
     - 6.7 ns clock to A_DOUT at the slow corner; at 140 MHz about +0.25 ns at a lead of
       0.8 ns and +0.45 ns at 1.0 ns, so the lead is at least 0.85 ns; it is at most
       1.0 ns, since each 0.1 ns more is taken from the SRAM inputs below
   * - SRAM inputs
     - 7.142 - 1.0 - 0.26 = 5.88 ns before the enable setup (0.3 to 0.6 ns) and the
       clock's variation, about 5.2 ns
   * - input stream, resets and ``clk_axi_en``
     - 3.5 ns outside, about 2.4 ns inside to the first register at 140 MHz (4.0 ns at
       115 MHz)
   * - output stream
     - 3.9 ns outside, so the output register drives the pin through a buffer only
   * - AXI4-Lite
     - 8.7 ns outside each way of the 14.284 ns ``clk_axi`` period at 140 MHz, which
       leaves 14.284 - 8.7 - 0.26 = 5.32 ns inside, so every AXI input and output is
       registered at the port (17.39 ns at 115 MHz)
   * - scan shift
     - 16 ns outside each way of 40 ns
   * - latency
     - 24 cycles of 28, in both grades
   * - accumulate
     - one cycle, registers only

Margins for a metal-only change
-------------------------------

A metal-only change keeps every cell in place, so it may spend only the slack of each path
class, the SRAM clock lead's distance from its ends, and the spares. The figures below are
release 3.0's: setup at the slow corner and hold at the fast corner, both from ``make
path-classes`` on the final layout of run 30, which times each grade at its own period
with extracted parasitics. Hold does not depend on the period and is the same at both
grades. Release 2.1's figures are in *Run 21* and the release history.

.. list-table:: Margins of release 3.0 (run 30)
   :header-rows: 1

   * - Path class
     - Setup, 140 MHz
     - Setup, 115 MHz
     - Hold, functional
     - Hold, shift
   * - splat single-cycle accumulate (bin sums and counts)
     - +1.025
     - +2.578
     - +0.273
     - +0.273
   * - slice bin selects and their fanout (stage 11 grid words)
     - +1.749
     - +3.302
     - +0.198
     - +0.198
   * - slice intensity interpolation (stage 13)
     - +0.567
     - +2.120
     - +0.429
     - +0.429
   * - slice y interpolation (stage 14)
     - +0.530
     - +2.083
     - +0.439
     - +0.439
   * - slice x interpolation (stage 15)
     - +0.849
     - +2.402
     - +0.193
     - +0.194
   * - merge weight products (stage 5)
     - +0.473
     - +2.026
     - +0.278
     - +0.278
   * - merge reciprocal product (stage 7)
     - +0.739
     - +2.292
     - +0.347
     - +0.347
   * - merge reciprocal table (stages 4 to 6)
     - +1.072
     - +2.625
     - +0.126
     - +0.126
   * - compress exp2 mantissa and shift (stage 19)
     - +0.578
     - +2.131
     - +0.153
     - +0.153
   * - compress exp2 to linear (stage 20)
     - +4.341
     - +5.894
     - +0.268
     - +0.268
   * - output curve interpolation (stages 21 to 23)
     - +0.543
     - +2.096
     - +0.150
     - +0.150
   * - blur divider
     - +0.660
     - +2.213
     - +0.141
     - +0.141
   * - SRAM inputs
     - +2.794
     - +4.347
     - +0.125
     - not timed (the enable is held low)
   * - SRAM reads (A_DOUT to the registers)
     - +0.400
     - +1.953
     - +1.327
     - +1.326
   * - AXI4-Lite through the gated clock (clk_axi endpoints)
     - +2.698
     - +4.251
     - +0.103
     - +0.098
   * - clock gate enables (GATE pins)
     - +1.015
     - +2.568
     - +0.338
     - +0.338

Slack is in ns. The SRAM reads, the slice's y and intensity interpolation and the merge
weight products are the setup classes nearest their limit at 140 MHz, and the AXI
endpoints and the SRAM inputs the nearest for hold. The gate enables' worst setup path
runs from the core reset synchronizer to a read-strobe gate, since every gate but the AXI
clock gate opens in reset. Sign-off's worst hold on the same layout is +0.069 ns at the
fast corner in both modes (run 30, 140 MHz).

The SRAM clock leads of release 3.0 (run 30) lie between 0.867 ns (``u_grid0``) and
0.954 ns (``u_ocurve``) at the slow corner, 17 ps above the lower end of 0.85 ns and 46 ps
below the upper end of 1.0 ns. A change on an SRAM's clock or its read path must keep the
lead inside those ends, which only a spare buffer or a rerouted clock wire can move.

The spares are described in Spare cells. Their positions are in the hand-off folder's
spare list, generated from the final layout. A change that uses a spare flop opens its
group's spare gate by moving the gate's enable to the group's tie-high.

Derivative
----------

``etretat_hdr_xga`` is the block for sensors up to 1024 x 768. It is built from the same
RTL with the define ``HDR_XGA``, which names the top module, narrows the memory
addresses and puts RM_IHPSG13_1P_256x64_c2_bm_bist in place of the five 512x64 strips
(section Word maps). No level of hierarchy is added, so every instance keeps the
product's name and the constraints, flow scripts and checks that find objects by name
serve both parts. The interface gives the figures that differ (section Parts). The x, y
and idle counters keep 11 bits, so over-long lines and frames, the blanking checks and
the zeroed pixel at x = 2047 behave as in the product. The frame timing keeps the
product's cell-count fields, so a frame whose settings are out of range runs through the
units as it does in the product, and the address guards drop the accesses past the map.

``BINS`` stays 12, and ``MUTE``, the tables, the latency of 24 cycles and every clock gate
are the product's. The derivative has one speed grade, 115 MHz, and its layout is built
for 8.695 ns.

Built without the define, the RTL, constraints and flow give release 3.0's synthesized
netlist (md5 0eddef8e9f81415f1c8c7dfa04695586) and final DEF (md5
80e09f907a4f0ca811616811f1660d68). ``make product-synth-digest`` compares the first in CI
and ``make signoff`` compares the second, so release 3.0's sign-off stands for the
product.

Size
~~~~

Synthesis at 8.695 ns gives 37,549 standard cells as the sign-off size check counts them
(763,621 um2, limit 38,000) with 7,856 registers, against 37,877 cells (768,048 um2) and
7,865 registers in the product. The nine
registers less are address bits. The worst path is the slice's y interpolation, as in the
product, with +0.250 ns at synthesis.

By unit the derivative's blur and slice are smaller by their narrower addresses, and the
other units differ by a few cells because each part is synthesized at its own period. The
table comes from ``make synth-units`` of each part,
a synthesis that keeps the units as modules (the product at 7.142 ns, the derivative at
8.695 ns), so its totals differ a little from the flat netlists. The scan area counts
every register as its scan twin.

.. list-table:: Cells and scan standard-cell area by unit
   :header-rows: 1

   * - Unit
     - Product cells
     - Product scan area (um2)
     - Derivative cells
     - Derivative scan area (um2)
   * - ``u_slice``
     - 10,921
     - 240,707
     - 10,840
     - 239,292
   * - ``u_blur``
     - 10,167
     - 264,946
     - 9,933
     - 261,368
   * - ``u_merge``
     - 6,097
     - 92,496
     - 6,103
     - 92,562
   * - ``u_splat``
     - 4,449
     - 129,116
     - 4,459
     - 129,096
   * - ``u_compress``
     - 2,422
     - 38,574
     - 2,393
     - 38,139
   * - ``u_frame_timing``
     - 1,132
     - 45,414
     - 1,133
     - 45,420
   * - ``g_linearize[2].u_linearize``
     - 410
     - 6,447
     - 414
     - 6,481
   * - ``g_linearize[0].u_linearize``
     - 409
     - 6,437
     - 421
     - 6,532
   * - ``g_linearize[1].u_linearize``
     - 406
     - 6,439
     - 415
     - 6,494
   * - ``u_regs``
     - 387
     - 9,805
     - 403
     - 9,968
   * - ``u_table_port``
     - 385
     - 7,454
     - 386
     - 7,450
   * - ``u_axi_slave``
     - 156
     - 4,961
     - 154
     - 4,946
   * - line, band and grid memory wrappers (5)
     - 505
     - 22,172
     - 505
     - 22,172
   * - table memory wrappers (4)
     - 224
     - 9,237
     - 224
     - 9,232
   * - clock and reset wrappers (3)
     - 7
     - 314
     - 7
     - 314
   * - top glue
     - 93
     - 809
     - 96
     - 924
   * - total
     - 38,170
     - 885,329
     - 37,886
     - 880,389

Outline
~~~~~~~

The outline follows the product's rule: the synthesized standard-cell area with every
register swapped to its scan twin, and the nine macros, at 52% of the core, on a 3:2 die
with the product's core insets. ``make PART=xga outline`` prints the derivation::

    scan standard cells = 763,621 + 114,031 (7,856 scan twins)   = 877,652 um2
    core area   = (877,652 + 663,857) / 0.52                     = 2.964 mm2
    core height = sqrt(2.964 mm2 / 1.5) = 1405.81 um, 372 rows  = 1406.16 um
    die height  = 1406.16 + 2 x 22.68                            = 1451.52 um
    die width   = 1.5 x 1451.52                                  = 2177.28 um (core 2116.80 um, 4410 sites)
    die area    = 3,160,365 um2

The die is 15% smaller than the product's 3,727,035 um2. On the row and site grid the
core is 2,976,559 um2, and the derivation's cells and macros fill 51.79% of it.

The floorplan check reads the start utilization from a layout. It counts the instances of
the synthesized netlist as they stand in that layout, the spare cells (23,685 um2, 0.80%
of the core) and the macros (663,857 um2), and holds the figure with and without the
spares to 52 +- 1%. CI runs it on the placed layout and ``make signoff`` on the final
layout. Runs 32 and 33 built the same placed and final layouts, and CI builds the same
placed layout, so each figure below is that of both runs.

.. list-table:: Start utilization of the derivative
   :header-rows: 1

   * - Count
     - Synthesized cells (um2)
     - With the spares
     - Without the spares
   * - outline derivation, every register as its scan twin
     - 877,652
     - not counted
     - 51.79%
   * - floorplan check, placed layout (CI)
     - 865,286
     - 52.2%
     - 51.4%
   * - floorplan check, final layout (``make signoff``)
     - 860,960
     - 52.0%
     - 51.2%

Placement removes 1,515 synthesized cells (1,176 buffers and 339 inverters, 12,581 um2 in
the derivation), and the buffers that it inserts are not synthesized instances, so the
check leaves them out. Resizing adds 214 um2. The setup repair after the clock tree
rebuilds logic cones and removes 293 synthesized gates and 108 inverters (4,367 um2),
and later resizing adds 42 um2, so the final layout reads 0.2 points less than the
placed one.

SRAM clock lead
~~~~~~~~~~~~~~~

The 256-word macros read in 5.15 ns at the slow corner (5.13 ns for the 256x32), against
6.42 ns for the 512x64, so the read path no longer sets the lead. At 8.695 ns a read
keeps 8.695 - 0.26 - 1.05 x 5.15 - 0.35 = 2.7 ns before any lead. The input hold is
0.85 ns on ``A_ADDR`` of both macros, 1.05 ns on ``A_DIN`` of the 256x64 and 0.91 ns on
``A_DIN`` of the 256x32. The low end of the window stays at 0.85 ns, which pays the
address hold. The data pins need 0.20 ns and 0.06 ns more, which the launching
register's clock-to-output and hold buffers on the data pins give. The high end moves to
1.2 ns, the largest input hold (1.05 ns) with the hold uncertainty (0.05 ns) and the
flow's SRAM hold margin (0.10 ns), beyond which more lead only adds delay buffers at the
register tree's root. The inputs of the macros then keep 8.695 - 0.26 - 1.2 = 7.2 ns. The
flow aims at 1.025 ns. In run 32 the leads are 1.018 to 1.138 ns, and the flow's hold
repair put a buffer on 142 of the 448 ``A_DIN`` pins (139 in the product) and on none of
the 72 ``A_ADDR`` pins.

Floorplan
~~~~~~~~~

The arrangement is the product's (section Floorplan), placed by query from the core
edges and the macro sizes. The 256x64 is as wide as the 512x64 (784.48 um), so the north
row of two grid macros takes 1,609 um of the 2,117 um core width and the table row
1,787 um. The table row ends 290 um short of the core's east edge, so the line buffer
cannot share its height and stays in the south-east corner below it. The middle band is
611 um high (518 um in the product).

Two choices differ from the product. The band macro faces south (R0), because in the
derivative's placement its readers, its input registers and their sources all lie in the
middle band. Facing north, every band net had to go round the macro, and facing south
the mean ``A_ADDR`` net fell from 214 to 96 um and ``A_DIN`` from 97 to 72 um. The read
register of every SRAM is held within 50 um of its ``A_DOUT`` pin after global placement,
with the placer's buffers between taken out. At 115 MHz a read leaves so much slack that
timing no longer keeps the register at the macro, and an ``A_DOUT`` pin then drove a long
wire beyond its 64 fF limit.

Budgets and power
~~~~~~~~~~~~~~~~~

The derivative's budgets are the product's at 115 MHz (section Budgets): setup at
8.695 ns with 0.26 ns of uncertainty and 5% OCV, hold of at least +0.05 ns in both modes
as a goal, the same port budgets and scan shift, latency 24 of 28 cycles, 2% static IR
drop per rail, the approved cell list and Metal1 to TopMetal1. Its power goal is at most
36.0 mW on the workload at 115 MHz, release 3.0's figure. In run 32 it draws 35.22 mW:
clock 8.63, sequential 10.74, combinational 7.10, macros 8.75 and leakage 0.06 mW,
against 8.93, 10.63, 7.19, 9.20 and 0.07 mW for the product. The 256-word macros read for
less energy, but the grid, band and line buffer are read rarely, so their idle power
dominates and the saving is 0.73 mW.

Testbench
~~~~~~~~~

One testbench serves both parts. Compiled with ``HDR_XGA`` it drives ``etretat_hdr_xga``,
and its model takes the derivative's range, reset values, identifier and grid. Each part
has twelve runs, the same plusargs in ``design.json`` and ``design_xga.json``, and the
workload is the product's, so that power compares across parts. The product's runs keep
what they checked in release 3.0. The bench was locked with release 3.0 and is the
project's own again, so every change is listed here with its reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason
   * - every run
     - Compiled with ``HDR_XGA``, the testbench instantiates ``etretat_hdr_xga``, and its model
       takes the derivative's figures: ``WIDTH`` 256 to 1024, ``HEIGHT`` 128 to 768, reset
       values 0x400 and 0x300, ``ID`` 0x48445801 and at most 8 x 6 grid cells. Without the
       define every figure is the product's.
     - One testbench serves both parts.
   * - ``test=mute_reload,wide,long_lines``
     - ``wide`` runs its frames at the part's largest width less 4 pixels: 2044 in the product
       as before, 1020 in the derivative.
     - The frame that fills every grid column and ends on a short cell is the part's widest.
   * - ``test=mute_reload,wide,long_lines``
     - ``long_lines`` adds a line of 1,100 pixels as line 30 of its frame at ``WIDTH`` 256, in
       both parts. Line 31 is checked, and the 844 pixels past ``WIDTH`` count as zeroed.
     - Review finding X1. In the derivative a pixel at x >= 1024 must not write the line
       buffer, or line 31 reads wrapped words. The product takes the same line because it
       costs 844 cycles more.
   * - ``test=mute_reload,wide,long_lines``
     - In the derivative the full-width frame of ``long_lines`` has ``WIDTH`` 1024 and lines of
       1024, 1025, 1024, 1030, 1024, 2100, 2048 and 1024 pixels. The product keeps ``WIDTH``
       2048 with its lines of 2049 and 2100 pixels.
     - Review finding X1. A 1,030-pixel line would write word 256 over word 0, which line 4
       reads. The 2,048-pixel line reaches x = 2047 after a line that ran past it, as the
       product's frame does.
   * - ``test=geometry,stray_lines +phase=1``
     - In the derivative ``stray_lines`` takes ``HEIGHT`` 768 in place of 512, and its stray
       lines run from line 768 to line 928, past the derivative's last grid row. The product
       keeps 256, 300 and 512. The watchdog of the test is 3,000,000 cycles in both parts, up
       from 2,000,000.
     - The derivative's test takes 2,075,539 cycles. The product's still takes 1,706,899.
   * - ``test=reset_axi,bad_geometry,mute_resets +phase=1``
     - In the derivative the frames of ``bad_geometry`` out of range include ``WIDTH`` 1028,
       ``HEIGHT`` 770 and ``WIDTH`` 2048, and the largest legal frame is 1024 x 768. The
       product's list is unchanged.
     - Geometry errors just past the part's maxima, and in the derivative at the product's
       largest width.
   * - ``test=reset_axi,bad_geometry,mute_resets +phase=1``
     - ``bad_geometry`` ends with a frame of 1,536 lines of four pixels at ``HEIGHT`` 1536,
       followed by a good frame and one that slices its grid, in both parts. This adds 98,072
       cycles to the product's run.
     - Review finding X1. The y counter keeps 11 bits, so the frame completes and the frame
       after it is good, also in the derivative, where 1536 is out of range.
   * - ``test=axi,early_sof,sof_eol,mute_registers``,
       ``test=reset_axi,bad_geometry,mute_resets +phase=1``, ``test=scan,restart``
     - The reset values of ``WIDTH`` and ``HEIGHT`` and the ``ID`` that the tests read are the
       part's.
     - Each part has its own reset values and identifier.
   * - ``test=scan,restart``
     - ``scan`` drives its two lines at the part's reset ``WIDTH`` and requires at least twice
       that number of output pixels, in place of 4,000. The product's bound becomes 4,096, and
       the run gives 4,473.
     - In the derivative the two lines are 1024 pixels long and the run gives 2,425 output
       pixels.
   * - ``test=reset_core,reset_broken,mute_cut``
     - In ``mute_cut`` the frame after the AXI reset has lines of the reset ``WIDTH``: 2048 in
       the product as before, 1024 in the derivative.
     - That frame takes the reset geometry.
   * - ``test=mute_reload,wide,long_lines``
     - In the derivative ``wide`` begins with a whole frame of 1024 x 768 at the minimum blanking,
       followed by a whole frame of the same geometry that slices its grid. Every output pixel of
       both frames is checked. The watchdog of the test is 3,000,000 cycles in the derivative. The
       product's test is unchanged.
     - The first frame builds every cell of the 8 x 6 grid, the far corner included, and the second
       slices them all. The two frames add 1,624,000 cycles to the derivative's run, which takes
       2,104,706.
   * - ``test=reset_axi,bad_geometry,mute_resets +phase=1``
     - In the derivative the frame of 1,536 lines takes ``WIDTH`` 1028, and its lines 255 and 1023
       are 1,028 pixels long. The frame after it is good and checked, and the one after that slices
       its grid, as in the product.
     - These lines end segments on the last lines of bands 1 and 7, so the blur makes grid words in
       column 8 and in row 6, past the derivative's grid, where it must write nothing. The bench
       would not see such a write, because a bad frame leaves no grid to slice and every cell that
       a later frame slices is first written by the good frame before it. This adds 2,060 cycles.

In the sign-off command's simulator the derivative's twelve runs take about 112 s and the
product's about 90 s, against its guide of 40 s.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen with its outline: a die of 2177.28 x 1451.52 um
(3,160,365 um2), the core inset 30.24 um at the west and east and 22.68 um at the north
and south (section Outline), at commit 7830147. The first full pass of this RTL and
outline is *Run 32: first full pass of the derivative*, and *Run 33: the derivative's RTL
freeze, recorded* repeated it at the freeze commit. A later change of the derivative's RTL needs a reason
from a report, a review or a failing test, and the die-area goal joins the derivative's
limits at its closure.

Release history
---------------

Release 4.0
~~~~~~~~~~~

Release 4.0 is the first release of the derivative ``etretat_hdr_xga`` (section
Derivative), for sensors up to 1024 x 768. It is built from the same RTL with the define
``HDR_XGA``, on an outline derived from its own synthesis (2177.28 x 1451.52 um, 15%
smaller than the product's), with five 256x64 macros in place of the 512x64 strips, and
is signed off at one grade, 115 MHz. Its RTL and outline were frozen at the layout of run
33, and the release changed neither: the word-map simulation was extended to every band
and grid access and found no fault (Word maps, design review rows D1 to D3). The released
final DEF has the digest in ``eco/release_4_0_xga_final_def.md5`` (md5
4a0da6fd78dbf3fa2a0b410fbda44e89), which ``make PART=xga signoff`` compares, and which a
later metal-only change of the derivative's masks takes as its base. Release 4.0 is commit
055e2fc, signed off by ``make PART=xga signoff SIGNOFF_ARGS=--release`` in a clean
checkout of it (run 34).

The product is release 3.0, unchanged: without the define the RTL, constraints and flow
give release 3.0's synthesized netlist (md5 0eddef8e9f81415f1c8c7dfa04695586,
``eco/release_3_0_synth.md5``) and final DEF (md5 80e09f907a4f0ca811616811f1660d68,
``eco/release_3_0_final_def.md5``). The bench changed for both parts (section Derivative,
Testbench), so the product's bench runs are no longer release 3.0's, though each keeps
what it checked.

Release 3.0
~~~~~~~~~~~

Release 3.0 is a power revision on a new mask set, laid out afresh from its RTL. It merges
``CONTROL.MUTE`` of release 2.2 into the RTL and the testbench, and puts the registers that
load rarely or not at all behind clock gates, to meet the power goals of section Power.
The pins and their order, the outline, the macros and their places, the cell list, the
latency and the register map are those of release 2.2. The changes are:

- 103 clock gates, against 34, each written in the RTL (Clock gates), with gates in front
  of banks down to 4 bits;
- the pixel stages gated on the valid bit of the stage before, so that stage 2 holds on
  the registered input valid in blanking (Pixel pipeline);
- the read registers of the memory wrappers loaded only after a read, and ``A_REN`` high
  only on a read (Memories);
- a clock gate in every spare group in front of its two flops (Spare cells);
- clock gates placed at the centre of their registers, and leaf nets of one branch each
  (Clock tree).

The scan chains hold 21 more registers than in release 2.2. The metal-only stages of
release 2.2 stay in the flow for a later change on the release 3.0 layout. Such a change
runs ``make ECO=1`` with its own RTL and bench patches (``ECO_PATCHES``), its change list
written against the release 3.0 final netlist (``ECO_CHANGE_LIST``) and its two sign-off
configurations with a ``[frozen]`` table and the grade limits (``ECO_CONFIGS``). The
rebuilt base must give the digest of run 30's final DEF (``eco/release_3_0_final_def.md5``)
before the change is made. The connect stage moves a used spare flop's group gate to its
tie-high by itself, and ``make change-list-cases`` shows its refusals on the 3.0 layout with
a small base list (``tests/cases/change_list_base.txt``).

Release 2.2
~~~~~~~~~~~

Release 2.2 added ``CONTROL.MUTE``, which blanks whole frames so that a display shows
neither a frame torn by a table reload nor the pixels of unwritten table words
(*Etretat-HDR interface*, section Mute). It was a metal-only change on the release 2.1
layout, which changed only the Metal1 to Metal4 and Via1 to Via3 masks. The RTL and bench
changes were patches that make applied to a copy of the release 2.1 sources.

The change list, written at gate level from the release 2.1 final netlist, used 2 spare
flops (``set_mute`` and ``frame_muted``) and 10 spare gates in the two groups beside the
register file and the frame timing, and moved 3 inputs of release 2.1 cells. It changed
34 nets and added, removed, moved or resized no cell. The layout change ran in these
stages, each of which remains in the flow:

#. Connect (``flow/spare_connect.tcl``). The list's connections are made on the routed
   database, and the stage refuses a cell that is not an unused spare, a clock or scan pin,
   a tie net, a net over the fanout limit or one wired on Metal5 or above.
#. Route (``flow/spare_route.tcl``). A scratch session routes the changed nets on Metal1 to
   Metal4 only, with every other net held as special wiring.
#. Splice (``scripts/eco/splice_def.py``). The changed nets' wiring replaces theirs in the
   connected DEF, and every other line is carried over byte for byte.
#. Finish (``flow/spare_finish.tcl``). The spliced DEF is read as the final layout and
   fails on any router or antenna violation. The only antenna repair is a spare diode.
#. Timing (``flow/spare_timing.tcl``). The base and the changed layout are timed with the
   flow's extraction. The stage fails on negative setup at either grade, a new path's
   hold under +0.08 ns in either mode, or an old path whose hold falls below the lesser
   of its base value and +0.08 ns, since the new wires' coupling moves the hold of old
   paths by a few picoseconds.

Release 2.2 is rebuilt and signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of commit 6c35ae1, which rebuilds release 2.1 to its final DEF digest and
makes the change (run 26). Its change list, patches, base digest and sign-off
configurations left main with release 3.0.
