Irtysh-SLB integration notes
============================

These notes are for the chip team that places ``slb_top``. The ports,
registers and their timing are specified in the interface specification; the
figures below come from the runs named beside them, and every target that is
still missed is listed in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` builds both levels from their RTL and gathers each level's
views in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``final.gds``
     - the fakeram cells are empty, as the kit ships them
   * - abstract
     - ``LEVEL.lef``
     - written with the occupied layers bloated
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one corner a session, from extracted parasitics and propagated clocks
   * - netlist
     - ``final.v``
     - fill and tap cells included
   * - parasitics
     - ``final.spef``
     - the kit's one extraction rule set
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - they source the sign-off command's ``sdc.tcl`` for the mean clock arrival

The top's views include the four partitions. The partition's views are what
the top was built with, and are not needed by the chip.

Clocks
------

- ``clk_core`` enters at the southwest corner on M4 and drives one trunk of
  placed buffers with a double width and spacing rule. The arrival at the
  trunk root, at each partition clock pin and at each regional gate is in
  ``build/reports/trunk_latency.rpt`` (``make trunk-report``) for SS, TT and
  FF, without OCV.
- ``clk_cfg`` must be ``clk_core`` divided by two with rising edges aligned at
  the two pins. Its tree inside the block is delayed to the ``clk_core``
  flops of ``slb_regs``, so the chip must not skew the two pins.
- ``rx_clk0`` to ``rx_clk3`` enter on the north edge above their partitions
  and reach only their own partition's receive side.
- Shift mode runs every clock at 100 MHz with ``scan_en`` and ``test_mode``
  at 1, which opens every gate.

Power
-----

VDD and VSS run on M9 straps 1.6 um wide at a 25 um pitch. Each rail expects
bumps on every other one of its straps, 50 um apart along the strap, which
puts each rail's bumps on a 50 um grid. The feed points that the IR-drop
analysis assumes are in ``signoff/slb_top.power.toml``, four points along the
12 um of strap under each 16 um pad. The static drop budget is 2.0% at the
top and 1.0% inside a partition.

Scan
----

Ten chains: 0 to 7 run through the partitions (two a partition, one on
``clk_core`` and one on its ``rx_clk``), 8 is the top's ``clk_core`` chain
and 9 its ``clk_cfg`` chain. ASAP7's scan flop has only an inverted output,
so a chain inverts at every stage. The chain lengths are written by the scan
shift simulation (``make scan-shift``) to ``build/scan/LEVEL.chains``.
