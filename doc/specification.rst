Landrail-DMS specification
==========================

Landrail-DMS is the binning, HDR fusion and demosaic pipe of a phone video ISP,
hardened as one flat hard macro (level and top module ``dms``). It takes one
Quad-Bayer 2x2 same-color cluster per cycle on its west edge and gives one RGB
pixel of three 16-bit channels per cycle on its east edge, at 1.125 GHz. Two
copies serve the two high-resolution cameras of the ISP. The block holds about
28,000 placed cells at ``N_GREEN`` = 9 and ten SRAM macros. The requirements
estimated 50,000 cells, and the plan was corrected to the count measured at the
first placements. Ports, ring registers,
resets and protocol errors are given in the interface description
(doc/interface.rst). This document fixes the arithmetic, the pipeline, the
memories, the clocks and the floorplan.

Data flow
---------

A cluster holds four 10-bit raw pixels of one color. Its upper pair was taken
with the long exposure and its lower pair with the short one, so binning gives
one long and one short sample for every binned site, half a binned row apart.
The binned sites form an ordinary Bayer mosaic of up to 4,096 sites a line.

The pipe works in two passes, each over a small window of rows:

#. Binning, then a vertical resampler that moves both planes to the cluster
   center, a motion detector and a blend. This pass writes one fused 16-bit
   Bayer row.
#. A directional demosaic over a 5x5 window of fused rows, which writes one
   RGB row.

Each pass needs two rows below its center row, so fused row ``j`` is made while
input line ``j+2`` arrives, and output row ``y`` leaves while input line
``y+4`` arrives. The line buffers hold the four rows above the newest one for
each pass. The pipeline runs every cycle and valid only tags the data, so the
latency is the same for every pixel and every setting.

Lines and rows
~~~~~~~~~~~~~~

The input stage turns the cycles on the pixel port into lines, as the interface
description defines. Every line that survives the input stage is a *processed
line* and gets the next row number ``g`` since the last core reset. Row ``g``
keeps a tag: its width ``W[g]`` (clusters in the line), whether it is the first
row of a frame (``first[g]``), and the settings of its frame. Frames always
hold at least 8 rows, because a start of frame is ignored until the current
frame has 8 rows.

While line ``g`` streams through, pass 1 works on center row ``c = g-2`` and
pass 2 on center row ``d = g-4``, column by column, one column per input
cluster. A row that was not processed since the last core reset does not
exist. Rows of pass 1 are computed whether or not row ``c`` exists, and only
their use is masked.

Borders
~~~~~~~

Windows are mirrored about the edge site, which keeps the Bayer color of every
window position. An offset ``k`` from a center at index ``n`` inside the span
``[lo, hi]`` reads index ``reflect(n+k)``, where values below ``lo`` are
reflected to ``2 lo - i`` and values above ``hi`` to ``2 hi - i``, and the
result is then clamped into ``[lo, hi]``. The clamp only acts on spans of fewer
than three sites, which only protocol errors make.

* Vertical span of a center row: from its frame's first row to its frame's
  last row. The last row of a frame is known once the next frame's first row
  (a row with ``first`` set) arrives. Because frames hold at least 8 rows, at
  most one edge touches a window.
* Horizontal span during line ``g``: ``lo = 0`` and ``hi = min(W[center],
  W[g]) - 1``. A row that leaves during a shorter line is therefore cut and
  mirrored at that line's end.

Pass 1: binning, resampling, motion and blend
---------------------------------------------

All divisions below are floor divisions of non-negative numbers written as
shifts, so ``(v + 4) >> 3`` rounds half up. The settings named in ``italics``
come from the ring and take effect at start of frame.

Binning
~~~~~~~

With black level *black_level* (10 bits) of the row's frame::

    L = max(p0 - black_level, 0) + max(p1 - black_level, 0)    upper pair, long
    S = max(p2 - black_level, 0) + max(p3 - black_level, 0)    lower pair, short

``p0`` to ``p3`` are ``in_px[9:0]``, ``[19:10]``, ``[29:20]`` and ``[39:30]``.
L and S are 11-bit, at most 2,046.

Vertical resampler
~~~~~~~~~~~~~~~~~~

The long sample of a binned row sits a quarter row above the cluster center
and the short sample a quarter row below it. Over the same-color rows ``c-2``,
``c`` and ``c+2`` of the five-row window (after mirroring), with fixed
eighth-step weights::

    Lc = (L[c-2] + 5 L[c] + 2 L[c+2] + 4) >> 3
    Sc = (2 S[c-2] + 5 S[c] + S[c+2] + 4) >> 3

Both weight sets have their centroid a quarter row from the sample rows, so
both planes land on the cluster center. Lc and Sc are 11-bit.

Motion detector
~~~~~~~~~~~~~~~

Over the three same-color sites ``x-2``, ``x`` and ``x+2`` of center row ``c``
(after horizontal mirroring), with the exposure ratio *exposure_ratio* (U5.3,
8 bits)::

    Ss[k] = (Sc[k] * exposure_ratio + 4) >> 3          16-bit, at most 65,216
    D     = |Lc[x-2] - Ss[x-2]| + |Lc[x] - Ss[x]| + |Lc[x+2] - Ss[x+2]|
    Q     = min(D >> motion_shift, 255)
    i     = Q >> 4,  f = Q & 15
    w     = (T[i] (16 - f) + T[i+1] f + 8) >> 4
    w     = 0 if Lc[x] >= saturation_level

``T[0]`` to ``T[16]`` is the 17-entry *motion_table* (8 bits each),
*motion_shift* is 4 bits and *saturation_level* 11 bits. The weight ``w``
(8 bits) is the share of the long sample.

The weight is also forced to zero where any of the three long rows of the
resampler reaches the level::

    w     = 0 if L[c-2][x] >= saturation_level
               or L[c][x] >= saturation_level
               or L[c+2][x] >= saturation_level

The rows are the binned long sums after black level and vertical mirroring,
at the center site ``x`` only, against the level of the sample's own frame.
``Lc`` is a weighted mean of these rows, so a clipped row can hide in it
(``L[c-2]`` = 1,918 and ``L[c]`` = ``L[c+2]`` = 1,000 give ``Lc`` = 1,115,
below a level of 1,900). ``Lc`` never exceeds the largest row, so the first
rule is contained in the second, and both are built. The three row compares
are registered apart and ORed one stage later, which keeps the path into
s10 short at 833.3 ps without adding a stage.

Blend
~~~~~

::

    F = (w Lc[x] + (256 - w) Ss[x] + 128) >> 8

F is linear Bayer data in units of the long exposure. Its largest value is
65,216 (``2046 x 255 / 8``, rounded), so the 16-bit result never needs the
clamp to 65,535 and none is built.

Pass 2: demosaic
----------------

The 5x5 window ``F(i, j)`` holds fused rows ``d-2`` to ``d+2`` (``i`` from -2
to 2, negative upward) and columns ``x-2`` to ``x+2`` (``j``, negative
westward), mirrored as above. ``clamp16`` limits to 0..65,535 and ``>>`` is an
arithmetic shift (floor) on signed values.

Color of a site
~~~~~~~~~~~~~~~

The color code of the center is ``bayer_phase XOR {r, x[0]}``, where ``r`` is
the parity of ``d`` minus its frame's first row. Codes: 0 red, 1 green in a red
row (Gr), 2 green in a blue row (Gb), 3 blue. *bayer_phase* is the code of the
frame's first site (0 for RGGB, 1 GRBG, 2 GBRG, 3 BGGR).

Direction and center green
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    H  = |F(0,-1) - F(0,1)| + |2 F(0,0) - F(0,-2) - F(0,2)|
    V  = |F(-1,0) - F(1,0)| + |2 F(0,0) - F(-2,0) - F(2,0)|
    Gh = clamp16((2 (F(0,-1) + F(0,1)) + 2 F(0,0) - F(0,-2) - F(0,2) + 2) >> 2)
    Gv = clamp16((2 (F(-1,0) + F(1,0)) + 2 F(0,0) - F(-2,0) - F(2,0) + 2) >> 2)

The horizontal direction is chosen when ``H <= V``. The center green ``G0`` is
``F(0,0)`` at a green center, else ``Gh`` or ``Gv`` by the chosen direction.

Neighbor green estimates
~~~~~~~~~~~~~~~~~~~~~~~~

The eight neighbors of the center are taken in this order: W ``(0,-1)``, E
``(0,1)``, N ``(-1,0)``, S ``(1,0)``, NW ``(-1,-1)``, NE ``(-1,1)``, SW
``(1,-1)``, SE ``(1,1)``. The first ``N_GREEN - 1`` of them get an estimate of
their own, from their own gradients::

    Hp = |F(p+(0,-1)) - F(p+(0,1))|
    Vp = |F(p+(-1,0)) - F(p+(1,0))|
    Gp = (F(p+(0,-1)) + F(p+(0,1)) + 1) >> 1    if Hp <= Vp
    Gp = (F(p+(-1,0)) + F(p+(1,0)) + 1) >> 1    otherwise

A neighbor beyond the first ``N_GREEN - 1`` uses ``Gp = G0``. The estimates are
only read at sites that are not green, where both stencils reach green sites.
``N_GREEN`` is a parameter of the RTL from 3 to 9 (5 planned). It changes size
and image quality, never the latency.

Chroma
~~~~~~

Red and blue are filled by color difference::

    Xh = clamp16((2 G0 + (F(W) - G_W) + (F(E) - G_E) + 1) >> 1)
    Xv = clamp16((2 G0 + (F(N) - G_N) + (F(S) - G_S) + 1) >> 1)
    Xd = clamp16((4 G0 + sum over NW, NE, SW, SE of (F(p) - G_p) + 2) >> 2)

=========  ===========  ===========  ===========
center     out_r        out_g        out_b
=========  ===========  ===========  ===========
R (0)      F(0,0)       G0           Xd
Gr (1)     Xh           F(0,0)       Xv
Gb (2)     Xv           F(0,0)       Xh
B (3)      Xd           G0           F(0,0)
=========  ===========  ===========  ===========

Output
~~~~~~

Output pixel ``(d, x)`` leaves during line ``g = d + 4`` and is valid when
row ``d`` exists and ``x < W[d]``. Its ``out_sof`` is set at ``x = 0`` of a
row with ``first`` set, and its ``out_eol`` at ``x = min(W[d], W[g]) - 1``,
the last pixel that is sent of the row. A row that is not cut ends at its own
last site, so both flags are then the input sideband of the same site. A cut
row ends at the last column of the shorter line, so every output row ends
with exactly one ``out_eol``.
While ``out_valid`` is low, ``out_sof``, ``out_eol`` and the three channels are
zero.

Pipeline
--------

The latency is 31 cycles: the output pixel of the cluster that is on the input
port in cycle ``t`` is on the output port in cycle ``t+31``, where ``d = g-4``
and ``g`` is the cluster's line. Register rank ``sN`` holds a cluster's data
``N`` cycles after it was sampled. The arithmetic stages are the ranks whose
registers take a sum, difference, product or compare of pixel data: s6, s10
to s12, s14 to s19 and s25 to s30. Rank s14 is one of them because the
unregistered exposure product is the east tap of its mirror. Their registers
are named ``sN_*`` inside their unit, so the stage report finds them as
``u_unit.sN_*``.

=====  ==================  =====================================================
rank   unit                work
=====  ==================  =====================================================
s1     dms_in              input registers
s2-s4  dms_in              line parse, three clusters of look-ahead for short lines
s5     dms_in              accepted stream, row tags and per-cluster controls
s6     dms_bin             black level and pair sums; raw read launched
s7     dms_raw_lines       macro access
s8     dms_raw_lines       raw read registers beside the macros
s9     dms_raw_lines       same-color rows of the five-row column, mirrored; write-back launched
s10    dms_vresample       weighted terms, compare of each long row with the level (``s10_row_saturated``)
s11    dms_vresample       Lc and Sc, OR of the three row compares (``s11_row_saturated``)
s12    dms_motion          scaled short sample ``Ss`` of the entering column, horizontal window (column ``x+1`` arrives), row flag delayed to s15 (``s12_row_saturated`` to ``s15_row_saturated``)
s13    dms_motion          horizontal window of ``Lc`` and ``Ss`` (column ``x+2`` arrives)
s14    dms_motion          mirrored sites ``x-2``, ``x``, ``x+2``
s15    dms_motion          difference sum ``D``
s16    dms_motion          shift and limit, table entries ``T[i]`` and ``T[i+1]`` of the row's bank, fraction and saturation flag (``s16_saturated``, the compare of ``Lc[x]`` ORed with the row flag)
s17    dms_motion          interpolation and saturation override
s18    dms_blend           products; fused read launched
s19    dms_blend           sum and rounding (fused macro access)
s20    dms_fused_lines     fused read registers beside the macros
s21    dms_fused_lines     five-row fused column, mirrored; write-back launched
s22    dms_window          horizontal window (column ``x+1``)
s23    dms_window          horizontal window (column ``x+2``)
s24    dms_window          mirrored 5x5 window
s25    dms_direction       gradients
s26    dms_direction       direction and center green
s27    dms_green           neighbor gradients and sums
s28    dms_green           neighbor estimates
s29    dms_chroma          color differences
s30    dms_chroma          sums, rounding and clamp
s31    dms_out             output registers
=====  ==================  =====================================================

Line buffers
------------

Ten fakeram7_2048x39 single-port macros (2,048 words of 39 bits) form five
pairs behind the wrapper ``dms_sram``. In each pair the even macro holds the
even columns and the odd macro the odd columns, word ``x >> 1``.

=========  ===================================  ===========
pair       word of column ``x``                 bits used
=========  ===================================  ===========
raw 0      L and S of row y-1, L of row y-2     33
raw 1      S of row y-2, L and S of row y-3     33
raw 2      L and S of row y-4                   22
fused 0    F of rows j-1 and j-2                32
fused 1    F of rows j-3 and j-4                32
=========  ===================================  ===========

``y`` is the incoming row and ``j = y-2`` the fused row being made. A column's
word is read once per line. Its write-back word is the read word moved down by
one row with the new row added, written to the same address three cycles after
the read, in the cycle in which the other macro of the pair reads. When a read
falls on that cycle (a new line that starts one cycle after the previous one
ended, for example), the read wins and the write waits one cycle in its
register. A line starts on an even column, so the odd macro never reads in
consecutive cycles and one waiting register serves it. The even macro reads in
consecutive cycles only when a line of odd width (a protocol error) is followed
without an idle cycle, so each even macro has a queue of two writes, and a
read of a word that is still queued takes the queued word. A line of odd
width asks for one access more than it has cycles, so each one followed by no
idle cycle leaves one more write waiting, and each idle cycle after the first
behind such a line lets one out. More than two waiting writes overrun the
queue. Chip enable is high only in a macro's own read and write cycles,
including the writes that finish a line after its last cluster. A line of at
least four clusters never reads a column before the previous line's write of
that column is done, which is why shorter lines are dropped at the input.

Each macro's clock passes through its own clock gate in ``dms_sram``. The
gate's enable is the registered chip enable that drives the macro's
``ce_in``, latched while ``clk`` is low, and its test enable is tied low. A
macro therefore sees a rising edge of its clock exactly in the cycles of its
own accesses, in the functional and the scan shift mode, and none in blanking
or idle. The macro's view charges its clock pin energy on every edge whatever
``ce_in`` says, so the gate saves that energy and changes nothing that the
macro stores or returns. ``rd_out`` holds the last word read until the next
access, and no register takes it outside the read's own pipeline stage.

Columns at or beyond a line's width are neither read nor written during that
line. Their words keep older rows, and a window that reaches them (only
possible when widths change inside a frame) reads stale data. The reference
model marks such pixels as unknown.

Line buffers of the derivative dms_w
------------------------------------

The derivative ``dms_w`` keeps every unit, rank and port of ``dms`` except
the two line-buffer units, ``dms_w_raw_lines`` and ``dms_w_fused_lines``. Its
ten fakeram7_256x256 macros (256 words of 256 bits) sit behind the wrapper
``dms_w_sram``, which holds the same macro clock gate as ``dms_sram``. A
macro word holds consecutive sites of one row, and each row is stored in a
*slot*. Row ``y`` is written into the slot of row ``y-4``, so the slots
rotate with the rows and the row held by a slot follows from a two-bit slot
count that advances at the first site of every processed line and is
cleared by a core reset.

=====================  ============================  =========================
macros                 word                          slots
=====================  ============================  =========================
raw R0 to R5           11 sites of L and S, 22 bits  four slots of 373 words
                       a site, bits 241:0
fused F0 to F3         16 sites of F, 16 bits a      one slot a macro, 256
                       site                          words
=====================  ============================  =========================

Site ``x`` of a row lies in word ``x / 11`` at bits ``22 (x mod 11)`` and up
(S above L) in the raw slots, and in word ``x >> 4`` at bits ``16 (x mod 16)``
and up in the fused slots. A line of 4,096 sites takes 373 raw words and 256
fused words.

================  ==========================================================
raw word ``w``    macro and address in slot ``s``
================  ==========================================================
0 to 255          R\ ``s``, address ``w``
256 to 372        R4 for slots 0 and 1, R5 for slots 2 and 3, address
                  ``w - 256``, plus 117 for slots 1 and 3
================  ==========================================================

The unused ``wd_in`` pins 255:242 of each raw macro are tied low. ``rd_out``
is captured in a 256-bit read register beside the macro with no logic in
between, and ``wd_in`` is driven by a write register beside the macro, so
only site lanes leave a macro's channel: 22 bits a raw macro, 16 a fused
macro, and the new row's lanes. The read register has a clock gate that opens
only in the cycle after a read of its macro, and each site slice of the write
register has a gate that opens only for that site's load.

Raw lines
~~~~~~~~~

Pass 1 reads only the same-color rows ``y-4`` and ``y-2`` and takes row ``y``
from binning, so rows ``y-1`` and ``y-3`` are stored and not read. Slots
``s`` and ``s+2`` (modulo 4) hold rows ``y-4`` and ``y-2`` and have the same
parity, so below word 256 the two macros of that parity are read, and from
word 256 on R4 and R5 are read at the same address. The site counter and the
word counter of the entering column restart at the first site of each line.

=====  =================================================================
rank   raw line work
=====  =================================================================
s5     read of the next word of rows ``y-4`` and ``y-2`` requested at
       its first site
s6     address launched
s7     macro access
s8     read registers, site lane of each macro, slot to row selection;
       site of row ``y`` loaded into its write slice; write launched with
       the last site of a word or of the line
s9     mirrored rows ``c-2``, ``c``, ``c+2``; macro access of the write
=====  =================================================================

Row ``y`` is written into the macro that holds its own slot. In a line, the
read of word ``w+1`` (rank s7 of site ``11w+11``) and the write of word ``w``
(rank s9 of site ``11w+10``) reach the macro two cycles apart. The next line
reads slots ``s+1`` and ``s+3``, which lie in other macros than slot ``s``
both below and above word 256, and its own first write comes at least four
cycles after its first site. A raw write therefore never meets a read and
never waits, and a line of at least 4 sites never reads a word before the
write that it needs.

Fused lines
~~~~~~~~~~~

Pass 2 reads fused rows ``j-1`` to ``j-4`` from the four macros, the macro of
row ``j-k`` being that of slot ``j-k``, and takes row ``j`` from the blend.
Every macro is read at the first site of each word, and row ``j`` is written
into the macro of row ``j-4``, after that row's word has been read.

=====  =================================================================
rank   fused line work
=====  =================================================================
s17    read of the next word requested at its first site, with its
       source decided (macro or write register)
s18    address launched
s19    macro access; site of row ``j`` loaded into its write slice;
       write launched with the last site of a word or of the line
s20    read registers, site lane of each macro, slot to row selection;
       macro access of the write
s21    mirrored five-row column
=====  =================================================================

The write of a word reaches the macro in the same cycle as the read
requested for a site that enters two cycles after the word's last site.
Within a line that cycle carries no read. The next line's first read meets
the write of the last word when one idle cycle follows the line, and the
write of word ``k`` when a line of ``16k+17`` sites is followed by no idle
cycle. Unless that read takes its word from the write register (below), the
read wins, and the write waits one cycle in its register and goes to the
macro in the next cycle, where no read can follow because the first sites of
two lines are at least four cycles apart. At most one write waits per macro.

A read requested while a site of the same word of row ``j`` is in rank s19
is not sent to the macro. Its sites are taken from the write
register on the 16-bit lanes for the whole word, since the macro would return
the older row. This happens only at the first site of a line that follows a
line of at most 16 sites by no or one idle cycle, or a line of 17 sites by no
idle cycle, and always for word 0 of the previous row. Lines have at least 4
sites, so in each of these cases rank s19 holds a site of that word when the
read is requested, and a waiting write is never the word that a read asks
for. That row writes no
later word 0, and the next line writes another macro, so the write register
keeps the word for as long as the read needs it.

Site 0 of a word has two slices, chosen by the word's parity, and ``wd_in``
15:0 takes the slice of the word being written. The only case in which a
site reaches a write register whose word waits is a line of ``16k+17`` sites
(``k >= 1``) followed by no idle cycle: word ``k`` waits for the next line's
first read, and site ``16k+16`` arrives in that cycle as site 0 of word
``k+1``. It lands in the other slice, the waiting word goes to the macro
unchanged, and word ``k+1`` follows in the next cycle. With ``k = 0`` no
write waits, but the word 0 that the next line takes from the write register
keeps its site 0 in the same way. No other site ever
arrives while its word waits, because the waiting word is then the last one of
its row.

A full line costs 2 reads and 1 write per 11 sites in the raw macros and 4
reads and 1 write per 16 sites in the fused macros, 0.59 accesses a cycle
over the ten macros, against 8.8 in ``dms``.

The last word of a line is written whole, so the sites beyond the line's
width in that word take values from an earlier word of the same row, and
words beyond it keep the row that the slot held four lines before. As in
``dms`` a window that reaches columns at or beyond a narrower row's width
(only possible when widths change inside a frame) reads stale data, which the
reference model marks as unknown.

Settings and frame tags
-----------------------

The ring (``ring_clk``) holds the settings that software writes. The core
keeps staging registers, loaded from the ring's holding registers by a
four-phase transfer, and two settings banks. Each accepted start of frame
copies the staging registers into the bank that the frame's tag selects (the
tag toggles at every accepted start of frame), and each row carries its
frame's tag. Every stage reads the bank of its own sample's row, so the
pixels of two frames inside the pipe are each processed with their own frame's
settings. A frame holds at least 8 rows and pass 2 trails the input by four
rows plus the pipeline, so a bank is never rewritten while a sample that reads
it is still inside.

================  ======  =============================================
setting           bits    read by
================  ======  =============================================
black_level       10      dms_bin (row ``g``)
exposure_ratio    8       dms_motion, dms_blend (row ``c``)
saturation_level  11      dms_vresample, dms_motion (row ``c``)
motion_shift      4       dms_motion (row ``c``)
motion_table      136     dms_motion (row ``c``)
bayer_phase       2       dms_window onwards (row ``d``)
================  ======  =============================================

Clocks and resets
-----------------

``clk`` runs the pipe at 888.9 ps, or at 833.3 ps in the speed grade
``dms_1200``, and ``ring_clk`` runs the ring at 10 ns. The two are
asynchronous. These signals cross, each through a two-flop synchronizer
(``dms_sync``): the core's request, the ring's acknowledge, the ring's
new-data flag, the full mark of the holding registers, and the two resets
into their own domains. The holding registers cross as qualified data. They
change only at a ring edge at which the acknowledge has been low since the
edge before, and a ring reset does not clear them. The core loads them into
the staging registers only at the first core edge that sees both the
synchronized acknowledge and the synchronized full mark high, within four core
cycles of the acknowledge rising, and the acknowledge then stays high for at
least one ring period.

Every register bank with an enable is clocked through ``dms_clock_gate``, an
integrated clock gate whose test enable is ``scan_en``. A unit's gate is open
while any sample that it holds or receives belongs to a processed line, so the
pipe drains after a line and the latency stays fixed. The macros' own gates
(Line buffers) are the one exception to the test enable, which they keep low.

The reset synchronizers keep an asynchronous reset and are not scanned. Every
other register has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. In test mode the synchronized resets follow the
reset ports directly.

Worst-case transfer time
~~~~~~~~~~~~~~~~~~~~~~~~

The transfer is paced by both clocks. With ``R`` core cycles in one ring
cycle, a transfer after an update takes one ring cycle to move the pending
rank into the holding registers, up to three core cycles to see the new-data
flag, one to raise the request, up to three ring cycles to see it there and
one to acknowledge, and up to four core cycles to see the acknowledge and load
the staging registers. That is ``5 R + 8`` core cycles. After a core reset an
acknowledge still high from an earlier transfer must fall first. The ring
takes up to three ring cycles to see the request low and one to drop the
acknowledge, and the core up to three core cycles to see it fall, which adds
``4 R + 3``. The first transfer after a core reset therefore ends within
``9 R + 11`` core cycles.

With ``ring_clk`` at 100 MHz the grades give these figures, in core cycles
rounded up:

=========  =========  =====  ==============  =================  ==================
grade      ``clk``    R      after update    acknowledge fall   first after reset
=========  =========  =====  ==============  =================  ==================
dms        1.125 GHz  11.25  65              48                 113
dms_1200   1.2 GHz    12.0   68              51                 119
=========  =========  =====  ==============  =================  ==================

The first transfer ends within about 115 core cycles at 1.125 GHz and about
120 at 1.2 GHz. The pixel port therefore accepts from the 128th cycle after a
core reset in both grades (interface description, Resets), and the first
accepted frame runs with the ring's settings.

The acceptance is counted in core cycles, but ``R`` grows as the ring clock
slows. At 90 MHz ``R`` is 13.3 at 1.2 GHz and the first transfer takes about
131 core cycles, past the acceptance. The 128-cycle acceptance therefore holds
only with ``ring_clk`` at 100 MHz.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, whose core gives 53%
utilization of the placeable area: the standard-cell area of the netlist that
enters the floorplan (scan flops and tap cells included, no fill, tree or
repair buffers) over the core less the macros grown by a 2 um halo. The
derivation and the measured figures are in the physical design notes
(doc/physical.rst).

The ten macros stand upright along the south edge, west to east in data-flow
order: raw 0, raw 1, raw 2, fused 0, fused 1. The even macro of a pair is
mirrored so that its pins face east, toward the odd macro's, and each pair's
address, write and read registers sit in the channel between them. Pairs stand
back to back with a halo between them, and the channel between raw 2 and fused
0 is widened for the motion detector and the blend. Input and binning sit in
the west strip, the demosaic in the fused channels and the east strip, and the
ring, the settings and the clock trunk in a band along the north edge, about
11 um high at the frozen outline. Signals cross the macros on M5 to M7. Power straps are on M8 and
M9 only, with their own straps and via stacks over every channel and strip.
