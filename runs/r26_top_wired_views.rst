R26: the partition's views with their wires, an ECO trial, and the top rebuilt on them
=======================================================================================

R25 left the routed top with setup -60.0 ps at SS in the sign-off run, and
flat timing of the same layout (both netlists with their SPEF) read -110.9
ps on other paths: from the partitions' outputs into the crossbar's
``second_data`` registers (runs/r25). This run finds the cause in the
partition's timing views, corrects the view stage, tries an ECO on R25's
routed top with the corrected views, and rebuilds the top on them. RTL and
synthesis are unchanged (frozen at 269ff08).

The partition's views lacked its wires
--------------------------------------

Two scratch STA sessions timed the worst flat path, from
``u_port3/u_queue.occupied[0]`` through the partition's ``cw_valid`` output
into ``u_buffer.u_xbar.second_data[3][130]``, at SS:

.. list-table::
   :header-rows: 1

   * - 
     - flat (both netlists and SPEFs)
     - top with the partition's slow view
   * - partition clock pin
     - 379.9 ps
     - 386.9 ps
   * - partition output ``cw_valid``
     - 840.0 ps (flop clock at 606.0 ps)
     - 710.9 ps (the view's arc, 324.0 ps)
   * - slack
     - -110.9 ps
     - +20.8 ps

A third scratch session loaded the partition's routed database as
``flow/lib/views.tcl`` does and timed the same arc from ``clk_core`` to
``cw_valid``: 312.7 ps after ``extract_parasitics`` alone, 428.7 ps once the
extraction was written to a SPEF and read back. OpenROAD's timer takes
extracted wires only from a SPEF, so every view written so far (R16 to R25)
left out the partition's wires, its clock tree's among them: the clock
reached ``occupied[0]`` 167.8 ps after the partition's pin without them and
205.0 ps with them, and the output buffer's delay grew from 40.9 to 53.0 ps.
The top's sign-off run, which reads the views, was optimistic by that much
on every path out of a partition. Into a partition the view's clock also
arrived early: setup there was read too pessimistically and hold too
optimistically (the ECO trial below reads hold -18.2 ps at
``u_port1/rx_timestamp[61]`` with the new views, where R25's run met hold).

``flow/lib/views.tcl`` now writes the extraction to a SPEF and reads it back
before ``write_timing_model``, and ``flow/lib/report.tcl`` does the same for
the routed stages' reports, one read for each corner. The partition's slow
view now gives ``cw_valid`` 397.97 ps at the smallest load, against 293.45
ps before; its LEF and SDC are unchanged, byte for byte. The partition's own
sign-off run does not read its views, so its SIGNOFF PASS (R16, R22, R25) is
unaffected; the top's every run up to R25 read the old views.

A second session writing the slow view gave the same file, byte for byte.

ECO trial on R25's routed top
-----------------------------

Two new stages, ``flow/slb_top/eco_repair.tcl`` and
``flow/slb_top/eco_route.tcl``, repair the routed top on its own
extraction: the first extracts ``5_route.odb`` and reads the SPEF for the
slow and the fast corner, repairs slew and capacitance, setup (margin 10 ps)
and hold (margin 5 ps), places only new and resized cells (every other cell
is locked for the legalisation), removes the wires of every net whose pins,
or their cells' masters or places, changed, and routes those nets again in
the global router; the second routes them in detail.

A first ECO repair with the old views read -43.4 ps (TNS -1,940 ps) and hold
+2.5 ps on R25's route, and ended at +10.3 ps and hold +6.8 ps with 118
sizes, 45 slew buffers, one hold buffer and 411 nets to route again. Its
detailed route was stopped when the views' fault was found.

In a second working tree of the same commit, with the corrected views and
make's ``-o`` holding R25's stages up to the detailed route (a plain make
rebuilds the top from its floorplan once the views change), the ECO repair
(four threads, 6 minutes) read:

.. list-table::
   :header-rows: 1

   * - 
     - setup at SS
     - hold
   * - R25's route, extracted, with the corrected views
     - -100.1 ps, TNS -9,726 ps, 672 endpoints under the 10 ps margin
     - -18.2 ps, 292 endpoints under the 5 ps margin
   * - after the repair (new nets without wires)
     - +10.1 ps
     - +6.8 ps

with 35 + 183 resizes (163 to another Vt), 46 slew buffers, 3 clones, 9
pin swaps and 292 hold buffers; 1,175 nets lost their wires. The ECO's
detailed route (four threads) then reported 0 violations at 10% of its
first pass and 4,176,975 at 90%, at up to 34.6 GB, and stopped after 32
minutes with ``Error: checkConnectivity break, net s_axi_araddr[4]`` and a
segmentation fault. The router thus did not keep the wires of the untouched
nets as they were; the next try destroys every signal wire and routes the
whole top again from the ECO's guides. The final stage starts from the
detailed route again, and the ECO stages are built only on demand.

R25's routed top with the corrected views
-----------------------------------------

``signoff run signoff/slb_top.toml --only slack -D views=...`` on R25's
routed top, with the corrected views copied to a folder of their own
(four cores, 11 minutes):

.. code-block:: text

   OPEN  slack        35 of 42 items passed, 659 s
         fail setup/func/SS: -0.1001 ns, u_port3/cw_valid to
              u_buffer.u_xbar.second_data[3][130]$_DFFE_PP_/D;
              398 of 34608 endpoints miss, by 9.78 ns in all
         fail hold/func/SS: -0.002974 ns, rx_timestamp1[61] to
              u_port1/rx_timestamp[61]; 12 of 34598 endpoints miss
         fail hold/func/TT: -0.013111 ns, the same path; 233 endpoints
         fail hold/func/FF: -0.018163 ns, the same path; 290 endpoints
         (shift mode: the same three hold figures)

Against the old views' -60.0 ps, setup now misses by 100.1 ps on the path
that flat timing found (-110.9 ps there), and hold misses at the
partitions' ``rx_timestamp`` inputs, by 18.2 ps at FF. Every repair of
R25's top was made against the short arcs. The clock tree stage read the
views' clock latency nearly as before: it balanced the partitions at 584.7
ps before its delay buffers in R25 and at 592.4 ps with the corrected views
(``FLW-0044`` in the tree stage's logs).

Top rebuilt on the corrected views
----------------------------------

The corrected views change the top's inputs from the floorplan on, so
``make THREADS=8`` (to the tree) and ``make THREADS=14`` (from the global
route stage on) rebuilt the top in a working tree of its own, with the
partition's stages copied from the main build folder (only its views were
written again): floorplan 14:23, placement 14:37, tree 14:59. A first global
route stage was stopped with its make at 15:44; the stage ran again from the
tree's database to 16:34, the pilot route to 17:02.

.. list-table::
   :header-rows: 1

   * - 
     - R25 (old views)
     - R26 (corrected views)
   * - tree stage: partitions before their delay buffers, target
     - 584.7 ps, 670.5 ps
     - 592.4 ps, 669.2 ps
   * - after the tree (tree stage's report)
     - met, hold -15.3 ps
     - -1.05 ps, hold +1.39 ps
   * - first global route
     - -48.6 ps, TNS -3,011 ps
     - -37.3 ps, TNS -1,986 ps, hold -15.5 ps
   * - end of the global route stage
     - met, hold +5.9 ps
     - met, hold +9.7 ps
   * - pilot route, extracted
     - -84.4 ps, TNS -8,366 ps, hold +7.6 ps, 7,072 violations
     - -51.6 ps, TNS -6,810 ps, hold +13.8 ps, 6,619 violations
