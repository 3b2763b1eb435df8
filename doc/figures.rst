Release figures
===============

The figures on this page come from the ``make signoff`` run c30 of commit
59d436a. The hold count's figures come from ``make hold-on-setup`` on its
build. Each record names its command and run, and each section names the
records that its figures come from:

==================================  ======================  ===  =======
record                              command                 run  commit
==================================  ======================  ===  =======
``runs/signoff.csv``                ``make signoff``        c30  59d436a
``runs/release_figures.csv``        ``make signoff``        c30  59d436a
``runs/hold_on_setup_figures.csv``  ``make hold-on-setup``  c30  59d436a
==================================  ======================  ===  =======

The page is generated: ``scripts/figures_page.py`` writes it from sign-off's
record of the run, ``runs/signoff.csv``, from ``runs/release_figures.csv``,
which ``scripts/release_figures.py`` collects from the reports of the
project's own checks in the same build and checks against sign-off's reports,
and from ``runs/hold_on_setup_figures.csv``, which the same script collects at
the end of ``make hold-on-setup``. Do not edit it by hand. After a release's
``make signoff``, run ``make hold-on-setup`` and then ``make figures-page``,
each with the run's name and commit, and commit the page with the three
records. The other pages cite this one for the figures that each release
changes.

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), and
the timing figures include the 5% derates.

Timing by level
---------------

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
of the ``make signoff`` run c30.

Sign-off's ``slack`` check times each level in every mode at SS, TT and FF
with its extracted parasitics, and the top with the partition's timing views.
The worst setup and hold slacks are over all modes and corners. The top's
asynchronous inputs and memory test results are bounded by a maximum delay of
1.111 ns instead of a clock.

=========  ========  ===========  ==========  ==========  ==========  =============
level      period    setup slack  hold slack  timed ends  exceptions  excepted ends
=========  ========  ===========  ==========  ==========  ==========  =============
partition  1.111 ns  +283.5 ps    +17.7 ps    12,315      4           0
top        1.111 ns  +50.7 ps     +10.7 ps    74,955      12          66
=========  ========  ===========  ==========  ==========  ==========  =============

Flat timing
-----------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

``make top-flat`` times the top with all eight partitions flat and the port
budgets, between registers and on the port paths, in each mode at SS and FF.
Failing ends in all 24 figures: 0.

=========  ======  ================  ===============  ============  ===========
mode       corner  setup, registers  hold, registers  setup, ports  hold, ports
=========  ======  ================  ===============  ============  ===========
``func``   SS      +41.5 ps          +51.3 ps         +50.0 ps      +47.8 ps
``func``   FF      +244.6 ps         +16.8 ps         +158.0 ps     +7.2 ps
``bist``   SS      +41.5 ps          +51.3 ps         +50.0 ps      +47.8 ps
``bist``   FF      +244.6 ps         +16.8 ps         +158.0 ps     +7.2 ps
``shift``  SS      +4,488.8 ps       +51.3 ps         +479.0 ps     +45.2 ps
``shift``  FF      +4,688.8 ps       +16.8 ps         +812.0 ps     +4.3 ps
=========  ======  ================  ===============  ============  ===========

Clock insertion and slew
------------------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

``make bank-measure`` gives the partition's figures and ``make
top-clock-tree`` the top's, flat over all eight partitions, at SS with the
late derate.

=============================================  =====================
figure                                         measured
=============================================  =====================
partition, clock pin to latest register        198.4 ps
partition, register skew                       31.9 ps
top, ``clk`` to the partition clock pins       303.6 to 308.9 ps
top, ``clk`` to the partitions' registers      470.7 to 508.9 ps
top, ``clk`` to the top's 11,032 registers     341.4 to 542.3 ps
mean arrival, top's registers and partitions'  503.0 ps and 494.8 ps
block, ``clk`` to the latest register          542.3 ps
skew across the partitions' registers          38.2 ps
=============================================  =====================

The worst clock slew is taken over the modes at each corner. In the partition
it is over every pin of the tree; at the top it is given at the clock pins of
registers, latches, gates and macros and over every pin of the tree.

======  ===============  ===============  =========
corner  partition, tree  top, clock pins  top, tree
======  ===============  ===============  =========
SS      66.3 ps          60.5 ps          76.5 ps
TT      45.8 ps          53.0 ps          66.5 ps
FF      36.2 ps          51.1 ps          62.0 ps
======  ===============  ===============  =========

Area, cells and placement
-------------------------

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
and the own checks' record, ``runs/release_figures.csv``, both of the ``make
signoff`` run c30.

Areas, synthesized cells and wire length come from sign-off, placed cells with
spares and their ties from ``make vt-share``. The partition's utilization is
53.23% at placement (``make check-floorplan``) and 54.15% routed (``make
bank-measure``), and the top's aspect ratio is 1.978:1.

===============  ============  ============  ============  ===========  ======  ===============  ===========
level            die           core          cell area     synthesized  placed  spares and ties  wire
===============  ============  ============  ============  ===========  ======  ===============  ===========
partition        9,051.73 um²  8,248.31 um²  1,021.65 um²  4,123        6,242   128              71,015.8 um
top              111,676 um²   108,638 um²   6,828.65 um²  26,182       39,711  768              810,344 um
block as placed                                                         89,647  1,792
===============  ============  ============  ============  ===========  ======  ===============  ===========

``make top-place-report`` counts the nets whose pins lie on both sides of each
cut across the spine, on the placed top:

===============================  =======  =====
cut                              x (um)   nets
===============================  =======  =====
west end of the columns          19.008   395
channel between columns 0 and 1  120.312  1,229
channel between columns 1 and 2  226.584  1,189
channel between columns 2 and 3  332.856  1,091
east end of the columns          434.160  732
===============================  =======  =====

The busiest cut carries 1,229 nets against 1,390 tracks with a quarter kept
(88%) and needs a spine of 41.38 um. The same report gives the worst setup
slack of the paths that the unit placement sets, at SS on placement
parasitics:

=================================  ===========
paths                              setup slack
=================================  ===========
input ports to registers           +611.2 ps
registers to output ports          +448.4 ps
requests to columns 2 and 3        +184.1 ps
chunk reads from column 0          +256.0 ps
chunk reads from column 3          +676.6 ps
slot reads to column 0             +207.3 ps
slot enables to the bus registers  +106.7 ps
=================================  ===========

Global routing
--------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

Gcell edges over the router's adjusted capacity after the full global route
that follows the clock tree, counted once for each routing layer, from each
level's global route log. The tracks are the total of the final congestion
report, which must agree with the router's count of edges.

=========  ==========  ===========
level      edges over  tracks over
=========  ==========  ===========
partition  15          15
top        59          59
=========  ==========  ===========

Scan chains
-----------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

The chain lengths come from the shift simulation of ``make scan-shift`` on the
routed netlists, the level's own flops and the lockup latches from the
floorplan check on the placed layouts. A top chain holds its own flops and two
partition chains.

===============================  ==========  =====================
figure                           partition   top
===============================  ==========  =====================
chains                           4           16
flops in each chain              337 to 338  1,280 to 1,282
level's own flops in each chain  337 to 338  606 to 607
lockup latches                   245         1,329
chains failing the shift         0           0
one load at 100 MHz                          1,282 cycles, 12.8 us
===============================  ==========  =====================

Power
-----

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
and the own checks' record, ``runs/release_figures.csv``, both of the ``make
signoff`` run c30.

Sign-off's ``power`` check gives the partition 40.4 mW and the block 350.1 mW
with the macros' estimates included. ``make power-workloads`` gives the
standard cells alone at full load, idle and partial load (two banks busy), on
the routed netlists with the workloads' activity, in mW and as a share of full
load:

======  ==========  =========  ============  ==============
corner  level       full load  idle          partial load
======  ==========  =========  ============  ==============
TT      partitions  16.179     0.114 (0.7%)  4.238 (26.2%)
TT      top         27.730     0.763 (2.8%)  13.265 (47.8%)
TT      block       43.910     0.876 (2.0%)  17.503 (39.9%)
SS      partitions  13.042     0.280 (2.1%)  3.568 (27.4%)
SS      top         22.617     1.050 (4.6%)  11.091 (49.0%)
SS      block       35.659     1.330 (3.7%)  14.659 (41.1%)
======  ==========  =========  ============  ==============

Static IR drop
--------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

Sign-off's ``ir`` check gives the worst rail of each level at full load: the
partition 0.459%, the top 0.774% with the VDD pads at (10.5, 11) um, and
1.233% for both (``make ir-sum``). ``make ir-offsets`` moves the bump array;
with the worst offset the sum is 1.667%.

===================  ======
VDD pad offset (um)  top
===================  ======
(0, 0)               0.811%
(10.5, 11)           0.774%
(17.5, 15)           1.012%
(17.5, 40)           1.208%
(30, 30)             1.043%
===================  ======

Threshold voltage, clock gating and spares
------------------------------------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c30.

``make vt-share`` counts SLVT cells with the spares and without them, and
``make gated-flops`` counts flops behind clock gates with and without the
spare flops counted as ungated. The block counts the top's own cells and its
eight partitions.

===============  =====  ===============  ==================  =======  =====================
level            SLVT   SLVT, no spares  flops behind gates  gated    gated, spares ungated
===============  =====  ===============  ==================  =======  =====================
partition        0.00%  0.00%            1,349 of 1,349      100.00%  99.41%
top's own        6.41%  6.54%            9,557 of 9,703      98.50%   98.01%
block as placed  2.84%  2.90%            20,349 of 20,495    99.29%   98.75%
===============  =====  ===============  ==================  =======  =====================

``make spare-check`` gives the clusters, their area as a share of the level's
standard-cell area, and the distance from each register to its nearest
cluster:

=========  ========  =========  =====  =================  ===============
level      clusters  area       share  farthest register  95th percentile
=========  ========  =========  =====  =================  ===============
partition  8         13.53 um²  1.32%  23.41 um           14.83 um
top        48        81.18 um²  1.19%  20.02 um           13.07 um
=========  ========  =========  =====  =================  ===============

Hold buffers on setup paths
---------------------------

The figures in this section come from the hold count's record,
``runs/hold_on_setup_figures.csv``, which ``make hold-on-setup`` wrote on the
build of the run c30 (59d436a).

``make hold-on-setup`` counts the hold buffers on each level's worst setup
paths at SS in ``func``, one for each endpoint. It runs after ``make
signoff``, on its databases, and writes its figures to a record of its own.

=========  ==================  ==================  =======  ==========
level      paths with buffers  slack of the paths  buffers  delay
=========  ==================  ==================  =======  ==========
partition  0 of 100            259.4 to 285.9 ps   0        0.0 ps
top        41 of 100           43.4 to 101.5 ps    57       2,085.8 ps
=========  ==================  ==================  =======  ==========

Testbench
---------

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
of the ``make signoff`` run c30.

Sign-off records these figures of the testbench runs in the function sign-off
of each level, under the names given.

========================================  =========  =====
figure                                    partition  top
========================================  =========  =====
``bench_cycles``                          7,292      7,292
``bench_first_window_latency_cycles``     12         12
``bench_window_rate_per_kcycle``          1,000      1,000
``bench_partial_window_rate_per_kcycle``  500        500
``bench_workload_start_ns``               2,935      2,935
``bench_workload_end_ns``                 7,383      7,383
``bench_idle_start_ns``                   1,666      1,666
``bench_idle_end_ns``                     8,338      8,338
``bench_partial_start_ns``                892        892
``bench_partial_end_ns``                  9,788      9,788
========================================  =========  =====
