Bank partition: clock tree, routing and views
=============================================

The partition was taken from its placed database (3,741 synthesized cells,
54% utilization, +299 ps setup at SS with ideal clocks) to GDS, abstract
views and the layout part of sign-off. Every figure below comes from
``make -f flow/ifu_bank/Makefile.inc`` targets ``bank-cts`` to
``bank-measure``, ``bank-signoff-layout`` and ``bank-signoff-decks`` on the
final scripts, unless a row names a trial.

Hold buffers at the macros
--------------------------

The first clock-tree trial reported 163 to 182 ps of insertion and 19 ps of
skew, but needed 1,931 hold buffers after the tree and 99 more at global
route. The repair's first row and the worst path showed the cause:

.. code-block:: text

   Found 726 endpoints with hold violations.
       0 |  0 |  0 | 0 | +0.0% | -68.594 | -12730.855 | u_data.u_ram0.u_macro/wd_in[16]

   22.0   58.1 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)
   47.7  105.8 ^ u_data.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
   49.9  155.6 ^ clkbuf_macro_u_data_u_ram0_u_macro/Y (BUFx4_ASAP7_75t_L)
    3.5  159.1 ^ u_data.u_ram0.u_macro/clk (fakeram_256x128)
   50.0  211.8   library hold time

The tree builder had delayed the small ``u_data`` branch by a buffer in
front of its unit gate, and the macro's own buffer, hung on that gate and
sized down by hold repair, drove the 25 fF clock pin over a long wire. The
data macros were thus clocked 60 to 75 ps after the fill queue that writes
them, on top of their 50 ps input hold, and most of the 1,931 buffers sat
in front of ``wd_in``.

The tree was rebuilt as follows. The clock pin gets one buffer, which
sign-off asks of every port, and the five unit gates (``ICGx3``, LVT) stand
in a row beside it. Buffers that the tree builder puts in front of a small
unit's gate are moved behind the gate. Each unit gate that clocks macros
drives one trunk buffer, and that drives a buffer at each macro's clock
pin, so the macros are two stages behind their gate and the registers three
or four. Repair no longer sizes clock cells. The clock wires are estimated
on M5, as before.

================================  ===============  ===============
figure                            trial            final
================================  ===============  ===============
hold endpoints before repair      726              530
worst hold before repair (FF)     -68.6 ps         -12.6 ps
hold TNS before repair            -12,731 ps       -699 ps
hold buffers after the tree       1,931            266
hold buffers at global route      99               59
data macro clock, FF, at CTS      159 ps           69 ps
latest clock pin, SS late         322 ps (macro)   201.5 ps
register skew, SS late            -                41.2 ps
================================  ===============  ===============

Of the 266 buffers, 211 lengthen input port paths. Every input has a
minimum delay of 0 from the mean clock arrival, and the registers that
capture the fill data are clocked about 20 ps after the reference register
once the derates are counted, as the Port budgets of the bank partition
allow. The hold margin of 10 ps
stays, since sign-off read the worst hold 6.5 ps below the flow's estimate
(3.5 ps on ``fill_data[49]`` at FF).

Global route at the register file channels
-------------------------------------------

Global routing ends with a few gcell edges one track over the capacity
that the flow's 25% layer reserve leaves, all at the mouths of the four
channels under the slot register file row, and none short of real tracks:

.. code-block:: text

   [INFO GRT-9010] 171 gcell edges exceed the adjusted capacity by 204 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (35.3, 70.7) (37.6, 73.0) um: 113% of what detailed routing can fill

Each inner channel is 4.53 um wide and carries the pins of two register
files (208 wires besides the write masks) down to the logic, against about
160 tracks of M3 and M5 after the reserve. The channel width follows from
the die width, which the top has taken over. The detailed router then ends
with no violation in its fifth pass. These attempts were judged at global
route and none was kept:

====================================================  ==========================  =======
attempt                                               edges over / tracks over    kept
====================================================  ==========================  =======
final scripts                                         171 / 204                   yes
full M3 and M5 capacity inside the channels           272 / 698                   no
row lowered 6.48 um for the slot output register      210 / 227                   no
the same, with the register held above the row        304 / 305, wire +45%        no
one tie cell for each write mask instead of 46        167 / 204                   no
====================================================  ==========================  =======

A lower reserve on M3 and M5 alone (0.10) brought the count to one edge,
but the router's own estimate of the tightest area rose to 119%, so it only
hides the shortage and was not kept. The overflow stays listed as a miss.

Results by stage
----------------

=============  ===========  ========  ==========  ======================  ==========  ==============
stage          setup (SS)   TNS       hold        overflow / violations   hold bufs   utilization
=============  ===========  ========  ==========  ======================  ==========  ==============
placement      +299 ps      0         n/a         n/a                     0           54.32%
clock tree     +268.8 ps    0         +10.1 ps    n/a                     266         n/a
global route   +253.3 ps    0         +10.1 ps    204 tracks on 171       59          n/a
detail route   n/a          n/a       n/a         0 violations            0           n/a
sign-off       +295.3 ps    0         +3.5 ps     0 violations            n/a         54.84%
=============  ===========  ========  ==========  ======================  ==========  ==============

Each stage took under 5 s in the router, the views 16 s, and the whole
chain from a clean checkout to the layout sign-off under 2 minutes. The
sign-off run of the layout checks took about a minute, and DRC 92 s.

What was not checked
--------------------

Power, IR drop, the testbench, gate-level simulation, coverage and mutants
were not run, because the workload is not written yet. The flow's own drop
analysis at the slow corner, with its default activity, read 15 mV on VDD
(2.4%), which is above the partition's 0.8% share and needs the workload to
judge. Timing through the macros rests on their typical-only views and is
an estimate. DRC ran on 36 of the die's 100 windows, as the deck samples a
die of this size. No ECO stage was needed, since the routed layout had no
violation left.
