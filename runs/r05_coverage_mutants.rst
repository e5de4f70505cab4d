R05: coverage and mutants on the RTL
====================================

``signoff run signoff/slb_top.toml --only coverage,mutants`` on the RTL of
commit "Bench: every run passes" (ten bench runs):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 445 s
   note: survivor 0 (all): rtl/port/slb_credit.sv:107: u_port1.u_slicer.u_credit.cut_cells[3] stuck at 1
   note: survivor 2 (all): rtl/top/slb_free_pool.sv:57: bit 1 of a constant inverted in 'count > 4'd4'
   note: survivor 6 (all): rtl/port/slb_packer.sv:68: u_port0.u_packer.flush_cycles[2] stuck at 1
   note: survivor 102 (control): rtl/top/slb_drain_queue.sv:210: 'next_prefix | entry_prefix[slot]' stuck at 0
   note: survivor 106 (control): rtl/port/slb_rx_fifo.sv:105: u_port2.u_fifo.full stuck at 0

Both bars are met, but every survivor gets a better test:

- a small quota at a short snap length, where a cut must still be made
  (survivor 0)
- the flush time measured to the cycle at settings that differ in one bit
  (survivor 6)
- a receive clock briefly faster than the core clock, so that a FIFO fills
  and ``rx_ready`` must fall without losing a beat (survivor 106)
- snippets ending mid-beat followed by other ports' snippets (survivor 102,
  in a block that is being reworked)
- the free-pool push threshold (survivor 2), which may change only timing
  inside the buffer

Mutants were then made a CI check (``make ci``).
