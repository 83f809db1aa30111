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

Files
-----

==================================  ===============================================
file                                content
==================================  ===============================================
``tb/dms_tb.sv``                    testbench top ``dms_tb``
``tb/fakeram7_2048x39.sv``          behavioural model of the SRAM macro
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
With ``P`` = 0.8889 ns a ring edge never falls exactly on a ``clk`` rising
edge. Between operations ``ring_shift``, ``ring_update`` and ``ring_sdi`` are
low and ``ring_rst_n`` is high.

A ring reset that starts at edge ``m`` drives ``ring_rst_n`` low at time
``10 m`` ns and high again at ``10 (m + 4)`` ns, so ``R0 = m + 4``. The
interface ignores ``ring_shift`` and ``ring_update`` up to edge ``R0 + 1``,
so an operation that follows a ring reset at once loses its first two edges.
Edge ``m`` is the first edge with ``ring_rst_n`` low, so a ring reset that
starts at ``u + 1``, ``u + 2`` or ``u + 3`` after an update at edge ``u`` is
low at one of the first three edges after it, and that update is lost.

Every run begins with a ring reset. ``ring_rst_n`` falls at 0.1 ns. When the
first operation is a ring reset at edge 0 it keeps ``ring_rst_n`` low through
edge 3. Otherwise ``ring_rst_n`` rises at 1 ns, before the first edge, and
``R0`` is edge 0.

Checks
------

All checks are procedural, so they do not depend on the simulator's
assertion options, and every check runs in every run. A mismatch is printed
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
seconds of the Verilator build with one simulation thread. All twelve runs
together take about 2.3 s, and the build about 20 s.

==============  ========  =======  ====================================================
run             cycles    seconds  content
==============  ========  =======  ====================================================
workload        92,788    0.79     16 lines of 4,096 clusters with no idle cycle and four
                                   more lines, one frame, with settings written through
                                   the ring before it, then at once four lines of a
                                   2,048-wide frame, which cut rows 16 to 19
gaps            3,511     0.09     frames of 8 to 16 clusters with 0 to 3 idle cycles
                                   between lines and between frames, a 160-wide frame
                                   with one-cycle gaps and a 161-wide frame with gaps
                                   of 0, 0, 2 and 2 cycles, which fills the even
                                   macros' write queues at high column addresses
frames          10,256    0.13     five frames of 256 x 8 back to back, each with settings
                                   of its own written during the frame before
extremes        12,304    0.16     the same with extreme settings (black level 0 and
                                   1,023, exposure ratio 0, 1 and 255, saturation 0 and
                                   2,047, motion shift 0 and 15, every Bayer phase) and
                                   extreme scenes
ring            12,983    0.15     updates well before, just after and at a start of
                                   frame, an update while a transfer is open, two updates
                                   during a core reset
core_reset      3,721     0.09     a core reset in the middle of a line with rows still
                                   leaving, traffic inside the accept window, an SOF at
                                   ``E0 + 128``, and after a one-cycle reset an SOF at
                                   ``E0 + 127`` whose frame is dropped
ring_reset      11,949    0.16     a ring reset in mid-traffic, an update after it, ring
                                   resets that start one, two and three edges after an
                                   update, each followed by a frame that keeps the old
                                   settings, a core reset that finds the holding
                                   registers empty, then the ring reset check
width_change    1,025     0.07     frames of 16, 24, 8, 16 and 24 clusters, so rows leave
                                   during lines of other widths, 24 to 8 with no idle
                                   cycle between the frames
errors          5,569     0.11     every protocol error of the interface description, then
                                   recovery
stop            1,559     0.08     frames followed by 300 idle cycles, so the last four
                                   rows stay inside until the next frame
random          6,116     0.11     random widths (some odd), heights, gaps, errors, scenes
                                   and settings, with a core reset
reset_sweep     40,371    0.31     20 times an operation 1 and an operation 5 behind it,
                                   a core reset of 1 to 40 cycles that starts 15 to 170
                                   cycles after the second update, and an 8 x 8 frame at
                                   ``E0 + 128`` that must run with the second update
==============  ========  =======  ====================================================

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
* ``ring_reset`` starts ring resets one, two and three edges after an update.
  At two and three edges the core may already have raised its request, and
  the transfer that follows must not load the cleared holding registers.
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

The checks added for the row end, the first frame after a core reset and the
ring reset against an open request were each run on a bad design. Each bad
design is the RTL with one change, run over all twelve runs.

=============================  ================================  ==============================
bad design                     change                            failing runs
=============================  ================================  ==============================
RTL before the ``out_eol``     ``dms_in.sv``: ``s5_pixel_eol``   workload, gaps, width_change,
fix                            from ``d_at_last`` alone          errors, random
holding registers stay         ``dms_ring.sv``: no clear of      ring_reset
marked full after a ring       ``holding_loaded`` in the reset
reset                          branch
fetch after a core reset       ``dms_settings.sv``: START goes   none
without waiting for the        to FETCH at once
acknowledge to fall
acknowledge synchronizer       ``dms_settings.sv``:              none
resets low                     ``RESET_VALUE(1'b0)``
=============================  ================================  ==============================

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
acknowledge after the ring reset, and the core loads the cleared holding
registers, so the frame runs with all-zero settings. The reset one edge
behind an update passes with this design, because it comes before the ring
moves the update and no request is raised. In a copy of the run without the
two-edge reset, the frame after the three-edge reset failed the same way.

Both bad designs of the core's fetch pass every run, ``reset_sweep``
included, so the rule that the core waits for the acknowledge to fall is not
checked at the ports. In iteration 0 (and iteration 1 for the first of them)
they load the holding registers a few cycles after the release, while these
still hold the first update. The ring then moves the second update and raises
its new-data flag, and a second transfer loads it about 50 core cycles after
the reset, long before the frame at ``E0 + 128``. The first frame therefore
runs with the second update as specified. A run would only see these designs
if the early request were acknowledged after the second update had moved,
which clears the new-data flag, and no run reaches that.

Surviving mutants
~~~~~~~~~~~~~~~~~

The last run of the sign-off mutant check (run r4, commit 2b4e308) caught 28
of 30 mutants over all modules and 17 of 20 in control logic, which meets both
bars. Five survivors remain. Each was read against the RTL and is argued
below to be invisible at the ports with the inputs that the interface allows.
No proof was run, so all five stay listed.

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
dms_settings.sv:79, state code of the   changes only the cycle in which a transfer
transfer after new data                 ends, which the case files place well inside
                                        the update bounds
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

What is not covered
-------------------

* ``scan_en``, ``test_mode`` and ``scan_in`` are held at zero and ``scan_out``
  is not checked, because it is tied low in the RTL and carries a chain after
  stitching. Shifting through every chain is covered by the scan shift
  simulation. The test-mode reset bypass and scan capture are not simulated.
* The clock domain crossings run without metastability, and the two clocks
  keep one phase relation, so each transfer takes one value of its range.
  A ring reset whose clearing edge falls inside the setup and hold window of
  the core edge that loads the staging registers can leave them with part of
  the old and part of the cleared value. The holding registers are a
  qualified crossing only while the ring is out of reset, so this window is
  not closed by the design, and no simulation here can show it.
* ``ring_update`` before ``R0 + 2`` is judged only through the settings of
  later frames.
* The case files assume ``P`` = 0.8889 ns. Another ``+period_ns`` moves the
  ring operations to other core cycles, and the expected outputs may no longer
  hold.
* Only the default ``N_GREEN`` (9) is simulated.
* The core's wait for the acknowledge to fall after a core reset is not seen
  at the ports (see Checks seen to fail).
* A core reset less than 12 ns after an update leaves the first frame open
  in the model, so no run has one. ``reset_sweep`` starts 15 cycles after
  the second update.
* Outputs before the first reset are not judged.

Running the testbench
---------------------

``tests/run_bench.sh`` builds the testbench with Verilator (``--binary
--timing``, four build jobs, one simulation thread, no host-specific code
generation) in ``build/bench/obj`` and runs every plusargs entry of
``design.json`` from the project root, with ``+period_ns=0.8889`` added last.
Run names given as arguments select a subset. Each run's log is kept in
``build/bench/logs``. The script prints each run's result and time and ends
with a count of passed and failed runs, and its exit status is non-zero when
any run fails::

    tests/run_bench.sh
    tests/run_bench.sh ring_reset errors

The sign-off command runs the same runs with ``signoff run signoff/dms.toml
--only design,bench``. The case files are rebuilt with
``python3 model/generate_cases.py``. The testbench uses no construct that is
specific to Verilator and also runs in the team's four-state simulator
(``tools/``).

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
