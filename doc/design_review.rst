Design review
=============

The plan was reviewed twice by working concrete cases through it, and every
fault found was shown with its failing case. Rows R1 to R10 come from the
review of the architecture, and rows C1 to C5 from the review of the plan that
followed. Rows H1 to H5 come from a reading of release 1.0 and of its clean
``make signoff`` run, and were fixed in release 1.1. Rows I1 to I4 come from
a reading of release 1.1, and were fixed in release 1.2, whose ``make
signoff`` run is named "the release 1.2 run" below. Rows J1 to J4 come from
a reading of release 1.2 and were taken up in release 1.3, whose ``make
signoff`` run is "the release 1.3 run"; J2 stays open. Rows K1 to K4 come
from a reading of release 1.3 and were taken up in release 1.4, whose
``make signoff`` run is "the release 1.4 run"; the overflow in K1 stays
open. Rows L1 and L5 to L7 come from a reading of release 1.4 and were
taken up in release 1.5, whose ``make signoff`` run is "the release 1.5
run". Every other fault was fixed,
and the last column names the testbench run (``+test=NAME``), assertion,
model, script or run that covers the fix and its result.

All twelve testbench runs pass in the function sign-off of the top
(``signoff run signoff/ifu_top.toml --only lock,design,bench,coverage``, run
``build/h_mut/cov``). The verification page lists the runs, the assertions and
the project's own scripts with their figures.

Severity is high where the fault loses or corrupts data, deadlocks, or misses
a target in normal operation, and medium where it is limited to a mode change,
a test mode or simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sustained stream, then ``dec_ready`` low for one cycle. About six
       windows are between the pointer's issue and the output, and a
       two-entry output buffer holds two, so windows are lost, or with a
       credit the rate falls to about 300 per 1000 cycles.
     - high
     - An 8-entry return buffer at the east end. The pointer issues only
       against free entries, which covers the 7-cycle loop.
     - ``+test=random`` stalls decode for 1, 2 and 10 cycles in a full-rate
       stream and requires 500 windows in the next 500 cycles, and
       ``+test=workload`` measures 1,000 windows per 1,000 cycles. Both pass.
   * - R2
     - At about x = 340 um the spine carried both buses west to a middle
       stage and back east, with fill and requests, about 1,440 nets against
       about 1,400 usable tracks in a 30 um spine.
     - high
     - Each bus is one eastward OR chain with one register at the east end.
       The spine height is set from a per-column net count.
     - Spine height from the net counts measured at placement (Floorplan
       and budgets, section Spine height). The top's global route ends with
       gcell edges over the adjusted capacity, all with free tracks (Release
       figures, section Global routing), and detailed routing has no
       violation. Passed, with that margin listed.
   * - R3
     - The clock's path from the southwest corner to the northeast partition
       pin is about 534 um and takes about 330 ps at SS with RVT buffers.
       250 ps at the top was below that floor, and 330 + 300 ps with the 5%
       derate exceeds the 595 ps cap.
     - high
     - At most 300 ps at the top with LVT or SLVT trunk buffers on M6 and
       M7, at most 250 ps in the partition, and (top + partition) x 1.05
       under 595 ps.
     - ``scripts/clock_insertion.tcl`` on the partition (within 250 ps) and
       ``scripts/top_clock_tree.tcl`` on the routed top (within 595 ps, skew
       across partitions within 100 ps), with the figures in Release
       figures, section Clock insertion and slew. Passed. The top's share is
       over its 315 ps plan.
   * - R4
     - The top's own flops had no gates, so only about 67% of all flops were
       gated, against 92%, and the top clocked in every idle cycle.
     - high
     - Unit gates on the splitter, window queue, east-end stages, return
       buffer and fill receive, and register gates on wide stages and buffer
       entries.
     - ``scripts/gated_flops.tcl`` on the routed databases: 100% of the
       partition's flops and 98.5% of the top's, 99.3% of the block, in the
       release 1.3 run. Passed. Idle power of the routed block from
       ``make power-workloads`` is 1.8% of full load at typical in the same
       run.
   * - R5
     - A loop in one line reads bank 2 every cycle while a fill beat waits,
       so the fill starves after its credit was returned and a later read of
       its row returns old data. With a full fill queue a fill could also
       overtake an older read of the line it evicts.
     - high
     - Reads and fills take effect in bank arrival order. A fill is stamped
       with the request queue's write count and issues after every older
       read and before younger ones, so its wait is bounded by the queue
       depth.
     - ``+test=fill_order``, and the fill stamp in both ordering models.
       Passed.
   * - R6
     - The control registers ran on ``axi_clk``. A window counter read 500
       after 1000 windows, a one-cycle parity error between AXI edges was
       missed, and a BIST start lasted two core cycles. A ``clk_axi_en``
       register reset to 0 stopped ``axi_clk``, so the AXI domain never
       reset.
     - medium
     - Counters and the first error run on ``core_clk`` and are read over the
       synchronous path. Strobes are one-core-cycle pulses. The
       ``clk_axi_en`` register follows its input during reset.
     - ``+test=axi`` (exact counters, access in the first cycle after reset)
       and ``+test=parity`` (errors in back-to-back cycles). Passed.
   * - R7
     - A lone chunk to an idle bank. If the partition gate shuts when the
       queue empties, ``slot_written`` and the clearing of the output
       register miss their edges, the top counts phantom slots and old data
       is ORed into later windows. A gate opened only by activity never
       resets the partition.
     - high
     - The partition gate is open during reset and 2 cycles after, while
       anything is in flight, and 3 cycles after the last event. The top
       qualifies each bank's bus with its own copy of the read it issued.
     - The assertion ``bus_without_read`` in the reassembly unit, armed in
       every run, and the cases of ``+test=latency`` (the first fetch after a
       reset to every bank, a lone chunk to each idle bank followed by 50
       idle cycles, each with exactly 12 cycles of latency). ``+test=reset``
       adds lone chunks to every bank after each reset. Passed.
   * - R8
     - BIST started on bank 3 with traffic in its slots and queue. March C-
       overwrites them, the pointer delivers zero chunks with good parity,
       and later hits return zeros. A test-port start during a started test
       had no defined outcome.
     - medium
     - A start is taken only when idle. The block holds new input and fill
       credits and drains first, a start during a test is ignored, and a
       status bit reports that the cache contents are lost.
     - ``+test=bist`` (started from each source in mid-traffic, and from both
       together). Passed.
   * - R9
     - The kit's macro models OR each write into the old word, drive X when
       not enabled, and the two-port model does not compile. Every fetch
       returns X and March C- fails on all 64 macros in netlist simulation.
     - medium
     - The project's own models behind the SRAM wrappers, checked against
       the Liberty and LEF pin lists. The bank output register loads zero
       without a read.
     - ``+test=bist`` and ``+test=bist_fault`` on the RTL and on the
       partition's synthesized and routed netlists (24 of 24 gate-level runs
       pass), the macro models against the LEF in sign-off, and the four-state
       check (``tools/xcheck.sh``). Passed.
   * - R10
     - A 64-byte block starting at a line's second chunk gave two half-empty
       windows, because windows were tied to lines.
     - medium
     - Windows are pairs of consecutive chunks from the block's first chunk.
       The east end swaps the halves when a pair starts on an odd bank.
     - ``+test=offsets`` (every chunk offset with lengths 1 to 128) and
       ``+test=workload`` (64-byte blocks at odd and even starts). Passed.
   * - C1
     - A fill and a fetch of one line could pass each other before the bank.
       A block accepted first could wait in the splitter's input register
       while a later fill of its line went straight to the bank, so the
       block read the new line although it hit on the old one. A beat could
       wait in the top's fill buffer while a fetch accepted after it reached
       the bank first and read the old data.
     - high
     - The order is set at port acceptance (interface specification, section
       Order of fills and reads). Beats that arrived before the waiting block
       hold it back, and later beats wait until it is dispatched.
     - ``+test=fill_order`` (reads one edge before, at and after a fill, a
       block held in the splitter while its rows are filled) and both
       ordering models, with no error. Passed.
   * - C2
     - A reset of the block alone returned the initial credits again while L2
       still held its old ones, so L2 could send more beats than the buffer
       holds.
     - high
     - The ``fill_link_rst`` output tells L2 to clear its count, and the
       initial credits follow only after it falls.
     - ``+test=reset`` (a beat during ``fill_link_rst`` is dropped, and L2
       holds exactly 8 credits whenever the block is idle). Passed.
   * - C3
     - ``axi_clk`` rose one core cycle away from the edge at which the AXI
       master, enabled by ``clk_axi_en``, acts, so the two sides sampled each
       other at different edges.
     - high
     - The AXI gate's enable samples the inverse of ``clk_axi_en``, so
       ``axi_clk`` rises at the edge at which the master sees ``clk_axi_en``
       high.
     - ``+test=axi`` with the master enabled by ``clk_axi_en``, and the
       generated clock in the top's layout sign-off, where ``axi_clk`` paths
       meet setup and hold at every corner. Passed.
   * - C4
     - A memory test started while L2 still held fill credits. A beat sent
       during the test would be written into a macro under test, or lost
       together with its credit, which leaves L2 short of credits for good.
     - high
     - Beats that arrive while the BIST select is high are dropped without a
       macro access, and their credits are held back and returned after the
       test. Any line with a beat sent before done rose must be refilled.
     - ``+test=bist`` with beats sent during the test. Passed.
   * - C5
     - The switching of the BIST select was never timed. Held by case
       analysis in both modes, the paths from the select register to the
       macro muxes were timed in neither, and a switch next to a macro access
       could corrupt it.
     - medium
     - 8 cycles of settle and unsettle around the test. In ``func`` mode the
       select is not held by case analysis, so its paths are timed as
       single-cycle paths.
     - The assertion ``start_after_settle`` in the BIST sequencer, and the
       select's paths timed in ``func`` mode in the layout sign-off of both
       levels. Passed.
   * - H1
     - Flat timing with the port budgets read -0.5 ps of setup at SS in
       ``func`` and ``bist`` (``fill_valid`` into the fill data registers),
       while the top's own sign-off passed. Hold repair had put up to three
       buffers (91 ps) behind the fill port's load mux, and five behind the
       fetch port's, so the long enable paid for the short data input's
       hold. Flat, the top's registers arrived 31 ps ahead of the
       partitions', and the mean that the budgets count from moved away from
       the top's capture registers.
     - high
     - Hold delay goes behind the port buffers, and hold repair leaves data
       nets with under 150 ps of setup slack alone. The register roots are
       driven from the half buffers, one stage later. Repair may use SLVT,
       and the ports' paths under 60 ps go to SLVT after the clock tree.
     - ``make top-flat`` in the release 1.1 ``make signoff`` run: ports
       +59.4 ps setup at SS, +23.1 ps hold at FF, registers +90.6 ps and
       +11.3 ps. The trials are in the run record Release 1.1, flat port
       timing. Passed.
   * - H2
     - The flat runs accepted up to 2,000 drivers without parasitics, and
       read 1,170, without knowing which. A net with a load and no
       parasitics is timed with no wire.
     - medium
     - The 1,170 are the unused inverted carry outputs of full adders, none
       with a load. The flat loader fails on any driver with a load and no
       or partial parasitics, and on more than 1,170 in all.
     - The flat loader in the same run (1,170, none with a load), and the
       same session with one partition's parasitics left out, which fails
       with 6,023 loaded drivers unannotated. Passed.
   * - H3
     - ``make top-flat`` printed PASS while its port paths read -0.5 ps, and
       no report held the failing port paths.
     - medium
     - The flat check judges the port paths in every mode and corner and
       writes the worst 20 of each kind with the launch and capture clock
       arrivals and the mean that the budgets count from.
     - The release 1.0 layout fails it at -0.5 ps, and the release 1.1
       ``make signoff`` run passes it. Passed.
   * - H4
     - The floorplan check passed its signal wire layer item with no wire
       to read, since it runs on the placed database.
     - medium
     - The item is removed. The routed wires' layers are held by sign-off's
       routing check (``top_layer`` in each level's limits).
     - ``routing`` in the sign-off runs of both levels. Passed.
   * - H5
     - The partition's four scan chains carry 245 lockup latches for 1,349
       flops, with no cause given.
     - medium
     - One latch stands at each change of gated-clock branch, and the 1,349
       flops sit on 246 branches, each entered once. Ordering by branch is
       already done. The chains are unchanged, because shift timing passes.
     - Clocking and scan, section Lockup latches in the partition, measured
       on the release 1.0 layout of the partition, which release 1.1 keeps.

   * - I1
     - The release 1.1 fix of H1 drove the top's register roots from the
       half buffers, which also drive the branches to four partition gates.
       The top's registers then arrived 20 ps after the partitions' (538.3
       against 518.5 ps at SS), gave away insertion margin (573.8 ps against
       595) and cost the decode outputs.
     - medium
     - Each register root has a feed buffer of its own, driven from the
       spine's centre beside the half buffer, so it does not wait on the
       partition branches' wire.
     - ``make top-clock-tree`` in the release 1.2 run: top 530.4 ps against
       the partitions' 522.7 ps (7.7 ps apart), latest 566.7 ps. The flat
       means at SS in ``func``: top 489.7 ps, partitions 481.0 ps. Flat
       port setup +37.4 ps at SS. Passed.
   * - I2
     - Flat hold at the ports read +4.9 ps at FF (``axi_arvalid`` into the
       AXI read data register in ``shift``), where the top's own sign-off
       read +14.2 ps.
     - medium
     - The budgets count from the mean clock arrival in the session. Flat,
       that mean takes in the partitions' registers, 20 ps earlier than the
       top's, while the top's own session sees the partitions as clock pins
       only, so its inputs came later and its hold read better. The hold
       ECO repaired to 5 ps in that view. The means now agree (I1), and the
       ECO repairs to the repair's 10 ps, with a second SLVT pass on port
       paths under 45 ps after hold repair, so that the hold delay that the
       ports' shared cones take does not cost their setup.
     - ``make top-flat`` in the release 1.2 run: ports +15.7 ps hold at FF
       in ``func`` and ``bist``, +15.2 ps in ``shift``, setup +37.4 ps at
       SS. The trials are in the run record Release 1.2. Passed.
   * - I3
     - Repair, the clock tree and the SLVT step see the new spare and
       revision cells and their nets, and nothing showed that they leave
       them alone.
     - medium
     - The spare step records every spare, spare tie and revision cell with
       its master, place and pins. ``make spare-check`` compares the final
       database with that record, and fails on any resize, Vt swap, move,
       buffer or added load.
     - ``make spare-check`` in the release 1.2 run: both levels equal to
       their records. Seen to fail on a copy with one spare resized.
       Passed.
   * - I4
     - The top's congestion map of the release 1.1 run marked 103 gcell
       edges over capacity, while the router's log and the README gave 106
       (108 tracks).
     - medium
     - The router's log counts an edge once for each routing layer it is
       over on. Its congestion report, which the map draws, merges the
       layers of an edge, so three edges that were over on two layers
       counted once. The README and the pending row quote the router's
       count from the global route log, named as such.
     - The release 1.2 run: 90 gcell edges over by 91 tracks in the top's
       global route log. Passed.

   * - J1
     - The partition's hold was +4.2 ps at FF in its own sign-off
       (``fill_data[196]`` into ``u_fill.entry_data[1][196]``), under the
       repair's 10 ps margin.
     - medium
     - The port's input delay counts from the register nearest the mean
       clock arrival, and the capture register hangs on another clock gate,
       18 ps later at FF. The path met 10 ps on the estimated wires of
       global routing, the flow's last hold repair; detailed routing moved
       the two branches apart by about 6 ps. The partition now has a hold
       ECO on its routed, extracted wires (``make bank-eco``), as the top
       has, in all three modes at both corners.
     - The release 1.3 run: partition hold +14.8 ps at FF in its own
       sign-off. The trial is in the run record Release 1.3. Passed.
   * - J2
     - Hold buffers stood in setup-critical cones: six (231 ps at SS) on
       the worst flat port path into ``u_split.in_mask[5]``, placed for a
       short path that shares the cone.
     - medium
     - ``make hold-on-setup`` counts the hold buffers and their delay on
       each level's 100 worst setup paths at SS and fails on any. Hold
       repair now first buffers the input pin nearest the end on each short
       path where 170 ps of setup is left after the buffer, above the band of
       the 100 worst paths, so the delay goes on the short path's own branch
       (``repair_hold_on_branches``); the port pads and the first repair
       round keep 170 ps too, and the last round the flow's 30 ps; and the
       routed ECO takes back hold buffers on paths under 60 ps of setup where
       hold no longer needs them.
     - ``make hold-on-setup``: release 1.2 top 239 buffers on 83 of the
       100 paths (8,108.8 ps); release 1.3's first design (406608e, branch
       step and pads at 60 ps) 273 on 73 paths (10,097.1 ps); the release
       1.3 run: partition 1 buffer (30.2 ps) on a path with 272 ps of slack,
       top 196 on 69 paths (7,225.1 ps), whose slack is 50.9 to 135.7 ps.
       Open: all 69 are input ports' paths, whose hold the port budget sets
       (``-min 0`` at the port registers' mean arrival, with 5% OCV); where
       the port's path is the register's only path into its data pin, as
       for ``fill_valid`` into the fill port registers and ``ftq_valid``
       into the splitter's input registers, the short path is the setup
       path and has no branch of its own (run record Release 1.3, section
       Hold delay on setup paths).
   * - J3
     - ``make check-floorplan`` did not hold the top's aspect ratio or die
       area.
     - low
     - The check reads the die area goal from the level's limits and holds
       the top to 1.90 to 2.10.
     - Seen to fail on the release 1.2 placement (1.703:1); the release 1.3
       run: 15 of 15 partition items and 20 of 20 top items, the top at
       1.900:1 and 116,244 um². Passed.
   * - J4
     - The floorplan page gave figures older than the run that it names
       (128 top edges and 1 partition edge, 5,783 and 38,315 routed cells),
       and the README called the cell estimate the customer's.
     - low
     - The figures that release 1.3 changed were brought to the release 1.3
       run, and the estimate is the specification's. A later reading found
       figures that this left stale, so the figures that each release's run
       changes are now on one generated page, Release figures, and the
       other pages cite it or name the run of each figure they keep.
     - Read for release 1.3: the clock, flat timing, IR-drop, cell and
       hand-off figures of the README and of the specification, floorplan,
       clocking, budgets, integration and verification pages, against the
       release 1.3 run (``c18``, ``make signoff`` of 37e3ebc). Found
       afterwards, each without a run named: release 1.2 figures in the
       floorplan page's Latency and wires (+37.3, +84.5 and +37.4 ps), the
       clocking page's scan table (1,280 to 1,282 flops, 12.8 us) and the
       integration notes' power table; a queue of 16 entries in the
       paragraph below this table, where the design has 24; the integration
       notes' chains of 824 to 2,177 flops (821 to 2,177 in the run); the
       partition's utilization of 53.1% and 53.7% on the floorplan page;
       release 1.0's overflow and an older DRC sample on the verification
       page; and older overflow, clock and idle power figures in rows R2 to
       R4. All of them now cite Release figures or name their run. ``make
       figures-page`` writes the page from sign-off's record and the own
       checks' record of the run, and fails on a missing report, an unread
       line or a figure it cannot place. Passed on the release 1.3 run.

   * - K1
     - The slot data buses crossed the busiest cut twice: the RTL merges
       each row's slots in a chain, west to east, but synthesis rebuilt the
       loop as a tree, banks 0 and 2 (1 and 3) over column 1 and the rest
       over column 3. The cut between columns 2 and 3 carried 1,104 of its
       1,577 nets, which set the spine's height, the die's area, the top's
       wire and the overflow row.
     - high
     - Each column's qualify-and-merge is a module of its own
       (``ifu_slot_merge``, commit cab317f) that synthesis keeps, so the
       netlist is the chain of the RTL and the unit regions put each merge
       in its column's slot band. The spine was sized again from the
       measured busiest cut with a quarter of the kept tracks for detours
       and a tenth of the rest spare (42.12 um, was 50.76 um), after the
       unit regions were moved off the cuts (fill receive over columns 1
       and 2, control and status west of the channel between columns 0 and
       1).
     - The release 1.4 run: the cut between columns 2 and 3 carries 1,055
       nets and the busiest cut 1,197 (channel 0-1); the top is 470.016 x
       237.6 um, 111,676 um2 (was 116,244), 1.978:1. The locked testbench
       and sign-off's equivalence pass. Global routing leaves 25 gcell
       edges over by 25 tracks (was 51 by 52), listed as pending
       (Floorplan and budgets, section Congestion). Passed, with the
       overflow open.
   * - K2
     - The scan chains held 824 to 2,177 flops, a load of 21.8 us, because
       release 1.3 cut them by column after an even cut had missed the
       flow's setup at the core clock.
     - medium
     - The stitch cuts the serpentine order of the top's flops evenly into
       16 again. The ``func`` and ``bist`` modes time the scan inputs at
       the core clock in sign-off (the timer keeps the ``SI`` checks under
       the scan enable's case analysis), so the flow keeps that timing, and
       the lockup latches where a chain enters its partition stand at the
       partition's pins (they join the slot band over its column). Left
       free, they went to the east end and missed ``func`` setup by 238.8
       ps flat. Multicycle exceptions in the flow's constraints, which
       would time these paths at the test clock, were tried (trial k2) and
       left out, because sign-off's ``func`` mode still times them at
       1.111 ns.
     - The release 1.4 run: 16 chains of 1,280 to 1,282 flops, a load of
       1,282 cycles (12.8 us at 100 MHz); ``make scan-shift`` passes on the
       routed netlists; shift hold at FF +11.1 ps flat. Passed.
   * - K3
     - The latest register arrived at 589.5 ps against 595 ps, and the
       top's share to the partition pins was 382.7 to 385.8 ps against a
       plan of 300 ps.
     - medium
     - ``make top-clock-trunk`` lists the trunk's stages at SS: the cells
       took 312.6 of the 386.2 ps and the wires 73.6 ps, already on M6 and
       M7. The trunk's cells are SLVT, each partition gate drives its
       partition's pin alone, the hand-built nets have twice the spacing,
       and the partition gates are LVT again. The routed ECO may upsize
       any buffer of the top's tree for clock-pin slew.
     - The release 1.4 run: partition pins 299.7 to 305.2 ps, latest
       register 523.3 ps, means 488.1 (top) and 491.2 ps (partitions),
       skew 38.6 ps, TT clock-pin slew 54.8 ps. Passed.
   * - K4
     - Three pages gave release 1.2 figures without naming a run, after
       J4 had found the documents in line with the release 1.3 run.
     - low
     - The figures that each release run changes are on one generated
       page, Release figures (``make figures-page``), and the other pages
       cite it or name their run. Row J4 now says what was read and what
       was found afterwards.
     - The release 1.4 run: the page written from its records. Passed.
   * - L1
     - Sign-off's power and IR checks averaged the whole workload run,
       reset, ramp and drain included, where the specification takes the
       drop at full load. With the workload's full-load window the release
       1.4 partition drew 40.39 mW (not 30.71) and dropped 0.969% on VDD
       against its 0.8%, at the register files, and the top 1.430%, so the
       sum reached about 2.4% at the worst bump offset.
     - high
     - The limits set the window (``workload_start_ns`` to
       ``workload_end_ns``). The partition's grid has M5 straps and M6 pins
       every 2.7 um and three M5 pairs on every register file clear of the
       edges that abutted files share; the top's M8 straps are 2.0 um wide,
       its M9 straps 1.36 um every 4.8 um a rail with at least three under
       every pad, and its M7 pairs every 5.4 um. ``make ir-sum`` holds the
       partition to 0.72%, the top to 1.44% and the sum at the worst
       offset to 2.16%, and refuses a report taken without the window.
     - The release 1.5 run: partition 0.459% / 0.450%, top
       0.808% at the nominal place and 1.224% at the worst offset
       (17.5, 40) um, sum 1.683%. Flat timing +33.3 ps setup at
       the ports, +13.2 ps hold (``shift`` +11.9 ps). Passed. The
       global-route overflow of both levels rose (top 63 edges, partition
       15), listed as pending.
   * - L5
     - The README had 34,157 characters, most of them the notes of
       releases 1.0 to 1.4, where the specification asks for a short README
       that opens with the design, a picture and the targets.
     - low
     - The release notes moved to their own page (Release notes). The
       README keeps the design, the picture, the targets with the run and
       commit of their figures, how to use the repository, the RTL freeze,
       what is open and a list of releases with their commits.
     - The README has 12,805 characters. Passed.
   * - L6
     - The verification page named the top's surviving mutant 27 and said
       the draws were those of depth 16, while the release 1.4 run drew
       it as 28 after commit cab317f changed the top's RTL.
     - low
     - Survivors are named by the run that drew them and by the mutant's
       text from that run's report, with whether the draw changed.
     - The release 1.4 run's reports; the release 1.5 run draws the same
       mutants, the RTL being unchanged. Passed.
   * - L7
     - A clean ``make signoff`` rewrote the release figures record without
       the 12 figures of ``make hold-on-setup``, which runs outside it.
     - low
     - ``make hold-on-setup`` writes its figures to a record of its own,
       which names its command, run and commit, and the release figures
       page names the record of every figure.
     - The release 1.5 run: ``runs/release_figures.csv`` from ``make
       signoff`` alone, ``runs/hold_on_setup_figures.csv`` from ``make
       hold-on-setup``. Passed.

The architecture review also recomputed the following and found them sound:
the cache mapping, the 276-bit slot of six 46-bit words, the latency (14
cycles in the plan, 12 as built), the request credit loop of about 6 cycles,
which a queue of 8 already covers (the design has 24), the order of slot
reuse, the freedom from deadlock of whole-block dispatch, the AXI clock's
``-edges {1 2 5}``, the scan chain counts, the IR-drop split, and the macro
sizes and pin edges against the kit's LEF files.
