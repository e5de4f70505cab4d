R16: the partition signs off with a fanout limit at global route
================================================================

R15 left 29 pins at FF over the 320 ps slew limit, all loads of five
placement-buffer nets of 60 to 130 pins. The resizer judges slew at the slow
corner, where those loads still passed. Global route now sets a fanout limit
of 32 ahead of its slew and capacitance repair, which split the placement's
buffer nets, and the partition was routed again from its R15 clock tree
(eight threads). A whole ``signoff run`` with ``--record`` then passed.

.. code-block:: text

   [INFO RSZ-0035] Found 229 fanout violations.
   [INFO RSZ-0038] Inserted 356 buffers in 229 nets.
   wns max -4.99 before setup repair, 0.00 after (margin 10 ps); 23 hold buffers
   [INFO DRT-0199]   Number of violations = 0.

   SIGNOFF PASS slb_port: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   slew/func/FF   pass 0 pins over; worst _36183_/B 0.2134 ns (at most 0.32)
   slew/func/SS   pass 0 pins over; worst _36183_/B 0.3064 ns (at most 0.32)
   port_skew/func/SS/clk_core pass 0.007107 ns (at most 0.044444)
   drop/VSS       pass 0.282 % (at most 1)

.. list-table::
   :header-rows: 1

   * - 
     - R15
     - R16
   * - slew pins over 320 ps (SS, TT, FF)
     - 1, 11, 29
     - 0, 0, 0
   * - worst slew, SS and FF (ps)
     - 320.1, 336.4
     - 306.4, 213.4
   * - setup WNS, SS (ps)
     - +9.7
     - +19.8
   * - hold WNS, FF (ps)
     - +7.2
     - +7.3
   * - placed cells
     - 24,044
     - 24,393
   * - utilisation
     - 61.0%
     - 61.5%
   * - IR drop
     - 0.36%
     - 0.28%
   * - power (TT)
     - 10.14 mW
     - 10.20 mW

The first whole run of this database failed only on the pending row for slew,
which no longer had anything under it. A second run failed the bench, because
the bench's sources were being extended in the same checkout while it ran
(the new frame-size checks of ``test=review_frames`` against the drain fix
that had not yet landed). The third run, with both landed, is the one above
and wrote ``runs/signoff.csv``. The picture is
``doc/images/slb_port_final_r16.png``.
