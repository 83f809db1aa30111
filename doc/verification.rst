Landrail-DMS verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/dms_tb.sv`` (module ``dms_tb``). It holds the design once as ``dut``
with its default parameters and reads the stimulus and the expected outputs
that the reference model's generator (``model/generate_cases.py``) writes into
``tests/cases/<run>/``. Besides comparing against those files, the testbench
derives the output sideband, the latency of every pixel, the ends of the
output rows and the ring's serial output from the interface description
alone, so that a fault shared by the model and the RTL can still show.

The transfer of the settings between the two clock domains is also checked
from inside the design. ``tb/dms_transfer_checks.sv`` binds assertions into
``dms_settings`` and ``dms_ring`` (see Transfer assertions), and
``tests/run_bench.sh`` compiles it with the testbench. The sign-off command's
bench leaves it out, because the command's design check refuses a bench that
reaches inside the design and its gate-level runs have no such modules. Its
bench, coverage and mutant checks therefore do not count these assertions.

Files
-----

==================================  ===============================================
file                                content
==================================  ===============================================
``tb/dms_tb.sv``                    testbench top ``dms_tb``
``tb/dms_transfer_checks.sv``       transfer assertions, bound into the RTL
``tb/fakeram7_2048x39.sv``          behavioural model of the SRAM macro
``sim/fakeram7_256x256.sv``         behavioural model of the derivative's SRAM macro
``tb/models/ICGx1_ASAP7_75t_L.sv``  simulation model of the clock gate cell
``tests/cases/<run>/``              ``stimulus.hex``, ``expected.hex``, ``ring.hex``
``tests/run_bench.sh``              builds the testbench and runs every run
==================================  ===============================================

The SRAM model has the ports of the kit's macro. At a rising edge with
``ce_in`` high it puts the word that ``addr_in`` held before the edge on
``rd_out``, and writes ``wd_in`` over it when ``we_in`` is high. At an edge
with ``ce_in`` low ``rd_out`` becomes unknown, so that a read taken from an
idle macro shows in a four-state simulation.

Clocks and cycles
-----------------

Time zero begins core cycle 0. The ``clk`` rising edge that ends cycle ``n``
is at ``(n + 0.5) P`` and the falling edge inside cycle ``n + 1`` at
``(n + 1) P``, where ``P`` is the ``+period_ns`` plusarg (0.8889 ns by
default). The edges are placed from absolute times, so rounding to the 1 ps
precision does not accumulate over a long run. ``ring_clk`` is low at time
zero and its rising edge ``m`` is at ``5 + 10 m`` ns.

==================================  ==================================  ===============
signals                             testbench                           time
==================================  ==================================  ===============
pixel port and ``rst_n``, cycle n   driven                              ``n P``
outputs of cycle ``n``              sampled, before the inputs change   ``n P``
ring inputs for edge ``m``          driven                              ``10 m`` ns
``ring_sdo`` after edge ``m``       sampled                             ``10 (m + 1)`` ns
==================================  ==================================  ===============

The outputs come from registers, so the value seen in the middle of a cycle
is the value just before the rising edge that ends it, which is what
``expected.hex`` gives. ``scan_en``, ``test_mode`` and ``scan_in`` are held
at zero.

Case files
----------

Each run has three files in ``$readmemh`` format. Their first line is the
generator's comment, and every other line holds one word per core cycle
(``stimulus.hex``, ``expected.hex``) or per ring operation (``ring.hex``).
The run lasts as many core cycles as ``stimulus.hex`` has words, and
``expected.hex`` must have as many. ``run.txt`` repeats that count and is not
read. The testbench takes up to 524,287 cycles and 4,095 ring operations.

============  ===========  ====================================================
file          bits         field
============  ===========  ====================================================
stimulus      [39:0]       ``in_px``
stimulus      40, 41, 42   ``in_valid``, ``in_sof``, ``in_eol``
stimulus      43           ``rst_n``
expected      [15:0]       ``out_r``
expected      [31:16]      ``out_g``
expected      [47:32]      ``out_b``
expected      48, 49, 50   ``out_valid``, ``out_sof``, ``out_eol``
expected      51           data known: compare the three channels
expected      52           check: compare ``out_valid``, ``out_sof``, ``out_eol``
ring          [170:0]      value, bit 0 shifted first
ring          [175:172]    operation
ring          [207:176]    start cycle
============  ===========  ====================================================

Unused bits are zero.

Ring operations
~~~~~~~~~~~~~~~

=========  ===================================================  ===========
operation  ring inputs, from its start edge ``m``                edges taken
=========  ===================================================  ===========
1          shift the value in at edges ``m`` to ``m + 170``,    172
           then ``ring_update`` alone at ``m + 171``
2          ``ring_rst_n`` low at edges ``m`` to ``m + 3``       4
3          ``ring_update`` alone at edge ``m``                   1
4          shift the value in, as operation 1, with no update   171
5          shift bits 0 to 3 of the value in at edges ``m`` to  5
           ``m + 3``, then ``ring_update`` alone at ``m + 4``
=========  ===================================================  ===========

After operation 5 the ring holds its old value shifted down by four places,
with the four new bits at 167 to 170. Right behind an operation 1 it gives a
second, different update five edges after the first, while the first one's
transfer is still open, which two full shifts cannot do.

An operation starts at the first ring edge later than the ``clk`` rising edge
that begins its start cycle ``s`` (at ``(s - 0.5) P``, or time zero for
``s = 0``), but not before the edge at which the previous operation ends. An
operation that starts at edge ``m`` ends at ``m`` plus the edges it takes.
With ``P`` at 0.8889 ns or 0.8333 ns a ring edge never falls exactly on a
``clk`` rising edge. Between operations ``ring_shift``, ``ring_update`` and ``ring_sdi`` are
low and ``ring_rst_n`` is high.

A ring reset that starts at edge ``m`` drives ``ring_rst_n`` low at time
``10 m`` ns and high again at ``10 (m + 4)`` ns, so ``R0 = m + 4``. The
interface ignores ``ring_shift`` and ``ring_update`` up to edge ``R0 + 1``,
so an operation that follows a ring reset at once loses its first two edges.
Edge ``m`` is the first edge with ``ring_rst_n`` low, and the ring's
registers are cleared at that edge. A ring reset that starts at ``u + 1`` or
``u + 2`` after an update at edge ``u`` is low at one of the first two edges
after it, and that update is lost.

Every run begins with a ring reset. ``ring_rst_n`` falls at 0.1 ns. When the
first operation is a ring reset at edge 0 it keeps ``ring_rst_n`` low through
edge 3. Otherwise ``ring_rst_n`` rises at 1 ns, before the first edge, and
``R0`` is edge 0.

Checks
------

The checks of the testbench are procedural, so they do not depend on the
simulator's assertion options, and every check runs in every run. A mismatch is printed
with its cycle or ring edge and the values seen and expected. The run stops
with ``BENCH FAIL`` after the tenth mismatch, or at its end after any.
Otherwise its last line is ``BENCH PASS``. Every run prints ``FIGURE cycles``
with its length in core cycles.

The outputs are undefined until a reset has acted, so the checks that do not
use the case files begin in the cycle after the first cycle with ``rst_n``
low.

==================  ===============================================  =========================
check               compared                                         when
==================  ===============================================  =========================
case sideband       ``out_valid``, ``out_sof``, ``out_eol`` against  check bit set
                    ``expected.hex``
case data           ``out_r``, ``out_g``, ``out_b`` against          data known bit set
                    ``expected.hex``
port rules          ``out_valid``, ``out_sof``, ``out_eol`` against  every cycle
                    the testbench's own input parse
quiet outputs       ``out_sof``, ``out_eol`` and the channels are    every cycle with
                    zero                                             ``out_valid`` low
pixel latency       cycle of each valid pixel less the cycle of its  every valid pixel
                    own input cluster is 31
row ends            every output row ends with exactly one           every cycle
                    ``out_eol``, judged from the outputs alone
ring model          ``ring_sdo`` against the testbench's copy of     every ring edge
                    the ring
ring reset          ``ring_shift`` ignored at ``R0 + 1``, taken at   ``ring_reset`` run
                    ``R0 + 2``
workload            throughput of 1 and latency of 31                ``workload`` run
transfer            rules of the settings crossing, see Transfer     every edge, with
assertions          assertions                                       ``tests/run_bench.sh``
watchdog            the run ends within the time of its stimulus     always
                    and ring operations plus 20 us
==================  ===============================================  =========================

Sideband from the port rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the run starts, the testbench applies the input stage rules of the
interface description to the whole stimulus. These are the accept window of
128 cycles after ``E0``, the end of a line at its EOL, at its 4,096th cluster
or before an idle cycle, the drop of lines under 4 clusters, frame starts
that need 8 rows in the open frame, and the drop of lines with no open frame.
The cluster of column ``x`` of processed line ``g``, sampled in cycle ``t``,
sets the sideband of cycle ``t + 31``. ``out_valid`` is high when ``g >= 4``
and ``x < W[g-4]``, ``out_sof`` at ``x = 0`` of a frame's first row and
``out_eol`` at ``x = min(W[g-4], W[g]) - 1``, the last pixel sent of the row.
A cycle with ``rst_n`` low clears the next 31 cycles and forgets every row.

This gives the sideband of every cycle and the list of output pixels in the
order in which they leave, each with the cycle of its input cluster. The list
drives the latency check, which therefore also finds a pixel that is missing
or one too many. Nothing in it depends on pixel data, settings or the ring,
so it also judges the cycles that the case files leave open. In particular
``out_valid`` must stay low from the first rising edge after ``rst_n`` falls
until 31 cycles after the first cluster of the fifth row of the first
accepted frame.

Row ends
~~~~~~~~

The row end check reads only the outputs and ``rst_n``. A valid pixel
without ``out_eol`` must be followed by a valid pixel in the next cycle,
``out_sof`` is allowed only on the first pixel of a row, and a row must not
grow past 4,096 pixels. ``rst_n`` low in a cycle silences the outputs from
the next one, so the row open at that point is dropped without an error. A
run that ends inside a row fails. The check has its own count (``row ends``)
in the mismatch summary, so a fault that the model and the port rules share
still shows.

Ring model
~~~~~~~~~~

The testbench keeps its own copy of the 171-bit ring. At a ring edge the copy
is cleared when ``ring_rst_n`` is sampled low and at ``R0`` and ``R0 + 1``,
and otherwise takes ``ring_sdi`` into bit 170 when ``ring_shift`` is high.
``ring_sdo`` must equal bit 0 of the copy after every edge, which includes
the rule that ``ring_sdo`` is low during a ring reset.

Ring reset check
~~~~~~~~~~~~~~~~

In the ``ring_reset`` run, after the last stimulus cycle and the last ring
operation, the testbench fills the ring with ones, so that ``ring_sdo`` is
high, and resets it for four edges with ``ring_shift`` held high.
``ring_sdi`` stays high through edge ``R0 + 2`` and low after it. Only the bit
shifted at ``R0 + 2`` may enter, so ``ring_sdo`` must be low after every edge
from the reset to ``R0 + 171``, high after ``R0 + 172`` and low after
``R0 + 173``. A shift taken at ``R0 + 1`` makes it high one edge early, and a
shift lost at ``R0 + 2`` leaves it low. The pixel port is idle by then, so
the check cannot disturb the compared outputs.

Transfer assertions
~~~~~~~~~~~~~~~~~~~

The settings cross from ``ring_clk`` to ``clk`` by a four-phase handshake.
The core raises ``request`` and enters ``FETCH``. The ring raises
``acknowledge`` once its synchronized request is high. The core loads the
staging registers from the holding registers when its synchronized
acknowledge and its synchronized full mark are high, drops ``request``,
enters ``RELEASE`` and waits for the synchronized acknowledge to fall. Every
accepted start of frame copies the staging registers into the settings bank
of its tag.

``tb/dms_transfer_checks.sv`` holds the rules of this crossing as immediate
assertions in blocks clocked by their own domain's clock. Each reports with
``$error``, which stops a Verilator run at once and makes the simulator exit
with 1. Values are read before the clock edge, so a register that changes at
one edge is judged at the next against the values seen at the edge that
loaded it. The assertions start at the first edge with the module's
synchronized reset low. Their messages give the core cycle or the ring edge.

====================  ========================================================  ================
assertion             rule                                                      bound in
====================  ========================================================  ================
``holding_still``     while the core is in ``FETCH`` or ``RELEASE`` with its    ``dms_settings``
                      synchronized acknowledge high, the holding registers and
                      the full mark as the staging load reads it
                      (``loaded_sync``) are the same at consecutive core edges
``request_rise``      ``request`` rises only after the core has seen its        ``dms_settings``
                      synchronized acknowledge low since ``request`` last fell
``request_fall``      ``request`` falls only after the core has seen its        ``dms_settings``
                      synchronized acknowledge high since ``request`` rose, or
                      at a core reset
``staging_load``      the staging registers take the holding registers at an    ``dms_settings``
                      edge that sees ``FETCH``, the synchronized acknowledge
                      and the full mark, take the interface's reset values at
                      a core reset, and keep their value at every other edge
``bank0_load``        settings bank 0 takes the staging registers at a frame    ``dms_settings``
                      load with tag 0, the reset values at a core reset, and
                      keeps its value at every other edge
``bank1_load``        the same for bank 1 and tag 1                             ``dms_settings``
``acknowledge_rise``  ``acknowledge`` rises only with the ring's synchronized   ``dms_ring``
                      request high
``acknowledge_fall``  ``acknowledge`` falls only with the synchronized request  ``dms_ring``
                      low, or at a ring reset
====================  ========================================================  ================

After a core reset the acknowledge synchronizer shows its reset value for two
edges, which is no observation of the ring's acknowledge. ``request_rise`` and
``request_fall`` therefore count the synchronized acknowledge only from the
third edge with the synchronized reset high.

The define ``DMS_LOADED_MARK`` names the full mark and is ``loaded_sync`` by
default. The RTL before commit c2942b3 had no synchronizer for the mark and
read ``holding_loaded`` directly. It was run as a copy of ``rtl/`` with
``dms_ring.sv`` and ``dms_settings.sv`` of commit cdcf3b7, with that define
set to ``holding_loaded``::

    mkdir -p build/old_rtl && cp rtl/*.sv build/old_rtl/
    git show cdcf3b7:rtl/dms_ring.sv > build/old_rtl/dms_ring.sv
    git show cdcf3b7:rtl/dms_settings.sv > build/old_rtl/dms_settings.sv
    BENCH_RTL=build/old_rtl BENCH_BUILD=build/bench_old_rtl \
      BENCH_OPTIONS=+define+DMS_LOADED_MARK=holding_loaded tests/run_bench.sh

The other bad designs in Checks seen to fail were run the same way, with the
default define.

Workload figures
~~~~~~~~~~~~~~~~

The ``workload`` run measures at the ports, not from ``expected.hex``:

``FIGURE pixels_per_cycle``
    Valid output pixels over the cycles from the first valid pixel to the
    ``out_eol`` of the 16th output row, both included. Each of the 16 rows
    must hold 4,096 pixels and the figure must be 1.
``FIGURE latency_cycles``
    Cycle of the first valid pixel (row 0, column 0) less the cycle in which
    the cluster of row 4, column 0 was on the input port. It must be 31, and
    so must the latency of every other pixel of the run.

The 20 lines of 4,096 clusters are followed at once by four lines of a
2,048-wide frame. Rows 16 to 19 leave during those lines and end at column
2,047. They come after the 16 measured rows and do not enter the figures.

Runs
----

Each run is one ``+test=NAME`` entry of the bench's plusargs, and the
sign-off command adds ``+period_ns=0.8889`` after it. Times are wall-clock
seconds of the Verilator build of ``tests/run_bench.sh`` on the RTL and cases
of commit 051c667, with the transfer assertions and one simulation thread.
All twelve runs together take about 2.2 s.

The speed grade ``dms_1200`` runs the same twelve runs at ``P`` = 0.8333 ns.
Except for ``workload``, it has cases of its own in
``tests/cases/dms_1200/<run>/``. The model builds them at that period
(``make cases``), because the ratio of the two clocks decides which frame an
update reaches. ``design_1200.json`` names them as ``+test=dms_1200/NAME``,
and ``signoff/dms_1200.toml`` adds ``+period_ns=0.8333``. ``make bench
GRADE=dms_1200`` runs them with the transfer assertions. The runs with ring
operations last longer in this grade (``ring`` 13,776 cycles, ``ring_reset``
19,347 and ``reset_sweep`` 43,023), and the model description lists where
their events moved.

The testbench prints the workload figures only when ``+test`` is exactly
``workload``, and makes the ring reset check only when it is exactly
``ring_reset``. The ``workload`` case is therefore laid out to serve both
grades. Its ring operation and first frame are placed for 0.8333 ns, where
the settings transfer takes the most core cycles, so the model writes the
same files at both periods with every frame's settings known. Both design
files name it ``+test=workload``, and the copy in
``tests/cases/dms_1200/workload/`` is kept for ``make cases``. The model
tests fail when the two copies differ.

``ring_reset`` cannot be shared. An operation that does not follow the one
before it at once starts at the first ring edge after its start cycle, and
from cycle 181 on the start of a cycle lies more than one ring period apart
at the two core periods. Only a ring reset that follows its update at once
keeps its distance in ring edges, and that distance is one edge. The ring
resets two to seven edges after their updates, laid out at 0.8333 ns, land
14 to 19 edges after them at 0.8889 ns.

For a ``ring_reset`` entry with a folder in its name, ``tests/run_bench.sh``
therefore runs the testbench from ``ring_reset_link/`` in its build folder,
where ``tests/cases/ring_reset`` is a symbolic link to the grade's case, with
``+test=ring_reset``. The run makes every check on the grade's own case, the
ring reset check included. With the ring's reset synchronizer cut to one
stage in a copy of the RTL, that run fails on the ring reset check alone, at
``R0 + 171``. The sign-off command's bench runs ``dms_1200/ring_reset``
without the ring reset check.

==============  ========  =======  ====================================================
run             cycles    seconds  content
==============  ========  =======  ====================================================
workload        92,926    0.60     16 lines of 4,096 clusters with no idle cycle and four
                                   more lines, one frame, with settings written through
                                   the ring before it, then at once four lines of a
                                   2,048-wide frame, which cut rows 16 to 19
gaps            3,830     0.07     frames of 8 to 16 clusters with 0 to 3 idle cycles
                                   between lines and between frames, a 160-wide frame
                                   with one-cycle gaps and a 161-wide frame with gaps
                                   of 0, 0, 2 and 2 cycles, which fills the even
                                   macros' write queues at high column addresses, then
                                   the row saturation frames of 16 and 4 sites
frames          12,432    0.11     four frames of 256 x 8 back to back, each with settings
                                   of its own written during the frame before, then
                                   frames of 256 and 16 sites whose saturation levels
                                   differ
extremes        14,480    0.19     five such frames with extreme settings (black level 0
                                   and 1,023, exposure ratio 0, 1 and 255, saturation 0
                                   and 2,047, motion shift 0 and 15, every Bayer phase)
                                   and extreme scenes, then row saturation frames of 256
                                   and 16 sites at levels 2,047 and 0
ring            12,983    0.17     updates well before, just after and at a start of
                                   frame, an update while a transfer is open, two updates
                                   during a core reset
core_reset      3,721     0.09     a core reset in the middle of a line with rows still
                                   leaving, traffic inside the accept window, an SOF at
                                   ``E0 + 128``, and after a one-cycle reset an SOF at
                                   ``E0 + 127`` whose frame is dropped
ring_reset      18,249    0.21     a ring reset in mid-traffic, an update after it, ring
                                   resets that start one, two and three edges after an
                                   update, the first two followed by a frame that keeps
                                   the old settings, ring resets that start five, six
                                   and seven edges after an update, a core reset that
                                   finds the holding registers empty, then the ring
                                   reset check
width_change    1,025     0.07     frames of 16, 24, 8, 16 and 24 clusters, so rows leave
                                   during lines of other widths, 24 to 8 with no idle
                                   cycle between the frames
errors          5,569     0.12     every protocol error of the interface description, then
                                   recovery
stop            1,559     0.08     frames followed by 300 idle cycles, so the last four
                                   rows stay inside until the next frame
random          6,116     0.13     random widths (some odd), heights, gaps, errors, scenes
                                   and settings, with a core reset
reset_sweep     40,371    0.33     20 times an operation 1 and an operation 5 behind it,
                                   a core reset of 1 to 40 cycles that starts 15 to 170
                                   cycles after the second update, and an 8 x 8 frame at
                                   ``E0 + 128`` that must run with the second update
==============  ========  =======  ====================================================

In ``ring_reset`` the ring reset three edges after an update is followed by
an open frame, because the interface lets an acknowledge that rose early keep
that update. The last three updates come at ring edges 1,151, 1,338 and
1,526, and their ring resets start at edges 1,156, 1,344 and 1,533. With no
transfer open, an update at edge ``u`` moves into the holding registers at
``u + 1``, the ring's synchronized request is high after ``u + 3``, the
acknowledge rises at ``u + 4``, and the core loads the staging registers and
drops its request within four core cycles. The acknowledge falls at ``u + 7``
and the core's synchronized acknowledge two core edges later. A ring reset
that starts at ``u + 5``, ``u + 6`` or ``u + 7`` therefore meets the core in
``RELEASE`` with its synchronized acknowledge high. The interface lets the
core keep an update that it had loaded, but the update bounds leave these
frames open, so they are compared for sideband only. In a copy of the case
that compared them against their updates, the RTL passed.

In ``reset_sweep`` the reset offsets step by about 8 core cycles, so the
resets meet the transfers at changing phases of the ring clock. At the cycle
in which ``rst_n`` falls, the transfer signals of ``dms_ring`` and
``dms_settings`` are in these states:

==========  ========================================================================
iterations  state of the transfers when ``rst_n`` falls
==========  ========================================================================
0           first update loaded, its acknowledge still high, second update pending
1, 2        acknowledge fallen, second update still pending
3 to 6      second update in the holding registers, the core's request high
7 to 10     acknowledge of the second transfer high, request low
11 to 19    both transfers complete
==========  ========================================================================

The first update's request and acknowledge are never both high when the
second update arrives, because the core drops its request a few core cycles
after the acknowledge rises, one ring edge before the operation 5 updates.

The ring operations in the case files are placed so that every compared
frame takes settings that the interface fixes. A frame whose settings the
update bounds leave open is compared for sideband only.

Mutation-killing points
-----------------------

A mutant in the RTL is caught only when a run fails, so the testbench judges
the outputs also where the case files say nothing:

* ``out_valid``, ``out_sof`` and ``out_eol`` are compared in every cycle after
  the first reset, idle cycles and reset cycles included. A mutant that raises
  ``out_sof`` in an idle cycle or holds ``out_valid`` one cycle too long fails
  at once.
* The three channels must be zero whenever ``out_valid`` is low, so the
  zeroing in the output stage is checked in every cycle, not only under the
  data known bit.
* ``ring_sdo`` is compared at every ring edge of every run. This covers the
  ring shift register, its reset and the release of the ring reset two edges
  after ``R0``.
* The accept window is pinned at both ends. ``core_reset`` puts an SOF at
  ``E0 + 127`` and at ``E0 + 128``, and the port rules judge ``out_valid``
  through the whole window.
* The 8-row frame minimum, the 4-cluster line minimum and the close at 4,096
  clusters act on the sideband and are exercised by ``errors`` and
  ``random``.
* ``frames`` and ``extremes`` change every setting at every frame with no idle
  cycle between frames, so a stage that reads the wrong settings bank changes
  data at the frame boundary.
* A line-buffer write waits for a read when one idle cycle lies between
  lines, or none after a line of odd width. ``gaps``, ``ring``,
  ``width_change``, ``errors``, ``stop`` and ``random`` reach this on every
  odd port, and a waiting write that takes the word of the column before it
  fails all six.
* A clock gate that closes too early loses the samples still in the pipe
  after a line. ``stop`` and the per-pixel latency check catch that.
* Every output row must end with exactly one ``out_eol``. The row end check
  judges this from the outputs alone, and rows cut by a shorter line leave in
  ``workload``, ``gaps``, ``width_change``, ``errors`` and ``random``.
* ``ring_reset`` starts ring resets one and two edges after an update. At two
  edges the core may already have raised its request, and the transfer that
  follows must not load the holding registers, which the ring reset marked
  empty.
* ``reset_sweep`` resets the core at every phase of two transfers that follow
  each other, and the first frame after each reset must run with the second
  update.

Mutants that only change values which the case files leave open survive.
These are pixels whose windows reach stale columns after a width change
inside a frame, and frames whose settings lie between the update bounds. The
exact cycle of a settings transfer is seen only through which frame takes
the new settings, so a transfer a few cycles slower survives unless it
crosses a bound.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The checks added for the row end, the first frame after a core reset, the
ring reset against an open request and the settings transfer were each run on
a bad design. Each bad design is a copy of ``rtl/`` with one change, or with
two files of an earlier commit, run over all twelve runs twice. The first run
is ``tests/run_bench.sh`` with ``BENCH_RTL``, which holds the transfer
assertions. The second is a build of the bench files of ``design.json``
alone, the sign-off command's bench with the port checks only. The table gives
the run and the core cycle (or ring edge) of the first failure. A Verilator
run stops at its first failed assertion.

========================  ============================  ===========================  ==========================
bad design                change                        with the assertions          port checks alone
========================  ============================  ===========================  ==========================
RTL before the            ``dms_in.sv``:                the same as alone            workload 86,772, gaps 621,
``out_eol`` fix           ``s5_pixel_eol`` from                                      width_change 593, errors
                          ``d_at_last`` alone                                        774, random 833
holding registers stay    ``dms_ring.sv``: no clear     the same as alone            ring_reset 9,470
marked full after a       of ``holding_loaded`` in
ring reset                the reset branch
RTL before the full       ``dms_ring.sv`` and           ring_reset 13,010            none
mark's synchronizer       ``dms_settings.sv`` of        (``holding_still``)
                          commit cdcf3b7
fetch after a core        ``dms_settings.sv``: START    every run at 103             core_reset 3,104, random
reset without waiting     goes to FETCH at once         (``request_rise``)           4,899, reset_sweep 12,307
for the acknowledge to
fall
acknowledge               ``dms_settings.sv``:          every run at 103             none
synchronizer resets low   ``RESET_VALUE(1'b0)``         (``request_rise``)
acknowledge falls one     ``dms_ring.sv``: the          every run at ring edge 12    none
edge after it rises       acknowledge clears at every   (``acknowledge_fall``)
                          edge that does not raise it
bank 0 loads at every     ``dms_settings.sv``: bank     frames and extremes 3,053,   frames 3,081, extremes
frame load                0's gate enabled by           ring, core_reset and         3,068, ring 2,668,
                          ``frame_load`` alone          ring_reset 2,641, random     core_reset 2,667,
                                                        2,654 (``bank0_load``)       ring_reset 2,668
========================  ============================  ===========================  ==========================

The RTL before the ``out_eol`` fix fails on the case sideband, the port rules
and the row end check at once. In ``workload`` row 16 leaves without
``out_eol`` at cycle 86,634 and runs into row 17, which the row end check
reports as a row longer than 4,096 pixels at cycle 88,683. In
``width_change`` and ``gaps`` a cut row runs into the first row of the next
frame, so ``out_sof`` shows on pixel 33 of a row. In ``errors`` and
``random`` a cut row is followed by an idle cycle.

The ring that keeps ``holding_loaded`` through a ring reset fails
``ring_reset`` at cycle 9,470, the first pixel of the frame after the ring
reset two edges behind an update. The core's request for that update gets its
acknowledge after the ring reset and finds the holding registers still marked
full, so it loads them. The ring reset does not clear them, so they hold the
update that the interface says is lost, and the frame runs with it. No
transfer assertion fails, because the core loads holding registers that are
marked full, as the crossing allows. The ring reset one edge behind an update
passes with this design, because the ring raises no new-data flag for that
update and the core does not request it.

The RTL before the full mark's synchronizer fails ``holding_still`` in
``ring_reset`` at cycles 13,010, 15,125 and 17,252, the first core edges after
ring edges 1,156, 1,344 and 1,533. There the ring resets five, six and seven
edges after an update clear the holding registers and ``holding_loaded``
while the core is in ``RELEASE`` with its synchronized acknowledge high. All
three show with ``+verilator+error+limit+20``, and the simulator reports the
same cycles. The ports pass every run, because the core had loaded each update
before its ring reset. In copies of the run with these ring resets four to
six and six to eight edges after their updates, the resets at four and at
eight edges did not fail. At four edges the ring reset keeps the
acknowledge from rising, and at eight the core has already seen it fall.

The fetch that does not wait for the acknowledge to fall raises its request
at the first edge after the core's synchronized reset is released, on the
reset value of the acknowledge synchronizer, and ``request_rise`` fails every
run at cycle 103, after the run's first core reset. On the current RTL the
ports see this design too. The reset value of the acknowledge synchronizer
(high) ends the transfer at the next edge, and the full mark's synchronizer,
which resets low, keeps the staging registers from loading, so the core never
fetches the update after a core reset. The same change on the RTL before the
full mark's synchronizer passes all twelve runs at the ports, because that
core read ``holding_loaded`` directly and loaded at once.

The acknowledge synchronizer that resets low still passes every run at the
ports. In ``reset_sweep`` with the error limit raised, ``request_rise`` fails
after every one of the 21 core resets of the run, not only after the first.

The ring that drops the acknowledge at the edge after it rose, whatever its
synchronized request, raises it again at the next edge. The core takes the
first pulse, so the ports pass, and ``acknowledge_fall`` fails every run at
ring edge 12, in the transfer that follows the run's first core reset. Bank 0
enabled by every frame load also takes the staging registers at frame loads
of tag 1. ``bank0_load`` fails six runs at the first such load that changes
the bank, and the port checks see five of them 15 to 28 cycles later.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command was run twice. The first run
(``signoff run signoff/dms.toml -j 4 --only design,bench,mutants --out
build/v_mutants``) took the RTL of commit c2942b3, which later commits change
only in comments, and the ``ring_reset`` case before the ring resets five to
seven edges after an update were added. The
second (``--out build/v_mutants_end``) ran at commit 33cca8e with the extended
case. Both caught 28 of 30 mutants over all modules, with 3 more proved
equivalent and 1 set aside, and 17 of 20 in control logic, with 2 more proved
equivalent and 1 set aside, which meets both bars. Both left the same five
survivors. The sign-off bench does not hold the transfer assertions, so they
do not enter these figures.

Each survivor was read against the RTL and is argued below to be invisible at
the ports with the inputs that the interface allows, and to break no rule of
the interface or of the crossing that an assertion could check. Copies of the
RTL with survivors 0 (``dms_fused_lines.sv``), 93 (``dms_motion.sv``) and 94
(``dms_settings.sv``) made by hand pass all twelve runs of
``tests/run_bench.sh``, transfer assertions included. No proof was run, so
all five stay listed.

======================================  ==============================================
mutant                                  why no run fails
======================================  ==============================================
dms_fused_lines.sv:37, no reset of      the flag is stale for one cycle after a core
s20_fused_active                        reset; the stray write lands in a word that
                                        the first accepted line writes again before
                                        any existing row reads it
dms_reset_sync.sv:41, the inverted      with test_mode high the output becomes
test_mode stuck high at the             reset_n_in OR second_stage, and second_stage
synchronized gate                       is cleared whenever reset_n_in is low, so the
                                        output is the same in every state
dms_motion.sv:81, clock gate held open  power only: the gated registers take the same
                                        values one stage later anyway
dms_settings.sv:87, bit 1 of the state  IDLE goes to START instead of FETCH, with
code of the transfer after new data     ``request`` already raised. START moves on to
                                        FETCH at the next edge, because the ring's
                                        acknowledge cannot rise within one core cycle
                                        of the request, so the transfer ends one core
                                        cycle later. The interface bounds a transfer
                                        only to 256 or 512 core cycles, and the four
                                        phases hold, so neither a run nor an honest
                                        assertion sees the extra cycle
dms_line_port.sv:110, load condition    the mutant inverts the enable of
of the odd port's waiting address       waiting_address alone. A write waits on an odd
inverted, in fused pair 1's odd port    port only for an odd column x and only for one
                                        cycle. In the cycle before, column x-1 of the
                                        same line is in the write stage with the enable
                                        low, so the mutant loads word x >> 1 one cycle
                                        early and the waiting write lands in the right
                                        word. This holds for any input, because every
                                        line counts its columns up from 0 and a core
                                        reset clears the write request. A probe saw
                                        both addresses agree at all 172 waits of this
                                        port in the twelve runs. The condition
                                        inverted for waiting_data as well fails gaps,
                                        ring, width_change, errors, stop and random,
                                        on this port alone, on any other odd port and
                                        on all five together
======================================  ==============================================

Revision C
----------

Revision C (commit e03d380, its RTL freeze) puts a clock gate in front of each
SRAM macro in ``dms_sram``, enabled by the registered chip enable that drives
``ce_in`` (specification, Line buffers). The function at the ports is
unchanged, and ``tests/run_bench.sh`` passes all twelve runs of both grades
on it with the cases of revision B.

Macro clock edge check
~~~~~~~~~~~~~~~~~~~~~~

``make power-cases`` runs the routed netlist of a layout in the simulator on
the use case and idle windows (``tests/cases/usecase``, ``tests/cases/idle``
and their ``dms_1200`` copies, which the sign-off bench does not run) through
``tests/power/dms_power_tb.sv``, a wrapper of the locked testbench. A probe
bound into the wrapper counts, for every macro, the rising edges of its clock
pin, the cycles with ``ce_in`` high and the writes inside the window.
``make power-gating`` fails if any macro sees an edge without an access in
either window, and the figures fail if the idle window holds a macro write.
``make power-gating-fault`` ties the enable of the gate in front of one
macro's clock pin high in a copy of the netlist and must fail on that macro
alone. On release 2.0's layouts (run r58) the check fails on all twenty macro
windows of each grade, because those clocks run free. Its results on revision
C are in the release record.

Probe survivors
~~~~~~~~~~~~~~~

The probe draws of seeds 2 to 5 left 13 survivors on revision B, and the same
13 on revision C. Each was made by hand in a copy of ``rtl/``, limited to the
instance that the draw names, and run through ``tests/run_bench.sh``. All 13
pass the twelve runs at the ports. Bank 0's gate without its reset term fails
every run on ``bank0_load``, which the sign-off bench does not hold. None of
them changes a port with the inputs that the interface allows, so no case was
added, and two own checks were written for the two that show outside those
inputs (Clock gate check, Test-mode reset check).

Four survivors act only when a third write reaches a full write queue of an
even port. That needs three lines of odd width with no idle cycle behind them,
a protocol error. The interface leaves the columns whose writes wait at such an
overrun undefined and does not say which write is dropped, so the reference
model does not model the queue and no case overruns it. A read of an even port
finds two writes waiting in 158 cycles of ``gaps``, 103 of ``errors`` and 4 of
``random`` (each even port alike), and no run overruns a queue.

A search over line schedules with a small model of one even port (reads at
every cluster of its columns, write-backs three cycles later, the queue and
forwarding as the line buffers specify) backs the arguments for the queue. It
covered every schedule of 3 to 5 lines of 4 to 9 clusters with gaps of 0 to 3
cycles (2,077,056 schedules, 2,016 of them overrun) and 200,000 random
schedules of 3 to 6 lines of up to 199 clusters. It is no proof. The coverage
check agrees: the only branches that no run reaches are the shift of a full
queue (``dms_line_port.sv`` line 79) and the east select of a two-site span
(``dms_motion.sv`` line 165).

======================================  ==============================================  ==========================
mutant (seed, number)                   why no run fails                                own check that sees it
======================================  ==============================================  ==========================
dms_reset_sync.sv:30, test_mode stuck   the same net as the sign-off survivor at        none, it is equivalent;
at 0 at the core synchronizer's         line 41 (test_mode_n held high). In test mode   ``make check-test-mode``
inverter (2, 10)                        the output is reset_n_in OR second_stage, and   passes on it
                                        second_stage is cleared while reset_n_in is
                                        low, so the output follows reset_n_in as in
                                        the design
dms_reset_sync.sv:35, reset_n_in stuck  test_mode is low in functional mode, so the     ``make check-test-mode``:
at 1 at the core bypass gate (3, 14)    bypass gate is low either way. In test mode     32 pixels from a frame
                                        the core's synchronized reset stays high and    inside the accept window
                                        rst_n no longer resets the core                 after a reset pulse
dms_settings.sv:121, bank 0's gate      bank 0 keeps its value through a core reset.    ``bank0_load`` in
without the reset term (3, 104)         The frame tag resets to 1, so the first frame   ``make bench``, at cycle
                                        accepted after a core reset loads bank 0 from   1 of every run of both
                                                                                        grades
                                        the staging registers before any existing row
                                        reads it
dms_in.sv:271, the row start compare    the compare is true only when row c ends at     none
of c_at_last stuck at 0 (4, 4)          column 0. Rows have at least 4 sites, so only
                                        a row that does not exist can (one that a core
                                        reset cut after its first cluster, or tags not
                                        written since power-up). Its pass 1 is written
                                        to the fused lines and never read, because
                                        every frame's span starts below it
dms_motion.sv:189, bit 24 of tap 1 in   tap 1 (x-1) is the east site only when x = 1    none
the east site (4, 20)                   is the last site of the span, so that x+2
                                        reflects to -1 and is clamped to 0. That is a
                                        span of two sites, and spans have at least 4
dms_line_port.sv:75, the head's         at an overrun the data moves up and the         none
address not moved at an overrun,        address does not, so the second write's data
fused pair 1 even (4, 30)               lands in the oldest write's word and the
                                        second write's word is not written. Both
                                        columns wait at the overrun
dms_line_port.sv:80, bit 5 of the       the second write of a full queue goes to its    none
moved address stuck at 1, fused pair 0  word address with bit 5 set, 64 columns to
even (4, 31)                            the east. The waiting writes are the last
                                        columns of a line, so that word lies beyond
                                        the line's width or bit 5 is already set. The
                                        search found no schedule where the stray write
                                        reaches a column that a later pixel reads as
                                        defined
dms_line_port.sv:75, the head's data    the second write's word gets the oldest         none
not moved at an overrun, fused pair 1   write's data. Both columns wait at the
even (4, 99)                            overrun
dms_line_port.sv:136, write enable of   every read of that macro also writes the        none; a check that every
raw pair 2's odd port stuck at 1        port's last write word into the word it reads.  macro write follows a read
(4, 105)                                The read returns the old word, and the word's   of its address would
                                        own write-back, three or four cycles later,
                                        replaces the stray word before the next read
                                        (a line of 4 clusters or more reads a word
                                        again only after that write). A core reset in
                                        between leaves it in rows that no longer exist
dms_line_port.sv:81, bit 13 of the      the second write of a full queue is written     none
moved data stuck at 1, raw pair 1 even  with bit 13 set. Its column waits at the
(5, 20)                                 overrun
dms_line_port.sv:75, read with write    the stuck condition reaches only the load of    none, it is equivalent
stuck at 1 for the queue data, raw      the head's data while the queue is empty. That
pair 1 even (5, 93)                     place is not read while it is empty, and every
                                        edge that fills it also loads it
dms_line_port.sv:75, the head's         when a second write joins a queue of one, the   none
address replaced by the second place's  head's address is replaced by the second
at every second write, fused pair 1     place's. The two are equal whenever that
even (5, 104)                           happens. The head then came from a full queue
                                        at an edge with no new write, where the second
                                        place took that cycle's write address, the odd
                                        column after the head's even column, in the
                                        same word. The search found no schedule
                                        without an overrun where they differ
dms_fused_lines.sv:57, the fused        power only, the gated registers take the same   ``make check-gates``: fails
lines' gate held open (5, 108)          values later anyway                             every run from its first
                                                                                        cycle (249 errors in
                                                                                        ``gaps``)
======================================  ==============================================  ==========================

The four survivors at an overrun become visible only if the specification
names the write that an overrun drops. The RTL drops the oldest, and with that
rule the model could expect the two newer writes and mark the oldest column
unknown.

Clock gate check
~~~~~~~~~~~~~~~~

``make check-gates`` runs the testbench in the simulator with
``tests/gates/dms_gate_checks.sv`` bound into ``dms_tb``, over ``gaps``,
``stop``, ``errors`` and ``random`` of the grade. At every core edge after the
first reset it counts the pulses of each unit's gated clock and of the two
settings banks' gated clocks, and the clock of every macro behind its own
gate. A unit's gate may pulse only when a processed
cluster (``in_active``) was at s5 in a window of cycles that covers the unit's
ranks in the pipeline table, widened by one or two cycles for the control
registers beside a stage. The input stage is judged against ``in_valid`` at the
port, because it must see every cluster. The line ports' units may also pulse
while a write waits, and the output stage during a core reset. A bank's gate
may pulse only at a frame load of its tag or during a core reset.

==============================  =================================  ============
unit                            cycles before the edge with s5     also
==============================  =================================  ============
``u_in``                        0 to 5 (``in_valid``)
``u_bin``                       0 to 2
``u_raw_lines`` and its macros  0 to 5                             write waits
``u_vresample``                 3 to 7
``u_motion``                    5 to 13
``u_blend``                     11 to 15
``u_fused_lines`` and its       0 to 17                            write waits
macros
``u_window``                    15 to 20
``u_direction``                 18 to 22
``u_green``                     20 to 24
``u_chroma``                    22 to 26
``u_out``                       24 to 27                           core reset
==============================  =================================  ============

The target then runs ``stop`` on a copy of ``rtl/`` whose fused lines' gate
enable is held high, and that run must fail on the fused lines. The check
passes in both grades (``gaps`` judges 76,398 unit and macro clock pulses,
``random`` 112,810) and takes about 4 s. A macro clock may still pulse in an
active cycle in which its macro has no access. Counting those is left to the
check of each macro's clock edges against its chip-enable cycles.

Test-mode reset check
~~~~~~~~~~~~~~~~~~~~~

``make check-test-mode`` runs ``tests/test_mode/dms_test_mode_tb.sv`` in the
simulator. The bench resets and opens the core in functional mode, raises
``test_mode`` and pulses ``rst_n`` low for three cycles. A frame of 8 lines of
8 clusters that starts 10 cycles later must give no output, because the pulse
restarted the accept window, and a frame after the window must give its 32
pixels. The ring is filled with ones and reset in test mode, and ``ring_sdo``
must be low after the next ring edge. A second run without the pulse must
fail on the first frame.

Revision C probe
~~~~~~~~~~~~~~~~

The probe was run on revision C's RTL (commit e03d380) with the cases of
revision B, which no survivor called for changing, as ``signoff run
signoff/dms.toml --only lock,design,bench,mutants --seed N -j 4``. Every draw
passed the check's bars and left the same survivors as on revision B.

====  =============  ================  ==========  =========  ==========================
seed  caught, all    caught, control   equivalent  set aside  survivors
====  =============  ================  ==========  =========  ==========================
2     29 of 30       20 of 20          2           0          10
3     29 of 30       19 of 20          1           0          14, 104 (control)
4     26 of 30       18 of 20          3           4          4, 20, 30, 31, 99 and 105
                                                               (control)
5     29 of 30       17 of 20          1           1          20, 93, 104 and 108
                                                               (control)
====  =============  ================  ==========  =========  ==========================

Three mutants of the draws fall in the macros' new clock gates. The macro
clock of raw pair 1's odd macro stuck at 0 (seed 5) and that of fused pair 0's
odd macro stuck at 0 (seed 3) were caught. The enable of fused pair 1's even
macro gate stuck at 1 (seed 4) changes only the macro's clock pin while it is
idle, and the sign-off command set it aside and drew another.

Sign-off draw on revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dms.toml --only lock,design,bench,coverage,mutants -j 4``
on revision C's RTL and the released cases passed every check. Coverage is
unchanged from revision B. The draw caught 28 of 30 mutants and 16 of 20 in
control logic, one fewer than on revision B, and both bars are still met.

==========================  ==============================  ==============================
figure                      revision B (commit 051c667)     revision C (commit e03d380)
==========================  ==============================  ==============================
lines                       99.4% (807 of 812)              99.4% (807 of 812)
branches                    99.2% (239 of 241)              99.2% (239 of 241)
mutants, all                28 of 30                        28 of 30
mutants, control            17 of 20                        16 of 20
survivors                   0, 6, 93, 94, 98                0, 6, 93, 94, 97, 98
==========================  ==============================  ==============================

The five survivors of revision B stay, with the arguments above. Survivor 97
is new. ``port_read | issue_queued`` stuck at 1 holds the chip enable of raw
pair 0's odd port high in every cycle out of reset. The macro then reads its
last address in every idle cycle, which no read register takes, and writes as
before. On revision B the sign-off command set this mutant aside as a change of
idle RAM pins. On revision C the chip enable also opens the macro's clock gate,
and the mutant survives. It costs power only, and ``make check-gates`` fails
every run on it from the first cycle after the reset (157 errors in ``gaps``).

Revision B
----------

Revision B holds the row saturation rule in ``rtl/`` and ``model/`` (commit
051c667). The directed frames that release 1.3 checked on its patched copy
(next section) are now part of the released cases of ``gaps``, ``frames`` and
``extremes`` in both grades, and every other case was regenerated with the
rule. CI and ``make signoff`` apply no patch and check ``rtl/`` against the
cases in ``tests/cases/`` alone.

The workload's saturation level is 1,800 again. Its images reach that level,
so the rule changes 18,216 of the workload's 92,926 expected words, and the
throughput run and the power activity now exercise the saturation logic. The
case is still shared by both grades.

``tests/run_bench.sh`` on commit 051c667 passes all twelve runs of each grade
with the transfer assertions (Runs gives the lengths at 0.8889 ns, and at
0.8333 ns ``frames`` and ``extremes`` last 12,462 and 14,510 cycles).
The sign-off command's coverage and mutant checks on commit 051c667 (``make
signoff-function``, both grades) give 99.4% of lines (807 of 812) and 99.2% of
branches (239 of 241), 28 of 30 mutants caught and 17 of 20 in control logic,
with the same five survivors as before. That draw placed no mutant in the
rule's own logic. A probe with the draws of ``--seed`` 2 to 5 (``signoff run
signoff/dms.toml --only lock,design,bench,mutants --seed N``, not part of
sign-off) placed one mutant in it in each draw, and all four were caught:
``|s10_row_saturated`` inverted at s11 (by ``width_change``), bit 9 of the
level stuck at 1 in the s10 compare (``extremes``), and ``s15_row_saturated``
and ``s12_row_saturated`` stuck at 1 (``width_change``). Each probe draw
passed the check's bars, and together they left 13 survivors outside the
rule, in the line ports' write queues, the reset synchronizers, the settings
bank gate, the fused lines' clock gate enable, the motion detector's east site
select and the input's last column compare, for which no test has been
written. The figures of the next section are those of the patched copy.

Release 1.3
-----------

Release 1.3's rule (eco/saturation_rows, commit 4f50b95) was verified on the
patched copy that ``make eco-source`` wrote into ``build/eco/saturation_rows/``.
The testbench was not patched. The copy's design files named each run's case
folder from ``tests/cases/``
(``+test=../../build/eco/saturation_rows/tests/cases/gaps``), so that the
locked testbench read the patched model's cases. The workload run kept the
root's case under the name ``workload``, because the testbench prints the
throughput figures only for that exact name, and make stopped unless the
copy's model wrote exactly the same case. The workload's level was raised to
2,047, above every binned sum, so that the two rules agreed on it.

The patched generator added the directed frames of the rule to three runs, so
that the bench kept its twelve runs:

==========  ==========================================================================
Run         Frames added
==========  ==========================================================================
gaps        16-site frames at black level 64 and level 1,900 with single long sums of
            1,918 over a flat 1,000 (each of the rows ``c-2``, ``c``, ``c+2`` alone
            at the level's far side while ``Lc`` stays below it), sums of 1,900 and
            1,899, sums read through the vertical mirror at the top and bottom rows
            and through the horizontal mirror at line start and end, and a four-site
            frame, with idle gaps of 0 to 3 cycles between lines
frames      a 256-site frame at level 1,600 and a 16-site frame at level 1,800, back
            to back, with sums of 1,650 and 1,850 on both sides of the boundary, so
            that the other frame's level would give another output
extremes    a frame at level 2,047 with sums of 2,046 and a frame at level 0
==========  ==========================================================================

The RTL of release 1.2 failed 9 of the 12 runs on the copy's cases (all but
``workload``, ``core_reset`` and ``stop``), and on cases whose expectations
followed the old rule outside the new frames it still failed ``gaps`` and
``frames``, at both grades. It passed ``extremes``, where the two rules agree.
The patched RTL passed all 12 at both grades. The model's own tests checked
the rule, the example of the specification and wrong variants of the rule on
every directed frame. In the sign-off runs of the change (r40, r41) coverage
reached 99.4% of lines and 99.2% of branches of the copy's RTL, and the mutant
check caught 28 of 30 and 17 of 20. That draw placed no mutant in the new
logic. Four further draws with ``--seed`` 2 to 5 on the copy of ``dms`` (not
part of sign-off) placed one each there: the OR of the three row flags
inverted, a level bit stuck at 1 in a compare, and ``s15_row_saturated`` and
``s12_row_saturated`` stuck at 1. Each was caught (by ``stop``, ``extremes``,
``stop`` and ``width_change``).

Derivative dms_w
----------------

The derivative ``dms_w`` has revision C's ports and function with line
memories of ten fakeram7_256x256 macros, and runs the same testbench with the
transfer assertions. Its SRAM model, ``sim/fakeram7_256x256.sv``, is written
from the kit's Liberty and LEF and follows the rules of the 2048x39 model
above. It is the project's own because the kit's behavioural model ORs
``wd_in`` into the stored word and its SystemVerilog view is an empty black
box. ``signoff/dms_w.toml`` names it as the macro's model, so the gate-level
runs take it too.

``design_w.json`` holds the twelve runs of ``design.json`` on the same cases,
at 0.8889 ns. The derivative keeps its raw rows in words of 11 sites and its
fused rows in words of 16, in four row slots that rotate with the rows, and
four cases of its own aim at the word and slot boundaries. A design file may
hold at most twelve runs, so ``signoff/dms_w.toml`` lists them as a second
bench (``[[extra_bench]]``) of the same top and files. The sign-off command
runs that bench in its coverage and mutant checks, but not in its bench check
and not at a release. ``tests/run_bench.sh`` adds its runs when
``BENCH_CONFIG`` names the configuration, so ``make bench GRADE=dms_w`` runs
all sixteen. The model writes the four cases with ``--wide``.

================  ========  =======  ====================================================
run               cycles    seconds  content
================  ========  =======  ====================================================
wide_long_lines   77,068    1.32     two frames of 8 lines and four more lines, all of
                                     3,840 sites with no idle cycle, so each row slot
                                     takes five rows and the raw words beyond 256 are
                                     used
wide_gaps         2,044     0.13     eight frames of 16 lines of 12 sites, with gaps of 0
                                     to 3 cycles in every order of the four and every
                                     gap behind every gap
wide_short_lines  1,817     0.09     32 frames of 4 to 7 sites, each width behind each
                                     width, with gaps of 0 and 1 cycles inside and
                                     between frames
wide_odd_lines    17,584    0.34     frames of 17, 33, 49 and 977 sites, one site into a
                                     fused word, with no idle cycle between lines, then
                                     the same with one
================  ========  =======  ====================================================

Each frame keeps one width, so every output pixel of these cases is known and
compared. Odd widths are compared in full, because the derivative loses no
line-buffer write at any width or gap (specification, Line buffers of the
derivative dms_w). Revision C does lose writes there, as the interface's
protocol errors allow, and fails ``wide_odd_lines`` from cycle 334 (row 0,
column 7). The other three cases pass on revision C.

On the RTL of commit 3ce792d every one of the sixteen runs passes with the
transfer assertions. The sign-off command's bench passes its twelve runs, and
its coverage check, which runs all sixteen, reaches 99.8% of the lines and
99.6% of the branches. The only point missed is the branch of
``dms_motion.sv`` at line 165.

Copies of the derivative's line units with one change each show which runs
see the faults that the cases aim at. None of these copies is kept.

======================================  ====================================================
change                                  runs that fail
======================================  ====================================================
no fused read served from the write     every run but ``workload`` and
word                                    ``wide_long_lines``
read of a word at s19 not served from   ``gaps``, ``ring``, ``errors``, ``stop``,
the write word                          ``random``, ``wide_gaps``, ``wide_short_lines``,
                                        ``wide_odd_lines``
a fused write that meets a read is      ``gaps``, ``width_change``, ``random``,
dropped instead of waiting              ``wide_odd_lines``
one site 0 slice for every fused word   ``gaps``, ``wide_odd_lines``
raw words beyond 256 placed by the      ``workload``, ``wide_long_lines``
slot's upper bit
======================================  ====================================================

The RTL of commit 3ce792d also served the fused read from the write word
when the word was at s18 or waited in the write register. Taking either term
out alone failed no run, and neither can act on a legal input: a line has at
least four sites, so s19 holds a site of the same word whenever s18 does, and
the only waiting write is never word 0 of the previous row. Commit 5343ca4
took both terms out, and the specification says why.

The sign-off command's function checks ran on the RTL of commit 5343ca4
(``signoff run signoff/dms_w.toml --only lock,design,bench,coverage,mutants
--out build/dms_w/signoff/function``, at commit 08276b1). Bench, coverage
(99.8% of lines, 99.6% of branches) and mutants passed. The mutant draw caught
96.7% of all mutants and 90.0% of those in control logic and left three
survivors, none in the derivative's own units. The same checks on the frozen
RTL of commit 05a9347, whose lane selects no longer reach past their words,
gave the same figures and survivors:

======================================  ==============================================
survivor                                seen by, or why no run fails
======================================  ==============================================
7, dms_reset_sync.sv:41, the inverted   the same net and argument as revision C's
test_mode stuck high at the             sign-off survivor above; no run and no own
synchronized gate                       check sees it
92, dms_motion.sv:82, ``s13_active``    ``make check-gates GRADE=dms_w`` fails on a
stuck at 1 in the motion gate's enable  copy of the RTL with this change (gaps, 258
                                        pulses with no sample in the unit's ranks)
93, dms_settings.sv:87, bit 1 of the    the same argument as revision C's sign-off
state code after new data               survivor above
======================================  ==============================================

The SRAM model was seen to fail once, with a write that ORs ``wd_in`` into the
stored word as the kit's model does. All sixteen runs fail with
``tests/run_bench.sh``, and the twelve of the sign-off command's bench fail
there too. The first mismatch of each run lies in the first row whose window
reads a slot that was written a second time:

==================  =======  ================  ==========================================
run                 cycle    pixel             got and expected
==================  =======  ================  ==========================================
workload            27,382   row 2, column 1   blue 054e for 0574
gaps                314      row 2, column 0   green 0181 for 0503, blue 01d8 for 055a
wide_long_lines     23,301   row 2, column 2   green 0277 for 02ab, blue 036e for 03bd
wide_gaps           340      row 2, column 2   blue 01dc for 01f5
wide_short_lines    287      row 3, column 0   red 017f for 01d9
wide_odd_lines      361      row 2, column 0   blue 037b for 04b1
==================  =======  ================  ==========================================

What is not covered
-------------------

* ``scan_en``, ``test_mode`` and ``scan_in`` are held at zero and ``scan_out``
  is not checked, because it is tied low in the RTL and carries a chain after
  stitching. Shifting through every chain is covered by the scan shift
  simulation. The test-mode reset bypass and scan capture are not simulated.
* The clock domain crossings run without delays or metastability, and the
  two clocks keep one phase relation. Each synchronizer therefore resolves in
  exactly two edges, the acknowledge and the full mark fall at the same core
  edge after a ring reset, and no ring edge falls inside the setup and hold
  window of a core edge. ``holding_still`` shows that the holding registers
  and the full mark stay still while the core can load them, which is how the
  design closes the ring reset window. Whether they are still for long enough
  around the loading core edge when a synchronizer resolves a cycle late, or
  when the two synchronizers resolve a cycle apart, rests on the crossing's
  constraints and on timing, and no simulation here can show it.
* The transfer assertions run only in ``tests/run_bench.sh`` and in the
  simulator, not in the sign-off command's bench, coverage, mutant and
  gate-level checks.
* ``ring_update`` before ``R0 + 2`` is judged only through the settings of
  later frames.
* The case files of each grade assume its own ``P``, 0.8889 ns in
  ``tests/cases/`` and 0.8333 ns in ``tests/cases/dms_1200/``, and the shared
  ``workload`` case holds at both. Another ``+period_ns`` moves the ring
  operations to other core cycles, and the expected outputs may no longer
  hold.
* The ring reset check of the grade ``dms_1200`` runs only in
  ``tests/run_bench.sh``, through the link described in Runs. The sign-off
  command's bench runs ``dms_1200/ring_reset`` without it.
* Only the default ``N_GREEN`` (9) is simulated.
* The sign-off command's bench check does not run the derivative's four own
  cases, and a release does not count them. They run in
  ``tests/run_bench.sh`` and in the command's coverage and mutant checks.
* The core's wait for the acknowledge to fall after a core reset is seen by
  ``request_rise`` alone. At the ports an acknowledge synchronizer that resets
  low passes every run (see Checks seen to fail).
* A core reset less than 12 ns after an update leaves the first frame open
  in the model, so no run has one. ``reset_sweep`` starts 15 cycles after
  the second update (16 at 0.8333 ns).
* Outputs before the first reset are not judged.

Running the testbench
---------------------

``tests/run_bench.sh`` builds the testbench and ``tb/dms_transfer_checks.sv``
with Verilator (``--binary --timing``, four build jobs, one simulation thread,
no host-specific code generation) in ``build/bench/obj`` and runs every
plusargs entry of the design file from the project root. The period of the
design's first clock (``clocks[0].period_ns``) is added last as
``+period_ns``, and a design file without it stops the script. Run names
given as arguments select a subset of the design's runs, by the last part of
their ``+test`` value. Each run's log is kept in
``build/bench/logs``. A run passes when its log ends with ``BENCH PASS``, and
``workload`` and ``ring_reset`` must also show their workload figures and
their ring reset check. A ``ring_reset`` entry with a folder in its name is
run from ``ring_reset_link/`` in the build folder (see Runs). The script
prints each run's result and time and ends with a count of passed and failed
runs, and its exit status is non-zero when any run fails::

    tests/run_bench.sh
    tests/run_bench.sh ring_reset errors
    BENCH_DESIGN=design_1200.json BENCH_BUILD=build/dms_1200/bench tests/run_bench.sh

Five variables change the build. ``BENCH_DESIGN`` reads the sources, runs and
period from another design file than ``design.json``, ``BENCH_CONFIG`` adds
the runs of the second benches of a sign-off configuration, which must name
the design's bench top and files, ``BENCH_RTL`` takes the RTL files from a
copy of ``rtl/``, ``BENCH_BUILD`` puts the build and the logs in another
folder, and ``BENCH_OPTIONS`` adds Verilator options, such as the define of
Transfer assertions. ``make bench`` sets the design file, the configuration
and the build folder for the grade that ``GRADE`` selects.

The sign-off command runs the same runs without the transfer assertions with
``signoff run signoff/dms.toml --only design,bench``, or
``signoff/dms_1200.toml`` for the other grade. The case files are
rebuilt with ``python3 model/generate_cases.py``. The testbench and the
transfer assertions use no construct that is specific to Verilator and also
run in the team's four-state simulator (``tools/``). All twelve runs pass
there with the assertions, and the failures of the RTL before the full mark's
synchronizer in ``ring_reset`` and of the other four designs that the
assertions catch, in ``ring``, come at the same cycles as in Verilator.

RTL read in order
-----------------

``make check-declarations`` reads the RTL of ``dms``, ``dms_1200`` and ``dms_w`` with Yosys's
SystemVerilog front end (``read_slang``), which refuses a name used before its declaration
(IEEE 1800-2017, section 6.5), as chip integration's lint and synthesis tools may. The simulator and
the team's synthesis accept such code. The bench's cell and macro models stand in for the kit's
views. The check fails on any error of the front end, and it must also refuse
``tests/cases/declaration_bad/late_declaration.sv``, which names a register in a port connection
ahead of its declaration. CI runs it with the model tests.

Scan shift simulation
---------------------

The stitched netlist is shifted through every chain by ``tests/scan/dms_scan_tb.sv`` (module
``dms_scan_tb``) with ``make check-scan``. The target writes the netlist of one stage of the
layout flow, which is the routed block (``final/dms``) when it exists and otherwise the latest stage
from ``10_stitch`` on. ``CHECK_STAGE`` on the command line selects another stage. The cells are
simulated from models that are built at run time from the kit's SS Liberty (LVT and SLVT), since
these are the views that timing uses. Fill, decap and tap cells get empty models. The clock gate
and the SRAM use the models in ``tb/``. The simulator runs in four states from all-X, so a flop that
never receives a defined value is seen at ``scan_out``.

Chain list
~~~~~~~~~~

``scripts/scan_chains.py`` reads the chain list of the stitching stage (``scan_chains.tsv``) and
traces each link in the netlist through buffers and inverters before anything is simulated. Every
rule below must hold, or the check fails.

===========================  ===============================================================
Rule                         Held to
===========================  ===============================================================
chain count                  16, numbered 0 to 15, positions without a gap
clock                        chain 15 on ``ring_clk``, chains 0 to 14 on ``clk``, traced
                             from each flop's ``CLK`` through the tree and clock gates
balance                      chains 0 to 14 within one flop of each other
chain end                    never the first stage of a synchronizer (``*_sync.first_stage``)
membership                   every SDFH flop of the netlist in exactly one chain
links                        ``scan_in`` to the first ``SI``, each ``QN`` to the next ``SI``,
                             the last ``QN`` to ``scan_out``, in the listed order
enable                       every ``SE`` driven from ``scan_en``
===========================  ===============================================================

The script passes each chain's length and inversion to the testbench as plusargs. A chain inverts
when its flop count plus the inverters found on its links is odd, because every SDFH stage drives
only ``QN``.

Shift
~~~~~

The testbench holds ``scan_en`` and ``test_mode`` high and both resets released, ties the functional
inputs to zero and runs ``clk`` and ``ring_clk`` in phase at 4 ns. Each chain gets its own xorshift
sequence (seed ``0x9e3779b9 * (chain + 1)``). A new bit is driven on every ``scan_in`` at each
falling edge, after every ``scan_out`` has been sampled at that edge. After rising edge
``n`` a chain of length ``L`` must show the bit that entered before edge ``n - L + 1``, inverted when
the chain inverts. The run lasts 128 shifts longer than the longest chain, so every chain is
compared over at least 128 pseudo-random bits, which pins its length exactly. Any wrong or unknown
bit fails the chain. The run ends with ``PASS scan shift`` or with ``FAIL chain N`` for each failing
chain and a fatal error.

The same run is then made on a copy of the netlist in which the ``SI`` of the middle flop of chain 7
is tied low. That run must fail on chain 7 and on no other chain, which shows that the comparison
can see a broken chain.

Result on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  =====  =========  ============
Chains     Clock         Flops  Inverting  Bits checked
=========  ============  =====  =========  ============
0 to 6     ``clk``       407    yes        241
7          ``clk``       408    no         240
8 to 14    ``clk``       407    yes        241
15         ``ring_clk``  519    yes        129
=========  ============  =====  =========  ============

The 6,625 scan flops shift without a wrong bit in 647 shifts, and the copy with chain 7 cut fails
with 114 wrong bits on that chain alone. The whole target takes about 16 s.

The shift check runs without cell delays, so hold on the shift paths is left to the timing of the
shift mode at sign-off. Capture and the test-mode reset bypass are not simulated.
