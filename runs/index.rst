Runs
====

Each row is a run that decided something. Slack is at SS for setup and the
worst corner for hold; "ideal" means before the clock tree. Area is the
standard-cell area without fill. The records beside this page give the
paths, causes and fixes.

==============================  =======  ===============  =========  ====  ===========  =====================  =====  ==========  ========================
run                             commit   stage reached    WNS        TNS   hold         overflow               DRC    cell area   record
==============================  =======  ===============  =========  ====  ===========  =====================  =====  ==========  ========================
partition, first placement      06da90b  placement        +299 ps    0     +43 ideal    -                      -      54.3% util  (in the commit message)
partition, clock tree trial     06da90b  clock tree       +184 ps    0     +10 ps       -                      -      -           ifu_bank_route.rst
partition, back end             11b60f3  detailed route   +295 ps    0     +3.5 ps      204 tracks, 171 edges  0      887 um2     ifu_bank_route.rst
partition, whole sign-off       86f0bec  sign-off         +295 ps    0     +3.5 ps      -                      0      887 um2     ifu_bank_signoff.txt
top, first placement            fe7b354  placement        +82.4 ps   0     +43.5 ideal  75 tracks (trial)      -      4,642 um2   (in the commit message)
top, back end                   792505f  detailed route   +12.6 ps   0     +16.4 ps     40 edges, one track    0      6,522 um2   ifu_top_route.rst
top, layout and decks           792505f  sign-off groups  +12.6 ps   0     +16.4 ps     -                      0      6,522 um2   ifu_top_signoff.txt
top, whole sign-off             dc3d056  sign-off         +12.6 ps   0     +16.4 ps     -                      0      6,522 um2   ifu_top_signoff.txt
landing checks, clean clone     952ffca  CI               -          -     -            -                      -      -           ci_checks.rst
own target scripts              4a22daf  placed top       -          -     -            -                      -      -           power_scan_ir.rst
partition, depth 24 outlines    f623574  detailed route   +216 ps    0     -            25, 16, 0, 2, 1 edges  0      -           closure_depth24.rst
top, depth 24 first             490b18b  sign-off slack   -3.6 ps    -3.6  -            96 edges               0      -           closure_depth24.rst
top, clock entry held           a40e062  sign-off slack   +20.1 ps   0     +18.1 ps     95 edges               0      -           closure_depth24.rst
top, outline trials             a40e062  global route     -          -     -            82 to 20,502 edges     -      -           closure_depth24.rst
top, port paths, repair +30     882e43d  sign-off slack   +26.9 ps   0     +18.0 ps     94 edges               0      -           closure_depth24.rst
top, IR grid trials             18ec53c  power and IR     -          -     -            -                      -      -           closure_depth24.rst
make signoff, trial             9923a77  sign-off         +30.4 ps   0     +11.5 ps     77 edges               0      6,584 um2   closure_depth24.rst
make signoff, second            8ac5258  sign-off         +35.1 ps   0     +5.5 ps      106 edges              0      -           closure_depth24.rst
make signoff, final             25b9cb4  sign-off         +14.3 ps   0     +18.4 ps     128 edges (1 in bank)  0      6,728 um2   ifu_top_signoff.txt
partition release               f37d49d  sign-off         +285.7 ps  0     +5.5 ps      -                      0      980 um2     ifu_bank_signoff.txt
IR offsets, five places         f37d49d  power and IR     -          -     -            -                      -      -           closure_depth24.rst
top release                     f37d49d  sign-off         +14.3 ps   0     +18.4 ps     -                      0      6,728 um2   ifu_top_signoff.txt
landing checks, clean clone     9199ec1  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
top, release 1.0 read flat      bc85a9e  flat timing      -0.5 ps    -0.5  +19.3 ps     -                      -      -           closure_release11.rst
top, hold pads trial            -        detailed route   +0.8 ps    0     +19.3 ps     -                      -      -           closure_release11.rst
top, roots one stage later      -        detailed route   +17.2 ps   0     +18.1 ps     -                      -      -           closure_release11.rst
top, SLVT for repair            5b80fca  detailed route   +59.4 ps   0     +11.3 ps     -                      -      -           closure_release11.rst
make signoff, 1.1 trial         5b80fca  sign-off         +58.7 ps   0     +11.2 ps     -                      0      -           closure_release11.rst
top, SLVT logic only            0fc30da  detailed route   +50.2 ps   0     +4.9 ps      106 edges              -      -           closure_release11.rst
make signoff, release 1.1       adc41e3  sign-off         +50.3 ps   0     +14.2 ps     106 edges (1 in bank)  0      6,735 um2   ifu_top_signoff.txt
partition release 1.1           6d751dc  sign-off         +285.7 ps  0     +5.5 ps      -                      0      980 um2     ifu_bank_signoff.txt
top release 1.1                 6d751dc  sign-off         +50.3 ps   0     +14.2 ps     -                      0      6,735 um2   ifu_top_signoff.txt
landing checks, clean clone     adc41e3  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
spares trial, partition         -        sign-off         +285.4 ps  0     +3.9 ps      -                      0      989 um2     closure_release12.rst
top, register feed trial        -        detailed route   +43.5 ps   0     +16.9 ps     -                      -      -           closure_release12.rst
top, hold ECO trials            -        detailed route   +37.4 ps   0     +15.7 ps     -                      -      -           closure_release12.rst
top, spares trial sign-off      -        sign-off         +31.9 ps   0     +14.3 ps     -                      0      6,868 um2   closure_release12.rst
make signoff, release 1.2       f9a50d3  sign-off         +37.3 ps   0     +14.5 ps     90 edges (0 in bank)   0      6,868 um2   ifu_top_signoff.txt
ECO drill, release 1.2          f7a66cb  ECO sign-off     +37.5 ps   0     +14.5 ps     -                      0      -           eco_drill.rst
partition release 1.2           7bba837  sign-off         +282.5 ps  0     +4.2 ps      -                      0      989 um2     ifu_bank_signoff.txt
top release 1.2                 7bba837  sign-off         +37.3 ps   0     +14.5 ps     -                      0      6,868 um2   ifu_top_signoff.txt
landing checks, clean clone     7bba837  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
partition, hold ECO trial       369c4e7  detailed route   +261.4 ps  0     +13.8 ps     -                      0      -           closure_release13.rst
top, unit plans at placement    369c4e7  placement        +92.9 ps   0     -            -                      -      -           closure_release13.rst
top, global route trials        369c4e7  global route     -          -     -            18 to 1,109 edges      -      -           closure_release13.rst
top, clock and hold trials      f51cf22  detailed route   +5.5 ps    0     +16.3 ps     18 to 46 edges         -      -           closure_release13.rst
make signoff, 1.3 first         f51cf22  sign-off         +57.1 ps   0     +16.0 ps     63 edges (0 in bank)   0      7,025 um2   closure_release13.rst
make signoff, 1.3 (c16)         406608e  sign-off         +53.2 ps   0     +16.0 ps     63 edges (0 in bank)   0      7,026 um2   closure_release13.rst
ECO drill, 406608e              406608e  ECO sign-off     +53.2 ps   0     +16.0 ps     -                      0      -           closure_release13.rst
partition release, 406608e      09f89ef  sign-off         +273.6 ps  0     +14.8 ps     -                      0      1,022 um2   closure_release13.rst
top release, 406608e            09f89ef  sign-off         +53.2 ps   0     +16.0 ps     -                      0      7,026 um2   closure_release13.rst
landing checks, clean clone     09f89ef  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
make signoff, 1.3 (c17)         9e38f3a  sign-off         +53.2 ps   0     +16.0 ps     63 edges (0 in bank)   0      7,026 um2   closure_release13.rst
top, hold repair at 170 ps      -        detailed route   +46.1 ps   0     +16.2 ps     51 edges               -      -           closure_release13.rst
make signoff, release 1.3       37e3ebc  sign-off         +47.3 ps   0     +17.3 ps     51 edges (0 in bank)   0      7,024 um2   ifu_top_signoff.txt
ECO drill, release 1.3          37e3ebc  ECO sign-off     +47.3 ps   0     +17.3 ps     -                      0      -           eco_drill.rst
partition release 1.3           0a8b954  sign-off         +273.6 ps  0     +14.8 ps     -                      0      1,022 um2   ifu_bank_signoff.txt
top release 1.3                 0a8b954  sign-off         +47.3 ps   0     +17.3 ps     -                      0      7,024 um2   ifu_top_signoff.txt
landing checks, clean clone     0a8b954  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
top, slot bus chains placed     cab317f  placement        -          -     -            -                      -      -           closure_release14.rst
top, outline and regions        -        global route     -          -     -            6 to 54 edges          -      -           closure_release14.rst
top, balanced scan (k2)         6dc0fa0  detailed route   +49.5 ps   0     +16.2 ps     50 edges               -      -           closure_release14.rst
top, clock trunk (k3)           b646199  detailed route   +31.0 ps   0     +5.5 ps      59 edges               0      -           closure_release14.rst
top, trial 15                   0632720  detailed route   +54.5 ps   0     +10.8 ps     25 edges               -      -           closure_release14.rst
make signoff, 1.4 first (c19)   cd65e9a  sign-off         +55.5 ps   0     +9.9 ps      25 edges (0 in bank)   0      6,777 um2   closure_release14.rst
make signoff, release 1.4       b97a29d  sign-off         +55.5 ps   0     +9.9 ps      25 edges (0 in bank)   0      6,777 um2   ifu_top_signoff.txt
ECO drill, release 1.4          b97a29d  ECO sign-off     +55.5 ps   0     +11.2 ps     -                      0      -           eco_drill.rst
partition release 1.4           8055ed1  sign-off         +273.6 ps  0     +14.8 ps     -                      0      1,022 um2   ifu_bank_signoff.txt
top release 1.4                 8055ed1  sign-off         +55.5 ps   0     +9.9 ps      -                      0      6,777 um2   ifu_top_signoff.txt
landing checks, clean clone     44a231e  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
partition grid trials           -        power and IR     -          -     -            0 to 46 edges          -      -           closure_release15.rst
top grid trial T1               -        power and IR     -          -     -            20 edges               -      -           closure_release15.rst
make signoff, 1.5 first (c21)   805a76e  sign-off         +51.6 ps   0     +14.3 ps     13 edges (8 in bank)   1,678  6,767 um2   closure_release15.rst
make signoff, 1.5 second (c22)  4135380  sign-off         +25.3 ps   0     +15.0 ps     63 edges (15 in bank)  0      6,853 um2   closure_release15.rst
flat port trial (g22)           -        detailed route   +33.3 ps   0     +13.2 ps     -                      -      -           closure_release15.rst
make signoff, release 1.5       c957f61  sign-off         +32.0 ps   0     +15.2 ps     63 edges (15 in bank)  0      6,841 um2   ifu_top_signoff.txt
ECO drill, release 1.5          c957f61  ECO sign-off     +31.9 ps   0     +15.2 ps     -                      0      -           eco_drill.rst
partition release 1.5           e62d84b  sign-off         +283.5 ps  0     +17.7 ps     -                      0      1,022 um2   ifu_bank_signoff.txt
top release 1.5                 e62d84b  sign-off         +32.0 ps   0     +15.2 ps     -                      0      6,841 um2   ifu_top_signoff.txt
landing checks, clean clone     f351ffd  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
landing checks, clean clone     a26d348  CI               -          -     -            -                      -      -           ci_checks.rst
reset masks, trials r30-1 to 3  -        detailed route   +7.1 ps    0     +13.6 ps     -                      -      -           closure_release16.rst
AXI pin nets held, r30-4 and 5  64b8d67  sign-off         +50.7 ps   0     +10.7 ps     59 edges (15 in bank)  0      6,829 um2   closure_release16.rst
landing checks, clean clone     59d436a  CI               -          -     -            -                      -      -           (8 passed, 0 failed)
make signoff, release 1.6       59d436a  sign-off         +50.7 ps   0     +10.7 ps     59 edges (15 in bank)  0      6,829 um2   ifu_top_signoff.txt
ECO drill, release 1.6          59d436a  ECO sign-off     +50.7 ps   0     +10.7 ps     -                      0      -           eco_drill.rst
partition release 1.6           227c1ba  sign-off         +283.5 ps  0     +17.7 ps     -                      0      1,022 um2   ifu_bank_signoff.txt
top release 1.6                 227c1ba  sign-off         +50.7 ps   0     +10.7 ps     -                      0      6,829 um2   ifu_top_signoff.txt
==============================  =======  ===============  =========  ====  ===========  =====================  =====  ==========  ========================

The depth-16 whole sign-off runs gave SIGNOFF PASS at both levels. The
trial ``make signoff`` run at depth 24 (9923a77) passed the partition and
failed two items: the top's IR drop on VDD (1.677% against 1.6%, with the
die's east VDD pad column lost at the narrower outline) and the partition's
utilization at placement (52.81% against 54% +-1). The second run (8ac5258)
passed the partition and failed the top's ``electrical`` check on a port
whose buffer repair had removed, and was stopped there.

The final run (a clean clone of 25b9cb4 beside the specification's limits,
with an empty build folder) gave SIGNOFF PASS at both levels, recorded in
``signoff.csv`` with excerpts in ``ifu_bank_signoff.txt`` and
``ifu_top_signoff.txt``, and its own checks passed up to the IR offsets:
clock insertion and skew, clock slew, utilization, flat timing between
registers (the ports read -0.5 ps, listed), the four-state check, scan
shift, workload power and the IR sum. Those checks had called the flow
again, and its finish step merged both GDS files anew, so the IR offsets
ran with no partition report on the merged GDS and counted the partitions
at 0 mW. The run was stopped there. On the same build, the partition's
release run judged the merged GDS (SIGNOFF PASS), and the IR offsets, the
SLVT share, the gated flops, the floorplan check, the pictures and the
top's release run followed at f37d49d, whose make targets no longer call
the flow from a check. The landing checks passed on a clean clone of
9199ec1 (8 passed, 0 failed, 9 minutes on a loaded machine).

Release 1.1 changed only the top's layout flow. Its trials read the flat
port paths at SS (the WNS and hold columns of the trial rows are flat
figures, ports included). The two trials without a commit ran from the
work tree between 59a7f3e and 5b80fca, whose flow holds both changes. The release 1.1 ``make signoff`` run gave
SIGNOFF PASS at both levels with 0 steps failed, recorded in
``signoff.csv``. The 1.1 trial run of 5b80fca passed sign-off but failed
four own checks, which met SLVT registers and clock gates and one more
unloaded adder output than the flat loader allowed; it was stopped in the IR
offsets. The record Release 1.1, flat port timing, gives the paths, causes
and figures.

Pictures: ``ifu_bank_final.png`` and ``ifu_top_final.png`` (the routed
layouts of the last run), ``ifu_bank_congestion.png`` and
``ifu_top_congestion.png`` (gcell edges over capacity at global route in the
final run), ``*_congestion_depth16.png`` (the same at depth 16), and
``ifu_bank_place.png`` and ``ifu_top_place.png`` (placed layouts at depth
16).

Release 1.2 added spares, the metal revision, the top's register feed and
the hold ECO's margin. Its trials ran from the work tree between 5a5e71a and
f9a50d3 on one trial build. The partition's first trial sign-off failed on a
net named like its tie cell and on open spare flop clocks, and the top's
trial sign-off on that build passed all but ``levels`` and ``record``, which
a run without ``--record`` of the partition cannot pass. The record Release
1.2 gives the paths and the trials. The release 1.2 ``make signoff`` run
gave SIGNOFF PASS at both levels with 0 steps failed, recorded in
``signoff.csv``, and ``make eco-drill`` on its layouts is recorded in
``eco_drill.rst``.


Release 1.3 lays the top out at 470.016 x 247.32 um (1.90:1), places its
units by region, gives the partition a hold ECO and the top a branch-first
hold repair. Its trials ran from two trial builds and are recorded in
``closure_release13.rst``; the first clean run of the release (f51cf22)
failed the top's ``electrical`` check on three slew pins, which the ECO's
repeater step then cleared. The first design of the release, 406608e,
gave SIGNOFF PASS at both levels in its runs, but only its third clean
``make signoff`` (from 9e38f3a, build ``c17``) ended with 0 steps failed:
the first lost steps to a full disk and the second its top sign-off to the
machine's memory. The release 1.3 ``make signoff`` run (37e3ebc, build
``c18``), after the hold repair change of J2, gave SIGNOFF PASS at both
levels with 0 steps failed, recorded in ``signoff.csv``; its pictures
replace those named above (``ifu_top_place.png`` now shows the release 1.3
placement), and ``make eco-drill`` on its layouts is recorded in
``eco_drill.rst``. The hold repair trial (``top, hold repair at 170 ps``)
gives the ECO's own view of its routed layout.

In release 1.4 the trial rows give flat timing (``make top-flat``) for the
slack and hold columns. The first clean ``make signoff`` of the release
(cd65e9a, build ``c19``) built the same layouts as the release run and
passed the partition's sign-off, but the top's IR check stopped on a feed
point of the old die's bump array; the release run (b97a29d, build
``c20``) ended with 0 steps failed, and its pictures replace those named
above.

Release 1.5 takes the power and IR checks over the workload's full-load
window and strengthens both power grids. The partition's grid trials ran
from its grid stage and trial T1 from the top's final stage. The overflow
column gives their global route. The first clean ``make signoff`` of the
release (805a76e, build ``c21``) passed the partition's sign-off, but the
top failed sign-off's deck on 1,678 M4.W.3 markers at the wide vias of the
register files' straps, and the project's clock slew check on one clock gate
at 63.8 ps. The second (4135380, build ``c22``) ended with 0 steps failed,
but its flat port margins fell under the release's targets. The flat port
trial (g22, a copy of the ``c22`` layouts with the ECO of c957f61) gave
+33.3 ps of flat port setup and +13.2 ps of hold. The release run (c957f61,
build ``c23``) ended with 0 steps failed and SIGNOFF PASS at both levels,
and ``make eco-drill`` on its layouts with 0 of 7 steps failed. Its layout,
spare and congestion pictures replace those named above, and
``ifu_bank_ir.png`` and ``ifu_top_ir.png`` are its static drop maps at full
load.

Release 1.6 masks ``dec_valid`` and the AXI slave's readys and valids with
the internal reset. Its layout trials ran in one trial build (``r30``); the
partition's layout is that of release 1.5. The trial rows give the flow's
own slack after its routed ECO, except the r30-5 row, a trial of ``make
signoff`` whose sign-off passed every layout check and failed the bench
checks on the bench of release 1.5. The landing checks passed on a clean
clone of 59d436a (8 passed, 0 failed, 12 min 36 s). The release run
(59d436a, build ``c30``) ended with 0 steps failed and SIGNOFF PASS at both
levels, and ``make eco-drill`` on its layouts with 0 of 7 steps failed. The
release runs from 227c1ba gave SIGNOFF PASS on the same layouts (29 and 31
checks). Its top layout, spare, congestion and drop map pictures replace those named
above; the partition's are those of release 1.5, whose partition layout it
keeps.
