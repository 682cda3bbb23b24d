Top placement 01: port and spine paths
======================================

The top, with the four slices as hardened blocks (LEF abstract and Liberty per corner from the placed slice),
missed setup by 99 ps (TNS -4.7 ns, 64% utilization, die 794.9 x 397.4 um, spine 116.6 um, east column 57.7 um).

::

   g_slice[0].u_slice/scan_in      from scan_in            slack -99.0   681 um from the north pin
   g_slice[3].u_skid.head          from desc_bitstring     slack -52.5   573 um from the west pins
   g_slice[0].u_slice/copy_grant   from u_spine.slice_grant slack -46.1
   copy_encap                      from tunnel SRAM rd_out slack -35.6

Every failing path crosses the die or meets a port: the scan input of chain 0 enters slice 0 far from its pin, the
skid buffer of slice 3 sits next to its slice instead of beside the west pins, and the copy registers of the egress
stages are not yet beside the east pins. The fixes are in the pin order, the placement of the skid and egress
stages and the chain order.
