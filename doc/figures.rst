Release figures
===============

Every figure on this page comes from one run of ``make signoff``:

======  ============================
run     c18, make signoff of 37e3ebc
commit  37e3ebc
======  ============================

The page is generated: ``scripts/figures_page.py`` writes it from sign-off's
record of the run, ``runs/signoff.csv``, and from
``runs/release_figures.csv``, which ``scripts/release_figures.py`` collects
from the reports of the project's own checks in the same build and checks
against sign-off's reports. Do not edit it by hand. After a release's ``make
signoff``, run ``make figures-page`` with the run's name and commit, and
commit the page with both records. The other pages cite this one for the
figures that each release changes.

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), and
the timing figures include the 5% derates.

Timing by level
---------------

Sign-off's ``slack`` check times each level in every mode at SS, TT and FF
with its extracted parasitics, and the top with the partition's timing views.
The worst setup and hold slacks are over all modes and corners. The top's
asynchronous inputs and memory test results are bounded by a maximum delay of
1.111 ns instead of a clock.

=========  ========  ===========  ==========  ==========  ==========  =============
level      period    setup slack  hold slack  timed ends  exceptions  excepted ends
=========  ========  ===========  ==========  ==========  ==========  =============
partition  1.111 ns  +273.6 ps    +14.8 ps    12,315      4           0
top        1.111 ns  +47.3 ps     +17.3 ps    75,078      12          66
=========  ========  ===========  ==========  ==========  ==========  =============

Flat timing
-----------

``make top-flat`` times the top with all eight partitions flat and the port
budgets, between registers and on the port paths, in each mode at SS and FF.
Failing ends in all 24 figures: 0.

=========  ======  ================  ===============  ============  ===========
mode       corner  setup, registers  hold, registers  setup, ports  hold, ports
=========  ======  ================  ===============  ============  ===========
``func``   SS      +50.9 ps          +51.4 ps         +54.4 ps      +29.6 ps
``func``   FF      +284.1 ps         +18.9 ps         +262.0 ps     +15.9 ps
``bist``   SS      +50.9 ps          +51.4 ps         +54.4 ps      +29.6 ps
``bist``   FF      +284.1 ps         +18.9 ps         +262.0 ps     +15.9 ps
``shift``  SS      +4,548.5 ps       +51.4 ps         +624.2 ps     +30.1 ps
``shift``  FF      +4,726.6 ps       +18.9 ps         +876.1 ps     +14.5 ps
=========  ======  ================  ===============  ============  ===========

Clock insertion and slew
------------------------

``make bank-measure`` gives the partition's figures and ``make
top-clock-tree`` the top's, flat over all eight partitions, at SS with the
late derate.

=============================================  =====================
figure                                         measured
=============================================  =====================
partition, clock pin to latest register        199.0 ps
partition, register skew                       32.2 ps
top, ``clk`` to the partition clock pins       382.7 to 385.8 ps
top, ``clk`` to the partitions' registers      544.5 to 579.7 ps
top, ``clk`` to the top's 11,073 registers     526.4 to 589.5 ps
mean arrival, top's registers and partitions'  556.6 ps and 566.4 ps
block, ``clk`` to the latest register          589.5 ps
skew across the partitions' registers          35.2 ps
=============================================  =====================

The worst clock slew is taken over the modes at each corner. In the partition
it is over every pin of the tree; at the top it is given at the clock pins of
registers, latches, gates and macros and over every pin of the tree.

======  ===============  ===============  =========
corner  partition, tree  top, clock pins  top, tree
======  ===============  ===============  =========
SS      66.1 ps          59.7 ps          73.4 ps
TT      45.7 ps          49.7 ps          56.8 ps
FF      36.2 ps          46.6 ps          55.9 ps
======  ===============  ===============  =========

Area, cells and placement
-------------------------

Areas, synthesized cells and wire length come from sign-off, placed cells with
spares and their ties from ``make vt-share``. The partition's utilization is
53.24% at placement (``make check-floorplan``) and 54.16% routed (``make
bank-measure``), and the top's aspect ratio is 1.900:1.

===============  ============  ============  ============  ===========  ======  ===============  ===========
level            die           core          cell area     synthesized  placed  spares and ties  wire
===============  ============  ============  ============  ===========  ======  ===============  ===========
partition        9,051.73 um²  8,248.31 um²  1,022.23 um²  4,123        6,261   128              70,313.4 um
top              116,244 um²   113,164 um²   7,024.05 um²  25,053       40,755  768              958,330 um
block as placed                                                         90,843  1,792
===============  ============  ============  ============  ===========  ======  ===============  ===========

``make top-place-report`` counts the nets whose pins lie on both sides of each
cut across the spine, on the placed top:

===============================  =======  =====
cut                              x (um)   nets
===============================  =======  =====
west end of the columns          19.008   160
channel between columns 0 and 1  120.312  1,383
channel between columns 1 and 2  226.584  1,337
channel between columns 2 and 3  332.856  1,577
east end of the columns          434.160  714
===============================  =======  =====

The busiest cut carries 1,577 nets against 1,675 tracks with a quarter kept
(94%) and needs a spine of 47.79 um. The same report gives the worst setup
slack of the paths that the unit placement sets, at SS on placement
parasitics:

===========================  ===========
paths                        setup slack
===========================  ===========
input ports to registers     +825.4 ps
registers to output ports    +587.3 ps
requests to columns 2 and 3  +202.2 ps
chunk reads from column 0    +159.5 ps
chunk reads from column 3    +493.0 ps
slot reads to column 0       +291.4 ps
===========================  ===========

Global routing
--------------

Gcell edges over the router's adjusted capacity after the full global route
that follows the clock tree, counted once for each routing layer, from each
level's global route log. The tracks are the total of the final congestion
report, which must agree with the router's count of edges.

=========  ==========  ===========
level      edges over  tracks over
=========  ==========  ===========
partition  0           0
top        51          52
=========  ==========  ===========

Scan chains
-----------

The chain lengths come from the shift simulation of ``make scan-shift`` on the
routed netlists, the level's own flops and the lockup latches from the
floorplan check on the placed layouts. A top chain holds its own flops and two
partition chains.

===============================  ==========  =====================
figure                           partition   top
===============================  ==========  =====================
chains                           4           16
flops in each chain              337 to 338  821 to 2,177
level's own flops in each chain  337 to 338  147 to 1,502
lockup latches                   245         1,370
chains failing the shift         0           0
one load at 100 MHz                          2,177 cycles, 21.8 us
===============================  ==========  =====================

Power
-----

Sign-off's ``power`` check gives the partition 30.7 mW and the block 268.2 mW
with the macros' estimates included. ``make power-workloads`` gives the
standard cells alone at full load, idle and partial load (two banks busy), on
the routed netlists with the workloads' activity, in mW and as a share of full
load:

======  ==========  =========  ============  ==============
corner  level       full load  idle          partial load
======  ==========  =========  ============  ==============
TT      partitions  16.289     0.113 (0.7%)  4.248 (26.1%)
TT      top         28.327     0.709 (2.5%)  14.018 (49.5%)
TT      block       44.616     0.823 (1.8%)  18.266 (40.9%)
SS      partitions  13.132     0.280 (2.1%)  3.577 (27.2%)
SS      top         23.297     1.113 (4.8%)  11.894 (51.1%)
SS      block       36.429     1.393 (3.8%)  15.471 (42.5%)
======  ==========  =========  ============  ==============

Static IR drop
--------------

Sign-off's ``ir`` check gives the worst rail of each level at full load: the
partition 0.712%, the top 0.942% with the VDD pads at (10.5, 11) um, and
1.654% for both (``make ir-sum``). ``make ir-offsets`` moves the bump array;
with the worst offset the sum is 2.064%.

===================  ======
VDD pad offset (um)  top
===================  ======
(0, 0)               1.281%
(10.5, 11)           0.942%
(17.5, 15)           1.261%
(17.5, 40)           1.352%
(30, 30)             1.163%
===================  ======

Threshold voltage, clock gating and spares
------------------------------------------

``make vt-share`` counts SLVT cells with the spares and without them, and
``make gated-flops`` counts flops behind clock gates with and without the
spare flops counted as ungated. The block counts the top's own cells and its
eight partitions.

===============  =====  ===============  ==================  =======  =====================
level            SLVT   SLVT, no spares  flops behind gates  gated    gated, spares ungated
===============  =====  ===============  ==================  =======  =====================
partition        0.00%  0.00%            1,349 of 1,349      100.00%  99.41%
top's own        8.93%  9.11%            9,557 of 9,703      98.50%   98.01%
block as placed  4.01%  4.09%            20,349 of 20,495    99.29%   98.75%
===============  =====  ===============  ==================  =======  =====================

``make spare-check`` gives the clusters, their area as a share of the level's
standard-cell area, and the distance from each register to its nearest
cluster:

=========  ========  =========  =====  =================  ===============
level      clusters  area       share  farthest register  95th percentile
=========  ========  =========  =====  =================  ===============
partition  8         13.53 um²  1.32%  23.25 um           14.87 um
top        48        81.18 um²  1.16%  31.42 um           14.78 um
=========  ========  =========  =====  =================  ===============

Hold buffers on setup paths
---------------------------

``make hold-on-setup`` counts the hold buffers on each level's worst setup
paths at SS in ``func``, one for each endpoint. It runs after ``make
signoff``, on its databases.

=========  ==================  ==================  =======  ==========
level      paths with buffers  slack of the paths  buffers  delay
=========  ==================  ==================  =======  ==========
partition  1 of 100            262.8 to 285.0 ps   1        30.2 ps
top        69 of 100           50.9 to 135.7 ps    196      7,225.1 ps
=========  ==================  ==================  =======  ==========

Testbench
---------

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
