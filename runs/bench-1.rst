bench-1: the bench on the RTL of both levels
=============================================

``signoff run --only lock,design,bench`` on both configurations at d6ae106
passed, with the workload run giving the locked goals::

   PASS  bench        4 of 4 items passed, 76 s
   figures: bench_exit_latency_cycles=7 bench_payload_bytes_per_kcycle=3764

The workload is four lanes of 64-byte packets in step with a switch at every
packet and ``nfaL_exit_ready`` high, so the bound is 4 x 64/68 x 1000 = 3,764.7
bytes a kcycle. The tile's configuration runs the same bench with the tile
tested where it stands (u_tile0 to u_tile3). Only the workload run was listed
in the design file at this commit; the other runs of the bench were run
outside sign-off while they were written.
