R30: the four-port one-beat stall against egress readiness
==========================================================

The four-port one-beat ``rx_ready`` miss was stated with the figures of one
bench run, in which ``eg_ready`` is high in every cycle. This run measures
the miss with ``eg_ready`` high on part of the cycles. It changes no RTL.

The probe
---------

The probe is the bench's ``test=line_rate_one_beat`` in a scratch copy, with
its 32-byte four-port phase run after one fill (17 to 32 bytes) or two
(the 17-byte phase as well), and ``eg_ready`` set for that phase by a plus
argument. A percentage gives ``eg_ready`` high on that share of random
cycles, and -1 gives it low on the first 500 of every 1,000 cycles. The
other phases are left out, and the buffer is drained at the end, so every
frame is still checked by the scoreboard. The change to the bench:

.. code-block:: text

   2329,2330c2329,2356
   <     one_beat_phase(2, 4'hF, 17, 17, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   <     one_beat_phase(3, 4'hF, 32, 32, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   ---
   >     begin
   >       int ready_percent;
   >       longint stalls[PORTS];
   >       longint start_cycle;
   >       ready_percent = 100;
   >       void'($value$plusargs("one_beat_ready=%d", ready_percent));
   >       if ($test$plusargs("two_fills")) one_beat_phase(2, 4'hF, 17, 17, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
   >       drain();
   >       stream(4'hF, 32, 32, 0);
   >       egress_ready_percent = ready_percent;
   >       if (ready_percent < 0) begin
   >         fork
   >           repeat (8) begin
   >             egress_ready_percent = 0;
   >             wait_core(500);
   >             egress_ready_percent = 100;
   >             wait_core(500);
   >           end
   >         join_none
   >       end
   >       for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
   >       start_cycle = core_cycle;
   >       wait_core(ONE_BEAT_FOUR_PORT_CYCLES);
   >       check_line_rate(3, start_cycle, core_cycle, stalls, 4'hF, "line_rate_one_beat");
   >       $display("PROBE ready %0d", ready_percent);
   >       drain();
   >       return;
   >     end

Results
-------

RTL at 0ad24af, 16 seeds (1 to 16) at each setting. The figure is the worst
port of the 16 runs: offered ``rx_clk`` cycles with ``rx_ready`` low in the
8,000 core cycles of the phase.

.. list-table::
   :header-rows: 1

   * - ``eg_ready``
     - after one fill
     - after two fills
   * - always high
     - 15
     - 12
   * - 90%
     - 12
     - 16
   * - 70%
     - 21
     - 17
   * - 50%
     - 25
     - 24
   * - 30%
     - 29
     - 27
   * - 10%
     - 30
     - 36
   * - held low
     - 34
     - 39
   * - low 500 of every 1,000 cycles
     - 26
     - 29

All 256 runs ended, and none reported an error other than the ``rx_ready``
stall and the port's shortfall against line rate that it causes, so no
frame was wrong or lost. We did not record where in the phase the stalls
fell. The figures are the worst seen and not a bound. The integration notes
(Known misses and weaknesses) and the README now give them, with the
``eg_ready`` condition.
