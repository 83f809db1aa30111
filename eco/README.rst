Metal-only changes
==================

The base layers of each grade hold groups of about 22 LVT spare cells, placed by the spares stage
after global placement and fixed. A change after release is made on that routed base by rewiring
spares, so that only the metal and via masks change. Each change has a folder here, named after
the change, with its change list, its name map and, for a functional change, ``rtl.patch``. The
lists of ``dms_1200`` stand in the subfolder ``dms_1200/`` of the change's folder, since each
grade's base has spares and nets of its own names. The stage script is ``flow/eco_metal.tcl`` and
the make targets are in ``flow/eco.mk``.

Running
-------

::

   make eco ECO=NAME [GRADE=dms_1200]
   make eco-checks ECO=NAME [GRADE=dms_1200]
   signoff run signoff/dms_eco.toml -D eco=NAME

``make eco`` builds the grade's base if needed, copies its final database and DEF into
``eco/NAME/`` of the grade's flow folder, and checks the DEF's SHA-256 against the grade's row in
``runs/base_checksums.tsv``. A missing row or another checksum stops the run. ``ECO_BASE_CHECK=no``
lets it go on, with a banner that the start is not proven and a file ``base.sha256.unproven`` in
the output. ``make eco-base-checksum RUN=rNN`` records the grade's present base in that file.
``ECO_BASE_DIR`` takes the base from another flow folder, which is then only read, and
``ECO_ROOT`` writes the result under another folder than the grade's flow folder.

A change may make its lists with a script of its own, ``select.tcl``, which ``make eco-select
ECO=NAME`` runs on the base's routed timing, so that the lists are made again for a rebuilt base.
The lists go where ``make eco`` reads them for the grade.
The scratch changes with spare flops share ``select_flops.tcl``, which finds the free spares, the
registers of the core clock and the gate family of each.

A change of function has ``rtl.patch`` instead of the two lists, and make derives the lists for
each grade (next section).

The output folder then holds:

=====================  ==========================================================================
File                   Content
=====================  ==========================================================================
``dms.odb``, ``.def``  the changed layout, saved before extraction
``dms.spef``           its extraction
``dms.v``              the netlist, without taps and fill
``dms.gds``            the GDS, merged as for the base
``scan_chains.tsv``    the chain list, with the used spare flops stitched in
``names.tsv``          the name map, with the spares that the stage took on its own
``base.def``           the start, which ``[frozen]`` of the sign-off compares with
``reports/eco.rpt``    changes, router markers, timing before and after, SRAM hold, spare flops
=====================  ==========================================================================

``make eco-checks`` runs the stage report, the clock and SRAM hold reports, the scan shift on the
new chain list, the Vt share and the spare report with the complete name map on that output.
``signoff/dms_eco.toml`` and ``signoff/dms_1200_eco.toml`` take the ECO's name as ``eco``, the
folder that holds ``eco/NAME`` as ``root`` and the base's flow folder as ``base``.

Functional change
-----------------

``rtl.patch`` is a patch for ``patch -p1`` against ``rtl/``, ``model/`` and ``tests/``. The
released RTL and layout scripts stay as they are, so that each base still rebuilds to its
checksum, and the locked testbench is never patched.

::

   make eco-source ECO=NAME          # the patched copy, its cases and design files
   make eco-synth ECO=NAME           # the copy, synthesized at the grade's period
   make eco-map ECO=NAME             # change list and name map on the grade's spares
   make eco ECO=NAME                 # all of the above, then the stage
   make eco-bench ECO=NAME           # the copy's bench with the transfer assertions
   make eco-function ECO=NAME        # sign-off's lock, design and bench checks of the copy

``make eco-source`` copies ``rtl/``, ``model/``, ``tests/`` and both design files into
``build/eco/NAME/`` and applies the patch. The copy serves both grades and is made again only
when the content of its inputs changes. It then generates the copy's cases with the patched model
at both grades' periods, runs the model's own tests and writes the copy's ``design.json`` and
``design_1200.json``. These name the copy's RTL and model by their paths from the project's root,
and each bench run names the copy's case folder through its test name
(``+test=../../build/eco/NAME/tests/cases/gaps``), because the locked testbench reads
``tests/cases/NAME`` under the root, where sign-off runs it. The workload run is the exception.
The testbench prints the throughput and latency figures only for the run named exactly
``workload``, so that run keeps the released case, and ``make eco-source`` stops unless the copy's
model writes exactly the same case for both grades. That check is also run on a changed copy of
the case every time and must fail there.

``make eco-synth`` runs the project's synthesis script on the copy into
``eco_synth/NAME/`` of the grade's build folder. That netlist is the ECO configuration's
``files.synth``, which the equivalence check compares the layout with.

``make eco-map`` runs ``scripts/eco_map.py`` on the base's synthesized netlist, the copy's
netlist and the routed base. The script

#. finds the registers that are new or whose next state changed, by name, from 4,096 random
   draws over the registers, inputs and SRAM outputs that both netlists share, and fails on a
   removed register or any other changed endpoint,
#. cuts each changed cone at nets that the routed base already has, found through their drivers
   with their polarity,
#. writes a changed register's new next state, where it can, as a two-input function of its
   base D net and one new net, so that only that gate is mapped and the base's own logic stays
   in use,
#. maps what is left onto the spare logic masters alone with ``tools/spare_map.tcl``, checks the
   mapped logic against the cone by simulation (a swapped pair of inputs must fail), and maps
   each new register onto a spare scan flop,
#. puts spare buffers at every tap of a routed net that would gain more than 4 fF, on every new
   net whose estimated load would take its driver past 240 ps of slew at SS (limits from the
   Liberty transition tables), and on the most loaded nets of the worst estimated path, and
   places every cell on a free spare of its master near its pins, the critical path first,
#. writes ``changes.tsv``, ``names.tsv`` and ``eco_map.rpt`` into ``eco_map/NAME/`` of the
   grade's flow folder. The report gives the registers found, the cut nets, the cells by
   master, each assignment, the spares used by type and region, the farthest group from its
   rank, and fails if a master runs short.

Each new flop is clocked from a register of its own rank on the same gate, named in the change
list's ``clock`` line. The flop at the end of the worst estimated path takes the latest clock net of
that gate within reach (``latest`` at the end of its line), because the derates leave the launch
ranks' clocks later than the nearest one.

The sign-off configuration of a functional change (``signoff/GRADE_NAME.toml``) takes the copy's
design file as ``design`` and the copy's netlist as ``files.synth``, with ``ports`` frozen too.
``make eco-signoff`` runs it, and ``make eco-signoff-checks`` runs ``make eco-checks`` with the
four-state simulation of the copy's RTL, and the hold margin of 10 ps at FF from the run's report.

Release 1.3's change (``eco/saturation_rows``, at commit 4f50b95) was the first change of function
made this way. Its rule now stands in the RTL, so the tree holds no change of function, and its
folder and sign-off configurations were removed. That release is built again from its commit with
``make signoff`` (``GRADE=dms_1200`` for the other grade).

Change list
-----------

``changes.tsv`` has one change a line, with tab-separated fields. ``#`` starts a comment.

=============  =====================  ===================================================
Action         Second field           Third field
=============  =====================  ===================================================
``connect``    input pin of a spare   existing net, or one that a ``drive`` line makes
``drive``      output pin of a spare  new net
``move``       any input pin          net that the pin goes onto
``tie``        input pin of a spare   ``high`` or ``low``, the group's own tie net
``clock``      spare flop             none, or a register whose gate the flop takes,
                                      then ``latest`` or nothing
``scan``       spare flop             none
=============  =====================  ===================================================

Pins are written as ``instance/pin`` with the names of the database, escapes included
(``u_chroma.s29_center\[8\]$_DFF_P_/D``). Inputs of a used spare that no line names stay on their
ties. Every spare in the list must be free: all its inputs on its own group's tie nets and its
outputs open. The stage stops before any edit on an unknown action, instance, pin or net, a spare
that is already used, a tie cell, a supply or tie net named as a design net, a new net that exists,
or a dont_touch cell that is not a spare.

``clock`` hangs the flop on the output net of the nearest gate-level cell of its gate's family,
within ``ECO_CLOCK_REACH`` (25 um). A family is the set of copies of one clock gate
(``GATE_tapSPINE_SEGMENT_INDEX``, with the first run on the original instance), or the
``clock_free_SPINE_SEGMENT_INDEX`` cells of the ungated registers, which are clock gates of the
same masters with both enables tied high. Each of these cells drives its run of registers
directly, so a flop on its net lies as deep in the tree as its rank. A flop whose output reaches
an SRAM takes the clock net of that SRAM's earliest launch register instead, because the hold into
the SRAMs at FF leaves no room for a launch register clocked earlier than the others.

The gate is that of the register named in the line's third field, else that of the register that
the name map says the flop serves, when it exists in the base (a copy must load when its original
loads), else the gate that most of the flop's rank hangs on. The rank is read from the name map
(``u_motion.s15_weight`` gives ``u_motion.s15_*``), or the unit where no register of that rank
exists.

With no cell of the family within reach, the group's ``ICGx1`` is made a copy of the nearest one
and drives the flop directly. Its clock input goes on that cell's clock input net, behind any
``clock_delay`` cells, and its enable and test enable go on that cell's nets, or on the group's
high tie for the ``clock_free`` family. A second flop of the same group and family shares the
copy. The group's ``BUFx8`` stays free.

The report gives each flop's clock arrival at SS and FF against the least, mean and greatest of
its rank's, and also against the launch registers of the SRAM for a flop that launches into one.
For a flop behind a spare clock gate it gives the delay from the gate's clock input to the flop
at SS, beside the mean delay of the copied cell to its own registers.

``scan`` stitches all such flops as one run, latest clock first, into the link of a clock chain
where they add the least wire. The ring's chain (15) takes none. The run takes the scan input of
the link's second flop, hold cells included, and that flop takes the run's last output. Every link
of the run and its far end that holds less than ``ECO_HOLD_MARGIN`` (13 ps) at FF gets a delay cell
of the flop's own group, or of the nearest group with one free, in up to three rounds.

Name map
--------

``names.tsv`` lists each spare that the change uses and the register or net that it serves, one
a line, tab-separated, with ``#`` comments. The spare report reads it as ``--used``. A spare keeps
its own name in the layout, and the map is how the reports find it. A spare that the map lists
but the change list does not use, or the reverse, stops the stage.

What a change can do
--------------------

A change rewires: it connects spares, moves load pins between nets and ties spare inputs. Every
cell keeps its master, place, orientation and status, fill and spares included. The stage compares
them with the start after routing and stops if any differs. It never adds, removes, resizes or
moves a cell. Only the nets whose pins changed are routed again, in one incremental session, and
the router may move neighbouring wires. A router marker is mended by routing its nets again, in
up to ``ECO_DRC_ROUNDS`` (4) rounds, and the stage fails if any is left. The change is judged by
whole-block timing, DRC and LVS, and by the frozen check (``base_layers``, ``pins``,
``pin_order``, ``outline``), with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0.
