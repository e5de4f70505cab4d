Irtysh-SLB constraints
======================

Both levels are constrained in two modes, function (``func``) and scan shift
(``shift``), with one SDC per level and mode in ``flow/constraints``. The SDC
is in ps and fF. The partition ``slb_port`` is timed alone against budgets
taken from the top, and the top times it through its Liberty views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period (ps)
     - shift period (ps)
     - setup uncertainty (ps)
   * - ``clk_core``
     - port ``clk_core``
     - 888.889
     - 10000
     - 27
   * - ``clk_cfg``
     - port ``clk_cfg``, generated from ``clk_core``
     - 1777.778
     - 10000
     - 50
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the partition)
     - their ports
     - 2000
     - 10000
     - 50

Hold uncertainty is 8 ps on every clock. ``clk_cfg`` is declared as a clock
generated from ``clk_core`` at its own port, divided by 2 in function mode and
by 1 in shift mode, with rising edges aligned. Every path between ``clk_cfg``
and ``clk_core`` is timed with no exception. The receive clocks are
asynchronous to each other and to the core clocks.

When the flow has built the tree (``::clock_tree_built`` set to 1), the SDC
makes every clock propagated before any port delay is set.

Variation
---------

Cells and nets are derated by 5% early and late. The fakeram Liberty files are
one view each, with typical operating conditions (0.7 V, 25 C), and the same
file serves every corner. We therefore derate the three fakeram cells by 10%
on their library cells. Every figure that depends on those macros is an
estimate. The hardened ``slb_port`` is timed at the top by its own slow,
typical and fast views and takes the ordinary 5%.

Modes
-----

- In function mode ``scan_en`` and ``test_mode`` are held at 0 by case
  analysis.
- In shift mode both are held at 1. The clock gates are then open and every
  internal reset follows its pin, bypassing the synchronisers.
- In both modes the clear and preset arcs of flip-flops are timed, so the
  asynchronous assertion of a reset synchroniser is traced to the outputs that
  it gates.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``, from the sign-off tool's ``sdc.tcl``). Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF. The minimum
delay is 0 on every port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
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
     - chain clock
     - 100
     - 100

Chains ``2p`` and 8 run on ``clk_core``, chains ``2p+1`` on ``rx_clk{p}`` and
chain 9 on ``clk_cfg``. The scan ports have the same budgets in both modes so
that one closure serves both.

Partition budgets
-----------------

The partition's ``cw_``, ``cr_``, ``cfg_`` and ``st_`` ports are on
``clk_core``. A path across the boundary has 888.9 - 27 = 861.9 ps, split
between the top and the partition. The split rests on the first floorplan
and on a planning figure for wires.

- The partition pins are on each partition's south edge, about 138 um above
  the die's south edge.
- The crossbar and the list manager sit at the middle of the top band, up to
  about 180 um of route from the outer partitions' pins.
- ``slb_regs`` sits at the west end of the band and the drain at the east.
  Either is up to about 300 um from the farthest partition.
- A repeated route at the slow corner costs about 1 ps per um. BUFx4 every 60
  to 80 um on the platform's wire RC gives 0.8 ps/um in SLVT and 1.2 ps/um in
  RVT.

The partition's registers drive its outputs directly, and its inputs feed a
few gates before a register. So the top gets most of the cycle on outputs and
the partition gets more of it on the inputs that fan out widely.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - top (ps, the SDC delay)
     - partition (ps)
     - what the top spends
   * - ``cw_valid``, ``cw_data``, ``cw_fill``, ``cw_end``, ``cw_end_offset``
     - out
     - 450
     - 411.9
     - 180 um to the crossbar, the write buffer's load select and the bank
       gate's enable term, about 300 ps
   * - ``cw_ready``
     - in
     - 350
     - 511.9
     - the bank gate's enable register and the crossbar's write buffer state,
       an AND, and 180 um, about 250 ps
   * - ``cr_freed``
     - in
     - 350
     - 511.9
     - a list manager register and 180 um, about 230 ps
   * - ``cr_held``
     - out
     - 500
     - 361.9
     - 300 um to ``slb_regs`` and a register, about 350 ps
   * - ``cfg_*``
     - in
     - 500
     - 361.9
     - a ``slb_regs`` register, or the drain's backpressure register, and
       300 um, about 350 ps
   * - ``st_valid``, ``st_sel``
     - in
     - 500
     - 361.9
     - a ``slb_regs`` register and 300 um, about 350 ps
   * - ``st_ready``, ``st_rvalid``, ``st_rdata``
     - out
     - 500
     - 361.9
     - 300 um, the request handshake or read data select, and setup, about
       425 ps
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 500
     - 361.9
     - the top's own 100 ps and up to 330 um from the west edge to partition 3
   * - ``rx_*``, ``rx_ready``
     - in, out
     - 800
     - 1150
     - nothing, because the partitions abut the north edge under their MAC
       pins

``cw_ready`` fans out inside the partition to the cell queue's pop and the
select of its 256-bit output register, hence the larger inside share.
``st_ready`` is the partition gate's enable register, which sits beside the
gate at the clock pin on the south edge, so its 361.9 ps is mostly spare.
``st_valid`` is a term of that enable, and the enable register is clocked about
200 ps ahead of the gated leaves, so about 160 ps remain for that term inside
the partition. The ``cfg_*`` inputs are levels that change only after a
register write, and the partition should register them before wide use.

Asynchronous paths
------------------

Crossings and reset pins keep a bound by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. No clock group or full false path is used.

- Inside the partition every path from ``rx_clk`` to ``clk_core`` and back
  (the Johnson-coded FIFO pointers, the FIFO words and the FIFO reset
  handshake) is bounded to one ``clk_core`` period, 888.889 ps. A pointer may
  step every ``clk_core`` cycle, so this bound keeps the bits of one pointer
  within one capture edge, and no synchroniser sees two steps out of order.
  A FIFO word is launched on the same ``rx_clk`` edge as its pointer step, and
  the pointer then takes two synchroniser edges and the registered compare
  before the word is read, so the same bound leaves the word at least one
  ``clk_core`` period to settle.
- In shift mode the bound is one shift period, 10000 ps.
- Each reset input is given an input delay of 0 on the clock of its own
  domain, only so that every input has a clock. Its timing is the bound
  below.

Reset bounds, pin to every endpoint and through the clear arcs:

.. list-table::
   :header-rows: 1

   * - path
     - func (ps)
     - shift (ps)
   * - any reset pin of the top, to every endpoint
     - 1777.778
     - 10000
   * - partition reset pin, to every endpoint
     - 1000
     - 5000

The reset pins are at the southwest corner, up to about 430 um from the
partitions and the egress pins, so one ``clk_core`` period is too little. We
give each reset two ``clk_core`` periods (one ``clk_cfg`` period). The
partition keeps up to 1000 ps of it, which its timing view carries as a setup
time at the reset pins, so the top's bound to those pins is the whole two
periods.

The outputs that a reset pulls low without a clock edge must fall within one
period of their own clock, pin to pin: ``rx_ready{p}`` within 2000 ps,
``eg_valid`` within 888.889 ps, and ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` within 1777.778 ps.
The partition keeps 1000 ps of the ``rx_ready`` bound. Its Liberty view
carries the reset paths as setup checks at ``rst_core_n`` and ``rx_rst_n`` and
as arcs from both to ``rx_ready``, so the top's bounds reach through it.

OpenSTA subtracts the output delay from a ``set_max_delay`` that ends at an
output, so each of these bounds is written as the pin-to-pin figure plus the
port's output delay (for example, 2800 for ``rx_ready``). In shift mode the
general bound already covers them.

Flow use
--------

- The SDC must be sourced again after the clock tree is built, with
  ``::clock_tree_built`` set to 1, so that the port delays take the mean
  arrival as their reference.
- ``at_mean_arrival`` is loaded from ``sdc.tcl`` beside the ``signoff``
  command on ``PATH``.
- The partition's Liberty views for the top must be written from the
  function SDC with ``VIEWS_WITHOUT_DRIVERS`` set in the environment, one
  corner per session. This is because ``write_timing_model`` would count the
  driver of the clock port into every arc. The routed database's extraction
  must be written to a SPEF and read back before the view is written:
  ``extract_parasitics`` alone leaves the timer without the wires, and the
  views of R16 to R25 were so written, with the partition's clock-to-output
  arcs about 116 ps short at SS (R26).
- An ICG whose test enable is held at 1 passes no rising edge in OpenSTA. A
  flow session in shift mode therefore leaves the gated registers untimed,
  and only sign-off times shift mode in full.
