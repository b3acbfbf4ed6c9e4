B1: bench and mutants
=====================

``signoff run signoff/omolon_tpr.toml --only lock,design,bench,mutants -j 4`` on commit 152981a.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        13 of 13 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 314 s
           note: survivor 0 (all): rtl/tpr_ingress.v:142: bit 2 of a constant inverted in 'fate_count != 5'd16' ...
           note: survivor 21 (all): rtl/tpr_egress.v:389: u_egress.write_valid_reg stuck at 1 in
                 'write_valid_reg & (write_entry_reg == entry)', in the logic of u_egress.entries[56].u_finalize_gate.enable
   figures: bench_egress_gbps=563.26

History
-------

- The first mutant run could not start: with no mutant on, the workload run failed its throughput bar (562.36 Gb/s)
  because the egress kept metadata for 16 segments. Commit 16b5003 deepened it to 96.
- The next run (commit 16b5003) passed its bars with five survivors. Three showed bench gaps, and commit 152981a
  added the checks: clkdiv_phase while both resets are asserted and through a reset of one domain (survivors 16 and
  97), and the AXI4-Lite synchronizer's second stage seen through a release of both resets in each order (survivor 8).

Survivors that stay
-------------------

- Survivor 0 moves the fate queue's full threshold from 16 to 20. A group gets a fate entry only once one of its
  descriptors is accepted, and desc_ready falls at nine descriptors, so at most nine entries can be queued and the
  threshold is never reached. A monitor in a private copy measured a peak of three over all runs.
- Survivor 21 opens the finalize gate of entry 56 while no write is valid. The write registers then still hold entry
  56's own last values, so the extra load writes the same data. The one exception, a core reset during a finalize,
  loads an entry that its next legal finalize overwrites before any read.

Both were applied by hand to private copies of the RTL and run through all ten runs from zero, all-ones and random
starts; every run passed, as the reasoning says. Neither is a proof.
