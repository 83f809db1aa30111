Integration notes
=================

Landrail-DMS is delivered as one hard macro, ``dms``, with a fixed outline.
The ISP instantiates it once per high-resolution camera. This page gives what
the chip integration needs beyond the interface description
(doc/interface.rst).

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff/``:

==================  ==========================================================
view                use
==================  ==========================================================
``dms.gds``         layout, cells kept as instances, SRAM macros as the kit's
``dms.lef``         abstract: outline, pins, blockages, supply pins on M9
``dms_SS.lib``      timing model at SS (0.63 V, 100 C)
``dms_FF.lib``      timing model at FF, for hold
``dms.v``           final netlist
``dms_SS.spef``     parasitics at maximum RC
``dms_func.sdc``    constraints of the functional mode
``dms_shift.sdc``   constraints of the scan shift mode
==================  ==========================================================

The views are written from the routed database. The timing models are those of
the functional mode. They carry the block's clock insertion delay, so a top
must time them with propagated clocks, and ``scan_en`` and ``test_mode`` have
no arcs because the mode holds them low. ASAP7 has one set of extraction rules,
so ``dms_SS.spef`` also serves timing at FF.

The reference model is ``model/dms_model.py`` (Python 3, no packages beyond
the standard library). It takes the cycles of the pixel port and the settings
of each frame and gives the expected output of every cycle.

Pins
----

The pixel input is on the west edge and the pixel output on the east edge, so
the front end abuts on the west and the tone mapper on the east. Clock,
resets, the configuration ring, the scan controls and the 16 scan chains are
on the north edge, with ``clk`` and ``rst_n`` near its middle. Pins are on M4
(west and east) and M5 (north).

Clocks and resets
-----------------

``clk`` must be delivered at 888.9 ps or slower. ``ring_clk`` may run at any
period of 10 ns or more and has no phase relation to ``clk``. Both resets are
active low and may be asserted at any time. Each is synchronized inside, so
the block needs no reset sequencing between the two. After a core reset the
pixel port accepts from the 128th cycle, and the first frame must start with
``in_sof`` no earlier.

Timing at the boundary
----------------------

=================  ===========================================================
port group         budget outside the block
=================  ===========================================================
``in_*``           355 ps after the clock's mean arrival at the block's registers
``out_*``          400 ps before the next edge
``ring_*``         5 ns each way on ``ring_clk``
every port, shift  2 ns each way at the 4 ns shift period
=================  ===========================================================

Every port is specified against a BUFx2 driver and a 4 fF load.

Sideband alignment
------------------

The latency is 31 cycles from a cluster at the input to its output pixel,
with the row delay on top: output row ``y`` leaves during input row ``y+4``.
The latency does not depend on the settings or on ``N_GREEN``, so the tone
mapper can delay its own sideband by a fixed count. The output's own sideband
(``out_valid``, ``out_sof``, ``out_eol``) marks frame and line boundaries, so
the tone mapper can take them from it directly. Every output row ends with
exactly one ``out_eol``, also a row that is cut because it leaves during a
shorter line after a change of line length.

Configuration ring
------------------

The ring is 171 bits long, from ``ring_sdi`` to ``ring_sdo``, and passes
through unchanged while the block is not updated. A block behind this one on
the same ring can therefore be written by shifting through it; the update
pulse of this block is only needed when its own settings change.

Power
-----

The block's supplies are VDD and VSS, on the M9 straps, which are its supply
pins. The chip grid joins them from above. The SRAM macros draw 2.5 mW each,
which the IR drop analysis adds to the cells' power.

Test
----

Full scan uses 16 chains: chains 0 to 14 hold the ``clk`` domain and chain 15
the ``ring_clk`` domain. In shift mode ``scan_en`` and ``test_mode`` are high
and both clocks run at 4 ns. The scan flops of the kit have an inverting
output, so a chain's output is inverted from its input for chains of odd
length. ``scan_out`` is low in functional mode.
