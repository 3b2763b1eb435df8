Release 1.1: flat port timing
=============================

Release 1.0 passed sign-off at both levels, but flat timing across the
hierarchy with the port budgets read -0.5 ps of setup at SS in ``func`` and
``bist``. This record reads the failing paths, names their cause, and gives
the trials that closed them. Every trial ran the top's flow from the same
partition (the release 1.0 layout, unchanged in this release) on 4 threads,
each in a work folder of its own, and was judged by the flat timing script
as it now stands, which writes the worst port paths with their clock
arrivals.

The failing paths
-----------------

The release 1.0 layout, read flat at SS in ``func`` (``bist`` is the same):

=======================================  ========  ======  =======  =============================================
end                                      slack     launch  capture  what the path holds
=======================================  ========  ======  =======  =============================================
``u_fill.port_data[226]`` from           -0.5 ps   504.3   409.3    port wire 48 ps, 8 buffers and inverters of
``fill_valid``                                                      the 256-load enable tree 225 ps, the load
                                                                    mux 38 ps, then three hold buffers 91 ps
``u_fill.u_gate.u_icg/ENA`` from         +3.1 ps   504.3   254.4    the same enable tree into the fill unit's
``fill_valid``                                                      clock gate, whose setup time is 51 ps
``u_split.credit_ready`` from            +4.8 ps   504.3   428.4    16 cells of the credit check, one hold buffer
``ftq_start[0]``
=======================================  ========  ======  =======  =============================================

Launch is the late clock arrival at the register nearest the mean, where
the input budget counts from, and capture the early arrival at the capture
register, both in ps. The same paths lead the top's own sign-off, which
gave +14.3 ps at the fill unit's clock gate.

Two causes stand out:

- Hold delay at the data pins. Each fill data register takes ``fill_data``
  (about 100 ps of path) and the enable ``fill_valid`` (about 400 ps) through
  one mux. Hold repair of the routed top put three buffers (91 ps at SS)
  between the mux and the register to give ``fill_data`` its hold margin at
  FF, and so slowed the enable by the same amount. The fetch port's input
  registers had up to five such buffers (170 ps) behind their mux.
- Clock balance. Flat, the top's registers arrived at 450.1 ps on average
  and the partitions' at 481.3 ps (early and late averaged, SS). The port
  budgets count from the mean over all 20,559 registers, 466.6 ps, so the
  fetch and fill capture registers, among the top's earliest, gave up about
  30 ps flat that the top's own sign-off, whose mean counts the top's
  registers alone, does not see. The register roots were tapped from the
  spine's centre, one stage ahead of the partition gates.

The 1,170 drivers without parasitics in the flat runs are the unused
inverted carry outputs (``CON``) of full adders, 242 in the top and 116 in
each partition. None of them drives a load, so no timed path passes through
them. The flat loader now fails on any driver with a load and no
parasitics, and on more than 1,170 in all.

Trials
------

=====================================================  ==============  ===========  ==========  ===========
trial                                                  flat port       flat reg.    flat hold   top's own
                                                       setup, SS       setup, SS    FF          setup, SS
=====================================================  ==============  ===========  ==========  ===========
release 1.0 layout                                     -0.5 ps         +51.5 ps     +19.3 ps    +14.3 ps
no hold ECO at all (for reference)                     +1.0 ps         +44.4 ps     -1.8 ps     -
hold pads behind the port buffers in the ECO, and no   +0.8 ps         +50.9 ps     +19.3 ps    +17.8 ps
hold repair on data nets under 150 ps of setup
the same at the clock tree stage, and register roots   +17.2 ps        +106.9 ps    +18.1 ps    +22.6 ps
one stage later
and SLVT for repair and the ports' paths               +59.4 ps        +90.6 ps     +11.3 ps    +58.8 ps
=====================================================  ==============  ===========  ==========  ===========

The top's own setup is the hold ECO's figure with the partitions' views.
With pads in the ECO alone, the fill enable's paths left the worst list,
but the clock gate's enable and the fetch port's registers, whose hold
buffers came from the repair after the clock tree, stayed near zero. Padding
there too, and driving the register roots from the half buffers beside the
partition gates, moved the top's registers to 485.4 ps against the
partitions' 478.6 ps, so flat and top-level means agree within 4 ps. The
fetch paths still carried up to five hold delays behind a port buffer that
fans out to both long and short branches, and the fill gate's enable had no
faster cell left in RVT and LVT. With SLVT in the libraries, repair swapped
2,437 of the top's 38,220 cells (6.4%), and the port path script 17 more.

Flat timing with the ports then passed by +59.4 ps at SS. The make
signoff trial of that commit showed that repair had also swapped registers,
lockup latches and clock gates to SLVT, which the scan and power scripts
did not yet read. SLVT is now barred for those cells, so it serves logic
and buffers alone: in the last trial 1,001 cells of the top (2.6%), with
flat port setup at +50.2 ps. The scan shift, workload power, gate-level
models and layout pictures read SLVT cells too. That trial gave 1,171
unloaded carry outputs without parasitics, one more than release 1.0,
since repair left one more adder's inverted carry unused.

Final run
---------

``make signoff`` from a clean checkout of adc41e3, with an empty build
folder, ended with 0 steps failed and SIGNOFF PASS at both levels. After
the clock tree, 53 hold pads went behind 36 input ports' buffers and 417
data nets were kept from hold repair; the routed hold ECO added 90 pads at
81 ports and kept 609 nets. The port path step found one path under 60 ps
and no cell on it to swap, so the 1,001 SLVT cells all come from repair. The
partition's layout is that of release 1.0, and the top's layout equals
the last trial's.

==========================================  ==============  ==============
figure                                      release 1.0     release 1.1
==========================================  ==============  ==============
flat setup at the ports, SS                 -0.5 ps         +50.2 ps
flat setup between registers, SS            +51.5 ps        +78.7 ps
flat hold between registers, FF             +19.3 ps        +19.1 ps
flat hold at the ports, FF                  +29.4 ps        +4.9 ps
top setup, sign-off (partition views)       +14.3 ps        +50.3 ps
top hold, sign-off, FF                      +18.4 ps        +14.2 ps
top's registers, mean arrival, SS           488.0 ps        538.3 ps
partitions' registers, mean arrival, SS     523.1 ps        518.5 ps
latest register (limit 595 ps)              541.1 ps        573.8 ps
skew across partitions (limit 100 ps)       39.6 ps         41.7 ps
clock slew at TT pins, top (limit 60 ps)    51.1 ps         51.4 ps
SLVT, top's own and block                   0.0%, 0.0%      2.6%, 1.2%
idle and partial load of the block, TT      1.7%, 37.7%     1.8%, 37.3%
idle and partial load of the block, SS      2.8%, 38.5%     3.1%, 38.3%
top's IR drop, nominal and worst offset     1.058%, 1.368%  1.057%, 1.368%
top's global-route overflow                 128 edges       106 edges
top's placed cells                          38,064          38,315
==========================================  ==============  ==============

The flat port report of the run (``build/ifu_top/flat/func_slow_ports_setup.txt``)
begins:

.. code-block:: text

   clock core_clk: mean arrival 486.9 ps at the registers (top 497.7 ps over 9703 registers, partitions 477.3 ps over 10856 registers)
   slack_ps   launch_ps    capture_ps   startpoint                               endpoint
   50.2       554.3        445.2        u_reasm.u_retbuf.output_entry[77]$_DFFE_PP_/QN dec_data[77]
   56.3       528.7        464.2        ftq_len[1]                               u_split.in_mask[1]$_DFFE_PP_/D
   57.5       528.7        466.7        ftq_len[1]                               u_split.in_last_parcel[3]$_DFFE_PP_/D

What limits the ports now is the decode output from the return buffer's
late registers, and the fetch length into the splitter's masks. The top's
registers now arrive 20 ps after the partitions', since the half buffer
adds more than the 31 ps it was to make up. That spends 21 ps of the
insertion limit and costs the outputs, which keep +50.2 ps. The port hold
at FF is the thinnest figure left: +4.9 ps flat, at ``axi_arvalid`` into the
AXI read data register in ``shift``, where the top's own sign-off, with its
mean over the top's registers alone, gives +14.2 ps. Global routing of the
top still leaves 106 edges one track over, listed in ``signoff/pending``.
