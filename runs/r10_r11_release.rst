Release runs
============

Runs r10 and r11 rebuilt the block from a clean checkout, each in a new
folder beside the project's with an empty build folder, and ran the steps of
a release one after the other: ``make signoff`` (the flow to GDS, the whole
sign-off with the record check against runs/signoff.csv, the own checks and
the hand-off views), then ``make handoff`` alone, then ``signoff run
signoff/dms.toml --release``, which allows nothing open.

=============================  ==============  ==============
step                           r10, a07db3c    r11, 0255c87
=============================  ==============  ==============
``make signoff``               passed, 978 s   passed, 797 s
``make handoff``               passed, 165 s   passed, 58 s
``signoff run --release``      PASS, 655 s     PASS, 668 s
=============================  ==============  ==============

Both ``make signoff`` runs ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of r10's report equals r9's (runs/r9_sign_off.rst) except the
simulator's own run time, and r10's DEF is byte for byte the one that a later
rebuild of r9's checkout wrote.

Run r10 showed one fault of the build: ``make handoff`` after ``make
signoff`` rebuilt the layout from the clone stage. The stage hashes read the
clone settings while the flow's makefile was parsed, before the makefile that
sets them, so a top-level make hashed them empty and the sub-make that ``make
signoff`` starts hashed their values. The layout came out the same, but two
minutes were lost and a hash no longer stood for its inputs. Commit 0255c87
reads the settings when the hash recipe runs, and run r11 is the release
from that commit (tag ``v1.0``).

Run r11's ``make handoff`` rebuilt nothing and only ran the view checks. Its
report equals r9's in every figure but the simulator's run time, and its DEF
and clone table are byte for byte r9's. The verdict lines and items of its
``--release`` run are in runs/r11_release_excerpt.txt::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The times are wall-clock seconds on this machine, with other runs beside
r10's; r11 ran alone apart from short checks.
