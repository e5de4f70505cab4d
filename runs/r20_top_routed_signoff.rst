R20: the top's first detailed route to the end, GDS and the top's first sign-off run
=====================================================================================

R19's detailed route of the top had come down to about a hundred violations
after ten passes and was stopped without a database. This run gives the top
a detailed-route script of its own (``flow/slb_top/detail_route.tcl``, commit
c73d5b9), which stops after 18 passes and saves the database with whatever
violations are left, and runs it on R19's global-route database with
thirteen threads. That database was built on the floorplan before the
corridor above the cell macro row (commit 473d289), so this layout is R18's
floorplan and R19's netlist. The final stage, GDS, parasitics, the sign-off
command and the project's own scripts then ran on it. The layout is not the
one that ``make`` builds from the current floorplan, which is being built
again (R21).

Detailed route
--------------

.. code-block:: text

   pass         0      1     2    3    4    5    6    7    8    9
   violations 48343 10963 9501  707  216  149  134  120  114  108
   minutes     42     52    37   21    8    3    2    2    2    2
   pass        10     11    12   13   14   15   16   17
   violations  100    100    96   96   91   91   86  103 -> 94
   [INFO DRT-0267] cpu time = 36:52:20, elapsed time = 03:39:11, peak = 36685.67 (MB)
   [INFO FLW-0041] the detailed route ends with 94 violations

The passes repeat R19's counts exactly up to the tenth, as they should with
the same database and router. The last eight passes gained little: the count
moved between 86 and 103. Of the 94 violations left, 71 are on M5 at the
north edge of the die (y 287.6 um of 292.95), all of them spacing, shorts and
end-of-line keep-outs between VSS and signal nets:

.. code-block:: text

   type             layer  north edge (y > 280 um)  elsewhere
   Metal Spacing    M5     36                        0
   Short            M5     19                        0
   EolKeepOut       M5     12                        0
   Rect Only        M5      0                       15
   Metal Spacing    M4      4                        4
   Rect Only        M4      0                        3
   EolKeepOut       M4      0                        1

So the top's M5 power strap nearest the north edge sits where the nets from
the north pins come down, and the router cannot clear it. The grid or the
pin escape must change there (a keep-out for the strap under the pin rows),
which goes into the next floorplan; the other 23 are scattered.

Final stage and hand-off files
------------------------------

``flow/lib/final.tcl`` placed 86,136 filler cells, and the database, DEF and
netlist were written in about five minutes. Extraction for the SPEF covered
111,315 nets. The GDS (klayout's ``def2stream``) took about a minute.
``make`` does not yet build the top's GDS by itself: its recipe fails on the
three warnings that klayout gives for the fakeram macros, which have no
layout in the kit and are let through by ``GDS_ALLOW_EMPTY``, so the GDS was
written by the same commands by hand, and the recipe is corrected to accept
those three warnings only.

The picture ``doc/images/slb_top_final_r20.png`` shows the routed top.

Flat timing
-----------

The project's flat timing reads both routed netlists with their SPEF
(``tests/flat/flat_timing.tcl``):

.. code-block:: text

   FIGURE setup_wns_func_slow_ps -878.6 >=0 FAIL
   FIGURE setup_tns_func_slow_ps -1217047.2 >=0 FAIL
   FIGURE hold_wns_func_slow_ps -24.0 >=0 FAIL
   FIGURE clk_core_insertion_ps 780.2 <=595 FAIL
   FIGURE clk_core_skew_ps 449.0 <=100 FAIL
   FIGURE rx_clk0_insertion_ps 176.1 <=350 PASS     (rx_clk1 to 3 alike)
   FIGURE rx_clk0_skew_ps 13.9 <=80 PASS
   FIGURE partition_clock_pin_spread_ps 11.4 <=30 PASS
   FIGURE gated_flop_share_pct 96.8 >=85 PASS
   FIGURE gate_enable_slack_ps 16.8 >=0 PASS
   FIGURE clk_cfg_crossing_offset_ps 50.3 <=60 PASS
   FIGURE setup_wns_func_fast_ps -454.2 >=0 FAIL
   FIGURE hold_wns_func_fast_ps -77.2 >=0 FAIL
   FIGURE setup_wns_shift_slow_ps 8194.0 >=0 PASS
   FIGURE hold_wns_shift_slow_ps 26.4 >=0 PASS

Setup at SS (-878.6 ps) is worse than R19's second global route
(-718.9 ps), as the detailed route lengthens the same detours across the
cell macro row. The ``clk_core`` figures take every flop of the chip:
insertion 780.2 ps against 595, and a spread of 449 ps between the earliest
and latest flop.

The shift-mode runs printed their figures and their PASS line and then
failed on a script error (``invoked "return" outside of a proc``), since
only the function run at SS goes on to the clock figures. The script now
exits after its verdict there; those two runs were not repeated.

Trunk report, layout targets and scan shift
-------------------------------------------

The trunk latency report (``tests/flat/trunk_report.tcl``, SS, TT and FF)
ran on the routed top for the first time. At SS:

.. code-block:: text

   point                                  pins      min     mean      max
   trunk root (clock_root30727)              1    312.9    312.9    312.9
   u_port0/clk_core                          2    375.9    377.5    379.0
   u_port1/clk_core                          2    386.6    388.2    389.7
   u_gate_bank.u_icg/CLK                     1    317.2    317.2    317.2
   u_gate_drain.u_icg/CLK                    1    355.7    355.7    355.7
   flops behind u_gate_bank.u_icg         8667    574.1    618.8    743.1
   SRAMs behind u_gate_bank.u_icg           16    543.0    570.7    669.0
   flops behind u_gate_drain.u_icg        4791    559.6    591.7    644.9
   flops behind u_port0/u_gate.u_icg      2219    570.0    578.0    585.0
   ungated flops                           742    315.5    590.3    684.5
   all clk_core flops                    23076    315.5    598.1    743.1

The layout targets (``tests/targets/layout.tcl``) give SLVT shares of 4.8%
(partition), 8.2% (top) and 6.5% (design) against 28%, every channel within
12 um (cell macro 9.09, link RAM 4.17, frame bank 9.09, egress strip 10.33,
partition gap 2.70 um), and miss utilisation at both levels: 61.47% of the
partition's rows (55 to 61) and 41.79% of the top's (49 to 55).

The scan shift first failed on the top: the trace stopped at ``scan_in[8]``
and ``scan_in[9]``, whose first cells are hold delay cells
(``HB4xp67_ASAP7_75t_R``), which the trace did not follow. It now follows
them as it follows buffers, and the shift then passes:

.. code-block:: text

   chain  clock     length  checked  mismatches
   8      clk_core   13814    13879           0
   9      clk_cfg      164      229           0
   PASS

Sign-off run
------------

The whole run (``signoff run signoff/slb_top.toml -j 10 --record``) started
at the routed top with the partition's routed views. Its checks as they
reported:

.. code-block:: text

   PASS  lock, rebuilt, design, bench (19 of 19), coverage, mutants (26 of 30)
   PASS  sdc (25 of 25)
   PASS  in effect (only their pending rows, now unneeded, failed):
         antenna, placement, equiv, grid, gatesim, rtl, parasitics, corners,
         macros, power
   OPEN  size         80,898 cells against at most 48,000
   OPEN  structure    2 constant outputs (s_axi_bresp[0], s_axi_rresp[0]),
                      16 unread inputs (s_axi_wdata[31:16])
   OPEN  crossings    rst_core_n reaches the four partitions' rst_core_n pins,
                      which are no flip-flops
   OPEN  electrical   slew: 1,263 pins over at SS, worst 1.745 ns (0.32);
                      capacitance: 4 pins over, worst 29.95 fF (23.04)
   OPEN  slack        setup SS -878.6 ps (8,420 of 32,479 endpoints),
                      TT -599.2, FF -454.2;
                      hold SS -24.0, TT -58.2, FF -77.2 ps (547 endpoints),
                      slice 4's entry_data to its cell macro's wd_in
   OPEN  lvs          1 short: VSS to net31022, net31076, net31080
   OPEN  drc          in 210 of 1,050 windows: M4.W.3 10, M5.AUX.3 6,
                      M6.W.3 2, M7.W.3 2
   OPEN  ir           static drop 2.77% on VDD (19.4 mV), 2.76% on VSS, at
                      most 2.0%, worst at slice 5's link RAM (190.4, 108.3 um)

The checks of routing, clocks, constraints, exceptions, levels,
goals and faults, and the record, had not reported when this record was
first written, after 105 minutes of the run. Three of them reported later in
the same run's log:

.. code-block:: text

   PASS  exceptions   3 of 3 items
   PASS  constrained  19 of 19 items (the resets are timed by set_max_delay
                      alone)
   OPEN  clocks       11 of 16 items: port skew in function mode 77.9 ps at
                      SS (at most 44.4) at the drain's enable flop, 53.2 ps
                      at TT, 52.5 ps at FF at slice 4's entry_data flops;
                      clock slew at TT 349.17 ps (at most 60) at slice 2's
                      entry_data, 518 of 13,984 clock pins, in both modes

Routing, levels, goals and faults and the record never reported: the machine
stopped before the run ended, and a second run of ``--only
routing,levels,goals,faults`` on the same database was cut off the same way.
Their verdicts for this layout are unknown.

Most of the logic and layout checks pass on the first routed top. The
structure and crossing items are facts of the design that the configuration
had not listed: the response bit 0 is always 0 (OKAY or SLVERR only), no
register holds more than 16 bits, and the core reset also goes straight to
each partition's own synchroniser. ``signoff/slb_top.toml`` now lists them
with their reasons, and a run of ``--only structure,crossings`` on the same
netlist then passes both (its only failures were the pending rows). The
pending rows of the checks that passed are removed.

The DRC markers on M4, M6 and M7 (``W.3``: a width that is an even multiple
of the minimum) lie at the clock trunk near (166, 134) and (170, 139) um.
The trunk's non-default rule doubles the width on M4 to M7
(``create_ndr -width {M4:M7 *2}``), which the kit's width rule forbids, so
the rule must take an odd multiple. The M5 bends and the LVS short lie at
the north edge, with the detailed route's violations.

Hold at every corner is slice 4's write-stage flops to its cell macro's
``wd_in`` (R19's miss). Setup at every corner is the slices' read select into
the drain queue.

Not done in this run: an ECO stage for the remaining violations and hold on
the routed database, and the partition's sign-off run again (R16 stands).
