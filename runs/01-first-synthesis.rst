First synthesis
===============

Run on commit ``fd10aaf`` with ``flow/synth.tcl`` (Yosys, slow-corner Liberty, the kit's delay-mapping ABC script at
8.696 ns). ``LANES`` is 4. The count decides the planned size, which the specification gave as about 30,000 cells.

From ``build/synth/cells.rpt`` and ``cells_unbuffered.rpt``::

    30287 3.24E+06 cells
        1 4.53E+04   RM_IHPSG13_1P_512x16_c2_bm_bist
       12  1.8E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
     4124 2.02E+05   sg13g2_dfrbpq_1
       58 1.79E+03   sg13g2_slgcp_1
     1764 1.28E+04   sg13g2_tiehi
     1758 1.28E+04   sg13g2_tielo
    27758 3.22E+06 cells          (ABC buffers mapped out)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - First synthesis
   * - Cells, macros and pads included
     - about 30,000
     - 30,287
   * - Standard cells without ABC buffers and tie cells
     -
     - 24,155
   * - Standard-cell area
     - 0.8 mm2 after scan, tree and repair
     - 0.419 mm2 before scan, tree and repair
   * - Flip-flops
     -
     - 4,124
   * - Clock gates
     -
     - 58

The count lies on the plan, so the specification keeps its figure of about 30,000 cells. About 2,500 of the 3,522 tie
cells hold the SRAMs' BIST, mask and delay pins. Each drives one pin, because the kit's fanout limit of 8 applies to
them too. The standard-cell area is about half of the plan's estimate, which had allowed for scan, the clock tree and
repair; the outline is recomputed from the placed area of the first full pass.

Not checked in this run: timing (read at placement), and the equivalence of the netlist with the RTL.
