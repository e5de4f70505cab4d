R31: the drain's stays, and equal frames from one to four ports
=================================================================

This run measures egress with equal frames from one, two, three and four
backlogged ports, mends the two- and three-port gaps in the drain's walk,
states the one-port bound, and takes the top at the new RTL into layout.

Equal frames from fewer ports
-----------------------------

The fetch of R30 kept four-port backlogs at one beat a cycle. The bench's
``line_rate`` run now ends with four phases (``equal_frames_one`` to
``equal_frames_four``) that hold a backlog behind ``eg_ready`` from one to
four ports, with packets spaced past ``FLUSH_CYCLES`` so that every snippet
ends in a flushed cell (Irtysh-SLB verification notes, Equal frames from one
to four ports). On the RTL of eadca01 the one-port phase failed at every
length and the two-port phase at 32 and 64-byte packets, at seeds 1 and 2:

.. code-block:: text

   equal_frames_one summary: FAIL: equal_frames_one, 32-byte packets on ports 0010: 483 idle core cycles between neighbouring equal frames at 23 of 23 frame pairs (longest 21), 0 inside frames, 0 odd frames
   equal_frames_two summary: FAIL: equal_frames_two, 32-byte packets on ports 1010: 483 idle core cycles between neighbouring equal frames at 23 of 23 frame pairs (longest 21), 0 inside frames, 0 odd frames
   equal_frames_two summary: FAIL: equal_frames_two, 64-byte packets on ports 1010: 149 idle core cycles between neighbouring equal frames at 26 of 26 frame pairs (longest 6), 0 inside frames, 0 odd frames

A probe outside the bench, with the same traffic at any port set and an
optional warm-up of 50 random packets a port, also found three ports at
48-byte snippets failing in about one run in five after the warm-up (7
idle cycles at every boundary).

Cause
~~~~~

A take whose head is in store costs no read cycle, but a port's head can be
fetched only from the cycle after the link entry of its previous end cell
arrives, and used two cycles after the fetch. A port whose takes all use
fetched heads is therefore taken at most once in ``n + 2`` cycles for
snippets of ``n`` new cells. Two ports of two-cell snippets need a take
every 1.5 cycles. With no other port ready the walk either waited for the
fetch or read the candidate's head itself, in the same cycle as the fetch
of that cell, which then lost its slice. A probe trace of two ports at
48-byte snippets repeated every 4 cycles: 1,011 takes, 506 of them fetched
(505 after a wait) and 505 that read their own head while the fetch of the
same cell was lost.

Mend
~~~~

At a snippet end whose candidate's head is still being fetched, the walk
now stays with its own port and follows the end cell's link entry into its
next snippet (Irtysh-SLB plan, the drain's pipeline). Such a take needs no
fetch and costs no cycle of its own, and the fetch keeps its slice. With two
ports the takes then alternate between a fetched head and the link entry,
1.5 cycles a snippet. The first form let any port stay up to twice in a row.
It mended two ports and the three-port warm-up case, but three ports at 50
to 55-byte snippets, which passed before, then failed (31 idle cycles at
every seed for 50-byte snippets): the takes locked into an order in which
one port stayed and another was never passed, the least served port was
left alone at the end of the backlog, and one port alone cannot keep up.
The stays are therefore handed round: the first stay past a candidate goes
only to the port that the last stay passed, or to any port once that one has
no complete snippet, and a port may stay twice in a row.

Variants judged on the same probe sweep (masks 3, 5, 7, b and f at 17 to
112-byte packets, seed 1, and masks 3 and 7 at seven lengths with warm-up at
seeds 1 to 8):

.. list-table::
   :header-rows: 1

   * - rule
     - outcome against the RTL without stays
   * - any port stays, twice in a row
     - two ports mended at 48 and 80 bytes; three ports worse at 50 to 55
       bytes
   * - hand-over, one stay in a row
     - two ports fall back at 33 to 63 bytes, because the stay's own read
       often takes the candidate's slice and delays its fetch by a cycle
   * - the same, with a lost fetch of the candidate retried after other
       ports
     - identical to the line above in every run
   * - the same, stays only with two ports backlogged
     - three ports as without stays
   * - hand-over, twice in a row (kept)
     - equal or better in every run
   * - the same, three in a row
     - identical to twice in a row
   * - balance counters a port in place of the hand-over
     - two ports at 32 to 35 bytes and three ports at 34 bytes with warm-up
       fail

Result
~~~~~~

Failing packet lengths in the probe at seed 1 (idle cycles between equal
frames in the judged window, 15 to 27 frames):

.. list-table::
   :header-rows: 1

   * - ports
     - without stays
     - with stays (kept)
   * - two (masks 3 and 5)
     - 23 to 47 bytes (720 to 28), 49 to 75 or 78 (600 to 5); 17 to 22
       bytes gave no window
     - 17 to 31 bytes (435 to 11), 49 to 63 (290 to 12)
   * - three (masks 7 and b)
     - 17 to 31 bytes (435 to 11)
     - 17 to 28 bytes (342 to 13)
   * - four
     - none
     - none

With warm-up, masks 3 and 7 at 32, 34, 37, 39, 48, 64 and 80-byte packets
passed at every seed with stays, where two ports failed at 32 to 39 and 64
bytes at every seed without them. No assertion fired in any run.

The bench's twelve runs at seeds 1 and 2 on the new RTL: 22 pass, and
``line_rate`` fails at both seeds for its listed causes. Its two-, three-
and four-port equal-frame phases pass at both seeds, and the one-port phase
and ``backlog_spaced`` fail as before:

.. code-block:: text

   equal_frames_two summary: pass: equal_frames_two, 32-byte packets on ports 0011: 0 idle core cycles between neighbouring equal frames at 0 of 23 frame pairs (longest 0), 0 inside frames, 0 odd frames
   equal_frames_two summary: pass: equal_frames_two, 64-byte packets on ports 1001: 0 idle core cycles between neighbouring equal frames at 0 of 26 frame pairs (longest 0), 0 inside frames, 0 odd frames
   run line_rate: 70145 packets sent, 45940 snippets in 2584 frames, 0 cut beside a busy egress, 14 stalled rx cycles, 321.0 us, 16 errors

In the four-port 32-byte one-beat phase ``rx_ready`` was low on 10, 4, 0
and 0 offered cycles (seed 1) and 1, 4, 2 and 2 (seed 2), against 9, 6, 5
and 0 and 2, 0, 10 and 2 before, so that miss is unchanged in kind. At seed
1 port 1's ``FIFO_FULL`` read 1 after that stall, and the bench's account
check reports it after every later phase (six of the 16 errors). The RTL
without stays did not show it at seed 1, and we have not traced which
cycle the core side saw the FIFO full. ``backlog_kept``, ``backlog_cut`` and
``backlog_one_port`` give 0 of 4,941, 0 of 2,709 and 0 of 671 low cycles,
as before.

The five new assertions were each seen to fail on a scratch break of the
term they check (Irtysh-SLB verification notes, Drain fetch checks). The
new ``stay_open`` register is fed from ``link_end`` through the take
decision and the candidate pick, a path that ends at a register beside the
existing ones into ``fetch_cell`` and ``candidate_blocked``; the slices'
decode and the macro pins see no new term. The Murphi models were not run
again; they leave the order of takes free.

One port
~~~~~~~~

One port cannot be mended in the drain. A cell's address is known only from
the link entry of the cell before it, one cycle after that cell's read, so
one port's list gives at most one cell a cycle, and a frame of 48-byte
snippets needs 84 reads for 63 beats. The fetch reads only heads whose
address is already known, and a port's next head is the end cell's own
link entry. The link entry has no room for a second pointer (11 bits of
next cell, the flushed and end flags, 5 of end offset, 12 of length, length
valid and parity), and the requirements fix the link RAMs at 256 x 32. The
one-port phase gives exactly reads minus beats a frame, before and after the
stays: 21, 12, 7 and 2 idle cycles at every boundary. It stays in the bench
as a listed miss (``egress_one_port_flushed``), and so does ``backlog_spaced``.

The shorter snippets that two and three ports still miss (last cell under 16
bytes) need more cells a cycle than the walk's loop and the registered fetch
give together. Using a fetched link entry in the cycle it arrives would
shorten the fetch's round trip by a cycle, but it adds a second path from a
link RAM output onto the cell macros' address pins, beside the walk's loop.
We have not built it, and the miss is listed (``egress_few_ports_short_flushed``).

The top
-------

Global route of R30's clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the stays, the global route stage was run on R30's second clock
stage (the frame banks clocked with the drain's flops, eight threads). The
first route ended without overflow after 35 minutes and 30 congestion
rounds:

.. code-block:: text

   Total         10341004       3178236           30.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2127833 um
   [INFO GRT-0303] Global routing runtime = 00:35:04
   wns max -94.85
   tns max -75574.38
   worst slack min -22.44

``repair_design`` then mended 490 slew misses with 734 buffers and 99
resizes, and ``repair_timing`` began on 4,254 failing endpoints, the worst
at slice 0's link RAM write data (the list manager's link work):

.. code-block:: text

   [INFO RSZ-0094] Found 4254 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.853 |   -41464.0 |   -75389.1 |   4254 | u_buffer.u_slice0.u_link.u_ram/wd_in[31]

It printed no further iteration in 2 hours 8 minutes, with the machine
shared by bench builds, and was stopped, since the RTL had changed by then
and the stage would not converge within the session. On R23's tree the same
repair took 45 minutes (R24). Repair on the route, with every endpoint
taken at once, is the first thing to change for the next top run: repair
at the clock stage to a smaller miss, or repair in passes by group.

The top at the new RTL
~~~~~~~~~~~~~~~~~~~~~~

The top was then started again from synthesis at the stays' RTL (ten
threads):

.. list-table::
   :header-rows: 1

   * - stage
     - R30 (fetch)
     - R31 (stays)
   * - synthesis
     - 120,668 cells
     - 117,929 cells (105,703 in the size check, bar 123,000)
   * - floorplan
     - 340.16 x 319.68 um, 38.1% of 45,451 um2 of rows
     - 340.16 x 318.60 um, 37.9% of 45,086 um2 of rows
   * - global placement, before and after its repair
     - -5.37 ps after repair
     - -180.74 ps before, -16.97 ps (TNS -306 ps) after

.. code-block:: text

   [INFO FLW-0030] die 340.16 x 318.60 um, bank pitch 84.50 um, band 145.44 um
   [INFO FLW-0031] utilisation 37.9% of 45085.8 um2 of rows
   wns max -16.97
   tns max -306.00

The clock stage built the tree and balanced the regions at 768 to 786 ps
(R30: 709 to 724 ps). Its setup repair took the tree's -266.9 ps to
-99.66 ps (TNS -94.9 ns, 4,920 endpoints), and its hold repair then began
on 5,475 endpoints at -99.4 ps:

.. code-block:: text

   [INFO FLW-0044] partitions delayed by 9 buffers: 611.4 -> 780.2 ps (target 773.7 ps)
   [INFO FLW-0044] drain delayed by 3 buffers: 748.1 -> 785.9 ps (target 773.7 ps)
   [INFO FLW-0043] bank macros u_buffer.u_slice7.u_link.u_ram delayed by 0 buffers: macros 665.1 ps, 12441 flops 771.9 ps
   [INFO FLW-0043] bank macros u_buffer.u_slice7.u_cell.u_ram delayed by 1 buffers: macros 712.7 ps, 12441 flops 771.9 ps
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -266.913 |   -54974.8 |  -187472.4 |   5862 | u_buffer.u_slice6.u_link.u_ram/ce_in
       final |       0 |    1802 |        0 |      0 |     0 |    +0.0% |  -99.657 |   -49488.5 |   -94900.6 |   4920 | u_buffer.u_slice5.u_link.u_ram/addr_in[3]

The worst endpoints are now the link RAMs' inputs. The stage clocks the
link RAMs 150 ps ahead of the bank's flops (50 ps for every macro group
plus ``link_lead``), so that the list walk's loop from a link RAM's output
to the cell macros' addresses gains the difference. On the tree's database
with placement parasitics (``report_checks`` by hand, before the stage's
repair):

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
   * - link RAM output to a cell macro's inputs (the walk's loop)
     - +16.0 ps (slice 7's address)
   * - link RAM output to a link RAM's inputs
     - -22.5 ps (slice 3's chip enable)
   * - a flop to a link RAM's inputs
     - -266.9 ps (``bank_enable`` through 14 gates to slice 6's chip
       enable)

The last path starts at the bank clock gate's enable register, which the
walk reads as ``bank_open``, and runs through the walk's issue terms and a
slice's decode into the link RAM, launched at 765.9 ps and captured at
581.7 ps (early, derated). The lead therefore buys the walk's loop about
100 ps and costs every path into the link RAMs 150 ps. Without it the loop
would miss by about 84 ps, so the next change is in the RTL rather than in
the lead: take ``bank_open`` and the other late issue terms out of the
slices' enables into the link RAMs, or register the link work's enables
beside the RAMs. The stage's hold repair then met hold with 74 resizes and 3 buffers, and
the stage ended:

.. code-block:: text

   [INFO RSZ-0046] Found 5475 endpoints with hold violations.
       final |      74 |       3 |            0 |    +0.9% |   6.665 |   0.000 | u_drain.u_skid.read_lane[3]$_SDFFE_PN1P_/D
   wns max -95.88
   tns max -85246.48
   worst slack min 5.07

.. list-table::
   :header-rows: 1

   * - end of the clock stage
     - R30 (fetch, frame banks without lead)
     - R31 (stays)
   * - setup WNS
     - -86.64 ps
     - -95.88 ps
   * - setup TNS
     - -69,429 ps
     - -85,246 ps
   * - hold
     - +2.99 ps, 4,619 hold buffers
     - +5.07 ps, 3 hold buffers and 74 resizes
   * - region means
     - 709.5 to 723.5 ps
     - 768.1 to 785.9 ps

The same report on the stage's end database (placement parasitics) gives
the walk's loop +16.2 ps, the link RAMs' own loop -20.0 ps, and the paths
from flops into the link RAMs -95.9 ps, now from the list manager's
rewrite lanes (``rewrite_ready`` through 14 gates to slice 5's link RAM
address, launched at 790.2 ps and captured at 577.9 ps plus 57.9 ps of
pessimism removal). The link work's address and data select sits in front
of the link RAMs' pins, so every link-work path pays the lead.

We did not find out why the same hold repair needed 4,619 buffers in R30
and 3 here.

The global route stage was started on this database (twelve threads). Its
first route ended without overflow after 34 minutes:

.. code-block:: text

   Total         10286553       3166203           30.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2118629 um
   [INFO GRT-0303] Global routing runtime = 00:34:00
   wns max -101.99
   tns max -110200.27
   worst slack min -31.74

The stage's repair could not end before the session did, so the run was
stopped there, and no routed database of the top exists at this RTL. The picture in
the README (``doc/images/slb_top_r31_clock_stage.png``) is
``flow/lib/image_summary.tcl`` run with ``STAGE=4_cts`` on this database.

.. image:: ../doc/images/slb_top_r31_clock_stage.png

The partition
-------------

The partition's RTL is unchanged, and its routed layout stands. Its whole
sign-off run at the new bench ended as at R30, with its record figures
(power 9.0618 mW) unchanged:

.. code-block:: text

   SIGNOFF OPEN slb_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``line_rate`` runs, in RTL and with the synthesized and routed partition
netlists, fail for the one-beat ``rx_ready`` miss and the one-port phases,
and pass the two-, three- and four-port equal-frame phases.

Not run or not checked
----------------------

- No timing of the new ``stay_open`` path has been read at any stage.
- The Murphi models were not run again.
- The checks that the equal-frame phases add beside ``judge_backlog`` have
  not been seen to fail on a bad input.
- One port, and two or three ports at some short snippets, still miss the
  egress rule (listed in ``signoff/pending``).
