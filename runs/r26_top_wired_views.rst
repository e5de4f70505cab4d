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
   * - repair on the pilot's extraction, slow and fast
     - from -84.4 ps and hold -7.0 ps to met and hold +10.0 ps
     - from -51.6 ps and hold -17.5 ps to met and hold +10.0 ps: 132 slew
       buffers, 255 sizes (180 to another Vt), 14 pin swaps, 229 hold
       buffers
   * - detailed route
     - 0 violations after pass 8 of 18, 63 min at up to 36.9 GB
     - 0 violations after pass 9 of 18, 60 min at up to 36.8 GB

Violations after each pass of the detailed route: 30725 6838 5430 259 63 30
29 28 28 0. The final stage and the GDS followed (to 18:18).

Sign-off subsets on the rebuilt top
-----------------------------------

Three ``signoff run --only`` subsets ran side by side on the rebuilt top,
each with its own output folder (timing on five cores, layout on four, drc
on three):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 101 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  power        8 of 8 items passed, 432 s
   PASS  macros       19 of 19 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 498 s
   OPEN  ir           0 of 2 items passed, 754 s
         fail drop/VDD: 2.6557 % (at most 2), 18.6 mV at u_buffer.u_slice5.u_link.u_ram
         fail drop/VSS: 2.7241 % (at most 2), 19.1 mV, the same RAM
   OPEN  electrical   11 of 13 items passed, 734 s
         fail slew/func/SS: 9 pins over; worst _141026_/A1 0.3265 ns (at most 0.32)
         fail slew/shift/SS: the same 9 pins
   PASS  parasitics   3 of 3 items passed, 735 s
   OPEN  slack        37 of 42 items passed, 737 s
         fail setup/func/SS: -0.061634 ns, u_buffer.u_xbar.buffer_count[2][0]/QN to
              u_buffer.u_xbar.head_data[1][225]/D; 117 of 34608 endpoints miss,
              by 2.157 ns in all
         fail hold/func/TT: -0.001262 ns, u_buffer.u_xbar.head_data[0][13]/QN to
              u_buffer.u_list_mgr.g_slice[2].u_pool.list_head[1]/SI; 1 endpoint
         fail hold/func/FF: -0.00986 ns, the same path; 1 endpoint
         (shift mode: the same two hold figures)
   PASS  corners      11 of 11 items passed, 737 s
   PASS  routing      5 of 5 items passed, 1298 s
   OPEN  clocks       12 of 16 items passed, 3373 s
         fail port_skew/func/SS/clk_core: 0.069886 ns (at most 0.044444),
              u_rst_egress_sync.stage2$_DFF_PN0_/CLK at 0.6285, mean 0.5586;
              1 of 825 port registers over
         fail port_skew/func/TT/clk_core: 0.048193 ns (at most 0.044444), the same flop
         fail slew/func/TT: 120.72 ps (at most 60), u_rst_egress_sync.stage2$_DFF_PN0_/CLK;
              2 of 15050 pins over (the same in shift mode)
   PASS  drc          3 of 3 items passed, 3400 s

Against R25 with the corrected views (-100.1 ps on 398 endpoints, hold
-18.2 ps on 290 at FF), setup misses by 61.6 ps on 117 endpoints, now inside
the crossbar (its buffer count into its head data), and hold by 9.9 ps on
one scan-in pin. The slew misses fell from 59 pins at SS to 9, none at TT or
FF. The IR drop is R25's, at the same RAM. Routing and the deck's DRC pass.
The clocks check now fails on one flop, the egress reset synchroniser's
second stage, a port register clocked 69.9 ps after the port registers'
mean at SS, whose clock pin is also the worst of the two over the clock
slew limit at TT (120.7 ps); R25's 19 pins over that limit are gone.

The project's own scripts on the rebuilt top
--------------------------------------------

``make -k flat-timing clock-targets trunk-report floorplan-targets
scan-shift`` in the same working tree, with make's ``-o`` on both levels'
final databases, netlists and GDS (a first make without it began the final
stages again, after the partition's final stage had run again there and
rewritten its database, and was stopped before it wrote anything the
sign-off runs read):

.. code-block:: text

   FIGURE setup_wns_func_slow_ps -61.6 >=0 FAIL
   FIGURE setup_tns_func_slow_ps -2157.4 >=0 FAIL
   FIGURE hold_wns_func_slow_ps 11.5 >=0 PASS
   FIGURE clk_core_insertion_ps 670.7 <=595 FAIL
   FIGURE clk_core_skew_ps 381.8 <=100 FAIL
   FIGURE rx_clk0_insertion_ps 178.7 <=350 PASS    (rx_clk1 to 3: 178.5 to 179.0)
   FIGURE rx_clk0_skew_ps 13.9 <=80 PASS           (all four)
   FIGURE partition_clock_pin_spread_ps 1.9 <=30 PASS
   FIGURE gated_flop_share_pct 96.9 >=85 PASS
   FIGURE gate_enables_unchecked 0 <=0 PASS
   FIGURE gate_enable_slack_ps 208.6 >=0 PASS
   FIGURE clk_cfg_crossing_offset_ps 24.8 <=60 PASS
   FIGURE setup_wns_func_fast_ps 200.2 >=0 PASS
   FIGURE hold_wns_func_fast_ps -9.9 >=0 FAIL
   FLAT TIMING shift_slow PASS  (hold +17.8 ps)
   FLAT TIMING shift_fast PASS  (hold +8.1 ps)

Flat timing and the top's sign-off run now agree on the worst setup
(-61.6 ps in both) and on the worst hold at FF (-9.9 ps); in R25 they read
-110.9 and -60.0 ps.

Also from the same make, and ``make ir-split``'s script on the layout
subset's report and the partition's last whole run:

.. code-block:: text

   FIGURE slvt_share_slb_port_pct 4.8 <=28 PASS
   FIGURE slvt_share_slb_top_pct 9.8 <=28 PASS
   FIGURE slvt_share_design_pct 7.3 <=28 PASS
   FIGURE utilisation_slb_port_pct 61.47 55..61 FAIL
   FIGURE utilisation_slb_top_pct 40.16 49..55 FAIL
   FIGURE cell_macro_channel_um 9.09 <=12 PASS     (other channels 2.70 to 10.33)
   FIGURE ir_drop_slb_port_pct 0.28 <=1.0 PASS
   FIGURE ir_drop_slb_top_pct 2.72 <=2.0 FAIL
   FIGURE ir_drop_total_pct 3.01 <=3.0 FAIL
   scan shift: chains 0 (2,295 flops) and 1 (2,634) of the partition, 8
   (14,878) and 9 (164) of the top, 0 mismatches: PASS

The trunk report (``build/reports/trunk_latency.rpt``) gives at SS the trunk
root at 300.0 ps, the partition clock pins at 359.1 to 364.1 ps, and flop
means of 561.1 to 563.1 ps in the partitions, 571.2 ps behind the bank gate,
565.5 ps behind the drain gate and 578.6 ps for the ungated flops (minimum
275.2 ps, the latest 638.8 ps). The routed picture is
``doc/images/slb_top_final_r26.png``.

ECO on the rebuilt top
----------------------

The ECO repair now removes every signal wire after its incremental global
route, so that the ECO route is a whole detailed route from the repaired
guides. ``make THREADS=14 build/slb_top/5_eco.odb`` in the same working
tree (make's ``-o`` on the earlier stages and on the partition's final
files), after the sign-off subsets above had ended:

- ECO repair (to 18:56), on the routed top's own extraction, slow and fast:
  it read -61.63 ps (TNS -2,156.5 ps) and hold -9.86 ps, the sign-off run's
  figures; 23 slew buffers on 48 nets, 104 resizes (92 to another Vt), 3
  clones, 7 pin swaps, 2 hold buffers and one more slew buffer, to +10.1 ps
  and hold +6.95 ps with new nets read without wires; 102,446 of 112,047
  cells kept in place, 384 nets changed, 107,610 nets' wires removed.
- ECO route (19:24 to 20:19, 52 min at up to 33.4 GB): violations after each
  pass 29325 6129 4932 185 33 26 26 9 3 1 1 0.

The final stage, which starts from the ECO route again, and the GDS followed
(to 20:30).

Sign-off subsets and flat timing after the ECO (reported by 20:56):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  routing      5 of 5 items passed, 1175 s
   OPEN  electrical   11 of 13 items passed, 1335 s
         fail slew/func/SS: 4 pins over; worst _126306_/A1 0.3555 ns (at most 0.32),
              _128756_/B2 0.3554 ns; the same in shift mode
   PASS  parasitics   3 of 3 items passed, 1337 s
   OPEN  slack        41 of 42 items passed, 1339 s
         fail setup/func/SS: -0.010493 ns, u_buffer.u_xbar.buffer_count[0][0]/QN to
              u_buffer.u_slice7.entry_data[0][411]/D; 33 of 34608 endpoints miss,
              by 0.1506 ns in all
   PASS  corners      11 of 11 items passed, 1339 s

   FIGURE setup_wns_func_slow_ps -10.5 >=0 FAIL
   FIGURE setup_tns_func_slow_ps -150.6 >=0 FAIL
   FIGURE hold_wns_func_slow_ps 17.8 >=0 PASS
   FIGURE clk_core_insertion_ps 655.4 <=595 FAIL
   FIGURE clk_core_skew_ps 382.1 <=100 FAIL
   FIGURE partition_clock_pin_spread_ps 1.9 <=30 PASS
   FIGURE gate_enable_slack_ps 211.7 >=0 PASS
   FIGURE clk_cfg_crossing_offset_ps 9.8 <=60 PASS
   FIGURE setup_wns_func_fast_ps 195.6 >=0 PASS
   FIGURE hold_wns_func_fast_ps 6.4 >=0 PASS

The ECO took setup at SS from -61.6 ps on 117 endpoints to -10.5 ps on 33
(TNS -2,157 to -151 ps), in the sign-off run and in flat timing alike, and
hold is met at every corner in both modes (it missed by 9.9 ps on one pin).
Four pins are over the slew limit at SS, by up to 35.5 ps (nine before, by
up to 6.5 ps). The clocks check was still running when this was written;
drc, ir, power, grid and macros were not run again after the ECO, nor the
shift-mode flat runs, the trunk report, the layout figures and the scan
shift. The routed picture after the ECO is
``doc/images/slb_top_final_r26_eco.png``.

CI (``.ci/run`` with an empty HOME on a clean clone of commit 75c73bd)
passed. The build folder of the rebuilt top, its ECO and final stages was
copied into the main build folder, so that a later run starts from it.
