R11: the partition routed, streamed and signed off
==================================================

The partition of R08 (depth 8, scan stitched) went through the new stages:
the tree builder's clock trees, setup and hold repair with propagated clocks,
global route with repair, detailed route, fill and GDS, then its three timing
views (one corner a session) and a whole ``signoff run``. Eight threads.

The first tree run repaired hold against ideal input delays, because the SDC
was read before the tree stood. Hold buffers then went onto ``st_sel`` and
``cfg_*`` (eight in a row), and setup on those inputs fell to -278 ps. The
clock stage now reads the SDC again with ``::clock_tree_built`` set, so the
port delays count from the mean clock arrival. The first fill stopped on
``DPL-0050 No fillers found for RVTN``, because each threshold voltage has its
own implant layer; fill now offers every flavour's fillers, and the routed
database is saved before fill.

.. code-block:: text

   4_cts            wns max 0.00    worst slack min 8.92
   5_global_route   wns max 0.00    worst slack min 10.03
   detailed route   Number of violations = 0        (36 min 15 s, 8 threads)
   signoff          setup_slack_func_SS_ns 0.01249   hold_slack_func_FF_ns 0.007455
                    clock_latency_ns 0.2303  clock_skew_ns 0.0143  port_skew_ns 0.0074
                    ir_drop_pct 0.364  power_mw 10.13  drc_violations 0  router_violations 0
                    utilisation_pct 61.05  placed_cells 24,049  lines 99.7%  branches 98.5%

.. list-table::
   :header-rows: 1

   * - 
     - R08 (placed)
     - R11 (routed, sign-off)
   * - setup WNS, SS (ps)
     - +0.8 (ideal clocks)
     - +12.5
   * - hold WNS, FF (ps)
     - 
     - +7.5
   * - clk_core insertion at the flops, SS (ps)
     - 
     - 230 (from the pin, no port driver)
   * - clk_core skew (ps)
     - 
     - 14
   * - utilisation of rows
     - 59.7%
     - 61.1%
   * - static IR drop
     - 
     - 0.36% (limit 1.0%)

Every check that the earlier pending list held open for want of a routed
database now passes: equivalence, RTL against netlist, structure, crossings,
placement, macros, grid, routing, antennas, power, IR drop, DRC (13,528
markers in the 15 rules that stock blocks also break, not judged; the deck
ran on 36 of 72 windows), LVS, corners, parasitics, slack and clocks. What
still fails:

- ``gatesim``: the top's bench with this partition's netlists stops at time
  0 under random initialisation, on the drain's assertions
  (``pending_alone``, ``no_overflow``, ``residue_length_known``). They judge
  state before the first reset has reached the design. The seed-1 runs of
  the routed netlist that got past time 0 passed.
- ``electrical``: 36 pins at SS (39 at FF) over the 320 ps slew limit by up
  to 41 ps, all loads of five placement-buffer nets of about 110 pins that
  global routing estimated below the limit.
- ``record``: no whole run with ``--record`` yet.

The bench then turns the design's assertions off until every clock has run
eight edges in reset (``$assertoff``, ``$asserton``), and fails if they are
still off at the first reset release. ``signoff run --only gatesim`` then
passed all 20 items on both netlists, seeds 1 to 3 and all ones. A broken
copy of the skid buffer (``no_overflow`` inverted) still stops the runs at
its first drain edge after reset. A sweep of seeds 1 to 40 with the normal
build found one real fault, listed in ``signoff/pending`` as
``drain_empty_frame``: ``test=rx_reset`` on seed 34 gets a duplicate
2,048-byte frame, because the frame builder closes an empty frame after a
break planned for the frame before. The same sweep found the bench's own
``rx_reset`` check too strict when two ports' reset pulses fall 6 ps apart;
the check now skips a port whose own reset or clock moved in its window.

A first ECO stage (extracted parasitics, repair, locked placement, the
touched nets' wires destroyed, detailed route) found the slew nets, added two
buffers, and then reported 281,608 violations in the router's first
iteration. It was stopped and is not part of the flow. Five mutant survivors
are noted in the run (reset synchroniser first stage, the gate's test enable,
``packer_busy`` in the wake hold, ``core_rst_n`` in the gate enable, and
``req_seen``). The picture is ``doc/images/slb_port_final.png``.
