Reference model and testbench cases
===================================

The reference model (model/dms_model.py) computes, for every core cycle of a
stimulus, the output ports that the specification gives. It is plain Python
3.11 and follows the hardware's own bookkeeping, so it is exact cycle by
cycle: the input stage's line parse, the row tags, the line buffers as
per-column slots, the two passes and the 31-cycle latency. The case
generator (model/generate_cases.py) builds the testbench runs from fixed
seeds, places the ring operations, decides which settings every accepted
frame runs with, and writes tests/cases/. The arithmetic is exposed as small
functions (``binning``, ``resample_long``, ``resample_short``,
``motion_weight``, ``blend``, ``fuse`` and ``demosaic`` of one 5x5 window) for
tests to call.

Running
-------

Regenerate every run, or only the named ones::

    python3 model/generate_cases.py
    python3 model/generate_cases.py gaps errors --out /tmp/cases --n-green 7

The generator prints one line per run with its cycles, accepted frames,
output pixels and output pixels whose data is known. The committed cases are
for ``N_GREEN = 9``, the default of the top. An RTL built with another value
needs the cases from ``--n-green``. The model alone runs on a stimulus file and, optionally, the
ring file that decides the frame settings::

    python3 model/dms_model.py tests/cases/ring/stimulus.hex \
        --ring tests/cases/ring/ring.hex --compare tests/cases/ring/expected.hex

The model's tests are ``python3 -m pytest tests/test_model.py`` (about 12 s).
One of them regenerates every run and fails when a committed case file
differs, so the cases must be regenerated and committed with every change of
the model or the generator.

Case files
----------

Each run has a folder tests/cases/NAME/ with ``stimulus.hex`` (the pixel
port and ``rst_n`` for every core cycle), ``expected.hex`` (the output ports
for every core cycle, with a check bit and a data known bit), ``ring.hex``
(the ring operations with their start cycles) and ``run.txt`` (the number of
cycles). Their bit layout, the clock phases and the timing of the ring
operations are given in the verification description (doc/verification.rst).
The generator uses the same timing: an operation's first step is taken at its
start edge, so the update of an op 1 is at its start edge plus 171 and that of
an op 5 at its start edge plus 4. After an op 5 the ring holds its old value
shifted down by four places, with the op's four bits at 167 to 170.

Every run starts with a ring reset at cycle 0 and holds ``rst_n`` low for
cycles 0 to 99, so the first accepted cycle is 228. The check bit is 0 only
in cycle 0, before the first clock edge. The data known bit is 0 in cycle 0
and wherever the specification leaves the channels undefined (see Unknown
data). While ``out_valid`` is low the channels are expected at zero and are
compared.

Runs
----

=============  ================================================================
run            content
=============  ================================================================
workload       a ring update with non-default settings, then one frame of 20
               lines of 4,096 clusters without idle cycles, so rows 0 to 15 leave,
               and at once four lines of a 2,048-wide frame, which cut rows 16
               to 19 at column 2,047
gaps           idle gaps of 0 to 3 cycles between lines and between frames,
               back-to-back frames, 8-row frames of widths 8 to 16
frames         four 256 x 8 frames without idle cycles, each with its own
               settings, and four lines of a fifth frame
extremes       frames with every setting at its extremes (black level 0 and
               1,023, ratio 0 and 31.875, saturation level 0, 1 and 2,047,
               shift 0 and 15, tables of 0 and 255), all four Bayer phases,
               raw data at 0, 1,023 and around the black level
ring           updates well before, 3 cycles before (either settings) and 32
               cycles after a start of frame, an op 3 right behind an op 1
               while its transfer is open, two updates during a core reset
               with an SOF at E0 + 128
core_reset     a core reset in the middle of a line while rows leave, traffic
               during the accept window, an SOF at E0 + 128 (accepted, with
               the ring's settings), a one-cycle reset followed by an SOF at
               E0 + 127 whose frame is dropped
ring_reset     a ring reset in mid-traffic (settings kept), an update whose
               first shift is at R0 + 2, ring resets that start one, two and
               three ring edges after an update's edge (never loaded, each
               followed by a frame on the old settings), a core reset that finds
               the holding registers empty (reset values)
width_change   frames of widths 16, 24, 8, 16, 24 and 8 with no idle cycle
               between frames: rows leave during shorter lines (cut, with
               ``out_eol`` at the cut) and longer lines (padded)
errors         lines before any SOF, an SOF on a short line, an SOF inside a
               line, missing EOL before an idle cycle and before the next
               line, an EOL while idle, lines of 1 to 3 clusters, a frame of 5
               rows, a gap inside a line, a line of 6 clusters inside a frame,
               a line of 4,100 clusters (rows of 4,096 and 4), frames of widths
               9, 5 and 7
stop           idle time of 300 cycles inside a frame and after it, with the
               last four rows kept until more lines arrive
random         seed 11: random widths, gaps, frame heights, data and protocol
               errors, one ring update and one core reset
reset_sweep    20 times an op 1 and an op 5 right behind it, a core reset of
               1 to 40 cycles that starts 15 to 170 cycles after the op 5's
               update, and an 8 x 8 frame at E0 + 128 that must run with the
               op 5's value
=============  ================================================================

The workload has 92,788 cycles, and the other runs add up to about 109,000.

In reset_sweep the op 1 carries the frame's settings shifted up by four bits
with four other bits below, so that the op 5 turns the ring into the
settings. The two updates then differ in every field. The reset offsets step
by about 8 core cycles, which is not a multiple of the ring period, and the
reset lengths cycle through 1, 2, 3, 5, 9, 17 and 40 cycles. The generator
fails when it cannot decide the op 5's settings for one of the frames.

Settings of a frame
-------------------

The generator follows the ring, the pending rank and the holding registers,
and decides each accepted frame's settings from the interface bounds. An
update applies to a frame when its ``ring_update`` edge comes at least 512
core cycles before the edge that samples the frame's first cluster, and never
when it comes after that edge. Between the two the frame may get either, and
its pixels, including pass 2 of its rows, are marked unknown. The generator
uses the 512-cycle bound for every update, also where the interface gives 256
cycles, and widens each window by 12 ns on both sides. A ring reset clears
the holding registers and cancels an update whose transfer it overlaps. A
ring reset that starts one to three ring edges after an update's edge, so
that ``ring_rst_n`` is low at one of the first three edges after it, always
cancels that update.

A core reset returns the staging registers to their reset values, and the
fetch after its release loads the holding registers if they are loaded. At
the reset, every update whose edge lies more than 12 ns before ``rst_n``
falls and that no ring reset has cleared since is taken to be in the holding
registers, so the fetch loads the newest of them. The first frame after a
core reset that comes more than 12 ns after the last update is therefore
decided, at any point of that update's transfer and for a reset of any
length.

The generator tries both ends of every window that holds another event.
Windows that overlap are tried together, and each such group starts from
every state that the groups before it can leave, so a run can hold many
updates as long as they lie apart. The generator checks every frame that a
run names against the settings it was written for.

Unknown data
------------

A pixel has data known 0 when its computation reads a value that the model
does not hold. Three cases make such values:

* Line buffer words never written since the last core reset.
* A slot that holds another row than the formula asks for. A line leaves the
  columns at and beyond its width untouched, so inside a frame with a width
  change the slots of those columns lag by one row. The specification calls
  these values undefined.
* Pass-1 values at columns at or beyond ``min(W[c], W[g])``, and every value
  computed with settings that the ring timing leaves open.

The sideband never depends on data and is checked everywhere. A row that
leaves during a shorter line ends at that line's last column, with
``out_eol`` there, so every row has exactly one ``out_eol``.

Readings of the specification
-----------------------------

The specification leaves the following open, and the model reads them as
below.

* Two updates during a long core reset. The interface applies an update that
  comes while a transfer is open when it comes 512 cycles before the frame,
  so a core reset must not hold a transfer open. A ring that kept its
  transfer open until the core took the holding registers would load the
  second update about 100 cycles after the fetch, past ``E0 + 128``. The ring
  run expects the second update in the first frame after the reset.
* A line open when ``rst_n`` falls ends there. Its pixels appear until the
  reset silences the outputs, and only columns far from the cut do, so the
  outcome does not depend on this reading.
* The clamp of the mirroring only acts on spans of fewer than three sites.
  Lines of fewer than four clusters are dropped and frames hold at least 8
  rows, so no stimulus reaches it. The tests call the mirroring directly with
  spans of one and two sites.
* ``in_sof`` is read at the cluster that opens a line after a 4,096-cluster
  close. No run sets it there.
* No ring operation drives ``ring_shift`` and ``ring_update`` at one edge,
  so that case is not in the runs. In ring, the update while a transfer is
  open is an op 3 right behind an op 1 and carries the same ring value twice.
  In reset_sweep an op 5 follows an op 1, and its update differs from the
  first in every field, so a frame with a mix of the two would show.
