Release 1.6: outputs held from the first cycle of the reset
===========================================================

The interface specification holds ``ftq_ready``, ``dec_valid``,
``fill_credit`` and the AXI slave's readys and valids low during reset.
Release 1.5 met this for ``ftq_ready`` and ``fill_credit`` only. Its
``dec_valid`` came from a register that the synchronous reset clears at the
next core edge, and the AXI outputs from registers on ``axi_clk``, which
clear at the first AXI edge of the reset, one or two core cycles into it.
Decode took a window in the first cycle of the reset, and the slave took a
read or write there that it never answered, or handed over a waiting
response.

Release 1.6 masks the return buffer's output valid and the slave's four
registers with the internal reset, and the handshakes that use them
inside (``taken``, ``write_fire``, ``read_fire``) take the masked values.
The exit from reset is unchanged.

Test
----

The reset run ends with six resets, three in each phase of ``clk_axi_en``,
with decode ready and windows owed, and with every AXI valid and ready held
high, so that a write or read is being taken or answered as ``rst_n``
falls. From the first cycle in which ``ftq_ready`` is low or
``fill_link_rst`` is high until ``ftq_ready`` rises, every output that the
interface holds in reset must be at its reset value, and no window may be
taken and no AXI handshake complete. On the RTL of release 1.5 the reset run
failed with 9 errors, the first lines being::

   ERROR cycle 12494: reset entry: reset cycle 1 (edge 4 after rst_n fell, AXI edge): dec_valid high, axi_bvalid high, axi_rvalid high, decode took a window, write response taken, read response taken
   ERROR cycle 12618: reset entry: reset cycle 1 (edge 4 after rst_n fell, AXI edge): dec_valid high, axi_arready high, decode took a window, read accepted
   ERROR cycle 12867: reset entry: reset cycle 1 (edge 4 after rst_n fell, core edge): dec_valid high, axi_arready high, decode took a window
   ERROR cycle 12868: reset entry: reset cycle 2 (edge 5 after rst_n fell, AXI edge): axi_arready high, read accepted

With the mend the outputs fall at a core edge that need not be an AXI
edge, which the bench's rule that AXI outputs change only at AXI edges
refused (three errors in the reset run, one in a gate-level latency run).
The rule now lets the readys and valids fall between AXI edges from the
third edge after ``rst_n`` falls, the earliest at which the reset can act,
and the interface specification states the exception. The bench's
simulation took 5.8 s for its twelve runs.

The test finds the start of the reset at the ports, as the first cycle in
which ``ftq_ready`` is low or ``fill_link_rst`` is high, and requires it at
the third or fourth edge after ``rst_n`` falls. It checks the six cases
only; the other resets of the run keep the older check from the fifth edge.

Layout trials
-------------

Each trial is the whole flow of both levels (``make bank-final bank-views
top-final``) in the build ``r30``. The partition's layout is that of
release 1.5 in each. Slack is the flow's own after its routed ECO, in
``func``.

======  ==============================================  ===========  ==========  ============  ===========
trial   change                                          worst after  setup SS    hold FF       AXI mask
                                                        the tree                               paths
======  ==============================================  ===========  ==========  ============  ===========
r30-1   outputs masked with the reset register          -25.0 ps     +14.7 ps    +13.6 ps      -
r30-2   AXI masks on a copy of the reset register       -26.9 ps     +9.2 ps     +14.6 ps      +10.1 to
                                                                                               +20.2 ps
r30-3   as r30-1                                        -            +7.1 ps     +15.0 ps      +7.2 to
                                                                                               +21.6 ps
r30-4   pin nets of the masked outputs held from        -            +43.4 ps    +12.9 ps      +73.1 to
        repair                                                                                 +80.5 ps
r30-5   r30-4 again, in a trial of ``make signoff``     -            +43.4 ps    +12.9 ps      same
======  ==============================================  ===========  ==========  ============  ===========

The masks have one core cycle, less the 800 ps AXI port budget and the
33 ps uncertainty, from the core edge that starts the reset to the next AXI
edge. In r30-3 the worst of them ran::

   u_clk_rst.rst_n_held$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)    56.6   1640.3
   _28812_/Y (AND2x4_ASAP7_75t_SL)                          18.6   1711.6
   output1675/Y (BUFx12f_ASAP7_75t_SL)                      18.6   1730.4
   load_slew6659/Y (BUFx6f_ASAP7_75t_SL)                    24.2   1761.7
   load_slew6660/Y (BUFx6f_ASAP7_75t_SL)                    24.5   1790.9
   load_slew6661/Y (BUFx6f_ASAP7_75t_SL)                    26.2   1823.5
   axi_arready (out)                                        10.9   1834.4
   slack (MET)                                                        7.2

The port buffer stands with control and status in the spine at (104.8,
111.2) um, and the pin at (105.6, 0) um below partition 1. The south row has
no cell rows, so repair placed the three slew buffers at (42.3, 102.6),
(16.2, 74.3) and (16.2, 5.4) um, in the spine and the west end, and the
route ran about 250 um where the straight run is 112 um. With the three
buffers removed from a copy, the placement estimate gave the straight wire
110.7 ps of slew at the pin and +64.2 ps of slack. The copy of the reset
register of r30-2 gained nothing, since the wire took the time and not the
reset's own tree, and was dropped. From r30-4 the pin nets of the five
masked outputs are held from repair, and the port buffer drives the
straight wire to the pin.

r30-1 and r30-3 have the same RTL and differ because r30-1's top began
while the top's settings were being edited (comments only); r30-4 and r30-5
gave the same layout.

Sign-off of r30-5 passed every layout, timing, power, IR, DRC and LVS check
at both levels (top setup +50.7 ps, hold +10.7 ps) and failed the bench,
coverage, mutant and gate-level checks, because that trial ran the bench
of release 1.5, whose edge rule refused the mend. Flat timing gave +41.5 ps
setup between registers and +50.0 ps at the ports, +16.8 ps and +7.2 ps
hold, and the clock check put the top's mean register 8.2 ps after the
partitions'.

Release run
-----------

``make signoff`` from a clean checkout of 59d436a (build ``c30``) built the
same top DEF as r30-5 and ended with 0 steps failed: SIGNOFF PASS for the
partition (28 checks) and the top (30), and every own check passed.

===========================================  ===================  ===================
figure                                       release 1.5 (c23)    release 1.6 (c30)
===========================================  ===================  ===================
top setup, hold (sign-off, by the views)     +32.0, +15.2 ps      +50.7, +10.7 ps
flat setup SS, registers and ports           +69.9, +33.3 ps      +41.5, +50.0 ps
flat hold FF, registers and ports            +15.5, +13.2 ps      +16.8, +7.2 ps
flat hold FF at the ports, ``shift``         +11.9 ps             +4.3 ps
top mean register after the partitions'      10.6 ps              8.2 ps
top spares, register to cluster at most      27.9 um              20.0 um
top drop, nominal place and worst offset     0.808%, 1.224%       0.774%, 1.208%
global-route overflow, top                   63 edges             59 edges
hold buffers on the 100 worst setup paths    202 on 58 paths      57 on 41 paths
===========================================  ===================  ===================

The partition's DEF, netlist and parasitics are those of release 1.5, and
its figures are unchanged. Mutant survivors are the listed ones (top 28 and
97, partition 91).

On its layouts ``make eco-drill`` failed 0 of 7 steps (run record
Metal-only ECO drill), and ``make hold-on-setup`` failed as listed.

``make handoff`` failed its view comparison at SS and TT and passed at FF.
The misses are the five masked outputs, whose view setup slack exceeds the
database's::

   axi_arready        output      705.6      674.1     31.5      580.1      580.3     -0.2  MISS
   axi_awready        output      705.2      663.1     42.1      579.8      580.0     -0.2  MISS
   axi_bvalid         output      705.7      652.4     53.3      579.9      580.2     -0.3  MISS
   axi_rvalid         output      711.9      668.6     43.3      572.7      573.0     -0.3  MISS
   axi_wready         output      704.0      662.3     41.7      584.2      584.3     -0.1  MISS
   view compare: FAIL, slow corner, 5 of 46 ports differ by more than 15 ps or are unmatched

Each output is now reached from the reset register at any core edge and
from the slave's register at AXI edges. The view gives each port one
clock-to-output arc, and for these it took the reset register's path (680.2
ps from ``clk`` to ``axi_arready`` at SS) instead of the slave register's
(711.7 ps), which the comparison's database side times. Three trials on
copies of the c30 database, at SS:

- a false path from the core clock to the five ports in the view's
  constraints: the view came out the same, so the model writer does not
  follow it,
- the five port buffers upsized from ``BUFx3`` to ``BUFx12f``: the same
  differences (31.3 to 53.2 ps), so the port wire's driver is not the cause,
- the reset's arcs into the five mask gates disabled while the view is
  written: setup within 0.6 ps, but hold 17.5 to 40.4 ps optimistic, since
  the reset's path is the shortest to these ports.

No trial gave a view that is right for both setup and hold, so the views
ship as written and the comparison stays a listed miss. The database has
652 to 674 ps of setup slack on these ports in the comparison, against the
view's error of at most 53 ps.

What was not checked
--------------------

- The bench finds the internal reset's start at the ports and assumes the
  third or fourth edge after ``rst_n`` falls.
