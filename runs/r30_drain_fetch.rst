R30: the drain's head fetch
===========================

This run mends the egress gaps with equal frames behind a full buffer by a
second drain read a cycle, measures the four-port one-beat ``rx_ready`` miss
against egress readiness, and takes the top at the new RTL into layout.

Egress gaps behind a full buffer
--------------------------------

Once the buffer is full and every port drops packets, most snippets end in
a flushed cell that holds no start of a next snippet, so a frame needs more
cell reads than beats: 63 reads for the 61 beats of nine 216-byte snippets.
The walk read one cell a cycle, and in such a backlog it read in 999 of
1,000 cycles with its queue never empty, so no queue depth or builder change
could keep ``eg_valid`` high.

Within a snippet the next address comes from the link entry read the cycle
before, so a second read in a cycle can only be the first cell of a later
snippet whose address is already in a register. The drain now fetches
another port's head cell in a slice that the
walk does not read, and keeps one fetched cell a port. A take of a fetched
port then costs no read cycle. The fetch's select and address are registers
and lose to the walk's decode at each slice's last gate, so the loop from
the link RAMs gains no logic. The fetched cell returns on a second path
(256 data and 32 link wires, 1,024 bank flops), and the list manager frees
it through a second freed stage (Irtysh-SLB plan, the drain's pipeline).

The bench's new phases ``backlog_kept`` and ``backlog_cut`` (in
``test=workload``, and alone) judge ``eg_valid`` over every frame of one
length from the first after every port has dropped:

.. list-table::
   :header-rows: 1

   * - phase
     - before (0ad24af)
     - after (d582c80)
   * - ``backlog_kept``, 216-byte snippets, 61-beat frames
     - low in 92 of 5,033 cycles
     - low in 0 of 4,941
   * - ``backlog_cut``, 144-byte snippets, 63-beat frames
     - low in 14 of 2,660
     - low in 0 of 2,709
   * - ``backlog_one_port``, one port's back-to-back packets behind a held
       egress
     - low in 0 of 671
     - low in 0 of 671

Before the fetch, a probe of four ports of 17-byte packets (33-byte
snippets) also lost 7 of 1,171 steady cycles, and after it none of 17 to
48-byte packets lost any. The bench's twelve runs at seeds 1 and 2 give the
same results as before: 22 pass and ``line_rate`` fails at both seeds in its
four-port 32-byte one-beat phase, with 20 and 14 stalled ``rx_clk`` cycles
against 18 and 12 before. At seeds 3 to 10 ``line_rate`` stalled on 4 to 20
cycles after the fetch against 14 to 20 before.

The fetch cannot help one backlogged port, because the port being walked is
never fetched. A probe of one port's 200-byte packets spaced past the flush
behind a held egress saw ``eg_valid`` low in 8 of 312 cycles over five
61-beat frames before and after the fetch. That case is a listed miss.

The four-port one-beat stall against egress readiness
-----------------------------------------------------

The miss was stated with the figures of one bench run, in which
``eg_ready`` is high in every cycle. The probe below measures it with
``eg_ready`` high on part of the cycles, on the RTL before the fetch.

The probe is the bench's ``test=line_rate_one_beat`` in a scratch copy, with
its 32-byte four-port phase run after one fill (17 to 32 bytes) or two
(the 17-byte phase as well), and ``eg_ready`` set for that phase by a plus
argument. A percentage gives ``eg_ready`` high on that share of random
cycles, and -1 gives it low on the first 500 of every 1,000 cycles. The
other phases are left out, and the buffer is drained at the end, so every
frame is still checked by the scoreboard. The change to the bench:

.. code-block:: text

   2329,2330c2329,2356
   <     one_beat_phase(2, 4'hF, 17, 17, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   <     one_beat_phase(3, 4'hF, 32, 32, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   ---
   >     begin
   >       int ready_percent;
   >       longint stalls[PORTS];
   >       longint start_cycle;
   >       ready_percent = 100;
   >       void'($value$plusargs("one_beat_ready=%d", ready_percent));
   >       if ($test$plusargs("two_fills")) one_beat_phase(2, 4'hF, 17, 17, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   >       drain();
   >       stream(4'hF, 32, 32, 0);
   >       egress_ready_percent = ready_percent;
   >       if (ready_percent < 0) begin
   >         fork
   >           repeat (8) begin
   >             egress_ready_percent = 0;
   >             wait_core(500);
   >             egress_ready_percent = 100;
   >             wait_core(500);
   >           end
   >         join_none
   >       end
   >       for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
   >       start_cycle = core_cycle;
   >       wait_core(ONE_BEAT_FOUR_PORT_CYCLES);
   >       check_line_rate(3, start_cycle, core_cycle, stalls, 4'hF, "line_rate_one_beat");
   >       $display("PROBE ready %0d", ready_percent);
   >       drain();
   >       return;
   >     end

RTL at 0ad24af, 16 seeds (1 to 16) at each setting. The figure is the worst
port of the 16 runs: offered ``rx_clk`` cycles with ``rx_ready`` low in the
8,000 core cycles of the phase.

.. list-table::
   :header-rows: 1

   * - ``eg_ready``
     - after one fill
     - after two fills
   * - always high
     - 15
     - 12
   * - 90%
     - 12
     - 16
   * - 70%
     - 21
     - 17
   * - 50%
     - 25
     - 24
   * - 30%
     - 29
     - 27
   * - 10%
     - 30
     - 36
   * - held low
     - 34
     - 39
   * - low 500 of every 1,000 cycles
     - 26
     - 29

All 256 runs ended, and none reported an error other than the ``rx_ready``
stall and the port's shortfall against line rate that it causes, so no
frame was wrong or lost. We did not record where in the phase the stalls
fell. The figures are the worst seen and not a bound. The integration notes
(Known misses and weaknesses) and the README now give them, with the
``eg_ready`` condition.

The top at the fetch's RTL
--------------------------

The top was synthesised, floorplanned, placed and taken through its clock
stage at commit d582c80, whose RTL the later commits of this run leave
unchanged. The fetch adds about 11,600 cells to the flow's flat synthesis,
and the floorplan scripts grow the band to match.

.. list-table::
   :header-rows: 1

   * - stage
     - R29 (RTL before the fetch)
     - R30
   * - synthesis
     - 109,073 cells
     - 120,668 cells (108,310 in the size check, bar 123,000)
   * - floorplan
     - 340.16 x 309.69 um, 36.9% of 42,074 um2 of rows
     - 340.16 x 319.68 um, 38.1% of 45,451 um2 of rows
   * - placement
     - WNS -3.22 ps, TNS -17 ps
     - WNS -5.37 ps, TNS -18 ps
   * - after the tree, before repair
     - -157.5 ps
     - -185.8 ps
   * - end of the clock stage
     - WNS -72.16 ps, TNS -69,928 ps, hold -27.59 ps (153 hold buffers)
     - WNS -106.76 ps, TNS -93,036 ps, hold +2.99 ps (6,260 hold buffers)
   * - region means
     - 716 to 725 ps
     - 709.5 to 723.5 ps

.. code-block:: text

   [INFO FLW-0044] partitions delayed by 6 buffers: 612.3 -> 723.5 ps (target 719.3 ps)
   [INFO FLW-0044] bank delayed by 0 buffers: 720.2 -> 720.2 ps (target 719.3 ps)
   [INFO FLW-0044] drain delayed by 0 buffers: 722.0 -> 722.0 ps (target 719.3 ps)
   [INFO FLW-0044] ungated delayed by 16 buffers: 418.9 -> 709.5 ps (target 719.3 ps)
   [INFO RSZ-0046] Found 4914 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6260 hold buffers.
   wns max -106.76
   tns max -93036.47

With placement parasitics on the clock stage's database the failing
endpoints fall in these groups (worst TNS first, the first ten):

.. code-block:: text

   endpoints       TNS ps   worst ps  from -> to
         254     -17622.4     -106.8  drain builder -> frame bank 1
         254     -17092.3     -104.0  drain builder -> frame bank 0
         279      -9853.1      -60.7  list manager -> crossbar
         203      -7248.6      -86.6  partition 2 cw_valid -> crossbar
         351      -6864.2      -66.4  list manager -> list manager
         260      -5979.7      -53.4  partition 3 cw_valid -> crossbar
         219      -4301.7      -83.6  list manager -> slice 7
         264      -4204.2      -50.7  list manager -> slice 1
         147      -3072.2      -67.7  list manager -> slice 0
         134      -2798.1      -49.3  list manager -> slice 5

The worst path runs from the builder's placement stage
(``place_b_head``) through 17 gates to a frame bank's write data. Its
launch flop is clocked at 725.9 ps and the frame bank at 588.0 ps (early,
derated), 78 ps apart after pessimism removal, because the clock stage
leads each macro group about 50 ps ahead of its region's flops to meet the
macros' hold. The frame banks' inputs all come from flops, so that lead
only costs setup there; taking it away for the frame banks is the next
change to the clock stage. No path from a slice into the drain's walk fails,
so the fetch's new paths from the link RAMs are not among the worst.

The hold repair now meets hold at the end of the stage with 6,260 buffers,
where R29's gave up at -27.59 ps with 153. We did not find out why the same
command repaired so much more here.

Before this run's clock stage, two variants of the tree builder's
clustering were tried on R29's placement, each through the tree and the
region and macro balancing only: 20 sinks over 30 um with level balancing,
and the flow's 30 sinks over 50 um with level balancing. Level balancing
alone gave the same arrivals as the flow's tree. The smaller clusters
narrowed the crossbar's flops from 711 to 757 ps (10th to 90th percentile)
to 732 to 749 ps, but raised the bank region's mean by 14 ps and left the
slices' and the list manager's spread as it was. The variants stopped
before the stage's repair, so their slacks are not comparable with the
flow's, and the flow keeps its settings.

The global route stage was started on this clock stage and stopped about
20 minutes in, before its first route ended, for the change below.

Frame banks without a clock lead
--------------------------------

The clock stage now leaves the frame banks' branch at the drain's flops
(lead 0), and hold repair pads their write data instead (commit 3b69cf2).
The stage was run again from the same placement:

.. code-block:: text

   [INFO FLW-0043] drain macros u_drain.u_frame1.u_ram delayed by 6 buffers: macros 726.7 ps, 6538 flops 729.6 ps
   [INFO RSZ-0046] Found 5058 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4619 hold buffers.
   wns max -86.64
   tns max -69429.14
   worst slack min 2.99

.. list-table::
   :header-rows: 1

   * - end of the clock stage
     - frame banks 50 ps ahead
     - frame banks with the drain's flops
   * - setup WNS
     - -106.76 ps
     - -86.64 ps
   * - setup TNS
     - -93,036 ps
     - -69,429 ps
   * - hold
     - +2.99 ps, 6,260 hold buffers
     - +2.99 ps, 4,619 hold buffers

The builder's paths into the frame banks now fail on 457 endpoints (TNS
-11.2 ns, worst -63.4 ps) against 508 (-34.7 ns, -106.8 ps), and the worst
groups are the list manager's and the partitions' paths into the crossbar:

.. code-block:: text

   endpoints       TNS ps   worst ps  from -> to
         279      -9853.1      -60.7  list manager -> crossbar
         203      -7248.6      -86.6  partition 2 cw_valid -> crossbar
         351      -6864.2      -66.4  list manager -> list manager
         260      -5979.7      -53.4  partition 3 cw_valid -> crossbar
         238      -5804.8      -63.4  drain builder -> frame bank 1
         219      -5435.2      -60.2  drain builder -> frame bank 0
         219      -4301.7      -83.6  list manager -> slice 7

The picture in the README (``doc/images/slb_top_r30_clock_stage.png``) is
``flow/lib/image_summary.tcl`` run with ``STAGE=4_cts`` on this database.

.. image:: ../doc/images/slb_top_r30_clock_stage.png

The global route stage was not run on it in this run.

The partition
-------------

The partition's RTL is unchanged since R28, so its routed layout stands.
Its whole sign-off run at this run's bench failed only its record check, on
the power figure (9.06 mW against the recorded 9.44 mW), because the
workload run that gives the activity now also holds the backlog phases.
``signoff run --only power --record`` renewed the figure, and the whole run
then ended:

.. code-block:: text

   SIGNOFF OPEN slb_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The open items are the bench's and the gate-level ``line_rate`` runs, which
fail for the four-port one-beat stall and the one-port flushed backlog, and
coverage and mutants, which need every bench run to pass.
