R12: the top's clock trunk and trees
====================================

The top of R10's RTL, placed again with the flow of this run (setup WNS
-225.0 ps after legalisation, as in R10; -207.0 ps before it), took the
planned ``clk_core`` trunk, the tree builder below the gates and the
``clk_cfg`` and macro balancing of ``flow/slb_top/clock.tcl``, then setup
repair of the worst path and hold repair with propagated clocks, with the
routed partition's views (R11). Twelve threads. Three trial runs of the same
script on R10's placement came first, and each decided something:

- The tree builder skipped every net that already had a buffer of its own
  list on it (``CTS-0105 ... already has clock buffer``), so the branch
  buffers are now BUFx10, which it does not use, and it takes them for sinks.
- With one root for everything, the wire to the drain branch made the east
  partitions 30 ps later than the west ones. The root now drives only the
  H-tree, and a second buffer beside it drives the gates and ungated flops.
- Macros on a tree of their own built by the tool were clocked 90 ps after
  their flops (688 against about 600 ps). They now hang on three to five
  buffers behind their gate, delayed at the root until they lead their
  region's flops.
- Nets named like their buffers made the extracted SPEF ambiguous for the
  flat timing script, so a trunk net now takes the buffer's name with
  ``_net``.

.. code-block:: text

   trunk    clk_core pin -> BUFx24 (72.9, 89.1) -> BUFx24 (132.7, 84.8) -> root (149.1, 158.5)
            arrival at the root's output 242.4 ps (SS, placement parasitics, M5 clock wires)
   pins     u_port0..3/clk_core 322.5 321.8 321.4 320.7 ps
   gates    u_gate_bank GCLK 343.4 ps, u_gate_drain GCLK 446.3 ps
   FLW-0041 clk_cfg delayed by 16 buffers: clk_core 411.4 ps, clk_cfg 403.2 ps at slb_regs
   FLW-0043 bank macros delayed by 0 buffers: macros 601.6 ps, 6559 flops 624.7 ps
   FLW-0043 drain macros delayed by 2 buffers: macros 629.6 ps, 4530 flops 689.4 ps
   top flops  5% 597 ps, median 634 ps, 95% 729 ps, latest 743 ps
   RSZ-0032 Inserted 17693 hold buffers.
   wns max -349.15   tns max -669682.12   worst slack min -1.06

.. list-table::
   :header-rows: 1

   * - 
     - target
     - R12
   * - partition clock pin spread
     - 30 ps
     - 1.8 ps
   * - ``clk_cfg`` against ``clk_core`` in ``slb_regs``
     - 60 ps
     - 8 ps (means)
   * - ``clk_core`` insertion, latest flop
     - 595 ps
     - 743 ps at the top, about 550 ps in a partition (321 + 230)
   * - ``clk_core`` skew
     - 100 ps
     - about 340 ps (ungated flops near 400 ps, drain flops to 743 ps)

The trunk meets its pin target and ``clk_cfg`` meets its crossing target, but
insertion and skew miss. The trunk itself takes 242 ps to the root (the port
driver alone 65 ps into the first BUFx24), and the tree builder adds about
290 ps below the bank gate and 300 ps below the drain gate, where it builds
eight to nine levels over regions 340 um wide. The spread between regions
(ungated flops, partitions, bank, drain) is what the 17,693 hold buffers
answer, and they cost setup: WNS went from -225 to -349 ps. Next: a shallower
tree below the gates (larger leaf clusters, the gates nearer their regions'
centres), the drain branch taken from the trunk before the root, and the
RTL timing work that the placed WNS needs first. Flat timing with the
project's script, routing and sign-off of the top follow in the next records.
