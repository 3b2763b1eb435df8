Metal-only ECO drill of release 1.4
===================================

``make eco-drill`` ran on the layouts of the release 1.4 ``make signoff`` run,
in its clean checkout of b97a29d. (The drills of release 1.2, on the
layouts of f9a50d3, and of release 1.3, on those of 37e3ebc, passed the
same steps; their figures are in git history.) It applies the three patches in ``eco/``
to a copy of the sources, makes the same changes from spare cells and tie
cells on copies of both levels' routed databases, writes the ECO layouts
with the flow's final stage and GDS merge, and judges them. The top's drill
uses the base partition's views and GDS. ``make eco-drill`` ended with
0 of 7 steps failed, in about 40 minutes beside the release's other runs,
most of it in the sign-off decks.

=======================================  ===========  ==========================================
change                                   level        cells used
=======================================  ===========  ==========================================
revision 1: ``ID`` reads ``0x4D570101``  top          tie-high of ``u_csr.g_rev[0]``
memory test start needs the strobe of    top          ``spare_11_nand2_0``, ``spare_11_inv1_0``
the mask's byte (``axi_wstrb[0]``)                    (at most 9.9 um from the register)
start taken only in the BIST select      partition    ``spare_02_nand2_0``, ``spare_02_inv1_0``,
and between sweeps                                    ``spare_02_nor2_0`` (13.9 um)
=======================================  ===========  ==========================================

The router rerouted 7 nets of the top and 8 of the partition, and left no
marker. The spares' inputs that a change takes leave their tie net, and the
tie net keeps the rest.

Results
-------

Each sign-off run had its own folder (``build/eco/signoff_LEVEL_GROUP``), and
its configuration was the level's own with the layout, the design and the
synthesized netlist of the patched sources in place, and with the base
layers of the base layout frozen.

===========================================  =====================================================
check                                        result
===========================================  =====================================================
sign-off ``frozen``: base layers, pins and   pass at both levels: 0 cells added, removed, resized
outline against the base layout              or moved; 8 nets rerouted (partition), 7 (top)
sign-off ``rtl``: ECO netlist against the    pass at both levels
patched RTL
sign-off ``equiv``: ECO netlist against the  pass at both levels
synthesis of the patched RTL
sign-off timing (corners, parasitics,        pass at both levels; partition setup +273.4 ps, hold
slack, clocks, electrical, sdc,              +14.9 ps; top setup +55.5 ps, hold +11.2 ps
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
- The project's equivalence tool proved the partition's ECO netlist in a
  trial of the drill, but its proof of the top's patched RTL against its
  synthesis ended undecided, as it does on the unpatched top. The drill
  uses sign-off's proofs instead.
