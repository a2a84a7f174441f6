Bench run short_reset: the shortest reset pulses
================================================

The run ``short_reset`` (seed 12) drives six pulses of ``rst_n`` of one ``clk`` cycle and then four pulses of
``ring_rst_n`` of two ``ring_clk`` cycles, each alone in mid-traffic at a random phase. After each core pulse it
expects all 16 banks to take a row at S+4, all four ports to get a cell taken at S+6 and four reads taken at S+3 to
be served, and then checks DROPS. After each ring pulse, which cuts a snapshot, it keeps a word in every ring slot
so that one is taken at P+3, and checks BANK_MASK, STATUS and DROPS.

On the RTL of commit 4d548f5 the run failed in both simulators on the assertions handle_latency and
occupancy_model, at edges 314 and 315 after a reset sampled at edge 310. Both looked two edges back across the
reset, at cells that the reset had voided. With their guard extended to those two edges (commit 4e9d9f4) every
run of the bench passes in the simulator and in sign-off's bench (16 of 16 items). Coverage stayed at 99.6% of
lines, and every mutant kept its verdict (96.7% killed).

The run was seen to fail on each of these bad inputs, each in a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - a core pulse that no clock edge samples
     - "ing_ready 1111 given during the core reset (R = 310)"
   * - a read expected at S+2
     - the read latency check
   * - a cell expected at S+5
     - "0 ports took a cell at S+6"
   * - a ring word expected at P+2
     - "left no word in its slot"
   * - a ring pulse of one cycle
     - "snapshot still busy at ring edge 306, it had to finish by 306", also in sign-off's bench

A glitch of ``ring_rst_n`` that no ring edge samples can still be caught by the copy of the ring reset in the core
clock domain. Met with a core reset, it clears the packet-open bits while the ring node keeps its state, which a
scratch run showed (packet_open 1111 to 0000, BANK_MASK 0003 kept). Chuzhou-PBUF interface (Resets, Pulse length)
therefore asks the chip for no glitch on ``ring_rst_n``. No bench run of release 1.0 drives such a glitch.
Release 1.1 (ECO 1) takes the core's copy from the ring node's synchronizer, and its bench run ring_glitch drives
the glitch and fails on release 1.0's RTL (see the record of ECO 1).
