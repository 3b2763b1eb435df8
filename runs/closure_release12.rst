Release 1.2: spares, metal revision and the top's clock balance
===============================================================

Release 1.2 adds spare-cell clusters to both levels and makes ``ID[7:0]`` a
metal revision from kept tie pairs. It also rebalances the top's clock
against the partitions and brings flat hold at the ports to the repair's own
margin. This record gives the trials that set the flow, from one trial build
with the spares in place (``/var/cache/moneywort/r12``), each later trial
starting from its routed top in a work folder of its own.

Spares in the trial
-------------------

The first partition sign-off of the trial failed seven checks on one cause.
Each spare tie cell and its net had the same name (``spare_00_tie_0``), and
the netlist reader of sign-off refused the final netlist. The nets are now
``spare_NN_low_N``. The same run showed the spare flops' ``CLK`` pins left
open, because the spare step tied only pins of signal type. It now ties
clock pins too. With both fixed, the partition's ``constrained``,
``parasitics``, ``structure``, ``equiv``, ``rtl``, ``crossings``,
``power``, ``ir`` and ``gatesim`` checks passed on the rebuilt layout
(``--only``, folder ``sb_bank_t2``). Sign-off takes a spare flop whose clock
pin is tied low as a register with a constant clock, and asks for no entry.

Clock balance
-------------

In release 1.1 the top's register roots hung on the half buffers of the
spine, which also drive the long branches to four partition gates. The top's
registers then arrived 20 ps after the partitions' (mean at SS, flat). A
root tapped straight from the spine's centre had come 31 ps early. Each
root now has a feed buffer of its own beside the half buffer, driven from
the centre, so it does not wait on the partition branches' wire.

===============================================  ==============  ===============  ========
top trial                                        top's mean      partitions'      latest
===============================================  ==============  ===============  ========
release 1.1 (half buffer)                        538.3 ps        518.5 ps         573.8 ps
feed buffer, first trial                         525.1 ps        525.0 ps         570.0 ps
feed buffer, partition rebuilt with tied clocks  530.4 ps        522.7 ps         566.7 ps
===============================================  ==============  ===============  ========

The second trial differs from the first only in the partition, whose
rebuilt views changed the top's synthesis and placement. Trials with
``BUFx8`` and ``BUFx24`` feeds were run but not judged, because the clock
tree check then still read the spare flops' tied clocks as arrivals of
minus infinity. It now leaves spare flops out.

Flat port timing
----------------

The first trial's hold ECO used the repair's margin of 10 ps, where release
1.1 used 5 ps. In the second trial, flat setup at the ports fell to
+29.7 ps at SS on ``ftq_start[5]`` into ``u_split.in_mask[5]``:

.. code-block:: text

   input1654/Y (BUFx3_ASAP7_75t_SL)       22.8  1053.9
   rebuffer2642/Y (BUFx3_ASAP7_75t_SL)    29.7  1083.6
   _35675_/Y (INVx1_ASAP7_75t_SL)         30.1  1113.7
   hold13224/Y (BUFx4_ASAP7_75t_R)        51.6  1165.3
   hold13225/Y (BUFx4_ASAP7_75t_R)        43.2  1208.5
   _35716_/Y (OA21x2_ASAP7_75t_R)         38.6  1247.2
   hold14261/Y (BUFx2_ASAP7_75t_R)        29.5  1276.6
   hold13276/Y (BUFx4_ASAP7_75t_R)        41.3  1317.9
   ...
   u_split.in_mask[5]$_DFFE_PP_/D                 1501.7   slack 29.7

Six hold buffers (231 ps at SS) stand inside the splitter's mask logic.
The same register is the hold repair's worst end (``ftq_start[7]``, +15.2 ps
at FF flat), so the buffers serve a short path that shares the cone. The
ECO had seen +42.4 ps on its own parasitics and swapped no port path to
SLVT, since it swapped before hold repair, when setup still read +68.4 ps.

=============================================================  ===========  ===========  ==========
hold ECO trial (second trial's routed top)                     ECO's setup  flat setup   flat hold
                                                                            at ports SS  at ports FF
=============================================================  ===========  ===========  ==========
margin 10 ps, SLVT pass before hold repair (30 ps)              +42.4 ps     +29.7 ps     +12.2 ps
the same with ``-setup_margin 30`` on hold repair               +42.4 ps     +29.7 ps     +12.2 ps
SLVT pass before hold repair at 45 ps                           +42.4 ps     +29.7 ps     +12.2 ps
second SLVT pass after hold repair at 45 ps, then hold again    +50.6 ps     +37.4 ps     +15.7 ps
=============================================================  ===========  ===========  ==========

The last row is the flow now: after hold repair, port paths still under
45 ps in the ECO's view go to SLVT (2 cells on 2 paths), and a second hold
repair mends what that costs (2 buffers). The 45 ps allow for the 13 ps by
which the ECO's view read this path above flat timing.

Flat hold at the ports
----------------------

In release 1.1 flat hold at FF read +4.9 ps at ``axi_arvalid`` in
``shift``, where the top's own sign-off gave +14.2 ps. The budgets count
from the mean clock arrival over the registers in the session. Flat, that
mean takes in the partitions' registers, which arrived 20 ps before the
top's. The top's own session sees the partitions only as their clock pins,
so its mean sat later, its input data later, and its hold looked better by
the difference. The hold ECO repaired to 5 ps in that view. Both causes are
fixed: the means now agree within 8 ps, and the ECO repairs to 10 ps. In
the second trial flat hold at the ports read +15.7 ps at FF in ``func`` and
+15.2 ps in ``shift``.

The release 1.2 run
-------------------

``make signoff`` from a clean checkout of f9a50d3, with an empty build
folder, gave SIGNOFF PASS at both levels with 0 steps failed. Its hold ECO
took the same steps as the last trial row above and gave the same figures:

==========================================  ==================  ==================
figure                                      release 1.1         release 1.2
==========================================  ==================  ==================
top setup, hold by the partition's views    +50.3 ps, +14.2 ps  +37.3 ps, +14.5 ps
flat setup at the ports, SS                 +50.2 ps            +37.4 ps
flat hold at the ports, FF                  +4.9 ps             +15.2 ps
flat setup, hold between registers          +78.7 ps, +19.1 ps  +84.5 ps, +16.1 ps
top's mean against the partitions', SS      538.3, 518.5 ps     530.4, 522.7 ps
latest register, skew across partitions     573.8 ps, 41.7 ps   566.7 ps, 35.6 ps
hold buffers of the routed ECO              1,299               1,167
global route, top (per routing layer)       106 edges           90 edges
global route, partition                     1 edge              none
==========================================  ==================  ==================

The worst flat port path is still ``u_split.in_mask[5]``, now from
``ftq_len[0]`` at +37.4 ps, and the worst port hold is ``fill_data[189]``
at +15.2 ps in ``shift``. The top's own setup fell by 13 ps, because
earlier top registers move the input ports' capture edge, and the hold
delay of the full margin sits in part in cones that the fetch ports share.
Both stay above the repair's aims (+30 ps and +10 ps).

Not checked: the ``BUFx8`` and ``BUFx24`` feed trials, whose clock figures
were not read (see above), and the partition's hold, which reads +4.2 ps in
its own sign-off, under the repair's 10 ps, and +16.1 ps flat.
