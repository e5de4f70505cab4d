R32: the top routed at the mended RTL, and equal frames from few ports in the bench
====================================================================================

This run lays out the top at the RTL that holds the length queue's ring, the
drain's head fetch and the walk's stays, for the first time through detailed
route and a sign-off run, and adds the shorter flushed snippets of two and
three ports to the bench. The RTL is unchanged from R31 (commit 081118a and
its bench). The top's flow drops its setup repair after the clock stage.

The machine was new at the start of the run, with an empty build folder, so
both levels were built again from the committed files.

The top's route without setup repair
------------------------------------

R30's and R31's global route stages stalled in ``repair_timing -setup`` over
about 4,300 failing endpoints (R30: no iteration after the first in two
hours). The failing paths run into the link RAMs, which the clock stage
clocks 150 ps ahead of the bank's flops for the walk's loop, and the
repair cannot mend them by sizing (R31). A routed top at this RTL needs a
route that ends, so the flow now repairs setup only at the clock stage:

- ``flow/slb_top/global_route.tcl`` keeps its two routes and repairs slew,
  capacitance and hold after each, with no setup repair.
- ``flow/slb_top/detail_route.tcl`` routes the global route stage's
  database as it stands.
- The pilot route and the ECO stages, whose setup repair also read every
  failing endpoint, are out of the build in ``flow/slb_top/unused``. They
  last ran at commit 75c73bd (R26).

The setup miss of the clock stage therefore reaches the routed top
unrepaired. This is a way to a routed database, not a closure: the paths
into the link RAMs need the RTL change that R31 named.

Stages
------

Every stage up to the end of the clock stage reproduced R31's figures
exactly, at ten threads (synthesis 117,929 cells; placement -16.97 ps, TNS
-306 ps; clock stage -95.88 ps, TNS -85,246.67 ps, hold +5.07 ps).

.. code-block:: text

   [INFO FLW-0040] removed 49 buffers that drove no load
   Total         10286553       3166205           30.78%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:17:27
   wns max -101.99
   [INFO RSZ-0038] Inserted 759 buffers in 498 nets.
   [INFO RSZ-0032] Inserted 498 hold buffers.
   Total         10284322       3163691           30.76%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:13:07
   wns max -105.54
   worst slack min -3.18
   [INFO RSZ-0038] Inserted 228 buffers in 166 nets.
   [INFO RSZ-0032] Inserted 122 hold buffers.
   wns max -105.54
   tns max -116351.40
   worst slack min 1.43

The global route stage took 76 minutes, both routes without overflow. Its
worst endpoints are slice 6's link RAM write data (-105.54 ps) and the
egress skid's ``read_lane`` (-103.76 ps), as at R31's clock stage.

The detailed route (ten threads) ended with no violations after 8 passes
in 70 minutes, at up to 38.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55783.
   [INFO DRT-0199]   Number of violations = 9903.
   [INFO DRT-0199]   Number of violations = 7709.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:24:23, elapsed time = 01:10:24, memory = 31833.11 (MB), peak = 38265.41 (MB)

The picture in the README (``doc/images/slb_top_r32_routed.png``) is
``flow/lib/image_summary.tcl`` on this run's ``final.odb``.

.. image:: ../doc/images/slb_top_r32_routed.png

The top's sign-off run
----------------------

``make signoff-top`` (``signoff run signoff/slb_top.toml -j 8``) on this
layout, with the partition's views of this run. At the time of this commit
these checks had reported:

.. code-block:: text

   PASS  size, design, structure, equiv, placement, rtl, grid, lvs, parasitics, corners, power
   OPEN  bench        19 of 20 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   FAIL  crossings    5 of 6 items passed
   FAIL  gatesim      22 of 24 items passed
   FAIL  electrical   7 of 13 items passed
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.1316 ns (at least 0), u_buffer.u_xbar.aim[0][0]$_DFF_P_/QN to u_buffer.u_slice5.g_write_lane[0].select$_DFF_P_/D; 4584 of 43534 endpoints miss, by 160.2 ns in all
           fail slew/func/SS: 57 pins over; worst _114472_/Y 0.413 ns (at most 0.32), _114474_/Y 0.3936 ns (at most 0.32)

Hold passes at every corner in both modes. The setup miss grew from the
clock stage's -95.88 ps through the global route (-105.54 ps) to -131.6
ps extracted, and the slew misses (57 pins at SS, 20 at FF, 5 at TT) are
of the kind that the ECO on the routed top repaired in R26, which left 4
pins over at SS.

Two items are new at this RTL:

- ``gatesim`` runs ``line_rate`` on the top's synthesized and routed
  netlists, and it fails there as in RTL (``rx_ready0`` low at 31,973 ns
  and the equal-frame phases). Both items are listed.
- ``crossings`` finds ``rst_core_n`` reaching ``u_regs.read_state`` on
  ``clk_core``. The partition's ``st_ready`` is its gate enable AND its own
  synchronised core reset (commit 0c0ff50, R28), and that reset asserts
  through the synchroniser's asynchronous clear, so the partition's timing
  view carries an arc from ``rst_core_n`` to ``st_ready``. The top's
  register block samples ``st_ready`` into ``read_state``. The path changes
  only while ``rst_core_n`` asserts, when the top's own synchronised reset
  also holds ``read_state`` idle. That is read from the RTL, not proven,
  and the item is listed.

Project scripts on this layout
------------------------------

``make flat-timing clock-targets trunk-report`` and ``make floorplan-targets
wake stats-reset fourstate`` ran on the two routed netlists with SPEF:

.. code-block:: text

   FIGURE setup_wns_func_slow_ps -131.6 >=0 FAIL
   FIGURE setup_tns_func_slow_ps -167514.0 >=0 FAIL
   FIGURE hold_wns_func_slow_ps 11.8 >=0 PASS
   FIGURE setup_wns_func_fast_ps 174.3 >=0 PASS
   FIGURE hold_wns_func_fast_ps 0.7 >=0 PASS
   FIGURE clk_core_insertion_ps 713.1 <=595 FAIL
   FIGURE clk_core_skew_ps 125.0 <=100 FAIL
   FIGURE partition_clock_pin_spread_ps 2.0 <=30 PASS
   FIGURE clk_cfg_crossing_offset_ps 34.2 <=60 PASS
   FIGURE utilisation_slb_top_pct 37.87 49..55 FAIL
   FIGURE channel_max_um 123.34 <=12 FAIL

Shift mode meets setup and hold at SS and FF, and wake, stats-reset and
fourstate pass. ``make scan-shift`` shifted every chain of the routed
netlists with no mismatch: partition chains 0 (2,275 flops) and 1 (2,634),
top chains 8 (19,341) and 9 (164). The clock stage balanced the regions at 768 to 786 ps with
placement parasitics. Routed, their flop means run from 619.4 ps (bank)
to 664.3 ps (the top's ungated flops), so the latest flop lands at 713.1
ps. The trunk latency report in ``doc/trunk_latency.rpt`` is from this
layout. The floorplan script reads the open placement area west of the
link RAM cluster (123.34 um) as a channel.

What was not done
-----------------

- No setup repair after the clock stage and no ECO, so setup (-131.6 ps)
  and data slew (57 pins at SS) miss. The RTL change that the link RAM
  paths need was not made.
- The reset crossing through the partition's ``st_ready`` is listed, not
  mended, and its safety is not proven.
- Equal frames from one, two and three ports are not mended (listed as
  ``egress_one_port_flushed`` and ``egress_few_ports_short_flushed``).
- ``ir-split`` was not run on this layout. Of the top's sign-off run, the
  IR check later passed (2.43% VDD, 2.50% VSS) and the clocks check failed
  on port skew at the egress (47.7 to 49.6 ps against 44.4, 144 to 204 of
  825 port registers); the routing check passed. The run ended:

  .. code-block:: text

     SIGNOFF FAIL slb_top (not signed off): 19 passed; failed: gatesim, crossings, ir, clocks, electrical, record; open: bench, coverage, mutants, slack, levels, goals; not applicable: frozen, antenna, faults

  ``ir`` failed only on the two R26 rows that no longer fail (removed
  since). The ``record`` check compares the run with the figures in ``runs/signoff.csv``, which are still R26's (cell area 19,422 against 14,798 um2, die 108,370 against 101,120 um2, power 183.99 against 187.92 mW); they were not re-recorded.
