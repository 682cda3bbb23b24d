Slice placement 03: RTL under restructuring
===========================================

This run picked up engine RTL in the middle of its restructuring (IDs of each packet grouped when its row is
loaded), so it is recorded for the paths it showed, not as a result. WNS -182.3 ps, TNS -5.7 ns.

::

   g_engine[1].u_engine.group_neighbor_q  from g_plane[0] rd_out   slack -276.7   wire 424 ps, length 932 um
   occupancy_q                            from active_q            slack -266.3   logic 632 ps
   request_q                              from live_q              slack -265.4

The new load-time work reads the SRAM outputs of all nine planes into both engines' bands, and the engine's late
finish signal still reaches the slice's occupancy and request registers. Both are being moved: the request and
occupancy registers into the engine, and the load-time grouping next to the planes.
