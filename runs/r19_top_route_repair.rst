R19: the top's global route with repair on its own parasitics, and its detailed route
=====================================================================================

R18 ended with a global route of the top without overflow, whose parasitics
put setup 965 ps short, and with a flow stage whose incremental route after
repair had not ended after two hours. This run changes the top's global-route
stage only (``flow/slb_top/global_route.tcl``, commit 473d289) and starts from
R18's tree database, with eight threads:

- the 26 placement buffers that the clock stage's new chain order left with
  no load are removed before the route (``FLW-0040 removed 26 buffers that
  drove no load``). A first version of the script also removed 92 of the
  tree's dummy loads (``clkload*``), whose outputs are open by design; they
  now stay;
- repair_design, setup repair of the worst path and hold repair read the
  first route's parasitics, with no route in between;
- the route is then made again in full, in place of the incremental route
  that had not ended.

Global route and repair
-----------------------

.. code-block:: text

   first route    [INFO GRT-0303] Global routing runtime = 00:35:29, no overflow
                  wns max -1089.06   tns max -1422884.62   worst slack min -94.32
   repair_design  905 slew, 752 fanout, 12 capacitance violations;
                  2,639 buffers in 1,633 nets, 135 resized
                  wns max -454.00    tns max -1151704.00
   repair_timing  -setup, worst path, 10 passes, then its last pass:
                  1,432 resized (1,209 by threshold voltage), 21 pin swaps
                  WNS -454.0 -> -200.7, TNS -1151.7 -> -441.4 ns, 7,302 endpoints
   repair_timing  -hold: 1,582 delay cells, WNS -100.5 -> +10.0 ps
   second route   [INFO GRT-0303] Global routing runtime = 00:34:36, no overflow,
                  111,299 nets, 1,974,461 um
                  wns max -718.91   tns max -785306.88   worst slack min -94.56

The stage took about three hours (repair_design alone about 40 minutes). The
full second route ends without overflow, but it undoes much of the repair:
setup returns from -200.7 to -718.9 ps and hold from +10.0 to -94.6 ps.

Read on the stage's database (scratch sessions, one corner each), the setup
miss is the select net of a slice's read data:

.. code-block:: text

   u_buffer.u_slice1.data_held/QN -> place28122 (BUFx5, 9 loads, 103.7 fF)
     -> place28118/Y   delay 715.7 ps (the wire from place28122)
     -> fanout40266 (32 loads) -> _139133_ (AO22x1) -> _139140_ (OR4x1)
     -> u_drain.u_queue.entry_data[0][756]/D        slack -718.9 ps

One net of 103.7 fF carries about 600 um of wire. Each slice's
``data_held`` selects its read data for the drain queue, so it reaches the
AND-OR gates of all 256 bits, and placement puts those gates beside the cell
macros' read pins in the channels of the macro row, at the height of the
read pins (y 0 to 37 um). Over the macros the top has only M6 to cross east
to west, so the select trees and the OR trees that join the slices detour,
and each new route finds other detours. A probe of R18's route showed the
same kind of net: an AO22x1 at x 218.5 um feeding an OR4x1 at x 130.4 um in
the same row had 16.0 fF under placement parasitics and 33.0 fF with the
route's (about 90 um of straight wire, routed as about 190).

The hold miss at FF lies between the slices' write flops and their cell
macros: slice 4's macro clock arrives 142 ps after the flop that launches
its write data (477.6 against 335.2 ps), where the clock stage had set the
bank's macros 8 to 53 ps ahead of the mean of the bank's flops at SS with
placement parasitics (``FLW-0043``, R18's tree). The worst thirty
endpoints are ``wd_in`` of slice 4's cell macro (to -94.6 ps) and scan
inputs of slices 2 and 5's write flops (to -85.3 ps).

Where the wires cross
---------------------

Two scratch scripts counted, on the stage's database, the nets whose route
guides cross a line. At the mouth of each cell macro channel (y 85.6 um)
between 30 and 168 nets use M3, 60 to 139 use M5 and 6 to 98 use M7, well
within the channel's tracks, because the write data drivers sit in the
channels beside the ``wd_in`` pins. East-west, through the middle of each
cell macro (its 84 um height, where only M6 is free) and through the 40 um
above it, where the link RAMs stand between x 110 and 220 um:

.. code-block:: text

   macro centre x    over the macro   40 um above it (M2 / M4 / M6)
   110.8 (slice 2)   M6 571           429 / 511 / 263
   153.1 (slice 3)   M6 675            30 /  28 / 293
   195.5 (slice 4)   M6 602            33 /  80 / 307
   237.8 (slice 5)   M6 503           419 / 303 / 103

So the cell macro row and the link RAM cluster above its middle form one
wall, about 127 um high, that east-west wires between the slices and the
drain can cross only on M6; everything else goes north of the link RAMs.

A corridor above the macro row (scratch trial)
----------------------------------------------

To judge a floorplan change at placement, a global route of a placed
database (ideal clocks, 30 iterations, congestion allowed, one thread) is
timed with its own parasitics. On R18's placement it gives:

.. code-block:: text

   placement parasitics      wns max -15.67    tns max -149.77
   [INFO GRT-0303] Global routing runtime = 00:37:58, no overflow
   global-route parasitics   wns max -836.62   tns max -987827.12
   worst: u_buffer.u_slice0.entry_data[1][33]/D -836.6 ps,
          u_drain.u_queue.entry_data[0][237]/D  -809.0 ps

In a scratch copy the link RAMs and the frame banks were then placed 20 um
higher, which leaves a corridor with M2 and M4 free above the cell macro
row, and the top was placed again from its synthesis netlist. Placement then
keeps the logic out of the macro channels and puts it in the corridor
(``doc/images/slb_top_corridor_trial_r19.png``), and its repair ends at
WNS 0.00 ps with placement parasitics. The same global route of that
placement:

.. list-table::
   :header-rows: 1

   * - global route of the placement, ideal clocks
     - R18 placement
     - corridor trial
   * - runtime, overflow
     - 37:58, 0
     - 40:26, 0
   * - wire length (um)
     - 1,891,665
     - 1,816,274
   * - WNS, global-route parasitics (ps)
     - -836.6
     - -613.0
   * - TNS (ns)
     - -987.8
     - -579.7
   * - worst endpoints
     - slice 0 write data, then the drain queue's entry data
     - the slices' write data only

With the corridor the drain queue's entry data leaves the ten worst
endpoints of ``clk_core``, and the miss is the crossbar's write data, from
the crossbar's slot select to the write flops of the far slices:

.. code-block:: text

   u_buffer.u_xbar.read_slot[1]/QN -> place28025 (BUFx10, 75 loads)
     -> place28024 (BUFx2, 28 loads) -> AND2 -> AOI21 -> place22618
     -> place22617 (BUFx2, 8 loads, 87.1 fF, slew 544 ps)
     -> _137570_ (AO222x2, 670.9 ps with the wire)
     -> u_buffer.u_slice0.entry_data[0][38]/D        slack -613.0 ps

These figures come before any repair. They decide that the corridor goes
into the floorplan, and that the crossbar's write data to the far slices
needs shorter spans or a register stage as well.

A first scratch trial with 12.5 um macro channels also let the floorplan's
loop lower the band by 17.8 um (die 368.16 x 275.13 um), so its result could
not decide the channel width; its global route was stopped unfinished.

Detailed route
--------------

The flow's detailed route (``flow/lib/detail_route.tcl``, eleven threads)
was started on this global route. Its first pass took 52 minutes and about
31 GB (peak 34.4 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48343.
   Viol/Layer     M2     M3     M4     M5     M6     M7
   Short        4132   1211   1154    581    463     63
   eolKeepOut  13140   2340   1867    361    107      3
   Recheck      6235   3892   1125    753    291     60
   Total wire length = 1718896 um, vias 1,429,525

The passes after it ran faster as the violations shrank, and then stalled
near 100:

.. code-block:: text

   pass         0      1     2    3    4    5    6    7    8    9   10
   violations 48343 10963 9501  707  216  149  134  120  114  108  100
   minutes     52     62    42   24  (2 to 5 each from here)

At about six violations and two to five minutes a pass, the 64 passes that
the flow allows would have taken about two more hours, so the route was
stopped during its eleventh pass, with no database saved. The remaining violations were
mostly short and end-of-line spacing on M2 and M3 (pass 3: 156 eolKeepOut
and 78 shorts on M2, 93 spacing on M3).

The picture ``doc/images/slb_top_grt_r19.png`` shows the stage's database
(after the second route, routes not drawn): the logic fills the channels of
the cell macro row, and the band's west and east ends stay nearly empty.

Not done in this run: the end of the detailed route, GDS, the sign-off run,
flat timing, the trunk report and the IR split of the top. The detailed
route ran on R18's floorplan, which the corridor has since replaced, so the
next run starts again from the floorplan.
