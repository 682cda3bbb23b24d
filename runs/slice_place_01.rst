Slice placement 01: engines spread along the SRAM columns
=========================================================

The first placement of the full slice missed setup by 390 ps (TNS -600.6 ns, 58% utilization).

::

   g_engine[1].u_engine.copy_bitstring[123]  from backup_q[352]   slack -390.2
     logic 492 ps, buffers 235 ps, wire 360 ps, path length 534 um (8.9 times the distance)

Every failing path stayed inside one engine, but its cells were spread over the whole logic column between the two
SRAM columns, 280 um tall, so the search, the ID broadcast and the compare ran up and down the slice.

Fix: each engine got its own placement band in the logic column, with the descriptor queue and the slice
registers in a band between them, and a setup repair pass was added after placement. The next run
(:doc:`slice_place_02`) missed by 114 ps.
