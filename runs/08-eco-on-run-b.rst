ECO stage on the routed database
================================

Run B's sign-off (run record "Second pass", Sign-off of run B) missed setup by 0.49 ns at the slow corner, on bank
writes from ``u_pbuf.state[0]``, and found 75 pins over their slew limit, 59 over their capacitance limit, 4 antenna
nets and one router short. The misses sit on long nets whose detailed routes run far longer than the placement
estimate that the route stage repaired on. The ECO stage (``flow/eco.tcl``) now repairs them on the routed database
and sits in the chain between the antenna stage and the finish stage: ``5_antenna.odb``, ``6_eco.odb``, then
``final.odb``.

Every figure below was measured on a copy of run B's ``5_antenna.odb`` in a scratch build
(``make -o build/pnr/5_antenna.odb eco``, four threads). No whole sign-off run was made of the result.

The stage
---------

One round of the stage:

- takes the fill out and starts an incremental global route;
- mends each net that is over a slew or capacitance limit on its extracted load: an SRAM input gets a ``buf_4`` of
  its own beside the pin, any other net's driver the next size with twice the drive, and a driver with no larger
  size a buffer behind it;
- runs ``repair_design`` with 20% slew and capacitance margins, the case analysis on ``scan_en`` and ``test_mode``
  lifted as in the route stage, then setup repair (0.1 ns margin) and hold repair (0.05 ns), without buffer removal;
- legalizes the new and resized cells with every other cell locked;
- takes the wires off each net whose pins were added, moved or changed master, and off the nets of the last router
  markers, then ends the incremental global route and routes in detail (at most ten passes);
- puts the fill back and extracts the block again.

Timing rounds repeat while a slack, slew or capacitance miss is left (at most two). Antenna rounds repeat
``repair_antennas`` and the same routing while a net is over the ratio (at most three). Marker rounds (at most two)
move the cells beside a marker that outlived the rounds above by 10 sites and route their nets again.

Parasitics follow the specification's corners: the kit's rules give the nominal extraction, whose capacitance is
scaled by 1.12 for the slow corner's maximum RC and by 0.88 for the fast corner's minimum, in the SPEF's unit, as in
sign-off's parasitics of run B. With these, the stage's first report matches sign-off's figures for run B exactly.
The route stage still reads one nominal SPEF for every scene, which is why it reported +0.189 ns where sign-off found
-0.49.

Causes and fixes
----------------

The first two items stopped the earlier stage or left its misses; the last two were changed on the way but did not
stop the router.

- **Extraction in the routing session.** ``extract_parasitics`` rewrites the wires that it reads and drops the
  router's patches. In our first trial the next detailed route stopped with DRT-1010 (a non-orthogonal wire) on 111
  nets that no repair had touched, each at an off-grid SRAM pin. The earlier stage met the same error and then
  stripped every net whose wire held an extended point: 4,326 nets on run B's database, most of them the router's
  ordinary wires. On the first pass's database its router's first pass stood at 248,000 markers when it was stopped
  after 968 s. The stage now extracts a written copy of the block in a session of its own (``flow/extract.tcl``)
  and strips only the changed nets.
- **Repair on the estimate.** ``repair_design`` finds its misses on the extraction but sizes and buffers on the
  placement estimate. ``net13918`` (bank B1, ``A_DIN[26]``) has 0.57 pF and 2.3 kOhm over 700 um between its
  ``buf_8`` and the pin, about three times its placement length. In our second trial ``repair_design`` called 170
  such nets repaired with one buffer, and 38 pins stayed over the slew limit and 33 over the capacitance limit.
- **Fill.** The earlier stage placed fill before the detailed route. The stage takes the fill out before each round
  and puts it back after each route, since the extraction counts the fill's Metal1 under the wires.
- **Held nets.** The earlier stage released the held clock nets for the diodes and did not hold them again; they are
  now held again after each antenna repair.

Before and after
----------------

Slack in ns. Slew and capacitance count pins at the slow and the fast corner in func (capture and shift give the
same). The count leaves out the output pads' board side and the SRAM outputs, which sign-off holds to the SDC's
limits. Sign-off's 59 and 15 capacitance pins for run B include 18 and 8 SRAM outputs (``A_DOUT``), which need a
``set_max_capacitance`` in the SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B's ``5_antenna.odb``
     - After the ECO
   * - setup, func, slow
     - -0.493
     - +0.157
   * - hold, func and capture, fast
     - +0.017
     - +0.062
   * - hold, shift, fast
     - +0.279
     - +0.279
   * - pins over the slew limit (slow, fast)
     - 75, 26
     - 1, 0 (bank A3, ``A_DIN[16]``: 0.60 ns against 0.595)
   * - pins over the capacitance limit (slow, fast)
     - 41, 7
     - 0, 0
   * - antenna nets
     - 4
     - 0
   * - router markers
     - 1
     - the same Metal3 short of ``_16696_`` to VDD, listed at 2 points
   * - cells added
     - none
     - 60 ``buf_4``, 17 ``buf_1``, 4 ``buf_8``, 3 ``buf_2``, 1 ``dlygate4sd3_1``, 57 diodes; 42 cells resized
   * - wall time, peak memory
     - not applicable
     - 1,633 s, 5.6 GB

From ``build/pnr/6_eco.rpt`` of trial 5, made by ``flow/eco.tcl`` of commit ``4e6cc0b`` before its last comments were
reworded. The antenna and marker rounds show slack and electrical counts from the last timing round's extraction;
only the last row is extracted again::

                                    setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                     func     func  capture    shift  slow/fast  slow/fast     nets  markers
    routed, extracted              -0.493    0.017    0.017    0.279      75/26       41/7        4        1
    extracted loads: 53 buffers at SRAM inputs, 41 drivers resized, 0 buffers behind drivers
    timing round 1: 271 changed nets and 1 others at markers routed again
    timing round 1, routed          0.159    0.064    0.064    0.279        1/1        1/0       31        1
    extracted loads: 2 buffers at SRAM inputs, 1 drivers resized, 0 buffers behind drivers
    timing round 2: 12 changed nets and 1 others at markers routed again
    timing round 2, routed          0.160    0.064    0.064    0.279        0/0        0/0       32        2
    antenna round 1: 32 changed nets and 1 others at markers routed again
    antenna round 1, routed         0.160    0.064    0.064    0.279        0/0        0/0        0        2
    marker round 1: 2 changed nets and 0 others at markers routed again
    marker round 1, routed          0.160    0.064    0.064    0.279        0/0        0/0        0        2
    marker round 2: 0 changed nets and 1 others at markers routed again
    marker round 2, routed          0.160    0.064    0.064    0.279        0/0        0/0        0        2
    after the ECO, extracted        0.157    0.062    0.062    0.279        1/0        0/0        0        2
    cells added: sg13g2_dlygate4sd3_1 1 sg13g2_buf_1 17 sg13g2_buf_4 60 sg13g2_buf_2 3 sg13g2_buf_8 4 sg13g2_antennanp 57
    run time 1630 s

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - scaled SPEFs per corner, extraction in the routing session
     - stopped at the first detailed route with DRT-1010 on 111 untouched nets
   * - 2
     - extraction of a written copy in a session of its own
     - 1,034 s, 5.6 GB; setup +0.186, hold +0.063, 38 and 24 slew pins, 13 capacitance pins (its own report counted 20 bus-named output pads as well), no antenna net, the
       short to VDD left (listed twice by the router); its last line failed, since the script was changed while it ran
   * - 3
     - repair on the extracted load
     - stopped with STA-0116 in ``replace_cell`` (both corners' cells match one name)
   * - 4
     - the same, mended
     - 1,461 s, 5.6 GB; setup +0.157, hold +0.062, one slew pin at the slow corner in the last extraction only,
       no antenna net, the short to VDD left after two rounds that routed its net from scratch
   * - 5
     - fill after each route; marker rounds move the cells beside a marker
     - the table above; the short to VDD came back at the same place after its cells moved

Open
----

- One SRAM data pin (bank A3, ``A_DIN[16]``) is 5 ps over its slew limit at the slow corner. Its net was routed
  again in the antenna round, after the last timing round; the antenna and marker rounds do not extract again, so
  no round saw it.
- The Metal3 short of ``_16696_`` to VDD beside a via stack of the grid is left. Routing its net from scratch, and
  moving its cells by 10 sites, both gave the same short again; the grid's via stack at that place needs reading.
- The SRAM outputs' capacitance (``A_DOUT``) waits for a ``set_max_capacitance`` in the SDC.
- The route stage repairs on one nominal SPEF for every scene and reports slack that sign-off does not confirm.
- The scale factors 1.12 and 0.88 were read from the headers of sign-off's SPEFs for run B, and no document of the
  specification states them.
- Each round routes the whole block's first passes again (about 5 minutes here), so the stage takes about 27 minutes.
- No ``signoff run`` was made of the ECO's database, and neither the finish stage nor the views were run on it. The
  stage was not tried on the new 3:2 floorplan; it reads no coordinates of run B's.
