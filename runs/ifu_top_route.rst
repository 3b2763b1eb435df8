Top level: clock tree, routing and the layout sign-off
======================================================

The top was taken from placement to GDS with the routed views of the bank
partition (``build/ifu_bank/views``) and the partition's GDS merged. Every
figure below comes from the make targets ``top-final``, ``top-clock-tree``,
``top-flat``, ``top-signoff-layout`` and ``top-signoff-decks`` on the final
scripts, after a rebuild from an empty ``build/ifu_top``, unless a row
names a trial. The whole chain from synthesis to GDS takes about 3 minutes
on 6 threads, the layout sign-off 10 and the decks 15.

Clock tree
----------

The clock enters at the southwest corner, passes a port buffer and the test
clock mux, and runs as a trunk of LVT ``BUFx16f`` (``BUFx24`` at the
centre) up the west margin and along the middle of the spine to its centre.
From there one buffer in each half drives the partition gates of its two
columns, which stand at the partitions' clock pins, and a register root for
the top's own sinks in that half. The tree builder builds the register
trees below the two roots and balances them against the partitions'
insertion from their views. The top's sinks hang on the centre's net, one
buffer earlier than the partition gates, because most of them sit behind a
unit gate and a register gate.

The margins and channels have no rows, so the first trial left the mux
where the placer had put it, in the spine about 200 um from the pin. The
port's driver could not drive that wire, the tree builder buffered it, and
the clock left the mux at 220 ps. A stretch of 21.6 um of the south
margin's rows now stays at the corner for the mux, the two port buffers and
the first trunk buffer, and the test clock pin moved beside the core clock
pin.

===========================================  ============  ============
figure (SS, 5% late derate)                  first trial   final
===========================================  ============  ============
``clk`` to the partition pins (estimate)     469 ps        363 ps
``clk`` to the partition pins (flat, SPEF)   -             334 to 337 ps
partitions' registers, latest (flat)         -             534.3 ps
top's registers (flat)                       627 to 772 ps 470 to 533 ps
skew across the partitions' registers        -             44.3 ps
clock pins over 60 ps at TT                  -             0 (54.0 ps worst)
===========================================  ============  ============

The top's share is 334 to 337 ps against the 300 ps (315 ps with derate)
planned. The port buffer and the mux take 75 ps, the trunk's four stages
over 320 um 158 ps, and the half buffer and the partition gate 100 ps. The
sum with the partition stays 61 ps under the specification's 595 ps.

.. code-block:: text

     27.0   30.0 ^ clkbuf_port_clk11864/Y (BUFx4_ASAP7_75t_L)
     47.7   77.7 ^ u_clk_rst.u_clock_mux._03_/Y (OA222x2_ASAP7_75t_L)
     51.5  236.1 ^ clkbuf_spine_centre/Y (BUFx24_ASAP7_75t_L)
     59.6  295.7 ^ clkbuf_spine_east/Y (BUFx16f_ASAP7_75t_L)
     40.5  336.2 ^ u_clk_rst.u_bank_gate6.u_icg/GCLK (ICGx2_ASAP7_75t_L)

Left free to size the register gates by their load, the tree builder made
most of them ``ICGx5p33DC`` or ``ICGx6p67DC``. Their clock pins loaded the
leaf buffers with up to 52 fF and saw 91 ps at TT (541 pins over 60 ps), so
the pre-CTS script now bars clock gates above ``ICGx3``. One leaf that
reaches gates 67 um apart still read 59.8 ps at TT after routing. The hold
ECO gives it a stronger buffer (71 to 59 ps at SS) and leaves its wires for
the router to finish, because routed anew the wire to the far gates came
out 45% more resistive and undid the gain.

Global route in the spine
-------------------------

The placement as handed over gave 75 gcell edges over the adjusted capacity
before the tree. With the clock pins moved and the corner rows kept it gave
265 before the tree and 334 after it. Tracing the nets through the crowded
edges showed the return buffer and the east-end registers spread over
columns 2 and 3, where the slot data of banks 4 to 7 leaves the partitions'
pins and the fill data enters them:

.. code-block:: text

   1662 bank:slot_rdata   925 retbuf.store   832 bank:fill_data   277 retbuf.output_entry

A fence of the return buffer's and east-end registers alone left their
logic outside it and tripled the wire length. The fence now takes the logic
that serves these registers alone (10,555 cells, 2,553 um2), lies in a band
along the spine's middle from column 2 to the east end, and is released
before the tree. The rows within 3.24 um of the partitions' edges are left
out, where the pins' wires turn into the spine, and the grid's straps end
0.216 um short of the partitions, where an M6 strap broke the spacing to
bank 0's and bank 1's blockage (35 router markers).

====================================  ===========  ===========  ========
trial                                 before tree  after tree   tightest
====================================  ===========  ===========  ========
pins moved, corner rows               265          334          -
east band                             96           302          -
rows 2.16 um off the edges            64           115          -
rows 3.24 um off the edges            -            95           -
strap halo 0.216 um                   -            58           103%
final (repair after the tree)         -            40           103%
====================================  ===========  ===========  ========

Every edge left is one track over the 25% reserve, none short of real
tracks, and the router reads 0.0% of the die over what detailed routing can
fill. Detailed routing closes with no marker. Three trials did not pay
and were dropped. M3 in place of the spine's M5 straps gave 110 edges
against 115. A layer reserve of 0.15 on M4 and M6 hid the edges but raised
the tightest area to 108%. A band 10.8 um in from the spine's edges, in
place of 8.64 um, gave 348 edges, as the columns' logic crowded the
narrower strips.

Repairs after the tree
----------------------

The flow's repair at global route buffered 15,600 nets for the edges of
nets that run over the partitions (18,462 buffers) and overflowed 8,440
edges, so it is left out (``SKIP_INCREMENTAL_REPAIR``). Setup and hold are
repaired after the tree on placement parasitics, and a hold ECO on the
routed database closes the rest on extracted parasitics. The ECO first ran
each mode alone at FF. Its hold buffers on the fetch ports' paths, which
shift needs for the scan flops' data pins, cost func 72 ps of setup at SS.
It now times func, bist and shift at both corners in one session.

=============================  ==========  ==========  ==========  ==========
ECO, worst slack               func SS     func FF     shift SS    shift FF
=============================  ==========  ==========  ==========  ==========
setup before                   -0.6 ps     259.7 ps    770.2 ps    948.5 ps
hold before                    9.4 ps      -4.2 ps     7.7 ps      -5.3 ps
setup after                    -0.2 ps     242.8 ps    770.2 ps    948.5 ps
hold after                     48.6 ps     12.2 ps     48.6 ps     17.0 ps
=============================  ==========  ==========  ==========  ==========

The ECO inserts 845 hold buffers. Sign-off reads +12.6 ps of setup where
the ECO's own session reads -0.2 ps: the sessions pick different reference
registers for the port budgets.

Results
-------

========================  =========  =========  =======  ========  ========  =====  =========
stage                     WNS (SS)   TNS        hold     overflow  DRC       cells  cell area
========================  =========  =========  =======  ========  ========  =====  =========
placement (ideal clock)   +88.3 ps   0          +36.6    -         -         33734  6320.6 um2
clock tree and repair     +1.1 ps    0          +16.5    -         -         34701  6456.7 um2
global route              -          -          -        40 edges  -         34701  6456.7 um2
detailed route, fill      -          -          -        -         0         34701  6456.7 um2
hold ECO, final           +12.6 ps   0          +16.4    -         0         35546  6522.0 um2
========================  =========  =========  =======  ========  ========  =====  =========

The last row's slack is sign-off's, on its own extraction, by the
partition's timing views. Flat timing over all eight partitions' netlists
and parasitics reads +103.2 ps of setup at SS and +17.0 ps of hold at FF
between registers, in every mode.

What is open
------------

- Global route ends 40 edges over the adjusted capacity, one track each.
- The structure check fails on 63 unread inputs and 2 constant outputs of
  the AXI port, which the RTL leaves unused.
- Port paths in flat timing read -2.6 ps of setup at SS, because the flat
  mean clock arrival takes in the partitions' registers, 22 ps later than
  the top's own. Sign-off times the port budgets at the top level only.
- The decks passed: lvs on the whole GDS with the partitions merged, drc
  on 205 of the die's 1,025 windows of 10 um (sign-off's sample at this
  size). Power, IR drop and the function checks were not run in this
  record.
