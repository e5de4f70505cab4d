Irtysh-SLB verification
=======================

Own checks
----------

The sign-off command does not measure the receive FIFO's wake latency, the
state of the control outputs after reset, the scan chains or the floorplan
targets, so we check them with short scripts of our own: ``make wake``,
``make fourstate``, ``make scan-shift`` and the floorplan check in
``make ci-floorplan``. Each bench ends with a line that reads ``PASS`` or
``FAIL``, and the target fails unless it reads ``PASS``.
The wake and four-state runs use Icarus. Both replace the ASAP7 clock gating cell with a behavioural model
(``tests/wake/ICGx1_ASAP7_75t_R.sv``), which is a latch that is open while the
clock is low, followed by an AND.

Icarus cannot run concurrent assertions, so the RTL's concurrent assertions
are left out of these runs. This includes the receive FIFO's own wake
assertion. The wake test keeps the immediate assertions. The four-state run
leaves every assertion out, because some of the top's immediate assertions
use ``$past``, which Icarus lacks; the Verilator bench runs them all.

Wake latency
~~~~~~~~~~~~

The testbench holds one ``slb_port`` at its default ``RX_FIFO_DEPTH`` and acts
as the top towards it. Every cell is taken and freed at once, so the port
returns to two held cells and its gate closes between trials. A trial waits
until the gate enable has been low for four core cycles and then writes the
first beat of a 64-byte packet. The write edge is where the FIFO's write
pointer changes, and the read is where its read pointer changes. The latency
is the number of ``clk_core`` rising edges after the write edge, up to and
including the read edge.

- The write edge is placed at a set phase after a ``clk_core`` edge, in 111
  steps over the core period and at 0.2, 1 and 3 ps on either side of an
  edge. This is repeated at ``rx_clk`` periods of 1,990, 2,000 and 2,010 ps.
- Every trial is run a second time with a metastable capture. The first
  synchroniser flop of the write pointer is forced to its old value at its
  capture edge and released in the low phase that follows, so it takes the
  new value one edge late.
- The gate must still be closed at the write edge, and the first cell that
  leaves the partition must carry the first beat.

The sustained run starts from a sleeping port and sends 100 packets of 112
bytes back to back, one beat every ``rx_clk`` cycle, at 12 phases and the
same three periods. In its late variant the first write pointer capture and
the first read pointer capture on the ``rx_clk`` side are both one edge late.
We count the ``rx_clk`` edges at which ``rx_valid`` is high and ``rx_ready``
is low, and record the peak occupancy that the writer sees (its write pointer
against the synchronised read pointer).

The check passes when the worst latency is at most 7 core cycles, no stall
is counted, and every trial passes its own checks.

.. list-table::
   :header-rows: 1

   * - run
     - count
     - worst
     - mean
     - write to read
   * - wake, clean capture
     - 351 trials
     - 4 cycles
     - 4.00 cycles
     - 3.000 to 4.000 periods
   * - wake, late capture
     - 351 trials
     - 5 cycles
     - 5.00 cycles
     - 4.000 to 5.000 periods

.. list-table::
   :header-rows: 1

   * - sustained run
     - beats
     - stall cycles
     - peak occupancy
   * - clean captures, 36 runs
     - 14,400
     - 0
     - 3 of 6
   * - late captures on both pointers, 36 runs
     - 14,400
     - 0
     - 5 of 6

These agree with the derivation in Irtysh-SLB plan, Receive FIFO depth and
wake. The same bench built with Verilator (``--binary --timing --assert``)
gives the same figures, and there the FIFO's own wake assertion runs and
stays silent.

We saw the check fail on two broken copies of the partition RTL, kept out of
the repository:

- With every synchroniser five flops deep, the worst latency was 7 cycles
  clean and 8 late, and the sustained runs counted 5,190 and 5,253 stall
  cycles with the writer seeing the FIFO full. The bench printed ``FAIL``.
  Under Verilator the FIFO's wake assertion stopped the run at the first late
  trial.
- With the write pointer synchroniser on the gated clock, the port never
  woke. The bench stopped at the first trial with ``FAIL: no read within 64
  core cycles of the write``.

Four-state reset
~~~~~~~~~~~~~~~~

The testbench runs the whole ``slb_top`` RTL with the SRAM models in
``model/``. Every input is driven to a known value from time zero, and X is
never randomised. All six resets are asserted 0.31 core periods after power-up,
before the first clock edge, and held for 40 core cycles. They are then
released away from clock edges in this order: ``rst_cfg_n``, ``rx_rst_n2``,
``rst_core_n``, ``rx_rst_n0`` with ``rx_rst_n3``, and ``rx_rst_n1``.

- The block idles for 400 core cycles after the last release.
- A short stretch of traffic follows. It has AXI4-Lite accesses with their
  responses checked (``ID``, ``FLUSH_CYCLES``, a write to a read-only
  register and a read of an unmapped address) and two packets on every port,
  and it lasts until a frame has left on egress and 200 cycles more.
- Each reset is then asserted alone for 20 core cycles and released away
  from a clock edge, in the order ``rst_cfg_n``, ``rst_core_n``,
  ``rx_rst_n0`` to ``rx_rst_n3``. A read of ``ID`` and a two-beat packet on
  every port that the reset holds are offered at the release, so they meet
  the first edge after it. The bench waits 300 core cycles before the next
  reset.
- Finally every reset is asserted again from this running state.

The control outputs are every output of ``slb_top`` other than the data
buses and the scan outputs:

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled on
     - counted
   * - ``rx_ready0`` to ``rx_ready3``
     - ``rx_clk{p}``
     - always
   * - ``eg_valid``, ``eg_last``, ``eg_empty``
     - ``clk_core``
     - always
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - ``clk_cfg``
     - always
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - ``clk_cfg``
     - while ``s_axi_bvalid`` or ``s_axi_rvalid`` is not 0

``eg_data`` and ``s_axi_rdata`` carry bytes that are read only with their
valid high and steer no handshake. A scratch copy of the bench found both X
while idle (443 ``clk_core`` edges of ``eg_data`` and 207 ``clk_cfg`` edges
of ``s_axi_rdata`` after the first release), because the registers behind them hold no reset, and
neither was X with its valid high. ``scan_out`` carries chain
data for shift mode and is tied to 0 in the RTL.

The judged window opens at the first release and runs to the end of the run.
Each control output is sampled at every rising edge of its own clock, on
the value that the edge captures, and every X or Z counts against the
verdict. The window therefore takes in the first edge after each of the
eleven releases (five at power-on and six single), the idle time, the
traffic, the single resets and the final assertion. Unknowns before the
first release are printed and not judged. The bench prints every unknown
with its output, its count of edges and the release that it follows.

While every reset is held, from 1 ps after assertion and then every core
cycle, ``rx_ready0`` to ``rx_ready3``, ``eg_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``
must also be 0. The check passes when no judged sample is unknown, those
outputs read 0 in every reset sample, every AXI4-Lite response and read
value is as expected and at least one frame leaves. The bench also prints how many
``rx_clk{p}`` edges each ``rx_ready{p}`` took to rise after a release that
held it, and how many frames left after the single resets. Neither figure
is judged.

The first three rows below were measured with an earlier form of the bench,
which judged only the idle cycles from 300 to 400 after the last release and
the traffic.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - ``slb_top`` RTL before commit "Egress: eg_last and eg_empty known
       while eg_valid is low"
     - FAIL. Readies and valids were 0 in all 52 reset samples, but
       ``eg_last`` was unknown whenever ``eg_valid`` was low after the first
       reset (100 of 100 idle samples, 213 in traffic)
   * - ``slb_top`` RTL from that commit until the lane copies of commit
       "RTL: the slices' write select and the egress read pointer as four
       registered lane copies each"
     - PASS, with no unknown control output from the first reset assertion on
   * - ``slb_top`` RTL from the lane copies until commit "Egress ring: lane
       copies of the read pointer in a generate loop"
     - No result. Icarus 13 stopped with 8 elaboration errors in
       ``slb_egress_skid``, which indexed the packed ``read_lane`` array with
       a loop variable.
   * - ``slb_top`` RTL from that commit on
     - PASS. None of 22,474 samples from the first release at 36.151 ns was
       unknown. Readies and valids were 0 in all 52 reset samples. Before
       the first release ``rx_ready0`` was unknown on the first ``rx_clk0``
       edge, ahead of reset assertion, and ``eg_last`` and ``eg_empty`` on
       the first two ``clk_core`` edges. ``rx_ready{p}`` rose 8 or 9
       ``rx_clk{p}`` edges after each release that held it. Traffic gave 56
       egress beats in 11 frames with no AXI errors, and 5 frames left
       after the single resets.

The skid buffer's last flags have no reset, and stage 0 took the flag of an
empty stage 1 when its beat was taken, so ``eg_last`` stayed X while no beat
was offered. The RTL now gates ``eg_last`` and ``eg_empty`` with the stage's
valid.

The generate loop gives each lane its own block for its copy of the read
pointer and its 64 bits of ``eg_data``. A Yosys equivalence run against the
previous module (``equiv_make``, then ``equiv_simple`` and ``equiv_induct``
with ``-seq 5``) proved all 1,599 paired signal bits. It left 12 unproven on a
copy whose lane copies rotated the wrong way. Generic synthesis of the old and
new module gave the same 2,135 cells and the same 807 flop names, including
the 12 kept lane flops.

We saw the check fail on four more broken copies, all built on the fixed
RTL:

- The receive FIFO's ``write_open`` held, rather than cleared, while the
  port's receive or core reset is held. Each ``rx_ready{p}`` was X on one
  ``rx_clk{p}`` edge after the power-on release that freed its port, 4
  judged samples in all, and the bench printed ``FAIL`` (make exit status
  2). The earlier bench passed this copy, because the unknowns came
  within its first 300 cycles.

The other three were run on the earlier form of the bench:

- ``rx_ready`` without the synchronised receive and core resets, which is
  the failing case DR-13 of the Irtysh-SLB design review. Here 33 of 52 reset
  samples were not 0. All four ``rx_ready`` outputs still read 1 at 1 ps
  after the second assertion, and they were X at the first.
- The register behind ``s_axi_bvalid`` without its reset. ``s_axi_bvalid``
  and ``s_axi_bresp`` were unknown after release, the first write never
  completed, and the bench stopped on its watchdog with ``FAIL``.
- The egress buffer's ``valid`` flop without its reset, on the RTL with the
  generate loop. The top holds ``eg_valid`` at 0 through its own reset
  synchroniser, so all 52 reset samples passed. After release ``eg_valid``
  and ``eg_last`` were unknown in every one of the 100 idle cycles and 20,200
  traffic cycles, no beat left on egress, and the bench printed ``FAIL``.

The bench does not look at ``eg_data``. With the reset taken off the four
lane copies of the read pointer, which drive only the ``eg_data`` selects, it
still printed ``PASS``.

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts a pseudo-random pattern through every chain of
each level's placed netlist. The netlist is written from the level's
``3_place.odb``. The same script traces each chain in the database from
``scan_in`` through the ``SI`` pins, passing buffers, to ``scan_out``. The
traced length must equal the number of scan flops that the swap marked with
that chain's clock domain, and every scan flop must belong to a chain domain.
That count is the length the bench expects, so a broken link cannot hide
behind a shorter chain.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every reset
inactive, and runs each chain on its own 10 ns clock, with the second domain
3 ns late. Each chain gets its own 32-bit LFSR sequence of twice its length
plus 64 bits. After each rising edge ``n`` from the chain length ``L`` on,
``scan_out`` must equal input bit ``n - L``, inverted when ``L`` is odd,
because every SDFH flop has only a ``QN`` output. A chain passes when no bit
differs and more bits than its length were checked.

The run uses Verilator with the kit's combinational cell models, read in
place and renamed for the LVT and SLVT flavours. The kit's flip-flop and
clock gate models are built on UDPs, so our own models in ``tests/scan/``
and the clock gate model of the wake test stand in for them. Verilator folds
the constant scan enable into the flops, so the functional logic drops out
and the chains, clock gates and clock buffers are what is simulated. The
partition was also run once under Icarus with the kit's own four-state
models, including the UDP flops and clock gate. It gave the same figures in
7.5 minutes, against about 65 s of Verilator build and 0.05 s of run.

The top's partitions are black boxes with ports only, so the top run covers
chains 8 and 9. Chains 0 to 7 are the partition's chains 0 and 1 in each
instance, which the partition run covers.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - length
     - bits checked
     - mismatches
   * - ``slb_port``
     - 0
     - ``clk_core``
     - 2,295
     - 2,360
     - 0
   * - ``slb_port``
     - 1
     - ``rx_clk``
     - 2,634
     - 2,699
     - 0
   * - ``slb_top``
     - 8
     - ``clk_core``
     - 7,638
     - 7,703
     - 0
   * - ``slb_top``
     - 9
     - ``clk_cfg``
     - 164
     - 229
     - 0

The top figures come from an earlier placement of the top. The current top
RTL gives 11,442 scan flops on ``clk_core`` at floorplan and has not been
run through this check yet.

We saw the check fail on a copy of the partition netlist in which the ``SI``
pins of the 500th and 1,500th flops of chain 0 were swapped. Chain 0 then
runs through 1,295 flops and the other 1,000 form a closed loop. The bench
reported ``chain 0: first mismatch after shift 2297, scan_out 0, expected 1``
and 1,212 of 2,360 bits wrong, chain 1 stayed clean, and the run ended with
``FAIL``.

Floorplan and scan check
------------------------

``tests/floorplan/check.tcl`` reads a level's placed database and the flow's
settings and holds them to the floorplan and scan targets:

- the flow's utilisation setting (58% in the partition, 52% at the top), its
  top routing layer (M6, M7) and its chain numbering (partition chains 0 and
  1, top chains 8 and 9)
- the measured utilisation of the rows, within 3 points of the target
- no standard-cell row within the macro halo of any macro or partition
- every MAC pin on the north edge, every other partition pin on the south
  edge, egress on the east edge and the rest of the top's pins on the west
  edge, with the clocks and resets in its lower half
- every SRAM's pins facing west, eight cell macros with channels of at most
  12 um, and the partitions west to east above the cell macros
- every flop a scan flop except the synchroniser stages, which must not be

CI runs it on the partition after global placement, and on the top's
settings alone, since CI does not floorplan the top (``make ci-floorplan``).
``make signoff`` runs it on both placed levels. It was seen to fail on a copy of the flow
settings whose partition top layer was M7 (``FAIL setting max_layer M7,
target M6``, exit status 1), and, in its first form, on the top's clock pins,
which the floorplan places above the cell macro row. The rule was then set to
the lower half of the west edge, since the macro row fills the lowest 84 um.
Chain stitching is not placed yet, so the check does not trace chains.

Flat timing and the clock, layout and IR targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command times each level alone, with the partition as a timing
view. ``make flat-timing`` reads both routed netlists in ``sta``, the
partition linked as a module, with the top's SPEF first and then the
partition's once for each copy (``read_spef -path u_portN``), all before the
first timing query, because a query in between leaves the wire beyond each
partition pin unannotated. It reports setup and hold at SS and FF in both
modes. The run adds the partitions' receive FIFO crossing bounds, which the
top's SDC sees only inside the timing views.

The function-mode run at SS also gives the clock figures (``make
clock-targets``): ``clk_core`` insertion and skew over every ``clk_core``
flop of both levels, ``rx_clk`` insertion and skew per port, the spread of
the four partition clock pin arrivals, ``clk_cfg`` against ``clk_core`` at
the flops that exchange data, the share of ``clk_core`` flops behind a
regional gate, and the clock-gating setup of every gate with no exception on
it. Skew is the latest less the earliest arrival over all flops, the ungated
enable flops included.

``make floorplan-targets`` reads both routed databases for the SLVT share,
the top's aspect and die area and the channel west of every macro and
partition, and both floorplans for the utilisation of the rows, which it
prints beside the routed utilisation. ``make ir-split`` reads
each level's IR drop from its last sign-off run and checks each against its
share in the locked limits (0.5% and 2.5%) and their sum against 3%. ``make trunk-report`` writes the clock
latency report for the chip clock team, one corner a session at SS, TT and
FF in function mode without OCV. It finds the trunk, its root, the H-tree
and the gates' branches by the names that the clock stage gives their
buffers, and the regions by tracing each gate's tree. A name that matches
nothing, a pin without a clock arrival or a region without a flop stops the
script, and no report is written.

At this commit the report has not run on a routed top. It ran at all three
corners on a top built through the clock tree stage in a scratch folder
(the database before the stage's timing repair, with placement parasitics
written as SPEF) and the routed partition. At SS it gave the trunk root at
330.5 ps, the partition pins at 414.0 to 416.1 ps, the regions' flop means
at 617.6 to 640.9 ps and the SRAMs 19.5 to 79.3 ps ahead of their regions'
means against planned leads of 50 and 150 ps. These figures rest on
placement parasitics and are not results of the design. With the root
buffer renamed in a copy of that netlist and SPEF, the script stopped with
``0 cells named clock_root\d+, expected 1`` and exit status 1.

Every script prints one ``FIGURE name value limit PASS|FAIL`` line for each
figure and fails on a miss, on a missing input or on a net left without
parasitics. We saw each fail on a bad input: a SPEF cut in the middle of a
net (a syntax error), a SPEF cut at a net boundary (50,675 nets without
parasitics), a missing netlist, an SLVT limit of 5% given by
``LIMIT_slvt_share_design_pct`` (7.7% measured), a missing sign-off report,
and an IR sum limit of 2.5% against 2.7%. In shift mode the clock gates'
test enable is held at 1, which OpenSTA does not pass, so about 30,000
gated endpoints are untimed in the flat shift runs; the sign-off command
times shift mode in full.

Line rate with one-beat packets
-------------------------------

Every port must take one beat every ``rx_clk`` cycle in sustained traffic,
whatever the packet length (Irtysh-SLB requirements), and the receive FIFO
is sized so that ``rx_ready`` never falls in sustained traffic (Irtysh-SLB
plan, Receive FIFO depth and wake). The interface specification (Irtysh-SLB
interface, MAC receive ports) gives this only for packets of two beats or
more, and lets ``rx_ready`` fall for back-to-back one-beat packets on four
ports. The bench holds the design to the requirement, so this run fails on
the current RTL and stays in as a listed miss.

The sign-off command takes at most twelve bench runs, and the bench already
had twelve. The one-beat phases therefore run in ``test=line_rate``, after
the phases of ``line_rate_short`` (64 to 127 bytes, egress free and then
held), and the sign-off bench runs that instead of ``test=line_rate_short``.
Either part runs alone with ``+test=line_rate_short`` or
``+test=line_rate_one_beat``.

Every source offers a beat on every ``rx_clk`` cycle with back-to-back
packets, and ``eg_ready`` stays high. Each phase starts from an empty buffer.

.. list-table::
   :header-rows: 1

   * - phase
     - ports
     - packet length
     - core cycles
   * - 1
     - 0 to 3
     - 17 to 32 bytes, drawn evenly
     - 8,000
   * - 2
     - 0 to 3
     - 17 bytes
     - 8,000
   * - 3
     - 0 to 3
     - 32 bytes
     - 8,000
   * - 4
     - 0 and 1
     - 17 to 32 bytes
     - 6,000
   * - 5
     - 0 and 1
     - 64 bytes, the control
     - 2,000

Four ports of one-beat packets bring 1.8 to 2.7 cells a core cycle against a
drain of one, so in phases 1 to 3 the buffer fills within about 2,500 cycles
and then turns over about every 2,048 cycles. The run fails on:

- any ``rx_clk`` cycle in which a port of the phase offers a beat and
  ``rx_ready`` is low, counted for each port and phase
- a port of the phase that takes fewer than 97% of the beats its clock
  offers
- a port of the phase with no packet delivered, or, in phases 1 to 3, with
  no packet lost, since the buffer then never filled
- fewer than 6,144 egress beats in each of phases 1 to 3, three turns of the
  2,048-cell buffer

At the end every packet must be accounted, as in the other runs. Each
delivered snippet is checked at egress, and ``PACKETS``, ``BYTES``,
``KEPT``, ``CUT``, ``DROPPED`` and ``ABORTED`` must agree with what was sent
and delivered, with ``FIFO_FULL`` at 0.

A first version ran the 17-byte and 32-byte phases straight after phase 1,
with the buffer full. Most packets were then dropped and wrote nothing, and
``rx_ready`` never fell in those two phases, so each phase now starts from a
drained buffer.

Listed miss
~~~~~~~~~~~

``test=line_rate`` fails in its four-port 32-byte phase on the RTL of run
R28. Every other phase passes, one port alone with 17-byte packets (phase 6)
and 1 to 32 bytes (phase 7) among them. ``rx_ready`` was low with a beat
offered in these ``rx_clk`` cycles in the sign-off command's bench check:

.. list-table::
   :header-rows: 1

   * - phase
     - port 0
     - port 1
     - port 2
     - port 3
   * - 1, 17 to 32 bytes
     - 0
     - 0
     - 0
     - 0
   * - 2, 17 bytes
     - 0
     - 0
     - 0
     - 0
   * - 3, 32 bytes
     - 5
     - 13
     - 0
     - 7
   * - 4, 17 to 32 bytes, two ports
     - 0
     - 0
     -
     -

.. code-block:: text

   line_rate_one_beat: phase 3, port 1 took 3530 beats of 3549 rx_clk cycles, rx_ready low in 13
   line_rate_one_beat: phase 3, port 3 took 3515 beats of 3527 rx_clk cycles, rx_ready low in 7
   run line_rate: 59927 packets sent, 36194 snippets in 2055 frames, 0 cut beside a busy egress, 25 stalled rx cycles, 56.3 us, 6 errors
   BENCH FAIL

The counts move with the history of the cell allocation and with the seed
of the run.

The checks also pass where the design meets them. A scratch copy of the
bench with phases 1 to 4 at two-beat lengths (33 to 64, 33 and 64 bytes) and
everything else the same passed on the same RTL, with no stall, every phase
losing and delivering as required and every account correct (``BENCH
PASS``). ``test=line_rate`` takes 49.2 us of simulated time and 1.6 s of
wall time in the bench check, and the twelve runs 12.1 s together.

The failing run is on the pending list, next to the RTL miss itself. The
mutant and gate-level checks repeat every run and need each to pass with no
mutant on, so they will fail while this miss stands. They were not run with
it.

Decisions, frame pacing and statistics after reset
--------------------------------------------------

Four checks hold the design to rules that the RTL of commit 60b5fb9 misses.
Each fails there, and each is placed in a run whose theme it shares, because
the sign-off command takes at most twelve bench runs.

.. list-table::
   :header-rows: 1

   * - place
     - what is checked
     - on 60b5fb9
   * - ``test=review_quota``, last two phases
     - On each port in turn, with its quota at 67 and the buffer empty, a
       100-byte packet is followed by a 300-byte packet after 0, 1, 2, 3, 4
       and 8 idle ``rx_clk`` cycles. The first must be kept whole and the
       second cut to 128 bytes, with ``KEPT`` and ``CUT`` up by one and
       ``DROPPED`` unchanged. Then 48 bursts of two to four back-to-back
       packets of 129 to 698 bytes, with gaps of 0 to 3 cycles and quotas of
       67 to 130, are judged by the reference model's decision rule. The
       credit counts every finished snippet's give-back and no freed cell,
       so it is a floor, and no decision may fall below it
     - the second packet dropped after 0 and 1 idle cycles on every port
       (8 of 24 pairs), cut after 2 or more; 8 burst decisions below the
       floor, all drops
   * - ``test=workload``, last phase
     - Every port sends packets of one length back to back with ``SNAP_LEN``
       256, so all frames have one length. After 500 core cycles, ``eg_valid``
       must be high in each of the next 2,000 core cycles, at least 256 cells
       must be held at the end, and the frames must all be of one length.
       Lengths 128, 200 and 60 bytes come first, then 112, 144, 240 and 64
     - ``eg_valid`` low in 8, 14 and 51 cycles with 128-, 200- and 60-byte
       packets; none with the other four lengths
   * - ``test=line_rate``, one-beat phases 6 and 7
     - One port alone with back-to-back 17-byte packets (port 0), then
       one-beat packets of 1 to 32 bytes (port 2), 3,200 core cycles each.
       ``rx_ready`` must stay high, as in the other one-beat phases
     - phase 6: ``rx_ready`` low in 32 of 1,422 offered cycles; phase 7:
       none
   * - ``make stats-reset`` (``tests/stats``)
     - One ``slb_port`` under Icarus. ``rst_core_n`` is released at 0.1,
       0.4, 0.7 and 0.95 of a core period after an edge, and a statistics
       request is raised two edges before release or after edge 0 to 5
       after it. ``st_ready`` must be low at every edge with ``rst_core_n``
       low, every take must be answered by ``st_rvalid`` at the next edge
       with a count of 0, and no ``st_rvalid`` may come without a take
     - ``FAIL``: the requests raised before release and from edges 0 and 1
       were taken and never answered (12 of 28), and ``st_ready`` was high at
       142 edges in reset

The right cases pass in the same runs: the 300-byte packet is cut after 2
or more idle cycles, the four frame lengths that keep ``eg_valid`` high
pass, and phase 7 passes. With ``st_ready`` qualified by the synchronised
core reset in a scratch copy of the partition RTL, ``make stats-reset``'s
bench printed ``PASS`` with all 56 takes answered. The burst check was not
seen to pass, because no mended RTL was at hand.

Equal frames behind a full buffer
---------------------------------

While frames are available and ``eg_ready`` is high, the egress must send one
beat every core cycle when neighbouring frames are of equal length
(Irtysh-SLB interface, Egress), and the drain must sustain one beat per core
cycle (Irtysh-SLB requirements). Two phases at the end of ``test=workload``
hold frames of one length backlogged while every port drops packets. They
also run alone with ``+test=backlog_kept`` and ``+test=backlog_cut``. They are
not bench runs of their own, because the sign-off command takes at most
twelve.

Every port sends its packets back to back, one beat every ``rx_clk`` cycle,
and ``eg_ready`` is high in every cycle. ``FLUSH_CYCLES`` and ``BP_CYCLES``
are at their reset values.

.. list-table::
   :header-rows: 1

   * - phase
     - traffic on each port
     - settings
     - snippets and frames
   * - ``backlog_kept``
     - 368 packets of 200 bytes (7 beats)
     - ``SNAP_LEN`` 256, quotas 512
     - 216 bytes, kept or cut whole; 1,944-byte frames of 9 snippets and 61
       beats
   * - ``backlog_cut``
     - 250 packets of 129 to 160 bytes (5 beats)
     - ``SNAP_LEN`` 128, quotas 66
     - 144 bytes, every packet cut or dropped; 2,016-byte frames of 14
       snippets and 63 beats

A quota of 66 leaves a credit of at most 64 cells, under the 65 of a keep.
The window opens with the first frame whose first beat leaves after every
port has had a packet dropped, taken at the latest first beat of a dropped
packet over the four ports. It closes with the last beat of the frame before
the last, because the last frame takes whatever snippets remain. The phase
fails on:

- a core cycle in the window with ``eg_valid`` low
- a frame in the window of another size, snippet count or beat count
- fewer than 8 frames in the window
- a port whose ``DROPPED`` did not rise, or with no packet lost at egress
- as in every run, a snippet that does not match its packet, or a counter
  that disagrees with what was sent and delivered

Both phases fail on the RTL of commit 0ad24af in run R30. Every ``eg_valid``
low cycle fell between two frames, and every frame in the windows had the
expected size:

.. list-table::
   :header-rows: 1

   * - phase
     - frames judged
     - ``eg_valid`` low, alone at seeds 1 to 4
     - ``eg_valid`` low in ``test=workload``, seed 1
   * - ``backlog_kept``
     - 81
     - 92 of 5,033 core cycles
     - 93 of 5,034
   * - ``backlog_cut``
     - 42
     - 14 of 2,660
     - 15 of 2,661

.. code-block:: text

   backlog_kept: port 0 kept 157, cut 127, dropped 84, first drop 2790 core cycles after the first beat
   backlog_kept: 81 frames judged, 0 not of 1944 bytes in 9 snippets and 61 beats, eg_valid low in 92 of 5033 core cycles (0 inside frames, 92 between, at 46 of 80 frame boundaries, longest 2)
   backlog_cut: port 3 kept 0, cut 168, dropped 82, first drop 329 core cycles after the first beat
   backlog_cut: 42 frames judged, 0 not of 2016 bytes in 14 snippets and 63 beats, eg_valid low in 14 of 2660 core cycles (0 inside frames, 14 between, at 13 of 41 frame boundaries, longest 2)

The gaps between frames were one or two cycles long. The four seeds gave
the same counts. The lengths are fixed in beats and ``eg_ready`` does not
move, so the seed changes the data and not the timing. Every port dropped 82
to 85 packets in each phase. Alone, ``backlog_kept`` takes 9.1 us of
simulated time and ``backlog_cut`` 4.7 us.

A third phase, ``backlog_one_port``, runs after them (alone with
``+test=backlog_one_port``) and asks whether one port is enough. Port 0 alone sends 200-byte packets back to back
with ``SNAP_LEN`` 256 while ``eg_ready`` is held low for 2,000 core cycles.
It fills its quota of 512 cells and drops, and it goes on sending for 1,500
cycles after ``eg_ready`` rises. The frames closed early in the hold carry
the few snippets complete then, and the specification does not fix how many
of them the banks and the egress hold, so the window opens with the first
frame of 9 snippets after the rise. It closes two frames after the frame
that carries the first snippet behind the drops, so that frame is judged
with both neighbours. The phase fails on the checks above, and also when no
snippet follows a dropped packet or when the window opens after that frame.

On the same RTL ``backlog_one_port`` passes at seeds 1 to 4, alone and in
``test=workload`` at seed 1. The port dropped 50 packets after 78 delivered
ones, the window opened at the fourth frame after the rise, and the next
snippet left in the twelfth:

.. code-block:: text

   backlog_one_port: 11 frames judged, 0 not of 1944 bytes in 9 snippets and 61 beats, eg_valid low in 0 of 671 core cycles (0 inside frames, 0 between, at 0 of 10 frame boundaries, longest 0)

A first form of this phase opened the window at the third frame after the
rise. That frame was a lone 216-byte snippet closed in the hold, followed by
54 cycles with ``eg_valid`` low, so the phase failed on a pair of unequal
frames that the rule does not cover.

With the three phases ``test=workload`` takes 60.6 us of simulated time
instead of 41.8 us, and its earlier phases print the same lines as on the
bench without them.

We saw every check of these phases fail on a scratch copy of the bench,
kept out of the repository, that takes the packet count, the expected frame
size, the smallest window, the one-port hold and the snippet count that
opens the one-port window from plusargs:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - 120 packets a port in ``backlog_kept``, too few to fill the buffer
     - ``port 0 dropped no packet, so the buffer never filled``, and the
       same for ports 1 to 3
   * - frames of 2,048 bytes expected in ``backlog_cut``
     - ``42 of 42 frames in the window not of 2048 bytes in 14 snippets``
   * - at least 100 frames wanted in ``backlog_cut``
     - the window of 42 frames refused (the copy's message still named 8)
   * - one snippet count too many in the frame records
     - ``49 frames parsed of 48 taken``
   * - a one-port hold of 600 cycles, before the quota fills
     - ``no snippet left behind a dropped packet``
   * - a one-port window that opens on 10 snippets
     - ``the window opens after the frame behind the drops``

In the first of these runs nothing was dropped, and the window opened at
the first frame. All 53 of its frames were 1,944 bytes, and ``eg_valid`` was
low in none of 3,233 core cycles.

With the drain's fetch of head cells ahead of their takes (R30, see the
Irtysh-SLB plan, Egress efficiency) all three phases pass at seeds 1 and 2,
alone and in ``test=workload``, with every frame of the expected size and
every port dropping packets, so ``test=workload`` passes there. On the RTL
of 0ad24af the same runs at seeds 1 and 2 gave the counts above.

.. list-table::
   :header-rows: 1

   * - phase
     - frames judged, alone
     - ``eg_valid`` low, alone
     - ``eg_valid`` low in ``test=workload``
   * - ``backlog_kept``
     - 81
     - 0 of 4,941 core cycles
     - 0 of 4,880 (80 frames)
   * - ``backlog_cut``
     - 43
     - 0 of 2,709
     - 0 of 2,709
   * - ``backlog_one_port``
     - 11
     - 0 of 671
     - 0 of 671

.. code-block:: text

   backlog_kept: 81 frames judged, 0 not of 1944 bytes in 9 snippets and 61 beats, eg_valid low in 0 of 4941 core cycles (0 inside frames, 0 between, at 0 of 80 frame boundaries, longest 0)
   backlog_cut: 43 frames judged, 0 not of 2016 bytes in 14 snippets and 63 beats, eg_valid low in 0 of 2709 core cycles (0 inside frames, 0 between, at 0 of 42 frame boundaries, longest 0)
   backlog_one_port: 11 frames judged, 0 not of 1944 bytes in 9 snippets and 61 beats, eg_valid low in 0 of 671 core cycles (0 inside frames, 0 between, at 0 of 10 frame boundaries, longest 0)

One port with flushed snippets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fourth phase, ``backlog_spaced``, builds the same kind of backlog from one
port whose snippets each end in a flushed cell (Irtysh-SLB interface, Egress).
It runs at the end of ``test=line_rate``, after the one-beat phases, and alone
with ``+test=backlog_spaced``. It is not in ``test=workload``, because that run
passes on the R30 RTL and ``test=line_rate`` already fails for its listed miss.

Port 0 alone sends 96 packets of 200 bytes with ``SNAP_LEN`` 256 while
``eg_ready`` is held low, and the other ports stay idle. Each packet follows
an idle gap of three times ``FLUSH_CYCLES``, worked out from the register
(22 ``rx_clk`` cycles, 49.5 core cycles at the reset value of 16), so no
snippet shares its last cell with the next one. The quota of port 0 is raised
to 1,024 cells (256 on the other ports), which covers 96 snippets of up to 8
cells and the 65 cells of a keep, so every packet must be kept or cut. A cut
at 256 keeps these packets whole, so both decisions give 216-byte snippets.
``eg_ready`` rises 200 core cycles after the last beat and stays high. The
frames closed in the hold carry one snippet each, so the window opens with
the first frame of 9 snippets and closes with the frame before the last. The
phase fails on the checks of ``judge_backlog`` above, on a drop, and when no
frame has 9 snippets. The bench prints every frame of the phase with its size
and snippet end offsets, read from the egress parser.

The phase fails on the R30 RTL at seeds 1 and 2, alone and in
``test=line_rate`` at seed 1, with the same counts. Every ``eg_valid`` low
cycle fell between frames, at each of the 9 boundaries of the window:

.. list-table::
   :header-rows: 1

   * - run
     - frames judged
     - ``eg_valid`` low
   * - ``backlog_spaced``, seeds 1 and 2
     - 10
     - 17 of 627 core cycles
   * - ``line_rate``, seed 1
     - 10
     - 17 of 627

.. code-block:: text

   backlog_spaced: 96 packets of 200 bytes, 22 idle rx_clk cycles before each (49.5 core cycles, FLUSH_CYCLES 16), port 0 kept 1, cut 95, dropped 0, held 653 cells at the rise
   backlog_spaced: frame 4, 1944 bytes in 9 snippets and 61 beats, core cycles 77 to 137 after the rise, snippets end at 216 432 648 864 1080 1296 1512 1728 1944
   backlog_spaced: frame 14, 648 bytes in 3 snippets and 21 beats, core cycles 704 to 724 after the rise, snippets end at 216 432 648
   backlog_spaced: 10 frames judged, 0 not of 1944 bytes in 9 snippets and 61 beats, eg_valid low in 17 of 627 core cycles (0 inside frames, 17 between, at 9 of 9 frame boundaries, longest 2)

Frames 1 to 3 were single 216-byte snippets and frames 4 to 13 were 1,944
bytes in 9 snippets with ends at every 216 bytes. All 96 packets were
delivered. The 653 cells held at the rise are 93 snippets of 7 cells plus the
2 allocated ahead, which is what a flushed last cell in every snippet gives.
The window and the frames are right, so the phase would pass with
``eg_valid`` high throughout. It has not been seen to pass, because no RTL
that meets the rule here was at hand. It stays in as a listed miss.

With the phase ``test=line_rate`` takes 64.6 us of simulated time and 4.6 s
of wall time at seed 1, and ends with 7 errors. Six come from one-beat
phase 3, where ``rx_ready`` was low in 9, 6, 5 and 0 offered cycles on ports
0 to 3, and the seventh from ``backlog_spaced``. The bench without the phase
was not run for comparison, but every earlier phase ends before it starts.

Equal frames from one to four ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface sets no condition on how many ports the equal frames come
from, so four more phases at the end of ``test=line_rate`` hold a backlog of
one, two, three and four ports (alone with ``+test=equal_frames_one`` to
``+test=equal_frames_four``). Each phase runs six settings, with packets of
24, 32, 56, 64, 128 and 200 bytes, and the buffer is emptied between them:

- ``CONTROL`` enables every port, ``SNAP_LEN`` is 256 on every port (so a
  cut also keeps these packets whole), ``FLUSH_CYCLES`` 16 and
  ``BP_CYCLES`` 64.
- The chosen ports, drawn from the seed, get quotas of 2,042, 1,022, 680 or
  512 cells (one to four ports) and the others 2.
- With ``eg_ready`` held low, each chosen port sends its quota's worth of
  snippets and 12 packets more, each packet behind 14 to 19 idle
  ``rx_clk`` cycles. That is at least 31 core cycles, so the flush writes
  the last cell of every snippet and the next snippet starts a new cell.
- ``eg_ready`` rises 430 core cycles after the last beat and stays high.

Every frame from the rise until the backlog runs short must then have one
length: 2,040 bytes (51 snippets of 40 bytes), 2,016 bytes (42 of 48 and 28
of 72 bytes), 2,000 bytes (25 of 80 bytes), 2,016 bytes (14 of 144 bytes)
and 1,944 bytes (9 of 216 bytes). The window runs from the first to the last frame
of that length after the rise, and ``judge_backlog`` fails the setting when a
frame in it has another length or ``eg_valid`` is low in any cycle of it. A
setting also fails when no such frame exists, when the frames after the
window hold a whole frame's worth of snippets, when a frame leaves while
``eg_ready`` is held low, when a chosen port sends a wrong count or drops
nothing, when another port sends anything, or when the snippets after the
rise do not add up to the packets delivered. The scoreboard checks every
frame's data and trailers as elsewhere, and each phase ends with a summary
line per setting.

On the current RTL the one-port phase fails at every length, the two-port
phase at 24 and 56 bytes, and the three-port phase at 24 bytes, and at 32
bytes at seed 2 but not at seed 1. The four-port phase passes. Idle core
cycles between neighbouring equal frames, in frame pairs judged, at seeds 1
and 2 (R32):

.. list-table::
   :header-rows: 1

   * - phase
     - 24 bytes (40-byte snippets)
     - 32 (48)
     - 56 (72)
     - 64 (80)
     - 128 (144)
     - 200 (216)
   * - ``equal_frames_one``
     - 684 in 18
     - 483 in 23
     - 483 in 23
     - 312 in 26
     - 196 in 28
     - 61 in 31
   * - ``equal_frames_two``
     - 225 in 18
     - 0 in 23
     - 161 in 23
     - 0 in 26
     - 0 in 28
     - 0 in 31
   * - ``equal_frames_three``
     - 174 in 18 (378 in the partition's run)
     - 0 in 22 (seed 1), 154 in 22 (seed 2)
     - 0 in 23
     - 0 in 25
     - 0 in 27
     - 0 in 31
   * - ``equal_frames_four``
     - 0 in 18
     - 0 in 22
     - 0 in 23
     - 0 in 25
     - 0 in 27
     - 0 in 31

The one-port figures are the cell reads minus the beats of each frame (84
for 63 beats with 48-byte snippets), which is what one read a cycle gives.
``test=line_rate`` takes 475 us of simulated time and 5 to 7 s of wall time
at seeds 1 and 2.

The checks that the phases add beside ``judge_backlog`` (no window, a
chosen port that drops nothing or sends a wrong count, another port that
sends, a frame taken while ``eg_ready`` is held low, snippets that do not
add up) have not been seen to fail on a bad input. ``judge_backlog``'s own
checks were seen to fail for the earlier phases, and its idle-cycle check
fails here on the one-port phase.

Drain fetch checks
------------------

The drain's fetch of head cells (R30) came with new assertions in the walk,
the queue, the slices, the buffer and the list manager. To see them fail we
broke the R30 RTL in seven ways in a scratch copy outside the repository, each
selected by a plusarg in one bench build, and ran ``review_frames`` and
``workload`` at seed 1. Every break stopped ``review_frames``:

.. list-table::
   :header-rows: 1

   * - break
     - first failure in ``review_frames``
     - ``workload``
   * - the fetch ignores the walk's read in its slice
     - slice decode of the drain fetch differs from the drain's own
     - the same
   * - a take does not wait for a fetch on its way back
     - cell freed twice
     - passes
   * - the port being walked may be fetched
     - fetch of the port being walked
     - drain fetched a head of a port with none complete
   * - a take of a fetched cell needs no extra queue credit
     - drain cell queue overflow
     - passes
   * - the list manager leaves the fetch's freed stage out of its start cell
       compares
     - residue snippet taken before its length is known
     - passes
   * - a stage write goes ahead beside a fetch
     - snippet length for a port with no residue waiting
     - cell freed twice
   * - the planner drops a fetched head's frame break
     - frame above 2048 bytes
     - the same

A run stops at its first failed assertion, so these runs saw only some of the
new ones fail. Not yet seen to fail are the walk's checks that the two reads
are in different slices and of different ports, that a store is free when a
fetch arrives, that a taken fetched head has its length and agrees with the
candidate's flags, the queue's checks on an entry entering beside a fetched
head, the slice's check of one read a slice, and the list manager's check of
both freed stages in one slice.

The walk's stays past a candidate (R31) added five assertions. Each was
seen to fail on a scratch copy outside the repository that breaks the one
term it checks, selected by a plusarg, at seed 1:

.. list-table::
   :header-rows: 1

   * - break
     - assertion that fired first
     - runs
   * - ``stay_open`` low with no candidate
     - ``stay_without_candidate``
     - all five tried
   * - the walk takes its own port and the candidate in one cycle
     - ``stay_one_take``
     - ``review_frames``, ``line_rate``, ``equal_frames_two``
   * - a stay whatever the candidate's fetch, or with its head in store
     - ``stay_past_fetch``
     - all five tried
   * - the limit on stays in a row removed, or stays counted with no
       candidate
     - ``stay_bounded``
     - ``line_rate`` only, and ``review_frames``, ``line_rate`` and
       ``workload``
   * - the hand-over term forced true
     - ``stay_in_turn``
     - ``review_frames``, ``equal_frames_three``, ``line_rate``

The five runs tried were ``review_frames``, ``workload``, ``line_rate``,
``equal_frames_two`` and ``equal_frames_three``. A break that leaves the
stay count uncleared at a take fires nothing, because the count then
blocks every later stay; it only costs throughput, and ``equal_frames_two``
fails on its idle cycles. Without a break no assertion fired.

Hand-off readback
-----------------

``make handoff`` reads every view of a level back once, in the tool that a
chip team would consume it with, and fails the level on the first view that
cannot be read. The scripts are in ``tests/handoff``. A check's log in
``build/handoff/LEVEL/readback/`` is kept only when the check passes.

.. list-table::
   :header-rows: 1

   * - view
     - tool
     - the check fails when
   * - GDS
     - KLayout
     - the file does not read, its top cell is not the one cell named after
       the level, its layout reaches outside the routed die or covers less
       than 99% of it, or a cell below the top other than a fakeram has no
       shape
   * - LEF
     - OpenROAD
     - the reader reports an error or a warning, the macro is not a BLOCK of
       the routed die's size, a pin of the routed database is missing or
       extra or differs in use or direction or has no shape, VDD or VSS is
       missing, or a routing layer up to the level's top layer is not
       obstructed
   * - Liberty, each corner
     - OpenSTA, with the netlist
     - the reader or the netlist reports an error or a warning, the library
       lacks the cell, its nominal voltage and temperature are not the
       kit's for the corner, its pins differ from the netlist's ports by
       name or direction, VDD and VSS are missing, or an output that the
       netlist does not tie to a constant has no arc
   * - SPEF, each corner
     - OpenSTA, with the netlist
     - the reader reports an error or a warning, or a net with a load is
       left without parasitics or partly annotated
   * - SDC, each mode
     - OpenSTA, with the netlist
     - the reader reports an error or a warning (an object that matches
       nothing is a warning in OpenSTA), or no clock is defined

The netlist is read and linked by each OpenSTA check, where a reader's
error or warning fails the check too.

On the partition, copied from a build of this commit's RTL and flow and
given views again by this flow, every check passed:

.. code-block:: text

   abstract: slb_port 81.972 x 79.650 um, 707 pins
     signal on M5
     VSS on M6
     VDD on M6
     obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
   layout: slb_port, 137 cells below the top, bounding box 81.972 x 79.650 um
     in a die of 81.972 x 79.650 um (100.0%)
   view: slb_port_slow/slb_port at 0.63 V, 100 C, 705 signal pins, 1089 arc sets
   view: slb_port_typical/slb_port at 0.70 V, 25 C, 705 signal pins, 1089 arc sets
   view: slb_port_fast/slb_port at 0.77 V, 0 C, 705 signal pins, 1089 arc sets
   parasitics: 0 loaded nets without parasitics, 0 partly annotated (each corner)
   constraints: 2 clocks (clk_core rx_clk) (func and shift)

The three SPEF files differ only in their ``*DATE`` line. The written SDC
names ``u_fifo.beat_word[216]$_DFFE_PP_/CLK`` as the reference pin of the
``clk_core`` budgets.

We saw each check fail once on a bad copy of a partition view, made outside
the repository:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - LEF cut at 50,000 bytes
     - ``[ERROR ODB-0292] LEF data ... is discarded due to errors``, exit 1
   * - LEF without the ``rx_valid`` pin
     - ``pin rx_valid of the routed level is missing``, ``1 faults``, exit 1
   * - GDS cut at 20,000,000 bytes
     - ``FAIL: Unexpected end-of-file (position=20000000, record
       number=2110766, cell=slb_port)``, exit 1; run through make, the
       target stopped with ``Error 1`` and kept no log
   * - slow Liberty view cut at 300,000 bytes
     - ``line 7282, unterminated string constant``, exit 1
   * - slow Liberty view renamed as the typical one
     - ``is at 0.63 V, 100 C, the kit's typical corner at 0.70 V, 25 C``,
       exit 1
   * - slow SPEF cut after 20,000 of its 24,752 nets
     - ``4752 loaded nets without parasitics``, exit 1
   * - function SDC with a budget on a port ``cw_credit``
     - ``Warning 366: ... port 'cw_credit' not found.``, exit 1
   * - netlist cut at 3,000,000 bytes
     - ``line 90789, syntax error``, exit 1

The top's views were not built in that run, because the top was not routed,
so its readback has not run.

Mutant survivors
----------------

The sign-off command's mutant run on the top catches 26 of 30 mutants of its
'all' set and 17 of 20 of its control set, at the commit that added the
frame-size checks of ``test=review_frames``. We traced each survivor against
the specification:

- The FRAMES counter's carry into bits 31:24 changes the register only past
  65,535 frames, about 295,000 core cycles at the fastest frame rate, which is
  far beyond the bench's runs.
- A round-robin order change in a slice's write arbiter, and a clash rotation
  that alternates between two values instead of four, only change which
  waiting port is served first. No cell is lost and per-port order holds, and
  the specification fixes nothing more at the ports.
- One mutant of port 3's search from the slice just taken inverts slice 2's
  availability where the search looks five slices ahead. That look reaches
  slice 2 only after a take from slice 7, and it decides the aim only when
  slices 3 to 6 all have no cell at hand and the port takes again in the next
  cycle. The wrong aim then costs at most one allocation cycle or sends one
  cell to another slice, and data, order and credit stay as they were. No
  bench run reaches that state, and neither did line-rate runs of small
  packets after the buffer had been filled once, nor one port filling 2,042
  cells behind a stopped egress. A check of the aim itself cannot stand in,
  because the bench may not reach inside the design and the mutant runs
  simulate a flattened netlist.
- A frame bank's chip enable stuck at 1 reads the bank while idle, and its
  output is used only the cycle after a real read, so only power changes.
- The drain gate's enable stuck at 1 keeps the drain clocked while idle. The
  bench does not look inside the design, so it does not see the clock run.
- ``stat_select`` reloaded with the same port during a read, and
  ``next_prefix`` cleared for one queue slot only, change nothing that the
  bench's traffic shows. A copy that cleared it for every slot was caught.

The clock gate and power survivors want a check on gated-clock activity,
which the bench does not have. They are listed here, not fixed.

With the head of each crossbar write buffer in a register of its own (R21)
the draw changes and takes in the search survivor above. The mutant run then
catches 25 of 30 of the 'all' set, one short of its bar of 85%, and 18 of 20
of the control set. The miss is listed in the pending list.

The frame count past 16 bits is now checked. The ``test=registers`` run ends
with a long tail, run only while the run is still clean. One port sends
packets of 1 to 16 bytes at line rate with egress free. They leave as frames
of one or two snippets, 65,015 frames in 290,323 core cycles, until
``FRAMES`` is 64 short of 65,536. Lone snippets then step the count across
65,535 one frame at a time. ``FRAMES`` is read after each of the last steps
and after the final drain, and it must equal the frames counted at egress.
The run's watchdog is 450 us instead of 150 us. The run takes 276 us of
simulated time and about 5 s of wall time. The twelve runs took 7.6 s and
8.6 s together in two bench runs. The carry survivor, whose ``byte_full[2]`` is inverted, read
``FRAMES`` 0x01010000 where 65,536 frames had been counted. The mutant run now
catches it in ``test=registers`` and catches 27 of 30 of the 'all' set and
18 of 20 of the control set.

The other survivors were traced again on copies of the RTL outside the
repository. None of them has a check that follows from the specification:

- The write arbiter of slice 0, with port 2 kept out of the upper group,
  changed no figure that the bench prints. This held in the twelve runs and
  in 16 stress phases: 33, 64, 1 to 40 and 40 to 2,000 bytes on every port,
  with egress at 100, 50, 20 and 5%. A probe in a scratch bench measured
  port 2's longest wait at slice 0 as 5 cycles, against 4 in the unmutated
  RTL. Its write buffer and FIFO absorb that wait, and ``rx_ready`` never
  fell.
- With the drain gate always open, one thing changes at the ports. Tool
  backpressure from an idle drain rises one cycle earlier. At
  ``BP_CYCLES`` 10 it rose 11 core cycles after the first low ``eg_ready``
  sample, against 12 in the unmutated RTL. Both rose after 11 cycles while
  a frame was being sent. The specification fixes no such latency, and it
  is the mutant that matches the busy case, so no check is added.
- ``stat_select`` loaded outside ``READ_IDLE`` holds the same port whenever
  it is used. A statistics read passes through ``READ_STAT_REQUEST`` before
  its answer is taken. ``read_port`` changes only with a new read, and
  ``arready`` rises only while the core side is idle.
- ``next_prefix`` cleared before slot 3 matters only when ``next_select[3]``
  is set. ``head_select`` is one-hot from reset, so the cleared value is 0
  there in any case. The mutant is equivalent.
- The search survivor of port 3 is as described above.

With the lane copies of the slices' write select and of the egress read
pointer (R24), the mutant run on the top catches 27 of 30 of the 'all' set
and 17 of 20 of the control set (bars 85% and 70%). The 'all' survivors are
the three above (search, round robin, drain enable). The control set's
sample changed with the netlist: its survivors are ``stat_select`` and
``next_prefix``, traced above, and ``clash_first[0]`` of the crossbar held
at 0, which makes the clash rotation alternate between two values instead of
four. That is the clash rotation case of the first list: it changes only
which waiting port is served first. No check is added for it.

With the egress lane copies in a generate loop, the mutant run catches 27 of
30 of the 'all' set and 18 of 20 of the control set. The 'all' survivors are
again search, round robin and drain enable, and the control survivors are
``stat_select`` and ``next_prefix``, all traced above. ``clash_first`` was
not drawn this time. The bench passed all twelve runs, and coverage reached
99.93% of lines (1,482 of 1,483) and 99.37% of branches (634 of 638).

At the RTL of R28 sign-off's mutant check cannot run, because
``test=line_rate`` fails. On the eleven other runs (a configuration for
information only) it catches 26 of 30 and 17 of 20. The survivors are
search, round robin, drain enable, ``stat_select``, ``next_prefix`` and
``clash_first[0]`` as above, and one new one: bit 0 of the list manager's
``state_next`` inverted for ``LENGTH_SEND`` (port 1, slot 7), which swaps a
done entry with one that still has a length to send. The drain walk's
assertion of a length with no residue waiting catches it in ``review_frames``
on the RTL, but the mutant runs simulate the netlist without assertions.

We built three readings of this mutant on copies of the RTL outside the
repository, with the assertions compiled out. In the first, the cancel of
that entry's rewrite writes done instead of send. In the other two, bit 0 of
the entry's next state is inverted after the cancel, or after the rewrite
completions as well. With assertions, the second stops ``review_frames`` at
120 ns on the assertion above. In the second and third the entry's state
flips every cycle between done and send, and between rewrite and an unused
code. In all three a length that the drain needs as a pulse is lost when the
drain reads the start cell while the rewrite is still queued, and in the
second and third also when a send entry leaves the queue in a done cycle.
The drain then plans that residue snippet with a length of 0. The length
only decides whether a snippet fits in the frame, so the ports show the loss
only if the frame goes on filling towards 2,048 bytes. The earlier bench printed the same results
on the three copies as on the RTL in its eleven passing runs, except that
``limits`` printed other decision counts on the second and third and still
passed. No lost length there overfilled a frame.

``test=review_frames`` now has a phase for this case. Each port in turn sends
packets of 33 to 40 bytes with one idle ``rx_clk`` cycle between them for
2,000 core cycles, while the next port sends 64-byte packets at line rate.
The drain follows the short packets closely enough to read start cells whose
rewrite is queued, and the neighbour's packets keep frames filling to the
limit. Every packet of the phase must be kept whole and delivered. Each
port's part must also close at least 10 frames within 80 bytes of 2,048, so
that the phase cannot lose its load unnoticed.

.. list-table::
   :header-rows: 1

   * - design, ``test=review_frames``
     - result
   * - RTL, default seed and seeds 1 to 11
     - PASS. 15 to 20 frames of each part closed within 80 bytes of the
       limit (16, 20, 19 and 20 in the sign-off bench)
   * - cancel writes done
     - FAIL at the default seed and seeds 1 and 2. At the default seed the
       first error was ``frame of 2048 bytes: trailer ending at byte 2048
       gives captured length 15618`` at 11,637.684 ns, in port 1's part
   * - next state inverted after the cancel
     - FAIL at the default seed and seeds 1 to 3. At the default seed the
       first error was ``frame of 2048 bytes: trailer ending at byte 2048
       gives captured length 63397`` at 11,804.628 ns. The overfilled frames left as a 2,048-byte frame
       and a short remainder, and 68 packets of port 1 and 112 of port 2
       were never delivered
   * - next state inverted after the completions
     - FAIL at the default seed and seeds 1 and 2, with the same first lines
       as the copy above
   * - bench without the neighbour's packets, on the RTL
     - FAIL with ``port 0 chased: 0 frames closed within 80 bytes of the
       limit, at least 10 wanted`` and the same for every port

The sign-off bench passed eleven runs with the phase in place, and
``test=line_rate`` failed as before. The twelve runs took 26.9 s and 21.2 s
together in two bench runs, and ``review_frames`` 1.5 s and 1.6 s of that for
30.8 us of simulated time. Sign-off's
mutant check was not run, because it still needs ``test=line_rate`` to pass,
so whether its own netlist mutant is caught has not been seen.
