R04: the review run of the bench
================================

The first runs of the bench against the whole RTL passed nine of ten runs.
``+test=review_frames`` failed:

.. code-block:: text

   review: heavy and light port backlog drained at 634 beats per kcycle, frames of 63 beats
   review: 64-byte packets at line rate drained at 831 beats per kcycle, frames of 63 beats
   rx_ready3 low for 40 rx_clk cycles from 9,697.482 ns, FIFO_FULL 3

Causes and fixes:

- ``rx_ready`` stall: every port took its next cell from "last slice + 1", and
  a port that lost a clash took the same slice a cycle later, so two ports
  then moved round the slices together and port 3 lost every clash (302
  cycles lost to arbitration and 185 without a ``nxt`` in 1,555 cycles). Each
  port now steps by its own stride, 2p + 1, and clash priority rotates.
- Drain rate: consecutive snippets of one port cost an idle walk cycle, a
  snippet starting in a residue cost one more, and a late frame close one
  more. The walk now continues into the same port's next snippet in the same
  cycle, the builder merges a residue with the next cell, and a planner
  decides closes ahead.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rx_ready low outside reset, review_frames, seeds 1 to 30
     - 33 to 40 cycles
     - 0
   * - one-port 80-byte backlog (beats per 1000 cycles)
     - 634
     - 998
   * - 64-byte packets on every port
     - 831
     - 996
   * - workload (``drain_beats_per_kcycle``)
     - 1000
     - 1000

``signoff run --only lock,design,bench`` then passed every run. Open: a
stress run of the buffer (mixed rounds, full drain, then 64-byte packets)
still stalls 0 to 13 cycles on 7 of 12 seeds because every slice's cache can
run empty while free lists hold cells; and the reworked drain is about 220 ps
over the period in an unplaced estimate.
