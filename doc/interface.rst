Landrail-DMS interface
======================

The block has a pixel input on its west edge, a pixel output on its east edge,
and a configuration ring, clocks, resets and scan on its north edge. All pixel
ports are synchronous to the rising edge of ``clk`` and all ring ports to the
rising edge of ``ring_clk``. Inputs are sampled at the rising edge that ends
the cycle in which they are driven, and outputs come from registers.

Ports
-----

=============  =====  ======  =========  =========================================
port           width  dir     clock      use
=============  =====  ======  =========  =========================================
clk            1      in                 core clock, 888.9 ps (833.3 ps in dms_1200)
rst_n          1      in      async      core reset, active low
in_valid       1      in      clk        cluster present
in_sof         1      in      clk        start of frame, read at a line's first cluster
in_eol         1      in      clk        last cluster of a line
in_px          40     in      clk        [9:0] upper left, [19:10] upper right (long),
                                         [29:20] lower left, [39:30] lower right (short)
out_valid      1      out     clk        output pixel present
out_sof        1      out     clk        first pixel of a frame
out_eol        1      out     clk        last pixel of a row
out_r          16     out     clk        red, linear
out_g          16     out     clk        green, linear
out_b          16     out     clk        blue, linear
ring_clk       1      in                 ring clock, 10 ns
ring_rst_n     1      in      async      ring reset, active low
ring_sdi       1      in      ring_clk   serial data into the ring
ring_shift     1      in      ring_clk   shift the ring by one bit
ring_update    1      in      ring_clk   copy the ring into the pending rank
ring_sdo       1      out     ring_clk   serial data out of the ring (bit 0)
scan_en        1      in                 scan shift enable, 0 in functional mode
test_mode      1      in                 test mode, 0 in functional mode
scan_in        16     in                 scan chain inputs
scan_out       16     out                scan chain outputs, low until chains are stitched
=============  =====  ======  =========  =========================================

Pixel input
-----------

A line is a run of clusters with ``in_valid`` high, from its first cluster to
its cluster with ``in_eol``. Lines have an even length from 8 to 4,096
clusters, every line of a stream has the same length, and a frame starts with
a line whose first cluster has ``in_sof`` and has at least 8 rows. Any number
of idle cycles, zero included, may lie between lines and between frames. There
is no back-pressure. ``clk`` may stop while the port is idle. The block keeps
its rows and settings, and the core cycles of When an update takes effect are
edges of ``clk``.

The input stage reads the port as follows. Only cycles in which the port
accepts (see Resets) count, and a cycle that does not count is taken as idle.

#. A line opens at a cluster with ``in_valid`` high when no line is open.
   ``in_sof`` is read at that first cluster only.
#. The line closes after its cluster with ``in_eol``, after its 4,096th
   cluster, or before the first idle cycle while it is open.
#. A line of fewer than 4 clusters is dropped, and its ``in_sof`` has no
   effect.
#. A line whose first cluster has ``in_sof`` starts a frame when no frame is
   open or the open frame has at least 8 rows. Otherwise its ``in_sof`` is
   ignored.
#. A line that does not start a frame belongs to the open frame. With no open
   frame it is dropped.

Every line that is not dropped becomes a row, and its clusters are the sites
of that row. The arithmetic and the borders are in the specification
(doc/specification.rst).

Pixel output
------------

The output pixel of row ``d`` at column ``x`` is on the output port exactly
31 cycles after the cluster of column ``x`` of row ``d+4`` was on the input
port, so output rows leave during the input lines four rows later, whichever
frame those belong to. The last four rows of a frame leave during the first
four rows of the next frame, and stay inside until more rows arrive.

``out_valid`` is high when row ``d`` exists and ``x`` is less than the width of
row ``d``. ``out_sof`` is high at column 0 of a frame's first row. A row that
leaves during a shorter input line is cut at that line's end, and one that
leaves during a longer line has ``out_valid`` low beyond its own width.
``out_eol`` is high on the last pixel that is sent of each row, which is
column ``min(W[d], W[d+4]) - 1`` for a row of width ``W[d]`` that leaves
during a line of width ``W[d+4]``. Every output row therefore ends with
exactly one ``out_eol``, also when it is cut, and no row is longer than 4,096
pixels.
While ``out_valid`` is low the other outputs are zero.

Configuration ring
------------------

The ring is a 171-bit shift register. At a rising edge of ``ring_clk`` with
``ring_shift`` high it moves one place toward bit 0, ``ring_sdi`` enters at
bit 170, and ``ring_sdo`` shows bit 0. Software therefore shifts bit 0 of its
value first. At an edge with ``ring_update`` high the pending rank takes the
ring's value from before that edge, so a shift and an update in the same edge
give the pending rank the old value.

The pending rank moves into the holding registers whenever no transfer is
open. An update that arrives while a transfer is open waits in the pending
rank, and a later update replaces it. A transfer then moves the holding
registers into the core's staging registers, and every accepted start of frame
copies the staging registers into that frame's settings.

Registers
~~~~~~~~~

================  =========  ==============  ==================================
field             bits       reset (core)    meaning
================  =========  ==============  ==================================
black_level       [9:0]      64              subtracted from every raw pixel
exposure_ratio    [17:10]    64 (8.0)        long over short exposure, U5.3
saturation_level  [28:18]    1,900           long sum at which the weight is 0
                                             (``Lc``, or any of the three long
                                             rows of the resampler at the site)
motion_shift      [32:29]    2               right shift of the difference sum
motion_table      [168:33]   255 - 16 k      entry k (0 to 16) at [33+8k +: 8],
                                             floored at 0
bayer_phase       [170:169]  0               color of the first site: 0 RGGB,
                                             1 GRBG, 2 GBRG, 3 BGGR
================  =========  ==============  ==================================

The ring and the pending rank reset to zero. The holding registers have no
reset value: a ring reset does not clear them and marks them empty. The
staging registers and both settings banks reset to the values in the table.

When an update takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the last update before a start of frame takes effect, and a frame uses
one set of settings throughout. ``ring_clk`` must run at 100 MHz (10 ns),
because the bounds below and the acceptance after a core reset (Resets) are
counted in core cycles while the ring clock paces the transfer. With the ring
at that rate they hold at both core periods, 888.9 ps and 833.3 ps:

* An update whose ``ring_update`` edge comes at least 256 core cycles before
  the rising edge that samples the frame's first cluster applies to that frame,
  provided no transfer was open when it came.
* An update that comes while a transfer is open applies when it comes at least
  512 core cycles before that edge. An update comes while a transfer is open
  when its ``ring_update`` edge comes within 300 core cycles after another
  update's, after ``E0`` or after ``R0`` (Resets).
* An update whose ``ring_update`` edge comes after that edge never applies to
  that frame.
* The first frame that is accepted after a core reset runs with the newest
  update whose ``ring_update`` edge came before ``E0`` and that no ring reset
  has cleared since, or with the reset values when there is none. This holds
  for a reset of any length and at any point of a transfer. The core's
  request is low while it is in reset, so the ring drops its acknowledge and
  moves the pending rank into the holding registers, and the fetch after
  ``E0`` loads them before the port accepts its first cluster. The core waits
  for the acknowledge to fall before it requests again, so an update that
  waited behind an old transfer moves into the holding registers before the
  new one opens.

Between these bounds the frame gets either the new or the old settings, and
never a mix.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. In test mode (``test_mode`` high) the
synchronized resets follow the reset ports directly, so the release takes two
edges less: the port accepts the cluster sampled at edge ``E0 + 126``, and
``ring_shift`` and ``ring_update`` take effect from edge ``R0``.

Core reset
~~~~~~~~~~

At the first rising edge of ``clk`` after ``rst_n`` falls, ``out_valid``,
``out_sof``, ``out_eol`` and the channels are undefined. From the second edge
on they are low and the port accepts nothing. The reset is asserted
asynchronously only at the synchronizer and reaches the output registers
through their synchronous resets, and the routed timing of every grade brings
it there by the second edge (integration notes, Resets). A core reset alone:

* forgets every row, so no row exists and no frame is open;
* returns the staging registers and both settings banks to their reset values;
* ends any open transfer on the core side, and makes the core fetch the
  holding registers again once the ring's acknowledge has fallen.

The line buffers keep their contents, which are never read before they are
written again. Let ``E0`` be the first rising edge of ``clk`` at which
``rst_n`` is sampled high. The first cluster that the port accepts is the one
sampled at edge ``E0 + 128`` (``E0 + 126`` in test mode). Clusters sampled at earlier edges are taken as
idle cycles, so a line in progress at that edge opens there, and is dropped
unless that cluster carries ``in_sof``. The first output pixel of the first
accepted frame's row 0 leaves 31 cycles after the first cluster of that
frame's fifth row.

Ring reset
~~~~~~~~~~

A ring reset alone clears the ring and the pending rank, marks the holding
registers as empty without clearing them, and drops the acknowledge. The
core's staging registers and settings banks keep their values. The core loads
the staging registers only from holding registers marked full, and it reads
that mark and the acknowledge through synchronizers of its own, so a transfer
that is open when the ring reset comes loads either the whole of the holding
registers or nothing. The next accepted start of frame therefore runs with
either that transfer's update or the last settings that the core loaded before
it, never with a mix of the two and never with cleared registers. An update
whose acknowledge had not risen when the ring reset came never applies, and
one that the core had loaded stays. A ring reset with ``ring_rst_n`` low at
one of the first two ``ring_clk`` rising edges after an update's
``ring_update`` edge always comes before that acknowledge, so that update is
lost. The acknowledge can rise at the second edge when the core's request for
an earlier update is already on its way, so a ring reset at the third edge may
leave the update loaded. Let ``R0`` be the first rising edge of ``ring_clk``
at which ``ring_rst_n`` is sampled high. ``ring_shift`` and ``ring_update``
are ignored at every edge before ``R0 + 2`` and take effect from that edge on
(from ``R0`` in test mode). ``ring_sdo`` is undefined at the first rising edge
of ``ring_clk`` after ``ring_rst_n`` falls, and low from the second until the
ring shifts again.

Requests that meet
------------------

=======================================  ========================================
case                                     outcome
=======================================  ========================================
a macro's read and write in one cycle    the read goes first and the write waits
                                         one cycle in its register; not visible
                                         at the ports
ring_shift and ring_update in one edge   the pending rank takes the ring from
                                         before the shift
an update while a transfer is open       it waits in the pending rank; a newer
                                         update replaces it
an update against a start of frame       see When an update takes effect
an SOF inside a line                     ignored
a core reset during a transfer           the core drops its request, waits for
                                         the acknowledge to fall, then fetches
                                         the holding registers again
a ring reset during a transfer           the acknowledge falls; the staging
                                         registers take either the whole
                                         update or nothing
=======================================  ========================================

Protocol errors
---------------

The input stage turns every input into rows by the rules of Pixel input, so
an error changes the rows that come out but never the pipe's state beyond
them. The design recovers at the next start of frame that is accepted.

=================================  ============================================
error                              outcome
=================================  ============================================
gap inside a line                  the line ends at the cluster before the gap,
                                   and the clusters after it open a new line
                                   whose ``in_sof`` is read at its first
                                   cluster
odd line length                    processed as an ordinary row; odd
                                   lines with too few idle cycles between
                                   them (specification, Line buffers) can
                                   lose line-buffer writes, and later pixels
                                   whose windows read those columns carry
                                   undefined values
line of 4 to 7 clusters            processed as an ordinary row
line of fewer than 4 clusters      dropped; it makes no row
line longer than 4,096 clusters    closed at the 4,096th cluster; the next
                                   cluster opens a new line
missing EOL                        the line closes at the next idle cycle or
                                   at 4,096 clusters
SOF inside a line                  ignored
frame of fewer than 8 rows         the next SOF is ignored, so the rows that
                                   follow join the short frame until it has 8
width change inside a frame        the rows are processed, but pixels whose
                                   windows reach columns that a narrower row
                                   did not write carry undefined values; their
                                   sideband is defined
=================================  ============================================

In the derivative ``dms_w`` (specification, Line buffers of the derivative
dms_w) no line-buffer write is lost, so odd lines keep defined values with
any number of idle cycles between them. Every other outcome in the table
holds for it unchanged.

Line widths may change from one frame to the next. A row that leaves during a
line of another width is cut or padded as Pixel output says, and its values
stay defined.

Line-buffer clocks
------------------

The ten line-buffer macros are internal, but their clock activity sets the
block's power in blanking and idle, and the project's gating check holds it
to this rule. In every cycle, each macro's clock pin sees one rising edge when
the macro's ``ce_in`` is high at that edge and none when it is low. Chip
enable is high only in the macro's own reads and writes (specification, Line
buffers), so no macro sees an edge in line or frame blanking, while no frame
comes, or while the core is held in reset. The same holds
in scan shift, where ``ce_in`` follows its register's scan bit.
