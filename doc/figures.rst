Release figures
===============

The figures on this page come from the ``make signoff`` run c23 of commit
c957f61. The hold count's figures come from ``make hold-on-setup`` on its
build. Each record names its command and run, and each section names the
records that its figures come from:

==================================  ======================  ===  =======
record                              command                 run  commit
==================================  ======================  ===  =======
``runs/signoff.csv``                ``make signoff``        c23  c957f61
``runs/release_figures.csv``        ``make signoff``        c23  c957f61
``runs/hold_on_setup_figures.csv``  ``make hold-on-setup``  c23  c957f61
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
of the ``make signoff`` run c23.

Sign-off's ``slack`` check times each level in every mode at SS, TT and FF
with its extracted parasitics, and the top with the partition's timing views.
The worst setup and hold slacks are over all modes and corners. The top's
asynchronous inputs and memory test results are bounded by a maximum delay of
1.111 ns instead of a clock.

=========  ========  ===========  ==========  ==========  ==========  =============
level      period    setup slack  hold slack  timed ends  exceptions  excepted ends
=========  ========  ===========  ==========  ==========  ==========  =============
partition  1.111 ns  +283.5 ps    +17.7 ps    12,315      4           0
top        1.111 ns  +32.0 ps     +15.2 ps    74,961      12          66
=========  ========  ===========  ==========  ==========  ==========  =============

Flat timing
-----------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

``make top-flat`` times the top with all eight partitions flat and the port
budgets, between registers and on the port paths, in each mode at SS and FF.
Failing ends in all 24 figures: 0.

=========  ======  ================  ===============  ============  ===========
mode       corner  setup, registers  hold, registers  setup, ports  hold, ports
=========  ======  ================  ===============  ============  ===========
``func``   SS      +69.9 ps          +43.6 ps         +33.3 ps      +56.5 ps
``func``   FF      +236.5 ps         +15.5 ps         +250.4 ps     +13.2 ps
``bist``   SS      +69.9 ps          +43.6 ps         +33.3 ps      +56.5 ps
``bist``   FF      +236.5 ps         +15.5 ps         +250.4 ps     +13.2 ps
``shift``  SS      +4,512.2 ps       +43.6 ps         +487.1 ps     +56.2 ps
``shift``  FF      +4,680.8 ps       +15.5 ps         +807.5 ps     +11.9 ps
=========  ======  ================  ===============  ============  ===========

Clock insertion and slew
------------------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

``make bank-measure`` gives the partition's figures and ``make
top-clock-tree`` the top's, flat over all eight partitions, at SS with the
late derate.

=============================================  =====================
figure                                         measured
=============================================  =====================
partition, clock pin to latest register        198.4 ps
partition, register skew                       31.9 ps
top, ``clk`` to the partition clock pins       304.1 to 309.4 ps
top, ``clk`` to the partitions' registers      471.0 to 509.3 ps
top, ``clk`` to the top's 11,034 registers     343.7 to 558.7 ps
mean arrival, top's registers and partitions'  505.8 ps and 495.2 ps
block, ``clk`` to the latest register          558.7 ps
skew across the partitions' registers          38.4 ps
=============================================  =====================

The worst clock slew is taken over the modes at each corner. In the partition
it is over every pin of the tree; at the top it is given at the clock pins of
registers, latches, gates and macros and over every pin of the tree.

======  ===============  ===============  =========
corner  partition, tree  top, clock pins  top, tree
======  ===============  ===============  =========
SS      66.3 ps          56.7 ps          89.5 ps
TT      45.8 ps          46.3 ps          83.6 ps
FF      36.2 ps          42.6 ps          82.2 ps
======  ===============  ===============  =========

Area, cells and placement
-------------------------

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
and the own checks' record, ``runs/release_figures.csv``, both of the ``make
signoff`` run c23.

Areas, synthesized cells and wire length come from sign-off, placed cells with
spares and their ties from ``make vt-share``. The partition's utilization is
53.23% at placement (``make check-floorplan``) and 54.15% routed (``make
bank-measure``), and the top's aspect ratio is 1.978:1.

===============  ============  ============  ============  ===========  ======  ===============  ===========
level            die           core          cell area     synthesized  placed  spares and ties  wire
===============  ============  ============  ============  ===========  ======  ===============  ===========
partition        9,051.73 um²  8,248.31 um²  1,021.65 um²  4,123        6,242   128              71,015.8 um
top              111,676 um²   108,638 um²   6,840.97 um²  26,124       39,731  768              804,354 um
block as placed                                                         89,667  1,792
===============  ============  ============  ============  ===========  ======  ===============  ===========

``make top-place-report`` counts the nets whose pins lie on both sides of each
cut across the spine, on the placed top:

===============================  =======  =====
cut                              x (um)   nets
===============================  =======  =====
west end of the columns          19.008   385
channel between columns 0 and 1  120.312  1,227
channel between columns 1 and 2  226.584  1,187
channel between columns 2 and 3  332.856  1,069
east end of the columns          434.160  731
===============================  =======  =====

The busiest cut carries 1,227 nets against 1,390 tracks with a quarter kept
(88%) and needs a spine of 41.31 um. The same report gives the worst setup
slack of the paths that the unit placement sets, at SS on placement
parasitics:

=================================  ===========
paths                              setup slack
=================================  ===========
input ports to registers           +608.5 ps
registers to output ports          +526.1 ps
requests to columns 2 and 3        +126.9 ps
chunk reads from column 0          +261.2 ps
chunk reads from column 3          +675.8 ps
slot reads to column 0             +228.8 ps
slot enables to the bus registers  +128.9 ps
=================================  ===========

Global routing
--------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

Gcell edges over the router's adjusted capacity after the full global route
that follows the clock tree, counted once for each routing layer, from each
level's global route log. The tracks are the total of the final congestion
report, which must agree with the router's count of edges.

=========  ==========  ===========
level      edges over  tracks over
=========  ==========  ===========
partition  15          15
top        63          63
=========  ==========  ===========

Scan chains
-----------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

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
lockup latches                   245         1,331
chains failing the shift         0           0
one load at 100 MHz                          1,282 cycles, 12.8 us
===============================  ==========  =====================

Power
-----

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
and the own checks' record, ``runs/release_figures.csv``, both of the ``make
signoff`` run c23.

Sign-off's ``power`` check gives the partition 40.4 mW and the block 350.4 mW
with the macros' estimates included. ``make power-workloads`` gives the
standard cells alone at full load, idle and partial load (two banks busy), on
the routed netlists with the workloads' activity, in mW and as a share of full
load:

======  ==========  =========  ============  ==============
corner  level       full load  idle          partial load
======  ==========  =========  ============  ==============
TT      partitions  16.180     0.114 (0.7%)  4.238 (26.2%)
TT      top         28.113     0.744 (2.6%)  13.854 (49.3%)
TT      block       44.292     0.857 (1.9%)  18.092 (40.8%)
SS      partitions  13.042     0.280 (2.1%)  3.568 (27.4%)
SS      top         22.973     1.058 (4.6%)  11.606 (50.5%)
SS      block       36.015     1.338 (3.7%)  15.174 (42.1%)
======  ==========  =========  ============  ==============

Static IR drop
--------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

Sign-off's ``ir`` check gives the worst rail of each level at full load: the
partition 0.459%, the top 0.808% with the VDD pads at (10.5, 11) um, and
1.267% for both (``make ir-sum``). ``make ir-offsets`` moves the bump array;
with the worst offset the sum is 1.683%.

===================  ======
VDD pad offset (um)  top
===================  ======
(0, 0)               0.819%
(10.5, 11)           0.808%
(17.5, 15)           1.037%
(17.5, 40)           1.224%
(30, 30)             1.054%
===================  ======

Threshold voltage, clock gating and spares
------------------------------------------

The figures in this section come from the own checks' record,
``runs/release_figures.csv``, of the ``make signoff`` run c23.

``make vt-share`` counts SLVT cells with the spares and without them, and
``make gated-flops`` counts flops behind clock gates with and without the
spare flops counted as ungated. The block counts the top's own cells and its
eight partitions.

===============  =====  ===============  ==================  =======  =====================
level            SLVT   SLVT, no spares  flops behind gates  gated    gated, spares ungated
===============  =====  ===============  ==================  =======  =====================
partition        0.00%  0.00%            1,349 of 1,349      100.00%  99.41%
top's own        7.10%  7.24%            9,557 of 9,703      98.50%   98.01%
block as placed  3.14%  3.21%            20,349 of 20,495    99.29%   98.75%
===============  =====  ===============  ==================  =======  =====================

``make spare-check`` gives the clusters, their area as a share of the level's
standard-cell area, and the distance from each register to its nearest
cluster:

=========  ========  =========  =====  =================  ===============
level      clusters  area       share  farthest register  95th percentile
=========  ========  =========  =====  =================  ===============
partition  8         13.53 um²  1.32%  23.41 um           14.83 um
top        48        81.18 um²  1.19%  27.91 um           12.80 um
=========  ========  =========  =====  =================  ===============

Hold buffers on setup paths
---------------------------

The figures in this section come from the hold count's record,
``runs/hold_on_setup_figures.csv``, which ``make hold-on-setup`` wrote on the
build of the run c23 (c957f61).

``make hold-on-setup`` counts the hold buffers on each level's worst setup
paths at SS in ``func``, one for each endpoint. It runs after ``make
signoff``, on its databases, and writes its figures to a record of its own.

=========  ==================  ==================  =======  ==========
level      paths with buffers  slack of the paths  buffers  delay
=========  ==================  ==================  =======  ==========
partition  0 of 100            259.4 to 285.9 ps   0        0.0 ps
top        58 of 100           32.6 to 103.9 ps    202      7,022.7 ps
=========  ==================  ==================  =======  ==========

Testbench
---------

The figures in this section come from sign-off's record, ``runs/signoff.csv``,
of the ``make signoff`` run c23.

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
