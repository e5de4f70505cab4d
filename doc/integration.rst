Irtysh-SLB integration notes
============================

``slb_top`` is one slicing and truncation buffer for four 100GbE MAC ports.
The broker places eight of them. It is built in ASAP7 at 1.125 GHz as two
levels: the port partition ``slb_port``, hardened once and placed four
times inside the top, and the top with its 18 fakeram SRAMs. The chip
places ``slb_top`` as a hard block. The behaviour at the ports and
registers is specified in the interface specification. These notes give
what the chip needs to place, power, clock, reset, test and time the block.

The block is not signed off. Every known miss is listed at the end with its
figure. A figure in these notes names the run record that measured it. A
figure through the SRAMs rests on their typical-only fakeram views and is
marked as an estimate.

Outline and placement
---------------------

The top is the band floorplan that last routed (R26, Irtysh-SLB floorplan):
the cell macros in a row on the south edge, the partitions on the north
edge, and the top logic, link RAMs and frame banks in the band between
them. The layout rules:

- The outline is a rectangle. The goal of near 1.6:1 (1.5 to 1.7) and at
  most 89,000 um2 is missed (Irtysh-SLB floorplan, Top outline).
- The four partitions stand on the north edge, port 0 at the west, each
  above its own bank of two cell macros.
- The MAC pins are on the north edge and egress on the east edge. The
  clocks and resets enter the west edge at the foot of the band, with
  AXI4-Lite above them.

.. list-table::
   :header-rows: 1

   * - item
     - ``slb_top``
     - ``slb_port``
   * - die
     - 340.16 x 297.27 um, 101,119 um2 (R26; line FLW-0030 of
       ``build/slb_top/logs/2_floorplan.log``, and the ``SIZE`` of the
       hand-off LEF)
     - 81.972 x 79.65 um, 6,529 um2 (R24)
   * - aspect ratio
     - 1.14:1 (R26)
     - 1.03:1
   * - core margin
     - 1.08 um on every side
     - 1.08 um on every side
   * - orientation in its parent
     - placed by the chip
     - R0, four times in one row

The band is 36.18 um taller than 52% utilisation needs, for the east-west
wires. Figures below that come from routed runs are R26's, on this outline.

Pins
~~~~

Pins are at least two tracks apart. Their order along each edge follows
the placement, so the exact positions are in the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - pins
     - count
   * - ``slb_top``
     - north, each straight above the partition pin that it feeds
     - M5
     - ``rx_*0`` to ``rx_*3``
     - 1,328 (332 a port)
   * - ``slb_top``
     - west, the lowest 4 um of the band (85 to 89 um up the edge)
     - M4
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - 4
   * - ``slb_top``
     - west, above the clocks up to 12 um below the partitions
     - M4
     - ``s_axi_*``
     - 106
   * - ``slb_top``
     - west, the top 12 um of the band
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 22
   * - ``slb_top``
     - east, over the height of the band
     - M4
     - ``eg_*``
     - 264
   * - ``slb_port``
     - north
     - M5
     - ``rx_*``
     - 332
   * - ``slb_port``
     - south, facing the top logic
     - M5
     - ``clk_core``, ``rst_core_n``, ``cw_*``, ``cr_*``, ``cfg_*``, ``st_*``,
       test
     - 373

The y range of each west group and the x range of the north groups come
from the floorplan script (``make floorplan``). The supply pins are the
grid straps, listed under Power.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - power grid
     - obstructed in the LEF
     - free above the level
   * - ``slb_port``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
     - M1 to M6, over the whole outline
     - M7 to M9, which the top uses for its M7 signals and straps and its
       M8 and M9 grid
   * - ``slb_top``
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9
     - every layer that holds a shape, over the whole outline
     - none of M1 to M9; the bumps land on the M9 straps from the pad layer

The abstracts are written with every occupied layer obstructed over the
whole outline, so the chip routes nothing across ``slb_top``.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

Inside the top:

- No standard-cell row lies within 2.0 um of an SRAM or a partition.
- The grid's M1 to M6 shapes stay 2.0 um clear of each partition, so that
  the partitions' north pins can leave on M5 and M4 (R20, R24).
- Neighbouring partitions stand 2.5 um apart, crossed only by the top's M7
  straps.
- A cell macro has a 9.0 um channel on its west side, where its pins face,
  and a link RAM a 4.0 um channel. The frame banks stand 9.0 um apart, and
  the egress strip east of them is 10.0 um wide.
- The link RAMs and frame banks stand 20 um above the cell macro row, which
  leaves a corridor of rows for the east-west wires.
- A strip of rows 8.64 um tall between the partitions and the north edge
  holds the MAC pins' hold buffers and the ``rx_ready`` port buffers.

Every cell of either level lies at least 1.08 um inside its outline (the
core margin), and the abstract obstructs the whole outline on every layer
that the level occupies, so the chip keeps its own cells and wires outside
``slb_top``.

Power
-----

VDD and VSS are the only supplies, at 0.63, 0.70 and 0.77 V in the SS, TT
and FF corners. The partition carries its grid up to M6, and its M6 stripes
are its supply pins. The top repeats that grid outside the partitions,
lands its M7 straps on the partitions' M6 pins and carries the current
from the bumps down through M8 and M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - level
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - row pitch
     - both
   * - M5
     - vertical
     - 0.12
     - 5.4
     - both
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - both, the partition's supply pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - top
   * - M8
     - horizontal
     - 1.6
     - 25
     - top
   * - M9
     - vertical
     - 1.6
     - 25
     - top, the block's supply pins

Each rail is fed from bumps on every other one of its own M9 straps, 50 um
apart along the strap, so each rail's bumps lie on a 50 um grid. The IR
analysis enters a bump as four points along the 12 um of strap under its
16 um pad. The floorplan writes the points to
``build/slb_top/power.toml``, which ``signoff/slb_top.power.toml`` copies.
The measured drops assume bumps at those points, so other bump places need
the drop computed again.

The static IR drop is 3% of the supply per rail in all, shared as 0.5%
inside a partition and 2.5% at the top, because the drops add. The SRAMs
draw 3.0 mW per ``fakeram7_256x256``, 0.6 mW per ``fakeram7_256x32`` and 1.5
mW per ``fakeram7_64x256``.

.. list-table::
   :header-rows: 1

   * - rail share
     - limit
     - measured
     - run
   * - partition
     - 0.5%
     - 0.28%
     - R16
   * - top, VDD
     - 2.5%
     - 2.66% (18.6 mV), worst at slice 5's link RAM
     - R26
   * - top, VSS
     - 2.5%
     - 2.72% (19.1 mV), the same RAM
     - R26
   * - in all
     - 3.0%
     - 3.01%
     - R26

The partition draws 10.20 mW at TT (R16).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function mode
     - shift mode
     - reaches
   * - ``clk_core``
     - west, foot of the band, M4
     - 888.889 ps
     - 10 ns
     - every region of the top and each partition's core side
   * - ``clk_cfg``
     - west, foot of the band, M4
     - ``clk_core`` divided by 2, 1777.778 ps
     - ``clk_core`` divided by 1, 10 ns
     - ``slb_regs`` only
   * - ``rx_clk0`` to ``rx_clk3``
     - north, above partition p, M5
     - 2000 ps, asynchronous to every other clock
     - 10 ns
     - the receive side of partition p

``clk_core`` runs as one planned trunk of BUFx24 stages from its pin,
about 100 um apart, east along the band's floor and north to a root below
the middle of the partitions' south edge. The root drives an H-tree to the
four partition clock pins. A second buffer beside it drives one branch to
each top gate and one to the ungated flops. Inside each partition the tree
runs from the clock pin to its gate. The trunk report (``make
trunk-report``, ``build/reports/trunk_latency.rpt``) lists the arrival at
every trunk stage, the root, each partition pin, each gate's input and
output, each region's earliest, mean and latest flop, every SRAM's clock
pin against its planned lead, ``clk_cfg`` at the crossing flops and the
receive trees, at SS, TT and FF without OCV. It is built from both routed
levels with their SPEF, one corner a session, and stops rather than print a
figure that it cannot find. ``make trunk-doc`` copies it to
``doc/trunk_latency.rpt``, where it is committed with its generator named
in it.

At SS the report of R26's routed top (before its ECO) gave:

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - trunk root
     - 300.0
   * - partition clock pins
     - 359.1 to 364.1
   * - flop means of the regions
     - 561.1 to 563.1 in the partitions, 571.2 behind the bank gate, 565.5
       behind the drain gate, 578.6 for the ungated flops
   * - earliest and latest flop
     - 275.2 and 638.8

After the ECO, flat timing with 5% OCV put the latest ``clk_core`` flop at
655.4 ps and the spread over every flop at 382.1 ps (R26), against an
insertion of 595 ps and a skew of 100 ps. ``rx_clk`` reached 179.0 ps with
13.9 ps of skew (R26). The SRAMs are clocked ahead of their regions' flops
on purpose (50 ps for the cell macros and frame banks, 150 ps for the link
RAMs). Their arrivals rest on the fakeram views and are estimates.

What the block assumes at its clock pins:

- Every input, the clock pins included, is driven by a
  ``BUFx2_ASAP7_75t_R`` with an ideal edge at its input. The resulting
  transition at each clock pin is in the trunk report for each corner. The
  sign-off analysis rests on that transition, so the chip must deliver each
  clock no slower. Inside the block the sign-off clocks check holds every
  clock pin to 60 ps at TT.
- ``clk_cfg`` is ``clk_core`` divided by two in the chip clock block, with
  rising edges aligned at the two pins. Every path between the two clocks is
  timed on that alignment with no exception, and the block delays its
  ``clk_cfg`` tree to the ``clk_core`` flops of ``slb_regs``. Any skew that
  the chip leaves between the two pins adds to the offset at the crossing
  flops, which is held to 60 ps (9.8 ps measured flat after R26's ECO).
- Port budgets count from the mean arrival of the level's own registers on
  the port's clock, and the hand-off SDC names the register nearest that
  mean as each budget's reference pin. A clock with no register at the
  level itself counts from its edge at the pin: at the top that is
  ``rx_clk{p}``, whose registers lie in the partitions. The chip balances
  its own registers on each interface to the arrival of the block's
  registers there, which the trunk report gives in its port register rows.

Resets
------

All resets are active low and asynchronous. Each is asserted at once
throughout its domain and released through a two-flop synchroniser on every
clock that uses it. No port accepts a transfer while the logic behind it is
in reset: ``rx_ready{p}``, the AXI4-Lite readies and ``eg_valid`` fall
without waiting for a clock edge.

.. list-table::
   :header-rows: 1

   * - reset alone
     - in flight
     - during the reset
     - after release
   * - ``rx_rst_n{p}``
     - port p's open packet is closed as aborted; its FIFO is emptied
     - ``rx_ready{p}`` low, every other port and egress unchanged
     - ``rx_ready{p}`` rises within 16 ``rx_clk{p}`` cycles
   * - ``rst_core_n``
     - the buffer, the FIFOs and a frame being sent are lost
     - every ``rx_ready{p}``, ``eg_valid`` and the AXI4-Lite readies low
     - cells are taken from the first cycle, ``rx_ready{p}`` rises within
       16 ``rx_clk{p}`` cycles, an AXI4-Lite access in the first
       ``clk_cfg`` cycle is taken
   * - ``rst_cfg_n``
     - an accepted write is applied, its response and a read in progress
       are lost
     - AXI4-Lite readies, ``bvalid`` and ``rvalid`` low, traffic goes on
     - configuration registers at reset values, active quotas unchanged

Resets need no sequencing. Any reset may be asserted and released at any
time and in any order. The top-level bench asserts each alone in
mid-traffic and makes an access in the first cycle after its release. Release takes effect only while
the clocks run: a synchroniser releases on its own clock, and
``rx_ready{p}`` rises only after the receive FIFO's reset handshake has run
on both ``rx_clk{p}`` and ``clk_core``. The four-state simulation asserts
every reset before the first clock edge and holds it for 40 core cycles. In
function mode every path from a reset pin is bounded to 1777.778 ps, two
``clk_core`` periods, from the pin. In shift mode ``test_mode`` bypasses
the synchronisers, and the tester must hold every reset steady while the
chains shift.

Scan and shift mode
-------------------

Shift mode runs every clock at 100 MHz with ``scan_en`` and ``test_mode`` at
1, which opens every clock gate. ``clk_cfg`` then runs at the ``clk_core``
rate with its edges aligned. There are ten chains, each within one clock
domain. ASAP7's scan flop has only an inverted output, so a chain's output
is its input inverted once for every flop.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - run
   * - ``2p`` (0, 2, 4, 6), partition p
     - ``clk_core``
     - 2,295
     - R26
   * - ``2p+1`` (1, 3, 5, 7), partition p
     - ``rx_clk{p}``
     - 2,634
     - R26
   * - 8, top
     - ``clk_core``
     - 14,878
     - R26
   * - 9, top
     - ``clk_cfg``
     - 164
     - R26

Synchroniser flops are kept off the chains. The chain lengths of a new build
are written by ``make scan-shift`` to ``build/scan/LEVEL.chains``, and that
check shifts a pattern through every chain.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries
5 fF. The minimum delay is 0 on every port. The budgets are the chip's
share of the cycle, counted from the reference described under Clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, func and shift (ps)
     - output, func and shift (ps)
   * - ``rx_*{p}`` data and controls, ``rx_ready{p}``
     - ``rx_clk{p}``
     - 800
     - 800
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_empty``
     - ``clk_core``
     -
     - 400
   * - ``eg_ready``
     - ``clk_core``
     - 445
     -
   * - ``s_axi_*``
     - ``clk_cfg``
     - 980
     - 980
   * - ``scan_in[k]``, ``scan_out[k]``
     - the chain's clock
     - 100
     - 100

The reset pins carry bounds rather than budgets:

.. list-table::
   :header-rows: 1

   * - path, pin to pin
     - func (ps)
     - shift (ps)
   * - any reset pin to every endpoint
     - 1777.778
     - 10000
   * - ``rst_core_n``, ``rx_rst_n{p}`` to ``rx_ready{p}`` falling
     - 2000
     - 10000
   * - ``rst_cfg_n``, ``rst_core_n`` to the AXI4-Lite readies and valids
     - 1777.778
     - 10000
   * - ``rst_core_n`` to ``eg_valid``
     - 888.889
     - 10000

Clock gating and wake latency
-----------------------------

Six regional gates stand on ``clk_core``: one in each partition at its
clock pin, the bank gate over the crossbar, list manager and slices, and the
drain gate over the drain, frame banks and egress. 96.9% of the ``clk_core``
flops lie behind a gate (R26), and every enable meets the gate's own setup
check in one cycle, with 211.7 ps to spare at SS (R26). Gating is not seen
at the ports, except in the latency of a sleeping port:

- A port's gate closes while it idles. A first beat written into a sleeping
  port's FIFO is read on the core side 4 core cycles later, or 5 after a
  metastable capture, against a cap of 7 (``make wake``, R08).
- A sleeping port still takes a beat on every ``rx_clk`` cycle. The
  writer sees at most 5 entries occupied while the port wakes, with late
  captures on both crossings, so ``rx_ready`` stays high (``make wake``).
- The drain gate stays open while ``eg_valid`` is high, so gating never
  holds a beat that egress offers.

Hand-off views
--------------

``make handoff`` builds both levels from their RTL and gathers each level's
views in ``build/handoff/LEVEL/``. Each view is then read back once by the
tool that consumes it, and a view that cannot be read fails the target. The
top's views include the four partitions. The partition's views are what
the top was built with.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
     - read back by
   * - layout
     - ``LEVEL.gds``
     - the routed DEF streamed by KLayout with the kit's cell layouts and,
       at the top, the partition's GDS. The fakeram cells are empty, as the
       kit ships them
     - KLayout: one top cell of the level's name, inside the routed die and
       covering it, every cell below it with shapes except the fakerams
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database,
       in the SS session
     - OpenROAD: a BLOCK of the routed die's size, every pin of the routed
       level with its use and direction and a shape, VDD and VSS, every
       routing layer up to the level's top layer obstructed
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` with one corner loaded a session, propagated
       clocks, the extracted wires read from the SPEF, the function-mode
       SDC without port drivers
     - OpenSTA with the netlist: the cell's pins equal the netlist's ports
       by name and direction, and every output not tied to a constant has
       an arc
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` of the routed database, fill and tap cells
       included; the top instantiates ``slb_port`` four times
     - OpenSTA: read and linked in each timing check
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics`` in each corner's view session. The kit has one
       extraction rule set, so the three hold the same wires
     - OpenSTA with the netlist: every net with a load annotated
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` after the flow's SDC of the mode is read on the routed
       database with the SS wires, so each budget's reference register is
       named in the file
     - OpenSTA with the netlist: no warning, and so no object that matches
       nothing

The Liberty views list VDD and VSS as plain input pins without arcs, as
OpenROAD's ``write_timing_model`` writes them, and the netlist has no
supply ports. The SDC times the clear and preset arcs of flip-flops, so
that the reset bounds reach through the synchronisers' asynchronous
assertion. That is a timer setting, not SDC: in OpenSTA it is ``sta::set_preset_clr_arcs_enabled
1``, which the written SDC cannot carry. In OpenSTA an ICG whose test enable
is held at 1 passes no rising edge, so an analysis of the shift SDC there
leaves the gated registers untimed. The sign-off command times shift mode
in full.

At this commit the hand-off views and their readback have been built and
checked for the partition only. The top's views and readback have not been
built (Irtysh-SLB verification, Hand-off readback). The trunk report ran
on R26's routed top before its ECO.

Known misses and weaknesses
---------------------------

The list in ``signoff/pending`` is the authority. At the time of writing it
holds:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - sign-off
     - ``slb_top`` has no SIGNOFF PASS; the partition passed whole runs
     - R16, R22, R25, R26
   * - top outline
     - 340.16 x 297.27 um, 1.14:1, 101,119 um2 against near 1.6:1 and
       89,000 um2; the centre column met both at its floorplan but did not
       route with timing (R27)
     - R24, R26, R27
   * - top utilisation
     - 40.16% of the rows routed against 52%; the partition 61.47%
       against 58 (55 to 61)
     - R26
   * - setup at SS, top
     - -10.5 ps on 33 of 34,608 endpoints, TNS -151 ps, in the sign-off
       subset and flat; an estimate
     - R26
   * - ``clk_core`` insertion and skew
     - latest flop 655.4 ps against 595, spread 382.1 ps against 100
     - R26
   * - port skew and clock slew, top
     - the egress reset synchroniser's second stage 69.9 ps from the port
       registers' mean at SS (44.4 allowed) and 120.7 ps of clock slew at TT
       (60 allowed); the clocks check was not run after the ECO
     - R26
   * - data slew, top
     - 4 pins over 320 ps at SS, worst 355.5 ps
     - R26
   * - static IR drop
     - 2.72% at the top against 2.5%, 3.01% in all against 3.0%
     - R26
   * - ``rx_ready`` with one-beat packets
     - back-to-back 32-byte packets at full rate on four ports fill the
       receive FIFO on a few cycles while the buffer fills, once every cell
       has been used since reset. How many depends on ``eg_ready``. Over 16
       seeds at each of eight ``eg_ready`` patterns, ``rx_ready`` was low on
       up to 39 offered cycles a port in one fill with ``eg_ready`` held
       low, and on up to 15 with ``eg_ready`` high in every cycle. These are
       the worst seen, not a bound. Guaranteed for packets of 33 bytes and
       more, and for one-beat packets on one or two ports
     - R30
   * - ``eg_valid`` with flushed snippets from few ports
     - behind a held egress, with every snippet ending in a flushed cell
       (packets spaced past ``FLUSH_CYCLES``), equal frames from one port
       take as many cycles as they have cells: 38, 21, 21, 12, 7 and 2 idle
       cycles at every boundary for 40, 48, 72, 80, 144 and 216-byte
       snippets. Two ports leave idle cycles at 40 and 72-byte snippets, and
       three ports at 40-byte snippets and, at some seeds, 48-byte ones. A
       probe also found two ports missing at 33 to 47 and 65 to 79 bytes and
       three ports at 33 to 44 bytes (R31). Only four ports keep one beat a
       cycle at every length measured
     - R31, R32
   * - drain list walk
     - about 230 um of route from a link RAM through the select to the
       farthest cell macro, against 200 um (Irtysh-SLB design review, DR-7)
     - R07
   * - SRAM views
     - typical-only fakeram Liberty files, derated by 10% at every corner;
       every figure through an SRAM is an estimate, and the fakeram cells
       have no layout
     -
