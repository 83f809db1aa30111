Fourth whole sign-off
=====================

Run r4 is the first whole sign-off that ends SIGNOFF PASS. Two changes came
after run r3 (runs/r3_sign_off.rst). The input stage raises ``out_eol`` on the
last pixel sent of a row that a shorter line cuts, a one-line RTL change
(commit 526f2b0), so the flow ran again from synthesis. The power grid now
carries the M2 of every rail via row 10 nm past its end cuts. The sign-off ran
on commit 2b4e308 with ``--record`` and took 13 min 15 s, and the project's
own checks (``make signoff-checks``) passed on the same layout.

Verdict excerpt (runs/r4_signoff_excerpt.txt)::

    PASS  drc          3 of 3 items passed, 673 s
    PASS  rtl          7 of 7 items passed, 793 s
    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

V1.S.3
------

The 22 markers of r3 were read in the GDS. Every one lies between the end
cut of a rail via row of the grid and a V1 inside a scan flop (SDFHx1, once a
reset synchronizer flop), not a router pin via as the r3 record assumed. The
flop's SE pin has its V1 27 nm above or below the rail, and the markers had
6 to 12 nm between the two cuts in x, so the corner distance was 29 to 30 nm.
The rule wants 30 nm where neither cut has an M2 end-cap, and the deck counts
an end-cap only when the M2 runs more than 5 nm past the cut. The rail via
rows' M2 ran exactly 5 nm past their end cuts. The V1 keepouts of r3 only
steer the router, so they could not move a cell's own cut.

A rectangle of M2 on the supply net now runs 10 nm past both end cuts of each
of the 5,980 rail via rows (``PDN_M2_END_CAP``). The pair then falls under
V1.S.4, 27 nm with one end-cap, which it meets. The deck found no V1.S.3
marker in its windows, and no new rule broke.

================================  ============  ============
figure                            r3            r4
================================  ============  ============
setup slack, func SS (ps)         +44.3         +59.3
hold slack, func FF (ps)          +2.9          +4.6
setup slack, shift SS (ps)        +428.9        +412.1
clock skew (ps)                   55.2          51.3
port skew (ps)                    24.9          33.8
clock slew at TT (ps)             22.3          26.5
placed cells                      28,431        27,373
SLVT share (%)                    7.65          9.99
IR drop VDD / VSS (%)             1.52 / 2.62   1.48 / 1.90
power on the workload (mW)        76.9          77.0
V1.S.3 markers                    22            0
stage spread (ps, extracted)      127.8         114.8
scan shift                        16 of 16      16 of 16
================================  ============  ============

The workload run is 92,788 cycles long in r4 against 84,596 in r3, because
it now ends with four lines of a 2,048-wide frame, so the power figures are
not of the same stimulus. Cloning copied two registers on this placement
(``u_motion.s15_tag`` into 8, ``u_raw_lines.s7_column[0]`` into 3) and left
the global placement's worst slack at -64.3 ps (runs/cloning.rst). Hold into
the macros at FF is at least 10.5 ps with no SLVT launch register.

After the run
-------------

CI's placement check then failed on this flow, which the whole sign-off does
not run::

    FAIL supply net VDD has wires on M2
    FAIL supply net VSS has wires on M2

The cap rectangles were supply wires on M2, and the specification keeps power
on M8 and M9. Run r5 (runs/r5_sign_off.rst) moved the end-cap into the rail
vias' own M2 enclosure, so r4's layout is not the one handed off.

What was not checked
--------------------

The deck ran on 107 of the die's 532 windows, drawn by the command's default
seed, so markers in the other windows are not counted. The SRAM timing and
power rest on the kit's typical-only views and are estimates.
