Runs
====

Each run that decided something has its own record in this folder. Timing is at SS for setup and
FF for hold, in ps. Figures before routing are estimates.

=========================  =====================  ======  ======  =====  ========  ======  ==========
Run                        Stage reached          WNS     TNS     Hold   Overflow  DRC     Cell area
=========================  =====================  ======  ======  =====  ========  ======  ==========
Turned SRAM access, final  detailed route         n/a     n/a     n/a    n/a       0       scratch
First placement, pass 1    placement              +46.0   0       -13.4  n/a       n/a     11,871 um2
First placement, pass 2    placement              +39.8   0       -12.9  n/a       n/a     11,862 um2
LANES 60, clean checkout   placement              +38.6   0       -13.1  n/a       n/a     11,686 um2
Frozen RTL, first pass     placement              -13.5   -66     -12.2  n/a       n/a     12,590 um2
Frozen RTL, first pass     clock tree             -0.9    -0.9    -29.7  n/a       n/a     n/a
Frozen RTL, first pass     global route           -60.6   -322    -39.9  0         n/a     14,643 um2
Second pass                clock tree             -1.3    -1.5    +8.8   n/a       n/a     n/a
Second pass                global route           n/a     n/a     n/a    0         n/a     n/a
Third pass                 placement              -58.1   -5253   n/a    n/a       n/a     12,605 um2
Third pass                 clock tree             +0.7    0       +9.8   n/a       n/a     n/a
Third pass                 global route           n/a     n/a     n/a    0         n/a     n/a
Third pass                 detailed route, it 0   n/a     n/a     n/a    n/a       35,748  n/a
Third pass                 routed, before ECO     -122.3  -31194  -50.0  n/a       35,748  n/a
Third pass                 sign-off, after ECO    -42.9   -194    -50.0  n/a       21,509  13,906 um2
Outline trial, 6:1         placement              -10.3   -24     -12.7  n/a       n/a     12,703 um2
Outline trial, 6:1         clock tree             -108.4  n/a     +9.3   n/a       n/a     n/a
Fourth pass, first try     clock tree             +0.8    0       +9.9   n/a       n/a     n/a
Fourth pass, second try    placement              -133.3  -256    n/a    n/a       n/a     n/a
Fourth pass                placement              -12.7   -21     -11.9  n/a       n/a     11,941 um2
Fourth pass                clock tree             +3.7    0       +9.7   n/a       n/a     n/a
Fourth pass                global route           n/a     n/a     n/a    0         n/a     n/a
Fourth pass                detailed route, it 0   n/a     n/a     n/a    n/a       27,764  n/a
Clock spine, third pass    clock tree             -0.03   -0.03   +9.6   n/a       n/a     n/a
Clock spine, new outline   clock tree             +0.06   0       +9.8   n/a       n/a     n/a
Frozen RTL, size by unit   synthesis              n/a     n/a     n/a    n/a       n/a     11,093 um2
SRAM taps, fourth pass     clock tree             +1.34   0       +9.4   n/a       n/a     n/a
Fourth pass                detailed route, end    n/a     n/a     n/a    n/a       0       n/a
Fourth pass                routed, before ECO     -12.8   -18.9   -80.9  n/a       0       n/a
Fourth pass                ECO, stopped in DRT    +13.6   0       +10.0  n/a       n/a     n/a
Stitch by gate, trial      placement              -16.0   -30     n/a    n/a       n/a     11,943 um2
Stitch by gate, trial      clock tree             +1.46   0       +9.84  n/a       n/a     n/a
Stitch by gate, trial      global route           n/a     n/a     n/a    0         n/a     n/a
Gate spread trial, 1.0     clock tree             +1.6    0       +10.0  n/a       n/a     n/a
Fifth pass                 global route           n/a     n/a     n/a    0         n/a     n/a
Fifth pass                 detailed route, end    n/a     n/a     n/a    n/a       0       n/a
Fifth pass                 routed, before ECO     -27.3   -195.5  -15.8  n/a       0       n/a
Fifth pass                 sign-off, no ECO       -27.3   -195.5  -15.8  n/a       0       12,501 um2
Sixth pass                 clock tree             +1.62   0       +9.99  n/a       n/a     n/a
Sixth pass                 global route           +21.0   0       +10.0  0         n/a     12,773 um2
Sixth pass                 detailed route, end    n/a     n/a     n/a    n/a       0       n/a
Sixth pass                 routed, before ECO     +41.1   0       +3.8   n/a       0       n/a
Sixth pass                 routed, after ECO      +40.1   0       +6.5   n/a       0       n/a
Sixth pass                 sign-off, PASS         +40.1   0       +6.5   n/a       0       12,775 um2
ECO base at 0.909 ns       routed, round 0        -2.9    -10.4   +6.5   n/a       0       n/a
ECO round 1, first try     routed, 169 open nets  +6.7    0       +1.7   n/a       0       n/a
ECO rounds 1 to 3          routed, round 3        +5.8    0       +6.5   n/a       0       n/a
ECO revision at 0.909 ns   sign-off, PASS         +5.8    0       +6.5   n/a       0       n/a
Release 1.0, base          sign-off, PASS         +40.1   0       +6.5   n/a       0       12,775 um2
Release 1.0, ECO           sign-off, PASS         +5.8    0       +6.5   n/a       0       12,775 um2
Seventh pass               placement              -17.4   -41     n/a    n/a       n/a     11,984 um2
Seventh pass               clock tree             +1.64   0       +9.99  n/a       n/a     n/a
Seventh pass               global route           +21.6   0       +10.0  0         n/a     n/a
Seventh pass               detailed route, end    +29.9   0       +7.4   n/a       0       n/a
Seventh pass               repair after routing   +32.2   0       +7.2   n/a       0       12,848 um2
Seventh pass, base         sign-off, OPEN         +32.2   0       +7.2   n/a       0       12,848 um2
Seventh pass, ECO          sign-off, OPEN         +6.4    0       +5.9   n/a       0       12,848 um2
Port buffer and leaves     repair after routing   +25.9   0       +5.1   n/a       0       n/a
Port buffer and leaves     sign-off, PASS         +25.9   0       +5.1   n/a       0       12,853 um2
Port buffer and leaves     ECO round 3            +6.3    0       +5.1   n/a       0       n/a
Port buffer and leaves     ECO sign-off, PASS     +6.3    0       +5.1   n/a       0       12,853 um2
Spine trial, baseline      clock tree             +1.64   0       +9.99  n/a       n/a     n/a
Spine trial, run 1         clock tree             +2.89   0       +9.49  n/a       n/a     n/a
Spine trial, run 2         clock tree             +2.75   0       +9.96  n/a       n/a     n/a
Spine trial, run 3         clock tree             +2.84   0       +9.56  n/a       n/a     n/a
Spine trial, run 4         clock tree             +0.80   0       +9.96  n/a       n/a     n/a
Spine trial, run 5         clock tree             +12.14  0       +9.98  n/a       n/a     n/a
Spine trial, run 5         global route           +21.6   0       +10.1  0         n/a     n/a
Spine trial, run 6         clock tree             +5.11   0       +9.98  n/a       n/a     n/a
Spine trial, run 6         global route           +18.8   0       +6.1   0         n/a     n/a
Eighth pass                clock tree             +0.80   0       +9.96  n/a       n/a     n/a
Eighth pass                global route           +20.3   0       +10.1  0         n/a     n/a
Eighth pass                detailed route, end    +27.3   0       +4.7   n/a       0       n/a
Eighth pass                repair after routing   +28.4   0       +5.2   n/a       0       n/a
Eighth pass, base          sign-off, FAIL         +28.4   0       +5.2   n/a       0       12,814 um2
Eighth pass, ECO           ECO round 3            +6.0    0       +5.2   n/a       0       n/a
Eighth pass, ECO           ECO sign-off, OPEN     +6.0    0       +5.2   n/a       0       12,813 um2
Ninth pass                 placement              -17.4   -41     n/a    n/a       n/a     11,984 um2
Ninth pass                 clock tree             +0.80   0       +9.96  n/a       n/a     n/a
Ninth pass                 global route           +20.3   0       +10.1  0         n/a     n/a
Ninth pass                 detailed route, end    +27.3   0       +4.7   n/a       0       n/a
Ninth pass                 repair after routing   +33.0   0       +4.8   n/a       0       n/a
Ninth pass, base           sign-off, PASS         +33.0   0       +4.8   n/a       0       12,814 um2
Ninth pass, ECO            ECO round 3            +9.1    0       +4.8   n/a       0       n/a
Ninth pass, ECO            ECO sign-off, PASS     +9.1    0       +4.8   n/a       0       12,814 um2
=========================  =====================  ======  ======  =====  ========  ======  ==========

The frozen RTL's rows are in "First full pass to GDS", "Second full pass: scan order by clock
branch, routing from an empty build", "Third pass: lower placement density, upper layers for global
routing" and "Clock tree and SRAM clock taps"; the clock spine rows are in "Core clock spine". The
clock tree rows are at
placement parasitics. The routed rows are at extracted parasitics; the sign-off row's DRC column
is the sign-off command's count of router violations. The fourth pass's ECO row holds the repair's
own figures before its detailed route, which was stopped. The second pass's global route stage no longer repairs or reports timing. The records are "Turned SRAM pin access and supply", "First placement of the full design", "Bench,
mutants and coverage on the full RTL", "Placement at 60 lanes from a clean checkout", "Four-state
reset simulation of the netlist" (which fails, with its cause), "Scan shift through every chain" and
"Port budgets set by the SDCs' own commands", "RTL check of the placed and routed databases", "Outline
of 6:1, trial on the third pass's RTL", "Fourth pass: the frozen RTL of 8c97475 on the 6:1 outline", "Scan stitch by clock gate and clock
layers, trial on the fourth pass", "Point table clock gates after the tree, trial on the fifth pass's
placement", "Fifth pass: the scan stitch by clock gate and the clock layer range", "Sixth pass: the point table gate
spread and timing repair around global routing", "Timing ECO to 1.10 GHz on the signed-off base"
and "Repair after routing and ECO rounds, trial on a stock
block", which has no row here because it ran on another design. Pass 1 of the
first placement had an open VSS rail, found after the run. The first two placements ran at 120 lanes.

"Release 1.0 from a clean checkout" holds the release run's two rows. "Seventh pass: the mended RTL laid
out again, both revisions" holds the seventh pass's rows, whose sign-off rows are OPEN with two
items pending.
"Repair after routing with the scan enable's port buffer and stronger clock leaves" holds the rows of
the repair run again on the seventh pass's routed database, with both revisions' sign-off rows at PASS.
"Core clock insertion, spine trial on the seventh pass's placement" holds the spine trial's rows,
which ran on a copy of the seventh pass's placement.

"Eighth pass: the spine from the pin, laid out again from the clock tree" holds the eighth pass's
rows. Its base's sign-off row is FAIL, from the run before the clock slew miss was listed in
``signoff/pending``; the ECO's is OPEN on the same item.

"Ninth pass: a leaf of its own for a far clock sink, both revisions from an empty build" holds the
ninth pass's rows: its stages from one run of ``make signoff`` on an empty build folder, and its
sign-off rows, both PASS, from a second run in the same build folder, which found every stage up to
date.

"Where the core clock's insertion goes, sixth pass" reads the base's routed tree branch by branch. It
has no row in the table, because no flow stage was run for it.

"One-bank point table" records the synthesis of the mapper alone before and after the point table was
restructured, and the bench on the new RTL. It has no row in the table, because no flow stage was run.

The size by unit of the RTL as frozen at edb961e is given in the specification's Size section, with the
commit and commands that made it, and has no record of its own here. Its cell area is the flat
synthesis's standard cells without scan flip-flops.
