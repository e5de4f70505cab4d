R29: a backup take tried and withdrawn, the top's clock stage
=============================================================

This run tried a mend of the four-port one-beat ``rx_ready`` stall,
signed the partition off with it, found that it let the free pools' cell
caches overflow, and withdrew it. It also takes the top through its clock
stage and the first route of its global route stage. The top is not routed.

The four-port one-beat stall
----------------------------

With four ports of back-to-back 32-byte one-beat packets every port needs
0.667 write grants a core cycle once the never-used cells are spent. Every
grant uses up the port's ``nxt``, so a take must succeed in the same cycle,
and the port tried only its aimed slice. A probe in a scratch copy of the
RTL counted, over the first 1,300 core cycles of that phase, the cycles in
which a port had a cell in its write buffer and no grant:

.. list-table::
   :header-rows: 1

   * - reason
     - before (all ports)
     - after
   * - lost the slice's arbiter to a port granted there
     - 552
     - 171
   * - no ``nxt``, the take lost a clash
     - 461
     - 202
   * - no ``nxt``, the aimed slice was dry
     - 157
     - 22
   * - lost to a pick that was then dropped
     - 57
     - 7
   * - write stage full
     - 48
     - 17
   * - end cell waiting for the length queue
     - 24
     - 4

The tried mend kept a second open slice, ``backup``, in the search, and a
port whose aim failed took from it unless another port took that slice in
the cycle. The search also skipped the slices that the other ports without
``nxt`` aimed at, because the availability flags show a take only a cycle
later. Both came from registers (commit c1ee513, withdrawn since). The
grant rate rose from 0.644 to 0.661 a cycle to 0.661 to 0.666 against 0.667
offered, and ``rx_ready`` stayed high. The mend removed the assertion that
two ports on one slice never aim at the same slice next, since the skip no
longer kept that property. In local builds the phase passed with the
receive clocks 2% fast and failed at 4% fast. Flat synthesis grew from
109,073 to 110,571 cells (+1.4%).

A new bench phase in ``review_frames`` (short packets chased by the drain
beside a busy neighbour) makes a lost length pulse overfill a frame. It
fails on three hand-made readings of R28's list manager survivor (bit 0 of
``state_next`` inverted for ``LENGTH_SEND``) and passes on the RTL.

Sign-off with the backup take
-----------------------------

.. code-block:: text

   slb_top, --only lock,design,bench,coverage,mutants,size (with the backup take)
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed      99.93% lines, 99.38% branches
   PASS  mutants      2 of 2 items passed      27 of 30, 18 of 20
         survivor 10 (all): rtl/top/slb_xbar.sv:234: backup_lost[2] stuck at 1

   slb_port, whole run with --record (layout of R28)
   SIGNOFF PASS slb_port: 27 passed

The partition's first whole run failed only at ``gatesim``, on the two
pending rows for ``line_rate`` under which nothing failed any more. With
them removed the second run passed.

The cache overflow
------------------

Survivor 10 of the top (port 2 never uses its backup) passed every run, so
a scratch bench looked for a load that needs the backup. Slowing egress
shows it: with ``eg_ready`` high in 70% of cycles, eight fills of an empty
buffer by four ports of 32-byte packets (3,000 core cycles each) stall
``rx_ready2`` in 3 to 7 of the fills on the mutant, at seeds 1 to 4. The
same phases on the RTL with the backup take fired the free pool's
assertion at seeds 5 and 8 of 10, during the drain after a fill:

.. code-block:: text

   %Error: slb_free_pool.sv:131: Assertion failed in slb_tb.dut.u_buffer.u_list_mgr.g_slice[4].u_pool: free cell cache overflow

With the assertions compiled out, those seeds sent frames with bad trailers
and packets out of order, and then hung until the bench's watchdog. The
sign-off mutant check on that bench also stopped before it drew a mutant,
because ``line_rate`` failed on the RTL as Yosys reads it at seed 1 (a
wrong payload byte on port 3, packets out of order, a hang). The RTL
before the backup take (commit a1ffc42), with the same phases, stalled
``rx_ready`` as before but fired no overflow at seeds 1 to 8.

The backup take skips slices that other ports aim at, so takes gather on
fewer slices while frees still reach every slice, and a slice whose cache
is full gets no push cycle. A loss of cells and of frame integrity is worse
than the stall, so the take was withdrawn: the RTL, plan, interface,
integration, verification and model-check notes and the pending list are
back to their state at a1ffc42, with the plan and the pending row for the
stall noting this try. The bench phases that found the overflow were not
added to the project's bench in this run.

Flow changes
------------

- The clock stage's setup repair skips its last gasp. In R28 the stage had
  not ended 70 minutes after the tree. Here the tree was written 29 minutes
  into the stage and the stage ended 47 minutes later.
- The ECO repair keeps a routed top that already meets setup, hold, slew and
  capacitance on its own extraction, and the ECO route then passes it on.
  This was not exercised in this run.

The top
-------

The top at commit a1ffc42 (the RTL without the backup take, the current
RTL again) was built in the
main build folder at 12 threads to the clock stage, and at 12 threads into
the global route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - 340.16 x 309.69 um, band 136.53 um, 36.9% of 42,074.3 um2 of rows
   * - placement
     - WNS -3.22 ps, TNS -17.06 ps
   * - clock tree, region means
     - partitions 716.2 ps (6 delay buffers), bank 724.7, drain 723.8,
       ungated 722.4 (16 delay buffers); lone flops 714.1 to 728.3
   * - after the tree
     - -157.5 ps, from the core reset synchroniser into the quota unit's
       ``quota_use`` (a synchronous reset across the die through six wire
       buffers)
   * - end of the clock stage
     - WNS -72.16 ps, TNS -69,928 ps, hold -27.59 ps (153 hold buffers)
   * - first global route
     - WNS -98.33 ps, TNS -74,200 ps, 3,895 endpoints, hold -36.51 ps

With placement parasitics on the clock stage's database, the failing
endpoints fall in these groups (worst TNS first):

.. code-block:: text

   endpoints       TNS ps  from -> to
         336     -16704.7  slice 3 -> list manager
         260      -8406.9  partition 2 cw_valid -> crossbar
         217      -8014.6  drain builder -> frame bank 0
         221      -7955.7  drain builder -> frame bank 1
         219      -5135.3  partition 3 cw_valid -> crossbar
         304      -4270.2  list manager -> list manager
         228      -3777.5  list manager -> slice 5
          16      -1671.8  eg_ready -> drain ready_low_cycles

Every region now balances near 720 ps, about 125 ps over the 595 ps
target. The 5% derates take about a tenth of the clock path below the point
where a path's two clocks part: about 40 ps between regions, whose clocks
part near 300 ps, and about 70 ps on port paths, which get no pessimism
removal (``eg_ready`` into the egress skid).

Hold at the partitions' MAC inputs failed by up to 99.4 ps at SS before the
stage's repair (``rx_timestamp0[48]``). At the top these inputs arrive at 0
against the pin of the partition, while the partition's view asks 68.6 ps
of hold at SS, since the partition's own constraints place its inputs at
its mean clock arrival. The stage's hold repair took the worst hold to
-27.59 ps with 153 buffers, and the global route stage repairs hold again.

The picture in the README (``doc/images/slb_top_r29_clock_stage.png``) is
``flow/lib/image_summary.tcl`` run with ``STAGE=4_cts`` on this clock
stage's database.

.. image:: ../doc/images/slb_top_r29_clock_stage.png

The top with the backup take
----------------------------

The top with the backup take was synthesized (110,571 cells, 1.4% more) and
laid out in a build folder of its own at three threads: floorplan 340.16 x
310.77 um with 37.0% of 42,439.4 um2 of rows, placement WNS -27.91 ps (TNS
-4,614 ps). Its clock stage was stopped when the take was withdrawn. The
global route stage of the top without it was stopped in the setup repair
after its first route, about 140 minutes into the stage, to leave the cores
to the checks above.

What was not done
-----------------

- The top is not routed at any RTL since R26. No sign-off run of the top's
  layout checks, flat timing, clock targets, trunk report, IR split or scan
  shift ran on it in this run; the pending rows keep R26's figures.
- The four-port one-beat stall stays, and with it sign-off's coverage and
  mutants at both levels. The overflow under the backup take was not
  traced to its cycle, and no mend that raises the grant rate and bounds
  the frees into one slice was tried.
- Whether the RTL without the backup take can overflow a cache under some
  other load is still open (the plan's list manager and drain notes).
