Reference model and testbench cases
===================================

The reference model (``model/dms_model.py``) gives the output ports of the
block for every core cycle of a stimulus, as the specification defines them.
It keeps the same bookkeeping as the hardware, which makes it exact cycle by
cycle. The input stage's line parse, the row tags, the line buffers, the two
passes and the 31-cycle latency are all modelled, and each line buffer is held
as per-column slots. The model is plain Python 3.11.

``DmsModel(n_green).run`` takes the stimulus and the settings of each accepted
frame and returns the ports of every cycle. Each step of the pipe is also a
function of its own, which the tests call directly.

=====================================  =====================================
function                               specification
=====================================  =====================================
``parse_input``                        Pixel input (interface description)
``reflect``                            Borders
``binning``                            Binning
``resample_long``, ``resample_short``  Vertical resampler
``scale_short``, ``motion_weight``     Motion detector
``rows_saturated``                     Motion detector, the long rows' flag
``blend``                              Blend
``fuse``                               Motion detector and blend of one site
``color_code``                         Color of a site
``demosaic``                           Pass 2, on one mirrored 5x5 window
=====================================  =====================================

``motion_weight`` and ``fuse`` take the result of ``rows_saturated`` as a
flag. It compares the three mirrored long rows at the center site only,
each against the level of its own frame.

The case generator (``model/generate_cases.py``) builds the testbench runs from
fixed seeds, places their ring operations, decides which settings every
accepted frame runs with, and writes ``tests/cases/``.

Running
-------

The generator rebuilds every run, or only the named ones::

    python3 model/generate_cases.py
    python3 model/generate_cases.py gaps errors --out /tmp/cases --n-green 7

It prints one line per run with its cycles, accepted frames, output pixels and
output pixels whose data is known. The committed cases are built for
``N_GREEN = 9``, the default of the top. An RTL built with another value needs
cases made with ``--n-green``.

``--period-ns`` sets the core period (0.8889 ns by default). Core edges, the
cycle of a ring edge, the 512-cycle window and the fetch after a core reset
all follow it, so an update can reach another frame at another period. The
speed grade ``dms_1200`` has its own cases, built at 0.8333 ns into
``tests/cases/dms_1200/``. ``make cases`` rebuilds both sets::

    python3 model/generate_cases.py --period-ns 0.8333 --out tests/cases/dms_1200

``--wide`` builds the four runs of the derivative ``dms_w`` instead, at its
period of 0.8889 ns, into ``tests/cases/wide_*/``. Each of their frames keeps
one width, and the generator stops when any output pixel of them is unknown.
``make cases`` rebuilds them too::

    python3 model/generate_cases.py --wide

The model alone runs on a stimulus file, optionally with the ring file that
decides the frame settings. Its command line takes the top's default,
``--n-green 9``, like the committed cases::

    python3 model/dms_model.py tests/cases/ring/stimulus.hex \
        --ring tests/cases/ring/ring.hex --compare tests/cases/ring/expected.hex

The model's tests are run with ``python3 -m pytest tests/test_model.py`` and
take about 15 s. One of them rebuilds every run of both grades, at the core
period of each grade's design file, and fails when a committed case file
differs. The derivative's runs are rebuilt and compared in the same way, and
their line widths and gaps are checked against what each run is for. Another fails when the two copies of the ``workload`` case differ,
or when its ring operations take other ring edges at either period. The cases
must be regenerated and committed with every change of the model or the
generator.

Case files
----------

Each run has its own folder ``tests/cases/NAME/`` with four files.

================  ============================================================
file              content
================  ============================================================
``stimulus.hex``  pixel port and ``rst_n`` of every core cycle
``expected.hex``  output ports of every core cycle, with a check bit and a
                  data known bit
``ring.hex``      ring operations with their start cycles
``run.txt``       number of cycles
================  ============================================================

The bit layouts, the clock phases and the timing of the ring operations are
given in the verification description (``doc/verification.rst``). The
generator places the ring operations by the same timing.

Every run starts with a ring reset at cycle 0 and holds ``rst_n`` low for
cycles 0 to 99, so the first accepted cycle is 228. The check bit is 0 only in
cycle 0, before the first clock edge. The data known bit is 0 in cycle 0 and
wherever the specification leaves the channels undefined (see Unknown data).
While ``out_valid`` is low the channels are expected at zero, and they are
compared.

Settings of a frame
-------------------

The generator follows the ring, the pending rank and the holding registers,
and decides the settings of every accepted frame from the bounds in the
interface description. An update applies to a frame when its ``ring_update``
edge comes at least 512 core cycles before the edge that samples the frame's
first cluster, and never when it comes after that edge. In between, the frame
may get either, and its pixels are marked unknown, pass 2 of its rows
included. The generator uses the 512-cycle bound for every update, also where
the interface allows 256 cycles, and widens each of these windows by 12 ns on
both sides.

A ring reset marks the holding registers empty and cancels an update whose
transfer it overlaps, unless the core has loaded that update already. A ring reset that starts one or two ring edges after an update's
edge has ``ring_rst_n`` low at one of the first two edges after it, and it
always cancels that update. A later ring reset inside the update's window
leaves the update open, because the acknowledge may have risen before it.

A core reset returns the staging registers to their reset values, and the
fetch after its release loads the holding registers when they are loaded. Every
update whose edge lies more than 12 ns before ``rst_n`` falls, and that no ring
reset has cleared since, is taken to be in the holding registers at the reset.
The fetch loads the newest of them. The first frame after a core reset that
comes more than 12 ns after the last update is therefore decided, at any point
of that update's transfer and for a reset of any length.

The generator tries both ends of every window that holds another event.
Windows that overlap are tried together, and each such group starts from every
state that the groups before it can leave. A run can hold many updates as long
as they lie apart. Every frame for which a run names settings is checked against
them.

Runs
----

=============  ================================================================
run            content
=============  ================================================================
workload       a ring update with settings other than the reset values
               (saturation level 1,800, which the scene reaches), then one
               frame of 20 lines of 4,096 clusters with no idle cycle, so
               rows 0 to 15 leave, and at once four lines of a 2,048-wide
               frame, which cut rows 16 to 19 at column 2,047
gaps           idle gaps of 0 to 3 cycles between lines and between frames,
               back-to-back frames, 8-row frames of widths 8 to 16, and
               frames of 16 and 4 sites with single long sums of 1,918, 1,900
               and 1,899 over a flat 1,000 in rows ``c-2``, ``c`` and ``c+2``
frames         four 256 x 8 frames with no idle cycle between them, each with
               its own settings, two frames at levels 1,600 and 1,800 with
               long sums between the two levels on both sides of their
               boundary, and four lines of a last frame
extremes       frames with every setting at its extremes (black level 0 and
               1,023, ratio 0 and 31.875, saturation level 0, 1 and 2,047,
               shift 0 and 15, tables of 0 and 255), all four Bayer phases,
               raw data at 0, at 1,023 and around the black level, and frames
               at level 2,047 with sums of 2,046 and at level 0
ring           updates well before, 3 cycles before (either settings) and 32
               cycles after a start of frame, an operation 3 right behind an
               operation 1 while its transfer is open, and two updates during
               a core reset with an SOF at ``E0 + 128``
core_reset     a core reset in the middle of a line while rows leave, traffic
               during the accept window, an SOF at ``E0 + 128`` that is
               accepted with the ring's settings, and a one-cycle reset
               followed by an SOF at ``E0 + 127`` whose frame is dropped
ring_reset     a ring reset in mid-traffic that keeps the settings, an update
               whose first shift is at ``R0 + 2``, ring resets that start one,
               two and three ring edges after an update's edge, each followed
               by a frame on the old settings, and a core reset that finds the
               holding registers empty and so gives the reset values
width_change   frames of widths 16, 24, 8, 16, 24 and 8 with no idle cycle
               between frames, so rows leave during shorter lines (cut, with
               ``out_eol`` at the cut) and during longer lines (padded)
errors         lines before any SOF, an SOF on a short line, an SOF inside a
               line, a missing EOL before an idle cycle and before the next
               line, an EOL while idle, lines of 1 to 3 clusters, a frame of
               5 rows, a gap inside a line, a line of 6 clusters inside a
               frame, a line of 4,100 clusters (rows of 4,096 and 4), and
               frames of widths 9, 5 and 7
stop           idle time of 300 cycles inside a frame and after it, with the
               last four rows kept until more lines arrive
random         seed 11, with random widths, gaps, frame heights, data and
               protocol errors, one ring update and one core reset
reset_sweep    20 times an operation 1 with an operation 5 right behind it, a
               core reset of 1 to 40 cycles that starts 15 to 170 cycles after
               the second update, and an 8 x 8 frame at ``E0 + 128`` that must
               run with the second update
=============  ================================================================

The runs place their ring operations from the period, so the 0.8333 ns cases
hold the same events at other core cycles. An operation 1 spans 1,935 core
cycles at 0.8889 ns and 2,064 at 0.8333 ns, and a run that places an
operation 1 right behind the previous operation allows that span for it. At
0.8333 ns these runs differ as follows:

* In ``ring`` the update after a start of frame comes 35 cycles after it, and
  the one at the edge 1 cycle before it.
* In ``frames`` and ``extremes`` an operation 1 is longer than a 2,048-cycle
  frame. The frames start at cycle 1,030, so that the first operation fits
  behind the opening ring reset, and the updates drift later in their frames,
  from cycle 1,100 to cycle 1,304 of each.
* The first reset of ``reset_sweep`` starts 16 cycles after the second update,
  the fewest that put it more than 12 ns behind the update at any phase.

The ring resets of ``ring_reset`` come at the same ring edges after their
updates in both grades.

The testbench prints the workload figures only when the run is named exactly
``workload``, and makes its ring reset check only for ``ring_reset``. The
``workload`` case is therefore shared by both grades. The runs named in
``SHARED_RUNS`` are laid out at the shortest period of ``GRADE_PERIODS_NS``,
where a ring operation spans the most core cycles, and their settings are
then decided at the period being built. The operation 1 of ``workload``
starts at cycle 139 and ring edge 12 at both periods, and the first frame at
cycle 2,774, so the generator writes the same files at 0.8889 ns and at
0.8333 ns, with every pixel known. ``ring_reset`` cannot be shared, because
its ring resets two to seven edges after an update would land at other edges
at the other period. The bench script runs each grade's own case under the
name ``ring_reset`` instead (see the verification description).

In reset_sweep the operation 1 carries the frame's settings shifted up by four
bits with four other bits below them, and the operation 5 shifts the ring into
the settings. The two updates therefore differ in every field. The reset
offsets step by about 8 core cycles, which is not a multiple of the ring
period, and the reset lengths cycle through 1, 2, 3, 5, 9, 17 and 40 cycles.
The generator fails when it cannot decide the settings of one of these frames.

Unknown data
------------

A pixel has its data known bit at 0 when its computation reads a value that the
model does not hold. Such values come from three sources:

* Line buffer words not written since the last core reset.
* Slots that hold another row than the formula asks for. A line leaves the
  columns at and beyond its width untouched, so after a width change inside a
  frame the slots of those columns lag by one row. The specification calls
  these values undefined.
* Pass 1 values at columns at or beyond ``min(W[c], W[g])``, and every value
  computed with settings that the ring timing leaves open.

The sideband never depends on data and is checked also where the channels are
unknown.

Readings of the specification
-----------------------------

The model reads the points that the specification leaves open as follows.

* A line that is open when ``rst_n`` falls ends there. Its pixels appear until
  the reset silences the outputs, and only columns far from the cut do, so the
  outcome does not depend on this reading.
* The clamp of the mirroring acts only on spans of fewer than three sites.
  No stimulus reaches it, because lines of fewer than four clusters are
  dropped and frames hold at least 8 rows. The tests call the mirroring
  directly with spans of one and two sites.
* ``in_sof`` is read at the cluster that opens a line after a close at 4,096
  clusters. No run sets it there.
* The runs never drive ``ring_shift`` and ``ring_update`` at the same edge.
  In the ring run the update while a transfer is open comes from an
  operation 3 right behind an operation 1 and carries the same ring value
  twice. In reset_sweep an operation 5 follows an operation 1, and its update
  differs from the first in every field, which makes a frame with a mix of the
  two visible.
