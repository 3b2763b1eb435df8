Metal-only ECO drill of release 1.6
===================================

``make eco-drill`` ran on the layouts of the release 1.6 ``make signoff`` run,
in its clean checkout of 59d436a (build ``c30``). The drills of releases 1.2
to 1.5, on the layouts of f9a50d3, 37e3ebc, b97a29d and c957f61, passed the
same steps, and their figures are in git history. The drill applies the three
patches in ``eco/`` to a copy of the sources, makes the same changes from
spare cells and tie cells on copies of both levels' routed databases, writes
the ECO layouts with the flow's final stage and GDS merge, and judges them.
The top's drill uses the base partition's views and GDS. ``make eco-drill``
ended with 0 of 7 steps failed in 45 minutes (2,683 s over its steps), of
which the sign-off runs took 43 and the top's DRC alone 21, while the
release run's own checks ran beside it.

=======================================  ===========  ==========================================
change                                   level        cells used
=======================================  ===========  ==========================================
revision 1: ``ID`` reads ``0x4D570101``  top          tie-high of ``u_csr.g_rev[0]``
memory test start needs the strobe of    top          ``spare_12_nand2_0``, ``spare_12_inv1_0``
the mask's byte (``axi_wstrb[0]``)                    (at most 6.2 um from the register)
start taken only in the BIST select      partition    ``spare_02_nand2_0``, ``spare_02_inv1_0``,
and between sweeps                                    ``spare_02_nor2_0`` (12.3 um)
=======================================  ===========  ==========================================

The router rerouted 7 nets of the top and 8 of the partition, and left no
marker. At the top it cleared one marker of its first pass by moving short
pieces of neighbouring nets, so sign-off's ``frozen`` check counts 9
rerouted nets there. The spares' inputs that a change takes leave their tie net, and
the tie net keeps the rest.

Results
-------

Each sign-off run had its own folder (``build/eco/signoff_LEVEL_GROUP``), and
its configuration was the level's own with the layout, the design and the
synthesized netlist of the patched sources in place, and with the base
layers of the base layout frozen. The configurations include the level's
limits, so they carry the full-load window of the power and IR checks
(2,935 to 7,383 ns) as well, but the drill's groups run neither check.

===========================================  =====================================================
check                                        result
===========================================  =====================================================
sign-off ``frozen``: base layers, pins and   pass at both levels: 0 cells added, removed, resized
outline against the base layout              or moved; 8 nets rerouted (partition), 9 (top)
sign-off ``rtl``: ECO netlist against the    pass at both levels
patched RTL
sign-off ``equiv``: ECO netlist against the  pass at both levels
synthesis of the patched RTL
sign-off timing (corners, parasitics,        pass at both levels; partition setup +283.4 ps, hold
slack, clocks, electrical, sdc,              +17.7 ps; top setup +50.7 ps, hold +10.7 ps
constrained, exceptions)
sign-off ``routing``                         pass at both levels
sign-off ``drc``, ``lvs``                    pass at both levels
layer XOR below M1, partition                16 layers equal
layer XOR below M1, top                      18 layers equal
layer XOR on a copy with one cell moved      12 of 16 layers differ, as it must
===========================================  =====================================================

The layer XOR (``scripts/eco_xor.py``, the klayout module) compares every
layer that the GDS holds below M1 in the kit's layer map, flattened: well,
fin, P_SUB pin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT,
SLVT (top only), LVT and BOUNDARY, and the layers that the map does not
name (235/0, and 31/0 in the top). M1 is the first layer that routing may
touch. The router draws no M1 wire, but its V1 vias down to the cells' pins
carry M1 enclosures, so M1 and everything above it are left out.

What was not checked
--------------------

- The testbench is not run on the ECO layouts. The locked bench holds the
  base function (it expects ``ID`` to read 0x4D570100), and the
  equivalence to the patched RTL stands for it.
- Equivalence compares the ECO netlists with ``tst_scan_en`` at 0, and the
  scan outputs are left out, so the scan chains through the changed
  registers are not compared.
- The DRC deck ran on a sample of windows, as in every sign-off run of this
  project: 36 of the partition's 100 and 231 of the top's 1,152. Nothing
  shows that the rerouted nets lie in the windows drawn. The router's own
  check and sign-off's routing check cover every net.
- The drill runs no power or IR check, so the ECO layouts' power and
  drop at full load are not measured. The release run's figures are those
  of the base layouts.
- The project's equivalence tool proved the partition's ECO netlist in a
  trial of the drill, but its proof of the top's patched RTL against its
  synthesis ended undecided, as it does on the unpatched top. The drill
  uses sign-off's proofs instead.
