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
       settings taken at ``in_sof``, sideband delay line, zero tags, status flags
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
     - SRAM macro with its read data register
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
The read half of the grid is the parity of the frame counter before the increment, so
the first frame after reset reads half 0 and builds half 1.

The three error flags live in the core domain. The register block clears them by
toggling ``status_clear_toggle`` with the mask ``status_clear`` held. A flag set in the
cycle of a clear stays set.

Zeroed pixels
~~~~~~~~~~~~~

The pixels that the section Broken streams of the interface names leave as zero. Each
pixel carries a zero tag in ``zero_line``, one register for each of stages 2 to 23 beside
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
     - one read per valid pixel, AXI in free cycles
   * - ``u_ocurve``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - output curve
     - one read per valid pixel, AXI in free cycles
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

Each wrapper registers ``A_DOUT`` in a register with no logic in front of it, ties the
BIST inputs inactive and the bit masks on, sets ``A_DLY`` to 1, and holds ``A_MEN`` low in
test mode. Read data is valid in the second cycle after the request.

Clocks and resets
-----------------

``hdr_clock_mux`` selects ``scan_clk`` in test mode, and its output is the root of every
register clock. ``hdr_clock_divider`` registers ``clk_axi_en`` and gates the root with an
integrated clock gate (sg13g2_slgcp_1), whose test input is ``test_mode`` so that it is
open while shifting. Further clock gates (``hdr_clock_gate``) sit in front of register
banks of 64 bits or more that load on a common enable, such as the splat banks, the blur
window and the slice cache. Their test input is ``scan_en``.

Each reset synchronizer is two registers on the clock root followed by a mux that selects
the reset pin in test mode. Its registers have no reset of their own. Every other
register is cleared asynchronously by its domain's synchronized reset. A core reset of 8
cycles clears the whole pipeline in its first cycle, and the register block sees
``CORE_RESET`` for at least three ``clk_axi`` edges, so it drops any table request
before the core leaves reset.

Test
----

Every register is a scan register (sg13g2_sdfrbpq), stitched into eight chains by
location after a first global placement, together with the spare flops (Spare cells).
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
made at 8.695 ns. Synthesis of the present RTL at the 140 MHz period (7.142 ns) gives
38,164 cells and 770,396 um2 of standard cells, 0.4% over the corrected plan and 19%
over the estimate. Against release 1.1's synthesis at 8.695 ns (37,917 cells, 766,062 um2)
it adds 247 cells and 4,300 um2, since synthesis maps the arithmetic for speed at the
shorter period.

The cells by unit come from a synthesis at 7.142 ns that keeps each unit and wrapper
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

The floorplan check reads a start utilization of 52.4% at 7.142 ns, from the
synthesized instances as they reach the placement (872,901 um2), the spare cells
(27,523 um2) and the macros (run 21). Without the spares it is 51.6%, as in release 2.0.
The bound is 52 +- 1%, so about 21,000 um2 more may be added before the outline must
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
holds 24 cells, fixed in three rows about 41 um wide:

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
   * - 2 ``antennanp``, unconnected
     - the only antenna repair: a 250 um Metal2 run to a ``buf_2`` input has a ratio of
       about 235, against a limit of 200
   * - 4 ``tielo``, 1 ``tiehi``
     - ties for every logic input and both flops' data (low) and resets (high), at most
       8 loads each

The core is cut into 10 x 7 tiles of 230.4 x 218.7 um, and every tile gets one group at
the free place nearest its centre, at least 40 um from any macro unless the tile has no
other room (9 tiles). A tile that holds only one or two rows at its edge takes the rows
of its neighbour. Seven more groups sit at the register centre of the frame timing, the
AXI slave, the register file and the output stage in the south band, and of the splat,
blur and slice control. Run 21 has 77 groups of 1,848 cells and 27,523 um2, 0.78% of the
core, counted in start utilization (52.4%). Every placed cell lies within 237 um of a
spare of each type. Logic outputs stay open, and the logic, ties and diodes are held
against repair. The spare flops are left free: the stitch chains them (no chain ends on
one), they are ordinary sinks of the ``clk`` tree with their data tied low, and the two
groups beside the register file and AXI slave hang on the ``clk_axi`` branch. In
functional mode nothing reads them, and the equivalence checks accept them as such.

A metal-only change reconnects a spare's inputs from its tie to the new logic, routes its
output, and leaves every cell in place. The spare list of the hand-off folder gives each
spare's group, type, position and, for the flops, clock and scan nets.

Decaps
------

After global routing and its repairs, and before detailed routing, the free sites take
``decap_8`` and ``decap_4``. The target is every free site outside the reserve and the
keep-outs below, widest cell first. Each row is cut into pieces of 41 sites (19.7 um). A piece that
takes decaps keeps a free run of five sites, for the cells that routing and the routed
stages still add (SRAM clock trims and hold buffers of four or five sites, diodes of
three), and a piece without such a run takes none. No decap lies within 30 um of an SRAM
clock pin or 10 um of a port buffer or port register. A cell added after the decaps
takes the place of the decaps under it, which are removed one by one, and plain filler
takes what is left at the finish. Decaps placed after detailed routing would break the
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

A metal-only change on the release 2.1 layout keeps every cell in place, so it may spend
only the slack below, the SRAM clock lead's distance from its ends, and the spares. Setup
is at the slow corner, hold at the fast corner, both from ``make path-classes`` on the
final layout of run 21, which times each grade at its own period with extracted
parasitics. Hold does not depend on the period and is the same at both grades.

.. list-table::
   :header-rows: 1

   * - Path class
     - Setup, 140 MHz
     - Setup, 115 MHz
     - Hold, functional
     - Hold, shift
   * - splat single-cycle accumulate
     - +0.846
     - +2.399
     - +0.333
     - +0.333
   * - slice bin selects (stage 11)
     - +1.496
     - +3.049
     - +0.354
     - +0.354
   * - slice intensity interpolation (stage 13)
     - +0.584
     - +2.137
     - +0.445
     - +0.445
   * - slice y interpolation (stage 14)
     - +0.812
     - +2.365
     - +0.437
     - +0.437
   * - slice x interpolation (stage 15)
     - +0.605
     - +2.158
     - +0.245
     - +0.245
   * - merge weight products (stage 5)
     - +0.716
     - +2.269
     - +0.256
     - +0.256
   * - merge reciprocal product (stage 7)
     - +0.655
     - +2.208
     - +0.338
     - +0.338
   * - merge reciprocal table (stages 4 to 6)
     - +1.229
     - +2.782
     - +0.154
     - +0.154
   * - compress exp2 mantissa and shift (stage 19)
     - +0.571
     - +2.124
     - +0.182
     - +0.182
   * - compress exp2 to linear (stage 20)
     - +3.856
     - +5.409
     - +0.298
     - +0.298
   * - output curve interpolation (stages 21 to 23)
     - +0.699
     - +2.252
     - +0.130
     - +0.130
   * - blur divider
     - +0.497
     - +2.050
     - +0.136
     - +0.136
   * - SRAM inputs
     - +2.473
     - +4.026
     - +0.125
     - not timed (the enable is held low)
   * - SRAM reads into their registers
     - +0.340
     - +1.893
     - +1.337
     - +1.337
   * - AXI4-Lite on ``clk_axi``
     - +2.445
     - +3.998
     - +0.099
     - +0.098

Slack is in ns. The blur divider and the SRAM reads are the setup classes nearest their
limit at 140 MHz, and the AXI endpoints, whose inputs refer to a register ahead of the
gated branch, are the nearest for hold. Sign-off's worst hold on
the same layout is +0.085 ns at the fast corner in both modes, on a scan step into the
slice (``u_slice.grid_s11[16]`` to a scan data pin), and +0.275 ns (functional) and
+0.267 ns (shift) at the slow corner (run 21, 140 MHz).

The SRAM clock leads of run 21 lie between 0.882 ns (``u_grid0``) and 0.950 ns
(``u_lin0``) at the slow corner, 32 ps above the lower end of 0.85 ns and 50 ps below the
upper end of 1.0 ns. A change on an SRAM's clock or its read path must keep the lead
inside those ends, which only a spare buffer or a rerouted clock wire can move.

The spares are described in Spare cells. Their positions are in the hand-off folder's
spare list, generated from the final layout.

Release 2.2 change
------------------

Release 2.2 adds ``CONTROL.MUTE`` (*Etretat-HDR interface*, section Mute) as a metal-only
change on the release 2.1 layout. The committed ``rtl/`` and ``tb/`` stay those of release
2.1, so that make rebuilds its layout. The RTL, model and bench changes are patches in
``eco/`` that make applies to a copy, and the layout change is a list of spare-cell
connections that a scripted stage makes on the routed release 2.1 database.

Logic
~~~~~

The register file holds ``set_mute`` beside ``set_grid_enable``. Both are loaded by a
lane-0 write of ``CONTROL`` and cleared by the AXI domain's reset, and bit 1 of a
``CONTROL`` read returns ``set_mute``. The frame timing keeps the frame's copy
``frame_muted``, loaded with ``set_mute`` at the ``in_sof`` pixel like ``geometry_invalid``
and cleared by the core domain's reset. The pixel in the input register is muted when::

    mute_now = side_s1.sof ? set_mute : frame_muted

and the zero tag at stage 2 becomes ``valid & (zero_now | mute_now)``, so a muted frame's
pixels leave as 0 with their markers and latency unchanged. At the next ``in_sof`` the
grid-valid decision gains ``~frame_muted``, so the frame after a muted one slices no grid.
``set_mute`` crosses from ``clk_axi`` to ``clk`` as ``set_grid_enable`` does, and is read
only at ``in_sof``.

Change list
~~~~~~~~~~~

The change list (``eco/change_list.txt``) is written at gate level from the release 2.1
final netlist, by instance and pin. The netlist has no decode of register index 1, since
bits 1 of ``ID`` and ``CONTROL`` read 0 in release 2.1, but its read path forms
``register_value[1]`` from the index bits before the hit and response logic. The read-back
term joins that value, so it needs the index decode (two gates) and the term itself (two
gates), and no hit decode. The change uses 2 flops and 10 gates, 5 in each of the two
groups beside the register file and the frame timing, and moves 3 inputs of release 2.1
cells. Both groups keep 10 gates and 1 flop unused.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Function
     - Nets
   * - ``sdfrbpq_1_0``
     - ``spare_regs``
     - ``set_mute`` register on ``clk_axi``
     - D ``eco_mute_next``, RESET_B ``net2822`` (AXI reset), Q ``spare_regs_sdfrbpq_1_0_q``
   * - ``mux2_2_0``
     - ``spare_regs``
     - load on a lane-0 write of ``CONTROL``
     - A0 ``set_mute``, A1 ``net2962`` (write data bit 1), S ``_30450_`` (the load enable
       of ``set_grid_enable``), X ``eco_mute_next``
   * - ``nand2_2_0``
     - ``spare_regs``
     - index bit 1 or bit 2 set
     - A ``_01766_`` (``~word_address[1]``), B ``net7694`` (``~word_address[2]``),
       Y ``eco_index_high``
   * - ``nor2_2_0``
     - ``spare_regs``
     - index 1 (``CONTROL``)
     - A ``eco_index_high``, B ``_01703_`` (``~word_address[0]``), Y ``eco_control_index``
   * - ``a21oi_2_0``
     - ``spare_regs``
     - read value bit 1 with ``MUTE``, inverted
     - A1 ``eco_control_index``, A2 ``set_mute``, B1 ``_01741_``, Y ``eco_read_bit1_n``
   * - ``inv_2_0``
     - ``spare_regs``
     - read value bit 1 with ``MUTE``
     - A ``eco_read_bit1_n``, Y ``eco_read_bit1``, which replaces ``_01741_`` at
       ``_32013_``/B1
   * - ``sdfrbpq_1_0``
     - ``spare_frame_timing``
     - ``frame_muted`` register on ``clk``
     - D ``eco_mute_now``, RESET_B ``net6394`` (core reset), Q
       ``spare_frame_timing_sdfrbpq_1_0_q``
   * - ``mux2_2_0``
     - ``spare_frame_timing``
     - ``mute_now``
     - A0 ``frame_muted``, A1 ``set_mute``, S ``_01966_`` (``sof_s1``), X ``eco_mute_now``
   * - ``a21oi_2_0``
     - ``spare_frame_timing``
     - zero tag of a valid muted pixel, inverted
     - A1 ``side_s1[24]`` (valid), A2 ``eco_mute_now``, B1 ``_30628_``, Y
       ``eco_zero_mute_n``
   * - ``inv_2_0``
     - ``spare_frame_timing``
     - zero tag of a valid muted pixel
     - A ``eco_zero_mute_n``, Y ``eco_zero_mute``, which replaces ``_30628_`` at
       ``_60900_``/B1
   * - ``inv_2_1``
     - ``spare_frame_timing``
     - frame not muted
     - A ``frame_muted``, Y ``eco_frame_unmuted``
   * - ``and2_2_0``
     - ``spare_frame_timing``
     - grid-valid term
     - A ``_30486_``, B ``eco_frame_unmuted``, X ``eco_grid_valid_next``, which replaces
       ``_30486_`` at ``_60758_``/B1

The three moved inputs are B1 pins of ``a21o`` gates, (A1 & A2) | B1, whose outputs are
``register_value[1]`` ahead of the hit, the zero tag's D input, and the grid-valid
register's D input. Each tapped net keeps at most 7 loads against the Liberty limit of 8,
and none has a shape on Metal5 or above. The spare flops keep their clock, scan data and
scan enable, so the chains and their order are those of release 2.1.

Every input of a used spare leaves its tie. The connect stage refuses a list that names a
cell that is not an unused ``spare_*`` cell, a pin that the cell lacks, a clock or scan pin,
a tie net, a new net with no spare driving it, or a moved input whose new net no listed
spare drives. It fails on a net over the fanout limit or wired on Metal5 or above. make
checks the list against the global-route database of the base build in CI, and against the
routed database in ``make signoff``, since the routed stages add cells.

Layout stages
~~~~~~~~~~~~~

The base is the release 2.1 layout, which make rebuilds in ``build/flow`` from the
committed RTL and flow. Its final DEF must give the digest that runs 21 and 22 gave
(``eco/release_2_1_final_def.md5``), or make stops before the change.

#. Connect (``flow/spare_connect.tcl``). On the routed database, dont_touch is cleared on
   the used spares and on the nets they leave, the ties are disconnected and the list's
   connections made, and dont_touch is set again. Nothing is inserted, sized or moved. The
   stage writes the connected DEF and the list of changed nets.
#. Route (``flow/spare_route.tcl``). A scratch session reads the connected DEF, holds
   every other net as special wiring with its shapes, and routes the changed nets on
   Metal1 to Metal4 only. Rerouting on the routed database itself moves neighbouring nets
   and clock trunks whatever their wire type, and a lower top layer there stops at the old
   guides.
#. Splice (``scripts/eco/splice_def.py``). The changed nets' wiring replaces theirs in the
   connected DEF. Every other line is carried over byte for byte, and a changed net with a
   shape on Metal5 or above is refused.
#. Finish (``flow/spare_finish.tcl``). The spliced DEF is read as the final layout and
   fails on any router or antenna violation. Decaps and fill stay as they are. Since no
   cell may be added, the only antenna repair is a spare diode (``antennanp``) named in
   the change list. The longest new connection of release 2.2 is about 140 um, and none
   needed one.
#. Timing (``flow/spare_timing.tcl``, ``scripts/eco/spare_timing_compare.py``). The base
   and the changed layout are both read from their DEF and timed with the flow's
   extraction. A new path is one that passes an input pin that the list connects or moves.
   The stage fails on negative setup at either grade, a new path's hold under +0.08 ns in
   either mode, or an old endpoint whose hold falls below the lesser of its base value and
   +0.08 ns.

Old paths cannot keep their hold to the picosecond. The tapped nets carry more load, so
the paths through them see slower slews, and the extraction adds the new wires' coupling
to their neighbours' capacitance, clock leaves and a ``clk`` branch among them. In run 24
the change moved the capacitance of 425 nets, and 16,897 of 96,208 endpoint checks
(both modes, both corners) lost between 0.1 and 5.2 ps of hold, the worst at
``u_regs.set_width[0]`` (slow corner), which lies downstream of a tapped net. A rule of no
fall at all would refuse any metal change, so an old path may fall only while it keeps
the floor of the new paths, and one already under that floor may not fall.

Targets
~~~~~~~

The change adds, removes, moves and resizes no cell, so those four figures are 0. The
connect stage changes 34 nets: the 10 new ones, the 12 existing nets that are tapped or
lose a moved input, the 2 spare flops' outputs, which gain loads, and the 10 tie nets of
the two groups, which lose loads. Every other net's wiring is carried over byte for byte
by the splice, so no allowance is needed above 34 rerouted nets. Sign-off hold stays at
+0.05 ns or more in both modes.
