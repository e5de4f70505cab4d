R15: the partition rebuilt with a slew margin at global route
=============================================================

After R11's 36 slew pins, global route now repairs slew with a 15% margin
and capacitance with 10%, and takes setup repair to the worst path and ten
passes. The partition was routed again from its R11 clock tree (ten threads,
detailed route 0 violations), its views written again, and a whole
``signoff run`` made on it. The top's earlier databases (R12, R13) were built
against R11's views and are now out of date, as the top's RTL (R14) is too.

.. code-block:: text

   SIGNOFF OPEN slb_port (not signed off): 25 passed; open: electrical, record
   setup_slack_func_SS_ns 0.009699   hold_slack_func_FF_ns 0.007198
   ir_drop_pct 0.363   power_mw 10.14   clock_latency_ns 0.230   clock_skew_ns 0.0143
   placed_cells 24,044   utilisation_pct 61.04   drc_violations 0   router_violations 0
   fail slew/func/SS: 1 pins over; worst _40336_/C 0.3201 ns (at most 0.32)
   fail slew/func/FF: 29 pins over; worst _40336_/C 0.3364 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - 
     - R11
     - R15
   * - slew pins over 320 ps (SS, TT, FF)
     - 36, 37, 39
     - 1, 11, 29
   * - worst slew (FF)
     - 361 ps
     - 336 ps
   * - setup WNS, SS (ps)
     - +12.5
     - +9.7
   * - hold WNS, FF (ps)
     - +7.5
     - +7.2
   * - gatesim
     - failed at time 0
     - 20 of 20

Every group passes but ``electrical`` and ``record``. The remaining pins are
the loads of the same five placement-buffer nets of about 110 pins. The
resizer judges slew at the slow corner, while the FF views give these loads
more slew than the SS views do, so a margin at the slow corner does not
cover them. Next: a fanout limit for repair before global route, so that
these nets are split, then ``--record``.
