R25: the grid's halo at the partitions, a pilot route, and the top's sign-off run
===================================================================================

R24 routed the frozen top and left 70 router violations and one LVS short at
the partitions' north edge, setup -73.0 ps at SS where the global route stage
had read +6.3 ps, hold -12.7 ps at FF, 211 slew pins and four unbuffered
``rx_ready`` ports. This run finds the cause of the north-edge fault, changes
the grid, the pins and the port buffers, adds a pilot route whose extraction
the detailed route stage repairs on, rebuilds the top from its floorplan, and
runs the sign-off checks on the routed top. The machine was the one of R24,
so the build folder was still there; every stage whose inputs changed was
run again. RTL and synthesis are unchanged since R24 (frozen at 269ff08).

The north edge
--------------

A scratch script read R24's floorplan. The partitions' north pins sit on
every other M5 track along their north edge (332 on each), and the top's M5
stripes ran down to 0.16 um above that edge (VSS at y = 287.649 um against
the edge at 287.49 um), while the rows stop 2.2 um above it. A net from a pin
under a stripe could then neither leave on M5 nor turn onto M4 under it,
which is where the router left its shorts, spacing and end-of-line
violations. On the south edge the stripes stopped 0.9 um short and the route
was clean there.

The partition grid in ``flow/slb_top/pdn.tcl`` now takes the macro halo of
2 um, the halo in which the rows are cut. In the new floorplan the top's
M1, M2, M3 and M5 shapes stop 2.08 to 2.21 um from the partition's north and
south edges and M6 5.56 um, while M7, M8 and M9 still cross the partitions
(read by a scratch script from ``build/slb_top/2_floorplan.odb``). pdngen
removed 31 vias from M2 to M5 on the VSS rail at y = 205.738 um, where the
stripes now end just above the rail of the last row under the partitions;
the rail keeps its other vias and ``check_supplies`` finds every shape of
VDD and VSS connected.

Two smaller faults of R24's route are also changed: the west and east pins
now stand two tracks apart (``clk_cfg``, with its doubled spacing, was too
close to ``rst_cfg_n`` on the next track), and the four ``rx_ready`` outputs
keep the port buffers that ``buffer_ports`` gives them, which the MAC port
buffer removal had taken (sign-off's ``port_buffers`` item).

Routed against global route parasitics
--------------------------------------

A scratch session on R24's routed database timed the 300 worst paths of each
group twice: with the global route's estimate and with the extraction. The
estimate met setup (0.00 ps WNS), the extraction missed by 73.0 ps (TNS
-6,040.5 ps). Over the 1,660 endpoints in both lists the median endpoint was
6.9 ps better extracted, but the worst were up to 57.3 ps worse: the slices'
``entry_data`` (the crossbar's write data, 40 to 47 ps later at the D pin and
the capture clock 10 ps earlier), the frame banks' ``wd_in`` and a cell
macro's address. A uniform scale of the estimate would therefore have made
most paths pessimistic and left the worst ones short.

A repair on R24's routed database was then tried in a scratch folder: with
the extraction read for each corner, ``repair_design`` inserted 131 buffers
and resized 26 cells, ``repair_timing`` reached +5.0 ps with 127 resizes (89
of them to another Vt) and 27 hold buffers, and the wires of the 3,953 nets
it touched were destroyed for an incremental global route and a detailed
route. That route was stopped after 20 minutes at 37 GB, because its log
seemed to show it still setting up its guides; a second scratch route with
every wire destroyed was stopped the same way after 10 minutes. Later in this
run a stack trace of the pilot route, whose log showed the same lines, found
it in its first routing pass: OpenROAD writes its log in blocks, so both
trials may well have been routing. They were not run again.

On that reading the top got a pilot route instead (``flow/slb_top/
pilot_route.tcl``, a stage of its own that writes ``5_pilot.spef``): the
first pass of the detailed route from the global route database, extracted.
The detailed route stage loads the global route database again, reads the
pilot's SPEF for each corner, repairs slew and capacitance, setup (margin
10 ps) and hold (margin 10 ps) and slew once more, routes the changes
incrementally in the global router and then routes in detail. The same
repair script on R24's global route database with R24's full extraction
(scratch, four threads) read exactly the extraction's figures first (-73.00
ps, TNS -6,040.54 ps, hold -12.68 ps), then inserted 131 slew buffers,
resized 205 cells (150 to another Vt), cloned 3, inserted 281 hold buffers,
and ended at setup met and hold +10.0 ps, with 4 pins up to 31.9 ps over the
slew limit at SS; the second slew repair was added for them.

Top rebuilt from its floorplan
------------------------------

``make THREADS=8 build/slb_top/5_global_route.odb`` rebuilt the top from the
floorplan (the netlist of R24): floorplan at 06:24, placement 06:45, tree
07:19, global route stage 08:14. Then ``make THREADS=14
build/slb_top/5_route.odb`` ran the pilot route (08:26 to 08:58) and the
detailed route stage (to 10:11). Cells below are instances less the 9,470
taps and the 22 macros and partitions, counted in the saved databases.

.. list-table::
   :header-rows: 1

   * - 
     - R24
     - R25
   * - die, rows used at the floorplan
     - 340.16 x 297.27 um, 35.2%
     - the same
   * - placed WNS, cells
     - 0.00 ps, 92,988
     - 0.00 ps, 92,922
   * - after the tree: setup, hold, cells
     - -5.2 ps, +1.05 ps, 101,475
     - met, -15.3 ps (238 hold buffers), 101,281
   * - first global route
     - -42.8 ps
     - -48.6 ps, TNS -3,011 ps, hold -13.5 ps
   * - end of the global route stage
     - met, hold +8.0 ps, 102,610 cells
     - met (worst clk_core endpoint +10.1 ps), hold +5.9 ps, no overflow,
       no slew or capacitance violator, 102,821 cells
   * - pilot route (passes 0 and 1, 28 min), extracted, slow corner
     - 
     - -84.4 ps, TNS -8,366 ps, hold +7.6 ps; 7,072 router violations
   * - repair on the pilot's extraction, slow and fast
     - 
     - from -84.4 ps and hold -7.0 ps to met and hold +10.0 ps: 131 slew
       buffers, 275 sizes (231 to another Vt), 14 pin swaps, 2 clones,
       2 hold buffers; 9 pins left up to 12.8 ps over the slew limit at SS
   * - detailed route
     - 18 passes, 67 min, 71 violations (70 at the north edge)
     - 0 violations after pass 8 of 18, 63 min at up to 36.9 GB

Violations after each pass of the detailed route: 43687 8602 6784 374 47
26 14 14 0. The north edge is clean.

``-droute_end_iter 1`` in the pilot ran two passes (0 and 1), not one as
its script's comment first said.

GDS and a first part of the sign-off run
----------------------------------------

``make THREADS=14 build/slb_top/final.odb build/slb_top/final.gds`` made fill
and GDS (to 12:01). The routed picture is
``doc/images/slb_top_final_r25.png``. Four ``signoff run --only`` subsets were
then started side by side on the routed top, each with its own output
folder. These had reported when this record was written:

.. code-block:: text

   PASS  power        8 of 8 items passed, 328 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  macros       19 of 19 items passed, 228 s
   FAIL  lvs          7 of 8 items passed, 373 s
         fail pending/*: nothing fails under the pending row slb_top:lvs:
              remove the row

LVS now passes (R24: one short of VSS at the north edge); its only failure
was the pending row, which is removed. Slack, electrical, clocks, parasitics,
corners, routing, drc and ir had not reported. Not run on this layout: the
functional and logic checks, levels, goals, faults and the record in a whole
run, flat timing, the trunk report, the IR split, the clock and layout
targets and the scan shift.

The partition
-------------

``make SIGNOFF_RUN_JOBS=4 signoff-port`` ran a whole ``signoff run`` of the
partition again (its final stage was run again after a script edit and gave
the same database, views and GDS): SIGNOFF PASS, 27 checks passed, in about
18 minutes, with R16's figures (setup +19.8 ps, hold +7.3 ps, 24,015 cells
at synthesis, 10.198 mW). CI (``.ci/run`` with an empty HOME on a clean
clone) passed at commit e35775c.

Later in the same subsets (reported by 13:33):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 943 s
         fail pending/*: nothing fails under the pending row slb_top:routing:
              remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.059995 ns, eg_ready to
              u_drain.u_skid.read_lane[3]/D; 128 of 34608 endpoints miss,
              by 1.994 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 59 pins over; worst _143220_/A1 0.3655 ns
              (at most 0.32); TT 39 pins, FF 64 (worst 0.3649 ns), the same
              in shift mode
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6729 % (at most 2), 18.7 mV at slice 5's link RAM
         fail drop/VSS: 2.7437 % (at most 2), 19.2 mV

The routing check passes (its pending row removed), and hold now passes at
every corner in both modes. Setup misses only at SS in function mode, by
60.0 ps on 128 endpoints, now from the ``eg_ready`` input into the egress
ring's read-pointer copies (R24: -73.0 ps on 448, the list walk). The slew
misses are fewer (59 pins at SS against 211); the worst of them,
``_143220_/A1`` and ``_141322_/A1``, were already among the 9 pins that the
repair on the pilot's extraction left over the limit. The port buffers item
passes. The drc subset had not reported at landing. These figures are from
the ``--only`` subsets, not from a whole run.

The whole run
-------------

The routed top of this run then had a whole ``signoff run signoff/slb_top.toml
-j 8 --record`` (about 70 minutes), with the partition's views of that time.
It wrote the top's rows of ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   OPEN  size         fail cells: 81601 cells (at most 48000), buffers and ties aside
   PASS  structure, bench, placement, design, crossings, equiv, coverage, grid,
         gatesim, rtl, power, parasitics, corners, lvs, macros, mutants,
         exceptions, constrained, sdc, routing, goals
   FAIL  drc          3 of 4 items passed, 1964 s
         fail pending/*: nothing fails under the pending row slb_top:drc: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 70.597 ps (at most 60), u_buffer.bank_read_data[541]$_DFF_P_/CLK;
              19 of 15050 pins over (the same in shift mode)
   OPEN  electrical, slack, ir: as in the subsets above
   FAIL  levels       fail pending/*: nothing fails under the pending row slb_top:levels: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row slb_top:record: remove the row
   N/A   frozen, antenna, faults
   SIGNOFF FAIL slb_top (not signed off): 23 passed; failed: drc, levels, record;
         open: size, ir, slack, clocks, electrical

The deck's DRC now finds nothing in its 210 sampled windows (R20: M4.W.3,
M6.W.3, M7.W.3 and M5.AUX.3 markers), and the levels and record checks pass:
their three failures are only the pending rows, which are removed. Port skew
now passes; 19 clock pins are over the 60 ps clock slew limit at TT.

The project's own scripts on this layout
----------------------------------------

``make -k flat-timing clock-targets trunk-report floorplan-targets scan-shift
wake fourstate`` (with make's ``-o`` on the top's final database, so that the
ECO stage added later did not rebuild it) and ``make ir-split`` on the whole
run above:

.. code-block:: text

   FIGURE setup_wns_func_slow_ps -110.9 >=0 FAIL
   FIGURE setup_tns_func_slow_ps -13378.3 >=0 FAIL
   FIGURE hold_wns_func_slow_ps 10.8 >=0 PASS
   FIGURE clk_core_insertion_ps 668.4 <=595 FAIL
   FIGURE clk_core_skew_ps 384.4 <=100 FAIL
   FIGURE rx_clk0_insertion_ps 178.7 <=350 PASS    (rx_clk1 to 3: 178.5 to 179.0)
   FIGURE rx_clk0_skew_ps 13.9 <=80 PASS           (all four)
   FIGURE partition_clock_pin_spread_ps 3.4 <=30 PASS
   FIGURE gated_flop_share_pct 96.9 >=85 PASS
   FIGURE gate_enables_unchecked 0 <=0 PASS
   FIGURE gate_enable_slack_ps 194.0 >=0 PASS
   FIGURE clk_cfg_crossing_offset_ps 15.8 <=60 PASS
   FLAT TIMING func_fast PASS   (setup +176.9 ps, hold +2.5 ps)
   FLAT TIMING shift_slow PASS  (hold +10.8 ps)
   FLAT TIMING shift_fast PASS  (hold +2.5 ps)
   FIGURE slvt_share_design_pct 7.3 <=28 PASS
   FIGURE utilisation_slb_port_pct 61.47 55..61 FAIL
   FIGURE utilisation_slb_top_pct 40.28 49..55 FAIL
   FIGURE cell_macro_channel_um 9.09 <=12 PASS      (other channels 2.70 to 10.33)
   FIGURE ir_drop_slb_port_pct 0.28 <=1.0 PASS
   FIGURE ir_drop_slb_top_pct 2.74 <=2.0 FAIL
   FIGURE ir_drop_total_pct 3.03 <=3.0 FAIL
   scan shift: PASS on the partition and on the top
   wake: PASS
   fourstate: Icarus 13 stops on rtl/top/slb_egress_skid.sv (8 elaboration errors)

Flat timing misses setup at SS by 110.9 ps where the top's sign-off run read
-60.0 ps, on paths from the partitions' outputs into the crossbar, and the
cause was in the partition's timing views: see runs/r26. The four-state
simulation has not built since the frozen RTL's lane copies (commit 269ff08):
Icarus rejects ``read_lane[lane][1:0]`` with a loop index into the packed
array; it is listed as a miss, and the RTL was not changed for it.
