Verification
============

The testbench ``ifu_tb`` checks ``ifu_top`` at its ports against a reference
model written from the interface specification alone. The model keeps an
image of the cache, is fed from the ports in their order of acceptance, and
gives the windows that decode must see for each accepted block. Rows that
have not been filled since the start of a run, a memory test or a reset in
mid-traffic are unknown to it, and a window that reads one fails the run. The
bench is described in ``tb/README.rst``, and the ordering models in
``model/README.rst``.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. You run all twelve with
``make bench``, which is the function sign-off of the top.

=====================  =====================================================================
run                    what it covers
=====================  =====================================================================
``+test=workload``     64-byte blocks at odd and even offsets at full rate, with fills,
                       at 1,000 windows per 1,000 cycles
``+test=latency``      first fetch after reset, lone chunks to idle banks, blocks of 1 to 5
                       chunks at every offset, each with exactly 12 cycles to its first
                       window
``+test=random``       bank collisions, fills to the rows being read, decode stalls of 1, 2
                       and 10 cycles followed by 500 windows in 500 cycles
``+test=offsets``      every chunk offset with lengths 1 to 128, every byte offset
``+test=fill_order``   reads one edge before, at and after a fill, blocks held behind beats,
                       fills at all 24 positions of a bank's request queue over 40 wraps
``+test=reset``        resets from power-up, idle, in mid-traffic and with queued requests,
                       and the edges at which the macro clocks stop after a quiet reset
``+test=axi``          every register, SLVERR, strobes, held responses, exact counters
``+test=bist``         memory tests from both sources in mid-traffic, beats during a test, a
                       reset in mid-test, exact macro accesses and clock edges of a test
``+test=bist_fault``   stuck-at faults in four macro kinds, fail bits of exactly that macro
``+test=parity``       data and tag parity errors, ``ERRORS`` and ``ERR_INFO``
``+test=idle``         6,000 cycles with no macro enabled or clocked, exact clock edges of a
                       lone beat and a lone chunk at every bank
``+test=partial``      one block every two cycles on banks 2 and 3, at 500 windows per
                       1,000 cycles
=====================  =====================================================================

Every run also checks the reset values, the link reset and its 8 initial
credits, the decode and AXI handshakes, the quiet ports during a memory test,
and, at every quiet point, that each macro was enabled exactly as often as the
traffic needs. The chunks accepted for one bank and not yet read must never
number more than the bank's 24 request credits and the block in the input
register. No run comes near that bound, because a bank reads in every cycle
without a fill and each fill to a bank also holds back one of its requests,
so the request queue is never full and the credits never run out
(``tb/README.rst`` lists this under its limits).

=================================  ===========  ==========================================
figure                             result       run
=================================  ===========  ==========================================
twelve runs on the RTL             all pass     function sign-off of the top, ``--only
                                                lock,design,bench,coverage,mutants``, in
                                                ``build/h_tb24/top``
time of the twelve runs            6.9 s        same (limit 40 s)
window rate, ``workload``          1,000        same
first window latency               12 cycles    same (target at most 16)
window rate, ``partial``           500          same
most chunks outstanding in a bank  5            same, in several runs (bound 25)
=================================  ===========  ==========================================

Ordering models
---------------

Two Murphi models check that a read returns every beat accepted at an earlier
edge than its block and none accepted at the same edge or later. The message
model takes each step of the block as one atomic rule, and the pipeline model
takes one clock edge as one rule with every register of the path. You run
both with ``make model``.

==========  ==========  ===========  =====  ==========
model       states      rules fired  time   result
==========  ==========  ===========  =====  ==========
order       46,356,828  179,841,544  159 s  no error
pipeline     6,802,112   48,266,924   86 s  no error
==========  ==========  ===========  =====  ==========

Each data check was seen to fail on a copy of a model with one rule broken.
The models use two banks of one row, a bank fill queue of one entry instead of
two, and no memory test, reset or link reset.

Assertions in the RTL
---------------------

The RTL holds 51 named assertions in twelve files, and several stand once for
each bank. They check credits and counts against their limits, the order rule
between blocks and beats (``no_dispatch_behind_fill``,
``no_forward_behind_block``), slot reads of written slots only, that no bank
drives the return bus without a read (``bus_without_read``), that every macro
enable has an access, the one-cycle strobes of control and status, and the
settle and unsettle cycles around a memory test (``start_after_settle``,
``select_falls_after_done``). Each is armed once reset has been high for four
cycles in a row, because a netlist starts from random states, where a
one-cycle reset pulse had armed them too early. They run in every bench and
gate-level run.

Four-state and gate-level runs
------------------------------

The simulator runs in four states, where Verilator runs in two. The
four-state check (``tools/xcheck.sh``) runs ``+test=xcheck``, which fails on
any unknown control output or on unknown data under a valid once reset has
acted. It passes in 253 cycles with 40 blocks checked (``build/xcheck``). On a
copy of the sources without the reset of the fill unit's credit count it
failed from cycle 25.

Sign-off's gate-level group runs the twelve bench runs with the partition's
synthesized or routed netlist in place of its RTL, each from four start states
(three random seeds and all ones).

=============================  ===================  ===================================================
run                            result               note
=============================  ===================  ===================================================
``build/so_bank_full``         0 of 24              every run stopped at ``owed_range``, armed too early
``build/so_bank_gs``           24 of 24             with the assertions armed after four reset cycles
``build/h_mut/bgs``            24 of 24             with the bench of the macro access counts
``build/h_tb24/bank_gates``    24 of 24             depth 24, with the bench of the macro clock counts
=============================  ===================  ===================================================

The top's own netlist runs only in the scan shift and power harnesses, on its
placed netlist.

Equivalence
-----------

The partition's full sign-off run (``build/so_bank_full``) proves the routed
netlist equal to the synthesized one and the synthesized netlist equal to the
RTL, for every output, register, clock, reset and macro input, with
``tst_scan_en`` at 0 and the scan outputs left out. The landing checks prove
the placed partition in the same two steps, in about a second each. The top
has not been checked for equivalence.

Coverage and mutants
--------------------

================================  =====================  =====================  =====================
figure                            top                    partition              bar
================================  =====================  =====================  =====================
lines                             951 of 953, 99.8%      226 of 226, 100%       90%
branches                          433 of 435, 99.5%      105 of 106, 99.1%      90%
mutants caught, all               29 of 30, 96.7%        29 of 30, 96.7%        85%
mutants caught, control           19 of 20, 95.0%        19 of 20, 95.0%        70%
================================  =====================  =====================  =====================

All figures come from the function sign-off at request queue depth 24,
``--only lock,design,bench,coverage,mutants``, in ``build/h_tb24/top`` and
``build/h_tb24/bank``. The draws are the same as at depth 16. What is not
covered is the default branch of the memory test sequencer's state decode,
which no state reaches, and the test clock select of the clock mux, because
the bench holds ``tst_mode`` at 0.

The clock edge counts of the macro models caught four survivors of the depth
16 runs. The partition gate's enable inverted in the two cycles after reset
delays the edge at which the unit reset registers clear, which
``+test=reset`` now sees as macro clocks that stop two edges late. The slice's
clock enable stuck at 1 (two mutants) clocks the register files in idle
cycles and during a memory test, and the memory test's register file write
stuck at 1 writes them 1,280 times in a test instead of 160, which
``+test=idle``, ``+test=bist`` and ``+test=bist_fault`` see.

================  =========================================================  =====================================
level, number     mutant                                                     why no run can catch it
================  =========================================================  =====================================
top, 27           the memory test unit's clock enable with the reset term    an idle unit keeps its done flag and
                  inverted (bank 7)                                          fail bits, which the top ignores
                                                                             until the next start clears them
top, 97           the return buffer credit at a count of eight, stuck at 1   no reachable count gives another
                                                                             credit
partition, 0      the fill queue's reset as the condition of ``fill_free``   differs only in the partition's
                                                                             first reset cycle, inside the top's
                                                                             own reset
partition, 91     the reset value of the slice's BIST select                 differs only while neither the test
                                                                             nor the slots use the register files
================  =========================================================  =====================================

``tb/README.rst`` gives each reason in full. They are listed as weaknesses of
the bench.

Project scripts
---------------

These scripts in ``scripts/`` measure targets that sign-off does not judge.

================================  ===============================  ==================  ==========================  ==============================
script                            measures                         limit               last figure                 run
================================  ===============================  ==================  ==========================  ==============================
``clock_insertion.tcl``           latest clock arrival at a        250 ps              201.5 ps, skew 41.2 ps      ``make bank-measure``
                                  register at SS, with derate
``clock_slew.tcl``                clock slew at every tree pin,    Liberty, SDC, and   69.1 ps SS, 50.0 ps TT,     ``make bank-measure``
                                  every corner and mode            60 ps at TT pins    42.0 ps FF
``utilization.tcl``               cells, taps and macros over      54%, within 1       54.84%                      ``make bank-measure``
                                  the core                         point
``vt_share.tcl``                  share of SLVT cells              32%                 0.0% of 5,407 cells         ``make bank-measure``
``gated_flops.tcl``               flops behind a clock gate        at least 92%        100.0% partition, 98.5%     ``make bank-measure``, and
                                                                                       top                         the top's final database
``check_floorplan.tcl``           die, utilization, keepouts,      each level's        15 of 15 partition items,   ``make check-floorplan``
                                  pin edges, macro orientation,    targets             19 of 19 top items
                                  scan chains of a placed level
``top_clock_tree.tcl``            flat insertion to every          595 ps, 100 ps      534.3 ps, 44.3 ps           ``make top-clock-tree``
                                  register, skew across
                                  partitions
``top_clock_slew.tcl``            flat clock slew, every corner    Liberty, SDC, and   54.0 ps at TT pins,         ``make top-clock-tree``
                                  and mode                         60 ps at TT pins    6 of 6 pass
``top_flat_timing.tcl``           flat setup and hold between      0 ps                +103.2 ps SS, +17.0 ps FF,  ``make top-flat``
                                  registers                                            6 of 6 pass
``power_workloads.sh``            idle and partial power as        15% and 45%         0.9% and 33.4% at TT,       ``make power-workloads``
                                  shares of full load                                  placed top
``scan_shift.sh``                 chain trace and shift through    every bit           1,193 and 19,239 bits       ``make scan-shift``
                                  every chain                                          pass, placed top
``ir_sum.tcl``                    static IR drop of both levels    2.4%                fails, no top report        ``make ir-sum``
``ci.sh``                         the landing checks               every step          6 of 7 steps, mutants at    ``make ci``
                                                                                       80%
================================  ===============================  ==================  ==========================  ==============================

The ``.tcl`` and ``.sv`` files beside ``power_workloads.sh`` and
``scan_shift.sh``, and the flat loader ``top_flat_load.tcl``, serve the
scripts above. The run records show the floorplan, four-state, equivalence, power,
scan shift and IR-sum checks failing once on a damaged input.

Not run or weak
---------------

- Both levels pass whole sign-off runs (``build/signoff/ifu_bank``,
  ``build/signoff/ifu_top``), but not yet one ``make signoff`` from a clean
  checkout.
- The top's first whole run failed equivalence on the partitions' rewired
  scan inputs, gate-level runs on the netlist's prefixed partition names and
  IR drop on VSS; the run record gives the fixes.
- The partition's global route overflows at the mouths of the register file
  gaps, which detailed routing clears. It stays a listed miss.
- Timing and power through the SRAMs rest on their typical-only views, and
  activity comes from runs without cell delays, so glitch power is missing.
- Faults are injected on macro read data only, the counters' wrap is not
  reached, and a start from both memory test sources at once cannot be told
  from a start on the test port alone.
- No run fills a bank's request queue or uses up its 24 request credits, so
  a full queue, a 25th request that waits and a reset with a full queue stay
  unchecked. The port traffic cannot reach them.
- The ordering models leave out the row address, sequence tags, the memory
  test, reset and fairness.
- Port paths in the flat top read -2.6 ps of setup at SS, because the flat
  mean clock arrival takes in the partitions' registers, 22 ps later than the
  top's own. Sign-off times the port budgets at the top level only, where
  they pass.
- The gate-level runs are not a landing step.
- DRC of the partition ran on 36 of its 100 windows.
