Base-layer fill under a metal-only change
=========================================

The next change to the chip is a metal-only ECO, and sign-off's frozen base layers compare the fill as well as the
cells. The finish stage (``flow/finish.tcl``, which runs ``flow/seal_fill.py``) draws the Activ and GatPoly fill, so
that fill must come out the same whatever the metal does. We read the fill script for its inputs and then ran the
finish stage on run I's database (4fb66de) with and without one changed Metal3 wire.

Inputs of the fill
------------------

``seal_fill.py`` draws exactly two base-layer fills, both in ``feol_fill``: Activ:filler (1/22) squares of 3.4 um
on a 5.0 um pitch and one GatPoly:filler (5/22) bar across each square. Both are cut from one lattice of units, so
they share their inputs:

- the inside of the kit's seal ring (EdgeSeal 39/0), less 2.0 um. The ring's PCell takes only the die's width and
  height from the database;
- the extent of every cell placed in the top cell of the streamed DEF, grown by 1.5 um. This covers standard cells
  with their fillers, decaps and diodes, I/O cells and their fillers, bond pads and SRAMs. Via cells (``VIA_``) are
  left out by name. A cell's extent is the box of its master's kit GDS on all layers, so it follows placement,
  orientation and master only;
- the lattice origin, which is the lower left corner of the remaining area, snapped to the 5 nm grid.

No metal layer, density figure or routing shape enters. The metal fill runs before it but only adds shapes on the
metal fill datatypes of the top cell. The kit's own Activ/GatPoly and Metal1 to Metal5 fill steps are switched off
(``no_activ``, ``no_metal``), and its TopMetal step draws only TopMetal1 and TopMetal2 fill. The densities at the end
are printed and never fed back. The other base layers come from the cells' kit GDS and the seal ring. The DEF
stream adds top-level shapes only on the metal and via layers and the die area (189/4).

No fix was needed, so ``flow/`` is unchanged.

Test
----

The change adds a 20 um Metal3 stub to net18634 (a buffer net, ``place18635`` X to ``place18634`` A), from the
end of its Metal3 segment at x 1,810.08 um, y 2,352.84 um to x 1,830.08 um, on free tracks. The stub runs between
two rows of Activ fill, 0.46 um below one row and 0.94 um above the other, with 10 fill squares within 1 um of it, so
a metal keep-out of 0.46 um or more in the fill would have taken squares out. It is made with a wire encoder
(``add_stub.tcl``) and was not checked for DRC or antenna rules. The finish stage's DEF differs from the original
in this one line::

    NEW Metal3 ( 1810080 2352840 ) ( 1830080 * ) ;

Both databases went through the finish stage exactly as the make rule runs it, on two threads (166.6 s and
166.0 s, against 91.5 s on eight threads in run I). Apart from times and paths, the stage logs differ only in the
Metal3 fill count (537,797 and 537,783 pieces). ``scripts/base_layer_xor.py`` compares flat, in 500 um tiles,
every layer of either GDS outside the metal stack (Metal1 to TopMetal2, their vias, MIM, Passiv, dfpad, Polimide), so
marker layers are compared as well. It fails on any difference. The commands were::

    cp <run I>/pnr/6_eco.odb build/orig/pnr/6_eco.odb
    ECO_INPUT=build/orig/pnr/6_eco.odb ECO_OUTPUT=build/eco/pnr/6_eco.odb \
      openroad -exit -threads 2 -no_init runs/base-fill/add_stub.tcl
    PNR_DIR=build/orig/pnr openroad -exit -threads 2 -no_init flow/finish.tcl
    PNR_DIR=build/eco/pnr openroad -exit -threads 2 -no_init flow/finish.tcl
    $PYTHON_EXE scripts/base_layer_xor.py build/orig/pnr/final.gds build/eco/pnr/final.gds
    $PYTHON_EXE scripts/base_layer_xor.py build/orig/pnr/final.gds build/eco/pnr/final.gds \
      --layers 30/0 30/22 10/0 10/22
    $PYTHON_EXE runs/base-fill/spoil_fill.py build/eco/pnr/final.gds build/bad/final.gds
    $PYTHON_EXE scripts/base_layer_xor.py build/eco/pnr/final.gds build/bad/final.gds
    $PYTHON_EXE scripts/base_layer_xor.py <run I>/pnr/final.gds build/orig/pnr/final.gds

Results
-------

Every one of the 18 base layers in the GDS is identical (``PASS: 18 layers identical``, 416 s on two threads).

.. list-table:: Base layers, original and changed run (areas flat over the chip)
   :header-rows: 1

   * - Layer
     - Area (um2)
     - XOR pieces
     - XOR (um2)
   * - Activ 1/0
     - 2,536,917.962
     - 0
     - 0
   * - Activ:filler 1/22
     - 555,758.560
     - 0
     - 0
   * - GatPoly 5/0
     - 1,096,073.410
     - 0
     - 0
   * - GatPoly:filler 5/22
     - 365,377.600
     - 0
     - 0
   * - Cont 6/0
     - 412,932.634
     - 0
     - 0
   * - pSD 14/0
     - 2,728,403.291
     - 0
     - 0
   * - DigiBnd 16/0
     - 1,810,216.541
     - 0
     - 0
   * - SRAM 25/0
     - 1,297,908.892
     - 0
     - 0
   * - SalBlock 28/0
     - 9,444.600
     - 0
     - 0
   * - NWell 31/0
     - 2,589,422.776
     - 0
     - 0
   * - EdgeSeal 39/0
     - 47,777.520
     - 0
     - 0
   * - EdgeSeal 39/4
     - 8,144,514.000
     - 0
     - 0
   * - Substrate 40/0
     - 622,381.978
     - 0
     - 0
   * - ThickGateOx 44/0
     - 46,282.364
     - 0
     - 0
   * - TEXT 63/0
     - 0 (texts only)
     - 0
     - 0
   * - Recog 99/31
     - 11,959.108
     - 0
     - 0
   * - EXTBlock 111/0
     - 10,042.369
     - 0
     - 0
   * - prBoundary 189/4
     - 8,144,514.000
     - 0
     - 0

The fill in each run is 48,076 Activ squares and 48,076 GatPoly bars, as in run I. The same script on the metal
layers (116 s) finds the change, so the comparison is not blind to it:

.. list-table:: Metal2 and Metal3, original and changed run
   :header-rows: 1

   * - Layer
     - Area original (um2)
     - Area changed (um2)
     - XOR pieces
     - XOR (um2)
   * - Metal2 10/0
     - 1,524,175.381
     - 1,524,175.381
     - 0
     - 0
   * - Metal2:filler 10/22
     - 2,248,975.000
     - 2,248,975.000
     - 0
     - 0
   * - Metal3 30/0
     - 2,861,270.916
     - 2,861,274.907
     - 1
     - 3.991
   * - Metal3:filler 30/22
     - 1,401,008.000
     - 1,400,994.000
     - 14
     - 14.000

The stub's XOR is the wire from x 1,810.225 um (the Via2 pad's edge) to 1,830.18 um, and the 14 pieces are the
1 um Metal3 fill squares that it displaced.

The script was seen to fail on a bad input. ``spoil_fill.py`` copied the changed run's GDS with one Activ fill
square taken out at (1,113.4, 1,743.4) um and one GatPoly fill bar at (2,263.2, 74.1) um moved 1 um to the right.
The comparison of the two printed ``FAIL: 2 of 18 layers differ: Activ 1/22, GatPoly 5/22`` (1 piece of 11.56 um2
and 2 pieces of 2.0 um2 each) and exited with status 1, with every other layer identical. It also stops with status
1 on a GDS that does not exist (``cannot read build/none.gds``) and on a requested layer that neither GDS holds
(``no shapes on 77/7 in either GDS``).

The finish stage on two threads gives the same base layers as run I's own ``final.gds`` made on eight: the script
found all 18 identical between the two (412 s).

Not checked
-----------

- One change on one net was tried. A change that moves, adds or swaps a cell (a filler for a spare gate, say) does
  move the fill, and is not metal-only under sign-off. Each round of the ECO stage (``flow/eco.tcl``) takes the
  filler cells out and places them again, and its antenna rounds add diodes, so a metal-only change cannot run
  through those rounds.
- Texts are not compared (TEXT 63/0 holds only texts), and neither are cell names or the hierarchy.
- The stub was not checked for DRC, antenna or connectivity, and no sign-off was run on either GDS.
