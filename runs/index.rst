Runs
====

Each row is a run that decided something. Slack is at SS for setup and the
worst corner for hold; "ideal" means before the clock tree. Area is the
standard-cell area without fill. The records beside this page give the
paths, causes and fixes.

=============================  ======  ===============  =========  ====  ==========  =====================  ===  ==========  ========================
run                            commit  stage reached    WNS        TNS   hold        overflow               DRC  cell area   record
=============================  ======  ===============  =========  ====  ==========  =====================  ===  ==========  ========================
partition, first placement     06da90b placement        +299 ps    0     +43 ideal   -                      -    54.3% util  (in the commit message)
partition, clock tree trial    06da90b clock tree       +184 ps    0     +10 ps      -                      -    -           ifu_bank_route.rst
partition, back end            11b60f3 detailed route   +295 ps    0     +3.5 ps     204 tracks, 171 edges  0    887 um2     ifu_bank_route.rst
partition, whole sign-off      86f0bec sign-off         +295 ps    0     +3.5 ps     -                      0    887 um2     ifu_bank_signoff.txt
top, first placement           fe7b354 placement        +82.4 ps   0     +43.5 ideal 75 tracks (trial)      -    4,642 um2   (in the commit message)
top, back end                  792505f detailed route   +12.6 ps   0     +16.4 ps    40 edges, one track    0    6,522 um2   ifu_top_route.rst
top, layout and decks          792505f sign-off groups  +12.6 ps   0     +16.4 ps    -                      0    6,522 um2   ifu_top_signoff.txt
top, whole sign-off           dc3d056 sign-off         +12.6 ps   0     +16.4 ps    -                      0    6,522 um2   ifu_top_signoff.txt
landing checks, clean clone    952ffca CI               -          -     -           -                      -    -           ci_checks.rst
own target scripts             4a22daf placed top       -          -     -           -                      -    -           power_scan_ir.rst
=============================  ======  ===============  =========  ====  ==========  =====================  ===  ==========  ========================

Both whole sign-off runs gave SIGNOFF PASS, and their figures are recorded
in ``signoff.csv``. The top's first whole run failed equivalence and the RTL
match on the partitions' rewired scan inputs, every gate-level run on a
macro model that did not recognise the netlist's ``u_u_bank`` names, and IR
drop on VSS (1.70% against 1.6%) with four rows of VSS pads; the second run,
with those three fixed, passed (IR drop 1.309%).

Pictures: ``ifu_bank_place.png`` and ``ifu_bank_final.png`` (partition,
placed and routed), ``ifu_top_place.png`` and ``ifu_top_final.png`` (top,
placed and routed).
