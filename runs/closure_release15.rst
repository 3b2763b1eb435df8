Release 1.5: static IR drop at full load
=========================================

Release 1.5 measures the static drop where the specification defines it, at
full load, and strengthens both grids until the drop keeps a tenth of each
share for a 1.0 GHz grade: at most 0.72% in the partition, 1.44% at the top
with the bumps at their nominal place, and 2.16% for the two levels added at
the worst bump offset. The RTL, the outline and the function are those of
release 1.4.

Since release 1.5 the limits give the power and IR checks a window, the
workload's full-load stretch from ``workload_start_ns`` to
``workload_end_ns`` (2,935 to 7,383 ns of the 8,108.7 ns run). Until then
sign-off averaged the whole run, reset, ramp and drain included.

Release 1.4 at full load
------------------------

``signoff run ... --only power,ir`` with the window on the release 1.4
layouts (the c20 build of ``make signoff``, each check with its own
``--out``; the top after a complete partition run on the same GDS):

=========  ==================  ==================  ============================================
level      power, whole run    power, window       drop VDD / VSS, window
=========  ==================  ==================  ============================================
partition  30.71 mW            40.39 mW            0.969% / 0.953% at ``u_slice.u_rf1.u_macro``
top        266.5 mW            349.7 mW            1.199% at ``u_bank7`` / 1.430% at ``u_bank0``
=========  ==================  ==================  ============================================

::

   fail drop/VDD: 0.96929 % (at most 0.8), 6.78 mV at u_slice.u_rf1.u_macro (33.064, 79.824)
   fail drop/VSS: 0.953 % (at most 0.8), 6.67 mV at u_slice.u_rf1.u_macro (33.064, 79.056)
   pass drop/VDD: 1.1993 % (at most 1.6), 8.39 mV at u_bank7 (385.992, 50.577)
   pass drop/VSS: 1.4303 % (at most 1.6), 10 mV at u_bank0 (67.154, 187.628)

Of the partition's 40.39 mW, 38.06 mW is macro power, and each slot register
file draws 5.4 mW. The maps (``ifu_bank_ir_release14.png``,
``ifu_top_ir_release14.png``, drawn by ``scripts/ir_map.py``) show where the
drop sits:

- In the partition, the six register files are the only places over 0.7%.
  pdngen dropped the straps that came within about 1 um of the edge that
  two abutted files share, so every file had two VDD straps, and the
  mirrored files (``u_rf1``, ``u_rf3``, ``u_rf5``) two VSS straps where
  the others had three. A file's 5.4 mW then left its VDD rails through
  22 vias into M5 and six vias into the M6 pins.
- The rows above the register files end at the files' halos. At their ends
  the files' clock buffers stood up to 4 um of M1 and M2 rail from the
  nearest M5 strap and dropped 0.83%.
- At the top, the north partitions drop most on VSS: the VSS pads sit 25 um
  north of the VDD pads, so no VSS pad row fits near the north edge, and at
  the nominal place each VSS pad covered only two M9 straps of its rail
  (216 feed points against 450 for VDD). The current spreads from the pads
  over a mesh of 1.6 um M8 and M9 straps.

Partition trials
----------------

Each trial is the partition flow from its grid stage (``make bank-final``,
about a minute) and ``--only power,ir``. Overflow is the global router's
final congestion table (edges over the adjusted capacity). M5 resource is
that table's figure; release 1.4 had 212,614 on M5 and 140,192 on M6.

=====================================  =========  =========  ========================  ==========  ==========  ========  ===========
trial                                  M5, core   M6 pins    M5 on each register file  VDD         VSS         overflow  M5 resource
=====================================  =========  =========  ========================  ==========  ==========  ========  ===========
release 1.4                            5.4 um     5.4 um     0.12 um every 2.16 um     0.969%      0.953%      0         212,614
1                                      2.7 um     5.4 um     0.12 um every 1.08 um     0.551%      0.553%      46        181,285
2                                      5.4 um     5.4 um     0.312 um every 2.16 um    0.748% (a)  0.741% (a)  19        196,821
3                                      2.7 um     5.4 um     0.216 um every 2.16 um    0.424% (a)  0.545%      12        192,939
4                                      2.7 um     5.4 um     0.12 um every 2.16 um     0.969%      0.953%      2         200,951
5                                      2.7 um     2.7 um     0.12 um every 2.16 um     0.643%      0.686%      5         200,830
6                                      2.7 um     2.7 um     0.216 um every 2.16 um    0.423% (a)  0.409% (a)  10        192,818
7                                      2.7 um     2.7 um     0.216 um every 3.072 um,  0.698%      0.537%      0         200,117
                                                             from 0.54 um
8                                      2.7 um     2.7 um     0.216 um every 3.072 um,  0.515%      0.515%      8         201,996
                                                             from 1.44 um
9                                      2.7 um     2.7 um     0.12 um every 1.728 um,   0.462%      0.606%      11        -
                                                             from 1.104 um
10 (taken)                             2.7 um     2.7 um     0.12 um every 1.68 um,    0.459%      0.450%      15        193,576
                                                             from 1.2 um
=====================================  =========  =========  ========================  ==========  ==========  ========  ===========

(a) At a register file's clock buffer at a row end; every other worst place
is a register file.

- The core's M5 straps every 2.7 um (trial 4) take the row ends from 0.83%
  to 0.42% and nothing else. They cost two edges at the register files'
  channel mouths, where release 1.4 already stood at 106%.
- M6 pins every 2.7 um (trial 5) halve the M5 run from a register file's
  rails to a pin and double the vias into the pins: 0.969% to 0.643%. They
  take M6 from 140,192 to 116,592 of resource at 8.5% use.
- Wider straps on the files cut the drop most, but every strap over a file
  narrows the M5 tracks into the channels beside it (trials 2, 3, 6).
- At 3.072 um from 0.54 um (trial 7) the mirrored files lost the pair
  beside the shared edge again (one pair, 0.698%). From 1.44 um (trial 8) every file has two pairs
  1.44 um in from both edges and both rails drop 0.515%. The eight edges
  are at the mouths of the channels between the register files, where the
  files' pin wires enter (y 70.7 to 72.4 um), on M3 and M5.

Trial 8 went into the first ``make signoff`` of release 1.5 (c21, below),
whose top failed the deck on the wide vias of its 0.216 um straps. Trials 9
and 10 keep the straps 0.12 um wide, on pdngen's plain via, three pairs on
each file. In trial 9 the pair nearest the shared edge of a mirrored file
stood 1.104 um from it and was dropped on VSS (0.606%). In trial 10 the
pairs stand 1.2 um in from both edges, all three stay on every file, and
both rails drop 0.45%. Trial 10 is taken. Its 15 edges lie at the same
channel mouths as trial 8's.

The partition's routed hold ECO takes a margin of 15 ps (was 10), which
keeps its hold margin at release 1.4's (flow figure 18.3 ps at FF in trial
8, against 13.8).

Top trial
---------

The top's drop is the spreading from a pad into the M8 and M9 mesh. A
16 um pad fed two or three straps of its rail, and a 1.6 um strap every
6.25 um gives the mesh about 1.6 ohm a square in each direction. Trial T1
(``make top-final`` on the partition of trial 1, then ``--only power,ir``):

- M8 straps 2.0 um wide, the layer's widest wire (spacing 1.125 um).
- M9 straps 1.36 um wide every 4.8 um a rail, so that at least three lie
  under every pad wherever the array falls ((16 - 1.36) / 4.8 > 3). The
  feed points were generated again: 150 VDD and 112 VSS straps fed at the
  nominal place (was 150 and 72).
- M7 pairs every 5.4 um (was 10.8), which doubles the vias into the
  partitions' M6 pins. M7 stays at 7.4% use (resource 1,534,399, was
  1,791,635).

============================  ===========  ==========  ===============================
top                           VDD          VSS         global route overflow
============================  ===========  ==========  ===============================
release 1.4, window           1.199%       1.430%      25 edges
T1, window                    0.886%       1.005%      20 edges
T1 with trial 8's partition   -            -           13 edges
============================  ===========  ==========  ===============================

Flat timing of T1 with trial 8's partition (``make top-flat``): setup at SS
+70.5 ps between registers and +46.2 ps at the ports, hold at FF +14.4 ps
and +11.9 ps, shift ports +10.4 ps. Its 1,200 full adders' unused carry
outputs (1,190 in release 1.4) failed the flat check's fixed count, which
now allows those outputs by kind (``FAx1`` ``CON`` with no load) and fails
any other kind; it was seen failing on a pattern that leaves out the LVT
and SLVT adders.

First make signoff (c21)
------------------------

``make signoff`` of 805a76e (trial 8's partition, T1's top) in the build
``c21``: the partition gave SIGNOFF PASS (28 checks, drop 0.515% on both
rails, hold +17.2 ps), the top failed two checks of its own and sign-off's
deck:

::

   fail rule/M4.W.3: 1678 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (204.28, 148.44) in ifu_top ...; stock blocks have none
   clock slew: over 60 ps: clockgate$_147/CLK 63.8
   clock slew: FAIL, 0 pins over the Liberty or SDC limit, 1 over 60 ps

- M4.W.3. pdngen joins a 0.216 um M5 strap to an M4 rail with its wide
  via, whose M4 pad is 0.216 x 0.096 um. In the partition's own deck run
  sign-off draws the register files and RAMs as their LEF pins, and the pads
  merge into the rails. At the top the partition's GDS holds no layout of
  its macros, so each pad stands alone with an edge of 0.096 um, four times
  the M4 width, which the rule forbids. The 0.12 um straps take the plain
  via, whose M4 pad is 0.104 x 0.024 um, as in release 1.4. Fixed by trial
  10's grid.
- Clock-pin slew. The top's synthesis read the new partition views, and the
  tree builder left ``clockgate$_147`` on the root net of a gated tree,
  279 um of wire from a ``BUFx24``, which the routed ECO cannot upsize. The
  ECO now gives such a pin a ``BUFx12f`` of its own beside it: 55.9 ps at
  TT on the same layout, the gate's one register 25 ps later (latest top
  register 560.9 ps, within 595).

Second make signoff (c22)
-------------------------

``make signoff`` of 4135380 (trial 10's partition) in the build ``c22``:
SIGNOFF PASS at both levels (partition 28 checks, top 30), the partition's
drop 0.459% / 0.450%, the top's 0.671% / 0.803%. The top's synthesis read
the new partition views again, and its netlist and placement changed with
them: the top's global route ended with 63 edges over (53 on M4), in the
same places as release 1.4's 25, and the routed ECO met a clock gate of
the splitter on the west register root's net (73.9 ps of slew at SS). It
upsized that hand-built root to ``BUFx24``, which loaded the spine's centre
net, and then gave the gate a buffer of its own. The top's registers came
11.8 ps after the partitions' on average (507.1 against 495.3 ps), and the
flat port margins fell under the release's targets:

::

   flat timing: func slow port paths: setup WNS 26.9 ps (0 ends failing), hold WNS 45.7 ps (0 ends failing)
   flat timing: func fast port paths: setup WNS 252.9 ps (0 ends failing), hold WNS 8.1 ps (0 ends failing)
   flat timing: shift fast port paths: setup WNS 807.5 ps (0 ends failing), hold WNS 7.2 ps (0 ends failing)

The ECO's slew step now resizes only the tree builder's buffers
(``clkbuf_[0-9l]*``) and leaves the hand-built trunk and register roots as
built; a clock pin still over the limit gets a ``BUFx12f`` of its own,
whatever drives it. On a copy of the c22 layouts (trial g22, the ECO and
the final stage again):

=========================================  ==========  ==========
figure                                     c22         g22
=========================================  ==========  ==========
flat setup at SS, registers and ports      +38.2 ps,   +69.9 ps,
                                           +26.9 ps    +33.3 ps
flat hold at FF, registers and ports       +15.4 ps,   +15.5 ps,
(``shift``)                                +8.1 ps     +13.2 ps
                                           (+7.2 ps)   (+11.9 ps)
top's mean against the partitions'         507.1,      505.8,
                                           495.3 ps    495.2 ps
clock-pin slew at TT, worst                below 60    46.3 ps
=========================================  ==========  ==========

Release run (c23)
-----------------

``make signoff`` from a clean checkout of c957f61 (build ``c23``) ended with
0 steps failed, SIGNOFF PASS at both levels (28 and 30 checks). Its
partition is trial 10's, with the sign-off figures of the ``c22`` run, and
the global route of both levels is that of ``c22`` (15 edges over in the
partition, 63 at the top), because c957f61 changes only the routed ECO.
Sign-off counted 40.38 mW for the partition and 350.44 mW for the top over
the full-load window, and the drop kept the margin at both levels and in
the sum:

::

   pass drop/VDD: 0.45914 % (at most 0.8), 3.21 mV at u_slice.u_rf0.u_macro (26.962, 79.824)
   pass drop/VSS: 0.45043 % (at most 0.8), 3.15 mV at u_slice.u_rf1.u_macro (33.064, 79.056)
   pass drop/VDD: 0.67129 % (at most 1.6), 4.7 mV at load_slew7601 (294.327, 135.81)
   pass drop/VSS: 0.80814 % (at most 1.6), 5.66 mV at hold11362 (467.613, 225.72)
   ir offsets: (17.5, 40) VDD 1.224% (8.57 mV) at output1997 (467.613, 209.79)
   ir sum: PASS, 1.683% at the worst offset, at most 2.4% at full load and 2.16% with the margin kept

The routed ECO gave two clock pins a ``BUFx12f`` of their own, the same two
as in trial g22: ``clockgate$_754`` behind ``u_reasm.u_winq.u_gate.u_icg``
at 78.6 ps of slew at SS, and the splitter's gate behind the west register
root at 76.3 ps. Otherwise it resized only leaf buffers of the tree, and
its log and the flat figures are those of g22:

::

   eco: clock buffer clkbuf_slew10471 (BUFx12f_ASAP7_75t_L) before clockgate$_754/CLK, 78.6 ps behind u_reasm.u_winq.u_gate.u_icg
   eco: clock buffer clkbuf_slew10472 (BUFx12f_ASAP7_75t_SL) before u_split.u_gate.u_icg/CLK, 76.3 ps behind clkbuf_registers_west
   clock tree: top's 11034 registers from 343.7 to 558.7 ps, mean 505.8 ps against the partitions' 495.2 ps
   flat timing: func slow port paths: setup WNS 33.3 ps (0 ends failing), hold WNS 56.5 ps (0 ends failing)
   flat timing: shift fast port paths: setup WNS 807.5 ps (0 ends failing), hold WNS 11.9 ps (0 ends failing)

Release 1.4's column gives its ``make signoff`` run (``c20``). Its power and
its drop at the worst offset were taken over the whole run, and the
full-load figures of its layouts are those measured at the start of this
record.

=============================================  ==================  ==================
figure (make signoff)                          release 1.4         release 1.5
=============================================  ==================  ==================
sign-off power, partition and top              30.71, 266.5 mW     40.38, 350.4 mW
                                               (whole run)         (full load)
drop of the partition at full load, VDD, VSS   0.969%, 0.953%      0.459%, 0.450%
drop of the top at its nominal place, full     1.199%, 1.430%      0.671%, 0.808%
load, VDD, VSS
top at the worst offset, sum at the worst      1.285%, 1.997%      1.224%, 1.683%
                                               (whole run)
global-route overflow, partition and top       0, 25 edges         15, 63 edges
partition setup and hold, sign-off             +273.6, +14.8 ps    +283.5, +17.7 ps
top setup and hold by the partition's views    +55.5, +9.9 ps      +32.0, +15.2 ps
flat setup SS, registers and ports             +71.4, +54.5 ps     +69.9, +33.3 ps
flat hold FF, registers and ports (``shift``)  +14.7, +10.8 ps     +15.5, +13.2 ps
                                               (+11.1 ps)          (+11.9 ps)
latest register, means (top, partitions)       523.3 ps; 488.1,    558.7 ps; 505.8,
                                               491.2 ps            495.2 ps
standard-cell area of the top                  6,777.2 um2         6,841.0 um2
top's wire length, sign-off                    800,060 um          804,354 um
hold buffers on the top's 100 worst paths      51 on 22            202 on 58
=============================================  ==================  ==================

The grids halved the partition's drop and took the top's down by two
fifths at the nominal place. The partition's 15 overflowing edges came with
its grid (trial 10). The top's rose from 25 to 63, and its setup by the
partition's views fell from +55.5 to +32.0 ps and its flat port setup from
+54.5 to +33.3 ps, with the netlist and placement that the top's synthesis
made from the new partition views (section Second make signoff). Hold rose
at both levels.

``make eco-drill`` on the ``c23`` layouts ended with 0 of 7 steps failed
(ECO partition setup +283.4 ps and hold +17.7 ps, top +31.9 ps and +15.2 ps,
in the run record Metal-only ECO drill of release 1.5), and ``make handoff``
passed its view comparison at all three corners, the top's Liberty views
within 7.8 ps of its database on all 46 ports (largest on ``axi_rready``),
against 15 ps. ``make hold-on-setup`` still fails, a listed miss: the
partition has no hold buffer on its 100 worst setup paths, and the top has
202 buffers (7,022.7 ps) on 58 of its 100 (slack 32.6 to 103.9 ps, where
release 1.4 had 51 buffers on 22 paths between 58.6 and 95.7 ps). The ends
listed first are the splitter's input registers and two clock gates'
enables.

The release runs (``signoff run ... --release``) from e62d84b, which adds
only the records of c23 to c957f61, gave SIGNOFF PASS on the same layouts:
the partition with 29 checks and the top with 31.
